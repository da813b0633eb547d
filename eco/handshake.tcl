# Stream handshake and coefficient read word, on the frozen block's netlist
#
# The netlist change that the RTL patch eco/handshake.patch makes. In ltem_mem_control the dsp_up synchronizer
# resets to 1 and a new flop, mem_waiting, set by rst_mem_n and by a stop on run and cleared by dsp_up sampled low,
# gates the synchronized dsp_up. In ltem_sequencer mem_waiting is synchronized into clk_dsp and, while the stream is
# not running, makes run count as low. In ltem_coef_mem the read word register loses its reset.
#
# ::ltem_eco_handshake edits the database in place and returns a dict: insts (new and remastered cells, to be
# legalized) and nets (nets whose wires must be laid again, clock nets among them). New cells stand on a related
# cell, so legalization must follow. The three new flops join the scan chains right after a flop of their own
# clock and reset.

proc ::ltem_eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc ::ltem_eco_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc ::ltem_eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $master
}

# A new cell on top of another, with its supplies
proc ::ltem_eco_create {master_name name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [::ltem_eco_master $master_name] $name]
    if {$inst eq "NULL"} {
        error "ECO: could not create $name"
    }
    lassign [$near getLocation] x y
    $inst setOrient [$near getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
        [$inst findITerm $pin] connect [$block findNet $supply]
    }
    lappend ::ltem_eco_insts $inst
    return $inst
}

proc ::ltem_eco_connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: [$inst getName] has no pin $pin"
        }
        $iterm connect $net
        dict set ::ltem_eco_nets [$net getName] $net
    }
}

proc ::ltem_eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# Replace a flop by another master of the same drive, under the name that synthesis of the patched RTL gives it,
# keeping its place and nets; pins are mapped by name
proc ::ltem_eco_remaster {name new_name family pin_map} {
    set old [::ltem_eco_inst $name]
    set old_master [[$old getMaster] getName]
    if {![regexp {__[a-z]+_([0-9]+)$} $old_master -> drive]} {
        error "ECO: $name is a $old_master"
    }
    set pins {}
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin in {VPWR VPB VGND VNB}} {
            continue
        }
        dict set ::ltem_eco_nets [$net getName] $net
        if {[dict exists $pin_map $pin]} {
            set pin [dict get $pin_map $pin]
        }
        if {$pin ne ""} {
            lappend pins $pin $net
        }
    }
    set block [ord::get_db_block]
    set location [$old getLocation]
    set orient [$old getOrient]
    odb::dbInst_destroy $old
    set inst [odb::dbInst_create $block [::ltem_eco_master sky130_fd_sc_hd__${family}_$drive] $new_name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
        [$inst findITerm $pin] connect [$block findNet $supply]
    }
    ::ltem_eco_connect $inst $pins
    lappend ::ltem_eco_insts $inst
    return $inst
}

# Move a flop's scan successor (a scan input, a lockup latch or a scan-out port) from net 'from' to net 'to'
proc ::ltem_eco_move_successor {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
            $iterm connect $to
            incr moved
        }
    }
    foreach bterm [$from getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            $bterm connect $to
            incr moved
        }
    }
    if {$moved != 1} {
        error "ECO: [$from getName] has $moved scan successors, 1 expected"
    }
    dict set ::ltem_eco_nets [$from getName] $from
    dict set ::ltem_eco_nets [$to getName] $to
}

# Put a gate between a flop and its functional loads: the flop's output goes to a new net, which keeps the scan
# successor, and the gate drives the old net
proc ::ltem_eco_split_output {flop net_name} {
    set q [$flop findITerm Q]
    set loads [$q getNet]
    set raw [::ltem_eco_new_net $net_name]
    $q connect $raw
    ::ltem_eco_move_successor $loads $raw
    return [list $raw $loads]
}

proc ::ltem_eco_handshake {} {
    set ::ltem_eco_insts {}
    set ::ltem_eco_nets [dict create]
    set count [llength [[ord::get_db_block] getInsts]]

    # clk_mem: dsp_up synchronizer resets to 1
    set set_map {RESET_B SET_B}
    ::ltem_eco_remaster {u_mem_control.u_dsp_up_sync.meta$_DFF_PN0_} {u_mem_control.u_dsp_up_sync.meta$_DFF_PN1_} \
        sdfstp $set_map
    set dsp_up_sync [::ltem_eco_remaster {u_mem_control.dsp_up_sync$_DFF_PN0_} {u_mem_control.dsp_up_sync$_DFF_PN1_} \
        sdfstp $set_map]

    # clk_mem: mem_waiting and the gated dsp_up
    lassign [::ltem_eco_split_output $dsp_up_sync u_mem_control.dsp_up_sync_raw] dsp_up_raw dsp_up_new
    set mem_waiting [::ltem_eco_create sky130_fd_sc_hd__sdfstp_1 {mem_waiting$_DFFE_PN1P_} $dsp_up_sync]
    set mem_waiting_net [::ltem_eco_new_net mem_waiting]
    set stop_net [::ltem_eco_new_net u_mem_control.stop_on_run]
    set waiting_next [::ltem_eco_new_net u_mem_control.mem_waiting_next]
    set stop [::ltem_eco_create sky130_fd_sc_hd__and2b_1 eco_handshake_stop $dsp_up_sync]
    ::ltem_eco_connect $stop [list \
        A_N [::ltem_eco_net_of [::ltem_eco_inst {u_mem_control.run_sync$_DFF_PN0_}] Q] \
        B [::ltem_eco_net_of [::ltem_eco_inst {mem_ready$_DFFE_PN0P_}] Q] \
        X $stop_net]
    set next [::ltem_eco_create sky130_fd_sc_hd__o21a_1 eco_handshake_waiting_next $dsp_up_sync]
    ::ltem_eco_connect $next [list A1 $mem_waiting_net A2 $stop_net B1 $dsp_up_raw X $waiting_next]
    set gate [::ltem_eco_create sky130_fd_sc_hd__and2b_1 eco_handshake_dsp_up_new $dsp_up_sync]
    ::ltem_eco_connect $gate [list A_N $mem_waiting_net B $dsp_up_raw X $dsp_up_new]
    ::ltem_eco_move_successor $dsp_up_raw $mem_waiting_net
    ::ltem_eco_connect $mem_waiting [list \
        CLK [::ltem_eco_net_of $dsp_up_sync CLK] \
        SET_B [::ltem_eco_net_of $dsp_up_sync SET_B] \
        SCE [::ltem_eco_net_of $dsp_up_sync SCE] \
        D $waiting_next \
        SCD $dsp_up_raw \
        Q $mem_waiting_net]

    # clk_dsp: mem_waiting synchronizer, reset to 1, after the mem_ready synchronizer in its chain
    set mem_ready_sync [::ltem_eco_inst {u_sequencer.mem_ready_sync$_DFF_PN1_}]
    set clock [::ltem_eco_net_of $mem_ready_sync CLK]
    set reset [::ltem_eco_net_of $mem_ready_sync SET_B]
    set enable [::ltem_eco_net_of $mem_ready_sync SCE]
    set meta [::ltem_eco_create sky130_fd_sc_hd__sdfstp_1 {u_sequencer.u_mem_waiting_sync.meta$_DFF_PN1_} $mem_ready_sync]
    set meta_net [::ltem_eco_new_net u_sequencer.u_mem_waiting_sync.meta]
    set sync [::ltem_eco_create sky130_fd_sc_hd__sdfstp_1 {u_sequencer.mem_waiting_sync$_DFF_PN1_} $mem_ready_sync]
    set sync_net [::ltem_eco_new_net u_sequencer.mem_waiting_sync]
    set chain_in [::ltem_eco_net_of $mem_ready_sync Q]
    ::ltem_eco_move_successor $chain_in $sync_net
    ::ltem_eco_connect $meta [list CLK $clock SET_B $reset SCE $enable D $mem_waiting_net SCD $chain_in Q $meta_net]
    ::ltem_eco_connect $sync [list CLK $clock SET_B $reset SCE $enable D $meta_net SCD $meta_net Q $sync_net]

    # clk_dsp: run counts as low while clk_mem waits and the stream is not running
    set run_flop [::ltem_eco_inst {run_dsp$_DFF_PN0_}]
    lassign [::ltem_eco_split_output $run_flop u_run_sync.run_raw] run_raw run_seen
    set hold_net [::ltem_eco_new_net u_sequencer.run_held]
    set held [::ltem_eco_create sky130_fd_sc_hd__and2b_1 eco_handshake_run_held $run_flop]
    ::ltem_eco_connect $held [list \
        A_N [::ltem_eco_net_of [::ltem_eco_inst {running$_DFF_PN0_}] Q] \
        B $sync_net \
        X $hold_net]
    set seen [::ltem_eco_create sky130_fd_sc_hd__and2b_1 eco_handshake_run_seen $run_flop]
    ::ltem_eco_connect $seen [list A_N $hold_net B $run_raw X $run_seen]

    # clk_dsp: coefficient read word without reset
    set words 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(coef_rdata\\\[[0-9]+\\\])\$_DFFE_PN0P_$} $name -> word]} {
            ::ltem_eco_remaster $name "$word\$_SDFFCE_PP0P_" sdfxtp {RESET_B {}}
            incr words
        }
    }
    if {$words != 32} {
        error "ECO: $words coefficient read word flops found, 32 expected"
    }

    set added [expr {[llength [[ord::get_db_block] getInsts]] - $count}]
    puts "ECO handshake: [llength $::ltem_eco_insts] cells new or remastered, $added added,\
        [dict size $::ltem_eco_nets] nets to route again"
    return [dict create insts $::ltem_eco_insts nets [dict values $::ltem_eco_nets]]
}

# Scan chains stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set stripe [expr {40 * [$block getDbUnitsPerMicron]}]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# The root of a register's clock: through buffers, inverters and clock gates up to the
# port or the clock controller's output
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$net getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__*clkp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
}

# Scan flip-flops by clock tree. A synchronizer's first stage travels with the stage that it
# feeds, so no chain ends on it and its output feeds that stage alone.
set units {}
set followers {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || ![string match *__s*df* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *.meta* $name]} {
        set load {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend load $iterm
            }
        }
        if {[llength $load] == 1 && [[[lindex $load 0] getMTerm] getName] eq "D"} {
            set follower [[lindex $load 0] getInst]
            if {[$follower findITerm SCD] ne "NULL"} {
                dict set followers $follower $inst
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![string match *__s*df* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $followers $inst]} {
        continue
    }
    set members [list $inst]
    foreach {follower leader} $followers {
        if {$leader eq $inst} {
            lappend members $follower
        }
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend units $root [list [expr {$y / $stripe}] $x $members]
}

# Serpentine order in 40 um stripes from the south edge, the largest tree first
set order {}
set flop_count 0
set trees [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $units]
foreach {root entries} $trees {
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set stripe_index -1
    set run {}
    foreach entry [concat $entries [list {-1 0 {}}]] {
        lassign $entry row x members
        if {$row != $stripe_index} {
            if {$stripe_index % 2} {
                set run [lreverse $run]
            }
            foreach members_in_run $run {
                lappend order [list $root $members_in_run]
                incr flop_count [llength $members_in_run]
            }
            set run {}
            set stripe_index $row
        }
        lappend run $members
    }
    puts "Scan: clock tree [string map {\\ {}} $root] has [llength $entries] scan units"
}

# Chain ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_inputs $index $bterm
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_outputs $index $bterm
    }
}
if {[dict size $scan_inputs] != $chain_count || [dict size $scan_outputs] != $chain_count} {
    error "Scan: expected $chain_count scan_in and scan_out ports"
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# Cut the order into balanced chains and connect them; a lockup latch on the launching
# register's clock holds the data half a cycle where a chain changes clock tree
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set position 0
set assigned 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set limit [expr {round(double($flop_count) * ($chain + 1) / $chain_count)}]
    set chain_flops {}
    set chain_roots {}
    while {$position < [llength $order] && ($assigned < $limit || $chain == $chain_count - 1)} {
        lassign [lindex $order $position] root members
        foreach inst $members {
            lappend chain_flops $inst
            lappend chain_roots $root
        }
        incr assigned [llength $members]
        incr position
    }
    # A first stage whose second stage is not a scan flop forms a unit of its own. Where one
    # would end a chain, the chain takes the next unit too, and the last chain moves it to its start.
    if {[string match *.meta* [string map {\\ {}} [[lindex $chain_flops end] getName]]]} {
        if {$position < [llength $order]} {
            lassign [lindex $order $position] root members
            foreach inst $members {
                lappend chain_flops $inst
                lappend chain_roots $root
            }
            incr assigned [llength $members]
            incr position
        } else {
            set chain_flops [concat [lrange $chain_flops end end] [lrange $chain_flops 0 end-1]]
            set chain_roots [concat [lrange $chain_roots end end] [lrange $chain_roots 0 end-1]]
        }
    }
    if {[string match *.meta* [string map {\\ {}} [[lindex $chain_flops end] getName]]]} {
        error "Scan: chain $chain would end on a synchronizer's first stage"
    }

    set input_bterm [dict get $scan_inputs $chain]
    set net [$input_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input_bterm getName]]
        $input_bterm connect $net
    }
    set previous_root ""
    set previous ""
    foreach inst $chain_flops root $chain_roots {
        if {$previous ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "lockup scan_lockup_$lockups"
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        puts $report "$chain [string map {\\ {}} [$inst getName]]"
        set net [output_net $inst]
        set previous $inst
        set previous_root $root
    }

    # The port's tie from the RTL goes, and the last register drives it
    set output_bterm [dict get $scan_outputs $chain]
    set tie_net [$output_bterm getNet]
    $output_bterm disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    $output_bterm connect $net
    puts "Scan: chain $chain has [llength $chain_flops] registers"
}
close $report
global_connect
puts "Scan: $flop_count registers in $chain_count chains, $lockups lockup latches"

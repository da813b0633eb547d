# Repair after detailed routing, inside the detailed-route session
#
# Sourced as POST_DETAIL_ROUTE_TCL. A routed database read into a new session did not route again here: the router
# stopped on pins without an access point (DRT-1231) on flops that the repair had not touched
# (runs/eco_trials.rst). In the routing session the router keeps the pin access that it computed before the first
# route and routes only what the repair changed.
#
# The steps: save the routed database, extract parasitics, copy leaf clock gates with a slow edge, repair slew and
# capacitance on the extracted parasitics, buffer the nets that repair leaves over a limit, repair setup and hold,
# legalize the new and resized cells only, unroute the nets on every changed cell, route incrementally, then insert
# antenna diodes and route again for a bounded number of rounds. The figures before and after are written to
# reports/post_route_repair.rpt. ORFS sources this file inside a procedure: shared names carry '::'.

set ::ltem_pr_report $::env(REPORTS_DIR)/post_route_repair.rpt
set ::ltem_pr_started [clock seconds]

proc ::ltem_pr_log {text} {
    puts "post-route repair: $text"
    set out [open $::ltem_pr_report a]
    puts $out $text
    close $out
}

proc ::ltem_pr_extract {name} {
    # extract_parasitics drops the router's patches from every wire: on run 19's route, 4,118 patch rectangles
    # before it and none after (probe, runs/route_run25.rst), and run 25's database, written after this step, failed
    # sign-off on 1,789 met3 minimum-area results. Every routed wire is copied first and laid back after it; on the
    # probe that brought all 4,118 back.
    set block [ord::get_db_block]
    set copies [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            set copy [odb::dbWire_create $block 0]
            $copy append [$net getWire]
            dict set copies [$net getName] $copy
        }
    }
    # One extraction serves both corners: the rules file has one model
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(LTEM_RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    dict for {net_name copy} $copies {
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net 0] append $copy
        odb::dbWire_destroy $copy
    }
    ::ltem_pr_log "extraction $name: [dict size $copies] routed wires laid back with their patches"

    # The resizer estimates the nets it changes from the placement. Left to the global route's parasitics, its setup
    # repair stopped on a net missing from the global router's structures (GRT-0013) in a trial on a small block.
    # The extracted parasitics then replace the estimate on every net they cover.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Worst slack at each corner, slew and capacitance misses, antenna nets
proc ::ltem_pr_figures {label} {
    set line "$label:"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format " setup_%s %.3f hold_%s %.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    append line " slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
    append line " elapsed_s [expr {[clock seconds] - $::ltem_pr_started}]"
    ::ltem_pr_log $line
}

proc ::ltem_pr_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc ::ltem_pr_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unroute the signal nets on the given cells, so that the router lays them afresh
proc ::ltem_pr_unroute {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

proc ::ltem_pr_router_violations {} {
    set file $::env(REPORTS_DIR)/5_route_drc.rpt
    if {![file exists $file]} {
        error "post-route repair: no router violation report $file"
    }
    set in [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# Wires with an extended end point
# The router can misread such an existing wire when it reads a routed database again, join the extended point to the
# next path and stop on a non-orthogonal wire (DRT-1010; run 13's ECO and run 18b in a new session). After such a
# stop these wires are laid afresh along their guides.
proc ::ltem_pr_unroute_extended {} {
    set count 0
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                odb::dbWire_destroy $wire
                incr count
                break
            }
        }
    }
    return $count
}

# The cells named in a router error, read word by word as 'instance' or 'instance/pin'
proc ::ltem_pr_insts_in {message} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach word [split $message " \t\n'\"()"] {
        set name $word
        while {$name ne ""} {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                dict set found $name $inst
                break
            }
            set cut [string last / $name]
            if {$cut < 0} {
                break
            }
            set name [string range $name 0 [expr {$cut - 1}]]
        }
    }
    return [dict values $found]
}

# Detailed route, again after a stop on a routed database
# A router given a routed database has stopped on DRT-1231 at pins of cells that the repair had not touched, and on
# DRT-1010 at wires with an extended end point (runs/eco_trials.rst). A DRT-1231 stop unroutes the signal nets of the
# cells it names, a DRT-1010 stop every wire with an extended end point, and the route runs again, at most
# LTEM_PR_ROUTE_TRIES times in all.
proc ::ltem_pr_route {label} {
    for {set try 1} {$try <= $::env(LTEM_PR_ROUTE_TRIES)} {incr try} {
        if {![catch {detailed_route {*}$::all_args} message]} {
            ::ltem_pr_log "$label: routed in try $try, router violations [::ltem_pr_router_violations]"
            return
        }
        ::ltem_pr_log "$label: try $try stopped: $message"
        if {[string match *DRT-1010* $message]} {
            ::ltem_pr_log "$label: wires with an extended end point unrouted: [::ltem_pr_unroute_extended]"
            continue
        }
        # The error carries only its code; the pin is named in the session's log, the newest file in LOG_DIR
        set text $message
        set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
            [glob -nocomplain $::env(LOG_DIR)/*.log]]
        if {[llength $logs]} {
            set in [open [lindex $logs end]]
            set lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} [read $in]]
            close $in
            if {[llength $lines]} {
                set text [lindex $lines end]
            }
        }
        set insts [::ltem_pr_insts_in $text]
        if {![string match *DRT-1231* $message] || ![llength $insts]} {
            error "$label: $message"
        }
        set nets [::ltem_pr_unroute $insts]
        ::ltem_pr_log "$label: $text; unrouted $nets nets on [join [lmap inst $insts {$inst getName}] {, }]"
    }
    error "$label: no route in $::env(LTEM_PR_ROUTE_TRIES) tries"
}

# Leaf clock gates whose registers see too slow a clock edge
# The tree step copies a clock gate over groups of up to eight registers within 80 um (flow/clock_trunk.tcl). Where
# such a group is wide, the clock edge at its registers is slower than the 150 ps that sign-off allows at the typical
# corner (run 19: 196 ps at 336 pins behind 42 gate copies, all sdlclkp_4, the largest gate of the library). This
# session holds the slow and fast corners only; on run 19's sign-off parasitics a slew over 0.256 ns at the slow
# corner marked exactly the gates over 150 ps at the typical one. Each gate over LTEM_PR_GATE_SLEW at the slow corner
# is copied, and the copy takes the half of its registers on one side of the group's median along its longer side.
proc ::ltem_pr_split_gates {limit} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set split 0
    set touched {}
    foreach gate $gates {
        set out [$gate findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $limit || [llength $loads] < 2} {
            continue
        }
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $x $y $iterm]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set moved [lrange $points $half end]
        set cx 0
        set cy 0
        foreach point $moved {
            incr cx [lindex $point 0]
            incr cy [lindex $point 1]
        }
        set name "[$gate getName]_split"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        $copy setLocation [expr {$cx / [llength $moved]}] [expr {$cy / [llength $moved]}]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "${name}_gclk"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach point $moved {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        # The gate's own net lost registers, and its input nets gained a pin: they are laid afresh. Clock nets are
        # unrouted here, since the unrouting after the repairs takes signal nets only.
        foreach changed_net [list $net [[$gate findITerm CLK] getNet] [[$gate findITerm GATE] getNet] \
                [[$gate findITerm SCE] getNet]] {
            if {[$changed_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed_net getWire]
            }
        }
        lappend touched $gate
        incr split
        ::ltem_pr_log [format "gate %s: %d registers, %.3f ns at the slow corner; %d move to %s" \
            [$gate getName] [llength $loads] $worst [llength $moved] $name]
    }
    global_connect
    ::ltem_pr_log "leaf clock gates split: $split (over $limit ns at the slow corner)"
    return $touched
}

# Nets that the slew and capacitance repair leaves over a limit
# On run 19's route the nets still over a limit after repair_design were routed at about three times their half
# perimeter (u_dn_write_stage.sample_iq[12]: 1,992 um of wire for 684 um, 0.405 pF behind a sdfrtp_4), which the
# resizer's estimate from the placement does not see, and an SRAM output that it did not buffer
# (u_coef_ram[1] dout0[31], 0.31 pF against 27.6 fF). Each such signal net gets a strong buffer at its driver's pin,
# and where loads lie over ::ltem_pr_far_um from the driver, a second buffer halfway to them takes those loads, so
# that neither buffer drives more than about half of such a route. Reset nets, clock nets and port-driven nets are
# left out. The buffers are legalized and their nets routed with the other changes.
set ::ltem_pr_drive_cell sky130_fd_sc_hd__buf_16
set ::ltem_pr_macro_drive_cell sky130_fd_sc_hd__buf_4
set ::ltem_pr_far_cell sky130_fd_sc_hd__buf_8
set ::ltem_pr_far_um 200
proc ::ltem_pr_drive_long_nets {} {
    set block [ord::get_db_block]
    set file $::env(REPORTS_DIR)/post_route_repair_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set text [read $in]
    close $in
    set nets [dict create]
    set pins 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        incr pins
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL" || [$dbnet isDoNotTouch]} {
            continue
        }
        dict set nets [$dbnet getName] $dbnet
    }
    if {$pins == 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        error "post-route repair: no violating pin read from $file"
    }
    set far [expr {int($::ltem_pr_far_um * [$block getDbUnitsPerMicron])}]
    set buffered 0
    foreach dbnet [dict values $nets] {
        set driver NULL
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$dbnet getBTerms]]} {
            ::ltem_pr_log "long net [$dbnet getName]: left, driven by a port or without a driver"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        if {!$found} {
            lassign [[$driver getInst] getLocation] dx dy
        }
        set name [$dbnet getName]
        set um [$block getDbUnitsPerMicron]
        # An SRAM output drives little, and a buf_16's 13 fF input at its pin kept it over the macro's 27.6 fF
        set drive_cell $::ltem_pr_drive_cell
        if {[[[$driver getInst] getMaster] isBlock]} {
            set drive_cell $::ltem_pr_macro_drive_cell
        }
        insert_buffer -buffer_cell $drive_cell -net [get_nets $name] \
            -location [list [expr {double($dx) / $um}] [expr {double($dy) / $um}]] -buffer_name ltem_pr_drive
        incr buffered
        # The loads far from the driver, now on the strong buffer's output net
        set far_pins {}
        set cx 0
        set cy 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {abs($x - $dx) + abs($y - $dy) > $far} {
                lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr cx $x
                incr cy $y
            }
        }
        set line "long net $name: $drive_cell at its driver [[$driver getInst] getName]"
        if {[llength $far_pins]} {
            set mx [expr {($dx + $cx / [llength $far_pins]) / 2.0 / $um}]
            set my [expr {($dy + $cy / [llength $far_pins]) / 2.0 / $um}]
            insert_buffer -buffer_cell $::ltem_pr_far_cell -load_pins $far_pins -location [list $mx $my] \
                -buffer_name ltem_pr_far
            incr buffered
            append line [format ", %s at (%.1f, %.1f) um for %d loads over %s um away" \
                $::ltem_pr_far_cell $mx $my [llength $far_pins] $::ltem_pr_far_um]
        }
        ::ltem_pr_log $line
    }
    ::ltem_pr_log "long nets: [dict size $nets] nets from $pins violating pins, $buffered buffers"
}

# SRAM address and mask pins over the sign-off limit
# Sign-off holds these pins to 0.5 ns through its own copy of the macro views, while the flow's copy has no limit on
# them, so repair leaves them at the design's 1.0 ns. The macro rows' gaps have no placement rows, so a buffer can't
# stand by such a pin (a trial legalized them 180 to 240 um away). Each net with a pin over ::ltem_pr_sram_slew at the
# slow corner gets a strong buffer at its driver instead, and a second one halfway to the macro.
set ::ltem_pr_sram_slew 0.45
set ::ltem_pr_sram_cell sky130_fd_sc_hd__buf_16
set ::ltem_pr_sram_half_cell sky130_fd_sc_hd__buf_8
proc ::ltem_pr_sram_pins {} {
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
    set pins [get_pins -of_objects $macros -filter "direction == input && (name =~ addr* || name =~ wmask*)"]
    if {![llength $pins]} {
        error "post-route repair: no SRAM address or mask pin found"
    }
    set nets [dict create]
    set over 0
    set left 0
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $::ltem_pr_sram_slew} {
            continue
        }
        incr over
        # Nets routed through the dense spot stay as they are
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            incr left
            continue
        }
        dict set nets [$net getName] $net
    }
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set halves 0
    foreach net [dict values $nets] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        set name [$net getName]
        insert_buffer -net [get_nets $name] -buffer_cell $::ltem_pr_sram_cell \
            -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] -buffer_name ltem_pr_sram_drive

        # A second buffer halfway to the macro pins, since these nets run 600 to 850 um
        set far_pins {}
        set cx 0
        set cy 0
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            lassign [$iterm getAvgXY] found px py
            lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr cx $px
            incr cy $py
        }
        if {![llength $far_pins]} {
            continue
        }
        set hx [expr {($x + $cx / [llength $far_pins]) / 2}]
        set hy [expr {($y + $cy / [llength $far_pins]) / 2}]
        # A point over a macro can't be legalized (DPL-0036)
        set on_macro 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$hx >= $x0 && $hx <= $x1 && $hy >= $y0 && $hy <= $y1} {
                set on_macro 1
            }
        }
        if {!$on_macro} {
            set mx [expr {double($hx) / $um}]
            set my [expr {double($hy) / $um}]
            insert_buffer -buffer_cell $::ltem_pr_sram_half_cell -load_pins $far_pins -location [list $mx $my] \
                -buffer_name ltem_pr_sram_half
            incr halves
        }
    }
    ::ltem_pr_log [format "SRAM address and mask pins over %.2f ns at ss: %d (worst %.3f ns); %d nets with a %s at\
        the driver, %d of them with a %s halfway; %d pins left on nets not to be touched" $::ltem_pr_sram_slew $over \
        $worst [dict size $nets] $::ltem_pr_sram_cell $halves $::ltem_pr_sram_half_cell $left]
}

# Signal nets whose routed wire enters a box (x0 y0 x1 y1 in um), read segment by segment from the routed database
proc ::ltem_pr_box_nets {box} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $um)}}] x0 y0 x1 y1
    set nets [dict create]
    set decoder [odb::dbWireDecoder]
    set points 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        $decoder begin $wire
        set have 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } else {
                if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                    set have 0
                }
                continue
            }
            incr points
            if {!$have} {
                set px $x
                set py $y
                set have 1
            }
            # The segment from the last point to this one
            if {max($px, $x) >= $x0 && min($px, $x) <= $x1 && max($py, $y) >= $y0 && min($py, $y) <= $y1} {
                dict set nets [$net getName] 1
                break
            }
            set px $x
            set py $y
        }
    }
    if {$points == 0} {
        error "post-route repair: no routed wire point read from the database"
    }
    return $nets
}

# The pins of a net as sorted 'instance/pin' names
proc ::ltem_pr_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Copies of the wires of the given nets, with their pins, in a dict by net name
proc ::ltem_pr_save_wires {names} {
    set block [ord::get_db_block]
    set saved [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set copy [odb::dbWire_create $block 0]
        $copy append [$net getWire]
        dict set saved $name [list $copy [::ltem_pr_net_pins $net]]
    }
    return $saved
}

# Lay the saved wires back on nets that lost theirs and still have the same pins
proc ::ltem_pr_lay_back {saved} {
    set block [ord::get_db_block]
    set restored 0
    set changed {}
    dict for {name entry} $saved {
        lassign $entry copy pins
        set net [$block findNet $name]
        if {$net eq "NULL" || [::ltem_pr_net_pins $net] ne $pins} {
            lappend changed $name
            continue
        }
        if {[$net getWire] eq "NULL"} {
            [odb::dbWire_create $net 0] append $copy
            incr restored
        }
    }
    return [list $restored $changed]
}

# Does the bounding box of a net's pins meet the box (database units)?
proc ::ltem_pr_pins_meet {net x0 y0 x1 y1} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] >= $x0 && [lindex $xs 0] <= $x1 && [lindex $ys end] >= $y0 && [lindex $ys 0] <= $y1}]
}

# Changes inside the dense spot, or on nets through it, taken back
# The reroute of runs 22 and 23 did not converge, with over nine tenths of its violations in the band's dense spot
# (runs/route_run22.rst), where run 19's own route needed 22 iterations. Of run 19's 1,035 pins over a slew or
# capacitance limit at ss (flow SDC, the hook's extraction), 93 lie in that spot. Cells resized there go back to
# their master and buffers added there are removed, so that the reroute leaves the spot's wiring as it was; the
# spot's misses stay. Marking the spot's cells don't-touch instead stopped repair_design (RSZ-3006).
# Run 24 took back only the changes standing in the spot, and 92% of its reroute's violations were still there: the
# nets of changes outside it crossed it. Where LTEM_PR_KEEP_OUT_NETS is 1, a change is also taken back when one of
# its nets was routed through the spot before the repair (box_nets) or has pins on both sides of it, so that no
# rerouted net need enter the spot. Taking a buffer out can put another changed cell on such a net, so the pass
# repeats until nothing more is taken back.
proc ::ltem_pr_keep_out {before box box_nets} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $um)}}] x0 y0 x1 y1
    set resized 0
    set removed {}
    set kept [dict create]
    set by_net 0
    for {set pass 1} {$pass <= 10} {incr pass} {
        set buffers {}
        set back 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set new [expr {![dict exists $before $name]}]
            if {!$new && [lindex [dict get $before $name] 0] eq $master} {
                continue
            }
            lassign [$inst getLocation] x y
            set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
            set crossing 0
            if {!$inside && [dict size $box_nets]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {[dict exists $box_nets [$net getName]] || [::ltem_pr_pins_meet $net $x0 $y0 $x1 $y1]} {
                        set crossing 1
                        break
                    }
                }
            }
            if {!$inside && !$crossing} {
                continue
            }
            if {$new} {
                if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $master]} {
                    lappend buffers $name
                } else {
                    dict set kept $name 1
                }
                continue
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $before $name] 0]] 0]
            incr resized
            incr back
            incr by_net $crossing
        }
        # remove_buffers with no argument removes every buffer, the clock tree's too
        if {[llength $buffers]} {
            remove_buffers {*}$buffers
            lappend removed {*}$buffers
            incr back [llength $buffers]
        }
        if {$back == 0} {
            break
        }
    }
    if {$back} {
        error "post-route repair: changes still taken back from $box um after $pass passes"
    }
    ::ltem_pr_log "kept out of $box um and [dict size $box_nets] nets routed through it, in $pass passes:\
        $resized cells back to their master ($by_net of them for a net), [llength $removed] buffers removed\
        ([join $removed {, }]); new cells left there: [dict size $kept] ([join [dict keys $kept] {, }])"
}

# One round of antenna diodes, kept out of the dense spot
# On a routed database repair_antennas unroutes each net that it gives a diode, and the router lays it afresh. On
# run 19's route, one round with a ratio margin of 10 put 492 diodes on 158 violations and unrouted 173 nets, 58 of
# them routed through the dense spot (probe on run 19's routed database, runs/route_run25.rst). After the reroute of
# run 25's repair, the same round (then with the wires of the spot's nets only copied) also unrouted 515 of the
# spot's nets through its incremental global route, and the router refused the congested guides (DRT-0352). So the
# wires of every routed signal net are copied before the round, repair_antennas may leave congestion as the reroute
# of the repair does, the diodes on the spot's nets or standing in the spot are removed, and every net that lost its
# wire and still has its old pins gets its copy back: only nets with a new diode are routed again. On the probe the
# laid-back wires matched the originals point for point and via for via. The copies and the list of new diodes are
# returned, so that a failed route can take the round back.
proc ::ltem_pr_antenna_round {box box_nets} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $um)}}] x0 y0 x1 y1
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set saved [::ltem_pr_save_wires $names]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas $::env(LTEM_PR_DIODE_CELL) -iterations 1 -ratio_margin 10 -allow_congestion
    set added 0
    set removed 0
    set diodes {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        incr added
        lassign [$inst getLocation] x y
        set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
        set on_spot_net 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $box_nets [$net getName]]} {
                set on_spot_net 1
            }
        }
        if {$inside || $on_spot_net} {
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend diodes [$inst getName]
        }
    }
    lassign [::ltem_pr_lay_back $saved] restored lost
    ::ltem_pr_log "diodes: $added added, $removed removed again (on nets through $box um or standing there);\
        $restored wires laid back, [llength $lost] nets routed again with a new diode"
    return [list $saved $diodes]
}

# A diode round taken back after its route failed before writing a wire: its diodes are removed and every net
# gets its copy back
proc ::ltem_pr_antenna_undo {saved diodes} {
    set block [ord::get_db_block]
    foreach name $diodes {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [dict exists $saved [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lassign [::ltem_pr_lay_back $saved] restored lost
    if {[llength $lost]} {
        error "post-route repair: diode round not taken back on [llength $lost] nets ([join $lost {, }])"
    }
    ::ltem_pr_log "diode round taken back: [llength $diodes] diodes removed, $restored wires laid back"
}

proc ::ltem_pr_drop_copies {saved} {
    dict for {name entry} $saved {
        odb::dbWire_destroy [lindex $entry 0]
    }
}

# A last diode round that may also reach the nets routed through the dense spot
# After the rounds above, the nets left over the antenna ratio are mostly nets through the spot (run 25: 67 nets, such
# as the enables of leaf clock gates there), whose diodes those rounds remove again. This round keeps every diode that
# repair_antennas places, so that only the few violating nets and their diodes' neighbours are routed again, with at
# most LTEM_PR_SPOT_ROUTE_ITERATIONS router iterations. Every routed signal and clock wire and the place of every cell
# is copied first: unless the route ends with no router violation, the round is taken back, the diodes removed, every
# moved cell put back, every wire laid back and the router's report from before the round restored.
proc ::ltem_pr_spot_antenna_round {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set saved [::ltem_pr_save_wires $names]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
    file copy -force $report $report.before_spot_round
    set violators [check_antennas]
    repair_antennas $::env(LTEM_PR_DIODE_CELL) -iterations 1 -ratio_margin 10 -allow_congestion
    set diodes {}
    set moved 0
    set keep $saved
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend diodes $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
            # A moved cell's nets are routed again, not laid back
            incr moved
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict unset keep [[$iterm getNet] getName]
                }
            }
        }
    }
    lassign [::ltem_pr_lay_back $keep] restored lost
    ::ltem_pr_log "spot diode round: $violators antenna nets, [llength $diodes] diodes, $moved cells moved,\
        $restored wires laid back, [llength $lost] nets routed again"
    set all_args $::all_args
    set index [lsearch -exact $::all_args -droute_end_iter]
    if {$index >= 0} {
        lset ::all_args [expr {$index + 1}] $::env(LTEM_PR_SPOT_ROUTE_ITERATIONS)
    } else {
        lappend ::all_args -droute_end_iter $::env(LTEM_PR_SPOT_ROUTE_ITERATIONS)
    }
    set failed [catch {::ltem_pr_route "spot diode round"} message]
    set ::all_args $all_args
    if {!$failed && [::ltem_pr_router_violations] == 0} {
        ::ltem_pr_drop_copies $saved
        ::ltem_pr_log "spot diode round kept: antenna nets [check_antennas]"
        return 1
    }
    if {$failed} {
        ::ltem_pr_log "spot diode round: route failed: $message"
    } else {
        ::ltem_pr_log "spot diode round: [::ltem_pr_router_violations] router violations left"
    }
    file copy -force $report $report.spot_round
    foreach name $diodes {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
        }
    }
    set put_back 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lassign $place x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            incr put_back
        }
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [dict exists $saved [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lassign [::ltem_pr_lay_back $saved] restored lost
    ::ltem_pr_drop_copies $saved
    if {[llength $lost]} {
        error "post-route repair: spot diode round not taken back on [llength $lost] nets ([join $lost {, }])"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![dict exists $saved [$net getName]]} {
            error "post-route repair: spot diode round not taken back: net [$net getName] has a wire it had not"
        }
    }
    file copy -force $report.before_spot_round $report
    ::ltem_pr_log "spot diode round taken back: [llength $diodes] diodes removed, $put_back cells put back,\
        $restored wires laid back; the router's report of the round is in [file tail $report].spot_round"
    return 0
}

proc ::ltem_post_route_repair {} {
    set block [ord::get_db_block]
    set_dont_use $::env(LTEM_DONT_USE)
    set_propagated_clock [all_clocks]

    # The routed database before any change, for comparison and as a fallback
    write_db $::env(RESULTS_DIR)/5_2_route_pre_repair.odb
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_pre_repair.rpt
    ::ltem_pr_log "router violations before repair: [::ltem_pr_router_violations]"
    ::ltem_pr_log "antenna nets before repair: [check_antennas]"

    # The nets routed through the dense spot, read before any change
    set box_nets [dict create]
    if {[llength $::env(LTEM_PR_KEEP_OUT)] == 4 && $::env(LTEM_PR_KEEP_OUT_NETS)} {
        set box_nets [::ltem_pr_box_nets $::env(LTEM_PR_KEEP_OUT)]
        ::ltem_pr_log "signal nets routed through $::env(LTEM_PR_KEEP_OUT) um: [dict size $box_nets]"
    }


    ::ltem_pr_extract 5_2_route_pre_repair
    ::ltem_pr_figures "extracted, before repair"
    report_check_types -max_slew -max_capacitance -violators -max_count 20

    # Layers and resources as in flow/global_route.tcl, for the incremental global route that follows the repairs
    set_global_routing_layer_adjustment met1 0.3
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.05
    global_route -start_incremental

    # Functional ECO on the frozen netlist, when the variant names one
    set eco_insts {}
    set eco_nets {}
    set eco_script ""
    if {[info exists ::env(LTEM_ECO_TCL)]} {
        set eco_script $::env(LTEM_ECO_TCL)
    }
    if {$eco_script ne ""} {
        uplevel #0 [list source $eco_script]
        set eco [::ltem_eco_handshake]
        set eco_insts [lmap inst [dict get $eco insts] {$inst getName}]
        set eco_nets [lmap net [dict get $eco nets] {$net getName}]
        ::ltem_pr_log "ECO [file tail $eco_script]: [llength $eco_insts] cells new or remastered, [llength $eco_nets] nets"

        # As after the gate split below: a fresh estimate with the extracted parasitics over it (EST-0104)
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_repair.spef
        }
        ::ltem_pr_figures "after the ECO"
    }
    set before [::ltem_pr_snapshot]

    # The gate split, where LTEM_PR_GATE_SPLIT is 1
    # Run 22 split 56 gates, 33 of them in the band's dense spot, and the reroute there converged too slowly to end
    # (runs/route_run22.rst).
    set split_gates {}
    if {$::env(LTEM_PR_GATE_SPLIT)} {
        set split_gates [::ltem_pr_split_gates $::env(LTEM_PR_GATE_SLEW)]

        # The split edits the database directly, which leaves the parasitics estimator with nets marked invalid,
        # and repair_design then stops (EST-0104). A fresh estimate, with the extracted parasitics read over it,
        # clears them.
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_repair.spef
        }
        ::ltem_pr_figures "after the gate split"
    } else {
        ::ltem_pr_log "leaf clock gates split: none (LTEM_PR_GATE_SPLIT is 0)"
    }

    # Reset nets stay unbuffered
    # The pins without an access point in the earlier tries of a repair on a routed database were all RESET_B pins
    # of scan flops that the repair had not changed (runs/eco_trials.rst). The reset nets are therefore not
    # buffered. Cells are not marked: with the registers and the nets' drivers marked, repair_design stopped on a
    # buffer that it could not put before a marked register's data pin (RSZ-3006, run 18b).
    set reset_nets [dict create]
    set registers 0
    set untouched {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                dict set reset_nets [$net getName] $net
                incr registers
            }
        }
    }
    set drivers 0
    foreach net [dict values $reset_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend untouched $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                incr drivers
            }
        }
    }
    ::ltem_pr_log "reset nets not buffered: [dict size $reset_nets], with $drivers drivers and $registers reset pins"

    # Nets routed through the dense spot stay unbuffered too, so that no buffer on them has to be taken back: a
    # buffer put with insert_buffer -net leaves the old name on its output side, and removing it merged the halves
    # under the new name without the old wire (probe on run 19's route, runs/route_run25.rst). Their drivers may be
    # resized, and the take-back step returns those to their master.
    set box_marked 0
    foreach name [dict keys $box_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend untouched $net
            incr box_marked
        }
    }
    if {[dict size $box_nets]} {
        ::ltem_pr_log "nets through the spot not buffered: $box_marked"
    }

    # Slew and capacitance on the extracted parasitics, with the margins of the last repair at global route.
    # New nets get the resizer's own estimate until the next extraction.
    ::ltem_pr_sram_pins
    repair_design -slew_margin $::env(LTEM_PR_SLEW_MARGIN) -cap_margin $::env(LTEM_PR_CAP_MARGIN) -verbose
    ::ltem_pr_figures "after repair_design"
    ::ltem_pr_drive_long_nets
    ::ltem_pr_figures "after buffering the nets left over a limit (placement estimates on the new nets)"

    # Setup, then hold. Setup may not go below zero for the hold repair.
    # Buffer removal merges two nets, which the global router of this session does not hold (GRT-0013 in a trial on
    # a small block), so the setup repair resizes, swaps, clones and buffers only.
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
    ::ltem_pr_figures "after setup repair"

    # Hold, where LTEM_PR_HOLD_REPAIR is 1
    # Run 19's sign-off met hold in every mode and corner (+0.042 ns) without this step. It is left out to keep the
    # changed cells few, since run 22's reroute of 320 changed cells did not converge in the dense spot
    # (runs/route_run22.rst).
    if {$::env(LTEM_PR_HOLD_REPAIR)} {
        # Hold on the AHB inputs in capture mode
        # The mode SDCs reference a port's delays to the register whose clock arrival is nearest the clock's mean.
        # In capture that clock is test_clk, reaching the hclk tree through the hclk mux, and its reference register
        # is not func's: run 17 met hold on s_ahb_haddr[7] in func and missed it by 0.059 ns in capture at ss. This
        # session holds the flow SDC only, so the AHB inputs' minimum delay is lowered here by the difference to be
        # covered, and their paths get that much more hold repair. Their setup has over 10 ns to spare at 40 MHz.
        # at_mean_arrival comes from the sign-off SDC helpers, which the flow SDC reads and the written SDC does not.
        uplevel #0 [list source /opt/signoff/sdc.tcl]
        set extra $::env(LTEM_PR_HOLD_EXTRA)
        set ports [get_ports $::env(LTEM_PR_HOLD_EXTRA_PORTS) -filter "direction == input"]
        if {![llength $ports]} {
            error "post-route repair: no input port matches $::env(LTEM_PR_HOLD_EXTRA_PORTS)"
        }
        set reference [at_mean_arrival $::env(LTEM_PR_HOLD_EXTRA_CLOCK)]
        set_input_delay {*}$reference -min [expr {-$extra}] $ports
        repair_timing -hold -setup_margin 0 -hold_margin $::env(LTEM_PR_HOLD_MARGIN) -max_buffer_percent 5 -verbose
        set_input_delay {*}$reference -min 0.0 $ports
        ::ltem_pr_figures "after hold repair ([llength $ports] inputs with $extra ns more hold in the repair)"
    } else {
        ::ltem_pr_log "hold repair: none (LTEM_PR_HOLD_REPAIR is 0)"
    }

    if {[llength $::env(LTEM_PR_KEEP_OUT)] == 4} {
        ::ltem_pr_keep_out $before $::env(LTEM_PR_KEEP_OUT) $box_nets
        ::ltem_pr_figures "after taking the changes in $::env(LTEM_PR_KEEP_OUT) um back (placement estimates on changed nets)"
    }

    # The database keeps no mark of the repair
    foreach object $untouched {
        $object setDoNotTouch 0
    }

    # Legalize the new and resized cells only
    set changed [::ltem_pr_changed $before]
    set locked {}
    set names [dict create]
    foreach inst $changed {
        dict set names [$inst getName] 1
    }
    foreach name $eco_insts {
        dict set names $name 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {400 200}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set changed [::ltem_pr_changed $before]

    set nets [::ltem_pr_unroute [concat $changed $split_gates]]
    set eco_unrouted 0
    foreach name $eco_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr eco_unrouted
        }
    }
    foreach name $eco_insts {
        set nets [expr {$nets + [::ltem_pr_unroute [list [$block findInst $name]]]}]
    }
    if {$eco_script ne ""} {
        ::ltem_pr_log "ECO nets unrouted, clock nets among them: $eco_unrouted"
    }
    ::ltem_pr_log "changed cells: [llength $changed]; nets unrouted: $nets"
    if {[dict size $box_nets]} {
        set lost {}
        foreach name [dict keys $box_nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                lappend lost $name
            }
        }
        ::ltem_pr_log "nets through the spot left without their wire: [llength $lost] ([join $lost {, }])"
    }

    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
    ::ltem_pr_route "route after the repair"

    # Antenna diodes, each round followed by a route
    set round 0
    # The repaired and rerouted database, before the diode rounds
    write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
    while {$round < $::env(LTEM_PR_ANTENNA_ROUNDS) && [check_antennas] > 0} {
        incr round
        if {![dict size $box_nets]} {
            repair_antennas $::env(LTEM_PR_DIODE_CELL) -iterations 1 -ratio_margin 10
            ::ltem_pr_route "antenna round $round"
            continue
        }
        lassign [::ltem_pr_antenna_round $::env(LTEM_PR_KEEP_OUT) $box_nets] saved diodes
        # A router error before any wire is written (DRT-0352 in run 25) takes the round back and ends the rounds
        if {[catch {::ltem_pr_route "antenna round $round"} message]} {
            ::ltem_pr_log "antenna round $round: route failed: $message"
            ::ltem_pr_antenna_undo $saved $diodes
            ::ltem_pr_drop_copies $saved
            break
        }
        ::ltem_pr_drop_copies $saved
    }
    ::ltem_pr_log "antenna nets after $round rounds: [check_antennas]"
    if {$::env(LTEM_PR_SPOT_ANTENNA_ROUND) && [dict size $box_nets] && [check_antennas] > 0} {
        ::ltem_pr_spot_antenna_round
        ::ltem_pr_log "antenna nets after the spot diode round: [check_antennas]"
    }

    ::ltem_pr_extract 5_2_route_post_repair
    ::ltem_pr_figures "extracted, after repair and routing"
}

file delete -force $::ltem_pr_report
if {[catch {::ltem_post_route_repair} message]} {
    # The routed database from before the repair stays in results/5_2_route_pre_repair.odb
    ::ltem_pr_log "FAILED: $message"
    error "post-route repair failed: $message"
}

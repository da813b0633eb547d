# Floorplan and scan targets of the placed block and the flow's settings

set failures 0

# Each check runs its script at global level and gets back {pass figure}. A script that
# cannot measure its figure fails the check instead of stopping the rest.
proc check {name script} {
    if {[catch {uplevel #0 $script} result]} {
        set result [list 0 "cannot measure: [lindex [split $result \n] 0]"]
    }
    lassign $result pass figure
    if {$pass} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr ::failures
    }
    puts [string trimright [format "%s  %-20s %s" $verdict $name $figure]]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc setting {name} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $::config -> value]} {
        error "$name is not set in $::env(FLOW_CONFIG)"
    }
    return $value
}

# Databases and settings
check databases {
    set handle [open $::env(FLOW_CONFIG)]
    set config [read $handle]
    close $handle
    read_db $::env(PLACED_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
    set floorplan_block [[$floorplan_db getChip] getBlock]
    list 1 "placed [file tail $::env(PLACED_DB)] ([llength [$block getInsts]] instances),\
        floorplan [file tail $::env(FLOORPLAN_DB)]"
}
if {$failures} {
    exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline
check outline {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($ratio / 1.25 - 1.0) <= 0.001}] \
        [format "die %.2f x %.2f um, width/height %.4f (1.25 +- 0.1%%)" [um [$die dx]] [um [$die dy]] $ratio]
}

# Starting utilization, from the database that enters placement. The outline is rounded
# to whole rows and sites and sized before the taps exist, so 44 to 46% holds the target.
check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    list [expr {$utilization >= 44.0 && $utilization <= 46.0}] \
        [format "%.1f%% (44 to 46%%): cells %.0f um2 over core %.0f less macros %.0f um2" \
            $utilization $cell_area $core_area $macro_area]
}

# Macros by role, the coefficient macros by index
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [plain_name $inst]
        if {[regexp {u_coef_ram.*?\[(\d+)\]|\[(\d+)\]\.u_coef_ram} $name -> first second]} {
            dict set macros "u_coef_ram\[$first$second\]" $inst
        } elseif {[regexp {u_(up|dn)_(read|write)_ram} $name role]} {
            dict set macros $role $inst
        } else {
            dict set macros $name $inst
        }
    }
}

# Rows and orientations, with each macro's used port facing the band. The first half of
# the coefficient macros goes in the north row and the rest in the south row.
set coefficient_count [llength [lsearch -all [dict keys $macros] u_coef_ram*]]
set macro_rows {}
for {set index 0} {$index < $coefficient_count} {incr index} {
    if {2 * $index < $coefficient_count} {
        lappend macro_rows "u_coef_ram\[$index\]" north R0
    } else {
        lappend macro_rows "u_coef_ram\[$index\]" south MX
    }
}
lappend macro_rows u_up_write_ram north MX u_up_read_ram north MX u_dn_write_ram south R0 u_dn_read_ram south R0

check macro_set {
    set expected [lsort [lmap {role row orientation} $macro_rows {set role}]]
    set found [lsort [dict keys $macros]]
    list [expr {$coefficient_count >= 2 && $coefficient_count % 2 == 0 && $expected eq $found}] \
        "[llength $found] macros, $coefficient_count for coefficients (even, at least 2): [join $found {, }]"
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {}
foreach {role row orientation} $macro_rows {
    check "orient $role" {
        set inst [dict get $macros $role]
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            set placed_row north
        } elseif {[$box yMax] < $middle} {
            set placed_row south
        } else {
            set placed_row band
        }
        dict lappend rows $placed_row $inst
        list [expr {$placed_row eq $row && [$inst getOrient] eq $orientation}] \
            "[$inst getOrient] in the $placed_row row (expected $orientation in the $row row)"
    }
}

# Row positions: the north coefficient macros flush with the core's north edge within one
# 6.9 um step, the north staging macros 60 um below it for their port 0 pins, and the
# south channel
proc top_gap {role} {
    return [um [expr {[$::core yMax] - [[[dict get $::macros $role] getBBox] yMax]}]]
}

check rows {
    set north_coefficients [lmap {role row orientation} $macro_rows {
        expr {[string match u_coef* $role] && $row eq "north" ? $role : [continue]}
    }]
    set flush [tcl::mathfunc::max {*}[lmap role $north_coefficients {top_gap $role}]]
    set staging_drop [expr {min([top_gap u_up_write_ram], [top_gap u_up_read_ram])}]
    set south_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMin}]]
    set channel [um [expr {$south_bottom - [$core yMin]}]]
    list [expr {$flush < 6.9 && $staging_drop >= 60.0 && $channel >= 80.0}] \
        [format "north coefficient row %.2f um below the core edge (under 6.9), north staging macros %.2f\
            (at least 60), south channel %.2f um (at least 80)" $flush $staging_drop $channel]
}

# Keep-outs: 60 um beside a coefficient macro, 40 um between two staging macros, whose
# facing sides carry clk_mem pins only, and 40 um at the east edge for the last macro's
# port 1 pins. The first macro stands at least one strap pitch in from the west edge.
proc macro_gap {a b} {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    return [um [expr {max([$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax],
        [$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]]
}

check macro_spacing {
    set closest {}
    set roles [dict keys $macros]
    foreach first $roles {
        foreach second [lrange $roles [lsearch -exact $roles $first]+1 end] {
            set kind [expr {[string match *u_coef* "$first $second"] ? "coefficient" : "staging"}]
            set gap [macro_gap [dict get $macros $first] [dict get $macros $second]]
            if {![dict exists $closest $kind] || $gap < [lindex [dict get $closest $kind] 0]} {
                dict set closest $kind [list $gap "$first and $second"]
            }
        }
    }
    lassign [dict get $closest coefficient] beside_coefficient coefficient_pair
    lassign [dict get $closest staging] between_staging staging_pair
    set boxes [lmap inst [dict values $macros] {$inst getBBox}]
    set west [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]}]]
    set pitch [setting LTEM_MET4_PITCH]
    list [expr {$beside_coefficient >= 60.0 && $between_staging >= 40.0 && $east >= 40.0 && $west >= $pitch - 0.005}] \
        [format "%.2f um beside a coefficient macro (at least 60, %s), %.2f um between staging macros\
            (at least 40, %s), east edge %.2f um (at least 40), west edge %.2f um (at least %.2f)" \
            $beside_coefficient $coefficient_pair $between_staging $staging_pair $east $west $pitch]
}

check macros_in_core {
    set outside {}
    foreach {role inst} $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside $role
        }
    }
    list [expr {[llength $outside] == 0}] "[llength $outside] of [dict size $macros] outside [join $outside {, }]"
}

# A channel is the gap between a macro and its nearest neighbour to the east in the same
# row, where the side pins are. The band between the rows is left to the placer.
check channel_blockages {
    set channels 0
    set open {}
    foreach {role inst} $macros {
        set box [$inst getBBox]
        set neighbour ""
        dict for {other_role other} $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                && ($neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin])} {
                set neighbour $other
                set neighbour_role $other_role
            }
        }
        if {$neighbour eq ""} {
            continue
        }
        incr channels
        set neighbour_box [$neighbour getBBox]
        set x0 [$box xMax]
        set x1 [$neighbour_box xMin]
        set y0 [expr {max([$box yMin], [$neighbour_box yMin])}]
        set y1 [expr {min([$box yMax], [$neighbour_box yMax])}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {[$blockage isSoft] && [$blocked xMin] <= $x0 && [$blocked xMax] >= $x1 &&
                [$blocked yMin] <= $y0 && [$blocked yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open "$role and $neighbour_role"
        }
    }
    list [expr {$channels > 0 && [llength $open] == 0}] \
        "[expr {$channels - [llength $open]}] of $channels channels under a soft blockage [join $open {, }]"
}

# Left edges at one offset from the met4 straps, so every macro sees the straps alike,
# and top edges 0.8 um above a multiple of 6.9 um as macro_place.tcl sets them
proc wrap {value period} {
    return [expr {$value - $period * round($value / $period)}]
}

check macro_grid {
    set pitch [setting LTEM_MET4_PITCH]
    set straps {}
    foreach wire [[[$block findNet VDD] getSWires] getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met4" && [$wire getDY] > [$wire getDX]} {
            lappend straps [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    set first_strap [tcl::mathfunc::min {*}$straps]
    set offset ""
    set worst_left 0.0
    set worst_top 0.0
    foreach {role inst} $macros {
        set box [$inst getBBox]
        set left [wrap [expr {[um [$box xMin]] - $first_strap}] $pitch]
        if {$offset eq ""} {
            set offset $left
        }
        set worst_left [expr {max($worst_left, abs([wrap [expr {$left - $offset}] $pitch]))}]
        set worst_top [expr {max($worst_top, abs([wrap [expr {[um [$box yMax]] - 0.8}] 6.9]))}]
    }
    list [expr {$worst_left < 0.002 && $worst_top < 0.002}] \
        [format "left edges %.2f um from a VDD met4 strap (%.2f um pitch) within %.3f um,\
            top edges within %.3f um of the 6.9 um grid" $offset $pitch $worst_left $worst_top]
}

# Regional density before the tree, over the area that the macros leave free
proc density {x0 y0 x1 y1} {
    set cells 0.0
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced]} {
            error "[plain_name $inst] is not placed"
        }
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx <= 0 || $dy <= 0} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - double($dx) * $dy}]
        } elseif {![[$inst getMaster] isFiller]} {
            set cells [expr {$cells + double($dx) * $dy}]
        }
    }
    return [expr {100.0 * $cells / $free}]
}

# Region budget: the outer strips are kept for wiring, since routes from them cross a macro row
# only through the gaps, so the band takes the rest of the logic
check band_density {
    set bottom [tcl::mathfunc::max {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMax}]]
    set top [tcl::mathfunc::min {*}[lmap inst [dict get $rows north] {[$inst getBBox] yMin}]]
    set percent [density [$core xMin] $bottom [$core xMax] $top]
    list [expr {$percent <= 64.0}] [format "%.1f%% (at most 64) between y %.1f and %.1f um" $percent [um $bottom] [um $top]]
}

check channel_density {
    set top [tcl::mathfunc::min {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMin}]]
    set percent [density [$core xMin] [$core yMin] [$core xMax] $top]
    list [expr {$percent <= 25.0}] [format "%.1f%% (at most 25) below y %.1f um" $percent [um $top]]
}

# Pin sides and layers
set sides {
    west  {cnv_* clk_dsp}
    east  {m_axi_* clk_mem}
    south {s_ahb_* irq hresetn hclk scan_* test_clk rst_dsp_n rst_mem_n}
}
set lowest [[$tech findLayer met2] getRoutingLevel]
set highest [[$tech findLayer met4] getRoutingLevel]
set pin_side {}
set pin_span {}
set bad_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edges {}
    set low [$die yMax]
    set high [$die yMin]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                lappend bad_layers "$name [[$box getTechLayer] getName]"
            }
        }
    }
    dict set pin_side $name [lsort -unique $edges]
    dict set pin_span $name [list $low $high]
}

# West and east pins lie between the rows, beside the gap that the macros nearest that
# edge leave
proc edge_macro {row side} {
    set nearest ""
    foreach inst [dict get $::rows $row] {
        set box [$inst getBBox]
        if {$nearest eq "" || ($side eq "west" ? [$box xMin] < [$nearest xMin] : [$box xMax] > [$nearest xMax])} {
            set nearest $box
        }
    }
    return $nearest
}

foreach {side patterns} $sides {
    check "pins $side" {
        set bottom [$die yMin]
        set top [$die yMax]
        set span ""
        if {$side ne "south"} {
            set bottom [[edge_macro south $side] yMax]
            set top [[edge_macro north $side] yMin]
            set span [format " between y %.1f and %.1f um" [um $bottom] [um $top]]
        }
        set count 0
        set wrong {}
        dict for {name edges} $pin_side {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    incr count
                    lassign [dict get $pin_span $name] low high
                    if {$edges ne $side || $low < $bottom || $high > $top} {
                        lappend wrong [format "%s (%s, y %.1f um)" $name [join $edges /] [um $low]]
                    }
                    break
                }
            }
        }
        list [expr {$count > 0 && [llength $wrong] == 0}] \
            "[expr {$count - [llength $wrong]}] of $count on the $side edge$span [join [lrange $wrong 0 4] {, }]"
    }
}

check pins_assigned {
    set patterns [concat {*}[dict values $sides]]
    set loose {}
    foreach name [dict keys $pin_side] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            lappend loose $name
        }
    }
    list [expr {[llength $loose] == 0}] "[llength $loose] of [dict size $pin_side] ports without an assigned side [join $loose {, }]"
}

check pin_layers {
    list [expr {[llength $bad_layers] == 0}] \
        "[llength $bad_layers] pin shapes outside met2 to met4 [join [lrange $bad_layers 0 4] {, }]"
}

# Routing layers and the power grid
check routing_layers {
    set lowest_layer [setting MIN_ROUTING_LAYER]
    set highest_layer [setting MAX_ROUTING_LAYER]
    list [expr {$lowest_layer eq "met1" && $highest_layer eq "met4"}] \
        "MIN_ROUTING_LAYER $lowest_layer, MAX_ROUTING_LAYER $highest_layer (met1, met4)"
}

# The via stacks from met1 to met4 leave small fill shapes on met2 and met3, which belong
# to the vias rather than the grid
check grid_layers {
    set layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
                    dict incr layers [[$wire getTechLayer] getName]
                }
            }
        }
    }
    set names [lsort [dict keys $layers]]
    list [expr {$names eq {met1 met4 met5}}] "supply shapes on [join $names {, }] (met1, met4, met5)"
}

check supply_pins {
    set layers {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
                incr count
            }
        }
    }
    list [expr {$count > 0 && [dict keys $layers] eq "met5"}] "$count supply pin shapes on [join [dict keys $layers] {, }] (met5)"
}

# Scan chains, traced through the buffers that placement may add
proc is_buffer {inst} {
    regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs, lockup latches and scan_out ports that a net reaches
proc scan_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlx* [[$inst getMaster] getName]])} {
            lappend loads $inst
        } elseif {[is_buffer $inst]} {
            lappend loads {*}[scan_loads [output_net $inst]]
        }
    }
    return $loads
}

# The tree a register is on: its clock net traced back through buffers, inverters and
# clock gates to the controller that drives it, named by its instance or its output net
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match *__*dlclkp_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string first . [plain_name $inst]] > 0} {
            return [lindex [split [plain_name $inst] .] 0]
        } else {
            return [$net getName]
        }
    }
    return unclocked
}

# The port or tie cell behind a net, through buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[[$inst getMaster] getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return undriven
}

set chain_count 8
set chains {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    check "chain $chain" {
        set flops {}
        set latches 0
        set changes 0
        set missing_lockups 0
        set previous_root ""
        set latch_root ""
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set end "no scan_out port"
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after [expr {[llength $flops] ? [plain_name [lindex $flops end]] : "scan_in"}]"
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm $load]} {
                set end [$load getName]
                break
            }
            if {[dict exists $chained $load]} {
                set end "a loop at [plain_name $load]"
                break
            }
            dict set chained $load $chain
            if {[string match *__dlx* [[$load getMaster] getName]]} {
                incr latches
                set latch_root [clock_root [[$load findITerm GATE_N] getNet]]
            } else {
                set root [clock_root [[$load findITerm CLK] getNet]]
                if {$previous_root ne "" && $root ne $previous_root} {
                    incr changes
                    if {$latch_root ne $previous_root} {
                        incr missing_lockups
                    }
                }
                set previous_root $root
                set latch_root ""
                lappend flops $load
            }
            set net [[$load findITerm Q] getNet]
        }
        set complete [expr {$end eq "scan_out\[$chain\]"}]
        dict set chains $chain [dict create flops $flops complete $complete changes $changes missing $missing_lockups]
        list $complete \
            "scan_in\[$chain\] to $end, [llength $flops] flops, $changes tree changes, $latches lockup latches"
    }
}

# Summaries hold only over complete chains
proc chains_complete {} {
    set complete [lmap {chain data} $::chains {expr {[dict get $data complete] ? 1 : [continue]}}]
    if {[llength $complete] != $::chain_count} {
        error "[expr {$::chain_count - [llength $complete]}] chains are broken"
    }
}

# Balance as (longest - shortest) / longest
check chain_balance {
    chains_complete
    set lengths [lmap {chain data} $chains {llength [dict get $data flops]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    list [expr {$spread <= 5.0}] \
        [format "%.2f%% (at most 5), %d to %d flops" $spread $shortest $longest]
}

check chain_ends {
    chains_complete
    set on_meta {}
    dict for {chain data} $chains {
        set last [lindex [dict get $data flops] end]
        if {$last eq "" || [string match *meta* [plain_name $last]]} {
            lappend on_meta "$chain ([expr {$last eq "" ? "empty" : [plain_name $last]}])"
        }
    }
    list [expr {[llength $on_meta] == 0}] \
        "[llength $on_meta] chains end on a synchronizer's first stage or no flop [join $on_meta {, }]"
}

check lockup_latches {
    chains_complete
    set changes 0
    set missing 0
    dict for {chain data} $chains {
        incr changes [dict get $data changes]
        incr missing [dict get $data missing]
    }
    list [expr {$missing == 0}] \
        "$changes tree changes, $missing without a lockup latch on the launching tree"
}

# Full scan: every register outside the clock controllers is a scan flop on a chain
check full_scan {
    set plain 0
    set loose 0
    set scan 0
    set trees {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__(s?)e?df} $master -> scan_cell]} {
            continue
        }
        if {[string match {u_occ_*} [plain_name $inst]]} {
            continue
        }
        if {$scan_cell eq ""} {
            incr plain
            continue
        }
        incr scan
        dict incr trees [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $chained $inst]} {
            incr loose
        }
    }
    set roots [lmap {root count} $trees {string cat "$root $count"}]
    set controllers {u_occ_dsp u_occ_mem u_hclk_mux dsp_clk mem_clk ahb_clk}
    set foreign [lmap root [dict keys $trees] {expr {$root in $controllers ? [continue] : $root}}]
    list [expr {$scan > 0 && $plain == 0 && $loose == 0 && [llength $foreign] == 0}] \
        "$scan scan flops, $loose off the chains, $plain plain flops; trees [join $roots {, }]"
}

# Test enables: scan_en everywhere except the controllers' own gates, which are tied low
check test_enables {
    set on_enable 0
    set tied 0
    set wrong {}
    foreach inst [$block getInsts] {
        set test_enable [$inst findITerm SCE]
        if {$test_enable eq "NULL"} {
            continue
        }
        set source [source_of [$test_enable getNet]]
        set gate [string match *__sdlclkp_* [[$inst getMaster] getName]]
        if {$gate && [string match {u_occ_*} [plain_name $inst]]} {
            if {[string match *__conb_*/LO $source]} {
                incr tied
            } else {
                lappend wrong "[plain_name $inst] ($source)"
            }
        } elseif {$source eq "scan_en"} {
            incr on_enable
        } else {
            lappend wrong "[plain_name $inst] ($source)"
        }
    }
    list [expr {$on_enable > 0 && $tied > 0 && [llength $wrong] == 0}] \
        "$on_enable on scan_en, $tied controller gates tied low, [llength $wrong] other [join [lrange $wrong 0 4] {, }]"
}

puts "$failures checks failed"
exit [expr {$failures > 0}]

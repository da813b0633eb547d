# Clock distribution of clk_dsp, clk_mem, hclk and test_clk, built ahead of the tree builder
source $::env(LTEM_FLOW)/tie_padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set ::large_leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]

# Leaf clock gate copies drive at most eight sinks within 80 um, and leaf buffers 16 within 40 um. Within 40 um both
# kept the clock slew at the registers under 150 ps at the typical corner; run 19's 80 um groups on the synthesized
# gate master reach 196 ps at 336 pins, so the copies still need sizing by load. Gate copies within 40 um, as before run 19, put
# 1,429 copies on the band, 10 to 12% of the area in its densest spot, where the registers of one enable lie 40 to
# 80 um apart (runs/dense_spot_attempts.rst, attempt H); 80 um takes that to 4 to 6% with 1,002 copies. Leaf
# buffers are clkbuf_4 up to ten sinks and clkbuf_8 above, whose delays come close to that of a gate copy at eight. Above the leaf cells each sink passes exactly three clkbuf_16 levels:
# a tap over at most 12 leaf cells within 200 um, a region buffer over about ten taps, and four root buffers
# beside the root cell. A level costs 0.35 to 0.9 ns at the slow corner whatever its load, so fewer and heavier
# levels give the shorter tree, and four root buffers beside the OR gate cost it less than a fourth level.
set ::gate_limit 8
set ::leaf_limit 16
set ::leaf_span 40
set ::gate_span 80
set ::tap_limit 12
set ::tap_span 200
set ::region_taps 10
set ::root_buffers 4

# Trunk repeaters stand at most this far apart, in um
set ::trunk_step 1000

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "Clock tree: [$inst getName] drives no net"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_leaf_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halve a set of pins by count across its longer side until each part holds at most limit pins within span um
proc split_pins {iterms limit span} {
    set points {}
    foreach iterm $iterms {
        lappend points [list {*}[pin_location $iterm] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $iterms] <= $limit && max($width, $height) <= $span * $dbu || [llength $iterms] == 1} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [split_pins $first $limit $span] [split_pins $second $limit $span]]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A clock buffer at a point, legalized later by the tree step's detailed placement
proc new_buffer {master name location input_net output_net} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return $inst
}

# Leaf clock gates
# Synthesis gives one gate to each enable, and its registers can lie far apart. Each gate is copied until
# every copy drives one leaf group, with the copy at its centroid.
proc split_leaf_gates {net} {
    set block [ord::get_db_block]
    set copies 0
    foreach iterm [input_loads $net] {
        set gate [$iterm getInst]
        if {![is_leaf_gate $gate]} {
            continue
        }
        set gated_net [output_net $gate]
        set groups [split_pins [input_loads $gated_net] $::gate_limit $::gate_span]
        $gate setLocation {*}[centroid [lindex $groups 0]]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name "[$gate getName]_copy$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            $copy setLocation {*}[centroid $group]
            $copy setPlacementStatus PLACED
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [new_clock_net "${name}_gclk"]
            [$copy findITerm GCLK] connect $copy_net
            move_loads $group $copy_net
            incr copies
        }
    }
    return $copies
}

# One level of the tree: the loads of a net are grouped, and each group moves behind a new buffer at its centroid.
# A second master, where given, takes the groups of more than large loads.
proc add_level {net master limit span prefix {large 0} {large_master ""}} {
    set groups [split_pins [input_loads $net] $limit $span]
    set index 0
    foreach group $groups {
        set group_net [new_clock_net "${prefix}_$index"]
        move_loads $group $group_net
        set cell [expr {$large && [llength $group] > $large ? $large_master : $master}]
        new_buffer $cell "${prefix}_$index" [centroid $group] $net $group_net
        incr index
    }
    return $index
}

# Cut a set of pins into a number of parts of equal count, each time across the longer side
proc split_into {iterms parts} {
    if {$parts <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list {*}[pin_location $iterm] $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first_parts / $parts}]
    set first [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $sorted $cut end] {lindex $point 2}]
    return [concat [split_into $first $first_parts] [split_into $second [expr {$parts - $first_parts}]]]
}

# A level of a given number of buffers, each at the centroid of its loads
proc add_groups {net parts prefix} {
    set index 0
    foreach group [split_into [input_loads $net] $parts] {
        set group_net [new_clock_net "${prefix}_$index"]
        move_loads $group $group_net
        new_buffer $::trunk_master "${prefix}_$index" [centroid $group] $net $group_net
        incr index
    }
    return $index
}

# Cells of a clock root, gathered beside a point in rows of four, 8 um apart
proc gather_cells {cells location} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $location x0 y0
    set step [expr {8 * $dbu}]
    set index 0
    foreach inst $cells {
        set x [expr {$x0 + ($index % 4 - 2) * $step}]
        set y [expr {$y0 + ($index / 4 - 1) * $row_height}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
}

# Where a port's pin enters the core
proc port_entry {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {4 * $dbu}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

# A chain of large buffers from one point to another, first straight in from the edge and then along it; the
# first buffer takes the input net and the last drives the output net
proc add_trunk {input_net output_net from to prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil(double($length) / ($::trunk_step * $dbu))))}]
    set net $input_net
    for {set index 0} {$index < $stages} {incr index} {
        set along [expr {$length * $index / $stages}]
        set first [expr {abs($y1 - $y0)}]
        if {$along <= $first} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - $first}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
        set next [expr {$index == $stages - 1 ? $output_net : [new_clock_net "${prefix}_$index"]}]
        new_buffer $::trunk_master "${prefix}_$index" $point $net $next
        set net $next
    }
    return $stages
}

# Sinks behind a root net, through the leaf clock gates
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_leaf_gate $inst]} {
            lappend sinks {*}[tree_sinks [output_net $inst]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Tree below a root cell
# Leaf cells first: copies of the sinks' clock gates and leaf buffers for the rest. Taps gather the leaf cells,
# and levels of at most four buffers each, placed at their loads' centroid, join the taps until the root cell
# drives at most two buffers. Every sink then passes the same number of levels.
proc build_tree {clock root} {
    set tree_net [output_net $root]
    set copies [split_leaf_gates $tree_net]
    set free {}
    foreach iterm [input_loads $tree_net] {
        if {![is_leaf_gate [$iterm getInst]]} {
            lappend free $iterm
        }
    }
    set leaf_net [new_clock_net "${clock}_leaf_root"]
    move_loads $free $leaf_net
    set leaves [add_level $leaf_net $::leaf_master $::leaf_limit $::leaf_span "${clock}_leaf" 10 $::large_leaf_master]
    move_loads [input_loads $leaf_net] $tree_net
    odb::dbNet_destroy $leaf_net

    set counts [list [add_level $tree_net $::trunk_master $::tap_limit $::tap_span "${clock}_tap"]]
    set taps [llength [input_loads $tree_net]]
    set regions [expr {($taps + $::region_taps - 1) / $::region_taps}]
    if {$regions > $::root_buffers} {
        lappend counts [add_groups $tree_net $regions "${clock}_region"]
    }
    lappend counts [add_groups $tree_net $::root_buffers "${clock}_root"]

    # The root cell drives its buffers from beside them, so that its own output stays sharp
    foreach iterm [input_loads $tree_net] {
        [$iterm getInst] setLocation {*}[$root getLocation]
    }
    puts [format "Clock tree of %s: %d clock gate copies, %d leaf buffers, buffers by level from the taps up: %s" \
        $clock $copies $leaves [join $counts {, }]]
}

# Roots at their sinks' centroids
# Each controller, and the hclk mux, moves to the centroid of the sinks of its tree, because the sinks of
# clk_dsp cover the die and a root beside the pin left the far side 2.2 ns from the root buffers.
proc root_location {net} {
    set sinks [tree_sinks $net]
    return [centroid $sinks]
}

# A south clock pin moves along the edge to the gap between south macros nearest its root, so that its trunk runs
# straight up the gap, which carries wires only
proc move_south_pin {port target_x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < [$die yMax] / 2} {
            lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set x $target_x
    set nearest ""
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        set gap [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
        if {$nearest eq "" || abs($gap - $target_x) < abs($nearest - $target_x)} {
            set nearest $gap
        }
    }
    if {$nearest ne "" && $target_x > [lindex $macros 0 0] && $target_x < [lindex $macros end 1]} {
        set x $nearest
    }

    # Between the two south pins around that point
    set others {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $port || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMin] == [$die yMin]} {
                lappend others [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set others [lsort -integer $others]
    set left [lindex $others 0]
    foreach position $others {
        if {$position <= $x} {
            set left $position
        } else {
            set x [expr {($left + $position) / 2}]
            break
        }
    }
    place_pin -pin_name $port -layer met2 -location [list [expr {$x / double($dbu)}] 0] -pin_size {0.3 1.2} \
        -force_to_die_boundary
    puts "Pin $port moved to x [expr {$x / double($dbu)}] um"
}

set roots [dict create \
    clk_dsp [dict create root u_occ_dsp.u_clock_or.u_or cells u_occ_dsp.* test u_occ_dsp.u_test_gate.u_icg/CLK] \
    clk_mem [dict create root u_occ_mem.u_clock_or.u_or cells u_occ_mem.* test u_occ_mem.u_test_gate.u_icg/CLK] \
    hclk [dict create root u_hclk_mux.u_mux cells u_hclk_mux.* test u_hclk_mux.u_mux/A1]]

set test_loads {}
dict for {port root} $roots {
    set root_cell [$block findInst [dict get $root root]]
    if {$root_cell eq "NULL"} {
        error "Clock tree: no cell [dict get $root root] at the root of $port"
    }
    set location [root_location [output_net $root_cell]]
    set cells [lmap inst [$block getInsts] {
        expr {[string match [dict get $root cells] [$inst getName]] ? $inst : [continue]}
    }]
    gather_cells $cells $location
    if {$port eq "hclk"} {
        move_south_pin hclk [lindex $location 0]
    }
    puts "Root of $port: [llength $cells] cells at ([expr {[lindex $location 0] / $dbu}], [expr {[lindex $location 1] / $dbu}]) um"

    # Trunk from the pin to the root. The controller's own registers hang on a small buffer at its end, which
    # keeps the long trunk wire's slew off their clock pins.
    set pin_net [[$block findBTerm $port] getNet]
    set trunk_net [new_clock_net "${port}_trunk"]
    move_loads [input_loads $pin_net] $trunk_net
    set registers [lmap iterm [input_loads $trunk_net] {
        expr {[string match *__*df* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $registers]} {
        set register_net [new_clock_net "${port}_controller"]
        move_loads $registers $register_net
        new_buffer $::leaf_master "${port}_controller" $location $trunk_net $register_net
    }
    set stages [add_trunk $pin_net $trunk_net [port_entry $port] $location "${port}_trunk"]
    puts "Trunk of $port: $stages buffers"

    lassign [split [dict get $root test] /] test_cell test_pin
    lappend test_loads [[$block findInst $test_cell] findITerm $test_pin]
    build_tree $port $root_cell
}

# Test clock
# test_clk drives the three roots in shift, where it is one clock over all three trees. Its trunk runs from the
# pin to the point equally far from the three roots, where one buffer for each root starts a branch of equal length.
set points [lmap iterm $test_loads {pin_location $iterm}]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $band_top / 2} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }
}
set best ""
set step [expr {10 * $dbu}]
for {set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] 0]} {$x <= [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]} {incr x $step} {
    for {set y [expr {$band_bottom + $step}]} {$y < $band_top} {incr y $step} {
        set lengths [lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]
        set cost [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) * 10 + [tcl::mathfunc::max {*}$lengths]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $lengths]
        }
    }
}
lassign $best cost junction_x junction_y lengths
puts "Test clock junction at ([expr {$junction_x / $dbu}], [expr {$junction_y / $dbu}]) um, branches\
    [join [lmap length $lengths {expr {$length / $dbu}}] {, }] um"

move_south_pin test_clk $junction_x
set pin_net [[$block findBTerm test_clk] getNet]
set junction_net [new_clock_net test_clk_junction]
foreach iterm [input_loads $pin_net] {
    if {$iterm ni $test_loads} {
        error "Clock tree: test_clk drives [[$iterm getInst] getName] besides the roots"
    }
}
set stages [add_trunk $pin_net $junction_net [port_entry test_clk] [list $junction_x $junction_y] test_clk_trunk]
puts "Trunk of test_clk: $stages buffers"
set index 0
foreach iterm $test_loads {
    set branch_net [new_clock_net "test_clk_branch_$index"]
    move_loads [list $iterm] $branch_net
    new_buffer $::trunk_master "test_clk_branch_$index" [list $junction_x $junction_y] $junction_net $branch_net
    incr index
}

# Every clock net is built, so the tree builder is given one short net that it leaves as it is
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets test_clk_branch_0"

# Shift alignment
# In shift every register runs on test_clk, so hold across the trees needs their sinks aligned, not only their
# roots. The branches to the shorter trees start with chains of clkbuf_2 beside the junction, which the functional
# clocks don't pass. The counts come from the shift insertion of the trees built on the routed placement at the
# slow corner (runs/clock_distribution.rst), because the tree step's own session reads arrivals that disagree
# with the sign-off sessions.
set test_pads [dict create clk_dsp 0 clk_mem $::env(LTEM_PADS_CLK_MEM) hclk $::env(LTEM_PADS_HCLK)]
set pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set index 0
foreach port [dict keys $roots] {
    set branch [$block findInst "test_clk_branch_$index"]
    for {set pad 0} {$pad < [dict get $test_pads $port]} {incr pad} {
        set branch_input [$branch findITerm A]
        set upstream [$branch_input getNet]
        set pad_net [new_clock_net "test_clk_pad_${index}_$pad"]
        move_loads [list $branch_input] $pad_net
        new_buffer $pad_master "test_clk_pad_${index}_$pad" [$branch getLocation] $upstream $pad_net
    }
    incr index
}
puts "Test clock padding: [join [lmap {port count} $test_pads {string cat "$port $count"}] {, }] clkbuf_2"

# Clock trees of clk_dsp, clk_mem and hclk, built ahead of the tree builder
source $::env(LTEM_FLOW)/tie_padding.tcl

set db [ord::get_db]
set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Leaf groups hold at most 16 sinks within 60 um, so a leaf clock gate or buffer drives them without a
# buffer after it. A tap drives at most 12 leaf cells within 250 um.
set ::leaf_limit 16
set ::leaf_span 60
set ::tap_limit 12
set ::tap_span 250
set ::leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]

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

# Halve a set of pins across its longer side until each part holds at most limit pins within span um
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
        set groups [split_pins [input_loads $gated_net] $::leaf_limit $::leaf_span]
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

# One level of the tree: the loads of a net are grouped, and each group moves behind a new buffer, placed at the
# group's centroid or at the given point
proc add_level {net master limit span prefix {location {}}} {
    set groups [split_pins [input_loads $net] $limit $span]
    set index 0
    foreach group $groups {
        set group_net [new_clock_net "${prefix}_$index"]
        move_loads $group $group_net
        set point [expr {[llength $location] ? $location : [centroid $group]}]
        new_buffer $master "${prefix}_$index" $point $net $group_net
        incr index
    }
    return $index
}

# Tree of one clock
# The cells between the pin and the tree stay locked beside the pin. Below the controller output every sink
# passes exactly four cells: a root buffer beside the controller, a region buffer, a tap and a leaf cell, which
# is a copy of the sink's clock gate or a leaf buffer. The root buffers share the regions, so that none drives
# more than a few long wires. Each level is cut by size and span alone, so the tree follows the placement.
proc build_tree {clock root_cell regions roots} {
    set block [ord::get_db_block]
    set root [$block findInst $root_cell]
    if {$root eq "NULL"} {
        error "Clock tree: no cell $root_cell at the root of $clock"
    }
    set controller [lindex [split $root_cell .] 0]
    foreach inst [$block getInsts] {
        if {[string match "$controller.*" [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set tree_net [output_net $root]

    # Leaf cells
    set copies [split_leaf_gates $tree_net]
    set free {}
    foreach iterm [input_loads $tree_net] {
        if {![is_leaf_gate [$iterm getInst]]} {
            lappend free $iterm
        }
    }
    set leaf_net [new_clock_net "${clock}_leaf_root"]
    move_loads $free $leaf_net
    set leaves [add_level $leaf_net $::leaf_master $::leaf_limit $::leaf_span "${clock}_leaf"]
    move_loads [input_loads $leaf_net] $tree_net
    odb::dbNet_destroy $leaf_net

    # Taps, regions and root buffers
    set taps [add_level $tree_net $::trunk_master $::tap_limit $::tap_span "${clock}_tap"]
    set limit [expr {($taps + $regions - 1) / $regions}]
    set regions [add_level $tree_net $::trunk_master $limit 100000 "${clock}_region"]
    set limit [expr {($regions + $roots - 1) / $roots}]
    set roots [add_level $tree_net $::trunk_master $limit 100000 "${clock}_root" [$root getLocation]]

    puts [format "Clock tree of %s: %d clock gate copies, %d leaf buffers, %d taps, %d regions, %d root buffers" \
        $clock $copies $leaves $taps $regions $roots]
}

build_tree clk_dsp u_occ_dsp.u_clock_or.u_or 24 6
build_tree clk_mem u_occ_mem.u_clock_or.u_or 6 2
build_tree hclk u_hclk_mux.u_mux 4 1

# The three trees are complete, so the tree builder buffers only the test clock's net from its pin to the
# controllers and the hclk mux
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets test_clk"

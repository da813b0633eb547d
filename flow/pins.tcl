# Pins by interface: converter west, AXI4 east, AHB-Lite, test and resets south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Ports matching each pattern in turn, buses from the highest bit, each port once
proc ports_in_order {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set ordered {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary -decreasing $names] {
            if {[string match $pattern $name] && $name ni $ordered} {
                lappend ordered $name
            }
        }
    }
    return $ordered
}

# Spread the pins evenly from one end of a range to the other
proc spread_pins {names layer side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / ($count + 1)}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $from
    foreach name $names {
        set position [expr {$position + $step}]
        switch $side {
            west { set location [list 0 $position]; set size {1.2 0.3} }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {1.2 0.3} }
            south { set location [list $position 0]; set size {0.3 1.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# West: the converter between the coefficient rows, uplink above and downlink below
set west_bottom [expr {[[[lindex $south_row 0] getBBox] yMax] / double($dbu)}]
set west_top [expr {[[[lindex $north_row 0] getBBox] yMin] / double($dbu)}]
set west [ports_in_order {cnv_up_out_* cnv_up_in_* clk_dsp cnv_dn_in_* cnv_dn_out_*}]
spread_pins [lreverse $west] met3 west $west_bottom $west_top

# East: AXI4 between the rows' east ends, read channels north, write channels south
set east_bottom [expr {[[[lindex $south_row end] getBBox] yMax] / double($dbu)}]
set east_top [expr {[[[lindex $north_row end] getBBox] yMin] / double($dbu)}]
set east [ports_in_order {m_axi_ar* m_axi_r* clk_mem m_axi_aw* m_axi_w* m_axi_b*}]
spread_pins [lreverse $east] met3 east $east_bottom $east_top

# South, west to east: the clk_dsp reset, test, AHB-Lite, the clk_mem reset
set south [ports_in_order {rst_dsp_n scan_in* scan_out* scan_en scan_mode scan_trigger test_clk hclk hresetn s_ahb_* irq rst_mem_n}]
spread_pins $south met2 south 0 $die_x1

# Every port must have a place
set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "Pins: [$bterm getName] has no side"
    }
}

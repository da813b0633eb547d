# Macro rows, the middle band and the pins, placed from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros by the instance names of their wrappers, in index order
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            regexp {\[(\d+)\]} $name -> index
            lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
            unset -nocomplain index
        }
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

set coefficient_rams [find_macros *u_coef_ram*]
set up_write_ram [find_macros *u_up_write_ram*]
set dn_write_ram [find_macros *u_dn_write_ram*]
set up_read_ram [find_macros *u_up_read_ram*]
set dn_read_ram [find_macros *u_dn_read_ram*]
set half [expr {[llength $coefficient_rams] / 2}]
if {$half < 1 || [llength $coefficient_rams] % 2 || [llength [concat $up_write_ram $dn_write_ram $up_read_ram $dn_read_ram]] != 4} {
    error "Macro placement: the rows need an even number of coefficient macros and four staging macros"
}

set coefficient_master [[lindex $coefficient_rams 0] getMaster]
set coefficient_width [expr {[$coefficient_master getWidth] / double($dbu)}]
set coefficient_height [expr {[$coefficient_master getHeight] / double($dbu)}]
set staging_master [$up_write_ram getMaster]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]

# Left edges sit on the met4 strap grid, so every macro sees the straps alike. A coefficient
# macro needs 60 um beside it for its side pins; the two staging macros of a row face each
# other with clk_mem pins only, so 40 um serves between them.
set pitch $::env(LTEM_MET4_PITCH)
set coefficient_step [expr {ceil(($coefficient_width + 60.0) / $pitch) * $pitch}]
set staging_step [expr {ceil(($staging_width + 40.0) / $pitch) * $pitch}]

# A macro's top edge lies 0.8 um above a multiple of 6.9 um, which routed best
proc top_edge {y direction} {
    set offset [expr {fmod(fmod($y - 0.8, 6.9) + 6.9, 6.9)}]
    if {$offset < 0.001} {
        return $y
    }
    if {$direction eq "down"} {
        return [expr {$y - $offset}]
    }
    return [expr {$y + 6.9 - $offset}]
}

proc place_top {inst x top orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set name [$inst getName]
    set y [expr {round(($top - $height) * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %s %9.2f %9.2f" [string map {\\ {}} $name] $orientation $x $y]
}

# Each row holds half the coefficient macros, one strap pitch in from the west edge for their
# side pins, then the write and the read staging macro of its leg. The read macro's port 1
# side pins need 40 um at the east edge. The band between the rows stays free for the datapath.
set row_x [expr {$core_x0 + $pitch}]
set write_x [expr {$row_x + $half * $coefficient_step}]
set read_x [expr {$write_x + $staging_step}]
if {$read_x + $staging_width + 40.0 > $core_x1} {
    error [format "Macro placement: the core is %.1f um wide and a macro row needs %.1f um" \
        [expr {$core_x1 - $core_x0}] [expr {$read_x + $staging_width + 40.0 - $core_x0}]]
}

# North row: coefficient macros flush with the core's north edge, port 0 facing the band;
# the rows left above them are narrower than the halo, so they go. The staging macros are
# mirrored so that dout1 faces the band, and set 60 um down to leave their port 0 pins a
# channel to the north edge.
set north_top [top_edge $core_y1 down]
set north_staging_top [top_edge [expr {$north_top - 60.0}] down]
set north_row {}
for {set index 0} {$index < $half} {incr index} {
    set inst [lindex $coefficient_rams $index]
    place_top $inst [expr {$row_x + $index * $coefficient_step}] $north_top R0
    lappend north_row $inst
}
place_top $up_write_ram $write_x $north_staging_top MX
place_top $up_read_ram $read_x $north_staging_top MX
lappend north_row $up_write_ram $up_read_ram

# South row over a channel for the staging macros' port 0 wiring and the south pins:
# coefficient macros mirrored so that port 0 faces the band, staging macros unmirrored
set channel 80.0
set south_top [top_edge [expr {$core_y0 + $channel + $coefficient_height}] up]
set south_staging_top [top_edge [expr {$core_y0 + $channel + $staging_height}] up]
set south_row {}
for {set index 0} {$index < $half} {incr index} {
    set inst [lindex $coefficient_rams [expr {$half + $index}]]
    place_top $inst [expr {$row_x + $index * $coefficient_step}] $south_top MX
    lappend south_row $inst
}
place_top $dn_write_ram $write_x $south_staging_top R0
place_top $dn_read_ram $read_x $south_staging_top R0
lappend south_row $dn_write_ram $dn_read_ram

# Soft blockages keep the global placer out of the gaps between macros, whose mouths
# overflowed in global routing when logic filled them
foreach row [list $north_row $south_row] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set a [$left getBBox]
        set b [$right getBBox]
        set y0 [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
        set y1 [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
        create_blockage -region [list [expr {[$a xMax] / double($dbu)}] $y0 [expr {[$b xMin] / double($dbu)}] $y1] -soft
    }
}

# Partial blockages over the south channel and the strip above the north staging macros.
# Routes from there to the band cross a macro row only through the gaps, and with the
# channel filled to 42% the pilot global route overflowed over the whole south row.
# At 20% the strips keep room for the pin and port 0 drivers only.
set outer_density 20
set south_bottom [tcl::mathfunc::min {*}[lmap inst $south_row {[$inst getBBox] yMin}]]
create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr {$south_bottom / double($dbu)}]] -max_density $outer_density
set north_staging_bottom [expr {[[$up_write_ram getBBox] yMax] / double($dbu)}]
create_blockage -region [list $write_x $north_staging_bottom $core_x1 $core_y1] -max_density $outer_density

source $::env(LTEM_FLOW)/pins.tcl

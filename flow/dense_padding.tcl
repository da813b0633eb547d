# Placement padding where the cells crowd
# Runs 14 to 16 left nearly every router violation where cells cover 80 to 88% of the rows in the band
# (runs/dense_spot_attempts.rst): flops, their gate copies and the register file's read logic abut there, and the
# router found no access to their pins. At the tree step's legalization every cell whose 60 um neighbourhood is over
# LTEM_DENSE_COVER of its row area gets one free site on its right, which leaves a gap at most abutments there. The
# neighbourhood is counted from the current positions: 20 um tiles, a cell in the tile of its centre, and row area
# less the macros with their halos. The later stages legalize without it and keep the gaps where no new cell needs
# them: padding the same way at every legalization of the global-route stage took 23,330 cells after the diodes,
# which had filled the gaps, and legalization then moved cells up to 439 um (setup -27.4 ns).
proc ltem_dense_padding {limit} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set step [expr {20.0 * $unit}]
    set columns [expr {int(ceil(([$core xMax] - $x0) / $step))}]
    set rows [expr {int(ceil(([$core yMax] - $y0) / $step))}]
    set free {}
    for {set i 0} {$i < $columns * $rows} {incr i} {
        lappend free 400.0
    }
    set used [lrepeat [expr {$columns * $rows}] 0.0]
    set halo 10.0
    set members [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            # Tiles under a macro and its halo have no rows to spare
            set bx0 [expr {([$box xMin] - $x0) / $unit - $halo}]
            set by0 [expr {([$box yMin] - $y0) / $unit - $halo}]
            set bx1 [expr {([$box xMax] - $x0) / $unit + $halo}]
            set by1 [expr {([$box yMax] - $y0) / $unit + $halo}]
            for {set i [expr {max(0, int($bx0 / 20))}]} {$i < min($columns, int(ceil($bx1 / 20)))} {incr i} {
                for {set j [expr {max(0, int($by0 / 20))}]} {$j < min($rows, int(ceil($by1 / 20)))} {incr j} {
                    set ox [expr {min($bx1, ($i + 1) * 20.0) - max($bx0, $i * 20.0)}]
                    set oy [expr {min($by1, ($j + 1) * 20.0) - max($by0, $j * 20.0)}]
                    set k [expr {$j * $columns + $i}]
                    lset free $k [expr {max(0.0, [lindex $free $k] - $ox * $oy)}]
                }
            }
            continue
        }
        set name [$master getName]
        if {[string match *tapvpwrvgnd* $name] || [string match *fill* $name] || [string match *decap* $name]} {
            continue
        }
        if {![$inst isPlaced]} {
            continue
        }
        set i [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2.0 - $x0) / $step))}]
        set j [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2.0 - $y0) / $step))}]
        set k [expr {$j * $columns + $i}]
        lset used $k [expr {[lindex $used $k] + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($unit * $unit)}]
        if {![$inst isFixed]} {
            dict lappend members $k [$inst getName]
        }
    }
    set padded {}
    set tiles 0
    dict for {k names} $members {
        set i [expr {$k % $columns}]
        set j [expr {$k / $columns}]
        set area 0.0
        set room 0.0
        for {set a [expr {max(0, $i - 1)}]} {$a <= min($columns - 1, $i + 1)} {incr a} {
            for {set b [expr {max(0, $j - 1)}]} {$b <= min($rows - 1, $j + 1)} {incr b} {
                set area [expr {$area + [lindex $used [expr {$b * $columns + $a}]]}]
                set room [expr {$room + [lindex $free [expr {$b * $columns + $a}]]}]
            }
        }
        if {$room > 0 && $area / $room > $limit} {
            incr tiles
            lappend padded {*}$names
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -right 1
    }
    puts [format "Dense padding: %d cells in %d tiles of 20 um over %.2f of their neighbourhood's rows" \
        [llength $padded] $tiles $limit]
}

# Legalization with that padding
proc ltem_dense_legalize {args} {
    ltem_dense_padding $::env(LTEM_DENSE_COVER)
    detailed_placement {*}$args
}

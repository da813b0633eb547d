# Outline and utilization as placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set report [open $::env(REPORTS_DIR)/placement_summary.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lassign [$inst getLocation] x y
        puts $report [format "macro %-44s %-3s %9.2f %9.2f" [string map {\\ {}} [$inst getName]] [$inst getOrient] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%% of the core less the macros" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/placement_summary.txt]

# The flow stops on an illegal macro or cell, or on a supply that does not reach every pin
check_placement
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "Placement: $net does not reach every supply pin"
    }
}

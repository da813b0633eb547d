# The outline, ahead of initialize_floorplan. Scan flip-flops are already in.

# Areas entering placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Taps stand every 28 um in each row (tapcell -distance 14), and count as cell area
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $dbu / 28.0}]

# Core from the utilization over the area left by the macros
set utilization $::env(LTEM_UTILIZATION)
set core_area [expr {$macro_area + $cell_area / ($utilization - $tap_share)}]

# A 5:4 die with a routing margin round the core: (1.25 h - 2 m)(h - 2 m) = core area
set margin 15.0
set a 1.25
set b [expr {-4.5 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {ceil($die_height / 0.4) * 0.4 - 0.4}]

# The core's corner lies on the row and site grid, which initialize_floorplan would
# enforce, and the die grows until the core holds the area after that rounding
set bottom [expr {ceil($margin / $row_height) * $row_height}]
set left [expr {ceil($margin / $site_width) * $site_width}]
set core_height 0.0
set core_width 0.0
while {$core_width * $core_height < $core_area} {
    set die_height [expr {$die_height + 0.4}]
    set die_width [expr {1.25 * $die_height}]
    set core_height [expr {floor(($die_height - $bottom - $margin) / $row_height) * $row_height}]
    set core_width [expr {floor(($die_width - 2 * $left) / $site_width) * $site_width}]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Outline: cells %.0f um2, macros %.0f um2, taps about %.1f%% of the free area, utilization %.2f" \
    $cell_area $macro_area [expr {100 * $tap_share}] $utilization]

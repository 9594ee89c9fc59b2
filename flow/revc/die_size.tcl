source [file join [file dirname [info script]] .. plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA

# Flip-flops count as their scan twins, which replace them after the floorplan.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
        set master [$db findMaster [dict get $::scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}

# COLUMN HEIGHT

set tallest_column 0.0
foreach column [list $::west_column $::east_column] {
    set height 0.0
    set above ""
    foreach {pattern orient} $column {
        set master [[find_macro $block $pattern] getMaster]
        if {$above ne ""} {
            set height [expr {$height + [space_above $orient $above]}]
        }
        set height [expr {$height + double([$master getHeight]) / $dbu}]
        set above $orient
    }
    set tallest_column [expr {max($tallest_column, $height + $::column_clearance)}]
}

# CORE AND DIE

# The die is the largest of whole rows and sites, with Rev A's margins, under the area
# bound, and 3:2 with the width at most 0.05% over. Rows come first, so the bound sets the
# height and the ratio the width.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($::core_margin / $row_height) * $row_height}]
set bound $::env(DIE_AREA_MAX)
set ratio_over 0.0005

set rows [expr {int(ceil($tallest_column / $row_height))}]
while {[set height [expr {($rows + 1) * $row_height + 2 * $margin_y}]] * $::aspect * $height <= $bound} {
    incr rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set widest [expr {min($bound / $die_height, $::aspect * (1 + $ratio_over) * $die_height)}]
set sites [expr {int(floor(($widest - 2 * $margin_x) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
if {$die_width < $::aspect * $die_height || $core_height < $tallest_column} {
    error [format "no 3:2 die under %.0f um2 holds the macro columns" $bound]
}

puts [format "Die size: cells %.0f um2 with scan, macros %.0f um2, bound %.0f um2" $cells $macros $bound]
puts [format "Die size: core %d sites x %d rows = %.2f x %.2f um, utilization %.1f %%" \
    $sites $rows $core_width $core_height [expr {100 * $cells / ($core_width * $core_height - $macros)}]]
puts [format "Die size: die %.2f x %.2f um = %.0f um2, ratio %.5f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source [file join [file dirname [info script]] plan.tcl]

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

# Whole rows and sites, the die 3:2 within one site, the core at least the margin inside.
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

set core_needed [expr {$cells / $::utilization + $macros}]
set rows [expr {int(ceil($tallest_column / $row_height))}]
while 1 {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set sites [expr {round(($::aspect * $die_height - 2 * $margin_x) / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    if {$core_width * $core_height >= $core_needed} {
        break
    }
    incr rows
}
set die_width [expr {$core_width + 2 * $margin_x}]

puts [format "Die size: cells %.0f um2 with scan, macros %.0f um2, core needed %.0f um2" \
    $cells $macros $core_needed]
puts [format "Die size: core %d sites x %d rows = %.2f x %.2f um, utilization %.1f %%" \
    $sites $rows $core_width $core_height [expr {100 * $cells / ($core_width * $core_height - $macros)}]]
puts [format "Die size: die %.2f x %.2f um" $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

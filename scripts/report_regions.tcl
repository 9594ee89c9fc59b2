set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]

# REGIONS

set west [column_boxes $block $::west_column]
set east [column_boxes $block $::east_column]
set west_edge [tcl::mathfunc::max {*}[lmap box $west { $box xMax }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $east { $box xMin }]]
set middle [expr {($west_edge + $east_edge) / 2}]
set north_edge [[lindex $west 0] yMin]

set regions [list \
    "forward stages, under FD1" [list [$core xMin] [$core yMin] $west_edge [[lindex $west end] yMin]] \
    "west channel" [list [$core xMin] [[lindex $west 1] yMax] $west_edge [[lindex $west 0] yMin]] \
    "north strip" [list $west_edge $north_edge $east_edge [$core yMax]] \
    "middle band, west" [list $west_edge [$core yMin] $middle $north_edge] \
    "middle band, east" [list $middle [$core yMin] $east_edge $north_edge] \
    "east channels" {} \
    "east column, under IW1" [list $east_edge [$core yMin] [$core xMax] [[lindex $east end] yMin]]]
set channels {}
foreach {upper lower} [list [lindex $east 0] [lindex $east 1] [lindex $east 2] [lindex $east 3] \
        [lindex $east 4] [lindex $east 5]] {
    lappend channels [list $east_edge [$lower yMax] [$core xMax] [$upper yMin]]
}

# AREAS

proc measure {boxes} {
    set rows 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        foreach region $boxes {
            lassign $region x0 y0 x1 y1
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} {
                set rows [expr {$rows + double($dx) * $dy}]
            }
        }
    }
    set cells 0.0
    set count 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $boxes {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
                incr count
            }
        }
    }
    list $rows $cells $count
}

set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "%-28s %12s %12s %8s %8s" region "rows um2" "cells um2" cells density]
foreach {name box} $regions {
    set boxes [expr {$name eq "east channels" ? $channels : [list $box]}]
    lassign [measure $boxes] rows cells count
    puts [format "%-28s %12.0f %12.0f %8d %7.1f%%" $name [expr {$rows / $scale}] \
        [expr {$cells / $scale}] $count [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}

read_db $::env(RESULTS_DIR)/5_1_grt.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}

# ROUTED GRID

# The global route stores its capacity and usage in tracks for every gcell and layer.
# Usage counts the tracks that blockages and layer adjustments take as used.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion_grid.tcl: 5_1_grt.odb holds no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        foreach layer $routing_layers {
            set capacity($layer,$x,$y) [expr {int([$grid getCapacity $layer $x $y])}]
            set usage($layer,$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
}

# BLOCKED TRACKS

# A second route with the stage's own settings and no net to route leaves in each gcell
# the tracks that blockages and adjustments take, so the difference is the demand of
# the nets. The settings add the die-edge obstructions a second time over the same
# boxes, which blocks no further track. On the macro pin rows the routed grid opens a
# Metal2 track for each pin that the empty one keeps blocked, so the demand there is
# taken as 0 where it comes out below.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -skip_large_fanout_nets 0 -allow_congestion -verbose
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
    error "congestion_grid.tcl: the second route has another gcell grid"
}

# GRID FILE

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set out [open $::env(CONGESTION_GRID) w]
set header {x_min y_min x_max y_max}
foreach layer $routing_layers {
    set name [$layer getName]
    lappend header ${name}_capacity ${name}_blocked ${name}_usage
}
puts $out [join $header ,]
set negative 0
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set line {}
        foreach coordinate [list [lindex $xs $x] [lindex $ys $y] [lindex $xs $x+1] [lindex $ys $y+1]] {
            lappend line [format %.2f [expr {double($coordinate) / $dbu}]]
        }
        foreach layer $routing_layers {
            set blocked($layer,$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
            if {$blocked($layer,$x,$y) > $usage($layer,$x,$y)} {
                incr negative
            }
            lappend line $capacity($layer,$x,$y) $blocked($layer,$x,$y) $usage($layer,$x,$y)
        }
        puts $out [join $line ,]
    }
}
close $out

# SUMMARY

puts "Gcell grid $columns x $rows from 5_1_grt.odb, layer gcells with fewer tracks used than\
    blocked (demand taken as 0): $negative"
puts [format "%-8s %-3s %9s %9s %9s %9s %8s %6s %8s" Layer Dir Capacity Blocked Left Demand \
    Demand% Over "At full"]
set directions {}
foreach layer $routing_layers {
    set totals [list 0 0 0 0 0]
    for {set y 0} {$y < $rows} {incr y} {
        for {set x 0} {$x < $columns} {incr x} {
            set left [expr {$capacity($layer,$x,$y) - $blocked($layer,$x,$y)}]
            set demand [expr {max(0, $usage($layer,$x,$y) - $blocked($layer,$x,$y))}]
            lset totals 0 [expr {[lindex $totals 0] + $capacity($layer,$x,$y)}]
            lset totals 1 [expr {[lindex $totals 1] + $blocked($layer,$x,$y)}]
            lset totals 2 [expr {[lindex $totals 2] + $demand}]
            if {$demand > $left} {
                lset totals 3 [expr {[lindex $totals 3] + 1}]
            } elseif {$left > 0 && $demand == $left} {
                lset totals 4 [expr {[lindex $totals 4] + 1}]
            }
        }
    }
    lassign $totals total_capacity total_blocked total_demand over full
    if {$total_capacity == 0} {
        continue
    }
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    dict lappend directions $direction $layer
    set left [expr {$total_capacity - $total_blocked}]
    puts [format "%-8s %-3s %9d %9d %9d %9d %7.2f%% %6d %8d" [$layer getName] $direction \
        $total_capacity $total_blocked $left $total_demand [expr {100.0 * $total_demand / $left}] \
        $over $full]
}

# Each gcell counts by its fuller direction, demand against the tracks left, as the heat
# map draws it. The die is cut in ninths to say where the hottest gcells are.
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set names {south-west south south-east west centre east north-west north north-east}
foreach name $names {
    set worst($name) {-1 0 0}
    set hot($name) 0
    set filled($name) 0
}
set counts [dict create 80 0 90 0 100 0]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set value 0.0
        foreach {direction members} $directions {
            set left 0
            set demand 0
            foreach layer $members {
                incr left [expr {$capacity($layer,$x,$y) - $blocked($layer,$x,$y)}]
                incr demand [expr {max(0, $usage($layer,$x,$y) - $blocked($layer,$x,$y))}]
            }
            if {$left > 0} {
                set value [expr {max($value, 100.0 * $demand / $left)}]
            }
        }
        foreach limit {80 90 100} {
            if {$value >= $limit} {
                dict incr counts $limit
            }
        }
        set center_x [expr {([lindex $xs $x] + [lindex $xs $x+1]) / 2.0 - [$die xMin]}]
        set center_y [expr {([lindex $ys $y] + [lindex $ys $y+1]) / 2.0 - [$die yMin]}]
        set name [lindex $names [expr {min(2, int(3 * $center_y / $height)) * 3 \
            + min(2, int(3 * $center_x / $width))}]]
        if {$value > [lindex $worst($name) 0]} {
            set worst($name) [list $value $x $y]
        }
        if {$value >= 90} {
            incr hot($name)
        }
        if {$value >= 100} {
            incr filled($name)
        }
    }
}
puts "Gcells at 80% or more: [dict get $counts 80], at 90% or more: [dict get $counts 90],\
    full or over: [dict get $counts 100] of [expr {$columns * $rows}]"
puts [format "%-11s %7s %-30s %6s %6s" Ninth Highest Gcell "90%+" Full]
foreach name $names {
    lassign $worst($name) value x y
    set box [format "(%.1f, %.1f) - (%.1f, %.1f)" \
        [expr {double([lindex $xs $x]) / $dbu}] [expr {double([lindex $ys $y]) / $dbu}] \
        [expr {double([lindex $xs $x+1]) / $dbu}] [expr {double([lindex $ys $y+1]) / $dbu}]]
    puts [format "%-11s %6.1f%% %-30s %6d %6d" $name $value $box $hot($name) $filled($name)]
}

set source_dir $::env(ECO_SOURCE)
set tile_size 150.0       ;# um
set group_reach 45.0      ;# um from a group's first cell to any other
set unit_share 0.05       ;# of a control unit's registers that put a tile in its region
set control_units {u_apb_bridge u_config_regs u_carrier_scheduler u_output_formatter}

# The group's cells, largest first, with the tie level of their inputs. NAND and AND inputs
# sit at 1 and all others at 0, the diode's included.
set group_cells {
    mux2    sg13g2_mux2_1     lo
    xor2    sg13g2_xor2_1     lo
    buf     sg13g2_buf_4      lo
    a22oi   sg13g2_a22oi_1    lo
    nand3   sg13g2_nand3_1    hi
    nor3    sg13g2_nor3_1     lo
    and2    sg13g2_and2_1     hi
    or2     sg13g2_or2_1      lo
    a21oi   sg13g2_a21oi_1    lo
    o21ai   sg13g2_o21ai_1    lo
    nand2_0 sg13g2_nand2_1    hi
    nand2_1 sg13g2_nand2_1    hi
    nor2_0  sg13g2_nor2_1     lo
    nor2_1  sg13g2_nor2_1     lo
    tiehi   sg13g2_tiehi      -
    tielo   sg13g2_tielo      -
    inv_0   sg13g2_inv_1      lo
    inv_1   sg13g2_inv_1      lo
    diode   sg13g2_antennanp  lo
}

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_spares.rpt w]
puts $report "# Spare groups on [file tail $source_dir]"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set start_count [llength [$block getInsts]]
global_route -start_incremental

# FREE SITES

# Free sites are those under fillers. Each row's runs of them are kept as site intervals.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers [dict create]
set runs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {y items} $fillers {
    set list {}
    foreach item [lsort -integer -index 0 $items] {
        lassign $item x0 x1
        if {[llength $list] && [lindex $list end 1] == $x0} {
            lset list end 1 $x1
        } else {
            lappend list [list $x0 $x1]
        }
    }
    dict set runs $y $list
}

# Stretches under an existing net's Metal2 wire or Via1 and Via2 cuts are not free, since a
# spare pin there would make the router move that net.
set keepout [dict create]
set file [open $::env(SPARE_KEEPOUT)]
while {[gets $file line] >= 0} {
    lassign $line y x0 x1
    dict lappend keepout $y [list $x0 $x1]
}
close $file
set free_before 0
set free_after 0
dict for {y list} $runs {
    foreach run $list {
        incr free_before [expr {[lindex $run 1] - [lindex $run 0]}]
    }
    if {[dict exists $keepout $y]} {
        set cuts [lsort -integer -index 0 [dict get $keepout $y]]
        set kept {}
        foreach run $list {
            lassign $run x0 x1
            foreach cut $cuts {
                lassign $cut c0 c1
                if {$c1 <= $x0} {
                    continue
                }
                if {$c0 >= $x1} {
                    break
                }
                if {$c0 > $x0} {
                    set end [expr {$x0 + (($c0 - $x0) / $site_width) * $site_width}]
                    if {$end > $x0} {
                        lappend kept [list $x0 $end]
                    }
                }
                set x0 [expr {$x0 + int(ceil(double($c1 - $x0) / $site_width)) * $site_width}]
            }
            if {$x1 > $x0} {
                lappend kept [list $x0 $x1]
            }
        }
        set list $kept
        dict set runs $y $kept
    }
    foreach run $list {
        incr free_after [expr {[lindex $run 1] - [lindex $run 0]}]
    }
}
puts $report [format "free row length: %.0f um under fillers, %.0f um clear of signal wiring" \
    [expr {$free_before / double($dbu)}] [expr {$free_after / double($dbu)}]]

# A cell of width w goes into the free run of a row nearest to (x, y), at the site nearest
# to x, inside the tile's box.
proc find_place {x y width box} {
    lassign $box bx0 by0 bx1 by1
    set best {}
    set best_cost {}
    dict for {row_y list} $::runs {
        if {$row_y < $by0 || $row_y + $::row_height > $by1} {
            continue
        }
        set dy [expr {abs($row_y - $y)}]
        if {$best_cost ne "" && $dy >= $best_cost} {
            continue
        }
        set index 0
        foreach run $list {
            lassign $run x0 x1
            set lo [expr {max($x0, $bx0)}]
            set hi [expr {min($x1, $bx1) - $width}]
            if {$hi >= $lo} {
                set px [expr {min(max($x - $width / 2, $lo), $hi)}]
                set px [expr {$x0 + (($px - $x0) / $::site_width) * $::site_width}]
                if {$px < $lo} {
                    incr px $::site_width
                }
                if {$px <= $hi} {
                    set cost [expr {$dy + abs($px + $width / 2 - $x)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $row_y $index $px]
                        set best_cost $cost
                    }
                }
            }
            incr index
        }
    }
    return $best
}

proc take_place {place width} {
    lassign $place row_y index px
    set list [dict get $::runs $row_y]
    lassign [lindex $list $index] x0 x1
    set pieces {}
    if {$px > $x0} {
        lappend pieces [list $x0 $px]
    }
    if {$px + $width < $x1} {
        lappend pieces [list [expr {$px + $width}] $x1]
    }
    dict set ::runs $row_y [lreplace $list $index $index {*}$pieces]
}

# TILES

set core [$block getCoreArea]
set tile [expr {round($tile_size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]

proc tile_of {x y} {
    set core [[ord::get_db_block] getCoreArea]
    list [expr {($x - [$core xMin]) / $::tile}] [expr {($y - [$core yMin]) / $::tile}]
}

# A control unit's region is the tiles that hold at least unit_share of its registers, and
# its extra group goes to the middle of those registers in the tile.
set unit_tiles [dict create]
foreach unit $control_units {
    set places [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            dict lappend places [tile_of $x $y] [list $x $y]
            incr total
        }
    }
    set region {}
    dict for {key points} $places {
        if {[llength $points] >= $unit_share * $total} {
            lappend region "([join $key ,])"
            set sx 0
            set sy 0
            foreach point $points {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            dict lappend unit_tiles $key [list $unit [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
    puts $report [format "region of %s: %d registers, tiles %s" $unit $total [join $region " "]]
}

# GROUPS

proc place_group {name box x y} {
    set placed {}
    set anchor {}
    foreach {cell master tie} $::group_cells {
        set width [[[ord::get_db] findMaster $master] getWidth]
        if {$anchor eq ""} {
            set place [find_place $x $y $width $box]
        } else {
            lassign $anchor ax ay
            set reach [expr {round($::group_reach * $::dbu)}]
            set near [list [expr {max([lindex $box 0], $ax - $reach)}] [expr {max([lindex $box 1], $ay - $reach)}] \
                [expr {min([lindex $box 2], $ax + $reach)}] [expr {min([lindex $box 3], $ay + $reach)}]]
            set place [find_place $ax $ay $width $near]
        }
        if {$place eq ""} {
            foreach item [lreverse $placed] {
                dict set ::runs [lindex $item 0] [lindex $item 1]
            }
            return {}
        }
        set before [dict get $::runs [lindex $place 0]]
        take_place $place $width
        lappend placed [list [lindex $place 0] $before $cell $master $tie [lindex $place 2] $width]
        if {$anchor eq ""} {
            set anchor [list [expr {[lindex $place 2] + $width / 2}] [lindex $place 0]]
        }
    }
    return $placed
}

set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set groups {}
set skipped {}
set no_rows {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $tile}]
        set y0 [expr {[$core yMin] + $row * $tile}]
        set box [list $x0 $y0 [expr {min($x0 + $tile, [$core xMax])}] [expr {min($y0 + $tile, [$core yMax])}]]
        set targets [list [list grid [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
            [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]]
        if {[dict exists $unit_tiles [list $column $row]]} {
            lappend targets {*}[dict get $unit_tiles [list $column $row]]
        }
        set has_rows 0
        foreach row_box $row_boxes {
            lassign $row_box rx0 ry0 rx1 ry1
            if {$rx0 < [lindex $box 2] && $rx1 > [lindex $box 0] && $ry0 < [lindex $box 3] && $ry1 > [lindex $box 1]} {
                set has_rows 1
                break
            }
        }
        if {!$has_rows} {
            lappend no_rows [list $column $row]
            continue
        }
        set number 0
        foreach target $targets {
            lassign $target region x y
            set name [format "spare_%d_%d_%d" $column $row $number]
            set placed [place_group $name $box $x $y]
            if {[llength $placed]} {
                lappend groups [list $name $region $placed]
                incr number
            } else {
                lappend skipped [list $column $row $region]
            }
        }
    }
}

# The rows were read before anything changed, so the places are checked against the
# fillers once more as the cells go in.
proc remove_fillers {row_y x0 x1} {
    set kept {}
    foreach item [dict get $::fillers $row_y] {
        lassign $item fx0 fx1 inst
        if {$fx1 > $x0 && $fx0 < $x1} {
            odb::dbInst_destroy $inst
            incr ::fillers_removed
        } else {
            lappend kept $item
        }
    }
    dict set ::fillers $row_y $kept
}

set fillers_removed 0
set spare_cells 0
set spare_area 0.0
set new_nets {}
foreach group $groups {
    lassign $group name region placed
    set hi [odb::dbNet_create $block ${name}_tie_hi]
    set lo [odb::dbNet_create $block ${name}_tie_lo]
    lappend new_nets $hi $lo
    foreach item $placed {
        lassign $item row_y - cell master tie px width
        remove_fillers $row_y $px [expr {$px + $width}]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$cell]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $px $row_y
        $inst setPlacementStatus FIRM
        incr spare_cells
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {$cell eq "tiehi"} {
                $iterm connect $hi
            } elseif {$cell eq "tielo"} {
                $iterm connect $lo
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
            }
        }
    }
}
global_connect

set by_region [dict create]
foreach group $groups {
    dict incr by_region [lindex $group 1]
}
puts $report [format "groups placed: %d (%s), %d cells, %.1f um2" [llength $groups] \
    [join [lmap {region count} $by_region {format "%s %d" $region $count}] ", "] $spare_cells $spare_area]
puts $report "fillers taken out: $fillers_removed"
foreach item $skipped {
    lassign $item column row region
    puts $report [format "tile %d,%d without room for a group (%s)" $column $row $region]
}
puts $report "tiles without room: [llength $skipped]"
puts $report "tiles without rows: [llength $no_rows] ([join [lmap item $no_rows {join $item ,}] " "])"
foreach group $groups {
    lassign $group name region placed
    set xs [lmap item $placed {lindex $item 5}]
    set ys [lmap item $placed {lindex $item 0}]
    puts $report [format "%s %s %.2f %.2f %.2f %.2f" $name $region [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

filler_placement $::env(FILL_CELLS)
check_placement

# ROUTE

# Only the tie nets are new, so they alone get guides and wires.
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_spares_route_drc.rpt {*}$route_args -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_spares_antennas.log]} {
    error "spare cells: antenna violations on the tie nets"
}
if {![design_is_routed]} {
    error "spare cells: nets left unrouted"
}
global_connect

# EXTRACT

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_spares.spef
read_spef $::env(RESULTS_DIR)/6_spares.spef
write_db $::env(RESULTS_DIR)/6_1_fill.odb

puts $report [format "cells: %d before, %d after" $start_count [llength [$block getInsts]]]
puts $report [format "after the spares: setup %+.3f slow, hold %+.3f slow, %+.3f fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
close $report

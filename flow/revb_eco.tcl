set source_dir $::env(ECO_SOURCE)
set setup_margin 0.1   ;# sign-off's extraction read setup 0.08 ns worse than the flow's
set hold_margin 0.03   ;# and fast-corner hold 0.015 ns worse
set hold_guard 0.05    ;# cells on hold paths under this stay out of setup sizing
set touched_limit 4.5  ;# percent of the standard cells, under the 5% that Rev B allows
set max_rounds 4
set fill_reach 20.0    ;# um beside a changed cell, in its row and the next, from which fillers go
set displacement {20 8}  ;# um, x and y, that legalization may move a changed cell

# The same rounds serve the release 1.1 revisions, from the functional ECO's database.
set start_stage [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "6_revb"}]
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "Rev B"}]
set ::eco_label $label
set base_label [expr {[info exists ::env(ECO_BASE_LABEL)] ? $::env(ECO_BASE_LABEL) : "Rev A"}]
if {[info exists ::env(ECO_TOUCHED_LIMIT)]} {
    set touched_limit $::env(ECO_TOUCHED_LIMIT)
}

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/$start_stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source_dir/$start_stage.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rev_b_period $::env(CLK_PERIOD)
set spef $source_dir/$start_stage.spef
set report [open $::env(REPORTS_DIR)/$stem.rpt w]
puts $report "# $label rounds on the $base_label layout, period $::env(CLK_PERIOD) ns,\
    setup kept at $setup_margin ns and hold at $hold_margin ns"

# The repairs time against a clock shorter by the setup margin, so that an endpoint short
# of the margin is a miss to them. The constraints set the output loads, so the parasitics
# are read again after them.
proc read_constraints {period spef} {
    set ::env(CLK_PERIOD) $period
    read_sdc $::env(SDC_FILE)
    read_spef $spef
}

proc is_filler {master} {
    regexp {^sg13g2_(fill|decap)_} [$master getName]
}

proc endpoint_count {delay scene margin} {
    llength [find_timing_paths -path_delay $delay -scene $scene -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1]
}

proc put_figures {report label setup_margin hold_margin} {
    set line [format "%-9s setup %+.3f (%d under %.2f)  hold slow %+.3f  hold fast %+.3f (%d under %.2f)" \
        $label [worst_slack -max -scene slow] [endpoint_count max slow $setup_margin] $setup_margin \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
        [endpoint_count min fast $hold_margin] $hold_margin]
    puts $report $line
    puts "$::eco_label: $line"
}

proc endpoint_slack {pin} {
    set paths [find_timing_paths -path_delay max -scene slow -to [get_pins $pin]]
    if {![llength $paths]} {
        return 1e30
    }
    get_property [lindex $paths 0] slack
}

# Each missing endpoint's worst path is taken cell by cell, longest stage first, and each
# cell is tried at the next drive strength of its kind. A size stays only if the endpoint
# gains by it.
proc size_up_paths {block larger} {
    set kept 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set paths [find_timing_paths -path_delay max -scene slow -slack_max 0 \
                       -group_path_count 10000 -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        set gained 0
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [endpoint_slack $endpoint]
            if {$slack >= 0} {
                continue
            }
            set stages {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set name [get_full_name $pin]
                set split [string last / $name]
                if {$previous ne "" && $split > 0 && [get_property $pin direction] eq "output"} {
                    lappend stages [list [expr {$arrival - $previous}] [string range $name 0 [expr {$split - 1}]]]
                }
                set previous $arrival
            }
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                set inst [$block findInst [lindex $stage 1]]
                set master [[$inst getMaster] getName]
                if {[$inst isDoNotTouch] || ![dict exists $larger $master]} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] [dict get $larger $master]
                set after [endpoint_slack $endpoint]
                if {$after > $slack + 0.001} {
                    set slack $after
                    incr kept
                    incr gained
                } else {
                    replace_cell [get_cells [$inst getName]] $master
                }
                if {$slack >= 0} {
                    break
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    return $kept
}

proc unwired_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend found $net
        }
    }
    return $found
}

# Master and place of every cell, to compare each round against.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {![is_filler [$inst getMaster]]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $states
}

# FROZEN CELLS

# Registers, latches, clock gates, every cell that drives a clock net (the tree and the
# SRAM clock chains), the macros and the clock nets stay as they are. Their places are
# locked again around each legalization.
set frozen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
        lappend frozen $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend frozen [$iterm getInst]
        }
    }
}
set frozen [lsort -unique $frozen]
foreach inst $frozen {
    set_dont_touch [get_cells [$inst getName]]
}

# Next drive strength of each cell kind in use, such as sg13g2_nor2_1 to sg13g2_nor2_2.
set drives [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_.+)_(\d+)$} $master -> kind drive] && ![is_filler [$inst getMaster]]} {
        dict set drives $kind $drive $master
    }
}
set larger [dict create]
dict for {kind sizes} $drives {
    set ordered [lsort -integer [dict keys $sizes]]
    for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
        dict set larger [dict get $sizes [lindex $ordered $index]] \
            [dict get $sizes [lindex $ordered [expr {$index + 1}]]]
    }
}

set start [cell_states $block]
set unwired_at_start [unwired_nets $block]
set standard_cells [dict size $start]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr standard_cells -1
    }
}
puts $report "standard cells: $standard_cells, frozen cells: [llength $frozen],\
    nets without wires at the start: [llength $unwired_at_start]"
puts $report ""
put_figures $report $base_label $setup_margin $hold_margin

# ROUNDS

set touched_pct 0.0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set setup_short [endpoint_count max slow $setup_margin]
    set hold_short [expr {[endpoint_count min slow $hold_margin] + [endpoint_count min fast $hold_margin]}]
    if {$setup_short == 0 && $hold_short == 0} {
        break
    }
    if {$touched_pct >= $touched_limit} {
        puts $report "round $round not started: $touched_pct% of the standard cells touched"
        break
    }
    set before [cell_states $block]
    read_constraints [expr {$rev_b_period - $setup_margin}] $spef
    global_route -start_incremental

    # Cells on the fast corner's tight hold paths are kept out of setup sizing, since a
    # faster cell there would turn a setup repair into a hold miss.
    set guarded {}
    foreach path [find_timing_paths -path_delay min -scene fast -slack_max $hold_guard \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set split [string last / $name]
            if {$split > 0} {
                set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
                if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
                    lappend guarded $inst
                }
            }
        }
    }
    set guarded [lsort -unique $guarded]
    foreach inst $guarded {
        set_dont_touch [get_cells [$inst getName]]
    }

    # Setup: sizes first, buffers only where sizing leaves a miss.
    set resized_for_setup [size_up_paths $block $larger]
    if {[endpoint_count max slow 0] > 0} {
        repair_timing -setup -sequence "sizeup,swap,buffer" -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    foreach inst $guarded {
        unset_dont_touch [get_cells [$inst getName]]
    }

    # Hold at both corners, with no setup miss allowed.
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp

    # LEGALIZE

    # Fillers beside each changed cell make room, and only the changed cells may move.
    # Cells that the repairs added, resized or shifted, the last without new wires.
    set changed {}
    set shifted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler [$inst getMaster]]} {
            continue
        }
        if {![dict exists $before $name]
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
            lappend changed $inst
            incr shifted
        }
    }
    foreach inst $changed {
        if {[$inst isDoNotTouch]} {
            error "$label round $round: the frozen cell [$inst getName] was changed"
        }
    }

    # The repairs take the wires off every net they tried, kept or not.
    set unwired {}
    foreach net [unwired_nets $block] {
        if {[lsearch -exact $unwired_at_start $net] < 0} {
            lappend unwired $net
        }
    }
    if {![llength $changed] && ![llength $unwired]} {
        global_route -end_incremental
        read_constraints $rev_b_period $spef
        puts $report "\nround $round changed no cell"
        break
    }
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {[is_filler [$inst getMaster]]} {
            dict lappend fillers [[$inst getBBox] yMin] $inst
        }
    }
    set reach [expr {round($fill_reach * $dbu)}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set removed_fill 0
    foreach inst $changed {
        set box [$inst getBBox]
        foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
            if {![dict exists $fillers $row_y]} {
                continue
            }
            set kept {}
            foreach other [dict get $fillers $row_y] {
                set near [$other getBBox]
                if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
                    odb::dbInst_destroy $other
                    incr removed_fill
                } else {
                    lappend kept $other
                }
            }
            dict set fillers $row_y $kept
        }
    }
    set movable [dict create]
    foreach inst $changed {
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst [$inst getLocation]]
        }
    }
    detailed_placement -max_displacement $displacement
    foreach entry $locked {
        lassign $entry inst place
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $place} {
            error "$label round $round: legalization moved the locked cell [$inst getName]"
        }
    }
    filler_placement $::env(FILL_CELLS)
    check_placement

    # REROUTE

    # Only the signal nets on changed cells lose their wires, so the router takes up no
    # clock net.
    set rerouted {}
    foreach net $unwired {
        if {[$net getSigType] ne "SIGNAL"} {
            error "$label round $round: clock net [$net getName] lost its wires"
        }
        lappend rerouted $net
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend rerouted $net
            }
        }
    }
    set rerouted [lsort -unique $rerouted]
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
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
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc_$round.rpt {*}$route_args -verbose 1
    if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_$round.log]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc_$round.rpt {*}$route_args -verbose 1
        check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_$round.log
    }
    if {![design_is_routed]} {
        error "$label round $round left nets unrouted"
    }
    global_connect

    # EXTRACT AND TIME

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/${stem}_$round.spef
    write_spef $spef
    read_constraints $rev_b_period $spef

    # Touched so far: cells added, resized, moved or removed since Rev A. A cell that was
# resized and moved counts twice, as the frozen check counts it.
    set now [cell_states $block]
    set added 0
    set resized 0
    set moved 0
    dict for {name state} $now {
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        set old [dict get $start $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            incr resized
        }
        if {[lrange $old 1 2] ne [lrange $state 1 2]} {
            incr moved
        }
    }
    set removed 0
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            incr removed
        }
    }
    set touched [expr {$added + $resized + $moved + $removed}]
    set touched_pct [expr {100.0 * $touched / $standard_cells}]
    puts $report ""
    puts $report [format "round %d: %d sized up for setup, %d cells changed in all (%d shifted by the repairs), %d fillers taken out, %d nets rerouted" \
        $round $resized_for_setup [llength $changed] $shifted $removed_fill [llength $rerouted]]
    puts $report [format "  since %s: %d added, %d resized, %d moved, %d removed, %.2f%% touched" \
        $base_label $added $resized $moved $removed $touched_pct]
    put_figures $report "round $round" $setup_margin $hold_margin
    flush $report
    if {![llength $changed]} {
        break
    }
}

set setup_short [endpoint_count max slow 0]
set hold_short [expr {[endpoint_count min slow 0] + [endpoint_count min fast 0]}]
puts $report ""
put_figures $report final $setup_margin $hold_margin
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# CHANGE LIST

set now [cell_states $block]
set out [open $::env(REPORTS_DIR)/${stem}_changes.txt w]
puts $out "# $label change list against $base_label: change, cell, old master, new master, old x y, new x y (um)"
proc place_um {state dbu} {
    format "%.3f %.3f" [expr {double([lindex $state 1]) / $dbu}] [expr {double([lindex $state 2]) / $dbu}]
}
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach name [lsort [dict keys $now]] {
    set state [dict get $now $name]
    if {![dict exists $start $name]} {
        set change added
        set old {- - -}
    } else {
        set old [dict get $start $name]
        set change {}
        if {[lindex $old 0] ne [lindex $state 0]} {
            lappend change resized
        }
        if {[lrange $old 1 2] ne [lrange $state 1 2]} {
            lappend change moved
        }
        if {![llength $change]} {
            continue
        }
    }
    foreach kind $change {
        dict incr counts $kind
    }
    set change [join $change +]
    set old_place [expr {$change eq "added" ? "- -" : [place_um $old $dbu]}]
    puts $out [format "%-14s %-48s %-22s %-22s %s  %s" $change $name [lindex $old 0] \
        [lindex $state 0] $old_place [place_um $state $dbu]]
}
foreach name [lsort [dict keys $start]] {
    if {![dict exists $now $name]} {
        set old [dict get $start $name]
        dict incr counts removed
        puts $out [format "%-14s %-48s %-22s %-22s %s  - -" removed $name [lindex $old 0] - \
            [place_um $old $dbu]]
    }
}
close $out

set touched [expr {[dict get $counts added] + [dict get $counts resized] + \
    [dict get $counts moved] + [dict get $counts removed]}]
set out [open $::env(REPORTS_DIR)/${stem}_touched.txt w]
puts $out [format "standard_cells %d" $standard_cells]
dict for {change count} $counts {
    puts $out [format "cells_%s %d" $change $count]
}
puts $out [format "touched %d" $touched]
puts $out [format "touched_pct %.3f" [expr {100.0 * $touched / $standard_cells}]]
close $out
puts [format "%s: %d of %d standard cells touched (%.2f%%)" $label $touched $standard_cells \
    [expr {100.0 * $touched / $standard_cells}]]

if {$setup_short > 0 || $hold_short > 0} {
    error "$label: $setup_short setup and $hold_short hold endpoints still miss at $::env(CLK_PERIOD) ns"
}

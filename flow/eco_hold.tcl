set source_dir $::env(ECO_SOURCE)
set margin 0.03  ;# hold kept at either corner, for sign-off's heavier extraction
set setup_floor 0.34  ;# Rev B's line at 8.85 ns, which a delay cell may not cross
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source_dir/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_eco_hold.rpt w]

proc put_figures {report label} {
    set line [format "%-7s setup slow %+.3f  hold slow %+.3f  hold fast %+.3f" $label \
        [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
    puts $report $line
    puts "ECO hold: $line"
}

proc endpoint_slack {pin corner delay} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -to $pin]
    if {[llength $paths] == 0} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

puts $report "# functional mode, period $::env(CLK_PERIOD) ns, hold kept at $margin ns"
put_figures $report before

# HOLD ENDPOINTS

set endpoints {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $endpoints $pin] < 0} {
            lappend endpoints $pin
        }
    }
}
puts $report "\nendpoints under $margin ns: [llength $endpoints]"
foreach pin $endpoints {
    puts $report [format "  %-60s slow %+.3f  fast %+.3f" $pin \
        [endpoint_slack $pin slow min] [endpoint_slack $pin fast min]]
}
# A layout with no endpoint under the margin goes on unchanged.
if {[llength $endpoints] == 0} {
    puts $report "no change"
    close $report
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# DELAY CELLS

set origins [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set origins [$inst getName] [$inst getLocation]
    }
}

# Fillers go first, so that the new cells find room beside their loads.
remove_fillers
global_route -start_incremental

set touched_nets {}
set new_insts {}
set changes {}
set index 0
foreach pin $endpoints {
    set split [string last / $pin]
    set load_inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set load_iterm [$load_inst findITerm [string range $pin [expr {$split + 1}] end]]
    lassign [$load_iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$load_inst getBBox] xMin yMin] x y
    }
    lappend touched_nets [$load_iterm getNet]

    # insert_buffer crashes unless both names are given.
    set new [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
                 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                 -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set inst [$block findInst [get_full_name $new]]
    lappend new_insts $inst
    lappend touched_nets [$load_iterm getNet]
    incr index

    # The delay cell stays unless it takes setup under the floor, then a buffer is tried.
    foreach cell $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set setup [endpoint_slack $pin slow max]
        if {$setup >= $setup_floor} {
            break
        }
    }
    lappend changes [list [$inst getName] $cell $pin $setup]
}

# LEGALIZE

# Only the new cells may move, so every other placed cell is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# REROUTE

foreach net [lsort -unique $touched_nets] {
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$route_args -verbose 1

if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$route_args -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}
if {![design_is_routed]} {
    error "nets left unrouted after the ECO"
}

# FILL

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# AFTER

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco_hold.spef
read_spef $::env(OBJECTS_DIR)/6_eco_hold.spef

puts $report ""
put_figures $report after
puts $report "\nendpoints after the ECO"
foreach pin $endpoints {
    puts $report [format "  %-60s slow %+.3f  fast %+.3f  setup slow %+.3f" $pin \
        [endpoint_slack $pin slow min] [endpoint_slack $pin fast min] [endpoint_slack $pin slow max]]
}
close $report

# CHANGE LIST

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origins $name] && [dict get $origins $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set out [open $::env(REPORTS_DIR)/6_eco_changes.txt w]
puts $out "# added cell, master, location in um, load pin"
foreach change $changes {
    lassign $change name cell pin
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%-16s %-22s %9.3f %9.3f  %s" $name $cell \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
}
puts $out "# cells moved: [llength $moved]"
foreach name $moved {
    puts $out $name
}
close $out
puts "ECO hold: [llength $changes] cells added, [llength $moved] moved"

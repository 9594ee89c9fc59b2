set stage $::env(STAGE)  ;# 4_cts, 5_1_grt or 6_final
set period $::env(CLK_PERIOD)
set margin $::env(SLACK_MARGIN)  ;# 0.34 at 8.85 ns, Rev B's line; the gap to sign-off at 8.51 ns

define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS

switch -glob $stage {
    4_* { set parasitics placement; estimate_parasitics -placement }
    5_1_* { set parasitics "global routes"; estimate_parasitics -global_routing }
    default {
        set parasitics extracted
        read_spef $::env(RESULTS_DIR)/6_final.spef
    }
}

# TIMING

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
}
set tight 0
set counted 0
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack < 1e10} {
        incr counted
        if {$slack < $margin} {
            incr tight
        }
    }
}

# Cells that Rev B's rounds could size on the worst paths of those endpoints. Registers,
# clock gates, the clock tree and the macros stay as they are in Rev B, so an endpoint
# whose path has none of the others can only be met in Rev A.
set block [ord::get_db_block]
set path_cells [dict create]
set fixed_only {}
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set sizable 0
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set split [string last / $name]
        if {$split < 0} {
            continue
        }
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $master]
            || [string match sram_clock_buffer_* [$inst getName]]} {
            continue
        }
        dict set path_cells [$inst getName] 1
        incr sizable
    }
    if {!$sizable} {
        lappend fixed_only [get_full_name [get_property $path endpoint]]
    }
}

# Slew, capacitance and fanout limits, clock nets included.
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set limit_violations [regexp -all -line {\(VIOLATED\)\s*$} $limits]

set figures [list \
    period_ns $period \
    setup_wns_ns [format %.3f [worst_slack -max -scene slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -scene slow]] \
    endpoints_under_margin $tight \
    cells_on_their_paths [dict size $path_cells] \
    fixed_paths_under_margin [llength $fixed_only] \
    endpoints $counted \
    hold_wns_slow_ns [format %.3f [worst_slack -min -scene slow]] \
    hold_wns_fast_ns [format %.3f [worst_slack -min -scene fast]] \
    hold_tns_fast_ns [format %.3f [total_negative_slack -min -scene fast]] \
    limit_violations $limit_violations]

# AREA

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures std_cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# ROUTING

# Overflow as the global router last reported it, violations as the detailed router left them.
set overflow ""
if {![string match 4_* $stage] && ![catch {open $::env(LOG_DIR)/5_1_grt.log} channel]} {
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    close $channel
}
set violations ""
if {[string match 6_* $stage] && ![catch {open $::env(REPORTS_DIR)/5_route_drc.rpt} channel]} {
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
lappend figures gr_overflow $overflow drc_count $violations

set out [open $::env(REPORTS_DIR)/${stage}_figures_$period.txt w]
puts $out "# $stage, $parasitics, functional mode, setup at slow"
foreach {name value} $figures {
    puts $out [format "%-24s %s" $name $value]
    puts [format "Figures %s at %s: %-24s %s" $stage $period $name $value]
}
foreach pin $fixed_only {
    puts $out "fixed path under the margin: $pin"
}
close $out

# Worst paths, setup at slow and hold at fast.
set paths $::env(REPORTS_DIR)/${stage}_paths_$period.txt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $paths
report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $paths
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 3 >> $paths

set source_dir $::env(ECO_SOURCE)

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source_dir/6_final.spef

# REV B TIMING

# Rev A was repaired against this period, so the round starts by timing it. Only setup
# misses at the slow corner and hold misses at either corner would call for resizing or
# buffering, and this script stops on them rather than change cells unasked.
set setup [worst_slack -max -scene slow]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]
set setup_misses [llength [find_timing_paths -path_delay max -scene slow -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses 0
foreach corner {slow fast} {
    incr hold_misses [llength [find_timing_paths -path_delay min -scene $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
}

set report [open $::env(REPORTS_DIR)/6_revb.rpt w]
puts $report "# Rev B round on the Rev A layout, functional mode, period $::env(CLK_PERIOD) ns"
puts $report [format "setup slow %+.3f  hold slow %+.3f  hold fast %+.3f" $setup $hold_slow $hold_fast]
puts $report "setup endpoints under 0: $setup_misses"
puts $report "hold endpoints under 0: $hold_misses"
close $report
puts [format "Rev B: setup slow %+.3f, hold slow %+.3f, hold fast %+.3f, %d setup and %d hold misses" \
    $setup $hold_slow $hold_fast $setup_misses $hold_misses]
if {$setup_misses > 0 || $hold_misses > 0} {
    error "Rev B: the Rev A layout misses at $::env(CLK_PERIOD) ns and needs a repair round"
}

# CHANGE LIST

set out [open $::env(REPORTS_DIR)/6_revb_changes.txt w]
puts $out "# Rev B change list: cells resized, added or moved"
puts $out "# none: the Rev A layout meets $::env(CLK_PERIOD) ns"
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb

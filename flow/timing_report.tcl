set period $::env(CLK_PERIOD)
set margin 0.34  ;# Rev B's line at 8.85 ns
set report $::env(REPORTS_DIR)/3_timing_$period.txt

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/3_place.odb
# as sign-off reads them when SCAN_PORTS_FREE is 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [get_cells -filter "is_macro == true" *] {
    lappend endpoints {*}[get_pins -of_objects $inst -filter "direction == input"]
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

# REPORT

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set out [open $report w]
puts $out "period $period ns, slow corner, functional mode, placement parasitics"
puts $out [format "worst slack %.3f ns" $wns]
puts $out [format "total negative slack %.3f ns" $tns]
puts $out "endpoints under $margin ns: $tight of $counted"
puts [format "At %s ns: worst slack %.3f ns, TNS %.3f ns, %d of %d endpoints under %s ns" \
    $period $wns $tns $tight $counted $margin]

# Worst paths, with the cells after the launch point.
puts $out "\nslack    cells  start -> end"
set ends [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]
foreach end [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 19] {
    set cells -1
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        incr cells
    }
    puts $out [format "%7.3f %5d  %s -> %s" [get_property $end slack] $cells \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
close $out

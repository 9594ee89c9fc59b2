# Detailed routing starts only from global routes without overflow and with setup at the
# flow's period within ROUTE_GATE_SLACK of the repair margin.
set overflow ""
set channel [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $channel

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set wns [worst_slack -max]
puts [format "Route gate: overflow %s, setup WNS %.3f ns, gate %.3f ns" $overflow $wns $::env(ROUTE_GATE_SLACK)]
if {$overflow eq "" || $overflow > 0 || $wns < $::env(ROUTE_GATE_SLACK)} {
    error "global routes not fit for detailed routing: overflow '$overflow', WNS $wns ns"
}

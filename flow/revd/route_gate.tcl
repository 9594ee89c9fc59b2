# Detailed routing starts only from global routes without overflow, with setup at the
# flow's period within ROUTE_GATE_SLACK of the repair margin, and with no slew or load over
# its limit.
set overflow ""
set channel [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $channel

# The repairs after the first routes reroute nets incrementally, so the gcells of the
# routes that detailed routing will follow are counted too.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set over 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
        for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
            if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} {
                incr over
            }
        }
    }
}
if {$overflow ne "" && $over > $overflow} {
    set overflow $over
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set wns [worst_slack -max]
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts [format "Route gate: overflow %s, setup WNS %.3f ns, gate %.3f ns, slew violations %d, load violations %d" \
    $overflow $wns $::env(ROUTE_GATE_SLACK) $slew $load]
if {$overflow eq "" || $overflow > 0 || $wns < $::env(ROUTE_GATE_SLACK) || $slew > 0 || $load > 0} {
    error "global routes not fit for detailed routing: overflow '$overflow', WNS $wns ns, $slew slew and $load load violations"
}

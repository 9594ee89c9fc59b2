# POWER RECOVERY

# Rev A runs at 8.85 ns, but synthesis worked against 8.51 ns, so most paths carry cells
# sized for a clock that Rev A never runs at. After repair at global route, cells on paths
# with slack to spare are sized down until RECOVERY_MARGIN is left. That margin sets how
# many endpoints Rev B's rounds must bring back, and is never less than the setup that
# sign-off's extraction takes beyond the flow's.
if {[info exists ::env(RECOVERY_MARGIN)] && $::env(RECOVERY_MARGIN) ne ""} {
    set margin $::env(RECOVERY_MARGIN)
    puts [format "Recovery: setup %.3f ns at slow before" [worst_slack -max -scene slow]]
    report_power -scene slow

    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $margin -verbose
    global_route -end_incremental

    estimate_parasitics -global_routing
    puts [format "Recovery: setup %.3f ns at slow after" [worst_slack -max -scene slow]]
    report_power -scene slow
}

# ELECTRICAL REPAIR AFTER TIMING REPAIR

# Timing repair at global routing sizes cells down as well as up, and on D9 it left two
# data inputs of IW0 over the SRAM's slew limit, from drivers under IW1 whose wires run
# round the bank to its pins (0.66 ns by the flow, 0.81 ns by sign-off, 0.595 ns allowed).
# Electrical repair runs once more on the global routes after it.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 3

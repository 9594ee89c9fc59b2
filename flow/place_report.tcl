# The placed layout as DEF, for pictures and checks in other tools.
write_def $::env(RESULTS_DIR)/3_place.def

report_worst_slack -max -digits 3
report_tns -digits 3

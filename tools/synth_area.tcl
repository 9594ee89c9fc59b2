set argv [lassign $argv netlist reports]
file mkdir $reports [file dirname $netlist]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

# The slow standard cells come first, since the first file sets the units. Scan flops are
# swapped in during layout, and latches, tristates and delay cells are kept out.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS

# Every register of the RTL stays under its own name and polarity, so that the register
# checks against the RTL can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN

read_rtl -top $::env(SYNTH_TOP) {*}$argv
link_design

# The clock gates are instantiated in the RTL and must stay as written.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS

# Rev C trades the spare time of the release netlist for area. High effort is built from
# four seeds and the build that rates best by the estimate stands. Its margin at 8.51 ns
# shrinks to a few picoseconds, against 0.16 ns for the release netlist.
synthesize -stages $::env(SYNTH_STAGES) -effort high -tries 4
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record $reports/registers.tsv
write_netlist $netlist

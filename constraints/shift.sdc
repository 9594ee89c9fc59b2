# CLOCKS

# Scan shift at 25 MHz on both clocks. Chain 7 shifts on pclk, chains 0 to 6 on clk.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 1.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# ON-CHIP VARIATION

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE

# shift mode, every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode, the reset pins reach the flip-flops past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# PORT LOADS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set port_budget [expr {0.4 * $shift_period}]

set core_inputs [get_ports {rst_n s_valid s_data_i[*] s_data_q[*] m_ready scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_valid m_data_i[*] m_data_q[*] m_tag[*] m_first scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]

set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$apb_clock -max $port_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $port_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# The tester holds both resets inactive while it shifts. They assert asynchronously, so
# their release is bounded to one shift period and removal is not timed.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n presetn}]
# removal of both resets
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS

# The tester may run clk and pclk from separate sources, and no chain mixes them. The
# functional crossings stay bounded by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# nor from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

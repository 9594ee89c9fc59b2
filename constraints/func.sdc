# CLOCKS

# Rev A runs at 8.85 ns. Synthesis and Rev B's rounds set CLK_PERIOD to 8.51 ns.
set clk_period 8.85
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
}

create_clock -name clk -period $clk_period [get_ports clk]
set apb_period 25.0
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.2655 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ON-CHIP VARIATION

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE

# The layout flow reads this file with SCAN_PORTS_FREE=1 and leaves scan_en free, so that
# shift paths get hold repair too. Sign-off reads it without the variable.
if {![info exists ::env(SCAN_PORTS_FREE)] || $::env(SCAN_PORTS_FREE) ne "1"} {
    # functional mode, no shift
    set_case_analysis 0 [get_ports scan_en]
}

# functional mode, flip-flops reset through the synchronizers. The flow holds it too,
# because the reset bypass is timed in shift mode, at 40 ns.
set_case_analysis 0 [get_ports scan_mode]

# PORT LOADS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# west samples
set west_inputs [get_ports {s_valid s_data_i[*] s_data_q[*]}]
set_input_delay {*}$core_clock -max 3.4 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs

# east stream
set east_outputs [get_ports {m_valid m_data_i[*] m_data_q[*] m_tag[*] m_first}]
set_input_delay {*}$core_clock -max 4.3 [get_ports m_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_ready]
set_output_delay {*}$core_clock -max 4.3 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 11.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan, chain 7 on pclk
set scan_core_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max [expr {0.5 * $apb_period}] [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]

# Both resets assert asynchronously and are released through a two-stage synchronizer.
# Their release is bounded to one period of its own clock, and removal is not timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# the same for the APB reset on pclk
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# removal of both resets
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS

# clk and pclk are asynchronous. Every crossing is a two-stage synchronizer or a word that
# is held until a synchronized handshake has passed, and such a word is read two clk
# cycles after its request lands at the earliest. One clk period bounds each crossing's
# wire and logic and leaves the rest for the synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# nor from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

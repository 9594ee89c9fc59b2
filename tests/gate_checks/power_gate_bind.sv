`default_nettype none

bind config_regs config_regs_gate_check u_power_gate_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .overrun_event   (overrun_event),
    .blk_done        (blk_done),
    .east_stall      (east_stall),
    .overrun_count   (overrun_count),
    .stall_count     (stall_count),
    .stall_max       (stall_max),
    .carrier_clk     (carrier_clk),
    .staged_clk      (staged_clk),
    .active_clk      (active_clk),
    .block_count_clk (block_count_clk),
    .overrun_clk     (overrun_clk),
    .stall_max_clk   (stall_max_clk)
);

bind output_fifo output_fifo_gate_check #(.ADDR_WIDTH(ADDR_WIDTH)) u_power_gate_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .write_pointer (write_pointer),
    .entry_clk     (entry_clk)
);

bind bin_crossbar bin_crossbar_gate_check u_power_gate_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_req_valid (lane_req_valid),
    .valid_addr     (valid_addr),
    .valid_mem      (valid_mem),
    .side_clk       (side_clk)
);

bind carrier_scheduler carrier_scheduler_gate_check u_power_gate_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start_grant (start_grant),
    .lane_on     (lane_on),
    .grant_clk   (grant_clk),
    .request_clk (request_clk)
);

bind fwd_fft_stage delay_line_check #(
    .DELAY          (DELAY),
    .EXTERNAL_DELAY (EXTERNAL_DELAY),
    .ADDRESSED      (ADDRESSED)
) u_power_gate_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .feedback_data (feedback_data),
    .returned      (returned)
);

`default_nettype wire

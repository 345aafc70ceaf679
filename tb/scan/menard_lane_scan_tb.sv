// Lane scan shift bench

module menard_lane_scan_tb;

  logic       core_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock, 25 MHz
  always #20 core_clk = ~core_clk;

  menard_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_id      (2'd0),
    .pix_data     (8'd0),
    .pix_valid    (1'b0),
    .pix_ready    (),
    .code_data    (),
    .code_valid   (),
    .code_last    (),
    .code_ready   (1'b0),
    .cfg_valid    (1'b0),
    .cfg_addr     (5'd0),
    .cfg_data     (24'd0),
    .ctl_start    (1'b0),
    .ctl_hold     (1'b0),
    .ctl_limit_en (1'b0),
    .ctl_limit    (16'd0),
    .sts_frames   (),
    .sts_held     ()
  );

  menard_scan_driver #(.CHAINS(4)) u_driver (
    .clk      (core_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule

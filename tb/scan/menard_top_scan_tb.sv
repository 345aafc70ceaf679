// Top scan shift bench

module menard_top_scan_tb;

  logic       shift_clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // Both clocks shift at 25 MHz
  always #20 shift_clk = ~shift_clk;

  menard_top dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .hclk       (shift_clk),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_data   (32'd0),
    .pix_valid  (4'd0),
    .pix_ready  (),
    .out_data   (),
    .out_valid  (),
    .out_ready  (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .irq        ()
  );

  menard_scan_driver #(.CHAINS(5)) u_driver (
    .clk      (shift_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule

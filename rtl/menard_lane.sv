// Menard-CMP lane

module menard_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  lane_id,
  input  logic [7:0]  pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic [31:0] code_data,
  output logic        code_valid,
  output logic        code_last,
  input  logic        code_ready,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  input  logic        ctl_start,
  input  logic        ctl_hold,
  input  logic        ctl_limit_en,
  input  logic [15:0] ctl_limit,
  output logic [15:0] sts_frames,
  output logic        sts_held
);

  logic              rst_n;
  logic [1:0]        lane_id_q;
  logic [11:0]       center_x;
  logic [11:0]       center_y;
  logic [10:0][23:0] radius_sq;
  logic              accept_enable;
  logic              arrived;
  logic              arrived_key;
  logic              input_valid;
  logic              input_ready;
  logic [7:0]        input_count;
  logic              input_key;
  logic              ring_valid;
  logic              ring_ready;
  logic [11:0]       ring_position;
  logic [7:0]        ring_count;
  logic              ring_key;
  logic [10:0]       ring_passed;
  logic              store_valid;
  logic              store_ready;
  logic [11:0]       store_position;
  logic [7:0]        store_count;
  logic              store_key;
  logic [10:0]       store_passed;
  logic [7:0]        store_previous;
  logic              px_valid;
  logic              px_ready;
  logic [7:0]        px_ctx;
  logic [7:0]        px_count;
  logic              px_first;
  logic              px_last;
  logic              px_key;

  // Synchronize the reset
  menard_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Tie off the scan outputs until chains are stitched
  assign scan_out = 4'd0;

  // Register the lane number
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_id_q <= 2'd0;
    end else begin
      lane_id_q <= lane_id;
    end
  end

  // Configuration and acquisition control
  menard_lane_control u_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_start     (ctl_start),
    .ctl_hold      (ctl_hold),
    .ctl_limit_en  (ctl_limit_en),
    .ctl_limit     (ctl_limit),
    .sts_frames    (sts_frames),
    .sts_held      (sts_held),
    .center_x      (center_x),
    .center_y      (center_y),
    .radius_sq     (radius_sq),
    .arrived       (arrived),
    .pix_ready     (pix_ready),
    .arrived_key   (arrived_key),
    .accept_enable (accept_enable)
  );

  // Stage I
  menard_lane_input u_input (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .accept_enable (accept_enable),
    .arrived       (arrived),
    .arrived_key   (arrived_key),
    .out_valid     (input_valid),
    .out_ready     (input_ready),
    .out_count     (input_count),
    .out_key       (input_key)
  );

  // Stages R1 and R2
  menard_ring u_ring (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_id      (lane_id_q),
    .center_x     (center_x),
    .center_y     (center_y),
    .radius_sq    (radius_sq),
    .in_valid     (input_valid),
    .in_ready     (input_ready),
    .in_count     (input_count),
    .in_key       (input_key),
    .out_valid    (ring_valid),
    .out_ready    (ring_ready),
    .out_position (ring_position),
    .out_count    (ring_count),
    .out_key      (ring_key),
    .out_passed   (ring_passed)
  );

  // Stage P
  menard_prev_store u_prev_store (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (ring_valid),
    .in_ready     (ring_ready),
    .in_position  (ring_position),
    .in_count     (ring_count),
    .in_key       (ring_key),
    .in_passed    (ring_passed),
    .out_valid    (store_valid),
    .out_ready    (store_ready),
    .out_position (store_position),
    .out_count    (store_count),
    .out_key      (store_key),
    .out_passed   (store_passed),
    .out_previous (store_previous)
  );

  // Stage C
  menard_context u_context (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (store_valid),
    .in_ready    (store_ready),
    .in_position (store_position),
    .in_count    (store_count),
    .in_key      (store_key),
    .in_passed   (store_passed),
    .in_previous (store_previous),
    .px_valid    (px_valid),
    .px_ready    (px_ready),
    .px_ctx      (px_ctx),
    .px_count    (px_count),
    .px_first    (px_first),
    .px_last     (px_last),
    .px_key      (px_key)
  );

  // Back end
  menard_coder u_coder (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .px_valid   (px_valid),
    .px_ready   (px_ready),
    .px_ctx     (px_ctx),
    .px_count   (px_count),
    .px_first   (px_first),
    .px_last    (px_last),
    .px_key     (px_key),
    .code_data  (code_data),
    .code_valid (code_valid),
    .code_last  (code_last),
    .code_ready (code_ready)
  );

endmodule

// Lane strip link

module menard_lane_link #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Center side
  input  logic        code_ready_in,
  input  logic        cfg_valid_in,
  input  logic [4:0]  cfg_addr_in,
  input  logic [23:0] cfg_data_in,
  input  logic        ctl_start_in,
  input  logic        ctl_hold_in,
  input  logic        ctl_limit_en_in,
  input  logic [15:0] ctl_limit_in,
  output logic [31:0] code_data_out,
  output logic        code_valid_out,
  output logic        code_last_out,
  output logic [15:0] sts_frames_out,
  output logic        sts_held_out,

  // Lane side
  output logic        code_ready,
  output logic        cfg_valid,
  output logic [4:0]  cfg_addr,
  output logic [23:0] cfg_data,
  output logic        ctl_start,
  output logic        ctl_hold,
  output logic        ctl_limit_en,
  output logic [15:0] ctl_limit,
  input  logic [31:0] code_data,
  input  logic        code_valid,
  input  logic        code_last,
  input  logic [15:0] sts_frames,
  input  logic        sts_held
);

  // Pass toward the lane through mid-strip stages only, since the sources are flops at the center
  wire [STAGES:0]       down_code_ready;
  wire [STAGES:0]       down_cfg_valid;
  wire [STAGES:0][4:0]  down_cfg_addr;
  wire [STAGES:0][23:0] down_cfg_data;
  wire [STAGES:0]       down_ctl_start;
  wire [STAGES:0]       down_ctl_hold;
  wire [STAGES:0]       down_ctl_limit_en;
  wire [STAGES:0][15:0] down_ctl_limit;

  // Pass toward the center through the mid-strip stages and a register at the center
  wire [STAGES+1:0]       up_code_valid;
  wire [STAGES+1:0]       up_code_last;
  wire [STAGES+1:0][31:0] up_code_data;
  wire [STAGES+1:0][15:0] up_sts_frames;
  wire [STAGES+1:0]       up_sts_held;

  assign down_code_ready[0] = code_ready_in;
  assign down_cfg_valid[0] = cfg_valid_in;
  assign down_cfg_addr[0] = cfg_addr_in;
  assign down_cfg_data[0] = cfg_data_in;
  assign down_ctl_start[0] = ctl_start_in;
  assign down_ctl_hold[0] = ctl_hold_in;
  assign down_ctl_limit_en[0] = ctl_limit_en_in;
  assign down_ctl_limit[0] = ctl_limit_in;

  assign up_code_valid[0] = code_valid;
  assign up_code_last[0] = code_last;
  assign up_code_data[0] = code_data;
  assign up_sts_frames[0] = sts_frames;
  assign up_sts_held[0] = sts_held;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_down
    logic        cfg_clk;
    logic [4:0]  cfg_addr_q;
    logic [23:0] cfg_data_q;
    logic        code_ready_q;
    logic        cfg_valid_q;
    logic        ctl_start_q;
    logic        ctl_hold_q;
    logic        ctl_limit_en_q;
    logic [15:0] ctl_limit_q;

    // Load the configuration word only when a write passes
    menard_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (down_cfg_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_addr_q <= down_cfg_addr[stage-1];
      cfg_data_q <= down_cfg_data[stage-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_ready_q <= 1'b0;
        cfg_valid_q <= 1'b0;
        ctl_start_q <= 1'b0;
        ctl_hold_q <= 1'b0;
        ctl_limit_en_q <= 1'b0;
        ctl_limit_q <= '0;
      end else begin
        code_ready_q <= down_code_ready[stage-1];
        cfg_valid_q <= down_cfg_valid[stage-1];
        ctl_start_q <= down_ctl_start[stage-1];
        ctl_hold_q <= down_ctl_hold[stage-1];
        ctl_limit_en_q <= down_ctl_limit_en[stage-1];
        ctl_limit_q <= down_ctl_limit[stage-1];
      end
    end

    assign down_code_ready[stage] = code_ready_q;
    assign down_cfg_valid[stage] = cfg_valid_q;
    assign down_cfg_addr[stage] = cfg_addr_q;
    assign down_cfg_data[stage] = cfg_data_q;
    assign down_ctl_start[stage] = ctl_start_q;
    assign down_ctl_hold[stage] = ctl_hold_q;
    assign down_ctl_limit_en[stage] = ctl_limit_en_q;
    assign down_ctl_limit[stage] = ctl_limit_q;
  end

  for (genvar stage = 1; stage <= STAGES + 1; stage++) begin : g_up
    logic [31:0] code_data_q;
    logic        code_valid_q;
    logic        code_last_q;
    logic [15:0] sts_frames_q;
    logic        sts_held_q;

    always_ff @(posedge clk) begin
      code_data_q <= up_code_data[stage-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_valid_q <= 1'b0;
        code_last_q <= 1'b0;
        sts_frames_q <= '0;
        sts_held_q <= 1'b0;
      end else begin
        code_valid_q <= up_code_valid[stage-1];
        code_last_q <= up_code_last[stage-1];
        sts_frames_q <= up_sts_frames[stage-1];
        sts_held_q <= up_sts_held[stage-1];
      end
    end

    assign up_code_data[stage] = code_data_q;
    assign up_code_valid[stage] = code_valid_q;
    assign up_code_last[stage] = code_last_q;
    assign up_sts_frames[stage] = sts_frames_q;
    assign up_sts_held[stage] = sts_held_q;
  end

  assign code_ready = down_code_ready[STAGES];
  assign cfg_valid = down_cfg_valid[STAGES];
  assign cfg_addr = down_cfg_addr[STAGES];
  assign cfg_data = down_cfg_data[STAGES];
  assign ctl_start = down_ctl_start[STAGES];
  assign ctl_hold = down_ctl_hold[STAGES];
  assign ctl_limit_en = down_ctl_limit_en[STAGES];
  assign ctl_limit = down_ctl_limit[STAGES];

  assign code_data_out = up_code_data[STAGES+1];
  assign code_valid_out = up_code_valid[STAGES+1];
  assign code_last_out = up_code_last[STAGES+1];
  assign sts_frames_out = up_sts_frames[STAGES+1];
  assign sts_held_out = up_sts_held[STAGES+1];

endmodule

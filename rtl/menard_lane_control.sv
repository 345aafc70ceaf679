// Lane configuration and acquisition control

module menard_lane_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_valid,
  input  logic [4:0]        cfg_addr,
  input  logic [23:0]       cfg_data,
  input  logic              ctl_start,
  input  logic              ctl_hold,
  input  logic              ctl_limit_en,
  input  logic [15:0]       ctl_limit,
  output logic [15:0]       sts_frames,
  output logic              sts_held,
  output logic [11:0]       center_x,
  output logic [11:0]       center_y,
  output logic [10:0][23:0] radius_sq,
  input  logic              arrived,
  input  logic              pix_ready,
  output logic              arrived_key,
  output logic              accept_enable
);

  logic        cfg_valid_q;
  logic [4:0]  cfg_addr_q;
  logic [23:0] cfg_data_q;
  logic [15:0] key_interval;
  logic        start_q;
  logic        hold_q;
  logic        hold_active;
  logic        limit_en_q;
  logic [15:0] limit_q;
  logic        started;
  logic [11:0] position;
  logic [15:0] frames;
  logic [15:0] key_phase;
  logic        frame_key;
  logic        held;
  logic        first_arrived;
  logic        new_key;
  logic [15:0] limit_distance;
  logic        limit_reached;
  logic        at_boundary;
  logic        before_boundary;
  logic        boundary_next;
  logic        center_x_clk;
  logic        center_y_clk;
  logic        key_interval_clk;

  // Register the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Load the beam centre
  menard_clock_gate u_gate_center_x (
    .clk         (clk),
    .enable      (cfg_valid_q && cfg_addr_q == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (center_x_clk)
  );

  always_ff @(posedge center_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= 12'd0;
    end else begin
      center_x <= cfg_data_q[11:0];
    end
  end

  menard_clock_gate u_gate_center_y (
    .clk         (clk),
    .enable      (cfg_valid_q && cfg_addr_q == 5'd1),
    .test_enable (scan_en),
    .gated_clk   (center_y_clk)
  );

  always_ff @(posedge center_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_y <= 12'd0;
    end else begin
      center_y <= cfg_data_q[11:0];
    end
  end

  // Load the squared ring radii
  for (genvar i = 0; i < 11; i++) begin : g_radius
    logic        radius_clk;
    logic [23:0] radius;

    menard_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid_q && cfg_addr_q == 5'(i + 2)),
      .test_enable (scan_en),
      .gated_clk   (radius_clk)
    );

    always_ff @(posedge radius_clk or negedge rst_n) begin
      if (!rst_n) begin
        radius <= 24'd0;
      end else begin
        radius <= cfg_data_q;
      end
    end

    assign radius_sq[i] = radius;
  end

  // Load the key-frame interval
  menard_clock_gate u_gate_key_interval (
    .clk         (clk),
    .enable      (cfg_valid_q && cfg_addr_q == 5'd13),
    .test_enable (scan_en),
    .gated_clk   (key_interval_clk)
  );

  always_ff @(posedge key_interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_interval <= 16'd0;
    end else begin
      key_interval <= cfg_data_q[15:0];
    end
  end

  // Register the control pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      hold_q <= 1'b0;
      hold_active <= 1'b0;
      limit_en_q <= 1'b0;
      limit_q <= 16'd0;
    end else begin
      start_q <= ctl_start;
      hold_q <= ctl_hold;
      hold_active <= hold_q;
      limit_en_q <= ctl_limit_en;
      limit_q <= ctl_limit;
    end
  end

  // Decide the key flag of a frame from its number
  assign first_arrived = arrived && position == 12'd0;
  assign new_key = (frames == 16'd0) || (key_interval != 16'd0 && key_phase == 16'd0);
  assign arrived_key = (position == 12'd0) ? new_key : frame_key;

  // Count pixels and frames at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      position <= 12'd0;
      frames <= 16'd0;
      key_phase <= 16'd0;
      frame_key <= 1'b0;
    end else begin
      if (start_q) begin
        started <= 1'b1;
      end
      if (arrived) begin
        position <= position + 12'd1;
      end
      if (start_q) begin
        frames <= 16'd0;
        key_phase <= 16'd0;
      end else if (first_arrived) begin
        frames <= frames + 16'd1;
        if (key_phase + 16'd1 == key_interval || frames == 16'hffff) begin
          key_phase <= 16'd0;
        end else begin
          key_phase <= key_phase + 16'd1;
        end
      end
      if (first_arrived) begin
        frame_key <= new_key;
      end
    end
  end

  // Compare the frame count with the limit modulo 2^16
  assign limit_distance = frames - limit_q;
  assign limit_reached = limit_en_q && !limit_distance[15];

  // Find whether the next accepted pixel may start a frame.
  // pix_ready is a flop, so a pixel may still arrive at the coming edge
  // and the decision takes the earliest possible pixel number.
  assign at_boundary = arrived ? (position == 12'd4095) : (position == 12'd0);
  assign before_boundary = arrived ? (position == 12'd4094) : (position == 12'd4095);
  assign boundary_next = at_boundary || (pix_ready && before_boundary);

  assign accept_enable = started && !start_q && !((hold_q || limit_reached) && boundary_next);

  // Report a lane held at a frame boundary.
  // The pin copy of ctl_hold ends the report in the cycle that pix_ready may
  // rise again, so sts_held is never 1 at an accepting edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= hold_active && hold_q && at_boundary;
    end
  end

  assign sts_frames = frames;
  assign sts_held = held;

endmodule

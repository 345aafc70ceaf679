// Radial ring unit

module menard_ring (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        lane_id,
  input  logic [11:0]       center_x,
  input  logic [11:0]       center_y,
  input  logic [10:0][23:0] radius_sq,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [7:0]        in_count,
  input  logic              in_key,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [11:0]       out_position,
  output logic [7:0]        out_count,
  output logic              out_key,
  output logic [10:0]       out_passed
);

  logic [11:0] position;
  logic [12:0] delta_x;
  logic [12:0] delta_y;
  logic [11:0] offset_x;
  logic [11:0] offset_y;
  logic        r1_load;
  logic        r1_ready;
  logic        r1_clk;
  logic        r1_valid;
  logic [11:0] r1_position;
  logic [7:0]  r1_count;
  logic        r1_key;
  logic [11:0] r1_offset_x;
  logic [11:0] r1_offset_y;
  logic        r2_load;
  logic        r2_clk;
  logic        r2_valid;
  logic [11:0] r2_position;
  logic [7:0]  r2_count;
  logic        r2_key;
  logic [23:0] r2_square_x;
  logic [23:0] r2_square_y;
  logic [24:0] distance_sq;

  // Square a 12-bit offset.
  // Each cross product x[i]*x[j] appears twice in a general multiplier, so
  // the array keeps it once at twice the weight, which saves about a third
  // of the cells at the same depth.
  function automatic logic [23:0] square_of(input logic [11:0] offset);
    logic [23:0] square;
    square = 24'd0;
    for (int i = 0; i < 12; i++) begin
      square[2 * i] = offset[i];
    end
    for (int i = 0; i < 11; i++) begin
      square = square + (((24'(offset) >> (i + 1)) & {24{offset[i]}}) << (2 * i + 2));
    end
    square_of = square;
  endfunction

  // Number the pixels in raster order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 12'd0;
    end else if (r1_load) begin
      position <= position + 12'd1;
    end
  end

  // Take the offsets from the beam centre in 1/16 pixel
  assign delta_x = {2'b00, lane_id, position[4:0], 4'b0000} - {1'b0, center_x};
  assign delta_y = {2'b00, position[11:5], 4'b0000} - {1'b0, center_y};
  assign offset_x = delta_x[12] ? 12'(-delta_x) : delta_x[11:0];
  assign offset_y = delta_y[12] ? 12'(-delta_y) : delta_y[11:0];

  // Stage R1
  assign r1_ready = !r1_valid || r2_load;
  assign r1_load = in_valid && r1_ready;
  assign in_ready = r1_ready;

  menard_clock_gate u_gate_r1 (
    .clk         (clk),
    .enable      (r1_load),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_ready) begin
      r1_valid <= in_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_position <= position;
    r1_count <= in_count;
    r1_key <= in_key;
    r1_offset_x <= offset_x;
    r1_offset_y <= offset_y;
  end

  // Stage R2
  assign r2_load = r1_valid && (!r2_valid || out_ready);

  menard_clock_gate u_gate_r2 (
    .clk         (clk),
    .enable      (r2_load),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (!r2_valid || out_ready) begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_position <= r1_position;
    r2_count <= r1_count;
    r2_key <= r1_key;
    r2_square_x <= square_of(r1_offset_x);
    r2_square_y <= square_of(r1_offset_y);
  end

  // Compare the squared distance with every radius.
  // The sum keeps 25 bits because a centre far off the lane's pixels can
  // give a distance beyond the 24-bit radius range.
  assign distance_sq = {1'b0, r2_square_x} + {1'b0, r2_square_y};

  for (genvar i = 0; i < 11; i++) begin : g_compare
    assign out_passed[i] = distance_sq >= {1'b0, radius_sq[i]};
  end

  assign out_valid = r2_valid;
  assign out_position = r2_position;
  assign out_count = r2_count;
  assign out_key = r2_key;

endmodule

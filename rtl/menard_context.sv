// Context former

module menard_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_position,
  input  logic [7:0]  in_count,
  input  logic        in_key,
  input  logic [10:0] in_passed,
  input  logic [7:0]  in_previous,
  output logic        px_valid,
  input  logic        px_ready,
  output logic [7:0]  px_ctx,
  output logic [7:0]  px_count,
  output logic        px_first,
  output logic        px_last,
  output logic        px_key
);

  logic       load;
  logic       stage_clk;
  logic       stage_valid;
  logic [1:0] line [32];
  logic [1:0] own_class;
  logic [1:0] left_class;
  logic [1:0] above_class;
  logic [1:0] previous_class;
  logic [2:0] neighbour_sum;
  logic [1:0] neighbour_class;
  logic [3:0] ring;

  assign in_ready = !stage_valid || px_ready;
  assign load = in_valid && in_ready;

  // Count the radii passed
  always_comb begin
    ring = 4'd0;
    for (int i = 0; i < 11; i++) begin
      ring = ring + 4'(in_passed[i]);
    end
  end

  // Classify the counts
  assign own_class = (in_count > 8'd2) ? 2'd2 : in_count[1:0];
  assign previous_class = (in_key || in_previous == 8'd0) ? 2'd0 : (in_previous == 8'd1) ? 2'd1 : 2'd2;

  // Take the neighbours from the line buffer.
  // The buffer shifts once a pixel, so its newest entry is the left
  // neighbour and its oldest the one above.
  assign left_class = (in_position[4:0] == 5'd0) ? 2'd0 : line[0];
  assign above_class = (in_position[11:5] == 7'd0) ? 2'd0 : line[31];
  assign neighbour_sum = 3'(left_class) + 3'(above_class);
  assign neighbour_class = (neighbour_sum > 3'd3) ? 2'd3 : neighbour_sum[1:0];

  // Stage C
  menard_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (in_ready) begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    px_ctx <= {ring, previous_class, neighbour_class};
    px_count <= in_count;
    px_first <= in_position == 12'd0;
    px_last <= in_position == 12'd4095;
    px_key <= in_key;
  end

  // Shift the line buffer
  always_ff @(posedge stage_clk) begin
    line[0] <= own_class;
    for (int i = 1; i < 32; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign px_valid = stage_valid;

endmodule

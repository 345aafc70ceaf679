// Range stage

module menard_range_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  input  logic       bin_valid,
  input  logic       bin_value,
  input  logic       bin_mps,
  input  logic [4:0] bin_lps_probability,
  input  logic       bin_first,
  input  logic       bin_end,
  input  logic [3:0] bin_bypass_length,
  input  logic [7:0] bin_bypass_value,
  output logic       coded_valid,
  output logic [8:0] coded_add,
  output logic [2:0] coded_shift,
  output logic       coded_first,
  output logic       coded_end,
  output logic [3:0] coded_bypass_length,
  output logic [7:0] coded_bypass_value,
  output logic [8:0] range_q
);

  logic [8:0] range_start;
  logic [8:0] product;
  logic [8:0] lps_range;
  logic [8:0] mps_range;
  logic       lps;
  logic [8:0] chosen_range;
  logic [2:0] shift;
  logic [8:0] next_range;

  // Start every frame at the full range
  assign range_start = bin_first ? 9'd510 : range_q;

  // Split the range
  assign product = 9'(range_start[8:5] * bin_lps_probability);
  assign lps_range = (product >> 1) + 9'd4;
  assign mps_range = range_start - lps_range;

  // Select the subrange
  assign lps = bin_value != bin_mps;
  assign chosen_range = lps ? lps_range : mps_range;

  // Renormalize
  always_comb begin
    shift = 3'd0;
    for (int position = 2; position < 9; position++) begin
      if (chosen_range[position]) begin
        shift = 3'(8 - position);
      end
    end
  end

  assign next_range = chosen_range << shift;

  always_ff @(posedge clk) begin
    if (advance && bin_valid) begin
      range_q <= next_range;
    end
  end

  // Hand the bin to the low stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
    end else if (advance) begin
      coded_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && bin_valid) begin
      coded_add <= lps ? mps_range : 9'd0;
      coded_shift <= shift;
      coded_first <= bin_first;
      coded_end <= bin_end;
      coded_bypass_length <= bin_bypass_length;
      coded_bypass_value <= bin_bypass_value;
    end
  end

endmodule

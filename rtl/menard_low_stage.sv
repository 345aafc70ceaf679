// Low stage

module menard_low_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        coded_valid,
  input  logic [8:0]  coded_add,
  input  logic [2:0]  coded_shift,
  input  logic        coded_first,
  input  logic        coded_end,
  input  logic [3:0]  coded_bypass_length,
  input  logic [7:0]  coded_bypass_value,
  input  logic [8:0]  range_q,
  output logic        chunk_valid,
  output logic [32:0] chunk_bits,
  output logic [4:0]  chunk_length,
  output logic        chunk_end
);

  // Suffix product stage (M)
  logic        scaled_valid;
  logic [8:0]  scaled_add;
  logic [4:0]  scaled_length;
  logic [16:0] scaled_suffix;
  logic        scaled_first;
  logic        scaled_end;

  // Low register (L)
  logic [9:0]  low_q;
  logic [9:0]  low_start;
  logic [10:0] low_sum;
  logic [31:0] window;

  // Output of the low stage
  logic [31:0] out_window;
  logic [4:0]  out_length;
  logic        out_end;
  logic [32:0] aligned;
  logic [31:0] keep_mask;

  // Multiply the suffix by the renormalized range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (advance) begin
      scaled_valid <= coded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && coded_valid) begin
      scaled_add <= coded_add;
      scaled_length <= 5'(coded_shift) + 5'(coded_bypass_length);
      scaled_suffix <= coded_bypass_value * range_q;
      scaled_first <= coded_first;
      scaled_end <= coded_end;
    end
  end

  // Add, shift and append the suffix
  assign low_start = scaled_first ? 10'd0 : low_q;
  assign low_sum = {1'b0, low_start} + {2'b0, scaled_add};
  assign window = ({21'd0, low_sum} << scaled_length) + {15'd0, scaled_suffix};

  always_ff @(posedge clk) begin
    if (advance && scaled_valid) begin
      low_q <= window[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && scaled_valid) begin
      out_window <= window;
      out_length <= scaled_length;
      out_end <= scaled_end;
    end
  end

  // Align the new bits to the top, carry in bit 32
  assign aligned = {1'b0, out_window} << (5'd22 - out_length);

  // Drop the low register, except at the frame end where it is the flush
  assign keep_mask = ~(32'hFFFF_FFFF >> out_length);
  assign chunk_bits = out_end ? aligned : {aligned[32], aligned[31:0] & keep_mask};
  assign chunk_length = out_end ? out_length + 5'd10 : out_length;
  assign chunk_end = out_end;

endmodule

// Lane pixel input

module menard_lane_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] pix_data,
  input  logic       pix_valid,
  output logic       pix_ready,
  input  logic       accept_enable,
  output logic       arrived,
  input  logic       arrived_key,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_count,
  output logic       out_key
);

  logic       ready_q;
  logic       arrived_q;
  logic [7:0] data_q;
  logic [1:0] fill;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [8:0] entry [3];
  logic       bypass;
  logic       push;
  logic       pop;

  // Register the pixel pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= pix_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= pix_data;
  end

  assign arrived = arrived_q;

  // Pass the pin pixel straight on while the skid queue is empty
  assign bypass = (fill == 2'd0);
  assign out_valid = !bypass || arrived_q;
  assign out_count = bypass ? data_q : entry[read_index][7:0];
  assign out_key = bypass ? arrived_key : entry[read_index][8];

  assign pop = !bypass && out_ready;
  assign push = arrived_q && !(bypass && out_ready);

  // Store pixels that could not move on
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic       entry_clk;
    logic [8:0] stored;

    menard_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {arrived_key, data_q};
    end

    assign entry[i] = stored;
  end

  // Advance the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      fill <= fill + 2'(push) - 2'(pop);
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // Offer a pixel only if the queue can take every pixel still in flight.
  // The count uses flops alone, so pix_ready does not wait for the stall
  // chain from the coder, and three entries keep a full-rate stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable && (3'(fill) + 3'(arrived_q) + 3'(ready_q) <= 3'd2);
    end
  end

  assign pix_ready = ready_q;

endmodule

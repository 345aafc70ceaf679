// Lane code FIFO

module menard_lane_fifo #(
  parameter int DEPTH = 8,
  parameter int SKID = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_last,
  input  logic [31:0] push_data,
  input  logic [1:0]  pop_count,
  output logic [31:0] head_data,
  output logic [31:0] second_data,
  output logic        eligible,
  output logic [7:0]  packet_length,
  output logic        packet_last,
  output logic        code_ready
);

  localparam int ENTRIES = DEPTH + SKID;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  wire [ENTRIES-1:0][31:0]  entry_data;
  logic [ENTRIES-1:0]       entry_last;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  second_pointer;
  logic [POINTER_BITS-1:0]  third_pointer;
  logic [POINTER_BITS-1:0]  fourth_pointer;
  logic [POINTER_BITS-1:0]  write_pointer_next;
  logic [COUNT_BITS-1:0]    count;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  assign write_pointer_next = advance(write_pointer);
  assign third_pointer = advance(second_pointer);
  assign fourth_pointer = advance(third_pointer);

  // Store entries behind one clock gate each
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] data_q;

    menard_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_data[index] = data_q;
  end

  // Track last flags of occupied entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (push && write_pointer == POINTER_BITS'(index)) begin
          entry_last[index] <= push_last;
        end else if (pop_count != 2'd0 && read_pointer == POINTER_BITS'(index)) begin
          entry_last[index] <= 1'b0;
        end else if (pop_count == 2'd2 && second_pointer == POINTER_BITS'(index)) begin
          entry_last[index] <= 1'b0;
        end
      end
    end
  end

  // Move pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_pointer <= POINTER_BITS'(1);
      count <= '0;
      code_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop_count == 2'd1) begin
        read_pointer <= second_pointer;
        second_pointer <= third_pointer;
      end else if (pop_count == 2'd2) begin
        read_pointer <= third_pointer;
        second_pointer <= fourth_pointer;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_count);

      // Leave pops out of the ready decision, which can only lower ready early
      code_ready <= ({1'b0, count} + (COUNT_BITS + 1)'(push)) < (COUNT_BITS + 1)'(DEPTH);
    end
  end

  assign head_data = entry_data[read_pointer];
  assign second_data = entry_data[second_pointer];

  // Rotate the last flags so that the head sits at bit 0, then find the first one
  logic [2*ENTRIES-1:0] doubled_last;
  logic [2*ENTRIES-1:0] shifted_last;
  logic [ENTRIES-1:0]   rotated_last;
  logic                 found;
  logic [7:0]           found_length;

  assign doubled_last = {entry_last, entry_last};
  assign shifted_last = doubled_last >> read_pointer;
  assign rotated_last = shifted_last[ENTRIES-1:0];
  assign found = rotated_last != '0;

  always_comb begin
    found_length = 8'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (rotated_last[index]) begin
        found_length = 8'(index + 1);
      end
    end
  end

  // Offer a packet at half depth or at a frame end. The offer is a cycle late, which is safe because the
  // merger keeps off a lane for a cycle after popping it and a late push only shortens the packet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 1'b0;
      packet_last <= 1'b0;
      packet_length <= '0;
    end else begin
      eligible <= found || count >= COUNT_BITS'(DEPTH / 2);
      packet_last <= found;
      packet_length <= found ? found_length : 8'(count);
    end
  end

endmodule

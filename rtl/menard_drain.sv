// Buffer drain

module menard_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] level,
  output logic        read_request,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // Allow four cycles of read latency plus one, so that a word can leave every cycle
  localparam int CREDITS = 5;
  localparam int QUEUE_ENTRIES = CREDITS - 1;

  logic [2:0] pending;
  logic       sent;

  assign sent = out_valid && out_ready;
  assign read_request = level != 11'd0 && pending < 3'(CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 3'(read_request) - 3'(sent);
    end
  end

  // Queue words behind the output register
  logic [QUEUE_ENTRIES-1:0][31:0] queue_data;
  logic [1:0]                     queue_head;
  logic [1:0]                     queue_tail;
  logic [2:0]                     queue_count;
  logic                           out_load;
  logic                           queue_pop;
  logic                           queue_push;

  assign out_load = !out_valid || out_ready;
  assign queue_pop = out_load && queue_count != 3'd0;
  assign queue_push = read_valid && !(out_load && queue_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (out_load) begin
        out_valid <= queue_count != 3'd0 || read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= read_data;
    end
    if (queue_pop) begin
      out_data <= queue_data[queue_head];
    end else if (out_load && read_valid) begin
      out_data <= read_data;
    end
  end

endmodule

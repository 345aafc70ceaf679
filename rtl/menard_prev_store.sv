// Previous-frame store

module menard_prev_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_position,
  input  logic [7:0]  in_count,
  input  logic        in_key,
  input  logic [10:0] in_passed,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_position,
  output logic [7:0]  out_count,
  output logic        out_key,
  output logic [10:0] out_passed,
  output logic [7:0]  out_previous
);

  logic [2:0]  byte_index;
  logic        word_start;
  logic        word_end;
  logic        stage_free;
  logic        load;
  logic        stage_clk;
  logic        stage_valid;
  logic [7:0]  previous;
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_addr;
  logic [63:0] memory_rdata;
  logic [63:0] write_word;
  logic        read_due;
  logic        fetched_clk;
  logic [63:0] fetched_word;
  logic        fetched_full;
  logic        current_clk;
  logic [63:8] current_word;
  logic        fetch_wanted;
  logic [8:0]  fetch_addr;

  assign byte_index = in_position[2:0];
  assign word_start = byte_index == 3'd0;
  assign word_end = byte_index == 3'd7;

  // Hold a word's first pixel until its prefetched word has arrived
  assign stage_free = !stage_valid || out_ready;
  assign in_ready = stage_free && (!word_start || fetched_full);
  assign load = in_valid && in_ready;

  // Pick the previous count of this pixel
  always_comb begin
    if (word_start) begin
      previous = fetched_word[7:0];
    end else begin
      previous = current_word[8 * byte_index +: 8];
    end
  end

  // Stage P
  menard_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_position <= in_position;
    out_count <= in_count;
    out_key <= in_key;
    out_passed <= in_passed;
    out_previous <= previous;
  end

  assign out_valid = stage_valid;

  // Collect the current counts into the write word
  for (genvar i = 0; i < 8; i++) begin : g_write_byte
    logic       byte_clk;
    logic [7:0] count;

    menard_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && byte_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      count <= in_count;
    end

    assign write_word[8 * i +: 8] = count;
  end

  // Schedule one access a cycle from flops at the macro pins.
  // A word is written in the cycle after its last byte is collected, while
  // the write word still holds it, so a prefetch read yields that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      fetch_wanted <= 1'b1;
      fetch_addr <= 9'd0;
    end else begin
      if (load && word_end) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b1;
      end else if (fetch_wanted) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b0;
        fetch_wanted <= 1'b0;
        fetch_addr <= fetch_addr + 9'd1;
      end else begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
      end
      if (load && word_start) begin
        fetch_wanted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && word_end) begin
      memory_addr <= in_position[11:3];
    end else begin
      memory_addr <= fetch_addr;
    end
  end

  menard_sram_prev u_sram (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_addr),
    .wdata (write_word),
    .rdata (memory_rdata)
  );

  // Capture the read word at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due <= 1'b0;
      fetched_full <= 1'b0;
    end else begin
      read_due <= memory_enable && !memory_write;
      if (read_due) begin
        fetched_full <= 1'b1;
      end else if (load && word_start) begin
        fetched_full <= 1'b0;
      end
    end
  end

  menard_clock_gate u_gate_fetched (
    .clk         (clk),
    .enable      (read_due),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_word <= memory_rdata;
  end

  // Keep the word in use while the next one is fetched
  menard_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (load && word_start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= fetched_word[63:8];
  end

endmodule

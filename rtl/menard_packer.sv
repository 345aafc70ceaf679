// Code word packer

module menard_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        advance,
  input  logic        chunk_valid,
  input  logic [32:0] chunk_bits,
  input  logic [4:0]  chunk_length,
  input  logic        chunk_end,
  output logic [31:0] code_data,
  output logic        code_valid,
  output logic        code_last,
  input  logic        code_ready
);

  // Chunk queue, slot 0 is the head
  logic [1:0]       queue_count;
  logic [1:0][32:0] queue_bits;
  logic [1:0][4:0]  queue_length;
  logic [1:0]       queue_end;
  logic             stall;

  // Bits of the frame not yet in a complete word, left aligned
  logic [31:0] pending;
  logic [4:0]  pending_count;
  logic        pending_ones;

  // Last complete word and the all-ones words after it
  logic [31:0] held;
  logic        held_valid;
  logic [12:0] ones;

  // Words left at the frame end
  logic [31:0] close_word;
  logic [12:0] close_run;
  logic        close_word_valid;
  logic [31:0] close_tail;
  logic        close_tail_valid;

  // Word queue of a first word and a run of fill words per entry, slot 0 is the head
  logic [1:0]       word_count;
  logic [1:0][31:0] word_data;
  logic [1:0][12:0] word_run;
  logic [1:0]       word_fill;
  logic [1:0]       word_last;
  logic             word_started;
  logic             code_ready_q;

  logic        push_chunk;
  logic        head_valid;
  logic [32:0] head_bits;
  logic [4:0]  head_length;
  logic        head_end;
  logic        pop_chunk;
  logic [1:0]  queue_next;
  logic        queue_slot;

  logic [31:0] pending_mask;
  logic [31:0] pending_fill;
  logic [31:0] pending_sum;
  logic        carry_out;
  logic [31:0] pending_carried;
  logic [31:0] held_increment;
  logic        may_push;
  logic [31:0] next_mask;
  logic [63:0] inserted;
  logic [31:0] upper;
  logic [5:0]  total;
  logic        complete;
  logic        all_ones;
  logic [31:0] held_plus;
  logic        ripple;
  logic        emit_complete;

  logic        step_push;
  logic [31:0] step_word;
  logic [12:0] step_run;
  logic        step_fill;
  logic [31:0] next_held;
  logic        next_held_valid;
  logic [12:0] next_ones;
  logic [31:0] next_pending;

  logic        close_busy;
  logic        word_room;
  logic        close_push;
  logic        push_word;
  logic [31:0] push_data;
  logic [12:0] push_run;
  logic        push_fill;
  logic        push_last;
  logic        emit;
  logic        head_final;
  logic        pop_word;
  logic        push_slot;
  logic        words_clk;
  logic        state_clk;

  // Queue chunks from the low stage
  assign push_chunk = chunk_valid && advance;
  assign head_valid = queue_count != 2'd0;
  assign head_bits = queue_bits[0];
  assign head_length = queue_length[0];
  assign head_end = queue_end[0];
  assign queue_next = queue_count + 2'(push_chunk) - 2'(pop_chunk);
  assign queue_slot = queue_count[1] || (queue_count[0] && !pop_chunk);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      stall <= 1'b0;
    end else begin
      queue_count <= queue_next;
      stall <= queue_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_chunk) begin
      queue_bits[0] <= queue_bits[1];
      queue_length[0] <= queue_length[1];
      queue_end[0] <= queue_end[1];
    end
    if (push_chunk) begin
      queue_bits[queue_slot] <= chunk_bits;
      queue_length[queue_slot] <= chunk_length;
      queue_end[queue_slot] <= chunk_end;
    end
  end

  // Stall the coder early enough that the queue always has room for the chunk in flight
  assign advance = !stall;

  // Add the carry to the pending bits
  assign pending_mask = ~(32'hFFFF_FFFF >> pending_count);
  assign pending_fill = pending | ~pending_mask;
  assign pending_sum = pending_fill + 32'd1;
  assign carry_out = head_bits[32] && pending_ones;
  assign pending_carried = (head_bits[32] ? pending_sum : pending) & pending_mask;

  // Place the new bits after the pending ones
  assign inserted = {head_bits[31:0], 32'd0} >> pending_count;
  assign upper = pending_carried | inserted[63:32];
  assign total = 6'(pending_count) + 6'(head_length);
  assign complete = total[5];
  assign all_ones = &upper;
  assign next_pending = complete ? inserted[31:0] : upper;

  // Resolve the carry into complete words. A word takes at most one carry, because the coder's
  // intervals are nested, so the held word can leave as soon as a later word is not all ones.
  assign held_increment = held + 32'd1;
  assign held_plus = carry_out ? held_increment : held;
  assign ripple = carry_out && ones != 13'd0;
  assign emit_complete = complete && held_valid && !all_ones;

  always_comb begin
    step_push = 1'b0;
    step_word = held_plus;
    step_run = ones;
    step_fill = 1'b1;
    next_held = held_plus;
    next_held_valid = held_valid;
    next_ones = ones;
    if (ripple) begin
      step_push = 1'b1;
      step_fill = 1'b0;
      step_run = emit_complete ? ones : ones - 13'd1;
      next_held = emit_complete ? upper : 32'd0;
      next_ones = complete && all_ones ? 13'd1 : 13'd0;
    end else if (complete) begin
      if (!held_valid) begin
        next_held = upper;
        next_held_valid = 1'b1;
      end else if (all_ones) begin
        next_ones = ones + 13'd1;
      end else begin
        step_push = 1'b1;
        next_held = upper;
        next_ones = 13'd0;
      end
    end
  end

  // Step unless the word queue may be needed and is taken
  assign close_busy = close_word_valid || close_tail_valid;
  assign word_room = word_count != 2'd2 || pop_word;
  assign may_push = complete || head_bits[32];
  assign pop_chunk = head_valid && !(may_push && (close_busy || !word_room)) && !(head_end && close_busy);

  // Keep a flag for pending bits all ones, so that a carry out of them is known early
  assign next_mask = ~(32'hFFFF_FFFF >> total[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 5'd0;
      pending_ones <= 1'b1;
    end else if (pop_chunk) begin
      pending_count <= head_end ? 5'd0 : total[4:0];
      pending_ones <= head_end || &(next_pending | ~next_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_chunk) begin
      pending <= next_pending;
    end
  end

  // Update held words and the frame end behind one gate
  assign close_push = close_busy && word_room;

  menard_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (pop_chunk || close_push),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ones <= 13'd0;
      close_word_valid <= 1'b0;
      close_tail_valid <= 1'b0;
    end else begin
      if (pop_chunk) begin
        held_valid <= next_held_valid && !head_end;
        ones <= head_end ? 13'd0 : next_ones;
      end
      if (pop_chunk && head_end) begin
        close_word_valid <= next_held_valid;
        close_tail_valid <= total[4:0] != 5'd0;
      end else if (close_push && close_word_valid) begin
        close_word_valid <= 1'b0;
      end else if (close_push) begin
        close_tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (pop_chunk) begin
      held <= next_held;
    end
    if (pop_chunk && head_end) begin
      close_word <= next_held;
      close_run <= next_ones;
      close_tail <= next_pending;
    end
  end

  // Choose the word entry to queue
  assign push_word = close_push || (pop_chunk && step_push);

  always_comb begin
    if (close_busy) begin
      push_data = close_word_valid ? close_word : close_tail;
      push_run = close_word_valid ? close_run : 13'd0;
      push_fill = 1'b1;
      push_last = !close_word_valid || !close_tail_valid;
    end else begin
      push_data = step_word;
      push_run = step_run;
      push_fill = step_fill;
      push_last = 1'b0;
    end
  end

  // Send words while the consumer has credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ready_q <= 1'b0;
    end else begin
      code_ready_q <= code_ready;
    end
  end

  assign emit = code_ready_q && word_count != 2'd0;
  assign head_final = word_started ? word_run[0] == 13'd1 : word_run[0] == 13'd0;
  assign pop_word = emit && head_final;
  assign push_slot = word_count[1] || (word_count[0] && !pop_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      code_valid <= 1'b0;
      code_last <= 1'b0;
    end else begin
      word_count <= word_count + 2'(push_word) - 2'(pop_word);
      code_valid <= emit;
      code_last <= emit && word_last[0] && head_final;
    end
  end

  menard_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (push_word || emit),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_started <= 1'b0;
    end else if (emit) begin
      word_started <= !head_final;
    end
  end

  always_ff @(posedge words_clk) begin
    if (emit) begin
      code_data <= word_started ? {32{word_fill[0]}} : word_data[0];
    end
    if (pop_word) begin
      word_data[0] <= word_data[1];
      word_run[0] <= word_run[1];
      word_fill[0] <= word_fill[1];
      word_last[0] <= word_last[1];
    end else if (emit && word_started) begin
      word_run[0] <= word_run[0] - 13'd1;
    end
    if (push_word) begin
      word_data[push_slot] <= push_data;
      word_run[push_slot] <= push_run;
      word_fill[push_slot] <= push_fill;
      word_last[push_slot] <= push_last;
    end
  end

endmodule

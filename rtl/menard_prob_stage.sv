// Probability stage

module menard_prob_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        key_clear,
  input  logic        fetched_valid,
  input  logic        fetched_table,
  input  logic [7:0]  fetched_ctx,
  input  logic        fetched_bin,
  input  logic        fetched_first,
  input  logic        fetched_end,
  input  logic [3:0]  fetched_bypass_length,
  input  logic [7:0]  fetched_bypass_value,
  input  logic [23:0] fetched_entry,
  input  logic        fetched_entry_valid,
  output logic        update_busy,
  output logic        writeback_valid,
  output logic        writeback_table,
  output logic [7:0]  writeback_ctx,
  output logic [23:0] writeback_entry,
  output logic        bin_valid,
  output logic        bin_value,
  output logic        bin_mps,
  output logic [4:0]  bin_lps_probability,
  output logic        bin_first,
  output logic        bin_end,
  output logic [3:0]  bin_bypass_length,
  output logic [7:0]  bin_bypass_value
);

  localparam logic [23:0] INITIAL_ENTRY = {10'd512, 14'd8192};

  // Bin being coded (U)
  logic        update_valid;
  logic        update_table;
  logic [7:0]  update_ctx;
  logic        update_bin;
  logic [9:0]  update_fast;
  logic [13:0] update_slow;

  // Recent updates, newest first
  logic [2:0]       recent_valid;
  logic [2:0]       recent_table;
  logic [2:0][7:0]  recent_ctx;
  logic [2:0][23:0] recent_entry;

  logic        pending_write;
  logic [9:0]  next_fast;
  logic [13:0] next_slow;
  logic [23:0] next_entry;
  logic        match_update;
  logic [2:0]  match_recent;
  logic [23:0] stored_entry;
  logic [23:0] chosen_entry;
  logic [5:0]  state;
  logic        mps;

  // Update the estimate of the bin just coded
  assign next_fast = update_fast - (update_fast >> 4) + (update_bin ? 10'd63 : 10'd0);
  assign next_slow = update_slow - (update_slow >> 7) + (update_bin ? 14'd127 : 14'd0);
  assign next_entry = {next_fast, next_slow};

  // Match the fetched bin against updates its read cannot have seen
  assign match_update = update_valid && update_table == fetched_table && update_ctx == fetched_ctx;

  for (genvar index = 0; index < 3; index++) begin : g_match
    assign match_recent[index] = recent_valid[index] && recent_table[index] == fetched_table && recent_ctx[index] == fetched_ctx;
  end

  // Select the older candidates ahead of the fresh update
  assign stored_entry = match_recent[0] ? recent_entry[0] :
                        match_recent[1] ? recent_entry[1] :
                        match_recent[2] ? recent_entry[2] :
                        fetched_entry_valid ? fetched_entry : INITIAL_ENTRY;

  assign chosen_entry = match_update ? next_entry : stored_entry;

  // Derive mps and the LPS probability of the next bin
  assign state = 6'(({1'b0, chosen_entry[13:0]} + {1'b0, chosen_entry[23:14], 4'd0}) >> 9);
  assign mps = state[5];

  // Advance the bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else if (advance) begin
      update_valid <= fetched_valid;
      bin_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fetched_valid) begin
      update_table <= fetched_table;
      update_ctx <= fetched_ctx;
      update_bin <= fetched_bin;
      update_fast <= chosen_entry[23:14];
      update_slow <= chosen_entry[13:0];
      bin_value <= fetched_bin;
      bin_mps <= mps;
      bin_lps_probability <= state[4:0] ^ {5{mps}};
      bin_first <= fetched_first;
      bin_end <= fetched_end;
      bin_bypass_length <= fetched_bypass_length;
      bin_bypass_value <= fetched_bypass_value;
    end
  end

  assign update_busy = update_valid;

  // Shift the recent updates, and forget them all at a key frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (key_clear) begin
      recent_valid <= '0;
    end else if (advance) begin
      recent_valid <= {recent_valid[1:0], update_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      recent_table <= {recent_table[1:0], update_table};
      recent_ctx <= {recent_ctx[1:0], update_ctx};
      recent_entry <= {recent_entry[1:0], next_entry};
    end
  end

  // Write the newest update back once, in the cycle after it leaves U
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= advance && update_valid;
    end
  end

  assign writeback_valid = pending_write;
  assign writeback_table = recent_table[0];
  assign writeback_ctx = recent_ctx[0];
  assign writeback_entry = recent_entry[0];

endmodule

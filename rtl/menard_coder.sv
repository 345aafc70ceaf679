// Lane coder

module menard_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [7:0]  px_ctx,
  input  logic [7:0]  px_count,
  input  logic        px_first,
  input  logic        px_last,
  input  logic        px_key,
  output logic [31:0] code_data,
  output logic        code_valid,
  output logic        code_last,
  input  logic        code_ready
);

  logic        advance;
  logic        key_clear;
  logic        update_busy;

  logic        writeback_valid;
  logic        writeback_table;
  logic [7:0]  writeback_ctx;
  logic [23:0] writeback_entry;

  logic        fetched_valid;
  logic        fetched_table;
  logic [7:0]  fetched_ctx;
  logic        fetched_bin;
  logic        fetched_first;
  logic        fetched_end;
  logic [3:0]  fetched_bypass_length;
  logic [7:0]  fetched_bypass_value;
  logic [23:0] fetched_entry;
  logic        fetched_entry_valid;

  logic        bin_valid;
  logic        bin_value;
  logic        bin_mps;
  logic [4:0]  bin_lps_probability;
  logic        bin_first;
  logic        bin_end;
  logic [3:0]  bin_bypass_length;
  logic [7:0]  bin_bypass_value;

  logic        coded_valid;
  logic [8:0]  coded_add;
  logic [2:0]  coded_shift;
  logic        coded_first;
  logic        coded_end;
  logic [3:0]  coded_bypass_length;
  logic [7:0]  coded_bypass_value;
  logic [8:0]  range_q;

  logic        chunk_valid;
  logic [32:0] chunk_bits;
  logic [4:0]  chunk_length;
  logic        chunk_end;

  // Context fetch (F1, F2)
  menard_context_fetch u_fetch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .px_valid              (px_valid),
    .px_ready              (px_ready),
    .px_ctx                (px_ctx),
    .px_count              (px_count),
    .px_first              (px_first),
    .px_last               (px_last),
    .px_key                (px_key),
    .update_busy           (update_busy),
    .writeback_valid       (writeback_valid),
    .writeback_table       (writeback_table),
    .writeback_ctx         (writeback_ctx),
    .writeback_entry       (writeback_entry),
    .key_clear             (key_clear),
    .fetched_valid         (fetched_valid),
    .fetched_table         (fetched_table),
    .fetched_ctx           (fetched_ctx),
    .fetched_bin           (fetched_bin),
    .fetched_first         (fetched_first),
    .fetched_end           (fetched_end),
    .fetched_bypass_length (fetched_bypass_length),
    .fetched_bypass_value  (fetched_bypass_value),
    .fetched_entry         (fetched_entry),
    .fetched_entry_valid   (fetched_entry_valid)
  );

  // Probability stage (U), loop 1
  menard_prob_stage u_prob (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .advance               (advance),
    .key_clear             (key_clear),
    .fetched_valid         (fetched_valid),
    .fetched_table         (fetched_table),
    .fetched_ctx           (fetched_ctx),
    .fetched_bin           (fetched_bin),
    .fetched_first         (fetched_first),
    .fetched_end           (fetched_end),
    .fetched_bypass_length (fetched_bypass_length),
    .fetched_bypass_value  (fetched_bypass_value),
    .fetched_entry         (fetched_entry),
    .fetched_entry_valid   (fetched_entry_valid),
    .update_busy           (update_busy),
    .writeback_valid       (writeback_valid),
    .writeback_table       (writeback_table),
    .writeback_ctx         (writeback_ctx),
    .writeback_entry       (writeback_entry),
    .bin_valid             (bin_valid),
    .bin_value             (bin_value),
    .bin_mps               (bin_mps),
    .bin_lps_probability   (bin_lps_probability),
    .bin_first             (bin_first),
    .bin_end               (bin_end),
    .bin_bypass_length     (bin_bypass_length),
    .bin_bypass_value      (bin_bypass_value)
  );

  // Range stage (A), loop 2
  menard_range_stage u_range (
    .clk                 (clk),
    .rst_n               (rst_n),
    .advance             (advance),
    .bin_valid           (bin_valid),
    .bin_value           (bin_value),
    .bin_mps             (bin_mps),
    .bin_lps_probability (bin_lps_probability),
    .bin_first           (bin_first),
    .bin_end             (bin_end),
    .bin_bypass_length   (bin_bypass_length),
    .bin_bypass_value    (bin_bypass_value),
    .coded_valid         (coded_valid),
    .coded_add           (coded_add),
    .coded_shift         (coded_shift),
    .coded_first         (coded_first),
    .coded_end           (coded_end),
    .coded_bypass_length (coded_bypass_length),
    .coded_bypass_value  (coded_bypass_value),
    .range_q             (range_q)
  );

  // Suffix product (M) and low register (L)
  menard_low_stage u_low (
    .clk                 (clk),
    .rst_n               (rst_n),
    .advance             (advance),
    .coded_valid         (coded_valid),
    .coded_add           (coded_add),
    .coded_shift         (coded_shift),
    .coded_first         (coded_first),
    .coded_end           (coded_end),
    .coded_bypass_length (coded_bypass_length),
    .coded_bypass_value  (coded_bypass_value),
    .range_q             (range_q),
    .chunk_valid         (chunk_valid),
    .chunk_bits          (chunk_bits),
    .chunk_length        (chunk_length),
    .chunk_end           (chunk_end)
  );

  // Packer (K)
  menard_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .chunk_valid  (chunk_valid),
    .chunk_bits   (chunk_bits),
    .chunk_length (chunk_length),
    .chunk_end    (chunk_end),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_last    (code_last),
    .code_ready   (code_ready)
  );

endmodule

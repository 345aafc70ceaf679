// Context fetch

module menard_context_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [7:0]  px_ctx,
  input  logic [7:0]  px_count,
  input  logic        px_first,
  input  logic        px_last,
  input  logic        px_key,
  input  logic        update_busy,
  input  logic        writeback_valid,
  input  logic        writeback_table,
  input  logic [7:0]  writeback_ctx,
  input  logic [23:0] writeback_entry,
  output logic        key_clear,
  output logic        fetched_valid,
  output logic        fetched_table,
  output logic [7:0]  fetched_ctx,
  output logic        fetched_bin,
  output logic        fetched_first,
  output logic        fetched_end,
  output logic [3:0]  fetched_bypass_length,
  output logic [7:0]  fetched_bypass_value,
  output logic [23:0] fetched_entry,
  output logic        fetched_entry_valid
);

  // Pixel slot (F1)
  logic       slot_valid;
  logic       slot_phase;
  logic [7:0] slot_ctx;
  logic [7:0] slot_count;
  logic       slot_first;
  logic       slot_last;
  logic       slot_key;

  // Bin in flight through the tables (F2)
  logic       read_valid;
  logic       read_table;
  logic [7:0] read_ctx;
  logic       read_bin;
  logic       read_first;
  logic       read_end;
  logic [3:0] read_bypass_length;
  logic [7:0] read_bypass_value;
  logic       read_entry_valid;

  logic       slot_nonzero;
  logic       slot_done;
  logic       key_wait;
  logic       issue;
  logic       read_zero;
  logic       read_greater;
  logic       slot_bin;
  logic       slot_end;
  logic [7:0] suffix_value;
  logic [3:0] suffix_length;
  logic       entry_known;
  logic       slot_suffix;

  logic [511:0] known;
  // Entries use the low 24 bits of each table word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] zero_data;
  logic [31:0] greater_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] zero_capture;
  logic [23:0] greater_capture;
  logic        zero_capture_clk;
  logic        greater_capture_clk;

  // Slot control
  assign slot_nonzero = slot_count != 8'd0;
  assign slot_done = slot_phase || !slot_nonzero;

  // Hold the first bin of a key frame until the last update of the frame before has been written
  assign key_wait = slot_valid && slot_first && slot_key && !slot_phase && (read_valid || fetched_valid || update_busy);

  assign issue = advance && slot_valid && !key_wait;
  assign key_clear = issue && slot_first && slot_key && !slot_phase;
  assign px_ready = !slot_valid || (issue && slot_done);

  // Accept a pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_phase <= 1'b0;
    end else if (px_valid && px_ready) begin
      slot_valid <= 1'b1;
      slot_phase <= 1'b0;
    end else if (issue) begin
      slot_valid <= !slot_done;
      slot_phase <= !slot_done;
    end
  end

  always_ff @(posedge clk) begin
    if (px_valid && px_ready) begin
      slot_ctx <= px_ctx;
      slot_count <= px_count;
      slot_first <= px_first;
      slot_last <= px_last;
      slot_key <= px_key;
    end
  end

  // Binarize the slot
  assign suffix_value = slot_count - 8'd1;

  always_comb begin
    suffix_length = 4'd1;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (suffix_value[bit_index]) begin
        suffix_length = 4'(2 * bit_index + 1);
      end
    end
  end

  assign slot_suffix = slot_phase && slot_count[7:1] != 7'd0;
  assign slot_bin = slot_phase ? slot_suffix : slot_nonzero;
  assign slot_end = slot_last && slot_done;

  // Read the table of the slot's bin
  assign read_zero = issue && !slot_phase;
  assign read_greater = issue && slot_phase;

  menard_sram_table u_zero_table (
    .clk        (clk),
    .write      (writeback_valid && !writeback_table),
    .write_addr (writeback_ctx),
    .write_data ({8'd0, writeback_entry}),
    .read       (read_zero),
    .read_addr  (slot_ctx),
    .read_data  (zero_data)
  );

  menard_sram_table u_greater_table (
    .clk        (clk),
    .write      (writeback_valid && writeback_table),
    .write_addr (writeback_ctx),
    .write_data ({8'd0, writeback_entry}),
    .read       (read_greater),
    .read_addr  (slot_ctx),
    .read_data  (greater_data)
  );

  // Valid bits, one row of sixteen contexts behind each gate
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic        row_set;
      logic        row_clk;
      logic [15:0] row_bits;

      assign row_set = writeback_valid && writeback_table == 1'(table_index) && writeback_ctx[7:4] == 4'(row);

      menard_clock_gate u_gate (
        .clk         (clk),
        .enable      (key_clear || row_set),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      // Let a clear win over a late write of the previous frame in the same cycle
      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_bits <= '0;
        end else if (key_clear) begin
          row_bits <= '0;
        end else begin
          row_bits[writeback_ctx[3:0]] <= 1'b1;
        end
      end

      assign known[256 * table_index + 16 * row +: 16] = row_bits;
    end
  end

  // Look up the valid bit with the read
  assign entry_known = known[{slot_phase, slot_ctx}] && !key_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_table <= slot_phase;
      read_ctx <= slot_ctx;
      read_bin <= slot_bin;
      read_first <= slot_first && !slot_phase;
      read_end <= slot_end;
      read_bypass_length <= slot_suffix ? suffix_length : 4'd0;
      read_bypass_value <= slot_suffix ? suffix_value : 8'd0;
      read_entry_valid <= entry_known;
    end
  end

  // Capture table data at the pins
  menard_clock_gate u_zero_capture_gate (
    .clk         (clk),
    .enable      (advance && read_valid && !read_table),
    .test_enable (scan_en),
    .gated_clk   (zero_capture_clk)
  );

  menard_clock_gate u_greater_capture_gate (
    .clk         (clk),
    .enable      (advance && read_valid && read_table),
    .test_enable (scan_en),
    .gated_clk   (greater_capture_clk)
  );

  always_ff @(posedge zero_capture_clk) begin
    zero_capture <= zero_data[23:0];
  end

  always_ff @(posedge greater_capture_clk) begin
    greater_capture <= greater_data[23:0];
  end

  // Fetched bin (D)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else if (advance) begin
      fetched_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_valid) begin
      fetched_table <= read_table;
      fetched_ctx <= read_ctx;
      fetched_bin <= read_bin;
      fetched_first <= read_first;
      fetched_end <= read_end;
      fetched_bypass_length <= read_bypass_length;
      fetched_bypass_value <= read_bypass_value;
      fetched_entry_valid <= read_entry_valid;
    end
  end

  assign fetched_entry = fetched_table ? greater_capture : zero_capture;

endmodule

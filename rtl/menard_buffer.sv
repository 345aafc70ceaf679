// Output buffer

module menard_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  write_count,
  input  logic [31:0] write_data0,
  input  logic [31:0] write_data1,
  input  logic        read_request,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [10:0] level
);

  // Steer the pair to the banks by the lowest address bit
  logic [9:0]       write_pointer;
  logic [8:0]       write_row;
  logic [8:0]       write_row_next;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_write_address;
  logic [1:0][31:0] bank_write_data;
  logic [1:0]       written_count;

  assign write_row = write_pointer[9:1];
  assign write_row_next = write_pointer[9:1] + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      bank_write <= '0;
      written_count <= '0;
    end else begin
      write_pointer <= write_pointer + 10'(write_count);
      written_count <= write_count;
      if (!write_pointer[0]) begin
        bank_write <= {write_count == 2'd2, write_count != 2'd0};
      end else begin
        bank_write <= {write_count != 2'd0, write_count == 2'd2};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_pointer[0]) begin
      bank_write_address <= {write_row, write_row};
      bank_write_data <= {write_data1, write_data0};
    end else begin
      bank_write_address <= {write_row, write_row_next};
      bank_write_data <= {write_data0, write_data1};
    end
  end

  // Issue reads one word a cycle
  logic [9:0]       read_pointer;
  logic [1:0]       bank_read;
  logic [8:0]       read_row;
  logic [1:0]       bank_reading;
  logic             capture_valid;
  logic             capture_bank;
  logic [1:0][31:0] bank_read_data;
  logic [1:0][31:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      bank_read <= '0;
      bank_reading <= '0;
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      level <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 10'd1;
      end
      bank_read <= {read_request && read_pointer[0], read_request && !read_pointer[0]};
      bank_reading <= bank_read;
      capture_valid <= bank_reading != 2'd0;
      capture_bank <= bank_reading[1];
      level <= level + 11'(written_count) - 11'(read_request);
    end
  end

  always_ff @(posedge clk) begin
    read_row <= read_pointer[9:1];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    menard_sram_buffer u_sram (
      .clk        (clk),
      .write      (bank_write[bank]),
      .write_addr (bank_write_address[bank]),
      .write_data (bank_write_data[bank]),
      .read       (bank_read[bank]),
      .read_addr  (read_row),
      .read_data  (bank_read_data[bank])
    );

    // Capture every cycle straight from the pins, since clock-to-output leaves no room for a mux
    always_ff @(posedge clk) begin
      capture_data[bank] <= bank_read_data[bank];
    end
  end

  assign read_valid = capture_valid;
  assign read_data = capture_bank ? capture_data[1] : capture_data[0];

endmodule

// Four-state reset bench

`timescale 1ns / 1ps

module menard_fourstate_tb;

  localparam real CORE_HALF = 4.25;
  localparam real BUS_HALF = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int IDLE_CYCLES = 200;
  localparam int ACCESS_TIMEOUT = 200;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic [31:0] pix_data;
  logic [3:0]  pix_valid;
  logic [3:0]  pix_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  localparam int CORE_BITS = 26;
  localparam int BUS_BITS = 3;

  bit          checking = 1'b0;
  int          unknowns = 0;
  int          samples = 0;
  int          failures = 0;
  logic [CORE_BITS-1:0] core_controls;
  logic [BUS_BITS-1:0]  bus_controls;
  string       core_names [CORE_BITS];
  string       bus_names [BUS_BITS];
  int          core_counts [CORE_BITS];
  int          bus_counts [BUS_BITS];
  real         core_first [CORE_BITS];
  real         bus_first [BUS_BITS];

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BUS_HALF) hclk = ~hclk;

  // The bench is the only slave on the bus
  menard_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Control outputs of each clock
  assign core_controls = {
    dut.u_lane3.sts_held, dut.u_lane3.pix_ready, dut.u_lane3.code_last, dut.u_lane3.code_valid,
    dut.u_lane2.sts_held, dut.u_lane2.pix_ready, dut.u_lane2.code_last, dut.u_lane2.code_valid,
    dut.u_lane1.sts_held, dut.u_lane1.pix_ready, dut.u_lane1.code_last, dut.u_lane1.code_valid,
    dut.u_lane0.sts_held, dut.u_lane0.pix_ready, dut.u_lane0.code_last, dut.u_lane0.code_valid,
    scan_out, out_valid, pix_ready
  };
  assign bus_controls = {irq, hresp, hreadyout};

  // Name every bit
  initial begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      core_names[bit_index] = $sformatf("pix_ready[%0d]", bit_index);
    end
    core_names[4] = "out_valid";
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      core_names[5 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    for (int lane = 0; lane < 4; lane++) begin
      core_names[10 + 4 * lane] = $sformatf("u_lane%0d.code_valid", lane);
      core_names[11 + 4 * lane] = $sformatf("u_lane%0d.code_last", lane);
      core_names[12 + 4 * lane] = $sformatf("u_lane%0d.pix_ready", lane);
      core_names[13 + 4 * lane] = $sformatf("u_lane%0d.sts_held", lane);
    end
    bus_names[0] = "hreadyout";
    bus_names[1] = "hresp";
    bus_names[2] = "irq";
    for (int bit_index = 0; bit_index < CORE_BITS; bit_index++) core_counts[bit_index] = 0;
    for (int bit_index = 0; bit_index < BUS_BITS; bit_index++) bus_counts[bit_index] = 0;
  end

  // Sample the core outputs
  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < CORE_BITS; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          unknowns++;
          if (core_counts[bit_index] == 0) begin
            core_first[bit_index] = $realtime;
            $display("FOURSTATE X %s is %b at %0.1f ns", core_names[bit_index], core_controls[bit_index], $realtime);
          end
          core_counts[bit_index]++;
        end
      end
    end
  end

  // Sample the bus outputs
  always @(posedge hclk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < BUS_BITS; bit_index++) begin
        if ($isunknown(bus_controls[bit_index])) begin
          unknowns++;
          if (bus_counts[bit_index] == 0) begin
            bus_first[bit_index] = $realtime;
            $display("FOURSTATE X %s is %b at %0.1f ns", bus_names[bit_index], bus_controls[bit_index], $realtime);
          end
          bus_counts[bit_index]++;
        end
      end
    end
  end

  // One AHB-Lite word transfer, driven 1 ns after the edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < ACCESS_TIMEOUT);
    read_data = hrdata;
    error = hresp;
    if (waited >= ACCESS_TIMEOUT) begin
      failures++;
      $display("FOURSTATE FAIL %s of 0x%03x got no answer in %0d hclk cycles", write ? "write" : "read", address, waited);
    end else begin
      $display("FOURSTATE %s 0x%03x: %s, data 0x%08x, %0d wait cycles", write ? "write" : "read", address,
               error ? "ERROR" : "OKAY", write ? data : read_data, waited - 1);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;

    // Assert both resets from time zero, with every input idle
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    pix_data = 32'd0;
    pix_valid = 4'd0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b000;
    hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 5'd0;
    $display("FOURSTATE both resets asserted for %0.1f ns from an unknown state", RESET_NS);

    // Release them and check every sample from then on
    #(RESET_NS);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("FOURSTATE resets released at %0.1f ns", $realtime);

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("FOURSTATE %0d core cycles idle, %0d unknown samples so far", IDLE_CYCLES, unknowns);

    // Short register access
    transfer(1'b0, 12'h07c, 32'd0, value, error);
    if (value !== 32'h4d43_0100 || error !== 1'b0) begin
      failures++;
      $display("FOURSTATE FAIL ID read 0x%08x, expected 0x4d430100 with OKAY", value);
    end
    transfer(1'b1, 12'h008, 32'd3, value, error);
    transfer(1'b0, 12'h008, 32'd0, value, error);
    if (value !== 32'd3 || error !== 1'b0) begin
      failures++;
      $display("FOURSTATE FAIL FRAME_COUNT read 0x%08x, expected 3 with OKAY", value);
    end
    transfer(1'b0, 12'h004, 32'd0, value, error);
    transfer(1'b0, 12'h054, 32'd0, value, error);

    // Idle again
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Verdict
    for (int bit_index = 0; bit_index < CORE_BITS; bit_index++) begin
      if (core_counts[bit_index] != 0)
        $display("FOURSTATE unknown %s: %0d samples, first at %0.1f ns", core_names[bit_index], core_counts[bit_index], core_first[bit_index]);
    end
    for (int bit_index = 0; bit_index < BUS_BITS; bit_index++) begin
      if (bus_counts[bit_index] != 0)
        $display("FOURSTATE unknown %s: %0d samples, first at %0.1f ns", bus_names[bit_index], bus_counts[bit_index], bus_first[bit_index]);
    end
    $display("FOURSTATE %0d samples of %0d control outputs, %0d unknown, %0d other failures",
             samples, CORE_BITS + BUS_BITS, unknowns, failures);
    if (samples == 0 || unknowns != 0 || failures != 0) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule

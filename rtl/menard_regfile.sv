// Register file

module menard_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the bridge, one cycle each
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,
  output logic             access_error,

  // Sequencer
  output logic             start_request,
  output logic             stop_request,
  output logic [15:0]      frame_count,
  input  logic             busy,
  input  logic             stopping,
  input  logic             done_event,
  input  logic             frame_event,

  // Status
  input  logic [3:0]       lane_held,
  input  logic [3:0][15:0] lane_frames,
  input  logic [10:0]      buffer_level,

  // Configuration bus to the lanes
  output logic             cfg_valid,
  output logic [4:0]       cfg_addr,
  output logic [23:0]      cfg_data,
  output logic [15:0]      key_interval,

  output logic             irq
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h002;
  localparam logic [9:0] ADDR_KEY_INTERVAL = 10'h003;
  localparam logic [9:0] ADDR_CENTER_X = 10'h004;
  localparam logic [9:0] ADDR_CENTER_Y = 10'h005;
  localparam logic [9:0] ADDR_RADIUS_SQ = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h014;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h015;
  localparam logic [9:0] ADDR_LANE_FRAMES = 10'h018;
  localparam logic [9:0] ADDR_BUFFER_LEVEL = 10'h01C;
  localparam logic [9:0] ADDR_ID = 10'h01F;
  localparam logic [31:0] ID_VALUE = 32'h4D43_0100;

  // Lane configuration bus addresses
  localparam logic [4:0] CFG_CENTER_X = 5'd0;
  localparam logic [4:0] CFG_CENTER_Y = 5'd1;
  localparam logic [4:0] CFG_RADIUS_SQ = 5'd2;
  localparam logic [4:0] CFG_KEY_INTERVAL = 5'd13;

  logic [11:0]       center_x;
  logic [11:0]       center_y;
  wire [10:0][23:0]  radius_sq;
  logic [1:0]        irq_enable;
  logic [1:0]        irq_status;

  // Decode the address
  logic       is_ctrl;
  logic       is_status;
  logic       is_frame_count;
  logic       is_key_interval;
  logic       is_center_x;
  logic       is_center_y;
  logic       is_radius;
  logic [3:0] radius_index;
  logic       is_irq_enable;
  logic       is_irq_status;
  logic       is_lane_frames;
  logic       is_buffer_level;
  logic       is_id;
  logic       is_configuration;
  logic       mapped;
  logic       accepted;
  logic       configuration_write;

  assign is_ctrl = access_addr == ADDR_CTRL;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_frame_count = access_addr == ADDR_FRAME_COUNT;
  assign is_key_interval = access_addr == ADDR_KEY_INTERVAL;
  assign is_center_x = access_addr == ADDR_CENTER_X;
  assign is_center_y = access_addr == ADDR_CENTER_Y;
  assign radius_index = 4'(access_addr - ADDR_RADIUS_SQ);
  assign is_radius = access_addr >= ADDR_RADIUS_SQ && access_addr < ADDR_RADIUS_SQ + 10'd11;
  assign is_irq_enable = access_addr == ADDR_IRQ_ENABLE;
  assign is_irq_status = access_addr == ADDR_IRQ_STATUS;
  assign is_lane_frames = access_addr[9:2] == ADDR_LANE_FRAMES[9:2];
  assign is_buffer_level = access_addr == ADDR_BUFFER_LEVEL;
  assign is_id = access_addr == ADDR_ID;

  assign is_configuration = is_frame_count || is_key_interval || is_center_x || is_center_y || is_radius;
  assign mapped = is_ctrl || is_status || is_configuration || is_irq_enable || is_irq_status
                  || is_lane_frames || is_buffer_level || is_id;

  // Refuse configuration writes during an acquisition
  // The lanes compare frame numbers by signed 16-bit difference, so a frame
  // limit above 32,768 would read as reached at once; such a write is refused.
  logic frame_count_range_error;

  assign frame_count_range_error = access_write && is_frame_count && access_wdata > 32'd32768;
  assign access_error = !mapped || (access_write && is_configuration && busy) || frame_count_range_error;
  assign accepted = access_valid && !access_error;
  assign configuration_write = accepted && access_write && is_configuration;

  // Select read data
  always_comb begin
    access_rdata = 32'd0;
    if (!access_write) begin
      if (is_status) begin
        access_rdata = {26'd0, lane_held, stopping, busy};
      end else if (is_frame_count) begin
        access_rdata = {16'd0, frame_count};
      end else if (is_key_interval) begin
        access_rdata = {16'd0, key_interval};
      end else if (is_center_x) begin
        access_rdata = {20'd0, center_x};
      end else if (is_center_y) begin
        access_rdata = {20'd0, center_y};
      end else if (is_radius) begin
        access_rdata = {8'd0, radius_sq[radius_index]};
      end else if (is_irq_enable) begin
        access_rdata = {30'd0, irq_enable};
      end else if (is_irq_status) begin
        access_rdata = {30'd0, irq_status};
      end else if (is_lane_frames) begin
        access_rdata = {16'd0, lane_frames[access_addr[1:0]]};
      end else if (is_buffer_level) begin
        access_rdata = {21'd0, buffer_level};
      end else if (is_id) begin
        access_rdata = ID_VALUE;
      end
    end
  end

  // Hold configuration registers behind one clock gate each
  logic frame_count_clk;
  logic key_interval_clk;
  logic center_x_clk;
  logic center_y_clk;

  menard_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (configuration_write && is_frame_count),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  menard_clock_gate u_key_interval_gate (
    .clk         (clk),
    .enable      (configuration_write && is_key_interval),
    .test_enable (scan_en),
    .gated_clk   (key_interval_clk)
  );

  menard_clock_gate u_center_x_gate (
    .clk         (clk),
    .enable      (configuration_write && is_center_x),
    .test_enable (scan_en),
    .gated_clk   (center_x_clk)
  );

  menard_clock_gate u_center_y_gate (
    .clk         (clk),
    .enable      (configuration_write && is_center_y),
    .test_enable (scan_en),
    .gated_clk   (center_y_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= access_wdata[15:0];
    end
  end

  always_ff @(posedge key_interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_interval <= '0;
    end else begin
      key_interval <= access_wdata[15:0];
    end
  end

  always_ff @(posedge center_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
    end else begin
      center_x <= access_wdata[11:0];
    end
  end

  always_ff @(posedge center_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_y <= '0;
    end else begin
      center_y <= access_wdata[11:0];
    end
  end

  for (genvar index = 0; index < 11; index++) begin : g_radius
    logic        radius_clk;
    logic [23:0] value;

    menard_clock_gate u_gate (
      .clk         (clk),
      .enable      (configuration_write && is_radius && radius_index == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (radius_clk)
    );

    always_ff @(posedge radius_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_wdata[23:0];
      end
    end

    assign radius_sq[index] = value;
  end

  // Send lane configuration writes on the bus a cycle later
  logic       lane_write;
  logic [4:0] lane_addr;
  logic       cfg_clk;

  always_comb begin
    lane_write = 1'b1;
    lane_addr = CFG_RADIUS_SQ + 5'(radius_index);
    if (is_center_x) begin
      lane_addr = CFG_CENTER_X;
    end else if (is_center_y) begin
      lane_addr = CFG_CENTER_Y;
    end else if (is_key_interval) begin
      lane_addr = CFG_KEY_INTERVAL;
    end else if (!is_radius) begin
      lane_write = 1'b0;
    end
  end

  menard_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (configuration_write && lane_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= lane_addr;
    cfg_data <= access_wdata[23:0] & cfg_mask(lane_addr);
  end

  function automatic logic [23:0] cfg_mask(input logic [4:0] address);
    if (address == CFG_CENTER_X || address == CFG_CENTER_Y) begin
      cfg_mask = 24'h000FFF;
    end else if (address == CFG_KEY_INTERVAL) begin
      cfg_mask = 24'h00FFFF;
    end else begin
      cfg_mask = 24'hFFFFFF;
    end
  endfunction

  // Control, interrupts and the bus strobe
  logic write_ctrl;
  logic write_irq_enable;
  logic write_irq_status;

  assign write_ctrl = accepted && access_write && is_ctrl;
  assign write_irq_enable = accepted && access_write && is_irq_enable;
  assign write_irq_status = accepted && access_write && is_irq_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      start_request <= 1'b0;
      stop_request <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      cfg_valid <= configuration_write && lane_write;
      start_request <= write_ctrl && access_wdata[0];
      stop_request <= write_ctrl && access_wdata[1];
      if (write_irq_enable) begin
        irq_enable <= access_wdata[1:0];
      end

      // Clear on write of ones, but let a new event win
      irq_status <= (irq_status & ~({2{write_irq_status}} & access_wdata[1:0])) | {frame_event, done_event};
      irq <= (irq_status & irq_enable) != 2'd0;
    end
  end

endmodule

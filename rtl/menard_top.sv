// Menard-CMP top level

module menard_top #(
  parameter int FIFO_DEPTH = 14
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Pixels
  input  logic [31:0] pix_data,
  input  logic [3:0]  pix_valid,
  output logic [3:0]  pix_ready,

  // Compressed output
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Mid-strip stages each way between a lane and the center
  localparam int LINK_STAGES = 1;

  // Size the skid for words that the FIFO's ready decision has not counted. A lane sends one a cycle
  // while a low ready passes the center flop, the mid stages and its code_ready flop, and more are
  // then on the way back in its output flop and the mid stages.
  localparam int SKID = 2 * LINK_STAGES + 3;

  // Wait out the round trip from ctl_hold to a fresh sts_held, plus a cycle
  localparam int HOLD_WAIT = 2 * LINK_STAGES + 4;

  // Synchronize resets
  logic core_reset_n;
  logic host_reset_n;

  menard_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  menard_reset_sync u_host_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  // AHB slave and the host side of the bridge
  logic        host_access_valid;
  logic        host_access_write;
  logic [9:0]  host_access_addr;
  logic [31:0] host_access_wdata;
  logic        host_access_done;
  logic        host_access_error;
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_irq;

  menard_ahb_slave u_ahb_slave (
    .clk          (hclk),
    .rst_n        (host_reset_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .access_valid (host_access_valid),
    .access_write (host_access_write),
    .access_addr  (host_access_addr),
    .access_wdata (host_access_wdata),
    .access_done  (host_access_done),
    .access_error (host_access_error)
  );

  menard_bridge_host u_bridge_host (
    .clk            (hclk),
    .rst_n          (host_reset_n),
    .access_valid   (host_access_valid),
    .access_write   (host_access_write),
    .access_addr    (host_access_addr),
    .access_wdata   (host_access_wdata),
    .access_done    (host_access_done),
    .access_error   (host_access_error),
    .access_rdata   (hrdata),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .core_reset_n   (core_reset_n),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  menard_sync u_irq_sync (
    .clk      (hclk),
    .rst_n    (host_reset_n),
    .data_in  (core_irq),
    .data_out (irq)
  );

  // Core side of the bridge, registers and sequencer
  logic             core_access_valid;
  logic             core_access_write;
  logic [9:0]       core_access_addr;
  logic [31:0]      core_access_wdata;
  logic             core_access_error;
  logic [31:0]      core_access_rdata;
  logic             start_request;
  logic             stop_request;
  logic [15:0]      frame_count;
  logic [15:0]      key_interval;
  logic             busy;
  logic             stopping;
  logic             done_event;
  logic             frame_event;
  logic             cfg_valid;
  logic [4:0]       cfg_addr;
  logic [23:0]      cfg_data;
  logic             ctl_start;
  logic             ctl_hold;
  logic             ctl_limit_en;
  logic [15:0]      ctl_limit;
  logic [3:0]       lane_held;
  logic [3:0][15:0] lane_started;
  logic [3:0][15:0] lane_completed;
  logic [10:0]      buffer_level;

  menard_bridge_core u_bridge_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (request),
    .host_reset_n   (host_reset_n),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .access_valid   (core_access_valid),
    .access_write   (core_access_write),
    .access_addr    (core_access_addr),
    .access_wdata   (core_access_wdata),
    .access_error   (core_access_error),
    .access_rdata   (core_access_rdata)
  );

  menard_regfile u_regfile (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .access_valid  (core_access_valid),
    .access_write  (core_access_write),
    .access_addr   (core_access_addr),
    .access_wdata  (core_access_wdata),
    .access_rdata  (core_access_rdata),
    .access_error  (core_access_error),
    .start_request (start_request),
    .stop_request  (stop_request),
    .frame_count   (frame_count),
    .busy          (busy),
    .stopping      (stopping),
    .done_event    (done_event),
    .frame_event   (frame_event),
    .lane_held     (lane_held),
    .lane_frames   (lane_completed),
    .buffer_level  (buffer_level),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .key_interval  (key_interval),
    .irq           (core_irq)
  );

  menard_sequencer #(
    .HOLD_WAIT (HOLD_WAIT)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .start_request  (start_request),
    .stop_request   (stop_request),
    .frame_count    (frame_count),
    .lane_held      (lane_held),
    .lane_started   (lane_started),
    .lane_completed (lane_completed),
    .ctl_start      (ctl_start),
    .ctl_hold       (ctl_hold),
    .ctl_limit_en   (ctl_limit_en),
    .ctl_limit      (ctl_limit),
    .busy           (busy),
    .stopping       (stopping),
    .done_event     (done_event),
    .frame_event    (frame_event)
  );

  // Strip links, one a lane
  logic [3:0]       merger_code_ready;
  logic [3:0][31:0] merger_code_data;
  logic [3:0]       merger_code_valid;
  logic [3:0]       merger_code_last;

  logic [3:0]       lane_code_ready;
  logic [3:0]       lane_cfg_valid;
  logic [3:0][4:0]  lane_cfg_addr;
  logic [3:0][23:0] lane_cfg_data;
  logic [3:0]       lane_ctl_start;
  logic [3:0]       lane_ctl_hold;
  logic [3:0]       lane_ctl_limit_en;
  logic [3:0][15:0] lane_ctl_limit;
  logic [3:0][31:0] lane_code_data;
  logic [3:0]       lane_code_valid;
  logic [3:0]       lane_code_last;
  logic [3:0][15:0] lane_sts_frames;
  logic [3:0]       lane_sts_held;

  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    menard_lane_link #(
      .STAGES (LINK_STAGES)
    ) u_link (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .code_ready_in   (merger_code_ready[lane]),
      .cfg_valid_in    (cfg_valid),
      .cfg_addr_in     (cfg_addr),
      .cfg_data_in     (cfg_data),
      .ctl_start_in    (ctl_start),
      .ctl_hold_in     (ctl_hold),
      .ctl_limit_en_in (ctl_limit_en),
      .ctl_limit_in    (ctl_limit),
      .code_data_out   (merger_code_data[lane]),
      .code_valid_out  (merger_code_valid[lane]),
      .code_last_out   (merger_code_last[lane]),
      .sts_frames_out  (lane_started[lane]),
      .sts_held_out    (lane_held[lane]),
      .code_ready      (lane_code_ready[lane]),
      .cfg_valid       (lane_cfg_valid[lane]),
      .cfg_addr        (lane_cfg_addr[lane]),
      .cfg_data        (lane_cfg_data[lane]),
      .ctl_start       (lane_ctl_start[lane]),
      .ctl_hold        (lane_ctl_hold[lane]),
      .ctl_limit_en    (lane_ctl_limit_en[lane]),
      .ctl_limit       (lane_ctl_limit[lane]),
      .code_data       (lane_code_data[lane]),
      .code_valid      (lane_code_valid[lane]),
      .code_last       (lane_code_last[lane]),
      .sts_frames      (lane_sts_frames[lane]),
      .sts_held        (lane_sts_held[lane])
    );
  end

  // Lanes, west to east, with scan chains running through them in order
  logic [3:0] lane0_scan_out;
  logic [3:0] lane1_scan_out;
  logic [3:0] lane2_scan_out;
  logic [3:0] lane3_scan_out;

  menard_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane0_scan_out),
    .lane_id      (2'd0),
    .pix_data     (pix_data[7:0]),
    .pix_valid    (pix_valid[0]),
    .pix_ready    (pix_ready[0]),
    .code_data    (lane_code_data[0]),
    .code_valid   (lane_code_valid[0]),
    .code_last    (lane_code_last[0]),
    .code_ready   (lane_code_ready[0]),
    .cfg_valid    (lane_cfg_valid[0]),
    .cfg_addr     (lane_cfg_addr[0]),
    .cfg_data     (lane_cfg_data[0]),
    .ctl_start    (lane_ctl_start[0]),
    .ctl_hold     (lane_ctl_hold[0]),
    .ctl_limit_en (lane_ctl_limit_en[0]),
    .ctl_limit    (lane_ctl_limit[0]),
    .sts_frames   (lane_sts_frames[0]),
    .sts_held     (lane_sts_held[0])
  );

  menard_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (lane0_scan_out),
    .scan_out     (lane1_scan_out),
    .lane_id      (2'd1),
    .pix_data     (pix_data[15:8]),
    .pix_valid    (pix_valid[1]),
    .pix_ready    (pix_ready[1]),
    .code_data    (lane_code_data[1]),
    .code_valid   (lane_code_valid[1]),
    .code_last    (lane_code_last[1]),
    .code_ready   (lane_code_ready[1]),
    .cfg_valid    (lane_cfg_valid[1]),
    .cfg_addr     (lane_cfg_addr[1]),
    .cfg_data     (lane_cfg_data[1]),
    .ctl_start    (lane_ctl_start[1]),
    .ctl_hold     (lane_ctl_hold[1]),
    .ctl_limit_en (lane_ctl_limit_en[1]),
    .ctl_limit    (lane_ctl_limit[1]),
    .sts_frames   (lane_sts_frames[1]),
    .sts_held     (lane_sts_held[1])
  );

  menard_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (lane1_scan_out),
    .scan_out     (lane2_scan_out),
    .lane_id      (2'd2),
    .pix_data     (pix_data[23:16]),
    .pix_valid    (pix_valid[2]),
    .pix_ready    (pix_ready[2]),
    .code_data    (lane_code_data[2]),
    .code_valid   (lane_code_valid[2]),
    .code_last    (lane_code_last[2]),
    .code_ready   (lane_code_ready[2]),
    .cfg_valid    (lane_cfg_valid[2]),
    .cfg_addr     (lane_cfg_addr[2]),
    .cfg_data     (lane_cfg_data[2]),
    .ctl_start    (lane_ctl_start[2]),
    .ctl_hold     (lane_ctl_hold[2]),
    .ctl_limit_en (lane_ctl_limit_en[2]),
    .ctl_limit    (lane_ctl_limit[2]),
    .sts_frames   (lane_sts_frames[2]),
    .sts_held     (lane_sts_held[2])
  );

  menard_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (lane2_scan_out),
    .scan_out     (lane3_scan_out),
    .lane_id      (2'd3),
    .pix_data     (pix_data[31:24]),
    .pix_valid    (pix_valid[3]),
    .pix_ready    (pix_ready[3]),
    .code_data    (lane_code_data[3]),
    .code_valid   (lane_code_valid[3]),
    .code_last    (lane_code_last[3]),
    .code_ready   (lane_code_ready[3]),
    .cfg_valid    (lane_cfg_valid[3]),
    .cfg_addr     (lane_cfg_addr[3]),
    .cfg_data     (lane_cfg_data[3]),
    .ctl_start    (lane_ctl_start[3]),
    .ctl_hold     (lane_ctl_hold[3]),
    .ctl_limit_en (lane_ctl_limit_en[3]),
    .ctl_limit    (lane_ctl_limit[3]),
    .sts_frames   (lane_sts_frames[3]),
    .sts_held     (lane_sts_held[3])
  );

  // Top chains are stitched by the flow
  assign scan_out = 5'd0;

  // Merge, buffer and drain
  logic        read_request;
  logic [1:0]  write_count;
  logic [31:0] write_data0;
  logic [31:0] write_data1;
  logic        read_valid;
  logic [31:0] read_data;

  menard_merger #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .SKID       (SKID)
  ) u_merger (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .restart      (ctl_start),
    .key_interval (key_interval),
    .code_valid   (merger_code_valid),
    .code_last    (merger_code_last),
    .code_data    (merger_code_data),
    .code_ready   (merger_code_ready),
    .read_issued  (read_request),
    .write_count  (write_count),
    .write_data0  (write_data0),
    .write_data1  (write_data1),
    .lane_frames  (lane_completed)
  );

  menard_buffer u_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .write_count  (write_count),
    .write_data0  (write_data0),
    .write_data1  (write_data1),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .level        (buffer_level)
  );

  menard_drain u_drain (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .level        (buffer_level),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready)
  );

endmodule

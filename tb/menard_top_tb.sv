// Top-level testbench

module menard_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int FRAME_PIXELS = 4096;
  localparam int MAX_FRAMES = 12;
  localparam int MAX_PIXELS = MAX_FRAMES * FRAME_PIXELS;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_TRANSFERS = 16;
  localparam real HCLK_HALF_NS = 10.007;
  localparam real RESET_NS = 80.0;
  localparam int FRAME_LIMIT = 5200;
  localparam int PAIR_PAUSE_PIXEL = 3328;
  localparam int PAIR_SENT_WORDS = 7;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAME_COUNT = 12'h008;
  localparam logic [11:0] KEY_INTERVAL = 12'h00C;
  localparam logic [11:0] CENTER_X = 12'h010;
  localparam logic [11:0] CENTER_Y = 12'h014;
  localparam logic [11:0] RADIUS_SQ = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h050;
  localparam logic [11:0] IRQ_STATUS = 12'h054;
  localparam logic [11:0] LANE_FRAMES = 12'h060;
  localparam logic [11:0] BUFFER_LEVEL = 12'h070;
  localparam logic [11:0] ID = 12'h07C;
  localparam logic [31:0] ID_VALUE = 32'h4D43_0100;

  // Clocks and resets
  real period_ns = 8.5;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;
  longint hclk_cycle = 0;
  int core_reset_cycles = 0;
  int host_reset_cycles = 0;

  // Top ports
  logic [31:0] pix_data;
  logic [3:0] pix_valid;
  logic [3:0] pix_ready;
  logic [31:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [4:0] scan_out;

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
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned random_state = 32'h2468_ACE1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The calling process runs on to its next wait after $finish, so the verdict is also kept in a flag
  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endtask

  // Generate clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The AHB clock runs 0.07% slow of 20 ns, so its phase against core_clk drifts through every value.
  initial begin
    #3.3;
    forever begin
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  // Count cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
  end

  longint last_reset_hclk = 0;
  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    host_reset_cycles <= hresetn ? 0 : host_reset_cycles + 1;
    if (!hresetn || !core_rst_n) begin
      last_reset_hclk <= hclk_cycle;
    end
  end

  // Case data

  localparam int PREV_CLASSES = 3;
  localparam string CASES_DIR = "tests/cases/";
  logic [7:0] class_words [1];
  logic [43:0] config_words [MAX_CONFIG];
  logic [8:0] pixel_file [MAX_PIXELS];
  logic [35:0] expect_file [MAX_WORDS];
  logic [7:0] pixels [LANES][MAX_PIXELS];
  logic [32:0] expect_words [LANES][MAX_WORDS];
  int frame_word_end [LANES][MAX_FRAMES];
  string case_name = "";
  int config_count = 0;
  int case_frames = 0;
  int case_key = 0;

  task automatic load_case(input string name);
    string directory = {CASES_DIR, name, "/"};
    case_name = name;
    config_count = 0;
    case_frames = 0;
    case_key = 0;

    // Refuse a case of the other class function
    class_words[0] = '1;
    $readmemh({directory, "classes.hex"}, class_words);
    if (class_words[0] === '1) begin
      fail({"no previous-frame class count in ", directory, "classes.hex"});
    end else if (int'(class_words[0]) != PREV_CLASSES) begin
      fail($sformatf("case %s was written for %0d previous-frame classes, the bench codes %0d",
                     name, class_words[0], PREV_CLASSES));
    end

    // Read configuration
    for (int i = 0; i < MAX_CONFIG; i++) begin
      config_words[i] = '1;
    end
    $readmemh({directory, "config.hex"}, config_words);
    while (config_count < MAX_CONFIG && config_words[config_count] !== '1) begin
      if (config_words[config_count][43:32] == FRAME_COUNT) begin
        case_frames = int'(config_words[config_count][15:0]);
      end
      if (config_words[config_count][43:32] == KEY_INTERVAL) begin
        case_key = int'(config_words[config_count][15:0]);
      end
      config_count++;
    end
    if (config_count == 0) begin
      fail({"no configuration in ", directory});
    end
    if (case_frames == 0 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s has %0d frames, 1 to %0d supported", name, case_frames, MAX_FRAMES));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int words = 0;
      int frames = 0;

      // Read pixels
      for (int i = 0; i < MAX_PIXELS; i++) begin
        pixel_file[i] = 9'h100;
      end
      $readmemh($sformatf("%spixels_lane%0d.hex", directory, lane), pixel_file);
      for (int i = 0; i < case_frames * FRAME_PIXELS; i++) begin
        if (pixel_file[i][8]) begin
          fail($sformatf("pixels of lane %0d in case %s end at %0d", lane, name, i));
        end
        pixels[lane][i] = pixel_file[i][7:0];
      end

      // Read expected words
      for (int i = 0; i < MAX_WORDS; i++) begin
        expect_file[i] = 36'hF_0000_0000;
      end
      $readmemh($sformatf("%sexpect_lane%0d.hex", directory, lane), expect_file);
      while (words < MAX_WORDS && expect_file[words][35:33] == 3'd0) begin
        expect_words[lane][words] = expect_file[words][32:0];
        words++;
        if (expect_file[words - 1][32]) begin
          if (frames < MAX_FRAMES) begin
            frame_word_end[lane][frames] = words;
          end
          frames++;
        end
      end
      if (frames != case_frames) begin
        fail($sformatf("expectation of lane %0d in case %s holds %0d frames, not %0d", lane, name, frames, case_frames));
      end
    end
    $display("case %s: %0d frames, K = %0d, %0d classes, lane words %0d %0d %0d %0d", name, case_frames, case_key,
             PREV_CLASSES, frame_word_end[0][case_frames - 1], frame_word_end[1][case_frames - 1],
             frame_word_end[2][case_frames - 1], frame_word_end[3][case_frames - 1]);
  endtask

  // Pixel sources

  logic [7:0] source_data [LANES];
  logic [3:0] source_valid = 4'd0;
  bit [3:0] source_on = 4'hF;
  bit [3:0] source_restart = 4'd0;
  int gap_percent = 0;
  longint offer_limit [LANES];
  longint accept_limit [LANES];
  longint accepted [LANES];
  int frames_started [LANES];
  longint frame_start [LANES][MAX_FRAMES + 2];
  longint stall_cycles [LANES];
  longint stall_run [LANES];
  longint nonzero_pixels [LANES];

  assign pix_valid = source_valid;
  assign pix_data = {source_data[3], source_data[2], source_data[1], source_data[0]};

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_data[lane] = 8'd0;
      offer_limit[lane] = MAX_PIXELS;
      accept_limit[lane] = 0;
      accepted[lane] = 0;
      frames_started[lane] = 0;
      stall_cycles[lane] = 0;
      stall_run[lane] = 0;
      nonzero_pixels[lane] = 0;
    end
  end

  function automatic logic [7:0] pixel_at(input int lane, input longint index);
    if (index < longint'(case_frames) * FRAME_PIXELS) begin
      return pixels[lane][index];
    end
    return 8'd0;
  endfunction

  // Drive pixel sources
  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (source_restart[lane]) begin
        accepted[lane] = 0;
        frames_started[lane] = 0;
        stall_cycles[lane] = 0;
        nonzero_pixels[lane] = 0;
        source_restart[lane] = 1'b0;
        source_valid[lane] <= 1'b0;
        continue;
      end

      // Count consecutive stalled cycles
      if (source_valid[lane] && !pix_ready[lane]) begin
        stall_run[lane]++;
      end else begin
        stall_run[lane] = 0;
      end

      // Count accepted pixels
      if (source_valid[lane] && pix_ready[lane]) begin
        if (accepted[lane] % FRAME_PIXELS == 0) begin
          if (frames_started[lane] < MAX_FRAMES + 2) begin
            frame_start[lane][frames_started[lane]] = cycle;
          end
          $display("lane %0d frame %0d: first pixel accepted at cycle %0d", lane, frames_started[lane], cycle);
          frames_started[lane]++;
        end
        if (source_data[lane] != 8'd0) begin
          nonzero_pixels[lane]++;
        end
        accepted[lane]++;
        if (accepted[lane] > accept_limit[lane]) begin
          fail($sformatf("lane %0d accepted pixel %0d, limit %0d (0 before START)", lane, accepted[lane] - 1, accept_limit[lane]));
        end
      end else if (source_valid[lane] && accepted[lane] > 0 && accepted[lane] < accept_limit[lane]) begin
        stall_cycles[lane]++;
      end

      // Offer next pixel
      if (!(source_valid[lane] && !pix_ready[lane])) begin
        if (source_on[lane] && accepted[lane] < offer_limit[lane]
            && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
          source_valid[lane] <= 1'b1;
          source_data[lane] <= pixel_at(lane, accepted[lane]);
        end else begin
          source_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // Serializer side and packet checker

  typedef enum int {READY_ALWAYS, READY_PHASES, READY_HELD_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_low_left = 0;
  int long_stall_period = 0;
  int long_stall_length = 0;
  int phase_target = 0;
  bit phase_stalled = 1'b0;
  int phase_sweep = 0;

  bit checker_on = 1'b0;
  bit checker_restart = 1'b0;
  int packet_position = 0;
  int packet_length = 0;
  int packet_lane = 0;
  bit packet_last = 1'b0;
  bit packet_key = 1'b0;
  logic [31:0] packet_crc = 32'd0;
  int lane_word [LANES];
  int lane_frames_out [LANES];
  int lane_expected_words [LANES];
  longint words_out = 0;
  longint packets_out = 0;
  int acq_key = 0;

  // Lane and first word index of every packet since START
  int header_lanes [$];
  longint header_starts [$];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = 0;
      lane_frames_out[lane] = 0;
      lane_expected_words[lane] = 0;
    end
  end

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value = crc ^ word;
    for (int i = 0; i < 32; i++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return value;
  endfunction

  function automatic bit key_frame(input int frame, input int interval);
    if (frame == 0) begin
      return 1'b1;
    end
    return interval != 0 && frame % interval == 0;
  endfunction

  // Check packets
  always @(posedge core_clk) begin
    if (checker_restart) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_word[lane] = 0;
        lane_frames_out[lane] = 0;
      end
      header_lanes.delete();
      header_starts.delete();
      packet_position = 0;
      checker_restart = 1'b0;
    end

    // Drop a partial packet at a core reset
    if (!core_rst_n) begin
      packet_position = 0;
    end else if (out_valid && out_ready) begin
      logic [31:0] word;
      word = out_data;
      words_out++;
      if (!checker_on) begin
        fail($sformatf("output word %08h while no acquisition is checked", word));
      end
      if (packet_position == 0) begin
        int frame;
        packet_lane = int'(word[31:30]);
        packet_last = word[29];
        packet_key = word[28];
        packet_length = int'(word[23:16]);
        frame = int'(word[15:0]);
        if (word[27:24] != 4'd0 || packet_length == 0) begin
          fail($sformatf("bad header %08h", word));
        end
        if (frame != (lane_frames_out[packet_lane] & 16'hFFFF)) begin
          fail($sformatf("header %08h: lane %0d frame %0d, expected frame %0d", word, packet_lane, frame,
                         lane_frames_out[packet_lane]));
        end
        if (packet_key != key_frame(lane_frames_out[packet_lane], acq_key)) begin
          fail($sformatf("header %08h: key flag %0b for frame %0d with K = %0d", word, packet_key, frame, acq_key));
        end
        header_lanes.push_back(packet_lane);
        header_starts.push_back(words_out - 1);
        packet_crc = crc32_word(32'hFFFF_FFFF, word);
        packet_position = 1;
      end else if (packet_position <= packet_length) begin
        int index;
        logic [32:0] expected;
        index = lane_word[packet_lane];
        if (index >= lane_expected_words[packet_lane]) begin
          fail($sformatf("lane %0d: payload word %08h beyond the %0d expected words", packet_lane, word,
                         lane_expected_words[packet_lane]));
        end
        expected = expect_words[packet_lane][index];
        if (word != expected[31:0]) begin
          fail($sformatf("lane %0d frame %0d word %0d: got %08h, expected %08h", packet_lane,
                         lane_frames_out[packet_lane], index, word, expected[31:0]));
        end
        if (expected[32] && !(packet_last && packet_position == packet_length)) begin
          fail($sformatf("lane %0d frame %0d: last word %0d is not the end of a packet with the last flag",
                         packet_lane, lane_frames_out[packet_lane], index));
        end
        if (packet_last && packet_position == packet_length && !expected[32]) begin
          fail($sformatf("lane %0d frame %0d: packet with the last flag ends at word %0d, which is not the last",
                         packet_lane, lane_frames_out[packet_lane], index));
        end
        packet_crc = crc32_word(packet_crc, word);
        lane_word[packet_lane]++;
        if (expected[32]) begin
          $display("lane %0d frame %0d: %0d words out, cycle %0d", packet_lane, lane_frames_out[packet_lane],
                   lane_word[packet_lane], cycle);
          lane_frames_out[packet_lane]++;
        end
        packet_position++;
      end else begin
        if (word != ~packet_crc) begin
          fail($sformatf("lane %0d: CRC %08h, expected %08h", packet_lane, word, ~packet_crc));
        end
        packets_out++;
        packet_position = 0;
        phase_stalled = 1'b0;
        phase_sweep++;
      end
    end

    // Drive out_ready
    if (ready_mode == READY_ALWAYS) begin
      out_ready <= 1'b1;
    end else if (ready_mode == READY_HELD_LOW) begin
      out_ready <= 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      out_ready <= next_random() % 100 < ready_percent;
    end else begin
      int target;
      target = phase_sweep % 10;
      if (packet_position > 0 && target > packet_length + 1) begin
        target = packet_length + 1;
      end
      if (ready_low_left > 0) begin
        ready_low_left--;
        out_ready <= 1'b0;
      end else if (long_stall_period > 0 && cycle % long_stall_period == 0) begin
        ready_low_left = long_stall_length;
        $display("serializer stalls for %0d cycles at cycle %0d", long_stall_length, cycle);
        out_ready <= 1'b0;
      end else if (!phase_stalled && packet_position == target && (target == 0 || packet_position > 0)) begin
        phase_stalled = 1'b1;
        ready_low_left = int'(next_random() % 4);
        out_ready <= 1'b0;
      end else begin
        out_ready <= next_random() % 100 >= 5;
      end
    end
  end

  // AHB-Lite master and bus

  logic our_data_phase = 1'b0;
  logic our_idle_phase = 1'b0;
  logic error_first = 1'b0;
  int other_wait_left = 0;
  int other_wait = 3;

  assign hready = our_data_phase ? hreadyout : (other_wait_left == 0);

  // Track data phases
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      our_data_phase <= 1'b0;
      our_idle_phase <= 1'b0;
      other_wait_left <= 0;
    end else if (hready) begin
      our_data_phase <= hsel;
      our_idle_phase <= hsel && !htrans[1];
      other_wait_left <= (!hsel && htrans[1]) ? other_wait : 0;
    end else if (other_wait_left > 0) begin
      other_wait_left <= other_wait_left - 1;
    end
  end

  // Print bus cycles on request
  bit bus_trace = 1'b0;
  always @(posedge hclk) begin
    if (bus_trace) begin
      $display("%0t hclk %0d: hresetn %0b hsel %0b htrans %0d haddr %03h hwrite %0b hsize %0d hwdata %08h | hready %0b hreadyout %0b hresp %0b hrdata %08h",
               $realtime, hclk_cycle, hresetn, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
    end
  end

  // Check the two-cycle ERROR response
  always @(posedge hclk) begin
    if (hresetn && host_reset_cycles == 0) begin
      if (error_first && !(hresp && hreadyout)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (!error_first && hresp && hreadyout && our_data_phase) begin
        fail("ERROR response without its first cycle");
      end
    end
    error_first <= hresetn && our_data_phase && hresp && !hreadyout;
  end

  a_host_reset_outputs: assert property (@(posedge hclk) (!hresetn && host_reset_cycles >= 1) |-> (hreadyout && !hresp && !irq))
    else fail("hreadyout low, hresp high or irq high during hresetn");
  a_idle_okay: assert property (@(posedge hclk) disable iff (!hresetn) our_idle_phase |-> (hreadyout && !hresp))
    else fail("IDLE or BUSY transfer not answered by a zero-wait OKAY");
  a_core_reset_outputs: assert property (@(posedge core_clk) (!core_rst_n && core_reset_cycles >= 1) |-> (pix_ready == 4'd0 && !out_valid))
    else fail("pix_ready or out_valid high during core reset");
  a_out_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n) (out_valid && !out_ready) |=> (out_valid && $stable(out_data)))
    else fail("out_valid or out_data changed while out_ready was low");

  // Transfer list
  int xfer_count = 0;
  bit xfer_write [MAX_TRANSFERS];
  bit xfer_other [MAX_TRANSFERS];
  logic [1:0] xfer_lead [MAX_TRANSFERS];
  logic [11:0] xfer_addr [MAX_TRANSFERS];
  logic [31:0] xfer_wdata [MAX_TRANSFERS];
  logic [2:0] xfer_size [MAX_TRANSFERS];
  logic [31:0] xfer_rdata [MAX_TRANSFERS];
  bit xfer_error [MAX_TRANSFERS];
  bit xfer_done [MAX_TRANSFERS];
  int xfer_waits [MAX_TRANSFERS];
  bit xfer_aborted = 1'b0;
  bit ahb_busy = 1'b0;
  longint xfer_start_cycle = 0;
  longint xfer_end_cycle = 0;

  task automatic clear_transfers();
    xfer_count = 0;
  endtask

  // A lead of 1 or 3 puts an IDLE or BUSY cycle with hsel high before the transfer
  task automatic add_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [2:0] size = 3'd2, input bit other = 1'b0, input logic [1:0] lead = 2'b00);
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = data;
    xfer_size[xfer_count] = size;
    xfer_other[xfer_count] = other;
    xfer_lead[xfer_count] = lead;
    xfer_done[xfer_count] = 1'b0;
    xfer_waits[xfer_count] = 0;
    xfer_error[xfer_count] = 1'b0;
    xfer_rdata[xfer_count] = 32'd0;
    xfer_count++;
  endtask

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  task automatic present(input int index, inout bit lead_done);
    if (xfer_lead[index] != 2'b00 && !lead_done) begin
      hsel <= 1'b1;
      htrans <= xfer_lead[index] == 2'b11 ? 2'b01 : 2'b00;
      haddr <= xfer_addr[index];
      hwrite <= 1'b0;
      lead_done = 1'b1;
    end else begin
      hsel <= !xfer_other[index];
      htrans <= 2'b10;
      haddr <= xfer_addr[index];
      hwrite <= xfer_write[index];
      hsize <= xfer_size[index];
    end
  endtask

  // Run the transfer list, pipelined; with immediate set the first address phase starts now, not at the next edge
  task automatic run_transfers(input bit immediate = 1'b0);
    int next = 0;
    int presented = -1;
    int data = -1;
    int stall = 0;
    bit lead_done = 1'b0;

    bit leading;

    xfer_aborted = 1'b0;
    if (!immediate) begin
      @(posedge hclk);
      #1;
    end
    xfer_start_cycle = hclk_cycle;
    leading = xfer_lead[next] != 2'b00;
    present(next, lead_done);
    presented = leading ? -1 : next;

    forever begin
      bit sampled_hready;
      bit sampled_hresp;
      logic [31:0] sampled_hrdata;

      // Sample at the edge and drive 1 ns later, clear of the clocked logic of this edge
      @(posedge hclk);
      sampled_hready = hready;
      sampled_hresp = hresp;
      sampled_hrdata = hrdata;
      #1;
      if (!hresetn) begin
        drive_idle();
        xfer_aborted = 1'b1;
        break;
      end

      // Wait states
      if (!sampled_hready) begin
        if (data >= 0 && sampled_hresp && presented >= 0) begin
          htrans <= 2'b00;
          hsel <= 1'b0;
          presented = -1;
        end
        stall++;
        if (data >= 0) begin
          xfer_waits[data]++;
        end
        if (stall > 2000) begin
          fail($sformatf("hready low for 2000 hclk cycles, address %03h", xfer_addr[data >= 0 ? data : 0]));
        end
        continue;
      end
      stall = 0;

      // Complete data phase; 16 wait states at most, plus the first ERROR cycle, away from resets
      if (data >= 0) begin
        xfer_rdata[data] = sampled_hrdata;
        xfer_error[data] = sampled_hresp;
        xfer_done[data] = 1'b1;
        if (xfer_waits[data] > 17 && hclk_cycle - last_reset_hclk > 64) begin
          fail($sformatf("transfer to %03h took %0d wait cycles", xfer_addr[data], xfer_waits[data]));
        end
        data = -1;
      end

      // Take address phase
      if (presented >= 0) begin
        data = presented;
        hwdata <= xfer_wdata[presented];
        next = presented + 1;
        presented = -1;
        lead_done = 1'b0;
      end

      // Present next address phase
      if (next < xfer_count) begin
        leading = xfer_lead[next] != 2'b00 && !lead_done;
        present(next, lead_done);
        presented = leading ? -1 : next;
      end else begin
        drive_idle();
      end
      if (next >= xfer_count && data < 0 && presented < 0) begin
        break;
      end
    end
    xfer_end_cycle = hclk_cycle;
  endtask

  // Serialize the host poller and the main sequence on the bus
  task automatic acquire_bus();
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic release_bus();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value, output bit error);
    acquire_bus();
    clear_transfers();
    add_transfer(1'b0, addr, 32'd0);
    run_transfers();
    value = xfer_rdata[0];
    error = xfer_error[0] || xfer_aborted;
    release_bus();
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value, output bit error);
    acquire_bus();
    clear_transfers();
    add_transfer(1'b1, addr, value);
    run_transfers();
    error = xfer_error[0] || xfer_aborted;
    release_bus();
  endtask

  task automatic run_list(input bit immediate = 1'b0);
    acquire_bus();
    run_transfers(immediate);
    release_bus();
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    ahb_read(addr, value, error);
    if (error) begin
      fail($sformatf("read of %03h answered with ERROR", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_okay(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] value);
    bit error;
    ahb_write(addr, value, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h answered with ERROR", value, addr));
    end
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] value, input string what);
    bit error;
    ahb_write(addr, value, error);
    if (!error) begin
      fail($sformatf("%s: write of %08h to %03h answered OKAY, expected ERROR", what, value, addr));
    end
  endtask

  task automatic read_error(input logic [11:0] addr, input string what);
    logic [31:0] value;
    bit error;
    ahb_read(addr, value, error);
    if (!error) begin
      fail($sformatf("%s: read of %03h answered OKAY, expected ERROR", what, addr));
    end
  endtask

  // Registers

  localparam int REGISTERS = 26;

  function automatic logic [11:0] register_address(input int index);
    if (index < 6) begin
      return 12'(4 * index);
    end else if (index < 17) begin
      return RADIUS_SQ + 12'(4 * (index - 6));
    end else if (index == 17) begin
      return IRQ_ENABLE;
    end else if (index == 18) begin
      return IRQ_STATUS;
    end else if (index < 23) begin
      return LANE_FRAMES + 12'(4 * (index - 19));
    end else if (index == 23) begin
      return BUFFER_LEVEL;
    end else if (index == 24) begin
      return ID;
    end
    return 12'hFFF;
  endfunction

  // Writable bits; zero for read-only registers
  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    case (addr)
      FRAME_COUNT, KEY_INTERVAL: return 32'h0000_FFFF;
      CENTER_X, CENTER_Y: return 32'h0000_0FFF;
      IRQ_ENABLE: return 32'h0000_0003;
      default: begin
        if (addr >= RADIUS_SQ && addr <= RADIUS_SQ + 12'h028) begin
          return 32'h00FF_FFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  // FRAME_COUNT refuses values above 32,768, so its pattern keeps bit 15 and above clear
  function automatic logic [31:0] pattern_value(input logic [31:0] pattern, input int index);
    logic [31:0] value = pattern ^ 32'(index);
    return register_address(index) == FRAME_COUNT ? value & 32'h0000_7FFF : value;
  endfunction

  function automatic bit configuration_register(input logic [11:0] addr);
    return addr == FRAME_COUNT || addr == KEY_INTERVAL || addr == CENTER_X || addr == CENTER_Y
           || (addr >= RADIUS_SQ && addr <= RADIUS_SQ + 12'h028);
  endfunction

  task automatic check_reset_values(input string what);
    for (int index = 0; index < 25; index++) begin
      logic [11:0] addr = register_address(index);
      expect_read(addr, addr == ID ? ID_VALUE : 32'd0, what);
    end
    $display("%s: every register reads its reset value", what);
  endtask

  // Acquisition tasks

  int acq_frames = 0;

  task automatic configure_case(input int frames_override = -1, input bit skip_zero = 1'b0);
    for (int i = 0; i < config_count; i++) begin
      logic [31:0] value = config_words[i][31:0];
      if (config_words[i][43:32] == FRAME_COUNT && frames_override >= 0) begin
        value = 32'(frames_override);
      end
      if (skip_zero && value == 32'd0) begin
        continue;
      end
      write_okay(config_words[i][43:32], value);
    end
    $display("configured case %s", case_name);
  endtask

  task automatic set_expected_frames(input int frames);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_expected_words[lane] = frames == 0 ? 0 : frame_word_end[lane][frames - 1];
    end
  endtask

  // Restart sources and checker, then write START
  task automatic start_acquisition(input int frames, input int key, input bit [3:0] lanes_on = 4'hF,
                                   input logic [31:0] control = 32'h1);
    @(negedge core_clk);
    source_restart = 4'hF;
    checker_restart = 1'b1;
    @(negedge core_clk);
    acq_frames = frames;
    acq_key = key;
    checker_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      int offered = frames == 0 ? case_frames : frames + 1;
      offer_limit[lane] = longint'(offered) * FRAME_PIXELS;
      accept_limit[lane] = longint'(frames == 0 ? case_frames : frames) * FRAME_PIXELS;
    end
    set_expected_frames(frames == 0 ? case_frames : frames);
    source_on = lanes_on;
    write_okay(CTRL, control);
    $display("START: %0d frames, K = %0d, cycle %0d", frames, key, cycle);
  endtask

  function automatic bit all_words_out();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_word[lane] != lane_expected_words[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_words_out(input longint limit_cycles);
    longint begin_cycle = cycle;
    while (!all_words_out()) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > limit_cycles) begin
        fail($sformatf("words out %0d %0d %0d %0d of %0d %0d %0d %0d after %0d cycles",
                       lane_word[0], lane_word[1], lane_word[2], lane_word[3],
                       lane_expected_words[0], lane_expected_words[1], lane_expected_words[2],
                       lane_expected_words[3], limit_cycles));
      end
    end
  endtask

  // Wait for the end of an acquisition and check its status registers
  task automatic finish_acquisition(input int frames, input longint limit_cycles, input bit clear_irq = 1'b1);
    logic [31:0] value;
    int polls = 0;

    wait_words_out(limit_cycles);
    value = 32'd1;
    while (value[0]) begin
      read_okay(STATUS, value);
      polls++;
      if (polls > 200) begin
        fail("STATUS.BUSY still set after every frame arrived");
      end
    end
    if (value != 32'd0) begin
      fail($sformatf("STATUS %08h after the acquisition", value));
    end
    read_okay(IRQ_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("IRQ_STATUS %08h: DONE not set at the end of the acquisition", value));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'(frames & 16'hFFFF), "LANE_FRAMES at the end");
    end
    repeat (20) @(posedge core_clk);
    expect_read(BUFFER_LEVEL, 32'd0, "BUFFER_LEVEL after draining");
    if (clear_irq) begin
      write_okay(IRQ_STATUS, 32'h3);
      expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    end
    repeat (300) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] != longint'(frames) * FRAME_PIXELS) begin
        fail($sformatf("lane %0d accepted %0d pixels, expected %0d", lane, accepted[lane], frames * FRAME_PIXELS));
      end
    end
    $display("acquisition of %0d frames complete: %0d packets, %0d words, cycle %0d", frames, packets_out, words_out, cycle);
  endtask

  // Poll STATUS while frames arrive; once BUSY reads 0, every lane must have all its frames in the buffer
  task automatic follow_busy(input int frames, input longint limit_cycles);
    logic [31:0] value;
    longint begin_cycle = cycle;
    value = 32'd1;
    while (value[0]) begin
      repeat (20) @(posedge hclk);
      read_okay(STATUS, value);
      if (cycle - begin_cycle > limit_cycles) begin
        fail("STATUS.BUSY did not clear");
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'(frames), "LANE_FRAMES once BUSY reads 0");
    end
    $display("BUSY cleared at cycle %0d with every lane's frames in the buffer", cycle);
  endtask

  task automatic stop_checking();
    @(negedge core_clk);
    checker_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      accept_limit[lane] = accepted[lane];
    end
  endtask

  function automatic longint longest_frame(input int lane, input int first);
    longint longest = 0;
    for (int f = first; f + 1 < frames_started[lane] && f + 1 < MAX_FRAMES + 2; f++) begin
      if (frame_start[lane][f + 1] - frame_start[lane][f] > longest) begin
        longest = frame_start[lane][f + 1] - frame_start[lane][f];
      end
    end
    return longest;
  endfunction

  // Resets

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // Release hresetn just after an hclk edge, as an AHB reset controller does
  task automatic pulse_host_reset(input real length_ns);
    hresetn = 1'b0;
    #(length_ns - 0.5);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input real length_ns);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(length_ns - 0.5);
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // Runs

  task automatic report_throughput(input string figure, input bit stalls);
    longint longest = 0;
    longint total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint lane_longest = longest_frame(lane, 1);
      for (int f = 1; f + 1 < frames_started[lane]; f++) begin
        $display("lane %0d frame %0d: %0d cycles", lane, f, frame_start[lane][f + 1] - frame_start[lane][f]);
      end
      if (lane_longest > longest) begin
        longest = lane_longest;
      end
    end
    $display("FIGURE %s %0d", figure, longest);
    if (!stalls) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("FIGURE stall_cycles_lane%0d %0d", lane, stall_cycles[lane]);
      $display("FIGURE backpressure_cycles_lane%0d %0d", lane, stall_cycles[lane] - nonzero_pixels[lane]);
      total += stall_cycles[lane];
    end
    $display("FIGURE stall_cycles_total %0d", total);
  endtask

  bit poll_finished = 1'b0;
  int highest_level = 0;

  // Poll as a host would while the frames stream
  task automatic poll_host(input int interval);
    logic [31:0] value;
    poll_finished = 1'b0;
    highest_level = 0;
    while (!poll_finished) begin
      repeat (interval) @(posedge hclk);
      if (poll_finished) begin
        break;
      end
      read_okay(STATUS, value);
      read_okay(BUFFER_LEVEL, value);
      if (value > 32'd1024) begin
        fail($sformatf("BUFFER_LEVEL %0d above 1,024", value));
      end
      if (int'(value) > highest_level) begin
        highest_level = int'(value);
      end
      if (irq) begin
        read_okay(IRQ_STATUS, value);
        if (value[1]) begin
          write_okay(IRQ_STATUS, 32'h2);
        end
      end
    end
  endtask

  task automatic run_workload();
    load_case("workload");
    configure_case();
    write_okay(IRQ_ENABLE, 32'h3);
    start_acquisition(case_frames, case_key);
    fork
      poll_host(100);
    join_none
    wait_words_out(longint'(case_frames + 2) * 8000);
    poll_finished = 1'b1;
    finish_acquisition(case_frames, 4000);
    report_throughput("frame_cycles", 1'b1);
  endtask

  // Code one lit-band case and judge every frame that has a successor, the first one included
  task automatic litband_frames(input string name, inout string over);
    load_case(name);
    configure_case();
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 8000);

    for (int f = 0; f + 1 < case_frames; f++) begin
      longint frame_worst = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint span = frame_start[lane][f + 1] - frame_start[lane][f];
        $display("%s lane %0d frame %0d: %0d cycles", name, lane, f, span);
        if (span > frame_worst) begin
          frame_worst = span;
        end
      end
      $display("FIGURE %s_frame%0d_cycles %0d", name, f, frame_worst);
      if (frame_worst > FRAME_LIMIT) begin
        over = {over, $sformatf(", %s frame %0d %0d", name, f, frame_worst)};
      end
    end
  endtask

  task automatic run_litband();
    string over = "";

    litband_frames("litband", over);
    report_throughput("litband_steady_frame_cycles", 1'b0);

    // Key frames, every frame and then every second one
    litband_frames("litband_key1", over);
    litband_frames("litband_key2", over);

    if (over != "") begin
      fail($sformatf("lit-band frames over the limit of %0d cycles%s", FRAME_LIMIT, over));
    end
  endtask

  task automatic run_disk();
    longint worst = 0;

    load_case("disk");
    configure_case();
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 9000);
    for (int lane = 1; lane <= 2; lane++) begin
      longint lane_worst = longest_frame(lane, 1);
      $display("lane %0d: longest frame %0d cycles", lane, lane_worst);
      if (lane_worst > worst) begin
        worst = lane_worst;
      end
    end
    $display("FIGURE disk_frame_cycles %0d", worst);
  endtask

  task automatic run_key1();
    load_case("key1");
    configure_case();
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 8000);

    // Stop the coders across frame boundaries, then a key frame after a last pixel in ring 9
    load_case("boundary");
    configure_case();
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 8000);

    // Flush long pending runs of all-ones words at every frame end
    load_case("flush");
    configure_case();
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 8000);
  endtask

  task automatic run_counts();
    load_case("counts");
    configure_case();
    gap_percent = 3;
    ready_mode = READY_PHASES;
    long_stall_period = 7000;
    long_stall_length = 2600;
    start_acquisition(case_frames, case_key);
    fork
      poll_host(40);
    join_none
    wait_words_out(longint'(case_frames + 2) * 20000);
    poll_finished = 1'b1;
    finish_acquisition(case_frames, 4000);
    $display("%0d packets, serializer stalled at positions 0 to 9 of %0d packets", packets_out, phase_sweep);

    // Make sure that the long stalls filled the buffer and pushed back on the lanes
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d stall cycles beyond the nonzero counts", lane, stall_cycles[lane] - nonzero_pixels[lane]);
      if (stall_cycles[lane] - nonzero_pixels[lane] < 1000) begin
        fail($sformatf("lane %0d was hardly stalled, so the FIFOs never filled", lane));
      end
    end
    $display("highest BUFFER_LEVEL read: %0d", highest_level);
    if (highest_level < 1000) begin
      fail($sformatf("BUFFER_LEVEL reached only %0d during the long stalls", highest_level));
    end
  endtask

  task automatic run_single();
    logic [31:0] value;

    load_case("single");
    configure_case();
    write_okay(IRQ_ENABLE, 32'h3);

    // Run lane 2 alone to the end of its frames
    start_acquisition(case_frames, case_key, 4'b0100);
    while (lane_word[2] != lane_expected_words[2]) begin
      @(posedge core_clk);
      if (cycle > 200000) begin
        fail("lane 2 frames did not arrive");
      end
    end
    repeat (200) @(posedge core_clk);
    expect_read(LANE_FRAMES + 12'h8, 32'(case_frames), "LANE_FRAMES of lane 2 alone");
    expect_read(LANE_FRAMES, 32'd0, "LANE_FRAMES of idle lane 0");
    expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS with one lane done");
    expect_read(BUFFER_LEVEL, 32'd0, "BUFFER_LEVEL with one lane done");
    read_okay(STATUS, value);
    if (!value[0]) begin
      fail("STATUS.BUSY clear while three lanes have not started");
    end
    if (irq) begin
      fail("irq high while three lanes have not started");
    end
    $display("lane 2 alone: %0d frames checked, no interrupt", case_frames);

    // Release lanes 3, 1 and 0 in turn, so that each finishes well after the one before
    fork
      begin
        source_on[3] = 1'b1;
        repeat (2000) @(posedge core_clk);
        source_on[1] = 1'b1;
        repeat (2000) @(posedge core_clk);
        source_on[0] = 1'b1;
        $display("lanes 3, 1 and 0 released 2,000 cycles apart, lane 0 at cycle %0d", cycle);
      end
      follow_busy(case_frames, longint'(case_frames + 4) * 8000);
    join
    finish_acquisition(case_frames, longint'(case_frames + 2) * 8000);
  endtask

  function automatic bit lanes_backed_up(input longint cycles, input bit [3:0] lanes = 4'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && stall_run[lane] < cycles) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Hold the serializer off until the buffer is full and every lane has stalled for 200 cycles
  task automatic back_up_lanes(output logic [31:0] level);
    ready_mode = READY_HELD_LOW;
    while (!lanes_backed_up(200)) begin
      @(posedge core_clk);
      if (cycle > 100000) begin
        fail("lanes did not back up with the serializer held off");
      end
    end
    read_okay(BUFFER_LEVEL, level);
    $display("every lane stalled for 200 cycles at cycle %0d, BUFFER_LEVEL %0d", cycle, level);
  endtask

  task automatic run_rings();
    logic [31:0] level;

    // Carry over complete all-ones words while the lanes stop and start on code_ready
    load_case("carry");
    configure_case();
    start_acquisition(case_frames, case_key);
    back_up_lanes(level);
    ready_percent = 10;
    ready_mode = READY_RANDOM;
    finish_acquisition(case_frames, longint'(case_frames + 2) * 20000);

    // Code ring 0 in every lane, with pixel gaps and serializer stalls
    load_case("rings");
    configure_case();
    gap_percent = 10;
    ready_percent = 70;
    ready_mode = READY_RANDOM;
    start_acquisition(case_frames, case_key);
    finish_acquisition(case_frames, longint'(case_frames + 2) * 9000);
  endtask

  // Lane 2 of the pair case is too sparse to fill its FIFO, so only the other lanes back up
  task automatic wait_dense_lanes_backed_up();
    longint begin_cycle = cycle;
    while (!lanes_backed_up(200, 4'b1011)) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > 20000) begin
        fail("lanes 0, 1 and 3 did not back up with the serializer held off");
      end
    end
  endtask

  // Hold lane 2 after seven words of a frame, fill the buffer from the other lanes, then send its last two
  task automatic pair_frame_end(input int frame);
    longint base = longint'(frame) * FRAME_PIXELS;
    int sent = frame == 0 ? 0 : frame_word_end[2][frame - 1];
    longint begin_cycle = cycle;

    // Send seven words of lane 2 while the other lanes finish their last frame
    ready_mode = READY_ALWAYS;
    for (int lane = 0; lane < LANES; lane++) begin
      offer_limit[lane] = base;
    end
    offer_limit[2] = base + PAIR_PAUSE_PIXEL;
    source_on = 4'hF;
    while (accepted[2] != offer_limit[2] || lane_word[2] < sent + PAIR_SENT_WORDS) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > 20000) begin
        fail($sformatf("lane 2 took %0d pixels and delivered %0d words of frame %0d", accepted[2] - base,
                       lane_word[2] - sent, frame));
      end
    end
    repeat (100) @(posedge core_clk);
    if (lane_word[2] != sent + PAIR_SENT_WORDS) begin
      fail($sformatf("lane 2 delivered %0d words of frame %0d before pixel %0d, expected %0d", lane_word[2] - sent,
                     frame, PAIR_PAUSE_PIXEL, PAIR_SENT_WORDS));
    end

    // Fill the buffer and the other FIFOs
    ready_mode = READY_HELD_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 2) begin
        offer_limit[lane] = base + FRAME_PIXELS;
      end
    end
    wait_dense_lanes_backed_up();

    // Send the last two words of lane 2, which wait while no grant can follow
    offer_limit[2] = base + FRAME_PIXELS;
    begin_cycle = cycle;
    while (accepted[2] != offer_limit[2]) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > 20000) begin
        fail($sformatf("lane 2 did not finish frame %0d with the buffer full", frame));
      end
    end
    repeat (300) @(posedge core_clk);
    $display("lane 2 ended frame %0d in two words behind a full buffer, cycle %0d", frame, cycle);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_arbiter();
    logic [31:0] level;
    longint queued;
    int first;
    string order;

    load_case("counts");
    configure_case();
    gap_percent = 20;
    start_acquisition(case_frames, case_key);
    back_up_lanes(level);

    // Words read into the drain are not in BUFFER_LEVEL, and the drain holds five at most
    queued = words_out + longint'(level) + 5;

    // Drain at 40% so that the lanes stop and start on code_ready until the end
    ready_percent = 40;
    ready_mode = READY_RANDOM;
    wait_words_out(longint'(case_frames + 2) * 40000);
    finish_acquisition(case_frames, 4000);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d stall cycles beyond the nonzero counts", lane, stall_cycles[lane] - nonzero_pixels[lane]);
    end

    // Every lane was eligible when the packets after the queued words were granted, so they rotate in
    // lane order. The first two may still follow a grant made before every lane was backed up.
    first = -1;
    foreach (header_starts[i]) begin
      if (first < 0 && header_starts[i] >= queued) begin
        first = i;
      end
    end
    if (first < 0 || first + 5 > header_lanes.size()) begin
      fail($sformatf("only %0d packets in all after %0d queued words", header_lanes.size(), queued));
    end
    order = "";
    for (int i = first; i < first + 5; i++) begin
      order = {order, $sformatf(" %0d", header_lanes[i])};
    end
    $display("lanes of the first packets after the %0d queued words:%s", queued, order);
    for (int i = first + 1; i < first + 4; i++) begin
      if (header_lanes[i + 1] != (header_lanes[i] + 1) % LANES) begin
        fail($sformatf("packet %0d of lane %0d follows one of lane %0d with every lane eligible", i + 1,
                       header_lanes[i + 1], header_lanes[i]));
      end
    end
    $display("grants rotate in lane order with every lane eligible");

    // Stop the lanes on code_ready while pixel gaps leave empty stages in the coders
    load_case("workload");
    configure_case(3);
    gap_percent = 30;
    start_acquisition(3, case_key);
    back_up_lanes(level);
    ready_percent = 10;
    ready_mode = READY_RANDOM;
    finish_acquisition(3, 5 * 20000);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d stall cycles beyond the nonzero counts", lane, stall_cycles[lane] - nonzero_pixels[lane]);
    end

    // End every lane 2 frame in two words behind a full buffer. Nine words a frame over two passes put
    // the last word second in each of the 19 FIFO entries.
    load_case("pair");
    configure_case();
    gap_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      ready_mode = READY_ALWAYS;
      start_acquisition(case_frames, case_key, 4'h0);
      for (int frame = 0; frame < case_frames; frame++) begin
        pair_frame_end(frame);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        offer_limit[lane] = longint'(case_frames + 1) * FRAME_PIXELS;
      end
      finish_acquisition(case_frames, longint'(case_frames + 2) * 20000);
    end

    // Throttle dense rows with sparse pixels, so that the coders stop with empty stages behind suffix bins
    configure_case(1);
    gap_percent = 80;
    ready_mode = READY_HELD_LOW;
    start_acquisition(1, case_key);
    wait_dense_lanes_backed_up();
    ready_percent = 10;
    ready_mode = READY_RANDOM;
    finish_acquisition(1, 60000);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d stall cycles beyond the nonzero counts", lane, stall_cycles[lane] - nonzero_pixels[lane]);
    end
  endtask

  // Show the response of a transfer
  function automatic string describe(input int index);
    if (!xfer_done[index]) begin
      return "not completed";
    end
    return xfer_error[index] ? "ERROR" : $sformatf("OKAY %08h", xfer_rdata[index]);
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h04C, 12'h058, 12'h05C, 12'h400,
                                   12'h074, 12'h078, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    logic [31:0] frame_limits_refused [6] = '{32'h0000_8001, 32'h0000_FFFF, 32'h0001_0000, 32'h0001_7FFF,
                                              32'h8000_0000, 32'hFFFF_FFFF};

    // Check reset values
    check_reset_values("after reset");

    // Write and read back every writable register
    foreach (patterns[p]) begin
      for (int index = 2; index < 18; index++) begin
        logic [11:0] addr = register_address(index);
        write_okay(addr, pattern_value(patterns[p], index));
      end
      for (int index = 2; index < 18; index++) begin
        logic [11:0] addr = register_address(index);
        expect_read(addr, pattern_value(patterns[p], index) & register_mask(addr), "read back");
      end
    end
    $display("every writable register reads back its written bits");

    // Take the largest frame limit
    write_okay(FRAME_COUNT, 32'd32768);
    expect_read(FRAME_COUNT, 32'd32768, "FRAME_COUNT after a write of 32,768");
    $display("FRAME_COUNT 32,768 answered OKAY and reads back");

    // Refuse every larger 32-bit value
    foreach (frame_limits_refused[i]) begin
      write_error(FRAME_COUNT, frame_limits_refused[i], "FRAME_COUNT above 32,768 while stopped");
      expect_read(FRAME_COUNT, 32'd32768, $sformatf("FRAME_COUNT after the refused write of %08h", frame_limits_refused[i]));
      $display("FRAME_COUNT %08h answered ERROR, 32,768 kept", frame_limits_refused[i]);
    end

    // Leave no frame limit
    write_okay(FRAME_COUNT, 32'd0);
    expect_read(FRAME_COUNT, 32'd0, "FRAME_COUNT after a write of 0");

    // Write read-only registers
    write_okay(STATUS, 32'hFFFF_FFFF);
    write_okay(BUFFER_LEVEL, 32'hFFFF_FFFF);
    write_okay(ID, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      write_okay(LANE_FRAMES + 12'(4 * lane), 32'hFFFF_FFFF);
    end
    write_okay(CTRL, 32'h0);
    expect_read(STATUS, 32'd0, "STATUS after a write");
    expect_read(BUFFER_LEVEL, 32'd0, "BUFFER_LEVEL after a write");
    expect_read(ID, ID_VALUE, "ID after a write");
    expect_read(LANE_FRAMES + 12'hC, 32'd0, "LANE_FRAMES after a write");
    expect_read(CTRL, 32'd0, "CTRL");
    $display("read-only registers ignore writes");

    // Access unmapped addresses
    write_okay(CENTER_X, 32'h123);
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped");
      write_error(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    expect_read(CENTER_X, 32'h123, "CENTER_X after unmapped writes");
    $display("unmapped addresses answer ERROR");

    // Access with wrong size or alignment
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        clear_transfers();
        add_transfer(1'b1, CENTER_X, 32'hFFF, 3'(size));
        add_transfer(1'b0, CENTER_X, 32'd0, 3'(size));
        run_list();
        if (!xfer_error[0] || !xfer_done[0] || !xfer_error[1] || xfer_waits[0] != 1 || xfer_waits[1] != 1) begin
          fail($sformatf("hsize %0d: write %s, read %s, expected ERROR without wait states", size, describe(0), describe(1)));
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_error(CENTER_X + 12'(offset), 32'hFFF, "misaligned");
      if (xfer_waits[0] != 1) begin
        fail("misaligned write: ERROR after wait states");
      end
      read_error(CENTER_X + 12'(offset), "misaligned");
    end
    expect_read(CENTER_X, 32'h123, "CENTER_X after sub-word writes");
    $display("sub-word and misaligned accesses answer ERROR and change nothing");

    // Pipeline write and read of one address, behind another slave's wait states and IDLE and BUSY cycles
    for (int wait_states = 0; wait_states < 4; wait_states++) begin
      other_wait = wait_states;
      clear_transfers();
      add_transfer(1'b0, 12'h800, 32'd0, 3'd2, 1'b1);
      add_transfer(1'b1, CENTER_Y, 32'h0AB + 32'(wait_states));
      add_transfer(1'b0, CENTER_Y, 32'd0);
      add_transfer(1'b1, KEY_INTERVAL, 32'h77 + 32'(wait_states), 3'd2, 1'b0, 2'b01);
      add_transfer(1'b0, 12'h810, 32'd0, 3'd2, 1'b1);
      add_transfer(1'b0, KEY_INTERVAL, 32'd0, 3'd2, 1'b0, 2'b11);
      add_transfer(1'b0, CENTER_Y, 32'd0);
      run_list();
      if (xfer_error[1] || xfer_error[2] || xfer_rdata[2] != 32'h0AB + 32'(wait_states)) begin
        fail($sformatf("write then read of CENTER_Y: %s", describe(2)));
      end
      if (xfer_error[5] || xfer_rdata[5] != 32'h77 + 32'(wait_states) || xfer_rdata[6] != 32'h0AB + 32'(wait_states)) begin
        fail($sformatf("pipelined reads: KEY_INTERVAL %s, CENTER_Y %s", describe(5), describe(6)));
      end
    end
    other_wait = 3;

    // Pipeline an access behind an ERROR
    clear_transfers();
    add_transfer(1'b1, 12'h018, 32'h1);
    add_transfer(1'b1, CENTER_X, 32'h456);
    add_transfer(1'b0, CENTER_X, 32'd0);
    run_list();
    if (!xfer_error[0] || xfer_error[1] || xfer_error[2] || xfer_rdata[2] != 32'h456) begin
      fail($sformatf("access behind an ERROR: %s, %s, %s", describe(0), describe(1), describe(2)));
    end
    $display("pipelined, wait-stated, IDLE and BUSY sequences complete in order");

    // Fill the buffer with one disk frame while the serializer is held off
    load_case("disk");
    configure_case(1);
    write_okay(IRQ_ENABLE, 32'h0);
    ready_mode = READY_HELD_LOW;
    start_acquisition(1, case_key);
    value = 32'd1;
    while (value[0]) begin
      repeat (50) @(posedge hclk);
      read_okay(STATUS, value);
      if (cycle > 60000) begin
        fail("acquisition of one frame did not end with the serializer held off");
      end
    end
    read_okay(IRQ_STATUS, value);
    if (value != 32'h3) begin
      fail($sformatf("IRQ_STATUS %08h after one frame, expected DONE and FRAME", value));
    end
    repeat (8) @(posedge hclk);
    if (irq) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    read_okay(BUFFER_LEVEL, value);
    begin
      longint delivered_before = words_out;
      int total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += lane_expected_words[lane];
      end
      ready_mode = READY_ALWAYS;
      wait_words_out(20000);
      repeat (50) @(posedge core_clk);
      $display("BUFFER_LEVEL %0d with the serializer held off, %0d words then delivered (%0d payload)",
               value, words_out - delivered_before, total);
      // Words already read from the SRAMs into the drain are no longer counted, hence the small excess allowed
      if (value == 32'd0 || longint'(value) > words_out - delivered_before || longint'(value) + 8 < words_out - delivered_before) begin
        fail($sformatf("BUFFER_LEVEL %0d does not match the %0d words delivered", value, words_out - delivered_before));
      end
    end
    expect_read(BUFFER_LEVEL, 32'd0, "BUFFER_LEVEL after draining");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'd1, "LANE_FRAMES after one frame");
    end

    // Check interrupt enables and write-one-to-clear
    write_okay(IRQ_ENABLE, 32'h1);
    repeat (6) @(posedge hclk);
    if (!irq) begin
      fail("irq low with DONE set and enabled");
    end
    write_okay(IRQ_ENABLE, 32'h2);
    repeat (6) @(posedge hclk);
    if (!irq) begin
      fail("irq low with FRAME set and enabled");
    end
    write_okay(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing FRAME");
    repeat (6) @(posedge hclk);
    if (irq) begin
      fail("irq high after the enabled FRAME bit was cleared");
    end
    write_okay(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    write_okay(IRQ_ENABLE, 32'h3);
    repeat (6) @(posedge hclk);
    if (!irq) begin
      fail("irq low with DONE set and enabled");
    end
    write_okay(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    repeat (6) @(posedge hclk);
    if (irq) begin
      fail("irq high with IRQ_STATUS clear");
    end
    $display("IRQ_ENABLE, IRQ_STATUS and irq behave");

    // Write configuration during an acquisition
    load_case("workload");
    configure_case(2);
    write_okay(IRQ_ENABLE, 32'h2);
    start_acquisition(2, case_key);
    read_okay(STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS %08h during an acquisition", value));
    end
    for (int index = 2; index < 17; index++) begin
      logic [11:0] addr = register_address(index);
      logic [31:0] previous;
      read_okay(addr, previous);
      write_error(addr, ~previous, "configuration write during an acquisition");
      expect_read(addr, previous, "configuration register after a refused write");
    end
    write_okay(CTRL, 32'h1);
    expect_read(IRQ_ENABLE, 32'h2, "IRQ_ENABLE during an acquisition");
    $display("configuration writes during the acquisition answer ERROR and change nothing");

    // Follow the FRAME interrupt
    begin
      int frame_events = 0;
      while (!all_words_out()) begin
        repeat (40) @(posedge hclk);
        if (irq) begin
          int fewest = 1 << 16;
          frame_events++;
          for (int lane = 0; lane < LANES; lane++) begin
            read_okay(LANE_FRAMES + 12'(4 * lane), value);
            if (int'(value) < fewest) begin
              fewest = int'(value);
            end
          end
          if (fewest < frame_events) begin
            fail($sformatf("FRAME interrupt %0d with only %0d frames complete in some lane", frame_events, fewest));
          end
          write_okay(IRQ_STATUS, 32'h2);
        end
        if (cycle > 200000) begin
          fail("acquisition of two frames did not end");
        end
      end
      if (frame_events == 0) begin
        fail("no FRAME interrupt during two frames");
      end
      $display("%0d FRAME interrupts, each after every lane completed a frame", frame_events);
    end
    finish_acquisition(2, 8000);

    // STOP when idle
    write_okay(CTRL, 32'h2);
    repeat (40) @(posedge hclk);
    expect_read(STATUS, 32'd0, "STATUS after STOP when idle");
    expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS after STOP when idle");
  endtask

  task automatic run_stop();
    logic [31:0] value;
    int ahead;
    int highest;
    bit held_seen = 1'b0;

    load_case("uneven");
    configure_case(0);
    gap_percent = 2;

    // Start with both CTRL bits, which starts an idle sequencer
    start_acquisition(0, case_key, 4'hF, 32'h3);
    read_okay(STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS %08h after writing 3 to an idle CTRL, expected BUSY only", value));
    end

    // Stop while the lanes are on different frames
    forever begin
      int low = MAX_FRAMES;
      int high = 0;
      @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        low = frames_started[lane] < low ? frames_started[lane] : low;
        high = frames_started[lane] > high ? frames_started[lane] : high;
      end
      if (high >= 2 && high > low) begin
        ahead = high;
        break;
      end
      if (cycle > 100000) begin
        fail("lanes never drifted apart");
      end
    end
    $display("STOP with lanes on frames %0d %0d %0d %0d", frames_started[0], frames_started[1],
             frames_started[2], frames_started[3]);
    write_okay(CTRL, 32'h3);
    read_okay(STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS %08h after writing 3 to CTRL while running, expected BUSY and STOPPING", value));
    end
    write_okay(CTRL, 32'h2);

    // Follow STATUS until the end
    value = 32'd1;
    while (value[0]) begin
      repeat (30) @(posedge hclk);
      read_okay(STATUS, value);
      if (value[5:2] != 4'd0) begin
        held_seen = 1'b1;
      end
      if (value[0] && !value[1]) begin
        fail($sformatf("STATUS %08h: STOPPING cleared before BUSY", value));
      end
      if (cycle > 200000) begin
        fail("stopped acquisition did not end");
      end
    end
    highest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      highest = frames_started[lane] > highest ? frames_started[lane] : highest;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (frames_started[lane] != highest) begin
        fail($sformatf("lane %0d started %0d frames, another lane %0d", lane, frames_started[lane], highest));
      end
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'(highest), "LANE_FRAMES once BUSY reads 0 after STOP");
    end
    if (highest < ahead || highest > ahead + 1) begin
      fail($sformatf("acquisition stopped after %0d frames, %0d were started at STOP", highest, ahead));
    end
    if (!held_seen) begin
      $display("note: no STATUS poll caught a lane held");
    end
    set_expected_frames(highest);
    for (int lane = 0; lane < LANES; lane++) begin
      accept_limit[lane] = longint'(highest) * FRAME_PIXELS;
    end
    finish_acquisition(highest, 20000);
    $display("STOP ended every lane after frame %0d", highest - 1);

    // Start again from a key frame
    write_okay(FRAME_COUNT, 32'd2);
    start_acquisition(2, case_key);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'd0, "LANE_FRAMES after START");
    end
    finish_acquisition(2, 4 * 8000);

    // Stop an acquisition at the largest frame limit before any pixel is offered
    write_okay(FRAME_COUNT, 32'd32768);
    start_acquisition(0, case_key, 4'h0);
    set_expected_frames(0);
    for (int lane = 0; lane < LANES; lane++) begin
      accept_limit[lane] = 0;
    end
    repeat (400) @(posedge core_clk);
    read_okay(STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS %08h with FRAME_COUNT 32,768 and no pixel offered, expected BUSY", value));
    end
    write_okay(CTRL, 32'h2);
    finish_acquisition(0, 4000);
    $display("FRAME_COUNT 32,768: STOP before any pixel ended the acquisition with no frames");

    // Run one frame at the largest frame limit, which must not read as reached
    start_acquisition(0, case_key);
    set_expected_frames(1);
    for (int lane = 0; lane < LANES; lane++) begin
      accept_limit[lane] = FRAME_PIXELS;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint begin_cycle = cycle;
      while (accepted[lane] == 0) begin
        @(posedge core_clk);
        if (cycle - begin_cycle > 2000) begin
          fail($sformatf("lane %0d took no pixel with FRAME_COUNT 32,768", lane));
        end
      end
    end
    write_okay(CTRL, 32'h2);
    finish_acquisition(1, 20000);
    $display("FRAME_COUNT 32,768: every lane coded frame 0, and STOP ended the acquisition after it");
  endtask

  // Hold every lane inside a given frame, stop, then let the leading lane and the rest finish
  task automatic stop_inside_frames(input int started [LANES], input int lead);
    logic [31:0] value;
    int highest = 0;
    bit held_seen = 1'b0;
    longint begin_cycle;
    longint limit_cycles;

    for (int lane = 0; lane < LANES; lane++) begin
      highest = started[lane] > highest ? started[lane] : highest;
    end
    limit_cycles = longint'(highest + 1) * 8000;

    // Start with the sources off, then feed each lane up to pixel 1,000 of its last frame
    start_acquisition(0, case_key, 4'h0);
    set_expected_frames(highest);
    for (int lane = 0; lane < LANES; lane++) begin
      offer_limit[lane] = longint'(started[lane] - 1) * FRAME_PIXELS + 1000;
      accept_limit[lane] = longint'(highest) * FRAME_PIXELS;
    end
    source_on = 4'hF;
    begin_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      while (accepted[lane] != offer_limit[lane]) begin
        @(posedge core_clk);
        if (cycle - begin_cycle > limit_cycles) begin
          fail($sformatf("lane %0d took %0d of %0d pixels", lane, accepted[lane], offer_limit[lane]));
        end
      end
    end
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (frames_started[lane] != started[lane]) begin
        fail($sformatf("lane %0d started %0d frames before STOP, expected %0d", lane, frames_started[lane],
                       started[lane]));
      end
    end
    $display("STOP with lanes inside frames %0d %0d %0d %0d, lane %0d ahead, cycle %0d", started[0] - 1,
             started[1] - 1, started[2] - 1, started[3] - 1, lead, cycle);
    write_okay(CTRL, 32'h2);

    // No lane can hold while its frame is partly accepted
    repeat (100) @(posedge core_clk);
    expect_read(STATUS, 32'h3, "STATUS after STOP with every lane inside a frame");

    // Finish the frame of the leading lane alone, which then holds
    offer_limit[lead] = longint'(case_frames) * FRAME_PIXELS;
    begin_cycle = cycle;
    while (accepted[lead] != longint'(started[lead]) * FRAME_PIXELS) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > 8000) begin
        fail($sformatf("lane %0d did not finish frame %0d", lead, started[lead] - 1));
      end
    end
    repeat (100) @(posedge core_clk);
    expect_read(STATUS, 32'h3 | (32'h4 << lead), "STATUS with only the leading lane at a frame boundary");
    $display("lane %0d held after frame %0d, cycle %0d", lead, started[lead] - 1, cycle);

    // Release the others, which must go on to the frame of the leading lane
    for (int lane = 0; lane < LANES; lane++) begin
      offer_limit[lane] = longint'(case_frames) * FRAME_PIXELS;
    end
    begin_cycle = cycle;
    value = 32'd1;
    while (value[0]) begin
      repeat (30) @(posedge hclk);
      read_okay(STATUS, value);
      if (value[5:2] != 4'd0) begin
        held_seen = 1'b1;
      end
      if (value[0] && !value[1]) begin
        fail($sformatf("STATUS %08h: STOPPING cleared before BUSY", value));
      end
      if (cycle - begin_cycle > limit_cycles) begin
        fail($sformatf("stopped acquisition did not end within %0d cycles, lanes on frames %0d %0d %0d %0d",
                       limit_cycles, frames_started[0], frames_started[1], frames_started[2], frames_started[3]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (frames_started[lane] != highest) begin
        fail($sformatf("lane %0d started %0d frames after STOP, expected %0d", lane, frames_started[lane], highest));
      end
      expect_read(LANE_FRAMES + 12'(4 * lane), 32'(highest), "LANE_FRAMES once BUSY reads 0 after STOP");
    end
    if (!held_seen) begin
      $display("note: no STATUS poll after the release caught a lane held");
    end
    finish_acquisition(highest, 20000);
    $display("STOP ended every lane after frame %0d, the last frame of lane %0d", highest - 1, lead);
  endtask

  task automatic run_stop_lead();
    load_case("uneven");
    configure_case(0);
    gap_percent = 2;

    // Lane 1 ahead of lanes 2, 3 and 0
    stop_inside_frames('{1, 3, 2, 1}, 1);

    // Lane 2 ahead by one frame
    stop_inside_frames('{1, 1, 2, 1}, 2);

    // Lane 3 ahead, lane 0 one frame behind it
    stop_inside_frames('{2, 1, 1, 3}, 3);
  endtask

  // Reset runs

  typedef enum int {CORE_ONLY, HOST_ONLY, BOTH} reset_kind_t;

  function automatic string kind_name(input reset_kind_t kind);
    return kind == CORE_ONLY ? "core_rst_n" : (kind == HOST_ONLY ? "hresetn" : "both resets");
  endfunction

  // Number of the rising hclk edge after the release at which the first access is taken
  function automatic int first_access_edge(input reset_kind_t kind, input bit strict);
    if (kind == HOST_ONLY) begin
      return 3;
    end else if (kind == CORE_ONLY) begin
      return strict ? 4 : 1;
    end
    return strict ? 4 : 3;
  endfunction

  // Return so that an address phase presented now is taken at that edge
  task automatic present_at_edge(input int edge_number);
    repeat (edge_number - 1) @(posedge hclk);
    if (edge_number > 1) begin
      #1;
    end
  endtask

  task automatic reset_in_traffic(input reset_kind_t kind);
    logic [31:0] value;
    real phase;

    // Leave K = 1 as the last lane write before a core reset, which must not survive it
    load_case(kind == HOST_ONLY ? "workload" : "key1");
    configure_case(3);
    write_okay(IRQ_ENABLE, 32'h1);
    start_acquisition(3, case_key);

    // Reset in mid-frame at a random phase
    while (accepted[1] < FRAME_PIXELS + 1500) begin
      @(posedge core_clk);
    end
    phase = real'(next_random() % 1000) / 1000.0 * 20.0;
    #(phase);
    $display("%s asserted at cycle %0d, lane 1 at pixel %0d of frame 1", kind_name(kind), cycle,
             accepted[1] % FRAME_PIXELS);

    if (kind == HOST_ONLY) begin
      pulse_host_reset(RESET_NS);

      // Present a write at the first edge after the release, which must not be taken
      hsel <= 1'b1;
      haddr <= IRQ_ENABLE;
      htrans <= 2'b10;
      hwrite <= 1'b1;
      @(posedge hclk);
      #1;
      hwdata <= 32'h2;
      drive_idle();
      @(posedge hclk);
      if (!hreadyout || hresp) begin
        fail("hreadyout or hresp wrong while the AHB side leaves reset");
      end
      #1;

      // Read at the third edge, the first cycle after the reset ends
      clear_transfers();
      add_transfer(1'b0, IRQ_ENABLE, 32'd0);
      run_list(1'b1);
      if (!xfer_done[0] || xfer_error[0] || xfer_rdata[0] != 32'h1) begin
        fail($sformatf("first access after hresetn, read of IRQ_ENABLE: %s, expected OKAY 00000001", describe(0)));
      end
      expect_read(FRAME_COUNT, 32'd3, "FRAME_COUNT after hresetn");
      $display("hresetn: write in reset not taken, first access OKAY, registers kept, acquisition goes on");

      // Finish with DONE left set, so that a later core reset must clear it
      finish_acquisition(3, 5 * 8000, 1'b0);
      repeat (6) @(posedge hclk);
      if (!irq) begin
        fail("irq low with DONE set and enabled after hresetn");
      end
      return;
    end

    // Cut the output stream; no word may follow and no pixel may be taken before START
    if (kind == CORE_ONLY) begin
      pulse_core_reset(RESET_NS);
    end else begin
      pulse_both_resets(RESET_NS);
    end
    checker_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      accept_limit[lane] = accepted[lane];
    end
    present_at_edge(first_access_edge(kind, 1'b0));
    clear_transfers();
    add_transfer(1'b0, KEY_INTERVAL, 32'd0);
    run_list(1'b1);
    $display("first access after %s: read of KEY_INTERVAL %s", kind_name(kind), describe(0));
    if (!xfer_done[0] || (!xfer_error[0] && xfer_rdata[0] != 32'd0)) begin
      fail($sformatf("first access after %s: %s, expected OKAY 00000000 or ERROR", kind_name(kind), describe(0)));
    end
    repeat (10) @(posedge hclk);
    check_reset_values({"after ", kind_name(kind)});
    repeat (200) @(posedge core_clk);

    // Restart from frame 0 with only the nonzero registers written, so that K = 0 comes from reset
    load_case("disk");
    configure_case(2, 1'b1);
    start_acquisition(2, case_key);
    finish_acquisition(2, 4 * 8000);
  endtask

  // Assert a reset at a given point of one register access
  task automatic reset_in_transfer(input reset_kind_t kind, input bit write, input real offset_ns, input bit strict);
    logic [31:0] before_value = 32'h0000_0A5A;
    logic [31:0] new_value = 32'h0000_05A5;
    logic [31:0] other_value = 32'h0000_0C3C;
    logic [31:0] value;
    logic [31:0] later;
    string where;

    where = $sformatf("%s at %0.1f ns into a %s", kind_name(kind), offset_ns, write ? "write" : "read");

    // Set known values
    write_okay(CENTER_X, before_value);
    write_okay(CENTER_Y, other_value);
    @(posedge hclk);
    #1;

    // Run the access and the reset together
    fork
      begin
        clear_transfers();
        add_transfer(write, CENTER_X, new_value);
        run_list(1'b1);
      end
      begin
        #(offset_ns);
        case (kind)
          CORE_ONLY: pulse_core_reset(RESET_NS);
          HOST_ONLY: pulse_host_reset(RESET_NS);
          default: pulse_both_resets(RESET_NS);
        endcase
      end
    join

    // Judge the cut access
    if (!write && kind != HOST_ONLY && xfer_done[0] && !xfer_error[0] && xfer_rdata[0] != before_value) begin
      fail($sformatf("%s: read returned OKAY %08h", where, xfer_rdata[0]));
    end

    // Access in the first cycle after the reset ends
    present_at_edge(first_access_edge(reset_kind_t'(kind), strict));
    clear_transfers();
    add_transfer(1'b0, write ? CENTER_X : CENTER_Y, 32'd0);
    run_list(1'b1);
    if (!xfer_done[0]) begin
      fail($sformatf("%s: first access after the reset did not complete", where));
    end
    if (kind == HOST_ONLY) begin
      if (xfer_error[0]) begin
        fail($sformatf("%s: first access after hresetn answered ERROR", where));
      end
      if (write && xfer_rdata[0] != before_value && xfer_rdata[0] != new_value) begin
        fail($sformatf("%s: CENTER_X reads %08h", where, xfer_rdata[0]));
      end
      if (!write && xfer_rdata[0] != other_value) begin
        fail($sformatf("%s: first access read %08h, expected CENTER_Y %08h", where, xfer_rdata[0], other_value));
      end
    end else begin
      if (xfer_error[0] && strict) begin
        fail($sformatf("%s: access at the fourth hclk edge after the release answered ERROR", where));
      end
      if (!xfer_error[0] && xfer_rdata[0] != 32'd0) begin
        fail($sformatf("%s: first access read %08h, expected the reset value", where, xfer_rdata[0]));
      end
    end

    // Check that a cut write does not land later
    if (kind != HOST_ONLY) begin
      value = 32'd0;
    end else if (write) begin
      value = xfer_rdata[0];
    end else begin
      value = before_value;
    end
    repeat (30) @(posedge hclk);
    read_okay(CENTER_X, later);
    if (later != value) begin
      fail($sformatf("%s: CENTER_X changed from %08h to %08h", where, value, later));
    end
    write_okay(CENTER_X, 32'h0000_0777);
    repeat (60) @(posedge hclk);
    expect_read(CENTER_X, 32'h0000_0777, {"CENTER_X long after ", where});
    expect_read(CENTER_Y, kind == HOST_ONLY ? other_value : 32'd0, {"CENTER_Y after ", where});
  endtask

  task automatic sweep_resets();
    longint span;
    int steps;

    // Measure one read
    write_okay(CENTER_X, 32'h1);
    clear_transfers();
    add_transfer(1'b0, CENTER_X, 32'd0);
    @(posedge hclk);
    #1;
    run_list(1'b1);
    span = xfer_end_cycle - xfer_start_cycle;
    steps = int'(real'(span + 2) * 2.0 * HCLK_HALF_NS / period_ns) + 1;
    $display("a register read takes %0d hclk cycles; %0d assertion points a core_clk period apart", span, steps);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < steps; step++) begin
          real offset = real'(step) * period_ns + real'(next_random() % 100) / 100.0;
          reset_in_transfer(reset_kind_t'(kind), write[0], offset, step[0]);
        end
        $display("%s across a register %s: %0d points passed", kind_name(reset_kind_t'(kind)),
                 write ? "write" : "read", steps);
      end
    end
  endtask

  // Take a write at a given hclk edge after core_rst_n falls, with the reset still asserted
  task automatic write_in_core_reset(input int edge_number, input real phase_ns);
    string where;
    string response;
    bit refused;

    write_okay(IRQ_ENABLE, 32'h1);
    @(posedge hclk);
    #(phase_ns);
    where = $sformatf("write to IRQ_ENABLE taken at hclk edge %0d after core_rst_n fell %0.2f ns after an edge",
                      edge_number, phase_ns);

    fork
      pulse_core_reset(RESET_NS);
      begin
        present_at_edge(edge_number);
        if (core_rst_n) begin
          fail($sformatf("%s: core_rst_n already high", where));
        end
        clear_transfers();
        add_transfer(1'b1, IRQ_ENABLE, 32'h2);
        run_list(1'b1);
      end
    join
    refused = xfer_done[0] && xfer_error[0];
    if (!xfer_done[0]) begin
      response = "not completed";
    end else if (refused) begin
      response = "ERROR";
    end else begin
      response = "OKAY";
    end
    response = $sformatf("%s after %0d cycles with hready low", response, xfer_waits[0]);

    // Read back after six idle cycles
    repeat (6) @(posedge hclk);
    #1;
    clear_transfers();
    add_transfer(1'b0, IRQ_ENABLE, 32'd0);
    run_list(1'b1);
    $display("%s: %s, then IRQ_ENABLE reads %s", where, response, describe(0));
    if (!refused || !xfer_done[0] || xfer_error[0] || xfer_rdata[0] != 32'd0) begin
      fail($sformatf("%s: %s, then IRQ_ENABLE reads %s, expected ERROR and OKAY 00000000", where, response,
                     describe(0)));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;

    // Reset the AHB side in mid-traffic
    reset_in_traffic(HOST_ONLY);

    // Hold a core reset with DONE set and enabled
    #(real'(next_random() % 1000) / 100.0);
    core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    if (irq) begin
      fail("irq still high three hclk edges into a core reset");
    end
    write_error(CENTER_X, 32'h456, "write during core reset");
    read_error(CENTER_X, "read during core reset");
    read_error(ID, "read of ID during core reset");
    core_rst_n = 1'b1;
    present_at_edge(4);
    clear_transfers();
    add_transfer(1'b0, IRQ_STATUS, 32'd0);
    run_list(1'b1);
    if (xfer_error[0] || xfer_rdata[0] != 32'd0) begin
      fail($sformatf("read of IRQ_STATUS at the fourth hclk edge after a core reset: %s", describe(0)));
    end
    check_reset_values("after a long core reset");
    $display("core reset: irq fell, transfers answered ERROR, registers cleared");

    // Reset the core alone and both domains in mid-traffic
    reset_in_traffic(CORE_ONLY);
    reset_in_traffic(BOTH);
    stop_checking();

    // Sweep resets across one read and one write
    sweep_resets();

    // Writes taken during a core reset. The fall stays 0.5 ns clear of an hclk edge, since four hclk
    // periods last only 56 ps longer than the reset and the fourth edge must come before the release.
    for (int edge_number = 4; edge_number >= 2; edge_number--) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        real phase = 0.5 + 4.75 * real'(quarter) + real'(next_random() % 475) / 100.0;
        write_in_core_reset(edge_number, phase);
      end
    end
    $display("core reset: writes taken at hclk edges 2 to 4 after the fall answered ERROR, IRQ_ENABLE at its reset value");
  endtask

  // Main sequence

  // Stop a hung run
  longint watchdog_cycles = 400000;
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, lane words %0d %0d %0d %0d", cycle,
                     lane_word[0], lane_word[1], lane_word[2], lane_word[3]));
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9E37_79B9 + 1;
    end
    bus_trace = $test$plusargs("trace");
    $display("test %s: core_clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, 2.0 * HCLK_HALF_NS);

    // Apply both resets
    #2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(2.0 * RESET_NS);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #(period_ns * 0.37);
    core_rst_n = 1'b1;
    repeat (40) @(posedge hclk);
    expect_read(ID, ID_VALUE, "ID");

    case (test_name)
      "workload": run_workload();
      "litband": run_litband();
      "disk": run_disk();
      "key1": run_key1();
      "counts": run_counts();
      "single": run_single();
      "registers": run_registers();
      "stop": run_stop();
      "resets": run_resets();
      "rings": run_rings();
      "arbiter": run_arbiter();
      "stop_lead": run_stop_lead();
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d packets and %0d words checked in %0d core cycles", packets_out, words_out, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Lane testbench

module menard_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_PIXELS = 4096;
  localparam int MAX_FRAMES = 40;
  localparam int MAX_PIXELS = MAX_FRAMES * FRAME_PIXELS;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_CONFIG = 64;
  localparam int STATUS_LAG = 6;
  localparam int FRAME_LIMIT = 5200;

  // Clock and reset
  real period_ns = 8.5;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  longint cycle = 0;
  int reset_cycles = 0;
  int run_cycles = 0;

  // Lane ports
  logic [1:0] lane_id = 2'd0;
  logic [7:0] pix_data = 8'd0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [31:0] code_data;
  logic code_valid;
  logic code_last;
  logic code_ready = 1'b1;
  logic cfg_valid = 1'b0;
  logic [4:0] cfg_addr = 5'd0;
  logic [23:0] cfg_data = 24'd0;
  logic ctl_start = 1'b0;
  logic ctl_hold = 1'b0;
  logic ctl_limit_en = 1'b0;
  logic [15:0] ctl_limit = 16'd0;
  logic [15:0] sts_frames;
  logic sts_held;
  logic [3:0] scan_out;

  menard_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .lane_id      (lane_id),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_last    (code_last),
    .code_ready   (code_ready),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .ctl_start    (ctl_start),
    .ctl_hold     (ctl_hold),
    .ctl_limit_en (ctl_limit_en),
    .ctl_limit    (ctl_limit),
    .sts_frames   (sts_frames),
    .sts_held     (sts_held)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "workload";
  int lane = 0;
  int gap_percent = 0;
  bit random_ready = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // Case data
  localparam int PREV_CLASSES = 3;
  localparam string CASES_DIR = "tests/cases/";
  logic [7:0] class_words [1];
  logic [43:0] config_words [MAX_CONFIG];
  logic [8:0] pixels [MAX_PIXELS];
  logic [35:0] expect_words [MAX_WORDS];
  int config_count = 0;
  int frame_count = 0;
  int key_interval = 0;
  int expect_count = 0;

  // Source and monitor state
  bit source_on = 1'b0;
  longint offer_limit = 0;
  longint accepted = 0;
  longint last_accept_cycle = 0;
  int frames_started = 0;
  longint frame_start [MAX_FRAMES + 8];
  int word_index = 0;
  int frames_out = 0;
  bit expect_silence = 1'b0;
  bit ignore_words = 1'b0;
  bit restart_request = 1'b0;
  bit status_check_on = 1'b0;
  int started_history [STATUS_LAG];
  logic [1:0] ready_history = 2'b11;
  int ready_low_left = 0;
  int hold_high_cycles = 0;
  int hold_low_cycles = 0;
  bit lane_started = 1'b0;
  longint longest_frame_cycles = 0;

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
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endtask

  // Generate core clock
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Count cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      run_cycles <= 0;
    end else begin
      reset_cycles <= 0;
      run_cycles <= run_cycles + 1;
    end
  end

  // Reset behaviour at the ports
  a_reset_outputs: assert property (@(posedge core_clk) (!core_rst_n && reset_cycles >= 1)
                                    |-> (!pix_ready && !code_valid && sts_frames == 16'd0 && !sts_held))
    else fail("pix_ready, code_valid, sts_frames or sts_held not 0 during reset");

  function automatic logic [7:0] pixel_at(input longint index);
    if (index < longint'(frame_count) * FRAME_PIXELS) begin
      return pixels[index][7:0];
    end
    return 8'd0;
  endfunction

  // Drive pixel source
  always @(posedge core_clk) begin
    if (pix_valid && pix_ready && !restart_request) begin
      if (!lane_started) begin
        fail("pixel accepted before ctl_start");
      end
      if (accepted % FRAME_PIXELS == 0) begin
        if (frames_started < MAX_FRAMES + 8) begin
          frame_start[frames_started] = cycle;
        end
        $display("frame %0d: first pixel accepted at cycle %0d", frames_started, cycle);
        frames_started++;
      end
      if (accepted % FRAME_PIXELS >= 8 && sts_held) begin
        fail($sformatf("sts_held high while pixel %0d of a frame is accepted", accepted % FRAME_PIXELS));
      end
      accepted++;
      last_accept_cycle = cycle;
      if (accepted > longint'(frame_count) * FRAME_PIXELS) begin
        fail($sformatf("pixel %0d accepted beyond the frame limit of %0d frames", accepted - 1, frame_count));
      end
    end
    if (restart_request) begin
      accepted = 0;
      frames_started = 0;
      restart_request = 1'b0;
      pix_valid <= 1'b0;
    end else if (!(pix_valid && !pix_ready)) begin
      if (source_on && accepted < offer_limit && (gap_percent == 0 || next_random() % 100 >= gap_percent)) begin
        pix_valid <= 1'b1;
        pix_data <= pixel_at(accepted);
      end else begin
        pix_valid <= 1'b0;
      end
    end

    // Check frame count and held flag against recent history
    if (status_check_on && core_rst_n && run_cycles > STATUS_LAG) begin
      bit found;
      found = 1'b0;
      for (int i = 0; i < STATUS_LAG; i++) begin
        if (sts_frames == 16'(started_history[i])) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("sts_frames %0d, expected %0d", sts_frames, frames_started));
      end
      if (hold_low_cycles > STATUS_LAG && sts_held) begin
        fail("sts_held high while ctl_hold is low");
      end
      if (hold_high_cycles > STATUS_LAG && cycle - last_accept_cycle > STATUS_LAG
          && accepted % FRAME_PIXELS == 0 && !sts_held) begin
        fail("sts_held low at a frame boundary while ctl_hold is high");
      end
    end
    for (int i = STATUS_LAG - 1; i > 0; i--) begin
      started_history[i] = started_history[i - 1];
    end
    started_history[0] = frames_started;
    if (ctl_hold) begin
      hold_high_cycles++;
      hold_low_cycles = 0;
    end else begin
      hold_low_cycles++;
      hold_high_cycles = 0;
    end
  end

  // Drive code_ready
  always @(posedge core_clk) begin
    if (!random_ready) begin
      code_ready <= 1'b1;
    end else if (ready_low_left > 0) begin
      code_ready <= 1'b0;
      ready_low_left--;
    end else begin
      int unsigned draw;
      draw = next_random();
      if (draw % 100 < 10) begin
        ready_low_left = int'(draw >> 8) % 12;
        code_ready <= 1'b0;
      end else begin
        code_ready <= 1'b1;
      end
    end
  end

  // Check code words
  always @(posedge core_clk) begin
    if (core_rst_n && run_cycles > 3 && code_valid && !ready_history[1]) begin
      fail("code_valid two cycles after code_ready was sampled low");
    end
    ready_history <= {ready_history[0], code_ready};
    if (core_rst_n && code_valid) begin
      logic [35:0] expected;
      if (ignore_words) begin
        $display("code word %08h ignored after the configuration was overwritten", code_data);
      end else if (expect_silence) begin
        fail($sformatf("code word %08h while no acquisition runs", code_data));
      end else if (word_index >= expect_count) begin
        fail($sformatf("extra code word %08h after %0d expected words", code_data, expect_count));
      end else begin
        expected = expect_words[word_index];
        if (code_data !== expected[31:0] || code_last !== expected[32]) begin
          fail($sformatf("frame %0d word %0d: got %08h last %0b, expected %08h last %0b",
                         frames_out, word_index, code_data, code_last, expected[31:0], expected[32]));
        end
        word_index++;
        if (code_last) begin
          $display("frame %0d: %0d code words match, cycle %0d", frames_out, word_index, cycle);
          frames_out++;
        end
      end
    end
  end

  // Stop a hung run
  always @(posedge core_clk) begin
    if (cycle > longint'(frame_count + 4) * 16000 + 40000) begin
      fail($sformatf("watchdog: %0d pixels accepted, %0d of %0d words seen", accepted, word_index, expect_count));
    end
  end

  task automatic load_case();
    string directory = {CASES_DIR, case_name, "/"};
    string path;
    int last_count = 0;
    config_count = 0;
    frame_count = 0;
    key_interval = 0;
    expect_count = 0;

    // Refuse a case of the other class function
    class_words[0] = '1;
    path = {directory, "classes.hex"};
    $readmemh(path, class_words);
    if (class_words[0] === '1) begin
      fail({"no previous-frame class count in ", path});
    end else if (int'(class_words[0]) != PREV_CLASSES) begin
      fail($sformatf("case %s was written for %0d previous-frame classes, the bench codes %0d",
                     case_name, class_words[0], PREV_CLASSES));
    end

    // Fill sentinels
    for (int i = 0; i < MAX_CONFIG; i++) begin
      config_words[i] = '1;
    end
    for (int i = 0; i < MAX_PIXELS; i++) begin
      pixels[i] = 9'h100;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      expect_words[i] = 36'hF_0000_0000;
    end

    // Read files
    path = {directory, "config.hex"};
    $readmemh(path, config_words);
    path = $sformatf("%spixels_lane%0d.hex", directory, lane);
    $readmemh(path, pixels);
    path = $sformatf("%sexpect_lane%0d.hex", directory, lane);
    $readmemh(path, expect_words);

    // Scan configuration
    while (config_count < MAX_CONFIG && config_words[config_count] !== '1) begin
      if (config_words[config_count][43:32] == 12'h008) begin
        frame_count = int'(config_words[config_count][15:0]);
      end
      if (config_words[config_count][43:32] == 12'h00C) begin
        key_interval = int'(config_words[config_count][15:0]);
      end
      config_count++;
    end
    if (config_count == 0) begin
      fail({"no configuration in ", directory});
    end
    if (frame_count == 0 || frame_count > MAX_FRAMES) begin
      fail($sformatf("case frame count %0d outside 1 to %0d", frame_count, MAX_FRAMES));
    end

    // Check pixel and expectation lengths
    for (int i = 0; i < frame_count * FRAME_PIXELS; i++) begin
      if (pixels[i][8]) begin
        fail($sformatf("pixel file of lane %0d ends at %0d, %0d frames expected", lane, i, frame_count));
      end
    end
    while (expect_count < MAX_WORDS && expect_words[expect_count][35:33] == 3'd0) begin
      if (expect_words[expect_count][32]) begin
        last_count++;
      end
      expect_count++;
    end
    if (last_count != frame_count) begin
      fail($sformatf("expectation of lane %0d holds %0d frames, case has %0d", lane, last_count, frame_count));
    end
    $display("case %s lane %0d: %0d frames, K = %0d, %0d code words, %0d configuration writes, %0d classes",
             case_name, lane, frame_count, key_interval, expect_count, config_count, PREV_CLASSES);
  endtask

  task automatic configure_lane(input bit skip_zero = 1'b0);
    for (int i = 0; i < config_count; i++) begin
      logic [11:0] offset = config_words[i][43:32];
      int address = -1;
      if (skip_zero && config_words[i][23:0] == 24'd0) begin
        continue;
      end
      if (offset == 12'h010) begin
        address = 0;
      end else if (offset == 12'h014) begin
        address = 1;
      end else if (offset >= 12'h020 && offset <= 12'h048 && offset[1:0] == 2'd0) begin
        address = 2 + int'((offset - 12'h020) >> 2);
      end else if (offset == 12'h00C) begin
        address = 13;
      end
      if (address >= 0) begin
        @(negedge core_clk);
        cfg_valid <= 1'b1;
        cfg_addr <= 5'(address);
        cfg_data <= config_words[i][23:0];
        @(negedge core_clk);
        cfg_valid <= 1'b0;
        repeat (next_random() % 3) @(negedge core_clk);
      end
    end
  endtask

  task automatic write_garbage_config();
    for (int address = 0; address < 14; address++) begin
      @(negedge core_clk);
      cfg_valid <= 1'b1;
      cfg_addr <= 5'(address);
      cfg_data <= address == 13 ? 24'd1 : 24'(next_random());
    end
    @(negedge core_clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic start_lane(input bit limit_en, input int limit);
    @(negedge core_clk);
    restart_request = 1'b1;
    word_index = 0;
    frames_out = 0;
    expect_silence = 1'b0;
    @(negedge core_clk);
    ctl_limit_en <= limit_en;
    ctl_limit <= 16'(limit);
    ctl_start <= 1'b1;
    lane_started = 1'b1;
    @(negedge core_clk);
    ctl_start <= 1'b0;
    status_check_on = 1'b1;
  endtask

  // The synchronizer releases the lane at the second edge after the pin rises, so a
  // ctl_start sampled at that edge still meets a lane in reset and must be lost.
  task automatic start_at_release();
    @(posedge core_clk);
    @(negedge core_clk);
    ctl_start <= 1'b1;
    @(negedge core_clk);
    ctl_start <= 1'b0;
    $display("ctl_start pulsed into the release edge of the reset, cycle %0d", cycle);
  endtask

  task automatic reset_lane(input int cycles);
    #(period_ns * real'(next_random() % 100) / 100.0);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    lane_started = 1'b0;
    status_check_on = 1'b0;
    ignore_words = 1'b0;
    restart_request = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * real'(next_random() % 100) / 100.0);
    core_rst_n = 1'b1;
    start_at_release();
  endtask

  task automatic wait_frames_done();
    while (!(word_index == expect_count && accepted == longint'(frame_count) * FRAME_PIXELS)) begin
      @(posedge core_clk);
    end
    repeat (400) @(posedge core_clk);
    if (sts_frames != 16'(frame_count)) begin
      fail($sformatf("sts_frames %0d at the end, expected %0d", sts_frames, frame_count));
    end
    if (accepted != longint'(frame_count) * FRAME_PIXELS) begin
      fail("pixels accepted after the last frame");
    end
  endtask

  task automatic report_frame_cycles(input string figure);
    longint longest = 0;
    int first = 1;
    if (frames_started < 3) begin
      first = 0;
      $display("note: fewer than three frames, so the first frame is included");
    end
    for (int f = first; f + 1 < frames_started; f++) begin
      longint span = frame_start[f + 1] - frame_start[f];
      $display("frame %0d: %0d cycles", f, span);
      if (span > longest) begin
        longest = span;
      end
    end
    longest_frame_cycles = longest;
    $display("FIGURE %s %0d", figure, longest);
  endtask

  task automatic expect_steady(input int cycles, input longint pixels_expected, input string what);
    repeat (cycles) @(posedge core_clk);
    if (accepted != pixels_expected) begin
      fail($sformatf("%s: %0d pixels accepted, expected %0d", what, accepted, pixels_expected));
    end
  endtask

  task automatic run_hold_limit();
    longint target;

    // Hold off with a limit of zero
    configure_lane();
    start_lane(1'b1, 0);
    expect_steady(300, 0, "limit 0");
    $display("limit 0: no pixel accepted");

    // Check the signed 16-bit compare with a limit above 32,768
    ctl_limit <= 16'h8001;
    expect_steady(300, 0, "limit 8001h");
    $display("limit 8001h: reached at frame 0, no pixel accepted");

    // Hold at the first boundary
    ctl_limit_en <= 1'b0;
    ctl_hold <= 1'b1;
    expect_steady(300, 0, "hold before the first frame");
    if (!sts_held) begin
      fail("sts_held low while held before the first frame");
    end
    $display("hold before the first frame: no pixel accepted, sts_held high");

    // Run two frames under a limit
    ctl_hold <= 1'b0;
    ctl_limit_en <= 1'b1;
    ctl_limit <= 16'd2;
    wait (accepted == 2 * FRAME_PIXELS);
    expect_steady(800, 2 * FRAME_PIXELS, "limit 2");
    if (sts_frames != 16'd2 || sts_held) begin
      fail($sformatf("limit 2: sts_frames %0d sts_held %0b", sts_frames, sts_held));
    end
    $display("limit 2: lane stopped after two frames");

    // Hold in mid-frame
    ctl_limit_en <= 1'b0;
    target = 2 * FRAME_PIXELS + 1000 + next_random() % 2000;
    wait (accepted >= target);
    ctl_hold <= 1'b1;
    $display("hold raised at pixel %0d of frame 2", accepted % FRAME_PIXELS);
    wait (accepted == 3 * FRAME_PIXELS);
    expect_steady(800, 3 * FRAME_PIXELS, "hold in mid-frame");
    if (!sts_held || sts_frames != 16'd3) begin
      fail($sformatf("hold in mid-frame: sts_frames %0d sts_held %0b", sts_frames, sts_held));
    end
    $display("hold in mid-frame: frame 2 finished, lane held");

    // Release to the end
    ctl_hold <= 1'b0;
    ctl_limit_en <= 1'b1;
    ctl_limit <= 16'(frame_count);
    wait_frames_done();
  endtask

  task automatic run_reset();
    longint target;

    configure_lane();
    start_lane(1'b1, frame_count);

    // Overwrite configuration in mid-frame
    target = FRAME_PIXELS + 600 + next_random() % 2800;
    wait (accepted >= target);
    ignore_words = 1'b1;
    write_garbage_config();

    // Reset in mid-frame
    $display("reset at pixel %0d of frame 1, %0d words seen", accepted % FRAME_PIXELS, word_index);
    ctl_limit_en <= 1'b0;
    reset_lane(12);

    // Check quiet lane after reset
    expect_silence = 1'b1;
    expect_steady(100, 0, "after reset");
    $display("after reset: no pixel accepted before ctl_start, no code word");

    // Restart with only the nonzero registers written, so the rest must come from reset
    configure_lane(1'b1);
    start_lane(1'b1, frame_count);
    wait_frames_done();
  endtask

  // Follow the key1 case with frame ends that stop the coder across the boundary
  task automatic run_key1();
    configure_lane();
    start_lane(1'b1, frame_count);
    wait_frames_done();
    $display("key1: %0d frames, %0d code words checked", frames_out, word_index);

    case_name = "boundary";
    load_case();
    offer_limit = longint'(frame_count + 1) * FRAME_PIXELS;
    configure_lane();
    start_lane(1'b1, frame_count);
    wait_frames_done();
  endtask

  // Follow the carry case with frames that end on a long pending run of all-ones words
  task automatic run_carry();
    configure_lane();
    start_lane(1'b1, frame_count);
    wait_frames_done();
    $display("carry: %0d frames, %0d code words checked", frames_out, word_index);

    case_name = "flush";
    load_case();
    offer_limit = longint'(frame_count + 1) * FRAME_PIXELS;
    configure_lane();
    start_lane(1'b1, frame_count);
    wait_frames_done();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9E37_79B9 + 1;
    end
    for (int i = 0; i < STATUS_LAG; i++) begin
      started_history[i] = 0;
    end

    // Select case and traffic
    case (test_name)
      "workload": begin
        case_name = "workload";
        lane = 0;
      end
      "litband": begin
        case_name = "litband";
        lane = 1;
        gap_percent = 15;
      end
      "key1": begin
        case_name = "key1";
        lane = 2;
      end
      "counts": begin
        case_name = "counts";
        lane = 0;
        gap_percent = 10;
        random_ready = 1'b1;
      end
      "disk": begin
        case_name = "disk";
        lane = 1;
      end
      "hold_limit": begin
        case_name = "workload";
        lane = 2;
      end
      "uneven": begin
        case_name = "uneven";
        lane = 3;
        gap_percent = 20;
        random_ready = 1'b1;
      end
      // The disk case has K = 0, and the overwritten K of 1 must not survive the reset
      "reset": begin
        case_name = "disk";
        lane = 2;
        random_ready = 1'b1;
      end
      "carry": begin
        case_name = "carry";
        lane = 2;
        random_ready = 1'b1;
      end
      default: fail({"unknown test ", test_name});
    endcase
    lane_id = 2'(lane);
    $display("test %s: core_clk %0.3f ns, lane %0d, gaps %0d%%, random code_ready %0b",
             test_name, period_ns, lane, gap_percent, random_ready);
    load_case();

    // Apply reset with the source already offering pixels
    offer_limit = longint'(frame_count + 1) * FRAME_PIXELS;
    source_on = 1'b1;
    #2;
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #(period_ns / 3.0);
    core_rst_n = 1'b1;
    start_at_release();
    expect_steady(40, 0, "ctl_start at the release edge");

    // Run test
    case (test_name)
      "hold_limit": run_hold_limit();
      "key1": run_key1();
      "reset": run_reset();
      "carry": run_carry();
      default: begin
        configure_lane();
        start_lane(1'b1, frame_count);
        wait_frames_done();
      end
    endcase

    // Report figures
    if (test_name == "workload") begin
      report_frame_cycles("frame_cycles");
      if (longest_frame_cycles > FRAME_LIMIT) begin
        fail($sformatf("a frame at 25%% occupancy took %0d cycles, limit %0d", longest_frame_cycles, FRAME_LIMIT));
      end
    end else if (test_name == "disk") begin
      report_frame_cycles("disk_frame_cycles");
    end
    $display("%0d frames, %0d code words checked in %0d cycles", frames_out, word_index, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

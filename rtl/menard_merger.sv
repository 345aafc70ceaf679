// Code merger

module menard_merger #(
  parameter int FIFO_DEPTH = 8,
  parameter int SKID = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic [15:0]      key_interval,

  // Lane words from the strip
  input  logic [3:0]       code_valid,
  input  logic [3:0]       code_last,
  input  logic [3:0][31:0] code_data,
  output logic [3:0]       code_ready,

  // Buffer
  input  logic             read_issued,
  output logic [1:0]       write_count,
  output logic [31:0]      write_data0,
  output logic [31:0]      write_data1,

  // Frames of each lane completed in the buffer
  output logic [3:0][15:0] lane_frames
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [10:0] BUFFER_ROOM_LIMIT = 11'd1022;

  logic [3:0][31:0] head_data;
  logic [3:0][31:0] second_data;
  logic [3:0]       eligible;
  logic [3:0][7:0]  packet_length;
  logic [3:0]       packet_last;
  logic [3:0][1:0]  pop_count;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    menard_lane_fifo #(
      .DEPTH (FIFO_DEPTH),
      .SKID  (SKID)
    ) u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .push          (code_valid[lane]),
      .push_last     (code_last[lane]),
      .push_data     (code_data[lane]),
      .pop_count     (pop_count[lane]),
      .head_data     (head_data[lane]),
      .second_data   (second_data[lane]),
      .eligible      (eligible[lane]),
      .packet_length (packet_length[lane]),
      .packet_last   (packet_last[lane]),
      .code_ready    (code_ready[lane])
    );
  end

  // Frame numbers and key flags of each lane
  logic [3:0][15:0] frame_number;
  logic [3:0][15:0] key_phase;
  logic [3:0]       key_frame;

  for (genvar lane = 0; lane < 4; lane++) begin : g_key
    assign key_frame[lane] = frame_number[lane] == 16'd0 || (key_interval != 16'd0 && key_phase[lane] == 16'd0);
  end

  // Packet being written and the one prepared behind it
  logic       current_active;
  logic [1:0] current_lane;
  logic       current_header_pending;
  logic [7:0] current_remaining;
  logic       current_last;
  logic [31:0] current_header;
  logic       next_valid;
  logic [1:0] next_lane;
  logic [7:0] next_length;
  logic       next_last;
  logic [31:0] next_header;
  logic [1:0] last_grant;
  logic       next_fresh;
  logic       cooling;
  logic [1:0] cooling_lane;

  // Pick the next lane round robin
  logic [3:0] candidate;
  logic       pick_found;
  logic [1:0] pick;
  logic       load_next;
  logic       next_taken;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate[lane] = eligible[lane]
                        && !(current_active && current_lane == 2'(lane))
                        && !(cooling && cooling_lane == 2'(lane))
                        && !(next_valid && next_lane == 2'(lane));
    end

    pick_found = 1'b0;
    pick = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_found && candidate[2'(last_grant + 2'(offset))]) begin
        pick_found = 1'b1;
        pick = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign load_next = pick_found && (!next_valid || next_taken);

  // Form this cycle's pair of words
  logic [10:0] occupied;
  logic        buffer_room;
  logic [1:0]  pair_count;
  logic        slot0_header;
  logic        slot1_header;
  logic        slot0_crc;
  logic        slot1_crc;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [1:0]  pop_lane;
  logic [1:0]  pop_number;
  logic        current_finish;
  logic        taken_header_sent;
  logic [31:0] payload_head;
  logic [31:0] payload_second;

  assign buffer_room = occupied <= BUFFER_ROOM_LIMIT;
  assign pop_lane = current_active ? current_lane : next_lane;
  assign payload_head = head_data[pop_lane];
  assign payload_second = second_data[pop_lane];

  always_comb begin
    pair_count = 2'd0;
    slot0_header = 1'b0;
    slot1_header = 1'b0;
    slot0_crc = 1'b0;
    slot1_crc = 1'b0;
    word0 = payload_head;
    word1 = payload_second;
    pop_number = 2'd0;
    current_finish = 1'b0;
    next_taken = 1'b0;
    taken_header_sent = 1'b0;

    if (buffer_room && current_active) begin
      if (current_header_pending) begin
        pair_count = 2'd2;
        slot0_header = 1'b1;
        word0 = current_header;
        word1 = payload_head;
        pop_number = 2'd1;
      end else if (current_remaining >= 8'd2) begin
        pair_count = 2'd2;
        pop_number = 2'd2;
      end else if (current_remaining == 8'd1) begin
        pair_count = 2'd2;
        slot1_crc = 1'b1;
        pop_number = 2'd1;
        current_finish = 1'b1;
        next_taken = next_valid;
      end else begin
        slot0_crc = 1'b1;
        current_finish = 1'b1;
        next_taken = next_valid;
        if (next_valid) begin
          pair_count = 2'd2;
          slot1_header = 1'b1;
          word1 = next_header;
          taken_header_sent = 1'b1;
        end else begin
          pair_count = 2'd1;
        end
      end
    end else if (buffer_room && next_valid) begin
      pair_count = 2'd2;
      slot0_header = 1'b1;
      word0 = next_header;
      word1 = payload_head;
      pop_number = 2'd1;
      next_taken = 1'b1;
      taken_header_sent = 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop_count[lane] = (pop_lane == 2'(lane)) ? pop_number : 2'd0;
    end
  end

  // Advance the packet registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_lane <= 2'd0;
      current_header_pending <= 1'b0;
      current_remaining <= 8'd0;
      current_last <= 1'b0;
      next_valid <= 1'b0;
      next_lane <= 2'd0;
      next_length <= 8'd0;
      next_last <= 1'b0;
      next_fresh <= 1'b0;
      cooling <= 1'b0;
      cooling_lane <= 2'd0;
      last_grant <= 2'd3;
    end else begin
      next_fresh <= load_next;
      cooling <= current_active;
      cooling_lane <= current_lane;

      if (next_taken) begin
        current_active <= 1'b1;
        current_lane <= next_lane;
        current_header_pending <= !taken_header_sent;
        current_remaining <= next_length - 8'(!current_active);
        current_last <= next_last;
      end else if (current_finish) begin
        current_active <= 1'b0;
      end else if (current_active) begin
        current_remaining <= current_remaining - 8'(pop_number);
        if (pair_count != 2'd0) begin
          current_header_pending <= 1'b0;
        end
      end

      if (load_next) begin
        next_valid <= 1'b1;
        next_lane <= pick;
        next_length <= packet_length[pick];
        next_last <= packet_last[pick];
        last_grant <= pick;
      end else if (next_taken) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Load header words
  always_ff @(posedge clk) begin
    if (next_taken) begin
      current_header <= next_header;
    end
    if (load_next) begin
      next_header <= {pick, packet_last[pick], key_frame[pick], 4'd0, packet_length[pick], frame_number[pick]};
    end
  end

  // Count frames a cycle after their last packets are granted, which is early enough because
  // a lane is not granted again while its packet waits or streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      key_phase <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (restart) begin
          frame_number[lane] <= 16'd0;
          key_phase[lane] <= 16'd0;
        end else if (next_fresh && next_last && next_lane == 2'(lane)) begin
          frame_number[lane] <= frame_number[lane] + 16'd1;
          if (key_phase[lane] + 16'd1 == key_interval || frame_number[lane] == 16'hFFFF) begin
            key_phase[lane] <= 16'd0;
          end else begin
            key_phase[lane] <= key_phase[lane] + 16'd1;
          end
        end
      end
    end
  end

  // Register the pair ahead of the CRC
  logic [1:0]  pair_count_q;
  logic        slot1_header_q;
  logic        slot0_crc_q;
  logic        slot1_crc_q;
  logic        crc_restart_q;
  logic [1:0]  crc_lane_q;
  logic        crc_last_q;
  logic [31:0] word0_q;
  logic [31:0] word1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count_q <= 2'd0;
      slot1_header_q <= 1'b0;
      slot0_crc_q <= 1'b0;
      slot1_crc_q <= 1'b0;
      crc_restart_q <= 1'b0;
      crc_lane_q <= 2'd0;
      crc_last_q <= 1'b0;
      occupied <= '0;
    end else begin
      pair_count_q <= pair_count;
      slot1_header_q <= slot1_header;
      slot0_crc_q <= slot0_crc;
      slot1_crc_q <= slot1_crc;
      crc_restart_q <= slot0_header || slot1_header;
      crc_lane_q <= current_lane;
      crc_last_q <= current_last;
      occupied <= occupied + 11'(pair_count) - 11'(read_issued);
    end
  end

  always_ff @(posedge clk) begin
    word0_q <= word0;
    word1_q <= word1;
  end

  // Run the CRC over the registered pair
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] crc_data;
  logic [31:0] crc_one;
  logic [31:0] crc_two;

  // A header behind a CRC word restarts the CRC from its own slot
  assign crc_start = crc_restart_q ? CRC_INITIAL : crc_state;
  assign crc_data = slot1_header_q ? word1_q : word0_q;

  menard_crc32 u_crc (
    .crc_in  (crc_start),
    .data0   (crc_data),
    .data1   (word1_q),
    .crc_one (crc_one),
    .crc_two (crc_two)
  );

  always_ff @(posedge clk) begin
    if (slot1_header_q) begin
      crc_state <= crc_one;
    end else if (pair_count_q == 2'd2) begin
      crc_state <= crc_two;
    end
  end

  assign write_count = pair_count_q;
  assign write_data0 = slot0_crc_q ? ~crc_state : word0_q;
  assign write_data1 = slot1_crc_q ? ~crc_one : word1_q;

  // Count completed frames as their CRC words go to the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_frames <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (restart) begin
          lane_frames[lane] <= 16'd0;
        end else if ((slot0_crc_q || slot1_crc_q) && crc_last_q && crc_lane_q == 2'(lane)) begin
          lane_frames[lane] <= lane_frames[lane] + 16'd1;
        end
      end
    end
  end

endmodule

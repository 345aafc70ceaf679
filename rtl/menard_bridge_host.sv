// Register bridge, host side

module menard_bridge_host (
  input  logic        clk,
  input  logic        rst_n,

  // From the AHB slave
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // To the core side
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,

  // From the core side
  input  logic        acknowledge,
  input  logic        core_reset_n,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_alive;
  logic   launch;
  logic   refuse;
  logic   answer_error;

  // Read as acknowledged after reset, so that no request starts before the real level is known
  menard_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  menard_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  // Refuse every access while the core is seen in reset, in any state, so that nothing taken under a
  // core reset crosses after it. A waiting request is dropped in the same cycle.
  assign refuse = access_valid && !core_alive;
  assign launch = state == IDLE && access_valid && core_alive && !acknowledge_sync;

  assign access_done = refuse || state == ANSWER;
  assign access_error = refuse || answer_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      answer_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_alive) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= ANSWER;
            request <= 1'b0;
            answer_error <= response_error;
            access_rdata <= response_rdata;
          end
        end

        ANSWER: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request for the core side until it is answered
  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= access_write;
      request_addr <= access_addr;
      request_wdata <= access_wdata;
    end
  end

endmodule

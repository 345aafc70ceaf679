// Register bridge, core side

module menard_bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  // From the host side
  input  logic        request,
  input  logic        host_reset_n,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,

  // To the host side
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // Register file
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWERED
  } state_t;

  state_t state;
  logic   request_sync;
  logic   host_alive;
  logic   armed;
  logic   capture;

  // Read as requesting after reset, so that a request is only taken once it has been seen low
  menard_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  menard_sync #(
    .RESET_VALUE (1'b0)
  ) u_host_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (host_reset_n),
    .data_out (host_alive)
  );

  assign capture = state == IDLE && armed && request_sync && host_alive;
  assign access_valid = state == EXECUTE && host_alive;

  // Step the handshake, dropping it while the host side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!host_alive) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          state <= ANSWERED;
          acknowledge <= 1'b1;
        end

        ANSWERED: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the held request into the core domain
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Hold the answer for the host side until the next request
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

endmodule

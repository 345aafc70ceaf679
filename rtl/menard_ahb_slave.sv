// AHB-Lite slave

module menard_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,

  // Register access through the bridge
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error
);

  // Encoded as {hresp, hreadyout} so that both come straight from flops
  typedef enum logic [1:0] {
    WAIT = 2'b00,
    READY = 2'b01,
    ERROR_FIRST = 2'b10,
    ERROR_SECOND = 2'b11
  } state_t;

  state_t state;
  logic   take;
  logic   word_access;

  assign take = hsel && htrans[1] && hready && (state == READY || state == ERROR_SECOND);
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;

  // Step the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          if (take) begin
            state <= state_t'(word_access ? WAIT : ERROR_FIRST);
          end else begin
            state <= READY;
          end
        end

        WAIT: begin
          if (access_done) begin
            state <= state_t'(access_error ? ERROR_FIRST : READY);
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hwrite;
      access_addr <= haddr[11:2];
    end
  end

  assign hreadyout = state[0];
  assign hresp = state[1];
  assign access_valid = state == WAIT;
  assign access_wdata = hwdata;

endmodule

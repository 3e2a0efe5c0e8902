module dgr_regs_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // handshake into the compute domain
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETURN
  } state_t;

  state_t      state;
  logic        ack;
  logic [31:0] read_data;
  logic        error;

  // A new access starts only once the compute side has dropped its
  // acknowledge, which also covers an access abandoned by a reset here.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      ack <= 1'b0;
      read_data <= '0;
      error <= 1'b0;
    end else begin
      ack <= 1'b0;
      read_data <= '0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req && !acknowledge) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            request <= 1'b0;
            ack <= 1'b1;
            read_data <= request_write ? 32'd0 : response_data;
            error <= response_error;
            state <= RETURN;
          end
        end
        default: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && cfg_req) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // port gates
  // The reset can assert at the edge that loads the response, so every
  // output is gated, not only the acknowledge.
  assign cfg_ack = ack && cfg_reset_n;
  assign cfg_rdata = read_data & {32{cfg_reset_n}};
  assign cfg_error = error && cfg_reset_n;

endmodule

module dgr_regs_core
  import dgr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // handshake from the register port
  input  logic                   request,
  input  logic                   request_write,
  input  logic [11:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,

  // configuration and status
  output logic [SHIFT_WIDTH-1:0] control_shift,
  input  logic                   idle,
  input  logic                   frame_open,
  input  logic                   resynchronizing,
  input  logic [4:0]             passes,
  input  logic                   dropped_pixel,
  input  logic                   dropped_pass,
  input  logic                   turnaround_hold,
  input  logic                   empty_period,
  input  logic                   pass_done,

  // w-term table
  output logic                   wterm_busy,
  input  logic                   wterm_read,
  input  logic [7:0]             wterm_read_address,
  output logic                   wterm_enable,
  output logic                   wterm_write,
  output logic [7:0]             wterm_address,
  output logic [63:0]            wterm_write_data,
  input  logic [63:0]            wterm_read_data
);

  localparam logic [23:0] ID_CODE = 24'h444752;
  localparam int COUNTERS = 5;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    MERGE,
    STORE
  } state_t;

  state_t state;

  // counters
  // DROPPED_PIXELS, DROPPED_PASSES, TURNAROUND_HOLDS, EMPTY_PERIODS and
  // PASSES_DONE, at addresses 3 to 7
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][15:0] counter;

  assign event_pulse = {pass_done, empty_period, turnaround_hold, dropped_pass, dropped_pixel};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) begin
        counter[i] <= '0;
      end else if (event_pulse[i] && counter[i] != 16'hffff) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // register decode
  logic        start;
  logic        wterm_access;
  logic [31:0] register_data;
  logic        register_error;

  assign start = request && !acknowledge && state == IDLE;
  assign wterm_access = request_address[11:9] == 3'b010;

  always_comb begin
    register_data = '0;
    register_error = request_write;
    case (request_address)
      12'h000: register_data = {ID_CODE, 8'(CHANNELS)};
      12'h001: begin
        register_data[SHIFT_WIDTH-1:0] = control_shift;
        register_error = 1'b0;
      end
      12'h002: register_data = {19'd0, passes, 5'd0, resynchronizing, frame_open, idle};
      12'h003: register_data[15:0] = counter[0];
      12'h004: register_data[15:0] = counter[1];
      12'h005: register_data[15:0] = counter[2];
      12'h006: register_data[15:0] = counter[3];
      12'h007: register_data[15:0] = counter[4];
      default: register_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_shift <= '0;
    end else if (start && request_write && request_address == 12'h001) begin
      control_shift <= request_data[SHIFT_WIDTH-1:0];
    end
  end

  // w-term read, merge and write
  // The sequencer's reads win the macro. None can come while an access runs,
  // since accesses start only when idle and wterm_busy holds off a new pass.
  logic [7:0]  wterm_word;
  logic        wterm_half;
  logic [63:0] merged;
  logic        fetch_go;
  logic        store_go;

  assign wterm_busy = state != IDLE;
  assign fetch_go = state == FETCH && !wterm_read;
  assign store_go = state == STORE && !wterm_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && wterm_access && idle) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_go) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          state <= request_write ? STORE : IDLE;
        end
        default: begin
          if (store_go) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wterm_word <= request_address[8:1];
      wterm_half <= request_address[0];
    end
    if (state == MERGE) begin
      merged <= wterm_read_data;
      if (wterm_half) begin
        merged[63:32] <= request_data;
      end else begin
        merged[31:0] <= request_data;
      end
    end
  end

  assign wterm_enable = wterm_read || fetch_go || store_go;
  assign wterm_write = !wterm_read && store_go;
  assign wterm_address = wterm_read ? wterm_read_address : wterm_word;
  assign wterm_write_data = merged;

  // response
  // The acknowledge follows the request down without a reset, so a compute
  // reset in mid-access still answers it, with an error.
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_error;

  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    finish_error = 1'b0;
    if (start && !reset_n) begin
      finish = 1'b1;
      finish_error = 1'b1;
    end else if (start && !wterm_access) begin
      finish = 1'b1;
      finish_data = register_data;
      finish_error = register_error;
    end else if (start && !idle) begin
      finish = 1'b1;
      finish_error = 1'b1;
    end else if (state == MERGE && !request_write) begin
      finish = 1'b1;
      finish_data = wterm_half ? wterm_read_data[63:32] : wterm_read_data[31:0];
    end else if (store_go) begin
      finish = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_data <= finish_data;
      response_error <= finish_error;
    end
  end

endmodule

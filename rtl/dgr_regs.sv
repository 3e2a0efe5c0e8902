module dgr_regs
  import dgr_pkg::*;
(
  // register port
  input  logic                   cfg_clk,
  input  logic                   cfg_reset_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_error,

  // compute domain
  input  logic                   clk,
  input  logic                   reset_n,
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

  logic        request;
  logic        request_sync;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_data;
  logic        response_error;

  dgr_regs_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge_sync),
    .response_data(response_data),
    .response_error(response_error)
  );

  dgr_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  dgr_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  dgr_regs_core u_core (
    .clk(clk),
    .reset_n(reset_n),
    .request(request_sync),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .control_shift(control_shift),
    .idle(idle),
    .frame_open(frame_open),
    .resynchronizing(resynchronizing),
    .passes(passes),
    .dropped_pixel(dropped_pixel),
    .dropped_pass(dropped_pass),
    .turnaround_hold(turnaround_hold),
    .empty_period(empty_period),
    .pass_done(pass_done),
    .wterm_busy(wterm_busy),
    .wterm_read(wterm_read),
    .wterm_read_address(wterm_read_address),
    .wterm_enable(wterm_enable),
    .wterm_write(wterm_write),
    .wterm_address(wterm_address),
    .wterm_write_data(wterm_write_data),
    .wterm_read_data(wterm_read_data)
  );

endmodule

module dgr_top
  import dgr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // input link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,

  // output link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // resets
  logic       rst_sync_n;
  logic [1:0] reset_pipe_n;
  logic       reset_n;
  logic       cfg_rst_sync_n;
  logic [1:0] cfg_reset_pipe_n;
  logic       cfg_reset_n;

  dgr_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(rst_sync_n)
  );

  dgr_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(cfg_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_pipe_n <= {reset_pipe_n[0], rst_sync_n};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_pipe_n <= {cfg_reset_pipe_n[0], cfg_rst_sync_n};
  end

  assign reset_n = reset_pipe_n[1];
  assign cfg_reset_n = cfg_reset_pipe_n[1];

  // interconnect
  logic [SHIFT_WIDTH-1:0]       control_shift;
  logic                         push;
  logic [3:0]                   push_slot;
  logic [1:0]                   push_subgrid;
  logic [SHIFT_WIDTH-1:0]       push_shift;
  logic                         queue_full;
  logic [3:0]                   query_slot;
  logic                         query_busy;
  logic [4:0]                   passes;
  logic                         idle;
  logic [1:0]                   loader_subgrid;
  logic [10:0]                  loader_written;
  logic                         head_valid;
  logic [1:0]                   head_subgrid;
  logic [9:0]                   head_progress;
  logic                         after_valid;
  logic [1:0]                   after_subgrid;
  logic                         results_read;
  logic                         read_request;
  logic [WORD_INDEX_WIDTH-1:0]  read_word;
  logic                         read_grant;
  logic                         drain_start;
  logic                         wterm_busy;
  logic                         subgrid_read;
  logic [9:0]                   subgrid_read_address;
  logic                         wterm_read;
  logic [7:0]                   wterm_read_address;
  logic                         phase_read;
  logic [7:0]                   phase_read_address;
  logic                         beat_valid;
  logic [1:0]                   beat_kind;
  logic [CTRL_WIDTH-1:0]        beat_ctrl;
  logic [PIXEL_INDEX_WIDTH-1:0] beat_index;
  logic                         frame_open;
  logic                         resynchronizing;
  logic                         dropped_pixel;
  logic                         dropped_pass;
  logic                         empty_period;
  logic                         turnaround_hold;
  logic                         pass_done;
  logic                         write_request;
  logic [127:0]                 write_data;
  logic                         write_grant;
  logic                         buffer_full;

  // memory pins
  logic [3:0]                   subgrid_enable;
  logic [3:0]                   subgrid_write;
  logic [3:0][7:0]              subgrid_address;
  logic [3:0][PIXEL_WIDTH-1:0]  subgrid_data;
  logic [127:0]                 link_data;
  logic                         phase_enable;
  logic                         phase_write;
  logic [7:0]                   phase_address;
  logic [127:0]                 phase_data;
  logic                         wterm_enable;
  logic                         wterm_write;
  logic [7:0]                   wterm_address;
  logic [63:0]                  wterm_write_data;
  logic [63:0]                  wterm_data;
  logic                         buffer_enable;
  logic                         buffer_write;
  logic [7:0]                   buffer_address;
  logic [127:0]                 buffer_write_data;
  logic [127:0]                 buffer_read_data;

  // tile buses
  logic [7:0]                           row_reset_n;
  logic [7:0]                           row_valid;
  logic [7:0][1:0]                      row_kind;
  logic [7:0][CTRL_WIDTH-1:0]           row_ctrl;
  logic [7:0][PIXEL_INDEX_WIDTH-1:0]    row_index;
  logic [7:0][BUS_DATA_WIDTH-1:0]       row_data;
  logic [15:0][RESULT_WIDTH-1:0]        tile_result;
  logic [15:0][1:0]                     tile_scan_in;
  logic [15:0][1:0]                     tile_scan_out;

  // units
  dgr_link_in u_link_in (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_data(in_data),
    .control_shift(control_shift),
    .push(push),
    .push_slot(push_slot),
    .push_subgrid(push_subgrid),
    .push_shift(push_shift),
    .queue_full(queue_full),
    .query_slot(query_slot),
    .query_busy(query_busy),
    .loader_subgrid(loader_subgrid),
    .loader_written(loader_written),
    .head_valid(head_valid),
    .head_subgrid(head_subgrid),
    .head_progress(head_progress),
    .after_valid(after_valid),
    .after_subgrid(after_subgrid),
    .subgrid_read(subgrid_read),
    .subgrid_read_address(subgrid_read_address),
    .phase_read(phase_read),
    .phase_read_address(phase_read_address),
    .subgrid_enable(subgrid_enable),
    .subgrid_write(subgrid_write),
    .subgrid_address(subgrid_address),
    .phase_enable(phase_enable),
    .phase_write(phase_write),
    .phase_address(phase_address),
    .write_data(link_data),
    .frame_open(frame_open),
    .resynchronizing(resynchronizing),
    .dropped_pixel(dropped_pixel),
    .dropped_pass(dropped_pass)
  );

  dgr_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .push(push),
    .push_slot(push_slot),
    .push_subgrid(push_subgrid),
    .push_shift(push_shift),
    .queue_full(queue_full),
    .query_slot(query_slot),
    .query_busy(query_busy),
    .passes(passes),
    .idle(idle),
    .loader_subgrid(loader_subgrid),
    .loader_written(loader_written),
    .head_valid(head_valid),
    .head_subgrid(head_subgrid),
    .head_progress(head_progress),
    .after_valid(after_valid),
    .after_subgrid(after_subgrid),
    .results_read(results_read),
    .read_request(read_request),
    .read_word(read_word),
    .read_grant(read_grant),
    .drain_start(drain_start),
    .wterm_busy(wterm_busy),
    .subgrid_read(subgrid_read),
    .subgrid_address(subgrid_read_address),
    .wterm_read(wterm_read),
    .wterm_address(wterm_read_address),
    .phase_read(phase_read),
    .phase_address(phase_read_address),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_ctrl(beat_ctrl),
    .beat_index(beat_index),
    .empty_period(empty_period),
    .turnaround_hold(turnaround_hold)
  );

  dgr_broadcast u_broadcast (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_ctrl(beat_ctrl),
    .beat_index(beat_index),
    .beat_macro(subgrid_read_address[9:8]),
    .subgrid_data(subgrid_data),
    .wterm_data(wterm_data),
    .phase_data(phase_data),
    .row_reset_n(row_reset_n),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_ctrl(row_ctrl),
    .row_index(row_index),
    .row_data(row_data)
  );

  dgr_collect u_collect (
    .clk(clk),
    .reset_n(reset_n),
    .drain_start(drain_start),
    .results_read(results_read),
    .read_request(read_request),
    .read_word(read_word),
    .read_grant(read_grant),
    .tile_result(tile_result),
    .buffer_full(buffer_full),
    .write_request(write_request),
    .write_data(write_data),
    .write_grant(write_grant),
    .pass_done(pass_done)
  );

  dgr_link_out u_link_out (
    .clk(clk),
    .reset_n(reset_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .write_request(write_request),
    .write_data(write_data),
    .write_grant(write_grant),
    .buffer_full(buffer_full),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read_data(buffer_read_data)
  );

  dgr_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .clk(clk),
    .reset_n(reset_n),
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
    .wterm_read_data(wterm_data)
  );

  // memories
  dgr_sram_256x128 u_sg0 (
    .clk(clk),
    .enable(subgrid_enable[0]),
    .write(subgrid_write[0]),
    .address(subgrid_address[0]),
    .write_data(link_data),
    .read_data(subgrid_data[0])
  );

  dgr_sram_256x128 u_sg1 (
    .clk(clk),
    .enable(subgrid_enable[1]),
    .write(subgrid_write[1]),
    .address(subgrid_address[1]),
    .write_data(link_data),
    .read_data(subgrid_data[1])
  );

  dgr_sram_256x128 u_sg2 (
    .clk(clk),
    .enable(subgrid_enable[2]),
    .write(subgrid_write[2]),
    .address(subgrid_address[2]),
    .write_data(link_data),
    .read_data(subgrid_data[2])
  );

  dgr_sram_256x128 u_sg3 (
    .clk(clk),
    .enable(subgrid_enable[3]),
    .write(subgrid_write[3]),
    .address(subgrid_address[3]),
    .write_data(link_data),
    .read_data(subgrid_data[3])
  );

  dgr_sram_256x128 u_phase_table (
    .clk(clk),
    .enable(phase_enable),
    .write(phase_write),
    .address(phase_address),
    .write_data(link_data),
    .read_data(phase_data)
  );

  dgr_sram_256x64 u_wterm_table (
    .clk(clk),
    .enable(wterm_enable),
    .write(wterm_write),
    .address(wterm_address),
    .write_data(wterm_write_data),
    .read_data(wterm_data)
  );

  dgr_sram_256x128 u_out_buffer (
    .clk(clk),
    .enable(buffer_enable),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data)
  );

  // tiles
  dgr_tile u_tile_0_0 (
    .clk(clk),
    .rst_n(row_reset_n[0]),
    .bc_tile_id(4'd0),
    .bc_valid(row_valid[0]),
    .bc_kind(row_kind[0]),
    .bc_ctrl(row_ctrl[0]),
    .bc_index(row_index[0]),
    .bc_data(row_data[0]),
    .res_data(tile_result[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  dgr_tile u_tile_0_1 (
    .clk(clk),
    .rst_n(row_reset_n[0]),
    .bc_tile_id(4'd1),
    .bc_valid(row_valid[0]),
    .bc_kind(row_kind[0]),
    .bc_ctrl(row_ctrl[0]),
    .bc_index(row_index[0]),
    .bc_data(row_data[0]),
    .res_data(tile_result[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  dgr_tile u_tile_0_2 (
    .clk(clk),
    .rst_n(row_reset_n[1]),
    .bc_tile_id(4'd2),
    .bc_valid(row_valid[1]),
    .bc_kind(row_kind[1]),
    .bc_ctrl(row_ctrl[1]),
    .bc_index(row_index[1]),
    .bc_data(row_data[1]),
    .res_data(tile_result[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  dgr_tile u_tile_0_3 (
    .clk(clk),
    .rst_n(row_reset_n[1]),
    .bc_tile_id(4'd3),
    .bc_valid(row_valid[1]),
    .bc_kind(row_kind[1]),
    .bc_ctrl(row_ctrl[1]),
    .bc_index(row_index[1]),
    .bc_data(row_data[1]),
    .res_data(tile_result[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  dgr_tile u_tile_1_0 (
    .clk(clk),
    .rst_n(row_reset_n[2]),
    .bc_tile_id(4'd4),
    .bc_valid(row_valid[2]),
    .bc_kind(row_kind[2]),
    .bc_ctrl(row_ctrl[2]),
    .bc_index(row_index[2]),
    .bc_data(row_data[2]),
    .res_data(tile_result[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  dgr_tile u_tile_1_1 (
    .clk(clk),
    .rst_n(row_reset_n[2]),
    .bc_tile_id(4'd5),
    .bc_valid(row_valid[2]),
    .bc_kind(row_kind[2]),
    .bc_ctrl(row_ctrl[2]),
    .bc_index(row_index[2]),
    .bc_data(row_data[2]),
    .res_data(tile_result[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  dgr_tile u_tile_1_2 (
    .clk(clk),
    .rst_n(row_reset_n[3]),
    .bc_tile_id(4'd6),
    .bc_valid(row_valid[3]),
    .bc_kind(row_kind[3]),
    .bc_ctrl(row_ctrl[3]),
    .bc_index(row_index[3]),
    .bc_data(row_data[3]),
    .res_data(tile_result[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  dgr_tile u_tile_1_3 (
    .clk(clk),
    .rst_n(row_reset_n[3]),
    .bc_tile_id(4'd7),
    .bc_valid(row_valid[3]),
    .bc_kind(row_kind[3]),
    .bc_ctrl(row_ctrl[3]),
    .bc_index(row_index[3]),
    .bc_data(row_data[3]),
    .res_data(tile_result[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  dgr_tile u_tile_2_0 (
    .clk(clk),
    .rst_n(row_reset_n[4]),
    .bc_tile_id(4'd8),
    .bc_valid(row_valid[4]),
    .bc_kind(row_kind[4]),
    .bc_ctrl(row_ctrl[4]),
    .bc_index(row_index[4]),
    .bc_data(row_data[4]),
    .res_data(tile_result[8]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[8]),
    .scan_out(tile_scan_out[8])
  );

  dgr_tile u_tile_2_1 (
    .clk(clk),
    .rst_n(row_reset_n[4]),
    .bc_tile_id(4'd9),
    .bc_valid(row_valid[4]),
    .bc_kind(row_kind[4]),
    .bc_ctrl(row_ctrl[4]),
    .bc_index(row_index[4]),
    .bc_data(row_data[4]),
    .res_data(tile_result[9]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[9]),
    .scan_out(tile_scan_out[9])
  );

  dgr_tile u_tile_2_2 (
    .clk(clk),
    .rst_n(row_reset_n[5]),
    .bc_tile_id(4'd10),
    .bc_valid(row_valid[5]),
    .bc_kind(row_kind[5]),
    .bc_ctrl(row_ctrl[5]),
    .bc_index(row_index[5]),
    .bc_data(row_data[5]),
    .res_data(tile_result[10]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[10]),
    .scan_out(tile_scan_out[10])
  );

  dgr_tile u_tile_2_3 (
    .clk(clk),
    .rst_n(row_reset_n[5]),
    .bc_tile_id(4'd11),
    .bc_valid(row_valid[5]),
    .bc_kind(row_kind[5]),
    .bc_ctrl(row_ctrl[5]),
    .bc_index(row_index[5]),
    .bc_data(row_data[5]),
    .res_data(tile_result[11]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[11]),
    .scan_out(tile_scan_out[11])
  );

  dgr_tile u_tile_3_0 (
    .clk(clk),
    .rst_n(row_reset_n[6]),
    .bc_tile_id(4'd12),
    .bc_valid(row_valid[6]),
    .bc_kind(row_kind[6]),
    .bc_ctrl(row_ctrl[6]),
    .bc_index(row_index[6]),
    .bc_data(row_data[6]),
    .res_data(tile_result[12]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[12]),
    .scan_out(tile_scan_out[12])
  );

  dgr_tile u_tile_3_1 (
    .clk(clk),
    .rst_n(row_reset_n[6]),
    .bc_tile_id(4'd13),
    .bc_valid(row_valid[6]),
    .bc_kind(row_kind[6]),
    .bc_ctrl(row_ctrl[6]),
    .bc_index(row_index[6]),
    .bc_data(row_data[6]),
    .res_data(tile_result[13]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[13]),
    .scan_out(tile_scan_out[13])
  );

  dgr_tile u_tile_3_2 (
    .clk(clk),
    .rst_n(row_reset_n[7]),
    .bc_tile_id(4'd14),
    .bc_valid(row_valid[7]),
    .bc_kind(row_kind[7]),
    .bc_ctrl(row_ctrl[7]),
    .bc_index(row_index[7]),
    .bc_data(row_data[7]),
    .res_data(tile_result[14]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[14]),
    .scan_out(tile_scan_out[14])
  );

  dgr_tile u_tile_3_3 (
    .clk(clk),
    .rst_n(row_reset_n[7]),
    .bc_tile_id(4'd15),
    .bc_valid(row_valid[7]),
    .bc_kind(row_kind[7]),
    .bc_ctrl(row_ctrl[7]),
    .bc_index(row_index[7]),
    .bc_data(row_data[7]),
    .res_data(tile_result[15]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[15]),
    .scan_out(tile_scan_out[15])
  );

  // scan chains
  // Chain k runs through both chains of tile 2k, then both of tile 2k + 1.
  // Chains 8 and 9 are the top's own and are stitched after placement.
  for (genvar k = 0; k < 8; k++) begin : chain
    assign tile_scan_in[2 * k][0] = scan_in[k];
    assign tile_scan_in[2 * k][1] = tile_scan_out[2 * k][0];
    assign tile_scan_in[2 * k + 1][0] = tile_scan_out[2 * k][1];
    assign tile_scan_in[2 * k + 1][1] = tile_scan_out[2 * k + 1][0];
    assign scan_out[k] = tile_scan_out[2 * k + 1][1];
  end

  assign scan_out[9:8] = 2'b00;

endmodule

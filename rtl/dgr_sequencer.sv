module dgr_sequencer
  import dgr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // pass commands from the link
  input  logic                         push,
  input  logic [3:0]                   push_slot,
  input  logic [1:0]                   push_subgrid,
  input  logic [SHIFT_WIDTH-1:0]       push_shift,
  output logic                         queue_full,
  input  logic [3:0]                   query_slot,
  output logic                         query_busy,
  output logic [4:0]                   passes,
  output logic                         idle,

  // subgrid interlocks
  input  logic [1:0]                   loader_subgrid,
  input  logic [10:0]                  loader_written,
  output logic                         head_valid,
  output logic [1:0]                   head_subgrid,
  output logic [9:0]                   head_progress,
  output logic                         after_valid,
  output logic [1:0]                   after_subgrid,

  // collector
  input  logic                         results_read,
  input  logic                         read_request,
  input  logic [WORD_INDEX_WIDTH-1:0]  read_word,
  output logic                         read_grant,
  output logic                         drain_start,

  input  logic                         wterm_busy,

  // memory reads
  output logic                         subgrid_read,
  output logic [9:0]                   subgrid_address,
  output logic                         wterm_read,
  output logic [7:0]                   wterm_address,
  output logic                         phase_read,
  output logic [7:0]                   phase_address,

  // beat, in step with the memory reads
  output logic                         beat_valid,
  output logic [1:0]                   beat_kind,
  output logic [CTRL_WIDTH-1:0]        beat_ctrl,
  output logic [PIXEL_INDEX_WIDTH-1:0] beat_index,

  // counter events
  output logic                         empty_period,
  output logic                         turnaround_hold
);

  localparam int STEP_WIDTH = $clog2(PERIOD);
  localparam int GAP_WIDTH = $clog2(2 * PERIOD);
  localparam logic [9:0] LAST_PIXEL = 10'd1023;

  // pass queue
  logic [15:0]                        entry_valid;
  logic [15:0][3:0]                   entry_slot;
  logic [15:0][1:0]                   entry_subgrid;
  logic [15:0][SHIFT_WIDTH-1:0]       entry_shift;
  logic [3:0]                         head;
  logic [3:0]                         tail;
  logic [4:0]                         count;

  // pass state
  logic [STEP_WIDTH-1:0]              step;
  logic                               running;
  logic [9:0]                         pixel;
  logic                               shadow_full;
  logic [3:0]                         preload_tile;
  logic                               drain_pending;
  logic [SHIFT_WIDTH-1:0]             drain_shift;
  logic [GAP_WIDTH-1:0]               gap;

  logic [3:0]                         after;
  logic [3:0]                         target;
  logic                               written;
  logic                               pixel_slot;
  logic                               pixel_go;
  logic                               last_pixel;
  logic                               follow;
  logic                               prime_go;
  logic                               drain_go;
  logic                               coef_go;
  logic                               pop;

  assign after = head + 4'd1;
  assign target = running ? after : head;

  assign head_valid = entry_valid[head];
  assign head_subgrid = entry_subgrid[head];
  assign head_progress = running ? pixel : 10'd0;
  assign after_valid = entry_valid[after];
  assign after_subgrid = entry_subgrid[after];

  assign queue_full = count[4];
  assign passes = count;
  assign idle = count == 5'd0 && !drain_pending;

  always_comb begin
    query_busy = 1'b0;
    for (int i = 0; i < 16; i++) begin
      query_busy = query_busy || (entry_valid[i] && entry_slot[i] == query_slot);
    end
  end

  // beat choice
  // Pixel and priming beats keep to the first cycle of each period; drain,
  // coefficient and read beats take the cycles left over, in that order.
  logic [1:0] lag;

  assign lag = loader_subgrid - head_subgrid;
  assign written = (lag[0] ^ lag[1]) || (lag == 2'd0 && loader_written > {1'b0, pixel});
  assign pixel_slot = running && step == '0;
  assign pixel_go = pixel_slot && written;
  assign last_pixel = pixel == LAST_PIXEL;
  assign follow = results_read && entry_valid[after] && shadow_full;
  assign prime_go = !running && step == '0 && head_valid && shadow_full && !drain_pending && gap == '0 && !wterm_busy;
  assign drain_go = !pixel_go && !prime_go && drain_pending && results_read && gap == '0;
  assign coef_go = !pixel_go && !prime_go && !drain_go && entry_valid[target] && !shadow_full;
  assign read_grant = !pixel_go && !prime_go && !drain_go && !coef_go && read_request;
  assign pop = pixel_go && last_pixel;

  assign drain_start = (pop && results_read) || drain_go;
  assign turnaround_hold = pop && !results_read;
  assign empty_period = pixel_slot && !written;

  // queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 4'd1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= after;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[tail] <= push_slot;
      entry_subgrid[tail] <= push_subgrid;
      entry_shift[tail] <= push_shift;
    end
  end

  // pass progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
      running <= 1'b0;
      pixel <= '0;
      shadow_full <= 1'b0;
      preload_tile <= '0;
      drain_pending <= 1'b0;
      gap <= '0;
    end else begin
      if (step == STEP_WIDTH'(PERIOD - 1)) begin
        step <= '0;
      end else begin
        step <= step + 1'b1;
      end

      if (gap != '0) begin
        gap <= gap - 1'b1;
      end

      if (pixel_go) begin
        pixel <= pixel + 10'd1;
      end

      if (pop) begin
        running <= follow;
      end

      if (pop && !results_read) begin
        drain_pending <= 1'b1;
        gap <= GAP_WIDTH'(2 * PERIOD - 1);
      end

      if (drain_go) begin
        drain_pending <= 1'b0;
        gap <= GAP_WIDTH'(PERIOD - 1);
      end

      if (prime_go) begin
        running <= 1'b1;
      end

      if (coef_go) begin
        preload_tile <= preload_tile + 4'd1;
        if (preload_tile == 4'd15) begin
          shadow_full <= 1'b1;
        end
      end

      if (prime_go || (pop && follow)) begin
        shadow_full <= 1'b0;
        preload_tile <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      drain_shift <= entry_shift[head];
    end
  end

  // beat and memory read registers
  logic                         next_beat;
  logic [CTRL_WIDTH-1:0]        pixel_ctrl;
  logic [PIXEL_INDEX_WIDTH-1:0] next_index;

  assign next_beat = !last_pixel || follow;
  assign next_index = last_pixel ? 10'd0 : pixel + 10'd1;

  always_comb begin
    pixel_ctrl = '0;
    pixel_ctrl[CTRL_PIXEL] = 1'b1;
    pixel_ctrl[CTRL_FIRST] = pixel == 10'd0;
    pixel_ctrl[CTRL_LAST] = last_pixel;
    pixel_ctrl[CTRL_DRAIN_NOW] = last_pixel && results_read;
    pixel_ctrl[CTRL_NEXT] = next_beat;
    pixel_ctrl[CTRL_NEXT_NEW] = last_pixel && follow;
    if (last_pixel && results_read) begin
      pixel_ctrl[CTRL_SHIFT_LSB +: SHIFT_WIDTH] = entry_shift[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      subgrid_read <= 1'b0;
      wterm_read <= 1'b0;
      phase_read <= 1'b0;
    end else begin
      beat_valid <= pixel_go || prime_go || drain_go || coef_go || read_grant;
      subgrid_read <= pixel_go;
      wterm_read <= (pixel_go && next_beat) || prime_go;
      phase_read <= coef_go;
    end
  end

  always_ff @(posedge clk) begin
    beat_ctrl <= '0;
    beat_index <= '0;
    beat_kind <= BEAT_PIXEL;
    if (pixel_go) begin
      beat_ctrl <= pixel_ctrl;
      beat_index <= next_index;
    end else if (prime_go) begin
      beat_ctrl[CTRL_NEXT] <= 1'b1;
      beat_ctrl[CTRL_NEXT_NEW] <= 1'b1;
    end else if (drain_go) begin
      beat_kind <= BEAT_DRAIN;
      beat_ctrl[CTRL_SHIFT_LSB +: SHIFT_WIDTH] <= drain_shift;
    end else if (coef_go) begin
      beat_kind <= BEAT_COEF;
    end else if (read_grant) begin
      beat_kind <= BEAT_READ;
      beat_index <= PIXEL_INDEX_WIDTH'(read_word);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_go) begin
      subgrid_address <= pixel;
    end
    if (pixel_go || prime_go) begin
      wterm_address <= pixel_go ? next_index[9:2] : 8'd0;
    end
    if (coef_go) begin
      phase_address <= {entry_slot[target], preload_tile};
    end
  end

endmodule

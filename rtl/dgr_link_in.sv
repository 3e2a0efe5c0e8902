module dgr_link_in
  import dgr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // link
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [1:0]             in_kind,
  input  logic [127:0]           in_data,

  input  logic [SHIFT_WIDTH-1:0] control_shift,

  // pass queue
  output logic                   push,
  output logic [3:0]             push_slot,
  output logic [1:0]             push_subgrid,
  output logic [SHIFT_WIDTH-1:0] push_shift,
  input  logic                   queue_full,
  output logic [3:0]             query_slot,
  input  logic                   query_busy,

  // subgrid interlocks
  output logic [1:0]             loader_subgrid,
  output logic [10:0]            loader_written,
  input  logic                   head_valid,
  input  logic [1:0]             head_subgrid,
  input  logic [9:0]             head_progress,
  input  logic                   after_valid,
  input  logic [1:0]             after_subgrid,

  // sequencer reads, which win over writes
  input  logic                   subgrid_read,
  input  logic [9:0]             subgrid_read_address,
  input  logic                   phase_read,
  input  logic [7:0]             phase_read_address,

  // subgrid buffer and phase-increment table
  output logic [3:0]             subgrid_enable,
  output logic [3:0]             subgrid_write,
  output logic [3:0][7:0]        subgrid_address,
  output logic                   phase_enable,
  output logic                   phase_write,
  output logic [7:0]             phase_address,
  output logic [127:0]           write_data,

  // status
  output logic                   frame_open,
  output logic                   resynchronizing,
  output logic                   dropped_pixel,
  output logic                   dropped_pass
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_COEF = 2'd2;
  localparam logic [1:0] KIND_COMMAND = 2'd3;

  // skid buffer
  // The word at the head is acted on in place, so the memories are written
  // straight from its register.
  logic         word_valid;
  logic [1:0]   word_kind;
  logic [127:0] word_data;
  logic         spare_valid;
  logic [1:0]   spare_kind;
  logic [127:0] spare_data;
  logic         ready;
  logic         accept;
  logic         pop;
  logic         word_valid_next;
  logic         spare_valid_next;

  assign in_ready = ready && reset_n;
  assign accept = in_valid && in_ready;

  always_comb begin
    word_valid_next = word_valid;
    spare_valid_next = spare_valid;
    if (!word_valid || pop) begin
      word_valid_next = spare_valid || accept;
      spare_valid_next = spare_valid && accept;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      word_valid <= word_valid_next;
      spare_valid <= spare_valid_next;
      ready <= !(word_valid_next && spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!word_valid || pop) begin
      if (spare_valid) begin
        word_kind <= spare_kind;
        word_data <= spare_data;
      end else begin
        word_kind <= in_kind;
        word_data <= in_data;
      end
    end
    if (accept && word_valid && !(pop && !spare_valid)) begin
      spare_kind <= in_kind;
      spare_data <= in_data;
    end
  end

  // word fields
  logic [3:0] coef_slot;
  logic [3:0] coef_tile;
  logic [3:0] command_slot;
  logic       command_new;

  assign coef_slot = word_data[COEF_SLOT_LSB +: 4];
  assign coef_tile = word_data[COEF_TILE_LSB +: 4];
  assign command_slot = word_data[3:0];
  assign command_new = word_data[4];

  // loader
  logic [1:0]  loader;
  logic [10:0] written;
  logic [1:0]  commanded;
  logic        resync;
  logic        open;

  logic        pixel_kind;
  logic        pixel_keep;
  logic [9:0]  pixel_index;
  logic [1:0]  pixel_subgrid;
  logic [1:0]  head_lag;
  logic [1:0]  after_lag;
  logic        pixel_blocked;
  logic        pixel_go;

  assign pixel_kind = word_kind == KIND_PIXEL || word_kind == KIND_FIRST;
  assign pixel_keep = !resync && (word_kind == KIND_FIRST || open);
  assign pixel_index = word_kind == KIND_FIRST ? 10'd0 : written[9:0];
  assign pixel_subgrid = word_kind == KIND_FIRST ? loader + 2'd1 : loader;

  // write after read
  // Passes on older subgrids sit at the front of the queue. The head pass
  // blocks pixel k until it has read k, and a pass behind it on an older
  // subgrid has read nothing yet.
  assign head_lag = pixel_subgrid - head_subgrid;
  assign after_lag = pixel_subgrid - after_subgrid;

  always_comb begin
    pixel_blocked = 1'b0;
    if (head_valid && (head_lag[0] ^ head_lag[1]) && head_progress <= pixel_index) begin
      pixel_blocked = 1'b1;
    end
    if (after_valid && (after_lag[0] ^ after_lag[1])) begin
      pixel_blocked = 1'b1;
    end
    if (subgrid_read && subgrid_read_address[9:8] == pixel_index[9:8]) begin
      pixel_blocked = 1'b1;
    end
  end

  assign pixel_go = word_valid && pixel_kind && pixel_keep && !pixel_blocked;

  // coefficient words and pass commands
  logic [15:0][15:0] received;
  logic              coef_go;
  logic              command_take;
  logic              command_queue;

  assign query_slot = coef_slot;
  assign coef_go = word_valid && word_kind == KIND_COEF && !query_busy && !phase_read;
  assign command_take = word_valid && word_kind == KIND_COMMAND && (resync || !queue_full);
  assign command_queue = command_take && (!resync || (command_new && received[command_slot] == 16'hffff));

  assign dropped_pixel = word_valid && pixel_kind && !pixel_keep;
  assign dropped_pass = command_take && !command_queue;
  assign pop = pixel_go || coef_go || command_take || dropped_pixel;

  assign push = command_queue;
  assign push_slot = command_slot;
  assign push_subgrid = command_new ? commanded + 2'd1 : commanded;
  assign push_shift = control_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loader <= '0;
      written <= '0;
      commanded <= '0;
      resync <= 1'b1;
      open <= 1'b0;
      received <= '0;
    end else begin
      if (pixel_go) begin
        loader <= pixel_subgrid;
        written <= {1'b0, pixel_index} + 11'd1;
        open <= pixel_index != 10'd1023;
      end
      if (coef_go) begin
        received[coef_slot][coef_tile] <= 1'b1;
      end
      if (command_queue) begin
        commanded <= push_subgrid;
        resync <= 1'b0;
      end
    end
  end

  assign loader_subgrid = loader;
  assign loader_written = written;
  assign frame_open = open;
  assign resynchronizing = resync;

  // memory ports
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (subgrid_read && subgrid_read_address[9:8] == 2'(m)) begin
        subgrid_enable[m] = 1'b1;
        subgrid_write[m] = 1'b0;
        subgrid_address[m] = subgrid_read_address[7:0];
      end else begin
        subgrid_enable[m] = pixel_go && pixel_index[9:8] == 2'(m);
        subgrid_write[m] = 1'b1;
        subgrid_address[m] = pixel_index[7:0];
      end
    end
  end

  assign phase_enable = phase_read || coef_go;
  assign phase_write = !phase_read;
  assign phase_address = phase_read ? phase_read_address : {coef_slot, coef_tile};
  assign write_data = word_data;

endmodule

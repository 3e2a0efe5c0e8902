`ifndef DGR_CHANNELS
`define DGR_CHANNELS 6
`endif

/* verilator lint_off UNUSEDPARAM */
package dgr_pkg;

  // sizes
  localparam int CHANNELS = `DGR_CHANNELS;
  localparam int ENTRIES = 4 * CHANNELS;
  localparam int PERIOD = 2 * CHANNELS;
  localparam int TILES = 16;

  // number formats
  localparam int SAMPLE_WIDTH = 16;
  localparam int COEF_WIDTH = 18;
  localparam int PHASE_WIDTH = 20;
  localparam int PHASOR_WIDTH = 10;
  localparam int PRODUCT_WIDTH = 17;
  localparam int SUM_WIDTH = 27;
  localparam int SHIFT_WIDTH = 4;
  localparam int RESULT_WIDTH = 2 * SAMPLE_WIDTH;

  // tile bus beat kinds (bc_kind)
  localparam logic [1:0] BEAT_PIXEL = 2'd0;
  localparam logic [1:0] BEAT_COEF = 2'd1;
  localparam logic [1:0] BEAT_DRAIN = 2'd2;
  localparam logic [1:0] BEAT_READ = 2'd3;

  // bc_ctrl bits of pixel and drain beats
  localparam int CTRL_PIXEL = 0;
  localparam int CTRL_FIRST = 1;
  localparam int CTRL_LAST = 2;
  localparam int CTRL_DRAIN_NOW = 3;
  localparam int CTRL_NEXT = 4;
  localparam int CTRL_NEXT_NEW = 5;
  localparam int CTRL_SHIFT_LSB = 6;
  localparam int CTRL_WIDTH = CTRL_SHIFT_LSB + SHIFT_WIDTH;

  // bc_data of a pixel beat
  localparam int PIXEL_WIDTH = 128;
  localparam int NTERM_LSB = 128;
  localparam int BUS_DATA_WIDTH = NTERM_LSB + SAMPLE_WIDTH;
  localparam int PIXEL_INDEX_WIDTH = 10;

  // coefficient word
  localparam int COEF_U0_LSB = 0;
  localparam int COEF_V0_LSB = 18;
  localparam int COEF_W0_LSB = 36;
  localparam int COEF_DU_LSB = 54;
  localparam int COEF_DV_LSB = 72;
  localparam int COEF_DW_LSB = 90;
  localparam int COEF_TILE_LSB = 108;
  localparam int COEF_SLOT_LSB = 112;
  localparam int COEF_SET_WIDTH = 6 * COEF_WIDTH;

  // read beats and result timing, in cycles at the tile pins
  localparam int WORD_INDEX_WIDTH = 5;
  localparam int RESULT_LATENCY = 64;
  localparam int READ_LATENCY = 2;

endpackage
/* verilator lint_on UNUSEDPARAM */

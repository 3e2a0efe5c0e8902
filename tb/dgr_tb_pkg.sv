package dgr_tb_pkg;

  localparam int PIXELS = 1024;
  localparam int SIDE = 32;
  localparam string PHASOR_TABLE_FILE = "tests/cases/phasor_table.hex";

  typedef logic [127:0] subgrid_t [PIXELS];
  typedef logic [15:0] nterm_t [PIXELS];
  typedef logic [107:0] coef_set_t [16];

  // xorshift32, so that every simulator draws the same stimulus
  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int draw_range(ref int unsigned state, input int low, input int high);
    return low + int'(draw(state) % (high - low + 1));
  endfunction

  function automatic logic [15:0] draw_sample(ref int unsigned state, input int amplitude);
    return 16'(draw_range(state, -amplitude, amplitude));
  endfunction

  function automatic logic [127:0] draw_pixel(ref int unsigned state, input int amplitude);
    logic [127:0] word;
    for (int half = 0; half < 8; half++)
      word[16 * half +: 16] = draw_sample(state, amplitude);
    return word;
  endfunction

  function automatic logic [107:0] draw_coef(ref int unsigned state, input bit with_w);
    logic [107:0] fields;
    for (int field = 0; field < 6; field++)
      fields[18 * field +: 18] = 18'(draw(state));
    if (!with_w) begin
      fields[36 +: 18] = '0;
      fields[90 +: 18] = '0;
    end
    return fields;
  endfunction

  function automatic logic [107:0] coef_fields(input logic [17:0] u0, input logic [17:0] v0, input logic [17:0] w0,
                                               input logic [17:0] du, input logic [17:0] dv, input logic [17:0] dw);
    return {dw, dv, du, w0, v0, u0};
  endfunction

  // link words

  function automatic logic [127:0] coef_word(input int tile, input int slot, input logic [107:0] fields);
    return {12'h0, 4'(slot), 4'(tile), fields};
  endfunction

  function automatic logic [127:0] command_word(input int slot, input bit new_subgrid);
    return {123'h0, new_subgrid, 4'(slot)};
  endfunction

  // arithmetic

  function automatic logic signed [17:0] channel_term(input logic [107:0] fields, input int term, input int channel);
    logic signed [17:0] base;
    logic signed [17:0] step;
    base = fields[18 * term +: 18];
    step = fields[18 * (term + 3) +: 18];
    return 18'(base + channel * step);
  endfunction

  function automatic logic [19:0] phase_of(input logic [107:0] fields, input int channel, input int pixel,
                                           input logic [15:0] n);
    longint u;
    longint v;
    longint w;
    longint total;
    u = channel_term(fields, 0, channel);
    v = channel_term(fields, 1, channel);
    w = channel_term(fields, 2, channel);
    total = u * (pixel % SIDE) + v * (pixel / SIDE) + ((w * longint'($signed(n))) >>> 15);
    return total[19:0];
  endfunction

  class Reference;

    logic [8:0] phasor_table [257];

    function new();
      $readmemh(PHASOR_TABLE_FILE, phasor_table);
    endfunction

    function void phasor_of(input logic [19:0] phase, output int cosine, output int sine);
      int quarter;
      int step;
      int low;
      int high;
      quarter = int'(phase[19:18]);
      step = int'(phase[17:10]);
      low = int'(phasor_table[step]);
      high = int'(phasor_table[256 - step]);
      case (quarter)
        0: begin cosine = high; sine = low; end
        1: begin cosine = -low; sine = high; end
        2: begin cosine = -high; sine = -low; end
        default: begin cosine = low; sine = -high; end
      endcase
    endfunction

    function int round_product(input int value);
      return (value + 512) >>> 10;
    endfunction

    function logic [15:0] scale(input int total, input int shift);
      int value;
      value = total;
      if (shift > 0)
        value = (value + (1 << (shift - 1))) >>> shift;
      if (value > 32767)
        value = 32767;
      if (value < -32768)
        value = -32768;
      return 16'(value);
    endfunction

    // four polarizations of one channel of one tile
    function logic [127:0] visibility(const ref subgrid_t pixels, const ref nterm_t nterm,
                                input logic [107:0] fields, input int channel, input int shift);
      int real_sum [4];
      int imag_sum [4];
      int cosine;
      int sine;
      int a;
      int b;
      logic [127:0] word;
      for (int p = 0; p < 4; p++) begin
        real_sum[p] = 0;
        imag_sum[p] = 0;
      end
      for (int k = 0; k < PIXELS; k++) begin
        phasor_of(phase_of(fields, channel, k, nterm[k]), cosine, sine);
        for (int p = 0; p < 4; p++) begin
          a = int'($signed(pixels[k][32 * p +: 16]));
          b = int'($signed(pixels[k][32 * p + 16 +: 16]));
          real_sum[p] += round_product(a * cosine - b * sine);
          imag_sum[p] += round_product(a * sine + b * cosine);
        end
      end
      for (int p = 0; p < 4; p++)
        word[32 * p +: 32] = {scale(imag_sum[p], shift), scale(real_sum[p], shift)};
      return word;
    endfunction

  endclass

endpackage

// =============================================================================
// tical_tb_pkg.sv   Testbench reference arithmetic and register map
// =============================================================================
package tical_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_SF_LEN        = 16'h000C;
  localparam logic [15:0] REG_SF_OFFSET     = 16'h0010;
  localparam logic [15:0] REG_OVERRUN       = 16'h0014;
  localparam logic [15:0] REG_SWAPS         = 16'h0018;
  localparam logic [15:0] REG_FIELD_START   = 16'h0100;
  localparam logic [15:0] REG_FIELD_SHAPE   = 16'h0104;
  localparam logic [15:0] REG_FIELD_SPACING = 16'h0108;
  localparam logic [15:0] REG_FIELD_REF     = 16'h010C;
  localparam logic [15:0] REG_COEF_GAIN     = 16'h0200;
  localparam logic [15:0] REG_COEF_OFFSET   = 16'h0204;
  localparam logic [15:0] REG_COEF_DELAY    = 16'h0208;
  localparam logic [15:0] REG_EST_CTRL      = 16'h1000;
  localparam logic [15:0] REG_EST_STATUS    = 16'h1004;
  localparam logic [15:0] REG_SYM_STEP      = 16'h1008;
  localparam logic [15:0] REG_TIMING_PHASE  = 16'h100C;
  localparam logic [15:0] REG_UPDATES       = 16'h1010;
  localparam logic [15:0] REG_SETS          = 16'h1014;
  localparam logic [15:0] REG_EST_LATENCY   = 16'h1018;
  localparam logic [15:0] REG_STATE         = 16'h2000;
  localparam logic [15:0] REG_SYM0          = 16'h4000;
  localparam logic [15:0] REG_SYM1          = 16'h4400;
  localparam logic [15:0] REG_ROW_STAGE     = 16'h8000;
  localparam logic [15:0] REG_ROW_WRITE     = 16'h8020;
  localparam logic [15:0] REG_ROW_READ      = 16'h8024;

  localparam logic [31:0] ID_VALUE          = 32'h5449_4341;

  localparam logic [1:0]  RESP_OKAY         = 2'd0;
  localparam logic [1:0]  RESP_SLVERR       = 2'd2;

  localparam logic [15:0] GAIN_UNITY        = 16'h4000;


  // ---------------------------------------------------------------------------
  // Sub-stream of position k in a beat of phase p
  // ---------------------------------------------------------------------------
  function automatic int substream(input int k, input int phase);
    int s;
    s = 2 * phase + (k & 1);
    if (k >= 2) s += 8;
    return s;
  endfunction

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int sat12(input longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Correction lane
  // ---------------------------------------------------------------------------
  function automatic int correct(input int x, input logic [15:0] gain, input logic [15:0] offset);
    longint product;
    product = (16 * longint'(x) - longint'($signed(offset))) * longint'($signed(gain));
    return sat12((product + (longint'(1) <<< 17)) >>> 18);
  endfunction

  // ---------------------------------------------------------------------------
  // Farrow lane, p[0..3] holding c[m-q-2] to c[m-q+1]
  // ---------------------------------------------------------------------------
  function automatic longint round16(input longint value);
    return (value + 32768) >>> 16;
  endfunction

  function automatic int farrow(input int p [4], input logic [15:0] frac);
    longint c3, c2, c1, c0, f, h2, h1, h0;
    f  = longint'(frac);
    c3 = p[0] - 3 * p[1] + 3 * p[2] - p[3];
    c2 = 3 * p[1] - 6 * p[2] + 3 * p[3];
    c1 = -p[0] + 6 * p[1] - 3 * p[2] - 2 * p[3];
    c0 = 6 * p[2];
    h2 = c2 + round16(c3 * f);
    h1 = c1 + round16(h2 * f);
    h0 = c0 + round16(h1 * f);
    return sat12(round16(h0 * 10923));
  endfunction

  function automatic int sample_of(input logic [47:0] beat, input int k);
    return int'($signed(beat[12*k +: 12]));
  endfunction

endpackage

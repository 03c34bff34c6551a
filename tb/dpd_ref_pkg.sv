// ---------------------------------------------------------------------------
// dpd_ref_pkg.sv : reference arithmetic and register map for the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package dpd_ref_pkg;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDR_STATUS      = 16'h0000;
  localparam logic [15:0] ADDR_STATE       = 16'h0004;
  localparam logic [15:0] ADDR_SWAP        = 16'h0008;
  localparam logic [15:0] ADDR_SWAP_VECTOR = 16'h000C;
  localparam logic [15:0] ADDR_CAPTURE     = 16'h0010;
  localparam logic [15:0] ADDR_COEF        = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE_IN  = 16'h8000;
  localparam logic [15:0] ADDR_CAPTURE_OUT = 16'hA000;

  localparam int STATE_SWAP_PENDING = 2;
  localparam int STATE_CAPTURE_BUSY = 5;
  localparam int STATE_CAPTURE_DONE = 6;

  localparam int MAX_TAPS     = 2;
  localparam int COEF_PER_TAP = 5;
  localparam int CAPTURE_ROWS = 256;

  // Coefficient set as the broadcast word: ten 14-bit fields per tap,
  // c0_re c0_im c2_re c2_im c4_re c4_im cg_re cg_im cd_re cd_im from the LSB.
  typedef logic [140*MAX_TAPS-1:0] coef_set_t;

  function automatic logic [15:0] coef_addr(int set, int tap, int index);
    return ADDR_COEF + 16'(64 * set + 32 * tap + 4 * index);
  endfunction

  function automatic int coef_field(coef_set_t cs, int tap, int field);
    logic signed [13:0] value;
    value = cs[140 * tap + 14 * field +: 14];
    return int'(value);
  endfunction

  // APB word of coefficient index j (0 c0, 1 c2, 2 c4, 3 cg, 4 cd)
  function automatic logic [31:0] coef_word(coef_set_t cs, int tap, int index);
    logic [31:0] word;
    word        = '0;
    word[13:0]  = cs[140 * tap + 28 * index +: 14];
    word[29:16] = cs[140 * tap + 28 * index + 14 +: 14];
    return word;
  endfunction

  function automatic coef_set_t reset_set();
    coef_set_t cs;
    cs        = '0;
    cs[13:0]  = 14'd4096;
    return cs;
  endfunction

  // -------------------------------------------------------------------------
  // Arithmetic
  // -------------------------------------------------------------------------

  function automatic int power2(int i, int q);
    longint sum;
    sum = (longint'(i) * i + longint'(q) * q + 1024) >>> 11;
    return (sum > 4095) ? 4095 : int'(sum);
  endfunction

  function automatic int power4(int p2);
    longint sum;
    sum = (longint'(p2) * p2 + 1024) >>> 11;
    return (sum > 4095) ? 4095 : int'(sum);
  endfunction

  function automatic int round_sat14(longint acc);
    longint y;
    y = (acc + (64'sd1 <<< 21)) >>> 22;
    if (y > 8191)
      return 8191;
    if (y < -8192)
      return -8192;
    return int'(y);
  endfunction

  function automatic int field12(logic [191:0] vec, int lane, int part);
    logic signed [11:0] value;
    value = vec[24 * lane + 12 * part +: 12];
    return int'(value);
  endfunction

  // One output sample. Context index c holds sample n - 2 + c, so index 2 is
  // the sample itself and index 3 the lead sample.
  function automatic logic [27:0] ref_sample(int taps, coef_set_t cs,
                                             int xi[4], int xq[4],
                                             int p2[4], int p4[4]);
    longint acc_re;
    longint acc_im;
    longint gain_re;
    longint gain_im;
    int     n;
    logic [27:0] y;

    acc_re = 0;
    acc_im = 0;
    for (int l = 0; l < taps; l++) begin
      n = 2 - l;
      gain_re = longint'(coef_field(cs, l, 0)) * 2048
              + longint'(coef_field(cs, l, 2)) * p2[n]
              + longint'(coef_field(cs, l, 4)) * p4[n]
              + longint'(coef_field(cs, l, 6)) * p2[n - 1]
              + longint'(coef_field(cs, l, 8)) * p2[n + 1];
      gain_im = longint'(coef_field(cs, l, 1)) * 2048
              + longint'(coef_field(cs, l, 3)) * p2[n]
              + longint'(coef_field(cs, l, 5)) * p4[n]
              + longint'(coef_field(cs, l, 7)) * p2[n - 1]
              + longint'(coef_field(cs, l, 9)) * p2[n + 1];
      acc_re += gain_re * xi[n] - gain_im * xq[n];
      acc_im += gain_re * xq[n] + gain_im * xi[n];
    end
    y[13:0]  = 14'(round_sat14(acc_re));
    y[27:14] = 14'(round_sat14(acc_im));
    return y;
  endfunction

endpackage

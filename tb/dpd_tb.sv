// ---------------------------------------------------------------------------
// dpd_tb.sv : actuator top-level self-checking testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dpd_tb;

  import dpd_ref_pkg::*;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real PCLK_NS         = 10.0;
  localparam real PCLK_OFFSET_NS  = 3.217;
  localparam real DSP_RESET_NS    = 30.0;
  localparam int  APB_RESET_CYC   = 3;
  localparam int  LATENCY         = 14;
  localparam int  APB_WAIT_LIMIT  = 64;
  localparam int  ERROR_LIMIT     = 20;
  localparam int  SYNC_EDGES      = 3;
  localparam int  FLUSH_CYCLES    = 16;
  localparam int  FIRST_ACCEPT    = SYNC_EDGES + FLUSH_CYCLES;
  localparam int  READY_SEEN_CYC  = 8;
  localparam int  GOLD_MAX        = 2048;
  localparam real WATCHDOG_US     = 200.0;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         clk_dsp     = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_dsp_n   = 1'b0;
  logic         presetn     = 1'b0;
  logic [191:0] in_data     = '0;
  logic         in_valid    = 1'b0;
  logic         tx_on       = 1'b0;
  logic [223:0] out_data;
  logic         out_valid;
  logic [15:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  dpd_actuator dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .tx_on       (tx_on),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run control and error reporting
  // =========================================================================

  string  test_name = "workload";
  int     seed      = 1;
  real    period_ns = 0.8888;
  int     errors    = 0;
  int     taps      = 1;
  bit     finished  = 1'b0;

  int     total_outputs   = 0;
  int     latency14_count = 0;
  int     golden_count    = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d taps=%0d outputs=%0d latency14=%0d golden=%0d errors=%0d",
             test_name, seed, taps, total_outputs, latency14_count, golden_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  function automatic real plusarg_period();
    real value;
    if ($value$plusargs("period_ns=%f", value) == 0)
      value = 0.8888;
    return value;
  endfunction

  initial begin
    real high_ns;
    real low_ns;
    $timeformat(-9, 3, " ns", 12);
    period_ns = plusarg_period();
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk_dsp = 1'b1;
      #(high_ns) clk_dsp = 1'b0;
    end
  end

  // pclk starts at an odd offset to keep its edges apart from clk_dsp's
  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  longint dsp_edge  = 0;
  longint pclk_edge = 0;

  always @(posedge clk_dsp)
    dsp_edge++;

  always @(posedge pclk)
    pclk_edge++;

  // =========================================================================
  // Random helpers
  // =========================================================================

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [191:0] random_bits192();
    logic [191:0] bits;
    for (int w = 0; w < 6; w++)
      bits[32 * w +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [11:0] random_component();
    int kind;
    kind = rand_range(0, 9);
    if (kind == 0)
      return $urandom_range(1, 0) ? 12'h7FF : 12'h800;
    if (kind <= 4)
      return 12'($urandom);
    return 12'(rand_range(-900, 900));
  endfunction

  // With large_end_lanes set, lanes 0 and 7 carry samples of large
  // magnitude, so that a history or lag term left over shows in the output.
  bit large_end_lanes = 1'b0;

  function automatic logic [11:0] large_component();
    int value;
    value = rand_range(1400, 2047);
    return 12'($urandom_range(1, 0) ? value : -value);
  endfunction

  function automatic logic [191:0] random_vector();
    logic [191:0] vector;
    for (int k = 0; k < 16; k++)
      vector[12 * k +: 12] = random_component();
    if (large_end_lanes)
      for (int part = 0; part < 2; part++) begin
        vector[12 * part +: 12]       = large_component();
        vector[168 + 12 * part +: 12] = large_component();
      end
    return vector;
  endfunction

  function automatic coef_set_t random_set(bit extreme);
    coef_set_t cs;
    int        value;
    cs = '0;
    for (int l = 0; l < taps; l++) begin
      for (int f = 0; f < 10; f++) begin
        if (extreme)
          value = rand_range(-8192, 8191);
        else if (f == 0 && l == 0)
          value = 4096 + rand_range(-1500, 1500);
        else if (f < 2)
          value = rand_range(-900, 900);
        else
          value = rand_range(-3000, 3000);
        cs[140 * l + 14 * f +: 14] = 14'(value);
      end
    end
    return cs;
  endfunction

  // =========================================================================
  // Golden vectors
  // =========================================================================

  logic [191:0] gold_x    [0:GOLD_MAX-1];
  coef_set_t    gold_coef [0:3];
  logic [223:0] gold_y    [0:4*GOLD_MAX-1];
  int           gold_n    = 0;

  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) != 0)
      if (text.len() > 1)
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  // A case written for fewer taps than the design leaves the upper taps zero
  function automatic coef_set_t gold_set(int word);
    coef_set_t cs;
    cs = gold_coef[word];
    for (int l = taps; l < MAX_TAPS; l++)
      if (cs[140 * l +: 140] != 0)
        fail($sformatf("golden set %0d uses tap %0d, but the design has %0d taps", word, l, taps));
    return cs;
  endfunction

  task automatic load_golden(string name);
    string dir;
    int    lines;
    if ($value$plusargs("cases=%s", dir) == 0)
      dir = "tests/cases";
    dir = {dir, "/", name};
    gold_n = count_lines({dir, "/x.hex"});
    if (gold_n <= 0 || gold_n > GOLD_MAX) begin
      fail($sformatf("golden case %s missing or unreadable (%0d vectors)", dir, gold_n));
      finish_bench();
    end
    $readmemh({dir, "/x.hex"}, gold_x);
    if (count_lines({dir, "/coef.hex"}) != 4) begin
      fail($sformatf("%s/coef.hex does not hold four sets", dir));
      finish_bench();
    end
    $readmemh({dir, "/coef.hex"}, gold_coef);
    for (int s = 0; s < 4; s++) begin
      string path;
      path  = $sformatf("%s/y%0d.hex", dir, s);
      lines = count_lines(path);
      if (lines != gold_n) begin
        fail($sformatf("%s holds %0d vectors, expected %0d", path, lines, gold_n));
        finish_bench();
      end
      $readmemh(path, gold_y, s * GOLD_MAX);
    end
    note($sformatf("golden case %s: %0d vectors", dir, gold_n));
  endtask

  // =========================================================================
  // Accepted vectors of the current reset epoch
  // =========================================================================

  // Sample n of the epoch is lane n % 8 of accepted vector n / 8. Samples
  // below sample_floor read as zero, which is the history after a reset.
  logic [191:0] acc_vec  [$];
  longint       acc_edge [$];
  int           smp_i    [$];
  int           smp_q    [$];
  int           smp_p2   [$];
  int           smp_p4   [$];
  logic [223:0] out_log  [$];
  longint       out_edge [$];
  realtime      out_time [$];
  int           sample_floor = 0;

  function automatic void push_vector(logic [191:0] vector, longint edge_number);
    int i;
    int q;
    int p2;
    acc_vec.push_back(vector);
    acc_edge.push_back(edge_number);
    for (int k = 0; k < 8; k++) begin
      i  = field12(vector, k, 0);
      q  = field12(vector, k, 1);
      p2 = power2(i, q);
      smp_i.push_back(i);
      smp_q.push_back(q);
      smp_p2.push_back(p2);
      smp_p4.push_back(power4(p2));
    end
  endfunction

  function automatic void clear_epoch();
    acc_vec.delete();
    acc_edge.delete();
    smp_i.delete();
    smp_q.delete();
    smp_p2.delete();
    smp_p4.delete();
    out_log.delete();
    out_edge.delete();
    out_time.delete();
    sample_floor = 0;
  endfunction

  function automatic logic [223:0] expect_vector(int v, coef_set_t cs);
    logic [223:0] y;
    int           xi [4];
    int           xq [4];
    int           p2 [4];
    int           p4 [4];
    int           m;
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 4; c++) begin
        m = 8 * v + k - 2 + c;
        if (m < sample_floor || m >= smp_i.size()) begin
          xi[c] = 0;
          xq[c] = 0;
          p2[c] = 0;
          p4[c] = 0;
        end else begin
          xi[c] = smp_i[m];
          xq[c] = smp_q[m];
          p2[c] = smp_p2[m];
          p4[c] = smp_p4[m];
        end
      end
      y[28 * k +: 28] = ref_sample(taps, cs, xi, xq, p2, p4);
    end
    return y;
  endfunction

  function automatic string lane_diff(logic [223:0] seen, logic [223:0] expected);
    string text;
    text = "";
    for (int k = 0; k < 8; k++)
      if (seen[28 * k +: 28] !== expected[28 * k +: 28])
        text = {text, $sformatf(" lane%0d seen I=%0d Q=%0d expected I=%0d Q=%0d", k,
                                $signed(seen[28 * k +: 14]), $signed(seen[28 * k + 14 +: 14]),
                                $signed(expected[28 * k +: 14]), $signed(expected[28 * k + 14 +: 14]))};
    return text;
  endfunction

  // =========================================================================
  // Coefficient model
  // =========================================================================

  // bank_model follows accepted APB writes. cur_set is the set of the
  // outputs before the oldest unchecked swap, and each swap window holds a
  // taken swap whose boundary has not yet been checked against SWAP_VECTOR.
  localparam int MAX_WINDOWS = 4;

  coef_set_t bank_model    [4];
  int        bank_word     [4];
  int        active_model  = 0;
  coef_set_t cur_set;
  int        cur_word      = -1;
  coef_set_t win_set       [MAX_WINDOWS];
  int        win_word      [MAX_WINDOWS];
  longint    win_last_old  [MAX_WINDOWS];
  longint    win_first_new [MAX_WINDOWS];
  int        win_count     = 0;
  int        win_found     = 0;

  function automatic void reset_coef_model();
    for (int s = 0; s < 4; s++) begin
      bank_model[s] = reset_set();
      bank_word[s]  = -1;
    end
    active_model = 0;
  endfunction

  function automatic void reset_output_model();
    cur_set   = reset_set();
    cur_word  = -1;
    win_count = 0;
    win_found = 0;
  endfunction

  function automatic void shift_windows();
    cur_set  = win_set[0];
    cur_word = win_word[0];
    for (int w = 1; w < MAX_WINDOWS; w++) begin
      win_set[w - 1]       = win_set[w];
      win_word[w - 1]      = win_word[w];
      win_last_old[w - 1]  = win_last_old[w];
      win_first_new[w - 1] = win_first_new[w];
    end
    win_count--;
    if (win_found > 0)
      win_found--;
  endfunction

  // =========================================================================
  // Stream driver
  // =========================================================================

  typedef enum int {S_IDLE, S_RUN, S_GAPS, S_TXOFF, S_VALIDOFF} stream_mode_t;

  stream_mode_t stream_mode = S_IDLE;
  int           quota       = 0;
  bit           src_file    = 1'b0;
  int           src_pos     = 0;
  int           src_total   = 0;
  bit           src_zero    = 1'b0;
  int           gap_left    = 0;
  bit           gap_burst   = 1'b0;
  bit           gap_kind    = 1'b0;
  int           gap_long_pct = 8;
  bit           pres_hist [64];

  function automatic logic [191:0] next_vector();
    logic [191:0] vector;
    if (src_file) begin
      if (src_pos < src_total)
        vector = gold_x[src_pos % gold_n];
      else
        vector = '0;
      src_pos++;
      return vector;
    end
    if (src_zero)
      return '0;
    return random_vector();
  endfunction

  always @(negedge clk_dsp) begin
    bit           valid;
    bit           transmit;
    stream_mode_t mode;
    logic [191:0] vector;

    mode = (quota == 0) ? S_IDLE : stream_mode;
    valid    = 1'b0;
    transmit = 1'b0;
    case (mode)
      S_IDLE: begin
        transmit = 1'b0;
        valid    = 1'($urandom);
      end
      S_RUN: begin
        transmit = 1'b1;
        valid    = 1'b1;
      end
      S_GAPS: begin
        if (gap_left == 0) begin
          gap_burst = !gap_burst;
          gap_kind  = 1'($urandom);
          if (gap_burst)
            gap_left = rand_range(1, 48);
          else if (rand_range(1, 100) <= gap_long_pct)
            gap_left = rand_range(40, 160);
          else
            gap_left = rand_range(1, 12);
        end
        gap_left--;
        if (gap_burst) begin
          transmit = 1'b1;
          valid    = 1'b1;
        end else if (gap_kind) begin
          transmit = 1'b0;
          valid    = 1'($urandom);
        end else begin
          transmit = 1'b1;
          valid    = 1'b0;
        end
      end
      S_TXOFF: begin
        transmit = 1'b0;
        valid    = 1'($urandom);
      end
      default: begin
        transmit = 1'b1;
        valid    = 1'b0;
      end
    endcase

    if (valid && transmit) begin
      vector = next_vector();
      if (quota > 0)
        quota--;
      record_presentation(vector, dsp_edge + 1);
    end else begin
      vector = random_bits192();
    end
    in_data  = vector;
    in_valid = valid;
    tx_on    = transmit;
    pres_hist[(dsp_edge + 1) % 64] = valid && transmit;
  end

  // =========================================================================
  // Reset tracking
  // =========================================================================

  // dsp_phase: 0 live epoch, 1 reset seen and the registers still acting
  // as before, 2 in reset, 3 out of reset and vector 0 not yet identified.
  int      dsp_phase      = 1;
  bit      old_epoch      = 1'b0;
  longint  fall_edge      = 0;
  longint  rise_edge      = 0;
  bit      risen          = 1'b0;
  realtime dsp_edge_time  = 0.0;
  realtime dsp_fall_time  = -1.0;
  realtime dsp_rise_time  = -1.0;
  bit      fall_unclear   = 1'b1;
  bit      rise_unclear   = 1'b0;
  int      dsp_resets     = 0;
  bit      ready_low_seen = 1'b0;
  longint  apb_fall_edge  = 0;
  longint  apb_rise_edge  = 0;
  bit      apb_in_reset   = 1'b1;
  int      apb_resets     = 0;

  function automatic void record_presentation(logic [191:0] vector, longint edge_number);
    if (dsp_phase == 0 || (dsp_phase == 1 && old_epoch))
      push_vector(vector, edge_number);
    else if (dsp_phase == 3 && edge_number > rise_edge)
      push_vector(vector, edge_number);
  endfunction

  // A reset port that changes in the time step of a clock edge can be
  // sampled at that edge or the next, so such a change gets one edge of
  // slack. The power-on reset has no falling edge and counts as unclear.
  always @(negedge rst_dsp_n) begin
    dsp_resets++;
    ready_low_seen = 1'b0;
    fall_edge      = dsp_edge;
    dsp_fall_time  = $realtime;
    fall_unclear   = ($realtime == dsp_edge_time);
    risen          = 1'b0;
    old_epoch      = (dsp_phase == 0);
    dsp_phase      = 1;
    reset_coef_model();
  end

  always @(posedge rst_dsp_n) begin
    rise_edge     = dsp_edge;
    dsp_rise_time = $realtime;
    rise_unclear  = ($realtime == dsp_edge_time);
    risen         = 1'b1;
  end

  always @(posedge clk_dsp) begin
    if ($realtime == dsp_fall_time)
      fall_unclear = 1'b1;
    if ($realtime == dsp_rise_time)
      rise_unclear = 1'b1;
    dsp_edge_time = $realtime;
  end

  always @(negedge presetn) begin
    apb_resets++;
    apb_fall_edge = pclk_edge;
    apb_in_reset  = 1'b1;
  end

  always @(posedge presetn) begin
    apb_rise_edge = pclk_edge;
    apb_in_reset  = 1'b0;
  end

  // =========================================================================
  // Output monitor
  // =========================================================================

  int           out_count       = 0;
  int           expect_ptr      = 0;
  logic [223:0] last_out_data   = '0;
  bit           golden_on       = 1'b0;
  int           golden_passes   = 1;

  function automatic void golden_compare(int v, int word, logic [223:0] seen);
    int           index;
    int           pass;
    logic [223:0] expected;
    bit           lane_ok [8];
    if (!golden_on || word < 0 || v >= gold_n * golden_passes)
      return;
    pass  = v / gold_n;
    index = v % gold_n;
    expected = gold_y[word * GOLD_MAX + index];
    for (int k = 0; k < 8; k++)
      lane_ok[k] = 1'b1;
    // history and lead samples that cross a repeat of the case differ from
    // the case run alone unless its last vector is zero, so those lanes are
    // then left to the scoreboard
    if (index == 0 && pass > 0 && gold_x[gold_n - 1] != 0)
      for (int k = 0; k < taps; k++)
        lane_ok[k] = 1'b0;
    if (index == gold_n - 1 && pass < golden_passes - 1 && gold_x[gold_n - 1] != 0)
      lane_ok[7] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (lane_ok[k] && seen[28 * k +: 28] !== expected[28 * k +: 28])
        fail($sformatf("vector %0d lane %0d differs from the golden y%0d.hex line %0d: seen %h expected %h",
                       v, k, word, index + 1, seen[28 * k +: 28], expected[28 * k +: 28]));
    end
    golden_count++;
  endfunction

  function automatic void check_data(int v, logic [223:0] seen);
    coef_set_t    prev_set;
    int           prev_word;
    logic [223:0] expect_prev;
    logic [223:0] expect_next;
    bit           match_prev;
    bit           match_next;

    prev_set    = (win_found == 0) ? cur_set : win_set[win_found - 1];
    prev_word   = (win_found == 0) ? cur_word : win_word[win_found - 1];
    expect_prev = expect_vector(v, prev_set);
    match_prev  = (seen === expect_prev);
    if (win_found == win_count) begin
      if (!match_prev)
        fail($sformatf("vector %0d output mismatch:%s", v, lane_diff(seen, expect_prev)));
      golden_compare(v, prev_word, seen);
      return;
    end

    expect_next = expect_vector(v, win_set[win_found]);
    match_next  = (seen === expect_next);
    if (match_prev && !match_next) begin
      win_last_old[win_found] = v;
      golden_compare(v, prev_word, seen);
    end else if (match_next && !match_prev) begin
      win_first_new[win_found] = v;
      golden_compare(v, win_word[win_found], seen);
      win_found++;
    end else if (match_prev && match_next) begin
      golden_compare(v, (win_word[win_found] >= 0) ? win_word[win_found] : prev_word, seen);
    end else begin
      fail($sformatf("vector %0d during a swap matches neither set: old set%s ; new set%s",
                     v, lane_diff(seen, expect_prev), lane_diff(seen, expect_next)));
    end
  endfunction

  function automatic void take_output(longint e, bit relaxed);
    int v;
    v = out_count;
    if (v + 13 >= acc_vec.size()) begin
      if (!relaxed)
        fail($sformatf("output at edge %0d for vector %0d, but only %0d vectors were accepted",
                       e, v, acc_vec.size()));
    end else if (acc_edge[v + 13] != e - 1) begin
      fail($sformatf("vector %0d (accepted at edge %0d) left at edge %0d, expected the edge after the 13th later acceptance (%0d)",
                     v, acc_edge[v], e, acc_edge[v + 13] + 1));
    end else if (e - acc_edge[v] == LATENCY) begin
      latency14_count++;
    end
    if (v + 1 < acc_vec.size() || relaxed)
      check_data(v, out_data);
    out_log.push_back(out_data);
    out_edge.push_back(e);
    out_time.push_back($realtime);
    out_count++;
    total_outputs++;
  endfunction

  // Vector 0 after a reset is the first vector presented at or after edge
  // FIRST_ACCEPT from the rise, because the third edge ends the reset and
  // the flush forces the next 16 advances. A rise in the time step of an
  // edge allows one edge either way, and the candidate that matches is taken.
  function automatic void accept_window(output int low, output int high);
    low  = FIRST_ACCEPT - (rise_unclear ? 1 : 0);
    high = FIRST_ACCEPT + (rise_unclear ? 1 : 0);
  endfunction

  function automatic bit resolve_base(longint e);
    int           low;
    int           high;
    int           found;
    int           timed;
    int           timed_count;
    int           first;
    longint       relative;
    logic [223:0] expected;

    accept_window(low, high);
    found       = -1;
    timed       = -1;
    timed_count = 0;
    first       = -1;
    for (int o = 0; o < acc_vec.size() && o < 64; o++) begin
      relative = acc_edge[o] - rise_edge;
      if (relative < low)
        continue;
      if (first < 0)
        first = o;
      if (o + 13 < acc_vec.size() && acc_edge[o + 13] == e - 1) begin
        timed = o;
        timed_count++;
        sample_floor = 8 * o;
        expected = expect_vector(o, cur_set);
        if (expected !== out_data && win_count > 0)
          expected = expect_vector(o, win_set[0]);
        sample_floor = 0;
        if (expected === out_data && found < 0)
          found = o;
      end
      if (relative >= high)
        break;
    end
    if (found < 0 && timed_count == 1)
      found = timed;
    if (found < 0) begin
      if (first < 0)
        fail($sformatf("output at edge %0d, %0d edges after rst_dsp_n rose, before any vector was presented %0d edges or more after the rise",
                       e, e - rise_edge, low));
      else
        fail($sformatf("first output after the reset (edge %0d, %0d edges after the rise) is not that of vector 0, presented %0d edges after the rise",
                       e, e - rise_edge, acc_edge[first] - rise_edge));
      return 1'b0;
    end
    for (int o = 0; o < found; o++) begin
      void'(acc_vec.pop_front());
      void'(acc_edge.pop_front());
    end
    for (int n = 0; n < 8 * found; n++) begin
      void'(smp_i.pop_front());
      void'(smp_q.pop_front());
      void'(smp_p2.pop_front());
      void'(smp_p4.pop_front());
    end
    note($sformatf("vector 0 after the reset was accepted %0d edges after rst_dsp_n rose", acc_edge[0] - rise_edge));
    return 1'b1;
  endfunction

  // Vector 0 overdue
  function automatic void check_base_due(longint e);
    int     low;
    int     high;
    longint relative;
    accept_window(low, high);
    for (int o = 0; o < acc_vec.size() && o < 64; o++) begin
      relative = acc_edge[o] - rise_edge;
      if (relative < high)
        continue;
      if (o + 13 < acc_vec.size() && acc_edge[o + 13] < e - 1)
        fail($sformatf("no output at edge %0d for vector 0, presented %0d edges after rst_dsp_n rose",
                       e, acc_edge[o] - rise_edge));
      return;
    end
  endfunction

  // The registers act as before at the first two edges after rst_dsp_n
  // falls and are in reset from the third, so outputs stay exact through
  // the second edge and out_valid is low from the third.
  always @(negedge clk_dsp) begin
    longint e;
    bit     advanced;
    bit     live;
    e = dsp_edge;
    advanced = pres_hist[(e - 1) % 64];

    if (dsp_phase == 1 && e >= fall_edge + SYNC_EDGES + (fall_unclear ? 1 : 0)) begin
      clear_epoch();
      reset_output_model();
      out_count  = 0;
      expect_ptr = 0;
      old_epoch  = 1'b0;
      dsp_phase  = 2;
    end
    if (dsp_phase == 2 && risen)
      dsp_phase = 3;
    live = (dsp_phase == 0) || (dsp_phase == 1 && old_epoch && !fall_unclear);

    if (dsp_phase == 1 && !live) begin
      if (old_epoch && out_valid === 1'b1)
        take_output(e, 1'b1);
    end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
    end else if (dsp_phase == 2) begin
      if (out_valid)
        fail($sformatf("out_valid high %0d edges after rst_dsp_n fell, with the datapath in reset", e - fall_edge));
    end else if (out_valid) begin
      if (dsp_phase == 3) begin
        if (resolve_base(e)) begin
          dsp_phase = 0;
          take_output(e, 1'b0);
        end else begin
          finish_bench();
        end
      end else begin
        take_output(e, 1'b0);
      end
    end else begin
      if (dsp_phase == 3)
        check_base_due(e);

      // O1 stands still without an advance, and an advance that moves an
      // invalid vector only ever carries a flushed zero vector
      if (e > rise_edge + FIRST_ACCEPT + 2) begin
        if (advanced && out_data !== '0)
          fail($sformatf("out_data is %h while out_valid is low after an advance, expected zero", out_data));
        else if (!advanced && out_data !== last_out_data)
          fail("out_data changed without an advance");
      end
    end

    // outputs that are due must have appeared
    if (live) begin
      while (expect_ptr < acc_edge.size() && acc_edge[expect_ptr] <= e - 1)
        expect_ptr++;
      if (out_count < expect_ptr - 13)
        fail($sformatf("vector %0d did not leave at edge %0d after the 13th later acceptance", out_count, e));
    end
    last_out_data = out_data;
  end

  // =========================================================================
  // APB monitor
  // =========================================================================

  always @(negedge pclk) begin
    if (pclk_edge > APB_RESET_CYC) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail($sformatf("APB outputs unknown: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      if (apb_pslverr && !apb_pready)
        fail("apb_pslverr high without apb_pready");
      if (!apb_pready && apb_prdata != 0)
        fail($sformatf("apb_prdata is %h outside a completing cycle", apb_prdata));
      if (apb_pready && !(apb_psel && apb_penable) && !(pclk_edge <= apb_fall_edge + APB_RESET_CYC))
        fail("apb_pready high outside an access phase");
      if ((apb_in_reset || pclk_edge < apb_rise_edge + APB_RESET_CYC) &&
          pclk_edge >= apb_fall_edge + APB_RESET_CYC && apb_pready)
        fail($sformatf("apb_pready high %0d pclk edges after presetn fell, inside the reset window",
                       pclk_edge - apb_fall_edge));
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  logic [31:0] apb_data;
  bit          apb_err;
  bit          apb_cut;
  int          apb_waits;
  longint      apb_take_edge;
  realtime     apb_take_time;
  longint      apb_end_edge;
  bit          apb_hold      = 1'b0;

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 16'($urandom);
    apb_pwdata  = $urandom;
    apb_pwrite  = 1'($urandom);
  endtask

  // Drives at the falling pclk edge, so each phase is set up half a cycle
  // before the rising edge that samples it. A reset of the pclk domain cuts
  // the transfer as a master in reset would, unless apb_hold is set.
  task automatic apb_xfer(bit write, logic [15:0] addr, logic [31:0] wdata, bit no_setup = 1'b0);
    apb_cut   = 1'b0;
    apb_err   = 1'b0;
    apb_data  = '0;
    apb_waits = 0;
    @(negedge pclk);
    apb_paddr     = addr;
    apb_pwrite    = write;
    apb_pwdata    = write ? wdata : $urandom;
    apb_psel      = 1'b1;
    apb_penable   = no_setup;
    apb_take_edge = pclk_edge + 1;
    apb_take_time = $realtime + PCLK_NS / 2.0;
    if (!no_setup) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end else begin
      @(negedge pclk);
    end
    forever begin
      if (!presetn && !apb_hold) begin
        apb_cut = 1'b1;
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1)
        break;
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("no apb_pready within %0d wait states at address %h", APB_WAIT_LIMIT, addr));
        apb_idle();
        apb_err = 1'b1;
        return;
      end
      @(negedge pclk);
    end
    apb_data     = apb_prdata;
    apb_err      = apb_pslverr;
    apb_end_edge = pclk_edge + 1;
    @(posedge pclk);
    if (!presetn && !apb_hold)
      apb_cut = 1'b1;
    #(1.0);
    apb_idle();
  endtask

  task automatic apb_write(logic [15:0] addr, logic [31:0] wdata);
    apb_xfer(1'b1, addr, wdata);
  endtask

  task automatic apb_read(logic [15:0] addr);
    apb_xfer(1'b0, addr, '0);
  endtask

  task automatic expect_write(logic [15:0] addr, logic [31:0] wdata, bit error, string what);
    apb_write(addr, wdata);
    if (apb_err !== error)
      fail($sformatf("write %s at %h: pslverr %0b, expected %0b", what, addr, apb_err, error));
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, bit error, string what);
    apb_read(addr);
    if (apb_err !== error)
      fail($sformatf("read %s at %h: pslverr %0b, expected %0b", what, addr, apb_err, error));
    else if (!error && apb_data !== expected)
      fail($sformatf("read %s at %h: %h, expected %h", what, addr, apb_data, expected));
  endtask

  // =========================================================================
  // Register helpers
  // =========================================================================

  logic [31:0] state_word;
  int          capture_first;
  int          capture_arm_count;
  int          capture_arm_end;

  function automatic void model_coef(int set, int tap, int index, logic [31:0] word);
    bank_model[set][140 * tap + 28 * index +: 14]      = word[13:0];
    bank_model[set][140 * tap + 28 * index + 14 +: 14] = word[29:16];
    bank_word[set] = -1;
  endfunction

  // The low six bits of re name the word, so that every word differs. Bits
  // outside the fields are random and must read back as zero.
  function automatic logic [31:0] coef_pattern(int set, int tap, int index);
    logic [13:0] re;
    logic [13:0] im;
    re = {8'($urandom), 2'(set), 1'(tap), 3'(index)};
    im = {3'(index), 1'(tap), 2'(set), 8'($urandom)};
    return {2'($urandom), im, 2'($urandom), re};
  endfunction

  task automatic coef_write(int set, int tap, int index, logic [31:0] word, bit refused = 1'b0);
    int resets;
    resets = dsp_resets;
    expect_write(coef_addr(set, tap, index), word, refused, $sformatf("COEF set %0d tap %0d c%0d", set, tap, index));
    if (!apb_err && resets == dsp_resets)
      model_coef(set, tap, index, word);
  endtask

  task automatic load_set(int set, coef_set_t cs, int word = -1);
    for (int l = 0; l < taps; l++)
      for (int j = 0; j < COEF_PER_TAP; j++)
        coef_write(set, l, j, coef_word(cs, l, j));
    bank_word[set] = word;
  endtask

  task automatic read_state();
    apb_read(ADDR_STATE);
    if (apb_err)
      fail("STATE read refused");
    state_word = apb_data;
    if (state_word[31:7] != 0)
      fail($sformatf("STATE unlisted bits set: %h", state_word));
  endtask

  task automatic check_coefs(string when);
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < taps; l++)
        for (int j = 0; j < COEF_PER_TAP; j++)
          expect_read(coef_addr(s, l, j), coef_word(bank_model[s], l, j), 1'b0,
                      $sformatf("COEF set %0d tap %0d c%0d %s", s, l, j, when));
  endtask

  task automatic check_reset_registers(string when);
    read_state();
    if (state_word !== 32'h0)
      fail($sformatf("STATE %h %s, expected set 0, no swap pending, pending set 0, no capture", state_word, when));
    expect_read(ADDR_SWAP_VECTOR, 32'h0, 1'b0, {"SWAP_VECTOR ", when});
  endtask

  // Polls STATUS back to back and checks DSP_READY against its bound after
  // the latest rise of rst_dsp_n. The data of a read taken at an edge shows
  // the synchronized flag of the edge before, hence the extra cycle. A 1
  // read earlier than that may predate the pclk side's view of a short
  // reset, so it does not count.
  task automatic wait_ready(int limit_cycles = 200, bit check_bound = 1'b1);
    int      tries;
    realtime settled;
    tries = 0;
    forever begin
      apb_read(ADDR_STATUS);
      settled = dsp_rise_time + (READY_SEEN_CYC + 1) * PCLK_NS;
      tries++;
      if (tries > limit_cycles) begin
        fail("DSP_READY never rose");
        finish_bench();
      end
      if (apb_cut)
        continue;
      if (apb_err)
        fail("STATUS read refused");
      if (apb_data[31:1] != 0)
        fail($sformatf("STATUS unlisted bits set: %h", apb_data));
      if (apb_data[0] === 1'b0)
        ready_low_seen = 1'b1;
      else if (ready_low_seen) begin
        note($sformatf("DSP_READY read 1 in a STATUS read taken %.1f ns after rst_dsp_n rose", apb_take_time - dsp_rise_time));
        ready_low_seen = 1'b0;
      end
      if (apb_data[0] === 1'b1 && rst_dsp_n && apb_take_time >= settled)
        break;
      if (apb_data[0] !== 1'b1 && check_bound && rst_dsp_n && apb_take_time >= settled) begin
        fail($sformatf("DSP_READY still 0 in a STATUS read taken %.1f ns after rst_dsp_n rose",
                       apb_take_time - dsp_rise_time));
        check_bound = 1'b0;
      end
    end
  endtask

  // =========================================================================
  // Swap helpers
  // =========================================================================

  longint swap_start_count;

  function automatic void open_window(int set);
    if (win_count == MAX_WINDOWS) begin
      fail("too many unchecked swaps");
      return;
    end
    win_set[win_count]       = bank_model[set];
    win_word[win_count]      = bank_word[set];
    win_last_old[win_count]  = -1;
    win_first_new[win_count] = -1;
    win_count++;
  endfunction

  // The window opens before the write, because the outputs can switch
  // before the write completes.
  task automatic swap_to(int set, bit refused, string what);
    swap_start_count = acc_vec.size();
    if (!refused)
      open_window(set);
    expect_write(ADDR_SWAP, 32'(set) | ($urandom & 32'hFFFF_FFFC), refused, {"SWAP ", what});
    if (apb_err && !refused) begin
      if (win_found == win_count)
        fail("outputs switched set for a refused swap");
      win_count--;
    end
  endtask

  task automatic wait_outputs(int count, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (out_count < count) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("waited %0d cycles for output %0d, have %0d", limit_cycles, count, out_count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit_cycles = 40000);
    int waited;
    waited = 0;
    while (acc_vec.size() < count || dsp_phase != 0) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("waited %0d cycles for %0d accepted vectors, have %0d", limit_cycles, count, acc_vec.size()));
        finish_bench();
      end
    end
  endtask

  task automatic wait_not_pending();
    int tries;
    tries = 0;
    forever begin
      read_state();
      if (!state_word[STATE_SWAP_PENDING])
        break;
      tries++;
      if (tries > 400) begin
        fail("swap still pending");
        finish_bench();
      end
    end
  endtask

  // Waits for the select flip, reads SWAP_VECTOR and checks it against the
  // boundary that the outputs show in all eight lanes. The stream must be
  // advancing. Without read_vector the oldest window is checked only for a
  // single clean boundary, because a later swap has overwritten SWAP_VECTOR.
  task automatic settle_swap(int set, longint exact = -1, bit read_vector = 1'b1);
    longint sv_full;
    longint count_after;
    int     waited;

    if (win_count == 0) begin
      fail("no swap window to check");
      return;
    end
    if (!read_vector) begin
      waited = 0;
      while (win_found == 0) begin
        @(negedge clk_dsp);
        waited++;
        if (waited > 20000) begin
          fail("no swap boundary seen in the outputs");
          finish_bench();
        end
      end
      note($sformatf("swap landed on vector %0d in all lanes", win_first_new[0]));
      shift_windows();
      return;
    end

    wait_not_pending();
    count_after = acc_vec.size();
    if (state_word[1:0] != set)
      fail($sformatf("ACTIVE_SET %0d after the swap to set %0d", state_word[1:0], set));
    apb_read(ADDR_SWAP_VECTOR);
    if (apb_err || apb_data[31:16] != 0)
      fail($sformatf("SWAP_VECTOR read %h pslverr %0b", apb_data, apb_err));
    sv_full = (count_after - 4) - ((count_after - 4 - longint'(apb_data[15:0])) & 64'hFFFF);
    if (sv_full < 0)
      sv_full = apb_data[15:0];
    if (exact >= 0 && sv_full != exact)
      fail($sformatf("SWAP_VECTOR %0d, expected %0d", sv_full, exact));
    if (swap_start_count >= 5 && sv_full < swap_start_count - 5)
      fail($sformatf("SWAP_VECTOR %0d precedes the swap request (%0d vectors accepted before it)",
                     sv_full, swap_start_count));
    wait_outputs(int'(sv_full) + 2);

    // the last window is this swap; older ones were settled before
    if (win_count != 1)
      fail($sformatf("%0d swap windows open when settling one", win_count));
    if (win_last_old[0] >= sv_full || (win_first_new[0] >= 0 && win_first_new[0] < sv_full))
      fail($sformatf("swap boundary from the outputs lies in (%0d, %0d], SWAP_VECTOR is %0d",
                     win_last_old[0], win_first_new[0], sv_full));
    else if (win_first_new[0] != sv_full)
      note($sformatf("swap boundary resolved only to (%0d, %0d], SWAP_VECTOR %0d",
                     win_last_old[0], win_first_new[0], sv_full));
    else
      note($sformatf("swap to set %0d landed on vector %0d in all lanes, as SWAP_VECTOR says", set, sv_full));
    shift_windows();
    active_model = set;
  endtask

  // A swap cut by presetn may or may not have been taken: the state read
  // afterwards decides which, and the outputs must agree.
  task automatic settle_cut_swap(int set, int old_set);
    wait_not_pending();
    if (state_word[1:0] == set) begin
      settle_swap(set);
    end else begin
      if (state_word[1:0] != old_set)
        fail($sformatf("ACTIVE_SET %0d after a cut swap from %0d to %0d", state_word[1:0], old_set, set));
      wait_outputs(int'(acc_vec.size()) - 13);
      if (win_found > 0)
        fail($sformatf("outputs switched to set %0d at vector %0d, but ACTIVE_SET stayed %0d",
                       set, win_first_new[0], old_set));
      win_count = 0;
      win_found = 0;
    end
  endtask

  // =========================================================================
  // Stream helpers
  // =========================================================================

  task automatic stream(stream_mode_t mode, int vectors, int limit_cycles = 60000);
    int waited;
    stream_mode = mode;
    quota       = vectors;
    waited      = 0;
    while (quota != 0) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("stream of %0d vectors did not finish in %0d cycles", vectors, limit_cycles));
        finish_bench();
      end
    end
  endtask

  task automatic start_stream(stream_mode_t mode, int vectors = -1);
    stream_mode = mode;
    quota       = vectors;
  endtask

  // Sends 13 more vectors so that every vector accepted so far leaves, and
  // waits for its output.
  task automatic drain(stream_mode_t mode = S_RUN);
    int target;
    target = acc_vec.size();
    stream(mode, 13);
    wait_outputs(target);
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic pulse_dsp_reset(real extra_ns = 0.0);
    rst_dsp_n = 1'b0;
    #(DSP_RESET_NS + extra_ns);
    rst_dsp_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real extra_ns = 0.0);
    presetn = 1'b0;
    #(APB_RESET_CYC * PCLK_NS + extra_ns);
    presetn = 1'b1;
  endtask

  task automatic detect_taps();
    apb_read(coef_addr(0, 1, 0));
    taps = apb_err ? 1 : 2;
    if (!apb_err && apb_data != 0)
      fail($sformatf("tap 1 c0 of set 0 reads %h after reset", apb_data));
    note($sformatf("TAPS %0d", taps));
  endtask

  // Both resets from time zero at their minimum lengths.
  task automatic power_on();
    fork
      begin
        #(DSP_RESET_NS + 0.05);
        rst_dsp_n = 1'b1;
      end
      begin
        #(PCLK_OFFSET_NS + (APB_RESET_CYC - 1) * PCLK_NS + 2.0);
        presetn = 1'b1;
      end
    join
    wait_ready();
    detect_taps();
    check_reset_registers("after power-on");
  endtask

  // rst_dsp_n alone at its minimum length, then wait for DSP_READY
  task automatic dsp_reset_and_wait();
    pulse_dsp_reset(0.05 + 0.3 * $urandom_range(0, 2));
    wait_ready();
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic test_workload();
    int      passes;
    int      first;
    int      last;
    real     rate;

    load_golden("workload");
    check_golden_offline();
    passes = 4;

    for (int s = 1; s < 4; s++)
      load_set(s, gold_set(s), s);
    swap_to(1, 1'b0, "before traffic");
    golden_on     = 1'b1;
    golden_passes = passes;
    src_file      = 1'b1;
    src_pos       = 0;
    src_total     = gold_n * passes;
    start_stream(S_RUN, gold_n * passes + 16);

    settle_swap(1, 0);
    load_set(0, gold_set(0), 0);
    for (int p = 1; p < passes; p++) begin
      wait_accepted(p * gold_n - 60);
      swap_to((p + 1) % 4, 1'b0, "mid-traffic");
      settle_swap((p + 1) % 4);
    end
    wait_outputs(gold_n * passes);

    // throughput over the unbroken stream, away from its ends
    first = 64;
    last  = out_count - 64;
    rate  = 8.0 * (last - first) / real'(out_edge[last] - out_edge[first]);
    $display("FIGURE samples_per_cycle %.3f", rate);
    $display("FIGURE steady_start_ns %.1f", out_time[first]);
    $display("FIGURE steady_end_ns %.1f", out_time[last]);
    if (rate < 8.0)
      fail($sformatf("throughput %.3f samples per cycle on an unbroken stream", rate));
    src_file = 1'b0;
  endtask

  // The scoreboard on each golden set, run from reset, against the files
  task automatic check_golden_offline();
    int mismatches;
    clear_epoch();
    for (int v = 0; v < gold_n; v++)
      push_vector(gold_x[v], v);
    mismatches = 0;
    for (int s = 0; s < 4; s++) begin
      for (int v = 0; v < gold_n; v++) begin
        logic [223:0] expected;
        expected = expect_vector(v, gold_set(s));
        if (expected !== gold_y[s * GOLD_MAX + v]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("scoreboard differs from y%0d.hex at vector %0d:%s", s, v,
                           lane_diff(gold_y[s * GOLD_MAX + v], expected)));
        end
      end
    end
    clear_epoch();
    note($sformatf("scoreboard agrees with the golden files on %0d vectors", 4 * gold_n - mismatches));
  endtask

  // =========================================================================
  // Tests: golden cases from reset, one set at a time
  // =========================================================================

  task automatic test_golden_sets(string name);
    load_golden(name);
    check_golden_offline();
    for (int s = 0; s < 4; s++) begin
      if (s > 0)
        dsp_reset_and_wait();
      load_set(1, gold_set(s), s);
      swap_to(1, 1'b0, "before traffic");
      golden_on     = 1'b1;
      golden_passes = 1;
      src_file      = 1'b1;
      src_pos       = 0;
      src_total     = gold_n;
      start_stream(s == 2 ? S_GAPS : S_RUN, gold_n + 13);
      settle_swap(1, 0);
      wait_outputs(gold_n);
      src_file = 1'b0;
      golden_on = 1'b0;
    end
  endtask

  // =========================================================================
  // Test: gaps and the random mix
  // =========================================================================

  task automatic random_apb_traffic(int rounds, bit with_resets);
    int choice;
    int set;
    for (int r = 0; r < rounds; r++) begin
      choice = rand_range(0, 9);
      case (choice)
        0, 1: begin
          read_state();
          if (state_word[1:0] != active_model)
            fail($sformatf("ACTIVE_SET %0d, expected %0d", state_word[1:0], active_model));
        end
        2, 3: begin
          set = rand_range(0, 3);
          if (set == active_model)
            set = (set + 1) % 4;
          load_set(set, random_set(rand_range(0, 5) == 0));
        end
        4, 5: begin
          set = (active_model + rand_range(1, 3)) % 4;
          swap_to(set, 1'b0, "random");
          settle_swap(set);
        end
        6: begin
          int index;
          set   = rand_range(0, 3);
          index = rand_range(0, 4);
          expect_read(coef_addr(set, 0, index), coef_word(bank_model[set], 0, index), 1'b0, "COEF");
        end
        7: begin
          coef_write(active_model, 0, rand_range(0, 4), $urandom, 1'b1);
        end
        8: begin
          if (with_resets) begin
            pulse_dsp_reset(0.07);
            wait_ready();
            load_set(1, random_set(1'b0));
            swap_to(1, 1'b0, "after reset");
            settle_swap(1);
          end
        end
        default: begin
          if (with_resets) begin
            pulse_apb_reset(1.3);
            pclk_cycles(4);
            wait_ready(200, 1'b0);
          end
        end
      endcase
    end
  endtask

  task automatic test_gaps(bit mix);
    load_set(1, random_set(1'b0));
    load_set(2, random_set(1'b0));
    load_set(3, random_set(1'b1));
    swap_to(1, 1'b0, "before traffic");
    gap_long_pct = 8;
    start_stream(S_GAPS);
    settle_swap(1, 0);
    random_apb_traffic(mix ? 24 : 14, mix);
    wait_accepted(acc_vec.size() + 200);
    drain(S_GAPS);
  endtask

  // =========================================================================
  // Test: coefficient swap
  // =========================================================================

  task automatic test_swap();
    int     frozen_count;

    // swap before any traffic after reset
    load_set(1, random_set(1'b0));
    load_set(2, random_set(1'b0));
    load_set(3, random_set(1'b0));
    swap_to(1, 1'b0, "before traffic");
    read_state();
    if (!state_word[STATE_SWAP_PENDING] || state_word[4:3] != 1 || state_word[1:0] != 0)
      fail($sformatf("STATE %h after a swap to set 1 before traffic, expected set 1 pending on set 0", state_word));
    start_stream(S_RUN);
    settle_swap(1, 0);

    // mid-traffic on an unbroken stream
    swap_to(2, 1'b0, "mid-traffic");
    settle_swap(2);

    // with gaps
    start_stream(S_GAPS);
    swap_to(1, 1'b0, "with gaps");
    settle_swap(1);

    // to the active set
    swap_to(1, 1'b1, "to the active set");
    read_state();
    if (state_word[STATE_SWAP_PENDING])
      fail("a refused swap left a swap pending");

    // during a freeze: the second swap is refused while the first is pending
    start_stream(S_TXOFF);
    dsp_cycles(20);
    frozen_count = acc_vec.size();
    load_set(3, random_set(1'b0));
    swap_to(3, 1'b0, "during a freeze");
    read_state();
    if (!state_word[STATE_SWAP_PENDING] || state_word[4:3] != 3 || state_word[1:0] != 1)
      fail($sformatf("STATE %h during a frozen swap to set 3 from set 1", state_word));
    swap_to(0, 1'b1, "while one is pending");
    swap_to(1, 1'b1, "to the active set while one is pending");
    coef_write(1, 0, 2, $urandom, 1'b1);
    coef_write(3, 0, 3, $urandom, 1'b1);
    coef_write(0, 0, 1, 32'h0001_0002);
    coef_write(2, 0, 4, 32'h3FFF_2000);
    read_state();
    if (state_word[4:3] != 3 || !state_word[STATE_SWAP_PENDING])
      fail($sformatf("STATE %h after refused requests during the pending swap", state_word));
    start_stream(S_VALIDOFF);
    pclk_cycles(3);
    read_state();
    if (!state_word[STATE_SWAP_PENDING])
      fail("the swap flipped while in_valid was low");
    start_stream(S_RUN);
    settle_swap(3, frozen_count - 4);

    // twice in a row on a running stream: the first has flipped by the time
    // the second arrives, so both are taken
    swap_to(2, 1'b0, "first of two");
    swap_to(0, 1'b0, "second of two");
    settle_swap(2, -1, 1'b0);
    settle_swap(0);

    // during a capture
    load_set(3, random_set(1'b0));
    arm_capture("CAPTURE");
    start_stream(S_GAPS);
    wait_accepted(acc_vec.size() + 60);
    swap_to(3, 1'b0, "during a capture");
    settle_swap(3);
    wait_capture_done();
    start_stream(S_TXOFF);
    capture_check(8, 1'b0);

    start_stream(S_RUN);
    drain(S_RUN);
  endtask

  // =========================================================================
  // Test: capture
  // =========================================================================

  // The first marked vector lies between the counts before and after the
  // arming write, because the write completes after the clk_dsp side took it.
  task automatic arm_capture(string what);
    capture_arm_count = acc_vec.size();
    expect_write(ADDR_CAPTURE, $urandom, 1'b0, what);
    capture_arm_end = acc_vec.size();
  endtask

  task automatic wait_capture_done();
    int tries;
    tries = 0;
    forever begin
      read_state();
      if (state_word[STATE_CAPTURE_DONE] && !state_word[STATE_CAPTURE_BUSY])
        break;
      if (!state_word[STATE_CAPTURE_BUSY])
        fail($sformatf("STATE %h: capture neither busy nor done", state_word));
      tries++;
      if (tries > 2000) begin
        fail("capture never finished");
        finish_bench();
      end
    end
  endtask

  task automatic read_capture_sample(bit output_side, int row, int lane, int first);
    logic [15:0] addr;
    logic [31:0] expected;
    logic [27:0] sample;
    addr = (output_side ? ADDR_CAPTURE_OUT : ADDR_CAPTURE_IN) + 16'(4 * (8 * row + lane));
    if (output_side) begin
      sample   = out_log[first + row][28 * lane +: 28];
      expected = {2'b0, sample[27:14], 2'b0, sample[13:0]};
    end else begin
      sample   = {4'b0, acc_vec[first + row][24 * lane +: 24]};
      expected = {4'b0, sample[23:12], 4'b0, sample[11:0]};
    end
    expect_read(addr, expected, 1'b0, $sformatf("capture %s row %0d lane %0d (vector %0d)",
                                                output_side ? "output" : "input", row, lane, first + row));
  endtask

  // Finds the first marked vector from row 0 and checks rows against the
  // accepted inputs and the outputs that were seen.
  task automatic capture_check(int random_samples, bit full_rows);
    logic [31:0] row0 [8];
    int          found;
    int          low;
    int          high;
    int          rows [6];
    for (int k = 0; k < 8; k++) begin
      apb_read(ADDR_CAPTURE_IN + 16'(4 * k));
      if (apb_err)
        fail("capture input read refused after the capture ended");
      row0[k] = apb_data;
    end
    low   = (capture_arm_count > 2) ? capture_arm_count - 2 : 0;
    high  = capture_arm_end + 1;
    found = -1;
    for (int v = low; v <= high && v + CAPTURE_ROWS <= out_log.size(); v++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < 8; k++)
        if (row0[k] !== {4'b0, acc_vec[v][24 * k + 12 +: 12], 4'b0, acc_vec[v][24 * k +: 12]})
          same = 1'b0;
      if (same) begin
        found = v;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("capture row 0 matches no vector accepted from %0d to %0d", low, high));
      return;
    end
    capture_first = found;
    note($sformatf("capture armed with %0d to %0d vectors accepted; row 0 holds vector %0d",
                   capture_arm_count, capture_arm_end, found));
    rows = '{0, 1, 2, 127, 254, 255};
    for (int r = 0; r < (full_rows ? 6 : 2); r++)
      for (int k = 0; k < 8; k++) begin
        if (rows[r] != 0)
          read_capture_sample(1'b0, rows[r], k, found);
        read_capture_sample(1'b1, rows[r], k, found);
      end
    for (int n = 0; n < random_samples; n++)
      read_capture_sample(1'($urandom), rand_range(0, 255), rand_range(0, 7), found);
  endtask

  task automatic test_capture();
    load_set(2, random_set(1'b0));
    swap_to(2, 1'b0, "before traffic");
    start_stream(S_GAPS);
    settle_swap(2, 0);
    wait_accepted(60);

    // arm during gaps, then the refusals while busy
    arm_capture("CAPTURE");
    read_state();
    if (!state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
      fail($sformatf("STATE %h after an arm, expected busy and not done", state_word));
    expect_write(ADDR_CAPTURE, $urandom, 1'b1, "CAPTURE while busy");
    expect_read(ADDR_CAPTURE_IN + 16'h0040, 32'h0, 1'b1, "CAPTURE_IN while busy");
    expect_read(ADDR_CAPTURE_OUT + 16'h1FFC, 32'h0, 1'b1, "CAPTURE_OUT while busy");
    wait_capture_done();

    // read back with the stream frozen, first by tx_on, then by in_valid
    start_stream(S_TXOFF);
    dsp_cycles(30);
    capture_check(16, 1'b1);
    read_state();
    if (!state_word[STATE_CAPTURE_DONE] || state_word[STATE_CAPTURE_BUSY])
      fail($sformatf("STATE %h after the reads, expected done", state_word));
    start_stream(S_VALIDOFF);
    dsp_cycles(30);
    for (int n = 0; n < 16; n++)
      read_capture_sample(1'($urandom), rand_range(0, 255), rand_range(0, 7), capture_first);

    // A second arm on a frozen stream clears DONE and tags exactly the next
    // 256 accepted vectors. The capture stays busy until the output of the
    // last of them has been written.
    start_stream(S_TXOFF);
    dsp_cycles(10);
    arm_capture("second CAPTURE");
    read_state();
    if (!state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
      fail($sformatf("STATE %h after the second arm", state_word));
    stream(S_GAPS, CAPTURE_ROWS - 1 + 13);
    wait_outputs(capture_arm_count + CAPTURE_ROWS - 1);
    dsp_cycles(20);
    read_state();
    if (!state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
      fail($sformatf("STATE %h before the output of the last marked vector, expected busy", state_word));
    stream(S_RUN, 1);
    wait_outputs(capture_arm_count + CAPTURE_ROWS);
    wait_capture_done();
    capture_check(8, 1'b1);
    if (capture_first != capture_arm_count)
      fail($sformatf("capture armed on a frozen stream after %0d vectors starts at vector %0d",
                     capture_arm_count, capture_first));
    start_stream(S_RUN);
    drain(S_RUN);
  endtask

  // =========================================================================
  // Test: rst_dsp_n
  // =========================================================================

  // An access of the given kind is started and rst_dsp_n falls at offset
  // cycles after its setup phase began.
  task automatic cut_by_dsp_reset(int kind, int offset);
    logic [31:0] word;
    logic [31:0] old_word;
    word     = {2'b0, 14'($urandom), 2'b0, 14'($urandom)};
    old_word = {2'b0, 14'($urandom), 2'b0, 14'($urandom)};
    if (kind == 1)
      coef_write(2, 0, 3, old_word);
    fork
      begin
        case (kind)
          0: apb_write(coef_addr(1, 0, 1), word);
          1: apb_read(coef_addr(2, 0, 3));
          default: apb_write(ADDR_SWAP, 32'd3);
        endcase
      end
      begin
        @(negedge pclk);
        #(offset * PCLK_NS + 1.7 + 0.37 * offset);
        pulse_dsp_reset(0.05);
      end
    join
    if (kind == 1 && !apb_err && apb_data !== old_word)
      fail($sformatf("read cut by rst_dsp_n at offset %0d returned %h, expected %h or PSLVERR", offset, apb_data, old_word));
    note($sformatf("%s cut by rst_dsp_n at cycle %0d ended %s", kind == 0 ? "write" : kind == 1 ? "read" : "swap",
                   offset, apb_err ? "with PSLVERR" : "OKAY"));
    wait_ready();
    check_reset_registers($sformatf("after rst_dsp_n at cycle %0d of a %s", offset,
                                    kind == 0 ? "write" : kind == 1 ? "read" : "swap"));
    expect_read(coef_addr(kind == 1 ? 2 : 1, 0, kind == 1 ? 3 : 1), 32'h0, 1'b0, "cut target after rst_dsp_n");
    expect_read(coef_addr(3, 0, 0), 32'h0000_1000, 1'b0, "COEF set 3 c0 after rst_dsp_n");
  endtask

  int window_refused = 0;
  int window_done    = 0;

  // A write taken at each point of the window that rst_dsp_n at its minimum
  // length opens, from the falling edge until DSP_READY is seen, in steps of
  // three quarters of a clk_dsp cycle. It must end with PSLVERR and no
  // effect, or OKAY with its effect. A write taken before the reset acts at
  // the third clk_dsp edge may also end OKAY and be cleared by the reset.
  task automatic reset_window_write(int step);
    logic [31:0] word;
    bit          refused;
    bit          early;
    real         delay_ns;
    word     = {2'b0, 14'($urandom), 2'b0, 14'($urandom_range(16383, 1))};
    delay_ns = 0.75 * step * period_ns + 0.01;
    early    = delay_ns < 3.0 * period_ns + 0.1;
    @(negedge pclk);
    fork
      begin
        #(12.5 * PCLK_NS - delay_ns);
        pulse_dsp_reset(0.05);
      end
      begin
        pclk_cycles(11);
        apb_write(coef_addr(3, 0, 4), word);
      end
    join
    refused = apb_err;
    if (refused)
      window_refused++;
    else
      window_done++;
    wait_ready();
    apb_read(coef_addr(3, 0, 4));
    if (apb_err)
      fail("COEF read refused after DSP_READY");
    else if (refused && apb_data !== 32'h0)
      fail($sformatf("write taken %.2f ns after rst_dsp_n fell ended with PSLVERR, yet COEF reads %h", delay_ns, apb_data));
    else if (!refused && apb_data !== word && !(early && apb_data === 32'h0))
      fail($sformatf("write taken %.2f ns after rst_dsp_n fell ended OKAY, yet COEF reads %h, not %h", delay_ns, apb_data, word));
    coef_write(3, 0, 4, 32'h0);
  endtask

  // A CAPTURE right behind a read, with rst_dsp_n at its minimum length
  // falling from 25 ns after the read is taken, in steps of a third of a
  // clk_dsp cycle, across the end of the read. The CAPTURE waits for the
  // read's acknowledge. If it ends with PSLVERR, no capture may be running.
  task automatic reset_window_capture(int step);
    bit  refused;
    real delay_ns;
    delay_ns = 25.0 + step * period_ns / 3.0;
    @(negedge pclk);
    fork
      begin
        apb_read(coef_addr(2, 0, 1));
        apb_write(ADDR_CAPTURE, $urandom);
        refused = apb_err;
        if (refused)
          window_refused++;
        else
          window_done++;
      end
      begin
        #(1.5 * PCLK_NS + delay_ns);
        pulse_dsp_reset(0.05);
      end
    join
    wait_ready();
    read_state();
    if (refused && (state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE]))
      fail($sformatf("CAPTURE behind a read, rst_dsp_n falling %.2f ns after the read was taken: PSLVERR, yet STATE reads %h",
                     delay_ns, state_word));
    if (state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
      dsp_reset_and_wait();
  endtask

  task automatic test_reset_dsp();
    load_set(1, random_set(1'b0));
    swap_to(1, 1'b0, "before traffic");
    start_stream(S_RUN);
    settle_swap(1, 0);

    // mid-traffic on an unbroken stream that runs straight through the reset
    wait_accepted(acc_vec.size() + 40);
    pulse_dsp_reset(0.11);
    wait_ready();
    wait_accepted(80);
    expect_read(coef_addr(1, 0, 0), 32'h0000_1000, 1'b0, "COEF set 1 c0 after rst_dsp_n");

    // with tx_on low: the frozen pipeline still holds old vectors
    load_set(2, random_set(1'b0));
    swap_to(2, 1'b0, "before the frozen reset");
    settle_swap(2);
    start_stream(S_TXOFF);
    dsp_cycles(25);
    pulse_dsp_reset(0.23);
    dsp_cycles(30);
    wait_ready();
    start_stream(S_RUN);
    wait_accepted(40);

    // with valid gaps
    start_stream(S_GAPS);
    wait_accepted(acc_vec.size() + 50);
    pulse_dsp_reset(0.31);
    wait_ready();
    wait_accepted(60);

    // a long reset: accesses to clk_dsp registers are refused, STATUS reads 0
    rst_dsp_n = 1'b0;
    pclk_cycles(5);
    expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS in reset");
    expect_read(coef_addr(0, 0, 0), 32'h0, 1'b1, "COEF in reset");
    expect_write(coef_addr(1, 0, 0), 32'h1234, 1'b1, "COEF in reset");
    expect_read(ADDR_STATE, 32'h0, 1'b1, "STATE in reset");
    rst_dsp_n = 1'b1;

    // an access in the first pclk cycle after the reset ends
    wait_ready();
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge pclk);
      #(3.0);
      pulse_dsp_reset(0.05);
      if (kind == 0) begin
        apb_write(coef_addr(1, 0, 2), 32'h0155_0AAA);
        if (!apb_err)
          model_coef(1, 0, 2, 32'h0155_0AAA);
        wait_ready();
        expect_read(coef_addr(1, 0, 2), coef_word(bank_model[1], 0, 2), 1'b0, "COEF after the first write");
      end else begin
        apb_read(coef_addr(0, 0, 0));
        if (!apb_err && apb_data !== 32'h0000_1000)
          fail($sformatf("first read after rst_dsp_n returned %h", apb_data));
      end
      note($sformatf("access in the first cycle after rst_dsp_n rose ended %s after %0d wait states",
                     apb_err ? "with PSLVERR" : "OKAY", apb_waits));
      wait_ready();
      wait_accepted(20);
    end

    // each pclk cycle of a write, a read and a swap handshake
    start_stream(S_GAPS);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 9; offset++)
        cut_by_dsp_reset(kind, offset);

    // accesses across the window that a reset opens
    for (int step = 0; step < 160; step++)
      reset_window_write(step);
    note($sformatf("writes across the reset window: %0d ended with PSLVERR, %0d OKAY", window_refused, window_done));
    if (window_refused == 0 || window_done == 0)
      fail("the writes across the reset window did not meet both outcomes");
    window_refused = 0;
    window_done    = 0;
    for (int step = 0; step < 168; step++)
      reset_window_capture(step);
    note($sformatf("CAPTUREs behind a cut read: %0d ended with PSLVERR, %0d OKAY", window_refused, window_done));
    if (window_refused == 0 || window_done == 0)
      fail("the CAPTUREs behind a cut read did not meet both outcomes");

    // every clk_dsp register back at its reset value
    load_set(1, random_set(1'b0));
    load_set(2, random_set(1'b1));
    load_set(3, random_set(1'b0));
    swap_to(3, 1'b0, "before the full check");
    settle_swap(3);
    load_set(0, random_set(1'b0));
    expect_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE before reset");
    start_stream(S_TXOFF);
    pulse_dsp_reset(0.05);
    wait_ready();
    check_reset_registers("after the full reset");
    check_coefs("after the full reset");
    start_stream(S_RUN);
    wait_accepted(30);
    reset_full_pipeline();
    drain(S_RUN);
  endtask

  // The stream stops at the rise, so that the swap to the lag set is
  // pending before vector 0 arrives and vector 0 is its first vector.
  task automatic reset_full_pipeline();
    coef_set_t lag_set;

    // registers away from their reset values
    load_set(1, random_set(1'b0));
    load_set(2, random_set(1'b0));
    swap_to(2, 1'b0, "before the mid-traffic reset");
    settle_swap(2);
    load_set(3, random_set(1'b1));
    load_set(0, random_set(1'b0));
    arm_capture("CAPTURE before the mid-traffic reset");
    wait_capture_done();
    read_state();
    if (state_word !== 32'h0000_0042)
      fail($sformatf("STATE %h before the mid-traffic reset, expected set 2 and capture done", state_word));
    apb_read(ADDR_SWAP_VECTOR);
    if (apb_err || apb_data == 0)
      fail($sformatf("SWAP_VECTOR reads %h before the mid-traffic reset, expected a vector number", apb_data));

    // rst_dsp_n with the pipeline full
    large_end_lanes = 1'b1;
    wait_accepted(acc_vec.size() + 2 * LATENCY);
    pulse_dsp_reset(0.05);
    start_stream(S_TXOFF);
    wait_ready();
    check_reset_registers("after rst_dsp_n in mid-traffic");
    check_coefs("after rst_dsp_n in mid-traffic");

    // On a set of cg alone, with c0 on tap 1 at TAPS = 2, lane 0 of vector
    // 0 is made only of history terms and must be zero.
    lag_set = '0;
    lag_set[14 * 6 +: 14] = 14'(6000);
    lag_set[14 * 7 +: 14] = 14'(-3000);
    if (taps > 1)
      lag_set[140 +: 14] = 14'(4096);
    load_set(1, lag_set);
    swap_to(1, 1'b0, "after rst_dsp_n in mid-traffic");
    start_stream(S_RUN);
    settle_swap(1, 0);
    wait_outputs(1);
    if (out_log[0][27:0] !== 28'h0)
      fail($sformatf("lane 0 of vector 0 after rst_dsp_n is I=%0d Q=%0d, expected zero from a cleared history",
                     $signed(out_log[0][13:0]), $signed(out_log[0][27:14])));
    large_end_lanes = 1'b0;
  endtask

  // =========================================================================
  // Test: presetn
  // =========================================================================

  // The transfer takes effect when the slave took it at an edge before
  // presetn fell, and has no effect when it was set up later. A take at the
  // first edge after the fall may go either way, because the slave learns
  // of the reset only through its synchronizer.
  task automatic cut_by_apb_reset(int kind, int offset);
    logic [31:0] word;
    logic [31:0] old_word;
    logic [15:0] addr;
    longint      take;
    longint      fall;
    int          target;
    int          old_active;
    bit          taken_early;
    bit          first_edge;
    bit          cut;
    old_word   = {2'b0, 14'($urandom), 2'b0, 14'($urandom)};
    word       = {2'b0, 14'($urandom), 2'b0, 14'($urandom)};
    old_active = active_model;
    target     = 3 - active_model;
    addr       = coef_addr(target, 0, 2);
    if (kind != 2)
      coef_write(target, 0, 2, old_word);

    // idle cycles let the previous handshake return to zero, so that the
    // slave takes the transfer at the edge that ends its setup phase
    pclk_cycles(6);
    if (kind == 2) begin
      swap_start_count = acc_vec.size();
      open_window(target);
    end
    fork
      begin
        case (kind)
          0:       apb_write(addr, word);
          1:       apb_read(addr);
          default: apb_write(ADDR_SWAP, 32'(target));
        endcase
      end
      begin
        @(negedge pclk);
        #(offset * PCLK_NS + 2.5);
        fall = pclk_edge;
        pulse_apb_reset(0.4);
      end
    join
    cut         = apb_cut;
    take        = apb_take_edge;
    taken_early = take <= fall;
    first_edge = take == fall + 1;
    pclk_cycles(APB_RESET_CYC + 1);
    wait_ready(200, 1'b0);
    if (kind == 0) begin
      apb_read(addr);
      if (apb_err)
        fail("COEF read after presetn refused");
      else if (taken_early && apb_data !== word)
        fail($sformatf("write taken at edge %0d, before presetn fell after edge %0d, had no effect: %h",
                       take, fall, apb_data));
      else if (!taken_early && !first_edge && apb_data !== old_word)
        fail($sformatf("write set up after presetn fell took effect: %h", apb_data));
      else if (apb_data !== word && apb_data !== old_word)
        fail($sformatf("COEF reads %h after a cut write of %h over %h", apb_data, word, old_word));
      model_coef(target, 0, 2, apb_data);
    end else if (kind == 1) begin
      expect_read(addr, old_word, 1'b0, "COEF after a read cut by presetn");
    end else if (taken_early) begin
      settle_swap(target);
    end else if (first_edge) begin
      settle_cut_swap(target, old_active);
    end else begin
      settle_cut_swap(target, old_active);
      if (active_model != old_active)
        fail("swap set up after presetn fell took effect");
    end
    note($sformatf("%s at cycle %0d: taken at edge %0d, presetn fell after edge %0d, master cut %0b",
                   kind == 0 ? "write" : kind == 1 ? "read" : "swap", offset, take, fall, cut));
  endtask

  task automatic test_reset_apb();
    load_set(1, random_set(1'b0));
    load_set(2, random_set(1'b0));
    swap_to(1, 1'b0, "before traffic");
    start_stream(S_RUN);
    settle_swap(1, 0);

    // presetn alone in mid-traffic: the datapath keeps its set
    pulse_apb_reset(0.6);
    wait_accepted(acc_vec.size() + 100);
    wait_ready(200, 1'b0);
    check_coefs("after presetn");
    read_state();
    if (state_word[1:0] != 1)
      fail($sformatf("ACTIVE_SET %0d after presetn, expected 1", state_word[1:0]));

    // each pclk cycle of a write, a read and a swap handshake
    start_stream(S_GAPS);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++)
        cut_by_apb_reset(kind, offset);

    // an access phase held through the reset is decoded afterwards
    start_stream(S_RUN);
    fork
      begin
        apb_hold = 1'b1;
        @(negedge pclk);
        #(2.0);
        pulse_apb_reset(0.5);
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        apb_xfer(1'b1, coef_addr(3 - active_model, 0, 4), 32'h2AAA_1555, 1'b1);
      end
    join
    apb_hold = 1'b0;
    if (apb_err || apb_end_edge <= apb_rise_edge + APB_RESET_CYC)
      fail($sformatf("held write ended at edge %0d (presetn rose after edge %0d) with pslverr %0b",
                     apb_end_edge, apb_rise_edge, apb_err));
    else
      model_coef(3 - active_model, 0, 4, 32'h2AAA_1555);
    expect_read(coef_addr(3 - active_model, 0, 4), 32'h2AAA_1555, 1'b0, "held write");

    // an access set up in the first cycle after presetn rises
    for (int kind = 0; kind < 2; kind++) begin
      fork
        pulse_apb_reset(0.2);
        begin
          wait (!presetn);
          wait (presetn);
          apb_hold = 1'b1;
          if (kind == 0)
            apb_write(coef_addr(3 - active_model, 0, 1), 32'h1111_2222);
          else
            apb_read(ADDR_STATUS);
          apb_hold = 1'b0;
        end
      join
      if (apb_err)
        fail("access in the first cycle after presetn ended with PSLVERR");
      if (apb_end_edge <= apb_rise_edge + APB_RESET_CYC)
        fail($sformatf("access completed at edge %0d, inside the window after presetn rose at %0d",
                       apb_end_edge, apb_rise_edge));
      if (kind == 0 && !apb_err)
        model_coef(3 - active_model, 0, 1, 32'h1111_2222);
    end
    check_coefs("after the presetn sequence");
    drain(S_RUN);
  endtask

  // =========================================================================
  // Test: both resets
  // =========================================================================

  task automatic test_reset_both();
    for (int order = 0; order < 6; order++) begin
      load_set(1, random_set(1'b0));
      swap_to(1, 1'b0, "before traffic");
      start_stream(order % 2 ? S_GAPS : S_RUN);
      settle_swap(1, 0);
      wait_accepted(acc_vec.size() + 30);

      // both resets at their minimum lengths, in mid-traffic and during a read
      fork
        apb_read(coef_addr(1, 0, 0));
        begin
          @(negedge rst_dsp_n);
          @(posedge rst_dsp_n);
          start_stream(S_TXOFF);
        end
        begin
          pclk_cycles(1);
          #(1.1 * order + 0.3);
          case (order)
            0: begin
              fork
                pulse_dsp_reset(0.02);
                pulse_apb_reset(0.02);
              join
            end
            1: begin
              presetn   = 1'b0;
              rst_dsp_n = 1'b0;
              #(APB_RESET_CYC * PCLK_NS);
              presetn   = 1'b1;
              rst_dsp_n = 1'b1;
            end
            2: begin
              rst_dsp_n = 1'b0;
              #(2.0);
              presetn = 1'b0;
              #(DSP_RESET_NS);
              rst_dsp_n = 1'b1;
              #(APB_RESET_CYC * PCLK_NS);
              presetn = 1'b1;
            end
            3: begin
              presetn = 1'b0;
              #(7.0);
              rst_dsp_n = 1'b0;
              #(APB_RESET_CYC * PCLK_NS);
              presetn = 1'b1;
              #(1.3);
              rst_dsp_n = 1'b1;
            end
            4: begin
              pulse_apb_reset(0.3);
              pulse_dsp_reset(0.2);
            end
            default: begin
              pulse_dsp_reset(0.2);
              pulse_apb_reset(0.3);
            end
          endcase
        end
      join
      pclk_cycles(APB_RESET_CYC + 1);
      wait_ready(200, 1'b0);
      note($sformatf("order %0d: DSP_READY read 1 %.1f ns after rst_dsp_n rose", order, apb_take_time - dsp_rise_time));
      check_reset_registers($sformatf("after both resets, order %0d", order));
      if (order == 0)
        check_coefs("after both resets");
    end
    load_set(1, random_set(1'b0));
    swap_to(1, 1'b0, "before traffic");
    start_stream(S_RUN);
    settle_swap(1, 0);
    drain(S_RUN);
  endtask

  // =========================================================================
  // Test: register access rules
  // =========================================================================

  task automatic pattern_write(int set, int tap, int index);
    logic [31:0] word;
    word = coef_pattern(set, tap, index);
    apb_write(coef_addr(set, tap, index) + 16'(rand_range(0, 3)), word);
    if (apb_err)
      fail($sformatf("COEF set %0d tap %0d c%0d write refused", set, tap, index));
    else
      model_coef(set, tap, index, word);
  endtask

  task automatic test_apb();
    logic [15:0] unmapped [];
    int          other;

    // STATUS with no wait state after a setup phase, once the slave is idle
    pclk_cycles(8);
    for (int n = 0; n < 3; n++) begin
      apb_read(ADDR_STATUS);
      if (apb_err || apb_data !== 32'h1 || apb_waits != 0)
        fail($sformatf("STATUS read %h pslverr %0b with %0d wait states", apb_data, apb_err, apb_waits));
    end
    expect_write(ADDR_STATUS, 32'h0, 1'b1, "STATUS");

    // access phases without a setup phase
    apb_xfer(1'b0, ADDR_STATUS, 0, 1'b1);
    if (apb_err || apb_data !== 32'h1)
      fail("STATUS read without a setup phase");
    apb_xfer(1'b1, coef_addr(2, 0, 1), 32'h0123_0456, 1'b1);
    if (apb_err)
      fail("COEF write without a setup phase refused");
    else
      coef_write(2, 0, 1, 32'h0123_0456);
    apb_xfer(1'b0, coef_addr(2, 0, 1), 0, 1'b1);
    if (apb_err || apb_data !== 32'h0123_0456)
      fail($sformatf("COEF read without a setup phase: %h pslverr %0b", apb_data, apb_err));

    // unmapped addresses in both directions
    unmapped = '{16'h0014, 16'h0018, 16'h0020, 16'h0040, 16'h00FC, 16'h0114, 16'h0118, 16'h011C,
                 16'h01D4, 16'h01FC, 16'h0200, 16'h0400, 16'h1000, 16'h7FFC, 16'hC000, 16'hC004,
                 16'hE000, 16'hFFFC};
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'h0, 1'b1, "unmapped");
      expect_write(unmapped[n], $urandom, 1'b1, "unmapped");
    end
    if (taps == 1)
      for (int s = 0; s < 4; s++) begin
        expect_read(coef_addr(s, 1, 0), 32'h0, 1'b1, "tap 1 at TAPS 1");
        expect_write(coef_addr(s, 1, 4), $urandom, 1'b1, "tap 1 at TAPS 1");
      end

    // wrong direction
    expect_write(ADDR_STATE, $urandom, 1'b1, "STATE");
    expect_write(ADDR_SWAP_VECTOR, $urandom, 1'b1, "SWAP_VECTOR");
    expect_write(ADDR_CAPTURE_IN, $urandom, 1'b1, "CAPTURE_IN");
    expect_write(ADDR_CAPTURE_OUT + 16'h1FFC, $urandom, 1'b1, "CAPTURE_OUT");
    expect_read(ADDR_SWAP, 32'h0, 1'b1, "SWAP");
    expect_read(ADDR_CAPTURE, 32'h0, 1'b1, "CAPTURE");
    check_reset_registers("after refused accesses");

    // every word of the inactive sets, at random byte offsets
    for (int s = 1; s < 4; s++)
      for (int l = 0; l < taps; l++)
        for (int j = 0; j < COEF_PER_TAP; j++)
          pattern_write(s, l, j);
    for (int l = 0; l < taps; l++)
      for (int j = 0; j < COEF_PER_TAP; j++)
        coef_write(0, l, j, $urandom, 1'b1);
    check_coefs("after pattern writes");
    apb_read(coef_addr(3, 0, 2) + 16'h2);
    if (apb_err || apb_data !== coef_word(bank_model[3], 0, 2))
      fail("COEF read with paddr[1:0] set");

    // swap target from the low two bits, refusal to the active set
    swap_to(0, 1'b1, "to the active set");
    open_window(2);
    expect_write(ADDR_SWAP, 32'hFFFF_FFF2, 1'b0, "SWAP with upper bits set");
    start_stream(S_RUN);
    settle_swap(2, 0);
    coef_write(2, 0, 0, 32'h1000, 1'b1);

    // set 0, now inactive, gets its own patterns
    for (int l = 0; l < taps; l++)
      for (int j = 0; j < COEF_PER_TAP; j++)
        pattern_write(0, l, j);
    check_coefs("after the patterns of set 0");
    coef_write(0, 0, 0, 32'h0000_1000);

    // no capture before the first arm
    read_state();
    if (state_word[6:5] != 0)
      fail($sformatf("STATE %h shows a capture before any arm", state_word));

    // reads and writes while the stream runs and after it freezes
    for (int n = 0; n < 6; n++) begin
      other = (active_model + 1 + n % 3) % 4;
      coef_write(other, 0, n % 5, $urandom & 32'h3FFF_3FFF);
    end
    start_stream(S_TXOFF);
    check_coefs("with the stream frozen");
    start_stream(S_RUN);
    drain(S_RUN);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    period_ns = plusarg_period();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_coef_model();
    reset_output_model();
    apb_idle();
    power_on();
    case (test_name)
      "workload":   test_workload();
      "gaps":       test_gaps(1'b0);
      "random":     test_gaps(1'b1);
      "swap":       test_swap();
      "capture":    test_capture();
      "cross":      test_golden_sets("cross");
      "extremes":   test_golden_sets("extremes");
      "reset_dsp":  test_reset_dsp();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "apb":        test_apb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (total_outputs == 0)
      fail("no output was checked");
    finish_bench();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: test %s still running after %.0f us", test_name, WATCHDOG_US));
    finish_bench();
  end

endmodule

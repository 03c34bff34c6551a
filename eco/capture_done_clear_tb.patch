# ---------------------------------------------------------------------------
# capture_done_clear_tb.patch : testbench checks of the CAPTURE_DONE clear
# ---------------------------------------------------------------------------

diff --git a/tb/README.rst b/tb/README.rst
index a56569b..1ca6673 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,6 +52,17 @@ first checks the reference against every line of the case's four output
 files, and then compares the outputs with those files as well. The cases are
 read from tests/cases, or from the folder given by ``+cases``.
 
+A write to STATE with bit 6 set clears CAPTURE_DONE, and it is checked
+against the capture end to the edge. The last marked vector of a capture
+leaves O1 at an edge that the monitor sees, and output row 255 is written at
+the next edge, which ends the capture. A swap on an unbroken stream shows the
+edge at which the clk_dsp side executed it, because vector SWAP_VECTOR + 4
+was accepted at that edge. The distance from the first clk_dsp edge after
+the take edge to that edge is the delay of the handshake. Before each timed
+clear the testbench measures this delay again, then holds back the vector
+that moves the last marked vector to O1 until the edge that makes the
+capture end a chosen number of edges after the clear executes.
+
 The workload run prints FIGURE samples_per_cycle over a window of the
 unbroken stream that leaves out 64 vectors at each end, and the times of the
 window's first and last outputs as FIGURE steady_start_ns and steady_end_ns,
@@ -61,9 +72,13 @@ which can serve as the window for power.
 ======
 
 The runs are listed below. Each ends with BENCH PASS or BENCH FAIL and stops
-at a watchdog of 200 us of simulated time. Against the RTL at TAPS = 2, the
-twelve runs took 4.1 s together in Verilator 5.046 on the build machine, and
-each passed there and in the four-state simulator.
+at a watchdog of 200 us of simulated time. Against the RTL at TAPS = 2 with
+the CAPTURE_DONE clear, the twelve runs took 9.0 s together, one after the
+other, in the split build that the sign-off command makes with Verilator
+5.046 on the build machine. Each passed there and in the four-state
+simulator. The apb run, which holds the clear cases, took 3.7 s of its 10 s
+limit. The frozen RTL refuses a write to STATE with PSLVERR, so the apb run
+fails on it.
 
 ==========================  ==================================================================  ======================
 Run                         Checks                                                              Covers
@@ -96,11 +111,23 @@ Run                         Checks
                             an access in the first cycle after it.
 +test=reset_both            Both resets together and in either order at their minimum           Resets together
                             lengths, in mid-traffic and during a read.
-+test=apb                   Access rules of every register: unmapped addresses, wrong           Register map
-                            direction, taps and indices out of range, byte offsets, STATUS
-                            with no wait state, access phases without setup. A distinct word
++test=apb                   Access rules of every register: unmapped addresses, wrong           Register map,
+                            direction, taps and indices out of range, byte offsets, STATUS      CAPTURE_DONE clear
+                            with no wait state, access phases without setup, a STATE write
+                            before any capture that ends OKAY with no effect. A distinct word
                             in every COEF word of all four sets (set 0 after a swap away from
-                            it), each read back with its field masks.
+                            it), each read back with its field masks. Then the clear cases:
+                            STATE writes of zero, of every bit but bit 6 and of all ones
+                            with a swap pending, where only CAPTURE_DONE may change. A clear
+                            with no capture, while busy and after the end. The capture end
+                            placed from 40 edges before to 80 edges after the clear, edge by
+                            edge from 5 before to 5 after and seven times on the clear's own
+                            edge, where the end must win, with the stream frozen or advancing
+                            at the end, and the outcomes monotonic. presetn in each of 10
+                            cycles of a clear, then the clear repeated, which must leave
+                            CAPTURE_DONE 0. rst_dsp_n in each of 9 cycles and both resets in
+                            3, each reset at a capture end with a clear in flight, and a clear
+                            in the first cycle after each reset.
 +test=gaps +seed=2          As seed 1 with other gaps and sets.                                 Bit-exact with gaps
 +test=random +seed=3        Gaps with random register traffic, swaps and resets of either       Random mix
                             domain.
@@ -128,8 +155,39 @@ Transfer cut by presetn         Takes effect when the slave took it at an edge b
 apb_pready after presetn falls  May still complete a transfer in the first 3 pclk edges.
 STATUS wait states              No wait state is required only once the slave is idle, so the check
                                 follows idle cycles.
+Capture end                     The edge after the one at which O1 loads the last marked vector, when
+                                output row 255 is written. CAPTURE_BUSY reads 0 and CAPTURE_DONE 1
+                                after it.
+Edge of a clk_dsp request       A fixed number of clk_dsp edges after the first clk_dsp edge that
+                                follows the pclk edge that took the request. The number is measured
+                                with a swap and must not change during a run.
+Timed clear                     CAPTURE_DONE reads 1 after a clear executed at or before the capture
+                                end, and 0 after one executed later. From the transfer alone, a clear
+                                that completed before the end must leave 1 and one taken after the end
+                                must leave 0.
+Clear cut by presetn            Clears CAPTURE_DONE when the slave took it at an edge before presetn
+                                fell, may go either way when it was taken at the first or second edge
+                                after the fall, and has no effect when its setup phase ended at the
+                                third edge or later. The clear repeated afterwards must clear it.
 ==============================  ======================================================================
 
+The clear checks rest on these choices:
+
+* The exact-edge checks take the handshake delay that a swap shows (3
+  clk_dsp edges in every run so far) as the delay of the clear. The
+  Cretonne-DPD actuator interface (section 6) bounds the delay only by 3
+  clk_dsp cycles, so a clear executed at another edge than a swap would be
+  misjudged near the capture end.
+* The capture end is taken as the edge at which output row 255 is written.
+  The specification (section 6.2) has the capture busy until that row has
+  been written, and a design that ends it one edge later fails the checks.
+* The clear cases run with seed 1 only, because the apb run takes no seed.
+* For a transfer taken at the first or second pclk edge after presetn
+  falls, the rule for a transfer cut by presetn above and the interface
+  (section 6) differ. The rule gives no effect at the second edge, and the
+  interface gives effect at both. The clear checks accept either outcome at
+  both edges.
+
 4 Four-state reset check
 ========================
 
diff --git a/tb/dpd_tb.sv b/tb/dpd_tb.sv
index eeeda9a..a6fc603 100644
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -2143,8 +2143,10 @@ module dpd_tb;
         expect_write(coef_addr(s, 1, 4), $urandom, 1'b1, "tap 1 at TAPS 1");
       end
 
+    // STATE write before any capture: accepted, with no effect
+    expect_write(ADDR_STATE, $urandom, 1'b0, "STATE with no capture");
+
     // wrong direction
-    expect_write(ADDR_STATE, $urandom, 1'b1, "STATE");
     expect_write(ADDR_SWAP_VECTOR, $urandom, 1'b1, "SWAP_VECTOR");
     expect_write(ADDR_CAPTURE_IN, $urandom, 1'b1, "CAPTURE_IN");
     expect_write(ADDR_CAPTURE_OUT + 16'h1FFC, $urandom, 1'b1, "CAPTURE_OUT");
@@ -2196,6 +2198,574 @@ module dpd_tb;
     drain(S_RUN);
   endtask
 
+  // =========================================================================
+  // Test: clear of CAPTURE_DONE by a STATE write
+  // =========================================================================
+
+  localparam logic [31:0] DONE_BIT  = 32'h0000_0040;
+  localparam int          EDGE_RING = 4096;
+
+  realtime dsp_edge_at     [EDGE_RING];
+  realtime pclk_edge_at    [EDGE_RING];
+  longint  dsp_edge_count  = 0;
+  longint  pclk_edge_count = 0;
+  int      clear_delay     = -1;
+  int      sweep_delta     [$];
+  bit      sweep_done      [$];
+  int      same_edge_count = 0;
+
+  // The split C++ build of Verilator 5.046 cuts a long process into
+  // functions at its top-level statements, and can leave the join variable
+  // of a fork in another function than the fork. The clear cases therefore
+  // use no fork. Reset pulses and stream releases that overlap a transfer
+  // are handed to the processes below, which wait for their pclk edge, then
+  // their clk_dsp edge, then their delay.
+  bit      dsp_pulse_request = 1'b0;
+  longint  dsp_pulse_pclk    = 0;
+  longint  dsp_pulse_dsp     = 0;
+  real     dsp_pulse_delay   = 0.0;
+  real     dsp_pulse_extra   = 0.0;
+
+  bit      apb_pulse_request = 1'b0;
+  longint  apb_pulse_pclk    = 0;
+  real     apb_pulse_delay   = 0.0;
+  real     apb_pulse_extra   = 0.0;
+  longint  apb_pulse_edge    = 0;
+
+  bit      release_request   = 1'b0;
+  longint  release_dsp       = 0;
+  int      release_quota     = 0;
+
+  initial forever begin
+    wait (dsp_pulse_request);
+    while (pclk_edge < dsp_pulse_pclk)
+      @(negedge pclk);
+    while (dsp_edge < dsp_pulse_dsp)
+      @(negedge clk_dsp);
+    if (dsp_pulse_delay > 0.0)
+      #(dsp_pulse_delay);
+    pulse_dsp_reset(dsp_pulse_extra);
+    dsp_pulse_request = 1'b0;
+  end
+
+  initial forever begin
+    wait (apb_pulse_request);
+    while (pclk_edge < apb_pulse_pclk)
+      @(negedge pclk);
+    if (apb_pulse_delay > 0.0)
+      #(apb_pulse_delay);
+    apb_pulse_edge = pclk_edge;
+    pulse_apb_reset(apb_pulse_extra);
+    apb_pulse_request = 1'b0;
+  end
+
+  // The quota is set just after the falling edge that follows clk_dsp edge
+  // release_dsp, so the stream driver presents the held vector at the next
+  // falling edge.
+  initial forever begin
+    wait (release_request);
+    while (dsp_edge < release_dsp)
+      @(negedge clk_dsp);
+    #(0.1);
+    stream_mode     = S_RUN;
+    quota           = release_quota;
+    release_request = 1'b0;
+  end
+
+  task automatic request_dsp_pulse(longint after_pclk, longint after_dsp, real delay_ns, real extra_ns);
+    dsp_pulse_pclk    = after_pclk;
+    dsp_pulse_dsp     = after_dsp;
+    dsp_pulse_delay   = delay_ns;
+    dsp_pulse_extra   = extra_ns;
+    dsp_pulse_request = 1'b1;
+  endtask
+
+  task automatic request_apb_pulse(longint after_pclk, real delay_ns, real extra_ns);
+    apb_pulse_pclk    = after_pclk;
+    apb_pulse_delay   = delay_ns;
+    apb_pulse_extra   = extra_ns;
+    apb_pulse_request = 1'b1;
+  endtask
+
+  task automatic request_release(longint after_dsp, int vectors);
+    release_dsp     = after_dsp;
+    release_quota   = vectors;
+    release_request = 1'b1;
+  endtask
+
+  task automatic wait_requests();
+    wait (!dsp_pulse_request && !apb_pulse_request && !release_request);
+  endtask
+
+  // Own counters, so that each time is stored under the number that
+  // dsp_edge or pclk_edge holds after the same edge
+  always @(posedge clk_dsp) begin
+    dsp_edge_count++;
+    dsp_edge_at[dsp_edge_count % EDGE_RING] = $realtime;
+  end
+
+  always @(posedge pclk) begin
+    pclk_edge_count++;
+    pclk_edge_at[pclk_edge_count % EDGE_RING] = $realtime;
+  end
+
+  // The first clk_dsp edge after pclk edge take, or -1 when it has not
+  // happened yet or shares the time step of the pclk edge, which leaves the
+  // order to the simulator
+  function automatic longint dsp_edge_after(longint take);
+    realtime t;
+    longint  n;
+    t = pclk_edge_at[take % EDGE_RING];
+    n = dsp_edge_count;
+    while (n > 1 && dsp_edge_at[(n - 1) % EDGE_RING] >= t)
+      n--;
+    if (dsp_edge_at[n % EDGE_RING] <= t)
+      return -1;
+    return n;
+  endfunction
+
+  // The clk_dsp edge that will first follow time t, or -1 when t lies
+  // within 2 ps of an edge
+  function automatic longint predict_dsp_edge(realtime t);
+    realtime last;
+    realtime step;
+    real     count;
+    longint  whole;
+    last  = dsp_edge_at[dsp_edge_count % EDGE_RING];
+    step  = last - dsp_edge_at[(dsp_edge_count - 1) % EDGE_RING];
+    count = (t - last) / step;
+    whole = longint'($floor(count));
+    if ((count - whole) * step < 0.002 || (whole + 1 - count) * step < 0.002)
+      return -1;
+    return dsp_edge_count + whole + 1;
+  endfunction
+
+  // A swap on an unbroken stream shows the edge at which the clk_dsp side
+  // executed it, because the vector that enters A1 at the select flip
+  // (SWAP_VECTOR + 4) was accepted at that edge. Its distance from the first
+  // clk_dsp edge after the take edge is the delay of the handshake, which
+  // every request shares.
+  task automatic time_handshake(int set);
+    longint first;
+    longint count;
+    longint vector;
+    int     delay;
+    pclk_cycles(6);
+    swap_to(set, 1'b0, "that times the handshake");
+    first = dsp_edge_after(apb_take_edge);
+    settle_swap(set);
+    apb_read(ADDR_SWAP_VECTOR);
+    count  = acc_vec.size();
+    vector = (count - 4) - ((count - 4 - longint'(apb_data[15:0])) & 64'hFFFF) + 4;
+    if (apb_err || first < 0 || vector < 1 || vector >= count || acc_edge[vector - 1] != acc_edge[vector] - 1) begin
+      note("swap taken in the time step of a clk_dsp edge or not on an unbroken stream, handshake not timed");
+      return;
+    end
+    delay = int'(acc_edge[vector] - first);
+    if (clear_delay >= 0 && delay != clear_delay)
+      fail($sformatf("swap taken at pclk edge %0d executed %0d clk_dsp edges after the first edge that follows, earlier %0d",
+                     apb_take_edge, delay, clear_delay));
+    if (clear_delay < 0)
+      note($sformatf("a request is executed %0d clk_dsp edges after the first edge that follows its take edge", delay));
+    clear_delay = delay;
+  endtask
+
+  // String literals in a conditional are padded to one width, so each
+  // outcome gets its own return
+  function automatic string transfer_end();
+    if (apb_cut)
+      return "cut by presetn";
+    if (apb_err)
+      return "with PSLVERR";
+    return "OKAY";
+  endfunction
+
+  function automatic string reset_name(int kind);
+    if (kind == 1)
+      return "rst_dsp_n";
+    if (kind == 2)
+      return "presetn";
+    return "both resets";
+  endfunction
+
+  task automatic finish_capture(string what);
+    arm_capture(what);
+    read_state();
+    if (!state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
+      fail($sformatf("STATE %h after an accepted arm, expected busy and CAPTURE_DONE cleared", state_word));
+    wait_capture_done();
+  endtask
+
+  task automatic reload_sets();
+    load_set(1, random_set(1'b0));
+    load_set(2, random_set(1'b0));
+  endtask
+
+  // A capture armed on a frozen stream marks the next 256 vectors, so its
+  // last marked vector is known. The 13th vector after it, which moves it to
+  // O1, is held back and accepted at edge release. O1 loads the vector at
+  // the next edge and output row 255 is written at the edge after that,
+  // which ends the capture. The clear is taken at a chosen pclk edge and
+  // executed clear_delay edges after the first clk_dsp edge that follows,
+  // so the capture ends delta edges after the clear executes. reset_kind
+  // adds rst_dsp_n (1), presetn (2) or both (3) in the middle. With
+  // running set, 15 more vectors follow the held one, so that the end
+  // falls on an advance.
+  task automatic clear_at_capture_end(int delta, int reset_kind, bit running = 1'b0);
+    logic [31:0] word;
+    longint      last;
+    longint      take;
+    longint      first;
+    longint      release_edge;
+    longint      end_edge;
+    realtime     end_time;
+    realtime     take_time;
+    realtime     clear_end_time;
+    bit          clear_cut;
+    bit          clear_err;
+    bit          done;
+    string       with_reset;
+    string       window;
+    string       stream_note;
+
+    start_stream(S_TXOFF);
+    dsp_cycles(4);
+    arm_capture("CAPTURE before a timed clear");
+    last = capture_arm_count + CAPTURE_ROWS - 1;
+    start_stream(S_RUN, CAPTURE_ROWS - 1 + 13);
+    time_handshake(active_model == 1 ? 2 : 1);
+    if (clear_delay < 0) begin
+      fail("no swap has timed the handshake");
+      finish_bench();
+    end
+    while (quota != 0)
+      @(negedge clk_dsp);
+    read_state();
+    if (state_word[STATE_CAPTURE_DONE] || !state_word[STATE_CAPTURE_BUSY])
+      fail($sformatf("STATE %h while the last marked vector waits, expected busy", state_word));
+
+    // the take edge lies far enough ahead for the held vector to precede it
+    @(negedge pclk);
+    take  = pclk_edge + 7;
+    first = predict_dsp_edge($realtime + (take - pclk_edge) * PCLK_NS - PCLK_NS / 2.0);
+    if (first < 0) begin
+      take++;
+      first = predict_dsp_edge($realtime + (take - pclk_edge) * PCLK_NS - PCLK_NS / 2.0);
+    end
+    release_edge = first + clear_delay + delta - 2;
+    end_edge     = release_edge + 2;
+    if (release_edge < dsp_edge + 4) begin
+      fail($sformatf("capture end at edge %0d cannot be placed %0d edges after the clear", end_edge, delta));
+      return;
+    end
+    word = DONE_BIT | ($urandom & ~DONE_BIT);
+    request_release(release_edge - 2, running ? 16 : 1);
+    if (reset_kind >= 2)
+      request_apb_pulse(take, 2.5, 0.4);
+    if (reset_kind == 1 || reset_kind == 3)
+      request_dsp_pulse(0, end_edge - 3, 0.0, 0.05);
+    while (pclk_edge < take - 2)
+      @(negedge pclk);
+    apb_write(ADDR_STATE, word);
+    wait_requests();
+    take_time      = pclk_edge_at[take % EDGE_RING];
+    clear_end_time = pclk_edge_at[apb_end_edge % EDGE_RING];
+    clear_cut      = apb_cut;
+    clear_err      = apb_err;
+    with_reset     = "";
+    stream_note    = "";
+    if (reset_kind == 2)
+      with_reset = ", presetn in the transfer";
+    if (running)
+      stream_note = ", stream advancing";
+    if (apb_take_edge != take || dsp_edge_after(take) != first)
+      fail($sformatf("clear taken at pclk edge %0d and clk_dsp edge %0d, planned %0d and %0d",
+                     apb_take_edge, dsp_edge_after(take), take, first));
+
+    // rst_dsp_n cancels the capture and clears CAPTURE_DONE
+    if (reset_kind == 1 || reset_kind == 3) begin
+      note($sformatf("clear at the capture end cut by %s ended %s", reset_name(reset_kind), transfer_end()));
+      start_stream(S_RUN);
+      pclk_cycles(APB_RESET_CYC + 1);
+      wait_ready(200, reset_kind == 1);
+      check_reset_registers($sformatf("after %s at a capture end with a clear in flight", reset_name(reset_kind)));
+      reload_sets();
+      wait_accepted(20);
+      return;
+    end
+
+    while (dsp_edge < end_edge + 2)
+      @(negedge clk_dsp);
+    if (reset_kind == 2) begin
+      pclk_cycles(APB_RESET_CYC + 1);
+      wait_ready(200, 1'b0);
+    end else if (clear_err) begin
+      fail($sformatf("clear timed against a capture end %0d edges later ended with PSLVERR", delta));
+    end
+    if (last >= out_edge.size() || out_edge[last] != end_edge - 1)
+      fail($sformatf("last marked vector %0d left at edge %0d, expected %0d", last,
+                     (last < out_edge.size()) ? out_edge[last] : -1, end_edge - 1));
+    end_time = dsp_edge_at[end_edge % EDGE_RING];
+
+    read_state();
+    done = state_word[STATE_CAPTURE_DONE];
+    if (state_word[STATE_CAPTURE_BUSY])
+      fail($sformatf("STATE %h after the capture end at edge %0d, expected CAPTURE_BUSY 0", state_word, end_edge));
+    if (state_word[4:0] != 5'(active_model))
+      fail($sformatf("STATE %h after a timed clear, expected ACTIVE_SET %0d and no swap pending", state_word, active_model));
+
+    // windows from the transfer's own times, whatever the handshake delay
+    window = "straddling the end";
+    if (!clear_cut && clear_end_time < end_time) begin
+      window = "completed before the end";
+      if (!done)
+        fail($sformatf("clear completed at %t, before the capture end at %t, yet CAPTURE_DONE is 0",
+                       clear_end_time, end_time));
+    end
+    if (take_time > end_time) begin
+      window = "taken after the end";
+      if (done)
+        fail($sformatf("clear taken at %t, after the capture end at %t, yet CAPTURE_DONE is 1", take_time, end_time));
+    end
+
+    // the edge of the clear from the timed handshake
+    if (delta == 0 && !done)
+      fail($sformatf("clear executed at the capture's last edge %0d left CAPTURE_DONE 0, the end must win", end_edge));
+    else if (delta != 0 && done != (delta > 0))
+      fail($sformatf("clear executed at edge %0d, capture ended at edge %0d: CAPTURE_DONE %0b, expected %0b",
+                     first + clear_delay, end_edge, done, delta > 0));
+    note($sformatf("clear at edge %0d, capture end at edge %0d (%0d later), %s%s%s: CAPTURE_DONE %0b",
+                   first + clear_delay, end_edge, delta, window, with_reset, stream_note, done));
+    sweep_delta.push_back(delta);
+    sweep_done.push_back(done);
+    if (delta == 0)
+      same_edge_count++;
+
+    if (done || reset_kind == 2) begin
+      expect_write(ADDR_STATE, DONE_BIT, 1'b0, "STATE clear after a timed clear");
+      read_state();
+      if (state_word[STATE_CAPTURE_DONE])
+        fail($sformatf("STATE %h after a clear repeated after the capture end, expected CAPTURE_DONE 0", state_word));
+    end
+  endtask
+
+  // Outcomes must not go back and forth as the end moves away from the clear
+  task automatic check_sweep();
+    for (int i = 0; i < sweep_delta.size(); i++)
+      for (int j = 0; j < sweep_delta.size(); j++)
+        if (sweep_delta[i] < sweep_delta[j] && sweep_done[i] && !sweep_done[j])
+          fail($sformatf("clear sweep not monotonic: end %0d edges after the clear left CAPTURE_DONE 1, %0d edges after left 0",
+                         sweep_delta[i], sweep_delta[j]));
+    if (same_edge_count == 0)
+      fail("no clear was executed at the capture's last edge");
+  endtask
+
+  // As cut_by_apb_reset, on a clear of a finished capture. A negative
+  // offset sets the clear up that many cycles after presetn falls.
+  task automatic clear_cut_by_apb_reset(int offset);
+    logic [31:0] old_state;
+    longint      take;
+    longint      fall;
+
+    finish_capture("CAPTURE before a clear cut by presetn");
+    old_state = state_word;
+    pclk_cycles(6);
+    request_apb_pulse(pclk_edge + 1, (offset < 0 ? 0 : offset) * PCLK_NS + 2.5, 0.4);
+    if (offset < 0)
+      pclk_cycles(-offset);
+    apb_write(ADDR_STATE, DONE_BIT | ($urandom & ~DONE_BIT));
+    wait_requests();
+    fall = apb_pulse_edge;
+    take = apb_take_edge;
+    if (!apb_cut && apb_err)
+      fail($sformatf("clear at cycle %0d of presetn ended with PSLVERR", offset));
+    pclk_cycles(APB_RESET_CYC + 1);
+    wait_ready(200, 1'b0);
+    read_state();
+    if (take <= fall && state_word[STATE_CAPTURE_DONE])
+      fail($sformatf("clear taken at edge %0d, before presetn fell after edge %0d, left CAPTURE_DONE set", take, fall));
+    else if (take >= fall + APB_RESET_CYC && !state_word[STATE_CAPTURE_DONE])
+      fail($sformatf("clear set up for edge %0d, with the slave in reset from edge %0d, cleared CAPTURE_DONE",
+                     take, fall + APB_RESET_CYC));
+    if ((state_word & ~DONE_BIT) !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after a clear cut by presetn, expected %h apart from CAPTURE_DONE", state_word, old_state));
+    note($sformatf("clear at cycle %0d: setup ends at edge %0d, presetn fell after edge %0d, CAPTURE_DONE %0b after the cut",
+                   offset, take, fall, state_word[STATE_CAPTURE_DONE]));
+
+    expect_write(ADDR_STATE, DONE_BIT, 1'b0, "STATE clear repeated after presetn");
+    read_state();
+    if (state_word !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after the clear was repeated after presetn, expected %h", state_word, old_state & ~DONE_BIT));
+  endtask
+
+  // rst_dsp_n at offset cycles into a clear, or both resets with presetn
+  // falling 0.9 ns per offset cycle after rst_dsp_n
+  task automatic clear_cut_by_dsp_reset(int offset, bit both);
+    real fall_ns;
+
+    finish_capture("CAPTURE before a clear cut by a reset");
+    pclk_cycles(2);
+    fall_ns = offset * PCLK_NS + 1.7 + 0.37 * offset;
+    request_dsp_pulse(pclk_edge + 1, 0, fall_ns, 0.05);
+    if (both)
+      request_apb_pulse(pclk_edge + 1, fall_ns + 0.9 * offset, 0.3);
+    apb_write(ADDR_STATE, DONE_BIT);
+    wait_requests();
+    note($sformatf("clear cut by %s at cycle %0d ended %s", reset_name(both ? 3 : 1), offset, transfer_end()));
+    pclk_cycles(APB_RESET_CYC + 1);
+    wait_ready(200, !both);
+    check_reset_registers($sformatf("after %s at cycle %0d of a clear", reset_name(both ? 3 : 1), offset));
+    expect_write(ADDR_STATE, DONE_BIT, 1'b0, "STATE clear after a reset");
+    check_reset_registers("after a clear with no capture");
+  endtask
+
+  typedef struct {
+    int delta;
+    int reset_kind;
+    bit running;
+  } clear_trial_t;
+
+  task automatic test_state_clear();
+    logic [31:0] old_state;
+    int          set;
+    int          frozen_count;
+    int          deltas [];
+    clear_trial_t trials [$];
+
+    // the apb run leaves the stream idle and no capture armed
+    set = (active_model == 1) ? 2 : 1;
+    load_set(set, random_set(1'b0));
+    swap_to(set, 1'b0, "before the clear cases");
+    start_stream(S_RUN);
+    settle_swap(set);
+    load_set(3 - set, random_set(1'b0));
+
+    // no capture yet: no effect
+    expect_write(ADDR_STATE, 32'hFFFF_FFFF, 1'b0, "STATE before any capture");
+    read_state();
+    if (state_word !== 32'(set))
+      fail($sformatf("STATE %h after a clear with no capture, expected %h", state_word, 32'(set)));
+
+    // writes with bit 6 clear leave CAPTURE_DONE set
+    finish_capture("CAPTURE");
+    old_state = state_word;
+    expect_write(ADDR_STATE, 32'h0, 1'b0, "STATE of zero");
+    read_state();
+    if (state_word !== old_state)
+      fail($sformatf("STATE %h after a write of zero, expected %h unchanged", state_word, old_state));
+    expect_write(ADDR_STATE, ~DONE_BIT, 1'b0, "STATE with every bit but 6");
+    read_state();
+    if (state_word !== old_state)
+      fail($sformatf("STATE %h after a write with only bit 6 clear, expected %h unchanged", state_word, old_state));
+
+    // clear after the end, then again with nothing to clear
+    expect_write(ADDR_STATE, DONE_BIT, 1'b0, "STATE clear after the end");
+    read_state();
+    if (state_word !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after a clear of a finished capture, expected %h", state_word, old_state & ~DONE_BIT));
+    expect_write(ADDR_STATE, DONE_BIT | $urandom, 1'b0, "STATE clear with CAPTURE_DONE 0");
+    read_state();
+    if (state_word !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after a second clear, expected %h", state_word, old_state & ~DONE_BIT));
+
+    // a clear while busy changes nothing, and the capture ends as before
+    arm_capture("CAPTURE before a clear while busy");
+    expect_write(ADDR_STATE, DONE_BIT, 1'b0, "STATE clear while busy");
+    read_state();
+    if (!state_word[STATE_CAPTURE_BUSY] || state_word[STATE_CAPTURE_DONE])
+      fail($sformatf("STATE %h after a clear while busy, expected the capture still busy", state_word));
+    wait_capture_done();
+    capture_check(8, 1'b0);
+
+    // all ones with a swap pending: only CAPTURE_DONE changes
+    start_stream(S_TXOFF);
+    dsp_cycles(20);
+    frozen_count = acc_vec.size();
+    set = (active_model == 1) ? 2 : 1;
+    swap_to(set, 1'b0, "pending across a clear");
+    read_state();
+    old_state = state_word;
+    if (!old_state[STATE_CAPTURE_DONE] || !old_state[STATE_SWAP_PENDING])
+      fail($sformatf("STATE %h before the write of all ones, expected done and a swap pending", old_state));
+    expect_write(ADDR_STATE, 32'hFFFF_FFFF, 1'b0, "STATE of all ones");
+    read_state();
+    if (state_word !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after a write of all ones, expected %h with only CAPTURE_DONE changed",
+                     state_word, old_state & ~DONE_BIT));
+    start_stream(S_RUN);
+    settle_swap(set, frozen_count - 4);
+
+    // The capture end swept across the clear, edge by edge near it, then
+    // with the stream advancing through the end, then each reset at a
+    // capture end with a clear in flight. One call site keeps the inlined
+    // code of the testbench small.
+    deltas = '{-40, -24, -12, -8, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 8, 12, 20, 28, 36, 48, 64, 80,
+               0, -1, 1, 0, 0};
+    foreach (deltas[n])
+      trials.push_back('{deltas[n], 0, 1'b0});
+    deltas = '{-2, -1, 0, 1, 2, 0};
+    foreach (deltas[n])
+      trials.push_back('{deltas[n], 0, 1'b1});
+    trials.push_back('{0, 2, 1'b0});
+    trials.push_back('{-1, 2, 1'b0});
+    trials.push_back('{0, 1, 1'b0});
+    trials.push_back('{0, 3, 1'b0});
+    foreach (trials[n])
+      clear_at_capture_end(trials[n].delta, trials[n].reset_kind, trials[n].running);
+    check_sweep();
+
+    // presetn in each cycle of a clear, then the clear repeated
+    start_stream(S_RUN);
+    for (int offset = -2; offset < 8; offset++)
+      clear_cut_by_apb_reset(offset);
+
+    // rst_dsp_n in each of 9 cycles of a clear, then both resets in cycles
+    // 0, 4 and 8
+    for (int n = 0; n < 12; n++)
+      clear_cut_by_dsp_reset((n < 9) ? n : 4 * (n - 9), n >= 9);
+
+    // a clear in the first cycle after rst_dsp_n
+    finish_capture("CAPTURE before a clear after rst_dsp_n");
+    @(negedge pclk);
+    #(3.0);
+    pulse_dsp_reset(0.05);
+    apb_write(ADDR_STATE, DONE_BIT);
+    note($sformatf("clear in the first cycle after rst_dsp_n rose ended %s", transfer_end()));
+    wait_ready();
+    check_reset_registers("after a clear in the first cycle after rst_dsp_n");
+
+    // a clear in the first cycle after presetn
+    finish_capture("CAPTURE before a clear after presetn");
+    old_state = state_word;
+    request_apb_pulse(0, 0.0, 0.2);
+    wait (!presetn);
+    wait (presetn);
+    apb_hold = 1'b1;
+    apb_write(ADDR_STATE, DONE_BIT);
+    apb_hold = 1'b0;
+    wait_requests();
+    if (apb_err || apb_end_edge <= apb_rise_edge + APB_RESET_CYC)
+      fail($sformatf("clear in the first cycle after presetn ended at edge %0d (presetn rose after edge %0d) with pslverr %0b",
+                     apb_end_edge, apb_rise_edge, apb_err));
+    read_state();
+    if (state_word !== (old_state & ~DONE_BIT))
+      fail($sformatf("STATE %h after a clear in the first cycle after presetn, expected %h", state_word, old_state & ~DONE_BIT));
+    drain(S_RUN);
+  endtask
+
+  // Every task is inlined into the process that calls it when the testbench
+  // is compiled with Verilator, and the main sequence is already one C++
+  // function that takes most of the build time. The clear cases of the apb
+  // run therefore have a process of their own.
+  bit state_clear_go   = 1'b0;
+  bit state_clear_over = 1'b0;
+
+  initial begin
+    wait (state_clear_go);
+    test_state_clear();
+    state_clear_over = 1'b1;
+  end
+
   // =========================================================================
   // Main
   // =========================================================================
@@ -2220,7 +2790,11 @@ module dpd_tb;
       "reset_dsp":  test_reset_dsp();
       "reset_apb":  test_reset_apb();
       "reset_both": test_reset_both();
-      "apb":        test_apb();
+      "apb": begin
+        test_apb();
+        state_clear_go = 1'b1;
+        wait (state_clear_over);
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (total_outputs == 0)

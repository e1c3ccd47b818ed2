diff --git a/tb/tqm_model.sv b/tb/tqm_model.sv
index f5921ee..de29295 100644
--- a/tb/tqm_model.sv
+++ b/tb/tqm_model.sv
@@ -11,6 +11,7 @@ package tqm_model;
   localparam logic [11:0] REG_STAMP = 12'h028;
   localparam logic [11:0] REG_MIN_COUNT = 12'h02C;
   localparam logic [11:0] REG_SETTLE = 12'h030;
+  localparam logic [11:0] REG_WINDOW_TIMEOUT = 12'h038;
   localparam logic [11:0] REG_OCTANT0 = 12'h040;
   localparam logic [11:0] REG_ACCEPTED = 12'h060;
   localparam logic [11:0] REG_SET_ASIDE = 12'h064;
@@ -19,6 +20,7 @@ package tqm_model;
   localparam logic [11:0] REG_OPEN_CYCLES = 12'h070;
   localparam logic [11:0] REG_TURNAROUND = 12'h074;
   localparam logic [11:0] REG_KEPT = 12'h078;
+  localparam logic [11:0] REG_TIMEOUTS = 12'h07C;
   localparam logic [11:0] REG_TRIM_LO = 12'h080;
   localparam logic [11:0] REG_TRIM_HI = 12'h084;
   localparam logic [11:0] REG_TAP0 = 12'h088;
@@ -40,6 +42,7 @@ package tqm_model;
   localparam int STATUS_IDLE = 3;
   localparam int STATUS_FLAGGED = 4;
   localparam int STATUS_UPDATED = 5;
+  localparam int STATUS_TIMED_OUT = 6;
 
   // store layout, 64-bit words
   localparam int STORE_GAIN = 0;
@@ -94,6 +97,7 @@ package tqm_model;
     int stamp_change;
     int min_count;
     bit solve_enabled;
+    int window_timeout;
 
     // symbols sent, by cycle
     logic [143:0] record [RECORD_CYCLES];
@@ -114,6 +118,12 @@ package tqm_model;
     longint accepted;
     longint kept;
     longint set_aside;
+    longint timeouts;
+    bit timed_out;
+
+    // OPEN_CYCLES as far as it follows from the time-outs and from the fill cycles that the
+    // bench has measured
+    longint open_cycles;
 
     // solver store and results
     bit [63:0] store [256];
@@ -133,6 +143,7 @@ package tqm_model;
       stamp_change = 0;
       min_count = 1;
       solve_enabled = 0;
+      window_timeout = 0;
       open = 0;
       decimation = 0;
       bank = 0;
@@ -143,6 +154,9 @@ package tqm_model;
       accepted = 0;
       kept = 0;
       set_aside = 0;
+      timeouts = 0;
+      timed_out = 0;
+      open_cycles = 0;
       step_clamps = 0;
       max_clamps = 0;
       min_clamps = 0;
@@ -171,6 +185,10 @@ package tqm_model;
       delay_eighths = (eighths > 575) ? 575 : eighths;
     endfunction
 
+    function void set_window_timeout(int cycles);
+      window_timeout = cycles & 32'h000F_FFFF;
+    endfunction
+
     // ingest stamps of a sample in cycle k at fine code f
     function void stamps(longint cycle, int fine, output longint stamp0, output longint stamp1);
       int change1;
@@ -228,6 +246,9 @@ package tqm_model;
       accepted = 0;
       kept = 0;
       set_aside = 0;
+      timeouts = 0;
+      timed_out = 0;
+      open_cycles = 0;
     endfunction
 
     // window start: zero sweep, decimation and bank restart
@@ -285,6 +306,24 @@ package tqm_model;
       return 1;
     endfunction
 
+    // a window whose W-th bank 1 sample reaches stage 4 in open cycle fill_cycle (counted from
+    // 1) times out first when the time-out is on and ends before that cycle
+    function bit times_out(longint fill_cycle);
+      return window_timeout != 0 && fill_cycle > window_timeout;
+    endfunction
+
+    // close by the time-out: no solver pass, and the banks keep the window's sums
+    function void time_out();
+      open = 0;
+      timeouts++;
+      timed_out = 1;
+      open_cycles += window_timeout;
+    endfunction
+
+    function void filled(longint fill_cycle);
+      open_cycles += fill_cycle;
+    endfunction
+
     // ACC_ADDR view of the banks
     function logic [31:0] acc_data(logic [12:0] address);
       int word;
diff --git a/tb/tqm_tb.sv b/tb/tqm_tb.sv
index 7b9a67c..b6fb6f0 100644
--- a/tb/tqm_tb.sv
+++ b/tb/tqm_tb.sv
@@ -483,6 +483,11 @@ module tqm_tb;
     reg_write(REG_SETTLE, 32'(cycles));
   endtask
 
+  task automatic set_window_timeout(int cycles);
+    reg_write(REG_WINDOW_TIMEOUT, 32'(cycles));
+    model.set_window_timeout(cycles);
+  endtask
+
   function automatic void model_reset();
     previous_kept = 0;
     model.window_m1 = 1023;
@@ -490,6 +495,7 @@ module tqm_tb;
     model.stamp_change = 0;
     model.min_count = 1;
     model.solve_enabled = 0;
+    model.set_window_timeout(0);
     model.open = 0;
     model.clear_banks();
     model.clear_statistics();
@@ -526,6 +532,7 @@ module tqm_tb;
     forever begin
       read_status(status);
       if (status[31:16] == 16'(windows_done) && (status & mask) == (1 << STATUS_IDLE)) break;
+      if (status[STATUS_TIMED_OUT] && !model.timed_out) fail($sformatf("window %0d timed out (STATUS 0x%08h)", windows_done, status));
       polls++;
       if (polls > 20000) fail($sformatf("window %0d never completed (STATUS 0x%08h)", windows_done, status));
     end
@@ -534,6 +541,8 @@ module tqm_tb;
       fail($sformatf("STATUS 0x%08h shows flagged %0d updated %0d, model %0d %0d", status, status[STATUS_FLAGGED],
                      status[STATUS_UPDATED], model.flagged, model.updated));
     end
+    check(status[STATUS_TIMED_OUT] == model.timed_out, $sformatf("STATUS 0x%08h shows timed out %0d, model %0d", status,
+                                                                 status[STATUS_TIMED_OUT], model.timed_out));
     if (model.updated) begin
       expected_trims = model.trims();
       expected_taps = model.taps();
@@ -680,8 +689,8 @@ module tqm_tb;
   endtask
 
   // counters
-  task automatic read_counters(output logic [31:0] counters [7]);
-    for (int i = 0; i < 7; i++) reg_read(REG_ACCEPTED + 12'(4 * i), counters[i]);
+  task automatic read_counters(output logic [31:0] counters [8]);
+    for (int i = 0; i < 8; i++) reg_read(REG_ACCEPTED + 12'(4 * i), counters[i]);
   endtask
 
   // power-up with every reset asserted
@@ -727,7 +736,7 @@ module tqm_tb;
   // runs
 
   task automatic test_workload();
-    logic [31:0] counters [7];
+    logic [31:0] counters [8];
     logic [31:0] status;
     longint offered;
     real half_ns;
@@ -745,6 +754,7 @@ module tqm_tb;
     set_stamp(300);
     set_line_delay(4, 0);
     set_window(1024);
+    set_window_timeout(6000);
     sampler.set_interval_ps(3200.0);
     reg_write(REG_CMD, 1 << CMD_CLEAR);
     offered = offered_count;
@@ -775,14 +785,15 @@ module tqm_tb;
     // sample accounting
     read_counters(counters);
     offered = offered_count - offered;
-    $display("workload: offered %0d accepted %0d set aside %0d stale %0d lost %0d open %0d turnaround %0d kept %0d",
-             offered, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6]);
+    $display("workload: offered %0d accepted %0d set aside %0d stale %0d lost %0d open %0d turnaround %0d kept %0d timeouts %0d",
+             offered, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7]);
     check(longint'(counters[0]) + counters[1] + counters[2] + counters[3] == offered, "sample outcomes do not add up to the samples offered");
     check(counters[6] == 3 * 2 * 1024, "KEPT is not 2W per window");
     check(counters[0] == counters[6], "ACCEPTED differs from KEPT with every lane present");
     check(counters[2] == 0, "stale samples in a filled ring");
     check(counters[3] == 0, "samples lost at 312.5 MS/s");
     check(counters[4] != 0, "OPEN_CYCLES is zero");
+    check(counters[7] == 0, "a window timed out with the time-out above its fill time");
 
     // clocks as driven
     half_ns = half_period();
@@ -796,7 +807,7 @@ module tqm_tb;
   endtask
 
   task automatic test_resets();
-    logic [31:0] counters [7];
+    logic [31:0] counters [8];
     logic [31:0] data;
     longint offered;
     longint during;
@@ -1130,8 +1141,9 @@ module tqm_tb;
     expect_value(REG_STAMP, 32'h0, "STAMP reset");
     expect_value(REG_MIN_COUNT, 32'h1, "MIN_COUNT reset");
     expect_value(REG_SETTLE, 32'd64, "SETTLE reset");
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT reset");
     for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT reset");
-    for (int i = 0; i < 7; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter reset");
+    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter reset");
     expect_value(REG_ACC_ADDR, 32'h0, "ACC_ADDR reset");
     expect_value(REG_ACC_DATA, 32'h0, "ACC_DATA after the sweep");
 
@@ -1159,6 +1171,12 @@ module tqm_tb;
     expect_value(REG_SETTLE, 32'hFFFF, "SETTLE fields");
     reg_write(REG_SETTLE, 32'hAAAA_AAAA);
     expect_value(REG_SETTLE, 32'hAAAA, "SETTLE fields");
+    reg_write(REG_WINDOW_TIMEOUT, 32'hFFFF_FFFF);
+    expect_value(REG_WINDOW_TIMEOUT, 32'h000F_FFFF, "WINDOW_TIMEOUT fields");
+    reg_write(REG_WINDOW_TIMEOUT, 32'hAAAA_AAAA);
+    expect_value(REG_WINDOW_TIMEOUT, 32'h000A_AAAA, "WINDOW_TIMEOUT fields");
+    reg_write(REG_WINDOW_TIMEOUT, 32'h5555_5555);
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0005_5555, "WINDOW_TIMEOUT fields");
     reg_write(REG_ACC_ADDR, 32'hFFFF_FFFF);
     expect_value(REG_ACC_ADDR, 32'h1FFF, "ACC_ADDR fields");
     reg_write(REG_ACC_ADDR, 32'hAAAA_AAAA);
@@ -1171,14 +1189,14 @@ module tqm_tb;
     reg_write(REG_HSTAT, 32'hFFFF_FFFF);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     for (int i = 0; i < 8; i++) reg_write(REG_OCTANT0 + 12'(4 * i), 32'hFFFF_FFFF);
-    for (int i = 0; i < 7; i++) reg_write(REG_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
+    for (int i = 0; i < 8; i++) reg_write(REG_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
     for (int i = 0; i < 6; i++) reg_write(REG_TRIM_LO + 12'(4 * i), 32'hFFFF_FFFF);
     reg_write(REG_ACC_DATA, 32'hFFFF_FFFF);
     expect_value(REG_ID, ID_BASE + LANES, "ID after a write");
     expect_value(REG_HSTAT, 32'h0, "HSTAT after a write");
     expect_value(REG_STATUS, 32'h1 << STATUS_IDLE, "STATUS after a write");
     for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT after a write");
-    for (int i = 0; i < 7; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after a write");
+    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after a write");
     check_outputs("after writes to read-only registers");
 
     // refused accesses
@@ -1188,7 +1206,10 @@ module tqm_tb;
     reg_write(REG_MIN_COUNT, 32'h1);
     reg_write(REG_SETTLE, 32'd64);
     reg_write(REG_LINE_DELAY, 32'h0);
+    reg_write(REG_WINDOW_TIMEOUT, 32'h0);
     expect_error(1, REG_WINDOW, 32'h11, 3'b000, "byte write");
+    expect_error(1, REG_WINDOW_TIMEOUT, 32'h11, 3'b000, "byte write");
+    expect_error(1, REG_WINDOW_TIMEOUT + 12'd2, 32'h11, 3'b010, "misaligned write");
     expect_error(1, REG_WINDOW, 32'h11, 3'b001, "half-word write");
     expect_error(0, REG_ID, 32'h0, 3'b001, "half-word read");
     expect_error(1, REG_STORE, 32'h11, 3'b000, "byte store write");
@@ -1206,6 +1227,7 @@ module tqm_tb;
     expect_value(REG_STAMP, 32'h0, "STAMP after refused writes");
     expect_value(REG_MIN_COUNT, 32'h1, "MIN_COUNT after refused writes");
     expect_value(REG_SETTLE, 32'd64, "SETTLE after refused writes");
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after refused writes");
     expect_value(REG_ACC_ADDR, 32'h0, "ACC_ADDR after refused writes");
 
     // half-word store writes
@@ -1220,6 +1242,7 @@ module tqm_tb;
     // short rst_fab_n pulse during a read
     reg_write(REG_SETTLE, 32'h0000_0123);
     reg_write(REG_MIN_COUNT, 32'h0000_0456);
+    reg_write(REG_WINDOW_TIMEOUT, 32'h0001_2345);
     fork
       begin
         ahb_transfer(0, REG_SETTLE, '0, 3'b010, data, error, aborted);
@@ -1246,6 +1269,7 @@ module tqm_tb;
     join
     expect_value(REG_SETTLE, 32'h123, "second read after the rst_fab_n pulse");
     expect_value(REG_WINDOW, 32'd1023, "third read after the rst_fab_n pulse");
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0001_2345, "WINDOW_TIMEOUT after the rst_fab_n pulse");
 
     // write across 1 us of rst_sym_n
     fork
@@ -1265,6 +1289,7 @@ module tqm_tb;
     rst_sym_n = 1'b1;
     wait_core();
     expect_value(REG_WINDOW, 32'd1023, "WINDOW after a write across rst_sym_n");
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after rst_sym_n");
     wait_idle();
     sym_reset_active = 0;
     windows_done = 0;
@@ -1309,7 +1334,7 @@ module tqm_tb;
     // CLEAR
     reg_write(REG_CMD, 1 << CMD_CLEAR);
     for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT after CLEAR");
-    for (int i = 0; i < 7; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after CLEAR");
+    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after CLEAR");
   endtask
 
   task automatic test_taps();
@@ -1493,6 +1518,315 @@ module tqm_tb;
     check(turnaround_checks == 15, "TURNAROUND not checked after every window");
   endtask
 
+  // windows closed by the time-out
+
+  // The clocks repeat together after the least common multiple of the clk_sym and clk_fab
+  // periods (678 ns at 678 ps), and so does a sampler at five clk_sym periods. A window
+  // started at the same point of that frame therefore opens in the same clk_half cycle each
+  // time. The point lies 100 ps after a clk_sym edge, away from every clock edge.
+  task automatic wait_frame();
+    longint period;
+    longint frame;
+    longint first;
+    longint now;
+    longint a;
+    longint b;
+    longint remainder;
+    period = sampler.period_ps;
+    a = period;
+    b = 2000;
+    while (b != 0) begin
+      remainder = a % b;
+      a = b;
+      b = remainder;
+    end
+    frame = period * 2000 / a;
+    first = $rtoi(sym_edge_first * 1000.0 + 0.5) + 100;
+    now = sampler.now_ps();
+    #(real'(frame - (now - first) % frame) / 1000.0);
+  endtask
+
+  // one sample per bank, the bank 1 sample 24 sampler periods after the bank 0 sample. the
+  // model closes the window before that sample when it predicts a time-out
+  task automatic phased_window(bit times_out);
+    wait_frame();
+    start_window();
+    offer_tracked(1);
+    repeat (24) @(posedge clk_smp);
+    if (times_out) model.time_out();
+    offer_tracked(1);
+  endtask
+
+  // a window closed by the time-out has no solver pass, so the window count, the flagged and
+  // updated bits, the results and the outputs keep their values
+  task automatic finish_timed_out();
+    logic [31:0] status;
+    logic [31:0] count;
+    int polls;
+    polls = 0;
+    forever begin
+      reg_read(REG_TIMEOUTS, count);
+      read_status(status);
+      check(longint'(count) <= model.timeouts, $sformatf("TIMEOUTS %0d, model %0d", count, model.timeouts));
+      check(status[31:16] == 16'(windows_done), $sformatf("window filled where the model times it out (STATUS 0x%08h)", status));
+      if (longint'(count) == model.timeouts && status[STATUS_IDLE] && !status[STATUS_OPEN] && !status[STATUS_SWEEPING]) break;
+      polls++;
+      if (polls > 20000) fail($sformatf("window never timed out (STATUS 0x%08h, TIMEOUTS %0d)", status, count));
+    end
+    check(status[STATUS_TIMED_OUT] == model.timed_out, $sformatf("STATUS 0x%08h after a time-out", status));
+    check(status[STATUS_FLAGGED] == model.flagged && status[STATUS_UPDATED] == model.updated,
+          $sformatf("STATUS 0x%08h: a time-out changed flagged or updated", status));
+    if (kept_in_window) check_turnaround();
+  endtask
+
+  task automatic check_statistics(string what);
+    logic [31:0] counters [8];
+    read_counters(counters);
+    if (verbose) begin
+      $display("timeout: %s: accepted %0d set aside %0d open %0d kept %0d timeouts %0d", what, counters[0], counters[1],
+               counters[4], counters[6], counters[7]);
+    end
+    check(longint'(counters[0]) == model.accepted, $sformatf("%s: ACCEPTED %0d, model %0d", what, counters[0], model.accepted));
+    check(longint'(counters[1]) == model.set_aside, $sformatf("%s: SET_ASIDE %0d, model %0d", what, counters[1], model.set_aside));
+    check(counters[2] == 0 && counters[3] == 0, $sformatf("%s: STALE %0d, LOST %0d", what, counters[2], counters[3]));
+    check(longint'(counters[4]) == model.open_cycles, $sformatf("%s: OPEN_CYCLES %0d, model %0d", what, counters[4], model.open_cycles));
+    check(longint'(counters[6]) == model.kept, $sformatf("%s: KEPT %0d, model %0d", what, counters[6], model.kept));
+    check(longint'(counters[7]) == model.timeouts, $sformatf("%s: TIMEOUTS %0d, model %0d", what, counters[7], model.timeouts));
+  endtask
+
+  // counts of both banks in every bin that held a sample in either bank before the last
+  // sweep, or holds one now
+  logic [31:0] swept_bins;
+
+  function automatic void note_bins();
+    swept_bins = '0;
+    for (int bin = 0; bin < 32; bin++) swept_bins[bin] = model.count[0][bin] != 0 || model.count[1][bin] != 0;
+  endfunction
+
+  task automatic check_sample_bins();
+    for (int bin = 0; bin < 32; bin++) begin
+      if (swept_bins[bin] || model.count[0][bin] != 0 || model.count[1][bin] != 0) begin
+        check_acc(1, 0, 0, 0, bin);
+        check_acc(1, 0, 1, 0, bin);
+      end
+    end
+  endtask
+
+  // a filled window with an update
+  task automatic check_update(int loads, string what);
+    check(model.updated, $sformatf("%s: no update", what));
+    check_results();
+    wait_loads(loads + 1, what);
+    check_outputs(what);
+  endtask
+
+  // after a time-out, the results and outputs of the last update stand
+  task automatic check_kept(int loads, string what);
+    check_results();
+    check(tap_loads == loads, $sformatf("%s: the taps were loaded", what));
+    check_outputs(what);
+  endtask
+
+  task automatic test_timeout();
+    logic [31:0] status;
+    logic [31:0] data;
+    longint fill_cycle;
+    int loads;
+
+    random_gains(16384);
+    random_params(-400, 400, 12);
+    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
+    set_settle(16);
+    set_min_count(0);
+    set_control(0, 1);
+    set_stamp(300);
+    set_line_delay(4, 0);
+    set_window(1);
+    reg_write(REG_CMD, 1 << CMD_CLEAR);
+    model.clear_statistics();
+    swept_bins = '0;
+    // the sampler stays locked to clk_sym for the whole run, because locking it again can
+    // move it by a clk_sym period within the frame
+    sampler.set_interval_ps(5.0 * sampler.symbol_period());
+    sampler.queue_offset(0, 200);
+
+    // time-out off: the open cycle in which the bank 1 sample arrives
+    loads = tap_loads;
+    phased_window(0);
+    finish_window();
+    check_sample_bins();
+    check_update(loads, "window with the time-out off");
+    reg_read(REG_OPEN_CYCLES, data);
+    fill_cycle = longint'(data);
+    model.filled(fill_cycle);
+    $display("timeout: the bank 1 sample reaches the window unit in open cycle %0d", fill_cycle);
+    check(fill_cycle > 2, "bank 1 sample too early to place a time-out before it");
+
+    // the same window with T at that cycle fills, and one cycle less times it out
+    for (int miss = 0; miss < 2; miss++) begin
+      set_window_timeout(int'(fill_cycle) - miss);
+      loads = tap_loads;
+      if (model.times_out(fill_cycle)) begin
+        phased_window(1);
+        finish_timed_out();
+        check_sample_bins();
+        check_touched(8'h01, 0);
+        check_kept(loads, "after a time-out one cycle before the last sample");
+      end else begin
+        phased_window(0);
+        finish_window();
+        check_sample_bins();
+        check_update(loads, "W-th sample in cycle T");
+        model.filled(fill_cycle);
+      end
+      check_statistics($sformatf("T = %0d", model.window_timeout));
+    end
+    check(model.timeouts == 1, "the limit hit exactly or missed by one cycle was not predicted as such");
+
+    // T = 1, with no sample
+    set_window_timeout(1);
+    note_bins();
+    reg_write(REG_CMD, 1 << CMD_START);
+    model.open_window();
+    kept_in_window = 0;
+    model.time_out();
+    finish_timed_out();
+    check_sample_bins();
+    check_statistics("T = 1");
+
+    // the sampler stops mid-window, on an odd count
+    set_window(16);
+    set_window_timeout(600);
+    loads = tap_loads;
+    model.clear_touched();
+    start_window();
+    offer_tracked(11);
+    model.time_out();
+    finish_timed_out();
+    check_counts();
+    check_touched(8'h01, 0);
+    check_kept(loads, "after a stopped sampler");
+    check_statistics("stopped sampler");
+
+    // a window after it starts with bank 0 and fills, and the sticky bit stays
+    set_window(4);
+    loads = tap_loads;
+    model.clear_touched();
+    note_bins();
+    start_window();
+    offer_tracked(8);
+    finish_window();
+    check_sample_bins();
+    check_touched(8'h80, 0);
+    check_update(loads, "window after a time-out");
+    reg_read(REG_OPEN_CYCLES, data);
+    model.open_cycles = longint'(data);
+
+    // CLEAR
+    reg_write(REG_CMD, 1 << CMD_CLEAR);
+    model.clear_statistics();
+    read_status(status);
+    check(!status[STATUS_TIMED_OUT], "STATUS timed out after CLEAR");
+    check_statistics("after CLEAR");
+
+    // each upper bit of T alone above half the fill cycle, so that the timed window fills
+    // only if that bit takes part in the limit
+    set_window(1);
+    set_control(0, 0);
+    for (int bit_index = 12; bit_index < 20; bit_index++) begin
+      set_window_timeout((1 << bit_index) + int'(fill_cycle / 2));
+      phased_window(model.times_out(fill_cycle));
+      finish_window();
+      model.filled(fill_cycle);
+    end
+    check_sample_bins();
+    check_statistics("upper bits of T");
+    reg_write(REG_CMD, 1 << CMD_CLEAR);
+    model.clear_statistics();
+
+    // with T = 0 an empty window stays open longer than any T of this run so far. T written
+    // while it is open applies from then on
+    set_window_timeout(0);
+    start_window();
+    #2000.0;
+    read_status(status);
+    check(status[STATUS_OPEN] && !status[STATUS_TIMED_OUT], $sformatf("empty window with T = 0 closed (STATUS 0x%08h)", status));
+    set_window_timeout(5000);
+    model.time_out();
+    finish_timed_out();
+    check_statistics("T written in an open window");
+
+    // stopped sampler under RUN, with an APPLY load in flight at the time-out
+    random_params(-512, 511, 12);
+    store_load(STORE_PARAM, STORE_PARAM + PARAMS - 1);
+    set_settle(500);
+    set_window(16);
+    set_window_timeout(400);
+    loads = tap_loads;
+    set_control(1, 1);
+    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open under RUN");
+    model.open_window();
+    kept_in_window = 0;
+    reg_write(REG_CMD, 1 << CMD_APPLY);
+    offer_tracked(9);
+    model.time_out();
+    for (int polls = 0; ; polls++) begin
+      check(polls < 20000, "window under RUN never timed out");
+      reg_read(REG_TIMEOUTS, data);
+      if (longint'(data) == model.timeouts) break;
+    end
+    read_status(status);
+    check(status[STATUS_BUSY], $sformatf("the time-out waited for the APPLY load to settle (STATUS 0x%08h)", status));
+    check(status[31:16] == 16'(windows_done), "a timed-out window under RUN was counted");
+    check_turnaround();
+
+    // the next window opens under RUN and times out after RUN is cleared
+    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open after a time-out under RUN");
+    note_bins();
+    model.open_window();
+    kept_in_window = 0;
+    set_control(0, 1);
+    model.time_out();
+    finish_timed_out();
+    wait_loads(loads + 1, "APPLY in flight at a time-out");
+    expected_trims = model.trims();
+    expected_taps = model.taps();
+    check_outputs("APPLY in flight at a time-out");
+    check(tap_loads == loads + 1, "more than one load after APPLY");
+    check_statistics("stopped sampler under RUN");
+    check_sample_bins();
+
+    // a window that keeps samples measures TURNAROUND from the last window that kept one
+    set_settle(16);
+    wait_idle();
+    set_window(2);
+    loads = tap_loads;
+    start_window();
+    offer_tracked(4);
+    finish_window();
+    check_sample_bins();
+    check_update(loads, "window after an empty time-out");
+
+    // rst_sym_n clears the sticky bit, TIMEOUTS and WINDOW_TIMEOUT
+    read_status(status);
+    check(status[STATUS_TIMED_OUT], "STATUS timed out is not sticky");
+    sym_reset_active = 1;
+    rst_sym_n = 1'b0;
+    #100.0;
+    rst_sym_n = 1'b1;
+    wait_core();
+    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after rst_sym_n");
+    expect_value(REG_TIMEOUTS, 32'h0, "TIMEOUTS after rst_sym_n");
+    wait_idle();
+    sym_reset_active = 0;
+    expect_value(REG_STATUS, 32'h1 << STATUS_IDLE, "STATUS after rst_sym_n");
+    windows_done = 0;
+    model_reset();
+    expected_trims = {8{8'h80}};
+    expected_taps = '0;
+    check_outputs("after rst_sym_n");
+  endtask
+
   // ahb_hreadyout and ahb_hresp must read low at every clk_fab edge from the third after
   // rst_fab_n falls to the sixth after it rises: the synchronized reset takes one edge and
   // the port registers one more
@@ -1803,6 +2137,7 @@ module tqm_tb;
     fabric_watch = 0;
     fab_fall_edges = 1000;
     fab_rise_edges = 1000;
+    swept_bins = '0;
     ahb_idle();
     scan_mode = 1'b0;
     scan_en = 1'b0;
@@ -1834,6 +2169,7 @@ module tqm_tb;
       "stamps": test_stamps();
       "solver": test_solver();
       "sequence": test_sequence();
+      "timeout": test_timeout();
       "fabric_reset": test_fabric_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase

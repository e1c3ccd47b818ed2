diff --git a/rtl/bank_control.sv b/rtl/bank_control.sv
index 294510d..f63cf5a 100644
--- a/rtl/bank_control.sv
+++ b/rtl/bank_control.sv
@@ -9,6 +9,7 @@ module bank_control
 
   output logic        window_go,
   input  logic        window_filled,
+  input  logic        window_timed_out,
   output logic        banks_full,
   input  logic        solver_ack,
 
@@ -34,6 +35,7 @@ module bank_control
   logic   start;
   logic   sweep_last;
   logic [4:0] drain_count;
+  logic   timed_out;
 
   // start and run are clk_qtr flops, timed into this domain
   always_ff @(posedge clk_half) begin
@@ -67,13 +69,17 @@ module bank_control
         end
       end
       OPEN: begin
-        if (window_filled) begin
+        if (window_filled || window_timed_out) begin
           state_next = DRAIN;
         end
       end
       DRAIN: begin
         if (drain_count == '0) begin
-          state_next = FULL;
+          if (timed_out) begin
+            state_next = cfg_run ? SWEEP : IDLE;
+          end else begin
+            state_next = FULL;
+          end
         end
       end
       FULL: begin
@@ -112,10 +118,11 @@ module bank_control
     end
   end
 
-  // drain wait after the last kept sample
+  // drain wait after the last kept sample or a time-out
   always_ff @(posedge clk_half) begin
     if (state == OPEN) begin
       drain_count <= 5'(BANK_DRAIN_CYCLES - 1);
+      timed_out <= window_timed_out;
     end else if (state == DRAIN) begin
       drain_count <= drain_count - 5'd1;
     end
diff --git a/rtl/banks.sv b/rtl/banks.sv
index 34642f1..34810ca 100644
--- a/rtl/banks.sv
+++ b/rtl/banks.sv
@@ -15,6 +15,7 @@ module banks #(
   input  logic        cmd_start_toggle,
   output logic        window_go,
   input  logic        window_filled,
+  input  logic        window_timed_out,
   output logic        banks_full,
   input  logic        solver_ack,
   output logic        sweeping,
@@ -66,6 +67,7 @@ module banks #(
     .cmd_start_toggle (cmd_start_toggle),
     .window_go        (window_go),
     .window_filled    (window_filled),
+    .window_timed_out (window_timed_out),
     .banks_full       (banks_full),
     .solver_ack       (solver_ack),
     .sweeping         (sweeping),
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 7dcceff..21b9dab 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -21,6 +21,7 @@ module core_regs
   output logic [9:0]       cfg_stamp_change,
   output logic [16:0]      cfg_min_count,
   output logic [15:0]      cfg_settle,
+  output logic [19:0]      cfg_window_timeout,
   output logic             cmd_start_toggle,
   output logic             cmd_clear_toggle,
   output logic             cmd_apply,
@@ -30,6 +31,7 @@ module core_regs
   input  logic             solver_busy,
   input  logic             last_flagged,
   input  logic             last_updated,
+  input  logic             timeout_seen,
   input  logic [15:0]      windows_done,
   input  logic [31:0]      stat_accepted,
   input  logic [31:0]      stat_set_aside,
@@ -38,6 +40,7 @@ module core_regs
   input  logic [31:0]      stat_kept,
   input  logic [31:0]      stat_open_cycles,
   input  logic [31:0]      stat_turnaround,
+  input  logic [31:0]      stat_timeouts,
   input  logic [7:0][31:0] stat_octant,
   input  logic [63:0]      trim_data,
   input  logic [119:0]     tap_data,
@@ -215,13 +218,14 @@ module core_regs
       case (access_addr)
         ADDR_CTRL[11:2]: read_data = {30'd0, cfg_solve, cfg_run};
         ADDR_CMD[11:2]: read_data = '0;
-        ADDR_STATUS[11:2]: read_data = {windows_done, 10'd0, last_updated, last_flagged, bank_idle,
-                                        solver_busy, sweeping, win_open};
+        ADDR_STATUS[11:2]: read_data = {windows_done, 9'd0, timeout_seen, last_updated, last_flagged,
+                                        bank_idle, solver_busy, sweeping, win_open};
         ADDR_WINDOW[11:2]: read_data = {17'd0, cfg_window_m1};
         ADDR_LINE_DELAY[11:2]: read_data = {6'd0, cfg_delay_eighths, 9'd0, cfg_delay_cycles};
         ADDR_STAMP[11:2]: read_data = {22'd0, cfg_stamp_change};
         ADDR_MIN_COUNT[11:2]: read_data = {15'd0, cfg_min_count};
         ADDR_SETTLE[11:2]: read_data = {16'd0, cfg_settle};
+        ADDR_WINDOW_TIMEOUT[11:2]: read_data = {12'd0, cfg_window_timeout};
         ADDR_ACCEPTED[11:2]: read_data = stat_accepted;
         ADDR_SET_ASIDE[11:2]: read_data = stat_set_aside;
         ADDR_STALE[11:2]: read_data = stat_stale;
@@ -229,6 +233,7 @@ module core_regs
         ADDR_OPEN_CYCLES[11:2]: read_data = stat_open_cycles;
         ADDR_TURNAROUND[11:2]: read_data = stat_turnaround;
         ADDR_KEPT[11:2]: read_data = stat_kept;
+        ADDR_TIMEOUTS[11:2]: read_data = stat_timeouts;
         ADDR_TRIM_LO[11:2]: read_data = trim_data[31:0];
         ADDR_TRIM_HI[11:2]: read_data = trim_data[63:32];
         ADDR_TAP0[11:2]: read_data = tap_data[31:0];
@@ -255,6 +260,7 @@ module core_regs
       cfg_stamp_change <= '0;
       cfg_min_count <= 17'd1;
       cfg_settle <= 16'd64;
+      cfg_window_timeout <= '0;
       acc_addr <= '0;
     end else if (write_enable) begin
       case (access_addr)
@@ -288,6 +294,10 @@ module core_regs
           cfg_settle <= access_wdata[15:0];
         end
 
+        ADDR_WINDOW_TIMEOUT[11:2]: begin
+          cfg_window_timeout <= access_wdata[19:0];
+        end
+
         // the register holds kind in [12] and half in [11], the port the other way round
         ADDR_ACC_ADDR[11:2]: begin
           acc_addr <= {access_wdata[11], access_wdata[12], access_wdata[10:0]};
diff --git a/rtl/tqm.sv b/rtl/tqm.sv
index d9bab90..ce3b3f8 100644
--- a/rtl/tqm.sv
+++ b/rtl/tqm.sv
@@ -80,6 +80,7 @@ module tqm #(
   logic window_go;
   logic win_open;
   logic window_filled;
+  logic window_timed_out;
 
   // statistics
   logic [31:0] stat_accepted;
@@ -90,6 +91,8 @@ module tqm #(
   logic [31:0] stat_open_cycles;
   logic [31:0] stat_turnaround;
   logic [7:0][31:0] stat_octant;
+  logic [31:0] stat_timeouts;
+  logic timeout_seen;
 
   // configuration and commands
   logic cfg_run;
@@ -100,6 +103,7 @@ module tqm #(
   logic [9:0] cfg_stamp_change;
   logic [16:0] cfg_min_count;
   logic [15:0] cfg_settle;
+  logic [19:0] cfg_window_timeout;
   logic cmd_start_toggle;
   logic cmd_clear_toggle;
   logic cmd_apply;
@@ -236,10 +240,12 @@ module tqm #(
     .cfg_delay_cycles  (cfg_delay_cycles),
     .cfg_delay_eighths (cfg_delay_eighths),
     .cfg_stamp_change  (cfg_stamp_change),
+    .cfg_window_timeout (cfg_window_timeout),
     .cmd_clear_toggle  (cmd_clear_toggle),
     .window_go         (window_go),
     .win_open          (win_open),
     .window_filled     (window_filled),
+    .window_timed_out  (window_timed_out),
     .bc_valid          (bc_valid),
     .bc_bank           (bc_bank),
     .bc_sample         (bc_sample),
@@ -253,7 +259,9 @@ module tqm #(
     .stat_kept         (stat_kept),
     .stat_open_cycles  (stat_open_cycles),
     .stat_turnaround   (stat_turnaround),
-    .stat_octant       (stat_octant)
+    .stat_octant       (stat_octant),
+    .stat_timeouts     (stat_timeouts),
+    .timeout_seen      (timeout_seen)
   );
 
   banks #(
@@ -271,6 +279,7 @@ module tqm #(
     .cmd_start_toggle (cmd_start_toggle),
     .window_go        (window_go),
     .window_filled    (window_filled),
+    .window_timed_out (window_timed_out),
     .banks_full       (banks_full),
     .solver_ack       (solver_ack),
     .sweeping         (sweeping),
@@ -367,6 +376,7 @@ module tqm #(
     .cfg_stamp_change  (cfg_stamp_change),
     .cfg_min_count     (cfg_min_count),
     .cfg_settle        (cfg_settle),
+    .cfg_window_timeout (cfg_window_timeout),
     .cmd_start_toggle  (cmd_start_toggle),
     .cmd_clear_toggle  (cmd_clear_toggle),
     .cmd_apply         (cmd_apply),
@@ -376,6 +386,7 @@ module tqm #(
     .solver_busy       (solver_busy),
     .last_flagged      (last_flagged),
     .last_updated      (last_updated),
+    .timeout_seen      (timeout_seen),
     .windows_done      (windows_done),
     .stat_accepted     (stat_accepted),
     .stat_set_aside    (stat_set_aside),
@@ -384,6 +395,7 @@ module tqm #(
     .stat_kept         (stat_kept),
     .stat_open_cycles  (stat_open_cycles),
     .stat_turnaround   (stat_turnaround),
+    .stat_timeouts     (stat_timeouts),
     .stat_octant       (stat_octant),
     .trim_data         (trim_data),
     .tap_data          (tap_data),
diff --git a/rtl/tqm_pkg.sv b/rtl/tqm_pkg.sv
index b485779..9ad3fb4 100644
--- a/rtl/tqm_pkg.sv
+++ b/rtl/tqm_pkg.sv
@@ -33,6 +33,7 @@ package tqm_pkg;
   localparam logic [11:0] ADDR_STAMP = 12'h028;
   localparam logic [11:0] ADDR_MIN_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_SETTLE = 12'h030;
+  localparam logic [11:0] ADDR_WINDOW_TIMEOUT = 12'h038;
   localparam logic [11:0] ADDR_OCTANT0 = 12'h040;
   localparam logic [11:0] ADDR_ACCEPTED = 12'h060;
   localparam logic [11:0] ADDR_SET_ASIDE = 12'h064;
@@ -41,6 +42,7 @@ package tqm_pkg;
   localparam logic [11:0] ADDR_OPEN_CYCLES = 12'h070;
   localparam logic [11:0] ADDR_TURNAROUND = 12'h074;
   localparam logic [11:0] ADDR_KEPT = 12'h078;
+  localparam logic [11:0] ADDR_TIMEOUTS = 12'h07C;
   localparam logic [11:0] ADDR_TRIM_LO = 12'h080;
   localparam logic [11:0] ADDR_TRIM_HI = 12'h084;
   localparam logic [11:0] ADDR_TAP0 = 12'h088;
diff --git a/rtl/window.sv b/rtl/window.sv
index 4d7e42e..aef19a6 100644
--- a/rtl/window.sv
+++ b/rtl/window.sv
@@ -20,10 +20,12 @@ module window
   input  logic [6:0]        cfg_delay_cycles,
   input  logic [9:0]        cfg_delay_eighths,
   input  logic [9:0]        cfg_stamp_change,
+  input  logic [19:0]       cfg_window_timeout,
   input  logic              cmd_clear_toggle,
   input  logic              window_go,
   output logic              win_open,
   output logic              window_filled,
+  output logic              window_timed_out,
   output logic              bc_valid,
   output logic              bc_bank,
   output logic [11:0]       bc_sample,
@@ -37,7 +39,9 @@ module window
   output logic [31:0]       stat_kept,
   output logic [31:0]       stat_open_cycles,
   output logic [31:0]       stat_turnaround,
-  output logic [7:0][31:0]  stat_octant
+  output logic [7:0][31:0]  stat_octant,
+  output logic [31:0]       stat_timeouts,
+  output logic              timeout_seen
 );
 
   localparam int DECIMATION = WINDOW_LAGS / LANES;
@@ -231,6 +235,8 @@ module window
   logic bank;
   logic [14:0] bank1_count;
   logic closing;
+  logic timing_out;
+  logic [19:0] open_count;
   logic first_pending;
 
   assign stale = !s3_filled || (s3_chunk_tag != s3_tag);
@@ -239,6 +245,9 @@ module window
   assign kept = accepted && keep_slot;
   assign closing = kept && bank && (bank1_count == cfg_window_m1);
 
+  // the W-th sample of bank 1 wins over a time-out in the same cycle
+  assign timing_out = win_open && !closing && cfg_window_timeout != 20'd0 && open_count >= cfg_window_timeout;
+
   if (DECIMATION > 1) begin : g_decimation
     logic [$clog2(DECIMATION)-1:0] decimation_count;
 
@@ -260,16 +269,27 @@ module window
     if (rst_half) begin
       win_open <= 1'b0;
       window_filled <= 1'b0;
+      window_timed_out <= 1'b0;
     end else begin
       window_filled <= closing;
+      window_timed_out <= timing_out;
       if (window_go) begin
         win_open <= 1'b1;
-      end else if (closing) begin
+      end else if (closing || timing_out) begin
         win_open <= 1'b0;
       end
     end
   end
 
+  // cycles open, counted from 1 in the first
+  always_ff @(posedge clk_half) begin
+    if (window_go) begin
+      open_count <= 20'd1;
+    end else if (win_open) begin
+      open_count <= open_count + 20'd1;
+    end
+  end
+
   always_ff @(posedge clk_half) begin
     if (window_go) begin
       bank <= 1'b0;
@@ -355,6 +375,7 @@ module window
     .event_split      (event_split),
     .event_lost       (event_lost),
     .event_octant     (event_octant),
+    .event_timed_out  (window_timed_out),
     .stat_accepted    (stat_accepted),
     .stat_set_aside   (stat_set_aside),
     .stat_stale       (stat_stale),
@@ -362,7 +383,9 @@ module window
     .stat_kept        (stat_kept),
     .stat_open_cycles (stat_open_cycles),
     .stat_turnaround  (stat_turnaround),
-    .stat_octant      (stat_octant)
+    .stat_octant      (stat_octant),
+    .stat_timeouts    (stat_timeouts),
+    .timeout_seen     (timeout_seen)
   );
 
 endmodule
diff --git a/rtl/window_stats.sv b/rtl/window_stats.sv
index 887feb5..cd186ba 100644
--- a/rtl/window_stats.sv
+++ b/rtl/window_stats.sv
@@ -12,6 +12,7 @@ module window_stats (
   input  logic             event_split,
   input  logic [2:0]       event_lost,
   input  logic [2:0]       event_octant,
+  input  logic             event_timed_out,
   output logic [31:0]      stat_accepted,
   output logic [31:0]      stat_set_aside,
   output logic [31:0]      stat_stale,
@@ -19,7 +20,9 @@ module window_stats (
   output logic [31:0]      stat_kept,
   output logic [31:0]      stat_open_cycles,
   output logic [31:0]      stat_turnaround,
-  output logic [7:0][31:0] stat_octant
+  output logic [7:0][31:0] stat_octant,
+  output logic [31:0]      stat_timeouts,
+  output logic             timeout_seen
 );
 
   // clear command, a toggle on clk_qtr
@@ -62,6 +65,17 @@ module window_stats (
     end
   end
 
+  // window time-outs
+  always_ff @(posedge clk_half) begin
+    if (rst_half || clear) begin
+      stat_timeouts <= 32'd0;
+      timeout_seen <= 1'b0;
+    end else if (event_timed_out) begin
+      stat_timeouts <= stat_timeouts + 32'd1;
+      timeout_seen <= 1'b1;
+    end
+  end
+
   // turnaround between windows
   logic [31:0] since_kept;
   logic kept_before;

#------------------------------------------------------------------------------
# nwl_eco.patch : same-root match over four lags, ECO revision
#------------------------------------------------------------------------------

diff --git a/rtl/nwl.sv b/rtl/nwl.sv
index 8420fdf..2fad84a 100644
--- a/rtl/nwl.sv
+++ b/rtl/nwl.sv
@@ -320,6 +320,7 @@ module nwl #(
   logic [17:0] seg_im [0:3];
   logic        ahead_valid;
   logic [13:0] ahead_lag;
+  logic [1:0]  ahead_root;
   logic        ahead_search;
 
   nwl_pss_correlator u_correlator (
@@ -341,6 +342,7 @@ module nwl #(
     .seg_im        (seg_im),
     .ahead_valid   (ahead_valid),
     .ahead_lag     (ahead_lag),
+    .ahead_root    (ahead_root),
     .ahead_search  (ahead_search)
   );
 
@@ -359,6 +361,7 @@ module nwl #(
     .clear        (list_clear),
     .ahead_valid  (list_ahead_valid),
     .ahead_lag    (ahead_lag),
+    .ahead_root   (ahead_root),
     .metric_valid (list_metric_valid),
     .metric       (metric),
     .metric_lag   (metric_lag),
diff --git a/rtl/nwl_peak_list.sv b/rtl/nwl_peak_list.sv
index effbde6..86bd310 100644
--- a/rtl/nwl_peak_list.sv
+++ b/rtl/nwl_peak_list.sv
@@ -9,6 +9,7 @@ module nwl_peak_list (
   input  logic        clear,
   input  logic        ahead_valid,
   input  logic [13:0] ahead_lag,
+  input  logic [1:0]  ahead_root,
   input  logic        metric_valid,
   input  logic [23:0] metric,
   input  logic [13:0] metric_lag,
@@ -22,7 +23,7 @@ module nwl_peak_list (
 
   localparam int ENTRIES    = 16;
   localparam int HALF_FRAME = 9600;
-  localparam int WINDOW     = 2;
+  localparam int WINDOW     = 4;
 
   // --------------------------------------------------------------------------
   // Clock gates
@@ -92,144 +93,176 @@ module nwl_peak_list (
   nwl_peak_match u_match_new (
     .entry_valid (1'b1),
     .entry_lag   (metric_lag),
+    .entry_root  (metric_root),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (new_in_window)
   );
 
   nwl_peak_match u_match_0 (
     .entry_valid (valid_q[0]),
     .entry_lag   (lag_q[0]),
+    .entry_root  (root_q[0]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[0])
   );
 
   nwl_peak_match u_match_1 (
     .entry_valid (valid_q[1]),
     .entry_lag   (lag_q[1]),
+    .entry_root  (root_q[1]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[1])
   );
 
   nwl_peak_match u_match_2 (
     .entry_valid (valid_q[2]),
     .entry_lag   (lag_q[2]),
+    .entry_root  (root_q[2]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[2])
   );
 
   nwl_peak_match u_match_3 (
     .entry_valid (valid_q[3]),
     .entry_lag   (lag_q[3]),
+    .entry_root  (root_q[3]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[3])
   );
 
   nwl_peak_match u_match_4 (
     .entry_valid (valid_q[4]),
     .entry_lag   (lag_q[4]),
+    .entry_root  (root_q[4]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[4])
   );
 
   nwl_peak_match u_match_5 (
     .entry_valid (valid_q[5]),
     .entry_lag   (lag_q[5]),
+    .entry_root  (root_q[5]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[5])
   );
 
   nwl_peak_match u_match_6 (
     .entry_valid (valid_q[6]),
     .entry_lag   (lag_q[6]),
+    .entry_root  (root_q[6]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[6])
   );
 
   nwl_peak_match u_match_7 (
     .entry_valid (valid_q[7]),
     .entry_lag   (lag_q[7]),
+    .entry_root  (root_q[7]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[7])
   );
 
   nwl_peak_match u_match_8 (
     .entry_valid (valid_q[8]),
     .entry_lag   (lag_q[8]),
+    .entry_root  (root_q[8]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[8])
   );
 
   nwl_peak_match u_match_9 (
     .entry_valid (valid_q[9]),
     .entry_lag   (lag_q[9]),
+    .entry_root  (root_q[9]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[9])
   );
 
   nwl_peak_match u_match_10 (
     .entry_valid (valid_q[10]),
     .entry_lag   (lag_q[10]),
+    .entry_root  (root_q[10]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[10])
   );
 
   nwl_peak_match u_match_11 (
     .entry_valid (valid_q[11]),
     .entry_lag   (lag_q[11]),
+    .entry_root  (root_q[11]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[11])
   );
 
   nwl_peak_match u_match_12 (
     .entry_valid (valid_q[12]),
     .entry_lag   (lag_q[12]),
+    .entry_root  (root_q[12]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[12])
   );
 
   nwl_peak_match u_match_13 (
     .entry_valid (valid_q[13]),
     .entry_lag   (lag_q[13]),
+    .entry_root  (root_q[13]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[13])
   );
 
   nwl_peak_match u_match_14 (
     .entry_valid (valid_q[14]),
     .entry_lag   (lag_q[14]),
+    .entry_root  (root_q[14]),
     .window_lo   (next_lo),
     .window_hi   (next_hi),
     .window_wrap (next_wrap),
+    .window_root (ahead_root),
     .in_window   (stay_in_window[14])
   );
 
diff --git a/rtl/nwl_peak_match.sv b/rtl/nwl_peak_match.sv
index 4c9ed4f..4f26af3 100644
--- a/rtl/nwl_peak_match.sv
+++ b/rtl/nwl_peak_match.sv
@@ -5,19 +5,23 @@
 module nwl_peak_match (
   input  logic        entry_valid,
   input  logic [13:0] entry_lag,
+  input  logic [1:0]  entry_root,
   input  logic [13:0] window_lo,
   input  logic [13:0] window_hi,
   input  logic        window_wrap,
+  input  logic [1:0]  window_root,
   output logic        in_window
 );
 
   logic above_lo;
   logic below_hi;
+  logic same_root;
 
   assign above_lo = entry_lag >= window_lo;
   assign below_hi = entry_lag <= window_hi;
+  assign same_root = entry_root == window_root;
 
   // A wrapped window covers the end and the start of the half-frame
-  assign in_window = entry_valid & (window_wrap ? (above_lo | below_hi) : (above_lo & below_hi));
+  assign in_window = entry_valid & same_root & (window_wrap ? (above_lo | below_hi) : (above_lo & below_hi));
 
 endmodule
diff --git a/rtl/nwl_pss_correlator.sv b/rtl/nwl_pss_correlator.sv
index bbb6c4b..be35b07 100644
--- a/rtl/nwl_pss_correlator.sv
+++ b/rtl/nwl_pss_correlator.sv
@@ -23,6 +23,7 @@ module nwl_pss_correlator
   output logic [17:0] seg_im [0:3],
   output logic        ahead_valid,
   output logic [13:0] ahead_lag,
+  output logic [1:0]  ahead_root,
   output logic        ahead_search
 );
 
@@ -373,6 +374,7 @@ module nwl_pss_correlator
   assign metric_root   = root_q[STAGES];
   assign ahead_valid   = valid_q[STAGES-1];
   assign ahead_lag     = lag_q[STAGES-1];
+  assign ahead_root    = root_q[STAGES-1];
   assign ahead_search  = search_q[STAGES-1];
 
   for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment_out
diff --git a/tb/nwl_peak_list_tb.sv b/tb/nwl_peak_list_tb.sv
index 78e77d9..0b1f66b 100644
--- a/tb/nwl_peak_list_tb.sv
+++ b/tb/nwl_peak_list_tb.sv
@@ -24,6 +24,7 @@ module nwl_peak_list_tb;
   logic        clear = 1'b0;
   logic        ahead_valid = 1'b0;
   logic [13:0] ahead_lag = '0;
+  logic [1:0]  ahead_root = '0;
   logic        metric_valid = 1'b0;
   logic [23:0] metric = '0;
   logic [13:0] metric_lag = '0;
@@ -42,6 +43,7 @@ module nwl_peak_list_tb;
     .clear        (clear),
     .ahead_valid  (ahead_valid),
     .ahead_lag    (ahead_lag),
+    .ahead_root   (ahead_root),
     .metric_valid (metric_valid),
     .metric       (metric),
     .metric_lag   (metric_lag),
@@ -58,7 +60,7 @@ module nwl_peak_list_tb;
   // ===========================================================================
 
   real    clk_period_ns = 1.0;
-  string  folder = "tests/cases/peak_list";
+  string  folder = "tests/cases/peak_list_eco";
   string  only_case = "";
   int     errors = 0;
   int     max_errors = 1;
@@ -173,6 +175,7 @@ module nwl_peak_list_tb;
     metric       = now[23:0];
     ahead_valid  = next[40];
     ahead_lag    = next[37:24];
+    ahead_root   = next[39:38];
   endtask
 
   // Line t is applied at edge t, and the list after it is read before edge t + 1
@@ -194,6 +197,7 @@ module nwl_peak_list_tb;
     metric_valid = 1'b0;
     ahead_valid = metric_lines[0][40];
     ahead_lag = metric_lines[0][37:24];
+    ahead_root = metric_lines[0][39:38];
     @(posedge clk);
     if (list_valid !== 16'd0 || list_count !== 5'd0) fail($sformatf("case %s: list not empty after clear", name));
 

diff -ru a/rtl/bdm_axis_in.v b/rtl/bdm_axis_in.v
--- a/rtl/bdm_axis_in.v
+++ b/rtl/bdm_axis_in.v
@@ -30,6 +30,7 @@
     output reg         event_drop,
     output reg         event_cut,
     output reg         event_stray,
+    output reg         event_stall,
 
     output wire        input_active
 );
@@ -52,6 +53,14 @@
         port_valid <= s_axis_tvalid & s_axis_tready;
 end
 
+// A cycle in which the channelizer offers a beat that is not taken.
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+        event_stall <= 1'b0;
+    else
+        event_stall <= s_axis_tvalid & ~s_axis_tready;
+end
+
 always @(posedge clk) begin
     port_marker <= s_axis_tdata[31];
     port_last   <= s_axis_tlast;
diff -ru a/rtl/bdm_counters.v b/rtl/bdm_counters.v
--- a/rtl/bdm_counters.v
+++ b/rtl/bdm_counters.v
@@ -11,12 +11,14 @@
     input  wire        event_drop,
     input  wire        event_cut,
     input  wire        event_stray,
+    input  wire        event_stall,
 
     output reg  [31:0] count_bursts,
     output reg  [31:0] count_symbols,
     output reg  [31:0] count_drops,
     output reg  [31:0] count_cuts,
-    output reg  [31:0] count_strays
+    output reg  [31:0] count_strays,
+    output reg  [31:0] count_stalls
 );
 
 // The reset is synchronous because clk_cfg samples these registers over a timed path.
@@ -27,6 +29,7 @@
         count_drops   <= 32'd0;
         count_cuts    <= 32'd0;
         count_strays  <= 32'd0;
+        count_stalls  <= 32'd0;
     end else begin
         if (event_burst)
             count_bursts <= count_bursts + 32'd1;
@@ -38,6 +41,8 @@
             count_cuts <= count_cuts + 32'd1;
         if (event_stray)
             count_strays <= count_strays + 32'd1;
+        if (event_stall)
+            count_stalls <= count_stalls + 32'd1;
     end
 end
 
diff -ru a/rtl/bdm_regs.v b/rtl/bdm_regs.v
--- a/rtl/bdm_regs.v
+++ b/rtl/bdm_regs.v
@@ -37,6 +37,7 @@
     input  wire [31:0] count_drops,
     input  wire [31:0] count_cuts,
     input  wire [31:0] count_strays,
+    input  wire [31:0] count_stalls,
 
     output reg  [2:0]  loop_gain,
     output reg  [9:0]  step_cost
@@ -54,8 +55,9 @@
 localparam [5:0] WORD_DROPS     = 6'h06;
 localparam [5:0] WORD_CUTS      = 6'h07;
 localparam [5:0] WORD_STRAYS    = 6'h08;
+localparam [5:0] WORD_STALLS    = 6'h09;
 
-localparam [31:0] ID_VALUE        = 32'h4E42_0100;
+localparam [31:0] ID_VALUE        = 32'h4E42_0101;
 localparam [2:0]  LOOP_GAIN_RESET = 3'd4;
 localparam [9:0]  STEP_COST_RESET = 10'h140;
 
@@ -153,6 +155,7 @@
         WORD_DROPS:     read_value = count_drops;
         WORD_CUTS:      read_value = count_cuts;
         WORD_STRAYS:    read_value = count_strays;
+        WORD_STALLS:    read_value = count_stalls;
         default: begin
             read_value = 32'd0;
             read_error = 1'b1;
diff -ru a/rtl/natoma_bdm.v b/rtl/natoma_bdm.v
--- a/rtl/natoma_bdm.v
+++ b/rtl/natoma_bdm.v
@@ -193,6 +193,7 @@
     wire        event_drop;
     wire        event_cut;
     wire        event_stray;
+    wire        event_stall;
     wire        input_active;
 
     bdm_axis_in u_axis_in (
@@ -216,6 +217,7 @@
         .event_drop    (event_drop),
         .event_cut     (event_cut),
         .event_stray   (event_stray),
+        .event_stall   (event_stall),
         .input_active  (input_active)
     );
 
@@ -517,6 +519,7 @@
     wire [31:0] count_drops;
     wire [31:0] count_cuts;
     wire [31:0] count_strays;
+    wire [31:0] count_stalls;
 
     bdm_counters u_counters (
         .clk           (core_clk),
@@ -526,11 +529,13 @@
         .event_drop    (event_drop),
         .event_cut     (event_cut),
         .event_stray   (event_stray),
+        .event_stall   (event_stall),
         .count_bursts  (count_bursts),
         .count_symbols (count_symbols),
         .count_drops   (count_drops),
         .count_cuts    (count_cuts),
-        .count_strays  (count_strays)
+        .count_strays  (count_strays),
+        .count_stalls  (count_stalls)
     );
 
     bdm_regs u_regs (
@@ -558,6 +563,7 @@
         .count_drops    (count_drops),
         .count_cuts     (count_cuts),
         .count_strays   (count_strays),
+        .count_stalls   (count_stalls),
         .loop_gain      (loop_gain),
         .step_cost      (step_cost)
     );

# ==============================================================================
# tnr_eco3.rtl.patch    ECO 3 change to the RTL of release 1.2
# ==============================================================================

diff --git a/rtl/tnr.sv b/rtl/tnr.sv
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -117,6 +117,7 @@
     logic [9:0]  pend_d_thr;
     logic [13:0] pend_sad_thr;
     logic        configured;
+    logic        apb_released;
 
     tnr_cfg_sync u_cfg_sync (
         .pclk        (pclk),
@@ -143,7 +144,8 @@
         .pend_c      (pend_c),
         .pend_d_thr  (pend_d_thr),
         .pend_sad_thr(pend_sad_thr),
-        .configured  (configured)
+        .configured  (configured),
+        .apb_released(apb_released)
     );
 
     logic        idle;
@@ -154,6 +156,7 @@
         .clk              (clk),
         .rst              (rst),
         .rst_hs           (rst_hs),
+        .apb_released     (apb_released),
         .configured       (configured),
         .idle             (idle),
         .started          (started),
diff --git a/rtl/tnr_cfg_sync.sv b/rtl/tnr_cfg_sync.sv
--- a/rtl/tnr_cfg_sync.sv
+++ b/rtl/tnr_cfg_sync.sv
@@ -30,7 +30,8 @@
     output logic [7:0]  pend_c,
     output logic [9:0]  pend_d_thr,
     output logic [13:0] pend_sad_thr,
-    output logic        configured
+    output logic        configured,
+    output logic        apb_released
 );
 
     logic req_q;
@@ -93,7 +94,6 @@
     // --------------------------------------------------------------------------
 
     logic             req_sync;
-    logic             apb_released;
     logic             req_open;
     logic             take;
     logic             pend_clk;
diff --git a/rtl/tnr_status_sync.sv b/rtl/tnr_status_sync.sv
--- a/rtl/tnr_status_sync.sv
+++ b/rtl/tnr_status_sync.sv
@@ -6,6 +6,7 @@
     input  logic        clk,
     input  logic        rst,
     input  logic        rst_hs,
+    input  logic        apb_released,
     input  logic        configured,
     input  logic        idle,
     input  logic [7:0]  started,
@@ -28,6 +29,8 @@
     // --------------------------------------------------------------------------
 
     logic        ack_sync;
+    logic        restart;
+    logic        restart_hs;
     logic [3:0]  quiet_q;
     logic        load;
     logic        launch_q;
@@ -43,12 +46,18 @@
         .q  (ack_sync)
     );
 
+    // While the APB side reads in reset, this side is held as in its own reset, so a
+    // request in flight when presetn falls is dropped and the first snapshot shown
+    // after the release is one taken after it.
+    assign restart    = rst | ~apb_released;
+    assign restart_hs = rst_hs | ~apb_released;
+
     // A core reset can be shorter than the pclk synchronizer, so a request that the
     // reset dropped may still be taken on pclk after the acknowledge reads low here.
     // The hold-off (15 cycles, about three pclk periods) keeps the snapshot unchanged
     // until such a request has been taken or dropped.
     always_ff @(posedge clk) begin
-        if (rst) begin
+        if (restart) begin
             quiet_q <= '1;
         end else if (quiet_q != '0) begin
             quiet_q <= quiet_q - 4'd1;
@@ -65,7 +74,7 @@
     end
 
     always_ff @(posedge clk) begin
-        if (rst) begin
+        if (restart) begin
             launch_q <= 1'b0;
         end else begin
             launch_q <= load;
@@ -73,7 +82,7 @@
     end
 
     always_ff @(posedge clk) begin
-        if (rst_hs) begin
+        if (restart_hs) begin
             req_q <= 1'b0;
         end else if (launch_q) begin
             req_q <= 1'b1;

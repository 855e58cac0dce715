--- a/rtl/top/jrx_lemc.sv
+++ b/rtl/top/jrx_lemc.sv
@@ -11,7 +11,8 @@
     output logic       aligned,
     output logic       restart,          // LEMC reloaded, decision phases are stale
     output logic       realign,
-    output logic       mismatch
+    output logic       mismatch,
+    output logic       edge_found        // every SYSREF edge, accepted or ignored
 );
 
     logic sysref_sample;
@@ -36,7 +37,8 @@
         end
     end
 
-    assign accepted = sysref_delay & ~sysref_edge;
+    assign accepted   = sysref_delay & ~sysref_edge;
+    assign edge_found = accepted;
 
     // EDGE CLASSES
     // A change of E in the same cycle wins over the edge.
--- a/rtl/top/jrx_regs.sv
+++ b/rtl/top/jrx_regs.sv
@@ -35,6 +35,7 @@
     input  logic             align_err,
     input  logic             realign,
     input  logic             mismatch,
+    input  logic             sysref_found,
     input  logic [3:0]       overrun_q,
     input  logic [3:0]       lock_loss,
     input  logic [3:0]       sts_corrected,
@@ -79,6 +80,7 @@
     logic [2:0]  link_events;   // SYSREF_MISMATCH, REALIGNED, ALIGN_ERR
     logic [15:0] lane_events;   // CORRECTED, UNCORRECTABLE, LOCK_LOSS, OVERRUN
     logic [2:0]  link_set;
+    logic        sysref_seen;
     logic [15:0] lane_set;
 
     logic [3:0][15:0] corrected_count;
@@ -191,6 +193,16 @@
         end
     end
 
+    // Every SYSREF edge sets SYSREF_SEEN, including the ones that the LEMC
+    // ignores, so it has no term in link_set.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sysref_seen <= 1'b0;
+        end else begin
+            sysref_seen <= (sysref_seen & ~(write_event & acc_wdata[20])) | sysref_found;
+        end
+    end
+
     // FEC COUNTERS
     // A write clears both counts of the lane and wins over an increment.
     always_ff @(posedge clk or negedge rst_n) begin
@@ -246,6 +258,7 @@
             ADDR_EVENT: begin
                 rd_data[2:0]  = link_events;
                 rd_data[19:4] = lane_events;
+                rd_data[20]   = sysref_seen;
             end
             ADDR_COMMIT: begin
                 rd_data[0] = commit;
--- a/rtl/top/jrx_top.sv
+++ b/rtl/top/jrx_top.sv
@@ -74,6 +74,7 @@
     logic              restart;
     logic              realign;
     logic              mismatch;
+    logic              sysref_found;
 
     logic [3:0]        lane_rst_n;
     logic [3:0]        rel_run;
@@ -177,6 +178,7 @@
         .align_err         (align_err),
         .realign           (realign),
         .mismatch          (mismatch),
+        .sysref_found      (sysref_found),
         .overrun_q         (overrun_q),
         .lock_loss         (lock_loss),
         .sts_corrected     (sts_corrected),
@@ -200,7 +202,8 @@
         .aligned         (aligned),
         .restart         (restart),
         .realign         (realign),
-        .mismatch        (mismatch)
+        .mismatch        (mismatch),
+        .edge_found      (sysref_found)
     );
 
     // RELEASE CONTROLLER

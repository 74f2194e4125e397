--- a/rtl/tl1_regfile.sv
+++ b/rtl/tl1_regfile.sv
@@ -44,6 +44,7 @@
   input  logic                   event_replay,
   input  logic                   event_fill,
   input  logic                   event_fill_error,
+  input  logic                   event_second_fault,
   input  logic                   fill_busy,
   input  logic                   stopped,
 
@@ -84,8 +85,8 @@
   logic        write_irq_mask;
   logic        write_inj_data;
   logic        write_inj_tag;
-  logic [3:0]  irq_mask;
-  logic [3:0]  status_clear_mask;
+  logic [4:0]  irq_mask;
+  logic [4:0]  status_clear_mask;
   logic        clear_toggle;
   logic        status_clear_toggle;
   logic        data_arm_toggle;
@@ -105,8 +106,8 @@
   logic        race_step;
   logic        replay_step;
   logic        fill_step;
-  logic [3:0]  irq_events;
-  logic [3:0]  irq_status;
+  logic [4:0]  irq_events;
+  logic [4:0]  irq_status;
   logic [31:0] cnt_corrected;
   logic [31:0] cnt_uncorrectable;
   logic [31:0] cnt_poison;
@@ -158,7 +159,7 @@
       tag_fields <= '0;
     end else begin
       if (write_irq_mask && write_strb[0]) begin
-        irq_mask <= write_data[3:0];
+        irq_mask <= write_data[4:0];
       end
       if (write_inj_data && write_strb[0]) begin
         data_fields[7:0] <= write_data[7:0];
@@ -192,7 +193,7 @@
       end
       if (write_irq_status && write_strb[0]) begin
         status_clear_toggle <= ~status_clear_toggle;
-        status_clear_mask <= write_data[3:0];
+        status_clear_mask <= write_data[4:0];
       end
       if (write_inj_data && write_strb[3] && write_data[31]) begin
         data_arm_toggle <= ~data_arm_toggle;
@@ -285,7 +286,7 @@
       race_step <= event_race;
       replay_step <= event_replay;
       fill_step <= event_fill;
-      irq_events <= {event_fill_error, event_fault, |written_poison, |written_dbl};
+      irq_events <= {event_second_fault, event_fill_error, event_fault, |written_poison, |written_dbl};
     end
   end
 
@@ -370,8 +371,8 @@
     case (read_addr)
       ID_WORD: read_data = ID_VALUE;
       STATUS_WORD: read_data = {30'b0, stopped, fill_busy};
-      IRQ_STATUS_WORD: read_data = {28'b0, irq_status};
-      IRQ_MASK_WORD: read_data = {28'b0, irq_mask};
+      IRQ_STATUS_WORD: read_data = {27'b0, irq_status};
+      IRQ_MASK_WORD: read_data = {27'b0, irq_mask};
       CNT_CORRECTED_WORD: read_data = cnt_corrected;
       CNT_UNCORRECTABLE_WORD: read_data = cnt_uncorrectable;
       CNT_POISON_WORD: read_data = cnt_poison;
--- a/rtl/tl1_rsp_reg.sv
+++ b/rtl/tl1_rsp_reg.sv
@@ -16,6 +16,7 @@
   input  logic [LANES-1:0]                commit_lane_en,
   input  logic                            commit_valid,
   input  logic [LANES-1:0]                commit_lane_valid,
+  input  logic [LANES-1:0]                commit_lane_err,
 
   // quad response port
   output logic                            rsp_valid,
@@ -50,7 +51,7 @@
     end else begin
       for (int lane = 0; lane < LANES; lane++) begin
         if (commit_lane_en[lane]) begin
-          err_q[lane] <= lane_err[lane];
+          err_q[lane] <= lane_err[lane] | commit_lane_err[lane];
         end else if (commit_valid && !commit_lane_valid[lane]) begin
           err_q[lane] <= 1'b0;
         end
--- a/rtl/tl1_seq.sv
+++ b/rtl/tl1_seq.sv
@@ -49,6 +49,7 @@
   output logic [3:0]            commit_lane_en,
   output logic                  commit_valid,
   output logic [3:0]            commit_lane_valid,
+  output logic [3:0]            commit_lane_err,
 
   // counters and status
   output logic                  event_fault,
@@ -200,6 +201,7 @@
     .commit_lane_en    (commit_lane_en),
     .commit_valid      (commit_valid),
     .commit_lane_valid (commit_lane_valid),
+    .commit_lane_err   (commit_lane_err),
     .event_fault       (event_fault),
     .event_race        (event_race),
     .event_replay      (event_replay),
--- a/rtl/tl1_seq_control.sv
+++ b/rtl/tl1_seq_control.sv
@@ -2,7 +2,9 @@
 // the pass at its re-check stage is judged before the pass at its hit stage. A
 // miss holds one fill request, which is sent only once the missing pass and every
 // older pass have passed their re-check. A fault or race drops it and replays from
-// the oldest unfinished entry, and a fault first invalidates the failing set.
+// the oldest unfinished entry, and a fault first invalidates the failing set. A
+// quad that faults again after a fault's replay gives up instead: the lanes of
+// the hit that failed are committed with their error bits forced.
 module tl1_seq_control
   import tl1_pkg::*;
   import tl1_seq_pkg::*;
@@ -50,6 +52,7 @@
   output logic [3:0]                  commit_lane_en,
   output logic                        commit_valid,
   output logic [3:0]                  commit_lane_valid,
+  output logic [3:0]                  commit_lane_err,
   output logic                        event_fault,
   output logic                        event_race,
   output logic                        event_replay,
@@ -83,6 +86,10 @@
   logic [1:0]                alive;
   logic [1:0]                fault;
   logic [1:0]                race;
+  logic                      head_faulted;
+  logic [1:0]                refault;
+  logic [1:0]                second_fault;
+  logic [3:0]                error_lanes;
   logic [1:0]                event_port;
   logic [1:0]                done_port;
   logic [3:0]                new_done;
@@ -142,11 +149,20 @@
   // Re-check stage, each port on its own. A fault and a race on one port count as a fault.
   assign recheck_live = at_recheck.valid && !at_recheck.squash;
 
+  // A hit of a quad that has faulted before gives up on a second fault: it
+  // is neither a fault nor replayed, and its lanes are committed as errors.
+  // A slice reports a fault only on its own lookups, and a hit names the
+  // pass's lookup on that port, so the second fault needs no mask of the
+  // pass's slices.
+  assign refault = recheck_outcome.hit & {2{head_faulted}};
+
   always_comb begin
     alive[0] = recheck_live && ((at_recheck.port_slice & PORT0) != 8'b0);
     alive[1] = recheck_live && ((at_recheck.port_slice & PORT1) != 8'b0) && !recheck_outcome.port1_dead;
-    fault[0] = alive[0] && ((sl_rc_fault & at_recheck.port_slice & PORT0) != 8'b0);
-    fault[1] = alive[1] && ((sl_rc_fault & at_recheck.port_slice & PORT1) != 8'b0);
+    fault[0] = alive[0] && !refault[0] && ((sl_rc_fault & at_recheck.port_slice & PORT0) != 8'b0);
+    fault[1] = alive[1] && !refault[1] && ((sl_rc_fault & at_recheck.port_slice & PORT1) != 8'b0);
+    second_fault[0] = recheck_live && refault[0] && ((sl_rc_fault & PORT0) != 8'b0);
+    second_fault[1] = recheck_live && !recheck_outcome.port1_dead && refault[1] && ((sl_rc_fault & PORT1) != 8'b0);
     race[0] = alive[0] && ((sl_rc_race & at_recheck.port_slice & PORT0) != 8'b0);
     race[1] = alive[1] && ((sl_rc_race & at_recheck.port_slice & PORT1) != 8'b0);
     event_port = fault | race;
@@ -165,6 +181,16 @@
     end
   end
 
+  always_comb begin
+    error_lanes = 4'b0;
+    if (second_fault[0]) begin
+      error_lanes = error_lanes | (at_recheck.lanes & ~at_recheck.lane_port);
+    end
+    if (second_fault[1]) begin
+      error_lanes = error_lanes | (at_recheck.lanes & at_recheck.lane_port);
+    end
+  end
+
   // A live pass at its re-check always belongs to the head entry.
   assign complete = recheck_live && (((head_done | new_done) & at_recheck.quad_lanes) == at_recheck.quad_lanes);
   assign free_head = complete;
@@ -180,16 +206,30 @@
     end
   end
 
+  // Only the head quad reaches its re-check, so one flag marks it as replayed
+  // after a fault, in place of the queue word's reserved bit.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      head_faulted <= 1'b0;
+    end else if (complete) begin
+      head_faulted <= 1'b0;
+    end else if (fault != 2'b0) begin
+      head_faulted <= 1'b1;
+    end
+  end
+
   // Commit to the response register
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       commit_lane_en <= 4'b0;
       commit_valid <= 1'b0;
       commit_lane_valid <= 4'b0;
+      commit_lane_err <= 4'b0;
     end else begin
       commit_lane_en <= new_done;
       commit_valid <= complete;
       commit_lane_valid <= complete ? at_recheck.quad_lanes : 4'b0;
+      commit_lane_err <= error_lanes;
     end
   end
 
--- a/rtl/tl1_top.sv
+++ b/rtl/tl1_top.sv
@@ -139,6 +139,8 @@
   logic [LANES-1:0]                       commit_lane_en;
   logic                                   commit_valid;
   logic [LANES-1:0]                       commit_lane_valid;
+  logic [LANES-1:0]                       commit_lane_err;
+  logic                                   event_second_fault;
   logic [LANES*WORD_BITS-1:0]             xbar_data;
   logic [LANES-1:0]                       xbar_err;
   logic [LANES-1:0]                       xbar_dbl;
@@ -236,12 +238,15 @@
     .commit_lane_en    (commit_lane_en),
     .commit_valid      (commit_valid),
     .commit_lane_valid (commit_lane_valid),
+    .commit_lane_err   (commit_lane_err),
     .event_fault       (event_fault),
     .event_race        (event_race),
     .event_replay      (event_replay),
     .stopped           (stopped)
   );
 
+  assign event_second_fault = |commit_lane_err;
+
   tl1_slice u_slice0 (
     .clk           (clk),
     .rst_n         (clk_sync_n),
@@ -515,6 +520,7 @@
     .event_replay     (event_replay),
     .event_fill       (event_fill),
     .event_fill_error (event_fill_error),
+    .event_second_fault (event_second_fault),
     .fill_busy        (fill_busy),
     .stopped          (stopped),
     .inject_take      (inject_take),
@@ -551,6 +557,7 @@
     .commit_lane_en    (commit_lane_en),
     .commit_valid      (commit_valid),
     .commit_lane_valid (commit_lane_valid),
+    .commit_lane_err   (commit_lane_err),
     .rsp_valid         (rsp_valid),
     .rsp_lane_valid    (rsp_lane_valid),
     .rsp_data          (rsp_data),

--- a/model/tl1_ref_pkg.sv
+++ b/model/tl1_ref_pkg.sv
@@ -38,6 +38,7 @@
   localparam int IRQ_POISON = 1;
   localparam int IRQ_FAULT = 2;
   localparam int IRQ_FILL_ERROR = 3;
+  localparam int IRQ_SECOND_FAULT = 4;
 
   // stored word: data 255:0, then the check word; poison is check-word bit 18
   localparam int CHECK_BASE = 256;
@@ -304,6 +305,7 @@
     bit timed;
     longint not_before;
     longint answered;
+    logic [3:0] second_fault_lanes;
 
     function new(logic [3:0] valid, logic [159:0] lanes);
       lane_valid = valid;
@@ -315,6 +317,7 @@
       capture = -1;
       answered = -1;
       id = 0;
+      second_fault_lanes = 4'b0;
     endfunction
 
     function string kind();
@@ -375,7 +378,7 @@
     // counters as the events predict; fills are counted on the port
     longint unsigned count [COUNTERS];
     bit counts_relational;
-    logic [3:0] irq_status;
+    logic [4:0] irq_status;
 
     function new(tl1_memory backing);
       memory = backing;
@@ -400,7 +403,7 @@
       resident.delete();
       set_lines.delete();
       set_unknown.delete();
-      irq_status = 4'b0;
+      irq_status = 5'b0;
       clear_counters();
     endfunction
 
@@ -597,6 +600,16 @@
           continue;
         end
         word = lane_addr(quad.addr, i);
+
+        // A lane that failed its re-check a second time is marked as an
+        // error, and its data are undefined. The tests use clean lines for it.
+        if (quad.second_fault_lanes[i]) begin
+          if (err[i] !== 1'b1) begin
+            return $sformatf("rsp_err[%0d] %b on a lane of a second fault in %s", i, err[i], quad.describe());
+          end
+          irq_status[IRQ_SECOND_FAULT] = 1'b1;
+          continue;
+        end
         expected = expect_lane(word, lane_problem);
         if (lane_problem != "") begin
           return {lane_problem, " in ", quad.describe()};

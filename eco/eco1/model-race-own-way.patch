--- a/model/tl1_ref_pkg.sv
+++ b/model/tl1_ref_pkg.sv
@@ -30,6 +30,9 @@
 
   localparam logic [31:0] ID_VALUE = {16'h544C, 8'h00, 8'(WAYS)};
 
+  // Fill race rule of this revision: a hit is raced only by a fill of its own way.
+  localparam bit RACE_OWN_WAY = 1'b1;
+
   // IRQ_STATUS bits
   localparam int IRQ_UNCORRECTABLE = 0;
   localparam int IRQ_POISON = 1;

--- a/rtl/pke_chain.sv
+++ b/rtl/pke_chain.sv
@@ -119,16 +119,28 @@
   end
 
   // DESCRIPTOR QUEUE
+  // A descriptor of point 0, and the first descriptor after a core reset
+  // whatever its point, binds the line tag from the centre register. Later
+  // descriptors carry the bound tag.
 
   logic [8:0]  desc_number [8];
   logic [15:0] desc_tag [8];
   logic [2:0]  desc_tail;
   logic [15:0] bound_tag;
   logic [15:0] tag_next;
+  logic        desc_seen;                // a descriptor since the core reset
   logic        word_complete;
   logic [3:0]  built;                    // words built, also the queue heads
 
-  assign tag_next = desc_point == 6'd0 ? ts_centre[15:0] : bound_tag;
+  assign tag_next = desc_point == 6'd0 || !desc_seen ? ts_centre[15:0] : bound_tag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      desc_seen <= 1'b0;
+    end else if (desc_valid) begin
+      desc_seen <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin

--- a/tb/pke_model.sv
+++ b/tb/pke_model.sv
@@ -111,6 +111,40 @@
     endfunction
   endclass
 
+  // LINE TAG
+  // A spectrum of point 0, and the first spectrum after a core reset whatever its point, binds the timestamp in force
+  // when its beat 0 is transferred. Every other spectrum carries the tag bound last.
+  class pke_line_tag;
+    bit [31:0] timestamp;     // in force, 0 after a core reset until a strobe counts
+    bit [15:0] tag;
+    bit bound;                // a spectrum has bound since the core reset
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      timestamp = '0;
+      tag = '0;
+      bound = 0;
+    endfunction
+
+    function void strobe(bit [31:0] value);
+      timestamp = value;
+    endfunction
+
+    function bit binds(int point);
+      return point == 0 || !bound;
+    endfunction
+
+    // Beat 0 of every spectrum, held or cut ones included, in the order of transfer.
+    function bit [15:0] beat0(int point);
+      if (binds(point)) tag = timestamp[15:0];
+      bound = 1;
+      return tag;
+    endfunction
+  endclass
+
   // REFERENCE MODEL
   class pke_reference;
     bit [15:0] dark [POINTS][PIXELS];

--- a/rtl/pke_ahb_regs.sv
+++ b/rtl/pke_ahb_regs.sv
@@ -216,17 +216,30 @@
   // STAGED ACCESS REGISTERS
   // MEM_COMMAND keeps every value written to it, also one that is refused.
 
+  // The command and the staging words are what the core loads when the
+  // request toggle reaches it. A fabric reset clears them only at its third
+  // edge, when the core has either loaded them or seen the reset, after
+  // which it loads nothing (specification, Crossings).
+
   logic [7:0][31:0] mem_data;
   logic [2:0]       data_index;
+  logic [1:0]       reset_age;
+  logic             words_reset;
 
   assign data_index = phase_offset[2:0];
 
   always_ff @(posedge fabric_clk) begin
-    if (!fabric_rst_n) begin
+    reset_age <= {reset_age[0], !fabric_rst_n};
+  end
+
+  assign words_reset = !fabric_rst_n && reset_age == 2'b11;
+
+  always_ff @(posedge fabric_clk) begin
+    if (words_reset) begin
       access_write   <= 1'b0;
       access_address <= '0;
       access_target  <= '0;
-    end else if (bus_state == COMMAND_DATA && core_known) begin
+    end else if (fabric_rst_n && bus_state == COMMAND_DATA && core_known) begin
       access_write   <= ahb_hwdata[31];
       access_address <= ahb_hwdata[15:8];
       access_target  <= ahb_hwdata[3:0];
@@ -234,11 +247,11 @@
   end
 
   always_ff @(posedge fabric_clk) begin
-    if (!fabric_rst_n) begin
+    if (words_reset) begin
       mem_data <= '0;
-    end else if (bus_state == COMMAND_WAIT && access_done && !access_write) begin
+    end else if (fabric_rst_n && bus_state == COMMAND_WAIT && access_done && !access_write) begin
       mem_data <= access_read_data;
-    end else if (write_phase && phase_offset[9:3] == OFFSET_MEM_DATA[9:3]) begin
+    end else if (fabric_rst_n && write_phase && phase_offset[9:3] == OFFSET_MEM_DATA[9:3]) begin
       mem_data[data_index] <= ahb_hwdata;
     end
   end
--- a/rtl/pke_cdc.sv
+++ b/rtl/pke_cdc.sv
@@ -132,25 +132,44 @@
   assign config_send = config_dirty && core_running && !config_busy;
   assign config_pending = config_dirty || config_busy;
 
-  // The held word resets to the registers' reset values, so that a core that
-  // takes it during a fabric reset still agrees with the registers.
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n) begin
       config_dirty   <= 1'b1;
       config_request <= 1'b0;
-      config_word    <= CONFIG_RESET;
     end else if (!core_running) begin
       config_dirty   <= 1'b1;
       config_request <= config_acknowledge_seen;
     end else if (config_send) begin
       config_dirty   <= config_written;
       config_request <= !config_request;
-      config_word    <= {start_threshold, floor, fraction, point_base};
     end else if (config_written) begin
       config_dirty   <= 1'b1;
     end
   end
 
+  // The held word changes only on a send, once the core has acknowledged the
+  // last one. A fabric reset returns it to the registers' reset values only at
+  // the reset's third edge, when the core has either loaded the word sent
+  // before the reset or seen the reset, after which it loads nothing until
+  // the fabric sends again.
+
+  logic [1:0] reset_age;
+  logic       word_reset;
+
+  always_ff @(posedge fabric_clk) begin
+    reset_age <= {reset_age[0], !fabric_rst_n};
+  end
+
+  assign word_reset = !fabric_rst_n && reset_age == 2'b11;
+
+  always_ff @(posedge fabric_clk) begin
+    if (word_reset) begin
+      config_word <= CONFIG_RESET;
+    end else if (fabric_rst_n && config_send) begin
+      config_word <= {start_threshold, floor, fraction, point_base};
+    end
+  end
+
   assign access_done = core_running && access_waiting && (access_acknowledge_seen == access_request);
 
   always_ff @(posedge fabric_clk) begin
@@ -250,13 +269,14 @@
   end
 
   // One word register carries the write data to the memory and the read
-  // data back to the fabric.
+  // data back to the fabric. It changes only when the core takes a command or
+  // finishes a read, and a core reset leaves it as it is, so that a read word
+  // announced by the acknowledge toggle stays in place until the fabric has
+  // loaded it, also when the core is reset while the toggle crosses.
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
-      mem_write_data <= '0;
-    end else if (access_take && access_write) begin
+    if (core_rst_n && access_take && access_write) begin
       mem_write_data <= access_data;
-    end else if (access_finish && !mem_write) begin
+    end else if (core_rst_n && access_finish && !mem_write) begin
       mem_write_data <= mem_read_data;
     end
   end

--- a/tb/pke_tests.svh
+++ b/tb/pke_tests.svh
@@ -1924,3 +1924,261 @@
     write_register(STATUS, 32'h4);
     expect_status(2, 1'b0, "SATURATED cleared at the end");
   endtask
+
+  // LINE TAG
+  localparam bit [127:0] TAG_FIELD = {3'd0, 16'hFFFF, 109'd0};
+  localparam int PLAIN = 0;
+  localparam int CUT_HELD = 1;                // cut within 16 edges, so the next beat 0 is held
+  localparam int CUT_LATE = 2;                // cut after a stall, with a strobe in the stall
+  localparam int STRAY_FIRST = 3;
+
+  // One peak, so that each word carries a distance beside its tag.
+  function automatic pke_spectrum tag_spectrum(int point, int beats = BEATS);
+    pke_spectrum spectrum;
+    spectrum = flat(point, 30);
+    random.add_peak(spectrum, random.range(20, 235), random.range(3000, 9000));
+    spectrum.beats = beats;
+    return spectrum;
+  endfunction
+
+  // Point 0 gets no strobe from the driver here, so every strobe of these cases is one that the case sends.
+  function automatic void send_untagged(pke_spectrum spectrum, string label);
+    spectrum.label = label;
+    enqueue(spectrum);
+    spectrum.line_start = 0;
+  endfunction
+
+  // The tag of the interface's rule is checked on the word as it left, besides the model's whole word.
+  function automatic void send_tagged(pke_spectrum spectrum, string label, logic [31:0] timestamp);
+    checked_labels.push_back(label);
+    checked_masks.push_back(TAG_FIELD);
+    checked_values.push_back({3'd0, timestamp[15:0], 109'd0});
+    send_untagged(spectrum, label);
+  endfunction
+
+  function automatic int departed_tag(string label);
+    int tag;
+    tag = -1;
+    foreach (departed_labels[i]) if (departed_labels[i] == label) tag = int'(departed_words[i][124:109]);
+    return tag;
+  endfunction
+
+  task automatic send_strobe(logic [31:0] value);
+    strobe_value = value;
+    strobe_forced = 1'b1;
+    wait (!strobe_forced);
+    @(posedge core_clk);
+  endtask
+
+  task automatic wait_sent();
+    while (!driver_idle()) @(posedge core_clk);
+  endtask
+
+  // Stops when the driver is inside the last spectrum queued, so that a reset then falls in mid-line.
+  task automatic wait_inside_last(int beats);
+    while (spectrum_queue.size() > 0 || driver_current == null || driver_beat < beats) @(posedge core_clk);
+  endtask
+
+  function automatic string release_edge(longint cycle);
+    return cycle < 0 ? "none" : $sformatf("%0d", cycle - core_release_cycle + 1);
+  endfunction
+
+  // A core reset of the minimum length, with a strobe sampled at edge 'at' of the release. Edge 1 is the first edge
+  // that samples core_rst_n high and edge 0 the last that samples it low. An edge before -30 sends no strobe. With
+  // 'now' set, the caller is at a falling edge and core_rst_n falls there. Spectra not yet taken are withdrawn.
+  task automatic core_reset_strobe(int at, logic [31:0] value, bit now = 1'b0);
+    if (!now) @(negedge core_clk);
+    core_rst_n = 1'b0;
+    for (int edge_number = 1 - CORE_RESET_CYCLES; edge_number <= at || edge_number <= 0; edge_number++) begin
+      @(posedge core_clk);
+      if (edge_number == 1 - CORE_RESET_CYCLES) begin
+        driver_current = null;
+        spectrum_queue.delete();
+      end
+      if (edge_number + 1 == at) begin
+        strobe_value = value;
+        strobe_forced = 1'b1;
+      end
+      if (edge_number == 0) begin
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+    end
+  endtask
+
+  // Points 0 to 2 of a line, a core reset in point 2 with a strobe sampled at edge 'at' of the release, the line
+  // resumed at point 'resume' in the shape given, a strobe in mid-line, the rest of the line and the next line. The
+  // first resumed spectrum is offered through the reset, so that it is taken in the first cycle of spec_ready unless
+  // its strobe is too recent.
+  task automatic resumed_line(int at, int resume, int shape, int cutter, int later [$], string what);
+    logic [31:0] first;
+    logic [31:0] again;
+    logic [31:0] extra;
+    logic [31:0] next;
+    logic [31:0] bound;
+    logic [31:0] rest;
+    pke_spectrum spectrum;
+    string label;
+    bit forwarded;
+    first = random.next();
+    again = random.next();
+    extra = random.next();
+    next = random.next();
+    bound = at >= 2 ? again : 32'd0;
+    rest = shape == CUT_LATE && cutter == 0 ? extra : bound;
+
+    send_strobe(first);
+    send_tagged(tag_spectrum(0), {what, ", point 0 of the line"}, first);
+    send_tagged(tag_spectrum(1), {what, ", point 1 of the line"}, first);
+    wait_drain(what);
+    send_untagged(tag_spectrum(2), {what, ", point 2 in the reset"});
+    wait_inside_last(random.range(1, 12));
+
+    label = $sformatf("%s, point %0d first after the reset", what, resume);
+    fork
+      core_reset_strobe(at, again);
+      begin
+        core_cycles(4);
+        if (shape == STRAY_FIRST) stray_beat(resume);
+        spectrum = tag_spectrum(resume, shape == CUT_HELD ? 3 : shape == CUT_LATE ? 4 : BEATS);
+        if (shape == CUT_LATE) spectrum.stall[3] = 40;
+        send_tagged(spectrum, label, bound);
+        if (shape == CUT_HELD || shape == CUT_LATE)
+          send_tagged(tag_spectrum(cutter), $sformatf("%s, point %0d cutting the first", what, cutter), rest);
+      end
+    join
+    while (first_beat0_cycle < 0) @(posedge core_clk);
+    forwarded = ts_out_last == again;
+    if (shape == CUT_LATE) begin
+      while (driver_current == null || driver_current.label != label || driver_beat < 3) @(posedge core_clk);
+      send_strobe(extra);
+    end
+    wait_sent();
+    if (first_beat0_cycle != ready_cycle)
+      note("line_tag", $sformatf("%s: spec_ready rose at edge %s of the release, the first beat 0 waited to edge %s",
+                                 what, release_edge(ready_cycle), release_edge(first_beat0_cycle)));
+    if (shape != CUT_LATE) begin
+      core_cycles(random.range(0, 6));
+      send_strobe(extra);
+    end
+    foreach (later[i]) send_tagged(tag_spectrum(later[i]), $sformatf("%s, point %0d", what, later[i]), rest);
+    wait_sent();
+    send_strobe(next);
+    send_tagged(tag_spectrum(0), {what, ", point 0 of the next line"}, next);
+    send_tagged(tag_spectrum(1), {what, ", point 1 of the next line"}, next);
+    wait_drain(what);
+    note("line_tag", $sformatf("%s: %h %s on ts_out, first resumed word tagged %h, spec_ready at edge %s", what, again,
+                               forwarded ? "forwarded" : "not forwarded", departed_tag(label), release_edge(ready_cycle)));
+    check_departed("line tag");
+  endtask
+
+  // The first spectrum after a reset is dropped by a second reset that falls from the edge that offers its beat 0
+  // (not taken) through the cycles after the transfer, and the first spectrum after that reset binds again.
+  task automatic reset_sweep(int delay);
+    logic [31:0] value;
+    logic [31:0] bound;
+    int at;
+    int point;
+    value = random.next();
+    core_reset_strobe(delay % 3 == 0 ? -100 : 2, value);
+    point = 1 + delay % 5;
+    send_untagged(tag_spectrum(point), $sformatf("sweep %0d, point %0d dropped", delay, point));
+    if (delay == 0) begin
+      do @(negedge core_clk); while (spec_ready !== 1'b1);
+    end else begin
+      do @(negedge core_clk); while (first_beat0_cycle < 0);
+      repeat (delay - 1) @(negedge core_clk);
+    end
+
+    value = random.next();
+    at = delay % 4 == 3 ? -100 : 2 + delay % 2;
+    bound = at >= 2 ? value : 32'd0;
+    core_reset_strobe(at, value, 1'b1);
+    point = 1 + (delay + 2) % 5;
+    send_tagged(tag_spectrum(point), $sformatf("sweep %0d, point %0d first after the reset", delay, point), bound);
+    send_tagged(tag_spectrum(point + 1), $sformatf("sweep %0d, point %0d", delay, point + 1), bound);
+    wait_drain("reset sweep");
+    check_departed("reset sweep");
+  endtask
+
+  // A fabric reset alone while spectra run back to back after a strobe in mid-line. A beat is taken in the first
+  // core cycle after the reset, and a register is written in the first fabric cycle.
+  task automatic fabric_reset_in_line();
+    logic [31:0] again;
+    logic [31:0] extra;
+    logic [31:0] next;
+    int points [$];
+    again = random.next();
+    extra = random.next();
+    next = random.next();
+    core_reset_strobe(2, again);
+    send_tagged(tag_spectrum(33), "fabric reset, point 33 first after the core reset", again);
+    wait_sent();
+    send_strobe(extra);
+    points = '{34, 62, 63, 1, 2, 3, 4};
+    foreach (points[i]) send_tagged(tag_spectrum(points[i]), $sformatf("fabric reset, point %0d", points[i]), again);
+    core_cycles(10);
+    pulse_fabric_reset(FABRIC_RESET_CYCLES);
+    fork
+      first_accesses_after_fabric_reset(5);
+      begin
+        @(posedge core_clk);
+        @(negedge core_clk);
+        if (transfer_cycle != core_cycle) fail("no beat was taken in the first core cycle after the fabric reset");
+      end
+    join
+    wait_ready("a fabric reset in mid-line");
+    wait_sent();
+    send_strobe(next);
+    send_tagged(tag_spectrum(0), "fabric reset, point 0 of the next line", next);
+    send_tagged(tag_spectrum(5), "fabric reset, point 5 of the next line", next);
+    wait_drain("fabric reset in mid-line");
+    check_departed("fabric reset in mid-line");
+  endtask
+
+  task automatic test_line_tag();
+    int points [$];
+    int later [$];
+    points = '{0, 1, 2, 3, 4, 5, 6, 33, 34, 62, 63};
+    foreach (points[i]) begin
+      if (model.point_loaded(points[i])) continue;
+      random.unity_calibration(desired, points[i]);
+      random.realistic_coefficients(desired, points[i]);
+      load_point(points[i]);
+    end
+    check_departed("before the line tag cases");
+
+    note("line_tag", "lines resumed after a core reset, the strobe during the reset and at edges 0 to 3 of the release");
+    later = '{4, 5};
+    resumed_line(-4, 3, PLAIN, 0, later, "strobe five edges before the release");
+    later = '{34};
+    resumed_line(0, 33, PLAIN, 0, later, "strobe at the last edge of the reset");
+    later = '{2, 3};
+    resumed_line(1, 1, PLAIN, 0, later, "strobe at edge 1 of the release");
+    later = '{};
+    resumed_line(2, 63, PLAIN, 0, later, "strobe at edge 2 of the release");
+    later = '{3, 4};
+    resumed_line(3, 2, PLAIN, 0, later, "strobe at edge 3 of the release");
+    later = '{63};
+    resumed_line(-100, 62, PLAIN, 0, later, "no strobe after the reset");
+    later = '{1, 2};
+    resumed_line(2, 0, PLAIN, 0, later, "point 0 first after the reset");
+
+    note("line_tag", "the first resumed spectrum cut, a held beat 0, a cut after a strobe in mid-spectrum, a stray beat first");
+    later = '{62};
+    resumed_line(2, 33, CUT_HELD, 34, later, "first cut after 3 beats by a held point 34");
+    later = '{1, 2};
+    resumed_line(3, 5, CUT_HELD, 0, later, "first cut after 3 beats by a held point 0");
+    later = '{1};
+    resumed_line(2, 4, CUT_LATE, 0, later, "first cut after a stall by point 0");
+    later = '{6};
+    resumed_line(2, 4, CUT_LATE, 5, later, "first cut after a stall by point 5");
+    later = '{2};
+    resumed_line(2, 1, STRAY_FIRST, 0, later, "a stray beat first");
+
+    note("line_tag", "a core reset in each cycle from a first beat 0 offered to 16 cycles after its transfer");
+    for (int delay = 0; delay <= 16; delay++) reset_sweep(delay);
+
+    note("line_tag", "a fabric reset alone in mid-line");
+    fabric_reset_in_line();
+  endtask
--- a/tb/rinjani_pke_tb.sv
+++ b/tb/rinjani_pke_tb.sv
@@ -187,9 +187,12 @@
   // line timestamp
   bit ts_pipe_strobe [4];
   logic [31:0] ts_pipe_value [4];
-  logic [31:0] ts_latest = '0;
   longint ts_latest_cycle = -1000000;
-  int line_tag = 0;
+  pke_line_tag line_tags = new();
+  logic [31:0] ts_out_last = '0;     // the last timestamp seen on ts_out
+  longint ready_cycle = -1;          // spec_ready first high after the core reset
+  longint first_beat0_cycle = -1;    // the first beat 0 after the core reset
+  longint transfer_cycle = -1;       // the last beat transferred
 
   // workload measurement
   bit measure = 1'b0;
@@ -253,6 +256,8 @@
   int driver_stall = 0;
   bit strobe_request = 1'b0;
   bit strobe_active = 1'b0;
+  bit strobe_forced = 1'b0;    // a strobe at the next edge, in or out of reset
+  logic [31:0] strobe_value = '0;
   bit reset_offer = 1'b0;      // offer a full-scale beat 0 while the driver is idle
 
   // west and east neighbours
@@ -307,7 +312,8 @@
     end
     if (driver_beat == 0 && !driver_current.stray) begin
       if (point_locked[driver_current.point]) return;
-      if (driver_current.point == 0 && (strobe_request || strobe_active || core_cycle - ts_latest_cycle < 31)) return;
+      if (line_tags.binds(driver_current.point) &&
+          (strobe_request || strobe_forced || strobe_active || core_cycle - ts_latest_cycle < 31)) return;
     end
     spec_valid = 1'b1;
     spec_first = driver_beat == 0 && !driver_current.stray;
@@ -343,7 +349,12 @@
     ts_in_strobe = 1'b0;
     ts_in = random.next();
     strobe_active = 1'b0;
-    if (strobe_request && core_rst_n && core_was_high) begin
+    if (strobe_forced) begin
+      ts_in_strobe = 1'b1;
+      ts_in = strobe_value;
+      strobe_forced = 1'b0;
+      strobe_active = 1'b1;
+    end else if (strobe_request && core_rst_n && core_was_high) begin
       ts_in_strobe = 1'b1;
       ts_in = random.next();
       strobe_request = 1'b0;
@@ -374,9 +385,10 @@
     east_returns = 0;
     open = 1'b0;
     foreach (ts_pipe_strobe[i]) ts_pipe_strobe[i] = 1'b0;
-    ts_latest = '0;
     ts_latest_cycle = -1000000;
-    line_tag = 0;
+    line_tags.core_reset();
+    ready_cycle = -1;
+    first_beat0_cycle = -1;
     commit_config();
     if (driver_current != null && driver_beat > 0) driver_current = null;
   endfunction
@@ -542,7 +554,9 @@
     transfer = spec_valid && spec_ready === 1'b1;
     if (spec_ready === 1'b1 && core_cycle - core_release_cycle < 4)
       fail("spec_ready rose before the core could hold its configuration");
+    if (spec_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycle;
     if (!transfer) return;
+    transfer_cycle = core_cycle;
 
     if (spec_first && driver_current != null) label = driver_current.label;
     if (driver_current != null) advance_driver();
@@ -570,12 +584,11 @@
       open_spectrum.label = label;
       inflight[spec_point]++;
       config_options(open_options);
-      if (spec_point == 0) begin
-        if (core_cycle - ts_latest_cycle < 32)
-          fail($sformatf("bench error: point 0 starts %0d cycles after a strobe", core_cycle - ts_latest_cycle));
-        line_tag = int'(ts_latest[15:0]);
-      end
-      open_tag = line_tag;
+      if (line_tags.binds(int'(spec_point)) && core_cycle - ts_latest_cycle < 32)
+        fail($sformatf("bench error: point %0d binds its tag %0d cycles after a strobe", spec_point,
+                       core_cycle - ts_latest_cycle));
+      if (first_beat0_cycle < 0) first_beat0_cycle = core_cycle;
+      open_tag = int'(line_tags.beat0(int'(spec_point)));
       for (int k = 0; k < LANES; k++) open_spectrum.raw[k] = spec_data[12*k +: 12];
     end else if (!open) begin
       event_time[0] = $realtime;
@@ -597,6 +610,7 @@
       strobes_checked++;
       if (ts_out !== ts_pipe_value[3]) fail($sformatf("ts_out %h, expected %h", ts_out, ts_pipe_value[3]));
     end
+    if (ts_out_strobe === 1'b1) ts_out_last = ts_out;
     for (int i = 3; i > 0; i--) begin
       ts_pipe_strobe[i] = ts_pipe_strobe[i-1];
       ts_pipe_value[i] = ts_pipe_value[i-1];
@@ -604,7 +618,7 @@
     ts_pipe_strobe[0] = ts_in_strobe && core_active;
     ts_pipe_value[0] = ts_in;
     if (ts_in_strobe && core_active) begin
-      ts_latest = ts_in;
+      line_tags.strobe(ts_in);
       ts_latest_cycle = core_cycle;
     end
   endfunction
@@ -1426,7 +1440,10 @@
       "framing":      test_framing();
       "registers":    test_registers();
       "chain":        test_chain();
-      "core_reset":   test_core_reset();
+      "core_reset":   begin
+        test_core_reset();
+        test_line_tag();
+      end
       "fabric_reset": test_fabric_reset();
       "resets":       test_resets();
       "mixed":        test_mixed();

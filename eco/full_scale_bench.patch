--- a/tb/pke_model.sv
+++ b/tb/pke_model.sv
@@ -9,6 +9,7 @@
   localparam int CAL_MACROS = 8;
   localparam int COEFF_MACROS = 2;
   localparam int WORDS_PER_MACRO = 256;
+  localparam bit [11:0] FULL_SCALE = 12'd4095;
 
   typedef struct packed {
     logic [15:0] start_threshold;
@@ -60,12 +61,14 @@
     bit saturated [MAX_PEAKS];
     bit overflow;
     bit cut;
+    bit clipped;              // a raw pixel at full scale
     bit [127:0] word;
 
     function new();
       count = 0;
       overflow = 0;
       cut = 0;
+      clipped = 0;
       word = '0;
       foreach (pixel[i]) begin
         pixel[i] = -1;
@@ -84,6 +87,7 @@
         text = {text, $sformatf(" [pixel %0d n=%0d P=%0d d=%0d%s]", pixel[i], amplitude[i], position[i],
                                 distance[i], saturated[i] ? " sat" : "")};
       if (overflow) text = {text, " overflow"};
+      if (clipped) text = {text, " clipped"};
       if (cut) text = {text, " cut"};
       return text;
     endfunction
@@ -303,6 +307,7 @@
           if (result.saturated[i]) word[127] = 1'b1;
         end
         word[126] = result.overflow;
+        if (result.clipped) word[127] = 1'b1;
       end
       word[108:100] = global_point[8:0];
       word[124:109] = tag[15:0];
@@ -318,6 +323,7 @@
       point = spectrum.point;
       foreach (result.normalized[i])
         result.normalized[i] = normalize(spectrum.raw[i], dark[point][i], gain[point][i]);
+      foreach (spectrum.raw[i]) if (spectrum.raw[i] == FULL_SCALE) result.clipped = 1;
       find_peaks(result, config_value);
       for (int i = 0; i < result.count; i++) begin
         result.position[i] = centroid(result, result.pixel[i]);
--- a/tb/pke_tests.svh
+++ b/tb/pke_tests.svh
@@ -1651,3 +1651,276 @@
     core_cycles(4);
     check_west_credit("mixed");
   endtask
+
+  // SATURATION
+  // Besides the model's check of every word, these fields are checked on the words as they left.
+  localparam bit [127:0] STATUS_FIELD = {3'b111, 125'd0};
+  localparam bit [127:0] VALID_FIELD = {28'd0, 4'hF, 96'd0};
+
+  string checked_labels [$];
+  bit [127:0] checked_masks [$];
+  bit [127:0] checked_values [$];
+
+  // Valid flags of -1 are left to the model. A spectrum of fewer than 16 beats is cut.
+  function automatic void send_checked(pke_spectrum spectrum, string label, bit clipped, int valid = -1);
+    pke_result result;
+    bit [127:0] mask;
+    bit [127:0] value;
+    bit cut;
+    cut = spectrum.beats < BEATS;
+    mask = STATUS_FIELD;
+    value = {clipped, 1'b0, cut, 125'd0};
+    if (valid >= 0) begin
+      mask |= VALID_FIELD;
+      value[99:96] = 4'(valid);
+    end
+    if (!cut) begin
+      result = model.evaluate(spectrum, current_config(), 0);
+      if ((result.word & mask) != value)
+        fail($sformatf("model disagrees with the hand-worked case %s: %s", label, result.describe()));
+      for (int i = 0; i < result.count; i++)
+        if (result.saturated[i]) fail({"bench error: a distance saturates in ", label});
+    end
+    checked_labels.push_back(label);
+    checked_masks.push_back(mask);
+    checked_values.push_back(value);
+    spectrum.label = label;
+    enqueue(spectrum);
+  endfunction
+
+  function automatic void check_departed(string what);
+    int index;
+    foreach (checked_labels[i]) begin
+      index = -1;
+      foreach (departed_labels[j]) if (departed_labels[j] == checked_labels[i]) index = j;
+      if (index < 0) fail($sformatf("%s: no word left for %s", what, checked_labels[i]));
+      else if ((departed_words[index] & checked_masks[i]) !== checked_values[i])
+        fail($sformatf("%s: %s left as %h (%s), fields %h expected", what, checked_labels[i], departed_words[index],
+                       decode(departed_words[index]), checked_values[i]));
+    end
+    checked_labels.delete();
+    checked_masks.delete();
+    checked_values.delete();
+    departed_words.delete();
+    departed_labels.delete();
+  endfunction
+
+  function automatic pke_spectrum clipped_at(int point, int pixel, int beats = BEATS);
+    pke_spectrum spectrum;
+    spectrum = flat(point, 30);
+    spectrum.raw[pixel] = FULL_SCALE;
+    spectrum.beats = beats;
+    return spectrum;
+  endfunction
+
+  task automatic drain_checked(string what);
+    wait_drain(what);
+    check_departed(what);
+  endtask
+
+  task automatic test_saturation();
+    int points [$];
+    int unity [$];
+    pke_spectrum spectrum;
+    int beat;
+    bit clipped;
+    points = '{0};
+    unity = '{40, 44};
+    start_up(points, unity);
+
+    note("saturation", "a full-scale pixel in each lane, in beats 0 and 15, and 4094 or one bit short of 4095 elsewhere");
+    for (int lane = 0; lane < LANES; lane++) begin
+      beat = (5 * lane + 3) % BEATS;
+      send_checked(clipped_at(lane % 2 == 0 ? 40 : 44, LANES * beat + lane), $sformatf("4095 in lane %0d", lane), 1'b1, 1);
+    end
+    send_checked(clipped_at(40, 0), "4095 at pixel 0", 1'b1, 0);
+    send_checked(clipped_at(44, 9), "4095 at pixel 9", 1'b1, 1);
+    send_checked(clipped_at(40, 246), "4095 at pixel 246", 1'b1, 1);
+    send_checked(clipped_at(44, 255), "4095 at pixel 255", 1'b1, 0);
+    spectrum = flat(40, 30);
+    spectrum.raw[100] = 4094;
+    send_checked(spectrum, "4094 at pixel 100", 1'b0, 1);
+    for (int position = 0; position < 12; position++) begin
+      spectrum = flat(position % 2 == 0 ? 44 : 40, 30);
+      foreach (spectrum.raw[i]) spectrum.raw[i] = FULL_SCALE ^ (12'd1 << position);
+      send_checked(spectrum, $sformatf("every pixel 4095 less bit %0d", position), 1'b0, 0);
+    end
+    drain_checked("lanes");
+
+    note("saturation", "full scale outside every accepted window, a clean peak beside a clipped one, no peak at all");
+    spectrum = flat(40, 30);
+    spectrum.raw[97] = 1000;
+    spectrum.raw[110] = FULL_SCALE;
+    expect_peaks(spectrum, current_config(), '{97}, 0, "4095 behind an acceptance in its beat");
+    send_checked(spectrum, "4095 at 110 behind the accepted peak at 97", 1'b1, 1);
+    spectrum = flat(44, 30);
+    random.add_peak(spectrum, 100, 6000);
+    spectrum.raw[255] = FULL_SCALE;
+    expect_peaks(spectrum, current_config(), '{100}, 0, "4095 at the last pixel");
+    send_checked(spectrum, "4095 at 255 with a peak at 100", 1'b1, 1);
+    spectrum = flat(40, 30);
+    random.add_peak(spectrum, 81, 6000);
+    spectrum.raw[110] = FULL_SCALE;
+    expect_peaks(spectrum, current_config(), '{81, 110}, 0, "clean and clipped peaks");
+    send_checked(spectrum, "clean peak at 81, clipped at 110", 1'b1, 3);
+    spectrum = flat(44, 30);
+    foreach (spectrum.raw[i]) spectrum.raw[i] = FULL_SCALE;
+    send_checked(spectrum, "every pixel 4095", 1'b1, 0);
+    spectrum = random.realistic_spectrum(desired, 0, 2);
+    random.add_line(spectrum, 4 * 128 + 1, 6000, 10);
+    send_checked(spectrum, "realistic line driven past full scale", 1'b1);
+    drain_checked("windows");
+
+    note("saturation", "cut spectra with full-scale pixels, held beats 0 with and without them, a stray beat");
+    send_checked(clipped_at(40, 40, 6), "clipped, cut after 6 beats", 1'b0);
+    send_checked(clipped_at(44, 5), "clipped in a held beat 0 after a clipped cut", 1'b1, 1);
+    spectrum = flat(40, 30);
+    spectrum.beats = 3;
+    send_checked(spectrum, "clean, cut after 3 beats", 1'b0);
+    send_checked(clipped_at(44, 0), "4095 at pixel 0 of a held beat 0", 1'b1, 0);
+    send_checked(clipped_at(40, 3, 1), "clipped in beat 0, cut after 1 beat", 1'b0);
+    spectrum = flat(44, 30);
+    random.add_peak(spectrum, 60, 6000);
+    send_checked(spectrum, "clean after a held beat 0", 1'b0, 1);
+    spectrum = clipped_at(40, 63, 4);
+    spectrum.stall[3] = 20;
+    send_checked(spectrum, "clipped in beat 3, cut 24 edges after its start", 1'b0);
+    send_checked(clipped_at(44, 130), "clipped after a late cut", 1'b1, 1);
+    send_checked(clipped_at(40, 127, 8), "clipped in beat 7, cut after 8 beats", 1'b0);
+    spectrum = flat(44, 30);
+    random.add_peak(spectrum, 20, 6000);
+    send_checked(spectrum, "clean after a cut clipped in its last beat", 1'b0, 1);
+    spectrum = flat(44, 30);
+    foreach (spectrum.raw[i]) spectrum.raw[i] = FULL_SCALE;
+    spectrum.beats = 1;
+    spectrum.stray = 1;
+    send(spectrum, "stray beat of full scale");
+    spectrum = flat(40, 30);
+    random.add_peak(spectrum, 100, 6000);
+    send_checked(spectrum, "clean after a stray beat of full scale", 1'b0, 1);
+    drain_checked("cuts");
+
+    note("saturation", "twelve back-to-back spectra, only the second and the last clipped");
+    for (int i = 0; i < 12; i++) begin
+      clipped = i == 1 || i == 11;
+      spectrum = flat(i % 2 == 0 ? 40 : 44, 30);
+      random.add_peak(spectrum, 20 + 17 * i, 6000);
+      if (clipped) spectrum.raw[200 - 3 * i] = FULL_SCALE;
+      send_checked(spectrum, $sformatf("back to back %0d", i), clipped);
+    end
+    drain_checked("back to back");
+
+    note("saturation", "east credit withheld while clipped and clean words queue, then released");
+    east_hold = 1'b1;
+    for (int i = 0; i < 18; i++) begin
+      clipped = i == 1 || i == 2 || i == 5 || i == 9 || i == 12 || i == 13 || i == 17;
+      spectrum = flat(i % 2 == 0 ? 44 : 40, 30);
+      random.add_peak(spectrum, 30 + 11 * i, 5000);
+      if (clipped) spectrum.raw[i % 3 == 0 ? 250 : 10 + 13 * i] = FULL_SCALE;
+      send_checked(spectrum, $sformatf("queued word %0d", i), clipped);
+    end
+    core_cycles(400);
+    if (reserved != RESERVED_WORDS) fail($sformatf("%0d words reserved with the chain held, not 8", reserved));
+    east_hold = 1'b0;
+    drain_checked("held chain");
+
+    // The fourth spectrum after a full one reuses its store slot. Cut spectra in a row bring it as early as the
+    // input allows, while the full one's word is still being assembled.
+    note("saturation", "4095 only in beat 15 after a long stall, then spectra cut after one beat reuse the slot");
+    for (int variant = 0; variant < 2; variant++) begin
+      spectrum = flat(40, 30);
+      random.add_peak(spectrum, 120, 6000);
+      spectrum.raw[250] = variant == 0 ? FULL_SCALE : 12'd4094;
+      spectrum.stall[15] = 60;
+      send_checked(spectrum, $sformatf("stall before beat 15, variant %0d", variant), variant == 0, 3);
+      for (int i = 0; i < 5; i++) begin
+        spectrum = flat(i % 2 == 0 ? 44 : 40, 30);
+        spectrum.beats = 1;
+        if (variant == 1) spectrum.raw[3 + i] = FULL_SCALE;
+        send_checked(spectrum, $sformatf("cut after one beat %0d, variant %0d", i, variant), 1'b0);
+      end
+      spectrum = flat(44, 30);
+      random.add_peak(spectrum, 240, 6000);
+      send_checked(spectrum, $sformatf("clean after one-beat cuts, variant %0d", variant), 1'b0, 1);
+    end
+    drain_checked("slot reuse");
+
+    // The reset is dropped just after the last beat of a clipped spectrum, whose word is lost with it. Beats 0 of
+    // full scale are offered from the first cycle of the reset, where spec_ready may still be high, and withdrawn
+    // before the core is ready.
+    note("saturation", "a clipped spectrum in the cycle before a core reset, full-scale beats offered during it");
+    send(clipped_at(44, 250), "clipped, last beat just before a core reset");
+    do @(negedge core_clk); while (!driver_idle() || open);
+    core_rst_n = 1'b0;
+    reset_offer = 1'b1;
+    drive_spectrum();
+    core_cycles(CORE_RESET_CYCLES);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    reset_offer = 1'b0;
+    drive_spectrum();
+    wait_ready("a core reset after a clipped spectrum");
+    for (int i = 0; i < 5; i++) begin
+      spectrum = flat(i % 2 == 0 ? 40 : 44, 30);
+      random.add_peak(spectrum, 40 + 30 * i, 6000);
+      send_checked(spectrum, $sformatf("clean after the core reset %0d", i), 1'b0, 1);
+    end
+    drain_checked("after a core reset");
+    foreach (departed_labels[i])
+      if (departed_labels[i] == "clipped, last beat just before a core reset") fail("the word lost in the core reset left");
+
+    note("saturation", "a clipped spectrum offered through a core reset and taken in the first cycle after it");
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES);
+      begin
+        core_cycles(4);
+        send_checked(clipped_at(40, 8), "clipped, taken first after a core reset", 1'b1, 1);
+        spectrum = flat(44, 30);
+        random.add_peak(spectrum, 70, 6000);
+        send_checked(spectrum, "clean behind it", 1'b0, 1);
+      end
+    join
+    wait_ready("a core reset with a clipped spectrum waiting");
+    drain_checked("first after a core reset");
+
+    note("saturation", "SATURATED set by a clipped word only, cleared by writing 1, irq with IRQ_ENABLE bit 2");
+    write_register(IRQ_ENABLE, 32'h0);
+    write_register(STATUS, 32'h7);
+    expect_status(2, 1'b0, "SATURATED cleared");
+    send_checked(clipped_at(40, 90, 5), "clipped and cut, for STATUS", 1'b0);
+    send_checked(flat(44, 30), "clean, for STATUS", 1'b0, 0);
+    drain_checked("STATUS after a cut");
+    expect_status(2, 1'b0, "SATURATED after a clipped cut spectrum");
+    west_enable = 1'b1;
+    west_marked = 1'b1;
+    west_rate = 50;
+    west_budget = 8;
+    while (west_budget > 0) @(posedge core_clk);
+    check_west_credit("west words with bits 127 and 126");
+    west_marked = 1'b0;
+    west_enable = 1'b0;
+    expect_status(2, 1'b0, "SATURATED after west words with bit 127");
+    expect_status(1, 1'b0, "OVERFLOW after west words with bit 126");
+    send_checked(clipped_at(44, 0), "clipped without a peak, for STATUS", 1'b1, 0);
+    drain_checked("STATUS after a clipped word");
+    expect_status(2, 1'b1, "SATURATED after a clipped word");
+    write_register(STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h3);
+    fabric_cycles(3);
+    if (irq !== 1'b0) fail("irq is high with SATURATED set and only bits 1:0 enabled");
+    write_register(IRQ_ENABLE, 32'h4);
+    fabric_cycles(3);
+    if (irq !== 1'b1) fail("irq is not high after SATURATED was enabled");
+    clear_status(2);
+    expect_status(2, 1'b0, "SATURATED cleared by writing 1");
+    if (irq !== 1'b0) fail("irq is still high after SATURATED was cleared");
+    send_checked(clipped_at(40, 180), "clipped, with SATURATED enabled", 1'b1, 1);
+    drain_checked("irq");
+    expect_status(2, 1'b1, "SATURATED with its enable");
+    if (irq !== 1'b1) fail("irq is not high with SATURATED set and enabled");
+    write_register(IRQ_ENABLE, 32'h0);
+    fabric_cycles(3);
+    if (irq !== 1'b0) fail("irq is still high after its enable was cleared");
+    write_register(STATUS, 32'h4);
+    expect_status(2, 1'b0, "SATURATED cleared at the end");
+  endtask
--- a/tb/rinjani_pke_tb.sv
+++ b/tb/rinjani_pke_tb.sv
@@ -163,6 +163,10 @@
   longint west_zero_mark [$];
   longint west_low_mark [$];
 
+  // local words as they left, for checks of single fields
+  bit [127:0] departed_words [$];
+  string departed_labels [$];
+
   int inflight [POINTS];
   bit point_locked [POINTS];
   int reserved = 0;
@@ -249,11 +253,13 @@
   int driver_stall = 0;
   bit strobe_request = 1'b0;
   bit strobe_active = 1'b0;
+  bit reset_offer = 1'b0;      // offer a full-scale beat 0 while the driver is idle
 
   // west and east neighbours
   bit west_enable = 1'b0;
   int west_rate = 0;
   int west_budget = 0;
+  bit west_marked = 1'b0;      // west words carry bits 127 and 126
   bit east_hold = 1'b0;
   int east_rate = 100;
   int east_grant = 0;         // credits returned one a cycle while the east side holds
@@ -286,7 +292,14 @@
         spectrum_queue[1].line_start = 0;
       end
     end
-    if (driver_current == null) return;
+    if (driver_current == null) begin
+      if (reset_offer) begin
+        spec_valid = 1'b1;
+        spec_first = 1'b1;
+        spec_data = {LANES{FULL_SCALE}};
+      end
+      return;
+    end
 
     if (driver_stall > 0) begin
       driver_stall--;
@@ -313,7 +326,7 @@
     chain_in_data = random.word128();
     if (west_enable && core_rst_n && core_was_high && west_credit > 0 && west_budget > 0 && random.chance(west_rate)) begin
       chain_in_valid = 1'b1;
-      chain_in_data[127:126] = 2'b00;
+      chain_in_data[127:126] = west_marked ? 2'b11 : 2'b00;
       west_budget--;
     end
 
@@ -405,6 +418,8 @@
     inflight[expected.point]--;
     reserved--;
     words_checked++;
+    departed_words.push_back(chain_out_data);
+    departed_labels.push_back(expected.label);
     if (chain_out_data[126]) event_time[1] = $realtime;
     if (chain_out_data[127]) event_time[2] = $realtime;
     if (west_arrival.size() > 0 && west_arrival[0] <= core_cycle - 6)
@@ -1415,6 +1430,7 @@
       "fabric_reset": test_fabric_reset();
       "resets":       test_resets();
       "mixed":        test_mixed();
+      "saturation":   test_saturation();
       default:        fail({"unknown test ", test_name});
     endcase
 

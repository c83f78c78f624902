--- a/tb/pke_tests.svh
+++ b/tb/pke_tests.svh
@@ -1703,6 +1703,7 @@
     checked_values.delete();
     departed_words.delete();
     departed_labels.delete();
+    departed_cycles.delete();
   endfunction
 
   function automatic pke_spectrum clipped_at(int point, int pixel, int beats = BEATS);
@@ -2182,3 +2183,373 @@
     note("line_tag", "a fabric reset alone in mid-line");
     fabric_reset_in_line();
   endtask
+
+  // CLOCK PHASE
+  // Leaves the caller at a falling fabric edge, chosen among the next eight, whose rising edge comes closest to
+  // the middle of the given part of the core period after a rising core edge.
+  task automatic align_fabric_phase(int phase, int phases);
+    int period_ps;
+    int target_ps;
+    longint edge_ps;
+    int offset_ps;
+    int distance_ps;
+    int best;
+    int best_distance_ps;
+    period_ps = core_high_ps + core_low_ps;
+    target_ps = (2 * phase + 1) * period_ps / (2 * phases);
+    @(negedge fabric_clk);
+    edge_ps = longint'($realtime / 1ps) + FABRIC_PERIOD_PS / 2;
+    best = 0;
+    best_distance_ps = period_ps;
+    for (int i = 0; i < 8; i++) begin
+      offset_ps = int'((edge_ps + i * FABRIC_PERIOD_PS - core_low_ps) % period_ps);
+      distance_ps = offset_ps > target_ps ? offset_ps - target_ps : target_ps - offset_ps;
+      if (period_ps - distance_ps < distance_ps) distance_ps = period_ps - distance_ps;
+      if (distance_ps < best_distance_ps) begin
+        best = i;
+        best_distance_ps = distance_ps;
+      end
+    end
+    repeat (best) @(negedge fabric_clk);
+  endtask
+
+  // STAGED READ UNDER A CORE RESET
+  task automatic test_core_reset_read();
+    localparam int PHASES = 4;
+    localparam logic [31:0] COMMAND = 32'h0000_0104;    // read, target 4, address 1
+    bit [255:0] word;
+    bit [255:0] filler;
+    bit [255:0] seen;
+    logic [31:0] value;
+    int response;
+    realtime start;
+    realtime answered;
+    int sweep;
+    int reset_delay;
+    bit reset_done;
+    int okay;
+    int late_okay;
+    int error;
+    string outcomes;
+    bit aborted;
+
+    release_resets();
+    word = {random.word128(), random.word128()};
+    word[31:0] = 32'h3238_194C;
+    memory_write(4, 1, word, 1'b0);
+
+    start = $realtime;
+    ahb_access(1'b1, MEM_COMMAND, COMMAND, value, response);
+    if (response != OKAY) fail("the staged read without a reset did not answer OKAY");
+    sweep = int'((ahb_done_time - start) / (core_period_ns * 1ns)) + 4;
+    note("core_reset_read", $sformatf("a staged read with a core reset from each of %0d core cycles, at %0d clock phases",
+                                      sweep, PHASES));
+
+    okay = 0;
+    late_okay = 0;
+    error = 0;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      outcomes = "";
+      for (int delay = 0; delay < sweep; delay++) begin
+        filler = {random.word128(), random.word128()};
+        load_mem_data(filler, 8, aborted);
+        align_fabric_phase(phase, PHASES);
+
+        // The core reset is first sampled at core edge delay + 1 after the address phase.
+        start = $realtime;
+        reset_delay = delay;
+        reset_done = 1'b0;
+        fork
+          begin
+            @(posedge fabric_clk);
+            core_cycles(reset_delay);
+            pulse_core_reset(CORE_RESET_CYCLES);
+            reset_done = 1'b1;
+          end
+        join_none
+        ahb_access(1'b1, MEM_COMMAND, COMMAND, value, response, 3'd2, NONSEQ, 1'b1, 1'b1);
+        answered = ahb_done_time;
+
+        // MEM_DATA is read at once, while the core may still be in reset.
+        for (int i = 0; i < 8; i++) begin
+          read_register(MEM_DATA + 12'(4 * i), value);
+          seen[32*i +: 32] = value;
+          reg_mem_data[i] = value;
+        end
+        if (response == OKAY) begin
+          shadow_write(MEM_COMMAND, COMMAND);
+          okay++;
+          if (core_reset_time > start && core_reset_time < answered) begin
+            late_okay++;
+            outcomes = {outcomes, "L"};
+          end else begin
+            outcomes = {outcomes, "o"};
+          end
+          if (seen !== word)
+            fail($sformatf("staged read answered OKAY with MEM_DATA %h, expected %h (core reset %0d edges after the address phase, phase %0d)",
+                           seen, word, delay + 1, phase));
+        end else if (response == ERROR) begin
+          error++;
+          outcomes = {outcomes, "E"};
+          if (seen !== filler)
+            fail($sformatf("staged read answered ERROR and MEM_DATA changed from %h to %h (core reset %0d edges after the address phase, phase %0d)",
+                           filler, seen, delay + 1, phase));
+        end else begin
+          fail("staged read under a core reset answered nothing");
+        end
+
+        wait (reset_done);
+        wait_ready("a core reset during a staged read");
+      end
+      note("core_reset_read", $sformatf("phase %0d, core reset from core edge 1 to %0d: %s", phase, sweep, outcomes));
+    end
+
+    note("core_reset_read", $sformatf("%0d OKAY, %0d of them after the core reset began, and %0d ERROR (E ERROR, o OKAY, L OKAY after the reset began)",
+                                      okay, late_okay, error));
+    if (error == 0) fail("no staged read answered ERROR under a core reset");
+    if (late_okay == 0) fail("no staged read answered OKAY after its core reset began, so no read word crossed a core reset");
+    memory_check(4, 1, "the word after the core reset sweep");
+  endtask
+
+  // CROSSING WORDS UNDER A FABRIC RESET
+  // The bench reads no signal inside the block, so that it also runs on the netlists, and the crossing wires have
+  // zero delay. A configuration word that changes before the core loads it then reaches the core as reset fields
+  // before the fabric could have sent them. When no probe shows that, the word held still from its toggle to the
+  // load, more than a core period because the toggle is synchronized first, so any wire delay within the crossings'
+  // bound of one core period loads the same word. A staged command cleared that way becomes a read of target 0
+  // address 0, which no port shows, and tests/cases/crossing_reset/crossing_hold_check.sv holds the command and the
+  // read word to the bound in RTL runs instead.
+  localparam int PROBE_POINT = 40;
+  localparam pke_config_t PROBE_OLD = '{start_threshold: 16'h0700, threshold_floor: 16'h0200, fraction: 8'h40,
+                                        point_base: 9'h140};
+  localparam logic [8:0] PROBE_BASE = 9'h0A5;    // written just before the reset
+  localparam int OLD_WORD = 0;
+  localparam int WRITTEN_WORD = 1;
+  localparam int RESET_WORD = 2;
+
+  // The first pixel accepted in beat 1 gives the start threshold, beat 5 the fraction, and beat 7 or the overflow
+  // in beat 9 the floor, so each mix of old and reset fields leaves a word of its own.
+  function automatic pke_spectrum probe_spectrum();
+    pke_spectrum spectrum;
+    int pixels [10] = '{18, 22, 50, 54, 82, 86, 114, 118, 146, 150};
+    int levels [10] = '{1160, 2280, 1500, 4100, 580, 852, 212, 452, 3480, 4800};
+    spectrum = flat(PROBE_POINT, 30);
+    foreach (pixels[i]) spectrum.raw[pixels[i]] = 12'(levels[i] / 4);
+    return spectrum;
+  endfunction
+
+  function automatic pke_config_t probe_config(int mix, logic [8:0] base);
+    pke_config_t value;
+    value = PROBE_OLD;
+    if (mix[0]) value.start_threshold = RESET_CONFIG.start_threshold;
+    if (mix[1]) value.threshold_floor = RESET_CONFIG.threshold_floor;
+    if (mix[2]) value.fraction = RESET_CONFIG.fraction;
+    value.point_base = base;
+    return value;
+  endfunction
+
+  function automatic bit [127:0] probe_word(int mix, logic [8:0] base, int tag);
+    pke_result result;
+    result = model.evaluate(probe_spectrum(), probe_config(mix, base), tag);
+    return result.word;
+  endfunction
+
+  function automatic int probe_kind(bit [127:0] word);
+    int tag;
+    tag = int'(word[124:109]);
+    if (word === probe_word(0, PROBE_OLD.point_base, tag)) return OLD_WORD;
+    if (word === probe_word(0, PROBE_BASE, tag)) return WRITTEN_WORD;
+    if (word === probe_word(7, RESET_CONFIG.point_base, tag)) return RESET_WORD;
+    return -1;
+  endfunction
+
+  function automatic string probe_fields(bit [127:0] word);
+    string names [3] = '{"old", "written", "reset"};
+    logic [8:0] bases [3] = '{PROBE_OLD.point_base, PROBE_BASE, RESET_CONFIG.point_base};
+    foreach (bases[b])
+      for (int mix = 0; mix < 8; mix++)
+        if (word === probe_word(mix, bases[b], int'(word[124:109])))
+          return $sformatf("start %s, floor %s, fraction %s, point base %s", mix[0] ? "reset" : "old",
+                           mix[1] ? "reset" : "old", mix[2] ? "reset" : "old", names[b]);
+    return "no mix of the old, written and reset fields";
+  endfunction
+
+  task automatic load_probe_config();
+    logic [11:0] addresses [$];
+    logic [31:0] values [$];
+    bit aborted;
+    addresses = '{START_THRESHOLD, FLOOR, FRACTION, POINT_BASE};
+    values = '{32'(PROBE_OLD.start_threshold), 32'(PROBE_OLD.threshold_floor), 32'(PROBE_OLD.fraction),
+               32'(PROBE_OLD.point_base)};
+    ahb_write_burst(addresses, values, aborted);
+    foreach (addresses[i]) shadow_write(addresses[i], values[i]);
+    wait_config("the probe configuration");
+  endtask
+
+  task automatic test_fabric_reset_crossing();
+    localparam int PHASES = 3;
+    int none [$];
+    int unity [$];
+    int targets [6] = '{6, 6, 6, 6, 0, 0};        // the command's own word first, target 0 address 0 last
+    int addresses [6] = '{45, 44, 46, 0, 45, 0};
+    logic [31:0] command;
+    logic [31:0] value;
+    bit [255:0] old_word;
+    bit [255:0] word;
+    bit [255:0] seen;
+    bit [127:0] words [8];
+    int response;
+    int write_response;
+    int reset_edge;
+    int last_edge;
+    realtime start;
+    int written_late;
+    int during;
+    int written_during;
+    int kind;
+    int previous;
+    int first;
+    longint reset_cycle;
+    longint release_cycle;
+    longint resent_cycle;
+    bit probing;
+    string outcomes;
+    bit aborted;
+
+    unity = '{PROBE_POINT};
+    start_up(none, unity);
+
+    // Staged write
+    note("fabric_reset_crossing", "a staged write with a fabric reset from each edge after its address phase, neighbours kept");
+    foreach (targets[i]) memory_write(targets[i], addresses[i], {random.word128(), random.word128()}, 1'b0);
+    command = 32'h8000_0000 | (32'(addresses[0]) << 8) | 32'(targets[0]);
+    load_mem_data(model.calibration_word(targets[0], addresses[0]), 8, aborted);
+    start = $realtime;
+    ahb_access(1'b1, MEM_COMMAND, command, value, response);
+    if (response != OKAY) fail("the staged write without a reset did not answer OKAY");
+    last_edge = int'((ahb_done_time - start) / (FABRIC_PERIOD_PS * 1ps)) + 2;
+    written_late = 0;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      outcomes = "";
+      for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
+        old_word = model.calibration_word(targets[0], addresses[0]);
+        word = {random.word128(), random.word128()};
+        load_mem_data(word, 8, aborted);
+        align_fabric_phase(phase, PHASES);
+        reset_edge = edge_number;
+        fork
+          ahb_access(1'b1, MEM_COMMAND, command, value, write_response, 3'd2, NONSEQ, 1'b1, 1'b1);
+          begin
+            @(posedge fabric_clk);
+            repeat (reset_edge - 1) @(posedge fabric_clk);
+            pulse_fabric_reset(FABRIC_RESET_CYCLES);
+          end
+        join
+        if (write_response == ERROR) fail($sformatf("staged write answered ERROR before its fabric reset at edge %0d", edge_number));
+        wait_ready("a fabric reset after a staged write");
+
+        do_staged_read(targets[0], addresses[0], seen, response);
+        if (response != OKAY) begin
+          fail("the staged read of the command's own word did not answer OKAY");
+        end else if (seen === word) begin
+          model.write_calibration(targets[0], addresses[0], word);
+          if (write_response != OKAY) written_late++;
+          outcomes = {outcomes, write_response == OKAY ? "o" : "w"};
+        end else if (seen === old_word) begin
+          if (write_response == OKAY) fail("a staged write answered OKAY and left its word unchanged");
+          outcomes = {outcomes, "-"};
+        end else begin
+          fail($sformatf("target %0d address %0d reads %h after a fabric reset at edge %0d, neither the old %h nor the written %h",
+                         targets[0], addresses[0], seen, edge_number, old_word, word));
+        end
+        memory_check(0, 0, $sformatf("target 0 address 0 after a staged write with a fabric reset at edge %0d, phase %0d",
+                                     edge_number, phase));
+      end
+      for (int i = 1; i < 5; i++)
+        memory_check(targets[i], addresses[i], $sformatf("beside staged writes under fabric resets in phase %0d", phase));
+      note("fabric_reset_crossing", $sformatf("phase %0d, fabric reset from edge 1 to %0d: %s (o OKAY, w written after the reset began, - not written)",
+                                              phase, last_edge, outcomes));
+    end
+    if (written_late == 0) fail("no staged write reached the memory after its fabric reset began");
+
+    // Configuration write
+    note("fabric_reset_crossing", "a POINT_BASE write with a fabric reset from each edge after its address phase, probe spectra throughout");
+    for (int mix = 0; mix < 8; mix++) begin
+      words[mix] = probe_word(mix, PROBE_OLD.point_base, 0);
+      for (int other = 0; other < mix; other++)
+        if (words[mix] === words[other]) fail($sformatf("bench error: the probe spectrum gives mixes %0d and %0d one word", mix, other));
+    end
+    load_probe_config();
+    start = $realtime;
+    set_config(POINT_BASE, 32'(PROBE_BASE));
+    last_edge = int'(($realtime - start) / (FABRIC_PERIOD_PS * 1ps)) + 2;
+    written_during = 0;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
+        load_probe_config();
+        first = departed_words.size();
+        reset_edge = edge_number;
+        probing = 1'b1;
+        fork
+          while (probing) begin
+            throttle(2);
+            send(probe_spectrum(), "crossing probe");
+          end
+          begin
+            core_cycles(16);
+            align_fabric_phase(phase, PHASES);
+            fork
+              begin
+                ahb_access(1'b1, POINT_BASE, 32'(PROBE_BASE), value, response, 3'd2, NONSEQ, 1'b1, 1'b1);
+                if (response == OKAY) shadow_write(POINT_BASE, 32'(PROBE_BASE));
+              end
+              begin
+                @(posedge fabric_clk);
+                repeat (reset_edge - 1) @(posedge fabric_clk);
+                pulse_fabric_reset(FABRIC_RESET_CYCLES);
+                release_cycle = core_cycle;
+              end
+              begin
+                @(negedge fabric_rst_n);
+                reset_cycle = core_cycle;
+              end
+            join
+            wait_ready("a fabric reset after a configuration write");
+            resent_cycle = core_cycle;
+            probing = 1'b0;
+          end
+        join
+        wait_drain("probes around a fabric reset");
+
+        // Judged in the order of beat 0
+        previous = OLD_WORD;
+        during = 0;
+        for (int i = first; i < departed_words.size(); i++) begin
+          kind = probe_kind(departed_words[i]);
+          if (kind < 0) begin
+            fail($sformatf("probe of core cycle %0d left %h (%s) with a fabric reset at edge %0d, phase %0d",
+                           departed_cycles[i], departed_words[i], probe_fields(departed_words[i]), edge_number, phase));
+            continue;
+          end
+          if (kind == RESET_WORD && departed_cycles[i] <= release_cycle)
+            fail($sformatf("probe of core cycle %0d used the reset configuration before the fabric reset ended in cycle %0d (reset at edge %0d, phase %0d)",
+                           departed_cycles[i], release_cycle, edge_number, phase));
+          if (kind < previous)
+            fail($sformatf("probe of core cycle %0d used an earlier configuration than the probe before it (reset at edge %0d, phase %0d)",
+                           departed_cycles[i], edge_number, phase));
+          if (departed_cycles[i] > reset_cycle && departed_cycles[i] <= release_cycle) begin
+            during++;
+            if (kind == WRITTEN_WORD) written_during++;
+          end
+          if (kind > previous) previous = kind;
+        end
+        if (during == 0) fail($sformatf("no probe started during the fabric reset at edge %0d, phase %0d", edge_number, phase));
+        if (departed_words.size() == first || departed_cycles[$] <= resent_cycle || probe_kind(departed_words[$]) != RESET_WORD)
+          fail($sformatf("the last probe does not show the reset registers after the fabric resent them (reset at edge %0d, phase %0d)",
+                         edge_number, phase));
+      end
+    end
+    note("fabric_reset_crossing", $sformatf("fabric reset from edge 1 to %0d, %0d probes during a reset used the written POINT_BASE",
+                                            last_edge, written_during));
+    if (written_during == 0) fail("the written configuration never reached the core during a fabric reset");
+  endtask
--- a/tb/rinjani_pke_tb.sv
+++ b/tb/rinjani_pke_tb.sv
@@ -166,6 +166,7 @@
   // local words as they left, for checks of single fields
   bit [127:0] departed_words [$];
   string departed_labels [$];
+  longint departed_cycles [$];     // the cycle of each word's beat 0
 
   int inflight [POINTS];
   bit point_locked [POINTS];
@@ -432,6 +433,7 @@
     words_checked++;
     departed_words.push_back(chain_out_data);
     departed_labels.push_back(expected.label);
+    departed_cycles.push_back(expected.beat0_cycle);
     if (chain_out_data[126]) event_time[1] = $realtime;
     if (chain_out_data[127]) event_time[2] = $realtime;
     if (west_arrival.size() > 0 && west_arrival[0] <= core_cycle - 6)
@@ -1443,11 +1445,17 @@
       "core_reset":   begin
         test_core_reset();
         test_line_tag();
+        test_core_reset_read();
+      end
+      "fabric_reset": begin
+        test_fabric_reset();
+        test_fabric_reset_crossing();
       end
-      "fabric_reset": test_fabric_reset();
       "resets":       test_resets();
       "mixed":        test_mixed();
       "saturation":   test_saturation();
+      "core_reset_read":       test_core_reset_read();
+      "fabric_reset_crossing": test_fabric_reset_crossing();
       default:        fail({"unknown test ", test_name});
     endcase
 

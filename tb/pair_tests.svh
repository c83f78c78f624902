  // START-UP
  // Both resets from time zero, at their minimum lengths or a little longer.
  task automatic power_up(bit minimum);
    fork
      begin
        core_cycles(minimum ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 8);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        fabric_cycles(minimum ? FABRIC_RESET_CYCLES : FABRIC_RESET_CYCLES + 2);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // MEMORY IMAGES
  localparam int REALISTIC = 0;
  localparam int WIDE = 1;
  localparam int UNITY = 2;
  localparam int FINE = 3;

  int point_kind [INSTANCES][POINTS];

  // Dark anywhere up to 1000 counts and any gain, so that every bit of the lanes' products moves.
  function automatic void wide_calibration(pke_reference desired, int point);
    for (int i = 0; i < PIXELS; i++) begin
      desired.dark[point][i] = 16'(random.range(0, 1000));
      desired.gain[point][i] = 16'(random.next());
    end
  endfunction

  // Dark 0 and gain 0.25, so that each raw value is its own normalized value.
  function automatic void fine_calibration(pke_reference desired, int point);
    for (int i = 0; i < PIXELS; i++) begin
      desired.dark[point][i] = 16'd0;
      desired.gain[point][i] = 16'h1000;
    end
  endfunction

  // Large constant and linear terms of both signs, so that some distances saturate.
  function automatic void saturating_coefficients(pke_reference desired, int point);
    for (int s = 0; s < SEGMENTS; s++)
      desired.set_coefficients(point, s, random.range(-8000000, 8000000), random.range(-8000000, 8000000),
                               random.range(-8000000, 8000000), random.range(-8388608, 8388607), random.next());
  endfunction

  // Each instance gets its own image of the point, of the kind given, written through its own bus.
  task automatic load_points(int points [$], int kind, bit saturating = 1'b0);
    foreach (points[k]) begin
      foreach (feeds[i]) begin
        case (kind)
          WIDE: wide_calibration(feeds[i].desired, points[k]);
          UNITY: random.unity_calibration(feeds[i].desired, points[k]);
          FINE: fine_calibration(feeds[i].desired, points[k]);
          default: random.realistic_calibration(feeds[i].desired, points[k]);
        endcase
        if (saturating) saturating_coefficients(feeds[i].desired, points[k]);
        else random.realistic_coefficients(feeds[i].desired, points[k]);
        point_kind[i][points[k]] = kind;
      end
      both(LOAD_POINT, points[k]);
    end
  endtask

  task automatic check_loaded(string what);
    note("memories", $sformatf("reading back %0d points of u_pke0 and %0d of u_pke1 %s", feeds[0].loaded.size(),
                               feeds[1].loaded.size(), what));
    fork
      foreach (feeds[0].loaded[k]) request(0, CHECK_POINT, feeds[0].loaded[k]);
      foreach (feeds[1].loaded[k]) request(1, CHECK_POINT, feeds[1].loaded[k]);
    join
  endtask

  task automatic set_settings(int i, int start, int threshold_floor, int fraction, int base);
    feeds[i].settings = '{start_threshold: 16'(start), threshold_floor: 16'(threshold_floor), fraction: 8'(fraction),
                          point_base: 9'(base)};
  endtask

  // Each instance gets its own calibration, coefficients and settings, with points numbered from 0 and 64.
  task automatic start_up(int points);
    int list [$];
    power_up(1'b0);
    both(WAIT_READY);
    for (int p = 0; p < points; p++) list.push_back(p);
    load_points(list, REALISTIC);
    set_settings(0, 16'h0800, 16'h0200, 8'h60, 0);
    set_settings(1, 16'h0700, 16'h0180, 8'h70, 64);
    both(CONFIGURE);
  endtask

  // SPECTRA
  localparam int SPECTRUM_REALISTIC = 0;
  localparam int SPECTRUM_REGION = 1;
  localparam int SPECTRUM_BOUNDARY = 2;
  localparam int SPECTRUM_CROWDED = 3;
  localparam int SPECTRUM_EDGE = 4;
  localparam int SPECTRUM_CHAIN = 5;

  // Normalized 0 outside a stretch of random pixels, which holds every peak.
  function automatic pke_spectrum region_spectrum(pke_reference desired, int point);
    pke_spectrum spectrum;
    int start;
    int length;
    spectrum = new(point);
    for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(desired.dark[point][i]);
    length = random.range(12, 40);
    start = random.range(0, PIXELS - length);
    for (int i = start; i < start + length; i++)
      spectrum.raw[i] = 12'(random.range(int'(desired.dark[point][i]), 4095));
    return spectrum;
  endfunction

  // On a unity point, local maxima on every other lane at the threshold or a step or two either side. The
  // settings that go with it hold the threshold constant, so each maximum is judged against the same value.
  function automatic pke_spectrum boundary_spectrum(int point, int threshold);
    pke_spectrum spectrum;
    int parity;
    int offset;
    spectrum = new(point);
    parity = random.range(0, 1);
    for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(random.range(0, 3));
    for (int i = 1; i < PIXELS - 1; i++) begin
      if (i % 2 == parity) begin
        offset = random.chance(3) ? random.range(1, 8) : -random.range(0, 2);
        if (random.chance(50) && offset < 0) offset = 0;
        spectrum.raw[i] = 12'(threshold / 4 + offset);
      end
    end
    return spectrum;
  endfunction

  // On a fine point, acceptances in beats 1, 3, 5 and 7, each in a random lane. Each beat after the first holds a
  // local maximum at exactly the threshold that the last acceptance set, which must not qualify, and one a step
  // above it in a higher lane, which must. Beat 9 holds one of the two, which only the overflow flag shows.
  function automatic pke_spectrum chain_spectrum(int point, pke_config_t settings);
    pke_spectrum spectrum;
    int threshold;
    int low_lane;
    int high_lane;
    spectrum = new(point);
    for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(random.range(0, 3));
    threshold = random.range(int'(settings.start_threshold) + 1, 4095);
    spectrum.raw[LANES + random.range(0, LANES - 1)] = 12'(threshold);
    threshold = pke_reference::candidate(threshold, settings);
    for (int beat = 3; beat < 9; beat += 2) begin
      low_lane = random.range(0, LANES - 3);
      high_lane = random.range(low_lane + 2, LANES - 1);
      spectrum.raw[LANES * beat + low_lane] = 12'(threshold);
      spectrum.raw[LANES * beat + high_lane] = 12'(threshold + 1);
      threshold = pke_reference::candidate(threshold + 1, settings);
    end
    spectrum.raw[LANES * 9 + random.range(0, LANES - 1)] = 12'(threshold + random.range(0, 1));
    return spectrum;
  endfunction

  function automatic pke_spectrum crowded_spectrum(pke_reference desired, int point);
    return random.realistic_spectrum(desired, point, random.range(6, 10));
  endfunction

  // Strong peaks in the first and last beat, whose windows run past pixels 0 and 255.
  function automatic pke_spectrum edge_spectrum(pke_reference desired, int point);
    pke_spectrum spectrum;
    spectrum = new(point);
    for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(desired.dark[point][i] + random.range(0, 8));
    random.add_peak(spectrum, random.range(1, 6), 4 * 3000);
    random.add_peak(spectrum, random.range(249, 254), 4 * 3000);
    return spectrum;
  endfunction

  function automatic pke_spectrum make_spectrum(instance_feed feed, int kind, int point);
    case (kind)
      SPECTRUM_REGION: return region_spectrum(feed.desired, point);
      SPECTRUM_BOUNDARY: return boundary_spectrum(point, int'(feed.settings.start_threshold));
      SPECTRUM_CROWDED: return crowded_spectrum(feed.desired, point);
      SPECTRUM_EDGE: return edge_spectrum(feed.desired, point);
      SPECTRUM_CHAIN: return chain_spectrum(point, feed.settings);
      default: return random.realistic_spectrum(feed.desired, point, random.range(1, 4));
    endcase
  endfunction

  // A point other than 0, so that no line starts, of the calibration kind given or of any kind.
  function automatic int pick_point(instance_feed feed, int kind);
    int choices [$];
    foreach (feed.loaded[k])
      if (feed.loaded[k] != 0 && (kind < 0 || point_kind[feed.index][feed.loaded[k]] == kind))
        choices.push_back(feed.loaded[k]);
    if (choices.size() == 0) begin
      fail($sformatf("bench error: u_pke%0d has no loaded point of kind %0d", feed.index, kind));
      return 1;
    end
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  // Spectra of one kind within the current line, to each instance whose bit is set in targets.
  task automatic send_spectra(int targets, int kind, int count, string label, int stall_percent = 0);
    pke_spectrum spectrum;
    int point;
    foreach (feeds[i]) begin
      if (!targets[i]) continue;
      for (int n = 0; n < count; n++) begin
        point = pick_point(feeds[i], kind == SPECTRUM_BOUNDARY ? UNITY : kind == SPECTRUM_CHAIN ? FINE : -1);
        spectrum = make_spectrum(feeds[i], kind, point);
        spectrum.label = $sformatf("%s, line %0d", label, line_count);
        if (stall_percent > 0)
          foreach (spectrum.stall[b]) spectrum.stall[b] = random.chance(stall_percent) ? random.range(1, 5) : 0;
        enqueue(feeds[i], spectrum, line_count, 1'b0);
      end
    end
  endtask

  // A full spectrum, a stray beat, a spectrum cut after a few beats by the next beat 0, and a full one again.
  task automatic send_framing(int targets, string label);
    pke_spectrum spectrum;
    foreach (feeds[i]) begin
      if (!targets[i]) continue;
      for (int step = 0; step < 4; step++) begin
        spectrum = random.realistic_spectrum(feeds[i].desired, pick_point(feeds[i], -1), random.range(1, 3));
        spectrum.label = $sformatf("%s, line %0d", label, line_count);
        if (step == 1) begin
          spectrum.stray = 1;
          spectrum.beats = 1;
        end
        if (step == 2) spectrum.beats = random.range(1, 15);
        enqueue(feeds[i], spectrum, line_count, 1'b0);
      end
    end
  endtask

  // TRAFFIC
  // One line of points 0 to length-1, to each instance whose bit is set in targets. Instance 1 can start its
  // line some cycles late.
  task automatic send_line(int length, int targets, string label, int stall_percent = 0, int late = 0);
    pke_spectrum spectrum;
    line_count++;
    for (int p = 0; p < length; p++) begin
      foreach (feeds[i]) begin
        if (targets[i]) begin
          spectrum = random.realistic_spectrum(feeds[i].desired, p, random.range(1, 4));
          spectrum.label = $sformatf("%s, line %0d", label, line_count);
          if (stall_percent > 0)
            foreach (spectrum.stall[b]) spectrum.stall[b] = random.chance(stall_percent) ? random.range(1, 5) : 0;
          if (i == 1 && p == 0) spectrum.stall[0] = late;
          enqueue(feeds[i], spectrum, line_count, p == 0);
        end
      end
    end
  endtask

  function automatic bit sources_idle();
    return feeds[0].current == null && feeds[0].queue.size() == 0 && feeds[1].current == null &&
           feeds[1].queue.size() == 0;
  endfunction

  task automatic wait_sources();
    while (!sources_idle()) @(posedge core_clk);
  endtask

  task automatic wait_drain(string what, int limit = 20000);
    int cycles;
    cycles = 0;
    while (!(pair_empty() && west_budget == 0)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d and %0d words expected, %0d west words, %0d and %0d spectra queued)",
                       what, feeds[0].expected.size(), feeds[1].expected.size(), west_data.size(),
                       feeds[0].queue.size(), feeds[1].queue.size()));
        return;
      end
    end
    core_cycles(4);
  endtask

  // Stops the west neighbour and waits for its words and credits to come back.
  task automatic check_west_credit(string what);
    west_budget = 0;
    core_cycles(2);
    wait_drain(what);
    core_cycles(8);
    if (west_credit != CHAIN_CREDITS)
      fail($sformatf("%s: the west neighbour holds %0d credits after draining, not %0d", what, west_credit,
                     CHAIN_CREDITS));
  endtask

  // Eight words back to back from the west, each sent in the cycle after the one before.
  task automatic west_burst(string what);
    bit west_was_enabled;
    west_was_enabled = west_enable;
    west_sent.delete();
    west_enable = 1'b1;
    west_rate = 100;
    west_budget = CHAIN_CREDITS;
    while (west_budget > 0) @(posedge core_clk);
    for (int k = 1; k < west_sent.size(); k++)
      if (west_sent[k] != west_sent[k-1] + 1)
        fail($sformatf("%s: west word %0d went out %0d cycles after the one before", what, k,
                       west_sent[k] - west_sent[k-1]));
    check_west_credit(what);
    west_enable = west_was_enabled;
  endtask

  // Returns every east credit that the bench still owes, so that the pair holds all eight.
  task automatic settle_east();
    while (east_credit != CHAIN_CREDITS) @(posedge core_clk);
    core_cycles(4);
  endtask

  // With east credit withheld, exactly eight words leave the pair, and the rest follow once credit returns.
  task automatic check_east_credit(string what);
    longint start;
    longint held;
    wait_drain(what);
    settle_east();
    east_hold = 1'b1;
    start = departures;
    west_enable = 1'b1;
    west_rate = 100;
    west_budget = CHAIN_CREDITS + 4;
    core_cycles(200);
    held = departures - start;
    if (held != CHAIN_CREDITS)
      fail($sformatf("%s: %0d words left the east edge on the credit that the pair holds, not %0d", what, held,
                     CHAIN_CREDITS));
    east_hold = 1'b0;
    check_west_credit(what);
    west_enable = 1'b0;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic void check_line_tags();
    instance_feed west_feed;
    instance_feed east_feed;
    int lines;
    west_feed = feeds[0];
    east_feed = feeds[1];
    lines = 0;
    foreach (west_feed.lines_bound[line]) begin
      if (east_feed.lines_bound.exists(line)) begin
        lines++;
        if (west_feed.lines_bound[line] != east_feed.lines_bound[line])
          fail($sformatf("bench error: line %0d expects tag %h in u_pke0 and %h in u_pke1", line,
                         west_feed.lines_bound[line], east_feed.lines_bound[line]));
      end
    end
    note("tags", $sformatf("%0d lines bound one tag in both instances, strobe lead %0d to %0d cycles over %0d line starts",
                           lines, lead_min, lead_max, lead_lines));
  endfunction

  // Holds east credit until instance 1 keeps words of its own and its input buffer is full of upstream words.
  // Once credit returns, at most two local words that were already past the merge may leave ahead of the
  // eight upstream words.
  task automatic upstream_first(bit from_west, string what);
    int upstream;
    int kind;
    int local_ahead;
    east_hold = 1'b1;
    send_line(4, 2'b10, {what, ", own words"});
    send_line(4, 2'b10, {what, ", own words"});
    send_line(4, 2'b10, {what, ", own words"});
    core_cycles(600);
    if (from_west) begin
      west_enable = 1'b1;
      west_rate = 100;
      west_budget = CHAIN_CREDITS;
    end else begin
      send_line(4, 2'b01, {what, ", upstream words"});
      send_line(4, 2'b01, {what, ", upstream words"});
    end
    core_cycles(600);

    order.delete();
    record_order = 1'b1;
    east_rate = 100;
    east_hold = 1'b0;
    wait_drain(what);
    record_order = 1'b0;
    west_enable = 1'b0;

    kind = from_west ? FROM_WEST : FROM_PKE0;
    upstream = 0;
    local_ahead = 0;
    foreach (order[k]) begin
      if (upstream < CHAIN_CREDITS) begin
        if (order[k] == kind) upstream++;
        else if (order[k] == FROM_PKE1) local_ahead++;
      end
    end
    note(what, $sformatf("%0d words left after credit returned, %0d of u_pke1 ahead of the eight buffered upstream words",
                         order.size(), local_ahead));
    if (upstream < CHAIN_CREDITS) fail($sformatf("%s: only %0d upstream words left the east edge", what, upstream));
    if (local_ahead > 2) fail($sformatf("%s: %0d words of u_pke1 left ahead of the upstream words in its input buffer",
                                        what, local_ahead));
  endtask


  // RESETS
  task automatic pulse_fabric_reset(int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // The fabric reset starts some core cycles into the core reset and ends before it.
  task automatic pulse_both_resets(int offset);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        core_cycles(offset);
        pulse_fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
  endtask

  // With east credit held the pair fills up, and then takes exactly HELD_WORDS from the west. One credit more
  // or less on the link between the instances changes that count.
  task automatic check_held_capacity(string what);
    int start;
    wait_drain(what);
    settle_east();
    east_hold = 1'b1;
    start = west_taken;
    west_enable = 1'b1;
    west_rate = 100;
    west_budget = HELD_WORDS + CHAIN_CREDITS;
    core_cycles(300);
    if (west_taken - start != HELD_WORDS)
      fail($sformatf("%s: the pair took %0d west words with east credit held, not %0d", what, west_taken - start,
                     HELD_WORDS));
    east_hold = 1'b0;
    check_west_credit(what);
    west_enable = 1'b0;
  endtask

  // The first west word goes out for the first edge at which the cores run, one edge after the probe that
  // they must ignore.
  function automatic void check_exit(string what, int probes_before);
    if (exit_probes != probes_before + 1)
      fail($sformatf("bench error: %s: %0d exit probes sent", what, exit_probes - probes_before));
    if (west_sent.size() == 0) fail($sformatf("%s: no west word went out after the reset", what));
    else if (west_sent[0] != first_active_cycle)
      fail($sformatf("bench error: %s: the first west word went out at cycle %0d, the cores run from %0d", what,
                     west_sent[0], first_active_cycle));
    note("retiming", $sformatf("%s: cores run from cycle %0d, %0d edges after the port's first high sample", what,
                               first_active_cycle, RESET_STAGES + 1));
  endfunction

  // Holds core_rst_n low for exactly the minimum length, with the exit probes and eight west words queued for
  // the first edges at which the cores run.
  task automatic minimum_core_reset(string what, bit with_fabric);
    int probes_before;
    probes_before = exit_probes;
    exit_probe = 1'b1;
    fork
      if (with_fabric) pulse_both_resets(random.range(0, 24));
      else pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait (core_low_edges > 0);
        west_enable = 1'b1;
        west_rate = 100;
        west_budget = CHAIN_CREDITS;
        west_sent.delete();
        first_active_cycle = -1;
      end
    join
    wait (first_active_cycle >= 0);
    while (west_budget > 0) @(posedge core_clk);
    check_exit(what, probes_before);
    exit_probe = 1'b0;
    for (int k = 1; k < west_sent.size(); k++)
      if (west_sent[k] != west_sent[k-1] + 1)
        fail($sformatf("%s: west word %0d went out %0d cycles after the one before", what, k,
                       west_sent[k] - west_sent[k-1]));
    check_west_credit(what);
  endtask

  // TESTS
  task automatic test_workload();
    longint first;
    longint last;
    longint cycles;
    int spectra;
    realtime first_time;
    realtime last_time;
    note("workload", "both instances fed back to back, eight lines of eight points, strobes at the least lead");
    start_up(8);
    east_rate = 100;
    measure = 1'b1;
    for (int line = 0; line < 8; line++) send_line(8, 2'b11, "workload");
    wait_drain("workload");
    measure = 1'b0;

    first = feeds[0].first_beat < feeds[1].first_beat ? feeds[0].first_beat : feeds[1].first_beat;
    last = feeds[0].last_beat > feeds[1].last_beat ? feeds[0].last_beat : feeds[1].last_beat;
    first_time = feeds[0].first_time < feeds[1].first_time ? feeds[0].first_time : feeds[1].first_time;
    last_time = feeds[0].last_time > feeds[1].last_time ? feeds[0].last_time : feeds[1].last_time;
    cycles = last - first + 1;
    spectra = feeds[0].measured + feeds[1].measured;
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE workload_spectra %0d", spectra);
    $display("FIGURE lanes 16");
    $display("FIGURE workload_start_ns %0.1f", first_time / 1ns);
    $display("FIGURE workload_end_ns %0.1f", last_time / 1ns);
    foreach (feeds[i]) begin
      note("workload", $sformatf("u_pke%0d took %0d spectra in %0d cycles", i, feeds[i].measured,
                                 feeds[i].last_beat - feeds[i].first_beat + 1));
      if (feeds[i].last_beat - feeds[i].first_beat + 1 != 16 * feeds[i].measured)
        fail($sformatf("throughput: u_pke%0d took %0d spectra in %0d cycles, not %0d", i, feeds[i].measured,
                       feeds[i].last_beat - feeds[i].first_beat + 1, 16 * feeds[i].measured));
    end
    if (cycles != 8 * spectra) fail($sformatf("throughput: the pair took %0d spectra in %0d cycles, not %0d", spectra,
                                              cycles, 8 * spectra));
    check_line_tags();
    check_west_credit("workload");
  endtask

  task automatic test_chain();
    note("chain", "single west words cross the empty pair in exactly seven cycles");
    start_up(4);
    west_enable = 1'b1;
    west_rate = 3;
    west_budget = 12;
    wait_drain("single west words");

    note("chain", "eight west words back to back use every credit and get it back");
    west_burst("eight west words");

    note("chain", "west words and both instances' words interleaved, each stream in order");
    west_enable = 1'b1;
    west_rate = 40;
    west_budget = 300;
    for (int line = 0; line < 4; line++) send_line(4, 2'b11, "interleaved");
    wait_sources();
    check_west_credit("interleaved");

    note("chain", "west words ahead of u_pke1's own words at its merge");
    upstream_first(1'b1, "west words first");
    note("chain", "u_pke0's words ahead of u_pke1's own words at its merge");
    upstream_first(1'b0, "u_pke0 words first");

    note("chain", "east credit returned at random while all three streams run");
    west_enable = 1'b1;
    east_rate = 30;
    west_rate = 50;
    west_budget = 200;
    for (int line = 0; line < 4; line++) send_line(4, 2'b11, "slow east", 10);
    wait_sources();
    check_west_credit("slow east");
    east_rate = 100;
    west_enable = 1'b0;
    note("chain", $sformatf("west words through the empty pair: %0d in %0d cycles, %0d fewer, %0d more",
                            quiet_latency[0], PAIR_LATENCY, quiet_latency[1], quiet_latency[2] + quiet_latency[3]));
    if (quiet_latency[0] == 0) fail("no west word crossed the empty pair");
    check_line_tags();
  endtask

  task automatic test_timestamp();
    note("timestamp", "strobes cross the pair: single, five in a row, then spread out");
    start_up(4);
    strobe_request = 1'b1;
    core_cycles(12);
    for (int k = 0; k < 5; k++) begin
      strobe_request = 1'b1;
      @(posedge core_clk);
    end
    core_cycles(12);
    for (int k = 0; k < 6; k++) begin
      strobe_request = 1'b1;
      core_cycles(random.range(2, 9));
    end
    core_cycles(12);

    note("timestamp", "lines of three and four points in both instances, each strobe 32 cycles ahead of its line");
    for (int line = 0; line < 6; line++) send_line(3 + line % 2, 2'b11, "least lead");
    wait_drain("least lead");
    if (lead_min != STROBE_LEAD) fail($sformatf("bench error: the least strobe lead was %0d cycles", lead_min));

    note("timestamp", "u_pke1 starts its lines up to twenty cycles after u_pke0");
    for (int line = 0; line < 4; line++) send_line(4, 2'b11, "late u_pke1", 0, random.range(1, 20));
    wait_drain("late u_pke1");

    note("timestamp", "strobes between lines and during spectra that are not line starts");
    for (int line = 0; line < 3; line++) begin
      send_line(4, 2'b11, "strobe in the line", 5);
      core_cycles(70);
      strobe_request = 1'b1;
      wait_drain("strobe in the line");
    end
    check_line_tags();
  endtask

  task automatic test_stalls();
    note("stalls", "east credit withheld with the chain full, then released, three times");
    start_up(4);
    west_enable = 1'b1;
    for (int round = 0; round < 3; round++) begin
      east_hold = 1'b1;
      west_rate = random.range(20, 60);
      west_budget = random.range(10, 40);
      for (int line = 0; line < 4; line++) send_line(random.range(3, 4), 2'b11, $sformatf("held chain %0d", round));
      core_cycles(random.range(300, 700));
      east_hold = 1'b0;
      wait_sources();
      check_west_credit("held chain");
      west_enable = 1'b1;
    end

    note("stalls", "spectrum stalls, slow east credit and short holds together");
    west_rate = 40;
    west_budget = 250;
    for (int line = 0; line < 8; line++) send_line(random.range(3, 4), 2'b11, "stalls", 25);
    while (!sources_idle()) begin
      east_rate = random.range(15, 100);
      east_hold = random.chance(20);
      core_cycles(random.range(10, 120));
    end
    east_hold = 1'b0;
    east_rate = 100;
    check_west_credit("stalls");
    check_line_tags();
  endtask

  task automatic test_core_reset();
    note("core_reset", "a common core reset in mid-traffic, both instances and the west streaming");
    start_up(4);
    west_enable = 1'b1;
    west_rate = 30;
    west_budget = 1000;
    east_rate = 70;
    for (int line = 0; line < 6; line++) send_line(4, 2'b11, "around a core reset");
    core_cycles(random.range(80, 300));
    pulse_core_reset(CORE_RESET_CYCLES);
    note("core_reset", $sformatf("%0d words and open spectra were dropped", dropped_words));
    both(WAIT_READY);
    wait_sources();
    west_budget = 0;
    west_enable = 1'b0;
    check_west_credit("core reset in mid-traffic");

    note("core_reset", "after the reset, eight west words back to back and exactly eight east credits");
    east_rate = 100;
    west_burst("after the core reset");
    check_east_credit("after the core reset");

    note("core_reset", "a common core reset with the chain full");
    east_hold = 1'b1;
    west_enable = 1'b1;
    west_rate = 100;
    west_budget = 30;
    for (int line = 0; line < 4; line++) send_line(4, 2'b11, "full chain");
    core_cycles(random.range(400, 600));
    note("core_reset", $sformatf("spec_ready is %b and %0d words wait before the reset", spec_ready,
                                 west_data.size() + feeds[0].expected.size() + feeds[1].expected.size()));
    pulse_core_reset(CORE_RESET_CYCLES);
    east_hold = 1'b0;
    both(WAIT_READY);
    wait_sources();
    west_enable = 1'b0;
    check_west_credit("core reset with the chain full");
    west_burst("after the reset of the full chain");
    check_east_credit("after the reset of the full chain");

    note("core_reset", "traffic after the resets");
    for (int line = 0; line < 2; line++) send_line(4, 2'b11, "after the resets");
    wait_drain("after the resets");
    check_line_tags();
  endtask

  task automatic test_mixed();
    int event_kind;
    note("mixed", "random lines, west words, stalls and east credit, with one core reset");
    start_up(4);
    west_enable = 1'b1;
    for (int round = 0; round < 6; round++) begin
      west_rate = random.range(0, 70);
      west_budget = random.range(0, 60);
      for (int line = 0; line < 3; line++)
        send_line(random.range(3, 4), random.range(1, 3), $sformatf("mixed %0d", round), random.range(0, 30));
      while (!sources_idle()) begin
        east_rate = random.range(20, 100);
        east_hold = random.chance(15);
        core_cycles(random.range(5, 80));
      end
      east_hold = 1'b0;
      if (round == 3) begin
        send_line(4, 2'b11, "mixed reset");
        core_cycles(random.range(20, 200));
        pulse_core_reset(CORE_RESET_CYCLES);
        both(WAIT_READY);
        wait_sources();
      end
    end
    east_rate = 100;
    check_west_credit("mixed");
    west_enable = 1'b0;
    check_line_tags();
  endtask


  // Clears STATUS once the traffic has drained and every event has crossed, and checks it where it is certain.
  task automatic quiet_status(string what, bit clear = 1'b1);
    wait_drain(what);
    fabric_cycles(STATUS_DELAY + 4);
    note("status", $sformatf("%s: u_pke0 saw events %b, u_pke1 %b", what, feeds[0].events, feeds[1].events));
    both(CHECK_STATUS, clear);
  endtask

  task automatic test_memories();
    int mixed_points [$];
    note("memories", "both coefficient banks at equal addresses, written in both orders, then read back");
    power_up(1'b0);
    both(WAIT_READY);
    load_points('{0, 32}, REALISTIC);
    load_points('{33}, REALISTIC, 1'b1);
    load_points('{1}, REALISTIC);
    load_points('{2, 34}, WIDE);
    load_points('{3, 63}, WIDE, 1'b1);
    check_loaded("after loading");

    note("memories", "every register, refused sizes, offsets and targets");
    both(REGISTER_TEST);
    check_loaded("after the register test");

    note("memories", "realistic, crowded, edge and random spectra with framing errors, interrupts on u_pke1 only");
    set_settings(0, 16'h0800, 16'h0200, 8'h60, 0);
    set_settings(1, 16'h0700, 16'h0180, 8'h70, 64);
    both(CONFIGURE);
    quiet_status("before traffic");
    fork
      request(0, SET_IRQ_ENABLE, 0);
      request(1, SET_IRQ_ENABLE, 7);
    join
    west_status_bits = 1'b1;
    west_enable = 1'b1;
    west_rate = 20;
    west_budget = 200;
    for (int round = 0; round < 3; round++) begin
      send_line(4, 2'b11, "realistic", 5);
      send_spectra(2'b11, SPECTRUM_REGION, 6, "random stretch");
      send_spectra(2'b11, SPECTRUM_CROWDED, 2, "crowded");
      send_spectra(2'b11, SPECTRUM_EDGE, 2, "edge peaks");
      send_framing(round == 1 ? 2'b01 : 2'b10, "framing");
    end
    wait_sources();
    west_budget = 0;
    quiet_status("after the first traffic");
    quiet_status("after clearing");

    note("memories", "a floor above most candidates, and the start threshold low");
    set_settings(0, 16'h0100, 16'h2000, 8'h20, 300);
    set_settings(1, 16'h0200, 16'h1800, 8'h30, 448);
    both(CONFIGURE);
    for (int round = 0; round < 2; round++) begin
      send_line(4, 2'b11, "floor", 10);
      send_spectra(2'b11, SPECTRUM_REGION, 8, "random stretch under the floor");
      send_spectra(2'b11, SPECTRUM_CROWDED, 2, "crowded under the floor");
    end
    wait_sources();

    note("memories", "settings changed while spectra flow, so that each may use the old or the new values");
    for (int round = 0; round < 2; round++) begin
      send_line(4, 2'b11, "reconfigured", 10);
      send_spectra(2'b11, SPECTRUM_REGION, 6, "reconfigured");
      core_cycles(random.range(20, 120));
      set_settings(0, random.range(16'h0100, 16'h0C00), random.range(16'h0080, 16'h1000), random.range(0, 255), 0);
      set_settings(1, random.range(16'h0100, 16'h0C00), random.range(16'h0080, 16'h1000), random.range(0, 255), 64);
      both(CONFIGURE);
      wait_sources();
    end
    quiet_status("after the floor and reconfiguration");
    west_status_bits = 1'b0;
    check_loaded("after traffic");
    check_line_tags();
  endtask

  // Thresholds held constant, with local maxima at them and just above, in every lane.
  task automatic test_peaks();
    int threshold;
    note("peaks", "local maxima at the threshold, which must not qualify, and a few steps above, which must");
    power_up(1'b0);
    both(WAIT_READY);
    load_points('{1, 2, 40}, UNITY);
    load_points('{41}, UNITY, 1'b1);
    load_points('{0, 3}, REALISTIC);
    load_points('{4, 36}, FINE);
    for (int round = 0; round < 6; round++) begin
      foreach (feeds[i]) begin
        threshold = round == 0 ? 16'h0800 : 4 * random.range(32, 4000);
        set_settings(i, threshold, threshold, 0, 128 * i + 7 * round);
      end
      both(CONFIGURE);
      send_spectra(2'b11, SPECTRUM_BOUNDARY, 10, $sformatf("threshold round %0d", round));
      wait_sources();
      wait_drain("boundary");
    end

    note("peaks", "local maxima at the threshold that each acceptance sets, and one step above it");
    for (int round = 0; round < 6; round++) begin
      foreach (feeds[i])
        set_settings(i, random.range(16, 2000), random.range(16, 1500), random.range(64, 255), 128 * i + round);
      both(CONFIGURE);
      send_spectra(2'b11, SPECTRUM_CHAIN, 12, $sformatf("threshold chain %0d", round));
      wait_sources();
      wait_drain("threshold chain");
    end

    note("peaks", "candidates from the fraction near the floor, and peaks at the spectrum's ends");
    set_settings(0, 16'h0400, 16'h0300, 8'hC0, 0);
    set_settings(1, 16'h0300, 16'h0400, 8'h90, 64);
    both(CONFIGURE);
    for (int round = 0; round < 2; round++) begin
      send_line(4, 2'b11, "fraction", 0);
      send_spectra(2'b11, SPECTRUM_EDGE, 4, "edge peaks");
      send_spectra(2'b11, SPECTRUM_REGION, 8, "random stretch");
    end
    wait_drain("fraction");
    quiet_status("after the peaks");
    check_line_tags();
  endtask

  // Each reset alone and both together, in mid-traffic, each followed by an access in its first cycle, traffic,
  // and a readback of every loaded word.
  task automatic test_resets();
    note("resets", "core reset alone in mid-traffic, after a staged write and with new staging data left");
    start_up(4);
    load_points('{32, 33}, REALISTIC);
    load_points('{40}, WIDE);
    both(ODD_TOGGLE);
    both(SCRAMBLE_STAGING);
    west_enable = 1'b1;
    west_rate = 30;
    west_budget = 1000;
    east_rate = 70;
    for (int line = 0; line < 4; line++) send_line(4, 2'b11, "around the core reset");
    core_cycles(random.range(60, 300));
    post(0, FIRST_AFTER_CORE, 1);
    post(1, FIRST_AFTER_CORE, 0);
    pulse_core_reset(CORE_RESET_CYCLES);
    finish_agent(0);
    finish_agent(1);
    both(WAIT_READY);
    wait_sources();
    west_budget = 0;
    check_west_credit("core reset alone");
    both(CHECK_REGISTERS);
    check_loaded("after the core reset");
    for (int line = 0; line < 2; line++) send_line(4, 2'b11, "after the core reset");
    wait_drain("after the core reset");
    quiet_status("after the core reset");

    note("resets", "fabric reset alone in mid-traffic, with a write and a read in its first cycle");
    both(ODD_TOGGLE);
    west_budget = 1000;
    send_line(4, 2'b11, "around the fabric reset");
    send_spectra(2'b01, SPECTRUM_REALISTIC, 6, "around the fabric reset");
    send_spectra(2'b10, SPECTRUM_REGION, 6, "around the fabric reset");
    core_cycles(random.range(20, 200));
    post(0, FIRST_AFTER_FABRIC, 1);
    post(1, FIRST_AFTER_FABRIC, 0);
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    finish_agent(0);
    finish_agent(1);
    both(WAIT_READY);
    wait_sources();
    west_budget = 0;
    check_west_credit("fabric reset alone");
    quiet_status("after the fabric reset");
    check_loaded("after the fabric reset");
    both(CONFIGURE);
    for (int line = 0; line < 2; line++) send_line(4, 2'b11, "after the fabric reset");
    wait_drain("after the fabric reset");

    note("resets", "both resets together in mid-traffic");
    both(ODD_TOGGLE);
    both(SCRAMBLE_STAGING);
    west_budget = 1000;
    for (int line = 0; line < 3; line++) send_line(4, 2'b11, "around both resets");
    core_cycles(random.range(20, 200));
    post(0, FIRST_AFTER_FABRIC, 0);
    post(1, FIRST_AFTER_FABRIC, 1);
    pulse_both_resets(random.range(0, 24));
    finish_agent(0);
    finish_agent(1);
    both(WAIT_READY);
    both(CONFIGURE);
    wait_sources();
    west_budget = 0;
    check_west_credit("both resets");
    check_loaded("after both resets");
    for (int line = 0; line < 2; line++) send_line(4, 2'b11, "after both resets");
    wait_drain("after both resets");
    quiet_status("after both resets");

    note("resets", "a staged write of u_pke0 met by a core reset, one of u_pke1 met by a fabric reset");
    post(0, COMMAND_AT_RESET, 40);
    wait (data_phase[0] && request_address[0] == MEM_COMMAND);
    fabric_cycles(random.range(0, 2));
    pulse_core_reset(CORE_RESET_CYCLES);
    finish_agent(0);
    if (agent_response[0] != ERROR)
      fail($sformatf("u_pke0: staged write met by a core reset answered %s", response_name(agent_response[0])));
    both(WAIT_READY);
    post(1, COMMAND_AT_RESET, 40);
    wait (data_phase[1] && request_address[1] == MEM_COMMAND);
    fabric_cycles(random.range(0, 2));
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    finish_agent(1);
    if (agent_response[1] != ABORTED)
      fail($sformatf("u_pke1: staged write met by a fabric reset answered %s", response_name(agent_response[1])));
    both(WAIT_READY);
    both(CONFIGURE);
    both(LOAD_POINT, 40);
    check_loaded("after the interrupted staged writes");
    for (int line = 0; line < 2; line++) send_line(4, 2'b11, "at the end");
    wait_drain("at the end");
    check_line_tags();
  endtask

  // The pair retimes core_rst_n through registers on its spine, the last at each instance's corner.
  task automatic test_retiming();
    note("retiming", "both resets at their minimum length from the simulator's random start");
    exit_probe = 1'b1;
    west_enable = 1'b1;
    west_rate = 100;
    west_budget = CHAIN_CREDITS;
    fork
      power_up(1'b1);
      begin
        wait (first_active_cycle >= 0);
        while (west_budget > 0) @(posedge core_clk);
        check_exit("power-up", 0);
        exit_probe = 1'b0;
      end
    join
    check_west_credit("power-up");
    both(WAIT_READY);
    load_points('{0, 1, 32}, REALISTIC);
    set_settings(0, 16'h0800, 16'h0200, 8'h60, 0);
    set_settings(1, 16'h0700, 16'h0180, 8'h70, 64);
    both(CONFIGURE);
    check_east_credit("power-up");
    check_held_capacity("power-up");
    send_line(2, 2'b11, "after power-up");
    wait_drain("after power-up");

    note("retiming", "core reset alone at its minimum length, spectrum inputs idle and ready, chain running");
    west_enable = 1'b1;
    west_rate = 40;
    west_budget = 1000;
    east_rate = 60;
    core_cycles(random.range(10, 200));
    entry_check = 1'b1;
    minimum_core_reset("idle inputs", 1'b0);
    if (entries_checked != 1) fail("bench error: the reset entry was not checked");
    both(WAIT_READY);
    check_east_credit("idle inputs");
    check_held_capacity("idle inputs");

    note("retiming", "core reset alone at its minimum length in mid-traffic");
    both(ODD_TOGGLE);
    both(SCRAMBLE_STAGING);
    west_enable = 1'b1;
    west_budget = 1000;
    for (int line = 0; line < 4; line++) send_line(2, 2'b11, "around the reset", 10);
    core_cycles(random.range(40, 300));
    minimum_core_reset("mid-traffic", 1'b0);
    both(WAIT_READY);
    wait_sources();
    check_east_credit("mid-traffic");
    check_held_capacity("mid-traffic");
    send_line(2, 2'b11, "after the reset");
    wait_drain("after the reset");

    note("retiming", "both resets together at their minimum lengths in mid-traffic");
    west_enable = 1'b1;
    west_budget = 1000;
    for (int line = 0; line < 4; line++) send_line(2, 2'b11, "around both resets", 10);
    core_cycles(random.range(40, 300));
    minimum_core_reset("both resets", 1'b1);
    both(WAIT_READY);
    both(CONFIGURE);
    wait_sources();
    check_east_credit("both resets");
    check_held_capacity("both resets");
    send_line(2, 2'b11, "after both resets");
    wait_drain("after both resets");
    check_loaded("after the resets");
    east_rate = 100;
    check_line_tags();
  endtask

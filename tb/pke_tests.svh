  // MODEL SELF TEST
  // The worked examples of the interface contract, run before every test.
  task automatic model_self_test();
    pke_reference reference;
    pke_result result;
    pke_config_t config_value;
    int distance;
    bit saturated;
    reference = new();
    reference.set_coefficients(0, 1, 6000000, 6000000, -4000000, 0);
    pke_reference::map_position(reference.coefficients[0][1], 3072, distance, saturated);
    if (distance != 250000 || saturated) fail($sformatf("model: Horner example gives %0d, not 250000", distance));
    result = new();
    foreach (result.normalized[i]) result.normalized[i] = 0;
    result.normalized[14] = 900;
    result.normalized[15] = 1000;
    result.normalized[16] = 1000;
    result.normalized[17] = 900;
    config_value = RESET_CONFIG;
    config_value.start_threshold = 16'd500;
    pke_reference::find_peaks(result, config_value);
    if (result.count != 1 || result.pixel[0] != 16) fail({"model: flat-top example gives ", result.describe()});
    if (pke_reference::normalize(4095, 0, 65535) != 65519) fail("model: largest normalized pixel is not 65519");
  endtask

  // WORKLOAD
  task automatic test_workload();
    int points [$];
    int none [$];
    longint cycles;
    note("workload", "back-to-back spectra of realistic data, one to four lines each, eight points a line");
    points = '{0, 1, 2, 3, 4, 5, 6, 7};
    start_up(points, none);
    configure(16'h0800, 16'h0200, 8'h60, 192);
    east_rate = 100;
    measure = 1'b1;
    for (int line = 0; line < 8; line++)
      for (int point = 0; point < 8; point++)
        send_realistic(point, random.range(1, 4), $sformatf("workload line %0d", line));
    wait_drain("workload");
    measure = 1'b0;
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE workload_spectra %0d", measured_spectra);
    $display("FIGURE lanes 16");
    $display("FIGURE workload_start_ns %0.1f", first_beat_time / 1ns);
    $display("FIGURE workload_end_ns %0.1f", last_beat_time / 1ns);
    note("workload", $sformatf("%0d spectra in %0d cycles, %0.2f cycles a spectrum", measured_spectra, cycles,
                               real'(cycles) / measured_spectra));
    if (cycles != 16 * measured_spectra) fail($sformatf("throughput: %0d spectra took %0d cycles, not %0d",
                                                        measured_spectra, cycles, 16 * measured_spectra));
    check_west_credit("workload");
  endtask

  // STALLS
  task automatic test_stalls();
    int points [$];
    int none [$];
    int most;
    points = '{0, 1, 2, 3};
    start_up(points, none);
    configure(16'h0600, 16'h0180, 8'h70, 64);

    note("stalls", "random gaps on spec_valid and random east credit");
    east_rate = 40;
    for (int i = 0; i < 16; i++) send_realistic(i % 4, random.range(1, 4), "random stalls", 25);
    wait_drain("random stalls");

    note("stalls", "east credit withheld: eight words reserved, then the input stops");
    east_hold = 1'b1;
    for (int i = 0; i < 20; i++) send_realistic(i % 4, random.range(1, 4), "store full");
    most = 0;
    repeat (300) begin
      @(posedge core_clk);
      if (reserved > most) most = reserved;
    end
    note("stalls", $sformatf("%0d words reserved while the chain was held", most));
    east_hold = 1'b0;
    east_rate = 100;
    wait_drain("store full");

    note("stalls", "west words, random gaps and random east credit together");
    west_enable = 1'b1;
    west_rate = 30;
    west_budget = 200;
    east_rate = 60;
    for (int i = 0; i < 16; i++) send_realistic(i % 4, random.range(1, 4), "west and stalls", 20);
    wait_drain("west and stalls");

    note("stalls", "east credit withheld while the west fills the input buffer, then west words first");
    east_hold = 1'b1;
    west_rate = 100;
    west_budget = 8;
    for (int i = 0; i < 6; i++) send_realistic(i % 4, 2, "west first");
    core_cycles(250);
    east_hold = 1'b0;
    wait_drain("west first");
    west_enable = 1'b0;
    check_west_credit("stalls");
  endtask

  // PEAKS
  function automatic pke_spectrum edge_spectrum(int offset);
    pke_spectrum spectrum;
    spectrum = flat(40, 30);
    random.add_peak(spectrum, offset, 6000);
    random.add_peak(spectrum, 255 - offset, 6000);
    return spectrum;
  endfunction

  task automatic test_peaks();
    int points [$];
    int unity [$];
    pke_spectrum spectrum;
    pke_config_t config_value;
    pke_result result;
    int pixels [$];
    int lower_pixel;
    points = '{0, 1};
    unity = '{40, 42, 43};
    start_up(points, unity);
    for (int s = 0; s < SEGMENTS; s++) begin
      desired.set_coefficients(42, s, 6000000, 6000000, -4000000, 0);
      if (s < 4) desired.set_coefficients(43, s, 0, 0, 2000000, 8388000);
      else desired.set_coefficients(43, s, 0, 0, -2000000, -8388000);
    end
    load_coefficients(42);
    load_coefficients(43);
    config_value = current_config();

    note("peaks", "peaks at pixels 1 to 7 and 248 to 254 back to back, windows cut at the spectrum's ends");
    for (int offset = 0; offset <= 7; offset++) begin
      spectrum = edge_spectrum(offset);
      pixels.delete();
      if (offset > 0) pixels = '{offset, 255 - offset};
      expect_peaks(spectrum, config_value, pixels, 0, $sformatf("edge %0d", offset));
      send(spectrum, $sformatf("edge peaks %0d and %0d", offset, 255 - offset));
    end

    note("peaks", "flat tops of two and three pixels, inside a beat and across beat boundaries");
    spectrum = flat(40, 30);
    spectrum.raw[14] = 450;
    spectrum.raw[15] = 500;
    spectrum.raw[16] = 500;
    spectrum.raw[17] = 450;
    spectrum.raw[36] = 450;
    for (int i = 37; i <= 39; i++) spectrum.raw[i] = 500;
    spectrum.raw[40] = 450;
    spectrum.raw[62] = 450;
    for (int i = 63; i <= 65; i++) spectrum.raw[i] = 500;
    spectrum.raw[66] = 450;
    spectrum.raw[109] = 450;
    spectrum.raw[110] = 500;
    spectrum.raw[111] = 500;
    spectrum.raw[112] = 450;
    expect_peaks(spectrum, config_value, '{16, 39, 65, 111}, 0, "flat tops");
    send(spectrum, "flat tops 16 39 65 111");

    note("peaks", "a plateau over two boundaries, a flat top at pixels 0 and 1, a flat top ending at 254");
    spectrum = flat(40, 30);
    for (int i = 100; i <= 119; i++) spectrum.raw[i] = 600;
    spectrum.raw[0] = 500;
    spectrum.raw[1] = 500;
    spectrum.raw[150] = 700;
    spectrum.raw[151] = 500;
    spectrum.raw[152] = 500;
    spectrum.raw[153] = 600;
    spectrum.raw[154] = 300;
    spectrum.raw[252] = 450;
    spectrum.raw[253] = 500;
    spectrum.raw[254] = 500;
    spectrum.raw[255] = 450;
    expect_peaks(spectrum, config_value, '{119, 150, 254}, 0, "plateaus");
    send(spectrum, "plateaus 119 150 254");

    note("peaks", "flat steps on rising and falling flanks give no peak");
    spectrum = flat(40, 30);
    spectrum.raw[40] = 200;
    spectrum.raw[41] = 300;
    spectrum.raw[42] = 300;
    spectrum.raw[43] = 400;
    spectrum.raw[44] = 500;
    spectrum.raw[45] = 400;
    spectrum.raw[46] = 300;
    spectrum.raw[80] = 600;
    spectrum.raw[81] = 450;
    spectrum.raw[82] = 450;
    spectrum.raw[83] = 300;
    spectrum.raw[173] = 700;
    spectrum.raw[174] = 600;
    spectrum.raw[175] = 500;
    spectrum.raw[176] = 500;
    spectrum.raw[177] = 300;
    spectrum.raw[190] = 300;
    spectrum.raw[191] = 400;
    spectrum.raw[192] = 400;
    spectrum.raw[193] = 600;
    spectrum.raw[194] = 300;
    expect_peaks(spectrum, config_value, '{44, 80, 173, 193}, 0, "flank steps");
    send(spectrum, "flank steps");

    note("peaks", "a falling flank over two whole beats after a peak at pixel 47");
    spectrum = flat(40, 30);
    spectrum.raw[44] = 1000;
    spectrum.raw[45] = 1500;
    spectrum.raw[46] = 2500;
    spectrum.raw[47] = 3600;
    for (int i = 0; i < 2 * LANES; i++) spectrum.raw[48 + i] = 12'(3500 - 40 * i);
    expect_peaks(spectrum, config_value, '{47}, 0, "falling flank");
    send(spectrum, "falling flank over beats 3 and 4");

    // Lane k - 1 can never qualify together with lane k, because only one of two neighbours is a local maximum. The
    // two heights differ, so that a centroid taken at the wrong one of them differs too.
    note("peaks", "two qualifying pixels in one beat, in lane k and a random lane below k - 1");
    for (int first = 2; first < LANES; first += 4) begin
      spectrum = flat(40, 30);
      pixels.delete();
      for (int k = first; k < first + 4 && k < LANES; k++) begin
        lower_pixel = LANES * (4 * (k - first) + 1) + random.range(0, k - 2);
        spectrum.raw[lower_pixel] = 500;
        spectrum.raw[LANES * (4 * (k - first) + 1) + k] = 300;
        pixels.push_back(lower_pixel);
      end
      expect_peaks(spectrum, config_value, pixels, 0, "two in a beat");
      send(spectrum, $sformatf("two qualifying pixels in one beat, lanes %0d to %0d", first, first + 3));
    end

    note("peaks", "a fifth and sixth qualifying peak set the overflow bit, a second one in the fourth's beat does not");
    spectrum = flat(40, 30);
    for (int k = 0; k < 5; k++) spectrum.raw[20 + 40 * k] = 500;
    expect_peaks(spectrum, config_value, '{20, 60, 100, 140}, 1, "fifth peak");
    send(spectrum, "fifth peak");
    spectrum = flat(40, 30);
    for (int k = 0; k < 4; k++) spectrum.raw[20 + 40 * k] = 500;
    spectrum.raw[143] = 500;
    expect_peaks(spectrum, config_value, '{20, 60, 100, 140}, 0, "two in the fourth beat");
    send(spectrum, "second peak in the fourth's beat");
    spectrum = flat(40, 30);
    spectrum.raw[5] = 500;
    spectrum.raw[20] = 500;
    spectrum.raw[40] = 500;
    spectrum.raw[60] = 500;
    spectrum.raw[70] = 500;
    spectrum.raw[90] = 500;
    expect_peaks(spectrum, config_value, '{5, 20, 40, 60}, 1, "six in a row");
    send(spectrum, "six peaks in consecutive beats");

    note("peaks", "distance saturates high and low, bit 127");
    spectrum = flat(43, 30);
    random.add_peak(spectrum, 40, 4000);
    random.add_peak(spectrum, 150, 4000);
    send(spectrum, "saturation");

    note("peaks", "Horner steps wider than 24 bits: u = 1024, c3 = c2 = 6000000, c1 = -4000000, c0 = 0 give 250000");
    spectrum = flat(42, 30);
    for (int k = 0; k < 4; k++) random.add_peak(spectrum, 16 + 32 * k, 4000);
    result = model.evaluate(spectrum, config_value, 0);
    if (result.count != 4) fail({"Horner case: ", result.describe()});
    for (int k = 0; k < result.count; k++)
      if (result.distance[k] != 250000 || result.position[k] != 1024 + 2048 * k)
        fail({"model: Horner case gives ", result.describe()});
    send(spectrum, "Horner 250000");

    note("peaks", "realistic spectra between the hand-made ones");
    for (int i = 0; i < 4; i++) send_realistic(i % 2, 3, "realistic");
    wait_drain("peaks");

    note("peaks", "threshold at the floor: FLOOR 3072, FRACTION 1/8, a peak equal to a threshold is rejected");
    set_config(FLOOR, 16'h0C00);
    set_config(FRACTION, 8'h20);
    config_value = current_config();
    spectrum = flat(40, 30);
    spectrum.raw[8] = 256;
    spectrum.raw[24] = 257;
    spectrum.raw[40] = 2000;
    spectrum.raw[90] = 768;
    spectrum.raw[130] = 769;
    spectrum.raw[200] = 769;
    expect_peaks(spectrum, config_value, '{24, 40, 130, 200}, 0, "floor");
    send(spectrum, "floor 3072");
    wait_drain("floor");
    set_config(FRACTION, 8'h00);
    config_value = current_config();
    spectrum = flat(40, 30);
    spectrum.raw[40] = 2000;
    spectrum.raw[90] = 769;
    spectrum.raw[130] = 768;
    expect_peaks(spectrum, config_value, '{40, 90}, 0, "fraction 0");
    send(spectrum, "fraction 0");
    wait_drain("fraction 0");
    configure(16'h0400, 16'h0100, 8'h80, 0);
  endtask

  // THRESHOLD LOOP
  function automatic pke_spectrum single(int point, int pixel, int normalized);
    pke_spectrum spectrum;
    spectrum = flat(point, 30);
    spectrum.raw[pixel] = 12'(normalized / 4);
    return spectrum;
  endfunction

  task automatic test_threshold();
    int points [$];
    int unity [$];
    pke_spectrum spectrum;
    pke_config_t config_value;
    pke_result result;
    int amplitude;
    int shaped;
    int aimed;
    int raw;
    points = '{0};
    unity = '{40, 44};
    shaped = 0;
    start_up(points, unity);
    config_value = current_config();

    note("threshold", "a strong peak late in one point, a weak one in the next, at full rate");
    send(single(40, 232, 8000), "strong at 232");
    spectrum = single(44, 88, 2000);
    expect_peaks(spectrum, config_value, '{88}, 0, "weak after strong");
    send(spectrum, "weak at 88 after strong");
    send(single(40, 248, 8000), "strong at 248");
    spectrum = single(44, 20, 2000);
    spectrum.raw[40] = 450;
    spectrum.raw[70] = 375;
    expect_peaks(spectrum, config_value, '{20, 40, 70}, 0, "weak early");
    send(spectrum, "weak at 20 40 70 after strong");

    note("threshold", "the same with a stall after the next point's first acceptance");
    for (int variant = 0; variant < 7; variant++) begin
      send(single(40, 240, 8000), "strong at 240");
      spectrum = single(44, 8, 2000);
      spectrum.raw[40] = 375;
      spectrum.raw[56] = 300;
      case (variant)
        0: spectrum.stall[1] = 1;
        1: spectrum.stall[1] = 2;
        2: spectrum.stall[1] = 3;
        3: spectrum.stall[1] = 5;
        4: spectrum.stall[2] = 1;
        5: spectrum.stall[2] = 3;
        default: begin
          spectrum.stall[1] = 2;
          spectrum.stall[2] = 2;
        end
      endcase
      expect_peaks(spectrum, config_value, '{8, 40, 56}, 0, "weak with stall");
      send(spectrum, $sformatf("weak after strong, stall variant %0d", variant));
    end

    note("threshold", "acceptances in consecutive beats: beat b+1 uses the threshold before beat b's acceptance");
    for (int variant = 0; variant < 10; variant++) begin
      spectrum = flat(40, 30);
      spectrum.raw[52] = 2000;
      spectrum.raw[70] = 500;
      spectrum.raw[84] = 750;
      spectrum.raw[100] = 375;
      case (variant)
        1: spectrum.stall[4] = 1;
        2: spectrum.stall[4] = 2;
        3: spectrum.stall[4] = 3;
        4: spectrum.stall[5] = 1;
        5: spectrum.stall[5] = 2;
        6: spectrum.stall[6] = 1;
        7: begin
          spectrum.stall[4] = 1;
          spectrum.stall[5] = 1;
          spectrum.stall[6] = 1;
        end
        8: spectrum.stall[5] = 6;
        9: spectrum.stall[7] = 2;
        default: ;
      endcase
      expect_peaks(spectrum, config_value, '{52, 70, 100}, 0, "b+1");
      send(spectrum, $sformatf("b+1 rule, stall variant %0d", variant));
    end

    note("threshold", "random amplitudes in consecutive beats with random stalls");
    for (int i = 0; i < 16; i++) begin
      spectrum = flat(i % 2 == 0 ? 40 : 44, 30);
      for (int b = 0; b < BEATS; b++) begin
        amplitude = random.range(200, 2400);
        if (random.chance(70)) spectrum.raw[LANES * b + random.range(1, 14)] = 12'(amplitude);
        spectrum.stall[b] = random.chance(30) ? random.range(1, 3) : 0;
      end
      send(spectrum, "random consecutive");
    end

    note("threshold", "four peaks in each of two consecutive points at full rate");
    for (int pair = 0; pair < 3; pair++) begin
      spectrum = flat(40, 30);
      random.add_peak(spectrum, 200, 8000);
      random.add_peak(spectrum, 216, 6000);
      random.add_peak(spectrum, 232, 4500);
      random.add_peak(spectrum, 248, 3400);
      expect_peaks(spectrum, config_value, '{200, 216, 232, 248}, 0, "four late");
      send(spectrum, "four peaks in beats 12 to 15");
      spectrum = flat(44, 30);
      random.add_peak(spectrum, 8, 8000);
      random.add_peak(spectrum, 24, 6000);
      random.add_peak(spectrum, 40, 4500);
      random.add_peak(spectrum, 56, 3400);
      expect_peaks(spectrum, config_value, '{8, 24, 40, 56}, 0, "four early");
      send(spectrum, "four peaks in beats 0 to 3");
    end
    send_realistic(0, 3, "realistic");
    wait_drain("threshold");

    note("threshold", "exact thresholds in every lane: peaks at a candidate threshold and one above it, random gains and fractions");
    exact_calibration(46, 16'h0100, 16'h0800);
    exact_calibration(47, 16'h0800, 16'h4000);
    load_point(46);
    load_point(47);
    set_config(START_THRESHOLD, 0);
    for (int group = 0; group < 48; group++) begin
      set_config(FRACTION, random.range(1, 255));
      set_config(FLOOR, group % 8 == 7 ? random.range(100, 1200) : 0);
      for (int k = 0; k < 8; k++) begin
        spectrum = exact_spectrum(group % 2 == 0 ? 46 : 47, (8 * group + k) % LANES, group % 8 == 7,
                                  group % 2 == 0 ? 1500 : 12000);
        result = model.evaluate(spectrum, current_config(), 0);
        if (result.count == MAX_PEAKS && result.overflow) shaped++;
        send(spectrum, "exact thresholds");
      end
      wait_drain("exact thresholds");
    end
    note("threshold", $sformatf("%0d of 384 such spectra accept four peaks and overflow", shaped));

    note("threshold", "in every lane a peak whose fraction product is one above a multiple of 256, then the exact pair");
    carry_calibration(48);
    load_point(48);
    set_config(FLOOR, 0);
    aimed = 0;
    for (int group = 0; group < 4; group++) begin
      set_config(FRACTION, 4 * random.range(0, 63) + 3);
      for (int lane = 0; lane < LANES; lane++) begin
        raw = carry_raw(48, 2 * LANES + lane, 1000);
        if (raw >= 0) aimed++;
        send(exact_spectrum(48, lane, 1'b0, 1000, raw), "product one above a multiple of 256");
      end
      wait_drain("products one above a multiple of 256");
    end
    note("threshold", $sformatf("%0d of 64 such spectra have the product aimed", aimed));
    if (aimed != 64) fail("bench error: some lane has no raw value with the aimed product");

    note("threshold", "in every lane n of 49152 or more with a fraction of 192 or more, then the exact pairs");
    high_calibration(51);
    load_point(51);
    set_config(START_THRESHOLD, 0);
    set_config(FLOOR, 0);
    for (int group = 0; group < 2; group++) begin
      set_config(FRACTION, random.range(192, 232));
      for (int lane = 0; lane < LANES; lane++)
        send(exact_spectrum(51, lane, 1'b0, 0, random.range(3400, 4094)), "high fraction product");
      wait_drain("high fraction products");
    end

    note("threshold", "in every lane a gain product one above or one below a multiple of 4096, beside a pixel one step away");
    set_config(FRACTION, 0);
    for (int set = 0; set < 2; set++) begin
      boundary_calibration(49 + set, set);
      load_point(49 + set);
      for (int index = 0; index < BEATS; index++)
        send(boundary_spectrum(49 + set, set, index), "gain product at a boundary");
      wait_drain("gain products at a boundary");
    end
    configure(16'h0400, 16'h0100, 8'h80, 0);
  endtask

  // Gains from 3.75 to 4.0 take the normalized value near its top, with every threshold below it reachable.
  function automatic void high_calibration(int point);
    for (int i = 0; i < PIXELS; i++) begin
      desired.dark[point][i] = 16'(random.range(0, 40));
      desired.gain[point][i] = 16'(random.range(16'hF000, 16'hFFFF));
    end
    random.realistic_coefficients(desired, point);
  endfunction

  // A difference d and an odd gain g with d x g one above a multiple of 4096 (or one below it) put n on a rounding
  // boundary of the gain product, where a lost one (or an extra one) anywhere in its compression tree moves n. Each
  // such pixel has a neighbour of n - 1 on its right (or n + 1 on its left), so that a moved n moves the local
  // maximum by one pixel. Beat b holds four of them, four lanes apart, and one spectrum takes one from each of four
  // beats. The lane order keeps every neighbour off the pixels of other tests.
  int boundary_pixel [2][BEATS][4];
  int boundary_neighbour [2][BEATS][4];
  int boundary_raw [2][BEATS][4];

  function automatic int inverse_4096(int value);
    for (int candidate = 1; candidate < 4096; candidate += 2)
      if ((candidate * value) % 4096 == 1) return candidate;
    return -1;
  endfunction

  function automatic void boundary_calibration(int point, int set);
    int first_lane;
    int pixel;
    bit below;
    int gain_value;
    int difference;
    int amplitude;
    int target;
    for (int i = 0; i < PIXELS; i++) begin
      desired.dark[point][i] = 0;
      desired.gain[point][i] = 16'h4000;
    end
    for (int b = 0; b < BEATS; b++) begin
      first_lane = b % 8 < 4 ? b % 4 : 3 - b % 4;
      for (int s = 0; s < 4; s++) begin
        pixel = LANES * b + first_lane + 4 * s;
        below = (s % 2 == 1) ^ (set == 1);
        boundary_pixel[set][b][s] = -1;
        if (pixel < 2 || pixel > PIXELS - 3) continue;
        do begin
          gain_value = 4 * random.range(0, 16383) + 2 * ((b + s) % 2) + 1;
          difference = inverse_4096(gain_value);
          if (below) difference = 4096 - difference;
          amplitude = (difference * gain_value) >> 12;
          target = below ? amplitude + 1 : amplitude - 1;
        end while (difference > 4094 || amplitude < 2 || target > 65503);
        boundary_pixel[set][b][s] = pixel;
        boundary_neighbour[set][b][s] = below ? pixel - 1 : pixel + 1;
        boundary_raw[set][b][s] = difference;
        desired.gain[point][pixel] = 16'(gain_value);
        desired.gain[point][boundary_neighbour[set][b][s]] = 16'((target * 4096 + 4093) / 4094);
      end
    end
    random.realistic_coefficients(desired, point);
  endfunction

  // The neighbour's raw 4094 gives exactly its target with the gain set above.
  function automatic pke_spectrum boundary_spectrum(int point, int set, int index);
    pke_spectrum spectrum;
    pke_result result;
    int pixels [$];
    int s;
    spectrum = new(point);
    s = index / 4;
    for (int b = index % 4; b < BEATS; b += 4) begin
      if (boundary_pixel[set][b][s] < 0) continue;
      spectrum.raw[boundary_pixel[set][b][s]] = 12'(boundary_raw[set][b][s]);
      spectrum.raw[boundary_neighbour[set][b][s]] = 12'd4094;
      pixels.push_back(boundary_neighbour[set][b][s] < boundary_pixel[set][b][s] ? boundary_neighbour[set][b][s]
                                                                                   : boundary_pixel[set][b][s]);
    end
    result = model.evaluate(spectrum, current_config(), 0);
    if (result.count != pixels.size()) fail({"bench error: boundary spectrum gives ", result.describe()});
    foreach (pixels[i]) if (i < result.count && result.pixel[i] != pixels[i])
      fail({"bench error: boundary spectrum gives ", result.describe()});
    return spectrum;
  endfunction

  // Gain 0.25 in beat 2 gives n = r - d, so every amplitude up to about 4000 is reachable there, and gains up to
  // 0.5 later reach every threshold up to about 1000.
  function automatic void carry_calibration(int point);
    exact_calibration(point, 16'h0400, 16'h0800);
    for (int k = 0; k < LANES; k++) desired.gain[point][2 * LANES + k] = 16'h1000;
  endfunction

  // A raw value whose product n x FRACTION is one above a multiple of 256, with a candidate from 1 to the highest
  // given, or -1. With FRACTION ending in binary 11 such a product leaves a lone one among the low sum bits of the
  // last compression level, where a lost bit moves the candidate down by one.
  function automatic int carry_raw(int point, int pixel, int highest);
    int amplitude;
    int product;
    int choices [$];
    for (int raw = 0; raw < 4096; raw++) begin
      amplitude = pke_reference::normalize(raw, model.dark[point][pixel], model.gain[point][pixel]);
      product = amplitude * reg_fraction;
      if (product % 256 == 1 && product / 256 >= 1 && product / 256 <= highest) choices.push_back(raw);
    end
    if (choices.size() == 0) return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  // Beat 2 holds the peaks under test with gains up to 4.0. Gains below 0.5 in later beats reach every normalized
  // value near a threshold, with a product that exceeds a multiple of 4096 by little, where a lost carry in the
  // truncated bits still changes the result. Higher gains there reach larger thresholds.
  function automatic void exact_calibration(int point, int low_gain, int high_gain);
    for (int i = 0; i < PIXELS; i++) begin
      desired.dark[point][i] = 16'(random.range(0, 40));
      desired.gain[point][i] = 16'(i / LANES == 2 ? random.range(16'h1000, 16'hFFFF) : random.range(low_gain, high_gain));
    end
    random.realistic_coefficients(desired, point);
  endfunction

  // The raw value that gives the target normalized value, or failing that the nearest from the side given.
  function automatic int raw_for(int point, int pixel, int target, bit above);
    int dark_value;
    int gain_value;
    int raw;
    dark_value = int'(model.dark[point][pixel]);
    gain_value = int'(model.gain[point][pixel]);
    raw = dark_value + (target * 4096 + gain_value - 1) / gain_value;
    if (raw > 4095) return 4095;
    if (pke_reference::normalize(raw, dark_value, gain_value) == target || above) return raw;
    return raw - 1;
  endfunction

  // An accepted peak in the lane under test, then pairs at exactly the threshold it sets (rejected) and one above it
  // (accepted), three times, and a fifth qualifying peak. Near the floor, the peak's product lands within one of it.
  function automatic pke_spectrum exact_spectrum(int point, int lane, bit near_floor, int highest, int first_raw = -1);
    pke_spectrum spectrum;
    pke_config_t config_value;
    int pixel;
    int previous_pixel;
    int amplitude;
    int threshold;
    int raw;
    int limit;
    int best;
    int best_excess;
    int candidate_pixel;
    int excess;
    config_value = current_config();
    spectrum = new(point);
    pixel = 2 * LANES + lane;
    if (first_raw >= 0) begin
      raw = first_raw;
    end else if (near_floor) begin
      amplitude = ((int'(config_value.threshold_floor) + random.range(-1, 1)) * 256 + int'(config_value.fraction) - 1) /
                  int'(config_value.fraction);
      raw = raw_for(point, pixel, amplitude, 1'b1);
    end else begin
      limit = 4095;
      for (int attempt = 0; attempt < 64; attempt++) begin
        raw = random.range(1, limit);
        threshold = pke_reference::candidate(pke_reference::normalize(raw, model.dark[point][pixel],
                                                                      model.gain[point][pixel]), config_value);
        if (threshold >= 1 && threshold <= highest) break;
        if (threshold > highest) limit = raw;
      end
    end
    amplitude = pke_reference::normalize(raw, model.dark[point][pixel], model.gain[point][pixel]);
    threshold = pke_reference::candidate(amplitude, config_value);
    spectrum.raw[pixel] = 12'(raw);

    // Of a few reachable pixels, the accepted one is the pixel whose product exceeds the boundary the least.
    previous_pixel = pixel;
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < 2; k++) begin
        best = -1;
        for (int attempt = 0; attempt < 32 && (best < 0 || (k == 1 && attempt < 8)); attempt++) begin
          candidate_pixel = LANES * (4 + 3 * step + k) + random.range(0, LANES - 1);
          if (candidate_pixel == previous_pixel + 1 ||
              pke_reference::normalize(4095, model.dark[point][candidate_pixel], model.gain[point][candidate_pixel])
              < threshold + k) continue;
          raw = raw_for(point, candidate_pixel, threshold + k, k == 1);
          excess = (raw - int'(model.dark[point][candidate_pixel])) * int'(model.gain[point][candidate_pixel]) -
                   (threshold + k) * 4096;
          if (best < 0 || excess < best_excess) begin
            best = candidate_pixel;
            best_excess = excess;
          end
        end
        pixel = best < 0 ? LANES * (4 + 3 * step + k) : best;
        spectrum.raw[pixel] = 12'(raw_for(point, pixel, threshold + k, k == 1));
        previous_pixel = pixel;
      end
      amplitude = pke_reference::normalize(spectrum.raw[pixel], model.dark[point][pixel], model.gain[point][pixel]);
      threshold = pke_reference::candidate(amplitude, config_value);
    end
    for (int attempt = 0; attempt < 32; attempt++) begin
      pixel = LANES * 13 + random.range(0, LANES - 1);
      if (pke_reference::normalize(4095, model.dark[point][pixel], model.gain[point][pixel]) > threshold) break;
    end
    spectrum.raw[pixel] = 12'(raw_for(point, pixel, threshold + 1, 1'b1));
    return spectrum;
  endfunction

  // FRAMING
  task automatic stray_beat(int point);
    pke_spectrum spectrum;
    spectrum = random.background(point, 100, 50);
    spectrum.stray = 1;
    spectrum.beats = 1;
    send(spectrum, "stray beat");
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    logic [31:0] status;
    fabric_cycles(STATUS_DELAY + 4);
    read_register(STATUS, status);
    if (status[bit_index] !== value) fail($sformatf("%s: STATUS bit %0d reads %b", what, bit_index, status[bit_index]));
  endtask

  task automatic clear_status(int bit_index);
    write_register(STATUS, 32'(1) << bit_index);
    fabric_cycles(2);
  endtask

  task automatic test_framing();
    int points [$];
    int unity [$];
    pke_spectrum spectrum;
    points = '{0};
    unity = '{40, 44};
    start_up(points, unity);
    write_register(IRQ_ENABLE, 32'h1);

    note("framing", "a stray beat after reset is dropped, sets FRAMING and raises irq");
    stray_beat(40);
    wait_drain("stray after reset");
    expect_status(0, 1'b1, "stray beat after reset");
    if (irq !== 1'b1) fail("irq is not high with FRAMING set and enabled");
    clear_status(0);
    expect_status(0, 1'b0, "FRAMING cleared");
    write_register(STATUS, 32'h0);

    note("framing", "a stray beat after a complete spectrum");
    send(single(40, 100, 4000), "before stray");
    stray_beat(44);
    send(single(44, 120, 4000), "after stray");
    wait_drain("stray between spectra");
    expect_status(0, 1'b1, "stray beat between spectra");
    clear_status(0);

    note("framing", "spectra cut after 1, 8 and 15 beats, and a cut with a beat waiting for its successor");
    spectrum = single(40, 100, 4000);
    spectrum.beats = 1;
    send(spectrum, "cut after 1 beat");
    send(single(44, 40, 3000), "after cut 1");
    spectrum = flat(40, 30);
    for (int k = 0; k < 4; k++) spectrum.raw[20 + 20 * k] = 1000;
    spectrum.beats = 8;
    send(spectrum, "cut after 8 beats with four accepted peaks");
    send(single(40, 200, 3000), "after cut 8");
    spectrum = flat(44, 30);
    spectrum.raw[210] = 2000;
    spectrum.raw[230] = 1500;
    spectrum.raw[239] = 1800;
    spectrum.beats = 15;
    send(spectrum, "cut after 15 beats, beat 14 waiting");
    send(single(44, 30, 1200), "weak after a cut strong one");

    note("framing", "a cut of point 0, a cut held in a stall, cuts in a row and stray beats in a row");
    spectrum = random.realistic_spectrum(desired, 0, 3);
    spectrum.beats = 3;
    send(spectrum, "point 0 cut after 3 beats");
    send_realistic(0, 2, "point 0 after its cut");
    spectrum = single(40, 60, 4000);
    spectrum.beats = 10;
    send(spectrum, "cut after 10 beats");
    spectrum = single(44, 90, 4000);
    spectrum.stall[0] = 20;
    send(spectrum, "after a 20-cycle gap");
    spectrum = single(40, 20, 4000);
    spectrum.beats = 2;
    send(spectrum, "cut after 2 beats");
    spectrum = single(40, 70, 4000);
    spectrum.beats = 5;
    send(spectrum, "cut after 5 beats");
    for (int i = 0; i < 3; i++) stray_beat(44);
    send(single(40, 140, 4000), "after cuts and strays");
    send_realistic(0, 4, "realistic after cuts");
    wait_drain("cuts");

    // Cut spectra of four beats with a peak in every beat fill the centroid's peak queue twice as fast as it drains.
    // The full spectrum goes sixth, where its first peak is read just before the queue wraps onto it, and fifth,
    // where its last peak meets the queue already wrapped.
    note("framing", "a full spectrum of four peaks inside a burst of 23 cut spectra with a peak in every beat");
    for (int position = 5; position >= 4; position--)
    for (int variant = 0; variant < 4; variant++) begin
      for (int i = 0; i < 24; i++) begin
        spectrum = flat(i % 2 == 0 ? 40 : 44, 30);
        if (i == position) begin
          for (int k = 0; k < 4; k++) spectrum.raw[LANES * (4 * variant + k) + 5 + k] = 500;
          send(spectrum, $sformatf("full spectrum with peaks in beats %0d to %0d inside a burst", 4 * variant,
                                   4 * variant + 3));
        end else begin
          for (int k = 0; k < 4; k++) spectrum.raw[LANES * k + 3 + (8 * variant + 1 + i) % 10] = 500;
          spectrum.beats = 4;
          send(spectrum, "burst of cut spectra");
        end
      end
      send_realistic(0, 2, "after a burst");
      send_realistic(0, 2, "after a burst");
      wait_drain("burst of cut spectra");
    end
    expect_status(0, 1'b1, "cut spectra");
    clear_status(0);
    expect_status(0, 1'b0, "FRAMING cleared after cuts");
    if (irq !== 1'b0) fail("irq stays high after FRAMING was cleared");
    check_west_credit("framing");
  endtask

  // REGISTERS
  task automatic test_registers();
    int points [$];
    int unity [$];
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    logic [11:0] bad [$];
    bit [255:0] word;
    pke_spectrum spectrum;
    int response;
    int response_list [$];
    bit aborted;
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    bit reads_done;
    points = '{0, 1, 2, 3};
    unity = '{40, 43};
    release_resets();

    note("registers", "reset values of every register");
    expect_register(ID, 32'h504B_0001, "ID");
    expect_register(START_THRESHOLD, 32'h0000_0400, "START_THRESHOLD reset");
    expect_register(FLOOR, 32'h0000_0100, "FLOOR reset");
    expect_register(FRACTION, 32'h0000_0080, "FRACTION reset");
    expect_register(POINT_BASE, 32'h0, "POINT_BASE reset");
    expect_register(STATUS, 32'h0000_0100, "STATUS after reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_register(MEM_COMMAND, 32'h0, "MEM_COMMAND reset");
    for (int i = 0; i < 8; i++) expect_register(MEM_DATA + 12'(4 * i), 32'h0, "MEM_DATA reset");

    note("registers", "writes and readback, unused bits read 0, ID and read-only STATUS bits ignore writes");
    write_register(ID, 32'hFFFF_FFFF);
    expect_register(ID, 32'h504B_0001, "ID after a write");
    set_config(START_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(START_THRESHOLD, 32'h0000_FFFF, "START_THRESHOLD all ones");
    set_config(FLOOR, 32'hFFFF_FFFF);
    expect_register(FLOOR, 32'h0000_FFFF, "FLOOR all ones");
    set_config(FRACTION, 32'hFFFF_FFFF);
    expect_register(FRACTION, 32'h0000_00FF, "FRACTION all ones");
    set_config(POINT_BASE, 32'hFFFF_FFFF);
    expect_register(POINT_BASE, 32'h0000_01FF, "POINT_BASE all ones");
    write_register(IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE upper bits");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    write_register(IRQ_ENABLE, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0000_0100, "STATUS after writing ones");
    for (int i = 0; i < 8; i++) begin
      value = random.next();
      write_register(MEM_DATA + 12'(4 * i), value);
      expect_register(MEM_DATA + 12'(4 * i), value, "MEM_DATA readback");
    end

    note("registers", "a write and a read of the same register back to back");
    addresses = '{FLOOR, FRACTION};
    values = '{32'h0000_1234, 32'h0000_0055};
    ahb_write_burst(addresses, values, aborted);
    foreach (addresses[i]) shadow_write(addresses[i], values[i]);
    pipelined_write_read(START_THRESHOLD, 32'h0000_0ABC);
    wait_config("back-to-back writes");
    expect_register(FLOOR, 32'h0000_1234, "FLOOR after a burst");
    expect_register(FRACTION, 32'h0000_0055, "FRACTION after a burst");

    note("registers", "ERROR for sizes other than a word, unaligned addresses and unlisted offsets, with nothing changed");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, START_THRESHOLD, 32'h0000_00AA, value, response, 3'(size));
      if (response != ERROR) fail($sformatf("write of size %0d did not answer ERROR", size));
      ahb_access(1'b0, START_THRESHOLD, 32'h0, value, response, 3'(size));
      if (response != ERROR) fail($sformatf("read of size %0d did not answer ERROR", size));
    end
    bad = '{12'h001, 12'h006, 12'h007, 12'h00A, 12'h01C, 12'h024, 12'h028, 12'h03C, 12'h042, 12'h060, 12'h064,
            12'h100, 12'h7FC, 12'hFFC};
    foreach (bad[i]) begin
      write_register(bad[i], 32'hFFFF_FFFF, ERROR);
      read_register(bad[i], value, ERROR);
    end
    expect_register(START_THRESHOLD, 32'h0000_0ABC, "START_THRESHOLD after bad writes");
    expect_register(FLOOR, 32'h0000_1234, "FLOOR after bad writes");
    expect_register(FRACTION, 32'h0000_0055, "FRACTION after bad writes");

    note("registers", "IDLE and BUSY answer OKAY without wait state, a transfer without HSEL is ignored");
    ahb_access(1'b1, START_THRESHOLD, 32'h0000_0111, value, response, 3'd2, IDLE);
    if (response != OKAY || ahb_waits != 0) fail("IDLE transfer did not answer OKAY at once");
    ahb_access(1'b1, START_THRESHOLD, 32'h0000_0111, value, response, 3'd2, BUSY);
    if (response != OKAY || ahb_waits != 0) fail("BUSY transfer did not answer OKAY at once");
    ahb_access(1'b1, START_THRESHOLD, 32'h0000_0111, value, response, 3'd2, NONSEQ, 1'b0);
    if (response != OKAY || ahb_waits != 0) fail("transfer without HSEL did not answer OKAY at once");
    ahb_access(1'b1, 12'h024, 32'h0000_0111, value, response, 3'd2, NONSEQ, 1'b0);
    if (response != OKAY) fail("unselected transfer to an unlisted offset answered ERROR");
    expect_register(START_THRESHOLD, 32'h0000_0ABC, "START_THRESHOLD after IDLE, BUSY and unselected writes");

    // The second write meets the first still on its way to the core. Once CONFIG_PENDING has read 0 no write is left
    // outside the core, so it must keep reading 0.
    note("registers", "two configuration writes back to back, then STATUS read in every cycle");
    for (int i = 0; i < 8; i++) begin
      fabric_cycles(random.range(0, 3));
      core_cycles(random.range(0, 3));
      watch_config_pending(i % 2 == 0 ? START_THRESHOLD : FRACTION, random.next(), FLOOR, random.next());
    end
    wait_config("writes under a STATUS watch", 1'b0);
    configure(16'h0400, 16'h0100, 8'h80, 3);

    note("registers", "staged writes and reads of every target, random words in every macro, MEM_COMMAND readback, targets 10 to 15 answer ERROR");
    foreach (points[i]) begin
      random.realistic_calibration(desired, points[i]);
      random.realistic_coefficients(desired, points[i]);
      load_point(points[i]);
    end
    foreach (unity[i]) begin
      random.unity_calibration(desired, unity[i]);
      random.realistic_coefficients(desired, unity[i]);
      load_point(unity[i]);
    end
    for (int s = 4; s < SEGMENTS; s++) desired.set_coefficients(43, s, 0, 0, 2000000, 8388000, 32'hDEAD_BEEF);
    load_coefficients(43);
    expect_register(MEM_COMMAND, reg_mem_command, "MEM_COMMAND after a write");
    for (int m = 0; m < CAL_MACROS; m++) memory_check(m, 4 * 2 + m % 4, "calibration readback");
    memory_check(8, 8 * 3 + 5, "coefficient readback");
    memory_check(9, 8 * (43 - 32) + 6, "coefficient readback with spare bits");
    for (int i = 4; i < 8; i++) expect_register(MEM_DATA + 12'(4 * i), 32'h0, "MEM_DATA after a coefficient read");
    expect_register(MEM_COMMAND, reg_mem_command, "MEM_COMMAND after a read");
    for (int m = 0; m < CAL_MACROS; m++) begin
      word = {random.word128(), random.word128()};
      memory_write(m, 4 * 60 + m % 4, word);
      memory_check(m, 4 * 60 + m % 4, "random calibration word");
    end
    for (int k = 0; k < 2; k++) begin
      word = {128'd0, random.word128()};
      memory_write(8 + k, 8 * 30 + 3 + k, word);
      memory_check(8 + k, 8 * 30 + 3 + k, "random coefficient word");
    end
    for (int target = 10; target < 16; target++) begin
      ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | 32'(target), value, response);
      if (response != ERROR) fail($sformatf("staged write to target %0d did not answer ERROR", target));
      ahb_access(1'b1, MEM_COMMAND, 32'(target), value, response);
      if (response != ERROR) fail($sformatf("staged read of target %0d did not answer ERROR", target));
    end
    memory_check(3, 4 * 1 + 2, "calibration after ERROR commands");

    note("registers", "staged reads and identical rewrites of words in use, during traffic");
    fork
      for (int i = 0; i < 24; i++) begin
        throttle();
        send_realistic(i % 4, random.range(1, 4), "traffic under staged access", 10);
      end
      begin
        core_cycles(40);
        for (int i = 0; i < 8; i++) begin
          memory_check(i, 4 * (i % 4) + i / 2, "readback during traffic");
          memory_write(i, 4 * (i % 4) + (i + 1) % 4, model.calibration_word(i, 4 * (i % 4) + (i + 1) % 4), 1'b0);
        end
        memory_check(8, 8 * 2 + 3, "coefficient readback during traffic");
        memory_write(8, 8 * 1 + 4, {128'd0, model.coefficient_word(8 - 8, 8 * 1 + 4)}, 1'b0);
      end
    join
    wait_drain("staged access during traffic");

    // A staged read changes its macro's read data while the lanes still use the word held beside it. Whichever cycle
    // the read takes, the last of the word's four beats uses the held word after it, so the domes sit in those
    // beats. The other point's dark level of 2000 makes a leak plain.
    note("registers", "staged reads of another point's words in every macro at full rate, domes over whole windows");
    random.unity_calibration(desired, 41, 2000);
    for (int m = 0; m < CAL_MACROS; m++) memory_write(m, 4 * 41 + m % 4, desired.calibration_word(m, 4 * 41 + m % 4));
    reads_done = 1'b0;
    fork
      while (!reads_done) begin
        throttle();
        send(dome_spectrum(40), "domes under staged reads");
      end
      begin
        core_cycles(40);
        for (int pass = 0; pass < 2; pass++)
          for (int m = 0; m < CAL_MACROS; m++) memory_check(m, 4 * 41 + m % 4, "another point's word at full rate");
        reads_done = 1'b1;
      end
    join
    wait_drain("staged reads at full rate");

    note("registers", "new calibration and coefficients for points in use, written between their spectra");
    fork
      for (int i = 0; i < 24; i++) begin
        throttle();
        send_realistic(i % 4, random.range(1, 4), "traffic under new calibration");
      end
      begin
        core_cycles(60);
        random.realistic_calibration(desired, 2);
        random.realistic_coefficients(desired, 2);
        load_point(2);
        random.realistic_coefficients(desired, 1);
        load_coefficients(1);
      end
    join
    wait_drain("new calibration during traffic");

    note("registers", "configuration writes during traffic, both values allowed until CONFIG_PENDING clears");
    fork
      for (int i = 0; i < 20; i++) begin
        throttle();
        send_realistic(i % 4, random.range(2, 4), "traffic under configuration writes");
      end
      begin
        core_cycles(30);
        set_config(START_THRESHOLD, 16'h0A00);
        core_cycles(50);
        set_config(FRACTION, 8'h30);
        core_cycles(50);
        set_config(POINT_BASE, 9'd300);
        core_cycles(50);
        set_config(FLOOR, 16'h0500);
      end
    join
    wait_drain("configuration during traffic");
    configure(16'h0400, 16'h0100, 8'h80, 3);

    note("registers", "OVERFLOW, SATURATED and FRAMING with their enables, irq, and write-one-to-clear");
    read_register(STATUS, value);
    if (value[9:8] !== 2'b01) fail($sformatf("STATUS %h before the event checks", value));
    spectrum = flat(40, 30);
    for (int k = 0; k < 5; k++) spectrum.raw[20 + 40 * k] = 500;
    send(spectrum, "overflow");
    wait_drain("overflow");
    expect_status(1, 1'b1, "overflow word");
    if (irq !== 1'b0) fail("irq is high with no enable");
    write_register(IRQ_ENABLE, 32'h2);
    fabric_cycles(3);
    if (irq !== 1'b1) fail("irq is not high after OVERFLOW was enabled");
    write_register(STATUS, 32'h0000_0005);
    expect_status(1, 1'b1, "OVERFLOW after clearing other bits");
    clear_status(1);
    expect_status(1, 1'b0, "OVERFLOW cleared");
    if (irq !== 1'b0) fail("irq is still high after OVERFLOW was cleared");
    write_register(IRQ_ENABLE, 32'h4);
    spectrum = flat(43, 30);
    random.add_peak(spectrum, 150, 4000);
    send(spectrum, "saturated");
    wait_drain("saturated");
    expect_status(2, 1'b1, "saturated word");
    if (irq !== 1'b1) fail("irq is not high with SATURATED set and enabled");
    write_register(IRQ_ENABLE, 32'h1);
    fabric_cycles(3);
    if (irq !== 1'b0) fail("irq is still high after its enable was cleared");
    stray_beat(40);
    wait_drain("framing");
    expect_status(0, 1'b1, "stray beat");
    if (irq !== 1'b1) fail("irq is not high with FRAMING set and enabled");
    write_register(STATUS, 32'h7);
    expect_status(0, 1'b0, "all events cleared");
    if (irq !== 1'b0) fail("irq is still high after every bit was cleared");
    check_west_credit("registers");
  endtask

  // Four domes at pixel 7 of beats 3, 7, 11 and 15, so that each window spans lanes 0 to 14 of the last beat of a
  // calibration word.
  function automatic pke_spectrum dome_spectrum(int point);
    pke_spectrum spectrum;
    spectrum = flat(point, 30);
    for (int k = 0; k < 4; k++) random.add_dome(spectrum, LANES * (4 * k + 3) + 7, 3000, 20);
    return spectrum;
  endfunction

  // A read whose address phase overlaps the data phase of a write to the same register.
  task automatic pipelined_write_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] readback;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail("pipelined write did not answer OKAY");
    shadow_write(address, value);
    ahb_done_time = $realtime;
    @(negedge fabric_clk);
    ahb_idle();
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    readback = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail("pipelined read did not answer OKAY");
    if (readback !== value) fail($sformatf("read right behind a write of %h to %h returned %h", value, address, readback));
  endtask

  task automatic watch_config_pending(logic [11:0] first, logic [31:0] first_value, logic [11:0] second,
                                      logic [31:0] second_value);
    localparam int READS = 40;
    int cleared;
    int reads;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = first;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_haddr = second;
    ahb_hwdata = first_value;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail($sformatf("write to %h did not answer OKAY", first));
    shadow_write(first, first_value);
    @(negedge fabric_clk);
    ahb_haddr = STATUS;
    ahb_hwrite = 1'b0;
    ahb_hwdata = second_value;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail($sformatf("write to %h did not answer OKAY", second));
    shadow_write(second, second_value);
    ahb_done_time = $realtime;

    cleared = -1;
    for (reads = 0; reads < READS; reads++) begin
      @(negedge fabric_clk);
      if (reads == READS - 1) ahb_idle();
      do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
      if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata[9:8])) begin
        fail("STATUS read behind configuration writes did not answer OKAY");
        break;
      end
      if (ahb_hrdata[9] === 1'b0 && cleared < 0) cleared = reads;
      if (ahb_hrdata[9] === 1'b1 && cleared >= 0) begin
        fail($sformatf("CONFIG_PENDING read 1 in read %0d after writes to %h and %h, and 0 in read %0d", reads, first,
                       second, cleared));
        break;
      end
    end
    if (reads == READS && cleared < 0)
      fail($sformatf("CONFIG_PENDING still reads 1 %0d cycles after writes to %h and %h", READS, first, second));
    if (reads < READS) ahb_idle();
    if (cleared >= 0 && reads == READS) commit_config();
  endtask

  // RESULT CHAIN
  task automatic test_chain();
    int points [$];
    int none [$];
    logic [31:0] value;
    points = '{0, 1, 2, 3};
    start_up(points, none);
    configure(16'h0600, 16'h0200, 8'h80, 128);

    note("chain", "single west words take exactly three cycles, eight back to back use every credit");
    west_enable = 1'b1;
    west_rate = 4;
    west_budget = 12;
    while (west_budget > 0) @(posedge core_clk);
    wait_drain("single west words");
    west_rate = 100;
    west_budget = 8;
    while (west_budget > 0) @(posedge core_clk);
    check_west_credit("eight west words");

    note("chain", "west words interleaved with local words, west first, credits back to the west");
    west_rate = 50;
    west_budget = 400;
    for (int i = 0; i < 16; i++) send_realistic(i % 4, random.range(1, 4), "interleaved");
    while (spectrum_queue.size() > 0) @(posedge core_clk);
    check_west_credit("interleaved");

    note("chain", "east credit held while both buffers fill, then every west word goes first");
    east_hold = 1'b1;
    west_rate = 100;
    west_budget = 8;
    for (int i = 0; i < 4; i++) send_realistic(i, 2, "held chain");
    core_cycles(150);
    east_hold = 1'b0;
    check_west_credit("held chain");

    // A local word takes the merge register only with a credit to spare. Otherwise it could wait there for credit
    // with a west word behind it.
    note("chain", "east credit returned one to four at a time to waiting local words, then a west word: west first");
    east_hold = 1'b1;
    west_budget = 0;
    for (int i = 0; i < 14; i++) send_realistic(i % 4, 1, "local words under trickled credit");
    core_cycles(300);
    for (int grant = 1; grant <= 4; grant++) begin
      east_grant = grant;
      core_cycles(grant + 3);
      west_budget = 1;
      core_cycles(16);
    end
    east_hold = 1'b0;
    check_west_credit("trickled credit");

    note("chain", "east credit returned at random while west words stream in");
    east_rate = 30;
    west_rate = 60;
    west_budget = 150;
    for (int i = 0; i < 12; i++) send_realistic(i % 4, random.range(1, 4), "slow east", 15);
    while (spectrum_queue.size() > 0) @(posedge core_clk);
    check_west_credit("slow east");
    east_rate = 100;
    west_enable = 1'b0;
    note("chain", $sformatf("west words that met an empty buffer: %0d took 3 cycles, %0d took 4, %0d longer",
                            west_latency[3], west_latency[4], west_latency[5]));

    note("chain", "timestamps forwarded in exactly three cycles: single, five in a row, then spread out");
    strobe_request = 1'b1;
    core_cycles(10);
    for (int i = 0; i < 5; i++) begin
      strobe_request = 1'b1;
      @(posedge core_clk);
    end
    core_cycles(10);
    for (int i = 0; i < 6; i++) begin
      strobe_request = 1'b1;
      core_cycles(random.range(2, 9));
    end
    core_cycles(10);

    note("chain", "lines of four and three points, each strobe exactly 32 cycles ahead of its line");
    for (int line = 0; line < 4; line++)
      for (int point = 0; point < 4; point++) send_realistic(point, random.range(1, 3), $sformatf("line %0d", line));
    for (int line = 0; line < 3; line++)
      for (int point = 0; point < 3; point++) send_realistic(point, random.range(1, 3), $sformatf("short line %0d", line));
    wait_drain("lines");

    note("chain", "point numbers wrap at 512");
    set_config(POINT_BASE, 510);
    for (int point = 0; point < 4; point++) send_realistic(point, 2, "wrapped point number");
    wait_drain("wrap");
    read_register(STATUS, value);
    check_west_credit("chain");
  endtask

  // CORE RESET
  int staged_okay = 0;
  int staged_error = 0;

  task automatic core_reset_after(realtime start, int cycles);
    while ($realtime < start) @(negedge core_clk);
    core_cycles(cycles);
    pulse_core_reset(CORE_RESET_CYCLES);
  endtask

  task automatic traffic_check(int point, string what);
    send_realistic(point, random.range(1, 4), what);
    wait_drain(what);
  endtask

  task automatic test_core_reset();
    int points [$];
    int unity [$];
    logic [31:0] value;
    int response;
    bit [255:0] word;
    realtime start;
    realtime duration;
    int sweep;
    int address;
    bit aborted;
    pke_spectrum spectrum;
    points = '{0, 1, 2, 3};
    unity = '{40};
    start_up(points, unity);
    configure(16'h0700, 16'h0200, 8'h50, 9'h140);

    note("core_reset", "core reset in mid-traffic with spec_valid held high, west words in flight");
    west_enable = 1'b1;
    west_rate = 30;
    west_budget = 60;
    for (int i = 0; i < 14; i++) send_realistic(i % 4, random.range(1, 4), "around a core reset");
    core_cycles(random.range(60, 75));
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        fabric_cycles(4);
        read_register(STATUS, value);
        if (value[8] !== 1'b0) fail("STATUS.READY reads 1 during the core reset");
        write_register(FLOOR, 16'h0240);
      end
    join

    note("core_reset", "a register write, a read and a staged command in the first fabric cycle after the core reset");
    write_register(START_THRESHOLD, 16'h0680);
    expect_register(START_THRESHOLD, 16'h0680, "START_THRESHOLD right after the core reset");
    ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | (32'(4 * 1) << 8) | 32'd1, value, response);
    if (response != ERROR) fail("a staged write right after the core reset did not answer ERROR");
    wait_ready("the core reset in mid-traffic");
    wait_drain("core reset in mid-traffic");
    west_enable = 1'b0;
    check_west_credit("core reset in mid-traffic");
    traffic_check(1, "after the core reset");

    note("core_reset", "a core reset in each cycle of a staged write of an unchanged word: ERROR, never a late OKAY");
    address = 4 * 1 + 2;
    word = model.calibration_word(5, address);
    load_mem_data(word, 8, aborted);
    start = $realtime;
    ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | (32'(address) << 8) | 32'd5, value, response);
    duration = ahb_done_time - start;
    sweep = int'(duration / (core_period_ns * 1ns)) + 6;
    note("core_reset", $sformatf("a staged write takes %0d core cycles unhindered, swept over %0d",
                                 int'(duration / (core_period_ns * 1ns)), sweep));
    for (int delay = 0; delay < sweep; delay++) begin
      fork
        begin
          start = $realtime;
          ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | (32'(address) << 8) | 32'd5, value, response);
        end
        core_reset_after($realtime + 1ps, delay);
      join
      if (response == OKAY) begin
        staged_okay++;
        if (ahb_done_time > core_reset_time + 7 * FABRIC_PERIOD_PS * 1ps)
          fail($sformatf("staged write answered OKAY %0.1f ns after the core reset", (ahb_done_time - core_reset_time) / 1ns));
      end else begin
        staged_error++;
      end
      wait_ready("a core reset during a staged write");
      memory_check(5, address, "the word after a core reset during its write");
      traffic_check(1, $sformatf("after a core reset %0d cycles into a staged write", delay));
    end
    note("core_reset", $sformatf("%0d staged writes answered OKAY, %0d ERROR", staged_okay, staged_error));
    if (staged_error == 0) fail("no staged write answered ERROR under a core reset");

    note("core_reset", "a core reset in each cycle of a configuration update, then the core uses the register");
    start = $realtime;
    write_register(START_THRESHOLD, 16'h0600);
    wait_config("a START_THRESHOLD write");
    duration = $realtime - start;
    sweep = int'(duration / (core_period_ns * 1ns)) + 6;
    note("core_reset", $sformatf("a configuration update takes up to %0d core cycles, swept over %0d",
                                 int'(duration / (core_period_ns * 1ns)), sweep));
    for (int delay = 0; delay < sweep; delay++) begin
      fork
        write_register(START_THRESHOLD, delay % 2 == 0 ? 16'h0900 : 16'h0600);
        core_reset_after($realtime + 1ps, delay);
      join
      wait_ready("a core reset during a configuration update");
      spectrum = single(40, 100, 2000);
      send(spectrum, $sformatf("START_THRESHOLD after a core reset %0d cycles into its update", delay));
      wait_drain("configuration update");
    end
    traffic_check(2, "after the sweeps");
    check_west_credit("core reset");
  endtask

  // FABRIC RESET
  task automatic check_reset_registers(string what);
    expect_register(FLOOR, 32'h0000_0100, {"FLOOR ", what});
    expect_register(FRACTION, 32'h0000_0080, {"FRACTION ", what});
    expect_register(POINT_BASE, 32'h0, {"POINT_BASE ", what});
    expect_register(IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", what});
    expect_register(MEM_COMMAND, 32'h0, {"MEM_COMMAND ", what});
    for (int i = 0; i < 8; i++) expect_register(MEM_DATA + 12'(4 * i), 32'h0, {"MEM_DATA ", what});
  endtask

  task automatic fabric_reset_after(realtime start, int cycles);
    while ($realtime < start) @(negedge fabric_clk);
    fabric_cycles(cycles);
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
  endtask

  task automatic test_fabric_reset();
    int points [$];
    int unity [$];
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    bit [255:0] word;
    realtime start;
    realtime duration;
    int sweep;
    int address;
    int targets [$];
    bit sweep_done;
    bit aborted;
    pke_spectrum spectrum;
    points = '{0, 1, 2, 3};
    unity = '{40};
    start_up(points, unity);
    configure(16'h0700, 16'h0200, 8'h50, 9'h140);
    write_register(IRQ_ENABLE, 32'h7);
    stray_beat(40);
    wait_drain("stray");
    expect_status(0, 1'b1, "FRAMING before the fabric reset");

    note("fabric_reset", "fabric reset in mid-traffic: registers, staging words, STATUS and irq back to reset values");
    west_enable = 1'b1;
    west_rate = 20;
    west_budget = 60;
    fork
      for (int i = 0; i < 20; i++) begin
        throttle();
        send_realistic(i % 4, random.range(1, 4), "around a fabric reset", 10);
      end
      begin
        core_cycles(100);
        pulse_fabric_reset(FABRIC_RESET_CYCLES);
        note("fabric_reset", "a write and a read in the first fabric cycle after the reset");
        ahb_access(1'b1, START_THRESHOLD, 32'h0000_0300, unused, response, 3'd2, NONSEQ, 1'b1, 1'b1);
        if (response != OKAY) fail("the write in the first cycle after the fabric reset did not answer OKAY");
        else shadow_write(START_THRESHOLD, 32'h0000_0300);
        expect_register(ID, 32'h504B_0001, "ID right after the fabric reset");
        expect_register(START_THRESHOLD, 32'h0000_0300, "START_THRESHOLD written in the first cycle");
        if (irq !== 1'b0) fail("irq is high after the fabric reset");
        read_register(STATUS, value);
        check_reset_registers("after the fabric reset");
        wait_ready("the fabric reset");
      end
    join
    wait_drain("fabric reset in mid-traffic");

    note("fabric_reset", "a read and then a write in the first fabric cycle after the reset");
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    ahb_access(1'b0, FRACTION, 32'h0, value, response, 3'd2, NONSEQ, 1'b1, 1'b1);
    if (response != OKAY || value !== 32'h0000_0080) fail($sformatf("the read in the first cycle gave %h", value));
    write_register(FLOOR, 32'h0000_0180);
    expect_register(FLOOR, 32'h0000_0180, "FLOOR written in the second cycle");
    wait_ready("the second fabric reset");
    traffic_check(0, "after the second fabric reset");

    // The slave waits until it sees the core's state again, so the running core must not be refused.
    note("fabric_reset", "a staged read in the first fabric cycle after the reset, with the core running");
    targets = '{0, 3, 6, 8, 9};
    foreach (targets[i]) begin
      pulse_fabric_reset(FABRIC_RESET_CYCLES);
      address = targets[i] < 8 ? 4 * i + 1 : (targets[i] == 8 ? 8 * 1 + 3 : 8 * (40 - 32) + 5);
      first_cycle_staged_read(targets[i], address);
      wait_ready("a staged read after the fabric reset");
    end

    note("fabric_reset", "a fabric reset in each cycle of a staged write of a word in use");
    address = 0;
    word = model.calibration_word(0, address);
    load_mem_data(word, 8, aborted);
    start = $realtime;
    ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | (32'(address) << 8), value, response);
    duration = ahb_done_time - start;
    sweep = int'(duration / (FABRIC_PERIOD_PS * 1ps)) + 3;
    note("fabric_reset", $sformatf("a staged write takes %0d fabric cycles unhindered, swept over %0d",
                                   int'(duration / (FABRIC_PERIOD_PS * 1ps)), sweep));
    for (int delay = 0; delay < sweep; delay++) begin
      load_mem_data(word, 8, aborted);
      for (int i = 0; i < 3; i++) send_realistic(i, random.range(1, 3), "under fabric resets");
      fork
        ahb_access(1'b1, MEM_COMMAND, 32'h8000_0000 | (32'(address) << 8), value, response);
        fabric_reset_after($realtime + 1ps, delay);
      join
      wait_ready("a fabric reset during a staged write");
      memory_check(0, address, "macro 0 after a fabric reset during a staged write");
      wait_drain("fabric reset during a staged write");
    end

    // The mapper takes the bank of a staged access some cycles after the crossing has taken the command, and later
    // still when a peak of the same bank needs the macro, while the fabric reset clears the command registers.
    // Starts one fabric cycle apart move the reset over the phases of the core clock, and four peaks a spectrum
    // keep the macro busy.
    note("fabric_reset", "a fabric reset in each cycle of a staged coefficient write under peak traffic, other macros unchanged");
    address = 8 * (40 - 32) + 5;
    memory_write(8, address, {128'd0, random.word128()});
    memory_write(0, address, {random.word128(), random.word128()});
    word = {128'd0, model.coefficient_word(1, address)};
    sweep_done = 1'b0;
    fork
      while (!sweep_done) begin
        throttle(2);
        spectrum = flat(40, 30);
        for (int k = 0; k < 4; k++)
          spectrum.raw[LANES * (4 * k + random.range(0, 3)) + random.range(2, 13)] = 12'(random.range(400, 900));
        send(spectrum, "peaks under fabric resets");
      end
      begin
        for (int phase = 0; phase < 8; phase++)
          for (int delay = 0; delay < 6; delay++) begin
            load_mem_data(word, 4, aborted);
            fabric_cycles(phase);
            fork
              ahb_access(1'b1, MEM_COMMAND, 32'h8000_0009 | (32'(address) << 8), value, response);
              fabric_reset_after($realtime + 1ps, delay);
            join
            wait_ready("a fabric reset during a staged coefficient write");
            memory_check(8, address, "coefficient macro 0 beside a write under a fabric reset");
            memory_check(0, address, "calibration macro 0 beside a write under a fabric reset");
          end
        sweep_done = 1'b1;
      end
    join
    wait_drain("fabric resets during staged coefficient writes");
    memory_check(9, address, "coefficient macro 1 after fabric resets during its writes");

    note("fabric_reset", "a fabric reset in each cycle of a configuration update, then the core uses the reset value");
    start = $realtime;
    write_register(START_THRESHOLD, 16'h0600);
    wait_config("a START_THRESHOLD write");
    duration = $realtime - start;
    sweep = int'(duration / (FABRIC_PERIOD_PS * 1ps)) + 3;
    for (int delay = 0; delay < sweep; delay++) begin
      fork
        write_register(START_THRESHOLD, 16'h0600);
        fabric_reset_after($realtime + 1ps, delay);
      join
      wait_ready("a fabric reset during a configuration update");
      spectrum = single(40, 100, 1200);
      send(spectrum, $sformatf("START_THRESHOLD after a fabric reset %0d cycles into its update", delay));
      wait_drain("configuration update under a fabric reset");
    end
    west_enable = 1'b0;
    traffic_check(3, "after the sweeps");
    check_west_credit("fabric reset");
  endtask

  task automatic first_cycle_staged_read(int target, int address);
    logic [31:0] command;
    logic [31:0] value;
    bit [255:0] word;
    bit [255:0] expected;
    int response;
    command = (32'(address) << 8) | 32'(target);
    ahb_access(1'b1, MEM_COMMAND, command, value, response, 3'd2, NONSEQ, 1'b1, 1'b1);
    if (response != OKAY) begin
      fail($sformatf("staged read of target %0d in the first cycle after the fabric reset answered %s", target,
                     response == ERROR ? "ERROR" : "nothing"));
      return;
    end
    shadow_write(MEM_COMMAND, command);
    for (int i = 0; i < 8; i++) begin
      read_register(MEM_DATA + 12'(4 * i), value);
      word[32*i +: 32] = value;
      reg_mem_data[i] = value;
    end
    expected = target < 8 ? model.calibration_word(target, address) : {128'd0, model.coefficient_word(target - 8, address)};
    if (word !== expected)
      fail($sformatf("staged read in the first cycle after the fabric reset: target %0d address %0d reads %h, expected %h",
                     target, address, word, expected));
  endtask

  // BOTH RESETS
  task automatic first_accesses_after_fabric_reset(int iteration);
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, FRACTION, 32'(8'h60 + iteration), unused, response, 3'd2, NONSEQ, 1'b1, 1'b1);
    if (response != OKAY) fail("the write in the first cycle after the fabric reset did not answer OKAY");
    else shadow_write(FRACTION, 32'(8'h60 + iteration));
    expect_register(FRACTION, 32'(8'h60 + iteration), "FRACTION written in the first cycle after the fabric reset");
  endtask

  task automatic test_resets();
    int points [$];
    int unity [$];
    int kind;
    int offset;
    string kinds [5];
    logic [31:0] value;
    points = '{0, 1};
    unity = '{40};
    kinds = '{"core reset alone", "fabric reset alone", "both resets together", "fabric reset inside the core reset",
              "core reset inside the fabric reset"};
    start_up(points, unity);
    configure(16'h0700, 16'h0200, 8'h50, 9'h140);
    west_enable = 1'b1;
    west_rate = 20;
    for (int iteration = 0; iteration < 10; iteration++) begin
      kind = iteration < 5 ? iteration : random.range(0, 4);
      note("resets", $sformatf("%s at the minimum length in mid-traffic, then traffic", kinds[kind]));
      west_budget = 30;
      for (int i = 0; i < 6; i++) send_realistic(i % 2, random.range(1, 4), kinds[kind], 15);
      if (random.chance(30)) send(single(40, random.range(20, 230), 3000), kinds[kind]);
      core_cycles(random.range(20, 120));
      case (kind)
        0: begin
          pulse_core_reset(CORE_RESET_CYCLES);
          write_register(POINT_BASE, 32'(iteration));
          expect_register(POINT_BASE, 32'(iteration), "POINT_BASE right after the core reset");
        end
        1: begin
          pulse_fabric_reset(FABRIC_RESET_CYCLES);
          first_accesses_after_fabric_reset(iteration);
        end
        2: fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            pulse_fabric_reset(FABRIC_RESET_CYCLES);
            first_accesses_after_fabric_reset(iteration);
          end
        join
        3: fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            fabric_cycles(random.range(0, 2));
            pulse_fabric_reset(FABRIC_RESET_CYCLES);
            first_accesses_after_fabric_reset(iteration);
          end
        join
        default: fork
          begin
            core_cycles(random.range(0, 6));
            pulse_core_reset(CORE_RESET_CYCLES);
          end
          begin
            pulse_fabric_reset(FABRIC_RESET_CYCLES);
            first_accesses_after_fabric_reset(iteration);
          end
        join
      endcase
      wait_ready(kinds[kind]);
      wait_drain(kinds[kind]);
      core_cycles(4);
      check_west_credit(kinds[kind]);
    end
    west_enable = 1'b0;
    traffic_check(1, "after the resets");
  endtask

  // MIXED
  task automatic test_mixed();
    int points [$];
    int unity [$];
    pke_spectrum spectrum;
    int choice;
    points = '{0, 1, 2};
    unity = '{40, 44};
    start_up(points, unity);
    configure(16'h0500, 16'h0180, 8'h70, 9'd77);
    note("mixed", "random spectra, hand-made cases, stalls, cuts, west words, slow east credit and register traffic");
    west_enable = 1'b1;
    west_rate = 15;
    west_budget = 1000;
    east_rate = 70;
    fork
      for (int i = 0; i < 60; i++) begin
        throttle();
        choice = random.range(0, 9);
        case (choice)
          0: begin
            spectrum = flat(random.chance(50) ? 40 : 44, 30);
            for (int k = 0; k < random.range(1, 7); k++) random.add_peak(spectrum, random.range(1, 254), random.range(800, 9000));
            spectrum.beats = random.chance(20) ? random.range(1, 15) : BEATS;
            send(spectrum, "random peaks");
          end
          1: stray_beat(random.range(0, 63));
          2: begin
            spectrum = random.realistic_spectrum(desired, random.range(0, 2), random.range(1, 5));
            foreach (spectrum.stall[b]) spectrum.stall[b] = random.chance(30) ? random.range(1, 3) : 0;
            send(spectrum, "realistic with stalls");
          end
          default: send_realistic(random.range(0, 2), random.range(1, 4), "realistic");
        endcase
      end
      begin
        core_cycles(80);
        set_config(START_THRESHOLD, 16'h0700);
        core_cycles(100);
        random.realistic_calibration(desired, 1);
        load_point(1);
        memory_check(9, 8 * (40 - 32) + 2, "coefficients during mixed traffic");
        set_config(FRACTION, 8'h40);
        east_hold = 1'b1;
        core_cycles(120);
        east_hold = 1'b0;
        set_config(POINT_BASE, 9'd400);
      end
    join
    send_realistic(0, 2, "last");
    wait_drain("mixed");
    west_enable = 1'b0;
    core_cycles(4);
    check_west_credit("mixed");
  endtask

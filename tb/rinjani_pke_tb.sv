module rinjani_pke_tb;

  import pke_model::*;
  import pke_stimulus::*;

  // SETTINGS
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHAIN_CREDITS = 8;
  localparam int RESERVED_WORDS = 8;
  localparam int STATUS_DELAY = 16;          // fabric cycles from a core event to STATUS
  localparam int CONFIG_DELAY = 20;          // fabric cycles from a register write to the core
  localparam int FABRIC_PERIOD_PS = 2500;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] START_THRESHOLD = 12'h004;
  localparam logic [11:0] FLOOR = 12'h008;
  localparam logic [11:0] FRACTION = 12'h00C;
  localparam logic [11:0] POINT_BASE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] MEM_COMMAND = 12'h020;
  localparam logic [11:0] MEM_DATA = 12'h040;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.7407;
  int core_high_ps = 370;
  int core_low_ps = 371;
  real watchdog_us = 300.0;

  pke_reference model;
  pke_reference desired;
  pke_stimulus random;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic spec_valid = 1'b0;
  logic spec_first = 1'b0;
  logic [5:0] spec_point = '0;
  logic [191:0] spec_data = '0;
  wire spec_ready;
  logic chain_in_valid = 1'b0;
  logic [127:0] chain_in_data = '0;
  wire chain_in_credit;
  wire chain_out_valid;
  wire [127:0] chain_out_data;
  logic chain_out_credit = 1'b0;
  logic [31:0] ts_in = '0;
  logic ts_in_strobe = 1'b0;
  wire [31:0] ts_out;
  wire ts_out_strobe;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  // A single slave on the bus, so its own HREADYOUT is the bus HREADY.
  assign ahb_hready = ahb_hreadyout;

  rinjani_pke dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .spec_valid       (spec_valid),
    .spec_ready       (spec_ready),
    .spec_first       (spec_first),
    .spec_point       (spec_point),
    .spec_data        (spec_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (chain_out_credit),
    .ts_in            (ts_in),
    .ts_in_strobe     (ts_in_strobe),
    .ts_out           (ts_out),
    .ts_out_strobe    (ts_out_strobe),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq)
  );

  // REPORTING
  longint core_cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int west_words_checked = 0;
  int strobes_checked = 0;
  int west_latency [6] = '{0, 0, 0, 0, 0, 0};

  function automatic string decode(bit [127:0] word);
    return $sformatf("sat %0d ovf %0d cut %0d tag %h point %0d valid %b d3 %0d d2 %0d d1 %0d d0 %0d",
                     word[127], word[126], word[125], word[124:109], word[108:100], word[99:96],
                     signed'(word[95:72]), signed'(word[71:48]), signed'(word[47:24]), signed'(word[23:0]));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string name, string text);
    $display("CASE %s: %s", name, text);
  endfunction

  // CORE DOMAIN STATE
  bit core_seen_reset = 1'b0;
  int core_low_edges = 0;
  bit core_was_high = 1'b0;    // the reset port at the last edge
  bit core_active = 1'b0;      // the core leaves reset one edge after the port
  longint core_release_cycle = -1000;
  realtime core_reset_time = -1.0e9;
  int core_resets = 0;

  // expected words and west words in flight
  pke_expectation local_queue [$];
  bit [127:0] west_data [$];
  longint west_arrival [$];
  bit west_met_empty [$];
  longint west_zero_mark [$];
  longint west_low_mark [$];

  int inflight [POINTS];
  bit point_locked [POINTS];
  int reserved = 0;
  int west_credit = CHAIN_CREDITS;
  int east_credit = CHAIN_CREDITS;   // credits the block holds for the east side
  longint zero_credit_edges = 0;
  longint low_credit_edges = 0;
  int east_returns = 0;

  // open spectrum at the input
  bit open = 1'b0;
  int open_beats = 0;
  pke_spectrum open_spectrum;
  pke_config_t open_options [$];
  int open_tag = 0;
  longint open_cycle = 0;

  // line timestamp
  bit ts_pipe_strobe [4];
  logic [31:0] ts_pipe_value [4];
  logic [31:0] ts_latest = '0;
  longint ts_latest_cycle = -1000000;
  int line_tag = 0;

  // workload measurement
  bit measure = 1'b0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_beat_time = 0;
  realtime last_beat_time = 0;
  int measured_spectra = 0;

  // status events seen at the core ports
  realtime event_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
  realtime clear_time [3] = '{0.0, 0.0, 0.0};
  realtime irq_enable_time = 0.0;

  // CONFIGURATION IN FORCE
  // The registers as software set them, and each value that the core may hold for a register.
  int reg_start = 16'h0400;
  int reg_floor = 16'h0100;
  int reg_fraction = 8'h80;
  int reg_base = 0;
  int reg_irq_enable = 0;
  logic [31:0] reg_mem_command = '0;
  logic [31:0] reg_mem_data [8] = '{default: '0};
  int start_options [$] = '{16'h0400};
  int floor_options [$] = '{16'h0100};
  int fraction_options [$] = '{8'h80};
  int base_options [$] = '{0};
  realtime config_event_time = 0.0;

  function automatic void add_option(ref int options [$], input int value);
    foreach (options[i]) if (options[i] == value) return;
    options.push_back(value);
  endfunction

  function automatic void commit_config();
    start_options = '{reg_start};
    floor_options = '{reg_floor};
    fraction_options = '{reg_fraction};
    base_options = '{reg_base};
  endfunction

  function automatic void config_options(ref pke_config_t options [$]);
    pke_config_t value;
    options.delete();
    foreach (start_options[a])
      foreach (floor_options[b])
        foreach (fraction_options[c])
          foreach (base_options[d]) begin
            value.start_threshold = 16'(start_options[a]);
            value.threshold_floor = 16'(floor_options[b]);
            value.fraction = 8'(fraction_options[c]);
            value.point_base = 9'(base_options[d]);
            options.push_back(value);
          end
  endfunction

  // SPECTRUM DRIVER
  pke_spectrum spectrum_queue [$];
  pke_spectrum driver_current;
  int driver_beat = 0;
  int driver_stall = 0;
  bit strobe_request = 1'b0;
  bit strobe_active = 1'b0;

  // west and east neighbours
  bit west_enable = 1'b0;
  int west_rate = 0;
  int west_budget = 0;
  bit east_hold = 1'b0;
  int east_rate = 100;
  int east_grant = 0;         // credits returned one a cycle while the east side holds

  function automatic void enqueue(pke_spectrum spectrum);
    if (spectrum.point == 0 && !spectrum.stray) spectrum.line_start = 1;
    spectrum_queue.push_back(spectrum);
  endfunction

  function automatic bit driver_idle();
    return driver_current == null && spectrum_queue.size() == 0;
  endfunction

  function automatic void drive_spectrum();
    spec_valid = 1'b0;
    spec_first = random.next() % 2;
    spec_point = 6'(random.next());
    spec_data = {random.word128(), random.next(), random.next()};
    if (driver_current == null && spectrum_queue.size() > 0) begin
      driver_current = spectrum_queue.pop_front();
      driver_beat = 0;
      driver_stall = driver_current.stall[0];

      // The strobe goes out two spectra ahead of a line, which at full rate is the least lead allowed.
      if (driver_current.line_start) begin
        strobe_request = 1'b1;
        driver_current.line_start = 0;
      end else if (spectrum_queue.size() >= 2 && spectrum_queue[1].line_start) begin
        strobe_request = 1'b1;
        spectrum_queue[1].line_start = 0;
      end
    end
    if (driver_current == null) return;

    if (driver_stall > 0) begin
      driver_stall--;
      return;
    end
    if (driver_beat == 0 && !driver_current.stray) begin
      if (point_locked[driver_current.point]) return;
      if (driver_current.point == 0 && (strobe_request || strobe_active || core_cycle - ts_latest_cycle < 31)) return;
    end
    spec_valid = 1'b1;
    spec_first = driver_beat == 0 && !driver_current.stray;
    if (driver_beat == 0) spec_point = 6'(driver_current.point);
    spec_data = driver_current.beat_data(driver_beat);
  endfunction

  function automatic void advance_driver();
    driver_beat++;
    if (driver_current.stray || driver_beat >= driver_current.beats) driver_current = null;
    else driver_stall = driver_current.stall[driver_beat];
  endfunction

  function automatic void drive_neighbours();
    chain_in_valid = 1'b0;
    chain_in_data = random.word128();
    if (west_enable && core_rst_n && core_was_high && west_credit > 0 && west_budget > 0 && random.chance(west_rate)) begin
      chain_in_valid = 1'b1;
      chain_in_data[127:126] = 2'b00;
      west_budget--;
    end

    chain_out_credit = 1'b0;
    if (core_rst_n && core_was_high && east_returns > 0 && east_hold && east_grant > 0) begin
      chain_out_credit = 1'b1;
      east_returns--;
      east_grant--;
    end else if (core_rst_n && core_was_high && east_returns > 0 && !east_hold && random.chance(east_rate)) begin
      chain_out_credit = 1'b1;
      east_returns--;
    end

    ts_in_strobe = 1'b0;
    ts_in = random.next();
    strobe_active = 1'b0;
    if (strobe_request && core_rst_n && core_was_high) begin
      ts_in_strobe = 1'b1;
      ts_in = random.next();
      strobe_request = 1'b0;
      strobe_active = 1'b1;
    end
  endfunction

  always @(negedge core_clk) begin
    if (random != null) begin
      drive_spectrum();
      drive_neighbours();
    end
  end

  // CORE RESET
  // Every link of the row leaves reset together, so the neighbours drop their words and hold full credit.
  function automatic void core_reset_state();
    local_queue.delete();
    west_data.delete();
    west_arrival.delete();
    west_met_empty.delete();
    west_zero_mark.delete();
    west_low_mark.delete();
    foreach (inflight[p]) inflight[p] = 0;
    reserved = 0;
    west_credit = CHAIN_CREDITS;
    east_credit = CHAIN_CREDITS;
    east_returns = 0;
    open = 1'b0;
    foreach (ts_pipe_strobe[i]) ts_pipe_strobe[i] = 1'b0;
    ts_latest = '0;
    ts_latest_cycle = -1000000;
    line_tag = 0;
    commit_config();
    if (driver_current != null && driver_beat > 0) driver_current = null;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_core_known();
    if ($isunknown({spec_ready, chain_out_valid, chain_in_credit, ts_out_strobe}))
      fail($sformatf("unknown core control output: spec_ready %b chain_out_valid %b chain_in_credit %b ts_out_strobe %b",
                     spec_ready, chain_out_valid, chain_in_credit, ts_out_strobe));
  endfunction

  function automatic void check_core_in_reset();
    string cycle;
    cycle = $sformatf(" in cycle %0d of the core reset", core_low_edges);
    if (spec_ready !== 1'b0) fail({"spec_ready is not low", cycle});
    if (chain_out_valid !== 1'b0) fail({"chain_out_valid is not low", cycle});
    if (chain_in_credit !== 1'b0) fail({"chain_in_credit is not low", cycle});
    if (ts_out_strobe !== 1'b0) fail({"ts_out_strobe is not low", cycle});

    // The reset clears the result chain and the timestamp stages, and both ports come straight from their last
    // registers.
    if (chain_out_data !== '0) fail($sformatf("chain_out_data is %h, not 0,%s", chain_out_data, cycle));
    if (ts_out !== '0) fail($sformatf("ts_out is %h, not 0,%s", ts_out, cycle));
  endfunction

  // RESULT CHAIN MONITOR
  function automatic void report_word(string what, bit [127:0] word, pke_expectation expected);
    string text;
    text = $sformatf("%s: got %h (%s)", what, word, decode(word));
    if (expected != null) begin
      text = {text, $sformatf(" for point %0d (%s, beat 0 at cycle %0d, model: %s)", expected.point, expected.label,
                              expected.beat0_cycle, expected.result != null ? expected.result.describe() : "cut")};
      foreach (expected.words[i]) text = {text, $sformatf(" expected %h (%s)", expected.words[i], decode(expected.words[i]))};
    end
    fail(text);
  endfunction

  function automatic void local_departure(pke_expectation expected);
    inflight[expected.point]--;
    reserved--;
    words_checked++;
    if (chain_out_data[126]) event_time[1] = $realtime;
    if (chain_out_data[127]) event_time[2] = $realtime;
    if (west_arrival.size() > 0 && west_arrival[0] <= core_cycle - 6)
      fail($sformatf("a local word left while the west word of cycle %0d waited", west_arrival[0]));
  endfunction

  function automatic void monitor_chain_out();
    int latency;
    pke_expectation expected;
    if (chain_out_valid === 1'b1) begin
      if (east_credit <= 0) fail("a word left on chain_out without credit");
      east_credit--;
      east_returns++;
      if ($isunknown(chain_out_data)) fail($sformatf("chain_out_data unknown: %h", chain_out_data));

      // A word that met an empty buffer takes three cycles, four at most while a credit was held.
      if (west_data.size() > 0 && chain_out_data === west_data[0]) begin
        latency = int'(core_cycle - west_arrival[0] - 1);
        if (west_met_empty[0] && zero_credit_edges == west_zero_mark[0] && latency > 4)
          fail($sformatf("west word %h took %0d cycles with credit held", west_data[0], latency));
        if (west_met_empty[0] && low_credit_edges == west_low_mark[0] && latency != 3)
          fail($sformatf("west word %h met an empty buffer and took %0d cycles, not 3", west_data[0], latency));
        if (west_met_empty[0]) west_latency[latency > 5 ? 5 : latency]++;
        pop_west();
        west_words_checked++;
      end else if (local_queue.size() > 0 && local_queue[0].allows(chain_out_data)) begin
        expected = local_queue.pop_front();
        local_departure(expected);
      end else begin
        resynchronize();
      end
    end
    if (chain_out_credit) east_credit++;
    if (east_credit > CHAIN_CREDITS) fail("bench returned more east credit than it holds slots");
    if (east_credit == 0) zero_credit_edges++;
    if (east_credit <= 1) low_credit_edges++;
  endfunction

  // After a word that matches no queue head, skip to a later west or local word it matches, reporting each word
  // passed over as lost, so that one fault does not hide the rest of the run.
  function automatic void resynchronize();
    pke_expectation expected;
    int west_index;
    int local_index;
    west_index = -1;
    local_index = -1;
    foreach (west_data[i]) if (west_index < 0 && chain_out_data === west_data[i]) west_index = i;
    foreach (local_queue[i]) if (local_index < 0 && local_queue[i].allows(chain_out_data)) local_index = i;
    if (west_index > 0) begin
      for (int i = 0; i < west_index; i++) begin
        fail($sformatf("west word %h of cycle %0d never left on chain_out", west_data[0], west_arrival[0]));
        pop_west();
      end
      pop_west();
    end else if (local_index > 0) begin
      for (int i = 0; i < local_index; i++) begin
        expected = local_queue.pop_front();
        report_word("local word missing on chain_out, next word", chain_out_data, expected);
        local_departure(expected);
      end
      local_departure(local_queue.pop_front());
    end else begin
      expected = local_queue.size() > 0 ? local_queue[0] : null;
      report_word("word mismatch on chain_out", chain_out_data, expected);
      if (west_data.size() > 0) $display("  west word waiting: %h since cycle %0d", west_data[0], west_arrival[0]);
      if (expected != null) local_departure(local_queue.pop_front());
      else if (west_data.size() > 0) pop_west();
    end
  endfunction

  function automatic void pop_west();
    west_data.pop_front();
    west_arrival.pop_front();
    west_met_empty.pop_front();
    west_zero_mark.pop_front();
    west_low_mark.pop_front();
  endfunction

  function automatic void monitor_chain_in();
    if (chain_in_valid && core_active) begin
      if (west_credit <= 0) fail("bench sent a west word without credit");
      west_credit--;
      west_met_empty.push_back(west_data.size() == 0);
      west_data.push_back(chain_in_data);
      west_arrival.push_back(core_cycle);
      west_zero_mark.push_back(zero_credit_edges);
      west_low_mark.push_back(low_credit_edges);
    end
    if (chain_in_credit === 1'b1) begin
      west_credit++;
      if (west_credit > CHAIN_CREDITS) fail("chain_in_credit pulsed for a slot that was never filled");
    end
  endfunction

  // SPECTRUM MONITOR
  function automatic void expect_word(pke_spectrum spectrum, bit cut);
    pke_expectation expected;
    pke_result result;
    expected = new();
    expected.point = spectrum.point;
    expected.beat0_cycle = open_cycle;
    expected.label = spectrum.label;
    foreach (open_options[i]) begin
      if (cut) begin
        expected.add(model.cut_word(spectrum.point, open_options[i], open_tag));
      end else begin
        result = model.evaluate(spectrum, open_options[i], open_tag);
        if (model.uses_unloaded(spectrum, result))
          fail($sformatf("bench error: point %0d uses memory words that were never loaded", spectrum.point));
        expected.add(result.word);
        expected.result = result;
      end
    end
    local_queue.push_back(expected);
  endfunction

  function automatic void monitor_spectrum();
    bit transfer;
    string label;
    transfer = spec_valid && spec_ready === 1'b1;
    if (spec_ready === 1'b1 && core_cycle - core_release_cycle < 4)
      fail("spec_ready rose before the core could hold its configuration");
    if (!transfer) return;

    if (spec_first && driver_current != null) label = driver_current.label;
    if (driver_current != null) advance_driver();
    if (measure) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = core_cycle;
        first_beat_time = $realtime;
      end
      last_beat_cycle = core_cycle;
      last_beat_time = $realtime;
    end

    if (spec_first) begin
      if (open) begin
        expect_word(open_spectrum, 1'b1);
        event_time[0] = $realtime;
      end
      if (reserved >= RESERVED_WORDS) fail("beat 0 taken while eight point words were reserved");
      reserved++;
      if (measure) measured_spectra++;
      open = 1'b1;
      open_beats = 1;
      open_cycle = core_cycle;
      open_spectrum = new(int'(spec_point));
      open_spectrum.label = label;
      inflight[spec_point]++;
      config_options(open_options);
      if (spec_point == 0) begin
        if (core_cycle - ts_latest_cycle < 32)
          fail($sformatf("bench error: point 0 starts %0d cycles after a strobe", core_cycle - ts_latest_cycle));
        line_tag = int'(ts_latest[15:0]);
      end
      open_tag = line_tag;
      for (int k = 0; k < LANES; k++) open_spectrum.raw[k] = spec_data[12*k +: 12];
    end else if (!open) begin
      event_time[0] = $realtime;
    end else begin
      for (int k = 0; k < LANES; k++) open_spectrum.raw[LANES*open_beats + k] = spec_data[12*k +: 12];
      open_beats++;
      if (open_beats == BEATS) begin
        expect_word(open_spectrum, 1'b0);
        open = 1'b0;
      end
    end
  endfunction

  // TIMESTAMP MONITOR
  function automatic void monitor_timestamp();
    if (ts_out_strobe !== ts_pipe_strobe[3])
      fail($sformatf("ts_out_strobe %b, expected %b", ts_out_strobe, ts_pipe_strobe[3]));
    else if (ts_pipe_strobe[3]) begin
      strobes_checked++;
      if (ts_out !== ts_pipe_value[3]) fail($sformatf("ts_out %h, expected %h", ts_out, ts_pipe_value[3]));
    end
    for (int i = 3; i > 0; i--) begin
      ts_pipe_strobe[i] = ts_pipe_strobe[i-1];
      ts_pipe_value[i] = ts_pipe_value[i-1];
    end
    ts_pipe_strobe[0] = ts_in_strobe && core_active;
    ts_pipe_value[0] = ts_in;
    if (ts_in_strobe && core_active) begin
      ts_latest = ts_in;
      ts_latest_cycle = core_cycle;
    end
  endfunction

  // The core registers its reset port, so its outputs are judged low from the second reset edge on, and it takes
  // inputs from the second edge after the port rises.
  always @(posedge core_clk) begin
    core_cycle++;
    core_active = core_rst_n === 1'b1 && core_was_high;
    core_was_high = core_rst_n === 1'b1;
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_reset_time = $realtime;
        core_resets++;
      end
      if (core_low_edges > 2 && core_seen_reset) check_core_in_reset();
      core_seen_reset = 1'b1;
      core_reset_state();
    end else begin
      if (core_low_edges > 0) core_release_cycle = core_cycle;
      core_low_edges = 0;
      if (core_seen_reset) begin
        check_core_known();
        monitor_chain_out();
        monitor_spectrum();
        monitor_chain_in();
        monitor_timestamp();
      end
    end
  end

  // FABRIC DOMAIN STATE
  bit fabric_seen_reset = 1'b0;
  int fabric_low_edges = 0;
  bit idle_data_phase = 1'b0;

  function automatic void fabric_reset_state();
    reg_start = 16'h0400;
    reg_floor = 16'h0100;
    reg_fraction = 8'h80;
    reg_base = 0;
    reg_irq_enable = 0;
    reg_mem_command = '0;
    foreach (reg_mem_data[i]) reg_mem_data[i] = '0;
    add_option(start_options, reg_start);
    add_option(floor_options, reg_floor);
    add_option(fraction_options, reg_fraction);
    add_option(base_options, reg_base);
    config_event_time = $realtime;
    foreach (clear_time[i]) clear_time[i] = $realtime;
    irq_enable_time = $realtime;
  endfunction

  // 0 or 1 where a STATUS event bit is certain at time now, else 2.
  function automatic int status_state(int bit_index, realtime now);
    realtime window;
    window = (STATUS_DELAY + 2) * FABRIC_PERIOD_PS * 1ps;
    if (event_time[bit_index] > clear_time[bit_index] && now >= event_time[bit_index] + window) return 1;
    if (event_time[bit_index] < clear_time[bit_index] - window && now >= clear_time[bit_index] + 2 * FABRIC_PERIOD_PS * 1ps)
      return 0;
    return 2;
  endfunction

  function automatic void check_irq();
    bit certain;
    bit expected;
    int state;
    if ($realtime < irq_enable_time + 2 * FABRIC_PERIOD_PS * 1ps) return;
    certain = 1'b1;
    expected = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (reg_irq_enable[i]) begin
        state = status_state(i, $realtime - FABRIC_PERIOD_PS * 1ps);
        if (state == 1) expected = 1'b1;
        if (state == 2) certain = 1'b0;
      end
    end
    if (expected && irq !== 1'b1) fail("irq is low although an enabled STATUS bit is set");
    if (!expected && certain && irq !== 1'b0) fail("irq is high although no enabled STATUS bit is set");
  endfunction

  // The master drives IDLE during the reset, and every IDLE, BUSY or unselected transfer answers OKAY at once.
  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_low_edges++;
      if (fabric_low_edges > 1 && fabric_seen_reset) begin
        if (irq !== 1'b0) fail("irq is not low during the fabric reset");
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("the bus is not ready with OKAY during the fabric reset");
      end
      fabric_seen_reset = 1'b1;
      idle_data_phase = 1'b1;
      fabric_reset_state();
    end else begin
      fabric_low_edges = 0;
      if (fabric_seen_reset) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
          fail($sformatf("unknown fabric output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
        if (idle_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("an IDLE transfer did not answer OKAY without wait state");
        check_irq();
      end
      idle_data_phase = ahb_hreadyout === 1'b1 && !(ahb_hsel && ahb_htrans[1]);
    end
  end

  // CLOCK WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // AHB MASTER
  int ahb_waits = 0;
  realtime ahb_done_time = 0.0;
  realtime ahb_address_time = 0.0;

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 12'(random.next());
    ahb_hwrite = random.next() % 2;
    ahb_hsize = 3'd2;
  endfunction

  // The bus protocol and the register checks run once, in a process of their own, and the tasks that the tests
  // call only post a request to it. The simulator inlines a task at every call, and each copy lengthened the build.
  localparam int BUS_ACCESS = 0;
  localparam int BUS_BURST = 1;
  localparam int BUS_WRITE = 2;
  localparam int BUS_READ = 3;
  localparam int BUS_EXPECT = 4;

  bit bus_pending = 1'b0;
  int bus_operation = BUS_ACCESS;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [2:0] request_size = 3'd2;
  logic [1:0] request_trans = NONSEQ;
  bit request_select = 1'b1;
  bit request_now = 1'b0;
  int request_response = OKAY;
  string request_what = "";
  logic [11:0] burst_addresses [$];
  logic [31:0] burst_values [$];
  logic [31:0] result_rdata = '0;
  int result_response = OKAY;

  // One transfer, then IDLE. The two-cycle ERROR response is checked here.
  task automatic serve_access();
    bit previous_error;
    if (!request_now) @(negedge fabric_clk);
    ahb_hsel = request_select;
    ahb_haddr = request_address;
    ahb_htrans = request_trans;
    ahb_hwrite = request_write;
    ahb_hsize = request_size;
    ahb_hburst = 3'(random.next());
    ahb_hprot = 4'(random.next());
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        result_response = ABORTED;
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
    end
    ahb_address_time = $realtime;

    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata = request_write ? request_wdata : 32'(random.next());
    ahb_waits = 0;
    previous_error = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        result_response = ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (previous_error)
        fail($sformatf("hresp high in a wait state at address %h that did not end in ERROR", request_address));
      previous_error = ahb_hresp === 1'b1;
      ahb_waits++;
    end
    result_rdata = ahb_hrdata;
    result_response = ahb_hresp === 1'b1 ? ERROR : OKAY;
    ahb_done_time = $realtime;
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail($sformatf("hresp unknown at address %h", request_address));
    if (result_response == ERROR && !previous_error)
      fail($sformatf("ERROR at address %h without its first cycle (hresp high, hreadyout low)", request_address));
    if (result_response == OKAY && previous_error)
      fail($sformatf("OKAY at address %h after a wait state with hresp high", request_address));
    if (result_response == OKAY && !request_write && $isunknown(result_rdata))
      fail($sformatf("hrdata unknown at address %h", request_address));
  endtask

  // Register writes back to back, one per cycle, each expected OKAY without wait state.
  task automatic serve_burst();
    int count;
    count = burst_addresses.size();
    result_response = OKAY;
    if (count == 0) return;
    @(negedge fabric_clk);
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = burst_addresses[i];
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
      end else begin
        ahb_idle();
      end
      forever begin
        @(posedge fabric_clk);
        if (fabric_rst_n !== 1'b1) begin
          result_response = ABORTED;
          ahb_idle();
          return;
        end
        if (ahb_hreadyout === 1'b1) break;
        if (i > 0) fail($sformatf("wait state on the register write to %h", burst_addresses[i-1]));
      end
      if (i > 0 && ahb_hresp !== 1'b0) fail($sformatf("register write to %h did not answer OKAY", burst_addresses[i-1]));
      if (i == count) break;
      @(negedge fabric_clk);
      ahb_hwdata = burst_values[i];
    end
    ahb_done_time = $realtime;
  endtask

  task automatic serve_write();
    request_write = 1'b1;
    serve_access();
    if (result_response == ABORTED) return;
    if (result_response != request_response)
      fail($sformatf("write of %h to %h answered %s", request_wdata, request_address,
                     result_response == OKAY ? "OKAY" : "ERROR"));
    if (result_response == OKAY && request_response == OKAY && ahb_waits != 0 && request_address != MEM_COMMAND)
      fail($sformatf("write to %h took %0d wait states", request_address, ahb_waits));
    if (result_response == OKAY) shadow_write(request_address, request_wdata);
  endtask

  task automatic serve_read();
    request_write = 1'b0;
    serve_access();
    if (result_response == ABORTED) return;
    if (result_response != request_response)
      fail($sformatf("read of %h answered %s", request_address, result_response == OKAY ? "OKAY" : "ERROR"));
    if (result_response == OKAY && ahb_waits != 0 && request_address != MEM_COMMAND)
      fail($sformatf("read of %h took %0d wait states", request_address, ahb_waits));
    if (result_response == OKAY && request_address == STATUS) check_status(result_rdata);
  endtask

  initial forever begin
    wait (bus_pending);
    case (bus_operation)
      BUS_BURST: serve_burst();
      BUS_WRITE: serve_write();
      BUS_READ: serve_read();
      BUS_EXPECT: begin
        serve_read();
        if (result_rdata !== request_wdata)
          fail($sformatf("%s: register %h reads %h, expected %h", request_what, request_address, result_rdata,
                         request_wdata));
      end
      default: serve_access();
    endcase
    bus_pending = 1'b0;
  end

  task automatic bus_request(int operation);
    bus_operation = operation;
    bus_pending = 1'b1;
    wait (!bus_pending);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                            input bit select = 1'b1, input bit now = 1'b0);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_trans = trans;
    request_select = select;
    request_now = now;
    bus_request(BUS_ACCESS);
    rdata = result_rdata;
    response = result_response;
  endtask

  task automatic ahb_write_burst(input logic [11:0] addresses [$], input logic [31:0] values [$], output bit aborted);
    burst_addresses = addresses;
    burst_values = values;
    bus_request(BUS_BURST);
    aborted = result_response == ABORTED;
  endtask

  function automatic void plain_request(logic [11:0] address, logic [31:0] value, int response);
    request_address = address;
    request_wdata = value;
    request_response = response;
    request_size = 3'd2;
    request_trans = NONSEQ;
    request_select = 1'b1;
    request_now = 1'b0;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] value, int expected = OKAY);
    plain_request(address, value, expected);
    bus_request(BUS_WRITE);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input int expected = OKAY);
    plain_request(address, '0, expected);
    bus_request(BUS_READ);
    value = result_rdata;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    plain_request(address, expected, OKAY);
    request_what = what;
    bus_request(BUS_EXPECT);
  endtask

  // REGISTER SHADOW
  function automatic void shadow_write(logic [11:0] address, logic [31:0] value);
    case (address)
      START_THRESHOLD: begin
        reg_start = int'(value[15:0]);
        add_option(start_options, reg_start);
        config_event_time = $realtime;
      end
      FLOOR: begin
        reg_floor = int'(value[15:0]);
        add_option(floor_options, reg_floor);
        config_event_time = $realtime;
      end
      FRACTION: begin
        reg_fraction = int'(value[7:0]);
        add_option(fraction_options, reg_fraction);
        config_event_time = $realtime;
      end
      POINT_BASE: begin
        reg_base = int'(value[8:0]);
        add_option(base_options, reg_base);
        config_event_time = $realtime;
      end
      STATUS: begin
        for (int i = 0; i < 3; i++) if (value[i]) clear_time[i] = $realtime;
      end
      IRQ_ENABLE: begin
        reg_irq_enable = int'(value[2:0]);
        irq_enable_time = $realtime;
      end
      MEM_COMMAND: reg_mem_command = value & 32'h8000_FF0F;
      default: if (address >= MEM_DATA && address < MEM_DATA + 32) reg_mem_data[(address - MEM_DATA) / 4] = value;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] address);
    case (address)
      ID: return 32'h504B_0001;
      START_THRESHOLD: return 32'(reg_start);
      FLOOR: return 32'(reg_floor);
      FRACTION: return 32'(reg_fraction);
      POINT_BASE: return 32'(reg_base);
      IRQ_ENABLE: return 32'(reg_irq_enable);
      MEM_COMMAND: return reg_mem_command;
      default: return reg_mem_data[(address - MEM_DATA) / 4];
    endcase
  endfunction

  function automatic void check_status(logic [31:0] value);
    int state;
    if (value[31:10] !== '0 || value[7:3] !== '0) fail($sformatf("STATUS unused bits set: %h", value));
    for (int i = 0; i < 3; i++) begin
      state = status_state(i, ahb_address_time);
      if (state != 2 && value[i] !== 1'(state))
        fail($sformatf("STATUS bit %0d reads %b, expected %0d", i, value[i], state));
    end
    if (value[9] === 1'b0 && ahb_address_time > config_event_time) commit_config();
  endfunction

  // CONFIGURATION
  // Polls CONFIG_PENDING after a write and holds the write to its 20-cycle limit.
  task automatic do_wait_config(string what, bit changed = 1'b1);
    logic [31:0] value;
    realtime written;
    int polls;
    written = ahb_done_time;
    polls = 0;
    forever begin
      read_register(STATUS, value);
      if (polls == 0 && changed && value[9] !== 1'b1) fail({"CONFIG_PENDING did not read 1 right after ", what});
      if (value[9] === 1'b0) break;
      polls++;
      if ($realtime - written > (CONFIG_DELAY + 2) * FABRIC_PERIOD_PS * 1ps) begin
        fail({"CONFIG_PENDING still reads 1 twenty cycles after ", what});
        break;
      end
    end
  endtask

  task automatic do_set_config(logic [11:0] address, int value);
    bit changed;
    changed = shadow_read(address) != 32'(value);
    write_register(address, 32'(value));
    do_wait_config($sformatf("the write to %h", address), changed);
  endtask

  task automatic do_wait_ready(string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS, value);
      if (value[8] === 1'b1 && value[9] === 1'b0) break;
      polls++;
      if (polls > 300) begin
        fail({"STATUS.READY never rose after ", what});
        break;
      end
    end
  endtask

  // STAGED ACCESS
  function automatic int point_of(int target, int address);
    return target < 8 ? address >> 2 : 32 * (target - 8) + (address >> 3);
  endfunction

  task automatic do_load_mem_data(bit [255:0] word, int count, output bit aborted);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    for (int i = 0; i < count; i++) begin
      if (reg_mem_data[i] !== word[32*i +: 32]) begin
        addresses.push_back(MEM_DATA + 12'(4 * i));
        values.push_back(word[32*i +: 32]);
      end
    end
    ahb_write_burst(addresses, values, aborted);
    if (!aborted) foreach (addresses[i]) shadow_write(addresses[i], values[i]);
  endtask

  task automatic do_staged_write(int target, int address, bit [255:0] word, output int response);
    logic [31:0] command;
    logic [31:0] unused;
    bit aborted;
    do_load_mem_data(word, target < 8 ? 8 : 4, aborted);
    if (aborted) begin
      response = ABORTED;
      return;
    end
    command = 32'h8000_0000 | (32'(address) << 8) | 32'(target);
    ahb_access(1'b1, MEM_COMMAND, command, unused, response);
    if (response == OKAY) begin
      shadow_write(MEM_COMMAND, command);
      if (target < 8) model.write_calibration(target, address, word);
      else model.write_coefficients(target - 8, address, word[127:0]);
    end
  endtask

  task automatic do_staged_read(int target, int address, output bit [255:0] word, output int response);
    logic [31:0] command;
    logic [31:0] value;
    command = (32'(address) << 8) | 32'(target);
    ahb_access(1'b1, MEM_COMMAND, command, value, response);
    if (response != OKAY) return;
    shadow_write(MEM_COMMAND, command);
    for (int i = 0; i < 8; i++) begin
      read_register(MEM_DATA + 12'(4 * i), value);
      word[32*i +: 32] = value;
      reg_mem_data[i] = value;
    end
  endtask

  // Waits until no spectrum of the point is in flight, so that the write has one outcome.
  task automatic lock_point(int point);
    point_locked[point] = 1'b1;
    core_cycles(3);
    while (inflight[point] != 0) @(posedge core_clk);
  endtask

  task automatic do_memory_write(int target, int address, bit [255:0] word, bit locked = 1'b1);
    int point;
    int response;
    point = point_of(target, address);
    if (locked) lock_point(point);
    do_staged_write(target, address, word, response);
    if (response != OKAY)
      fail($sformatf("staged write to target %0d address %0d answered %s", target, address,
                     response == ERROR ? "ERROR" : "nothing"));
    point_locked[point] = 1'b0;
  endtask

  task automatic do_memory_check(int target, int address, string what);
    bit [255:0] word;
    bit [255:0] expected;
    int response;
    do_staged_read(target, address, word, response);
    if (response != OKAY) begin
      fail($sformatf("%s: staged read of target %0d address %0d answered %s", what, target, address,
                     response == ERROR ? "ERROR" : "nothing"));
      return;
    end
    expected = target < 8 ? model.calibration_word(target, address) : {128'd0, model.coefficient_word(target - 8, address)};
    if (word !== expected)
      fail($sformatf("%s: target %0d address %0d reads %h, expected %h", what, target, address, word, expected));
  endtask

  // Every calibration and coefficient word of a point, from the desired image.
  task automatic do_load_point(int point);
    int macro;
    for (int m = 0; m < CAL_MACROS; m++)
      for (int g = 0; g < 4; g++)
        do_memory_write(m, 4 * point + g, desired.calibration_word(m, 4 * point + g));
    macro = point >> 5;
    for (int s = 0; s < SEGMENTS; s++)
      do_memory_write(8 + macro, 8 * (point & 31) + s, {128'd0, desired.coefficients[point][s]});
  endtask

  task automatic do_load_coefficients(int point);
    for (int s = 0; s < SEGMENTS; s++)
      do_memory_write(8 + (point >> 5), 8 * (point & 31) + s, {128'd0, desired.coefficients[point][s]});
  endtask

  // REGISTER OPERATIONS
  // Configuration and staged access also run in one process of their own, for the same reason as the bus.
  localparam int SET_CONFIG = 0;
  localparam int WAIT_CONFIG = 1;
  localparam int WAIT_READY = 2;
  localparam int MEMORY_WRITE = 3;
  localparam int MEMORY_CHECK = 4;
  localparam int LOAD_POINT = 5;
  localparam int LOAD_COEFFICIENTS = 6;
  localparam int STAGED_WRITE = 7;
  localparam int LOAD_MEM_DATA = 8;

  bit agent_pending = 1'b0;
  int agent_operation = SET_CONFIG;
  int agent_target = 0;
  int agent_address = 0;
  int agent_value = 0;
  bit [255:0] agent_word = '0;
  bit agent_flag = 1'b0;
  string agent_what = "";
  int agent_response = OKAY;

  initial forever begin
    bit aborted;
    wait (agent_pending);
    case (agent_operation)
      SET_CONFIG: do_set_config(12'(agent_address), agent_value);
      WAIT_CONFIG: do_wait_config(agent_what, agent_flag);
      WAIT_READY: do_wait_ready(agent_what);
      MEMORY_WRITE: do_memory_write(agent_target, agent_address, agent_word, agent_flag);
      MEMORY_CHECK: do_memory_check(agent_target, agent_address, agent_what);
      LOAD_POINT: do_load_point(agent_value);
      LOAD_COEFFICIENTS: do_load_coefficients(agent_value);
      STAGED_WRITE: do_staged_write(agent_target, agent_address, agent_word, agent_response);
      default: begin
        do_load_mem_data(agent_word, agent_value, aborted);
        agent_response = aborted ? ABORTED : OKAY;
      end
    endcase
    agent_pending = 1'b0;
  end

  task automatic agent_request(int operation);
    agent_operation = operation;
    agent_pending = 1'b1;
    wait (!agent_pending);
  endtask

  task automatic set_config(logic [11:0] address, int value);
    agent_address = int'(address);
    agent_value = value;
    agent_request(SET_CONFIG);
  endtask

  task automatic wait_config(string what, bit changed = 1'b1);
    agent_what = what;
    agent_flag = changed;
    agent_request(WAIT_CONFIG);
  endtask

  task automatic wait_ready(string what);
    agent_what = what;
    agent_request(WAIT_READY);
  endtask

  task automatic memory_write(int target, int address, bit [255:0] word, bit locked = 1'b1);
    agent_target = target;
    agent_address = address;
    agent_word = word;
    agent_flag = locked;
    agent_request(MEMORY_WRITE);
  endtask

  task automatic memory_check(int target, int address, string what);
    agent_target = target;
    agent_address = address;
    agent_what = what;
    agent_request(MEMORY_CHECK);
  endtask

  task automatic load_point(int point);
    agent_value = point;
    agent_request(LOAD_POINT);
  endtask

  task automatic load_coefficients(int point);
    agent_value = point;
    agent_request(LOAD_COEFFICIENTS);
  endtask

  task automatic staged_write(int target, int address, bit [255:0] word, output int response);
    agent_target = target;
    agent_address = address;
    agent_word = word;
    agent_request(STAGED_WRITE);
    response = agent_response;
  endtask

  task automatic load_mem_data(bit [255:0] word, int count, output bit aborted);
    agent_word = word;
    agent_value = count;
    agent_request(LOAD_MEM_DATA);
    aborted = agent_response == ABORTED;
  endtask

  // RESETS
  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Leaves the caller at the falling edge of the release, so that a transfer can start in the first cycle.
  task automatic pulse_fabric_reset(int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    ahb_idle();
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // TRAFFIC
  task automatic wait_drain(string what, int limit = 20000);
    int cycles;
    cycles = 0;
    while (!(driver_idle() && !open && local_queue.size() == 0 && west_data.size() == 0)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d words expected, %0d west words, %0d spectra queued, open %0d)",
                       what, local_queue.size(), west_data.size(), spectrum_queue.size(), open));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic send(pke_spectrum spectrum, string label);
    spectrum.label = label;
    enqueue(spectrum);
  endtask

  task automatic send_realistic(int point, int lines, string label, int stall_percent = 0);
    pke_spectrum spectrum;
    spectrum = random.realistic_spectrum(desired, point, lines);
    if (stall_percent > 0)
      foreach (spectrum.stall[b]) spectrum.stall[b] = random.chance(stall_percent) ? random.range(1, 4) : 0;
    send(spectrum, label);
  endtask

  task automatic throttle(int depth = 4);
    while (spectrum_queue.size() >= depth) @(posedge core_clk);
  endtask

  // Stops the west neighbour and waits for its words and credits to come back.
  task automatic check_west_credit(string what);
    west_budget = 0;
    core_cycles(2);
    wait_drain(what);
    core_cycles(8);
    if (west_credit != CHAIN_CREDITS)
      fail($sformatf("%s: the west neighbour holds %0d credits after draining, not %0d", what, west_credit, CHAIN_CREDITS));
  endtask

  // START-UP
  // Both resets are asserted from time zero, so the first edges run from whatever state the design starts in.
  task automatic release_resets();
    fork
      begin
        core_cycles(CORE_RESET_CYCLES + 8);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        fabric_cycles(FABRIC_RESET_CYCLES + 2);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    wait_ready("the first reset");
  endtask

  task automatic start_up(int realistic_points [$], int unity_points [$]);
    release_resets();
    foreach (realistic_points[i]) begin
      random.realistic_calibration(desired, realistic_points[i]);
      random.realistic_coefficients(desired, realistic_points[i]);
      load_point(realistic_points[i]);
    end
    foreach (unity_points[i]) begin
      random.unity_calibration(desired, unity_points[i]);
      random.realistic_coefficients(desired, unity_points[i]);
      load_point(unity_points[i]);
    end
  endtask

  task automatic configure(int start, int threshold_floor, int fraction, int base);
    set_config(START_THRESHOLD, start);
    set_config(FLOOR, threshold_floor);
    set_config(FRACTION, fraction);
    set_config(POINT_BASE, base);
  endtask

  // Flat spectrum for unity points, with n = 4 * level.
  function automatic pke_spectrum flat(int point, int level = 40);
    pke_spectrum spectrum;
    spectrum = new(point);
    foreach (spectrum.raw[i]) spectrum.raw[i] = 12'(level);
    return spectrum;
  endfunction

  // Checks a hand-worked case against the model before it is sent.
  function automatic void expect_peaks(pke_spectrum spectrum, pke_config_t config_value, int pixels [$], bit overflow,
                                       string label);
    pke_result result;
    string text;
    result = model.evaluate(spectrum, config_value, 0);
    text = "";
    if (result.count != pixels.size()) text = "count";
    foreach (pixels[i]) if (i < result.count && result.pixel[i] != pixels[i]) text = "pixels";
    if (result.overflow != overflow) text = "overflow";
    if (text != "") fail($sformatf("model disagrees with the hand-worked case %s (%s): %s", label, text, result.describe()));
  endfunction

  function automatic pke_config_t current_config();
    pke_config_t value;
    value.start_threshold = 16'(reg_start);
    value.threshold_floor = 16'(reg_floor);
    value.fraction = 8'(reg_fraction);
    value.point_base = 9'(reg_base);
    return value;
  endfunction

  `include "pke_tests.svh"

  // MAIN
  initial begin
    int period_ps;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin end
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    model = new();
    desired = new();
    random = new(seed);
    foreach (inflight[p]) begin
      inflight[p] = 0;
      point_locked[p] = 1'b0;
    end
    foreach (ts_pipe_strobe[i]) begin
      ts_pipe_strobe[i] = 1'b0;
      ts_pipe_value[i] = '0;
    end
    $display("CASE start: test %s, seed %0d, core period %0d ps, fabric period %0d ps", test_name, seed, period_ps,
             FABRIC_PERIOD_PS);

    fork
      forever begin
        #(core_low_ps * 1ps) core_clk = 1'b1;
        #(core_high_ps * 1ps) core_clk = 1'b0;
      end
      forever begin
        #(FABRIC_PERIOD_PS / 2 * 1ps) fabric_clk = 1'b1;
        #(FABRIC_PERIOD_PS / 2 * 1ps) fabric_clk = 1'b0;
      end
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $finish;
      end
    join_none

    model_self_test();
    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "peaks":        test_peaks();
      "threshold":    test_threshold();
      "framing":      test_framing();
      "registers":    test_registers();
      "chain":        test_chain();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets":       test_resets();
      "mixed":        test_mixed();
      default:        fail({"unknown test ", test_name});
    endcase

    $display("CASE end: %0d local words, %0d west words and %0d strobes checked, %0d core resets",
             words_checked, west_words_checked, strobes_checked, core_resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

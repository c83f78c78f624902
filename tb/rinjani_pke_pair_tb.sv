module rinjani_pke_pair_tb;

  import pke_model::*;
  import pke_stimulus::*;

  // SETTINGS
  localparam int INSTANCES = 2;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHAIN_CREDITS = 8;
  localparam int RESERVED_WORDS = 8;
  localparam int STROBE_LEAD = 32;
  localparam int RESET_STAGES = 3;           // retiming registers from the pair's reset port to each block
  localparam int HOP = 4;                    // edges from one west edge's sample to the next one's
  localparam int PAIR_LATENCY = 2 * HOP - 1; // cycles for a west word through the empty pair
  localparam int STATUS_DELAY = 16;          // fabric cycles from a core event to STATUS
  localparam int CONFIG_DELAY = 20;          // fabric cycles from a register write to the core
  localparam int FABRIC_PERIOD_PS = 2500;

  // With east credit held, the pair takes the eight words that its east credit allows, and each block holds
  // eight more in its input buffer and one in its merge register.
  localparam int HELD_WORDS = CHAIN_CREDITS + 2 * (CHAIN_CREDITS + 1);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] START_THRESHOLD = 12'h004;
  localparam logic [11:0] FLOOR = 12'h008;
  localparam logic [11:0] FRACTION = 12'h00C;
  localparam logic [11:0] POINT_BASE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] MEM_COMMAND = 12'h020;
  localparam logic [11:0] MEM_DATA = 12'h040;
  localparam logic [31:0] BLOCK_ID = 32'h504B_0001;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // where a word at the east edge came from
  localparam int FROM_WEST = 0;
  localparam int FROM_PKE0 = 1;
  localparam int FROM_PKE1 = 2;

  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.7407;
  real watchdog_us = 400.0;

  pke_stimulus random;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [1:0] spec_valid = '0;
  wire [1:0] spec_ready;
  logic [1:0] spec_first = '0;
  logic [11:0] spec_point = '0;
  logic [383:0] spec_data = '0;
  logic chain_in_valid = 1'b0;
  logic [127:0] chain_in_data = '0;
  wire chain_in_credit;
  logic [31:0] ts_in = '0;
  logic ts_in_strobe = 1'b0;
  wire chain_out_valid;
  wire [127:0] chain_out_data;
  logic chain_out_credit = 1'b0;
  wire [31:0] ts_out;
  wire ts_out_strobe;
  wire [1:0] ahb_hsel;
  wire [23:0] ahb_haddr;
  wire [3:0] ahb_htrans;
  wire [1:0] ahb_hwrite;
  wire [5:0] ahb_hsize;
  wire [5:0] ahb_hburst;
  wire [7:0] ahb_hprot;
  wire [63:0] ahb_hwdata;
  wire [1:0] ahb_hready;
  wire [1:0] ahb_hreadyout;
  wire [63:0] ahb_hrdata;
  wire [1:0] ahb_hresp;
  wire [1:0] irq;

  // one bus master for each instance
  logic bus_select [INSTANCES] = '{default: 1'b0};
  logic [11:0] bus_address [INSTANCES] = '{default: '0};
  logic [1:0] bus_trans [INSTANCES] = '{default: IDLE};
  logic bus_write [INSTANCES] = '{default: 1'b0};
  logic [2:0] bus_size [INSTANCES] = '{default: 3'd2};
  logic [2:0] bus_burst [INSTANCES] = '{default: 3'd0};
  logic [3:0] bus_protection [INSTANCES] = '{default: 4'h3};
  logic [31:0] bus_wdata [INSTANCES] = '{default: '0};

  assign ahb_hsel = {bus_select[1], bus_select[0]};
  assign ahb_haddr = {bus_address[1], bus_address[0]};
  assign ahb_htrans = {bus_trans[1], bus_trans[0]};
  assign ahb_hwrite = {bus_write[1], bus_write[0]};
  assign ahb_hwdata = {bus_wdata[1], bus_wdata[0]};
  assign ahb_hsize = {bus_size[1], bus_size[0]};
  assign ahb_hburst = {bus_burst[1], bus_burst[0]};
  assign ahb_hprot = {bus_protection[1], bus_protection[0]};

  // Each slave is alone on its bus, so its own HREADYOUT is the bus HREADY.
  assign ahb_hready = ahb_hreadyout;

  rinjani_pke_pair dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .spec_valid       (spec_valid),
    .spec_ready       (spec_ready),
    .spec_first       (spec_first),
    .spec_point       (spec_point),
    .spec_data        (spec_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_credit  (chain_in_credit),
    .ts_in            (ts_in),
    .ts_in_strobe     (ts_in_strobe),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (chain_out_credit),
    .ts_out           (ts_out),
    .ts_out_strobe    (ts_out_strobe),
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
  int west_words_checked = 0;
  int strobes_checked = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int dropped_words = 0;                   // words in flight at the core resets
  int quiet_latency [4] = '{0, 0, 0, 0};   // west words through an empty pair: 7 cycles, fewer, more, much more
  int words_read_back = 0;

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

  // ONE INSTANCE
  // The bench keeps, for each instance, its spectrum source, the reference model of its memories, what software
  // has written to its registers, and the words it owes to the east edge.
  class instance_feed;
    int index;
    pke_reference model;
    pke_reference desired;
    pke_config_t settings;          // what the tests want programmed
    int loaded [$];                 // points whose memory words have all been written

    // registers as software wrote them
    pke_config_t registers;
    int irq_enable;
    realtime irq_enable_time;
    logic [31:0] mem_command;
    logic [31:0] staged [8];
    bit access_toggle;              // staged commands started since the last reset, modulo 2

    // every configuration that the core may hold, and since when the set has grown
    pke_config_t options [$];
    realtime config_time;

    // STATUS bits 2:0 that the core has raised since the last clear
    bit [2:0] events;
    bit status_unsure;

    // spectrum source
    pke_spectrum queue [$];
    int queue_line [$];
    int pending_lines [$];    // lines whose first spectrum has not been taken
    pke_spectrum current;
    int current_line;
    int beat;
    int stall;

    // what the instance has taken
    bit open;
    int open_beats;
    pke_spectrum open_spectrum;
    pke_config_t open_options [$];
    longint open_cycle;
    int open_tag;
    int line_tag;
    int reserved;
    pke_expectation expected [$];
    int words_checked;
    int cut_words;
    int stray_beats;
    int lines_bound [int];    // line tag bound at each line's first spectrum

    // workload measurement
    longint first_beat;
    longint last_beat;
    realtime first_time;
    realtime last_time;
    int measured;

    function new(int index);
      this.index = index;
      model = new();
      desired = new();
      settings = RESET_CONFIG;
      registers = RESET_CONFIG;
      irq_enable = 0;
      irq_enable_time = 0.0;
      mem_command = '0;
      foreach (staged[i]) staged[i] = '0;
      access_toggle = 1'b0;
      options.push_back(RESET_CONFIG);
      config_time = 0.0;
      events = '0;
      status_unsure = 1'b0;
      current = null;
      beat = 0;
      stall = 0;
      open = 1'b0;
      line_tag = 0;
      reserved = 0;
      words_checked = 0;
      cut_words = 0;
      stray_beats = 0;
      first_beat = -1;
      last_beat = -1;
      measured = 0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0 && !open && expected.size() == 0;
    endfunction

    function bit holds(pke_config_t value);
      foreach (options[k]) if (options[k] == value) return 1;
      return 0;
    endfunction

    // A register write reaches the core on its own, so the core may hold any mix of old and new fields.
    function void widen(logic [11:0] address, logic [31:0] value);
      pke_config_t option;
      int count;
      count = options.size();
      for (int k = 0; k < count; k++) begin
        option = options[k];
        case (address)
          START_THRESHOLD: option.start_threshold = value[15:0];
          FLOOR: option.threshold_floor = value[15:0];
          FRACTION: option.fraction = value[7:0];
          default: option.point_base = value[8:0];
        endcase
        if (!holds(option)) options.push_back(option);
      end
      config_time = $realtime;
    endfunction

    function void commit();
      options.delete();
      options.push_back(registers);
    endfunction
  endclass

  instance_feed feeds [INSTANCES];

  // CORE DOMAIN STATE
  // The bench keeps its own copy of the pair's reset retiming. Bit k of the history is the reset port as sampled
  // k edges before the latest one, and both blocks sample the port's value RESET_STAGES edges late. The
  // retiming registers start unknown, so the history starts high and judges nothing until they have filled.
  bit [RESET_STAGES+1:0] port_history = '1;
  bit block_rst_n = 1'b0;      // the blocks' reset pins at this edge
  bit core_seen_reset = 1'b0;
  int core_low_edges = 0;      // edges at which the blocks sample their reset low
  bit core_active = 1'b0;      // the blocks' core registers run at this edge
  longint first_active_cycle = -1;
  bit measure = 1'b0;

  // west neighbour
  bit west_enable = 1'b0;
  int west_rate = 0;
  int west_budget = 0;
  bit west_status_bits = 1'b0;          // west words may carry bits 127:126
  int west_credit = CHAIN_CREDITS;
  int west_taken = 0;
  bit [127:0] west_data [$];
  longint west_arrival [$];
  bit west_quiet [$];
  longint west_low_mark [$];
  longint west_sent [$];

  // east neighbour
  bit east_hold = 1'b0;
  int east_rate = 100;
  int east_credit = CHAIN_CREDITS;     // credits the pair holds for the east side
  int east_returns = 0;
  longint low_credit_edges = 0;
  longint departures = 0;
  bit record_order = 1'b0;
  int order [$];

  // reset probes
  bit exit_probe = 1'b0;       // a west word and an east credit one edge before the cores run, both to be ignored
  int exit_probes = 0;
  bit [127:0] probe_word = '0;
  bit entry_check = 1'b0;      // both spectrum inputs idle and ready as the reset arrives
  int entries_checked = 0;

  // line timestamp
  int line_count = 0;
  int strobe_line = 0;                 // the last line whose strobe has gone out
  bit strobe_request = 1'b0;
  longint last_strobe_edge = -1000;
  longint strobe_edges [$];
  logic [31:0] strobe_values [$];
  bit ts_pipe_strobe [2*HOP];
  logic [31:0] ts_pipe_value [2*HOP];
  longint lead_min = 1000000;
  longint lead_max = 0;
  int lead_lines = 0;

  // The blocks' core registers run at the next edge.
  function automatic bit active_next();
    return core_seen_reset && port_history[RESET_STAGES-1] && port_history[RESET_STAGES];
  endfunction

  // SPECTRUM SOURCE
  function automatic void enqueue(instance_feed feed, pke_spectrum spectrum, int line, bit first);
    spectrum.line_start = first;
    feed.queue.push_back(spectrum);
    feed.queue_line.push_back(line);
    if (first) feed.pending_lines.push_back(line);
  endfunction

  // Beats still to go before the first spectrum of a line, or -1 if the line is not queued.
  function automatic int beats_before(instance_feed feed, int line);
    int beats;
    beats = 0;
    if (feed.current != null) begin
      if (feed.current.line_start && feed.current_line == line && feed.beat == 0) return 0;
      beats = feed.current.beats - feed.beat;
    end
    foreach (feed.queue[k]) begin
      if (feed.queue[k].line_start && feed.queue_line[k] == line) return beats;
      beats += feed.queue[k].beats;
    end
    return -1;
  endfunction

  function automatic void drive_spectrum(instance_feed feed);
    int i;
    i = feed.index;
    spec_valid[i] = 1'b0;
    spec_first[i] = random.next() % 2;
    spec_point[6*i +: 6] = 6'(random.next());
    spec_data[192*i +: 192] = {random.word128(), random.next(), random.next()};
    if (feed.current == null && feed.queue.size() > 0) begin
      feed.current = feed.queue.pop_front();
      feed.current_line = feed.queue_line.pop_front();
      feed.beat = 0;
      feed.stall = feed.current.stall[0];
    end
    if (feed.current == null) return;

    if (feed.stall > 0) begin
      feed.stall--;
      return;
    end

    // The first spectrum of a line waits for its strobe to lead it by the least time allowed.
    if (feed.beat == 0 && feed.current.line_start) begin
      if (strobe_line < feed.current_line) return;
      if (core_cycle + 1 - last_strobe_edge < STROBE_LEAD) return;
    end
    spec_valid[i] = 1'b1;
    spec_first[i] = feed.beat == 0 && !feed.current.stray;
    if (spec_first[i]) spec_point[6*i +: 6] = 6'(feed.current.point);
    spec_data[192*i +: 192] = feed.current.beat_data(feed.beat);
  endfunction

  function automatic void advance(instance_feed feed);
    if (feed.beat == 0 && feed.current.line_start) begin
      if (feed.pending_lines.size() == 0 || feed.pending_lines[0] != feed.current_line)
        fail($sformatf("bench error: line %0d started out of order in instance %0d", feed.current_line, feed.index));
      else void'(feed.pending_lines.pop_front());
    end
    feed.beat++;
    if (feed.current.stray || feed.beat >= feed.current.beats) feed.current = null;
    else feed.stall = feed.current.stall[feed.beat];
  endfunction

  // The strobe of a line goes out once every instance has started the line before, and exactly when the nearer
  // instance is 32 beats from the line at full rate.
  function automatic void drive_strobe();
    int line;
    int beats;
    bit due;
    bit blocked;
    ts_in_strobe = 1'b0;
    ts_in = random.next();
    if (!active_next()) return;
    line = strobe_line + 1;
    due = 1'b0;
    blocked = 1'b0;
    foreach (feeds[i]) begin
      if (feeds[i].pending_lines.size() > 0) begin
        if (feeds[i].pending_lines[0] < line) blocked = 1'b1;
        else if (feeds[i].pending_lines[0] == line) begin
          beats = beats_before(feeds[i], line);
          if (beats > STROBE_LEAD) blocked = 1'b1;
          else due = 1'b1;
        end
      end
    end
    if (strobe_request || (due && !blocked)) begin
      ts_in_strobe = 1'b1;
      if (due && !blocked) strobe_line = line;
      strobe_request = 1'b0;
      last_strobe_edge = core_cycle + 1;
    end
  endfunction

  function automatic void drive_neighbours();
    chain_in_valid = 1'b0;
    chain_in_data = random.word128();
    chain_out_credit = 1'b0;

    // The edge before the cores run again: the blocks sample their reset high but their registers are still held.
    if (exit_probe && port_history[RESET_STAGES-1] && !port_history[RESET_STAGES]) begin
      chain_in_valid = 1'b1;
      chain_in_data = probe_word;
      chain_out_credit = 1'b1;
      exit_probes++;
      return;
    end

    if (west_enable && active_next() && west_credit > 0 && west_budget > 0 && random.chance(west_rate)) begin
      chain_in_valid = 1'b1;
      if (!west_status_bits) chain_in_data[127:126] = 2'b00;
      west_budget--;
      west_sent.push_back(core_cycle + 1);
    end

    if (active_next() && east_returns > 0 && !east_hold && random.chance(east_rate)) begin
      chain_out_credit = 1'b1;
      east_returns--;
    end

    // Credit returned while the cores are held in reset must be ignored.
    if (exit_probe && !active_next() && core_seen_reset && random.chance(50)) chain_out_credit = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (random != null) begin
      drive_strobe();
      foreach (feeds[i]) drive_spectrum(feeds[i]);
      drive_neighbours();
    end
  end

  // CORE RESET
  // The whole row leaves reset together, so both neighbours drop their words and hold full credit again.
  function automatic void core_reset_state();
    dropped_words += west_data.size();
    foreach (feeds[i]) begin
      dropped_words += feeds[i].expected.size() + feeds[i].open;
      feeds[i].expected.delete();
      feeds[i].open = 1'b0;
      feeds[i].reserved = 0;
      feeds[i].line_tag = 0;
      feeds[i].status_unsure = 1'b1;
      feeds[i].access_toggle = 1'b0;
      feeds[i].lines_bound.delete();
      if (feeds[i].current != null && feeds[i].beat > 0) feeds[i].current = null;
    end
    west_data.delete();
    west_arrival.delete();
    west_quiet.delete();
    west_low_mark.delete();
    west_credit = CHAIN_CREDITS;
    east_credit = CHAIN_CREDITS;
    east_returns = 0;
    strobe_edges.delete();
    strobe_values.delete();
    foreach (ts_pipe_strobe[i]) ts_pipe_strobe[i] = 1'b0;
  endfunction

  function automatic void check_core_known();
    if ($isunknown({spec_ready, chain_out_valid, chain_in_credit, ts_out_strobe}))
      fail($sformatf("unknown core control output: spec_ready %b chain_out_valid %b chain_in_credit %b ts_out_strobe %b",
                     spec_ready, chain_out_valid, chain_in_credit, ts_out_strobe));
  endfunction

  function automatic void check_core_in_reset();
    string cycle;
    cycle = $sformatf(" in cycle %0d of the core reset", core_low_edges);
    if (spec_ready !== 2'b00) fail({$sformatf("spec_ready is %b", spec_ready), cycle});
    if (chain_out_valid !== 1'b0) fail({"chain_out_valid is not low", cycle});
    if (chain_in_credit !== 1'b0) fail({"chain_in_credit is not low", cycle});
    if (ts_out_strobe !== 1'b0) fail({"ts_out_strobe is not low", cycle});
  endfunction

  // Both blocks clear their registers at the second edge at which their reset pins are low, so both spectrum
  // inputs, ready until then, fall after that same edge.
  function automatic void check_entry();
    if (core_low_edges == 2 && spec_ready !== 2'b11)
      fail($sformatf("spec_ready is %b one edge before the blocks clear their registers", spec_ready));
    if (core_low_edges == 3) begin
      entries_checked++;
      entry_check = 1'b0;
    end
  endfunction

  // EAST EDGE
  function automatic void report_word(string what, bit [127:0] word);
    string text;
    text = $sformatf("%s: got %h (%s)", what, word, decode(word));
    if (west_data.size() > 0) text = {text, $sformatf(" west head %h of cycle %0d;", west_data[0], west_arrival[0])};
    foreach (feeds[i]) begin
      if (feeds[i].expected.size() > 0) begin
        text = {text, $sformatf(" u_pke%0d head point %0d (%s, beat 0 at cycle %0d", i,
                                feeds[i].expected[0].point, feeds[i].expected[0].label,
                                feeds[i].expected[0].beat0_cycle)};
        if (feeds[i].expected[0].result != null)
          text = {text, $sformatf(", model: %s", feeds[i].expected[0].result.describe())};
        text = {text, ")"};
        foreach (feeds[i].expected[0].words[k])
          text = {text, $sformatf(" allows %h (%s);", feeds[i].expected[0].words[k],
                                  decode(feeds[i].expected[0].words[k]))};
      end
    end
    fail(text);
  endfunction

  function automatic void take_west();
    int latency;
    latency = int'(core_cycle - west_arrival[0] - 1);
    if (west_quiet[0] && low_credit_edges == west_low_mark[0]) begin
      if (latency == PAIR_LATENCY) quiet_latency[0]++;
      else begin
        quiet_latency[latency < PAIR_LATENCY ? 1 : latency <= PAIR_LATENCY + 2 ? 2 : 3]++;
        fail($sformatf("west word %h crossed the empty pair in %0d cycles, not %0d", west_data[0], latency,
                       PAIR_LATENCY));
      end
    end
    west_data.pop_front();
    west_arrival.pop_front();
    west_quiet.pop_front();
    west_low_mark.pop_front();
    west_words_checked++;
    if (record_order) order.push_back(FROM_WEST);
  endfunction

  // A reservation is released when the word leaves its own instance, which the bench sees only for instance 1.
  // A word's status bits count for the instance that made it.
  function automatic void take_local(instance_feed feed);
    void'(feed.expected.pop_front());
    feed.words_checked++;
    if (chain_out_data[126]) feed.events[1] = 1'b1;
    if (chain_out_data[127]) feed.events[2] = 1'b1;
    if (feed.index == 1) feed.reserved--;
    if (record_order) order.push_back(feed.index == 0 ? FROM_PKE0 : FROM_PKE1);
  endfunction

  // After a word that matches no head, skip to a later word that it matches and report each word passed over,
  // so that one fault does not hide the rest of the run.
  function automatic void resynchronize();
    int west_index;
    int local_index [INSTANCES];
    west_index = -1;
    foreach (west_data[k]) if (west_index < 0 && chain_out_data === west_data[k]) west_index = k;
    foreach (feeds[i]) begin
      local_index[i] = -1;
      foreach (feeds[i].expected[k])
        if (local_index[i] < 0 && feeds[i].expected[k].allows(chain_out_data)) local_index[i] = k;
    end
    if (west_index > 0) begin
      for (int k = 0; k < west_index; k++) begin
        fail($sformatf("west word %h of cycle %0d never left the east edge", west_data[0], west_arrival[0]));
        take_west();
      end
      take_west();
      return;
    end
    foreach (feeds[i]) begin
      if (local_index[i] > 0) begin
        for (int k = 0; k < local_index[i]; k++) begin
          report_word($sformatf("word of u_pke%0d missing at the east edge, next word", i), chain_out_data);
          take_local(feeds[i]);
        end
        take_local(feeds[i]);
        return;
      end
    end
    report_word("word mismatch at the east edge", chain_out_data);
    if (record_order) order.push_back(-1);
  endfunction

  function automatic void monitor_east();
    if (chain_out_valid === 1'b1) begin
      departures++;
      if (east_credit <= 0) fail("a word left the east edge without credit");
      east_credit--;
      east_returns++;
      if ($isunknown(chain_out_data)) fail($sformatf("chain_out_data unknown: %h", chain_out_data));
      else if (west_data.size() > 0 && chain_out_data === west_data[0]) take_west();
      else if (feeds[0].expected.size() > 0 && feeds[0].expected[0].allows(chain_out_data)) take_local(feeds[0]);
      else if (feeds[1].expected.size() > 0 && feeds[1].expected[0].allows(chain_out_data)) take_local(feeds[1]);
      else resynchronize();
    end
    if (chain_out_credit && core_active) east_credit++;
    if (east_credit > CHAIN_CREDITS) fail("bench returned more east credit than it holds slots");
    if (east_credit <= 1) low_credit_edges++;
  endfunction

  // WEST EDGE
  function automatic bit pair_empty();
    return west_data.size() == 0 && feeds[0].idle() && feeds[1].idle();
  endfunction

  function automatic void monitor_west();
    if (chain_in_valid && core_active) begin
      if (west_credit <= 0) fail("bench sent a west word without credit");
      west_credit--;
      west_taken++;
      west_quiet.push_back(pair_empty());
      west_data.push_back(chain_in_data);
      west_arrival.push_back(core_cycle);
      west_low_mark.push_back(low_credit_edges);
    end
    if (chain_in_credit === 1'b1) begin
      west_credit++;
      if (west_credit > CHAIN_CREDITS) fail("chain_in_credit pulsed for a slot that was never filled");
    end
  endfunction

  // SPECTRUM INPUTS
  // An instance takes the timestamp one edge after it samples the strobe, and instance 1 samples it four
  // edges after instance 0.
  function automatic int timestamp_in_force(int index);
    for (int k = strobe_edges.size() - 1; k >= 0; k--)
      if (strobe_edges[k] + HOP * index < core_cycle) return int'(strobe_values[k][15:0]);
    return 0;
  endfunction

  // Every configuration that the core may hold at beat 0 gives a word that the contract allows.
  function automatic void expect_word(instance_feed feed, bit cut);
    pke_expectation expected;
    pke_result result;
    expected = new();
    expected.point = feed.open_spectrum.point;
    expected.beat0_cycle = feed.open_cycle;
    expected.label = feed.open_spectrum.label;
    expected.result = null;
    foreach (feed.open_options[k]) begin
      if (cut) begin
        expected.add(feed.model.cut_word(feed.open_spectrum.point, feed.open_options[k], feed.open_tag));
      end else begin
        result = feed.model.evaluate(feed.open_spectrum, feed.open_options[k], feed.open_tag);
        if (feed.model.uses_unloaded(feed.open_spectrum, result))
          fail($sformatf("bench error: point %0d of u_pke%0d uses memory words that were never loaded",
                         feed.open_spectrum.point, feed.index));
        expected.add(result.word);
        if (expected.result == null) expected.result = result;
      end
    end
    feed.expected.push_back(expected);
  endfunction

  function automatic void monitor_spectrum(instance_feed feed);
    int i;
    int point;
    int line;
    longint lead;
    string label;
    bit stray;
    i = feed.index;
    if (!(spec_valid[i] && spec_ready[i] === 1'b1)) return;
    if (feed.current == null) begin
      fail($sformatf("bench error: u_pke%0d took a beat that was not offered", i));
      return;
    end
    label = feed.current.label;
    line = feed.current_line;
    stray = feed.current.stray;
    advance(feed);
    if (measure) begin
      if (feed.first_beat < 0) begin
        feed.first_beat = core_cycle;
        feed.first_time = $realtime;
      end
      feed.last_beat = core_cycle;
      feed.last_time = $realtime;
    end

    if (spec_first[i]) begin
      // A new beat 0 cuts an open spectrum, which still owes its word.
      if (feed.open) begin
        expect_word(feed, 1'b1);
        feed.cut_words++;
        feed.events[0] = 1'b1;
      end
      if (i == 1 && feed.reserved >= RESERVED_WORDS) fail("u_pke1 took beat 0 while eight point words were reserved");
      feed.reserved++;
      if (measure) feed.measured++;
      point = int'(spec_point[6*i +: 6]);
      feed.open = 1'b1;
      feed.open_beats = 1;
      feed.open_cycle = core_cycle;
      feed.open_spectrum = new(point);
      feed.open_spectrum.label = label;
      feed.open_options = feed.options;
      if (point == 0) begin
        lead = core_cycle - last_strobe_edge;
        if (lead < STROBE_LEAD) fail($sformatf("bench error: point 0 starts %0d cycles after a strobe", lead));
        if (strobe_edges.size() > 0) begin
          if (lead < lead_min) lead_min = lead;
          if (lead > lead_max) lead_max = lead;
          lead_lines++;
        end
        feed.line_tag = timestamp_in_force(i);
        feed.lines_bound[line] = feed.line_tag;
      end
      feed.open_tag = feed.line_tag;
      for (int k = 0; k < LANES; k++) feed.open_spectrum.raw[k] = spec_data[192*i + 12*k +: 12];
    end else if (!feed.open) begin
      if (!stray) fail($sformatf("bench error: u_pke%0d took a beat with no spectrum open", i));
      feed.stray_beats++;
      feed.events[0] = 1'b1;
    end else begin
      for (int k = 0; k < LANES; k++)
        feed.open_spectrum.raw[LANES*feed.open_beats + k] = spec_data[192*i + 12*k +: 12];
      feed.open_beats++;
      if (feed.open_beats == BEATS) begin
        expect_word(feed, 1'b0);
        feed.open = 1'b0;
      end
    end
  endfunction

  // TIMESTAMP
  function automatic void monitor_timestamp();
    int last;
    last = 2 * HOP - 1;
    if (ts_out_strobe !== ts_pipe_strobe[last])
      fail($sformatf("ts_out_strobe %b, expected %b", ts_out_strobe, ts_pipe_strobe[last]));
    else if (ts_pipe_strobe[last]) begin
      strobes_checked++;
      if (ts_out !== ts_pipe_value[last]) fail($sformatf("ts_out %h, expected %h", ts_out, ts_pipe_value[last]));
    end
    for (int k = last; k > 0; k--) begin
      ts_pipe_strobe[k] = ts_pipe_strobe[k-1];
      ts_pipe_value[k] = ts_pipe_value[k-1];
    end
    ts_pipe_strobe[0] = ts_in_strobe && core_active;
    ts_pipe_value[0] = ts_in;
    if (ts_in_strobe && core_active) begin
      strobe_edges.push_back(core_cycle);
      strobe_values.push_back(ts_in);
    end
  endfunction

  // Each block registers its reset pin, so its registers clear at the second edge that samples the pin low.
  always @(posedge core_clk) begin
    core_cycle++;
    block_rst_n = port_history[RESET_STAGES-1];
    core_active = block_rst_n && port_history[RESET_STAGES];
    port_history = {port_history[RESET_STAGES:0], core_rst_n === 1'b1};
    if (!block_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1) core_resets++;
      if (entry_check && core_seen_reset) check_entry();
      if (core_low_edges > 2 && core_seen_reset) check_core_in_reset();
      core_seen_reset = 1'b1;
      core_reset_state();
    end else begin
      core_low_edges = 0;
      if (core_active && core_seen_reset && first_active_cycle < 0) first_active_cycle = core_cycle;
      if (core_seen_reset && feeds[0] != null) begin
        check_core_known();
        monitor_east();
        foreach (feeds[i]) monitor_spectrum(feeds[i]);
        monitor_west();
        monitor_timestamp();
      end
    end
  end

  // FABRIC OUTPUTS
  // The masters drive IDLE during the reset, and the slaves answer OKAY at once.
  bit fabric_seen_reset = 1'b0;
  int fabric_low_edges = 0;

  function automatic void fabric_reset_state();
    foreach (feeds[i]) begin
      feeds[i].registers = RESET_CONFIG;
      if (!feeds[i].holds(RESET_CONFIG)) feeds[i].options.push_back(RESET_CONFIG);
      feeds[i].config_time = $realtime;
      feeds[i].irq_enable = 0;
      feeds[i].irq_enable_time = $realtime;
      feeds[i].mem_command = '0;
      foreach (feeds[i].staged[k]) feeds[i].staged[k] = '0;
      feeds[i].events = '0;
      feeds[i].status_unsure = 1'b1;
      feeds[i].access_toggle = 1'b0;
    end
  endfunction

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_low_edges++;
      if (fabric_low_edges == 1) fabric_resets++;
      if (fabric_low_edges > 1 && fabric_seen_reset) begin
        if (irq !== 2'b00) fail($sformatf("irq is %b during the fabric reset", irq));
        if (ahb_hreadyout !== 2'b11 || ahb_hresp !== 2'b00)
          fail($sformatf("hreadyout %b and hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      end
      fabric_seen_reset = 1'b1;
      if (feeds[0] != null) fabric_reset_state();
    end else begin
      fabric_low_edges = 0;
      if (fabric_seen_reset && feeds[0] != null) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
          fail($sformatf("unknown fabric output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
        foreach (feeds[i])
          if (feeds[i].irq_enable == 0 && $realtime > feeds[i].irq_enable_time + 2 * FABRIC_PERIOD_PS * 1ps &&
              irq[i] !== 1'b0)
            fail($sformatf("irq[%0d] is high with no interrupt enabled", i));
      end
    end
  end

  // CLOCK WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // AHB MASTERS
  // One process drives each instance's bus, and the agents only post transfers to it. The simulator copies a
  // task into every place that calls it, so the bus protocol is written out once.
  bit bus_pending [INSTANCES] = '{default: 1'b0};
  bit request_write [INSTANCES];
  logic [11:0] request_address [INSTANCES];
  logic [31:0] request_data [INSTANCES];
  logic [2:0] request_size [INSTANCES];
  bit request_now [INSTANCES];
  logic [31:0] result_data [INSTANCES];
  int result_response [INSTANCES];
  int result_waits [INSTANCES];
  realtime address_time [INSTANCES];
  bit data_phase [INSTANCES] = '{default: 1'b0};

  function automatic void bus_idle(int i);
    bus_select[i] = 1'b0;
    bus_trans[i] = IDLE;
    bus_address[i] = 12'(random.next());
    bus_write[i] = random.next() % 2;
    bus_size[i] = 3'd2;
  endfunction

  task automatic bus_engine(int i);
    bit previous_error;
    forever begin
      wait (bus_pending[i]);
      if (!request_now[i]) @(negedge fabric_clk);
      bus_select[i] = 1'b1;
      bus_address[i] = request_address[i];
      bus_trans[i] = NONSEQ;
      bus_write[i] = request_write[i];
      bus_size[i] = request_size[i];
      bus_burst[i] = 3'(random.next());
      bus_protection[i] = 4'(random.next());
      result_response[i] = OKAY;
      forever begin
        @(posedge fabric_clk);
        if (fabric_rst_n !== 1'b1) begin
          result_response[i] = ABORTED;
          break;
        end
        if (ahb_hreadyout[i] === 1'b1) break;
      end
      address_time[i] = $realtime;
      if (result_response[i] == ABORTED) begin
        bus_idle(i);
      end else begin
        @(negedge fabric_clk);
        bus_idle(i);
        bus_wdata[i] = request_write[i] ? request_data[i] : 32'(random.next());
        data_phase[i] = 1'b1;
        result_waits[i] = 0;
        previous_error = 1'b0;
        forever begin
          @(posedge fabric_clk);
          if (fabric_rst_n !== 1'b1) begin
            result_response[i] = ABORTED;
            break;
          end
          if (ahb_hreadyout[i] === 1'b1) break;
          previous_error = ahb_hresp[i] === 1'b1;
          result_waits[i]++;
        end
        data_phase[i] = 1'b0;
        if (result_response[i] != ABORTED) begin
          result_data[i] = ahb_hrdata[32*i +: 32];
          if (ahb_hresp[i] !== 1'b0 && ahb_hresp[i] !== 1'b1)
            fail($sformatf("u_pke%0d: hresp unknown at address %h", i, request_address[i]));
          result_response[i] = ahb_hresp[i] === 1'b1 ? ERROR : OKAY;
          if (result_response[i] == ERROR && !previous_error)
            fail($sformatf("u_pke%0d: ERROR at address %h without its first cycle", i, request_address[i]));
          if (result_response[i] == OKAY && !request_write[i] && $isunknown(result_data[i]))
            fail($sformatf("u_pke%0d: hrdata unknown at address %h", i, request_address[i]));
          if (result_response[i] == OKAY && result_waits[i] != 0 && request_address[i] != MEM_COMMAND)
            fail($sformatf("u_pke%0d: access to %h took %0d wait states", i, request_address[i], result_waits[i]));
        end
      end
      bus_pending[i] = 1'b0;
    end
  endtask

  initial bus_engine(0);
  initial bus_engine(1);

  task automatic transfer(int i, bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                          output int response, input logic [2:0] size = 3'd2, input bit now = 1'b0);
    request_write[i] = write;
    request_address[i] = address;
    request_data[i] = data;
    request_size[i] = size;
    request_now[i] = now;
    bus_pending[i] = 1'b1;
    wait (!bus_pending[i]);
    rdata = result_data[i];
    response = result_response[i];
  endtask

  // REGISTER SHADOW
  function automatic string response_name(int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "nothing, cut by a fabric reset";
  endfunction

  function automatic void shadow_write(int i, logic [11:0] address, logic [31:0] value);
    instance_feed feed;
    feed = feeds[i];
    case (address)
      START_THRESHOLD: begin
        feed.registers.start_threshold = value[15:0];
        feed.widen(address, value);
      end
      FLOOR: begin
        feed.registers.threshold_floor = value[15:0];
        feed.widen(address, value);
      end
      FRACTION: begin
        feed.registers.fraction = value[7:0];
        feed.widen(address, value);
      end
      POINT_BASE: begin
        feed.registers.point_base = value[8:0];
        feed.widen(address, value);
      end
      STATUS: for (int k = 0; k < 3; k++) if (value[k]) feed.events[k] = 1'b0;
      IRQ_ENABLE: begin
        feed.irq_enable = int'(value[2:0]);
        feed.irq_enable_time = $realtime;
      end
      MEM_COMMAND: feed.mem_command = value & 32'h8000_FF0F;
      default: if (address >= MEM_DATA && address < MEM_DATA + 32) feed.staged[(address - MEM_DATA) / 4] = value;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(int i, logic [11:0] address);
    instance_feed feed;
    feed = feeds[i];
    case (address)
      ID: return BLOCK_ID;
      START_THRESHOLD: return 32'(feed.registers.start_threshold);
      FLOOR: return 32'(feed.registers.threshold_floor);
      FRACTION: return 32'(feed.registers.fraction);
      POINT_BASE: return 32'(feed.registers.point_base);
      IRQ_ENABLE: return 32'(feed.irq_enable);
      MEM_COMMAND: return feed.mem_command;
      default: return feed.staged[(address - MEM_DATA) / 4];
    endcase
  endfunction

  // A STATUS read with CONFIG_PENDING low, sent after the last write, shows that the core holds the registers.
  function automatic void check_status_value(int i, logic [31:0] value, bit quiet);
    instance_feed feed;
    feed = feeds[i];
    if (value[31:10] !== '0 || value[7:3] !== '0) fail($sformatf("u_pke%0d: STATUS unused bits set: %h", i, value));
    if (value[9] === 1'b0 && value[8] === 1'b1 && address_time[i] > feed.config_time) feed.commit();
    if (quiet && !feed.status_unsure && value[2:0] !== feed.events)
      fail($sformatf("u_pke%0d: STATUS bits 2:0 read %b, expected %b from the words and beats seen", i, value[2:0],
                     feed.events));
  endfunction

  task automatic write_register(int i, logic [11:0] address, logic [31:0] value, input int expected = OKAY,
                                input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    int response;
    transfer(i, 1'b1, address, value, unused, response, size);
    if (response != expected)
      fail($sformatf("u_pke%0d: write of %h to %h answered %s, expected %s", i, value, address,
                     response_name(response), response_name(expected)));
    if (response == OKAY) shadow_write(i, address, value);
  endtask

  task automatic read_register(int i, logic [11:0] address, output logic [31:0] value, input int expected = OKAY,
                               input logic [2:0] size = 3'd2, input bit quiet = 1'b0);
    int response;
    transfer(i, 1'b0, address, '0, value, response, size);
    if (response != expected)
      fail($sformatf("u_pke%0d: read of %h answered %s, expected %s", i, address, response_name(response),
                     response_name(expected)));
    if (response == OKAY && address == STATUS) check_status_value(i, value, quiet);
  endtask

  task automatic expect_register(int i, logic [11:0] address, string what);
    logic [31:0] value;
    logic [31:0] expected;
    expected = shadow_read(i, address);
    read_register(i, address, value);
    if (value !== expected)
      fail($sformatf("u_pke%0d: %s: register %h reads %h, expected %h", i, what, address, value, expected));
  endtask

  `include "pair_agent.svh"
  `include "pair_tests.svh"

  // MAIN
  initial begin
    int period_ps;
    int core_high_ps;
    int core_low_ps;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin end
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    foreach (ts_pipe_strobe[k]) begin
      ts_pipe_strobe[k] = 1'b0;
      ts_pipe_value[k] = '0;
    end
    foreach (feeds[i]) feeds[i] = new(i);
    random = new(seed);
    probe_word = random.word128();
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

    case (test_name)
      "workload":   test_workload();
      "chain":      test_chain();
      "timestamp":  test_timestamp();
      "stalls":     test_stalls();
      "core_reset": test_core_reset();
      "mixed":      test_mixed();
      "memories":   test_memories();
      "peaks":      test_peaks();
      "resets":     test_resets();
      "retiming":   test_retiming();
      default:      fail({"unknown test ", test_name});
    endcase

    $display("CASE end: %0d words of u_pke0, %0d of u_pke1, %0d west words and %0d strobes checked, %0d core resets",
             feeds[0].words_checked, feeds[1].words_checked, west_words_checked, strobes_checked, core_resets);
    $display("CASE end: %0d fabric resets, %0d memory words read back, %0d cut words and %0d stray beats",
             fabric_resets, words_read_back, feeds[0].cut_words + feeds[1].cut_words,
             feeds[0].stray_beats + feeds[1].stray_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

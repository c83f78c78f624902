  // AGENTS
  // Each instance has one agent process, and the tests only post operations to it.
  localparam int WAIT_READY = 0;
  localparam int CONFIGURE = 1;
  localparam int LOAD_POINT = 2;
  localparam int CHECK_POINT = 3;
  localparam int CHECK_REGISTERS = 4;
  localparam int REGISTER_TEST = 5;
  localparam int CHECK_STATUS = 6;
  localparam int SET_IRQ_ENABLE = 7;
  localparam int SCRAMBLE_STAGING = 8;
  localparam int FIRST_AFTER_FABRIC = 9;
  localparam int FIRST_AFTER_CORE = 10;
  localparam int COMMAND_AT_RESET = 11;
  localparam int ODD_TOGGLE = 12;

  bit agent_pending [INSTANCES] = '{default: 1'b0};
  int agent_operation [INSTANCES];
  int agent_value [INSTANCES];
  int agent_response [INSTANCES];

  // STAGED ACCESS
  // Bits that MEM_COMMAND does not store are set at random, since they must read back as 0.
  function automatic logic [31:0] command_word(bit write, int target, int address);
    return (32'(write) << 31) | (32'(address) << 8) | 32'(target) | (random.next() & 32'h7FFF_00F0);
  endfunction

  task automatic staged_write(int i, int target, int address, bit [255:0] word, output int response);
    logic [31:0] command;
    logic [31:0] unused;
    instance_feed feed;
    feed = feeds[i];
    for (int k = 0; k < (target < 8 ? 8 : 4); k++)
      if (feed.staged[k] !== word[32*k +: 32]) write_register(i, MEM_DATA + 12'(4 * k), word[32*k +: 32]);
    command = command_word(1'b1, target, address);
    transfer(i, 1'b1, MEM_COMMAND, command, unused, response);
    if (response != ABORTED) shadow_write(i, MEM_COMMAND, command);
    if (response == OKAY) feed.access_toggle = !feed.access_toggle;
    if (response == OKAY) begin
      if (target < 8) feed.model.write_calibration(target, address, word);
      else feed.model.write_coefficients(target - 8, address, word[127:0]);
    end
  endtask

  // A read loads the word into MEM_DATA, whose upper half reads 0 after a coefficient word.
  task automatic staged_read(int i, int target, int address, output bit [255:0] word, output int response);
    logic [31:0] command;
    logic [31:0] value;
    instance_feed feed;
    feed = feeds[i];
    word = '0;
    command = command_word(1'b0, target, address);
    transfer(i, 1'b1, MEM_COMMAND, command, value, response);
    if (response != ABORTED) shadow_write(i, MEM_COMMAND, command);
    if (response != OKAY) return;
    feed.access_toggle = !feed.access_toggle;
    for (int k = 0; k < 8; k++) begin
      read_register(i, MEM_DATA + 12'(4 * k), value);
      word[32*k +: 32] = value;
      feed.staged[k] = value;
    end
  endtask

  // Every calibration and coefficient word of a point, from the desired image.
  task automatic do_load_point(int i, int point);
    instance_feed feed;
    bit [255:0] word;
    int response;
    int target;
    int address;
    feed = feeds[i];
    for (int step = 0; step < 40; step++) begin
      if (step < 32) begin
        target = step / 4;
        address = 4 * point + step % 4;
        word = feed.desired.calibration_word(target, address);
      end else begin
        target = 8 + (point >> 5);
        address = 8 * (point & 31) + step - 32;
        word = {128'd0, feed.desired.coefficients[point][step - 32]};
      end
      staged_write(i, target, address, word, response);
      if (response != OKAY)
        fail($sformatf("u_pke%0d: staged write to target %0d address %0d answered %s", i, target, address,
                       response_name(response)));
    end
    foreach (feed.loaded[k]) if (feed.loaded[k] == point) return;
    feed.loaded.push_back(point);
  endtask

  task automatic do_check_point(int i, int point);
    instance_feed feed;
    bit [255:0] word;
    bit [255:0] expected;
    int response;
    int target;
    int address;
    feed = feeds[i];
    for (int step = 0; step < 40; step++) begin
      if (step < 32) begin
        target = step / 4;
        address = 4 * point + step % 4;
        expected = feed.model.calibration_word(target, address);
      end else begin
        target = 8 + (point >> 5);
        address = 8 * (point & 31) + step - 32;
        expected = {128'd0, feed.model.coefficient_word(target - 8, address)};
      end
      staged_read(i, target, address, word, response);
      if (response != OKAY)
        fail($sformatf("u_pke%0d: staged read of target %0d address %0d answered %s", i, target, address,
                       response_name(response)));
      else if (word !== expected)
        fail($sformatf("u_pke%0d: target %0d address %0d reads %h, expected %h", i, target, address, word, expected));
      else words_read_back++;
      if (step == 0 || step == 39) expect_register(i, MEM_COMMAND, "after a staged read");
    end
  endtask

  // CONFIGURATION
  // CONFIG_PENDING reads 1 right after a write that changes a value, and 0 within twenty cycles.
  task automatic do_configure(int i);
    instance_feed feed;
    logic [31:0] value;
    realtime written;
    bit changed;
    int polls;
    feed = feeds[i];
    changed = feed.settings != feed.registers;
    write_register(i, START_THRESHOLD, 32'(feed.settings.start_threshold) | (random.next() & 32'hFFFF_0000));
    write_register(i, FLOOR, 32'(feed.settings.threshold_floor));
    write_register(i, FRACTION, 32'(feed.settings.fraction) | (random.next() & 32'hFFFF_FF00));
    write_register(i, POINT_BASE, 32'(feed.settings.point_base));
    written = $realtime;
    polls = 0;
    forever begin
      read_register(i, STATUS, value);
      if (polls == 0 && changed && value[9] !== 1'b1)
        fail($sformatf("u_pke%0d: CONFIG_PENDING did not read 1 right after a configuration change", i));
      if (value[9] === 1'b0 && value[8] === 1'b1) break;
      polls++;
      if ($realtime - written > (CONFIG_DELAY + 2) * FABRIC_PERIOD_PS * 1ps && value[8] === 1'b1) begin
        fail($sformatf("u_pke%0d: CONFIG_PENDING still reads 1 twenty cycles after the last write", i));
        break;
      end
      if (polls > 400) begin
        fail($sformatf("u_pke%0d: STATUS %h never showed the core ready and configured", i, value));
        break;
      end
    end
  endtask

  task automatic do_wait_ready(int i);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_register(i, STATUS, value);
      if (value[9] === 1'b0 && value[8] === 1'b1) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("u_pke%0d: STATUS %h never showed the core ready and configured", i, value));
        break;
      end
    end
  endtask

  task automatic do_check_registers(int i, string what);
    expect_register(i, ID, what);
    expect_register(i, START_THRESHOLD, what);
    expect_register(i, FLOOR, what);
    expect_register(i, FRACTION, what);
    expect_register(i, POINT_BASE, what);
    expect_register(i, IRQ_ENABLE, what);
    expect_register(i, MEM_COMMAND, what);
    for (int k = 0; k < 8; k++) expect_register(i, MEM_DATA + 12'(4 * k), what);
  endtask

  // Every register takes and returns its own bits, and refused transfers change nothing.
  task automatic do_register_test(int i);
    logic [11:0] addresses [$];
    logic [11:0] unlisted [$];
    logic [31:0] value;
    addresses = '{START_THRESHOLD, FLOOR, FRACTION, POINT_BASE, IRQ_ENABLE, MEM_COMMAND};
    for (int k = 0; k < 8; k++) addresses.push_back(MEM_DATA + 12'(4 * k));
    unlisted = '{12'h01C, 12'h024, 12'h028, 12'h03C, 12'h060, 12'h064, 12'h200, 12'hFFC};

    write_register(i, ID, random.next());
    for (int round = 0; round < 2; round++) begin
      foreach (addresses[k]) begin
        value = random.next();
        if (addresses[k] == MEM_COMMAND) value[3:0] = 4'(random.range(10, 15));
        write_register(i, addresses[k], value, addresses[k] == MEM_COMMAND ? ERROR : OKAY);
        if (addresses[k] == MEM_COMMAND) shadow_write(i, MEM_COMMAND, value);
      end
      do_check_registers(i, "register test");
    end

    foreach (addresses[k]) begin
      for (int size = 0; size < 4; size++)
        if (size != 2) write_register(i, addresses[k], random.next(), ERROR, 3'(size));
      write_register(i, addresses[k] | 12'(random.range(1, 3)), random.next(), ERROR);
      read_register(i, addresses[k] | 12'(random.range(1, 3)), value, ERROR);
      read_register(i, addresses[k], value, ERROR, 3'(random.range(0, 1)));
    end
    foreach (unlisted[k]) begin
      write_register(i, unlisted[k], random.next(), ERROR);
      read_register(i, unlisted[k], value, ERROR);
    end
    read_register(i, STATUS, value, ERROR, 3'd1);
    do_check_registers(i, "after refused transfers");
    write_register(i, IRQ_ENABLE, '0);
  endtask

  // Read at a quiet point, compared with the words and beats that the bench saw, then cleared.
  task automatic do_check_status(int i, bit clear);
    instance_feed feed;
    logic [31:0] value;
    bit expected_irq;
    feed = feeds[i];
    read_register(i, STATUS, value, OKAY, 3'd2, 1'b1);
    if (value[8] !== 1'b1 || value[9] !== 1'b0) fail($sformatf("u_pke%0d: STATUS %h at a quiet point", i, value));
    expected_irq = |(value[2:0] & 3'(feed.irq_enable));
    fabric_cycles(2);
    if (irq[i] !== expected_irq)
      fail($sformatf("u_pke%0d: irq is %b with STATUS %b and IRQ_ENABLE %b", i, irq[i], value[2:0],
                     3'(feed.irq_enable)));
    if (!clear) return;
    write_register(i, STATUS, 32'h0000_0007 | (random.next() & 32'hFFFF_FFF8));
    feed.status_unsure = 1'b0;
    read_register(i, STATUS, value, OKAY, 3'd2, 1'b1);
    fabric_cycles(2);
    if (irq[i] !== 1'b0) fail($sformatf("u_pke%0d: irq stays high after STATUS was cleared", i));
  endtask

  // New staging data that no memory word holds, left in MEM_DATA without a command.
  task automatic do_scramble(int i);
    for (int k = 0; k < 8; k++) write_register(i, MEM_DATA + 12'(4 * k), random.next());
  endtask

  // The master starts a transfer in the first cycle after the bus reset ends, and the slave answers it.
  task automatic do_first_after_fabric(int i, bit write_first);
    logic [31:0] value;
    logic [31:0] written;
    int response;
    wait (fabric_rst_n === 1'b0);
    wait (fabric_rst_n === 1'b1);
    written = 32'(random.next() & 32'hFF);
    if (write_first) begin
      transfer(i, 1'b1, FRACTION, written, value, response, 3'd2, 1'b1);
      if (response != OKAY) fail($sformatf("u_pke%0d: first write after the fabric reset answered %s", i,
                                           response_name(response)));
      else shadow_write(i, FRACTION, written);
      expect_register(i, FRACTION, "first write after the fabric reset");
    end else begin
      transfer(i, 1'b0, ID, '0, value, response, 3'd2, 1'b1);
      if (response != OKAY || value !== BLOCK_ID)
        fail($sformatf("u_pke%0d: first read after the fabric reset answered %s with %h", i, response_name(response),
                       value));
      write_register(i, FRACTION, written);
    end
    do_check_registers(i, "after the fabric reset");
  endtask

  // In the first fabric cycle after the core reset ends the core is not ready, so a staged write is refused,
  // while register reads and configuration writes answer OKAY. The refused write carries staging data that no
  // memory word holds.
  task automatic do_first_after_core(int i, bit command_first);
    logic [31:0] value;
    logic [31:0] command;
    int response;
    int target;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    if (command_first) begin
      target = random.range(0, 9);
      command = command_word(1'b1, target, target < 8 ? 4 * feeds[i].loaded[0] : 8 * (feeds[i].loaded[0] & 31));
      transfer(i, 1'b1, MEM_COMMAND, command, value, response);
      if (response != ERROR)
        fail($sformatf("u_pke%0d: staged write in the first cycle after the core reset answered %s", i,
                       response_name(response)));
      if (response != ABORTED) shadow_write(i, MEM_COMMAND, command);
      expect_register(i, MEM_COMMAND, "after the core reset");
    end
    read_register(i, STATUS, value);
    write_register(i, START_THRESHOLD, 32'(feeds[i].registers.start_threshold));
  endtask

  // A staged write whose data phase a reset will meet. The word is left unknown and reloaded by the test.
  task automatic do_command_at_reset(int i, int point);
    bit [255:0] word;
    int target;
    int address;
    target = random.range(0, 7);
    address = 4 * point + random.range(0, 3);
    word = {random.word128(), random.word128()};
    staged_write(i, target, address, word, agent_response[i]);
  endtask

  // The crossing's request toggle stands at 1 when the reset comes, so that a synchronizer that keeps its old
  // value through the reset shows up as a request. One word is written again with the value it holds.
  task automatic do_odd_toggle(int i);
    instance_feed feed;
    int response;
    int point;
    feed = feeds[i];
    if (feed.access_toggle) return;
    point = feed.loaded[random.range(0, feed.loaded.size() - 1)];
    staged_write(i, 0, 4 * point, feed.model.calibration_word(0, 4 * point), response);
    if (response != OKAY) fail($sformatf("u_pke%0d: staged write answered %s", i, response_name(response)));
  endtask

  task automatic agent(int i);
    forever begin
      wait (agent_pending[i]);
      case (agent_operation[i])
        WAIT_READY: do_wait_ready(i);
        CONFIGURE: do_configure(i);
        LOAD_POINT: do_load_point(i, agent_value[i]);
        CHECK_POINT: do_check_point(i, agent_value[i]);
        CHECK_REGISTERS: do_check_registers(i, "register check");
        REGISTER_TEST: do_register_test(i);
        CHECK_STATUS: do_check_status(i, agent_value[i] != 0);
        SET_IRQ_ENABLE: write_register(i, IRQ_ENABLE, 32'(agent_value[i]));
        SCRAMBLE_STAGING: do_scramble(i);
        FIRST_AFTER_FABRIC: do_first_after_fabric(i, agent_value[i] != 0);
        FIRST_AFTER_CORE: do_first_after_core(i, agent_value[i] != 0);
        COMMAND_AT_RESET: do_command_at_reset(i, agent_value[i]);
        ODD_TOGGLE: do_odd_toggle(i);
        default: fail($sformatf("bench error: agent operation %0d", agent_operation[i]));
      endcase
      agent_pending[i] = 1'b0;
    end
  endtask

  initial agent(0);
  initial agent(1);

  task automatic post(int i, int operation, int value = 0);
    agent_operation[i] = operation;
    agent_value[i] = value;
    agent_pending[i] = 1'b1;
  endtask

  task automatic finish_agent(int i);
    wait (!agent_pending[i]);
  endtask

  task automatic request(int i, int operation, int value = 0);
    post(i, operation, value);
    finish_agent(i);
  endtask

  task automatic both(int operation, int value = 0);
    fork
      request(0, operation, value);
      request(1, operation, value);
    join
  endtask

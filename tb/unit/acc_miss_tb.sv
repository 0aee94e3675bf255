// Unit testbench of acc_miss: a cache-side driver, a reordering AXI4 slave and a protocol checker
module acc_miss_tb;

  localparam int RESET_CYCLES = 8;
  localparam int COLD_RESET_CYCLES = 4;
  localparam int TIMEOUT = 5000;
  localparam int REPORT_LIMIT = 20;
  localparam int POOL = 24;

  logic         clk = 1'b0;
  logic         core_reset;
  logic         axi_reset;
  logic         test_enable = 1'b0;
  logic         drain_busy;
  logic         fill_ready;
  logic         fill_request;
  logic [47:6]  fill_request_line;
  logic         fill_request_way;
  logic         fill_beat_valid;
  logic         fill_beat_take;
  logic [8:0]   fill_beat_way_index;
  logic         fill_beat_second;
  logic         fill_beat_error;
  logic [255:0] fill_beat_data;
  logic         victim_ready;
  logic         victim_reserve;
  logic         victim_valid;
  logic [47:6]  victim_line;
  logic [511:0] victim_data;
  logic         flush_pass_done;
  logic         flush_complete;
  logic         flush_error;
  logic         writeback_limit;
  logic         writeback_error;
  logic [47:6]  writeback_error_line;
  logic         read_error;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  always #5 clk = ~clk;

  acc_miss dut (.*);

  acc_axi_slave_model slave (
    .rst (axi_reset),
    .*
  );

  acc_axi_checker protocol (
    .rst                (axi_reset),
    .strobe_off_allowed (core_reset | drain_busy),
    .*
  );

  // ---------------- bench state

  typedef enum {ABSENT, FILLING, PRESENT} line_state_t;

  typedef struct {
    bit           fill;
    logic [47:6]  fill_line;
    logic         fill_way;
    bit           victim;
    logic [47:6]  victim_line;
    logic [511:0] victim_data;
  } operation_t;

  typedef struct {
    logic [47:6]  line;
    logic [511:0] data;
    int           due;
  } victim_t;

  typedef struct {
    logic [47:6]  line;
    logic [511:0] expected;
    bit           error;
    int           beats;
  } fill_t;

  typedef struct {
    logic [47:6] line;
    int          id;
    bit          done;
    bit          in_flush;
  } writeback_t;

  int errors = 0;
  int cycle = 0;
  bit core_held;

  operation_t  operations [$];
  victim_t     victims [$];
  fill_t       fills [logic [8:0]];
  writeback_t  writebacks [$];
  logic [47:6] error_lines [$];

  logic [47:6]  pool_line [POOL];
  line_state_t  pool_state [POOL];
  logic [511:0] expected [logic [47:6]];

  bit flush_waiting;
  bit write_error_seen;
  int fills_done;
  int victims_sent;
  int read_error_beats;
  int read_error_pulses;
  int flushes;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [511:0] host_value(logic [47:6] line);
    if (expected.exists(line)) begin
      return expected[line];
    end
    return slave.line_pattern(line);
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // ---------------- cache-side drivers

  // Core held in reset while the core reset or the drain lasts
  assign core_held = core_reset | drain_busy;

  always @(negedge clk) begin
    fill_request = 1'b0;
    victim_reserve = 1'b0;
    if (!core_held && operations.size() != 0) begin
      if ((!operations[0].fill || fill_ready) && (!operations[0].victim || victim_ready)) begin
        present_operation(operations.pop_front());
      end
    end
  end

  task automatic present_operation(operation_t operation);
    logic [8:0] way_index;

    if (operation.victim) begin
      victim_reserve = 1'b1;
      victims.push_back('{line: operation.victim_line, data: operation.victim_data, due: cycle + victim_delay_min + $urandom_range(victim_delay_max - victim_delay_min)});
      writebacks.push_back('{line: operation.victim_line, id: -1, done: 1'b0, in_flush: 1'b0});
      expected[operation.victim_line] = operation.victim_data;
    end
    if (operation.fill) begin
      fill_request = 1'b1;
      fill_request_line = operation.fill_line;
      fill_request_way = operation.fill_way;
      way_index = {operation.fill_line[13:6], operation.fill_way};
      if (fills.exists(way_index)) fail($sformatf("bench reused way %h", way_index));
      fills[way_index] = '{line: operation.fill_line, expected: host_value(operation.fill_line), error: 1'b0, beats: 0};
      if (slave.read_error_beats.exists(operation.fill_line)) begin
        fills[way_index].error = slave.read_error_beats[operation.fill_line] != 2'b00;
      end
    end
  endtask

  always @(negedge clk) begin
    victim_valid = 1'b0;
    if (!core_held && victims.size() != 0 && victims[0].due <= cycle) begin
      victim_valid = 1'b1;
      victim_line = victims[0].line;
      victim_data = victims[0].data;
      void'(victims.pop_front());
      victims_sent++;
    end
  end

  int take_percent = 60;
  int victim_delay_min = 1;
  int victim_delay_max = 8;
  bit stop_traffic;

  always @(negedge clk) begin
    fill_beat_take = !core_held && fill_beat_valid && int'($urandom_range(99)) < take_percent;
  end

  // ---------------- monitors

  logic core_held_before = 1'b0;
  logic axi_reset_before;
  logic [3:0] writeback_count_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_held) begin
      check_fill_beat();
      check_errors();
      check_flush();
    end
    track_writebacks();
    if (fill_request && !fill_ready) fail("fill request without fill_ready");
    if (victim_reserve && !victim_ready) fail("victim reservation without victim_ready");
    if (core_held && core_held_before && (fill_ready || victim_ready || fill_beat_valid)) fail("cache-side handshake open during reset or drain");
    if (!axi_reset && !axi_reset_before && writeback_limit != writeback_count_before[3]) fail("writeback_limit is not bit 3 of the previous count");
    core_held_before <= core_held;
    axi_reset_before <= axi_reset;
    writeback_count_before <= dut.writeback_count;
  end

  task automatic check_fill_beat();
    logic [8:0] way_index;
    int pool_index;

    if (!(fill_beat_valid && fill_beat_take)) return;
    way_index = fill_beat_way_index;
    if (!fills.exists(way_index)) begin
      fail($sformatf("fill beat for way %h with no fill", way_index));
      return;
    end
    if (fill_beat_second != (fills[way_index].beats == 1)) fail("fill beat order");
    if (!fills[way_index].error && fill_beat_data != fills[way_index].expected[256*fills[way_index].beats +: 256]) begin
      fail($sformatf("fill data of line %h beat %0d: word 0 is %h, expected %h", fills[way_index].line, fills[way_index].beats,
                     fill_beat_data[63:0], fills[way_index].expected[256*fills[way_index].beats +: 64]));
    end
    if (fill_beat_second && fill_beat_error != fills[way_index].error) fail($sformatf("fill error flag of line %h", fills[way_index].line));
    fills[way_index].beats++;
    if (fills[way_index].beats == 2) begin
      for (pool_index = 0; pool_index < POOL; pool_index++) begin
        if (pool_line[pool_index] == fills[way_index].line) begin
          pool_state[pool_index] = fills[way_index].error ? ABSENT : PRESENT;
        end
      end
      fills.delete(way_index);
      fills_done++;
    end
  endtask

  task automatic check_errors();
    if (m_axi_rvalid && m_axi_rready && m_axi_rresp[1]) begin
      read_error_beats++;
    end
    if (read_error) begin
      read_error_pulses++;
    end
    if (m_axi_bvalid && m_axi_bready && m_axi_bresp[1]) begin
      error_lines.push_back(protocol.write_line[m_axi_bid]);
      write_error_seen = 1'b1;
    end
    if (writeback_error) begin
      if (error_lines.size() == 0) begin
        fail("writeback_error without an error response");
      end else if (error_lines.pop_front() != writeback_error_line) begin
        fail($sformatf("writeback_error_line %h", writeback_error_line));
      end
    end
  endtask

  // Every write-back reserved by the end of the pass must have its B before flush_complete
  task automatic check_flush();
    if (flush_pass_done) begin
      foreach (writebacks[index]) begin
        writebacks[index].in_flush = 1'b1;
      end
      flush_waiting = 1'b1;
    end
    if (flush_complete) begin
      if (!flush_waiting) fail("flush_complete without a flush");
      foreach (writebacks[index]) begin
        if (writebacks[index].in_flush && !writebacks[index].done) begin
          fail($sformatf("flush completed before the B of line %h", writebacks[index].line));
        end
      end
      if (flush_error != write_error_seen) fail("flush_error");
      foreach (writebacks[index]) begin
        writebacks[index].in_flush = 1'b0;
      end
      write_error_seen = 1'b0;
      flush_waiting = 1'b0;
      flushes++;
    end
  endtask

  // A B at the edge of its own AW handshake is a stray, so B goes first
  task automatic track_writebacks();
    if (m_axi_bvalid && m_axi_bready) begin
      foreach (writebacks[index]) begin
        if (writebacks[index].id == int'(m_axi_bid) && !writebacks[index].done) begin
          writebacks[index].done = 1'b1;
          break;
        end
      end
    end
    if (m_axi_awvalid && m_axi_awready) begin
      foreach (writebacks[index]) begin
        if (writebacks[index].id < 0 && writebacks[index].line == m_axi_awaddr[47:6]) begin
          writebacks[index].id = int'(m_axi_awid);
          break;
        end
      end
    end
    while (writebacks.size() != 0 && writebacks[0].done && !writebacks[0].in_flush) begin
      void'(writebacks.pop_front());
    end
  endtask

  // ---------------- test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_quiet();
    int waited = 0;
    while (operations.size() != 0 || victims.size() != 0 || fills.size() != 0 || !protocol.idle() || dut.writeback_count != 0) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("traffic did not finish");
        return;
      end
    end
  endtask

  task automatic fill_line(logic [47:6] line);
    operations.push_back('{fill: 1'b1, fill_line: line, fill_way: line[14], victim: 1'b0, victim_line: '0, victim_data: '0});
  endtask

  task automatic write_back(logic [47:6] line);
    operations.push_back('{fill: 1'b0, fill_line: '0, fill_way: 1'b0, victim: 1'b1, victim_line: line, victim_data: random_line_data()});
  endtask

  task automatic flush();
    int waited = 0;
    @(negedge clk);
    flush_pass_done = 1'b1;
    @(negedge clk);
    flush_pass_done = 1'b0;
    while (flush_waiting) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("flush did not complete");
        return;
      end
    end
  endtask

  // Forget everything the cache side had in flight, as its reset does
  task automatic forget_cache_side();
    operations.delete();
    victims.delete();
    fills.delete();
    writebacks.delete();
    error_lines.delete();
    flush_waiting = 1'b0;
    write_error_seen = 1'b0;
    foreach (pool_state[index]) begin
      if (pool_state[index] == FILLING) pool_state[index] = ABSENT;
    end
  endtask

  task automatic warm_reset(string phase, int strobe_off_expected);
    int waited = 0;
    int strobe_off_before;

    strobe_off_before = slave.strobe_off_beats;
    core_reset = 1'b1;
    forget_cache_side();
    wait_cycles(RESET_CYCLES);
    core_reset = 1'b0;

    // The stalled channel moves again only after the reset, so the drain outlasts it
    wait_cycles(5);
    slave.stall_ar = 1'b0;
    slave.stall_aw = 1'b0;
    slave.stall_w = 1'b0;
    slave.hold_r = 1'b0;
    slave.hold_b = 1'b0;
    while (drain_busy) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("drain after reset with %s did not end", phase));
        return;
      end
    end
    if (!protocol.idle()) fail($sformatf("bus not idle after the drain (%s)", phase));
    if (dut.writeback_count != 0) fail($sformatf("write-backs counted after the drain (%s)", phase));
    wait_cycles(1);
    if (!fill_ready || !victim_ready) fail($sformatf("no fill_ready or victim_ready right after the drain (%s)", phase));
    if (slave.strobe_off_beats - strobe_off_before != strobe_off_expected) fail($sformatf("%0d beats with WSTRB 0 (%s)", slave.strobe_off_beats - strobe_off_before, phase));
    $display("acc_miss_tb: warm reset with %s, drain ended %0d cycles after the reset, %0d beats with WSTRB 0",
             phase, waited, slave.strobe_off_beats - strobe_off_before);
  endtask

  task automatic cold_reset();
    axi_reset = 1'b1;
    core_reset = 1'b1;
    forget_cache_side();
    forget_host();
    slave.stall_ar = 1'b0;
    slave.stall_aw = 1'b0;
    slave.stall_w = 1'b0;
    slave.hold_r = 1'b0;
    slave.hold_b = 1'b0;
    wait_cycles(COLD_RESET_CYCLES);
    axi_reset = 1'b0;
    core_reset = 1'b0;
    wait_cycles(1);
    if (drain_busy || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) fail("state left after the cold reset");
    if (dut.writeback_count != 0) fail("write-backs counted after the cold reset");
    wait_cycles(1);
    if (!fill_ready || !victim_ready) fail("no fill_ready or victim_ready after the cold reset");
  endtask

  // ---------------- tests

  // Random fills, evictions and clean write-backs over a pool of lines in distinct sets
  task automatic test_traffic(int count);
    int index;
    int victim_index;

    for (int step = 0; step < count && !stop_traffic; step++) begin
      while (operations.size() > 2) @(negedge clk);
      index = $urandom_range(POOL - 1);
      if (pool_state[index] == ABSENT) begin
        operations.push_back('{fill: 1'b1, fill_line: pool_line[index], fill_way: pool_line[index][14], victim: 1'b0, victim_line: '0, victim_data: '0});
        pool_state[index] = FILLING;
        victim_index = $urandom_range(POOL - 1);
        if (pool_state[victim_index] == PRESENT && $urandom_range(1) == 1) begin
          operations[operations.size() - 1].victim = 1'b1;
          operations[operations.size() - 1].victim_line = pool_line[victim_index];
          operations[operations.size() - 1].victim_data = random_line_data();
          pool_state[victim_index] = ABSENT;
        end
      end else if (pool_state[index] == PRESENT) begin
        write_back(pool_line[index]);
        if ($urandom_range(1) == 1) begin
          pool_state[index] = ABSENT;
        end
      end
      wait_cycles($urandom_range(3));
    end
    while (stop_traffic) @(negedge clk);
    wait_until_quiet();
  endtask

  // Strays on the ID of an AR or AW that waits for its ready, and at the edge of its handshake
  task automatic test_stray_responses();
    int delay_min;
    int delay_max;

    // A stray R on the ID of an AR that waits for ARREADY, then one at the edge of the AR
    // handshake. Either one taken as a beat would show as wrong fill data.
    slave.stall_ar = 1'b1;
    pool_state[5] = FILLING;
    fill_line(pool_line[5]);
    while (!m_axi_arvalid) @(negedge clk);
    slave.stray_read_ids.push_back(m_axi_arid);
    wait_cycles(10);
    slave.stall_ar = 1'b0;
    wait_until_quiet();

    slave.ready_percent = 100;
    slave.stall_ar = 1'b1;
    pool_state[6] = FILLING;
    fill_line(pool_line[6]);
    while (!m_axi_arvalid) @(negedge clk);
    wait_cycles(2);
    slave.stall_ar = 1'b0;
    slave.stray_read_ids.push_back(m_axi_arid);
    wait_until_quiet();

    // An R at the first edge after its AR handshake is no stray
    delay_min = slave.min_delay;
    delay_max = slave.max_delay;
    slave.min_delay = 0;
    slave.max_delay = 0;
    pool_state[7] = FILLING;
    fill_line(pool_line[7]);
    wait_until_quiet();

    // The same for B. The real B comes 60 cycles after the burst, and the flush must wait for it.
    slave.min_delay = 60;
    slave.max_delay = 60;
    slave.ready_percent = 75;
    slave.stall_aw = 1'b1;
    write_back(pool_line[5]);
    while (!m_axi_awvalid) @(negedge clk);
    slave.stray_write_ids.push_back(m_axi_awid);
    wait_cycles(10);
    if (dut.writeback_count != 4'd1) fail("write-back released by a B ahead of its AW handshake");
    slave.stall_aw = 1'b0;
    flush();
    wait_until_quiet();

    slave.ready_percent = 100;
    slave.stall_aw = 1'b1;
    write_back(pool_line[6]);
    while (!m_axi_awvalid) @(negedge clk);
    wait_cycles(2);
    slave.stall_aw = 1'b0;
    slave.stray_write_ids.push_back(m_axi_awid);
    wait_cycles(10);
    if (dut.writeback_count != 4'd1) fail("write-back released by a B at the edge of its AW handshake");
    flush();
    wait_until_quiet();
    slave.min_delay = delay_min;
    slave.max_delay = delay_max;
    slave.ready_percent = 75;
  endtask

  // Start again from host memory as the slave's pattern
  task automatic forget_host();
    for (int index = 0; index < POOL; index++) begin
      pool_state[index] = ABSENT;
      expected.delete(pool_line[index]);
    end
    slave.memory.delete();
  endtask

  int bursts_before;

  initial begin
    for (int index = 0; index < POOL; index++) begin
      pool_line[index] = {20'h12345, 14'(index), 8'(index * 11)};
      pool_state[index] = ABSENT;
    end
    flush_pass_done = 1'b0;
    stop_traffic = 1'b0;
    fill_request = 1'b0;
    victim_reserve = 1'b0;
    victim_valid = 1'b0;
    fill_beat_take = 1'b0;
    flush_waiting = 1'b0;
    write_error_seen = 1'b0;
    fills_done = 0;
    victims_sent = 0;
    read_error_beats = 0;
    read_error_pulses = 0;
    flushes = 0;

    // Power-up
    axi_reset = 1'b1;
    core_reset = 1'b1;
    wait_cycles(COLD_RESET_CYCLES);
    axi_reset = 1'b0;
    core_reset = 1'b0;
    wait_cycles(2);

    // Fills and write-backs interleaved, with random stalls and reordering
    test_traffic(400);
    flush();

    // A fill of a line whose write-back has no B yet, then a second write-back of one line
    slave.hold_b = 1'b1;
    write_back(pool_line[0]);
    pool_state[0] = ABSENT;
    fill_line(pool_line[0]);
    write_back(pool_line[1]);
    write_back(pool_line[1]);
    wait_cycles(30);

    // An R on the waiting fill's ID before its AR left
    slave.stray_read_ids.push_back(4'd0);
    wait_cycles(30);
    if (protocol.count_open(protocol.write_open) != 2) fail("write-backs of one line in flight together, or none sent");
    if (m_axi_arvalid || protocol.count_open(protocol.read_open) != 0) fail("fill sent ahead of the write-back's B");
    slave.hold_b = 1'b0;
    wait_until_quiet();
    pool_state[0] = PRESENT;

    // The flush waits for evictions made before the end of its pass
    slave.hold_b = 1'b1;
    write_back(pool_line[2]);
    write_back(pool_line[3]);
    wait_cycles(30);
    victim_delay_min = 20;
    victim_delay_max = 20;
    write_back(pool_line[4]);
    while (operations.size() != 0) @(negedge clk);
    victim_delay_min = 1;
    victim_delay_max = 8;
    fork
      flush();
      begin
        wait_cycles(40);
        if (!flush_waiting) fail("flush completed while its write-backs wait for B");
        slave.hold_b = 1'b0;
      end
    join
    wait_until_quiet();

    // Error responses
    slave.read_error_beats[pool_line[5]] = 2'b10;
    slave.read_error_beats[pool_line[6]] = 2'b01;
    slave.write_error_lines[pool_line[7]] = 1'b1;
    pool_state[5] = FILLING;
    pool_state[6] = FILLING;
    fill_line(pool_line[5]);
    fill_line(pool_line[6]);
    slave.hold_b = 1'b1;
    write_back(pool_line[8]);
    write_back(pool_line[9]);
    write_back(pool_line[7]);
    wait_cycles(40);
    slave.hold_b = 1'b0;
    wait_until_quiet();
    if (read_error_pulses != read_error_beats || read_error_beats != 2) fail($sformatf("%0d read_error pulses for %0d error beats", read_error_pulses, read_error_beats));
    slave.read_error_beats.delete();
    slave.write_error_lines.delete();
    flush();
    flush();

    // Responses with IDs that have nothing outstanding
    slave.stray_read_ids.push_back(4'd3);
    slave.stray_write_ids.push_back(4'd5);
    wait_cycles(20);

    // writeback_limit at eight write-backs outstanding
    slave.hold_b = 1'b1;
    for (int index = 8; index < 16; index++) write_back(pool_line[index]);
    wait_cycles(60);
    if (dut.writeback_count != 4'd8 || !writeback_limit || victim_ready) fail("writeback_limit not raised at eight write-backs");
    slave.hold_b = 1'b0;
    wait_until_quiet();
    if (writeback_limit) fail("writeback_limit still high");

    // Warm reset in each phase of a burst
    slave.ready_percent = 100;
    slave.stall_w = 1'b1;
    write_back(pool_line[16]);
    write_back(pool_line[17]);
    while (protocol.count_open(protocol.write_open) != 2) @(negedge clk);
    warm_reset("an AW accepted and no W beat sent", 3);

    slave.stall_w = 1'b0;
    write_back(pool_line[18]);
    while (protocol.write_bursts_started == protocol.write_bursts_finished) @(negedge clk);
    warm_reset("one of two W beats sent", 1);

    slave.stall_w = 1'b1;
    write_back(pool_line[19]);
    while (!m_axi_wvalid) @(negedge clk);
    warm_reset("WVALID high and WREADY low", 1);

    take_percent = 0;
    fill_line(pool_line[20]);
    while (!(m_axi_rvalid && m_axi_rready)) @(negedge clk);
    slave.hold_r = 1'b1;
    wait_cycles(3);
    warm_reset("a fill half received and its first beat not taken", 0);
    take_percent = 60;

    slave.hold_b = 1'b1;
    bursts_before = protocol.write_bursts_finished;
    write_back(pool_line[21]);
    while (protocol.write_bursts_finished == bursts_before || m_axi_wvalid) @(negedge clk);
    warm_reset("a B outstanding", 0);

    slave.stall_ar = 1'b1;
    fill_line(pool_line[22]);
    while (!m_axi_arvalid) @(negedge clk);
    warm_reset("ARVALID high and ARREADY low", 0);

    slave.hold_b = 1'b1;
    write_back(pool_line[23]);
    while (operations.size() != 0 || victims.size() != 0) @(negedge clk);
    victim_delay_min = 30;
    victim_delay_max = 30;
    write_back(pool_line[22]);
    wait_cycles(10);
    warm_reset("a victim reserved and its data not yet sent", 0);
    victim_delay_min = 1;
    victim_delay_max = 8;
    slave.ready_percent = 75;

    // Traffic right after the drain, then a cold reset in the middle of it
    forget_host();
    test_traffic(100);
    fork
      test_traffic(300);
      begin
        wait_cycles(150);
        stop_traffic = 1'b1;
        cold_reset();
        stop_traffic = 1'b0;
      end
    join
    forget_host();
    test_traffic(100);
    flush();
    test_stray_responses();

    $display("acc_miss_tb: %0d fills, %0d write-backs, %0d flushes, %0d stray responses, %0d protocol errors, %0d errors",
             fills_done, slave.writes_done, flushes, protocol.stray_responses, protocol.errors, errors);
    if (errors != 0 || protocol.errors != 0 || fills_done == 0) begin
      $fatal(1, "acc_miss_tb FAIL");
    end
    $display("acc_miss_tb PASS");
    $finish;
  end

  initial begin
    #(10 * 200000);
    $fatal(1, "acc_miss_tb FAIL: timeout");
  end

endmodule

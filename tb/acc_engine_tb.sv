// Self-checking top-level testbench of acc_engine
`timescale 1ns / 1ps

module acc_engine_tb;

  // The RTL's parameter LANES is 3 and no run overrides it, so the figure is a
  // constant here rather than something inferred from the measured rate.
  localparam int LANES = 3;

  // Program records, written by model/gen_cases.py
  localparam int PROGRAM_WORDS = 32768;
  localparam logic [7:0] OP_BEGIN = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_STREAM = 8'h03;
  localparam logic [7:0] OP_MEASURE = 8'h04;
  localparam logic [7:0] OP_RING = 8'h05;
  localparam logic [7:0] OP_RING_JOIN = 8'h06;
  localparam logic [7:0] OP_PASS = 8'h07;
  localparam logic [7:0] OP_FLUSH = 8'h08;
  localparam logic [7:0] OP_FLUSH_WAIT = 8'h09;
  localparam logic [7:0] OP_WAIT = 8'h0A;
  localparam logic [7:0] OP_CYCLES = 8'h0B;
  localparam logic [7:0] OP_CHECK = 8'h0C;
  localparam logic [7:0] OP_FILL = 8'h0D;
  localparam logic [7:0] OP_SET = 8'h0E;
  localparam logic [7:0] OP_ERROR_LINE = 8'h0F;
  localparam logic [7:0] OP_TIMING = 8'h10;
  localparam logic [7:0] OP_RESET = 8'h11;
  localparam logic [7:0] OP_CORE_RESET_SWEEP = 8'h12;
  localparam logic [7:0] OP_RING_RESET_SWEEP = 8'h13;
  localparam logic [7:0] OP_WAIT_READY = 8'h14;
  localparam logic [7:0] OP_JOIN = 8'h15;
  localparam logic [7:0] OP_FIGURE = 8'h16;
  localparam logic [7:0] OP_STRAY = 8'h17;
  localparam logic [7:0] OP_LABEL = 8'h18;
  localparam logic [7:0] OP_EXPECT = 8'h19;
  localparam logic [7:0] OP_TRAFFIC = 8'h1A;
  localparam logic [7:0] OP_HOLD_RESPONSES = 8'h1B;
  localparam logic [7:0] OP_WAIT_WRITES = 8'h1C;
  localparam logic [7:0] OP_WATCH_READY = 8'h1D;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [63:0] PROGRAM_MAGIC = 64'hACC0_BE4C_0000_0001;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;
  localparam logic [15:0] REG_CONTROL = 16'h0004;

  localparam int WAIT_LIMIT = 30000;

  // Program, one record a line, the operation in the low byte
  typedef struct packed {
    logic [255:0] data;
    logic [63:0]  c;
    logic [63:0]  b;
    logic [55:0]  a;
    logic [7:0]   op;
  } record_t;

  record_t program_memory [PROGRAM_WORDS];
  int           pc = 1;
  string        test_name = "";
  int unsigned  seed = 1;
  int unsigned  watchdog_us = 1000;

  // Write-backs outstanding at which in_ready drops, by revision
  logic [3:0]   write_limit = 4'd8;

  // Clocks and resets
  real core_period = 1.142;
  real ring_period = 8.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [63:0]  in_hdr = '0;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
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
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  acc_engine dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_hdr        (in_hdr),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reset windows, in core cycles
  logic checks_on = 1'b0;
  logic fabric_reset;
  logic port_reset = 1'b0;
  logic drain_window = 1'b0;
  logic reset_tolerance = 1'b0;
  logic cold_episode = 1'b0;
  logic draining = 1'b0;
  int   core_low_edges = 0;
  int   release_hold = 0;
  int   drain_hold = 0;
  logic [63:0] cycle = 0;

  // Cold reset of the fabric. Only an overlap of 28 core cycles is a cold
  // reset, and one of up to 20 drains as a core reset alone. With the later
  // reset falling in cycle 0, the master is cleared in cycle 27 or 28, so we
  // reset the fabric from cycle 27 while both stay low, and the master may
  // still show its drain in cycles 27 and 28.
  localparam int COLD_OVERLAP = 28;
  localparam int DRAIN_OVERLAP = 20;
  localparam int CLEAR_EARLIEST = 27;
  int   overlap_edges = 0;
  logic cold_settling;

  always @(posedge core_clk) overlap_edges <= (!core_rst_n && !ring_rst_n) ? overlap_edges + 1 : 0;

  assign fabric_reset = !checks_on || overlap_edges >= CLEAR_EARLIEST;
  assign cold_settling = overlap_edges >= CLEAR_EARLIEST && overlap_edges <= COLD_OVERLAP;

  acc_tb_axi_memory u_memory (
    .clk          (core_clk),
    .fabric_reset (fabric_reset),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .bid          (m_axi_bid),
    .bresp        (m_axi_bresp),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast)
  );

  acc_tb_axi_checker u_checker (
    .clk             (core_clk),
    .enable          (checks_on),
    .drain_window    (drain_window),
    .reset_tolerance (reset_tolerance),
    .cold_window     (fabric_reset),
    .cold_settling   (cold_settling),
    .ingress_reset   (port_reset),
    .write_limit     (write_limit),
    .in_ready        (in_ready),
    .awvalid         (m_axi_awvalid),
    .awready         (m_axi_awready),
    .awid            (m_axi_awid),
    .awaddr          (m_axi_awaddr),
    .awlen           (m_axi_awlen),
    .awsize          (m_axi_awsize),
    .awburst         (m_axi_awburst),
    .awcache         (m_axi_awcache),
    .awprot          (m_axi_awprot),
    .wvalid          (m_axi_wvalid),
    .wready          (m_axi_wready),
    .wdata           (m_axi_wdata),
    .wstrb           (m_axi_wstrb),
    .wlast           (m_axi_wlast),
    .bvalid          (m_axi_bvalid),
    .bready          (m_axi_bready),
    .bid             (m_axi_bid),
    .bresp           (m_axi_bresp),
    .arvalid         (m_axi_arvalid),
    .arready         (m_axi_arready),
    .arid            (m_axi_arid),
    .araddr          (m_axi_araddr),
    .arlen           (m_axi_arlen),
    .arsize          (m_axi_arsize),
    .arburst         (m_axi_arburst),
    .arcache         (m_axi_arcache),
    .arprot          (m_axi_arprot),
    .rvalid          (m_axi_rvalid),
    .rready          (m_axi_rready),
    .rid             (m_axi_rid),
    .rlast           (m_axi_rlast)
  );

  acc_tb_ring_master u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  acc_tb_scoreboard u_scoreboard (
    .clk        (core_clk),
    .enable     (checks_on),
    .port_reset (port_reset),
    .in_reset   (!core_rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  logic failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL %s at %0t, core cycle %0d", reason, $time, cycle);
    failed = 1'b1;
    $finish;
  endtask

  // Clocks. The ring clock starts at an odd offset so that its edges drift
  // against the core's.
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #3.217;
    forever #(ring_period / 2.0) ring_clk = !ring_clk;
  end

  // Reset windows. Each reset passes two synchroniser flops and may take one
  // more stage to reach the logic, so a port may still move in the first four
  // edges after its reset falls.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    // At the shortest cold reset the core reset has risen by the first edge
    // at which the fabric is reset
    if (fabric_reset && checks_on) cold_episode = 1'b1;
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      if (core_low_edges == 1) cold_episode = 1'b0;
      if (core_low_edges == 5) u_scoreboard.forget();
      release_hold = 4;
      draining = 1'b1;
      drain_hold = 3;
    end else begin
      core_low_edges = 0;
      if (release_hold != 0) release_hold = release_hold - 1;
      if (draining && (cold_episode || u_memory.idle)) draining = 1'b0;
      if (!draining && drain_hold != 0) drain_hold = drain_hold - 1;
    end
    reset_tolerance = core_low_edges >= 1 && core_low_edges <= 5;
    port_reset = core_low_edges >= 5 || (core_rst_n && (release_hold != 0 || draining || drain_hold != 0));
    drain_window = !cold_episode && (core_low_edges >= 6 || (core_rst_n && draining));

    if (checks_on) begin
      if (port_reset && in_ready)
        fail($sformatf("in_ready high during a core reset or its drain (%0d edges low, %0d after release, drain %0d)",
                       core_low_edges, 4 - release_hold, draining));
      if ($isunknown({in_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready,
                      m_axi_rready}))
        fail("control output unknown after reset");
    end
  end

  // Ingress driver
  typedef struct packed {
    logic [63:0]  header;
    logic [255:0] data;
    logic [63:0]  expected;
    logic         has_expected;
    logic [15:0]  bytes;
    logic [15:0]  gap;
    logic         exact;
    logic [1:0]   mark;
  } beat_t;

  beat_t beat_queue [$];
  beat_t current_beat;
  logic  presenting = 1'b0;
  logic  beat_taken = 1'b0;
  logic  abort_ingress = 1'b0;
  int    gap_left = 0;
  int unsigned gap_percent = 0;
  logic  noisy_inputs = 1'b1;
  longint unsigned beats_accepted = 0;
  longint unsigned bytes_accepted = 0;

  always @(negedge core_clk) begin
    if (presenting && beat_taken) presenting = 1'b0;
    beat_taken = 1'b0;
    if (abort_ingress) begin
      presenting = 1'b0;
      beat_queue.delete();
      gap_left = 0;
    end
    if (!presenting && beat_queue.size() != 0) begin
      current_beat = beat_queue.pop_front();
      presenting = 1'b1;
      gap_left = int'(current_beat.gap);
      if (!current_beat.exact) begin
        while (gap_left < 8 && $urandom_range(99) < gap_percent) gap_left++;
      end
    end
    if (presenting && gap_left == 0) begin
      in_valid <= 1'b1;
      in_hdr <= current_beat.header;
      in_data <= current_beat.data;
    end else begin
      if (gap_left != 0) gap_left--;
      in_valid <= 1'b0;
      if (noisy_inputs) begin
        in_hdr <= {$urandom, $urandom};
        in_data <= {8{$urandom}};
      end
    end
  end

  // A beat that waits this long means the engine has stopped
  localparam int STALL_LIMIT = 20000;
  int stalled = 0;
  bit trace = 1'b0;

  always @(posedge core_clk) begin
    if (in_valid && !in_ready && core_rst_n) stalled++;
    else stalled = 0;
    if (stalled > STALL_LIMIT)
      fail($sformatf("ingress stalled for %0d cycles at beat %0d with %0d fills and %0d write-backs outstanding, %0d completions owed",
                     stalled, beats_accepted, u_checker.reads_in_flight, u_checker.writes_in_flight,
                     u_scoreboard.packets_expected.size()));
    if (trace) begin
      if (in_valid && in_ready) $display("cycle %0d beat %0d header %h", cycle, beats_accepted, in_hdr);
      if (cpl_valid && cpl_ready) $display("%0t completion %h", $time, cpl_data);
      if (m_axi_arvalid && m_axi_arready) $display("%0t AR %0d %h", $time, m_axi_arid, m_axi_araddr);
      if (m_axi_rvalid && m_axi_rready) $display("%0t R %0d resp %0d last %0d", $time, m_axi_rid, m_axi_rresp, m_axi_rlast);
      if (m_axi_awvalid && m_axi_awready) $display("%0t AW %0d %h", $time, m_axi_awid, m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) $display("%0t W strobe %h last %0d", $time, m_axi_wstrb, m_axi_wlast);
      if (m_axi_bvalid && m_axi_bready) $display("%0t B %0d resp %0d", $time, m_axi_bid, m_axi_bresp);
    end
  end

  // Throughput windows
  logic [63:0] window_start = 0;
  longint unsigned window_bytes = 0;
  logic        window_open = 1'b0;
  string       window_name = "";
  int unsigned window_rate = 0;
  string       window_names [$];
  int unsigned window_rates [$];
  string       measure_name = "";
  int unsigned measure_rate = 0;

  // Strays planned for a number of cycles after the next beat is taken
  logic        stray_planned = 1'b0;
  logic        stray_read = 1'b0;
  logic [7:0]  stray_ids = '0;
  int unsigned stray_delay = 0;
  logic [1:0]  stray_code = '0;

  always @(posedge core_clk) begin
    if (in_valid && in_ready && stray_planned) begin
      stray_planned = 1'b0;
      for (int id = 0; id < 8; id++) begin
        if (!stray_ids[id]) continue;
        if (stray_read) u_memory.stray_read_response(4'(id), stray_code, stray_delay);
        else u_memory.stray_write_response(4'(id), stray_code, stray_delay);
      end
    end
    if (in_valid && in_ready) begin
      beat_taken = 1'b1;
      beats_accepted++;
      bytes_accepted += 64'(current_beat.bytes);
      if (current_beat.has_expected) u_scoreboard.expect_packet(current_beat.expected);
      if (current_beat.mark == 2'd2 && window_open) begin
        $display("FIGURE %s_bytes %0d", window_name, window_bytes);
        $display("FIGURE %s_cycles %0d", window_name, cycle - window_start);
        window_open = 1'b0;
        // The stated rates hold in steady state, so a window may lose 1% to
        // packet boundaries and no more.
        if (window_bytes * 100 < 64'(window_rate) * 64'(LANES) * (cycle - window_start))
          fail($sformatf("%s window moved %0d bytes in %0d cycles, below %0d.%02d bytes per lane and cycle",
                         window_name, window_bytes, cycle - window_start, window_rate / 100, window_rate % 100));
      end
      if (current_beat.mark == 2'd1) begin
        window_name = window_names.pop_front();
        window_rate = window_rates.pop_front();
        window_open = 1'b1;
        window_start = cycle;
        window_bytes = 0;
      end
      if (window_open) window_bytes += 64'(current_beat.bytes);
    end
  end

  function automatic void queue_beat(logic [63:0] header, logic [255:0] data, logic [63:0] expected,
                                     logic has_expected, logic [15:0] bytes, logic [15:0] gap,
                                     logic exact, logic [1:0] mark);
    beat_t beat;
    beat.header = header;
    if (noisy_inputs) beat.header[63:20] = {$urandom, 12'($urandom)};
    beat.data = data;
    beat.expected = expected;
    beat.has_expected = has_expected;
    beat.bytes = bytes;
    beat.gap = gap;
    beat.exact = exact;
    beat.mark = mark;
    beat_queue.push_back(beat);
  endfunction

  // The program runs ahead of the port by up to this many beats, so that
  // register accesses can go on while the engine holds ingress.
  localparam int QUEUE_BEATS = 64;

  task automatic wait_ingress_space();
    while (beat_queue.size() >= QUEUE_BEATS && !abort_ingress) @(negedge core_clk);
  endtask

  function automatic bit ingress_empty();
    return beat_queue.size() == 0 && !presenting;
  endfunction

  // Stream values, the same sequence as the model's
  function automatic logic [63:0] xorshift(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [63:0] element_value(logic [2:0] kind, logic [63:0] random);
    case (kind)
      3'd0: return {random[63], 11'(1023 - 8) + 11'(random[62:59]), random[51:0]};
      3'd1: return {32'd0, random[31], 8'(127 - 8) + 8'(random[30:27]), random[22:0]};
      3'd2: return random;
      default: return {32'd0, random[31:0]};
    endcase
  endfunction

  function automatic int unsigned kind_size(logic [2:0] kind);
    return (kind == 3'd0 || kind == 3'd2) ? 8 : 4;
  endfunction

  // Streams of generated beats
  logic        stream_busy = 1'b0;
  logic        abort_stream = 1'b0;
  logic [15:0] measure_start = '1;
  logic [15:0] measure_end = '1;

  task automatic run_stream(record_t record);
    logic [15:0]  total;
    logic [15:0]  per_packet;
    logic [5:0]   message;
    logic [7:0]   checkpoint;
    logic [3:0]   count;
    logic [2:0]   kind;
    logic         exact;
    logic [63:0]  state;
    logic [63:0]  expected;
    logic [15:0]  start_mark;
    logic [15:0]  end_mark;
    int unsigned  size;
    logic [3:0]   last_count;
    logic         checkpoint_each;
    total = record.a[15:0];
    per_packet = record.a[31:16];
    message = record.a[37:32];
    checkpoint = record.a[45:38];
    count = record.a[49:46];
    kind = record.a[52:50];
    exact = record.a[54];
    state = record.b;
    expected = record.c;
    // A packet's last beat may carry fewer elements, and each packet may
    // start from its own checkpoint, numbered on from the first
    last_count = record.data[3:0] != 4'd0 ? record.data[3:0] : count;
    checkpoint_each = record.data[4];
    start_mark = measure_start;
    end_mark = measure_end;
    measure_start = '1;
    measure_end = '1;
    if (start_mark < total) begin
      window_names.push_back(measure_name);
      window_rates.push_back(measure_rate);
    end
    size = kind_size(kind);
    for (int beat = 0; beat < int'(total); beat++) begin
      logic [255:0] data;
      logic [63:0]  header;
      logic         first;
      logic         last;
      logic [1:0]   mark;
      logic [3:0]   elements;
      logic [7:0]   packet_checkpoint;
      if (abort_stream) break;
      first = beat % int'(per_packet) == 0;
      last = beat % int'(per_packet) == int'(per_packet) - 1;
      elements = last ? last_count : count;
      packet_checkpoint = checkpoint_each ? checkpoint + 8'(beat / int'(per_packet)) : checkpoint;
      expected[7:0] = packet_checkpoint;
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int index = 0; index < int'(elements); index++) begin
        state = xorshift(state);
        if (size == 8) data[64*index +: 64] = element_value(kind, state);
        else data[32*index +: 32] = element_value(kind, state)[31:0];
      end
      header = {44'd0, elements, last, first, packet_checkpoint, message};
      mark = beat == int'(start_mark) ? 2'd1 : beat == int'(end_mark) ? 2'd2 : 2'd0;
      wait_ingress_space();
      if (abort_stream) break;
      queue_beat(header, data, expected, last, 16'(size * elements), 16'd0, exact, mark);
    end
  endtask

  // Register accesses
  logic [1:0]  join_code = '0;
  logic [31:0] join_data = '0;
  logic        join_lost = 1'b0;
  logic        ring_busy = 1'b0;
  int unsigned packets_at_flush_answer = 0;

  // Write-backs outstanding when a flush was asked for must have their B
  // responses before its completion, whether the pass or an eviction sent them.
  logic [7:0]  writes_before_flush = '0;

  always @(posedge core_clk) begin
    if (m_axi_bvalid && m_axi_bready && m_axi_bid < 4'd8) writes_before_flush[m_axi_bid[2:0]] = 1'b0;
    if (cpl_valid && cpl_ready && cpl_data[14] && writes_before_flush != '0)
      fail($sformatf("flush completion before the B responses of write-backs %b", writes_before_flush));
    if (fabric_reset || core_low_edges != 0) writes_before_flush = '0;
  end

  task automatic check_answer(record_t record, logic [1:0] code, logic [31:0] data, logic lost);
    logic [15:0] address;
    logic [1:0]  expected_code;
    logic        either_code;
    logic        check_data;
    logic        lost_allowed;
    logic        alternative;
    logic [31:0] expected_data;
    logic [31:0] mask;
    address = record.a[15:0];
    expected_code = record.a[19:18];
    either_code = record.a[20];
    check_data = record.a[21];
    lost_allowed = record.a[23];
    alternative = record.a[24];
    expected_data = record.c[31:0];
    mask = record.c[63:32];
    if (lost) begin
      if (!lost_allowed) fail($sformatf("ring access to %h lost", address));
      return;
    end
    if (either_code && code == RING_ERROR) return;
    if (code != expected_code)
      fail($sformatf("ring access to %h answered with code %0d, expected %0d", address, code, expected_code));
    if (check_data && code == RING_RESPONSE && (data & mask) != (expected_data & mask)
        && !(alternative && (data & mask) == (record.b[31:0] & mask)))
      fail($sformatf("register %h read %h, expected %h under mask %h", address, data, expected_data, mask));
  endtask

  task automatic ring_access(record_t record);
    logic [1:0]  code;
    logic [31:0] data;
    bit          lost;
    u_ring.access(record.a[17:16], record.a[15:0], record.b[31:0], code, data, lost);
    check_answer(record, code, data, lost);
  endtask

  task automatic ring_background(logic [1:0] code, logic [15:0] address, logic [31:0] data);
    bit lost;
    ring_busy = 1'b1;
    u_ring.access(code, address, data, join_code, join_data, lost);
    join_lost = lost;
    ring_busy = 1'b0;
  endtask

  task automatic flush(record_t record);
    logic [1:0]  code;
    logic [31:0] data;
    bit          lost;
    int unsigned sent;
    u_scoreboard.expect_flush(record.c);
    sent = u_ring.requests_sent;
    fork
      begin
        while (u_ring.requests_sent == sent) @(negedge core_clk);
        @(negedge core_clk);
        writes_before_flush = u_checker.write_busy;
      end
    join_none
    u_ring.access(RING_WRITE, REG_CONTROL, 32'd1, code, data, lost);
    packets_at_flush_answer = u_scoreboard.packets_received;
    if (lost || code != RING_RESPONSE) fail($sformatf("CONTROL write answered with code %0d", code));
  endtask

  task automatic wait_flushes();
    int waited;
    waited = 0;
    while (u_scoreboard.flushes_expected.size() != 0 || ring_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) fail("flush completion missing");
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!ingress_empty() || stream_busy || !u_scoreboard.empty() || ring_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("completions missing: %0d packets and %0d flushes expected",
                       u_scoreboard.packets_expected.size(), u_scoreboard.flushes_expected.size()));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) fail("in_ready never rose");
    end while (!in_ready);
  endtask

  // Fills and write-backs over a stretch of the program, against the counts
  // that the generator derives from the replacement rule
  int unsigned reads_at_mark = 0;
  int unsigned writes_at_mark = 0;

  task automatic count_traffic(record_t record);
    int quiet;
    int waited;
    int unsigned reads;
    int unsigned writes;
    if (!record.a[0]) begin
      reads_at_mark = u_memory.reads_accepted;
      writes_at_mark = u_memory.writes_accepted;
      return;
    end

    // A write-back can still be on its way after the last completion
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(posedge core_clk);
      quiet = u_memory.idle ? quiet + 1 : 0;
      waited++;
      if (waited > WAIT_LIMIT) fail("host memory never went quiet");
    end
    reads = u_memory.reads_accepted - reads_at_mark;
    writes = u_memory.writes_accepted - writes_at_mark;
    if (reads != record.b[31:0] || writes != record.b[63:32])
      fail($sformatf("%s: %0d fills and %0d write-backs, expected %0d and %0d", text_of(record.data), reads, writes,
                     record.b[31:0], record.b[63:32]));
  endtask

  // Write-back limit
  task automatic wait_writes(int unsigned count);
    int waited;
    waited = 0;
    while (u_checker.writes_in_flight != count) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("%0d write-backs outstanding, expected %0d", u_checker.writes_in_flight, count));
    end
  endtask

  // While watched, every write-back comes from the flush that the program
  // starts, so the count that in_ready follows is bounded from above by the
  // bursts not yet answered. With ingress empty, in_ready must be high
  // whenever that bound is below the limit.
  logic        watching = 1'b0;
  logic        watch_taken = 1'b0;
  int unsigned watch_writes = 0;
  logic [63:0] watch_requests [$];
  logic [63:0] watch_responses [$];
  logic [63:0] watch_fall = '0;
  logic [63:0] watch_rise = '0;
  logic        watch_fell = 1'b0;
  logic        watch_rose = 1'b0;

  task automatic watch_ready(int unsigned writes);
    if (!ingress_empty() || !core_rst_n) fail("write-back limit watch started with ingress busy");
    watch_writes = writes;
    watch_requests.delete();
    watch_responses.delete();
    watch_taken = 1'b0;
    watch_fell = 1'b0;
    watch_rose = 1'b0;
    watching = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (watching) begin
      int unsigned answered;
      int unsigned bound;
      answered = 0;
      foreach (watch_responses[index]) if (watch_responses[index] + 4 <= cycle) answered++;
      bound = watch_writes > answered ? watch_writes - answered : 0;
      if (!watch_taken && !in_ready && bound < int'(write_limit))
        fail($sformatf("in_ready low with at most %0d write-backs counted against the limit of %0d", bound,
                       write_limit));
      if (!in_ready && !watch_fell) begin
        watch_fall = cycle;
        watch_fell = 1'b1;
      end
      if (in_ready && watch_fell && !watch_rose) begin
        watch_rise = cycle;
        watch_rose = 1'b1;
      end
      if (in_valid && in_ready) watch_taken = 1'b1;
      if (m_axi_awvalid && m_axi_awready) watch_requests.push_back(cycle);
      if (m_axi_bvalid && m_axi_bready && m_axi_bid < 4'd8) watch_responses.push_back(cycle);
    end
  end

  task automatic end_ready_watch();
    int unsigned limit;
    watching = 1'b0;
    limit = int'(write_limit);
    if (watch_requests.size() != watch_writes || watch_responses.size() != watch_writes)
      fail($sformatf("%0d AW and %0d B handshakes in the watch, expected %0d", watch_requests.size(),
                     watch_responses.size(), watch_writes));
    if (watch_writes < limit) begin
      if (watch_fell) fail($sformatf("in_ready fell in cycle %0d with %0d write-backs", watch_fall, watch_writes));
      $display("write-back limit %0d: in_ready stayed high through %0d write-backs", limit, watch_writes);
      return;
    end
    if (!watch_fell || !watch_rose) fail("in_ready did not fall and rise at the write-back limit");
    // The answer that leaves one fewer than the limit
    if (watch_rise != watch_responses[watch_writes - limit] + 4)
      fail($sformatf("in_ready rose in cycle %0d, the B handshake below the limit was in cycle %0d", watch_rise,
                     watch_responses[watch_writes - limit]));
    $display("write-back limit %0d with %0d write-backs: in_ready low from cycle %0d (AW handshake %0d in cycle %0d) to %0d (B handshake in cycle %0d)",
             limit, watch_writes, watch_fall, limit, watch_requests[limit - 1], watch_rise - 1,
             watch_responses[watch_writes - limit]);
  endtask

  // Host memory
  int unsigned words_checked = 0;

  task automatic check_memory(record_t record);
    logic [47:0] address;
    logic [3:0]  mask;
    logic        covered;
    int unsigned packet;
    address = record.a[47:0];
    mask = record.c[3:0];
    covered = record.c[4];
    packet = record.b[31:0];
    for (int word = 0; word < 4; word++) begin
      logic [47:0] word_address;
      logic [63:0] expected;
      logic [63:0] actual;
      if (!mask[word]) continue;
      word_address = address + 48'(8 * word);
      expected = record.data[64*word +: 64];
      actual = u_memory.read_word(word_address);
      if (covered && packet >= packets_at_flush_answer && actual == u_memory.default_word(word_address)) continue;
      if (actual != expected)
        fail($sformatf("host memory at %h holds %h, expected %h", word_address, actual, expected));
      words_checked++;
    end
  endtask

  task automatic fill_memory(record_t record);
    logic [47:0] address;
    logic [63:0] state;
    logic [2:0]  kind;
    int unsigned words;
    address = record.a[47:0];
    state = record.b;
    words = 32'(record.c[23:0]);
    kind = record.c[26:24];
    for (int word = 0; word < int'(words); word++) begin
      logic [63:0] value;
      if (kind == 3'd1) begin
        state = xorshift(state);
        value[31:0] = element_value(kind, state)[31:0];
        state = xorshift(state);
        value[63:32] = element_value(kind, state)[31:0];
      end else begin
        state = xorshift(state);
        value = kind == 3'd0 ? element_value(kind, state) : state;
      end
      u_memory.write_word(address + 48'(8 * word), value);
    end
  endtask

  // Resets. Each is asserted between clock edges and held for exactly its
  // length in cycles of the clock named.
  record_t beat_in_reset = '0;
  logic         beat_in_reset_valid = 1'b0;

  task automatic core_pulse(real hold);
    real start;
    start = $realtime;
    abort_ingress = 1'b1;
    abort_stream = 1'b1;
    core_rst_n = 1'b0;
    while (stream_busy) @(negedge core_clk);
    @(negedge core_clk);
    @(negedge core_clk);
    abort_ingress = 1'b0;
    abort_stream = 1'b0;
    // A beat that waits through the reset for the first cycle of in_ready
    if (beat_in_reset_valid) begin
      queue_beat(beat_in_reset.b[63:0], beat_in_reset.data, beat_in_reset.c[63:0], beat_in_reset.a[33],
                 beat_in_reset.a[15:0], 16'd0, 1'b1, 2'd0);
      beat_in_reset_valid = 1'b0;
    end
    if ($realtime - start > hold) fail("reset held longer than asked");
    #(hold - ($realtime - start));
    core_rst_n = 1'b1;
  endtask

  task automatic ring_pulse(real hold);
    ring_rst_n = 1'b0;
    #(hold);
    ring_rst_n = 1'b1;
  endtask

  // Both resets with their own lengths, the core reset falling core_lag
  // after the ring reset (before it when negative). An overlap of 21 to 27
  // core cycles is outside the rule, so no run may make one.
  task automatic apply_resets(logic core, logic ring, real core_hold, real ring_hold, real core_lag);
    real offset;
    real core_fall;
    real ring_fall;
    real overlap;
    core_fall = core_lag > 0.0 ? core_lag : 0.0;
    ring_fall = core_lag < 0.0 ? -core_lag : 0.0;
    if (core && ring) begin
      overlap = (core_fall + core_hold < ring_fall + ring_hold ? core_fall + core_hold : ring_fall + ring_hold)
                - (core_fall > ring_fall ? core_fall : ring_fall);
      if (overlap > real'(DRAIN_OVERLAP) * core_period && overlap < real'(COLD_OVERLAP) * core_period)
        fail($sformatf("resets overlap for %.2f core cycles, between a drain and a cold reset", overlap / core_period));
    end
    offset = core_period * real'($urandom_range(90) + 5) / 100.0;
    #(offset);
    fork
      if (core) begin
        #(core_fall);
        core_pulse(core_hold);
      end
      if (ring) begin
        #(ring_fall);
        ring_pulse(ring_hold);
      end
    join
  endtask

  task automatic assert_resets(logic core, logic ring, int unsigned length);
    real hold;
    hold = (ring ? ring_period : core_period) * real'(length);
    apply_resets(core, ring, hold, hold, 0.0);
  endtask

  task automatic reset(record_t record);
    logic        core;
    logic        ring;
    int unsigned length;
    logic [3:0]  trigger;
    int unsigned delay;
    int          waited;
    core = record.a[0];
    ring = record.a[1];
    length = 32'(record.a[17:2]);
    trigger = record.a[21:18];
    delay = 32'(record.a[37:22]);
    if (record.a[38]) begin
      beat_in_reset = program_memory[pc];
      beat_in_reset_valid = 1'b1;
      pc++;
    end
    case (trigger)
      4'd1: begin
        // Some cycles after the next write-back request appears
        waited = 0;
        while (!m_axi_awvalid) begin
          @(posedge core_clk);
          waited++;
          if (waited > WAIT_LIMIT) fail("no write-back came to trigger the reset");
        end
        repeat (delay) @(posedge core_clk);
      end
      4'd2: begin
        // Some cycles after a ring request has been sent
        int unsigned sent;
        sent = u_ring.requests_sent;
        fork
          ring_background(record.c[17:16], record.c[15:0], record.b[31:0]);
        join_none
        while (u_ring.requests_sent == sent) @(posedge core_clk);
        if (ring) repeat (delay) @(posedge ring_clk);
        else repeat (delay) @(posedge core_clk);
      end
      4'd3: begin
        // A fill, a write-back and a half-sent W burst in flight
        u_memory.hold_second_beat = 1'b1;
        waited = 0;
        while (!(u_memory.reads_outstanding != 0 && u_memory.writes_outstanding != 0 && u_memory.burst_open)) begin
          @(posedge core_clk);
          waited++;
          if (waited > WAIT_LIMIT) fail("fills, write-backs and a W burst never met in flight");
        end
        repeat (delay) @(posedge core_clk);
      end
      4'd4: begin
        repeat ($urandom_range(delay)) @(posedge core_clk);
      end
      4'd5: begin
        // An accepted AW whose first W beat waits for WREADY, beside an accepted fill
        u_memory.hold_write_data = 1'b1;
        waited = 0;
        while (!(u_memory.write_requests_open != 0 && m_axi_wvalid && u_memory.reads_outstanding != 0)) begin
          @(posedge core_clk);
          waited++;
          if (waited > WAIT_LIMIT) fail("no W beat waited beside a fill");
        end
        repeat (delay) @(posedge core_clk);
      end
      default: ;
    endcase
    if (record.a[39]) begin
      // Lengths and the core reset's lag behind the ring reset
      apply_resets(core, ring, core_period * real'(record.data[15:0]), ring_period * real'(record.data[31:16]),
                   core_period * real'($signed(record.data[47:32])));
    end else begin
      assert_resets(core, ring, length);
    end
    u_memory.hold_second_beat = 1'b0;
    u_memory.hold_write_data = 1'b0;
  endtask

  // The core reset in each cycle of a register read
  task automatic core_reset_sweep(record_t record);
    logic [15:0] address;
    logic [31:0] expected;
    int unsigned length;
    int unsigned extra;
    logic [63:0] start;
    int unsigned latency;
    int unsigned sent;
    int unsigned errors;
    errors = 0;
    address = record.a[15:0];
    expected = record.c[31:0];
    length = 32'(record.a[47:32]);
    extra = 32'(record.a[31:24]);

    sent = u_ring.requests_sent;
    fork
      ring_background(RING_READ, address, 32'd0);
    join_none
    while (u_ring.requests_sent == sent) @(posedge core_clk);
    start = cycle;
    while (ring_busy) @(posedge core_clk);
    latency = int'(cycle - start);
    if (join_code != RING_RESPONSE || join_data != expected) fail("register read before the sweep failed");

    for (int offset = 0; offset <= int'(latency + extra); offset++) begin
      sent = u_ring.requests_sent;
      fork
        ring_background(RING_READ, address, 32'd0);
      join_none
      while (u_ring.requests_sent == sent) @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      assert_resets(1'b1, 1'b0, length);
      while (ring_busy) @(posedge core_clk);
      if (join_lost) fail("register read lost in a core reset");
      if (join_code == RING_RESPONSE && join_data != expected)
        fail($sformatf("register read across a core reset returned %h, expected %h", join_data, expected));
      if (join_code != RING_RESPONSE && join_code != RING_ERROR)
        fail($sformatf("register read across a core reset answered with code %0d", join_code));
      if (join_code == RING_ERROR) errors++;
      wait_ready();
    end
    $display("core reset swept over %0d cycles of a register read, %0d answered with the error code",
             latency + extra + 1, errors);
  endtask

  // The ring reset in each ring cycle of a register access
  task automatic ring_reset_sweep(record_t record);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0]  code;
    logic [31:0] value;
    bit          lost;
    int unsigned cycles;
    int unsigned sent;
    address = record.a[15:0];
    cycles = 32'(record.a[47:32]);
    u_ring.access(RING_READ, address, 32'd0, code, previous, lost);
    if (lost || code != RING_RESPONSE) fail("register read before the ring reset sweep failed");
    for (int offset = 0; offset < int'(cycles); offset++) begin
      data = previous ^ (32'h0101_0101 << (offset % 8));
      sent = u_ring.requests_sent;
      fork
        begin
          ring_busy = 1'b1;
          u_ring.access(RING_WRITE, address, data, join_code, join_data, lost);
          join_lost = lost;
          ring_busy = 1'b0;
        end
      join_none
      while (u_ring.requests_sent == sent) @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      assert_resets(1'b0, 1'b1, 4);
      while (ring_busy) @(posedge ring_clk);
      if (!join_lost && join_code != RING_RESPONSE) fail("register write across a ring reset got an error");

      // The first request allowed after the reset
      u_ring.access(RING_READ, address, 32'd0, code, value, lost);
      if (lost || code != RING_RESPONSE) fail("register read right after a ring reset failed");
      if (value != previous && value != data)
        fail($sformatf("register %h reads %h after a ring reset, expected %h or %h", address, value, previous, data));
      previous = value;
    end
  endtask


  function automatic string text_of(logic [255:0] bits);
    string text;
    text = "";
    for (int index = 31; index >= 0; index--) begin
      if (bits[8*index +: 8] != 8'd0) text = $sformatf("%s%c", text, bits[8*index +: 8]);
    end
    return text;
  endfunction

  task automatic run_program();
    pc = 1;
    forever begin
      record_t record;
      logic [7:0]   op;
      if (pc >= PROGRAM_WORDS) fail("program ran past its end");
      record = program_memory[pc];
      op = record.op;
      pc++;
      case (op)
        OP_BEAT: begin
          wait_ingress_space();
          queue_beat(record.b, record.data, record.c, record.a[33], record.a[15:0],
                     record.a[31:16], record.a[32], 2'd0);
        end
        OP_STREAM: begin
          if (record.a[53]) begin
            stream_busy = 1'b1;
            fork
              begin
                run_stream(record);
                stream_busy = 1'b0;
              end
            join_none
          end else begin
            run_stream(record);
          end
        end
        OP_MEASURE: begin
          measure_start = record.a[15:0];
          measure_end = record.a[31:16];
          measure_name = text_of(record.data);
          measure_rate = 32'(record.a[47:32]);
        end
        OP_RING: begin
          if (record.a[22]) begin
            fork
              ring_background(record.a[17:16], record.a[15:0], record.b[31:0]);
            join_none
            @(posedge ring_clk);
          end else begin
            ring_access(record);
          end
        end
        OP_RING_JOIN: begin
          while (ring_busy) @(posedge ring_clk);
          if (join_lost) $display("register access at %h abandoned by the ring reset", record.a[15:0]);
          check_answer(record, join_code, join_data, join_lost);
        end
        OP_PASS: u_ring.pass(record.b, record.a[0]);
        OP_FLUSH: begin
          if (record.a[0]) begin
            ring_busy = 1'b1;
            fork
              begin
                flush(record);
                ring_busy = 1'b0;
              end
            join_none
            @(posedge ring_clk);
          end else begin
            flush(record);
            wait_flushes();
          end
        end
        OP_FLUSH_WAIT: wait_flushes();
        OP_WAIT: wait_quiet(record.a[0] ? WAIT_LIMIT * 4 : WAIT_LIMIT);
        OP_CYCLES: repeat (record.a[31:0]) @(posedge core_clk);
        OP_CHECK: check_memory(record);
        OP_FILL: fill_memory(record);
        OP_SET: begin
          for (int word = 0; word < 4; word++) begin
            if (record.c[word]) u_memory.write_word(record.a[47:0] + 48'(8 * word), record.data[64*word +: 64]);
          end
        end
        OP_ERROR_LINE: begin
          if (record.b[4]) u_memory.clear_error_lines();
          else u_memory.add_error_line(record.a[47:0], record.b[0], record.b[1], record.b[3:2], record.b[5]);
        end
        OP_TIMING: begin
          u_memory.read_delay_min = 32'(record.b[15:0]);
          u_memory.read_delay_max = 32'(record.b[31:16]);
          u_memory.write_delay_min = 32'(record.b[47:32]);
          u_memory.write_delay_max = 32'(record.b[63:48]);
          u_memory.arready_percent = 32'(record.c[7:0]);
          u_memory.awready_percent = 32'(record.c[15:8]);
          u_memory.wready_percent = 32'(record.c[23:16]);
          gap_percent = 32'(record.c[31:24]);
          u_scoreboard.ready_percent = 32'(record.c[39:32]);
          u_memory.reorder = record.c[40];
          u_memory.interleave = record.c[41];
          noisy_inputs = record.c[42];
          u_memory.noisy = record.c[42];
          u_ring.noisy = record.c[42];
        end
        OP_RESET: reset(record);
        OP_CORE_RESET_SWEEP: core_reset_sweep(record);
        OP_RING_RESET_SWEEP: ring_reset_sweep(record);
        OP_WAIT_READY: wait_ready();
        OP_JOIN: begin
          while (stream_busy) @(posedge core_clk);
        end
        OP_FIGURE: begin
          if (record.a[32]) $display("FIGURE %s %0d", text_of(record.data), longint'($realtime));
          else if (record.a[33]) $display("FIGURE %s %0d", text_of(record.data), LANES);
          else $display("FIGURE %s %0d", text_of(record.data), record.a[31:0]);
        end
        OP_STRAY: begin
          if (record.a[1]) begin
            stray_planned = 1'b1;
            stray_read = record.a[0];
            stray_ids = record.b[7:0];
            stray_delay = 32'(record.a[31:16]);
            stray_code = record.a[5:4];
          end else if (record.a[2]) begin
            u_memory.arm_ambush(record.a[0], 32'(record.a[31:16]), record.a[5:4]);
          end else if (record.a[0]) begin
            u_memory.stray_read_response(record.a[11:8], record.a[5:4]);
          end else begin
            u_memory.stray_write_response(record.a[11:8], record.a[5:4]);
          end
        end
        OP_LABEL: $display("step %s at %0t", text_of(record.data), $time);
        OP_EXPECT: u_scoreboard.expect_packet(record.c);
        OP_TRAFFIC: count_traffic(record);
        OP_HOLD_RESPONSES: begin
          if (record.a[1]) begin
            u_memory.write_releases += 32'(record.a[15:8]);
          end else begin
            u_memory.hold_write_responses = record.a[0];
            u_memory.write_releases = 0;
          end
        end
        OP_WAIT_WRITES: wait_writes(32'(record.a[7:0]));
        OP_WATCH_READY: begin
          if (record.a[0]) watch_ready(32'(record.a[11:8]));
          else end_ready_watch();
        end
        OP_END: return;
        default: fail($sformatf("unknown program record %h at %0d", op, pc - 1));
      endcase
    end
  endtask

  // Run
  initial begin
    string file;
    string cases;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("trace")) trace = 1'b1;
    // The programs' folder, tests/cases unless +cases= names another (revision
    // A1's programs lie in the A1 build folder)
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (test_name == "random") file = $sformatf("%s/random_%0d.hex", cases, seed);
    else file = $sformatf("%s/%s.hex", cases, test_name);
    for (int index = 0; index < 2; index++) program_memory[index] = '0;
    $readmemh(file, program_memory);
    if (program_memory[0].op != OP_BEGIN || program_memory[0].b != PROGRAM_MAGIC)
      fail($sformatf("no program in %s", file));
    if (program_memory[0].a[31:0] != 0) watchdog_us = program_memory[0].a[31:0];
    case (program_memory[0].c[3:0])
      4'd0: write_limit = 4'd8;
      4'd1: write_limit = 4'd6;
      default: fail($sformatf("unknown revision %0d in %s", program_memory[0].c[3:0], file));
    endcase

    // Cold reset at time zero
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_period * 6.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checks_on = 1'b1;
    wait_ready();

    run_program();

    wait_quiet(WAIT_LIMIT);
    while (!u_memory.idle) @(posedge core_clk);
    while (!u_ring.quiet_now()) @(posedge ring_clk);
    if (u_checker.write_requests_seen != u_checker.write_bursts_seen)
      fail($sformatf("%0d write-back requests but %0d W bursts", u_checker.write_requests_seen,
                     u_checker.write_bursts_seen));
    $display("%0d beats, %0d completions, %0d words of host memory, %0d register accesses, %0d passing ring words, %0d cycles",
             beats_accepted, u_scoreboard.records_checked, words_checked, u_ring.requests_sent, u_ring.passes_checked,
             cycle);
    $display("at most %0d fills and %0d write-backs outstanding, %0d cycles at the write-back limit, %0d W beats drained",
             u_checker.most_reads, u_checker.most_writes, u_checker.cycles_full, u_checker.drained_beats);
    if (!(failed || u_checker.failed || u_ring.failed || u_scoreboard.failed || u_memory.failed)) $display("BENCH PASS");
    $finish;
  end

  // Watchdog, from the program's own estimate
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail("watchdog: the run did not end");
  end

endmodule

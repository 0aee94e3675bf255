// AXI4 protocol and ordering checks on the master port of acc_engine
`timescale 1ns / 1ps

module acc_tb_axi_checker (
  input  logic         clk,
  input  logic         enable,
  input  logic         drain_window,
  input  logic         reset_tolerance,
  input  logic         cold_window,
  input  logic         cold_settling,
  input  logic         ingress_reset,
  input  logic [3:0]   write_limit,
  input  logic         in_ready,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [3:0]   rid,
  input  logic         rlast
);

  // Outstanding transactions by ID
  logic [7:0]  read_busy = '0;
  logic [7:0]  write_busy = '0;
  logic [47:6] read_line [8];
  logic [47:6] write_line [8];

  // Counts seen by the bench top
  int unsigned reads_in_flight = 0;
  int unsigned writes_in_flight = 0;
  int unsigned write_requests_seen = 0;
  int unsigned write_bursts_seen = 0;
  int unsigned drained_beats = 0;
  int unsigned cycles_full = 0;
  int unsigned most_reads = 0;
  int unsigned most_writes = 0;

  // Previous edge
  logic         aw_held = 1'b0;
  logic         w_held = 1'b0;
  logic         ar_held = 1'b0;
  logic [71:0]  aw_payload;
  logic [288:0] w_payload;
  logic [71:0]  ar_payload;
  logic         w_beat_second = 1'b0;
  logic         aw_presented = 1'b0;
  logic         w_presented = 1'b0;
  logic         ar_presented = 1'b0;

  // Cycles in a drain with a W burst owed and no W beat presented
  int unsigned owed_cycles = 0;
  localparam int OWED_LIMIT = 64;

  // Ages in cycles of the latest B handshakes, up to 3
  int unsigned response_ages [$];
  int unsigned writes_counted = 0;

  logic failed = 1'b0;
  longint unsigned edges = 0;

  always @(posedge clk) edges++;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL axi: %s at %0t, core cycle %0d", reason, $time, edges);
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [71:0] request_payload(logic [3:0] id, logic [47:0] address, logic [7:0] length,
                                                  logic [2:0] size, logic [1:0] burst, logic [3:0] cache,
                                                  logic [2:0] prot);
    return {id, address, length, size, burst, cache, prot};
  endfunction

  task automatic check_request(string channel, logic [3:0] id, logic [47:0] address, logic [7:0] length,
                               logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
    if (id > 4'd7) fail($sformatf("%s id %0d above 7", channel, id));
    if (address[5:0] != 6'd0) fail($sformatf("%s address %h not line aligned", channel, address));
    if (length != 8'd1) fail($sformatf("%s len %0d", channel, length));
    if (size != 3'd5) fail($sformatf("%s size %0d", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst %0d", channel, burst));
    if (cache != 4'b0011) fail($sformatf("%s cache %b", channel, cache));
    if (prot != 3'd0) fail($sformatf("%s prot %0d", channel, prot));
  endtask

  function automatic bit line_written(logic [47:6] line);
    for (int id = 0; id < 8; id++) begin
      if (write_busy[id] && write_line[id] == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!enable || cold_window) begin
      if (enable && !cold_settling && (awvalid || wvalid || arvalid)) fail("request valid during a cold reset");
      read_busy = '0;
      write_busy = '0;
      aw_held = 1'b0;
      w_held = 1'b0;
      ar_held = 1'b0;
      w_beat_second = 1'b0;
      aw_presented = 1'b0;
      w_presented = 1'b0;
      ar_presented = 1'b0;
      write_requests_seen = 0;
      write_bursts_seen = 0;
      owed_cycles = 0;
      response_ages.delete();
    end else begin

      // Valid held and payload stable until ready
      if (aw_held && !awvalid) fail("awvalid dropped before awready");
      if (aw_held && request_payload(awid, awaddr, awlen, awsize, awburst, awcache, awprot) != aw_payload)
        fail("AW payload changed while waiting");
      if (w_held && !wvalid) fail("wvalid dropped before wready");
      if (w_held && {wdata, wstrb, wlast} != w_payload) fail("W payload changed while waiting");
      if (ar_held && !arvalid) fail("arvalid dropped before arready");
      if (ar_held && request_payload(arid, araddr, arlen, arsize, arburst, arcache, arprot) != ar_payload)
        fail("AR payload changed while waiting");

      // Requests
      if (awvalid) begin
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot);
        if (!aw_presented) begin
          if (drain_window) fail("new AW during the reset drain");
          if (write_busy[awid[2:0]]) fail($sformatf("AWID %0d reused while outstanding", awid));
          if (line_written(awaddr[47:6]))
            fail($sformatf("second write-back of line %h while one is outstanding", awaddr));
        end
      end
      if (arvalid) begin
        check_request("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot);
        if (!ar_presented) begin
          if (drain_window) fail("new AR during the reset drain");
          if (read_busy[arid[2:0]]) fail($sformatf("ARID %0d reused while outstanding", arid));
        end
        if (line_written(araddr[47:6]) || (awvalid && awaddr[47:6] == araddr[47:6]))
          fail($sformatf("fill of line %h while its write-back is outstanding", araddr));
      end

      // Write data
      if (wvalid) begin
        if (wlast != w_beat_second) fail($sformatf("wlast %0d on beat %0d of a burst", wlast, w_beat_second));
        if (!w_presented && drain_window) begin
          if (wstrb != '0) fail("W beat first presented during the drain has strobes set");
          drained_beats++;
        end else if (!drain_window && !reset_tolerance && !w_held && wstrb != '1) begin
          fail($sformatf("wstrb %h outside a reset drain", wstrb));
        end
      end

      // Responses
      if (bvalid && !bready && !reset_tolerance) fail("bready low while a B response waits");

      // Handshakes. A response at the edge of its ID's request handshake
      // belongs to nothing, so responses are taken first.
      foreach (response_ages[index]) response_ages[index]++;
      while (response_ages.size() != 0 && response_ages[0] > 3) void'(response_ages.pop_front());
      if (bvalid && bready && bid < 4'd8 && write_busy[bid[2:0]]) begin
        write_busy[bid[2:0]] = 1'b0;
        response_ages.push_back(0);
      end
      if (rvalid && rready && rlast && rid < 4'd8) read_busy[rid[2:0]] = 1'b0;
      if (awvalid && awready) begin
        write_busy[awid[2:0]] = 1'b1;
        write_line[awid[2:0]] = awaddr[47:6];
        write_requests_seen++;
      end
      if (wvalid && wready) begin
        w_beat_second = !wlast;
        if (wlast) write_bursts_seen++;
      end
      if (arvalid && arready) begin
        read_busy[arid[2:0]] = 1'b1;
        read_line[arid[2:0]] = araddr[47:6];
      end

      // Every AW accepted before or during a drain gets its W beats
      owed_cycles = drain_window && write_requests_seen > write_bursts_seen && !wvalid ? owed_cycles + 1 : 0;
      if (owed_cycles > OWED_LIMIT)
        fail($sformatf("%0d AW accepted and %0d W bursts sent, no W beat for %0d cycles of the drain",
                       write_requests_seen, write_bursts_seen, owed_cycles));

      aw_held = awvalid && !awready;
      w_held = wvalid && !wready;
      ar_held = arvalid && !arready;
      aw_payload = request_payload(awid, awaddr, awlen, awsize, awburst, awcache, awprot);
      w_payload = {wdata, wstrb, wlast};
      ar_payload = request_payload(arid, araddr, arlen, arsize, arburst, arcache, arprot);
      aw_presented = aw_held;
      w_presented = w_held;
      ar_presented = ar_held;

      // A write-back holds ingress from its AW handshake until three cycles
      // after its B handshake, because the count drops in the cycle after the
      // B and in_ready follows the count two cycles later.
      if (ingress_reset) response_ages.delete();
      writes_counted = $countones(write_busy) + response_ages.size();
      if (writes_counted >= int'(write_limit)) cycles_full++;
      if (!ingress_reset && writes_counted >= int'(write_limit) && in_ready)
        fail($sformatf("in_ready high with %0d write-backs held against the limit of %0d", writes_counted,
                       write_limit));
    end
    reads_in_flight = $countones(read_busy);
    writes_in_flight = $countones(write_busy);
    if (reads_in_flight > most_reads) most_reads = reads_in_flight;
    if (writes_in_flight > most_writes) most_writes = writes_in_flight;
  end

endmodule

// Host memory behind the AXI4 master, with random delays, reordering and error responses
`timescale 1ns / 1ps

module acc_tb_axi_memory (
  input  logic         clk,
  input  logic         fabric_reset,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Settings, written by the bench top
  int unsigned read_delay_min = 4;
  int unsigned read_delay_max = 12;
  int unsigned write_delay_min = 4;
  int unsigned write_delay_max = 12;
  int unsigned arready_percent = 100;
  int unsigned awready_percent = 100;
  int unsigned wready_percent = 100;
  bit reorder = 1'b0;
  bit interleave = 1'b0;
  bit hold_second_beat = 1'b0;
  bit hold_write_data = 1'b0;
  bit noisy = 1'b1;

  // While responses are held, only released ones are sent
  bit hold_write_responses = 1'b0;
  int unsigned write_releases = 0;

  // Host memory, one entry per 8-byte word that was ever written
  logic [63:0] words [logic [44:0]];

  function automatic logic [63:0] default_word(logic [47:0] address);
    logic [63:0] value;
    value = 64'(address[47:3]) * 64'h9E3779B97F4A7C15;
    return value ^ (value >> 29);
  endfunction

  function automatic logic [63:0] read_word(logic [47:0] address);
    if (words.exists(address[47:3])) begin
      return words[address[47:3]];
    end
    return default_word(address);
  endfunction

  function automatic void write_word(logic [47:0] address, logic [63:0] value);
    words[address[47:3]] = value;
  endfunction

  // Error lines
  typedef struct packed {
    logic [47:6] line;
    logic        read_error;
    logic        write_error;
    logic [1:0]  read_beats;
    logic        decode_error;
  } error_line_t;

  error_line_t error_lines [$];

  function automatic void add_error_line(logic [47:0] address, logic read_error, logic write_error,
                                         logic [1:0] read_beats, logic decode_error);
    error_line_t entry;
    entry.line = address[47:6];
    entry.read_error = read_error;
    entry.write_error = write_error;
    entry.read_beats = read_beats;
    entry.decode_error = decode_error;
    error_lines.push_back(entry);
  endfunction

  function automatic void clear_error_lines();
    error_lines.delete();
  endfunction

  function automatic logic [1:0] error_code(error_line_t entry);
    return entry.decode_error ? DECERR : SLVERR;
  endfunction

  // Transactions in flight
  typedef struct packed {
    logic [3:0]   id;
    logic [511:0] data;
    logic [1:0]   response_first;
    logic [1:0]   response_second;
    logic [63:0]  due;
    logic         second;
    logic         stray;
  } read_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [47:0] address;
  } write_request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [1:0]  response;
    logic [63:0] due;
    logic        stray;
  } write_response_t;

  read_t           reads [$];
  write_request_t  write_requests [$];
  write_beat_t     write_beats [$];
  write_response_t write_responses [$];

  logic [63:0] cycle = 0;
  int          read_current = -1;
  int          write_current = -1;
  int          write_burst_beats = 0;
  int unsigned writes_accepted = 0;
  int unsigned reads_accepted = 0;

  // Fill and write-back state seen by the bench top
  int unsigned reads_outstanding = 0;
  int unsigned writes_outstanding = 0;
  int unsigned write_requests_open = 0;
  bit          burst_open = 1'b0;
  bit          idle = 1'b1;

  function automatic int unsigned random_delay(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + $urandom_range(high - low);
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // Responses with an ID that has nothing outstanding. While a stray is
  // waiting, the request channel of its kind stays closed, except in the
  // cycle in which the last stray beat is presented, so that a stray can meet
  // a request handshake at the same edge but never follow it.
  int unsigned strays_waiting_read = 0;
  int unsigned strays_waiting_write = 0;

  // A stray on the ID of the next request, sent while that request waits
  bit          ambush_read = 1'b0;
  bit          ambush_write = 1'b0;
  int unsigned ambush_delay = 0;
  logic [1:0]  ambush_response = OKAY;

  function automatic void stray_write_response(logic [3:0] id, logic [1:0] code = OKAY, int unsigned delay = 0);
    write_response_t response;
    response.id = id;
    response.response = code;
    response.due = cycle + 64'(delay);
    response.stray = 1'b1;
    write_responses.push_back(response);
    strays_waiting_write++;
  endfunction

  function automatic void stray_read_response(logic [3:0] id, logic [1:0] code = OKAY, int unsigned delay = 0);
    read_t entry;
    entry.id = id;
    entry.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    entry.response_first = code;
    entry.response_second = code;
    entry.due = cycle + 64'(delay);
    entry.second = 1'b0;
    entry.stray = 1'b1;
    reads.push_back(entry);
    strays_waiting_read++;
  endfunction

  function automatic void arm_ambush(bit read, int unsigned delay, logic [1:0] code);
    if (read) ambush_read = 1'b1;
    else ambush_write = 1'b1;
    ambush_delay = delay;
    ambush_response = code;
  endfunction

  // A stray that follows the handshake of a request with its ID would be a
  // real response, so the run itself would be wrong.
  logic failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL fabric: %s at %0t, core cycle %0d", reason, $time, cycle);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit read_open(logic [3:0] id);
    foreach (reads[index]) begin
      if (!reads[index].stray && reads[index].id == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit write_open(logic [3:0] id);
    foreach (write_requests[index]) begin
      if (write_requests[index].id == id) return 1'b1;
    end
    foreach (write_responses[index]) begin
      if (!write_responses[index].stray && write_responses[index].id == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Accepting requests and data
  function automatic void accept_read(logic [3:0] id, logic [47:0] address);
    read_t entry;
    logic [47:0] line_address;
    line_address = {address[47:6], 6'd0};
    entry.id = id;
    for (int word = 0; word < 8; word++) begin
      entry.data[64*word +: 64] = read_word(line_address + 48'(8 * word));
    end
    entry.response_first = OKAY;
    entry.response_second = OKAY;
    foreach (error_lines[index]) begin
      if (error_lines[index].line == address[47:6] && error_lines[index].read_error) begin
        if (error_lines[index].read_beats[0]) entry.response_first = error_code(error_lines[index]);
        if (error_lines[index].read_beats[1]) entry.response_second = error_code(error_lines[index]);
      end
    end
    entry.due = cycle + 64'(random_delay(read_delay_min, read_delay_max));
    entry.second = 1'b0;
    entry.stray = 1'b0;
    reads.push_back(entry);
    reads_accepted++;
  endfunction

  // Writes are committed in the order their bursts complete, which is AW order.
  function automatic void commit_writes();
    while (write_requests.size() != 0) begin
      int last_index;
      write_request_t request;
      write_response_t response;
      logic refused;
      last_index = -1;
      foreach (write_beats[index]) begin
        if (last_index < 0 && write_beats[index].last) last_index = index;
      end
      if (last_index < 0) begin
        return;
      end
      request = write_requests.pop_front();
      refused = 1'b0;
      foreach (error_lines[index]) begin
        if (error_lines[index].line == request.address[47:6] && error_lines[index].write_error) begin
          refused = 1'b1;
          response.response = error_code(error_lines[index]);
        end
      end
      for (int beat = 0; beat <= last_index; beat++) begin
        write_beat_t data_beat;
        data_beat = write_beats.pop_front();
        if (!refused && beat < 2) begin
          for (int word = 0; word < 4; word++) begin
            logic [47:0] address;
            logic [63:0] value;
            address = {request.address[47:6], 6'd0} + 48'(32 * beat + 8 * word);
            value = read_word(address);
            for (int lane = 0; lane < 8; lane++) begin
              if (data_beat.strobe[8*word + lane]) value[8*lane +: 8] = data_beat.data[64*word + 8*lane +: 8];
            end
            write_word(address, value);
          end
        end
      end
      if (!refused) response.response = OKAY;
      response.id = request.id;
      response.due = cycle + 64'(random_delay(write_delay_min, write_delay_max));
      response.stray = 1'b0;
      write_responses.push_back(response);
      writes_accepted++;
    end
  endfunction

  function automatic int pick(bit any_order, int count, logic [63:0] due [$]);
    int ready [$];
    for (int index = 0; index < count; index++) begin
      if (due[index] <= cycle) ready.push_back(index);
    end
    if (ready.size() == 0) return -1;
    if (!any_order) return ready[0];
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  // Handshakes at the rising edge, from the values before it. Responses are
  // taken first, so that a stray meeting a request at the same edge is
  // judged against what was open before that edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fabric_reset) begin
      reads.delete();
      write_requests.delete();
      write_beats.delete();
      write_responses.delete();
      read_current = -1;
      write_current = -1;
      write_burst_beats = 0;
      strays_waiting_read = 0;
      strays_waiting_write = 0;
      ambush_read = 1'b0;
      ambush_write = 1'b0;
    end else begin
      if (rvalid && rready) begin
        if (reads[read_current].stray && read_open(reads[read_current].id))
          fail($sformatf("stray R beat on ID %0d after that ID's AR handshake", reads[read_current].id));
        if (reads[read_current].second) begin
          if (reads[read_current].stray) strays_waiting_read--;
          reads.delete(read_current);
          read_current = -1;
        end else begin
          reads[read_current].second = 1'b1;
          if (interleave) read_current = -1;
        end
      end
      if (bvalid && bready) begin
        if (write_responses[write_current].stray) begin
          if (write_open(write_responses[write_current].id))
            fail($sformatf("stray B on ID %0d after that ID's AW handshake", write_responses[write_current].id));
          strays_waiting_write--;
        end
        write_responses.delete(write_current);
        write_current = -1;
      end

      if (arvalid && arready) accept_read(arid, araddr);
      if (awvalid && awready) write_requests.push_back('{id: awid, address: awaddr});
      if (wvalid && wready) begin
        write_beats.push_back('{data: wdata, strobe: wstrb, last: wlast});
        write_burst_beats = wlast ? 0 : write_burst_beats + 1;
      end
      commit_writes();

      // The request that an ambush waits for is held until its stray is in
      if (ambush_read && arvalid) begin
        ambush_read = 1'b0;
        stray_read_response(arid, ambush_response, ambush_delay);
      end
      if (ambush_write && awvalid) begin
        ambush_write = 1'b0;
        stray_write_response(awid, ambush_response, ambush_delay);
      end
    end
  end

  // Outputs change between rising edges
  always @(negedge clk) begin
    logic [63:0] due [$];
    bit          arready_next;
    bit          awready_next;
    bit          responses_held;
    reads_outstanding = 0;
    foreach (reads[index]) if (!reads[index].stray) reads_outstanding++;
    writes_outstanding = write_requests.size() + write_responses.size() - strays_waiting_write;
    write_requests_open = write_requests.size();
    burst_open = write_burst_beats != 0;
    idle = reads.size() == 0 && write_requests.size() == 0 && write_beats.size() == 0
           && write_responses.size() == 0;

    if (fabric_reset) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      arready_next = chance(arready_percent);
      awready_next = chance(awready_percent);
      wready <= !hold_write_data && !(hold_second_beat && burst_open) && chance(wready_percent);

      if (read_current < 0) begin
        due.delete();
        foreach (reads[index]) due.push_back(reads[index].due);
        read_current = pick(reorder, reads.size(), due);
        // A burst that has begun goes on unless beats may interleave
        if (!interleave) begin
          foreach (reads[index]) begin
            if (reads[index].second) read_current = index;
          end
        end
      end
      if (read_current >= 0) begin
        rvalid <= 1'b1;
        rid <= reads[read_current].id;
        rlast <= reads[read_current].second;
        rdata <= reads[read_current].second ? reads[read_current].data[511:256]
                                            : reads[read_current].data[255:0];
        rresp <= reads[read_current].second ? reads[read_current].response_second
                                            : reads[read_current].response_first;
      end else begin
        rvalid <= 1'b0;
        if (noisy) begin
          rid <= 4'($urandom);
          rlast <= 1'($urandom);
          rdata <= {8{$urandom}};
          rresp <= 2'($urandom);
        end
      end

      // Held responses wait for their releases, strays never do
      if (write_current < 0) begin
        responses_held = hold_write_responses && write_releases == 0;
        due.delete();
        foreach (write_responses[index])
          due.push_back(responses_held && !write_responses[index].stray ? '1 : write_responses[index].due);
        write_current = pick(reorder, write_responses.size(), due);
        if (write_current >= 0 && hold_write_responses && !write_responses[write_current].stray) write_releases--;
      end
      if (write_current >= 0) begin
        bvalid <= 1'b1;
        bid <= write_responses[write_current].id;
        bresp <= write_responses[write_current].response;
      end else begin
        bvalid <= 1'b0;
        if (noisy) begin
          bid <= 4'($urandom);
          bresp <= 2'($urandom);
        end
      end

      // Request channels closed while a stray waits
      if (ambush_read || (strays_waiting_read != 0 && !(read_current >= 0 && reads[read_current].stray
                                                        && reads[read_current].second && strays_waiting_read == 1)))
        arready_next = 1'b0;
      if (ambush_write || (strays_waiting_write != 0 && !(write_current >= 0 && write_responses[write_current].stray
                                                          && strays_waiting_write == 1)))
        awready_next = 1'b0;
      arready <= arready_next;
      awready <= awready_next;
    end
  end

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    bid = '0;
    bresp = '0;
  end

endmodule

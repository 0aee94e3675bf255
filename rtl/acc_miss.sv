// Miss handling between the cache and the AXI4 master. Eight fill trackers turn fill requests
// into AR bursts and R beats into fill beats for the cache, and eight write-back trackers with
// two victim buffers turn evictions and flush write-backs into AW and W bursts, in reservation
// order. Every new line is compared with the lines in flight in the cycle after it arrives, so a
// fill waits for the B of any write-back of its line and a write-back for the B of any earlier
// one. A warm core reset drains the bus before the trackers go idle, a cold reset clears them.
module acc_miss (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         axi_reset,
  input  logic         test_enable,
  output logic         drain_busy,

  // Fills
  output logic         fill_ready,
  input  logic         fill_request,
  input  logic [47:6]  fill_request_line,
  input  logic         fill_request_way,
  output logic         fill_beat_valid,
  input  logic         fill_beat_take,
  output logic [8:0]   fill_beat_way_index,
  output logic         fill_beat_second,
  output logic         fill_beat_error,
  output logic [255:0] fill_beat_data,

  // Write-backs
  output logic         victim_ready,
  input  logic         victim_reserve,
  input  logic         victim_valid,
  input  logic [47:6]  victim_line,
  input  logic [511:0] victim_data,

  // Flush and status
  input  logic         flush_pass_done,
  output logic         flush_complete,
  output logic         flush_error,
  output logic         writeback_limit,
  output logic         writeback_error,
  output logic [47:6]  writeback_error_line,
  output logic         read_error,

  // AXI4 master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  localparam int TRACKERS = 8;
  localparam int BUFFERS = 2;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_RESERVED,
    BUFFER_ARRIVED,
    BUFFER_FULL,
    BUFFER_SENDING
  } buffer_state_t;

  function automatic logic [2:0] lowest_set(logic [TRACKERS-1:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int position = TRACKERS - 1; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] count_set(logic [TRACKERS-1:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int position = 0; position < TRACKERS; position++) begin
      count = count + 4'(bits[position]);
    end
    return count;
  endfunction

  // ---------------- AXI4 channel registers

  logic         read_request;
  logic [2:0]   read_request_id;
  logic [47:6]  read_request_line;
  logic         read_request_busy;
  logic         read_request_sent;
  logic         write_request;
  logic [2:0]   write_request_id;
  logic [47:6]  write_request_line;
  logic         write_request_busy;
  logic         write_request_sent;
  logic         write_data_load;
  logic [255:0] write_data;
  logic         write_data_last;
  logic         write_data_void;
  logic         write_data_busy;
  logic         read_beat_valid;
  logic [3:0]   read_beat_id;
  logic [255:0] read_beat_data;
  logic         read_beat_error;
  logic         read_beat_take;
  logic         read_beat_room;
  logic         write_response_valid;
  logic [3:0]   write_response_id;
  logic         write_response_error;

  acc_axi_master u_axi_master (
    .clk                  (clk),
    .rst                  (axi_reset),
    .test_enable          (test_enable),
    .read_request         (read_request),
    .read_request_id      (read_request_id),
    .read_request_line    (read_request_line),
    .read_request_busy    (read_request_busy),
    .read_request_sent    (read_request_sent),
    .write_request        (write_request),
    .write_request_id     (write_request_id),
    .write_request_line   (write_request_line),
    .write_request_busy   (write_request_busy),
    .write_request_sent   (write_request_sent),
    .write_data_load      (write_data_load),
    .write_data           (write_data),
    .write_data_last      (write_data_last),
    .write_data_void      (write_data_void),
    .write_data_busy      (write_data_busy),
    .read_beat_valid      (read_beat_valid),
    .read_beat_id         (read_beat_id),
    .read_beat_data       (read_beat_data),
    .read_beat_error      (read_beat_error),
    .read_beat_take       (read_beat_take),
    .read_beat_room       (read_beat_room),
    .write_response_valid (write_response_valid),
    .write_response_id    (write_response_id),
    .write_response_error (write_response_error),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_awid           (m_axi_awid),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awlen          (m_axi_awlen),
    .m_axi_awsize         (m_axi_awsize),
    .m_axi_awburst        (m_axi_awburst),
    .m_axi_awcache        (m_axi_awcache),
    .m_axi_awprot         (m_axi_awprot),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .m_axi_bid            (m_axi_bid),
    .m_axi_bresp          (m_axi_bresp),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_arcache        (m_axi_arcache),
    .m_axi_arprot         (m_axi_arprot),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast)
  );

  // ---------------- state

  // The trackers follow the registered drain_busy, one cycle behind core_reset, which keeps
  // the reset input off their deep next-state logic. Only the bus actions stop at once.
  logic draining;
  logic bus_stopped;

  assign draining = drain_busy;
  assign bus_stopped = core_reset | drain_busy;

  // Fill trackers
  logic [TRACKERS-1:0]                fill_busy;
  logic [TRACKERS-1:0]                fill_checked;
  logic [TRACKERS-1:0]                fill_issued;
  logic [TRACKERS-1:0]                fill_sent;
  logic [TRACKERS-1:0][1:0]           fill_beats;
  logic [TRACKERS-1:0]                fill_failed;
  logic [TRACKERS-1:0][TRACKERS-1:0]  fill_wait;
  logic [TRACKERS-1:0][BUFFERS-1:0]   fill_mask;
  logic [TRACKERS-1:0][47:6]          fill_line;
  logic [TRACKERS-1:0]                fill_way;

  // Write-back trackers
  logic [TRACKERS-1:0]                writeback_busy;
  logic [TRACKERS-1:0]                writeback_issued;
  logic [TRACKERS-1:0]                writeback_sent;
  logic [TRACKERS-1:0]                writeback_known;
  logic [TRACKERS-1:0][TRACKERS-1:0]  writeback_block;
  logic [TRACKERS-1:0][47:6]          writeback_line;

  // Victim buffers, used in reservation order
  buffer_state_t [BUFFERS-1:0]        buffer_state;
  logic [BUFFERS-1:0][2:0]            buffer_tracker;
  logic [BUFFERS-1:0][511:0]          buffer_data;
  logic [BUFFERS-1:0][47:6]           buffer_line;
  logic                               reserve_pointer;
  logic                               data_pointer;
  logic                               address_pointer;
  logic                               write_pointer;
  logic                               write_beat;

  // Lines that arrived in the previous cycle
  logic        fill_new;
  logic [2:0]  fill_new_id;
  logic [47:6] fill_new_line;
  logic        fill_new_way;
  logic        victim_new;
  logic [2:0]  victim_new_tracker;
  logic        victim_new_buffer;
  logic [47:6] victim_new_line;

  // Fill beat register
  logic [2:0]  head_tracker;

  // Flush
  logic                flush_pending;
  logic [TRACKERS-1:0] flush_set;
  logic                error_sticky;

  // A0 reads only bit 3. The other bits are kept, so that revision A1 can load the
  // limit flop from bits 3, 2 and 1 with one spare gate.
  (* keep *) logic [3:0] writeback_count;

  // ---------------- requests from the cache

  logic       fill_accept;
  logic [2:0] fill_free_index;
  logic       victim_accept;
  logic [2:0] writeback_free_index;
  logic       victim_arrive;

  assign fill_free_index = lowest_set(~fill_busy);
  assign fill_accept = fill_request & fill_ready & !draining;
  assign writeback_free_index = lowest_set(~writeback_busy);
  assign victim_accept = victim_reserve & victim_ready & !draining;
  assign victim_arrive = victim_valid & !draining;

  logic fill_new_clk;

  acc_clock_gate fill_new_gate (
    .clk         (clk),
    .enable      (fill_request),
    .test_enable (test_enable),
    .gated_clk   (fill_new_clk)
  );

  always_ff @(posedge fill_new_clk) begin
    fill_new_id <= fill_free_index;
    fill_new_line <= fill_request_line;
    fill_new_way <= fill_request_way;
  end

  logic victim_new_clk;

  acc_clock_gate victim_new_gate (
    .clk         (clk),
    .enable      (victim_valid),
    .test_enable (test_enable),
    .gated_clk   (victim_new_clk)
  );

  always_ff @(posedge victim_new_clk) begin
    victim_new_tracker <= buffer_tracker[data_pointer];
    victim_new_buffer <= data_pointer;
    victim_new_line <= victim_line;
  end

  // Victim data lands straight in its buffer
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic buffer_clk;

    acc_clock_gate buffer_gate (
      .clk         (clk),
      .enable      (victim_valid & (data_pointer == 1'(buffer))),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    logic [511:0] data_register;
    logic [47:6]  line_register;

    always_ff @(posedge buffer_clk) begin
      data_register <= victim_data;
      line_register <= victim_line;
    end

    assign buffer_data[buffer] = data_register;
    assign buffer_line[buffer] = line_register;
  end

  // ---------------- line compares, one cycle after arrival

  logic [TRACKERS-1:0] fill_new_match;
  logic [TRACKERS-1:0] victim_writeback_match;
  logic [TRACKERS-1:0] victim_fill_match;
  logic                pair_match;

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      fill_new_match[tracker] = writeback_known[tracker] & (writeback_line[tracker] == fill_new_line);
      victim_writeback_match[tracker] = writeback_known[tracker] & (writeback_line[tracker] == victim_new_line);
      victim_fill_match[tracker] = fill_checked[tracker] & (fill_line[tracker] == victim_new_line);
    end
  end

  assign pair_match = victim_new & (fill_new_line == victim_new_line);

  for (genvar tracker = 0; tracker < TRACKERS; tracker++) begin : g_line
    logic fill_line_clk;
    logic writeback_line_clk;

    acc_clock_gate fill_line_gate (
      .clk         (clk),
      .enable      (fill_new & (fill_new_id == 3'(tracker))),
      .test_enable (test_enable),
      .gated_clk   (fill_line_clk)
    );

    logic [47:6] fill_line_register;
    logic        fill_way_register;

    always_ff @(posedge fill_line_clk) begin
      fill_line_register <= fill_new_line;
      fill_way_register <= fill_new_way;
    end

    assign fill_line[tracker] = fill_line_register;
    assign fill_way[tracker] = fill_way_register;

    acc_clock_gate writeback_line_gate (
      .clk         (clk),
      .enable      (victim_new & (victim_new_tracker == 3'(tracker))),
      .test_enable (test_enable),
      .gated_clk   (writeback_line_clk)
    );

    logic [47:6] writeback_line_register;

    always_ff @(posedge writeback_line_clk) begin
      writeback_line_register <= victim_new_line;
    end

    assign writeback_line[tracker] = writeback_line_register;
  end

  // ---------------- AR issue

  // The choice among waiting fills is registered, and only a drain can make it stale
  logic [TRACKERS-1:0] fill_eligible;
  logic                read_choice_valid;
  logic [2:0]          read_choice;

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      fill_eligible[tracker] = fill_busy[tracker] & fill_checked[tracker] & !fill_issued[tracker] & (fill_wait[tracker] == '0) & (fill_mask[tracker] == '0);
    end
  end

  always_ff @(posedge clk) begin
    read_choice <= lowest_set(fill_eligible);
  end

  assign read_request = read_choice_valid & fill_eligible[read_choice] & !read_request_busy & !bus_stopped;
  assign read_request_id = read_choice;
  assign read_request_line = fill_line[read_choice];

  // ---------------- R beats

  logic [2:0] read_tracker;
  logic       read_known;
  logic       read_move;
  logic       read_drop;
  logic       head_valid_next;

  // A beat counts only if its AR handshake took place at an earlier edge, and anything else is
  // a stray. The beat is judged a cycle after its own handshake and fill_sent is set two cycles
  // after the AR handshake, so a stray at the same edge still finds it clear.
  assign read_tracker = read_beat_id[2:0];
  assign read_known = !read_beat_id[3] & fill_sent[read_tracker] & (fill_beats[read_tracker] != 2'd2);
  assign read_move = read_beat_valid & read_known & !bus_stopped & !fill_beat_valid;
  assign read_drop = read_beat_valid & (!read_known | bus_stopped);
  assign read_beat_take = read_move | read_drop;
  assign head_valid_next = read_move | (fill_beat_valid & !fill_beat_take & !bus_stopped);
  assign read_beat_room = !head_valid_next;

  logic head_clk;

  acc_clock_gate head_gate (
    .clk         (clk),
    .enable      (read_move),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  logic [47:6] read_line;
  logic [1:0]  read_beats;

  assign read_line = fill_line[read_tracker];
  assign read_beats = fill_beats[read_tracker];

  always_ff @(posedge head_clk) begin
    fill_beat_data <= read_beat_data;
    fill_beat_way_index <= {read_line[13:6], fill_way[read_tracker]};
    fill_beat_second <= read_beats[0];
    fill_beat_error <= read_beat_error | (read_beats[0] & fill_failed[read_tracker]);
    head_tracker <= read_tracker;
  end

  // ---------------- AW and W issue

  logic [2:0] address_tracker;
  logic       write_issue;

  assign address_tracker = buffer_tracker[address_pointer];
  assign write_issue = (buffer_state[address_pointer] == BUFFER_FULL) & (writeback_block[address_tracker] == '0) & !write_request_busy & !bus_stopped;
  assign write_request = write_issue;
  assign write_request_id = address_tracker;
  assign write_request_line = buffer_line[address_pointer];

  assign write_data_load = (buffer_state[write_pointer] == BUFFER_SENDING) & !write_data_busy;

  // One-hot beat select from flops, because each leg drives 256 bits
  logic [3:0] write_select;

  assign write_data = ({256{write_select[0]}} & buffer_data[0][255:0])
                    | ({256{write_select[1]}} & buffer_data[0][511:256])
                    | ({256{write_select[2]}} & buffer_data[1][255:0])
                    | ({256{write_select[3]}} & buffer_data[1][511:256]);

  assign write_data_last = write_beat;
  assign write_data_void = bus_stopped;

  // ---------------- B responses

  logic                write_known;
  logic                write_error_now;
  logic [TRACKERS-1:0] writeback_release;
  logic [TRACKERS-1:0] fill_release;

  // Same rule for a B against its AW handshake
  assign write_known = write_response_valid & !write_response_id[3] & writeback_sent[write_response_id[2:0]];
  assign write_error_now = write_known & write_response_error & !bus_stopped;

  // ---------------- tracker next state

  logic [TRACKERS-1:0]                fill_busy_next;
  logic [TRACKERS-1:0]                fill_checked_next;
  logic [TRACKERS-1:0]                fill_issued_next;
  logic [TRACKERS-1:0]                fill_sent_next;
  logic [TRACKERS-1:0][1:0]           fill_beats_next;
  logic [TRACKERS-1:0]                fill_failed_next;
  logic [TRACKERS-1:0][TRACKERS-1:0]  fill_wait_next;
  logic [TRACKERS-1:0][BUFFERS-1:0]   fill_mask_next;
  logic [TRACKERS-1:0]                writeback_busy_next;
  logic [TRACKERS-1:0]                writeback_issued_next;
  logic [TRACKERS-1:0]                writeback_sent_next;
  logic [TRACKERS-1:0]                writeback_known_next;
  logic [TRACKERS-1:0][TRACKERS-1:0]  writeback_block_next;
  logic [BUFFERS-1:0]                 buffer_waiting;

  logic [TRACKERS-1:0] victim_new_select;
  logic [BUFFERS-1:0]  victim_new_buffer_select;

  assign victim_new_select = TRACKERS'(1) << victim_new_tracker;
  assign victim_new_buffer_select = BUFFERS'(1) << victim_new_buffer;

  // A fill also waits for every victim reserved by the end of its request cycle until that
  // victim's line has been compared, because the line is not known at reservation.
  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_waiting[buffer] = (buffer_state[buffer] == BUFFER_RESERVED) | (buffer_state[buffer] == BUFFER_ARRIVED);
    end
  end

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      writeback_release[tracker] = (write_known & (write_response_id[2:0] == 3'(tracker))) | (draining & writeback_busy[tracker] & !writeback_issued[tracker]);
    end
  end

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      logic receive;

      fill_busy_next[tracker] = fill_busy[tracker];
      fill_checked_next[tracker] = fill_checked[tracker];
      fill_issued_next[tracker] = fill_issued[tracker];
      fill_sent_next[tracker] = fill_sent[tracker];
      fill_beats_next[tracker] = fill_beats[tracker];
      fill_failed_next[tracker] = fill_failed[tracker];
      fill_wait_next[tracker] = fill_wait[tracker] & ~writeback_release;
      fill_mask_next[tracker] = fill_mask[tracker];

      // Allocation
      if (fill_accept && fill_free_index == 3'(tracker)) begin
        fill_busy_next[tracker] = 1'b1;
        fill_checked_next[tracker] = 1'b0;
        fill_issued_next[tracker] = 1'b0;
        fill_sent_next[tracker] = 1'b0;
        fill_beats_next[tracker] = 2'd0;
        fill_failed_next[tracker] = 1'b0;
      end

      // Own compare
      if (fill_new && fill_new_id == 3'(tracker)) begin
        fill_checked_next[tracker] = 1'b1;
        fill_wait_next[tracker] = fill_new_match & ~writeback_release;
        if (pair_match) begin
          fill_wait_next[tracker] = fill_wait_next[tracker] | victim_new_select;
        end
        fill_mask_next[tracker] = buffer_waiting;
      end

      // A victim line that arrived later
      if (victim_new) begin
        fill_mask_next[tracker] = fill_mask_next[tracker] & ~victim_new_buffer_select;
        if (victim_fill_match[tracker]) begin
          fill_wait_next[tracker] = fill_wait_next[tracker] | victim_new_select;
        end
      end

      if (read_request && read_choice == 3'(tracker)) begin
        fill_issued_next[tracker] = 1'b1;
      end

      if (read_request_sent && m_axi_arid[2:0] == 3'(tracker)) begin
        fill_sent_next[tracker] = 1'b1;
      end

      receive = read_beat_valid & read_known & (read_tracker == 3'(tracker)) & (bus_stopped | !fill_beat_valid);
      if (receive) begin
        fill_beats_next[tracker] = fill_beats[tracker] + 2'd1;
        fill_failed_next[tracker] = fill_failed[tracker] | read_beat_error;
      end

      fill_release[tracker] = (fill_beat_valid & fill_beat_take & fill_beat_second & (head_tracker == 3'(tracker)) & !bus_stopped)
                            | (draining & fill_busy[tracker] & (!fill_issued[tracker] | (fill_beats_next[tracker] == 2'd2)));
      if (fill_release[tracker]) begin
        fill_busy_next[tracker] = 1'b0;
        fill_checked_next[tracker] = 1'b0;
        fill_issued_next[tracker] = 1'b0;
        fill_sent_next[tracker] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int tracker = 0; tracker < TRACKERS; tracker++) begin
      writeback_busy_next[tracker] = writeback_busy[tracker];
      writeback_issued_next[tracker] = writeback_issued[tracker];
      writeback_sent_next[tracker] = writeback_sent[tracker];
      writeback_known_next[tracker] = writeback_known[tracker];
      writeback_block_next[tracker] = writeback_block[tracker] & ~writeback_release;

      if (victim_accept && writeback_free_index == 3'(tracker)) begin
        writeback_busy_next[tracker] = 1'b1;
        writeback_issued_next[tracker] = 1'b0;
        writeback_sent_next[tracker] = 1'b0;
        writeback_known_next[tracker] = 1'b0;
      end

      // Every write-back whose line is known already is older than this one
      if (victim_new && victim_new_tracker == 3'(tracker)) begin
        writeback_known_next[tracker] = 1'b1;
        writeback_block_next[tracker] = victim_writeback_match & ~writeback_release & ~victim_new_select;
      end

      if (write_issue && address_tracker == 3'(tracker)) begin
        writeback_issued_next[tracker] = 1'b1;
      end

      if (write_request_sent && m_axi_awid[2:0] == 3'(tracker)) begin
        writeback_sent_next[tracker] = 1'b1;
      end

      if (writeback_release[tracker]) begin
        writeback_busy_next[tracker] = 1'b0;
        writeback_issued_next[tracker] = 1'b0;
        writeback_sent_next[tracker] = 1'b0;
        writeback_known_next[tracker] = 1'b0;
      end
    end
  end

  // ---------------- buffer next state

  buffer_state_t [BUFFERS-1:0] buffer_state_next;
  logic                        reserve_pointer_next;
  logic                        data_pointer_next;
  logic                        address_pointer_next;
  logic                        write_pointer_next;
  logic                        write_beat_next;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_state_next[buffer] = buffer_state[buffer];
      if (victim_accept && reserve_pointer == 1'(buffer)) begin
        buffer_state_next[buffer] = BUFFER_RESERVED;
      end
      if (victim_arrive && data_pointer == 1'(buffer)) begin
        buffer_state_next[buffer] = BUFFER_ARRIVED;
      end
      if (victim_new && victim_new_buffer == 1'(buffer)) begin
        buffer_state_next[buffer] = BUFFER_FULL;
      end
      if (write_issue && address_pointer == 1'(buffer)) begin
        buffer_state_next[buffer] = BUFFER_SENDING;
      end
      if (write_data_load && write_beat && write_pointer == 1'(buffer)) begin
        buffer_state_next[buffer] = BUFFER_FREE;
      end
      if (draining && buffer_state[buffer] != BUFFER_SENDING) begin
        buffer_state_next[buffer] = BUFFER_FREE;
      end
    end

    address_pointer_next = address_pointer ^ write_issue;
    write_pointer_next = write_pointer ^ (write_data_load & write_beat);
    write_beat_next = write_beat ^ write_data_load;
    if (draining) begin
      reserve_pointer_next = address_pointer;
      data_pointer_next = address_pointer;
    end else begin
      reserve_pointer_next = reserve_pointer ^ victim_accept;
      data_pointer_next = data_pointer ^ victim_arrive;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (victim_accept && reserve_pointer == 1'(buffer)) begin
        buffer_tracker[buffer] <= writeback_free_index;
      end
    end
  end

  // ---------------- control registers

  // The ready flops count this cycle's allocation but not its releases, which keeps the R and
  // B decode off their paths. A tracker or buffer freed now is offered one cycle later.
  logic                drain_busy_next;
  logic [TRACKERS-1:0] fill_busy_allocated;
  logic [TRACKERS-1:0] writeback_busy_allocated;
  logic                buffer_offered;

  assign drain_busy_next = core_reset | (drain_busy & ((fill_busy != '0) | (writeback_busy != '0)));
  assign fill_busy_allocated = fill_busy | ({{(TRACKERS-1){1'b0}}, fill_accept} << fill_free_index);
  assign writeback_busy_allocated = writeback_busy | ({{(TRACKERS-1){1'b0}}, victim_accept} << writeback_free_index);
  assign buffer_offered = (buffer_state[reserve_pointer ^ victim_accept] == BUFFER_FREE);

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      fill_busy <= '0;
      fill_checked <= '0;
      fill_issued <= '0;
      fill_sent <= '0;
      fill_beats <= '0;
      fill_failed <= '0;
      fill_wait <= '0;
      fill_mask <= '0;
      writeback_busy <= '0;
      writeback_issued <= '0;
      writeback_sent <= '0;
      writeback_known <= '0;
      writeback_block <= '0;
      buffer_state <= {BUFFERS{BUFFER_FREE}};
      reserve_pointer <= 1'b0;
      data_pointer <= 1'b0;
      address_pointer <= 1'b0;
      write_pointer <= 1'b0;
      write_beat <= 1'b0;
      write_select <= 4'b0001;
      read_choice_valid <= 1'b0;
      fill_new <= 1'b0;
      victim_new <= 1'b0;
      fill_beat_valid <= 1'b0;
      read_error <= 1'b0;
      drain_busy <= 1'b0;
      fill_ready <= 1'b0;
      victim_ready <= 1'b0;
      writeback_count <= 4'd0;
    end else begin
      fill_busy <= fill_busy_next;
      fill_checked <= fill_checked_next;
      fill_issued <= fill_issued_next;
      fill_sent <= fill_sent_next;
      fill_beats <= fill_beats_next;
      fill_failed <= fill_failed_next;
      fill_wait <= fill_wait_next;
      fill_mask <= fill_mask_next;
      writeback_busy <= writeback_busy_next;
      writeback_issued <= writeback_issued_next;
      writeback_sent <= writeback_sent_next;
      writeback_known <= writeback_known_next;
      writeback_block <= writeback_block_next;
      buffer_state <= buffer_state_next;
      reserve_pointer <= reserve_pointer_next;
      data_pointer <= data_pointer_next;
      address_pointer <= address_pointer_next;
      write_pointer <= write_pointer_next;
      write_beat <= write_beat_next;
      write_select <= 4'b0001 << {write_pointer_next, write_beat_next};
      read_choice_valid <= fill_eligible != '0;
      fill_new <= fill_accept;
      victim_new <= victim_arrive;
      fill_beat_valid <= head_valid_next;
      read_error <= read_move & read_beat_error;
      drain_busy <= drain_busy_next;
      fill_ready <= (fill_busy_allocated != '1) & !drain_busy_next;
      victim_ready <= buffer_offered & (writeback_busy_allocated != '1) & !drain_busy_next;
      writeback_count <= count_set(writeback_busy_next);
    end
  end

  // Kept without reset, so that nothing but writeback_count[3] feeds this flop
  always_ff @(posedge clk) begin
    writeback_limit <= writeback_count[3];
  end

  // ---------------- write-back errors and flush completion

  // The error report leaves one cycle after the B. The released tracker's line register
  // cannot be reloaded before then, since a new victim line takes at least three cycles.
  logic       error_report;
  logic [2:0] error_tracker;
  logic       error_clk;

  always_ff @(posedge clk) begin
    error_tracker <= write_response_id[2:0];
  end

  acc_clock_gate error_gate (
    .clk         (clk),
    .enable      (error_report),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    writeback_error_line <= writeback_line[error_tracker];
  end

  logic flush_done;

  assign flush_done = flush_pending & (flush_set == '0);

  always_ff @(posedge clk) begin
    if (axi_reset || core_reset) begin
      error_report <= 1'b0;
      writeback_error <= 1'b0;
      error_sticky <= 1'b0;
      flush_pending <= 1'b0;
      flush_set <= '0;
      flush_complete <= 1'b0;
      flush_error <= 1'b0;
    end else begin
      error_report <= write_error_now;
      writeback_error <= error_report;
      flush_complete <= flush_done;
      flush_set <= flush_set & writeback_busy_next;
      if (flush_done) begin
        flush_pending <= 1'b0;
        flush_error <= error_sticky | write_error_now;
        error_sticky <= 1'b0;
      end else begin
        error_sticky <= error_sticky | write_error_now;
      end
      if (flush_pass_done) begin
        flush_pending <= 1'b1;
        flush_set <= writeback_busy_next;
      end
    end
  end

endmodule

// Tag unit of the cache: the tag RAM and its port registers, the valid, dirty and LRU flops,
// victim choice, the fill request and victim read registers, and the flush pass. The tag RAM
// has one port, so an allocation write takes it for a cycle. Match reads the set of its group
// again in every cycle it waits, and a group enters lookup only with a read made in the cycle
// before, which no allocation can have overtaken. Valid, dirty and LRU live in flops, so the
// RAM is written only when a line is allocated and never needs clearing.
module acc_tag (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Tag reads for match and lookup, loaded at the end of this cycle
  input  logic        match_read_request,
  input  logic [7:0]  match_read_set,
  output logic        match_read_grant,
  input  logic        reread_request,
  input  logic [7:0]  reread_set,
  output logic        reread_grant,

  // Lookup
  input  logic [47:6] lookup_line,
  input  logic        lookup_fresh,
  input  logic        probe_load,
  input  logic [7:0]  probe_load_set,
  output logic        lookup_hit,
  input  logic [1:0]  way_referenced,
  output logic        allocate_possible,
  input  logic        allocate,
  input  logic        create,
  output logic        create_way,

  // Fill beats, for errors
  input  logic        fill_beat_take,
  input  logic [8:0]  fill_beat_way_index,
  input  logic        fill_beat_second,
  input  logic        fill_beat_error,

  // Fill requests
  input  logic        fill_ready,
  output logic        fill_request,
  output logic [47:6] fill_request_line,
  output logic        fill_request_way,

  // Victims
  input  logic        victim_ready,
  output logic        victim_reserve,
  output logic        victim_pending,
  output logic        victim_request,
  output logic [8:0]  victim_way_index,
  output logic [47:6] victim_request_line,
  input  logic        victim_grant,
  input  logic        victim_busy,

  // Flush
  input  logic        flush_start,
  output logic        flush_hold,
  input  logic        lookup_idle,
  output logic        flush_pass_done
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_PROBE,
    FLUSH_SCAN,
    FLUSH_READ,
    FLUSH_DATA,
    FLUSH_VICTIM,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t flush_state;
  logic [8:0]   flush_pair;
  logic [7:0]   flush_set;
  logic         flush_way;
  logic         flush_read;
  logic         flush_clean;

  assign flush_set = flush_pair[8:1];
  assign flush_way = flush_pair[0];

  // ---------------- valid, dirty and LRU flops

  logic [255:0][1:0] valid;
  logic [255:0][1:0] dirty;
  logic [255:0]      lru;

  logic [7:0]  lookup_set;
  logic [33:0] lookup_tag;
  logic [7:0]  probe_set;
  logic [1:0]  probe_valid;
  logic [1:0]  probe_dirty;
  logic        probe_lru;

  logic        flush_pass;

  assign lookup_set = lookup_line[13:6];
  assign lookup_tag = lookup_line[47:14];
  assign flush_pass = (flush_state != FLUSH_IDLE) & (flush_state != FLUSH_DRAIN);
  assign probe_set = flush_pass ? flush_set : lookup_set;

  // Clear port: a fill error invalidates its way and makes it the LRU one, the flush pass
  // cleans the way it reads out. The error acts on the second beat alone, so that the way is
  // not offered again while the failed fill still has a beat to deliver.
  logic       clear;
  logic [7:0] clear_set;
  logic       clear_way;
  logic       clear_invalidate;

  always_comb begin
    clear = fill_beat_take & fill_beat_error & fill_beat_second;
    clear_set = fill_beat_way_index[8:1];
    clear_way = fill_beat_way_index[0];
    clear_invalidate = 1'b1;
    if (flush_clean) begin
      clear = 1'b1;
      clear_set = flush_set;
      clear_way = flush_way;
      clear_invalidate = 1'b0;
    end
  end

  // One clock gate for every sixteen sets
  for (genvar group = 0; group < 16; group++) begin : g_flags
    logic flags_clk;
    logic flags_enable;

    // The gate opens for the group of the set in lookup whether or not it creates an entry,
    // because create comes too late for a gate enable. The flops take their own conditions.
    assign flags_enable = rst | (lookup_set[7:4] == 4'(group)) | (clear & (clear_set[7:4] == 4'(group)));

    acc_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (flags_enable),
      .test_enable (test_enable),
      .gated_clk   (flags_clk)
    );

    for (genvar index = 0; index < 16; index++) begin : g_set
      localparam int SET = 16 * group + index;

      logic [1:0] set_valid;
      logic [1:0] set_dirty;
      logic       set_lru;

      always_ff @(posedge flags_clk) begin
        if (rst) begin
          set_valid <= '0;
          set_dirty <= '0;
          set_lru <= 1'b0;
        end else begin
          if (create && lookup_set == 8'(SET)) begin
            set_lru <= ~create_way;
            set_dirty[create_way] <= 1'b1;
            if (allocate) begin
              set_valid[create_way] <= 1'b1;
            end
          end
          if (clear && clear_set == 8'(SET)) begin
            set_dirty[clear_way] <= 1'b0;
            if (clear_invalidate) begin
              set_valid[clear_way] <= 1'b0;
              set_lru <= clear_way;
            end
          end
        end
      end

      assign valid[SET] = set_valid;
      assign dirty[SET] = set_dirty;
      assign lru[SET] = set_lru;
    end
  end

  // The flags of the set that lookup or the flush pass works on are read one cycle ahead into
  // a register, so the 256-way read is off the issue path. Updates to that set in the meantime
  // are applied to the copy.
  logic [7:0] probe_next_set;
  logic       probe_next_load;
  logic [1:0] probe_valid_next;
  logic [1:0] probe_dirty_next;
  logic       probe_lru_next;

  // Both candidates take this cycle's updates before the late load decision picks one
  always_comb begin
    logic [1:0][4:0] candidate;
    logic [1:0][7:0] candidate_set;
    probe_next_load = flush_pass ? (flush_state == FLUSH_PROBE) : probe_load;
    probe_next_set = flush_pass ? flush_set : probe_load_set;
    candidate[0] = {probe_valid, probe_dirty, probe_lru};
    candidate_set[0] = probe_set;
    candidate[1] = {valid[probe_next_set], dirty[probe_next_set], lru[probe_next_set]};
    candidate_set[1] = probe_next_set;
    for (int index = 0; index < 2; index++) begin
      if (create && lookup_set == candidate_set[index]) begin
        candidate[index][0] = ~create_way;
        candidate[index][1 + create_way] = 1'b1;
        if (allocate) begin
          candidate[index][3 + create_way] = 1'b1;
        end
      end
      if (clear && clear_set == candidate_set[index]) begin
        candidate[index][1 + clear_way] = 1'b0;
        if (clear_invalidate) begin
          candidate[index][3 + clear_way] = 1'b0;
          candidate[index][0] = clear_way;
        end
      end
    end
    {probe_valid_next, probe_dirty_next, probe_lru_next} = candidate[probe_next_load];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= '0;
      probe_dirty <= '0;
      probe_lru <= 1'b0;
    end else begin
      probe_valid <= probe_valid_next;
      probe_dirty <= probe_dirty_next;
      probe_lru <= probe_lru_next;
    end
  end

  // ---------------- tag RAM port

  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [1:0][33:0] tag_write_data;
  logic [127:0] tag_read_data;

  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [1:0][33:0] port_data;

  // Allocation write first, then the flush pass, a re-read for lookup and the read for match
  logic         victim_way;
  logic [1:0][33:0] lookup_tags;

  always_comb begin
    port_enable = 1'b1;
    port_write = 1'b0;
    port_address = match_read_set;
    port_data = lookup_tags;
    port_data[victim_way] = lookup_tag;
    reread_grant = 1'b0;
    match_read_grant = 1'b0;
    if (allocate) begin
      port_write = 1'b1;
      port_address = lookup_set;
    end else if (flush_read) begin
      port_address = flush_set;
    end else if (reread_request) begin
      port_address = reread_set;
      reread_grant = 1'b1;
    end else begin
      port_enable = match_read_request;
      match_read_grant = match_read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_enable <= 1'b0;
    end else begin
      tag_enable <= port_enable;
    end
  end

  // The port registers load in every cycle. Their values count only when tag_enable is set,
  // and a clock gate here would put the allocation decision on its enable, which must arrive
  // a gate and a branch of the clock tree ahead of the registers.
  always_ff @(posedge clk) begin
    tag_write <= port_write;
    tag_address <= port_address;
    tag_write_data <= port_data;
  end

  acc_sram_256x128 u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data ({30'd0, tag_write_data[1], 30'd0, tag_write_data[0]}),
    .read_data  (tag_read_data)
  );

  // ---------------- lookup compare

  logic [1:0][33:0] ram_tags;
  logic [1:0]       fresh_equal;
  logic [1:0][33:0] held_tags;
  logic [1:0]       held_equal;
  logic [1:0]       hit;
  logic             held_clk;

  assign ram_tags[0] = tag_read_data[33:0];
  assign ram_tags[1] = tag_read_data[97:64];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fresh_equal[way] = ram_tags[way] == lookup_tag;
    end
  end

  // The RAM output is the late input, so the fresh compare folds in the valid bits before the
  // select
  logic [1:0] fresh_hit;
  logic [1:0] held_hit;

  assign lookup_tags = lookup_fresh ? ram_tags : held_tags;
  assign fresh_hit = fresh_equal & probe_valid;
  assign held_hit = held_equal & probe_valid;
  assign hit = lookup_fresh ? fresh_hit : held_hit;
  assign lookup_hit = lookup_fresh ? |fresh_hit : |held_hit;

  // Lookup keeps its copy of the tags while it waits. Only lookup allocates, and its allocation
  // resolves the one line the copy serves, so the copy never goes stale.
  acc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (lookup_fresh),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_tags <= ram_tags;
    held_equal <= fresh_equal;
  end

  // ---------------- victim choice

  logic victim_found;
  logic allocate_block;

  always_comb begin
    victim_way = probe_lru;
    if (way_referenced[probe_lru]) begin
      victim_way = ~probe_lru;
    end
  end

  assign victim_found = ~&way_referenced;
  assign create_way = lookup_hit ? hit[1] : victim_way;

  // ---------------- fill request and victim read

  logic request_pending;
  logic reserve_pending;
  logic victim_load;
  logic [47:6] victim_load_line;
  logic [8:0]  victim_load_way_index;
  logic victim_clk;
  logic request_clk;

  assign allocate_block = request_pending | victim_pending | victim_busy;
  assign allocate_possible = victim_found & ~allocate_block;

  assign fill_request = request_pending & fill_ready;
  assign victim_reserve = reserve_pending & victim_ready;
  assign victim_request = victim_pending & ~reserve_pending;

  always_comb begin
    victim_load = allocate & probe_valid[victim_way] & probe_dirty[victim_way];
    victim_load_line = {lookup_tags[victim_way], lookup_set};
    victim_load_way_index = {lookup_set, victim_way};
    if (flush_state == FLUSH_DATA) begin
      victim_load = 1'b1;
      victim_load_line = {ram_tags[flush_way], flush_set};
      victim_load_way_index = flush_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      victim_pending <= 1'b0;
      reserve_pending <= 1'b0;
    end else begin
      if (allocate) begin
        request_pending <= 1'b1;
      end else if (fill_request) begin
        request_pending <= 1'b0;
      end
      if (victim_load) begin
        victim_pending <= 1'b1;
        reserve_pending <= 1'b1;
      end else begin
        if (victim_grant) begin
          victim_pending <= 1'b0;
        end
        if (victim_reserve) begin
          reserve_pending <= 1'b0;
        end
      end
    end
  end

  acc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fill_request_line <= lookup_line;
    fill_request_way <= victim_way;
  end

  acc_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (test_enable),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_request_line <= victim_load_line;
    victim_way_index <= victim_load_way_index;
  end

  // ---------------- flush pass

  // One step per way: the way's flags are read in one cycle and checked in the next, and a
  // dirty way has its set read, is handed to the victim path and is marked clean
  logic victims_idle;

  assign victims_idle = ~request_pending & ~victim_pending & ~victim_busy;
  assign flush_read = (flush_state == FLUSH_SCAN) & probe_valid[flush_way] & probe_dirty[flush_way];
  assign flush_clean = flush_state == FLUSH_DATA;
  assign flush_hold = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_pair <= '0;
      flush_pass_done <= 1'b0;
    end else begin
      flush_pass_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          flush_pair <= '0;
          if (lookup_idle && victims_idle) begin
            flush_state <= FLUSH_PROBE;
          end
        end
        FLUSH_PROBE: begin
          flush_state <= FLUSH_SCAN;
        end
        FLUSH_SCAN: begin
          if (flush_read) begin
            flush_state <= FLUSH_READ;
          end else if (flush_pair == 9'd511) begin
            flush_state <= FLUSH_FINISH;
          end else begin
            flush_pair <= flush_pair + 9'd1;
            flush_state <= FLUSH_PROBE;
          end
        end
        FLUSH_READ: begin
          flush_state <= FLUSH_DATA;
        end
        FLUSH_DATA: begin
          flush_state <= FLUSH_VICTIM;
        end
        FLUSH_VICTIM: begin
          if (victims_idle) begin
            if (flush_pair == 9'd511) begin
              flush_state <= FLUSH_FINISH;
            end else begin
              flush_pair <= flush_pair + 9'd1;
              flush_state <= FLUSH_PROBE;
            end
          end
        end
        FLUSH_FINISH: begin
          if (victims_idle) begin
            flush_pass_done <= 1'b1;
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // ---------------- checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate && !allocate_possible));
      assert (!(allocate && !create));
      assert (!(flush_read && (allocate || !lookup_idle)));
      assert (!(victim_load && victim_pending && !victim_grant));
      if (lookup_fresh || flush_state == FLUSH_SCAN) begin
        assert (probe_valid == valid[probe_set] && probe_dirty == dirty[probe_set] && probe_lru == lru[probe_set]);
      end
    end
  end

endmodule

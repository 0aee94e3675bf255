// Match and lookup stages of the cache with the sixteen-entry table of lines in flight. Match
// compares each word of a group with every entry, with the line that lookup is resolving and
// with the earlier words of its group, and lookup resolves the group's new line against the
// tags, then issues the words in order into their lanes. Per 8-byte word the table keeps the
// cycles since the last issue and its lane, which decide whether a dependent word waits, takes
// a forwarded result or reads the bank.
module acc_line_table
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // Groups from the word queue
  input  logic                        group_valid,
  output logic                        group_take,
  input  acc_word_t [LANES-1:0]       group_words,
  input  logic                        group_new_line_valid,
  input  logic [47:6]                 group_new_line,

  // Tag unit
  output logic                        match_read_request,
  output logic [7:0]                  match_read_set,
  input  logic                        match_read_grant,
  output logic                        reread_request,
  output logic [7:0]                  reread_set,
  input  logic                        reread_grant,
  output logic [47:6]                 lookup_line,
  output logic                        lookup_fresh,
  output logic                        probe_load,
  output logic [7:0]                  probe_load_set,
  input  logic                        lookup_hit,
  output logic [1:0]                  way_referenced,
  input  logic                        allocate_possible,
  output logic                        allocate,
  output logic                        create,
  input  logic                        create_way,
  input  logic                        flush_hold,
  output logic                        lookup_idle,

  // Issue into the banks and lanes
  input  logic [15:0]                 read_free,
  input  logic                        issue_hold,
  output logic [LANES-1:0]            issue_valid,
  output logic [LANES-1:0]            issue_applied,
  output logic [LANES-1:0]            issue_killed,
  output logic [LANES-1:0][3:0]       issue_bank,
  output logic [LANES-1:0][7:0]       issue_entry,
  output logic [LANES-1:0]            issue_forward,
  output logic [LANES-1:0][2:0]       issue_source,
  output acc_word_t [LANES-1:0]       issue_word,

  // Fill beats taken by the banks
  input  logic                        fill_beat_take,
  input  logic [8:0]                  fill_beat_way_index,
  input  logic                        fill_beat_second,
  input  logic                        fill_beat_error,

  // Completions
  input  logic                        completion_credit,
  output logic [2:0]                  issue_last_count
);

  localparam int ENTRIES = 16;

  // ---------------- line table

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][47:6]      entry_line;
  logic [ENTRIES-1:0]            entry_way;
  logic [ENTRIES-1:0]            entry_filling;
  logic [ENTRIES-1:0]            entry_failed;
  logic [ENTRIES-1:0][1:0]       entry_beats;
  logic [ENTRIES-1:0][7:0][2:0]  entry_age;
  logic [ENTRIES-1:0][7:0][1:0]  entry_lane;

  logic [ENTRIES-1:0] entry_settled;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_fill;
  logic [ENTRIES-1:0] entry_fail;
  logic [ENTRIES-1:0] lookup_reference;
  logic [ENTRIES-1:0] create_entry;
  logic               entry_available;

  // Every write of the entry has landed once all ages reach 7
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_settled[entry] = 1'b1;
      for (int word = 0; word < 8; word++) begin
        if (entry_age[entry][word] != 3'd7) begin
          entry_settled[entry] = 1'b0;
        end
      end
    end
  end

  assign entry_free = entry_valid & ~entry_filling & entry_settled & ~lookup_reference;

  // Fill beats find their entry by set and way. A failed fill keeps its entry filling until its
  // second beat, which carries the error of either beat, because the way must not be taken
  // again while a beat of the old fill can still arrive and match the new entry.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_fill[entry] = fill_beat_take & entry_valid[entry] & entry_filling[entry] &
                          (entry_line[entry][13:6] == fill_beat_way_index[8:1]) &
                          (entry_way[entry] == fill_beat_way_index[0]);
      entry_fail[entry] = entry_fill[entry] & fill_beat_error & fill_beat_second;
    end
  end

  // Lowest free entry for the next line
  always_comb begin
    create_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        create_entry = '0;
        create_entry[entry] = 1'b1;
      end
    end
  end

  assign entry_available = ~&entry_valid;

  // ---------------- match, cycle 4

  logic                          match_valid;
  acc_word_t [LANES-1:0]         match_words;
  logic                          match_new_line_valid;
  logic [47:6]                   match_new_line;
  logic                          match_read_loaded;
  logic                          match_moves;
  logic                          lookup_valid;
  logic                          lookup_finishing;
  logic                          lookup_line_valid;

  logic [LANES-1:0][ENTRIES-1:0] match_hit;
  logic [LANES-1:0]              match_same_tag;
  logic [LANES-1:0]              match_on_new;
  logic [LANES-1:0][LANES-1:0]   match_same_bank;
  logic [LANES-1:0][LANES-1:0]   match_same_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [47:6] line;
      line = match_words[lane].address[47:6];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match_hit[lane][entry] = match_words[lane].update & entry_valid[entry] & ~entry_failed[entry] &
                                 (entry_line[entry] == line);
      end
      match_same_tag[lane] = match_words[lane].update & lookup_valid & lookup_line_valid & (line == lookup_line);
      match_on_new[lane] = match_words[lane].update & match_new_line_valid & (line == match_new_line);
      for (int earlier = 0; earlier < LANES; earlier++) begin
        match_same_bank[lane][earlier] = (earlier < lane) & match_words[lane].update & match_words[earlier].update &
                                         (bank_of(match_words[lane].address, LANES) == bank_of(match_words[earlier].address, LANES));
        match_same_word[lane][earlier] = (earlier < lane) & match_words[lane].update & match_words[earlier].update &
                                         (match_words[lane].address == match_words[earlier].address);
      end
    end
  end

  // A group moves on only with a tag read made in the cycle before, and stays in match during
  // a flush so that lookup and the line table can drain
  assign match_moves = match_valid & ~flush_hold & (match_read_loaded | ~match_new_line_valid) &
                       (~lookup_valid | lookup_finishing);
  assign group_take = group_valid & (~match_valid | match_moves);

  // The tag RAM reads for the group that sits in match next cycle
  always_comb begin
    if (match_valid && !match_moves) begin
      match_read_request = match_new_line_valid;
      match_read_set = match_new_line[13:6];
    end else begin
      match_read_request = group_take & group_new_line_valid;
      match_read_set = group_new_line[13:6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_read_loaded <= 1'b0;
    end else begin
      match_valid <= group_take | (match_valid & ~match_moves);
      match_read_loaded <= match_read_grant;
    end
  end

  logic match_clk;

  acc_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (group_take),
    .test_enable (test_enable),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_words <= group_words;
    match_new_line_valid <= group_new_line_valid;
    match_new_line <= group_new_line;
  end

  // ---------------- lookup, cycle 5

  acc_word_t [LANES-1:0]         lookup_words;
  logic [LANES-1:0]              lookup_done;
  logic [LANES-1:0][ENTRIES-1:0] lookup_pointer;
  logic [LANES-1:0]              lookup_on_tag;
  logic [LANES-1:0][LANES-1:0]   lookup_same_bank;
  logic [LANES-1:0][LANES-1:0]   lookup_same_word;
  logic                          tag_held;
  logic                          reread_flight;

  // Each word keeps its own copy of the age and lane of its 8-byte word, so issue never reads
  // the table through the pointer
  logic [LANES-1:0][2:0]         age;
  logic [LANES-1:0][1:0]         age_lane;
  logic [LANES-1:0][15:0]        lookup_bank_select;

  // Word state from its entry
  logic [LANES-1:0]              has_entry;
  logic [LANES-1:0]              entry_filling_word;
  logic [LANES-1:0]              entry_failed_word;
  logic [LANES-1:0]              entry_way_word;
  logic [LANES-1:0]              unresolved;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      has_entry[lane] = |lookup_pointer[lane];
      entry_filling_word[lane] = |(lookup_pointer[lane] & entry_filling);
      entry_failed_word[lane] = |(lookup_pointer[lane] & entry_failed);
      entry_way_word[lane] = |(lookup_pointer[lane] & entry_way);
      unresolved[lane] = lookup_valid & lookup_words[lane].update & ~lookup_done[lane] & ~has_entry[lane];
    end
  end

  // Resolution of the group's tag line: a hit takes a free entry, a miss allocates a way
  logic tag_available;
  logic resolve;

  assign tag_available = lookup_fresh | tag_held;
  assign resolve = tag_available & lookup_line_valid & |(unresolved & lookup_on_tag) & entry_available;
  assign create = resolve & (lookup_hit | allocate_possible);
  assign allocate = resolve & ~lookup_hit & allocate_possible;

  always_comb begin
    way_referenced = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && !entry_failed[entry] && entry_line[entry][13:6] == lookup_line[13:6]) begin
        way_referenced[entry_way[entry]] = 1'b1;
      end
    end
  end

  // Readiness of each word from registers, then in-order issue. The tag hit arrives late from
  // the RAM, so it joins the prefix only at its end.
  logic [LANES-1:0] ready;
  logic [LANES-1:0] needs_hit;
  logic [LANES-1:0] killed;
  logic [LANES-1:0] issue_ok;
  logic [LANES-1:0] issue_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic credit_ok;
      logic slot_ok;
      logic order_ok;
      logic resident;
      logic tag_candidate;
      credit_ok = ~lookup_words[lane].last | completion_credit;
      order_ok = 1'b1;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if ((lookup_same_bank[lane][earlier] || lookup_same_word[lane][earlier]) && !lookup_done[earlier]) begin
          order_ok = 1'b0;
        end
      end
      slot_ok = |(read_free & lookup_bank_select[lane]) & ~issue_hold & order_ok;
      resident = has_entry[lane] & ~entry_filling_word[lane] & ~entry_failed_word[lane] & (age[lane] >= 3'd4);
      tag_candidate = unresolved[lane] & lookup_on_tag[lane] & tag_available & lookup_line_valid & entry_available;
      killed[lane] = lookup_words[lane].update & has_entry[lane] & entry_failed_word[lane];
      needs_hit[lane] = 1'b0;
      if (!lookup_words[lane].update) begin
        ready[lane] = credit_ok;
      end else if (killed[lane]) begin
        ready[lane] = credit_ok;
      end else begin
        ready[lane] = credit_ok & slot_ok & (resident | tag_candidate);
        needs_hit[lane] = ~resident;
      end
    end
  end

  always_comb begin
    logic all_before;
    logic hit_before;
    all_before = lookup_valid;
    hit_before = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      all_before = all_before & (lookup_done[lane] | ready[lane]);
      hit_before = hit_before | (~lookup_done[lane] & needs_hit[lane]);
      issue_ok[lane] = all_before & (lookup_hit | ~hit_before);
      issue_now[lane] = issue_ok[lane] & ~lookup_done[lane];
    end
  end

  assign lookup_finishing = issue_ok[LANES-1];

  // Last words issued this cycle. Issue covers a prefix of the group, so the count is the
  // running count of waiting last words at the end of that prefix.
  always_comb begin
    logic [2:0] running;
    running = '0;
    issue_last_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lookup_done[lane] && lookup_words[lane].last) begin
        running = running + 3'd1;
      end
      if (issue_ok[lane] && (lane == LANES - 1 || !issue_ok[(lane + 1) % LANES])) begin
        issue_last_count = issue_last_count | running;
      end
    end
  end

  // Issue outputs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic way;
      way = has_entry[lane] ? entry_way_word[lane] : create_way;
      issue_valid[lane] = issue_now[lane];
      issue_applied[lane] = issue_now[lane] & lookup_words[lane].update & ~killed[lane];
      issue_killed[lane] = issue_now[lane] & killed[lane];
      issue_bank[lane] = bank_of(lookup_words[lane].address, LANES);
      issue_entry[lane] = {lookup_words[lane].address[13:7], way};
      issue_forward[lane] = has_entry[lane] & ((age[lane] == 3'd4) | (age[lane] == 3'd5));
      issue_source[lane] = {age_lane[lane], age[lane] == 3'd5};
      issue_word[lane] = lookup_words[lane];
    end
  end

  // Re-read for the first unresolved word when its line is not the tag line
  always_comb begin
    logic found;
    found = 1'b0;
    reread_request = 1'b0;
    reread_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (unresolved[lane] && !found) begin
        found = 1'b1;
        if (!(lookup_on_tag[lane] && lookup_line_valid)) begin
          reread_request = 1'b1;
          reread_set = lookup_words[lane].address[13:6];
        end
      end
    end
  end

  logic [47:6] reread_line;

  always_comb begin
    logic found;
    found = 1'b0;
    reread_line = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (unresolved[lane] && !found) begin
        found = 1'b1;
        reread_line = lookup_words[lane].address[47:6];
      end
    end
  end

  // Pointer of each match word as it enters lookup: an entry that leaves or fails in this
  // cycle is dropped, and the entry that lookup creates in this cycle is taken up
  logic [LANES-1:0][ENTRIES-1:0] move_pointer;
  logic [LANES-1:0][ENTRIES-1:0] lookup_target;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      move_pointer[lane] = match_hit[lane] & ~entry_free & ~entry_fail;
      if (match_same_tag[lane] && create) begin
        move_pointer[lane] = create_entry;
      end
      lookup_target[lane] = has_entry[lane] ? lookup_pointer[lane] : create_entry;
    end
  end

  // Ages follow the table. On a move every word still in lookup issues, so a match word on the
  // same 8-byte word starts at 1 behind it. Both candidates are complete before the late move
  // and create decisions pick one.
  logic [LANES-1:0][2:0] age_next;
  logic [LANES-1:0][1:0] age_lane_next;

  function automatic logic [2:0] age_step(logic [2:0] value);
    return (value == 3'd7) ? 3'd7 : value + 3'd1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] word;
      logic [2:0] table_age;
      logic [1:0] table_lane;
      logic       move_behind;
      logic [1:0] move_lane;
      logic [2:0] move_age;
      logic [1:0] move_age_lane;
      logic       stay_behind;
      logic [1:0] stay_lane;
      logic [2:0] stay_age;
      logic [1:0] stay_age_lane;

      // Entering from match
      word = match_words[lane].address[5:3];
      table_age = '0;
      table_lane = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (match_hit[lane][entry]) begin
          table_age = table_age | entry_age[entry][word];
          table_lane = table_lane | entry_lane[entry][word];
        end
      end
      move_behind = 1'b0;
      move_lane = '0;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if (lookup_valid && !lookup_done[earlier] && lookup_words[earlier].update && !killed[earlier] &&
            |(move_pointer[lane] & lookup_target[earlier]) && lookup_words[earlier].address[5:3] == word) begin
          move_behind = 1'b1;
          move_lane = 2'(earlier);
        end
      end
      move_age = (match_same_tag[lane] && create) ? 3'd7 : age_step(table_age);
      move_age_lane = table_lane;
      if (move_behind) begin
        move_age = 3'd1;
        move_age_lane = move_lane;
      end

      // Staying in lookup
      stay_behind = 1'b0;
      stay_lane = '0;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if (issue_applied[earlier] && lookup_same_word[lane][earlier]) begin
          stay_behind = 1'b1;
          stay_lane = 2'(earlier);
        end
      end
      stay_age = (create && unresolved[lane] && lookup_on_tag[lane]) ? 3'd7 : age_step(age[lane]);
      stay_age_lane = age_lane[lane];
      if (stay_behind) begin
        stay_age = 3'd1;
        stay_age_lane = stay_lane;
      end

      age_next[lane] = match_moves ? move_age : stay_age;
      age_lane_next[lane] = match_moves ? move_age_lane : stay_age_lane;
    end
  end

  always_ff @(posedge clk) begin
    age <= age_next;
    age_lane <= age_lane_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_done <= '0;
      lookup_pointer <= '0;
      lookup_on_tag <= '0;
      lookup_line_valid <= 1'b0;
      lookup_fresh <= 1'b0;
      tag_held <= 1'b0;
      reread_flight <= 1'b0;
    end else if (match_moves) begin
      lookup_valid <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        lookup_done[lane] <= ~match_words[lane].update & ~match_words[lane].last;
        lookup_pointer[lane] <= move_pointer[lane];
      end
      lookup_on_tag <= match_on_new;
      lookup_line_valid <= match_new_line_valid;
      lookup_fresh <= match_read_loaded & match_new_line_valid;
      tag_held <= 1'b0;
      reread_flight <= 1'b0;
    end else begin
      if (lookup_finishing) begin
        lookup_valid <= 1'b0;
      end
      lookup_done <= lookup_done | issue_now;
      for (int lane = 0; lane < LANES; lane++) begin
        if (create && unresolved[lane] && lookup_on_tag[lane]) begin
          lookup_pointer[lane] <= create_entry;
        end
      end
      if (reread_grant) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lookup_on_tag[lane] <= lookup_words[lane].update & (lookup_words[lane].address[47:6] == reread_line);
        end
        lookup_line_valid <= 1'b1;
        tag_held <= 1'b0;
      end else begin
        tag_held <= tag_held | lookup_fresh;
      end
      reread_flight <= reread_grant;
      lookup_fresh <= reread_flight;
    end
  end

  logic lookup_clk;
  logic lookup_line_clk;

  acc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (match_moves),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_words <= match_words;
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_bank_select[lane] <= '0;
      lookup_bank_select[lane][bank_of(match_words[lane].address, LANES)] <= 1'b1;
    end
    lookup_same_bank <= match_same_bank;
    lookup_same_word <= match_same_word;
  end

  acc_clock_gate u_lookup_line_gate (
    .clk         (clk),
    .enable      (match_moves | reread_grant),
    .test_enable (test_enable),
    .gated_clk   (lookup_line_clk)
  );

  always_ff @(posedge lookup_line_clk) begin
    lookup_line <= match_moves ? match_new_line : reread_line;
  end

  assign lookup_idle = ~lookup_valid & ~|entry_valid;

  // The tag unit reads the flags of the next tag line a cycle ahead: on a move, and in the
  // cycle after a re-read has changed the line
  assign probe_load = match_moves | reread_flight;
  assign probe_load_set = reread_flight ? lookup_line[13:6] : match_new_line[13:6];

  // ---------------- entry updates

  // Words issued to each entry and 8-byte word this cycle, with their lanes
  logic [ENTRIES-1:0][7:0]      issued;
  logic [ENTRIES-1:0][7:0][1:0] issued_lane;

  always_comb begin
    issued = '0;
    issued_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ENTRIES-1:0] target;
      target = has_entry[lane] ? lookup_pointer[lane] : create_entry;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (issue_applied[lane] && target[entry]) begin
          issued[entry][lookup_words[lane].address[5:3]] = 1'b1;
          issued_lane[entry][lookup_words[lane].address[5:3]] = 2'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_filling <= '0;
      entry_failed <= '0;
      entry_beats <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (create && create_entry[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_filling[entry] <= allocate;
          entry_failed[entry] <= 1'b0;
          entry_beats[entry] <= '0;
        end else begin
          if (entry_free[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (entry_fill[entry]) begin
            entry_beats[entry][fill_beat_second] <= 1'b1;
            if (entry_beats[entry][~fill_beat_second] == 1'b1) begin
              entry_filling[entry] <= 1'b0;
            end
          end
          if (entry_fail[entry]) begin
            entry_failed[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Line, way and ages of each entry behind its own clock gate, open for a valid entry and for
  // the one that the next line would take. A word's age is 1 in the cycle after it issues and 7
  // in the cycle its write is in the bank registers, and it stays there.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic entry_create;
    logic [7:0][2:0] ages;
    logic [7:0][1:0] lanes;
    logic [47:6] line;
    logic way;

    assign entry_create = create & create_entry[entry];

    acc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_valid[entry] | entry_create),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_create) begin
        line <= lookup_line;
        way <= create_way;
      end
      for (int word = 0; word < 8; word++) begin
        if (issued[entry][word]) begin
          ages[word] <= 3'd1;
          lanes[word] <= issued_lane[entry][word];
        end else if (entry_create) begin
          ages[word] <= 3'd7;
        end else if (ages[word] != 3'd7) begin
          ages[word] <= ages[word] + 3'd1;
        end
      end
    end

    assign entry_line[entry] = line;
    assign entry_way[entry] = way;
    assign entry_age[entry] = ages;
    assign entry_lane[entry] = lanes;
  end

  // A pointer registered for lookup never names a free entry, because lookup's own pointers keep
  // their entries and a pointer taken from match skips an entry that leaves in that cycle
  always_comb begin
    lookup_reference = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_valid && !lookup_done[lane]) begin
        lookup_reference = lookup_reference | lookup_pointer[lane];
      end
    end
  end

  // ---------------- checks

  // A group that allocates keeps a word waiting for the fill, so the group behind it never moves
  // in the allocating cycle with tags read before the write
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(match_moves && allocate));
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(lookup_valid && !lookup_done[lane] && |(lookup_pointer[lane] & ~entry_valid)));
        for (int entry = 0; entry < ENTRIES; entry++) begin
          assert (!(lookup_valid && !lookup_done[lane] && lookup_pointer[lane][entry] && !entry_filling[entry] &&
                    !entry_failed[entry] &&
                    (age[lane] != entry_age[entry][lookup_words[lane].address[5:3]] ||
                     (age[lane] != 3'd7 && age_lane[lane] != entry_lane[entry][lookup_words[lane].address[5:3]]))));
        end
        assert (!(issue_applied[lane] && has_entry[lane] && age[lane] == 3'd6));
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = 0; other < ENTRIES; other++) begin
          assert (!(other != entry && entry_valid[entry] && entry_valid[other] && !entry_failed[entry] &&
                    !entry_failed[other] && entry_line[entry] == entry_line[other]));
        end
      end
    end
  end

endmodule

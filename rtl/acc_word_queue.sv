// Address stage (cycle 3), word queue and group formation. A row from restore
// becomes up to four words; a trailing 4-byte half is held for one row and joins
// the next row's first word. Groups of up to LANES words are taken from the
// queue head, with the words of a live row bypassing the queue, so that every
// word is in the previous group's last line or in the group's single new line.
module acc_word_queue
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  row_push,
  input  logic                  row_load_data,
  input  logic [255:0]          row_data,
  input  logic [3:0]            row_slot_valid,
  input  logic [3:0][47:0]      row_slot_address,
  input  logic [3:0][2:0]       row_slot_low,
  input  logic [3:0][2:0]       row_slot_high,
  input  logic [3:0][1:0]       row_slot_half,
  input  logic [3:0][1:0]       row_slot_elements,
  input  logic                  row_merge,
  input  logic                  row_tail_hold,
  input  logic [2:0]            row_tail_index,
  input  logic [47:3]           row_tail_address,
  input  logic [1:0]            row_tail_half,
  input  logic                  row_last,
  input  logic                  row_marker,
  input  logic [1:0]            row_datatype,
  input  logic [1:0]            row_op,
  input  logic [7:0]            row_checkpoint,
  input  logic [5:0]            row_message,
  input  logic [2:0]            row_errors,

  output logic                  queue_hold,
  output logic                  queue_hold_guess,
  output logic                  row_wait,
  output logic                  tail_pending,
  output logic                  tail_ends_packet,

  output logic                  group_valid,
  input  logic                  group_take,
  output acc_word_t [LANES-1:0] group_words,
  output logic                  group_new_line_valid,
  output logic [47:6]           group_new_line
);

  // A live row writes at most four words, so the queue needs four free entries
  // whenever a row may arrive. Three lanes drain three of every four words,
  // which needs two more entries to keep the groups full.
  localparam int DEPTH = (LANES >= 4) ? 4 : 6;
  localparam int CARRY = DEPTH - 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic live;

  assign live = !queue_hold;

  // ---------------------------------------------------------------------------
  // Row register

  logic                 row_valid;
  logic                 row_clk;
  logic                 data_clk;
  logic [255:0]         data;
  logic [3:0]           slot_valid;
  logic [3:0][44:0]     slot_address;
  logic [3:0][2:0]      slot_low;
  logic [3:0][2:0]      slot_high;
  logic [3:0][1:0]      slot_half;
  logic [3:0][1:0]      slot_elements;
  logic                 merge;
  logic                 tail_hold;
  logic [2:0]           tail_index;
  logic [47:3]          tail_address;
  logic [1:0]           tail_half;
  logic                 last;
  logic                 marker;
  logic [1:0]           datatype;
  logic [1:0]           op;
  logic [7:0]           checkpoint;
  logic [5:0]           message;
  logic [2:0]           errors;

  acc_clock_gate row_gate (
    .clk         (clk),
    .enable      (row_push),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_address[slot] <= row_slot_address[slot][47:3];
    end
    slot_valid <= row_slot_valid;
    slot_low <= row_slot_low;
    slot_high <= row_slot_high;
    slot_half <= row_slot_half;
    slot_elements <= row_slot_elements;
    merge <= row_merge;
    tail_hold <= row_tail_hold;
    tail_index <= row_tail_index;
    tail_address <= row_tail_address;
    tail_half <= row_tail_half;
    last <= row_last;
    marker <= row_marker;
    datatype <= row_datatype;
    op <= row_op;
    checkpoint <= row_checkpoint;
    message <= row_message;
    errors <= row_errors;
  end

  // The beat data stays for the further passes of the same beat
  acc_clock_gate data_gate (
    .clk         (clk),
    .enable      (row_push & row_load_data),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (row_push) begin
      row_valid <= 1'b1;
    end else if (live & !row_wait) begin
      row_valid <= 1'b0;
    end
  end

  assign tail_pending = row_valid & tail_hold;
  assign tail_ends_packet = row_valid & tail_hold & last;

  // A row with words of its own that does not join the held half waits one
  // live cycle while the half goes alone, since together they would need five
  // places. Only a first beat can bring such a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_wait <= 1'b0;
    end else if (row_push) begin
      row_wait <= tail_pending & !row_merge & row_slot_valid != '0;
    end else if (live) begin
      row_wait <= 1'b0;
    end
  end

  // Selects written as AND-OR map onto the kit's AO222 cells, while an indexed
  // part-select becomes a shifter.
  function automatic logic [31:0] chunk(input logic [255:0] beat, input logic [2:0] index);
    logic [31:0] value;
    value = '0;
    for (int position = 0; position < 8; position++) begin
      value = value | (beat[32 * position +: 32] & {32{index == 3'(position)}});
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Held half

  logic         hold_valid;
  logic         hold_load;
  logic         hold_clk;
  logic [47:3]  hold_address;
  logic [1:0]   hold_half;
  logic [31:0]  hold_data;
  logic         hold_last;
  logic [1:0]   hold_datatype;
  logic [1:0]   hold_op;
  logic [7:0]   hold_checkpoint;
  logic [5:0]   hold_message;
  logic [2:0]   hold_errors;
  logic         joined;
  logic         across;
  logic         release_alone;

  assign hold_load = live & row_valid & tail_hold & !row_wait;
  assign joined = live & hold_valid & row_valid & merge;
  assign across = joined & hold_last;
  assign release_alone = live & hold_valid & !(row_valid & merge);

  acc_clock_gate hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= tail_address;
    hold_half <= tail_half;
    hold_data <= chunk(data, tail_index);
    hold_last <= last;
    hold_datatype <= datatype;
    hold_op <= op;
    hold_checkpoint <= checkpoint;
    hold_message <= message;
    hold_errors <= errors;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (live) begin
      hold_valid <= row_valid & tail_hold & !row_wait;
    end
  end

  // ---------------------------------------------------------------------------
  // Words of the live row

  acc_word_t [3:0] slot_word;
  acc_word_t       held_word;
  acc_word_t       marker_word;
  acc_word_t [3:0] position_word;
  logic [3:0]      position_valid;
  logic [2:0]      position_count;
  logic [3:0]      slot_last;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_last[slot] = last & !tail_hold & slot_valid[slot]
                      & (slot == 3 || !slot_valid[(slot + 1) % 4]);
      slot_word[slot] = '0;
      slot_word[slot].update = 1'b1;
      slot_word[slot].address = slot_address[slot];
      slot_word[slot].data = {chunk(data, slot_high[slot]), chunk(data, slot_low[slot])};
      slot_word[slot].half = slot_half[slot];
      slot_word[slot].elements = slot_elements[slot];
      slot_word[slot].datatype = datatype;
      slot_word[slot].op = op;
      slot_word[slot].last = slot_last[slot];
      slot_word[slot].checkpoint = checkpoint;
      slot_word[slot].message = message;
      slot_word[slot].errors = slot_last[slot] ? errors : '0;
    end

    // First word joined with the held half of the previous row
    if (joined) begin
      slot_word[0].half = 2'b11;
      slot_word[0].elements = 2'd2;
      if (hold_half[0]) begin
        slot_word[0].data[31:0] = hold_data;
      end else begin
        slot_word[0].data[63:32] = hold_data;
      end
    end

    // A held half that ended its packet makes the joined word that packet's
    // last word, and three elements mark the high half as the next packet's
    if (across) begin
      slot_word[0].elements = 2'd3;
      slot_word[0].last = 1'b1;
      slot_word[0].checkpoint = hold_checkpoint;
      slot_word[0].message = hold_message;
      slot_word[0].errors = hold_errors;
    end

    held_word = '0;
    held_word.update = 1'b1;
    held_word.address = hold_address;
    held_word.data = {hold_data, hold_data};
    held_word.half = hold_half;
    held_word.elements = 2'd1;
    held_word.datatype = hold_datatype;
    held_word.op = hold_op;
    held_word.last = hold_last;
    held_word.checkpoint = hold_checkpoint;
    held_word.message = hold_message;
    held_word.errors = hold_last ? hold_errors : '0;

    marker_word = '0;
    marker_word.datatype = datatype;
    marker_word.op = op;
    marker_word.last = 1'b1;
    marker_word.checkpoint = checkpoint;
    marker_word.message = message;
    marker_word.errors = errors;

    // A released half goes with a row without words of its own, or alone while
    // the row waits. A marker follows a joined word that ended another packet.
    position_word = slot_word;
    position_valid = live & row_valid ? slot_valid : '0;
    if (release_alone) begin
      position_word[0] = held_word;
      position_word[1] = marker_word;
      position_valid = {2'b00, row_valid & marker, 1'b1};
    end else if (live & row_valid & marker) begin
      position_word[merge] = marker_word;
      position_valid = {2'b00, merge, 1'b1};
    end

    position_count = 3'(position_valid[0]) + 3'(position_valid[1])
                   + 3'(position_valid[2]) + 3'(position_valid[3]);
  end

  // ---------------------------------------------------------------------------
  // Word queue

  acc_word_t [DEPTH-1:0]  entry;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_clk;
  logic [COUNT_BITS-1:0]  count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_base;

  // With four lanes the queue is empty whenever a row is live, and the pointers
  // return to zero when it empties, so positions are written straight into the
  // entries of the same number.
  assign write_base = (CARRY == 0) ? '0 : write_pointer;

  function automatic logic [POINTER_BITS-1:0] wrap(input int value);
    return POINTER_BITS'(value % DEPTH);
  endfunction

  // Lanes of the candidate group
  acc_word_t [LANES-1:0] lane_word;
  logic [LANES-1:0]      lane_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (wrap(int'(read_pointer) + lane) == POINTER_BITS'(index)) begin
          lane_word[lane] = lane_word[lane] | entry[index];
        end
      end
      lane_valid[lane] = 32'(count) > lane;
      if (32'(count) <= lane) begin
        for (int carried = 0; carried <= CARRY; carried++) begin
          if (32'(count) == carried && lane - carried < 4) begin
            lane_word[lane] = position_word[lane - carried];
            lane_valid[lane] = position_valid[lane - carried];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Groups

  logic                  previous_valid;
  logic [47:6]           previous_line;
  logic [LANES-1:0]      lane_marker;
  logic [LANES-1:0]      lane_previous;
  logic [LANES-1:0]      needs_new;
  logic [LANES-1:0]      first_new;
  logic [LANES-1:0]      lane_ok;
  logic [LANES-1:0]      in_group;
  logic [LANES-1:0]      group_line_word;
  logic [LANES-1:0]      last_line_word;
  logic                  ends_on_new;
  logic [$clog2(LANES+1)-1:0] group_size;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_marker[lane] = !lane_word[lane].update;
      lane_previous[lane] = previous_valid & lane_word[lane].address[47:6] == previous_line;
      needs_new[lane] = lane_valid[lane] & !lane_marker[lane] & !lane_previous[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      first_new[lane] = needs_new[lane];
      lane_ok[lane] = lane_valid[lane] & (lane_marker[lane] | lane_previous[lane] | needs_new[lane]);
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (needs_new[earlier]) begin
          first_new[lane] = 1'b0;
        end
      end
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (first_new[earlier] & needs_new[lane]
            & lane_word[earlier].address[47:6] != lane_word[lane].address[47:6]) begin
          lane_ok[lane] = 1'b0;
        end
      end
    end

    group_size = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      in_group[lane] = lane_ok[lane] & (32'(group_size) == lane);
      if (in_group[lane]) begin
        group_size = $bits(group_size)'(lane + 1);
      end
    end

    // first_new has one bit set at most
    group_new_line_valid = 1'b0;
    group_new_line = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_new_line = group_new_line | (lane_word[lane].address[47:6] & {42{first_new[lane]}});
      if (first_new[lane] & in_group[lane]) begin
        group_new_line_valid = 1'b1;
      end
    end

    // Last line of the group, which the next group may use without a lookup
    group_line_word = in_group & ~lane_marker;
    last_line_word = '0;
    ends_on_new = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (group_line_word[lane]) begin
        last_line_word = '0;
        last_line_word[lane] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_line_word[lane] & !lane_previous[lane]) begin
        ends_on_new = 1'b1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      group_words[lane] = lane_word[lane];
      group_words[lane].update = lane_word[lane].update & in_group[lane];
      group_words[lane].last = lane_word[lane].last & in_group[lane];
    end
  end

  assign group_valid = in_group[0];

  // ---------------------------------------------------------------------------
  // Queue update

  logic                   taken;
  logic [COUNT_BITS-1:0]  written_count;
  logic [COUNT_BITS-1:0]  count_next;
  logic [COUNT_BITS-1:0]  count_kept;
  logic [COUNT_BITS-1:0]  count_drained;

  assign taken = group_valid & group_take;
  assign written_count = COUNT_BITS'(position_count);
  assign count_kept = count + written_count;
  assign count_drained = count + written_count - COUNT_BITS'(group_size);
  assign count_next = taken ? count_drained : count_kept;

  // group_take comes late, so it only selects between precomputed values
  logic queue_hold_next;

  assign queue_hold_next = taken ? (32'(count_drained) > CARRY) : (32'(count_kept) > CARRY);

  // The same without the line compares and without group_take, assuming a
  // full group is taken. The RAM read of the next first beat follows this
  // guess, so a cache stall costs such a beat one more read.
  logic [COUNT_BITS-1:0] count_full;

  assign count_full = (32'(count_kept) > LANES) ? count_kept - COUNT_BITS'(LANES) : '0;
  assign queue_hold_guess = 32'(count_full) > CARRY;

  // Every arriving word is written into its entry, also a word that goes straight on to
  // the group. Such a word is counted in and read out in the same cycle, so its entry
  // falls outside the queue's count at once. The take decision comes too late for the
  // entries' gates and load enables.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_write[index] = 1'b0;
      for (int position = 0; position < 4; position++) begin
        if (wrap(int'(write_base) + position) == POINTER_BITS'(index) && position_valid[position]) begin
          entry_write[index] = 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    acc_word_t entry_next;

    always_comb begin
      entry_next = position_word[0];
      for (int position = 0; position < 4; position++) begin
        if (wrap(int'(write_base) + position) == POINTER_BITS'(index)) begin
          entry_next = position_word[position];
        end
      end
    end

    acc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    acc_word_t stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= entry_next;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      queue_hold <= 1'b0;
    end else begin
      count <= count_next;
      queue_hold <= queue_hold_next;
      if (count_next == '0) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        read_pointer <= taken ? wrap(int'(read_pointer) + int'(group_size)) : read_pointer;
        write_pointer <= wrap(int'(write_pointer) + int'(written_count));
      end
    end
  end

  // Last line of the previous group
  logic previous_clk;

  acc_clock_gate previous_gate (
    .clk         (clk),
    .enable      (taken & ends_on_new),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_line <= group_new_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (taken & ends_on_new) begin
      previous_valid <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(release_alone & row_valid & |slot_valid & !row_wait));
      assert (!row_wait | hold_valid | !live);
      assert (!(row_valid & merge & live) | hold_valid);
      assert (32'(count_kept) <= DEPTH);
      assert (CARRY != 0 || !live || write_pointer == '0);
    end
  end

endmodule

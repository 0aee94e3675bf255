// Iterator: decode (cycle 1), restore (cycle 2) and the descriptor and checkpoint
// tables. A first beat reads its descriptor and checkpoint, later beats continue
// from the running state of the open packet, and each restore pass turns up to
// four 8-byte words of a beat into a row for the word queue (cycle 3). A beat
// whose elements do not fit one pass stays in restore for more passes, and
// restore stalls only on registered conditions.
module acc_iterator
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  beat_valid,
  output logic                  beat_take,
  input  logic [255:0]          beat_data,
  input  logic [5:0]            beat_message,
  input  logic [7:0]            beat_checkpoint,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [3:0]            beat_count,

  input  logic                  table_request,
  input  logic                  table_write,
  input  logic                  table_checkpoint,
  input  logic [7:0]            table_index,
  input  logic [255:0]          table_write_data,
  output logic                  table_done,
  output logic [255:0]          table_read_data,
  input  logic                  descriptor_invalidate,
  input  logic [5:0]            descriptor_invalidate_index,
  output logic [63:0]           descriptor_valid,

  output logic                  group_valid,
  input  logic                  group_take,
  output acc_word_t [LANES-1:0] group_words,
  output logic                  group_new_line_valid,
  output logic [47:6]           group_new_line
);

  typedef enum logic [1:0] {
    WALK_READY,
    WALK_CONTINUE,
    WALK_FIXUP
  } walk_state_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ISSUE,
    TABLE_CAPTURE,
    TABLE_DONE
  } table_state_t;

  // ---------------------------------------------------------------------------
  // Decode (cycle 1)

  logic         decode_valid;
  logic         decode_valid_next;
  logic         decode_load;
  logic         decode_move;
  logic         decode_clk;
  logic [255:0] decode_data;
  logic [5:0]   decode_message;
  logic [7:0]   decode_checkpoint;
  logic         decode_first;
  logic         decode_last;
  logic [3:0]   decode_count;
  logic [5:0]   decode_message_next;
  logic [7:0]   decode_checkpoint_next;
  logic         decode_first_next;

  logic         restore_valid;
  logic         restore_accept;
  logic         start_beat;

  assign restore_accept = !restore_valid | start_beat;
  assign decode_move = decode_valid & restore_accept;
  assign beat_take = !decode_valid | decode_move;
  assign decode_load = beat_take & beat_valid;
  assign decode_valid_next = beat_take ? beat_valid : decode_valid;

  assign decode_message_next = decode_load ? beat_message : decode_message;
  assign decode_checkpoint_next = decode_load ? beat_checkpoint : decode_checkpoint;
  assign decode_first_next = decode_load ? beat_first : decode_first;

  acc_clock_gate decode_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_data <= beat_data;
    decode_message <= beat_message;
    decode_checkpoint <= beat_checkpoint;
    decode_first <= beat_first;
    decode_last <= beat_last;
    decode_count <= beat_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= decode_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Restore input register (cycle 2)

  logic         restore_valid_next;
  logic         restore_clk;
  logic [255:0] restore_data;
  logic [5:0]   restore_message;
  logic [7:0]   restore_checkpoint;
  logic         restore_first;
  logic         restore_last;
  logic [3:0]   restore_count;
  logic         restore_descriptor_valid;
  logic         restore_over_four;
  logic         restore_over_eight;
  logic [5:0]   restore_message_next;
  logic [7:0]   restore_checkpoint_next;
  logic         restore_first_next;

  assign restore_valid_next = restore_accept ? decode_valid : restore_valid;
  assign restore_message_next = decode_move ? decode_message : restore_message;
  assign restore_checkpoint_next = decode_move ? decode_checkpoint : restore_checkpoint;
  assign restore_first_next = decode_move ? decode_first : restore_first;

  acc_clock_gate restore_gate (
    .clk         (clk),
    .enable      (decode_move),
    .test_enable (test_enable),
    .gated_clk   (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    restore_data <= decode_data;
    restore_message <= decode_message;
    restore_checkpoint <= decode_checkpoint;
    restore_first <= decode_first;
    restore_last <= decode_last;
    restore_count <= decode_count;
    restore_descriptor_valid <= descriptor_valid[decode_message];
    restore_over_four <= decode_count > 4'd4;
    restore_over_eight <= decode_count > 4'd8;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= restore_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Table access from the register block

  table_state_t table_state;
  logic         table_start;
  logic         table_descriptor_write;

  assign table_start = table_state == TABLE_IDLE & table_request;
  assign table_descriptor_write = table_write & !table_checkpoint;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE:    table_state <= table_request ? TABLE_ISSUE : TABLE_IDLE;
        TABLE_ISSUE:   table_state <= TABLE_CAPTURE;
        TABLE_CAPTURE: table_state <= TABLE_DONE;
        default:       table_state <= TABLE_IDLE;
      endcase
    end
  end

  assign table_done = table_state == TABLE_DONE;

  // ---------------------------------------------------------------------------
  // Descriptor and checkpoint RAMs

  // The RAM input registers address the beat that will sit in the restore
  // register next cycle. Whether the beat there now leaves is only predicted,
  // because the exact answer comes from the pass logic late in the cycle. A
  // wrong guess, or a table access, leaves a first beat without its data for
  // one cycle, and it is read again.
  logic         start_predicted_next;
  logic         read_hold;
  logic         read_target_hold;
  logic         read_enable;
  logic [5:0]   read_message;
  logic [7:0]   read_checkpoint;

  assign read_hold = restore_valid_next & !start_predicted_next;
  assign read_enable = read_hold ? restore_first_next : decode_valid_next & decode_first_next;
  assign read_message = read_hold ? restore_message_next : decode_message_next;
  assign read_checkpoint = read_hold ? restore_checkpoint_next : decode_checkpoint_next;

  logic         descriptor_ram_enable;
  logic         descriptor_ram_write;
  logic [5:0]   descriptor_ram_address;
  logic         checkpoint_low_enable;
  logic         checkpoint_low_write;
  logic [7:0]   checkpoint_low_address;
  logic         checkpoint_high_enable;
  logic         checkpoint_high_write;
  logic [7:0]   checkpoint_high_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_ram_enable <= 1'b0;
      descriptor_ram_write <= 1'b0;
      checkpoint_low_enable <= 1'b0;
      checkpoint_low_write <= 1'b0;
      checkpoint_high_enable <= 1'b0;
      checkpoint_high_write <= 1'b0;
    end else if (table_start) begin
      descriptor_ram_enable <= !table_checkpoint;
      descriptor_ram_write <= table_write;
      checkpoint_low_enable <= table_checkpoint;
      checkpoint_low_write <= table_write;
      checkpoint_high_enable <= table_checkpoint;
      checkpoint_high_write <= table_write;
    end else begin
      descriptor_ram_enable <= read_enable;
      descriptor_ram_write <= 1'b0;
      checkpoint_low_enable <= read_enable;
      checkpoint_low_write <= 1'b0;
      checkpoint_high_enable <= read_enable;
      checkpoint_high_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_target_hold <= read_hold;
    if (table_start) begin
      descriptor_ram_address <= table_index[5:0];
      checkpoint_low_address <= table_index;
      checkpoint_high_address <= table_index;
    end else begin
      descriptor_ram_address <= read_message;
      checkpoint_low_address <= read_checkpoint;
      checkpoint_high_address <= read_checkpoint;
    end
  end

  // Write data. The descriptor's register also holds the data of a table read.
  // A descriptor is stored with flags and three times its stride in reserved
  // bits, which keeps compares and an adder off the path behind the RAM. A
  // table read returns those bits as zero, as they were written.
  localparam int FLAG_PAIRED = 164;
  localparam int FLAG_GAP_ZERO = 165;
  localparam int FLAG_GAP_WORD = 166;
  localparam int FLAG_COUNT_SMALL = 167;
  localparam int TRIPLE_STRIDE = 168;

  logic [255:0] descriptor_write_data;

  always_comb begin
    descriptor_write_data = table_write_data;
    descriptor_write_data[FLAG_PAIRED] = table_write_data[160]
                                       & (table_write_data[95:64] == 32'd4
                                          | table_write_data[95:64] == 32'hFFFF_FFFC);
    descriptor_write_data[FLAG_GAP_ZERO] = table_write_data[127:96] == '0;
    descriptor_write_data[FLAG_GAP_WORD] = table_write_data[98:96] == '0;
    descriptor_write_data[FLAG_COUNT_SMALL] = table_write_data[143:131] == '0;
    descriptor_write_data[TRIPLE_STRIDE +: 34] = 34'(signed'(table_write_data[95:64])) * 34'd3;
  end

  logic         table_capture;
  logic         table_data_clk;
  logic         checkpoint_data_clk;
  logic [255:0] table_data;
  logic [127:0] checkpoint_write_data;
  logic [255:0] descriptor_read_data;
  logic [63:0]  checkpoint_low_read_data;
  logic [63:0]  checkpoint_high_read_data;

  assign table_capture = table_state == TABLE_CAPTURE & !table_write;

  acc_clock_gate table_data_gate (
    .clk         (clk),
    .enable      (table_start & table_descriptor_write | table_capture),
    .test_enable (test_enable),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    if (table_capture) begin
      table_data <= table_checkpoint
                  ? {128'd0, checkpoint_high_read_data, checkpoint_low_read_data}
                  : {descriptor_read_data[255:TRIPLE_STRIDE + 34], 38'd0, descriptor_read_data[163:0]};
    end else begin
      table_data <= descriptor_write_data;
    end
  end

  assign table_read_data = table_data;

  acc_clock_gate checkpoint_data_gate (
    .clk         (clk),
    .enable      (table_start & table_write & table_checkpoint),
    .test_enable (test_enable),
    .gated_clk   (checkpoint_data_clk)
  );

  always_ff @(posedge checkpoint_data_clk) begin
    checkpoint_write_data <= table_write_data[127:0];
  end

  acc_sram_64x256 u_descriptor_ram (
    .clk        (clk),
    .enable     (descriptor_ram_enable),
    .write      (descriptor_ram_write),
    .address    (descriptor_ram_address),
    .write_data (table_data),
    .read_data  (descriptor_read_data)
  );

  acc_sram_256x64 u_checkpoint_ram_low (
    .clk        (clk),
    .enable     (checkpoint_low_enable),
    .write      (checkpoint_low_write),
    .address    (checkpoint_low_address),
    .write_data (checkpoint_write_data[63:0]),
    .read_data  (checkpoint_low_read_data)
  );

  acc_sram_256x64 u_checkpoint_ram_high (
    .clk        (clk),
    .enable     (checkpoint_high_enable),
    .write      (checkpoint_high_write),
    .address    (checkpoint_high_address),
    .write_data (checkpoint_write_data[127:64]),
    .read_data  (checkpoint_high_read_data)
  );

  // Descriptor valid bits
  logic valid_clk;
  logic valid_set;

  assign valid_set = table_state == TABLE_ISSUE & table_descriptor_write;

  acc_clock_gate valid_gate (
    .clk         (clk),
    .enable      (rst | valid_set | descriptor_invalidate),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      descriptor_valid <= '0;
    end else begin
      for (int message = 0; message < 64; message++) begin
        if (descriptor_invalidate & descriptor_invalidate_index == 6'(message)) begin
          descriptor_valid[message] <= 1'b0;
        end else if (valid_set & table_index[5:0] == 6'(message)) begin
          descriptor_valid[message] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Restore (cycle 2)

  walk_state_t  walk_state;
  logic         queue_hold;
  logic         queue_hold_guess;
  logic         row_wait;
  logic         tail_pending;
  logic         tail_ends_packet;

  // Running state of the open packet
  logic         packet_open;
  logic [7:0]   packet_checkpoint;
  logic [5:0]   packet_message;
  logic [31:0]  packet_stride;
  logic [33:0]  packet_triple_stride;
  logic [31:0]  packet_gap;
  logic [15:0]  packet_inner_count;
  logic [15:0]  packet_outer_count;
  logic [1:0]   packet_datatype;
  logic [1:0]   packet_op;
  logic         packet_paired;
  logic         packet_gap_zero;
  logic         packet_gap_word;
  logic         packet_count_small;
  logic         packet_dropped;
  logic         packet_restart_invalid;
  logic [2:0]   packet_errors;

  // Next element, start of the last pass and the beat in progress
  logic [47:0]  next_address;
  logic [16:0]  next_distance;
  logic [16:0]  next_outer;
  logic [47:0]  pass_address;
  logic [16:0]  pass_distance;
  logic [16:0]  pass_outer;
  logic [3:0]   fixup_length;
  logic [1:0]   fixup_gaps;
  logic [3:0]   current_offset;
  logic [3:0]   current_remaining;
  logic         current_last;

  logic         ram_ready;
  logic         walk_ready;
  logic         select_memory;
  logic         continue_pass;
  logic         fixup;
  logic         pass;
  logic         use_memory;

  // A first beat may follow a row whose trailing half waits. When it does not
  // join that half, its row waits in the word queue for one cycle behind the
  // released half, and restore waits with it.
  assign walk_ready = walk_state == WALK_READY;
  assign start_beat = restore_valid & walk_ready & !queue_hold & !row_wait & (!restore_first | ram_ready);
  assign continue_pass = walk_state == WALK_CONTINUE & !queue_hold & !row_wait;

  // A fixup writes no row, so it also runs while the queue holds. With three
  // lanes a hold cycle comes every fourth cycle and hides it.
  assign fixup = walk_state == WALK_FIXUP;
  assign pass = start_beat | continue_pass;
  assign use_memory = start_beat & restore_first;

  // The field select fans out to some 250 multiplexers, so it comes from two
  // flops only. When no pass starts, whatever it selects is not used.
  assign select_memory = walk_ready & restore_first;

  // Descriptor and checkpoint fields
  logic [47:0]  memory_address;
  logic [15:0]  memory_inner_index;
  logic [15:0]  memory_outer_index;
  logic [31:0]  memory_stride;
  logic [31:0]  memory_gap;
  logic [15:0]  memory_inner_count;
  logic [15:0]  memory_outer_count;

  assign memory_address = checkpoint_high_read_data[47:0];
  assign memory_inner_index = checkpoint_low_read_data[15:0];
  assign memory_outer_index = checkpoint_low_read_data[31:16];
  assign memory_stride = descriptor_read_data[95:64];
  assign memory_gap = descriptor_read_data[127:96];
  assign memory_inner_count = descriptor_read_data[143:128];
  assign memory_outer_count = descriptor_read_data[159:144];

  // Pass inputs
  logic [31:0]  stride;
  logic [33:0]  triple_stride;
  logic [15:0]  inner_count;
  logic [15:0]  outer_count;
  logic [1:0]   datatype;
  logic [1:0]   op;
  logic [47:0]  element_address;
  logic [16:0]  distance;
  logic [16:0]  outer;
  logic [3:0]   offset;
  logic [3:0]   remaining;
  logic         beat_ends_packet;

  // The restart distance c + ~i is c - 1 - i, the element that ends the row.
  // Whether it is below 8 is checked without waiting for the carry chain: the
  // bits from 3 up sum to zero exactly when every bit sees the carry that a
  // zero sum would produce.
  logic [16:0]  memory_distance;
  logic         memory_distance_small;

  function automatic logic sums_to_zero(input logic [16:0] a, input logic [16:0] b);
    logic result;
    logic carry;
    carry = (4'(a[2:0]) + 4'(b[2:0])) >> 3 != '0;
    result = (a[3] ^ b[3]) == carry;
    for (int bit_index = 4; bit_index <= 16; bit_index++) begin
      result = result & ((a[bit_index] ^ b[bit_index]) == (a[bit_index-1] | b[bit_index-1]));
    end
    return result;
  endfunction

  assign memory_distance = {1'b0, memory_inner_count} + {1'b1, ~memory_inner_index};
  assign memory_distance_small = sums_to_zero({1'b0, memory_inner_count}, {1'b1, ~memory_inner_index});

  assign stride = select_memory ? memory_stride : packet_stride;
  assign triple_stride = select_memory ? descriptor_read_data[TRIPLE_STRIDE +: 34] : packet_triple_stride;
  assign inner_count = select_memory ? memory_inner_count : packet_inner_count;
  assign outer_count = select_memory ? memory_outer_count : packet_outer_count;
  assign datatype = select_memory ? descriptor_read_data[161:160] : packet_datatype;
  assign op = select_memory ? descriptor_read_data[163:162] : packet_op;
  assign element_address = select_memory ? memory_address : next_address;
  assign distance = select_memory ? memory_distance : next_distance;
  assign outer = select_memory ? 17'(memory_outer_index) : next_outer;
  assign offset = walk_ready ? 4'd0 : current_offset;
  assign remaining = walk_ready ? restore_count : current_remaining;
  assign beat_ends_packet = walk_ready ? restore_last : current_last;

  // Beat checks
  logic         eight_byte;
  logic         stray;
  logic         descriptor_error;
  logic         restart_invalid;
  logic         capacity_error;
  logic         drop;

  assign eight_byte = !datatype[0];
  assign stray = start_beat & !restore_first & !(packet_open & restore_checkpoint == packet_checkpoint);
  assign descriptor_error = use_memory & !restore_descriptor_valid;
  assign restart_invalid = select_memory ? memory_inner_index >= memory_inner_count : packet_restart_invalid;
  assign capacity_error = start_beat & !stray & !(restore_first ? descriptor_error : packet_dropped)
                        & (restore_over_eight | eight_byte & restore_over_four);
  assign drop = start_beat & (stray | capacity_error | (restore_first ? descriptor_error : packet_dropped));

  // Element layout. 4-byte elements with a stride of 4 or -4 pair up in their
  // 8-byte words. Aligned passes start on the first half of a word in walking
  // order, misaligned ones on the second half.
  logic         paired;
  logic         descending;
  logic         aligned;
  logic         misaligned;

  assign paired = select_memory ? descriptor_read_data[FLAG_PAIRED] : packet_paired;
  assign descending = stride[31];
  assign aligned = paired & (element_address[2] == descending);
  assign misaligned = paired & !aligned;

  // Row boundaries. The first boundary is at element distance, the second
  // at distance + inner_count, which only matters while both are small.
  // A restart distance that is negative (inner index not below the inner
  // count) drops every element, so beyond need not look at its sign.
  logic [8:0]   beyond;
  logic         distance_small;
  logic         count_small;
  logic [3:0]   second;
  logic         gap_zero;
  logic         gap_word;

  assign distance_small = select_memory ? memory_distance_small : next_distance[16:3] == '0;

  assign beyond[0] = 1'b0;

  for (genvar element = 1; element <= 8; element++) begin : g_beyond
    assign beyond[element] = distance_small & 4'(distance[2:0]) < 4'(element);
  end

  assign count_small = select_memory ? descriptor_read_data[FLAG_COUNT_SMALL] : packet_count_small;
  assign second = 4'(distance[2:0]) + 4'(inner_count[2:0]);
  assign gap_zero = select_memory ? descriptor_read_data[FLAG_GAP_ZERO] : packet_gap_zero;
  assign gap_word = select_memory ? descriptor_read_data[FLAG_GAP_WORD] : packet_gap_word;

  function automatic logic second_before(input logic [3:0] position);
    return distance_small & count_small & second < position;
  endfunction

  // Pass length. A pass covers the remaining elements, at most four that do
  // not pair, and ends early at a boundary it cannot cross.
  logic [3:0]   planned;
  logic         cut_second;
  logic         cut_pair;
  logic         cut_last_half;
  logic [3:0]   length;
  logic [3:0]   length_limit;
  logic         needs_fixup;
  logic [1:0]   gaps;
  logic         second_half;

  // A beat over its capacity is dropped without moving the walk, but a first
  // beat still loads the restored position.
  always_comb begin
    if (capacity_error) begin
      planned = 4'd0;
    end else if (!eight_byte & !paired & remaining > 4'd4) begin
      planned = 4'd4;
    end else begin
      planned = remaining;
    end
  end
  assign second_half = distance[0] ^ misaligned;
  assign cut_second = second_before(planned - 4'd1);

  // The slot adders of a first beat add no gap, so a boundary inside its first
  // pass ends the pass there.
  logic         cut_first;

  assign cut_first = select_memory & beyond[8] & (distance[3:0] + 4'd1 < planned);
  assign cut_pair = paired & !gap_zero & beyond[8] & (distance[3:0] + 4'd1 < planned)
                  & !(gap_word & second_half);
  assign cut_last_half = misaligned & planned == 4'd8 & !gap_zero
                       & distance_small & (distance[2:0] == 3'd7 | count_small & second == 4'd7);

  always_comb begin
    length_limit = planned;
    if (cut_second & second + 4'd1 < length_limit) begin
      length_limit = second + 4'd1;
    end
    if ((cut_pair | cut_first) & distance[3:0] + 4'd1 < length_limit) begin
      length_limit = distance[3:0] + 4'd1;
    end
    if (cut_last_half & length_limit > 4'd7) begin
      length_limit = 4'd7;
    end
  end

  assign length = drop ? remaining : length_limit;
  assign gaps = 2'(beyond[length]) + 2'(second_before(length));

  // Outer index checks. The element after a boundary is still inside the
  // message unless outer + 1 is the outer count, which is again a zero sum.
  logic         outer_ok;
  logic         outer_next_ok;

  function automatic logic sum_is_zero(input logic [16:0] a, input logic [16:0] b);
    logic result;
    result = a[0] == b[0];
    for (int bit_index = 1; bit_index <= 16; bit_index++) begin
      result = result & ((a[bit_index] ^ b[bit_index]) == (a[bit_index-1] | b[bit_index-1]));
    end
    return result;
  endfunction

  assign outer_ok = outer < 17'(outer_count);
  assign outer_next_ok = outer_ok & !sum_is_zero(17'(outer_count), ~outer);

  logic [7:0]   element_valid;
  logic [7:0]   element_in_pass;

  for (genvar element = 0; element < 8; element++) begin : g_element
    assign element_in_pass[element] = 4'(element) < length;
    assign element_valid[element] = !drop & !restart_invalid & element_in_pass[element]
                                  & (beyond[element] ? outer_next_ok : outer_ok);
  end

  // Errors of this pass
  logic         element_dropped;
  logic [2:0]   pass_errors;

  assign element_dropped = !drop & length != '0
                         & (restart_invalid | !outer_ok | beyond[length - 4'd1] & !outer_next_ok);
  assign pass_errors[ERROR_DESCRIPTOR] = descriptor_error;
  assign pass_errors[ERROR_STATE] = 1'b0;
  assign pass_errors[ERROR_COUNT] = capacity_error | element_dropped;

  // Adders. The prefix network is written out because synthesis maps a plain
  // + of this width into a slower carry chain.
  function automatic logic [47:0] add2(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int level = 0; level < 6; level++) begin
      for (int position = 47; position >= (1 << level); position--) begin
        generate_bits[position] = generate_bits[position]
                                | propagate_bits[position] & generate_bits[position - (1 << level)];
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - (1 << level)];
      end
    end
    return half_sum ^ {generate_bits[46:0], 1'b0};
  endfunction

  function automatic logic [47:0] add3(input logic [47:0] a, input logic [47:0] b,
                                       input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
    return add2(sum, carry);
  endfunction

  // Every multiple of the stride is a single term: a shift of the stride or of
  // its stored triple, or a constant for the strides of 4 and -4 of paired passes
  logic [47:0]  stride_1;
  logic [47:0]  stride_2;
  logic [47:0]  stride_3;
  logic [47:0]  stride_4;
  logic [47:0]  stride_6;
  logic [47:0]  paired_20;

  assign stride_1 = 48'(signed'(stride));
  assign stride_2 = stride_1 << 1;
  assign stride_3 = 48'(signed'(triple_stride));
  assign stride_4 = stride_1 << 2;
  assign stride_6 = stride_3 << 1;
  assign paired_20 = descending ? -48'd20 : 48'd20;

  // Slot u holds element u, or in a paired pass the word that starts at
  // element 2u (aligned) or 2u-1 (misaligned).
  logic [3:0][3:0]  slot_first;
  logic [3:0]       slot_has_second;
  logic [3:0][47:0] slot_address;
  logic [47:0]      slot_term [1:3];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (aligned) begin
        slot_first[slot] = 4'(2 * slot);
        slot_has_second[slot] = 1'b1;
      end else if (misaligned) begin
        slot_first[slot] = (slot == 0) ? 4'd0 : 4'(2 * slot - 1);
        slot_has_second[slot] = slot != 0;
      end else begin
        slot_first[slot] = 4'(slot);
        slot_has_second[slot] = 1'b0;
      end
    end

    slot_term[1] = aligned ? stride_2 : stride_1;
    slot_term[2] = aligned ? stride_4 : misaligned ? stride_3 : stride_2;
    slot_term[3] = aligned ? stride_6 : misaligned ? paired_20 : stride_3;
  end

  // Later beats take the gap select straight from the registered distance,
  // which keeps the RAM out of the gap path altogether
  logic [8:0] gap_beyond;

  assign gap_beyond[0] = 1'b0;

  for (genvar element = 1; element <= 8; element++) begin : g_gap_beyond
    assign gap_beyond[element] = !select_memory & next_distance[16:3] == '0
                               & 4'(next_distance[2:0]) < 4'(element);
  end

  assign slot_address[0] = element_address;

  for (genvar slot = 1; slot < 4; slot++) begin : g_slot_adder
    assign slot_address[slot] = add3(element_address, slot_term[slot],
                                     gap_beyond[slot_first[slot]] ? 48'(signed'(packet_gap)) : '0);
  end

  // Next state. A pass cycle guesses the step before the pass is planned: a
  // first beat steps over its whole count without a gap, a later beat over
  // the planned length with the gap of its first boundary. The gapped sum only
  // takes registered inputs, so nothing from the RAMs reaches it. When the
  // planned pass steps differently, one fixup cycle recomputes the state from
  // the length and gap count recorded by the pass.
  logic [3:0]   planned_registered;
  logic [3:0]   spec_length;
  logic [1:0]   spec_gaps;
  logic [3:0]   true_length;
  logic         position_load;
  logic [3:0]   step_length;
  logic [1:0]   step_gaps;
  logic [47:0]  step_term;
  logic [47:0]  registered_base;
  logic [47:0]  registered_term;
  logic [47:0]  registered_gap;
  logic [47:0]  step_plain;
  logic [47:0]  step_gapped;
  logic [47:0]  step_address;
  logic [16:0]  step_distance_base;
  logic [16:0]  step_count;
  logic [16:0]  step_distance;
  logic [16:0]  step_outer_base;
  logic [16:0]  step_outer;

  function automatic logic [47:0] multiple(input logic [3:0] count, input logic [47:0] single,
                                           input logic [47:0] triple, input logic down);
    case (count)
      4'd1:    return single;
      4'd2:    return single << 1;
      4'd3:    return triple;
      4'd4:    return single << 2;
      4'd5:    return down ? -48'd20 : 48'd20;
      4'd6:    return triple << 1;
      4'd7:    return down ? -48'd28 : 48'd28;
      4'd8:    return single << 3;
      default: return '0;
    endcase
  endfunction

  // Lengths above four only occur in paired passes, whose strides are 4 or -4
  // For a later beat the planned length only depends on registers; written
  // out again here so that no path from the RAMs reaches the step adders
  always_comb begin
    if (walk_ready & (restore_over_eight | !packet_datatype[0] & restore_over_four)) begin
      planned_registered = 4'd0;
    end else if (packet_datatype[0] & !packet_paired & remaining > 4'd4) begin
      planned_registered = 4'd4;
    end else begin
      planned_registered = remaining;
    end
  end

  assign spec_length = select_memory ? restore_count : planned_registered;
  assign spec_gaps = 2'(gap_beyond[planned_registered]);
  assign true_length = capacity_error ? 4'd0 : length;
  assign position_load = pass & !(drop & !capacity_error) | fixup;
  assign needs_fixup = pass & !(drop & !capacity_error)
                     & (true_length != spec_length | (capacity_error ? 2'd0 : gaps) != spec_gaps);

  assign step_length = fixup ? fixup_length : spec_length;
  assign step_gaps = fixup ? fixup_gaps : spec_gaps;
  assign step_term = multiple(step_length, stride_1, stride_3, descending);
  assign step_plain = add2(fixup ? pass_address : element_address, step_term);

  assign registered_base = fixup ? pass_address : next_address;
  assign registered_term = multiple(fixup ? fixup_length : planned_registered,
                                    48'(signed'(packet_stride)), 48'(signed'(packet_triple_stride)),
                                    packet_stride[31]);
  assign registered_gap = (fixup & fixup_gaps[1]) ? 48'(signed'(packet_gap)) << 1
                                                  : 48'(signed'(packet_gap));
  assign step_gapped = add3(registered_base, registered_term, registered_gap);
  assign step_address = step_gaps != '0 ? step_gapped : step_plain;

  assign step_distance_base = fixup ? pass_distance : distance;
  assign step_outer_base = fixup ? pass_outer : outer;
  assign step_count = (step_gaps == 2'd2) ? 17'(inner_count) << 1
                    : (step_gaps == 2'd1) ? 17'(inner_count) : '0;
  assign step_distance = step_distance_base + step_count - 17'(step_length);
  assign step_outer = step_outer_base[16] ? step_outer_base : step_outer_base + 17'(step_gaps);

  // Row slots
  logic [3:0]       slot_valid;
  logic [3:0]       slot_second;
  logic [3:0][2:0]  slot_low;
  logic [3:0][2:0]  slot_high;
  logic [3:0][1:0]  slot_half;
  logic [3:0][1:0]  slot_elements;

  // Trailing element: a lone first half at the end of a paired pass. It waits
  // for its partner in the next beat, and a misaligned pass of eight elements
  // always leaves its last element here because the row has only four slots.
  // At the end of a packet it waits only on an ascending walk, the one case in
  // which the next packet's first beat can join it.
  logic         ends_beat;
  logic         trailing;
  logic         five_words;
  logic [2:0]   tail_element;
  logic         tail_at_boundary;
  logic         tail_hold;
  logic [2:0]   tail_slot;
  logic [2:0]   tail_index;
  logic [1:0]   tail_half;

  assign ends_beat = length == remaining;
  assign trailing = paired & length != '0 & (aligned ? length[0] : !length[0]);
  assign five_words = misaligned & length == 4'd8;
  assign tail_element = 3'(length - 4'd1);
  assign tail_at_boundary = distance_small
                          & (distance[2:0] == tail_element | count_small & second == 4'(tail_element));
  assign tail_hold = trailing & element_valid[tail_element] & ends_beat
                   & (five_words | (!beat_ends_packet | !descending) & (gap_zero | !tail_at_boundary));
  assign tail_slot = aligned ? 3'(tail_element >> 1) : 3'((4'(tail_element) + 4'd1) >> 1);
  assign tail_index = 3'(offset) + tail_element;
  assign tail_half = descending ? 2'b10 : 2'b01;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [3:0] first_index;
      logic [2:0] second_index;

      first_index = offset + slot_first[slot];
      second_index = 3'(first_index) + 3'd1;
      slot_valid[slot] = element_valid[slot_first[slot][2:0]]
                       & !(tail_hold & !five_words & tail_slot == 3'(slot));
      slot_second[slot] = slot_has_second[slot] & element_valid[3'(slot_first[slot] + 4'd1)];
      slot_elements[slot] = slot_second[slot] ? 2'd2 : 2'd1;

      if (eight_byte) begin
        slot_low[slot] = 3'(first_index << 1);
        slot_high[slot] = 3'((first_index << 1) + 4'd1);
        slot_half[slot] = 2'b11;
      end else if (slot_second[slot]) begin
        slot_low[slot] = descending ? 3'(second_index) : 3'(first_index);
        slot_high[slot] = descending ? 3'(first_index) : 3'(second_index);
        slot_half[slot] = 2'b11;
      end else begin
        slot_low[slot] = 3'(first_index);
        slot_high[slot] = 3'(first_index);
        slot_half[slot] = slot_address[slot][2] ? 2'b10 : 2'b01;
      end
    end
  end

  // Row metadata
  logic         row_push;
  logic         row_last;
  logic         row_merge;
  logic         row_marker;
  logic [7:0]   row_checkpoint;
  logic [5:0]   row_message;
  logic [2:0]   row_errors;
  logic [2:0]   packet_errors_next;

  assign row_push = pass;
  assign row_last = beat_ends_packet & ends_beat;

  // Join across a packet boundary. A first beat joins the half that ended the
  // previous packet when it starts where that walk stopped, ascending, with the
  // same type and operation. Its row must hold another word of its own packet
  // behind the joined one, because the completion unit gives the joined word's
  // second half to the packet of the word that follows it.
  logic         continues;
  logic         same_kind;
  logic         merge_across;

  assign continues = memory_address[47:2] == next_address[47:2];
  assign same_kind = descriptor_read_data[163:160] == {packet_op, packet_datatype};
  assign merge_across = tail_ends_packet & start_beat & restore_first & !drop & misaligned & !descending
                      & element_valid[0] & (element_valid[1] | row_last) & continues & same_kind;

  assign row_marker = row_last & !tail_hold & (slot_valid == '0 | merge_across & slot_valid[3:1] == '0);
  assign row_merge = tail_pending & start_beat & !restore_first & !drop & misaligned & element_valid[0]
                   | merge_across;
  assign row_checkpoint = walk_ready ? restore_checkpoint : packet_checkpoint;
  assign row_message = (walk_ready & (restore_first | stray)) ? restore_message : packet_message;
  assign packet_errors_next = (use_memory ? 3'd0 : packet_errors) | pass_errors;

  always_comb begin
    row_errors = packet_errors_next;
    if (stray) begin
      row_errors = '0;
      row_errors[ERROR_STATE] = 1'b1;
    end
  end

  // Walk state
  walk_state_t  walk_state_next;

  always_comb begin
    walk_state_next = walk_state;
    if (fixup) begin
      walk_state_next = current_remaining == '0 ? WALK_READY : WALK_CONTINUE;
    end else if (pass) begin
      if (needs_fixup) begin
        walk_state_next = WALK_FIXUP;
      end else if (ends_beat) begin
        walk_state_next = WALK_READY;
      end else begin
        walk_state_next = WALK_CONTINUE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_READY;
    end else begin
      walk_state <= walk_state_next;
    end
  end

  // Guess of the next cycle's start for the RAM input registers. It assumes
  // that a pass ends its beat unless 4-byte elements that do not pair exceed
  // one pass. A first row that waits behind a released half is not foreseen,
  // and the beat behind it may then read the RAMs again.
  logic         ready_predicted;
  logic         ram_ready_next;

  always_comb begin
    if (fixup) begin
      ready_predicted = current_remaining == '0;
    end else if (pass) begin
      ready_predicted = eight_byte | paired | remaining <= 4'd4;
    end else begin
      ready_predicted = walk_ready;
    end
  end

  assign start_predicted_next = restore_valid_next & ready_predicted & !queue_hold_guess
                              & (!restore_first_next | ram_ready_next);

  // The RAM output next cycle belongs to the beat then in the restore register
  // when the guess made a cycle ago was right and no table access intervened.
  assign ram_ready_next = table_state != TABLE_ISSUE
                        & read_target_hold == (restore_valid & !start_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ready <= 1'b0;
    end else begin
      ram_ready <= ram_ready_next;
    end
  end

  // Packet registers
  logic         packet_clk;

  acc_clock_gate packet_gate (
    .clk         (clk),
    .enable      (use_memory),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_checkpoint <= restore_checkpoint;
    packet_message <= restore_message;
    packet_stride <= memory_stride;
    packet_triple_stride <= descriptor_read_data[TRIPLE_STRIDE +: 34];
    packet_gap <= memory_gap;
    packet_inner_count <= memory_inner_count;
    packet_outer_count <= memory_outer_count;
    packet_datatype <= descriptor_read_data[161:160];
    packet_op <= descriptor_read_data[163:162];
    packet_paired <= descriptor_read_data[FLAG_PAIRED];
    packet_gap_zero <= descriptor_read_data[FLAG_GAP_ZERO];
    packet_gap_word <= descriptor_read_data[FLAG_GAP_WORD];
    packet_count_small <= descriptor_read_data[FLAG_COUNT_SMALL];
    packet_dropped <= descriptor_error;
    packet_restart_invalid <= restart_invalid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_errors <= '0;
    end else if (pass & !stray) begin
      packet_open <= !row_last;
      packet_errors <= packet_errors_next;
    end
  end

  // Position registers
  logic         position_clk;

  acc_clock_gate position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    next_address <= step_address;
    next_distance <= step_distance;
    next_outer <= step_outer;
  end

  // Start of the pass, kept for a fixup cycle
  logic         pass_clk;

  acc_clock_gate pass_gate (
    .clk         (clk),
    .enable      (position_load & !fixup),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_address <= element_address;
    pass_distance <= distance;
    pass_outer <= outer;
    fixup_length <= true_length;
    fixup_gaps <= capacity_error ? 2'd0 : gaps;
  end

  // Beat in progress
  logic         current_clk;

  acc_clock_gate current_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_offset <= offset + length;
    current_remaining <= remaining - length;
    current_last <= beat_ends_packet;
  end

  // ---------------------------------------------------------------------------
  // Address stage, word queue and groups (cycle 3)

  acc_word_queue #(.LANES(LANES)) u_word_queue (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .row_push             (row_push),
    .row_load_data        (start_beat),
    .row_data             (restore_data),
    .row_slot_valid       (slot_valid),
    .row_slot_address     (slot_address),
    .row_slot_low         (slot_low),
    .row_slot_high        (slot_high),
    .row_slot_half        (slot_half),
    .row_slot_elements    (slot_elements),
    .row_merge            (row_merge),
    .row_tail_hold        (tail_hold),
    .row_tail_index       (tail_index),
    .row_tail_address     (step_address[47:3]),
    .row_tail_half        (tail_half),
    .row_last             (row_last),
    .row_marker           (row_marker),
    .row_datatype         (datatype),
    .row_op               (op),
    .row_checkpoint       (row_checkpoint),
    .row_message          (row_message),
    .row_errors           (row_errors),
    .queue_hold           (queue_hold),
    .queue_hold_guess     (queue_hold_guess),
    .row_wait             (row_wait),
    .tail_pending         (tail_pending),
    .tail_ends_packet     (tail_ends_packet),
    .group_valid          (group_valid),
    .group_take           (group_take),
    .group_words          (group_words),
    .group_new_line_valid (group_new_line_valid),
    .group_new_line       (group_new_line)
  );

endmodule

// Unit bench of the cache core: groups in, real lanes, a behavioural acc_miss, every bank write checked
module acc_cache_tb;
  import acc_pkg::*;

  parameter int LANES = 4;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // ---------------- DUT and its neighbours

  logic                    group_valid;
  logic                    group_take;
  acc_word_t [LANES-1:0]   group_words;
  logic                    group_new_line_valid;
  logic [47:6]             group_new_line;
  logic [LANES-1:0]        operand_valid;
  logic [LANES-1:0][1:0]   operand_type;
  logic [LANES-1:0][1:0]   operand_op;
  logic [LANES-1:0][1:0]   operand_half;
  logic [LANES-1:0][63:0]  operand_element;
  logic [LANES-1:0][63:0]  operand_memory;
  logic [LANES-1:0]        operand_forward;
  logic [LANES-1:0][2:0]   operand_source;
  logic [LANES-1:0]        result_next_valid;
  logic [LANES-1:0][63:0]  result_next;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][63:0]  result;
  logic [LANES-1:0][63:0]  result_delayed;
  logic [LANES-1:0]        lane_overflow;
  logic [2*LANES*64-1:0]   forward_data;
  logic [LANES-1:0]        retire_valid;
  logic [LANES-1:0]        retire_applied;
  logic [LANES-1:0]        retire_killed;
  logic [LANES-1:0]        retire_last;
  logic [LANES-1:0][1:0]   retire_elements;
  logic [LANES-1:0][7:0]   retire_checkpoint;
  logic [LANES-1:0][5:0]   retire_message;
  logic [LANES-1:0][2:0]   retire_errors;
  logic [2:0]              issue_last_count;
  logic                    completion_credit;
  logic                    fill_ready;
  logic                    fill_request;
  logic [47:6]             fill_request_line;
  logic                    fill_request_way;
  logic                    fill_beat_valid;
  logic                    fill_beat_take;
  logic [8:0]              fill_beat_way_index;
  logic                    fill_beat_second;
  logic                    fill_beat_error;
  logic [255:0]            fill_beat_data;
  logic                    victim_ready;
  logic                    victim_reserve;
  logic                    victim_valid;
  logic [47:6]             victim_line;
  logic [511:0]            victim_data;
  logic                    flush_start;
  logic                    flush_pass_done;

  acc_cache #(.LANES(LANES)) dut (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (1'b0),
    .group_valid          (group_valid),
    .group_take           (group_take),
    .group_words          (group_words),
    .group_new_line_valid (group_new_line_valid),
    .group_new_line       (group_new_line),
    .operand_valid        (operand_valid),
    .operand_type         (operand_type),
    .operand_op           (operand_op),
    .operand_half         (operand_half),
    .operand_element      (operand_element),
    .operand_memory       (operand_memory),
    .operand_forward      (operand_forward),
    .operand_source       (operand_source),
    .result_next_valid    (result_next_valid),
    .result_next          (result_next),
    .retire_valid         (retire_valid),
    .retire_applied       (retire_applied),
    .retire_killed        (retire_killed),
    .retire_last          (retire_last),
    .retire_elements      (retire_elements),
    .retire_checkpoint    (retire_checkpoint),
    .retire_message       (retire_message),
    .retire_errors        (retire_errors),
    .issue_last_count     (issue_last_count),
    .completion_credit    (completion_credit),
    .fill_ready           (fill_ready),
    .fill_request         (fill_request),
    .fill_request_line    (fill_request_line),
    .fill_request_way     (fill_request_way),
    .fill_beat_valid      (fill_beat_valid),
    .fill_beat_take       (fill_beat_take),
    .fill_beat_way_index  (fill_beat_way_index),
    .fill_beat_second     (fill_beat_second),
    .fill_beat_error      (fill_beat_error),
    .fill_beat_data       (fill_beat_data),
    .victim_ready         (victim_ready),
    .victim_reserve       (victim_reserve),
    .victim_valid         (victim_valid),
    .victim_line          (victim_line),
    .victim_data          (victim_data),
    .flush_start          (flush_start),
    .flush_pass_done      (flush_pass_done)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign forward_data[128*lane +: 64] = result[lane];
    assign forward_data[128*lane+64 +: 64] = result_delayed[lane];

    acc_lane #(.LANES(LANES)) u_lane (
      .clk               (clk),
      .rst               (rst),
      .test_enable       (1'b0),
      .operand_valid     (operand_valid[lane]),
      .operand_type      (operand_type[lane]),
      .operand_op        (operand_op[lane]),
      .operand_half      (operand_half[lane]),
      .operand_element   (operand_element[lane]),
      .operand_memory    (operand_memory[lane]),
      .operand_forward   (operand_forward[lane]),
      .operand_source    (operand_source[lane]),
      .forward_data      (forward_data),
      .result_next_valid (result_next_valid[lane]),
      .result_next       (result_next[lane]),
      .result_valid      (result_valid[lane]),
      .result            (result[lane]),
      .result_delayed    (result_delayed[lane]),
      .overflow          (lane_overflow[lane])
    );
  end

  acc_cache_miss_model u_miss (
    .clk                 (clk),
    .rst                 (rst),
    .fill_ready          (fill_ready),
    .fill_request        (fill_request),
    .fill_request_line   (fill_request_line),
    .fill_request_way    (fill_request_way),
    .fill_beat_valid     (fill_beat_valid),
    .fill_beat_take      (fill_beat_take),
    .fill_beat_way_index (fill_beat_way_index),
    .fill_beat_second    (fill_beat_second),
    .fill_beat_error     (fill_beat_error),
    .fill_beat_data      (fill_beat_data),
    .victim_ready        (victim_ready),
    .victim_reserve      (victim_reserve),
    .victim_valid        (victim_valid),
    .victim_line         (victim_line),
    .victim_data         (victim_data)
  );

  // ---------------- program: words grouped the way the word queue groups them

  typedef struct {
    acc_word_t [LANES-1:0] words;
    logic                  new_line_valid;
    logic [47:6]           new_line;
    int                    idle_before;
  } group_t;

  group_t      groups [$];
  acc_word_t   expected [$];
  group_t      forming;
  int          forming_count;
  logic [47:6] previous_line;
  logic        previous_line_valid;
  logic [47:6] forming_last_line;
  logic        forming_last_valid;
  int          pending_idle;
  int          errors;
  longint      cycle;

  // Reference memory: the value every word must have after the updates retired so far
  logic [63:0] reference [logic [47:3]];

  function automatic logic [63:0] reference_word(logic [47:3] address);
    if (reference.exists(address)) begin
      return reference[address];
    end
    return u_miss.initial_word(address);
  endfunction

  function automatic logic [31:0] int32_op(logic [1:0] op, logic [31:0] memory, logic [31:0] element);
    case (op)
      OP_SUM: return memory + element;
      OP_MIN: return ($signed(element) < $signed(memory)) ? element : memory;
      OP_MAX: return ($signed(element) > $signed(memory)) ? element : memory;
      default: return element;
    endcase
  endfunction

  function automatic logic [63:0] apply(acc_word_t word, logic [63:0] memory);
    logic [63:0] value;
    value = memory;
    if (word.datatype == TYPE_INT64) begin
      case (word.op)
        OP_SUM: value = memory + word.data;
        OP_MIN: value = ($signed(word.data) < $signed(memory)) ? word.data : memory;
        OP_MAX: value = ($signed(word.data) > $signed(memory)) ? word.data : memory;
        default: value = word.data;
      endcase
    end else if (word.datatype == TYPE_INT32) begin
      if (word.half[0]) begin
        value[31:0] = int32_op(word.op, memory[31:0], word.data[31:0]);
      end
      if (word.half[1]) begin
        value[63:32] = int32_op(word.op, memory[63:32], word.data[63:32]);
      end
    end else begin
      $display("ERROR bench: floating-point words are not modelled here");
    end
    return value;
  endfunction

  function automatic void close_group();
    if (forming_count > 0) begin
      forming.idle_before = pending_idle;
      groups.push_back(forming);
      pending_idle = 0;
      if (forming_last_valid) begin
        previous_line = forming_last_line;
        previous_line_valid = 1'b1;
      end
    end
    forming = '{default: '0};
    forming_count = 0;
    forming_last_valid = 1'b0;
  endfunction

  function automatic void idle(int cycles);
    close_group();
    pending_idle += cycles;
  endfunction

  function automatic void push_word(acc_word_t word);
    logic [47:6] line;
    line = word.address[47:6];
    if (forming_count == LANES) begin
      close_group();
    end
    if (word.update) begin
      if (!(previous_line_valid && line == previous_line) &&
          !(forming.new_line_valid && line == forming.new_line) &&
          forming.new_line_valid) begin
        close_group();
      end
      if (!(previous_line_valid && line == previous_line) && !forming.new_line_valid) begin
        forming.new_line_valid = 1'b1;
        forming.new_line = line;
      end
      forming_last_line = line;
      forming_last_valid = 1'b1;
    end
    forming.words[forming_count] = word;
    forming_count++;
    expected.push_back(word);
  endfunction

  function automatic void add_update(logic [47:0] address, logic [63:0] data, logic [1:0] datatype,
                                     logic [1:0] op, logic [1:0] half, logic last,
                                     logic [7:0] checkpoint, logic [5:0] message);
    acc_word_t word;
    word = '0;
    word.update = 1'b1;
    word.address = address[47:3];
    word.data = data;
    word.datatype = datatype;
    word.op = op;
    word.half = (datatype == TYPE_INT32) ? half : 2'b11;
    word.elements = (datatype == TYPE_INT32) ? 2'(int'(half[0]) + int'(half[1])) : 2'd1;
    word.last = last;
    word.checkpoint = checkpoint;
    word.message = message;
    push_word(word);
  endfunction

  function automatic void add_sum(logic [47:0] address, logic [63:0] data);
    add_update(address, data, TYPE_INT64, OP_SUM, 2'b11, 1'b0, 8'd0, 6'd0);
  endfunction

  function automatic void add_marker(logic [7:0] checkpoint, logic [5:0] message, logic [2:0] packet_errors);
    acc_word_t word;
    word = '0;
    word.last = 1'b1;
    word.checkpoint = checkpoint;
    word.message = message;
    word.errors = packet_errors;
    push_word(word);
  endfunction

  // ---------------- group driver

  int  bubble_percent;
  int  credit_low_percent;
  int  idle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      idle_count <= 0;
    end else begin
      logic presented;
      presented = group_valid;
      if (group_valid && group_take) begin
        void'(groups.pop_front());
        presented = 1'b0;
        idle_count <= (groups.size() > 0) ? groups[0].idle_before : 0;
      end else if (!group_valid && idle_count > 0) begin
        idle_count <= idle_count - 1;
      end
      if (presented) begin
        group_valid <= 1'b1;
      end else if (groups.size() > 0 && idle_count == 0 && !(group_valid && group_take && groups[0].idle_before > 0) &&
                   $urandom_range(99, 0) >= bubble_percent) begin
        group_valid <= 1'b1;
        group_words <= groups[0].words;
        group_new_line_valid <= groups[0].new_line_valid;
        group_new_line <= groups[0].new_line;
      end else begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_credit <= 1'b1;
    end else begin
      completion_credit <= $urandom_range(99, 0) >= credit_low_percent;
    end
  end

  // ---------------- retire checker

  typedef struct {
    logic       valid;
    logic       forward;
    logic [2:0] source;
  } operand_record_t;

  operand_record_t operand_history [16][LANES];
  longint      last_write_cycle [logic [47:3]];
  int          last_write_lane [logic [47:3]];
  int          retired_words;
  int          issued_last_words;
  int          retired_last_words;
  int          retired_markers;
  int          killed_words;
  int          forwarded_r12;
  int          forwarded_r13;
  longint      first_retire_cycle;
  longint      last_retire_cycle;
  int          window_words;
  logic [47:3] watch_address;
  int          watch_distance;
  int          watch_forward;
  int          watch_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      issued_last_words <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        operand_history[cycle % 16][lane] = '{operand_valid[lane], operand_forward[lane], operand_source[lane]};
      end

      issued_last_words <= issued_last_words + int'(issue_last_count);

      // No last word may issue while the completion credit is low
      if (!completion_credit && issue_last_count != 0) begin
        $display("ERROR %0d: last word issued without completion credit", cycle);
        errors++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (retire_valid[lane]) begin
          acc_word_t word;
          if (expected.size() == 0) begin
            $display("ERROR %0d: lane %0d retires a word that was never sent", cycle, lane);
            errors++;
            continue;
          end
          word = expected.pop_front();
          if (word.last) begin
            retired_last_words++;
          end
          if (retire_last[lane] !== word.last || retire_checkpoint[lane] !== word.checkpoint ||
              retire_message[lane] !== word.message || retire_errors[lane] !== word.errors) begin
            $display("ERROR %0d: lane %0d retire fields differ from word %h", cycle, lane, {word.address, 3'b000});
            errors++;
          end
          if (!word.update) begin
            retired_markers++;
            if (retire_applied[lane] || retire_killed[lane]) begin
              $display("ERROR %0d: marker in lane %0d retires as an update", cycle, lane);
              errors++;
            end
          end else if (retire_killed[lane]) begin
            killed_words++;
            if (!u_miss.failed_lines.exists(word.address[47:6])) begin
              $display("ERROR %0d: word %h killed but its line never had a fill error", cycle, {word.address, 3'b000});
              errors++;
            end
          end else if (!retire_applied[lane]) begin
            $display("ERROR %0d: update %h in lane %0d retires neither applied nor killed", cycle, {word.address, 3'b000}, lane);
            errors++;
          end else begin
            logic [3:0]  bank;
            logic [63:0] value;
            operand_record_t operand;
            bank = bank_of(word.address, LANES);
            value = apply(word, reference_word(word.address));
            operand = operand_history[(cycle - 5) % 16][lane];
            if (retire_elements[lane] !== word.elements) begin
              $display("ERROR %0d: lane %0d element count %0d, expected %0d", cycle, lane, retire_elements[lane], word.elements);
              errors++;
            end
            if (!dut.u_crossbar.bank_enable[bank] || !dut.u_crossbar.bank_write[bank] ||
                dut.u_crossbar.bank_address[bank][7:1] !== word.address[13:7] ||
                dut.u_crossbar.bank_write_data[bank] !== value) begin
              $display("ERROR %0d: lane %0d write of %h to bank %0d: enable %b write %b entry %h data %h, expected data %h",
                       cycle, lane, {word.address, 3'b000}, bank, dut.u_crossbar.bank_enable[bank],
                       dut.u_crossbar.bank_write[bank], dut.u_crossbar.bank_address[bank],
                       dut.u_crossbar.bank_write_data[bank], value);
              errors++;
            end
            if (!operand.valid) begin
              $display("ERROR %0d: lane %0d had no operand five cycles before its write", cycle, lane);
              errors++;
            end
            if (operand.forward && operand.source[0]) begin
              forwarded_r13++;
            end else if (operand.forward) begin
              forwarded_r12++;
            end
            if (word.address == watch_address) begin
              watch_distance = last_write_cycle.exists(word.address) ? int'(cycle - last_write_cycle[word.address]) : -1;
              watch_forward = !operand.forward ? 0 : (operand.source[0] ? 13 : 12);
              if (operand.forward && operand.source[2:1] != last_write_lane[word.address]) begin
                $display("ERROR %0d: forward from lane %0d, predecessor was in lane %0d", cycle, operand.source[2:1],
                         last_write_lane[word.address]);
                errors++;
              end
            end
            if (word.address[47:6] == watch_address[47:6]) begin
              watch_way = int'(dut.u_crossbar.bank_address[bank][0]);
            end
            reference[word.address] = value;
            last_write_cycle[word.address] = cycle;
            last_write_lane[word.address] = lane;
          end
          retired_words++;
          if (window_words == 0) begin
            first_retire_cycle = cycle;
          end
          window_words++;
          last_retire_cycle = cycle;
        end
      end
    end
  end

  // ---------------- event counts

  int shadowed_allocations;
  int shadowed_reads;
  int reread_events;
  int allocations;
  int victim_reads;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadowed_allocations <= 0;
      shadowed_reads <= 0;
      reread_events <= 0;
      allocations <= 0;
      victim_reads <= 0;
    end else begin
      // A group held in match behind an allocation in its own set
      if (dut.allocate && dut.u_line_table.match_valid && dut.u_line_table.match_new_line_valid &&
          dut.u_line_table.match_new_line[13:6] == dut.lookup_line[13:6]) begin
        shadowed_allocations <= shadowed_allocations + 1;
        if (dut.u_line_table.match_read_loaded) begin
          shadowed_reads <= shadowed_reads + 1;
        end
      end
      if (dut.reread_grant) begin
        reread_events <= reread_events + 1;
      end
      if (dut.allocate) begin
        allocations <= allocations + 1;
      end
      if (victim_valid) begin
        victim_reads <= victim_reads + 1;
      end
    end
  end

  // ---------------- phases

  logic flush_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
    end else if (flush_start) begin
      flush_busy <= 1'b1;
    end else if (flush_pass_done) begin
      flush_busy <= 1'b0;
    end
  end

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((groups.size() > 0 || expected.size() > 0 || group_valid) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("ERROR %0d: pipeline did not drain, %0d groups and %0d words left", cycle, groups.size(), expected.size());
      errors++;
      $finish;
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic run();
    close_group();
    wait_drained();
  endtask

  task automatic flush();
    int waited;
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    waited = 0;
    while (flush_busy && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (flush_busy) begin
      $display("ERROR %0d: flush pass never ended", cycle);
      errors++;
      $finish;
    end
  endtask

  // Host memory after a flush must hold every retired update
  task automatic check_memory(string title);
    int mismatches;
    mismatches = 0;
    foreach (reference[address]) begin
      if (u_miss.read_word(address) !== reference[address]) begin
        if (mismatches < 10) begin
          $display("ERROR memory %h holds %h, expected %h", {address, 3'b000}, u_miss.read_word(address), reference[address]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      errors += mismatches;
    end
    $display("CHECK %-28s %0d words compared, %0d differ", title, reference.size(), mismatches);
  endtask

  function automatic void start_window();
    window_words = 0;
  endfunction

  // Read-in of a region so that the words after it hit
  task automatic warm(logic [47:0] base, int words);
    for (int index = 0; index < words; index++) begin
      add_sum(base + 48'(8 * index), 64'(index + 1));
    end
    run();
  endtask

  logic [47:0] set_line [8];
  int          killed_before;

  initial begin
    string phase_name;
    int    seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    bubble_percent = 0;
    credit_low_percent = 0;
    flush_start = 1'b0;
    group_words = '0;
    group_new_line_valid = 1'b0;
    group_new_line = '0;
    forming = '{default: '0};
    forming_count = 0;
    previous_line_valid = 1'b0;
    forming_last_valid = 1'b0;
    pending_idle = 0;
    watch_address = '1;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Allocation behind a group in match. X and Y of set 0x2A fill ways 0 and 1, so X is the
    // LRU way. Line A then misses in lookup while the group of X is in match, and X must see
    // that A took way 0.
    for (int index = 0; index < 8; index++) begin
      set_line[index] = {6'(index + 1), 28'h0000_000, 8'h2A, 6'h00};
    end
    add_sum(set_line[0], 64'h11);
    run();
    add_sum(set_line[1], 64'h22);
    run();
    repeat (20) @(posedge clk);
    watch_address = set_line[2][47:3];
    add_sum(set_line[2], 64'h33);
    close_group();
    add_sum(set_line[0] + 48'h8, 64'h44);
    close_group();
    run();
    $display("CASE allocation behind match: line A written to way %0d", watch_way);
    if (watch_way != 0) begin
      $display("ERROR allocation behind match: A was placed in way %0d", watch_way);
      errors++;
    end
    watch_address = set_line[0][47:3] + 45'd1;
    add_sum(set_line[0] + 48'h8, 64'h55);
    run();
    $display("CASE allocation behind match: line X written to way %0d after A took way 0", watch_way);
    if (watch_way != 1) begin
      $display("ERROR allocation behind match: X was placed in way %0d", watch_way);
      errors++;
    end

    // Same with a third line behind: B misses, A in match sees B's allocation, Y behind A
    repeat (20) @(posedge clk);
    add_sum(set_line[3], 64'h66);
    close_group();
    add_sum(set_line[2] + 48'h10, 64'h77);
    close_group();
    add_sum(set_line[1] + 48'h18, 64'h88);
    close_group();
    run();
    flush();
    check_memory("allocation behind match");

    // Cold and warm contiguous stream, then full rate on hits
    warm(48'h0000_1000_0000, 1024);
    start_window();
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 1024; index++) begin
        add_sum(48'h0000_1000_0000 + 48'(8 * index), 64'(pass * 7 + index));
      end
    end
    run();
    $display("FIGURE contiguous_int64_words_per_cycle %0.3f (%0d words in %0d cycles)",
             real'(window_words) / real'(last_retire_cycle - first_retire_cycle + 1), window_words,
             last_retire_cycle - first_retire_cycle + 1);

    // Misaligned start and 4-byte pairs on the same region
    start_window();
    for (int index = 1; index < 1021; index++) begin
      add_update(48'h0000_1000_0000 + 48'(8 * index), {32'(index), 32'(3 * index)}, TYPE_INT32, OP_SUM,
                 2'b11, index % 64 == 63, 8'(index / 64), 6'd5);
    end
    run();
    $display("FIGURE contiguous_int32_words_per_cycle %0.3f (%0d words in %0d cycles)",
             real'(window_words) / real'(last_retire_cycle - first_retire_cycle + 1), window_words,
             last_retire_cycle - first_retire_cycle + 1);

    // Dependencies at distances 1 to 10, fillers on other banks and then on the same bank
    for (int filler = 1; filler < 10; filler++) begin
      add_sum(48'h0000_1000_0400 + 48'(2048 * filler), 64'(filler));
    end
    run();
    for (int same_bank = 0; same_bank < 2; same_bank++) begin
      for (int distance = 1; distance <= 10; distance++) begin
        logic [47:0] target;
        target = 48'h0000_1000_0400;
        watch_address = target[47:3];
        add_sum(target, 64'h100);
        close_group();
        for (int filler = 1; filler < distance; filler++) begin
          if (same_bank == 1) begin
            add_sum(48'h0000_1000_0400 + 48'(2048 * filler), 64'(filler));
          end else begin
            add_sum(48'h0000_1000_0048 + 48'(8 * filler), 64'(filler));
          end
          close_group();
        end
        add_sum(target, 64'h200);
        run();
        $display("FIGURE dependency distance_sent %0d fillers_on_same_bank %0d issue_distance %0d forward_from %0s",
                 distance, same_bank, watch_distance,
                 watch_forward == 12 ? "R12" : (watch_forward == 13 ? "R13" : "bank"));
      end
    end
    watch_address = '1;

    // One word updated by every word of a group, then two words of a group on one bank
    for (int index = 0; index < LANES; index++) begin
      add_sum(48'h0000_1000_0100, 64'(index + 3));
    end
    close_group();
    add_sum(48'h0000_1000_0100, 64'h9);
    add_sum(48'h0000_1000_0900, 64'hA);
    run();

    // Same-bank stride: every word in bank 0, one set apart by 2 KiB
    for (int index = 0; index < 96; index++) begin
      add_sum(48'h0000_2000_0000 + 48'(2048 * (index % 24)), 64'(index));
    end
    run();

    // Fill error: the words waiting for the line are dropped, later ones fill again
    u_miss.fail_next_fill(42'h0000_3000_0000 >> 6);
    for (int index = 0; index < 8; index++) begin
      add_update(48'h0000_3000_0000 + 48'(8 * index), 64'(index), TYPE_INT64, OP_SUM, 2'b11, index == 7, 8'd9, 6'd3);
    end
    run();
    for (int index = 0; index < 8; index++) begin
      add_update(48'h0000_3000_0000 + 48'(8 * index), 64'(index), TYPE_INT64, OP_REPLACE, 2'b11, index == 7, 8'd10, 6'd3);
    end
    run();
    $display("CASE fill error: %0d words killed", killed_words);
    if (killed_words == 0) begin
      $display("ERROR fill error killed no word");
      errors++;
    end

    // Fill error on both beats with two more lines of the set behind it in match. The second
    // beat is held back for twelve cycles, and the failed fill must keep its way until then, or
    // that beat lands on the next line allocated there.
    killed_before = killed_words;
    u_miss.fail_next_fill(42'h0000_5000_1540 >> 6, 1'b1);
    add_update(48'h0000_5000_1540, 64'h1, TYPE_INT64, OP_SUM, 2'b11, 1'b1, 8'd11, 6'd4);
    close_group();
    add_update(48'h0000_5000_5540, 64'h2, TYPE_INT64, OP_SUM, 2'b11, 1'b1, 8'd12, 6'd4);
    close_group();
    add_update(48'h0000_5000_9540, 64'h3, TYPE_INT64, OP_SUM, 2'b11, 1'b1, 8'd13, 6'd4);
    fork
      run();
      begin
        @(negedge clk);
        while (!(fill_beat_valid && fill_beat_way_index[8:1] == 8'h55)) @(negedge clk);
        u_miss.beat_stall_percent = 100;
        while (!(fill_beat_valid && fill_beat_take)) @(negedge clk);
        repeat (12) @(negedge clk);
        u_miss.beat_stall_percent = 20;
      end
    join
    flush();
    check_memory("fill error on both beats");
    $display("CASE fill error on both beats: %0d words killed", killed_words - killed_before);
    if (killed_words - killed_before != 1) begin
      $display("ERROR fill error on both beats killed %0d words, expected 1", killed_words - killed_before);
      errors++;
    end

    // Random traffic over 64 KiB with evictions, bubbles, credit stalls, markers and flushes
    bubble_percent = 10;
    credit_low_percent = 15;
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 3000; index++) begin
        int          choice;
        logic [47:0] address;
        choice = $urandom_range(99, 0);
        address = 48'h0000_4000_0000 + 48'(8 * $urandom_range(8191, 0));
        if (choice < 30) begin
          address = 48'h0000_4000_0000 + 48'(8 * ((index * 3) % 8192));
        end
        if (choice < 5) begin
          add_marker(8'(index), 6'(round), 3'(choice));
        end else if (choice < 20) begin
          add_update(address, {$urandom, $urandom}, TYPE_INT32, 2'($urandom_range(3, 0)), 2'($urandom_range(3, 1)),
                     choice < 8, 8'(index), 6'(round));
        end else begin
          add_update(address, {$urandom, $urandom}, TYPE_INT64, 2'($urandom_range(3, 0)), 2'b11, choice > 97,
                     8'(index), 6'(round));
        end
        if ($urandom_range(99, 0) < 3) begin
          idle($urandom_range(12, 1));
        end
      end
      close_group();
      if (round == 1) begin
        repeat (200) @(posedge clk);
        flush();
      end
      run();
    end
    flush();
    check_memory("final");

    $display("COUNT retired words %0d, markers %0d, killed %0d, forwarded from R12 %0d, from R13 %0d",
             retired_words, retired_markers, killed_words, forwarded_r12, forwarded_r13);
    $display("COUNT fills %0d, write-backs %0d", u_miss.fills_requested, u_miss.victims_written);
    $display("COUNT allocations %0d, victim reads %0d, allocations with a group of the same set in match %0d (its tags read before the write %0d), re-reads %0d",
             allocations, victim_reads, shadowed_allocations, shadowed_reads, reread_events);
    if (issued_last_words != retired_last_words) begin
      $display("ERROR issue_last_count added up to %0d, %0d last words retired", issued_last_words, retired_last_words);
      errors++;
    end
    errors += u_miss.errors;
    if (errors == 0) begin
      $display("PASS acc_cache_tb");
    end else begin
      $display("FAIL acc_cache_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd10 * TIMEOUT * 10);
    $display("FAIL acc_cache_tb: global timeout");
    $finish;
  end

endmodule

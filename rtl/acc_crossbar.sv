// Data banks of the cache with their input registers, the bank-to-lane and lane-to-bank
// crossbars, and the word metadata that rides beside the lanes from cycle 6 to retire in cycle 12.
// A word issued in lookup reads its bank in cycle 6 and writes it in cycle 12, so the stage-11
// bank fields are the only slots ever reserved ahead, and they tell lookup which reads are open.
// Fill beats and victim reads take next-cycle slots ahead of new words, and a victim is read in
// parts of LANES words through the bank-to-lane crossbar while issue is held.
module acc_crossbar
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // Issue, cycle 5
  output logic [15:0]                 read_free,
  output logic                        fill_waiting,
  input  logic [LANES-1:0]            issue_valid,
  input  logic [LANES-1:0]            issue_applied,
  input  logic [LANES-1:0]            issue_killed,
  input  logic [LANES-1:0][3:0]       issue_bank,
  input  logic [LANES-1:0][7:0]       issue_entry,
  input  logic [LANES-1:0]            issue_forward,
  input  logic [LANES-1:0][2:0]       issue_source,
  input  acc_word_t [LANES-1:0]       issue_word,

  // Fill beats
  input  logic                        fill_beat_valid,
  output logic                        fill_beat_take,
  input  logic [8:0]                  fill_beat_way_index,
  input  logic                        fill_beat_second,
  input  logic                        fill_beat_error,
  input  logic [255:0]                fill_beat_data,

  // Victim reads
  input  logic                        victim_pending,
  input  logic                        victim_request,
  input  logic [8:0]                  victim_way_index,
  input  logic [47:6]                 victim_request_line,
  output logic                        victim_grant,
  output logic                        victim_busy,
  output logic                        victim_valid,
  output logic [47:6]                 victim_line,
  output logic [511:0]                victim_data,

  // Lanes, cycle 7
  output logic [LANES-1:0]            operand_valid,
  output logic [LANES-1:0][1:0]       operand_type,
  output logic [LANES-1:0][1:0]       operand_op,
  output logic [LANES-1:0][1:0]       operand_half,
  output logic [LANES-1:0][63:0]      operand_element,
  output logic [LANES-1:0][63:0]      operand_memory,
  output logic [LANES-1:0]            operand_forward,
  output logic [LANES-1:0][2:0]       operand_source,

  // Lanes, cycle 11
  input  logic [LANES-1:0]            result_next_valid,
  input  logic [LANES-1:0][63:0]      result_next,

  // Retire, cycle 12
  output logic [LANES-1:0]            retire_valid,
  output logic [LANES-1:0]            retire_applied,
  output logic [LANES-1:0]            retire_killed,
  output logic [LANES-1:0]            retire_last,
  output logic [LANES-1:0][1:0]       retire_elements,
  output logic [LANES-1:0][7:0]       retire_checkpoint,
  output logic [LANES-1:0][5:0]       retire_message,
  output logic [LANES-1:0][2:0]       retire_errors
);

  // Fields carried from cycle 6 to cycle 11
  typedef struct packed {
    logic       applied;
    logic       killed;
    logic       last;
    logic [1:0] elements;
    logic [7:0] checkpoint;
    logic [5:0] message;
    logic [2:0] errors;
    logic [3:0] bank;
    logic [7:0] entry;
  } tail_t;

  // The eight words of a line sit in eight banks in a row, starting at this one
  function automatic logic [3:0] line_base(logic [7:0] set);
    return {set[0], 3'b000} + 4'(bank_step(LANES) * int'(set[4:1]));
  endfunction

  function automatic logic [15:0] rotate_left(logic [15:0] value, logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {value, value} << amount;
    return doubled[31:16];
  endfunction

  localparam int VICTIM_PARTS = (8 + LANES - 1) / LANES;
  localparam int LAST_PART_FIRST = (VICTIM_PARTS - 1) * LANES;

  logic [15:0][63:0] bank_read_data;

  // Victim read parts in cycles 6 and 7
  logic        victim6_valid;
  logic [3:0]  victim6_base;
  logic [1:0]  victim6_part;
  logic [47:6] victim6_line;
  logic        victim7_valid;
  logic [1:0]  victim7_part;

  // ---------------- stage registers

  logic [LANES-1:0] stage6_valid;
  logic [LANES-1:0] stage7_valid;
  logic [LANES-1:0] stage8_valid;
  logic [LANES-1:0] stage9_valid;
  logic [LANES-1:0] stage10_valid;
  logic [LANES-1:0] stage11_valid;
  logic [LANES-1:0] stage12_valid;

  tail_t [LANES-1:0] stage7_tail;
  tail_t [LANES-1:0] stage10_tail;
  tail_t [LANES-1:0] stage11_tail;

  logic [LANES-1:0]       stage7_forward;
  logic [LANES-1:0][2:0]  stage7_source;
  logic [LANES-1:0][1:0]  stage7_type;
  logic [LANES-1:0][1:0]  stage7_op;
  logic [LANES-1:0][1:0]  stage7_half;
  logic [LANES-1:0][63:0] stage7_element;
  logic [LANES-1:0][15:0] stage7_select;
  logic [LANES-1:0][15:0] stage11_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= '0;
      stage7_valid <= '0;
      stage8_valid <= '0;
      stage9_valid <= '0;
      stage10_valid <= '0;
      stage11_valid <= '0;
      stage12_valid <= '0;
    end else begin
      stage6_valid <= issue_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_valid <= stage10_valid;
      stage12_valid <= stage11_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    logic stage6_clk;
    logic stage7_clk;
    logic stage8_clk;
    logic stage9_clk;
    logic stage10_clk;
    logic stage11_clk;
    logic stage12_clk;

    acc_clock_gate u_stage6_gate (
      .clk         (clk),
      .enable      (issue_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage6_clk)
    );

    acc_clock_gate u_stage7_gate (
      .clk         (clk),
      .enable      (stage6_valid[lane] | victim6_valid),
      .test_enable (test_enable),
      .gated_clk   (stage7_clk)
    );

    acc_clock_gate u_stage8_gate (
      .clk         (clk),
      .enable      (stage7_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage8_clk)
    );

    acc_clock_gate u_stage9_gate (
      .clk         (clk),
      .enable      (stage8_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage9_clk)
    );

    acc_clock_gate u_stage10_gate (
      .clk         (clk),
      .enable      (stage9_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage10_clk)
    );

    acc_clock_gate u_stage11_gate (
      .clk         (clk),
      .enable      (stage10_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage11_clk)
    );

    acc_clock_gate u_stage12_gate (
      .clk         (clk),
      .enable      (stage11_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (stage12_clk)
    );

    tail_t       stage6;
    tail_t       stage7;
    tail_t       stage8;
    tail_t       stage9;
    tail_t       stage10;
    tail_t       stage11;
    logic        forward6;
    logic [2:0]  source6;
    logic [1:0]  type6;
    logic [1:0]  op6;
    logic [1:0]  half6;
    logic [63:0] element6;
    logic        forward7;
    logic [2:0]  source7;
    logic [1:0]  type7;
    logic [1:0]  op7;
    logic [1:0]  half7;
    logic [63:0] element7;
    logic [15:0] select7;
    logic [15:0] select11;
    tail_t       retire;
    logic [3:0]  victim_lane_bank;
    logic        victim_lane_used;

    // Word part * LANES + lane of the victim comes through this lane
    assign victim_lane_bank = victim6_base + 4'(int'(victim6_part) * LANES + lane);
    assign victim_lane_used = (int'(victim6_part) * LANES + lane) < 8;

    // Cycle 6
    always_ff @(posedge stage6_clk) begin
      stage6.applied <= issue_applied[lane];
      stage6.killed <= issue_killed[lane];
      stage6.last <= issue_word[lane].last;
      stage6.elements <= issue_word[lane].elements;
      stage6.checkpoint <= issue_word[lane].checkpoint;
      stage6.message <= issue_word[lane].message;
      stage6.errors <= issue_word[lane].errors;
      stage6.bank <= issue_bank[lane];
      stage6.entry <= issue_entry[lane];
      forward6 <= issue_forward[lane];
      source6 <= issue_source[lane];
      type6 <= issue_word[lane].datatype;
      op6 <= issue_word[lane].op;
      half6 <= issue_word[lane].half;
      element6 <= issue_word[lane].data;
    end

    // Cycle 7, with the bank decoded for the operand crossbar
    always_ff @(posedge stage7_clk) begin
      stage7 <= stage6;
      forward7 <= forward6;
      source7 <= source6;
      type7 <= type6;
      op7 <= op6;
      half7 <= half6;
      element7 <= element6;
      for (int bank = 0; bank < 16; bank++) begin
        select7[bank] <= (stage6_valid[lane] & stage6.applied & (stage6.bank == 4'(bank))) |
                         (victim6_valid & victim_lane_used & (victim_lane_bank == 4'(bank)));
      end
    end

    // Cycles 8 to 10
    always_ff @(posedge stage8_clk) begin
      stage8 <= stage7;
    end

    always_ff @(posedge stage9_clk) begin
      stage9 <= stage8;
    end

    always_ff @(posedge stage10_clk) begin
      stage10 <= stage9;
    end

    // Cycle 11, with the bank decoded for the write crossbar
    always_ff @(posedge stage11_clk) begin
      stage11 <= stage10;
      for (int bank = 0; bank < 16; bank++) begin
        select11[bank] <= stage10.applied & (stage10.bank == 4'(bank));
      end
    end

    // Cycle 12
    always_ff @(posedge stage12_clk) begin
      retire <= stage11;
    end

    assign stage7_tail[lane] = stage7;
    assign stage10_tail[lane] = stage10;
    assign stage11_tail[lane] = stage11;
    assign stage7_forward[lane] = forward7;
    assign stage7_source[lane] = source7;
    assign stage7_type[lane] = type7;
    assign stage7_op[lane] = op7;
    assign stage7_half[lane] = half7;
    assign stage7_element[lane] = element7;
    assign stage7_select[lane] = select7;
    assign stage11_select[lane] = select11;
    assign retire_applied[lane] = retire.applied;
    assign retire_killed[lane] = retire.killed;
    assign retire_last[lane] = retire.last;
    assign retire_elements[lane] = retire.elements;
    assign retire_checkpoint[lane] = retire.checkpoint;
    assign retire_message[lane] = retire.message;
    assign retire_errors[lane] = retire.errors;
  end

  assign retire_valid = stage12_valid;

  // ---------------- slots of the next cycle

  // Banks written in the next cycle, the OR of the stage-11 selects kept in its own register
  logic [15:0] write_next;
  logic [15:0] write_following;

  always_comb begin
    write_following = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage10_valid[lane] && stage10_tail[lane].applied) begin
        write_following[stage10_tail[lane].bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_next <= '0;
    end else begin
      write_next <= write_following;
    end
  end

  // Fill beat: four banks written in the next cycle. An error beat is taken without a write.
  logic [7:0]  fill_set;
  logic [3:0]  fill_base;
  logic [15:0] fill_banks;
  logic        fill_write;
  logic [7:0]  fill_entry;

  assign fill_set = fill_beat_way_index[8:1];
  assign fill_base = line_base(fill_set);
  assign fill_banks = rotate_left(16'h000F, fill_base + {fill_beat_second, 2'b00});
  assign fill_entry = {fill_set[7:1], fill_beat_way_index[0]};

  // The slot check is made one cycle ahead against the writes of the next cycle, so the take
  // and the open read slots come from registers, the banks of the beat included. acc_miss holds a beat until it is taken, so a
  // beat that was not taken is still the same one. A pending victim read goes before any fill
  // beat, so the old line leaves the way first.
  logic        fill_clear;
  logic [15:0] fill_banks_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_clear <= 1'b0;
    end else begin
      fill_clear <= fill_beat_valid & ~fill_beat_take & (fill_beat_error | ~|(fill_banks & write_following));
    end
  end

  always_ff @(posedge clk) begin
    fill_banks_held <= fill_banks;
  end

  assign fill_beat_take = fill_beat_valid & fill_clear & ~victim_pending;
  assign fill_write = fill_beat_take & ~fill_beat_error;
  assign fill_waiting = fill_beat_valid & ~fill_beat_take;

  // Victim read part: up to LANES banks of the line read in the next cycle
  logic [1:0]  victim_part;
  logic [3:0]  victim_base;
  logic [3:0]  victim_first;
  logic [15:0] victim_banks;
  logic [7:0]  victim_entry;
  logic        victim_read;
  logic        victim_last;

  always_comb begin
    logic [15:0] count_mask;
    int          count;
    count = 8 - int'(victim_part) * LANES;
    if (count > LANES) begin
      count = LANES;
    end
    count_mask = 16'((1 << count) - 1);
    victim_base = line_base(victim_way_index[8:1]);
    victim_first = victim_base + 4'(int'(victim_part) * LANES);
    victim_banks = rotate_left(count_mask, victim_first);
  end

  // Checked one cycle ahead like the fill beats
  logic        victim_clear;
  logic [15:0] victim_banks_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_clear <= 1'b0;
    end else begin
      victim_clear <= victim_request & ~victim_read & ~|(victim_banks & write_following);
    end
  end

  always_ff @(posedge clk) begin
    victim_banks_held <= victim_banks;
  end

  assign victim_entry = {victim_way_index[8:2], victim_way_index[0]};
  assign victim_read = victim_request & victim_clear;
  assign victim_last = int'(victim_part) == VICTIM_PARTS - 1;
  assign victim_grant = victim_read & victim_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_part <= '0;
    end else if (victim_grant) begin
      victim_part <= '0;
    end else if (victim_read) begin
      victim_part <= victim_part + 2'd1;
    end
  end

  always_comb begin
    read_free = ~write_next;
    if (fill_write) begin
      read_free = read_free & ~fill_banks_held;
    end
    if (victim_read) begin
      read_free = read_free & ~victim_banks_held;
    end
  end

  // Fill words lined up with the banks: bank b takes beat word (b - base) mod 4
  logic [3:0][63:0] fill_word;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      fill_word[position] = fill_beat_data[64*((position - int'(fill_base[1:0])) & 3) +: 64];
    end
  end

  // ---------------- bank input registers

  logic [15:0]       bank_enable;
  logic [15:0]       bank_write;
  logic [15:0][7:0]  bank_address;
  logic [15:0][63:0] bank_write_data;

  logic [15:0]       enable_next;
  logic [15:0]       access_next;
  logic [15:0]       write_enable_next;
  logic [15:0][7:0]  address_next;
  logic [15:0][63:0] data_next;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [7:0]  address;
      logic [63:0] data;
      logic        read_hit;
      logic        issue_near;
      logic        fill_hit;
      logic        victim_hit;

      read_hit = 1'b0;
      issue_near = 1'b0;
      address = '0;
      data = '0;

      // Reads of words issued this cycle
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_applied[lane] && issue_bank[lane] == 4'(bank)) begin
          read_hit = 1'b1;
          address = address | issue_entry[lane];
        end
        if (issue_bank[lane] == 4'(bank)) begin
          issue_near = 1'b1;
        end
      end

      // Writes of words in cycle 11
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage11_valid[lane] && stage11_select[lane][bank]) begin
          address = address | stage11_tail[lane].entry;
          data = data | result_next[lane];
        end
      end

      fill_hit = fill_write & fill_banks[bank];
      if (fill_hit) begin
        address = address | fill_entry;
        data = data | fill_word[bank % 4];
      end

      victim_hit = victim_read & victim_banks[bank];
      if (victim_hit) begin
        address = address | victim_entry;
      end

      enable_next[bank] = read_hit | write_next[bank] | fill_hit | victim_hit;
      access_next[bank] = issue_near | write_next[bank] | fill_hit | victim_hit;
      write_enable_next[bank] = write_next[bank] | fill_hit;
      address_next[bank] = address;
      data_next[bank] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
    end else begin
      bank_enable <= enable_next;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic access_clk;
    logic data_clk;

    // The access gate opens for every bank that a word in lookup maps to, issued or not,
    // because the issue decision comes too late for a gate enable. The address and write
    // registers count only when bank_enable is set.
    acc_clock_gate u_access_gate (
      .clk         (clk),
      .enable      (access_next[bank]),
      .test_enable (test_enable),
      .gated_clk   (access_clk)
    );

    acc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_enable_next[bank]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    always_ff @(posedge access_clk) begin
      write <= write_enable_next[bank];
      address <= address_next[bank];
    end

    always_ff @(posedge data_clk) begin
      write_data <= data_next[bank];
    end

    assign bank_write[bank] = write;
    assign bank_address[bank] = address;
    assign bank_write_data[bank] = write_data;

    acc_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------- bank-to-lane crossbar, cycle 7

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_memory[lane] = '0;
      for (int bank = 0; bank < 16; bank++) begin
        if (stage7_select[lane][bank]) begin
          operand_memory[lane] = operand_memory[lane] | bank_read_data[bank];
        end
      end
    end
  end

  assign operand_forward = stage7_forward;
  assign operand_source = stage7_source;
  assign operand_type = stage7_type;
  assign operand_op = stage7_op;
  assign operand_half = stage7_half;
  assign operand_element = stage7_element;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign operand_valid[lane] = stage7_valid[lane] & stage7_tail[lane].applied;
  end

  // ---------------- victim read pipeline

  logic        victim6_clk;
  logic        victim7_clk;
  logic        victim_hold_clk;
  logic [47:6] victim7_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim6_valid <= 1'b0;
      victim7_valid <= 1'b0;
    end else begin
      victim6_valid <= victim_read;
      victim7_valid <= victim6_valid;
    end
  end

  acc_clock_gate u_victim6_gate (
    .clk         (clk),
    .enable      (victim_read),
    .test_enable (test_enable),
    .gated_clk   (victim6_clk)
  );

  acc_clock_gate u_victim7_gate (
    .clk         (clk),
    .enable      (victim6_valid),
    .test_enable (test_enable),
    .gated_clk   (victim7_clk)
  );

  always_ff @(posedge victim6_clk) begin
    victim6_base <= victim_base;
    victim6_part <= victim_part;
    victim6_line <= victim_request_line;
  end

  always_ff @(posedge victim7_clk) begin
    victim7_part <= victim6_part;
    victim7_line <= victim6_line;
  end

  // Earlier parts of the line wait here for the last one
  logic [7:0][63:0] victim_hold;

  acc_clock_gate u_victim_hold_gate (
    .clk         (clk),
    .enable      (victim7_valid),
    .test_enable (test_enable),
    .gated_clk   (victim_hold_clk)
  );

  always_ff @(posedge victim_hold_clk) begin
    for (int word = 0; word < LAST_PART_FIRST; word++) begin
      if (word / LANES == int'(victim7_part)) begin
        victim_hold[word] <= operand_memory[word % LANES];
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (word < LAST_PART_FIRST) begin
        victim_data[64*word +: 64] = victim_hold[word];
      end else begin
        victim_data[64*word +: 64] = operand_memory[word - LAST_PART_FIRST];
      end
    end
  end

  assign victim_valid = victim7_valid & (int'(victim7_part) == VICTIM_PARTS - 1);
  assign victim_line = victim7_line;
  assign victim_busy = (victim_part != 2'd0) | victim6_valid | victim7_valid;

  // ---------------- checks

  // Every bank takes at most one access per cycle, and writes come only from reserved slots
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 16; bank++) begin
        logic [LANES+2:0] sources;
        for (int lane = 0; lane < LANES; lane++) begin
          sources[lane] = issue_applied[lane] & (issue_bank[lane] == 4'(bank));
        end
        sources[LANES] = write_next[bank];
        sources[LANES+1] = fill_write & fill_banks[bank];
        sources[LANES+2] = victim_read & victim_banks[bank];
        assert ((sources & (sources - 1'b1)) == '0);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (result_next_valid[lane] == (stage11_valid[lane] & stage11_tail[lane].applied));
        assert (!stage11_valid[lane] || (stage11_select[lane] & ~write_next) == '0);
      end
      assert (!fill_write || fill_banks_held == fill_banks);
      assert (!victim_read || victim_banks_held == victim_banks);
    end
  end

endmodule

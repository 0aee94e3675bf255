// Read-modify-write lane, taking one 8-byte word per cycle as one 8-byte element or two 4-byte ones.
// The operand registers load at the end of cycle 7, a forwarded result may replace the memory
// operand in cycle 8, and the result register R12 loads at the end of cycle 11. Min and max
// compare in cycle 8 and select in cycle 9 along with integer sums and replace, while FP sums
// take all four cycles in one FP64 and two FP32 adders.
module acc_lane
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  operand_valid,
  input  logic [1:0]            operand_type,
  input  logic [1:0]            operand_op,
  input  logic [1:0]            operand_half,
  input  logic [63:0]           operand_element,
  input  logic [63:0]           operand_memory,
  input  logic                  operand_forward,
  input  logic [2:0]            operand_source,
  input  logic [2*LANES*64-1:0] forward_data,
  output logic                  result_next_valid,
  output logic [63:0]           result_next,
  output logic                  result_valid,
  output logic [63:0]           result,
  output logic [63:0]           result_delayed,
  output logic                  overflow,
  output logic [1:0]            half_overflow
);

  localparam logic [63:0] CANONICAL_NAN64 = 64'h7FF8_0000_0000_0000;
  localparam logic [31:0] CANONICAL_NAN32 = 32'h7FC0_0000;

  // ---------------- valid pipeline

  logic operand_valid_q;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid_q <= operand_valid;
      stage1_valid <= operand_valid_q;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      result_valid <= stage3_valid;
    end
  end

  // ---------------- stage clocks

  logic operand_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic result_clk;
  logic delayed_clk;

  acc_clock_gate operand_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  acc_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (operand_valid_q),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  acc_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  acc_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  acc_clock_gate result_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  acc_clock_gate delayed_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (delayed_clk)
  );

  // ---------------- operand registers, end of cycle 7

  // The forward source is decoded to a one-hot select here, so that the cycle 8 mux
  // is a plain AND-OR in front of the adders.
  localparam int SOURCES = 2 * LANES;

  logic [SOURCES:0] select;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      select[source] = operand_forward & (int'(operand_source) == source);
    end
    select[SOURCES] = ~operand_forward;
  end

  logic [1:0]       operand_type_q;
  logic [1:0]       operand_op_q;
  logic [1:0]       operand_half_q;
  logic [63:0]      operand_element_q;
  logic [63:0]      operand_memory_q;

  always_ff @(posedge operand_clk) begin
    operand_type_q <= operand_type;
    operand_op_q <= operand_op;
    operand_half_q <= operand_half;
    operand_element_q <= operand_element;
    operand_memory_q <= operand_memory;
  end

  // Every select bit drives all 64 bits of the forward mux. With one register a bit,
  // that net crossed the whole lane and set the worst setup path after routing in
  // run 016, so each 16-bit slice of the mux gets its own copy. The copies are kept,
  // because synthesis would otherwise merge registers with the same input.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 64 / SLICES;

  logic [SLICES-1:0][SOURCES:0] operand_select_q;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    (* keep *)
    always_ff @(posedge operand_clk) begin
      operand_select_q[slice] <= select;
    end
  end

  // ---------------- cycle 8

  // Forward mux
  logic [63:0] memory;
  logic [63:0] element;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      memory[SLICE_BITS*slice +: SLICE_BITS] = operand_memory_q[SLICE_BITS*slice +: SLICE_BITS]
                                               & {SLICE_BITS{operand_select_q[slice][SOURCES]}};
      for (int source = 0; source < SOURCES; source++) begin
        memory[SLICE_BITS*slice +: SLICE_BITS] = memory[SLICE_BITS*slice +: SLICE_BITS]
                                                 | (forward_data[64*source + SLICE_BITS*slice +: SLICE_BITS]
                                                    & {SLICE_BITS{operand_select_q[slice][source]}});
      end
    end
  end

  assign element = operand_element_q;

  // Decode
  logic is_float;
  logic is_wide;
  logic [1:0] update;

  assign is_float = (operand_type_q == TYPE_FP64) | (operand_type_q == TYPE_FP32);
  assign is_wide = (operand_type_q == TYPE_FP64) | (operand_type_q == TYPE_INT64);
  assign update = is_wide ? {2{|operand_half_q}} : operand_half_q;

  // Order keys turn both float and signed compares into one unsigned compare. A negative
  // float is inverted and a positive one gets its sign bit set, which also puts -0 below +0.
  logic memory_low_invert;
  logic element_low_invert;
  logic [63:0] memory_key;
  logic [63:0] element_key;

  assign memory_low_invert = is_float & (is_wide ? memory[63] : memory[31]);
  assign element_low_invert = is_float & (is_wide ? element[63] : element[31]);

  assign memory_key[63] = ~memory[63];
  assign memory_key[62:32] = memory[62:32] ^ {31{is_float & memory[63]}};
  assign memory_key[31] = is_wide ? (memory[31] ^ memory_low_invert) : ~memory[31];
  assign memory_key[30:0] = memory[30:0] ^ {31{memory_low_invert}};

  assign element_key[63] = ~element[63];
  assign element_key[62:32] = element[62:32] ^ {31{is_float & element[63]}};
  assign element_key[31] = is_wide ? (element[31] ^ element_low_invert) : ~element[31];
  assign element_key[30:0] = element[30:0] ^ {31{element_low_invert}};

  // Compare halves, joined in cycle 9
  logic low_below;
  logic high_below;
  logic high_equal;

  assign low_below = memory_key[31:0] < element_key[31:0];
  assign high_below = memory_key[63:32] < element_key[63:32];
  assign high_equal = memory_key[63:32] == element_key[63:32];

  // ---------------- stage 1, end of cycle 8

  logic [1:0]  stage1_type;
  logic [1:0]  stage1_op;
  logic [1:0]  stage1_update;
  logic [63:0] stage1_memory;
  logic [63:0] stage1_element;
  logic        stage1_low_below;
  logic        stage1_high_below;
  logic        stage1_high_equal;

  always_ff @(posedge stage1_clk) begin
    stage1_type <= operand_type_q;
    stage1_op <= operand_op_q;
    stage1_update <= update;
    stage1_memory <= memory;
    stage1_element <= element;
    stage1_low_below <= low_below;
    stage1_high_below <= high_below;
    stage1_high_equal <= high_equal;
  end

  // ---------------- FP adders

  logic [2:0] fp64_load;
  logic [2:0] low_load;
  logic [2:0] high_load;

  logic [63:0] fp64_sum;
  logic [31:0] low_fp32_sum;
  logic [31:0] high_fp32_sum;
  logic        fp64_overflow;
  logic        low_fp32_overflow;
  logic        high_fp32_overflow;

  acc_lane_fp_add #(
    .EXP_BITS     (11),
    .FRAC_BITS    (52)
  ) fp64_adder (
    .clk          (clk),
    .test_enable  (test_enable),
    .load         (fp64_load),
    .memory       (memory),
    .element      (element),
    .held_memory  (stage1_memory),
    .held_element (stage1_element),
    .sum          (fp64_sum),
    .overflow     (fp64_overflow)
  );

  acc_lane_fp_add #(
    .EXP_BITS     (8),
    .FRAC_BITS    (23)
  ) low_fp32_adder (
    .clk          (clk),
    .test_enable  (test_enable),
    .load         (low_load),
    .memory       (memory[31:0]),
    .element      (element[31:0]),
    .held_memory  (stage1_memory[31:0]),
    .held_element (stage1_element[31:0]),
    .sum          (low_fp32_sum),
    .overflow     (low_fp32_overflow)
  );

  acc_lane_fp_add #(
    .EXP_BITS     (8),
    .FRAC_BITS    (23)
  ) high_fp32_adder (
    .clk          (clk),
    .test_enable  (test_enable),
    .load         (high_load),
    .memory       (memory[63:32]),
    .element      (element[63:32]),
    .held_memory  (stage1_memory[63:32]),
    .held_element (stage1_element[63:32]),
    .sum          (high_fp32_sum),
    .overflow     (high_fp32_overflow)
  );

  // ---------------- cycle 9

  logic stage1_float;
  logic stage1_wide;

  assign stage1_float = (stage1_type == TYPE_FP64) | (stage1_type == TYPE_FP32);
  assign stage1_wide = (stage1_type == TYPE_FP64) | (stage1_type == TYPE_INT64);

  // Integer sum in one adder. A spare bit between the halves passes the carry for INT64
  // and stops it for INT32.
  logic [31:0] int_high;
  logic [31:0] int_low;
  logic        unused_int_gap;

  assign {int_high, unused_int_gap, int_low} = {stage1_memory[63:32], stage1_wide, stage1_memory[31:0]}
                                             + {stage1_element[63:32], 1'b0, stage1_element[31:0]};

  // NaN operands of min and max
  logic       wide_nan;
  logic [1:0] narrow_nan;

  assign wide_nan = ((&stage1_memory[62:52]) & (|stage1_memory[51:0]))
                  | ((&stage1_element[62:52]) & (|stage1_element[51:0]));
  assign narrow_nan[0] = ((&stage1_memory[30:23]) & (|stage1_memory[22:0]))
                       | ((&stage1_element[30:23]) & (|stage1_element[22:0]));
  assign narrow_nan[1] = ((&stage1_memory[62:55]) & (|stage1_memory[54:32]))
                       | ((&stage1_element[62:55]) & (|stage1_element[54:32]));

  // Min and max
  logic       wide_below;
  logic [1:0] memory_below;
  logic [1:0] nan_half;

  assign wide_below = stage1_high_below | (stage1_high_equal & stage1_low_below);
  assign memory_below = stage1_wide ? {2{wide_below}} : {stage1_high_below, stage1_low_below};
  assign nan_half = stage1_wide ? {2{wide_nan}} : narrow_nan;

  logic [63:0] nan_word;
  logic [63:0] picked;

  assign nan_word = stage1_wide ? CANONICAL_NAN64 : {CANONICAL_NAN32, CANONICAL_NAN32};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (stage1_float & nan_half[half]) begin
        picked[32*half +: 32] = nan_word[32*half +: 32];
      end else if (memory_below[half] ^ (stage1_op == OP_MIN)) begin
        picked[32*half +: 32] = stage1_element[32*half +: 32];
      end else begin
        picked[32*half +: 32] = stage1_memory[32*half +: 32];
      end
    end
  end

  // Results other than FP sums. An FP sum carries the memory value here for a half it leaves alone.
  logic [63:0] computed;
  logic [63:0] simple;

  always_comb begin
    case (stage1_op)
      OP_SUM:  computed = stage1_float ? stage1_memory : {int_high, int_low};
      OP_MIN:  computed = picked;
      OP_MAX:  computed = picked;
      default: computed = stage1_element;
    endcase
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      simple[32*half +: 32] = stage1_update[half] ? computed[32*half +: 32] : stage1_memory[32*half +: 32];
    end
  end

  // ---------------- stage 2, end of cycle 9

  logic [1:0]  stage2_type;
  logic [1:0]  stage2_op;
  logic [1:0]  stage2_update;
  logic [63:0] stage2_simple;

  always_ff @(posedge stage2_clk) begin
    stage2_type <= stage1_type;
    stage2_op <= stage1_op;
    stage2_update <= stage1_update;
    stage2_simple <= simple;
  end

  // ---------------- stage 3, end of cycle 10

  logic [1:0]  stage3_type;
  logic [1:0]  stage3_op;
  logic [1:0]  stage3_update;
  logic [63:0] stage3_simple;

  always_ff @(posedge stage3_clk) begin
    stage3_type <= stage2_type;
    stage3_op <= stage2_op;
    stage3_update <= stage2_update;
    stage3_simple <= stage2_simple;
  end

  // Adder stage enables, from each stage's own word
  assign fp64_load[0] = operand_valid_q & (operand_type_q == TYPE_FP64) & (operand_op_q == OP_SUM) & update[0];
  assign fp64_load[1] = stage1_valid & (stage1_type == TYPE_FP64) & (stage1_op == OP_SUM) & stage1_update[0];
  assign fp64_load[2] = stage2_valid & (stage2_type == TYPE_FP64) & (stage2_op == OP_SUM) & stage2_update[0];

  assign low_load[0] = operand_valid_q & (operand_type_q == TYPE_FP32) & (operand_op_q == OP_SUM) & update[0];
  assign low_load[1] = stage1_valid & (stage1_type == TYPE_FP32) & (stage1_op == OP_SUM) & stage1_update[0];
  assign low_load[2] = stage2_valid & (stage2_type == TYPE_FP32) & (stage2_op == OP_SUM) & stage2_update[0];

  assign high_load[0] = operand_valid_q & (operand_type_q == TYPE_FP32) & (operand_op_q == OP_SUM) & update[1];
  assign high_load[1] = stage1_valid & (stage1_type == TYPE_FP32) & (stage1_op == OP_SUM) & stage1_update[1];
  assign high_load[2] = stage2_valid & (stage2_type == TYPE_FP32) & (stage2_op == OP_SUM) & stage2_update[1];

  // ---------------- cycle 11

  logic fp64_select;
  logic fp32_select;
  logic overflow_next;
  logic [1:0] half_overflow_next;

  assign fp64_select = (stage3_type == TYPE_FP64) & (stage3_op == OP_SUM);
  assign fp32_select = (stage3_type == TYPE_FP32) & (stage3_op == OP_SUM);

  always_comb begin
    result_next = stage3_simple;
    if (fp64_select & stage3_update[0]) begin
      result_next = fp64_sum;
    end
    if (fp32_select & stage3_update[0]) begin
      result_next[31:0] = low_fp32_sum;
    end
    if (fp32_select & stage3_update[1]) begin
      result_next[63:32] = high_fp32_sum;
    end
  end

  assign result_next_valid = stage3_valid;

  assign overflow_next = stage3_valid & ((fp64_select & stage3_update[0] & fp64_overflow) |
                                         (fp32_select & stage3_update[0] & low_fp32_overflow) |
                                         (fp32_select & stage3_update[1] & high_fp32_overflow));

  // FP32 events by half, for a word whose halves belong to two packets
  assign half_overflow_next[0] = stage3_valid & fp32_select & stage3_update[0] & low_fp32_overflow;
  assign half_overflow_next[1] = stage3_valid & fp32_select & stage3_update[1] & high_fp32_overflow;

  // ---------------- R12 and R13

  // The overflow event is qualified like a valid bit, so it stays on the free-running clock
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      half_overflow <= '0;
    end else begin
      overflow <= overflow_next;
      half_overflow <= half_overflow_next;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  always_ff @(posedge delayed_clk) begin
    result_delayed <= result;
  end

endmodule

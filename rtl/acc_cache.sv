// Cache core: match and lookup with the line table, the tag unit, and the banks with their
// crossbars. Groups of words from the word queue are matched against the lines in flight in
// cycle 4, resolved and issued in order in cycle 5, read from their banks in cycle 6 and
// written back from the lanes in cycle 12. Misses allocate a way, read out a dirty victim and
// wait for acc_miss to return the line; a flush passes once over every way.
module acc_cache
  import acc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // Groups from the word queue
  input  logic                    group_valid,
  output logic                    group_take,
  input  acc_word_t [LANES-1:0]   group_words,
  input  logic                    group_new_line_valid,
  input  logic [47:6]             group_new_line,

  // Lanes
  output logic [LANES-1:0]        operand_valid,
  output logic [LANES-1:0][1:0]   operand_type,
  output logic [LANES-1:0][1:0]   operand_op,
  output logic [LANES-1:0][1:0]   operand_half,
  output logic [LANES-1:0][63:0]  operand_element,
  output logic [LANES-1:0][63:0]  operand_memory,
  output logic [LANES-1:0]        operand_forward,
  output logic [LANES-1:0][2:0]   operand_source,
  input  logic [LANES-1:0]        result_next_valid,
  input  logic [LANES-1:0][63:0]  result_next,

  // Retire
  output logic [LANES-1:0]        retire_valid,
  output logic [LANES-1:0]        retire_applied,
  output logic [LANES-1:0]        retire_killed,
  output logic [LANES-1:0]        retire_last,
  output logic [LANES-1:0][1:0]   retire_elements,
  output logic [LANES-1:0][7:0]   retire_checkpoint,
  output logic [LANES-1:0][5:0]   retire_message,
  output logic [LANES-1:0][2:0]   retire_errors,
  output logic [2:0]              issue_last_count,
  input  logic                    completion_credit,

  // Fills and write-backs
  input  logic                    fill_ready,
  output logic                    fill_request,
  output logic [47:6]             fill_request_line,
  output logic                    fill_request_way,
  input  logic                    fill_beat_valid,
  output logic                    fill_beat_take,
  input  logic [8:0]              fill_beat_way_index,
  input  logic                    fill_beat_second,
  input  logic                    fill_beat_error,
  input  logic [255:0]            fill_beat_data,
  input  logic                    victim_ready,
  output logic                    victim_reserve,
  output logic                    victim_valid,
  output logic [47:6]             victim_line,
  output logic [511:0]            victim_data,

  // Flush
  input  logic                    flush_start,
  output logic                    flush_pass_done
);

  // Tag port requests
  logic        match_read_request;
  logic [7:0]  match_read_set;
  logic        match_read_grant;
  logic        reread_request;
  logic [7:0]  reread_set;
  logic        reread_grant;

  // Lookup against the tags
  logic [47:6] lookup_line;
  logic        lookup_fresh;
  logic        probe_load;
  logic [7:0]  probe_load_set;
  logic        lookup_hit;
  logic [1:0]  way_referenced;
  logic        allocate_possible;
  logic        allocate;
  logic        create;
  logic        create_way;
  logic        flush_hold;
  logic        lookup_idle;

  // Issue into the banks
  logic [15:0]              read_free;
  logic                     fill_waiting;
  logic                     issue_hold;
  logic [LANES-1:0]         issue_valid;
  logic [LANES-1:0]         issue_applied;
  logic [LANES-1:0]         issue_killed;
  logic [LANES-1:0][3:0]    issue_bank;
  logic [LANES-1:0][7:0]    issue_entry;
  logic [LANES-1:0]         issue_forward;
  logic [LANES-1:0][2:0]    issue_source;
  acc_word_t [LANES-1:0]    issue_word;

  // Victim reads
  logic        victim_pending;
  logic        victim_request;
  logic [8:0]  victim_way_index;
  logic [47:6] victim_request_line;
  logic        victim_grant;
  logic        victim_busy;

  assign issue_hold = victim_pending | fill_waiting;

  acc_line_table #(.LANES(LANES)) u_line_table (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .group_valid          (group_valid),
    .group_take           (group_take),
    .group_words          (group_words),
    .group_new_line_valid (group_new_line_valid),
    .group_new_line       (group_new_line),
    .match_read_request   (match_read_request),
    .match_read_set       (match_read_set),
    .match_read_grant     (match_read_grant),
    .reread_request       (reread_request),
    .reread_set           (reread_set),
    .reread_grant         (reread_grant),
    .lookup_line          (lookup_line),
    .lookup_fresh         (lookup_fresh),
    .probe_load           (probe_load),
    .probe_load_set       (probe_load_set),
    .lookup_hit           (lookup_hit),
    .way_referenced       (way_referenced),
    .allocate_possible    (allocate_possible),
    .allocate             (allocate),
    .create               (create),
    .create_way           (create_way),
    .flush_hold           (flush_hold),
    .lookup_idle          (lookup_idle),
    .read_free            (read_free),
    .issue_hold           (issue_hold),
    .issue_valid          (issue_valid),
    .issue_applied        (issue_applied),
    .issue_killed         (issue_killed),
    .issue_bank           (issue_bank),
    .issue_entry          (issue_entry),
    .issue_forward        (issue_forward),
    .issue_source         (issue_source),
    .issue_word           (issue_word),
    .fill_beat_take       (fill_beat_take),
    .fill_beat_way_index  (fill_beat_way_index),
    .fill_beat_second     (fill_beat_second),
    .fill_beat_error      (fill_beat_error),
    .completion_credit    (completion_credit),
    .issue_last_count     (issue_last_count)
  );

  acc_tag u_tag (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .match_read_request   (match_read_request),
    .match_read_set       (match_read_set),
    .match_read_grant     (match_read_grant),
    .reread_request       (reread_request),
    .reread_set           (reread_set),
    .reread_grant         (reread_grant),
    .lookup_line          (lookup_line),
    .lookup_fresh         (lookup_fresh),
    .probe_load           (probe_load),
    .probe_load_set       (probe_load_set),
    .lookup_hit           (lookup_hit),
    .way_referenced       (way_referenced),
    .allocate_possible    (allocate_possible),
    .allocate             (allocate),
    .create               (create),
    .create_way           (create_way),
    .fill_beat_take       (fill_beat_take),
    .fill_beat_way_index  (fill_beat_way_index),
    .fill_beat_second     (fill_beat_second),
    .fill_beat_error      (fill_beat_error),
    .fill_ready           (fill_ready),
    .fill_request         (fill_request),
    .fill_request_line    (fill_request_line),
    .fill_request_way     (fill_request_way),
    .victim_ready         (victim_ready),
    .victim_reserve       (victim_reserve),
    .victim_pending       (victim_pending),
    .victim_request       (victim_request),
    .victim_way_index     (victim_way_index),
    .victim_request_line  (victim_request_line),
    .victim_grant         (victim_grant),
    .victim_busy          (victim_busy),
    .flush_start          (flush_start),
    .flush_hold           (flush_hold),
    .lookup_idle          (lookup_idle),
    .flush_pass_done      (flush_pass_done)
  );

  acc_crossbar #(.LANES(LANES)) u_crossbar (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .read_free            (read_free),
    .fill_waiting         (fill_waiting),
    .issue_valid          (issue_valid),
    .issue_applied        (issue_applied),
    .issue_killed         (issue_killed),
    .issue_bank           (issue_bank),
    .issue_entry          (issue_entry),
    .issue_forward        (issue_forward),
    .issue_source         (issue_source),
    .issue_word           (issue_word),
    .fill_beat_valid      (fill_beat_valid),
    .fill_beat_take       (fill_beat_take),
    .fill_beat_way_index  (fill_beat_way_index),
    .fill_beat_second     (fill_beat_second),
    .fill_beat_error      (fill_beat_error),
    .fill_beat_data       (fill_beat_data),
    .victim_pending       (victim_pending),
    .victim_request       (victim_request),
    .victim_way_index     (victim_way_index),
    .victim_request_line  (victim_request_line),
    .victim_grant         (victim_grant),
    .victim_busy          (victim_busy),
    .victim_valid         (victim_valid),
    .victim_line          (victim_line),
    .victim_data          (victim_data),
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
    .retire_errors        (retire_errors)
  );

endmodule

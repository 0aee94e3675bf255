// Accumulate-on-unpack engine of one NIC port. Beats from the wire pass the
// ingress registers and the iterator, which turns each element into an 8-byte
// word of host memory; the cache matches, looks up and issues groups of words
// to the lanes, which write their results back into the banks. Misses and
// write-backs go out over the AXI4 master, and register accesses arrive over
// the ring on its own clock.
module acc_engine
  import acc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [63:0]  in_hdr,

  // Completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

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
  input  logic         m_axi_rlast,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic core_logic_reset;
  logic core_logic_reset_next;
  logic axi_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic drain_busy;

  acc_reset u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .drain_busy       (drain_busy),
    .core_reset       (core_reset),
    .core_logic_reset (core_logic_reset),
    .core_logic_reset_next (core_logic_reset_next),
    .axi_reset        (axi_reset),
    .ring_reset       (ring_reset),
    .ring_reset_core  (ring_reset_core)
  );

  // Ingress
  logic         writeback_limit;
  logic         beat_valid;
  logic         beat_take;
  logic [255:0] beat_data;
  logic [5:0]   beat_message;
  logic [7:0]   beat_checkpoint;
  logic         beat_first;
  logic         beat_last;
  logic [3:0]   beat_count;

  acc_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_logic_reset),
    .reset_next      (core_logic_reset_next),
    .test_enable     (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_hdr          (in_hdr),
    .writeback_limit (writeback_limit),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_data       (beat_data),
    .beat_message    (beat_message),
    .beat_checkpoint (beat_checkpoint),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_count      (beat_count)
  );

  // Iterator and word queue
  logic                    table_request;
  logic                    table_write;
  logic                    table_checkpoint;
  logic [7:0]              table_index;
  logic [255:0]            table_write_data;
  logic                    table_done;
  logic [255:0]            table_read_data;
  logic                    descriptor_invalidate;
  logic [5:0]              descriptor_invalidate_index;
  logic [63:0]             descriptor_valid;
  logic                    group_valid;
  logic                    group_take;
  acc_word_t [LANES-1:0]   group_words;
  logic                    group_new_line_valid;
  logic [47:6]             group_new_line;

  acc_iterator #(.LANES(LANES)) u_iterator (
    .clk                         (core_clk),
    .rst                         (core_logic_reset),
    .test_enable                 (scan_en),
    .beat_valid                  (beat_valid),
    .beat_take                   (beat_take),
    .beat_data                   (beat_data),
    .beat_message                (beat_message),
    .beat_checkpoint             (beat_checkpoint),
    .beat_first                  (beat_first),
    .beat_last                   (beat_last),
    .beat_count                  (beat_count),
    .table_request               (table_request),
    .table_write                 (table_write),
    .table_checkpoint            (table_checkpoint),
    .table_index                 (table_index),
    .table_write_data            (table_write_data),
    .table_done                  (table_done),
    .table_read_data             (table_read_data),
    .descriptor_invalidate       (descriptor_invalidate),
    .descriptor_invalidate_index (descriptor_invalidate_index),
    .descriptor_valid            (descriptor_valid),
    .group_valid                 (group_valid),
    .group_take                  (group_take),
    .group_words                 (group_words),
    .group_new_line_valid        (group_new_line_valid),
    .group_new_line              (group_new_line)
  );

  // Cache: match, lookup, banks and crossbars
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
  logic [LANES-1:0][1:0]   lane_half_overflow;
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
  logic                    flush_complete;
  logic                    flush_error;
  logic                    flush_sent;
  logic                    write_error_sticky;

  acc_cache #(.LANES(LANES)) u_cache (
    .clk                  (core_clk),
    .rst                  (core_logic_reset),
    .test_enable          (scan_en),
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

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign forward_data[128*lane +: 64] = result[lane];
    assign forward_data[128*lane+64 +: 64] = result_delayed[lane];

    acc_lane #(.LANES(LANES)) u_lane (
      .clk               (core_clk),
      .rst               (core_logic_reset),
      .test_enable       (scan_en),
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
      .overflow          (lane_overflow[lane]),
      .half_overflow     (lane_half_overflow[lane])
    );
  end

  // Miss handling and AXI4 master
  logic        writeback_error;
  logic [47:6] writeback_error_line;
  logic        read_error;

  acc_miss u_miss (
    .clk                  (core_clk),
    .core_reset           (core_reset),
    .axi_reset            (axi_reset),
    .test_enable          (scan_en),
    .drain_busy           (drain_busy),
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
    .flush_pass_done      (flush_pass_done),
    .flush_complete       (flush_complete),
    .flush_error          (flush_error),
    .writeback_limit      (writeback_limit),
    .writeback_error      (writeback_error),
    .writeback_error_line (writeback_error_line),
    .read_error           (read_error),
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

  // Completions
  acc_completion #(.LANES(LANES)) u_completion (
    .clk               (core_clk),
    .rst               (core_logic_reset),
    .test_enable       (scan_en),
    .retire_valid      (retire_valid),
    .retire_applied    (retire_applied),
    .retire_killed     (retire_killed),
    .retire_last       (retire_last),
    .retire_elements   (retire_elements),
    .retire_checkpoint (retire_checkpoint),
    .retire_message    (retire_message),
    .retire_errors     (retire_errors),
    .retire_overflow   (lane_overflow),
    .half_overflow     (lane_half_overflow),
    .issue_last_count  (issue_last_count),
    .completion_credit (completion_credit),
    .flush_complete    (flush_complete),
    .flush_error       (flush_error || write_error_sticky),
    .flush_sent        (flush_sent),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data)
  );

  // Register ring and the core's register block
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic        ring_response_error;
  logic [31:0] ring_response_data;

  acc_ring u_ring (
    .clk                 (ring_clk),
    .rst                 (ring_reset),
    .test_enable         (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_data        (ring_request_data),
    .acknowledge         (ring_acknowledge),
    .response_error      (ring_response_error),
    .response_data       (ring_response_data)
  );

  acc_registers u_registers (
    .clk                         (core_clk),
    .rst                         (core_logic_reset),
    .core_reset                  (core_reset),
    .handshake_reset             (ring_reset_core),
    .test_enable                 (scan_en),
    .request                     (ring_request),
    .request_write               (ring_request_write),
    .request_address             (ring_request_address),
    .request_data                (ring_request_data),
    .acknowledge                 (ring_acknowledge),
    .response_error              (ring_response_error),
    .response_data               (ring_response_data),
    .drain_busy                  (drain_busy),
    .flush_sent                  (flush_sent),
    .write_error_sticky          (write_error_sticky),
    .flush_start                 (flush_start),
    .writeback_error             (writeback_error),
    .writeback_error_line        (writeback_error_line),
    .read_error                  (read_error),
    .table_request               (table_request),
    .table_write                 (table_write),
    .table_checkpoint            (table_checkpoint),
    .table_index                 (table_index),
    .table_write_data            (table_write_data),
    .table_done                  (table_done),
    .table_read_data             (table_read_data),
    .descriptor_invalidate       (descriptor_invalidate),
    .descriptor_invalidate_index (descriptor_invalidate_index),
    .descriptor_valid            (descriptor_valid)
  );

endmodule

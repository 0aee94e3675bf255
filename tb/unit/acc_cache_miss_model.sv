// Behavioural stand-in for acc_miss in the cache unit bench: host memory, fills and write-backs
module acc_cache_miss_model #(
  parameter int FILL_TRACKERS = 8,
  parameter int VICTIM_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         rst,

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
  output logic         victim_ready,
  input  logic         victim_reserve,
  input  logic         victim_valid,
  input  logic [47:6]  victim_line,
  input  logic [511:0] victim_data
);

  typedef struct {
    logic [47:6]      line;
    logic             way;
    longint           ready_cycle;
    logic             error;
    logic             error_first;
    logic [7:0][63:0] words;
  } fill_t;

  // Host memory, one 8-byte word per entry; words never written hold their initial pattern
  logic [63:0] memory [logic [47:3]];

  // Lines whose next fill answers with an error, on the second beat or on both
  bit     error_lines [logic [47:6]];
  bit     failed_lines [logic [47:6]];

  fill_t  fills [$];
  int     fill_latency_min = 20;
  int     fill_latency_max = 60;
  int     beat_stall_percent = 20;
  int     victim_drain_min = 5;
  int     victim_drain_max = 40;
  int     victims_reserved;
  longint victim_free_cycles [$];
  longint cycle;
  int     errors;
  int     fills_requested;
  int     victims_written;

  function automatic logic [63:0] initial_word(logic [47:3] address);
    logic [63:0] value;
    value = {19'h0, address} * 64'h9E37_79B9_7F4A_7C15;
    return value ^ (value >> 29);
  endfunction

  function automatic logic [63:0] read_word(logic [47:3] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return initial_word(address);
  endfunction

  function automatic void write_word(logic [47:3] address, logic [63:0] value);
    memory[address] = value;
  endfunction

  function automatic void fail_next_fill(logic [47:6] line, bit first_beat = 1'b0);
    error_lines[line] = first_beat;
  endfunction

  // ---------------- fills

  logic beat_second;
  logic beat_present;
  int   stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      fills.delete();
      beat_second <= 1'b0;
      fill_ready <= 1'b1;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;

      if (fill_request) begin
        fill_t fill;
        if (!fill_ready) begin
          $display("ERROR miss model: fill request while not ready, line %h", fill_request_line);
          errors++;
        end
        fill.line = fill_request_line;
        fill.way = fill_request_way;
        fill.ready_cycle = cycle + longint'($urandom_range(fill_latency_max, fill_latency_min));
        fill.error = error_lines.exists(fill_request_line);
        fill.error_first = fill.error && error_lines[fill_request_line];
        if (fill.error) begin
          error_lines.delete(fill_request_line);
          failed_lines[fill_request_line] = 1'b1;
        end
        for (int word = 0; word < 8; word++) begin
          fill.words[word] = read_word({fill_request_line, 3'(word)});
        end
        fills.push_back(fill);
        fills_requested++;
      end

      if (fill_beat_take) begin
        if (!fill_beat_valid) begin
          $display("ERROR miss model: fill beat taken while none is offered");
          errors++;
        end else if (beat_second) begin
          fills.pop_front();
          beat_second <= 1'b0;
        end else begin
          beat_second <= 1'b1;
        end
      end

      fill_ready <= fills.size() < FILL_TRACKERS;
    end
  end

  // Beats of the oldest fill, in order, registered so that they hold until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_present <= 1'b0;
    end else begin
      beat_present <= 1'b0;
      fill_beat_error <= 1'b0;
      if (fills.size() > 0 && fills[0].ready_cycle <= cycle + 1) begin
        logic second;
        second = fill_beat_take ? ~beat_second : beat_second;
        beat_present <= 1'b1;
        fill_beat_way_index <= {fills[0].line[13:6], fills[0].way};
        fill_beat_error <= fills[0].error & (second | fills[0].error_first);
        for (int word = 0; word < 4; word++) begin
          fill_beat_data[64*word +: 64] <= fills[0].words[4*int'(second) + word];
        end
      end
    end
  end

  assign fill_beat_second = beat_second;

  logic offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer <= 1'b0;
    end else if (!offer || fill_beat_take) begin
      offer <= ($urandom_range(99, 0) >= beat_stall_percent);
    end
  end

  assign fill_beat_valid = beat_present & offer;

  // ---------------- write-backs

  always_ff @(posedge clk) begin
    if (rst) begin
      victims_reserved <= 0;
      victim_free_cycles.delete();
      victim_ready <= 1'b1;
    end else begin
      int reserved;
      reserved = victims_reserved;
      if (victim_reserve) begin
        if (!victim_ready) begin
          $display("ERROR miss model: victim reserved while not ready");
          errors++;
        end
        reserved++;
      end
      if (victim_valid) begin
        if (reserved == 0) begin
          $display("ERROR miss model: victim data without a reservation, line %h", victim_line);
          errors++;
        end else begin
          reserved--;
        end
        foreach (fills[index]) begin
          if (fills[index].line == victim_line) begin
            $display("ERROR miss model: write-back of line %h after its fill was requested", victim_line);
            errors++;
          end
        end
        for (int word = 0; word < 8; word++) begin
          write_word({victim_line, 3'(word)}, victim_data[64*word +: 64]);
        end
        victims_written++;
        victim_free_cycles.push_back(cycle + longint'($urandom_range(victim_drain_max, victim_drain_min)));
      end
      while (victim_free_cycles.size() > 0 && victim_free_cycles[0] <= cycle) begin
        void'(victim_free_cycles.pop_front());
      end
      victims_reserved <= reserved;
      victim_ready <= (reserved + victim_free_cycles.size()) < VICTIM_BUFFERS;
    end
  end

endmodule

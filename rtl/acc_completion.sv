// Completion records. The retiring words of each cycle are registered, summed
// per packet in lane order, and every last word pushes its packet's record into
// a FIFO that drives the completion port. The credit to lookup counts every
// last word from its issue until its record has left, so the FIFO cannot
// overflow.
module acc_completion #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       retire_valid,
  input  logic [LANES-1:0]       retire_applied,
  input  logic [LANES-1:0]       retire_killed,
  input  logic [LANES-1:0]       retire_last,
  input  logic [LANES-1:0][1:0]  retire_elements,
  input  logic [LANES-1:0][7:0]  retire_checkpoint,
  input  logic [LANES-1:0][5:0]  retire_message,
  input  logic [LANES-1:0][2:0]  retire_errors,
  input  logic [LANES-1:0]       retire_overflow,
  input  logic [LANES-1:0][1:0]  half_overflow,
  input  logic [2:0]             issue_last_count,
  output logic                   completion_credit,
  input  logic                   flush_complete,
  input  logic                   flush_error,
  output logic                   flush_sent,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [63:0]            cpl_data
);

  // At one last word per cycle about ten records are between issue and the
  // port, and the credit allows for two more cycles of issue, so 24 slots
  // keep full rate with some room.
  localparam int SLOTS = 24;
  localparam int SOURCES = LANES + 1;
  localparam int BANKS = SOURCES;
  localparam int ROWS = (SLOTS + BANKS - 1) / BANKS;
  localparam int DEPTH = BANKS * ROWS;
  localparam int RECORD_BITS = 37;

  // Record fields as stored: checkpoint, message, flush, element count, then
  // the descriptor, state, count, fill, overflow and write-back error bits
  typedef logic [RECORD_BITS-1:0] record_t;

  // Packet windows
  // A lane's record covers the lanes back to the end of the previous packet,
  // and the running sums too when no earlier lane of the cycle ended one. The
  // windows and each record's place among the cycle's records are formed ahead
  // of the retire register, which leaves one adder and the FIFO select for the
  // next cycle.
  logic [SOURCES-1:0][2:0] retire_rank;
  logic [LANES:0]          retire_open;
  logic [LANES:0][3:0]     retire_partial;
  logic [LANES:0]          retire_dropped;
  logic [LANES:0]          retire_overflowed;

  // A packet whose last beat never came leaves words without a last word, so
  // a change of checkpoint or message also ends the running sums.
  logic [13:0]             packet_id;
  logic [13:0]             running_id;
  logic [LANES-1:0][13:0]  retire_id;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_retire_id
    assign retire_id[lane] = {retire_message[lane], retire_checkpoint[lane]};
  end

  // Split words. A last word with three elements counts its low half for its
  // own packet, and its high half opens the sums that the next word continues
  // whatever its checkpoint and message.
  logic [LANES-1:0]        retire_split;
  logic [LANES-1:0][1:0]   own_elements;
  logic [LANES-1:0]        own_overflow;
  logic [LANES-1:0]        next_overflow;
  logic                    retire_adopt;
  logic                    running_adopt;

  always_comb begin
    logic [1:0] halves;
    retire_adopt = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      halves = half_overflow[lane];
      retire_split[lane] = retire_elements[lane] == 2'd3;
      own_elements[lane] = retire_split[lane] ? 2'd1 : retire_elements[lane];
      own_overflow[lane] = retire_split[lane] ? halves[0] : retire_overflow[lane];
      next_overflow[lane] = retire_split[lane] & halves[1];
      if (retire_valid[lane]) begin
        retire_adopt = retire_split[lane];
      end
    end
  end

  always_comb begin
    logic [2:0]  count;
    logic        open;
    logic [13:0] reference;
    logic [3:0] partial;
    logic       dropped;
    logic       overflowed;

    count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      retire_rank[lane] = count;
      count = count + {2'd0, retire_valid[lane] && retire_last[lane]};
    end
    retire_rank[LANES] = count;

    // The last window runs past the last lane and feeds the running sums
    for (int window = 0; window <= LANES; window++) begin
      reference = running_id;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((window < LANES && lane == window) || (window == LANES && retire_valid[lane])) begin
          reference = retire_id[lane];
        end
      end
      open = 1'b1;
      partial = 4'd0;
      dropped = 1'b0;
      overflowed = 1'b0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane < window && retire_valid[lane] && (retire_last[lane] || retire_id[lane] != reference)) begin
          if (open && retire_split[lane]) begin
            partial = partial + {3'd0, retire_applied[lane]};
            dropped = dropped || retire_killed[lane];
            overflowed = overflowed || (retire_applied[lane] && next_overflow[lane]);
          end
          open = 1'b0;
        end
        if (retire_valid[lane] && (lane == window || (lane < window && open))) begin
          partial = partial + (retire_applied[lane] ? {2'd0, own_elements[lane]} : 4'd0);
          dropped = dropped || retire_killed[lane];
          overflowed = overflowed || (retire_applied[lane] && own_overflow[lane]);
        end
      end
      retire_open[window] = open && (running_id == reference || running_adopt);
      retire_partial[window] = partial;
      retire_dropped[window] = dropped;
      retire_overflowed[window] = overflowed;
    end
  end

  // Retire stage
  logic [LANES-1:0]        valid;
  logic [LANES-1:0]        last;
  logic [LANES-1:0][7:0]   checkpoint;
  logic [LANES-1:0][5:0]   message;
  logic [LANES-1:0][2:0]   errors;
  logic [SOURCES-1:0][2:0] rank;
  logic [LANES:0]          open;
  logic [LANES:0][3:0]     partial;
  logic [LANES:0]          dropped;
  logic [LANES:0]          overflowed;
  logic                    adopt;
  logic                    flush;
  logic                    flush_failed;
  logic [2:0]              issued;
  logic                    popped;
  logic                    retire_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      flush <= 1'b0;
      issued <= 3'd0;
      popped <= 1'b0;
    end else begin
      valid <= retire_valid;
      flush <= flush_complete;
      issued <= issue_last_count;
      popped <= cpl_valid && cpl_ready;
    end
  end

  acc_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (|retire_valid || flush_complete),
    .test_enable (test_enable),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    last <= retire_last;
    checkpoint <= retire_checkpoint;
    message <= retire_message;
    errors <= retire_errors;
    rank <= retire_rank;
    open <= retire_open;
    partial <= retire_partial;
    dropped <= retire_dropped;
    overflowed <= retire_overflowed;
    adopt <= retire_adopt;
    flush_failed <= flush_error;
  end

  // Identity of the packet in the running sums once this cycle's words are in.
  // After a split word the sums belong to the next word's packet.
  logic packet_adopt;

  always_comb begin
    running_id = packet_id;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        running_id = {message[lane], checkpoint[lane]};
      end
    end
    running_adopt = |valid ? adopt : packet_adopt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_id <= 14'd0;
      packet_adopt <= 1'b0;
    end else begin
      packet_id <= running_id;
      packet_adopt <= running_adopt;
    end
  end

  // Records
  logic [15:0]           packet_count;
  logic                  packet_fill;
  logic                  packet_overflow;
  logic [SOURCES-1:0]    push;
  record_t [SOURCES-1:0] record;

  always_comb begin
    logic [15:0] count;
    logic        fill;
    logic        over;

    for (int lane = 0; lane < LANES; lane++) begin
      count = (open[lane] ? packet_count : 16'd0) + {12'd0, partial[lane]};
      fill = dropped[lane] || (open[lane] && packet_fill);
      over = overflowed[lane] || (open[lane] && packet_overflow);
      push[lane] = valid[lane] && last[lane];
      record[lane] = {1'b0, over, fill, errors[lane], count, 1'b0, message[lane], checkpoint[lane]};
    end

    push[LANES] = flush;
    record[LANES] = {flush_failed, 5'd0, 16'd0, 1'b1, 6'd0, 8'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count <= 16'd0;
      packet_fill <= 1'b0;
      packet_overflow <= 1'b0;
    end else if (|valid) begin
      packet_count <= (open[LANES] ? packet_count : 16'd0) + {12'd0, partial[LANES]};
      packet_fill <= dropped[LANES] || (open[LANES] && packet_fill);
      packet_overflow <= overflowed[LANES] || (open[LANES] && packet_overflow);
    end
  end

  // FIFO banks
  // Record n of the stream goes to bank n mod BANKS, so the records of one
  // cycle always land in different banks and each bank needs a single write
  // port. Rows fill as the bank pointer wraps.
  logic [2:0]             write_bank;
  logic [2:0]             write_row;
  logic [2:0]             read_bank;
  logic [2:0]             read_row;
  logic [5:0]             stored;
  logic [2:0]             push_count;

  always_comb begin
    push_count = 3'd0;
    for (int source = 0; source < SOURCES; source++) begin
      push_count = push_count + {2'd0, push[source]};
    end
  end

  function automatic logic [2:0] bank_step(logic [2:0] bank, logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, bank} + {1'b0, step};
    return 3'(sum >= 4'(BANKS) ? sum - 4'(BANKS) : sum);
  endfunction

  function automatic logic [2:0] row_step(logic [2:0] row);
    return row == 3'(ROWS - 1) ? 3'd0 : row + 3'd1;
  endfunction

  record_t entry [BANKS][ROWS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       bank_write;
    logic [2:0] bank_row;
    record_t    bank_record;

    always_comb begin
      bank_write = 1'b0;
      bank_record = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (push[source] && bank_step(write_bank, rank[source]) == bank) begin
          bank_write = 1'b1;
          bank_record = record[source];
        end
      end
    end

    assign bank_row = bank >= write_bank ? write_row : row_step(write_row);

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic    entry_clk;
      record_t value;

      acc_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write && bank_row == 3'(row)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= bank_record;
      end

      assign entry[bank][row] = value;
    end
  end

  // Completion port
  logic    load;
  logic    cpl_clk;
  record_t head;

  assign load = stored != 6'd0 && (!cpl_valid || cpl_ready);

  always_comb begin
    head = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (read_bank == 3'(bank) && read_row == 3'(row)) begin
          head = entry[bank][row];
        end
      end
    end
  end

  acc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= {26'd0, head[36:15], 1'b0, head[14:0]};
  end

  logic [3:0] write_sum;

  assign write_sum = {1'b0, write_bank} + {1'b0, push_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      write_bank <= 3'd0;
      write_row <= 3'd0;
      read_bank <= 3'd0;
      read_row <= 3'd0;
      stored <= 6'd0;
    end else begin
      if (load) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end

      if (write_sum >= 4'(BANKS)) begin
        write_bank <= 3'(write_sum - 4'(BANKS));
        write_row <= row_step(write_row);
      end else begin
        write_bank <= write_sum[2:0];
      end

      if (load && read_bank == 3'(BANKS - 1)) begin
        read_bank <= 3'd0;
        read_row <= row_step(read_row);
      end else if (load) begin
        read_bank <= read_bank + 3'd1;
      end

      stored <= stored + {3'd0, push_count} - {5'd0, load};
    end
  end

  // Flush record taken at the port
  // The register block keeps FLUSH_BUSY until this pulse, so at most one flush
  // record is ever on its way and the slot kept free for it is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_sent <= 1'b0;
    end else begin
      flush_sent <= cpl_valid && cpl_ready && cpl_data[14];
    end
  end

  // Credit
  // Slots are reserved from a last word's issue until its record has left the
  // port. Issue and pop counts are taken from flops, one cycle late, so the
  // credit also allows for the words lookup may issue in the current cycle.
  // Flush records come without credit. The bound keeps one FIFO slot free for
  // them, and only one can be on its way at a time.
  logic [5:0] reserved;
  logic [5:0] reserved_next;
  logic [5:0] reserved_bound;

  assign reserved_next = reserved + {3'd0, issued} + {5'd0, flush} - {5'd0, popped};
  assign reserved_bound = reserved_next + (completion_credit ? 6'(LANES) : 6'd0) + 6'(LANES) + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 6'd0;
      completion_credit <= 1'b0;
    end else begin
      reserved <= reserved_next;
      completion_credit <= reserved_bound <= 6'(DEPTH);
    end
  end

endmodule

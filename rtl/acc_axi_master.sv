// AXI4 channel registers at the east pins. Every m_axi output is a flop, and R and B land in
// capture registers clocked by their own VALID and our READY flop. AR, AW and W reload only when
// empty, so a ready input steers nothing but its own VALID flop, and one transfer every two
// cycles is still more than the trackers behind this block can use. RREADY is decided a cycle
// ahead and rises only when the capture and fill beat registers can hold every beat in flight.
module acc_axi_master (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Read requests
  input  logic         read_request,
  input  logic [2:0]   read_request_id,
  input  logic [47:6]  read_request_line,
  output logic         read_request_busy,
  output logic         read_request_sent,

  // Write requests
  input  logic         write_request,
  input  logic [2:0]   write_request_id,
  input  logic [47:6]  write_request_line,
  output logic         write_request_busy,
  output logic         write_request_sent,

  // Write data
  input  logic         write_data_load,
  input  logic [255:0] write_data,
  input  logic         write_data_last,
  input  logic         write_data_void,
  output logic         write_data_busy,

  // Read data
  output logic         read_beat_valid,
  output logic [3:0]   read_beat_id,
  output logic [255:0] read_beat_data,
  output logic         read_beat_error,
  input  logic         read_beat_take,
  input  logic         read_beat_room,

  // Write responses
  output logic         write_response_valid,
  output logic [3:0]   write_response_id,
  output logic         write_response_error,

  // AXI4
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
  input  logic         m_axi_rlast
);

  // Fixed request fields
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'd0;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'd0;

  assign read_request_busy = m_axi_arvalid;
  assign write_request_busy = m_axi_awvalid;
  assign write_data_busy = m_axi_wvalid;

  // Channel valids
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= m_axi_arvalid ? !m_axi_arready : read_request;
      m_axi_awvalid <= m_axi_awvalid ? !m_axi_awready : write_request;
      m_axi_wvalid <= m_axi_wvalid ? !m_axi_wready : write_data_load;
    end
  end

  // AR and AW handshakes, for telling a response from a stray. A VALID falls only at its
  // handshake, so a fall marks the cycle after it, and the accepted ID is still on arid or awid
  // then because the next request loads at the end of that cycle at the earliest. This keeps
  // the ready inputs on their VALID flops alone.
  logic read_valid_before;
  logic write_valid_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_before <= 1'b0;
      write_valid_before <= 1'b0;
    end else begin
      read_valid_before <= m_axi_arvalid;
      write_valid_before <= m_axi_awvalid;
    end
  end

  assign read_request_sent = read_valid_before & !m_axi_arvalid;
  assign write_request_sent = write_valid_before & !m_axi_awvalid;

  // AR payload
  logic read_request_clk;

  acc_clock_gate read_request_gate (
    .clk         (clk),
    .enable      (read_request | rst),
    .test_enable (test_enable),
    .gated_clk   (read_request_clk)
  );

  logic [2:0]  read_id_q;
  logic [47:6] read_line_q;

  // IDs and the burst-end bits are reset, so no control output is unknown after reset
  always_ff @(posedge read_request_clk) begin
    if (rst) begin
      read_id_q <= '0;
    end else begin
      read_id_q <= read_request_id;
    end
    read_line_q <= read_request_line;
  end

  assign m_axi_arid = {1'b0, read_id_q};
  assign m_axi_araddr = {read_line_q, 6'd0};

  // AW payload
  logic write_request_clk;

  acc_clock_gate write_request_gate (
    .clk         (clk),
    .enable      (write_request | rst),
    .test_enable (test_enable),
    .gated_clk   (write_request_clk)
  );

  logic [2:0]  write_id_q;
  logic [47:6] write_line_q;

  always_ff @(posedge write_request_clk) begin
    if (rst) begin
      write_id_q <= '0;
    end else begin
      write_id_q <= write_request_id;
    end
    write_line_q <= write_request_line;
  end

  assign m_axi_awid = {1'b0, write_id_q};
  assign m_axi_awaddr = {write_line_q, 6'd0};

  // W payload
  logic write_data_clk;

  acc_clock_gate write_data_gate (
    .clk         (clk),
    .enable      (write_data_load | rst),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  logic write_strobe_q;

  always_ff @(posedge write_data_clk) begin
    if (rst) begin
      m_axi_wlast <= 1'b0;
      write_strobe_q <= 1'b0;
    end else begin
      m_axi_wlast <= write_data_last;
      write_strobe_q <= !write_data_void;
    end
    m_axi_wdata <= write_data;
  end

  assign m_axi_wstrb = {32{write_strobe_q}};

  // R capture
  // The capture register loads only on a transfer, so it can hold a beat while the fill
  // beat register is full. RREADY then accounts for one beat that may still be on its way.
  logic read_capture_enable;
  logic read_capture_clk;
  logic read_hold_next;
  logic read_ready_next;

  assign read_capture_enable = m_axi_rvalid & m_axi_rready;

  acc_clock_gate read_capture_gate (
    .clk         (clk),
    .enable      (read_capture_enable),
    .test_enable (test_enable),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_beat_id <= m_axi_rid;
    read_beat_data <= m_axi_rdata;
    read_beat_error <= m_axi_rresp[1];
  end

  assign read_hold_next = read_beat_valid & !read_beat_take;

  always_comb begin
    if (m_axi_rready) begin
      read_ready_next = !read_hold_next & read_beat_room;
    end else begin
      read_ready_next = !read_hold_next | read_beat_room;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat_valid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      read_beat_valid <= read_capture_enable | read_hold_next;
      m_axi_rready <= read_ready_next;
    end
  end

  // B capture
  logic write_response_enable;
  logic write_response_clk;

  assign write_response_enable = m_axi_bvalid & m_axi_bready;

  acc_clock_gate write_response_gate (
    .clk         (clk),
    .enable      (write_response_enable),
    .test_enable (test_enable),
    .gated_clk   (write_response_clk)
  );

  always_ff @(posedge write_response_clk) begin
    write_response_id <= m_axi_bid;
    write_response_error <= m_axi_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_response_valid <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      write_response_valid <= write_response_enable;
      m_axi_bready <= 1'b1;
    end
  end

endmodule

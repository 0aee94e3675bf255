// AXI4 protocol checker of the unit benches, watching the master's port. Besides the handshake
// rules it holds the engine's own bus rules: fixed request fields, IDs not reused while open,
// at most eight reads and eight writes open, no read or second write of a line while a
// write of it waits for B, and WSTRB all ones except while a drain allows zero.
module acc_axi_checker (
  input  logic         clk,
  input  logic         rst,
  input  logic         strobe_off_allowed,

  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [3:0]   m_axi_awid,
  input  logic [47:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_arid,
  input  logic [47:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  localparam int REPORT_LIMIT = 20;

  int errors;
  int stray_responses;

  // Channel state
  bit          read_open [16];
  int          read_beats [16];
  logic [47:6] read_line [16];
  bit          write_open [16];
  logic [47:6] write_line [16];
  int          write_bursts_addressed;
  int          write_bursts_started;
  int          write_bursts_finished;
  int          write_beat;
  int          write_bursts_done [16];

  // Previous cycle, for the hold rules
  logic         held_aw;
  logic [51:0]  held_aw_payload;
  logic         held_w;
  logic [288:0] held_w_payload;
  logic         held_ar;
  logic [51:0]  held_ar_payload;
  logic         held_r;
  logic [262:0] held_r_payload;
  logic         held_b;
  logic [5:0]   held_b_payload;
  logic         aw_presented;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("AXI CHECK %0t: %s", $time, message);
    end
  endfunction

  function automatic int count_open(bit open [16]);
    int count = 0;
    foreach (open[id]) begin
      count += int'(open[id]);
    end
    return count;
  endfunction

  function automatic bit idle();
    return count_open(read_open) == 0 && count_open(write_open) == 0
        && write_bursts_started == write_bursts_finished
        && write_bursts_addressed == write_bursts_started && write_beat == 0
        && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid;
  endfunction

  task automatic clear();
    foreach (read_open[id]) begin
      read_open[id] = 1'b0;
      write_open[id] = 1'b0;
      read_beats[id] = 0;
    end
    write_bursts_addressed = 0;
    write_bursts_started = 0;
    write_bursts_finished = 0;
    write_beat = 0;
    held_aw = 1'b0;
    held_w = 1'b0;
    held_ar = 1'b0;
    held_r = 1'b0;
    held_b = 1'b0;
    aw_presented = 1'b0;
  endtask

  initial begin
    errors = 0;
    stray_responses = 0;
    clear();
  end

  always @(posedge clk) begin
    if (rst) begin
      clear();
    end else begin
      check_holds();

      // Responses first, so that one at the edge of its own request counts as a stray
      check_responses();
      check_requests();
      check_write_data();
    end
  end

  task automatic check_holds();
    logic [51:0]  aw_payload;
    logic [288:0] w_payload;
    logic [51:0]  ar_payload;
    logic [262:0] r_payload;
    logic [5:0]   b_payload;

    aw_payload = {m_axi_awid, m_axi_awaddr};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_payload = {m_axi_arid, m_axi_araddr};
    r_payload = {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast};
    b_payload = {m_axi_bid, m_axi_bresp};
    if (held_aw && (!m_axi_awvalid || aw_payload != held_aw_payload)) fail("AW dropped or changed before AWREADY");
    if (held_w && (!m_axi_wvalid || w_payload != held_w_payload)) fail("W dropped or changed before WREADY");
    if (held_ar && (!m_axi_arvalid || ar_payload != held_ar_payload)) fail("AR dropped or changed before ARREADY");
    if (held_r && (!m_axi_rvalid || r_payload != held_r_payload)) fail("R dropped or changed before RREADY");
    if (held_b && (!m_axi_bvalid || b_payload != held_b_payload)) fail("B dropped or changed before BREADY");
    held_aw = m_axi_awvalid && !m_axi_awready;
    held_w = m_axi_wvalid && !m_axi_wready;
    held_ar = m_axi_arvalid && !m_axi_arready;
    held_r = m_axi_rvalid && !m_axi_rready;
    held_b = m_axi_bvalid && !m_axi_bready;
    held_aw_payload = aw_payload;
    held_w_payload = w_payload;
    held_ar_payload = ar_payload;
    held_r_payload = r_payload;
    held_b_payload = b_payload;
  endtask

  task automatic check_requests();
    logic [47:6] line;

    if (m_axi_arvalid) begin
      if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'd0 || m_axi_araddr[5:0] != 6'd0) begin
        fail($sformatf("AR fields wrong, address %h", m_axi_araddr));
      end
      line = m_axi_araddr[47:6];
      foreach (write_open[id]) begin
        if (write_open[id] && write_line[id] == line) fail($sformatf("AR of line %h while its write %0d waits for B", line, id));
      end
      if (m_axi_awvalid && m_axi_awaddr[47:6] == line) fail($sformatf("AR and AW of line %h together", line));
    end
    if (m_axi_awvalid) begin
      if (m_axi_awlen != 8'd1 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1 || m_axi_awcache != 4'b0011 || m_axi_awprot != 3'd0 || m_axi_awaddr[5:0] != 6'd0) begin
        fail($sformatf("AW fields wrong, address %h", m_axi_awaddr));
      end
      if (!aw_presented) begin
        write_bursts_addressed++;
        aw_presented = 1'b1;
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      if (read_open[m_axi_arid]) fail($sformatf("AR ID %0d reused while open", m_axi_arid));
      read_open[m_axi_arid] = 1'b1;
      read_beats[m_axi_arid] = 0;
      read_line[m_axi_arid] = m_axi_araddr[47:6];
      if (count_open(read_open) > 8) fail("more than eight reads open");
    end
    if (m_axi_awvalid && m_axi_awready) begin
      aw_presented = 1'b0;
      line = m_axi_awaddr[47:6];
      if (write_open[m_axi_awid]) fail($sformatf("AW ID %0d reused while open", m_axi_awid));
      foreach (write_open[id]) begin
        if (write_open[id] && write_line[id] == line) fail($sformatf("second write of line %h while write %0d waits for B", line, id));
      end
      write_open[m_axi_awid] = 1'b1;
      write_line[m_axi_awid] = line;
      write_bursts_done[m_axi_awid] = write_bursts_addressed;
      if (count_open(write_open) > 8) fail("more than eight writes open");
    end
  endtask

  task automatic check_write_data();
    if (m_axi_wvalid) begin
      if (write_beat == 0 && write_bursts_started >= write_bursts_addressed) fail("W beat ahead of its AW");
      if (m_axi_wstrb != '1 && !(strobe_off_allowed && m_axi_wstrb == '0)) fail($sformatf("WSTRB %h", m_axi_wstrb));
    end
    if (m_axi_wvalid && m_axi_wready) begin
      if (m_axi_wlast != (write_beat == 1)) fail("WLAST not on the second beat");
      if (write_beat == 0) begin
        write_bursts_started++;
        write_beat = 1;
      end else begin
        write_bursts_finished++;
        write_beat = 0;
      end
    end
  endtask

  task automatic check_responses();
    if (m_axi_rvalid && m_axi_rready) begin
      if (!read_open[m_axi_rid]) begin
        stray_responses++;
      end else begin
        read_beats[m_axi_rid]++;
        if (m_axi_rlast != (read_beats[m_axi_rid] == 2)) fail("RLAST not on the second beat");
        if (read_beats[m_axi_rid] == 2) read_open[m_axi_rid] = 1'b0;
      end
    end
    if (m_axi_bvalid && m_axi_bready) begin
      if (!write_open[m_axi_bid]) begin
        stray_responses++;
      end else begin
        if (write_bursts_finished < write_bursts_done[m_axi_bid]) fail($sformatf("B of ID %0d before its last W beat", m_axi_bid));
        write_open[m_axi_bid] = 1'b0;
      end
    end
  endtask

endmodule

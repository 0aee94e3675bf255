// Control outputs of acc_engine after a cold reset from an unknown state
`timescale 1ns/1ps

module acc_reset_x_tb;

  localparam realtime CORE_HALF_PERIOD = 0.571ns;
  localparam realtime RING_HALF_PERIOD = 4ns;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CORE_CYCLES = 400;
  localparam int CONTROLS = 22;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int unknowns = 0;
  string control_name [CONTROLS];
  int unknown_samples [CONTROLS];

  // Outputs
  logic         in_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [16:0]  scan_out;

  // Valids low and readies high; payloads, IDs and responses stay unknown
  // because nothing may sample them without their valid
  acc_engine dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (256'bx),
    .in_hdr         (64'bx),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (4'bx),
    .m_axi_bresp    (2'bx),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (4'bx),
    .m_axi_rdata    (256'bx),
    .m_axi_rresp    (2'bx),
    .m_axi_rlast    (1'bx),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'bx),
    .scan_out       (scan_out)
  );

  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #RING_HALF_PERIOD ring_clk = ~ring_clk;

  task automatic expect_known(int index, string name, logic unknown);
    control_name[index] = name;
    if (unknown) begin
      unknowns++;
      if (unknown_samples[index] == 0) begin
        $display("RESET X: %s first unknown at %.3f ns", name, $realtime);
      end
      unknown_samples[index]++;
    end
  endtask

  // Control outputs: handshakes, IDs, last and write strobes, which a neighbour
  // may act on in any cycle, and the burst attributes, which the interface
  // document fixes. Addresses and data count only with their valid, so they
  // are left out.
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known(0, "in_ready", $isunknown(in_ready));
      expect_known(1, "cpl_valid", $isunknown(cpl_valid));
      expect_known(2, "m_axi_awvalid", $isunknown(m_axi_awvalid));
      expect_known(3, "m_axi_awid", $isunknown(m_axi_awid));
      expect_known(4, "m_axi_awlen", $isunknown(m_axi_awlen));
      expect_known(5, "m_axi_awsize", $isunknown(m_axi_awsize));
      expect_known(6, "m_axi_awburst", $isunknown(m_axi_awburst));
      expect_known(7, "m_axi_awcache", $isunknown(m_axi_awcache));
      expect_known(8, "m_axi_awprot", $isunknown(m_axi_awprot));
      expect_known(9, "m_axi_wvalid", $isunknown(m_axi_wvalid));
      expect_known(10, "m_axi_wstrb", $isunknown(m_axi_wstrb));
      expect_known(11, "m_axi_wlast", $isunknown(m_axi_wlast));
      expect_known(12, "m_axi_bready", $isunknown(m_axi_bready));
      expect_known(13, "m_axi_arvalid", $isunknown(m_axi_arvalid));
      expect_known(14, "m_axi_arid", $isunknown(m_axi_arid));
      expect_known(15, "m_axi_arlen", $isunknown(m_axi_arlen));
      expect_known(16, "m_axi_arsize", $isunknown(m_axi_arsize));
      expect_known(17, "m_axi_arburst", $isunknown(m_axi_arburst));
      expect_known(18, "m_axi_arcache", $isunknown(m_axi_arcache));
      expect_known(19, "m_axi_arprot", $isunknown(m_axi_arprot));
      expect_known(20, "m_axi_rready", $isunknown(m_axi_rready));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known(21, "ring_out_valid", $isunknown(ring_out_valid));
    end
  end

  // Both resets low together for the cold reset's minimum, four ring_clk
  // cycles, then released together; checks start with the release
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %.3f ns", $realtime);

    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;
    if (unknowns == 0) begin
      $display("RESET PASS: control outputs known for %0d core cycles after the release", CHECK_CORE_CYCLES);
    end else begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_samples[index] != 0) begin
          $display("RESET X: %s unknown in %0d samples", control_name[index], unknown_samples[index]);
        end
      end
      $display("RESET FAIL: %0d unknown control output samples", unknowns);
    end
    $finish;
  end

endmodule

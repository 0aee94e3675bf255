// Scan shift through every chain of an acc_engine netlist
`timescale 1ns/1ps

module acc_scan_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;
  localparam time HALF_PERIOD = 5ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  int cycles;

  // Functional inputs idle; the resets stay asserted because every flop resets
  // through D, which SE bypasses, and the synchronisers are not scanned
  acc_engine dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .in_valid           (1'b0),
    .in_data            (256'b0),
    .in_hdr             (64'b0),
    .cpl_ready          (1'b0),
    .m_axi_awready      (1'b0),
    .m_axi_wready       (1'b0),
    .m_axi_bvalid       (1'b0),
    .m_axi_bid          (4'b0),
    .m_axi_bresp        (2'b0),
    .m_axi_arready      (1'b0),
    .m_axi_rvalid       (1'b0),
    .m_axi_rid          (4'b0),
    .m_axi_rdata        (256'b0),
    .m_axi_rresp        (2'b0),
    .m_axi_rlast        (1'b0),
    .ring_in_valid      (1'b0),
    .ring_in_data       (64'b0),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both domains shift at 100 MHz, in phase
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // Input bit k is set up before rising edge k, and the output that edge
  // produced is read at the following falling edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +stimulus= and +cycles= are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule

// Reset synchronisers of both clock domains. Each reset pin is synchronised,
// assertion and release alike, into every domain that uses it. The core logic
// stays in reset until the AXI drain has ended, and the AXI master gets a cold
// reset only when both resets have been asserted together for COLD_CYCLES.
module acc_reset (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic drain_busy,
  output logic core_reset,
  output logic core_logic_reset,
  output logic core_logic_reset_next,
  output logic axi_reset,
  output logic ring_reset,
  output logic ring_reset_core
);

  localparam int COLD_CYCLES = 23;

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_core;
  logic both_low;
  logic [4:0] overlap_count;

  // Synchronisers
  acc_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  acc_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  acc_sync u_ring_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  // Core domain
  // The registered core reset also feeds core_logic_reset, so that a drain
  // flag that rises one cycle after the reset leaves no gap between them.
  assign core_logic_reset_next = !core_rst_n_sync || core_reset || drain_busy;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n_sync;
    core_logic_reset <= core_logic_reset_next;
    ring_reset_core <= !ring_rst_n_core;
  end

  // Cold reset of the AXI master
  // A brief overlap of the two resets (a port reset during a ring reset) must
  // not clear the master, because the fabric is not reset with it and would
  // be left with open bursts. The master is cleared only once both have been
  // low together for COLD_CYCLES, and it drains as for a core reset before that.
  assign both_low = !core_rst_n_sync && !ring_rst_n_core;

  always_ff @(posedge core_clk) begin
    if (!both_low)
      overlap_count <= '0;
    else if (overlap_count < 5'(COLD_CYCLES))
      overlap_count <= overlap_count + 5'd1;
    axi_reset <= both_low && overlap_count >= 5'(COLD_CYCLES);
  end

  // Ring domain
  // Taken straight from the synchroniser without a further flop, so that the
  // node leaves reset before the ring master may send its first word, three
  // ring cycles after ring_rst_n rises.
  assign ring_reset = !ring_rst_n_sync;

endmodule

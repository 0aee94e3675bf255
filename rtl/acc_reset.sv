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
  logic [COLD_CYCLES-1:0] overlap_history;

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
  // The overlap is kept as a history of the both-low term rather than a count,
  // so that a cold reset fills it with ones from any power-up state and needs
  // no reset of its own: axi_reset rises at the edge that ends the
  // (COLD_CYCLES + 1)th both-low cycle in a row.
  assign both_low = !core_rst_n_sync && !ring_rst_n_core;

  always_ff @(posedge core_clk) begin
    overlap_history <= {overlap_history[COLD_CYCLES-2:0], both_low};
    axi_reset <= both_low && &overlap_history;
  end

  // Ring domain
  // Taken straight from the synchroniser without a further flop, so that the
  // node leaves reset before the ring master may send its first word, three
  // ring cycles after ring_rst_n rises.
  assign ring_reset = !ring_rst_n_sync;

endmodule

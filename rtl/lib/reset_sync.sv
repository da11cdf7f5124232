// Reset synchronizer
//
// Both assertion and release are synchronous, because no ASAP7 scan flop has
// an asynchronous reset. The minimum reset lengths cover the two stages.

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_out)
  );

endmodule

// Reset synchronizer: an asynchronous active-low pin in, an active-high synchronous reset out.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_synced;

  // Only the second stage drives the reset. Taking the first stage into the output as well
  // would let a metastable flop reach every register of the domain.
  sync_2ff u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (rst_n_synced)
  );

  assign rst = ~rst_n_synced;

endmodule

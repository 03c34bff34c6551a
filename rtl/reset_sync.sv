// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_synchronized;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synchronized)
  );

  // Scan test drives the internal reset straight from the port
  assign rst_n_out = scan_mode ? rst_n_in : rst_n_synchronized;

endmodule

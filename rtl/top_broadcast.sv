// ---------------------------------------------------------------------------
// top_broadcast.sv : coefficient broadcast register B
// ---------------------------------------------------------------------------

module top_broadcast #(
  parameter  int TAPS       = 1,
  localparam int COEF_WIDTH = 140 * TAPS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  adv,
  input  logic [COEF_WIDTH-1:0] active_coefficients,
  output logic [COEF_WIDTH-1:0] coef_broadcast
);

  gated_register #(
    .WIDTH (COEF_WIDTH)
  ) u_broadcast (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .d           (active_coefficients),
    .q           (coef_broadcast)
  );

endmodule

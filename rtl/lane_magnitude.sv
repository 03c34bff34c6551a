// ---------------------------------------------------------------------------
// lane_magnitude.sv : carry-save I^2 + Q^2 with rounding constant
// ---------------------------------------------------------------------------

module lane_magnitude #(
  parameter int LOW = 1
) (
  input  logic [23:0]   sample,
  output logic [23:LOW] sum,
  output logic [23:LOW] carry
);

  localparam int ROWS = 6;

  // Rounding half 2^10 in a free column of the I rows. The bias takes off
  // 2 x 2^12 (2^10 - 1) for the inverted sign products of the two squares,
  // modulo 2^24.
  localparam logic [23:0] ROUND = 24'(1 << 10);
  localparam logic [23:0] BIAS  = 24'(-2 * (1 << 12) * ((1 << 10) - 1));

  logic [ROWS-1:0][23:0] in_phase_rows;
  logic [ROWS-1:0][23:0] quadrature_rows;

  lane_square_rows #(
    .WIDTH  (12),
    .SIGNED (1'b1),
    .ADDEND (ROUND)
  ) u_in_phase (
    .operand (sample[11:0]),
    .rows    (in_phase_rows)
  );

  lane_square_rows #(
    .WIDTH  (12),
    .SIGNED (1'b1),
    .ADDEND (24'(0))
  ) u_quadrature (
    .operand (sample[23:12]),
    .rows    (quadrature_rows)
  );

  csa_tree #(
    .ROWS      (2 * ROWS + 1),
    .WIDTH     (24),
    .SUM_LOW   (LOW),
    .CARRY_LOW (LOW)
  ) u_tree (
    .rows  ({BIAS, quadrature_rows, in_phase_rows}),
    .sum   (sum),
    .carry (carry)
  );

endmodule

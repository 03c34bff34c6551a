// ---------------------------------------------------------------------------
// lane_quartic.sv : p4 squarer, round and saturate
// ---------------------------------------------------------------------------

module lane_quartic (
  input  logic [11:0] power2,
  output logic [11:0] power4
);

  localparam int ROWS = 6;

  // Rounding half, in a free column of the square rows
  localparam logic [23:0] ROUND = 24'(1 << 10);

  logic [ROWS-1:0][23:0] square_rows;
  logic [23:1]           sum;
  logic [23:1]           carry;

  lane_square_rows #(
    .WIDTH  (12),
    .SIGNED (1'b0),
    .ADDEND (ROUND)
  ) u_square (
    .operand (power2),
    .rows    (square_rows)
  );

  // Bit 0 of the sum never carries
  csa_tree #(
    .ROWS      (ROWS),
    .WIDTH     (24),
    .SUM_LOW   (1),
    .CARRY_LOW (1)
  ) u_tree (
    .rows  (square_rows),
    .sum   (sum),
    .carry (carry)
  );

  lane_power_round #(
    .LOW (1)
  ) u_round (
    .sum   (sum),
    .carry (carry),
    .power (power4)
  );

endmodule

// ---------------------------------------------------------------------------
// lane_gain_tree.sv : carry-save power terms of one tap component
// ---------------------------------------------------------------------------

module lane_gain_tree #(
  parameter int CARRY_LOW = 1
) (
  input  logic [3:0][13:0]     coefficient,
  input  logic [3:0][6:0]      one,
  input  logic [3:0][6:0]      two,
  input  logic [3:0][6:0]      negative,
  output logic [28:0]          sum,
  output logic [28:CARRY_LOW]  carry
);

  // Coefficients c2, c4, cg and cd, and the Booth digits of the powers
  // that they multiply, in that order. The c0 row of the same tree passes
  // these levels untouched and is added after the T6 register.
  localparam int WIDTH  = 29;
  localparam int DIGITS = 7;
  localparam int TERMS  = 4;
  localparam int ROWS   = TERMS * DIGITS;

  // Inverted sign bits, 2^14 (4^7 - 1) / 3 for each product, subtracted
  // modulo 2^29. The bias has no bit below column 16, so it fits into row 0
  // of the first product.
  localparam longint           PRODUCT_OFFSET = longint'((4 ** DIGITS - 1) / 3) << 14;
  localparam logic [WIDTH-1:0] BIAS           = WIDTH'(-(longint'(TERMS) * PRODUCT_OFFSET));

  logic [ROWS-1:0][WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    lane_booth_rows #(
      .MULTIPLICAND_WIDTH (14),
      .DIGITS             (DIGITS),
      .WIDTH              (WIDTH),
      .TAIL               (1'b0),
      .ADDEND             ((term == 0) ? BIAS : WIDTH'(0))
    ) u_rows (
      .multiplicand (coefficient[term]),
      .one          (one[term]),
      .two          (two[term]),
      .negative     (negative[term]),
      .rows         (rows[DIGITS*term +: DIGITS])
    );
  end

  csa_tree #(
    .ROWS      (ROWS),
    .WIDTH     (WIDTH),
    .SUM_LOW   (0),
    .CARRY_LOW (CARRY_LOW)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule

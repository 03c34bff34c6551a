// ---------------------------------------------------------------------------
// lane_output_tree.sv : carry-save complex product and tap sum
// ---------------------------------------------------------------------------

module lane_output_tree #(
  parameter  int TAPS  = 1,
  parameter  int LOW   = 1,
  localparam int WIDTH = 40 + TAPS
) (
  input  logic [TAPS-1:0][28:0] first_gain,
  input  logic [TAPS-1:0][5:0]  first_one,
  input  logic [TAPS-1:0][5:0]  first_two,
  input  logic [TAPS-1:0][5:0]  first_negative,
  input  logic [TAPS-1:0][28:0] second_gain,
  input  logic [TAPS-1:0][5:0]  second_one,
  input  logic [TAPS-1:0][5:0]  second_two,
  input  logic [TAPS-1:0][5:0]  second_negative,
  output logic [WIDTH-1:LOW]    sum,
  output logic [WIDTH-1:LOW]    carry
);

  // Sum over taps of first_gain and second_gain, each times the sample
  // component that its Booth digits encode
  localparam int DIGITS   = 6;
  localparam int PRODUCTS = 2 * TAPS;

  // Six digit rows and a tail row for each product. The tail of the first
  // product shares the bias row, which takes the place of its own.
  localparam int ROWS     = PRODUCTS * (DIGITS + 1);

  // Rounding half 2^21, less 2^29 (4^6 - 1) / 3 for the inverted sign bits
  // of each product, modulo 2^WIDTH. The bias has no bit at 2^10, where the
  // tails sit.
  localparam longint           PRODUCT_OFFSET = longint'((4 ** DIGITS - 1) / 3) << 29;
  localparam logic [WIDTH-1:0] BIAS           = WIDTH'((longint'(1) << 21) - PRODUCTS * PRODUCT_OFFSET);

  logic [PRODUCTS-1:0][DIGITS:0][WIDTH-1:0] product_rows;
  logic [ROWS-1:0][WIDTH-1:0]               rows;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    lane_booth_rows #(
      .MULTIPLICAND_WIDTH (29),
      .DIGITS             (DIGITS),
      .WIDTH              (WIDTH),
      .TAIL               (1'b1)
    ) u_first (
      .multiplicand (first_gain[tap]),
      .one          (first_one[tap]),
      .two          (first_two[tap]),
      .negative     (first_negative[tap]),
      .rows         (product_rows[2*tap])
    );

    lane_booth_rows #(
      .MULTIPLICAND_WIDTH (29),
      .DIGITS             (DIGITS),
      .WIDTH              (WIDTH),
      .TAIL               (1'b1)
    ) u_second (
      .multiplicand (second_gain[tap]),
      .one          (second_one[tap]),
      .two          (second_two[tap]),
      .negative     (second_negative[tap]),
      .rows         (product_rows[2*tap+1])
    );
  end

  // Product rows, then the other tail rows, then the bias
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    assign rows[DIGITS*product +: DIGITS] = product_rows[product][DIGITS-1:0];

    if (product > 0) begin : g_tail
      assign rows[DIGITS*PRODUCTS+product-1] = product_rows[product][DIGITS];
    end
  end

  assign rows[ROWS-1] = BIAS | product_rows[0][DIGITS];

  csa_tree #(
    .ROWS      (ROWS),
    .WIDTH     (WIDTH),
    .SUM_LOW   (LOW),
    .CARRY_LOW (LOW)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule

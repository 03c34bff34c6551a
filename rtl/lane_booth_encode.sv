// ---------------------------------------------------------------------------
// lane_booth_encode.sv : radix-4 Booth digits of a multiplier
// ---------------------------------------------------------------------------

module lane_booth_encode #(
  parameter  int WIDTH  = 12,
  parameter  bit SIGNED = 1'b1,
  parameter  bit NEGATE = 1'b0,
  localparam int DIGITS = SIGNED ? (WIDTH + 1) / 2 : WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  multiplier,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  // An unsigned multiplier is zero-extended, so its top digit is 0 or +1
  logic [2*DIGITS-1:0] extended;

  if (SIGNED) begin : g_signed
    assign extended = (2 * DIGITS)'(signed'(multiplier));
  end else begin : g_unsigned
    assign extended = (2 * DIGITS)'(multiplier);
  end

  // Digit j from bits 2j+1, 2j and 2j-1. NEGATE gives the digits of minus
  // the multiplier. negative is set only for a digit below zero, never for
  // the code 111, so a zero digit selects no row bits.
  logic [2*DIGITS:0] padded;

  assign padded = {extended, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low    = padded[2*digit];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);

    if (NEGATE) begin : g_negate
      assign negative[digit] = ~high & (middle | low);
    end else begin : g_keep
      assign negative[digit] = high & ~(middle & low);
    end
  end

endmodule

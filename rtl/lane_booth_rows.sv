// ---------------------------------------------------------------------------
// lane_booth_rows.sv : radix-4 Booth partial-product rows
// ---------------------------------------------------------------------------

module lane_booth_rows #(
  parameter  int               MULTIPLICAND_WIDTH = 14,
  parameter  int               DIGITS             = 7,
  parameter  int               WIDTH              = 29,
  parameter  bit               TAIL               = 1'b1,
  parameter  logic [WIDTH-1:0] ADDEND             = '0,
  localparam int               ROWS               = DIGITS + int'(TAIL)
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             negative,
  output logic [ROWS-1:0][WIDTH-1:0]    rows
);

  localparam int BODY = MULTIPLICAND_WIDTH + 1;

  // Row j holds digit j times the multiplicand at column 2j, with its sign
  // bit inverted. Each row therefore reads 2^(BODY-1) high, and the caller
  // subtracts 2^(BODY-1+2j) for every row in its bias. The +1 that completes
  // a negated row sits in the free column 2j of row j+1. ADDEND may hold
  // constant bits in row 0 above its body, at column BODY and up.
  logic [BODY-1:0] single;
  logic [BODY-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [BODY-1:0] invert;
    logic [BODY-1:0] body;
    logic [BODY-1:0] offset;

    // Inverting before the select keeps the XOR off the encoder's path
    assign invert = {BODY{negative[digit]}};
    assign body   = ({BODY{one[digit]}} & (single ^ invert)) | ({BODY{two[digit]}} & (double ^ invert));
    assign offset = {~body[BODY-1], body[BODY-2:0]};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'(offset) | ADDEND;
    end else begin : g_next
      assign rows[digit] = (WIDTH'(offset) << (2 * digit)) | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // The +1 of a negative top digit needs a row of its own. TAIL = 0 is only
  // for a multiplier whose top digit is never negative.
  if (TAIL) begin : g_tail
    assign rows[DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

endmodule

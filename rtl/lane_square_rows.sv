// ---------------------------------------------------------------------------
// lane_square_rows.sv : folded partial-product rows of a square
// ---------------------------------------------------------------------------

module lane_square_rows #(
  parameter  int                   WIDTH  = 12,
  parameter  bit                   SIGNED = 1'b1,
  parameter  logic [2*WIDTH-1:0]   ADDEND = '0,
  localparam int                   ROWS   = WIDTH / 2
) (
  input  logic [WIDTH-1:0]             operand,
  output logic [ROWS-1:0][2*WIDTH-1:0] rows
);

  // Term row i holds a_i at column 2i and the doubled products a_i a_j
  // (j > i) at column i+j+1. The product a_(i-1) a_i shares column 2i with
  // a_i, and the two are rewritten as a_i ~a_(i-1) at 2i and a_i a_(i-1) at
  // 2i+1, which frees column 2i+2. For a signed operand the products with
  // the sign bit are negative and enter inverted, so the caller subtracts
  // 2^WIDTH (2^(WIDTH-2) - 1) in its bias. Row i spans columns 2i to
  // i+WIDTH, and term rows i and i+ROWS share an output row.
  //
  // ADDEND may hold constant bits at the free even columns 2 to WIDTH-2 and
  // WIDTH+2 to 2 WIDTH-2.
  localparam int TOP = WIDTH - 1;

  logic [WIDTH-1:0][2*WIDTH-1:0] terms;

  for (genvar i = 0; i < WIDTH; i++) begin : g_term
    for (genvar column = 0; column < 2 * WIDTH; column++) begin : g_column
      localparam int PARTNER = column - i - 1;

      if (column == 2 * i && i == 0) begin : g_first
        assign terms[i][column] = operand[0];
      end else if (column == 2 * i) begin : g_square
        assign terms[i][column] = operand[i] & ~operand[i-1];
      end else if (column == 2 * i + 1 && i > 0 && !(SIGNED && i == TOP)) begin : g_pair
        assign terms[i][column] = operand[i] & operand[i-1];
      end else if (column == 2 * i + 2 && i == ROWS - 1) begin : g_moved
        // Row 0's bit at column WIDTH would collide with term row ROWS
        if (SIGNED) begin : g_sign
          assign terms[i][column] = ~(operand[0] & operand[TOP]);
        end else begin : g_product
          assign terms[i][column] = operand[0] & operand[TOP];
        end
      end else if (column == 2 * i + 2) begin : g_addend
        assign terms[i][column] = ADDEND[column];
      end else if (i == 0 && column == WIDTH) begin : g_taken
        assign terms[i][column] = 1'b0;
      end else if (SIGNED && i < TOP - 1 && column == i + WIDTH) begin : g_sign
        assign terms[i][column] = ~(operand[i] & operand[TOP]);
      end else if (column > 2 * i + 2 && PARTNER <= TOP - int'(SIGNED)) begin : g_product
        assign terms[i][column] = operand[i] & operand[PARTNER];
      end else begin : g_empty
        assign terms[i][column] = 1'b0;
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rows[row] = terms[row] | terms[row+ROWS];
  end

endmodule

// ---------------------------------------------------------------------------
// lane_output_round.sv : output adder, scale by 2^-22 and saturate
// ---------------------------------------------------------------------------

module lane_output_round #(
  parameter int WIDTH = 41,
  parameter int LOW   = 1
) (
  input  logic [WIDTH-1:LOW] sum,
  input  logic [WIDTH-1:LOW] carry,
  output logic [13:0]        result
);

  localparam int QUOTIENT = WIDTH - 22;

  // The rounding half is already in the carry-save pair, and the columns
  // below LOW carry nothing
  logic [QUOTIENT-1:0]  quotient;
  logic [QUOTIENT-1:13] high;
  logic                 overflow;

  assign quotient = QUOTIENT'((sum + carry) >> (22 - LOW));
  assign high     = quotient[QUOTIENT-1:13];
  assign overflow = ~(&high) & (|high);
  assign result   = overflow ? {high[QUOTIENT-1], {13{~high[QUOTIENT-1]}}} : quotient[13:0];

endmodule

// ---------------------------------------------------------------------------
// lane_power_round.sv : power adder, scale by 2^-11 and saturate
// ---------------------------------------------------------------------------

module lane_power_round #(
  parameter int LOW = 1
) (
  input  logic [23:LOW] sum,
  input  logic [23:LOW] carry,
  output logic [11:0]   power
);

  // The rounding half is already in the carry-save pair, and the columns
  // below LOW carry nothing
  logic [12:0] quotient;

  assign quotient = 13'((sum + carry) >> (11 - LOW));
  assign power    = quotient[11:0] | {12{quotient[12]}};

endmodule

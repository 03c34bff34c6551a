// ---------------------------------------------------------------------------
// lane_gain_add.sv : c0 row, last carry-save level and gain adder
// ---------------------------------------------------------------------------

module lane_gain_add #(
  parameter int CARRY_LOW = 1
) (
  input  logic [28:0]          sum,
  input  logic [28:CARRY_LOW]  carry,
  input  logic [13:0]          constant_term,
  output logic [28:0]          gain
);

  logic [2:0][28:0] rows;
  logic [28:0]      last_sum;
  logic [28:1]      last_carry;

  assign rows[0] = sum;
  assign rows[1] = {carry, CARRY_LOW'(0)};

  // c0 at 2^11, sign-extended
  assign rows[2] = {{4{constant_term[13]}}, constant_term, 11'b0};

  csa_tree #(
    .ROWS      (3),
    .WIDTH     (29),
    .SUM_LOW   (0),
    .CARRY_LOW (1)
  ) u_tree (
    .rows  (rows),
    .sum   (last_sum),
    .carry (last_carry)
  );

  assign gain = last_sum + {last_carry, 1'b0};

endmodule

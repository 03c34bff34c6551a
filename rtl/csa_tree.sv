// ---------------------------------------------------------------------------
// csa_tree.sv : carry-save 3:2 compressor tree
// ---------------------------------------------------------------------------

module csa_tree #(
  parameter int ROWS      = 3,
  parameter int WIDTH     = 8,
  parameter int SUM_LOW   = 0,
  parameter int CARRY_LOW = 1
) (
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [WIDTH-1:SUM_LOW]      sum,
  output logic [WIDTH-1:CARRY_LOW]    carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level adds rows in groups of three and passes the rest through.
  // Carries move up one column, and those out of the top column are dropped
  // because every sum is taken modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] stage;

    if (level == 0) begin : g_input
      assign stage = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = g_level[level-1].stage[3*group];
        assign b        = g_level[level-1].stage[3*group+1];
        assign c        = g_level[level-1].stage[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign stage[2*group]   = a ^ b ^ c;
        assign stage[2*group+1] = {majority, 1'b0};
      end

      for (genvar pass = 3 * GROUPS; pass < PREVIOUS; pass++) begin : g_pass
        assign stage[pass-GROUPS] = g_level[level-1].stage[pass];
      end
    end
  end

  // A caller may leave out carry bits that its row layout holds at zero,
  // and with them the sum bits below, which then never carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total_sum   = g_level[LEVELS].stage[0];
  assign total_carry = g_level[LEVELS].stage[1];
  assign sum         = total_sum[WIDTH-1:SUM_LOW];
  assign carry       = total_carry[WIDTH-1:CARRY_LOW];

endmodule

// ---------------------------------------------------------------------------
// gated_register.sv : register behind leaf clock gates
// ---------------------------------------------------------------------------

module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Groups of at most 32 flip-flops
  localparam int GROUPS      = (WIDTH + 31) / 32;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP_WIDTH;
    localparam int HIGH = ((LOW + GROUP_WIDTH < WIDTH) ? LOW + GROUP_WIDTH : WIDTH) - 1;

    logic            gated_clock;
    logic [HIGH:LOW] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule

// ---------------------------------------------------------------------------
// enable_models.sv : leaf clock gates as load enables
// ---------------------------------------------------------------------------

// With scan_en held low the kit ICG passes a clock edge exactly when its
// enable is high, so a gated register is a register with a load enable and
// the SRAM clock gate is a wire (the SRAM model reads ce_in at the edge).
// The latch of the ICG is left out to keep the model on one clock.

module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable | test_enable)
      q <= d;
  end

endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clk;

endmodule

// ---------------------------------------------------------------------------
// top_marks.sv : valid bits and capture marks, A1 to C1
// ---------------------------------------------------------------------------

module top_marks (
  input  logic clk,
  input  logic scan_en,
  input  logic adv,
  input  logic adv_forced,
  input  logic marking,
  output logic valid_c1,
  output logic mark_c1
);

  // A1, A2, T1 to T10 and C1
  localparam int STAGES = 13;

  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] mark_stage;

  gated_register #(
    .WIDTH (2 * STAGES)
  ) u_stages (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .d           ({valid_stage[STAGES-2:0], ~adv_forced, mark_stage[STAGES-2:0], ~adv_forced & marking}),
    .q           ({valid_stage, mark_stage})
  );

  assign valid_c1 = valid_stage[STAGES-1];
  assign mark_c1  = mark_stage[STAGES-1];

endmodule

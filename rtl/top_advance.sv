// ---------------------------------------------------------------------------
// top_advance.sv : advance enable and reset flush
// ---------------------------------------------------------------------------

module top_advance (
  input  logic       clk,
  input  logic       rst_dsp,
  input  logic       in_valid,
  input  logic       tx_on,
  output logic       rst_int,
  output logic       adv,
  output logic [3:0] adv_column,
  output logic       adv_forced
);

  localparam logic [4:0] FLUSH_CYCLES = 5'd16;

  logic [4:0] flush_count;
  logic       flushing;
  logic       adv_next;

  // Reset flush
  always_ff @(posedge clk) begin
    if (rst_dsp)
      flush_count <= FLUSH_CYCLES;
    else if (flushing)
      flush_count <= flush_count - 5'd1;
  end

  assign flushing = |flush_count;
  assign rst_int  = rst_dsp | flushing;

  // Advance enable
  assign adv_next = rst_int | (in_valid & tx_on);

  // Each tile column has its own copy of adv with the same D input, so that
  // one register drives each column. Synthesis must keep the copies apart.
  always_ff @(posedge clk) begin
    adv        <= adv_next;
    adv_column <= {4{adv_next}};
    adv_forced <= rst_int;
  end

endmodule

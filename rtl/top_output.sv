// ---------------------------------------------------------------------------
// top_output.sv : collection and output port registers
// ---------------------------------------------------------------------------

module top_output (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_int,
  input  logic         adv,
  input  logic         valid_c1,
  input  logic [223:0] lane_y,
  output logic [223:0] out_data,
  output logic         out_valid
);

  logic [223:0] c1_data;
  logic [223:0] o1_next;

  // C1 collection, lanes c and 7-c for column c
  for (genvar c = 0; c < 4; c++) begin : g_column
    gated_register #(
      .WIDTH (56)
    ) u_c1 (
      .clk         (clk),
      .enable      (adv),
      .test_enable (scan_en),
      .d           ({lane_y[28*(7-c) +: 28], lane_y[28*c +: 28]}),
      .q           (c1_data[56*c +: 56])
    );

    assign o1_next[28*c +: 28]     = c1_data[56*c +: 28];
    assign o1_next[28*(7-c) +: 28] = c1_data[56*c+28 +: 28];
  end

  // O1 port register
  gated_register #(
    .WIDTH (224)
  ) u_o1 (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .d           (o1_next),
    .q           (out_data)
  );

  // High for one cycle after each edge at which O1 loads a valid vector
  always_ff @(posedge clk) begin
    out_valid <= ~rst_int & adv & valid_c1;
  end

endmodule

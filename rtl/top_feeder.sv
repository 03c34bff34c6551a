// ---------------------------------------------------------------------------
// top_feeder.sv : input port, vector and distribution registers
// ---------------------------------------------------------------------------

module top_feeder #(
  parameter  int TAPS          = 1,
  localparam int HISTORY_WIDTH = 12 + 48 * (TAPS - 1)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     adv,
  input  logic                     adv_forced,
  input  logic [191:0]             in_data,
  input  logic [HISTORY_WIDTH-1:0] history_in,
  output logic [191:0]             a1_data,
  output logic [191:0]             a2_data,
  output logic [HISTORY_WIDTH-1:0] history
);

  logic [191:0]             a0_data;
  logic [191:0]             a1_next;
  logic [HISTORY_WIDTH-1:0] history_next;

  // A0 port register
  always_ff @(posedge clk) begin
    a0_data <= in_data;
  end

  // A1 vector register
  assign a1_next = adv_forced ? '0 : a0_data;

  gated_register #(
    .WIDTH (192)
  ) u_a1 (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .d           (a1_next),
    .q           (a1_data)
  );

  // A2 distribution, lanes c and 7-c for column c
  for (genvar c = 0; c < 4; c++) begin : g_column
    gated_register #(
      .WIDTH (48)
    ) u_a2 (
      .clk         (clk),
      .enable      (adv),
      .test_enable (scan_en),
      .d           ({a1_data[24*(7-c) +: 24], a1_data[24*c +: 24]}),
      .q           (a2_data[48*c +: 48])
    );
  end

  // Lane history across the vector boundary
  assign history_next = adv_forced ? '0 : history_in;

  gated_register #(
    .WIDTH (HISTORY_WIDTH)
  ) u_history (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .d           (history_next),
    .q           (history)
  );

endmodule

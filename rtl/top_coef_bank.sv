// ---------------------------------------------------------------------------
// top_coef_bank.sv : four coefficient sets in flip-flops
// ---------------------------------------------------------------------------

module top_coef_bank #(
  parameter  int TAPS       = 1,
  localparam int COEF_WIDTH = 140 * TAPS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_int,
  input  logic                  write_enable,
  input  logic [1:0]            write_set,
  input  logic                  write_tap,
  input  logic [2:0]            write_index,
  input  logic [27:0]           write_data,
  input  logic [1:0]            read_set,
  input  logic                  read_tap,
  input  logic [2:0]            read_index,
  output logic [27:0]           read_data,
  input  logic [1:0]            active_set,
  output logic [COEF_WIDTH-1:0] active_coefficients
);

  // c0 = 1.0 in Q2.12
  localparam logic [27:0] UNITY = 28'd4096;

  logic [3:0][COEF_WIDTH-1:0] set_words;

  // Coefficient words, {im, re} of index j of tap l at 140 l + 28 j
  for (genvar s = 0; s < 4; s++) begin : g_set
    for (genvar l = 0; l < TAPS; l++) begin : g_tap
      for (genvar j = 0; j < 5; j++) begin : g_word
        localparam logic [27:0] RESET_WORD = (l == 0 && j == 0) ? UNITY : 28'd0;

        logic        selected;
        logic [27:0] word_next;

        assign selected  = write_enable && write_set == 2'(s) && write_tap == 1'(l) && write_index == 3'(j);
        assign word_next = rst_int ? RESET_WORD : write_data;

        gated_register #(
          .WIDTH (28)
        ) u_word (
          .clk         (clk),
          .enable      (rst_int | selected),
          .test_enable (scan_en),
          .d           (word_next),
          .q           (set_words[s][140*l + 28*j +: 28])
        );
      end
    end
  end

  // Register read
  always_comb begin
    read_data = '0;
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < TAPS; l++) begin
        for (int j = 0; j < 5; j++) begin
          if (read_set == 2'(s) && read_tap == 1'(l) && read_index == 3'(j))
            read_data = set_words[s][140*l + 28*j +: 28];
        end
      end
    end
  end

  // Active set to the broadcast register
  assign active_coefficients = set_words[active_set];

endmodule

// ---------------------------------------------------------------------------
// top_swap.sv : active set, pending swap and SWAP_VECTOR
// ---------------------------------------------------------------------------

module top_swap (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_int,
  input  logic        adv,
  input  logic        adv_forced,
  input  logic        swap_request,
  input  logic [1:0]  swap_target,
  output logic [1:0]  active_set,
  output logic        pending,
  output logic [1:0]  pending_set,
  output logic [15:0] swap_vector
);

  logic        select_flip;
  logic        vector_accepted;
  logic [15:0] vector_count;
  logic        four_accepted;
  logic [16:0] count_next;
  logic [15:0] swap_vector_next;

  assign select_flip     = adv & pending;
  assign vector_accepted = adv & ~adv_forced;

  // Active and pending set
  always_ff @(posedge clk) begin
    if (rst_int) begin
      active_set  <= 2'd0;
      pending     <= 1'b0;
      pending_set <= 2'd0;
    end else if (swap_request) begin
      pending     <= 1'b1;
      pending_set <= swap_target;
    end else if (select_flip) begin
      active_set  <= pending_set;
      pending     <= 1'b0;
      pending_set <= 2'd0;
    end
  end

  // Number of the vector entering A1, and whether four have entered
  assign count_next = rst_int ? 17'd0 : {four_accepted | (vector_count == 16'd3), vector_count + 16'd1};

  gated_register #(
    .WIDTH (17)
  ) u_vector_count (
    .clk         (clk),
    .enable      (rst_int | vector_accepted),
    .test_enable (scan_en),
    .d           (count_next),
    .q           ({four_accepted, vector_count})
  );

  // The new set reaches the gain stage with the vector that entered A1 four
  // advances before the select flip. Before vector 4 that is a flush vector.
  assign swap_vector_next = (rst_int | ~four_accepted) ? 16'd0 : vector_count - 16'd4;

  gated_register #(
    .WIDTH (16)
  ) u_swap_vector (
    .clk         (clk),
    .enable      (rst_int | select_flip),
    .test_enable (scan_en),
    .d           (swap_vector_next),
    .q           (swap_vector)
  );

endmodule

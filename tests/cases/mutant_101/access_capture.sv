// ---------------------------------------------------------------------------
// access_capture.sv : dsp_regs and top_capture, real and mutated copies
// ---------------------------------------------------------------------------

// Both blocks joined as in dpd_actuator. ECO selects the patched copy,
// whose dsp_regs drives a clear input of top_capture.

module access_capture #(
  parameter bit MUTANT = 0,
  parameter int TAPS   = 2
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_int,
  input  logic         request,
  input  logic [13:0]  hold_address,
  input  logic         hold_write,
  input  logic [31:0]  hold_write_data,
  input  logic [27:0]  coef_read_data,
  input  logic [1:0]   active_set,
  input  logic         swap_pending,
  input  logic [1:0]   pending_set,
  input  logic [15:0]  swap_vector,
  input  logic         adv,
  input  logic         adv_forced,
  input  logic         mark_c1,
  input  logic [191:0] a1_data,
  input  logic [223:0] o1_data,
  output logic         acknowledge,
  output logic         dsp_ready,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         coef_write,
  output logic [1:0]   coef_set,
  output logic         coef_tap,
  output logic [2:0]   coef_index,
  output logic [27:0]  coef_write_data,
  output logic         swap_request,
  output logic [1:0]   swap_target,
  output logic         marking
);

  logic        capture_arm;
  logic        capture_clear;
  logic        memory_read;
  logic        memory_output;
  logic [7:0]  memory_row;
  logic [2:0]  memory_lane;
  logic [31:0] memory_read_data;
  logic        capture_busy;
  logic        capture_done;

`ifndef ECO
  assign capture_clear = 1'b0;
`endif

  if (MUTANT) begin : g_mutant
    dsp_regs_mutant #(
      .TAPS (TAPS)
    ) u_dsp_regs (
      .clk              (clk),
      .scan_en          (scan_en),
      .rst_int          (rst_int),
      .request          (request),
      .hold_address     (hold_address),
      .hold_write       (hold_write),
      .hold_write_data  (hold_write_data),
      .acknowledge      (acknowledge),
      .dsp_ready        (dsp_ready),
      .response_data    (response_data),
      .response_error   (response_error),
      .coef_write       (coef_write),
      .coef_set         (coef_set),
      .coef_tap         (coef_tap),
      .coef_index       (coef_index),
      .coef_write_data  (coef_write_data),
      .coef_read_data   (coef_read_data),
      .swap_request     (swap_request),
      .swap_target      (swap_target),
      .active_set       (active_set),
      .swap_pending     (swap_pending),
      .pending_set      (pending_set),
      .swap_vector      (swap_vector),
      .capture_arm      (capture_arm),
`ifdef ECO
      .capture_clear    (capture_clear),
`endif
      .memory_read      (memory_read),
      .memory_output    (memory_output),
      .memory_row       (memory_row),
      .memory_lane      (memory_lane),
      .memory_read_data (memory_read_data),
      .capture_busy     (capture_busy),
      .capture_done     (capture_done)
    );
  end else begin : g_reference
    dsp_regs #(
      .TAPS (TAPS)
    ) u_dsp_regs (
      .clk              (clk),
      .scan_en          (scan_en),
      .rst_int          (rst_int),
      .request          (request),
      .hold_address     (hold_address),
      .hold_write       (hold_write),
      .hold_write_data  (hold_write_data),
      .acknowledge      (acknowledge),
      .dsp_ready        (dsp_ready),
      .response_data    (response_data),
      .response_error   (response_error),
      .coef_write       (coef_write),
      .coef_set         (coef_set),
      .coef_tap         (coef_tap),
      .coef_index       (coef_index),
      .coef_write_data  (coef_write_data),
      .coef_read_data   (coef_read_data),
      .swap_request     (swap_request),
      .swap_target      (swap_target),
      .active_set       (active_set),
      .swap_pending     (swap_pending),
      .pending_set      (pending_set),
      .swap_vector      (swap_vector),
      .capture_arm      (capture_arm),
`ifdef ECO
      .capture_clear    (capture_clear),
`endif
      .memory_read      (memory_read),
      .memory_output    (memory_output),
      .memory_row       (memory_row),
      .memory_lane      (memory_lane),
      .memory_read_data (memory_read_data),
      .capture_busy     (capture_busy),
      .capture_done     (capture_done)
    );
  end

  top_capture u_capture (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_int     (rst_int),
    .adv         (adv),
    .adv_forced  (adv_forced),
    .mark_c1     (mark_c1),
    .a1_data     (a1_data),
    .o1_data     (o1_data),
    .arm         (capture_arm),
`ifdef ECO
    .clear       (capture_clear),
`endif
    .read_start  (memory_read),
    .read_output (memory_output),
    .read_row    (memory_row),
    .read_lane   (memory_lane),
    .read_data   (memory_read_data),
    .marking     (marking),
    .busy        (capture_busy),
    .done        (capture_done)
  );

endmodule

// ---------------------------------------------------------------------------
// Pair on shared inputs
// ---------------------------------------------------------------------------

// Every input is shared and free in each cycle. The 74 output bits are
// everything the pair sends to the rest of dpd_actuator.

module pair (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_int,
  input  logic         request,
  input  logic [13:0]  hold_address,
  input  logic         hold_write,
  input  logic [31:0]  hold_write_data,
  input  logic [27:0]  coef_read_data,
  input  logic [1:0]   active_set,
  input  logic         swap_pending,
  input  logic [1:0]   pending_set,
  input  logic [15:0]  swap_vector,
  input  logic         adv,
  input  logic         adv_forced,
  input  logic         mark_c1,
  input  logic [191:0] a1_data,
  input  logic [223:0] o1_data,
  output logic [73:0]  outputs_reference,
  output logic [73:0]  outputs_mutant
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [73:0] outputs;

    access_capture #(
      .MUTANT (copy == 1)
    ) u_copy (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst_int         (rst_int),
      .request         (request),
      .hold_address    (hold_address),
      .hold_write      (hold_write),
      .hold_write_data (hold_write_data),
      .coef_read_data  (coef_read_data),
      .active_set      (active_set),
      .swap_pending    (swap_pending),
      .pending_set     (pending_set),
      .swap_vector     (swap_vector),
      .adv             (adv),
      .adv_forced      (adv_forced),
      .mark_c1         (mark_c1),
      .a1_data         (a1_data),
      .o1_data         (o1_data),
      .acknowledge     (outputs[0]),
      .dsp_ready       (outputs[1]),
      .response_data   (outputs[33:2]),
      .response_error  (outputs[34]),
      .coef_write      (outputs[35]),
      .coef_set        (outputs[37:36]),
      .coef_tap        (outputs[38]),
      .coef_index      (outputs[41:39]),
      .coef_write_data (outputs[69:42]),
      .swap_request    (outputs[70]),
      .swap_target     (outputs[72:71]),
      .marking         (outputs[73])
    );
  end

  assign outputs_reference = g_copy[0].outputs;
  assign outputs_mutant    = g_copy[1].outputs;

endmodule

// ---------------------------------------------------------------------------
// dpd_actuator.sv : GMP predistortion actuator top
// ---------------------------------------------------------------------------

module dpd_actuator #(
  parameter int TAPS = 2
) (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,

  // Sample streams
  input  logic [191:0] in_data,
  input  logic         in_valid,
  input  logic         tx_on,
  output logic [223:0] out_data,
  output logic         out_valid,

  // APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan, chains 0 to 7 in the tiles and chain 8 on pclk
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chain 8 is stitched in the layout, so scan_in[8] has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int COEF_WIDTH   = 140 * TAPS;
  localparam int NB_WIDTH     = 12 + 36 * (TAPS - 1);
  localparam int NB_LAG_WIDTH = NB_WIDTH + 12 * (TAPS - 1);

  logic                    rst_dsp_n_sync;
  logic                    rst_dsp;
  logic                    rst_int;
  logic                    adv;
  logic [3:0]              adv_column;
  logic                    adv_forced;
  logic [191:0]            a1_data;
  logic [191:0]            a2_data;
  logic [NB_LAG_WIDTH-1:0] history_in;
  logic [NB_LAG_WIDTH-1:0] history;
  logic                    valid_c1;
  logic                    mark_c1;
  logic [COEF_WIDTH-1:0]   active_coefficients;
  logic [COEF_WIDTH-1:0]   coef_broadcast;
  logic [223:0]            lane_y_data;

  logic                    request;
  logic [13:0]             hold_address;
  logic                    hold_write;
  logic [31:0]             hold_write_data;
  logic                    acknowledge;
  logic                    dsp_ready;
  logic [31:0]             response_data;
  logic                    response_error;

  logic                    coef_write;
  logic [1:0]              coef_set;
  logic                    coef_tap;
  logic [2:0]              coef_index;
  logic [27:0]             coef_write_data;
  logic [27:0]             coef_read_data;
  logic                    swap_request;
  logic [1:0]              swap_target;
  logic [1:0]              active_set;
  logic                    swap_pending;
  logic [1:0]              pending_set;
  logic [15:0]             swap_vector;
  logic                    capture_arm;
  logic                    memory_read;
  logic                    memory_output;
  logic [7:0]              memory_row;
  logic [2:0]              memory_lane;
  logic [31:0]             memory_read_data;
  logic                    marking;
  logic                    capture_busy;
  logic                    capture_done;

  // Tile ports by lane
  logic                    lane_adv      [8];
  logic [23:0]             lane_x        [8];
  logic [27:0]             lane_y        [8];
  logic [NB_WIDTH-1:0]     lane_t4       [8];
  logic [11:0]             lane_lead     [8];
  logic [11:0]             lane_lead_out [8];
  logic [NB_LAG_WIDTH-1:0] lane_lag      [8];
  logic                    lane_scan     [8];

  // Only lane 0's T3 export has a reader, the lead term of lane 7
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]             lane_p2_t3 [8];
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Reset and advance enable
  // ---------------------------------------------------------------------------

  reset_sync u_dsp_reset_sync (
    .clk       (clk_dsp),
    .scan_mode (scan_mode),
    .rst_n_in  (rst_dsp_n),
    .rst_n_out (rst_dsp_n_sync)
  );

  assign rst_dsp = ~rst_dsp_n_sync;

  top_advance u_advance (
    .clk        (clk_dsp),
    .rst_dsp    (rst_dsp),
    .in_valid   (in_valid),
    .tx_on      (tx_on),
    .rst_int    (rst_int),
    .adv        (adv),
    .adv_column (adv_column),
    .adv_forced (adv_forced)
  );

  // ---------------------------------------------------------------------------
  // Feeders, marks and output stage
  // ---------------------------------------------------------------------------

  top_feeder #(
    .TAPS (TAPS)
  ) u_feeder (
    .clk        (clk_dsp),
    .scan_en    (scan_en),
    .adv        (adv),
    .adv_forced (adv_forced),
    .in_data    (in_data),
    .history_in (history_in),
    .a1_data    (a1_data),
    .a2_data    (a2_data),
    .history    (history)
  );

  top_marks u_marks (
    .clk        (clk_dsp),
    .scan_en    (scan_en),
    .adv        (adv),
    .adv_forced (adv_forced),
    .marking    (marking),
    .valid_c1   (valid_c1),
    .mark_c1    (mark_c1)
  );

  top_output u_output (
    .clk       (clk_dsp),
    .scan_en   (scan_en),
    .rst_int   (rst_int),
    .adv       (adv),
    .valid_c1  (valid_c1),
    .lane_y    (lane_y_data),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // ---------------------------------------------------------------------------
  // Lane wiring
  // ---------------------------------------------------------------------------

  // Column c holds north lane c and south lane 7-c
  for (genvar k = 0; k < 8; k++) begin : g_lane_wiring
    localparam int COLUMN = (k < 4) ? k : 7 - k;
    localparam int HALF   = (k < 4) ? 0 : 1;

    assign lane_adv[k]             = adv_column[COLUMN];
    assign lane_x[k]               = a2_data[48*COLUMN + 24*HALF +: 24];
    assign lane_y_data[28*k +: 28] = lane_y[k];
    assign scan_out[k]             = lane_scan[k];
  end

  // Lead terms, lane 7 from lane 0 of the next vector
  for (genvar k = 0; k < 7; k++) begin : g_lead
    assign lane_lead[k] = lane_lead_out[k+1];
  end

  assign lane_lead[7] = lane_p2_t3[0];

  // Lag terms, lane 0 from the history of the previous vector
  if (TAPS == 1) begin : g_lag_one_tap
    assign history_in = lane_t4[7];
    assign lane_lag[0] = history;
    for (genvar k = 1; k < 8; k++) begin : g_lag
      assign lane_lag[k] = lane_t4[k-1];
    end
  end else begin : g_lag_two_taps
    assign history_in = {lane_t4[6][11:0], lane_t4[7]};
    assign lane_lag[0] = history;
    assign lane_lag[1] = {history[11:0], lane_t4[0]};
    for (genvar k = 2; k < 8; k++) begin : g_lag
      assign lane_lag[k] = {lane_t4[k-2][11:0], lane_t4[k-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane tiles
  // ---------------------------------------------------------------------------

  // The tile is hardened on its own and placed without a parameter override,
  // so its TAPS default must equal this one. A mismatch shows as a width
  // mismatch on coef_in.
  dpd_lane u_lane0 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[0]),
    .x_in         (lane_x[0]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[0]),
    .nb_p2_t3_out (lane_p2_t3[0]),
    .nb_t4_out    (lane_t4[0]),
    .nb_lead_out  (lane_lead_out[0]),
    .nb_lead_in   (lane_lead[0]),
    .nb_lag_in    (lane_lag[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (lane_scan[0])
  );

  dpd_lane u_lane1 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[1]),
    .x_in         (lane_x[1]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[1]),
    .nb_p2_t3_out (lane_p2_t3[1]),
    .nb_t4_out    (lane_t4[1]),
    .nb_lead_out  (lane_lead_out[1]),
    .nb_lead_in   (lane_lead[1]),
    .nb_lag_in    (lane_lag[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (lane_scan[1])
  );

  dpd_lane u_lane2 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[2]),
    .x_in         (lane_x[2]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[2]),
    .nb_p2_t3_out (lane_p2_t3[2]),
    .nb_t4_out    (lane_t4[2]),
    .nb_lead_out  (lane_lead_out[2]),
    .nb_lead_in   (lane_lead[2]),
    .nb_lag_in    (lane_lag[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (lane_scan[2])
  );

  dpd_lane u_lane3 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[3]),
    .x_in         (lane_x[3]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[3]),
    .nb_p2_t3_out (lane_p2_t3[3]),
    .nb_t4_out    (lane_t4[3]),
    .nb_lead_out  (lane_lead_out[3]),
    .nb_lead_in   (lane_lead[3]),
    .nb_lag_in    (lane_lag[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (lane_scan[3])
  );

  dpd_lane u_lane4 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[4]),
    .x_in         (lane_x[4]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[4]),
    .nb_p2_t3_out (lane_p2_t3[4]),
    .nb_t4_out    (lane_t4[4]),
    .nb_lead_out  (lane_lead_out[4]),
    .nb_lead_in   (lane_lead[4]),
    .nb_lag_in    (lane_lag[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (lane_scan[4])
  );

  dpd_lane u_lane5 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[5]),
    .x_in         (lane_x[5]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[5]),
    .nb_p2_t3_out (lane_p2_t3[5]),
    .nb_t4_out    (lane_t4[5]),
    .nb_lead_out  (lane_lead_out[5]),
    .nb_lead_in   (lane_lead[5]),
    .nb_lag_in    (lane_lag[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (lane_scan[5])
  );

  dpd_lane u_lane6 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[6]),
    .x_in         (lane_x[6]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[6]),
    .nb_p2_t3_out (lane_p2_t3[6]),
    .nb_t4_out    (lane_t4[6]),
    .nb_lead_out  (lane_lead_out[6]),
    .nb_lead_in   (lane_lead[6]),
    .nb_lag_in    (lane_lag[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (lane_scan[6])
  );

  dpd_lane u_lane7 (
    .clk_dsp      (clk_dsp),
    .adv_in       (lane_adv[7]),
    .x_in         (lane_x[7]),
    .coef_in      (coef_broadcast),
    .y_out        (lane_y[7]),
    .nb_p2_t3_out (lane_p2_t3[7]),
    .nb_t4_out    (lane_t4[7]),
    .nb_lead_out  (lane_lead_out[7]),
    .nb_lead_in   (lane_lead[7]),
    .nb_lag_in    (lane_lag[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (lane_scan[7])
  );

  // Chain 8 until the layout stitches it
  assign scan_out[8] = 1'b0;

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  top_coef_bank #(
    .TAPS (TAPS)
  ) u_coef_bank (
    .clk                 (clk_dsp),
    .scan_en             (scan_en),
    .rst_int             (rst_int),
    .write_enable        (coef_write),
    .write_set           (coef_set),
    .write_tap           (coef_tap),
    .write_index         (coef_index),
    .write_data          (coef_write_data),
    .read_set            (coef_set),
    .read_tap            (coef_tap),
    .read_index          (coef_index),
    .read_data           (coef_read_data),
    .active_set          (active_set),
    .active_coefficients (active_coefficients)
  );

  top_broadcast #(
    .TAPS (TAPS)
  ) u_broadcast (
    .clk                 (clk_dsp),
    .scan_en             (scan_en),
    .adv                 (adv),
    .active_coefficients (active_coefficients),
    .coef_broadcast      (coef_broadcast)
  );

  top_swap u_swap (
    .clk          (clk_dsp),
    .scan_en      (scan_en),
    .rst_int      (rst_int),
    .adv          (adv),
    .adv_forced   (adv_forced),
    .swap_request (swap_request),
    .swap_target  (swap_target),
    .active_set   (active_set),
    .pending      (swap_pending),
    .pending_set  (pending_set),
    .swap_vector  (swap_vector)
  );

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  top_capture u_capture (
    .clk         (clk_dsp),
    .scan_en     (scan_en),
    .rst_int     (rst_int),
    .adv         (adv),
    .adv_forced  (adv_forced),
    .mark_c1     (mark_c1),
    .a1_data     (a1_data),
    .o1_data     (out_data),
    .arm         (capture_arm),
    .read_start  (memory_read),
    .read_output (memory_output),
    .read_row    (memory_row),
    .read_lane   (memory_lane),
    .read_data   (memory_read_data),
    .marking     (marking),
    .busy        (capture_busy),
    .done        (capture_done)
  );

  // ---------------------------------------------------------------------------
  // APB slave and registers
  // ---------------------------------------------------------------------------

  apb_slave u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_write_data (hold_write_data),
    .acknowledge     (acknowledge),
    .dsp_ready       (dsp_ready),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  dsp_regs #(
    .TAPS (TAPS)
  ) u_dsp_regs (
    .clk              (clk_dsp),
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
    .memory_read      (memory_read),
    .memory_output    (memory_output),
    .memory_row       (memory_row),
    .memory_lane      (memory_lane),
    .memory_read_data (memory_read_data),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done)
  );

endmodule

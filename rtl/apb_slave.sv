// ---------------------------------------------------------------------------
// apb_slave.sv : APB3 slave, pclk side of the handshake
// ---------------------------------------------------------------------------

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  // APB3, byte addresses with bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the clk_dsp side
  output logic        request,
  output logic [13:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge,
  input  logic        dsp_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        rst_n_apb;
  logic        rst_apb;
  logic        acknowledge_sync;
  logic        dsp_ready_sync;
  logic        waiting;
  logic        idle;
  logic        take;
  logic        finish;
  logic        status_access;
  logic        raise;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // Reset and synchronizers
  reset_sync u_reset_sync (
    .clk       (pclk),
    .scan_mode (scan_mode),
    .rst_n_in  (presetn),
    .rst_n_out (rst_n_apb)
  );

  assign rst_apb = ~rst_n_apb;

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk (pclk),
    .d   (dsp_ready),
    .q   (dsp_ready_sync)
  );

  // A transfer is taken in its setup or its access phase. A taken transfer
  // waits until the acknowledge of the one before it has been seen low.
  assign idle          = ~waiting & ~request & ~apb_pready;
  assign take          = idle & apb_psel;
  assign finish        = apb_pready & apb_psel & apb_penable;
  assign status_access = apb_paddr[15:2] == 14'd0;

  // Transfer decisions, none while the slave is in reset
  always_comb begin
    raise         = 1'b0;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    if (!rst_apb) begin
      if (take && status_access) begin
        respond       = 1'b1;
        respond_error = apb_pwrite;
        respond_data  = {31'd0, dsp_ready_sync & ~apb_pwrite};
      end else if ((take || waiting || request) && !dsp_ready_sync) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (request && acknowledge_sync) begin
        respond       = 1'b1;
        respond_error = response_error;
        respond_data  = response_data;
      end else if ((take || waiting) && !acknowledge_sync) begin
        raise         = 1'b1;
      end
    end
  end

  // Transfer state
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      waiting     <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting     <= (take | waiting) & ~raise & ~respond;
      request     <= raise | (request & ~respond);
      apb_pready  <= respond | (apb_pready & ~finish);
      apb_pslverr <= respond ? respond_error : apb_pslverr & ~finish;
    end
  end

  // Read data, zero outside the response
  gated_register #(
    .WIDTH (32)
  ) u_prdata (
    .clk         (pclk),
    .enable      (rst_apb | respond | finish),
    .test_enable (scan_en),
    .d           (respond ? respond_data : 32'd0),
    .q           (apb_prdata)
  );

  // Hold registers have no reset, so that they stay stable when presetn
  // cuts a transfer whose request the clk_dsp side has sampled.
  gated_register #(
    .WIDTH (47)
  ) u_hold (
    .clk         (pclk),
    .enable      (raise),
    .test_enable (scan_en),
    .d           ({apb_pwrite, apb_paddr[15:2], apb_pwdata}),
    .q           ({hold_write, hold_address, hold_write_data})
  );

endmodule

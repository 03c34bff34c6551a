// ---------------------------------------------------------------------------
// reset_check_tb.sv : control outputs known after reset from X
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real DSP_NS         = 0.8888;
  localparam real PCLK_NS        = 10.0;
  localparam real PCLK_OFFSET_NS = 3.217;
  localparam real DSP_RESET_NS   = 30.0;
  localparam int  APB_RESET_CYC  = 3;
  localparam int  APB_TRANSFERS  = 24;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  FAULT_LIMIT    = 10;
  localparam real WATCHDOG_US    = 20.0;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         clk_dsp     = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_dsp_n   = 1'b0;
  logic         presetn     = 1'b0;
  logic [191:0] in_data;
  logic         in_valid;
  logic         tx_on;
  logic [223:0] out_data;
  logic         out_valid;
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  dpd_actuator dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .tx_on       (tx_on),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Result
  // =========================================================================

  int faults       = 0;
  int dsp_cycles   = 0;
  int pclk_cycles  = 0;
  int valid_cycles = 0;
  int transfers    = 0;

  function automatic void fault(string message);
    faults++;
    if (faults <= FAULT_LIMIT)
      $display("FAULT %t %s", $realtime, message);
  endfunction

  function automatic void finish_check();
    if (valid_cycles == 0)
      fault("out_valid never rose, so out_data went unchecked");
    $display("FIGURE reset_check_dsp_cycles %0d", dsp_cycles);
    $display("FIGURE reset_check_pclk_cycles %0d", pclk_cycles);
    $display("FIGURE reset_check_valid_outputs %0d", valid_cycles);
    $display("FIGURE reset_check_apb_transfers %0d", transfers);
    $display("FIGURE reset_check_faults %0d", faults);
    if (faults == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("%0d faults", faults);
      $display("CHECK FAIL");
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(WATCHDOG_US * 1000.0);
    fault("watchdog");
    finish_check();
  end

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  always #(DSP_NS / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Both resets are low from time zero for exactly their minimum lengths,
  // and rise at a random point of the cycle that follows the last edge.
  bit dsp_released = 1'b0;
  bit apb_released = 1'b0;

  initial begin
    #(DSP_RESET_NS);
    @(posedge clk_dsp);
    #(DSP_NS * $urandom_range(1, 9) / 10.0);
    rst_dsp_n    = 1'b1;
    dsp_released = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYC) @(posedge pclk);
    #(PCLK_NS * $urandom_range(1, 9) / 10.0);
    presetn      = 1'b1;
    apb_released = 1'b1;
  end

  // =========================================================================
  // Sample stream and scan inputs
  // =========================================================================

  always @(negedge clk_dsp) begin
    for (int w = 0; w < 6; w++)
      in_data[32 * w +: 32] = $urandom;
    in_valid = 1'($urandom);
    tx_on    = $urandom_range(0, 7) != 0;
    scan_in  = 9'($urandom);
  end

  // =========================================================================
  // APB master
  // =========================================================================

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 16'($urandom);
    apb_pwrite  = 1'($urandom);
    apb_pwdata  = $urandom;
  endtask

  // Capture memory is never read, because its rows hold undefined data
  // until a capture has written them.
  function automatic logic [15:0] random_address();
    case ($urandom_range(0, 6))
      0:       return 16'h0000;
      1:       return 16'h0004;
      2:       return 16'h0008;
      3:       return 16'h000C;
      4:       return 16'h0010;
      5:       return 16'h0100 + 16'($urandom_range(0, 63) * 4);
      default: return 16'h4000 + 16'($urandom_range(0, 255) * 4);
    endcase
  endfunction

  task automatic apb_transfer();
    int waits = 0;
    @(negedge pclk);
    apb_paddr   = random_address();
    apb_pwrite  = 1'($urandom);
    apb_pwdata  = $urandom;
    apb_psel    = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready === 1'b1)
      transfers++;
    else
      fault($sformatf("no apb_pready within %0d wait states at %h", APB_WAIT_LIMIT, apb_paddr));
    @(negedge pclk);
    apb_idle();
  endtask

  initial begin
    apb_idle();
    wait (apb_released);
    for (int n = 0; n < APB_TRANSFERS; n++) begin
      repeat ($urandom_range(0, 3)) @(negedge pclk);
      apb_transfer();
    end
    repeat (4) @(negedge pclk);
    finish_check();
  end

  // =========================================================================
  // Checks
  // =========================================================================

  always @(negedge clk_dsp) begin
    if (dsp_released) begin
      dsp_cycles++;
      if ($isunknown(out_valid))
        fault("out_valid is unknown");
      if (out_valid === 1'b1 || valid_cycles > 0) begin
        valid_cycles += out_valid === 1'b1;
        if ($isunknown(out_data))
          fault("out_data is unknown after out_valid rose");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      pclk_cycles++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fault($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        fault($sformatf("apb_prdata %h at %h", apb_prdata, apb_paddr));
    end
  end

endmodule

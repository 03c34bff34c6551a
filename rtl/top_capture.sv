// ---------------------------------------------------------------------------
// top_capture.sv : capture control, SRAMs and read path
// ---------------------------------------------------------------------------

module top_capture (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_int,
  input  logic         adv,
  input  logic         adv_forced,
  input  logic         mark_c1,
  input  logic [191:0] a1_data,
  input  logic [223:0] o1_data,
  input  logic         arm,
  input  logic         read_start,
  input  logic         read_output,
  input  logic [7:0]   read_row,
  input  logic [2:0]   read_lane,
  output logic [31:0]  read_data,
  output logic         marking,
  output logic         busy,
  output logic         done
);

  logic         in_event;
  logic         out_event;
  logic         capture_end;
  logic [7:0]   in_count;
  logic [7:0]   out_count;
  logic         in_load;
  logic         in_ce;
  logic         in_we;
  logic [7:0]   in_addr;
  logic         in_ram_clock;
  logic         out_load;
  logic         out_ce;
  logic         out_we;
  logic [7:0]   out_addr;
  logic         out_ram_clock;
  logic [191:0] in_row_data;
  logic [23:0]  in_sample;
  logic [27:0]  out_sample;

  // The top byte of every output row is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  out_row_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // Marked vector enters A1, or reaches O1. Marks that are still in the
  // pipeline when a clk_dsp reset clears busy write nothing.
  assign in_event    = adv & ~adv_forced & marking;
  assign out_event   = adv & mark_c1 & busy;
  assign capture_end = out_we & (out_addr == 8'd255);

  // Capture state
  always_ff @(posedge clk) begin
    if (rst_int) begin
      marking <= 1'b0;
      busy    <= 1'b0;
      done    <= 1'b0;
    end else if (arm) begin
      marking <= 1'b1;
      busy    <= 1'b1;
      done    <= 1'b0;
    end else begin
      if (in_event && in_count == 8'd255)
        marking <= 1'b0;
      if (capture_end) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Row counters
  gated_register #(
    .WIDTH (8)
  ) u_in_count (
    .clk         (clk),
    .enable      (arm | in_event),
    .test_enable (scan_en),
    .d           (arm ? 8'd0 : in_count + 8'd1),
    .q           (in_count)
  );

  gated_register #(
    .WIDTH (8)
  ) u_out_count (
    .clk         (clk),
    .enable      (arm | out_event),
    .test_enable (scan_en),
    .d           (arm ? 8'd0 : out_count + 8'd1),
    .q           (out_count)
  );

  // Input SRAM address and enables
  assign in_load = in_event | (read_start & ~read_output);

  gated_register #(
    .WIDTH (10)
  ) u_in_control (
    .clk         (clk),
    .enable      (rst_int | in_load | in_ce),
    .test_enable (scan_en),
    .d           ({~rst_int & in_load, ~rst_int & in_event, in_event ? in_count : read_row}),
    .q           ({in_ce, in_we, in_addr})
  );

  clock_gate u_in_ram_gate (
    .clk         (clk),
    .enable      (in_ce),
    .test_enable (scan_en),
    .gated_clock (in_ram_clock)
  );

  // Input SRAMs, written from A1
  sram_256x64 u_in_ram0 (
    .rd_out  (in_row_data[63:0]),
    .addr_in (in_addr),
    .we_in   (in_we),
    .wd_in   (a1_data[63:0]),
    .clk     (in_ram_clock),
    .ce_in   (in_ce)
  );

  sram_256x64 u_in_ram1 (
    .rd_out  (in_row_data[127:64]),
    .addr_in (in_addr),
    .we_in   (in_we),
    .wd_in   (a1_data[127:64]),
    .clk     (in_ram_clock),
    .ce_in   (in_ce)
  );

  sram_256x64 u_in_ram2 (
    .rd_out  (in_row_data[191:128]),
    .addr_in (in_addr),
    .we_in   (in_we),
    .wd_in   (a1_data[191:128]),
    .clk     (in_ram_clock),
    .ce_in   (in_ce)
  );

  // Output SRAM address and enables
  assign out_load = out_event | (read_start & read_output);

  gated_register #(
    .WIDTH (10)
  ) u_out_control (
    .clk         (clk),
    .enable      (rst_int | out_load | out_ce),
    .test_enable (scan_en),
    .d           ({~rst_int & out_load, ~rst_int & out_event, out_event ? out_count : read_row}),
    .q           ({out_ce, out_we, out_addr})
  );

  clock_gate u_out_ram_gate (
    .clk         (clk),
    .enable      (out_ce),
    .test_enable (scan_en),
    .gated_clock (out_ram_clock)
  );

  // Output SRAMs, lanes 2j and 2j+1 of O1
  sram_256x64 u_out_ram0 (
    .rd_out  (out_row_data[0]),
    .addr_in (out_addr),
    .we_in   (out_we),
    .wd_in   ({8'd0, o1_data[55:0]}),
    .clk     (out_ram_clock),
    .ce_in   (out_ce)
  );

  sram_256x64 u_out_ram1 (
    .rd_out  (out_row_data[1]),
    .addr_in (out_addr),
    .we_in   (out_we),
    .wd_in   ({8'd0, o1_data[111:56]}),
    .clk     (out_ram_clock),
    .ce_in   (out_ce)
  );

  sram_256x64 u_out_ram2 (
    .rd_out  (out_row_data[2]),
    .addr_in (out_addr),
    .we_in   (out_we),
    .wd_in   ({8'd0, o1_data[167:112]}),
    .clk     (out_ram_clock),
    .ce_in   (out_ce)
  );

  sram_256x64 u_out_ram3 (
    .rd_out  (out_row_data[3]),
    .addr_in (out_addr),
    .we_in   (out_we),
    .wd_in   ({8'd0, o1_data[223:168]}),
    .clk     (out_ram_clock),
    .ce_in   (out_ce)
  );

  // Read path, one sample of the row read
  assign in_sample  = in_row_data[24*read_lane +: 24];
  assign out_sample = read_lane[0] ? out_row_data[read_lane[2:1]][55:28] : out_row_data[read_lane[2:1]][27:0];
  assign read_data  = read_output ? {2'd0, out_sample[27:14], 2'd0, out_sample[13:0]}
                                  : {4'd0, in_sample[23:12], 4'd0, in_sample[11:0]};

  // No SRAM sees a read and a write together
  assert property (@(posedge clk) disable iff (rst_int) !(read_start && (busy || in_we || out_we)));

endmodule

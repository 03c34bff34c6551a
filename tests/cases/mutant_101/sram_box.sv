// ---------------------------------------------------------------------------
// sram_box.sv : capture SRAM macro as an empty box
// ---------------------------------------------------------------------------

(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// ============================================================================
// sram_128x64.sv : single-port 128x64 SRAM macro wrapper
// ============================================================================

module sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must never reach the array
  logic chip_enable;

  assign chip_enable = ce & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

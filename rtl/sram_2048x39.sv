// ============================================================================
// sram_2048x39.sv : single-port 2048x39 SRAM macro wrapper
// ============================================================================

module sram_2048x39 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // Scan shift must never reach the array
  logic chip_enable;

  assign chip_enable = ce & ~test_mode;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

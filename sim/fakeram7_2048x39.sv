// ============================================================================
// fakeram7_2048x39.sv : behavioural model of the 2048x39 SRAM macro
// ============================================================================

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];
  logic        write_enable;
  logic        read_enable;

  assign write_enable = ce_in & we_in;
  assign read_enable  = ce_in & ~we_in;

  // Unknown enables corrupt the addressed word or the read data, so that a
  // four-state run does not hide them.
  always_ff @(posedge clk) begin
    case (write_enable)
      1'b1:    memory[addr_in] <= wd_in;
      1'b0:    ;
      default: memory[addr_in] <= 'x;
    endcase
  end

  always_ff @(posedge clk) begin
    case (read_enable)
      1'b1:    rd_out <= memory[addr_in];
      1'b0:    ;
      default: rd_out <= 'x;
    endcase
  end

endmodule

// ============================================================================
// txfa_bank_channel.sv : SRAM pin multiplexers and read capture per stream
// ============================================================================

module txfa_bank_channel (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Buffer roles, 0 for buffer A
  input  logic        fill_buffer,

  // Write port from the scheduler
  input  logic        write_valid,
  input  logic [10:0] write_tone,
  input  logic [38:0] write_word,

  // Read request from the read port
  input  logic        request_valid,
  input  logic        read_valid,
  input  logic [10:0] read_tone,
  input  logic        read_buffer,
  output logic [38:0] read_data,

  // Buffer A SRAM pins
  output logic        sram_a_ce,
  output logic        sram_a_we,
  output logic [10:0] sram_a_addr,
  output logic [38:0] sram_a_wdata,
  input  logic [38:0] sram_a_rdata,

  // Buffer B SRAM pins
  output logic        sram_b_ce,
  output logic        sram_b_we,
  output logic [10:0] sram_b_addr,
  output logic [38:0] sram_b_wdata,
  input  logic [38:0] sram_b_rdata
);

  logic gated_clk;
  logic clock_enable;
  logic read_a;
  logic read_b;
  logic write_a;
  logic write_b;
  logic capture_pending;
  logic capture_live;
  logic capture_select;

  // --------------------------------------------------------------------------
  // Address and write multiplexers
  // --------------------------------------------------------------------------

  // The read buffer is never the fill buffer while a read is live, so the
  // read-first priority below never costs a write.
  assign read_a  = read_valid & ~read_buffer;
  assign read_b  = read_valid &  read_buffer;
  assign write_a = write_valid & ~fill_buffer;
  assign write_b = write_valid &  fill_buffer;

  assign sram_a_ce    = read_a | write_a;
  assign sram_a_we    = write_a & ~read_a;
  assign sram_a_addr  = read_a ? read_tone : write_tone;
  assign sram_a_wdata = write_word;

  assign sram_b_ce    = read_b | write_b;
  assign sram_b_we    = write_b & ~read_b;
  assign sram_b_addr  = read_b ? read_tone : write_tone;
  assign sram_b_wdata = write_word;

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  assign clock_enable = core_reset | request_valid | capture_pending;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      capture_pending <= 1'b0;
      capture_live    <= 1'b0;
      capture_select  <= 1'b0;
    end else begin
      capture_pending <= request_valid;
      capture_live    <= read_valid;
      capture_select  <= read_buffer;
    end
  end

  // A request outside the read window reads no SRAM and captures zeros
  always_ff @(posedge gated_clk) begin
    if (capture_pending) begin
      if (!capture_live) begin
        read_data <= '0;
      end else if (capture_select) begin
        read_data <= sram_b_rdata;
      end else begin
        read_data <= sram_a_rdata;
      end
    end
  end

endmodule

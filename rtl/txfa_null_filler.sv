// ============================================================================
// txfa_null_filler.sv : zero words for tones outside accepted ranges
// ============================================================================

module txfa_null_filler (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Symbol control
  input  logic        symbol_start,
  input  logic        stream_done,
  output logic        passed,

  // Accepted ranges, in ascending order
  input  logic        range_valid,
  output logic        range_ready,
  input  logic [10:0] range_start,
  input  logic [10:0] range_end,

  // Write request
  output logic        fill_valid,
  output logic [10:0] fill_tone,
  input  logic        fill_grant
);

  logic        gated_clk;
  logic        clock_enable;
  logic [11:0] tone;
  logic        hold_valid;
  logic [10:0] hold_start;
  logic [10:0] hold_end;
  logic        at_range;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = core_reset | symbol_start | ~passed | range_valid;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Tone walk
  // --------------------------------------------------------------------------

  // Tone 2048 marks the walk as past the last tone; it is also the idle state.
  assign passed = tone[11];

  // A tone is known to be unallocated once a later range is held or the
  // dispatcher has walked every entry of the stream.
  assign at_range    = hold_valid & (tone[10:0] == hold_start);
  assign fill_valid  = ~passed & ~at_range & (hold_valid | stream_done);
  assign fill_tone   = tone[10:0];
  assign range_ready = ~hold_valid | (at_range & ~passed);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      tone       <= 12'd2048;
      hold_valid <= 1'b0;
    end else begin
      if (symbol_start) begin
        tone <= 12'd0;
      end else if (at_range && !passed) begin
        tone <= {1'b0, hold_end} + 12'd1;
      end else if (fill_valid && fill_grant) begin
        tone <= tone + 12'd1;
      end

      if (range_valid && range_ready) begin
        hold_valid <= 1'b1;
      end else if (at_range && !passed) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (range_valid && range_ready) begin
      hold_start <= range_start;
      hold_end   <= range_end;
    end
  end

endmodule

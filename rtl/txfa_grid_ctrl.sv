// ============================================================================
// txfa_grid_ctrl.sv : buffer roles, fill completion and symbol count
// ============================================================================

module txfa_grid_ctrl #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   fill_enable,

  // Active table
  input  logic                   active_valid,
  input  logic [11:0]            active_symbols,
  output logic                   table_retire,

  // Symbol in fill
  output logic                   symbol_start,
  output logic [11:0]            symbol_index,
  output logic                   symbol_parity,

  // Fill progress
  input  logic [3:0]             filler_passed,
  input  logic [3:0]             stream_done,
  input  logic [3:0]             write_valid,
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0]       lane_bound,
  input  logic [LANES-1:0][1:0]  lane_stream,

  // Buffer roles
  output logic                   fill_buffer,
  output logic                   swap,
  input  logic                   read_release,

  // Status events
  output logic                   symbol_done,
  output logic                   ppdu_done,
  output logic [11:0]            fill_cycles,
  output logic                   fill_cycles_valid
);

  logic              filling;
  logic              full;
  logic              released;
  logic [1:0]        guard;
  logic              start_q;
  logic              complete_q;
  logic [11:0]       ppdu_symbol;
  logic              parity;
  logic [11:0]       fill_count;

  logic [3:0]        stream_busy;
  logic [3:0]        stream_complete;
  logic              start;
  logic              finish;
  logic              last_symbol;
  logic [11:0]       last_index;

  // --------------------------------------------------------------------------
  // Fill completion
  // --------------------------------------------------------------------------

  // A stream is complete when its filler is past tone 2047, its pointer has
  // handed over every entry, no lane bound to it holds work and its write
  // register is empty.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_busy[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_busy[l] && lane_bound[l] && (lane_stream[l] == 2'(s))) begin
          stream_busy[s] = 1'b1;
        end
      end
      stream_complete[s] = filler_passed[s] & stream_done[s] & ~stream_busy[s] & ~write_valid[s];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol sequence
  // --------------------------------------------------------------------------

  assign start  = ~filling & ~full & active_valid & fill_enable & (guard == 2'd0);
  assign finish = filling & complete_q & ~start_q;
  assign swap   = full & released;

  // A symbols field of 0 counts as one symbol
  assign last_index  = (active_symbols == 12'd0) ? 12'd0 : active_symbols - 12'd1;
  assign last_symbol = (ppdu_symbol >= last_index);

  assign table_retire = finish & last_symbol;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      filling     <= 1'b0;
      full        <= 1'b0;
      released    <= 1'b1;
      guard       <= 2'd0;
      start_q     <= 1'b0;
      complete_q  <= 1'b0;
      fill_buffer <= 1'b0;
      ppdu_symbol <= 12'd0;
      parity      <= 1'b0;
    end else begin
      start_q <= start;

      // The fillers are restarted by start_q, so the completion seen in the
      // two cycles around a start is stale.
      complete_q <= ~start & ~start_q & (&stream_complete);

      if (start) begin
        filling <= 1'b1;
      end else if (finish) begin
        filling <= 1'b0;
        full    <= 1'b1;
        parity  <= ~parity;
        if (last_symbol) begin
          ppdu_symbol <= 12'd0;
        end else begin
          ppdu_symbol <= ppdu_symbol + 12'd1;
        end
      end

      if (swap) begin
        full        <= 1'b0;
        released    <= 1'b0;
        fill_buffer <= ~fill_buffer;
      end

      // Keep the next fill's writes well behind the last read of the
      // released buffer.
      if (read_release) begin
        released <= 1'b1;
        guard    <= 2'd3;
      end else if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end
    end
  end

  assign symbol_start  = start_q;
  assign symbol_index  = ppdu_symbol;
  assign symbol_parity = parity;

  // --------------------------------------------------------------------------
  // Fill time
  // --------------------------------------------------------------------------

  // Edges from the one at which the fill starts (start sampled) to the one
  // at which it ends (finish sampled): the count is 1 after the start edge
  // and k in the cycle before the k-th edge after it, saturating at 4,095.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_count <= 12'd0;
    end else if (start) begin
      fill_count <= 12'd1;
    end else if (filling && (fill_count != 12'hfff)) begin
      fill_count <= fill_count + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbol_done       <= 1'b0;
      ppdu_done         <= 1'b0;
      fill_cycles_valid <= 1'b0;
      fill_cycles       <= 12'd0;
    end else begin
      symbol_done       <= finish;
      ppdu_done         <= table_retire;
      fill_cycles_valid <= finish;
      if (finish) begin
        fill_cycles <= fill_count;
      end
    end
  end

endmodule

// ============================================================================
// txfa_lane_sequencer.sv : bit window, tone order and tone issue
// ============================================================================

module txfa_lane_sequencer
  import txfa_pkg::*;
  import txfa_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    stall,

  // Held command
  input  logic                    held_ready,
  output logic                    held_take,
  input  logic                    held_discard,
  input  logic [TONE_BITS-1:0]    held_start,
  input  logic [2:0]              held_ru,
  input  logic [2:0]              held_half_bits,
  input  logic                    held_bpsk,
  input  logic [11:0]             held_gain,
  input  logic [OPERAND_BITS-1:0] held_scale,
  input  logic                    held_parity,
  input  logic                    held_polarity,
  input  logic [5:0]              held_width,
  input  logic [6:0]              held_offset_i,
  input  logic [6:0]              held_offset_q,
  input  logic [3:0]              held_pilot_last,
  input  logic [1:0]              held_pilot_shift,
  input  logic [4:0]              held_distance,
  input  logic [5:0]              held_row_last,
  input  logic [4:0]              held_column_last,

  // Encoder words
  input  logic                    word_valid,
  input  logic [63:0]             word_data,
  input  logic                    word_last,
  output logic                    word_pop,

  // Issued tone
  output logic                    active,
  output logic                    issue_valid,
  output logic                    issue_pilot,
  output logic [5:0]              issue_bits_i,
  output logic [5:0]              issue_bits_q,
  output logic [2:0]              issue_half_bits,
  output logic                    issue_bpsk,
  output logic [PILOTS_MAX-1:0]   issue_skip,
  output logic [INDEX_BITS-1:0]   issue_index,
  output logic [OPERAND_BITS-1:0] issue_operand,
  output logic [TONE_BITS-1:0]    issue_start,
  output logic                    issue_parity
);

  localparam logic [1:0] PHASE_PILOT = 2'd0;
  localparam logic [1:0] PHASE_DATA  = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  // ==========================================================================
  // Active command
  // ==========================================================================

  logic [1:0]              phase;
  logic [TONE_BITS-1:0]    start;
  logic [2:0]              ru;
  logic [5:0]              ru_select;
  logic [2:0]              half_bits;
  logic                    bpsk;
  logic [11:0]             gain;
  logic [OPERAND_BITS-1:0] scale;
  logic                    parity;
  logic                    polarity;
  logic [5:0]              width;
  logic [3:0]              pilot_last;
  logic [1:0]              pilot_shift;
  logic [4:0]              distance;
  logic [5:0]              row_last;
  logic [4:0]              column_last;

  // Tone counters
  logic [3:0]              pilot_index;
  logic [5:0]              row;
  logic [4:0]              column;
  logic [INDEX_BITS-1:0]   subcarrier;

  // Bit window
  logic [63:0]             slot_data [2];
  logic [1:0]              slot_valid;
  logic                    chunk_end;
  logic [6:0]              bit_pointer;
  logic [6:0]              pointer_i;
  logic [6:0]              pointer_q;

  // ==========================================================================
  // Window readiness
  // ==========================================================================

  logic [6:0] span;
  logic       crosses;
  logic       needs_next;
  logic       head;
  logic       head_ready;
  logic       next_ready;
  logic       window_ready;

  assign span         = {1'b0, bit_pointer[5:0]} + {1'b0, width};
  assign crosses      = span[6];
  assign needs_next   = span[6] & (span[5:0] != 6'd0);
  assign head         = bit_pointer[6];
  assign head_ready   = slot_valid[head] | chunk_end;
  assign next_ready   = slot_valid[~head] | chunk_end;
  assign window_ready = head_ready & (~needs_next | next_ready);

  // ==========================================================================
  // Issue and completion
  // ==========================================================================

  logic pilot_done;
  logic data_done;
  logic issue_data;
  logic loading;
  logic load;
  logic drain_pop;
  logic chunk_done;
  logic finish;

  logic [1:0] slot_free;
  logic [1:0] slot_kept;
  logic       head_next;
  logic       load_slot;

  assign pilot_done  = (pilot_index == pilot_last);
  assign data_done   = (row == row_last) & (column == column_last);
  assign issue_pilot = active & (phase == PHASE_PILOT) & ~stall;
  assign issue_data  = active & (phase == PHASE_DATA) & window_ready & ~stall;
  assign issue_valid = issue_pilot | issue_data;

  // A word leaves the window once the pointer passes its end
  assign slot_free    = (issue_data & crosses) ? (head ? 2'b10 : 2'b01) : 2'b00;
  assign slot_kept    = slot_valid & ~slot_free;
  assign head_next    = head ^ (issue_data & crosses);
  assign load_slot    = slot_kept[head_next] ? ~head_next : head_next;

  assign loading    = active & (phase != PHASE_DRAIN) & ~chunk_end;
  assign load       = loading & word_valid & ~(slot_kept[0] & slot_kept[1]);
  assign drain_pop  = active & (phase == PHASE_DRAIN) & word_valid;
  assign word_pop   = load | drain_pop;
  assign chunk_done = chunk_end | (load & word_last);
  assign finish     = (issue_data & data_done & chunk_done) | (drain_pop & word_last);
  assign held_take  = held_ready & (~active | finish);

  // ==========================================================================
  // Command and counter state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      phase  <= PHASE_PILOT;
    end else if (held_take) begin
      active <= 1'b1;
      phase  <= held_discard ? PHASE_DRAIN : PHASE_PILOT;
    end else if (finish) begin
      active <= 1'b0;
    end else if (issue_pilot & pilot_done) begin
      phase <= PHASE_DATA;
    end else if (issue_data & data_done) begin
      phase <= PHASE_DRAIN;
    end
  end

  // Active command. It and the tone counters and bit pointers below stay on
  // the lane's gated clock with no gate of their own: a gate on the free
  // clock would need the lane gate's enable to clock them only where that
  // gate does, from any state (specification, section 4.1).
  always_ff @(posedge clk) begin
    if (held_take) begin
      start       <= held_start;
      ru          <= held_ru;
      ru_select   <= 6'b000001 << held_ru;
      half_bits   <= held_half_bits;
      bpsk        <= held_bpsk;
      gain        <= held_gain;
      scale       <= held_scale;
      parity      <= held_parity;
      polarity    <= held_polarity;
      width       <= held_width;
      pilot_last  <= held_pilot_last;
      pilot_shift <= held_pilot_shift;
      distance    <= held_distance;
      row_last    <= held_row_last;
      column_last <= held_column_last;
    end
  end

  // Tone mapper t = D * row + column, with the row counted first
  always_ff @(posedge clk) begin
    if (held_take) begin
      pilot_index <= 4'd0;
      row         <= 6'd0;
      column      <= 5'd0;
      subcarrier  <= '0;
    end else begin
      if (issue_pilot) begin
        pilot_index <= pilot_index + 4'd1;
      end
      if (issue_data) begin
        if (row == row_last) begin
          row        <= 6'd0;
          column     <= column + 5'd1;
          subcarrier <= INDEX_BITS'(column) + INDEX_BITS'(1);
        end else begin
          row        <= row + 6'd1;
          subcarrier <= subcarrier + INDEX_BITS'(distance);
        end
      end
    end
  end

  // ==========================================================================
  // Bit window
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= 2'b00;
      chunk_end  <= 1'b0;
    end else if (held_take | finish) begin
      slot_valid <= 2'b00;
      chunk_end  <= 1'b0;
    end else begin
      slot_valid <= slot_kept;
      if (load) begin
        slot_valid[load_slot] <= 1'b1;
      end
      if (load & word_last) begin
        chunk_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_take) begin
      bit_pointer <= 7'd0;
      pointer_i   <= held_offset_i;
      pointer_q   <= held_offset_q;
    end else if (issue_data) begin
      bit_pointer <= bit_pointer + {1'b0, width};
      pointer_i   <= pointer_i + {1'b0, width};
      pointer_q   <= pointer_q + {1'b0, width};
    end
  end

  // Each slot behind its own gate
  for (genvar w = 0; w < 2; w++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [63:0] data;

    assign slot_load = load & (load_slot == 1'(w));

    clk_gate u_clk_gate (
      .clk         (core_clk),
      .enable      (core_reset | slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        data <= word_data;
      end
    end

    assign slot_data[w] = data;
  end

  // Bits past the end of a chunk read as zero, so masking by slot valid pads the chunk
  logic [127:0] window_bits;
  logic [133:0] window_wrapped;
  logic [5:0]   bits_i;
  logic [5:0]   bits_q;

  assign window_bits    = {slot_data[1] & {64{slot_valid[1]}}, slot_data[0] & {64{slot_valid[0]}}};
  assign window_wrapped = {window_bits[5:0], window_bits};
  assign bits_i         = window_wrapped[{1'b0, pointer_i} +: 6];
  assign bits_q         = window_wrapped[{1'b0, pointer_q} +: 6];

  // ==========================================================================
  // Issue values
  // ==========================================================================

  logic pilot_negative;

  assign pilot_negative  = polarity ^ (pilot_index[1:0] == 2'd3);
  assign issue_bits_i    = issue_pilot ? {5'd0, ~pilot_negative} : bits_i;
  assign issue_bits_q    = bits_q;
  assign issue_half_bits = issue_pilot ? 3'd1 : half_bits;
  assign issue_bpsk      = issue_pilot | bpsk;
  assign issue_index     = issue_pilot ? pilot_place(ru, pilot_index, pilot_shift) : subcarrier;
  assign issue_operand   = issue_pilot ? {gain, 15'd0} : scale;
  assign issue_start     = start;
  assign issue_parity    = parity;

  // Skip flags against the thresholds of the one-hot RU size, ignored for
  // pilots; a shifted pilot is skipped one data subcarrier later
  logic [INDEX_BITS-1:0] threshold [PILOTS_MAX];
  logic                  shifted   [PILOTS_MAX];

  always_comb begin
    for (int m = 0; m < PILOTS_MAX; m++) begin
      threshold[m] = '0;
      for (int r = 0; r < 6; r++) begin
        threshold[m] = threshold[m] | ({INDEX_BITS{ru_select[r]}} & pilot_threshold(3'(r), m));
      end
      shifted[m]    = (m == 0) ? pilot_shift[0] : pilot_shift[1];
      issue_skip[m] = shifted[m] ? (subcarrier > threshold[m]) : (subcarrier >= threshold[m]);
    end
  end

endmodule

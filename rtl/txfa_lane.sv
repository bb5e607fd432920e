// ============================================================================
// txfa_lane.sv : user lane, coded bits to scaled grid words
// ============================================================================

module txfa_lane
  import txfa_pkg::*;
  import txfa_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 enc_valid,
  output logic                 enc_ready,
  input  logic [63:0]          enc_data,
  input  logic                 enc_last,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  lane_cmd_t            cmd,
  input  logic [11:0]          symbol_index,
  input  logic                 symbol_parity,
  output logic                 queue_valid,
  output logic [10:0]          queue_tone,
  output logic [38:0]          queue_word,
  input  logic                 queue_pop,
  output logic                 busy
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic lane_clk;
  logic gate_enable;

  // Every state change follows a command, an encoder word or work that busy
  // already shows, and the gate stays open through reset. The stages' data
  // registers have gates of their own, fed from the core clock beside this
  // one, but for the sequencer's command and tone gates, which sit below it.
  assign gate_enable = core_reset | cmd_valid | enc_valid | busy;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Encoder input
  // ==========================================================================

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_pop;

  txfa_lane_input u_input (
    .clk        (lane_clk),
    .core_clk   (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enc_valid  (enc_valid),
    .enc_ready  (enc_ready),
    .enc_data   (enc_data),
    .enc_last   (enc_last),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_pop   (word_pop)
  );

  // ==========================================================================
  // Command
  // ==========================================================================

  logic                    held_valid;
  logic                    held_ready;
  logic                    held_take;
  logic                    held_discard;
  logic [TONE_BITS-1:0]    held_start;
  logic [2:0]              held_ru;
  logic [2:0]              held_half_bits;
  logic                    held_bpsk;
  logic [11:0]             held_gain;
  logic [OPERAND_BITS-1:0] held_scale;
  logic                    held_parity;
  logic                    held_polarity;
  logic [5:0]              held_width;
  logic [6:0]              held_offset_i;
  logic [6:0]              held_offset_q;
  logic [3:0]              held_pilot_last;
  logic [1:0]              held_pilot_shift;
  logic [4:0]              held_distance;
  logic [5:0]              held_row_last;
  logic [4:0]              held_column_last;

  txfa_lane_command u_command (
    .clk              (lane_clk),
    .core_clk         (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd              (cmd),
    .symbol_index     (symbol_index),
    .symbol_parity    (symbol_parity),
    .held_valid       (held_valid),
    .held_ready       (held_ready),
    .held_take        (held_take),
    .held_discard     (held_discard),
    .held_start       (held_start),
    .held_ru          (held_ru),
    .held_half_bits   (held_half_bits),
    .held_bpsk        (held_bpsk),
    .held_gain        (held_gain),
    .held_scale       (held_scale),
    .held_parity      (held_parity),
    .held_polarity    (held_polarity),
    .held_width       (held_width),
    .held_offset_i    (held_offset_i),
    .held_offset_q    (held_offset_q),
    .held_pilot_last  (held_pilot_last),
    .held_pilot_shift (held_pilot_shift),
    .held_distance    (held_distance),
    .held_row_last    (held_row_last),
    .held_column_last (held_column_last)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                    stall;
  logic                    active;
  logic                    issue_valid;
  logic                    issue_pilot;
  logic [5:0]              issue_bits_i;
  logic [5:0]              issue_bits_q;
  logic [2:0]              issue_half_bits;
  logic                    issue_bpsk;
  logic [PILOTS_MAX-1:0]   issue_skip;
  logic [INDEX_BITS-1:0]   issue_index;
  logic [OPERAND_BITS-1:0] issue_operand;
  logic [TONE_BITS-1:0]    issue_start;
  logic                    issue_parity;

  txfa_lane_sequencer u_sequencer (
    .clk              (lane_clk),
    .core_clk         (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .stall            (stall),
    .held_ready       (held_ready),
    .held_take        (held_take),
    .held_discard     (held_discard),
    .held_start       (held_start),
    .held_ru          (held_ru),
    .held_half_bits   (held_half_bits),
    .held_bpsk        (held_bpsk),
    .held_gain        (held_gain),
    .held_scale       (held_scale),
    .held_parity      (held_parity),
    .held_polarity    (held_polarity),
    .held_width       (held_width),
    .held_offset_i    (held_offset_i),
    .held_offset_q    (held_offset_q),
    .held_pilot_last  (held_pilot_last),
    .held_pilot_shift (held_pilot_shift),
    .held_distance    (held_distance),
    .held_row_last    (held_row_last),
    .held_column_last (held_column_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_pop         (word_pop),
    .active           (active),
    .issue_valid      (issue_valid),
    .issue_pilot      (issue_pilot),
    .issue_bits_i     (issue_bits_i),
    .issue_bits_q     (issue_bits_q),
    .issue_half_bits  (issue_half_bits),
    .issue_bpsk       (issue_bpsk),
    .issue_skip       (issue_skip),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_start      (issue_start),
    .issue_parity     (issue_parity)
  );

  // ==========================================================================
  // Mapper
  // ==========================================================================

  logic                    issued_valid;
  logic                    mapped_valid;
  logic                    mapped_pilot;
  logic [LEVEL_BITS-1:0]   mapped_level_i;
  logic [LEVEL_BITS-1:0]   mapped_level_q;
  logic [INDEX_BITS-1:0]   mapped_position;
  logic [OPERAND_BITS-1:0] mapped_operand;
  logic [TONE_BITS-1:0]    mapped_start;
  logic                    mapped_parity;

  txfa_lane_mapper u_mapper (
    .clk             (lane_clk),
    .core_clk        (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .issue_valid     (issue_valid),
    .issue_pilot     (issue_pilot),
    .issue_bits_i    (issue_bits_i),
    .issue_bits_q    (issue_bits_q),
    .issue_half_bits (issue_half_bits),
    .issue_bpsk      (issue_bpsk),
    .issue_skip      (issue_skip),
    .issue_index     (issue_index),
    .issue_operand   (issue_operand),
    .issue_start     (issue_start),
    .issue_parity    (issue_parity),
    .issued_valid    (issued_valid),
    .mapped_valid    (mapped_valid),
    .mapped_pilot    (mapped_pilot),
    .mapped_level_i  (mapped_level_i),
    .mapped_level_q  (mapped_level_q),
    .mapped_position (mapped_position),
    .mapped_operand  (mapped_operand),
    .mapped_start    (mapped_start),
    .mapped_parity   (mapped_parity)
  );

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic                 partial_valid;
  logic                 scaled_valid;
  logic [TONE_BITS-1:0] scaled_tone;
  logic [WORD_BITS-1:0] scaled_word;

  txfa_lane_scale u_scale (
    .clk             (lane_clk),
    .core_clk        (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .mapped_valid    (mapped_valid),
    .mapped_pilot    (mapped_pilot),
    .mapped_level_i  (mapped_level_i),
    .mapped_level_q  (mapped_level_q),
    .mapped_position (mapped_position),
    .mapped_operand  (mapped_operand),
    .mapped_start    (mapped_start),
    .mapped_parity   (mapped_parity),
    .partial_valid   (partial_valid),
    .scaled_valid    (scaled_valid),
    .scaled_tone     (scaled_tone),
    .scaled_word     (scaled_word)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The pipeline holds while the queue was full at the start of the cycle,
  // which keeps a late pop off the stall fan-out.
  logic queue_full;

  assign stall = queue_full & scaled_valid;

  txfa_lane_queue u_queue (
    .clk         (lane_clk),
    .core_clk    (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write       (scaled_valid & ~queue_full),
    .write_tone  (scaled_tone),
    .write_word  (scaled_word),
    .full        (queue_full),
    .queue_valid (queue_valid),
    .queue_tone  (queue_tone),
    .queue_word  (queue_word),
    .queue_pop   (queue_pop)
  );

  assign busy = held_valid | active | issued_valid | mapped_valid | partial_valid | scaled_valid | queue_valid;

endmodule

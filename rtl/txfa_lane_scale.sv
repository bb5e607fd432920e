// ============================================================================
// txfa_lane_scale.sv : gain multiply, rounding and saturation
// ============================================================================

module txfa_lane_scale
  import txfa_pkg::*;
  import txfa_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    stall,

  // Mapped tone
  input  logic                    mapped_valid,
  input  logic                    mapped_pilot,
  input  logic [LEVEL_BITS-1:0]   mapped_level_i,
  input  logic [LEVEL_BITS-1:0]   mapped_level_q,
  input  logic [INDEX_BITS-1:0]   mapped_position,
  input  logic [OPERAND_BITS-1:0] mapped_operand,
  input  logic [TONE_BITS-1:0]    mapped_start,
  input  logic                    mapped_parity,

  // Grid word
  output logic                    partial_valid,
  output logic                    scaled_valid,
  output logic [TONE_BITS-1:0]    scaled_tone,
  output logic [WORD_BITS-1:0]    scaled_word
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The operand is K * gain, so v * operand is v * K * gain. The level is split
  // into a signed high part and an unsigned low part, v = 8 * high + low, and
  // the two products are added in the next stage. Every sum is taken modulo
  // 2^29, which holds the result exactly.
  localparam int HIGH_BITS = PRODUCT_BITS - 3;

  logic [PRODUCT_BITS-1:0] low_i;
  logic [PRODUCT_BITS-1:0] low_q;
  logic [HIGH_BITS-1:0]    high_i;
  logic [HIGH_BITS-1:0]    high_q;

  assign low_i  = {{(PRODUCT_BITS-3){1'b0}}, mapped_level_i[2:0]} * PRODUCT_BITS'(mapped_operand);
  assign low_q  = {{(PRODUCT_BITS-3){1'b0}}, mapped_level_q[2:0]} * PRODUCT_BITS'(mapped_operand);
  assign high_i = {{(HIGH_BITS-4){mapped_level_i[6]}}, mapped_level_i[6:3]} * mapped_operand[HIGH_BITS-1:0];
  assign high_q = {{(HIGH_BITS-4){mapped_level_q[6]}}, mapped_level_q[6:3]} * mapped_operand[HIGH_BITS-1:0];

  logic                    partial_pilot;
  logic [PRODUCT_BITS-1:0] partial_low_i;
  logic [PRODUCT_BITS-1:0] partial_low_q;
  logic [HIGH_BITS-1:0]    partial_high_i;
  logic [HIGH_BITS-1:0]    partial_high_q;
  logic [TONE_BITS-1:0]    partial_tone;
  logic                    partial_parity;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      partial_valid <= 1'b0;
    end else if (~stall) begin
      partial_valid <= mapped_valid;
    end
  end

  logic partial_load;
  logic partial_clk;

  assign partial_load = ~stall & mapped_valid;

  clk_gate u_partial_gate (
    .clk         (core_clk),
    .enable      (core_reset | partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (partial_load) begin
      partial_pilot  <= mapped_pilot;
      partial_low_i  <= low_i;
      partial_low_q  <= low_q;
      partial_high_i <= high_i;
      partial_high_q <= high_q;
      partial_tone   <= mapped_start + TONE_BITS'(mapped_position);
      partial_parity <= mapped_parity;
    end
  end

  // ==========================================================================
  // Sum and round
  // ==========================================================================

  localparam int ROUNDED_BITS = PRODUCT_BITS - 10;

  // Adding 512 before the shift rounds half up
  logic [PRODUCT_BITS-1:0] sum_i;
  logic [PRODUCT_BITS-1:0] sum_q;

  assign sum_i = {partial_high_i, 3'd0} + partial_low_i + PRODUCT_BITS'(512);
  assign sum_q = {partial_high_q, 3'd0} + partial_low_q + PRODUCT_BITS'(512);

  logic                    valid;
  logic                    pilot;
  logic [ROUNDED_BITS-1:0] rounded_i;
  logic [ROUNDED_BITS-1:0] rounded_q;
  logic [TONE_BITS-1:0]    tone;
  logic                    parity;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
    end else if (~stall) begin
      valid <= partial_valid;
    end
  end

  logic rounded_load;
  logic rounded_clk;

  assign rounded_load = ~stall & partial_valid;

  clk_gate u_rounded_gate (
    .clk         (core_clk),
    .enable      (core_reset | rounded_load),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    if (rounded_load) begin
      pilot     <= partial_pilot;
      rounded_i <= sum_i[PRODUCT_BITS-1:10];
      rounded_q <= sum_q[PRODUCT_BITS-1:10];
      tone      <= partial_tone;
      parity    <= partial_parity;
    end
  end

  // ==========================================================================
  // Saturate
  // ==========================================================================

  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic [ROUNDED_BITS-1:0] rounded);
    if (rounded[ROUNDED_BITS-1:SAMPLE_BITS-1] == '0 || rounded[ROUNDED_BITS-1:SAMPLE_BITS-1] == '1) begin
      return rounded[SAMPLE_BITS-1:0];
    end
    return rounded[ROUNDED_BITS-1] ? {1'b1, {(SAMPLE_BITS-1){1'b0}}} : {1'b0, {(SAMPLE_BITS-1){1'b1}}};
  endfunction

  logic [1:0] tone_class;

  assign tone_class   = pilot ? CLASS_PILOT : CLASS_DATA;
  assign scaled_valid = valid;
  assign scaled_tone  = tone;
  assign scaled_word  = {parity, tone_class, saturate(rounded_q), saturate(rounded_i)};

endmodule

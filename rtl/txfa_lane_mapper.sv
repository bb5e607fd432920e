// ============================================================================
// txfa_lane_mapper.sv : constellation levels and pilot skip
// ============================================================================

module txfa_lane_mapper
  import txfa_pkg::*;
  import txfa_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    stall,

  // Issued tone
  input  logic                    issue_valid,
  input  logic                    issue_pilot,
  input  logic [5:0]              issue_bits_i,
  input  logic [5:0]              issue_bits_q,
  input  logic [2:0]              issue_half_bits,
  input  logic                    issue_bpsk,
  input  logic [PILOTS_MAX-1:0]   issue_skip,
  input  logic [INDEX_BITS-1:0]   issue_index,
  input  logic [OPERAND_BITS-1:0] issue_operand,
  input  logic [TONE_BITS-1:0]    issue_start,
  input  logic                    issue_parity,

  // Mapped tone
  output logic                    issued_valid,
  output logic                    mapped_valid,
  output logic                    mapped_pilot,
  output logic [LEVEL_BITS-1:0]   mapped_level_i,
  output logic [LEVEL_BITS-1:0]   mapped_level_q,
  output logic [INDEX_BITS-1:0]   mapped_position,
  output logic [OPERAND_BITS-1:0] mapped_operand,
  output logic [TONE_BITS-1:0]    mapped_start,
  output logic                    mapped_parity
);

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic                    valid;
  logic                    pilot;
  logic [5:0]              bits_i;
  logic [5:0]              bits_q;
  logic [2:0]              half_bits;
  logic                    bpsk;
  logic [PILOTS_MAX-1:0]   skip;
  logic [INDEX_BITS-1:0]   index;
  logic [OPERAND_BITS-1:0] operand;
  logic [TONE_BITS-1:0]    start;
  logic                    parity;

  assign issued_valid = valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
    end else if (~stall) begin
      valid <= issue_valid;
    end
  end

  logic issue_load;
  logic issue_clk;

  assign issue_load = ~stall & issue_valid;

  clk_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (core_reset | issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (issue_load) begin
      pilot     <= issue_pilot;
      bits_i    <= issue_bits_i;
      bits_q    <= issue_bits_q;
      half_bits <= issue_half_bits;
      bpsk      <= issue_bpsk;
      skip      <= issue_skip;
      index     <= issue_index;
      operand   <= issue_operand;
      start     <= issue_start;
      parity    <= issue_parity;
    end
  end

  // ==========================================================================
  // Gray demapping
  // ==========================================================================

  // The first bit is the Gray MSB. With x the running XOR of the bits, the
  // level 2n - (2^m - 1) is {~x[0], x[1], ..., x[m-1], 1} in two's complement.
  function automatic logic [LEVEL_BITS-1:0] level(input logic [5:0] bits,
                                                  input logic [2:0] width);
    logic [5:0] running;
    running[0] = bits[0];
    for (int i = 1; i < 6; i++) begin
      running[i] = running[i-1] ^ bits[i];
    end
    level = '0;
    for (int w = 1; w <= 6; w++) begin
      if (int'(width) == w) begin
        level    = {LEVEL_BITS{~running[0]}};
        level[0] = 1'b1;
        for (int j = 1; j < w; j++) begin
          level[j] = running[w - j];
        end
      end
    end
  endfunction

  logic [LEVEL_BITS-1:0] level_i;
  logic [LEVEL_BITS-1:0] level_q;

  assign level_i = level(bits_i, half_bits);
  assign level_q = bpsk ? '0 : level(bits_q, half_bits);

  // ==========================================================================
  // Pilot skip
  // ==========================================================================

  // Pilots that lie before the data subcarrier
  logic [4:0]            skipped;
  logic [INDEX_BITS-1:0] position;

  always_comb begin
    skipped = 5'd0;
    for (int m = 0; m < PILOTS_MAX; m++) begin
      skipped = skipped + {4'd0, skip[m]};
    end
  end

  assign position = pilot ? index : index + INDEX_BITS'(skipped);

  // ==========================================================================
  // Mapped register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mapped_valid <= 1'b0;
    end else if (~stall) begin
      mapped_valid <= valid;
    end
  end

  logic mapped_load;
  logic mapped_clk;

  assign mapped_load = ~stall & valid;

  clk_gate u_mapped_gate (
    .clk         (core_clk),
    .enable      (core_reset | mapped_load),
    .test_enable (scan_en),
    .gated_clk   (mapped_clk)
  );

  always_ff @(posedge mapped_clk) begin
    if (mapped_load) begin
      mapped_pilot    <= pilot;
      mapped_level_i  <= level_i;
      mapped_level_q  <= level_q;
      mapped_position <= position;
      mapped_operand  <= operand;
      mapped_start    <= start;
      mapped_parity   <= parity;
    end
  end

endmodule

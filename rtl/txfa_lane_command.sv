// ============================================================================
// txfa_lane_command.sv : held lane command and its decoded constants
// ============================================================================

module txfa_lane_command
  import txfa_pkg::*;
  import txfa_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  lane_cmd_t               cmd,
  input  logic [11:0]             symbol_index,
  input  logic                    symbol_parity,
  output logic                    held_valid,
  output logic                    held_ready,
  input  logic                    held_take,
  output logic                    held_discard,
  output logic [TONE_BITS-1:0]    held_start,
  output logic [2:0]              held_ru,
  output logic [2:0]              held_half_bits,
  output logic                    held_bpsk,
  output logic [11:0]             held_gain,
  output logic [OPERAND_BITS-1:0] held_scale,
  output logic                    held_parity,
  output logic                    held_polarity,
  output logic [5:0]              held_width,
  output logic [6:0]              held_offset_i,
  output logic [6:0]              held_offset_q,
  output logic [3:0]              held_pilot_last,
  output logic [1:0]              held_pilot_shift,
  output logic [4:0]              held_distance,
  output logic [5:0]              held_row_last,
  output logic [4:0]              held_column_last
);

  lane_cmd_t   command;
  logic [11:0] symbol;
  logic        ready_register;
  logic        accept;

  // Pilot polarity index (n + 4) mod 127
  logic [12:0] symbol_offset;
  logic [7:0]  folded;
  logic [6:0]  polarity_index;

  assign symbol_offset  = {1'b0, symbol} + 13'd4;
  assign folded         = {2'b00, symbol_offset[12:7]} + {1'b0, symbol_offset[6:0]};
  assign polarity_index = (folded >= 8'd127) ? 7'(folded - 8'd127) : folded[6:0];

  // Hold register
  assign accept    = cmd_valid & cmd_ready;
  assign cmd_ready = ready_register & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid     <= 1'b0;
      held_ready     <= 1'b0;
      ready_register <= 1'b1;
    end else if (accept) begin
      held_valid     <= 1'b1;
      ready_register <= 1'b0;
    end else if (held_take) begin
      held_valid     <= 1'b0;
      held_ready     <= 1'b0;
      ready_register <= 1'b1;
    end else if (held_valid) begin
      held_ready     <= 1'b1;
    end
  end

  // Command clock gate
  logic product_step;
  logic command_clk;

  assign product_step = held_valid & ~held_ready;

  clk_gate u_clk_gate (
    .clk         (core_clk),
    .enable      (core_reset | accept | product_step),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (accept) begin
      command     <= cmd;
      held_parity <= symbol_parity;
      symbol      <= symbol_index;
    end
  end

  // The scale product and the pilot polarity take the cycle after the accept
  always_ff @(posedge command_clk) begin
    if (product_step) begin
      held_scale    <= {11'd0, normalisation(command.modulation)} * {15'd0, command.gain};
      held_polarity <= PILOT_POLARITY[polarity_index];
    end
  end

  // Decoded constants
  logic [2:0] stream_count;
  logic [2:0] stream_index;

  assign stream_count = command.nss;
  assign stream_index = {1'b0, command.iss};

  assign held_discard     = command.discard;
  assign held_start       = command.start;
  assign held_ru          = command.ru;
  assign held_gain        = command.gain;
  assign held_half_bits   = bits_per_half(command.modulation);
  assign held_bpsk        = (command.modulation == MOD_BPSK);
  assign held_width       = {3'd0, stream_count} * {2'd0, tone_bits(command.modulation)};
  assign held_offset_i    = {4'd0, stream_index} * {4'd0, held_half_bits};
  assign held_offset_q    = ({4'd0, stream_count} + {4'd0, stream_index}) * {4'd0, held_half_bits};
  assign held_pilot_last  = 4'(pilot_count(command.ru) - 5'd1);
  assign held_pilot_shift = command.pilot_shift;
  assign held_distance    = mapper_distance(command.ru);
  assign held_row_last    = mapper_row(command.ru) - 6'd1;
  assign held_column_last = mapper_distance(command.ru) - 5'd1;

endmodule

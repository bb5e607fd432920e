// ============================================================================
// scan_gate_watch.sv : counts the pulses of one clock gate by phase
// ============================================================================

module scan_gate_watch (
  input logic clock,
  input logic gated_clock
);

  import scan_watch_pkg::*;

  // Edges of the reset synchronizer's output that each gate must pass
  localparam int RESET_EDGES = 3;

  int  before_pulses = 0;
  int  reset_pulses  = 0;
  bit  done          = 0;

  initial gates++;

  always @(posedge gated_clock) begin
    if (phase == PHASE_BEFORE) before_pulses++;
    if (phase == PHASE_RESET)  reset_pulses++;
  end

  always @(posedge clock) begin
    if (phase == PHASE_TALLY && !done) begin
      done = 1;
      tallied++;
      if (reset_pulses < fewest_pulses) fewest_pulses = reset_pulses;
      if (before_pulses != 0) begin
        open_before++;
        if (first_open == "") first_open = $sformatf("%m");
      end
      if (reset_pulses < RESET_EDGES) begin
        short_in_reset++;
        if (first_short == "") first_short = $sformatf("%m");
      end
    end
  end

endmodule

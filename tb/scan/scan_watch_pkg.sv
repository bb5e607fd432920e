// ============================================================================
// scan_watch_pkg.sv : clock-gate tallies of the scan shift testbench
// ============================================================================

package scan_watch_pkg;

  typedef enum int {
    PHASE_SHIFT,
    PHASE_BEFORE,
    PHASE_RESET,
    PHASE_AFTER,
    PHASE_TALLY
  } phase_t;

  phase_t phase = PHASE_SHIFT;

  int    gates           = 0;
  int    tallied         = 0;
  int    open_before     = 0;
  int    short_in_reset  = 0;
  int    fewest_pulses   = 1 << 30;
  string first_open      = "";
  string first_short     = "";

endpackage

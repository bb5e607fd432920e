// ============================================================================
// scan_shift_tb.sv : scan shift and post-shift reset of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;
  import scan_watch_pkg::*;

  localparam int    EXTRA       = 40;
  localparam int    STEPS       = MAX_LENGTH + EXTRA;
  localparam int    SYNC_STAGES = 2;
  localparam int    RESET_HOLD  = 3;
  localparam real   HALF_PERIOD = 5.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                 clk            = 1'b0;
  logic                 ring_clk       = 1'b0;
  logic                 rst_n          = 1'b1;
  logic                 ring_rst_n     = 1'b1;
  logic                 scan_en        = 1'b1;
  logic                 test_mode      = 1'b1;
  logic [CHAINS-1:0]    scan_in        = '0;
  logic [CHAINS-1:0]    scan_out;
  logic [LANES-1:0]     enc_valid      = '0;
  logic [LANES-1:0]     enc_ready;
  logic [64*LANES-1:0]  enc_data       = '0;
  logic [LANES-1:0]     enc_last       = '0;
  logic                 desc_valid     = 1'b0;
  logic                 desc_ready;
  logic [63:0]          desc_data      = '0;
  logic                 desc_last      = 1'b0;
  logic                 ring_in_valid  = 1'b0;
  logic [47:0]          ring_in_data   = '0;
  logic                 ring_out_valid;
  logic [47:0]          ring_out_data;
  logic                 map_req_valid  = 1'b0;
  logic [10:0]          map_req_tone   = '0;
  logic                 map_req_last   = 1'b0;
  logic                 map_rsp_valid;
  logic [155:0]         map_rsp_data;
  logic                 map_sym_ready;

  txfa dut (.*);

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // Inputs change in the low phase, outputs are read after the rising edge.
  // Both clocks run together in shift, as in the shift mode.
  task automatic cycle();
    #(HALF_PERIOD);
    clk      = 1'b1;
    ring_clk = 1'b1;
    #(HALF_PERIOD);
    clk      = 1'b0;
    ring_clk = 1'b0;
  endtask

  int failures = 0;

  // ==========================================================================
  // Shift patterns
  // ==========================================================================

  function automatic bit pattern_bit(string name, int chain, int step);
    case (name)
      "walking_one": return step == 5 + chain % 3;
      "alternating": return step[0] ^ chain[0];
      default:       return 1'b0;
    endcase
  endfunction

  // The output after edge e carries the input applied before edge e - LENGTH
  // + 1, inverted once for each inversion along the chain.
  task automatic shift_pattern(string name);
    int mismatches [CHAINS];
    int first_step [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_step[chain] = -1;
    end

    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(name, chain, step);
      #(HALF_PERIOD);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = step + 1 - LENGTH[chain];
        if (source >= 0 && scan_out[chain] !== (pattern_bit(name, chain, source) ^ INVERT[chain])) begin
          mismatches[chain]++;
          if (first_step[chain] < 0) first_step[chain] = step;
        end
      end
      #(HALF_PERIOD - 1.0);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failures++;
        $display("scan_shift: %s chain %0d (%0d flops): %0d wrong bits, first at shift %0d",
                 name, chain, LENGTH[chain], mismatches[chain], first_step[chain]);
      end
    end
    $display("scan_shift: %s through %0d chains, %0d shifts", name, CHAINS, STEPS);
  endtask

  // ==========================================================================
  // Reset after shift
  // ==========================================================================

  // The preload holds every clock-gate enable low with the reset
  // synchronizers released. The gates must stay shut until the synchronized
  // reset asserts, then pass every edge while it is asserted.
  task automatic reset_after_shift();
    for (int step = 0; step < MAX_LENGTH; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = PRELOAD[chain][step];
      cycle();
    end

    #(1.0);
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    phase      = PHASE_BEFORE;
    repeat (SYNC_STAGES) cycle();

    phase = PHASE_RESET;
    repeat (RESET_HOLD - SYNC_STAGES) cycle();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SYNC_STAGES) cycle();

    phase = PHASE_AFTER;
    repeat (4) cycle();
    phase = PHASE_TALLY;
    repeat (2) cycle();

    $display("scan_shift: reset after shift, %0d flops preloaded with 1, %0d clock gates, %0d open before reset, %0d short of %0d pulses in reset (fewest %0d)",
             PRELOAD_ONES, gates, open_before, short_in_reset, RESET_HOLD, fewest_pulses);
    if (tallied != gates) begin
      failures++;
      $display("scan_shift: %0d of %0d clock gates tallied", tallied, gates);
    end
    if (gates == 0) begin
      failures++;
      $display("scan_shift: no clock gate found");
    end
    if (open_before != 0) begin
      failures++;
      $display("scan_shift: %0d clock gates open before the reset arrived, such as %s", open_before, first_open);
    end
    if (short_in_reset != 0) begin
      failures++;
      $display("scan_shift: %0d clock gates closed during reset, such as %s", short_in_reset, first_short);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (2) cycle();
    shift_pattern("walking_one");
    shift_pattern("alternating");
    reset_after_shift();
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d faults", failures);
    $finish;
  end

  initial begin
    #(HALF_PERIOD * 2 * (3 * STEPS + 100));
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule

// ============================================================================
// reset_x_tb.sv : four-state reset from unknown state and gate enables
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int  LANES        = 8;
  localparam int  CHAINS       = 28;
  localparam real CORE_HALF    = 0.481;
  localparam real RING_HALF    = 5.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  SYNC_STAGES  = 2;
  localparam int  CORE_CHECKS  = 200;
  localparam int  RING_CHECKS  = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                 clk            = 1'b0;
  logic                 ring_clk       = 1'b0;
  logic                 rst_n          = 1'b0;
  logic                 ring_rst_n     = 1'b0;
  logic                 scan_en        = 1'b0;
  logic                 test_mode      = 1'b0;
  logic [CHAINS-1:0]    scan_in        = 'x;
  logic [CHAINS-1:0]    scan_out;
  logic [LANES-1:0]     enc_valid      = '0;
  logic [LANES-1:0]     enc_ready;
  logic [64*LANES-1:0]  enc_data       = 'x;
  logic [LANES-1:0]     enc_last       = 'x;
  logic                 desc_valid     = 1'b0;
  logic                 desc_ready;
  logic [63:0]          desc_data      = 'x;
  logic                 desc_last      = 1'bx;
  logic                 ring_in_valid  = 1'b0;
  logic [47:0]          ring_in_data   = 'x;
  logic                 ring_out_valid;
  logic [47:0]          ring_out_data;
  logic                 map_req_valid  = 1'b0;
  logic [10:0]          map_req_tone   = 'x;
  logic                 map_req_last   = 1'bx;
  logic                 map_rsp_valid;
  logic [155:0]         map_rsp_data;
  logic                 map_sym_ready;

  txfa #(.LANES(LANES)) dut (.*);

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures     = 0;
  int  core_samples = 0;
  int  ring_samples = 0;
  bit  core_reading = 0;
  bit  ring_reading = 0;

  task automatic judge(string name, logic [LANES-1:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) $display("reset_x: %s is %b in cycle %0d after its reset", name, value, cycle);
    end
  endtask

  // Outputs change on the rising edge and are read on the falling one
  always @(negedge clk) begin
    if (core_reading) begin
      core_samples++;
      judge("enc_ready", enc_ready, core_samples);
      judge("desc_ready", desc_ready, core_samples);
      judge("map_rsp_valid", map_rsp_valid, core_samples);
      judge("map_sym_ready", map_sym_ready, core_samples);
      if ($isunknown(scan_out)) begin
        failures++;
        if (failures <= 10) $display("reset_x: scan_out is %b in cycle %0d after its reset", scan_out, core_samples);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reading) begin
      ring_samples++;
      judge("ring_out_valid", ring_out_valid, ring_samples);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // Both resets are low from time zero for their least length. Each domain's
  // outputs are read from the edge at which its synchronizer releases.
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(0.1) rst_n = 1'b1;
        repeat (SYNC_STAGES) @(posedge clk);
        core_reading = 1;
        repeat (CORE_CHECKS) @(posedge clk);
        core_reading = 0;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(0.1) ring_rst_n = 1'b1;
        repeat (SYNC_STAGES) @(posedge ring_clk);
        ring_reading = 1;
        repeat (RING_CHECKS) @(posedge ring_clk);
        ring_reading = 0;
      end
    join

    $display("reset_x: %0d core and %0d ring cycles read after reset, %0d unknown control outputs",
             core_samples, ring_samples, failures);
    if (failures == 0 && core_samples == CORE_CHECKS && ring_samples == RING_CHECKS)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule

// ============================================================================
// reset_sync.sv : reset synchronizer, asserts and releases on the edge
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // Both stages are plain scan flops without reset, so the reset is sampled
  // like data and takes effect two edges after rst_n_async falls.
  logic meta_stage;
  logic sync_stage;

  always_ff @(posedge clk) begin
    meta_stage <= rst_n_async;
    sync_stage <= meta_stage;
  end

  assign reset = ~sync_stage;

endmodule

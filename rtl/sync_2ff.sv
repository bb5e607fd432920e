// ============================================================================
// sync_2ff.sv : two-flop synchronizer for level signals
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_stage;
  logic [WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_stage <= '0;
      sync_stage <= '0;
    end else begin
      meta_stage <= d;
      sync_stage <= meta_stage;
    end
  end

  assign q = sync_stage;

endmodule

// ============================================================================
// txfa_write_sched.sv : per-bank write grant and write registers
// ============================================================================

module txfa_write_sched #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    core_reset,

  // Lane binding
  input  logic [LANES-1:0]        lane_bound,
  input  logic [LANES-1:0][1:0]   lane_stream,

  // Lane output queues
  input  logic [LANES-1:0]        queue_valid,
  input  logic [LANES-1:0][10:0]  queue_tone,
  input  logic [LANES-1:0][38:0]  queue_word,
  output logic [LANES-1:0]        queue_pop,

  // Null-tone fillers
  input  logic [3:0]              fill_valid,
  input  logic [3:0][10:0]        fill_tone,
  output logic [3:0]              fill_grant,
  input  logic                    symbol_parity,

  // Bank write ports
  output logic [3:0]              write_valid,
  output logic [3:0][10:0]        write_tone,
  output logic [3:0][38:0]        write_word
);

  logic [3:0][LANES-1:0] member;
  logic [3:0][LANES-1:0] after_last;
  logic [3:0][LANES-1:0] request;
  logic [3:0][LANES-1:0] grant;
  logic [3:0]            lane_request;
  logic [3:0][10:0]      grant_tone;
  logic [3:0][38:0]      grant_word;

  // --------------------------------------------------------------------------
  // Bank membership
  // --------------------------------------------------------------------------

  // Registered because the binding only changes between symbols, and this
  // keeps the stream decode out of the grant loop.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      member <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < LANES; l++) begin
          member[s][l] <= lane_bound[l] && (lane_stream[l] == 2'(s));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // Round robin starts after the lane granted last. The grant pops the
  // lane queue in the same cycle, so this loop cannot be pipelined.
  always_comb begin
    logic [LANES-1:0] masked;
    for (int s = 0; s < 4; s++) begin
      request[s]      = queue_valid & member[s];
      masked          = request[s] & after_last[s];
      lane_request[s] = |request[s];
      if (|masked) begin
        grant[s] = masked & (~masked + 1'b1);
      end else begin
        grant[s] = request[s] & (~request[s] + 1'b1);
      end
      fill_grant[s] = fill_valid[s] & ~lane_request[s];
    end
  end

  always_comb begin
    queue_pop = '0;
    for (int s = 0; s < 4; s++) begin
      queue_pop = queue_pop | grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      after_last <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (lane_request[s]) begin
          after_last[s] <= ~(grant[s] | (grant[s] - 1'b1));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar and write registers
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant_tone[s] = '0;
      grant_word[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        grant_tone[s] = grant_tone[s] | ({11{grant[s][l]}} & queue_tone[l]);
        grant_word[s] = grant_word[s] | ({39{grant[s][l]}} & queue_word[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 4'b0000;
    end else begin
      write_valid <= lane_request | fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (lane_request[s]) begin
        write_tone[s] <= grant_tone[s];
        write_word[s] <= grant_word[s];
      end else if (fill_valid[s]) begin
        write_tone[s] <= fill_tone[s];
        write_word[s] <= {symbol_parity, txfa_pkg::CLASS_UNALLOCATED, 36'd0};
      end
    end
  end

endmodule

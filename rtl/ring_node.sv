// ============================================================================
// ring_node.sv : register ring stop and ring half of the handshake
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset,

  // Ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Handshake with the register bridge
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_OK    = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // ==========================================================================
  // Arriving flit
  // ==========================================================================

  logic [5:0]  in_hop;
  logic [1:0]  in_kind;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        in_request;
  logic        for_this_node;
  logic        held;
  logic        take;
  logic        reject;

  assign in_hop        = ring_in_data[47:42];
  assign in_kind       = ring_in_data[41:40];
  assign in_address    = ring_in_data[39:32];
  assign in_data       = ring_in_data[31:0];
  assign in_request    = ring_in_valid & ~in_kind[1];
  assign for_this_node = in_request & (in_hop == 6'd0);
  assign take          = for_this_node & ~held;
  assign reject        = for_this_node & held;

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  logic       acknowledge_seen;
  logic       core_in_reset;
  logic [1:0] warmup;
  logic       sync_valid;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // Both synchronizers read 0 out of reset until two edges have refilled them
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      warmup <= '0;
    end else begin
      warmup <= {warmup[0], 1'b1};
    end
  end

  assign sync_valid = warmup[1];

  // ==========================================================================
  // Held access
  // ==========================================================================

  logic        response_ready;
  logic        waiting;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        abort;
  logic        send;
  logic [1:0]  request_age;

  // A new request goes up only after the acknowledge of the previous one has
  // been seen low, which also covers an access the core took before a ring
  // reset.
  assign waiting  = take | (held & ~request & ~response_ready);
  assign start    = waiting & sync_valid & ~acknowledge_seen & ~core_in_reset;
  assign refuse   = held & ~request & ~response_ready & sync_valid & core_in_reset;
  assign complete = request & acknowledge_seen & ~core_in_reset;
  assign abort    = request & core_in_reset & request_age[1];
  assign send     = response_ready & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held           <= 1'b0;
      request        <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      held           <= take | (held & ~send);
      request        <= start | (request & ~complete & ~abort);
      response_ready <= refuse | complete | abort | (response_ready & ~send);
    end
  end

  // A core reset seen by the ring may already have ended. The request is
  // dropped on it only once the request had been up for a full ring cycle
  // before that reset was sampled, so that the bridge left reset with the
  // request high and refuses it. A younger request is left to the bridge,
  // which may execute it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !request) begin
      request_age <= '0;
    end else if (!request_age[1]) begin
      request_age <= request_age + 2'd1;
    end
  end

  // Request fields cross to the core without a synchronizer. They load only
  // while no access is held, so they are stable while the request is up.
  always_ff @(posedge ring_clk) begin
    if (take && !ring_reset) begin
      request_write   <= (in_kind == KIND_WRITE);
      request_address <= in_address;
      request_wdata   <= in_data;
    end
  end

  // ==========================================================================
  // Response capture
  // ==========================================================================

  logic        held_error;
  logic [31:0] held_rdata;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_error <= 1'b0;
      held_rdata <= '0;
    end else if (complete) begin
      held_error <= response_error;
      held_rdata <= response_rdata;
    end else if (refuse || abort) begin
      held_error <= 1'b1;
      held_rdata <= '0;
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [47:0] reject_flit;
  logic [47:0] pass_flit;
  logic [47:0] response_flit;
  logic [31:0] reject_data;
  logic [31:0] response_data;
  logic        out_valid;

  // Write responses return the write data
  assign reject_data   = (in_kind == KIND_WRITE) ? in_data : 32'd0;
  assign response_data = request_write ? request_wdata : held_rdata;

  assign reject_flit   = {6'd0, KIND_ERROR, in_address, reject_data};
  assign response_flit = {6'd0, (held_error ? KIND_ERROR : KIND_OK), request_address, response_data};
  assign pass_flit     = in_request ? {in_hop - 6'd1, ring_in_data[41:0]} : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      out_valid     <= ~take;
      ring_out_data <= reject ? reject_flit : pass_flit;
    end else begin
      out_valid <= response_ready;
      if (response_ready) begin
        ring_out_data <= response_flit;
      end
    end
  end

  assign ring_out_valid = out_valid & ~ring_reset;

endmodule

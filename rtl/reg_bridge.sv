// ============================================================================
// reg_bridge.sv : core half of the register access handshake
// ============================================================================

module reg_bridge (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_rst_n,

  // Handshake with the ring node
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Access to the registers
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    BRIDGE_RESET_WAIT,
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_ACKNOWLEDGE
  } bridge_state_t;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  // Not reset, so that a request still high when a core reset ends is seen
  // at once and refused instead of being taken as a new access.
  logic request_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  // The ring reset pin, synchronized to clk and read as in reset while the
  // core is. Until the ring node's own synchronized reset acts, the node can
  // raise a request from its power-up state, with request fields that no
  // reset has set. The ring reset lasts at least three ring cycles and acts
  // within two, so while this shows the ring in reset the bridge waits and
  // takes nothing, and it takes a new access only after the request has
  // been seen low with the ring out of reset.
  logic ring_released;

  sync_2ff #(
    .WIDTH (1)
  ) u_ring_release_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (ring_rst_n),
    .q     (ring_released)
  );

  // ==========================================================================
  // Reset guard
  // ==========================================================================

  // A core reset can cut an acknowledge short after the ring has sampled it.
  // The refusal that follows reloads the response registers only 32 cycles
  // after the reset, more than two ring periods, so that the ring never
  // captures them while they change.
  logic [5:0] guard_count;
  logic       guard_done;

  assign guard_done = guard_count[5];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 6'd1;
    end
  end

  // ==========================================================================
  // Handshake control
  // ==========================================================================

  bridge_state_t state;
  logic          refuse;

  assign refuse = (state == BRIDGE_RESET_WAIT) & ring_released & request_seen & guard_done;

  always_ff @(posedge clk) begin
    if (core_reset || !ring_released) begin
      state <= BRIDGE_RESET_WAIT;
    end else begin
      case (state)
        BRIDGE_RESET_WAIT: begin
          if (!request_seen) begin
            state <= BRIDGE_IDLE;
          end else if (guard_done) begin
            state <= BRIDGE_ACKNOWLEDGE;
          end
        end
        BRIDGE_IDLE: begin
          if (request_seen) begin
            state <= BRIDGE_ACCESS;
          end
        end
        BRIDGE_ACCESS: begin
          state <= BRIDGE_ACKNOWLEDGE;
        end
        default: begin
          if (!request_seen) begin
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (state == BRIDGE_ACCESS) | refuse | ((state == BRIDGE_ACKNOWLEDGE) & request_seen);
    end
  end

  // ==========================================================================
  // Access strobe
  // ==========================================================================

  // The request fields are stable while the request is up, and two
  // synchronizer stages separate their last change from this capture.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else begin
      access_valid <= (state == BRIDGE_IDLE) & ring_released & request_seen;
      if ((state == BRIDGE_IDLE) && ring_released && request_seen) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_wdata   <= request_wdata;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Held stable while the acknowledge is up and read by the ring without a
  // synchronizer, so these registers have no reset.
  always_ff @(posedge clk) begin
    if (state == BRIDGE_ACCESS) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end else if (refuse) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end
  end

endmodule

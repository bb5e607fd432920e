// ============================================================================
// txfa_read_port.sv : mapper request and response registers
// ============================================================================

module txfa_read_port (
  input  logic            clk,
  input  logic            core_reset,

  // Spatial mapper pins
  input  logic            map_req_valid,
  input  logic [10:0]     map_req_tone,
  input  logic            map_req_last,
  output logic            map_rsp_valid,
  output logic [155:0]    map_rsp_data,
  output logic            map_sym_ready,

  // Grid control
  input  logic            swap,
  input  logic            read_buffer,
  output logic            read_release,

  // Bank channels
  output logic            request_valid,
  output logic            read_valid,
  output logic [10:0]     read_tone,
  output logic            read_select,
  input  logic [3:0][38:0] bank_read_data,

  // Status event
  output logic            early_event
);

  logic        request_q;
  logic [10:0] tone_q;
  logic        last_q;
  logic        live_q;
  logic        ready_q;
  logic        ready_seen;
  logic        window;
  logic        valid_2;
  logic        valid_3;
  logic        response_valid;
  logic [155:0] response_data;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // These flops sit at the pins with nothing in front of them. A request
  // taken at an edge in reset is dropped through live_q instead.
  always_ff @(posedge clk) begin
    request_q <= map_req_valid;
    tone_q    <= map_req_tone;
    last_q    <= map_req_last;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
    end
  end

  assign request_valid = request_q & live_q & ~core_reset;
  assign read_valid    = request_valid & window;
  assign read_tone     = tone_q;
  assign read_select   = read_buffer;
  assign read_release  = read_valid & last_q;

  // --------------------------------------------------------------------------
  // Read window
  // --------------------------------------------------------------------------

  // The pulse is seen by the mapper at the edge after it is raised, and the
  // window opens for requests from the edge after that.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q    <= 1'b0;
      ready_seen <= 1'b0;
      window     <= 1'b0;
    end else begin
      ready_q    <= swap;
      ready_seen <= ready_q;
      window     <= ready_seen | (window & ~read_release);
    end
  end

  assign map_sym_ready = ready_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      early_event <= 1'b0;
    end else begin
      early_event <= request_valid & ~window;
    end
  end

  // --------------------------------------------------------------------------
  // Response pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_2        <= 1'b0;
      valid_3        <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      valid_2        <= request_valid;
      valid_3        <= valid_2;
      response_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= bank_read_data;
  end

  assign map_rsp_valid = response_valid;
  assign map_rsp_data  = response_data;

endmodule

// ============================================================================
// txfa_regs.sv : configuration and status registers
// ============================================================================

module txfa_regs #(
  parameter int LANES       = 6,
  parameter int SCAN_CHAINS = 24
) (
  input  logic        clk,
  input  logic        core_reset,

  // Core events
  input  logic        drop_event,
  input  logic [1:0]  drop_stream,
  input  logic [6:0]  drop_entry,
  input  logic [2:0]  drop_code,
  input  logic        early_event,
  input  logic        table_long_event,
  input  logic        symbols_zero_event,
  input  logic        symbol_done,
  input  logic        ppdu_done,
  input  logic [11:0] fill_cycles,
  input  logic        fill_cycles_valid,
  output logic        fill_enable,

  // Access from the register bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_PARAM       = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL     = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h03;
  localparam logic [7:0]  ADDRESS_DROP        = 8'h04;
  localparam logic [7:0]  ADDRESS_SYMBOLS     = 8'h05;
  localparam logic [7:0]  ADDRESS_PPDUS       = 8'h06;
  localparam logic [7:0]  ADDRESS_FILL_CYCLES = 8'h07;
  localparam logic [7:0]  ADDRESS_SCRATCH     = 8'h08;

  localparam logic [31:0] BLOCK_ID            = 32'h5458_4641;
  localparam logic [3:0]  PARAM_LANES         = 4'(LANES);
  localparam logic [7:0]  PARAM_SCAN_CHAINS   = 8'(SCAN_CHAINS);

  // Turnaround budget of the PHY, in cycles of fill time
  localparam logic [11:0] FILL_LATE_LIMIT     = 12'd2600;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic write_control;
  logic write_status;
  logic write_scratch;

  assign write_control = access_valid & access_write & (access_address == ADDRESS_CONTROL);
  assign write_status  = access_valid & access_write & (access_address == ADDRESS_STATUS);
  assign write_scratch = access_valid & access_write & (access_address == ADDRESS_SCRATCH);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        control_fill_enable;
  logic        control_late_stop;
  logic [7:0]  status;
  logic [7:0]  status_set;
  logic [7:0]  status_clear;
  logic [12:0] last_drop;
  logic [31:0] symbol_count;
  logic [31:0] ppdu_count;
  logic [11:0] fill_cycles_max;
  logic [31:0] scratch;

  // Status flags, an event in the cycle of a clear keeps its bit set
  always_comb begin
    status_set                      = '0;
    status_set[{1'b0, drop_stream}] = drop_event;
    status_set[4]                   = early_event;
    status_set[5]                   = table_long_event;
    status_set[6]                   = symbols_zero_event;
    status_set[7]                   = fill_cycles_valid & (fill_cycles > FILL_LATE_LIMIT);
  end

  assign status_clear = write_status ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_fill_enable <= 1'b1;
    end else if (write_control) begin
      control_fill_enable <= access_wdata[0];
    end
  end

  // Late stop: while set, a late fill (STATUS.fill_late, the registered
  // flag) holds back the next fill as a cleared fill_enable would.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_late_stop <= 1'b0;
    end else if (write_control) begin
      control_late_stop <= access_wdata[1];
    end
  end

  assign fill_enable = control_fill_enable & ~(control_late_stop & status[7]);

  // Last drop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_drop <= '0;
    end else if (drop_event) begin
      last_drop <= {drop_code, drop_stream, 1'b0, drop_entry};
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbol_count <= '0;
    end else if (symbol_done) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ppdu_count <= '0;
    end else if (ppdu_done) begin
      ppdu_count <= ppdu_count + 32'd1;
    end
  end

  // Largest fill time
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_cycles_max <= '0;
    end else if (fill_cycles_valid && (fill_cycles > fill_cycles_max)) begin
      fill_cycles_max <= fill_cycles;
    end
  end

  // Scratch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= access_wdata;
    end
  end

  // ==========================================================================
  // Read and error
  // ==========================================================================

  // A write to a read-only or unused address changes nothing and is refused.
  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        access_rdata = BLOCK_ID;
        access_error = access_write;
      end
      ADDRESS_PARAM: begin
        access_rdata = {16'd0, PARAM_SCAN_CHAINS, 4'd0, PARAM_LANES};
        access_error = access_write;
      end
      ADDRESS_CONTROL: begin
        access_rdata = {30'd0, control_late_stop, control_fill_enable};
      end
      ADDRESS_STATUS: begin
        access_rdata = {24'd0, status};
      end
      ADDRESS_DROP: begin
        access_rdata = {19'd0, last_drop};
        access_error = access_write;
      end
      ADDRESS_SYMBOLS: begin
        access_rdata = symbol_count;
        access_error = access_write;
      end
      ADDRESS_PPDUS: begin
        access_rdata = ppdu_count;
        access_error = access_write;
      end
      ADDRESS_FILL_CYCLES: begin
        access_rdata = {20'd0, fill_cycles_max};
        access_error = access_write;
      end
      ADDRESS_SCRATCH: begin
        access_rdata = scratch;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

endmodule

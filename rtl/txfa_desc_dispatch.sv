// ============================================================================
// txfa_desc_dispatch.sv : per-stream entry walk, checks and lane commands
// ============================================================================

module txfa_desc_dispatch #(
  parameter int LANES = 6
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,

  // Symbol control
  input  logic                            symbol_start,
  output logic [3:0]                      stream_done,

  // Active table
  input  logic [6:0]                      active_entries,
  input  logic [23:0]                     active_binding,
  output logic                            table_read_enable,
  output logic [6:0]                      table_read_address,
  input  logic [63:0]                     table_read_data,

  // Lane commands and binding
  output logic [LANES-1:0]                cmd_valid,
  input  logic [LANES-1:0]                cmd_ready,
  output txfa_pkg::lane_cmd_t [LANES-1:0] lane_command,
  output logic [LANES-1:0]                lane_bound,
  output logic [LANES-1:0][1:0]           lane_stream,

  // Accepted ranges to the fillers
  output logic [3:0]                      range_valid,
  input  logic [3:0]                      range_ready,
  output logic [3:0][10:0]                range_start,
  output logic [3:0][10:0]                range_end,

  // Drop record
  output logic                            drop_event,
  output logic [1:0]                      drop_stream,
  output logic [6:0]                      drop_entry,
  output logic [2:0]                      drop_code
);

  import txfa_pkg::*;

  // Stream pointers and command slots
  logic [3:0]            walking;
  logic [3:0][6:0]       pointer;
  logic [3:0]            in_flight;
  logic [3:0]            cmd_pending;
  logic [3:0]            range_pending;
  logic [3:0][2:0]       slot_lane;
  lane_cmd_t [3:0]       slot_command;
  logic [3:0]            last_valid;
  logic [3:0][10:0]      last_end;
  logic [1:0]            turn;

  logic [3:0]            want;
  logic                  pick_valid;
  logic [1:0]            pick;
  logic [3:0]            cmd_taken;
  logic [3:0]            range_taken;

  // Fetch and check stages
  logic                  fetch_valid;
  logic [1:0]            fetch_stream;
  logic [6:0]            fetch_index;
  logic                  check_valid;
  logic [1:0]            check_stream;
  logic [6:0]            check_index;
  logic [50:0]           check_entry;

  logic [10:0]           entry_start;
  logic [2:0]            entry_ru;
  logic [2:0]            entry_mod;
  logic [3:0]            entry_mask;
  logic [2:0]            entry_lane;
  logic [11:0]           entry_gain;
  logic [5:0]            entry_index;
  logic [11:0]           entry_last_tone;
  logic                  in_mask;
  logic                  lane_ok;
  logic                  legal_ok;
  logic                  range_ok;
  logic                  order_ok;
  logic [2:0]            code;
  logic [2:0]            stream_count;
  logic [1:0]            stream_position;
  lane_cmd_t             command;

  // --------------------------------------------------------------------------
  // Lane binding
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bound[l]  = active_binding[3*l+2];
      lane_stream[l] = active_binding[3*l +: 2];
    end
  end

  // --------------------------------------------------------------------------
  // Table read, round robin over the streams
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      want[s] = walking[s] && (pointer[s] != active_entries) && !in_flight[s]
                && !cmd_pending[s] && !range_pending[s];
    end
  end

  always_comb begin
    logic [1:0] candidate;
    pick_valid = 1'b0;
    pick       = turn;
    for (int k = 0; k < 4; k++) begin
      candidate = turn + k[1:0];
      if (!pick_valid && want[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  assign table_read_enable  = pick_valid;
  assign table_read_address = pointer[pick];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
      turn        <= 2'd0;
    end else begin
      fetch_valid <= pick_valid;
      check_valid <= fetch_valid;
      if (symbol_start) begin
        turn <= 2'd0;
      end else if (pick_valid) begin
        turn <= pick + 2'd1;
      end
    end
  end

  // Fetch clock gate
  logic fetch_clk;

  clk_gate u_fetch_gate (
    .clk         (clk),
    .enable      (core_reset | pick_valid | fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (pick_valid) begin
      fetch_stream <= pick;
      fetch_index  <= pointer[pick];
    end
    if (fetch_valid) begin
      check_stream <= fetch_stream;
      check_index  <= fetch_index;
      check_entry  <= table_read_data[50:0];
    end
  end

  // --------------------------------------------------------------------------
  // Entry checks
  // --------------------------------------------------------------------------

  assign entry_start = check_entry[10:0];
  assign entry_ru    = check_entry[13:11];
  assign entry_mod   = check_entry[16:14];
  assign entry_mask  = check_entry[20:17];
  assign entry_lane  = check_entry[21 + 3*check_stream +: 3];
  assign entry_gain  = check_entry[44:33];
  assign entry_index = check_entry[50:45];

  assign in_mask         = entry_mask[check_stream];
  assign entry_last_tone = {1'b0, entry_start} + 12'(ru_tones(entry_ru)) - 12'd1;

  always_comb begin
    lane_ok = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (entry_lane == 3'(l)) begin
        lane_ok = lane_bound[l] && (lane_stream[l] == check_stream);
      end
    end
  end

  assign legal_ok = (entry_ru <= RU_996) && (entry_mod <= MOD_QAM4096)
                    && ru_index_valid(entry_ru, entry_index);
  assign range_ok = ~entry_last_tone[11];
  assign order_ok = ~last_valid[check_stream] || (entry_start > last_end[check_stream]);

  always_comb begin
    if (!lane_ok) begin
      code = 3'd1;
    end else if (!legal_ok) begin
      code = 3'd2;
    end else if (!range_ok) begin
      code = 3'd3;
    end else if (!order_ok) begin
      code = 3'd4;
    end else begin
      code = 3'd0;
    end
  end

  // Stream count and the stream's place in the mask
  always_comb begin
    stream_count    = 3'd0;
    stream_position = 2'd0;
    for (int s = 0; s < 4; s++) begin
      stream_count = stream_count + {2'b00, entry_mask[s]};
      if (2'(s) < check_stream) begin
        stream_position = stream_position + {1'b0, entry_mask[s]};
      end
    end
  end

  always_comb begin
    command.discard     = (code != 3'd0);
    command.start       = entry_start;
    command.ru          = entry_ru;
    command.pilot_shift = ru_pilot_shift(entry_ru, entry_index);
    command.modulation  = entry_mod;
    command.gain        = entry_gain;
    command.nss         = stream_count;
    command.iss         = stream_position;
  end

  // --------------------------------------------------------------------------
  // Command slots
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cmd_valid[l]    = 1'b0;
      lane_command[l] = slot_command[lane_stream[l]];
      for (int s = 0; s < 4; s++) begin
        if (cmd_pending[s] && (slot_lane[s] == 3'(l))) begin
          cmd_valid[l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cmd_taken[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (cmd_pending[s] && (slot_lane[s] == 3'(l)) && cmd_ready[l]) begin
          cmd_taken[s] = 1'b1;
        end
      end
      range_taken[s] = range_pending[s] & range_ready[s];
    end
  end

  assign range_valid = range_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walking       <= 4'b0000;
      pointer       <= '0;
      in_flight     <= 4'b0000;
      cmd_pending   <= 4'b0000;
      range_pending <= 4'b0000;
      last_valid    <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (symbol_start) begin
          walking[s]    <= 1'b1;
          pointer[s]    <= 7'd0;
          last_valid[s] <= 1'b0;
        end else begin
          if (walking[s] && (pointer[s] == active_entries) && !in_flight[s]
              && !cmd_pending[s] && !range_pending[s]) begin
            walking[s] <= 1'b0;
          end

          if (pick_valid && (pick == 2'(s))) begin
            pointer[s]   <= pointer[s] + 7'd1;
            in_flight[s] <= 1'b1;
          end

          if (cmd_taken[s]) begin
            cmd_pending[s] <= 1'b0;
          end
          if (range_taken[s]) begin
            range_pending[s] <= 1'b0;
          end

          if (check_valid && (check_stream == 2'(s))) begin
            in_flight[s] <= 1'b0;
            if (in_mask && (code != 3'd1)) begin
              cmd_pending[s] <= 1'b1;
            end
            if (in_mask && (code == 3'd0)) begin
              range_pending[s] <= 1'b1;
              last_valid[s]    <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Slot clock gate, also for the drop record
  logic slot_clk;

  clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (core_reset | check_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (check_valid && in_mask) begin
      slot_lane[check_stream]    <= entry_lane;
      slot_command[check_stream] <= command;
      if (code == 3'd0) begin
        range_start[check_stream] <= entry_start;
        range_end[check_stream]   <= entry_last_tone[10:0];
        last_end[check_stream]    <= entry_last_tone[10:0];
      end
    end
  end

  assign stream_done = ~walking;

  // --------------------------------------------------------------------------
  // Drop record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= check_valid && in_mask && (code != 3'd0);
    end
  end

  always_ff @(posedge slot_clk) begin
    if (check_valid && in_mask && (code != 3'd0)) begin
      drop_stream <= check_stream;
      drop_entry  <= check_index;
      drop_code   <= code;
    end
  end

endmodule

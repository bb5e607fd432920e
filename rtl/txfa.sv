// ============================================================================
// txfa.sv : Yarra-TXFA transmit frame assembler top
// ============================================================================

module txfa #(
  parameter  int LANES            = 8,
  localparam int CORE_FIXED_FLOPS = 1590,
  localparam int LANE_FLOPS       = 1012,
  localparam int SCAN_CHAINS      = (CORE_FIXED_FLOPS + LANES * LANE_FLOPS + 359) / 360 + 1
) (
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Encoder lanes
  input  logic [LANES-1:0]       enc_valid,
  output logic [LANES-1:0]       enc_ready,
  input  logic [64*LANES-1:0]    enc_data,
  input  logic [LANES-1:0]       enc_last,

  // Descriptor port
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [63:0]            desc_data,
  input  logic                   desc_last,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,

  // Spatial mapper
  input  logic                   map_req_valid,
  input  logic [10:0]            map_req_tone,
  input  logic                   map_req_last,
  output logic                   map_rsp_valid,
  output logic [155:0]           map_rsp_data,
  output logic                   map_sym_ready
);

  import txfa_pkg::*;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                   core_reset;
  logic                   ring_reset;

  // Descriptor tables
  logic [1:0]             table_ce;
  logic [1:0]             table_we;
  logic [1:0][6:0]        table_addr;
  logic [1:0][63:0]       table_wdata;
  logic [1:0][63:0]       table_rdata;
  logic                   table_read_enable;
  logic [6:0]             table_read_address;
  logic [63:0]            table_read_data;
  logic                   active_valid;
  logic [6:0]             active_entries;
  logic [11:0]            active_symbols;
  logic [23:0]            active_binding;
  logic                   table_retire;

  // Dispatcher
  logic [LANES-1:0]       cmd_valid;
  logic [LANES-1:0]       cmd_ready;
  lane_cmd_t [LANES-1:0]  lane_command;
  logic [LANES-1:0]       lane_bound;
  logic [LANES-1:0][1:0]  lane_stream;
  logic [3:0]             range_valid;
  logic [3:0]             range_ready;
  logic [3:0][10:0]       range_start;
  logic [3:0][10:0]       range_end;
  logic [3:0]             stream_done;

  // Lanes
  logic [LANES-1:0]       queue_valid;
  logic [LANES-1:0][10:0] queue_tone;
  logic [LANES-1:0][38:0] queue_word;
  logic [LANES-1:0]       queue_pop;
  logic [LANES-1:0]       lane_busy;

  // Fillers and scheduler
  logic [3:0]             fill_valid;
  logic [3:0][10:0]       fill_tone;
  logic [3:0]             fill_grant;
  logic [3:0]             filler_passed;
  logic [3:0]             write_valid;
  logic [3:0][10:0]       write_tone;
  logic [3:0][38:0]       write_word;

  // Grid control
  logic                   symbol_start;
  logic [11:0]            symbol_index;
  logic                   symbol_parity;
  logic                   fill_buffer;
  logic                   swap;
  logic                   read_release;

  // Read port and bank channels
  logic                   request_valid;
  logic                   read_valid;
  logic [10:0]            read_tone;
  logic                   read_select;
  logic [3:0][38:0]       bank_read_data;
  logic [3:0]             grid_a_ce;
  logic [3:0]             grid_a_we;
  logic [3:0][10:0]       grid_a_addr;
  logic [3:0][38:0]       grid_a_wdata;
  logic [3:0][38:0]       grid_a_rdata;
  logic [3:0]             grid_b_ce;
  logic [3:0]             grid_b_we;
  logic [3:0][10:0]       grid_b_addr;
  logic [3:0][38:0]       grid_b_wdata;
  logic [3:0][38:0]       grid_b_rdata;

  // Registers
  logic                   drop_event;
  logic [1:0]             drop_stream;
  logic [6:0]             drop_entry;
  logic [2:0]             drop_code;
  logic                   early_event;
  logic                   table_long_event;
  logic                   symbols_zero_event;
  logic                   symbol_done;
  logic                   ppdu_done;
  logic [11:0]            fill_cycles;
  logic                   fill_cycles_valid;
  logic                   fill_enable;
  logic                   access_valid;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [31:0]            access_wdata;
  logic [31:0]            access_rdata;
  logic                   access_error;
  logic                   bridge_request;
  logic                   bridge_write;
  logic [7:0]             bridge_address;
  logic [31:0]            bridge_wdata;
  logic                   bridge_acknowledge;
  logic [31:0]            bridge_rdata;
  logic                   bridge_error;

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .reset       (ring_reset)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Descriptor tables
  // ==========================================================================

  txfa_desc_store u_desc_store (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_last          (desc_last),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .read_enable        (table_read_enable),
    .read_address       (table_read_address),
    .read_data          (table_read_data),
    .active_valid       (active_valid),
    .active_entries     (active_entries),
    .active_symbols     (active_symbols),
    .active_binding     (active_binding),
    .retire             (table_retire),
    .table_long_event   (table_long_event),
    .symbols_zero_event (symbols_zero_event)
  );

  sram_128x64 u_table_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_ce[0]),
    .we        (table_we[0]),
    .addr      (table_addr[0]),
    .wdata     (table_wdata[0]),
    .rdata     (table_rdata[0])
  );

  sram_128x64 u_table_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_ce[1]),
    .we        (table_we[1]),
    .addr      (table_addr[1]),
    .wdata     (table_wdata[1]),
    .rdata     (table_rdata[1])
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  txfa_desc_dispatch #(
    .LANES (LANES)
  ) u_desc_dispatch (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .symbol_start       (symbol_start),
    .stream_done        (stream_done),
    .active_entries     (active_entries),
    .active_binding     (active_binding),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .lane_command       (lane_command),
    .lane_bound         (lane_bound),
    .lane_stream        (lane_stream),
    .range_valid        (range_valid),
    .range_ready        (range_ready),
    .range_start        (range_start),
    .range_end          (range_end),
    .drop_event         (drop_event),
    .drop_stream        (drop_stream),
    .drop_entry         (drop_entry),
    .drop_code          (drop_code)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    txfa_lane u_lane (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .enc_valid     (enc_valid[l]),
      .enc_ready     (enc_ready[l]),
      .enc_data      (enc_data[64*l +: 64]),
      .enc_last      (enc_last[l]),
      .cmd_valid     (cmd_valid[l]),
      .cmd_ready     (cmd_ready[l]),
      .cmd           (lane_command[l]),
      .symbol_index  (symbol_index),
      .symbol_parity (symbol_parity),
      .queue_valid   (queue_valid[l]),
      .queue_tone    (queue_tone[l]),
      .queue_word    (queue_word[l]),
      .queue_pop     (queue_pop[l]),
      .busy          (lane_busy[l])
    );
  end

  // ==========================================================================
  // Null-tone fillers and write scheduler
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_filler
    txfa_null_filler u_null_filler (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .symbol_start (symbol_start),
      .stream_done  (stream_done[s]),
      .passed       (filler_passed[s]),
      .range_valid  (range_valid[s]),
      .range_ready  (range_ready[s]),
      .range_start  (range_start[s]),
      .range_end    (range_end[s]),
      .fill_valid   (fill_valid[s]),
      .fill_tone    (fill_tone[s]),
      .fill_grant   (fill_grant[s])
    );
  end

  txfa_write_sched #(
    .LANES (LANES)
  ) u_write_sched (
    .clk           (clk),
    .core_reset    (core_reset),
    .lane_bound    (lane_bound),
    .lane_stream   (lane_stream),
    .queue_valid   (queue_valid),
    .queue_tone    (queue_tone),
    .queue_word    (queue_word),
    .queue_pop     (queue_pop),
    .fill_valid    (fill_valid),
    .fill_tone     (fill_tone),
    .fill_grant    (fill_grant),
    .symbol_parity (symbol_parity),
    .write_valid   (write_valid),
    .write_tone    (write_tone),
    .write_word    (write_word)
  );

  // ==========================================================================
  // Grid control
  // ==========================================================================

  txfa_grid_ctrl #(
    .LANES (LANES)
  ) u_grid_ctrl (
    .clk               (clk),
    .core_reset        (core_reset),
    .fill_enable       (fill_enable),
    .active_valid      (active_valid),
    .active_symbols    (active_symbols),
    .table_retire      (table_retire),
    .symbol_start      (symbol_start),
    .symbol_index      (symbol_index),
    .symbol_parity     (symbol_parity),
    .filler_passed     (filler_passed),
    .stream_done       (stream_done),
    .write_valid       (write_valid),
    .lane_busy         (lane_busy),
    .lane_bound        (lane_bound),
    .lane_stream       (lane_stream),
    .fill_buffer       (fill_buffer),
    .swap              (swap),
    .read_release      (read_release),
    .symbol_done       (symbol_done),
    .ppdu_done         (ppdu_done),
    .fill_cycles       (fill_cycles),
    .fill_cycles_valid (fill_cycles_valid)
  );

  // ==========================================================================
  // Bank channels and grid SRAMs
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_bank
    txfa_bank_channel u_bank_channel (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .fill_buffer   (fill_buffer),
      .write_valid   (write_valid[s]),
      .write_tone    (write_tone[s]),
      .write_word    (write_word[s]),
      .request_valid (request_valid),
      .read_valid    (read_valid),
      .read_tone     (read_tone),
      .read_buffer   (read_select),
      .read_data     (bank_read_data[s]),
      .sram_a_ce     (grid_a_ce[s]),
      .sram_a_we     (grid_a_we[s]),
      .sram_a_addr   (grid_a_addr[s]),
      .sram_a_wdata  (grid_a_wdata[s]),
      .sram_a_rdata  (grid_a_rdata[s]),
      .sram_b_ce     (grid_b_ce[s]),
      .sram_b_we     (grid_b_we[s]),
      .sram_b_addr   (grid_b_addr[s]),
      .sram_b_wdata  (grid_b_wdata[s]),
      .sram_b_rdata  (grid_b_rdata[s])
    );
  end

  // One instance each, so that every macro keeps a plain name
  sram_2048x39 u_grid_s0_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_a_ce[0]),
    .we        (grid_a_we[0]),
    .addr      (grid_a_addr[0]),
    .wdata     (grid_a_wdata[0]),
    .rdata     (grid_a_rdata[0])
  );

  sram_2048x39 u_grid_s0_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_b_ce[0]),
    .we        (grid_b_we[0]),
    .addr      (grid_b_addr[0]),
    .wdata     (grid_b_wdata[0]),
    .rdata     (grid_b_rdata[0])
  );

  sram_2048x39 u_grid_s1_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_a_ce[1]),
    .we        (grid_a_we[1]),
    .addr      (grid_a_addr[1]),
    .wdata     (grid_a_wdata[1]),
    .rdata     (grid_a_rdata[1])
  );

  sram_2048x39 u_grid_s1_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_b_ce[1]),
    .we        (grid_b_we[1]),
    .addr      (grid_b_addr[1]),
    .wdata     (grid_b_wdata[1]),
    .rdata     (grid_b_rdata[1])
  );

  sram_2048x39 u_grid_s2_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_a_ce[2]),
    .we        (grid_a_we[2]),
    .addr      (grid_a_addr[2]),
    .wdata     (grid_a_wdata[2]),
    .rdata     (grid_a_rdata[2])
  );

  sram_2048x39 u_grid_s2_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_b_ce[2]),
    .we        (grid_b_we[2]),
    .addr      (grid_b_addr[2]),
    .wdata     (grid_b_wdata[2]),
    .rdata     (grid_b_rdata[2])
  );

  sram_2048x39 u_grid_s3_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_a_ce[3]),
    .we        (grid_a_we[3]),
    .addr      (grid_a_addr[3]),
    .wdata     (grid_a_wdata[3]),
    .rdata     (grid_a_rdata[3])
  );

  sram_2048x39 u_grid_s3_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (grid_b_ce[3]),
    .we        (grid_b_we[3]),
    .addr      (grid_b_addr[3]),
    .wdata     (grid_b_wdata[3]),
    .rdata     (grid_b_rdata[3])
  );

  // ==========================================================================
  // Read port
  // ==========================================================================

  txfa_read_port u_read_port (
    .clk            (clk),
    .core_reset     (core_reset),
    .map_req_valid  (map_req_valid),
    .map_req_tone   (map_req_tone),
    .map_req_last   (map_req_last),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_data   (map_rsp_data),
    .map_sym_ready  (map_sym_ready),
    .swap           (swap),
    .read_buffer    (~fill_buffer),
    .read_release   (read_release),
    .request_valid  (request_valid),
    .read_valid     (read_valid),
    .read_tone      (read_tone),
    .read_select    (read_select),
    .bank_read_data (bank_read_data),
    .early_event    (early_event)
  );

  // ==========================================================================
  // Register ring and registers
  // ==========================================================================

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset      (core_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (bridge_request),
    .request_write   (bridge_write),
    .request_address (bridge_address),
    .request_wdata   (bridge_wdata),
    .acknowledge     (bridge_acknowledge),
    .response_rdata  (bridge_rdata),
    .response_error  (bridge_error)
  );

  reg_bridge u_reg_bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_rst_n      (ring_rst_n),
    .request         (bridge_request),
    .request_write   (bridge_write),
    .request_address (bridge_address),
    .request_wdata   (bridge_wdata),
    .acknowledge     (bridge_acknowledge),
    .response_rdata  (bridge_rdata),
    .response_error  (bridge_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  txfa_regs #(
    .LANES       (LANES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .drop_event         (drop_event),
    .drop_stream        (drop_stream),
    .drop_entry         (drop_entry),
    .drop_code          (drop_code),
    .early_event        (early_event),
    .table_long_event   (table_long_event),
    .symbols_zero_event (symbols_zero_event),
    .symbol_done        (symbol_done),
    .ppdu_done          (ppdu_done),
    .fill_cycles        (fill_cycles),
    .fill_cycles_valid  (fill_cycles_valid),
    .fill_enable        (fill_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error)
  );

endmodule

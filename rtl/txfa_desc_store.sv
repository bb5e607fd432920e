// ============================================================================
// txfa_desc_store.sv : descriptor tables and their states
// ============================================================================

module txfa_desc_store (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Descriptor port
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [63:0]      desc_data,
  input  logic             desc_last,

  // Table SRAM pins
  output logic [1:0]       table_ce,
  output logic [1:0]       table_we,
  output logic [1:0][6:0]  table_addr,
  output logic [1:0][63:0] table_wdata,
  input  logic [1:0][63:0] table_rdata,

  // Active table
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [63:0]      read_data,
  output logic             active_valid,
  output logic [6:0]       active_entries,
  output logic [11:0]      active_symbols,
  output logic [23:0]      active_binding,
  input  logic             retire,

  // Status events
  output logic             table_long_event,
  output logic             symbols_zero_event
);

  logic              ready_q;
  logic [7:0]        word_count;
  logic [1:0]        table_full;
  logic              active_valid_q;
  logic              active_index;
  logic              write_index;
  logic              read_select;

  logic [1:0][6:0]   header_entries;
  logic [1:0][11:0]  header_symbols;
  logic [1:0][23:0]  header_binding;

  logic              stage_valid;
  logic              stage_table;
  logic [6:0]        stage_address;
  logic [63:0]       stage_data;

  logic              accept;
  logic              header_word;
  logic              entry_word;
  logic              dropped_word;
  logic              commit;
  logic [6:0]        entry_total;
  logic [6:0]        committed_entries;

  logic [1:0]        full_next;
  logic              active_valid_next;
  logic              active_index_next;
  logic              write_index_next;

  // --------------------------------------------------------------------------
  // Descriptor port
  // --------------------------------------------------------------------------

  assign desc_ready   = ready_q & ~core_reset;
  assign accept       = desc_valid & desc_ready;
  assign header_word  = accept & (word_count == 8'd0);
  assign entry_word   = accept & (word_count != 8'd0) & ~word_count[7];
  assign dropped_word = accept & word_count[7];
  assign commit       = accept & desc_last;

  // Entry words of the burst so far, this word included
  assign entry_total = word_count[7] ? 7'd127 : word_count[6:0];

  assign committed_entries = (header_entries[write_index] < entry_total) ? header_entries[write_index] : entry_total;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_count <= 8'd0;
    end else if (accept) begin
      if (desc_last) begin
        word_count <= 8'd0;
      end else if (!word_count[7]) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // Word clock gate, for the header and the entry stage
  logic word_clk;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (core_reset | accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Header fields
  always_ff @(posedge word_clk) begin
    if (core_reset) begin
      header_entries <= '0;
      header_symbols <= '0;
      header_binding <= '0;
    end else begin
      if (header_word) begin
        header_entries[write_index] <= desc_data[6:0];
        header_symbols[write_index] <= desc_data[19:8];
        header_binding[write_index] <= desc_data[47:24];
      end
      if (commit) begin
        header_entries[write_index] <= committed_entries;
      end
    end
  end

  // Entry write stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= entry_word;
    end
  end

  always_ff @(posedge word_clk) begin
    if (entry_word) begin
      stage_table   <= write_index;
      stage_address <= word_count[6:0] - 7'd1;
      stage_data    <= desc_data;
    end
  end

  // --------------------------------------------------------------------------
  // Table states
  // --------------------------------------------------------------------------

  always_comb begin
    full_next         = table_full;
    active_valid_next = active_valid_q;
    active_index_next = active_index;

    if (retire && active_valid_q) begin
      full_next[active_index] = 1'b0;
      active_valid_next       = 1'b0;
    end

    if (commit) begin
      full_next[write_index] = 1'b1;
    end

    // A committed table becomes active as soon as none is
    if (!active_valid_next && (full_next != 2'b00)) begin
      active_valid_next = 1'b1;
      active_index_next = full_next[~active_index] ? ~active_index : active_index;
    end

    write_index_next = commit ? ~write_index : write_index;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_full     <= 2'b00;
      active_valid_q <= 1'b0;
      active_index   <= 1'b0;
      write_index    <= 1'b0;
      ready_q        <= 1'b1;
    end else begin
      table_full     <= full_next;
      active_valid_q <= active_valid_next;
      active_index   <= active_index_next;
      write_index    <= write_index_next;
      ready_q        <= ~full_next[write_index_next];
    end
  end

  assign active_valid   = active_valid_q;
  assign active_entries = header_entries[active_index];
  assign active_symbols = header_symbols[active_index];
  assign active_binding = header_binding[active_index];

  // --------------------------------------------------------------------------
  // Table SRAM pins
  // --------------------------------------------------------------------------

  // The written table is never the active one, so a write and a read
  // never meet on one SRAM.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      table_ce[t]    = (stage_valid && (stage_table == t[0])) || (read_enable && (active_index == t[0]));
      table_we[t]    = stage_valid && (stage_table == t[0]);
      table_addr[t]  = table_we[t] ? stage_address : read_address;
      table_wdata[t] = stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_select <= 1'b0;
    end else if (read_enable) begin
      read_select <= active_index;
    end
  end

  assign read_data = table_rdata[read_select];

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_long_event   <= 1'b0;
      symbols_zero_event <= 1'b0;
    end else begin
      table_long_event   <= dropped_word;
      symbols_zero_event <= header_word && (desc_data[19:8] == 12'd0);
    end
  end

endmodule

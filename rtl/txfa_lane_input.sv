// ============================================================================
// txfa_lane_input.sv : two-word skid buffer on the encoder stream
// ============================================================================

module txfa_lane_input (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [63:0] enc_data,
  input  logic        enc_last,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_pop
);

  logic [63:0] data_entry [2];
  logic [1:0]  last_entry;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        ready_register;
  logic        push;
  logic [1:0]  count_next;

  assign push       = enc_valid & enc_ready;
  assign enc_ready  = ready_register & ~core_reset;
  assign word_valid = (count != 2'd0);
  assign word_data  = data_entry[read_pointer];
  assign word_last  = last_entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push & ~word_pop) begin
      count_next = count + 2'd1;
    end else if (word_pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      count          <= 2'd0;
      ready_register <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (word_pop) begin
        read_pointer <= ~read_pointer;
      end
      count          <= count_next;
      ready_register <= (count_next != 2'd2);
    end
  end

  // Entries, qualified by count, each behind its own gate
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    assign entry_load = push & (write_pointer == 1'(e));

    clk_gate u_clk_gate (
      .clk         (core_clk),
      .enable      (core_reset | entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        data <= enc_data;
        last <= enc_last;
      end
    end

    assign data_entry[e] = data;
    assign last_entry[e] = last;
  end

endmodule

// ============================================================================
// txfa_lane_queue.sv : four-entry output queue of grid words
// ============================================================================

module txfa_lane_queue
  import txfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [TONE_BITS-1:0] write_tone,
  input  logic [WORD_BITS-1:0] write_word,
  output logic                 full,
  output logic                 queue_valid,
  output logic [TONE_BITS-1:0] queue_tone,
  output logic [WORD_BITS-1:0] queue_word,
  input  logic                 queue_pop
);

  localparam int DEPTH = 4;

  logic [TONE_BITS-1:0] tone_entry [DEPTH];
  logic [WORD_BITS-1:0] word_entry [DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic                 nonempty;

  always_comb begin
    count_next = count;
    if (write & ~queue_pop) begin
      count_next = count + 3'd1;
    end else if (queue_pop & ~write) begin
      count_next = count - 3'd1;
    end
  end

  // Occupancy flags are kept in their own registers for the grant loop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      nonempty      <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count    <= count_next;
      nonempty <= (count_next != 3'd0);
      full     <= (count_next == 3'(DEPTH));
    end
  end

  // Each entry behind its own gate, opened by the write alone and never by
  // the pop, which comes late from the grant loop
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 entry_load;
    logic                 entry_clk;
    logic [TONE_BITS-1:0] tone;
    logic [WORD_BITS-1:0] word;

    assign entry_load = write & (write_pointer == 2'(e));

    clk_gate u_clk_gate (
      .clk         (core_clk),
      .enable      (core_reset | entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        tone <= write_tone;
        word <= write_word;
      end
    end

    assign tone_entry[e] = tone;
    assign word_entry[e] = word;
  end

  assign queue_valid = nonempty;
  assign queue_tone  = tone_entry[read_pointer];
  assign queue_word  = word_entry[read_pointer];

endmodule

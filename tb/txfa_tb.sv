// ============================================================================
// txfa_tb.sv : self-checking top-level testbench of Yarra-TXFA
// ============================================================================

`timescale 1ns / 1ps

module txfa_tb;

  import txfa_pkg::*;
  import txfa_model_pkg::*;

  // ==========================================================================
  // Limits, addresses and settings
  // ==========================================================================

  localparam int  FILL_LIMIT    = 2600;
  localparam int  LATENCY_LIMIT = 5;
  localparam int  MAP_LATENCY   = 4;
  localparam int  FAR           = 32'h3fff_ffff;
  localparam real RING_HALF     = 5.0;
  localparam real RING_PHASE    = 3.217;
  localparam real WATCHDOG_NS   = 400000.0;

  localparam int ADDR_ID          = 8'h00;
  localparam int ADDR_PARAM       = 8'h01;
  localparam int ADDR_CONTROL     = 8'h02;
  localparam int ADDR_STATUS      = 8'h03;
  localparam int ADDR_DROP        = 8'h04;
  localparam int ADDR_SYMBOLS     = 8'h05;
  localparam int ADDR_PPDUS       = 8'h06;
  localparam int ADDR_FILL_CYCLES = 8'h07;
  localparam int ADDR_SCRATCH     = 8'h08;

  localparam bit [31:0] ID_VALUE = 32'h5458_4641;

  localparam int KIND_READ     = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_OK       = 2;
  localparam int KIND_ERROR    = 3;
  localparam int KIND_NONE     = -1;

  localparam int STATUS_EARLY        = 4;
  localparam int STATUS_TABLE_LONG   = 5;
  localparam int STATUS_SYMBOLS_ZERO = 6;

  typedef bit [63:0] word_queue_t[$];

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                 clk           = 1'b0;
  logic                 rst_n         = 1'b0;
  logic                 ring_clk      = 1'b0;
  logic                 ring_rst_n    = 1'b0;
  logic [LANES-1:0]     enc_valid     = '0;
  wire  [LANES-1:0]     enc_ready;
  logic [64*LANES-1:0]  enc_data      = '0;
  logic [LANES-1:0]     enc_last      = '0;
  logic                 desc_valid    = 1'b0;
  wire                  desc_ready;
  logic [63:0]          desc_data     = '0;
  logic                 desc_last     = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic [47:0]          ring_in_data  = '0;
  wire                  ring_out_valid;
  wire  [47:0]          ring_out_data;
  logic                 map_req_valid = 1'b0;
  logic [10:0]          map_req_tone  = '0;
  logic                 map_req_last  = 1'b0;
  wire                  map_rsp_valid;
  wire  [155:0]         map_rsp_data;
  wire                  map_sym_ready;

  txfa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .enc_valid      (enc_valid),
    .enc_ready      (enc_ready),
    .enc_data       (enc_data),
    .enc_last       (enc_last),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .desc_last      (desc_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .map_req_valid  (map_req_valid),
    .map_req_tone   (map_req_tone),
    .map_req_last   (map_req_last),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_data   (map_rsp_data),
    .map_sym_ready  (map_sym_ready)
  );

  // ==========================================================================
  // Run control, errors and random numbers
  // ==========================================================================

  string           test_name  = "workload";
  int              seed       = 1;
  real             period_ns  = 0.962;
  int              errors     = 0;
  string           first_error = "";
  longint unsigned rng_state  = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 12)
      $display("[%0t] error: %s", $realtime, text);
  endfunction

  // Stop on too many errors, from a process that may wait
  initial begin : error_limit
    wait (errors >= 12);
    #1;
    finish_run();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    error($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ==========================================================================
  // Bench state of the core domain
  // ==========================================================================

  txfa_model model = new();

  // Edge numbering: values driven or seen at negedge k belong to the next rising edge k
  int cycle      = 0;
  int core_hold  = 12;
  int core_fall  = 0;
  int core_rise  = -FAR;

  // Encoder lanes
  typedef struct packed {
    int position;
    int symbol;
    int delay;
  } enc_hold_t;

  bit [64:0] enc_queue[LANES][$];
  int        enc_gap_pct[LANES];
  int        enc_pushed[LANES]  = '{default: 0};
  int        enc_popped[LANES]  = '{default: 0};
  enc_hold_t enc_hold[LANES][$];
  int        hold_plan[$];
  int        hold_cycles        = 2500;

  // Descriptor port
  bit [64:0] desc_queue[$];
  int        desc_gap_pct       = 0;
  int        desc_tables        = 0;
  int        desc_word_index    = 0;
  int        desc_first_edge[int];
  int        desc_commit_edge[int];
  bit        expect_desc_blocked = 0;

  // Mapper
  typedef struct packed {
    int          at_edge;
    bit          maybe;
    bit [155:0]  expect_word;
    bit [10:0]   tone;
    int          symbol;
  } pending_t;

  pending_t  pending[$];
  bit [11:0] manual[$];
  bit [11:0] plan[$];
  txfa_grid  read_grid;
  bit        window_open     = 0;
  int        window_edge     = -FAR;
  int        read_symbol     = -1;
  int        next_symbol     = 0;
  int        symbols_read    = 0;
  int        pulses          = 0;
  int        pulse_edge[$];
  int        symbol_edge[int];
  bit        map_auto        = 1;
  int        map_order       = 0;
  int        map_gap_pct     = 0;
  int        map_partial     = 0;
  bit        map_hold        = 0;
  int        hold_count      = 0;
  bit        measure_fill    = 0;
  int        fill_max        = 0;
  int        latency_max     = 0;

  // Expected register state
  bit [6:0]  status_expect   = '0;
  int        drop_candidates[$];
  int        fill_seen       = 0;
  int        core_resets     = 0;

  function automatic bit core_in_reset(int e);
    return e >= core_fall + 2 && (core_rise < core_fall || e <= core_rise + 1);
  endfunction

  function automatic bit core_outputs_low(int e);
    return e >= core_fall + 3 && (core_rise < core_fall || e <= core_rise + 2);
  endfunction

  function automatic bit core_settling(int e);
    return e >= core_fall && (core_rise < core_fall || e <= core_rise + 2);
  endfunction

  // Drop everything that a core reset clears
  function automatic void core_reset_state();
    for (int l = 0; l < LANES; l++) begin
      enc_queue[l].delete();
      enc_hold[l].delete();
      enc_pushed[l] = 0;
      enc_popped[l] = 0;
    end
    desc_queue.delete();
    desc_word_index = 0;
    desc_tables     = 0;
    desc_first_edge.delete();
    desc_commit_edge.delete();
    symbol_edge.delete();
    fill_seen = 0;
    core_resets++;
    manual.delete();
    plan.delete();
    for (int i = 0; i < pending.size(); i++)
      pending[i].maybe = 1;
    window_open   = 0;
    read_symbol   = -1;
    next_symbol   = 0;
    symbols_read  = 0;
    hold_count    = 0;
    status_expect = '0;
    drop_candidates.delete();
    model.reset();
  endfunction

  // ==========================================================================
  // Core-domain driver and checker
  // ==========================================================================

  always @(negedge clk) begin : core_side
    cycle++;

    // Reset
    if (core_hold > 0) begin
      if (rst_n) begin
        rst_n     = 1'b0;
        core_fall = cycle;
        core_reset_state();
      end
      core_hold--;
    end
    else if (!rst_n) begin
      rst_n     = 1'b1;
      core_rise = cycle;
    end

    check_core_outputs();
    drive_encoders();
    drive_descriptors();
    mapper_step();
  end

  function automatic void check_core_outputs();
    if (cycle < 2)
      return;
    if ($isunknown(enc_ready) || $isunknown(desc_ready) ||
        (cycle >= 3 && ($isunknown(map_sym_ready) || $isunknown(map_rsp_valid))))
      error($sformatf("unknown control output at edge %0d", cycle));
    if (core_in_reset(cycle)) begin
      if (enc_ready !== '0)
        error($sformatf("enc_ready %b high at edge %0d in core reset", enc_ready, cycle));
      if (desc_ready !== 1'b0)
        error($sformatf("desc_ready high at edge %0d in core reset", cycle));
    end
    if (core_outputs_low(cycle) && (map_sym_ready !== 1'b0 || map_rsp_valid !== 1'b0))
      error($sformatf("mapper output high at edge %0d in core reset", cycle));
    if (expect_desc_blocked && desc_ready === 1'b1)
      error($sformatf("desc_ready high at edge %0d while both tables are full", cycle));
  endfunction

  function automatic void drive_encoders();
    for (int l = 0; l < LANES; l++) begin
      bit ready;
      bit valid;
      ready = enc_ready[l] === 1'b1;
      valid = rst_n && enc_queue[l].size() > 0 && !chance(enc_gap_pct[l]) && !encoder_held(l);
      enc_valid[l] = valid;
      if (valid) begin
        enc_data[64*l +: 64] = enc_queue[l][0][63:0];
        enc_last[l]          = enc_queue[l][0][64];
      end
      else begin
        enc_data[64*l +: 64] = random64();
        enc_last[l]          = random32() & 1;
      end
      if (valid && ready) begin
        void'(enc_queue[l].pop_front());
        enc_popped[l]++;
      end
    end
  endfunction

  // A planned hold stops a lane before one word until the fill of its symbol has
  // run for the hold's delay. Fill n starts when symbol n-1 is made readable.
  function automatic bit encoder_held(int l);
    enc_hold_t hold;
    while (enc_hold[l].size() > 0 && enc_hold[l][0].position < enc_popped[l])
      void'(enc_hold[l].pop_front());
    if (enc_hold[l].size() == 0 || enc_hold[l][0].position != enc_popped[l])
      return 0;
    hold = enc_hold[l][0];
    return !(symbol_edge.exists(hold.symbol - 1) && cycle >= symbol_edge[hold.symbol - 1] + hold.delay);
  endfunction

  function automatic void drive_descriptors();
    bit ready;
    bit valid;
    ready = desc_ready === 1'b1;
    valid = rst_n && desc_queue.size() > 0 && !chance(desc_gap_pct);
    desc_valid = valid;
    if (valid) begin
      desc_data = desc_queue[0][63:0];
      desc_last = desc_queue[0][64];
    end
    else begin
      desc_data = random64();
      desc_last = random32() & 1;
    end
    if (valid && ready) begin
      if (desc_word_index == 0)
        desc_first_edge[desc_tables] = cycle;
      desc_word_index++;
      if (desc_queue[0][64]) begin
        desc_commit_edge[desc_tables] = cycle;
        desc_tables++;
        desc_word_index = 0;
      end
      void'(desc_queue.pop_front());
    end
  endfunction

  function automatic void build_plan();
    int order[TONES];
    int count;
    plan.delete();
    for (int t = 0; t < TONES; t++)
      order[t] = t;
    if (map_order != 0) begin
      for (int t = TONES - 1; t > 0; t--) begin
        int j;
        int swap;
        j        = below(t + 1);
        swap     = order[t];
        order[t] = order[j];
        order[j] = swap;
      end
    end
    count = (map_partial > 0) ? map_partial : TONES;
    for (int t = 0; t < count; t++) begin
      plan.push_back(12'(order[t]));
      if (map_order == 2 && chance(4))
        plan.push_back(12'(below(TONES)));
    end
    plan[plan.size() - 1][11] = 1'b1;
  endfunction

  function automatic void check_response();
    bit        valid;
    pending_t  head;
    // The response register holds its power-up value until the synchronized
    // reset reaches it at the third edge, so nothing is judged before that.
    if (cycle < 3)
      return;
    valid = map_rsp_valid === 1'b1;
    while (pending.size() > 0 && pending[0].maybe && pending[0].at_edge + MAP_LATENCY < cycle)
      void'(pending.pop_front());
    if (pending.size() > 0 && pending[0].at_edge + 16 < cycle) begin
      error($sformatf("no response to the request of tone %0d at edge %0d", pending[0].tone,
                      pending[0].at_edge));
      void'(pending.pop_front());
    end
    if (!valid)
      return;
    if (pending.size() == 0) begin
      error($sformatf("response at edge %0d without a request", cycle));
      return;
    end
    head = pending.pop_front();
    if (!head.maybe) begin
      if (cycle - head.at_edge > latency_max)
        latency_max = cycle - head.at_edge;
      if (cycle - head.at_edge != MAP_LATENCY)
        error($sformatf("response latency %0d for tone %0d requested at edge %0d",
                        cycle - head.at_edge, head.tone, head.at_edge));
      if ($isunknown(map_rsp_data))
        error($sformatf("unknown response data, tone %0d symbol %0d", head.tone, head.symbol));
      else if (map_rsp_data !== head.expect_word)
        report_word_mismatch(head, map_rsp_data);
    end
  endfunction

  function automatic void report_word_mismatch(pending_t head, bit [155:0] seen);
    string text;
    text = $sformatf("symbol %0d tone %0d:", head.symbol, head.tone);
    for (int s = 0; s < STREAMS; s++) begin
      bit [38:0] want;
      bit [38:0] got;
      want = head.expect_word[39*s +: 39];
      got  = seen[39*s +: 39];
      if (want != got)
        text = {text, $sformatf(" stream %0d want p%0d c%0d i%0d q%0d got p%0d c%0d i%0d q%0d", s,
                                want[38], want[37:36], $signed(want[17:0]), $signed(want[35:18]),
                                got[38], got[37:36], $signed(got[17:0]), $signed(got[35:18]))};
    end
    error(text);
  endfunction

  function automatic void mapper_step();
    bit       pulse;
    bit       request;
    bit [11:0] item;
    pending_t entry;

    check_response();

    // Symbol pulses
    pulse = map_sym_ready === 1'b1 && !core_settling(cycle);
    if (pulse) begin
      pulses++;
      if (window_open)
        error($sformatf("map_sym_ready at edge %0d before symbol %0d was released", cycle, read_symbol));
      if (measure_fill && pulse_edge.size() > 0 && cycle - pulse_edge[pulse_edge.size() - 1] > fill_max)
        fill_max = cycle - pulse_edge[pulse_edge.size() - 1];
      pulse_edge.push_back(cycle);
      read_symbol = next_symbol;
      symbol_edge[read_symbol] = cycle;
      next_symbol++;
      if (read_symbol >= model.total_symbols)
        error($sformatf("symbol %0d made readable, but only %0d were sent", read_symbol,
                        model.total_symbols));
      read_grid   = model.symbol(read_symbol);
      window_open = 1;
      window_edge = cycle;
      hold_count  = 0;
      if (map_auto)
        build_plan();
    end

    // Next request
    request = 0;
    item    = '0;
    if (rst_n) begin
      if (map_auto && window_open && window_edge < cycle && plan.size() > 0) begin
        if (plan.size() == 1 && map_hold) begin
          hold_count++;
          if (hold_count % 3 == 0) begin
            request = 1;
            item    = 12'(below(TONES));
          end
        end
        else if (!chance(map_gap_pct)) begin
          request = 1;
          item    = plan.pop_front();
        end
      end
      else if (manual.size() > 0) begin
        request = 1;
        item    = manual.pop_front();
      end
    end
    map_req_valid = request;
    map_req_tone  = request ? item[10:0] : 11'(random32());
    map_req_last  = request ? item[11] : random32() & 1;
    if (!request || core_in_reset(cycle))
      return;

    // Expected answer
    entry.at_edge = cycle;
    entry.maybe   = cycle >= core_fall && cycle < core_fall + 2;
    entry.tone    = item[10:0];
    entry.symbol  = -1;
    entry.expect_word = '0;
    if (window_open && window_edge < cycle) begin
      entry.expect_word = read_grid.response(item[10:0]);
      entry.symbol      = read_symbol;
      if (item[11]) begin
        window_open = 0;
        symbols_read++;
      end
    end
    else if (!entry.maybe) begin
      status_expect[STATUS_EARLY] = 1;
    end
    pending.push_back(entry);
  endfunction

  // ==========================================================================
  // Ring-domain driver and checker
  // ==========================================================================

  int         rcycle         = 0;
  int         ring_hold      = 6;
  int         ring_fall      = 0;
  int         ring_rise      = -FAR;
  bit [48:0]  ring_send[$];
  bit [47:0]  ring_expect[int];
  bit [47:0]  ring_responses[$];
  int         ring_outstanding = 0;
  int         ring_dropping    = 0;

  function automatic bit ring_in_reset(int e);
    return e >= ring_fall + 2 && (ring_rise < ring_fall || e <= ring_rise + 1);
  endfunction

  function automatic bit ring_outputs_low(int e);
    return e >= ring_fall + 3 && (ring_rise < ring_fall || e <= ring_rise + 2);
  endfunction

  function automatic bit [47:0] flit(int hop, int kind, int address, bit [31:0] data);
    return {6'(hop), 2'(kind), 8'(address), data};
  endfunction

  always @(negedge ring_clk) begin : ring_side
    rcycle++;

    // Reset
    if (ring_hold > 0) begin
      if (ring_rst_n) begin
        ring_rst_n       = 1'b0;
        ring_fall        = rcycle;
        ring_dropping    = ring_outstanding;
        ring_outstanding = 0;
      end
      ring_hold--;
    end
    else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_rise  = rcycle;
    end
    if (rcycle > ring_fall + 2)
      ring_dropping = 0;

    check_ring_output();
    drive_ring();
  end

  function automatic void check_ring_output();
    bit        valid;
    bit [47:0] data;
    if (rcycle < 3)
      return;
    if ($isunknown(ring_out_valid)) begin
      error($sformatf("unknown ring_out_valid at ring edge %0d", rcycle));
      return;
    end
    valid = ring_out_valid === 1'b1;
    data  = ring_out_data;
    if (valid && $isunknown(ring_out_data))
      error($sformatf("unknown ring_out_data at ring edge %0d", rcycle));
    if (ring_outputs_low(rcycle) && valid)
      error($sformatf("ring_out_valid high at ring edge %0d in ring reset", rcycle));
    if (ring_expect.exists(rcycle)) begin
      if (!valid || data !== ring_expect[rcycle])
        error($sformatf("ring edge %0d: passing flit %h expected, seen valid %b flit %h", rcycle,
                        ring_expect[rcycle], valid, data));
      ring_expect.delete(rcycle);
      return;
    end
    if (!valid)
      return;
    if (data[41:40] != 2'(KIND_OK) && data[41:40] != 2'(KIND_ERROR)) begin
      error($sformatf("ring edge %0d: node sent request flit %h", rcycle, data));
      return;
    end
    if (ring_outstanding > 0)
      ring_outstanding--;
    else if (ring_dropping > 0)
      ring_dropping--;
    else begin
      error($sformatf("ring edge %0d: response %h without a request", rcycle, data));
      return;
    end
    ring_responses.push_back(data);
  endfunction

  function automatic void drive_ring();
    bit [48:0] item;
    if (!ring_rst_n || ring_send.size() == 0) begin
      ring_in_valid = 1'b0;
      ring_in_data  = {random32(), random32()};
      return;
    end
    item = ring_send.pop_front();
    ring_in_valid = item[48];
    ring_in_data  = item[48] ? item[47:0] : {random32(), random32()};
    if (!item[48])
      return;
    if (ring_in_reset(rcycle))
      return;
    if (item[41:40] <= 2'(KIND_WRITE) && item[47:42] == 0)
      ring_outstanding++;
    else if (item[41:40] <= 2'(KIND_WRITE))
      ring_expect[rcycle + 1] = {item[47:42] - 6'd1, item[41:0]};
    else
      ring_expect[rcycle + 1] = item[47:0];
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ring_push(bit [47:0] value);
    ring_send.push_back({1'b1, value});
  endtask

  task automatic ring_gap(int count);
    repeat (count)
      ring_send.push_back('0);
  endtask

  task automatic wait_ring_sent();
    while (ring_send.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_response(int address, int timeout, output int kind, output bit [31:0] data);
    int limit;
    limit = rcycle + timeout;
    kind  = KIND_NONE;
    data  = '0;
    forever begin
      foreach (ring_responses[i]) begin
        if (int'(ring_responses[i][39:32]) == address) begin
          kind = int'(ring_responses[i][41:40]);
          data = ring_responses[i][31:0];
          ring_responses.delete(i);
          return;
        end
      end
      if (rcycle > limit)
        return;
      @(posedge ring_clk);
    end
  endtask

  task automatic reg_access(bit write, int address, bit [31:0] value, output int kind,
                            output bit [31:0] data);
    ring_push(flit(0, write ? KIND_WRITE : KIND_READ, address, value));
    ring_response(address, 60, kind, data);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int kind;
    reg_access(0, address, random32(), kind, data);
    if (kind != KIND_OK)
      error($sformatf("read of register %0h answered with kind %0d", address, kind));
  endtask

  task automatic reg_write(int address, bit [31:0] value);
    int        kind;
    bit [31:0] data;
    reg_access(1, address, value, kind, data);
    if (kind != KIND_OK)
      error($sformatf("write of register %0h answered with kind %0d", address, kind));
    else if (data != value)
      error($sformatf("write of register %0h returned %h, not its data %h", address, data, value));
  endtask

  task automatic reg_expect(int address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      error($sformatf("register %0h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic reg_expect_error(bit write, int address, bit [31:0] value);
    int        kind;
    bit [31:0] data;
    reg_access(write, address, value, kind, data);
    if (kind != KIND_ERROR)
      error($sformatf("%s of register %0h answered with kind %0d, error expected",
                      write ? "write" : "read", address, kind));
  endtask

  // ==========================================================================
  // Tables and encoder chunks
  // ==========================================================================

  bit [63:0] layout[$];
  bit [23:0] layout_binding;

  function automatic void layout_start();
    layout.delete();
    layout_binding = '0;
  endfunction

  function automatic void layout_bind(int lane, int stream);
    layout_binding = layout_binding | bind_lane(lane, stream);
  endfunction

  function automatic void layout_add(int start, int ru, int modulation, int mask,
                                     int l0, int l1, int l2, int l3, int gain);
    bit [11:0] lanes;
    lanes = lane_of_stream(0, l0) | lane_of_stream(1, l1) | lane_of_stream(2, l2) | lane_of_stream(3, l3);
    layout.push_back(entry_word(start, ru, modulation, mask, lanes, gain));
  endfunction

  function automatic txfa_ppdu layout_finish(int symbols, int header_entries = -1);
    txfa_ppdu    p;
    word_queue_t words;
    int          entries;
    entries = (header_entries >= 0) ? header_entries : layout.size();
    if (entries > MAX_ENTRIES)
      entries = MAX_ENTRIES;
    words.push_back(header_word(entries, symbols, layout_binding));
    foreach (layout[i])
      words.push_back(layout[i]);
    p = new();
    p.load(words);
    return p;
  endfunction

  // Chunk length policy for one entry and symbol
  function automatic int chunk_words(txfa_ppdu p, int n, int e, int pad_quarters, int extra_words,
                                     int random_pct);
    int full;
    int words;
    if (p.ru[e] > 5 || p.modulation[e] > 6)
      return 1 + below(6);
    full  = (p.coded_bits(e) + 63) / 64;
    words = full;
    if (n == p.symbols - 1 && pad_quarters < 4)
      words = (p.coded_bits(e) * pad_quarters / 4 + 63) / 64;
    else if (extra_words > 0 && n < p.symbols - 1)
      words = full + extra_words;
    else if (random_pct > 0 && chance(random_pct))
      words = chance(50) ? full - below(full) : full + 1 + below(4);
    return (words < 1) ? 1 : words;
  endfunction

  // The lane in hold_plan[n] stops in the middle of its last chunk of symbol n
  function automatic void submit(txfa_ppdu p, int pad_quarters = 4, int extra_words = 0,
                                 int random_pct = 0);
    int first_symbol;
    first_symbol = model.total_symbols;
    model.add(p);
    status_expect[3:0] = status_expect[3:0] | p.drop_streams();
    if (p.table_long)
      status_expect[STATUS_TABLE_LONG] = 1;
    if (p.symbols_zero)
      status_expect[STATUS_SYMBOLS_ZERO] = 1;
    if (p.any_drop()) begin
      drop_candidates.delete();
      for (int s = 0; s < STREAMS; s++)
        if (p.last_drop(s) >= 0)
          drop_candidates.push_back(p.last_drop(s));
    end

    for (int n = 0; n < p.symbols; n++) begin
      int held_lane;
      int held_entry;
      held_lane  = (n < hold_plan.size() && first_symbol + n > 0) ? hold_plan[n] : -1;
      held_entry = -1;
      for (int e = 0; e < p.entry_count; e++)
        if (held_lane >= 0 && p.stream_on_lane(e, held_lane) >= 0)
          held_entry = e;
      for (int e = 0; e < p.entry_count; e++) begin
        txfa_chunk c;
        bit        used;
        int        count;
        used = 0;
        for (int l = 0; l < LANES; l++)
          if (p.stream_on_lane(e, l) >= 0)
            used = 1;
        if (used) begin
          c     = new();
          count = chunk_words(p, n, e, pad_quarters, extra_words, random_pct);
          for (int w = 0; w < count; w++)
            c.words.push_back(random64());
          p.set_chunk(n, e, c);
          for (int l = 0; l < LANES; l++)
            if (p.stream_on_lane(e, l) >= 0)
              for (int w = 0; w < count; w++) begin
                if (l == held_lane && e == held_entry && w == count / 2)
                  enc_hold[l].push_back('{enc_pushed[l], first_symbol + n, hold_cycles});
                enc_queue[l].push_back({w == count - 1, c.words[w]});
                enc_pushed[l]++;
              end
        end
      end
    end
    hold_plan.delete();

    foreach (p.words[i])
      desc_queue.push_back({i == p.words.size() - 1, p.words[i]});
  endfunction

  // ==========================================================================
  // Layouts
  // ==========================================================================

  function automatic int random_gain();
    case (below(8))
      0:       return 1024;
      1:       return 4095;
      2:       return 512;
      3:       return 256 + 512 * below(4);
      default: return 1 + below(4095);
    endcase
  endfunction

  // One user on two 996-tone entries, streams of the mask on lanes 0 to 3
  function automatic txfa_ppdu layout_wide(int modulation, int mask, int symbols, int gain);
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(s, s);
    layout_add(28, 5, modulation, mask, 0, 1, 2, 3, gain);
    layout_add(1052, 5, modulation, mask, 0, 1, 2, 3, gain);
    return layout_finish(symbols);
  endfunction

  // Users A and B on the lower 996-tone RU, user C on four streams on the upper one
  function automatic txfa_ppdu layout_mu_mimo(int symbols);
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(s, s);
    layout_add(28, 5, 5, 4'b0011, 0, 1, 0, 0, 1024);
    layout_add(28, 5, 4, 4'b1100, 0, 0, 2, 3, 1536);
    layout_add(1052, 5, 6, 4'b1111, 0, 1, 2, 3, 900);
    return layout_finish(symbols);
  endfunction

  // Four 484-tone RUs, four streams each
  function automatic txfa_ppdu layout_484x4(int symbols);
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(s, s);
    layout_bind(4, 0);
    layout_bind(5, 1);
    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
    layout_add(512, 4, 5, 4'b1111, 4, 5, 2, 3, 2000);
    layout_add(1024, 4, 6, 4'b1111, 0, 1, 2, 3, 700);
    layout_add(1536, 4, 4, 4'b1111, 4, 5, 2, 3, 4095);
    return layout_finish(symbols);
  endfunction

  // 32 four-stream users on 52-tone RUs
  function automatic txfa_ppdu layout_52x32(int symbols);
    layout_start();
    bind_standard();
    for (int u = 0; u < 32; u++)
      layout_add(8 + 63 * u, 1, u % 7, 4'b1111, lane_for(0, u % 2), lane_for(1, u % 2),
                 lane_for(2, u % 2), lane_for(3, u % 2), 600 + 100 * (u % 30));
    return layout_finish(symbols);
  endfunction

  // Every lane on stream 0, one 242-tone RU each
  function automatic txfa_ppdu layout_one_stream(int symbols);
    layout_start();
    for (int l = 0; l < LANES; l++)
      layout_bind(l, 0);
    for (int l = 0; l < LANES; l++)
      layout_add(2 + 255 * l, 3, (l + 2) % 7, 4'b0001, l, 0, 0, 0, 700 + 300 * l);
    return layout_finish(symbols);
  endfunction

  function automatic int random_mask(int nss);
    int mask;
    mask = 0;
    while ($countones(mask) < nss)
      mask = mask | (1 << below(STREAMS));
    return mask;
  endfunction

  // Lane bound to stream s in the standard binding, lanes 4 and 5 doubling streams 0 and 1
  function automatic int lane_for(int s, bit alternate);
    return alternate ? s + 4 : s;
  endfunction

  function automatic void bind_standard();
    for (int l = 0; l < LANES; l++)
      layout_bind(l, l % STREAMS);
  endfunction

  // Random small RUs, one user each; faults adds malformed entries
  function automatic txfa_ppdu layout_ofdma(int symbols, int max_ru, int fault_pct);
    int position;
    layout_start();
    bind_standard();
    position = below(8);
    forever begin
      int ru;
      int nss;
      int mask;
      int modulation;
      int start;
      int lanes[STREAMS];
      ru = below(max_ru + 1);
      if (position + ru_size(ru) > TONES)
        break;
      start      = position;
      nss        = 1 + below(4);
      mask       = random_mask(nss);
      modulation = below(7);
      for (int s = 0; s < STREAMS; s++)
        lanes[s] = lane_for(s, below(2));
      if (fault_pct > 0 && chance(fault_pct)) begin
        case (below(6))
          0: lanes[below(STREAMS)] = below(LANES);
          1: lanes[0] = 2;
          2: ru = 6 + below(2);
          3: modulation = 7;
          4: start = (position > 40) ? position - 1 - below(30) : position;
          default: start = TONES - 10;
        endcase
      end
      layout_add(start, ru, modulation, mask, lanes[0], lanes[1], lanes[2], lanes[3], random_gain());
      position = position + ((ru <= 5) ? ru_size(ru) : 26) + below(4);
      if (layout.size() >= 60)
        break;
    end
    return layout_finish(symbols);
  endfunction

  // Every RU size on every stream; the variant sets the stream masks
  function automatic txfa_ppdu layout_sizes(int variant, int symbols);
    int position;
    int gains[8];
    gains = '{1024, 4095, 512, 256, 3000, 1536, 100, 2047};
    layout_start();
    bind_standard();
    position = 3;
    for (int ru = 0; ru < 6; ru++) begin
      int alternate;
      alternate = ru % 2;
      case (variant)
        0: for (int u = 0; u < STREAMS; u++)
             layout_add(position, ru, (ru + u) % 7, 1 << u, lane_for(0, alternate), lane_for(1, alternate),
                        2, 3, gains[(ru + u) % 8]);
        1: begin
          int mask_a;
          mask_a = (ru % 2) ? 4'b0011 : 4'b0101;
          layout_add(position, ru, (ru + 4) % 7, mask_a, lane_for(0, alternate), lane_for(1, alternate),
                     2, 3, gains[(ru + 4) % 8]);
          layout_add(position, ru, (ru + 5) % 7, 4'b1111 & ~mask_a, lane_for(0, alternate),
                     lane_for(1, alternate), 2, 3, gains[(ru + 5) % 8]);
        end
        2: layout_add(position, ru, (ru + 6) % 7, 4'b1111, lane_for(0, alternate), lane_for(1, alternate),
                      2, 3, gains[(ru + 6) % 8]);
        default: begin
          layout_add(position, ru, below(7), 4'b1011, lane_for(0, alternate), lane_for(1, alternate),
                     2, 3, (ru == 0) ? 0 : random_gain());
          layout_add(position, ru, below(7), 4'b0100, 0, 0, 2, 0, random_gain());
        end
      endcase
      position = position + ru_size(ru) + 1 + ru;
    end
    return layout_finish(symbols);
  endfunction

  // Lane l on stream (l + shift) mod 4, three single-stream users on each lane below tone 650.
  // The RUs of a stream touch, so the filler hands over the ranges at once and the third
  // command of a lane waits while the lane is still busy with its first, large RU.
  function automatic txfa_ppdu layout_rotation(int shift, int symbols);
    int starts[6];
    int sizes[6];
    starts = '{2, 244, 486, 512, 564, 590};
    sizes  = '{3, 3, 0, 1, 0, 1};
    layout_start();
    for (int l = 0; l < LANES; l++)
      layout_bind(l, (l + shift) % STREAMS);
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < STREAMS; s++) begin
        int lanes[STREAMS];
        int modulation;
        for (int i = 0; i < STREAMS; i++)
          lanes[i] = 0;
        lanes[s]   = (s + STREAMS - shift) % STREAMS + 4 * (k % 2);
        modulation = (k < 4) ? (3 * k + s + shift) % 7 : 2 + (k + s + shift) % 5;
        layout_add(starts[k] + s, sizes[k], modulation, 1 << s, lanes[0], lanes[1], lanes[2], lanes[3],
                   300 + 500 * k + 100 * s);
      end
    end
    return layout_finish(symbols);
  endfunction

  // 127 entries that keep all four pointers walking: a 26-tone user on stream 0, 1 or 2 in
  // every fourth entry, empty stream masks between them and a user on stream 3 in the last.
  // The pointers share the table port at 4 cycles an entry, and stream 3's filler waits for
  // the whole walk before its first null tone, which is the longest fill of a legal table.
  function automatic txfa_ppdu layout_walk(int symbols);
    int users[STREAMS];
    int position;
    layout_start();
    bind_standard();
    users    = '{default: 0};
    position = 0;
    for (int e = 0; e < MAX_ENTRIES - 1; e++) begin
      if (e % 4 == 2) begin
        int s;
        int lanes[STREAMS];
        s        = (e / 4) % 3;
        position = 26 * users[s];
        lanes    = '{default: 0};
        lanes[s] = lane_for(s, users[s] % 2);
        layout_add(position, 0, (e / 4) % 7, 1 << s, lanes[0], lanes[1], lanes[2], lanes[3], 300 + 60 * e);
        users[s]++;
      end
      else
        layout_add(position, 0, 0, 0, 0, 0, 0, 0, 1024);
    end
    layout_add(TONES - 26, 0, 6, 4'b1000, 0, 0, 0, lane_for(3, 1), 2500);
    return layout_finish(symbols);
  endfunction

  // Eight symbols on the rotated binding, lane n made to finish last in symbol n
  function automatic void submit_rotation(int shift);
    for (int l = 0; l < LANES; l++)
      hold_plan.push_back(l);
    submit(layout_rotation(shift, LANES));
  endfunction

  // ==========================================================================
  // Waiting and final checks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_manual();
    while (manual.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_symbols(int count, string what);
    int limit;
    limit = cycle + 6000 * (count - symbols_read + 1) + 20000;
    while (symbols_read < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        error($sformatf("timeout waiting for %s: %0d of %0d symbols read, %0d pulses", what,
                        symbols_read, count, pulses));
        finish_run();
      end
    end
  endtask

  task automatic wait_pulses(int count, string what);
    int limit;
    limit = cycle + 6000 * (count - pulses + 1) + 20000;
    while (pulses < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        error($sformatf("timeout waiting for %s: %0d pulses", what, pulses));
        finish_run();
      end
    end
  endtask

  task automatic check_drop_register();
    bit [31:0] value;
    bit        found;
    reg_read(ADDR_DROP, value);
    if (drop_candidates.size() == 0) begin
      if (value != 0)
        error($sformatf("DROP reads %h with no drop since reset", value));
      return;
    end
    found = 0;
    foreach (drop_candidates[i])
      if (value == 32'(drop_candidates[i]))
        found = 1;
    if (!found)
      error($sformatf("DROP reads %h (entry %0d stream %0d code %0d), expected the last drop %h of a stream",
                      value, value[6:0], value[9:8], value[12:10], drop_candidates[0]));
  endtask

  // Table that holds symbol g since core reset
  function automatic int table_of_symbol(int g);
    int base;
    base = 0;
    foreach (model.ppdus[i]) begin
      if (g < base + model.ppdus[i].symbols)
        return i;
      base += model.ppdus[i].symbols;
    end
    return -1;
  endfunction

  // Earliest edge at which fill g can start: its table committed and, after the
  // first symbol, symbol g-1 made readable; -1 when it cannot have started
  function automatic int fill_start_bound(int g);
    int table_index;
    int start;
    table_index = table_of_symbol(g);
    if (table_index < 0 || !desc_commit_edge.exists(table_index))
      return -1;
    start = desc_commit_edge[table_index];
    if (g > 0) begin
      if (!symbol_edge.exists(g - 1))
        return -1;
      if (symbol_edge[g - 1] > start)
        start = symbol_edge[g - 1];
    end
    return start;
  endfunction

  // FILL_CYCLES lies between 2,048 (once a symbol has been made readable) and the
  // longest span from a fill's earliest start to its pulse, or to the response for
  // a fill that has not pulsed; it never falls between core resets.
  task automatic check_fill_cycles(output bit [31:0] value);
    int resets;
    int lower;
    int upper;
    int start;
    resets = core_resets;
    lower  = (next_symbol > 0) ? TONES : 0;
    if (fill_seen > lower)
      lower = fill_seen;
    reg_read(ADDR_FILL_CYCLES, value);
    if (core_resets != resets || core_settling(cycle))
      return;
    upper = 0;
    for (int g = 0; g < next_symbol; g++) begin
      start = fill_start_bound(g);
      if (start >= 0 && symbol_edge[g] - start > upper)
        upper = symbol_edge[g] - start;
    end
    start = fill_start_bound(next_symbol);
    if (start >= 0 && cycle - start > upper)
      upper = cycle - start;
    if (int'(value) < lower || int'(value) > upper)
      error($sformatf("FILL_CYCLES reads %0d, expected %0d to %0d after %0d symbols", value, lower, upper,
                      next_symbol));
    fill_seen = int'(value);
  endtask

  task automatic check_status();
    bit [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value != 32'(status_expect))
      error($sformatf("STATUS reads %h, expected %h", value, status_expect));
  endtask

  // Everything sent has been read; check the registers against the model
  task automatic settle(bit fill_limit);
    bit [31:0] value;
    wait_symbols(model.total_symbols, "all symbols");
    wait_cycles(40);
    if (pulses > 0 && read_symbol + 1 != model.total_symbols)
      error($sformatf("%0d symbols made readable, %0d sent", read_symbol + 1, model.total_symbols));
    check_status();
    check_drop_register();
    reg_expect(ADDR_SYMBOLS, model.total_symbols);
    reg_expect(ADDR_PPDUS, model.ppdus.size());
    check_fill_cycles(value);
    if (fill_limit && value > FILL_LIMIT)
      error($sformatf("FILL_CYCLES reads %0d, above the limit of %0d", value, FILL_LIMIT));
    $display("note: FILL_CYCLES register %0d after %0d symbols", value, model.total_symbols);
    if (desc_ready !== 1'b1)
      error("desc_ready low with every table retired");
  endtask

  task automatic end_checks();
    wait_ring_sent();
    repeat (30)
      @(posedge ring_clk);
    if (ring_responses.size() != 0)
      error($sformatf("%0d ring responses left unclaimed, first %h", ring_responses.size(),
                      ring_responses[0]));
    if (ring_outstanding != 0)
      error($sformatf("%0d ring requests without a response", ring_outstanding));
    if (ring_expect.num() != 0)
      error($sformatf("%0d passing flits did not arrive", ring_expect.num()));
    if (pending.size() != 0)
      error($sformatf("%0d mapper requests without a response", pending.size()));
  endtask

  task automatic core_reset(int length);
    core_hold = length;
    wait (rst_n == 1'b0);
  endtask

  task automatic ring_reset(int length);
    ring_hold = length;
    wait (ring_rst_n == 1'b0);
  endtask

  // ==========================================================================
  // Model self-check with hand-computed values
  // ==========================================================================

  function automatic void check_model();
    int        polarity_start[16];
    txfa_ppdu  p;
    txfa_chunk c;
    txfa_grid  g;
    polarity_start = '{1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1};
    for (int n = 0; n < 16; n++)
      if (model.polarity[n] != polarity_start[n])
        error($sformatf("model: pilot polarity %0d is %0d", n, model.polarity[n]));

    // Rounding ties go up, saturation at 18 bits
    if (scale(1, 23170, 256) != 18'd5793 || scale(-1, 23170, 256) != -18'sd5792)
      error("model: QPSK tie at gain 256");
    if (scale(15, 2513, 512) != 18'd18848 || scale(-15, 2513, 512) != -18'sd18847)
      error("model: 256-QAM tie at gain 512");
    if (scale(63, 627, 4095) != 18'h1ffff || scale(-63, 627, 4095) != 18'h20000)
      error("model: saturation");
    if (scale(1, 32768, 1024) != 18'd32768)
      error("model: unity");
    if (gray_level(6'b000, 3) != -7 || gray_level(6'b100, 3) != 7 || gray_level(6'b110, 3) != 1 ||
        gray_level(6'b001, 3) != -5 || gray_level(6'b111, 3) != 3 || gray_level(6'b010, 3) != -1)
      error("model: Gray levels of 64-QAM");

    // 52-tone mapper and pilot skip
    if (model.mapped_at[1][0] != 0 || model.mapped_at[1][1] != 3 || model.mapped_at[1][16] != 1 ||
        model.mapped_at[1][2] != 7)
      error("model: 52-tone mapper");
    if (model.mapped_at[5][1] != 20 || model.mapped_at[5][49] != 1)
      error("model: 996-tone mapper");

    // 26-tone BPSK at gain 1024 from tone 100: bits 0 to 3 are 1,0,1,1 and 16 to 23 are ones.
    // Pilots of symbol 1 take p(5) = -1.
    layout_start();
    layout_bind(0, 0);
    layout_add(100, 0, 0, 4'b0001, 0, 0, 0, 0, 1024);
    p = layout_finish(2);
    c = new();
    c.words.push_back(64'h0000_0000_00ff_000d);
    p.set_chunk(1, 0, c);
    model.reset();
    model.add(p);
    g = model.symbol(1);
    if (g.word[0][100] != {1'b1, CLASS_DATA, 18'd0, 18'd32768} ||
        g.word[0][101] != {1'b1, CLASS_DATA, 18'd0, -18'sd32768} ||
        g.word[0][104] != {1'b1, CLASS_DATA, 18'd0, -18'sd32768} ||
        g.word[0][106] != {1'b1, CLASS_DATA, 18'd0, -18'sd32768} ||
        g.word[0][118] != {1'b1, CLASS_DATA, 18'd0, 18'd32768} ||
        g.word[0][120] != {1'b1, CLASS_DATA, 18'd0, 18'd32768} ||
        g.word[0][125] != {1'b1, CLASS_DATA, 18'd0, 18'd32768})
      error("model: 26-tone BPSK data");
    if (g.word[0][105] != {1'b1, CLASS_PILOT, 18'd0, -18'sd32768} ||
        g.word[0][119] != {1'b1, CLASS_PILOT, 18'd0, -18'sd32768})
      error("model: 26-tone pilots of symbol 1");
    if (g.word[0][126] != {1'b1, CLASS_UNALLOCATED, 36'd0} || g.word[1][100] != {1'b1, CLASS_UNALLOCATED, 36'd0})
      error("model: unallocated tones");
    model.reset();
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    measure_fill = 1;
    submit(layout_wide(6, 4'b1111, 3, 1024));
    submit(layout_mu_mimo(3));
    submit(layout_ofdma(3, 3, 0));
    submit(layout_484x4(3));
    submit(layout_52x32(2));
    settle(1);
    $display("FIGURE fill_cycles %0d", fill_max);
    $display("FIGURE read_latency %0d", latency_max);
    if (fill_max > FILL_LIMIT)
      error($sformatf("fill time %0d above the limit of %0d", fill_max, FILL_LIMIT));
    if (latency_max > LATENCY_LIMIT)
      error($sformatf("read latency %0d above the limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic run_modulations();
    bit [31:0] value;
    submit(layout_sizes(0, 2));
    submit(layout_sizes(1, 2));
    submit(layout_sizes(2, 2));
    submit(layout_sizes(3, 1));
    submit(layout_one_stream(1));
    submit_rotation(0);
    submit_rotation(1);
    wait_pulses(1, "first symbol");
    check_fill_cycles(value);
    wait_pulses(12, "symbol 12");
    check_fill_cycles(value);
    settle(0);
  endtask

  bit ring_traffic_stop = 0;
  bit ring_traffic_busy = 0;

  task automatic ring_traffic();
    bit [31:0] value;
    bit [31:0] data;
    ring_traffic_busy = 1;
    while (!ring_traffic_stop) begin
      value = random32();
      reg_write(ADDR_SCRATCH, value);
      repeat (below(3))
        ring_push(flit(1 + below(63), below(2), below(256), random32()));
      reg_expect(ADDR_SCRATCH, value);
      reg_expect(ADDR_ID, ID_VALUE);
      ring_push(flit(below(64), 2 + below(2), below(256), random32()));
      ring_gap(below(3));
      reg_read(ADDR_STATUS, data);
      check_fill_cycles(data);
    end
    ring_traffic_busy = 0;
  endtask

  task automatic stop_ring_traffic();
    ring_traffic_stop = 1;
    while (ring_traffic_busy)
      @(posedge ring_clk);
  endtask

  task automatic run_stalls();
    for (int l = 0; l < LANES; l++)
      enc_gap_pct[l] = 10 + below(60);
    desc_gap_pct = 50;
    map_order    = 2;
    map_gap_pct  = 30;
    fork
      ring_traffic();
    join_none
    submit(layout_ofdma(2, 3, 0));
    submit(layout_mu_mimo(1));
    submit(layout_ofdma(2, 5, 0), 2);

    // One encoder stops for a while in mid-symbol
    wait_pulses(1, "first stalled symbol");
    wait_cycles(500);
    enc_gap_pct[2] = 100;
    wait_cycles(5000);
    enc_gap_pct[2] = 20;
    wait_symbols(3, "stalled symbols");
    map_gap_pct = 70;
    wait_symbols(model.total_symbols, "stalled symbols");
    stop_ring_traffic();
    settle(0);
  endtask

  task automatic run_malformed();
    txfa_ppdu  p;
    bit [31:0] value;
    int        overlap_first;

    // Every check code; lane 7 is left unbound
    layout_start();
    for (int l = 0; l < 7; l++)
      layout_bind(l, l % STREAMS);
    layout_add(0, 3, 2, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(10, 2, 3, 4'b0010, 0, 7, 0, 0, 1024);
    layout_add(20, 1, 1, 4'b0100, 0, 0, 0, 0, 1024);
    layout_add(30, 6, 1, 4'b0010, 0, 1, 0, 0, 1024);
    layout_add(40, 1, 7, 4'b0010, 0, 5, 0, 0, 1024);
    layout_add(100, 3, 4, 4'b0001, 4, 0, 0, 0, 2048);
    layout_add(300, 0, 0, 4'b0001, 4, 0, 0, 0, 3000);
    layout_add(325, 0, 1, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(500, 2, 5, 4'b1000, 0, 0, 0, 3, 1024);
    layout_add(400, 0, 1, 4'b1000, 0, 0, 0, 3, 1024);
    layout_add(700, 1, 6, 4'b1000, 0, 0, 0, 3, 1024);
    layout_add(1000, 4, 2, 4'b1110, 0, 1, 2, 6, 1024);
    layout_add(1010, 1, 7, 4'b0010, 0, 5, 0, 0, 1024);
    layout_add(1100, 0, 3, 4'b0010, 0, 1, 0, 0, 1024);
    layout_add(1600, 1, 4, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(1900, 3, 1, 4'b0100, 0, 0, 2, 0, 1024);
    layout_add(2040, 0, 2, 4'b1000, 0, 0, 0, 3, 1024);
    p = layout_finish(2);
    submit(p);
    settle(0);
    reg_write(ADDR_STATUS, 32'h7f);
    status_expect = '0;
    check_status();

    // Empty table, and a header longer than its entries
    layout_start();
    bind_standard();
    submit(layout_finish(1));
    layout_start();
    bind_standard();
    layout_add(200, 2, 2, 4'b0011, 0, 1, 0, 0, 1024);
    layout_add(2000, 1, 1, 4'b0001, 4, 0, 0, 0, 1024);
    submit(layout_finish(1, 5));
    settle(0);
    reg_expect(ADDR_DROP, (3 << 10) | (0 << 8) | 1);

    // 128 words: 127 entries of 26 tones, one out of order
    layout_start();
    bind_standard();
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      int s;
      int slot;
      s    = e % 2;
      slot = e / 2;
      if (e == 90)
        layout_add(26 * slot - 30, 0, 1, 1 << s, lane_for(0, slot % 2), lane_for(1, slot % 2), 0, 0, 1024);
      else
        layout_add(26 * slot, 0, e % 3, 1 << s, lane_for(0, slot % 2), lane_for(1, slot % 2), 0, 0,
                   500 + e);
    end
    p = layout_finish(1);
    if (p.words.size() != TABLE_WORDS)
      error("bench: the full table is not 128 words");
    submit(p);
    settle(0);
    reg_expect(ADDR_DROP, (4 << 10) | (0 << 8) | 90);

    // Longer than 128 words, and one illegal modulation
    layout_start();
    bind_standard();
    for (int e = 0; e < MAX_ENTRIES + 3; e++)
      layout_add(26 * (e / 4), 0, (e == 5) ? 7 : 1, 1 << (e % 4), 0, 1, 2, 3, 1024);
    p = layout_finish(1);
    if (!p.table_long || p.entry_count != MAX_ENTRIES)
      error("bench: the long table is not longer than 128 words");
    submit(p);
    settle(0);
    reg_expect(ADDR_DROP, (2 << 10) | (1 << 8) | 5);

    // Zero symbols, and a lane bound to another stream
    layout_start();
    bind_standard();
    layout_add(64, 4, 6, 4'b1001, 0, 0, 0, 2, 1024);
    layout_add(600, 3, 5, 4'b0110, 0, 1, 2, 0, 1024);
    submit(layout_finish(0));
    settle(0);
    reg_expect(ADDR_DROP, (1 << 10) | (3 << 8) | 0);

    // Two four-stream 484-tone users overlap a 996-tone user on stream 0, where
    // lane 0 discards both 351-word chunks between its own two RUs. The fill
    // runs past the limit, which holds for legal tables only, so its figure
    // goes out under a name of its own.
    layout_start();
    bind_standard();
    layout_add(0, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
    layout_add(512, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
    layout_add(1052, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    overlap_first = model.total_symbols;
    submit(layout_finish(2));
    wait_pulses(overlap_first + 1, "the first symbol of the overlapping users");
    measure_fill = 1;
    settle(0);
    reg_expect(ADDR_DROP, (4 << 10) | (0 << 8) | 2);

    // The pulse interval must be the fill itself, not a wait for the mapper
    reg_read(ADDR_FILL_CYCLES, value);
    if (fill_max < int'(value) || fill_max > int'(value) + 4)
      error($sformatf("pulse interval %0d around the overlapping users, FILL_CYCLES %0d", fill_max, value));
    $display("FIGURE drop_fill_cycles %0d", fill_max);
  endtask

  task automatic run_mapper();
    bit [31:0] value;

    // Requests before the first symbol, some with last
    for (int i = 0; i < 40; i++)
      manual.push_back({1'(i % 7 == 3), 11'(below(TONES))});
    wait_manual();
    wait_cycles(10);
    check_status();
    reg_write(ADDR_STATUS, 32'h10);
    status_expect[STATUS_EARLY] = 0;
    check_status();

    // Early requests up to the pulse, then a held symbol
    map_hold = 1;
    for (int i = 0; i < 4000; i++)
      manual.push_back({1'b0, 11'(below(TONES))});
    submit(layout_ofdma(4, 5, 0));
    wait_pulses(1, "first symbol");
    manual.delete();
    while (plan.size() != 1)
      @(posedge clk);
    wait_cycles(6000);
    if (pulses != 1)
      error("the fill swapped while the read buffer was held");
    map_partial = 200;
    map_order   = 1;
    map_hold    = 0;
    wait_symbols(1, "release of the held symbol");

    // Partial read, then requests after the release with last
    wait_pulses(2, "second symbol");
    wait_symbols(2, "partial read");
    map_partial = 0;
    for (int i = 0; i < 60; i++)
      manual.push_back({1'(i % 5 == 0), 11'(below(TONES))});
    wait_manual();

    // Slow mapper, then random order with repeats
    map_gap_pct = 60;
    wait_symbols(3, "slow read");
    map_gap_pct = 10;
    map_order   = 2;
    settle(0);
    reg_read(ADDR_STATUS, value);
    if (!value[STATUS_EARLY])
      error("STATUS.early clear after requests outside the window");
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    int        kind;
    bit [31:0] data;

    // Traffic with a drop, then a short reset in the middle of a symbol
    layout_start();
    bind_standard();
    layout_add(0, 4, 4, 4'b0111, 0, 1, 2, 0, 1024);
    layout_add(600, 3, 6, 4'b1001, 4, 0, 0, 2, 1024);
    layout_add(900, 5, 5, 4'b1111, 0, 5, 2, 3, 1024);
    submit(layout_finish(3));
    reg_write(ADDR_SCRATCH, 32'h1234_abcd);
    wait_pulses(2, "traffic before reset");
    wait_cycles(700);

    // A write that meets the reset must not take effect after it
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h5555_aaaa));
    wait_ring_sent();
    core_reset(3 + below(3));

    // Access at every port in the first cycle after the reset
    layout_start();
    bind_standard();
    layout_add(10, 3, 3, 4'b0011, 0, 1, 0, 0, 1024);
    layout_add(300, 4, 6, 4'b1111, 4, 5, 2, 3, 2500);
    layout_add(1040, 5, 1, 4'b1100, 0, 0, 6, 7, 1024);
    submit(layout_finish(3));
    for (int l = 0; l < LANES; l++)
      if (enc_queue[l].size() == 0)
        error($sformatf("bench: lane %0d has no word after the reset", l));
    for (int i = 0; i < 4; i++)
      manual.push_back({1'b0, 11'(17 * i)});
    wait (rst_n == 1'b1);
    reg_access(0, ADDR_CONTROL, '0, kind, data);
    if (kind == KIND_OK && data != 1)
      error($sformatf("CONTROL reads %h just after a core reset", data));
    if (kind != KIND_OK && kind != KIND_ERROR)
      error("no response to the read in the first ring cycle after the core reset");
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_OK && kind != KIND_ERROR)
      error("no response to the write that met the core reset");
    reg_expect(ADDR_SCRATCH, 0);
    reg_expect(ADDR_CONTROL, 1);
    reg_expect(ADDR_SYMBOLS, 0);
    reg_expect(ADDR_PPDUS, 0);
    reg_expect(ADDR_FILL_CYCLES, 0);
    reg_expect(ADDR_DROP, 0);
    check_status();
    settle(0);

    // Long reset with register accesses inside it
    layout_start();
    bind_standard();
    layout_add(100, 5, 6, 4'b1111, 0, 1, 2, 3, 1024);
    submit(layout_finish(4));
    wait_pulses(pulses + 1, "traffic before the long reset");
    wait_cycles(300);
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h7777_0000));
    wait_ring_sent();
    core_reset(1500);
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_OK && kind != KIND_ERROR)
      error("no response to the write that met the long core reset");
    wait_cycles(100);
    reg_expect_error(1, ADDR_SCRATCH, 32'hdead_beef);
    reg_expect_error(1, ADDR_CONTROL, 32'h0);
    reg_expect_error(0, ADDR_ID, 32'h0);
    if (rst_n !== 1'b0)
      error("bench: the long reset ended before its accesses");
    layout_start();
    bind_standard();
    layout_add(50, 2, 2, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(50, 4, 5, 4'b0110, 0, 1, 2, 0, 1024);
    submit(layout_finish(2));
    wait (rst_n == 1'b1);
    repeat (5)
      @(posedge ring_clk);
    reg_expect(ADDR_SCRATCH, 0);
    reg_expect(ADDR_CONTROL, 1);
    settle(0);
  endtask

  task automatic run_ring_reset();
    int        kind;
    bit [31:0] data;
    real       release_ns;
    real       arrival_ns;
    real       core_edge_ns;

    submit(layout_ofdma(2, 4, 0));
    submit(layout_mu_mimo(2));
    reg_write(ADDR_SCRATCH, 32'h1111_2222);
    wait_pulses(1, "traffic before the ring reset");

    // Ring reset during a read, flits at the ring in the first cycles after it
    ring_push(flit(0, KIND_READ, ADDR_SCRATCH, '0));
    wait_ring_sent();
    ring_reset(5);
    ring_push(flit(0, KIND_READ, ADDR_ID, '0));
    ring_push(flit(3, KIND_READ, ADDR_ID, 32'h5555_0001));
    ring_push(flit(0, KIND_READ, ADDR_SCRATCH, '0));
    ring_push(flit(2, KIND_WRITE, ADDR_SCRATCH, 32'h5555_0002));
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_OK || data != 32'h1111_2222)
      error($sformatf("SCRATCH after a ring reset: kind %0d data %h", kind, data));
    ring_response(ADDR_ID, 20, kind, data);
    if (kind != KIND_NONE)
      error("a flit that arrived in ring reset was answered");

    // Ring reset during a write
    wait_pulses(pulses + 1, "traffic");
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h3333_4444));
    wait_ring_sent();
    ring_reset(3);
    wait (ring_rst_n == 1'b1);
    repeat (4)
      @(posedge ring_clk);
    reg_read(ADDR_SCRATCH, data);
    if (data != 32'h1111_2222 && data != 32'h3333_4444)
      error($sformatf("SCRATCH reads %h after a ring reset during a write", data));
    reg_expect(ADDR_CONTROL, 1);
    reg_expect(ADDR_ID, ID_VALUE);

    // Ring reset with passing flits, the core untouched
    for (int i = 0; i < 6; i++)
      ring_push(flit(1 + i, KIND_READ, 20 + i, random32()));
    wait_ring_sent();
    ring_reset(4);
    wait (ring_rst_n == 1'b1);
    for (int i = 0; i < 6; i++)
      ring_push(flit(1 + i, KIND_WRITE, 30 + i, random32()));
    settle(0);

    // Ring reset inside a long core reset. A write reaches the node at the first
    // ring edge out of ring reset, about 3 ns before the core reset ends, so it
    // must be refused although the core is running one ring cycle later.
    core_reset(FAR);
    wait_cycles(20);
    ring_reset(FAR);
    repeat (4)
      @(posedge ring_clk);
    ring_gap(2);
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h6666_9999));
    @(posedge ring_clk);
    release_ns = $realtime + RING_HALF;
    ring_hold  = 0;
    #(release_ns + 27.0 - $realtime);
    core_hold = 0;
    wait (rst_n == 1'b1);
    arrival_ns   = release_ns + 5.0 * RING_HALF;
    core_edge_ns = $realtime + period_ns / 2.0;
    if (arrival_ns > core_edge_ns + period_ns - 1.0 ||
        arrival_ns + 2.0 * RING_HALF < core_edge_ns + 2.0 * period_ns)
      error($sformatf("bench: write at %0.3f ns and core reset release at %0.3f ns out of step", arrival_ns,
                      core_edge_ns));
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_ERROR)
      error($sformatf("write arriving in core reset just after a ring reset answered with kind %0d", kind));
    repeat (6)
      @(posedge ring_clk);
    reg_expect(ADDR_SCRATCH, 0);
    reg_expect(ADDR_CONTROL, 1);
    settle(0);
  endtask

  task automatic run_registers();
    int        kind;
    bit [31:0] data;
    bit [31:0] value;
    int        seen;

    // Defaults
    reg_expect(ADDR_ID, ID_VALUE);
    reg_read(ADDR_PARAM, value);
    if (value[3:0] != LANES || value[7:4] != 0 || value[15:8] == 0 || value[31:16] != 0)
      error($sformatf("PARAM reads %h", value));
    reg_expect(ADDR_CONTROL, 1);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_DROP, 0);
    reg_expect(ADDR_SYMBOLS, 0);
    reg_expect(ADDR_PPDUS, 0);
    reg_expect(ADDR_FILL_CYCLES, 0);
    reg_expect(ADDR_SCRATCH, 0);

    // Writes to read-only and unused addresses
    reg_expect_error(1, ADDR_ID, 32'h0);
    reg_expect_error(1, ADDR_PARAM, 32'hffff_ffff);
    reg_expect_error(1, ADDR_DROP, 32'hffff_ffff);
    reg_expect_error(1, ADDR_SYMBOLS, 32'h1);
    reg_expect_error(1, ADDR_PPDUS, 32'h1);
    reg_expect_error(1, ADDR_FILL_CYCLES, 32'h1);
    reg_expect_error(1, 8'h09, 32'h1);
    reg_expect_error(1, 8'h80, 32'h1);
    reg_expect_error(1, 8'hff, 32'h1);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_PARAM, value);
    reg_expect(ADDR_DROP, 0);
    reg_expect(ADDR_SYMBOLS, 0);

    // Read and write patterns
    reg_write(ADDR_SCRATCH, 32'hffff_ffff);
    reg_expect(ADDR_SCRATCH, 32'hffff_ffff);
    reg_write(ADDR_SCRATCH, 32'h0);
    reg_expect(ADDR_SCRATCH, 32'h0);
    reg_write(ADDR_SCRATCH, 32'ha5a5_5a5a);
    reg_expect(ADDR_SCRATCH, 32'ha5a5_5a5a);
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    reg_expect(ADDR_CONTROL, 0);
    reg_write(ADDR_CONTROL, 32'hffff_ffff);
    reg_expect(ADDR_CONTROL, 1);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 0);

    // Second request while one is held
    ring_push(flit(0, KIND_READ, ADDR_SCRATCH, '0));
    ring_push(flit(0, KIND_READ, ADDR_ID, '0));
    ring_response(ADDR_ID, 60, kind, data);
    if (kind != KIND_ERROR)
      error($sformatf("second request while one is held answered with kind %0d", kind));
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_OK || data != 32'ha5a5_5a5a)
      error($sformatf("held read answered with kind %0d data %h", kind, data));
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h0000_1111));
    ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h0000_2222));
    ring_response(ADDR_SCRATCH, 60, kind, data);
    seen = kind;
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (!((seen == KIND_ERROR && kind == KIND_OK) || (seen == KIND_OK && kind == KIND_ERROR)))
      error($sformatf("two writes in a row answered with kinds %0d and %0d", seen, kind));
    reg_expect(ADDR_SCRATCH, 32'h0000_1111);

    // Flits for other nodes and responses pass through
    ring_push(flit(1, KIND_READ, ADDR_SCRATCH, 32'h1));
    ring_push(flit(63, KIND_WRITE, ADDR_ID, 32'h2));
    ring_push(flit(0, KIND_OK, ADDR_SCRATCH, 32'h3));
    ring_push(flit(17, KIND_ERROR, 8'h44, 32'h4));
    ring_gap(2);
    ring_push(flit(0, KIND_READ, ADDR_SCRATCH, '0));
    for (int i = 0; i < 8; i++)
      ring_push(flit(2 + i, i % 4, 8'h10 + i, random32()));
    ring_response(ADDR_SCRATCH, 60, kind, data);
    if (kind != KIND_OK || data != 32'h0000_1111)
      error($sformatf("read between passing flits answered with kind %0d data %h", kind, data));

    // Status flags with traffic: early requests, drops on streams 1 and 2
    for (int i = 0; i < 10; i++)
      manual.push_back({1'b0, 11'(i)});
    wait_manual();
    layout_start();
    bind_standard();
    layout_add(0, 4, 3, 4'b0011, 0, 1, 0, 0, 1024);
    layout_add(100, 2, 2, 4'b0010, 0, 7, 0, 0, 1024);
    layout_add(1990, 3, 2, 4'b0100, 0, 0, 2, 0, 1024);
    layout_add(600, 5, 6, 4'b1101, 4, 0, 2, 3, 1024);
    submit(layout_finish(2));
    settle(0);
    reg_write(ADDR_STATUS, 32'h10);
    reg_expect(ADDR_STATUS, 32'h06);
    reg_write(ADDR_STATUS, 32'h02);
    reg_expect(ADDR_STATUS, 32'h04);
    reg_write(ADDR_STATUS, 32'h7f);
    reg_expect(ADDR_STATUS, 32'h00);
    status_expect = '0;

    // fill_enable stops new symbols and resumes them
    submit(layout_ofdma(4, 5, 0));
    wait_pulses(pulses + 1, "symbol before fill_enable is cleared");
    reg_write(ADDR_CONTROL, 32'h0);
    seen = pulses;
    wait_cycles(3 * FILL_LIMIT);
    if (pulses > seen + 2)
      error($sformatf("%0d symbols after fill_enable was cleared", pulses - seen));
    reg_read(ADDR_SYMBOLS, value);
    wait_cycles(500);
    reg_expect(ADDR_SYMBOLS, value);
    if (symbols_read == model.total_symbols)
      error("every symbol was filled with fill_enable clear");
    reg_write(ADDR_CONTROL, 32'h1);
    settle(0);
  endtask

  task automatic run_padding();
    bit [31:0] value;
    submit(layout_wide(6, 4'b1111, 2, 1024), 1);
    submit(layout_wide(5, 4'b0011, 1, 2048), 2);
    submit(layout_wide(3, 4'b1011, 2, 3000), 3);
    submit_rotation(2);
    submit_rotation(3);
    submit(layout_wide(2, 4'b1111, 2, 1024), 4, 3);
    submit(layout_wide(4, 4'b0110, 2, 512), 4, 9);
    wait_pulses(1, "first symbol");
    check_fill_cycles(value);
    settle(0);
  endtask

  task automatic run_ppdu();
    bit [31:0] value;
    int        walk_first;
    submit(layout_ofdma(10, 3, 0));
    wait_pulses(3, "symbol 3 of the first PPDU");
    submit(layout_484x4(2));
    wait (desc_tables == 2);
    if (pulses != 3)
      error($sformatf("bench: the second table was committed after pulse %0d", pulses));
    wait_cycles(3);
    expect_desc_blocked = 1;
    submit(layout_sizes(2, 1));
    wait_pulses(9, "symbol 9 of the first PPDU");
    expect_desc_blocked = 0;

    // Longest walk, its first fill right after a table change
    walk_first = model.total_symbols;
    submit(layout_walk(2));
    wait_pulses(walk_first, "the symbol before the longest walk");
    measure_fill = 1;
    settle(1);
    if (desc_first_edge[2] <= pulse_edge[8])
      error($sformatf("third table taken at edge %0d, before the last symbol of the first PPDU started at %0d",
                      desc_first_edge[2], pulse_edge[8]));

    // The pulse interval must be the fill itself, not a wait for the mapper or a table
    reg_read(ADDR_FILL_CYCLES, value);
    if (fill_max < int'(value) || fill_max > int'(value) + 4)
      error($sformatf("pulse interval %0d around the longest walk, FILL_CYCLES %0d", fill_max, value));
    $display("FIGURE fill_cycles %0d", fill_max);
    $display("FIGURE read_latency %0d", latency_max);
    if (fill_max > FILL_LIMIT)
      error($sformatf("fill time %0d above the limit of %0d", fill_max, FILL_LIMIT));
    if (latency_max > LATENCY_LIMIT)
      error($sformatf("read latency %0d above the limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic run_random();
    for (int l = 0; l < LANES; l++)
      enc_gap_pct[l] = chance(50) ? below(40) : 0;
    desc_gap_pct = below(50);
    map_order    = below(3);
    map_gap_pct  = below(20);
    fork
      ring_traffic();
    join_none
    for (int i = 0; i < 3; i++)
      submit(layout_ofdma(1 + below(2), below(6), 12), chance(30) ? 1 + below(4) : 4, 0, 10);
    submit(layout_sizes(below(4), 1));
    wait_symbols(model.total_symbols, "random symbols");
    stop_ring_traffic();
    settle(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'hd1b5_4a32_d192_ed03);
    for (int i = 0; i < 8; i++)
      void'(random32());
    for (int l = 0; l < LANES; l++)
      enc_gap_pct[l] = 0;
    check_model();

    wait (rst_n == 1'b1 && ring_rst_n == 1'b1);
    repeat (3)
      @(posedge ring_clk);
    case (test_name)
      "workload":       run_workload();
      "modulations":    run_modulations();
      "stalls":         run_stalls();
      "malformed":      run_malformed();
      "mapper":         run_mapper();
      "core_reset":     run_core_reset();
      "ring_reset":     run_ring_reset();
      "registers":      run_registers();
      "padding":        run_padding();
      "ppdu":           run_ppdu();
      "random":         run_random();
      default:          error($sformatf("unknown run %s", test_name));
    endcase
    end_checks();
    finish_run();
  end

endmodule

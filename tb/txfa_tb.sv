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
  localparam real EDGE_MARGIN   = 0.1;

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
  localparam int STATUS_FILL_LATE    = 7;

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

  // Paced lanes
  typedef struct packed {
    int position;
    int pause;
  } enc_pace_t;

  enc_pace_t enc_pace[LANES][$];
  int        enc_edge[LANES]    = '{default: -FAR};
  bit        pace_encoders      = 0;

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
    bit [7:0]    expect_class;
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

  // A table whose symbols lie from tally_first to before tally_end has its wrong tones
  // counted by entry rather than reported one by one, so that every RU of the table is
  // judged before the error limit ends the run; tally_report gives the flagged RUs.
  txfa_ppdu  tally_ppdu      = null;
  int        tally_first     = 0;
  int        tally_end       = 0;
  int        tally_tones[int];
  string     tally_text[int];

  // Expected register state
  bit [7:0]  status_expect   = '0;
  int        drop_candidates[$];
  int        fill_seen       = 0;
  int        core_resets     = 0;
  int        late_base       = 0;
  bit        late_unsure     = 0;
  bit [31:0] control_expect  = CONTROL_RESET;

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
      enc_pace[l].delete();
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
    late_base     = 0;
    late_unsure   = 0;
    control_expect = CONTROL_RESET;
    drop_candidates.delete();
    model.reset();
  endfunction

  // ==========================================================================
  // 80 MHz tone plan (IEEE Std 802.11be-2024, clause 36)
  // ==========================================================================

  // Subcarriers relative to the subblock's centre. Each 40 MHz half holds the 40 MHz
  // layout shifted by 256 subcarriers. Each list holds the first subcarrier of the RUs
  // below the centre; an RU above it is the mirror of one below, subcarrier k to -k. The
  // 26-tone RU 19 (index 18) is not defined.
  localparam int PLAN_26_FIRST[18]  = '{-499, -473, -445, -419, -392, -365, -339, -311, -285, -252, -226,
                                        -198, -172, -145, -118, -92, -64, -38};
  localparam int PLAN_52_FIRST[8]   = '{-499, -445, -365, -311, -252, -198, -118, -64};
  localparam int PLAN_106_FIRST[4]  = '{-499, -365, -252, -118};
  localparam int PLAN_242_FIRST[2]  = '{-500, -253};
  localparam int PLAN_484_FIRST[1]  = '{-500};

  // Pilot subcarriers, both signs
  localparam int PLAN_PILOTS_SMALL[36] = '{18, 32, 44, 58, 72, 86, 98, 112, 126, 140, 152, 166, 178, 192, 206,
                                           220, 232, 246, 266, 280, 292, 306, 320, 334, 346, 360, 372, 386,
                                           400, 414, 426, 440, 454, 468, 480, 494};
  localparam int PLAN_PILOTS_LARGE[16] = '{18, 44, 86, 112, 152, 178, 220, 246, 266, 292, 334, 360, 400, 426,
                                           468, 494};
  localparam int PLAN_PILOTS_996[8]    = '{18, 86, 152, 220, 266, 334, 400, 468};

  // 26-tone RUs (index) whose pilots no 52-tone RU holds
  localparam int PLAN_26_ALONE[4] = '{4, 13, 23, 32};

  typedef int int_queue_t[$];

  // Subcarriers of RU number index + 1 of a size, and the nulls inside it (none when
  // null_low > null_high); 0 when the tone plan has no such RU
  function automatic bit plan_span(int ru, int index, output int first, output int last,
                                   output int null_low, output int null_high);
    int below_count;
    int mirror;
    first     = 0;
    last      = -1;
    null_low  = 1;
    null_high = 0;
    if (ru < 0 || ru > 5 || index < 0 || index >= ru_count(ru) || (ru == 0 && index == 18))
      return 0;
    case (ru)
      0:       below_count = 18;
      1:       below_count = 8;
      2:       below_count = 4;
      3:       below_count = 2;
      4:       below_count = 1;
      default: below_count = 0;
    endcase
    if (ru == 5) begin
      first     = -500;
      last      = 500;
      null_low  = -2;
      null_high = 2;
      return 1;
    end
    mirror = (index < below_count) ? index : ru_count(ru) - 1 - index;
    case (ru)
      0:       first = PLAN_26_FIRST[mirror];
      1:       first = PLAN_52_FIRST[mirror];
      2:       first = PLAN_106_FIRST[mirror];
      3:       first = PLAN_242_FIRST[mirror];
      default: first = PLAN_484_FIRST[mirror];
    endcase
    last = first + ru_size(ru) - 1;
    if (ru == 4) begin
      last      = -12;
      null_low  = -258;
      null_high = -254;
    end
    if (index >= below_count) begin
      mirror    = first;
      first     = -last;
      last      = -mirror;
      mirror    = null_low;
      null_low  = -null_high;
      null_high = -mirror;
    end
    return 1;
  endfunction

  function automatic bit plan_defined(int ru, int index);
    int first;
    int last;
    int null_low;
    int null_high;
    return plan_span(ru, index, first, last, null_low, null_high);
  endfunction

  function automatic bit plan_pilot(int ru, int k);
    int magnitude;
    magnitude = (k < 0) ? -k : k;
    case (ru)
      0, 1: foreach (PLAN_PILOTS_SMALL[i])
              if (PLAN_PILOTS_SMALL[i] == magnitude)
                return 1;
      2, 3, 4: foreach (PLAN_PILOTS_LARGE[i])
                 if (PLAN_PILOTS_LARGE[i] == magnitude)
                   return 1;
      default: foreach (PLAN_PILOTS_996[i])
                 if (PLAN_PILOTS_996[i] == magnitude)
                   return 1;
    endcase
    return 0;
  endfunction

  // Tones of the RU, from its first, that carry the standard's pilot subcarriers; none
  // for an RU that the tone plan does not define
  function automatic int_queue_t plan_pilots(int ru, int index);
    int_queue_t positions;
    int         first;
    int         last;
    int         null_low;
    int         null_high;
    int         position;
    if (!plan_span(ru, index, first, last, null_low, null_high))
      return positions;
    position = 0;
    for (int k = first; k <= last; k++) begin
      if (k >= null_low && k <= null_high)
        continue;
      if (plan_pilot(ru, k))
        positions.push_back(position);
      position++;
    end
    if (position != ru_size(ru))
      error($sformatf("bench: RU %0d of %0d tones spans %0d tones in the tone plan", index + 1, ru_size(ru),
                      position));
    if (positions.size() != pilot_count(ru))
      error($sformatf("bench: RU %0d of %0d tones holds %0d pilots in the tone plan, not %0d", index + 1,
                      ru_size(ru), positions.size(), pilot_count(ru)));
    return positions;
  endfunction

  // Every pilot subcarrier of a size's set lies in exactly one RU of that size, but the
  // pilots of the 26-tone RUs in PLAN_26_ALONE, which no 52-tone RU holds
  function automatic void plan_check_once();
    int held[1001];
    int alone[1001];
    int first;
    int last;
    int null_low;
    int null_high;
    alone = '{default: 0};
    foreach (PLAN_26_ALONE[a])
      if (plan_span(0, PLAN_26_ALONE[a], first, last, null_low, null_high))
        for (int k = first; k <= last; k++)
          if (plan_pilot(0, k))
            alone[k + 500] = 1;
    for (int r = 0; r < 6; r++) begin
      held = '{default: 0};
      for (int i = 0; i < ru_count(r); i++)
        if (plan_span(r, i, first, last, null_low, null_high))
          for (int k = first; k <= last; k++)
            if (!(k >= null_low && k <= null_high) && plan_pilot(r, k))
              held[k + 500]++;
      for (int k = -500; k <= 500; k++) begin
        int want;
        if (!plan_pilot(r, k))
          continue;
        want = (r == 1 && alone[k + 500]) ? 0 : 1;
        if (held[k + 500] != want)
          error($sformatf("bench: pilot subcarrier %0d lies in %0d RUs of %0d tones in the tone plan, not %0d", k,
                          held[k + 500], ru_size(r), want));
      end
    end
  endfunction

  // Pilot tones of every RU and the class of every tone of the read symbol, from the tone plan
  int       plan_pilot_at[6][37][16];
  bit [1:0] plan_class[STREAMS][TONES];

  function automatic void plan_build();
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < ru_count(r); i++) begin
        int_queue_t pilots;
        pilots.delete();
        if (plan_defined(r, i))
          pilots = plan_pilots(r, i);
        for (int m = 0; m < 16; m++)
          plan_pilot_at[r][i][m] = (m < pilots.size()) ? pilots[m] : -1;
      end
    plan_check_once();
  endfunction

  function automatic void plan_classes(int g);
    txfa_ppdu p;
    int       n;
    for (int s = 0; s < STREAMS; s++)
      for (int t = 0; t < TONES; t++)
        plan_class[s][t] = CLASS_UNALLOCATED;
    p = model.locate(g, n);
    if (p == null)
      return;
    for (int e = 0; e < p.entry_count; e++)
      for (int s = 0; s < STREAMS; s++)
        if (p.mask[e][s] && p.code[e][s] == 0) begin
          for (int t = 0; t < ru_size(p.ru[e]); t++)
            plan_class[s][p.start[e] + t] = CLASS_DATA;
          for (int m = 0; m < 16; m++)
            if (plan_pilot_at[p.ru[e]][p.index[e]][m] >= 0)
              plan_class[s][p.start[e] + plan_pilot_at[p.ru[e]][p.index[e]][m]] = CLASS_PILOT;
        end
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
      valid = rst_n && enc_queue[l].size() > 0 && !chance(enc_gap_pct[l]) && !encoder_held(l) &&
              !encoder_paced(l);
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
        enc_edge[l] = cycle;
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

  // A paced word waits its pause after the lane's word before
  function automatic bit encoder_paced(int l);
    while (enc_pace[l].size() > 0 && enc_pace[l][0].position < enc_popped[l])
      void'(enc_pace[l].pop_front());
    if (enc_pace[l].size() == 0 || enc_pace[l][0].position != enc_popped[l])
      return 0;
    return cycle < enc_edge[l] + enc_pace[l][0].pause;
  endfunction

  function automatic bit encoders_stalled();
    if (pace_encoders)
      return 1;
    for (int l = 0; l < LANES; l++)
      if (enc_gap_pct[l] > 0)
        return 1;
    return 0;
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
      else if (head.symbol >= tally_first && head.symbol < tally_end)
        tally_response(head, map_rsp_data);
      else begin
        if (head.symbol >= 0)
          check_plan_class(head, map_rsp_data);
        if (map_rsp_data !== head.expect_word)
          report_word_mismatch(head, map_rsp_data);
      end
    end
  endfunction

  function automatic void tally_start(txfa_ppdu p);
    tally_ppdu  = p;
    tally_first = model.total_symbols;
    tally_end   = model.total_symbols + p.symbols;
    tally_tones.delete();
    tally_text.delete();
  endfunction

  // Entry of the tally table that holds tone t on stream s, or -1
  function automatic int tally_entry(int s, int t);
    for (int e = 0; e < tally_ppdu.entry_count; e++)
      if (tally_ppdu.mask[e][s] && tally_ppdu.ru[e] <= 5 && t >= tally_ppdu.start[e] &&
          t < tally_ppdu.start[e] + ru_size(tally_ppdu.ru[e]))
        return e;
    return -1;
  endfunction

  function automatic void tally_response(pending_t head, bit [155:0] seen);
    for (int s = 0; s < STREAMS; s++) begin
      bit [38:0] want;
      bit [38:0] got;
      bit [1:0]  plan_wants;
      string     text;
      int        e;
      want       = head.expect_word[39*s +: 39];
      got        = seen[39*s +: 39];
      plan_wants = head.expect_class[2*s +: 2];
      if (got == want && got[37:36] == plan_wants)
        continue;
      text = $sformatf("symbol %0d stream %0d tone %0d: want p%0d c%0d i%0d q%0d (tone plan c%0d)", head.symbol,
                       s, head.tone, want[38], want[37:36], $signed(want[17:0]), $signed(want[35:18]), plan_wants);
      text = $sformatf("%s got p%0d c%0d i%0d q%0d", text, got[38], got[37:36], $signed(got[17:0]),
                       $signed(got[35:18]));
      e = tally_entry(s, head.tone);
      if (e < 0) begin
        error(text);
        continue;
      end
      if (!tally_tones.exists(e)) begin
        tally_tones[e] = 0;
        tally_text[e]  = text;
      end
      tally_tones[e]++;
    end
  endfunction

  // Indices as ranges, such as 9-17, 19-27
  function automatic string index_ranges(int indices[$]);
    string text;
    int    k;
    indices.sort();
    text = "";
    k    = 0;
    while (k < indices.size()) begin
      int j;
      j = k;
      while (j + 1 < indices.size() && indices[j + 1] == indices[j] + 1)
        j++;
      if (text != "")
        text = $sformatf("%s, ", text);
      if (j > k)
        text = $sformatf("%s%0d-%0d", text, indices[k], indices[j]);
      else
        text = $sformatf("%s%0d", text, indices[k]);
      k = j + 1;
    end
    return text;
  endfunction

  function automatic bit tally_dropped(int e);
    for (int s = 0; s < STREAMS; s++)
      if (tally_ppdu.mask[e][s] && tally_ppdu.code[e][s] != 0)
        return 1;
    return 0;
  endfunction

  // One line for each flagged RU, and one error that lists them by size and index
  function automatic void tally_report(string what);
    string summary;
    int    flagged;
    int    wrong[$];
    if (tally_ppdu == null)
      return;
    summary = "";
    flagged = 0;
    for (int r = 0; r < 6; r++)
      for (int dropped = 0; dropped < 2; dropped++) begin
        int indices[$];
        for (int e = 0; e < tally_ppdu.entry_count; e++)
          if (tally_tones.exists(e) && tally_ppdu.ru[e] == r && tally_dropped(e) == dropped)
            indices.push_back(tally_ppdu.index[e]);
        if (indices.size() == 0)
          continue;
        flagged += indices.size();
        if (summary != "")
          summary = $sformatf("%s; ", summary);
        summary = $sformatf("%s%0d-tone %s", summary, ru_size(r), index_ranges(indices));
        if (dropped)
          summary = $sformatf("%s (the model drops it with check 2)", summary);
      end
    for (int e = 0; e < tally_ppdu.entry_count; e++)
      if (tally_tones.exists(e))
        $display("note: %s: RU of %0d tones index %0d (entry %0d, first tone %0d): %0d wrong reads, first %s",
                 what, ru_size(tally_ppdu.ru[e]), tally_ppdu.index[e], e, tally_ppdu.start[e], tally_tones[e],
                 tally_text[e]);
    if (flagged > 0)
      error($sformatf("%s: %0d of %0d RUs read back wrong: %s", what, flagged, tally_ppdu.entry_count, summary));
    else
      $display("note: %s: all %0d RUs read back as the model gives", what, tally_ppdu.entry_count);
    tally_ppdu  = null;
    tally_first = 0;
    tally_end   = 0;
  endfunction

  function automatic void check_plan_class(pending_t head, bit [155:0] seen);
    for (int s = 0; s < STREAMS; s++)
      if (seen[39*s + 36 +: 2] != head.expect_class[2*s +: 2])
        error($sformatf("symbol %0d stream %0d tone %0d: class %0d, the tone plan gives class %0d", head.symbol,
                        s, head.tone, seen[39*s + 36 +: 2], head.expect_class[2*s +: 2]));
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
      plan_classes(read_symbol);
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
    entry.expect_word  = '0;
    entry.expect_class = '0;
    if (window_open && window_edge < cycle) begin
      entry.expect_word = read_grid.response(item[10:0]);
      entry.symbol      = read_symbol;
      for (int s = 0; s < STREAMS; s++)
        entry.expect_class[2*s +: 2] = plan_class[s][item[10:0]];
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
                                     int l0, int l1, int l2, int l3, int gain, int index = 0);
    bit [11:0] lanes;
    lanes = lane_of_stream(0, l0) | lane_of_stream(1, l1) | lane_of_stream(2, l2) | lane_of_stream(3, l3);
    layout.push_back(entry_word(start, ru, modulation, mask, lanes, gain, index));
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
                                     int random_pct, int fixed_words);
    int full;
    int words;
    if (fixed_words > 0)
      return fixed_words;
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

  // Pause before word w of a paced chunk: the cycles in which the lane uses up a word,
  // and six times that before every sixth word. A lane with words in hand runs dry at
  // the long pause and then takes each word in the cycle that uses up the one before.
  function automatic int pace_pause(txfa_ppdu p, int e, int w);
    int word_cycles;
    if (p.ru[e] > 5 || p.modulation[e] > 6)
      return 1;
    word_cycles = 64 / (p.streams_of(e) * bits_per_tone(p.modulation[e]));
    if (word_cycles < 1)
      word_cycles = 1;
    return (w % 6 == 1) ? 6 * word_cycles : word_cycles;
  endfunction

  // The lane in hold_plan[n] stops in the middle of its last chunk of symbol n
  function automatic void submit(txfa_ppdu p, int pad_quarters = 4, int extra_words = 0,
                                 int random_pct = 0, int fixed_words = 0);
    int first_symbol;
    first_symbol = model.total_symbols;
    model.add(p);
    status_expect[3:0] = status_expect[3:0] | p.drop_streams();
    if (p.table_long)
      status_expect[STATUS_TABLE_LONG] = 1;
    if (p.symbols_zero)
      status_expect[STATUS_SYMBOLS_ZERO] = 1;
    if (!p.legal() || hold_plan.size() > 0 || encoders_stalled() || extra_words > 0 || random_pct > 0 ||
        fixed_words > 0)
      late_unsure = 1;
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
          count = chunk_words(p, n, e, pad_quarters, extra_words, random_pct, fixed_words);
          for (int w = 0; w < count; w++)
            c.words.push_back(random64());
          p.set_chunk(n, e, c);
          for (int l = 0; l < LANES; l++)
            if (p.stream_on_lane(e, l) >= 0)
              for (int w = 0; w < count; w++) begin
                if (l == held_lane && e == held_entry && w == count / 2)
                  enc_hold[l].push_back('{enc_pushed[l], first_symbol + n, hold_cycles});
                if (pace_encoders)
                  enc_pace[l].push_back('{enc_pushed[l], pace_pause(p, e, w)});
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
    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024, 0);
    layout_add(512, 4, 5, 4'b1111, 4, 5, 2, 3, 2000, 1);
    layout_add(1024, 4, 6, 4'b1111, 0, 1, 2, 3, 700, 0);
    layout_add(1536, 4, 4, 4'b1111, 4, 5, 2, 3, 4095, 1);
    return layout_finish(symbols);
  endfunction

  // 32 four-stream users on 52-tone RUs
  function automatic txfa_ppdu layout_52x32(int symbols);
    layout_start();
    bind_standard();
    for (int u = 0; u < 32; u++)
      layout_add(8 + 63 * u, 1, u % 7, 4'b1111, lane_for(0, u % 2), lane_for(1, u % 2),
                 lane_for(2, u % 2), lane_for(3, u % 2), 600 + 100 * (u % 30), u % 16);
    return layout_finish(symbols);
  endfunction

  // Every lane on stream 0, one 242-tone RU each
  function automatic txfa_ppdu layout_one_stream(int symbols);
    layout_start();
    for (int l = 0; l < LANES; l++)
      layout_bind(l, 0);
    for (int l = 0; l < LANES; l++)
      layout_add(2 + 255 * l, 3, (l + 2) % 7, 4'b0001, l, 0, 0, 0, 700 + 300 * l, l % 4);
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

  // Index of a layout whose RUs are all legal: the 26-tone index 18 names no RU of the tone
  // plan, so index 19 stands in for it. No random draw, so the layout's other draws stay.
  function automatic int legal_index(int ru, int index);
    return (ru == 0 && index == 18) ? 19 : index;
  endfunction

  // Random small RUs, one user each; faults adds malformed entries, and without faults a
  // drawn 26-tone index 18 becomes 19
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
      int index;
      int lanes[STREAMS];
      ru = below(max_ru + 1);
      if (position + ru_size(ru) > TONES)
        break;
      index      = below(ru_count(ru));
      if (fault_pct == 0)
        index = legal_index(ru, index);
      start      = position;
      nss        = 1 + below(4);
      mask       = random_mask(nss);
      modulation = below(7);
      for (int s = 0; s < STREAMS; s++)
        lanes[s] = lane_for(s, below(2));
      if (fault_pct > 0 && chance(fault_pct)) begin
        case (below(7))
          0: lanes[below(STREAMS)] = below(LANES);
          1: lanes[0] = 2;
          2: ru = 6 + below(2);
          3: modulation = 7;
          4: start = (position > 40) ? position - 1 - below(30) : position;
          5: index = ru_count(ru) + below(64 - ru_count(ru));
          default: start = TONES - 10;
        endcase
      end
      layout_add(start, ru, modulation, mask, lanes[0], lanes[1], lanes[2], lanes[3], random_gain(), index);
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
      int index;
      alternate = ru % 2;
      index     = legal_index(ru, (7 * variant + ru) % ru_count(ru));
      case (variant)
        0: for (int u = 0; u < STREAMS; u++)
             layout_add(position, ru, (ru + u) % 7, 1 << u, lane_for(0, alternate), lane_for(1, alternate),
                        2, 3, gains[(ru + u) % 8], legal_index(ru, (index + 5 * u) % ru_count(ru)));
        1: begin
          int mask_a;
          mask_a = (ru % 2) ? 4'b0011 : 4'b0101;
          layout_add(position, ru, (ru + 4) % 7, mask_a, lane_for(0, alternate), lane_for(1, alternate),
                     2, 3, gains[(ru + 4) % 8], index);
          layout_add(position, ru, (ru + 5) % 7, 4'b1111 & ~mask_a, lane_for(0, alternate),
                     lane_for(1, alternate), 2, 3, gains[(ru + 5) % 8], legal_index(ru, ru_count(ru) - 1 - index));
        end
        2: layout_add(position, ru, (ru + 6) % 7, 4'b1111, lane_for(0, alternate), lane_for(1, alternate),
                      2, 3, gains[(ru + 6) % 8], index);
        default: begin
          layout_add(position, ru, below(7), 4'b1011, lane_for(0, alternate), lane_for(1, alternate),
                     2, 3, (ru == 0) ? 0 : random_gain(), legal_index(ru, below(ru_count(ru))));
          layout_add(position, ru, below(7), 4'b0100, 0, 0, 2, 0, random_gain(),
                     legal_index(ru, below(ru_count(ru))));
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
  // The last RU lies inside the grid, so the filler also steps over its range.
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
    layout_add(1000, 0, 6, 4'b1000, 0, 0, 0, lane_for(3, 1), 2500);
    return layout_finish(symbols);
  endfunction

  // Two four-stream 484-tone users overlap a 996-tone user on stream 0, where lane 0
  // discards both 351-word chunks between its own two RUs: a fill above 2,600 cycles
  function automatic txfa_ppdu layout_late(int symbols);
    layout_start();
    bind_standard();
    layout_add(0, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
    layout_add(512, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
    layout_add(1052, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    return layout_finish(symbols);
  endfunction

  // Users whose tone widths (Nss times Nbpscs) divide 64, from 32 bits down to 1, on
  // lanes 0 to 3 or 4 to 7 with one lane for each stream, so that no lane waits for
  // another's writes
  function automatic txfa_ppdu layout_paced(int upper, int symbols);
    int l;
    l = 4 * upper;
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(l + s, s);
    layout_add(0, 3, 4, 4'b1111, l, l + 1, l + 2, l + 3, 1024);
    layout_add(250, 2, 2, 4'b1111, l, l + 1, l + 2, l + 3, 1500);
    layout_add(360, 2, 4, 4'b0011, l, l + 1, l, l, 800);
    layout_add(360, 2, 0, 4'b1100, l, l, l + 2, l + 3, 2000);
    layout_add(470, 3, 1, 4'b1111, l, l + 1, l + 2, l + 3, 1024);
    layout_add(720, 3, 2, 4'b0001, l, l, l, l, 3000);
    layout_add(720, 3, 0, 4'b0010, l, l + 1, l, l, 4095);
    layout_add(720, 3, 1, 4'b0100, l, l, l + 2, l, 700);
    layout_add(720, 3, 4, 4'b1000, l, l, l, l + 3, 512);
    layout_add(1000, 3, 2, 4'b0110, l, l + 1, l + 2, l, 1024);
    layout_add(1000, 3, 0, 4'b1001, l, l, l, l + 3, 2500);
    return layout_finish(symbols);
  endfunction

  // Every RU of every size at every index from 0 to the last of its size, one
  // single-stream user each: 68 users in one table, among them the 26-tone index 18, which
  // names no RU of the tone plan and is dropped with check 2. Largest first, each RU goes
  // to the stream whose tones are least used so far, one to three null tones after the
  // RU before it; the table lists the entries in order of their first tones, and each
  // stream alternates its two lanes. Modulations run from BPSK to 4096-QAM by size and
  // index.
  typedef struct packed {
    int start;
    int ru;
    int index;
    int stream;
  } plan_entry_t;

  plan_entry_t plan_entries[$];
  int          plan_position[STREAMS];

  function automatic void plan_place(int stream, int ru, int index, int gap);
    plan_entry_t entry;
    int          at;
    if (plan_position[stream] + ru_size(ru) > TONES) begin
      error($sformatf("bench: RU %0d of %0d tones does not fit on stream %0d", index + 1, ru_size(ru), stream));
      return;
    end
    entry = '{plan_position[stream], ru, index, stream};
    at    = plan_entries.size();
    while (at > 0 && plan_entries[at - 1].start > entry.start)
      at--;
    plan_entries.insert(at, entry);
    plan_position[stream] += ru_size(ru) + gap;
  endfunction

  function automatic txfa_ppdu layout_plan(int symbols);
    int count[STREAMS];
    plan_entries.delete();
    plan_position = '{default: 0};
    for (int r = 5; r >= 0; r--)
      for (int i = 0; i < ru_count(r); i++) begin
        int s;
        s = 0;
        for (int t = 1; t < STREAMS; t++)
          if (plan_position[t] < plan_position[s])
            s = t;
        plan_place(s, r, i, 1 + (plan_entries.size() % 3));
      end
    if (plan_entries.size() != 68)
      error($sformatf("bench: the tone plan table holds %0d users, not 68", plan_entries.size()));

    layout_start();
    bind_standard();
    count = '{default: 0};
    foreach (plan_entries[e]) begin
      int s;
      int lanes[STREAMS];
      s        = plan_entries[e].stream;
      lanes    = '{default: 0};
      lanes[s] = lane_for(s, count[s] % 2);
      layout_add(plan_entries[e].start, plan_entries[e].ru, (plan_entries[e].ru + plan_entries[e].index) % 7,
                 1 << s, lanes[0], lanes[1], lanes[2], lanes[3], random_gain(), plan_entries[e].index);
      count[s]++;
    end
    return layout_finish(symbols);
  endfunction

  // Indices one past the last of each size and the largest, each followed on its stream
  // by a legal RU whose chunk comes after the discarded one
  function automatic txfa_ppdu layout_plan_drops(int symbols);
    layout_start();
    bind_standard();
    layout_add(0, 0, 2, 4'b0001, 0, 0, 0, 0, 1024, 37);
    layout_add(0, 1, 3, 4'b0010, 0, 1, 0, 0, 1024, 16);
    layout_add(0, 2, 4, 4'b0100, 0, 0, 2, 0, 1024, 8);
    layout_add(0, 3, 5, 4'b1000, 0, 0, 0, 3, 1024, 4);
    layout_add(30, 0, 1, 4'b0001, 4, 0, 0, 0, 2000, 36);
    layout_add(60, 1, 6, 4'b0010, 0, 5, 0, 0, 700, 15);
    layout_add(120, 2, 0, 4'b0100, 0, 0, 6, 0, 3000, 7);
    layout_add(250, 3, 2, 4'b1000, 0, 0, 0, 7, 1500, 3);
    layout_add(600, 4, 1, 4'b0011, 0, 1, 0, 0, 1024, 2);
    layout_add(600, 0, 4, 4'b0100, 0, 0, 2, 0, 1024, 63);
    layout_add(1040, 5, 3, 4'b0011, 4, 5, 0, 0, 1024, 1);
    layout_add(1040, 5, 2, 4'b1100, 0, 0, 2, 3, 900, 0);
    layout_add(1100, 4, 5, 4'b0001, 0, 0, 0, 0, 1024, 63);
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
  // longest span from a fill's earliest start to the edge two before its pulse, or
  // before the response for a fill that has not pulsed; it never falls between core
  // resets. A fill ends at least two edges before its pulse, and its time is visible
  // to a read executed two edges after its end (datasheet, sections 8.3 and 8.4).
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
      if (start >= 0 && symbol_edge[g] - 2 - start > upper)
        upper = symbol_edge[g] - 2 - start;
    end
    start = fill_start_bound(next_symbol);
    if (start >= 0 && cycle - 2 - start > upper)
      upper = cycle - 2 - start;
    if (int'(value) < lower || int'(value) > upper)
      error($sformatf("FILL_CYCLES reads %0d, expected %0d to %0d after %0d symbols", value, lower, upper,
                      next_symbol));
    fill_seen = int'(value);
  endtask

  // fill_late at a quiet point, from FILL_CYCLES as last read: set when a fill since the last
  // clear was late, -1 when a late fill before the clear hides that from FILL_CYCLES and a
  // table with drops, a stalled encoder or a chunk longer than Ncbps may have made another
  function automatic int late_expect();
    if (fill_late(fill_seen) && !fill_late(late_base))
      return 1;
    if (!fill_late(fill_seen) || !late_unsure)
      return 0;
    return -1;
  endfunction

  task automatic check_status();
    bit [31:0] value;
    bit [31:0] mask;
    int        late;
    late = late_expect();
    mask = '1;
    if (late < 0)
      mask[STATUS_FILL_LATE] = 0;
    else
      status_expect[STATUS_FILL_LATE] = late[0];
    reg_read(ADDR_STATUS, value);
    if ((value & mask) != (32'(status_expect) & mask))
      error($sformatf("STATUS reads %h, expected %h under mask %h", value, status_expect, mask));
  endtask

  // W1C write; a clear of fill_late restarts its bookkeeping from FILL_CYCLES now
  task automatic status_clear(bit [31:0] value);
    bit [31:0] fill;
    reg_write(ADDR_STATUS, value);
    status_expect = status_expect & ~value[7:0];
    if (value[STATUS_FILL_LATE]) begin
      check_fill_cycles(fill);
      late_base = int'(fill);
      if (next_symbol == model.total_symbols)
        late_unsure = 0;
    end
  endtask

  task automatic control_write(bit [31:0] value);
    reg_write(ADDR_CONTROL, value);
    control_expect = control_written(value);
  endtask

  // Everything sent has been read; check the registers against the model
  task automatic settle(bit fill_limit);
    bit [31:0] value;
    wait_symbols(model.total_symbols, "all symbols");
    wait_cycles(40);
    if (pulses > 0 && read_symbol + 1 != model.total_symbols)
      error($sformatf("%0d symbols made readable, %0d sent", read_symbol + 1, model.total_symbols));
    check_fill_cycles(value);
    check_status();
    check_drop_register();
    reg_expect(ADDR_SYMBOLS, model.total_symbols);
    reg_expect(ADDR_PPDUS, model.ppdus.size());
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

    // 52-tone mapper and pilot skip, below and above the centre
    if (model.mapped_at[1][0][0] != 0 || model.mapped_at[1][0][1] != 3 || model.mapped_at[1][0][16] != 1 ||
        model.mapped_at[1][0][2] != 7)
      error("model: 52-tone mapper");
    if (model.mapped_at[1][15][2] != 7 || model.mapped_at[1][15][33] != 5 || model.mapped_at[1][15][18] != 8)
      error("model: 52-tone mapper of RU 16");
    if (model.mapped_at[5][0][1] != 20 || model.mapped_at[5][0][49] != 1)
      error("model: 996-tone mapper");

    // Pilot positions of every RU of the tone plan against the model's table, and check 2
    // for exactly the indices that name no RU of the plan
    plan_build();
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < ru_count(r); i++)
        for (int m = 0; m < 16; m++) begin
          if (m < pilot_count(r) && model.pilot_at[r][i][m] != plan_pilot_at[r][i][m])
            error($sformatf("model: pilot %0d of RU %0d of %0d tones at %0d, the tone plan gives %0d", m, i + 1,
                            ru_size(r), model.pilot_at[r][i][m], plan_pilot_at[r][i][m]));
          if (m >= pilot_count(r) && plan_pilot_at[r][i][m] >= 0)
            error($sformatf("model: %0d pilots in RU %0d of %0d tones, the tone plan gives more", pilot_count(r),
                            i + 1, ru_size(r)));
        end
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < 64; i++) begin
        layout_start();
        layout_bind(0, 0);
        layout_add(0, r, 0, 4'b0001, 0, 0, 0, 0, 1024, i);
        p = layout_finish(1);
        if (plan_defined(r, i) && p.code[0][0] == 2)
          error($sformatf("model: check code 2 for index %0d of %0d tones, an RU of the tone plan", i, ru_size(r)));
        if (!plan_defined(r, i) && p.code[0][0] != 2)
          error($sformatf("model: check code %0d for index %0d of %0d tones, which names no RU of the tone plan",
                          p.code[0][0], i, ru_size(r)));
      end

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

    // The 26-tone index 18 names no RU: check 2, and its tones stay unallocated
    layout_start();
    layout_bind(0, 0);
    layout_add(100, 0, 0, 4'b0001, 0, 0, 0, 0, 1024, 18);
    p = layout_finish(2);
    p.set_chunk(1, 0, c);
    model.reset();
    model.add(p);
    g = model.symbol(1);
    if (p.code[0][0] != 2)
      error($sformatf("model: check code %0d for the 26-tone index 18", p.code[0][0]));
    for (int t = 100; t < 126; t++)
      if (g.word[0][t] != {1'b1, CLASS_UNALLOCATED, 36'd0}) begin
        error($sformatf("model: tone %0d of the dropped 26-tone index 18 is allocated", t));
        break;
      end

    // Index past the last of its size fails check 2
    layout_start();
    layout_bind(0, 0);
    layout_add(0, 0, 0, 4'b0001, 0, 0, 0, 0, 1024, 37);
    layout_add(100, 5, 0, 4'b0001, 0, 0, 0, 0, 1024, 1);
    layout_add(1100, 4, 0, 4'b0001, 0, 0, 0, 0, 1024, 1);
    p = layout_finish(1);
    if (p.code[0][0] != 2 || p.code[1][0] != 2 || p.code[2][0] != 0)
      error($sformatf("model: check codes %0d, %0d and %0d for indices 37 of 26, 1 of 996 and 1 of 484 tones",
                      p.code[0][0], p.code[1][0], p.code[2][0]));
    model.reset();
  endfunction

  // ==========================================================================
  // Late fill flag at its set edge
  // ==========================================================================

  int late_time = 0;

  function automatic real core_edge_ns(int e);
    return (e + 0.5) * period_ns;
  endfunction

  function automatic real ring_edge_ns(int k);
    return RING_PHASE + 2.0 * RING_HALF * k;
  endfunction

  // Ring edge whose access is executed at core edge e, the fourth core edge after it, or -1
  // when no ring edge lies clear of the two core edges around it
  function automatic int ring_edge_for(int e);
    int k;
    k = int'($ceil((core_edge_ns(e - 4) + EDGE_MARGIN - RING_PHASE) / (2.0 * RING_HALF)));
    if (ring_edge_ns(k) < core_edge_ns(e - 3) - EDGE_MARGIN)
      return k;
    return -1;
  endfunction

  // Table words and chunks queued together, the last word taken at core edge commit
  task automatic late_submit(txfa_ppdu p, int commit);
    while (cycle < commit - p.words.size())
      @(posedge clk);
    submit(p);
  endtask

  // One late fill from a table committed at a known edge, for the time to its pulse
  task automatic late_calibrate();
    txfa_ppdu p;
    int       commit;
    int       first;
    p      = layout_late(1);
    commit = cycle + p.words.size() + 2;
    first  = pulses;
    late_submit(p, commit);
    wait_pulses(first + 1, "a late fill");
    late_time = pulse_edge[$] - commit;
    $display("note: late fill pulses %0d cycles after its table is committed", late_time);
  endtask

  // One late fill with a ring access planned for offset core edges after the edge that
  // sets fill_late. The read buffer is released long before the fill ends, so that edge
  // is the one before the pulse. The commit edge is moved until a ring edge lies in the
  // core cycle that executes the access at the planned edge. Returns the offset from
  // the pulse seen.
  task automatic late_probe(bit write, int address, bit [31:0] value, int offset,
                            output int reached, output bit [31:0] data, input int symbols = 1);
    txfa_ppdu p;
    int       commit;
    int       target;
    int       ring_edge;
    int       executed;
    int       table_index;
    int       first;
    int       kind;

    p      = layout_late(symbols);
    commit = cycle + p.words.size() + 2;
    forever begin
      target    = commit + late_time - 1 + offset;
      ring_edge = ring_edge_for(target);
      if (ring_edge >= 0)
        break;
      commit++;
    end
    wait_ring_sent();
    table_index = desc_tables;
    first       = pulses;
    late_submit(p, commit);

    // Flit at the planned ring edge, then the datasheet's fourth core edge
    while (rcycle < ring_edge - 1)
      @(posedge ring_clk);
    ring_push(flit(0, write ? KIND_WRITE : KIND_READ, address, value));
    @(posedge ring_clk);
    repeat (4)
      @(posedge clk);
    executed = cycle;
    ring_response(address, 60, kind, data);
    if (kind != KIND_OK || (write && data != value))
      error($sformatf("%s of register %0h at the late fill answered with kind %0d data %h",
                      write ? "write" : "read", address, kind, data));

    wait_pulses(first + 1, "a late fill");
    reached = executed - (pulse_edge[$] - 1);
    if (desc_commit_edge[table_index] != commit || executed != target)
      error($sformatf("bench: late table committed at edge %0d and access executed at %0d, planned %0d and %0d",
                      desc_commit_edge[table_index], executed, commit, target));
    if (reached != offset)
      error($sformatf("bench: access %0d edges from the fill_late set edge, planned %0d (pulse %0d cycles after commit, %0d expected)",
                      reached, offset, pulse_edge[$] - commit, late_time));
    late_time = pulse_edge[$] - commit;
  endtask

  // Reads and W1C writes executed around the set edge of fill_late
  task automatic run_late_flag();
    bit [31:0] data;
    int        reached;
    bit [31:0] fill;
    int        symbols;
    int        offsets[3];

    // Set by the overlap's fills; a write of 0 leaves it, a write of 1 clears it
    check_status();
    if (!status_expect[STATUS_FILL_LATE])
      error("bench: no late fill before the fill_late checks");
    status_clear(32'h7f);
    check_status();
    status_clear(32'h80);
    check_status();

    // SYMBOLS counts at the same edge, and pins the access timing independently
    late_calibrate();
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
    status_clear(32'h80);
    for (int offset = 0; offset <= 1; offset++) begin
      symbols = model.total_symbols;
      late_probe(0, ADDR_SYMBOLS, '0, offset, reached, data);
      if (int'(data) != symbols + int'(reached > 0))
        error($sformatf("SYMBOLS reads %0d from an access %0d edges after the set edge, expected %0d", data,
                        reached, symbols + int'(reached > 0)));
      status_clear(32'h80);
    end

    // Reads at the set edge and the one after
    for (int offset = 0; offset <= 1; offset++) begin
      late_probe(0, ADDR_STATUS, '0, offset, reached, data);
      if (data[STATUS_FILL_LATE] != (reached > 0))
        error($sformatf("fill_late reads %0d from an access %0d edges after its set edge", data[STATUS_FILL_LATE],
                        reached));
      reg_expect(ADDR_STATUS, 32'h80, 32'h80);
      status_clear(32'h80);
    end

    // W1C one edge before, at and after the set edge: the set wins at the edge itself
    offsets = '{-1, 0, 1};
    foreach (offsets[i]) begin
      late_probe(1, ADDR_STATUS, 32'h80, offsets[i], reached, data);
      reg_read(ADDR_STATUS, data);
      if (data[STATUS_FILL_LATE] != (reached <= 0))
        error($sformatf("fill_late reads %0d after a W1C executed %0d edges after its set edge",
                        data[STATUS_FILL_LATE], reached));
      status_clear(32'h80);
    end

    // FILL_CYCLES takes a new largest fill time at the same edge, here in the first fill
    // after a core reset
    for (int offset = 0; offset <= 1; offset++) begin
      core_reset(3);
      wait (rst_n == 1'b1);
      wait_cycles(20);
      late_probe(0, ADDR_FILL_CYCLES, '0, offset, reached, data);
      check_fill_cycles(fill);
      if (!fill_late(int'(fill)) || data != ((reached > 0) ? fill : 0))
        error($sformatf("FILL_CYCLES reads %0d from an access %0d edges after the set edge, then %0d", data,
                        reached, fill));
    end
    settle(0);
  endtask

  // ==========================================================================
  // Late stop (release 2.1)
  // ==========================================================================

  int late_interval = 0;
  int release_time  = 0;

  // Register write executed at a known core edge, from a ring edge clear of the
  // core edges around it
  task automatic timed_write(int address, bit [31:0] value, output int executed);
    int        k;
    int        e;
    int        kind;
    bit [31:0] data;
    wait_ring_sent();
    k = rcycle + 2;
    forever begin
      e = int'($floor(ring_edge_ns(k) / period_ns - 0.5));
      if (ring_edge_ns(k) > core_edge_ns(e) + EDGE_MARGIN && ring_edge_ns(k) < core_edge_ns(e + 1) - EDGE_MARGIN)
        break;
      k++;
    end
    while (rcycle < k - 1)
      @(posedge ring_clk);
    ring_push(flit(0, KIND_WRITE, address, value));
    executed = e + 4;
    ring_response(address, 60, kind, data);
    if (kind != KIND_OK || data != value)
      error($sformatf("timed write of register %0h answered with kind %0d data %h", address, kind, data));
  endtask

  // Held fill: no pulse for longer than a late fill, SYMBOLS at the symbols made
  // readable, both flags and fill_enable as written
  task automatic check_held(string what);
    int first;
    first = pulses;
    if (fill_may_start(control_expect, 8'h80))
      error($sformatf("bench: %s expects a hold with CONTROL %h", what, control_expect));
    wait_cycles(late_interval + 300);
    if (pulses != first)
      error($sformatf("%s: symbol %0d made readable while the fill is held", what, read_symbol));
    reg_expect(ADDR_SYMBOLS, next_symbol);
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
    reg_expect(ADDR_CONTROL, control_expect);
  endtask

  // Timed write that lets the held fill start at the next edge; its pulse comes a
  // fixed time after, first taken from a release by fill_enable
  task automatic release_held(int address, bit [31:0] value, string what);
    int        executed;
    int        first;
    bit [31:0] fill;
    first = pulses;
    timed_write(address, value, executed);
    if (address == ADDR_CONTROL)
      control_expect = control_written(value);
    if (address == ADDR_STATUS) begin
      status_expect = status_expect & ~value[7:0];
      check_fill_cycles(fill);
      late_base = int'(fill);
    end
    wait_pulses(first + 1, what);
    if (release_time == 0) begin
      release_time = pulse_edge[$] - executed;
      $display("note: a held fill pulses %0d cycles after the write that releases it", release_time);
    end
    else if (pulse_edge[$] - executed != release_time)
      error($sformatf("%s: pulse %0d cycles after the write executed at edge %0d, %0d as with fill_enable",
                      what, pulse_edge[$] - executed, executed, release_time));
  endtask

  // Every symbol read, late_stop and fill_late clear
  task automatic late_stop_idle();
    wait_symbols(model.total_symbols, "the symbols of a late stop case");
    control_write(32'h1);
    status_clear(32'h80);
  endtask

  // Pulse of the symbol after a late one, a set number of cycles after the late pulse
  task automatic expect_next_pulse(int delay, string what);
    int first;
    first = pulses;
    wait_pulses(first + 1, what);
    if (pulse_edge[$] - pulse_edge[$ - 1] != late_interval + delay)
      error($sformatf("%s: pulse %0d cycles after the late one, expected %0d", what,
                      pulse_edge[$] - pulse_edge[$ - 1], late_interval + delay));
  endtask

  // Fill hold by late_stop on the registered fill_late, writes at its set edge
  task automatic run_late_stop();
    int        reached;
    bit [31:0] data;
    int        first;
    int        offsets[3];

    // late_stop clear: late fills back to back, as in release 2.0
    late_stop_idle();
    reg_expect(ADDR_CONTROL, 32'h1);
    first = pulses;
    submit(layout_late(2));
    wait_pulses(first + 2, "two late fills with late_stop clear");
    late_interval = pulse_edge[$] - pulse_edge[$ - 1];
    $display("note: late fills pulse %0d cycles apart", late_interval);
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);

    // Release time of a fill held by fill_enable, cleared at the set edge
    late_stop_idle();
    late_probe(1, ADDR_CONTROL, 32'h0, 0, reached, data, 2);
    control_expect = control_written(32'h0);
    check_held("fill_enable cleared at the set edge");
    release_held(ADDR_CONTROL, 32'h1, "fill released by fill_enable");

    // late_stop written one edge before and at the set edge holds the next fill;
    // a W1C of fill_late, or late_stop written 0, lets it start
    late_stop_idle();
    late_probe(1, ADDR_CONTROL, 32'h3, -1, reached, data, 2);
    control_expect = control_written(32'h3);
    check_held("late_stop written before the set edge");
    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
    reg_expect(ADDR_CONTROL, 32'h3);

    late_stop_idle();
    late_probe(1, ADDR_CONTROL, 32'h3, 0, reached, data, 2);
    control_expect = control_written(32'h3);
    check_held("late_stop written at the set edge");
    release_held(ADDR_CONTROL, 32'h1, "fill released by late_stop written 0");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);

    // late_stop written at the edge after: the next fill starts at that edge, and
    // its own late end holds the one after it
    late_stop_idle();
    late_probe(1, ADDR_CONTROL, 32'h3, 1, reached, data, 3);
    control_expect = control_written(32'h3);
    expect_next_pulse(0, "late_stop written after the set edge");
    check_held("late_stop written after the set edge, second late fill");
    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");

    // W1C of fill_late with late_stop set: one edge before and at the set edge the
    // flag stays and holds the fill; one edge after, the fill starts one edge late
    offsets = '{-1, 0, 1};
    foreach (offsets[i]) begin
      late_stop_idle();
      control_write(32'h3);
      late_probe(1, ADDR_STATUS, 32'h80, offsets[i], reached, data, 2);
      if (offsets[i] <= 0) begin
        check_held($sformatf("W1C %0d edges after the set edge", offsets[i]));
        release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
      end
      else begin
        expect_next_pulse(1, "W1C one edge after the set edge");
      end
    end

    // Read buffer still held when the late fill ends: a slow mapper reads the
    // symbol before, the late symbol is still released, the next fill is held
    late_stop_idle();
    control_write(32'h3);
    first = pulses;
    layout_start();
    bind_standard();
    layout_add(100, 3, 2, 4'b0011, 0, 1, 0, 0, 1024);
    submit(layout_finish(1));
    submit(layout_late(2));
    wait_pulses(first + 1, "the symbol before the late one");
    map_gap_pct = 75;
    wait_symbols(model.total_symbols - 2, "the slow read before the late symbol");
    map_gap_pct = 0;
    if (next_symbol != model.total_symbols - 1)
      wait_pulses(first + 2, "the late symbol after the slow read");
    if (pulse_edge[$] - pulse_edge[$ - 1] < late_interval + 200)
      error($sformatf("bench: the slow read ended %0d cycles after its pulse, before the late fill",
                      pulse_edge[$] - pulse_edge[$ - 1]));
    check_held("late fill ended before the release of the symbol before");
    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
    late_stop_idle();
    settle(0);
  endtask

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
    int        first;
    first = pulses;
    submit(layout_sizes(0, 2));
    submit(layout_sizes(1, 2));
    submit(layout_sizes(2, 2));
    submit(layout_sizes(3, 1));
    submit(layout_one_stream(1));
    submit_rotation(0);
    submit_rotation(1);
    wait_pulses(first + 1, "first symbol");
    check_fill_cycles(value);
    wait_pulses(first + 12, "symbol 12");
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

    // Lanes paced at their tone rate, each word arriving as the head word is used up
    for (int l = 0; l < LANES; l++)
      enc_gap_pct[l] = 0;
    map_gap_pct   = 10;
    pace_encoders = 1;
    submit(layout_paced(0, 2));
    submit(layout_paced(1, 2));
    wait_symbols(model.total_symbols, "paced symbols");
    pace_encoders = 0;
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
    layout_add(360, 1, 2, 4'b0001, 4, 0, 0, 0, 1024, 16);
    layout_add(380, 0, 3, 4'b0010, 0, 5, 0, 0, 1024, 37);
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
    status_expect[6:0] = '0;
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
    overlap_first = model.total_symbols;
    submit(layout_late(2));
    wait_pulses(overlap_first + 1, "the first symbol of the overlapping users");
    measure_fill = 1;
    settle(0);
    reg_expect(ADDR_DROP, (4 << 10) | (0 << 8) | 2);

    // The mapper has released the symbol before when the fill ends, so the fill runs from
    // one pulse to the edge two before the next
    reg_read(ADDR_FILL_CYCLES, value);
    if (fill_max != int'(value) + 2)
      error($sformatf("pulse interval %0d around the overlapping users, FILL_CYCLES %0d", fill_max, value));
    $display("FIGURE drop_fill_cycles %0d", fill_max);
    measure_fill = 0;
    run_late_flag();
    run_late_stop();
  endtask

  // Every RU of every size at every index, its wrong tones counted by RU, then indices
  // past the last
  task automatic run_pilots();
    txfa_ppdu p;
    p = layout_plan(2);
    for (int e = 0; e < p.entry_count; e++)
      for (int s = 0; s < STREAMS; s++)
        if (p.mask[e][s] && p.code[e][s] != ((p.ru[e] == 0 && p.index[e] == 18) ? 2 : 0))
          error($sformatf("bench: check code %0d for the tone plan table's RU of %0d tones index %0d", p.code[e][s],
                          ru_size(p.ru[e]), p.index[e]));
    tally_start(p);
    submit(p);
    wait_symbols(model.total_symbols, "the tone plan table");
    wait_cycles(2 * MAP_LATENCY);
    tally_report("tone plan table");
    settle(1);
    submit(layout_plan_drops(2));
    settle(0);
  endtask

  // Fill time from the edge that starts a fill to the edge that ends it (datasheet,
  // section 8.4). The mapper releases each symbol at once, so fill g starts at the
  // pulse of symbol g-1 and ends two edges before its own pulse.
  function automatic int pulse_fill(int g);
    return symbol_edge[g] - symbol_edge[g - 1] - 2;
  endfunction

  function automatic txfa_ppdu layout_empty(int symbols);
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(s, s);
    return layout_finish(symbols);
  endfunction

  // Two empty symbols after a core reset, the late table, then an empty symbol whose
  // fill late_stop must hold until fill_late is cleared
  task automatic fill_case(string what, txfa_ppdu p, int fixed_words);
    bit [31:0] value;
    int        fill;
    int        first;
    core_reset(3);
    wait (rst_n == 1'b1);
    wait_cycles(20);
    control_write(32'h3);
    map_partial = 1;

    // Every case holds the same empty table, whose release time differs from that
    // of run malformed's tables, so it is learned again
    release_time = 0;
    first       = pulses;
    submit(layout_empty(2));
    submit(p, 4, 0, 0, fixed_words);
    submit(layout_empty(1));

    wait_pulses(first + 3, {what, ", the late symbol"});
    fill = pulse_fill(2);
    $display("note: %s: fill of %0d cycles, %0d between pulses", what, fill, fill + 2);
    if (!fill_late(fill))
      error($sformatf("bench: %s fills in %0d cycles, not above %0d", what, fill, FILL_LATE_LIMIT));
    wait_symbols(model.total_symbols - 1, {what, ", the late symbol read"});
    reg_read(ADDR_FILL_CYCLES, value);
    if (int'(value) != fill)
      error($sformatf("%s: FILL_CYCLES reads %0d, the fill takes %0d cycles", what, value, fill));
    fill_seen = int'(value);
    reg_expect(ADDR_STATUS, 32'(status_expect) | 32'h80);
    status_expect[STATUS_FILL_LATE] = 1;

    // late_stop holds the next fill until a W1C of fill_late; a fill that was not held
    // has nothing to release
    late_interval = fill + 2;
    first         = pulses;
    check_held(what);
    if (pulses == first)
      release_held(ADDR_STATUS, 32'h80, {what, ", fill released by a W1C of fill_late"});
    map_partial = 0;
    late_stop_idle();
    settle(0);
  endtask

  // Lane work after the last write of a symbol: discards of dropped entries, and words past
  // Ncbps up to enc_last
  task automatic run_fill_time();
    layout_start();
    for (int s = 0; s < STREAMS; s++)
      layout_bind(s, s);
    layout_add(0, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(996, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
    layout_add(1500, 4, 6, 4'b1111, 0, 1, 2, 3, 1024, 1);
    layout_add(1500, 4, 6, 4'b1111, 0, 1, 2, 3, 1024, 1);
    fill_case("discards after the last write", layout_finish(1), 0);

    layout_start();
    layout_bind(0, 0);
    layout_add(2040, 0, 1, 4'b0001, 0, 0, 0, 0, 1024, 36);
    fill_case("a 2,900-word chunk dropped by check 3", layout_finish(1), 2900);

    layout_start();
    layout_bind(0, 0);
    layout_add(2022, 0, 1, 4'b0001, 0, 0, 0, 0, 1024, 36);
    fill_case("a 2,900-word chunk of a legal RU", layout_finish(1), 2900);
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

    // A late fill and traffic with a drop, then a short reset in the middle of a symbol
    submit(layout_late(1));
    layout_start();
    bind_standard();
    layout_add(0, 4, 4, 4'b0111, 0, 1, 2, 0, 1024);
    layout_add(600, 3, 6, 4'b1001, 4, 0, 0, 2, 1024);
    layout_add(900, 5, 5, 4'b1111, 0, 5, 2, 3, 1024);
    submit(layout_finish(3));
    reg_write(ADDR_SCRATCH, 32'h1234_abcd);
    wait_pulses(2, "traffic before reset");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
    wait_pulses(3, "traffic before reset");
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

    // Long reset with register accesses inside it, fill_late set before it
    submit(layout_late(1));
    layout_start();
    bind_standard();
    layout_add(100, 5, 6, 4'b1111, 0, 1, 2, 3, 1024);
    submit(layout_finish(4));
    wait_pulses(pulses + 2, "traffic before the long reset");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
    control_write(32'h3);
    reg_expect(ADDR_CONTROL, 32'h3);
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
    reg_access(0, ADDR_STATUS, '0, kind, data);
    $display("note: STATUS read in the first ring cycle after the long core reset answered with kind %0d", kind);
    if (kind == KIND_OK && data != 0)
      error($sformatf("STATUS reads %h just after a core reset", data));
    if (kind != KIND_OK && kind != KIND_ERROR)
      error("no response to the read in the first ring cycle after the long core reset");
    repeat (5)
      @(posedge ring_clk);
    reg_expect(ADDR_SCRATCH, 0);
    reg_expect(ADDR_CONTROL, 1);
    reg_expect(ADDR_STATUS, 0, 32'h80);

    // late_stop cleared by the reset: two late fills back to back
    submit(layout_late(2));
    settle(0);
  endtask

  task automatic run_ring_reset();
    int        kind;
    int        first;
    bit [31:0] data;
    real       release_ns;
    real       arrival_ns;
    real       core_edge_ns;

    submit(layout_late(1));
    submit(layout_ofdma(2, 4, 0));
    submit(layout_mu_mimo(2));
    reg_write(ADDR_SCRATCH, 32'h1111_2222);
    wait_pulses(1, "traffic before the ring reset");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);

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

    // fill_late kept through a ring reset alone, read at the first ring edge out of it
    if (!status_expect[STATUS_FILL_LATE])
      error("bench: fill_late clear before the ring reset that must keep it");
    ring_reset(3);
    wait (ring_rst_n == 1'b1);
    ring_gap(1);
    reg_access(0, ADDR_STATUS, '0, kind, data);
    if (kind != KIND_OK || data != 32'(status_expect))
      error($sformatf("STATUS at the first ring edge after a ring reset: kind %0d data %h, expected %h", kind,
                      data, status_expect));

    // late_stop kept through a ring reset alone, with the fill still held after it
    control_write(32'h3);
    first = pulses;
    submit(layout_ofdma(1, 3, 0));
    ring_reset(3);
    wait (ring_rst_n == 1'b1);
    ring_gap(1);
    reg_access(0, ADDR_CONTROL, '0, kind, data);
    if (kind != KIND_OK || data != 32'h3)
      error($sformatf("CONTROL at the first ring edge after a ring reset: kind %0d data %h, expected 3", kind,
                      data));
    wait_cycles(3 * FILL_LIMIT);
    if (pulses != first)
      error("a fill started after a ring reset with late_stop and fill_late set");
    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
    status_clear(32'h80);
    settle(0);
    reg_expect(ADDR_CONTROL, 32'h3);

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
    control_write(32'hffff_fffe);
    reg_expect(ADDR_CONTROL, 32'h2);
    control_write(32'hffff_ffff);
    reg_expect(ADDR_CONTROL, 32'h3);
    control_write(32'hffff_fffd);
    reg_expect(ADDR_CONTROL, 32'h1);
    control_write(32'h0000_0002);
    reg_expect(ADDR_CONTROL, 32'h2);
    control_write(32'h0000_0000);
    reg_expect(ADDR_CONTROL, 32'h0);
    control_write(32'h0000_0003);
    reg_expect(ADDR_CONTROL, 32'h3);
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

    // fill_enable stops new symbols and resumes them; late_stop without fill_late
    // stops nothing
    submit(layout_ofdma(4, 5, 0));
    wait_pulses(pulses + 1, "symbol before fill_enable is cleared");
    control_write(32'h2);
    seen = pulses;
    wait_cycles(3 * FILL_LIMIT);
    if (pulses > seen + 2)
      error($sformatf("%0d symbols after fill_enable was cleared", pulses - seen));
    reg_read(ADDR_SYMBOLS, value);
    wait_cycles(500);
    reg_expect(ADDR_SYMBOLS, value);
    if (symbols_read == model.total_symbols)
      error("every symbol was filled with fill_enable clear");
    reg_expect(ADDR_CONTROL, 32'h2);
    control_write(32'h3);
    submit(layout_ofdma(3, 5, 0));
    settle(0);
    reg_expect(ADDR_CONTROL, 32'h3);
    control_write(32'h1);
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
    if (fill_max != int'(value) + 2)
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
      "modulations": begin
        run_pilots();
        run_modulations();
      end
      "stalls":         run_stalls();
      "malformed": begin
        run_malformed();
        run_fill_time();
      end
      "pilots":         run_pilots();
      "fill_time":      run_fill_time();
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

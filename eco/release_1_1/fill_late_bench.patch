# ============================================================================
# fill_late_bench.patch : testbench and model checks of STATUS.fill_late
# ============================================================================

diff --git a/model/txfa_model_pkg.sv b/model/txfa_model_pkg.sv
index b39a35b..a6f83b5 100644
--- a/model/txfa_model_pkg.sv
+++ b/model/txfa_model_pkg.sv
@@ -13,6 +13,9 @@ package txfa_model_pkg;
   localparam int SAMPLE_MIN  = -131072;
   localparam int UNITY_NORM  = 32768;
 
+  // Turnaround budget of a fill, above which STATUS.fill_late is set
+  localparam int FILL_LATE_LIMIT = 2600;
+
   // ==========================================================================
   // Descriptor fields
   // ==========================================================================
@@ -266,6 +269,11 @@ package txfa_model_pkg;
       return code[e][s] >= 2;
     endfunction
 
+    // Every entry passes every check on every stream of its mask
+    function bit legal();
+      return !any_drop();
+    endfunction
+
     function bit any_drop();
       for (int e = 0; e < entry_count; e++)
         for (int s = 0; s < STREAMS; s++)
@@ -305,6 +313,11 @@ package txfa_model_pkg;
     endfunction
   endclass
 
+  // A fill time above the budget sets STATUS.fill_late at the end of the fill
+  function automatic bit fill_late(int fill_cycles);
+    return fill_cycles > FILL_LATE_LIMIT;
+  endfunction
+
   // ==========================================================================
   // Grid model
   // ==========================================================================
diff --git a/tb/txfa_tb.sv b/tb/txfa_tb.sv
index f84d809..3b91844 100644
--- a/tb/txfa_tb.sv
+++ b/tb/txfa_tb.sv
@@ -20,6 +20,7 @@ module txfa_tb;
   localparam real RING_HALF     = 5.0;
   localparam real RING_PHASE    = 3.217;
   localparam real WATCHDOG_NS   = 400000.0;
+  localparam real EDGE_MARGIN   = 0.1;
 
   localparam int ADDR_ID          = 8'h00;
   localparam int ADDR_PARAM       = 8'h01;
@@ -42,6 +43,7 @@ module txfa_tb;
   localparam int STATUS_EARLY        = 4;
   localparam int STATUS_TABLE_LONG   = 5;
   localparam int STATUS_SYMBOLS_ZERO = 6;
+  localparam int STATUS_FILL_LATE    = 7;
 
   typedef bit [63:0] word_queue_t[$];
 
@@ -255,10 +257,12 @@ module txfa_tb;
   int        latency_max     = 0;
 
   // Expected register state
-  bit [6:0]  status_expect   = '0;
+  bit [7:0]  status_expect   = '0;
   int        drop_candidates[$];
   int        fill_seen       = 0;
   int        core_resets     = 0;
+  int        late_base       = 0;
+  bit        late_unsure     = 0;
 
   function automatic bit core_in_reset(int e);
     return e >= core_fall + 2 && (core_rise < core_fall || e <= core_rise + 1);
@@ -298,6 +302,8 @@ module txfa_tb;
     symbols_read  = 0;
     hold_count    = 0;
     status_expect = '0;
+    late_base     = 0;
+    late_unsure   = 0;
     drop_candidates.delete();
     model.reset();
   endfunction
@@ -381,6 +387,13 @@ module txfa_tb;
     return !(symbol_edge.exists(hold.symbol - 1) && cycle >= symbol_edge[hold.symbol - 1] + hold.delay);
   endfunction
 
+  function automatic bit encoders_stalled();
+    for (int l = 0; l < LANES; l++)
+      if (enc_gap_pct[l] > 0)
+        return 1;
+    return 0;
+  endfunction
+
   function automatic void drive_descriptors();
     bit ready;
     bit valid;
@@ -818,6 +831,8 @@ module txfa_tb;
       status_expect[STATUS_TABLE_LONG] = 1;
     if (p.symbols_zero)
       status_expect[STATUS_SYMBOLS_ZERO] = 1;
+    if (!p.legal() || hold_plan.size() > 0 || encoders_stalled())
+      late_unsure = 1;
     if (p.any_drop()) begin
       drop_candidates.delete();
       for (int s = 0; s < STREAMS; s++)
@@ -1082,6 +1097,18 @@ module txfa_tb;
     return layout_finish(symbols);
   endfunction
 
+  // Two four-stream 484-tone users overlap a 996-tone user on stream 0, where lane 0
+  // discards both 351-word chunks between its own two RUs: a fill above 2,600 cycles
+  function automatic txfa_ppdu layout_late(int symbols);
+    layout_start();
+    bind_standard();
+    layout_add(0, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
+    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
+    layout_add(512, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
+    layout_add(1052, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
+    return layout_finish(symbols);
+  endfunction
+
   // Eight symbols on the rotated binding, lane n made to finish last in symbol n
   function automatic void submit_rotation(int shift);
     for (int l = 0; l < LANES; l++)
@@ -1206,11 +1233,43 @@ module txfa_tb;
     fill_seen = int'(value);
   endtask
 
+  // fill_late at a quiet point, from FILL_CYCLES as last read: set when a fill since the last
+  // clear was late, -1 when a late fill before the clear hides that from FILL_CYCLES and a
+  // table with drops or a stalled encoder may have made another
+  function automatic int late_expect();
+    if (fill_late(fill_seen) && !fill_late(late_base))
+      return 1;
+    if (!fill_late(fill_seen) || !late_unsure)
+      return 0;
+    return -1;
+  endfunction
+
   task automatic check_status();
     bit [31:0] value;
+    bit [31:0] mask;
+    int        late;
+    late = late_expect();
+    mask = '1;
+    if (late < 0)
+      mask[STATUS_FILL_LATE] = 0;
+    else
+      status_expect[STATUS_FILL_LATE] = late[0];
     reg_read(ADDR_STATUS, value);
-    if (value != 32'(status_expect))
-      error($sformatf("STATUS reads %h, expected %h", value, status_expect));
+    if ((value & mask) != (32'(status_expect) & mask))
+      error($sformatf("STATUS reads %h, expected %h under mask %h", value, status_expect, mask));
+  endtask
+
+  // W1C write; a clear of fill_late restarts its bookkeeping from FILL_CYCLES now
+  task automatic status_clear(bit [31:0] value);
+    bit [31:0] fill;
+    reg_write(ADDR_STATUS, value);
+    status_expect = status_expect & ~value[7:0];
+    if (value[STATUS_FILL_LATE]) begin
+      check_fill_cycles(fill);
+      late_base = int'(fill);
+      if (next_symbol == model.total_symbols)
+        late_unsure = 0;
+    end
   endtask
 
   // Everything sent has been read; check the registers against the model
@@ -1220,11 +1279,11 @@ module txfa_tb;
     wait_cycles(40);
     if (pulses > 0 && read_symbol + 1 != model.total_symbols)
       error($sformatf("%0d symbols made readable, %0d sent", read_symbol + 1, model.total_symbols));
+    check_fill_cycles(value);
     check_status();
     check_drop_register();
     reg_expect(ADDR_SYMBOLS, model.total_symbols);
     reg_expect(ADDR_PPDUS, model.ppdus.size());
-    check_fill_cycles(value);
     if (fill_limit && value > FILL_LIMIT)
       error($sformatf("FILL_CYCLES reads %0d, above the limit of %0d", value, FILL_LIMIT));
     $display("note: FILL_CYCLES register %0d after %0d symbols", value, model.total_symbols);
@@ -1319,6 +1378,171 @@ module txfa_tb;
     model.reset();
   endfunction
 
+  // ==========================================================================
+  // Late fill flag at its set edge
+  // ==========================================================================
+
+  int late_time = 0;
+
+  function automatic real core_edge_ns(int e);
+    return (e + 0.5) * period_ns;
+  endfunction
+
+  function automatic real ring_edge_ns(int k);
+    return RING_PHASE + 2.0 * RING_HALF * k;
+  endfunction
+
+  // Ring edge whose access is executed at core edge e, the fourth core edge after it, or -1
+  // when no ring edge lies clear of the two core edges around it
+  function automatic int ring_edge_for(int e);
+    int k;
+    k = int'($ceil((core_edge_ns(e - 4) + EDGE_MARGIN - RING_PHASE) / (2.0 * RING_HALF)));
+    if (ring_edge_ns(k) < core_edge_ns(e - 3) - EDGE_MARGIN)
+      return k;
+    return -1;
+  endfunction
+
+  // Table words and chunks queued together, the last word taken at core edge commit
+  task automatic late_submit(txfa_ppdu p, int commit);
+    while (cycle < commit - p.words.size())
+      @(posedge clk);
+    submit(p);
+  endtask
+
+  // One late fill from a table committed at a known edge, for the time to its pulse
+  task automatic late_calibrate();
+    txfa_ppdu p;
+    int       commit;
+    int       first;
+    p      = layout_late(1);
+    commit = cycle + p.words.size() + 2;
+    first  = pulses;
+    late_submit(p, commit);
+    wait_pulses(first + 1, "a late fill");
+    late_time = pulse_edge[$] - commit;
+    $display("note: late fill pulses %0d cycles after its table is committed", late_time);
+  endtask
+
+  // One late fill with a ring access planned for offset core edges after the edge that
+  // sets fill_late. The read buffer is released long before the fill ends, so that edge
+  // is the one before the pulse. The commit edge is moved until a ring edge lies in the
+  // core cycle that executes the access at the planned edge. Returns the offset from
+  // the pulse seen.
+  task automatic late_probe(bit write, int address, bit [31:0] value, int offset,
+                            output int reached, output bit [31:0] data);
+    txfa_ppdu p;
+    int       commit;
+    int       target;
+    int       ring_edge;
+    int       executed;
+    int       table_index;
+    int       first;
+    int       kind;
+
+    p      = layout_late(1);
+    commit = cycle + p.words.size() + 2;
+    forever begin
+      target    = commit + late_time - 1 + offset;
+      ring_edge = ring_edge_for(target);
+      if (ring_edge >= 0)
+        break;
+      commit++;
+    end
+    wait_ring_sent();
+    table_index = desc_tables;
+    first       = pulses;
+    late_submit(p, commit);
+
+    // Flit at the planned ring edge, then the datasheet's fourth core edge
+    while (rcycle < ring_edge - 1)
+      @(posedge ring_clk);
+    ring_push(flit(0, write ? KIND_WRITE : KIND_READ, address, value));
+    @(posedge ring_clk);
+    repeat (4)
+      @(posedge clk);
+    executed = cycle;
+    ring_response(address, 60, kind, data);
+    if (kind != KIND_OK || (write && data != value))
+      error($sformatf("%s of register %0h at the late fill answered with kind %0d data %h",
+                      write ? "write" : "read", address, kind, data));
+
+    wait_pulses(first + 1, "a late fill");
+    reached = executed - (pulse_edge[$] - 1);
+    if (desc_commit_edge[table_index] != commit || executed != target)
+      error($sformatf("bench: late table committed at edge %0d and access executed at %0d, planned %0d and %0d",
+                      desc_commit_edge[table_index], executed, commit, target));
+    if (reached != offset)
+      error($sformatf("bench: access %0d edges from the fill_late set edge, planned %0d (pulse %0d cycles after commit, %0d expected)",
+                      reached, offset, pulse_edge[$] - commit, late_time));
+    late_time = pulse_edge[$] - commit;
+  endtask
+
+  // Reads and W1C writes executed around the set edge of fill_late
+  task automatic run_late_flag();
+    bit [31:0] data;
+    int        reached;
+    bit [31:0] fill;
+    int        symbols;
+    int        offsets[3];
+
+    // Set by the overlap's fills; a write of 0 leaves it, a write of 1 clears it
+    check_status();
+    if (!status_expect[STATUS_FILL_LATE])
+      error("bench: no late fill before the fill_late checks");
+    status_clear(32'h7f);
+    check_status();
+    status_clear(32'h80);
+    check_status();
+
+    // SYMBOLS counts at the same edge, and pins the access timing independently
+    late_calibrate();
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+    status_clear(32'h80);
+    for (int offset = 0; offset <= 1; offset++) begin
+      symbols = model.total_symbols;
+      late_probe(0, ADDR_SYMBOLS, '0, offset, reached, data);
+      if (int'(data) != symbols + int'(reached > 0))
+        error($sformatf("SYMBOLS reads %0d from an access %0d edges after the set edge, expected %0d", data,
+                        reached, symbols + int'(reached > 0)));
+      status_clear(32'h80);
+    end
+
+    // Reads at the set edge and the one after
+    for (int offset = 0; offset <= 1; offset++) begin
+      late_probe(0, ADDR_STATUS, '0, offset, reached, data);
+      if (data[STATUS_FILL_LATE] != (reached > 0))
+        error($sformatf("fill_late reads %0d from an access %0d edges after its set edge", data[STATUS_FILL_LATE],
+                        reached));
+      reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+      status_clear(32'h80);
+    end
+
+    // W1C one edge before, at and after the set edge: the set wins at the edge itself
+    offsets = '{-1, 0, 1};
+    foreach (offsets[i]) begin
+      late_probe(1, ADDR_STATUS, 32'h80, offsets[i], reached, data);
+      reg_read(ADDR_STATUS, data);
+      if (data[STATUS_FILL_LATE] != (reached <= 0))
+        error($sformatf("fill_late reads %0d after a W1C executed %0d edges after its set edge",
+                        data[STATUS_FILL_LATE], reached));
+      status_clear(32'h80);
+    end
+
+    // FILL_CYCLES takes a new largest fill time at the same edge, here in the first fill
+    // after a core reset
+    for (int offset = 0; offset <= 1; offset++) begin
+      core_reset(3);
+      wait (rst_n == 1'b1);
+      wait_cycles(20);
+      late_probe(0, ADDR_FILL_CYCLES, '0, offset, reached, data);
+      check_fill_cycles(fill);
+      if (!fill_late(int'(fill)) || data != ((reached > 0) ? fill : 0))
+        error($sformatf("FILL_CYCLES reads %0d from an access %0d edges after the set edge, then %0d", data,
+                        reached, fill));
+    end
+    settle(0);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1439,7 +1663,7 @@ module txfa_tb;
     submit(p);
     settle(0);
     reg_write(ADDR_STATUS, 32'h7f);
-    status_expect = '0;
+    status_expect[6:0] = '0;
     check_status();
 
     // Empty table, and a header longer than its entries
@@ -1500,14 +1724,8 @@ module txfa_tb;
     // lane 0 discards both 351-word chunks between its own two RUs. The fill
     // runs past the limit, which holds for legal tables only, so its figure
     // goes out under a name of its own.
-    layout_start();
-    bind_standard();
-    layout_add(0, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
-    layout_add(0, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
-    layout_add(512, 4, 6, 4'b1111, 0, 1, 2, 3, 1024);
-    layout_add(1052, 5, 6, 4'b0001, 0, 0, 0, 0, 1024);
     overlap_first = model.total_symbols;
-    submit(layout_finish(2));
+    submit(layout_late(2));
     wait_pulses(overlap_first + 1, "the first symbol of the overlapping users");
     measure_fill = 1;
     settle(0);
@@ -1518,6 +1736,8 @@ module txfa_tb;
     if (fill_max < int'(value) || fill_max > int'(value) + 4)
       error($sformatf("pulse interval %0d around the overlapping users, FILL_CYCLES %0d", fill_max, value));
     $display("FIGURE drop_fill_cycles %0d", fill_max);
+    measure_fill = 0;
+    run_late_flag();
   endtask
 
   task automatic run_mapper();
@@ -1574,7 +1794,8 @@ module txfa_tb;
     int        kind;
     bit [31:0] data;
 
-    // Traffic with a drop, then a short reset in the middle of a symbol
+    // A late fill and traffic with a drop, then a short reset in the middle of a symbol
+    submit(layout_late(1));
     layout_start();
     bind_standard();
     layout_add(0, 4, 4, 4'b0111, 0, 1, 2, 0, 1024);
@@ -1583,6 +1804,8 @@ module txfa_tb;
     submit(layout_finish(3));
     reg_write(ADDR_SCRATCH, 32'h1234_abcd);
     wait_pulses(2, "traffic before reset");
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+    wait_pulses(3, "traffic before reset");
     wait_cycles(700);
 
     // A write that meets the reset must not take effect after it
@@ -1620,12 +1843,14 @@ module txfa_tb;
     check_status();
     settle(0);
 
-    // Long reset with register accesses inside it
+    // Long reset with register accesses inside it, fill_late set before it
+    submit(layout_late(1));
     layout_start();
     bind_standard();
     layout_add(100, 5, 6, 4'b1111, 0, 1, 2, 3, 1024);
     submit(layout_finish(4));
-    wait_pulses(pulses + 1, "traffic before the long reset");
+    wait_pulses(pulses + 2, "traffic before the long reset");
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
     wait_cycles(300);
     ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h7777_0000));
     wait_ring_sent();
@@ -1645,10 +1870,17 @@ module txfa_tb;
     layout_add(50, 4, 5, 4'b0110, 0, 1, 2, 0, 1024);
     submit(layout_finish(2));
     wait (rst_n == 1'b1);
+    reg_access(0, ADDR_STATUS, '0, kind, data);
+    $display("note: STATUS read in the first ring cycle after the long core reset answered with kind %0d", kind);
+    if (kind == KIND_OK && data != 0)
+      error($sformatf("STATUS reads %h just after a core reset", data));
+    if (kind != KIND_OK && kind != KIND_ERROR)
+      error("no response to the read in the first ring cycle after the long core reset");
     repeat (5)
       @(posedge ring_clk);
     reg_expect(ADDR_SCRATCH, 0);
     reg_expect(ADDR_CONTROL, 1);
+    reg_expect(ADDR_STATUS, 0, 32'h80);
     settle(0);
   endtask
 
@@ -1659,10 +1891,12 @@ module txfa_tb;
     real       arrival_ns;
     real       core_edge_ns;
 
+    submit(layout_late(1));
     submit(layout_ofdma(2, 4, 0));
     submit(layout_mu_mimo(2));
     reg_write(ADDR_SCRATCH, 32'h1111_2222);
     wait_pulses(1, "traffic before the ring reset");
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
 
     // Ring reset during a read, flits at the ring in the first cycles after it
     ring_push(flit(0, KIND_READ, ADDR_SCRATCH, '0));
@@ -1703,6 +1937,17 @@ module txfa_tb;
       ring_push(flit(1 + i, KIND_WRITE, 30 + i, random32()));
     settle(0);
 
+    // fill_late kept through a ring reset alone, read at the first ring edge out of it
+    if (!status_expect[STATUS_FILL_LATE])
+      error("bench: fill_late clear before the ring reset that must keep it");
+    ring_reset(3);
+    wait (ring_rst_n == 1'b1);
+    ring_gap(1);
+    reg_access(0, ADDR_STATUS, '0, kind, data);
+    if (kind != KIND_OK || data != 32'(status_expect))
+      error($sformatf("STATUS at the first ring edge after a ring reset: kind %0d data %h, expected %h", kind,
+                      data, status_expect));
+
     // Ring reset inside a long core reset. A write reaches the node at the first
     // ring edge out of ring reset, about 3 ns before the core reset ends, so it
     // must be refused although the core is running one ring cycle later.

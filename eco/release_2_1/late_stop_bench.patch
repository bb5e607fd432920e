# ============================================================================
# late_stop_bench.patch : testbench and model checks of CONTROL.late_stop
# ============================================================================

diff --git a/model/txfa_model_pkg.sv b/model/txfa_model_pkg.sv
index a6f83b5..afdcd25 100644
--- a/model/txfa_model_pkg.sv
+++ b/model/txfa_model_pkg.sv
@@ -16,6 +16,10 @@ package txfa_model_pkg;
   // Turnaround budget of a fill, above which STATUS.fill_late is set
   localparam int FILL_LATE_LIMIT = 2600;
 
+  // CONTROL bits: 0 fill_enable, 1 late_stop (release 2.1)
+  localparam bit [31:0] CONTROL_RESET    = 32'h1;
+  localparam bit [31:0] CONTROL_WRITABLE = 32'h3;
+
   // ==========================================================================
   // Descriptor fields
   // ==========================================================================
@@ -318,6 +322,17 @@ package txfa_model_pkg;
     return fill_cycles > FILL_LATE_LIMIT;
   endfunction
 
+  // CONTROL after a write of data
+  function automatic bit [31:0] control_written(bit [31:0] data);
+    return data & CONTROL_WRITABLE;
+  endfunction
+
+  // Start condition of a new fill, from CONTROL and STATUS in the cycle before
+  // its start edge; late_stop acts on the registered fill_late only
+  function automatic bit fill_may_start(bit [31:0] control, bit [7:0] status);
+    return control[0] && !(control[1] && status[7]);
+  endfunction
+
   // ==========================================================================
   // Grid model
   // ==========================================================================
diff --git a/tb/txfa_tb.sv b/tb/txfa_tb.sv
index 3b91844..39d1ad0 100644
--- a/tb/txfa_tb.sv
+++ b/tb/txfa_tb.sv
@@ -263,6 +263,7 @@ module txfa_tb;
   int        core_resets     = 0;
   int        late_base       = 0;
   bit        late_unsure     = 0;
+  bit [31:0] control_expect  = CONTROL_RESET;
 
   function automatic bit core_in_reset(int e);
     return e >= core_fall + 2 && (core_rise < core_fall || e <= core_rise + 1);
@@ -304,6 +305,7 @@ module txfa_tb;
     status_expect = '0;
     late_base     = 0;
     late_unsure   = 0;
+    control_expect = CONTROL_RESET;
     drop_candidates.delete();
     model.reset();
   endfunction
@@ -1272,6 +1274,11 @@ module txfa_tb;
     end
   endtask
 
+  task automatic control_write(bit [31:0] value);
+    reg_write(ADDR_CONTROL, value);
+    control_expect = control_written(value);
+  endtask
+
   // Everything sent has been read; check the registers against the model
   task automatic settle(bit fill_limit);
     bit [31:0] value;
@@ -1429,7 +1436,7 @@ module txfa_tb;
   // core cycle that executes the access at the planned edge. Returns the offset from
   // the pulse seen.
   task automatic late_probe(bit write, int address, bit [31:0] value, int offset,
-                            output int reached, output bit [31:0] data);
+                            output int reached, output bit [31:0] data, input int symbols = 1);
     txfa_ppdu p;
     int       commit;
     int       target;
@@ -1439,7 +1446,7 @@ module txfa_tb;
     int       first;
     int       kind;
 
-    p      = layout_late(1);
+    p      = layout_late(symbols);
     commit = cycle + p.words.size() + 2;
     forever begin
       target    = commit + late_time - 1 + offset;
@@ -1543,6 +1550,184 @@ module txfa_tb;
     settle(0);
   endtask
 
+  // ==========================================================================
+  // Late stop (release 2.1)
+  // ==========================================================================
+
+  int late_interval = 0;
+  int release_time  = 0;
+
+  // Register write executed at a known core edge, from a ring edge clear of the
+  // core edges around it
+  task automatic timed_write(int address, bit [31:0] value, output int executed);
+    int        k;
+    int        e;
+    int        kind;
+    bit [31:0] data;
+    wait_ring_sent();
+    k = rcycle + 2;
+    forever begin
+      e = int'($floor(ring_edge_ns(k) / period_ns - 0.5));
+      if (ring_edge_ns(k) > core_edge_ns(e) + EDGE_MARGIN && ring_edge_ns(k) < core_edge_ns(e + 1) - EDGE_MARGIN)
+        break;
+      k++;
+    end
+    while (rcycle < k - 1)
+      @(posedge ring_clk);
+    ring_push(flit(0, KIND_WRITE, address, value));
+    executed = e + 4;
+    ring_response(address, 60, kind, data);
+    if (kind != KIND_OK || data != value)
+      error($sformatf("timed write of register %0h answered with kind %0d data %h", address, kind, data));
+  endtask
+
+  // Held fill: no pulse for longer than a late fill, SYMBOLS at the symbols made
+  // readable, both flags and fill_enable as written
+  task automatic check_held(string what);
+    int first;
+    first = pulses;
+    if (fill_may_start(control_expect, 8'h80))
+      error($sformatf("bench: %s expects a hold with CONTROL %h", what, control_expect));
+    wait_cycles(late_interval + 300);
+    if (pulses != first)
+      error($sformatf("%s: symbol %0d made readable while the fill is held", what, read_symbol));
+    reg_expect(ADDR_SYMBOLS, next_symbol);
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+    reg_expect(ADDR_CONTROL, control_expect);
+  endtask
+
+  // Timed write that lets the held fill start at the next edge; its pulse comes a
+  // fixed time after, first taken from a release by fill_enable
+  task automatic release_held(int address, bit [31:0] value, string what);
+    int        executed;
+    int        first;
+    bit [31:0] fill;
+    first = pulses;
+    timed_write(address, value, executed);
+    if (address == ADDR_CONTROL)
+      control_expect = control_written(value);
+    if (address == ADDR_STATUS) begin
+      status_expect = status_expect & ~value[7:0];
+      check_fill_cycles(fill);
+      late_base = int'(fill);
+    end
+    wait_pulses(first + 1, what);
+    if (release_time == 0) begin
+      release_time = pulse_edge[$] - executed;
+      $display("note: a held fill pulses %0d cycles after the write that releases it", release_time);
+    end
+    else if (pulse_edge[$] - executed != release_time)
+      error($sformatf("%s: pulse %0d cycles after the write executed at edge %0d, %0d as with fill_enable",
+                      what, pulse_edge[$] - executed, executed, release_time));
+  endtask
+
+  // Every symbol read, late_stop and fill_late clear
+  task automatic late_stop_idle();
+    wait_symbols(model.total_symbols, "the symbols of a late stop case");
+    control_write(32'h1);
+    status_clear(32'h80);
+  endtask
+
+  // Pulse of the symbol after a late one, a set number of cycles after the late pulse
+  task automatic expect_next_pulse(int delay, string what);
+    int first;
+    first = pulses;
+    wait_pulses(first + 1, what);
+    if (pulse_edge[$] - pulse_edge[$ - 1] != late_interval + delay)
+      error($sformatf("%s: pulse %0d cycles after the late one, expected %0d", what,
+                      pulse_edge[$] - pulse_edge[$ - 1], late_interval + delay));
+  endtask
+
+  // Fill hold by late_stop on the registered fill_late, writes at its set edge
+  task automatic run_late_stop();
+    int        reached;
+    bit [31:0] data;
+    int        first;
+    int        offsets[3];
+
+    // late_stop clear: late fills back to back, as in release 2.0
+    late_stop_idle();
+    reg_expect(ADDR_CONTROL, 32'h1);
+    first = pulses;
+    submit(layout_late(2));
+    wait_pulses(first + 2, "two late fills with late_stop clear");
+    late_interval = pulse_edge[$] - pulse_edge[$ - 1];
+    $display("note: late fills pulse %0d cycles apart", late_interval);
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+
+    // Release time of a fill held by fill_enable, cleared at the set edge
+    late_stop_idle();
+    late_probe(1, ADDR_CONTROL, 32'h0, 0, reached, data, 2);
+    control_expect = control_written(32'h0);
+    check_held("fill_enable cleared at the set edge");
+    release_held(ADDR_CONTROL, 32'h1, "fill released by fill_enable");
+
+    // late_stop written one edge before and at the set edge holds the next fill;
+    // a W1C of fill_late, or late_stop written 0, lets it start
+    late_stop_idle();
+    late_probe(1, ADDR_CONTROL, 32'h3, -1, reached, data, 2);
+    control_expect = control_written(32'h3);
+    check_held("late_stop written before the set edge");
+    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
+    reg_expect(ADDR_CONTROL, 32'h3);
+
+    late_stop_idle();
+    late_probe(1, ADDR_CONTROL, 32'h3, 0, reached, data, 2);
+    control_expect = control_written(32'h3);
+    check_held("late_stop written at the set edge");
+    release_held(ADDR_CONTROL, 32'h1, "fill released by late_stop written 0");
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+
+    // late_stop written at the edge after: the next fill starts at that edge, and
+    // its own late end holds the one after it
+    late_stop_idle();
+    late_probe(1, ADDR_CONTROL, 32'h3, 1, reached, data, 3);
+    control_expect = control_written(32'h3);
+    expect_next_pulse(0, "late_stop written after the set edge");
+    check_held("late_stop written after the set edge, second late fill");
+    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
+
+    // W1C of fill_late with late_stop set: one edge before and at the set edge the
+    // flag stays and holds the fill; one edge after, the fill starts one edge late
+    offsets = '{-1, 0, 1};
+    foreach (offsets[i]) begin
+      late_stop_idle();
+      control_write(32'h3);
+      late_probe(1, ADDR_STATUS, 32'h80, offsets[i], reached, data, 2);
+      if (offsets[i] <= 0) begin
+        check_held($sformatf("W1C %0d edges after the set edge", offsets[i]));
+        release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
+      end
+      else begin
+        expect_next_pulse(1, "W1C one edge after the set edge");
+      end
+    end
+
+    // Read buffer still held when the late fill ends: a slow mapper reads the
+    // symbol before, the late symbol is still released, the next fill is held
+    late_stop_idle();
+    control_write(32'h3);
+    first = pulses;
+    layout_start();
+    bind_standard();
+    layout_add(100, 3, 2, 4'b0011, 0, 1, 0, 0, 1024);
+    submit(layout_finish(1));
+    submit(layout_late(2));
+    wait_pulses(first + 1, "the symbol before the late one");
+    map_gap_pct = 75;
+    wait_symbols(model.total_symbols - 2, "the slow read before the late symbol");
+    map_gap_pct = 0;
+    if (next_symbol != model.total_symbols - 1)
+      wait_pulses(first + 2, "the late symbol after the slow read");
+    if (pulse_edge[$] - pulse_edge[$ - 1] < late_interval + 200)
+      error($sformatf("bench: the slow read ended %0d cycles after its pulse, before the late fill",
+                      pulse_edge[$] - pulse_edge[$ - 1]));
+    check_held("late fill ended before the release of the symbol before");
+    release_held(ADDR_STATUS, 32'h80, "fill released by a W1C of fill_late");
+    late_stop_idle();
+    settle(0);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1738,6 +1923,7 @@ module txfa_tb;
     $display("FIGURE drop_fill_cycles %0d", fill_max);
     measure_fill = 0;
     run_late_flag();
+    run_late_stop();
   endtask
 
   task automatic run_mapper();
@@ -1851,6 +2037,8 @@ module txfa_tb;
     submit(layout_finish(4));
     wait_pulses(pulses + 2, "traffic before the long reset");
     reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+    control_write(32'h3);
+    reg_expect(ADDR_CONTROL, 32'h3);
     wait_cycles(300);
     ring_push(flit(0, KIND_WRITE, ADDR_SCRATCH, 32'h7777_0000));
     wait_ring_sent();
@@ -1881,11 +2069,15 @@ module txfa_tb;
     reg_expect(ADDR_SCRATCH, 0);
     reg_expect(ADDR_CONTROL, 1);
     reg_expect(ADDR_STATUS, 0, 32'h80);
+
+    // late_stop cleared by the reset: two late fills back to back
+    submit(layout_late(2));
     settle(0);
   endtask
 
   task automatic run_ring_reset();
     int        kind;
+    int        first;
     bit [31:0] data;
     real       release_ns;
     real       arrival_ns;
@@ -1948,6 +2140,25 @@ module txfa_tb;
       error($sformatf("STATUS at the first ring edge after a ring reset: kind %0d data %h, expected %h", kind,
                       data, status_expect));
 
+    // late_stop kept through a ring reset alone, with the fill still held after it
+    control_write(32'h3);
+    first = pulses;
+    submit(layout_ofdma(1, 3, 0));
+    ring_reset(3);
+    wait (ring_rst_n == 1'b1);
+    ring_gap(1);
+    reg_access(0, ADDR_CONTROL, '0, kind, data);
+    if (kind != KIND_OK || data != 32'h3)
+      error($sformatf("CONTROL at the first ring edge after a ring reset: kind %0d data %h, expected 3", kind,
+                      data));
+    wait_cycles(3 * FILL_LIMIT);
+    if (pulses != first)
+      error("a fill started after a ring reset with late_stop and fill_late set");
+    reg_expect(ADDR_STATUS, 32'h80, 32'h80);
+    status_clear(32'h80);
+    settle(0);
+    reg_expect(ADDR_CONTROL, 32'h3);
+
     // Ring reset inside a long core reset. A write reaches the node at the first
     // ring edge out of ring reset, about 3 ns before the core reset ends, so it
     // must be refused although the core is running one ring cycle later.
@@ -2021,10 +2232,18 @@ module txfa_tb;
     reg_expect(ADDR_SCRATCH, 32'h0);
     reg_write(ADDR_SCRATCH, 32'ha5a5_5a5a);
     reg_expect(ADDR_SCRATCH, 32'ha5a5_5a5a);
-    reg_write(ADDR_CONTROL, 32'hffff_fffe);
-    reg_expect(ADDR_CONTROL, 0);
-    reg_write(ADDR_CONTROL, 32'hffff_ffff);
-    reg_expect(ADDR_CONTROL, 1);
+    control_write(32'hffff_fffe);
+    reg_expect(ADDR_CONTROL, 32'h2);
+    control_write(32'hffff_ffff);
+    reg_expect(ADDR_CONTROL, 32'h3);
+    control_write(32'hffff_fffd);
+    reg_expect(ADDR_CONTROL, 32'h1);
+    control_write(32'h0000_0002);
+    reg_expect(ADDR_CONTROL, 32'h2);
+    control_write(32'h0000_0000);
+    reg_expect(ADDR_CONTROL, 32'h0);
+    control_write(32'h0000_0003);
+    reg_expect(ADDR_CONTROL, 32'h3);
     reg_write(ADDR_STATUS, 32'hffff_ffff);
     reg_expect(ADDR_STATUS, 0);
 
@@ -2079,10 +2298,11 @@ module txfa_tb;
     reg_expect(ADDR_STATUS, 32'h00);
     status_expect = '0;
 
-    // fill_enable stops new symbols and resumes them
+    // fill_enable stops new symbols and resumes them; late_stop without fill_late
+    // stops nothing
     submit(layout_ofdma(4, 5, 0));
     wait_pulses(pulses + 1, "symbol before fill_enable is cleared");
-    reg_write(ADDR_CONTROL, 32'h0);
+    control_write(32'h2);
     seen = pulses;
     wait_cycles(3 * FILL_LIMIT);
     if (pulses > seen + 2)
@@ -2092,8 +2312,12 @@ module txfa_tb;
     reg_expect(ADDR_SYMBOLS, value);
     if (symbols_read == model.total_symbols)
       error("every symbol was filled with fill_enable clear");
-    reg_write(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_CONTROL, 32'h2);
+    control_write(32'h3);
+    submit(layout_ofdma(3, 5, 0));
     settle(0);
+    reg_expect(ADDR_CONTROL, 32'h3);
+    control_write(32'h1);
   endtask
 
   task automatic run_padding();

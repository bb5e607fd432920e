// ============================================================================
// reset_x_tb.sv : four-state reset from unknown and power-up state
// ============================================================================

`timescale 1ns/1ps

// Each deposit is read back before the first clock edge, where a path that
// names a net, or a deposit that the simulator drops on release, already
// shows its driven value.
`define DEPOSIT(path, value)                                                  \
  force path = value;                                                         \
  release path;                                                               \
  fork                                                                        \
    #(DEPOSIT_READ) if (path !== value)                                       \
      miss($sformatf("deposit into %s did not take, it reads %h",             \
                     `"path`", path));                                        \
  join_none

module reset_x_tb;

  localparam int          LANES             = 8;
  localparam int          CHAINS            = 28;
  localparam real         CORE_HALF         = 0.481;
  localparam real         RING_HALF         = 5.0;
  localparam real         PROMPT_RING_EDGE  = 5.0;
  localparam real         RUNNING_RING_EDGE = 7.5;
  localparam real         LATE_RING_EDGE    = 45.0;
  localparam real         DEPOSIT_READ      = 0.1;
  localparam int          RESET_CYCLES      = 3;
  localparam int          LATE_RESET_CYCLES = 10;
  localparam int          SYNC_STAGES       = 2;
  localparam int          CORE_CHECKS       = 200;
  localparam int          RING_CHECKS       = 20;
  localparam int          SETTLE_CYCLES     = 8;
  localparam int          RESPONSE_CYCLES   = 40;
  localparam int          READY_CYCLES      = 100;
  localparam int          FILL_CYCLES       = 6000;

  localparam logic [1:0]  KIND_READ         = 2'd0;
  localparam logic [1:0]  KIND_WRITE        = 2'd1;
  localparam logic [1:0]  KIND_OK           = 2'd2;

  localparam logic [7:0]  ADDRESS_CONTROL   = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS    = 8'h03;
  localparam logic [7:0]  ADDRESS_SYMBOLS   = 8'h05;
  localparam logic [7:0]  ADDRESS_SCRATCH   = 8'h08;

  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0001;
  localparam logic [31:0] STATUS_EARLY      = 32'h0000_0010;
  localparam logic [31:0] SCRATCH_PATTERN   = 32'hC3A5_5A3C;
  localparam logic [31:0] POWER_UP_PATTERN  = 32'h9E37_79B9;

  // One 26-tone BPSK user on stream 0 and lane 0 for one symbol, whose
  // 24 coded bits fit one encoder word
  localparam logic [63:0] TABLE_HEADER      = (64'd1 << 0) | (64'd1 << 8) | (64'b100 << 24);
  localparam logic [63:0] TABLE_ENTRY       = (64'b0001 << 17) | (64'd1024 << 33);
  localparam logic [63:0] ENCODER_WORD      = 64'h0000_0000_00A5_C30F;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                 clk            = 1'b0;
  logic                 ring_clk       = 1'b0;
  logic                 rst_n          = 1'b0;
  logic                 ring_rst_n     = 1'b0;
  logic                 scan_en        = 1'b0;
  logic                 test_mode      = 1'b0;
  logic [CHAINS-1:0]    scan_in        = 'x;
  logic [CHAINS-1:0]    scan_out;
  logic [LANES-1:0]     enc_valid      = '0;
  logic [LANES-1:0]     enc_ready;
  logic [64*LANES-1:0]  enc_data       = 'x;
  logic [LANES-1:0]     enc_last       = 'x;
  logic                 desc_valid     = 1'b0;
  logic                 desc_ready;
  logic [63:0]          desc_data      = 'x;
  logic                 desc_last      = 1'bx;
  logic                 ring_in_valid  = 1'b0;
  logic [47:0]          ring_in_data   = 'x;
  logic                 ring_out_valid;
  logic [47:0]          ring_out_data;
  logic                 map_req_valid  = 1'b0;
  logic [10:0]          map_req_tone   = 'x;
  logic                 map_req_last   = 1'bx;
  logic                 map_rsp_valid;
  logic [155:0]         map_rsp_data;
  logic                 map_sym_ready;

  txfa #(.LANES(LANES)) dut (.*);

  always #(CORE_HALF) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures      = 0;
  int misses        = 0;
  int core_samples  = 0;
  int ring_samples  = 0;
  int map_requests  = 0;
  int map_responses = 0;
  bit core_reading  = 0;
  bit ring_reading  = 0;

  task automatic judge(string name, logic [LANES-1:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) $display("reset_x: %s is %b in cycle %0d after its reset", name, value, cycle);
    end
  endtask

  function automatic void miss(string text);
    misses++;
    if (misses <= 10) $display("reset_x: %s", text);
  endfunction

  // Outputs change on the rising edge and are read on the falling one
  always @(negedge clk) begin
    if (core_reading) begin
      core_samples++;
      judge("enc_ready", enc_ready, core_samples);
      judge("desc_ready", desc_ready, core_samples);
      judge("map_rsp_valid", map_rsp_valid, core_samples);
      judge("map_sym_ready", map_sym_ready, core_samples);
      if ($isunknown(scan_out)) begin
        failures++;
        if (failures <= 10) $display("reset_x: scan_out is %b in cycle %0d after its reset", scan_out, core_samples);
      end
      if (map_rsp_valid === 1'b1) begin
        map_responses++;
        if ($isunknown(map_rsp_data))
          miss($sformatf("map_rsp_data is unknown in cycle %0d after the core reset", core_samples));
      end
    end
  end

  logic [47:0] ring_responses[$];

  always @(negedge ring_clk) begin
    if (ring_reading) begin
      ring_samples++;
      judge("ring_out_valid", ring_out_valid, ring_samples);
      if (ring_out_valid === 1'b1)
        ring_responses.push_back(ring_out_data);
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // One access on the ring, answered by its own response flit: hop 0, kind
  // OK, the same address, and the read value or the write data
  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [31:0] wdata,
                             logic [31:0] expect_data);
    logic [47:0] response;
    int          waited;
    @(negedge ring_clk);
    while (ring_responses.size() > 0)
      miss($sformatf("flit %h sent with no access on the ring", ring_responses.pop_front()));
    ring_in_valid = 1'b1;
    ring_in_data  = {6'd0, kind, address, wdata};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    for (waited = 0; waited < RESPONSE_CYCLES && ring_responses.size() == 0; waited++)
      @(negedge ring_clk);
    if (ring_responses.size() == 0) begin
      miss($sformatf("no response to the %s of register %h in %0d ring cycles",
                     kind == KIND_WRITE ? "write" : "read", address, RESPONSE_CYCLES));
      return;
    end
    response = ring_responses.pop_front();
    if (response !== {6'd0, KIND_OK, address, expect_data})
      miss($sformatf("%s of register %h answered with flit %h, expected %h",
                     kind == KIND_WRITE ? "write" : "read", address, response,
                     {6'd0, KIND_OK, address, expect_data}));
  endtask

  task automatic ring_read(logic [7:0] address, logic [31:0] expect_data);
    ring_access(KIND_READ, address, 'x, expect_data);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] wdata);
    ring_access(KIND_WRITE, address, wdata, wdata);
  endtask

  // ==========================================================================
  // Core traffic
  // ==========================================================================

  // Inputs change on the falling edge, and a transfer takes place at the
  // rising edge after a falling edge that sees the ready high
  task automatic send_descriptor(logic [63:0] word, logic last);
    int waited;
    desc_valid = 1'b1;
    desc_data  = word;
    desc_last  = last;
    for (waited = 0; waited < READY_CYCLES && desc_ready !== 1'b1; waited++)
      @(negedge clk);
    if (desc_ready !== 1'b1)
      miss($sformatf("desc_ready low for %0d cycles", READY_CYCLES));
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data  = 'x;
    desc_last  = 1'bx;
  endtask

  task automatic send_encoder_word(int lane, logic [63:0] word, logic last);
    int waited;
    enc_valid[lane]         = 1'b1;
    enc_data[64*lane +: 64] = word;
    enc_last[lane]          = last;
    for (waited = 0; waited < READY_CYCLES && enc_ready[lane] !== 1'b1; waited++)
      @(negedge clk);
    if (enc_ready[lane] !== 1'b1)
      miss($sformatf("enc_ready[%0d] low for %0d cycles", lane, READY_CYCLES));
    @(negedge clk);
    enc_valid[lane]         = 1'b0;
    enc_data[64*lane +: 64] = 'x;
    enc_last[lane]          = 1'bx;
  endtask

  task automatic map_request(logic [10:0] tone, logic last);
    map_req_valid = 1'b1;
    map_req_tone  = tone;
    map_req_last  = last;
    map_requests++;
    @(negedge clk);
    map_req_valid = 1'b0;
    map_req_tone  = 'x;
    map_req_last  = 1'bx;
  endtask

  // Waits for the symbol of the table and reads a few tones, the last one
  // releasing it
  task automatic read_symbol();
    int waited;
    for (waited = 0; waited < FILL_CYCLES && map_sym_ready !== 1'b1; waited++)
      @(negedge clk);
    if (map_sym_ready !== 1'b1) begin
      miss($sformatf("no map_sym_ready pulse in %0d cycles after the table", FILL_CYCLES));
      return;
    end
    @(negedge clk);
    map_request(11'd0, 1'b0);
    map_request(11'd5, 1'b0);
    map_request(11'd19, 1'b0);
    map_request(11'd2047, 1'b1);
  endtask

  task automatic core_traffic();
    @(negedge clk);
    fork
      begin
        send_descriptor(TABLE_HEADER, 1'b0);
        send_descriptor(TABLE_ENTRY, 1'b1);
      end
      send_encoder_word(0, ENCODER_WORD, 1'b1);
      read_symbol();
    join
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  string       start_name;
  string       power_up_name;
  real         ring_edge;
  int          ring_reset_cycles;
  bit          ring_first;
  bit          traffic;
  bit          power_up;
  logic [7:0]  power_up_address;
  logic [31:0] power_up_wdata;
  logic [31:0] expect_control;
  logic [31:0] expect_status;
  logic [31:0] expect_scratch;

  // Named starts, each with both resets low from time zero
  function automatic bit choose_start(string name);
    traffic        = 1'b1;
    expect_control = CONTROL_RESET;
    expect_status  = '0;
    expect_scratch = '0;
    case (name)
      "prompt_release": begin
        ring_edge         = PROMPT_RING_EDGE;
        ring_reset_cycles = RESET_CYCLES;
        ring_first        = 1'b0;
        traffic           = 1'b0;
      end
      "core_first_late_clock": begin
        ring_edge         = LATE_RING_EDGE;
        ring_reset_cycles = RESET_CYCLES;
        ring_first        = 1'b0;
      end
      "ring_first_late_clock": begin
        ring_edge         = LATE_RING_EDGE;
        ring_reset_cycles = RESET_CYCLES;
        ring_first        = 1'b1;
      end
      "core_first_late_reset": begin
        ring_edge         = RUNNING_RING_EDGE;
        ring_reset_cycles = LATE_RESET_CYCLES;
        ring_first        = 1'b0;
      end
      "ring_first_late_reset": begin
        ring_edge         = RUNNING_RING_EDGE;
        ring_reset_cycles = LATE_RESET_CYCLES;
        ring_first        = 1'b1;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Request fields of the ring node's power-up access, and the register
  // values that must survive it
  function automatic bit choose_power_up(string name);
    traffic       = 1'b1;
    expect_status = STATUS_EARLY;
    case (name)
      "control": begin
        power_up_address = ADDRESS_CONTROL;
        power_up_wdata   = 32'h0000_0000;
      end
      "late_stop": begin
        power_up_address = ADDRESS_CONTROL;
        power_up_wdata   = 32'h0000_0003;
      end
      "status": begin
        power_up_address = ADDRESS_STATUS;
        power_up_wdata   = 32'h0000_00FF;
      end
      "scratch": begin
        power_up_address = ADDRESS_SCRATCH;
        power_up_wdata   = POWER_UP_PATTERN;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // A power-up state that each flop can take: the ring node holds an access
  // and raises its request at the first ring edge, before the ring reset has
  // passed its synchronizer, and the bridge's request synchronizer starts
  // low, so that the bridge can go idle before the request arrives. All
  // other state stays unknown.
  task automatic deposit_power_up();
    `DEPOSIT(dut.u_ring_node.held, 1'b1)
    `DEPOSIT(dut.u_ring_node.request, 1'b0)
    `DEPOSIT(dut.u_ring_node.response_ready, 1'b0)
    `DEPOSIT(dut.u_ring_node.warmup, 2'b11)
    `DEPOSIT(dut.u_ring_node.u_acknowledge_sync.meta_stage, 1'b0)
    `DEPOSIT(dut.u_ring_node.u_acknowledge_sync.sync_stage, 1'b0)
    `DEPOSIT(dut.u_ring_node.u_core_reset_sync.meta_stage, 1'b0)
    `DEPOSIT(dut.u_ring_node.u_core_reset_sync.sync_stage, 1'b0)
    `DEPOSIT(dut.u_ring_node.request_write, 1'b1)
    `DEPOSIT(dut.u_ring_node.request_address, power_up_address)
    `DEPOSIT(dut.u_ring_node.request_wdata, power_up_wdata)
    `DEPOSIT(dut.u_ring_reset_sync.meta_stage, 1'b1)
    `DEPOSIT(dut.u_ring_reset_sync.sync_stage, 1'b1)
    `DEPOSIT(dut.u_reg_bridge.u_request_sync.meta_stage, 1'b0)
    `DEPOSIT(dut.u_reg_bridge.u_request_sync.sync_stage, 1'b0)
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // In a ring-first start the core reset ends three cycles after the ring
  // domain has left reset. Each domain's outputs are read from the edge at
  // which its synchronizer releases, to the end of the run.
  task automatic release_core();
    if (ring_first)
      wait (ring_reading);
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.1) rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge clk);
    core_reading = 1;

    // An early mapper request sets STATUS.early, so that a clear of STATUS
    // by the power-up access shows
    if (power_up) begin
      @(negedge clk);
      map_request(11'd0, 1'b0);
    end
  endtask

  task automatic release_ring();
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #(0.1) ring_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge ring_clk);
    ring_reading = 1;
  endtask

  initial begin
    if (!$value$plusargs("start=%s", start_name) || !choose_start(start_name)) begin
      $display("reset_x: no known start given (+start=%s)", start_name);
      $display("RESET X FAIL");
      $finish;
    end
    power_up = $value$plusargs("power_up=%s", power_up_name);
    if (power_up) begin
      if (!choose_power_up(power_up_name)) begin
        $display("reset_x: unknown power-up request %s", power_up_name);
        $display("RESET X FAIL");
        $finish;
      end
      deposit_power_up();
    end

    fork
      begin
        #(ring_edge);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF) ring_clk = 1'b0;
          #(RING_HALF);
        end
      end
    join_none

    fork
      release_core();
      release_ring();
    join

    // The node may refuse an access while it still sees the core in reset
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    if (traffic) begin
      ring_read(ADDRESS_CONTROL, expect_control);
      ring_read(ADDRESS_STATUS, expect_status);
      ring_read(ADDRESS_SCRATCH, expect_scratch);
      fork
        begin
          ring_write(ADDRESS_SCRATCH, SCRATCH_PATTERN);
          ring_read(ADDRESS_SCRATCH, SCRATCH_PATTERN);
        end
        core_traffic();
      join
      ring_read(ADDRESS_SYMBOLS, 32'd1);
      ring_read(ADDRESS_STATUS, expect_status);
    end

    fork
      repeat (CORE_CHECKS) @(posedge clk);
      repeat (RING_CHECKS) @(posedge ring_clk);
    join
    while (ring_responses.size() > 0)
      miss($sformatf("flit %h sent with no access on the ring", ring_responses.pop_front()));
    if (map_responses != map_requests)
      miss($sformatf("%0d mapper responses to %0d requests", map_responses, map_requests));

    $display("reset_x: %s%s: %0d core and %0d ring cycles read after reset, %0d unknown control outputs, %0d results wrong or missing",
             start_name, power_up ? {", power-up request ", power_up_name} : "",
             core_samples, ring_samples, failures, misses);
    if (failures == 0 && misses == 0 && core_samples >= CORE_CHECKS && ring_samples >= RING_CHECKS)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule

`timescale 1ns/100fs

// Self-checking testbench of the scheduler cluster against the cycle model.
module rs_cluster_tb;

  import rs_model_pkg::*;
  import rs_rename_pkg::*;
  import rs_execute_pkg::*;
  import rs_ahb_master_pkg::*;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [5:0]   disp_valid;
  logic [17:0]  disp_tile;
  logic [47:0]  disp_opcode;
  logic [53:0]  disp_dst_tag;
  logic [53:0]  disp_src1_tag;
  logic [5:0]   disp_src1_ready;
  logic [383:0] disp_src1_value;
  logic [53:0]  disp_src2_tag;
  logic [5:0]   disp_src2_ready;
  logic [383:0] disp_src2_value;
  logic [7:0]   disp_credit;
  logic [5:0]   result_valid;
  logic [53:0]  result_tag;
  logic [383:0] result_value;
  logic [7:0]   issue_valid;
  logic [63:0]  issue_opcode;
  logic [71:0]  issue_dst_tag;
  logic [71:0]  issue_src1_tag;
  logic [7:0]   issue_src1_bypass;
  logic [511:0] issue_src1_value;
  logic [71:0]  issue_src2_tag;
  logic [7:0]   issue_src2_bypass;
  logic [511:0] issue_src2_value;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  rs_cluster dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .disp_valid        (disp_valid),
    .disp_tile         (disp_tile),
    .disp_opcode       (disp_opcode),
    .disp_dst_tag      (disp_dst_tag),
    .disp_src1_tag     (disp_src1_tag),
    .disp_src1_ready   (disp_src1_ready),
    .disp_src1_value   (disp_src1_value),
    .disp_src2_tag     (disp_src2_tag),
    .disp_src2_ready   (disp_src2_ready),
    .disp_src2_value   (disp_src2_value),
    .disp_credit       (disp_credit),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_value      (result_value),
    .issue_valid       (issue_valid),
    .issue_opcode      (issue_opcode),
    .issue_dst_tag     (issue_dst_tag),
    .issue_src1_tag    (issue_src1_tag),
    .issue_src1_bypass (issue_src1_bypass),
    .issue_src1_value  (issue_src1_value),
    .issue_src2_tag    (issue_src2_tag),
    .issue_src2_bypass (issue_src2_bypass),
    .issue_src2_value  (issue_src2_value),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // AGENTS
  rs_cluster_model model;
  rs_rename        rename;
  rs_execute       execute;
  rs_ahb_master    master;

  // CLOCKS
  real          core_period;
  real          core_half;
  real          fabric_half;
  real          fabric_start;
  logic [63:0]  core_edges;
  logic [63:0]  fabric_edges;
  real          core_rise_time;

  // CORE-SIDE STATE
  lane_t        lanes_now [LANES];
  result_t      results_now [BUSES];
  logic         rst_now;
  logic         core_checks;
  issue_t       previous_seen [TILES];
  logic         core_reset_request;
  int           core_reset_extra;
  int           core_low_edges;
  logic [63:0]  core_reset_mark;
  logic [63:0]  last_e0;
  logic [63:0]  last_core_fall;
  real          core_fall_time;
  int           core_resets_done;
  logic [11:0]  core_release_reads [$];
  logic         core_reset_during_wait;

  // FABRIC-SIDE STATE
  logic         hready_other;
  logic         fabric_reset_request;
  int           fabric_low_edges;
  int           fabric_resets_done;
  logic [63:0]  last_f0;
  logic [63:0]  last_fabric_fall;   // first edge that samples fabric_rst_n low
  transfer_t    fabric_release_transfers [$];

  // TEST MODE INTERVAL
  logic         hold_core;
  logic         hold_fabric;
  logic         core_held;
  logic         fabric_held;
  logic         stop_on_issue;
  logic         shift_interval;
  logic [7:0]   shift_valid [$];

  // RUN CONTROL
  string        test_name;
  int           seed;
  int           tb_errors;
  logic         trace_bus;
  logic         stop_background;
  logic         background_writes;
  event         core_tick;
  event         fabric_tick;

  // MEASUREMENT
  logic [63:0]  dispatch_first;
  logic [63:0]  dispatch_last;
  longint       dispatch_count;
  logic [63:0]  issue_first;
  logic [63:0]  issue_last;
  longint       issue_count;
  real          power_start_ns;
  real          power_end_ns;
  longint       total_issued;
  longint       bypass_issued;

  assign ahb_hready = hready_other ? 1'b1 : ahb_hreadyout;

  // CLOCK GENERATION
  // The fabric clock runs at 2.506 ns from an offset of 0.3 ps plus whole picoseconds, so its
  // edges never meet a core edge and their phase sweeps through the core period.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_half = $itor($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    fabric_half = 1.253;
    fabric_start = 10.0003 + $itor($urandom_range(2000)) / 1000.0;
    core_edges = 0;
    fabric_edges = 0;
    core_clk = 1'b0;
    fabric_clk = 1'b0;
  end

  initial begin
    #10.0;
    forever begin
      core_held = hold_core;
      wait (!hold_core);
      core_held = 1'b0;
      core_clk = 1'b1;
      core_edges = core_edges + 1;
      core_rise_time = $realtime;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
    end
  end

  initial begin
    #(fabric_start);
    forever begin
      fabric_held = hold_fabric;
      wait (!hold_fabric);
      fabric_held = 1'b0;
      fabric_sample();
      fabric_clk = 1'b1;
      fabric_edges = fabric_edges + 1;
      #(fabric_half);
      fabric_clk = 1'b0;
      fabric_drive();
      #(fabric_half);
    end
  end

  // ERRORS
  function int total_errors();
    return tb_errors + model.errors + rename.errors + execute.errors;
  endfunction

  function void fail(string message);
    tb_errors++;
    $display("MISMATCH %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function void finish_run();
    $display("FIGURE cycles %0d", core_edges);
    $display("STATS %s: dispatched %0d, issued %0d, bypass operands %0d, results %0d, isolated reads %0d (%0d to %0d fabric cycles)",
             test_name, rename.dispatched, total_issued, bypass_issued, execute.results, model.isolated_reads,
             model.read_wait_min, model.read_wait_max);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // PORT PACKING
  function void drive_lanes(lane_t lanes [LANES]);
    for (int i = 0; i < LANES; i++) begin
      disp_valid[i] = lanes[i].valid;
      disp_tile[3*i +: 3] = lanes[i].tile;
      disp_opcode[8*i +: 8] = lanes[i].opcode;
      disp_dst_tag[9*i +: 9] = lanes[i].dst;
      disp_src1_tag[9*i +: 9] = lanes[i].src1_tag;
      disp_src1_ready[i] = lanes[i].src1_ready;
      disp_src1_value[64*i +: 64] = lanes[i].src1_value;
      disp_src2_tag[9*i +: 9] = lanes[i].src2_tag;
      disp_src2_ready[i] = lanes[i].src2_ready;
      disp_src2_value[64*i +: 64] = lanes[i].src2_value;
    end
  endfunction

  function void drive_results(result_t results [BUSES]);
    for (int b = 0; b < BUSES; b++) begin
      result_valid[b] = results[b].valid;
      result_tag[9*b +: 9] = results[b].tag;
      result_value[64*b +: 64] = results[b].value;
    end
  endfunction

  function issue_t seen_port(int t);
    issue_t port;
    port.valid = issue_valid[t];
    port.opcode = issue_opcode[8*t +: 8];
    port.dst = issue_dst_tag[9*t +: 9];
    port.src1_tag = issue_src1_tag[9*t +: 9];
    port.src1_bypass = issue_src1_bypass[t];
    port.src1_value = issue_src1_value[64*t +: 64];
    port.src2_tag = issue_src2_tag[9*t +: 9];
    port.src2_bypass = issue_src2_bypass[t];
    port.src2_value = issue_src2_value[64*t +: 64];
    return port;
  endfunction

  // OUTPUT COMPARISON
  function void check_field(string name, int t, logic [63:0] cycle, logic [63:0] expected, logic [63:0] seen,
                            logic zero_ok, logic [63:0] other = '0, logic other_ok = 1'b0,
                            logic [63:0] held = '0, logic held_ok = 1'b0);
    if (seen === expected) return;
    if (zero_ok && seen === 64'd0) return;
    if (other_ok && seen === other) return;
    if (held_ok && seen === held) return;
    fail($sformatf("core cycle %0d (E0+%0d, reset edge+%0d), %s[%0d]: expected %h%s%s%s, seen %h", cycle, cycle - last_e0,
                   cycle - last_core_fall, name, t, expected, zero_ok ? " or zero" : "",
                   other_ok ? $sformatf(" or %h", other) : "", held_ok ? $sformatf(" or held %h", held) : "", seen));
  endfunction

  // On reset entry the issue fields may show the operation picked in the tile's first reset cycle,
  // or hold what they showed in the cycle before
  function void check_core_outputs(logic [63:0] cycle, issue_t seen [TILES]);
    logic loose;
    loose = model.fields_loose;
    for (int t = 0; t < TILES; t++) begin
      issue_t expected;
      issue_t pick;
      issue_t held;
      logic   pick_ok;
      expected = model.issue[t];
      pick = model.reset_pick[t];
      pick_ok = loose && pick.valid;
      held = previous_seen[t];
      check_field("issue_valid", t, cycle, 64'(expected.valid), 64'(seen[t].valid), 1'b0);
      check_field("issue_opcode", t, cycle, 64'(expected.opcode), 64'(seen[t].opcode), 1'b0,
                  64'(pick.opcode), pick_ok, 64'(held.opcode), loose);
      check_field("issue_dst_tag", t, cycle, 64'(expected.dst), 64'(seen[t].dst), 1'b0,
                  64'(pick.dst), pick_ok, 64'(held.dst), loose);
      check_field("issue_src1_tag", t, cycle, 64'(expected.src1_tag), 64'(seen[t].src1_tag), 1'b0,
                  64'(pick.src1_tag), pick_ok, 64'(held.src1_tag), loose);
      check_field("issue_src1_bypass", t, cycle, 64'(expected.src1_bypass), 64'(seen[t].src1_bypass), 1'b0,
                  64'(pick.src1_bypass), pick_ok, 64'(held.src1_bypass), loose);
      check_field("issue_src1_value", t, cycle, expected.src1_value, seen[t].src1_value, 1'b0,
                  pick.src1_value, pick_ok, held.src1_value, loose);
      check_field("issue_src2_tag", t, cycle, 64'(expected.src2_tag), 64'(seen[t].src2_tag), 1'b0,
                  64'(pick.src2_tag), pick_ok, 64'(held.src2_tag), loose);
      check_field("issue_src2_bypass", t, cycle, 64'(expected.src2_bypass), 64'(seen[t].src2_bypass), 1'b0,
                  64'(pick.src2_bypass), pick_ok, 64'(held.src2_bypass), loose);
      check_field("issue_src2_value", t, cycle, expected.src2_value, seen[t].src2_value, 1'b0,
                  pick.src2_value, pick_ok, held.src2_value, loose);
      check_field("disp_credit", t, cycle, 64'(model.credit[t]), 64'(disp_credit[t]), model.credit_zero_ok);
    end
  endfunction

  // CORE SERVICE, AT EACH FALLING EDGE OF core_clk
  always @(negedge core_clk) core_service();

  function void core_service();
    logic [63:0]      k;
    issue_t           seen [TILES];
    logic [TILES-1:0] seen_valid;
    logic             rst_next;
    logic             active;
    lane_t            lanes_next [LANES];
    result_t          results_next [BUSES];

    k = core_edges;
    for (int t = 0; t < TILES; t++) begin
      seen[t] = seen_port(t);
      seen_valid[t] = seen[t].valid;
    end
    if (shift_interval) begin
      shift_valid.push_back(issue_valid);
      -> core_tick;
      return;
    end
    model.advance(k, lanes_now, results_now, rst_now, seen_valid);
    if (core_checks && k + 1 >= 4) check_core_outputs(k + 1, seen);
    for (int t = 0; t < TILES; t++) previous_seen[t] = seen[t];

    // Measurement windows count the DUT's ports
    for (int t = 0; t < TILES; t++) begin
      if (seen[t].valid === 1'b1) begin
        total_issued++;
        if (seen[t].src1_bypass) bypass_issued++;
        if (seen[t].src2_bypass) bypass_issued++;
        if (k + 1 >= issue_first && k + 1 <= issue_last) issue_count++;
      end
    end
    if (k + 1 == issue_first) power_start_ns = $realtime - core_half;
    if (k + 1 == issue_last + 1) power_end_ns = $realtime - core_half;

    // Core reset of minimum length: 8 core edges and 4 fabric edges sampled low
    if (!rst_now) core_low_edges++;
    rst_next = 1'b1;
    if (core_reset_request && rst_now) begin
      rst_next = 1'b0;
      core_low_edges = 0;
      core_reset_mark = fabric_edges;
      core_reset_request = 1'b0;
      last_core_fall = k + 1;
      core_fall_time = $realtime;
      if (master.data_ours() && ahb_hreadyout === 1'b0 && is_core_register(master.data_phase.addr))
        core_reset_during_wait = 1'b1;
    end else if (!rst_now) begin
      rst_next = 1'b0;
      if (core_low_edges >= 8 + core_reset_extra && fabric_edges - core_reset_mark >= 4 + core_reset_extra) begin
        rst_next = 1'b1;
        last_e0 = k + 1;
        core_resets_done++;
        while (core_release_reads.size() > 0) void'(master.push(1'b0, core_release_reads.pop_front(), 32'd0, 1'b1));
      end
    end
    active = rst_next && rst_now;
    if (!rst_next) begin
      rename.reset();
      execute.reset();
    end

    // Agents drive the inputs of cycle k+1
    if (active) begin
      execute.observe_issue(k + 1, seen);
      execute.drive_results(k + 1, results_next);
      rename.observe_results(k + 1, results_next);
      rename.generate_cycle(k + 1, lanes_next);
      rename.observe_credit(disp_credit);
      for (int i = 0; i < LANES; i++) begin
        if (lanes_next[i].valid && k + 1 >= dispatch_first && k + 1 <= dispatch_last) dispatch_count++;
      end
    end else begin
      for (int i = 0; i < LANES; i++) lanes_next[i] = rename.idle_lane();
      execute.drive_results(k + 1, results_next);
      for (int b = 0; b < BUSES; b++) results_next[b].valid = 1'b0;
    end
    drive_lanes(lanes_next);
    drive_results(results_next);
    core_rst_n = rst_next;
    scan_in = $urandom;
    lanes_now = lanes_next;
    results_now = results_next;
    rst_now = rst_next;

    if (stop_on_issue && seen_valid != '0) begin
      // Clocks stop low before the edge that would clear these issue ports
      shift_valid.delete();
      shift_valid.push_back(seen_valid);
      stop_on_issue = 1'b0;
      hold_core = 1'b1;
      hold_fabric = 1'b1;
    end

    if (total_errors() > 20) begin
      $display("too many mismatches, stopping");
      finish_run();
    end
    -> core_tick;
  endfunction

  // FABRIC SERVICE
  function void fabric_sample();
    logic [63:0] f;
    logic        completed;
    logic        abandoned;
    f = fabric_edges + 1;
    model.fabric_edge(f, fabric_rst_n, core_rst_n, core_edges, ahb_hreadyout, ahb_hresp, ahb_hrdata,
                      master.data_ours(), master.data_phase.write, master.data_phase.addr,
                      master.data_phase.wdata, master.data_start, completed, abandoned);
    if (trace_bus) begin
      $display("bus %0.3f f %0d fabric_rst_n %b core_rst_n %b hsel %b htrans %b hwrite %b haddr %h hreadyout %b hrdata %h data %b/%h flag %b%b",
               $realtime, f, fabric_rst_n, core_rst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hreadyout,
               ahb_hrdata, master.data_ours(), master.data_phase.addr, model.flag_can0[f % HISTORY], model.flag_can1[f % HISTORY]);
    end
    master.edge_sample(f, fabric_rst_n, ahb_hready, ahb_hrdata);
  endfunction

  function void fabric_drive();
    logic  rst_next;
    bus_t  bus;
    if (!fabric_rst_n) fabric_low_edges++;
    rst_next = 1'b1;
    if (fabric_reset_request && fabric_rst_n) begin
      rst_next = 1'b0;
      fabric_low_edges = 0;
      fabric_reset_request = 1'b0;
      last_fabric_fall = fabric_edges + 1;
    end else if (!fabric_rst_n) begin
      rst_next = 1'b0;
      if (fabric_low_edges >= 4) begin
        rst_next = 1'b1;
        last_f0 = fabric_edges + 1;
        fabric_resets_done++;
        while (fabric_release_transfers.size() > 0) master.requests.push_back(fabric_release_transfers.pop_front());
      end
    end
    if (fabric_edges >= 2 && core_checks) model.fabric_checks = 1'b1;
    bus = master.drive(rst_next);
    ahb_hsel = bus.hsel;
    ahb_haddr = bus.haddr;
    ahb_htrans = bus.htrans;
    ahb_hwrite = bus.hwrite;
    ahb_hsize = bus.hsize;
    ahb_hwdata = bus.hwdata;
    hready_other = master.data_valid && !master.data_phase.sel;
    fabric_rst_n = rst_next;
    -> fabric_tick;
  endfunction

  // HELPERS FOR TESTS
  task automatic wait_core(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(fabric_tick);
  endtask

  function logic [63:0] now_cycle();
    return core_edges + 1;
  endfunction

  task automatic wait_done(logic [31:0] id, output completion_t completion);
    int guard;
    guard = 0;
    while (!master.done.exists(id)) begin
      @(fabric_tick);
      guard++;
      if (guard > 200) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        completion = '0;
        return;
      end
    end
    completion = master.done[id];
    master.done.delete(id);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output completion_t completion);
    wait_done(master.push(1'b1, addr, data, 1'b1), completion);
  endtask

  task automatic ahb_read(logic [11:0] addr, output completion_t completion);
    wait_done(master.push(1'b0, addr, 32'd0, 1'b1), completion);
  endtask

  task automatic set_disable(logic [7:0] value);
    completion_t completion;
    ahb_write(ADDR_ISSUE_DISABLE, {24'($urandom), value}, completion);
    wait_fabric(4);
  endtask

  task automatic core_reset();
    int done;
    done = core_resets_done;
    core_reset_request = 1'b1;
    while (core_resets_done == done) @(core_tick);
    @(core_tick);
  endtask

  task automatic fabric_reset();
    int done;
    done = fabric_resets_done;
    fabric_reset_request = 1'b1;
    while (fabric_resets_done == done) @(fabric_tick);
  endtask

  task automatic both_resets();
    int core_done;
    int fabric_done;
    core_done = core_resets_done;
    fabric_done = fabric_resets_done;
    core_reset_request = 1'b1;
    fabric_reset_request = 1'b1;
    while (core_resets_done == core_done || fabric_resets_done == fabric_done) @(core_tick);
  endtask

  task automatic drain();
    int guard;
    rename.enabled = 1'b0;
    guard = 0;
    while (rename.queued_count() != 0 || !model.idle() || execute.outstanding() != 0) begin
      @(core_tick);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("cluster did not drain: %0d queued, %0d results owed", rename.queued_count(), execute.outstanding()));
        dump_entries();
        return;
      end
    end
    wait_core(20);
  endtask

  function void dump_entries();
    for (int t = 0; t < TILES; t++) begin
      $display("  tile %0d disable %0d pending changes %0d", t, model.disable_now[t], model.disable_queue[t].size());
      for (int e = 0; e < ENTRIES; e++) begin
        entry_t x;
        x = model.entry[t][e];
        if (!x.valid) continue;
        $display("    entry %0d op %h dst %0d src1 %0d/%s src2 %0d/%s age %0d, rename tag states %0d %0d",
                 e, x.opcode, x.dst, x.src1.tag, x.src1.state.name(), x.src2.tag, x.src2.state.name(), x.age,
                 rename.tag_state[x.src1.tag], rename.tag_state[x.src2.tag]);
      end
    end
  endfunction

  // With the cluster empty, rename must hold exactly ENTRIES credits for each tile
  task automatic check_credits();
    drain();
    for (int t = 0; t < TILES; t++) begin
      if (rename.credit[t] != ENTRIES) fail($sformatf("rename holds %0d credits for tile %0d when empty, expected %0d", rename.credit[t], t, ENTRIES));
    end
  endtask

  function logic [11:0] random_core_register();
    case ($urandom_range(3))
      0: return ADDR_ERROR;
      1: return ADDR_CYCLES;
      2: return ADDR_OCCUPANCY + 12'(4 * $urandom_range(7));
      default: return ADDR_OCC_SUM + 12'(4 * $urandom_range(7));
    endcase
  endfunction

  function logic [11:0] random_address();
    logic [11:0] addr;
    case ($urandom_range(9))
      0, 1, 2, 3: addr = random_core_register();
      4: addr = ADDR_ISSUE_DISABLE;
      5: addr = ADDR_STATUS;
      6: addr = 12'h030 + 12'(4 * $urandom_range(3));
      7: addr = 12'h060 + 12'(4 * $urandom_range(1000));
      default: addr = 12'($urandom);
    endcase
    return addr | 12'($urandom_range(3));
  endfunction

  // Random bus traffic while the core runs
  task automatic ahb_background();
    completion_t completion;
    while (!stop_background) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 55) begin
        ahb_read(random_core_register() | 12'($urandom_range(3)), completion);
      end else if (choice < 70) begin
        ahb_read(random_address(), completion);
      end else if (choice < 78 && background_writes) begin
        set_disable(8'($urandom) & 8'($urandom));
      end else if (choice < 84) begin
        // Write to a read-only or unused offset
        logic [11:0] addr;
        addr = random_address();
        if ({addr[11:2], 2'b00} != ADDR_ISSUE_DISABLE) ahb_write(addr, $urandom, completion);
      end else if (choice < 90) begin
        // Transfers to another slave
        void'(master.push(1'b1, ADDR_ISSUE_DISABLE, $urandom, 1'b0));
        ahb_read(random_address(), completion);
      end else begin
        // Back-to-back reads
        logic [31:0] first;
        first = master.push(1'b0, random_core_register(), 32'd0, 1'b1);
        ahb_read(random_address(), completion);
        wait_done(first, completion);
      end
      wait_fabric($urandom_range(6));
    end
  endtask

  function void randomize_traffic();
    rename.enabled = 1'b1;
    rename.width = $urandom_range(6, 1);
    rename.p_issue = $urandom_range(100, 30);
    rename.p_dep = $urandom_range(90, 20);
    rename.p_multi = $urandom_range(60);
    rename.p_nodest = $urandom_range(20);
    rename.p_live_imm = $urandom_range(50);
    rename.prefer_credit = 1'($urandom);
    execute.multi_max = $urandom_range(12, 2);
    execute.p_delay = $urandom_range(50);
    execute.delay_max = $urandom_range(6, 1);
  endfunction

  // DIRECTED OPERATIONS
  function lane_t make_op(int tile, logic [7:0] opcode, logic [8:0] dst);
    lane_t op;
    op = rename.idle_lane();
    op.valid = 1'b1;
    op.tile = 3'(tile);
    op.opcode = opcode;
    op.dst = dst;
    op.src1_ready = 1'b1;
    op.src2_ready = 1'b1;
    return op;
  endfunction

  function logic [7:0] single_opcode();
    return {2'b00, 6'($urandom)};
  endfunction

  function logic [7:0] multi_opcode();
    return {2'b10, 6'($urandom)};
  endfunction

  // TESTS

  // Sustained dispatch, then a release of full tiles for issue rate and power
  localparam int DISPATCH_WINDOW = 400;
  localparam int ISSUE_WINDOW    = 20;
  localparam int CHAIN_LAYERS    = 40;

  task automatic test_workload();
    completion_t completion;
    int          tags [TILES][CHAIN_LAYERS];
    logic [63:0] e4;

    // Sustained dispatch
    rename.enabled = 1'b1;
    rename.width = 6;
    rename.p_issue = 100;
    rename.prefer_credit = 1'b1;
    rename.p_dep = 40;
    rename.p_multi = 10;
    rename.p_nodest = 5;
    execute.multi_max = 4;
    execute.p_delay = 10;
    execute.delay_max = 2;
    dispatch_first = now_cycle() + 40;
    dispatch_last = dispatch_first + DISPATCH_WINDOW - 1;
    while (now_cycle() <= dispatch_last + 1) @(core_tick);
    $display("FIGURE dispatch_rate %0.3f", real'(dispatch_count) / real'(DISPATCH_WINDOW));
    drain();

    // Fill every tile with issue disabled
    set_disable(8'hFF);
    wait_core(8);
    for (int p = 0; p < CHAIN_LAYERS; p++) begin
      for (int c = 0; c < TILES; c++) tags[c][p] = rename.alloc_tag();
    end
    for (int p = 0; p < CHAIN_LAYERS; p++) begin
      for (int c = 0; c < TILES; c++) begin
        lane_t op;
        op = make_op((c + p) % TILES, single_opcode(), 9'(tags[c][p]));
        op.src2_tag = 9'($urandom);
        if (p > 0) begin
          op.src1_tag = 9'(tags[c][p-1]);
          rename.enqueue(op, 1'b1, 1'b0);
        end else begin
          rename.enqueue(op, 1'b0, 1'b0);
        end
      end
    end
    begin
      int guard;
      guard = 0;
      forever begin
        logic full;
        full = 1'b1;
        for (int t = 0; t < TILES; t++) if (model.occupancy_of(t) != ENTRIES) full = 1'b0;
        if (full) break;
        @(core_tick);
        guard++;
        if (guard > 500) begin
          fail("tiles did not fill with issue disabled");
          break;
        end
      end
    end
    wait_core(4);

    // Release all tiles; every tile sees it by the fourth core edge after the write
    execute.p_delay = 0;
    ahb_write(ADDR_ISSUE_DISABLE, 32'd0, completion);
    e4 = model.core_count_at[completion.finish % HISTORY] + 4;
    issue_first = e4 + 1;
    issue_last = e4 + ISSUE_WINDOW;
    while (now_cycle() <= issue_last + 2) @(core_tick);
    $display("FIGURE issue_rate %0.3f", real'(issue_count) / real'(ISSUE_WINDOW));
    $display("FIGURE power_start_ns %0.3f", power_start_ns);
    $display("FIGURE power_end_ns %0.3f", power_end_ns);
    check_credits();
  endtask

  // Random dependence traffic with multi-cycle operations, full tiles and issue disable
  task automatic test_random();
    background_writes = 1'b1;
    fork
      ahb_background();
    join_none
    for (int phase = 0; phase < 12; phase++) begin
      randomize_traffic();
      if (phase % 4 == 3) begin
        // Long latencies and deep dependences fill the tiles
        rename.p_multi = 90;
        rename.p_dep = 95;
        execute.multi_max = 20;
      end
      wait_core($urandom_range(300, 150));
    end
    stop_background = 1'b1;
    wait_fabric(30);
    set_disable(8'h00);
    check_credits();
  endtask

  // Each reset alone and together, at minimum length, in mid-traffic, with an access right after
  task automatic test_resets();
    completion_t completion;
    background_writes = 1'b1;
    fork
      ahb_background();
    join_none
    for (int round = 0; round < 9; round++) begin
      randomize_traffic();
      wait_core($urandom_range(150, 40));
      case (round % 3)
        0: begin
          core_release_reads.push_back(random_core_register());
          core_reset();
        end
        1: begin
          fabric_release_transfers.push_back(release_transfer(1'b1, ADDR_ISSUE_DISABLE, 32'($urandom) & 32'h0000_00F0));
          fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_ISSUE_DISABLE, 32'd0));
          fabric_reset();
        end
        default: begin
          fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_STATUS, 32'd0));
          fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
          both_resets();
        end
      endcase
    end
    stop_background = 1'b1;
    wait_fabric(30);
    set_disable(8'h00);
    check_credits();
  endtask

  function transfer_t release_transfer(logic write, logic [11:0] addr, logic [31:0] data);
    transfer_t transfer;
    transfer.sel = 1'b1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = 3'd2;
    transfer.wdata = data;
    transfer.id = master.next_id;
    master.next_id++;
    return transfer;
  endfunction

  // Test mode with scan_en low, entered while every tile shows an issued operation and holds no
  // entry. Each issue_valid flop then clears at the first pulse of its tile's phase, so the pulse
  // counts of an even and an odd tile differ by an odd number. Both resets follow.
  localparam int SHIFT_PULSES = 8;

  task automatic test_mode_interval();
    completion_t completion;
    int          fall [TILES];
    logic [7:0]  first;

    rename.enabled = 1'b0;
    drain();
    set_disable(8'hFF);
    for (int t = 0; t < TILES; t++) rename.enqueue(make_op(t, {2'b01, 6'($urandom)}, 9'($urandom)), 1'b0, 1'b0);
    wait_core(12);
    stop_on_issue = 1'b1;
    ahb_write(ADDR_ISSUE_DISABLE, 32'd0, completion);
    wait (core_held && fabric_held);
    first = shift_valid[0];
    if (first === '0) fail("no issue port was valid when the clocks stopped");

    // Inputs idle, test_mode changes with both clocks low
    core_checks = 1'b0;
    model.fabric_checks = 1'b0;
    disp_valid = '0;
    result_valid = '0;
    #1.0;
    test_mode = 1'b1;
    #1.0;
    shift_interval = 1'b1;
    hold_core = 1'b0;
    wait_core(SHIFT_PULSES);
    hold_core = 1'b1;
    wait (core_held);
    shift_interval = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #1.0;

    for (int t = 0; t < TILES; t++) begin
      fall[t] = 0;
      for (int n = 1; n < shift_valid.size(); n++) begin
        if (shift_valid[n][t] !== 1'b0 && fall[t] != 0)
          fail($sformatf("issue_valid[%0d] rose again at test-mode pulse %0d", t, n));
        if (shift_valid[n][t] === 1'b0 && fall[t] == 0) fall[t] = n;
      end
      if (first[t] && (fall[t] == 0 || fall[t] > 4))
        fail($sformatf("issue_valid[%0d] did not clear within four test-mode pulses (pulse %0d)", t, fall[t]));
    end
    for (int even = 0; even < TILES; even += 2) begin
      for (int odd = 1; odd < TILES; odd += 2) begin
        if (first[even] && first[odd] && fall[even] != 0 && fall[odd] != 0 && (fall[even] - fall[odd]) % 2 == 0)
          fail($sformatf("issue_valid of tiles %0d and %0d cleared at pulses %0d and %0d, on phases of one parity",
                         even, odd, fall[even], fall[odd]));
      end
    end
    $display("test mode: issue_valid %b cleared at pulses %0d %0d %0d %0d %0d %0d %0d %0d", first,
             fall[0], fall[1], fall[2], fall[3], fall[4], fall[5], fall[6], fall[7]);

    // Both resets restore a known state before checking resumes
    hold_core = 1'b0;
    hold_fabric = 1'b0;
    both_resets();
    wait_core(8);
    core_checks = 1'b1;
    model.fabric_checks = 1'b1;
  endtask

  // Credits after reset, mid-traffic reset and dispatch without credit
  task automatic test_credits();
    completion_t completion;
    lane_t       op;
    logic [63:0] c;

    // Reset credits alone: exactly ENTRIES a tile
    rename.enabled = 1'b0;
    core_reset();
    wait_core(30);
    for (int t = 0; t < TILES; t++) begin
      if (rename.credit[t] != ENTRIES) fail($sformatf("tile %0d returned %0d reset credits, expected %0d", t, rename.credit[t], ENTRIES));
    end

    // Dependent chains from the first credit after reset
    for (int round = 0; round < 4; round++) begin
      rename.enabled = 1'b1;
      rename.width = 6;
      rename.p_issue = 100;
      rename.p_dep = 90;
      rename.p_multi = 0;
      rename.p_nodest = 0;
      execute.p_delay = 0;
      core_reset();
      wait_core($urandom_range(120, 30));
    end
    check_credits();

    // Mid-traffic core reset with full tiles
    randomize_traffic();
    rename.p_multi = 80;
    execute.multi_max = 16;
    wait_core(200);
    core_reset();
    wait_core(100);
    check_credits();

    // Fill tile 3 with its issue disabled, then dispatch without credit
    set_disable(8'h08);
    rename.enabled = 1'b1;
    rename.tile_mask = 8'h08;
    rename.p_issue = 100;
    rename.p_multi = 0;
    rename.p_nodest = 50;
    wait_core(60);
    rename.enabled = 1'b0;
    wait_core(10);
    if (rename.credit[3] != 0) fail($sformatf("tile 3 still has %0d credits with its issue disabled", rename.credit[3]));
    c = now_cycle() + 3;
    op = make_op(3, 8'h40 | 8'($urandom_range(63)), 9'($urandom));
    rename.enqueue_directed(op, 1'b0, 1'b0, c, 2, 1'b1);
    wait_core(20);
    begin
      completion_t read;
      ahb_read(ADDR_ERROR, read);
      if (read.rdata[3] !== 1'b1) fail($sformatf("ERROR read %h after a dispatch without credit to tile 3", read.rdata));
    end

    // Two and three lanes naming one tile
    c = now_cycle() + 3;
    rename.enqueue_directed(make_op(5, 8'h40, 9'd5), 1'b0, 1'b0, c, 1, 1'b1);
    rename.enqueue_directed(make_op(5, 8'h41, 9'd6), 1'b0, 1'b0, c, 4, 1'b1);
    rename.enqueue_directed(make_op(6, 8'h42, 9'd7), 1'b0, 1'b0, c + 2, 0, 1'b1);
    rename.enqueue_directed(make_op(6, 8'h43, 9'd8), 1'b0, 1'b0, c + 2, 3, 1'b1);
    rename.enqueue_directed(make_op(6, 8'h44, 9'd9), 1'b0, 1'b0, c + 2, 5, 1'b1);
    rename.enqueue_directed(make_op(3, 8'h45, 9'd10), 1'b0, 1'b0, c + 4, 0, 1'b1);
    rename.enqueue_directed(make_op(3, 8'h46, 9'd11), 1'b0, 1'b0, c + 4, 1, 1'b1);
    wait_core(20);
    begin
      completion_t read;
      ahb_read(ADDR_ERROR, read);
      if (read.rdata[15:0] !== 16'h6808) fail($sformatf("ERROR read %h, expected 00006808", read.rdata));
    end
    rename.tile_mask = 8'hFF;
    set_disable(8'h00);
    check_credits();

    // Core reset clears ERROR
    core_reset();
    wait_fabric(8);
    begin
      completion_t read;
      ahb_read(ADDR_ERROR, read);
      if (read.rdata !== 32'd0) fail($sformatf("ERROR read %h after core reset", read.rdata));
    end
    randomize_traffic();
    wait_core(150);
    check_credits();

    test_mode_interval();
    randomize_traffic();
    wait_core(150);
    check_credits();
  endtask

  // Consumers dispatched around their producer's result and grant
  task automatic wakeup_case(int kind, int offset);
    logic [63:0] p;
    logic [63:0] r;
    logic [63:0] g;
    int          producer;
    int          tile;
    lane_t       op;

    p = now_cycle() + 4;
    producer = rename.alloc_tag();
    tile = $urandom_range(7, 1);
    case (kind)
      // Multi-cycle producer, consumer around its result
      0, 1: begin
        r = p + 12;
        op = make_op(0, multi_opcode(), 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p, -1, 1'b0);
        execute.force_result(9'(producer), r);
        op = make_op(tile, single_opcode(), 9'(rename.alloc_tag()));
        if (kind == 0) begin
          op.src1_tag = 9'(producer);
          rename.enqueue_directed(op, 1'b1, 1'b0, r + 64'(offset), -1, 1'b0);
        end else begin
          // Immediate whose tag names the live producer
          op.src2_tag = 9'(producer);
          rename.enqueue_directed(op, 1'b0, 1'b0, r + 64'(offset), -1, 1'b0);
        end
      end
      // Single-cycle producer, consumer around its grant
      2, 3: begin
        g = p + 3;
        op = make_op(0, single_opcode(), 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p, -1, 1'b0);
        execute.force_result(9'(producer), g + (kind == 2 ? 2 : 6));
        op = make_op(tile, single_opcode(), 9'(rename.alloc_tag()));
        op.src2_tag = 9'(producer);
        rename.enqueue_directed(op, 1'b0, 1'b1, g + 64'(offset), -1, 1'b0);
      end
      // No-destination operations naming a waiting consumer's tag
      default: begin
        r = p + 20;
        op = make_op(0, multi_opcode(), 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p, -1, 1'b0);
        execute.force_result(9'(producer), r);
        op = make_op(tile, single_opcode(), 9'(rename.alloc_tag()));
        op.src1_tag = 9'(producer);
        rename.enqueue_directed(op, 1'b1, 1'b0, p + 1, -1, 1'b0);
        op = make_op((tile % 7) + 1, {2'b01, 6'($urandom)}, 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p + 2 + 64'(offset + 3), -1, 1'b0);
        op = make_op(0, {2'b11, 6'($urandom)}, 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p + 3 + 64'(offset + 3), -1, 1'b0);
      end
    endcase
    drain();
  endtask

  task automatic test_wakeup();
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = -3; offset <= 3; offset++) wakeup_case(kind, offset);
    end

    // Two buses with one tag in one cycle
    for (int n = 0; n < 3; n++) begin
      logic [63:0] p;
      int          producer;
      lane_t       op;
      p = now_cycle() + 4;
      producer = rename.alloc_tag();
      op = make_op(0, multi_opcode(), 9'(producer));
      rename.enqueue_directed(op, 1'b0, 1'b0, p, -1, 1'b0);
      execute.force_result(9'(producer), p + 12);
      execute.split_result(9'(producer));
      op = make_op(n + 1, single_opcode(), 9'(rename.alloc_tag()));
      op.src1_tag = 9'(producer);
      rename.enqueue_directed(op, 1'b1, 1'b0, p + 1 + 64'(5 * n), -1, 1'b0);
      drain();
    end

    // A result and a grant with one tag meet at the write into an empty tile's first entry. The tag
    // is reused: its old producer's result is on the ports in cycle r and a new producer is picked
    // in cycle r+1, so the consumer dispatched in cycle r-1 must leave with the old value.
    for (int n = 0; n < 4; n++) begin
      logic [63:0] r;
      int          tag;
      int          consumer_tile;
      lane_t       op;
      r = now_cycle() + 20;
      tag = rename.alloc_tag();
      consumer_tile = 2 + n;
      op = make_op(0, multi_opcode(), 9'(tag));
      rename.enqueue_directed(op, 1'b0, 1'b0, r - 14, -1, 1'b0);
      execute.force_result(9'(tag), r);
      op = make_op(1, single_opcode(), 9'(tag));
      rename.enqueue_directed(op, 1'b0, 1'b0, r - 2, -1, 1'b0);
      op = make_op(consumer_tile, single_opcode(), 9'(rename.alloc_tag()));
      if (n % 2 == 0) op.src2_tag = 9'(tag);
      else op.src1_tag = 9'(tag);
      rename.enqueue_directed(op, n % 2 == 1, n % 2 == 0, r - 1, -1, 1'b0);
      while (now_cycle() <= r) @(core_tick);
      rename.tag_state[tag] = TAG_PENDING;
      drain();
    end

    randomize_traffic();
    rename.p_live_imm = 60;
    rename.p_nodest = 30;
    wait_core(600);
    check_credits();
  endtask

  // A consumer woken by grant and picked late leaves with the bypass flag only inside the window
  task automatic test_late_pick();
    int counts [6] = '{0, 1, 2, 3, 5, 8};
    for (int n = 0; n < 6; n++) begin
      for (int m = 0; m < 5; m++) begin
        logic [63:0] p;
        logic [63:0] g;
        int          holder;
        int          producer;
        lane_t       op;
        p = now_cycle() + 16;
        g = p + 3;
        holder = rename.alloc_tag();
        producer = rename.alloc_tag();

        // Older entries in tile 1 wait for a multi-cycle result that arrives just before the grant
        op = make_op(2, multi_opcode(), 9'(holder));
        rename.enqueue_directed(op, 1'b0, 1'b0, p - 12, -1, 1'b0);
        execute.force_result(9'(holder), g - 1);
        for (int i = 0; i < counts[n]; i++) begin
          op = make_op(1, {2'b01, 6'($urandom)}, 9'($urandom));
          op.src1_tag = 9'(holder);
          rename.enqueue_directed(op, 1'b1, 1'b0, p - 1 - 64'(counts[n]) + 64'(i), -1, 1'b0);
        end
        op = make_op(0, single_opcode(), 9'(producer));
        rename.enqueue_directed(op, 1'b0, 1'b0, p, -1, 1'b0);
        execute.force_result(9'(producer), g + 2 + 64'(m));
        op = make_op(1, single_opcode(), 9'(rename.alloc_tag()));
        op.src1_tag = 9'(producer);
        rename.enqueue_directed(op, 1'b1, 1'b0, p + 1, -1, 1'b0);
        drain();
      end
    end
    randomize_traffic();
    wait_core(300);
    check_credits();
  endtask

  // Each reset alone in each cycle of a counter read, then reads across a fabric reset
  task automatic test_handshake();
    completion_t completion;
    randomize_traffic();
    rename.p_multi = 40;
    wait_core(50);
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] id;
      wait_fabric(12);
      id = master.push(1'b0, random_core_register(), 32'd0, 1'b1);
      while (!(master.data_valid && master.data_phase.id == id)) @(fabric_tick);
      wait_core(offset);
      core_release_reads.push_back(ADDR_CYCLES);
      core_reset();
      wait_done(id, completion);
      randomize_traffic();
      wait_fabric(10);
      ahb_read(ADDR_CYCLES, completion);
      ahb_read(random_core_register(), completion);
    end
    if (!core_reset_during_wait) fail("no core reset was asserted while a read waited");
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] id;
      wait_fabric(12);
      id = master.push(1'b0, random_core_register(), 32'd0, 1'b1);
      while (!(master.data_valid && master.data_phase.id == id)) @(fabric_tick);
      wait_fabric(offset);
      fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
      fabric_reset();
      wait_done(id, completion);
      wait_fabric(8);
      ahb_read(random_core_register(), completion);
      ahb_read(ADDR_CYCLES, completion);
    end
    late_core_reset_sweep();
    cut_read_sweep();
    check_credits();
  endtask

  // HANDSHAKE ACROSS A FABRIC RESET

  // Both resets at their minimum length, core_rst_n falling delay fabric cycles after the first edge that
  // samples fabric_rst_n low, and counter reads back to back from the first fabric cycle after the fabric reset
  task automatic late_core_reset_round(int delay, output real phase, output int checked);
    logic [31:0] ids [$];
    completion_t completion;
    real         edge_time;
    int          core_done;
    int          fabric_done;
    int          tile;

    checked = 0;
    while (master.busy()) @(fabric_tick);
    tile = $urandom_range(7);
    for (int n = 0; n < 8; n++) begin
      logic [11:0] addr;
      transfer_t   transfer;
      case (n % 4)
        0: addr = ADDR_OCC_SUM + 12'(4 * tile);
        1: addr = ADDR_CYCLES;
        2: addr = ADDR_OCCUPANCY + 12'(4 * tile);
        default: addr = ADDR_ERROR;
      endcase
      transfer = release_transfer(1'b0, addr, 32'd0);
      ids.push_back(transfer.id);
      fabric_release_transfers.push_back(transfer);
    end

    // Fabric reset, then the core reset after the chosen edge
    core_done = core_resets_done;
    fabric_done = fabric_resets_done;
    fabric_reset_request = 1'b1;
    while (fabric_reset_request) @(fabric_tick);
    do @(posedge fabric_clk); while (fabric_edges < last_fabric_fall + 64'(delay));
    edge_time = $realtime;
    core_reset_request = 1'b1;
    while (core_reset_request) @(core_tick);
    phase = core_fall_time - edge_time;
    while (core_resets_done == core_done || fabric_resets_done == fabric_done) @(core_tick);

    // The model checks each value against its read's window
    foreach (ids[n]) begin
      wait_done(ids[n], completion);
      if (n == 0 && completion.start != last_fabric_fall + 4)
        fail($sformatf("first read after the fabric reset took its address phase at fabric edge %0d, not %0d",
                       completion.start, last_fabric_fall + 4));
      if (!completion.abandoned) checked++;
    end
  endtask

  // The core reset's fall is binned in fifths of a core cycle after its fabric edge, and the rounds go on
  // until every bin of every delay is reached, since the two clocks drift by only 6 ps a fabric cycle.
  // A stale acknowledge shifts every later read of its round, so the sweep stops at its first failing round.
  task automatic late_core_reset_sweep();
    int   hits [3][5];
    int   rounds;
    int   reads;
    int   errors;
    logic covered;

    foreach (hits[d, b]) hits[d][b] = 0;
    rounds = 0;
    reads = 0;
    covered = 1'b0;
    errors = total_errors();
    for (int round = 0; round < 90 && !covered && total_errors() == errors; round++) begin
      real phase;
      int  checked;
      int  bin;
      if (round % 6 == 0) randomize_traffic();
      wait_core($urandom_range(60, 20));
      late_core_reset_round(round % 3, phase, checked);
      bin = int'($floor(phase * 5.0 / (2.0 * core_half)));
      if (bin < 0 || bin > 4) fail($sformatf("core reset fell %0.3f ns after its fabric edge", phase));
      else hits[round % 3][bin]++;
      rounds++;
      reads += checked;
      if (total_errors() != errors) begin
        fail($sformatf("round %0d failed: core_rst_n fell %0.3f ns after fabric edge %0d, the fabric reset's first plus %0d",
                       round, phase, last_fabric_fall + 64'(round % 3), round % 3));
      end else if (round % 3 == 2) begin
        covered = 1'b1;
        foreach (hits[d, b]) if (hits[d][b] == 0) covered = 1'b0;
      end
    end
    $display("handshake: core reset 0 to 2 fabric cycles into a fabric reset, %0d rounds, %0d reads checked", rounds, reads);
    for (int d = 0; d < 3; d++) begin
      $display("  delay %0d: rounds by fifth of a core cycle after the fabric edge %0d %0d %0d %0d %0d", d,
               hits[d][0], hits[d][1], hits[d][2], hits[d][3], hits[d][4]);
    end
    if (total_errors() == errors && !covered) fail("core reset phases not all reached");
    if (reads < 8 * rounds) fail($sformatf("only %0d of %0d reads after the resets completed", reads, 8 * rounds));
  endtask

  // Moves the core clock by stretching one half period, so that it rises phase ns after the fabric edge ahead
  // edges from now; returns the number of the present fabric edge and the time of the core edge
  task automatic align_core_clock(real phase, int ahead, output logic [63:0] present, output real target);
    real half;
    real shift;

    half = core_half;
    @(posedge fabric_clk);
    present = fabric_edges;
    target = $realtime + $itor(ahead) * 2.0 * fabric_half + phase;
    shift = target - (core_rise_time + 2.0 * half);
    shift = shift - 2.0 * half * $floor(shift / (2.0 * half));
    core_half = half + shift;
    @(core_clk);
    core_half = half;
  endtask

  // A counter read cut by a fabric reset that first samples low cut fabric cycles after the read's address phase,
  // and a read of another register in the first fabric cycle after the reset
  task automatic cut_read_round(logic [11:0] first_addr, logic [11:0] next_addr, int cut, real phase,
                                output logic was_cut, output int checked);
    completion_t completion;
    transfer_t   next;
    logic [31:0] id;
    logic [63:0] present;
    logic [63:0] start;
    real         target;
    real         slip;

    checked = 0;
    while (master.busy()) @(fabric_tick);
    wait_fabric(16);
    align_core_clock(phase, 6, present, target);
    start = present + 6;
    while (fabric_edges < present + 4) @(fabric_tick);
    id = master.push(1'b0, first_addr, 32'd0, 1'b1);
    next = release_transfer(1'b0, next_addr, 32'd0);
    fabric_release_transfers.push_back(next);
    while (fabric_edges < start + 64'(cut) - 2) @(fabric_tick);
    fabric_reset_request = 1'b1;

    wait_done(id, completion);
    if (completion.start != start) fail($sformatf("cut read took its address phase at fabric edge %0d, not %0d", completion.start, start));
    slip = core_rise_time - target;
    slip = slip - 2.0 * core_half * $floor(slip / (2.0 * core_half) + 0.5);
    if (slip > 0.001 || slip < -0.001) fail($sformatf("core clock %0.4f ns off its phase", slip));
    was_cut = completion.abandoned;
    if (!was_cut) checked++;
    wait_done(next.id, completion);
    if (last_fabric_fall != start + 64'(cut))
      fail($sformatf("fabric reset first sampled at edge %0d, not %0d", last_fabric_fall, start + 64'(cut)));
    if (completion.start != last_fabric_fall + 4)
      fail($sformatf("read after the fabric reset took its address phase at fabric edge %0d, not %0d",
                     completion.start, last_fabric_fall + 4));
    if (!completion.abandoned) checked++;
  endtask

  localparam int CUT_PHASES = 8;
  localparam int CUT_LAST   = 12;

  // Core clock at 5 ns, so that the core side may still hold a cut read's request when the fabric reset ends
  task automatic cut_read_sweep();
    real rated_half;
    int  cuts [CUT_LAST + 1];
    int  rounds;
    int  reads;
    int  errors;
    real phase;

    rated_half = core_half;
    core_half = 2.5;
    model.core_period_ns = 2.0 * core_half;
    foreach (cuts[n]) cuts[n] = 0;
    rounds = 0;
    reads = 0;
    errors = total_errors();
    randomize_traffic();
    wait_core(20);
    for (int p = 0; p < CUT_PHASES && total_errors() == errors; p++) begin
      for (int cut = 1; cut <= CUT_LAST && total_errors() == errors; cut++) begin
        logic [11:0] first_addr;
        logic [11:0] next_addr;
        logic [11:0] occupancy;
        logic [11:0] occ_sum;
        logic        was_cut;
        int          checked;
        occupancy = ADDR_OCCUPANCY + 12'(4 * $urandom_range(7));
        occ_sum = ADDR_OCC_SUM + 12'(4 * $urandom_range(7));
        case ((p + cut) % 4)
          0: begin first_addr = occupancy; next_addr = ADDR_CYCLES; end
          1: begin first_addr = ADDR_CYCLES; next_addr = occ_sum; end
          2: begin first_addr = occ_sum; next_addr = ADDR_ERROR; end
          default: begin first_addr = ADDR_ERROR; next_addr = occupancy; end
        endcase
        if (cut % 4 == 0) randomize_traffic();

        // The 0.1 ps keeps core edges off the fabric edges, which sit on 0.3 ps
        phase = $itor(p) * 5.0 / $itor(CUT_PHASES) + 0.0001;
        cut_read_round(first_addr, next_addr, cut, phase, was_cut, checked);
        if (was_cut) cuts[cut]++;
        rounds++;
        reads += checked;
        if (total_errors() != errors) begin
          string outcome;
          outcome = was_cut ? "cut" : "not cut";
          fail($sformatf("round %0d failed: read of %h %s by a fabric reset %0d fabric cycles after its address phase, core edges %0.3f ns after that phase, then a read of %h",
                         rounds - 1, first_addr, outcome, cut, phase, next_addr));
        end
      end
    end
    core_half = rated_half;
    wait_fabric(20);
    model.core_period_ns = 2.0 * core_half;

    $display("handshake: counter reads cut by a fabric reset at a 5 ns core clock, %0d of %0d rounds, %0d reads checked",
             rounds, CUT_PHASES * CUT_LAST, reads);
    $display("  cut reads by fabric cycle of the data phase, of %0d core phases: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             CUT_PHASES, cuts[1], cuts[2], cuts[3], cuts[4], cuts[5], cuts[6], cuts[7], cuts[8], cuts[9], cuts[10],
             cuts[11], cuts[12]);
    if (rounds == CUT_PHASES * CUT_LAST && cuts[1] != CUT_PHASES) fail($sformatf("a fabric reset in the first data cycle cut only %0d reads", cuts[1]));
  endtask

  // Accesses in the first cycle after each reset
  task automatic test_bus_reset();
    completion_t completion;
    background_writes = 1'b0;
    for (int round = 0; round < 8; round++) begin
      logic [31:0] value;
      randomize_traffic();
      wait_core($urandom_range(80, 20));
      value = $urandom;
      if (round % 4 < 2) begin
        fabric_release_transfers.push_back(release_transfer(1'b1, ADDR_ISSUE_DISABLE, value));
        fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_ISSUE_DISABLE, 32'd0));
        fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_STATUS, 32'd0));
        fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
      end else begin
        fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_STATUS, 32'd0));
        fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
        fabric_release_transfers.push_back(release_transfer(1'b1, ADDR_ISSUE_DISABLE, value));
        fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_ISSUE_DISABLE, 32'd0));
      end
      if (round % 2 == 0) fabric_reset();
      else both_resets();
      wait_core(60);
      set_disable(8'h00);
      core_release_reads.push_back(random_core_register());
      core_reset();
      wait_fabric(10);
      ahb_read(ADDR_STATUS, completion);
      if (completion.rdata !== 32'd0) fail($sformatf("STATUS %h ten fabric cycles after core reset", completion.rdata));
    end

    // Fabric reset inside a long core reset: counter reads at the fabric release wait for the flag
    for (int round = 0; round < 4; round++) begin
      logic [31:0] first;
      logic [31:0] status;
      logic [31:0] second;
      int          done;
      randomize_traffic();
      wait_core($urandom_range(60, 20));
      done = core_resets_done;
      core_reset_extra = 16;
      core_reset_request = 1'b1;
      while (rst_now) @(core_tick);
      wait_fabric(round);
      first = master.next_id;
      fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
      status = master.next_id;
      fabric_release_transfers.push_back(release_transfer(1'b0, ADDR_STATUS, 32'd0));
      second = master.next_id;
      fabric_release_transfers.push_back(release_transfer(1'b0, random_core_register(), 32'd0));
      fabric_reset();
      wait_done(first, completion);
      if (completion.rdata !== 32'd0) fail($sformatf("counter read at fabric release in core reset returned %h", completion.rdata));
      wait_done(status, completion);
      wait_done(second, completion);
      if (completion.rdata !== 32'd0) fail($sformatf("counter read after fabric release in core reset returned %h", completion.rdata));
      if (core_resets_done != done) fail("core reset ended before the fabric reset inside it");
      while (core_resets_done == done) @(core_tick);
      core_reset_extra = 0;
      wait_fabric(6);
      ahb_read(ADDR_STATUS, completion);
      if (completion.rdata !== 32'd0) fail($sformatf("STATUS %h after the core reset ended", completion.rdata));
      ahb_read(random_core_register(), completion);
    end
    stop_background = 1'b1;
    set_disable(8'h00);
    check_credits();
  endtask

  // Issue disable toggles under traffic
  task automatic test_disable();
    randomize_traffic();
    for (int round = 0; round < 40; round++) begin
      if (round % 8 == 0) randomize_traffic();
      set_disable(8'($urandom));
      wait_fabric($urandom_range(30, 2));
      if (round == 20) fabric_reset();
    end
    set_disable(8'hFF);
    wait_core(80);
    set_disable(8'h00);
    check_credits();
  endtask

  // Registers and counters
  task automatic test_registers();
    completion_t completion;
    randomize_traffic();
    rename.p_multi = 50;
    execute.multi_max = 10;
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < TILES; t++) begin
        ahb_read(ADDR_OCCUPANCY + 12'(4 * t), completion);
        ahb_read(ADDR_OCC_SUM + 12'(4 * t), completion);
      end
      ahb_read(ADDR_CYCLES, completion);
      ahb_read(ADDR_ERROR, completion);
      ahb_read(ADDR_STATUS, completion);
      for (int n = 0; n < 8; n++) begin
        logic [11:0] addr;
        addr = random_address();
        ahb_write(addr, $urandom, completion);
        ahb_read(addr, completion);
      end
      // Read in the cycle after a write
      for (int n = 0; n < 4; n++) begin
        logic [31:0] id;
        id = master.push(1'b1, ADDR_ISSUE_DISABLE, $urandom, 1'b1);
        void'(master.push(1'b0, ADDR_ISSUE_DISABLE | 12'($urandom_range(3)), 32'd0, 1'b1));
        wait_done(id, completion);
        wait_fabric(6);
      end
      set_disable(8'h00);
      // Write to another slave at this address
      void'(master.push(1'b1, ADDR_ISSUE_DISABLE, 32'hFF, 1'b0));
      ahb_read(ADDR_ISSUE_DISABLE, completion);
      wait_fabric(4);
    end
    background_writes = 1'b0;
    fork
      ahb_background();
    join_none
    wait_core(800);
    stop_background = 1'b1;
    wait_fabric(30);
    set_disable(8'h00);
    check_credits();
  endtask

  // MAIN
  initial begin
    model = new();
    rename = new();
    execute = new();
    master = new();
    tb_errors = 0;
    stop_background = 1'b0;
    background_writes = 1'b0;
    core_checks = 1'b1;
    core_reset_request = 1'b0;
    core_reset_extra = 4;
    core_low_edges = 0;
    core_reset_mark = 0;
    last_e0 = 0;
    last_core_fall = 0;
    core_resets_done = 0;
    core_reset_during_wait = 1'b0;
    fabric_reset_request = 1'b0;
    hold_core = 1'b0;
    hold_fabric = 1'b0;
    core_held = 1'b0;
    fabric_held = 1'b0;
    stop_on_issue = 1'b0;
    shift_interval = 1'b0;
    fabric_low_edges = 0;
    fabric_resets_done = 0;
    last_f0 = 0;
    last_fabric_fall = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    dispatch_first = '1;
    dispatch_last = 0;
    dispatch_count = 0;
    issue_first = '1;
    issue_last = 0;
    issue_count = 0;
    power_start_ns = 0.0;
    power_end_ns = 0.0;
    total_issued = 0;
    bypass_issued = 0;
    rst_now = 1'b0;
    for (int i = 0; i < LANES; i++) lanes_now[i] = '0;
    for (int t = 0; t < TILES; t++) previous_seen[t] = '0;
    for (int b = 0; b < BUSES; b++) results_now[b] = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    hready_other = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    disp_valid = '0;
    disp_tile = '0;
    disp_opcode = '0;
    disp_dst_tag = '0;
    disp_src1_tag = '0;
    disp_src1_ready = '0;
    disp_src1_value = '0;
    disp_src2_tag = '0;
    disp_src2_ready = '0;
    disp_src2_value = '0;
    result_valid = '0;
    result_tag = '0;
    result_value = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_bus = $test$plusargs("trace_bus");
    model.context_name = test_name;

    // Power-on reset of both domains
    while (core_resets_done == 0 || fabric_resets_done == 0) @(core_tick);
    model.core_period_ns = 2.0 * core_half;
    model.fabric_period_ns = 2.0 * fabric_half;
    core_reset_extra = 0;
    wait_core(4);

    case (test_name)
      "workload":  test_workload();
      "random":    test_random();
      "resets":    test_resets();
      "credits":   test_credits();
      "wakeup":    test_wakeup();
      "late_pick": test_late_pick();
      "handshake": test_handshake();
      "bus_reset": test_bus_reset();
      "disable":   test_disable();
      "registers": test_registers();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #40000.0;
    $display("watchdog: %s did not finish within 40 us", test_name);
    tb_errors++;
    finish_run();
  end

endmodule

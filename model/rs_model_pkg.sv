`timescale 1ns/100fs

// Cycle model of the scheduler cluster and its AHB registers, stepped by the testbench.
package rs_model_pkg;

  localparam int TILES   = 8;
  localparam int LANES   = 6;
  localparam int BUSES   = 6;
  localparam int ENTRIES = 13;
  localparam int HISTORY = 1024;
  // Data phase of a core-domain read, as core and fabric cycles, and after a fabric reset that ended one
  localparam int READ_CORE_CYCLES = 8;
  localparam int READ_FABRIC_CYCLES = 8;
  localparam int CUT_READ_CORE_CYCLES = 12;
  localparam int CUT_READ_FABRIC_CYCLES = 9;

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ISSUE_DISABLE = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_ERROR         = 12'h008;
  localparam logic [11:0] ADDR_CYCLES        = 12'h00C;
  localparam logic [11:0] ADDR_OCCUPANCY     = 12'h010;
  localparam logic [11:0] ADDR_OCC_SUM       = 12'h040;

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    GRANT = 2'd1,
    HAVE  = 2'd2
  } operand_state_t;

  typedef struct packed {
    logic [8:0]     tag;
    operand_state_t state;
    logic [63:0]    value;
  } operand_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  opcode;
    logic [8:0]  dst;
    operand_t    src1;
    operand_t    src2;
    logic [63:0] age;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  tag;
    logic [63:0] value;
  } result_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  opcode;
    logic [8:0]  dst;
    logic [8:0]  src1_tag;
    logic        src1_bypass;
    logic [63:0] src1_value;
    logic [8:0]  src2_tag;
    logic        src2_bypass;
    logic [63:0] src2_value;
  } issue_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  tile;
    logic [7:0]  opcode;
    logic [8:0]  dst;
    logic [8:0]  src1_tag;
    logic        src1_ready;
    logic [63:0] src1_value;
    logic [8:0]  src2_tag;
    logic        src2_ready;
    logic [63:0] src2_value;
  } lane_t;

  // Core-domain register values of one core cycle
  typedef struct packed {
    logic [31:0]          cycles;
    logic [15:0]          error;
    logic [7:0][4:0]      occupancy;
    logic [7:0][31:0]     occ_sum;
  } counters_t;

  // Issue disable change in flight through the synchronizer
  typedef struct packed {
    logic        value;
    logic [63:0] first;             // first pick cycle that may see it
    logic [63:0] last;              // first pick cycle that must see it
  } disable_change_t;

  // Core-domain read in progress on the bus
  typedef struct packed {
    logic        active;
    logic [11:0] addr;
    logic [63:0] start;             // fabric edge that ended the address phase
  } core_read_t;

  function automatic logic is_core_register(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word == ADDR_ERROR || word == ADDR_CYCLES ||
           (word >= ADDR_OCCUPANCY && word < ADDR_OCCUPANCY + 12'h020) ||
           (word >= ADDR_OCC_SUM && word < ADDR_OCC_SUM + 12'h020);
  endfunction

  function automatic logic is_mapped(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word == ADDR_ISSUE_DISABLE || word == ADDR_STATUS || is_core_register(addr);
  endfunction

  function automatic logic [31:0] core_register_value(counters_t c, logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_ERROR) return {16'd0, c.error};
    if (word == ADDR_CYCLES) return c.cycles;
    if (word >= ADDR_OCCUPANCY && word < ADDR_OCCUPANCY + 12'h020) return {27'd0, c.occupancy[3'((word - ADDR_OCCUPANCY) >> 2)]};
    if (word >= ADDR_OCC_SUM && word < ADDR_OCC_SUM + 12'h020) return c.occ_sum[word[4:2]];
    return 32'd0;
  endfunction

  class rs_cluster_model;

    // CORE STATE
    entry_t      entry [TILES][ENTRIES];
    entry_t      lane_stage [TILES];
    entry_t      dispatch_stage [TILES];
    result_t     result_stage [BUSES];
    issue_t      issue [TILES];
    int          owed [TILES];
    logic [TILES-1:0] credit;
    int          router_credit [TILES];
    logic        credit_active;
    logic [15:0] error;
    logic [31:0] cycles;
    logic [31:0] occ_sum [TILES];
    logic [63:0] next_age;
    int          reset_cycles;
    logic        credit_zero_ok;    // disp_credit of the coming cycle may read zero (reset entry)
    logic        fields_loose;      // issue fields of the coming cycle may show reset_pick or hold
    issue_t      reset_pick [TILES];
    logic [63:0] last_edge;
    logic        grant_valid [TILES];
    logic [8:0]  grant_tag [TILES];
    logic        picked [TILES];

    // ISSUE DISABLE AS SEEN BY THE TILES
    logic              disable_now [TILES];
    disable_change_t   disable_queue [TILES][$];

    // REGISTER HISTORY, ONE ENTRY PER CORE CYCLE
    counters_t   history [HISTORY];
    counters_t   history_alt [HISTORY];

    // FABRIC STATE
    logic [7:0]  issue_disable;
    logic        flag_can0 [HISTORY];
    logic        flag_can1 [HISTORY];
    logic        flag0;
    logic        flag1;
    int          edges_since_fall;
    int          edges_since_rise;
    logic        core_level;
    logic        fabric_reset_prev;
    logic [31:0] hrdata_held;
    logic        fabric_checks;
    core_read_t  core_read;
    real         core_period_ns;
    real         fabric_period_ns;
    logic        read_cut;          // a fabric reset ended a core-domain read since the last one completed
    logic [63:0] last_core_read_end;
    logic [63:0] last_fabric_reset;
    logic [63:0] last_flag_edge;
    logic [63:0] core_count_at [HISTORY];

    // STATISTICS AND FAULTS
    int          errors;
    int          isolated_reads;
    int          read_wait_min;
    int          read_wait_max;
    string       context_name;

    function new();
      errors = 0;
      next_age = 0;
      issue_disable = 8'h00;
      for (int t = 0; t < TILES; t++) disable_now[t] = 1'b0;
      flag0 = 1'b1;
      flag1 = 1'b1;
      edges_since_fall = 0;
      edges_since_rise = 0;
      core_level = 1'b0;
      fabric_reset_prev = 1'b1;
      hrdata_held = 32'd0;
      fabric_checks = 1'b0;
      core_read = '0;
      core_period_ns = 1.25;
      fabric_period_ns = 2.5;
      read_cut = 1'b0;
      last_core_read_end = 0;
      last_fabric_reset = 0;
      last_flag_edge = 0;
      isolated_reads = 0;
      read_wait_min = 1000;
      read_wait_max = 0;
      context_name = "";
      reset_cycles = 0;
      credit_zero_ok = 1'b0;
      fields_loose = 1'b0;
      for (int t = 0; t < TILES; t++) reset_pick[t] = '0;
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = '0;
        history_alt[i] = '0;
        flag_can0[i] = 1'b0;
        flag_can1[i] = 1'b1;
        core_count_at[i] = 0;
      end
      clear_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH %s at %0.3f ns: %s", context_name, $realtime, message);
    endfunction

    // CORE RESET
    function void clear_core();
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < ENTRIES; e++) entry[t][e] = '0;
        lane_stage[t] = '0;
        dispatch_stage[t] = '0;
        issue[t] = '0;
        owed[t] = ENTRIES;
        router_credit[t] = 0;
        occ_sum[t] = 32'd0;
        grant_valid[t] = 1'b0;
        grant_tag[t] = 9'd0;
        picked[t] = 1'b0;
      end
      for (int b = 0; b < BUSES; b++) result_stage[b] = '0;
      credit = '0;
      credit_active = 1'b0;
      error = 16'd0;
      cycles = 32'd0;
    endfunction

    // OPERAND CAPTURE
    function automatic operand_t capture(operand_t operand, result_t results [BUSES],
                                         logic [TILES-1:0] gvalid, logic [TILES-1:0][8:0] gtag);
      logic        matched;
      logic [63:0] value;
      if (operand.state == HAVE) return operand;
      matched = 1'b0;
      value = 64'd0;
      for (int b = 0; b < BUSES; b++) begin
        if (results[b].valid && results[b].tag == operand.tag) begin
          matched = 1'b1;
          value = value | results[b].value;
        end
      end
      if (matched) begin
        operand.state = HAVE;
        operand.value = value;
        return operand;
      end
      if (operand.state == WAIT) begin
        for (int g = 0; g < TILES; g++) begin
          if (gvalid[g] && gtag[g] == operand.tag) operand.state = GRANT;
        end
      end
      return operand;
    endfunction

    function automatic entry_t capture_entry(entry_t op, result_t results [BUSES],
                                             logic [TILES-1:0] gvalid, logic [TILES-1:0][8:0] gtag);
      op.src1 = capture(op.src1, results, gvalid, gtag);
      op.src2 = capture(op.src2, results, gvalid, gtag);
      return op;
    endfunction

    // ISSUE REGISTER OPERAND
    function automatic void issue_operand(operand_t operand, result_t results [BUSES],
                                          output logic bypass, output logic [63:0] value);
      logic matched;
      bypass = 1'b0;
      value = 64'd0;
      if (operand.state == HAVE) begin
        value = operand.value;
        return;
      end
      matched = 1'b0;
      for (int b = 0; b < BUSES; b++) begin
        if (results[b].valid && results[b].tag == operand.tag) begin
          matched = 1'b1;
          value = value | results[b].value;
        end
      end
      if (!matched) bypass = 1'b1;
    endfunction

    // ISSUE DISABLE, RESOLVED BY THE DUT'S PICK WHILE THE WINDOW IS OPEN
    function automatic logic disable_for(int t, logic [63:0] k, logic observable, logic dut_picked);
      disable_change_t change;
      while (disable_queue[t].size() > 0) begin
        change = disable_queue[t][0];
        if (change.value == disable_now[t]) begin
          void'(disable_queue[t].pop_front());
          continue;
        end
        if (k >= change.last) begin
          disable_now[t] = change.value;
          void'(disable_queue[t].pop_front());
          continue;
        end
        if (k >= change.first && observable && dut_picked == !change.value) begin
          disable_now[t] = change.value;
          void'(disable_queue[t].pop_front());
          continue;
        end
        break;
      end
      return disable_now[t];
    endfunction

    function void push_disable(logic [7:0] value, logic [63:0] first, logic [63:0] last);
      disable_change_t change;
      for (int t = 0; t < TILES; t++) begin
        change.value = value[t];
        change.first = first;
        change.last = last;
        disable_queue[t].push_back(change);
      end
    endfunction

    function int occupancy_of(int t);
      int count;
      count = 0;
      for (int e = 0; e < ENTRIES; e++) if (entry[t][e].valid) count++;
      return count;
    endfunction

    function counters_t counters_now();
      counters_t c;
      c.cycles = cycles;
      c.error = error;
      for (int t = 0; t < TILES; t++) begin
        c.occupancy[t] = 5'(occupancy_of(t));
        c.occ_sum[t] = occ_sum[t];
      end
      return c;
    endfunction

    function logic idle();
      for (int t = 0; t < TILES; t++) begin
        if (occupancy_of(t) != 0 || lane_stage[t].valid || dispatch_stage[t].valid) return 1'b0;
      end
      return 1'b1;
    endfunction

    // ONE CORE EDGE
    // Advances over edge k with the inputs of cycle k and leaves the outputs of cycle k+1.
    // dut_issue_valid is the DUT's issue_valid of cycle k+1, used only inside a disable window.
    // Reset entry: the tiles see core_rst_n one register later, so the pick of cycle k+1 after the
    // first low edge (k = L1) is normal, the tiles still pick in cycle L2 with issue_valid low
    // after L2, and the issue fields are zero from L4 on.
    function void advance(logic [63:0] k, lane_t lanes [LANES], result_t results [BUSES],
                          logic rst_n, logic [TILES-1:0] dut_issue_valid);
      last_edge = k;
      credit_zero_ok = 1'b0;
      fields_loose = 1'b0;
      if (!rst_n) begin
        reset_cycles++;
        if (reset_cycles <= 2) begin
          lane_t   no_lanes [LANES];
          result_t no_results [BUSES];
          for (int i = 0; i < LANES; i++) no_lanes[i] = '0;
          for (int b = 0; b < BUSES; b++) no_results[b] = '0;
          if (reset_cycles == 2) begin
            for (int t = 0; t < TILES; t++) reset_pick[t] = pick_in_reset(t);
          end

          // Counters may still step in these cycles, so a read may see either value
          step(k, no_lanes, no_results, dut_issue_valid);
          history_alt[(k + 1) % HISTORY] = '0;
          if (reset_cycles == 1) credit_zero_ok = 1'b1;
          else clear_core();
        end else begin
          clear_core();
          history[(k + 1) % HISTORY] = counters_now();
          history_alt[(k + 1) % HISTORY] = counters_now();
        end
        fields_loose = reset_cycles == 2 || reset_cycles == 3;
        return;
      end
      if (reset_cycles > 0) begin
        // Edge E0: still in reset, credits run from the next cycle
        reset_cycles = 0;
        clear_core();
        credit_active = 1'b1;
        history[(k + 1) % HISTORY] = counters_now();
        history_alt[(k + 1) % HISTORY] = counters_now();
        return;
      end
      step(k, lanes, results, dut_issue_valid);
      history_alt[(k + 1) % HISTORY] = history[(k + 1) % HISTORY];
    endfunction

    function int oldest_ready(int t);
      int          candidate;
      logic [63:0] oldest;
      candidate = -1;
      oldest = '1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry[t][e].valid && entry[t][e].src1.state != WAIT && entry[t][e].src2.state != WAIT &&
            entry[t][e].age < oldest) begin
          oldest = entry[t][e].age;
          candidate = e;
        end
      end
      return candidate;
    endfunction

    // Operation that tile t may load into its issue fields in the first cycle of its own reset.
    // The registered results are empty then, since execution drives none during core reset.
    function issue_t pick_in_reset(int t);
      issue_t port;
      int     candidate;
      port = '0;
      candidate = oldest_ready(t);
      if (candidate < 0) return port;
      port.valid = 1'b1;
      port.opcode = entry[t][candidate].opcode;
      port.dst = entry[t][candidate].dst;
      port.src1_tag = entry[t][candidate].src1.tag;
      port.src2_tag = entry[t][candidate].src2.tag;
      issue_operand(entry[t][candidate].src1, result_stage, port.src1_bypass, port.src1_value);
      issue_operand(entry[t][candidate].src2, result_stage, port.src2_bypass, port.src2_value);
      return port;
    endfunction

    function void step(logic [63:0] k, lane_t lanes [LANES], result_t results [BUSES],
                       logic [TILES-1:0] dut_issue_valid);
      result_t          registered [BUSES];
      logic [TILES-1:0] gvalid;
      logic [TILES-1:0][8:0] gtag;
      int               pick [TILES];
      int               occupancy [TILES];
      logic             credit_return [TILES];
      logic [TILES-1:0] taken;
      entry_t           incoming;
      int               free_slot;

      registered = result_stage;
      gvalid = '0;
      gtag = '0;

      // PICK
      for (int t = 0; t < TILES; t++) begin
        int   candidate;
        logic disabled;
        occupancy[t] = occupancy_of(t);
        candidate = oldest_ready(t);
        disabled = disable_for(t, k, candidate >= 0, dut_issue_valid[t]);
        pick[t] = disabled ? -1 : candidate;
        picked[t] = pick[t] >= 0;
        grant_valid[t] = 1'b0;
        if (pick[t] >= 0) begin
          entry_t chosen;
          chosen = entry[t][pick[t]];
          issue[t].valid = 1'b1;
          issue[t].opcode = chosen.opcode;
          issue[t].dst = chosen.dst;
          issue[t].src1_tag = chosen.src1.tag;
          issue[t].src2_tag = chosen.src2.tag;
          issue_operand(chosen.src1, registered, issue[t].src1_bypass, issue[t].src1_value);
          issue_operand(chosen.src2, registered, issue[t].src2_bypass, issue[t].src2_value);
          if (chosen.opcode[7:6] == 2'b00) begin
            gvalid[t] = 1'b1;
            gtag[t] = chosen.dst;
            grant_valid[t] = 1'b1;
            grant_tag[t] = chosen.dst;
          end
        end else begin
          issue[t].valid = 1'b0;
        end
      end

      // COUNTERS
      for (int t = 0; t < TILES; t++) occ_sum[t] = occ_sum[t] + 32'(occupancy[t]);
      cycles = cycles + 32'd1;

      // CREDITS
      for (int t = 0; t < TILES; t++) begin
        credit_return[t] = credit_active && owed[t] != 0;
        owed[t] = owed[t] + (pick[t] >= 0 ? 1 : 0) - (credit_return[t] ? 1 : 0);
      end

      // ENTRIES
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (e == pick[t]) entry[t][e].valid = 1'b0;
          else if (entry[t][e].valid) entry[t][e] = capture_entry(entry[t][e], registered, gvalid, gtag);
        end
        if (dispatch_stage[t].valid) begin
          incoming = capture_entry(dispatch_stage[t], registered, gvalid, gtag);
          incoming.age = next_age;
          next_age++;
          free_slot = -1;
          for (int e = 0; e < ENTRIES; e++) if (!entry[t][e].valid && free_slot < 0) free_slot = e;
          if (free_slot < 0) fail($sformatf("model: tile %0d has no free entry at edge %0d", t, k));
          else entry[t][free_slot] = incoming;
        end
        if (lane_stage[t].valid) dispatch_stage[t] = capture_entry(lane_stage[t], registered, gvalid, gtag);
        else dispatch_stage[t] = '0;
        lane_stage[t] = '0;
      end

      // DISPATCH ROUTER
      taken = '0;
      for (int i = 0; i < LANES; i++) begin
        int t;
        if (!lanes[i].valid) continue;
        t = int'(lanes[i].tile);
        if (taken[t]) begin
          error[8 + t] = 1'b1;
          continue;
        end
        taken[t] = 1'b1;
        if (router_credit[t] == 0) begin
          error[t] = 1'b1;
          continue;
        end
        router_credit[t]--;
        incoming.valid = 1'b1;
        incoming.opcode = lanes[i].opcode;
        incoming.dst = lanes[i].dst;
        incoming.src1.tag = lanes[i].src1_tag;
        incoming.src1.state = lanes[i].src1_ready ? HAVE : WAIT;
        incoming.src1.value = lanes[i].src1_value;
        incoming.src2.tag = lanes[i].src2_tag;
        incoming.src2.state = lanes[i].src2_ready ? HAVE : WAIT;
        incoming.src2.value = lanes[i].src2_value;
        incoming.age = '0;
        lane_stage[t] = capture_entry(incoming, registered, '0, '0);
      end
      for (int t = 0; t < TILES; t++) if (credit[t]) router_credit[t]++;
      for (int t = 0; t < TILES; t++) credit[t] = credit_return[t];

      // RESULT STAGE
      for (int b = 0; b < BUSES; b++) begin
        result_stage[b] = results[b];
        if (!results[b].valid) result_stage[b] = '0;
      end

      history[(k + 1) % HISTORY] = counters_now();
    endfunction

    // FABRIC EDGE
    // Called just before fabric edge f with the inputs and outputs of fabric cycle f.
    function void fabric_edge(logic [63:0] f, logic rst_n, logic core_rst_level, logic [63:0] core_count,
                              logic hreadyout, logic hresp, logic [31:0] hrdata,
                              logic dphase_valid, logic dphase_write, logic [11:0] dphase_addr,
                              logic [31:0] dphase_wdata, logic [63:0] dphase_start,
                              output logic completed, output logic abandoned);
      logic [63:0] window_first;
      logic [63:0] window_last;
      completed = 1'b0;
      abandoned = 1'b0;
      core_count_at[f % HISTORY] = core_count;

      // CORE-RESET FLAG AFTER EDGE f
      if (core_rst_level) begin
        edges_since_fall = 0;
        if (!core_level) edges_since_rise = 1;
        else if (edges_since_rise < 1000) edges_since_rise++;
      end else begin
        edges_since_rise = 0;
        if (core_level) edges_since_fall = 1;
        else if (edges_since_fall < 1000) edges_since_fall++;
      end
      core_level = core_rst_level;
      // The flag's synchronizer has no reset, so fabric reset leaves the flag alone
      if (!core_rst_level) begin
        if (edges_since_fall >= 3) begin
          flag0 = 1'b0;
          flag1 = 1'b1;
        end else if (edges_since_fall == 2) flag1 = 1'b1;
      end else begin
        if (edges_since_rise >= 3) begin
          flag0 = 1'b1;
          flag1 = 1'b0;
        end else if (edges_since_rise == 2) flag0 = 1'b1;
      end
      flag_can0[f % HISTORY] = flag0;
      flag_can1[f % HISTORY] = flag1;
      if (flag1) last_flag_edge = f;

      // CHECKS OF CYCLE f
      if (fabric_checks) begin
        if (hresp !== 1'b0) fail($sformatf("ahb_hresp is %b in fabric cycle %0d", hresp, f));
        if (!rst_n) begin
          // The first edge that samples fabric_rst_n low raises hreadyout and clears hrdata
          if (fabric_reset_prev && hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout low after an edge with fabric_rst_n low, fabric cycle %0d", f));
          if (fabric_reset_prev && hrdata !== 32'd0) fail($sformatf("ahb_hrdata %h not cleared by fabric reset, fabric cycle %0d", hrdata, f));
          if (dphase_valid) abandoned = 1'b1;
          if (dphase_valid && !dphase_write && is_core_register(dphase_addr)) read_cut = 1'b1;
        end else if (dphase_valid) begin
          if (!dphase_write && is_core_register(dphase_addr)) begin
            check_core_read(f, hreadyout, hrdata, dphase_addr, dphase_start, completed);
          end else begin
            if (dphase_write || is_mapped(dphase_addr)) begin
              if (hreadyout !== 1'b1) fail($sformatf("wait state on %s of offset %h, fabric cycle %0d",
                                                     dphase_write ? "write" : "read", dphase_addr, f));
            end else if (hreadyout !== 1'b1 && f - dphase_start > 20) begin
              fail($sformatf("read of unused offset %h not ended after 20 fabric cycles", dphase_addr));
            end
            if (hreadyout === 1'b1) begin
              completed = 1'b1;
              if (!dphase_write) check_fabric_read(f, hrdata, dphase_addr, dphase_start);
            end else if (hrdata !== hrdata_held) fail($sformatf("ahb_hrdata changed to %h without a completing read, fabric cycle %0d", hrdata, f));
          end
        end else begin
          if (hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout low with no data phase, fabric cycle %0d", f));
          if (hrdata !== hrdata_held) fail($sformatf("ahb_hrdata changed from %h to %h without a read, fabric cycle %0d", hrdata_held, hrdata, f));
        end
        if (completed && !dphase_write) hrdata_held = hrdata;
        if (completed && dphase_write && rst_n) write_register(f, dphase_addr, dphase_wdata, core_count);
      end else if (dphase_valid && rst_n && hreadyout === 1'b1) begin
        completed = 1'b1;
      end

      // FABRIC RESET
      if (!rst_n) begin
        if (fabric_reset_prev == 1'b0 || !fabric_checks) begin
          if (issue_disable != 8'h00) push_disable(8'h00, core_count + 1, core_count + 4);
          issue_disable = 8'h00;
        end
        hrdata_held = 32'd0;
        core_read = '0;
        last_fabric_reset = f;
      end
      fabric_reset_prev = !rst_n;
    endfunction

    function void write_register(logic [63:0] f, logic [11:0] addr, logic [31:0] data, logic [63:0] core_count);
      if ({addr[11:2], 2'b00} == ADDR_ISSUE_DISABLE) begin
        // First core edge after the write's end is core_count + 1
        push_disable(data[7:0], core_count + 2, core_count + 4);
        issue_disable = data[7:0];
      end
    endfunction

    function void check_fabric_read(logic [63:0] f, logic [31:0] hrdata, logic [11:0] addr, logic [63:0] start);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (f != start + 1) fail($sformatf("read of fabric offset %h took %0d cycles", addr, f - start));
      if (word == ADDR_ISSUE_DISABLE) begin
        if (hrdata !== {24'd0, issue_disable})
          fail($sformatf("ISSUE_DISABLE read %h, expected %h, fabric cycle %0d", hrdata, issue_disable, f));
      end else if (word == ADDR_STATUS) begin
        logic can0;
        logic can1;
        can0 = flag_can0[(start - 1) % HISTORY];
        can1 = flag_can1[(start - 1) % HISTORY];
        if (!((hrdata === 32'd0 && can0) || (hrdata === 32'd1 && can1)))
          fail($sformatf("STATUS read %h, flag may be %s%s, fabric cycle %0d", hrdata,
                         can0 ? "0" : "", can1 ? "1" : "", f));
      end else begin
        if (hrdata !== 32'd0) fail($sformatf("read of unused offset %h returned %h", addr, hrdata));
      end
    endfunction

    // Whole fabric cycles of data phase that the read may still be waiting after
    function int read_cycles_limit();
      real bound_ns;
      if (read_cut) bound_ns = CUT_READ_CORE_CYCLES * core_period_ns + CUT_READ_FABRIC_CYCLES * fabric_period_ns;
      else bound_ns = READ_CORE_CYCLES * core_period_ns + READ_FABRIC_CYCLES * fabric_period_ns;
      return int'($ceil(bound_ns / fabric_period_ns));
    endfunction

    // CORE-DOMAIN READ, ONE FABRIC CYCLE OF ITS DATA PHASE
    function void check_core_read(logic [63:0] f, logic hreadyout, logic [31:0] hrdata, logic [11:0] addr,
                                  logic [63:0] start, output logic completed);
      logic        zero_ok;
      logic        forced_end;
      logic [63:0] first_cycle;
      logic [63:0] last_cycle;
      logic        found;
      int          back;
      completed = 1'b0;
      zero_ok = 1'b0;
      forced_end = 1'b0;
      for (logic [63:0] e = start - 1; e < f; e++) begin
        if (flag_can1[e % HISTORY]) zero_ok = 1'b1;
        if (!flag_can0[e % HISTORY] && e + 2 <= f) forced_end = 1'b1;
      end
      if (hreadyout !== 1'b1) begin
        if (forced_end) fail($sformatf("read of %h still waiting with the core-reset flag set, fabric cycle %0d", addr, f));
        if (f - start >= read_cycles_limit()) fail($sformatf("read of %h still waiting after %0d fabric cycles of data phase", addr, f - start));
        if (hrdata !== hrdata_held) fail($sformatf("ahb_hrdata changed during wait states, fabric cycle %0d", f));
        return;
      end
      completed = 1'b1;

      // Core cycles that overlap the address and data phases
      first_cycle = core_count_at[(start - 1) % HISTORY] + 1;
      last_cycle = core_count_at[f % HISTORY] + 1;
      // Before the falling core edge the history of the last cycle is not written yet and holds an old lap
      if (last_cycle > last_edge + 1) last_cycle = last_edge + 1;
      found = 1'b0;
      back = ({addr[11:2], 2'b00} == ADDR_ERROR) ? 2 : 0;
      for (logic [63:0] k = first_cycle - back; k <= last_cycle; k++) begin
        if (core_register_value(history[k % HISTORY], addr) === hrdata) found = 1'b1;
        if (core_register_value(history_alt[k % HISTORY], addr) === hrdata) found = 1'b1;
      end
      if (zero_ok && hrdata === 32'd0) found = 1'b1;
      if (!flag_can0[(start - 1) % HISTORY]) begin
        // The flag was set at the address phase: zero at once
        if (hrdata !== 32'd0) fail($sformatf("read of %h with the core-reset flag set returned %h", addr, hrdata));
        found = 1'b1;
      end
      if (!found) begin
        // The mismatch goes first, since a summary quotes the first line that names an error
        fail($sformatf("read of %h returned %h; core cycles %0d to %0d hold %h to %h%s", addr, hrdata,
                       first_cycle, last_cycle, core_register_value(history[first_cycle % HISTORY], addr),
                       core_register_value(history[last_cycle % HISTORY], addr), zero_ok ? " or zero" : ""));
        for (logic [63:0] k = first_cycle - back; k <= last_cycle; k++) begin
          counters_t c;
          c = history[k % HISTORY];
          $display("  core cycle %0d: cycles %0d error %h occupancy %0d %0d %0d %0d %0d %0d %0d %0d", k, c.cycles, c.error,
                   c.occupancy[0], c.occupancy[1], c.occupancy[2], c.occupancy[3], c.occupancy[4], c.occupancy[5],
                   c.occupancy[6], c.occupancy[7]);
        end
      end

      // Duration of a read with the handshake idle and no reset nearby
      if (!zero_ok && start >= last_core_read_end + 12 && start >= last_fabric_reset + 16 &&
          start >= last_flag_edge + 16) begin
        int wait_cycles;
        wait_cycles = int'(f - start);
        isolated_reads++;
        if (wait_cycles < read_wait_min) read_wait_min = wait_cycles;
        if (wait_cycles > read_wait_max) read_wait_max = wait_cycles;
      end
      last_core_read_end = f;
      read_cut = 1'b0;
    endfunction

  endclass

endpackage

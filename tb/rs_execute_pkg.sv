`timescale 1ns/100fs

// Execution stack model for the cluster testbench: latencies, result buses and the bypass by tag.
package rs_execute_pkg;

  import rs_model_pkg::*;

  typedef struct {
    logic [8:0]  tag;
    logic [63:0] value;
    logic [63:0] ready;
    logic        forced;
    logic        split;
  } pending_t;

  class rs_execute;

    pending_t    queue [$];

    // BYPASS STORE BY TAG
    logic        store_valid [512];
    logic [63:0] store_value [512];
    logic [63:0] store_first [512];
    logic [63:0] store_last [512];  // all ones until the result has been on a port
    logic        result_sent [512];

    // DIRECTED RESULT CYCLES
    logic [63:0] forced_cycle [512];
    logic        forced_valid [512];
    logic        split_valid [512];

    // KNOBS
    int          multi_min;
    int          multi_max;
    int          p_delay;           // chance that a result waits extra cycles, percent
    int          delay_max;

    // STATISTICS
    int          errors;
    longint      issued;
    longint      bypassed;
    longint      results;

    function new();
      multi_min = 2;
      multi_max = 6;
      p_delay = 20;
      delay_max = 4;
      errors = 0;
      issued = 0;
      bypassed = 0;
      results = 0;
      reset();
    endfunction

    function void reset();
      queue.delete();
      for (int i = 0; i < 512; i++) begin
        store_valid[i] = 1'b0;
        store_value[i] = 64'd0;
        store_first[i] = 64'd0;
        store_last[i] = '1;
        result_sent[i] = 1'b0;
        forced_valid[i] = 1'b0;
        forced_cycle[i] = 64'd0;
        split_valid[i] = 1'b0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH execution: %s", message);
    endfunction

    // Result of an operation: a function of the opcode and both operand values
    static function logic [63:0] compute(logic [7:0] opcode, logic [63:0] a, logic [63:0] b);
      logic [63:0] sum;
      logic [5:0]  amount;
      sum = a + b;
      amount = opcode[5:0];
      return ((sum << amount) | (sum >> (7'd64 - {1'b0, amount}))) ^ {8{opcode}} ^ (a & ~b);
    endfunction

    function void force_result(logic [8:0] tag, logic [63:0] cycle);
      forced_valid[tag] = 1'b1;
      forced_cycle[tag] = cycle;
    endfunction

    function void split_result(logic [8:0] tag);
      split_valid[tag] = 1'b1;
    endfunction

    function logic [63:0] bypass(logic [8:0] tag, logic [63:0] cycle, int port);
      bypassed++;
      if (!store_valid[tag] || cycle < store_first[tag] || cycle > store_last[tag]) begin
        fail($sformatf("port %0d in cycle %0d takes tag %0d by bypass outside execution's window", port, cycle, tag));
        return 64'd0;
      end
      return store_value[tag];
    endfunction

    // Operations on the issue ports in one cycle
    function void observe_issue(logic [63:0] cycle, issue_t ports [TILES]);
      for (int t = 0; t < TILES; t++) begin
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] value;
        pending_t    item;
        int          latency;
        if (!ports[t].valid) continue;
        issued++;
        a = ports[t].src1_bypass ? bypass(ports[t].src1_tag, cycle, t) : ports[t].src1_value;
        b = ports[t].src2_bypass ? bypass(ports[t].src2_tag, cycle, t) : ports[t].src2_value;
        if (ports[t].opcode[6]) continue;
        value = compute(ports[t].opcode, a, b);
        latency = ports[t].opcode[7] ? $urandom_range(multi_max, multi_min) : 1;
        item.tag = ports[t].dst;
        item.value = value;
        item.ready = cycle + 64'(latency);
        if ($urandom_range(99) < p_delay) item.ready += 64'($urandom_range(delay_max, 1));
        item.forced = forced_valid[ports[t].dst];
        item.split = split_valid[ports[t].dst] && ports[t].opcode[7];
        if (item.forced) begin
          if (forced_cycle[item.tag] < cycle + 64'(latency)) begin
            fail($sformatf("directed result for tag %0d due in cycle %0d, before its latency allows", item.tag, forced_cycle[item.tag]));
          end
          item.ready = forced_cycle[item.tag];
          forced_valid[item.tag] = 1'b0;
        end
        split_valid[item.tag] = 1'b0;
        if (store_valid[item.tag] && !result_sent[item.tag]) begin
          fail($sformatf("tag %0d issued again while its earlier result is still owed", item.tag));
        end
        store_valid[item.tag] = 1'b1;
        store_value[item.tag] = value;
        store_first[item.tag] = ports[t].opcode[7] ? item.ready : cycle + 1;
        store_last[item.tag] = '1;
        result_sent[item.tag] = 1'b0;
        queue.push_back(item);
      end
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    // Result buses of one cycle
    function void drive_results(logic [63:0] cycle, output result_t buses [BUSES]);
      int chosen [$];
      int bus_order [$];
      int used;
      for (int b = 0; b < BUSES; b++) begin
        buses[b].valid = 1'b0;
        buses[b].tag = 9'($urandom);
        buses[b].value = random64();
        bus_order.push_back(b);
      end
      bus_order.shuffle();

      // Directed results take their cycle first, then the oldest ready ones
      used = 0;
      for (int i = 0; i < queue.size(); i++) begin
        if (queue[i].forced && queue[i].ready == cycle) begin
          chosen.push_back(i);
          used += queue[i].split ? 2 : 1;
        end
      end
      for (int i = 0; i < queue.size() && used < BUSES; i++) begin
        if (!queue[i].forced && queue[i].ready <= cycle) begin
          if (queue[i].split && used + 2 > BUSES) continue;
          chosen.push_back(i);
          used += queue[i].split ? 2 : 1;
        end
      end
      if (used > BUSES) fail($sformatf("more directed results than buses in cycle %0d", cycle));

      foreach (chosen[n]) begin
        pending_t item;
        int       b;
        item = queue[chosen[n]];
        if (bus_order.size() == 0) break;
        b = bus_order.pop_front();
        buses[b].valid = 1'b1;
        buses[b].tag = item.tag;
        buses[b].value = item.value;
        if (item.split && bus_order.size() > 0) begin
          logic [63:0] part;
          int          other;
          // Two buses with one tag: the consumer takes the OR of both values
          part = random64();
          other = bus_order.pop_front();
          buses[b].value = item.value & part;
          buses[other].valid = 1'b1;
          buses[other].tag = item.tag;
          buses[other].value = item.value & ~part | (part & random64() & item.value);
        end
        store_last[item.tag] = cycle + 1;
        result_sent[item.tag] = 1'b1;
        results++;
      end
      chosen.sort();
      for (int n = chosen.size() - 1; n >= 0; n--) queue.delete(chosen[n]);
    endfunction

    function int outstanding();
      return queue.size();
    endfunction

  endclass

endpackage

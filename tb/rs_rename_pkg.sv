`timescale 1ns/100fs

// Rename model for the cluster testbench: per-tile credits, tag allocation and operand folding.
package rs_rename_pkg;

  import rs_model_pkg::*;

  typedef enum int {
    TAG_FREE    = 0,
    TAG_PENDING = 1,
    TAG_DONE    = 2
  } tag_state_t;

  // Operation waiting in a per-tile queue or for an exact dispatch cycle
  typedef struct {
    lane_t       op;
    logic        fold1;             // fill src1 ready and value from the tag at dispatch
    logic        fold2;
    logic [63:0] order_number;
    logic [63:0] cycle;             // exact dispatch cycle for directed operations
    int          lane;              // lane for directed operations, -1 for any
    logic        ignore_credit;
  } queued_t;

  class rs_rename;

    // CREDITS
    int          credit [TILES];

    // TAGS
    tag_state_t  tag_state [512];
    logic [63:0] tag_value [512];
    logic [63:0] tag_cycle [512];
    int          free_tags [$];
    int          done_tags [$];
    int          recent [$];

    // TRAFFIC KNOBS
    logic        enabled;
    int          width;             // operations offered per cycle, at most
    int          p_issue;           // chance of each offered slot, percent
    int          p_dep;             // chance that a source depends on a recent producer
    int          p_multi;
    int          p_nodest;
    int          p_live_imm;        // chance that a ready source carries a live tag
    logic [7:0]  tile_mask;
    logic        prefer_credit;     // fill the tiles with the most credits first
    int          hold_done;         // cycles a finished tag stays allocated

    // QUEUED AND DIRECTED OPERATIONS
    queued_t     tile_queue [TILES][$];
    queued_t     directed [$];
    logic [63:0] next_order;

    // STATISTICS
    longint      dispatched;
    int          errors;

    function new();
      enabled = 1'b0;
      width = 6;
      p_issue = 100;
      p_dep = 50;
      p_multi = 20;
      p_nodest = 10;
      p_live_imm = 20;
      tile_mask = 8'hFF;
      prefer_credit = 1'b0;
      hold_done = 16;
      dispatched = 0;
      errors = 0;
      next_order = 0;
      reset();
    endfunction

    function void reset();
      free_tags.delete();
      done_tags.delete();
      recent.delete();
      for (int i = 0; i < 512; i++) begin
        tag_state[i] = TAG_FREE;
        tag_value[i] = 64'd0;
        tag_cycle[i] = 64'd0;
        free_tags.push_back(i);
      end
      free_tags.shuffle();
      for (int t = 0; t < TILES; t++) begin
        credit[t] = 0;
        tile_queue[t].delete();
      end
      directed.delete();
    endfunction

    function logic chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    function int alloc_tag();
      int tag;
      if (free_tags.size() == 0) return -1;
      tag = free_tags.pop_front();
      tag_state[tag] = TAG_PENDING;
      return tag;
    endfunction

    function int free_count();
      return free_tags.size();
    endfunction

    function int pending_count();
      int count;
      count = 0;
      for (int i = 0; i < 512; i++) if (tag_state[i] == TAG_PENDING) count++;
      return count;
    endfunction

    function int live_tag();
      int candidates [$];
      foreach (recent[i]) if (tag_state[recent[i]] == TAG_PENDING) candidates.push_back(recent[i]);
      if (candidates.size() == 0) return -1;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // RESULTS SEEN ON THE PORTS
    function void observe_results(logic [63:0] cycle, result_t results [BUSES]);
      for (int b = 0; b < BUSES; b++) begin
        int tag;
        if (!results[b].valid) continue;
        tag = int'(results[b].tag);
        if (tag_state[tag] == TAG_DONE && tag_cycle[tag] == cycle) begin
          tag_value[tag] = tag_value[tag] | results[b].value;
        end else if (tag_state[tag] == TAG_PENDING) begin
          tag_state[tag] = TAG_DONE;
          tag_value[tag] = results[b].value;
          tag_cycle[tag] = cycle;
          done_tags.push_back(tag);
        end else begin
          errors++;
          $display("MISMATCH rename: result for tag %0d that has no producer in flight, cycle %0d", tag, cycle);
        end
      end
    endfunction

    function void observe_credit(logic [TILES-1:0] disp_credit);
      for (int t = 0; t < TILES; t++) if (disp_credit[t]) credit[t]++;
    endfunction

    // Results up to two cycles back are folded into a dispatched operand
    function void fold(logic [63:0] cycle, logic [8:0] tag, output logic ready, output logic [63:0] value);
      if (tag_state[tag] == TAG_DONE && tag_cycle[tag] + 2 <= cycle) begin
        ready = 1'b1;
        value = tag_value[tag];
      end else begin
        ready = 1'b0;
        value = random64();
      end
    endfunction

    function void release_tags(logic [63:0] cycle);
      while (done_tags.size() > 0) begin
        int tag;
        tag = done_tags[0];
        if (tag_state[tag] != TAG_DONE) begin
          void'(done_tags.pop_front());
          continue;
        end
        if (tag_cycle[tag] + 64'(hold_done) > cycle) break;
        void'(done_tags.pop_front());
        tag_state[tag] = TAG_FREE;
        free_tags.push_back(tag);
      end
    endfunction

    // Lane with its valid bit low and every other field random
    function lane_t idle_lane();
      lane_t op;
      op.valid = 1'b0;
      op.tile = 3'($urandom);
      op.opcode = 8'($urandom);
      op.dst = 9'($urandom);
      op.src1_tag = 9'($urandom);
      op.src1_ready = 1'($urandom);
      op.src1_value = random64();
      op.src2_tag = 9'($urandom);
      op.src2_ready = 1'($urandom);
      op.src2_value = random64();
      return op;
    endfunction

    // RANDOM OPERATION
    function void random_source(logic [63:0] cycle, output logic [8:0] tag, output logic ready,
                                output logic [63:0] value, output logic folded);
      int producer;
      folded = 1'b0;
      producer = recent.size() > 0 ? recent[$urandom_range(recent.size() - 1)] : -1;
      if (producer >= 0 && tag_state[producer] != TAG_FREE && chance(p_dep)) begin
        tag = 9'(producer);
        folded = 1'b1;
        fold(cycle, tag, ready, value);
      end else begin
        int live;
        ready = 1'b1;
        value = random64();
        live = live_tag();
        tag = (live >= 0 && chance(p_live_imm)) ? 9'(live) : 9'($urandom);
      end
    endfunction

    function lane_t random_op(logic [63:0] cycle, int tile);
      lane_t op;
      logic  folded;
      op.valid = 1'b1;
      op.tile = 3'(tile);
      op.opcode = 8'($urandom);
      op.opcode[7] = chance(p_multi);
      op.opcode[6] = chance(p_nodest);
      random_source(cycle, op.src1_tag, op.src1_ready, op.src1_value, folded);
      random_source(cycle, op.src2_tag, op.src2_ready, op.src2_value, folded);
      if (!op.opcode[6]) begin
        int tag;
        tag = alloc_tag();
        if (tag < 0) op.opcode[6] = 1'b1;
        else op.dst = 9'(tag);
      end
      if (op.opcode[6]) begin
        int live;
        live = live_tag();
        op.dst = (live >= 0 && chance(50)) ? 9'(live) : 9'($urandom);
      end
      return op;
    endfunction

    function void note_dispatch(lane_t op);
      dispatched++;
      if (!op.opcode[6] && tag_state[op.dst] == TAG_PENDING) begin
        recent.push_back(int'(op.dst));
        if (recent.size() > 48) void'(recent.pop_front());
      end
    endfunction

    // QUEUES FOR PLANNED OPERATIONS
    function void enqueue(lane_t op, logic fold1, logic fold2);
      queued_t item;
      item.op = op;
      item.fold1 = fold1;
      item.fold2 = fold2;
      item.order_number = next_order;
      item.cycle = 0;
      item.lane = -1;
      item.ignore_credit = 1'b0;
      next_order++;
      tile_queue[op.tile].push_back(item);
    endfunction

    function void enqueue_directed(lane_t op, logic fold1, logic fold2, logic [63:0] cycle, int lane,
                                   logic ignore_credit);
      queued_t item;
      item.op = op;
      item.fold1 = fold1;
      item.fold2 = fold2;
      item.order_number = next_order;
      item.cycle = cycle;
      item.lane = lane;
      item.ignore_credit = ignore_credit;
      next_order++;
      directed.push_back(item);
    endfunction

    function int queued_count();
      int count;
      count = directed.size();
      for (int t = 0; t < TILES; t++) count += tile_queue[t].size();
      return count;
    endfunction

    function lane_t finish(queued_t item, logic [63:0] cycle);
      lane_t op;
      op = item.op;
      if (item.fold1) fold(cycle, op.src1_tag, op.src1_ready, op.src1_value);
      if (item.fold2) fold(cycle, op.src2_tag, op.src2_ready, op.src2_value);
      return op;
    endfunction

    // DISPATCH OF ONE CYCLE
    function void generate_cycle(logic [63:0] cycle, output lane_t lanes [LANES]);
      logic [TILES-1:0] used;
      logic [LANES-1:0] lane_used;
      int               order [$];
      int               free_lanes [$];

      release_tags(cycle);
      used = '0;
      lane_used = '0;
      for (int i = 0; i < LANES; i++) lanes[i] = idle_lane();

      // Directed operations due in this cycle, on their own lanes
      for (int d = 0; d < directed.size(); d++) begin
        queued_t item;
        int      t;
        int      lane;
        item = directed[d];
        if (item.cycle != cycle) continue;
        t = int'(item.op.tile);
        lane = item.lane;
        if (lane < 0) begin
          for (int i = LANES - 1; i >= 0; i--) if (!lane_used[i]) lane = i;
        end
        if (lane < 0 || lane_used[lane]) begin
          errors++;
          $display("MISMATCH rename: no lane for a directed operation in cycle %0d", cycle);
          continue;
        end
        if (!item.ignore_credit && (used[t] || credit[t] == 0)) begin
          errors++;
          $display("MISMATCH rename: no credit for tile %0d for a directed operation in cycle %0d", t, cycle);
          continue;
        end
        lanes[lane] = finish(item, cycle);
        lane_used[lane] = 1'b1;
        if (!used[t] && credit[t] > 0) begin
          credit[t]--;
          note_dispatch(lanes[lane]);
        end
        used[t] = 1'b1;
      end
      for (int d = directed.size() - 1; d >= 0; d--) if (directed[d].cycle <= cycle) directed.delete(d);

      for (int i = 0; i < LANES; i++) if (!lane_used[i]) free_lanes.push_back(i);
      free_lanes.shuffle();

      // Queued operations, oldest first
      forever begin
        int          best;
        logic [63:0] best_order;
        best = -1;
        best_order = '1;
        if (free_lanes.size() == 0) break;
        for (int t = 0; t < TILES; t++) begin
          if (used[t] || credit[t] == 0 || tile_queue[t].size() == 0) continue;
          if (tile_queue[t][0].order_number < best_order) begin
            best_order = tile_queue[t][0].order_number;
            best = t;
          end
        end
        if (best < 0) break;
        begin
          int lane;
          lane = free_lanes.pop_front();
          lanes[lane] = finish(tile_queue[best].pop_front(), cycle);
          credit[best]--;
          used[best] = 1'b1;
          note_dispatch(lanes[lane]);
        end
      end

      // Random traffic
      if (!enabled) return;
      for (int t = 0; t < TILES; t++) if (!used[t] && credit[t] > 0 && tile_mask[t]) order.push_back(t);
      order.shuffle();
      if (prefer_credit) order.rsort with (credit[item]);
      for (int n = 0; n < width && order.size() > 0 && free_lanes.size() > 0; n++) begin
        int t;
        int lane;
        if (!chance(p_issue)) continue;
        t = order.pop_front();
        lane = free_lanes.pop_front();
        lanes[lane] = random_op(cycle, t);
        credit[t]--;
        used[t] = 1'b1;
        note_dispatch(lanes[lane]);
      end
    endfunction

  endclass

endpackage

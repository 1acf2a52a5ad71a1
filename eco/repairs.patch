--- a/rtl/omu_port_slice.sv
+++ b/rtl/omu_port_slice.sv
@@ -53,6 +53,8 @@
   logic [7:0]  granted;
   logic [15:0] dequeued;
   logic [15:0] incoming_match;
+  logic [15:0] tile_match [8];        // incoming_match for a record of each tile
+  logic [7:0]  tile_follow;           // follower flag of an arriving record, by its tile
   logic [15:0] incoming_older;
   logic [1:0]  write_entry;
   logic [1:0]  valid_next;
@@ -103,6 +105,20 @@
 
   assign incoming_older = incoming_match & ~dequeued;
 
+  // The follower flag of an arriving record is worked out for each tile from
+  // the broadcast alone and chosen by the record's tile at the end, so that
+  // the count of marked positions stays off the paths from the hit inputs.
+  always_comb begin
+    for (int t = 0; t < 8; t++) begin
+      for (int p = 0; p < 16; p++) begin
+        tile_match[t][p] = (p / 2 != PORT)
+                         && bus_entry_valid[p]
+                         && (bus_entry_tile[3*p +: 3] == 3'(t));
+      end
+      tile_follow[t] = follow_after(tile_match[t], grant_first, grant_second, bus_head_pointer);
+    end
+  end
+
   // ENTRY STATE
   assign write_entry[0] = accept & ~write_pointer_q;
   assign write_entry[1] = accept & write_pointer_q;
@@ -115,10 +131,10 @@
       valid_next[e] = (valid_q[e] & ~(pop & (read_pointer_q == e[0]))) | write_entry[e];
       if (write_entry[e]) begin
         clear_next[e] = clear_after(incoming_match, granted, bus_head_pointer);
-        follow_next[e] = follow_after(incoming_match, granted, bus_head_pointer);
+        follow_next[e] = tile_follow[incoming_tile];
       end else begin
         clear_next[e] = clear_after(older_q[e], granted, bus_head_pointer);
-        follow_next[e] = follow_after(older_q[e], granted, bus_head_pointer);
+        follow_next[e] = follow_after(older_q[e], grant_first, grant_second, bus_head_pointer);
       end
     end
   end
@@ -202,19 +218,32 @@
 
   // A head whose only older record is the head of one other port may go in
   // the same cycle as that head, on the second lane. That head has no older
-  // record itself, so it requests. Masks spread over several ports never
-  // follow, which keeps the grants at the last two gates as above.
-  function automatic logic follow_after(input logic [15:0] mask, input logic [7:0] grant, input logic [7:0] pointer);
-    logic head_bit;
-    logic other_bit;
-    logic alone;
-    follow_after = 1'b0;
+  // record itself, so it requests. The mask follows when exactly one position
+  // stays marked after this cycle and that position is then a head. A marked
+  // second entry stays behind its own head unless that port is granted, as
+  // the head can be bound for another tile. Each tile grants at most one first
+  // and one second lane, so the departures are counted with two OR trees of
+  // the grants rather than a sum.
+  function automatic logic follow_after(input logic [15:0] mask, input logic [7:0] first, input logic [7:0] second, input logic [7:0] pointer);
+    logic [7:0] head;
+    logic [7:0] behind;
+    logic [4:0] marked;
+    logic       first_left;
+    logic       second_left;
+    logic       stranded;
     for (int j = 0; j < 8; j++) begin
-      head_bit = pointer[j] ? mask[2*j+1] : mask[2*j];
-      other_bit = pointer[j] ? mask[2*j] : mask[2*j+1];
-      alone = (mask & ~(16'b11 << (2*j))) == 16'd0;
-      follow_after = follow_after | (alone & (grant[j] ? other_bit : (head_bit & ~other_bit)));
+      head[j] = pointer[j] ? mask[2*j+1] : mask[2*j];
+      behind[j] = pointer[j] ? mask[2*j] : mask[2*j+1];
     end
+    marked = 5'($countones(mask));
+    first_left = |(head & first);
+    second_left = |(head & second);
+    stranded = |(behind & ~head & ~(first | second));
+    case ({first_left, second_left})
+      2'b00:   follow_after = ~stranded & (marked == 5'd1);
+      2'b11:   follow_after = ~stranded & (marked == 5'd3);
+      default: follow_after = ~stranded & (marked == 5'd2);
+    endcase
   endfunction
 
 endmodule
--- a/rtl/omu_ray_table.sv
+++ b/rtl/omu_ray_table.sv
@@ -85,6 +85,8 @@
   logic [RAYS_PER_TILE-1:0]   committable;
   logic [RAYS_PER_TILE-1:0]   commit_ready;
   logic [RAYS_PER_TILE-1:0]   commit_select;
+  logic [RAYS_PER_TILE-1:0]   commit_after_q;   // slots above the last one committed
+  logic [RAYS_PER_TILE-1:0]   commit_later;
   logic [ATTEN_BITS-1:0]      ray_attenuation [RAYS_PER_TILE];
 
   for (genvar entry = 0; entry < RAYS_PER_TILE; entry++) begin : g_entry
@@ -215,16 +217,32 @@
 
   // COMMIT
   // A ray found ready to commit stays ready until it commits, so the search is
-  // registered and the pick works from flops.
+  // registered and the pick works from flops. The pick starts above the slot
+  // last committed and wraps to slot 0, so a ready ray waits for at most one
+  // commit of every other slot.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       commit_ready <= '0;
+      commit_after_q <= '0;
     end else begin
       commit_ready <= committable & ~commit_select;
+      if (result_valid) begin
+        commit_after_q <= ~(commit_select - RAYS_PER_TILE'(1)) & ~commit_select;
+      end
     end
   end
 
-  assign commit_select = result_ready ? (commit_ready & (~commit_ready + RAYS_PER_TILE'(1))) : '0;
+  assign commit_later = commit_ready & commit_after_q;
+
+  always_comb begin
+    if (!result_ready) begin
+      commit_select = '0;
+    end else if (|commit_later) begin
+      commit_select = commit_later & (~commit_later + RAYS_PER_TILE'(1));
+    end else begin
+      commit_select = commit_ready & (~commit_ready + RAYS_PER_TILE'(1));
+    end
+  end
 
   // RESULT RECORD
   logic                  chosen_generation;
--- a/rtl/omu_reset_tree.sv
+++ b/rtl/omu_reset_tree.sv
@@ -2,7 +2,7 @@
 module omu_reset_tree (
   input  logic       clk,
   input  logic       rst_n,            // reset pin, asynchronous assertion
-  output logic       core_running,     // synchroniser output, falls with rst_n
+  output logic       core_running,     // falls with rst_n, rises with the leaves
   output logic [7:0] tile_rst_n,
   output logic [7:0] south_rst_n,      // port slice and lane selector of each column
   output logic [7:0] north_rst_n,      // merge stage of each column
@@ -24,6 +24,8 @@
   logic [7:0] south_q;
   logic [7:0] north_q;
   logic [2:0] centre_q;
+  logic [2:0] released_q;             // synchroniser output one to three edges ago
+  logic       running_q;
 
   omu_reset_sync u_sync (
     .clk         (clk),
@@ -63,7 +65,17 @@
     centre_q <= {3{centre_c_q}};
   end
 
-  assign core_running = synchronised;
+  // RUNNING FLAG
+  // The ports open once the synchroniser output has been high at four edges
+  // in a row, with the leaves, so that a short pulse on rst_n, which reaches
+  // the leaves four edges late, keeps them closed until its reset has taken
+  // effect. The synchroniser output still closes them at once.
+  always_ff @(posedge clk) begin
+    released_q <= {released_q[1:0], synchronised};
+    running_q <= synchronised & (&released_q);
+  end
+
+  assign core_running = synchronised & running_q;
   assign tile_rst_n = tile_q;
   assign south_rst_n = south_q;
   assign north_rst_n = north_q;
--- a/tb/omu_ref.sv
+++ b/tb/omu_ref.sv
@@ -321,6 +321,7 @@
     bit          cancel_seen;
     bit          end_accepted;
     int          open_cycle;
+    int          end_cycle = -1;
     int          expect_outcome = -1;
     int          expect_attenuation = -1;
     bit          expect_no_calls;
@@ -554,6 +555,7 @@
       if (record.end_marker) begin
         phase[tile][slot] = SLOT_ENDED;
         ray[tile][slot].end_accepted = 1;
+        ray[tile][slot].end_cycle = cycle;
       end else begin
         hits_accepted++;
         ray[tile][slot].add_hit(record, hit_state(record, base));
--- a/tb/omu_tb.sv
+++ b/tb/omu_tb.sv
@@ -707,6 +707,10 @@
   bit               in_core_reset = 1'b0;
   int               reset_fall_cycle = -100;
   int               reset_rise_cycle = -100;
+  int               clk_edges = 0;
+  int               reset_fall_edge = -100;   // clk edges seen when rst_n fell
+  int               reset_rise_edge = -100;   // and when it rose
+  bit               ready_late_reported = 1'b0;
   bit               waiting_ready_rise = 1'b0;
   int               ready_rise_latency[$];
   bit               ready_check_on = 1'b0;
@@ -723,9 +727,32 @@
   bit               pinned_check = 1'b0;
   int               pinned_misses = 0;
   int               first_ready_cycle = -1;
+  int               rate_ports[$];
+  bit               rate_check = 1'b0;
+  int               rate_records = 0;
+  int               rate_cycles = 0;
+  int               rate_uneven = 0;
+  int               watch_tile = -1;
+  int               watch_slot = -1;
+  int               watch_overtakes = 0;
   int               last_take_cycle[PORTS];
   bit               x_check_on = 1'b0;
 
+  localparam int READY_RISE_EDGES = 7;
+
+  // A result of the watched tile whose ray ended after the watched ray
+  // overtakes it.
+  function automatic void note_overtake(result_t result);
+    int tile = int'(result.ray[8:6]);
+    int slot = int'(result.ray[5:0]);
+    if (tile != watch_tile || slot == watch_slot || slot >= RAYS_PER_TILE)
+      return;
+    if (sb.phase[watch_tile][watch_slot] != SLOT_ENDED || sb.ray[tile][slot] == null || sb.phase[tile][slot] != SLOT_ENDED)
+      return;
+    if (sb.ray[tile][slot].end_cycle > sb.ray[watch_tile][watch_slot].end_cycle)
+      watch_overtakes++;
+  endfunction
+
   function automatic void snapshot_registered();
     ready_at_negedge = hit_ready;
     rsp_ready_at_negedge = fill_rsp_ready;
@@ -735,18 +762,43 @@
     valid_before_ready = {fill_req_valid, call_valid, res_valid};
   endfunction
 
+  // The cycle in which rst_n falls is free. Transfers on the edge that ends it
+  // belong to the reset and are discarded.
+  function automatic bit reset_cycle();
+    return !rst_n || clk_edges == reset_fall_edge;
+  endfunction
+
   function automatic void check_reset_outputs();
     if (!rst_n && cycle > reset_fall_cycle) begin
       if (hit_ready != 0 || fill_rsp_ready !== 1'b0 || res_valid != 0 || call_valid != 0 || fill_req_valid !== 1'b0)
         report_error($sformatf("core reset since cycle %0d: hit_ready %b fill_rsp_ready %b res_valid %b call_valid %b fill_req_valid %b",
                                reset_fall_cycle, hit_ready, fill_rsp_ready, res_valid, call_valid, fill_req_valid));
     end
-    if (rst_n && waiting_ready_rise && hit_ready != 0) begin
+
+    // after rst_n rises the unit stays quiet until hit_ready rises on every
+    // port at the seventh edge, however short the reset was
+    if (rst_n && waiting_ready_rise && cycle > reset_fall_cycle && clk_edges > reset_fall_edge) begin
+      if (hit_ready == 0 && (fill_rsp_ready !== 1'b0 || res_valid != 0 || call_valid != 0 || fill_req_valid !== 1'b0))
+        report_error($sformatf("%0d edges after rst_n rose, before hit_ready: fill_rsp_ready %b res_valid %b call_valid %b fill_req_valid %b",
+                               clk_edges - reset_rise_edge, fill_rsp_ready, res_valid, call_valid, fill_req_valid));
+      if (hit_ready != 0 && (res_valid != 0 || call_valid != 0 || fill_req_valid !== 1'b0))
+        report_error($sformatf("a valid output was high as hit_ready rose after the core reset: res_valid %b call_valid %b fill_req_valid %b",
+                               res_valid, call_valid, fill_req_valid));
+      if (hit_ready == 0 && clk_edges - reset_rise_edge >= READY_RISE_EDGES && !ready_late_reported) begin
+        report_error($sformatf("hit_ready still low %0d edges after rst_n rose, it must rise at edge %0d",
+                               clk_edges - reset_rise_edge, READY_RISE_EDGES));
+        ready_late_reported = 1'b1;
+      end
+    end
+    if (rst_n && waiting_ready_rise && hit_ready != 0 && cycle > reset_fall_cycle && clk_edges > reset_fall_edge) begin
       waiting_ready_rise = 1'b0;
       ready_rise_latency.push_back(cycle - reset_rise_cycle);
       first_ready_cycle = cycle;
       if (hit_ready != '1)
         report_error($sformatf("hit_ready rose to %b after the core reset, not on every port together", hit_ready));
+      if (clk_edges - reset_rise_edge != READY_RISE_EDGES)
+        report_error($sformatf("hit_ready rose at edge %0d after rst_n rose, expected edge %0d", clk_edges - reset_rise_edge,
+                               READY_RISE_EDGES));
     end
     if (rst_n && !waiting_ready_rise && ready_check_on && fill_rsp_ready !== 1'b1)
       report_error("fill_rsp_ready low outside the core reset");
@@ -770,7 +822,7 @@
         report_error($sformatf("a valid output followed its ready input: %b before, %b after", valid_before_ready,
                                {fill_req_valid, call_valid, res_valid}));
     end
-    if (output_check_on && rst_n) begin
+    if (output_check_on && !reset_cycle()) begin
       for (int lane = 0; lane < 2; lane++) begin
         if (res_waiting[lane] && (!res_valid[lane] || res_data[RES_BITS*lane +: RES_BITS] != res_held[lane]))
           report_error($sformatf("result lane %0d dropped or changed its record while res_ready was low", lane));
@@ -804,7 +856,7 @@
     check_known();
     check_reset_outputs();
     check_stability();
-    if (rst_n && output_check_on)
+    if (!reset_cycle() && output_check_on)
       check_result_against_calls();
 
     // hit ports
@@ -817,7 +869,7 @@
         accept_cycle[port_current[p].ticket] = cycle;
         if (!record.end_marker && pending_hits[record.tile][record.slot] > 0)
           pending_hits[record.tile][record.slot]--;
-        if (in_core_reset)
+        if (in_core_reset || clk_edges == reset_fall_edge)
           continue;
         hit_accepts_this_cycle[p] = 1;
         last_take_cycle[p] = cycle;
@@ -832,6 +884,15 @@
         sb.accept(record, cycle);
       end
     end
+    if (rate_check) begin
+      int taken = 0;
+      foreach (rate_ports[i])
+        taken += hit_accepts_this_cycle[rate_ports[i]];
+      rate_records += taken;
+      rate_cycles++;
+      if (taken != 2)
+        rate_uneven++;
+    end
     if (pinned_check) begin
       int taken = 0;
       foreach (pinned_ports[i])
@@ -846,8 +907,9 @@
     for (int lane = 0; lane < 2; lane++) begin
       res_waiting[lane] = res_valid[lane] && !res_ready[lane];
       res_held[lane] = res_data[RES_BITS*lane +: RES_BITS];
-      if (res_valid[lane] && res_ready[lane] && rst_n) begin
+      if (res_valid[lane] && res_ready[lane] && !reset_cycle()) begin
         result_t result = res_data[RES_BITS*lane +: RES_BITS];
+        note_overtake(result);
         sb.take_result(result, lane);
         if (result.ray[5:0] < RAYS_PER_TILE)
           slot_in_use[result.ray[8:6]][result.ray[5:0]] = 1'b0;
@@ -856,7 +918,7 @@
     for (int lane = 0; lane < 2; lane++) begin
       call_waiting[lane] = call_valid[lane] && !call_ready[lane];
       call_held[lane] = call_data[CALL_BITS*lane +: CALL_BITS];
-      if (call_valid[lane] && call_ready[lane] && rst_n)
+      if (call_valid[lane] && call_ready[lane] && !reset_cycle())
         sb.take_call(call_data[CALL_BITS*lane +: CALL_BITS], lane);
     end
     note_call_transfers();
@@ -865,9 +927,9 @@
     fill_req_waiting = fill_req_valid && !fill_req_ready;
     fill_req_addr_held = fill_req_addr;
     fill_req_tag_held = fill_req_tag;
-    if (fill_req_valid && fill_req_ready && rst_n)
+    if (fill_req_valid && fill_req_ready && !reset_cycle())
       take_fill_request(fill_req_addr, fill_req_tag);
-    if (fill_rsp_valid && fill_rsp_ready && rst_n) begin
+    if (fill_rsp_valid && fill_rsp_ready && !reset_cycle()) begin
       if (window_open)
         window_beats++;
       take_fill_beat();
@@ -886,7 +948,6 @@
   // CALL TRANSFER HISTORY
   // Transfers are kept by the number of the clk edge that takes them, so that
   // a register access can be compared with the edges inside its access phase.
-  int clk_edges = 0;
   int call_total = 0;
   int call_history[$];          // transfers on edges up to the index
   int lane_transfers[2] = '{0, 0};
@@ -1146,6 +1207,7 @@
     reset_edge_seen = 1'b1;
     in_core_reset = 1'b1;
     reset_fall_cycle = cycle;
+    reset_fall_edge = clk_edges;
     // the L1 shares the core reset
     foreach (fills[i])
       prereset_fills.push_back(fills[i]);
@@ -1156,12 +1218,18 @@
 
   task automatic core_reset_release();
     @(negedge clk);
+    core_reset_end();
+  endtask
+
+  function automatic void core_reset_end();
     rst_n = 1'b1;
     reset_edge_seen = 1'b1;
     reset_rise_cycle = cycle;
+    reset_rise_edge = clk_edges;
+    ready_late_reported = 1'b0;
     waiting_ready_rise = 1'b1;
     in_core_reset = 1'b0;
-  endtask
+  endfunction
 
   // The scoreboard forgets the unit's state once the reset has taken effect.
   task automatic core_reset_clear();
@@ -1465,6 +1533,63 @@
     check_counters("hotspot");
   endtask
 
+  // ODD PORT SETS
+  // Three, five or seven ports offer a record for one tile in every cycle, on
+  // a buffered block. Once the port buffers are full the tile must take two a
+  // cycle, in acceptance order.
+  localparam int RATE_SETTLE = 24;
+  localparam int RATE_WINDOW = 300;
+
+  task automatic odd_port_rate(int tile, int ports[$], int format);
+    string what = $sformatf("odd_ports, tile %0d from ports", tile);
+    int block = find_block(format, 260 + 11 * tile);
+    real rate;
+    foreach (ports[i])
+      what = $sformatf("%s %0d", what, ports[i]);
+    warm_block(tile, RAYS_PER_TILE - 1, block);
+    stream_fixed_blocks[tile].delete();
+    stream_fixed_blocks[tile].push_back(block);
+    for (int p = 0; p < PORTS; p++)
+      stream_port_tile[p] = -1;
+    foreach (ports[i])
+      stream_port_tile[ports[i]] = tile;
+    stream_new_blocks = 1'b0;
+    stream_slots = 24;
+    stream_begin(0);
+    wait_cycles(RATE_SETTLE);
+    rate_ports = ports;
+    rate_records = 0;
+    rate_cycles = 0;
+    rate_uneven = 0;
+    rate_check = 1'b1;
+    wait_cycles(RATE_WINDOW);
+    rate_check = 1'b0;
+    stream_end(1);
+    for (int p = 0; p < PORTS; p++)
+      stream_port_tile[p] = -1;
+    stream_slots = RAYS_PER_TILE;
+    rate = real'(rate_records) / real'(rate_cycles);
+    $display("INFO %s: %0.3f records a cycle over %0d cycles", what, rate, rate_cycles);
+    if (rate_records != 2 * rate_cycles)
+      report_error($sformatf("%s: %0d records in %0d cycles (%0.3f a cycle, %0d cycles without two), 2.000 needed",
+                             what, rate_records, rate_cycles, rate, rate_uneven));
+    wait_idle(2000, what);
+  endtask
+
+  // Each case is run from one call in a loop. Verilator copies a task into
+  // every call site, and a copy for each case made the bench slow to compile.
+  task automatic test_odd_ports();
+    int tiles[6] = '{0, 5, 3, 6, 2, 7};
+    int port_sets[6][$] = '{'{0, 1, 2}, '{2, 5, 7}, '{1, 3, 4, 6, 7}, '{0, 2, 3, 5, 6}, '{0, 1, 2, 3, 4, 5, 6},
+                            '{1, 2, 3, 4, 5, 6, 7}};
+    int formats[6] = '{0, 1, 0, 1, 0, 1};
+    for (int run = 0; run < 6; run++)
+      odd_port_rate(tiles[run], port_sets[run], formats[run]);
+    if (sb.outcome_count[1] + sb.outcome_count[2] != 0)
+      report_error("odd_ports: rays ended early");
+    check_counters("odd_ports");
+  endtask
+
   // RANDOM
   task automatic test_random();
     real rate;
@@ -1537,6 +1662,118 @@
     wait_idle(2000, what);
   endtask
 
+  // STARVED RESULT
+  // Slot 31 of one tile ends a ray while slots 0 to 15 of the same tile keep
+  // ending rays on one port, each slot reused as soon as its result is taken.
+  // Slot 31 must still get its result. A finished ray waits for at most one
+  // commit of every other slot of its tile, so at most 31 rays that ended after
+  // it may go first. The cycle bound is loose.
+  localparam int RESULT_OVERTAKE_MAX = 31;
+  localparam int RESULT_WAIT_MAX = 1000;
+
+  bit result_stream_on = 1'b0;
+  bit result_stream_running = 1'b0;
+
+  task automatic result_stream(int tile, int block, bit others);
+    logic generation;
+    int other_tile;
+    int slot;
+    result_stream_running = 1'b1;
+    while (result_stream_on && !finished) begin
+      @(posedge clk);
+      for (int s = 0; s < 16; s++)
+        if (port_queue[0].size() < 2 && !slot_in_use[tile][s] && sb.phase[tile][s] != SLOT_OPEN &&
+            sb.phase[tile][s] != SLOT_ENDED) begin
+          generation = next_generation(tile, s);
+          slot_in_use[tile][s] = 1'b1;
+          void'(queue_record(0, state_hit(tile, s, generation, block, STATE_TRANSLUCENT, 1 + s), 0));
+          request_close(tile, s, generation, 0, 0);
+        end
+
+      // rays of no hit or one hit on the other tiles, one port each
+      for (int p = 1; p < PORTS && others; p++) begin
+        other_tile = (tile + p) % TILES;
+        slot = free_slot(other_tile);
+        if (port_queue[p].size() >= 2 || slot < 0)
+          continue;
+        generation = next_generation(other_tile, slot);
+        slot_in_use[other_tile][slot] = 1'b1;
+        if (rng.chance(50))
+          void'(queue_record(p, state_hit(other_tile, slot, generation, block, STATE_TRANSLUCENT, 2), 0));
+        request_close(other_tile, slot, generation, p, 0);
+      end
+    end
+    result_stream_running = 1'b0;
+  endtask
+
+  task automatic starved_result(int tile, bit others, int res_percent);
+    string what = $sformatf("starved_result, tile %0d alone", tile);
+    int block = find_block(0, 230);
+    int start;
+    logic generation;
+    if (others)
+      what = $sformatf("starved_result, tile %0d among eight busy tiles", tile);
+
+    // the block buffered in every tile that takes part
+    for (int t = 0; t < TILES; t++)
+      if (t == tile || others) begin
+        generation = next_generation(t, 30);
+        void'(queue_record(t, state_hit(t, 30, generation, block, STATE_TRANSLUCENT, 1), 0));
+        request_close(t, 30, generation, t, 0);
+      end
+    wait_idle(1000, {what, ", warming"});
+
+    set_all_ready(0, 100, 0, 0, 0, 0);
+    for (int lane = 0; lane < 2; lane++)
+      res_policy[lane] = policy(1, res_percent, 0, 0, 0, 0);
+    result_stream_on = 1'b1;
+    fork
+      result_stream(tile, block, others);
+    join_none
+    wait_cycles(80);
+
+    // slot 31 ends its ray behind the stream
+    generation = next_generation(tile, 31);
+    sb.expect_ray(tile, 31, 0, 7, 1'b1, "ray behind a stream of lower slots");
+    void'(queue_record(0, state_hit(tile, 31, generation, block, STATE_TRANSLUCENT, 7), 0));
+    request_close(tile, 31, generation, 0, 0);
+    start = cycle;
+    while (!(sb.phase[tile][31] == SLOT_ENDED && sb.generation[tile][31] == generation) && cycle - start < 200)
+      @(posedge clk);
+    if (sb.phase[tile][31] != SLOT_ENDED || sb.generation[tile][31] != generation)
+      report_error($sformatf("%s: the end marker of slot 31 was not taken within 200 cycles", what));
+    watch_tile = tile;
+    watch_slot = 31;
+    watch_overtakes = 0;
+    start = cycle;
+    while (sb.phase[tile][31] == SLOT_ENDED && watch_overtakes <= RESULT_OVERTAKE_MAX && cycle - start < RESULT_WAIT_MAX &&
+           !finished)
+      @(posedge clk);
+    if (sb.phase[tile][31] == SLOT_ENDED)
+      report_error($sformatf("%s: ray %0d.31 still waits for its result %0d cycles after its end marker, while %0d rays of its tile that ended later had theirs (bounds %0d cycles, %0d rays)",
+                             what, tile, cycle - start, watch_overtakes, RESULT_WAIT_MAX, RESULT_OVERTAKE_MAX));
+    else
+      $display("INFO %s: result of slot 31 taken %0d cycles after its end marker, %0d later rays of its tile before it",
+               what, cycle - start, watch_overtakes);
+    watch_tile = -1;
+    watch_slot = -1;
+
+    result_stream_on = 1'b0;
+    wait (!result_stream_running);
+    set_all_ready(0, 100, 0, 0, 0, 0);
+    wait_idle(3000, what);
+  endtask
+
+  // cases in a loop, as in test_odd_ports
+  task automatic test_starved_result();
+    int tiles[3] = '{0, 5, 0};
+    bit others[3] = '{1'b1, 1'b1, 1'b0};
+    int res_percent[3] = '{100, 100, 10};
+    for (int run = 0; run < 3; run++)
+      starved_result(tiles[run], others[run], res_percent[run]);
+    check_counters("starved_result");
+  endtask
+
   // KILL
   // An opaque hit on a buffered block, then a same-ray hit on an unbuffered
   // block 5, 6 or 7 cycles later: the later hit must make no fill request.
@@ -2208,6 +2445,100 @@
         request_close(tile, slot, sb.generation[tile][slot], first_port + 3, 0);
   endtask
 
+  // SHORT CORE RESET
+  // rst_n low across two clk edges, across one, or for 300 ps between two
+  // edges, while records wait in the port buffers, results and calls are held
+  // at their ports and the L1 holds fills. Every port offers a record from the
+  // end of the pulse on.
+  task automatic short_reset_pulse(int edges);
+    string what = "short_reset, 300 ps";
+    int tickets[PORTS];
+    int slot = 4 + edges;
+    logic generation;
+    hit_t hit;
+    if (edges == 1)
+      what = "short_reset, 1 edge";
+    else if (edges > 1)
+      what = $sformatf("short_reset, %0d edges", edges);
+
+    // traffic in flight, then every output held and every fill held
+    set_threshold(16'd3000);
+    set_block_pools(6, 91 + 17 * edges);
+    l1_latency_min = 10;
+    l1_latency_max = 30;
+    l1_reorder = 1'b1;
+    set_all_ready(1, 60, 0, 0, 0, 0);
+    fork
+      random_traffic_background(100000, 40, 4);
+    join_none
+    wait_cycles(80);
+    foreach (l1_hold[t])
+      l1_hold[t] = 1'b1;
+    for (int lane = 0; lane < 2; lane++) begin
+      res_policy[lane] = policy(1, 0, 0, 0, 0, 0);
+      call_policy[lane] = policy(1, 0, 0, 0, 0, 0);
+    end
+    wait_cycles(60);
+    if (res_valid == 0 && call_valid == 0)
+      report_error($sformatf("%s: no result or call held when the reset came", what));
+    if ((hit_valid & ~hit_ready) == 0)
+      report_error($sformatf("%s: no port buffer full when the reset came", what));
+
+    // the pulse
+    traffic_stop = 1'b1;
+    core_reset_assert();
+    if (fills.size() + prereset_fills.size() == 0)
+      report_error($sformatf("%s: no fill outstanding when the reset came", what));
+    if (edges == 0) begin
+      #0.3;
+      core_reset_end();
+    end
+    @(posedge clk);
+    clear_port_traffic();
+    core_reset_clear();
+    foreach (l1_hold[t])
+      l1_hold[t] = 1'b0;
+    prereset_fills.delete();
+    set_all_ready(0, 100, 0, 0, 0, 0);
+
+    // a ray on every port, offered from the end of the pulse
+    for (int p = 0; p < PORTS; p++) begin
+      generation = rng.word() % 2;
+      hit = state_hit(p, slot, generation, find_block(0, 180 + 9 * p), STATE_TRANSLUCENT, 20 + p);
+      sb.expect_ray(p, slot, 0, 20 + p, 1'b1, "first record after a short reset");
+      tickets[p] = queue_record(p, hit, 0);
+      request_close(p, slot, generation, (p + 1) % PORTS, 0);
+    end
+    if (edges > 0) begin
+      repeat (edges - 1) @(posedge clk);
+      core_reset_release();
+    end
+    wait (!traffic_running);
+    wait_ready_rise(40);
+
+    // every first record in the first cycle of hit_ready
+    for (int p = 0; p < PORTS; p++) begin
+      wait_accepted(tickets[p], 10, what);
+      if (accepted(tickets[p]) && accept_cycle[tickets[p]] != first_ready_cycle)
+        report_error($sformatf("%s: port %0d took its first record in cycle %0d, hit_ready rose in cycle %0d", what, p,
+                               accept_cycle[tickets[p]], first_ready_cycle));
+    end
+    wait_idle(2000, what);
+    wait_apb_sees_core();
+    apb_expect(REG_THRESHOLD, 32'hFFFF, what);
+    check_counters(what);
+  endtask
+
+  // pulses in a loop, as in test_odd_ports
+  task automatic test_short_reset();
+    int pulses[$] = '{2, 1, 0};
+    int edges;
+    if ($value$plusargs("reset_edges=%d", edges))
+      pulses = '{edges};
+    foreach (pulses[i])
+      short_reset_pulse(pulses[i]);
+  endtask
+
   // APB RESET
   // The slave leaves presetn on the second pclk edge after it rises, so an
   // access set up with the rise waits two cycles longer than on an idle bus.
@@ -3026,9 +3357,20 @@
         test_calls();
       end
       "call_count": test_call_count();
+      "short_reset", "starved_result", "odd_ports": ;
       "xreset": test_xreset();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
+
+    // A chained run is called once, here, rather than at the end of its host
+    // run and again in the case. Verilator compiles the whole case as one C++
+    // function, and two copies of each run made it too large to compile in time.
+    if (test_name inside {"core_reset", "short_reset"})
+      test_short_reset();
+    if (test_name inside {"backpressure", "starved_result"})
+      test_starved_result();
+    if (test_name inside {"hotspot", "odd_ports"})
+      test_odd_ports();
   endtask
 
   // MAIN

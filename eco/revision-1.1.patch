--- a/rtl/omu.sv
+++ b/rtl/omu.sv
@@ -123,6 +123,7 @@
   logic         fill_request_busy;
   logic         fill_return_busy;
   logic [1:0]   results_taken;
+  logic [1:0]   calls_taken;
 
   // REGISTER HANDSHAKE
   logic         apb_request;
@@ -295,6 +296,7 @@
     .call_done_valid (call_done_valid),
     .call_done_slot  (call_done_slot),
     .results_taken   (results_taken),
+    .calls_taken     (calls_taken),
     .busy            (merge_busy)
   );
 
@@ -381,6 +383,7 @@
     .evt_stale       (tile_evt_stale),
     .evt_stray       (tile_evt_stray),
     .results_taken   (results_taken),
+    .calls_taken     (calls_taken),
     .busy_sources    ({tile_busy, slice_busy, lane_busy, stage_busy,
                        merge_busy, fill_request_busy, fill_return_busy})
   );
--- a/rtl/omu_config.sv
+++ b/rtl/omu_config.sv
@@ -28,6 +28,7 @@
   input  logic [7:0]              evt_stale,
   input  logic [7:0]              evt_stray,
   input  logic [1:0]              results_taken,
+  input  logic [1:0]              calls_taken,
   input  logic [BUSY_SOURCES-1:0] busy_sources
 );
 
@@ -53,10 +54,12 @@
   logic [3:0]  stale_sum_q;
   logic [3:0]  stray_sum_q;
   logic [1:0]  results_q;            // results taken in one cycle, 0 to 2
+  logic [1:0]  calls_q;              // calls taken in one cycle, 0 to 2
   logic [15:0] error_count_q;
   logic [15:0] stale_count_q;
   logic [15:0] stray_count_q;
   logic [31:0] result_count_q;
+  logic [31:0] call_count_q;
   logic        busy_q;
 
   logic        perform;
@@ -71,6 +74,7 @@
   logic        is_stray;
   logic        is_result;
   logic        is_id;
+  logic        is_call;
   logic        known;
   logic        writable;
   logic        refused;
@@ -103,8 +107,9 @@
   assign is_stray = (word == omu_pkg::REG_STRAY_COUNT);
   assign is_result = (word == omu_pkg::REG_RESULT_COUNT);
   assign is_id = (word == omu_pkg::REG_ID);
+  assign is_call = (word == omu_pkg::REG_CALL_COUNT);
   assign known = is_ctrl | is_threshold | is_base_lo | is_base_hi | is_status
-               | is_error | is_stale | is_stray | is_result | is_id;
+               | is_error | is_stale | is_stray | is_result | is_id | is_call;
   assign writable = known & ~is_status & ~is_id;
   assign refused = (is_base_lo | is_base_hi) & busy_q;
 
@@ -146,6 +151,9 @@
     if (is_id) begin
       read_value = omu_pkg::ID_VALUE;
     end
+    if (is_call) begin
+      read_value = call_count_q;
+    end
   end
 
   // HANDSHAKE
@@ -270,6 +278,7 @@
       stale_sum_q <= 4'd0;
       stray_sum_q <= 4'd0;
       results_q <= 2'd0;
+      calls_q <= 2'd0;
       busy_q <= 1'b0;
     end else begin
       evt_error_q <= evt_error;
@@ -279,6 +288,7 @@
       stale_sum_q <= count_ones(evt_stale_q);
       stray_sum_q <= count_ones(evt_stray_q);
       results_q <= 2'(results_taken[0]) + 2'(results_taken[1]);
+      calls_q <= 2'(calls_taken[0]) + 2'(calls_taken[1]);
       busy_q <= |busy_sources;
     end
   end
@@ -290,6 +300,7 @@
       stale_count_q <= 16'd0;
       stray_count_q <= 16'd0;
       result_count_q <= 32'd0;
+      call_count_q <= 32'd0;
     end else begin
       error_count_q <= (write_taken && is_error) ? 16'd0 : saturating_add(error_count_q, error_sum_q);
       stale_count_q <= (write_taken && is_stale) ? 16'd0 : saturating_add(stale_count_q, stale_sum_q);
@@ -297,6 +308,9 @@
       result_count_q <= (write_taken && is_result)
                       ? 32'd0
                       : result_count_q + 32'(results_q);
+      call_count_q <= (write_taken && is_call)
+                    ? 32'd0
+                    : call_count_q + 32'(calls_q);
     end
   end
 
--- a/rtl/omu_final_merge.sv
+++ b/rtl/omu_final_merge.sv
@@ -30,6 +30,7 @@
   output logic [11:0]  call_done_slot,   // lane 0 in bits 5:0
 
   output logic [1:0]   results_taken,
+  output logic [1:0]   calls_taken,
   output logic         busy
 );
 
@@ -225,6 +226,7 @@
 
   // STATUS
   assign results_taken = res_fire;
+  assign calls_taken = call_fire;
   assign busy = (|res_valid_q)
               | (|call_valid_q)
               | ~&{res_queue_empty[0], res_queue_empty[1], call_queue_empty[0], call_queue_empty[1]};
--- a/rtl/omu_pkg.sv
+++ b/rtl/omu_pkg.sv
@@ -91,7 +91,8 @@
   localparam logic [11:0] REG_STRAY_COUNT = 12'h028;
   localparam logic [11:0] REG_RESULT_COUNT = 12'h02C;
   localparam logic [11:0] REG_ID = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4F4D_0100;
+  localparam logic [11:0] REG_CALL_COUNT = 12'h034;
+  localparam logic [31:0] ID_VALUE = 32'h4F4D_0101;
 
   // SCAN
   localparam int TILE_CHAINS = 4;
--- a/tb/omu_ref.sv
+++ b/tb/omu_ref.sv
@@ -261,6 +261,11 @@
   endclass
 
   // REGISTER MAP
+  // The bench keeps its own ID and CALL_COUNT offset rather than those of
+  // omu_pkg, so that a design built with the revision 1.0 map fails.
+  localparam logic [11:0] CALL_COUNT_OFFSET = 12'h034;
+  localparam logic [31:0] EXPECTED_ID = 32'h4F4D_0101;
+
   typedef struct {
     logic [11:0] address;
     logic [31:0] reset_value;
@@ -270,7 +275,7 @@
   } register_t;
 
   function automatic int register_count();
-    return 10;
+    return 11;
   endfunction
 
   function automatic register_t register_entry(int number);
@@ -285,7 +290,8 @@
       6: entry = '{REG_STALE_COUNT, 32'h0, 32'hFFFF, 1, 1};
       7: entry = '{REG_STRAY_COUNT, 32'h0, 32'hFFFF, 1, 1};
       8: entry = '{REG_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, 1, 1};
-      default: entry = '{REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0, 0};
+      9: entry = '{REG_ID, EXPECTED_ID, 32'hFFFF_FFFF, 0, 0};
+      default: entry = '{CALL_COUNT_OFFSET, 32'h0, 32'hFFFF_FFFF, 1, 1};
     endcase
     return entry;
   endfunction
@@ -472,6 +478,7 @@
     int           stale_count;
     int           stray_count;
     int           result_count;
+    int           call_transfers;
     int           results_ok;
     int           outcome_count[4];
     int           calls_total;
@@ -494,6 +501,7 @@
       stale_count = 0;
       stray_count = 0;
       result_count = 0;
+      call_transfers = 0;
     endfunction
 
     function void expect_ray(int tile, int slot, int outcome, int attenuation, bit no_calls, string label);
@@ -574,6 +582,7 @@
     function void take_call(call_t call, int lane);
       string problem;
       omu_ray target = find_ray(call.ray, problem);
+      call_transfers++;
       if (target == null) begin
         report_error($sformatf("%s record for ray %0d.%0d gen %0d on lane %0d that is not open: %s",
                                call.cancel ? "cancel" : "call", call.ray[8:6], call.ray[5:0], call.ray[9], lane, problem));
--- a/tb/omu_tb.sv
+++ b/tb/omu_tb.sv
@@ -859,6 +859,7 @@
       if (call_valid[lane] && call_ready[lane] && rst_n)
         sb.take_call(call_data[CALL_BITS*lane +: CALL_BITS], lane);
     end
+    note_call_transfers();
 
     // fill request and return
     fill_req_waiting = fill_req_valid && !fill_req_ready;
@@ -882,6 +883,42 @@
     reset_edge_seen = 1'b0;
   endfunction
 
+  // CALL TRANSFER HISTORY
+  // Transfers are kept by the number of the clk edge that takes them, so that
+  // a register access can be compared with the edges inside its access phase.
+  int clk_edges = 0;
+  int call_total = 0;
+  int call_history[$];          // transfers on edges up to the index
+  int lane_transfers[2] = '{0, 0};
+  int double_transfers = 0;
+
+  always @(posedge clk)
+    clk_edges++;
+
+  function automatic void note_call_transfers();
+    int edge_number = clk_edges + 1;
+    int taken = 0;
+    for (int lane = 0; lane < 2; lane++)
+      if (call_valid[lane] && call_ready[lane] && rst_n) begin
+        lane_transfers[lane]++;
+        taken++;
+      end
+    if (taken == 2)
+      double_transfers++;
+    while (call_history.size() <= edge_number)
+      call_history.push_back(call_total);
+    call_total += taken;
+    call_history[edge_number] = call_total;
+  endfunction
+
+  function automatic int calls_through(int edge_number);
+    if (edge_number < 0)
+      return 0;
+    if (edge_number >= call_history.size())
+      return call_total;
+    return call_history[edge_number];
+  endfunction
+
   // CYCLE LOOP
   // Inputs change at the falling edge, ready inputs an eighth of a period later,
   // and everything is sampled a quarter period before the rising edge.
@@ -1038,6 +1075,40 @@
     apb_wait(apb_post(1'b0, address, 32'd0, 4'h0, 0, 1'b1, expected, what, 1'b0));
   endtask
 
+  // APB ACCESS WINDOWS
+  // The clk domain answers an access after the pclk edge that takes its setup
+  // phase, and a write takes effect only after the edge that starts its access
+  // phase. Both come before the pclk edge that raises apb_pready, so the clk
+  // edges in between bound the cycle in which the clk domain acted.
+  int access_setup_edge = 0;
+  int access_first_edge = 0;
+  int access_last_edge = 0;
+  bit access_open = 1'b0;
+  bit access_phase_before = 1'b0;
+
+  initial begin
+    int edges_at_pclk;
+    wait (started);
+    forever begin
+      @(posedge pclk);
+      edges_at_pclk = clk_edges;
+      #(pclk_period_ns / 4.0);
+      if (!presetn) begin
+        access_open = 1'b0;
+      end else if (apb_psel && !apb_penable) begin
+        access_setup_edge = edges_at_pclk + 1;
+      end else if (apb_psel && apb_penable && !access_phase_before) begin
+        access_open = 1'b1;
+        access_first_edge = edges_at_pclk + 1;
+      end
+      if (access_open && apb_pready) begin
+        access_open = 1'b0;
+        access_last_edge = edges_at_pclk;
+      end
+      access_phase_before = apb_psel && apb_penable;
+    end
+  end
+
   // The read data must be zero except in the cycle that completes a read.
   initial begin
     wait (started);
@@ -1167,6 +1238,7 @@
     apb_expect(REG_STALE_COUNT, 32'(sb.stale_count), {what, ": STALE_COUNT"});
     apb_expect(REG_STRAY_COUNT, 32'(sb.stray_count), {what, ": STRAY_COUNT"});
     apb_expect(REG_RESULT_COUNT, 32'(sb.result_count), {what, ": RESULT_COUNT"});
+    apb_expect(CALL_COUNT_OFFSET, 32'(sb.call_transfers), {what, ": CALL_COUNT"});
     apb_expect(REG_STATUS, 32'd0, {what, ": STATUS"});
   endtask
 
@@ -1420,6 +1492,7 @@
 
   // BACKPRESSURE
   task automatic test_backpressure();
+    int block_four = find_block(1, 140);
     set_threshold(16'd1200);
     set_block_pools(4, 150);
     traffic_weights = '{40, 10, 25, 25};
@@ -1434,6 +1507,34 @@
     random_traffic(1500, 24, 3);
     wait_idle(8000, "backpressure");
     check_counters("backpressure");
+
+    // each tile in turn against a held call lane
+    set_all_ready(0, 100, 0, 0, 0, 0);
+    for (int tile = 0; tile < TILES; tile++)
+      for (int lane = 0; lane < 2; lane++)
+        held_call_lane(tile, lane, block_four);
+    check_counters("backpressure, held call lanes");
+  endtask
+
+  // Calls of one tile on one call lane while the ports hold that lane. They
+  // back up into the tile until its call queue stops T4 with two more calls
+  // in it, which must leave the queued records untouched.
+  task automatic held_call_lane(int tile, int lane, int block);
+    string what = $sformatf("backpressure, tile %0d call lane %0d held", tile, lane);
+    if (lane == 0)
+      warm_block(tile, 31, block);
+    call_policy[lane] = policy(1, 0, 0, 0, 0, 0);
+    for (int r = 0; r < 4; r++) begin
+      int slot = 2 * (8 + r) + lane;
+      logic generation = next_generation(tile, slot);
+      for (int i = 0; i < 4; i++)
+        void'(queue_record((2 * r + i) % PORTS,
+                           state_hit(tile, slot, generation, block, 2 + (i + r) % 2, 10 + 4 * r + i), 0));
+      request_close(tile, slot, generation, (r + 5) % PORTS, 0);
+    end
+    wait_cycles(60);
+    call_policy[lane] = policy(0, 100, 0, 0, 0, 0);
+    wait_idle(2000, what);
   endtask
 
   // KILL
@@ -2180,7 +2281,7 @@
     presetn = 1'b1;
     repeat (apb_first_delay) @(negedge pclk);
     apb_access(1'b0, REG_ID, 32'd0, 4'h0, data, error, done, 1'b1);
-    if (!done || error || data !== ID_VALUE)
+    if (!done || error || data !== EXPECTED_ID)
       report_error($sformatf("apb_reset: ID read after presetn gave %h, pslverr %0d", data, error));
     check_release_waits("ID read", idle_waits, release_waits);
     repeat (4) @(posedge pclk);
@@ -2269,7 +2370,7 @@
     apb_read(12'hFFC, data, 1'b1);
     apb_write(12'h01C, 32'hFFFF_FFFF, 1'b1);
     apb_write(12'h100, 32'hFFFF_FFFF, 1'b1);
-    apb_expect(12'h033, ID_VALUE, "errors, address bits 1:0 ignored");
+    apb_expect(12'h033, EXPECTED_ID, "errors, address bits 1:0 ignored");
     set_threshold(16'hFFFF);
     sb.base = 40'hFF_FFFF_FFC0;
 
@@ -2425,6 +2526,7 @@
     sb.stale_count = 0;
     sb.stray_count = 0;
     sb.result_count = 0;
+    sb.call_transfers = 0;
     check_counters("errors, cleared counters");
   endtask
 
@@ -2564,11 +2666,345 @@
     check_counters($sformatf("calls, reset round %0d", round));
   endtask
 
+  // CALL COUNT
+  // CALL_COUNT counts the transfers of both call lanes. The count restarts on
+  // a clk edge, the origin, set by a clearing write or by the core reset.
+  int count_origin = 0;
+  int clears_met = 0;
+
+  // Whether value can be read on a clk edge in [read_first, read_last] with
+  // the origin on an edge in [origin_first, origin_last]. A transfer on the
+  // edge of the read or the one before may be missing from it.
+  function automatic bit count_allowed(int value, int origin_first, int origin_last, int read_first, int read_last);
+    for (int origin = origin_first; origin <= origin_last; origin++) begin
+      int earliest = (read_first > origin) ? read_first : origin + 1;
+      int low;
+      int high;
+      if (earliest > read_last)
+        continue;
+      low = calls_through(earliest - 2) - calls_through(origin - 1);
+      high = calls_through(read_last) - calls_through(origin - 1);
+      if (value >= (low < 0 ? 0 : low) && value <= high)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void set_count_origin(int origin);
+    count_origin = origin;
+    sb.call_transfers = call_total - calls_through(origin - 1);
+  endfunction
+
+  // The first edge returned is that of the setup phase, from which on the
+  // slave may take the access.
+  task automatic call_count_access(input bit write, input logic [31:0] data, input logic [3:0] strobe,
+                                   output logic [31:0] value, output bit error, output bit done,
+                                   output int first_edge, output int last_edge, input bit now = 1'b0);
+    apb_access(write, CALL_COUNT_OFFSET, data, strobe, value, error, done, now);
+    first_edge = access_setup_edge;
+    last_edge = access_last_edge;
+  endtask
+
+  // Clk edges from the setup phase on from which a clear gives value
+  function automatic string matching_origins(int value, int setup_edge, int last_edge, int read_edge);
+    int low = -1;
+    int high = -1;
+    for (int origin = setup_edge; origin <= last_edge; origin++)
+      if (value == calls_through(read_edge) - calls_through(origin - 1)) begin
+        if (low < 0)
+          low = origin;
+        high = origin;
+      end
+    if (low < 0)
+      return "no edge from the setup phase on gives it";
+    return $sformatf("a clear on clk edges %0d to %0d gives it, the setup phase starts at edge %0d", low, high, setup_edge);
+  endfunction
+
+  // A read while calls flow
+  task automatic check_live_count(string what, bit now = 1'b0);
+    logic [31:0] value;
+    bit error;
+    bit done;
+    int first;
+    int last;
+    call_count_access(1'b0, 32'd0, 4'h0, value, error, done, first, last, now);
+    if (!done || error)
+      report_error($sformatf("%s: CALL_COUNT read completed %0d with pslverr %0d", what, done, error));
+    else if (!count_allowed(int'(value), count_origin, count_origin, first, last))
+      report_error($sformatf("%s: CALL_COUNT reads %0d, expected %0d to %0d (read on clk edges %0d to %0d)", what, value,
+                             calls_through(first - 2) - calls_through(count_origin - 1),
+                             calls_through(last) - calls_through(count_origin - 1), first, last));
+  endtask
+
+  task automatic hold_call_lanes(output ready_policy_t saved[2]);
+    saved = call_policy;
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(1, 0, 0, 0, 0, 0);
+    wait_cycles(3);
+  endtask
+
+  // Rays on call lane `lane` whose hits all read an unknown state, so that
+  // each hit leaves exactly one call and no cancel follows. Each lane takes
+  // its calls from its own tile, because a tile whose calls wait on one lane
+  // stops its calls for the other.
+  task automatic queue_call_rays(int lane, int rays, int calls_per_ray, int block);
+    for (int r = 0; r < rays; r++) begin
+      int slot = 2 * (4 + r) + lane;
+      logic generation = next_generation(lane, slot);
+      for (int i = 0; i < calls_per_ray; i++)
+        void'(queue_record((r + i + lane) % PORTS,
+                           state_hit(lane, slot, generation, block, 2 + (i + r) % 2, 10 + i), 0));
+      request_close(lane, slot, generation, (r + 5) % PORTS, 0);
+    end
+  endtask
+
+  task automatic call_count_lane(int lane, int block);
+    int count_before = sb.call_transfers;
+    int lane_before[2] = lane_transfers;
+    string what = $sformatf("call_count, lane %0d alone", lane);
+    queue_call_rays(lane, 3, 4, block);
+    wait_idle(3000, what);
+    if (lane_transfers[lane] - lane_before[lane] != 12 || lane_transfers[1 - lane] != lane_before[1 - lane])
+      report_error($sformatf("%s: %0d and %0d transfers on lanes %0d and %0d, expected 12 and 0", what,
+                             lane_transfers[lane] - lane_before[lane], lane_transfers[1 - lane] - lane_before[1 - lane],
+                             lane, 1 - lane));
+    apb_expect(CALL_COUNT_OFFSET, 32'(count_before + 12), what);
+  endtask
+
+  // A clearing write while calls flow, then a read with both lanes held, which
+  // has exactly one right value for each clk edge the write may have used
+  task automatic clear_under_traffic(int round);
+    logic [31:0] value;
+    bit error;
+    bit done;
+    int clear_first;
+    int clear_last;
+    int read_first;
+    int read_last;
+    int transfers_met;
+    int setup_edge;
+    int held_total;
+    ready_policy_t saved[2];
+    string what = $sformatf("call_count, clear %0d under traffic", round);
+    call_count_access(1'b1, rng.word(), 4'(rng.below(16)), value, error, done, clear_first, clear_last);
+    setup_edge = access_setup_edge;
+    if (!done || error)
+      report_error($sformatf("%s: clearing write completed %0d with pslverr %0d", what, done, error));
+    transfers_met = calls_through(clear_last) - calls_through(clear_first - 1);
+    if (transfers_met > 0)
+      clears_met++;
+    wait_cycles(rng.range(0, 30));
+    hold_call_lanes(saved);
+    call_count_access(1'b0, 32'd0, 4'h0, value, error, done, read_first, read_last);
+    call_policy = saved;
+    if (calls_through(read_first - 2) != calls_through(read_last))
+      report_error($sformatf("bench: %s, a call was taken while the lanes were held", what));
+    held_total = calls_through(read_last);
+    if (!done || error) begin
+      report_error($sformatf("%s: read completed %0d with pslverr %0d", what, done, error));
+      return;
+    end
+    for (int origin = clear_first; origin <= clear_last; origin++)
+      if (int'(value) == held_total - calls_through(origin - 1)) begin
+        set_count_origin(origin);
+        return;
+      end
+    report_error($sformatf("%s: CALL_COUNT reads %0d, expected %0d to %0d (%0d transfers on the clk edges %0d to %0d where the write may take effect, %s)",
+                           what, value, held_total - calls_through(clear_last - 1), held_total - calls_through(clear_first - 1),
+                           transfers_met, clear_first, clear_last, matching_origins(int'(value), setup_edge, clear_last, read_last)));
+    set_count_origin(clear_first);
+  endtask
+
+  task automatic test_call_count();
+    logic [31:0] value;
+    bit error;
+    bit done;
+    int first;
+    int last;
+    int clear_first;
+    int double_before;
+    int block_four = find_block(1, 140);
+    ready_policy_t saved[2];
+    bit kept;
+    bit cleared;
+    logic [31:0] cut_value;
+    bit cut_error;
+    bit cut_done;
+    int cut_read_last;
+
+    apb_expect(REG_ID, EXPECTED_ID, "call_count, ID");
+    apb_expect(CALL_COUNT_OFFSET, 32'd0, "call_count, reset value");
+    warm_block(0, 0, block_four);
+    warm_block(1, 0, block_four);
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(1, 60, 0, 0, 0, 0);
+
+    // each lane alone
+    call_count_lane(0, block_four);
+    call_count_lane(1, block_four);
+
+    // both lanes held full, then released in one cycle
+    double_before = double_transfers;
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(1, 0, 0, 0, 0, 0);
+    queue_call_rays(0, 2, 3, block_four);
+    queue_call_rays(1, 2, 3, block_four);
+    wait_cycles(150);
+    if (call_valid != 2'b11)
+      report_error($sformatf("bench: call_valid is %b with both lanes held", call_valid));
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(0, 100, 0, 0, 0, 0);
+    wait_idle(3000, "call_count, both lanes");
+    if (double_transfers - double_before < 3)
+      report_error($sformatf("bench: only %0d cycles took a call on both lanes", double_transfers - double_before));
+    apb_expect(CALL_COUNT_OFFSET, 32'(24 + 12), "call_count, both lanes in one cycle");
+
+    // clearing writes with no call traffic, whatever the data and strobes
+    call_count_access(1'b1, rng.word(), 4'h0, value, error, done, first, last);
+    if (!done || error)
+      report_error($sformatf("call_count: write with no strobe completed %0d with pslverr %0d", done, error));
+    apb_expect(CALL_COUNT_OFFSET, 32'd0, "call_count, clear with no strobe");
+    queue_call_rays(0, 1, 2, block_four);
+    wait_idle(2000, "call_count, two calls");
+    apb_expect(CALL_COUNT_OFFSET, 32'd2, "call_count, two calls after a clear");
+    apb_write(CALL_COUNT_OFFSET, 32'd0);
+    apb_expect(CALL_COUNT_OFFSET, 32'd0, "call_count, clear with zero data");
+    set_count_origin(clk_edges);
+
+    // many calls on irregular readies, read while they flow
+    set_threshold(16'd900);
+    set_block_pools(6, 120);
+    traffic_weights = '{30, 6, 32, 32};
+    l1_latency_min = 2;
+    l1_latency_max = 16;
+    l1_reorder = 1'b1;
+    for (int lane = 0; lane < 2; lane++) begin
+      call_policy[lane] = policy(1, 55, 0, 0, 0, 0);
+      res_policy[lane] = policy(1, 80, 0, 0, 0, 0);
+    end
+    fork
+      random_traffic_background(100000, 24, 2);
+    join_none
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(rng.range(40, 120));
+      check_live_count($sformatf("call_count, live read %0d", i));
+    end
+
+    // clearing writes that meet call transfers
+    for (int round = 0; round < 10; round++) begin
+      wait_cycles(rng.range(5, 60));
+      clear_under_traffic(round);
+      check_live_count($sformatf("call_count, live read after clear %0d", round));
+    end
+    if (clears_met == 0)
+      report_error("bench: no clearing write met a call transfer");
+
+    // core reset in mid-traffic, then an access in the first pclk cycle after it
+    wait_cycles(100);
+    if (call_total == calls_through(count_origin - 1))
+      report_error("bench: no call was counted before the core reset");
+    traffic_stop = 1'b1;
+    wait (!apb_busy);
+    core_reset_assert();
+    set_count_origin(clk_edges + 1);
+    wait_cycles(1);
+    clear_port_traffic();
+    core_reset_clear();
+    wait (!traffic_running);
+
+    // the first call after the reset is taken in the cycle call_valid rises
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(0, 100, 0, 0, 0, 0);
+    wait_cycles(40);
+    @(negedge pclk);
+    core_reset_release();
+    call_count_access(1'b0, 32'd0, 4'h0, value, error, done, first, last, 1'b1);
+    if (!done || value !== 32'd0)
+      report_error($sformatf("call_count: read in the first pclk cycle after the core reset completed %0d, pslverr %0d, data %h",
+                             done, error, value));
+    wait_ready_rise(200);
+    wait_apb_sees_core();
+    apb_expect(CALL_COUNT_OFFSET, 32'd0, "call_count, after the core reset");
+    set_threshold(16'd900);
+    set_base(40'h00_0000_0000);
+    fork
+      random_traffic_background(100000, 24, 2);
+    join_none
+    for (int i = 0; i < 500 && call_total == calls_through(count_origin - 1); i++)
+      wait_cycles(1);
+    if (call_total == calls_through(count_origin - 1))
+      report_error("call_count: no call was taken within 500 cycles of the core reset");
+    for (int lane = 0; lane < 2; lane++)
+      call_policy[lane] = policy(1, 55, 0, 0, 0, 0);
+    for (int i = 0; i < 3; i++) begin
+      wait_cycles(rng.range(40, 120));
+      check_live_count($sformatf("call_count, live read %0d after the core reset", i));
+    end
+
+    // APB reset with the bus idle, then a read in the first pclk cycle after it
+    wait (!apb_busy);
+    repeat (2) @(posedge pclk);
+    #(pclk_period_ns * 0.37);
+    presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1'b1;
+    check_live_count("call_count, first read after presetn", 1'b1);
+    check_live_count("call_count, second read after presetn");
+
+    // APB reset one pclk edge into a clearing write, which then clears in full
+    // or not at all, before the next access is answered
+    fork
+      apb_access(1'b1, CALL_COUNT_OFFSET, rng.word(), 4'hF, cut_value, cut_error, cut_done);
+    join_none
+    wait (apb_psel && apb_penable);
+    @(posedge pclk);
+    #(pclk_period_ns * 0.3);
+    clear_first = access_setup_edge;
+    presetn = 1'b0;
+    wait (!apb_busy);
+    repeat (3) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1'b1;
+    call_count_access(1'b0, 32'd0, 4'h0, value, error, done, first, last, 1'b1);
+    cut_read_last = last;
+    kept = count_allowed(int'(value), count_origin, count_origin, first, last);
+    cleared = count_allowed(int'(value), clear_first, last, first, last);
+    if (!done || error || !(kept || cleared))
+      report_error($sformatf("call_count: read after presetn cut a clear completed %0d, pslverr %0d, reads %0d, neither kept (%0d to %0d) nor cleared from edge %0d on",
+                             done, error, value, calls_through(first - 2) - calls_through(count_origin - 1),
+                             calls_through(last) - calls_through(count_origin - 1), clear_first));
+    hold_call_lanes(saved);
+    call_count_access(1'b0, 32'd0, 4'h0, value, error, done, first, last);
+    call_policy = saved;
+    if (int'(value) == calls_through(last) - calls_through(count_origin - 1)) begin
+      $display("INFO call_count: the clear cut by presetn did not take effect");
+    end else begin
+      kept = 1'b0;
+      for (int origin = clear_first; origin <= cut_read_last && !kept; origin++)
+        if (int'(value) == calls_through(last) - calls_through(origin - 1)) begin
+          $display("INFO call_count: the clear cut by presetn took effect on clk edge %0d", origin);
+          set_count_origin(origin);
+          kept = 1'b1;
+        end
+      if (!kept)
+        report_error($sformatf("call_count: after presetn cut a clear, CALL_COUNT reads %0d, neither %0d nor a clear on clk edges %0d to %0d",
+                               value, calls_through(last) - calls_through(count_origin - 1), clear_first, cut_read_last));
+    end
+
+    traffic_stop = 1'b1;
+    wait (!traffic_running);
+    wait_idle(8000, "call_count");
+    check_counters("call_count");
+    $display("INFO call_count: %0d transfers on lane 0, %0d on lane 1, %0d cycles with both, %0d of 10 clears met a transfer",
+             lane_transfers[0], lane_transfers[1], double_transfers, clears_met);
+  endtask
+
   // FOUR-STATE RESET
   task automatic test_xreset();
     logic [31:0] data;
     wait_cycles(40);
-    apb_expect(REG_ID, ID_VALUE, "xreset");
+    apb_expect(REG_ID, EXPECTED_ID, "xreset");
     wait_cycles(20);
   endtask
 
@@ -2585,7 +3021,11 @@
       "apb_reset": test_apb_reset();
       "errors": test_errors();
       "hotspot": test_hotspot();
-      "calls": test_calls();
+      "calls": begin
+        test_call_count();
+        test_calls();
+      end
+      "call_count": test_call_count();
       "xreset": test_xreset();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase

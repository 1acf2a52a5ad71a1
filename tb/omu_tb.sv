module omu_tb;
  import omu_pkg::*;
  import omu_ref::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  real  pclk_period_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic [PORTS-1:0]          hit_valid = '0;
  wire  [PORTS-1:0]          hit_ready;
  logic [PORTS*HIT_BITS-1:0] hit_data = '0;
  wire                       fill_req_valid;
  logic                      fill_req_ready = 1'b0;
  wire  [39:0]               fill_req_addr;
  wire  [4:0]                fill_req_tag;
  logic                      fill_rsp_valid = 1'b0;
  wire                       fill_rsp_ready;
  logic                      fill_rsp_last = 1'b0;
  logic [4:0]                fill_rsp_tag = '0;
  logic [255:0]              fill_rsp_data = '0;
  wire  [1:0]                res_valid;
  logic [1:0]                res_ready = '0;
  wire  [2*RES_BITS-1:0]     res_data;
  wire  [1:0]                call_valid;
  logic [1:0]                call_ready = '0;
  wire  [2*CALL_BITS-1:0]    call_data;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [3:0]                apb_pstrb = '0;
  logic [2:0]                apb_pprot = '0;
  wire  [31:0]               apb_prdata;
  wire                       apb_pready;
  wire                       apb_pslverr;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_PORTS-1:0]     scan_in = '0;
  wire  [SCAN_PORTS-1:0]     scan_out;

  omu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_last  (fill_rsp_last),
    .fill_rsp_tag   (fill_rsp_tag),
    .fill_rsp_data  (fill_rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .call_valid     (call_valid),
    .call_ready     (call_ready),
    .call_data      (call_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string         test_name = "random";
  int            seed = 1;
  int            watchdog_cycles = 40000;
  omu_random     rng;
  omu_stimulus   stimulus;
  omu_scoreboard sb;
  int            cycle = 0;
  bit            started = 1'b0;
  bit            finished = 1'b0;

  // CLOCK GENERATORS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    wait (started);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges drift against clk.
  initial begin
    wait (started);
    #3.37;
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // HIT PORT DRIVER
  typedef struct {
    hit_t record;
    int   not_before;
    int   ticket;
  } port_item_t;

  typedef struct {
    int   tile;
    int   slot;
    logic generation;
    int   port;
    int   not_before;
  } close_t;

  typedef struct {
    int   after_ticket;
    int   port;
    hit_t record;
  } deferred_t;

  port_item_t port_queue[PORTS][$];
  bit         port_presenting[PORTS];
  port_item_t port_current[PORTS];
  int         accept_cycle[int];
  int         ticket_next = 0;
  int         backlog = 0;
  int         pending_hits[TILES][64];
  bit         slot_in_use[TILES][RAYS_PER_TILE];
  close_t     close_list[$];
  deferred_t  deferred_list[$];
  bit         garbage_when_idle = 1'b1;
  int         hits_taken = 0;
  int         records_taken = 0;
  int         hit_accepts_this_cycle[PORTS];

  function automatic int queue_record(int port, hit_t record, int not_before);
    port_item_t item;
    item.record = record;
    item.not_before = not_before;
    item.ticket = ticket_next++;
    port_queue[port].push_back(item);
    backlog++;
    if (!record.end_marker)
      pending_hits[record.tile][record.slot]++;
    return item.ticket;
  endfunction

  function automatic hit_t end_record(int tile, int slot, logic generation);
    hit_t record;
    record = {rng.word(), rng.word(), rng.word()};
    record.end_marker = 1'b1;
    record.tile = 3'(tile);
    record.slot = 6'(slot);
    record.generation = generation;
    return record;
  endfunction

  function automatic void request_close(int tile, int slot, logic generation, int port, int not_before);
    close_t entry;
    entry = '{tile, slot, generation, port, not_before};
    close_list.push_back(entry);
  endfunction

  function automatic void queue_after(int after_ticket, int port, hit_t record);
    deferred_t entry;
    entry = '{after_ticket, port, record};
    deferred_list.push_back(entry);
  endfunction

  function automatic bit accepted(int ticket);
    return accept_cycle.exists(ticket);
  endfunction

  function automatic int port_backlog();
    return backlog;
  endfunction

  function automatic void release_records();
    for (int i = close_list.size() - 1; i >= 0; i--)
      if (pending_hits[close_list[i].tile][close_list[i].slot] == 0 && cycle >= close_list[i].not_before) begin
        void'(queue_record(close_list[i].port, end_record(close_list[i].tile, close_list[i].slot, close_list[i].generation), 0));
        close_list.delete(i);
      end
    for (int i = deferred_list.size() - 1; i >= 0; i--)
      if (accepted(deferred_list[i].after_ticket) && accept_cycle[deferred_list[i].after_ticket] < cycle) begin
        void'(queue_record(deferred_list[i].port, deferred_list[i].record, 0));
        deferred_list.delete(i);
      end
  endfunction

  function automatic void drive_hits();
    for (int p = 0; p < PORTS; p++) begin
      if (!port_presenting[p] && port_queue[p].size() > 0 && port_queue[p][0].not_before <= cycle) begin
        port_current[p] = port_queue[p].pop_front();
        port_presenting[p] = 1'b1;
      end
      hit_valid[p] = port_presenting[p];
      if (port_presenting[p])
        hit_data[HIT_BITS*p +: HIT_BITS] = port_current[p].record;
      else if (garbage_when_idle)
        hit_data[HIT_BITS*p +: HIT_BITS] = {rng.word(), rng.word(), rng.word()};
    end
  endfunction

  function automatic void clear_port_traffic();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      port_presenting[p] = 1'b0;
    end
    backlog = 0;
    close_list.delete();
    deferred_list.delete();
    foreach (pending_hits[t, s])
      pending_hits[t][s] = 0;
    foreach (slot_in_use[t, s])
      slot_in_use[t][s] = 1'b0;
  endfunction

  // READY POLICIES
  typedef struct {
    int mode;       // 0 high, 1 random, 2 long stalls
    int percent;
    int stall_min;
    int stall_max;
    int run_min;
    int run_max;
    int left;
    bit level;
  } ready_policy_t;

  ready_policy_t res_policy[2];
  ready_policy_t call_policy[2];
  ready_policy_t fill_req_policy;

  function automatic ready_policy_t policy(int mode, int percent, int stall_min, int stall_max, int run_min, int run_max);
    ready_policy_t result;
    result = '{mode, percent, stall_min, stall_max, run_min, run_max, 0, 1'b1};
    return result;
  endfunction

  function automatic bit next_ready(inout ready_policy_t state);
    case (state.mode)
      0: return 1'b1;
      1: return rng.chance(state.percent);
      default: begin
        if (state.left <= 0) begin
          state.level = !state.level;
          state.left = state.level ? rng.range(state.run_min, state.run_max) : rng.range(state.stall_min, state.stall_max);
        end
        state.left--;
        if (state.level)
          return rng.chance(state.percent);
        return 1'b0;
      end
    endcase
  endfunction

  function automatic void set_all_ready(int mode, int percent, int stall_min, int stall_max, int run_min, int run_max);
    for (int lane = 0; lane < 2; lane++) begin
      res_policy[lane] = policy(mode, percent, stall_min, stall_max, run_min, run_max);
      call_policy[lane] = policy(mode, percent, stall_min, stall_max, run_min, run_max);
    end
    fill_req_policy = policy(mode, percent, stall_min, stall_max, run_min, run_max);
  endfunction

  function automatic void drive_readies();
    for (int lane = 0; lane < 2; lane++) begin
      res_ready[lane] = next_ready(res_policy[lane]);
      call_ready[lane] = next_ready(call_policy[lane]);
    end
    fill_req_ready = next_ready(fill_req_policy);
  endfunction

  // L1 MODEL
  typedef struct {
    logic [39:0]  address;
    logic [4:0]   tag;
    logic [511:0] data;
    int           ready_cycle;
    int           beats_sent;
    bit           repeat_first;
    int           request_cycle;
  } fill_t;

  typedef struct {
    logic [4:0]   tag;
    logic         last;
    logic [255:0] data;
  } beat_t;

  fill_t       fills[$];
  fill_t       prereset_fills[$];
  beat_t       stray_beats[$];
  int          l1_latency_min = 2;
  int          l1_latency_max = 2;
  int          l1_gap_max = 0;
  bit          l1_reorder = 1'b0;
  int          l1_repeat_percent = 0;
  bit          l1_hold[TILES];
  bit          block_hold[TILES][512];
  bit          beat_presenting = 1'b0;
  beat_t       beat_current;
  int          beat_fill = -1;
  int          beat_kind = 0;          // 0 fill beat, 1 repeated first beat, 2 stray
  bit          block_requested[TILES][512];
  bit          block_forbidden[TILES][512];
  int          forbidden_note[TILES][512];
  int          watch_request_cycle[TILES][512];
  int          fill_requests = 0;
  bit          l1_old_beats = 1'b0;     // last beats of requests made before a core reset
  int          fill_latency_total = 0;
  int          fills_completed = 0;

  function automatic bit fill_held_block(fill_t fill);
    logic [39:0] offset = fill.address - sb.base;
    return block_hold[fill.tag[4:2]][offset[14:6]];
  endfunction

  function automatic void drive_fill_response();
    int eligible[$];
    int pick;
    if (!beat_presenting && rst_n) begin
      if (stray_beats.size() > 0) begin
        beat_current = stray_beats.pop_front();
        beat_kind = 2;
        beat_fill = -1;
        beat_presenting = 1'b1;
      end else begin
        foreach (fills[i])
          if (fills[i].ready_cycle <= cycle && !l1_hold[fills[i].tag[4:2]] && !fill_held_block(fills[i]))
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          pick = l1_reorder ? eligible[rng.below(eligible.size())] : eligible[0];
          beat_fill = pick;
          beat_current.tag = fills[pick].tag;
          if (fills[pick].beats_sent == 0) begin
            beat_current.last = 1'b0;
            beat_current.data = fills[pick].data[255:0];
            beat_kind = 0;
          end else if (fills[pick].repeat_first) begin
            beat_current.last = 1'b0;
            beat_current.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
            beat_kind = 1;
          end else begin
            beat_current.last = 1'b1;
            beat_current.data = fills[pick].data[511:256];
            beat_kind = 0;
          end
          beat_presenting = 1'b1;
        end
      end
    end
    fill_rsp_valid = beat_presenting;
    if (beat_presenting) begin
      fill_rsp_tag = beat_current.tag;
      fill_rsp_last = beat_current.last;
      fill_rsp_data = beat_current.data;
    end else if (garbage_when_idle) begin
      fill_rsp_tag = 5'(rng.word());
      fill_rsp_last = rng.word() % 2;
      fill_rsp_data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    end
  endfunction

  function automatic void take_fill_beat();
    int index = beat_fill;
    beat_presenting = 1'b0;
    if (beat_kind == 2 || beat_kind == 1)
      sb.stray_count++;
    if (beat_kind == 1) begin
      fills[index].repeat_first = 1'b0;
      fills[index].ready_cycle = cycle + 1;
    end else if (beat_kind == 0) begin
      fills[index].beats_sent++;
      fills[index].ready_cycle = cycle + 1 + int'(rng.below(l1_gap_max + 1));
      if (fills[index].beats_sent == 2) begin
        fill_latency_total += cycle - fills[index].request_cycle;
        fills_completed++;
        fills.delete(index);
      end
    end
  endfunction

  function automatic void take_fill_request(logic [39:0] address, logic [4:0] tag);
    fill_t request;
    beat_t old_beat;
    int tile = int'(tag[4:2]);
    logic [39:0] offset = address - sb.base;
    int block = int'(offset[14:6]);
    fill_requests++;
    if (tag[1:0] == 2'd3)
      report_error($sformatf("fill request with tag %0d names buffer slot 3", tag));
    if (address[5:0] != 0 || offset[39:15] != 0)
      report_error($sformatf("fill request address %h is no block of BASE %h", address, sb.base));
    else if (!block_requested[tile][block])
      report_error($sformatf("fill request for block %0d in tile %0d, which no accepted hit of that tile names", block, tile));
    else if (block_forbidden[tile][block])
      report_error($sformatf("fill request for block %0d in tile %0d from a hit %0d cycles after an opaque hit of its ray%s",
                             block, tile, forbidden_note[tile][block], forbidden_note[tile][block] == 5 ? " (design figure)" : ""));
    foreach (fills[i]) begin
      if (fills[i].tag == tag)
        report_error($sformatf("fill request with tag %0d while that buffer slot is still being filled", tag));
      if (fills[i].tag[4:2] == tag[4:2] && fills[i].address == address)
        report_error($sformatf("second fill request for address %h in tile %0d", address, tile));
    end
    if (offset[39:15] == 0 && watch_request_cycle[tile][block] < 0)
      watch_request_cycle[tile][block] = cycle;
    request.address = address;
    request.tag = tag;
    request.data = block_data(address);
    request.ready_cycle = cycle + rng.range(l1_latency_min, l1_latency_max);
    request.beats_sent = 0;
    request.repeat_first = rng.chance(l1_repeat_percent);
    request.request_cycle = cycle;
    fills.push_back(request);

    // The last beat of a request made before the core reset for the same
    // buffer slot comes between the new request and its first beat. Its data
    // is the complement of the new block's first half, so a slot that takes it
    // holds wrong states.
    if (l1_old_beats)
      foreach (prereset_fills[i])
        if (prereset_fills[i].tag == tag) begin
          old_beat.tag = tag;
          old_beat.last = 1'b1;
          old_beat.data = ~request.data[255:0];
          stray_beats.push_back(old_beat);
          prereset_fills.delete(i);
          break;
        end
  endfunction

  function automatic void queue_stray(int tile, int slot, bit last);
    beat_t beat;
    beat.tag = {3'(tile), 2'(slot)};
    beat.last = last;
    beat.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    stray_beats.push_back(beat);
  endfunction

  // STREAM GENERATOR
  // Keeps one hit on every streaming port in every cycle, for the workload and
  // the other throughput patterns.
  bit   stream_on = 1'b0;
  int   stream_mode = 0;                    // 0 fixed port map, 1 pairs over enabled tiles
  int   stream_port_tile[PORTS];
  bit   stream_tile_enabled[TILES];
  int   stream_slots = RAYS_PER_TILE;
  bit   stream_new_blocks = 1'b0;         // else each tile cycles through its fixed blocks
  int   stream_touch_spacing = 33;          // sixteenths of a cycle between new blocks of the unit
  int   stream_block_delay = 12;
  int   stream_touches = 0;
  int   stream_next_touch = 0;
  int   stream_seed_block[TILES];
  int   stream_fixed_blocks[TILES][$];
  int   stream_fixed_next[TILES];
  int   stream_touch_block[TILES][$];
  int   stream_touch_cycle[TILES][$];
  int   stream_touch_due[TILES];
  int   stream_block_next[TILES];
  int   stream_start = 0;
  logic stream_generation[TILES][RAYS_PER_TILE];
  bit   stream_used[TILES][RAYS_PER_TILE];
  int   stream_attenuation_max = 255;

  function automatic void stream_begin(int mode);
    stream_mode = mode;
    stream_start = cycle + 1;
    stream_touches = 0;
    stream_next_touch = stream_start;
    for (int t = 0; t < TILES; t++) begin
      stream_touch_block[t].delete();
      stream_touch_cycle[t].delete();
      if (stream_seed_block[t] >= 0) begin
        stream_touch_block[t].push_back(stream_seed_block[t]);
        stream_touch_cycle[t].push_back(-1000);
      end
      stream_touch_due[t] = 0;
      stream_fixed_next[t] = 0;
      for (int s = 0; s < RAYS_PER_TILE; s++) begin
        stream_used[t][s] = 1'b0;
        stream_generation[t][s] = (sb.phase[t][s] == SLOT_COMMITTED) ? !sb.generation[t][s] : 1'b0;
      end
    end
    stream_on = 1'b1;
  endfunction

  function automatic void stream_end(int close_delay);
    stream_on = 1'b0;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < RAYS_PER_TILE; s++)
        if (stream_used[t][s]) begin
          request_close(t, s, stream_generation[t][s], int'(rng.below(PORTS)), cycle + close_delay);
          stream_used[t][s] = 1'b0;
        end
  endfunction

  function automatic int stream_block(int tile);
    int chosen;
    if (!stream_new_blocks) begin
      chosen = stream_fixed_blocks[tile][stream_fixed_next[tile] % stream_fixed_blocks[tile].size()];
      stream_fixed_next[tile]++;
      return chosen;
    end
    if (stream_touch_due[tile] || stream_touch_block[tile].size() == 0) begin
      stream_touch_due[tile] = 0;
      chosen = (tile * 64 + stream_block_next[tile]) % 512;
      stream_block_next[tile] = (stream_block_next[tile] + 1) % 64;
      stream_touch_block[tile].push_back(chosen);
      stream_touch_cycle[tile].push_back(cycle);
      if (stream_touch_block[tile].size() > 4) begin
        void'(stream_touch_block[tile].pop_front());
        void'(stream_touch_cycle[tile].pop_front());
      end
      return chosen;
    end
    chosen = stream_touch_block[tile][0];
    for (int i = 0; i < stream_touch_block[tile].size(); i++)
      if (stream_touch_cycle[tile][i] <= cycle - stream_block_delay)
        chosen = stream_touch_block[tile][i];
    return chosen;
  endfunction

  function automatic void stream_fill();
    int tiles[$];
    int pool[$];
    int pick;
    int tile;
    int slot;
    hit_t hit;
    if (!stream_on)
      return;
    // New blocks are taken by the enabled tiles in turn, evenly spaced, so that
    // the fill return bus runs just below saturation and its queue drains.
    if (stream_new_blocks && cycle >= stream_next_touch) begin
      int enabled[$];
      for (int t = 0; t < TILES; t++)
        if (stream_tile_enabled[t])
          enabled.push_back(t);
      stream_touch_due[enabled[stream_touches % enabled.size()]] = 1;
      stream_touches++;
      stream_next_touch = stream_start + (stream_touches * stream_touch_spacing) / 16;
    end
    if (stream_mode == 1) begin
      // a tile due for a new block gets a hit in this very cycle, so that the
      // fill requests stay evenly spaced
      for (int t = 0; t < TILES; t++)
        if (stream_tile_enabled[t]) begin
          if (stream_touch_due[t])
            tiles.push_back(t);
          else
            pool.push_back(t);
          pool.push_back(t);
        end
      // a record still waiting at a port counts against its tile's two
      for (int p = 0; p < PORTS; p++)
        if (port_presenting[p])
          foreach (pool[i])
            if (pool[i] == int'(port_current[p].record.tile)) begin
              pool.delete(i);
              break;
            end
      while (tiles.size() < PORTS && pool.size() > 0) begin
        pick = int'(rng.below(pool.size()));
        tiles.push_back(pool[pick]);
        pool.delete(pick);
      end
      tiles.shuffle();
    end else begin
      for (int p = 0; p < PORTS; p++)
        tiles.push_back(stream_port_tile[p]);
    end
    foreach (tiles[p]) begin
      tile = tiles[p];
      if (tile < 0 || port_queue[p].size() > 0 || port_presenting[p])
        continue;
      slot = int'(rng.below(stream_slots));
      hit = make_hit(tile, slot, stream_generation[tile][slot], 9'(stream_block(tile)), -1, STATE_TRANSLUCENT,
                     int'(rng.below(stream_attenuation_max + 1)));
      stream_used[tile][slot] = 1'b1;
      void'(queue_record(p, hit, 0));
    end
  endfunction

  // HIT RECORDS
  function automatic hit_t make_hit(int tile, int slot, logic generation, logic [8:0] block, int level,
                                    int desired, int attenuation);
    return stimulus.make_hit(tile, slot, generation, block, level, desired, attenuation, sb.base);
  endfunction

  // RANDOM RAYS
  int traffic_blocks[TILES][$];
  int traffic_weights[4] = '{70, 8, 11, 11};
  int traffic_hits_min = 1;
  int traffic_hits_max = 8;
  int traffic_spread = 6;
  int traffic_tiles[$];
  int traffic_ports[$];
  int traffic_attenuation_max = 255;
  int traffic_level = -1;

  function automatic void set_block_pools(int per_tile, int first_block);
    for (int t = 0; t < TILES; t++) begin
      traffic_blocks[t].delete();
      for (int i = 0; i < per_tile; i++)
        traffic_blocks[t].push_back((first_block + t * per_tile + i * 7) % 512);
    end
  endfunction

  function automatic int desired_state();
    int roll = int'(rng.below(traffic_weights[0] + traffic_weights[1] + traffic_weights[2] + traffic_weights[3]));
    for (int state = 0; state < 4; state++) begin
      if (roll < traffic_weights[state])
        return state;
      roll -= traffic_weights[state];
    end
    return 0;
  endfunction

  function automatic int free_slot(int tile);
    int start = int'(rng.below(RAYS_PER_TILE));
    for (int i = 0; i < RAYS_PER_TILE; i++) begin
      int slot = (start + i) % RAYS_PER_TILE;
      if (!slot_in_use[tile][slot] && sb.phase[tile][slot] != SLOT_OPEN && sb.phase[tile][slot] != SLOT_ENDED)
        return slot;
    end
    return -1;
  endfunction

  function automatic logic next_generation(int tile, int slot);
    if (sb.phase[tile][slot] == SLOT_COMMITTED)
      return !sb.generation[tile][slot];
    return rng.word() % 2;
  endfunction

  function automatic int pick_port();
    if (traffic_ports.size() > 0)
      return traffic_ports[rng.below(traffic_ports.size())];
    return int'(rng.below(PORTS));
  endfunction

  function automatic bit start_random_ray();
    int tile;
    int slot;
    int count;
    logic generation;
    hit_t hit;
    if (traffic_tiles.size() > 0)
      tile = traffic_tiles[rng.below(traffic_tiles.size())];
    else
      tile = int'(rng.below(TILES));
    slot = free_slot(tile);
    if (slot < 0)
      return 0;
    generation = next_generation(tile, slot);
    slot_in_use[tile][slot] = 1'b1;
    count = rng.chance(3) ? 0 : rng.range(traffic_hits_min, traffic_hits_max);
    for (int i = 0; i < count; i++) begin
      hit = make_hit(tile, slot, generation, 9'(traffic_blocks[tile][rng.below(traffic_blocks[tile].size())]),
                     traffic_level, desired_state(), int'(rng.below(traffic_attenuation_max + 1)));
      void'(queue_record(pick_port(), hit, cycle + int'(rng.below(traffic_spread + 1))));
    end
    request_close(tile, slot, generation, pick_port(), cycle + int'(rng.below(traffic_spread + 1)));
    return 1;
  endfunction

  task automatic random_traffic(int cycles, int backlog_limit, int rays_per_cycle);
    int stop = cycle + cycles;
    while (cycle < stop && !finished) begin
      @(posedge clk);
      for (int i = 0; i < rays_per_cycle; i++)
        if (port_backlog() < backlog_limit)
          void'(start_random_ray());
    end
  endtask

  // MONITORS
  logic [PORTS-1:0] ready_at_negedge;
  logic             rsp_ready_at_negedge;
  logic [4:0]       valid_before_ready;
  logic [1:0]       res_waiting = '0;
  logic [1:0]       call_waiting = '0;
  bit               fill_req_waiting = 1'b0;
  logic [RES_BITS-1:0]  res_held[2];
  logic [CALL_BITS-1:0] call_held[2];
  logic [39:0]      fill_req_addr_held;
  logic [4:0]       fill_req_tag_held;
  bit               reset_edge_seen = 1'b0;
  bit               in_core_reset = 1'b0;
  int               reset_fall_cycle = -100;
  int               reset_rise_cycle = -100;
  bit               waiting_ready_rise = 1'b0;
  int               ready_rise_latency[$];
  bit               ready_check_on = 1'b0;
  bit               output_check_on = 1'b0;
  int               window_start = 0;
  bit               window_open = 1'b0;
  int               window_hits = 0;
  int               window_beats = 0;
  int               window_cycles = 0;
  int               window_stalls[PORTS];
  int               window_port_records[PORTS];
  int               both_taken_cycles = 0;
  int               pinned_ports[$];
  bit               pinned_check = 1'b0;
  int               pinned_misses = 0;
  int               first_ready_cycle = -1;
  int               last_take_cycle[PORTS];
  bit               x_check_on = 1'b0;

  function automatic void snapshot_registered();
    ready_at_negedge = hit_ready;
    rsp_ready_at_negedge = fill_rsp_ready;
  endfunction

  function automatic void snapshot_valids();
    valid_before_ready = {fill_req_valid, call_valid, res_valid};
  endfunction

  function automatic void check_reset_outputs();
    if (!rst_n && cycle > reset_fall_cycle) begin
      if (hit_ready != 0 || fill_rsp_ready !== 1'b0 || res_valid != 0 || call_valid != 0 || fill_req_valid !== 1'b0)
        report_error($sformatf("core reset since cycle %0d: hit_ready %b fill_rsp_ready %b res_valid %b call_valid %b fill_req_valid %b",
                               reset_fall_cycle, hit_ready, fill_rsp_ready, res_valid, call_valid, fill_req_valid));
    end
    if (rst_n && waiting_ready_rise && hit_ready != 0) begin
      waiting_ready_rise = 1'b0;
      ready_rise_latency.push_back(cycle - reset_rise_cycle);
      first_ready_cycle = cycle;
      if (hit_ready != '1)
        report_error($sformatf("hit_ready rose to %b after the core reset, not on every port together", hit_ready));
    end
    if (rst_n && !waiting_ready_rise && ready_check_on && fill_rsp_ready !== 1'b1)
      report_error("fill_rsp_ready low outside the core reset");
  endfunction

  // After the first core reset no control output may be unknown, in reset or out of it.
  function automatic void check_known();
    if (x_check_on && $isunknown({hit_ready, fill_req_valid, fill_rsp_ready, res_valid, call_valid, scan_out}))
      report_error($sformatf("unknown control output: hit_ready %b fill_req_valid %b fill_rsp_ready %b res_valid %b call_valid %b scan_out %b",
                             hit_ready, fill_req_valid, fill_rsp_ready, res_valid, call_valid, scan_out));
  endfunction

  function automatic void check_stability();
    if (!reset_edge_seen && rst_n && ready_check_on) begin
      if (hit_ready != ready_at_negedge)
        report_error($sformatf("hit_ready changed between clock edges (%b to %b): it must be a register output",
                               ready_at_negedge, hit_ready));
      if (fill_rsp_ready != rsp_ready_at_negedge)
        report_error("fill_rsp_ready changed between clock edges");
      if ({fill_req_valid, call_valid, res_valid} != valid_before_ready)
        report_error($sformatf("a valid output followed its ready input: %b before, %b after", valid_before_ready,
                               {fill_req_valid, call_valid, res_valid}));
    end
    if (output_check_on && rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (res_waiting[lane] && (!res_valid[lane] || res_data[RES_BITS*lane +: RES_BITS] != res_held[lane]))
          report_error($sformatf("result lane %0d dropped or changed its record while res_ready was low", lane));
        if (call_waiting[lane] && (!call_valid[lane] || call_data[CALL_BITS*lane +: CALL_BITS] != call_held[lane]))
          report_error($sformatf("call lane %0d dropped or changed its record while call_ready was low", lane));
      end
      if (fill_req_waiting && (!fill_req_valid || fill_req_addr != fill_req_addr_held || fill_req_tag != fill_req_tag_held))
        report_error("fill request dropped or changed while fill_req_ready was low");
      if (scan_out !== '0)
        report_error($sformatf("scan_out %h is not low in functional operation", scan_out));
    end
  endfunction

  function automatic void check_result_against_calls();
    result_t result;
    call_t call;
    for (int lane = 0; lane < 2; lane++)
      if (res_valid[lane]) begin
        result = res_data[RES_BITS*lane +: RES_BITS];
        for (int other = 0; other < 2; other++) begin
          call = call_data[CALL_BITS*other +: CALL_BITS];
          if (call_valid[other] && call.ray == result.ray)
            report_error($sformatf("result of ray %0d.%0d gen %0d offered while its call record waits on lane %0d",
                                   result.ray[8:6], result.ray[5:0], result.ray[9], other));
        end
      end
  endfunction

  function automatic void sample();
    hit_t record;
    check_known();
    check_reset_outputs();
    check_stability();
    if (rst_n && output_check_on)
      check_result_against_calls();

    // hit ports
    for (int p = 0; p < PORTS; p++) begin
      hit_accepts_this_cycle[p] = 0;
      if (hit_valid[p] && hit_ready[p] && port_presenting[p]) begin
        port_presenting[p] = 1'b0;
        backlog--;
        record = port_current[p].record;
        accept_cycle[port_current[p].ticket] = cycle;
        if (!record.end_marker && pending_hits[record.tile][record.slot] > 0)
          pending_hits[record.tile][record.slot]--;
        if (in_core_reset)
          continue;
        hit_accepts_this_cycle[p] = 1;
        last_take_cycle[p] = cycle;
        records_taken++;
        if (!record.end_marker) begin
          hits_taken++;
          if (window_open)
            window_hits++;
          if (record.level <= 4)
            block_requested[record.tile][record.block] = 1'b1;
        end
        sb.accept(record, cycle);
      end
    end
    if (pinned_check) begin
      int taken = 0;
      foreach (pinned_ports[i])
        taken += hit_accepts_this_cycle[pinned_ports[i]];
      if (taken == pinned_ports.size())
        both_taken_cycles++;
      else
        pinned_misses++;
    end

    // results before calls, so that a result and its own call in one cycle is caught
    for (int lane = 0; lane < 2; lane++) begin
      res_waiting[lane] = res_valid[lane] && !res_ready[lane];
      res_held[lane] = res_data[RES_BITS*lane +: RES_BITS];
      if (res_valid[lane] && res_ready[lane] && rst_n) begin
        result_t result = res_data[RES_BITS*lane +: RES_BITS];
        sb.take_result(result, lane);
        if (result.ray[5:0] < RAYS_PER_TILE)
          slot_in_use[result.ray[8:6]][result.ray[5:0]] = 1'b0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      call_waiting[lane] = call_valid[lane] && !call_ready[lane];
      call_held[lane] = call_data[CALL_BITS*lane +: CALL_BITS];
      if (call_valid[lane] && call_ready[lane] && rst_n)
        sb.take_call(call_data[CALL_BITS*lane +: CALL_BITS], lane);
    end

    // fill request and return
    fill_req_waiting = fill_req_valid && !fill_req_ready;
    fill_req_addr_held = fill_req_addr;
    fill_req_tag_held = fill_req_tag;
    if (fill_req_valid && fill_req_ready && rst_n)
      take_fill_request(fill_req_addr, fill_req_tag);
    if (fill_rsp_valid && fill_rsp_ready && rst_n) begin
      if (window_open)
        window_beats++;
      take_fill_beat();
    end
    if (window_open) begin
      window_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if (hit_valid[p] && !hit_ready[p])
          window_stalls[p]++;
        window_port_records[p] += hit_accepts_this_cycle[p];
      end
    end
    reset_edge_seen = 1'b0;
  endfunction

  // CYCLE LOOP
  // Inputs change at the falling edge, ready inputs an eighth of a period later,
  // and everything is sampled a quarter period before the rising edge.
  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      snapshot_registered();
      release_records();
      stream_fill();
      drive_hits();
      drive_fill_response();
      #(period_ns / 8.0);
      snapshot_valids();
      drive_readies();
      #(period_ns / 8.0);
      sample();
      cycle++;
    end
  end

  // APB MASTER
  bit apb_busy = 1'b0;

  // One process drives the bus, so that each access below is only a request
  // and a wait.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          now;
    int          expect_error;   // -1 when either is allowed
    bit          check_data;
    logic [31:0] expect_data;
    string       what;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued = 0;
  int           apb_completed = 0;
  logic [31:0]  apb_result_data[int];
  bit           apb_result_error[int];
  bit           apb_result_done[int];
  bit           apb_trace = 1'b0;
  int           apb_first_delay = 0;
  int           apb_last_waits = 0;

  initial begin
    apb_request_t request;
    int waits;
    bit done;
    bit error;
    logic [31:0] read_data;
    wait (started);
    forever begin
      wait (apb_issued > apb_completed);
      request = apb_requests.pop_front();
      apb_busy = 1'b1;
      done = 1'b0;
      error = 1'b0;
      read_data = '0;
      waits = 0;
      if (!request.now)
        @(negedge pclk);
      if (presetn) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.data;
        apb_pstrb = request.strobe;
        apb_pprot = 3'(rng.below(8));
        @(negedge pclk);
        if (presetn)
          apb_penable = 1'b1;
        forever begin
          #(pclk_period_ns / 4.0);
          if (!presetn)
            break;
          if (apb_pready) begin
            read_data = apb_prdata;
            error = apb_pslverr;
            done = 1'b1;
            break;
          end
          @(negedge pclk);
          waits++;
          if (waits > 100) begin
            report_error($sformatf("APB access to %h never completed", request.address));
            break;
          end
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = rng.word() % 2;
        apb_paddr = 12'(rng.word());
        apb_pwdata = rng.word();
        apb_pstrb = 4'(rng.word());
      end
      if (done && request.expect_error >= 0 && error != request.expect_error[0])
        report_error($sformatf("APB %s of %h at %h: pslverr %0d, expected %0d", request.write ? "write" : "read",
                               request.data, request.address, error, request.expect_error));
      if (done && request.check_data && read_data !== request.expect_data)
        report_error($sformatf("%s: register %h reads %h, expected %h", request.what, request.address, read_data,
                               request.expect_data));
      if (apb_trace)
        $display("INFO APB %s %h data %h: done %0d pslverr %0d read %h at %0.3f ns", request.write ? "write" : "read",
                 request.address, request.data, done, error, read_data, $realtime);
      apb_result_data[apb_completed + 1] = read_data;
      apb_result_error[apb_completed + 1] = error;
      apb_result_done[apb_completed + 1] = done;
      apb_last_waits = waits;
      apb_busy = 1'b0;
      apb_completed++;
    end
  end

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                   int expect_error, bit check_data, logic [31:0] expect_data, string what, bit now);
    apb_request_t request;
    request = '{write, address, data, strobe, now, expect_error, check_data, expect_data, what};
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued;
  endfunction

  task automatic apb_wait(int ticket);
    wait (apb_completed >= ticket);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error, output bit done,
                            input bit now = 1'b0);
    int ticket = apb_post(write, address, data, strobe, -1, 1'b0, 32'd0, "", now);
    apb_wait(ticket);
    read_data = apb_result_data[ticket];
    error = apb_result_error[ticket];
    done = apb_result_done[ticket];
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, logic [3:0] strobe = 4'hF);
    apb_wait(apb_post(1'b1, address, data, strobe, int'(expect_error), 1'b0, 32'd0, "", 1'b0));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    int ticket = apb_post(1'b0, address, 32'd0, 4'h0, int'(expect_error), 1'b0, 32'd0, "", 1'b0);
    apb_wait(ticket);
    data = apb_result_data[ticket];
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    apb_wait(apb_post(1'b0, address, 32'd0, 4'h0, 0, 1'b1, expected, what, 1'b0));
  endtask

  // The read data must be zero except in the cycle that completes a read.
  initial begin
    wait (started);
    forever begin
      @(negedge pclk);
      #(pclk_period_ns / 4.0);
      if (presetn && x_check_on) begin
        if ($isunknown({apb_pready, apb_pslverr}))
          report_error("apb_pready or apb_pslverr unknown");
        if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== 32'd0)
          report_error($sformatf("apb_prdata %h outside the completion of a read", apb_prdata));
      end
    end
  end

  // SETTINGS
  task automatic set_threshold(logic [15:0] value);
    apb_write(REG_THRESHOLD, {16'd0, value});
    sb.threshold = value;
  endtask

  task automatic set_base(logic [39:0] value);
    apb_write(REG_BASE_LO, value[31:0]);
    apb_write(REG_BASE_HI, {24'd0, value[39:32]});
    sb.base = {value[39:6], 6'd0};
    foreach (block_requested[t, b])
      block_requested[t][b] = 1'b0;
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_edge_seen = 1'b1;
    in_core_reset = 1'b1;
    reset_fall_cycle = cycle;
    // the L1 shares the core reset
    foreach (fills[i])
      prereset_fills.push_back(fills[i]);
    fills.delete();
    beat_presenting = 1'b0;
    stray_beats.delete();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    reset_edge_seen = 1'b1;
    reset_rise_cycle = cycle;
    waiting_ready_rise = 1'b1;
    in_core_reset = 1'b0;
  endtask

  // The scoreboard forgets the unit's state once the reset has taken effect.
  task automatic core_reset_clear();
    sb.core_reset();
    foreach (block_requested[t, b])
      block_requested[t][b] = 1'b0;
    foreach (slot_in_use[t, s])
      slot_in_use[t][s] = 1'b0;
    res_waiting = '0;
    call_waiting = '0;
    fill_req_waiting = 1'b0;
  endtask

  task automatic wait_ready_rise(int limit);
    int start = cycle;
    while (waiting_ready_rise && cycle - start < limit)
      @(posedge clk);
    if (waiting_ready_rise) begin
      report_error($sformatf("hit_ready did not rise within %0d cycles of the core reset", limit));
      end_bench();
    end
  endtask

  task automatic power_on_reset();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    in_core_reset = 1'b1;
    reset_fall_cycle = 12;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (24) @(posedge clk);
    core_reset_release();
    x_check_on = 1'b1;
    wait_ready_rise(200);
    ready_check_on = 1'b1;
    output_check_on = 1'b1;
    wait_apb_sees_core();
  endtask

  // The APB side learns that the core left its reset through a synchroniser, and
  // refuses accesses until then.
  task automatic wait_apb_sees_core();
    repeat (4) @(posedge pclk);
  endtask

  // COMPLETION
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return port_backlog() == 0 && close_list.size() == 0 && deferred_list.size() == 0 && sb.open_rays() == 0 &&
           fills.size() == 0 && !beat_presenting && stray_beats.size() == 0 && res_valid == 0 && call_valid == 0 &&
           !fill_req_valid;
  endfunction

  task automatic wait_idle(int limit, string what);
    int start = cycle;
    while (!traffic_idle() && cycle - start < limit && !finished)
      @(posedge clk);
    if (!traffic_idle()) begin
      report_error($sformatf("%s: traffic did not drain within %0d cycles (%0d records queued, %0d rays open, %0d fills, %0d ends waiting)",
                             what, limit, port_backlog(), sb.open_rays(), fills.size(), close_list.size()));
      sb.list_open_rays();
      end_bench();
    end
    wait_cycles(12);
  endtask

  task automatic check_counters(string what);
    apb_expect(REG_ERROR_COUNT, 32'(sb.error_count), {what, ": ERROR_COUNT"});
    apb_expect(REG_STALE_COUNT, 32'(sb.stale_count), {what, ": STALE_COUNT"});
    apb_expect(REG_STRAY_COUNT, 32'(sb.stray_count), {what, ": STRAY_COUNT"});
    apb_expect(REG_RESULT_COUNT, 32'(sb.result_count), {what, ": RESULT_COUNT"});
    apb_expect(REG_STATUS, 32'd0, {what, ": STATUS"});
  endtask

  task automatic warm_block(int tile, int slot, int block);
    logic generation = next_generation(tile, slot);
    hit_t hit = make_hit(tile, slot, generation, 9'(block), 4, STATE_TRANSLUCENT, 1);
    void'(queue_record(int'(rng.below(PORTS)), hit, 0));
    request_close(tile, slot, generation, int'(rng.below(PORTS)), 0);
    wait_idle(2000, "warming a block");
  endtask

  function automatic real figure_ns(int at_cycle);
    return at_cycle * period_ns;
  endfunction

  function automatic void end_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO test %s seed %0d: %0d records (%0d hits) taken, %0d results (%0d/%0d/%0d by outcome), %0d calls, %0d cancels, %0d fills, stale %0d, error %0d, stray %0d",
             test_name, seed, records_taken, hits_taken, sb.results_ok, sb.outcome_count[0], sb.outcome_count[1],
             sb.outcome_count[2], sb.calls_total, sb.cancels_total, fill_requests, sb.stale_count, sb.error_count,
             sb.stray_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_total);
    $finish;
  endfunction

  // TESTS
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  function automatic int find_block(int format, int start);
    return omu_stimulus::find_block(format, start);
  endfunction

  task automatic wait_accepted(int ticket, int limit, string what);
    int start = cycle;
    while (!accepted(ticket) && cycle - start < limit)
      @(posedge clk);
    if (!accepted(ticket))
      report_error($sformatf("%s: record not accepted within %0d cycles", what, limit));
  endtask

  task automatic expect_distance(int first, int second, int distance, string what);
    wait_accepted(first, 200, what);
    wait_accepted(second, 200, what);
    if (accepted(first) && accepted(second) && accept_cycle[second] - accept_cycle[first] != distance)
      report_error($sformatf("%s: records taken %0d cycles apart, the test needs %0d", what,
                             accept_cycle[second] - accept_cycle[first], distance));
  endtask

  function automatic hit_t state_hit(int tile, int slot, logic generation, int block, int state, int attenuation);
    hit_t hit = make_hit(tile, slot, generation, 9'(block), 4, state, attenuation);
    if (hit_state(hit, sb.base) != 2'(state))
      report_error($sformatf("bench: no micro-triangle of state %0d found in block %0d", state, block));
    return hit;
  endfunction

  task automatic stream_tiles(int first, int count);
    for (int t = 0; t < TILES; t++)
      stream_tile_enabled[t] = (t >= first && t < first + count);
  endtask

  task automatic open_window();
    window_open = 1'b1;
    window_start = cycle;
    window_hits = 0;
    window_beats = 0;
    window_cycles = 0;
    foreach (window_stalls[p]) begin
      window_stalls[p] = 0;
      window_port_records[p] = 0;
    end
  endtask

  task automatic close_window();
    window_open = 1'b0;
    $display("INFO window of %0d cycles: %0d hits, %0d fill beats, stalled port cycles %p, mean fill latency %0.1f",
             window_cycles, window_hits, window_beats, window_stalls,
             fills_completed == 0 ? 0.0 : real'(fill_latency_total) / real'(fills_completed));
  endtask

  task automatic random_traffic_background(int cycles, int backlog_limit, int rays_per_cycle);
    int stop = cycle + cycles;
    traffic_stop = 1'b0;
    traffic_running = 1'b1;
    while (cycle < stop && !traffic_stop && !finished) begin
      @(posedge clk);
      if (traffic_stop)
        break;
      for (int i = 0; i < rays_per_cycle; i++)
        if (port_backlog() < backlog_limit)
          void'(start_random_ray());
    end
    traffic_running = 1'b0;
  endtask

  task automatic inject_strays(int cycles, int every);
    int stop = cycle + cycles;
    while (cycle < stop && !traffic_stop && !finished) begin
      wait_cycles(every);
      queue_stray(int'(rng.below(TILES)), 3, rng.word() % 2);
    end
  endtask

  // One buffered block in every tile before a stream starts, so that the first
  // new blocks do not all miss at once.
  task automatic warm_stream_blocks(int first_block);
    for (int t = 0; t < TILES; t++) begin
      logic generation = next_generation(t, RAYS_PER_TILE - 1);
      stream_seed_block[t] = (first_block + 37 * t) % 512;
      void'(queue_record(t, make_hit(t, RAYS_PER_TILE - 1, generation, 9'(stream_seed_block[t]), 4, STATE_TRANSLUCENT, 1), 0));
      request_close(t, RAYS_PER_TILE - 1, generation, t, 0);
    end
    wait_idle(1000, "warming the stream blocks");
  endtask

  // WORKLOAD
  // The power virus: a translucent hit on every port in every cycle, at most two
  // per tile, and a new block for some tile every 33/16 cycles, so that the fill
  // return bus carries a beat in 97% of the cycles.
  task automatic test_workload();
    real start_ns;
    real end_ns;
    real rate;
    real busy;
    set_base(40'h00_5A3C_0000);
    l1_latency_min = 1;
    l1_latency_max = 1;
    garbage_when_idle = 1'b0;
    stream_tiles(0, TILES);
    warm_stream_blocks(500);
    stream_new_blocks = 1'b1;
    stream_touch_spacing = 33;
    stream_block_delay = 12;
    void'($value$plusargs("touch_spacing=%d", stream_touch_spacing));
    void'($value$plusargs("block_delay=%d", stream_block_delay));
    stream_begin(1);
    wait_cycles(160);
    open_window();
    start_ns = $realtime;
    wait_cycles(1000);
    close_window();
    end_ns = $realtime;
    stream_end(1);
    wait_idle(6000, "workload");
    rate = real'(window_hits) / real'(window_cycles);
    busy = 100.0 * real'(window_beats) / real'(window_cycles);
    if (sb.outcome_count[1] + sb.outcome_count[2] != 0)
      report_error($sformatf("workload: %0d rays ended early", sb.outcome_count[1] + sb.outcome_count[2]));
    if (busy < 95.0)
      report_error($sformatf("workload: fill return bus busy in %0.1f%% of the window, at least 95%% needed", busy));
    $display("FIGURE hits_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE fill_bus_busy_pct %0.1f", busy);
    check_counters("workload");
  endtask

  // HOTSPOT
  task automatic hotspot_half(int first, string name);
    real start_ns;
    real rate;
    int fixed = 0;
    stream_tiles(first, 4);
    void'($value$plusargs("hotspot_fixed=%d", fixed));
    for (int p = 0; p < PORTS; p++)
      stream_port_tile[p] = first + p / 2;
    stream_begin(fixed ? 0 : 1);
    wait_cycles(80);
    open_window();
    start_ns = $realtime;
    wait_cycles(400);
    close_window();
    rate = real'(window_hits) / real'(window_cycles);
    $display("FIGURE hotspot_%s_start_ns %0.1f", name, start_ns);
    $display("FIGURE hotspot_%s_end_ns %0.1f", name, $realtime);
    $display("FIGURE hits_per_cycle_hotspot_%s %0.3f", name, rate);
    $display("FIGURE fill_bus_busy_pct_hotspot_%s %0.1f", name, 100.0 * real'(window_beats) / real'(window_cycles));

    // no new blocks: each tile's two pinned ports stay on its newest block,
    // which is buffered once its fill is back, and must be taken two a cycle
    for (int t = first; t < first + 4; t++) begin
      stream_fixed_blocks[t].delete();
      stream_fixed_blocks[t].push_back(stream_touch_block[t][stream_touch_block[t].size() - 1]);
      stream_fixed_next[t] = 0;
    end
    stream_new_blocks = 1'b0;
    stream_mode = 0;
    wait_cycles(40);
    open_window();
    wait_cycles(200);
    close_window();
    for (int t = first; t < first + 4; t++) begin
      rate = real'(window_port_records[2 * (t - first)] + window_port_records[2 * (t - first) + 1]) / real'(window_cycles);
      $display("INFO hotspot %s: tile %0d took %0.3f records a cycle from its two pinned ports", name, t, rate);
      if (rate < 1.95)
        report_error($sformatf("hotspot %s: tile %0d took %0.3f records a cycle from two pinned ports on a buffered block, at least 1.95 needed",
                               name, t, rate));
    end
    stream_end(1);
    stream_new_blocks = 1'b1;
  endtask

  task automatic test_hotspot();
    set_base(40'h01_0000_0000);
    l1_latency_min = 1;
    l1_latency_max = 1;
    warm_stream_blocks(500);
    stream_new_blocks = 1'b1;
    stream_touch_spacing = 33;
    stream_block_delay = 10;
    void'($value$plusargs("touch_spacing=%d", stream_touch_spacing));
    void'($value$plusargs("block_delay=%d", stream_block_delay));
    hotspot_half(0, "west");
    hotspot_half(4, "east");
    wait_idle(6000, "hotspot");
    if (sb.outcome_count[1] + sb.outcome_count[2] != 0)
      report_error("hotspot: rays ended early");
    check_counters("hotspot");
  endtask

  // RANDOM
  task automatic test_random();
    real rate;
    set_threshold(16'd1500);
    set_base({rng.word()[7:0], rng.word()[31:6], 6'd0} & 40'h3F_FFFF_FFC0);
    set_block_pools(5, int'(rng.below(512)));
    traffic_weights = '{60, 10, 15, 15};
    l1_latency_min = 2;
    l1_latency_max = 30;
    l1_gap_max = 3;
    l1_reorder = 1'b1;
    l1_repeat_percent = 10;
    set_all_ready(1, 75, 0, 0, 0, 0);
    open_window();
    fork
      inject_strays(2000, 97);
    join_none
    random_traffic(2000, 24, 4);
    close_window();
    rate = real'(window_hits) / real'(window_cycles);
    wait_idle(6000, "random");
    $display("FIGURE hits_per_cycle_random %0.3f", rate);
    check_counters("random");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    set_threshold(16'd1200);
    set_block_pools(4, 150);
    traffic_weights = '{40, 10, 25, 25};
    l1_latency_min = 2;
    l1_latency_max = 12;
    l1_reorder = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      res_policy[lane] = policy(2, 80, 40, 250, 20, 120);
      call_policy[lane] = policy(2, 80, 40, 250, 20, 120);
    end
    fill_req_policy = policy(2, 90, 20, 150, 20, 80);
    random_traffic(1500, 24, 3);
    wait_idle(8000, "backpressure");
    check_counters("backpressure");
  endtask

  // KILL
  // An opaque hit on a buffered block, then a same-ray hit on an unbuffered
  // block 5, 6 or 7 cycles later: the later hit must make no fill request.
  task automatic test_kill();
    int tile = 0;
    int block_opaque = find_block(1, 40);
    int first;
    int second;
    int start;
    int block_late;
    hit_t opaque_hit;
    hit_t late_hit;
    warm_block(tile, 0, block_opaque);
    for (int distance = 5; distance <= 7; distance++) begin
      block_late = find_block(1, 100 + 20 * distance);
      opaque_hit = state_hit(tile, distance, 1'b0, block_opaque, STATE_OPAQUE, 7);
      late_hit = state_hit(tile, distance, 1'b0, block_late, STATE_UNKNOWN_OPAQUE, 9);
      block_forbidden[tile][block_late] = 1'b1;
      forbidden_note[tile][block_late] = distance;
      sb.expect_ray(tile, distance, 1, -1, 1'b1, $sformatf("hit %0d cycles after an opaque hit", distance));
      start = cycle + 3;
      first = queue_record(distance % PORTS, opaque_hit, start);
      second = queue_record((distance + 3) % PORTS, late_hit, start + distance);
      expect_distance(first, second, distance, "kill");
      request_close(tile, distance, 1'b0, 2, cycle + 2);
      wait_idle(1500, "kill");
      wait_cycles(20);
    end

    // the same pattern without the opaque hit must fetch and call
    block_late = find_block(1, 300);
    opaque_hit = state_hit(tile, 10, 1'b0, block_opaque, STATE_TRANSLUCENT, 7);
    late_hit = state_hit(tile, 10, 1'b0, block_late, STATE_UNKNOWN_TRANSLUCENT, 9);
    watch_request_cycle[tile][block_late] = -1;
    start = cycle + 3;
    first = queue_record(0, opaque_hit, start);
    second = queue_record(5, late_hit, start + 6);
    expect_distance(first, second, 6, "kill control");
    request_close(tile, 10, 1'b0, 2, cycle + 2);
    wait_idle(1500, "kill control");
    if (watch_request_cycle[tile][block_late] < 0)
      report_error("kill control: a translucent first hit must not stop the fill of the second");
    check_counters("kill");
  endtask

  // SAME RAY
  task automatic pair_hits(int port_a, hit_t hit_a, int port_b, hit_t hit_b, string what);
    int start = cycle + 3;
    int first = queue_record(port_a, hit_a, start);
    int second = queue_record(port_b, hit_b, start);
    expect_distance(first, second, 0, what);
  endtask

  task automatic test_sameray();
    int tile = 0;
    int block_binary = find_block(0, 60);
    int block_four = find_block(1, 80);
    int start;
    int last;
    warm_block(tile, 0, block_binary);
    warm_block(tile, 1, block_four);
    set_threshold(16'd300);

    // threshold reached and missed by a pair in one cycle
    sb.expect_ray(tile, 2, 2, 300, 1'b0, "pair reaching the threshold");
    pair_hits(2, state_hit(tile, 2, 1'b0, block_binary, STATE_TRANSLUCENT, 100), 5,
              state_hit(tile, 2, 1'b0, block_binary, STATE_TRANSLUCENT, 200), "pair 100 + 200");
    request_close(tile, 2, 1'b0, 0, cycle + 1);
    sb.expect_ray(tile, 3, 0, 299, 1'b0, "pair just below the threshold");
    pair_hits(3, state_hit(tile, 3, 1'b0, block_binary, STATE_TRANSLUCENT, 100), 6,
              state_hit(tile, 3, 1'b0, block_binary, STATE_TRANSLUCENT, 199), "pair 100 + 199");
    request_close(tile, 3, 1'b0, 1, cycle + 1);
    wait_idle(1000, "same-cycle pairs");

    // back-to-back hits, two a cycle and one a cycle
    sb.expect_ray(tile, 4, 2, 300, 1'b0, "back-to-back pairs reaching the threshold");
    start = cycle + 3;
    for (int i = 0; i < 12; i++)
      void'(queue_record(i % 2, state_hit(tile, 4, 1'b0, block_binary, STATE_TRANSLUCENT, 25), start + i / 2));
    request_close(tile, 4, 1'b0, 2, start + 8);
    sb.expect_ray(tile, 5, 0, 290, 1'b0, "back-to-back single hits below the threshold");
    for (int i = 0; i < 10; i++)
      void'(queue_record(3, state_hit(tile, 5, 1'b0, block_binary, STATE_TRANSLUCENT, 29), start + i));
    request_close(tile, 5, 1'b0, 4, start + 12);
    sb.expect_ray(tile, 6, 2, 300, 1'b0, "back-to-back hits ending exactly at the threshold");
    void'(queue_record(5, state_hit(tile, 6, 1'b0, block_binary, STATE_TRANSLUCENT, 100), start));
    void'(queue_record(5, state_hit(tile, 6, 1'b0, block_binary, STATE_TRANSLUCENT, 100), start + 1));
    void'(queue_record(5, state_hit(tile, 6, 1'b0, block_binary, STATE_TRANSLUCENT, 99), start + 2));
    void'(queue_record(5, state_hit(tile, 6, 1'b0, block_binary, STATE_TRANSLUCENT, 1), start + 3));
    request_close(tile, 6, 1'b0, 6, start + 6);
    wait_idle(1000, "back-to-back hits");

    // opaque with an unknown, with a translucent, and with the threshold in one cycle
    sb.expect_ray(tile, 7, 1, 0, 1'b1, "opaque and unknown in one cycle");
    pair_hits(4, state_hit(tile, 7, 1'b0, block_four, STATE_OPAQUE, 10), 6,
              state_hit(tile, 7, 1'b0, block_four, STATE_UNKNOWN_OPAQUE, 11), "opaque and unknown");
    request_close(tile, 7, 1'b0, 0, cycle + 1);
    sb.expect_ray(tile, 8, 1, 50, 1'b0, "opaque and translucent in one cycle");
    pair_hits(1, state_hit(tile, 8, 1'b0, block_binary, STATE_OPAQUE, 90), 7,
              state_hit(tile, 8, 1'b0, block_binary, STATE_TRANSLUCENT, 50), "opaque and translucent");
    request_close(tile, 8, 1'b0, 3, cycle + 1);
    sb.expect_ray(tile, 9, 1, 310, 1'b0, "opaque and threshold in one cycle");
    last = queue_record(2, state_hit(tile, 9, 1'b0, block_binary, STATE_TRANSLUCENT, 250), cycle + 2);
    wait_accepted(last, 100, "opaque and threshold");
    wait_cycles(12);
    pair_hits(0, state_hit(tile, 9, 1'b0, block_binary, STATE_OPAQUE, 80), 3,
              state_hit(tile, 9, 1'b0, block_binary, STATE_TRANSLUCENT, 60), "opaque and threshold");
    request_close(tile, 9, 1'b0, 5, cycle + 1);
    wait_idle(1000, "opaque pairs");

    // the total saturates at 65535, which reaches the reset threshold
    set_threshold(16'hFFFF);
    sb.expect_ray(tile, 10, 2, 65535, 1'b0, "saturated total");
    start = cycle + 3;
    for (int i = 0; i < 260; i++)
      void'(queue_record(4 + i % 2, state_hit(tile, 10, 1'b0, block_binary, STATE_TRANSLUCENT, 255), start + i / 2));
    request_close(tile, 10, 1'b0, 0, start);
    wait_idle(2000, "saturation");
    check_counters("sameray");
  endtask

  // ORDER
  task automatic test_order();
    int tile_stalled = 2;
    int tile_ray = 0;
    int block_opaque = find_block(1, 33);
    int buried;
    int slot_late = 9;
    int ticket;
    int start;
    int first_start;
    hit_t hit;
    warm_block(tile_ray, 0, block_opaque);

    // back up tile 2 behind fills that the L1 holds
    l1_hold[tile_stalled] = 1'b1;
    for (int i = 0; i < 30; i++) begin
      hit = make_hit(tile_stalled, i, 1'b0, 9'(200 + i), 4, STATE_TRANSLUCENT, 3);
      void'(queue_record(4 + i % 4, hit, 0));
      request_close(tile_stalled, i, 1'b0, 4 + i % 4, 0);
    end
    start = cycle;
    while (!(hit_ready[7:4] == 4'b0000 && port_queue[4].size() > 0) && cycle - start < 400)
      @(posedge clk);
    if (hit_ready[7:4] != 4'b0000)
      report_error("order: tile 2 did not back up ports 4 to 7");

    // a hit of ray 5.7 buried in port 3 behind a record for the stalled tile,
    // then its end marker on port 0
    void'(queue_record(3, make_hit(tile_stalled, 31, 1'b0, 9'(240), 4, STATE_TRANSLUCENT, 3), 0));
    request_close(tile_stalled, 31, 1'b0, 3, 0);
    sb.expect_ray(tile_ray, 7, 1, -1, 1'b0, "opaque hit buried behind a stalled record");
    buried = queue_record(3, state_hit(tile_ray, 7, 1'b0, block_opaque, STATE_OPAQUE, 5), 0);
    wait_accepted(buried, 40, "order: buried hit");
    wait_cycles(3);
    $display("INFO buried hit taken in cycle %0d, port 3 ready %0d afterwards", accept_cycle[buried], hit_ready[3]);
    request_close(tile_ray, 7, 1'b0, 0, 0);
    wait_cycles(60);
    l1_hold[tile_stalled] = 1'b0;
    wait_idle(3000, "order, buried hit");

    // late hits and end markers around a reused slot
    for (int i = 0; i < 3; i++)
      void'(queue_record(i, state_hit(0, slot_late, 1'b0, block_opaque, STATE_TRANSLUCENT, 11 + i), cycle + 2));
    request_close(0, slot_late, 1'b0, 4, cycle + 2);
    wait_idle(1000, "order, first generation");
    void'(queue_record(2, state_hit(0, slot_late, 1'b0, block_opaque, STATE_TRANSLUCENT, 40), 0));
    void'(queue_record(3, end_record(0, slot_late, 1'b0), 0));
    wait_idle(1000, "order, late records of a committed ray");
    sb.expect_ray(0, slot_late, 0, 100 + 50, 1'b0, "reused slot");
    ticket = queue_record(1, state_hit(0, slot_late, 1'b1, block_opaque, STATE_TRANSLUCENT, 100), cycle + 2);
    queue_after(ticket, 5, state_hit(0, slot_late, 1'b0, block_opaque, STATE_TRANSLUCENT, 200));
    wait_accepted(ticket, 100, "order, new generation");
    wait_cycles(4);
    void'(queue_record(6, state_hit(0, slot_late, 1'b1, block_opaque, STATE_TRANSLUCENT, 50), 0));
    wait_cycles(4);
    request_close(0, slot_late, 1'b1, 0, cycle + 2);
    wait_cycles(10);
    for (int i = 0; i < 2; i++)
      void'(queue_record(7, end_record(0, slot_late, 1'b1), 0));
    wait_idle(1000, "order, reused slot");

    // hits on seven ports in one cycle, the end marker on the eighth next cycle
    start = cycle + 3;
    for (int r = 0; r < 6; r++) begin
      for (int p = 1; p < PORTS; p++)
        void'(queue_record(p, make_hit(r, 20, 1'b0, 9'(traffic_blocks[r][0]), -1, -1, 37), start + r));
      request_close(r, 20, 1'b0, 0, start);
    end
    wait_idle(2000, "order, end marker after a full cycle of hits");

    // records for tile 0 taken together on ports 2, 3 and 4, and the end
    // marker of port 2's ray on port 5 one cycle later, at every phase of the
    // rotating priority: when ports 3 and 4 win the cycle, the end marker must
    // still wait for port 2's opaque hit
    first_start = cycle + 3;
    for (int phase = 0; phase < 8; phase++) begin
      int slot_ray = 10 + phase;
      int slot_other = 20 + phase;
      logic generation_ray = next_generation(0, slot_ray);
      logic generation_other = next_generation(0, slot_other);
      int tickets[4];
      start = first_start + 17 * phase;
      while (cycle < start - 2)
        @(posedge clk);
      sb.expect_ray(0, slot_ray, 1, 0, 1'b1, "end marker one cycle behind a contested opaque hit");
      tickets[0] = queue_record(2, state_hit(0, slot_ray, generation_ray, block_opaque, STATE_OPAQUE, 9), start);
      tickets[1] = queue_record(3, state_hit(0, slot_other, generation_other, block_opaque, STATE_TRANSLUCENT, 5), start);
      tickets[2] = queue_record(4, state_hit(0, slot_other, generation_other, block_opaque, STATE_TRANSLUCENT, 6), start);
      tickets[3] = queue_record(5, end_record(0, slot_ray, generation_ray), start + 1);
      request_close(0, slot_other, generation_other, 6, start + 2);
      for (int i = 1; i < 4; i++)
        expect_distance(tickets[0], tickets[i], i / 3, "order, contested end marker");
    end
    wait_idle(1000, "order, contested end marker");

    // the same slots opened again beside a hit for another slot, at every
    // priority phase, and two hits of the old generation one cycle later:
    // they are stale whichever lane the opener took
    first_start = cycle + 3;
    for (int phase = 0; phase < 8; phase++) begin
      int slot_ray = 10 + phase;
      int slot_other = 20 + phase;
      logic generation_old = sb.generation[0][slot_ray];
      logic generation_ray = next_generation(0, slot_ray);
      logic generation_other = next_generation(0, slot_other);
      int tickets[4];
      start = first_start + 17 * phase;
      while (cycle < start - 2)
        @(posedge clk);
      sb.expect_ray(0, slot_ray, 0, 7, 1'b1, "new generation with old hits one cycle behind its opener");
      tickets[0] = queue_record(0, state_hit(0, slot_ray, generation_ray, block_opaque, STATE_TRANSLUCENT, 7), start);
      tickets[1] = queue_record(1, state_hit(0, slot_other, generation_other, block_opaque, STATE_TRANSLUCENT, 5), start);
      tickets[2] = queue_record(2, state_hit(0, slot_ray, generation_old, block_opaque, STATE_OPAQUE, 8), start + 1);
      tickets[3] = queue_record(3, state_hit(0, slot_ray, generation_old, block_opaque, STATE_TRANSLUCENT, 9), start + 1);
      request_close(0, slot_ray, generation_ray, 4, start + 2);
      request_close(0, slot_other, generation_other, 5, start + 2);
      for (int i = 1; i < 4; i++)
        expect_distance(tickets[0], tickets[i], i / 2, "order, old hits behind an opener");
    end
    wait_idle(1000, "order, old hits behind an opener");
    check_counters("order");
  endtask

  // MISS
  // 64 cycles of waiting, plus the fixed path from a hit port into the tile
  // and back to the port's ready, which is 10 cycles in this design
  localparam int STARVE_STOP_MAX = 64 + 14;

  // Three fills held and a miss on a fourth block: 64 cycles later the tile
  // must stop taking records. The records offered meanwhile are hits of a ray
  // that an opaque hit has ended, which the tile drops without a lookup.
  task automatic miss_starve_stop(int tile);
    int block_first = find_block(0, 40);
    int ticket;
    int start;
    int stop;
    logic generation_ended;
    logic generation;
    warm_block(tile, 19, block_first);
    generation_ended = next_generation(tile, 20);
    sb.expect_ray(tile, 20, 1, -1, 1'b0, "ray ended before a starved miss");
    ticket = queue_record(0, state_hit(tile, 20, generation_ended, block_first, STATE_OPAQUE, 1), 0);
    wait_accepted(ticket, 50, "miss, ending hit");
    wait_cycles(20);
    l1_hold[tile] = 1'b1;
    for (int r = 0; r < 3; r++) begin
      generation = next_generation(tile, 21 + r);
      void'(queue_record(2 + r, make_hit(tile, 21 + r, generation, 9'(find_block(0, 60 + 10 * r)), -1, -1, 2), 0));
      request_close(tile, 21 + r, generation, 2 + r, 0);
    end
    wait_cycles(20);
    for (int i = 0; i < 150; i++) begin
      void'(queue_record(0, state_hit(tile, 20, generation_ended, block_first, STATE_OPAQUE, 1), 0));
      void'(queue_record(1, state_hit(tile, 20, generation_ended, block_first, STATE_OPAQUE, 1), 0));
    end
    wait_cycles(10);
    generation = next_generation(tile, 24);
    ticket = queue_record(5, make_hit(tile, 24, generation, 9'(find_block(0, 90)), -1, -1, 2), 0);
    request_close(tile, 24, generation, 5, 0);
    wait_accepted(ticket, 50, "miss, starved miss");
    start = cycle;
    while ((cycle - last_take_cycle[0] < 4 || cycle - last_take_cycle[1] < 4) && cycle - start < 300)
      @(posedge clk);
    stop = (last_take_cycle[0] > last_take_cycle[1] ? last_take_cycle[0] : last_take_cycle[1]) + 1;
    $display("INFO tile %0d stopped taking records %0d cycles after its starved miss", tile, stop - accept_cycle[ticket]);
    if (stop - accept_cycle[ticket] > STARVE_STOP_MAX || stop - accept_cycle[ticket] < 64)
      report_error($sformatf("miss: starved tile %0d stopped taking records %0d cycles after the miss, expected 64 to %0d",
                             tile, stop - accept_cycle[ticket], STARVE_STOP_MAX));
    wait_cycles(20);
    l1_hold[tile] = 1'b0;
    request_close(tile, 20, generation_ended, 6, 0);
    wait_idle(3000, "miss, starved tile");
  endtask

  task automatic test_miss();
    int block_pinned = find_block(0, 200);
    int blocks[3];
    int block_waiting;
    int ticket;
    int start;
    int wait_time;
    int stop;
    logic generation;
    hit_t hit;

    // two ports pinned on one tile take two records every cycle
    warm_block(0, 0, block_pinned);
    stream_port_tile[0] = 0;
    stream_port_tile[1] = 0;
    stream_new_blocks = 1'b0;
    stream_fixed_blocks[0].push_back(block_pinned);
    stream_slots = 24;
    stream_begin(0);
    wait_cycles(30);
    pinned_ports = '{0, 1};
    pinned_check = 1'b1;
    wait_cycles(100);
    pinned_check = 1'b0;

    // one cycle without a record on port 1 puts the two ports a cycle apart,
    // after which the tile must again take two a cycle
    stream_port_tile[1] = -1;
    wait_cycles(1);
    stream_port_tile[1] = 0;
    wait_cycles(8);
    pinned_check = 1'b1;
    wait_cycles(100);
    pinned_check = 1'b0;

    // a hit that missed must still be replayed while the two ports keep the
    // tile busy, and its ray must commit
    block_waiting = find_block(0, 470);
    generation = next_generation(0, 28);
    ticket = queue_record(2, make_hit(0, 28, generation, 9'(block_waiting), -1, STATE_TRANSLUCENT, 3), 0);
    request_close(0, 28, generation, 3, 0);
    wait_accepted(ticket, 100, "miss, replay under a full stream");
    start = cycle;
    while (!(sb.phase[0][28] == SLOT_COMMITTED && sb.generation[0][28] == generation) && cycle - start < 400)
      @(posedge clk);
    if (sb.phase[0][28] != SLOT_COMMITTED)
      report_error("miss: a missed hit was not replayed within 400 cycles while two ports kept its tile busy");
    else
      $display("INFO ray with a missed hit committed %0d cycles into a full stream", cycle - start);
    stream_end(1);
    stream_slots = RAYS_PER_TILE;
    stream_port_tile[0] = -1;
    stream_port_tile[1] = -1;
    if (pinned_misses > 0)
      report_error($sformatf("miss: ports 0 and 1 pinned on tile 0 were both taken in only %0d of %0d cycles",
                             both_taken_cycles, both_taken_cycles + pinned_misses));
    wait_idle(2000, "miss, pinned ports");

    // four tiles with two pinned ports each sustain eight a cycle, also after
    // one port pair has been put a cycle apart
    both_taken_cycles = 0;
    pinned_misses = 0;
    for (int p = 0; p < PORTS; p++) begin
      int tile = (p < 4) ? p / 2 : 6 + (p - 4) / 2;
      if (p % 2 == 0) begin
        stream_fixed_blocks[tile].delete();
        stream_fixed_blocks[tile].push_back(find_block(p % 4 / 2, 250 + 8 * p));
        warm_block(tile, RAYS_PER_TILE - 1, stream_fixed_blocks[tile][0]);
      end
      stream_port_tile[p] = tile;
    end
    stream_begin(0);
    wait_cycles(30);
    pinned_ports = '{0, 1, 2, 3, 4, 5, 6, 7};
    pinned_check = 1'b1;
    wait_cycles(60);
    pinned_check = 1'b0;
    stream_port_tile[5] = -1;
    wait_cycles(1);
    stream_port_tile[5] = 6;
    wait_cycles(8);
    pinned_check = 1'b1;
    wait_cycles(100);
    pinned_check = 1'b0;
    stream_end(1);
    for (int p = 0; p < PORTS; p++)
      stream_port_tile[p] = -1;
    if (pinned_misses > 0)
      report_error($sformatf("miss: eight ports pinned two to a tile were all taken in only %0d of %0d cycles",
                             both_taken_cycles, both_taken_cycles + pinned_misses));
    wait_idle(2000, "miss, four pinned tiles");

    // fill the miss queue behind held fills
    l1_hold[0] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      hit = make_hit(0, i, next_generation(0, i), 9'(300 + i % 14), -1, -1, 5);
      void'(queue_record(int'(rng.below(PORTS)), hit, 0));
      request_close(0, i, hit.generation, int'(rng.below(PORTS)), 0);
    end
    wait_cycles(150);
    l1_hold[0] = 1'b0;
    wait_idle(3000, "miss, full miss queue");

    // three blocks kept busy while a miss on a fourth waits
    stream_fixed_blocks[0].delete();
    for (int i = 0; i < 3; i++) begin
      blocks[i] = find_block(i % 2, 400 + 10 * i);
      warm_block(0, i, blocks[i]);
      stream_fixed_blocks[0].push_back(blocks[i]);
    end
    stream_port_tile[2] = 0;
    stream_port_tile[3] = 0;
    stream_slots = 24;
    stream_begin(0);
    wait_cycles(20);
    block_waiting = find_block(0, 450);
    watch_request_cycle[0][block_waiting] = -1;
    ticket = queue_record(4, make_hit(0, 30, next_generation(0, 30), 9'(block_waiting), -1, STATE_TRANSLUCENT, 3), 0);
    wait_accepted(ticket, 200, "miss, starved block");
    start = cycle;
    while (watch_request_cycle[0][block_waiting] < 0 && cycle - start < 400)
      @(posedge clk);
    wait_time = watch_request_cycle[0][block_waiting] - accept_cycle[ticket];
    if (watch_request_cycle[0][block_waiting] < 0 || wait_time > 64 + 64)
      report_error($sformatf("miss: block %0d waited %0d cycles for its fill request while three blocks stayed busy",
                             block_waiting, cycle - accept_cycle[ticket]));
    else
      $display("INFO starved miss requested its fill after %0d cycles", wait_time);
    stream_end(1);
    stream_port_tile[2] = -1;
    stream_port_tile[3] = -1;
    stream_slots = RAYS_PER_TILE;
    request_close(0, 30, sb.generation[0][30], 6, cycle);
    wait_idle(3000, "miss, starvation");
    for (int tile = 0; tile < TILES; tile++)
      miss_starve_stop(tile);

    // random misses under fill pressure, with stray and repeated beats
    set_block_pools(7, 333);
    l1_latency_min = 1;
    l1_latency_max = 40;
    l1_gap_max = 4;
    l1_reorder = 1'b1;
    l1_repeat_percent = 15;
    fill_req_policy = policy(1, 60, 0, 0, 0, 0);
    fork
      inject_strays(800, 41);
    join_none
    random_traffic(800, 24, 3);
    wait_idle(4000, "miss, random misses");
    check_counters("miss");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] waiting_data;
    bit waiting_error;
    bit waiting_done;
    int first_tile;
    int ticket;
    int strays;
    int start;
    logic saved_generation[TILES][RAYS_PER_TILE];
    hit_t hit;

    set_threshold(16'd3000);
    set_base(40'h33_0000_1000);
    set_block_pools(6, 91);
    l1_latency_min = 20;
    l1_latency_max = 60;
    l1_reorder = 1'b1;
    fork
      random_traffic_background(100000, 24, 3);
    join_none
    wait_cycles(190);
    foreach (l1_hold[t])
      l1_hold[t] = 1'b1;
    wait_cycles(60);

    // an access waiting for the core when the reset comes
    waiting_done = 1'b0;
    fork
      apb_access(1'b0, REG_THRESHOLD, 32'd0, 4'h0, waiting_data, waiting_error, waiting_done);
    join_none
    wait (apb_psel && apb_penable);
    wait_cycles(2);
    traffic_stop = 1'b1;
    core_reset_assert();
    if (prereset_fills.size() == 0)
      report_error("core_reset: no fill was outstanding when the reset came");
    wait_cycles(1);
    clear_port_traffic();
    core_reset_clear();
    foreach (l1_hold[t])
      l1_hold[t] = 1'b0;
    wait (!apb_busy);
    if (!waiting_done)
      report_error("core_reset: the APB access waiting for the core did not complete");
    else if (!waiting_error && waiting_data !== 32'd3000)
      report_error($sformatf("core_reset: the waiting read completed without pslverr but read %h", waiting_data));
    else
      $display("INFO the access caught by the core reset completed with pslverr %0d", waiting_error);

    // accesses during the reset
    apb_read(REG_ID, data, 1'b1);
    if (apb_last_waits != 0)
      report_error($sformatf("core_reset: a read during the reset took %0d wait states, it must complete at once", apb_last_waits));
    if (data !== 32'd0)
      report_error($sformatf("core_reset: a read during the reset returned %h", data));
    apb_write(REG_THRESHOLD, 32'd77, 1'b1);
    if (apb_last_waits != 0)
      report_error($sformatf("core_reset: a write during the reset took %0d wait states, it must complete at once", apb_last_waits));

    // a ray offered during the reset is taken in the first cycle of hit_ready
    first_tile = 0;
    for (int t = TILES - 1; t >= 0; t--) begin
      bit used = 1'b0;
      foreach (prereset_fills[i])
        if (prereset_fills[i].tag[4:2] == 3'(t))
          used = 1'b1;
      if (!used)
        first_tile = t;
    end
    hit = make_hit(first_tile, 3, 1'b1, 9'(traffic_blocks[first_tile][0]), -1, -1, 44);
    ticket = queue_record(5, hit, 0);
    request_close(first_tile, 3, 1'b1, 6, 0);
    wait (cycle - reset_fall_cycle >= 120);
    core_reset_release();
    wait_ready_rise(200);
    wait_accepted(ticket, 10, "core_reset: first-cycle hit");
    if (accepted(ticket) && accept_cycle[ticket] != first_ready_cycle)
      report_error($sformatf("core_reset: hit offered during the reset taken in cycle %0d, hit_ready rose in cycle %0d",
                             accept_cycle[ticket], first_ready_cycle));

    // beats of fills requested before the reset are stray
    strays = 0;
    for (int i = prereset_fills.size() - 1; i >= 0; i--)
      if (prereset_fills[i].tag[4:2] != 3'(first_tile) && strays < 6) begin
        queue_stray(prereset_fills[i].tag[4:2], prereset_fills[i].tag[1:0], 1'b0);
        queue_stray(prereset_fills[i].tag[4:2], prereset_fills[i].tag[1:0], 1'b1);
        prereset_fills.delete(i);
        strays += 2;
      end
    wait_idle(2000, "core_reset, first ray");

    // settings are back at their reset values
    apb_expect(REG_THRESHOLD, 32'hFFFF, "core_reset");
    apb_expect(REG_BASE_LO, 32'h0, "core_reset");
    apb_expect(REG_BASE_HI, 32'h0, "core_reset");
    apb_expect(REG_CTRL, 32'h1, "core_reset");
    check_counters("core_reset, after the first reset");

    // a busy run over every slot, a reset with no traffic, then every slot again
    // with the generation it had before, which a leftover slot state would drop
    set_block_pools(4, 211);
    l1_latency_min = 2;
    l1_latency_max = 10;
    $display("INFO core_reset: %0d requests from before the reset are left to send their last beat early", prereset_fills.size());
    l1_old_beats = 1'b1;
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < RAYS_PER_TILE; s++) begin
        logic generation = next_generation(t, s);
        int count = rng.range(1, 3);
        for (int i = 0; i < count; i++)
          void'(queue_record(int'(rng.below(PORTS)), make_hit(t, s, generation, 9'(traffic_blocks[t][rng.below(4)]),
                                                               -1, desired_state(), int'(rng.below(200))), 0));
        request_close(t, s, generation, int'(rng.below(PORTS)), 0);
      end
    wait_idle(4000, "core_reset, busy run");
    l1_old_beats = 1'b0;
    prereset_fills.delete();
    foreach (saved_generation[t, s])
      saved_generation[t][s] = sb.generation[t][s];
    core_reset_assert();
    wait_cycles(1);
    core_reset_clear();
    wait_cycles(30);
    core_reset_release();
    wait_ready_rise(200);
    if (ready_rise_latency.size() >= 2 && ready_rise_latency[0] != ready_rise_latency[ready_rise_latency.size() - 1])
      report_error($sformatf("core_reset: hit_ready rose %0d cycles after one reset and %0d after another",
                             ready_rise_latency[0], ready_rise_latency[ready_rise_latency.size() - 1]));
    $display("INFO hit_ready rises %0d cycles after rst_n", ready_rise_latency[0]);
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < RAYS_PER_TILE; s++) begin
        void'(queue_record(int'(rng.below(PORTS)), make_hit(t, s, saved_generation[t][s],
                                                             9'(traffic_blocks[t][0]), -1, -1, 9), 0));
        request_close(t, s, saved_generation[t][s], int'(rng.below(PORTS)), 0);
      end
    wait_idle(4000, "core_reset, every slot after an idle reset");
    check_counters("core_reset, every slot after an idle reset");

    // a hit held in T3 keeps its buffer slot, on every tile
    core_reset_assert();
    wait_cycles(1);
    core_reset_clear();
    wait_cycles(30);
    core_reset_release();
    wait_ready_rise(200);
    wait_apb_sees_core();
    for (int t = 0; t < TILES / 2; t++)
      fork
        t3_slot_guard(t, 0, 1);
        t3_slot_guard(t + TILES / 2, 4, 0);
      join
    wait_idle(2000, "core_reset, slot held from T3");
    check_counters("core_reset");
  endtask

  // Straight after a core reset a tile takes its buffer slots in the order 0,
  // 1, 2. Slots 0 and 2 wait for fills that the L1 holds and slot 1 holds
  // block A. Three calls fill the stalled lane from the final merge outwards
  // and a fourth waits in the tile, so the call of a fifth stops the back of
  // the pipeline two records later, with a hit on A in T3 and a miss behind
  // it waiting for a slot. Block N must not replace A under that hit.
  task automatic t3_slot_guard(int tile, int first_port, int call_lane);
    int block_a = find_block(1, 100 + 20 * tile);
    int block_held[2] = '{find_block(0, 300 + 20 * tile), find_block(0, 310 + 20 * tile)};
    int block_new = -1;
    int start;
    int tickets[3];
    logic generation;
    hit_t hit_a;
    hit_t probe;

    // slot 0 and slot 2 wait for held fills, slot 1 holds A
    block_hold[tile][block_held[0]] = 1'b1;
    block_hold[tile][block_held[1]] = 1'b1;
    void'(queue_record(first_port, make_hit(tile, 10, next_generation(tile, 10), 9'(block_held[0]), -1, -1, 3), 0));
    wait_cycles(10);
    generation = next_generation(tile, 11);
    void'(queue_record(first_port, state_hit(tile, 11, generation, block_a, STATE_TRANSLUCENT, 3), 0));
    request_close(tile, 11, generation, first_port + 1, 0);
    wait_cycles(60);
    void'(queue_record(first_port, make_hit(tile, 12, next_generation(tile, 12), 9'(block_held[1]), -1, -1, 3), 0));
    wait_cycles(10);

    // the hit to be held in T3, and a block whose state under it is not A's
    hit_a = state_hit(tile, 24, next_generation(tile, 24), block_a, STATE_TRANSLUCENT, 61);
    for (int b = 0; b < 511 && block_new < 0; b++) begin
      probe = hit_a;
      probe.block = 9'((block_a + 1 + b) % 512);
      if (hit_state(probe, sb.base) != STATE_TRANSLUCENT && probe.block != block_held[0] && probe.block != block_held[1])
        block_new = int'(probe.block);
    end
    sb.expect_ray(tile, 24, 0, 61, 1'b1, "hit held in T3 while its slot is wanted");

    // four calls on the stalled lane, each alone
    call_policy[call_lane] = policy(1, 0, 0, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      int slot = 14 + 2 * i - call_lane;
      void'(queue_record(first_port + i % 2, state_hit(tile, slot, next_generation(tile, slot), block_a, STATE_UNKNOWN_OPAQUE, 5), 0));
      wait_cycles(10);
    end

    // the fifth call, the miss on N and the hit on A, one a cycle
    start = cycle + 2;
    tickets[0] = queue_record(first_port, state_hit(tile, 22 - call_lane, next_generation(tile, 22 - call_lane), block_a,
                                                    STATE_UNKNOWN_OPAQUE, 5), start);
    tickets[1] = queue_record(first_port + 1, make_hit(tile, 26, next_generation(tile, 26), 9'(block_new), -1, STATE_TRANSLUCENT, 7),
                              start + 1);
    tickets[2] = queue_record(first_port + 2, hit_a, start + 2);
    expect_distance(tickets[0], tickets[1], 1, "slot held from T3");
    expect_distance(tickets[0], tickets[2], 2, "slot held from T3");
    wait_cycles(60);

    // release everything and end the rays
    call_policy[call_lane] = policy(0, 100, 0, 0, 0, 0);
    block_hold[tile][block_held[0]] = 1'b0;
    block_hold[tile][block_held[1]] = 1'b0;
    for (int slot = 0; slot < RAYS_PER_TILE; slot++)
      if (sb.phase[tile][slot] == SLOT_OPEN)
        request_close(tile, slot, sb.generation[tile][slot], first_port + 3, 0);
  endtask

  // APB RESET
  // The slave leaves presetn on the second pclk edge after it rises, so an
  // access set up with the rise waits two cycles longer than on an idle bus.
  task automatic check_release_waits(string what, int idle_waits, int expected);
    $display("INFO apb_reset: %s set up as presetn rose took %0d wait states, %0d on an idle bus", what,
             apb_last_waits, idle_waits);
    if (apb_last_waits != expected)
      report_error($sformatf("apb_reset: %s set up as presetn rose took %0d wait states, expected %0d", what,
                             apb_last_waits, expected));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit done;
    int idle_waits;
    int release_waits;
    logic [39:0] base = 40'h0A_BCDE_F000;
    set_threshold(16'hFFF0);
    set_base(base);
    set_block_pools(5, 70);
    l1_latency_min = 2;
    l1_latency_max = 20;
    l1_reorder = 1'b1;
    fork
      random_traffic_background(1500, 24, 2);
    join_none
    wait_cycles(200);
    apb_read(REG_THRESHOLD, data);
    idle_waits = apb_last_waits;
    release_waits = idle_waits + (apb_first_delay < 2 ? 2 - apb_first_delay : 0);

    // presetn falls in the access phase of a THRESHOLD write
    fork
      apb_access(1'b1, REG_THRESHOLD, 32'hFFE0, 4'hF, read_data, error, done);
    join_none
    wait (apb_psel && apb_penable);
    #(pclk_period_ns * 0.3);
    presetn = 1'b0;
    wait (!apb_busy);
    repeat (3) @(posedge pclk);

    // an access set up in the first cycle after presetn rises
    @(negedge pclk);
    presetn = 1'b1;
    repeat (apb_first_delay) @(negedge pclk);
    apb_access(1'b0, REG_THRESHOLD, 32'd0, 4'h0, data, error, done, 1'b1);
    if (!done || error)
      report_error($sformatf("apb_reset: the first access after presetn completed %0d with pslverr %0d", done, error));
    check_release_waits("THRESHOLD read", idle_waits, release_waits);
    if (done && !error) begin
      if (data !== 32'hFFF0 && data !== 32'hFFE0)
        report_error($sformatf("apb_reset: THRESHOLD reads %h, neither the old nor the new value", data));
      else
        sb.threshold = data[15:0];
    end
    apb_expect(REG_CTRL, 32'h1, "apb_reset");
    apb_expect(REG_BASE_LO, base[31:0], "apb_reset");
    apb_expect(REG_BASE_HI, {24'd0, base[39:32]}, "apb_reset");

    // presetn in the middle of a read, then with the bus idle
    fork
      apb_access(1'b0, REG_ID, 32'd0, 4'h0, read_data, error, done);
    join_none
    wait (apb_psel && apb_penable);
    presetn = 1'b0;
    wait (!apb_busy);
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (apb_first_delay) @(negedge pclk);
    apb_access(1'b0, REG_ID, 32'd0, 4'h0, data, error, done, 1'b1);
    if (!done || error || data !== ID_VALUE)
      report_error($sformatf("apb_reset: ID read after presetn gave %h, pslverr %0d", data, error));
    check_release_waits("ID read", idle_waits, release_waits);
    repeat (4) @(posedge pclk);
    #(pclk_period_ns * 0.37);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #(pclk_period_ns * 0.21);
    presetn = 1'b1;
    apb_expect(REG_THRESHOLD, 32'(sb.threshold), "apb_reset, idle pulse");

    wait (!traffic_running);
    wait_idle(6000, "apb_reset");
    check_counters("apb_reset");
  endtask


  // ERRORS
  function automatic logic [31:0] special_value(int number);
    case (number)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h3F80_0000;
      3: return 32'h3F7F_FFFF;
      4: return 32'h3F80_0001;
      5: return 32'h4000_0000;
      6: return 32'h7F80_0000;
      7: return 32'hFF80_0000;
      8: return 32'h7FC0_0000;
      9: return 32'hFFC0_0000;
      10: return 32'h7F80_0001;
      11: return 32'h0000_0001;
      12: return 32'h007F_FFFF;
      13: return 32'h0080_0000;
      14: return 32'hBF80_0000;
      15: return 32'h3F00_0000;
      16: return 32'h3EAA_AAAB;
      17: return 32'h3E80_0000;
      18: return 32'h3D80_0000;
      19: return 32'h3D7F_FFFF;
      20: return 32'h7F7F_FFFF;
      21: return 32'h8000_0001;
      22: return 32'h3F40_0000;
      default: return 32'h3F7F_F000;
    endcase
  endfunction

  task automatic test_errors();
    logic [31:0] data;
    register_t entry;
    int ticket;
    int tile;
    int slot;
    int count;
    int tickets[$];
    hit_t hit;
    logic generation;
    logic [39:0] base = 40'hC5_0000_0040;

    // register map at reset, masks of the settings, refused writes
    for (int i = 0; i < register_count(); i++) begin
      entry = register_entry(i);
      apb_expect(entry.address, entry.reset_value, "errors, reset value");
    end
    for (int i = 0; i < register_count(); i++) begin
      entry = register_entry(i);
      if (!entry.writable) begin
        apb_write(entry.address, ~entry.reset_value, 1'b1);
        apb_expect(entry.address, entry.reset_value, "errors, after a refused write");
      end else if (!entry.clear_on_write && entry.address != REG_CTRL) begin
        apb_write(entry.address, 32'hFFFF_FFFF);
        apb_expect(entry.address, entry.mask, "errors, write mask");
      end
    end
    apb_write(REG_THRESHOLD, 32'h0000_1234, 1'b0, 4'b0001);
    apb_expect(REG_THRESHOLD, 32'h0000_FF34, "errors, THRESHOLD byte strobe");
    apb_write(REG_THRESHOLD, 32'h0000_5600, 1'b0, 4'b0010);
    apb_expect(REG_THRESHOLD, 32'h0000_5634, "errors, THRESHOLD byte strobe");
    apb_write(REG_BASE_HI, 32'h0000_0000, 1'b0, 4'b0010);
    apb_expect(REG_BASE_HI, 32'h0000_00FF, "errors, BASE_HI byte strobe");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, "errors, CTRL mask");
    apb_write(REG_CTRL, 32'h1);
    apb_read(12'h014, data, 1'b1);
    if (data !== 0)
      report_error($sformatf("errors: unmapped read returned %h", data));
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h01C, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h100, 32'hFFFF_FFFF, 1'b1);
    apb_expect(12'h033, ID_VALUE, "errors, address bits 1:0 ignored");
    set_threshold(16'hFFFF);
    sb.base = 40'hFF_FFFF_FFC0;

    // hit ports refuse records while ENABLE is 0
    apb_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    tickets.delete();
    for (int p = 0; p < PORTS; p++) begin
      tickets.push_back(queue_record(p, make_hit(p, 0, 1'b0, 9'(5), -1, -1, 1), 0));
      request_close(p, 0, 1'b0, p, 0);
    end
    wait_cycles(60);
    foreach (tickets[i])
      if (accepted(tickets[i]))
        report_error($sformatf("errors: port %0d took a record while CTRL.ENABLE was 0", i));
    apb_write(REG_CTRL, 32'h1);
    wait_idle(2000, "errors, enable");

    // BASE cannot change while a ray is open
    ticket = queue_record(2, make_hit(0, 1, 1'b1, 9'(7), -1, -1, 1), 0);
    wait_accepted(ticket, 100, "errors, busy ray");
    wait_cycles(30);
    apb_expect(REG_STATUS, 32'h1, "errors, STATUS while a ray is open");
    apb_write(REG_BASE_LO, 32'h1234_5640, 1'b1);
    apb_write(REG_BASE_HI, 32'h12, 1'b1);
    apb_expect(REG_BASE_LO, 32'hFFFF_FFC0, "errors, BASE_LO after a refused write");
    apb_expect(REG_BASE_HI, 32'hFF, "errors, BASE_HI after a refused write");
    request_close(0, 1, 1'b1, 3, 0);
    wait_idle(2000, "errors, busy ray");

    // micro-triangle index at its limits: every hit reads an unknown state, so
    // its call carries the index
    set_base(base);
    count = 0;
    for (int level = 0; level <= 4; level++)
      for (int a = 0; a < 24; a++)
        for (int b = 0; b < 8; b++) begin
          int partner[8] = '{0, 2, 8, 15, 16, a, 0, 0};
          int size = 1 << level;
          int column = int'(rng.below(size > 1 ? size - 1 : 1));
          int row = int'(rng.below(size > 1 ? size - 1 - column : 1));
          int fraction = int'(rng.below(4096));
          tile = count % TILES;
          slot = (count / TILES) % RAYS_PER_TILE;
          hit = make_hit(tile, slot, 1'((count / (TILES * RAYS_PER_TILE)) % 2),
                         9'(find_block(1, 64 * tile + 2 * (count % 2))), level, -1, count % 256);
          hit.u = special_value(a);
          hit.v = special_value(partner[b]);
          if (b == 5)
            hit.v = float_from_fixed(rng.below((1 << level) * 4096 + 64), level + 12);

          // fractions that sum to exactly 4096, and to one less
          if (b >= 6) begin
            hit.u = float_from_fixed(column * 4096 + fraction, level + 12);
            hit.v = float_from_fixed(row * 4096 + (b == 6 ? 4096 : 4095) - fraction, level + 12);
          end
          if (rng.chance(50)) begin
            logic [31:0] swap = hit.u;
            hit.u = hit.v;
            hit.v = swap;
          end
          void'(queue_record(int'(rng.below(PORTS)), hit, 0));
          count++;
          if (count % (TILES * RAYS_PER_TILE) == 0 || (level == 4 && a == 23 && b == 7)) begin
            for (int t = 0; t < TILES; t++)
              for (int s = 0; s < RAYS_PER_TILE; s++)
                if (pending_hits[t][s] > 0 || sb.phase[t][s] == SLOT_OPEN)
                  request_close(t, s, 1'((count - 1) / (TILES * RAYS_PER_TILE) % 2), int'(rng.below(PORTS)), 0);
            wait_idle(4000, "errors, index limits");
          end
        end
    set_base(40'h0);

    // levels above 4 and slots of 32 or more are dropped and counted
    generation = next_generation(0, 4);
    sb.expect_ray(0, 4, 0, 30, 1'b0, "ray with level errors");
    ticket = queue_record(0, state_hit(0, 4, generation, 20, STATE_TRANSLUCENT, 10), 0);
    for (int level = 5; level <= 7; level++) begin
      hit = state_hit(0, 4, generation, 20, STATE_TRANSLUCENT, 100);
      hit.level = 3'(level);
      queue_after(ticket, level - 4, hit);
    end
    queue_after(ticket, 4, state_hit(0, 4, generation, 20, STATE_TRANSLUCENT, 20));
    wait_cycles(10);
    request_close(0, 4, generation, 5, cycle + 4);
    for (int s = 32; s < 64; s += 13) begin
      void'(queue_record(s % PORTS, make_hit(0, s, 1'b0, 9'(21), -1, -1, 5), 0));
      void'(queue_record((s + 1) % PORTS, end_record(0, s, 1'b1), 0));
    end

    // a second end marker is stale
    generation = next_generation(0, 8);
    ticket = queue_record(3, state_hit(0, 8, generation, 20, STATE_TRANSLUCENT, 10), 0);
    request_close(0, 8, generation, 4, 0);
    wait_cycles(20);
    void'(queue_record(6, end_record(0, 8, generation), 0));
    wait_idle(2000, "errors, dropped records");

    // an end marker that opens and commits a ray, then a hit of that ray in
    // the next cycle on the same port or on another, which is stale
    for (int i = 0; i < 8; i++) begin
      generation = next_generation(0, 14 + i % 4);
      sb.expect_ray(0, 14 + i % 4, 0, 0, 1'b1, "opened by its end marker");
      ticket = queue_record(i, end_record(0, 14 + i % 4, generation), 0);
      if (i < 4)
        void'(queue_record(i, state_hit(0, 14 + i % 4, generation, 20, STATE_TRANSLUCENT, 10), 0));
      else
        queue_after(ticket, (i + 3) % PORTS, state_hit(0, 14 + i % 4, generation, 20, STATE_TRANSLUCENT, 10));
      wait_idle(1000, "errors, hit after an opening end marker");
    end

    // the same end marker alone, then two hits of its ray together in the
    // next cycle, so that one of them is the second record of its cycle
    for (int i = 0; i < 2; i++) begin
      int tickets[3];
      int start = cycle + 3;
      generation = next_generation(0, 18 + i);
      sb.expect_ray(0, 18 + i, 0, 0, 1'b1, "opened by its end marker, two hits behind");
      tickets[0] = queue_record(4 * i, end_record(0, 18 + i, generation), start);
      tickets[1] = queue_record(4 * i + 1, state_hit(0, 18 + i, generation, 20, STATE_TRANSLUCENT, 10), start + 1);
      tickets[2] = queue_record(4 * i + 2, state_hit(0, 18 + i, generation, 20, STATE_TRANSLUCENT, 12), start + 1);
      expect_distance(tickets[0], tickets[1], 1, "errors, two hits after an opening end marker");
      expect_distance(tickets[0], tickets[2], 1, "errors, two hits after an opening end marker");
      wait_idle(1000, "errors, two hits after an opening end marker");
    end
    check_counters("errors, hits after opening end markers");

    // a threshold of 0 ends every ray at its first decided hit, and a ray
    // without hits at its end marker, with outcome 2 unless the hit is opaque
    set_threshold(16'd0);
    wait_cycles(10);
    for (int state = -1; state < 4; state++) begin
      int slot = 24 + state;
      int block = (state >= 2) ? find_block(1, 30) : 20;
      generation = next_generation(0, slot);
      sb.expect_ray(0, slot, state == STATE_OPAQUE ? 1 : 2, state == STATE_TRANSLUCENT ? 40 : 0, 1'b1,
                    $sformatf("threshold 0, first hit of state %0d", state));
      if (state >= 0)
        void'(queue_record(state + 1, state_hit(0, slot, generation, block, state, 40), 0));
      request_close(0, slot, generation, 6, 0);
    end
    wait_idle(1000, "errors, threshold 0");
    set_threshold(16'hFFFF);
    check_counters("errors");

    // any write clears a counter
    for (int i = 0; i < register_count(); i++) begin
      entry = register_entry(i);
      if (entry.clear_on_write)
        apb_write(entry.address, rng.word());
    end
    sb.error_count = 0;
    sb.stale_count = 0;
    sb.stray_count = 0;
    sb.result_count = 0;
    check_counters("errors, cleared counters");
  endtask

  // CALLS
  // Tile 0 with long call and result stalls, then a core reset while its call
  // queues are full behind a cancel record, then bursts of counted records.
  task automatic test_calls();
    int block_four = find_block(1, 140);
    int block_binary = find_block(0, 150);
    int blocks[$];
    logic generation;
    int ticket;
    traffic_tiles = '{0};
    traffic_weights = '{25, 15, 30, 30};
    l1_latency_min = 2;
    l1_latency_max = 20;
    l1_reorder = 1'b1;

    // call queues full for long stretches
    set_threshold(16'd700);
    set_block_pools(4, 120);
    for (int lane = 0; lane < 2; lane++) begin
      res_policy[lane] = policy(2, 70, 20, 120, 10, 60);
      call_policy[lane] = policy(2, 70, 20, 120, 10, 60);
    end
    fill_req_policy = policy(1, 80, 0, 0, 0, 0);
    random_traffic(1500, 16, 2);
    wait_idle(8000, "calls, stalled lanes");
    check_counters("calls, stalled lanes");

    // many blocks for three buffer slots, with long fills
    set_block_pools(12, 200);
    traffic_weights = '{40, 10, 25, 25};
    l1_latency_min = 5;
    l1_latency_max = 60;
    l1_gap_max = 3;
    l1_repeat_percent = 10;
    set_all_ready(1, 85, 0, 0, 0, 0);
    fill_req_policy = policy(1, 70, 0, 0, 0, 0);
    random_traffic(1500, 16, 2);
    wait_idle(8000, "calls, misses");
    check_counters("calls, misses");
    l1_gap_max = 0;
    l1_repeat_percent = 0;

    // misses while the call lanes stall, so that hits wait in the back of
    // the pipeline while slots are taken for new blocks
    set_block_pools(6, 260);
    traffic_weights = '{20, 5, 40, 35};
    l1_latency_min = 2;
    l1_latency_max = 12;
    for (int lane = 0; lane < 2; lane++)
      call_policy[lane] = policy(2, 60, 10, 60, 5, 30);
    fill_req_policy = policy(0, 100, 0, 0, 0, 0);
    random_traffic(1500, 16, 2);
    wait_idle(8000, "calls, misses under call stalls");
    check_counters("calls, misses under call stalls");

    // the reset finds the call queues full and fills held, twice, so that the
    // queue pointers stand at different places
    for (int round = 0; round < 2; round++)
      calls_reset(round, block_four, block_binary);

    // the blocks buffered before the reset hold other data now, and the
    // slots must all be free again
    set_all_ready(1, 80, 0, 0, 0, 0);
    traffic_blocks[0] = '{block_four, block_binary, 300, 301, 302, 303};
    random_traffic(600, 16, 2);
    wait_idle(4000, "calls, after the resets");
    check_counters("calls, after the resets");

    // bursts of error, stale and stray records on tile 0, two a cycle
    set_all_ready(0, 100, 0, 0, 0, 0);
    for (int i = 0; i < 40; i++) begin
      void'(queue_record(i % 2, make_hit(0, 32 + i % 32, 1'(i / 2), 9'(block_four), -1, -1, 3), 0));
      void'(queue_record(2 + i % 2, end_record(0, 33 + i % 30, 1'b0), 0));
    end
    generation = next_generation(0, 12);
    ticket = queue_record(4, make_hit(0, 12, generation, 9'(block_four), 4, -1, 3), 0);
    request_close(0, 12, generation, 5, 0);
    wait_idle(2000, "calls, error burst");
    for (int i = 0; i < 40; i++) begin
      void'(queue_record(4 + i % 2, make_hit(0, 12, generation, 9'(block_four), 4, -1, 3), 0));
      if (i % 4 == 0)
        void'(queue_record(6, end_record(0, 12, generation), 0));
    end
    for (int i = 0; i < 24; i++)
      queue_stray(0, i % 4, i % 3 == 0);
    wait_idle(2000, "calls, stale and stray bursts");
    check_counters("calls, bursts");
  endtask

  task automatic calls_reset(int round, int block_four, int block_binary);
    int first_slot = 8 * round;
    hit_t hit;
    set_threshold(16'd2000);
    set_all_ready(0, 100, 0, 0, 0, 0);
    warm_block(0, 31, block_four);
    warm_block(0, 30, block_binary);

    // calls on both lanes with nobody taking them, then opaque hits behind
    for (int lane = 0; lane < 2; lane++) begin
      call_policy[lane] = policy(1, 0, 0, 0, 0, 0);
      res_policy[lane] = policy(1, 0, 0, 0, 0, 0);
    end
    l1_hold[0] = 1'b1;
    for (int r = 0; r < 4; r++) begin
      int slot = first_slot + r;
      logic generation = next_generation(0, slot);
      for (int i = 0; i < 2 + (r + round) % 2; i++)
        void'(queue_record((r + i) % PORTS, state_hit(0, slot, generation, block_four, STATE_UNKNOWN_OPAQUE, 5 + i), cycle + i));
      void'(queue_record((r + 3) % PORTS, state_hit(0, slot, generation, block_four, STATE_OPAQUE, 1), cycle + 6));
      if (r < 2)
        request_close(0, slot, generation, (r + 5) % PORTS, cycle + 8);
    end

    // misses behind fills that the L1 holds
    for (int r = 4; r < 7; r++) begin
      int slot = first_slot + r;
      logic generation = next_generation(0, slot);
      void'(queue_record(r, make_hit(0, slot, generation, 9'(300 + r - 4), 4, -1, 7), cycle + 2));
    end
    wait_cycles(80 + 7 * round);

    // the reset
    core_reset_assert();
    wait_cycles(1);
    clear_port_traffic();
    core_reset_clear();
    l1_hold[0] = 1'b0;
    prereset_fills.delete();
    set_all_ready(0, 100, 0, 0, 0, 0);
    wait_cycles(30);
    core_reset_release();
    wait_ready_rise(200);
    wait_apb_sees_core();
    check_counters($sformatf("calls, reset round %0d", round));
  endtask

  // FOUR-STATE RESET
  task automatic test_xreset();
    logic [31:0] data;
    wait_cycles(40);
    apb_expect(REG_ID, ID_VALUE, "xreset");
    wait_cycles(20);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "order": test_order();
      "kill": test_kill();
      "sameray": test_sameray();
      "miss": test_miss();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "errors": test_errors();
      "hotspot": test_hotspot();
      "calls": test_calls();
      "xreset": test_xreset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    apb_trace = $test$plusargs("trace_apb");
    void'($value$plusargs("apb_first_delay=%d", apb_first_delay));
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    stimulus = new(rng);
    sb = new();
    foreach (pending_hits[t, s])
      pending_hits[t][s] = 0;
    foreach (slot_in_use[t, s])
      slot_in_use[t][s] = 1'b0;
    foreach (block_requested[t, b]) begin
      block_requested[t][b] = 1'b0;
      block_forbidden[t][b] = 1'b0;
      forbidden_note[t][b] = 0;
      watch_request_cycle[t][b] = -1;
    end
    foreach (l1_hold[t])
      l1_hold[t] = 1'b0;
    foreach (block_hold[t, b])
      block_hold[t][b] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_presenting[p] = 1'b0;
      stream_port_tile[p] = -1;
    end
    for (int t = 0; t < TILES; t++) begin
      stream_tile_enabled[t] = 1'b0;
      stream_seed_block[t] = -1;
      stream_block_next[t] = 0;
    end
    set_all_ready(0, 100, 0, 0, 0, 0);
    set_block_pools(5, 17);
    started = 1'b1;
    fork
      begin
        #(period_ns * watchdog_cycles);
        report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        end_bench();
      end
    join_none
    power_on_reset();
    run_test();
    end_bench();
  end

endmodule

package omu_ref;
  import omu_pkg::*;

  // ERROR REPORTING
  int error_total;
  int error_limit = 20;

  function automatic void report_error(string message);
    error_total++;
    if (error_total <= error_limit)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  class omu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit <= 1)
        return 0;
      return int'(next64() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value = next64();
      return value[63:32];
    endfunction
  endclass

  // GEOMETRY AND BLOCK CONTENTS
  // Class methods are compiled once, where package functions would be
  // expanded at every call of the bench.
  localparam logic [1:0] UNKNOWN_REGION = 2'b11;

  class omu_geometry;
    static function longint unsigned mix64(longint unsigned value);
      value ^= value >> 30;
      value *= 64'hBF58_476D_1CE4_E5B9;
      value ^= value >> 27;
      value *= 64'h94D0_49BB_1331_11EB;
      value ^= value >> 31;
      return value;
    endfunction

    // FP32 to fixed point with 12 bits below the grid
    static function int unsigned fixed_coordinate(logic [31:0] value, int unsigned level);
      int unsigned limit;
      int shift;
      longint unsigned significand;
      longint unsigned q;
      limit = (32'd1 << level) * 4096;
      if (value[30:23] == 8'hFF) begin
        if (value[22:0] != 0)
          return 0;
        return value[31] ? 0 : limit - 1;
      end
      if (value[31] || value[30:23] == 0)
        return 0;
      significand = {40'd0, 1'b1, value[22:0]};
      shift = int'(value[30:23]) - 150 + int'(level) + 12;
      if (shift >= 16)
        return limit - 1;
      if (shift >= 0)
        q = significand << shift;
      else if (shift <= -25)
        q = 0;
      else
        q = significand >> (-shift);
      if (q >= longint'(limit))
        return limit - 1;
      return int'(q);
    endfunction

    static function logic [7:0] triangle_index(logic [31:0] u, logic [31:0] v, logic [2:0] level);
      int unsigned size;
      int unsigned qu;
      int unsigned qv;
      int unsigned x;
      int unsigned y;
      bit inverted;
      int unsigned index;
      bit [1:0] digit;
      size = 1 << level;
      qu = fixed_coordinate(u, level);
      qv = fixed_coordinate(v, level);
      x = qu >> 12;
      y = qv >> 12;
      index = 0;
      if (x + y >= size) begin
        y = size - 1 - x;
        inverted = 0;
      end else begin
        inverted = ((qu & 4095) + (qv & 4095) >= 4096) && (x + y < size - 1);
      end
      for (int k = 0; k < int'(level); k++) begin
        case ({x[k], y[k], inverted})
          3'b000: begin digit = 0; inverted = 0; end
          3'b100: begin digit = 1; inverted = 0; end
          3'b010: begin digit = 2; inverted = 0; end
          3'b110: begin digit = 3; inverted = 1; end
          3'b001: begin digit = 3; inverted = 0; end
          3'b101: begin digit = 1; inverted = 1; end
          3'b011: begin digit = 2; inverted = 1; end
          default: begin digit = 0; inverted = 1; end
        endcase
        index += int'(digit) << (2 * k);
      end
      return index[7:0];
    endfunction

    // FP32 of q / 2^fraction_bits, truncated to 24 significant bits
    static function logic [31:0] float_from_fixed(longint unsigned q, int fraction_bits);
      int top;
      longint unsigned significand;
      if (q == 0)
        return 32'd0;
      top = 63;
      while (q[top] == 1'b0)
        top--;
      if (top > 23)
        significand = q >> (top - 23);
      else
        significand = q << (23 - top);
      return {1'b0, 8'(127 + top - fraction_bits), significand[22:0]};
    endfunction

    // Block contents are a pure function of the address. The top quarter of
    // the address space holds only unknown states, so every 4-state hit there
    // leaves as a call that shows its index.
    static function logic [511:0] block_data(logic [39:0] address);
      logic [511:0] data;
      for (int word = 0; word < 8; word++)
        data[64*word +: 64] = mix64({24'd0, address} * 64'd8 + longint'(word) + 64'h5151_0000_0000_0000);
      if (address[39:38] == UNKNOWN_REGION)
        for (int i = 0; i < 256; i++)
          data[2*i+1] = 1'b1;
      return data;
    endfunction

    static function logic [1:0] opacity_state(logic [511:0] data, logic four_state, logic [7:0] index);
      if (four_state)
        return data[2*index +: 2];
      return {1'b0, data[index]};
    endfunction

    static function logic [1:0] hit_state(hit_t hit, logic [39:0] base);
      return opacity_state(block_data(base + {25'd0, hit.block, 6'd0}), hit.four_state,
                           triangle_index(hit.u, hit.v, hit.level));
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    return omu_geometry::mix64(value);
  endfunction

  function automatic int unsigned fixed_coordinate(logic [31:0] value, int unsigned level);
    return omu_geometry::fixed_coordinate(value, level);
  endfunction

  function automatic logic [7:0] triangle_index(logic [31:0] u, logic [31:0] v, logic [2:0] level);
    return omu_geometry::triangle_index(u, v, level);
  endfunction

  function automatic logic [31:0] float_from_fixed(longint unsigned q, int fraction_bits);
    return omu_geometry::float_from_fixed(q, fraction_bits);
  endfunction

  function automatic logic [39:0] block_address(logic [39:0] base, logic [8:0] block);
    return base + {25'd0, block, 6'd0};
  endfunction

  function automatic logic [511:0] block_data(logic [39:0] address);
    return omu_geometry::block_data(address);
  endfunction

  function automatic logic block_format(logic [8:0] block);
    return block[0] ^ block[3] ^ block[6];
  endfunction

  function automatic logic [1:0] opacity_state(logic [511:0] data, logic four_state, logic [7:0] index);
    return omu_geometry::opacity_state(data, four_state, index);
  endfunction

  function automatic logic [1:0] hit_state(hit_t hit, logic [39:0] base);
    return omu_geometry::hit_state(hit, base);
  endfunction

  // HIT RECORDS
  class omu_stimulus;
    omu_random rng;

    function new(omu_random rng);
      this.rng = rng;
    endfunction

    // A hit whose barycentrics read the desired state of its block, where the
    // block has one; 2-state blocks take unknown as the matching known state.
    function hit_t make_hit(int tile, int slot, logic generation, logic [8:0] block, int level, int desired,
                            int attenuation, logic [39:0] base);
      hit_t hit;
      logic [511:0] data;
      int size;
      int qu;
      int qv;
      hit = '0;
      hit.tile = 3'(tile);
      hit.slot = 6'(slot);
      hit.generation = generation;
      hit.block = block;
      hit.four_state = block_format(block);
      hit.attenuation = 8'(attenuation);
      hit.level = (level < 0) ? 3'(rng.below(5)) : 3'(level);
      data = omu_geometry::block_data(base + {25'd0, block, 6'd0});
      if (!hit.four_state && desired >= 2)
        desired = desired - 2;
      for (int attempt = 0; attempt < 80; attempt++) begin
        if (attempt == 8 && level < 0)
          hit.level = 3'd4;
        size = 1 << hit.level;
        qu = int'(rng.below(size * 4096));
        if (rng.chance(85))
          qv = int'(rng.below(size * 4096 - qu));
        else
          qv = int'(rng.below(size * 4096));
        hit.u = omu_geometry::float_from_fixed(longint'(qu) * 256 + rng.below(256), int'(hit.level) + 20);
        hit.v = omu_geometry::float_from_fixed(longint'(qv) * 256 + rng.below(256), int'(hit.level) + 20);
        if (desired < 0 ||
            omu_geometry::opacity_state(data, hit.four_state, omu_geometry::triangle_index(hit.u, hit.v, hit.level)) == 2'(desired))
          break;
      end
      return hit;
    endfunction

    static function int find_block(int format, int start);
      for (int i = 0; i < 512; i++)
        if (block_format(9'((start + i) % 512)) == 1'(format))
          return (start + i) % 512;
      return start;
    endfunction
  endclass

  // REGISTER MAP
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    bit          writable;
    bit          clear_on_write;
  } register_t;

  function automatic int register_count();
    return 10;
  endfunction

  function automatic register_t register_entry(int number);
    register_t entry;
    case (number)
      0: entry = '{REG_CTRL, 32'h1, 32'h1, 1, 0};
      1: entry = '{REG_THRESHOLD, 32'hFFFF, 32'hFFFF, 1, 0};
      2: entry = '{REG_BASE_LO, 32'h0, 32'hFFFF_FFC0, 1, 0};
      3: entry = '{REG_BASE_HI, 32'h0, 32'hFF, 1, 0};
      4: entry = '{REG_STATUS, 32'h0, 32'h1, 0, 0};
      5: entry = '{REG_ERROR_COUNT, 32'h0, 32'hFFFF, 1, 1};
      6: entry = '{REG_STALE_COUNT, 32'h0, 32'hFFFF, 1, 1};
      7: entry = '{REG_STRAY_COUNT, 32'h0, 32'hFFFF, 1, 1};
      8: entry = '{REG_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, 1, 1};
      default: entry = '{REG_ID, ID_VALUE, 32'hFFFF_FFFF, 0, 0};
    endcase
    return entry;
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    for (int i = 0; i < register_count(); i++)
      if (register_entry(i).address == {address[11:2], 2'b00})
        return 1;
    return 0;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    return merged & mask;
  endfunction

  // RAY MODEL
  class omu_ray;
    logic [9:0]  id;
    logic [15:0] threshold;
    hit_t        hits[$];
    logic [1:0]  states[$];
    bit          called[$];
    int          call_count;
    bit          cancel_seen;
    bit          end_accepted;
    int          open_cycle;
    int          expect_outcome = -1;
    int          expect_attenuation = -1;
    bit          expect_no_calls;
    string       label;

    function new(logic [9:0] id, logic [15:0] threshold, int cycle);
      this.id = id;
      this.threshold = threshold;
      this.open_cycle = cycle;
    endfunction

    function string name();
      return $sformatf("ray %0d.%0d gen %0d%s", id[8:6], id[5:0], id[9], label == "" ? "" : {" (", label, ")"});
    endfunction

    function void add_hit(hit_t hit, logic [1:0] state);
      hits.push_back(hit);
      states.push_back(state);
      called.push_back(0);
    endfunction

    function int translucent_total();
      int total = 0;
      foreach (hits[i])
        if (states[i] == STATE_TRANSLUCENT) begin
          total += int'(hits[i].attenuation);
          if (total > 65535)
            total = 65535;
        end
      return total;
    endfunction

    function bit any_opaque();
      foreach (states[i])
        if (states[i] == STATE_OPAQUE)
          return 1;
      return 0;
    endfunction

    function int unknown_count();
      int count = 0;
      foreach (states[i])
        if (states[i][1])
          count++;
      return count;
    endfunction

    // Decision order is free, so an ended ray may report the sum of any
    // subset of its translucent hits.
    function bit attenuation_reachable(int value);
      bit reach[int];
      int sums[$];
      int translucent = 0;
      foreach (states[i])
        if (states[i] == STATE_TRANSLUCENT)
          translucent++;
      if (translucent > 14)
        return value <= translucent_total();
      reach[0] = 1;
      foreach (hits[i])
        if (states[i] == STATE_TRANSLUCENT) begin
          sums.delete();
          foreach (reach[s])
            sums.push_back(s);
          foreach (sums[j])
            reach[(sums[j] + int'(hits[i].attenuation) > 65535) ? 65535 : sums[j] + int'(hits[i].attenuation)] = 1;
        end
      return reach.exists(value);
    endfunction

    function string check_call(call_t call, int lane);
      if (lane != int'(id[0]))
        return $sformatf("%s: record on call lane %0d, expected lane %0d", name(), lane, id[0]);
      if (cancel_seen)
        return $sformatf("%s: call record after its cancel record", name());
      if (call.cancel) begin
        if ({call.v, call.u, call.attenuation, call.level, call.block, call.state, call.index} != 0)
          return $sformatf("%s: cancel record with nonzero fields %h", name(), call);
        if (call_count == 0)
          return $sformatf("%s: cancel record without any call", name());
        cancel_seen = 1;
        return "";
      end
      if (expect_no_calls)
        return $sformatf("%s: call index %0d state %0d where none may leave", name(), call.index, call.state);
      foreach (hits[i])
        if (!called[i] && states[i][1] && call.state == states[i] && call.block == hits[i].block &&
            call.level == hits[i].level && call.attenuation == hits[i].attenuation &&
            call.u == hits[i].u && call.v == hits[i].v &&
            call.index == triangle_index(hits[i].u, hits[i].v, hits[i].level)) begin
          called[i] = 1;
          call_count++;
          return "";
        end
      return $sformatf("%s: call matches no unknown hit (block %0d level %0d index %0d state %0d u %h v %h att %0d)",
                       name(), call.block, call.level, call.index, call.state, call.u, call.v, call.attenuation);
    endfunction

    function string check_result(result_t result);
      int total = translucent_total();
      bit opaque = any_opaque();
      string seen = $sformatf("seen outcome %0d attenuation %0d calls_issued %0d (%0d calls, cancel %0d)",
                              result.outcome, result.attenuation, result.calls_issued, call_count, cancel_seen);
      if (!end_accepted)
        return $sformatf("%s: result before its end marker, %s", name(), seen);
      if (expect_outcome >= 0 && int'(result.outcome) != expect_outcome)
        return $sformatf("%s: expected outcome %0d, %s", name(), expect_outcome, seen);
      if (expect_attenuation >= 0 && int'(result.attenuation) != expect_attenuation)
        return $sformatf("%s: expected attenuation %0d, %s", name(), expect_attenuation, seen);
      if (!opaque && total < int'(threshold)) begin
        if (result.outcome != OUTCOME_UNOCCLUDED || int'(result.attenuation) != total ||
            call_count != unknown_count() || cancel_seen || result.calls_issued != (unknown_count() > 0))
          return $sformatf("%s: expected outcome 0 attenuation %0d with %0d calls and no cancel, %s",
                           name(), total, unknown_count(), seen);
        return "";
      end
      if (result.outcome == OUTCOME_UNOCCLUDED || result.outcome == 2'd3)
        return $sformatf("%s: expected an ended ray (opaque %0d, total %0d, threshold %0d), %s",
                         name(), opaque, total, threshold, seen);
      if (result.outcome == OUTCOME_OPAQUE && !opaque)
        return $sformatf("%s: outcome 1 without an opaque hit, %s", name(), seen);
      if (opaque && total < int'(threshold) && result.outcome != OUTCOME_OPAQUE)
        return $sformatf("%s: expected outcome 1 (total %0d below threshold %0d), %s", name(), total, threshold, seen);
      if (result.outcome == OUTCOME_THRESHOLD && int'(result.attenuation) < int'(threshold))
        return $sformatf("%s: outcome 2 below threshold %0d, %s", name(), threshold, seen);
      if (!attenuation_reachable(int'(result.attenuation)))
        return $sformatf("%s: attenuation is no sum of translucent hits (total %0d), %s", name(), total, seen);
      if ((call_count > 0) != cancel_seen)
        return $sformatf("%s: ended ray needs a cancel record exactly when calls left, %s", name(), seen);
      if (result.calls_issued != (call_count > 0))
        return $sformatf("%s: calls_issued disagrees, %s", name(), seen);
      return "";
    endfunction
  endclass

  // SCOREBOARD
  typedef enum int {SLOT_FREE, SLOT_OPEN, SLOT_ENDED, SLOT_COMMITTED} slot_phase_t;

  typedef struct {
    bit    valid;
    int    outcome;
    int    attenuation;
    bit    no_calls;
    string label;
  } expectation_t;

  class omu_scoreboard;
    slot_phase_t  phase[TILES][RAYS_PER_TILE];
    logic         generation[TILES][RAYS_PER_TILE];
    omu_ray       ray[TILES][RAYS_PER_TILE];
    expectation_t expectation[TILES][RAYS_PER_TILE];
    logic [39:0]  base;
    logic [15:0]  threshold = 16'hFFFF;
    int           error_count;
    int           stale_count;
    int           stray_count;
    int           result_count;
    int           results_ok;
    int           outcome_count[4];
    int           calls_total;
    int           cancels_total;
    int           hits_accepted;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (phase[t, s]) begin
        phase[t][s] = SLOT_FREE;
        ray[t][s] = null;
        expectation[t][s].valid = 0;
      end
      base = 0;
      threshold = 16'hFFFF;
      error_count = 0;
      stale_count = 0;
      stray_count = 0;
      result_count = 0;
    endfunction

    function void expect_ray(int tile, int slot, int outcome, int attenuation, bit no_calls, string label);
      expectation[tile][slot] = '{1, outcome, attenuation, no_calls, label};
    endfunction

    function void open_ray(int tile, int slot, logic gen, int cycle);
      phase[tile][slot] = SLOT_OPEN;
      generation[tile][slot] = gen;
      ray[tile][slot] = new({gen, 3'(tile), 6'(slot)}, threshold, cycle);
      if (expectation[tile][slot].valid) begin
        ray[tile][slot].expect_outcome = expectation[tile][slot].outcome;
        ray[tile][slot].expect_attenuation = expectation[tile][slot].attenuation;
        ray[tile][slot].expect_no_calls = expectation[tile][slot].no_calls;
        ray[tile][slot].label = expectation[tile][slot].label;
        expectation[tile][slot].valid = 0;
      end
    endfunction

    // A record taken at a hit port, in acceptance order
    function void accept(hit_t record, int cycle);
      int tile = int'(record.tile);
      int slot = int'(record.slot);
      if (record.slot >= RAYS_PER_TILE) begin
        error_count++;
        return;
      end
      if (!record.end_marker && record.level > 4) begin
        if (phase[tile][slot] != SLOT_OPEN || generation[tile][slot] != record.generation)
          report_error($sformatf("bench: level %0d hit sent to slot %0d.%0d outside an open ray", record.level, tile, slot));
        error_count++;
        return;
      end
      case (phase[tile][slot])
        SLOT_FREE:
          open_ray(tile, slot, record.generation, cycle);
        SLOT_COMMITTED:
          if (record.generation == generation[tile][slot]) begin
            stale_count++;
            return;
          end else begin
            open_ray(tile, slot, record.generation, cycle);
          end
        default:
          if (phase[tile][slot] == SLOT_ENDED || record.generation != generation[tile][slot]) begin
            stale_count++;
            return;
          end
      endcase
      if (record.end_marker) begin
        phase[tile][slot] = SLOT_ENDED;
        ray[tile][slot].end_accepted = 1;
      end else begin
        hits_accepted++;
        ray[tile][slot].add_hit(record, hit_state(record, base));
      end
    endfunction

    function omu_ray find_ray(logic [9:0] id, output string problem);
      int tile = int'(id[8:6]);
      int slot = int'(id[5:0]);
      problem = "";
      if (slot >= RAYS_PER_TILE) begin
        problem = "slot out of range";
        return null;
      end
      if (phase[tile][slot] != SLOT_OPEN && phase[tile][slot] != SLOT_ENDED) begin
        problem = $sformatf("slot %0d.%0d is %s", tile, slot, phase[tile][slot].name());
        return null;
      end
      if (generation[tile][slot] != id[9]) begin
        problem = $sformatf("slot %0d.%0d holds generation %0d", tile, slot, generation[tile][slot]);
        return null;
      end
      return ray[tile][slot];
    endfunction

    function void take_call(call_t call, int lane);
      string problem;
      omu_ray target = find_ray(call.ray, problem);
      if (target == null) begin
        report_error($sformatf("%s record for ray %0d.%0d gen %0d on lane %0d that is not open: %s",
                               call.cancel ? "cancel" : "call", call.ray[8:6], call.ray[5:0], call.ray[9], lane, problem));
        return;
      end
      problem = target.check_call(call, lane);
      if (problem != "")
        report_error(problem);
      if (call.cancel)
        cancels_total++;
      else
        calls_total++;
    endfunction

    function void take_result(result_t result, int lane);
      string problem;
      omu_ray target = find_ray(result.ray, problem);
      result_count++;
      if (target == null) begin
        report_error($sformatf("result for ray %0d.%0d gen %0d on lane %0d that is not open: %s (outcome %0d attenuation %0d)",
                               result.ray[8:6], result.ray[5:0], result.ray[9], lane, problem, result.outcome, result.attenuation));
        return;
      end
      problem = target.check_result(result);
      if (problem != "")
        report_error(problem);
      else
        results_ok++;
      outcome_count[result.outcome]++;
      phase[result.ray[8:6]][result.ray[5:0]] = SLOT_COMMITTED;
    endfunction

    function int open_rays();
      int count = 0;
      foreach (phase[t, s])
        if (phase[t][s] == SLOT_OPEN || phase[t][s] == SLOT_ENDED)
          count++;
      return count;
    endfunction

    function void list_open_rays();
      int shown = 0;
      foreach (phase[t, s])
        if ((phase[t][s] == SLOT_OPEN || phase[t][s] == SLOT_ENDED) && shown < 8) begin
          report_error($sformatf("%s still %s with %0d hits, %0d calls, opened in cycle %0d", ray[t][s].name(),
                                 phase[t][s].name(), ray[t][s].hits.size(), ray[t][s].call_count, ray[t][s].open_cycle));
          shown++;
        end
    endfunction
  endclass

endpackage

// Miss queue: hits waiting for a buffer slot or its fill, and their replay into T3.
module omu_miss_queue
  import omu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // WRITES FROM T2
  input  logic                                    write_enable,
  input  logic [LANES-1:0]                        write_present,   // T2 holds a record
  input  logic [LANES-1:0]                        write_miss,
  input  hit_t [LANES-1:0]                        write_record,
  input  logic [LANES-1:0][7:0]                   late_index,   // index of last cycle's writes

  // BUFFER SLOTS
  input  logic [BUFFER_SLOTS-1:0][BLOCK_BITS-1:0] slot_tag,
  input  logic [BUFFER_SLOTS-1:0]                 slot_live,
  input  logic [BUFFER_SLOTS-1:0]                 slot_valid,
  output logic [BUFFER_SLOTS-1:0]                 slot_claim,
  output logic [BUFFER_SLOTS-1:0]                 slot_in_use,
  output logic                                    alloc_request,
  output logic [BLOCK_BITS-1:0]                   alloc_block,
  input  logic                                    alloc_grant,
  input  logic [1:0]                              alloc_slot,

  // REPLAY INTO T3
  input  logic                                    replay_enable,
  input  logic [LANES-1:0]                        lane_free,
  output logic [LANES-1:0]                        replay_valid,
  output hit_t                                    replay_record,
  output logic [1:0]                              replay_slot,
  output logic [7:0]                              replay_index,
  output logic                                    replay_force,

  // FLOW CONTROL
  output logic                                    low,
  output logic                                    starve_block,
  output logic                                    empty
);

  localparam int DEPTH = MISS_DEPTH;
  localparam int REPLAY_WAIT = 4;     // cycles a ready replay waits for an empty T3 lane
  localparam int STARVE_LIMIT = 64;

  logic [DEPTH-1:0]                  valid_q;
  logic [DEPTH-1:0]                  attached_q;
  logic [DEPTH-1:0]                  index_valid_q;
  logic [1:0]                        slot_q [DEPTH];
  hit_t                              record_q [DEPTH];
  logic [7:0]                        index_q [DEPTH];
  logic [DEPTH-1:0][DEPTH-1:0]       older;   // older[a][b]: a entered before b

  // WRITE PLACES
  // Lane 0 writes the first free entry and lane 1 the second, whether or not
  // they missed, so the gates and data selects do not wait for the tag
  // compare. Only a miss marks its entry valid.
  logic [DEPTH-1:0]            free;
  logic [DEPTH-1:0]            first_free;
  logic [DEPTH-1:0]            second_free;
  logic [LANES-1:0][DEPTH-1:0] write_place;
  logic [LANES-1:0][DEPTH-1:0] write_hot;

  assign free = ~valid_q;
  assign first_free = free & (~free + DEPTH'(1));
  assign second_free = (free & ~first_free) & (~(free & ~first_free) + DEPTH'(1));
  assign low = !((|first_free) && (|second_free));

  assign write_place[0] = (write_enable && write_present[0]) ? first_free : '0;
  assign write_place[1] = (write_enable && write_present[1]) ? second_free : '0;
  assign write_hot[0] = write_miss[0] ? write_place[0] : '0;
  assign write_hot[1] = write_miss[1] ? write_place[1] : '0;

  // INDEX CAPTURE
  // The index leaves its unit one cycle after the record enters the queue.
  logic [LANES-1:0][DEPTH-1:0] capture_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_hot <= '0;
    end else begin
      capture_hot <= write_hot;
    end
  end

  // SLOT MATCH
  // A waiting miss whose block is held or being filled attaches to that slot.
  // Only the oldest miss that matches no slot asks for a new one.
  logic [DEPTH-1:0][BUFFER_SLOTS-1:0] match;
  logic [DEPTH-1:0]                   attach;
  logic [DEPTH-1:0]                   candidate;
  logic [DEPTH-1:0]                   oldest_candidate;
  logic [1:0]                         match_slot [DEPTH];

  always_comb begin
    slot_claim = '0;
    slot_in_use = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        match[entry][slot] = valid_q[entry] && !attached_q[entry] && slot_live[slot]
                             && (slot_tag[slot] == record_q[entry].block);
        slot_in_use[slot] = slot_in_use[slot] || (valid_q[entry] && attached_q[entry] && (slot_q[entry] == 2'(slot)));
      end
      attach[entry] = |match[entry];
      match_slot[entry] = {match[entry][2], match[entry][1]};
      candidate[entry] = valid_q[entry] && !attached_q[entry] && !attach[entry];
      slot_claim = slot_claim | match[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest_candidate[entry] = candidate[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if ((other != entry) && candidate[other] && older[other][entry]) begin
          oldest_candidate[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    alloc_block = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      alloc_block = alloc_block | (record_q[entry].block & {BLOCK_BITS{oldest_candidate[entry]}});
    end
  end

  assign alloc_request = |candidate;

  // REPLAY
  // A replay takes a T3 lane that T2 leaves empty. After REPLAY_WAIT cycles
  // without one, the front of the pipeline stops for a cycle to make room.
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] oldest_ready;
  logic [DEPTH-1:0] replay_take;
  logic             fire;

  logic [BUFFER_SLOTS-1:0] slot_hot [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        slot_hot[entry][slot] = slot_q[entry] == 2'(slot);
      end
      ready[entry] = valid_q[entry] && attached_q[entry] && index_valid_q[entry] && |(slot_valid & slot_hot[entry]);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest_ready[entry] = ready[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if ((other != entry) && ready[other] && older[other][entry]) begin
          oldest_ready[entry] = 1'b0;
        end
      end
    end
  end

  assign fire = replay_enable && (|ready) && (|lane_free);
  assign replay_valid = fire ? (lane_free[0] ? 2'b01 : 2'b10) : 2'b00;
  assign replay_take = fire ? oldest_ready : '0;

  always_comb begin
    replay_record = '0;
    replay_slot = '0;
    replay_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      replay_record = replay_record | (record_q[entry] & {HIT_BITS{oldest_ready[entry]}});
      replay_slot = replay_slot | (slot_q[entry] & {2{oldest_ready[entry]}});
      replay_index = replay_index | (index_q[entry] & {8{oldest_ready[entry]}});
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
        attached_q[entry] <= 1'b0;
        index_valid_q[entry] <= 1'b0;
      end else if (write_hot[0][entry] || write_hot[1][entry]) begin
        valid_q[entry] <= 1'b1;
        attached_q[entry] <= 1'b0;
        index_valid_q[entry] <= 1'b0;
      end else begin
        if (replay_take[entry]) begin
          valid_q[entry] <= 1'b0;
        end
        if (attach[entry] || (alloc_grant && oldest_candidate[entry])) begin
          attached_q[entry] <= 1'b1;
        end
        if (capture_hot[0][entry] || capture_hot[1][entry]) begin
          index_valid_q[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (attach[entry]) begin
        slot_q[entry] <= match_slot[entry];
      end else if (alloc_grant && oldest_candidate[entry]) begin
        slot_q[entry] <= alloc_slot;
      end
    end
  end

  // ENTRY DATA
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       record_clk;
    logic       index_clk;
    hit_t       record;
    logic [7:0] index;

    omu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (write_place[0][entry] || write_place[1][entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= second_free[entry] ? write_record[1] : write_record[0];
    end

    assign record_q[entry] = record;

    omu_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (capture_hot[0][entry] || capture_hot[1][entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index <= capture_hot[1][entry] ? late_index[1] : late_index[0];
    end

    assign index_q[entry] = index;
  end

  // AGE ORDER
  // One flop per pair of entries. An entry written now is younger than every
  // other, and lane 1's write is younger than lane 0's.
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic [PAIRS-1:0] earlier;   // for a < b, a entered before b

  function automatic int pair(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  always_comb begin
    for (int row = 0; row < DEPTH; row++) begin
      for (int column = 0; column < DEPTH; column++) begin
        if (row < column) begin
          older[row][column] = earlier[pair(row, column)];
        end else if (row > column) begin
          older[row][column] = !earlier[pair(column, row)];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = first + 1; second < DEPTH; second++) begin
        if (write_hot[1][second]) begin
          earlier[pair(first, second)] <= 1'b1;
        end else if (write_hot[1][first]) begin
          earlier[pair(first, second)] <= 1'b0;
        end else if (write_hot[0][second]) begin
          earlier[pair(first, second)] <= 1'b1;
        end else if (write_hot[0][first]) begin
          earlier[pair(first, second)] <= 1'b0;
        end
      end
    end
  end

  // WAIT COUNTERS
  logic [$clog2(REPLAY_WAIT+1)-1:0]  replay_wait;
  logic [$clog2(STARVE_LIMIT+1)-1:0] starve_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= '0;
      starve_wait <= '0;
    end else begin
      if (!(|ready) || fire) begin
        replay_wait <= '0;
      end else if (!replay_force) begin
        replay_wait <= replay_wait + 1'b1;
      end
      if (!alloc_request || alloc_grant) begin
        starve_wait <= '0;
      end else if (!starve_block) begin
        starve_wait <= starve_wait + 1'b1;
      end
    end
  end

  // The force comes from the counter alone, because it stops the front of the
  // pipeline. It needs REPLAY_WAIT of one or more: the counter only reaches
  // it while a replay is ready, and a ready entry leaves only by a replay.
  assign replay_force = replay_wait == ($bits(replay_wait))'(REPLAY_WAIT);
  assign starve_block = starve_wait == ($bits(starve_wait))'(STARVE_LIMIT);
  assign empty = !(|valid_q);

endmodule

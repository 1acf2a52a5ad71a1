// Buffer slot tags, fill requests, fill writes and slot allocation of one tile.
module omu_slot_manager
  import omu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    cfg_invalidate,

  // T2 TAG COMPARE
  input  logic [LANES-1:0]                        lookup_valid,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]        lookup_block,
  input  logic                                    lookup_advance,
  output logic [LANES-1:0]                        lookup_hit,
  output logic [LANES-1:0][1:0]                   lookup_slot,

  // SLOTS FOR THE MISS QUEUE
  output logic [BUFFER_SLOTS-1:0][BLOCK_BITS-1:0] slot_tag,
  output logic [BUFFER_SLOTS-1:0]                 slot_live,    // valid or filling
  output logic [BUFFER_SLOTS-1:0]                 slot_valid,
  input  logic [BUFFER_SLOTS-1:0]                 slot_in_use,  // hits waiting on it or reading it
  input  logic [BUFFER_SLOTS-1:0]                 slot_claim,   // a waiting miss attaches to it now
  input  logic                                    alloc_request,
  input  logic [BLOCK_BITS-1:0]                   alloc_block,
  output logic                                    alloc_grant,
  output logic [1:0]                              alloc_slot,

  // FILL REQUEST
  output logic                                    fill_req_valid,
  input  logic                                    fill_req_ready,
  output logic [BLOCK_BITS-1:0]                   fill_req_block,
  output logic [1:0]                              fill_req_slot,

  // FILL RETURN
  input  logic                                    fill_valid,
  input  logic                                    fill_last,
  input  logic [1:0]                              fill_slot,
  input  logic [FILL_BEAT_BITS-1:0]               fill_data,
  output logic                                    buffer_write,
  output logic                                    buffer_last,
  output logic [1:0]                              buffer_slot,
  output logic [FILL_BEAT_BITS-1:0]               buffer_data,
  output logic                                    stray,
  output logic                                    busy
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_OWED,     // reserved, request not yet in the request register
    FILL_SENT,     // request in the register, not yet taken
    FILL_FIRST,    // waiting for bits 255:0
    FILL_SECOND    // waiting for bits 511:256
  } fill_state_t;

  fill_state_t [BUFFER_SLOTS-1:0]                 fill_state;
  logic [BUFFER_SLOTS-1:0]                        valid_q;
  logic [BUFFER_SLOTS-1:0][BLOCK_BITS-1:0]        tag_q;
  logic [BUFFER_SLOTS-1:0][BUFFER_SLOTS-1:0]      older;   // older[a][b]: a used before b

  // TAG COMPARE
  // A slot matched in T2 cannot be taken in the same cycle, because the hit
  // holds it only from T3 on.
  logic [LANES-1:0][BUFFER_SLOTS-1:0] compare_hit;
  logic [BUFFER_SLOTS-1:0]            compared;

  always_comb begin
    compared = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        compare_hit[lane][slot] = lookup_valid[lane] && valid_q[slot] && (tag_q[slot] == lookup_block[lane]);
      end
      lookup_hit[lane] = |compare_hit[lane];
      lookup_slot[lane] = {compare_hit[lane][2], compare_hit[lane][1]};
      compared = compared | compare_hit[lane];
    end
  end

  // SLOT STATE FOR THE MISS QUEUE
  always_comb begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      slot_live[slot] = valid_q[slot] || (fill_state[slot] != FILL_IDLE);
    end
  end

  assign slot_tag = tag_q;
  assign slot_valid = valid_q;

  // ALLOCATION
  // The least recently used free slot is taken. A free slot is neither filling
  // nor needed by a hit in flight.
  logic [BUFFER_SLOTS-1:0] free;
  logic [BUFFER_SLOTS-1:0] pick;

  always_comb begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      free[slot] = (fill_state[slot] == FILL_IDLE) && !slot_in_use[slot] && !slot_claim[slot] && !compared[slot];
    end
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      pick[slot] = free[slot];
      for (int other = 0; other < BUFFER_SLOTS; other++) begin
        if ((other != slot) && free[other] && !older[slot][other]) begin
          pick[slot] = 1'b0;
        end
      end
    end
  end

  assign alloc_grant = alloc_request && (|free);
  assign alloc_slot = {pick[2], pick[1]};

  // RECENT USE
  // One flop per pair of slots. Uses in T2 come first and the allocation last.
  localparam int PAIRS = BUFFER_SLOTS * (BUFFER_SLOTS - 1) / 2;

  logic [PAIRS-1:0]        earlier;        // for a < b, a used before b
  logic [PAIRS-1:0]        next_earlier;
  logic [BUFFER_SLOTS-1:0] touch;

  function automatic int pair(input int first, input int second);
    return first * BUFFER_SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  always_comb begin
    for (int row = 0; row < BUFFER_SLOTS; row++) begin
      for (int column = 0; column < BUFFER_SLOTS; column++) begin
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

  always_comb begin
    next_earlier = earlier;
    touch = '0;
    for (int step = 0; step <= LANES; step++) begin
      if (step < LANES) begin
        touch = compare_hit[step] & {BUFFER_SLOTS{lookup_advance}};
      end else begin
        touch = pick & {BUFFER_SLOTS{alloc_grant}};
      end
      for (int first = 0; first < BUFFER_SLOTS; first++) begin
        for (int second = first + 1; second < BUFFER_SLOTS; second++) begin
          if (touch[first]) begin
            next_earlier[pair(first, second)] = 1'b0;
          end else if (touch[second]) begin
            next_earlier[pair(first, second)] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      earlier <= '1;
    end else begin
      earlier <= next_earlier;
    end
  end

  // FILL RETURN REGISTER
  logic                      beat_valid;
  logic                      beat_last;
  logic [1:0]                beat_slot;
  logic [FILL_BEAT_BITS-1:0] beat_data;
  logic                      beat_clk;
  logic                      beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  omu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= fill_last;
    beat_slot <= fill_slot;
    beat_data <= fill_data;
  end

  // A beat is taken only by a slot waiting for exactly that half. Anything
  // else is a stray, including a repeat of the first half.
  always_comb begin
    beat_taken = 1'b0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      if (beat_slot == 2'(slot)) begin
        beat_taken = ((fill_state[slot] == FILL_FIRST) && !beat_last) || ((fill_state[slot] == FILL_SECOND) && beat_last);
      end
    end
    beat_taken = beat_taken && beat_valid;
  end

  assign buffer_write = beat_taken;
  assign buffer_last = beat_last;
  assign buffer_slot = beat_slot;
  assign buffer_data = beat_data;
  assign stray = beat_valid && !beat_taken;

  // FILL REQUEST REGISTER
  logic [BUFFER_SLOTS-1:0] owed;
  logic [BUFFER_SLOTS-1:0] load_pick;
  logic                    request_free;
  logic                    request_load;
  logic                    request_taken;

  always_comb begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      owed[slot] = fill_state[slot] == FILL_OWED;
    end
  end

  assign load_pick = owed & (~owed + BUFFER_SLOTS'(1));
  assign request_taken = fill_req_valid && fill_req_ready;
  assign request_free = !fill_req_valid || fill_req_ready;
  assign request_load = request_free && (|owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
    end else if (request_free) begin
      fill_req_valid <= |owed;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      fill_req_slot <= {load_pick[2], load_pick[1]};
      fill_req_block <= load_pick[2] ? tag_q[2] : (load_pick[1] ? tag_q[1] : tag_q[0]);
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      if (!rst_n) begin
        fill_state[slot] <= FILL_IDLE;
        valid_q[slot] <= 1'b0;
      end else begin
        if (alloc_grant && pick[slot]) begin
          fill_state[slot] <= FILL_OWED;
          valid_q[slot] <= 1'b0;
        end else if (request_load && load_pick[slot]) begin
          fill_state[slot] <= FILL_SENT;
        end else if (request_taken && (fill_req_slot == 2'(slot))) begin
          fill_state[slot] <= FILL_FIRST;
        end else if (beat_taken && (beat_slot == 2'(slot))) begin
          if (beat_last) begin
            fill_state[slot] <= FILL_IDLE;
            valid_q[slot] <= 1'b1;
          end else begin
            fill_state[slot] <= FILL_SECOND;
          end
        end else if (cfg_invalidate) begin
          valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      if (alloc_grant && pick[slot]) begin
        tag_q[slot] <= alloc_block;
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      busy = busy || (fill_state[slot] != FILL_IDLE);
    end
  end

endmodule

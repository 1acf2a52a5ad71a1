// Record filter at the head of the input FIFO (T0).
module omu_t0_filter
  import omu_pkg::*;
(
  input  logic                            issue,
  input  logic [LANES-1:0]                head_valid,
  input  hit_t [LANES-1:0]                head,        // lane 0 is the older record

  // RAY TABLE
  input  logic [RAYS_PER_TILE-1:0]        ray_open,
  input  logic [RAYS_PER_TILE-1:0]        ray_committed,
  input  logic [RAYS_PER_TILE-1:0]        ray_generation,
  input  logic [RAYS_PER_TILE-1:0]        ray_end_seen,
  input  logic [RAYS_PER_TILE-1:0]        ray_ended,

  // T1 ACTIONS THAT REACH THE TABLE AT THE END OF THIS CYCLE
  input  logic [LANES-1:0]                pending_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] pending_slot,
  input  logic [LANES-1:0]                pending_generation,
  input  logic [LANES-1:0]                pending_open,
  input  logic [LANES-1:0]                pending_end,

  // DECISIONS
  output logic [LANES-1:0]                pop,
  output logic [LANES-1:0]                act_valid,
  output logic [LANES-1:0]                act_open,
  output logic [LANES-1:0]                act_end,
  output logic [LANES-1:0]                act_hit,
  output logic [LANES-1:0]                error,
  output logic [LANES-1:0]                stale
);

  logic [LANES-1:0]               take;
  logic [RAYS_PER_TILE-1:0]       slot_hot;
  logic                           is_open;
  logic                           is_committed;
  logic                           generation;
  logic                           end_seen;
  logic                           ended;
  logic                           is_end;
  logic                           bad;
  logic                           same_generation;
  logic                           opens;
  logic                           live;

  assign take = head_valid & {LANES{issue}};
  assign pop = take;

  always_comb begin
    act_valid = '0;
    act_open = '0;
    act_end = '0;
    act_hit = '0;
    error = '0;
    stale = '0;
    slot_hot = '0;
    is_open = 1'b0;
    is_committed = 1'b0;
    generation = 1'b0;
    end_seen = 1'b0;
    ended = 1'b0;
    is_end = 1'b0;
    bad = 1'b0;
    same_generation = 1'b0;
    opens = 1'b0;
    live = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      // TABLE LOOKUP
      for (int entry = 0; entry < RAYS_PER_TILE; entry++) begin
        slot_hot[entry] = head[lane].slot == SLOT_BITS'(entry);
      end
      is_open = |(ray_open & slot_hot);
      is_committed = |(ray_committed & slot_hot);
      generation = |(ray_generation & slot_hot);
      end_seen = |(ray_end_seen & slot_hot);
      ended = |(ray_ended & slot_hot);

      // T1 FORWARDING
      for (int stage = 0; stage < LANES; stage++) begin
        if (pending_valid[stage] && (pending_slot[stage] == head[lane].slot)) begin
          if (pending_open[stage]) begin
            is_open = 1'b1;
            is_committed = 1'b0;
            generation = pending_generation[stage];
            end_seen = pending_end[stage];
            ended = 1'b0;
          end else if (pending_end[stage]) begin
            end_seen = 1'b1;
          end
        end
      end

      // OLDER RECORD OF THIS CYCLE
      if ((lane == 1) && act_valid[0] && (head[0].slot == head[1].slot)) begin
        if (act_open[0]) begin
          is_open = 1'b1;
          is_committed = 1'b0;
          generation = head[0].generation;
          end_seen = act_end[0];
          ended = 1'b0;
        end else if (act_end[0]) begin
          end_seen = 1'b1;
        end
      end

      // DECISION
      is_end = head[lane].end_marker;
      bad = (head[lane].slot >= SLOT_BITS'(RAYS_PER_TILE)) || (!is_end && (head[lane].level > 3'd4));
      same_generation = generation == head[lane].generation;
      opens = !bad && ((!is_open && !is_committed) || (is_committed && !same_generation));
      live = !bad && is_open && same_generation && !end_seen;
      act_open[lane] = take[lane] && opens;
      act_end[lane] = take[lane] && is_end && (opens || live);
      act_hit[lane] = take[lane] && !is_end && (opens || (live && !ended));
      act_valid[lane] = act_open[lane] || act_end[lane] || act_hit[lane];
      error[lane] = take[lane] && bad;
      stale[lane] = take[lane] && !bad && !opens && !live;
    end
  end

endmodule

// Same-ray merge of the two lanes and forwarding selects from T4, in T3.
module omu_ray_merge
  import omu_pkg::*;
(
  input  logic [LANES-1:0]                valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] slot,
  input  logic [LANES-1:0][7:0]           attenuation,
  input  logic [2*LANES-1:0]              buffer_state,   // lane 0 in bits 1:0
  input  logic [LANES-1:0]                decide_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] decide_slot,
  output logic [LANES-1:0][1:0]           state,
  output logic                            same_ray,
  output logic [LANES-1:0][8:0]           addend,
  output logic [LANES-1:0]                opaque_any,
  output logic [LANES-1:0][LANES-1:0]     forward
);

  logic [LANES-1:0] translucent;
  logic [LANES-1:0] opaque;
  logic [8:0]       pair_sum;
  logic [8:0]       shared_addend;

  // STATES
  assign state[0] = buffer_state[1:0];
  assign state[1] = buffer_state[3:2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      translucent[lane] = state[lane] == STATE_TRANSLUCENT;
      opaque[lane] = state[lane] == STATE_OPAQUE;
    end
  end

  // SAME RAY ON BOTH LANES
  // The pair sum is built from the stage registers while the states are read,
  // and the states only pick among the four sums at the end.
  assign same_ray = valid[0] && valid[1] && (slot[0] == slot[1]);
  assign pair_sum = {1'b0, attenuation[0]} + {1'b0, attenuation[1]};

  always_comb begin
    case (translucent)
      2'b11: shared_addend = pair_sum;
      2'b01: shared_addend = {1'b0, attenuation[0]};
      2'b10: shared_addend = {1'b0, attenuation[1]};
      default: shared_addend = '0;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (same_ray) begin
        addend[lane] = shared_addend;
      end else if (translucent[lane]) begin
        addend[lane] = {1'b0, attenuation[lane]};
      end else begin
        addend[lane] = '0;
      end
    end
  end

  assign opaque_any[0] = opaque[0] || (same_ray && opaque[1]);
  assign opaque_any[1] = opaque[1] || (same_ray && opaque[0]);

  // FORWARDING FROM T4
  // T4 writes the table at the end of this cycle, so the read here misses that
  // write. The select is registered and T4 takes the written value instead.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < LANES; source++) begin
        forward[lane][source] = decide_valid[source] && (decide_slot[source] == slot[lane]);
      end
    end
  end

endmodule

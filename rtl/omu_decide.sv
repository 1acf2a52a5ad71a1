// Decision of both lanes' hits against their rays (T4).
module omu_decide
  import omu_pkg::*;
(
  input  logic                             clk,
  input  logic                             advance,
  input  logic [2:0]                       tile_id,
  input  logic [ATTEN_BITS-1:0]            threshold,

  // T4 REGISTERS
  input  logic [LANES-1:0]                 valid,
  input  hit_t [LANES-1:0]                 record,
  input  logic [LANES-1:0][7:0]            index,
  input  logic [LANES-1:0][1:0]            state,
  input  logic [LANES-1:0][ATTEN_BITS-1:0] old_attenuation,
  input  logic [LANES-1:0]                 old_ended,
  input  logic [LANES-1:0]                 old_calls_issued,
  input  logic [LANES-1:0][LANES-1:0]      forward,
  input  logic                             same_ray,     // stale unless both lanes are valid
  input  logic [LANES-1:0][8:0]            addend,
  input  logic [LANES-1:0]                 opaque_any,

  // RAY TABLE
  output logic [LANES-1:0]                 write_valid,
  output logic [LANES-1:0][ATTEN_BITS-1:0] write_attenuation,
  output logic [LANES-1:0]                 write_end,
  output logic [LANES-1:0]                 write_opaque,
  output logic [LANES-1:0]                 write_calls_issued,
  output logic [LANES-1:0]                 done_valid,
  output logic [LANES-1:0]                 done_call,

  // SHADER CALLS
  output logic [LANES-1:0]                 call_maybe,   // may emit, for the queue clock gates
  output logic [LANES-1:0]                 call_emit,
  output logic [LANES-1:0]                 call_lane,
  output call_t [LANES-1:0]                call_record
);

  // LAST WRITE PER LANE
  logic [LANES-1:0][ATTEN_BITS-1:0] last_attenuation;
  logic [LANES-1:0]                 last_ended;
  logic [LANES-1:0]                 last_calls_issued;

  // DECISION
  logic [LANES-1:0][ATTEN_BITS-1:0] current_attenuation;
  logic [LANES-1:0]                 current_ended;
  logic [LANES-1:0]                 current_calls_issued;
  logic [LANES-1:0][ATTEN_BITS:0]   sum;
  logic [LANES-1:0]                 reach;
  logic [LANES-1:0][ATTEN_BITS-1:0] new_attenuation;
  logic [LANES-1:0]                 live;
  logic [LANES-1:0]                 ends;
  logic [LANES-1:0]                 call;
  logic [LANES-1:0]                 cancel;
  logic [LANES-1:0]                 merged_calls_issued;
  logic                             pair;

  // The flag travels in lane 0's data register, which keeps an old value while
  // lane 0 is empty.
  assign pair = same_ray && valid[0] && valid[1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (forward[lane][0]) begin
        current_attenuation[lane] = last_attenuation[0];
        current_ended[lane] = last_ended[0];
        current_calls_issued[lane] = last_calls_issued[0];
      end else if (forward[lane][1]) begin
        current_attenuation[lane] = last_attenuation[1];
        current_ended[lane] = last_ended[1];
        current_calls_issued[lane] = last_calls_issued[1];
      end else begin
        current_attenuation[lane] = old_attenuation[lane];
        current_ended[lane] = old_ended[lane];
        current_calls_issued[lane] = old_calls_issued[lane];
      end

      sum[lane] = {1'b0, current_attenuation[lane]} + {8'b0, addend[lane]};
      reach[lane] = sum[lane] >= {1'b0, threshold};
      new_attenuation[lane] = sum[lane][ATTEN_BITS] ? '1 : sum[lane][ATTEN_BITS-1:0];
      live[lane] = valid[lane] && !current_ended[lane];
      ends[lane] = live[lane] && (opaque_any[lane] || reach[lane]);
      call[lane] = live[lane] && !ends[lane] && state[lane][1];
      cancel[lane] = ends[lane] && current_calls_issued[lane];
    end

    // One cancel record for a ray that both lanes end together.
    if (pair) begin
      cancel[1] = 1'b0;
    end

    merged_calls_issued[0] = current_calls_issued[0] || call[0] || cancel[0] || (pair && (call[1] || cancel[1]));
    merged_calls_issued[1] = current_calls_issued[1] || call[1] || cancel[1] || (pair && (call[0] || cancel[0]));
  end

  // TABLE WRITES
  assign write_valid = live & {LANES{advance}};
  assign write_attenuation = new_attenuation;
  assign write_end = ends;
  assign write_opaque = opaque_any;
  assign write_calls_issued = merged_calls_issued;
  assign done_valid = valid & {LANES{advance}};
  assign done_call = call | cancel;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (advance && valid[lane]) begin
        last_attenuation[lane] <= live[lane] ? new_attenuation[lane] : current_attenuation[lane];
        last_ended[lane] <= current_ended[lane] || ends[lane];
        last_calls_issued[lane] <= live[lane] ? merged_calls_issued[lane] : current_calls_issued[lane];
      end
    end
  end

  // CALL RECORDS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      call_maybe[lane] = advance && valid[lane] && (state[lane][1] || current_calls_issued[lane]);
      call_emit[lane] = advance && (call[lane] || cancel[lane]);
      call_lane[lane] = record[lane].slot[0];
      call_record[lane] = '0;
      call_record[lane].ray = {record[lane].generation, tile_id, record[lane].slot};
      call_record[lane].cancel = cancel[lane];
      if (!cancel[lane]) begin
        call_record[lane].v = record[lane].v;
        call_record[lane].u = record[lane].u;
        call_record[lane].attenuation = record[lane].attenuation;
        call_record[lane].level = record[lane].level;
        call_record[lane].block = record[lane].block;
        call_record[lane].state = state[lane];
        call_record[lane].index = index[lane];
      end
    end
  end

endmodule

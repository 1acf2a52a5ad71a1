// Ray table of one tile: attenuation, counts and flags of every ray, and the commit of results.
module omu_ray_table
  import omu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [2:0]                       tile_id,

  // T1 ACTIONS
  input  logic                             apply,
  input  logic [LANES-1:0]                 apply_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0]  apply_slot,
  input  logic [LANES-1:0]                 apply_generation,
  input  logic [LANES-1:0]                 apply_open,
  input  logic [LANES-1:0]                 apply_end,
  input  logic [LANES-1:0]                 apply_hit,

  // T4 WRITES
  input  logic [LANES-1:0][SLOT_BITS-1:0]  decide_slot,
  input  logic [LANES-1:0]                 write_valid,
  input  logic [LANES-1:0][ATTEN_BITS-1:0] write_attenuation,
  input  logic [LANES-1:0]                 write_end,
  input  logic [LANES-1:0]                 write_opaque,
  input  logic [LANES-1:0]                 write_calls_issued,
  input  logic [LANES-1:0]                 done_valid,   // hit left T4
  input  logic [LANES-1:0]                 done_call,    // with a call or cancel record

  // CALLS ACCEPTED AT THE TOP
  input  logic [LANES-1:0]                 call_done_valid,
  input  logic [LANES*SLOT_BITS-1:0]       call_done_slot,

  // STATE FOR T0
  output logic [RAYS_PER_TILE-1:0]         ray_open,
  output logic [RAYS_PER_TILE-1:0]         ray_committed,
  output logic [RAYS_PER_TILE-1:0]         ray_generation,
  output logic [RAYS_PER_TILE-1:0]         ray_end_seen,
  output logic [RAYS_PER_TILE-1:0]         ray_ended,

  // T3 READ
  input  logic [LANES-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [LANES-1:0][ATTEN_BITS-1:0] read_attenuation,
  output logic [LANES-1:0]                 read_ended,
  output logic [LANES-1:0]                 read_calls_issued,

  // RESULTS
  input  logic                             threshold_zero,
  input  logic                             result_ready,
  output logic                             result_valid,
  output result_t                          result,
  output logic                             any_open
);

  localparam int PENDING_BITS = 5;   // up to 16 hits between T1 and T4 or in the miss queue
  localparam int CALL_COUNT_BITS = 6;

  // ACCOUNTING AFTER T4
  // Pending and call counts move one cycle after T4, together, so that a commit
  // never sees a decided hit without the call it issued.
  logic [LANES-1:0]                account_valid;
  logic [LANES-1:0]                account_call;
  logic [LANES-1:0][SLOT_BITS-1:0] account_slot;
  logic [LANES-1:0]                returned_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] returned_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      account_valid <= '0;
      returned_valid <= '0;
    end else begin
      account_valid <= done_valid;
      returned_valid <= call_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    account_call <= done_call;
    account_slot <= decide_slot;
    returned_slot <= call_done_slot;
  end

  // ENTRIES
  logic [RAYS_PER_TILE-1:0]   ray_opaque;
  logic [RAYS_PER_TILE-1:0]   ray_calls_issued;
  logic [RAYS_PER_TILE-1:0]   committable;
  logic [RAYS_PER_TILE-1:0]   commit_ready;
  logic [RAYS_PER_TILE-1:0]   commit_select;
  logic [ATTEN_BITS-1:0]      ray_attenuation [RAYS_PER_TILE];

  for (genvar entry = 0; entry < RAYS_PER_TILE; entry++) begin : g_entry
    logic                       entry_clk;
    logic                       entry_enable;
    logic [LANES-1:0]           apply_match;
    logic [LANES-1:0]           write_match;
    logic [LANES-1:0]           account_match;
    logic [LANES-1:0]           returned_match;
    logic                       opening;
    logic                       opening_generation;
    logic                       end_arrives;
    logic                       write_lane;
    logic [1:0]                 hits_in;
    logic [1:0]                 hits_out;
    logic [1:0]                 calls_in;
    logic [1:0]                 calls_out;
    logic                       open_q;
    logic                       committed_q;
    logic                       generation_q;
    logic                       end_seen_q;
    logic                       ended_q;
    logic                       opaque_q;
    logic                       calls_issued_q;
    logic [ATTEN_BITS-1:0]      attenuation_q;
    logic [PENDING_BITS-1:0]    pending_q;
    logic [CALL_COUNT_BITS-1:0] calls_q;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        apply_match[lane] = apply && apply_valid[lane] && (apply_slot[lane] == SLOT_BITS'(entry));
        write_match[lane] = write_valid[lane] && (decide_slot[lane] == SLOT_BITS'(entry));
        account_match[lane] = account_valid[lane] && (account_slot[lane] == SLOT_BITS'(entry));
        returned_match[lane] = returned_valid[lane] && (returned_slot[lane] == SLOT_BITS'(entry));
      end
    end

    assign opening = |(apply_match & apply_open);
    assign opening_generation = (apply_match[1] && apply_open[1]) ? apply_generation[1] : apply_generation[0];
    assign end_arrives = |(apply_match & apply_end);
    assign write_lane = write_match[1];
    assign hits_in = {1'b0, apply_match[0] && apply_hit[0]} + {1'b0, apply_match[1] && apply_hit[1]};
    assign hits_out = {1'b0, account_match[0]} + {1'b0, account_match[1]};
    assign calls_in = {1'b0, account_match[0] && account_call[0]} + {1'b0, account_match[1] && account_call[1]};
    assign calls_out = {1'b0, returned_match[0]} + {1'b0, returned_match[1]};

    // Every source of a write opens the gate, and so does the reset.
    assign entry_enable = (|apply_match) || (|write_match) || (|account_match) || (|returned_match) || commit_select[entry] || !rst_n;

    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // LIFE OF THE SLOT
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        committed_q <= 1'b0;
      end else if (opening) begin
        open_q <= 1'b1;
        committed_q <= 1'b0;
      end else if (commit_select[entry]) begin
        open_q <= 1'b0;
        committed_q <= 1'b1;
      end
    end

    // RAY STATE
    always_ff @(posedge entry_clk) begin
      if (opening) begin
        generation_q <= opening_generation;
        end_seen_q <= end_arrives;
        ended_q <= 1'b0;
        opaque_q <= 1'b0;
        calls_issued_q <= 1'b0;
        attenuation_q <= '0;
        pending_q <= PENDING_BITS'(hits_in);
        calls_q <= '0;
      end else begin
        if (end_arrives) begin
          end_seen_q <= 1'b1;
        end
        if (|write_match) begin
          attenuation_q <= write_attenuation[write_lane];
          calls_issued_q <= write_calls_issued[write_lane];
          if (write_end[write_lane]) begin
            ended_q <= 1'b1;
            opaque_q <= write_opaque[write_lane];
          end
        end
        pending_q <= pending_q + PENDING_BITS'(hits_in) - PENDING_BITS'(hits_out);
        calls_q <= calls_q + CALL_COUNT_BITS'(calls_in) - CALL_COUNT_BITS'(calls_out);
      end
    end

    assign committable[entry] = open_q && end_seen_q && (pending_q == '0) && (calls_q == '0);
    assign ray_open[entry] = open_q;
    assign ray_committed[entry] = committed_q;
    assign ray_generation[entry] = generation_q;
    assign ray_end_seen[entry] = end_seen_q;
    assign ray_ended[entry] = ended_q;
    assign ray_opaque[entry] = opaque_q;
    assign ray_calls_issued[entry] = calls_issued_q;
    assign ray_attenuation[entry] = attenuation_q;
  end

  assign any_open = |ray_open;

  logic [LANES-1:0][RAYS_PER_TILE-1:0] read_hot;

  // T3 READ
  always_comb begin
    read_attenuation = '0;
    read_ended = '0;
    read_calls_issued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < RAYS_PER_TILE; entry++) begin
        read_hot[lane][entry] = read_slot[lane] == SLOT_BITS'(entry);
        read_attenuation[lane] = read_attenuation[lane] | (ray_attenuation[entry] & {ATTEN_BITS{read_hot[lane][entry]}});
      end
      read_ended[lane] = |(ray_ended & read_hot[lane]);
      read_calls_issued[lane] = |(ray_calls_issued & read_hot[lane]);
    end
  end

  // COMMIT
  // A ray found ready to commit stays ready until it commits, so the search is
  // registered and the pick works from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= '0;
    end else begin
      commit_ready <= committable & ~commit_select;
    end
  end

  assign commit_select = result_ready ? (commit_ready & (~commit_ready + RAYS_PER_TILE'(1))) : '0;

  // RESULT RECORD
  logic                  chosen_generation;
  logic                  chosen_ended;
  logic                  chosen_opaque;
  logic                  chosen_calls_issued;
  logic [ATTEN_BITS-1:0] chosen_attenuation;
  logic [SLOT_BITS-1:0]  chosen_slot;

  always_comb begin
    chosen_attenuation = '0;
    chosen_slot = '0;
    for (int entry = 0; entry < RAYS_PER_TILE; entry++) begin
      chosen_attenuation = chosen_attenuation | (ray_attenuation[entry] & {ATTEN_BITS{commit_select[entry]}});
      chosen_slot = chosen_slot | (SLOT_BITS'(entry) & {SLOT_BITS{commit_select[entry]}});
    end
  end

  assign chosen_generation = |(ray_generation & commit_select);
  assign chosen_ended = |(ray_ended & commit_select);
  assign chosen_opaque = |(ray_opaque & commit_select);
  assign chosen_calls_issued = |(ray_calls_issued & commit_select);

  // A ray that never ended commits as unoccluded, except that a threshold of
  // zero is reached by every ray, also one without hits.
  assign result_valid = |commit_select;
  assign result.ray = {chosen_generation, tile_id, chosen_slot};
  assign result.attenuation = chosen_attenuation;
  assign result.calls_issued = chosen_calls_issued;
  assign result.outcome = chosen_ended ? (chosen_opaque ? OUTCOME_OPAQUE : OUTCOME_THRESHOLD)
                        : ((threshold_zero && !chosen_calls_issued) ? OUTCOME_THRESHOLD : OUTCOME_UNOCCLUDED);

endmodule

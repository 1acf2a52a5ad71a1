// Tile of the occlusion unit: two hit lanes from the input FIFO to results and shader calls.
module omu_tile
  import omu_pkg::*;
(
  // CLOCK, RESET AND STRAPS
  input  logic         clk,
  input  logic         rst_n,          // synchronous, retimed by the top
  input  logic [2:0]   tile_id,        // tied at the top

  // LANES FROM THE CROSSBAR
  input  logic [1:0]   in_valid,
  input  logic [191:0] in_data,        // two hit records, lane 0 in bits 95:0
  output logic [1:0]   in_credit,      // registered, one bit per freed FIFO entry

  // CONFIGURATION AND STATUS
  input  logic [15:0]  cfg_threshold,
  input  logic         cfg_invalidate, // one-cycle pulse
  output logic         busy,
  output logic         evt_error,      // registered one-cycle pulses
  output logic         evt_stale,
  output logic         evt_stray,

  // FILL REQUEST
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [8:0]   fill_req_block,
  output logic [1:0]   fill_req_slot,

  // FILL RETURN, DECODED FOR THIS TILE
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [1:0]   fill_slot,
  input  logic [255:0] fill_data,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [28:0]  res_data,

  // SHADER CALLS, LANE = SLOT BIT 0
  output logic [1:0]   call_valid,
  input  logic [1:0]   call_ready,
  output logic [209:0] call_data,

  // CALLS ACCEPTED AT THE TOP PORTS, DECODED FOR THIS TILE
  input  logic [1:0]   call_done_valid,
  input  logic [11:0]  call_done_slot,  // lane 0 in bits 5:0

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // TEST
  // The chains are stitched in the layout, so the scan outputs are tied low here.
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out = '0;

  // PIPELINE CONTROL
  logic front_advance;
  logic back_advance;
  logic issue;
  logic hold;
  logic replay_force;
  logic miss_low;
  logic starve_block;
  logic error_block;
  logic stale_block;

  // INPUT FIFO
  logic [LANES-1:0]       head_valid;
  logic [2*HIT_BITS-1:0]  head_data;
  hit_t [LANES-1:0]       head;
  logic [LANES-1:0]       pop;
  logic                   fifo_empty;

  omu_in_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .wr_valid    (in_valid),
    .wr_data     (in_data),
    .rd_valid    (head_valid),
    .rd_data     (head_data),
    .rd_pop      (pop),
    .credit      (in_credit),
    .empty       (fifo_empty)
  );

  assign head = head_data;

  // T0
  logic [RAYS_PER_TILE-1:0] ray_open;
  logic [RAYS_PER_TILE-1:0] ray_committed;
  logic [RAYS_PER_TILE-1:0] ray_generation;
  logic [RAYS_PER_TILE-1:0] ray_end_seen;
  logic [RAYS_PER_TILE-1:0] ray_ended;
  logic [LANES-1:0]         act_valid;
  logic [LANES-1:0]         act_open;
  logic [LANES-1:0]         act_end;
  logic [LANES-1:0]         act_hit;
  logic [LANES-1:0]         error_event;
  logic [LANES-1:0]         stale_event;

  logic [LANES-1:0]                t1_valid;
  hit_t [LANES-1:0]                t1_record;
  logic [LANES-1:0]                t1_open;
  logic [LANES-1:0]                t1_end;
  logic [LANES-1:0]                t1_hit;
  logic [LANES-1:0][SLOT_BITS-1:0] t1_slot;
  logic [LANES-1:0]                t1_generation;

  omu_t0_filter u_t0 (
    .issue              (issue),
    .head_valid         (head_valid),
    .head               (head),
    .ray_open           (ray_open),
    .ray_committed      (ray_committed),
    .ray_generation     (ray_generation),
    .ray_end_seen       (ray_end_seen),
    .ray_ended          (ray_ended),
    .pending_valid      (t1_valid),
    .pending_slot       (t1_slot),
    .pending_generation (t1_generation),
    .pending_open       (t1_open),
    .pending_end        (t1_end),
    .pop                (pop),
    .act_valid          (act_valid),
    .act_open           (act_open),
    .act_end            (act_end),
    .act_hit            (act_hit),
    .error              (error_event),
    .stale              (stale_event)
  );

  // T1 AND T2 REGISTERS, INDEX UNITS
  logic [LANES-1:0]       t2_valid;
  hit_t [LANES-1:0]       t2_record;
  logic [LANES-1:0][7:0]  late_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_front
    omu_stage_reg #(
      .WIDTH (HIT_BITS + 3)
    ) u_t1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (front_advance),
      .capture   (pop[lane]),
      .in_valid  (act_valid[lane]),
      .in_data   ({act_open[lane], act_end[lane], act_hit[lane], head[lane]}),
      .out_valid (t1_valid[lane]),
      .out_data  ({t1_open[lane], t1_end[lane], t1_hit[lane], t1_record[lane]})
    );

    assign t1_slot[lane] = t1_record[lane].slot;
    assign t1_generation[lane] = t1_record[lane].generation;

    omu_stage_reg #(
      .WIDTH (HIT_BITS)
    ) u_t2 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (front_advance),
      .capture   (t1_valid[lane] && t1_hit[lane]),
      .in_valid  (t1_valid[lane] && t1_hit[lane]),
      .in_data   (t1_record[lane]),
      .out_valid (t2_valid[lane]),
      .out_data  (t2_record[lane])
    );

    // The index unit keeps its own T1 and T2 registers, loaded with this
    // lane's T2 and T3 registers, so its output belongs to the record in T3.
    omu_index u_index (
      .clk         (clk),
      .advance_t1  (front_advance && t1_valid[lane] && t1_hit[lane]),
      .advance_t2  (front_advance && t2_valid[lane]),
      .test_enable (scan_en),
      .in_u        (t1_record[lane].u),
      .in_v        (t1_record[lane].v),
      .in_level    (t1_record[lane].level),
      .out_index   (late_index[lane])
    );
  end

  // T2 TAG COMPARE AND SLOTS
  logic [LANES-1:0]                        lookup_hit;
  logic [LANES-1:0][1:0]                   lookup_slot;
  logic [BUFFER_SLOTS-1:0][BLOCK_BITS-1:0] slot_tag;
  logic [BUFFER_SLOTS-1:0]                 slot_live;
  logic [BUFFER_SLOTS-1:0]                 slot_valid;
  logic [BUFFER_SLOTS-1:0]                 slot_claim;
  logic [BUFFER_SLOTS-1:0]                 queue_in_use;
  logic [BUFFER_SLOTS-1:0]                 slot_in_use;
  logic                                    alloc_request;
  logic [BLOCK_BITS-1:0]                   alloc_block;
  logic                                    alloc_grant;
  logic [1:0]                              alloc_slot;
  logic [LANES-1:0][BLOCK_BITS-1:0]        lookup_block;
  logic                                    buffer_write;
  logic                                    buffer_last;
  logic [1:0]                              buffer_slot;
  logic [FILL_BEAT_BITS-1:0]               buffer_data;
  logic                                    stray_event;
  logic                                    fill_busy;

  assign lookup_block[0] = t2_record[0].block;
  assign lookup_block[1] = t2_record[1].block;

  omu_slot_manager u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_invalidate (cfg_invalidate),
    .lookup_valid   (t2_valid),
    .lookup_block   (lookup_block),
    .lookup_advance (front_advance),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .slot_tag       (slot_tag),
    .slot_live      (slot_live),
    .slot_valid     (slot_valid),
    .slot_in_use    (slot_in_use),
    .slot_claim     (slot_claim),
    .alloc_request  (alloc_request),
    .alloc_block    (alloc_block),
    .alloc_grant    (alloc_grant),
    .alloc_slot     (alloc_slot),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_block (fill_req_block),
    .fill_req_slot  (fill_req_slot),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .buffer_write   (buffer_write),
    .buffer_last    (buffer_last),
    .buffer_slot    (buffer_slot),
    .buffer_data    (buffer_data),
    .stray          (stray_event),
    .busy           (fill_busy)
  );

  // MISS QUEUE
  logic [LANES-1:0] t2_to_t3;
  logic [LANES-1:0] t2_miss;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] replay_valid;
  hit_t             replay_record;
  logic [1:0]       replay_slot;
  logic [7:0]       replay_index;
  logic             miss_empty;

  assign t2_to_t3 = t2_valid & lookup_hit & {LANES{front_advance}};
  assign t2_miss = t2_valid & ~lookup_hit;
  assign lane_free = ~t2_to_t3;

  omu_miss_queue u_misses (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (front_advance),
    .write_present (t2_valid),
    .write_miss    (t2_miss),
    .write_record  (t2_record),
    .late_index    (late_index),
    .slot_tag      (slot_tag),
    .slot_live     (slot_live),
    .slot_valid    (slot_valid),
    .slot_claim    (slot_claim),
    .slot_in_use   (queue_in_use),
    .alloc_request (alloc_request),
    .alloc_block   (alloc_block),
    .alloc_grant   (alloc_grant),
    .alloc_slot    (alloc_slot),
    .replay_enable (back_advance),
    .lane_free     (lane_free),
    .replay_valid  (replay_valid),
    .replay_record (replay_record),
    .replay_slot   (replay_slot),
    .replay_index  (replay_index),
    .replay_force  (replay_force),
    .low           (miss_low),
    .starve_block  (starve_block),
    .empty         (miss_empty)
  );

  // T3 REGISTERS
  // A lane takes its T2 record when that matched a buffered block, or a replay.
  localparam int T3_BITS = 1 + 2 + 8 + HIT_BITS;

  logic [LANES-1:0]                t3_valid;
  hit_t [LANES-1:0]                t3_record;
  logic [LANES-1:0]                t3_replayed;
  logic [LANES-1:0][1:0]           t3_buffer_slot;
  logic [LANES-1:0][7:0]           t3_saved_index;
  logic [LANES-1:0][7:0]           t3_index;
  logic [LANES-1:0][SLOT_BITS-1:0] t3_slot;
  logic [LANES-1:0][7:0]           t3_attenuation;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_t3
    logic               in_valid_t3;
    logic [T3_BITS-1:0] in_data_t3;

    assign in_valid_t3 = t2_to_t3[lane] || replay_valid[lane];
    assign in_data_t3 = replay_valid[lane] ? {1'b1, replay_slot, replay_index, replay_record}
                                           : {1'b0, lookup_slot[lane], 8'd0, t2_record[lane]};

    omu_stage_reg #(
      .WIDTH (T3_BITS)
    ) u_t3 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (back_advance),
      .capture   (in_valid_t3),
      .in_valid  (in_valid_t3),
      .in_data   (in_data_t3),
      .out_valid (t3_valid[lane]),
      .out_data  ({t3_replayed[lane], t3_buffer_slot[lane], t3_saved_index[lane], t3_record[lane]})
    );

    assign t3_index[lane] = t3_replayed[lane] ? t3_saved_index[lane] : late_index[lane];
    assign t3_slot[lane] = t3_record[lane].slot;
    assign t3_attenuation[lane] = t3_record[lane].attenuation;
  end

  // A slot stays in use from its T2 match or its miss until the state is read.
  always_comb begin
    slot_in_use = queue_in_use;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        if (t3_valid[lane] && (t3_buffer_slot[lane] == 2'(slot))) begin
          slot_in_use[slot] = 1'b1;
        end
      end
    end
  end

  // BLOCK BUFFER
  logic [2*LANES-1:0] buffer_state;

  omu_block_buffer u_buffer (
    .clk           (clk),
    .test_enable   (scan_en),
    .fill_write    (buffer_write),
    .fill_last     (buffer_last),
    .fill_slot     (buffer_slot),
    .fill_data     (buffer_data),
    .rd_slot       ({t3_buffer_slot[1], t3_buffer_slot[0]}),
    .rd_index      ({t3_index[1], t3_index[0]}),
    .rd_four_state ({t3_record[1].four_state, t3_record[0].four_state}),
    .rd_state      (buffer_state)
  );

  // T3 TABLE READ AND SAME-RAY MERGE
  logic [LANES-1:0][ATTEN_BITS-1:0] read_attenuation;
  logic [LANES-1:0]                 read_ended;
  logic [LANES-1:0]                 read_calls_issued;
  logic [LANES-1:0][1:0]            t3_state;
  logic                             t3_same_ray;
  logic [LANES-1:0][8:0]            t3_addend;
  logic [LANES-1:0]                 t3_opaque_any;
  logic [LANES-1:0][LANES-1:0]      t3_forward;

  logic [LANES-1:0]                 t4_valid;
  hit_t [LANES-1:0]                 t4_record;
  logic [LANES-1:0][SLOT_BITS-1:0]  t4_slot;

  omu_ray_merge u_merge (
    .valid        (t3_valid),
    .slot         (t3_slot),
    .attenuation  (t3_attenuation),
    .buffer_state (buffer_state),
    .decide_valid (t4_valid),
    .decide_slot  (t4_slot),
    .state        (t3_state),
    .same_ray     (t3_same_ray),
    .addend       (t3_addend),
    .opaque_any   (t3_opaque_any),
    .forward      (t3_forward)
  );

  // T4 REGISTERS
  localparam int T4_BITS = HIT_BITS + 8 + 2 + ATTEN_BITS + 1 + 1 + LANES + 1 + 9 + 1;

  logic [LANES-1:0][7:0]            t4_index;
  logic [LANES-1:0][1:0]            t4_state;
  logic [LANES-1:0][ATTEN_BITS-1:0] t4_old_attenuation;
  logic [LANES-1:0]                 t4_old_ended;
  logic [LANES-1:0]                 t4_old_calls_issued;
  logic [LANES-1:0][LANES-1:0]      t4_forward;
  logic [LANES-1:0]                 t4_same_ray;
  logic [LANES-1:0][8:0]            t4_addend;
  logic [LANES-1:0]                 t4_opaque_any;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_t4
    omu_stage_reg #(
      .WIDTH (T4_BITS)
    ) u_t4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (back_advance),
      .capture   (t3_valid[lane]),
      .in_valid  (t3_valid[lane]),
      .in_data   ({t3_record[lane], t3_index[lane], t3_state[lane], read_attenuation[lane],
                   read_ended[lane], read_calls_issued[lane], t3_forward[lane], t3_same_ray,
                   t3_addend[lane], t3_opaque_any[lane]}),
      .out_valid (t4_valid[lane]),
      .out_data  ({t4_record[lane], t4_index[lane], t4_state[lane], t4_old_attenuation[lane],
                   t4_old_ended[lane], t4_old_calls_issued[lane], t4_forward[lane], t4_same_ray[lane],
                   t4_addend[lane], t4_opaque_any[lane]})
    );

    assign t4_slot[lane] = t4_record[lane].slot;
  end

  // T4 DECISION
  logic [LANES-1:0]                 write_valid;
  logic [LANES-1:0][ATTEN_BITS-1:0] write_attenuation;
  logic [LANES-1:0]                 write_end;
  logic [LANES-1:0]                 write_opaque;
  logic [LANES-1:0]                 write_calls_issued;
  logic [LANES-1:0]                 done_valid;
  logic [LANES-1:0]                 done_call;
  logic [LANES-1:0]                 call_maybe;
  logic [LANES-1:0]                 call_emit;
  logic [LANES-1:0]                 call_lane;
  call_t [LANES-1:0]                call_record;

  // The same-ray flag is read from lane 0 only.
  logic unused_same_ray;

  assign unused_same_ray = t4_same_ray[1];

  omu_decide u_decide (
    .clk                (clk),
    .advance            (back_advance),
    .tile_id            (tile_id),
    .threshold          (cfg_threshold),
    .valid              (t4_valid),
    .record             (t4_record),
    .index              (t4_index),
    .state              (t4_state),
    .old_attenuation    (t4_old_attenuation),
    .old_ended          (t4_old_ended),
    .old_calls_issued   (t4_old_calls_issued),
    .forward            (t4_forward),
    .same_ray           (t4_same_ray[0]),
    .addend             (t4_addend),
    .opaque_any         (t4_opaque_any),
    .write_valid        (write_valid),
    .write_attenuation  (write_attenuation),
    .write_end          (write_end),
    .write_opaque       (write_opaque),
    .write_calls_issued (write_calls_issued),
    .done_valid         (done_valid),
    .done_call          (done_call),
    .call_maybe         (call_maybe),
    .call_emit          (call_emit),
    .call_lane          (call_lane),
    .call_record        (call_record)
  );

  // RAY TABLE
  logic    result_valid;
  logic    result_ready;
  result_t commit_result;
  logic    any_open;

  omu_ray_table u_rays (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tile_id            (tile_id),
    .apply              (front_advance),
    .apply_valid        (t1_valid),
    .apply_slot         (t1_slot),
    .apply_generation   (t1_generation),
    .apply_open         (t1_open),
    .apply_end          (t1_end),
    .apply_hit          (t1_hit),
    .decide_slot        (t4_slot),
    .write_valid        (write_valid),
    .write_attenuation  (write_attenuation),
    .write_end          (write_end),
    .write_opaque       (write_opaque),
    .write_calls_issued (write_calls_issued),
    .done_valid         (done_valid),
    .done_call          (done_call),
    .call_done_valid    (call_done_valid),
    .call_done_slot     (call_done_slot),
    .ray_open           (ray_open),
    .ray_committed      (ray_committed),
    .ray_generation     (ray_generation),
    .ray_end_seen       (ray_end_seen),
    .ray_ended          (ray_ended),
    .read_slot          (t3_slot),
    .read_attenuation   (read_attenuation),
    .read_ended         (read_ended),
    .read_calls_issued  (read_calls_issued),
    .threshold_zero     (cfg_threshold == '0),
    .result_ready       (result_ready),
    .result_valid       (result_valid),
    .result             (commit_result),
    .any_open           (any_open)
  );

  // OUTPUT QUEUES
  logic queues_empty;

  omu_out_queues u_queues (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (commit_result),
    .result_ready (result_ready),
    .call_maybe   (call_maybe),
    .call_emit    (call_emit),
    .call_lane    (call_lane),
    .call_record  (call_record),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .call_valid   (call_valid),
    .call_ready   (call_ready),
    .call_data    (call_data),
    .hold         (hold),
    .empty        (queues_empty)
  );

  // EVENTS
  omu_event_pulse u_error_pulse (
    .clk          (clk),
    .rst_n        (rst_n),
    .events       (error_event),
    .pulse        (evt_error),
    .backlog_high (error_block)
  );

  omu_event_pulse u_stale_pulse (
    .clk          (clk),
    .rst_n        (rst_n),
    .events       (stale_event),
    .pulse        (evt_stale),
    .backlog_high (stale_block)
  );

  logic unused_stray_block;

  omu_event_pulse u_stray_pulse (
    .clk          (clk),
    .rst_n        (rst_n),
    .events       ({1'b0, stray_event}),
    .pulse        (evt_stray),
    .backlog_high (unused_stray_block)
  );

  // PIPELINE CONTROL AND BUSY
  omu_pipe_control #(
    .SOURCES (9)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .replay_force   (replay_force),
    .miss_queue_low (miss_low),
    .starve_block   (starve_block),
    .event_block    (error_block || stale_block),
    .activity       ({!fifo_empty, |t1_valid, |t2_valid, |t3_valid, |t4_valid,
                      !miss_empty, any_open, fill_busy, !queues_empty}),
    .front_advance  (front_advance),
    .back_advance   (back_advance),
    .issue          (issue),
    .busy           (busy)
  );

endmodule

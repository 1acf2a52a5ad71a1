// Final merge at the north centre: chain queues, output ports and call completions.
module omu_final_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_running,     // reset synchroniser output
  input  logic         scan_en,

  // WEST AND EAST CHAIN ENDS
  input  logic [1:0]   west_res_valid,
  input  logic [57:0]  west_res_data,
  input  logic [1:0]   west_call_valid,
  input  logic [209:0] west_call_data,
  output logic         west_hold,
  input  logic [1:0]   east_res_valid,
  input  logic [57:0]  east_res_data,
  input  logic [1:0]   east_call_valid,
  input  logic [209:0] east_call_data,
  output logic         east_hold,

  // RESULT AND CALL PORTS
  output logic [1:0]   res_valid,
  input  logic [1:0]   res_ready,
  output logic [57:0]  res_data,
  output logic [1:0]   call_valid,
  input  logic [1:0]   call_ready,
  output logic [209:0] call_data,

  // CALLS TAKEN, PER TILE AND LANE
  output logic [15:0]  call_done_valid,  // tile t lane k in bit 2*t+k
  output logic [11:0]  call_done_slot,   // lane 0 in bits 5:0

  output logic [1:0]   results_taken,
  output logic         busy
);

  // Queue order: result lanes 0 and 1, then call lanes 0 and 1. Index 0 of the
  // second dimension is the west chain, index 1 the east chain.
  localparam int RES_WIDTH = 29;
  localparam int CALL_WIDTH = 105;

  logic [1:0]   res_queue_valid [2];
  logic [28:0]  res_queue_data [2][2];
  logic [1:0]   res_queue_pop [2];
  logic [1:0]   res_queue_empty [2];
  logic [1:0]   res_queue_in_ready [2];
  logic [1:0]   call_queue_valid [2];
  logic [104:0] call_queue_data [2][2];
  logic [1:0]   call_queue_pop [2];
  logic [1:0]   call_queue_empty [2];
  logic [1:0]   call_queue_in_ready [2];

  logic [1:0]   chain_hold;
  logic [1:0]   chain_res_valid [2];
  logic [57:0]  chain_res_data [2];
  logic [1:0]   chain_call_valid [2];
  logic [209:0] chain_call_data [2];

  logic [1:0]   res_valid_q;
  logic [28:0]  res_data_q [2];
  logic [1:0]   res_prefer_east_q;
  logic [1:0]   call_valid_q;
  logic [104:0] call_data_q [2];
  logic [1:0]   call_prefer_east_q;
  logic [15:0]  done_valid_q;
  logic [5:0]   done_slot_q [2];

  logic [1:0]   res_fire;
  logic [1:0]   res_load;
  logic [1:0]   res_take_east;
  logic [1:0]   call_fire;
  logic [1:0]   call_load;
  logic [1:0]   call_take_east;
  logic [3:0]   output_clk;

  assign chain_res_valid[0] = west_res_valid;
  assign chain_res_valid[1] = east_res_valid;
  assign chain_res_data[0] = west_res_data;
  assign chain_res_data[1] = east_res_data;
  assign chain_call_valid[0] = west_call_valid;
  assign chain_call_valid[1] = east_call_valid;
  assign chain_call_data[0] = west_call_data;
  assign chain_call_data[1] = east_call_data;

  // CHAIN QUEUES
  // A chain moves only when all four of its queues have room, so its stages
  // never need a ready from the next stage.
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar l = 0; l < 2; l++) begin : g_lane
      omu_queue #(
        .WIDTH (RES_WIDTH),
        .DEPTH (2)
      ) u_res_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (chain_res_valid[s][l] & ~chain_hold[s]),
        .in_ready  (res_queue_in_ready[s][l]),
        .in_data   (chain_res_data[s][29*l +: 29]),
        .out_valid (res_queue_valid[s][l]),
        .out_ready (res_queue_pop[s][l]),
        .out_data  (res_queue_data[s][l]),
        .empty     (res_queue_empty[s][l])
      );

      omu_queue #(
        .WIDTH (CALL_WIDTH),
        .DEPTH (2)
      ) u_call_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (chain_call_valid[s][l] & ~chain_hold[s]),
        .in_ready  (call_queue_in_ready[s][l]),
        .in_data   (chain_call_data[s][105*l +: 105]),
        .out_valid (call_queue_valid[s][l]),
        .out_ready (call_queue_pop[s][l]),
        .out_data  (call_queue_data[s][l]),
        .empty     (call_queue_empty[s][l])
      );
    end

    assign chain_hold[s] = ~&{res_queue_in_ready[s], call_queue_in_ready[s]};
  end

  assign west_hold = chain_hold[0];
  assign east_hold = chain_hold[1];

  // OUTPUT HANDSHAKES
  // Valid outputs are also cut by the synchroniser output, so they fall in the
  // cycle after rst_n does.
  assign res_valid = res_valid_q & {2{core_running}};
  assign call_valid = call_valid_q & {2{core_running}};
  assign res_fire = res_valid & res_ready;
  assign call_fire = call_valid & call_ready;

  // SOURCE CHOICE PER OUTPUT LANE
  for (genvar l = 0; l < 2; l++) begin : g_pick
    assign res_load[l] = ~res_valid_q[l] | res_fire[l];
    assign res_take_east[l] = res_queue_valid[1][l] & (~res_queue_valid[0][l] | res_prefer_east_q[l]);
    assign res_queue_pop[0][l] = res_load[l] & res_queue_valid[0][l] & ~res_take_east[l];
    assign res_queue_pop[1][l] = res_load[l] & res_take_east[l];

    assign call_load[l] = ~call_valid_q[l] | call_fire[l];
    assign call_take_east[l] = call_queue_valid[1][l] & (~call_queue_valid[0][l] | call_prefer_east_q[l]);
    assign call_queue_pop[0][l] = call_load[l] & call_queue_valid[0][l] & ~call_take_east[l];
    assign call_queue_pop[1][l] = call_load[l] & call_take_east[l];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 2'b00;
      res_prefer_east_q <= 2'b00;
      call_valid_q <= 2'b00;
      call_prefer_east_q <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (res_load[l]) begin
          res_valid_q[l] <= res_queue_valid[0][l] | res_queue_valid[1][l];
        end
        if (res_queue_pop[0][l] | res_queue_pop[1][l]) begin
          res_prefer_east_q[l] <= ~res_take_east[l];
        end
        if (call_load[l]) begin
          call_valid_q[l] <= call_queue_valid[0][l] | call_queue_valid[1][l];
        end
        if (call_queue_pop[0][l] | call_queue_pop[1][l]) begin
          call_prefer_east_q[l] <= ~call_take_east[l];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_output
    omu_clock_gate u_res_gate (
      .clk         (clk),
      .enable      (res_queue_pop[0][l] | res_queue_pop[1][l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk[l])
    );

    omu_clock_gate u_call_gate (
      .clk         (clk),
      .enable      (call_queue_pop[0][l] | call_queue_pop[1][l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk[2+l])
    );

    logic [28:0]  res_lane_q;
    logic [104:0] call_lane_q;

    always_ff @(posedge output_clk[l]) begin
      res_lane_q <= res_take_east[l] ? res_queue_data[1][l] : res_queue_data[0][l];
    end

    always_ff @(posedge output_clk[2+l]) begin
      call_lane_q <= call_take_east[l] ? call_queue_data[1][l] : call_queue_data[0][l];
    end

    assign res_data_q[l] = res_lane_q;
    assign call_data_q[l] = call_lane_q;
  end

  assign res_data = {res_data_q[1], res_data_q[0]};
  assign call_data = {call_data_q[1], call_data_q[0]};

  // CALL COMPLETIONS
  // Ray bits of a call record: slot in 6:1, tile in 9:7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
      done_slot_q[0] <= 6'd0;
      done_slot_q[1] <= 6'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < 2; k++) begin
          done_valid_q[2*t+k] <= call_fire[k] && (call_data_q[k][9:7] == 3'(t));
        end
      end
      done_slot_q[0] <= call_data_q[0][6:1];
      done_slot_q[1] <= call_data_q[1][6:1];
    end
  end

  assign call_done_valid = done_valid_q;
  assign call_done_slot = {done_slot_q[1], done_slot_q[0]};

  // STATUS
  assign results_taken = res_fire;
  assign busy = (|res_valid_q)
              | (|call_valid_q)
              | ~&{res_queue_empty[0], res_queue_empty[1], call_queue_empty[0], call_queue_empty[1]};

endmodule

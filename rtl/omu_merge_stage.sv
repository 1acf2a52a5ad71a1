// One register stage of a result and call merge chain, above a tile channel.
module omu_merge_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,              // chain stalled by the final merge

  // FROM THE STAGE FARTHER FROM THE CENTRE
  input  logic [1:0]   up_res_valid,
  input  logic [57:0]  up_res_data,
  input  logic [1:0]   up_call_valid,
  input  logic [209:0] up_call_data,
  output logic [2:0]   up_starving,       // results, call lane 0, call lane 1

  // OWN TILE
  input  logic         tile_res_valid,
  output logic         tile_res_ready,
  input  logic [28:0]  tile_res_data,
  input  logic [1:0]   tile_call_valid,
  output logic [1:0]   tile_call_ready,
  input  logic [209:0] tile_call_data,

  // TOWARDS THE CENTRE
  output logic [1:0]   res_valid,
  output logic [57:0]  res_data,
  output logic [1:0]   call_valid,
  output logic [209:0] call_data,
  input  logic [2:0]   down_starving,

  output logic         busy
);

  // A tile waiting this long on one class asks the stages upstream to stop
  // adding their own tiles' records of that class until it gets a slot.
  localparam int WAIT_LIMIT = 15;

  logic [1:0]   res_valid_q;
  logic [28:0]  res0_data_q;
  logic [28:0]  res1_data_q;
  logic [1:0]   call_valid_q;
  logic [104:0] call0_data_q;
  logic [104:0] call1_data_q;
  logic [3:0]   wait_count_q [3];
  logic [2:0]   starving_q;

  logic         res_insert;
  logic [1:0]   call_insert;
  logic [1:0]   res_valid_next;
  logic [28:0]  res_data_next [2];
  logic [1:0]   call_valid_next;
  logic [2:0]   local_valid;
  logic [2:0]   local_insert;
  logic [3:0]   lane_clk;

  // INSERTION INTO FREE SLOTS
  assign tile_res_ready = ~hold & ~(up_res_valid[0] & up_res_valid[1]) & ~down_starving[0];
  assign res_insert = tile_res_valid & tile_res_ready;

  for (genvar k = 0; k < 2; k++) begin : g_call_ready
    assign tile_call_ready[k] = ~hold & ~up_call_valid[k] & ~down_starving[1+k];
    assign call_insert[k] = tile_call_valid[k] & tile_call_ready[k];
    assign call_valid_next[k] = up_call_valid[k] | call_insert[k];
  end

  // RESULT PACKING
  assign res_valid_next[0] = up_res_valid[0] | res_insert;
  assign res_valid_next[1] = up_res_valid[1] | (res_insert & up_res_valid[0]);
  assign res_data_next[0] = up_res_valid[0] ? up_res_data[28:0] : tile_res_data;
  assign res_data_next[1] = up_res_valid[1] ? up_res_data[57:29] : tile_res_data;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 2'b00;
      call_valid_q <= 2'b00;
    end else if (!hold) begin
      res_valid_q <= res_valid_next;
      call_valid_q <= call_valid_next;
    end
  end

  // LANE DATA
  omu_clock_gate u_res0_gate (
    .clk         (clk),
    .enable      ((~hold & res_valid_next[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  omu_clock_gate u_res1_gate (
    .clk         (clk),
    .enable      ((~hold & res_valid_next[1]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  omu_clock_gate u_call0_gate (
    .clk         (clk),
    .enable      ((~hold & call_valid_next[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  omu_clock_gate u_call1_gate (
    .clk         (clk),
    .enable      ((~hold & call_valid_next[1]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  always_ff @(posedge lane_clk[0]) begin
    res0_data_q <= res_data_next[0];
  end

  always_ff @(posedge lane_clk[1]) begin
    res1_data_q <= res_data_next[1];
  end

  always_ff @(posedge lane_clk[2]) begin
    call0_data_q <= up_call_valid[0] ? up_call_data[104:0] : tile_call_data[104:0];
  end

  always_ff @(posedge lane_clk[3]) begin
    call1_data_q <= up_call_valid[1] ? up_call_data[209:105] : tile_call_data[209:105];
  end

  // STARVATION GUARD
  assign local_valid = {tile_call_valid, tile_res_valid};
  assign local_insert = {call_insert, res_insert};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starving_q <= 3'b000;
      for (int c = 0; c < 3; c++) begin
        wait_count_q[c] <= 4'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (!local_valid[c] || local_insert[c]) begin
          wait_count_q[c] <= 4'd0;
        end else if (wait_count_q[c] != 4'(WAIT_LIMIT)) begin
          wait_count_q[c] <= wait_count_q[c] + 4'd1;
        end
        starving_q[c] <= (wait_count_q[c] == 4'(WAIT_LIMIT)) | down_starving[c];
      end
    end
  end

  // OUTPUTS
  assign up_starving = starving_q;
  assign res_valid = res_valid_q;
  assign res_data = {res1_data_q, res0_data_q};
  assign call_valid = call_valid_q;
  assign call_data = {call1_data_q, call0_data_q};
  assign busy = (|res_valid_q) | (|call_valid_q);

endmodule

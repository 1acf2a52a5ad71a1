// Fill request arbiter: one buffer per tile, round-robin choice and the port register.
module omu_fill_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_running,    // reset synchroniser output
  input  logic         scan_en,
  input  logic [39:0]  base,

  // TILE REQUESTS
  input  logic [7:0]   tile_req_valid,
  output logic [7:0]   tile_req_ready,
  input  logic [71:0]  tile_req_block,  // 9 bits per tile
  input  logic [15:0]  tile_req_slot,   // 2 bits per tile

  // FILL REQUEST PORT
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [39:0]  fill_req_addr,
  output logic [4:0]   fill_req_tag,

  output logic         busy
);

  logic [7:0]  pending_q;
  logic [8:0]  pending_block_q [8];
  logic [1:0]  pending_slot_q [8];
  logic [2:0]  next_q;                // tile with top priority
  logic        stage_valid_q;
  logic [8:0]  stage_block_q;
  logic [4:0]  stage_tag_q;
  logic        out_valid_q;
  logic [39:0] out_addr_q;
  logic [4:0]  out_tag_q;

  logic        found;
  logic [2:0]  chosen;
  logic        stage_load;
  logic        out_load;
  logic        fire;
  logic [7:0]  take;
  logic        stage_clk;
  logic        out_clk;

  // TILE BUFFERS
  // One entry per tile near its north pins, so the tile sees a ready that
  // comes straight from a register.
  assign tile_req_ready = ~pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 8'd0;
    end else begin
      pending_q <= (pending_q & ~take) | (tile_req_valid & ~pending_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (tile_req_valid[t] && !pending_q[t]) begin
        pending_block_q[t] <= tile_req_block[9*t +: 9];
        pending_slot_q[t] <= tile_req_slot[2*t +: 2];
      end
    end
  end

  // ROUND-ROBIN CHOICE
  always_comb begin
    found = 1'b0;
    chosen = next_q;
    for (int offset = 0; offset < 8; offset++) begin
      if (!found && pending_q[next_q + 3'(offset)]) begin
        found = 1'b1;
        chosen = next_q + 3'(offset);
      end
    end
  end

  // The stage takes a new request only when it is empty or certain to move,
  // so no tile buffer waits on fill_req_ready within the cycle.
  assign stage_load = found & (~stage_valid_q | ~out_valid_q);
  assign take = stage_load ? (8'd1 << chosen) : 8'd0;

  assign fill_req_valid = out_valid_q & core_running;
  assign fire = fill_req_valid & fill_req_ready;
  assign out_load = stage_valid_q & (~out_valid_q | fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= 3'd0;
      stage_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (stage_load) begin
        next_q <= chosen + 3'd1;
      end
      stage_valid_q <= stage_load | (stage_valid_q & ~out_load);
      out_valid_q <= out_load | (out_valid_q & ~fire);
    end
  end

  // STAGE AND PORT REGISTERS
  omu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  omu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_block_q <= pending_block_q[chosen];
    stage_tag_q <= {chosen, pending_slot_q[chosen]};
  end

  // Address = BASE + 64 * block, wrapping at 40 bits.
  always_ff @(posedge out_clk) begin
    out_addr_q <= base + {25'd0, stage_block_q, 6'd0};
    out_tag_q <= stage_tag_q;
  end

  assign fill_req_addr = out_addr_q;
  assign fill_req_tag = out_tag_q;
  assign busy = (|pending_q) | stage_valid_q | out_valid_q;

endmodule

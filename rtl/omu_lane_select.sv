// Lane selector of one tile: grant replica, credit count and the two lane registers.
module omu_lane_select #(
  parameter logic [2:0] TILE = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BROADCAST FROM THE PORT SLICES
  input  logic [7:0]   bus_request,
  input  logic [7:0]   bus_follow,
  input  logic [23:0]  bus_head_tile,
  input  logic [767:0] bus_head_data,
  output logic [1:0]   allow,          // grants this tile takes next cycle

  // TILE INPUT
  output logic [1:0]   in_valid,
  output logic [191:0] in_data,
  input  logic [1:0]   in_credit,

  output logic         busy
);

  logic [6:0]   rotation_q;
  logic [3:0]   credit_q;
  logic [1:0]   allow_q;
  logic [1:0]   lane_valid_q;
  logic [95:0]  lane_data_q [2];

  logic [7:0]   tile_request;
  logic [7:0]   tile_follow;
  logic [7:0]   tile_contender;
  logic [7:0]   grant_first;
  logic [7:0]   grant_second;
  logic [95:0]  first_data;
  logic [95:0]  second_data;
  logic         two_contenders;
  logic         take_first;
  logic         take_second;
  logic [3:0]   credit_next;
  logic         lane_clk;

  // REQUESTS FOR THIS TILE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tile_request[j] = bus_request[j] && (bus_head_tile[3*j +: 3] == TILE);
      tile_follow[j] = bus_follow[j] && (bus_head_tile[3*j +: 3] == TILE);
    end
  end

  assign tile_contender = tile_request | tile_follow;

  // GRANT REPLICA
  omu_alloc u_alloc (
    .rotation     (rotation_q),
    .request      (tile_request),
    .follow       (tile_follow),
    .destination  ({8{TILE}}),
    .allow        ({8{allow_q}}),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  // LANE DATA SELECT
  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int j = 0; j < 8; j++) begin
      first_data = first_data | ({96{grant_first[j]}} & bus_head_data[96*j +: 96]);
      second_data = second_data | ({96{grant_second[j]}} & bus_head_data[96*j +: 96]);
    end
  end

  // CREDITS
  // The grant count is taken from the requests and the allowance rather than
  // from the grants, which keeps it off the end of the allocation path.
  always_comb begin
    two_contenders = 1'b0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        two_contenders = two_contenders | (tile_contender[a] & tile_contender[b]);
      end
    end
  end

  assign take_first = (|tile_contender) & (allow_q != 2'd0);
  assign take_second = two_contenders & allow_q[1];
  assign credit_next = credit_q
                     - 4'(take_first)
                     - 4'(take_second)
                     + 4'(in_credit[0])
                     + 4'(in_credit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_q <= 7'h7F;
      credit_q <= 4'(omu_pkg::FIFO_DEPTH);
      allow_q <= 2'd2;
      lane_valid_q <= 2'b00;
    end else begin
      rotation_q <= (rotation_q == 7'd0) ? 7'h7F : {rotation_q[5:0], 1'b0};
      credit_q <= credit_next;
      allow_q <= (credit_next >= 4'd2) ? 2'd2 : credit_next[1:0];
      lane_valid_q <= {take_second, take_first};
    end
  end

  // LANE REGISTERS
  omu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data_q[0] <= first_data;
    lane_data_q[1] <= second_data;
  end

  assign allow = allow_q;
  assign in_valid = lane_valid_q;
  assign in_data = {lane_data_q[1], lane_data_q[0]};
  assign busy = |lane_valid_q;

endmodule

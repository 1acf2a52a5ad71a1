// Throughput probe of one lane selector, bound into omu_lane_select by
// scripts/repairs_bisect.sh for a study of the hot-spot window; no design or
// sign-off file reads it. Over the window given by +probe_from_ns and
// +probe_to_ns it counts, for its tile, the cycles with a first and a second
// grant, with no credit (allow 0) or one, and with no or one contender.
module lane_probe #(
  parameter logic [2:0] TILE = 3'd0
) (
  input logic       clk,
  input logic       take_first,
  input logic       take_second,
  input logic [1:0] allow_q,
  input logic [7:0] tile_contender,
  input logic [7:0] tile_follow
);
  real from_ns = 0.0;
  real to_ns = 0.0;
  int  cycles, first, second, no_credit, one_credit, no_contender, one_contender, follower;

  initial begin
    if (!$value$plusargs("probe_from_ns=%f", from_ns) || !$value$plusargs("probe_to_ns=%f", to_ns)) begin
      $fatal(1, "lane_probe: +probe_from_ns and +probe_to_ns are required");
    end
  end

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime < to_ns) begin
      cycles++;
      first += int'(take_first);
      second += int'(take_second);
      no_credit += int'(allow_q == 2'd0);
      one_credit += int'(allow_q == 2'd1);
      no_contender += int'(tile_contender == 8'd0);
      one_contender += int'($countones(tile_contender) == 1);
      follower += int'(tile_follow != 8'd0);
    end
  end

  final begin
    $display("PROBE tile %0d: %0d cycles, %0d first and %0d second grants, no credit %0d, one credit %0d, no contender %0d, one contender %0d, a follower %0d",
             TILE, cycles, first, second, no_credit, one_credit, no_contender, one_contender, follower);
  end
endmodule

bind omu_lane_select lane_probe #(.TILE(TILE)) u_lane_probe (
  .clk            (clk),
  .take_first     (take_first),
  .take_second    (take_second),
  .allow_q        (allow_q),
  .tile_contender (tile_contender),
  .tile_follow    (tile_follow)
);

// Crossbar grant choice, computed alike in every port slice and lane selector.
module omu_alloc (
  input  logic [6:0]  rotation,      // bit i set when port i is at or after the top-priority port
  input  logic [7:0]  request,       // eligible head per port
  input  logic [7:0]  follow,        // head that may go second, behind the one request for its tile
  input  logic [23:0] destination,   // tile of each port's head
  input  logic [15:0] allow,         // grants each tile can take, 0 to 2
  output logic [7:0]  grant_first,   // granted, lane 0 of its tile
  output logic [7:0]  grant_second   // granted, lane 1 of its tile
);

  logic [7:0] after_start;
  logic [7:0] ahead [8];
  logic [7:0] none_ahead;
  logic [7:0] several_ahead;
  logic [1:0] port_allow [8];
  logic [7:0] contender;

  // COMPETITORS WITH PRIORITY
  // Port k is ahead of port j when both want the same tile and k comes first
  // counting from the top-priority port. The rotation is held as a thermometer
  // code, so each priority bit is one gate and settles while the broadcast is
  // still in flight. Every request ranks above every follower, so a follower
  // only takes the second lane of a tile whose single request is the head it
  // follows.
  assign after_start = {1'b1, rotation};
  assign contender = request | follow;

  always_comb begin
    logic first;
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (k < j) begin
          first = after_start[k] || !after_start[j];
        end else begin
          first = after_start[k] && !after_start[j];
        end
        if (k == j) begin
          ahead[j][k] = 1'b0;
        end else if (follow[j]) begin
          ahead[j][k] = (destination[3*k +: 3] == destination[3*j +: 3])
                      && (request[k] || (follow[k] && first));
        end else begin
          ahead[j][k] = (destination[3*k +: 3] == destination[3*j +: 3])
                      && request[k]
                      && first;
        end
      end
    end
  end

  // COUNT AHEAD
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      none_ahead[j] = ~|ahead[j];
      several_ahead[j] = 1'b0;
      for (int a = 0; a < 8; a++) begin
        for (int b = a + 1; b < 8; b++) begin
          several_ahead[j] = several_ahead[j] | (ahead[j][a] & ahead[j][b]);
        end
      end
    end
  end

  // GRANTS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      port_allow[j] = allow[2*destination[3*j +: 3] +: 2];
      grant_first[j] = contender[j] & none_ahead[j] & (port_allow[j] != 2'd0);
      grant_second[j] = contender[j] & ~none_ahead[j] & ~several_ahead[j] & port_allow[j][1];
    end
  end

endmodule

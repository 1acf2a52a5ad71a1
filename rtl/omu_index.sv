// Barycentric scaling and micro-triangle index for one tile lane.
module omu_index (
  input  logic        clk,
  input  logic        advance_t1,
  input  logic        advance_t2,
  input  logic        test_enable,
  input  logic [31:0] in_u,
  input  logic [31:0] in_v,
  input  logic [2:0]  in_level,
  output logic [7:0]  out_index
);

  // FP32 TO FIXED POINT
  // A value below 1.0 has an exponent of at most 126, so the 16-bit grid value
  // is the significand shifted right by 130 - exponent - level. Only the low
  // four bits of that amount matter once sums below 115 are taken as zero.
  function automatic logic [15:0] scale(
    input logic [31:0] value,
    input logic [2:0]  level
  );
    logic [7:0]  exponent;
    logic [8:0]  exponent_sum;
    logic [3:0]  shift;
    logic [3:0]  column_mask;
    logic        not_a_number;
    logic        below_grid;
    logic        at_least_one;
    logic [15:0] result;
    exponent = value[30:23];
    exponent_sum = {1'b0, exponent} + {6'b0, level};
    shift = 4'd2 - exponent_sum[3:0];
    column_mask = 4'((5'd1 << level) - 5'd1);
    not_a_number = (exponent == 8'hFF) && (value[22:0] != 23'd0);
    below_grid = exponent_sum < 9'd115;
    at_least_one = exponent >= 8'd127;
    if (value[31] || not_a_number || below_grid) begin
      result = 16'd0;
    end else if (at_least_one) begin
      result = {column_mask, 12'hFFF};
    end else begin
      result = {1'b1, value[22:8]} >> shift;
    end
    return result;
  endfunction

  // T1 STAGE
  logic        t1_clk;
  logic [15:0] t1_u;
  logic [15:0] t1_v;
  logic [2:0]  t1_level;

  omu_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (advance_t1),
    .test_enable (test_enable),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_u <= scale(in_u, in_level);
    t1_v <= scale(in_v, in_level);
    t1_level <= in_level;
  end

  // CLAMP AND ORIENTATION
  logic [3:0]  column;
  logic [3:0]  row;
  logic [4:0]  grid_sum;
  logic [4:0]  last_diagonal;
  logic        fraction_carry;
  logic        beyond_edge;
  logic        on_diagonal;
  logic        inverted;

  assign column = t1_u[15:12];
  assign row = t1_v[15:12];
  assign grid_sum = {1'b0, column} + {1'b0, row};
  assign last_diagonal = (5'd1 << t1_level) - 5'd1;
  assign fraction_carry = ({1'b0, t1_u[11:0]} + {1'b0, t1_v[11:0]}) >= 13'd4096;
  assign beyond_edge = (grid_sum >> t1_level) != 5'd0;
  assign on_diagonal = grid_sum == last_diagonal;
  assign inverted = fraction_carry && !beyond_edge && !on_diagonal;

  // HIERARCHICAL INDEX
  // The parent orientation is the majority of the column bit, the row bit and
  // the child orientation, which is the carry of column + row + inverted. Both
  // carry-ins are built and picked late by the orientation. Digits at and
  // above the level are zero in both, because that sum stays below 2^level.
  logic [3:0] carry_upright;
  logic [3:0] carry_inverted;
  logic [7:0] index_upright;
  logic [7:0] index_inverted;
  logic [7:0] index_edge;
  logic [7:0] index;

  assign carry_upright[0] = 1'b0;
  assign carry_inverted[0] = 1'b1;

  for (genvar k = 0; k < 4; k++) begin : g_digit
    logic same;
    assign same = column[k] ~^ row[k];
    if (k < 3) begin : g_carry
      assign carry_upright[k+1] = (column[k] & row[k]) | (carry_upright[k] & !same);
      assign carry_inverted[k+1] = (column[k] & row[k]) | (carry_inverted[k] & !same);
    end
    assign index_upright[2*k] = column[k] ^ (carry_upright[k] & same);
    assign index_upright[2*k+1] = row[k] ^ (carry_upright[k] & same);
    assign index_inverted[2*k] = column[k] ^ (carry_inverted[k] & same);
    assign index_inverted[2*k+1] = row[k] ^ (carry_inverted[k] & same);
    assign index_edge[2*k] = column[k];
    assign index_edge[2*k+1] = !column[k] && (3'(k) < t1_level);
  end

  always_comb begin
    if (beyond_edge) begin
      index = index_edge;
    end else if (inverted) begin
      index = index_inverted;
    end else begin
      index = index_upright;
    end
  end

  // T2 STAGE
  // The index leaves a register in natural order, so the block buffer takes
  // its bank select (bits 7:6, or bit 7 for 2-state blocks) at the start of T3.
  logic t2_clk;

  omu_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (advance_t2),
    .test_enable (test_enable),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    out_index <= index;
  end

endmodule

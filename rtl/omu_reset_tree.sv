// Core reset synchroniser at the south centre and its balanced retiming tree.
module omu_reset_tree (
  input  logic       clk,
  input  logic       rst_n,            // reset pin, asynchronous assertion
  output logic       core_running,     // synchroniser output, falls with rst_n
  output logic [7:0] tile_rst_n,
  output logic [7:0] south_rst_n,      // port slice and lane selector of each column
  output logic [7:0] north_rst_n,      // merge stage of each column
  output logic [2:0] centre_rst_n      // fill, final merge, settings
);

  // Every leaf is four registers after the synchroniser, so every tile and
  // every port slice leaves reset on the same edge. The registers have no
  // reset of their own and must not be merged by synthesis.
  logic       synchronised;
  logic       west_q;
  logic       east_q;
  logic       centre_a_q;
  logic [3:0] quarter_q;
  logic       centre_b_q;
  logic [7:0] column_q;
  logic       centre_c_q;
  logic [7:0] tile_q;
  logic [7:0] south_q;
  logic [7:0] north_q;
  logic [2:0] centre_q;

  omu_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (synchronised)
  );

  // FIRST LEVEL, SOUTH CENTRE
  always_ff @(posedge clk) begin
    west_q <= synchronised;
    east_q <= synchronised;
    centre_a_q <= synchronised;
  end

  // SECOND LEVEL, QUARTER POINTS
  always_ff @(posedge clk) begin
    quarter_q[0] <= west_q;
    quarter_q[1] <= west_q;
    quarter_q[2] <= east_q;
    quarter_q[3] <= east_q;
    centre_b_q <= centre_a_q;
  end

  // THIRD LEVEL, ONE PER COLUMN
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      column_q[c] <= quarter_q[c / 2];
    end
    centre_c_q <= centre_b_q;
  end

  // LEAVES
  always_ff @(posedge clk) begin
    tile_q <= column_q;
    south_q <= column_q;
    north_q <= column_q;
    centre_q <= {3{centre_c_q}};
  end

  assign core_running = synchronised;
  assign tile_rst_n = tile_q;
  assign south_rst_n = south_q;
  assign north_rst_n = north_q;
  assign centre_rst_n = centre_q;

endmodule

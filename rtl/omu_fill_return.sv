// Fill return register at the north centre, decoded per tile for the north band.
module omu_fill_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_running,     // reset synchroniser output
  input  logic         scan_en,

  // FILL RETURN PORT
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic         fill_rsp_last,
  input  logic [4:0]   fill_rsp_tag,
  input  logic [255:0] fill_rsp_data,

  // BROADCAST TO THE TILES
  output logic [7:0]   tile_fill_valid,
  output logic         tile_fill_last,
  output logic [1:0]   tile_fill_slot,
  output logic [255:0] tile_fill_data,

  output logic         busy
);

  logic         ready_q;
  logic [7:0]   valid_q;
  logic         last_q;
  logic [1:0]   slot_q;
  logic [255:0] data_q;
  logic         accept;
  logic         beat_clk;

  assign fill_rsp_ready = ready_q & core_running;
  assign accept = fill_rsp_valid & fill_rsp_ready;

  // TILE DECODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 8'd0;
    end else begin
      ready_q <= 1'b1;
      for (int t = 0; t < 8; t++) begin
        valid_q[t] <= accept && (fill_rsp_tag[4:2] == 3'(t));
      end
    end
  end

  // BEAT REGISTER
  omu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    last_q <= fill_rsp_last;
    slot_q <= fill_rsp_tag[1:0];
    data_q <= fill_rsp_data;
  end

  assign tile_fill_valid = valid_q;
  assign tile_fill_last = last_q;
  assign tile_fill_slot = slot_q;
  assign tile_fill_data = data_q;
  assign busy = |valid_q;

endmodule

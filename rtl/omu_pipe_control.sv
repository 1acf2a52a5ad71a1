// Stage advance and busy status of the tile pipeline.
module omu_pipe_control #(
  parameter int SOURCES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,            // a call queue is nearly full
  input  logic               replay_force,    // a replay has waited for a free T3 lane
  input  logic               miss_queue_low,  // fewer than two miss queue entries free
  input  logic               starve_block,    // a miss has waited 64 cycles for a slot
  input  logic               event_block,     // an event backlog is long
  input  logic [SOURCES-1:0] activity,
  output logic               front_advance,   // T0 to T3
  output logic               back_advance,    // T3 to T5
  output logic               issue,           // T0 takes records
  output logic               busy
);

  // ADVANCE
  // Every stop condition is a register or a short function of registers,
  // because the advances fan out to every stage gate and the FIFO pops.
  assign back_advance = !hold;
  assign front_advance = !hold && !replay_force && !miss_queue_low;
  assign issue = front_advance && !starve_block && !event_block;

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |activity;
    end
  end

endmodule

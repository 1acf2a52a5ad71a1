// One registered pulse per counted event, with a short backlog for bursts.
module omu_event_pulse (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] events,        // one bit per event this cycle
  output logic       pulse,
  output logic       backlog_high
);

  logic [1:0] events_q;
  logic [3:0] backlog;
  logic [4:0] total;

  assign total = {1'b0, backlog} + {4'b0, events_q[0]} + {4'b0, events_q[1]};

  // The backlog grows by at most one a cycle, and T0 stops issuing at eight,
  // so four bits never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      backlog <= '0;
      pulse <= 1'b0;
    end else begin
      events_q <= events;
      pulse <= total != '0;
      backlog <= (total != '0) ? 4'(total - 5'd1) : 4'd0;
    end
  end

  assign backlog_high = backlog[3];

endmodule

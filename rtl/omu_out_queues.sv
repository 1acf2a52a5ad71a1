// Result queue and the two shader-call queues at the north pins (T5).
module omu_out_queues
  import omu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FROM THE RAY TABLE AND T4
  input  logic                   result_valid,
  input  result_t                result,
  output logic                   result_ready,
  input  logic [LANES-1:0]       call_maybe,
  input  logic [LANES-1:0]       call_emit,
  input  logic [LANES-1:0]       call_lane,
  input  call_t [LANES-1:0]      call_record,

  // PINS
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_BITS-1:0]    res_data,
  output logic [1:0]             call_valid,
  input  logic [1:0]             call_ready,
  output logic [2*CALL_BITS-1:0] call_data,

  // PIPELINE
  output logic                   hold,
  output logic                   empty
);

  localparam int CALL_DEPTH = 3;

  // RESULTS
  logic result_empty;

  omu_queue #(
    .WIDTH (RES_BITS),
    .DEPTH (2)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data),
    .empty     (result_empty)
  );

  // SHADER CALLS
  // A ray's calls and its cancel record take call lane slot[0]. Both T4 lanes
  // may write one call lane in a cycle, lane 0 first.
  logic [1:0] nearly_full;
  logic [1:0] call_empty;
  call_t      call_out [2];

  for (genvar queue = 0; queue < 2; queue++) begin : g_call
    logic [1:0] mine;

    assign mine[0] = call_lane[0] == 1'(queue);
    assign mine[1] = call_lane[1] == 1'(queue);

    omu_call_queue #(
      .DEPTH (CALL_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_maybe  (call_maybe & mine),
      .write_valid  (call_emit & mine),
      .write_record (call_record),
      .out_valid    (call_valid[queue]),
      .out_ready    (call_ready[queue]),
      .out_record   (call_out[queue]),
      .nearly_full  (nearly_full[queue]),
      .empty        (call_empty[queue])
    );
  end

  assign call_data = {call_out[1], call_out[0]};

  // T4 stops while a call queue could not take two more records.
  assign hold = |nearly_full;
  assign empty = result_empty && (&call_empty);

endmodule

// Revision 1.1 CALL_COUNT as logic on the signals of release 1.0's netlist.
module omu_config_patch (
  input  logic        clk,
  input  logic        reset,              // settings reset, active high
  input  logic        request_sync_n,
  input  logic        acknowledge_n,
  input  logic        stale_n,
  input  logic        write_n,
  input  logic [11:2] addr_n,
  input  logic [1:0]  call_valid,
  input  logic [1:0]  call_ready,
  input  logic [31:0] release_rdata,      // next rdata_q of release 1.0
  input  logic        release_error,      // next error_q of release 1.0
  output logic [31:0] rdata,
  output logic        error
);

  logic [1:0]  calls_q;                   // calls taken in one cycle, 0 to 2
  logic [31:0] call_count_q;
  logic [11:0] word;
  logic        answer;
  logic        is_call;
  logic        is_id;
  logic        clear;

  // DECODE
  // An access is answered in the cycle in which the request is first seen,
  // as in release 1.0; only then do the answer flops take a new value.
  assign word = {~addr_n, 2'b00};
  assign answer = ~request_sync_n & acknowledge_n & stale_n & ~reset;
  assign is_call = (word == omu_pkg::REG_CALL_COUNT);
  assign is_id = (word == omu_pkg::REG_ID);
  assign clear = answer & ~write_n & is_call;

  // ANSWER
  // Release 1.0 answers 0x034 as unknown, with data 0 and an error, so the
  // count is ORed into its data and the error is taken away. The ID's new
  // revision bit is bit 0.
  assign rdata = release_rdata
               | ({32{answer & write_n & is_call}} & call_count_q)
               | {31'd0, answer & write_n & is_id};
  assign error = release_error & ~(answer & is_call);

  // COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      calls_q <= 2'd0;
      call_count_q <= 32'd0;
    end else begin
      calls_q <= 2'(call_valid[0] & call_ready[0]) + 2'(call_valid[1] & call_ready[1]);
      call_count_q <= clear ? 32'd0 : call_count_q + 32'(calls_q);
    end
  end

endmodule

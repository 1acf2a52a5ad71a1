// Shader-call queue of one call lane, with two writes and one read a cycle.
module omu_call_queue
  import omu_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        write_maybe,   // clock gate enables, a superset of write_valid
  input  logic [1:0]        write_valid,   // write 0 is the older
  input  call_t [1:0]       write_record,
  output logic              out_valid,
  input  logic              out_ready,
  output call_t             out_record,
  output logic              nearly_full,   // registered, fewer than two entries free
  output logic              empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic [1:0]              write_count;
  logic                    pop;

  function automatic logic [POINTER_BITS-1:0] step(
    input logic [POINTER_BITS-1:0] pointer,
    input logic [1:0]              amount
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS+1)'(amount);
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // POINTERS AND COUNT
  assign write_count = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
  assign pop = out_valid && out_ready;
  assign next_count = count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);
  assign second_pointer = step(write_pointer, 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      nearly_full <= 1'b0;
    end else begin
      write_pointer <= step(write_pointer, write_count);
      read_pointer <= step(read_pointer, {1'b0, pop});
      count <= next_count;
      nearly_full <= next_count > COUNT_BITS'(DEPTH - 2);
    end
  end

  assign out_valid = count != '0;
  assign empty = count == '0;

  // ENTRIES
  // The first write takes the entry at the write pointer and the second the
  // one after it. The gates open for writes that may still be cancelled in
  // T4, which is harmless because those entries are free.
  call_t entry [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic  entry_clk;
    logic  first_here;
    logic  second_here;
    call_t data;

    assign first_here = (write_pointer == POINTER_BITS'(slot)) && (|write_maybe);
    assign second_here = (second_pointer == POINTER_BITS'(slot)) && (&write_maybe);

    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= (first_here && write_valid[0]) ? write_record[0] : write_record[1];
    end

    assign entry[slot] = data;
  end

  always_comb begin
    out_record = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      out_record = out_record | (entry[slot] & {CALL_BITS{read_pointer == POINTER_BITS'(slot)}});
    end
  end

endmodule

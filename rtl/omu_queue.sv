// Small valid/ready queue with a registered ready.
module omu_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                push;
  logic                pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
      in_ready <= (count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop)) < (PTR_BITS+1)'(DEPTH);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

  assign out_valid = (count != '0);
  assign out_data = entry[read_ptr];
  assign empty = (count == '0);

endmodule

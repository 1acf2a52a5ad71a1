// Tile input FIFO of hit records, two writes and two reads a cycle.
module omu_in_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   wr_valid,
  input  logic [191:0] wr_data,     // lane 0 in bits 95:0, written first
  output logic [1:0]   rd_valid,
  output logic [191:0] rd_data,     // head in bits 95:0
  input  logic [1:0]   rd_pop,
  output logic [1:0]   credit,
  output logic         empty
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 96;

  // POINTERS
  // Head and tail are one-hot, so the read mux is a plain AND-OR and a late
  // pop only rotates eight bits.
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [3:0]       count;
  logic [1:0]       write_count;
  logic [1:0]       pop_count;
  logic [3:0]       next_count;

  assign write_count = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  assign pop_count = {1'b0, rd_pop[0]} + {1'b0, rd_pop[1]};
  assign next_count = count + {2'b0, write_count} - {2'b0, pop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= 4'd0;
      rd_valid <= 2'b00;
      empty <= 1'b1;
      credit <= 2'b00;
    end else begin
      if (pop_count == 2'd1) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end else if (pop_count == 2'd2) begin
        head <= {head[DEPTH-3:0], head[DEPTH-1:DEPTH-2]};
      end
      if (write_count == 2'd1) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end else if (write_count == 2'd2) begin
        tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
      end
      count <= next_count;
      rd_valid[0] <= next_count != 4'd0;
      rd_valid[1] <= next_count >= 4'd2;
      empty <= next_count == 4'd0;
      credit <= rd_pop;
    end
  end

  // ENTRIES
  // The first write goes to the tail, the second to the entry after it. An
  // entry takes lane 0 only as the first write with lane 0 valid.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    localparam int PREVIOUS = (j + DEPTH - 1) % DEPTH;
    logic             entry_clk;
    logic             first_write;
    logic             second_write;
    logic [WIDTH-1:0] data;

    assign first_write = tail[j] && (wr_valid != 2'b00);
    assign second_write = tail[PREVIOUS] && (wr_valid == 2'b11);

    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_write || second_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= (tail[j] && wr_valid[0]) ? wr_data[WIDTH-1:0] : wr_data[2*WIDTH-1:WIDTH];
    end

    assign entry[j] = data;
  end

  // READ MUX
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] second_data;

  always_comb begin
    head_data = '0;
    second_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_data = head_data | ({WIDTH{head[j]}} & entry[j]);
      second_data = second_data | ({WIDTH{head[(j+DEPTH-1)%DEPTH]}} & entry[j]);
    end
  end

  assign rd_data = {second_data, head_data};

endmodule

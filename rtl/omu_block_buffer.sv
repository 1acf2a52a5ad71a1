// Three buffered opacity blocks with two combinational state read lanes.
module omu_block_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         fill_write,
  input  logic         fill_last,
  input  logic [1:0]   fill_slot,
  input  logic [255:0] fill_data,
  input  logic [3:0]   rd_slot,        // lane 0 in bits 1:0, values 0 to 2
  input  logic [15:0]  rd_index,       // lane 0 in bits 7:0
  input  logic [1:0]   rd_four_state,
  output logic [3:0]   rd_state        // lane 0 in bits 1:0
);

  localparam int SLOTS = 3;
  localparam int BANKS = 4;
  localparam int OFFSETS = 64;

  // STORAGE
  // Slot s keeps bits 255:0 in half 2s and bits 511:256 in half 2s+1.
  logic [255:0] half_data [SLOTS*2];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic [255:0] data;

      omu_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_write && (fill_slot == 2'(s)) && (fill_last == 1'(h))),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        data <= fill_data;
      end

      assign half_data[2*s+h] = data;
    end
  end

  // BANK VIEW
  // A state pair p sits in bank p[7:6] at offset p[5:0]. Banks 0 and 1 are
  // the lower half of a slot, banks 2 and 3 the upper half.
  logic [1:0] bank_pairs [SLOTS][BANKS][OFFSETS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_view_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_view_bank
      for (genvar o = 0; o < OFFSETS; o++) begin : g_view_offset
        assign bank_pairs[s][b][o] = half_data[2*s+b/2][(b%2)*128+2*o +: 2];
      end
    end
  end

  // READ LANES
  // A 2-state block reads pair index/2 and then one bit of it, so the pair
  // address is shifted before the bank and offset split. Every offset mux
  // runs in parallel and the bank and slot selects come last.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] index;
    logic [1:0] slot;
    logic       four_state;
    logic [7:0] pair_address;
    logic [1:0] bank;
    logic [5:0] offset;
    logic [1:0] offset_pair [SLOTS][BANKS];
    logic [1:0] slot_pair [SLOTS];
    logic [1:0] pair;

    assign index = rd_index[8*lane +: 8];
    assign slot = rd_slot[2*lane +: 2];
    assign four_state = rd_four_state[lane];
    assign pair_address = four_state ? index : {1'b0, index[7:1]};
    assign bank = pair_address[7:6];
    assign offset = pair_address[5:0];

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          offset_pair[s][b] = bank_pairs[s][b][offset];
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_pair[s] = offset_pair[s][bank];
      end
    end

    assign pair = slot[1] ? slot_pair[2] : (slot[0] ? slot_pair[1] : slot_pair[0]);
    assign rd_state[2*lane +: 2] = four_state ? pair : {1'b0, index[0] ? pair[1] : pair[0]};
  end

endmodule

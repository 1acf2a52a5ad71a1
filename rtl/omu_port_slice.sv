// Hit port slice with its two-entry buffer, age masks and grant replica.
module omu_port_slice #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_running,      // reset synchroniser output
  input  logic         scan_en,
  input  logic         enable,            // CTRL.ENABLE

  // HIT PORT
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [95:0]  hit_data,

  // OWN PART OF THE BROADCAST
  output logic [1:0]   entry_valid,
  output logic [5:0]   entry_tile,
  output logic         head_pointer,
  output logic         request,
  output logic         follow,
  output logic [2:0]   head_tile,
  output logic [95:0]  head_data,

  // BROADCAST FROM ALL SLICES AND LANE SELECTORS
  input  logic [15:0]  bus_entry_valid,   // position 2*port+entry
  input  logic [47:0]  bus_entry_tile,
  input  logic [7:0]   bus_head_pointer,
  input  logic [7:0]   bus_request,
  input  logic [7:0]   bus_follow,
  input  logic [23:0]  bus_head_tile,
  input  logic [15:0]  bus_allow,

  output logic         busy
);

  logic [95:0] entry_data [2];
  logic [1:0]  valid_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [15:0] older_q [2];           // older records for the same tile, by position
  logic        request_q;
  logic        follow_q;             // head waits only for another port's head
  logic [2:0]  head_tile_q;
  logic        ready_q;
  logic        enable_q;
  logic [6:0]  rotation_q;           // top-priority port as a thermometer code

  logic        accept;
  logic        pop;
  logic [7:0]  grant_first;
  logic [7:0]  grant_second;
  logic [7:0]  granted;
  logic [15:0] dequeued;
  logic [15:0] incoming_match;
  logic [15:0] incoming_older;
  logic [1:0]  write_entry;
  logic [1:0]  valid_next;
  logic [1:0]  clear_next;            // older mask empty after this cycle
  logic [1:0]  follow_next;           // older mask holds only a head after this cycle
  logic        read_pointer_next;
  logic [2:0]  incoming_tile;
  logic [1:0]  entry_clk;

  // HANDSHAKE
  // The ready register is released by the retimed reset, and the synchroniser
  // output takes it low at once when rst_n falls.
  assign hit_ready = ready_q & core_running;
  assign accept = hit_valid & hit_ready;

  // GRANT REPLICA
  omu_alloc u_alloc (
    .rotation     (rotation_q),
    .request      (bus_request),
    .follow       (bus_follow),
    .destination  (bus_head_tile),
    .allow        (bus_allow),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  assign granted = grant_first | grant_second;
  assign pop = granted[PORT];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      dequeued[2*j] = granted[j] & ~bus_head_pointer[j];
      dequeued[2*j+1] = granted[j] & bus_head_pointer[j];
    end
  end

  // AGE MASK OF AN ARRIVING RECORD
  // Positions of other slices that hold a record for the same tile now and do
  // not leave in this cycle. Records arriving in the same cycle elsewhere are
  // not valid yet, so they never appear here.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      incoming_match[p] = (p / 2 != PORT)
                        && bus_entry_valid[p]
                        && (bus_entry_tile[3*p +: 3] == incoming_tile);
    end
  end

  assign incoming_older = incoming_match & ~dequeued;

  // ENTRY STATE
  assign write_entry[0] = accept & ~write_pointer_q;
  assign write_entry[1] = accept & write_pointer_q;

  assign incoming_tile = hit_data[omu_pkg::HIT_TILE_LSB +: 3];
  assign read_pointer_next = read_pointer_q ^ pop;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      valid_next[e] = (valid_q[e] & ~(pop & (read_pointer_q == e[0]))) | write_entry[e];
      if (write_entry[e]) begin
        clear_next[e] = clear_after(incoming_match, granted, bus_head_pointer);
        follow_next[e] = follow_after(incoming_match, granted, bus_head_pointer);
      end else begin
        clear_next[e] = clear_after(older_q[e], granted, bus_head_pointer);
        follow_next[e] = follow_after(older_q[e], granted, bus_head_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
      enable_q <= 1'b1;
      rotation_q <= 7'h7F;
      request_q <= 1'b0;
      follow_q <= 1'b0;
      head_tile_q <= 3'd0;
      older_q[0] <= '0;
      older_q[1] <= '0;
    end else begin
      valid_q <= valid_next;
      write_pointer_q <= write_pointer_q ^ accept;
      read_pointer_q <= read_pointer_next;
      ready_q <= enable_q & ~(valid_next[0] & valid_next[1]);
      enable_q <= enable;
      rotation_q <= (rotation_q == 7'd0) ? 7'h7F : {rotation_q[5:0], 1'b0};
      request_q <= valid_next[read_pointer_next] & clear_next[read_pointer_next];
      follow_q <= valid_next[read_pointer_next] & follow_next[read_pointer_next];
      head_tile_q <= write_entry[read_pointer_next]
                   ? incoming_tile
                   : entry_data[read_pointer_next][omu_pkg::HIT_TILE_LSB +: 3];
      for (int e = 0; e < 2; e++) begin
        if (write_entry[e]) begin
          older_q[e] <= incoming_older;
        end else begin
          older_q[e] <= older_q[e] & ~dequeued;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < 2; e++) begin : g_entry
    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [95:0] data_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= hit_data;
    end

    assign entry_data[e] = data_q;
  end

  // BROADCAST
  // Request and head tile come straight from registers, because everything
  // behind them on the far side of the bus is on the critical path.
  assign entry_valid = valid_q;
  assign entry_tile = {entry_data[1][omu_pkg::HIT_TILE_LSB +: 3], entry_data[0][omu_pkg::HIT_TILE_LSB +: 3]};
  assign head_pointer = read_pointer_q;
  assign head_data = entry_data[read_pointer_q];
  assign request = request_q;
  assign follow = follow_q;
  assign head_tile = head_tile_q;

  assign busy = |valid_q;

  // A mask empties when each port has no marked position, or only its head
  // marked and granted. The grants enter at the last two gates.
  function automatic logic clear_after(input logic [15:0] mask, input logic [7:0] grant, input logic [7:0] pointer);
    logic only_head;
    clear_after = 1'b1;
    for (int j = 0; j < 8; j++) begin
      only_head = pointer[j] ? (mask[2*j+1] & ~mask[2*j]) : (mask[2*j] & ~mask[2*j+1]);
      clear_after = clear_after & ((~mask[2*j] & ~mask[2*j+1]) | (only_head & grant[j]));
    end
  endfunction

  // A head whose only older record is the head of one other port may go in
  // the same cycle as that head, on the second lane. That head has no older
  // record itself, so it requests. Masks spread over several ports never
  // follow, which keeps the grants at the last two gates as above.
  function automatic logic follow_after(input logic [15:0] mask, input logic [7:0] grant, input logic [7:0] pointer);
    logic head_bit;
    logic other_bit;
    logic alone;
    follow_after = 1'b0;
    for (int j = 0; j < 8; j++) begin
      head_bit = pointer[j] ? mask[2*j+1] : mask[2*j];
      other_bit = pointer[j] ? mask[2*j] : mask[2*j+1];
      alone = (mask & ~(16'b11 << (2*j))) == 16'd0;
      follow_after = follow_after | (alone & (grant[j] ? other_bit : (head_bit & ~other_bit)));
    end
  endfunction

endmodule

// Settings, counters and the core side of the register handshake.
module omu_config #(
  parameter int BUSY_SOURCES = 35
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // REQUEST FROM THE APB DOMAIN, STABLE WHILE request IS HIGH
  input  logic                    request,
  input  logic [11:2]             request_addr,   // word address
  input  logic [31:0]             request_wdata,
  input  logic [3:0]              request_strb,
  input  logic                    request_write,
  output logic                    acknowledge,
  output logic [31:0]             response_rdata,
  output logic                    response_error,
  output logic                    core_in_reset,

  // SETTINGS
  output logic                    enable,
  output logic [39:0]             base,
  output logic [127:0]            tile_threshold,
  output logic [7:0]              tile_invalidate,

  // EVENTS AND STATUS
  input  logic [7:0]              evt_error,
  input  logic [7:0]              evt_stale,
  input  logic [7:0]              evt_stray,
  input  logic [1:0]              results_taken,
  input  logic [BUSY_SOURCES-1:0] busy_sources
);

  logic        request_sync;
  logic        stale_q;
  logic        acknowledge_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        in_reset_q;

  logic        enable_q;
  logic [15:0] threshold_q;
  logic [39:6] base_q;
  logic        invalidate_q;
  logic        copy_q;
  logic [15:0] tile_threshold_q [8];
  logic [7:0]  tile_invalidate_q;

  logic [7:0]  evt_error_q;
  logic [7:0]  evt_stale_q;
  logic [7:0]  evt_stray_q;
  logic [3:0]  error_sum_q;
  logic [3:0]  stale_sum_q;
  logic [3:0]  stray_sum_q;
  logic [1:0]  results_q;            // results taken in one cycle, 0 to 2
  logic [15:0] error_count_q;
  logic [15:0] stale_count_q;
  logic [15:0] stray_count_q;
  logic [31:0] result_count_q;
  logic        busy_q;

  logic        perform;
  logic [11:0] word;
  logic        is_ctrl;
  logic        is_threshold;
  logic        is_base_lo;
  logic        is_base_hi;
  logic        is_status;
  logic        is_error;
  logic        is_stale;
  logic        is_stray;
  logic        is_result;
  logic        is_id;
  logic        known;
  logic        writable;
  logic        refused;
  logic        write_taken;
  logic        settings_write;
  logic        base_write;
  logic [31:0] read_value;
  logic        settings_clk;
  logic        copy_clk;

  // REQUEST SYNCHRONISER
  // It is not reset, so a request still held from before a core reset is seen
  // at once afterwards and answered as stale.
  omu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ADDRESS DECODE
  assign word = {request_addr, 2'b00};
  assign is_ctrl = (word == omu_pkg::REG_CTRL);
  assign is_threshold = (word == omu_pkg::REG_THRESHOLD);
  assign is_base_lo = (word == omu_pkg::REG_BASE_LO);
  assign is_base_hi = (word == omu_pkg::REG_BASE_HI);
  assign is_status = (word == omu_pkg::REG_STATUS);
  assign is_error = (word == omu_pkg::REG_ERROR_COUNT);
  assign is_stale = (word == omu_pkg::REG_STALE_COUNT);
  assign is_stray = (word == omu_pkg::REG_STRAY_COUNT);
  assign is_result = (word == omu_pkg::REG_RESULT_COUNT);
  assign is_id = (word == omu_pkg::REG_ID);
  assign known = is_ctrl | is_threshold | is_base_lo | is_base_hi | is_status
               | is_error | is_stale | is_stray | is_result | is_id;
  assign writable = known & ~is_status & ~is_id;
  assign refused = (is_base_lo | is_base_hi) & busy_q;

  assign perform = request_sync & ~acknowledge_q;
  assign write_taken = perform & rst_n & ~stale_q & request_write & writable & ~refused;
  assign settings_write = write_taken & (is_ctrl | is_threshold | is_base_lo | is_base_hi);
  assign base_write = write_taken & (is_base_lo | is_base_hi);

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (is_ctrl) begin
      read_value = {31'd0, enable_q};
    end
    if (is_threshold) begin
      read_value = {16'd0, threshold_q};
    end
    if (is_base_lo) begin
      read_value = {base_q[31:6], 6'd0};
    end
    if (is_base_hi) begin
      read_value = {24'd0, base_q[39:32]};
    end
    if (is_status) begin
      read_value = {31'd0, busy_q};
    end
    if (is_error) begin
      read_value = {16'd0, error_count_q};
    end
    if (is_stale) begin
      read_value = {16'd0, stale_count_q};
    end
    if (is_stray) begin
      read_value = {16'd0, stray_count_q};
    end
    if (is_result) begin
      read_value = result_count_q;
    end
    if (is_id) begin
      read_value = omu_pkg::ID_VALUE;
    end
  end

  // HANDSHAKE
  // The answer registers keep running through a core reset, so an answer
  // given before the reset stays stable until the APB side has taken it.
  // A request seen during or after the reset is answered with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= 1'b1;
      in_reset_q <= 1'b1;
    end else begin
      in_reset_q <= 1'b0;
      if (!request_sync) begin
        stale_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (!acknowledge_q) begin
      acknowledge_q <= 1'b1;
      error_q <= stale_q | ~rst_n | ~known | (request_write & ~writable) | (request_write & refused);
      rdata_q <= (stale_q | ~rst_n | request_write | ~known) ? 32'd0 : read_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_rdata = rdata_q;
  assign response_error = error_q;
  assign core_in_reset = in_reset_q;

  // SETTINGS
  omu_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      threshold_q <= 16'hFFFF;
      base_q <= '0;
    end else begin
      if (is_ctrl && request_strb[0]) begin
        enable_q <= request_wdata[0];
      end
      if (is_threshold) begin
        for (int b = 0; b < 2; b++) begin
          if (request_strb[b]) begin
            threshold_q[8*b +: 8] <= request_wdata[8*b +: 8];
          end
        end
      end
      if (is_base_lo) begin
        if (request_strb[0]) begin
          base_q[7:6] <= request_wdata[7:6];
        end
        for (int b = 1; b < 4; b++) begin
          if (request_strb[b]) begin
            base_q[8*b +: 8] <= request_wdata[8*b +: 8];
          end
        end
      end
      if (is_base_hi && request_strb[0]) begin
        base_q[39:32] <= request_wdata[7:0];
      end
    end
  end

  assign enable = enable_q;
  assign base = {base_q, 6'd0};

  // PER-TILE COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
      copy_q <= 1'b0;
      tile_invalidate_q <= 8'd0;
    end else begin
      invalidate_q <= base_write;
      copy_q <= settings_write;
      tile_invalidate_q <= {8{invalidate_q}};
    end
  end

  omu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        tile_threshold_q[t] <= 16'hFFFF;
      end else begin
        tile_threshold_q[t] <= threshold_q;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_threshold[16*t +: 16] = tile_threshold_q[t];
    end
  end

  assign tile_invalidate = tile_invalidate_q;

  // EVENT SUMS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_error_q <= 8'd0;
      evt_stale_q <= 8'd0;
      evt_stray_q <= 8'd0;
      error_sum_q <= 4'd0;
      stale_sum_q <= 4'd0;
      stray_sum_q <= 4'd0;
      results_q <= 2'd0;
      busy_q <= 1'b0;
    end else begin
      evt_error_q <= evt_error;
      evt_stale_q <= evt_stale;
      evt_stray_q <= evt_stray;
      error_sum_q <= count_ones(evt_error_q);
      stale_sum_q <= count_ones(evt_stale_q);
      stray_sum_q <= count_ones(evt_stray_q);
      results_q <= 2'(results_taken[0]) + 2'(results_taken[1]);
      busy_q <= |busy_sources;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count_q <= 16'd0;
      stale_count_q <= 16'd0;
      stray_count_q <= 16'd0;
      result_count_q <= 32'd0;
    end else begin
      error_count_q <= (write_taken && is_error) ? 16'd0 : saturating_add(error_count_q, error_sum_q);
      stale_count_q <= (write_taken && is_stale) ? 16'd0 : saturating_add(stale_count_q, stale_sum_q);
      stray_count_q <= (write_taken && is_stray) ? 16'd0 : saturating_add(stray_count_q, stray_sum_q);
      result_count_q <= (write_taken && is_result)
                      ? 32'd0
                      : result_count_q + 32'(results_q);
    end
  end

  function automatic logic [3:0] count_ones(input logic [7:0] pulses);
    count_ones = 4'd0;
    for (int t = 0; t < 8; t++) begin
      count_ones = count_ones + 4'(pulses[t]);
    end
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule

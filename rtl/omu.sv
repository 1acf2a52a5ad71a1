// Top level of the occlusion unit: crossbar, merge chains, fill paths, registers and eight tiles.
module omu (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // HITS
  input  logic [7:0]   hit_valid,
  output logic [7:0]   hit_ready,
  input  logic [767:0] hit_data,

  // FILL REQUEST
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [39:0]  fill_req_addr,
  output logic [4:0]   fill_req_tag,

  // FILL RETURN
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic         fill_rsp_last,
  input  logic [4:0]   fill_rsp_tag,
  input  logic [255:0] fill_rsp_data,

  // RESULTS
  output logic [1:0]   res_valid,
  input  logic [1:0]   res_ready,
  output logic [57:0]  res_data,

  // SHADER CALLS
  output logic [1:0]   call_valid,
  input  logic [1:0]   call_ready,
  output logic [209:0] call_data,

  // APB4
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // RESETS
  logic         core_running;
  logic [7:0]   tile_rst_n;
  logic [7:0]   south_rst_n;
  logic [7:0]   north_rst_n;
  logic [2:0]   centre_rst_n;

  // BROADCAST BUS IN THE SOUTH BAND
  logic [15:0]  bus_entry_valid;
  logic [47:0]  bus_entry_tile;
  logic [7:0]   bus_head_pointer;
  logic [7:0]   bus_request;
  logic [7:0]   bus_follow;
  logic [767:0] bus_head_data;
  logic [23:0]  bus_head_tile;
  logic [15:0]  bus_allow;

  // TILE CONNECTIONS
  logic [1:0]   tile_in_valid [8];
  logic [191:0] tile_in_data [8];
  logic [1:0]   tile_in_credit [8];
  logic [7:0]   tile_busy;
  logic [7:0]   tile_evt_error;
  logic [7:0]   tile_evt_stale;
  logic [7:0]   tile_evt_stray;
  logic [7:0]   tile_fill_req_valid;
  logic [7:0]   tile_fill_req_ready;
  logic [71:0]  tile_fill_req_block;
  logic [15:0]  tile_fill_req_slot;
  logic [7:0]   tile_fill_valid;
  logic         tile_fill_last;
  logic [1:0]   tile_fill_slot;
  logic [255:0] tile_fill_data;
  logic [7:0]   tile_res_valid;
  logic [7:0]   tile_res_ready;
  logic [28:0]  tile_res_data [8];
  logic [1:0]   tile_call_valid [8];
  logic [1:0]   tile_call_ready [8];
  logic [209:0] tile_call_data [8];
  logic [15:0]  call_done_valid;
  logic [11:0]  call_done_slot;
  logic [31:0]  tile_scan_unused;

  // MERGE CHAINS, INDEXED BY THE TILE BELOW EACH STAGE
  logic [1:0]   stage_res_valid [8];
  logic [57:0]  stage_res_data [8];
  logic [1:0]   stage_call_valid [8];
  logic [209:0] stage_call_data [8];
  logic [2:0]   stage_up_starving [8];
  logic [1:0]   stage_in_res_valid [8];
  logic [57:0]  stage_in_res_data [8];
  logic [1:0]   stage_in_call_valid [8];
  logic [209:0] stage_in_call_data [8];
  logic [2:0]   stage_down_starving [8];
  logic [7:0]   stage_hold;
  logic [7:0]   stage_busy;
  logic         west_hold;
  logic         east_hold;

  // SETTINGS AND STATUS
  logic         cfg_enable;
  logic [39:0]  cfg_base;
  logic [127:0] tile_threshold;
  logic [7:0]   tile_invalidate;
  logic [7:0]   slice_busy;
  logic [7:0]   lane_busy;
  logic         merge_busy;
  logic         fill_request_busy;
  logic         fill_return_busy;
  logic [1:0]   results_taken;

  // REGISTER HANDSHAKE
  logic         apb_request;
  logic [11:2]  apb_request_addr;
  logic [31:0]  apb_request_wdata;
  logic [3:0]   apb_request_strb;
  logic         apb_request_write;
  logic         core_acknowledge;
  logic [31:0]  core_rdata;
  logic         core_error;
  logic         core_in_reset;

  // UNUSED INPUTS
  logic [2:0]   pprot_unused;
  logic [5:0]   top_scan_in_unused;
  logic         chain_head_starving_unused;

  assign pprot_unused = apb_pprot;
  assign top_scan_in_unused = scan_in[37:32];

  // Scan chains of the top are stitched in the layout.
  assign scan_out = '0;

  // RESET SYNCHRONISER AND TREE
  omu_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_running (core_running),
    .tile_rst_n   (tile_rst_n),
    .south_rst_n  (south_rst_n),
    .north_rst_n  (north_rst_n),
    .centre_rst_n (centre_rst_n)
  );

  // PORT SLICES AND LANE SELECTORS
  // A record taken at a hit port on clock edge n is granted in the next cycle
  // when nothing older for its tile waits, loaded into a lane register on edge
  // n+1 and presented on in_valid in the cycle after that, for every port and
  // tile. Records with an older record for the same tile elsewhere, or more
  // than two for one tile, wait in their slice.
  for (genvar i = 0; i < 8; i++) begin : g_column
    omu_port_slice #(
      .PORT (i)
    ) u_port_slice (
      .clk              (clk),
      .rst_n            (south_rst_n[i]),
      .core_running     (core_running),
      .scan_en          (scan_en),
      .enable           (cfg_enable),
      .hit_valid        (hit_valid[i]),
      .hit_ready        (hit_ready[i]),
      .hit_data         (hit_data[96*i +: 96]),
      .entry_valid      (bus_entry_valid[2*i +: 2]),
      .entry_tile       (bus_entry_tile[6*i +: 6]),
      .head_pointer     (bus_head_pointer[i]),
      .request          (bus_request[i]),
      .follow           (bus_follow[i]),
      .head_tile        (bus_head_tile[3*i +: 3]),
      .head_data        (bus_head_data[96*i +: 96]),
      .bus_entry_valid  (bus_entry_valid),
      .bus_entry_tile   (bus_entry_tile),
      .bus_head_pointer (bus_head_pointer),
      .bus_request      (bus_request),
      .bus_follow       (bus_follow),
      .bus_head_tile    (bus_head_tile),
      .bus_allow        (bus_allow),
      .busy             (slice_busy[i])
    );

    omu_lane_select #(
      .TILE (3'(i))
    ) u_lane_select (
      .clk           (clk),
      .rst_n         (south_rst_n[i]),
      .scan_en       (scan_en),
      .bus_request   (bus_request),
      .bus_follow    (bus_follow),
      .bus_head_tile (bus_head_tile),
      .bus_head_data (bus_head_data),
      .allow         (bus_allow[2*i +: 2]),
      .in_valid      (tile_in_valid[i]),
      .in_data       (tile_in_data[i]),
      .in_credit     (tile_in_credit[i]),
      .busy          (lane_busy[i])
    );

    omu_merge_stage u_merge_stage (
      .clk             (clk),
      .rst_n           (north_rst_n[i]),
      .scan_en         (scan_en),
      .hold            (stage_hold[i]),
      .up_res_valid    (stage_in_res_valid[i]),
      .up_res_data     (stage_in_res_data[i]),
      .up_call_valid   (stage_in_call_valid[i]),
      .up_call_data    (stage_in_call_data[i]),
      .up_starving     (stage_up_starving[i]),
      .tile_res_valid  (tile_res_valid[i]),
      .tile_res_ready  (tile_res_ready[i]),
      .tile_res_data   (tile_res_data[i]),
      .tile_call_valid (tile_call_valid[i]),
      .tile_call_ready (tile_call_ready[i]),
      .tile_call_data  (tile_call_data[i]),
      .res_valid       (stage_res_valid[i]),
      .res_data        (stage_res_data[i]),
      .call_valid      (stage_call_valid[i]),
      .call_data       (stage_call_data[i]),
      .down_starving   (stage_down_starving[i]),
      .busy            (stage_busy[i])
    );
  end

  // CHAIN LINKS
  // The west chain runs from tile 0 to tile 3 and the east chain from tile 7
  // to tile 4. The outer stages get nothing from upstream.
  for (genvar i = 0; i < 8; i++) begin : g_link
    if (i == 0 || i == 7) begin : g_outer
      assign stage_in_res_valid[i] = 2'b00;
      assign stage_in_res_data[i] = '0;
      assign stage_in_call_valid[i] = 2'b00;
      assign stage_in_call_data[i] = '0;
    end else if (i < 4) begin : g_west
      assign stage_in_res_valid[i] = stage_res_valid[i-1];
      assign stage_in_res_data[i] = stage_res_data[i-1];
      assign stage_in_call_valid[i] = stage_call_valid[i-1];
      assign stage_in_call_data[i] = stage_call_data[i-1];
    end else begin : g_east
      assign stage_in_res_valid[i] = stage_res_valid[i+1];
      assign stage_in_res_data[i] = stage_res_data[i+1];
      assign stage_in_call_valid[i] = stage_call_valid[i+1];
      assign stage_in_call_data[i] = stage_call_data[i+1];
    end

    if (i == 3 || i == 4) begin : g_inner
      assign stage_down_starving[i] = 3'b000;
    end else if (i < 4) begin : g_west_guard
      assign stage_down_starving[i] = stage_up_starving[i+1];
    end else begin : g_east_guard
      assign stage_down_starving[i] = stage_up_starving[i-1];
    end

    assign stage_hold[i] = (i < 4) ? west_hold : east_hold;
  end

  assign chain_head_starving_unused = |{stage_up_starving[0], stage_up_starving[7]};

  // FINAL MERGE AT THE NORTH CENTRE
  // Results and calls reach the ports 3 cycles after they leave tiles 3 and 4,
  // and one more cycle for each stage farther out, when nothing waits.
  omu_final_merge u_final_merge (
    .clk             (clk),
    .rst_n           (centre_rst_n[1]),
    .core_running    (core_running),
    .scan_en         (scan_en),
    .west_res_valid  (stage_res_valid[3]),
    .west_res_data   (stage_res_data[3]),
    .west_call_valid (stage_call_valid[3]),
    .west_call_data  (stage_call_data[3]),
    .west_hold       (west_hold),
    .east_res_valid  (stage_res_valid[4]),
    .east_res_data   (stage_res_data[4]),
    .east_call_valid (stage_call_valid[4]),
    .east_call_data  (stage_call_data[4]),
    .east_hold       (east_hold),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .call_valid      (call_valid),
    .call_ready      (call_ready),
    .call_data       (call_data),
    .call_done_valid (call_done_valid),
    .call_done_slot  (call_done_slot),
    .results_taken   (results_taken),
    .busy            (merge_busy)
  );

  // FILL REQUEST AND RETURN
  omu_fill_arbiter u_fill_arbiter (
    .clk            (clk),
    .rst_n          (centre_rst_n[0]),
    .core_running   (core_running),
    .scan_en        (scan_en),
    .base           (cfg_base),
    .tile_req_valid (tile_fill_req_valid),
    .tile_req_ready (tile_fill_req_ready),
    .tile_req_block (tile_fill_req_block),
    .tile_req_slot  (tile_fill_req_slot),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_tag   (fill_req_tag),
    .busy           (fill_request_busy)
  );

  omu_fill_return u_fill_return (
    .clk             (clk),
    .rst_n           (centre_rst_n[0]),
    .core_running    (core_running),
    .scan_en         (scan_en),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_last   (fill_rsp_last),
    .fill_rsp_tag    (fill_rsp_tag),
    .fill_rsp_data   (fill_rsp_data),
    .tile_fill_valid (tile_fill_valid),
    .tile_fill_last  (tile_fill_last),
    .tile_fill_slot  (tile_fill_slot),
    .tile_fill_data  (tile_fill_data),
    .busy            (fill_return_busy)
  );

  // REGISTERS
  omu_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .request_addr   (apb_request_addr),
    .request_wdata  (apb_request_wdata),
    .request_strb   (apb_request_strb),
    .request_write  (apb_request_write),
    .acknowledge    (core_acknowledge),
    .response_rdata (core_rdata),
    .response_error (core_error),
    .core_in_reset  (core_in_reset)
  );

  omu_config #(
    .BUSY_SOURCES (35)
  ) u_config (
    .clk             (clk),
    .rst_n           (centre_rst_n[2]),
    .scan_en         (scan_en),
    .request         (apb_request),
    .request_addr    (apb_request_addr),
    .request_wdata   (apb_request_wdata),
    .request_strb    (apb_request_strb),
    .request_write   (apb_request_write),
    .acknowledge     (core_acknowledge),
    .response_rdata  (core_rdata),
    .response_error  (core_error),
    .core_in_reset   (core_in_reset),
    .enable          (cfg_enable),
    .base            (cfg_base),
    .tile_threshold  (tile_threshold),
    .tile_invalidate (tile_invalidate),
    .evt_error       (tile_evt_error),
    .evt_stale       (tile_evt_stale),
    .evt_stray       (tile_evt_stray),
    .results_taken   (results_taken),
    .busy_sources    ({tile_busy, slice_busy, lane_busy, stage_busy,
                       merge_busy, fill_request_busy, fill_return_busy})
  );

  // TILES
  omu_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .tile_id         (3'd0),
    .in_valid        (tile_in_valid[0]),
    .in_data         (tile_in_data[0]),
    .in_credit       (tile_in_credit[0]),
    .cfg_threshold   (tile_threshold[15:0]),
    .cfg_invalidate  (tile_invalidate[0]),
    .busy            (tile_busy[0]),
    .evt_error       (tile_evt_error[0]),
    .evt_stale       (tile_evt_stale[0]),
    .evt_stray       (tile_evt_stray[0]),
    .fill_req_valid  (tile_fill_req_valid[0]),
    .fill_req_ready  (tile_fill_req_ready[0]),
    .fill_req_block  (tile_fill_req_block[8:0]),
    .fill_req_slot   (tile_fill_req_slot[1:0]),
    .fill_valid      (tile_fill_valid[0]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[0]),
    .res_ready       (tile_res_ready[0]),
    .res_data        (tile_res_data[0]),
    .call_valid      (tile_call_valid[0]),
    .call_ready      (tile_call_ready[0]),
    .call_data       (tile_call_data[0]),
    .call_done_valid (call_done_valid[1:0]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan_unused[3:0])
  );

  omu_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .tile_id         (3'd1),
    .in_valid        (tile_in_valid[1]),
    .in_data         (tile_in_data[1]),
    .in_credit       (tile_in_credit[1]),
    .cfg_threshold   (tile_threshold[31:16]),
    .cfg_invalidate  (tile_invalidate[1]),
    .busy            (tile_busy[1]),
    .evt_error       (tile_evt_error[1]),
    .evt_stale       (tile_evt_stale[1]),
    .evt_stray       (tile_evt_stray[1]),
    .fill_req_valid  (tile_fill_req_valid[1]),
    .fill_req_ready  (tile_fill_req_ready[1]),
    .fill_req_block  (tile_fill_req_block[17:9]),
    .fill_req_slot   (tile_fill_req_slot[3:2]),
    .fill_valid      (tile_fill_valid[1]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[1]),
    .res_ready       (tile_res_ready[1]),
    .res_data        (tile_res_data[1]),
    .call_valid      (tile_call_valid[1]),
    .call_ready      (tile_call_ready[1]),
    .call_data       (tile_call_data[1]),
    .call_done_valid (call_done_valid[3:2]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan_unused[7:4])
  );

  omu_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .tile_id         (3'd2),
    .in_valid        (tile_in_valid[2]),
    .in_data         (tile_in_data[2]),
    .in_credit       (tile_in_credit[2]),
    .cfg_threshold   (tile_threshold[47:32]),
    .cfg_invalidate  (tile_invalidate[2]),
    .busy            (tile_busy[2]),
    .evt_error       (tile_evt_error[2]),
    .evt_stale       (tile_evt_stale[2]),
    .evt_stray       (tile_evt_stray[2]),
    .fill_req_valid  (tile_fill_req_valid[2]),
    .fill_req_ready  (tile_fill_req_ready[2]),
    .fill_req_block  (tile_fill_req_block[26:18]),
    .fill_req_slot   (tile_fill_req_slot[5:4]),
    .fill_valid      (tile_fill_valid[2]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[2]),
    .res_ready       (tile_res_ready[2]),
    .res_data        (tile_res_data[2]),
    .call_valid      (tile_call_valid[2]),
    .call_ready      (tile_call_ready[2]),
    .call_data       (tile_call_data[2]),
    .call_done_valid (call_done_valid[5:4]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (tile_scan_unused[11:8])
  );

  omu_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .tile_id         (3'd3),
    .in_valid        (tile_in_valid[3]),
    .in_data         (tile_in_data[3]),
    .in_credit       (tile_in_credit[3]),
    .cfg_threshold   (tile_threshold[63:48]),
    .cfg_invalidate  (tile_invalidate[3]),
    .busy            (tile_busy[3]),
    .evt_error       (tile_evt_error[3]),
    .evt_stale       (tile_evt_stale[3]),
    .evt_stray       (tile_evt_stray[3]),
    .fill_req_valid  (tile_fill_req_valid[3]),
    .fill_req_ready  (tile_fill_req_ready[3]),
    .fill_req_block  (tile_fill_req_block[35:27]),
    .fill_req_slot   (tile_fill_req_slot[7:6]),
    .fill_valid      (tile_fill_valid[3]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[3]),
    .res_ready       (tile_res_ready[3]),
    .res_data        (tile_res_data[3]),
    .call_valid      (tile_call_valid[3]),
    .call_ready      (tile_call_ready[3]),
    .call_data       (tile_call_data[3]),
    .call_done_valid (call_done_valid[7:6]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (tile_scan_unused[15:12])
  );

  omu_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .tile_id         (3'd4),
    .in_valid        (tile_in_valid[4]),
    .in_data         (tile_in_data[4]),
    .in_credit       (tile_in_credit[4]),
    .cfg_threshold   (tile_threshold[79:64]),
    .cfg_invalidate  (tile_invalidate[4]),
    .busy            (tile_busy[4]),
    .evt_error       (tile_evt_error[4]),
    .evt_stale       (tile_evt_stale[4]),
    .evt_stray       (tile_evt_stray[4]),
    .fill_req_valid  (tile_fill_req_valid[4]),
    .fill_req_ready  (tile_fill_req_ready[4]),
    .fill_req_block  (tile_fill_req_block[44:36]),
    .fill_req_slot   (tile_fill_req_slot[9:8]),
    .fill_valid      (tile_fill_valid[4]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[4]),
    .res_ready       (tile_res_ready[4]),
    .res_data        (tile_res_data[4]),
    .call_valid      (tile_call_valid[4]),
    .call_ready      (tile_call_ready[4]),
    .call_data       (tile_call_data[4]),
    .call_done_valid (call_done_valid[9:8]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (tile_scan_unused[19:16])
  );

  omu_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .tile_id         (3'd5),
    .in_valid        (tile_in_valid[5]),
    .in_data         (tile_in_data[5]),
    .in_credit       (tile_in_credit[5]),
    .cfg_threshold   (tile_threshold[95:80]),
    .cfg_invalidate  (tile_invalidate[5]),
    .busy            (tile_busy[5]),
    .evt_error       (tile_evt_error[5]),
    .evt_stale       (tile_evt_stale[5]),
    .evt_stray       (tile_evt_stray[5]),
    .fill_req_valid  (tile_fill_req_valid[5]),
    .fill_req_ready  (tile_fill_req_ready[5]),
    .fill_req_block  (tile_fill_req_block[53:45]),
    .fill_req_slot   (tile_fill_req_slot[11:10]),
    .fill_valid      (tile_fill_valid[5]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[5]),
    .res_ready       (tile_res_ready[5]),
    .res_data        (tile_res_data[5]),
    .call_valid      (tile_call_valid[5]),
    .call_ready      (tile_call_ready[5]),
    .call_data       (tile_call_data[5]),
    .call_done_valid (call_done_valid[11:10]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (tile_scan_unused[23:20])
  );

  omu_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .tile_id         (3'd6),
    .in_valid        (tile_in_valid[6]),
    .in_data         (tile_in_data[6]),
    .in_credit       (tile_in_credit[6]),
    .cfg_threshold   (tile_threshold[111:96]),
    .cfg_invalidate  (tile_invalidate[6]),
    .busy            (tile_busy[6]),
    .evt_error       (tile_evt_error[6]),
    .evt_stale       (tile_evt_stale[6]),
    .evt_stray       (tile_evt_stray[6]),
    .fill_req_valid  (tile_fill_req_valid[6]),
    .fill_req_ready  (tile_fill_req_ready[6]),
    .fill_req_block  (tile_fill_req_block[62:54]),
    .fill_req_slot   (tile_fill_req_slot[13:12]),
    .fill_valid      (tile_fill_valid[6]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[6]),
    .res_ready       (tile_res_ready[6]),
    .res_data        (tile_res_data[6]),
    .call_valid      (tile_call_valid[6]),
    .call_ready      (tile_call_ready[6]),
    .call_data       (tile_call_data[6]),
    .call_done_valid (call_done_valid[13:12]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (tile_scan_unused[27:24])
  );

  omu_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .tile_id         (3'd7),
    .in_valid        (tile_in_valid[7]),
    .in_data         (tile_in_data[7]),
    .in_credit       (tile_in_credit[7]),
    .cfg_threshold   (tile_threshold[127:112]),
    .cfg_invalidate  (tile_invalidate[7]),
    .busy            (tile_busy[7]),
    .evt_error       (tile_evt_error[7]),
    .evt_stale       (tile_evt_stale[7]),
    .evt_stray       (tile_evt_stray[7]),
    .fill_req_valid  (tile_fill_req_valid[7]),
    .fill_req_ready  (tile_fill_req_ready[7]),
    .fill_req_block  (tile_fill_req_block[71:63]),
    .fill_req_slot   (tile_fill_req_slot[15:14]),
    .fill_valid      (tile_fill_valid[7]),
    .fill_last       (tile_fill_last),
    .fill_slot       (tile_fill_slot),
    .fill_data       (tile_fill_data),
    .res_valid       (tile_res_valid[7]),
    .res_ready       (tile_res_ready[7]),
    .res_data        (tile_res_data[7]),
    .call_valid      (tile_call_valid[7]),
    .call_ready      (tile_call_ready[7]),
    .call_data       (tile_call_data[7]),
    .call_done_valid (call_done_valid[15:14]),
    .call_done_slot  (call_done_slot),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (tile_scan_unused[31:28])
  );
endmodule

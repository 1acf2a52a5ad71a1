// APB4 slave on pclk, passing each access to the core side by a four-phase handshake.
module omu_apb (
  input  logic        pclk,
  input  logic        presetn,          // reset pin, asynchronous assertion
  input  logic        scan_en,

  // APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // REQUEST TO THE CORE SIDE, HELD STABLE WHILE request IS HIGH
  output logic        request,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  output logic        request_write,

  // ANSWER FROM THE CORE SIDE, STABLE WHILE acknowledge IS HIGH
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_in_reset
);

  logic        preset_sync_n;
  logic        acknowledge_sync;
  logic        core_down;
  logic        request_q;
  logic        draining_q;         // access taken, older acknowledge still high
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic        write_q;

  logic [1:0]  paddr_low_unused;     // byte offset, ignored
  logic        setup;
  logic        capture;
  logic        payload_clk;

  omu_reset_sync u_preset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (preset_sync_n)
  );

  // SYNCHRONISERS
  // The acknowledge synchroniser keeps running through presetn, so after an
  // APB reset a new access still waits for an older acknowledge to fall.
  omu_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  omu_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (preset_sync_n),
    .async_in (core_in_reset),
    .sync_out (core_down)
  );

  assign paddr_low_unused = apb_paddr[1:0];

  // ACCESS CONTROL
  // An access is taken in its setup or its access phase, so one that began
  // while the slave was still leaving presetn is not missed.
  assign setup = apb_psel & ~ready_q;
  assign capture = setup & ~core_down;

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      request_q <= 1'b0;
      draining_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
      if (request_q) begin
        if (core_down) begin
          request_q <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
        end else if (acknowledge_sync) begin
          request_q <= 1'b0;
          ready_q <= 1'b1;
          error_q <= response_error;
          rdata_q <= write_q ? 32'd0 : response_rdata;
        end
      end else if (draining_q) begin
        if (core_down) begin
          draining_q <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
        end else if (!acknowledge_sync) begin
          draining_q <= 1'b0;
          request_q <= 1'b1;
        end
      end else if (setup) begin
        if (core_down) begin
          ready_q <= 1'b1;
          error_q <= 1'b1;
        end else if (acknowledge_sync) begin
          draining_q <= 1'b1;
        end else begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // PAYLOAD
  // Not reset, so a write caught by presetn is seen whole or not at all.
  omu_clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (capture & ~request_q & ~draining_q),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    addr_q <= apb_paddr[11:2];
    wdata_q <= apb_pwdata;
    strb_q <= apb_pstrb;
    write_q <= apb_pwrite;
  end

  assign request = request_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;
  assign request_strb = strb_q;
  assign request_write = write_q;

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;

endmodule

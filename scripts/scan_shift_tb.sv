// Shifts a random stream through every scan chain of a routed netlist and checks it at the chain's output.
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_LENGTH = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic              sent [CHAINS][2 * MAX_LENGTH];
  int                errors [CHAINS];

  // DESIGN
  // Shift mode: test_mode and scan_en high, resets released, both clocks on one tester channel.
`ifdef TOP
  omu dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  omu_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // SHIFT AND CHECK
  // Every scan flop has only QN, so a chain of odd length inverts the stream.
  initial begin
    string lengths_file;
    int    longest;
    int    failed;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths file");
    end
    $readmemh(lengths_file, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no valid length", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < 2 * MAX_LENGTH) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ length[chain][0])) begin
            if (errors[chain] == 0) begin
              $display("scan shift: chain %0d differs first at cycle %0d", chain, cycle);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain][cycle] = scan_in[chain];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d errors", chain, length[chain], errors[chain]);
      failed += (errors[chain] != 0);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d broken chains", failed);
    end
    $finish;
  end

endmodule

// Scan shift check that a random pattern passes unchanged through every chain of ibfb.
`timescale 1ns/1ps
module ibfb_scan_tb;

  localparam real PERIOD  = 40.0;   // scan shift, both clocks
  localparam int  CHAINS  = 8;
  localparam int  PATTERN = 1000;   // bits checked at each output

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [13:0] kick_data;
  logic        kick_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  int unsigned length [CHAINS];
  int unsigned longest = 0;
  int unsigned cycles;
  logic        shifted_in [CHAINS][$];
  logic        shifted_out [CHAINS][$];
  int unsigned failures = 0;

  // Both resets stay high, so the chains shift from an unknown start.
  ibfb dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .slice_data (12'd0),
    .rev_marker (1'b0),
    .kick_data  (kick_data),
    .kick_valid (kick_valid),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) reg_clk = ~reg_clk;

  // The lag, if any, at which a chain's output repeats its input over at
  // least half the pattern.
  function automatic int found_length(int chain);
    for (int lag = 1; lag < cycles - PATTERN / 2; lag++) begin
      bit same = 1'b1;
      for (int k = 0; k + lag < cycles && same; k++) begin
        same = shifted_out[chain][k + lag] === shifted_in[chain][k];
      end
      if (same) return lag;
    end
    return -1;
  endfunction

  initial begin
    // CHAIN LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $display("SCAN FAIL: no length for chain %0d (+chain_length%0d)", chain, chain);
        $error("missing chain length");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the capturing edge.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = 1'($urandom);
        shifted_in[chain].push_back(scan_in[chain]);
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      for (int k = 0; k + length[chain] < cycles; k++) begin
        if (shifted_out[chain][k + length[chain]] !== shifted_in[chain][k]) errors++;
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d bits out after %0d shifts", chain, cycles - length[chain], length[chain]);
      end else begin
        automatic int lag = found_length(chain);
        failures++;
        if (lag < 0) begin
          $display("SCAN FAIL chain %0d: %0d of %0d bits differ, and the input never reaches the output", chain, errors, cycles - length[chain]);
        end else begin
          $display("SCAN FAIL chain %0d: %0d of %0d bits differ, the input emerges after %0d shifts, not %0d", chain, errors, cycles - length[chain], lag, length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d bits through each", CHAINS, longest, PATTERN);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule

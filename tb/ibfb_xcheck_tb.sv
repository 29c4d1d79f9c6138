// Four-state check that no output of ibfb is unknown once both resets have acted.
`timescale 1ns/1ps
module ibfb_xcheck_tb;

  localparam real CLK_PERIOD     = 6.944;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam int  TURN           = 1536;
  localparam int  TURNS          = 3;
  localparam real RESET_LENGTH   = 100.0;   // the specification's minimum
  localparam real SETTLE         = 60.0;    // both resets have acted by then
  localparam real TIME_LIMIT     = 60_000.0;  // ns, about twice the run

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] slice_data = '0;
  logic        rev_marker = 1'b0;
  logic [13:0] kick_data;
  logic        kick_valid;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  int unsigned errors = 0;
  int unsigned samples = 0;
  bit          checking = 1'b0;
  bit          kick_seen = 1'b0;

  ibfb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .slice_data (slice_data),
    .rev_marker (rev_marker),
    .kick_data  (kick_data),
    .kick_valid (kick_valid),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({kick_valid, reg_ack, scan_out})) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown control output at %0t ns: kick_valid=%b reg_ack=%b scan_out=%b", $time, kick_valid, reg_ack, scan_out);
      end
      if ($isunknown({kick_data, reg_rdata})) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown data output at %0t ns: kick_data=%h reg_rdata=%h", $time, kick_data, reg_rdata);
      end
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // SLICES AND MARKERS
  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(posedge clk);
      slice_data <= 12'($urandom);
      rev_marker <= (cycle % TURN) == 100;
      cycle++;
    end
  end

  // SEQUENCE
  // Outputs are checked from the time the resets have acted, so a register
  // that the reset leaves unknown is caught before the clocks clear it.
  initial begin
    #(SETTLE);
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200;

    for (int entry = 0; entry < 8; entry++) begin
      register_access(1'b1, 8'(entry), $urandom & 32'h0fff_0fff);
    end
    register_access(1'b1, 8'h42, 32'd6);
    register_access(1'b1, 8'h43, 32'd1);
    register_access(1'b1, 8'h40, 32'd1);
    register_access(1'b0, 8'h48, 32'd0);

    #(TURNS * TURN * CLK_PERIOD);
    register_access(1'b0, 8'h48, 32'd0);

    // CORE RESET ALONE
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    register_access(1'b0, 8'h48, 32'd0);

    // PORT RESET ALONE
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
    register_access(1'b0, 8'h48, 32'd0);
    #200;

    if (errors == 0 && samples > 0 && kick_seen) begin
      $display("XCHECK PASS: %0d samples, no unknown output", samples);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples unknown, kicks seen %0d", errors, samples, kick_seen);
      $error("unknown outputs");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("XCHECK FAIL: no end by %0.0f ns, a register access hung", TIME_LIMIT);
    $error("time limit");
    $finish;
  end

  // A run must have produced kicks, or the check proves little
  always @(posedge clk) begin
    if (kick_valid === 1'b1) kick_seen = 1'b1;
  end

endmodule

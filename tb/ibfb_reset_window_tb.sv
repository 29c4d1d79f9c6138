// Core reset swept across the register port's acknowledging edge, on the routed netlist with its delays.
module ibfb_reset_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint REG_PERIOD     = 20_000;   // ps
  localparam longint REG_FIRST_RISE = 3_100;    // never on a clk edge at 144 or 160 MHz
  localparam longint RESET_LENGTH   = 100_000;  // the specification's minimum
  localparam longint QUIET          = 2_000;    // from any clock edge at a reset release
  localparam logic [7:0] INFO       = 8'h4F;
  localparam int CALIBRATION_READS  = 8;
  localparam int ACK_EDGES          = 12;       // forwarded access, from the edge that samples reg_req
  localparam int RELEASE_EDGES      = 4;        // reg_ack low after reg_req low
  localparam int RESET_ACK_EDGES    = 30;       // acknowledge after a core reset ends
  localparam int MESSAGES           = 25;

  // PORTS

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [13:0] kick_data;
  wire kick_valid;
  wire [7:0] scan_out;

  ibfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_data(12'd0),
    .rev_marker(1'b0),
    .kick_data(kick_data),
    .kick_valid(kick_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // SETTINGS
  // The fine window, relative to the acknowledging edge at the pins, must
  // cover the paths from rst_n to the port's registers plus their setup and
  // hold. The constraints bound those paths to one clk period less the mean
  // clock arrival, about 5.2 ns from the pin at the slow corner, and the
  // routed layouts take 1.0 to 4.8 ns. reg_clk reaches the port's flops 0.8
  // to 1.1 ns after its pin, setup is below 0.45 ns and hold below -0.2 ns.
  // A change of rst_n therefore meets those flops' edge only between about
  // 4.9 and 0.1 ns before the edge at the pins, and the window reaches
  // 1.6 ns further back and 1.1 ns further on. Coarse steps reach back past
  // the edge before, where a copy of the reset that changes only on reg_clk
  // edges makes its decision, so that both outcomes are seen in any layout.

  real period_ns = 6.944;
  longint clk_period;
  longint clk_half;
  logic [31:0] expected;
  longint fine_first = -6_500;
  longint fine_last = 1_000;
  longint fine_step = 5;
  longint coarse_first;
  longint coarse_last = 3_000;
  longint coarse_step = 100;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = longint'(period_ns * 500.0);
    clk_period = 2 * clk_half;
    if (!$value$plusargs("info=%h", expected)) begin
      $display("WINDOW FAIL: no +info=HEX, the INFO value of the level");
      $fatal(1, "no expected INFO");
    end
    void'($value$plusargs("fine_first_ps=%d", fine_first));
    void'($value$plusargs("fine_last_ps=%d", fine_last));
    void'($value$plusargs("fine_step_ps=%d", fine_step));
    coarse_first = -(REG_PERIOD + 3_000);
    void'($value$plusargs("coarse_step_ps=%d", coarse_step));
  end

  // CLOCKS

  initial begin
    #1ps;
    forever begin
      #(real'(clk_half) / 1000.0);
      clk = ~clk;
    end
  end

  initial begin
    #(real'(REG_FIRST_RISE) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(REG_PERIOD / 2) / 1000.0);
      reg_clk = 1'b0;
      #(real'(REG_PERIOD / 2) / 1000.0);
    end
  end

  // Edge times in ps, from the waveforms above
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint next_clk_rise(longint at);
    longint first = 1 + clk_half;
    if (at <= first) return first;
    return first + ((at - first + clk_period - 1) / clk_period) * clk_period;
  endfunction

  function automatic longint next_reg_rise(longint at);
    if (at <= REG_FIRST_RISE) return REG_FIRST_RISE;
    return REG_FIRST_RISE + ((at - REG_FIRST_RISE + REG_PERIOD - 1) / REG_PERIOD) * REG_PERIOD;
  endfunction

  task automatic wait_until(longint at);
    longint now = now_ps();
    if (at > now) #(real'(at - now) / 1000.0);
  endtask

  // A reset is released half a clk period from clk edges and at least QUIET
  // from reg_clk edges, so the synchronizers' second stages, whose checks stay
  // on, see no recovery or removal violation.
  task automatic release_at_quiet_time(ref logic reset_n);
    longint at = next_clk_rise(now_ps() + clk_half) + clk_half;
    forever begin
      longint next_reg = next_reg_rise(at);
      longint distance = next_reg - at;
      if (REG_PERIOD - distance < distance) distance = REG_PERIOD - distance;
      if (distance >= QUIET) break;
      at += clk_period;
    end
    wait_until(at);
    reset_n = 1'b1;
  endtask

  // OUTPUT CHECKS
  // Outputs are judged settled at both reg_clk edges, and any unknown is
  // caught the moment it appears.

  bit checking = 1'b0;
  int step_index = -1;
  longint step_edge;
  bit step_failed;
  string step_fault;
  string step_message;
  int failures = 0;

  function automatic void step_fail(string fault, string text);
    if (!step_failed) begin
      step_fault = fault;
      step_message = text;
    end
    step_failed = 1'b1;
  endfunction

  function automatic void check_outputs(string where);
    if ($isunknown(reg_ack)) begin
      step_fail("reg_ack unknown", $sformatf("unknown output at %0.3f ns (%s): reg_ack=%b reg_rdata=%h", $realtime, where, reg_ack, reg_rdata));
    end else if ($isunknown(reg_rdata)) begin
      step_fail("reg_rdata unknown", $sformatf("unknown output at %0.3f ns (%s): reg_ack=%b reg_rdata=%h", $realtime, where, reg_ack, reg_rdata));
    end else if (reg_ack && reg_rdata !== expected) begin
      step_fail("reg_ack high with a partial value", $sformatf("reg_ack high with reg_rdata=%h at %0.3f ns (%s), expected %h", reg_rdata, $realtime, where, expected));
    end else if (!reg_ack && reg_rdata !== '0) begin
      step_fail("reg_rdata loaded without reg_ack", $sformatf("reg_ack low with reg_rdata=%h at %0.3f ns (%s)", reg_rdata, $realtime, where));
    end
  endfunction

  always @(posedge reg_clk) if (checking) check_outputs("rising reg_clk");
  always @(negedge reg_clk) if (checking) check_outputs("falling reg_clk");

  always @(reg_ack or reg_rdata) begin
    if (checking && ($isunknown(reg_ack) || $isunknown(reg_rdata))) check_outputs("output change");
  end

  // Acknowledge edges seen in a step
  longint ack_rise = -1;
  int ack_rises = 0;

  always @(posedge reg_ack) begin
    if (checking) begin
      if (ack_rises == 0) ack_rise = now_ps();
      ack_rises++;
    end
  end

  always @(negedge reg_ack) begin
    if (checking && reg_req) step_fail("reg_ack fell early", $sformatf("reg_ack fell at %0.3f ns while reg_req is high", $realtime));
  end

  // The reg_clk edge whose flops drove an acknowledge seen at the pin
  function automatic longint edge_before(longint at);
    return next_reg_rise(at) - REG_PERIOD;
  endfunction

  // READS
  // Every read starts at a reg_clk edge whose next clk edge lies in one band
  // of phases, so the crossing takes the same number of edges each time. The
  // clk phase seen at successive reg_clk edges steps by the remainder of the
  // two periods, so a band that wide is met within a few edges. It starts
  // mid-cycle of clk.

  longint band_low;
  longint band_width;

  task automatic start_read(output longint launch);
    forever begin
      longint phase;
      @(negedge reg_clk);
      launch = now_ps() + REG_PERIOD / 2;
      phase = next_clk_rise(launch) - launch;
      if (phase >= band_low && phase < band_low + band_width) break;
    end
    reg_we <= 1'b0;
    reg_addr <= INFO;
    reg_wdata <= '0;
    reg_req <= 1'b1;
  endtask

  task automatic end_read();
    longint first_low;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    first_low = now_ps() + REG_PERIOD / 2;
    wait_until(first_low + (RELEASE_EDGES - 1) * REG_PERIOD + REG_PERIOD / 2);
    if (reg_ack !== 1'b0) step_fail("reg_ack stayed high", $sformatf("reg_ack still high %0d edges after reg_req fell", RELEASE_EDGES));
    repeat (2) @(posedge reg_clk);
  endtask

  // Number of edges from the one that samples reg_req to the acknowledging one
  int ack_edges = -1;

  task automatic calibrate();
    for (int read = 0; read < CALIBRATION_READS; read++) begin
      longint launch;
      int edges;
      step_failed = 1'b0;
      ack_rises = 0;
      start_read(launch);
      fork
        wait (reg_ack === 1'b1);
        wait_until(launch + ACK_EDGES * REG_PERIOD + REG_PERIOD / 2);
      join_any
      disable fork;
      if (ack_rises == 0) begin
        step_fail("no acknowledge", $sformatf("no acknowledge within %0d edges", ACK_EDGES));
      end else begin
        edges = int'((edge_before(ack_rise) - launch) / REG_PERIOD);
        if (ack_edges < 0) ack_edges = edges;
        if (edges != ack_edges) begin
          step_fail("acknowledging edge moved", $sformatf("acknowledged %0d edges after the request, an earlier read took %0d", edges, ack_edges));
        end
      end
      end_read();
      if (step_failed) begin
        failures++;
        $display("WINDOW FAIL calibration read %0d: %s", read, step_message);
      end
    end
    $display("WINDOW calibration: the acknowledging edge is %0d reg_clk edges after the one that samples reg_req", ack_edges);
  endtask

  // SWEEP STEP
  // rst_n falls at the given offset from the acknowledging edge E at the
  // pins. The read is then either acknowledged at E with the whole value, or
  // acknowledged only after the reset, and reg_ack stays high until reg_req
  // falls in both cases.

  typedef enum {WITH_READ, AFTER_RESET, FAILED} outcome_t;

  int outcome_count[3];
  int fault_steps[string];
  longint fault_first[string];
  longint fault_last[string];
  outcome_t outcomes[$];
  longint offsets[$];

  task automatic sweep_step(longint offset);
    longint launch;
    longint fall;
    longint released;
    outcome_t outcome;
    step_index++;
    step_failed = 1'b0;
    ack_rises = 0;
    ack_rise = -1;

    start_read(launch);
    step_edge = launch + ack_edges * REG_PERIOD;
    fall = step_edge + offset;
    if (fall < now_ps()) $fatal(1, "step %0d: rst_n would fall before the read starts", step_index);
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(fall + RESET_LENGTH);
    release_at_quiet_time(rst_n);
    released = now_ps();

    if (ack_rises == 0) begin
      fork
        wait (ack_rises > 0);
        wait_until(released + RESET_ACK_EDGES * REG_PERIOD);
      join_any
      disable fork;
    end

    if (ack_rises == 0) begin
      step_fail("no acknowledge", $sformatf("no acknowledge within %0d edges of the reset's end", RESET_ACK_EDGES));
    end else if (edge_before(ack_rise) == step_edge) begin
      outcome = WITH_READ;
    end else if (ack_rise > released) begin
      outcome = AFTER_RESET;
    end else begin
      step_fail("acknowledge inside the reset", $sformatf("acknowledged at %0.3f ns, after the acknowledging edge and inside the reset", real'(ack_rise) / 1000.0));
    end
    if (ack_rises > 1) step_fail("acknowledge repeated", $sformatf("reg_ack rose %0d times", ack_rises));

    // Outputs settle before the request is dropped
    @(negedge reg_clk);
    end_read();

    if (step_failed) begin
      outcome = FAILED;
      failures++;
      if (!fault_steps.exists(step_fault)) begin
        fault_first[step_fault] = offset;
        fault_steps[step_fault] = 0;
      end
      fault_steps[step_fault]++;
      fault_last[step_fault] = offset;
      if (failures <= MESSAGES) begin
        $display("WINDOW FAIL step %0d: rst_n fell at %0.3f ns, %0d ps from the acknowledging edge at %0.3f ns: %s",
                 step_index, real'(fall) / 1000.0, offset, real'(step_edge) / 1000.0, step_message);
      end
    end
    outcome_count[int'(outcome)]++;
    outcomes.push_back(outcome);
    offsets.push_back(offset);
  endtask

  // SEQUENCE

  initial begin
    longint remainder;
    #10ps;
    remainder = REG_PERIOD % clk_period;
    band_width = (remainder < clk_period - remainder) ? remainder : clk_period - remainder;
    band_low = clk_period / 2;

    // Both resets from the start, released apart from the clock edges
    #(real'(RESET_LENGTH) / 1000.0);
    release_at_quiet_time(reg_rst_n);
    release_at_quiet_time(rst_n);
    repeat (8) @(posedge reg_clk);
    checking = 1'b1;

    calibrate();
    if (ack_edges < 2 || failures > 0) begin
      $display("WINDOW FAIL: the acknowledging edge could not be found without a reset");
      $fatal(1, "calibration");
    end

    for (longint offset = coarse_first; offset < fine_first; offset += coarse_step) sweep_step(offset);
    for (longint offset = fine_first; offset <= fine_last; offset += fine_step) sweep_step(offset);
    for (longint offset = fine_last + coarse_step; offset <= coarse_last; offset += coarse_step) sweep_step(offset);
    checking = 1'b0;
    report();
    $finish;
  end

  // REPORT
  // Runs of one outcome are listed by offset, so the edge between the two
  // outcomes and any failing stretch can be read off.

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      WITH_READ:   return "acknowledged with the read";
      AFTER_RESET: return "acknowledged after the reset";
      default:     return "failed";
    endcase
  endfunction

  task automatic report();
    int first = 0;
    int steps = outcomes.size();
    for (int index = 1; index <= steps; index++) begin
      if (index == steps || outcomes[index] != outcomes[first]) begin
        $display("WINDOW %6d to %6d ps: %4d steps %s", offsets[first], offsets[index - 1], index - first,
                 outcome_name(outcomes[first]));
        first = index;
      end
    end
    foreach (fault_steps[fault]) begin
      $display("WINDOW first fault %s: %0d steps from %0d to %0d ps", fault, fault_steps[fault], fault_first[fault],
               fault_last[fault]);
    end
    $display("WINDOW steps %0d (fine %0d ps from %0d to %0d ps), %0d acknowledged with the read, %0d after the reset, %0d failed",
             steps, fine_step, fine_first, fine_last, outcome_count[int'(WITH_READ)], outcome_count[int'(AFTER_RESET)], outcome_count[int'(FAILED)]);
    if (failures > 0) begin
      $display("WINDOW FAIL: %0d of %0d steps failed", failures, steps);
      $error("reset window");
    end else if (outcome_count[int'(WITH_READ)] == 0 || outcome_count[int'(AFTER_RESET)] == 0) begin
      $display("WINDOW FAIL: the sweep did not reach both outcomes, so it missed the acknowledging edge");
      $error("reset window");
    end else begin
      $display("WINDOW PASS: %0d steps of rst_n across the acknowledging edge, INFO %h whole at every acknowledge", steps, expected);
    end
  endtask

  initial begin
    #5ms;
    $display("WINDOW FAIL: no end by 5 ms");
    $fatal(1, "time limit");
  end

endmodule

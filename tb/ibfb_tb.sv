module ibfb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ibfb_model::*;
  import ibfb_tb_pkg::*;

  localparam realtime REG_PERIOD = 20.0;
  localparam realtime REG_OFFSET = 3.141;   // odd picoseconds, clk edges are even

  // PORTS

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [11:0] slice_data;
  logic rev_marker;
  wire [13:0] kick_data;
  wire kick_valid;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  ibfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_data(slice_data),
    .rev_marker(rev_marker),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS

  string test_name;
  int seed = 1;
  real clk_period;
  realtime clk_half;
  random_source rng;
  int modes = 0;
  core_tracker tracker = null;
  int checks[string];
  string required[$];

  // CLOCKS

  initial begin
    clk_period = 6.944;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = 0.002 * $rtoi(clk_period * 250.0 + 0.5);
    clk = 0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #(REG_OFFSET);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2);
    end
  end

  // FAILURE AND CHECK BOOKKEEPING

  bit bench_failed = 0;

  task automatic fail(string why);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("BENCH FAIL %s (test %s, time %0.3f ns)", why, test_name, $realtime);
      $error("%s", why);
      $finish;
    end
  endtask

  function automatic void note(string name);
    if (checks.exists(name))
      checks[name]++;
    else
      checks[name] = 1;
  endfunction

  task automatic expect_true(bit condition, string why);
    if (!condition)
      fail(why);
  endtask

  // STIMULUS

  typedef enum int {
    SLICES_ZERO,
    SLICES_BEAM,
    SLICES_RANDOM,
    SLICES_TABLE
  } slice_mode_t;

  slice_mode_t slice_mode = SLICES_ZERO;
  longint frame_first = 0;
  real beam_scale = 0.0;
  int table_x[BUNCHES][SLICES];
  bit marker_auto = 0;
  longint marker_next = 0;
  bit marker_extra[longint];
  bit marker_skip[longint];
  bit marker_sent[RING];

  function automatic longint turn_position(longint e);
    longint offset;
    offset = (e - frame_first) % TURN;
    if (offset < 0)
      offset += TURN;
    return offset;
  endfunction

  function automatic longint turn_number(longint e);
    longint offset;
    offset = e - frame_first;
    return offset >= 0 ? offset / TURN : -((-offset + TURN - 1) / TURN);
  endfunction

  // Head-tail modes 0 to 3 with slowly varying amplitudes, noise, and every
  // fifth turn a burst that clips at full scale.
  function automatic int beam_slice(longint e);
    longint position;
    int bunch;
    int slice;
    int turn;
    real value;
    real amplitude;
    position = turn_position(e);
    bunch = int'(position / SLOT);
    slice = int'(position % SLOT);
    turn = int'(turn_number(e));
    value = real'(rng.range(-24, 24));
    if (slice < SLICES) begin
      for (int m = 0; m < 4; m++) begin
        amplitude = beam_scale * (0.55 + 0.45 * $sin(0.7 * turn + 0.37 * bunch + 1.3 * m)) / (1.0 + m);
        if (turn % 5 == 3 && bunch % 7 == 2)
          amplitude = amplitude * 3.5;
        value += amplitude * $cos(2.0 * PI * m * slice / 32.0 + 0.9 * m + 0.21 * bunch);
      end
    end
    if (value > 2047.0)
      value = 2047.0;
    if (value < -2048.0)
      value = -2048.0;
    return $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
  endfunction

  function automatic int slice_for(longint e);
    longint position;
    case (slice_mode)
      SLICES_BEAM: return beam_slice(e);
      SLICES_RANDOM: return rng.range(-2048, 2047);
      SLICES_TABLE: begin
        position = turn_position(e);
        if (position % SLOT < SLICES)
          return table_x[position / SLOT][position % SLOT];
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic bit marker_for(longint e);
    bit marker;
    marker = 0;
    if (marker_auto && e == marker_next) begin
      marker = !marker_skip.exists(e);
      marker_next += TURN;
    end
    if (marker_extra.exists(e))
      marker = 1;
    return marker;
  endfunction

  // EDGE COUNTING AND RESET TRACKING

  longint edge_count = 0;
  realtime edge_time_now = 0;
  bit rst_low_seen = 0;
  int release_edges = 0;
  bit valid_ring[RING];
  longint valid_rise[$];
  bit checking = 0;
  longint compared = 0;
  longint compared_kicks = 0;
  longint compared_nonzero = 0;

  // Arrays are cleared explicitly because gate-level runs fill every
  // uninitialised bench variable with random values.
  initial begin
    for (int i = 0; i < RING; i++) begin
      marker_sent[i] = 0;
      valid_ring[i] = 0;
    end
    shadow = zero_set();
  end

  always @(posedge clk) begin
    edge_count++;
    edge_time_now = $realtime;
    if (rst_n === 1'b1 && release_edges < 1000)
      release_edges++;
  end

  always @(negedge rst_n) begin
    rst_low_seen = 1;
    release_edges = 0;
  end

  // MODEL STEP AND KICK CHECK

  // The model steps half a cycle after each edge, when the outputs loaded at
  // that edge are settled, and the next inputs are driven at the same time.
  always @(negedge clk) begin
    longint n;
    bit in_reset;
    bit seen_valid;
    int seen_data;
    bit marker;
    int value;

    n = edge_count;
    if (checking) begin
      if ($isunknown(kick_valid) || $isunknown(kick_data))
        fail($sformatf("kick output unknown at clk edge %0d", n));
      seen_valid = kick_valid;
      seen_data = int'($signed(kick_data));
      valid_ring[int'(n % RING)] = seen_valid;
      if (seen_valid && !valid_ring[int'((n + RING - 1) % RING)])
        valid_rise.push_back(n);
      in_reset = rst_low_seen || rst_n !== 1'b1 || release_edges < 2;
      rst_low_seen = rst_n !== 1'b1;
      compared++;
      compared_kicks += seen_valid;
      compared_nonzero += seen_data != 0;
      if (tracker == null) begin
        if (seen_valid || seen_data != 0)
          fail($sformatf("kick before the model is set up at clk edge %0d", n));
      end else begin
        tracker.step(n, edge_time_now, marker_sent[int'(n % RING)], in_reset, seen_valid, seen_data);
        if (tracker.failed)
          fail(tracker.failure);
      end
    end

    marker = marker_for(n + 1);
    value = slice_for(n + 1);
    marker_sent[int'((n + 1) % RING)] = marker;
    if (tracker != null)
      tracker.slices.put(n + 1, value);
    rev_marker = marker;
    slice_data = 12'(value);
  end

  // SHADOW MIRROR

  coef_set_t shadow;
  int commit_version = 0;

  function automatic int shadow_value(int addr);
    int mode;
    int tap;
    if (addr == ADDR_GAIN)
      return shadow.gain;
    if (addr < 8 * modes) begin
      mode = addr / 8;
      tap = addr % 8;
      return ((shadow.im[mode][tap] & 'hFFF) << 16) | (shadow.re[mode][tap] & 'hFFF);
    end
    return 0;
  endfunction

  function automatic void shadow_write(int addr, int data);
    int mode;
    int tap;
    if (addr == ADDR_GAIN)
      shadow.gain = data & 'h1F;
    else if (addr < 8 * modes) begin
      mode = addr / 8;
      tap = addr % 8;
      shadow.re[mode][tap] = int'(sign_extend(data & 'hFFF, 12));
      shadow.im[mode][tap] = int'(sign_extend((data >> 16) & 'hFFF, 12));
    end
  endfunction

  // PORT MONITOR

  bit host_active = 0;
  bit host_we = 0;
  int host_addr = 0;
  int host_data = 0;
  bit host_forwarded = 0;
  bit host_sampled = 0;
  bit host_acked = 0;
  bit host_aborted = 0;
  int host_rdata = 0;
  int host_r0 = 0;
  realtime host_r0_time = 0;
  int last_ack_cycles = 0;
  int last_ack_edge = 0;
  int reg_edge = 0;
  realtime reg_edge_time = 0;
  bit req_at_edge = 0;
  bit ack_prev = 0;
  int rdata_prev = 0;
  bit req_low_seen = 0;
  int req_low_edge = 0;
  int core_port_edges = 1000;
  int regport_edges = 1000;
  int acks_after_core_reset = 0;
  int slowest_shadow_ack = 0;
  int slowest_core_ack = 0;
  int slowest_release = 0;

  always @(posedge rst_n) begin
    if (checking && host_active && host_forwarded && !host_acked && tracker != null)
      tracker.forward_from($realtime, 2, 14);
  end

  always @(negedge rst_n) begin
    if (checking && host_active && host_forwarded && tracker != null)
      tracker.core_reset(host_acked);
    else if (checking && tracker != null)
      tracker.core_reset(1);
    if (host_active && !host_acked)
      host_sampled = 0;
    core_port_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    if (host_active && !host_acked) begin
      host_aborted = 1;
      if (host_forwarded && tracker != null)
        tracker.withdraw($realtime);
    end
    regport_edges = 0;
    ack_prev = 0;
    rdata_prev = 0;
    req_low_seen = 0;
    shadow = zero_set();
    #0.1;
    if (checking && reg_edge > 0 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail($sformatf("reg_ack %b and reg_rdata 0x%h did not clear at once with reg_rst_n", reg_ack, reg_rdata));
  end

  // Scan mode bypasses both reset synchronizers on reg_clk, which takes two
  // edges off each release.
  function automatic bit port_ready();
    int core_release;
    int port_release;
    core_release = scan_mode === 1'b1 ? 1 : 2;
    port_release = scan_mode === 1'b1 ? 3 : 5;
    return rst_n === 1'b1 && reg_rst_n === 1'b1 && core_port_edges >= core_release && regport_edges >= port_release;
  endfunction

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_edge_time = $realtime;
    req_at_edge = reg_req === 1'b1;
    if (rst_n === 1'b1 && core_port_edges < 1000)
      core_port_edges++;
    if (reg_rst_n === 1'b1 && regport_edges < 1000)
      regport_edges++;
    #0.5;
    if (checking)
      port_check();
  end

  task automatic port_check();
    bit ack_now;
    int rdata_now;
    int bound;
    int expected;

    if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
      fail($sformatf("register port output unknown at reg_clk edge %0d", reg_edge));
      return;
    end
    ack_now = reg_ack;
    rdata_now = reg_rdata;
    if (reg_rst_n !== 1'b1 && (ack_now || rdata_now != 0))
      fail("reg_ack or reg_rdata not cleared while reg_rst_n is asserted");

    if (host_active && !host_sampled && req_at_edge && port_ready()) begin
      host_sampled = 1;
      host_r0 = reg_edge;
      host_r0_time = reg_edge_time;
      if (host_forwarded && tracker != null)
        tracker.forward_from(reg_edge_time);
    end

    if (ack_now && !ack_prev) begin
      if (!host_active || !req_at_edge || host_acked)
        fail($sformatf("reg_ack rose without a request at reg_clk edge %0d", reg_edge));
      if (!port_ready() || !host_sampled)
        fail($sformatf("reg_ack rose at reg_clk edge %0d while the port or the core is in reset", reg_edge));
      bound = host_forwarded ? 12 : 4;
      if (host_addr != ADDR_COMMIT && reg_edge - host_r0 > bound)
        fail($sformatf("access 0x%02h acknowledged %0d reg_clk edges after its request, limit %0d",
             host_addr, reg_edge - host_r0, bound));
      if (host_we && rdata_now != 0)
        fail($sformatf("reg_rdata 0x%0h during a write acknowledge", rdata_now));
      last_ack_cycles = reg_edge - host_r0;
      last_ack_edge = reg_edge;
      if (!host_forwarded && last_ack_cycles > slowest_shadow_ack)
        slowest_shadow_ack = last_ack_cycles;
      if (host_forwarded && host_addr != ADDR_COMMIT && last_ack_cycles > slowest_core_ack)
        slowest_core_ack = last_ack_cycles;
      host_acked = 1;
      host_rdata = rdata_now;
      if (core_port_edges < 20)
        acks_after_core_reset++;
      if (host_forwarded) begin
        if (tracker != null)
          tracker.acknowledge(reg_edge_time, rdata_now, host_r0_time);
      end else if (host_we)
        shadow_write(host_addr, host_data);
      else begin
        expected = shadow_value(host_addr);
        if (rdata_now != expected)
          fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", host_addr, rdata_now, expected));
      end
    end

    if (!ack_now && ack_prev && req_at_edge)
      fail($sformatf("reg_ack fell while reg_req was high at reg_clk edge %0d", reg_edge));
    if (ack_now && !req_at_edge) begin
      if (!req_low_seen) begin
        req_low_seen = 1;
        req_low_edge = reg_edge;
      end
      if (reg_edge - req_low_edge >= 4)
        fail($sformatf("reg_ack still high %0d reg_clk edges after reg_req fell (access 0x%02h)", reg_edge - req_low_edge, host_addr));
    end
    if (!ack_now && ack_prev && req_low_seen && reg_edge - req_low_edge > slowest_release)
      slowest_release = reg_edge - req_low_edge;
    if (!ack_now)
      req_low_seen = 0;
    if (!ack_now && rdata_now != 0)
      fail($sformatf("reg_rdata 0x%0h while reg_ack is low", rdata_now));
    if (ack_now && ack_prev && rdata_now != rdata_prev)
      fail("reg_rdata changed while reg_ack was high");
    ack_prev = ack_now;
    rdata_prev = rdata_now;
  endtask

  // HOST

  // Requests are driven 2 ns after a reg_clk falling edge, away from every
  // sampling edge, unless the caller asks for an access at once.
  task automatic access(input bit we, input int addr, input int data, output int rdata,
                        output bit completed, input int hold = 0, input bit at_once = 0);
    int waited;
    if (!at_once) begin
      @(negedge reg_clk);
      #2;
    end
    host_we = we;
    host_addr = addr;
    host_data = data;
    host_forwarded = is_core_address(addr);
    host_acked = 0;
    host_aborted = 0;
    host_sampled = 0;
    host_rdata = 0;
    if (host_forwarded && tracker != null) begin
      coef_set_t snapshot;
      snapshot = shadow;
      if (we && addr == ADDR_COMMIT && data[0])
        snapshot.version = ++commit_version;
      tracker.begin_access(we, addr, data, snapshot);
    end
    host_active = 1;
    reg_addr = 8'(addr);
    reg_we = we;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (!host_acked && !host_aborted) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("no acknowledge of access 0x%02h", addr));
    end
    if (host_aborted) begin
      #2;
      reg_req = 0;
      host_active = 0;
      completed = 0;
      rdata = 0;
      return;
    end
    rdata = host_rdata;
    repeat (hold) @(negedge reg_clk);
    #2;
    reg_req = 0;
    while (reg_ack === 1'b1)
      @(negedge reg_clk);
    host_active = 0;
    completed = 1;
  endtask

  task automatic write_reg(int addr, int data);
    int rdata;
    bit completed;
    access(1, addr, data, rdata, completed);
  endtask

  task automatic read_reg(int addr, output int data);
    bit completed;
    access(0, addr, 0, data, completed);
  endtask

  task automatic expect_reg(int addr, int value, string what);
    int data;
    read_reg(addr, data);
    if (data != value)
      fail($sformatf("%s: register 0x%02h read 0x%0h, expected 0x%0h", what, addr, data, value));
  endtask

  // COEFFICIENT SETS

  function automatic coef_set_t random_set(int scale, int gain);
    coef_set_t set;
    set = zero_set();
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++) begin
        set.re[m][k] = rng.range(-scale, scale - 1);
        set.im[m][k] = rng.range(-scale, scale - 1);
      end
    set.gain = gain;
    return set;
  endfunction

  task automatic load_set(coef_set_t set);
    for (int m = 0; m < modes; m++)
      for (int k = 0; k < TAPS; k++)
        write_reg(m * 8 + k, ((set.im[m][k] & 'hFFF) << 16) | (set.re[m][k] & 'hFFF));
    write_reg(ADDR_GAIN, set.gain);
  endtask

  task automatic commit();
    write_reg(ADDR_COMMIT, 1);
  endtask

  // TIMING

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(longint e);
    while (edge_count < e)
      @(negedge clk);
  endtask

  function automatic longint edge0_of(longint turn, int bunch);
    return frame_first + turn * TURN + bunch * SLOT + 31;
  endfunction

  // Reset edges are kept clear of both clocks and of the monitor's sampling
  // point so that every reset lands unambiguously between two edges.
  function automatic realtime safe_time(realtime t);
    realtime clk_phase;
    realtime reg_phase;
    for (int i = 0; i < 200; i++) begin
      clk_phase = t - clk_half * $floor(t / clk_half);
      reg_phase = (t - REG_OFFSET) - (REG_PERIOD / 2) * $floor((t - REG_OFFSET) / (REG_PERIOD / 2));
      if (clk_phase > 0.3 && clk_phase < clk_half - 0.3 && reg_phase > 0.8 && reg_phase < REG_PERIOD / 2 - 0.3
          && !(reg_phase > 1.8 && reg_phase < 2.3))
        return t;
      t += 0.137;
    end
    return t;
  endfunction

  task automatic pulse_core_reset(realtime length = 100.0);
    #(safe_time($realtime) - $realtime);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic pulse_port_reset(realtime length = 100.0);
    #(safe_time($realtime) - $realtime);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  // BRING-UP

  task automatic drive_idle();
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    slice_data = 0;
    rev_marker = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    slice_mode = SLICES_ZERO;
    marker_auto = 0;
    shadow = zero_set();
  endtask

  task automatic read_modes();
    int data;
    read_reg(ADDR_INFO, data);
    if (data < 3 || data > 5)
      fail($sformatf("INFO reads %0d modes, outside 3 to 5", data));
    modes = data;
    tracker = new(modes, REG_PERIOD);
    $display("INFO: MODES = %0d, clk period %0.3f ns", modes, 2 * clk_half);
  endtask

  task automatic bring_up();
    drive_idle();
    rst_n = 0;
    reg_rst_n = 0;
    #1;
    checking = 1;
    #(safe_time(120.0) - $realtime);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (6) @(negedge reg_clk);
    read_modes();
  endtask

  task automatic start_run(coef_set_t set, int phase, longint lead = 200);
    load_set(set);
    commit();
    write_reg(ADDR_PHASE, phase);
    write_reg(ADDR_CONTROL, 1);
    marker_auto = 1;
    marker_next = edge_count + lead;
    frame_first = marker_next + phase;
  endtask

  function automatic kick_record_t find_kick(int turn_offset, int bunch, int run);
    kick_record_t found;
    core_model lead;
    lead = tracker.lead();
    found.edge0 = -1;
    foreach (lead.kicked[i])
      if (lead.kicked[i].bunch == bunch && lead.kicked[i].run == run && lead.kicked[i].turn == turn_offset)
        found = lead.kicked[i];
    return found;
  endfunction

  // MODEL SELF-CHECK

  function automatic bit is_cplx(cplx_t value, longint re, longint im);
    return value.re == re && value.im == im;
  endfunction

  task automatic model_self_check();
    int quarter[9];
    window_t x;
    modes_t amplitude_in;
    kicks_t kicks;
    quarter = '{512, 502, 473, 426, 362, 284, 196, 100, 0};
    for (int i = 0; i <= 8; i++) begin
      if (twiddle_cos(1, i) != quarter[i] || twiddle_sin(1, 8 - i) != quarter[i])
        fail($sformatf("model twiddle %0d", i));
      if (twiddle_cos(1, 16 - i) != -quarter[i] || twiddle_sin(1, 24 + i) != -quarter[i])
        fail($sformatf("model twiddle sign %0d", i));
    end
    for (int m = 0; m < MAX_MODES; m++)
      for (int n = 0; n < SLICES; n++)
        if (twiddle_cos(m, n) != twiddle_cos(1, (m * n) % 32) || twiddle_sin(m, n) != twiddle_sin(1, (m * n) % 32))
          fail("model twiddle table");

    if (round_sat(1536, 10, 16) != 2 || round_sat(-1536, 10, 16) != -1 || round_sat(-1537, 10, 16) != -2)
      fail("model rounding of halves");
    if (round_sat(511, 10, 16) != 0 || round_sat(512, 10, 16) != 1 || round_sat(-512, 10, 16) != 0
        || round_sat(-513, 10, 16) != -1)
      fail("model rounding near half");
    if (round_sat(64'sd1 << 30, 10, 16) != 32767 || round_sat(-(64'sd1 << 30), 10, 16) != -32768)
      fail("model saturation");
    for (int g = 0; g < 32; g++)
      if (kick(0, g) != 0)
        fail($sformatf("model zero kick at gain %0d", g));
    if (kick(-1, 0) != -1 || kick(-1, 1) != 0 || kick(-2, 1) != -1 || kick(-3, 1) != -1 || kick(3, 1) != 2)
      fail("model kick rounding");
    if (kick(64'sd1 << 27, 31) != 0 || kick(-(64'sd1 << 27), 30) != 0 || kick(-(64'sd1 << 29), 30) != 0
        || kick(-(64'sd1 << 29) - 1, 30) != -1)
      fail("model kick at gain 30 and 31");
    if (kick(20000, 0) != 8191 || kick(-20000, 0) != -8192 || kick(64'sd1 << 26, 13) != 8191)
      fail("model kick saturation");

    for (int n = 0; n < SLICES; n++)
      x[n] = -2048;
    if (!is_cplx(amplitude(0, x), -32768, 0))
      fail("model forward at -2048");
    for (int n = 0; n < SLICES; n++)
      x[n] = 2047;
    if (!is_cplx(amplitude(0, x), 32752, 0))
      fail("model forward at 2047");

    // An impulse of 1024 at slice 0 gives A = 512 in every mode. With unit
    // taps and GAIN 10 the kick is 512 times the twiddle sum over the modes.
    for (int n = 0; n < SLICES; n++)
      x[n] = n == 0 ? 1024 : 0;
    for (int m = 0; m < MAX_MODES; m++)
      amplitude_in[m] = amplitude(m, x);
    if (!is_cplx(amplitude_in[3], 512, 0))
      fail("model impulse amplitude");
    bunch_kicks(4, amplitude_in, 10, kicks);
    if (kicks[0] != 1024 || kicks[1] != 957 || kicks[8] != 0 || kicks[16] != 0)
      fail("model impulse kicks at four modes");
    bunch_kicks(3, amplitude_in, 10, kicks);
    if (kicks[1] != 744 || kicks[0] != 768)
      fail("model impulse kicks at three modes");
    for (int n = 0; n < SLICES; n++)
      x[n] = n == 8 ? 1024 : 0;
    amplitude_in[0] = '0;
    amplitude_in[1] = amplitude(1, x);
    amplitude_in[2] = '0;
    amplitude_in[3] = '0;
    if (!is_cplx(amplitude_in[1], 0, -512))
      fail("model forward sign");
    bunch_kicks(2, amplitude_in, 10, kicks);
    if (kicks[8] != 256 || kicks[24] != -256 || kicks[0] != 0)
      fail("model inverse sign");
    note("model self-check");
  endtask

  // SCENARIO STEPS

  function automatic realtime edge_at(longint k);
    return (2 * k - 1) * clk_half;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Starts an access so that its request is raised at a safe time near t.
  task automatic access_at(realtime t, bit we, int addr, int data, output int rdata, output bit completed,
                           input int hold = 0);
    wait_until(safe_time(t));
    access(we, addr, data, rdata, completed, hold, 1);
  endtask

  task automatic core_reset_at(realtime t, realtime length = 100.0);
    wait_until(t);
    pulse_core_reset(length);
  endtask

  task automatic port_reset_at(realtime t, realtime length = 100.0);
    wait_until(t);
    pulse_port_reset(length);
  endtask

  // Runs an access in the first reg_clk cycle after a reset has ended.
  task automatic access_after_reset(int addr, string name);
    int data;
    bit completed;
    #0.25;
    if (host_active)
      return;
    access(0, addr, 0, data, completed, 0, 1);
    if (completed)
      note(name);
  endtask

  function automatic bit all_candidates_copied(copy_kind_t kind, int version);
    foreach (tracker.candidates[i])
      if (tracker.candidates[i].copy_kind != kind || tracker.candidates[i].active.version != version)
        return 0;
    return 1;
  endfunction

  function automatic int lead_run();
    return tracker.lead().run_number;
  endfunction

  function automatic bit kicked(int run, int turn, int bunch);
    kick_record_t record;
    record = find_kick(turn, bunch, run);
    return record.edge0 >= 0;
  endfunction

  task automatic stop_markers();
    marker_auto = 0;
  endtask

  // WORKLOAD

  task automatic test_workload();
    coef_set_t first_set;
    coef_set_t second_set;
    longint window_start;
    longint bunch_edge;
    int count;
    int latency;
    int phase;
    required = '{"DR-7", "commit during a run", "kick slices per turn", "kick latency"};
    bring_up();
    first_set = random_set(600, 12);
    phase = rng.range(0, TURN - 1);
    slice_mode = SLICES_BEAM;
    beam_scale = 950.0;
    start_run(first_set, phase);

    wait_edge(edge0_of(4, 6));
    second_set = random_set(600, 12);
    load_set(second_set);
    commit();
    expect_true(all_candidates_copied(COPY_BOUNDARY, commit_version), "workload commit was not made at a turn boundary");
    note("commit during a run");

    wait_edge(edge0_of(12, 2));
    window_start = frame_first + 10 * TURN + 7;
    count = 0;
    for (longint e = window_start; e < window_start + TURN; e++)
      count += valid_ring[int'(e % RING)];
    bunch_edge = edge0_of(11, 5);
    latency = -1;
    foreach (valid_rise[i])
      if (latency < 0 && valid_rise[i] > bunch_edge)
        latency = int'(valid_rise[i] - bunch_edge);
    $display("FIGURE kick_slices_per_turn %0d", count);
    $display("FIGURE kick_latency_cycles %0d", latency);
    expect_true(count == 1024, $sformatf("%0d kick slices in one turn, expected 1024", count));
    expect_true(latency == 10 + modes, $sformatf("kick latency %0d cycles, expected %0d", latency, 10 + modes));
    note("kick slices per turn");
    note("kick latency");
    expect_true(tracker.lead().max_depth_seen == 7 && tracker.lead().run_start_count == 1,
                "workload did not run ten turns at full depth in one run");
    note("DR-7");
  endtask

  // REGISTER PORT

  task automatic test_registers();
    int value;
    int expected;
    longint lock_edge;
    int phase_in[10];
    int phase_out[10];
    required = '{"reset values", "readback", "unmapped", "PHASE range", "STATUS write 1 to clear", "INFO",
                 "COMMIT reads zero", "acknowledge bounds"};
    bring_up();

    for (int addr = 0; addr < 256; addr++)
      expect_reg(addr, addr == ADDR_INFO ? modes : 0, "reset value");
    note("reset values");

    for (int addr = 0; addr < 8 * modes; addr++) begin
      value = int'(rng.next());
      write_reg(addr, value);
      expect_reg(addr, value & 'h0FFF_0FFF, "coefficient readback");
    end
    write_reg(ADDR_GAIN, 'hFFFF_FFE6);
    expect_reg(ADDR_GAIN, 6, "GAIN readback");
    write_reg(ADDR_GAIN, 31);
    expect_reg(ADDR_GAIN, 31, "GAIN readback");
    write_reg(ADDR_CONTROL, 'hFFFF_FFFE);
    expect_reg(ADDR_CONTROL, 0, "CONTROL readback");
    write_reg(ADDR_CONTROL, 'hFFFF_FFFF);
    expect_reg(ADDR_CONTROL, 1, "CONTROL readback");
    write_reg(ADDR_CONTROL, 1);
    expect_reg(ADDR_CONTROL, 1, "CONTROL readback");
    write_reg(ADDR_CONTROL, 0);
    expect_reg(ADDR_CONTROL, 0, "CONTROL readback");
    note("readback");

    phase_in = '{0, 1, 1535, 1536, 1537, 2047, 'hFFFF_F805, 'h800, 'h7FF, 1000};
    phase_out = '{0, 1, 1535, 0, 1, 511, 5, 0, 511, 1000};
    foreach (phase_in[i]) begin
      write_reg(ADDR_PHASE, phase_in[i]);
      expect_reg(ADDR_PHASE, phase_out[i], $sformatf("PHASE write of 0x%0h", phase_in[i]));
    end
    note("PHASE range");

    expect_reg(ADDR_COMMIT, 0, "COMMIT read");
    write_reg(ADDR_COMMIT, 0);
    expect_reg(ADDR_COMMIT, 0, "COMMIT read");
    expect_true(tracker.lead().copy_count == 0, "COMMIT with bit 0 clear made a copy");
    note("COMMIT reads zero");

    write_reg(ADDR_INFO, 'hFFFF_FFFF);
    expect_reg(ADDR_INFO, modes, "INFO after a write");
    note("INFO");

    for (int addr = 0; addr < 256; addr++)
      if (!(addr < 8 * modes || addr == ADDR_GAIN || is_core_address(addr)))
        write_reg(addr, 'hFFFF_FFFF);
    for (int addr = 0; addr < 256; addr++) begin
      if (addr < 8 * modes || addr == ADDR_GAIN)
        expected = shadow_value(addr);
      else if (addr == ADDR_PHASE)
        expected = 1000;
      else if (addr == ADDR_INFO)
        expected = modes;
      else
        expected = 0;
      expect_reg(addr, expected, "after writes to unmapped addresses");
    end
    note("unmapped");

    // Lock, then an early marker, then one missing marker.
    lock_edge = edge_count + 40;
    marker_extra[lock_edge] = 1;
    wait_edge(lock_edge + 10);
    expect_reg(ADDR_STATUS, 'h8, "STATUS after lock");
    marker_extra[lock_edge + 700] = 1;
    wait_edge(lock_edge + 710);
    expect_reg(ADDR_STATUS, 'hA, "STATUS after an early marker");
    marker_auto = 1;
    marker_next = lock_edge + 700 + 2 * TURN;
    wait_edge(lock_edge + 700 + TURN + 10);
    expect_reg(ADDR_STATUS, 'hE, "STATUS after a missing marker");
    wait_edge(lock_edge + 700 + 2 * TURN + 10);
    write_reg(ADDR_STATUS, 'h2);
    expect_reg(ADDR_STATUS, 'hC, "STATUS after clearing MARKER_ERROR");
    write_reg(ADDR_STATUS, 0);
    write_reg(ADDR_STATUS, 'hFFFF_FFF9);
    expect_reg(ADDR_STATUS, 'hC, "STATUS after writes of 0");
    write_reg(ADDR_STATUS, 'h4);
    expect_reg(ADDR_STATUS, 'h8, "STATUS after clearing MARKER_MISSING");
    note("STATUS write 1 to clear");
    $display("INFO: slowest acknowledge %0d reg_clk edges for the shadow set, %0d for the core, release %0d",
             slowest_shadow_ack, slowest_core_ack, slowest_release);
    expect_true(slowest_shadow_ack > 0 && slowest_core_ack > 0 && slowest_release > 0,
                "acknowledge bounds were not measured");
    note("acknowledge bounds");
  endtask

  // CORE RESET

  // Reads GAIN with the request raised while rst_n is asserted, and returns
  // the reg_clk edge of its acknowledge counted from the rise of rst_n.
  task automatic shadow_read_across_core_reset(output int edges);
    int data;
    bit completed;
    int rise_edge;
    @(negedge reg_clk);
    #2;
    fork
      begin
        pulse_core_reset();
        rise_edge = reg_edge;
      end
      begin
        #40;
        access(0, ADDR_GAIN, 0, data, completed, 0, 1);
      end
    join
    edges = last_ack_edge - rise_edge;
  endtask

  task automatic test_core_reset();
    coef_set_t first_set;
    coef_set_t second_set;
    realtime start;
    int data;
    bit completed;
    int span;
    int repeated;
    int dropped;
    int value;
    int expected;
    bit acknowledged;
    int functional_edges;
    int scan_edges;
    longint marker_edge;
    required = '{"rst_n mid-traffic", "DR-6", "access after rst_n", "rst_n across a CONTROL write",
                 "rst_n across a COMMIT", "RC-6", "DR-4 core", "run at once after rst_n",
                 "rst_n across a PHASE write", "scan bypass of the core reset copy", "access after scan"};
    bring_up();
    first_set = random_set(600, 12);
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;
    start_run(first_set, rng.range(0, TURN - 1));

    // Mid-traffic, with a shadow write held across the reset.
    wait_edge(edge0_of(2, 3) + 20);
    fork
      pulse_core_reset();
      begin
        #30;
        write_reg(3, 'h0155_0AAA);
      end
    join
    expect_true(acks_after_core_reset > 0, "shadow write held across rst_n was not served");
    note("rst_n mid-traffic");
    note("DR-6");
    expect_reg(3, 'h0155_0AAA, "shadow write held across rst_n");

    // Run restarted at once after a reset in mid-traffic. The reset falls in
    // a kick window while the MAC precomputes the next bunch. A CONTROL write
    // held across it lands as soon as the core runs, and a marker follows.
    stop_markers();
    commit();
    write_reg(ADDR_CONTROL, 1);
    marker_edge = edge_count + 20;
    marker_extra[marker_edge] = 1;
    frame_first = marker_edge;
    wait_edge(edge0_of(1, 9) + 10 + modes + 12);
    fork
      access_at($realtime, 1, ADDR_CONTROL, 1, data, completed);
      begin
        #25;
        pulse_core_reset();
        marker_edge = edge_count + 8;
        marker_extra[marker_edge] = 1;
        frame_first = marker_edge;
      end
    join
    wait_edge(edge0_of(0, 1) + 10 + modes + 34);
    expect_true(kicked(lead_run(), 0, 0) && kicked(lead_run(), 0, 1),
                "no kicks from the run started right after rst_n");
    note("run at once after rst_n");
    marker_auto = 1;
    marker_next = frame_first + TURN;

    pulse_core_reset();
    access_after_reset(ADDR_CONTROL, "access after rst_n");

    // Forward latency of a CONTROL write, in clk cycles.
    start = $realtime;
    write_reg(ADDR_CONTROL, 0);
    span = $rtoi(($realtime - start) / (2 * clk_half)) + 4;

    // rst_n swept over every clk cycle of a forwarded CONTROL write.
    repeated = 0;
    dropped = 0;
    for (int i = -2; i <= span; i++) begin
      @(negedge reg_clk);
      #2;
      start = $realtime;
      fork
        access(1, ADDR_CONTROL, 1, data, completed, 0, 1);
        begin
          core_reset_at(start + (i + 0.5) * 2 * clk_half);
          access_after_reset(ADDR_STATUS, "access after rst_n");
        end
      join
      read_reg(ADDR_CONTROL, data);
      if (data == 1) begin
        repeated++;
        write_reg(ADDR_CONTROL, 0);
      end else
        dropped++;
    end
    $display("INFO: rst_n across CONTROL writes: %0d forwarded again, %0d acknowledged before the reset",
             repeated, dropped);
    expect_true(repeated > 0 && dropped > 0, "CONTROL sweep did not reach both outcomes");
    note("rst_n across a CONTROL write");
    note("DR-4 core");

    // rst_n swept in quarter clk cycles over a forwarded PHASE write, from its
    // request to past its acknowledge. A write acknowledged before the reset
    // is undone by it, and any other is carried out on the reset core.
    start = $realtime;
    write_reg(ADDR_PHASE, 0);
    span = $rtoi(($realtime - start) / (2 * clk_half)) + 2;
    repeated = 0;
    dropped = 0;
    for (int i = 0; i <= 4 * span; i++) begin
      value = 1 + (i * 13) % 1500;
      @(negedge reg_clk);
      #2;
      start = $realtime;
      acknowledged = 0;
      fork
        access(1, ADDR_PHASE, value, data, completed, 0, 1);
        begin
          wait_until(safe_time(start + i * clk_half / 2));
          acknowledged = host_acked;
          rst_n = 0;
          #100;
          rst_n = 1;
        end
      join
      expected = acknowledged ? 0 : value;
      read_reg(ADDR_PHASE, data);
      if (data != expected)
        fail($sformatf("PHASE reads %0d after rst_n at %0.3f ns into a write of %0d, expected %0d",
             data, i * clk_half / 2, value, expected));
      if (acknowledged)
        dropped++;
      else
        repeated++;
    end
    $display("INFO: rst_n across PHASE writes: %0d carried out after the reset, %0d acknowledged before it",
             repeated, dropped);
    expect_true(repeated > 0 && dropped > 0, "PHASE sweep did not reach both outcomes");
    note("rst_n across a PHASE write");

    // rst_n swept over every clk cycle of a COMMIT, checked through the first
    // bunch of a fresh run.
    stop_markers();
    second_set = random_set(600, 11);
    load_set(second_set);
    repeated = 0;
    dropped = 0;
    for (int i = -2; i <= span; i++) begin
      @(negedge reg_clk);
      #2;
      start = $realtime;
      fork
        access(1, ADDR_COMMIT, 1, data, completed, 0, 1);
        begin
          core_reset_at(start + (i + 0.5) * 2 * clk_half);
          access_after_reset(ADDR_PHASE, "access after rst_n");
        end
      join
      if (tracker.lead().active.version == commit_version)
        repeated++;
      else
        dropped++;
      write_reg(ADDR_CONTROL, 1);
      marker_edge = edge_count + 12;
      marker_extra[marker_edge] = 1;
      frame_first = marker_edge;
      wait_edge(marker_edge + 31 + 10 + modes + 34);
      expect_true(kicked(lead_run(), 0, 0), "first bunch after a COMMIT sweep step gave no kick");
      write_reg(ADDR_CONTROL, 0);
    end
    $display("INFO: rst_n across COMMITs: %0d copied after the reset, %0d acknowledged before it",
             repeated, dropped);
    expect_true(repeated > 0 && dropped > 0, "COMMIT sweep did not reach both outcomes");
    note("rst_n across a COMMIT");

    // RC-6: the host holds reg_req high after the acknowledge.
    fork
      access(1, ADDR_CONTROL, 1, data, completed, 9);
      begin
        wait (host_active && host_acked);
        #15;
        pulse_core_reset();
      end
    join
    expect_reg(ADDR_CONTROL, 0, "CONTROL write acknowledged before rst_n was repeated");
    write_reg(ADDR_PHASE, 77);
    fork
      access(0, ADDR_PHASE, 0, data, completed, 9);
      begin
        wait (host_active && host_acked);
        #15;
        pulse_core_reset();
      end
    join
    expect_true(data == 77, "PHASE read across rst_n returned a wrong value");
    expect_reg(ADDR_PHASE, 0, "PHASE after rst_n");
    note("RC-6");

    // Scan mode with scan_en low. The bypassed synchronizer releases the port
    // two reg_clk edges sooner, at the same phase of rst_n.
    shadow_read_across_core_reset(functional_edges);
    scan_mode = 1;
    shadow_read_across_core_reset(scan_edges);
    scan_mode = 0;
    $display("INFO: shadow read held across rst_n acknowledged at reg_clk edge %0d after the release, %0d in scan mode",
             functional_edges, scan_edges);
    expect_true(functional_edges - scan_edges == 2, "scan_mode did not bypass the port's copy of rst_n");
    note("scan bypass of the core reset copy");

    // Both resets before functional use again.
    #(safe_time($realtime) - $realtime);
    rst_n = 0;
    reg_rst_n = 0;
    #100;
    rst_n = 1;
    reg_rst_n = 1;
    access_after_reset(ADDR_INFO, "access after scan");
    expect_reg(ADDR_GAIN, 0, "GAIN after scan and both resets");
    expect_reg(ADDR_CONTROL, 0, "CONTROL after scan and both resets");
  endtask

  // PORT RESET

  task automatic test_port_reset();
    coef_set_t sets[3];
    int data;
    bit completed;
    realtime start;
    int span;
    int landed;
    int dropped;
    int old_version;
    int copied;
    int kept;
    longint turn;
    longint copy_edge;
    int offset;
    int run;
    required = '{"reg_rst_n mid-traffic", "DR-4 odd", "DR-4 even", "access after reg_rst_n",
                 "reg_rst_n across a CONTROL write", "RC-3"};
    bring_up();
    sets[0] = random_set(500, 12);
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;
    start_run(sets[0], rng.range(0, TURN - 1));
    run = 1;

    // One commit so far: odd.
    wait_edge(edge0_of(1, 8) + 20);
    pulse_port_reset();
    access_after_reset(ADDR_GAIN, "access after reg_rst_n");
    expect_reg(5, 0, "shadow after reg_rst_n");
    note("reg_rst_n mid-traffic");
    wait_edge(edge0_of(2, 4));
    expect_true(tracker.lead().active.version == 1 && kicked(run, 1, 20) && kicked(run, 1, 31),
                "kick stream changed by reg_rst_n after an odd number of commits");
    note("DR-4 odd");

    sets[1] = random_set(500, 12);
    load_set(sets[1]);
    commit();
    wait_edge(edge0_of(3, 8) + 20);
    pulse_port_reset();
    access_after_reset(ADDR_GAIN, "access after reg_rst_n");
    wait_edge(edge0_of(4, 4));
    expect_true(tracker.lead().active.version == 2 && kicked(run, 3, 20) && kicked(run, 3, 31),
                "kick stream changed by reg_rst_n after an even number of commits");
    note("DR-4 even");

    // reg_rst_n swept over a forwarded CONTROL write, which may or may not land.
    write_reg(ADDR_CONTROL, 0);
    start = $realtime;
    write_reg(ADDR_CONTROL, 0);
    span = $rtoi(($realtime - start) / (2 * clk_half)) + 3;
    landed = 0;
    dropped = 0;
    for (int i = -2; i <= span; i++) begin
      @(negedge reg_clk);
      #2;
      start = $realtime;
      fork
        access(1, ADDR_CONTROL, 1, data, completed, 0, 1);
        begin
          port_reset_at(start + (i + 0.5) * 2 * clk_half);
          access_after_reset(ADDR_INFO, "access after reg_rst_n");
        end
      join
      read_reg(ADDR_CONTROL, data);
      if (data == 1) begin
        landed++;
        write_reg(ADDR_CONTROL, 0);
      end else
        dropped++;
    end
    $display("INFO: reg_rst_n across CONTROL writes: %0d took effect, %0d did not", landed, dropped);
    note("reg_rst_n across a CONTROL write");

    // RC-3: reg_rst_n around the edge at which a waiting COMMIT is copied.
    write_reg(ADDR_CONTROL, 1);
    wait_edge(marker_next + 5);
    frame_first = marker_next - TURN + tracker.lead().phase;
    run = lead_run();
    copied = 0;
    kept = 0;
    for (offset = -5; offset <= 1; offset++) begin
      turn = turn_number(edge_count) + 1;
      sets[2] = random_set(500, 11 + (offset & 1));
      load_set(sets[2]);
      old_version = tracker.lead().active.version;
      copy_edge = edge0_of(turn, 31) + 3 + modes;
      wait_edge(edge0_of(turn, 6));
      fork
        commit();
        begin
          port_reset_at(edge_at(copy_edge) + offset * 2 * clk_half - 0.4 * clk_half);
          access_after_reset(ADDR_GAIN, "access after reg_rst_n");
        end
      join
      wait_edge(edge0_of(turn + 1, 3));
      if (tracker.lead().active.version == old_version)
        kept++;
      else
        copied++;
      expect_true(tracker.candidates.size() == 1, "RC-3 left the active set undecided");
    end
    wait_edge(edge0_of(turn + 1, 31) + 20);
    $display("INFO: RC-3: %0d commits copied, %0d dropped by reg_rst_n", copied, kept);
    expect_true(lead_run() == run && tracker.lead().max_depth_seen >= 7, "RC-3 sweep did not run at full depth");
    expect_true(copied > 0 && kept > 0, "RC-3 sweep did not reach both outcomes");
    note("RC-3");
  endtask

  // BOTH RESETS

  task automatic test_both_resets();
    coef_set_t set;
    int data;
    bit completed;
    required = '{"both resets from the start state", "access after both resets", "operation after both resets",
                 "both resets mid-traffic"};
    // Both resets act on the state the simulator starts from, before the
    // first clock edge.
    drive_idle();
    rst_n = 1;
    reg_rst_n = 1;
    #0.5;
    checking = 1;
    rst_n = 0;
    reg_rst_n = 0;
    #100;
    rst_n = 1;
    reg_rst_n = 1;
    #0.25;
    access(0, ADDR_INFO, 0, data, completed, 0, 1);
    expect_true(data >= 3 && data <= 5, "INFO after both resets");
    modes = data;
    tracker = new(modes, REG_PERIOD);
    note("both resets from the start state");
    note("access after both resets");
    expect_reg(ADDR_CONTROL, 0, "CONTROL after both resets");
    expect_reg(ADDR_PHASE, 0, "PHASE after both resets");
    expect_reg(ADDR_STATUS, 0, "STATUS after both resets");
    expect_reg(ADDR_GAIN, 0, "GAIN after both resets");
    expect_reg(0, 0, "coefficient after both resets");

    set = random_set(600, 12);
    slice_mode = SLICES_BEAM;
    beam_scale = 1000.0;
    start_run(set, rng.range(0, TURN - 1));
    wait_edge(edge0_of(2, 12) + 25);
    note("operation after both resets");

    #(safe_time($realtime) - $realtime);
    rst_n = 0;
    reg_rst_n = 0;
    #100;
    rst_n = 1;
    reg_rst_n = 1;
    shadow = zero_set();
    access_after_reset(ADDR_STATUS, "access after both resets");
    expect_reg(ADDR_GAIN, 0, "GAIN after both resets");
    set = random_set(600, 13);
    marker_auto = 0;
    start_run(set, rng.range(0, TURN - 1));
    wait_edge(edge0_of(1, 31) + 50);
    expect_true(kicked(lead_run(), 1, 31), "no kicks after both resets mid-traffic");
    note("both resets mid-traffic");
  endtask

  // MARKERS

  // First relock at or after an edge when every true marker from a given one
  // on is followed by a spurious marker 700 edges later.
  function automatic longint next_relock(longint first, longint after);
    longint candidate;
    for (int i = 0; i < 20; i++) begin
      candidate = first + (i / 2) * TURN + (i % 2) * 700;
      if (i > 0 && candidate >= after)
        return candidate;
    end
    return -1;
  endfunction

  task automatic test_markers();
    coef_set_t set;
    int phase;
    longint early;
    longint late;
    longint skipped;
    longint doubled;
    longint misplaced;
    longint spurious;
    longint relock;
    int run;
    realtime request;
    required = '{"early marker", "late marker", "missing marker", "doubled marker", "RC-5 marker",
                 "RC-5 phase 0", "RC-4 relock", "RC-2", "STATUS bits"};
    bring_up();
    set = random_set(600, 12);
    phase = 300;
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;
    start_run(set, phase);

    // Early marker in the middle of bunch 20's kick window.
    early = edge0_of(2, 20) + 10 + modes + 10;
    wait_edge(early - 400);
    run = lead_run();
    marker_next = early;
    wait_edge(early + 5);
    frame_first = early + phase;
    expect_reg(ADDR_STATUS, 'hB, "STATUS after an early marker");
    wait_edge(early + phase + 31 + 10 + modes + 40);
    expect_true(kicked(run, 2, 20) && !kicked(run, 2, 21), "kick windows around an early marker");
    note("RC-5 marker");
    expect_true(lead_run() == run + 1 && kicked(run + 1, 0, 0), "no new run after an early marker");
    note("RC-4 relock");
    note("early marker");
    note("relock");

    // Late by one edge: MARKER_MISSING, then MARKER_ERROR and a relock.
    late = early + 2 * TURN;
    wait_edge(late - 300);
    write_reg(ADDR_STATUS, 'h6);
    marker_next = late + 1;
    wait_edge(late + 8);
    frame_first = late + 1 + phase;
    expect_reg(ADDR_STATUS, 'hF, "STATUS after a late marker");
    note("late marker");
    write_reg(ADDR_STATUS, 'h6);

    // One missing marker: the run goes on.
    run = lead_run();
    skipped = late + 1 + TURN;
    marker_skip[skipped] = 1;
    wait_edge(skipped + 8);
    expect_reg(ADDR_STATUS, 'hD, "STATUS after a missing marker");
    wait_edge(edge0_of(1, 31) + 60);
    expect_true(lead_run() == run && kicked(run, 0, 31) && kicked(run, 1, 0) && kicked(run, 1, 31),
                "run did not go on through a missing marker");
    note("missing marker");
    write_reg(ADDR_STATUS, 'h6);

    // Doubled marker: the second one relocks.
    doubled = skipped + 2 * TURN;
    marker_extra[doubled + 1] = 1;
    wait_edge(doubled + 5);
    marker_next = doubled + 1 + TURN;
    frame_first = doubled + 1 + phase;
    expect_reg(ADDR_STATUS, 'hB, "STATUS after a doubled marker");
    expect_true(lead_run() == run + 1, "doubled marker did not relock once");
    note("doubled marker");
    note("STATUS bits");

    // PHASE 0, then a marker one edge after bunch 12's slice 31.
    write_reg(ADDR_PHASE, 0);
    wait_edge(marker_next + 5);
    frame_first = marker_next - TURN;
    run = lead_run();
    misplaced = edge0_of(1, 12) + 1;
    marker_next = misplaced;
    wait_edge(misplaced + 31 + 10 + modes + 40);
    frame_first = misplaced;
    expect_true(kicked(run, 1, 11) && !kicked(run, 1, 12), "bunch cut by a misplaced marker");
    expect_true(lead_run() == run + 1 && kicked(run + 1, 0, 0), "first bunch after a misplaced marker");
    note("RC-5 phase 0");

    // RC-2: a spurious marker 700 edges after every true one, so that every
    // marker relocks and no run reaches a turn boundary.
    wait_edge(marker_next - 100);
    spurious = marker_next;
    for (int i = 0; i < 8; i++)
      marker_extra[spurious + i * TURN + 700] = 1;

    load_set(random_set(600, 11));
    relock = next_relock(spurious, edge_count + 60);
    wait_edge(relock - 40);
    commit();
    expect_true(tracker.lead().copy_edge == relock, "COMMIT waiting at a relock was not copied at it");
    $display("INFO: RC-2: COMMIT that reached the core %0d edges before a relock was copied at it",
             relock - tracker.lead().seen_first);

    load_set(random_set(600, 12));
    relock = next_relock(spurious, edge_count + 20);
    wait_edge(relock + 2);
    request = $realtime;
    commit();
    expect_true(tracker.lead().copy_edge > relock && tracker.lead().done_last - tracker.lead().seen_first <= 35,
                "COMMIT reaching the core just after a relock was not copied at once");
    $display("INFO: RC-2: COMMIT copied at most %0d edges after it reached the core, acknowledged %0.1f ns after its request",
             tracker.lead().done_last - tracker.lead().seen_first, $realtime - request);

    load_set(random_set(600, 10));
    relock = next_relock(spurious, edge_count + 450);
    wait_edge(relock - 400);
    request = $realtime;
    commit();
    expect_true(tracker.lead().copy_edge == relock, "COMMIT waiting in mid-run was not copied at the next relock");
    $display("INFO: RC-2: COMMIT in mid-run copied at the next relock, acknowledged %0.1f ns after its request",
             $realtime - request);
    note("RC-2");
    wait_edge(relock + 800);
  endtask

  // ENABLE AND PHASE

  task automatic test_enable_phase();
    coef_set_t set;
    int phase;
    longint target;
    longint next_marker;
    int run;
    int data;
    bit completed;
    required = '{"DR-3 ENABLE", "DR-3 PHASE", "RC-4 depth 7", "RC-5 ENABLE", "RC-5 PHASE",
                 "ENABLE toggled", "history masking"};
    bring_up();
    set = random_set(500, 12);
    phase = rng.range(0, TURN - 1);
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;
    start_run(set, phase);

    // ENABLE cleared at depth 7, in the middle of bunch 10's kick window.
    wait_edge(edge0_of(8, 6));
    run = lead_run();
    expect_true(tracker.lead().depth == 7, "run did not reach depth 7");
    target = edge0_of(8, 10) + 10 + modes + 12;
    access_at(edge_at(target) - 45.0, 1, ADDR_CONTROL, 0, data, completed);
    wait_edge(target + 80);
    expect_true(kicked(run, 8, 10) && !kicked(run, 8, 12), "kick windows around ENABLE cleared");
    note("RC-5 ENABLE");

    // Set again in mid-turn: the next marker starts a new run.
    wait_edge(target + 500);
    write_reg(ADDR_CONTROL, 1);
    next_marker = marker_next;
    wait_edge(next_marker + phase + 31 + 10 + modes + 40);
    expect_true(lead_run() == run + 1 && kicked(run + 1, 0, 0), "ENABLE set again did not start a run");
    note("RC-4 depth 7");
    frame_first = next_marker + phase;
    wait_edge(edge0_of(2, 8));
    expect_true(tracker.lead().depth == 2, "history depth did not restart with the run");
    note("DR-3 ENABLE");

    // PHASE written while running, in the middle of bunch 20's kick window.
    run = lead_run();
    target = edge0_of(2, 20) + 10 + modes + 20;
    phase = (phase + 611) % TURN;
    access_at(edge_at(target) - 45.0, 1, ADDR_PHASE, phase, data, completed);
    wait_edge(target + 80);
    expect_true(kicked(run, 2, 20) && !kicked(run, 2, 22), "kick windows around a PHASE write");
    note("RC-5 PHASE");
    next_marker = marker_next;
    wait_edge(next_marker + phase + 31 + 10 + modes + 40);
    frame_first = next_marker + phase;
    expect_true(lead_run() == run + 1 && kicked(run + 1, 0, 0), "PHASE write did not restart the run");
    wait_edge(edge0_of(2, 4));
    expect_true(tracker.lead().depth == 2, "history depth did not restart after a PHASE write");
    note("DR-3 PHASE");

    // ENABLE toggled in mid-turn with no marker between.
    run = lead_run();
    write_reg(ADDR_CONTROL, 0);
    write_reg(ADDR_CONTROL, 1);
    next_marker = marker_next;
    wait_edge(next_marker + phase + 31 + 10 + modes + 40);
    frame_first = next_marker + phase;
    expect_true(lead_run() == run + 1 && kicked(run + 1, 0, 0), "ENABLE toggle did not restart the run");
    wait_edge(edge0_of(1, 31) + 50);
    note("ENABLE toggled");
    note("history masking");
  endtask

  // COMMIT

  task automatic test_commit();
    coef_set_t set;
    coef_set_t gain_only;
    coef_set_t scaled;
    int phase;
    int run;
    longint turn;
    longint relock;
    int version;
    kick_record_t old_kick;
    kick_record_t new_kick;
    realtime request;
    required = '{"DR-1 before first marker", "DR-1 ENABLE low", "DR-1 early run", "DR-1 during a run",
                 "DR-1 run end", "DR-2", "RC-1", "COMMIT zero"};
    bring_up();
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;

    // Before the first marker, followed at once by a coefficient write.
    set = random_set(600, 12);
    load_set(set);
    request = $realtime;
    commit();
    expect_true(all_candidates_copied(COPY_IDLE, commit_version) && $realtime - request < 16 * REG_PERIOD,
                "COMMIT before the first marker");
    write_reg(1, 'h0012_0034);
    note("DR-1 before first marker");

    // Locked with ENABLE low.
    marker_auto = 1;
    marker_next = edge_count + 60;
    wait_edge(marker_next + 10);
    set = random_set(600, 12);
    load_set(set);
    request = $realtime;
    commit();
    expect_true(all_candidates_copied(COPY_IDLE, commit_version) && $realtime - request < 16 * REG_PERIOD,
                "COMMIT with ENABLE low");
    note("DR-1 ENABLE low");
    version = commit_version;
    write_reg(ADDR_COMMIT, 0);
    expect_true(tracker.lead().active.version == version && tracker.lead().copy_count == 2,
                "COMMIT of 0 made a copy");
    note("COMMIT zero");

    // Early in a run with PHASE 900: copied at once.
    phase = 900;
    write_reg(ADDR_PHASE, phase);
    write_reg(ADDR_CONTROL, 1);
    set = random_set(600, 11);
    load_set(set);
    wait_edge(marker_next + 40);
    frame_first = marker_next - TURN + phase;
    request = $realtime;
    commit();
    expect_true(all_candidates_copied(COPY_EARLY_RUN, commit_version), "COMMIT early in a run");
    note("DR-1 early run");

    // During a run: copied at the turn boundary.
    set = random_set(600, 12);
    load_set(set);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 8));
    request = $realtime;
    commit();
    expect_true(all_candidates_copied(COPY_BOUNDARY, commit_version), "COMMIT during a run");
    expect_true(tracker.lead().copy_edge == edge0_of(turn + 1, 31) + 3 + modes, "COMMIT copy edge");
    $display("INFO: DR-1: COMMIT during a run acknowledged %0.1f ns after its request", $realtime - request);
    note("DR-1 during a run");

    // DR-2: only GAIN changes.
    gain_only = set;
    gain_only.gain = 9;
    load_set(gain_only);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 8));
    commit();
    wait_edge(edge0_of(turn + 2, 0) + 60);
    run = lead_run();
    old_kick = find_kick(int'(turn + 1), 31, run);
    new_kick = find_kick(int'(turn + 2), 0, run);
    expect_true(old_kick.edge0 >= 0 && old_kick.gain == 12 && old_kick.version == commit_version - 1
                && new_kick.edge0 >= 0 && new_kick.gain == 9 && new_kick.version == commit_version,
                "DR-2 gain change around the turn boundary");
    note("DR-2");

    // RC-1: GAIN 16 with coefficients, then GAIN 13 with them 8 times smaller.
    scaled = random_set(256, 16);
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++) begin
        scaled.re[m][k] *= 8;
        scaled.im[m][k] *= 8;
      end
    load_set(scaled);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 8));
    commit();
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++) begin
        scaled.re[m][k] /= 8;
        scaled.im[m][k] /= 8;
      end
    scaled.gain = 13;
    load_set(scaled);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 8));
    commit();
    wait_edge(edge0_of(turn + 2, 0) + 60);
    old_kick = find_kick(int'(turn + 1), 31, run);
    new_kick = find_kick(int'(turn + 2), 0, run);
    expect_true(old_kick.edge0 >= 0 && old_kick.gain == 16 && old_kick.version == commit_version - 1
                && new_kick.edge0 >= 0 && new_kick.gain == 13 && new_kick.version == commit_version,
                "RC-1 commit around the turn boundary");
    note("RC-1");

    // A waiting COMMIT is copied at a relock.
    set = random_set(600, 12);
    load_set(set);
    turn = turn_number(edge_count);
    relock = edge0_of(turn + 1, 20);
    marker_next = relock;
    wait_edge(edge0_of(turn + 1, 4));
    commit();
    frame_first = relock + phase;
    expect_true(tracker.lead().copy_edge == relock && all_candidates_copied(COPY_EARLY_RUN, commit_version),
                "waiting COMMIT at a relock");
    note("DR-1 run end");
    wait_edge(relock + phase + 31 + 10 + modes + 40);
  endtask

  // SATURATION AND ROUNDING

  // Finds a small window whose kicks at unit taps include sums of -1 to -4.
  task automatic find_small_negative(output window_t x);
    modes_t amplitude_in;
    longint sum;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      for (int n = 0; n < SLICES; n++)
        x[n] = rng.range(0, 3) == 0 ? rng.range(-40, 40) : 0;
      for (int m = 0; m < MAX_MODES; m++)
        amplitude_in[m] = m < modes ? amplitude(m, x) : '0;
      for (int n = 0; n < SLICES; n++) begin
        sum = inverse_sum(modes, amplitude_in, n);
        if (sum < 0 && sum >= -4)
          return;
      end
    end
    fail("no window with a small negative sum was found");
  endtask

  task automatic test_saturation();
    coef_set_t unit;
    coef_set_t largest;
    window_t x;
    int gains[4];
    int phase;
    longint turn;
    core_model lead;
    required = '{"DR-8 gain 0", "DR-8 gain 1", "DR-8 gain 30", "DR-8 gain 31", "forward full scale",
                 "MAC saturation"};
    bring_up();

    for (int b = 0; b < BUNCHES; b++) begin
      if (b < 8)
        find_small_negative(x);
      for (int n = 0; n < SLICES; n++) begin
        if (b < 8)
          table_x[b][n] = x[n];
        else if (b < 12)
          table_x[b][n] = 0;
        else if (b < 14)
          table_x[b][n] = -2048;
        else if (b < 16)
          table_x[b][n] = 2047;
        else if (b < 24)
          table_x[b][n] = twiddle_cos((b % 4), n) + twiddle_cos(((b + 1) % 4), n) >= 0 ? 2047 : -2048;
        else
          table_x[b][n] = rng.range(-2048, 2047);
      end
    end
    slice_mode = SLICES_TABLE;

    unit = zero_set();
    for (int m = 0; m < MAX_MODES; m++)
      unit.re[m][0] = 1024;
    phase = rng.range(0, TURN - 1);
    gains = '{0, 1, 30, 31};
    unit.gain = gains[0];
    start_run(unit, phase);
    for (int i = 1; i < 4; i++) begin
      unit.gain = gains[i];
      load_set(unit);
      turn = turn_number(edge_count);
      wait_edge(edge0_of(turn + 1, 4));
      commit();
    end

    largest = zero_set();
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++) begin
        largest.re[m][k] = (k % 2) ? -2048 : 2047;
        largest.im[m][k] = (m % 2) ? 2047 : -2048;
      end
    largest.gain = 0;
    load_set(largest);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 4));
    commit();
    largest.gain = 31;
    load_set(largest);
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 4));
    commit();
    turn = turn_number(edge_count);
    wait_edge(edge0_of(turn + 1, 31) + 60);

    lead = tracker.lead();
    foreach (gains[i]) begin
      expect_true(lead.cover_zero[gains[i]] > 0 && lead.cover_negative[gains[i]] > 0 && lead.cover_full[gains[i]] > 0
                  && (gains[i] > 1 || lead.cover_saturated[gains[i]] > 0),
                  $sformatf("kicks at GAIN %0d missed a zero, small negative, full-scale or saturating sum", gains[i]));
      note($sformatf("DR-8 gain %0d", gains[i]));
    end
    expect_true(lead.cover_amplitude_negative > 0 && lead.cover_amplitude_positive > 0,
                "forward transform did not reach full scale");
    note("forward full scale");
    expect_true(lead.cover_filtered > 0, "MAC sum never saturated F");
    note("MAC saturation");
  endtask

  // STATUS SNAPSHOTS

  bit status_reader_stop = 0;
  int status_reads = 0;
  longint status_events[$];

  // Reads STATUS back to back. Ahead of each listed event edge one read is
  // started so that its landing window is centred on that edge.
  task automatic status_reader();
    int data;
    bit completed;
    realtime span;
    realtime centre;
    span = 8 * REG_PERIOD;
    while (!status_reader_stop) begin
      if (status_events.size() > 0 && edge_at(status_events[0]) < $realtime + 2 * span) begin
        centre = (3 * 2 * clk_half + span - REG_PERIOD) / 2;
        access_at(edge_at(status_events.pop_front()) - centre - REG_PERIOD / 2, 0, ADDR_STATUS, 0, data, completed);
      end else
        access(0, ADDR_STATUS, 0, data, completed);
      if (host_r0_time > 0 && last_ack_cycles > 0)
        span = last_ack_cycles * REG_PERIOD;
      status_reads++;
      if (status_reads % 25 == 0)
        access(1, ADDR_STATUS, 'h6, data, completed);
    end
  endtask

  task automatic test_status();
    coef_set_t set;
    int phase;
    longint early;
    required = '{"DR-5", "STATUS across turn boundaries", "STATUS across a relock"};
    bring_up();
    set = random_set(600, 12);
    phase = rng.range(0, TURN - 1);
    slice_mode = SLICES_BEAM;
    beam_scale = 900.0;
    start_run(set, phase);
    early = edge0_of(6, 17);
    for (int t = 0; t < 6; t++)
      status_events.push_back(edge0_of(t, 31) + 3 + modes);
    status_events.push_back(early);
    status_events.push_back(early + TURN);
    status_reader_stop = 0;
    fork
      status_reader();
    join_none
    wait_edge(edge0_of(5, 31) + 40);
    expect_true(tracker.lead().depth == 6, "STATUS run did not reach depth 6");
    note("STATUS across turn boundaries");

    marker_next = early;
    wait_edge(early + 5);
    frame_first = early + phase;
    marker_skip[early + TURN] = 1;
    wait_edge(early + 2 * TURN + 100);
    status_reader_stop = 1;
    wait (host_active == 0);
    note("STATUS across a relock");
    $display("INFO: %0d STATUS reads, %0d of them fell across an event edge", status_reads, tracker.straddled);
    expect_true(tracker.straddled > 0, "no STATUS read fell across an event edge");
    note("DR-5");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    commit_version = 0;
    $display("TEST %s seed %0d", test_name, seed);
    model_self_check();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "both_resets": test_both_resets();
      "markers": test_markers();
      "enable_phase": test_enable_phase();
      "commit": test_commit();
      "saturation": test_saturation();
      "status": test_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Every run ends well inside 500 us of simulated time.
  initial begin
    #500000;
    fail("watchdog expired");
  end

  task automatic finish_run();
    string names;
    wait_edges(80);
    if (tracker != null && tracker.failed)
      fail(tracker.failure);
    names = "";
    foreach (checks[name])
      names = {names, names == "" ? " " : ", ", name};
    $display("CHECKS RAN:%s", names);
    foreach (required[i])
      if (!checks.exists(required[i]))
        fail($sformatf("check %s did not run", required[i]));
    $display("INFO: %0d clk edges compared, %0d with kick_valid high, %0d with nonzero kick_data",
             compared, compared_kicks, compared_nonzero);
    if (tracker != null)
      $display("INFO: at most %0d candidate histories were open at once", tracker.largest_set);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule

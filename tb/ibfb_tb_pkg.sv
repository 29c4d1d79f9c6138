package ibfb_tb_pkg;

  import ibfb_model::*;

  localparam int TURN = 1536;
  localparam int SLOT = 48;
  localparam int BUNCHES = 32;
  localparam int HISTORY = 8;
  localparam int RING = 16384;

  localparam int ADDR_CONTROL = 'h40;
  localparam int ADDR_PHASE = 'h41;
  localparam int ADDR_GAIN = 'h42;
  localparam int ADDR_COMMIT = 'h43;
  localparam int ADDR_STATUS = 'h48;
  localparam int ADDR_INFO = 'h4F;

  typedef enum int {
    PEND_NONE,
    PEND_UNSEEN,
    PEND_WAITING,
    PEND_DONE
  } pend_t;

  typedef enum int {
    COPY_IDLE,
    COPY_EARLY_RUN,
    COPY_BOUNDARY
  } copy_kind_t;

  typedef struct {
    int re[MAX_MODES][TAPS];
    int im[MAX_MODES][TAPS];
    int gain;
    int version;
  } coef_set_t;

  typedef struct {
    longint edge0;
    int run;
    int turn;
    int bunch;
    int depth;
    int gain;
    int version;
  } kick_record_t;

  function automatic bit is_core_address(int addr);
    return addr == ADDR_CONTROL || addr == ADDR_PHASE || addr == ADDR_COMMIT
        || addr == ADDR_STATUS || addr == ADDR_INFO;
  endfunction

  function automatic coef_set_t zero_set();
    coef_set_t set;
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++) begin
        set.re[m][k] = 0;
        set.im[m][k] = 0;
      end
    set.gain = 0;
    set.version = 0;
    return set;
  endfunction

  function automatic bit same_set(coef_set_t a, coef_set_t b);
    if (a.gain != b.gain || a.version != b.version)
      return 0;
    for (int m = 0; m < MAX_MODES; m++)
      for (int k = 0; k < TAPS; k++)
        if (a.re[m][k] != b.re[m][k] || a.im[m][k] != b.im[m][k])
          return 0;
    return 1;
  endfunction

  // RANDOM SOURCE

  // A bench-owned generator keeps every run repeatable across simulators and
  // independent of how the simulator seeds its own generator.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low) + 1;
      return low + int'((next() >> 11) % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // SLICE STORE

  class slice_store;
    int ring[RING];

    function void put(longint index, int value);
      ring[int'(index % RING)] = value;
    endfunction

    function int get(longint index);
      return ring[int'(index % RING)];
    endfunction

    function void window(longint last_edge, output window_t x);
      for (int n = 0; n < SLICES; n++)
        x[n] = ring[int'((last_edge - 31 + n) % RING)];
    endfunction
  endclass

  // BUNCH IN FLIGHT

  class bunch_job;
    longint edge0;
    int run;
    int turn;
    int bunch;
    int depth;
    cplx_t amp[MAX_MODES];
    cplx_t coef[MAX_MODES][TAPS];
    int gain;
    int version_low;
    int version_high;
    bit ready;
    int kicks[SLICES];
    longint sums[SLICES];
    bit filtered_saturated;

    function bunch_job copy();
      bunch_job other;
      other = new;
      other.edge0 = edge0;
      other.run = run;
      other.turn = turn;
      other.bunch = bunch;
      other.depth = depth;
      other.amp = amp;
      other.coef = coef;
      other.gain = gain;
      other.version_low = version_low;
      other.version_high = version_high;
      other.ready = ready;
      other.kicks = kicks;
      other.sums = sums;
      other.filtered_saturated = filtered_saturated;
      return other;
    endfunction

    function bit same(bunch_job other);
      if (edge0 != other.edge0 || depth != other.depth || gain != other.gain || ready != other.ready)
        return 0;
      if (version_low != other.version_low || version_high != other.version_high)
        return 0;
      for (int m = 0; m < MAX_MODES; m++) begin
        if (amp[m] != other.amp[m])
          return 0;
        for (int k = 0; k < TAPS; k++)
          if (coef[m][k] != other.coef[m][k])
            return 0;
      end
      if (ready)
        for (int n = 0; n < SLICES; n++)
          if (kicks[n] != other.kicks[n])
            return 0;
      return 1;
    endfunction

    function void note_version(int version);
      if (version < version_low)
        version_low = version;
      if (version > version_high)
        version_high = version;
    endfunction
  endclass

  // CORE MODEL

  // One candidate history of the clk domain. The tracker below keeps several
  // of them while the edge at which a forwarded access lands is still open.
  class core_model;
    int modes;
    int latency;
    int precompute_start;

    bit enable;
    int phase;
    bit locked;
    longint expect_edge;
    bit marker_error;
    bit marker_missing;
    bit running;
    longint run_first;
    int run_number;
    int depth;
    coef_set_t active;
    cplx_t pre_coef[MAX_MODES][TAPS];
    int pre_version_low;
    int pre_version_high;
    cplx_t history[HISTORY][BUNCHES][MAX_MODES];
    bit history_valid[HISTORY][BUNCHES];
    bunch_job jobs[$];

    pend_t pend;
    bit pend_we;
    int pend_addr;
    int pend_data;
    coef_set_t pend_set;
    int read_value;
    longint seen_first;
    longint seen_last;
    longint done_first;
    longint done_last;

    bit kick_valid;
    int kick_data;
    int status;

    int copy_count;
    longint copy_edge;
    copy_kind_t copy_kind;
    kick_record_t kicked[$];
    int run_start_count;
    int run_end_count;
    longint run_end_edge;
    int max_depth_seen;
    int cover_zero[32];
    int cover_negative[32];
    int cover_saturated[32];
    int cover_full[32];
    int cover_amplitude_negative;
    int cover_amplitude_positive;
    int cover_filtered;

    function new(int modes_in);
      modes = modes_in;
      latency = 10 + modes;
      precompute_start = 4 + (modes > 4 ? modes : 4);
      pend = PEND_NONE;
      pend_set = zero_set();
      reset();
    endfunction

    function void reset();
      enable = 0;
      phase = 0;
      locked = 0;
      expect_edge = 0;
      marker_error = 0;
      marker_missing = 0;
      running = 0;
      run_first = 0;
      depth = 0;
      active = zero_set();
      for (int m = 0; m < MAX_MODES; m++)
        for (int k = 0; k < TAPS; k++)
          pre_coef[m][k] = '0;
      pre_version_low = 0;
      pre_version_high = 0;
      for (int t = 0; t < HISTORY; t++)
        for (int b = 0; b < BUNCHES; b++)
          history_valid[t][b] = 0;
      jobs.delete();
      kick_valid = 0;
      kick_data = 0;
      status = 0;
    endfunction

    function core_model clone();
      core_model other;
      other = new(modes);
      other.enable = enable;
      other.phase = phase;
      other.locked = locked;
      other.expect_edge = expect_edge;
      other.marker_error = marker_error;
      other.marker_missing = marker_missing;
      other.running = running;
      other.run_first = run_first;
      other.run_number = run_number;
      other.depth = depth;
      other.active = active;
      other.pre_coef = pre_coef;
      other.pre_version_low = pre_version_low;
      other.pre_version_high = pre_version_high;
      other.history = history;
      other.history_valid = history_valid;
      foreach (jobs[i])
        other.jobs.push_back(jobs[i].copy());
      other.pend = pend;
      other.pend_we = pend_we;
      other.pend_addr = pend_addr;
      other.pend_data = pend_data;
      other.pend_set = pend_set;
      other.read_value = read_value;
      other.seen_first = seen_first;
      other.seen_last = seen_last;
      other.done_first = done_first;
      other.done_last = done_last;
      other.kick_valid = kick_valid;
      other.kick_data = kick_data;
      other.status = status;
      other.copy_count = copy_count;
      other.copy_edge = copy_edge;
      other.copy_kind = copy_kind;
      other.kicked = kicked;
      other.run_start_count = run_start_count;
      other.run_end_count = run_end_count;
      other.run_end_edge = run_end_edge;
      other.max_depth_seen = max_depth_seen;
      other.cover_zero = cover_zero;
      other.cover_negative = cover_negative;
      other.cover_saturated = cover_saturated;
      other.cover_full = cover_full;
      other.cover_amplitude_negative = cover_amplitude_negative;
      other.cover_amplitude_positive = cover_amplitude_positive;
      other.cover_filtered = cover_filtered;
      return other;
    endfunction

    // History contents follow from the run and the slices, so two candidates
    // in the same run need no comparison of them.
    function bit same(core_model other);
      if (enable != other.enable || phase != other.phase || locked != other.locked)
        return 0;
      if (expect_edge != other.expect_edge || marker_error != other.marker_error)
        return 0;
      if (marker_missing != other.marker_missing || running != other.running)
        return 0;
      if (running && run_first != other.run_first)
        return 0;
      if (depth != other.depth || status != other.status || pend != other.pend)
        return 0;
      if (kick_valid != other.kick_valid || kick_data != other.kick_data)
        return 0;
      if (pend == PEND_WAITING && !same_set(pend_set, other.pend_set))
        return 0;
      if (pend == PEND_DONE && !pend_we && read_value != other.read_value)
        return 0;
      if (!same_set(active, other.active))
        return 0;
      if (pre_version_low != other.pre_version_low || pre_version_high != other.pre_version_high)
        return 0;
      for (int m = 0; m < MAX_MODES; m++)
        for (int k = 0; k < TAPS; k++)
          if (pre_coef[m][k] != other.pre_coef[m][k])
            return 0;
      if (jobs.size() != other.jobs.size())
        return 0;
      foreach (jobs[i])
        if (!jobs[i].same(other.jobs[i]))
          return 0;
      return 1;
    endfunction

    function void absorb(core_model other);
      if (other.seen_first < seen_first)
        seen_first = other.seen_first;
      if (other.seen_last > seen_last)
        seen_last = other.seen_last;
      if (other.done_first < done_first)
        done_first = other.done_first;
      if (other.done_last > done_last)
        done_last = other.done_last;
    endfunction

    // FRAMING

    function bit bunch_edge(longint n, output int bunch, output int turn);
      longint offset;
      offset = n - run_first - 31;
      bunch = 0;
      turn = 0;
      if (!running || offset < 0 || offset % SLOT != 0)
        return 0;
      bunch = int'((offset / SLOT) % BUNCHES);
      turn = int'(offset / TURN);
      return 1;
    endfunction

    function bit turn_boundary(longint n, output int turn);
      int bunch;
      return bunch_edge(n - 3 - modes, bunch, turn) && bunch == BUNCHES - 1;
    endfunction

    function bit commit_open(longint n);
      int turn;
      if (!running)
        return 1;
      if (n - run_first <= 34)
        return 1;
      return turn_boundary(n, turn);
    endfunction

    function bunch_job find_job(longint edge0);
      foreach (jobs[i])
        if (jobs[i].edge0 == edge0)
          return jobs[i];
      return null;
    endfunction

    // RUNS

    function void start_run(longint n);
      running = 1;
      run_first = n + phase;
      run_number++;
      run_start_count++;
      depth = 0;
      for (int t = 0; t < HISTORY; t++)
        for (int b = 0; b < BUNCHES; b++)
          history_valid[t][b] = 0;
    endfunction

    function void end_run(longint n);
      bunch_job keep[$];
      running = 0;
      depth = 0;
      run_end_count++;
      run_end_edge = n;
      foreach (jobs[i])
        if (jobs[i].edge0 + latency <= n)
          keep.push_back(jobs[i]);
      jobs = keep;
    endfunction

    // ACCESS

    function void begin_access(bit we, int addr, int data, coef_set_t set);
      pend = PEND_UNSEEN;
      pend_we = we;
      pend_addr = addr;
      pend_data = data;
      pend_set = set;
      read_value = 0;
    endfunction

    function void finish(longint n);
      pend = PEND_DONE;
      done_first = n;
      done_last = n;
    endfunction

    function void apply_access(longint n);
      int value;
      seen_first = n;
      seen_last = n;
      if (!pend_we) begin
        case (pend_addr)
          ADDR_CONTROL: read_value = enable;
          ADDR_PHASE: read_value = phase;
          ADDR_STATUS: read_value = status;
          ADDR_INFO: read_value = modes;
          default: read_value = 0;
        endcase
        finish(n);
        return;
      end
      case (pend_addr)
        ADDR_CONTROL: begin
          if (enable && !pend_data[0] && running)
            end_run(n);
          enable = pend_data[0];
        end
        ADDR_PHASE: begin
          value = pend_data & 'h7FF;
          if (value >= TURN)
            value -= TURN;
          phase = value;
          if (running)
            end_run(n);
        end
        ADDR_STATUS: begin
          if (pend_data[1])
            marker_error = 0;
          if (pend_data[2])
            marker_missing = 0;
        end
        ADDR_COMMIT: begin
          if (pend_data[0]) begin
            pend = PEND_WAITING;
            return;
          end
        end
        default: ;
      endcase
      finish(n);
    endfunction

    function void copy_set(longint n);
      int turn;
      if (!running)
        copy_kind = COPY_IDLE;
      else if (turn_boundary(n, turn))
        copy_kind = COPY_BOUNDARY;
      else
        copy_kind = COPY_EARLY_RUN;
      active = pend_set;
      copy_count++;
      copy_edge = n;
      finish(n);
    endfunction

    // KICK OF ONE BUNCH

    function void compute(bunch_job job);
      taps_t coefficient;
      taps_t history_in;
      modes_t filtered_amp;
      cplx_t sum;
      int source;
      for (int m = 0; m < modes; m++) begin
        for (int k = 0; k < TAPS; k++) begin
          coefficient[k] = job.coef[m][k];
          history_in[k] = '0;
          if (k == 0)
            history_in[k] = job.amp[m];
          else if (k <= job.depth) begin
            source = (job.turn - k) % HISTORY;
            if (!history_valid[source][job.bunch])
              $fatal(1, "model reads history that its run did not write");
            history_in[k] = history[source][job.bunch][m];
          end
        end
        sum = mac_sum(coefficient, history_in, job.depth);
        filtered_amp[m] = narrow(sum);
        if (((sum.re + 512) >>> 10) != filtered_amp[m].re || ((sum.im + 512) >>> 10) != filtered_amp[m].im)
          job.filtered_saturated = 1;
      end
      for (int m = modes; m < MAX_MODES; m++)
        filtered_amp[m] = '0;
      for (int n = 0; n < SLICES; n++) begin
        job.sums[n] = inverse_sum(modes, filtered_amp, n);
        job.kicks[n] = kick(job.sums[n], job.gain);
      end
      job.ready = 1;
      if (job.version_low != job.version_high)
        $fatal(1, "model mixed two coefficient sets in one bunch");
    endfunction

    // Full scale for a sum is 2^24, the largest sum of a single mode.
    function void note_coverage(bunch_job job);
      longint limit;
      limit = longint'(1 << (KICK_WIDTH - 1)) << job.gain;
      if (job.filtered_saturated)
        cover_filtered++;
      for (int m = 0; m < modes; m++) begin
        if (job.amp[m].re == -32768 || job.amp[m].im == -32768)
          cover_amplitude_negative++;
        if (job.amp[m].re >= 32752 || job.amp[m].im >= 32752)
          cover_amplitude_positive++;
      end
      for (int n = 0; n < SLICES; n++) begin
        if (job.sums[n] == 0)
          cover_zero[job.gain]++;
        if (job.sums[n] < 0 && job.sums[n] >= -4)
          cover_negative[job.gain]++;
        if (job.sums[n] >= limit || job.sums[n] < -limit)
          cover_saturated[job.gain]++;
        if (job.sums[n] >= 64'sd16777216 || job.sums[n] <= -64'sd16777216)
          cover_full[job.gain]++;
      end
    endfunction

    // ONE CLK EDGE

    function void step(longint n, bit marker, bit perform, slice_store slices);
      longint offset;
      int q;
      int j;
      int bunch;
      int turn;
      bunch_job job;
      bunch_job keep[$];
      window_t x;

      // OPERAND READS
      if (running && n - run_first >= 31) begin
        offset = n - run_first - 31;
        q = int'(offset % SLOT);
        job = find_job(n - q);
        if (job != null && q >= 4 && q < 4 + modes) begin
          job.coef[q - 4][0].re = active.re[q - 4][0];
          job.coef[q - 4][0].im = active.im[q - 4][0];
          job.note_version(active.version);
          if (q == 4)
            job.gain = active.gain;
          if (q == 3 + modes)
            compute(job);
        end
        if (q >= precompute_start && q < precompute_start + 7 * modes) begin
          j = q - precompute_start;
          pre_coef[j / 7][j % 7 + 1].re = active.re[j / 7][j % 7 + 1];
          pre_coef[j / 7][j % 7 + 1].im = active.im[j / 7][j % 7 + 1];
          if (j == 0) begin
            pre_version_low = active.version;
            pre_version_high = active.version;
          end else begin
            if (active.version < pre_version_low)
              pre_version_low = active.version;
            if (active.version > pre_version_high)
              pre_version_high = active.version;
          end
        end
      end

      // FORWARDED ACCESS
      if (perform)
        apply_access(n);

      // MARKER
      if (locked && !marker && n == expect_edge) begin
        marker_missing = 1;
        expect_edge += TURN;
      end
      if (marker) begin
        if (!locked) begin
          locked = 1;
          expect_edge = n + TURN;
          if (enable && !running)
            start_run(n);
        end else if (n == expect_edge) begin
          expect_edge = n + TURN;
          if (enable && !running)
            start_run(n);
        end else begin
          marker_error = 1;
          expect_edge = n + TURN;
          if (running)
            end_run(n);
          if (enable)
            start_run(n);
        end
      end

      // COMMIT COPY
      if (pend == PEND_WAITING && commit_open(n))
        copy_set(n);

      // BUNCH START
      if (bunch_edge(n, bunch, turn)) begin
        job = new;
        job.edge0 = n;
        job.run = run_number;
        job.turn = turn;
        job.bunch = bunch;
        job.depth = turn < 7 ? turn : 7;
        slices.window(n, x);
        for (int m = 0; m < MAX_MODES; m++) begin
          job.amp[m] = m < modes ? amplitude(m, x) : '0;
          history[turn % HISTORY][bunch][m] = job.amp[m];
          for (int k = 0; k < TAPS; k++)
            job.coef[m][k] = k == 0 ? '0 : pre_coef[m][k];
        end
        history_valid[turn % HISTORY][bunch] = 1;
        job.version_low = job.depth > 0 ? pre_version_low : 1 << 30;
        job.version_high = job.depth > 0 ? pre_version_high : -1;
        jobs.push_back(job);
      end

      // TURN BOUNDARY
      if (turn_boundary(n, turn)) begin
        depth = turn + 1 < 7 ? turn + 1 : 7;
        if (depth > max_depth_seen)
          max_depth_seen = depth;
      end

      // KICK OUTPUT
      kick_valid = 0;
      kick_data = 0;
      foreach (jobs[i]) begin
        if (n == jobs[i].edge0 + latency) begin
          kicked.push_back('{jobs[i].edge0, jobs[i].run, jobs[i].turn, jobs[i].bunch,
                             jobs[i].depth, jobs[i].gain, jobs[i].version_low});
          if (kicked.size() > 96)
            void'(kicked.pop_front());
          note_coverage(jobs[i]);
        end
        if (n >= jobs[i].edge0 + latency && n < jobs[i].edge0 + latency + SLICES) begin
          kick_valid = 1;
          kick_data = jobs[i].kicks[n - jobs[i].edge0 - latency];
        end
        if (n < jobs[i].edge0 + latency + SLICES - 1)
          keep.push_back(jobs[i]);
      end
      jobs = keep;

      status = {25'd0, 3'(depth), locked, marker_missing, marker_error, running};
    endfunction
  endclass

  // CANDIDATE TRACKER

  class core_tracker;
    int modes;
    realtime reg_period;
    core_model candidates[$];
    slice_store slices;
    realtime edge_time[RING];
    int largest_set;

    bit access_open;
    bit access_we;
    int access_addr;
    int access_data;
    coef_set_t access_set;
    realtime access_from;
    bit access_from_known;
    int access_edges;
    int access_first_edge;
    realtime access_limit;
    bit access_withdrawn;
    realtime withdraw_time;
    int withdraw_edges;

    int straddled;
    bit failed;
    string failure;

    function new(int modes_in, realtime reg_period_in);
      core_model first;
      modes = modes_in;
      reg_period = reg_period_in;
      slices = new;
      first = new(modes);
      candidates.push_back(first);
      largest_set = 1;
    endfunction

    function realtime time_of(longint n);
      return edge_time[int'(n % RING)];
    endfunction

    function core_model lead();
      return candidates[0];
    endfunction

    function void fail(string why);
      if (!failed) begin
        failed = 1;
        failure = why;
      end
    endfunction

    // ACCESS EVENTS FROM THE PORT MONITOR

    function void begin_access(bit we, int addr, int data, coef_set_t set);
      access_open = 1;
      access_we = we;
      access_addr = addr;
      access_data = data;
      access_set = set;
      access_from_known = 0;
      access_edges = 0;
      access_withdrawn = 0;
      withdraw_edges = 0;
      foreach (candidates[i])
        candidates[i].begin_access(we, addr, data, set);
    endfunction

    // The request can reach the core at the third clk edge after the port
    // samples it. An access forwarded again after a core reset can land once
    // the core runs, from the second clk edge after rst_n rises.
    function void forward_from(realtime t, int first_edge = 3, int limit_edges = 12);
      if (!access_open || access_from_known)
        return;
      access_from = t;
      access_from_known = 1;
      access_edges = 0;
      access_first_edge = first_edge;
      access_limit = t + limit_edges * reg_period;
    endfunction

    function void withdraw(realtime t);
      if (!access_open)
        return;
      access_withdrawn = 1;
      withdraw_time = t;
      withdraw_edges = 0;
    endfunction

    // A candidate survives an acknowledge only if it made the access early
    // enough for the acknowledge to cross back through two reg_clk flops.
    function void acknowledge(realtime t_ack, int rdata, realtime t_request);
      core_model keep[$];
      realtime wait_time;
      realtime limit;
      string detail;
      if (!access_open)
        return;
      detail = "";
      if (!access_we) begin
        int values[$];
        foreach (candidates[i])
          if (candidates[i].pend == PEND_DONE && !(candidates[i].read_value inside {values}))
            values.push_back(candidates[i].read_value);
        if (values.size() > 1)
          straddled++;
      end
      foreach (candidates[i]) begin
        core_model c = candidates[i];
        detail = {detail, $sformatf(" [pend %0d done %0d..%0d read 0x%0h]", c.pend,
                  c.done_first, c.done_last, c.read_value)};
        if (c.pend != PEND_DONE)
          continue;
        if (time_of(c.done_first) >= t_ack - reg_period)
          continue;
        if (!access_we && c.read_value != rdata)
          continue;
        wait_time = time_of(c.done_last) - time_of(c.seen_first);
        limit = t_request + 12 * reg_period + (wait_time > 0 ? wait_time + reg_period : 0);
        if (t_ack > limit + 0.001)
          continue;
        keep.push_back(c);
      end
      if (keep.size() == 0)
        fail($sformatf("acknowledge at %0.3f ns of access 0x%02h (we %0d data 0x%0h) read 0x%0h fits no allowed landing edge:%s",
             t_ack, access_addr, access_we, access_data, rdata, detail));
      else
        candidates = keep;
      foreach (candidates[i])
        candidates[i].pend = PEND_NONE;
      access_open = 0;
    endfunction

    // An access acknowledged before rst_n is not repeated. Any other is
    // forwarded again once the core leaves reset.
    function void core_reset(bit acknowledged);
      core_model first;
      first = candidates[0];
      first.reset();
      candidates.delete();
      candidates.push_back(first);
      if (access_open && is_core_address(access_addr) && !acknowledged) begin
        first.begin_access(access_we, access_addr, access_data, access_set);
        access_from_known = 0;
        access_edges = 0;
      end else begin
        first.pend = PEND_NONE;
        access_open = 0;
      end
    endfunction

    function void close_access();
      foreach (candidates[i])
        candidates[i].pend = PEND_NONE;
      access_open = 0;
    endfunction

    // ONE CLK EDGE

    function void step(longint n, realtime t, bit marker, bit in_reset, bit seen_valid, int seen_data);
      core_model next[$];
      core_model fresh;
      core_model keep[$];
      bit land;
      bit withdraw_choice;
      bit withdraw_forced;
      bit late;
      bit merged;

      edge_time[int'(n % RING)] = t;
      if (access_open && access_from_known && t > access_from)
        access_edges++;
      if (access_open && access_withdrawn && t > withdraw_time)
        withdraw_edges++;

      if (in_reset) begin
        foreach (candidates[i])
          candidates[i].reset();
        check_outputs(n, seen_valid, seen_data);
        return;
      end

      land = access_open && access_from_known && access_edges >= access_first_edge && t < access_limit
          && (!access_withdrawn || withdraw_edges <= 3);
      late = access_open && access_from_known && t >= access_limit;
      withdraw_choice = access_open && access_withdrawn && withdraw_edges >= 1 && withdraw_edges <= 3;
      withdraw_forced = access_open && access_withdrawn && withdraw_edges > 3;

      foreach (candidates[i]) begin
        core_model c = candidates[i];
        if (withdraw_forced && (c.pend == PEND_UNSEEN || c.pend == PEND_WAITING))
          c.pend = PEND_NONE;
        if (late && c.pend == PEND_UNSEEN)
          continue;
        if (land && c.pend == PEND_UNSEEN) begin
          fresh = c.clone();
          fresh.step(n, marker, 1, slices);
          next.push_back(fresh);
        end
        if (withdraw_choice && (c.pend == PEND_UNSEEN || c.pend == PEND_WAITING)) begin
          fresh = c.clone();
          fresh.pend = PEND_NONE;
          fresh.step(n, marker, 0, slices);
          next.push_back(fresh);
        end
        c.step(n, marker, 0, slices);
        next.push_back(c);
      end
      if (withdraw_forced)
        access_open = 0;

      // Merge candidates that can no longer be told apart.
      foreach (next[i]) begin
        merged = 0;
        foreach (keep[k])
          if (!merged && keep[k].same(next[i])) begin
            keep[k].absorb(next[i]);
            merged = 1;
          end
        if (!merged)
          keep.push_back(next[i]);
      end
      if (keep.size() == 0)
        fail($sformatf("access 0x%02h did not reach the core within 12 reg_clk edges of its request", access_addr));
      else
        candidates = keep;
      if (candidates.size() > largest_set)
        largest_set = candidates.size();

      check_outputs(n, seen_valid, seen_data);
    endfunction

    function void check_outputs(longint n, bit seen_valid, int seen_data);
      core_model keep[$];
      string expected;
      expected = "";
      foreach (candidates[i]) begin
        if (candidates[i].kick_valid == seen_valid && candidates[i].kick_data == seen_data)
          keep.push_back(candidates[i]);
        if (i < 3)
          expected = {expected, $sformatf(" valid %0d data %0d;", candidates[i].kick_valid,
                      candidates[i].kick_data)};
      end
      if (keep.size() == 0)
        fail($sformatf("kick mismatch at clk edge %0d: seen valid %0d data %0d, expected%s",
             n, seen_valid, seen_data, expected));
      else
        candidates = keep;
    endfunction
  endclass

endpackage

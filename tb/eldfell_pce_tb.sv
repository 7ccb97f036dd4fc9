// eldfell_pce testbench
`timescale 1ns/1fs

module eldfell_pce_tb;

  // Sizes
  localparam int MAX_PAIRS = 32768;
  localparam int MAX_SAMPLES = 2 * MAX_PAIRS;
  localparam int MAX_PERIODS = MAX_PAIRS / 8 + 8;
  localparam int MAX_SEGMENTS = 128;
  localparam int MAX_COMMITS = 128;
  localparam int MAX_GATES = 256;
  localparam int MAX_EVENTS = 32;

  // Timing, in ns
  localparam real APB_PERIOD = 10.0;
  localparam real APB_START = 3.217;
  localparam real APB_SKEW = 1.0;
  localparam real CORE_RESET_MIN = 40.0;
  localparam real APB_RESET_MIN = 40.0;
  localparam real MARGIN = 0.010;
  localparam real WATCHDOG_NS = 250000.0;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMIT_INDEX = 12'h00C;
  localparam bit [11:0] ADDR_DELAY_X = 12'h010;
  localparam bit [11:0] ADDR_DELAY_Y = 12'h014;
  localparam bit [11:0] ADDR_PHASE_INC = 12'h018;
  localparam bit [11:0] ADDR_PHASE_WALK = 12'h01C;
  localparam bit [11:0] ADDR_DRIFT_STEP = 12'h020;
  localparam bit [11:0] ADDR_DRIFT_SEED = 12'h024;
  localparam bit [11:0] ADDR_PHASE_SEED = 12'h028;
  localparam bit [11:0] ADDR_TAP0 = 12'h040;
  localparam bit [15:0] ID_PRODUCT = 16'h5043;

  // Expected revision field of ID (+revision=HH), and the STATUS bits that a metal-only
  // revision reads inverted (+status_flip=HHHHHHHH); every STATUS read is taken back to
  // the release's polarity before it is checked
  bit [7:0] revision = 8'h01;
  bit [31:0] status_flip = 32'd0;

  // Input gap kinds
  localparam int GAP_NONE = 0;
  localparam int GAP_ONE = 1;
  localparam int GAP_RANDOM = 2;
  localparam int GAP_LONG = 3;
  localparam int GAP_SINGLE = 4;
  localparam int GAP_MIX = 5;

  // Commit outcomes
  localparam int NOT_ACTED = 0;
  localparam int ACTED = 1;
  localparam int UNDECIDED = 2;

  // Reset release placement
  localparam int RELEASE_AFTER_EDGE = 0;
  localparam int RELEASE_BEFORE_EDGE = 1;

  typedef struct packed {
    bit [8:0] delay_x;
    bit [8:0] delay_y;
    bit [15:0] phase_inc;
    bit [3:0] phase_walk;
    bit [3:0] drift_step;
    bit [15:0] drift_seed;
    bit [15:0] phase_seed;
    bit [4:0][11:0] taps;
  } config_t;

  // DUT ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  logic din_valid = 1'b0;
  logic [63:0] din_data = 64'd0;
  wire dout_valid;
  wire [63:0] dout_data;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  eldfell_pce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .din_valid(din_valid),
    .din_data(din_data),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real core_period = 0.8888;
  int fd_taps = 3;
  int centre = 1;

  // Check bookkeeping
  int check_errors = 0;
  int mismatch_reports = 0;
  string first_error = "";

  function automatic void fail_check(string message);
    check_errors++;
    if (check_errors == 1) first_error = message;
    if (check_errors <= 40) $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void abort(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $finish;
  endfunction

  function automatic string placement_name(int place);
    string name;
    name = "just after";
    if (place == RELEASE_BEFORE_EDGE) name = "just before";
    return name;
  endfunction

  function automatic void phase(string text);
    $display("PHASE %0.1f ns: %s", $realtime, text);
  endfunction

  // Pseudo-random numbers, independent of the simulator's generator
  bit [31:0] rng_state = 32'h2545_f491;

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * real'(rand32() % 10000) / 10000.0;
  endfunction

  // Clocks
  real core_rise = 0.0;
  longint core_edges = 0;
  real apb_rise = 0.0;

  // The period is measured, because the simulator rounds the half period to its precision
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8888;
    half = core_period / 2.0;
    core_clk = 1'b0;
    #(half);
    forever begin
      if (core_edges == 1) core_period = $realtime - core_rise;
      core_rise = $realtime;
      core_edges++;
      core_clk = 1'b1;
      #(half);
      core_clk = 1'b0;
      #(half);
    end
  end

  // apb_clk starts at an offset that is no multiple of the core period
  initial begin
    apb_clk = 1'b0;
    #(APB_START);
    forever begin
      apb_rise = $realtime;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  function automatic real next_core_edge(real t);
    longint k;
    k = longint'($floor((t - core_rise) / core_period + 1.0e-6)) + 1;
    return core_rise + real'(k) * core_period;
  endfunction

  function automatic real core_edge_at_or_before(real t);
    longint k;
    k = longint'($floor((t - core_rise) / core_period + 1.0e-6));
    return core_rise + real'(k) * core_period;
  endfunction

  function automatic real next_apb_edge(real t);
    longint k;
    k = longint'($floor((t - apb_rise) / APB_PERIOD + 1.0e-6)) + 1;
    return apb_rise + real'(k) * APB_PERIOD;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Reference model of the specification
  int sine_table [64];

  function automatic void model_init();
    for (int i = 0; i < 64; i++) sine_table[i] = $rtoi(2047.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5);
  endfunction

  function automatic longint rhe(longint v, int s);
    longint q;
    longint r;
    longint h;
    q = v >>> s;
    r = v - (q <<< s);
    h = longint'(1) <<< (s - 1);
    if (r > h || (r == h && q[0])) return q + 1;
    return q;
  endfunction

  function automatic longint clamp(longint v, longint low, longint high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  function automatic longint sat(longint v, int bits);
    return clamp(v, -(longint'(1) <<< (bits - 1)), (longint'(1) <<< (bits - 1)) - 1);
  endfunction

  function automatic longint symsat18(longint v);
    return clamp(v, -131071, 131071);
  endfunction

  function automatic longint ones4(longint b);
    longint n;
    n = b & 15;
    return (n >= 8) ? n - 15 : n;
  endfunction

  function automatic bit [15:0] lfsr8(bit [15:0] l);
    for (int i = 0; i < 8; i++) l = {l[14:0], l[15] ^ l[13] ^ l[12] ^ l[10]};
    return l;
  endfunction

  function automatic longint sin8(longint j);
    int i;
    longint direct, mirrored;
    i = int'(j & 63);
    direct = longint'(sine_table[i]);
    mirrored = (i == 0) ? 2047 : longint'(sine_table[64 - i]);
    case ((j >> 6) & 3)
      0: return direct;
      1: return mirrored;
      2: return -direct;
      default: return -mirrored;
    endcase
  endfunction

  function automatic bit [95:0] model_coef(longint a, longint b, longint c, longint d, longint phi);
    longint cs;
    longint sn;
    longint entry [8];
    bit [95:0] m;
    cs = sin8(((phi >> 8) + 64) & 255);
    sn = sin8((phi >> 8) & 255);
    entry[0] = a * cs - b * sn;
    entry[1] = a * sn + b * cs;
    entry[2] = c * cs - d * sn;
    entry[3] = c * sn + d * cs;
    entry[4] = -c * cs - d * sn;
    entry[5] = d * cs - c * sn;
    entry[6] = a * cs + b * sn;
    entry[7] = a * sn - b * cs;
    for (int e = 0; e < 8; e++) m[e * 12 +: 12] = 12'(sat(rhe(entry[e], 17), 12));
    return m;
  endfunction

  function automatic longint matrix_entry(bit [95:0] m, int e);
    longint v;
    v = longint'($signed(m[e * 12 +: 12]));
    return v;
  endfunction

  function automatic bit [39:0] model_rotate(bit [95:0] m, bit [31:0] sample);
    longint xi, xq, yi, yq;
    longint j11r, j11i, j12r, j12i, j21r, j21i, j22r, j22i;
    bit [39:0] r;
    xi = longint'($signed(sample[7:0]));
    xq = longint'($signed(sample[15:8]));
    yi = longint'($signed(sample[23:16]));
    yq = longint'($signed(sample[31:24]));
    j11r = matrix_entry(m, 0);
    j11i = matrix_entry(m, 1);
    j12r = matrix_entry(m, 2);
    j12i = matrix_entry(m, 3);
    j21r = matrix_entry(m, 4);
    j21i = matrix_entry(m, 5);
    j22r = matrix_entry(m, 6);
    j22i = matrix_entry(m, 7);
    r[9:0] = 10'(sat(rhe(j11r * xi - j11i * xq + j12r * yi - j12i * yq, 11), 10));
    r[19:10] = 10'(sat(rhe(j11r * xq + j11i * xi + j12r * yq + j12i * yi, 11), 10));
    r[29:20] = 10'(sat(rhe(j21r * xi - j21i * xq + j22r * yi - j22i * yq, 11), 10));
    r[39:30] = 10'(sat(rhe(j21r * xq + j21i * xi + j22r * yq + j22i * yi, 11), 10));
    return r;
  endfunction

  function automatic config_t default_config();
    config_t c;
    c = '0;
    c.drift_seed = 16'hACE1;
    c.phase_seed = 16'h5EED;
    c.taps[centre] = 12'h400;
    return c;
  endfunction

  // Stream of the run, all segments in order
  bit [63:0] in_data [MAX_PAIRS];
  longint in_edge [MAX_PAIRS];
  real in_time [MAX_PAIRS];
  int in_count = 0;

  bit [63:0] out_data [MAX_PAIRS];
  bit [63:0] exp_data [MAX_PAIRS];
  longint out_edge [MAX_PAIRS];
  real out_time [MAX_PAIRS];

  // Segments between core resets
  int seg_count = 0;
  int seg_start [MAX_SEGMENTS];
  int seg_len [MAX_SEGMENTS];
  int seg_out_base [MAX_SEGMENTS];
  int seg_out_n [MAX_SEGMENTS];
  int seg_mismatches [MAX_SEGMENTS];
  bit seg_expected [MAX_SEGMENTS];
  bit seg_end_request [MAX_SEGMENTS];
  bit seg_reset_done [MAX_SEGMENTS];
  int seg_first_edge [MAX_SEGMENTS];
  int seg_end_place [MAX_SEGMENTS];
  string seg_name [MAX_SEGMENTS];

  // Commits, per segment, in order
  int commit_count = 0;
  int commit_seg [MAX_COMMITS];
  int commit_r [MAX_COMMITS];
  config_t commit_cfg [MAX_COMMITS];
  int commit_state [MAX_COMMITS];

  // Gates hold the driver before a pair
  int gate_count = 0;
  int gate_pair [MAX_GATES];
  bit gate_open [MAX_GATES];
  bit gate_passed [MAX_GATES];
  real gate_time [MAX_GATES];
  int gate_burst [MAX_GATES];
  int gate_of_pair [MAX_PAIRS];

  function automatic int segment_outputs(int s);
    if (seg_len[s] < 10) return 0;
    return seg_len[s] - 10;
  endfunction

  function automatic int add_gate(int pair);
    int g;
    if (gate_count >= MAX_GATES) abort("too many gates");
    if (gate_of_pair[pair] >= 0) abort($sformatf("two gates on pair %0d", pair));
    g = gate_count;
    gate_count++;
    gate_pair[g] = pair;
    gate_open[g] = 1'b0;
    gate_passed[g] = 1'b0;
    gate_time[g] = 0.0;
    gate_burst[g] = 0;
    gate_of_pair[pair] = g;
    return g;
  endfunction

  function automatic int add_commit(int s, int r, config_t c, int state);
    int k;
    if (commit_count >= MAX_COMMITS) abort("too many commits");
    k = commit_count;
    commit_count++;
    commit_seg[k] = s;
    commit_r[k] = r;
    commit_cfg[k] = c;
    commit_state[k] = state;
    return k;
  endfunction

  function automatic int define_segment(int start, int length, bit expected, string name);
    int s;
    if (seg_count >= MAX_SEGMENTS) abort("too many segments");
    s = seg_count;
    if (s > 0 && seg_len[s - 1] < 0) abort("segment defined before the previous one closed");
    seg_start[s] = start;
    seg_len[s] = length;
    seg_out_base[s] = (s == 0) ? 0 : seg_out_base[s - 1] + segment_outputs(s - 1);
    seg_out_n[s] = 0;
    seg_mismatches[s] = 0;
    seg_expected[s] = expected;
    seg_end_request[s] = 1'b0;
    seg_reset_done[s] = 1'b0;
    seg_first_edge[s] = -1;
    seg_end_place[s] = RELEASE_AFTER_EDGE;
    seg_name[s] = name;
    seg_count++;
    return s;
  endfunction

  function automatic void append_random(int pairs);
    if (in_count + pairs > MAX_PAIRS) abort("input stream too long");
    for (int i = 0; i < pairs; i++) in_data[in_count + i] = {rand32(), rand32()};
    in_count += pairs;
  endfunction

  // Model output of one segment
  bit [95:0] model_matrix [MAX_PERIODS];
  bit [19:0] model_rot_x [MAX_SAMPLES];
  bit [19:0] model_rot_y [MAX_SAMPLES];
  bit [19:0] model_u_x [MAX_SAMPLES];
  bit [19:0] model_u_y [MAX_SAMPLES];
  bit [63:0] model_out [MAX_PAIRS];
  int model_delay_x [MAX_PAIRS];
  int model_delay_y [MAX_PAIRS];
  bit model_unit_taps [MAX_PAIRS];

  // Saturating Newton steps of b, c and d in the last model run
  int model_saturations = 0;

  function automatic longint u_part(bit [19:0] u, int part);
    return longint'($signed(u[part * 10 +: 10]));
  endfunction

  // The simulator builds a copy of a task at every call site, so the long ones (model, APB transfer, case) each run
  // in one process of their own and are called through a request flag.
  bit model_request = 1'b0;
  bit model_reply = 1'b0;
  int model_request_seg;
  int model_request_pairs;

  initial begin
    forever begin
      wait (model_request);
      model_request = 1'b0;
      model_compute(model_request_seg, model_request_pairs);
      model_reply = 1'b1;
    end
  end

  task automatic model_run(int s, int pairs);
    model_request_seg = s;
    model_request_pairs = pairs;
    model_request = 1'b1;
    wait (model_reply);
    model_reply = 1'b0;
  endtask

  function automatic void model_compute(int s, int pairs);
    int n_commit;
    int list_r [MAX_COMMITS];
    config_t list_cfg [MAX_COMMITS];
    config_t cfg;
    config_t delay_cfg;
    config_t tap_cfg;
    longint qa, qb, qc, qd, na, nb, nc, nd, norm, f, x, y, z, phi, walk;
    bit [15:0] ld, lp;
    int next_commit;
    int periods;
    int base;
    int dptr, tptr;

    // commits that act in this segment
    n_commit = 0;
    for (int k = 0; k < commit_count; k++) begin
      if (commit_seg[k] == s && commit_state[k] == ACTED) begin
        list_r[n_commit] = commit_r[k];
        list_cfg[n_commit] = commit_cfg[k];
        n_commit++;
      end
    end

    // matrix of every period
    model_saturations = 0;
    cfg = default_config();
    qa = 131071;
    qb = 0;
    qc = 0;
    qd = 0;
    phi = 0;
    ld = 16'hACE1;
    lp = 16'h5EED;
    next_commit = 0;
    periods = pairs / 8 + 1;
    model_matrix[0] = {12'd0, 12'd2047, 12'd0, 12'd0, 12'd0, 12'd0, 12'd0, 12'd2047};
    for (int k = 1; k <= periods; k++) begin
      model_matrix[k] = model_coef(qa, qb, qc, qd, phi);
      if (cfg.drift_step == 0) begin
        x = 0;
        y = 0;
        z = 0;
      end else begin
        x = ones4(longint'(ld[3:0])) * (longint'(1) <<< (cfg.drift_step - 1));
        y = ones4(longint'(ld[7:4])) * (longint'(1) <<< (cfg.drift_step - 1));
        z = ones4(longint'(ld[11:8])) * (longint'(1) <<< (cfg.drift_step - 1));
      end
      na = symsat18(qa + rhe(-qb * x - qc * y - qd * z, 17));
      nb = symsat18(qb + rhe(qa * x + qc * z - qd * y, 17));
      nc = symsat18(qc + rhe(qa * y - qb * z + qd * x, 17));
      nd = symsat18(qd + rhe(qa * z + qb * y - qc * x, 17));
      norm = na * na + nb * nb + nc * nc + nd * nd;
      f = 3 * 65536 - rhe(norm, 18);
      walk = (cfg.phase_walk == 0) ? 0 : ones4(longint'(lp[3:0])) * (longint'(1) <<< (cfg.phase_walk - 1));
      phi = (phi + longint'(cfg.phase_inc) + walk) & 65535;
      if (rhe(nb * f, 17) != symsat18(rhe(nb * f, 17)) || rhe(nc * f, 17) != symsat18(rhe(nc * f, 17))
          || rhe(nd * f, 17) != symsat18(rhe(nd * f, 17)))
        model_saturations++;
      qa = symsat18(rhe(na * f, 17));
      qb = symsat18(rhe(nb * f, 17));
      qc = symsat18(rhe(nc * f, 17));
      qd = symsat18(rhe(nd * f, 17));
      if (next_commit < n_commit && list_r[next_commit] == 8 * k) begin
        cfg = list_cfg[next_commit];
        ld = (cfg.drift_seed == 0) ? 16'hACE1 : cfg.drift_seed;
        lp = (cfg.phase_seed == 0) ? 16'h5EED : cfg.phase_seed;
        next_commit++;
      end else begin
        ld = lfsr8(ld);
        lp = lfsr8(lp);
      end
    end

    // rotated samples
    base = seg_start[s];
    for (int p = 0; p < pairs; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit [39:0] r;
        r = model_rotate(model_matrix[p >> 3], in_data[base + p][lane * 32 +: 32]);
        model_rot_x[2 * p + lane] = r[19:0];
        model_rot_y[2 * p + lane] = r[39:20];
      end
    end

    // delay lines, fractional-delay filter and fast-axis offset
    delay_cfg = default_config();
    tap_cfg = default_config();
    dptr = 0;
    tptr = 0;
    for (int p = 0; p + 10 < pairs; p++) begin
      bit [63:0] word;
      while (dptr < n_commit && list_r[dptr] - 4 <= p) begin
        delay_cfg = list_cfg[dptr];
        dptr++;
      end
      while (tptr < n_commit && list_r[tptr] - 7 <= p) begin
        tap_cfg = list_cfg[tptr];
        tptr++;
      end
      model_delay_x[p] = int'(delay_cfg.delay_x);
      model_delay_y[p] = int'(delay_cfg.delay_y);
      model_unit_taps[p] = 1'b1;
      for (int k = 0; k < fd_taps; k++) begin
        if (tap_cfg.taps[k] != ((k == centre) ? 12'h400 : 12'h000)) model_unit_taps[p] = 1'b0;
      end
      for (int axis = 0; axis < 2; axis++) begin
        int d, w;
        bit [19:0] first, second;
        d = (axis == 0) ? int'(delay_cfg.delay_x) : int'(delay_cfg.delay_y);
        w = p - d / 2;
        first = 20'd0;
        second = 20'd0;
        if (w >= 0) begin
          if (d % 2 == 0) begin
            first = (axis == 0) ? model_rot_x[2 * w] : model_rot_y[2 * w];
            second = (axis == 0) ? model_rot_x[2 * w + 1] : model_rot_y[2 * w + 1];
          end else begin
            if (w > 0) first = (axis == 0) ? model_rot_x[2 * w - 1] : model_rot_y[2 * w - 1];
            second = (axis == 0) ? model_rot_x[2 * w] : model_rot_y[2 * w];
          end
        end
        if (axis == 0) begin
          model_u_x[2 * p] = first;
          model_u_x[2 * p + 1] = second;
        end else begin
          model_u_y[2 * p] = first;
          model_u_y[2 * p + 1] = second;
        end
      end
      word = 64'd0;
      for (int half = 0; half < 2; half++) begin
        int i;
        i = 2 * p + half;
        for (int part = 0; part < 2; part++) begin
          longint xv, acc;
          xv = (i - centre >= 0) ? u_part(model_u_x[i - centre], part) : 0;
          word[half * 32 + part * 8 +: 8] = 8'(sat(xv, 8));
          acc = 0;
          for (int k = 0; k < fd_taps; k++) begin
            if (i - k >= 0) acc += longint'($signed(tap_cfg.taps[k])) * u_part(model_u_y[i - k], part);
          end
          word[half * 32 + 16 + part * 8 +: 8] = 8'(sat(rhe(acc, 10), 8));
        end
      end
      model_out[p] = word;
    end
  endfunction

  // First output of a segment that differs from the model, -1 if none
  function automatic int model_first_mismatch(int s, int outputs);
    for (int n = 0; n < outputs; n++) begin
      if (out_data[seg_out_base[s] + n] != model_out[n]) return n;
    end
    return -1;
  endfunction

  // Driver state
  int drv_next = 0;
  int drv_seg = 0;
  int drv_holding = -1;
  longint drv_last_edge = 0;
  int burst_left = 0;
  int gap_left = 0;
  int gap_mode = GAP_NONE;
  int gap_pairs = 0;
  bit rush = 1'b0;
  int gap_run = 0;
  int gap_previous = 0;
  int gap_seen [5];

  // Gap lengths between two pairs of one segment, the last bin holding every longer gap
  localparam int GAP_SWEEP_MAX = 16;
  localparam int LONG_GAP = 100;
  int gap_length_seen [LONG_GAP + 1];

  // Core reset sequence seen by the driver and the monitor
  int rs_phase = 2;
  real rs_assert = 0.0;
  real rs_release = 60.0;
  bit rs_garbage = 1'b0;
  int rs_quiet = 0;
  int rs_serial = 0;
  bit rs_cut = 1'b1;
  bit rs_advance = 1'b0;
  bit mon_switch = 1'b0;
  bit mon_switch_closes = 1'b0;
  int edges_after_release = 0;

  // Reset agents, 0 for core_rst_n and 1 for apb_rst_n
  localparam int CORE_AGENT = 0;
  localparam int APB_AGENT = 1;
  bit agent_request [2] = '{1'b0, 1'b0};
  real agent_assert [2] = '{0.0, 0.0};
  real agent_release [2] = '{0.0, 0.0};

  for (genvar agent = 0; agent < 2; agent++) begin : reset_agent
    initial begin
      forever begin
        wait (agent_request[agent]);
        agent_request[agent] = 1'b0;
        if (agent_assert[agent] < $realtime) begin
          abort($sformatf("%s reset scheduled in the past", agent == CORE_AGENT ? "core" : "APB"));
        end
        wait_until(agent_assert[agent]);
        if (agent == CORE_AGENT) core_rst_n = 1'b0;
        else apb_rst_n = 1'b0;
        wait_until(agent_release[agent]);
        if (agent == CORE_AGENT) core_rst_n = 1'b1;
        else apb_rst_n = 1'b1;
      end
    end
  end

  task automatic wait_reset_idle();
    while (rs_phase != 0) @(posedge core_clk);
  endtask

  function automatic void schedule_core_reset(real t_assert, real length, bit garbage);
    if (rs_phase != 0) abort("core reset scheduled while another one runs");
    rs_assert = t_assert;
    rs_release = t_assert + length;
    rs_garbage = garbage;
    rs_cut = 1'b0;
    rs_phase = 1;
    rs_serial++;
    agent_assert[CORE_AGENT] = t_assert;
    agent_release[CORE_AGENT] = t_assert + length;
    agent_request[CORE_AGENT] = 1'b1;
  endfunction

  function automatic void schedule_apb_reset(real t_assert, real length);
    agent_assert[APB_AGENT] = t_assert;
    agent_release[APB_AGENT] = t_assert + length;
    agent_request[APB_AGENT] = 1'b1;
  endfunction

  // Offset after an edge, inside its cycle, that puts the release just after or just before a core_clk edge
  function automatic real placement_offset(int place, real length);
    real r, x, distance;
    r = length - $floor(length / core_period) * core_period;
    distance = 0.020;
    forever begin
      x = (place == RELEASE_AFTER_EDGE) ? distance - r : core_period - distance - r;
      while (x < 0.0) x += core_period;
      while (x >= core_period) x -= core_period;
      if (x >= 3.0 * MARGIN && x <= core_period - 3.0 * MARGIN) return x;
      distance += 0.005;
    end
  endfunction

  function automatic int next_gap();
    int mode;
    mode = gap_mode;
    gap_pairs++;
    if (mode == GAP_MIX) mode = 1 + ((gap_pairs / 48) % 5);
    if (mode == GAP_MIX) mode = GAP_NONE;
    case (mode)
      GAP_ONE: return 1;
      GAP_RANDOM: return rand_range(0, 6);
      GAP_LONG: begin
        if (gap_mode == GAP_MIX && gap_pairs % 48 == 23) return rand_range(LONG_GAP, 6 * LONG_GAP);
        return (gap_pairs % 12 == 11) ? rand_range(14, 40) : 0;
      end
      GAP_SINGLE: return 1 + (gap_pairs % GAP_SWEEP_MAX);
      default: return 0;
    endcase
  endfunction

  function automatic void cut_segment();
    rs_cut = 1'b1;
    rush = 1'b0;
    burst_left = 0;
    rs_advance = (drv_seg < seg_count);
    if (rs_advance) begin
      seg_reset_done[drv_seg] = 1'b1;
      if (drv_next < seg_start[drv_seg]) drv_next = seg_start[drv_seg];
      if (seg_len[drv_seg] < 0) seg_len[drv_seg] = drv_next - seg_start[drv_seg];
      else if (drv_next != seg_start[drv_seg] + seg_len[drv_seg])
        fail_check($sformatf("bench: segment %0d cut after %0d of %0d pairs", drv_seg, drv_next - seg_start[drv_seg], seg_len[drv_seg]));
    end
  endfunction

  // Driver: presents the pair for the next core_clk edge
  always @(negedge core_clk) drive_cycle();

  function automatic void drive_cycle();
    real upcoming;
    bit hold;
    bit present;
    bit garbage;
    int gate;
    int limit;
    upcoming = core_rise + core_period;
    hold = 1'b0;
    present = 1'b0;
    garbage = 1'b0;

    // no pair sampled at or after the fall of core_rst_n
    if (rs_phase == 1 && upcoming > rs_assert - MARGIN) begin
      if (!rs_cut) cut_segment();
      if (upcoming > rs_assert + MARGIN) rs_phase = 2;
      else hold = 1'b1;
    end
    edges_after_release++;
    if (rs_phase == 2) begin
      if (upcoming > rs_release + MARGIN) begin
        rs_phase = 3;
        rs_quiet = 0;
        edges_after_release = 1;
        mon_switch = 1'b1;
        mon_switch_closes = rs_advance;
      end else begin
        hold = 1'b1;
        garbage = rs_garbage && upcoming < rs_release - MARGIN;
      end
    end
    if (rs_phase == 3) begin
      rs_quiet++;
      if (rs_quiet <= 4) hold = 1'b1;
      else begin
        rs_phase = 0;
        if (rs_advance) drv_seg++;
        rs_advance = 1'b0;
        gap_left = 0;
      end
    end

    // next pair of the segment
    if (!hold && drv_seg < seg_count) begin
      if (drv_next < seg_start[drv_seg]) drv_next = seg_start[drv_seg];
      limit = (seg_len[drv_seg] < 0) ? in_count : seg_start[drv_seg] + seg_len[drv_seg];
      if (limit > in_count) limit = in_count;
      if (drv_next < limit) begin
        gate = gate_of_pair[drv_next];
        if (gate >= 0 && !gate_passed[gate]) begin
          if (gate_open[gate] && (gate_time[gate] <= 0.0 || upcoming > gate_time[gate] - MARGIN)) begin
            if (gate_time[gate] > 0.0 && upcoming > gate_time[gate] + MARGIN)
              fail_check($sformatf("bench: pair %0d presented late for its commit placement", drv_next));
            gate_passed[gate] = 1'b1;
            drv_holding = -1;
            burst_left = gate_burst[gate] + 1;
            rush = 1'b0;
            present = 1'b1;
          end else begin
            drv_holding = gate;
          end
        end else if (burst_left > 0 || rush) begin
          present = 1'b1;
        end else if (gap_left > 0) begin
          gap_left--;
        end else begin
          present = 1'b1;
        end
      end
    end

    // a segment-ending core reset falls just after the last pair
    if (rs_phase == 0 && drv_seg < seg_count && seg_end_request[drv_seg]) begin
      if (seg_len[drv_seg] < 0 || drv_next + (present ? 1 : 0) >= seg_start[drv_seg] + seg_len[drv_seg])
        schedule_core_reset(upcoming + placement_offset(seg_end_place[drv_seg], CORE_RESET_MIN), CORE_RESET_MIN, 1'b1);
    end

    if (present) begin
      if (gap_run == 0) gap_seen[0]++;
      else if (gap_run == 1) gap_seen[1]++;
      else if (gap_run <= 12) gap_seen[2]++;
      else gap_seen[3]++;
      if (gap_run > 0 && gap_previous > 0) gap_seen[4]++;
      if (drv_next != seg_start[drv_seg] && gap_run > 0) gap_length_seen[(gap_run < LONG_GAP) ? gap_run : LONG_GAP]++;
      gap_previous = gap_run;
      gap_run = 0;
      if (drv_next == seg_start[drv_seg]) seg_first_edge[drv_seg] = edges_after_release;
      din_valid = 1'b1;
      din_data = in_data[drv_next];
      in_edge[drv_next] = core_edges + 1;
      in_time[drv_next] = upcoming;
      drv_last_edge = core_edges + 1;
      drv_next++;
      if (burst_left > 0) burst_left--;
      gap_left = (burst_left > 0) ? 0 : next_gap();
    end else begin
      gap_run++;
      din_valid = garbage;
      din_data = {rand32(), rand32()};
    end
  endfunction

  // Monitor: records and checks every output pair
  bit mon_armed = 1'b0;
  int mon_seg = 0;
  bit [63:0] hold_value = 64'd0;

  always @(posedge core_clk) monitor_cycle();

  function automatic void monitor_cycle();
    bit in_window;
    bit settled;
    if (mon_switch) begin
      mon_switch = 1'b0;
      if (mon_switch_closes) begin
        if (seg_out_n[mon_seg] != segment_outputs(mon_seg))
          fail_check($sformatf("segment %0d (%s): %0d output pairs before the core reset, expected %0d",
                               mon_seg, seg_name[mon_seg], seg_out_n[mon_seg], segment_outputs(mon_seg)));
        mon_seg++;
      end
      hold_value = 64'd0;
      mon_armed = 1'b1;
    end
    if (!mon_armed) return;
    in_window = (rs_phase == 1 || rs_phase == 2) && core_rise > rs_assert;
    settled = in_window && core_rise > rs_assert + 4.0 * core_period;
    if (dout_valid) begin
      if (settled) fail_check("dout_valid high during core reset");
      else record_output();
    end else if (settled) begin
      if (dout_data != 64'd0) fail_check($sformatf("dout_data %h not cleared by core reset", dout_data));
    end else if (!in_window && dout_data != hold_value) begin
      fail_check($sformatf("dout_data changed from %h to %h with dout_valid low", hold_value, dout_data));
      hold_value = dout_data;
    end
  endfunction

  function automatic void record_output();
    int s, n, o, g;
    s = mon_seg;
    if (s >= seg_count) begin
      fail_check("output pair with no segment running");
      return;
    end
    n = seg_out_n[s];
    o = seg_out_base[s] + n;
    if (seg_len[s] >= 0 && n >= segment_outputs(s)) begin
      fail_check($sformatf("segment %0d (%s): extra output pair %0d, the model has %0d", s, seg_name[s], n, segment_outputs(s)));
      return;
    end
    if (o >= MAX_PAIRS) abort("output stream too long");
    out_data[o] = dout_data;
    out_edge[o] = core_edges;
    out_time[o] = core_rise;
    g = seg_start[s] + n + 10;
    if (g >= drv_next || g >= in_count)
      fail_check($sformatf("segment %0d: output pair %0d left before input pair %0d arrived", s, n, n + 10));
    else if (in_edge[g] + 2 != core_edges)
      fail_check($sformatf("segment %0d: output pair %0d at edge %0d, input pair %0d at edge %0d (expected 2 edges later)",
                           s, n, core_edges, n + 10, in_edge[g]));
    if (seg_expected[s] && dout_data != exp_data[o]) begin
      seg_mismatches[s]++;
      mismatch_reports++;
      if (mismatch_reports <= 12)
        $display("MISMATCH %s pair %0d: expected %h got %h", seg_name[s], n, exp_data[o], dout_data);
      fail_check($sformatf("%s: output pair %0d differs from the model", seg_name[s], n));
    end
    seg_out_n[s]++;
    hold_value = dout_data;
  endfunction

  // pready stays low while the APB side is in reset
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2 && apb_pready) fail_check("apb_pready high during APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // Outside an access phase the response outputs are 0, once a reset has acted
  bit apb_armed = 1'b0;

  always @(negedge apb_clk) begin
    if (apb_armed && !(apb_psel && apb_penable) && !(!apb_rst_n && apb_reset_edges < 2)
        && (apb_pready || apb_pslverr || apb_prdata != 32'd0))
      fail_check($sformatf("APB outputs pready %0d pslverr %0d prdata %h outside an access phase", apb_pready, apb_pslverr, apb_prdata));
  end

  // APB master
  bit apb_busy = 1'b0;
  real apb_done_time = 0.0;
  real apb_setup_time = 0.0;
  int apb_waits = 0;

  // APB transfers, in one process
  bit apb_request = 1'b0;
  bit apb_reply = 1'b0;
  bit request_write;
  bit request_immediate;
  bit [11:0] request_addr;
  bit [31:0] request_wdata;
  int request_allowed;
  bit [31:0] reply_rdata;
  bit reply_error;

  initial begin
    forever begin
      wait (apb_request);
      apb_request = 1'b0;
      apb_transfer();
      apb_reply = 1'b1;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit immediate,
                            input int allowed_waits, output bit [31:0] rdata, output bit error);
    if (apb_busy) abort("APB master used twice at once");
    apb_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_immediate = immediate;
    request_allowed = allowed_waits;
    apb_request = 1'b1;
    wait (apb_reply);
    apb_reply = 1'b0;
    rdata = reply_rdata;
    error = reply_error;
    apb_busy = 1'b0;
  endtask

  task automatic apb_transfer();
    int waits;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    write = request_write;
    addr = request_addr;
    wdata = request_wdata;
    if (!request_immediate) begin
      @(posedge apb_clk);
      #(APB_SKEW);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    apb_setup_time = $realtime;
    #(APB_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge apb_clk);
    while (!apb_pready) begin
      waits++;
      if (waits > 40) abort($sformatf("APB access to %h never completed (pready low)", addr));
      @(negedge apb_clk);
    end
    reply_rdata = (!write && addr == ADDR_STATUS) ? apb_prdata ^ status_flip : apb_prdata;
    reply_error = apb_pslverr;
    @(posedge apb_clk);
    apb_done_time = $realtime;
    apb_waits = waits;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(rand32());
    apb_paddr = 12'(rand32());
    apb_pwdata = rand32();
    if (waits > request_allowed)
      fail_check($sformatf("APB access to %h took %0d wait states, expected at most %0d", addr, waits, request_allowed));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_error, input string what);
    bit [31:0] unused;
    bit error;
    apb_access(1'b1, addr, data, 1'b0, 0, unused, error);
    if (error != expect_error)
      fail_check($sformatf("%s: write %h to %h gave PSLVERR %0d, expected %0d", what, data, addr, error, expect_error));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error, input string what);
    bit error;
    apb_access(1'b0, addr, 32'd0, 1'b0, 0, data, error);
    if (error != expect_error)
      fail_check($sformatf("%s: read of %h gave PSLVERR %0d, expected %0d", what, addr, error, expect_error));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data, 1'b0, what);
    if (data != expected) fail_check($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // Shadow registers as the bench last wrote them
  config_t shadow;

  function automatic bit [11:0] field_addr(int f);
    case (f)
      0: return ADDR_DELAY_X;
      1: return ADDR_DELAY_Y;
      2: return ADDR_PHASE_INC;
      3: return ADDR_PHASE_WALK;
      4: return ADDR_DRIFT_STEP;
      5: return ADDR_DRIFT_SEED;
      6: return ADDR_PHASE_SEED;
      default: return ADDR_TAP0 + 12'(4 * (f - 7));
    endcase
  endfunction

  function automatic bit [31:0] field_value(config_t c, int f);
    case (f)
      0: return 32'(c.delay_x);
      1: return 32'(c.delay_y);
      2: return 32'(c.phase_inc);
      3: return 32'(c.phase_walk);
      4: return 32'(c.drift_step);
      5: return 32'(c.drift_seed);
      6: return 32'(c.phase_seed);
      default: return 32'(c.taps[f - 7]);
    endcase
  endfunction

  function automatic int field_count();
    return 7 + fd_taps;
  endfunction

  task automatic write_config(config_t c, string what);
    for (int f = 0; f < field_count(); f++) reg_write(field_addr(f), field_value(c, f), 1'b0, what);
    shadow = c;
  endtask

  task automatic check_shadows(config_t c, string what);
    for (int f = 0; f < field_count(); f++) reg_expect(field_addr(f), field_value(c, f), what);
  endtask

  task automatic read_status(output bit [31:0] status, input string what);
    reg_read(ADDR_STATUS, status, 1'b0, what);
    if (status[31:3] != 0) fail_check($sformatf("%s: STATUS %h has unused bits set", what, status));
  endtask

  // Wait for no commit pending and the core out of reset
  task automatic wait_commit_idle(string what);
    bit [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status, what);
      if (!status[0] && !status[2]) break;
      polls++;
      if (polls > 200) abort($sformatf("%s: STATUS stays %h", what, status));
    end
  endtask

  int commit_index_now = 0;

  // Wait for a commit to complete and check where it acted
  task automatic commit_finish(int r, string what);
    bit [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status, what);
      if (!status[0]) break;
      polls++;
      if (polls > 400) abort($sformatf("%s: commit at R=%0d stays pending", what, r));
    end
    reg_expect(ADDR_COMMIT_INDEX, 32'(r), {what, ": COMMIT_INDEX"});
    commit_index_now = r;
    if (status[1]) fail_check($sformatf("%s: STATUS.DEFAULTS still set after the commit", what));
  endtask

  task automatic wait_driver_at(int gate, string what);
    int cycles;
    cycles = 0;
    while (!(drv_holding == gate && core_edges >= drv_last_edge + 2)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200000) abort($sformatf("%s: the stream never reached pair %0d", what, gate_pair[gate]));
    end
  endtask

  task automatic wait_pairs_presented(int pair, string what);
    int cycles;
    cycles = 0;
    while (drv_next < pair) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200000) abort($sformatf("%s: the stream never reached pair %0d", what, pair));
    end
  endtask

  task automatic wait_outputs(int s, int count, string what);
    int cycles;
    cycles = 0;
    while (seg_out_n[s] < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200000) abort($sformatf("%s: %0d of %0d output pairs came out", what, seg_out_n[s], count));
    end
  endtask

  // Shadow writes and a second commit are refused while a commit is pending
  task automatic poke_pending(config_t c, string what);
    config_t other;
    other = c;
    other.delay_x = (c.delay_x == 0) ? 9'd1 : c.delay_x - 1;
    other.delay_y = (c.delay_y == 0) ? 9'd1 : c.delay_y - 1;
    other.phase_inc = ~c.phase_inc;
    other.phase_walk = (c.phase_walk == 0) ? 4'd1 : 4'd0;
    other.drift_step = (c.drift_step == 0) ? 4'd1 : 4'd0;
    other.drift_seed = ~c.drift_seed;
    other.phase_seed = ~c.phase_seed;
    for (int k = 0; k < 5; k++) other.taps[k] = ~c.taps[k];
    for (int f = 0; f < field_count(); f++)
      reg_write(field_addr(f), field_value(other, f), 1'b1, {what, ": shadow write while pending"});
    reg_write(ADDR_CTRL, 32'd1, 1'b1, {what, ": second commit while pending"});
    check_shadows(c, {what, ": shadows after refused writes"});
  endtask

  // Commit during a stop: the stream holds before pair m+1 of the segment
  task automatic commit_stop(int s, int r, config_t c, int gate, bit poke, string what);
    bit [31:0] status_before, status;
    wait_commit_idle(what);
    write_config(c, what);
    wait_driver_at(gate, what);
    read_status(status_before, what);
    reg_write(ADDR_CTRL, 32'd1, 1'b0, {what, ": commit"});
    read_status(status, what);
    if (!status[0]) fail_check($sformatf("%s: STATUS.PENDING not set after the commit write", what));
    if (status[1] != status_before[1]) fail_check($sformatf("%s: DEFAULTS changed while the stream is stopped", what));
    if (poke) poke_pending(c, what);
    wait_core_cycles(8);
    read_status(status, what);
    if (!status[0]) fail_check($sformatf("%s: commit no longer pending while the stream is stopped", what));
    if (status[1] != status_before[1]) fail_check($sformatf("%s: DEFAULTS changed while the stream is stopped", what));
    void'(add_commit(s, r, c, ACTED));
    gate_time[gate] = 0.0;
    gate_burst[gate] = 0;
    gate_open[gate] = 1'b1;
  endtask

  // Commit in traffic: the request rises between the boundaries E(R-9) and E(R-1)
  task automatic commit_traffic_place(int s, int r, int gate, bit align, int j, output real t_req, input string what);
    real e0, start, edge9, earliest;
    int ahead;
    forever begin
      if (drv_next > gate_pair[gate]) abort($sformatf("%s: the stream passed pair %0d before the commit", what, gate_pair[gate]));
      e0 = next_apb_edge($realtime);
      t_req = e0 + 2.0 * APB_PERIOD;
      ahead = gate_pair[gate] - drv_next;
      earliest = next_core_edge($realtime) + real'(ahead) * core_period;
      if (align) begin
        edge9 = core_edge_at_or_before(t_req - 0.05 - real'(j) * core_period);
        start = edge9 - core_period;
        if (start >= earliest + core_period) break;
      end else begin
        start = next_core_edge(t_req);
        if (ahead == 0 || earliest + core_period < t_req - 0.05) break;
      end
      @(posedge apb_clk);
      #(APB_PERIOD / 4.0);
    end
    gate_time[gate] = start;
    gate_burst[gate] = seg_start[s] + r - 1 - gate_pair[gate];
    gate_open[gate] = 1'b1;
    rush = 1'b1;
  endtask

  task automatic commit_traffic(int s, int r, config_t c, int gate, bit align, int j, bit check_timing, string what);
    real t_req, act_edge, previous_edge;
    wait_commit_idle(what);
    write_config(c, what);
    commit_traffic_place(s, r, gate, align, j, t_req, what);
    reg_write(ADDR_CTRL, 32'd1, 1'b0, {what, ": commit"});
    if (apb_done_time < t_req - MARGIN || apb_done_time > t_req + MARGIN)
      fail_check($sformatf("%s: commit write completed at %0.3f, planned %0.3f", what, apb_done_time, t_req));
    void'(add_commit(s, r, c, ACTED));
    if (check_timing) begin
      wait_pairs_presented(seg_start[s] + r, what);
      act_edge = in_time[seg_start[s] + r - 1] + core_period;
      // the synchronizer needs three edges, a late first stage one more
      if (act_edge < t_req + 3.0 * core_period + MARGIN)
        fail_check($sformatf("bench: %s boundary E(R-1) only %0.3f ns after the request", what, act_edge - t_req));
      if (r >= 9) begin
        previous_edge = in_time[seg_start[s] + r - 9] + core_period;
        if (previous_edge > t_req - 0.04)
          fail_check($sformatf("bench: %s boundary E(R-9) %0.3f ns after the request", what, previous_edge - t_req));
      end
    end
  endtask

  // APB checks around a core reset: commit refused during it, an access right after it
  int reset_check_variant = 0;

  // Count the apb_clk edges from a core reset's release up to and including edge t
  function automatic int apb_edges_after(real t_release, real t);
    real first;
    first = next_apb_edge(t_release);
    if (t < first - MARGIN) return 0;
    return int'($floor((t - first) / APB_PERIOD + 0.5)) + 1;
  endfunction

  // CORE_RESET falls at the second, third or fourth apb_clk edge after the release, and a read
  // returns the value from before its setup edge. It must read 1 at edges 1 and 2, 0 from edge 5.
  function automatic int core_reset_expected(int edge_after);
    if (edge_after <= 2) return 1;
    if (edge_after >= 5) return 0;
    return -1;
  endfunction

  function automatic string reset_status_expected(int edge_after);
    case (core_reset_expected(edge_after))
      1: return "6";
      0: return "2";
      default: return "2 or 6";
    endcase
  endfunction

  task automatic core_reset_checks(string what, bit expect_defaults_after);
    bit [31:0] status;
    bit error;
    real t_assert, t_release;
    int edge_after, expected;
    t_assert = rs_assert;
    t_release = rs_release;
    wait_until(t_assert + 0.1);
    wait (!apb_busy);
    reset_check_variant++;
    if (reset_check_variant % 2 == 1) begin
      // commit with its setup phase at the fourth apb_clk edge after the fall
      @(posedge apb_clk);
      @(posedge apb_clk);
      #(APB_SKEW);
      reg_write(ADDR_CTRL, 32'd1, 1'b1, {what, ": CTRL.COMMIT during core reset"});
      if (apb_done_time < t_release) fail_check("bench: commit write during core reset ended before the release");
      if (apb_edges_after(t_release, apb_setup_time) > 2)
        fail_check($sformatf("bench: commit write during core reset sampled at apb_clk edge %0d after the release",
                             apb_edges_after(t_release, apb_setup_time)));
    end

    // read STATUS as soon as the core reset is released
    wait_until(t_release + 0.001);
    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, status, error);
    edge_after = apb_edges_after(t_release, apb_setup_time);
    if (error) fail_check($sformatf("%s: STATUS read after core reset gave PSLVERR", what));
    expected = core_reset_expected(edge_after);
    if (status[31:3] != 0 || status[1:0] != 2'b10 || (expected >= 0 && status[2] != expected[0]))
      fail_check($sformatf("%s: STATUS %h at apb_clk edge %0d after the core reset, expected %s", what, status, edge_after,
                           reset_status_expected(edge_after)));
    $display("NOTE %s: STATUS %h with its setup phase at apb_clk edge %0d after the core reset", what, status, edge_after);

    // read STATUS again at the fifth edge, the first at which CORE_RESET must read 0
    wait_until(next_apb_edge(t_release) + 3.0 * APB_PERIOD + APB_SKEW);
    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, status, error);
    edge_after = apb_edges_after(t_release, apb_setup_time);
    if (error) fail_check($sformatf("%s: STATUS read after core reset gave PSLVERR", what));
    if (status != 32'h2)
      fail_check($sformatf("%s: STATUS %h at apb_clk edge %0d after the core reset, expected 2", what, status, edge_after));
    check_shadows(shadow, {what, ": shadows kept over core reset"});

    // poll until CORE_RESET clears, which must happen by the fifth edge
    begin
      int polls;
      polls = 0;
      forever begin
        read_status(status, what);
        edge_after = apb_edges_after(t_release, apb_setup_time);
        expected = core_reset_expected(edge_after);
        if (expected >= 0 && status[2] != expected[0])
          fail_check($sformatf("%s: STATUS.CORE_RESET %0d at apb_clk edge %0d after the core reset, expected %0d", what,
                               status[2], edge_after, expected));
        if (!status[2]) break;
        polls++;
        if (polls > 20) abort($sformatf("%s: STATUS.CORE_RESET stays set", what));
      end
    end
    if (status[0]) fail_check($sformatf("%s: commit pending after core reset (STATUS %h)", what, status));
    if (expect_defaults_after && !status[1]) fail_check($sformatf("%s: STATUS.DEFAULTS clear after core reset", what));
  endtask

  // APB reset: registers return to defaults, the core keeps running
  task automatic check_register_defaults(bit defaults_flag, string what, bit [31:0] other_index = 32'd0);
    bit [31:0] status, index;
    int polls;
    reg_expect(ADDR_ID, {ID_PRODUCT, revision, 8'(fd_taps)}, what);
    reg_expect(ADDR_CTRL, 32'd0, what);
    polls = 0;
    forever begin
      read_status(status, what);
      if (!status[0]) break;
      polls++;
      if (polls > 20) abort($sformatf("%s: STATUS.PENDING stays set", what));
    end
    if (status != {29'd0, 1'b0, defaults_flag, 1'b0})
      fail_check($sformatf("%s: STATUS %h, expected %h", what, status, {29'd0, 1'b0, defaults_flag, 1'b0}));
    reg_read(ADDR_COMMIT_INDEX, index, 1'b0, what);
    if (index != 32'd0 && index != other_index)
      fail_check($sformatf("%s: COMMIT_INDEX %0d, expected 0%s", what, index, (other_index != 0) ? $sformatf(" or %0d", other_index) : ""));
    check_shadows(default_config(), what);
  endtask

  task automatic apb_reset_pulse(real t_assert, bit schedule, bit try_transfer, string what, output int waits);
    bit [31:0] data;
    bit error;
    wait (!apb_busy);
    apb_busy = 1'b1;
    if (schedule) schedule_apb_reset(t_assert, APB_RESET_MIN);
    wait_until(t_assert + 0.1);

    // a transfer attempted during reset is not accepted
    if (try_transfer) begin
      @(posedge apb_clk);
      #(APB_SKEW);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDR_CTRL;
      apb_pwdata = 32'd1;
      @(posedge apb_clk);
      #(APB_SKEW);
      apb_penable = 1'b1;
      repeat (2) begin
        @(negedge apb_clk);
        if (apb_pready) fail_check($sformatf("%s: transfer accepted during APB reset", what));
      end
      #(APB_SKEW);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_busy = 1'b0;

    // first access: psel low at four apb_clk edges after the release, setup phase at the fifth
    wait_until(t_assert + APB_RESET_MIN + 0.001);
    repeat (4) @(posedge apb_clk);
    #(APB_SKEW);
    apb_access(1'b0, ADDR_ID, 32'd0, 1'b1, 0, data, error);
    waits = apb_waits;
    if (error || data != {ID_PRODUCT, revision, 8'(fd_taps)})
      fail_check($sformatf("%s: first access after APB reset read %h PSLVERR %0d", what, data, error));
    shadow = default_config();
    commit_index_now = 0;
  endtask

  // Case files
  bit [63:0] case_in [MAX_PAIRS];
  bit [63:0] case_out [MAX_PAIRS];
  bit [31:0] case_cmd [MAX_EVENTS * 16];
  int ev_count = 0;
  int ev_type [MAX_EVENTS];
  int ev_arg [MAX_EVENTS];
  int ev_style [MAX_EVENTS];
  config_t ev_cfg [MAX_EVENTS];
  int ev_seg [MAX_EVENTS];
  int ev_gate [MAX_EVENTS];
  bit ev_align [MAX_EVENTS];

  function automatic bit data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if (c == " " || c == "\t") continue;
      return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
    end
    return 1'b0;
  endfunction

  function automatic int count_words(string path);
    int fd, n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    n = 0;
    while ($fgets(line, fd) != 0) begin
      if (data_line(line)) n++;
    end
    $fclose(fd);
    return n;
  endfunction

  function automatic config_t event_config(int e);
    config_t c;
    c.delay_x = 9'(case_cmd[16 * e + 4]);
    c.delay_y = 9'(case_cmd[16 * e + 5]);
    c.phase_inc = 16'(case_cmd[16 * e + 6]);
    c.phase_walk = 4'(case_cmd[16 * e + 7]);
    c.drift_step = 4'(case_cmd[16 * e + 8]);
    c.drift_seed = 16'(case_cmd[16 * e + 9]);
    c.phase_seed = 16'(case_cmd[16 * e + 10]);
    for (int k = 0; k < 5; k++) c.taps[k] = 12'(case_cmd[16 * e + 11 + k]);
    return c;
  endfunction

  // Case options
  localparam int OPT_STOP_EARLY = 1;
  localparam int OPT_POKE = 2;
  localparam int OPT_HOLD_TRAILING = 4;

  int extra_apb_resets [$];
  int case_placement = RELEASE_AFTER_EDGE;

  task automatic end_segment_with_core_reset(int place, string what);
    int s, serial;
    wait_reset_idle();
    s = seg_count - 1;
    if (seg_reset_done[s]) abort("bench: segment already ended");
    serial = rs_serial;
    seg_end_place[s] = place;
    seg_end_request[s] = 1'b1;
    while (rs_serial == serial || !rs_cut) @(posedge core_clk);
    phase($sformatf("%s: core reset of %0.1f ns, release at %0.3f ns, %s a core_clk edge", what, rs_release - rs_assert,
                    rs_release, placement_name(place)));
  endtask

  // Cases, in one process
  bit case_request = 1'b0;
  bit case_reply = 1'b0;
  string case_request_name;
  int case_request_gaps;
  int case_request_options;
  int case_reply_seg;

  initial begin
    forever begin
      wait (case_request);
      case_request = 1'b0;
      run_case_body(case_request_name, case_request_gaps, case_request_options, case_reply_seg);
      case_reply = 1'b1;
    end
  end

  task automatic run_case(string name, int gaps, int options, output int first_seg);
    case_request_name = name;
    case_request_gaps = gaps;
    case_request_options = options;
    case_request = 1'b1;
    wait (case_reply);
    case_reply = 1'b0;
    first_seg = case_reply_seg;
  endtask

  task automatic run_case_body(string name, int gaps, int options, output int first_seg);
    string base;
    int n_in, n_out, n_cmd, n_segments, events, total_out, consumed;
    int case_seg [MAX_EVENTS];
    int seg_lengths [MAX_EVENTS];
    int last_r, start;
    int place;
    int in_base;
    int extra;

    base = {cases_dir, "/", name};
    n_in = count_words({base, ".in.hex"});
    n_out = count_words({base, ".out.hex"});
    n_cmd = count_words({base, ".cmd.hex"});
    if (n_in < 0 || n_out < 0 || n_cmd < 0) abort($sformatf("case %s: missing file under %s", name, cases_dir));
    if (n_in > MAX_PAIRS - in_count || n_cmd > MAX_EVENTS * 16) abort($sformatf("case %s too large", name));
    for (int i = 0; i < MAX_EVENTS * 16; i++) case_cmd[i] = 32'd0;
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".cmd.hex"}, case_cmd);

    // events and segments
    events = 0;
    while (events * 16 < n_cmd && case_cmd[16 * events] != 0) begin
      if (case_cmd[16 * events] > 3) abort($sformatf("case %s: unknown event type %0d", name, case_cmd[16 * events]));
      events++;
    end
    if (events >= MAX_EVENTS) abort($sformatf("case %s: too many events", name));
    for (int e = 0; e <= events && e * 16 < n_cmd; e++) begin
      if (case_cmd[16 * e + 3] != fd_taps)
        abort($sformatf("case %s was made for FD_TAPS %0d, the DUT has %0d", name, case_cmd[16 * e + 3], fd_taps));
    end
    n_segments = 1;
    consumed = 0;
    for (int e = 0; e < events; e++) begin
      case_seg[e] = n_segments - 1;
      if (case_cmd[16 * e] == 2) begin
        seg_lengths[n_segments - 1] = case_cmd[16 * e + 1];
        consumed += case_cmd[16 * e + 1];
        n_segments++;
      end
    end
    seg_lengths[n_segments - 1] = n_in - consumed;
    total_out = 0;
    for (int k = 0; k < n_segments; k++) begin
      if (seg_lengths[k] < 0) abort($sformatf("case %s: resets beyond the input", name));
      total_out += (seg_lengths[k] >= 10) ? seg_lengths[k] - 10 : 0;
    end
    if (total_out != n_out) abort($sformatf("case %s: %0d output pairs in the file, the events give %0d", name, n_out, total_out));

    // a new case starts from a core reset
    if (seg_count > 0 && !seg_reset_done[seg_count - 1]) begin
      wait_outputs(seg_count - 1, segment_outputs(seg_count - 1), "previous segment");
      end_segment_with_core_reset(case_placement, {"before case ", name});
      case_placement = 1 - case_placement;
    end

    // segments, expected outputs and gates
    in_base = in_count;
    first_seg = seg_count;
    start = in_base;
    for (int k = 0; k < n_segments; k++) begin
      int s;
      s = define_segment(start, seg_lengths[k], 1'b1, (n_segments > 1) ? $sformatf("%s.%0d", name, k) : name);
      start += seg_lengths[k];
    end
    total_out = 0;
    for (int k = 0; k < n_segments; k++) begin
      for (int n = 0; n < segment_outputs(first_seg + k); n++) exp_data[seg_out_base[first_seg + k] + n] = case_out[total_out + n];
      total_out += segment_outputs(first_seg + k);
    end
    last_r = -100;
    ev_count = 0;
    for (int e = 0; e < events; e++) begin
      int s, r, m, gp;
      s = first_seg + case_seg[e];
      ev_type[ev_count] = case_cmd[16 * e];
      ev_arg[ev_count] = case_cmd[16 * e + 1];
      ev_style[ev_count] = case_cmd[16 * e + 2];
      ev_cfg[ev_count] = event_config(e);
      ev_seg[ev_count] = s;
      ev_gate[ev_count] = -1;
      ev_align[ev_count] = 1'b0;
      if (ev_type[ev_count] == 1) begin
        r = ev_arg[ev_count];
        if (r < 8 || r % 8 != 0 || r > seg_lengths[case_seg[e]])
          abort($sformatf("case %s: commit at R=%0d cannot act", name, r));
        if (ev_style[ev_count] == 1) begin
          int low;
          low = r - 9;
          if (low < last_r - 1) low = last_r - 1;
          m = ((options & OPT_STOP_EARLY) != 0) ? low : rand_range(low, r - 2);
          ev_gate[ev_count] = add_gate(seg_start[s] + m + 1);
        end else begin
          gp = r - 9;
          ev_align[ev_count] = 1'b1;
          if (gp < last_r || gp < 0) begin
            gp = (r - 8 > last_r) ? r - 8 : last_r;
            ev_align[ev_count] = 1'b0;
          end
          ev_gate[ev_count] = add_gate(seg_start[s] + gp);
        end
        last_r = r;
      end
      if (ev_type[ev_count] == 2) last_r = -100;
      ev_count++;
    end

    // extra APB resets in the first segment, kept apart from the commits
    foreach (extra_apb_resets[i]) begin
      int at;
      at = extra_apb_resets[i];
      for (int e = 0; e <= ev_count; e++) begin
        int position;
        position = (e == ev_count) ? 1 << 30 : (ev_seg[e] > first_seg) ? 1 << 30 : ev_arg[e];
        if (at < position) begin
          for (int k = ev_count; k > e; k--) begin
            ev_type[k] = ev_type[k - 1];
            ev_arg[k] = ev_arg[k - 1];
            ev_style[k] = ev_style[k - 1];
            ev_cfg[k] = ev_cfg[k - 1];
            ev_seg[k] = ev_seg[k - 1];
            ev_gate[k] = ev_gate[k - 1];
            ev_align[k] = ev_align[k - 1];
          end
          ev_type[e] = 3;
          ev_arg[e] = at;
          ev_style[e] = 0;
          ev_seg[e] = first_seg;
          ev_gate[e] = -1;
          ev_align[e] = 1'b0;
          ev_count++;
          break;
        end
      end
    end

    // trailing hold: the stream stops after the last useful pair and 10 more
    extra = -1;
    if ((options & OPT_HOLD_TRAILING) != 0) begin
      int last_useful;
      last_useful = -1;
      for (int p = 0; p < n_in; p++) if (case_in[p] != 64'd0) last_useful = p;
      extra = add_gate(in_base + last_useful + 11);
    end

    for (int p = 0; p < n_in; p++) in_data[in_count + p] = case_in[p];
    gap_mode = gaps;
    gap_pairs = 0;
    in_count += n_in;
    phase($sformatf("case %s: %0d input pairs, %0d segments, %0d events, gaps %0d", name, n_in, n_segments, ev_count, gaps));

    // events in order
    for (int e = 0; e < ev_count; e++) begin
      string what;
      what = $sformatf("%s event %0d", name, e);
      case (ev_type[e])
        1: begin
          bit skip;
          skip = (e + 1 < ev_count && ev_type[e + 1] == 2 && ev_arg[e + 1] < ev_arg[e] + 150);
          if (ev_style[e] == 1) begin
            phase($sformatf("%s: commit at R=%0d during a stop (held before pair %0d)", what, ev_arg[e],
                            gate_pair[ev_gate[e]] - seg_start[ev_seg[e]]));
            commit_stop(ev_seg[e], ev_arg[e], ev_cfg[e], ev_gate[e], (options & OPT_POKE) != 0, what);
          end else begin
            int j;
            j = rand_range(0, 3);
            if (ev_align[e])
              phase($sformatf("%s: commit at R=%0d in traffic, %0d core edges between E(R-9) and the request", what, ev_arg[e], j));
            else
              phase($sformatf("%s: commit at R=%0d in traffic, stream held before pair %0d until the request", what, ev_arg[e],
                              gate_pair[ev_gate[e]] - seg_start[ev_seg[e]]));
            commit_traffic(ev_seg[e], ev_arg[e], ev_cfg[e], ev_gate[e], ev_align[e], j, 1'b1, what);
          end
          if (!skip) commit_finish(ev_arg[e], what);
        end
        2: begin
          place = case_placement;
          case_placement = 1 - case_placement;
          seg_end_place[ev_seg[e]] = place;
          seg_end_request[ev_seg[e]] = 1'b1;
          begin
            int serial;
            serial = rs_serial;
            while (rs_serial == serial || !rs_cut) @(posedge core_clk);
          end
          phase($sformatf("%s: core reset after %0d pairs, %0.1f ns, release %s a core_clk edge", what, ev_arg[e],
                          rs_release - rs_assert, placement_name(place)));
          core_reset_checks(what, 1'b1);
          if (gate_of_pair[seg_start[ev_seg[e] + 1]] < 0) begin
            if (seg_first_edge[ev_seg[e] + 1] != 5)
              fail_check($sformatf("%s: first pair after the core reset at edge %0d, expected the fifth", what, seg_first_edge[ev_seg[e] + 1]));
            else
              $display("NOTE %s: pair 0 presented at the fifth core_clk edge after the release, din_valid low at the first four", what);
          end
        end
        3: begin
          int waits;
          bit [31:0] status;
          wait_commit_idle(what);
          wait_pairs_presented(seg_start[ev_seg[e]] + ev_arg[e], what);
          read_status(status, what);
          phase($sformatf("%s: APB reset after %0d pairs, mid-traffic", what, ev_arg[e]));
          apb_reset_pulse($realtime + rand_real(0.3, 9.7), 1'b1, 1'b1, what, waits);
          $display("NOTE %s: first access after the APB reset completed after %0d wait states", what, waits);
          check_register_defaults(status[1], {what, ": after APB reset"});
        end
        default: ;
      endcase
    end

    if (extra >= 0) begin
      int s, useful;
      s = seg_count - 1;
      useful = gate_pair[extra] - 11 - seg_start[s];
      wait_driver_at(extra, name);
      wait_core_cycles(60);
      phase($sformatf("%s: stream held after the last useful pair %0d and 10 more", name, useful));
      if (seg_out_n[s] != useful + 1)
        fail_check($sformatf("%s: %0d output pairs with the stream held, expected %0d", name, seg_out_n[s], useful + 1));
      gate_open[extra] = 1'b1;
    end

    wait_outputs(seg_count - 1, segment_outputs(seg_count - 1), name);
    wait_core_cycles(4);
    begin
      int bad;
      bad = 0;
      for (int k = first_seg; k < seg_count; k++) bad += seg_mismatches[k];
      phase($sformatf("case %s done: %0d output pairs compared, %0d mismatches", name, n_out, bad));
    end
  endtask

  // Reference cross-check of a case segment
  task automatic cross_check_reference(int s);
    int n;
    model_run(s, seg_len[s]);
    n = 0;
    for (int k = 0; k < segment_outputs(s); k++) if (model_out[k] != exp_data[seg_out_base[s] + k]) n++;
    if (n != 0) $display("NOTE bench reference and case file %s differ on %0d output pairs", seg_name[s], n);
    else $display("NOTE bench reference agrees with case file %s", seg_name[s]);
  endtask

  // Own segments: random input checked against the bench reference
  function automatic int own_segment(int pairs, string name);
    int s;
    s = define_segment(in_count, -1, 1'b0, name);
    append_random(pairs);
    return s;
  endfunction

  function automatic void ensure_pairs(int s, int pairs);
    if (seg_start[s] + pairs > in_count) append_random(seg_start[s] + pairs - in_count);
  endfunction

  function automatic int own_pairs(int s);
    return (seg_len[s] >= 0) ? seg_len[s] : drv_next - seg_start[s];
  endfunction

  task automatic own_check(int s, string what);
    int pairs, outputs, bad;
    pairs = own_pairs(s);
    outputs = seg_out_n[s];
    if (seg_len[s] >= 0 && outputs != segment_outputs(s))
      fail_check($sformatf("%s: %0d output pairs, expected %0d", what, outputs, segment_outputs(s)));
    model_run(s, pairs);
    if (outputs > pairs - 10) outputs = (pairs > 10) ? pairs - 10 : 0;
    bad = model_first_mismatch(s, outputs);
    if (bad >= 0) begin
      $display("MISMATCH %s pair %0d: expected %h got %h", what, bad, model_out[bad], out_data[seg_out_base[s] + bad]);
      fail_check($sformatf("%s: output pair %0d differs from the reference", what, bad));
    end else begin
      $display("NOTE %s: %0d output pairs match the reference", what, outputs);
    end
  endtask

  // Either outcome of a commit is allowed, never a mixture
  task automatic resolve_commit(int k, string what);
    int s, pairs, outputs, if_acted, if_not;
    s = commit_seg[k];
    pairs = own_pairs(s);
    outputs = seg_out_n[s];
    if (pairs < commit_r[k]) begin
      commit_state[k] = NOT_ACTED;
      $display("NOTE %s: the stream stopped after %0d pairs, before the boundary of R=%0d, so the commit could not act", what, pairs, commit_r[k]);
      return;
    end
    commit_state[k] = ACTED;
    model_run(s, pairs);
    if_acted = model_first_mismatch(s, outputs);
    commit_state[k] = NOT_ACTED;
    model_run(s, pairs);
    if_not = model_first_mismatch(s, outputs);
    if (if_acted < 0 && if_not >= 0) begin
      commit_state[k] = ACTED;
      $display("NOTE %s: the commit acted at R=%0d (whole new configuration)", what, commit_r[k]);
    end else if (if_not < 0 && if_acted >= 0) begin
      commit_state[k] = NOT_ACTED;
      $display("NOTE %s: the commit did not act (old configuration kept)", what);
    end else if (if_acted < 0 && if_not < 0) begin
      commit_state[k] = NOT_ACTED;
      $display("NOTE %s: outputs so far do not tell whether the commit acted", what);
    end else begin
      fail_check($sformatf("%s: output matches neither the old nor the new configuration (pair %0d, pair %0d)", what, if_not, if_acted));
      commit_state[k] = NOT_ACTED;
    end
  endtask

  // Next boundary that the stream can still reach with room for a placement
  function automatic int next_boundary(int s, int room);
    int position;
    position = drv_next - seg_start[s] + room;
    return 8 * ((position + 7) / 8 + 1);
  endfunction

  function automatic config_t random_config(int max_delay, bit identity_matrix);
    config_t c;
    c.delay_x = 9'(rand_range(0, max_delay));
    c.delay_y = 9'(rand_range(0, max_delay));
    c.phase_inc = identity_matrix ? 16'd0 : 16'(rand32());
    c.phase_walk = identity_matrix ? 4'd0 : 4'(rand_range(0, 8));
    c.drift_step = identity_matrix ? 4'd0 : 4'(rand_range(0, 8));
    c.drift_seed = (rand_range(0, 7) == 0) ? 16'd0 : 16'(rand32());
    c.phase_seed = (rand_range(0, 7) == 0) ? 16'd0 : 16'(rand32());
    c.taps = '0;
    for (int k = 0; k < fd_taps; k++) c.taps[k] = 12'(rand_range(-300, 300));
    c.taps[centre] = 12'(rand_range(700, 1100));
    return c;
  endfunction

  // A configuration that differs from c in every field that reaches the stream first
  function automatic config_t differing_config(config_t c, int max_delay);
    config_t n;
    n = random_config(max_delay, 1'b0);
    while (n.delay_x == c.delay_x) n.delay_x = 9'(rand_range(0, max_delay));
    while (n.delay_y == c.delay_y) n.delay_y = 9'(rand_range(0, max_delay));
    while (n.taps[centre] == c.taps[centre]) n.taps[centre] = 12'(rand_range(700, 1100));
    return n;
  endfunction

  // Own commit in traffic at the next reachable boundary
  task automatic own_commit_traffic(int s, config_t c, bit finish, output int r, input string what);
    int gate, j;
    r = next_boundary(s, 40);
    if (seg_start[s] + r + 40 > in_count) append_random(seg_start[s] + r + 40 - in_count);
    gate = add_gate(seg_start[s] + r - 9);
    j = rand_range(0, 3);
    phase($sformatf("%s: commit at R=%0d in traffic", what, r));
    commit_traffic(s, r, c, gate, 1'b1, j, 1'b1, what);
    if (finish) commit_finish(r, what);
  endtask

  // Run settings and start
  initial begin
    #(WATCHDOG_NS);
    abort("watchdog: simulation time limit reached");
  end

  initial begin
    bit [31:0] id;
    int seed;
    for (int i = 0; i < MAX_PAIRS; i++) gate_of_pair[i] = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'(seed) ^ 32'h2545_f491;
    if (!$value$plusargs("revision=%h", revision)) revision = 8'h01;
    if (!$value$plusargs("status_flip=%h", status_flip)) status_flip = 32'd0;
    model_init();
    wait (core_edges >= 2);
    $display("BENCH test=%s cases=%s core_clk period %0.4f ns, apb_clk period %0.1f ns", test_name, cases_dir, core_period, APB_PERIOD);

    // power-up: both resets from time zero
    phase("both resets asserted from time zero");
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_until(60.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_until(rs_release + 4.0 * APB_PERIOD);
    apb_armed = 1'b1;
    reg_read(ADDR_ID, id, 1'b0, "ID after power-up");
    if (id[31:16] != ID_PRODUCT || id[15:8] != revision || id[7:0] < 2 || id[7:0] > 5)
      abort($sformatf("ID register reads %h, expected revision %h", id, revision));
    fd_taps = int'(id[7:0]);
    centre = (fd_taps - 1) / 2;
    shadow = default_config();
    phase($sformatf("ID %h: FD_TAPS %0d, centre tap %0d", id, fd_taps, centre));

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "matrix": test_matrix();
      "delays": test_delays();
      "taps": test_taps();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "drift_max": test_drift_max();
      "trailing": test_trailing();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(20);
    phase($sformatf("end of test %s after %0d core cycles", test_name, core_edges));
    if (check_errors != 0) $display("BENCH FAIL %0d checks failed, first: %s", check_errors, first_error);
    else $display("BENCH PASS");
    $finish;
  end

  // Sustained workload: throughput and latency
  task automatic test_workload();
    int s, first, last, count, cycles, lanes_max;
    real window, gsps;
    run_case("workload", GAP_NONE, OPT_STOP_EARLY, s);
    first = seg_out_base[s];
    last = seg_out_base[s] + seg_out_n[s] - 1;
    cycles = int'(out_edge[last] - out_edge[first]) + 1;
    count = seg_out_n[s];
    window = out_time[last] - out_time[first] + core_period;
    gsps = 2.0 * real'(count) / window;
    phase($sformatf("workload: %0d output pairs over %0d core cycles (%0.1f ns)", count, cycles, window));
    if (cycles < 4096) fail_check($sformatf("workload window of %0d cycles is shorter than 4096", cycles));
    if (count != cycles) fail_check($sformatf("workload: %0d output pairs in %0d cycles, expected one a cycle", count, cycles));
    $display("FIGURE gsps_per_pol %0.4f", gsps);
    $display("FIGURE cycles %0d", cycles);
    run_case("identity", GAP_NONE, 0, s);
    measure_latency(s, lanes_max);
    $display("FIGURE latency_cycles %0d", lanes_max);
  endtask

  // Latency of each input sample position on an unbroken stream with zero delay
  task automatic measure_latency(int s, output int worst);
    int shift, found, outputs, seen_min [2], seen_max [2];
    outputs = seg_out_n[s];
    found = -1;
    for (shift = 0; shift < 4 && found < 0; shift++) begin
      bit ok;
      ok = 1'b1;
      for (int i = 2 * 20; i < 2 * outputs; i++) begin
        int k;
        k = i - shift;
        if (out_data[seg_out_base[s] + i / 2][(i % 2) * 32 +: 32] != in_data[seg_start[s] + k / 2][(k % 2) * 32 +: 32]) ok = 1'b0;
      end
      if (ok) found = shift;
    end
    worst = 0;
    if (found < 0) begin
      fail_check("latency: the identity stream is no shifted copy of the input");
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      seen_min[lane] = 1000;
      seen_max[lane] = 0;
    end
    for (int q = 20; 2 * q + 1 + found < 2 * outputs; q++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int position, value;
        position = 2 * q + lane + found;
        value = int'(out_edge[seg_out_base[s] + position / 2] - in_edge[seg_start[s] + q]);
        if (value < seen_min[lane]) seen_min[lane] = value;
        if (value > seen_max[lane]) seen_max[lane] = value;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      $display("NOTE latency of input sample %0d: %0d core cycles (min %0d)", lane, seen_max[lane], seen_min[lane]);
      if (seen_min[lane] != seen_max[lane]) fail_check($sformatf("latency of sample %0d varies on an unbroken stream", lane));
      if (seen_max[lane] > worst) worst = seen_max[lane];
    end
    if (found != centre) fail_check($sformatf("identity stream shifted by %0d samples, expected %0d", found, centre));
    if (worst != ((centre > 0) ? 13 : 12)) fail_check($sformatf("latency %0d cycles, the specification gives %0d", worst, (centre > 0) ? 13 : 12));
    if (worst > 16) fail_check($sformatf("latency %0d cycles exceeds 16", worst));
  endtask

  // Gaps of every kind
  task automatic test_gaps();
    int s;
    string kinds [5];
    kinds = '{"no gap", "gap of one cycle", "gap of 2 to 12 cycles", "gap longer than the pipeline", "burst of one pair"};
    for (int k = 0; k < 5; k++) gap_seen[k] = 0;
    for (int k = 0; k <= LONG_GAP; k++) gap_length_seen[k] = 0;
    run_case("delay_change", GAP_MIX, 0, s);
    run_case("taps_change", GAP_MIX, 0, s);
    for (int k = 0; k < 5; k++) begin
      $display("NOTE gaps: %0d pairs after a %s", gap_seen[k], kinds[k]);
      if (gap_seen[k] < 20) fail_check($sformatf("gaps: only %0d pairs after a %s", gap_seen[k], kinds[k]));
    end

    // every length from one cycle to past the pipeline, and long gaps
    for (int k = 1; k <= GAP_SWEEP_MAX; k++) begin
      $display("NOTE gaps: %0d gaps of %0d cycles", gap_length_seen[k], k);
      if (gap_length_seen[k] < 10) fail_check($sformatf("gaps: only %0d gaps of %0d cycles", gap_length_seen[k], k));
    end
    begin
      int between;
      between = 0;
      for (int k = GAP_SWEEP_MAX + 1; k < LONG_GAP; k++) between += gap_length_seen[k];
      $display("NOTE gaps: %0d gaps of %0d to %0d cycles, %0d of %0d cycles or more", between, GAP_SWEEP_MAX + 1,
               LONG_GAP - 1, gap_length_seen[LONG_GAP], LONG_GAP);
      if (between < 10) fail_check($sformatf("gaps: only %0d gaps of %0d to %0d cycles", between, GAP_SWEEP_MAX + 1, LONG_GAP - 1));
      if (gap_length_seen[LONG_GAP] < 4) fail_check($sformatf("gaps: only %0d gaps of %0d cycles or more", gap_length_seen[LONG_GAP], LONG_GAP));
    end
  endtask

  // Matrix change on the same pair in both lanes
  task automatic test_matrix();
    int s;
    run_case("matrix", GAP_RANDOM, 0, s);
    cross_check_reference(s);
    check_matrix_lanes(s);

    // again with gaps of every length
    run_case("matrix", GAP_MIX, 0, s);
    check_matrix_lanes(s);
    phase($sformatf("matrix lanes: %0d of %0d matrix changes shown on both lanes over both streams",
                    matrix_changes_shown, matrix_changes_total));
  endtask

  int matrix_changes_total = 0;
  int matrix_changes_shown = 0;

  task automatic check_matrix_lanes(int s);
    int outputs, checked, verified, wrong, changes, unshown;
    bit [3:0] evidence [MAX_PERIODS];
    bit [95:0] neighbour;
    model_run(s, seg_len[s]);
    outputs = segment_outputs(s);
    for (int k = 0; k < MAX_PERIODS; k++) evidence[k] = 4'd0;
    wrong = 0;
    checked = 0;
    unshown = 0;
    for (int p = 0; p < outputs; p++) begin
      if (!model_unit_taps[p]) continue;
      for (int half = 0; half < 2; half++) begin
        for (int axis = 0; axis < 2; axis++) begin
          int i, j, pj, d, r, q, lane, k;
          bit [15:0] actual;
          bit [39:0] own_rot, alt_rot;
          bit [15:0] own, alt;
          i = 2 * p + half;
          j = i - centre;
          if (j < 0) continue;
          pj = j / 2;
          d = (axis == 0) ? model_delay_x[pj] : model_delay_y[pj];
          r = j - d;
          if (pj - d / 2 < 0 || r < 0) continue;
          q = r / 2;
          lane = r % 2;
          k = q / 8;
          actual = out_data[seg_out_base[s] + p][half * 32 + axis * 16 +: 16];
          own_rot = model_rotate(model_matrix[k], in_data[seg_start[s] + q][lane * 32 +: 32]);
          own = {8'(sat(longint'($signed(own_rot[axis * 20 + 10 +: 10])), 8)), 8'(sat(longint'($signed(own_rot[axis * 20 +: 10])), 8))};
          if (actual != own) begin
            wrong++;
            continue;
          end
          checked++;
          if (q % 8 == 0 && k >= 1) begin
            neighbour = model_matrix[k - 1];
            alt_rot = model_rotate(neighbour, in_data[seg_start[s] + q][lane * 32 +: 32]);
            alt = {8'(sat(longint'($signed(alt_rot[axis * 20 + 10 +: 10])), 8)), 8'(sat(longint'($signed(alt_rot[axis * 20 +: 10])), 8))};
            if (alt != own) evidence[k][2 * lane + 1] = 1'b1;
          end
          if (q % 8 == 7) begin
            neighbour = model_matrix[k + 1];
            alt_rot = model_rotate(neighbour, in_data[seg_start[s] + q][lane * 32 +: 32]);
            alt = {8'(sat(longint'($signed(alt_rot[axis * 20 + 10 +: 10])), 8)), 8'(sat(longint'($signed(alt_rot[axis * 20 +: 10])), 8))};
            if (alt != own) evidence[k + 1][2 * lane] = 1'b1;
          end
        end
      end
    end
    // every boundary at which the matrix changes must be shown on both lanes
    verified = 0;
    changes = 0;
    for (int k = 1; 8 * k + 1 < seg_len[s] - 10; k++) begin
      if (model_matrix[k] == model_matrix[k - 1]) continue;
      changes++;
      if (evidence[k] == 4'b1111) verified++;
      else if (unshown < 8) begin
        $display("NOTE matrix lanes: change at pair %0d not shown on both lanes (evidence %b)", 8 * k, evidence[k]);
        unshown++;
      end
    end
    matrix_changes_total += changes;
    matrix_changes_shown += verified;
    phase($sformatf("matrix lanes: %0d samples checked against the matrix of their own period, %0d against none", checked, wrong));
    phase($sformatf("matrix lanes: at %0d of %0d matrix changes both lanes provably switch between pair 8k-1 and pair 8k",
                    verified, changes));
    if (wrong != 0) fail_check($sformatf("matrix lanes: %0d output samples match no matrix of their period", wrong));
    if (changes < (seg_len[s] - 20) / 8 - 4) fail_check($sformatf("matrix lanes: only %0d matrix changes in the case", changes));
    if (verified != changes) fail_check($sformatf("matrix lanes: %0d of %0d matrix changes not shown on both lanes", changes - verified, changes));
  endtask

  // Delays
  task automatic test_delays();
    int s;
    run_case("delay_max", GAP_NONE, 0, s);
    cross_check_reference(s);
    run_case("delay_change", GAP_RANDOM, 0, s);
    cross_check_reference(s);
  endtask

  // Taps
  task automatic test_taps();
    int s;
    run_case("taps_change", GAP_NONE, OPT_POKE, s);
    cross_check_reference(s);
    run_case("identity", GAP_RANDOM, 0, s);
    cross_check_reference(s);
  endtask

  // Resets against the commit handshake
  // The windows are counted in clock edges from the APB write that starts a commit. Its access phase ends at A0,
  // c1 and c2 are the request synchronizer's edges, the boundary E(R-1) is placed three edges after c1, a1 and a2
  // are the acknowledge synchronizer's, the request falls at a3, d1 and d2 pass its fall to the core, the
  // acknowledge falls at d3, and k1 and k2 pass that fall back, after which PENDING reads 0.
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_APB = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int WINDOWS = 17;
  localparam real EDGE_CLEARANCE = 0.03;

  real hs_e0, hs_a0, hs_c1, hs_boundary, hs_a1, hs_a3, hs_d1, hs_d3, hs_k1;

  function automatic void handshake_edges(real e0);
    hs_e0 = e0;
    hs_a0 = e0 + 2.0 * APB_PERIOD;
    hs_c1 = next_core_edge(hs_a0);
    hs_boundary = hs_c1 + 3.0 * core_period;
    hs_a1 = next_apb_edge(hs_boundary);
    hs_a3 = hs_a1 + 2.0 * APB_PERIOD;
    hs_d1 = next_core_edge(hs_a3);
    hs_d3 = hs_d1 + 2.0 * core_period;
    hs_k1 = next_apb_edge(hs_d3);
  endfunction

  function automatic string handshake_window(int w, output real low, output real high);
    case (w)
      0: begin low = hs_e0; high = hs_e0 + APB_PERIOD; return "setup phase of the commit write"; end
      1: begin low = hs_e0 + APB_PERIOD; high = hs_a0; return "access phase of the commit write"; end
      2: begin low = hs_a0; high = hs_c1; return "request raised, before its first stage"; end
      3: begin low = hs_c1; high = hs_c1 + core_period; return "request in the first core_clk stage"; end
      4: begin low = hs_c1 + core_period; high = hs_c1 + 2.0 * core_period; return "request in the second core_clk stage"; end
      5: begin low = hs_c1 + 2.0 * core_period; high = hs_boundary; return "request synchronized, boundary at the next edge"; end
      6: begin low = hs_boundary; high = hs_boundary + core_period; return "acknowledge raised at the boundary"; end
      7: begin low = hs_boundary + core_period; high = hs_a1; return "acknowledge high, before its first stage"; end
      8: begin low = hs_a1; high = hs_a1 + APB_PERIOD; return "acknowledge in the first apb_clk stage"; end
      9: begin low = hs_a1 + APB_PERIOD; high = hs_a3; return "acknowledge in the second apb_clk stage"; end
      10: begin low = hs_a3; high = hs_d1; return "request dropped, before its first stage"; end
      11: begin low = hs_d1; high = hs_d1 + core_period; return "dropped request in the first core_clk stage"; end
      12: begin low = hs_d1 + core_period; high = hs_d3; return "dropped request in the second core_clk stage"; end
      13: begin low = hs_d3; high = hs_d3 + core_period; return "acknowledge dropped"; end
      14: begin low = hs_d3 + core_period; high = hs_k1; return "acknowledge low, before its first stage"; end
      15: begin low = hs_k1; high = hs_k1 + APB_PERIOD; return "low acknowledge in the first apb_clk stage"; end
      default: begin low = hs_k1 + APB_PERIOD; high = hs_k1 + 2.0 * APB_PERIOD; return "low acknowledge in the second stage, PENDING 0"; end
    endcase
  endfunction

  // Distance from t to the nearest edge of either clock
  function automatic real edge_distance(real t);
    real core_offset, apb_offset, d;
    core_offset = t - core_edge_at_or_before(t);
    apb_offset = t - (next_apb_edge(t) - APB_PERIOD);
    d = core_offset;
    if (core_period - core_offset < d) d = core_period - core_offset;
    if (apb_offset < d) d = apb_offset;
    if (APB_PERIOD - apb_offset < d) d = APB_PERIOD - apb_offset;
    return d;
  endfunction

  // A point in the window, early, late or random, with the assertion and the release clear of every edge
  function automatic real window_point(real low, real high, int place, real length, bit at_release);
    real step, point, first, last;
    step = (high - low) / 4.0;
    if (step > 0.15) step = 0.15;
    first = low + step;
    last = high - step;
    case (place)
      0: point = first;
      1: point = last;
      default: point = rand_real(first, last);
    endcase
    for (int tries = 0; tries < 200; tries++) begin
      real t_assert;
      t_assert = at_release ? point - length : point;
      if (edge_distance(t_assert) >= EDGE_CLEARANCE && edge_distance(t_assert + length) >= EDGE_CLEARANCE
          && point > low + EDGE_CLEARANCE && point < high - EDGE_CLEARANCE)
        return t_assert;
      point = (place == 1) ? point - 0.007 : point + 0.007;
      if (point >= high - EDGE_CLEARANCE) point = low + 2.0 * EDGE_CLEARANCE;
      if (point <= low + EDGE_CLEARANCE) point = high - 2.0 * EDGE_CLEARANCE;
    end
    return -1.0;
  endfunction

  // The commit write of a trial, which a reset may cut off
  task automatic sweep_commit_write(output bit answered, output bit error);
    wait (!apb_busy);
    apb_busy = 1'b1;
    wait_until(hs_e0 + APB_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_CTRL;
    apb_pwdata = 32'd1;
    @(posedge apb_clk);
    apb_setup_time = $realtime;
    #(APB_SKEW);
    apb_penable = 1'b1;
    answered = 1'b0;
    error = 1'b0;
    @(negedge apb_clk);
    if (apb_pready) begin
      answered = 1'b1;
      error = apb_pslverr;
      @(posedge apb_clk);
      apb_done_time = $realtime;
    end else begin
      // a transfer that an APB reset left unanswered is dropped with the master's own reset
      if (apb_rst_n) fail_check("commit write not answered outside an APB reset");
      repeat (2) begin
        @(negedge apb_clk);
        if (apb_pready) fail_check("commit write answered during an APB reset");
      end
    end
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // STATUS after a core reset, by the apb_clk edge that samples each setup phase
  int status_reads_at [8];
  int status_core_reset_at [8];
  int releases_before_apb_edge = 0;
  int releases_after_apb_edge = 0;

  task automatic sweep_accesses_after_core_reset(real t_release, int variant, string what);
    real edge1;
    int first, e;
    bit low_seen;
    bit [31:0] data;
    bit error;
    edge1 = next_apb_edge(t_release);
    first = 1 + variant % 2;
    wait (!apb_busy);
    while (edge1 + real'(first - 1) * APB_PERIOD < $realtime + APB_SKEW) first += 2;
    if (first == 1) wait_until(t_release + 0.001);
    else wait_until(edge1 + real'(first - 2) * APB_PERIOD + APB_SKEW);

    // back-to-back transfers from the first planned edge
    low_seen = 1'b0;
    for (int n = 0; n < 3; n++) begin
      bit commit;
      commit = (n == 0 && variant >= 2 && first <= 2);
      apb_access(commit, commit ? ADDR_CTRL : ADDR_STATUS, commit ? 32'd1 : 32'd0, 1'b1, 0, data, error);
      e = apb_edges_after(t_release, apb_setup_time);
      if (commit) begin
        if (!error) fail_check($sformatf("%s: CTRL.COMMIT at apb_clk edge %0d after the core reset returned OKAY", what, e));
        continue;
      end
      status_reads_at[(e < 7) ? e : 7]++;
      if (data[2]) status_core_reset_at[(e < 7) ? e : 7]++;
      if (error || data[31:3] != 0 || data[1:0] != 2'b10)
        fail_check($sformatf("%s: STATUS %h PSLVERR %0d at apb_clk edge %0d after the core reset, expected %s", what, data,
                             error, e, reset_status_expected(e)));
      else if (core_reset_expected(e) >= 0 && data[2] != (core_reset_expected(e) == 1))
        fail_check($sformatf("%s: STATUS %h at apb_clk edge %0d after the core reset, expected %s", what, data, e,
                             reset_status_expected(e)));
      else if (low_seen && data[2])
        fail_check($sformatf("%s: STATUS.CORE_RESET set again at apb_clk edge %0d after the core reset", what, e));
      if (!data[2]) low_seen = 1'b1;
    end
  endtask

  // One reset against one window of the handshake, from a random configuration and traffic
  task automatic sweep_trial(int kind, int w, bit at_release, int trial, inout int s, output bit acted);
    config_t first, c;
    int r, gate, k, first_r, next_seg, old_index, setup_edges;
    real e0, low, high, t_assert, t_release;
    string name, what, label, response, placing, outcome;
    bit answered, error;
    bit [31:0] status, index;
    label = (kind == SWEEP_CORE) ? "core reset" : (kind == SWEEP_APB) ? "APB reset" : "both resets";
    what = $sformatf("%s trial %0d", label, trial);

    // the previous reset left the core on the defaults, with nothing pending
    if (kind != SWEEP_APB) begin
      wait_outputs(s, 20, what);
      read_status(status, what);
      if (status != 32'h2) fail_check($sformatf("%s: STATUS %h on the stream after the reset, expected 2", what, status));
      if (seg_first_edge[s] != 5)
        fail_check($sformatf("%s: first pair after the reset at core_clk edge %0d, expected the fifth", what, seg_first_edge[s]));
    end

    // random start state
    first = random_config(60, 1'b0);
    own_commit_traffic(s, first, 1'b1, first_r, {what, " start"});
    old_index = commit_index_now;
    c = differing_config(first, 60);
    wait_commit_idle(what);
    write_config(c, what);
    r = next_boundary(s, rand_range(12, 40));
    ensure_pairs(s, r + 240);
    gate = add_gate(seg_start[s] + r - 8);
    wait_driver_at(gate, what);

    // place the handshake and the reset
    e0 = next_apb_edge($realtime) + 5.0 * APB_PERIOD;
    forever begin
      handshake_edges(e0);
      name = handshake_window(w, low, high);
      t_assert = -1.0;
      if (hs_c1 - hs_a0 >= 0.05 && high - low >= 0.1)
        t_assert = window_point(low, high, trial % 3, CORE_RESET_MIN, at_release);
      if (t_assert > $realtime + 1.0) break;
      e0 += APB_PERIOD;
    end
    t_release = t_assert + CORE_RESET_MIN;
    placing = at_release ? "released" : "asserted";
    phase($sformatf("%s: %s %s in the window %s (R=%0d), assert at %0.3f, release at %0.3f, %0.3f ns before apb_clk edge 1",
                    what, label, placing, name, r, t_assert, t_release, next_apb_edge(t_release) - t_release));
    if (next_apb_edge(t_release) - t_release < 0.2) releases_before_apb_edge++;
    if (next_apb_edge(t_release) - t_release > APB_PERIOD - 0.2) releases_after_apb_edge++;
    wait_reset_idle();
    if (kind != SWEEP_APB) schedule_core_reset(t_assert, CORE_RESET_MIN, 1'b1);
    if (kind != SWEEP_CORE) schedule_apb_reset(t_assert, APB_RESET_MIN);
    gate_time[gate] = hs_boundary - 8.0 * core_period;
    gate_burst[gate] = 7;
    gate_open[gate] = 1'b1;

    // the commit write, and a new segment as soon as a core reset cuts the stream
    next_seg = s;
    fork
      sweep_commit_write(answered, error);
      if (kind != SWEEP_APB) begin
        while (!rs_cut) @(posedge core_clk);
        next_seg = own_segment(300, $sformatf("%s sweep %0d", label, trial + 1));
      end
    join

    // the write's response, by the edge that sampled its setup phase
    setup_edges = int'($floor((hs_e0 + APB_PERIOD - next_apb_edge(t_assert)) / APB_PERIOD + 0.5)) + 1;
    if (kind == SWEEP_CORE) begin
      if (!answered) fail_check($sformatf("%s: commit write not answered", what));
      else if (t_assert > hs_e0 + APB_PERIOD && error) fail_check($sformatf("%s: commit write before the core reset returned PSLVERR", what));
      else if (setup_edges >= 4 && !error)
        fail_check($sformatf("%s: commit write at apb_clk edge %0d of the core reset returned OKAY", what, setup_edges));
    end else begin
      if (w == 0 && answered) fail_check($sformatf("%s: commit write answered with its setup phase in the APB reset", what));
      if (w >= 1 && !answered) fail_check($sformatf("%s: commit write not answered", what));
      if (w >= 2 && error) fail_check($sformatf("%s: commit write before the APB reset returned PSLVERR", what));
    end

    // the core acts at the boundary unless a core reset reaches it first or the write was lost
    if (kind == SWEEP_APB) acted = answered && !error && t_assert > hs_a0;
    else acted = answered && !error && t_assert > hs_boundary - core_period;
    k = add_commit(s, r, c, acted ? ACTED : NOT_ACTED);
    response = "returned OKAY";
    if (!answered) response = "not answered";
    else if (error) response = "returned PSLVERR";
    outcome = acted ? "acts at R" : "never acts";
    $display("NOTE %s: commit write %s, the commit %s", what, response, outcome);

    if (kind == SWEEP_CORE) begin
      // first accesses after the core reset, then the registers that it keeps
      sweep_accesses_after_core_reset(t_release, trial % 4, what);
      reg_read(ADDR_COMMIT_INDEX, index, 1'b0, what);
      if (!acted && index != old_index)
        fail_check($sformatf("%s: COMMIT_INDEX %0d for a commit that never acted, expected %0d", what, index, old_index));
      else if (acted && t_assert > hs_a3 + APB_PERIOD && index != r)
        fail_check($sformatf("%s: COMMIT_INDEX %0d after a completed capture, expected %0d", what, index, r));
      else if (acted && index != r && index != old_index)
        fail_check($sformatf("%s: COMMIT_INDEX %0d, expected %0d or %0d", what, index, old_index, r));
      commit_index_now = index;
      check_shadows(c, {what, ": shadows kept over the core reset"});
    end else begin
      // first access at the fifth apb_clk edge, an attempted write during the reset
      int waits;
      apb_reset_pulse(t_assert, 1'b0, w >= 2 && trial % 2 == 1, what, waits);
      read_status(status, what);
      if (status != ((kind == SWEEP_BOTH) ? 32'h2 : 32'h0))
        fail_check($sformatf("%s: STATUS %h after the reset, expected %0d", what, status, (kind == SWEEP_BOTH) ? 2 : 0));
      check_register_defaults(kind == SWEEP_BOTH, {what, ": after the reset"},
                              (kind == SWEEP_BOTH && acted && t_assert < hs_boundary) ? 32'(r) : 32'd0);
    end

    // the stream before the reset, with the commit acted or not
    if (kind == SWEEP_APB) begin
      wait_outputs(s, r + 40, what);
      own_check(s, {what, " stream"});
    end else begin
      own_check(s, {what, " before the reset"});
      s = next_seg;
    end
  endtask

  task automatic reset_handshake_sweep(int kind);
    int s, trials, acted_count;
    bit acted;
    string label;
    label = (kind == SWEEP_CORE) ? "core reset" : (kind == SWEEP_APB) ? "APB reset" : "both resets";
    end_segment_with_core_reset(RELEASE_BEFORE_EDGE, {label, " sweep"});
    gap_mode = GAP_RANDOM;
    s = own_segment(300, $sformatf("%s sweep 0", label));
    core_reset_checks({label, " sweep"}, 1'b1);
    for (int e = 0; e < 8; e++) begin
      status_reads_at[e] = 0;
      status_core_reset_at[e] = 0;
    end
    releases_before_apb_edge = 0;
    releases_after_apb_edge = 0;

    // every window with the reset asserted in it, and for a core reset also released in it
    trials = 0;
    acted_count = 0;
    for (int pass = 0; pass < ((kind == SWEEP_CORE) ? 2 : 1); pass++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        sweep_trial(kind, w, pass == 1, trials, s, acted);
        trials++;
        if (acted) acted_count++;
      end
    end
    if (kind != SWEEP_APB) begin
      wait_outputs(s, 20, "sweep end");
      own_check(s, {label, " sweep last"});
    end
    phase($sformatf("%s sweep: %0d trials, the commit acted in %0d and never acted in %0d", label, trials, acted_count,
                    trials - acted_count));

    // STATUS read at each apb_clk edge that a core reset's release allows
    if (kind == SWEEP_CORE) begin
      $display("NOTE core reset released within 0.2 ns before an apb_clk edge %0d times, within 0.2 ns after one %0d times",
               releases_before_apb_edge, releases_after_apb_edge);
      if (releases_before_apb_edge == 0 || releases_after_apb_edge == 0)
        fail_check("core reset sweep: no release just before or just after an apb_clk edge");
      for (int e = 1; e <= 6; e++) begin
        $display("NOTE STATUS read with its setup phase at apb_clk edge %0d after a core reset: %0d times, CORE_RESET 1 in %0d",
                 e, status_reads_at[e], status_core_reset_at[e]);
        if (e <= 5 && status_reads_at[e] == 0) fail_check($sformatf("no STATUS read at apb_clk edge %0d after a core reset", e));
      end
    end
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int s, r, first_r;
    bit [31:0] status, index;
    config_t c;
    run_case("resets", GAP_NONE, 0, s);
    for (int k = s; k < seg_count; k++) cross_check_reference(k);

    // a core reset right after a commit acts must not run it again
    for (int t = 0; t < 4; t++) begin
      int gate, commits_before;
      real act_edge, t_assert;
      string what;
      what = $sformatf("reset after commit %0d", t);
      wait_outputs(seg_count - 1, segment_outputs(seg_count - 1), what);
      end_segment_with_core_reset(t % 2, what);
      core_reset_checks(what, 1'b1);
      s = own_segment(400, what);
      commits_before = (t >= 2) ? 1 : 0;
      if (commits_before > 0) begin
        own_commit_traffic(s, random_config(120, 1'b0), 1'b1, first_r, {what, " first commit"});
      end
      c = random_config(120, 1'b0);
      r = next_boundary(s, 40);
      ensure_pairs(s, r + 40);
      gate = add_gate(seg_start[s] + r - 9);
      void'(add_gate(seg_start[s] + r + t));
      phase($sformatf("%s: commit at R=%0d, core reset %0d pairs after it acts", what, r, t));
      commit_traffic(s, r, c, gate, 1'b1, rand_range(0, 3), 1'b0, what);
      wait_pairs_presented(seg_start[s] + r + t, what);
      act_edge = in_time[seg_start[s] + r - 1] + core_period;
      t_assert = act_edge + real'(t) * core_period + 0.3 * core_period;
      if (t_assert < $realtime + 0.05) t_assert = $realtime + 0.05;
      schedule_core_reset(t_assert, CORE_RESET_MIN, 1'b1);
      while (!rs_cut) @(posedge core_clk);
      s = own_segment(300, {what, " after"});
      core_reset_checks(what, 1'b1);
      reg_read(ADDR_COMMIT_INDEX, index, 1'b0, what);
      $display("NOTE %s: COMMIT_INDEX %0d after the reset (commit acted at R=%0d)", what, index, r);
      if (index != r && index != commit_index_now)
        fail_check($sformatf("%s: COMMIT_INDEX %0d, expected %0d or %0d", what, index, r, commit_index_now));
      commit_index_now = index;
      wait_outputs(s, 120, what);
      read_status(status, what);
      if (!status[1]) fail_check($sformatf("%s: the commit ran again after the core reset (DEFAULTS clear)", what));
      if (status[0]) fail_check($sformatf("%s: a commit is pending after the core reset", what));
      own_check(s - 1, {what, " before reset"});
      own_check(s, {what, " on defaults"});
    end

    // long core reset: status and refused commit while it lasts
    begin
      real t_assert;
      wait_outputs(seg_count - 1, 150, "long core reset");
      t_assert = next_core_edge($realtime) + 0.4 * core_period;
      schedule_core_reset(t_assert, 120.0, 1'b1);
      while (!rs_cut) @(posedge core_clk);
      phase("long core reset of 120 ns in mid-traffic");

      // a commit at the first apb_clk edge after the fall is refused or cancelled
      begin
        bit [31:0] unused;
        bit error;
        wait_until(t_assert + 0.05);
        apb_access(1'b1, ADDR_CTRL, 32'd1, 1'b1, 0, unused, error);
        $display("NOTE commit with its setup phase at the first apb_clk edge of the core reset: PSLVERR %0d", error);
      end
      wait_until(t_assert + 3.0 * APB_PERIOD);
      read_status(status, "long core reset");
      if (!status[2]) fail_check($sformatf("STATUS.CORE_RESET clear during core reset (%h)", status));
      reg_write(ADDR_CTRL, 32'd1, 1'b1, "CTRL.COMMIT during long core reset");
      wait_until(t_assert + 120.0 + 0.001);
      s = own_segment(200, "after long reset");
      wait_outputs(s, 150, "after long reset");
      read_status(status, "after long reset");
      if (status != 32'h2) fail_check($sformatf("after long core reset STATUS %h, expected 2", status));
      own_check(s - 1, "before long reset");
      own_check(s, "after long reset");
    end

    // minimum core reset in each window of the commit handshake
    reset_handshake_sweep(SWEEP_CORE);
  endtask

  // APB reset alone
  task automatic test_apb_reset();
    int s, r, waits;
    bit [31:0] status;
    config_t current;
    extra_apb_resets.push_back(120);
    extra_apb_resets.push_back(350);
    extra_apb_resets.push_back(650);
    run_case("taps_change", GAP_NONE, 0, s);
    extra_apb_resets.delete();

    // APB reset while a commit is pending, at each position of the crossing
    wait_outputs(s, segment_outputs(s), "taps_change");
    end_segment_with_core_reset(RELEASE_AFTER_EDGE, "crossing trials");
    core_reset_checks("crossing trials", 1'b1);
    s = own_segment(200, "apb crossing");
    current = random_config(60, 1'b0);
    own_commit_traffic(s, current, 1'b1, r, "apb crossing first commit");
    for (int m = -3; m <= 4; m++) begin
      config_t next;
      int gate, k, nf;
      real e0, t_req, fall, t_assert, target;
      string what;
      what = $sformatf("APB reset crossing position %0d", m);
      nf = (m == 4) ? 2 : 1;
      next = differing_config(current, 60);
      wait_commit_idle(what);
      write_config(next, what);
      r = next_boundary(s, 24);
      if (seg_start[s] + r + 80 > in_count) append_random(seg_start[s] + r + 80 - in_count);
      gate = add_gate(seg_start[s] + r - 8);
      wait_driver_at(gate, what);
      e0 = next_apb_edge($realtime);
      t_req = e0 + 2.0 * APB_PERIOD;
      fall = t_req + real'(nf) * APB_PERIOD;
      t_assert = fall - rand_real(0.5, 8.5);
      target = next_core_edge(fall) + real'((m == 4) ? 0 : m) * core_period;
      gate_time[gate] = target - 8.0 * core_period;
      gate_burst[gate] = 7;
      gate_open[gate] = 1'b1;
      phase($sformatf("%s: request at %0.3f, APB reset at %0.3f, request falls at %0.3f, boundary E(R-1) at %0.3f (R=%0d)",
                      what, t_req, t_assert, fall, target, r));
      reg_write(ADDR_CTRL, 32'd1, 1'b0, {what, ": commit"});
      if (apb_done_time < t_req - MARGIN || apb_done_time > t_req + MARGIN) fail_check("bench: crossing commit write mistimed");
      k = add_commit(s, r, next, UNDECIDED);
      apb_reset_pulse(t_assert, 1'b1, 1'b0, what, waits);
      $display("NOTE %s: first access after the APB reset completed after %0d wait states", what, waits);
      check_register_defaults(1'b0, {what, ": after APB reset"});
      wait_outputs(s, r + 60, what);
      resolve_commit(k, what);
      if (commit_state[k] == ACTED) current = next;
    end
    own_check(s, "apb crossing stream");

    // APB reset after one and after two commits: no phantom commit
    for (int n = 1; n <= 2; n++) begin
      string what;
      what = $sformatf("APB reset after %0d commits", n);
      end_segment_with_core_reset(RELEASE_BEFORE_EDGE, what);
      core_reset_checks(what, 1'b1);
      s = own_segment(200, what);
      for (int c = 0; c < n; c++) own_commit_traffic(s, random_config(60, 1'b0), 1'b1, r, what);
      ensure_pairs(s, r + 200);
      wait_outputs(s, r + 20, what);
      phase($sformatf("%s: mid-traffic", what));
      apb_reset_pulse($realtime + rand_real(0.3, 9.7), 1'b1, 1'b1, what, waits);
      check_register_defaults(1'b0, {what, ": after APB reset"});
      wait_outputs(s, r + 150, what);
      read_status(status, what);
      if (status != 32'd0) fail_check($sformatf("%s: STATUS %h, expected 0", what, status));
      own_check(s, what);
    end

    // minimum APB reset in each window of the commit handshake
    reset_handshake_sweep(SWEEP_APB);
  endtask

  // Both resets together
  task automatic test_both_resets();
    int s, r, gate, k;
    bit [31:0] status;
    real offsets [20];
    int n_offsets;
    n_offsets = 0;
    for (int i = 0; i < 10; i++) begin
      offsets[n_offsets] = 0.3 + real'(i) * core_period;
      n_offsets++;
    end
    for (int i = 0; i < 9; i++) begin
      offsets[n_offsets] = 10.0 + 5.0 * real'(i) + 0.37;
      n_offsets++;
    end

    // mid-traffic, then a case from defaults
    s = own_segment(300, "before both resets");
    own_commit_traffic(s, random_config(100, 1'b0), 1'b1, r, "before both resets");
    ensure_pairs(s, r + 80);
    wait_outputs(s, r + 40, "before both resets");
    phase("both resets together in mid-traffic");
    begin
      int waits;
      real t_assert;
      wait_reset_idle();
      t_assert = next_core_edge($realtime) + 0.5 * core_period;
      schedule_core_reset(t_assert, CORE_RESET_MIN, 1'b1);
      apb_reset_pulse(t_assert, 1'b1, 1'b0, "both resets", waits);
      check_register_defaults(1'b1, "after both resets");
    end
    own_check(s, "before both resets");
    run_case("identity", GAP_NONE, 0, s);

    // in each cycle of a commit crossing
    end_segment_with_core_reset(RELEASE_AFTER_EDGE, "crossing trials");
    core_reset_checks("crossing trials", 1'b1);
    s = own_segment(200, "both crossing 0");
    for (int i = 0; i < n_offsets; i++) begin
      config_t c;
      real t_req, t_assert;
      int waits;
      string what;
      what = $sformatf("both resets %0.2f ns after the commit request", offsets[i]);
      c = random_config(40, 1'b0);
      wait_commit_idle(what);
      write_config(c, what);
      r = next_boundary(s, 20);
      if (seg_start[s] + r + 40 > in_count) append_random(seg_start[s] + r + 40 - in_count);
      gate = add_gate(seg_start[s] + r - 9);
      commit_traffic_place(s, r, gate, 1'b1, rand_range(0, 3), t_req, what);
      t_assert = t_req + offsets[i];
      wait_reset_idle();
      schedule_core_reset(t_assert, CORE_RESET_MIN, 1'b1);
      schedule_apb_reset(t_assert, APB_RESET_MIN);
      phase($sformatf("%s (R=%0d)", what, r));
      reg_write(ADDR_CTRL, 32'd1, 1'b0, {what, ": commit"});
      k = add_commit(s, r, c, UNDECIDED);
      while (!rs_cut) @(posedge core_clk);
      s = own_segment(160, $sformatf("both crossing %0d", i + 1));
      apb_reset_pulse(t_assert, 1'b0, 1'b0, what, waits);
      check_register_defaults(1'b1, {what, ": after both resets"});
      resolve_commit(k, what);
      own_check(s - 1, {what, ": before"});
      wait_outputs(s, 60, what);
      read_status(status, what);
      if (status != 32'h2) fail_check($sformatf("%s: STATUS %h after both resets, expected 2", what, status));
    end
    wait_outputs(s, 100, "both crossing last");
    own_check(s, "both crossing last");

    // both minimum resets in each window of the commit handshake
    reset_handshake_sweep(SWEEP_BOTH);
  endtask

  // Registers
  task automatic test_registers();
    int s, r;
    bit [31:0] data;
    config_t c;
    phase("reset values");
    check_register_defaults(1'b1, "reset value");

    phase("read-back of every shadow register");
    for (int trial = 0; trial < 3; trial++) begin
      c = random_config(509, 1'b0);
      for (int f = 0; f < field_count(); f++) begin
        bit [31:0] value;
        value = field_value(c, f);
        reg_write(field_addr(f), value | (rand32() << ((f == 0 || f == 1) ? 9 : (f == 3 || f == 4) ? 4 : (f >= 7) ? 12 : 16)), 1'b0, "read-back");
      end
      check_shadows(c, "read-back");
    end
    c.delay_x = 9'd509;
    c.delay_y = 9'd509;
    reg_write(ADDR_DELAY_X, 32'd509, 1'b0, "DELAY_X 509");
    reg_write(ADDR_DELAY_Y, 32'h3FD, 1'b0, "DELAY_Y 509 with bit 9 set");
    shadow = c;
    check_shadows(c, "DELAY 509");

    phase("refused writes");
    for (int v = 510; v <= 511; v++) begin
      reg_write(ADDR_DELAY_X, 32'(v), 1'b1, "DELAY_X out of range");
      reg_write(ADDR_DELAY_Y, 32'(v) | 32'h1000, 1'b1, "DELAY_Y out of range");
    end
    for (int v = 9; v <= 15; v++) begin
      reg_write(ADDR_PHASE_WALK, 32'(v), 1'b1, "PHASE_WALK out of range");
      reg_write(ADDR_DRIFT_STEP, 32'(v), 1'b1, "DRIFT_STEP out of range");
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "write to ID");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    reg_write(ADDR_COMMIT_INDEX, 32'h1234_5678, 1'b1, "write to COMMIT_INDEX");
    for (int f = 0; f < field_count(); f++) begin
      for (int offset = 1; offset < 4; offset++) begin
        reg_write(field_addr(f) + 12'(offset), 32'hFFFF_FFFF, 1'b1, "unaligned write");
        reg_read(field_addr(f) + 12'(offset), data, 1'b1, "unaligned read");
        if (data != 0) fail_check($sformatf("unaligned read of %h returned %h", field_addr(f) + 12'(offset), data));
      end
    end
    for (int i = 0; i < 16; i++) begin
      bit [11:0] addr;
      case (i)
        0: addr = 12'h02C;
        1: addr = 12'h030;
        2: addr = 12'h034;
        3: addr = 12'h038;
        4: addr = 12'h03C;
        5: addr = 12'h054;
        6: addr = 12'h080;
        7: addr = 12'h0FC;
        8: addr = 12'h100;
        9: addr = 12'hFFC;
        default: addr = ADDR_DELAY_X | (12'd1 << (i - 4));
      endcase
      reg_write(addr, 32'h0000_0001, 1'b1, $sformatf("unmapped write %h", addr));
      reg_read(addr, data, 1'b1, $sformatf("unmapped read %h", addr));
      if (data != 0) fail_check($sformatf("unmapped read of %h returned %h", addr, data));
    end
    for (int k = fd_taps; k < 5; k++) begin
      reg_write(ADDR_TAP0 + 12'(4 * k), 32'h0000_0400, 1'b1, "unmapped tap write");
      reg_read(ADDR_TAP0 + 12'(4 * k), data, 1'b1, "unmapped tap read");
    end
    reg_expect(ADDR_CTRL, 32'd0, "CTRL reads 0");
    reg_write(ADDR_CTRL, 32'd0, 1'b0, "CTRL write of 0");
    check_shadows(c, "shadows after refused writes");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after refused writes");
    reg_expect(ADDR_COMMIT_INDEX, 32'd0, "COMMIT_INDEX before any commit");

    // commit during a stop, refused writes while pending, traffic resumed
    s = own_segment(200, "registers");
    begin
      int gate;
      r = 48;
      gate = add_gate(seg_start[s] + r - 4);
      append_random(700);
      c.phase_walk = 4'd8;
      c.drift_step = 4'd8;
      phase("commit of DELAY 509 on both axes during a stop");
      commit_stop(s, r, c, gate, 1'b1, "registers commit during a stop");
      commit_finish(r, "registers commit during a stop");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after the commit");
    end
    own_commit_traffic(s, random_config(509, 1'b0), 1'b1, r, "registers commit in traffic");
    ensure_pairs(s, r + 320);
    wait_outputs(s, r + 300, "registers");
    own_check(s, "registers stream");
  endtask

  // Largest drift step from reset, zero seeds and the corners of the Newton step
  task automatic test_drift_max();
    int s;
    run_case("drift_max", GAP_NONE, 0, s);
    cross_check_reference(s);
    run_case("seed_zero", GAP_RANDOM, 0, s);
    cross_check_reference(s);

    // Newton products and norms at a rounding point
    run_case("drift_rounding", GAP_LONG, 0, s);
    for (int k = s; k < seg_count; k++) cross_check_reference(k);

    // component c driven to +1
    run_case("drift_saturation", GAP_NONE, 0, s);
    cross_check_reference(s);
    if (model_saturations == 0)
      fail_check("drift_saturation: no Newton step of b, c or d reaches the saturation");
    else
      $display("NOTE drift_saturation: %0d periods with a saturating Newton step of b, c or d", model_saturations);
  endtask

  // Trailing pairs after a burst
  task automatic test_trailing();
    int s, last_useful, trailing, d, n;
    run_case("trailing", GAP_NONE, OPT_HOLD_TRAILING, s);
    cross_check_reference(s);
    n = seg_len[s];
    last_useful = -1;
    for (int p = 0; p < n; p++) if (in_data[seg_start[s] + p] != 64'd0) last_useful = p;
    d = 0;
    for (int k = 0; k < commit_count; k++) begin
      if (commit_seg[k] == s) begin
        d = int'((commit_cfg[k].delay_x > commit_cfg[k].delay_y) ? commit_cfg[k].delay_x : commit_cfg[k].delay_y);
      end
    end
    trailing = n - 1 - last_useful;
    phase($sformatf("trailing: last useful pair %0d, %0d trailing pairs, largest delay %0d", last_useful, trailing, d));
    if (trailing != 10 + (d + fd_taps) / 2)
      fail_check($sformatf("trailing case ends with %0d pairs, the rule gives %0d", trailing, 10 + (d + fd_taps) / 2));
    if (seg_out_n[s] != n - 10) fail_check("trailing: not every output pair came out");

    // the last output pair carries the last useful pair's response
    begin
      bit [63:0] saved, with_pair, without_pair;
      model_run(s, n);
      with_pair = model_out[n - 11];
      saved = in_data[seg_start[s] + last_useful];
      in_data[seg_start[s] + last_useful] = ~saved;
      model_run(s, n);
      without_pair = model_out[n - 11];
      in_data[seg_start[s] + last_useful] = saved;
      if (with_pair == without_pair) fail_check("trailing: the last output pair does not depend on the last useful pair");
      else $display("NOTE trailing: output pair %0d (%h) depends on input pair %0d", n - 11, out_data[seg_out_base[s] + n - 11], last_useful);
    end
  endtask

endmodule

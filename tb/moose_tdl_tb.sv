// =============================================================================
// moose_tdl_tb.sv : self-checking testbench of the Moose-TDL top
// =============================================================================

`timescale 1ns / 1ps

module moose_tdl_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // TAPS follows the default of tdl_path. The sign-off bench runs at that
  // default; scripts/taps_bench.py sets it, with the paths, to 2 and 3.
  parameter  int  TAPS           = 1;
  localparam int  LATENCY        = 14;
  localparam int  MAX_DELAY      = 2039;
  localparam int  HISTORY        = 2048;
  localparam int  RING           = 64;
  localparam int  MAX_ERRORS     = 8;
  localparam real PCLK_HALF_NS   = 10.0;
  localparam real PCLK_PHASE_NS  = 3.333;
  localparam real WATCHDOG_NS    = 3000000.0;

  // Crossing windows. A synchronized status lags the core by at least
  // SYNC_MIN_NS (two pclk stages) and at most SYNC_WINDOW_NS. A commit is seen
  // by ticks SEEN_NS after its write, and BUSY may stay high for SETTLE_NS
  // after an apply or a core reset.
  localparam real SYNC_WINDOW_NS = 250.0;
  localparam real SYNC_MIN_NS    = 40.0;
  localparam real SEEN_NS        = 100.0;
  localparam real UNSEEN_NS      = 17.0;
  localparam real SETTLE_NS      = 300.0;
  localparam real APB_RESYNC_NS  = 80.0;
  localparam int  PREADY_EDGES   = 5;
  localparam int  WATCH_SPAN     = 12;

  // A COMMIT write accepted this soon after rst_n falls saw a CORE_READY that
  // was already stale, and the core withdraws it. A write accepted later
  // found the core re-armed, which takes longer than this after any reset.
  localparam real WITHDRAW_NS    = 80.0;

  localparam logic [31:0] ID_VALUE = 32'h4D54444C;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h008;
  localparam logic [11:0] ADDR_TICK_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_PARITY     = 12'h010;
  localparam logic [11:0] ADDR_SCALE      = 12'h014;
  localparam logic [11:0] ADDR_PATH       = 12'h100;

  localparam int REG_NONE       = 0;
  localparam int REG_ID         = 1;
  localparam int REG_STATUS     = 2;
  localparam int REG_COMMIT     = 3;
  localparam int REG_TICK_COUNT = 4;
  localparam int REG_PARITY     = 5;
  localparam int REG_SCALE      = 6;
  localparam int REG_DELAY      = 7;
  localparam int REG_GAIN       = 8;
  localparam int REG_CONTROL    = 9;

  localparam int SYNC_TICKS  = 0;
  localparam int SYNC_PARITY = 1;
  localparam int SYNC_READY  = 2;
  localparam int SYNC_LATE   = 3;

  typedef struct packed {
    logic [10:0]        delay;
    logic [7:0]         fraction;
    logic signed [15:0] gain_i;
    logic signed [15:0] gain_q;
    logic [3:0]         ramp;
    logic               enable;
    logic               inject;
  } profile_t;

  // ---------------------------------------------------------------------------
  // Ports and design under test
  // ---------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b1;
  logic        in_valid  = 1'b0;
  logic [95:0] in_data   = '0;
  logic        out_valid;
  logic [95:0] out_data;
  logic        tick      = 1'b0;
  logic [11:0] paddr     = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

  moose_tdl dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tick      (tick),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  real   period_ns    = 8.51;
  string test_name    = "random";
  int    seed         = 1;
  int    error_count  = 0;
  bit    verbose      = 1'b0;
  bit    before_reset = 1'b1;
  bit    finished     = 1'b0;
  bit    chained      = 1'b0;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    longint span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random32()) % span);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------

  profile_t    pending_profile [4];
  logic [11:0] pending_scale;
  bit          pending_written [4][3];
  bit          scale_written;
  profile_t    active_profile [4];
  logic [11:0] active_scale;

  logic [95:0] sample_history [HISTORY];
  bit          inject_history [4][HISTORY];
  int          vector_count;

  int          last_window_i [4][4];
  int          last_window_q [4][4];
  bit          enable_previous [4];
  int          gain_now_i [4];
  int          gain_now_q [4];
  int          ramp_start_i [4];
  int          ramp_start_q [4];
  int          ramp_delta_i [4];
  int          ramp_delta_q [4];
  int          ramp_step [4];
  bit          apply_waiting;

  int          tick_count;
  int          parity_flags;
  int          parity_loose;
  longint      parity_error_cycle [16];
  int          apply_count;
  int          apply_number;
  int          apply_vector;
  bit          late_flag;

  bit          commit_pending;
  realtime     commit_time;
  int          commit_target;
  bit          commit_clear;
  bit          commit_known;
  int          busy_mode;
  realtime     busy_settle_end;

  longint      cycle;
  int          edges_since_release;
  int          release_edges = 5;
  realtime     release_edge_time = -1.0e6;
  realtime     clk_rise_time = 0.0;
  bit          core_active;
  int          check_mask;
  int          presetn_edges;
  realtime     presetn_rise_time;
  realtime     core_reset_time = -1.0e6;
  realtime     last_commit_time;
  realtime     transfer_end_time;
  bit          pready_check_on;

  bit          expected_valid [LATENCY + 1];
  logic [95:0] expected_data  [LATENCY + 1];
  int          expected_index [LATENCY + 1];
  bit          watch_armed   = 1'b0;
  int          watch_vector  = -1;
  int          watch_matched = 0;

  realtime     sync_time  [4][RING];
  int          sync_value [4][RING];
  int          sync_head  [4];

  // ---------------------------------------------------------------------------
  // Synchronized status history
  // ---------------------------------------------------------------------------

  function automatic void sync_record(int which, int value);
    if (sync_value[which][sync_head[which]] == value) return;
    sync_head[which] = (sync_head[which] + 1) % RING;
    sync_time[which][sync_head[which]]  = $realtime;
    sync_value[which][sync_head[which]] = value;
  endfunction

  // True when the core held value (under care) at some time in [from, upto].
  function automatic bit sync_seen(int which, int value, int care, realtime from, realtime upto);
    for (int n = 0; n < RING; n++) begin
      int index = (sync_head[which] - n + RING) % RING;
      if (sync_time[which][index] <= upto && ((sync_value[which][index] ^ value) & care) == 0)
        return 1'b1;
      if (sync_time[which][index] <= from)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit late_seen(logic value, realtime from, realtime upto);
    return !$isunknown(value) && sync_seen(SYNC_LATE, int'(value), 1, from, upto);
  endfunction

  function automatic logic [1:0] busy_options();
    if (busy_mode == 1)
      return 2'b10;
    if (busy_mode == 2 && $realtime < busy_settle_end)
      return 2'b11;
    return 2'b01;
  endfunction

  function automatic bit allowed(logic [1:0] options, logic value);
    if (value === 1'b1) return options[1];
    if (value === 1'b0) return options[0];
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic of the function
  // ---------------------------------------------------------------------------

  function automatic int saturate(longint value, int low, int high);
    if (value < low)  return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  function automatic int lane_i(logic [95:0] data, int lane);
    return int'($signed(data[24 * lane +: 12]));
  endfunction

  function automatic int lane_q(logic [95:0] data, int lane);
    return int'($signed(data[24 * lane + 12 +: 12]));
  endfunction

  function automatic int coefficient(int fraction, int tap);
    int c0;
    int c2;
    case (TAPS)
      1: return (tap == 0) ? 256 : 0;
      2: return (tap == 0) ? 256 - fraction : (tap == 1) ? fraction : 0;
      default: begin
        c0 = ((256 - fraction) * (512 - fraction)) >> 9;
        c2 = -((fraction * (256 - fraction)) >> 9);
        if (tap == 0) return c0;
        if (tap == 2) return c2;
        return 256 - c0 - c2;
      end
    endcase
  endfunction

  function automatic int ramp_gain(int start, int delta, int step, int ramp, int target);
    longint product;
    if (step > (1 << ramp))
      return target;
    product = longint'(delta) * longint'(step);
    return start + int'(product >>> ramp);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model: one path for one valid vector
  // ---------------------------------------------------------------------------

  task automatic model_path(input int path, input int m, output int result_i [4], output int result_q [4]);
    profile_t profile = active_profile[path];
    int       rows_back = int'(profile.delay) >> 2;
    int       rotation  = int'(profile.delay) & 3;
    int       bank_i [4];
    int       bank_q [4];
    bit       bank_error [4];
    int       window_i [4];
    int       window_q [4];
    int       gain_i;
    int       gain_q;
    int       source;
    int       slot;
    int       tap_index;
    longint   sum_i;
    longint   sum_q;
    longint   product_i;
    longint   product_q;
    int       fir_i;
    int       fir_q;

    // bank reads with lane shift and fill
    for (int bank = 0; bank < 4; bank++) begin
      source = (bank <= 3 - rotation) ? m - rows_back : m - rows_back - 1;
      bank_i[bank]     = 0;
      bank_q[bank]     = 0;
      bank_error[bank] = 1'b0;
      if (source >= 0) begin
        slot = source % HISTORY;
        if (inject_history[path][slot]) begin
          bank_error[bank] = 1'b1;
        end else begin
          bank_i[bank] = lane_i(sample_history[slot], bank);
          bank_q[bank] = lane_q(sample_history[slot], bank);
        end
      end
    end

    // crossbar
    for (int lane = 0; lane < 4; lane++) begin
      window_i[lane] = bank_i[(lane - rotation + 4) % 4];
      window_q[lane] = bank_q[(lane - rotation + 4) % 4];
    end

    for (int lane = 0; lane < 4; lane++) begin
      result_i[lane] = 0;
      result_q[lane] = 0;
    end

    if (!profile.enable) begin
      enable_previous[path] = 1'b0;
      return;
    end

    // parity flags
    for (int bank = 0; bank < 4; bank++)
      if (bank_error[bank]) begin
        parity_flags = parity_flags | (1 << (4 * path + bank));
        parity_error_cycle[4 * path + bank] = cycle;
      end

    // gain ramp
    if (apply_waiting) begin
      ramp_start_i[path] = gain_now_i[path];
      ramp_start_q[path] = gain_now_q[path];
      ramp_delta_i[path] = int'(profile.gain_i) - gain_now_i[path];
      ramp_delta_q[path] = int'(profile.gain_q) - gain_now_q[path];
      ramp_step[path]    = 1;
    end else if (ramp_step[path] < 65536) begin
      ramp_step[path]++;
    end
    gain_i = ramp_gain(ramp_start_i[path], ramp_delta_i[path], ramp_step[path], profile.ramp, profile.gain_i);
    gain_q = ramp_gain(ramp_start_q[path], ramp_delta_q[path], ramp_step[path], profile.ramp, profile.gain_q);

    // FIR and complex gain per lane
    for (int lane = 0; lane < 4; lane++) begin
      sum_i = 0;
      sum_q = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_index = lane - tap;
        if (tap_index >= 0) begin
          sum_i += longint'(coefficient(profile.fraction, tap)) * window_i[tap_index];
          sum_q += longint'(coefficient(profile.fraction, tap)) * window_q[tap_index];
        end else begin
          sum_i += longint'(coefficient(profile.fraction, tap)) * last_window_i[path][4 + tap_index];
          sum_q += longint'(coefficient(profile.fraction, tap)) * last_window_q[path][4 + tap_index];
        end
      end
      fir_i = int'((sum_i + 128) >>> 8);
      fir_q = int'((sum_q + 128) >>> 8);
      product_i = longint'(fir_i) * gain_i - longint'(fir_q) * gain_q;
      product_q = longint'(fir_i) * gain_q + longint'(fir_q) * gain_i;
      if (enable_previous[path]) begin
        result_i[lane] = saturate((product_i + 8192) >>> 14, -32768, 32767);
        result_q[lane] = saturate((product_q + 8192) >>> 14, -32768, 32767);
      end
    end

    // history of the gated stages
    for (int lane = 0; lane < 4; lane++) begin
      last_window_i[path][lane] = window_i[lane];
      last_window_q[path][lane] = window_q[lane];
    end
    gain_now_i[path]      = gain_i;
    gain_now_q[path]      = gain_q;
    enable_previous[path] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model: whole block
  // ---------------------------------------------------------------------------

  task automatic model_vector(input logic [95:0] data);
    int          slot = vector_count % HISTORY;
    int          path_i [4];
    int          path_q [4];
    longint      sum_i [4];
    longint      sum_q [4];
    logic [95:0] word;

    sample_history[slot] = data;
    for (int path = 0; path < 4; path++)
      inject_history[path][slot] = active_profile[path].inject;

    for (int lane = 0; lane < 4; lane++) begin
      sum_i[lane] = 0;
      sum_q[lane] = 0;
    end
    for (int path = 0; path < 4; path++) begin
      model_path(path, vector_count, path_i, path_q);
      for (int lane = 0; lane < 4; lane++) begin
        sum_i[lane] += path_i[lane];
        sum_q[lane] += path_q[lane];
      end
    end
    apply_waiting = 1'b0;
    sync_record(SYNC_PARITY, parity_flags);

    // combiner and scale
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      word[24 * lane +: 12]      = 12'(saturate((sum_i[lane] * longint'(active_scale) + 128) >>> 8, -2048, 2047));
      word[24 * lane + 12 +: 12] = 12'(saturate((sum_q[lane] * longint'(active_scale) + 128) >>> 8, -2048, 2047));
    end
    expected_valid[0] = 1'b1;
    expected_data[0]  = word;
    expected_index[0] = vector_count;
    vector_count++;
  endtask

  task automatic model_apply();
    for (int path = 0; path < 4; path++)
      active_profile[path] = pending_profile[path];
    active_scale  = pending_scale;
    apply_waiting = 1'b1;

    // An error read in the last few cycles may still reach the sticky flags
    // after this clear, so those flags are left unchecked until the next clean clear.
    if (commit_clear) begin
      parity_loose = 0;
      for (int flag = 0; flag < 16; flag++)
        if (cycle - parity_error_cycle[flag] <= 12)
          parity_loose = parity_loose | (1 << flag);
      parity_flags = 0;
      sync_record(SYNC_PARITY, parity_flags);
    end

    apply_number = tick_count;
    apply_vector = vector_count;
    late_flag    = tick_count != commit_target;
    sync_record(SYNC_LATE, late_flag);
    if (watch_armed) begin
      watch_armed   = 1'b0;
      watch_vector  = vector_count;
      watch_matched = 0;
    end

    commit_pending  = 1'b0;
    busy_mode       = 2;
    busy_settle_end = $realtime + SETTLE_NS;
    apply_count++;
    if (verbose)
      $display("apply %0d at cycle %0d from vector %0d", apply_count, cycle, vector_count);
  endtask

  task automatic model_tick();
    realtime since_commit = $realtime - commit_time;
    tick_count = (tick_count + 1) & 16'hFFFF;
    sync_record(SYNC_TICKS, tick_count);
    if (commit_pending) begin
      if (since_commit > UNSEEN_NS && since_commit < SEEN_NS)
        fail("bench: tick inside the window where a commit may or may not be seen");
      if (since_commit >= SEEN_NS && ((tick_count - commit_target) & 16'hFFFF) < 32768)
        model_apply();
    end
  endtask

  task automatic model_core_reset();
    vector_count  = 0;
    apply_waiting = 1'b0;
    active_scale  = 12'h100;
    for (int path = 0; path < 4; path++) begin
      active_profile[path] = '{delay: 11'd0, fraction: 8'd0, gain_i: 16'sh4000, gain_q: 16'sh0000,
                               ramp: 4'd0, enable: 1'b0, inject: 1'b0};
      enable_previous[path] = 1'b0;
      gain_now_i[path]      = 16'sh4000;
      gain_now_q[path]      = 0;
      ramp_start_i[path]    = 16'sh4000;
      ramp_start_q[path]    = 0;
      ramp_delta_i[path]    = 0;
      ramp_delta_q[path]    = 0;
      ramp_step[path]       = 65536;
      for (int lane = 0; lane < 4; lane++) begin
        last_window_i[path][lane] = 0;
        last_window_q[path][lane] = 0;
      end
    end
    for (int flag = 0; flag < 16; flag++)
      parity_error_cycle[flag] = -1000;
    tick_count   = 0;
    parity_flags = 0;
    parity_loose = 0;
    late_flag    = 1'b0;
    sync_record(SYNC_TICKS, 0);
    sync_record(SYNC_PARITY, 0);
    sync_record(SYNC_READY, 0);
    sync_record(SYNC_LATE, 0);

    // A commit in flight is withdrawn, and BUSY falls once the pclk side sees it.
    commit_pending = 1'b0;
    if (busy_mode != 0) begin
      busy_mode       = 2;
      busy_settle_end = $realtime + SETTLE_NS;
    end

    for (int stage = 0; stage <= LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
      expected_data[stage]  = '0;
      expected_index[stage] = -1;
    end
    edges_since_release = 0;
    core_active         = 1'b0;
    check_mask          = 3;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model: clock and reset events
  // ---------------------------------------------------------------------------

  initial begin
    cycle             = 0;
    busy_mode         = 0;
    busy_settle_end   = 0.0;
    commit_pending    = 1'b0;
    commit_time       = -1.0e6;
    commit_target     = 0;
    commit_clear      = 1'b0;
    commit_known      = 1'b0;
    apply_count       = 0;
    apply_number      = -1;
    apply_vector      = -1;
    presetn_edges     = 0;
    presetn_rise_time = -1.0e6;
    last_commit_time  = -1.0e6;
    pready_check_on   = 1'b0;
    scale_written     = 1'b0;
    pending_scale     = '0;
    for (int path = 0; path < 4; path++) begin
      pending_profile[path] = '0;
      for (int field = 0; field < 3; field++)
        pending_written[path][field] = 1'b0;
    end
    for (int which = 0; which < 4; which++) begin
      sync_head[which] = 0;
      for (int n = 0; n < RING; n++) begin
        sync_time[which][n]  = -1.0e6;
        sync_value[which][n] = 0;
      end
    end
    model_core_reset();
    check_mask = 1000;
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    model_core_reset();
  end

  always @(posedge clk) begin
    cycle++;
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage - 1];
      expected_data[stage]  = expected_data[stage - 1];
      expected_index[stage] = expected_index[stage - 1];
    end
    expected_valid[0] = 1'b0;
    expected_data[0]  = '0;
    expected_index[0] = -1;

    clk_rise_time = $realtime;
    if (rst_n === 1'b1 && edges_since_release < 1000)
      edges_since_release++;
    core_active = (rst_n === 1'b1) && edges_since_release >= release_edges;
    if (core_active && edges_since_release == release_edges) begin
      sync_record(SYNC_READY, 1);
      release_edge_time = $realtime;
    end

    if (core_active) begin
      if (tick === 1'b1)
        model_tick();
      if (in_valid === 1'b1)
        model_vector(in_data);
    end
  end

  // presetn leaves the stored TARGET and CLEAR_PARITY as they are
  always @(negedge presetn) begin
    commit_pending = 1'b0;
    busy_mode      = 0;
    presetn_edges  = 0;
  end

  always @(posedge presetn)
    presetn_rise_time = $realtime;

  always @(posedge pclk)
    if (presetn === 1'b1 && presetn_edges < 1000)
      presetn_edges++;

  // ---------------------------------------------------------------------------
  // Output checker, every clk cycle
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (check_mask > 0) begin
      check_mask--;
    end else if (out_valid !== expected_valid[LATENCY] || out_data !== expected_data[LATENCY]) begin
      fail($sformatf("cycle %0d vector %0d: out_valid %b expected %b, out_data %h expected %h",
                     cycle, expected_index[LATENCY], out_valid, expected_valid[LATENCY],
                     out_data, expected_data[LATENCY]));
      for (int lane = 0; lane < 4; lane++)
        if (out_data[24 * lane +: 24] !== expected_data[LATENCY][24 * lane +: 24])
          $display("  lane %0d: I %0d expected %0d, Q %0d expected %0d", lane,
                   lane_i(out_data, lane), lane_i(expected_data[LATENCY], lane),
                   lane_q(out_data, lane), lane_q(expected_data[LATENCY], lane));
    end else if (expected_valid[LATENCY] && watch_vector >= 0
                 && expected_index[LATENCY] >= watch_vector - WATCH_SPAN
                 && expected_index[LATENCY] <= watch_vector + WATCH_SPAN) begin
      watch_matched++;
    end
  end

  always @(negedge pclk)
    if (pready_check_on && pready !== (presetn === 1'b1 && presetn_edges >= PREADY_EDGES))
      fail($sformatf("pready %b, expected %b (%0d pclk edges since presetn rose)",
                     pready, presetn === 1'b1 && presetn_edges >= PREADY_EDGES, presetn_edges));

  // ---------------------------------------------------------------------------
  // Sample and tick driver
  // ---------------------------------------------------------------------------

  int          stream_mode     = 0;   // 0 idle, 1 every cycle, 2 random gaps
  int          gap_percent     = 0;
  int          pattern         = 0;   // 0 random, 1 zeros, 2 small, 3 full scale
  bit          impulse_request = 1'b0;
  logic [95:0] impulse_vector  = '0;
  longint      impulse_cycle   = -1;
  int          tick_request    = 0;
  bit          tick_hold       = 1'b0;
  bit          auto_tick       = 1'b0;
  int          auto_tick_min   = 8;
  int          auto_tick_max   = 40;
  int          auto_tick_gap   = 20;
  int          since_tick      = 100;
  longint      scheduled_tick [2] = '{-1, -1};

  function automatic logic [11:0] random_component(int kind);
    case (kind)
      1: return 12'd0;
      2: return 12'(random_range(-40, 40));
      3: return random_range(0, 1) == 1 ? 12'h7FF : 12'h800;
      default: begin
        case (random_range(0, 9))
          0:       return random_range(0, 1) == 1 ? 12'h7FF : 12'h800;
          1:       return 12'(random_range(-8, 8));
          default: return 12'(random32());
        endcase
      end
    endcase
  endfunction

  function automatic logic [95:0] random_vector(int kind);
    logic [95:0] data;
    for (int part = 0; part < 8; part++)
      data[12 * part +: 12] = random_component(kind);
    return data;
  endfunction

  function automatic bit tick_allowed();
    realtime edge_time = $realtime + period_ns / 2.0;
    if (tick_hold)
      return 1'b0;
    if (edge_time > last_commit_time && edge_time - last_commit_time < SEEN_NS + 5.0)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit          valid;
    logic [95:0] data;
    bit          tick_now;

    data = random_vector(pattern);
    case (stream_mode)
      1:       valid = 1'b1;
      2:       valid = random_range(0, 99) >= gap_percent;
      default: valid = 1'b0;
    endcase
    if (impulse_request) begin
      valid           = 1'b1;
      data            = impulse_vector;
      impulse_request = 1'b0;
      impulse_cycle   = cycle + 1;
    end
    in_valid = valid;
    in_data  = data;

    tick_now = 1'b0;
    if (scheduled_tick[0] == cycle + 1 || scheduled_tick[1] == cycle + 1) begin
      tick_now = 1'b1;
    end else if (tick_allowed()) begin
      if (tick_request > 0) begin
        tick_now = 1'b1;
        tick_request--;
      end else if (auto_tick && since_tick + 1 >= auto_tick_gap) begin
        tick_now      = 1'b1;
        auto_tick_gap = random_range(auto_tick_min, auto_tick_max);
      end
    end
    tick       = tick_now;
    since_tick = tick_now ? 0 : since_tick + 1;

    if (random_range(0, 63) == 0)
      scan_in = 20'(random32());
  end

  // ---------------------------------------------------------------------------
  // APB driver and register model
  // ---------------------------------------------------------------------------

  function automatic int decode(logic [11:0] address, output int path);
    logic [11:0] word = {address[11:2], 2'b00};
    path = 0;
    case (word)
      ADDR_ID:         return REG_ID;
      ADDR_STATUS:     return REG_STATUS;
      ADDR_COMMIT:     return REG_COMMIT;
      ADDR_TICK_COUNT: return REG_TICK_COUNT;
      ADDR_PARITY:     return REG_PARITY;
      ADDR_SCALE:      return REG_SCALE;
      default: ;
    endcase
    if (word >= ADDR_PATH && word < ADDR_PATH + 12'h040) begin
      path = int'(word[5:4]);
      case (word[3:0])
        4'h0:    return REG_DELAY;
        4'h4:    return REG_GAIN;
        4'h8:    return REG_CONTROL;
        default: return REG_NONE;
      endcase
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] pending_word(int code, int path);
    profile_t profile = pending_profile[path];
    case (code)
      REG_SCALE:   return {20'd0, pending_scale};
      REG_DELAY:   return {8'd0, profile.fraction, 5'd0, profile.delay};
      REG_GAIN:    return {profile.gain_q, profile.gain_i};
      REG_CONTROL: return {24'd0, profile.ramp, 2'd0, profile.inject, profile.enable};
      default:     return '0;
    endcase
  endfunction

  // Checks one completed transfer and returns whether a write takes effect.
  function automatic bit check_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                                        logic [31:0] read_data, logic error,
                                        realtime setup_time, logic [1:0] busy_set);
    int         path;
    int         code;
    realtime    from        = setup_time - SYNC_WINDOW_NS;
    realtime    upto        = $realtime - PCLK_HALF_NS - SYNC_MIN_NS;
    bit         after_reset = (setup_time - presetn_rise_time) < APB_RESYNC_NS;
    logic [1:0] ready_set;
    bit         may_fail;
    bit         may_pass;
    bit         data_ok     = 1'b1;
    string      name        = $sformatf("%s 0x%03h", write ? "write" : "read", address);

    code = decode(address, path);
    if (before_reset)
      return 1'b0;
    ready_set[1] = sync_seen(SYNC_READY, 1, 1, from, upto);
    ready_set[0] = sync_seen(SYNC_READY, 0, 1, from, upto) || after_reset;

    // pslverr
    case (code)
      REG_NONE: begin
        may_fail = 1'b1;
        may_pass = 1'b0;
      end
      REG_ID, REG_STATUS, REG_TICK_COUNT, REG_PARITY: begin
        may_fail = write;
        may_pass = !write;
      end
      REG_COMMIT: begin
        may_fail = write && (busy_set[1] || ready_set[0]);
        may_pass = !write || (busy_set[0] && ready_set[1]);
      end
      default: begin
        may_fail = write && busy_set[1];
        may_pass = !write || busy_set[0];
        if (write && code == REG_DELAY && write_data[10:0] > MAX_DELAY) begin
          may_fail = 1'b1;
          may_pass = 1'b0;
        end
      end
    endcase
    if (!allowed({may_fail, may_pass}, error))
      fail($sformatf("%s: pslverr %b, expected %s", name, error,
                     may_fail ? (may_pass ? "either" : "1") : "0"));

    // prdata
    if (!write) begin
      case (code)
        REG_NONE:       data_ok = read_data === 32'd0;
        REG_ID:         data_ok = read_data === ID_VALUE;
        REG_STATUS:     data_ok = read_data[31:3] === '0 && allowed(busy_set, read_data[1])
                                  && allowed(ready_set, read_data[0]) && late_seen(read_data[2], from, upto);
        REG_COMMIT:     data_ok = read_data[29:17] === '0 && allowed(busy_set, read_data[31])
                                  && late_seen(read_data[30], from, upto)
                                  && (!commit_known || (read_data[16] === commit_clear
                                                        && read_data[15:0] === 16'(commit_target)));
        REG_TICK_COUNT: data_ok = read_data[31:16] === '0 && !$isunknown(read_data)
                                  && (sync_seen(SYNC_TICKS, int'(read_data[15:0]), 32'hFFFF, from, upto)
                                      || (after_reset && read_data === 32'd0));
        REG_PARITY:     data_ok = read_data[31:16] === '0 && !$isunknown(read_data)
                                  && (sync_seen(SYNC_PARITY, int'(read_data[15:0]), ~parity_loose & 32'hFFFF,
                                                from, upto)
                                      || (after_reset && read_data === 32'd0));
        REG_SCALE:      data_ok = !scale_written || read_data === pending_word(code, path);
        default:        data_ok = !pending_written[path][code - REG_DELAY]
                                  || read_data === pending_word(code, path);
      endcase
      if (!data_ok) begin
        if (code == REG_SCALE || code >= REG_DELAY)
          fail($sformatf("%s: prdata %h, expected %h", name, read_data, pending_word(code, path)));
        else if (code == REG_ID)
          fail($sformatf("%s: prdata %h, expected %h", name, read_data, ID_VALUE));
        else
          fail($sformatf("%s: prdata %h not allowed (busy %b, ready %b, ticks %0d, flags %h, target %h, late %b)",
                         name, read_data, busy_set, ready_set, tick_count, parity_flags, commit_target,
                         late_flag));
      end
    end

    // What an uncertain BUSY turned out to be
    if (busy_mode == 2) begin
      if (!write && code == REG_STATUS && read_data[1] === 1'b0 && data_ok)
        busy_mode = 0;
      if (!write && code == REG_COMMIT && read_data[31] === 1'b0 && data_ok)
        busy_mode = 0;
      if (write && error === 1'b0 && may_pass && (code == REG_COMMIT || code >= REG_SCALE))
        busy_mode = 0;
    end

    return write && error === 1'b0 && may_pass;
  endfunction

  function automatic void model_register_write(logic [11:0] address, logic [31:0] data);
    int path;
    int code;
    code = decode(address, path);
    case (code)
      REG_SCALE: begin
        pending_scale = data[11:0];
        scale_written = 1'b1;
      end
      REG_DELAY: begin
        pending_profile[path].delay    = data[10:0];
        pending_profile[path].fraction = data[23:16];
        pending_written[path][0]       = 1'b1;
      end
      REG_GAIN: begin
        pending_profile[path].gain_i = data[15:0];
        pending_profile[path].gain_q = data[31:16];
        pending_written[path][1]     = 1'b1;
      end
      REG_CONTROL: begin
        pending_profile[path].enable = data[0];
        pending_profile[path].inject = data[1];
        pending_profile[path].ramp   = data[7:4];
        pending_written[path][2]     = 1'b1;
      end
      REG_COMMIT: begin
        commit_target = int'(data[15:0]);
        commit_clear  = data[16];
        commit_known  = 1'b1;
        if ($realtime - core_reset_time < WITHDRAW_NS) begin
          commit_pending  = 1'b0;
          busy_mode       = 2;
          busy_settle_end = $realtime + SETTLE_NS;
        end else begin
          commit_pending   = 1'b1;
          commit_time      = $realtime;
          last_commit_time = $realtime;
          busy_mode        = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // One APB transfer, run by the single server process below so that the
  // simulator builds the transfer and its checks once, not at every call.
  bit          request_write   = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data    = '0;
  logic [31:0] reply_data;
  logic        reply_error;
  bit          reply_done;
  int          request_number  = 0;
  int          reply_number    = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output bit done);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_number++;
    wait (reply_number == request_number);
    read_data = reply_data;
    error     = reply_error;
    done      = reply_done;
  endtask

  task automatic apb_serve();
    realtime    setup_time;
    logic [1:0] busy_set;
    int         waits;
    bit         takes_effect;

    reply_done  = 1'b0;
    reply_error = 1'bx;
    reply_data  = 'x;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = request_write;
    paddr   = request_address;
    pwdata  = request_data;
    @(posedge pclk);
    setup_time = $realtime;
    busy_set   = busy_options();

    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1) begin
      if (presetn !== 1'b1 || waits > 16) begin
        if (presetn === 1'b1 && !before_reset)
          fail($sformatf("APB transfer to 0x%03h never completed", request_address));
        psel    = 1'b0;
        penable = 1'b0;
        return;
      end
      @(negedge pclk);
      waits++;
    end

    reply_data   = prdata;
    reply_error  = pslverr;
    takes_effect = check_transfer(request_write, request_address, request_data, prdata, pslverr,
                                  setup_time, busy_set);
    @(posedge pclk);
    transfer_end_time = $realtime;
    if (takes_effect)
      model_register_write(request_address, request_data);
    reply_done = 1'b1;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  initial
    forever begin
      wait (request_number != reply_number);
      apb_serve();
      reply_number = request_number;
    end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit          done;
    apb_access(1'b1, address, data, unused, error, done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   done;
    apb_access(1'b0, address, '0, data, error, done);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
    logic error;
    apb_write(address, data, error);
    if (error !== expected_error)
      fail($sformatf("write 0x%03h = %h: pslverr %b, test expected %b", address, data, error, expected_error));
  endtask

  task automatic read_only(input logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] delay_address(int path);
    return ADDR_PATH + 12'(16 * path);
  endfunction

  function automatic profile_t make_profile(int delay, int fraction, int gain_i, int gain_q,
                                            int ramp, bit enable, bit inject);
    profile_t profile;
    profile.delay    = 11'(delay);
    profile.fraction = 8'(fraction);
    profile.gain_i   = 16'(gain_i);
    profile.gain_q   = 16'(gain_q);
    profile.ramp     = 4'(ramp);
    profile.enable   = enable;
    profile.inject   = inject;
    return profile;
  endfunction

  function automatic profile_t random_profile(int delay_low, int delay_high, int gain_limit, int ramp_high);
    return make_profile(random_range(delay_low, delay_high), random_range(0, 255),
                        random_range(-gain_limit, gain_limit), random_range(-gain_limit, gain_limit),
                        random_range(0, ramp_high), random_range(0, 9) < 8, 1'b0);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_profile(input int path, input profile_t profile);
    logic error;
    apb_write(delay_address(path), {8'd0, profile.fraction, 5'd0, profile.delay}, error);
    apb_write(delay_address(path) + 12'h4, {profile.gain_q, profile.gain_i}, error);
    apb_write(delay_address(path) + 12'h8, {24'd0, profile.ramp, 2'd0, profile.inject, profile.enable}, error);
  endtask

  task automatic write_scale(input int scale);
    logic error;
    apb_write(ADDR_SCALE, 32'(scale), error);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    fail("BUSY never fell");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("CORE_READY never rose");
  endtask

  task automatic send_tick();
    tick_request++;
    for (int count = 0; count < 200 && tick_request > 0; count++)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_apply(input int previous_applies, input int limit_cycles);
    for (int count = 0; count < limit_cycles && apply_count == previous_applies; count++)
      @(posedge clk);
    if (apply_count == previous_applies)
      fail("bench: the expected apply did not happen in the model");
  endtask

  task automatic commit(input int target, input bit clear, output bit accepted);
    logic error;
    apb_write(ADDR_COMMIT, {15'd0, clear, 16'(target)}, error);
    accepted = (error === 1'b0);
  endtask

  // Commit the pending set for the next tick and wait until it is applied.
  task automatic apply_now(input bit clear = 1'b0);
    bit accepted;
    int previous_applies = apply_count;
    commit(tick_count + 1, clear, accepted);
    if (!accepted) begin
      fail("commit refused");
      return;
    end
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 400);
    wait_idle();
  endtask

  // A STATUS read whose setup edge comes after the deadline must show
  // CORE_READY. The setup edge is taken as one and a half pclk cycles before
  // the read returns, about half a cycle early, so the check errs towards a pass.
  task automatic wait_core_ready_by(input realtime deadline);
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b1)
        return;
      if ($realtime - 3.0 * PCLK_HALF_NS > deadline) begin
        fail($sformatf("CORE_READY still 0 at %0.1f ns, due by %0.1f ns", $realtime, deadline));
        return;
      end
    end
    fail("CORE_READY never rose");
  endtask

  task automatic expect_window();
    wait_cycles(LATENCY + WATCH_SPAN + 2);
    if (watch_matched != 2 * WATCH_SPAN + 1)
      fail($sformatf("%0d of %0d vectors around the apply vector %0d matched",
                     watch_matched, 2 * WATCH_SPAN + 1, watch_vector));
    watch_vector = -1;
  endtask

  task automatic send_ticks(input int count);
    tick_request = count;
    wait (tick_request == 0);
    @(posedge clk);
  endtask

  task automatic read_tick_count(output int value);
    logic [31:0] data;
    apb_read(ADDR_TICK_COUNT, data);
    value = int'(data[15:0]);
  endtask

  // LATE must hold its final value in the first STATUS read that shows BUSY low.
  task automatic wait_idle_late(input bit expected);
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1] === 1'b0) begin
        if (status[2] !== expected)
          fail($sformatf("STATUS.LATE %b once BUSY fell, expected %b", status[2], expected));
        return;
      end
    end
    fail("BUSY never fell");
  endtask

  task automatic expect_late(input bit expected);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[2] !== expected)
      fail($sformatf("STATUS.LATE %b, expected %b", status[2], expected));
  endtask

  task automatic expect_tick_count(input int expected);
    int value;
    read_tick_count(value);
    if (value != expected)
      fail($sformatf("TICK_COUNT %0d, expected %0d", value, expected));
  endtask

  task automatic expect_apply(input int previous_applies, input int number);
    if (apply_count != previous_applies + 1)
      fail($sformatf("bench: %0d applies since the commit, expected 1", apply_count - previous_applies));
    else if (apply_number != number)
      fail($sformatf("bench: commit applied at tick %0d, expected %0d", apply_number, number));
  endtask

  task automatic expect_no_apply(input int previous_applies);
    if (apply_count != previous_applies)
      fail("bench: a withdrawn or stale commit was applied in the model");
  endtask

  task automatic load_defaults();
    write_scale(12'h100);
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(0, 0, 16'h4000, 0, 0, 1'b0, 1'b0));
  endtask

  task automatic core_reset_pulse(input realtime width);
    tick_hold = 1'b1;
    wait_cycles(2);
    #2;
    rst_n = 1'b0;
    #(60.0);
    tick_hold = 1'b0;
    #(width - 60.0);
    @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input realtime width);
    tick_hold = 1'b1;
    wait_cycles(2);
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    #(60.0);
    tick_hold = 1'b0;
    #(width - 60.0);
    @(posedge pclk);
    #3;
    presetn = 1'b1;
  endtask

  // A transfer held open while presetn is low must never see pready.
  task automatic probe_in_apb_reset(input logic [11:0] address);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    repeat (3) @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Both resets start high, and the design runs random traffic and a commit
  // before its first reset. Every reset pipeline flop then holds a one before
  // the reset edge (a flop that started at zero would give no falling edge to
  // the asynchronous resets behind a closed clock gate), and a register that
  // its reset misses holds a value that shows.
  task automatic bring_up();
    logic [31:0] data;
    logic        error;
    int          test_stream  = stream_mode;
    int          test_gaps    = gap_percent;
    int          test_pattern = pattern;

    stream_mode   = 2;
    gap_percent   = 20;
    pattern       = 0;
    auto_tick     = 1'b1;
    auto_tick_min = 3;
    auto_tick_max = 9;
    wait_cycles(6);
    write_scale(random_range(12'h080, 12'hFFF));
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(random_range(0, 20), random_range(0, 255), random_range(-32768, 32767),
                                       random_range(-32768, 32767), random_range(0, 3), 1'b1, path == 1));
    apb_write(ADDR_COMMIT, 32'h0001_0001, error);
    wait_cycles(60);
    auto_tick = 1'b0;

    tick_hold = 1'b1;
    @(posedge clk);
    #2;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    before_reset = 1'b0;
    stream_mode  = test_stream;
    gap_percent  = test_gaps;
    pattern      = test_pattern;
    #(30.0);
    pready_check_on = 1'b1;
    tick_hold       = 1'b0;
    wait_cycles(10);
    @(posedge pclk);
    #3;
    presetn = 1'b1;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    apb_read(ADDR_ID, data);
    load_defaults();
    wait_core_ready();
  endtask

  task automatic read_all_registers();
    read_only(ADDR_ID);
    read_only(ADDR_STATUS);
    read_only(ADDR_COMMIT);
    read_only(ADDR_TICK_COUNT);
    read_only(ADDR_PARITY);
    read_only(ADDR_SCALE);
    for (int path = 0; path < 4; path++) begin
      read_only(delay_address(path));
      read_only(delay_address(path) + 12'h4);
      read_only(delay_address(path) + 12'h8);
    end
  endtask

  task automatic finish_run();
    stream_mode = 0;
    auto_tick   = 1'b0;
    wait_cycles(LATENCY + 6);
    read_all_registers();
    if (chained) begin
      $display("%0s: part ends at cycle %0d with %0d errors", test_name, cycle, error_count);
    end else if (!finished) begin
      finished = 1'b1;
      $display("%0s: %0d cycles, %0d vectors, %0d applies, %0d errors",
               test_name, cycle, vector_count, apply_count, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained workload, throughput and latency
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    int     outputs;
    int     latency;

    pattern     = 1;
    stream_mode = 1;
    bring_up();

    // latency at zero programmed delay
    write_profile(0, make_profile(0, 0, 16'h4000, 0, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(20);
    impulse_vector = {84'd0, 12'd100};
    impulse_request = 1'b1;
    wait_cycles(2);
    latency = -1;
    for (int count = 0; count < 40 && latency < 0; count++) begin
      @(negedge clk);
      if (out_valid === 1'b1 && out_data !== '0)
        latency = int'(cycle - impulse_cycle);
    end
    if (latency < 0)
      fail("impulse never reached out_data");
    $display("FIGURE latency_cycles %0d", latency);

    // four paths, varied delays, fractions and gains
    pattern = 0;
    write_profile(0, make_profile(0,    0,   16'h1800, 16'hF400, 2, 1'b1, 1'b0));
    write_profile(1, make_profile(37,   64,  16'hEC00, 16'h0900, 3, 1'b1, 1'b0));
    write_profile(2, make_profile(258,  200, 16'h0A00, 16'h1300, 1, 1'b1, 1'b0));
    write_profile(3, make_profile(1023, 255, 16'hF000, 16'hF800, 4, 1'b1, 1'b0));
    write_scale(12'h0E0);
    apply_now();

    // steady window with status reads alongside
    auto_tick     = 1'b1;
    auto_tick_min = 200;
    auto_tick_max = 400;
    wait_cycles(LATENCY + 2);
    first_cycle = cycle;
    outputs     = 0;
    fork
      begin
        repeat (3000) begin
          @(negedge clk);
          if (out_valid === 1'b1)
            outputs++;
        end
      end
      begin
        repeat (20) begin
          read_only(ADDR_TICK_COUNT);
          read_only(ADDR_STATUS);
          read_only(ADDR_PARITY);
          wait_cycles(random_range(50, 150));
        end
      end
    join
    last_cycle = cycle;
    $display("FIGURE sustained_vectors_per_cycle %0.3f", real'(outputs) / 3000.0);
    if (outputs != 3000)
      fail($sformatf("sustained window gave %0d vectors in 3000 cycles", outputs));

    // new profile mid-stream, then end
    write_profile(2, make_profile(900, 17, 16'h2400, 16'hE000, 5, 1'b1, 1'b0));
    apply_now();
    wait_cycles(200);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: disable and re-enable, scale rewrite, delay stepping
  // ---------------------------------------------------------------------------

  task automatic test_reconfig();
    int delays [$];
    int scales [$];

    stream_mode = 1;
    bring_up();
    write_profile(0, make_profile(5,  0,   16'h1000, 16'h0800, 0, 1'b1, 1'b0));
    write_profile(1, make_profile(13, 128, 16'hF000, 16'h0400, 0, 1'b1, 1'b0));
    write_profile(2, make_profile(22, 77,  16'h2000, 16'hE800, 0, 1'b1, 1'b0));
    write_profile(3, make_profile(40, 250, 16'h0C00, 16'h0C00, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(60);

    // path 2 disabled and enabled again in mid-traffic
    write_profile(2, make_profile(22, 77, 16'h2000, 16'hE800, 0, 1'b0, 1'b0));
    apply_now();
    wait_cycles(50);
    write_profile(2, make_profile(22, 77, 16'h2000, 16'hE800, 3, 1'b1, 1'b0));
    apply_now();
    wait_cycles(50);
    write_profile(2, make_profile(9, 3, 16'hD000, 16'h1000, 0, 1'b0, 1'b0));
    apply_now();
    write_profile(2, make_profile(31, 190, 16'h1000, 16'h1000, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(40);

    // scale rewritten in mid-traffic
    scales = '{12'h0FF, 12'h100, 12'h0FF, 12'h101, 12'h080, 12'h3FF, 12'h000, 12'hFFF, 12'h100};
    foreach (scales[i]) begin
      write_scale(scales[i]);
      apply_now();
      wait_cycles(random_range(5, 30));
    end

    // delay stepping across integer and row boundaries, both ways
    delays = '{11 * 256, 10 * 256 + 230, 11 * 256, 12 * 256 + 128, 11 * 256 + 253, 8 * 256,
               15 * 256 + 77, 16 * 256, 15 * 256 + 255, 19 * 256 + 1, 4 * 256, 3 * 256 + 200,
               0, 1 * 256 + 1, 2 * 256 + 2, 3 * 256 + 3, 7 * 256 + 255, 6 * 256, 64 * 256 + 10, 63 * 256 + 99};
    write_profile(1, make_profile(13, 128, 16'hF000, 16'h0400, 0, 1'b0, 1'b0));
    write_profile(2, make_profile(31, 190, 16'h1000, 16'h1000, 0, 1'b0, 1'b0));
    write_profile(3, make_profile(40, 250, 16'h0C00, 16'h0C00, 0, 1'b0, 1'b0));
    foreach (delays[i]) begin
      write_profile(0, make_profile(delays[i] >> 8, delays[i] & 255, 16'h3000, 16'hF000, i % 3, 1'b1, 1'b0));
      apply_now();
      wait_cycles(random_range(3, 20));
    end

    // pending writes without a commit leave the active set and a long ramp alone
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(random_range(0, 40), random_range(0, 255), random_range(-16'h2000, 16'h2000),
                                       random_range(-16'h2000, 16'h2000), 8, 1'b1, 1'b0));
    write_scale(12'h100);
    apply_now();
    wait_cycles(20);
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(random_range(41, 90), random_range(0, 255), random_range(-16'h2000, 16'h2000),
                                       random_range(-16'h2000, 16'h2000), path[0] ? 15 : 1, path[1], 1'b1));
    write_scale(12'h3FF);
    read_all_registers();
    wait_cycles(250);
    apply_now();
    wait_cycles(40);

    // the same stepping on all paths at once, with gain ramps
    for (int step = 0; step < 12; step++) begin
      for (int path = 0; path < 4; path++)
        write_profile(path, make_profile(random_range(0, 48), random_range(0, 255),
                                         random_range(-16'h2000, 16'h2000), random_range(-16'h2000, 16'h2000),
                                         random_range(0, 5), 1'b1, 1'b0));
      write_scale(random_range(12'h0C0, 12'h140));
      apply_now();
      wait_cycles(random_range(10, 60));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: commit targets and back-to-back commits
  // ---------------------------------------------------------------------------

  task automatic test_commit();
    logic [31:0] data;
    logic        error;
    bit          accepted;
    int          previous_applies;
    int          refused;
    int          next_number;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(3 + 7 * path, 40 * path, 16'h1000, -16'sh0800 * path, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(40);

    // ticks before and at the target
    write_profile(1, make_profile(20, 99, 16'hE000, 16'h1800, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 3, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_cycles(20);
    apb_read(ADDR_COMMIT, data);
    write_expect(delay_address(1), {8'd0, 8'd5, 16'd5}, 1'b1);
    read_only(delay_address(1));
    send_tick();
    wait_cycles(20);
    read_only(ADDR_STATUS);
    send_tick();
    wait_apply(previous_applies, 10);
    wait_idle();
    read_only(ADDR_COMMIT);
    wait_cycles(30);

    // targets already passed
    write_profile(1, make_profile(21, 5, 16'h1800, 16'h1800, 1, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count - 5, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    wait_idle();
    wait_cycles(20);
    write_profile(3, make_profile(50, 200, 16'h0800, 16'hF000, 2, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    wait_idle();
    wait_cycles(20);

    // edge of the half range
    write_profile(0, make_profile(7, 33, 16'h2000, 16'h0000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    next_number = tick_count + 1;
    commit(next_number - 32767, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    wait_idle();
    wait_cycles(20);

    // target reached inside a burst of ticks on consecutive cycles
    write_profile(0, make_profile(9, 35, 16'h1A00, 16'h0600, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 3, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    tick_request = 5;
    wait_apply(previous_applies, 40);
    wait_idle();
    read_only(ADDR_TICK_COUNT);
    write_profile(0, make_profile(10, 36, 16'h1900, 16'h0700, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    tick_request = 4;
    wait_apply(previous_applies, 40);
    wait_idle();
    wait_cycles(20);

    // target far ahead, then reached
    write_profile(0, make_profile(8, 34, 16'h1C00, 16'h0400, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 6, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    for (int count = 0; count < 6; count++) begin
      send_tick();
      wait_cycles(random_range(2, 12));
    end
    wait_apply(previous_applies, 10);
    wait_idle();

    // second commit in the first cycle that COMMIT reads idle
    write_profile(2, make_profile(12, 64, 16'hC000, 16'h2000, 6, 1'b1, 1'b0));
    write_profile(3, make_profile(50, 200, 16'h3000, 16'hE000, 5, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    data = 32'h8000_0000;
    for (int poll = 0; poll < 60 && data[31] !== 1'b0; poll++)
      apb_read(ADDR_COMMIT, data);
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    if (!accepted)
      fail("commit right after COMMIT read idle was refused");
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);

    // writes while BUSY, alternating with reads, until one is taken
    refused = 0;
    accepted = 1'b0;
    for (int poll = 0; poll < 60 && !accepted; poll++) begin
      apb_read(ADDR_COMMIT, data);
      previous_applies = apply_count;
      commit(tick_count + 2, 1'b1, accepted);
      if (!accepted)
        refused++;
    end
    if (refused == 0)
      fail("no commit write was refused while BUSY");
    read_only(ADDR_COMMIT);
    write_expect(ADDR_SCALE, 32'h0000_0123, 1'b1);
    write_expect(delay_address(2) + 12'h8, 32'h0000_0001, 1'b1);
    read_only(ADDR_SCALE);
    read_only(delay_address(2) + 12'h8);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_cycles(10);
    send_tick();
    wait_apply(previous_applies, 10);
    wait_idle();
    write_expect(ADDR_SCALE, 32'h0000_0123, 1'b0);
    apply_now();
    wait_cycles(50);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: presetn alone at points of a commit and in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_apb_reset();
    logic [31:0] data;
    logic        error;
    bit          accepted;
    bit          done;
    int          previous_applies;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(2 + 9 * path, 60 * path, 16'h1400, 16'h0400 * path, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(30);

    // during the COMMIT transfer, between setup and access
    write_profile(0, make_profile(30, 10, 16'hE000, 16'h0000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    fork
      apb_access(1'b1, ADDR_COMMIT, 32'(tick_count + 1), data, error, done);
      begin
        wait (psel === 1'b1 && penable === 1'b0);
        @(posedge pclk);
        #3;
        presetn = 1'b0;
      end
    join
    if (done)
      fail("bench: COMMIT transfer was not cut by presetn");
    #(150.0);
    @(posedge pclk);
    #3;
    presetn = 1'b1;
    apb_read(ADDR_COMMIT, data);
    send_tick();
    wait_cycles(30);
    if (apply_count != previous_applies)
      fail("bench: a cut commit was applied in the model");

    // right after the COMMIT write, before the core sees it
    fork
      commit(tick_count + 1, 1'b0, accepted);
      begin
        wait (psel === 1'b1 && penable === 1'b1 && pready === 1'b1);
        @(posedge pclk);
        #3;
        presetn = 1'b0;
      end
    join
    #(120.0);
    @(posedge pclk);
    #3;
    presetn = 1'b1;
    write_expect(ADDR_SCALE, 32'h0000_00F0, 1'b0);
    read_only(ADDR_SCALE);
    send_tick();
    wait_cycles(30);

    // while the core holds the request, before the tick
    commit(tick_count + 1, 1'b0, accepted);
    #(200.0);
    apb_reset_pulse(140.0);
    read_only(ADDR_TICK_COUNT);
    read_only(ADDR_STATUS);
    send_tick();
    wait_cycles(30);
    read_only(ADDR_TICK_COUNT);

    // a target that never comes, withdrawn by presetn
    previous_applies = apply_count;
    commit(tick_count + 1 + 32768, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_cycles(10);
    send_tick();
    read_only(ADDR_COMMIT);
    apb_reset_pulse(120.0);
    read_only(ADDR_COMMIT);
    send_tick();
    wait_cycles(20);
    if (apply_count != previous_applies)
      fail("bench: the withdrawn commit was applied in the model");

    // during the acknowledge, just after the apply
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    apb_reset_pulse(120.0);
    read_only(ADDR_STATUS);
    wait_idle();
    wait_cycles(20);

    // an access held open during presetn never completes
    fork
      apb_reset_pulse(200.0);
      begin
        #(80.0);
        probe_in_apb_reset(ADDR_ID);
      end
    join
    read_only(ADDR_ID);
    read_only(ADDR_PARITY);

    // presetn alone in mid-traffic with ticks running
    auto_tick     = 1'b1;
    auto_tick_min = 6;
    auto_tick_max = 20;
    for (int count = 0; count < 3; count++) begin
      wait_cycles(random_range(20, 80));
      apb_reset_pulse(random_range(100, 300));
      read_only(ADDR_TICK_COUNT);
      read_only(delay_address(count));
      read_only(ADDR_TICK_COUNT);
    end
    auto_tick = 1'b0;

    // the next commit still works
    write_profile(3, make_profile(77, 150, 16'h2000, 16'hF000, 3, 1'b1, 1'b0));
    wait_core_ready();
    apply_now();
    wait_cycles(60);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] data;
    bit          accepted;
    int          previous_applies;
    longint      release_cycle;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(3 + 11 * path, 70 * path, 16'h1200, 16'hF800, 1, 1'b1, 1'b0));
    write_scale(12'h120);
    apply_now();
    auto_tick     = 1'b1;
    auto_tick_min = 5;
    auto_tick_max = 15;
    wait_cycles(150);
    auto_tick = 1'b0;

    // reset alone, then a transfer in the first pclk cycle and early ticks
    core_reset_pulse(300.0);
    release_cycle     = cycle;
    scheduled_tick[0] = release_cycle + 3;
    scheduled_tick[1] = release_cycle + 5;
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail("CORE_READY read high in the first cycle after rst_n rose");
    commit(tick_count + 1, 1'b0, accepted);
    if (accepted)
      fail("COMMIT accepted in the first cycle after rst_n rose");
    wait_cycles(20);
    read_only(ADDR_TICK_COUNT);
    wait_core_ready();
    read_only(ADDR_TICK_COUNT);
    read_all_registers();
    wait_cycles(40);
    apply_now();
    wait_cycles(80);

    // reset while a commit waits for its tick
    write_profile(1, make_profile(100, 10, 16'hD000, 16'h1000, 2, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    #(200.0);
    core_reset_pulse(260.0);
    read_only(ADDR_COMMIT);
    wait_cycles(10);
    send_tick();
    wait_cycles(30);
    if (apply_count != previous_applies)
      fail("bench: the withdrawn commit was applied in the model");
    wait_core_ready();
    wait_idle();
    apply_now();
    wait_cycles(80);

    // reset during the acknowledge, just after an apply
    write_profile(2, make_profile(5, 255, 16'h3000, 16'h3000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(tick_count + 1, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    wait_apply(previous_applies, 10);
    core_reset_pulse(280.0);
    read_only(ADDR_STATUS);
    wait_cycles(30);
    wait_core_ready();
    wait_idle();
    auto_tick = 1'b1;
    apply_now();
    wait_cycles(100);

    // rows written before a reset read as zero until written again
    auto_tick = 1'b0;
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(MAX_DELAY - 80 * path, 60 * path, 16'h1400, 16'hF000 + path, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(560);
    core_reset_pulse(300.0);
    wait_core_ready();
    apply_now();
    wait_cycles(560);
    auto_tick = 1'b1;

    // a short reset while traffic and ticks run
    core_reset_pulse(130.0);
    read_only(ADDR_COMMIT);
    wait_core_ready();
    wait_idle();
    apply_now();
    wait_cycles(60);

    // rst_n between two clk edges in test mode
    // The reset pins follow rst_n in test mode, so this pulse holds no clk
    // edge at all. A register whose reset is lost keeps its value from before
    // the pulse into the first edges after it, where the core already accepts
    // vector 0.
    auto_tick = 1'b0;
    tick_hold = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    test_mode     = 1'b1;
    release_edges = 1;
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    test_mode     = 1'b0;
    release_edges = 5;
    tick_hold     = 1'b0;

    // The open clock gates have loaded pwdata into the pending set and the
    // stored target, so both are written again.
    commit_known = 1'b0;
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(4 + 9 * path, 40 * path, 16'h1600, 16'hFA00, 0, 1'b1, 1'b0));
    write_scale(12'h0F0);
    wait_core_ready();
    wait_idle();
    apply_now();
    wait_cycles(60);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: random gaps in in_valid
  // ---------------------------------------------------------------------------

  task automatic test_gaps();
    int gaps [$];

    stream_mode = 2;
    gap_percent = 30;
    bring_up();
    write_profile(0, make_profile(400, 0,   16'h2000, 16'h0000, 0, 1'b1, 1'b0));
    write_profile(1, make_profile(13,  77,  16'hF000, 16'h0C00, 2, 1'b1, 1'b0));
    write_profile(2, make_profile(2,   200, 16'h0C00, 16'hF400, 0, 1'b1, 1'b0));
    write_profile(3, make_profile(57,  128, 16'h1000, 16'h1000, 3, 1'b1, 1'b0));
    apply_now();
    wait_cycles(700);

    gaps = '{10, 50, 90, 0, 70};
    foreach (gaps[i]) begin
      gap_percent = gaps[i];
      for (int path = 0; path < 4; path++)
        write_profile(path, random_profile(0, 60, 16'h1800, 4));
      write_scale(random_range(12'h0C0, 12'h180));
      apply_now();
      wait_cycles(random_range(80, 200));
    end

    // apply during a long gap
    for (int path = 0; path < 4; path++)
      write_profile(path, random_profile(0, 30, 16'h1800, 3));
    stream_mode = 0;
    wait_cycles(5);
    apply_now();
    wait_cycles(30);
    stream_mode = 2;
    gap_percent = 40;
    wait_cycles(100);

    // two applies inside one gap
    stream_mode = 0;
    for (int path = 0; path < 4; path++)
      write_profile(path, random_profile(0, 30, 16'h1800, 2));
    apply_now();
    for (int path = 0; path < 4; path++)
      write_profile(path, random_profile(0, 30, 16'h1800, 2));
    apply_now();
    stream_mode = 2;
    wait_cycles(150);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: long gain ramps, full and restarted
  // ---------------------------------------------------------------------------

  // Path 0 takes the longest ramps at full output resolution, because the
  // partition's own sign-off draws its mutants in that copy alone.
  task automatic test_ramp();
    stream_mode = 2;
    gap_percent = 5;
    bring_up();
    write_profile(0, make_profile(3,  40,  16'hD301, 16'h2D01, 15, 1'b1, 1'b0));
    write_profile(1, make_profile(10, 200, 16'h07FF, 16'hF801, 14, 1'b1, 1'b0));
    write_profile(2, make_profile(17, 129, 16'hFACD, 16'h04ED, 13, 1'b1, 1'b0));
    write_profile(3, make_profile(22, 7,   16'h0001, 16'hFFFD, 12, 1'b1, 1'b0));
    write_scale(12'h100);
    apply_now();
    wait_cycles(34700);
    read_all_registers();

    // restart from the middle of a ramp, then a full one of 2^14 vectors
    write_profile(0, make_profile(3,  40,  16'h2A5B, 16'hD5A5, 14, 1'b1, 1'b0));
    write_profile(2, make_profile(17, 129, 16'h0801, 16'hF7FE, 15, 1'b1, 1'b0));
    apply_now();
    wait_cycles(3000);
    write_profile(0, make_profile(3,  40,  16'hC001, 16'h3FFF, 14, 1'b1, 1'b0));
    apply_now();
    wait_cycles(17400);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: products on their rounding boundaries
  // ---------------------------------------------------------------------------

  // A fraction near 128 and gains near 0x2000 put the filter and gain sums
  // close to half an output step, where an error of one low bit changes the
  // rounded result. A scale near 0x080 does the same for the output stage.
  task automatic test_rounding();
    int sign;

    stream_mode = 2;
    gap_percent = 3;
    bring_up();
    for (int round = 0; round < 16; round++) begin
      pattern = round[0] ? 2 : 0;
      for (int path = 0; path < 4; path++) begin
        sign = random_range(0, 1) == 1 ? 1 : -1;
        write_profile(path, make_profile(random_range(0, 12), 128 + random_range(-3, 3),
                                         sign * (16'h2000 + random_range(0, 7)), random_range(-7, 7),
                                         0, 1'b1, 1'b0));
      end
      write_scale(round < 12 ? 12'h100 : 12'h080 + random_range(0, 3));
      apply_now();
      wait_cycles(300);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: limits, parity inject and register errors
  // ---------------------------------------------------------------------------

  task automatic test_limits();
    logic [11:0] unmapped [$];

    stream_mode = 1;
    bring_up();

    // refused and unmapped accesses
    write_expect(delay_address(0), {8'd0, 8'd9, 5'd0, 11'd2040}, 1'b1);
    write_expect(delay_address(1), {8'd0, 8'd9, 5'd0, 11'd2047}, 1'b1);
    write_expect(delay_address(2), {8'hFF, 8'd9, 5'h1F, 11'd2039}, 1'b0);
    write_expect(delay_address(3), 32'h0012_0001, 1'b0);
    write_expect(ADDR_ID, 32'h1234_5678, 1'b1);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    write_expect(ADDR_TICK_COUNT, 32'h0000_00FF, 1'b1);
    write_expect(ADDR_PARITY, 32'h0000_FFFF, 1'b1);
    unmapped = '{12'h018, 12'h0FC, 12'h10C, 12'h11C, 12'h12C, 12'h13C, 12'h140, 12'h800, 12'hFFC, 12'h204};
    foreach (unmapped[i]) begin
      read_only(unmapped[i]);
      write_expect(unmapped[i], 32'hA5A5_A5A5, 1'b1);
    end
    write_expect(12'h107, 32'h1111_2222, 1'b0);
    write_expect(12'h11A, 32'h0000_0031, 1'b0);
    write_expect(12'h016, 32'hFFFF_F0F0, 1'b0);
    read_all_registers();
    read_only(12'h001);
    read_only(12'h12B);

    // smallest and largest delays with both fraction ends
    write_profile(0, make_profile(MAX_DELAY, 255, 16'h1800, 16'h0000, 0, 1'b1, 1'b0));
    write_profile(1, make_profile(0,         255, 16'h0000, 16'h1800, 0, 1'b1, 1'b0));
    write_profile(2, make_profile(MAX_DELAY, 0,   16'hE800, 16'h0400, 0, 1'b1, 1'b0));
    write_profile(3, make_profile(0,         0,   16'h1000, 16'hF000, 0, 1'b1, 1'b0));
    write_scale(12'h100);
    apply_now();
    wait_cycles(560);
    write_profile(0, make_profile(0,             0,   16'h1800, 16'h0000, 0, 1'b1, 1'b0));
    write_profile(1, make_profile(MAX_DELAY - 3, 1,   16'h0000, 16'h1800, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(40);
    write_profile(0, make_profile(MAX_DELAY - 1, 128, 16'h1800, 16'h0000, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(40);

    // saturation at both ends
    pattern = 3;
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(path, 0, path[0] ? 16'h8000 : 16'h7FFF, path[1] ? 16'h7FFF : 16'h8000,
                                       0, 1'b1, 1'b0));
    write_scale(12'hFFF);
    apply_now();
    wait_cycles(40);
    pattern = 0;
    write_scale(12'h001);
    apply_now();
    wait_cycles(20);

    // parity inject, read through delays that cross the lane shift
    write_profile(0, make_profile(5, 77, 16'h1000, 16'h1000, 0, 1'b1, 1'b1));
    write_profile(1, make_profile(6, 0, 16'h1000, 16'h0000, 0, 1'b1, 1'b0));
    write_profile(2, make_profile(3, 0, 16'h1000, 16'h0000, 0, 1'b0, 1'b1));
    write_profile(3, make_profile(9, 0, 16'h1000, 16'h0000, 0, 1'b1, 1'b1));
    write_scale(12'h100);
    apply_now();
    wait_cycles(40);
    read_only(ADDR_PARITY);
    write_profile(0, make_profile(5, 77, 16'h1000, 16'h1000, 0, 1'b1, 1'b0));
    write_profile(2, make_profile(3, 0, 16'h1000, 16'h0000, 0, 1'b1, 1'b0));
    write_profile(3, make_profile(9, 0, 16'h1000, 16'h0000, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(40);
    read_only(ADDR_PARITY);
    apply_now(1'b1);
    wait_cycles(40);
    read_only(ADDR_PARITY);

    // inject on a disabled path, then read it enabled at several delays
    for (int path = 0; path < 4; path += 3)
      write_profile(path, make_profile(9, 0, 16'h1000, 16'h0000, 0, 1'b0, 1'b1));
    apply_now();
    wait_cycles(20);
    for (int path = 0; path < 4; path += 3)
      write_profile(path, make_profile(150 + path, 0, 16'h1000, 16'h0000, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(10);
    read_only(ADDR_PARITY);
    for (int step = 0; step < 8; step++) begin
      for (int path = 0; path < 4; path += 3)
        write_profile(path, make_profile(random_range(0, 120), random_range(0, 255), 16'h1000, 16'h0400,
                                         0, 1'b1, 1'b0));
      apply_now();
      wait_cycles(10);
      read_only(ADDR_PARITY);
    end
    wait_cycles(60);
    read_only(ADDR_PARITY);
    apply_now(1'b1);
    wait_cycles(20);
    read_only(ADDR_PARITY);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: random traffic, profiles, commits and resets
  // ---------------------------------------------------------------------------

  task automatic test_random(input bit with_resets);
    bit          accepted;
    int          previous_applies;
    int          action;
    logic [31:0] data;

    stream_mode   = 2;
    gap_percent   = 10;
    bring_up();
    auto_tick     = 1'b1;
    auto_tick_min = 4;
    auto_tick_max = 40;

    for (int episode = 0; episode < 30; episode++) begin
      action = random_range(0, 99);
      if (action < 55) begin
        for (int path = 0; path < 4; path++)
          if (random_range(0, 2) != 0) begin
            write_profile(path, random_range(0, 9) == 0 ? random_profile(0, MAX_DELAY, 16'h1800, 6)
                                                        : random_profile(0, 64, 16'h1C00, 4));
            if (random_range(0, 7) == 0)
              write_profile(path, make_profile(random_range(0, 40), random_range(0, 255), random_range(-8192, 8192),
                                               random_range(-8192, 8192), random_range(0, 3), 1'b1, 1'b1));
          end
        if (random_range(0, 2) == 0)
          write_scale(random_range(0, 3) == 0 ? random_range(0, 4095) : random_range(12'h0A0, 12'h160));
        previous_applies = apply_count;
        commit(tick_count + random_range(-3, 3), random_range(0, 3) == 0, accepted);
        if (accepted) begin
          wait_cycles(random_range(0, 40));
          read_only(ADDR_COMMIT);
          wait_apply(previous_applies, 600);
          wait_idle();
        end
      end else if (action < 70) begin
        read_all_registers();
      end else if (action < 80) begin
        gap_percent   = random_range(0, 3) == 0 ? random_range(50, 95) : random_range(0, 30);
        pattern       = random_range(0, 5) == 0 ? 2 : 0;
        auto_tick_min = random_range(0, 1) == 0 ? 1 : 4;
        auto_tick_max = auto_tick_min == 1 ? 3 : 40;
      end else if (action < 90 && with_resets) begin
        apb_reset_pulse(random_range(100, 250));
        read_only(ADDR_STATUS);
      end else if (with_resets) begin
        core_reset_pulse(random_range(250, 400));
        read_only(ADDR_STATUS);
        wait_core_ready();
        wait_idle();
      end
      wait_cycles(random_range(20, 160));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: targets already passed, STATUS.LATE and the count wrap
  // ---------------------------------------------------------------------------

  task automatic test_late_commit();
    bit accepted;
    int previous_applies;
    int count;
    int target;

    stream_mode = 1;
    bring_up();
    write_profile(0, make_profile(6,  90, 16'h2000, 16'hF000, 0, 1'b1, 1'b0));
    write_profile(1, make_profile(19, 10, 16'hE400, 16'h0C00, 0, 1'b1, 1'b0));
    apply_now();
    expect_late(1'b0);
    send_ticks(12);
    wait_cycles(40);

    // target equal to the count read, then five behind it
    for (int behind = 0; behind <= 5; behind += 5) begin
      read_tick_count(count);
      if (count != tick_count)
        fail($sformatf("TICK_COUNT %0d at rest, expected %0d", count, tick_count));
      write_profile(0, make_profile(7 + behind, 40 + behind, 16'h1800 + behind, 16'h0A00, 0, 1'b1, 1'b0));
      previous_applies = apply_count;
      commit(count - behind, 1'b0, accepted);
      if (!accepted)
        fail("commit refused");
      #(SEEN_NS + 10.0);
      watch_armed = 1'b1;
      send_tick();
      expect_apply(previous_applies, (count + 1) & 16'hFFFF);
      wait_idle_late(1'b1);
      expect_late(1'b1);
      expect_window();
    end

    // target four ticks ahead applies at that tick alone
    read_tick_count(count);
    target = (count + 4) & 16'hFFFF;
    write_profile(1, make_profile(25, 200, 16'h1C00, 16'hF400, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(target, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    for (int number = 1; number <= 4; number++) begin
      if (apply_count != previous_applies)
        fail("bench: commit applied before its target");
      send_tick();
      wait_cycles(random_range(3, 15));
      read_only(ADDR_STATUS);
      watch_armed = number == 3;
    end
    expect_apply(previous_applies, target);
    wait_idle_late(1'b0);
    expect_late(1'b0);
    expect_window();

    // LATE set again, then cleared by a core reset
    read_tick_count(count);
    write_profile(2, make_profile(3, 17, 16'h2400, 16'h0000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(count - 1, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    expect_apply(previous_applies, (count + 1) & 16'hFFFF);
    wait_idle_late(1'b1);
    core_reset_pulse(300.0);
    wait_core_ready();
    expect_late(1'b0);
    wait_idle();

    // Target 0 seen from 65,533 is ahead, so it waits for the wrap. The
    // count is driven there by back-to-back ticks, with the stream paused to
    // keep the run short.
    stream_mode = 0;
    send_ticks(65533 - tick_count);
    stream_mode = 1;
    wait_cycles(40);
    expect_tick_count(65533);
    write_profile(0, make_profile(9,  60, 16'h2000, 16'h0800, 0, 1'b1, 1'b0));
    write_profile(3, make_profile(14, 5,  16'hE000, 16'h1000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(0, 1'b0, accepted);
    if (!accepted)
      fail("commit refused");
    #(SEEN_NS + 10.0);
    for (int number = 0; number < 2; number++) begin
      send_tick();
      wait_cycles(12);
      read_only(ADDR_STATUS);
    end
    if (apply_count != previous_applies)
      fail("bench: target 0 applied before the wrap");
    send_tick();
    expect_apply(previous_applies, 0);
    wait_idle_late(1'b0);
    expect_tick_count(0);

    // a target just behind the wrap applies at the next tick
    send_ticks(2);
    wait_cycles(30);
    write_profile(3, make_profile(15, 250, 16'h1000, 16'hE800, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(65533, 1'b0, accepted);
    #(SEEN_NS + 10.0);
    send_tick();
    expect_apply(previous_applies, 3);
    wait_idle_late(1'b1);
    wait_cycles(30);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: first ticks after rst_n rises, at ten release phases
  // ---------------------------------------------------------------------------

  // Every release phase is run with three tick patterns: the fourth and sixth
  // edges, the fourth and seventh (the multi-block rule kept), and the fourth
  // alone. A fourth-edge tick must never count.
  task automatic test_reset_release();
    longint  release_cycle;
    realtime offset;
    int      counts [10][3];
    int      expected;
    int      previous_applies;
    bit      accepted;

    stream_mode = 1;
    bring_up();
    for (int phase = 0; phase < 10; phase++) begin
      for (int tick_pattern = 0; tick_pattern < 3; tick_pattern++) begin
        offset = period_ns * (real'(phase) + 0.5) / 10.0;
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        #(120.0);
        @(posedge clk);
        #(offset);
        rst_n             = 1'b1;
        release_cycle     = cycle;
        scheduled_tick[0] = release_cycle + 4;
        scheduled_tick[1] = tick_pattern == 2 ? -1 : release_cycle + 6 + tick_pattern;
        wait_cycles(40);

        expected = tick_pattern == 2 ? 0 : 1;
        read_tick_count(counts[phase][tick_pattern]);
        if (counts[phase][tick_pattern] != expected)
          fail($sformatf("release phase %0.3f ns, tick pattern %0d: TICK_COUNT %0d, expected %0d",
                         offset, tick_pattern, counts[phase][tick_pattern], expected));

        // commit to the next tick number
        wait_core_ready();
        wait_idle();
        write_profile(phase % 4, make_profile(3 + phase + tick_pattern, 25 * phase, 16'h2000 - 16'h0100 * phase,
                                              16'h0400 * tick_pattern, 0, 1'b1, 1'b0));
        previous_applies = apply_count;
        commit(expected + 1, 1'b0, accepted);
        if (!accepted)
          fail("commit refused");
        #(SEEN_NS + 10.0);
        send_tick();
        expect_apply(previous_applies, expected + 1);
        wait_idle_late(1'b0);
        wait_cycles(30);
        expect_tick_count(expected + 1);
      end
    end

    for (int phase = 1; phase < 10; phase++)
      for (int tick_pattern = 0; tick_pattern < 3; tick_pattern++)
        if (counts[phase][tick_pattern] != counts[0][tick_pattern])
          fail($sformatf("TICK_COUNT of tick pattern %0d depends on the release phase", tick_pattern));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: rst_n alone while a commit waits for a far target
  // ---------------------------------------------------------------------------

  task automatic test_reset_commit();
    logic [31:0] status;
    bit          accepted;
    int          previous_applies;
    int          old_target;
    int          target;
    realtime     deadline;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(2 + 5 * path, 30 * path, 16'h1000, 16'h0800, 0, 1'b1, 1'b0));
    apply_now();
    wait_cycles(30);

    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int path = 0; path < 4; path++)
        write_profile(path, make_profile(40 + 3 * path + pulse, 200 - 20 * path, 16'hE000 + 16'h0400 * pulse,
                                         16'h1800, 0, 1'b1, 1'b0));
      write_scale(12'h0C0 + 12'h028 * pulse);
      previous_applies = apply_count;
      old_target       = (tick_count + 100) & 16'hFFFF;
      commit(old_target, 1'b0, accepted);
      if (!accepted)
        fail("commit refused");
      #(SEEN_NS + 10.0);
      send_ticks(3);
      read_only(ADDR_STATUS);

      if (pulse == 0) begin
        // Long reset. BUSY falls and COMMIT is refused while rst_n is still low.
        fork
          core_reset_pulse(700.0);
          begin
            wait (rst_n === 1'b0);
            #(100.0);
            wait_idle();
            apb_read(ADDR_STATUS, status);
            if (status[0] !== 1'b0)
              fail("CORE_READY read 1 while rst_n was low");
            write_expect(ADDR_COMMIT, 32'(old_target), 1'b1);
            read_only(delay_address(1));
            if (rst_n !== 1'b0)
              fail("bench: rst_n rose before the COMMIT write in reset");
          end
        join
        wait_cycles(7);
        deadline = $realtime + 6.0 * PCLK_HALF_NS;
      end else if (pulse == 1) begin
        // rst_n low for one clk cycle
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        @(posedge clk);
        #2;
        rst_n = 1'b1;
        write_expect(ADDR_COMMIT, 32'(old_target), 1'b1);
        deadline = core_reset_time + 22.0 * PCLK_HALF_NS;
      end else begin
        // rst_n low between two clk edges
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        #3;
        rst_n = 1'b1;
        write_expect(ADDR_COMMIT, 32'(old_target), 1'b1);
        deadline = core_reset_time + 22.0 * PCLK_HALF_NS;
      end
      wait_core_ready_by(deadline);
      wait_idle();

      // the count restarts at 0, so run it well past the old target
      send_ticks(old_target + 20);
      wait_cycles(30);
      expect_no_apply(previous_applies);
      read_only(ADDR_STATUS);

      // a new commit applies at its target
      previous_applies = apply_count;
      target           = (tick_count + 3) & 16'hFFFF;
      commit(target, 1'b0, accepted);
      if (!accepted)
        fail("commit after the reset refused");
      #(SEEN_NS + 10.0);
      for (int number = 0; number < 3; number++) begin
        send_tick();
        wait_cycles(6);
      end
      expect_apply(previous_applies, target);
      wait_idle_late(1'b0);
      wait_cycles(40);
    end

    // A COMMIT written in the first pclk cycle after a short reset is still
    // accepted, and must be withdrawn even with a tick at every edge.
    write_profile(0, make_profile(60, 0, 16'h3000, 16'h0000, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    @(posedge pclk);
    #1;
    rst_n = 1'b0;
    #3;
    rst_n        = 1'b1;
    tick_request = 40;
    commit(1, 1'b0, accepted);
    wait (tick_request == 0);
    wait_cycles(20);
    expect_no_apply(previous_applies);
    wait_core_ready_by(core_reset_time + 22.0 * PCLK_HALF_NS);
    wait_idle();
    apply_now();
    wait_cycles(40);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: COMMIT write against a short rst_n pulse, at swept release phases
  // ---------------------------------------------------------------------------

  // rst_n falls just after a pclk edge and rises 1 ns later. A COMMIT write
  // posted at the rise ends on the second pclk edge after the fall, the last
  // one at which the APB side still sees CORE_READY high, so it is accepted
  // and must then be withdrawn. The pclk edge is picked so that the first clk
  // edge after the rise falls at each of twelve phases. At the early phases
  // the write ends after the fifth clk edge, when the core has left reset and
  // already sampled an idle request, which is the case that the withdrawal
  // report closes.
  task automatic test_reset_race();
    localparam int  PHASES   = 12;
    localparam real FALL_NS  = 0.5;
    localparam real PULSE_NS = 1.0;
    realtime wanted;
    realtime tolerance;
    realtime release_time;
    realtime next_edge;
    realtime phase;
    bit      accepted;
    int      previous_applies;
    int      opened;

    stream_mode = 1;
    bring_up();
    opened    = 0;
    tolerance = period_ns / (2.0 * real'(PHASES));
    for (int point = 0; point < PHASES; point++) begin
      // enabled profile, which shows at the output if the write is applied
      wait_core_ready();
      wait_idle();
      for (int path = 0; path < 4; path++)
        write_profile(path, make_profile(2 + 3 * path + point, 0, 16'h1800 + 16'h0100 * point,
                                         16'hF000 + 16'h0400 * path, 0, 1'b1, 1'b0));
      write_scale(12'h0C0 + 12'h010 * point);
      previous_applies = apply_count;

      // pclk edge that gives the wanted release phase
      wanted = period_ns * (real'(point) + 0.5) / real'(PHASES);
      for (int search = 0; search < 200; search++) begin
        @(posedge pclk);
        release_time = $realtime + FALL_NS + PULSE_NS;
        next_edge    = clk_rise_time + period_ns;
        while (next_edge <= release_time)
          next_edge += period_ns;
        phase = next_edge - release_time;
        if (phase > wanted - tolerance && phase <= wanted + tolerance)
          break;
      end

      // pulse and write, with a tick at every clk edge from the seventh
      tick_hold = 1'b1;
      #(FALL_NS);
      rst_n = 1'b0;
      #(PULSE_NS);
      rst_n = 1'b1;
      fork
        commit(0, 1'b0, accepted);
        begin
          wait_cycles(6);
          tick_hold    = 1'b0;
          tick_request = 16;
          wait (tick_request == 0);
        end
      join
      if (accepted && transfer_end_time > release_edge_time)
        opened++;
      if (verbose)
        $display("release phase %0.3f ns: write %s at %0.3f ns, fifth clk edge at %0.3f ns", phase,
                 accepted ? "accepted" : "refused", transfer_end_time, release_edge_time);

      // nothing applied, LATE still clear
      wait_core_ready_by(core_reset_time + 22.0 * PCLK_HALF_NS);
      wait_cycles(LATENCY + 6);
      expect_no_apply(previous_applies);
      read_only(ADDR_STATUS);
      read_only(ADDR_TICK_COUNT);
      wait_idle();
    end

    $display("reset_race: COMMIT write ended after the core left reset at %0d of %0d phases", opened, PHASES);
    if (opened < PHASES / 4)
      fail($sformatf("bench: the race window opened at %0d of %0d phases", opened, PHASES));

    // the same pending set commits normally afterwards
    apply_now();
    wait_cycles(40);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: presetn alone while the core holds a commit
  // ---------------------------------------------------------------------------

  task automatic test_apb_reset_commit();
    logic [31:0] status;
    bit          accepted;
    int          previous_applies;
    int          target;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(4 + 6 * path, 50 * path, 16'h1400, 16'hFC00 + 16'h0200 * path,
                                       0, 1'b1, 1'b0));
    write_scale(12'h0E0);
    apply_now();
    wait_cycles(30);

    // old profile committed to a target ahead
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(30 + 2 * path, 255 - 40 * path, 16'hE800, 16'h0C00, 0, 1'b1, 1'b0));
    write_scale(12'h180);
    previous_applies = apply_count;
    target           = (tick_count + 4) & 16'hFFFF;
    commit(target, 1'b0, accepted);
    if (!accepted)
      fail("commit refused");
    #(SEEN_NS + 10.0);
    send_tick();
    wait_cycles(10);
    read_only(ADDR_STATUS);

    // Ticks inside the presetn pulse come after its first four clk edges,
    // where the commit must no longer apply.
    fork
      apb_reset_pulse(300.0);
      begin
        wait (presetn === 1'b0);
        #(70.0);
        send_ticks(6);
        if (presetn !== 1'b0)
          fail("bench: presetn rose before the ticks inside it");
      end
    join

    // new profile written without a commit, ticks past the old target
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0)
      fail("BUSY read 1 after presetn");
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(12 + 7 * path, 100 + 30 * path, 16'h0C00, 16'hF000, 0, 1'b1, 1'b0));
    write_scale(12'h0A0);
    read_only(ADDR_COMMIT);
    for (int count = 0; count < 8; count++) begin
      send_tick();
      wait_cycles(random_range(4, 12));
    end
    expect_no_apply(previous_applies);
    read_all_registers();
    wait_cycles(30);

    // the new profile applies whole at its own target
    previous_applies = apply_count;
    target           = (tick_count + 2) & 16'hFFFF;
    commit(target, 1'b0, accepted);
    if (!accepted)
      fail("commit after presetn refused");
    #(SEEN_NS + 10.0);
    send_tick();
    wait_cycles(6);
    send_tick();
    expect_apply(previous_applies, target);
    wait_idle_late(1'b0);
    wait_cycles(40);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: a commit applied while test_mode holds the pending set's gates open
  // ---------------------------------------------------------------------------

  // In test mode every pending register, TARGET and CLEAR_PARITY load pwdata
  // at each pclk edge, busy or not. test_mode is raised for the one pclk edge
  // that falls between the last clk edge before a waiting commit's tick and
  // the tick's own edge, with a word whose RAMP differs from the one written.
  // The apply must copy the set as that edge left it.
  task automatic test_open_gates();
    localparam logic [31:0] WORD      = 32'h0000_F0B1;
    localparam real         MARGIN_NS = 2.0;
    realtime gate_edge;
    realtime tick_edge;
    bit      found;
    bit      accepted;
    int      previous_applies;
    int      number;

    stream_mode = 1;
    bring_up();
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(6 + 5 * path, 0, 16'h1800, 16'h0600, 0, 1'b1, 1'b0));
    write_scale(12'h100);
    apply_now();
    wait_cycles(30);

    // The word doubles as TARGET, already passed, so the stored target is
    // the same before and after the gated edge.
    for (int path = 0; path < 4; path++)
      write_profile(path, make_profile(9 + 5 * path, 0, 16'h2000, 16'hFA00, 0, 1'b1, 1'b0));
    previous_applies = apply_count;
    commit(int'(WORD[15:0]), WORD[16], accepted);
    if (!accepted)
      fail("commit refused");
    #(SEEN_NS + 10.0);

    // pclk edge at least MARGIN_NS from the clk edges on either side
    found = 1'b0;
    for (int search = 0; search < 50 && !found; search++) begin
      @(posedge pclk);
      gate_edge = $realtime + 2.0 * PCLK_HALF_NS;
      tick_edge = clk_rise_time + period_ns;
      while (tick_edge <= gate_edge)
        tick_edge += period_ns;
      found = tick_edge - gate_edge >= MARGIN_NS && gate_edge - (tick_edge - period_ns) >= MARGIN_NS;
    end
    if (!found)
      fail("bench: no pclk edge clear of the clk edges");
    scheduled_tick[0] = cycle + longint'((tick_edge - clk_rise_time) / period_ns);
    number            = (tick_count + 1) & 16'hFFFF;
    watch_armed       = 1'b1;

    #1;
    pwdata    = WORD;
    test_mode = 1'b1;
    @(posedge pclk);
    #1;
    test_mode = 1'b0;
    model_register_write(ADDR_SCALE, WORD);
    for (int path = 0; path < 4; path++) begin
      model_register_write(delay_address(path), WORD);
      model_register_write(delay_address(path) + 12'h4, WORD);
      model_register_write(delay_address(path) + 12'h8, WORD);
    end
    commit_target = int'(WORD[15:0]);
    commit_clear  = WORD[16];

    wait_apply(previous_applies, 10);
    expect_apply(previous_applies, number);
    wait_idle_late(1'b1);
    expect_window();
    wait_cycles(100);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Test: scale and enable switched on one apply vector
  // ---------------------------------------------------------------------------

  // Path 1 joins path 0 with the same delay and gain while the scale halves,
  // so the level holds except on the apply vector, where the re-enabled path
  // still gives zero.
  task automatic test_scale_align();
    int scales [$];

    stream_mode = 1;
    bring_up();
    write_profile(0, make_profile(5, 0, 16'h4000, 16'h0000, 0, 1'b1, 1'b0));
    write_scale(12'h100);
    apply_now();
    wait_cycles(30);

    write_profile(1, make_profile(5, 0, 16'h4000, 16'h0000, 0, 1'b1, 1'b0));
    write_scale(12'h080);
    watch_armed = 1'b1;
    apply_now();
    expect_window();

    // scale alone
    scales = '{12'h0C3, 12'h07F, 12'h1FF, 12'h081};
    foreach (scales[i]) begin
      wait_cycles(random_range(5, 30));
      write_scale(scales[i]);
      watch_armed = 1'b1;
      apply_now();
      expect_window();
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    $display("moose_tdl_tb: test %0s, seed %0d, TAPS %0d", test_name, seed, TAPS);
    case (test_name)
      "workload":         test_workload();
      "reconfig":         test_reconfig();
      "commit":           test_commit();
      "apb_reset":        test_apb_reset();
      "core_reset":       test_core_reset();
      "gaps":             test_gaps();
      "limits":           test_limits();
      "ramp":             test_ramp();
      "rounding":         test_rounding();
      "random":           test_random(1'b0);
      "random_reset":     test_random(1'b1);
      "late_commit":      test_late_commit();
      "reset_release":    test_reset_release();
      "reset_commit":     test_reset_commit();
      "reset_race":       test_reset_race();
      "apb_reset_commit": test_apb_reset_commit();
      "open_gates":       test_open_gates();
      "scale_align":      test_scale_align();

      // The bench is held to twelve runs, so the seven commit and reset
      // cases share one, each starting from its own power-up.
      "commit_cases": begin
        chained = 1'b1;
        test_late_commit();
        test_reset_release();
        test_reset_commit();
        test_reset_race();
        test_apb_reset_commit();
        test_open_gates();
        chained = 1'b0;
        test_scale_align();
      end

      default: begin
        fail($sformatf("unknown test %0s", test_name));
        finish_run();
      end
    endcase
  end

endmodule

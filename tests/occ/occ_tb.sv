// ============================================================================
// occ_tb.sv    clock controller and hclk multiplexer simulation
// ============================================================================

`timescale 1ps / 1ps

module occ_tb;

  // ==========================================================================
  // Clock figures in ps
  // ==========================================================================

  localparam int CORE_HIGH  = 500;
  localparam int CORE_LOW   = 500;
  localparam int TX_HIGH    = 833;
  localparam int TX_LOW     = 834;
  localparam int HCLK_HIGH  = 2000;
  localparam int HCLK_LOW   = 2000;
  localparam int SCAN_HALF  = 5000;

  // The generated cell models give every cell output 10 ps, so a controller
  // output follows its source by 20 ps and the hclk multiplexer by 10 ps.
  localparam int OCC_PATH   = 20;
  localparam int HCLK_PATH  = 10;
  localparam int LAG_MAX    = 60;
  localparam int TOLERANCE  = 2;

  // Capture window: scan_clk stays low this long after each trigger
  localparam int CAPTURE_WAIT = 40000;

  localparam int CHANNELS   = 3;
  localparam int CORE       = 0;
  localparam int TX         = 1;
  localparam int HCLK       = 2;
  localparam int LOG_SIZE   = 16384;

  localparam int OWNER_FUNC = 0;
  localparam int OWNER_SCAN = 1;
  localparam int OWNER_NONE = 2;

  // ==========================================================================
  // Stimulus and design under test
  // ==========================================================================

  logic clk_core      = 1'b0;
  logic clk_tx        = 1'b0;
  logic hclk          = 1'b0;
  logic scan_clk      = 1'b0;
  logic test_mode     = 1'b0;
  logic scan_en       = 1'b0;
  logic test_at_speed = 1'b0;

  logic core_run      = 1'b0;
  logic tx_run        = 1'b0;
  logic hclk_run      = 1'b0;

  wire  core_clk;
  wire  tx_clk;
  wire  hclk_muxed;

  sfrm_occ u_occ_core (
    .func_clk      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_at_speed (test_at_speed),
    .clk_out       (core_clk)
  );

  sfrm_occ u_occ_tx (
    .func_clk      (clk_tx),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_at_speed (test_at_speed),
    .clk_out       (tx_clk)
  );

  sfrm_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (hclk_muxed)
  );

  // Free-running sources, stopped low between cycles
  always begin
    wait (core_run);
    #(CORE_LOW) clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  always begin
    wait (tx_run);
    #(TX_LOW) clk_tx = 1'b1;
    #(TX_HIGH) clk_tx = 1'b0;
  end

  always begin
    wait (hclk_run);
    #(HCLK_LOW) hclk = 1'b1;
    #(HCLK_HIGH) hclk = 1'b0;
  end

  // ==========================================================================
  // Edge logs and glitch monitor
  // ==========================================================================

  longint rise_time     [CHANNELS][LOG_SIZE];
  longint fall_time     [CHANNELS][LOG_SIZE];
  int     owner         [CHANNELS][LOG_SIZE];
  int     pulses        [CHANNELS];
  longint source_rise   [CHANNELS][LOG_SIZE];
  int     source_rises  [CHANNELS];
  longint scan_rise_last;
  int     runts         [CHANNELS];
  int     unknowns      [CHANNELS];
  logic   settled;

  int     passed;
  int     failed;
  int     seed;

  function automatic string channel_name(input int channel);
    if (channel == CORE) begin
      return "core";
    end
    if (channel == TX) begin
      return "tx  ";
    end
    return "hclk";
  endfunction

  function automatic int func_high(input int channel);
    if (channel == CORE) begin
      return CORE_HIGH;
    end
    if (channel == TX) begin
      return TX_HIGH;
    end
    return HCLK_HIGH;
  endfunction

  function automatic int func_low(input int channel);
    if (channel == CORE) begin
      return CORE_LOW;
    end
    if (channel == TX) begin
      return TX_LOW;
    end
    return HCLK_LOW;
  endfunction

  function automatic int path_delay(input int channel);
    if (channel == HCLK) begin
      return HCLK_PATH;
    end
    return OCC_PATH;
  endfunction

  // Shortest legal phase of the clock that drives a pulse
  function automatic int half_period(input int channel, input int who);
    if (who == OWNER_SCAN) begin
      return SCAN_HALF;
    end
    if (func_high(channel) < func_low(channel)) begin
      return func_high(channel);
    end
    return func_low(channel);
  endfunction

  function automatic int smaller(input int first, input int second);
    if (first < second) begin
      return first;
    end
    return second;
  endfunction

  task automatic log_rise(input int channel);
    longint now;
    int     count;
    int     who;
    longint low_width;
    int     needed;
    now   = $time;
    count = pulses[channel];
    who   = OWNER_NONE;
    if (source_rises[channel] > 0 && now - source_rise[channel][source_rises[channel] - 1] <= LAG_MAX) begin
      who = OWNER_FUNC;
    end else if (scan_rise_last >= 0 && now - scan_rise_last <= LAG_MAX) begin
      who = OWNER_SCAN;
    end
    if (who == OWNER_NONE) begin
      runts[channel] = runts[channel] + 1;
      $display("  %s rising edge at %0d ps follows no source clock edge", channel_name(channel), now);
    end
    if (count > 0 && fall_time[channel][count - 1] >= 0) begin
      low_width = now - fall_time[channel][count - 1];
      needed    = smaller(half_period(channel, who), half_period(channel, owner[channel][count - 1]));
      if (low_width < needed - TOLERANCE) begin
        runts[channel] = runts[channel] + 1;
        $display("  %s low phase of %0d ps ends at %0d ps", channel_name(channel), low_width, now);
      end
    end
    if (count < LOG_SIZE) begin
      rise_time[channel][count] = now;
      fall_time[channel][count] = -1;
      owner[channel][count]     = who;
      pulses[channel]           = count + 1;
    end
  endtask

  task automatic log_fall(input int channel);
    longint now;
    int     count;
    longint high_width;
    now   = $time;
    count = pulses[channel];
    if (count == 0 || fall_time[channel][count - 1] >= 0) begin
      return;
    end
    fall_time[channel][count - 1] = now;
    high_width = now - rise_time[channel][count - 1];
    if (high_width < half_period(channel, owner[channel][count - 1]) - TOLERANCE) begin
      runts[channel] = runts[channel] + 1;
      $display("  %s high pulse of %0d ps ends at %0d ps", channel_name(channel), high_width, now);
    end
  endtask

  task automatic log_level(input int channel, input logic level, input logic previous);
    if (level !== 1'b0 && level !== 1'b1) begin
      if (settled) begin
        unknowns[channel] = unknowns[channel] + 1;
        $display("  %s output unknown at %0d ps", channel_name(channel), $time);
      end
    end else if (level === 1'b1 && previous === 1'b0) begin
      log_rise(channel);
    end else if (level === 1'b0 && previous === 1'b1) begin
      log_fall(channel);
    end
  endtask

  task automatic log_source(input int channel);
    if (source_rises[channel] < LOG_SIZE) begin
      source_rise[channel][source_rises[channel]] = $time;
      source_rises[channel] = source_rises[channel] + 1;
    end
  endtask

  logic core_previous = 1'b0;
  logic tx_previous   = 1'b0;
  logic hclk_previous = 1'b0;

  always @(core_clk) begin
    log_level(CORE, core_clk, core_previous);
    core_previous = core_clk;
  end

  always @(tx_clk) begin
    log_level(TX, tx_clk, tx_previous);
    tx_previous = tx_clk;
  end

  always @(hclk_muxed) begin
    log_level(HCLK, hclk_muxed, hclk_previous);
    hclk_previous = hclk_muxed;
  end

  always @(posedge clk_core) begin
    log_source(CORE);
  end

  always @(posedge clk_tx) begin
    log_source(TX);
  end

  always @(posedge hclk) begin
    log_source(HCLK);
  end

  always @(posedge scan_clk) begin
    scan_rise_last = $time;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed = passed + 1;
      $display("PASS  %s", message);
    end else begin
      failed = failed + 1;
      $display("FAIL  %s", message);
    end
  endtask

  function automatic int first_pulse(input int channel, input longint window_start);
    int index;
    index = pulses[channel];
    while (index > 0 && rise_time[channel][index - 1] >= window_start) begin
      index = index - 1;
    end
    return index;
  endfunction

  function automatic int pulse_count(input int channel, input longint window_start, input longint window_end);
    int index;
    int count;
    count = 0;
    for (index = first_pulse(channel, window_start); index < pulses[channel]; index++) begin
      if (rise_time[channel][index] < window_end) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int source_count(input int channel, input longint window_start, input longint window_end);
    int index;
    int count;
    count = 0;
    for (index = 0; index < source_rises[channel]; index++) begin
      if (source_rise[channel][index] >= window_start && source_rise[channel][index] < window_end) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Every source edge in the window reaches the output as a full pulse
  task automatic check_func_passes(input int channel, input longint window_start, input longint window_end, input string what);
    int     expected;
    int     seen;
    int     index;
    int     good;
    longint high_width;
    expected = source_count(channel, window_start - path_delay(channel), window_end - path_delay(channel));
    seen     = pulse_count(channel, window_start, window_end);
    good     = 0;
    for (index = first_pulse(channel, window_start); index < first_pulse(channel, window_start) + seen; index++) begin
      high_width = fall_time[channel][index] - rise_time[channel][index];
      if (owner[channel][index] == OWNER_FUNC && high_width >= func_high(channel) - TOLERANCE && high_width <= func_high(channel) + TOLERANCE) begin
        good = good + 1;
      end
    end
    check(expected >= 3 && seen == expected && good == seen,
          $sformatf("%s functional clock %s: %0d of %0d pulses, %0d full width", channel_name(channel), what, seen, expected, good));
  endtask

  // Exactly two full-period functional pulses in a capture window
  task automatic check_capture(input int channel, input longint window_start, input longint window_end, input string what, input logic may_skip);
    int     seen;
    int     index;
    longint high_first;
    longint high_second;
    longint low_between;
    longint period;
    logic   widths_ok;
    seen  = pulse_count(channel, window_start, window_end);
    index = first_pulse(channel, window_start);
    if (seen == 2) begin
      high_first  = fall_time[channel][index] - rise_time[channel][index];
      high_second = fall_time[channel][index + 1] - rise_time[channel][index + 1];
      low_between = rise_time[channel][index + 1] - fall_time[channel][index];
      period      = rise_time[channel][index + 1] - rise_time[channel][index];
      widths_ok   = owner[channel][index] == OWNER_FUNC && owner[channel][index + 1] == OWNER_FUNC
                  && high_first >= func_high(channel) - TOLERANCE && high_first <= func_high(channel) + TOLERANCE
                  && high_second >= func_high(channel) - TOLERANCE && high_second <= func_high(channel) + TOLERANCE
                  && low_between >= func_low(channel) - TOLERANCE && low_between <= func_low(channel) + TOLERANCE;
      check(widths_ok,
            $sformatf("%s %s: 2 pulses, high %0d and %0d ps, low %0d ps, period %0d ps, first edge %0d ps after trigger",
                      channel_name(channel), what, high_first, high_second, low_between, period, rise_time[channel][index] - window_start));
    end else if (seen == 0 && may_skip) begin
      check(1'b1, $sformatf("%s %s: capture withdrawn, 0 pulses", channel_name(channel), what));
    end else begin
      check(1'b0, $sformatf("%s %s: %0d pulses", channel_name(channel), what, seen));
    end
  endtask

  // A given number of scan_clk pulses of full width
  task automatic check_scan_pulses(input int channel, input longint window_start, input longint window_end, input int expected, input string what);
    int     seen;
    int     index;
    int     good;
    longint high_width;
    seen = pulse_count(channel, window_start, window_end);
    good = 0;
    for (index = first_pulse(channel, window_start); index < first_pulse(channel, window_start) + seen; index++) begin
      high_width = fall_time[channel][index] - rise_time[channel][index];
      if (high_width >= SCAN_HALF - TOLERANCE && high_width <= SCAN_HALF + TOLERANCE) begin
        good = good + 1;
      end
    end
    check(seen == expected && good == seen,
          $sformatf("%s %s: %0d of %0d scan_clk pulses, %0d full width", channel_name(channel), what, seen, expected, good));
  endtask

  task automatic check_quiet(input int channel, input longint window_start, input longint window_end, input string what);
    int seen;
    seen = pulse_count(channel, window_start, window_end);
    check(seen == 0, $sformatf("%s %s: %0d pulses", channel_name(channel), what, seen));
  endtask

  // Glitch monitor result for a stretch of the run
  int runts_before [CHANNELS];

  task automatic phase_start();
    int channel;
    for (channel = 0; channel < CHANNELS; channel++) begin
      runts_before[channel] = runts[channel] + unknowns[channel];
    end
  endtask

  task automatic phase_end(input string what);
    int channel;
    int count;
    for (channel = 0; channel < CHANNELS; channel++) begin
      count = runts[channel] + unknowns[channel] - runts_before[channel];
      check(count == 0, $sformatf("%s glitch monitor, %s: %0d runts or unknown levels", channel_name(channel), what, count));
    end
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  function automatic int random_range(input int low, input int high);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + (value % (high - low + 1));
  endfunction

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  endtask

  task automatic start_clocks();
    #(random_range(0, 997));
    core_run = 1'b1;
    #(random_range(0, 1663));
    tx_run = 1'b1;
    #(random_range(0, 3999));
    hclk_run = 1'b1;
  endtask

  task automatic stop_clocks();
    core_run = 1'b0;
    tx_run   = 1'b0;
    hclk_run = 1'b0;
    #(HCLK_HIGH + HCLK_LOW + 100);
  endtask

  // hclk is stopped around every test_mode change, because its multiplexer
  // has a static select.
  task automatic set_test_mode(input logic value);
    hclk_run = 1'b0;
    #(HCLK_HIGH + HCLK_LOW + 100);
    test_mode = value;
    #(random_range(0, 3999));
    hclk_run = 1'b1;
  endtask

  // Every controller register gets a random value, and the two select cells
  // are driven into a random state through their asynchronous pins.
  logic [1:0] selects;

  task automatic scramble_state();
    u_occ_core.occ_state       = 4'(random_range(0, 15));
    u_occ_core.occ_open        = 1'(random_range(0, 1));
    u_occ_core.occ_claim       = 1'(random_range(0, 1));
    u_occ_core.occ_sync_stage1 = 4'(random_range(0, 15));
    u_occ_core.occ_sync_stage2 = 4'(random_range(0, 15));
    u_occ_tx.occ_state         = 4'(random_range(0, 15));
    u_occ_tx.occ_open          = 1'(random_range(0, 1));
    u_occ_tx.occ_claim         = 1'(random_range(0, 1));
    u_occ_tx.occ_sync_stage1   = 4'(random_range(0, 15));
    u_occ_tx.occ_sync_stage2   = 4'(random_range(0, 15));
    selects = 2'(random_range(0, 3));
    if (selects[0]) begin
      force u_occ_core.occ_func_select.SETN   = 1'b0;
      force u_occ_tx.occ_func_select.SETN     = 1'b0;
    end else begin
      force u_occ_core.occ_func_select.RESETN = 1'b0;
      force u_occ_tx.occ_func_select.RESETN   = 1'b0;
    end
    if (selects[1]) begin
      force u_occ_core.occ_scan_select.SETN   = 1'b1;
      force u_occ_core.occ_scan_select.RESETN = 1'b0;
      force u_occ_tx.occ_scan_select.SETN     = 1'b1;
      force u_occ_tx.occ_scan_select.RESETN   = 1'b0;
    end else begin
      force u_occ_core.occ_scan_select.SETN   = 1'b0;
      force u_occ_tx.occ_scan_select.SETN     = 1'b0;
    end
    #100;
    release u_occ_core.occ_func_select.SETN;
    release u_occ_core.occ_func_select.RESETN;
    release u_occ_core.occ_scan_select.SETN;
    release u_occ_core.occ_scan_select.RESETN;
    release u_occ_tx.occ_func_select.SETN;
    release u_occ_tx.occ_func_select.RESETN;
    release u_occ_tx.occ_scan_select.SETN;
    release u_occ_tx.occ_scan_select.RESETN;
    #100;
  endtask

  // One at-speed capture: trigger, optional early scan_en rise, shift on
  task automatic capture(input string what, input int early_mode);
    longint trigger;
    longint shift_start;
    int     core_before;
    int     tx_before;
    int     waited;
    logic   core_may_skip;
    logic   tx_may_skip;
    #(random_range(0, 2 * SCAN_HALF - 1));
    phase_start();
    core_before = pulses[CORE];
    tx_before   = pulses[TX];
    trigger     = $time;
    scan_en     = 1'b0;
    waited      = 0;
    case (early_mode)
      1: begin
        while (pulses[CORE] == core_before && waited < CAPTURE_WAIT) begin
          #10;
          waited = waited + 10;
        end
        scan_en = 1'b1;
      end
      2: begin
        while (pulses[TX] == tx_before && waited < CAPTURE_WAIT) begin
          #10;
          waited = waited + 10;
        end
        scan_en = 1'b1;
      end
      3: begin
        #2000;
        waited = 2000;
        scan_en = 1'b1;
      end
      4: begin
        #1200;
        waited = 1200;
        scan_en = 1'b1;
      end
      5: begin
        waited = random_range(2500, 3500);
        #(waited);
        scan_en = 1'b1;
      end
      default: begin
      end
    endcase
    #(CAPTURE_WAIT - waited);
    scan_en = 1'b1;
    #(random_range(1000, 5000));
    shift_start = $time;
    scan_pulses(4);
    #100;

    core_may_skip = (early_mode >= 3);
    tx_may_skip   = (early_mode == 1) || (early_mode >= 3);
    check_capture(CORE, trigger, shift_start, what, core_may_skip);
    check_capture(TX, trigger, shift_start, what, tx_may_skip);
    check_quiet(HCLK, trigger, shift_start, {what, ", hclk domain with scan_clk held low"});
    check_scan_pulses(CORE, shift_start, $time, 4, {what, ", shift after return"});
    check_scan_pulses(TX, shift_start, $time, 4, {what, ", shift after return"});
    check_scan_pulses(HCLK, shift_start, $time, 4, {what, ", shift after return"});
    phase_end(what);
  endtask

  // Leave test mode at a random point with scan_clk stopped, then check
  // that the functional clocks come through
  task automatic leave_test_mode(input string what, input logic pins_first, input int delay_max);
    longint left;
    phase_start();
    #(random_range(0, delay_max));
    if (pins_first) begin
      test_at_speed = 1'b0;
      scan_en       = 1'b0;
      set_test_mode(1'b0);
    end else begin
      set_test_mode(1'b0);
      test_at_speed = 1'b0;
      scan_en       = 1'b0;
    end
    left = $time;
    #40000;
    check_func_passes(CORE, left + 15000, $time - 5000, what);
    check_func_passes(TX, left + 15000, $time - 5000, what);
    check_func_passes(HCLK, left + 15000, $time - 5000, what);
    phase_end(what);
  endtask

  task automatic enter_shift_mode(input string what);
    longint entered;
    phase_start();
    scan_en       = 1'b1;
    test_at_speed = 1'b1;
    set_test_mode(1'b1);
    entered = $time;
    #30000;
    check_quiet(CORE, entered + 20000, $time, {what, ", functional clock released"});
    check_quiet(TX, entered + 20000, $time, {what, ", functional clock released"});
    check_quiet(HCLK, entered, $time, {what, ", hclk released"});
    entered = $time;
    scan_pulses(16);
    #100;
    check_scan_pulses(CORE, entered, $time, 16, {what, ", shift"});
    check_scan_pulses(TX, entered, $time, 16, {what, ", shift"});
    check_scan_pulses(HCLK, entered, $time, 16, {what, ", shift"});
    phase_end(what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int     channel;
    int     round;
    longint started;
    longint trigger;
    longint shift_start;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    settled        = 1'b0;
    scan_rise_last = -1;
    for (channel = 0; channel < CHANNELS; channel++) begin
      pulses[channel]       = 0;
      source_rises[channel] = 0;
      runts[channel]        = 0;
      unknowns[channel]     = 0;
    end
    $display("occ_tb seed %0d", seed);

    // Power-up from all ones with scan_clk idle
    u_occ_core.occ_state       = 4'hf;
    u_occ_core.occ_open        = 1'b1;
    u_occ_core.occ_claim       = 1'b1;
    u_occ_core.occ_sync_stage1 = 4'hf;
    u_occ_core.occ_sync_stage2 = 4'hf;
    u_occ_tx.occ_state         = 4'hf;
    u_occ_tx.occ_open          = 1'b1;
    u_occ_tx.occ_claim         = 1'b1;
    u_occ_tx.occ_sync_stage1   = 4'hf;
    u_occ_tx.occ_sync_stage2   = 4'hf;
    #200;
    settled = 1'b1;
    phase_start();
    started = $time;
    start_clocks();
    #40000;
    check_func_passes(CORE, started + 15000, $time - 5000, "after power-up from all ones");
    check_func_passes(TX, started + 15000, $time - 5000, "after power-up from all ones");
    check_func_passes(HCLK, started + 15000, $time - 5000, "after power-up from all ones");
    phase_end("power-up from all ones");

    // Power-up from random states with scan_clk idle
    for (round = 1; round <= 6; round++) begin
      stop_clocks();
      phase_start();
      scramble_state();
      started = $time;
      start_clocks();
      #40000;
      check_func_passes(CORE, started + 15000, $time - 5000, $sformatf("after power-up from random state %0d", round));
      check_func_passes(TX, started + 15000, $time - 5000, $sformatf("after power-up from random state %0d", round));
      check_func_passes(HCLK, started + 15000, $time - 5000, $sformatf("after power-up from random state %0d", round));
      phase_end($sformatf("power-up from random state %0d", round));
    end

    // Shift mode and at-speed capture
    enter_shift_mode("test mode entry");
    for (round = 1; round <= 8; round++) begin
      capture($sformatf("capture %0d", round), 0);
    end
    capture("capture with scan_en rising after the first core pulse", 1);
    capture("capture with scan_en rising after the first tx pulse", 2);
    capture("capture with scan_en rising 2 ns after the trigger", 3);
    capture("capture with a 1.2 ns scan_en low pulse", 4);
    capture("capture with a 2.5 to 3.5 ns scan_en low pulse", 5);
    capture("capture with a 1.2 ns scan_en low pulse, second", 4);
    capture("capture with a 2.5 to 3.5 ns scan_en low pulse, second", 5);
    for (round = 9; round <= 12; round++) begin
      capture($sformatf("capture %0d", round), 0);
    end

    // Capture on scan_clk with test_at_speed low
    phase_start();
    test_at_speed = 1'b0;
    #(random_range(1000, 9000));
    trigger = $time;
    scan_en = 1'b0;
    #(random_range(1000, 9000));
    scan_pulses(2);
    #(random_range(1000, 9000));
    scan_en = 1'b1;
    #(random_range(1000, 5000));
    shift_start = $time;
    scan_pulses(4);
    #100;
    check_scan_pulses(CORE, trigger, shift_start, 2, "capture with test_at_speed low");
    check_scan_pulses(TX, trigger, shift_start, 2, "capture with test_at_speed low");
    check_scan_pulses(HCLK, trigger, shift_start, 2, "capture with test_at_speed low");
    check_scan_pulses(CORE, shift_start, $time, 4, "shift after capture with test_at_speed low");
    check_scan_pulses(TX, shift_start, $time, 4, "shift after capture with test_at_speed low");
    test_at_speed = 1'b1;
    #(random_range(1000, 9000));
    phase_end("capture with test_at_speed low");
    capture("capture 13, after the scan_clk capture", 0);

    // Leave test mode from shift with scan_clk stopped low
    leave_test_mode("after leaving test mode from shift, scan_clk stopped low", 1'b1, 9999);

    // Leave test mode with scan_clk stopped high
    enter_shift_mode("second test mode entry");
    phase_start();
    #(random_range(0, 4999));
    scan_clk = 1'b1;
    #(SCAN_HALF + random_range(0, 9999));
    phase_end("shift ending with scan_clk high");
    leave_test_mode("after leaving test mode, scan_clk stopped high", 1'b1, 9999);
    scan_clk = 1'b0;

    // Leave test mode in the middle of a capture, about when the clk_tx
    // controller gives its pulses
    enter_shift_mode("third test mode entry");
    capture("capture 14", 0);
    phase_start();
    #(random_range(0, 9999));
    round   = pulses[CORE];
    started = $time;
    scan_en = 1'b0;
    while (pulses[CORE] == round && $time < started + CAPTURE_WAIT) begin
      #10;
    end
    phase_end("capture cut short by test_mode");
    leave_test_mode("after leaving test mode during a capture", 1'b0, 0);

    // Second functional period and a last capture
    enter_shift_mode("fourth test mode entry");
    capture("capture 15", 0);
    leave_test_mode("after the last capture", 1'b1, 9999);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "controller simulation failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $display("FAIL  watchdog: simulation did not finish within 20 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "controller simulation timed out");
  end

endmodule

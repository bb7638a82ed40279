`timescale 1fs / 1fs

module clock_switch_tb;

  // TIMING (fs)
  // clk_full takes its period from +period_ns (1.0 ns by default). No output pulse may be shorter
  // than the shorter phase of the two sources. A switch takes at most three cycles of each source,
  // well inside SWITCH_LIMIT for any clk_full period up to about 4 ns.
  localparam time ECO_HALF = 1017250;
  localparam time SWITCH_LIMIT = 20000000;
  localparam time ECO_STEP_MAX = 300000;
  localparam time DWELL_MAX = 40000000;
  localparam time POLL = 10000;
  localparam time NEVER = 64'hFFFFFFFFFFFFFFFF;
  localparam integer RUNS = 8;
  localparam integer TOGGLES_PER_RUN = 50;
  localparam integer SWITCHES_NEEDED = 200;

  reg  clk_full;
  reg  clk_eco;
  reg  scan_clk;
  reg  test_mode;
  reg  scan_en;
  reg  select_eco;
  wire clk_core;
  wire full_on;
  wire eco_on;

  clock_switch dut (
    .clk_full   (clk_full),
    .clk_eco    (clk_eco),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select_eco (select_eco),
    .clk_core   (clk_core),
    .full_on    (full_on),
    .eco_on     (eco_on)
  );

  real    period_ns;
  time    full_half;
  time    min_pulse;
  time    settle_span;
  time    full_step_max;
  integer seed;
  integer first_seed;
  reg [31:0] seed_mix;
  integer errors;
  reg     random_start;
  reg     clocks_started;
  time    settle_time;
  time    full_offset;
  time    eco_offset;
  time    full_step;
  time    eco_step;

  function automatic time random_below(input time limit);
    reg [31:0] draw;
    begin
      draw = $random(seed);
      random_below = draw % limit;
    end
  endfunction

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $error("%0t fs: %0s", $time, message);
    end
  endtask

  // SOURCE CLOCKS
  // A phase step only lengthens one low phase, so the sources themselves never carry a short pulse.
  // The step of clk_full is up to 0.3 of its period, that of clk_eco up to 300 ps.
  initial begin
    clk_full = 1'b0;
    wait (clocks_started === 1'b1);
    #(full_offset);
    forever begin
      clk_full = 1'b1;
      #(full_half);
      clk_full = 1'b0;
      #(full_half + full_step);
      full_step = 0;
    end
  end

  initial begin
    clk_eco = 1'b0;
    wait (clocks_started === 1'b1);
    #(eco_offset);
    forever begin
      clk_eco = 1'b1;
      #(ECO_HALF);
      clk_eco = 1'b0;
      #(ECO_HALF + eco_step);
      eco_step = 0;
    end
  end

  // PULSE MONITOR
  // With an X start every pulse between two known edges is checked. A deposited random start may
  // glitch until the switch has settled, so only pulses that begin after the settling time count.
  reg  last_level;
  reg  clean_start;
  reg  high_side;
  reg  high_side_known;
  reg  rising_side;
  time last_edge;
  time shortest_high;
  time shortest_low;
  time shortest_gap;
  time width;
  integer gaps;

  initial begin
    last_level = 1'bx;
    clean_start = 1'b0;
    high_side = 1'b0;
    high_side_known = 1'b0;
    last_edge = 0;
    shortest_high = NEVER;
    shortest_low = NEVER;
    shortest_gap = NEVER;
    gaps = 0;
  end

  time last_unknown;
  reg  seen_unknown;

  initial begin
    seen_unknown = 1'b0;
    last_unknown = 0;
    #1;
    if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
      seen_unknown = 1'b1;
    end
  end

  always @(clk_core) begin
    if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
      seen_unknown = 1'b1;
      last_unknown = $time;
    end
    if ($time >= settle_time && clk_core !== 1'b0 && clk_core !== 1'b1) begin
      fail("clk_core unknown after settling");
    end
    rising_side = (eco_on === 1'b1 && clk_eco === 1'b1);
    if (clean_start && (clk_core === 1'b0 || clk_core === 1'b1) && clk_core !== last_level
        && (!random_start || last_edge >= settle_time)) begin
      width = $time - last_edge;
      if (last_level === 1'b1) begin
        if (width < shortest_high) begin
          shortest_high = width;
        end
      end else begin
        if (width < shortest_low) begin
          shortest_low = width;
        end
        // A low phase that ends with an edge of the other source is a handover gap.
        if (high_side_known && rising_side != high_side) begin
          gaps = gaps + 1;
          if (width < shortest_gap) begin
            shortest_gap = width;
          end
        end
      end
      if (width < min_pulse) begin
        $error("%0t fs: %0s pulse of %0d fs on clk_core", $time, last_level ? "high" : "low", width);
        errors = errors + 1;
      end
    end
    if (clk_core === 1'b1) begin
      high_side = rising_side;
      high_side_known = 1'b1;
    end
    clean_start = (last_level === 1'b0 || last_level === 1'b1) && (clk_core === 1'b0 || clk_core === 1'b1);
    last_level = clk_core;
    last_edge = $time;
  end

  // ENABLE MONITOR
  integer switches;
  reg     active_side;
  reg     active_known;

  initial begin
    switches = 0;
    active_known = 1'b0;
    active_side = 1'b0;
  end

  always @(full_on or eco_on) begin
    if (full_on === 1'b1 && eco_on === 1'b1 && (!random_start || $time >= settle_time)) begin
      fail("full_on and eco_on both high");
    end
    if ($time >= settle_time && (full_on !== 1'b0 && full_on !== 1'b1 || eco_on !== 1'b0 && eco_on !== 1'b1)) begin
      fail("switch status unknown after settling");
    end
    if (full_on === 1'b1 && eco_on === 1'b0 || full_on === 1'b0 && eco_on === 1'b1) begin
      if (active_known && active_side != eco_on) begin
        switches = switches + 1;
      end
      active_side = eco_on;
      active_known = 1'b1;
    end
  end

  // SWITCH TASKS
  time switch_start;
  time longest_switch;
  integer toggles;

  task automatic wait_switch(input reg target);
    begin
      switch_start = $time;
      while (!(target ? (eco_on === 1'b1 && full_on === 1'b0) : (full_on === 1'b1 && eco_on === 1'b0))
             && $time - switch_start <= SWITCH_LIMIT) begin
        #(POLL);
      end
      if ($time - switch_start > SWITCH_LIMIT) begin
        fail("switch never completed");
      end else if ($time - switch_start > longest_switch) begin
        longest_switch = $time - switch_start;
      end
    end
  endtask

  task automatic check_follows(input reg target, input time duration);
    time stop_time;
    begin
      stop_time = $time + duration;
      while ($time < stop_time) begin
        @(clk_full or clk_eco);
        #1;
        if (clk_core !== (target ? clk_eco : clk_full)) begin
          fail("clk_core does not follow the selected source");
        end
      end
    end
  endtask

  // Deposit a random state into the switch flops, as a power-up without X would leave them.
  task automatic random_power_up;
    begin
      dut.u_full_sync1.QN = $random(seed);
      dut.u_full_sync2.QN = $random(seed);
      dut.u_full_enable.QN = $random(seed);
      dut.u_eco_sync1.QN = $random(seed);
      dut.u_eco_sync2.QN = $random(seed);
      dut.u_eco_enable.QN = $random(seed);
    end
  endtask

  // STIMULUS
  integer run;
  integer step;

  initial begin
    errors = 0;
    toggles = 0;
    longest_switch = 0;
    clocks_started = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    full_half = $rtoi(period_ns * 500000.0 + 0.5);
    min_pulse = full_half < ECO_HALF ? full_half : ECO_HALF;
    settle_span = 3 * 2 * full_half + 3 * 2 * ECO_HALF;
    full_step_max = $rtoi(period_ns * 300000.0 + 0.5);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    seed_mix = seed;
    repeat (4) begin
      seed_mix = seed_mix ^ (seed_mix << 13);
      seed_mix = seed_mix ^ (seed_mix >> 17);
      seed_mix = seed_mix ^ (seed_mix << 5);
    end
    seed = seed_mix;
    random_start = $test$plusargs("random_start");
    full_offset = random_below(2 * full_half);
    eco_offset = random_below(2 * ECO_HALF);
    full_step = 0;
    eco_step = 0;
    settle_time = full_offset + eco_offset + settle_span;
    $display("seed %0d, clk_full period %0.4f ns, full offset %0d fs, eco offset %0d fs, start %0s", first_seed,
             period_ns, full_offset, eco_offset, random_start ? "random" : "X");

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    select_eco = 1'b0;
    if (random_start) begin
      random_power_up();
    end
    clocks_started = 1'b1;

    // Power-up: the switch must reach full within three cycles of each source.
    #(settle_time);
    if (full_on !== 1'b1 || eco_on !== 1'b0) begin
      fail("switch not settled to full after power-up");
    end
    if (!random_start && !seen_unknown) begin
      fail("clk_core never unknown at power-up, so the start was not from X");
    end
    $display("clk_core last unknown at %0.3f ns, settled to full by %0.3f ns", last_unknown / 1.0e6,
             settle_time / 1.0e6);
    check_follows(1'b0, 10 * 2 * full_half);

    for (run = 0; run < RUNS; run = run + 1) begin
      full_step = random_below(full_step_max);
      eco_step = random_below(ECO_STEP_MAX);
      for (step = 0; step < TOGGLES_PER_RUN; step = step + 1) begin
        #(random_below(DWELL_MAX / 8) + 1);
        select_eco = ~select_eco;
        toggles = toggles + 1;
        // One toggle in four is taken back before the switch has finished.
        if (random_below(4) == 0) begin
          #(random_below(SWITCH_LIMIT / 2) + 1);
          select_eco = ~select_eco;
          toggles = toggles + 1;
        end
        // A toggle taken back may still drop or add one whole cycle, so the source is
        // compared only once the switch has been quiet for its settling time.
        wait_switch(select_eco);
        #(settle_span);
        wait_switch(select_eco);
        check_follows(select_eco, random_below(DWELL_MAX) + 4 * ECO_HALF);
      end
    end

    $display("toggles %0d, completed switches %0d, longest switch %0.3f ns", toggles, switches,
             longest_switch / 1.0e6);
    $display("shortest pulse on clk_core: high %0.3f ps, low %0.3f ps, floor %0.3f ps",
             shortest_high / 1.0e3, shortest_low / 1.0e3, min_pulse / 1.0e3);
    $display("handover gaps %0d, shortest %0.3f ps", gaps, shortest_gap / 1.0e3);
    if (switches < SWITCHES_NEEDED) begin
      fail("too few completed switches");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "clock switch bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #(64'd200000000000);
    fail("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1, "clock switch bench timed out");
  end

endmodule

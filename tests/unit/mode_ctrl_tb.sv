`timescale 1ns / 1ps

module mode_ctrl_tb;

  // SOURCE CLOCKS
  // clk_full takes its period from +period_ns, 1.0 ns by default.
  localparam real ECO_PERIOD = 2.0345;

  reg clk_full = 1'b0;
  reg clk_eco = 1'b0;
  reg rst_core_n = 1'b0;
  real full_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", full_period)) full_period = 1.0;
    forever #(full_period / 2.0) clk_full = ~clk_full;
  end

  initial begin
    #0.3;
    forever begin
      #(ECO_PERIOD / 2.0) clk_eco = ~clk_eco;
    end
  end

  // SWITCH, RESET AND MODE CONTROL
  wire clk_core;
  wire switch_full_on;
  wire switch_eco_on;
  wire select_eco;
  wire core_reset_async;
  wire core_reset;

  clock_switch u_switch (
    .clk_full   (clk_full),
    .clk_eco    (clk_eco),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .select_eco (select_eco),
    .clk_core   (clk_core),
    .full_on    (switch_full_on),
    .eco_on     (switch_eco_on)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (1'b0),
    .reset_async (core_reset_async),
    .reset_sync  (core_reset)
  );

  reg  target_eco = 1'b0;
  reg  merge_stopped = 1'b0;
  reg  pipeline_busy = 1'b0;
  reg  slots_empty = 1'b1;
  reg  buffer_idle = 1'b1;
  reg  feed_empty = 1'b1;
  wire stop_merge;
  wire close_ports;
  wire eco_mode;
  wire change_busy;

  mode_ctrl u_mode (
    .clk            (clk_core),
    .rst            (core_reset),
    .in_reset       (core_reset_async),
    .target_eco     (target_eco),
    .merge_stopped  (merge_stopped),
    .pipeline_busy  (pipeline_busy),
    .slots_empty    (slots_empty),
    .buffer_idle    (buffer_idle),
    .feed_empty     (feed_empty),
    .lte_closed     (1'b0),
    .nr_closed      (1'b0),
    .switch_full_on (switch_full_on),
    .switch_eco_on  (switch_eco_on),
    .stop_merge     (stop_merge),
    .close_ports    (close_ports),
    .select_eco     (select_eco),
    .eco_mode       (eco_mode),
    .change_busy    (change_busy)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // DATAPATH STAND-IN
  // Busy at random while running. Once stopped, each unit goes idle after its own delay. With
  // feed_blip set, the feed reports empty for one cycle before it really is, after all other units.
  integer drain_count = 0;
  integer stop_delay = 3;
  integer busy_delay = 5;
  integer slots_delay = 8;
  integer buffer_delay = 9;
  integer feed_delay = 10;
  reg     feed_blip = 1'b0;
  integer blip_cycle = 0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      target_eco <= 1'b0;
      merge_stopped <= 1'b0;
      pipeline_busy <= 1'b0;
      slots_empty <= 1'b1;
      buffer_idle <= 1'b1;
      feed_empty <= 1'b1;
      drain_count <= 0;
    end else if (!stop_merge) begin
      merge_stopped <= 1'b0;
      pipeline_busy <= $urandom_range(0, 1) == 1;
      slots_empty <= $urandom_range(0, 3) == 0;
      buffer_idle <= $urandom_range(0, 1) == 1;
      feed_empty <= $urandom_range(0, 1) == 1;
      drain_count <= 0;
    end else begin
      drain_count <= drain_count + 1;
      merge_stopped <= drain_count >= stop_delay;
      pipeline_busy <= drain_count < busy_delay;
      slots_empty <= drain_count >= slots_delay;
      buffer_idle <= drain_count >= buffer_delay;
      feed_empty <= drain_count >= feed_delay || (feed_blip && drain_count == blip_cycle);
    end
  end

  task automatic random_delays(input reg with_blip);
    stop_delay = $urandom_range(0, 20);
    busy_delay = stop_delay + $urandom_range(0, 6);
    slots_delay = $urandom_range(0, 30);
    buffer_delay = $urandom_range(0, 30);
    feed_delay = $urandom_range(0, 30);
    feed_blip = with_blip;
    if (with_blip) begin
      blip_cycle = 32;
      feed_delay = 40;
    end
  endtask

  // CHECKERS
  // Checked from the end of the power-up reset on, since a random start state settles only in it.
  reg     powered_up = 1'b0;
  wire    drain_now = merge_stopped & ~pipeline_busy & slots_empty & buffer_idle & feed_empty;
  integer drained_run = 0;
  integer select_changes = 0;
  integer mode_changes = 0;
  reg     last_select = 1'b0;
  reg     last_mode = 1'b0;
  reg     mode_history [$];

  always @(posedge clk_core) begin
    if (drain_now) begin
      drained_run = drained_run + 1;
    end else begin
      drained_run = 0;
    end
  end

  // The select may move only after a full drain of at least two cycles, or to full in reset.
  always @(select_eco) begin
    if (select_eco !== last_select && powered_up) begin
      if (core_reset_async) begin
        if (select_eco !== 1'b0) fail("select moved to eco during reset");
      end else begin
        select_changes = select_changes + 1;
        if (drained_run < 2) fail($sformatf("select changed after only %0d drained cycles", drained_run));
        if (!stop_merge || !close_ports) fail("select changed with the merge or ports open");
      end
    end
    last_select = select_eco;
  end

  // The mode may change only once the switch shows the new side alone, and the ports reopen with it.
  always @(eco_mode) begin
    if (eco_mode !== last_mode) begin
      if (powered_up && !core_reset) begin
        mode_changes = mode_changes + 1;
        mode_history.push_back(eco_mode);
        if (eco_mode && !(switch_eco_on && !switch_full_on)) fail("eco mode before the eco side is on alone");
        if (!eco_mode && !(switch_full_on && !switch_eco_on)) fail("full mode before the full side is on alone");
        if (select_eco !== eco_mode) fail("mode differs from the select");
        #(0.01 * full_period);
        if (stop_merge || close_ports) fail("merge or ports not reopened with the mode change");
      end
      last_mode = eco_mode;
    end
  end

  always @(posedge clk_core) begin
    #(0.01 * full_period);
    if (powered_up && stop_merge !== close_ports) fail("stop_merge and close_ports differ");
    if (powered_up && !core_reset && (stop_merge || target_eco != eco_mode) && !change_busy) begin
      fail("change_busy low during a change");
    end
    if (powered_up && switch_full_on && switch_eco_on) fail("both switch sides on");
  end

  // Every pulse on the core clock is at least the shorter phase of the sources, half a full period.
  real last_core_edge = 0.0;
  real shortest_pulse = 1000.0;

  function automatic real pulse_floor();
    return (full_period < ECO_PERIOD ? full_period : ECO_PERIOD) / 2.0 - 0.0001;
  endfunction

  always @(clk_core) begin
    if (powered_up && $realtime - last_core_edge < shortest_pulse) begin
      shortest_pulse = $realtime - last_core_edge;
    end
    if (powered_up && $realtime - last_core_edge < pulse_floor()) begin
      fail($sformatf("pulse of %0.3f ns on clk_core", $realtime - last_core_edge));
    end
    last_core_edge = $realtime;
  end

  // TASKS
  task automatic set_target(input reg value);
    @(posedge clk_core);
    #(0.05 * full_period);
    target_eco = value;
  endtask

  task automatic wait_mode(input reg value, input string what);
    integer waited;
    waited = 0;
    while ((eco_mode !== value || change_busy) && waited < 5000) begin
      #(full_period);
      waited = waited + 1;
    end
    if (eco_mode !== value || change_busy) fail($sformatf("%s: mode %0d not reached", what, value));
  endtask

  // Core period over four cycles, against the source of the mode, to a hundredth of a full period
  task automatic check_core_period(input real expected, input string what);
    real start;
    real period;
    @(posedge clk_core);
    start = $realtime;
    repeat (4) @(posedge clk_core);
    period = ($realtime - start) / 4.0;
    if (period < expected - 0.01 * full_period || period > expected + 0.01 * full_period) begin
      fail($sformatf("%s: core period %0.4f ns, expected %0.4f", what, period, expected));
    end
  endtask

  // TESTS
  integer index;

  initial begin
    #20;
    powered_up = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    if (eco_mode || select_eco || stop_merge || change_busy) fail("not idle in full mode after reset");
    check_core_period(full_period, "after reset");

    // Plain changes with random drain orders
    for (index = 0; index < 6; index = index + 1) begin
      random_delays(1'b0);
      set_target(~eco_mode);
      wait_mode(~eco_mode, "plain change");
      check_core_period(eco_mode ? ECO_PERIOD : full_period, "plain change");
      repeat ($urandom_range(5, 40)) @(posedge clk_core);
    end

    // A one-cycle idle report must not start the switch
    random_delays(1'b1);
    set_target(1'b1);
    wait_mode(1'b1, "change with a one-cycle idle report");
    random_delays(1'b1);
    set_target(1'b0);
    wait_mode(1'b0, "change back with a one-cycle idle report");

    // Second command during the drain: the first change finishes, then the second follows
    mode_history.delete();
    random_delays(1'b0);
    stop_delay = 15;
    set_target(1'b1);
    repeat (4) @(posedge clk_core);
    if (!stop_merge) fail("drain not started");
    set_target(1'b0);
    wait_mode(1'b0, "second command during the drain");
    if (mode_history.size() != 2 || mode_history[0] != 1'b1 || mode_history[1] != 1'b0) begin
      fail($sformatf("second command during the drain: %0d mode changes instead of eco then full", mode_history.size()));
    end

    // Second command while the switch moves
    mode_history.delete();
    random_delays(1'b0);
    set_target(1'b1);
    @(posedge select_eco);
    #(0.2 * full_period);
    target_eco = 1'b0;
    wait_mode(1'b0, "second command during the switch");
    if (mode_history.size() != 2) fail("second command during the switch: not two changes");
    check_core_period(full_period, "back in full");

    // Core reset in eco mode: select to full at once, core on clk_full, control back to full
    random_delays(1'b0);
    set_target(1'b1);
    wait_mode(1'b1, "eco before reset");
    #(0.37 * full_period);
    rst_core_n = 1'b0;
    #0.001;
    if (select_eco !== 1'b0) fail("select not forced to full at once by the reset");
    #30;
    if (!(switch_full_on && !switch_eco_on)) fail("switch not on full during the reset");
    check_core_period(full_period, "during reset");
    if (eco_mode || stop_merge || change_busy) fail("mode control not reset");
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    if (eco_mode || select_eco || change_busy) fail("change after the reset");

    // Core reset while the switch moves to eco
    random_delays(1'b0);
    set_target(1'b1);
    @(posedge select_eco);
    #(0.3 * full_period);
    rst_core_n = 1'b0;
    #0.001;
    if (select_eco !== 1'b0) fail("select not forced to full in mid-switch");
    #40;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    if (!(switch_full_on && !switch_eco_on) || eco_mode) fail("not back in full after a reset in mid-switch");
    check_core_period(full_period, "after a reset in mid-switch");

    // Reset again during the drain, then a change in the first cycle after it
    random_delays(1'b0);
    stop_delay = 25;
    set_target(1'b1);
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    @(negedge core_reset);
    #(0.05 * full_period);
    target_eco = 1'b1;
    wait_mode(1'b1, "change right after a reset");

    $display("select changes %0d, mode changes %0d, shortest core pulse %0.3f ns", select_changes, mode_changes,
             shortest_pulse);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "mode control bench failed");
    end
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "mode control bench timed out");
  end

endmodule

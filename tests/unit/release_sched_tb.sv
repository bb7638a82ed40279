// Unit testbench of the release scheduler with stand-ins for the radio timer, the merge and the buffer.
`timescale 1ps / 1ps

module release_sched_tb;

  localparam int FRAME = 1228800;
  localparam int HALF_FRAME = 614400;

  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int WAITING = 2;
  localparam int READING = 3;

  // CLOCKS
  // The core clock takes its period in ns from +period_ns, 1.0 ns by default.
  logic clk = 1'b0;
  logic clk_rf = 1'b0;
  logic rst = 1'b1;
  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period * 500.0) clk = ~clk;
  end

  // Random phase of clk_rf against the core clock for each seed
  initial begin
    #($urandom_range(8137));
    forever #4069 clk_rf = ~clk_rf;
  end

  // DUT
  logic [23:0] rf_count_gray;
  logic [23:0] rf_capture;
  logic        rf_capture_toggle;
  logic        rf_capture_valid;
  logic        rf_timebase_valid;
  logic        timebase_valid;
  logic [20:0] time_now;
  logic        slot_free;
  logic [2:0]  free_slot;
  logic        slot_alloc = 1'b0;
  logic [5:0]  alloc_context = 6'd0;
  logic [3:0]  alloc_symbol = 4'd0;
  logic [3:0]  alloc_subframe = 4'd0;
  logic [63:0] alloc_timing = 64'd0;
  logic        symbol_complete = 1'b0;
  logic [2:0]  complete_slot = 3'd0;
  logic        read_start;
  logic [2:0]  read_slot;
  logic [13:0] read_tag;
  logic        read_accept_next = 1'b0;
  logic        read_done = 1'b0;
  logic [2:0]  read_done_slot = 3'd0;
  logic        slots_empty;
  logic        late_inc;
  logic        timebase_drop_inc;

  release_sched dut (
    .clk               (clk),
    .rst               (rst),
    .rf_count_gray     (rf_count_gray),
    .rf_capture        (rf_capture),
    .rf_capture_toggle (rf_capture_toggle),
    .rf_capture_valid  (rf_capture_valid),
    .rf_timebase_valid (rf_timebase_valid),
    .timebase_valid    (timebase_valid),
    .time_now          (time_now),
    .slot_free         (slot_free),
    .free_slot         (free_slot),
    .slot_alloc        (slot_alloc),
    .alloc_context     (alloc_context),
    .alloc_symbol      (alloc_symbol),
    .alloc_subframe    (alloc_subframe),
    .alloc_timing      (alloc_timing),
    .symbol_complete   (symbol_complete),
    .complete_slot     (complete_slot),
    .read_start        (read_start),
    .read_slot         (read_slot),
    .read_tag          (read_tag),
    .read_accept_next  (read_accept_next),
    .read_done         (read_done),
    .read_done_slot    (read_done_slot),
    .slots_empty       (slots_empty),
    .late_inc          (late_inc),
    .timebase_drop_inc (timebase_drop_inc)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int modulo_frame(input longint value);
    longint result;
    result = value % FRAME;
    if (result < 0) begin
      result += FRAME;
    end
    return int'(result);
  endfunction

  // RADIO TIMER STAND-IN (clk_rf)
  // The Gray output is registered from the binary count, so it trails the count by one cycle.
  logic [23:0] rf_count = 24'd0;
  logic        rf_flag_stage1 = 1'b0;
  logic        rf_flag = 1'b0;
  logic        rf_reset_async = 1'b1;
  logic        rf_reset_stage1 = 1'b1;
  logic        rf_reset = 1'b1;
  bit          frame_request = 1'b0;
  int          frame_preset = 0;
  bit          auto_frames = 1'b1;
  int          frames_captured = 0;

  initial begin
    rf_count_gray = 24'd0;
    rf_capture = 24'd0;
    rf_capture_toggle = 1'b0;
    rf_capture_valid = 1'b0;
  end

  // The count and capture clear two clk_rf cycles after the reset input; the flag at once.
  always @(posedge clk_rf) begin
    rf_reset_stage1 <= rf_reset_async;
    rf_reset <= rf_reset_stage1;
  end

  always @(posedge clk_rf) begin
    if (rf_reset) begin
      rf_count <= 24'd0;
      rf_count_gray <= 24'd0;
      rf_capture <= 24'd0;
      rf_capture_valid <= 1'b0;
      rf_capture_toggle <= 1'b0;
      rf_flag_stage1 <= 1'b0;
      rf_flag <= 1'b0;
    end else begin
      rf_count <= rf_count + 24'd1;
      rf_count_gray <= rf_count ^ (rf_count >> 1);
      if (frame_request || (auto_frames && rf_capture_valid && (rf_count - rf_capture == 24'(FRAME)))) begin
        rf_capture <= rf_count - 24'(frame_preset);
        rf_capture_valid <= 1'b1;
        rf_capture_toggle <= ~rf_capture_toggle;
        frame_request = 1'b0;
        frame_preset = 0;
        frames_captured++;
      end
      rf_flag_stage1 <= rf_capture_valid;
      rf_flag <= rf_flag_stage1;
    end
  end

  assign rf_timebase_valid = rf_flag & ~rf_reset_async;

  // Time in frame as the Gray output shows it now; the Gray count trails the capture by a cycle.
  function automatic int time_reference();
    logic [23:0] binary;
    logic [23:0] elapsed;
    binary = rf_count_gray;
    for (int index = 22; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ rf_count_gray[index];
    end
    elapsed = binary - rf_capture;
    return modulo_frame(longint'($signed(elapsed)));
  endfunction

  // Release time from the specification tables
  function automatic int release_reference(input int subframe, input int symbol, input logic [63:0] timing);
    int normal [14];
    int offset;
    int control;
    bit pmch;
    normal = '{0, 8832, 17600, 26368, 35136, 43904, 52672, 61440, 70272, 79040, 87808, 96576, 105344, 114112};
    control = (timing[21:20] == 2'd0) ? 1 : (timing[21:20] == 2'd3) ? 2 : int'(timing[21:20]);
    pmch = timing[subframe] && timing[10 + subframe];
    if (pmch && symbol >= control && symbol <= 5) begin
      offset = 10240 * symbol;
    end else if (pmch && symbol >= 6 && symbol <= 11) begin
      offset = 61440 + 10240 * (symbol - 6);
    end else begin
      offset = normal[symbol];
    end
    return modulo_frame(longint'(subframe) * 122880 + offset - longint'(timing[41:22]));
  endfunction

  // BUFFER STAND-IN
  // One slot in reading and one queued start; each read takes read_cycles cycles.
  int read_cycles = 40;
  bit accept_blocked = 1'b1;
  bit hold_done = 1'b0;
  int buffer_current = -1;
  int buffer_queued = -1;
  int buffer_left = 0;

  always @(negedge clk) begin
    read_done <= 1'b0;
    if (buffer_current >= 0 && !hold_done) begin
      buffer_left--;
      if (buffer_left <= 0) begin
        read_done <= 1'b1;
        read_done_slot <= 3'(buffer_current);
        buffer_current = buffer_queued;
        buffer_queued = -1;
        buffer_left = read_cycles;
      end
    end
    read_accept_next <= !rst && !accept_blocked && (buffer_queued < 0);
  end

  always @(posedge clk) begin
    if (rst) begin
      buffer_current = -1;
      buffer_queued = -1;
    end else if (read_start) begin
      if (buffer_current < 0) begin
        buffer_current = read_slot;
        buffer_left = read_cycles;
      end else begin
        buffer_queued = read_slot;
      end
    end
  end

  // CYCLE MODEL OF THE SCHEDULER
  int          model_state [5];
  int          model_release [5];
  logic [13:0] model_tag [5];
  int          model_order [5];
  int          order_next = 0;
  int          time_history [5];
  bit          valid_history [4];
  bit          expect_late = 1'b0;
  bit          expect_drop = 1'b0;
  int          grants [$];
  int          grant_times [$];
  int          grant_cycles [$];
  int          complete_cycle [5];
  int          lates = 0;
  int          drops = 0;
  int          allocs = 0;
  bit          check_time = 1'b0;
  int          time_checks = 0;
  int          previous_time = -1;

  function automatic bit is_due(input int release_time, input int time_value);
    return modulo_frame(longint'(time_value) - release_time) < HALF_FRAME;
  endfunction

  always @(posedge clk) begin
    int  expected_slot;
    int  best_distance;
    bit  expected_grant;
    int  distance;
    int  alloc_slot;
    int  discard_slot;

    cycle <= cycle + 1;
    if (rst) begin
      for (int slot = 0; slot < 5; slot++) begin
        model_state[slot] = FREE;
      end
      for (int index = 0; index < 4; index++) begin
        valid_history[index] = 1'b0;
      end
      expect_late = 1'b0;
      expect_drop = 1'b0;
      previous_time = -1;
    end else begin
      // shift the time and valid history: index 0 is this cycle
      for (int index = 4; index > 0; index--) begin
        time_history[index] = time_history[index - 1];
      end
      time_history[0] = int'(time_now);
      for (int index = 3; index > 0; index--) begin
        valid_history[index] = valid_history[index - 1];
      end
      valid_history[0] = timebase_valid;

      // time base against the radio count
      if (timebase_valid && check_time) begin
        int lag;
        lag = modulo_frame(longint'(time_reference()) - int'(time_now));
        if (lag > 1) begin
          fail($sformatf("time_now %0d, radio time %0d", time_now, time_reference()));
        end
        if (previous_time >= 0 && modulo_frame(longint'(time_now) - previous_time) > 1) begin
          fail($sformatf("time_now stepped from %0d to %0d", previous_time, time_now));
        end
        previous_time = int'(time_now);
        time_checks++;
      end else begin
        previous_time = -1;
      end

      // counter pulses from the last cycle
      if (late_inc !== expect_late) begin
        fail($sformatf("late_inc %0b, expected %0b", late_inc, expect_late));
      end
      if (timebase_drop_inc !== expect_drop) begin
        fail($sformatf("timebase_drop_inc %0b, expected %0b", timebase_drop_inc, expect_drop));
      end
      lates += late_inc;
      drops += timebase_drop_inc;

      // expected grant: largest distance at the time three cycles back, ties to the longest waiting
      expected_slot = -1;
      best_distance = -1;
      for (int slot = 0; slot < 5; slot++) begin
        if (model_state[slot] == WAITING && is_due(model_release[slot], time_history[3])) begin
          distance = modulo_frame(longint'(time_history[3]) - model_release[slot]);
          if (distance > best_distance || (distance == best_distance && model_order[slot] < model_order[expected_slot])) begin
            best_distance = distance;
            expected_slot = slot;
          end
        end
      end
      expected_grant = (expected_slot >= 0) && read_accept_next && valid_history[0] && valid_history[1]
                       && valid_history[2] && valid_history[3];
      if (read_start !== expected_grant) begin
        fail($sformatf("read_start %0b, expected %0b (slot %0d)", read_start, expected_grant, expected_slot));
      end else if (read_start) begin
        if (int'(read_slot) != expected_slot) begin
          fail($sformatf("granted slot %0d, expected slot %0d", read_slot, expected_slot));
        end
        if (read_tag !== model_tag[read_slot]) begin
          fail($sformatf("read_tag %h, expected %h", read_tag, model_tag[read_slot]));
        end
        grants.push_back(int'(read_slot));
        grant_times.push_back(time_history[3]);
        grant_cycles.push_back(cycle);
      end

      // offered slot
      if (slot_free !== (model_state[0] == FREE || model_state[1] == FREE || model_state[2] == FREE
                         || model_state[3] == FREE || model_state[4] == FREE)) begin
        fail("slot_free disagrees with the slot states");
      end
      if (slot_free && model_state[free_slot] != FREE) begin
        fail($sformatf("free_slot %0d is not free", free_slot));
      end
      if (slots_empty !== (model_state[0] == FREE && model_state[1] == FREE && model_state[2] == FREE
                           && model_state[3] == FREE && model_state[4] == FREE)) begin
        fail("slots_empty disagrees with the slot states");
      end

      // events of this cycle
      expect_late = 1'b0;
      expect_drop = 1'b0;
      discard_slot = -1;
      if (!timebase_valid) begin
        for (int slot = 4; slot >= 0; slot--) begin
          if (model_state[slot] == WAITING) begin
            discard_slot = slot;
          end
        end
      end
      if (read_start && int'(read_slot) == expected_slot) begin
        model_state[read_slot] = READING;
      end
      if (discard_slot >= 0) begin
        model_state[discard_slot] = FREE;
        expect_drop = 1'b1;
      end
      if (read_done && model_state[read_done_slot] == READING) begin
        model_state[read_done_slot] = FREE;
      end
      if (symbol_complete && model_state[complete_slot] == FILLING) begin
        model_state[complete_slot] = WAITING;
        model_order[complete_slot] = order_next++;
        complete_cycle[complete_slot] = cycle;
        expect_late = valid_history[0] && valid_history[1] && valid_history[2]
                      && is_due(model_release[complete_slot], time_history[2]);
      end
      if (slot_alloc && slot_free) begin
        alloc_slot = int'(free_slot);
        alloc_cycle[alloc_slot] = cycle;
        model_state[alloc_slot] = FILLING;
        model_release[alloc_slot] = release_reference(int'(alloc_subframe), int'(alloc_symbol), alloc_timing);
        model_tag[alloc_slot] = {alloc_subframe, alloc_symbol, alloc_context};
        allocs++;
      end
    end
  end

  // MERGE STAND-IN
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Allocate the offered slot for a release time; returns the slot.
  task automatic allocate(input int release_time, output int slot);
    int subframe;
    int lead;
    subframe = (release_time / 122880 + 1) % 10;
    lead = modulo_frame(longint'(subframe) * 122880 - release_time);
    @(negedge clk);
    while (!slot_free) @(negedge clk);
    slot = int'(free_slot);
    slot_alloc <= 1'b1;
    alloc_context <= 6'($urandom_range(47));
    alloc_symbol <= 4'd0;
    alloc_subframe <= 4'(subframe);
    alloc_timing <= {22'($urandom), 20'(lead), 2'($urandom), 20'd0};
    @(negedge clk);
    slot_alloc <= 1'b0;
    alloc_timing <= 64'($urandom);
  endtask

  task automatic allocate_fields(input int subframe, input int symbol, input logic [63:0] timing, output int slot);
    @(negedge clk);
    while (!slot_free) @(negedge clk);
    slot = int'(free_slot);
    slot_alloc <= 1'b1;
    alloc_context <= 6'($urandom_range(47));
    alloc_symbol <= 4'(symbol);
    alloc_subframe <= 4'(subframe);
    alloc_timing <= timing;
    @(negedge clk);
    slot_alloc <= 1'b0;
  endtask

  // The merge completes a symbol hundreds of cycles after its allocation; keep at least eight here,
  // because the release time is ready six cycles after the allocation.
  int alloc_cycle [5];

  task automatic complete(input int slot);
    while (cycle - alloc_cycle[slot] < 8) @(posedge clk);
    @(negedge clk);
    symbol_complete <= 1'b1;
    complete_slot <= 3'(slot);
    @(negedge clk);
    symbol_complete <= 1'b0;
    complete_slot <= 3'($urandom);
  endtask

  // A preset frame start moves the time base; the tracking check is off until the caller resumes it.
  task automatic frame_start(input int preset);
    int captured;
    check_time = 1'b0;
    captured = frames_captured;
    frame_preset = preset;
    frame_request = 1'b1;
    while (frames_captured == captured) @(posedge clk);
  endtask

  task automatic wait_valid();
    while (!timebase_valid) @(posedge clk);
  endtask

  task automatic wait_time(input int target);
    while (modulo_frame(longint'(time_now) - target) >= HALF_FRAME) @(posedge clk);
  endtask

  task automatic expect_grants(input string name, input int expected [$]);
    if (grants.size() != expected.size()) begin
      fail($sformatf("%s: %0d grants, expected %0d", name, grants.size(), expected.size()));
    end else begin
      for (int index = 0; index < expected.size(); index++) begin
        if (grants[index] != expected[index]) begin
          fail($sformatf("%s: grant %0d went to slot %0d, expected slot %0d", name, index, grants[index], expected[index]));
        end
      end
    end
  endtask

  // SCENARIOS
  int slot_a;
  int slot_b;
  int slot_c;
  int slot_d;
  int slot_e;
  int slot_x;
  int slot_y;
  int slot_z;
  int slot_w;
  int slot_l;
  int slot_h;
  int half_time;
  int steady;
  int slot_q;
  int slot_u;
  int slot_v;
  int base_time;
  int base_lates;
  int base_drops;
  int mismatches;
  int expected_order [$];

  initial begin
    for (int slot = 0; slot < 5; slot++) begin
      model_state[slot] = FREE;
      model_order[slot] = 0;
      model_release[slot] = 0;
    end
    wait_cycles(6);
    @(negedge clk);
    rst = 1'b0;
    rf_reset_async = 1'b0;

    // 1: no valid time base before the first capture
    wait_cycles(400);
    if (timebase_valid) begin
      fail("time base valid before any frame start");
    end
    frame_start(FRAME - 3000);
    wait_valid();
    wait_cycles(20);
    check_time = 1'b1;
    $display("bring-up: valid after the first capture, time %0d", time_now);

    // 2: release order with ties, a slot not yet due, and late counting
    base_lates = lates;
    base_time = int'(time_now);
    grants.delete();
    accept_blocked = 1'b1;
    allocate(modulo_frame(base_time - 1000), slot_a);
    allocate(modulo_frame(base_time - 5000), slot_b);
    allocate(modulo_frame(base_time - 5000), slot_c);
    allocate(modulo_frame(base_time + 400), slot_d);
    allocate(modulo_frame(base_time - 600000), slot_e);
    if (slot_free) begin
      fail("slot offered with all five allocated");
    end
    complete(slot_a);
    complete(slot_c);
    complete(slot_b);
    complete(slot_e);
    complete(slot_d);
    wait_cycles(10);
    accept_blocked = 1'b0;
    while (grants.size() < 5) @(posedge clk);
    wait_cycles(read_cycles * 2 + 5);
    expected_order = '{slot_e, slot_c, slot_b, slot_a, slot_d};
    expect_grants("order", expected_order);
    if (modulo_frame(longint'(grant_times[4]) - model_release[slot_d]) > 0) begin
      fail($sformatf("slot not released at its time: distance %0d", modulo_frame(longint'(grant_times[4]) - model_release[slot_d])));
    end
    if (lates - base_lates != 4) begin
      fail($sformatf("order: %0d late symbols, expected 4", lates - base_lates));
    end
    if (!slots_empty) begin
      fail("slots not empty after the order test");
    end
    $display("order: grants %p, %0d late", grants, lates - base_lates);

    // 3: release across the frame wrap
    frame_start(FRAME - 1500);
    wait_cycles(30);
    check_time = 1'b1;
    base_lates = lates;
    grants.delete();
    grant_times.delete();
    grant_cycles.delete();
    allocate(FRAME - 1800, slot_x);
    allocate(FRAME - 700, slot_y);
    allocate(300, slot_z);
    allocate(modulo_frame(longint'(time_now) + 300000), slot_w);
    allocate(FRAME - 100, slot_l);
    complete(slot_z);
    complete(slot_y);
    complete(slot_w);
    complete(slot_x);
    wait_time(400);
    // a symbol of the old frame that completes after the frame start is due at once, and late
    complete(slot_l);
    wait_cycles(read_cycles * 2 + 10);
    expected_order = '{slot_x, slot_y, slot_z, slot_l};
    expect_grants("wrap", expected_order);
    if (grant_times.size() == 4) begin
      if (grant_times[1] != model_release[slot_y] || grant_times[2] != model_release[slot_z]) begin
        fail($sformatf("wrap: released at times %0d and %0d, expected %0d and %0d",
                       grant_times[1], grant_times[2], model_release[slot_y], model_release[slot_z]));
      end
      if (grant_cycles[3] != complete_cycle[slot_l] + 1) begin
        fail("wrap: late symbol of the old frame not granted at once");
      end
    end
    if (lates - base_lates != 2) begin
      fail($sformatf("wrap: %0d late symbols, expected 2", lates - base_lates));
    end
    $display("wrap: grants %p at times %p, %0d late", grants, grant_times, lates - base_lates);

    // a distance of exactly F/2 is not due: completed then, the symbol is neither released nor late
    base_lates = lates;
    grants.delete();
    allocate(modulo_frame(longint'(time_now) - HALF_FRAME + 40), slot_h);
    half_time = modulo_frame(longint'(model_release[slot_h]) + HALF_FRAME);
    steady = 0;
    while (steady < 3) begin
      @(posedge clk);
      steady = (int'(time_now) == half_time) ? steady + 1 : 0;
    end
    complete(slot_h);
    wait_cycles(200);
    if (grants.size() != 0 || lates != base_lates) begin
      fail("symbol at a distance of F/2 released or counted late");
    end
    $display("half frame: a symbol completed at distance F/2 waits");

    // 4: time base lost by an rf reset: waiting slots freed and counted, the reading slot finishes
    base_drops = drops;
    grants.delete();
    grant_cycles.delete();
    allocate(modulo_frame(longint'(time_now) + 200000), slot_q);
    allocate(modulo_frame(longint'(time_now) - 10), slot_v);
    allocate(modulo_frame(longint'(time_now) - 50), slot_u);
    complete(slot_q);
    hold_done = 1'b1;
    complete(slot_v);
    while (grants.size() < 1) @(posedge clk);
    if (grant_cycles[0] != complete_cycle[slot_v] + 1) begin
      fail($sformatf("due slot granted %0d cycles after its completion", grant_cycles[0] - complete_cycle[slot_v]));
    end
    @(negedge clk);
    rf_reset_async = 1'b1;
    while (timebase_valid) @(posedge clk);
    check_time = 1'b0;
    base_lates = lates;
    // due by the last time seen, but completed with the time base invalid: dropped, not late
    complete(slot_u);
    wait_cycles(30);
    if (drops - base_drops != 4) begin
      fail($sformatf("rf reset: %0d slots dropped, expected 4", drops - base_drops));
    end
    if (lates != base_lates) begin
      fail("late counted with the time base invalid");
    end
    if (slots_empty) begin
      fail("reading slot freed by the time-base loss");
    end
    hold_done = 1'b0;
    wait_cycles(read_cycles + 5);
    if (!slots_empty) begin
      fail("slots not empty after the read finished");
    end
    @(negedge clk);
    rf_reset_async = 1'b0;
    wait_cycles(100);
    if (timebase_valid) begin
      fail("time base valid after an rf reset without a frame start");
    end
    frame_start(0);
    wait_valid();
    wait_cycles(20);
    check_time = 1'b1;
    $display("rf reset: %0d slots dropped, time %0d after the new frame start", drops - base_drops, time_now);

    // 5: core reset alone: invalid until the next frame start
    wait_cycles(50);
    @(negedge clk);
    rst = 1'b1;
    check_time = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(300);
    if (timebase_valid) begin
      fail("time base valid after a core reset without a frame start");
    end
    frame_start(FRAME - 50000);
    wait_valid();
    wait_cycles(20);
    check_time = 1'b1;
    wait_cycles(2000);
    $display("core reset: valid again after the next frame start, time %0d", time_now);

    // 6: random traffic around the current time, many equal release times
    accept_blocked = 1'b0;
    base_lates = lates;
    grants.delete();
    for (int step = 0; step < 3000; step++) begin
      int choice;
      int slot;
      choice = $urandom_range(9);
      if (choice < 3 && slot_free) begin
        allocate(modulo_frame(longint'(time_now) + 200 * ($urandom_range(6) - 4)), slot);
      end else if (choice < 6) begin
        int filling [$];
        for (int index = 0; index < 5; index++) begin
          if (model_state[index] == FILLING) begin
            filling.push_back(index);
          end
        end
        if (filling.size() > 0) begin
          complete(filling[$urandom_range(filling.size() - 1)]);
        end
      end else if (choice == 6) begin
        accept_blocked = ($urandom_range(3) == 0);
        read_cycles = 1 + $urandom_range(60);
      end else begin
        wait_cycles($urandom_range(40));
      end
    end
    accept_blocked = 1'b0;
    wait_cycles(3000);
    $display("random: %0d grants, %0d late", grants.size(), lates - base_lates);
    read_cycles = 40;

    // 7: release times for every subframe, symbol, PMCH setting and control symbol count
    check_time = 1'b0;
    accept_blocked = 1'b1;
    mismatches = 0;
    for (int subframe = 0; subframe < 10; subframe++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int control = 0; control < 4; control++) begin
          for (int symbol = 0; symbol < 14; symbol++) begin
            logic [63:0] timing;
            int slot;
            timing = {$urandom, $urandom};
            timing[21:20] = 2'(control);
            timing[subframe] = (kind != 0);
            timing[10 + subframe] = (kind == 2);
            timing[41:22] = (symbol % 3 == 0) ? 20'hFFFFF : 20'($urandom);
            allocate_fields(subframe, symbol, timing, slot);
            wait_cycles(5);
            if (dut.release_time[slot] != 21'(model_release[slot])) begin
              mismatches++;
              if (mismatches <= 5) begin
                fail($sformatf("subframe %0d symbol %0d kind %0d control %0d: release %0d, expected %0d",
                               subframe, symbol, kind, control, dut.release_time[slot], model_release[slot]));
              end
            end
            if (!slot_free) begin
              @(negedge clk);
              rst = 1'b1;
              @(negedge clk);
              rst = 1'b0;
            end
          end
        end
      end
    end
    $display("release times: %0d allocations checked, %0d mismatches", allocs, mismatches);

    $display("total: %0d allocations, %0d late, %0d time-base drops, %0d time checks", allocs, lates, drops, time_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "release scheduler bench failed");
    end
    $finish;
  end

  initial begin
    #(64'd2000 * 1000 * 1000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "release scheduler bench timed out");
  end

endmodule

`timescale 1ns / 1ps

module ring_tb;

  // CLOCKS AND RESETS
  // clk_core takes its period from +period_ns, 1.0 ns by default.
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever begin
      #5 clk_ring = ~clk_ring;
    end
  end

  wire core_reset_async;
  wire core_reset;
  wire ring_reset_async;
  wire ring_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (1'b0),
    .reset_async (core_reset_async),
    .reset_sync  (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .reset_n_in  (rst_ring_n),
    .test_mode   (1'b0),
    .reset_async (ring_reset_async),
    .reset_sync  (ring_reset)
  );

  // DESIGN
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in = 8'd0;
  wire        ring_out_valid;
  wire [7:0]  ring_out;

  wire        ring_request;
  wire        ring_write;
  wire [15:0] ring_address;
  wire [31:0] ring_write_data;
  wire        ring_ack;
  wire [31:0] ring_read_data;
  wire [1:0]  ring_status;
  wire        core_reset_flag;
  wire        core_reset_flag_ack;

  reg         conflict_inc = 1'b0;
  reg         late_inc = 1'b0;
  reg         drop_inc = 1'b0;
  reg         align_drop_inc = 1'b0;
  reg  [1:0]  timebase_drop_inc = 2'd0;
  reg         collision_inc = 1'b0;
  reg         symbol_fed_inc = 1'b0;
  reg         mode_eco = 1'b0;
  reg         change_busy = 1'b0;
  reg         timebase_valid = 1'b0;
  reg         ports_closed = 1'b0;
  reg  [20:0] time_now = 21'd0;
  wire        control_eco;

  wire        table_request;
  wire        table_write;
  wire [6:0]  table_row;
  wire [63:0] table_write_data;
  reg         table_done = 1'b0;
  reg  [63:0] table_read_data = 64'd0;

  ring_regs u_regs (
    .clk                 (clk_core),
    .rst                 (core_reset),
    .in_reset            (core_reset_async),
    .ring_request        (ring_request),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_ack            (ring_ack),
    .ring_read_data      (ring_read_data),
    .ring_status         (ring_status),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack),
    .conflict_inc        (conflict_inc),
    .late_inc            (late_inc),
    .drop_inc            (drop_inc),
    .align_drop_inc      (align_drop_inc),
    .timebase_drop_inc   (timebase_drop_inc),
    .collision_inc       (collision_inc),
    .symbol_fed_inc      (symbol_fed_inc),
    .mode_eco            (mode_eco),
    .change_busy         (change_busy),
    .timebase_valid      (timebase_valid),
    .ports_closed        (ports_closed),
    .time_now            (time_now),
    .control_eco         (control_eco),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_row           (table_row),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data)
  );

  ring_node u_ring (
    .clk                 (clk_ring),
    .rst                 (ring_reset),
    .in_reset            (ring_reset_async),
    .ring_in_valid       (ring_in_valid),
    .ring_in             (ring_in),
    .ring_out_valid      (ring_out_valid),
    .ring_out            (ring_out),
    .core_request        (ring_request),
    .core_write          (ring_write),
    .core_address        (ring_address),
    .core_write_data     (ring_write_data),
    .core_ack            (ring_ack),
    .core_read_data      (ring_read_data),
    .core_status         (ring_status),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // CONTEXT TABLE STAND-IN
  // Answers one access after table_delay cycles and, like the real table, drops it in core reset.
  reg  [63:0] table_rows [0:127];
  integer     table_delay = 2;
  integer     table_countdown = 0;
  reg         table_busy = 1'b0;
  integer     table_writes = 0;
  integer     table_reads = 0;

  always @(posedge clk_core) begin
    table_done <= 1'b0;
    if (core_reset) begin
      table_busy <= 1'b0;
    end else if (table_busy) begin
      if (table_countdown == 0) begin
        table_busy <= 1'b0;
        table_done <= 1'b1;
        if (table_write) begin
          table_rows[table_row] <= table_write_data;
          table_writes = table_writes + 1;
        end else begin
          table_read_data <= table_rows[table_row];
          table_reads = table_reads + 1;
        end
      end else begin
        table_countdown <= table_countdown - 1;
      end
    end else if (table_request && !table_done) begin
      table_busy <= 1'b1;
      table_countdown <= table_delay;
    end
  end

  // RING DRIVER
  task automatic send_bytes(input [55:0] packet, input integer count);
    integer index;
    for (index = 0; index < count; index = index + 1) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in = packet[55 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'd0;
  endtask

  task automatic send_packet(input [55:0] packet);
    send_bytes(packet, 7);
  endtask

  // Two packets on consecutive cycles: the second starts while the node holds the first.
  task automatic send_two(input [55:0] first, input [55:0] second);
    integer index;
    for (index = 0; index < 14; index = index + 1) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in = (index < 7) ? first[55 - 8 * index -: 8] : second[55 - 8 * (index - 7) -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
  endtask

  function automatic [55:0] request(input write, input [3:0] hop, input [15:0] address, input [31:0] data);
    request = {1'b0, write, 2'd0, hop, address, data};
  endfunction

  function automatic [55:0] response(input write, input [1:0] status, input [15:0] address, input [31:0] data);
    response = {1'b1, write, status, 4'd0, address, data};
  endfunction

  // RING MONITOR
  reg  [55:0] received [$];
  reg  [55:0] assembling;
  integer     received_bytes = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      assembling = {assembling[47:0], ring_out};
      received_bytes = received_bytes + 1;
      if (received_bytes == 7) begin
        received.push_back(assembling);
        received_bytes = 0;
      end
    end else if (received_bytes != 0) begin
      // A ring reset may cut a packet short, anything else may not.
      if (!ring_reset_async) begin
        fail("gap inside an output packet");
      end
      received_bytes = 0;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_reset_async && ring_out_valid) begin
      fail("ring_out_valid high during ring reset");
    end
  end

  // CORE ACCESS MONITOR
  integer core_requests = 0;

  always @(posedge ring_request) begin
    core_requests = core_requests + 1;
  end

  task automatic expect_packet(input [55:0] expected, input string what);
    integer waited;
    waited = 0;
    while (received.size() == 0 && waited < 400) begin
      @(posedge clk_ring);
      waited = waited + 1;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: no packet", what));
    end else begin
      if (received[0] !== expected) begin
        fail($sformatf("%s: got %014h, expected %014h", what, received[0], expected));
      end
      received.delete(0);
    end
  endtask

  task automatic expect_silence(input integer cycles, input string what);
    repeat (cycles) @(posedge clk_ring);
    if (received.size() != 0) begin
      fail($sformatf("%s: unexpected packet %014h", what, received[0]));
      received.delete();
    end
  endtask

  task automatic read_check(input [15:0] address, input [1:0] status, input [31:0] data, input string what);
    send_packet(request(1'b0, 4'd0, address, 32'h0BAD0BAD));
    expect_packet(response(1'b0, status, address, data), what);
  endtask

  task automatic write_check(input [15:0] address, input [31:0] data, input [1:0] status, input string what);
    send_packet(request(1'b1, 4'd0, address, data));
    expect_packet(response(1'b1, status, address, data), what);
  endtask

  task automatic pulse_core(input integer which, input integer times);
    repeat (times) begin
      @(posedge clk_core);
      #(0.1 * core_period);
      case (which)
        0: conflict_inc = 1'b1;
        4: timebase_drop_inc = 2'b11;
        5: timebase_drop_inc = 2'b01;
        6: symbol_fed_inc = 1'b1;
        default: late_inc = 1'b1;
      endcase
      @(posedge clk_core);
      #(0.1 * core_period);
      conflict_inc = 1'b0;
      late_inc = 1'b0;
      timebase_drop_inc = 2'd0;
      symbol_fed_inc = 1'b0;
    end
  endtask

  task automatic wait_flag_clear;
    integer waited;
    waited = 0;
    while ((core_reset_flag || core_reset_flag_ack) && waited < 2000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (core_reset_flag || core_reset_flag_ack) begin
      fail("core reset flag handshake did not finish");
    end
  endtask

  // Core reset pulse of the given number of half core periods
  task automatic pulse_core_reset(input integer halves);
    rst_core_n = 1'b0;
    repeat (halves) #(core_period / 2.0);
    rst_core_n = 1'b1;
  endtask

  // FLAG HANDSHAKE TRACE
  reg flag_seen_high = 1'b0;
  reg ack_seen_high = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset_flag) begin
      flag_seen_high = 1'b1;
    end
    if (core_reset_flag_ack) begin
      ack_seen_high = 1'b1;
    end
  end

  // COUNT HOLD REFERENCE
  // Cycle by cycle: the events of a cycle reach the counter a cycle later, the hold written in an
  // execute cycle E drops the events from E + 1 on, and a clearing write leaves the events of the
  // cycle before it. While hold_check is set every counter must equal its reference at each falling
  // edge. The reference starts from the counters' values.
  reg         hold_check = 1'b0;
  reg         every_cycle = 1'b0;
  reg         reference_hold = 1'b0;
  reg  [31:0] reference_value [0:6];
  reg  [1:0]  reference_amount [0:6];
  integer     hold_set_cycle = -1;
  integer     hold_clear_cycle = -1;
  integer     core_cycle = 0;
  integer     hold_mismatches = 0;

  function automatic [1:0] event_amount(input integer index);
    case (index)
      0: event_amount = {1'b0, conflict_inc};
      1: event_amount = {1'b0, late_inc};
      2: event_amount = {1'b0, drop_inc};
      3: event_amount = {1'b0, align_drop_inc};
      4: event_amount = {1'b0, timebase_drop_inc[0]} + {1'b0, timebase_drop_inc[1]};
      5: event_amount = {1'b0, collision_inc};
      default: event_amount = {1'b0, symbol_fed_inc};
    endcase
  endfunction

  task automatic reference_start;
    integer index;
    for (index = 0; index < 7; index = index + 1) begin
      reference_value[index] = u_regs.counter_value[index];
      reference_amount[index] = u_regs.counter_amount[index];
    end
    reference_hold = u_regs.count_hold;
    hold_check = 1'b1;
  endtask

  always @(posedge clk_core) begin : reference
    integer index;
    reg [32:0] sum;
    core_cycle = core_cycle + 1;
    if (hold_check && !core_reset) begin
      for (index = 0; index < 7; index = index + 1) begin
        sum = {1'b0, reference_value[index]} + reference_amount[index];
        if (u_regs.counter_clear[index]) reference_value[index] = {30'd0, reference_amount[index]};
        else reference_value[index] = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        reference_amount[index] = reference_hold ? 2'd0 : event_amount(index);
      end
      if (u_regs.state == 3'd2 && u_regs.access_write && u_regs.read_select == 4'd1) begin
        if (u_regs.access_data[1] && !reference_hold) hold_set_cycle = core_cycle;
        if (!u_regs.access_data[1] && reference_hold) hold_clear_cycle = core_cycle;
        reference_hold = u_regs.access_data[1];
      end
    end
  end

  always @(negedge clk_core) begin : reference_compare
    integer index;
    if (hold_check && !core_reset) begin
      for (index = 0; index < 7; index = index + 1) begin
        if (u_regs.counter_value[index] !== reference_value[index]) begin
          hold_mismatches = hold_mismatches + 1;
          if (hold_mismatches <= 10)
            fail($sformatf("counter %0d is %0d in cycle %0d, the hold rule gives %0d (hold set in %0d, cleared in %0d)",
                           index, u_regs.counter_value[index], core_cycle, reference_value[index],
                           hold_set_cycle, hold_clear_cycle));
        end
      end
    end
  end

  // An event on every counter in every cycle while every_cycle is set
  always @(posedge clk_core) begin
    if (every_cycle) begin
      #(0.1 * core_period);
      conflict_inc = 1'b1;
      late_inc = 1'b1;
      drop_inc = 1'b1;
      align_drop_inc = 1'b1;
      timebase_drop_inc = 2'b11;
      collision_inc = 1'b1;
      symbol_fed_inc = 1'b1;
    end
  end

  task automatic events_stop;
    every_cycle = 1'b0;
    @(posedge clk_core);
    #(0.1 * core_period);
    conflict_inc = 1'b0;
    late_inc = 1'b0;
    drop_inc = 1'b0;
    align_drop_inc = 1'b0;
    timebase_drop_inc = 2'd0;
    collision_inc = 1'b0;
    symbol_fed_inc = 1'b0;
  endtask

  // The counters' values, read over the ring
  reg [31:0] held_values [0:6];

  task automatic read_counter(input integer index, output [31:0] value);
    send_packet(request(1'b0, 4'd0, 16'h0010 + index[15:0], 32'h0));
    wait (received.size() != 0);
    value = received[0][31:0];
    received.delete(0);
  endtask

  task automatic expect_held_values(input string what);
    integer index;
    reg [31:0] value;
    for (index = 0; index < 7; index = index + 1) begin
      read_counter(index, value);
      if (value !== held_values[index]) fail($sformatf("%s: counter %0d reads %0d, held at %0d", what, index, value, held_values[index]));
    end
  endtask

  // One event on every counter in the cycle at a given distance from the execute cycle E of a
  // CONTROL write that sets or clears COUNT_HOLD. The access starts in the cycle two before E, so the
  // event is placed from there.
  task automatic edge_trial(input set, input integer distance);
    reg [31:0] start_values [0:6];
    reg [31:0] after;
    integer item;
    reg counted;
    write_check(16'h0001, set ? 32'h00000001 : 32'h00000003, 2'd0, "CONTROL before an edge trial");
    reference_start();
    for (item = 0; item < 7; item = item + 1) start_values[item] = u_regs.counter_value[item];
    fork
      write_check(16'h0001, set ? 32'h00000003 : 32'h00000001, 2'd0, "CONTROL write of an edge trial");
      begin
        wait (u_regs.access_start);
        repeat (2 + distance) @(posedge clk_core);
        #(0.1 * core_period);
        conflict_inc = 1'b1;
        late_inc = 1'b1;
        drop_inc = 1'b1;
        align_drop_inc = 1'b1;
        timebase_drop_inc = 2'b01;
        collision_inc = 1'b1;
        symbol_fed_inc = 1'b1;
        @(posedge clk_core);
        #(0.1 * core_period);
        conflict_inc = 1'b0;
        late_inc = 1'b0;
        drop_inc = 1'b0;
        align_drop_inc = 1'b0;
        timebase_drop_inc = 2'd0;
        collision_inc = 1'b0;
        symbol_fed_inc = 1'b0;
      end
    join
    repeat (3) @(posedge clk_core);
    counted = set ? (distance <= 0) : (distance > 0);
    for (item = 0; item < 7; item = item + 1) begin
      read_counter(item, after);
      if (after !== start_values[item] + (counted ? 32'd1 : 32'd0))
        fail($sformatf("%s write, event %0d cycles from E: counter %0d went from %0d to %0d", set ? "setting" : "clearing",
                       distance, item, start_values[item], after));
    end
    $display("edge trial: %0s write, event at E%0s%0d %0s", set ? "setting" : "clearing", distance < 0 ? "" : "+", distance,
             counted ? "counted" : "held");
    hold_check = 1'b0;
  endtask

  // TESTS
  integer requests_before;
  integer writes_before;
  integer index;
  reg [31:0] value;

  initial begin
    #20;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_flag_clear();
    if (!flag_seen_high || !ack_seen_high) begin
      fail("power-up reset flag was not acknowledged by the node");
    end

    // Register reads and writes
    read_check(16'h0000, 2'd0, 32'h47524431, "ID");
    write_check(16'h0001, 32'h00000001, 2'd0, "CONTROL write");
    if (control_eco !== 1'b1) fail("control_eco not set");
    read_check(16'h0001, 2'd0, 32'h00000001, "CONTROL read");
    mode_eco = 1'b1;
    change_busy = 1'b0;
    timebase_valid = 1'b1;
    ports_closed = 1'b1;
    time_now = 21'h1ABCDE;
    read_check(16'h0002, 2'd0, 32'h0000000D, "STATUS");
    read_check(16'h0003, 2'd0, 32'h001ABCDE, "TIME");
    write_check(16'h0000, 32'h12345678, 2'd0, "write to ID ignored");
    read_check(16'h0000, 2'd0, 32'h47524431, "ID after write");
    read_check(16'h0004, 2'd0, 32'h00000020, "REVISION");
    write_check(16'h0004, 32'hFFFFFFFF, 2'd0, "write to REVISION ignored");
    read_check(16'h0004, 2'd0, 32'h00000020, "REVISION after write");

    // Counters
    pulse_core(0, 5);
    pulse_core(4, 3);
    pulse_core(5, 1);
    pulse_core(6, 2);
    read_check(16'h0010, 2'd0, 32'd5, "CONFLICT_COUNT");
    read_check(16'h0014, 2'd0, 32'd7, "TB_DROP_COUNT adds both pulses");
    read_check(16'h0016, 2'd0, 32'd2, "SYMBOL_COUNT");
    write_check(16'h0010, 32'hFFFFFFFF, 2'd0, "clear CONFLICT_COUNT");
    read_check(16'h0010, 2'd0, 32'd0, "CONFLICT_COUNT after clear");
    read_check(16'h0014, 2'd0, 32'd7, "TB_DROP_COUNT untouched");
    u_regs.counter[1].value = 32'hFFFFFFFE;
    pulse_core(1, 3);
    read_check(16'h0011, 2'd0, 32'hFFFFFFFF, "LATE_COUNT saturates");
    u_regs.counter[4].value = 32'hFFFFFFFE;
    pulse_core(4, 1);
    read_check(16'h0014, 2'd0, 32'hFFFFFFFF, "TB_DROP_COUNT saturates on a double step");

    // CONTROL bits: bit 1 is COUNT_HOLD, bits 31:2 read 0
    write_check(16'h0001, 32'h00000002, 2'd0, "CONTROL write of COUNT_HOLD");
    if (control_eco !== 1'b0) fail("CONTROL bit 1 reached the mode");
    read_check(16'h0001, 2'd0, 32'h00000002, "CONTROL reads COUNT_HOLD");
    write_check(16'h0001, 32'hFFFFFFFF, 2'd0, "CONTROL write of all ones");
    read_check(16'h0001, 2'd0, 32'h00000003, "CONTROL reads both bits");
    write_check(16'h0001, 32'hFFFFFFFD, 2'd0, "CONTROL write of all ones but COUNT_HOLD");
    read_check(16'h0001, 2'd0, 32'h00000001, "CONTROL reads the mode alone");

    // Events in every cycle on every counter across a setting write, clearing writes and a clearing
    // CONTROL write, held to the cycle rule
    write_check(16'h0010, 32'h0, 2'd0, "clear CONFLICT_COUNT");
    for (index = 2; index < 7; index = index + 1) write_check(16'h0010 + index[15:0], 32'h0, 2'd0, "clear a counter");
    reference_start();
    every_cycle = 1'b1;
    write_check(16'h0001, 32'h00000003, 2'd0, "set COUNT_HOLD with events in every cycle");
    if (hold_set_cycle < 0) fail("setting write not seen");
    repeat (3) @(posedge clk_core);
    for (index = 0; index < 7; index = index + 1) held_values[index] = u_regs.counter_value[index];
    if (held_values[0] == 0 || held_values[6] == 0) fail("no events counted before the hold");
    expect_held_values("events in every cycle while held");
    write_check(16'h0016, 32'h0, 2'd0, "clear SYMBOL_COUNT while held");
    write_check(16'h0011, 32'h1234, 2'd0, "clear LATE_COUNT while held");
    held_values[6] = 32'h0;
    held_values[1] = 32'h0;
    repeat (50) @(posedge clk_core);
    expect_held_values("after clearing writes while held");
    write_check(16'h0001, 32'h00000001, 2'd0, "clear COUNT_HOLD with events in every cycle");
    if (hold_clear_cycle <= hold_set_cycle) fail("clearing write not seen");
    $display("hold set in cycle %0d and cleared in cycle %0d", hold_set_cycle, hold_clear_cycle);
    read_counter(6, value);
    if (value == 0) fail("SYMBOL_COUNT does not count after the hold ends");
    events_stop();
    repeat (3) @(posedge clk_core);

    // single events in the cycles around each write: in E of the setting write one still counts,
    // from E + 1 none does, in E of the clearing write none does and from E + 1 on they count
    for (index = -2; index <= 2; index = index + 1) begin
      edge_trial(1'b1, index);
      edge_trial(1'b0, index);
    end

    // a core reset clears COUNT_HOLD
    write_check(16'h0001, 32'h00000002, 2'd0, "set COUNT_HOLD before a core reset");
    hold_check = 1'b0;
    pulse_core_reset(8);
    wait_flag_clear();
    read_check(16'h0001, 2'd0, 32'h00000000, "CONTROL after a core reset with COUNT_HOLD");
    if (u_regs.count_hold !== 1'b0) fail("COUNT_HOLD not cleared by the core reset");
    pulse_core(6, 3);
    read_check(16'h0016, 2'd0, 32'd3, "SYMBOL_COUNT counts after a core reset that ended a hold");
    write_check(16'h0001, 32'h00000001, 2'd0, "CONTROL back to eco");

    // Bad addresses
    read_check(16'h0005, 2'd2, 32'd0, "bad read");
    read_check(16'h0017, 2'd2, 32'd0, "bad counter read");
    write_check(16'h2000, 32'hCAFEF00D, 2'd2, "bad write");
    read_check(16'h10C0, 2'd2, 32'd0, "context 48 is bad");

    // Context window
    write_check(16'h1014, 32'hAAAA0001, 2'd0, "stage config low");
    if (table_writes != 0) fail("staging write reached the table");
    write_check(16'h1015, 32'hBBBB0002, 2'd0, "write config high");
    if (table_rows[10] !== 64'hBBBB0002AAAA0001) fail("config row of context 5 wrong");
    write_check(16'h1016, 32'hCCCC0003, 2'd0, "stage timing low");
    table_delay = 9;
    write_check(16'h1017, 32'hDDDD0004, 2'd0, "write timing high");
    if (table_rows[11] !== 64'hDDDD0004CCCC0003) fail("timing row of context 5 wrong");
    read_check(16'h1014, 2'd0, 32'hAAAA0001, "window read k0");
    read_check(16'h1015, 2'd0, 32'hBBBB0002, "window read k1");
    read_check(16'h1016, 2'd0, 32'hCCCC0003, "window read k2");
    read_check(16'h1017, 2'd0, 32'hDDDD0004, "window read k3");
    table_delay = 2;
    write_check(16'h10BC, 32'h00000047, 2'd0, "stage context 47");
    write_check(16'h10BD, 32'h47000000, 2'd0, "write context 47");
    if (table_rows[94] !== 64'h4700000000000047) fail("config row of context 47 wrong");

    // Forwarding
    requests_before = core_requests;
    send_packet(request(1'b0, 4'd3, 16'h0001, 32'h01020304));
    expect_packet(request(1'b0, 4'd2, 16'h0001, 32'h01020304), "request forwarded with hop - 1");
    send_packet({8'h95, 16'h0002, 32'h0A0B0C0D});
    expect_packet({8'h95, 16'h0002, 32'h0A0B0C0D}, "response forwarded unchanged");
    send_packet({8'hE0, 16'h0003, 32'h11223344});
    expect_packet({8'hE0, 16'h0003, 32'h11223344}, "write response forwarded unchanged");
    if (core_requests != requests_before) fail("forwarded packet reached the core");

    // A packet that starts while one is held is dropped
    send_two(request(1'b0, 4'd0, 16'h0000, 32'd0), request(1'b0, 4'd1, 16'h0001, 32'd0));
    expect_packet(response(1'b0, 2'd0, 16'h0000, 32'h47524431), "held packet answered");
    expect_silence(60, "second packet dropped");
    send_two(request(1'b0, 4'd2, 16'h0001, 32'h5), request(1'b0, 4'd0, 16'h0001, 32'd0));
    expect_packet(request(1'b0, 4'd1, 16'h0001, 32'h5), "held forward sent");
    expect_silence(60, "access behind a held forward dropped");
    read_check(16'h0001, 2'd0, 32'h00000001, "node takes packets again");

    // A gap discards a partial packet
    send_bytes(request(1'b1, 4'd0, 16'h0001, 32'h0), 3);
    send_packet(request(1'b0, 4'd0, 16'h0000, 32'h0));
    expect_packet(response(1'b0, 2'd0, 16'h0000, 32'h47524431), "packet after a gap");
    expect_silence(40, "partial packet discarded");
    if (control_eco !== 1'b1) fail("partial write executed");

    // Core reset while the core waits for the table: CORE_RESET, the write is never done afterwards
    table_delay = 40;
    writes_before = table_writes;
    flag_seen_high = 1'b0;
    ack_seen_high = 1'b0;
    fork
      send_packet(request(1'b1, 4'd0, 16'h1015, 32'h99990009));
      begin
        @(posedge table_request);
        #(3.0 * core_period);
        pulse_core_reset(8);
      end
    join
    expect_packet(response(1'b1, 2'd1, 16'h1015, 32'd0), "CORE_RESET during a table write");
    wait_flag_clear();
    if (!flag_seen_high || !ack_seen_high) fail("reset flag handshake not seen");
    expect_silence(50, "nothing more after the reset");
    if (table_writes != writes_before) fail("table write performed although answered CORE_RESET");
    if (table_request) fail("table request still pending after the reset");
    table_delay = 2;
    if (control_eco !== 1'b0) fail("CONTROL not cleared by core reset");

    // Core reset while the node's request waits for the core: no phantom execution afterwards
    requests_before = core_requests;
    fork
      send_packet(request(1'b1, 4'd0, 16'h0001, 32'h00000001));
      begin
        @(posedge ring_request);
        #(0.3 * core_period);
        pulse_core_reset(4);
      end
    join
    expect_packet(response(1'b1, 2'd1, 16'h0001, 32'd0), "CORE_RESET for a pending request");
    repeat (100) @(posedge clk_ring);
    if (control_eco !== 1'b0) fail("phantom execution of the request after core reset");
    if (core_requests != requests_before + 1) fail("node raised the request more than once");
    wait_flag_clear();
    read_check(16'h0001, 2'd0, 32'h00000000, "CONTROL after reset");

    // An access that arrives while the core is held in reset is answered by the node alone
    requests_before = core_requests;
    rst_core_n = 1'b0;
    #60;
    send_packet(request(1'b0, 4'd0, 16'h0000, 32'd0));
    expect_packet(response(1'b0, 2'd1, 16'h0000, 32'd0), "read during core reset");
    if (core_requests != requests_before) fail("node raised a core request during core reset");
    rst_core_n = 1'b1;
    wait_flag_clear();

    // An access that starts in the first cycle after the core reset ends
    fork
      pulse_core_reset(20);
      begin
        #(10.0 * core_period);
        send_packet(request(1'b1, 4'd0, 16'h0001, 32'h00000001));
      end
    join
    begin : first_after
      reg [55:0] answer;
      integer waited;
      waited = 0;
      while (received.size() == 0 && waited < 400) begin
        @(posedge clk_ring);
        waited = waited + 1;
      end
      if (received.size() == 0) begin
        fail("no answer to the access after core reset");
      end else begin
        answer = received[0];
        received.delete(0);
        repeat (100) @(posedge clk_ring);
        if (answer === response(1'b1, 2'd1, 16'h0001, 32'd0)) begin
          if (control_eco !== 1'b0) fail("write answered CORE_RESET but executed");
          $display("access right after core reset: CORE_RESET, not executed");
        end else if (answer === response(1'b1, 2'd0, 16'h0001, 32'h00000001)) begin
          if (control_eco !== 1'b1) fail("write answered OK but not executed");
          $display("access right after core reset: OK, executed once");
        end else begin
          fail($sformatf("unexpected answer %014h after core reset", answer));
        end
      end
    end
    wait_flag_clear();
    write_check(16'h0001, 32'h00000000, 2'd0, "CONTROL write after the handshake");

    // Ring reset in mid-packet
    send_bytes(request(1'b1, 4'd0, 16'h0001, 32'h00000001), 4);
    rst_ring_n = 1'b0;
    #25;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    expect_silence(30, "packet cut by ring reset dropped");
    read_check(16'h0001, 2'd0, 32'h00000000, "first access after ring reset");

    // Ring reset while the node's access is pending: the next access gets its own data
    fork
      send_packet(request(1'b0, 4'd0, 16'h0000, 32'd0));
      begin
        @(posedge ring_request);
        #2;
        rst_ring_n = 1'b0;
      end
    join
    #25;
    rst_ring_n = 1'b1;
    expect_silence(20, "no answer for the abandoned access");
    read_check(16'h0003, 2'd0, 32'h001ABCDE, "access after ring reset gets its own data");

    // Ring reset while a response is being sent
    send_packet(request(1'b0, 4'd4, 16'h0001, 32'h00000077));
    @(posedge ring_out_valid);
    #12;
    rst_ring_n = 1'b0;
    #25;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    received.delete();
    read_check(16'h0000, 2'd0, 32'h47524431, "access after reset in mid-send");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "ring bench failed");
    end
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "ring bench timed out");
  end

endmodule

// Unit test of the ingress port: hunting, counting, close, look-ahead room, throughput and loss.
`timescale 1ns/1ps

module ingress_fifo_tb #(
  parameter DEPTH = 16
);

  localparam SYMBOL_BEATS = 600;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         in_reset = 1'b1;
  reg         port_valid = 1'b0;
  reg  [63:0] port_data = 64'd0;
  reg  [15:0] port_tag = 16'd0;
  reg         close = 1'b0;
  reg         lookahead_room = 1'b1;
  reg         pop = 1'b0;

  wire        port_ready;
  wire        closed;
  wire        first_accepted;
  wire [5:0]  first_context;
  wire        last_accepted;
  wire        head_valid;
  wire [63:0] head_data;
  wire [15:0] head_tag;

  always #0.5 clk = ~clk;

  ingress_fifo #(
    .DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .in_reset        (in_reset),
    .test_enable     (1'b0),
    .port_valid      (port_valid),
    .port_ready      (port_ready),
    .port_data       (port_data),
    .port_tag        (port_tag),
    .close           (close),
    .closed          (closed),
    .lookahead_room  (lookahead_room),
    .first_accepted  (first_accepted),
    .first_context   (first_context),
    .last_accepted   (last_accepted),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_tag        (head_tag),
    .pop             (pop)
  );

  // SOURCE AND SINK SETTINGS
  reg [79:0]  source [$];       // {tag, data} still to offer
  reg [79:0]  expected [$];     // {tag, data} expected at the head
  integer     valid_percent = 100;
  integer     pop_percent = 100;
  integer     errors = 0;
  integer     accepted_count = 0;
  integer     popped_count = 0;
  integer     cycle = 0;
  integer     measure_from = -1;
  integer     measure_to = -1;
  integer     first_accept_cycle = 0;
  integer     last_accept_cycle = 0;
  integer     ready_low_cycles = 0;
  integer     highest_count = 0;
  integer     fifo_count = 0;
  integer     empty_accept_cycle = -1;
  integer     head_delay = -1;
  reg         previous_head_valid = 1'b0;

  // Reference port state
  reg         model_hunting = 1'b1;
  integer     model_index = 0;
  reg         expect_first_pulse = 1'b0;
  reg         expect_last_pulse = 1'b0;
  reg  [5:0]  expect_context = 6'd0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // DRIVE (falling edge)
  always @(negedge clk) begin
    if (source.size() > 0 && $urandom_range(99) < valid_percent) begin
      port_valid <= 1'b1;
      port_tag <= source[0][79:64];
      port_data <= source[0][63:0];
    end else begin
      port_valid <= 1'b0;
      port_data <= {$urandom, $urandom};
      port_tag <= 16'($urandom);
    end
    pop <= head_valid && ($urandom_range(99) < pop_percent);
  end

  // CHECK (rising edge, values of the cycle that ends)
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_reset && port_ready) begin
      fail("port_ready high during reset");
    end

    // Pulses belong to the beat taken at the previous edge
    if (!rst) begin
      if (first_accepted !== expect_first_pulse) begin
        fail($sformatf("first_accepted %0b, expected %0b", first_accepted, expect_first_pulse));
      end
      if (expect_first_pulse && first_context !== expect_context) begin
        fail("first_context mismatch");
      end
      if (last_accepted !== expect_last_pulse) begin
        fail($sformatf("last_accepted %0b, expected %0b", last_accepted, expect_last_pulse));
      end
    end
    expect_first_pulse = 1'b0;
    expect_last_pulse = 1'b0;

    if (accepted_count >= measure_from && accepted_count < measure_to && !port_ready) begin
      ready_low_cycles = ready_low_cycles + 1;
    end

    if (!rst && port_valid && port_ready) begin
      accepted_count = accepted_count + 1;
      if (accepted_count == measure_from) begin
        first_accept_cycle = cycle;
      end
      if (accepted_count == measure_to) begin
        last_accept_cycle = cycle;
      end
      void'(source.pop_front());
      if (model_hunting) begin
        if (port_tag[15]) begin
          model_hunting = 1'b0;
          model_index = 1;
          expect_first_pulse = 1'b1;
          expect_context = port_tag[5:0];
          if (expected.size() == 0) begin
            empty_accept_cycle = cycle;
          end
          expected.push_back({port_tag, port_data});
        end
      end else begin
        expected.push_back({1'b0, port_tag[14:0], port_data});
        if (model_index == SYMBOL_BEATS - 1) begin
          model_hunting = 1'b1;
          expect_last_pulse = 1'b1;
        end
        model_index = model_index + 1;
      end
    end

    // A first beat taken into an empty FIFO reaches the head after the port register and four delay stages
    if (!rst && head_valid && !previous_head_valid && empty_accept_cycle >= 0) begin
      if (head_delay < 0) begin
        head_delay = cycle - empty_accept_cycle;
      end else if (cycle - empty_accept_cycle != head_delay) begin
        fail($sformatf("head delay %0d cycles, before %0d", cycle - empty_accept_cycle, head_delay));
      end
      empty_accept_cycle = -1;
    end
    previous_head_valid = head_valid;

    if (!rst && pop) begin
      if (!head_valid) begin
        fail("pop without head_valid");
      end else if (expected.size() == 0) begin
        fail("head holds a beat that was never kept");
      end else begin
        if ({head_tag, head_data} !== expected[0]) begin
          fail($sformatf("head %h/%h expected %h", head_tag, head_data, expected[0]));
        end
        void'(expected.pop_front());
        popped_count = popped_count + 1;
      end
    end

    if (dut.store_write && !dut.store_read && int'(dut.queued) == DEPTH - 1) begin
      fail("write into a full FIFO");
    end
    fifo_count = int'(dut.head_valid) + int'(dut.queued);
    if (fifo_count > DEPTH) begin
      fail("FIFO count above DEPTH");
    end
    if (fifo_count > highest_count) begin
      highest_count = fifo_count;
    end
  end

  // STIMULUS HELPERS
  function automatic [79:0] make_beat(input integer context_id, input integer index, input bit owned);
    reg [15:0] tag;
    begin
      tag = {(index == 0), owned, 4'd3, 4'd5, context_id[5:0]};
      make_beat = {tag, $urandom, $urandom};
    end
  endfunction

  task automatic add_symbol(input integer context_id);
    for (integer index = 0; index < SYMBOL_BEATS; index = index + 1) begin
      source.push_back(make_beat(context_id, index, 1'($urandom_range(1))));
    end
  endtask

  task automatic add_stray(input integer count);
    for (integer index = 0; index < count; index = index + 1) begin
      source.push_back({1'b0, 15'h7fff, $urandom, $urandom});
    end
  endtask

  task automatic wait_drained(input integer limit);
    integer waited;
    waited = 0;
    while ((source.size() > 0 || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (source.size() > 0 || expected.size() > 0) begin
      fail($sformatf("not drained: %0d to offer, %0d expected", source.size(), expected.size()));
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    in_reset = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    in_reset = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    source.delete();
    expected.delete();
    model_hunting = 1'b1;
  endtask

  // TESTS
  initial begin
    reset_block();

    // Hunting after reset, stray first bit inside a symbol
    add_stray(7);
    add_symbol(5);
    source[7 + 100][79] = 1'b1;
    add_stray(3);
    add_symbol(6);
    wait_drained(4000);
    $display("hunting: accepted %0d, popped %0d", accepted_count, popped_count);
    if (popped_count != 2 * SYMBOL_BEATS) begin
      fail("hunting: wrong number of kept beats");
    end

    // Sustained throughput, one beat a cycle with pops every cycle
    valid_percent = 100;
    pop_percent = 100;
    measure_from = accepted_count + 1;
    measure_to = accepted_count + 3 * SYMBOL_BEATS;
    ready_low_cycles = 0;
    add_symbol(7);
    add_symbol(8);
    add_symbol(9);
    wait (accepted_count >= measure_to);
    $display("throughput: %0d beats in %0d cycles, ready low %0d cycles", 3 * SYMBOL_BEATS, last_accept_cycle - first_accept_cycle + 1, ready_low_cycles);
    if (ready_low_cycles != 0 || last_accept_cycle - first_accept_cycle + 1 != 3 * SYMBOL_BEATS) begin
      fail("throughput below one beat a cycle");
    end
    wait_drained(200);

    // Random valid and pop, stalls long enough to fill the FIFO
    for (integer round = 0; round < 12; round = round + 1) begin
      valid_percent = $urandom_range(20, 100);
      pop_percent = (round % 3 == 0) ? 0 : $urandom_range(10, 100);
      add_stray($urandom_range(0, 4));
      add_symbol(round);
      repeat (300) @(posedge clk);
      pop_percent = $urandom_range(30, 100);
    end
    wait_drained(40000);
    $display("random: accepted %0d, popped %0d, highest FIFO count %0d of %0d", accepted_count, popped_count, highest_count, DEPTH);
    if (highest_count != DEPTH) begin
      fail("random: the stalls never filled the FIFO");
    end

    // Close in mid-symbol: the symbol completes, the next first beat waits
    valid_percent = 100;
    pop_percent = 100;
    add_symbol(20);
    add_symbol(21);
    wait (source.size() == SYMBOL_BEATS + 300);
    @(negedge clk);
    close = 1'b1;
    wait (source.size() == SYMBOL_BEATS);
    repeat (100) @(posedge clk);
    if (source.size() != SYMBOL_BEATS) begin
      fail("close: a beat of the next symbol was accepted");
    end
    if (!closed) begin
      fail("close: closed not set after the symbol boundary");
    end
    @(negedge clk);
    close = 1'b0;
    wait_drained(2000);
    $display("close mid-symbol: checked");

    // Close while idle: ready falls at once and closed rises
    repeat (20) @(posedge clk);
    @(negedge clk);
    close = 1'b1;
    @(posedge clk);
    #0.1;
    if (port_ready) begin
      fail("close while idle: ready still high");
    end
    @(posedge clk);
    #0.1;
    if (!closed) begin
      fail("close while idle: closed not set");
    end
    add_symbol(22);
    repeat (50) @(posedge clk);
    if (source.size() != SYMBOL_BEATS) begin
      fail("close while idle: a first beat was accepted");
    end
    @(negedge clk);
    close = 1'b0;
    wait_drained(2000);
    $display("close idle: checked");

    // No look-ahead room: only the first beat is held back
    add_symbol(23);
    add_symbol(24);
    wait (source.size() == SYMBOL_BEATS + 200);
    @(negedge clk);
    lookahead_room = 1'b0;
    wait (source.size() == SYMBOL_BEATS);
    repeat (80) @(posedge clk);
    if (source.size() != SYMBOL_BEATS) begin
      fail("room: first beat accepted without look-ahead room");
    end
    if (closed) begin
      fail("room: closed set without close");
    end
    @(negedge clk);
    lookahead_room = 1'b1;
    wait_drained(2000);
    $display("lookahead room: checked");

    // Reset in mid-symbol, then hunting again
    add_symbol(30);
    wait (source.size() == 250);
    reset_block();
    add_stray(5);
    source.push_back(make_beat(31, 7, 1'b0));
    add_symbol(31);
    wait_drained(3000);
    $display("reset mid-symbol: checked");

    $display("accepted %0d beats, popped %0d beats, head %0d cycles after the accepting edge", accepted_count, popped_count, head_delay);
    if (head_delay != 6) begin
      fail("first beat does not reach the head in the cycle after the fourth delay stage");
    end
    if (errors == 0) begin
      $display("PASS ingress_fifo_tb");
    end else begin
      $display("FAIL ingress_fifo_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL ingress_fifo_tb: time-out");
    $fatal(1);
  end

endmodule

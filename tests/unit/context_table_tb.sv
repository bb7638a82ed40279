// Unit test of the context table: look-ahead order and latency, ring access in free cycles, the merge's
// timing-word reads in cycles that both leave free, reset.
`timescale 1ns/1ps

module context_table_tb;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         lookahead_request = 1'b0;
  reg  [5:0]  lookahead_context = 6'd0;
  reg         head_pop = 1'b0;
  reg         access_request = 1'b0;
  reg         access_write = 1'b0;
  reg  [6:0]  access_row = 7'd0;
  reg  [63:0] access_write_data = 64'd0;
  reg         order_request = 1'b0;
  reg  [5:0]  order_context = 6'd0;

  wire        lookahead_room;
  wire        head_valid;
  wire [63:0] head_config;
  wire [63:0] head_timing;
  wire        access_done;
  wire [63:0] access_read_data;
  wire        order_return;
  wire [63:0] order_timing;

  always #0.5 clk = ~clk;

  context_table dut (
    .clk                (clk),
    .rst                (rst),
    .lookahead_request  (lookahead_request),
    .lookahead_context  (lookahead_context),
    .lookahead_room     (lookahead_room),
    .head_valid         (head_valid),
    .head_config        (head_config),
    .head_timing        (head_timing),
    .head_pop           (head_pop),
    .order_request      (order_request),
    .order_context      (order_context),
    .order_return       (order_return),
    .order_timing       (order_timing),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_row         (access_row),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  wire        macro_enable = dut.u_sram.chip_enable;
  wire        macro_write = dut.u_sram.write_enable;
  wire [6:0]  macro_address = dut.u_sram.address;
  wire [63:0] macro_write_data = dut.u_sram.write_data;

  // REFERENCE STATE
  reg  [63:0] table_model [0:127];
  reg [127:0] expected_heads [$];     // {config, timing} in request order
  integer     errors = 0;
  integer     cycle = 0;
  integer     reserved_model = 0;
  integer     ring_accesses = 0;
  integer     lookahead_count = 0;
  integer     worst_latency = 0;
  integer     worst_ring_wait = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // MONITOR (rising edge, values of the cycle that ends)
  reg         lookahead_stage1 = 1'b0;
  reg         lookahead_stage2 = 1'b0;
  reg  [5:0]  context_stage1 = 6'd0;
  reg  [5:0]  context_stage2 = 6'd0;
  reg  [63:0] config_read = 64'd0;
  integer     request_cycle [$];
  bit         queue_empty_at_request [$];
  reg         ring_expected_read = 1'b0;
  reg  [63:0] ring_read_value = 64'd0;
  integer     ring_done_count = 0;
  integer     ring_op_count = 0;
  integer     ring_request_cycle = -1;
  reg         previous_head_valid = 1'b0;
  // A macro cycle that is not the look-ahead's is the merge's when order_return follows it, else
  // the ring's, so it is judged in the next cycle.
  reg         other_pending = 1'b0;
  reg  [6:0]  other_address;
  reg         other_write;
  reg  [63:0] other_write_data;
  reg         other_ring_request;
  reg  [6:0]  other_ring_row;
  reg         other_ring_write;
  reg  [63:0] other_ring_data;
  reg         other_order_request;
  reg  [5:0]  other_order_context;
  integer     order_reads = 0;
  integer     order_returns = 0;
  integer     order_request_cycle = -1;
  integer     worst_order_wait = 0;
  reg  [63:0] order_value = 64'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (macro_enable !== 1'b0 || macro_write !== 1'b0) begin
        fail("macro enable high during reset");
      end
      lookahead_stage1 = 1'b0;
      lookahead_stage2 = 1'b0;
      other_pending = 1'b0;
      if (order_return !== 1'b0) begin
        fail("order_return during reset");
      end
      reserved_model = 0;
      expected_heads.delete();
      request_cycle.delete();
      queue_empty_at_request.delete();
    end else begin
      // Look-ahead owns the macro in the two cycles after its request
      if (lookahead_stage2) begin
        if (!macro_enable || macro_write || macro_address !== {context_stage2, 1'b1}) begin
          fail($sformatf("timing read of context %0d not at the macro", context_stage2));
        end
        expected_heads.push_back({config_read, table_model[{context_stage2, 1'b1}]});
      end
      if (lookahead_stage1) begin
        if (!macro_enable || macro_write || macro_address !== {context_stage1, 1'b0}) begin
          fail($sformatf("config read of context %0d not at the macro", context_stage1));
        end
        config_read = table_model[{context_stage1, 1'b0}];
      end

      // The other macro cycle of the cycle before: the merge's read or the ring's access
      if (other_pending) begin
        other_pending = 1'b0;
        if (order_return) begin
          order_reads = order_reads + 1;
          if (!other_order_request || other_write || other_address !== {other_order_context, 1'b1}) begin
            fail("order read with the wrong row or direction, or without a request");
          end
          order_value = table_model[other_address];
        end else begin
          ring_op_count = ring_op_count + 1;
          if (!other_ring_request) begin
            fail("macro access without a request");
          end
          if (other_address !== other_ring_row || other_write !== other_ring_write) begin
            fail("ring access with the wrong row or direction");
          end
          if (other_write) begin
            if (other_write_data !== other_ring_data) begin
              fail("ring write data mismatch");
            end
            table_model[other_address] = other_write_data;
          end else begin
            ring_read_value = table_model[other_address];
          end
        end
      end else if (order_return) begin
        fail("order_return without an order read");
      end
      if (order_return) begin
        order_returns = order_returns + 1;
        if (order_timing !== order_value) begin
          fail($sformatf("order timing word %h expected %h", order_timing, order_value));
        end
        if (order_request_cycle >= 0 && cycle - order_request_cycle > worst_order_wait) begin
          worst_order_wait = cycle - order_request_cycle;
        end
      end

      // Look-ahead reads are checked above; any other macro cycle is judged in the next one
      if (macro_enable && !lookahead_stage1 && !lookahead_stage2) begin
        other_pending = 1'b1;
        other_address = macro_address;
        other_write = macro_write;
        other_write_data = macro_write_data;
        other_ring_request = access_request;
        other_ring_row = access_row;
        other_ring_write = access_write;
        other_ring_data = access_write_data;
        other_order_request = order_request;
        other_order_context = order_context;
      end

      lookahead_stage2 = lookahead_stage1;
      context_stage2 = context_stage1;
      lookahead_stage1 = lookahead_request;
      context_stage1 = lookahead_context;

      // Ring completion
      if (access_done) begin
        ring_done_count = ring_done_count + 1;
        if (!access_request) begin
          fail("access_done without a request");
        end
        // Read data holds the last read through later writes.
        if (access_read_data !== ring_read_value) begin
          fail($sformatf("ring read data %h expected %h", access_read_data, ring_read_value));
        end
        if (ring_request_cycle >= 0 && cycle - ring_request_cycle > worst_ring_wait) begin
          worst_ring_wait = cycle - ring_request_cycle;
        end
      end

      // Room and queue
      if (lookahead_room !== (reserved_model < 2)) begin
        fail($sformatf("lookahead_room %0b with %0d reserved", lookahead_room, reserved_model));
      end
      if (lookahead_request) begin
        lookahead_count = lookahead_count + 1;
        reserved_model = reserved_model + 1;
        request_cycle.push_back(cycle);
        queue_empty_at_request.push_back(reserved_model == 1);
      end
      if (head_valid && !previous_head_valid && request_cycle.size() > 0) begin
        if (queue_empty_at_request[0] && cycle - request_cycle[0] > worst_latency) begin
          worst_latency = cycle - request_cycle[0];
        end
      end
      if (request_cycle.size() > 0 && queue_empty_at_request[0] && !head_valid && cycle - request_cycle[0] > 5) begin
        fail("look-ahead latency above 5 cycles");
        void'(queue_empty_at_request.pop_front());
        queue_empty_at_request.push_front(1'b0);
      end
      if (head_valid && expected_heads.size() == 0) begin
        fail("head_valid with nothing read");
      end
      if (head_pop) begin
        if (!head_valid) begin
          fail("pop without head_valid");
        end else begin
          if ({head_config, head_timing} !== expected_heads[0]) begin
            fail($sformatf("head %h %h expected %h", head_config, head_timing, expected_heads[0]));
          end
          void'(expected_heads.pop_front());
          void'(request_cycle.pop_front());
          void'(queue_empty_at_request.pop_front());
          reserved_model = reserved_model - 1;
        end
      end
    end
    previous_head_valid = head_valid && !head_pop;
  end

  // REQUESTERS
  task automatic ring_access(input bit write, input [6:0] row, input [63:0] data);
    integer done_before;
    done_before = ring_done_count;
    @(negedge clk);
    access_request = 1'b1;
    access_write = write;
    access_row = row;
    access_write_data = data;
    ring_request_cycle = cycle;
    while (ring_done_count == done_before) begin
      @(negedge clk);
    end
    access_request = 1'b0;
    access_write = 1'($urandom_range(1));
    access_row = 7'($urandom);
    access_write_data = {$urandom, $urandom};
    ring_accesses = ring_accesses + 1;
  endtask

  // As the merge does: the request holds until the cycle after order_return.
  task automatic order_read(input [5:0] context_id);
    integer returns_before;
    returns_before = order_returns;
    @(negedge clk);
    order_request = 1'b1;
    order_context = context_id;
    order_request_cycle = cycle;
    while (order_returns == returns_before) begin
      @(negedge clk);
    end
    @(negedge clk);
    order_request = 1'b0;
    order_context = 6'($urandom);
  endtask

  task automatic lookahead(input [5:0] context_id);
    @(negedge clk);
    lookahead_request = 1'b1;
    lookahead_context = context_id;
    @(negedge clk);
    lookahead_request = 1'b0;
    lookahead_context = 6'($urandom);
  endtask

  task automatic pop_head();
    while (!head_valid) begin
      @(negedge clk);
    end
    head_pop = 1'b1;
    @(negedge clk);
    head_pop = 1'b0;
  endtask

  // RANDOM TRAFFIC
  reg random_running = 1'b0;

  always @(negedge clk) begin
    if (random_running) begin
      head_pop <= head_valid && $urandom_range(99) < 5;
    end
  end

  task automatic random_lookahead(input integer count);
    for (integer index = 0; index < count; index = index + 1) begin
      while (!lookahead_room) begin
        @(negedge clk);
      end
      lookahead(6'($urandom_range(47)));
      repeat ($urandom_range(1, 30)) @(negedge clk);
    end
  endtask

  task automatic random_order(input integer count);
    for (integer index = 0; index < count; index = index + 1) begin
      order_read(6'($urandom_range(63)));
      repeat ($urandom_range(0, 12)) @(negedge clk);
    end
  endtask

  task automatic random_ring(input integer count);
    for (integer index = 0; index < count; index = index + 1) begin
      ring_access(1'($urandom_range(1)), 7'($urandom_range(95)), {$urandom, $urandom});
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  endtask

  // TESTS
  initial begin
    for (integer row = 0; row < 128; row = row + 1) begin
      table_model[row] = 64'bx;
    end

    // Requests during reset must not reach the macro
    access_request = 1'b1;
    access_write = 1'b1;
    order_request = 1'b1;
    repeat (3) lookahead(6'd3);
    access_request = 1'b0;
    order_request = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // Load every context row, then read some back
    for (integer row = 0; row < 96; row = row + 1) begin
      ring_access(1'b1, row[6:0], {$urandom, $urandom});
    end
    for (integer index = 0; index < 20; index = index + 1) begin
      ring_access(1'b0, 7'($urandom_range(95)), 64'd0);
    end
    $display("ring: %0d accesses, worst wait %0d cycles", ring_accesses, worst_ring_wait);
    if (worst_ring_wait != 3) begin
      fail("ring access on an idle macro not done in 3 cycles");
    end

    // Order reads on an idle macro and on one the ring and the look-ahead keep busy
    order_read(6'd33);
    if (worst_order_wait != 2 || order_value !== table_model[67]) begin
      fail($sformatf("order read on an idle macro answered after %0d cycles", worst_order_wait));
    end
    fork
      order_read(6'd12);
      ring_access(1'b1, 7'd25, 64'hfeed_face_0000_0001);
      lookahead(6'd12);
    join
    $display("order reads: %0d, worst wait %0d cycles", order_reads, worst_order_wait);
    if (worst_order_wait < 5) begin
      fail("order read not held back by the look-ahead and the ring");
    end
    pop_head();
    order_read(6'd12);
    if (order_value !== 64'hfeed_face_0000_0001) begin
      fail("order read does not see the ring write");
    end

    // Single look-ahead and its latency
    lookahead(6'd17);
    repeat (8) @(negedge clk);
    pop_head();
    $display("look-ahead: latency %0d cycles", worst_latency);

    // Queue order and room
    lookahead(6'd4);
    repeat (5) @(negedge clk);
    lookahead(6'd40);
    @(negedge clk);
    if (lookahead_room) begin
      fail("room still high with two contexts queued");
    end
    repeat (8) @(negedge clk);
    pop_head();
    pop_head();
    @(negedge clk);
    if (!lookahead_room || head_valid) begin
      fail("queue not empty after two pops");
    end

    // Ring write meets a look-ahead of the same row: the look-ahead reads first
    fork
      lookahead(6'd9);
      ring_access(1'b1, 7'd18, 64'h0123_4567_89ab_cdef);
    join
    repeat (6) @(negedge clk);
    pop_head();
    lookahead(6'd9);
    repeat (8) @(negedge clk);
    if (head_config !== 64'h0123_4567_89ab_cdef) begin
      fail("second look-ahead does not see the ring write");
    end
    pop_head();
    $display("collision: checked");

    // Random mix
    random_running = 1'b1;
    fork
      random_lookahead(400);
      random_ring(1500);
      random_order(600);
    join
    random_running = 1'b0;
    repeat (10) @(negedge clk);
    while (head_valid) begin
      pop_head();
    end
    $display("random: %0d look-aheads, %0d ring accesses, %0d ring macro cycles, worst ring wait %0d cycles, %0d order reads, worst order wait %0d cycles",
             lookahead_count, ring_accesses, ring_op_count, worst_ring_wait, order_reads, worst_order_wait);
    if (order_reads != order_returns) begin
      fail($sformatf("%0d order reads at the macro for %0d answers", order_reads, order_returns));
    end
    if (worst_ring_wait != 5) begin
      fail("ring access not served in the first free cycle, or never delayed by a look-ahead");
    end

    // Core reset in mid-traffic keeps the table
    lookahead(6'd21);
    fork
      ring_access(1'b0, 7'd42, 64'd0);
      begin
        @(negedge clk);
        rst = 1'b1;
        lookahead_request = 1'b1;
        repeat (4) @(negedge clk);
        lookahead_request = 1'b0;
        rst = 1'b0;
      end
    join
    lookahead(6'd21);
    repeat (8) @(negedge clk);
    pop_head();
    $display("reset: checked");

    $display("worst look-ahead latency %0d cycles, %0d ring accesses", worst_latency, ring_done_count);
    if (errors == 0 && worst_latency <= 5 && worst_latency > 0) begin
      $display("PASS context_table_tb");
    end else begin
      $display("FAIL context_table_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL context_table_tb: time-out");
    $fatal(1);
  end

endmodule

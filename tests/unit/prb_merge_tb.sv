// Unit test of the merge: pairing, drops, alignment, PRB selection, NR priority, boundaries, completion and stop.
// Alignment follows release order, with the timing word of each head's context.
`timescale 1ns/1ps

module prb_merge_tb;

  localparam SYMBOL_BEATS = 600;
  localparam CAPACITY = 21;        // port register, four delay stages and 16 FIFO entries
  localparam MAX_SYMBOLS = 400;
  localparam LTE = 0;
  localparam NR = 1;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  reg         lte_head_valid = 1'b0;
  reg  [63:0] lte_head_data = 64'd0;
  reg  [15:0] lte_head_tag = 16'd0;
  wire        lte_pop;
  reg         lte_last_accepted = 1'b0;
  reg         nr_head_valid = 1'b0;
  reg  [63:0] nr_head_data = 64'd0;
  reg  [15:0] nr_head_tag = 16'd0;
  wire        nr_pop;
  reg         nr_last_accepted = 1'b0;
  reg         context_valid = 1'b0;
  reg  [63:0] context_config = 64'd0;
  reg  [63:0] context_timing = 64'd0;
  wire        context_pop;
  wire        order_request;
  wire [5:0]  order_context;
  reg         order_return = 1'b0;
  reg  [63:0] order_timing = 64'd0;
  reg         eco_mode = 1'b0;
  reg         stop = 1'b0;
  wire        stopped;
  wire        busy;
  reg         timebase_valid = 1'b1;
  wire        slot_free;
  wire [2:0]  free_slot;
  wire        slot_alloc;
  wire [5:0]  alloc_context;
  wire [3:0]  alloc_symbol;
  wire [3:0]  alloc_subframe;
  wire [63:0] alloc_timing;
  wire        symbol_complete;
  wire [2:0]  complete_slot;
  wire        lte_gain_valid;
  wire        lte_gain_enable;
  wire [63:0] lte_gain_data;
  wire [15:0] lte_gain_value;
  reg  [63:0] lte_gained = 64'd0;
  wire        nr_gain_valid;
  wire        nr_gain_enable;
  wire [63:0] nr_gain_data;
  wire [15:0] nr_gain_value;
  reg  [63:0] nr_gained = 64'd0;
  wire        crs_setup;
  wire [8:0]  crs_cell_id;
  wire [2:0]  crs_shift;
  wire [1:0]  crs_port;
  wire [1:0]  crs_ports;
  wire [15:0] crs_amp;
  wire        crs_mbsfn;
  wire [1:0]  crs_control_symbols;
  wire [3:0]  crs_symbol;
  wire [3:0]  crs_subframe;
  wire        merged_valid;
  wire [63:0] merged_data;
  wire [9:0]  merged_word;
  wire [2:0]  merged_slot;
  wire        merged_first;
  wire        merged_last;
  wire        conflict_inc;
  wire        drop_inc;
  wire        align_drop_inc;
  wire        timebase_drop_inc;

  prb_merge dut (
    .clk                  (clk),
    .rst                  (rst),
    .lte_head_valid       (lte_head_valid),
    .lte_head_data        (lte_head_data),
    .lte_head_tag         (lte_head_tag),
    .lte_pop              (lte_pop),
    .lte_last_accepted    (lte_last_accepted),
    .nr_head_valid        (nr_head_valid),
    .nr_head_data         (nr_head_data),
    .nr_head_tag          (nr_head_tag),
    .nr_pop               (nr_pop),
    .nr_last_accepted     (nr_last_accepted),
    .context_valid        (context_valid),
    .context_config       (context_config),
    .context_timing       (context_timing),
    .context_pop          (context_pop),
    .order_request        (order_request),
    .order_context        (order_context),
    .order_return         (order_return),
    .order_timing         (order_timing),
    .eco_mode             (eco_mode),
    .stop                 (stop),
    .stopped              (stopped),
    .busy                 (busy),
    .timebase_valid       (timebase_valid),
    .slot_free            (slot_free),
    .free_slot            (free_slot),
    .slot_alloc           (slot_alloc),
    .alloc_context        (alloc_context),
    .alloc_symbol         (alloc_symbol),
    .alloc_subframe       (alloc_subframe),
    .alloc_timing         (alloc_timing),
    .symbol_complete      (symbol_complete),
    .complete_slot        (complete_slot),
    .lte_gain_valid       (lte_gain_valid),
    .lte_gain_enable      (lte_gain_enable),
    .lte_gain_data        (lte_gain_data),
    .lte_gain_value       (lte_gain_value),
    .lte_gained           (lte_gained),
    .nr_gain_valid        (nr_gain_valid),
    .nr_gain_enable       (nr_gain_enable),
    .nr_gain_data         (nr_gain_data),
    .nr_gain_value        (nr_gain_value),
    .nr_gained            (nr_gained),
    .crs_setup            (crs_setup),
    .crs_cell_id          (crs_cell_id),
    .crs_shift            (crs_shift),
    .crs_port             (crs_port),
    .crs_ports            (crs_ports),
    .crs_amp              (crs_amp),
    .crs_mbsfn            (crs_mbsfn),
    .crs_control_symbols  (crs_control_symbols),
    .crs_symbol           (crs_symbol),
    .crs_subframe         (crs_subframe),
    .merged_valid         (merged_valid),
    .merged_data          (merged_data),
    .merged_word          (merged_word),
    .merged_slot          (merged_slot),
    .merged_first         (merged_first),
    .merged_last          (merged_last),
    .conflict_inc         (conflict_inc),
    .drop_inc             (drop_inc),
    .align_drop_inc       (align_drop_inc),
    .timebase_drop_inc    (timebase_drop_inc)
  );

  // SYMBOL STORE
  bit [63:0] symbol_data [MAX_SYMBOLS][SYMBOL_BEATS];
  bit        symbol_owned [MAX_SYMBOLS][SYMBOL_BEATS];
  int        symbol_ctx [MAX_SYMBOLS];
  int        symbol_number [MAX_SYMBOLS];
  int        symbol_subframe [MAX_SYMBOLS];
  int        symbol_first_cycle [MAX_SYMBOLS];
  int        symbol_last_cycle [MAX_SYMBOLS];
  bit [63:0] symbol_config [MAX_SYMBOLS];   // configuration word as read at the look-ahead
  bit        symbol_flip [MAX_SYMBOLS];     // toggle nr_priority of the context after this look-ahead
  int        symbol_total = 0;

  bit [63:0] ctx_config [64];
  bit [63:0] ctx_timing [64];

  integer    errors = 0;
  int        cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // SOURCES AND INGRESS STAND-IN
  // A beat taken at an edge is in the port register for the next cycle, and reaches the FIFO
  // head five cycles after that at the earliest.
  int  source_ids [2][$];
  int  source_gap [2][$];
  int  source_beat [2] = '{0, 0};
  int  source_wait [2] = '{-1, -1};
  int  valid_percent = 100;
  int  pipe_id [2][$];
  int  pipe_beat [2][$];
  int  pipe_visible [2][$];

  // CONTEXT LOOK-AHEAD STAND-IN
  int  lookahead_ctx [$];
  int  lookahead_ready [$];
  bit [63:0] lookahead_config [$];
  bit [63:0] lookahead_timing [$];
  int  lookahead_latency = 5;
  int  lookahead_requests = 0;
  int  lookahead_pops = 0;

  // CONTEXT TABLE STAND-IN FOR THE ORDER READ
  // Answers each request 1 to order_latency + 1 cycles after it rises with the timing word of the
  // context asked for, random for a context of 48 or more, and random words in every other cycle.
  int  order_wait = -1;            // -1 idle, 0 or more cycles to the answer, -2 answering, -3 after it
  int  order_latency = 3;
  int  order_reads = 0;
  int  order_asked = 0;

  // SCHEDULER STAND-IN
  localparam SLOT_FREE = 0;
  localparam SLOT_FILLING = 1;
  localparam SLOT_WAITING = 2;
  int  slot_state [5] = '{0, 0, 0, 0, 0};
  int  slot_release [5];
  bit  hold_slots = 1'b0;
  int  release_delay = 8;

  assign slot_free = (slot_state[0] == SLOT_FREE) || (slot_state[1] == SLOT_FREE) || (slot_state[2] == SLOT_FREE)
                     || (slot_state[3] == SLOT_FREE) || (slot_state[4] == SLOT_FREE);
  assign free_slot = (slot_state[0] == SLOT_FREE) ? 3'd0 :
                     (slot_state[1] == SLOT_FREE) ? 3'd1 :
                     (slot_state[2] == SLOT_FREE) ? 3'd2 :
                     (slot_state[3] == SLOT_FREE) ? 3'd3 : 3'd4;

  // GAIN STAND-IN
  function automatic bit [15:0] scale(input bit [15:0] x, input bit [15:0] gain);
    longint product;
    product = longint'($signed(x)) * longint'($signed(gain)) + 4096;
    product = product >>> 13;
    if (product > 32767) begin
      product = 32767;
    end
    if (product < -32768) begin
      product = -32768;
    end
    return product[15:0];
  endfunction

  function automatic bit [63:0] scale_beat(input bit [63:0] beat, input bit [15:0] gain);
    bit [63:0] result;
    for (int part = 0; part < 4; part++) begin
      result[16 * part +: 16] = scale(beat[16 * part +: 16], gain);
    end
    return result;
  endfunction

  reg [63:0] lte_gain_stage [2];
  reg [63:0] nr_gain_stage [2];

  // REFERENCE
  // Decides each pair from the records of accepted first beats, in order.
  int  record_ids [2][$];
  int  expected_pairs [2][$];
  int  expected_drops = 0;
  int  expected_timebase_drops = 0;
  int  expected_align_drops = 0;
  int  expected_conflicts = 0;
  int  decided_lte = 0;

  function automatic bit context_muted(input int ctx);
    return ctx < 48 && ctx_config[ctx][48];
  endfunction

  // Release order: R = (subframe start + symbol offset - lead) mod F with the timing word of the
  // symbol's context, a context of 48 or more with lead 0 and normal subframes. The head that comes
  // first, 1 to F/2 - 1 before the other, or at equal R with the lower context, is the stale one.
  function automatic bit [63:0] timing_of(input int ctx);
    return ctx < 48 ? ctx_timing[ctx] : 64'd0;
  endfunction

  function automatic bit extended_symbol(input bit [63:0] timing, input int number, input int subframe);
    return timing[subframe] && timing[subframe + 10] && number >= (timing[21] ? 2 : 1) && number <= 11;
  endfunction

  function automatic int symbol_offset(input int number, input bit extended);
    int in_slot;
    if (extended) begin
      return 10240 * number;
    end
    in_slot = number % 7;
    return (number >= 7 ? 61440 : 0) + (in_slot == 0 ? 0 : 8832 + 8768 * (in_slot - 1));
  endfunction

  function automatic int release_of(input int ctx, input int number, input int subframe);
    bit [63:0] timing;
    int value;
    timing = timing_of(ctx);
    value = 122880 * subframe + symbol_offset(number, extended_symbol(timing, number, subframe)) - int'(timing[41:22]);
    return value < 0 ? value + 1228800 : value;
  endfunction

  function automatic bit lte_stale(input int lte_id, input int nr_id);
    int forward;
    forward = (release_of(symbol_ctx[nr_id], symbol_number[nr_id], symbol_subframe[nr_id]) + 1228800
               - release_of(symbol_ctx[lte_id], symbol_number[lte_id], symbol_subframe[lte_id])) % 1228800;
    if (forward == 0) begin
      return symbol_ctx[lte_id] < symbol_ctx[nr_id];
    end
    return forward < 614400;
  endfunction

  task automatic reference_step();
    while (record_ids[LTE].size() > 0 && record_ids[NR].size() > 0) begin
      int lte_id;
      int nr_id;
      int ctx;
      lte_id = record_ids[LTE][0];
      nr_id = record_ids[NR][0];
      ctx = symbol_ctx[lte_id];
      if (ctx != symbol_ctx[nr_id] || symbol_number[lte_id] != symbol_number[nr_id]
          || symbol_subframe[lte_id] != symbol_subframe[nr_id]) begin
        if (lte_stale(lte_id, nr_id)) begin
          void'(record_ids[LTE].pop_front());
          decided_lte = decided_lte + 1;
        end else begin
          void'(record_ids[NR].pop_front());
        end
        expected_align_drops = expected_align_drops + 1;
      end else begin
        void'(record_ids[LTE].pop_front());
        void'(record_ids[NR].pop_front());
        decided_lte = decided_lte + 1;
        if (ctx >= 48 || context_muted(ctx) || (eco_mode && ctx >= 24)) begin
          expected_drops = expected_drops + 1;
        end else if (!timebase_valid) begin
          expected_timebase_drops = expected_timebase_drops + 1;
        end else begin
          expected_pairs[LTE].push_back(lte_id);
          expected_pairs[NR].push_back(nr_id);
          for (int prb = 0; prb < 100; prb++) begin
            if (symbol_owned[lte_id][6 * prb] && symbol_owned[nr_id][6 * prb]) begin
              expected_conflicts = expected_conflicts + 1;
            end
          end
        end
      end
    end
  endtask

  function automatic bit [63:0] expected_beat(input int lte_id, input int nr_id, input int word);
    int  prb_beat;
    bit [63:0] config_word;
    bit  lte_owned;
    bit  nr_owned;
    prb_beat = word - word % 6;
    config_word = symbol_config[lte_id];
    lte_owned = symbol_owned[lte_id][prb_beat];
    nr_owned = symbol_owned[nr_id][prb_beat];
    if (nr_owned && (!lte_owned || config_word[49])) begin
      return scale_beat(symbol_data[nr_id][word], config_word[31:16]);
    end else if (lte_owned) begin
      return scale_beat(symbol_data[lte_id][word], config_word[15:0]);
    end
    return 64'd0;
  endfunction

  // OBSERVED
  int  allocated_lte [$];
  int  allocated_nr [$];
  int  allocated_slot [$];
  int  allocated_cycle [$];
  int  complete_lte [$];
  int  complete_nr [$];
  int  complete_slot_expected [$];
  int  output_lte = 0;
  int  output_nr = 0;
  int  output_slot = 0;
  int  output_word = 0;
  bit  output_active = 1'b0;
  int  output_symbols = 0;
  int  output_first_cycle [$];
  int  output_last_cycle [$];
  int  seen_drops = 0;
  int  seen_timebase_drops = 0;
  int  seen_align_drops = 0;
  int  seen_conflicts = 0;
  int  allocations = 0;
  int  completions = 0;

  // CHECK AND MODEL (rising edge: sampled values belong to the cycle that ends)
  always @(posedge clk) begin
    if (rst) begin
      cycle <= cycle + 1;
    end else begin
      // pops of the stand-in FIFOs
      if (lte_pop) begin
        if (!lte_head_valid) begin
          fail("lte_pop without a head");
        end else begin
          void'(pipe_id[LTE].pop_front());
          void'(pipe_beat[LTE].pop_front());
          void'(pipe_visible[LTE].pop_front());
        end
      end
      if (nr_pop) begin
        if (!nr_head_valid) begin
          fail("nr_pop without a head");
        end else begin
          void'(pipe_id[NR].pop_front());
          void'(pipe_beat[NR].pop_front());
          void'(pipe_visible[NR].pop_front());
        end
      end
      if (context_pop) begin
        if (!context_valid) begin
          fail("context_pop without a valid head");
        end else begin
          void'(lookahead_ctx.pop_front());
          void'(lookahead_ready.pop_front());
          void'(lookahead_config.pop_front());
          void'(lookahead_timing.pop_front());
          lookahead_pops = lookahead_pops + 1;
        end
      end

      // slot allocation and CRS setup
      if (crs_setup !== slot_alloc) begin
        fail("crs_setup and slot_alloc differ");
      end
      if (slot_alloc) begin
        if (!slot_free) begin
          fail("slot_alloc without a free slot");
        end
        if (stop) begin
          fail("slot_alloc while stop is high");
        end
        if (expected_pairs[LTE].size() == 0) begin
          fail("slot_alloc for a symbol that should not be merged");
        end else begin
          int lte_id;
          int nr_id;
          int ctx;
          lte_id = expected_pairs[LTE].pop_front();
          nr_id = expected_pairs[NR].pop_front();
          ctx = symbol_ctx[lte_id];
          if (alloc_context != ctx || alloc_symbol != symbol_number[lte_id] || alloc_subframe != symbol_subframe[lte_id]
              || alloc_timing != ctx_timing[ctx]) begin
            fail($sformatf("alloc fields %0d/%0d/%0d, expected %0d/%0d/%0d", alloc_context, alloc_symbol, alloc_subframe,
                           ctx, symbol_number[lte_id], symbol_subframe[lte_id]));
          end
          if (crs_cell_id != ctx_config[ctx][40:32] || crs_shift != ctx_config[ctx][43:41] || crs_port != ctx_config[ctx][45:44]
              || crs_ports != ctx_config[ctx][47:46] || crs_amp != ctx_timing[ctx][57:42]
              || crs_mbsfn != ctx_timing[ctx][symbol_subframe[lte_id]] || crs_control_symbols != ctx_timing[ctx][21:20]
              || crs_symbol != symbol_number[lte_id] || crs_subframe != symbol_subframe[lte_id]) begin
            fail("CRS setup fields differ from the context");
          end
          allocated_lte.push_back(lte_id);
          allocated_nr.push_back(nr_id);
          allocated_slot.push_back(free_slot);
          allocated_cycle.push_back(cycle);
          complete_lte.push_back(lte_id);
          complete_nr.push_back(nr_id);
          complete_slot_expected.push_back(free_slot);
          slot_state[free_slot] <= SLOT_FILLING;
          allocations = allocations + 1;
        end
      end

      // completion: within two cycles of the later last beat
      if (symbol_complete) begin
        if (complete_lte.size() == 0) begin
          fail("symbol_complete with no symbol in progress");
        end else begin
          int lte_id;
          int nr_id;
          int slot;
          int later;
          lte_id = complete_lte.pop_front();
          nr_id = complete_nr.pop_front();
          slot = complete_slot_expected.pop_front();
          later = (symbol_last_cycle[lte_id] > symbol_last_cycle[nr_id]) ? symbol_last_cycle[lte_id] : symbol_last_cycle[nr_id];
          if (complete_slot != slot) begin
            fail($sformatf("complete_slot %0d, expected %0d", complete_slot, slot));
          end
          if (symbol_last_cycle[lte_id] < 0 || symbol_last_cycle[nr_id] < 0 || cycle < later) begin
            fail("symbol_complete before both last beats were accepted");
          end else if (cycle > later + 2) begin
            fail($sformatf("symbol_complete %0d cycles after the later last beat", cycle - later));
          end
          if (slot_state[slot] != SLOT_FILLING) begin
            fail("completed slot was not filling");
          end
          slot_state[slot] <= SLOT_WAITING;
          slot_release[slot] <= cycle + release_delay;
          completions = completions + 1;
        end
      end

      // merged stream
      if (merged_valid) begin
        if (merged_first) begin
          if (output_active) begin
            fail("merged_first inside a symbol");
          end
          if (allocated_lte.size() == 0) begin
            fail("merged symbol without an allocation");
          end else begin
            int setup_cycle;
            output_lte = allocated_lte.pop_front();
            output_nr = allocated_nr.pop_front();
            output_slot = allocated_slot.pop_front();
            setup_cycle = allocated_cycle.pop_front();
            if (cycle - setup_cycle < 3) begin
              fail("crs_setup less than three cycles before merged_first");
            end
          end
          output_active = 1'b1;
          output_word = 0;
          output_first_cycle.push_back(cycle);
        end
        if (!output_active) begin
          fail("merged beat outside a symbol");
        end else begin
          bit [63:0] wanted;
          wanted = expected_beat(output_lte, output_nr, output_word);
          if (merged_word != output_word || merged_slot != output_slot || merged_last != (output_word == SYMBOL_BEATS - 1)) begin
            fail($sformatf("merged word %0d slot %0d last %0b, expected word %0d slot %0d", merged_word, merged_slot,
                           merged_last, output_word, output_slot));
          end
          if (merged_data !== wanted) begin
            fail($sformatf("merged data %h at word %0d, expected %h", merged_data, output_word, wanted));
          end
          output_word = output_word + 1;
          if (output_word == SYMBOL_BEATS) begin
            output_active = 1'b0;
            output_symbols = output_symbols + 1;
            output_last_cycle.push_back(cycle);
          end
        end
      end else if (merged_first || merged_last) begin
        fail("merged_first or merged_last without merged_valid");
      end

      // order reads
      order_return <= 1'b0;
      order_timing <= {$urandom, $urandom};
      if (order_wait == -2) begin
        if (!order_request) begin
          fail("order_request fell before its answer");
        end
        order_wait = -3;
      end else if (order_wait == -3) begin
        if (order_request) begin
          fail("order_request still high in the cycle after its answer");
        end
        order_wait = -1;
      end else if (order_request) begin
        if (order_wait == -1) begin
          order_wait = $urandom_range(0, order_latency);
          order_asked = order_context;
          if (expected_align_drops <= seen_align_drops) begin
            fail("order_request with no alignment drop due");
          end
        end else if (order_context != order_asked) begin
          fail($sformatf("order_context moved from %0d to %0d during a request", order_asked, order_context));
        end
        if (order_wait == 0) begin
          order_return <= 1'b1;
          order_timing <= order_asked < 48 ? ctx_timing[order_asked] : {$urandom, $urandom};
          order_reads = order_reads + 1;
          order_wait = -2;
        end else begin
          order_wait = order_wait - 1;
        end
      end

      // event pulses
      seen_drops = seen_drops + drop_inc;
      seen_timebase_drops = seen_timebase_drops + timebase_drop_inc;
      seen_align_drops = seen_align_drops + align_drop_inc;
      seen_conflicts = seen_conflicts + conflict_inc;

      // gain stand-in; results of beats without enable are garbage
      lte_gain_stage[0] <= (lte_gain_valid && lte_gain_enable) ? scale_beat(lte_gain_data, lte_gain_value) : {$urandom, $urandom};
      lte_gain_stage[1] <= lte_gain_stage[0];
      lte_gained <= lte_gain_stage[1];
      nr_gain_stage[0] <= (nr_gain_valid && nr_gain_enable) ? scale_beat(nr_gain_data, nr_gain_value) : {$urandom, $urandom};
      nr_gain_stage[1] <= nr_gain_stage[0];
      nr_gained <= nr_gain_stage[1];

      // slots read out after a delay
      for (int slot = 0; slot < 5; slot++) begin
        if (slot_state[slot] == SLOT_WAITING && !hold_slots && cycle >= slot_release[slot]) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end

      // ports
      lte_last_accepted <= 1'b0;
      nr_last_accepted <= 1'b0;
      for (int stream = 0; stream < 2; stream++) begin
        if (source_ids[stream].size() > 0) begin
          if (source_wait[stream] < 0) begin
            source_wait[stream] = source_gap[stream][0];
          end
          if (source_wait[stream] > 0) begin
            source_wait[stream] = source_wait[stream] - 1;
          end else if ($urandom_range(0, 99) < valid_percent && pipe_id[stream].size() < CAPACITY
                       && !(stream == LTE && source_beat[stream] == 0 && lookahead_ctx.size() >= 2)) begin
            int id;
            int beat;
            id = source_ids[stream][0];
            beat = source_beat[stream];
            pipe_id[stream].push_back(id);
            pipe_beat[stream].push_back(beat);
            pipe_visible[stream].push_back(cycle + 6);
            if (beat == 0) begin
              symbol_first_cycle[id] = cycle;
              record_ids[stream].push_back(id);
              if (stream == LTE) begin
                lookahead_ctx.push_back(symbol_ctx[id]);
                lookahead_ready.push_back(cycle + 1 + $urandom_range(1, lookahead_latency));
                lookahead_config.push_back(symbol_ctx[id] < 48 ? ctx_config[symbol_ctx[id]] : {$urandom, $urandom});
                lookahead_timing.push_back(symbol_ctx[id] < 48 ? ctx_timing[symbol_ctx[id]] : {$urandom, $urandom});
                lookahead_requests = lookahead_requests + 1;
                symbol_config[id] = lookahead_config[$];
                if (symbol_flip[id] && symbol_ctx[id] < 48) begin
                  ctx_config[symbol_ctx[id]][49] = ~ctx_config[symbol_ctx[id]][49];
                end
              end
            end
            if (beat == SYMBOL_BEATS - 1) begin
              symbol_last_cycle[id] = cycle + 1;
              if (stream == LTE) begin
                lte_last_accepted <= 1'b1;
              end else begin
                nr_last_accepted <= 1'b1;
              end
              void'(source_ids[stream].pop_front());
              void'(source_gap[stream].pop_front());
              source_beat[stream] = 0;
              source_wait[stream] = -1;
            end else begin
              source_beat[stream] = beat + 1;
            end
          end
        end
      end

      // FIFO heads for the next cycle
      if (pipe_id[LTE].size() > 0 && pipe_visible[LTE][0] <= cycle + 1) begin
        lte_head_valid <= 1'b1;
        lte_head_data <= symbol_data[pipe_id[LTE][0]][pipe_beat[LTE][0]];
        lte_head_tag <= {pipe_beat[LTE][0] == 0, symbol_owned[pipe_id[LTE][0]][pipe_beat[LTE][0]],
                         4'(symbol_subframe[pipe_id[LTE][0]]), 4'(symbol_number[pipe_id[LTE][0]]), 6'(symbol_ctx[pipe_id[LTE][0]])};
      end else begin
        lte_head_valid <= 1'b0;
        lte_head_data <= {$urandom, $urandom};
        lte_head_tag <= 16'($urandom);
      end
      if (pipe_id[NR].size() > 0 && pipe_visible[NR][0] <= cycle + 1) begin
        nr_head_valid <= 1'b1;
        nr_head_data <= symbol_data[pipe_id[NR][0]][pipe_beat[NR][0]];
        nr_head_tag <= {pipe_beat[NR][0] == 0, symbol_owned[pipe_id[NR][0]][pipe_beat[NR][0]],
                        4'(symbol_subframe[pipe_id[NR][0]]), 4'(symbol_number[pipe_id[NR][0]]), 6'(symbol_ctx[pipe_id[NR][0]])};
      end else begin
        nr_head_valid <= 1'b0;
        nr_head_data <= {$urandom, $urandom};
        nr_head_tag <= 16'($urandom);
      end

      // look-ahead head for the next cycle
      if (lookahead_ctx.size() > 0 && lookahead_ready[0] <= cycle + 1) begin
        context_valid <= 1'b1;
        context_config <= lookahead_config[0];
        context_timing <= lookahead_timing[0];
      end else begin
        context_valid <= 1'b0;
        context_config <= {$urandom, $urandom};
        context_timing <= {$urandom, $urandom};
      end

      reference_step();
      cycle <= cycle + 1;
    end
  end

  // STIMULUS HELPERS
  function automatic int new_symbol(input int ctx, input int number, input int subframe);
    int id;
    id = symbol_total;
    symbol_total = symbol_total + 1;
    symbol_ctx[id] = ctx;
    symbol_number[id] = number;
    symbol_subframe[id] = subframe;
    symbol_first_cycle[id] = -1;
    symbol_last_cycle[id] = -1;
    symbol_flip[id] = 1'b0;
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      symbol_data[id][beat] = {$urandom, $urandom};
      symbol_owned[id][beat] = $urandom_range(0, 1);
    end
    return id;
  endfunction

  // Symbols of one pair; ownership per PRB is chosen on beat 6p, the other beats carry noise.
  task automatic add_pair(input int ctx, input int number, input int subframe, input int lte_gap, input int nr_gap);
    int lte_id;
    int nr_id;
    lte_id = new_symbol(ctx, number, subframe);
    nr_id = new_symbol(ctx, number, subframe);
    for (int prb = 0; prb < 100; prb++) begin
      int owner;
      owner = $urandom_range(0, 3);
      symbol_owned[lte_id][6 * prb] = owner[0];
      symbol_owned[nr_id][6 * prb] = owner[1];
    end
    source_ids[LTE].push_back(lte_id);
    source_gap[LTE].push_back(lte_gap);
    source_ids[NR].push_back(nr_id);
    source_gap[NR].push_back(nr_gap);
  endtask

  // A pair that both sources own on the first and the last PRB. flip toggles nr_priority of the
  // context right after the look-ahead of this pair, as a ring write between two symbols would.
  task automatic add_edge_pair(input int ctx, input int number, input int subframe, input int lte_gap, input int nr_gap,
                               input bit flip);
    add_pair(ctx, number, subframe, lte_gap, nr_gap);
    for (int id = symbol_total - 2; id < symbol_total; id++) begin
      symbol_owned[id][0] = 1'b1;
      symbol_owned[id][594] = 1'b1;
    end
    symbol_flip[symbol_total - 2] = flip;
  endtask

  task automatic add_single(input int stream, input int ctx, input int number, input int subframe, input int gap);
    int id;
    id = new_symbol(ctx, number, subframe);
    source_ids[stream].push_back(id);
    source_gap[stream].push_back(gap);
  endtask

  function automatic int ordinary_context();
    int ctx;
    ctx = $urandom_range(0, 47);
    while (context_muted(ctx)) begin
      ctx = $urandom_range(0, 47);
    end
    return ctx;
  endfunction

  // Symbols of some contexts in release order: count consecutive symbols of each from its start
  // (14 subframe + symbol), passing over symbols 12 and 13 of PMCH subframes, by R and then context.
  int  sequence_ctx [$];
  int  sequence_number [$];
  int  sequence_subframe [$];

  task automatic release_sequence(input int contexts [], input int starts [], input int count);
    int release_times [$];
    int lowest;
    int highest;
    sequence_ctx.delete();
    sequence_number.delete();
    sequence_subframe.delete();
    for (int c = 0; c < contexts.size(); c++) begin
      int position;
      int made;
      position = starts[c];
      made = 0;
      while (made < count) begin
        int subframe;
        int number;
        bit [63:0] timing;
        subframe = (position / 14) % 10;
        number = position % 14;
        timing = timing_of(contexts[c]);
        if (!(timing[subframe] && timing[subframe + 10] && number >= 12)) begin
          sequence_ctx.push_back(contexts[c]);
          sequence_number.push_back(number);
          sequence_subframe.push_back(subframe);
          release_times.push_back(release_of(contexts[c], number, subframe));
          made = made + 1;
        end
        position = position + 1;
      end
    end
    for (int i = 1; i < release_times.size(); i++) begin
      for (int j = i; j > 0 && (release_times[j] < release_times[j - 1]
                                || (release_times[j] == release_times[j - 1] && sequence_ctx[j] < sequence_ctx[j - 1])); j--) begin
        int held;
        held = release_times[j]; release_times[j] = release_times[j - 1]; release_times[j - 1] = held;
        held = sequence_ctx[j]; sequence_ctx[j] = sequence_ctx[j - 1]; sequence_ctx[j - 1] = held;
        held = sequence_number[j]; sequence_number[j] = sequence_number[j - 1]; sequence_number[j - 1] = held;
        held = sequence_subframe[j]; sequence_subframe[j] = sequence_subframe[j - 1]; sequence_subframe[j - 1] = held;
      end
    end
    lowest = release_times[0];
    highest = release_times[release_times.size() - 1];
    if (highest - lowest >= 614400) begin
      fail("release sequence spreads over half a frame");
    end
  endtask

  function automatic bit listed(input int values [], input int value);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The sequence on both streams, each leaving out the symbols at its positions. Every symbol that
  // both send is paired, and each left-out one costs one alignment drop.
  task automatic slipped_phase(input string name, input int lte_out [], input int nr_out [], input int max_gap);
    int both;
    int merged_before;
    int drops_before;
    int align_before;
    both = 0;
    merged_before = output_symbols;
    drops_before = seen_drops;
    align_before = seen_align_drops;
    for (int n = 0; n < sequence_ctx.size(); n++) begin
      if (listed(lte_out, n)) begin
        add_single(NR, sequence_ctx[n], sequence_number[n], sequence_subframe[n], $urandom_range(0, max_gap));
      end else if (listed(nr_out, n)) begin
        add_single(LTE, sequence_ctx[n], sequence_number[n], sequence_subframe[n], $urandom_range(0, max_gap));
      end else begin
        add_pair(sequence_ctx[n], sequence_number[n], sequence_subframe[n], $urandom_range(0, max_gap),
                 $urandom_range(0, max_gap));
        both = both + 1;
      end
    end
    finish_phase(name, 200000);
    if (output_symbols - merged_before + seen_drops - drops_before != both
        || seen_align_drops - align_before != lte_out.size() + nr_out.size()) begin
      fail($sformatf("%s: %0d merged and %0d dropped of %0d sent on both, %0d alignment drops for %0d left out", name,
                     output_symbols - merged_before, seen_drops - drops_before, both, seen_align_drops - align_before,
                     lte_out.size() + nr_out.size()));
    end
  endtask

  function automatic bit all_done();
    return source_ids[LTE].size() == 0 && source_ids[NR].size() == 0 && pipe_id[LTE].size() == 0 && pipe_id[NR].size() == 0
           && record_ids[LTE].size() == 0 && record_ids[NR].size() == 0 && expected_pairs[LTE].size() == 0
           && allocated_lte.size() == 0 && complete_lte.size() == 0 && !output_active && !busy
           && lookahead_ctx.size() == 0;
  endfunction

  task automatic finish_phase(input string name, input int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (10) @(negedge clk);
    if (!all_done()) begin
      fail($sformatf("%s: not finished after %0d cycles (sources %0d/%0d, pipes %0d/%0d, records %0d/%0d, pairs %0d, allocated %0d)",
                     name, limit, source_ids[LTE].size(), source_ids[NR].size(), pipe_id[LTE].size(), pipe_id[NR].size(),
                     record_ids[LTE].size(), record_ids[NR].size(), expected_pairs[LTE].size(), allocated_lte.size()));
    end
    if (seen_drops != expected_drops || seen_timebase_drops != expected_timebase_drops || seen_align_drops != expected_align_drops
        || seen_conflicts != expected_conflicts) begin
      fail($sformatf("%s: pulses drop %0d/%0d timebase %0d/%0d align %0d/%0d conflict %0d/%0d (seen/expected)", name,
                     seen_drops, expected_drops, seen_timebase_drops, expected_timebase_drops, seen_align_drops,
                     expected_align_drops, seen_conflicts, expected_conflicts));
    end
    if (order_reads != expected_align_drops) begin
      fail($sformatf("%s: %0d order reads for %0d alignment drops", name, order_reads, expected_align_drops));
    end
    if (allocations != completions || lookahead_pops != lookahead_requests || decided_lte != lookahead_requests) begin
      fail($sformatf("%s: %0d allocations, %0d completions, %0d look-ahead requests, %0d pops, %0d LTE symbols decided",
                     name, allocations, completions, lookahead_requests, lookahead_pops, decided_lte));
    end
    $display("phase %-10s done at cycle %0d: %0d merged, drops %0d, timebase drops %0d, align drops %0d, conflicts %0d",
             name, cycle, output_symbols, seen_drops, seen_timebase_drops, seen_align_drops, seen_conflicts);
  endtask

  // TESTS
  initial begin
    int  first_output;
    int  ties;
    int  merged_before;
    int  allocations_before;
    int  drops_before;

    for (int ctx = 0; ctx < 64; ctx++) begin
      ctx_config[ctx] = {$urandom, $urandom};
      ctx_config[ctx][48] = 1'b0;
      ctx_timing[ctx] = {$urandom, $urandom};
      // lead 0 and no PMCH subframe until the release-order phases, so that release order is frame order
      ctx_timing[ctx][41:22] = 20'd0;
      ctx_timing[ctx][19:10] = 10'd0;
    end
    ctx_config[5][48] = 1'b1;
    ctx_config[40][48] = 1'b1;
    ctx_config[7][15:0] = 16'h7fff;
    ctx_config[7][31:16] = 16'h8000;

    repeat (5) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || stopped !== 1'b0 || merged_valid !== 1'b0 || slot_alloc !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    // ordinary pairs with gaps, skew and slow look-ahead
    valid_percent = 70;
    for (int i = 0; i < 8; i++) begin
      add_pair((i == 3) ? 7 : ordinary_context(), $urandom_range(0, 13), $urandom_range(0, 9),
               $urandom_range(0, 40), $urandom_range(0, 60));
    end
    finish_phase("basic", 20000);

    // back-to-back symbols: no bubble at any boundary
    valid_percent = 100;
    lookahead_latency = 5;
    release_delay = 3;
    first_output = output_first_cycle.size();
    for (int i = 0; i < 12; i++) begin
      add_pair(ordinary_context(), i % 14, i / 14, 0, 0);
    end
    finish_phase("streaming", 20000);
    for (int i = first_output + 1; i < output_first_cycle.size(); i++) begin
      if (output_first_cycle[i] != output_last_cycle[i - 1] + 1) begin
        fail($sformatf("bubble of %0d cycles before merged symbol %0d", output_first_cycle[i] - output_last_cycle[i - 1] - 1, i));
      end
    end
    if (output_first_cycle.size() == first_output + 12) begin
      int span;
      span = output_last_cycle[first_output + 11] - output_first_cycle[first_output] + 1;
      $display("FIGURE merged_res_per_kcycle %0.1f (%0d beats in %0d cycles)", 2000.0 * 12 * SYMBOL_BEATS / span,
               12 * SYMBOL_BEATS, span);
    end else begin
      fail("streaming phase did not merge 12 symbols");
    end

    // NR priority: the bit differing between back-to-back symbols, toggled between two symbols of one
    // context, and boundaries where the merge waits for one stream
    ctx_config[1][49] = 1'b1;
    ctx_config[2][49] = 1'b0;
    ctx_config[3][49] = 1'b1;
    ctx_config[4][49] = 1'b0;
    add_edge_pair(1, 0, 9, 0, 0, 1'b0);
    add_edge_pair(2, 1, 9, 0, 0, 1'b0);
    add_edge_pair(1, 2, 9, 0, 0, 1'b1);
    add_edge_pair(3, 3, 9, 0, 0, 1'b0);
    add_edge_pair(1, 4, 9, 0, 0, 1'b1);
    add_edge_pair(4, 5, 9, 0, 40, 1'b0);
    add_edge_pair(1, 6, 9, 0, 0, 1'b0);
    add_edge_pair(3, 7, 9, 30, 0, 1'b0);
    finish_phase("priority", 20000);

    // drops: invalid context, muted contexts, eco exclusion
    valid_percent = 90;
    add_pair(50, 1, 1, 0, 3);
    add_pair(5, 2, 1, 0, 0);
    add_pair(12, 3, 1, 5, 0);
    add_pair(40, 4, 1, 0, 0);
    add_pair(63, 5, 1, 0, 0);
    finish_phase("drops", 20000);
    eco_mode <= 1'b1;
    @(negedge clk);
    add_pair(30, 0, 2, 0, 0);
    add_pair(10, 1, 2, 0, 0);
    add_pair(24, 2, 2, 0, 0);
    add_pair(23, 3, 2, 0, 0);
    add_pair(47, 4, 2, 0, 0);
    finish_phase("eco", 20000);
    eco_mode <= 1'b0;

    // time base invalid: every pair dropped, muted ones counted as ordinary drops
    timebase_valid <= 1'b0;
    @(negedge clk);
    add_pair(1, 0, 3, 0, 0);
    add_pair(5, 1, 3, 0, 0);
    add_pair(2, 2, 3, 0, 0);
    finish_phase("timebase", 20000);
    timebase_valid <= 1'b1;

    // alignment: a stale symbol on LTE, then on NR, each arriving first
    valid_percent = 100;
    add_single(LTE, 3, 0, 4, 0);
    add_pair(3, 1, 4, 0, 200);
    finish_phase("lte_stale", 20000);
    add_single(NR, 4, 0, 5, 0);
    add_pair(4, 1, 5, 200, 0);
    finish_phase("nr_stale", 20000);

    // LTE: A, B. NR: C, A, B, with C one symbol time before A. The first beats of A and C are taken
    // in the same cycle, so C goes and both A and B are merged.
    merged_before = output_symbols;
    add_single(LTE, 6, 0, 6, 0);
    add_single(NR, 8, 13, 5, 0);
    add_single(NR, 6, 0, 6, 0);
    add_pair(6, 1, 6, 0, 0);
    ties = symbol_total - 5;
    finish_phase("tie", 20000);
    if (output_symbols != merged_before + 2) begin
      fail("tie case did not merge both pairs");
    end
    if (symbol_first_cycle[ties] != symbol_first_cycle[ties + 1]) begin
      fail("tie case did not take both first beats in one cycle");
    end

    // The stale symbol arrives last: NR holds it back while LTE has already moved on, as after a core
    // reset that NR leaves later. The first beat taken earlier belongs to the symbol that must stay.
    merged_before = output_symbols;
    add_single(NR, 9, 2, 7, 300);
    add_pair(9, 3, 7, 0, 0);
    add_pair(10, 4, 7, 0, 0);
    finish_phase("late_stale", 20000);
    if (output_symbols != merged_before + 2) begin
      fail("late stale symbol: the pairs behind it were not merged");
    end

    // across the frame wrap, and in one symbol time by context
    merged_before = output_symbols;
    add_single(LTE, 11, 13, 9, 300);
    add_pair(11, 0, 0, 0, 0);
    add_single(NR, 12, 1, 0, 0);
    add_pair(14, 1, 0, 300, 0);
    add_pair(16, 1, 0, 0, 0);
    add_single(LTE, 13, 2, 0, 0);
    add_pair(15, 2, 0, 0, 300);
    finish_phase("wrap", 20000);
    if (output_symbols != merged_before + 4) begin
      fail($sformatf("wrap and context order: %0d pairs merged, expected 4", output_symbols - merged_before));
    end

    // stop: the current symbol ends, a muted pair is still dropped, the next pair waits
    merged_before = output_symbols;
    add_pair(9, 0, 7, 0, 0);
    add_pair(5, 1, 7, 0, 0);
    add_pair(11, 2, 7, 0, 0);
    add_pair(13, 3, 7, 0, 0);
    while (!(output_active && output_word >= 300)) begin
      @(negedge clk);
    end
    stop <= 1'b1;
    drops_before = seen_drops;
    for (int waited = 0; !(stopped && !busy && seen_drops == drops_before + 1); waited++) begin
      if (waited > 3000) begin
        fail("stopped not reached");
        break;
      end
      @(negedge clk);
    end
    allocations_before = allocations;
    repeat (300) begin
      @(negedge clk);
      if (!stopped || busy || merged_valid) begin
        fail("merge left the stopped state while stop was high");
      end
    end
    if (output_symbols != merged_before + 1 || allocations != allocations_before) begin
      fail($sformatf("stop: %0d symbols merged, expected 1", output_symbols - merged_before));
    end
    stop <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (stopped) begin
      fail("stopped still high after stop fell");
    end
    finish_phase("stop", 20000);

    // no free slot: the merge waits at the boundary
    hold_slots = 1'b1;
    valid_percent = 100;
    allocations_before = allocations;
    for (int i = 0; i < 8; i++) begin
      add_pair(20 + i, i, 8, 0, 0);
    end
    for (int waited = 0; allocations < allocations_before + 5; waited++) begin
      if (waited > 10000) begin
        fail("slots: five allocations not reached");
        break;
      end
      @(negedge clk);
    end
    repeat (1000) @(negedge clk);
    if (allocations != allocations_before + 5 || slot_free) begin
      fail($sformatf("slots: %0d allocations with every slot held", allocations - allocations_before));
    end
    hold_slots = 1'b0;
    finish_phase("slots", 20000);

    // random mix in frame order: drops, skew, gaps, and extra symbols on either stream. An extra
    // symbol comes one symbol time before the pair behind it, which is taken first on either stream.
    valid_percent = 80;
    for (int i = 0; i < 40; i++) begin
      int kind;
      int ctx;
      int position;
      kind = $urandom_range(0, 9);
      ctx = $urandom_range(0, 63);
      position = (2 * i + 100) % 140;
      if (kind < 2) begin
        add_single(kind, ctx, position % 14, position / 14, $urandom_range(0, 30));
        position = position + 1;
        add_pair((ctx + 1 + $urandom_range(0, 61)) % 64, position % 14, position / 14,
                 $urandom_range(0, 1) ? 800 : 0, $urandom_range(0, 1) ? 800 : 0);
      end else begin
        add_pair(ctx, position % 14, position / 14, $urandom_range(0, 30), $urandom_range(0, 30));
      end
    end
    finish_phase("random", 200000);

    // release order over contexts whose leads lie more than half a frame apart: six with one in a
    // PMCH subframe and one of 48 or more, first at full rate, then with gaps and skew
    ctx_timing[17][41:22] = 20'd411593;
    ctx_timing[41][41:22] = 20'd353537;
    ctx_timing[20][41:22] = 20'd912923;
    ctx_timing[28][41:22] = 20'd1030893;
    ctx_timing[26][41:22] = 20'd124293;
    ctx_timing[18][41:22] = 20'd706546;
    ctx_timing[26][7] = 1'b1;
    ctx_timing[26][17] = 1'b1;
    ctx_timing[26][21] = 1'b0;
    release_sequence('{18, 28, 41, 26, 20, 17, 52}, '{28, 65, 128, 102, 52, 135, 88}, 4);
    valid_percent = 100;
    slipped_phase("release_full", '{9, 20, 21}, '{15, 26}, 0);
    valid_percent = 75;
    slipped_phase("release_gaps", '{3, 4}, '{11, 22}, 200);

    // three contexts 0, 3 and 72 symbol times apart, two left out in a row by each stream
    ctx_timing[3][41:22] = 20'd56861;
    ctx_timing[7][41:22] = 20'd83195;
    ctx_timing[45][41:22] = 20'd688877;
    release_sequence('{45, 7, 3}, '{39, 110, 107}, 8);
    valid_percent = 100;
    slipped_phase("release_three", '{6, 7}, '{15, 16}, 0);

    $display("prb_merge_tb: %0d symbols merged, %0d allocations, %0d errors", output_symbols, allocations, errors);
    if (errors == 0) begin
      $display("PASS prb_merge_tb");
    end else begin
      $display("FAIL prb_merge_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL prb_merge_tb: time-out");
    $fatal(1);
  end

endmodule

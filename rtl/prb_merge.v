// Pairs LTE and NR symbols, decides drops and slots at each boundary, and merges the two sources PRB by PRB.
module prb_merge (
  input  wire        clk,
  input  wire        rst,

  // LTE STREAM
  input  wire        lte_head_valid,
  input  wire [63:0] lte_head_data,
  input  wire [15:0] lte_head_tag,
  output wire        lte_pop,
  input  wire        lte_last_accepted,

  // NR STREAM
  input  wire        nr_head_valid,
  input  wire [63:0] nr_head_data,
  input  wire [15:0] nr_head_tag,
  output wire        nr_pop,
  input  wire        nr_last_accepted,

  // CONTEXT LOOK-AHEAD
  input  wire        context_valid,
  input  wire [63:0] context_config,
  input  wire [63:0] context_timing,
  output wire        context_pop,

  // TIMING WORD OF THE NR HEAD'S CONTEXT
  output reg         order_request,
  output wire [5:0]  order_context,
  input  wire        order_return,
  input  wire [63:0] order_timing,

  // MODE AND TIME BASE
  input  wire        eco_mode,
  input  wire        stop,
  output reg         stopped,
  output wire        busy,
  input  wire        timebase_valid,

  // SLOTS
  input  wire        slot_free,
  input  wire [2:0]  free_slot,
  output wire        slot_alloc,
  output wire [5:0]  alloc_context,
  output wire [3:0]  alloc_symbol,
  output wire [3:0]  alloc_subframe,
  output wire [63:0] alloc_timing,
  output wire        symbol_complete,
  output wire [2:0]  complete_slot,

  // GAIN STAGES
  output wire        lte_gain_valid,
  output wire        lte_gain_enable,
  output wire [63:0] lte_gain_data,
  output wire [15:0] lte_gain_value,
  input  wire [63:0] lte_gained,
  output wire        nr_gain_valid,
  output wire        nr_gain_enable,
  output wire [63:0] nr_gain_data,
  output wire [15:0] nr_gain_value,
  input  wire [63:0] nr_gained,

  // CRS SETUP
  output wire        crs_setup,
  output wire [8:0]  crs_cell_id,
  output wire [2:0]  crs_shift,
  output wire [1:0]  crs_port,
  output wire [1:0]  crs_ports,
  output wire [15:0] crs_amp,
  output wire        crs_mbsfn,
  output wire [1:0]  crs_control_symbols,
  output wire [3:0]  crs_symbol,
  output wire [3:0]  crs_subframe,

  // MERGED BEATS
  output reg         merged_valid,
  output reg  [63:0] merged_data,
  output reg  [9:0]  merged_word,
  output reg  [2:0]  merged_slot,
  output reg         merged_first,
  output reg         merged_last,

  // EVENT PULSES
  output reg         conflict_inc,
  output reg         drop_inc,
  output reg         align_drop_inc,
  output reg         timebase_drop_inc
);

  // DECISION STAGE
  // Each stream's oldest beat waits in a register of its own, so the FIFO head already shows the
  // beat behind it. The tag compare for the next boundary is therefore done a cycle early.
  reg         lte_beat_valid;
  reg  [63:0] lte_beat_data;
  reg  [14:0] lte_beat_tag;
  reg         nr_beat_valid;
  reg  [63:0] nr_beat_data;
  reg  [14:0] nr_beat_tag;
  reg         tags_match;          // context, symbol and subframe of both decision beats agree

  // SYMBOL STATE
  reg         at_boundary;
  reg         merging;
  reg         discarding;
  reg         dropping_lte;
  reg         dropping_nr;
  reg         ordering;            // heads differ; their order is being found
  reg         order_decided;       // last stage of the order decision: lte_stale is valid
  reg         lte_stale;           // the LTE head comes first in release order
  reg  [9:0]  beat_count;
  reg  [2:0]  prb_phase;
  reg         use_lte;
  reg         use_nr;
  reg  [2:0]  symbol_slot;
  reg  [15:0] lte_gain_held;
  reg  [15:0] nr_gain_held;

  // BOUNDARY DECISION
  wire        context_invalid  = lte_beat_tag[5] & lte_beat_tag[4];
  wire        context_excluded = eco_mode & (lte_beat_tag[5] | (lte_beat_tag[4] & lte_beat_tag[3]));
  wire        context_muted    = context_config[48];
  wire        drop_symbol      = context_invalid | context_muted | context_excluded;

  wire        pair_ready          = at_boundary & lte_beat_valid & nr_beat_valid & context_valid;
  wire        pair_matched        = pair_ready & tags_match;
  wire        start_drop          = pair_matched & drop_symbol;
  wire        start_timebase_drop = pair_matched & ~drop_symbol & ~timebase_valid;
  wire        start_merge         = pair_matched & ~drop_symbol & timebase_valid & ~stop & slot_free;
  wire        start_order         = pair_ready & ~tags_match & ~ordering;
  wire        start_align         = ordering & order_decided;
  wire        start_pair          = start_merge | start_drop | start_timebase_drop;
  wire        ordering_next       = start_order | (ordering & ~order_decided);

  // BEAT CONSUMPTION
  wire        pair_present = lte_beat_valid & nr_beat_valid;
  wire        take_pair    = (merging | discarding) & pair_present;
  wire        take_lte     = start_pair | take_pair | (dropping_lte & lte_beat_valid);
  wire        take_nr      = start_pair | take_pair | (dropping_nr & nr_beat_valid);
  wire        take_merge   = start_merge | (merging & pair_present);
  wire        take_any     = take_lte | take_nr;
  wire        first_beat   = beat_count == 10'd0;
  wire        last_beat    = beat_count == 10'd599;
  wire        symbol_end   = take_any & last_beat;
  wire        boundary_next = (at_boundary & ~start_pair & ~start_align) | symbol_end;

  assign lte_pop     = lte_head_valid & (~lte_beat_valid | take_lte);
  assign nr_pop      = nr_head_valid & (~nr_beat_valid | take_nr);
  assign context_pop = take_lte & first_beat;

  always @(posedge clk) begin
    if (rst) begin
      lte_beat_valid <= 1'b0;
      nr_beat_valid  <= 1'b0;
    end else begin
      lte_beat_valid <= lte_pop | (lte_beat_valid & ~take_lte);
      nr_beat_valid  <= nr_pop | (nr_beat_valid & ~take_nr);
    end
  end

  always @(posedge clk) begin
    if (lte_pop) begin
      lte_beat_data <= lte_head_data;
      lte_beat_tag  <= lte_head_tag[14:0];
    end
    if (nr_pop) begin
      nr_beat_data <= nr_head_data;
      nr_beat_tag  <= nr_head_tag[14:0];
    end
  end

  // Tag compare of the beats the decision stage will hold after this cycle
  wire heads_match    = lte_head_tag[13:0] == nr_head_tag[13:0];
  wire lte_head_match = lte_head_tag[13:0] == nr_beat_tag[13:0];
  wire nr_head_match  = lte_beat_tag[13:0] == nr_head_tag[13:0];

  always @(posedge clk) begin
    if (lte_pop & nr_pop) begin
      tags_match <= heads_match;
    end else if (lte_pop) begin
      tags_match <= lte_head_match;
    end else if (nr_pop) begin
      tags_match <= nr_head_match;
    end
  end

  // SYMBOL ORDER
  // Arrival order says nothing under back-pressure, so the stale head is found from the tags. Both
  // streams send in release order: rising R = (subframe start + symbol offset - lead) mod F, each
  // with its own context's lead, and rising context at equal R. When the heads differ, the NR
  // head's timing word is read from the table (the LTE head's is the look-ahead queue head), and
  // the LTE head is stale when (R(NR) - R(LTE)) mod F is 1 to F/2 - 1, or 0 with a lower LTE
  // context. A context of 48 or more counts with lead 0 and normal subframes. The decision takes
  // four stages after the read returns; the heads cannot move meanwhile, because nothing is taken
  // at a boundary until a start.
  localparam [20:0] FRAME_TIME = 21'd1228800;
  localparam [21:0] HALF_FRAME = 22'd614400;

  reg         order_loaded;        // stage 1: the NR head's lead and subframe bits are held
  reg         order_started;       // stage 2: both symbol starts are held
  reg         order_released;      // stage 3: both release times are held
  reg  [25:0] nr_timing;
  reg  [19:0] nr_lead;
  reg  [20:0] lte_start;
  reg  [20:0] nr_start;
  reg  [20:0] lte_release;
  reg  [20:0] nr_release;

  wire        lte_table_context = ~context_invalid;
  wire        nr_table_context  = ~(nr_beat_tag[5] & nr_beat_tag[4]);
  wire [25:0] lte_timing = context_timing[25:0] & {26{lte_table_context}};
  wire [19:0] lte_lead   = context_timing[41:22] & {20{lte_table_context}};
  wire [20:0] lte_subframe_start;
  wire [16:0] lte_symbol_offset;
  wire [20:0] nr_subframe_start;
  wire [16:0] nr_symbol_offset;

  assign order_context = nr_beat_tag[5:0];

  symbol_start u_lte_start (
    .subframe       (lte_beat_tag[13:10]),
    .symbol         (lte_beat_tag[9:6]),
    .timing         (lte_timing),
    .subframe_start (lte_subframe_start),
    .symbol_offset  (lte_symbol_offset)
  );

  symbol_start u_nr_start (
    .subframe       (nr_beat_tag[13:10]),
    .symbol         (nr_beat_tag[9:6]),
    .timing         (nr_timing),
    .subframe_start (nr_subframe_start),
    .symbol_offset  (nr_symbol_offset)
  );

  // start - lead, or start - lead + F where that is negative
  function [20:0] release_of;
    input [20:0] start;
    input [19:0] lead;
    reg   [21:0] early;
    reg   [20:0] wrapped;
    begin
      early      = {1'b0, start} - {2'd0, lead};
      wrapped    = start + (FRAME_TIME - {1'b0, lead});
      release_of = early[21] ? wrapped : early[20:0];
    end
  endfunction

  wire [21:0] release_difference = {1'b0, nr_release} - {1'b0, lte_release};
  wire        releases_equal     = release_difference == 22'd0;
  wire        nr_later           = release_difference[21] ? (release_difference < (22'd0 - HALF_FRAME))
                                                           : (release_difference < HALF_FRAME);

  always @(posedge clk) begin
    if (rst) begin
      ordering       <= 1'b0;
      order_request  <= 1'b0;
      order_loaded   <= 1'b0;
      order_started  <= 1'b0;
      order_released <= 1'b0;
      order_decided  <= 1'b0;
    end else begin
      ordering       <= ordering_next;
      order_request  <= start_order | (order_request & ~order_return);
      order_loaded   <= order_return;
      order_started  <= order_loaded;
      order_released <= order_started;
      order_decided  <= order_released;
    end
  end

  always @(posedge clk) begin
    if (order_return) begin
      nr_timing <= order_timing[25:0] & {26{nr_table_context}};
      nr_lead   <= order_timing[41:22] & {20{nr_table_context}};
    end
    if (order_loaded) begin
      lte_start <= lte_subframe_start + {4'd0, lte_symbol_offset};
      nr_start  <= nr_subframe_start + {4'd0, nr_symbol_offset};
    end
    if (order_started) begin
      lte_release <= release_of(lte_start, lte_lead);
      nr_release  <= release_of(nr_start, nr_lead);
    end
    if (order_released) begin
      lte_stale <= releases_equal ? (lte_beat_tag[5:0] < nr_beat_tag[5:0]) : nr_later;
    end
  end

  // STATE
  always @(posedge clk) begin
    if (rst) begin
      at_boundary  <= 1'b1;
      merging      <= 1'b0;
      discarding   <= 1'b0;
      dropping_lte <= 1'b0;
      dropping_nr  <= 1'b0;
      stopped      <= 1'b0;
    end else begin
      at_boundary  <= boundary_next;
      merging      <= start_merge | (merging & ~symbol_end);
      discarding   <= start_drop | start_timebase_drop | (discarding & ~symbol_end);
      dropping_lte <= (start_align & lte_stale) | (dropping_lte & ~symbol_end);
      dropping_nr  <= (start_align & ~lte_stale) | (dropping_nr & ~symbol_end);
      stopped      <= stop & boundary_next & ~ordering_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_count <= 10'd0;
    end else if (take_any) begin
      beat_count <= last_beat ? 10'd0 : beat_count + 10'd1;
    end
  end

  // PRB SELECTION
  // The owned bits of beat 6p decide for all six beats of PRB p. A PRB that both masks own goes to
  // NR when the context's nr_priority bit is set, else to LTE. The boundary beat takes the bit from
  // the queue head, as it takes the gains; the other PRBs of the symbol use the copy held there.
  reg  nr_priority_held;
  wire nr_priority = at_boundary ? context_config[49] : nr_priority_held;
  wire lte_wins    = lte_beat_tag[14] & ~(nr_beat_tag[14] & nr_priority);
  wire nr_wins     = nr_beat_tag[14] & (~lte_beat_tag[14] | nr_priority);
  wire prb_start   = prb_phase == 3'd0;
  wire select_lte  = prb_start ? lte_wins : use_lte;
  wire select_nr   = prb_start ? nr_wins : use_nr;

  always @(posedge clk) begin
    if (rst) begin
      prb_phase <= 3'd0;
    end else if (take_merge) begin
      prb_phase <= (prb_phase == 3'd5) ? 3'd0 : prb_phase + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (take_merge) begin
      use_lte <= select_lte;
      use_nr  <= select_nr;
    end
  end

  // SYMBOL FIELDS
  always @(posedge clk) begin
    if (rst) begin
      symbol_slot <= 3'd0;
    end else if (start_merge) begin
      symbol_slot <= free_slot;
    end
  end

  always @(posedge clk) begin
    if (start_merge) begin
      lte_gain_held    <= context_config[15:0];
      nr_gain_held     <= context_config[31:16];
      nr_priority_held <= context_config[49];
    end
  end

  assign slot_alloc     = start_merge;
  assign alloc_context  = lte_beat_tag[5:0];
  assign alloc_symbol   = lte_beat_tag[9:6];
  assign alloc_subframe = lte_beat_tag[13:10];
  assign alloc_timing   = context_timing;

  assign crs_setup           = start_merge;
  assign crs_cell_id         = context_config[40:32];
  assign crs_shift           = context_config[43:41];
  assign crs_port            = context_config[45:44];
  assign crs_ports           = context_config[47:46];
  assign crs_amp             = context_timing[57:42];
  assign crs_mbsfn           = |(context_timing[9:0] & (10'd1 << lte_beat_tag[13:10]));
  assign crs_control_symbols = context_timing[21:20];
  assign crs_symbol          = lte_beat_tag[9:6];
  assign crs_subframe        = lte_beat_tag[13:10];

  // GAIN STAGE INPUTS
  // The first beat of a symbol is taken at the boundary, before the held gains are loaded.
  assign lte_gain_valid  = take_merge;
  assign lte_gain_enable = select_lte;
  assign lte_gain_data   = lte_beat_data;
  assign lte_gain_value  = at_boundary ? context_config[15:0] : lte_gain_held;
  assign nr_gain_valid   = take_merge;
  assign nr_gain_enable  = select_nr;
  assign nr_gain_data    = nr_beat_data;
  assign nr_gain_value   = at_boundary ? context_config[31:16] : nr_gain_held;

  // GAIN LATENCY PIPELINE
  reg [2:0] pipe_valid;
  reg [2:0] pipe_lte;
  reg [2:0] pipe_nr;
  reg [2:0] pipe_first;
  reg [2:0] pipe_last;

  always @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 3'd0;
      pipe_lte   <= 3'd0;
      pipe_nr    <= 3'd0;
      pipe_first <= 3'd0;
      pipe_last  <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], take_merge};
      pipe_lte   <= {pipe_lte[1:0], take_merge & select_lte};
      pipe_nr    <= {pipe_nr[1:0], take_merge & select_nr};
      pipe_first <= {pipe_first[1:0], start_merge};
      pipe_last  <= {pipe_last[1:0], take_merge & last_beat};
    end
  end

  // MERGED OUTPUT
  always @(posedge clk) begin
    merged_data <= ({64{pipe_lte[2]}} & lte_gained) | ({64{pipe_nr[2]}} & nr_gained);
  end

  always @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
      merged_last  <= 1'b0;
      merged_word  <= 10'd0;
      merged_slot  <= 3'd0;
    end else begin
      merged_valid <= pipe_valid[2];
      merged_first <= pipe_first[2];
      merged_last  <= pipe_last[2];
      if (pipe_valid[2]) begin
        merged_word <= pipe_first[2] ? 10'd0 : merged_word + 10'd1;
      end
      if (pipe_first[2]) begin
        merged_slot <= symbol_slot;
      end
    end
  end

  assign busy = (|pipe_valid) | merged_valid;

  // SYMBOL COMPLETION
  // At most one last beat per stream can be accepted and not yet taken, because the port, delay
  // stages, FIFO and decision stage hold far fewer than 600 beats. A flag per stream is enough.
  reg lte_last_seen;
  reg nr_last_seen;
  reg complete_wait;

  assign symbol_complete = complete_wait & (lte_last_seen | lte_last_accepted) & (nr_last_seen | nr_last_accepted);
  assign complete_slot   = symbol_slot;

  always @(posedge clk) begin
    if (rst) begin
      lte_last_seen <= 1'b0;
      nr_last_seen  <= 1'b0;
      complete_wait <= 1'b0;
    end else begin
      lte_last_seen <= lte_last_accepted | (lte_last_seen & ~(take_lte & last_beat));
      nr_last_seen  <= nr_last_accepted | (nr_last_seen & ~(take_nr & last_beat));
      complete_wait <= start_merge | (complete_wait & ~symbol_complete);
    end
  end

  // EVENT PULSES
  always @(posedge clk) begin
    if (rst) begin
      conflict_inc      <= 1'b0;
      drop_inc          <= 1'b0;
      align_drop_inc    <= 1'b0;
      timebase_drop_inc <= 1'b0;
    end else begin
      conflict_inc      <= take_merge & prb_start & lte_beat_tag[14] & nr_beat_tag[14];
      drop_inc          <= start_drop;
      align_drop_inc    <= start_align;
      timebase_drop_inc <= start_timebase_drop;
    end
  end

endmodule

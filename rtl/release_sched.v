// Release scheduler: radio time base, slot states and release of each symbol at its start time.
module release_sched (
  input  wire        clk,
  input  wire        rst,

  input  wire [23:0] rf_count_gray,
  input  wire [23:0] rf_capture,
  input  wire        rf_capture_toggle,
  input  wire        rf_capture_valid,
  input  wire        rf_timebase_valid,
  output reg         timebase_valid,
  output reg  [20:0] time_now,

  output wire        slot_free,
  output wire [2:0]  free_slot,
  input  wire        slot_alloc,
  input  wire [5:0]  alloc_context,
  input  wire [3:0]  alloc_symbol,
  input  wire [3:0]  alloc_subframe,
  input  wire [63:0] alloc_timing,
  input  wire        symbol_complete,
  input  wire [2:0]  complete_slot,

  output wire        read_start,
  output wire [2:0]  read_slot,
  output wire [13:0] read_tag,
  input  wire        read_accept_next,
  input  wire        read_done,
  input  wire [2:0]  read_done_slot,

  output wire        slots_empty,
  output reg         late_inc,
  output reg         timebase_drop_inc
);

  localparam [23:0] FRAME = 24'd1228800;
  localparam [20:0] FRAME_TIME = 21'd1228800;
  localparam [20:0] HALF_FRAME = 21'd614400;

  // Lowest set bit of a slot vector, one-hot
  function [4:0] lowest_bit;
    input [4:0] slots;
    begin
      lowest_bit = slots & (~slots + 5'd1);
    end
  endfunction

  // Index of a one-hot slot vector, given without its bit 0
  function [2:0] slot_index;
    input [4:1] onehot;
    begin
      slot_index = {onehot[4], onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // Index of the lowest set bit of a slot vector
  function [2:0] lowest_index;
    input [4:0] slots;
    begin
      casez (slots)
        5'b????1: lowest_index = 3'd0;
        5'b???10: lowest_index = 3'd1;
        5'b??100: lowest_index = 3'd2;
        5'b?1000: lowest_index = 3'd3;
        default:  lowest_index = 3'd4;
      endcase
    end
  endfunction

  // Bit of the waiting order that holds the pair s < t
  function integer pair_bit;
    input integer first;
    input integer second;
    begin
      pair_bit = 4 * first - (first * (first - 1)) / 2 + second - first - 1;
    end
  endfunction

  // One-hot of a slot index, zero when not enabled
  function [4:0] slot_decode;
    input       enable;
    input [2:0] slot;
    begin
      slot_decode = enable ? (5'd1 << slot) : 5'd0;
    end
  endfunction

  integer s;
  integer t;

  // TIME BASE CROSSING
  wire [23:0] count_gray_sync;
  wire        toggle_sync;
  wire        flag_sync;

  sync_cell #(
    .WIDTH (24)
  ) u_count_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (rf_count_gray),
    .data_out (count_gray_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (rf_capture_toggle),
    .data_out (toggle_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_flag_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (rf_timebase_valid),
    .data_out (flag_sync)
  );

  // Gray to binary as a suffix XOR in five levels
  reg [23:0] gray_suffix [0:5];
  integer level;
  integer bit_index;

  always @(*) begin
    gray_suffix[0] = count_gray_sync;
    for (level = 0; level < 5; level = level + 1) begin
      for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
        if (bit_index + (1 << level) < 24) begin
          gray_suffix[level + 1][bit_index] = gray_suffix[level][bit_index] ^ gray_suffix[level][bit_index + (1 << level)];
        end else begin
          gray_suffix[level + 1][bit_index] = gray_suffix[level][bit_index];
        end
      end
    end
  end

  // CAPTURE HANDSHAKE
  // Toggle changes are ignored until the toggle synchronizer has refilled after reset,
  // so a core reset always waits for the next frame start.
  // The capture is taken one cycle after the change is seen. The count sample is then surely
  // from after the frame start, and count - capture cannot go negative for a cycle.
  reg [1:0]  settle_count;
  reg        toggle_seen;
  reg        capture_load;
  reg        capture_valid_held;
  reg [23:0] capture_held;
  wire       settled;

  assign settled = (settle_count == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd0;
      toggle_seen <= 1'b0;
      capture_load <= 1'b0;
      capture_valid_held <= 1'b0;
      capture_held <= 24'd0;
    end else begin
      toggle_seen <= toggle_sync;
      capture_load <= settled & (toggle_sync ^ toggle_seen);
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      if (capture_load) begin
        capture_valid_held <= rf_capture_valid;
        capture_held <= rf_capture;
      end
    end
  end

  // TIME IN FRAME
  reg  [23:0] count_binary;
  reg  [23:0] elapsed;
  reg         valid_stage;

  always @(posedge clk) begin
    if (rst) begin
      count_binary <= 24'd0;
      elapsed <= 24'd0;
      time_now <= 21'd0;
      valid_stage <= 1'b0;
      timebase_valid <= 1'b0;
    end else begin
      count_binary <= gray_suffix[5];
      elapsed <= count_binary - capture_held;
      time_now <= (elapsed >= FRAME) ? elapsed[20:0] - FRAME_TIME : elapsed[20:0];
      valid_stage <= capture_valid_held & flag_sync;
      timebase_valid <= valid_stage;
    end
  end

  // Valid time base over the last three cycles, for the stages behind time_now
  reg  [2:0] valid_history;
  wire       late_time_valid;
  wire       grant_time_valid;

  assign late_time_valid = timebase_valid & (&valid_history[1:0]);
  assign grant_time_valid = timebase_valid & (&valid_history);

  always @(posedge clk) begin
    if (rst) begin
      valid_history <= 3'd0;
    end else begin
      valid_history <= {valid_history[1:0], timebase_valid};
    end
  end

  // SLOT STATES
  reg  [4:0] slot_filling;
  reg  [4:0] slot_waiting;
  reg  [4:0] slot_reading;
  reg        offer_valid;
  reg  [2:0] offer_slot;
  wire       take;
  wire [4:0] alloc_mask;
  wire [4:0] complete_mask;
  wire [4:0] done_mask;
  wire [4:0] grant_mask;
  wire [4:0] discard_mask;
  wire [4:0] filling_next;
  wire [4:0] waiting_next;
  wire [4:0] reading_next;
  wire [4:0] free_next;

  assign take = slot_alloc & offer_valid;
  assign alloc_mask = slot_decode(take, offer_slot);
  assign complete_mask = slot_decode(symbol_complete, complete_slot) & slot_filling;
  assign done_mask = slot_decode(read_done, read_done_slot) & slot_reading;
  assign discard_mask = timebase_valid ? 5'd0 : lowest_bit(slot_waiting);

  assign filling_next = (slot_filling | alloc_mask) & ~complete_mask;
  assign waiting_next = (slot_waiting | complete_mask) & ~grant_mask & ~discard_mask;
  assign reading_next = (slot_reading | grant_mask) & ~done_mask;
  assign free_next = ~(filling_next | waiting_next | reading_next);

  always @(posedge clk) begin
    if (rst) begin
      slot_filling <= 5'd0;
      slot_waiting <= 5'd0;
      slot_reading <= 5'd0;
    end else begin
      slot_filling <= filling_next;
      slot_waiting <= waiting_next;
      slot_reading <= reading_next;
    end
  end

  // The offered slot stays put until it is taken, so the merge may sample it a cycle early.
  always @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b1;
      offer_slot <= 3'd0;
    end else if (take | ~offer_valid) begin
      offer_valid <= |free_next;
      offer_slot <= lowest_index(free_next);
    end
  end

  assign slot_free = offer_valid;
  assign free_slot = offer_slot;
  assign slots_empty = ~(|(slot_filling | slot_waiting | slot_reading));

  // Symbol fields of each slot
  reg [13:0] slot_tag [0:4];

  always @(posedge clk) begin
    for (s = 0; s < 5; s = s + 1) begin
      if (alloc_mask[s]) begin
        slot_tag[s] <= {alloc_subframe, alloc_symbol, alloc_context};
      end
    end
  end

  // Waiting order: a slot becomes the youngest when it is allocated and again when it completes.
  // The bit of each pair s < t is set while slot s is the older one.
  reg [9:0] pair_older;

  always @(posedge clk) begin
    if (rst) begin
      pair_older <= 10'd0;
    end else begin
      for (s = 0; s < 5; s = s + 1) begin
        for (t = s + 1; t < 5; t = t + 1) begin
          if (alloc_mask[t]) begin
            pair_older[pair_bit(s, t)] <= 1'b1;
          end else if (alloc_mask[s]) begin
            pair_older[pair_bit(s, t)] <= 1'b0;
          end else if (complete_mask[t]) begin
            pair_older[pair_bit(s, t)] <= 1'b1;
          end else if (complete_mask[s]) begin
            pair_older[pair_bit(s, t)] <= 1'b0;
          end
        end
      end
    end
  end

  // RELEASE TIME PIPELINE
  // R = (subframe start + symbol offset - lead) mod F, five stages after the allocation.
  wire [20:0] alloc_subframe_start;
  wire [16:0] alloc_symbol_offset;

  symbol_start u_alloc_start (
    .subframe       (alloc_subframe),
    .symbol         (alloc_symbol),
    .timing         (alloc_timing[25:0]),
    .subframe_start (alloc_subframe_start),
    .symbol_offset  (alloc_symbol_offset)
  );

  reg         release_valid_a;
  reg  [2:0]  release_slot_a;
  reg  [20:0] release_subframe_a;
  reg  [16:0] release_offset_a;
  reg  [19:0] release_lead_a;

  always @(posedge clk) begin
    if (rst) begin
      release_valid_a <= 1'b0;
    end else begin
      release_valid_a <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      release_slot_a <= offer_slot;
      release_subframe_a <= alloc_subframe_start;
      release_offset_a <= alloc_symbol_offset;
      release_lead_a <= alloc_timing[41:22];
    end
  end

  reg         release_valid_b;
  reg  [2:0]  release_slot_b;
  reg  [20:0] release_start_b;
  reg  [19:0] release_lead_b;
  reg  [20:0] release_lead_complement_b;

  always @(posedge clk) begin
    if (rst) begin
      release_valid_b <= 1'b0;
    end else begin
      release_valid_b <= release_valid_a;
    end
  end

  always @(posedge clk) begin
    if (release_valid_a) begin
      release_slot_b <= release_slot_a;
      release_start_b <= release_subframe_a + {4'd0, release_offset_a};
      release_lead_b <= release_lead_a;
      release_lead_complement_b <= FRAME_TIME - {1'b0, release_lead_a};
    end
  end

  reg         release_valid_c;
  reg  [2:0]  release_slot_c;
  reg  [21:0] release_early_c;
  reg  [20:0] release_wrapped_c;

  always @(posedge clk) begin
    if (rst) begin
      release_valid_c <= 1'b0;
    end else begin
      release_valid_c <= release_valid_b;
    end
  end

  always @(posedge clk) begin
    if (release_valid_b) begin
      release_slot_c <= release_slot_b;
      release_early_c <= {1'b0, release_start_b} - {2'd0, release_lead_b};
      release_wrapped_c <= release_start_b + release_lead_complement_b;
    end
  end

  reg         release_valid_d;
  reg  [2:0]  release_slot_d;
  reg  [20:0] release_time_d;

  always @(posedge clk) begin
    if (rst) begin
      release_valid_d <= 1'b0;
    end else begin
      release_valid_d <= release_valid_c;
    end
  end

  always @(posedge clk) begin
    if (release_valid_c) begin
      release_slot_d <= release_slot_c;
      release_time_d <= release_early_c[21] ? release_wrapped_c : release_early_c[20:0];
    end
  end

  reg  [20:0] release_time [0:4];
  reg  [20:0] release_complement [0:4];   // F - R
  wire [4:0]  release_write;

  assign release_write = slot_decode(release_valid_d, release_slot_d);

  always @(posedge clk) begin
    for (s = 0; s < 5; s = s + 1) begin
      if (release_write[s]) begin
        release_time[s] <= release_time_d;
        release_complement[s] <= FRAME_TIME - release_time_d;
      end
    end
  end

  // DISTANCE STAGE
  // T - R and T + (F - R) side by side. The one in range is d = (T - R) mod F.
  // These stages run on every cycle, so their depth adds nothing to the release latency.
  reg  [21:0] ahead [0:4];
  reg  [20:0] behind [0:4];
  wire [20:0] distance [0:4];

  genvar g;
  generate
    for (g = 0; g < 5; g = g + 1) begin : slot_distance
      always @(posedge clk) begin
        ahead[g] <= {1'b0, time_now} - {1'b0, release_time[g]};
        behind[g] <= time_now + release_complement[g];
      end

      assign distance[g] = ahead[g][21] ? behind[g] : ahead[g][20:0];
    end
  endgenerate

  // COMPARE STAGE
  reg  [4:0]  due;
  reg  [9:0]  pair_greater;   // first slot of the pair has the larger distance
  reg  [9:0]  pair_equal;

  always @(posedge clk) begin
    for (s = 0; s < 5; s = s + 1) begin
      due[s] <= (distance[s] < HALF_FRAME);
      for (t = s + 1; t < 5; t = t + 1) begin
        pair_greater[pair_bit(s, t)] <= (distance[s] > distance[t]);
        pair_equal[pair_bit(s, t)] <= (distance[s] == distance[t]);
      end
    end
  end

  // PICK STAGE
  // Largest distance among due slots, equal distances to the slot that waits longest.
  wire [9:0]  pair_beats;     // first slot of the pair goes before the second
  reg         beats;
  wire [4:0]  candidate;
  reg  [4:0]  pick_win;
  reg  [4:0]  pick_onehot;

  assign pair_beats = pair_greater | (pair_equal & pair_older);

  assign candidate = due & (slot_waiting | complete_mask) & ~grant_mask;

  always @(*) begin
    for (s = 0; s < 5; s = s + 1) begin
      pick_win[s] = candidate[s];
      for (t = 0; t < 5; t = t + 1) begin
        if (t < s) begin
          beats = ~pair_beats[pair_bit(t, s)];
          pick_win[s] = pick_win[s] & (~candidate[t] | beats);
        end else if (t > s) begin
          beats = pair_beats[pair_bit(s, t)];
          pick_win[s] = pick_win[s] & (~candidate[t] | beats);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pick_onehot <= 5'd0;
    end else begin
      pick_onehot <= pick_win;
    end
  end

  // GRANT
  wire       grant;
  reg [13:0] picked_tag;

  assign grant = (|(pick_onehot & slot_waiting)) & grant_time_valid & read_accept_next;
  assign grant_mask = grant ? pick_onehot : 5'd0;

  always @(*) begin
    picked_tag = 14'd0;
    for (s = 0; s < 5; s = s + 1) begin
      picked_tag = picked_tag | ({14{pick_onehot[s]}} & slot_tag[s]);
    end
  end

  assign read_start = grant;
  assign read_slot = slot_index(pick_onehot[4:1]);
  assign read_tag = picked_tag;

  // COUNTER EVENTS
  always @(posedge clk) begin
    if (rst) begin
      late_inc <= 1'b0;
      timebase_drop_inc <= 1'b0;
    end else begin
      late_inc <= (|(complete_mask & due)) & late_time_valid;
      timebase_drop_inc <= |discard_mask;
    end
  end

endmodule

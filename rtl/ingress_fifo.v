// Ingress port: port register, beat counting, a fixed look-ahead delay and the alignment FIFO.
module ingress_fifo #(
  parameter DEPTH = 16
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_reset,
  input  wire        test_enable,
  input  wire        port_valid,
  output wire        port_ready,
  input  wire [63:0] port_data,
  input  wire [15:0] port_tag,
  input  wire        close,
  output reg         closed,
  input  wire        lookahead_room,
  output wire        first_accepted,
  output wire [5:0]  first_context,
  output wire        last_accepted,
  output reg         head_valid,
  output wire [63:0] head_data,
  output wire [15:0] head_tag,
  input  wire        pop
);

  function integer width_for;
    input integer value;
    integer remaining;
    begin
      width_for = 1;
      remaining = value >> 1;
      while (remaining > 0) begin
        width_for = width_for + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  localparam POINTER_WIDTH = width_for(DEPTH - 2);
  localparam QUEUE_WIDTH   = width_for(DEPTH - 1);
  localparam COUNT_WIDTH   = width_for(DEPTH);
  localparam BEAT_WIDTH    = 80;
  localparam DELAY_STAGES  = 4;

  localparam [9:0]               LAST_BEAT   = 10'd599;
  localparam [9:0]               BEFORE_LAST = 10'd598;
  localparam [31:0]              LAST_INDEX  = DEPTH - 2;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY  = LAST_INDEX[POINTER_WIDTH-1:0];

  // Largest committed count that still leaves room with none, one or two beats ahead of the delay
  localparam [31:0]            LIMIT_NONE_VALUE = DEPTH - 1;
  localparam [31:0]            LIMIT_ONE_VALUE  = DEPTH - 2;
  localparam [31:0]            LIMIT_TWO_VALUE  = DEPTH - 3;
  localparam [COUNT_WIDTH-1:0] LIMIT_NONE_AHEAD = LIMIT_NONE_VALUE[COUNT_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] LIMIT_ONE_AHEAD  = LIMIT_ONE_VALUE[COUNT_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] LIMIT_TWO_AHEAD  = LIMIT_TWO_VALUE[COUNT_WIDTH-1:0];

  // PORT REGISTER
  // Data and tag load every cycle, so the pins see a single flop and port_valid_reg marks a beat.
  reg        port_ready_reg;
  reg        port_valid_reg;
  reg [63:0] port_data_reg;
  reg [15:0] port_tag_reg;

  assign port_ready = port_ready_reg & ~in_reset;

  always @(posedge clk) begin
    if (rst) begin
      port_valid_reg <= 1'b0;
    end else begin
      port_valid_reg <= port_valid & port_ready;
    end
  end

  always @(posedge clk) begin
    port_data_reg <= port_data;
    port_tag_reg  <= port_tag;
  end

  // BEAT COUNTING
  reg       hunting;       // next kept beat must be a first beat
  reg [9:0] beat_index;    // index of the beat in the port register while counting

  wire index_at_last   = (beat_index == LAST_BEAT);
  wire index_at_before = (beat_index == BEFORE_LAST);
  wire beat_first      = port_valid_reg & hunting & port_tag_reg[15];
  wire beat_kept       = port_valid_reg & (~hunting | port_tag_reg[15]);
  wire beat_last       = port_valid_reg & ~hunting & index_at_last;

  always @(posedge clk) begin
    if (rst) begin
      hunting <= 1'b1;
    end else if (beat_first) begin
      hunting <= 1'b0;
    end else if (beat_last) begin
      hunting <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_index <= 10'd0;
    end else if (beat_first) begin
      beat_index <= 10'd1;
    end else if (beat_kept) begin
      beat_index <= beat_index + 10'd1;
    end
  end

  assign first_accepted = beat_first;
  assign first_context  = port_tag_reg[5:0];
  assign last_accepted  = beat_last;

  // LOOK-AHEAD DELAY
  // The first-beat bit is rewritten from the count, so a stray bit inside a symbol never reaches the merge.
  reg [DELAY_STAGES-1:0]            delay_valid;
  reg [DELAY_STAGES*BEAT_WIDTH-1:0] delay_beat;

  wire [BEAT_WIDTH-1:0] port_beat = {beat_first, port_tag_reg[14:0], port_data_reg};

  always @(posedge clk) begin
    if (rst) begin
      delay_valid <= {DELAY_STAGES{1'b0}};
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], beat_kept};
    end
  end

  always @(posedge clk) begin
    delay_beat <= {delay_beat[(DELAY_STAGES-1)*BEAT_WIDTH-1:0], port_beat};
  end

  wire                  write_valid = delay_valid[DELAY_STAGES-1];
  wire [BEAT_WIDTH-1:0] write_beat  = delay_beat[DELAY_STAGES*BEAT_WIDTH-1 -: BEAT_WIDTH];

  // FIFO CONTROL
  // The head of the FIFO is its own register, so the merge sees head data and tag straight from flops.
  // The other DEPTH-1 entries form a circular store behind it.
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [QUEUE_WIDTH-1:0]   queued;       // beats in the store behind the head
  reg [COUNT_WIDTH-1:0]   committed;    // FIFO beats plus kept beats in the delay

  wire store_empty = (queued == {QUEUE_WIDTH{1'b0}});
  wire store_read  = pop & ~store_empty;
  wire head_take   = write_valid & (~head_valid | (pop & store_empty));
  wire store_write = write_valid & ~head_take;
  wire head_load   = store_read | head_take;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
    end else if (store_write) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
    end else if (store_read) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queued <= {QUEUE_WIDTH{1'b0}};
    end else if (store_write & ~store_read) begin
      queued <= queued + 1'b1;
    end else if (store_read & ~store_write) begin
      queued <= queued - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      committed <= {COUNT_WIDTH{1'b0}};
    end else if (beat_kept & ~pop) begin
      committed <= committed + 1'b1;
    end else if (pop & ~beat_kept) begin
      committed <= committed - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
    end
  end

  // FIFO STORE
  // Each entry offers its beat only when the read pointer names it, so the read select is an OR of the
  // entries and defined for every pointer value.
  wire [BEAT_WIDTH-1:0] store_selected [0:DEPTH-2];

  genvar index;
  generate
    for (index = 0; index < DEPTH - 1; index = index + 1) begin : entry
      localparam [POINTER_WIDTH-1:0] POSITION = index;

      wire                  entry_clock;
      reg  [BEAT_WIDTH-1:0] beat_reg;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write & (write_pointer == POSITION)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        beat_reg <= write_beat;
      end

      assign store_selected[index] = beat_reg & {BEAT_WIDTH{read_pointer == POSITION}};
    end
  endgenerate

  // STORE READ SELECT
  reg [BEAT_WIDTH-1:0] store_head;
  integer              position;

  always @(*) begin
    store_head = {BEAT_WIDTH{1'b0}};
    for (position = 0; position < DEPTH - 1; position = position + 1) begin
      store_head = store_head | store_selected[position];
    end
  end

  // FIFO HEAD
  // The head only loads from the delay while the store is empty, so the select needs no pop.
  wire                  head_clock;
  reg  [BEAT_WIDTH-1:0] head_beat;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    head_beat <= store_empty ? write_beat : store_head;
  end

  assign head_data  = head_beat[63:0];
  assign head_tag   = head_beat[79:64];

  // READY
  // The ready flop decides for the edge after next. The beat that may arrive at the next edge is not
  // known yet, so it is counted whenever ready is high, both for FIFO space and for the symbol boundary.
  wire hunting_next = (hunting & ~beat_first) | beat_last;
  wire last_next    = ~hunting & (port_valid_reg ? index_at_before : index_at_last);
  wire first_ahead  = hunting_next | (port_ready_reg & last_next);
  wire hold_first   = close | ~lookahead_room;

  reg space;

  always @(*) begin
    case ({port_valid_reg, port_ready_reg})
      2'b00:   space = (committed <= LIMIT_NONE_AHEAD);
      2'b11:   space = (committed <= LIMIT_TWO_AHEAD);
      default: space = (committed <= LIMIT_ONE_AHEAD);
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      port_ready_reg <= 1'b0;
    end else begin
      port_ready_reg <= space & ~(first_ahead & hold_first);
    end
  end

  // CLOSE
  always @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
    end else begin
      closed <= close & hunting_next & ~port_ready_reg;
    end
  end

endmodule

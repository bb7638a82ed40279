// Core register block behind the ring node: control, status, counters and the context window.
module ring_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_reset,
  input  wire        ring_request,
  input  wire        ring_write,
  input  wire [15:0] ring_address,
  input  wire [31:0] ring_write_data,
  output reg         ring_ack,
  output reg  [31:0] ring_read_data,
  output reg  [1:0]  ring_status,
  output wire        core_reset_flag,
  input  wire        core_reset_flag_ack,
  input  wire        conflict_inc,
  input  wire        late_inc,
  input  wire        drop_inc,
  input  wire        align_drop_inc,
  input  wire [1:0]  timebase_drop_inc,
  input  wire        collision_inc,
  input  wire        symbol_fed_inc,
  input  wire        mode_eco,
  input  wire        change_busy,
  input  wire        timebase_valid,
  input  wire        ports_closed,
  input  wire [20:0] time_now,
  output reg         control_eco,
  output reg         table_request,
  output reg         table_write,
  output reg  [6:0]  table_row,
  output reg  [63:0] table_write_data,
  input  wire        table_done,
  input  wire [63:0] table_read_data
);

  localparam [31:0] BLOCK_ID = 32'h47524431;
  localparam [1:0]  STATUS_OK = 2'd0;
  localparam [1:0]  STATUS_BAD_ADDRESS = 2'd2;

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DECODE  = 3'd1;
  localparam [2:0] STATE_EXECUTE = 3'd2;
  localparam [2:0] STATE_TABLE   = 3'd3;
  localparam [2:0] STATE_ACK     = 3'd4;

  // Read selects decoded from the address
  localparam [3:0] READ_ID      = 4'd0;
  localparam [3:0] READ_CONTROL = 4'd1;
  localparam [3:0] READ_STATUS  = 4'd2;
  localparam [3:0] READ_TIME    = 4'd3;
  localparam [3:0] READ_REVISION = 4'd4;
  localparam [3:0] READ_ZERO    = 4'd7;

  reg  [2:0]  state;
  reg         access_write;
  reg  [15:0] access_address;
  reg  [31:0] access_data;
  reg  [3:0]  read_select;
  reg  [6:0]  counter_select;
  reg         window_select;
  reg         address_bad;
  reg  [31:0] staging;

  reg         count_hold;
  reg         reset_flag;
  reg  [4:0]  flag_hold;
  reg         armed;

  // HANDSHAKE SYNCHRONIZERS
  wire request_seen;
  wire flag_ack_seen;

  sync_cell #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  ({core_reset_flag_ack, ring_request}),
    .data_out ({flag_ack_seen, request_seen})
  );

  // CORE RESET FLAG
  // The flag is held for at least 31 cycles after the reset, so that the node samples it even when an
  // acknowledge left over from an earlier reset is still high.
  always @(posedge clk) begin
    if (rst) begin
      reset_flag <= 1'b1;
      flag_hold <= 5'd31;
      armed <= 1'b0;
    end else begin
      if (flag_hold != 5'd0) begin
        flag_hold <= flag_hold - 5'd1;
      end
      if ((flag_hold == 5'd0) & flag_ack_seen) begin
        reset_flag <= 1'b0;
      end
      if (~reset_flag & ~request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign core_reset_flag = reset_flag | in_reset;

  // ACCESS CAPTURE
  // The held request fields are stable while the synchronized request is high.
  wire access_start;

  assign access_start = (state == STATE_IDLE) & armed & request_seen;

  always @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 32'd0;
    end else if (access_start) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_data <= ring_write_data;
    end
  end

  // ADDRESS DECODE
  always @(posedge clk) begin
    if (rst) begin
      read_select <= READ_ZERO;
      counter_select <= 7'd0;
      window_select <= 1'b0;
      address_bad <= 1'b0;
    end else if (state == STATE_DECODE) begin
      window_select <= (access_address[15:8] == 8'h10) & (access_address[7:6] != 2'b11);
      counter_select <= 7'd0;
      address_bad <= 1'b0;
      if (access_address[15:4] == 12'h001) begin
        if (access_address[3] | (access_address[2:0] == 3'd7)) begin
          read_select <= READ_ZERO;
          address_bad <= 1'b1;
        end else begin
          read_select <= {1'b1, access_address[2:0]};
          counter_select <= 7'd1 << access_address[2:0];
        end
      end else if (access_address[15:2] == 14'd0) begin
        read_select <= {2'b00, access_address[1:0]};
      end else if (access_address == 16'h0004) begin
        read_select <= READ_REVISION;
      end else begin
        read_select <= READ_ZERO;
        address_bad <= ~((access_address[15:8] == 8'h10) & (access_address[7:6] != 2'b11));
      end
    end
  end

  // EVENT REGISTERS
  // While COUNT_HOLD is set, the events of the cycle are dropped here, so no counter counts them.
  reg [1:0] counter_amount [0:6];

  always @(posedge clk) begin
    if (rst) begin
      counter_amount[0] <= 2'd0;
      counter_amount[1] <= 2'd0;
      counter_amount[2] <= 2'd0;
      counter_amount[3] <= 2'd0;
      counter_amount[4] <= 2'd0;
      counter_amount[5] <= 2'd0;
      counter_amount[6] <= 2'd0;
    end else if (count_hold) begin
      counter_amount[0] <= 2'd0;
      counter_amount[1] <= 2'd0;
      counter_amount[2] <= 2'd0;
      counter_amount[3] <= 2'd0;
      counter_amount[4] <= 2'd0;
      counter_amount[5] <= 2'd0;
      counter_amount[6] <= 2'd0;
    end else begin
      counter_amount[0] <= {1'b0, conflict_inc};
      counter_amount[1] <= {1'b0, late_inc};
      counter_amount[2] <= {1'b0, drop_inc};
      counter_amount[3] <= {1'b0, align_drop_inc};
      counter_amount[4] <= {timebase_drop_inc[1] & timebase_drop_inc[0], timebase_drop_inc[1] ^ timebase_drop_inc[0]};
      counter_amount[5] <= {1'b0, collision_inc};
      counter_amount[6] <= {1'b0, symbol_fed_inc};
    end
  end

  // COUNTERS
  // A write clears the counter, and an event in the same cycle is still counted.
  wire [6:0]  counter_clear;
  wire [31:0] counter_value [0:6];

  assign counter_clear = (state == STATE_EXECUTE) & access_write ? counter_select : 7'd0;

  genvar index;
  generate
    for (index = 0; index < 7; index = index + 1) begin : counter
      reg  [31:0] value;
      wire [32:0] sum;

      assign sum = {1'b0, value} + {31'd0, counter_amount[index]};

      always @(posedge clk) begin
        if (rst) begin
          value <= 32'd0;
        end else if (counter_clear[index]) begin
          value <= {30'd0, counter_amount[index]};
        end else if (sum[32]) begin
          value <= 32'hFFFFFFFF;
        end else begin
          value <= sum[31:0];
        end
      end

      assign counter_value[index] = value;
    end
  endgenerate

  // REVISION
  // Release 2.0 reads 0x20. Each bit has its own pair of tie cells.
  localparam [7:0] REVISION = 8'h20;
  wire [7:0] revision;

  revision_tie #(.VALUE(REVISION[0])) u_revision_0 (.value(revision[0]));
  revision_tie #(.VALUE(REVISION[1])) u_revision_1 (.value(revision[1]));
  revision_tie #(.VALUE(REVISION[2])) u_revision_2 (.value(revision[2]));
  revision_tie #(.VALUE(REVISION[3])) u_revision_3 (.value(revision[3]));
  revision_tie #(.VALUE(REVISION[4])) u_revision_4 (.value(revision[4]));
  revision_tie #(.VALUE(REVISION[5])) u_revision_5 (.value(revision[5]));
  revision_tie #(.VALUE(REVISION[6])) u_revision_6 (.value(revision[6]));
  revision_tie #(.VALUE(REVISION[7])) u_revision_7 (.value(revision[7]));

  // READ SELECT
  reg [31:0] read_value;

  always @(*) begin
    case (read_select)
      READ_ID: read_value = BLOCK_ID;
      READ_CONTROL: read_value = {30'd0, count_hold, control_eco};
      READ_STATUS: read_value = {28'd0, ports_closed, timebase_valid, change_busy, mode_eco};
      READ_TIME: read_value = {11'd0, time_now};
      READ_REVISION: read_value = {24'd0, revision};
      4'd8: read_value = counter_value[0];
      4'd9: read_value = counter_value[1];
      4'd10: read_value = counter_value[2];
      4'd11: read_value = counter_value[3];
      4'd12: read_value = counter_value[4];
      4'd13: read_value = counter_value[5];
      4'd14: read_value = counter_value[6];
      default: read_value = 32'd0;
    endcase
  end

  // HELD ANSWER
  // The answer is loaded only by an access and kept through a core reset. The node may take it in the
  // ring cycle after the synchronized acknowledge, before it has seen the reset flag, so a reset must
  // not turn an answer that the acknowledge announced into zeros.
  always @(posedge clk) begin
    if (~rst & (state == STATE_EXECUTE)) begin
      ring_read_data <= read_value;
      ring_status <= address_bad ? STATUS_BAD_ADDRESS : STATUS_OK;
    end else if (~rst & (state == STATE_TABLE) & table_done & ~access_write) begin
      ring_read_data <= access_address[0] ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // ACCESS SEQUENCE
  // Window writes of the low half only load the staging register; every other window access uses the table.
  wire window_table_access;

  assign window_table_access = window_select & (~access_write | access_address[0]);

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ring_ack <= 1'b0;
      control_eco <= 1'b0;
      count_hold <= 1'b0;
      staging <= 32'd0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_row <= 7'd0;
      table_write_data <= 64'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end

        STATE_EXECUTE: begin
          if (access_write & (read_select == READ_CONTROL)) begin
            control_eco <= access_data[0];
            count_hold <= access_data[1];
          end
          if (access_write & window_select & ~access_address[0]) begin
            staging <= access_data;
          end
          if (window_table_access) begin
            table_request <= 1'b1;
            table_write <= access_write;
            table_row <= {access_address[7:2], access_address[1]};
            table_write_data <= {access_data, staging};
            state <= STATE_TABLE;
          end else begin
            ring_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_TABLE: begin
          if (table_done) begin
            table_request <= 1'b0;
            ring_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_ACK: begin
          if (~request_seen) begin
            ring_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule

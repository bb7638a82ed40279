// Per-context configuration store with a two-entry look-ahead queue, timing-word reads for the merge's
// order decision, and ring access in free cycles.
module context_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        lookahead_request,
  input  wire [5:0]  lookahead_context,
  output wire        lookahead_room,
  output wire        head_valid,
  output wire [63:0] head_config,
  output wire [63:0] head_timing,
  input  wire        head_pop,
  input  wire        order_request,
  input  wire [5:0]  order_context,
  output reg         order_return,
  output wire [63:0] order_timing,
  input  wire        access_request,
  input  wire        access_write,
  input  wire [6:0]  access_row,
  input  wire [63:0] access_write_data,
  output reg         access_done,
  output reg  [63:0] access_read_data
);

  // MACRO ARBITRATION
  // The look-ahead takes the macro for two cycles, first the config row and then the timing row.
  // Ring accesses are granted only in cycles that the look-ahead leaves free, and the merge's
  // timing-word reads only in cycles that both leave free.
  reg       config_access_reg;   // macro reads a config row this cycle
  reg       timing_access_reg;   // macro reads a timing row this cycle
  reg       ring_access_reg;     // macro serves the ring this cycle
  reg       ring_write_reg;
  reg       ring_pending;        // granted, waiting for the request to drop
  reg       order_access_reg;    // macro reads a timing row for the merge this cycle
  reg       order_pending;       // granted, waiting for the request to drop
  reg [6:0] address_reg;

  wire ring_grant  = access_request & ~ring_pending & ~lookahead_request & ~config_access_reg;
  wire order_grant = order_request & ~order_pending & ~lookahead_request & ~config_access_reg & ~ring_grant;

  always @(posedge clk) begin
    if (rst) begin
      config_access_reg <= 1'b0;
      timing_access_reg <= 1'b0;
      ring_access_reg   <= 1'b0;
      ring_write_reg    <= 1'b0;
      ring_pending      <= 1'b0;
      order_access_reg  <= 1'b0;
      order_pending     <= 1'b0;
    end else begin
      config_access_reg <= lookahead_request;
      timing_access_reg <= config_access_reg;
      ring_access_reg   <= ring_grant;
      ring_write_reg    <= ring_grant & access_write;
      ring_pending      <= ring_grant | (ring_pending & access_request);
      order_access_reg  <= order_grant;
      order_pending     <= order_grant | (order_pending & order_request);
    end
  end

  always @(posedge clk) begin
    if (lookahead_request) begin
      address_reg <= {lookahead_context, 1'b0};
    end else if (config_access_reg) begin
      address_reg <= {address_reg[6:1], 1'b1};
    end else if (order_grant) begin
      address_reg <= {order_context, 1'b1};
    end else begin
      address_reg <= access_row;
    end
  end

  // CONTEXT MACRO
  // Write data is taken straight from the requester, which holds it until access_done.
  wire        chip_enable  = (config_access_reg | timing_access_reg | ring_access_reg | order_access_reg) & ~rst;
  wire        write_enable = ring_write_reg & ~rst;
  wire [63:0] read_data;

  sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address_reg),
    .write_data   (access_write_data),
    .read_data    (read_data)
  );

  // READ RETURN
  // Config data returns in the cycle of the timing read, so timing_access_reg also marks it. The
  // merge takes its timing word from the macro output in the cycle of order_return.
  reg timing_return;
  reg ring_return;
  reg ring_read_return;

  always @(posedge clk) begin
    if (rst) begin
      timing_return    <= 1'b0;
      ring_return      <= 1'b0;
      ring_read_return <= 1'b0;
      access_done      <= 1'b0;
      order_return     <= 1'b0;
    end else begin
      timing_return    <= timing_access_reg;
      ring_return      <= ring_access_reg;
      ring_read_return <= ring_access_reg & ~ring_write_reg;
      access_done      <= ring_return;
      order_return     <= order_access_reg;
    end
  end

  assign order_timing = read_data;

  always @(posedge clk) begin
    if (ring_read_return) begin
      access_read_data <= read_data;
    end
  end

  // LOOK-AHEAD QUEUE
  reg [1:0]  reserved;            // entries held plus the read in progress
  reg [1:0]  entry_valid;
  reg        head_pointer;
  reg        tail_pointer;
  reg [63:0] config_entry0;
  reg [63:0] config_entry1;
  reg [63:0] timing_entry0;
  reg [63:0] timing_entry1;

  wire pop_accepted = head_pop & head_valid;

  always @(posedge clk) begin
    if (rst) begin
      reserved <= 2'd0;
    end else if (lookahead_request & ~pop_accepted) begin
      reserved <= reserved + 2'd1;
    end else if (pop_accepted & ~lookahead_request) begin
      reserved <= reserved - 2'd1;
    end
  end

  assign lookahead_room = ~reserved[1];

  always @(posedge clk) begin
    if (rst) begin
      entry_valid  <= 2'b00;
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
    end else begin
      if (timing_return) begin
        entry_valid[tail_pointer] <= 1'b1;
        tail_pointer <= ~tail_pointer;
      end
      if (pop_accepted) begin
        entry_valid[head_pointer] <= 1'b0;
        head_pointer <= ~head_pointer;
      end
    end
  end

  always @(posedge clk) begin
    if (timing_access_reg & ~tail_pointer) begin
      config_entry0 <= read_data;
    end
    if (timing_access_reg & tail_pointer) begin
      config_entry1 <= read_data;
    end
    if (timing_return & ~tail_pointer) begin
      timing_entry0 <= read_data;
    end
    if (timing_return & tail_pointer) begin
      timing_entry1 <= read_data;
    end
  end

  assign head_valid  = entry_valid[head_pointer];
  assign head_config = head_pointer ? config_entry1 : config_entry0;
  assign head_timing = head_pointer ? timing_entry1 : timing_entry0;

endmodule

`timescale 1ns/1ps

module gridasm_control_tb;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_TIME = 16'h0003;
  localparam logic [15:0] ADDRESS_REVISION = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTEXTS = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h47524431;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  localparam int ROWS = 96;
  localparam int SCRATCH_ROW = 95;   // timing row of context 47, written by every staging probe

  localparam real ECO_PERIOD = 2.0345;
  localparam real RF_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // CLOCKS

  logic clk_full = 1'b0;
  logic clk_eco = 1'b0;
  logic clk_rf = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  real full_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", full_period)) full_period = 1.0;
    forever #(full_period / 2.0) clk_full = ~clk_full;
  end

  initial forever #(ECO_PERIOD / 2.0) clk_eco = ~clk_eco;
  initial forever #(RF_PERIOD / 2.0) clk_rf = ~clk_rf;
  initial forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  // The scan clock is offset by 0.25 ns, so that neither its edges nor the phase checks a quarter
  // period after them fall on an edge of clk_full.
  initial begin
    #0.25;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // DEVICE UNDER TEST

  wire        clk_core_out;
  logic       rst_core_n = 1'b0;
  logic       rst_rf_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  wire        lte_ready;
  wire        nr_ready;
  wire        ifft_valid;
  wire [63:0] ifft_data;
  wire [15:0] ifft_tag;
  logic       rf_frame_start = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire        ring_out_valid;
  wire [7:0]  ring_out;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire [15:0] scan_out;

  gridasm dut (
    .clk_full       (clk_full),
    .clk_eco        (clk_eco),
    .clk_rf         (clk_rf),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .clk_core_out   (clk_core_out),
    .rst_core_n     (rst_core_n),
    .rst_rf_n       (rst_rf_n),
    .rst_ring_n     (rst_ring_n),
    .lte_valid      (1'b0),
    .lte_ready      (lte_ready),
    .lte_data       (64'h0),
    .lte_tag        (16'h0),
    .nr_valid       (1'b0),
    .nr_ready       (nr_ready),
    .nr_data        (64'h0),
    .nr_tag         (16'h0),
    .ifft_valid     (ifft_valid),
    .ifft_ready     (1'b1),
    .ifft_data      (ifft_data),
    .ifft_tag       (ifft_tag),
    .rf_frame_start (rf_frame_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // RUN STATE

  string test_name = "scan_clock";
  int errors = 0;
  bit bench_active = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // RING MONITOR
  // In capture mode the node runs on scan_clk, which rises a quarter nanosecond after clk_ring, so the
  // same sampling serves.

  bit capture_ring = 1'b0;

  logic [55:0] ring_received [0:255];
  int ring_count = 0;
  int ring_expected = 0;
  int ring_fill = 0;
  logic [55:0] ring_assembly = 56'h0;

  always @(negedge clk_ring) begin
    if (bench_active && (!test_mode || capture_ring)) receive_ring();
  end

  task automatic receive_ring();
    if (!rst_ring_n && ring_out_valid) fail("ring_out_valid high during ring reset");
    if (ring_out_valid) begin
      ring_assembly = {ring_assembly[47:0], ring_out};
      ring_fill++;
      if (ring_fill == 7) begin
        ring_received[ring_count % 256] = ring_assembly;
        ring_count++;
        ring_fill = 0;
      end
    end else if (ring_fill != 0) begin
      fail($sformatf("ring packet of %0d bytes", ring_fill));
      ring_fill = 0;
    end
  endtask

  // RING MASTER

  function automatic logic [55:0] request(input bit write, input logic [15:0] address, input logic [31:0] data);
    return {write ? 2'd1 : 2'd0, 2'd0, 4'd0, address, data};
  endfunction

  // Returns after the edge that takes the last byte.
  task automatic ring_send(input logic [55:0] packet);
    for (int index = 0; index < 7; index++) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in = packet[55 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
  endtask

  task automatic ring_response(input int mark, input bit write, input logic [15:0] address,
                               output logic [1:0] status, output logic [31:0] value);
    logic [55:0] response;
    status = 2'd3;
    value = 32'h0;
    for (int cycle = 0; cycle < 200 && ring_count <= mark; cycle++) @(posedge clk_ring);
    if (ring_count <= mark) begin
      fail($sformatf("no ring response to the %s of %h", write ? "write" : "read", address));
      return;
    end
    response = ring_received[mark % 256];
    status = response[53:52];
    value = response[31:0];
    if (response[55:54] != (write ? 2'd3 : 2'd2) || response[51:48] != 4'd0 || response[47:32] != address)
      fail($sformatf("response %h to the %s of %h", response, write ? "write" : "read", address));
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    int mark;
    mark = ring_count;
    ring_send(request(write, address, data));
    ring_expected++;
    ring_response(mark, write, address, status, value);
    if (write && status == STATUS_OK && value != data)
      fail($sformatf("write response data %h, written %h at %h", value, data, address));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != STATUS_OK) fail($sformatf("write of %h to %h: status %0d", data, address, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status != STATUS_OK) fail($sformatf("read of %h: status %0d", address, status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_CORE_RESET: return "CORE_RESET";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // CONTEXT ROWS
  // Row 2c is the configuration word of context c (window k = 0, 1), row 2c + 1 its timing word (k = 2, 3).

  logic [63:0] row_expected [0:ROWS-1];

  function automatic logic [15:0] row_address(input int row, input bit high);
    return ADDRESS_CONTEXTS + 16'(4 * (row / 2) + 2 * (row % 2) + (high ? 1 : 0));
  endfunction

  task automatic read_row(input int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    ring_read(row_address(row, 1'b0), low);
    ring_read(row_address(row, 1'b1), high);
    value = {high, low};
  endtask

  task automatic check_rows(input string where);
    logic [63:0] value;
    int changed;
    changed = 0;
    for (int row = 0; row < ROWS; row++) begin
      read_row(row, value);
      if (value !== row_expected[row]) begin
        changed++;
        fail($sformatf("row %0d reads %h %s, expected %h", row, value, where, row_expected[row]));
      end
    end
    note($sformatf("all %0d context rows read back %s, %0d differ", ROWS, where, changed));
  endtask

  // The staging register is not readable, so a probe writes the high half of the scratch row and
  // reads back the low half, which then holds the staging value.
  task automatic staging_probe(input logic [31:0] expected, input string where);
    logic [31:0] high;
    logic [31:0] low;
    high = draw();
    ring_write(row_address(SCRATCH_ROW, 1'b1), high);
    ring_read(row_address(SCRATCH_ROW, 1'b0), low);
    if (low !== expected) fail($sformatf("staging register %h %s, expected %h", low, where, expected));
    row_expected[SCRATCH_ROW] = {high, low};
  endtask

  // CORE RESET PULSES
  // Delays and gaps in ns are rounded to whole core periods, so that a pulse keeps its place against
  // the core clock edges at any period.

  real last_release = 0.0;

  function automatic real whole_cycles(input real ns);
    return $rtoi(ns / full_period + 0.5) * full_period;
  endfunction

  task automatic reset_pulse(input real width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    last_release = $realtime;
  endtask

  task automatic pulses(input real delay, input real gap);
    #(delay);
    reset_pulse(1.0);
    if (gap > 0.0) begin
      #(whole_cycles(gap));
      reset_pulse(1.0);
    end
  endtask

  // Spec: accesses starting 16 or more clk_ring cycles after the release are served.
  task automatic wait_served();
    while ($realtime < last_release + 17.0 * RING_PERIOD) @(posedge clk_ring);
  endtask

  // READY WATCH
  // Once the ports have reopened after a trial's reset they stay open: a closing now means a mode
  // change that nobody asked for.

  bit ready_watch = 1'b0;

  always @(negedge clk_core_out) begin
    if (ready_watch && rst_core_n && (!lte_ready || !nr_ready))
      fail($sformatf("ports closed again after the reset: lte_ready %b nr_ready %b", lte_ready, nr_ready));
  end

  // RUN: SCAN CLOCK

  int core_edges = 0;
  always @(clk_core_out) core_edges++;

  task automatic follow_scan_clock(input int periods, input string where);
    int start;
    @(posedge scan_clk);
    #(SCAN_PERIOD / 4.0);
    start = core_edges;
    for (int period = 0; period < periods; period++) begin
      if (clk_core_out !== 1'b1) fail($sformatf("clk_core_out %b a quarter period after a scan_clk rise (%s)", clk_core_out, where));
      @(negedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      if (clk_core_out !== 1'b0) fail($sformatf("clk_core_out %b a quarter period after a scan_clk fall (%s)", clk_core_out, where));
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4.0);
    end
    if (core_edges - start != 2 * periods)
      fail($sformatf("clk_core_out made %0d edges in %0d scan_clk periods (%s)", core_edges - start, periods, where));
    note($sformatf("clk_core_out followed scan_clk for %0d periods (%s)", periods, where));
  endtask

  task automatic measure_core_period(input real expected, input string where);
    real start;
    real period;
    repeat (4) @(posedge clk_core_out);
    start = $realtime;
    repeat (20) @(posedge clk_core_out);
    period = ($realtime - start) / 20.0;
    note($sformatf("core clock period %0.4f ns %s", period, where));
    if (period < expected * 0.99 || period > expected * 1.01)
      fail($sformatf("core clock period %0.4f ns %s, expected %0.4f", period, where, expected));
  endtask

  task automatic run_scan_clock();
    logic [31:0] value;

    // capture mode, then shift
    follow_scan_clock(20, "test_mode 1, scan_en 0, resets low");
    rst_ring_n = 1'b1;
    rst_rf_n = 1'b1;
    rst_core_n = 1'b1;
    follow_scan_clock(20, "test_mode 1, scan_en 0, resets high");
    scan_en = 1'b1;
    follow_scan_clock(20, "test_mode 1, scan_en 1");
    scan_en = 1'b0;
    run_capture_mode();

    // functional mode again behind a power-up reset
    rst_core_n = 1'b0;
    rst_rf_n = 1'b0;
    rst_ring_n = 1'b0;
    #20;
    test_mode = 1'b0;
    #150;
    rst_rf_n = 1'b1;
    rst_ring_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    bench_active = 1'b1;
    measure_core_period(full_period, "after leaving test mode");
    repeat (20) @(posedge clk_ring);
    ring_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %h after leaving test mode", value));
  endtask

  // CAPTURE MODE
  // With test_mode 1 and scan_en 0 every domain runs on scan_clk and the resets bypass their
  // synchronizers. After the shift the block is reset, and must then answer on the ring, open its
  // ports, clear the staging register at a core reset and count the time base in scan_clk cycles.

  int scan_edges = 0;
  always @(posedge scan_clk) scan_edges++;

  task automatic wait_scan(input int cycles);
    repeat (cycles) @(posedge scan_clk);
    #1;
  endtask

  task automatic run_capture_mode();
    logic [31:0] value;
    int frame_edge;
    int earliest;
    int latest;
    int first_start;
    logic [31:0] first_time;
    rst_core_n = 1'b0;
    rst_rf_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_scan(3);
    rst_ring_n = 1'b1;
    rst_rf_n = 1'b1;
    rst_core_n = 1'b1;
    bench_active = 1'b1;
    capture_ring = 1'b1;
    wait_scan(40);
    if (!lte_ready || !nr_ready) fail($sformatf("ports not ready in capture mode after the reset: lte_ready %b nr_ready %b",
                                               lte_ready, nr_ready));
    expect_read(ADDRESS_ID, ID_VALUE, "ID in capture mode");

    // staging register cleared by a core reset
    ring_write(row_address(SCRATCH_ROW, 1'b0), 32'h5A5A_C3C3);
    staging_probe(32'h5A5A_C3C3, "in capture mode");
    ring_write(row_address(SCRATCH_ROW, 1'b0), 32'h9669_0FF0);
    rst_core_n = 1'b0;
    wait_scan(2);
    rst_core_n = 1'b1;
    if (lte_ready || nr_ready) fail("ports ready during a core reset in capture mode");
    wait_scan(40);
    staging_probe(32'h0, "after a core reset in capture mode");

    // time base on scan_clk
    @(posedge scan_clk);
    #1;
    rf_frame_start = 1'b1;
    @(posedge scan_clk);
    frame_edge = scan_edges;
    #1;
    rf_frame_start = 1'b0;
    wait_scan(30);
    ring_read(ADDRESS_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %h in capture mode after a frame start", value));
    earliest = scan_edges - frame_edge;
    first_start = earliest;
    ring_read(ADDRESS_TIME, value);
    latest = scan_edges - frame_edge;
    note($sformatf("TIME %0d in capture mode, %0d to %0d scan_clk cycles after the frame start", value, earliest, latest));
    if (int'(value) < earliest - 6 || int'(value) > latest + 2)
      fail($sformatf("TIME %0d in capture mode, %0d to %0d scan_clk cycles after the frame start", value, earliest, latest));

    // Two reads 200 cycles apart sample TIME at the same point of their access, so the counts
    // must advance alike.
    first_time = value;
    wait_scan(200);
    earliest = scan_edges - frame_edge;
    ring_read(ADDRESS_TIME, value);
    note($sformatf("TIME %0d in capture mode %0d scan_clk cycles after the first read", value, earliest - first_start));
    if (int'(value - first_time) < earliest - first_start - 2 || int'(value - first_time) > earliest - first_start + 2)
      fail($sformatf("TIME advanced by %0d in %0d scan_clk cycles of capture mode", value - first_time, earliest - first_start));
    capture_ring = 1'b0;
    bench_active = 1'b0;
  endtask

  // RUN: RESET ACCESS

  // A CONTROL write of eco closes both idle ports at once, so lte_ready falling shows the moment the
  // core performed it. Reset pulses follow that moment, and afterwards CONTROL must read 0 and the
  // ports must stay open, because a second execution would set it again and close them.
  task automatic control_trial(input real delay, input real gap, output real executed);
    int mark;
    real sent;
    logic [1:0] status;
    logic [31:0] value;
    executed = -1.0;
    if (!lte_ready || !nr_ready) fail("ports not open before a CONTROL trial");
    mark = ring_count;
    ring_send(request(1'b1, ADDRESS_CONTROL, 32'h1));
    ring_expected++;
    sent = $realtime;
    while (lte_ready && $realtime - sent < 200.0) #(0.1 * full_period);
    if (lte_ready) begin
      fail("CONTROL write of eco did not close the ports");
      ring_response(mark, 1'b1, ADDRESS_CONTROL, status, value);
      return;
    end
    executed = $realtime - sent;
    pulses(delay, gap);
    ring_response(mark, 1'b1, ADDRESS_CONTROL, status, value);
    if (status == STATUS_OK && value != 32'h1) fail($sformatf("OK response to CONTROL write with data %h", value));
    if (status == STATUS_CORE_RESET && value != 32'h0) fail($sformatf("CORE_RESET response with data %h", value));
    if (status != STATUS_OK && status != STATUS_CORE_RESET)
      fail($sformatf("CONTROL write cut by a core reset: status %0d", status));
    wait_served();
    if (!lte_ready || !nr_ready) fail($sformatf("ports closed %0.1f ns after the last core reset release", $realtime - last_release));
    ready_watch = 1'b1;
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a reset that followed its write");
    ring_read(ADDRESS_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS %h after a reset that followed a CONTROL write", value));
    ready_watch = 1'b0;
    $display("control trial: reset %0.1f ns after the ports closed%s, response %s",
             delay, gap > 0.0 ? $sformatf(", second reset %0.1f ns later", whole_cycles(gap)) : "",
             status_name(status));
  endtask

  // A row write whose request is complete when a short core reset arrives. The row must hold its old
  // value or exactly the new one, and the new one with an OK response. Every other row must keep its
  // value, and the reset must leave the staging register at 0.
  task automatic table_trial(input int row, input real delay, input real gap, output bit performed);
    int mark;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    logic [1:0] status;
    logic [31:0] data;
    low = draw();
    high = draw();
    performed = 1'b0;
    ring_write(row_address(row, 1'b0), low);
    mark = ring_count;
    ring_send(request(1'b1, row_address(row, 1'b1), high));
    ring_expected++;
    pulses(delay, gap);
    ring_response(mark, 1'b1, row_address(row, 1'b1), status, data);
    if (status != STATUS_OK && status != STATUS_CORE_RESET)
      fail($sformatf("row %0d write cut by a core reset: status %0d", row, status));
    if (status == STATUS_CORE_RESET && data != 32'h0) fail($sformatf("CORE_RESET response with data %h", data));
    wait_served();
    read_row(row, value);
    performed = value === {high, low};
    if (value !== row_expected[row] && !performed)
      fail($sformatf("row %0d reads %h after a core reset %0.1f ns into its write, expected old %h or new %h",
                     row, value, delay, row_expected[row], {high, low}));
    if (status == STATUS_OK && !performed)
      fail($sformatf("row %0d write answered OK but the row reads %h", row, value));
    row_expected[row] = value;
    staging_probe(32'h0, $sformatf("after a core reset %0.1f ns into a row write", delay));
    $display("table trial: row %0d, reset %0.1f ns after the request%s, response %s, row %s", row, delay,
             gap > 0.0 ? $sformatf(", second reset %0.1f ns later", whole_cycles(gap)) : "",
             status_name(status), performed ? "new" : "old");
  endtask

  task automatic run_reset_access();
    real executed;
    real calibration;
    int row;
    int performed_count;
    bit performed;
    repeat (20) @(posedge clk_ring);
    expect_read(ADDRESS_ID, ID_VALUE, "ID");

    // known old values, none of them zero in either half
    for (row = 0; row < ROWS; row++) begin
      row_expected[row] = {draw() | 32'h1, draw() | 32'h1};
      ring_write(row_address(row, 1'b0), row_expected[row][31:0]);
      ring_write(row_address(row, 1'b1), row_expected[row][63:32]);
    end

    // single resets every core cycle for 30 ns after the CONTROL write was performed, then double ones
    calibration = -1.0;
    for (int cycle = 0; cycle <= $rtoi(30.0 / full_period + 0.001); cycle++) begin
      control_trial(cycle * full_period, 0.0, executed);
      if (calibration < 0.0) calibration = executed;
    end
    for (int delay = 0; delay <= 20; delay += 5)
      for (int gap = 15; gap <= 75; gap += 10)
        control_trial(whole_cycles(real'(delay)), real'(gap), executed);
    measure_core_period(full_period, "after the CONTROL trials");
    note($sformatf("the CONTROL write closes the ports %0.1f ns after its last request byte", calibration));

    // resets swept core cycle by core cycle across the row write, which the core performs close to
    // the CONTROL write's time
    row = 0;
    performed_count = 0;
    for (int step = -12; step <= 24; step++) begin
      table_trial(row, calibration + step * full_period, 0.0, performed);
      performed_count += performed;
      row++;
    end
    for (int gap = 10; gap <= 70; gap += 20) begin
      table_trial(row, calibration, real'(gap), performed);
      performed_count += performed;
      row++;
    end
    note($sformatf("%0d of %0d row writes were performed before their reset", performed_count, row));
    if (performed_count == 0 || performed_count == row)
      fail("the resets never split the row writes into performed and not performed");
    check_rows("after all resets");
  endtask

  // RUN: RESET PULSES
  // Resets that hold no edge of their clock. The asynchronous copy must outlast the synchronous one,
  // so the ports stay closed until the core is out of reset and then stay open, and the ring stays
  // silent until its next request is answered.

  task automatic enter_eco();
    logic [31:0] value;
    ring_write(ADDRESS_CONTROL, 32'h1);
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if (value[3:0] == 4'b0001 && lte_ready && nr_ready) return;
    end
    fail($sformatf("eco mode with open ports not reached, STATUS %h", value));
  endtask

  task automatic core_pulse_trial(input real offset, input real width);
    bit opened;
    int first_open;
    enter_eco();
    @(posedge clk_core_out);
    #(offset);
    rst_core_n = 1'b0;
    #(0.05);
    if (lte_ready || nr_ready || ifft_valid) fail("ready or ifft_valid still high just after the core reset asserted");
    #(width - 0.05);
    rst_core_n = 1'b1;
    last_release = $realtime;

    // idle ports: once open, they stay open
    opened = 1'b0;
    first_open = -1;
    for (int edge_count = 1; edge_count <= 60; edge_count++) begin
      @(negedge clk_core_out);
      if (ifft_valid) fail($sformatf("ifft_valid high %0d core edges after a core reset of %0.2f ns", edge_count, width));
      if (opened && (!lte_ready || !nr_ready))
        fail($sformatf("ports closed again %0d core edges after a core reset of %0.2f ns that held no clock edge",
                       edge_count, width));
      if (!opened && lte_ready && nr_ready) begin
        opened = 1'b1;
        first_open = edge_count;
      end
    end
    if (!opened) fail($sformatf("ports still closed 60 core edges after a core reset of %0.2f ns", width));
    wait_served();
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a short core reset in eco mode");
    $display("core pulse trial: %0.2f ns low %0.2f ns after an eco edge, ports open from core edge %0d", width, offset,
             first_open);
  endtask

  // Edges of clk_ring from the one that takes the last request byte to the first response byte
  task automatic ring_latency(input bit write, input logic [15:0] address, output int latency);
    int mark;
    logic [1:0] status;
    logic [31:0] value;
    mark = ring_count;
    ring_send(request(write, address, 32'h0));
    ring_expected++;
    latency = 0;
    while (!ring_out_valid && latency < 100) begin
      @(posedge clk_ring);
      #1;
      latency++;
    end
    ring_response(mark, write, address, status, value);
  endtask

  task automatic ring_pulse_trial(input bit write, input logic [15:0] address, input int cycles, input real offset,
                                  input real width);
    int mark;
    string kind;
    if (write) kind = "context write";
    else kind = "read";
    mark = ring_count;
    ring_send(request(write, address, draw()));
    repeat (cycles) @(posedge clk_ring);
    #(offset);
    if (ring_out_valid || ring_count != mark || ring_fill != 0) fail("ring response started before the trial's reset");
    rst_ring_n = 1'b0;
    #(width);
    rst_ring_n = 1'b1;
    repeat (12) begin
      @(negedge clk_ring);
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high after a ring reset of %0.1f ns, %0d cycles after a %s request", width,
                       cycles, kind));
    end
    if (ring_count != mark) fail($sformatf("%0d packets sent for a request abandoned by a ring reset", ring_count - mark));
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a short ring reset");
  endtask

  task automatic run_reset_pulses();
    int latency;
    int trials;
    logic [15:0] window;
    repeat (20) @(posedge clk_ring);
    expect_read(ADDRESS_ID, ID_VALUE, "ID");

    // core reset in eco mode, low for 1.0 to 1.9 ns just after a clk_eco edge
    for (int offset_index = 0; offset_index < 2; offset_index++)
      for (int width_index = 0; width_index < 4; width_index++)
        core_pulse_trial(offset_index == 0 ? 0.02 : 0.1, 1.0 + 0.3 * width_index);
    measure_core_period(full_period, "after the core reset pulses");

    // ring reset, 1 or 6 ns between two clk_ring edges, while a read or a context write is pending
    trials = 0;
    window = row_address(SCRATCH_ROW, 1'b1);
    for (int kind = 0; kind < 2; kind++) begin
      ring_latency(kind == 1, kind == 1 ? window : ADDRESS_ID, latency);
      note($sformatf("%s answered %0d clk_ring edges after its last byte", kind == 1 ? "context write" : "ID read", latency));
      if (latency < 6) fail($sformatf("response after %0d edges leaves no pending cycles to sweep", latency));
      for (int cycles = 5; cycles < latency && cycles <= 11; cycles++)
        for (int offset_index = 0; offset_index < 2; offset_index++)
          for (int width_index = 0; width_index < 2; width_index++) begin
            ring_pulse_trial(kind == 1, kind == 1 ? window : ADDRESS_ID, cycles, offset_index == 0 ? 1.5 : 3.5,
                             width_index == 0 ? 1.0 : 6.0);
            trials++;
          end
    end
    note($sformatf("%0d ring reset trials", trials));
  endtask

  // RUN: READ RACE
  // A read whose request is complete when a short core reset arrives is answered with the register's
  // value and OK, or with CORE_RESET and data 0.

  task automatic read_race_trial(input logic [15:0] address, input logic [31:0] expected, input real delay,
                                 input real width, inout int answered);
    int mark;
    logic [1:0] status;
    logic [31:0] value;
    mark = ring_count;
    ring_send(request(1'b0, address, 32'h0));
    ring_expected++;
    #(delay - 1.0);
    reset_pulse(width);
    ring_response(mark, 1'b0, address, status, value);
    if (status == STATUS_OK && value !== expected)
      fail($sformatf("read of %h answered OK with %h, expected %h (core reset %0.1f ns after the request, %0.1f ns low)",
                     address, value, expected, delay, width));
    if (status == STATUS_CORE_RESET && value != 32'h0)
      fail($sformatf("read of %h answered CORE_RESET with data %h", address, value));
    if (status != STATUS_OK && status != STATUS_CORE_RESET)
      fail($sformatf("read of %h cut by a core reset: status %0d", address, status));
    if (status == STATUS_OK) answered++;
    wait_served();
  endtask

  task automatic run_read_race();
    logic [15:0] addresses [3];
    logic [31:0] expected [3];
    int answered;
    int trials;
    repeat (20) @(posedge clk_ring);
    row_expected[0] = {draw() | 32'h1, draw() | 32'h1};
    ring_write(row_address(0, 1'b0), row_expected[0][31:0]);
    ring_write(row_address(0, 1'b1), row_expected[0][63:32]);
    addresses[0] = ADDRESS_ID;
    addresses[1] = ADDRESS_REVISION;
    addresses[2] = row_address(0, 1'b1);
    for (int index = 0; index < 3; index++) begin
      logic [31:0] value;
      ring_read(addresses[index], value);
      expected[index] = value;
    end
    if (expected[0] != ID_VALUE || expected[2] != row_expected[0][63:32])
      fail($sformatf("reads before the race: ID %h, REVISION %h, row %h", expected[0], expected[1], expected[2]));

    // resets from 30 to 70 ns after the last request byte, across the acknowledge
    answered = 0;
    trials = 0;
    for (int index = 0; index < 3; index++)
      for (int delay = 30; delay <= 70; delay += 2)
        for (int width_index = 0; width_index < 2; width_index++) begin
          read_race_trial(addresses[index], expected[index], real'(delay) + 0.5 * width_index,
                          width_index == 0 ? 1.0 : 100.0, answered);
          trials++;
        end
    note($sformatf("%0d of %0d reads raced by a core reset were answered OK", answered, trials));
    if (answered == 0 || answered == trials) fail("the resets never split the reads into answered and reset");
  endtask

  // WATCHDOG

  initial begin
    #600_000;
    fail("watchdog: simulated time limit");
    end_run();
  end

  // MAIN

  task automatic end_run();
    bench_active = 1'b0;
    if (ring_count != ring_expected)
      fail($sformatf("%0d ring packets received, %0d expected", ring_count, ring_expected));
`ifdef SWITCH_CASE_CHECK
    $display("%s", switch_case::summary());
    if (switch_case::problem() != "") fail(switch_case::problem());
`endif
    $display("run %s: %0d ring packets, %0d errors", test_name, ring_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_full period %0.4f ns", test_name, full_period);
    case (test_name)
      "scan_clock": begin
        test_mode = 1'b1;
        #20;
        run_scan_clock();
      end
      "reset_access", "reset_pulses", "read_race": begin
        #20;
        rst_rf_n = 1'b1;
        rst_ring_n = 1'b1;
        #100;
        rst_core_n = 1'b1;
        bench_active = 1'b1;
        case (test_name)
          "reset_access": run_reset_access();
          "reset_pulses": run_reset_pulses();
          "read_race": run_read_race();
        endcase
      end
      default: fail({"unknown run ", test_name});
    endcase
    end_run();
  end

endmodule

// Reset synchronizer with an asynchronous and a fully synchronous output.
module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_async,
  output wire reset_sync
);

  reg release_stage1_reg;
  reg release_stage2_reg;
  reg assert_stage1_reg;
  reg assert_stage2_reg;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_stage1_reg <= 1'b0;
      release_stage2_reg <= 1'b0;
    end else begin
      release_stage1_reg <= 1'b1;
      release_stage2_reg <= release_stage1_reg;
    end
  end

  // SYNCHRONOUS ASSERTION AND RELEASE
  // Flop resets and macro enables take this copy, so that every path into them is timed.
  always @(posedge clk) begin
    assert_stage1_reg <= ~release_stage2_reg;
    assert_stage2_reg <= assert_stage1_reg;
  end

  // ASYNCHRONOUS COPY
  // It asserts with the port and holds until the synchronous copy has been applied and released, so
  // a pulse that holds no clock edge never unmasks a unit whose state is still from before it.
  wire reset_async_held = ~release_stage2_reg | assert_stage2_reg;

  // TEST BYPASS
  assign reset_async = test_mode ? ~reset_n_in : reset_async_held;
  assign reset_sync  = test_mode ? ~reset_n_in : assert_stage2_reg;

endmodule

`timescale 1ns/1ps

// Results of the switch check, which the benches print and judge at the end of a run.
package switch_case;

  bit bound = 1'b0;
  bit mode_eco = 1'b0;
  string source = "select";
  int full_cycles = 0;
  int eco_cycles = 0;
  int windows = 0;
  int violations = 0;

  function automatic string summary();
    if (!bound) return "switch case check: not bound, no clock_switch in the design";
    return $sformatf("switch case check: idle enable 0 at %0d clk_full and %0d clk_eco cycles in %0d windows, %0d violations (window from the %s)",
                     full_cycles, eco_cycles, windows, violations, source);
  endfunction

  // Empty when the run passes the check.
  function automatic string problem();
    if (!bound) return "switch case check: not bound to the switch";
    if (violations > 0) return $sformatf("switch case check: %0d violations", violations);
    if (full_cycles == 0 || eco_cycles == 0) return "switch case check: the window never opened";
    return "";
  endfunction

endpackage

// The functional constraints hold the idle side's enable flop output at 0. This check asserts it
// from three rising edges of each source clock after the select at the switch last changed, and
// after power-up. The select includes the core reset's force to full. With +switch_window=mode the
// window follows the mode register instead, which fails at a core reset in eco mode.
module switch_case_check (
  input wire clk_full,
  input wire clk_eco,
  input wire test_mode,
  input wire scan_en,
  input wire select_eco,
  input wire full_on,
  input wire eco_on
);

  localparam int SETTLE_CYCLES = 3;

  bit from_mode = 1'b0;
  int full_edges = 0;
  int eco_edges = 0;
  realtime changed_at = 0.0;
  realtime opened_at = 0.0;
  bit reported = 1'b0;

  initial begin
    string source;
    switch_case::bound = 1'b1;
    if ($value$plusargs("switch_window=%s", source)) begin
      from_mode = source == "mode";
      if (from_mode) switch_case::source = "mode register";
    end
  end

  function automatic logic window_select();
    return from_mode ? switch_case::mode_eco : select_eco;
  endfunction

  // WINDOW
  // The functional modes hold test_mode and scan_en at 0. In test mode the enable flops run on
  // scan_clk, and with scan_en they load their tied scan input, which turns both sides on. The check
  // therefore holds with both low, and a change of either starts the count again.
  task automatic restart();
    full_edges = 0;
    eco_edges = 0;
    changed_at = $realtime;
    reported = 1'b0;
  endtask

  always @(select_eco) if (!from_mode) restart();
  always @(switch_case::mode_eco) if (from_mode) restart();
  always @(test_mode or scan_en) restart();

  function automatic bit window_open();
    return full_edges >= SETTLE_CYCLES && eco_edges >= SETTLE_CYCLES && $realtime > opened_at
        && test_mode === 1'b0 && scan_en === 1'b0 && (window_select() === 1'b0 || window_select() === 1'b1);
  endfunction

  // Edges in the time step of a change do not count, since the flops may have taken either value.
  function automatic bit counts(input int edges);
    return $realtime > changed_at && edges < SETTLE_CYCLES;
  endfunction

  task automatic note_opening();
    if (full_edges >= SETTLE_CYCLES && eco_edges >= SETTLE_CYCLES) begin
      opened_at = $realtime;
      switch_case::windows++;
    end
  endtask

  // CHECKS
  task automatic check(input string where);
    logic idle_on;
    string side;
    side = window_select() ? "full" : "eco";
    idle_on = window_select() ? full_on : eco_on;
    if (idle_on !== 1'b0) begin
      switch_case::violations++;
      if (!reported)
        $display("ERROR at %0.3f ns: switch case value broken at %s: idle side %s, u_clock_switch.u_%s_enable/QN is %b with select_eco %b",
                 $realtime, where, side, side, idle_on, select_eco);
      reported = 1'b1;
    end
  endtask

  always @(posedge clk_full) begin
    if (window_open()) begin
      check("a clk_full edge");
      switch_case::full_cycles++;
    end
    if (counts(full_edges)) begin
      full_edges++;
      note_opening();
    end
  end

  always @(posedge clk_eco) begin
    if (window_open()) begin
      check("a clk_eco edge");
      switch_case::eco_cycles++;
    end
    if (counts(eco_edges)) begin
      eco_edges++;
      note_opening();
    end
  end

  always @(full_on or eco_on) begin
    if (window_open()) check("an enable change");
  end

endmodule

module switch_mode_probe (
  input wire eco_mode
);

  always @* switch_case::mode_eco = eco_mode;

endmodule

bind clock_switch switch_case_check u_switch_case_check (
  .clk_full   (clk_full),
  .clk_eco    (clk_eco),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .select_eco (select_eco),
  .full_on    (full_on),
  .eco_on     (eco_on)
);

bind mode_ctrl switch_mode_probe u_switch_mode_probe (
  .eco_mode (eco_mode)
);

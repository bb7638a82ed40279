// Behavioural models of the few library cells that the RTL instantiates, for simulation only.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule

module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A | B;

endmodule

module SDFHx1_ASAP7_75t_R (
  output reg  QN,
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFLx1_ASAP7_75t_R (
  output reg  QN,
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI
);

  always @(negedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule

// One bit of the revision register, taken from one of a pair of tie cells.
module revision_tie #(
  parameter VALUE = 1'b0
) (
  output wire value
);

  // Both ties stay in the layout, so that a metal-only change can move the read to the other one.
  wire high;
  wire low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule

// ----------------------------------------------------------------------------
// IFS1P3BX.v  Behavioral model of the ECP5 input flop, preset type
// ----------------------------------------------------------------------------
// Packed by nextpnr into the I/O cell when its D comes only from a pad.

`timescale 1ps/1ps

module IFS1P3BX (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);

  // verilator lint_off UNUSEDPARAM
  parameter GSR = "ENABLED";
  // verilator lint_on UNUSEDPARAM

  reg state;

  initial begin
    state = 1'b1;
  end

  always @(posedge SCLK or posedge PD)
    if (PD)
      state <= 1'b1;
    else if (SP)
      state <= D;

  assign Q = state;

endmodule

// ----------------------------------------------------------------------------
// OFS1P3BX.v  Behavioral model of the ECP5 output flop, preset type
// ----------------------------------------------------------------------------
// Packed by nextpnr into the I/O cell when it drives a pad input or the
// tristate control. PD presets asynchronously and SP is the clock enable.
// The flop powers up set, as the device's global set and reset leaves it.

`timescale 1ps/1ps

module OFS1P3BX (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);

  // verilator lint_off UNUSEDPARAM
  parameter GSR          = "ENABLED";
  // verilator lint_on UNUSEDPARAM
  parameter OUTPUT_DELAY = 4000;

  reg state;
  reg pad;

  initial begin
    state = 1'b1;
    pad   = 1'b1;
  end

  always @(posedge SCLK or posedge PD)
    if (PD)
      state <= 1'b1;
    else if (SP)
      state <= D;

  always @(state)
    pad <= #(OUTPUT_DELAY) state;

  assign Q = pad;

endmodule

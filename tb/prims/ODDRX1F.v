// ----------------------------------------------------------------------------
// ODDRX1F.v  Behavioral model of the ECP5 generic DDR output register
// ----------------------------------------------------------------------------
// D0 and D1 are registered on the rising edge of SCLK. Q carries D0 while SCLK
// is high and D1 while it is low, so equal inputs give a single data rate
// output register. RST clears both registers asynchronously.
//
// OUTPUT_DELAY stands for the clock to pad delay of the I/O cell. It is a
// transport delay, so pulses shorter than the delay still reach the pad.

`timescale 1ps/1ps

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // verilator lint_off UNUSEDPARAM
  parameter GSR          = "ENABLED";
  // verilator lint_on UNUSEDPARAM
  parameter OUTPUT_DELAY = 4000;

  reg rise_data;
  reg fall_data;
  reg pad;

  initial begin
    rise_data = 1'b0;
    fall_data = 1'b0;
    pad       = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  wire selected = SCLK ? rise_data : fall_data;

  always @(selected)
    pad <= #(OUTPUT_DELAY) selected;

  assign Q = pad;

endmodule

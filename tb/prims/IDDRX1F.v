// ----------------------------------------------------------------------------
// IDDRX1F.v  Behavioral model of the ECP5 generic DDR input register
// ----------------------------------------------------------------------------
// D is sampled on both edges of SCLK. At each rising edge Q0 takes the sample
// of the previous rising edge and Q1 the sample of the falling edge between,
// so Q0 is the earlier of the two in time and both change together.

`timescale 1ps/1ps

module IDDRX1F (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  // verilator lint_off UNUSEDPARAM
  parameter GSR = "ENABLED";
  // verilator lint_on UNUSEDPARAM

  reg rise_sample;
  reg fall_sample;
  reg q0_reg;
  reg q1_reg;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    q0_reg      = 1'b0;
    q1_reg      = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST)
      rise_sample <= 1'b0;
    else
      rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      q0_reg <= 1'b0;
      q1_reg <= 1'b0;
    end else begin
      q0_reg <= rise_sample;
      q1_reg <= fall_sample;
    end

  assign Q0 = q0_reg;
  assign Q1 = q1_reg;

endmodule

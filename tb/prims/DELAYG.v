// ----------------------------------------------------------------------------
// DELAYG.v  Behavioral model of the ECP5 fixed input delay
// ----------------------------------------------------------------------------
// The delay is left out, since every input that uses it is sampled by a
// register on the same clock in the models.

`timescale 1ps/1ps

module DELAYG (
  input  A,
  output Z
);

  // verilator lint_off UNUSEDPARAM
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  // verilator lint_on UNUSEDPARAM

  assign Z = A;

endmodule

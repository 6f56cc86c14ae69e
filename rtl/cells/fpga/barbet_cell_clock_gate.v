// ----------------------------------------------------------------------------
// barbet_cell_clock_gate.v  Clock gate as an enable, FPGA cell
// ----------------------------------------------------------------------------

module barbet_cell_clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out,
  output en_out
);

  // The group keeps the free-running clock and uses the gate condition as
  // its flop enable.
  assign clk_out = clk_in;
  assign en_out  = enable | test_enable;

endmodule

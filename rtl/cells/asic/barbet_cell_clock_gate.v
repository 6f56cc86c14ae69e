// ----------------------------------------------------------------------------
// barbet_cell_clock_gate.v  Latch-based integrated clock gate, ASIC cell
// ----------------------------------------------------------------------------

module barbet_cell_clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out,
  output en_out
);

  reg enable_latched;

  // The latch is open while the clock is low, so the enable can only change
  // the gated clock between pulses.
  /* verilator lint_off LATCH */
  always @(clk_in or enable or test_enable) begin
    if (!clk_in)
      enable_latched = enable | test_enable;
  end
  /* verilator lint_on LATCH */

  assign clk_out = clk_in & enable_latched;
  assign en_out  = 1'b1;

endmodule

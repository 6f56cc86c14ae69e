// ----------------------------------------------------------------------------
// barbet_cell_clock_divider.v  Divide-by-two clock, ASIC cell
// ----------------------------------------------------------------------------

module barbet_cell_clock_divider (
  input  clk_in,
  input  rst_n,
  output clk_out,
  output en_out
);

  reg divided;

  // The divided clock keeps running through reset, because the flops it
  // drives are reset synchronously. The initial value only gives simulation
  // a defined phase.
  initial divided = 1'b0;

  always @(posedge clk_in)
    divided <= ~divided;

  assign clk_out = divided;
  assign en_out  = 1'b1;

  wire unused = rst_n;

endmodule

// ----------------------------------------------------------------------------
// barbet_cell_clock_divider.v  Divide-by-two phase enable, FPGA cell
// ----------------------------------------------------------------------------

module barbet_cell_clock_divider (
  input  clk_in,
  input  rst_n,
  output clk_out,
  output en_out
);

  reg phase;

  // The enable is high in every second cycle, starting with the first cycle
  // after reset.
  always @(posedge clk_in) begin
    if (!rst_n)
      phase <= 1'b1;
    else
      phase <= ~phase;
  end

  assign clk_out = clk_in;
  assign en_out  = phase;

endmodule

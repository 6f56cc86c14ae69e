// ----------------------------------------------------------------------------
// common_reset_sync.v  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module common_reset_sync (
  input  clk,
  input  arst_n,
  output rst_n
);

  reg [1:0] stages;

  always @(posedge clk or negedge arst_n)
    if (!arst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  assign rst_n = stages[1];

endmodule

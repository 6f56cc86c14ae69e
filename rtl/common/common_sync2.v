// ----------------------------------------------------------------------------
// common_sync2.v  Two-flop synchronizer
// ----------------------------------------------------------------------------
// Each bit is synchronized on its own, so a bus is only safe when at most one
// bit changes between samples (Gray code) or when it is quasi-static.

module common_sync2 #(
  parameter             WIDTH       = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= d;
      sync <= meta;
    end

  assign q = sync;

endmodule

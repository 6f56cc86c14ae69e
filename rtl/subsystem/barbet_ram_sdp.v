// ----------------------------------------------------------------------------
// barbet_ram_sdp.v  Simple dual-port RAM with output register
// ----------------------------------------------------------------------------
module barbet_ram_sdp #(
  parameter WIDTH      = 64,
  parameter DEPTH_LOG2 = 9
) (
  input                       clk,
  input                       we,
  input      [DEPTH_LOG2-1:0] waddr,
  input      [WIDTH-1:0]      wdata,
  input                       re,
  input      [DEPTH_LOG2-1:0] raddr,
  input                       out_enable,
  input                       out_zero,
  output reg [WIDTH-1:0]      rdata
);

  // Collisions between the ports need no emulation logic
  (* no_rw_check *)
  reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];
  reg [WIDTH-1:0] read_word;

  // Write port
  always @(posedge clk)
    if (we)
      mem[waddr] <= wdata;

  // A read of the word being written in the same cycle returns the old word.
  always @(posedge clk)
    if (re)
      read_word <= mem[raddr];

  // Output register, which can hold its word or load zero in its place
  always @(posedge clk)
    if (out_enable && out_zero)
      rdata <= {WIDTH{1'b0}};
    else if (out_enable)
      rdata <= read_word;

endmodule

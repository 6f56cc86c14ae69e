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

  // Output register
  always @(posedge clk)
    rdata <= read_word;

endmodule

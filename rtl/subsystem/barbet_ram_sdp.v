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
  input                       out_load,
  input      [WIDTH-1:0]      load_data,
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

  // Read port
  always @(posedge clk)
    if (re) begin
      read_word <= mem[raddr];
`ifndef SYNTHESIS
      // A block RAM returns an undefined word when one word is read and
      // written in the same cycle. The model gives x in four-state
      // simulators and random bits in Verilator, so a user that relies on
      // either word shows up.
      if (we && waddr == raddr) begin : collision
        integer bit_index;
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
`ifdef VERILATOR
          read_word[bit_index] <= ^$urandom;
`else
          read_word[bit_index] <= 1'bx;
`endif
      end
`endif
    end

  // Output register, which can hold its word or load zero or a given word
  // in its place
  always @(posedge clk)
    if (out_enable && out_zero)
      rdata <= {WIDTH{1'b0}};
    else if (out_enable && out_load)
      rdata <= load_data;
    else if (out_enable)
      rdata <= read_word;

endmodule

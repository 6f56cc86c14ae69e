// ----------------------------------------------------------------------------
// shell_crc32.v  Ethernet CRC-32, one byte per clock
// ----------------------------------------------------------------------------
// The register is the reflected CRC of IEEE 802.3 (polynomial 0x04C11DB7,
// shifted right as 0xEDB88320) and starts at all ones. fcs is its complement,
// sent least significant byte first. After a frame and its own FCS have been
// folded in, the register holds the fixed residue 0xDEBB20E3.

module shell_crc32 (
  input         clk,
  input         start,
  input         valid,
  input  [7:0]  data,
  output [31:0] fcs,
  output        residue_ok
);

  function [31:0] fold;
    input [31:0] crc;
    input [7:0]  byte_in;
    integer i;
    begin
      fold = crc;
      for (i = 0; i < 8; i = i + 1)
        fold = (fold >> 1) ^ ((fold[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
    end
  endfunction

  reg  [31:0] state;

  // Start select after the fold
  // Start picks between two folds computed side by side. This keeps the frame
  // start decode off the XOR tree, which limited eth_rx on the full device.
  wire [31:0] first_fold = fold(32'hFFFFFFFF, data);
  wire [31:0] next_fold  = fold(state, data);

  always @(posedge clk)
    if (valid)
      state <= start ? first_fold : next_fold;
    else if (start)
      state <= 32'hFFFFFFFF;

  assign fcs        = ~state;
  assign residue_ok = (state == 32'hDEBB20E3);

endmodule

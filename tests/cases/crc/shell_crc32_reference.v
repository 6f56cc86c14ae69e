// ----------------------------------------------------------------------------
// shell_crc32_reference.v  CRC-32 before the start select change
// ----------------------------------------------------------------------------
// The register is the reflected CRC of IEEE 802.3 (polynomial 0x04C11DB7,
// shifted right as 0xEDB88320) and starts at all ones. fcs is its complement,
// sent least significant byte first. After a frame and its own FCS have been
// folded in, the register holds the fixed residue 0xDEBB20E3. This copy
// selects the start value ahead of the fold and is the reference of the
// CRC equivalence check.

module shell_crc32_reference (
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
  wire [31:0] base = start ? 32'hFFFFFFFF : state;

  always @(posedge clk)
    if (valid)
      state <= fold(base, data);
    else if (start)
      state <= 32'hFFFFFFFF;

  assign fcs        = ~state;
  assign residue_ok = (state == 32'hDEBB20E3);

endmodule

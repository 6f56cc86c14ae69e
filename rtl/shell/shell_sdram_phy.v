// ----------------------------------------------------------------------------
// shell_sdram_phy.v  SDRAM pin registers in the I/O cells
// ----------------------------------------------------------------------------
// Every output goes through an ODDRX1F with equal data inputs, which makes it
// a single data rate register in the I/O cell. The DQ tristate control is an
// OFS1P3BX that nextpnr packs as the tristate register of the same cell, and
// read data is captured by an IDDRX1F whose Q0 (rising edge sample) is used.
// The clock pin is an ODDRX1F on sdram_out_clk with D0 high and D1 low.

module shell_sdram_phy (
  input         clk,
  input         out_clk,

  input         cke,
  input         cs_n,
  input         ras_n,
  input         cas_n,
  input         we_n,
  input  [1:0]  ba,
  input  [12:0] a,
  input  [3:0]  dqm,
  input  [31:0] dq_out,
  input  [3:0]  dq_oe,
  output [31:0] dq_in,

  output        sd_clk,
  output        sd_cke,
  output        sd_cs_n,
  output        sd_ras_n,
  output        sd_cas_n,
  output        sd_we_n,
  output [1:0]  sd_ba,
  output [12:0] sd_a,
  output [3:0]  sd_dqm,
  inout  [31:0] sd_dq
);

  // Clock
  ODDRX1F u_clk (.SCLK(out_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

  // Command, address and mask
  wire [23:0] ctl_d = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  wire [23:0] ctl_q;

  genvar i;
  generate
    for (i = 0; i < 24; i = i + 1) begin : g_ctl
      ODDRX1F u_reg (.SCLK(clk), .RST(1'b0), .D0(ctl_d[i]), .D1(ctl_d[i]), .Q(ctl_q[i]));
    end
  endgenerate

  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = ctl_q;

  // Data
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_dq
      wire pad_out;
      wire pad_tristate;
      wire pad_in;
      wire unused_fall;

      ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(pad_out));
      OFS1P3BX u_oe (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(~dq_oe[i / 8]), .Q(pad_tristate));
      BB u_pad (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(sd_dq[i]));
      IDDRX1F u_in (.D(pad_in), .SCLK(clk), .RST(1'b0), .Q0(dq_in[i]), .Q1(unused_fall));
    end
  endgenerate

endmodule

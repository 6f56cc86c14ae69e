// ----------------------------------------------------------------------------
// shell_host_regbus.v  Register bus master, configuration domain
// ----------------------------------------------------------------------------
// Every flop runs on cfg_clk and changes only when cfg_en is high. The
// request from the core domain (go) is a level held until done is seen, and
// done is held until go falls. rb_req stays high, with the address and data
// stable, until the first enabled cycle with rb_ack. A new request waits for
// rb_ack to be low, so a registered acknowledge is never taken twice.

module shell_host_regbus (
  input             cfg_clk,
  input             cfg_en,
  input             rst_n,

  input             go,
  input             write,
  input      [19:2] addr,
  input      [31:0] wdata,
  output reg        done,
  output reg [31:0] rdata,

  output reg        rb_req,
  output reg        rb_write,
  output reg [19:2] rb_addr,
  output reg [31:0] rb_wdata,
  input             rb_ack,
  input      [31:0] rb_rdata
);

  always @(posedge cfg_clk or negedge rst_n)
    if (!rst_n) begin
      rb_req <= 1'b0;
      done   <= 1'b0;
    end else if (cfg_en) begin
      if (!rb_req && !done && go && !rb_ack)
        rb_req <= 1'b1;
      else if (rb_req && rb_ack) begin
        rb_req <= 1'b0;
        done   <= 1'b1;
      end else if (done && !go)
        done <= 1'b0;
    end

  always @(posedge cfg_clk)
    if (cfg_en) begin
      if (!rb_req && !done && go && !rb_ack) begin
        rb_write <= write;
        rb_addr  <= addr;
        rb_wdata <= wdata;
      end
      if (rb_req && rb_ack)
        rdata <= rb_rdata;
    end

endmodule

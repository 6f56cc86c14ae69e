// ----------------------------------------------------------------------------
// crossing_cases.v  Small two-clock design for the crossing check
// ----------------------------------------------------------------------------

module crossing_cases #(
  parameter PLANT = 0
) (
  input  cfg_clk,
  input  sdram_clk,
  input  data_in,
  output data_out
);

  // Core side
  reg  [2:0] count;
  reg  [2:0] gray;
  reg        long_source;
  reg        stray_core;
  wire [1:0] flag_core;
  wire       long_sdram;
  wire [2:0] gray_sdram;

  always @(posedge cfg_clk) begin
    count       <= count + 3'd1;
    gray        <= count ^ (count >> 1);
    long_source <= ^count;
  end

  // Sdram side
  reg        flag;
  reg        stray_sdram;
  reg  [3:0] seen;

  always @(posedge sdram_clk) begin
    flag        <= flag ^ gray_sdram[0];
    stray_sdram <= ^gray_sdram;
    seen        <= {seen[2:0], long_sdram ^ gray_sdram[2]};
  end

  sync2 #(.WIDTH(3)) u_sync_ptr  (.clk(sdram_clk), .d(gray),   .q(gray_sdram));
  sync2 #(.WIDTH(2)) u_sync_flag (.clk(cfg_clk),   .d({flag, seen[3]}), .q(flag_core));

  // The planted long crossing passes a chain of LUTs, each kept as a buffer
  localparam HOPS = 40;

  wire long_path;

  generate
    if (PLANT == 1) begin : g_long
      wire [HOPS:0] hop;
      genvar i;

      assign hop[0] = long_source;
      for (i = 0; i < HOPS; i = i + 1) begin : g_hop
        (* keep *)
        LUT4 #(.INIT(16'haaaa)) u_hop (.A(hop[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(hop[i + 1]));
      end
      assign long_path = hop[HOPS];
    end else begin : g_short
      assign long_path = long_source;
    end
  endgenerate

  sync2 #(.WIDTH(1)) u_sync_long (.clk(sdram_clk), .d(long_path), .q(long_sdram));

  // The planted unnamed crossing samples an sdram flop in the core domain
  generate
    if (PLANT == 2) begin : g_stray
      always @(posedge cfg_clk)
        stray_core <= stray_sdram;
    end else begin : g_no_stray
      always @(posedge cfg_clk)
        stray_core <= 1'b0;
    end
  endgenerate

  assign data_out = ^flag_core ^ stray_core ^ data_in;

endmodule

module sync2 #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule

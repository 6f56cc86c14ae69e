// ----------------------------------------------------------------------------
// hold_late_clock.v  Capture flops on a late, fabric-routed clock
// ----------------------------------------------------------------------------

module hold_late_clock #(
  parameter GATED = 1,
  parameter WIDTH = 512
) (
  input  clk,
  input  data_in,
  output data_out
);

  reg [WIDTH-1:0] launch;
  reg [WIDTH-1:0] capture;

  always @(posedge clk)
    launch <= {launch[WIDTH-2:0], data_in};

  // The LUT output is kept off the global network, so the capture clock
  // reaches each flop through general routing, well after the launch clock.
  generate
    if (GATED) begin : g_gated
      (* noglobal *) wire clk_late;

      LUT4 #(.INIT(16'haaaa)) u_clock_lut (
        .A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late)
      );

      always @(posedge clk_late)
        capture <= launch;
    end else begin : g_global
      always @(posedge clk)
        capture <= launch;
    end
  endgenerate

  assign data_out = ^capture;

endmodule

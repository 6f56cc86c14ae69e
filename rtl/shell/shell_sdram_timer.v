// ----------------------------------------------------------------------------
// shell_sdram_timer.v  SDRAM timing counter with registered ready flag
// ----------------------------------------------------------------------------
// A load of value v at edge c allows the guarded command from edge c+v+1 on.

module shell_sdram_timer #(
  parameter WIDTH = 4
) (
  input              clk,
  input              rst_n,
  input              load,
  input  [WIDTH-1:0] value,
  output reg         ok
);

  reg [WIDTH-1:0] count;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= {WIDTH{1'b0}};
      ok    <= 1'b1;
    end else if (load) begin
      count <= value;
      ok    <= (value == {WIDTH{1'b0}});
    end else if (count != {WIDTH{1'b0}}) begin
      count <= count - 1'b1;
      ok    <= (count == {{(WIDTH-1){1'b0}}, 1'b1});
    end

endmodule

// ----------------------------------------------------------------------------
// barbet_port_ring.v  Chunk slot allocator for one port buffer
// ----------------------------------------------------------------------------
module barbet_port_ring (
  input            clk,
  input            rst_n,
  input            alloc_valid,
  input      [5:0] alloc_count,
  output     [5:0] alloc_base,
  input            release_valid,
  input      [5:0] release_base,
  output reg [6:0] free_count
);

  reg  [5:0]  tail;
  reg  [5:0]  head;
  reg  [6:0]  used;
  reg  [63:0] released;
  reg  [5:0]  span [0:63];

  wire [5:0]  head_span = span[head];
  wire        reclaim   = (used != 7'd0) && released[head];
  wire [6:0]  used_next = used + (alloc_valid ? {1'b0, alloc_count} : 7'd0)
                               - (reclaim ? {1'b0, head_span} : 7'd0);

  // Span of each allocation, kept at its base
  always @(posedge clk)
    if (alloc_valid)
      span[tail] <= alloc_count;

  // Allocations are reclaimed in order, so space behind a slow burst stays
  // held until that burst is released.
  always @(posedge clk) begin
    if (!rst_n) begin
      tail     <= 6'd0;
      head     <= 6'd0;
      used       <= 7'd0;
      free_count <= 7'd64;
      released   <= 64'd0;
    end else begin
      if (alloc_valid)
        tail <= tail + alloc_count;
      if (reclaim)
        head <= head + head_span;
      used       <= used_next;
      free_count <= 7'd64 - used_next;
      if (reclaim)
        released[head] <= 1'b0;
      if (release_valid)
        released[release_base] <= 1'b1;
    end
  end

  assign alloc_base = tail;

endmodule

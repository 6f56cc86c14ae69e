// ----------------------------------------------------------------------------
// barbet_port_ring.v  Chunk slot allocator for one port buffer
// ----------------------------------------------------------------------------
module barbet_port_ring (
  input            clk,
  input            rst_n,
  input            alloc_valid,
  input      [5:0] alloc_count,
  output     [5:0] alloc_base,
  output     [4:0] alloc_tag,
  output           alloc_room,
  input            release_valid,
  input      [4:0] release_tag,
  input            sweep,
  input      [3:0] sweep_tag,
  output reg [6:0] free_count
);

  // Allocations are reclaimed in order, so space behind a slow burst stays
  // held until that burst is released. Each allocation is tracked by a tag
  // in a ring of sixteen rather than by its chunk slots.
  reg  [5:0]  tail;
  reg  [4:0]  tag_tail;
  reg  [4:0]  tag_head;
  reg  [5:0]  span [0:15];

  // A release writes the lap bit of its tag, and the head tag has been
  // released once the bit stored under it equals the head's own lap bit.
  // The sweep after a reset or clear stores the lap bit opposite to the
  // first lap, so no tag reads as released before it has been allocated,
  // and nothing is reclaimed until the sweep ends.
  reg         released_lap [0:15];

  wire [5:0]  head_span = span[tag_head[3:0]];
  wire        reclaim   = !sweep && released_lap[tag_head[3:0]] == tag_head[4];
  wire [6:0]  free_next = free_count - (alloc_valid ? {1'b0, alloc_count} : 7'd0)
                                     + (reclaim ? {1'b0, head_span} : 7'd0);

  // Span of each allocation, kept under its tag
  always @(posedge clk)
    if (alloc_valid)
      span[tag_tail[3:0]] <= alloc_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail       <= 6'd0;
      tag_tail   <= 5'd0;
      tag_head   <= 5'd0;
      free_count <= 7'd64;
    end else begin
      if (alloc_valid) begin
        tail     <= tail + alloc_count;
        tag_tail <= tag_tail + 5'd1;
      end
      if (reclaim)
        tag_head <= tag_head + 5'd1;
      free_count <= free_next;
    end
  end

  always @(posedge clk)
    if (sweep)
      released_lap[sweep_tag] <= 1'b1;
    else if (release_valid)
      released_lap[release_tag[3:0]] <= release_tag[4];

  assign alloc_base = tail;
  assign alloc_tag  = tag_tail;
  assign alloc_room = tag_tail[3:0] != tag_head[3:0] || tag_tail[4] == tag_head[4];

endmodule

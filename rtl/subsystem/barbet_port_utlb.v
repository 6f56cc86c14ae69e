// ----------------------------------------------------------------------------
// barbet_port_utlb.v  Port micro-TLB, 32 entries
// ----------------------------------------------------------------------------
module barbet_port_utlb (
  input             clk,
  input             rst_n,
  // lookup, first stage inputs are registered by the caller
  input             look_valid,
  input      [3:0]  look_tag,
  input      [3:0]  look_ctx,
  input      [35:0] look_vpn,
  input             kill,
  output reg        res_valid,
  output reg [3:0]  res_tag,
  output reg [3:0]  res_ctx,
  output reg [35:0] res_vpn,
  output reg        res_hit,
  output reg [14:0] res_frame,
  output reg        res_read,
  output reg        res_write,
  output reg        res_leaf2,
  // fill
  input             fill_valid,
  input      [3:0]  fill_ctx,
  input      [35:0] fill_vpn,
  input      [14:0] fill_frame,
  input             fill_block,
  input             fill_from_block,
  input             fill_read,
  input             fill_write,
  // invalidation
  input             inv_start,
  input      [1:0]  inv_kind,
  input      [3:0]  inv_ctx,
  input      [35:0] inv_vpn
);

  localparam [1:0] INV_CONTEXT = 2'd1;
  localparam [1:0] INV_PAGE    = 2'd2;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  reg  [31:0]     ent_valid;
  reg  [127:0]    ent_ctx;
  reg  [1151:0]   ent_vpn;
  reg  [31:0]     ent_block;
  reg  [31:0]     ent_from_block;
  reg  [4:0]      rotate;

  // {leaf at level 2, 2 MB, read, write, frame}
  reg  [18:0]     ent_data [0:31];

  // ------------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------------
  // An invalidation borrows the comparators for its own cycle; the lookup in
  // the same cycle is dropped and the caller sends it round again.
  wire [3:0]  key_ctx = inv_start ? inv_ctx : look_ctx;
  wire [35:0] key_vpn = inv_start ? inv_vpn : look_vpn;

  reg  [31:0] hit;
  reg  [31:0] inv_hit;
  reg         ctx_eq;
  reg         high_eq;
  reg         low_eq;
  integer     e;

  always @* begin
    for (e = 0; e < 32; e = e + 1) begin
      ctx_eq     = ent_ctx[e*4 +: 4] == key_ctx;
      high_eq    = ent_vpn[e*36+9 +: 27] == key_vpn[35:9];
      low_eq     = ent_vpn[e*36 +: 9] == key_vpn[8:0];
      hit[e]     = ent_valid[e] && ctx_eq && high_eq && (ent_block[e] || low_eq);
      inv_hit[e] = ent_valid[e] &&
                   (inv_kind == INV_CONTEXT ? ctx_eq :
                    inv_kind == INV_PAGE    ? ctx_eq && high_eq &&
                                              (ent_block[e] || ent_from_block[e] || low_eq) :
                                              1'b1);
    end
  end

  // Victim: first empty entry, else rotate
  reg  [4:0]  empty_index;
  always @* begin
    empty_index = rotate;
    for (e = 31; e >= 0; e = e - 1)
      if (!ent_valid[e])
        empty_index = e[4:0];
  end

  wire        fill_now = fill_valid && !inv_start;
  wire [31:0] inv_vec  = inv_start ? inv_hit : 32'd0;
  wire [31:0] fill_vec = fill_now ? (32'd1 << empty_index) : 32'd0;
  wire [31:0] written  = inv_vec | fill_vec;

  // ------------------------------------------------------------------------
  // Entry update
  // ------------------------------------------------------------------------
  always @(posedge clk)
    if (fill_now)
      ent_data[empty_index] <= {fill_block || fill_from_block, fill_block,
                                fill_read, fill_write, fill_frame};

  always @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 32'd0;
      rotate    <= 5'd0;
    end else begin
      ent_valid <= (ent_valid & ~inv_vec) | fill_vec;
      if (fill_now && &ent_valid)
        rotate <= rotate + 5'd1;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : tag
      always @(posedge clk)
        if (fill_vec[g]) begin
          ent_ctx[g*4 +: 4]   <= fill_ctx;
          ent_vpn[g*36 +: 36] <= fill_vpn;
          ent_block[g]        <= fill_block;
          ent_from_block[g]   <= fill_from_block;
        end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Registered compare vector
  // ------------------------------------------------------------------------
  // An entry written on this edge loses its bit, so the request misses
  // rather than pick up the new contents of that entry.
  reg         t2_valid;
  reg  [3:0]  t2_tag;
  reg  [3:0]  t2_ctx;
  reg  [35:0] t2_vpn;
  reg  [31:0] t2_vec;

  always @(posedge clk) begin
    if (!rst_n)
      t2_valid <= 1'b0;
    else
      t2_valid <= look_valid && !kill && !inv_start;
    t2_tag <= look_tag;
    t2_ctx <= look_ctx;
    t2_vpn <= look_vpn;
    t2_vec <= hit & ~written;
  end

  // ------------------------------------------------------------------------
  // Encode stage
  // ------------------------------------------------------------------------
  reg  [4:0]  hit_index;
  always @* begin
    hit_index = 5'd0;
    for (e = 31; e >= 0; e = e - 1)
      if (t2_vec[e])
        hit_index = e[4:0];
  end

  wire [18:0] hit_data  = ent_data[hit_index];
  wire [14:0] hit_frame = hit_data[17] ? {hit_data[14:9], t2_vpn[8:0]} : hit_data[14:0];

  always @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= t2_valid && !kill && !inv_start;
    res_tag   <= t2_tag;
    res_ctx   <= t2_ctx;
    res_vpn   <= t2_vpn;
    res_hit   <= |t2_vec;
    res_frame <= hit_frame;
    res_read  <= hit_data[16];
    res_write <= hit_data[15];
    res_leaf2 <= hit_data[18];
  end

endmodule

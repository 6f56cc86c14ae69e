// ----------------------------------------------------------------------------
// barbet_port_utlb.v  Port micro-TLB, 32 entries
// ----------------------------------------------------------------------------
module barbet_port_utlb (
  input             clk,
  input             rst_n,
  // lookup, first stage inputs are registered by the caller
  input             look_valid,
  input      [2:0]  look_tag,
  input      [3:0]  look_ctx,
  input      [35:0] look_vpn,
  input             kill,
  output reg        res_valid,
  output reg [2:0]  res_tag,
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
  // The comparators see the context and a 16-bit tag. VPN[35:16] sits with
  // the translation in LUT RAM and is checked on the one entry that the
  // encode stage picks, so two pages that share a tag can meet in the
  // comparators but never give a wrong translation.
  reg  [31:0]     ent_valid;
  reg  [127:0]    ent_ctx;
  reg  [511:0]    ent_vpn;
  reg  [31:0]     ent_block;
  reg  [31:0]     ent_from_block;
  reg  [4:0]      victim;

  // {VPN[35:16], leaf at level 2, 2 MB, read, write, frame}
  reg  [38:0]     ent_data [0:31];

  // Tag: VPN[8:0], and VPN[15:9] folded with VPN[35:16]. Each upper bit
  // lands on three of the seven folded bits, in a different set for every
  // bit, so pages whose numbers differ in three bits or fewer of VPN[35:9]
  // never share a tag. A 2 MB entry compares only the folded bits, which
  // depend on VPN[35:9] alone.
  function [6:0] rotate;
    input [6:0]   value;
    input integer amount;
    begin
      rotate = (value << amount) | (value >> (7 - amount));
    end
  endfunction

  function [15:0] tag_of;
    input [35:0] vpn;
    reg   [6:0]  low, middle, high;
    begin
      low    = vpn[22:16];
      middle = vpn[29:23];
      high   = {1'b0, vpn[35:30]};
      tag_of = {vpn[15:9] ^ low    ^ rotate(low, 1)    ^ rotate(low, 3)
                          ^ middle ^ rotate(middle, 2) ^ rotate(middle, 3)
                          ^ high   ^ rotate(high, 1)   ^ rotate(high, 2),
                vpn[8:0]};
    end
  endfunction

  // ------------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------------
  // An invalidation borrows the comparators for its own cycle, and the
  // lookup in that cycle is dropped and sent round again by the caller. A
  // page invalidation also removes entries that only share its tag, which
  // costs refills but never leaves a stale entry.
  wire [3:0]  key_ctx = inv_start ? inv_ctx : look_ctx;
  wire [15:0] key_tag = inv_start ? tag_of(inv_vpn) : tag_of(look_vpn);

  wire [19:0] key = {key_ctx, key_tag};

  // Lookups and invalidations share one match vector. A context
  // invalidation ignores the tag, an invalidation of everything ignores the
  // context too, and a page invalidation also takes entries filled from a
  // 2 MB block.
  wire        skip_all  = inv_start && inv_kind != INV_CONTEXT && inv_kind != INV_PAGE;
  wire        skip_tag  = skip_all || (inv_start && inv_kind == INV_CONTEXT);
  wire        inv_page  = inv_start && inv_kind == INV_PAGE;
  reg  [31:0] hit;
  integer     e;

  // Each pair of tag bits is compared in one net that is kept, which stops
  // the mapper from spreading the compares over twice the LUTs. Pairs 9 and
  // 8 hold the context and pairs 7 to 5 tag bits 15 to 10. Pair 4 holds tag
  // bits 9 and 8, which straddle the 2 MB boundary, so a 2 MB entry compares
  // bit 9 on its own and a 4 KB entry uses pairs 4 to 0.
  genvar g, b;
  generate
    for (g = 0; g < 32; g = g + 1) begin : match
      wire [19:0] tag = {ent_ctx[g*4 +: 4], ent_vpn[g*16 +: 16]};
      (* keep *) wire [9:0] pair;
      for (b = 0; b < 10; b = b + 1) begin : bits
        assign pair[b] = tag[2*b +: 2] == key[2*b +: 2];
      end
      wire ctx_eq  = &pair[9:8];
      wire high_eq = &pair[7:5] && tag[9] == key[9];
      wire low_ok  = &pair[4:0] || ent_block[g] || (inv_page && ent_from_block[g]);
      always @*
        hit[g] = ent_valid[g] && (ctx_eq || skip_all) && (high_eq || skip_tag) && (low_ok || skip_tag);
    end
  endgenerate

  // Fills replace entries in turn
  wire        fill_now = fill_valid && !inv_start;
  wire [31:0] inv_vec  = inv_start ? hit : 32'd0;
  wire [31:0] written  = fill_now ? (32'd1 << victim) : 32'd0;

  // ------------------------------------------------------------------------
  // Registered compare vector
  // ------------------------------------------------------------------------
  // An entry written on this edge loses its bit, so the request misses
  // rather than pick up the new contents of that entry.
  reg         t2_valid;
  reg  [2:0]  t2_tag;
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
  // Lowest matching entry, chosen pairwise in five levels
  reg  [31:0]  pick_any;
  reg  [159:0] pick_index;
  integer      level;

  always @* begin
    pick_any   = t2_vec;
    pick_index = 160'd0;
    for (level = 0; level < 5; level = level + 1)
      for (e = 0; e < (16 >> level); e = e + 1) begin
        pick_index[e*5 +: 5] = pick_any[2*e] ? pick_index[10*e +: 5]
                                             : pick_index[10*e+5 +: 5] | (5'd1 << level);
        pick_any[e]          = pick_any[2*e] || pick_any[2*e+1];
      end
  end

  wire [4:0]  hit_index = pick_index[4:0];

  wire [38:0] hit_data  = ent_data[hit_index];
  wire [14:0] hit_frame = hit_data[17] ? {hit_data[14:9], t2_vpn[8:0]} : hit_data[14:0];
  wire        hit_any   = |t2_vec;
  (* keep *) wire [9:0] true_pairs;
  generate
    for (g = 0; g < 10; g = g + 1) begin : check
      assign true_pairs[g] = hit_data[19 + 2*g +: 2] == t2_vpn[16 + 2*g +: 2];
    end
  endgenerate
  wire        hit_true  = &true_pairs;

  // When the picked entry matched only in its tag, the request misses and
  // every entry that matched is dropped one cycle later. The L2 then
  // refills the page if it was among them.
  // The drop is gated by one registered flag rather than by clearing the
  // copied vector, because a clear on 32 flops put the tag check on a
  // synchronous reset net with the port's worst delay.
  wire        stray     = t2_valid && hit_any && !hit_true && !kill && !inv_start;
  reg         stray_q;
  reg  [31:0] stray_vec;

  always @(posedge clk) begin
    if (!rst_n)
      stray_q <= 1'b0;
    else
      stray_q <= stray;
    stray_vec <= t2_vec;
  end

  wire [31:0] dropped = stray_q ? stray_vec : 32'd0;

  always @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= t2_valid && !kill && !inv_start;
    res_tag   <= t2_tag;
    res_ctx   <= t2_ctx;
    res_vpn   <= t2_vpn;
    res_hit   <= hit_any && hit_true;
    res_frame <= hit_frame;
    res_read  <= hit_data[16];
    res_write <= hit_data[15];
    res_leaf2 <= hit_data[18];
  end

  // ------------------------------------------------------------------------
  // Entry update
  // ------------------------------------------------------------------------
  always @(posedge clk)
    if (fill_now)
      ent_data[victim] <= {fill_vpn[35:16], fill_block || fill_from_block, fill_block,
                           fill_read, fill_write, fill_frame};

  always @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 32'd0;
      victim    <= 5'd0;
    end else begin
      ent_valid <= (ent_valid & ~inv_vec & ~dropped) | written;
      if (fill_now)
        victim <= victim + 5'd1;
    end
  end

  generate
    for (g = 0; g < 32; g = g + 1) begin : tag
      always @(posedge clk)
        if (written[g]) begin
          ent_ctx[g*4 +: 4]   <= fill_ctx;
          ent_vpn[g*16 +: 16] <= tag_of(fill_vpn);
          ent_block[g]        <= fill_block;
          ent_from_block[g]   <= fill_from_block;
        end
    end
  endgenerate

endmodule

// ----------------------------------------------------------------------------
// barbet_port_lookup.v  Outstanding L2 lookups of one port
// ----------------------------------------------------------------------------
module barbet_port_lookup #(
  parameter PORT = 0
) (
  input             clk,
  input             rst_n,
  input             decouple,
  // miss from the micro-TLB
  input             miss_valid,
  input      [3:0]  miss_ctx,
  input      [35:0] miss_vpn,
  output            park,
  output     [1:0]  park_entry,
  // L2 lookup
  output            lk_valid,
  input             lk_ready,
  output     [3:0]  lk_ctx,
  output     [35:0] lk_vpn,
  input             inv_start,
  input             inv_busy,
  // result bus
  input             xr_valid,
  input      [7:0]  xr_ports,
  input      [1:0]  xr_status,
  input      [3:0]  xr_ctx,
  input      [35:0] xr_vpn,
  input      [35:0] xr_ppn,
  input             xr_block,
  input             xr_from_block,
  input             xr_read,
  input             xr_write,
  input      [3:0]  xr_fault,
  input      [1:0]  xr_level,
  // answer to parked requests
  output            ans_valid,
  output     [3:0]  ans_entries,
  output            ans_fault,
  output     [3:0]  ans_code,
  output     [1:0]  ans_level,
  // micro-TLB fill
  output            fill_valid,
  output     [3:0]  fill_ctx,
  output     [35:0] fill_vpn,
  output     [14:0] fill_frame,
  output            fill_block,
  output            fill_from_block,
  output            fill_read,
  output            fill_write
);

  localparam [1:0] XR_OK    = 2'd0;
  localparam [1:0] XR_FAULT = 2'd1;
  localparam [3:0] F_OWINDOW = 4'd10;

  reg  [3:0]   ent_valid;
  reg  [3:0]   ent_sent;
  reg  [15:0]  ent_ctx;
  reg  [143:0] ent_vpn;
  integer      k;

  // ------------------------------------------------------------------------
  // Result capture
  // ------------------------------------------------------------------------
  wire        xr_here = xr_valid && xr_ports[PORT];

  reg         xq_valid;
  reg         xq_stale;
  reg  [1:0]  xq_status;
  reg  [3:0]  xq_ctx;
  reg  [35:0] xq_vpn;
  reg  [14:0] xq_frame;
  reg         xq_beyond;
  reg         xq_block;
  reg         xq_from_block;
  reg         xq_read;
  reg         xq_write;
  reg  [3:0]  xq_fault;
  reg  [1:0]  xq_level;

  always @(posedge clk) begin
    if (!rst_n)
      xq_valid <= 1'b0;
    else
      xq_valid <= xr_here;
    xq_stale      <= inv_start;
    xq_status     <= xr_status;
    xq_ctx        <= xr_ctx;
    xq_vpn        <= xr_vpn;
    xq_frame      <= xr_ppn[14:0];
    xq_beyond     <= |xr_ppn[35:15];
    xq_block      <= xr_block;
    xq_from_block <= xr_from_block;
    xq_read       <= xr_read;
    xq_write      <= xr_write;
    xq_fault      <= xr_fault;
    xq_level      <= xr_level;
  end

  // ------------------------------------------------------------------------
  // Key compare
  // ------------------------------------------------------------------------
  // One set of comparators serves both the result bus and the misses. A
  // result for this port takes them, and a miss in that cycle is not parked
  // but goes round the micro-TLB again.
  wire [3:0]  key_ctx = xr_here ? xr_ctx : miss_ctx;
  wire [35:0] key_vpn = xr_here ? xr_vpn : miss_vpn;

  // Each pair of key bits is compared in one net that is kept, which stops
  // the mapper from spreading the compares over twice the LUTs.
  wire [39:0] key = {key_ctx, key_vpn};
  wire [3:0]  same;

  genvar g, b;
  generate
    for (g = 0; g < 4; g = g + 1) begin : match
      wire [39:0] tag = {ent_ctx[g*4 +: 4], ent_vpn[g*36 +: 36]};
      (* keep *) wire [19:0] pair;
      for (b = 0; b < 20; b = b + 1) begin : bits
        assign pair[b] = tag[2*b +: 2] == key[2*b +: 2];
      end
      assign same[g] = ent_valid[g] && &pair;
    end
  endgenerate

  // The entries a result answers are found as it is captured. An entry
  // cannot be sent, answered or reused between capture and use, because a
  // lookup is answered once and no earlier than the cycle after it is sent.
  reg  [3:0] answered;
  always @(posedge clk)
    answered <= xr_here ? same & ent_sent : 4'd0;

  // ------------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------------
  // A result that meets an invalidation, in its capture cycle or the next,
  // was looked up against the old tables and is taken as RETRY. Every
  // answer closes its lookup, and after RETRY the waiting requests go round
  // the micro-TLB again and open a new one.

  // A frame outside DRAM is refused here as well as in the walker, so no
  // translation can reach past the DRAM size.
  wire stale  = xq_stale || inv_start;
  wire refuse = xq_status == XR_OK && xq_beyond;
  wire ans_ok = !stale && xq_status == XR_OK && !xq_beyond;

  assign ans_valid   = xq_valid && |answered;
  assign ans_entries = answered;
  assign ans_fault   = !stale && (xq_status == XR_FAULT || refuse);
  assign ans_code    = refuse ? F_OWINDOW : xq_fault;
  assign ans_level   = xq_level;

  wire [3:0] closing = ans_valid ? answered : 4'd0;

  assign fill_valid      = ans_valid && ans_ok;
  assign fill_ctx        = xq_ctx;
  assign fill_vpn        = xq_vpn;
  assign fill_frame      = xq_frame;
  assign fill_block      = xq_block;
  assign fill_from_block = xq_from_block;
  assign fill_read       = xq_read;
  assign fill_write      = xq_write;

  // ------------------------------------------------------------------------
  // Park a miss
  // ------------------------------------------------------------------------
  // A miss on a page whose lookup closes in this cycle is not parked; the
  // request goes back through the micro-TLB and meets the fill. A new
  // lookup opens only when no other waits to be sent, so the lookup output
  // comes straight from one register.
  wire [3:0] joinable = same & ~closing;
  wire [3:0] empty    = ~ent_valid;
  wire [3:0] pending  = ent_valid & ~ent_sent;

  function [1:0] first4;
    input [3:0] v;
    begin
      first4 = v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : v[3] ? 2'd3 : 2'd0;
    end
  endfunction

  wire join_now  = |joinable;
  wire alloc_now = !(|same) && |empty && !(|pending);
  wire miss_here = miss_valid && !xr_here;

  assign park       = miss_here && (join_now || alloc_now);
  assign park_entry = join_now ? first4(joinable) : first4(empty);

  // ------------------------------------------------------------------------
  // Send
  // ------------------------------------------------------------------------
  reg  [1:0]  send;
  reg  [3:0]  send_ctx;
  reg  [35:0] send_vpn;

  always @(posedge clk)
    if (miss_here && alloc_now) begin
      send     <= park_entry;
      send_ctx <= miss_ctx;
      send_vpn <= miss_vpn;
    end

  assign lk_valid = |pending && !inv_busy && !inv_start && !decouple;
  assign lk_ctx   = send_ctx;
  assign lk_vpn   = send_vpn;

  // ------------------------------------------------------------------------
  // Entry update
  // ------------------------------------------------------------------------
  reg  [3:0] next_valid;
  reg  [3:0] next_sent;

  always @* begin
    next_valid = ent_valid;
    next_sent  = ent_sent;
    for (k = 0; k < 4; k = k + 1) begin
      if (lk_valid && lk_ready && send == k[1:0])
        next_sent[k] = 1'b1;
      if (closing[k])
        next_valid[k] = 1'b0;
      // Unsent lookups of a decoupled port have no waiters left
      if (decouple && !ent_sent[k])
        next_valid[k] = 1'b0;
      if (miss_here && alloc_now && park_entry == k[1:0]) begin
        next_valid[k] = 1'b1;
        next_sent[k]  = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 4'd0;
      ent_sent  <= 4'd0;
    end else begin
      ent_valid <= next_valid;
      ent_sent  <= next_sent;
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : entry
      localparam [1:0] INDEX = g;
      always @(posedge clk)
        if (miss_here && alloc_now && park_entry == INDEX) begin
          ent_ctx[g*4 +: 4]   <= miss_ctx;
          ent_vpn[g*36 +: 36] <= miss_vpn;
        end
    end
  endgenerate

endmodule

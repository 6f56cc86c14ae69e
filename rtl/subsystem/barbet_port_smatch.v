// ----------------------------------------------------------------------------
// barbet_port_smatch.v  Stream match and request checks
// ----------------------------------------------------------------------------
module barbet_port_smatch #(
  parameter PORT = 0
) (
  input              clk,
  input              rst_n,
  // accepted request
  input              in_valid,
  input      [2:0]   in_slot,
  input      [7:0]   in_user,
  input              in_burst_ok,
  input              in_cross,
  input              in_beyond,
  // configuration
  input      [31:0]  smr_valid,
  input      [351:0] smr_stream,
  input      [351:0] smr_mask,
  input      [127:0] smr_ctx,
  input      [15:0]  ctx_enable,
  input      [15:0]  ctx_bypass,
  // check result
  output reg         out_valid,
  output reg [2:0]   out_slot,
  output reg [3:0]   out_fault,
  output reg         out_decerr,
  output reg [3:0]   out_ctx,
  output reg         out_ctx_valid,
  output reg         out_bypass
);

  localparam [3:0] F_STREAM      = 4'd1;
  localparam [3:0] F_CONTEXT     = 4'd2;
  localparam [3:0] F_UNSUPPORTED = 4'd3;
  localparam [3:0] F_PAGE_CROSS  = 4'd4;

  localparam [2:0] PORT_ID = PORT;

  wire [10:0] stream = {PORT_ID, in_user};

  // ------------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------------
  // Each masked bit of the stream takes three inputs, so a LUT holds one
  // bit and the running result. The bits of an entry are chained in kept
  // nets to save the AND tree that the mapper builds over separate bit
  // compares. The chain starts from the valid and port bits, which depend
  // on the table alone.
  wire [31:0] match;
  integer     e;

  genvar g, b;
  generate
    for (g = 0; g < 32; g = g + 1) begin : entry
      wire [10:0] miss = (stream ^ smr_stream[g*11 +: 11]) & smr_mask[g*11 +: 11];
      (* keep *) wire       port_ok = smr_valid[g] && miss[10:8] == 3'd0;
      (* keep *) wire [7:0] run;
      for (b = 0; b < 8; b = b + 1) begin : bits
        if (b == 0) begin : head
          assign run[b] = port_ok && !miss[b];
        end else begin : link
          assign run[b] = run[b-1] && !miss[b];
        end
      end
      assign match[g] = run[7];
    end
  endgenerate

  reg         c1_valid;
  reg  [2:0]  c1_slot;
  reg  [31:0] c1_match;
  reg         c1_burst_ok;
  reg         c1_cross;
  reg         c1_beyond;

  always @(posedge clk) begin
    if (!rst_n)
      c1_valid <= 1'b0;
    else
      c1_valid <= in_valid;
    c1_slot     <= in_slot;
    c1_match    <= match;
    c1_burst_ok <= in_burst_ok;
    c1_cross    <= in_cross;
    c1_beyond   <= in_beyond;
  end

  // ------------------------------------------------------------------------
  // Select stage
  // ------------------------------------------------------------------------
  // Lowest matching entry wins, chosen pairwise in five levels
  reg  [31:0]  pick_any;
  reg  [127:0] pick_ctx;
  integer      level;

  always @* begin
    pick_any = c1_match;
    pick_ctx = smr_ctx;
    for (level = 16; level >= 1; level = level / 2)
      for (e = 0; e < level; e = e + 1) begin
        pick_ctx[e*4 +: 4] = pick_any[2*e] ? pick_ctx[8*e +: 4] : pick_ctx[8*e+4 +: 4];
        pick_any[e]        = pick_any[2*e] || pick_any[2*e+1];
      end
  end

  wire [3:0]  ctx     = pick_ctx[3:0];
  wire        matched = pick_any[0];
  wire        enabled = ctx_enable[ctx];
  wire        bypass  = ctx_bypass[ctx];

  reg  [3:0] fault;
  reg        decerr;

  always @* begin
    fault  = 4'd0;
    decerr = 1'b0;
    if (!matched)
      fault = F_STREAM;
    else if (!enabled)
      fault = F_CONTEXT;
    else if (!c1_burst_ok)
      fault = F_UNSUPPORTED;
    else if (bypass)
      decerr = c1_beyond;
    else if (c1_cross)
      fault = F_PAGE_CROSS;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= c1_valid;
    out_slot      <= c1_slot;
    out_fault     <= fault;
    out_decerr    <= decerr;
    out_ctx       <= ctx;
    out_ctx_valid <= matched;
    out_bypass    <= matched && enabled && bypass;
  end

endmodule

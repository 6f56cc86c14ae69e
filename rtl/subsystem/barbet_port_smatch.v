// ----------------------------------------------------------------------------
// barbet_port_smatch.v  Stream table lookup and request checks
// ----------------------------------------------------------------------------
module barbet_port_smatch (
  input              clk,
  input              rst_n,
  // accepted request
  input              in_valid,
  input      [2:0]   in_slot,
  input      [7:0]   in_user,
  input              in_burst_ok,
  input              in_cross,
  input              in_beyond,
  // stream table write
  input              table_we,
  input      [7:0]   table_waddr,
  input      [4:0]   table_wdata,
  // contexts
  input      [15:0]  ctx_enable,
  input      [15:0]  ctx_bypass,
  // check result
  output reg         out_valid,
  output reg [2:0]   out_slot,
  output reg [3:0]   out_fault,
  output reg         out_decerr,
  output     [3:0]   out_ctx,
  output             out_ctx_valid,
  output             out_bypass
);

  localparam [3:0] F_STREAM      = 4'd1;
  localparam [3:0] F_CONTEXT     = 4'd2;
  localparam [3:0] F_UNSUPPORTED = 4'd3;
  localparam [3:0] F_PAGE_CROSS  = 4'd4;

  // ------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------
  // A read of the word that the rebuild writes in the same cycle returns
  // an undefined word, so the write data is loaded into the output
  // register in its place.
  wire forward_hit = table_we && in_valid && table_waddr == in_user;

  reg         c1_valid;
  reg  [2:0]  c1_slot;
  reg         c1_burst_ok;
  reg         c1_cross;
  reg         c1_beyond;
  reg         c1_forward;
  reg  [4:0]  c1_forward_word;

  always @(posedge clk) begin
    if (!rst_n)
      c1_valid <= 1'b0;
    else
      c1_valid <= in_valid;
    c1_slot         <= in_slot;
    c1_burst_ok     <= in_burst_ok;
    c1_cross        <= in_cross;
    c1_beyond       <= in_beyond;
    c1_forward      <= forward_hit;
    c1_forward_word <= table_wdata;
  end

  // valid bit over the context
  wire [4:0] table_word;

  barbet_ram_sdp #(
    .WIDTH      (5),
    .DEPTH_LOG2 (8)
  ) u_table (
    .clk        (clk),
    .we         (table_we),
    .waddr      (table_waddr),
    .wdata      (table_wdata),
    .re         (in_valid),
    .raddr      (in_user),
    .out_enable (c1_valid),
    .out_zero   (1'b0),
    .out_load   (c1_forward),
    .load_data  (c1_forward_word),
    .rdata      (table_word)
  );

  reg         c2_valid;
  reg  [2:0]  c2_slot;
  reg         c2_burst_ok;
  reg         c2_cross;
  reg         c2_beyond;

  always @(posedge clk) begin
    if (!rst_n)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
    c2_slot     <= c1_slot;
    c2_burst_ok <= c1_burst_ok;
    c2_cross    <= c1_cross;
    c2_beyond   <= c1_beyond;
  end

  // ------------------------------------------------------------------------
  // Check stage
  // ------------------------------------------------------------------------
  wire [3:0]  ctx     = table_word[3:0];
  wire        matched = table_word[4];
  wire        enabled = ctx_enable[ctx];
  wire        bypass  = ctx_bypass[ctx];

  always @* begin
    out_valid  = c2_valid;
    out_slot   = c2_slot;
    out_fault  = 4'd0;
    out_decerr = 1'b0;
    if (!matched)
      out_fault = F_STREAM;
    else if (!enabled)
      out_fault = F_CONTEXT;
    else if (!c2_burst_ok)
      out_fault = F_UNSUPPORTED;
    else if (bypass)
      out_decerr = c2_beyond;
    else if (c2_cross)
      out_fault = F_PAGE_CROSS;
  end

  assign out_ctx       = ctx;
  assign out_ctx_valid = matched;
  assign out_bypass    = matched && enabled && bypass;

endmodule

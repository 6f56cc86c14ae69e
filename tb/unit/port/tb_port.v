// ----------------------------------------------------------------------------
// tb_port.v  Unit testbench for the port front end
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_port;

  localparam PORT     = 2;
  localparam MEM_LOG2 = 19;           // 4 MB of modelled DRAM in 64-bit words
  localparam [1:0] OKAY = 2'd0, SLVERR = 2'd2, DECERR = 2'd3, EITHER = 2'd1;

  // Fault codes
  localparam [3:0] F_STREAM = 4'd1, F_CONTEXT = 4'd2, F_UNSUPPORTED = 4'd3,
                   F_PAGE_CROSS = 4'd4, F_TRANSLATION = 4'd6, F_PERMISSION = 4'd9,
                   F_OWINDOW = 4'd10, F_DECOUPLE = 4'd11, F_LINK = 4'd12, F_CHANNEL = 4'd13;

  // Streams and contexts
  localparam [7:0] U_XLATE = 8'h10, U_BYPASS = 8'h20, U_OFF = 8'h30,
                   U_OTHER = 8'h40, U_CTX4 = 8'h5A, U_NONE = 8'h77;

  // Virtual pages of context 1
  localparam [35:0] V_BASE = 36'h40000;   // pages 0..63 map to frame 0x100 + k
  localparam [35:0] V_RO   = 36'h40100;
  localparam [35:0] V_WO   = 36'h40101;
  localparam [35:0] V_BAD  = 36'h40102;
  localparam [35:0] V_RTRY = 36'h40103;
  localparam [35:0] V_HIGH = 36'h40104;   // frame beyond DRAM from a faulty L2
  localparam [35:0] V_BLK  = 36'h40200;   // 2 MB block at PA 2 MB
  localparam [35:0] V_FBLK = 36'h40600;   // block given as 4 KB pages, PA 0
  localparam [35:0] V_ALIAS = 36'h50000;  // same VPN[15:0] as V_BASE
  localparam [35:0] V_256MB = 36'h10000;   // VA 0x1000_0000
  localparam [35:0] V_512MB = 36'h20000;   // VA 0x2000_0000
  localparam [35:0] V_TWIN  = 36'h40040E00; // same micro-TLB tag as V_BASE
  localparam [35:0] V_BLKRO = 36'h40800;  // read-only 2 MB block at PA 0

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg     rst_n = 1'b0;
  integer cyc = 0;
  integer errors = 0;
  integer i, k;

  always @(posedge clk)
    cyc <= cyc + 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  reg  [3:0]   s_awid;
  reg  [47:0]  s_awaddr;
  reg  [7:0]   s_awlen;
  reg  [2:0]   s_awsize;
  reg  [1:0]   s_awburst;
  reg  [7:0]   s_awuser;
  reg          s_awvalid;
  wire         s_awready;
  reg  [63:0]  s_wdata;
  reg  [7:0]   s_wstrb;
  reg          s_wlast;
  reg          s_wvalid;
  wire         s_wready;
  wire [3:0]   s_bid;
  wire [1:0]   s_bresp;
  wire         s_bvalid;
  reg          s_bready;
  reg  [3:0]   s_arid;
  reg  [47:0]  s_araddr;
  reg  [7:0]   s_arlen;
  reg  [2:0]   s_arsize;
  reg  [1:0]   s_arburst;
  reg  [7:0]   s_aruser;
  reg          s_arvalid;
  wire         s_arready;
  wire [3:0]   s_rid;
  wire [63:0]  s_rdata;
  wire [1:0]   s_rresp;
  wire         s_rlast;
  wire         s_rvalid;
  reg          s_rready;

  reg  [31:0]  smr_valid;
  reg  [351:0] smr_stream;
  reg  [351:0] smr_mask;
  reg  [127:0] smr_ctx;
  reg  [15:0]  ctx_enable;
  reg  [15:0]  ctx_bypass;
  reg          decouple;
  reg          link_down;
  reg          clear;
  wire         drained;

  reg          inv_start;
  reg  [1:0]   inv_kind;
  reg  [3:0]   inv_ctx;
  reg  [35:0]  inv_vpn;
  reg          inv_busy;

  wire         lk_valid;
  reg          lk_ready;
  wire [3:0]   lk_ctx;
  wire [35:0]  lk_vpn;

  reg          xr_valid;
  reg  [7:0]   xr_ports;
  reg  [1:0]   xr_status;
  reg  [3:0]   xr_ctx;
  reg  [35:0]  xr_vpn;
  reg  [35:0]  xr_ppn;
  reg          xr_block;
  reg          xr_from_block;
  reg          xr_read;
  reg          xr_write;
  reg  [3:0]   xr_fault;
  reg  [1:0]   xr_level;

  wire         ck_valid;
  reg          ck_ready;
  wire         ck_write;
  wire [20:0]  ck_line;
  wire [5:0]   ck_slot;
  wire [3:0]   ck_burst;

  reg          rob_we;
  reg  [8:0]   rob_waddr;
  reg  [63:0]  rob_wdata;
  reg          wb_re;
  reg  [8:0]   wb_raddr;
  wire [63:0]  wb_rdata;
  wire [7:0]   wb_rstrb;

  reg          dn0_valid, dn1_valid;
  reg          dn0_write, dn1_write;
  reg  [3:0]   dn0_burst, dn1_burst;
  reg  [5:0]   dn0_slot,  dn1_slot;
  reg          dn0_error, dn1_error;

  wire         f_valid;
  wire         f_ready;
  wire [71:0]  f_rec;
  wire         ev_accept, ev_chunk, ev_miss, ev_fault, ev_lost;
  wire         tr_valid;
  wire [71:0]  tr_rec;
  wire [2:0]   tr_lost;

  // --------------------------------------------------------------------------
  // Stream table
  // --------------------------------------------------------------------------
  // The bench writes the port's table from its stream match entries, as the
  // configuration unit's rebuild does: lowest matching entry wins.
  localparam [2:0] PORT_NUMBER = PORT;

  reg          table_we = 1'b0;
  reg  [7:0]   table_waddr = 8'd0;
  reg  [4:0]   table_wdata = 5'd0;
  reg          table_ready = 1'b0;

  // A table write can be forced into the cycle of an AR handshake, so the
  // request reads the word that is being written.
  reg          collide_armed = 1'b0;
  reg  [4:0]   collide_word  = 5'd0;
  integer      collide_count = 0;

  always @(negedge clk)
    if (collide_armed && s_arvalid && s_arready && s_aruser == U_NONE) begin
      table_we      = 1'b1;
      table_waddr   = U_NONE;
      table_wdata   = collide_word;
      collide_armed = 1'b0;
      collide_count = collide_count + 1;
      @(posedge clk);
      #1 table_we = 1'b0;
    end

`include "port_stream_table.vh"

  barbet_port #(.PORT(PORT)) dut (
    .clk(clk), .rst_n(rst_n),
    .s_awid(s_awid), .s_awaddr(s_awaddr), .s_awlen(s_awlen), .s_awsize(s_awsize),
    .s_awburst(s_awburst), .s_awuser(s_awuser), .s_awvalid(s_awvalid), .s_awready(s_awready),
    .s_wdata(s_wdata), .s_wstrb(s_wstrb), .s_wlast(s_wlast), .s_wvalid(s_wvalid), .s_wready(s_wready),
    .s_bid(s_bid), .s_bresp(s_bresp), .s_bvalid(s_bvalid), .s_bready(s_bready),
    .s_arid(s_arid), .s_araddr(s_araddr), .s_arlen(s_arlen), .s_arsize(s_arsize),
    .s_arburst(s_arburst), .s_aruser(s_aruser), .s_arvalid(s_arvalid), .s_arready(s_arready),
    .s_rid(s_rid), .s_rdata(s_rdata), .s_rresp(s_rresp), .s_rlast(s_rlast), .s_rvalid(s_rvalid),
    .s_rready(s_rready),
    .table_we(table_we), .table_waddr(table_waddr), .table_wdata(table_wdata), .table_ready(table_ready),
    .ctx_enable(ctx_enable), .ctx_bypass(ctx_bypass),
    .decouple(decouple), .link_down(link_down), .clear(clear), .drained(drained),
    .inv_start(inv_start), .inv_kind(inv_kind), .inv_ctx(inv_ctx), .inv_vpn(inv_vpn), .inv_busy(inv_busy),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_ctx(lk_ctx), .lk_vpn(lk_vpn),
    .xr_valid(xr_valid), .xr_ports(xr_ports), .xr_status(xr_status), .xr_ctx(xr_ctx),
    .xr_vpn(xr_vpn), .xr_ppn(xr_ppn), .xr_block(xr_block), .xr_from_block(xr_from_block),
    .xr_read(xr_read), .xr_write(xr_write), .xr_fault(xr_fault), .xr_level(xr_level),
    .ck_valid(ck_valid), .ck_ready(ck_ready), .ck_write(ck_write), .ck_line(ck_line),
    .ck_slot(ck_slot), .ck_burst(ck_burst),
    .rob_we(rob_we), .rob_waddr(rob_waddr), .rob_wdata(rob_wdata),
    .wb_re(wb_re), .wb_raddr(wb_raddr), .wb_rdata(wb_rdata), .wb_rstrb(wb_rstrb),
    .dn0_valid(dn0_valid), .dn0_write(dn0_write), .dn0_burst(dn0_burst), .dn0_slot(dn0_slot), .dn0_error(dn0_error),
    .dn1_valid(dn1_valid), .dn1_write(dn1_write), .dn1_burst(dn1_burst), .dn1_slot(dn1_slot), .dn1_error(dn1_error),
    .f_valid(f_valid), .f_ready(f_ready), .f_rec(f_rec),
    .ev_accept(ev_accept), .ev_chunk(ev_chunk), .ev_miss(ev_miss), .ev_fault(ev_fault), .ev_lost(ev_lost),
    .tr_valid(tr_valid), .tr_rec(tr_rec), .tr_lost(tr_lost)
  );

  // --------------------------------------------------------------------------
  // Memories: DRAM as written by the crossbar model, and the expected image
  // --------------------------------------------------------------------------
  reg [63:0] dram [0:(1<<MEM_LOG2)-1];
  reg [63:0] refm [0:(1<<MEM_LOG2)-1];

  function [63:0] pattern;
    input [47:0] pa;
    begin
      pattern = {16'hC0DE ^ pa[18:3], pa};
    end
  endfunction

  initial begin
    for (i = 0; i < (1 << MEM_LOG2); i = i + 1) begin
      dram[i] = pattern({26'd0, i[18:0], 3'd0});
      refm[i] = dram[i];
    end
  end

  task fail;
    input [8*64-1:0] what;
    begin
      $display("ERROR %0t cycle %0d: %0s", $time, cyc, what);
      errors = errors + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Translation tables seen by the L2 model
  // --------------------------------------------------------------------------
  // kind 0: 4 KB page, kind 1: 2 MB block given as block, kind 2: block given
  // as 4 KB pages (from_block)
  reg [3:0]  pt_ctx    [0:127];
  reg [35:0] pt_vpn    [0:127];
  reg [35:0] pt_ppn    [0:127];
  reg [1:0]  pt_kind   [0:127];
  reg        pt_read   [0:127];
  reg        pt_write  [0:127];
  reg [1:0]  pt_status [0:127];
  reg [3:0]  pt_fault  [0:127];
  reg [1:0]  pt_level  [0:127];
  integer    pt_retry  [0:127];
  reg        pt_hold   [0:127];
  integer    pt_looks  [0:127];
  integer    pt_count  = 0;

  task pt_add;
    input [3:0]  ctx;
    input [35:0] vpn;
    input [35:0] ppn;
    input [1:0]  kind;
    input        rd;
    input        wr;
    begin
      pt_ctx[pt_count]    = ctx;
      pt_vpn[pt_count]    = vpn;
      pt_ppn[pt_count]    = ppn;
      pt_kind[pt_count]   = kind;
      pt_read[pt_count]   = rd;
      pt_write[pt_count]  = wr;
      pt_status[pt_count] = 2'd0;
      pt_fault[pt_count]  = 4'd0;
      pt_level[pt_count]  = 2'd3;
      pt_retry[pt_count]  = 0;
      pt_hold[pt_count]   = 1'b0;
      pt_looks[pt_count]  = 0;
      pt_count            = pt_count + 1;
    end
  endtask

  function integer pt_find;
    input [3:0]  ctx;
    input [35:0] vpn;
    integer e;
    begin
      pt_find = -1;
      for (e = 0; e < pt_count; e = e + 1)
        if (pt_find < 0 && pt_ctx[e] == ctx &&
            (pt_kind[e] == 2'd0 ? pt_vpn[e] == vpn : pt_vpn[e][35:9] == vpn[35:9]))
          pt_find = e;
    end
  endfunction

  // Physical address of a translated access, as the tables now say
  function [47:0] pa_of;
    input [3:0]  ctx;
    input [47:0] va;
    integer e;
    begin
      e = pt_find(ctx, va[47:12]);
      if (e < 0)
        pa_of = 48'hFFFF_FFFF_FFFF;
      else if (pt_kind[e] == 2'd0)
        pa_of = {pt_ppn[e], va[11:0]};
      else
        pa_of = {pt_ppn[e][35:9], va[20:0]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // L2 model
  // --------------------------------------------------------------------------
  reg [3:0]  lq_ctx   [0:15];
  reg [35:0] lq_vpn   [0:15];
  integer    lq_due   [0:15];
  reg        lq_busy  [0:15];
  reg        lq_stale [0:15];
  integer    l2_delay_min = 4;
  integer    l2_delay_span = 20;
  integer    l2_noise = 1;
  integer    looks_total = 0;
  integer    looks_out = 0;
  reg        hold_release = 1'b0;

  integer    l2_pick, l2_e, l2_free;

  initial begin
    for (i = 0; i < 16; i = i + 1) begin
      lq_busy[i]  = 1'b0;
      lq_stale[i] = 1'b0;
    end
    lk_ready  = 1'b0;
    xr_valid  = 1'b0;
    xr_ports  = 8'd0;
    xr_status = 2'd0;
  end

  always @(posedge clk) begin
    lk_ready <= ($urandom % 4) != 0;

    if (lk_valid && lk_ready) begin
      if (inv_busy || inv_start)
        fail("L2 lookup sent while an invalidation runs");
      l2_free = -1;
      for (l2_e = 15; l2_e >= 0; l2_e = l2_e - 1)
        if (!lq_busy[l2_e])
          l2_free = l2_e;
      lq_busy[l2_free]  = 1'b1;
      lq_stale[l2_free] = 1'b0;
      lq_ctx[l2_free]   = lk_ctx;
      lq_vpn[l2_free]   = lk_vpn;
      lq_due[l2_free]   = cyc + l2_delay_min + ($urandom % (l2_delay_span + 1));
      looks_total       = looks_total + 1;
      looks_out         = looks_out + 1;
      if (looks_out > 4)
        fail("more than four lookups outstanding");
      l2_e = pt_find(lk_ctx, lk_vpn);
      if (l2_e >= 0)
        pt_looks[l2_e] = pt_looks[l2_e] + 1;
    end

    // Answer one due lookup at random
    l2_pick = -1;
    for (l2_e = 0; l2_e < 16; l2_e = l2_e + 1)
      if (lq_busy[l2_e] && cyc >= lq_due[l2_e] && (l2_pick < 0 || ($urandom % 2) == 0)) begin
        k = pt_find(lq_ctx[l2_e], lq_vpn[l2_e]);
        if (k < 0 || !pt_hold[k] || hold_release || lq_stale[l2_e])
          l2_pick = l2_e;
      end

    xr_valid <= 1'b0;
    if (l2_pick >= 0) begin
      lq_busy[l2_pick] = 1'b0;
      looks_out        = looks_out - 1;
      k = pt_find(lq_ctx[l2_pick], lq_vpn[l2_pick]);
      xr_valid      <= 1'b1;
      xr_ports      <= (8'd1 << PORT) | ($urandom % 256);
      xr_ctx        <= lq_ctx[l2_pick];
      xr_vpn        <= lq_vpn[l2_pick];
      xr_block      <= 1'b0;
      xr_from_block <= 1'b0;
      xr_read       <= 1'b0;
      xr_write      <= 1'b0;
      xr_fault      <= 4'd0;
      xr_level      <= 2'd0;
      xr_ppn        <= 36'd0;
      if (lq_stale[l2_pick]) begin
        xr_status <= 2'd2;
      end else if (k < 0) begin
        xr_status <= 2'd1;
        xr_fault  <= F_TRANSLATION;
        xr_level  <= 2'd3;
      end else if (pt_retry[k] > 0) begin
        pt_retry[k] = pt_retry[k] - 1;
        xr_status <= 2'd2;
      end else if (pt_status[k] != 2'd0) begin
        xr_status <= pt_status[k];
        xr_fault  <= pt_fault[k];
        xr_level  <= pt_level[k];
      end else begin
        xr_status     <= 2'd0;
        xr_ppn        <= pt_kind[k] == 2'd0 ? pt_ppn[k] : {pt_ppn[k][35:9], lq_vpn[l2_pick][8:0]};
        xr_block      <= pt_kind[k] == 2'd1;
        xr_from_block <= pt_kind[k] == 2'd2;
        xr_read       <= pt_read[k];
        xr_write      <= pt_write[k];
        xr_level      <= pt_kind[k] == 2'd0 ? 2'd3 : 2'd2;
      end
    end else if (l2_noise != 0 && ($urandom % 8) == 0) begin
      // Answer meant for other ports, on a page this port may be waiting for
      xr_valid  <= 1'b1;
      xr_ports  <= (($urandom % 255) + 1) & ~(8'd1 << PORT);
      xr_status <= 2'd0;
      xr_ctx    <= 4'd1;
      xr_vpn    <= V_BASE + ($urandom % 16);
      xr_ppn    <= 36'h3F0;
      xr_block  <= 1'b1;
      xr_read   <= 1'b1;
      xr_write  <= 1'b1;
    end
  end

  // Every lookup in flight when an invalidation starts comes back as RETRY
  task l2_mark_stale;
    integer e;
    begin
      for (e = 0; e < 16; e = e + 1)
        if (lq_busy[e])
          lq_stale[e] = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Crossbar model
  // --------------------------------------------------------------------------
  // Chunks wait per channel in order; a single engine serves them and the
  // done reports go out on their lanes after further random delays.
  reg        cq_write [0:1][0:63];
  reg [20:0] cq_line  [0:1][0:63];
  reg [5:0]  cq_slot  [0:1][0:63];
  reg [3:0]  cq_burst [0:1][0:63];
  integer    cq_due   [0:1][0:63];
  integer    cq_head  [0:1];
  integer    cq_tail  [0:1];

  reg        dl_write [0:1][0:63];
  reg [5:0]  dl_slot  [0:1][0:63];
  reg [3:0]  dl_burst [0:1][0:63];
  reg        dl_error [0:1][0:63];
  integer    dl_due   [0:1][0:63];
  integer    dl_head  [0:1];
  integer    dl_tail  [0:1];

  integer    xb_stall = 0;          // 1: ck_ready low
  integer    xb_allow = -1;         // chunks to accept before stalling, -1 no limit
  integer    xb_delay = 12;
  integer    xb_err_line = -1;      // chunk line answered with error
  integer    xb_chunks = 0;
  reg        xb_flush = 1'b0;

  integer    sv_state = 0;          // 0 idle, 1 read beats, 2 write beats
  integer    sv_ch, sv_beat, sv_got;
  reg [20:0] sv_line;
  reg [5:0]  sv_slot;
  reg [3:0]  sv_burst;
  reg        sv_error;
  reg [63:0] sv_data [0:7];
  reg [7:0]  sv_strb [0:7];
  reg        rd1, rd2;
  reg [2:0]  rb1, rb2;
  integer    c, ch;

  initial begin
    cq_head[0] = 0; cq_tail[0] = 0; cq_head[1] = 0; cq_tail[1] = 0;
    dl_head[0] = 0; dl_tail[0] = 0; dl_head[1] = 0; dl_tail[1] = 0;
    ck_ready  = 1'b0;
    rob_we    = 1'b0;
    wb_re     = 1'b0;
    dn0_valid = 1'b0;
    dn1_valid = 1'b0;
    rd1 = 1'b0; rd2 = 1'b0;
  end

  function integer outstanding_chunks;
    input dummy;
    begin
      outstanding_chunks = (cq_tail[0] - cq_head[0]) + (cq_tail[1] - cq_head[1]) +
                           (dl_tail[0] - dl_head[0]) + (dl_tail[1] - dl_head[1]) +
                           (sv_state != 0 ? 1 : 0);
    end
  endfunction

  task push_done;
    input integer lane;
    input         wr;
    input [5:0]   slot;
    input [3:0]   burst;
    input         err;
    begin
      dl_write[lane][dl_tail[lane] % 64] = wr;
      dl_slot[lane][dl_tail[lane] % 64]  = slot;
      dl_burst[lane][dl_tail[lane] % 64] = burst;
      dl_error[lane][dl_tail[lane] % 64] = err;
      dl_due[lane][dl_tail[lane] % 64]   = cyc + 1 + ($urandom % 10);
      dl_tail[lane] = dl_tail[lane] + 1;
    end
  endtask

  always @(posedge clk) begin
    // Accept a chunk
    if (ck_valid && ck_ready) begin
      ch = ^ck_line;
      if (ck_line >= (1 << (MEM_LOG2 - 3)))
        fail("chunk outside the modelled DRAM");
      if (cq_tail[ch] - cq_head[ch] >= 64)
        fail("crossbar model queue overflow");
      cq_write[ch][cq_tail[ch] % 64] = ck_write;
      cq_line[ch][cq_tail[ch] % 64]  = ck_line;
      cq_slot[ch][cq_tail[ch] % 64]  = ck_slot;
      cq_burst[ch][cq_tail[ch] % 64] = ck_burst;
      cq_due[ch][cq_tail[ch] % 64]   = cyc + ($urandom % (xb_delay + 1));
      cq_tail[ch] = cq_tail[ch] + 1;
      xb_chunks   = xb_chunks + 1;
      if (xb_allow > 0)
        xb_allow = xb_allow - 1;
    end
    ck_ready <= xb_stall == 0 && xb_allow != 0 && ($urandom % 4) != 0;

    // A decoupled port's queued chunks end with error
    if (xb_flush) begin
      for (c = 0; c < 2; c = c + 1)
        while (cq_head[c] != cq_tail[c]) begin
          push_done(c, cq_write[c][cq_head[c] % 64], cq_slot[c][cq_head[c] % 64],
                    cq_burst[c][cq_head[c] % 64], 1'b1);
          cq_head[c] = cq_head[c] + 1;
        end
    end

    // Write buffer read pipeline
    if (rd2) begin
      sv_data[rb2] = wb_rdata;
      sv_strb[rb2] = wb_rstrb;
      sv_got       = sv_got + 1;
    end
    rd2 = rd1;
    rb2 = rb1;
    rd1 = wb_re;
    rb1 = wb_raddr[2:0];

    rob_we <= 1'b0;
    wb_re  <= 1'b0;
    case (sv_state)
      0: begin
        sv_ch = -1;
        for (c = 0; c < 2; c = c + 1)
          if (cq_head[c] != cq_tail[c] && cyc >= cq_due[c][cq_head[c] % 64] &&
              (sv_ch < 0 || ($urandom % 2) == 0))
            sv_ch = c;
        if (sv_ch >= 0) begin
          sv_line  = cq_line[sv_ch][cq_head[sv_ch] % 64];
          sv_slot  = cq_slot[sv_ch][cq_head[sv_ch] % 64];
          sv_burst = cq_burst[sv_ch][cq_head[sv_ch] % 64];
          sv_error = xb_err_line >= 0 && sv_line == xb_err_line;
          sv_beat  = 0;
          sv_got   = 0;
          sv_state = cq_write[sv_ch][cq_head[sv_ch] % 64] ? 2 : 1;
          cq_head[sv_ch] = cq_head[sv_ch] + 1;
        end
      end
      1: begin
        rob_we    <= 1'b1;
        rob_waddr <= {sv_slot, sv_beat[2:0]};
        rob_wdata <= dram[{sv_line[MEM_LOG2-4:0], sv_beat[2:0]}];
        sv_beat    = sv_beat + 1;
        if (sv_beat == 8) begin
          push_done(sv_ch, 1'b0, sv_slot, sv_burst, sv_error);
          sv_state = 0;
        end
      end
      2: begin
        if (sv_beat < 8) begin
          wb_re    <= 1'b1;
          wb_raddr <= {sv_slot, sv_beat[2:0]};
          sv_beat   = sv_beat + 1;
        end
        if (sv_got == 8) begin
          if (!sv_error)
            for (c = 0; c < 8; c = c + 1)
              for (k = 0; k < 8; k = k + 1)
                if (sv_strb[c][k])
                  dram[{sv_line[MEM_LOG2-4:0], c[2:0]}][k*8 +: 8] = sv_data[c][k*8 +: 8];
          push_done(sv_ch, 1'b1, sv_slot, sv_burst, sv_error);
          sv_state = 0;
        end
      end
      default: sv_state = 0;
    endcase

    // Done lanes
    dn0_valid <= 1'b0;
    dn1_valid <= 1'b0;
    if (dl_head[0] != dl_tail[0] && cyc >= dl_due[0][dl_head[0] % 64]) begin
      dn0_valid <= 1'b1;
      dn0_write <= dl_write[0][dl_head[0] % 64];
      dn0_slot  <= dl_slot[0][dl_head[0] % 64];
      dn0_burst <= dl_burst[0][dl_head[0] % 64];
      dn0_error <= dl_error[0][dl_head[0] % 64];
      dl_head[0] = dl_head[0] + 1;
    end
    if (dl_head[1] != dl_tail[1] && cyc >= dl_due[1][dl_head[1] % 64]) begin
      dn1_valid <= 1'b1;
      dn1_write <= dl_write[1][dl_head[1] % 64];
      dn1_slot  <= dl_slot[1][dl_head[1] % 64];
      dn1_burst <= dl_burst[1][dl_head[1] % 64];
      dn1_error <= dl_error[1][dl_head[1] % 64];
      dl_head[1] = dl_head[1] + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Tenant master: command queues
  // --------------------------------------------------------------------------
  reg [3:0]  arq_id    [0:255];
  reg [47:0] arq_addr  [0:255];
  reg [7:0]  arq_len   [0:255];
  reg [7:0]  arq_user  [0:255];
  reg [2:0]  arq_size  [0:255];
  reg [1:0]  arq_burst [0:255];
  integer    arq_head = 0, arq_tail = 0;

  reg [3:0]  awq_id    [0:255];
  reg [47:0] awq_addr  [0:255];
  reg [7:0]  awq_len   [0:255];
  reg [7:0]  awq_user  [0:255];
  reg [2:0]  awq_size  [0:255];
  reg [1:0]  awq_burst [0:255];
  integer    awq_head = 0, awq_tail = 0;

  reg [63:0] wq_data [0:8191];
  reg [7:0]  wq_strb [0:8191];
  reg        wq_last [0:8191];
  integer    wq_head = 0, wq_tail = 0;
  integer    w_stop = -1;           // beats still allowed, -1 no limit

  // Expected responses per ID
  reg [1:0]  rx_resp [0:1023];
  reg [47:0] rx_pa   [0:1023];
  reg [7:0]  rx_len  [0:1023];
  integer    rx_tag  [0:1023];
  integer    rx_head [0:15];
  integer    rx_tail [0:15];
  integer    rx_beat [0:15];
  reg [1:0]  bx_resp [0:1023];
  integer    bx_tag  [0:1023];
  integer    bx_head [0:15];
  integer    bx_tail [0:15];
  integer    done_at [0:4095];       // cycle in which a request's response ended
  integer    tags = 0;
  integer    gaps = 1;
  integer    r_ready_pct = 75;
  integer    b_ready_pct = 75;

  initial begin
    for (i = 0; i < 16; i = i + 1) begin
      rx_head[i] = 0; rx_tail[i] = 0; rx_beat[i] = 0;
      bx_head[i] = 0; bx_tail[i] = 0;
    end
    for (i = 0; i < 4096; i = i + 1)
      done_at[i] = -1;
    s_arvalid = 1'b0;
    s_awvalid = 1'b0;
    s_wvalid  = 1'b0;
    s_rready  = 1'b0;
    s_bready  = 1'b0;
  end

  task read_cmd;
    input  [3:0]  id;
    input  [47:0] addr;
    input  [7:0]  len;
    input  [7:0]  user;
    input  [2:0]  size;
    input  [1:0]  burst;
    input  [1:0]  resp;
    input  [47:0] pa;
    output integer tag;
    begin
      arq_id[arq_tail % 256]    = id;
      arq_addr[arq_tail % 256]  = addr;
      arq_len[arq_tail % 256]   = len;
      arq_user[arq_tail % 256]  = user;
      arq_size[arq_tail % 256]  = size;
      arq_burst[arq_tail % 256] = burst;
      arq_tail = arq_tail + 1;
      rx_resp[id*64 + rx_tail[id] % 64] = resp;
      rx_pa[id*64 + rx_tail[id] % 64]   = pa;
      rx_len[id*64 + rx_tail[id] % 64]  = len;
      rx_tag[id*64 + rx_tail[id] % 64]  = tags;
      rx_tail[id] = rx_tail[id] + 1;
      tag  = tags;
      tags = tags + 1;
    end
  endtask

  task rd;
    input  [3:0]  id;
    input  [47:0] addr;
    input  [7:0]  len;
    input  [7:0]  user;
    input  [1:0]  resp;
    input  [47:0] pa;
    output integer tag;
    begin
      read_cmd(id, addr, len, user, 3'd3, 2'd1, resp, pa, tag);
    end
  endtask

  task write_cmd;
    input  [3:0]  id;
    input  [47:0] addr;
    input  [7:0]  len;
    input  [7:0]  user;
    input  [2:0]  size;
    input  [1:0]  burst;
    input  [1:0]  resp;
    input  [47:0] pa;
    input  [15:0] seed;
    input         random_strobes;
    output integer tag;
    integer b, byte_index;
    reg [63:0] data;
    reg [7:0]  strb;
    begin
      awq_id[awq_tail % 256]    = id;
      awq_addr[awq_tail % 256]  = addr;
      awq_len[awq_tail % 256]   = len;
      awq_user[awq_tail % 256]  = user;
      awq_size[awq_tail % 256]  = size;
      awq_burst[awq_tail % 256] = burst;
      awq_tail = awq_tail + 1;
      for (b = 0; b <= len; b = b + 1) begin
        data = {seed, b[15:0], addr[31:0] + b[28:0] * 4'd8};
        strb = random_strobes ? $urandom % 256 : 8'hFF;
        wq_data[wq_tail % 8192] = data;
        wq_strb[wq_tail % 8192] = strb;
        wq_last[wq_tail % 8192] = b == len;
        wq_tail = wq_tail + 1;
        if (resp == OKAY)
          for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            if (strb[byte_index])
              refm[(pa[MEM_LOG2+2:3] + b) % (1 << MEM_LOG2)][byte_index*8 +: 8] = data[byte_index*8 +: 8];
      end
      bx_resp[id*64 + bx_tail[id] % 64] = resp;
      bx_tag[id*64 + bx_tail[id] % 64]  = tags;
      bx_tail[id] = bx_tail[id] + 1;
      tag  = tags;
      tags = tags + 1;
    end
  endtask

  task wr;
    input  [3:0]  id;
    input  [47:0] addr;
    input  [7:0]  len;
    input  [7:0]  user;
    input  [1:0]  resp;
    input  [47:0] pa;
    input  [15:0] seed;
    output integer tag;
    begin
      write_cmd(id, addr, len, user, 3'd3, 2'd1, resp, pa, seed, 1'b0, tag);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tenant master: drivers and monitors
  // --------------------------------------------------------------------------
  reg     abandon = 1'b0;
  integer ar_accepts = 0;
  integer ar_accept_cycle = 0;
  integer aw_accepts = 0;
  integer nh;

  always @(posedge clk) begin
    // AR
    nh = arq_head;
    if (s_arvalid && s_arready) begin
      nh = arq_head + 1;
      arq_head <= nh;
      ar_accepts = ar_accepts + 1;
      ar_accept_cycle = cyc;
    end
    if (abandon) begin
      s_arvalid <= 1'b0;
    end else if (!s_arvalid || s_arready) begin
      if (nh != arq_tail && (gaps == 0 || ($urandom % 3) != 0)) begin
        s_arvalid <= 1'b1;
        s_arid    <= arq_id[nh % 256];
        s_araddr  <= arq_addr[nh % 256];
        s_arlen   <= arq_len[nh % 256];
        s_aruser  <= arq_user[nh % 256];
        s_arsize  <= arq_size[nh % 256];
        s_arburst <= arq_burst[nh % 256];
      end else begin
        s_arvalid <= 1'b0;
      end
    end

    // AW
    nh = awq_head;
    if (s_awvalid && s_awready) begin
      nh = awq_head + 1;
      awq_head <= nh;
      aw_accepts = aw_accepts + 1;
    end
    if (abandon) begin
      s_awvalid <= 1'b0;
    end else if (!s_awvalid || s_awready) begin
      if (nh != awq_tail && (gaps == 0 || ($urandom % 3) != 0)) begin
        s_awvalid <= 1'b1;
        s_awid    <= awq_id[nh % 256];
        s_awaddr  <= awq_addr[nh % 256];
        s_awlen   <= awq_len[nh % 256];
        s_awuser  <= awq_user[nh % 256];
        s_awsize  <= awq_size[nh % 256];
        s_awburst <= awq_burst[nh % 256];
      end else begin
        s_awvalid <= 1'b0;
      end
    end

    // W
    nh = wq_head;
    if (s_wvalid && s_wready) begin
      nh = wq_head + 1;
      wq_head <= nh;
      if (w_stop > 0)
        w_stop = w_stop - 1;
    end
    if (abandon) begin
      s_wvalid <= 1'b0;
    end else if (!s_wvalid || s_wready) begin
      if (nh != wq_tail && w_stop != 0 && (gaps == 0 || ($urandom % 4) != 0)) begin
        s_wvalid <= 1'b1;
        s_wdata  <= wq_data[nh % 8192];
        s_wstrb  <= wq_strb[nh % 8192];
        s_wlast  <= wq_last[nh % 8192];
      end else begin
        s_wvalid <= 1'b0;
      end
    end
  end

  // R monitor
  integer ri, rslot;
  reg [47:0] rpa;
  always @(posedge clk) begin
    s_rready <= ($urandom % 100) < r_ready_pct;
    if (s_rvalid && s_rready) begin
      ri = s_rid;
      if (rx_head[ri] == rx_tail[ri]) begin
        fail("R beat with no read outstanding on its ID");
      end else begin
        rslot = ri*64 + rx_head[ri] % 64;
        rpa   = rx_pa[rslot] + rx_beat[ri] * 8;
        if (rx_resp[rslot] == OKAY || (rx_resp[rslot] == EITHER && s_rresp == OKAY)) begin
          if (s_rresp != OKAY)
            fail("R beat not OKAY");
          else if (s_rdata !== refm[rpa[MEM_LOG2+2:3]]) begin
            $display("       id %0d tag %0d beat %0d pa %h got %h expected %h", ri, rx_tag[rslot],
                     rx_beat[ri], rpa, s_rdata, refm[rpa[MEM_LOG2+2:3]]);
            fail("R data mismatch");
          end
        end else if (rx_resp[rslot] == EITHER) begin
          if (s_rresp != SLVERR)
            fail("R beat neither OKAY nor SLVERR");
        end else begin
          if (s_rresp != rx_resp[rslot]) begin
            $display("       id %0d tag %0d got resp %0d expected %0d", ri, rx_tag[rslot], s_rresp, rx_resp[rslot]);
            fail("R response code");
          end
          if (s_rdata != 64'd0)
            fail("error beat carries data");
        end
        if (s_rlast != (rx_beat[ri] == rx_len[rslot]))
          fail("RLAST misplaced");
        if (rx_beat[ri] == rx_len[rslot]) begin
          done_at[rx_tag[rslot]] = cyc;
          rx_head[ri] = rx_head[ri] + 1;
          rx_beat[ri] = 0;
        end else begin
          rx_beat[ri] = rx_beat[ri] + 1;
        end
      end
    end
  end

  // B monitor
  integer bi, bslot;
  always @(posedge clk) begin
    s_bready <= ($urandom % 100) < b_ready_pct;
    if (s_bvalid && s_bready) begin
      bi = s_bid;
      if (bx_head[bi] == bx_tail[bi]) begin
        fail("B with no write outstanding on its ID");
      end else begin
        bslot = bi*64 + bx_head[bi] % 64;
        if (s_bresp != bx_resp[bslot] && !(bx_resp[bslot] == EITHER && (s_bresp == OKAY || s_bresp == SLVERR))) begin
          $display("       id %0d tag %0d got %0d expected %0d", bi, bx_tag[bslot], s_bresp, bx_resp[bslot]);
          fail("B response code");
        end
        done_at[bx_tag[bslot]] = cyc;
        bx_head[bi] = bx_head[bi] + 1;
      end
    end
  end

  // Fault records
  reg [71:0] fr_rec [0:255];
  integer    fr_count = 0;
  integer    f_ready_pct = 90;
  reg        f_ready_draw;
  reg        f_ready_on_giveup = 1'b0;

  // The give-up mode takes the record only in a cycle in which the port
  // gives another one up, to make the two fault events meet.
  assign f_ready = f_ready_on_giveup ? dut.retire && dut.slot_record[dut.retire_slot] : f_ready_draw;

  always @(posedge clk) begin
    f_ready_draw <= ($urandom % 100) < f_ready_pct;
    if (f_valid && f_ready) begin
      fr_rec[fr_count % 256] = f_rec;
      fr_count = fr_count + 1;
    end
  end

  // Records given up and records presented, over the whole run. A record
  // may only be given up while the fault queue is held refusing, because
  // elsewhere f_ready is high nine cycles in ten and no presented record
  // comes near a 15-cycle wait.
  integer    lost_count    = 0;
  integer    fault_events  = 0;
  integer    record_wait   = 0;
  integer    longest_wait  = 0;
  reg        queue_refused = 1'b0;
  always @(posedge clk)
    if (rst_n) begin
      if (ev_lost) begin
        lost_count = lost_count + 1;
        if (!queue_refused)
          fail("record given up while the fault queue takes records");
      end
      if (ev_fault)
        fault_events = fault_events + 1;
      if (f_valid && !f_ready)
        record_wait = record_wait + 1;
      else
        record_wait = 0;
      if (!queue_refused && record_wait > longest_wait)
        longest_wait = record_wait;
    end

  function integer records_of;
    input [3:0]  code;
    input [47:0] va;
    input        use_va;
    integer e;
    begin
      records_of = 0;
      for (e = 0; e < fr_count && e < 256; e = e + 1)
        if (fr_rec[e][3:0] == code && (!use_va || fr_rec[e][71:24] == va))
          records_of = records_of + 1;
    end
  endfunction

  // Exact record check: type, direction, stream, context, ID, level, address
  task expect_record;
    input [3:0]  code;
    input        write;
    input [7:0]  user;
    input [3:0]  ctx;
    input        ctx_valid;
    input [3:0]  id;
    input [1:0]  level;
    input [47:0] va;
    integer e, hits;
    reg [71:0] want;
    begin
      want = {va, level, id, ctx_valid, ctx, user, write, code};
      hits = 0;
      for (e = 0; e < fr_count && e < 256; e = e + 1)
        if (fr_rec[e] == want)
          hits = hits + 1;
      if (hits != 1) begin
        $display("       record %h found %0d times", want, hits);
        fail("fault record");
      end
    end
  endtask

  // Protocol rules while decoupled
  always @(posedge clk)
    if (decouple && (s_arready || s_awready || s_wready || s_rvalid || s_bvalid))
      fail("AXI handshake signal active while decoupled");

  // drained must never be claimed while a chunk is outstanding
  always @(posedge clk)
    if (drained && outstanding_chunks(0) != 0 && rst_n)
      fail("drained with chunks outstanding in the crossbar");

  // --------------------------------------------------------------------------
  // Trace records
  // --------------------------------------------------------------------------
  // Every event of the port is counted where the bench sees it, and each
  // record is checked against the event that happened a fixed number of
  // cycles before it: 4 for an accept, 3 for a chunk done, 2 for the rest.
  // Every event must come out as a record or in tr_lost. A fault event is a
  // hand-over (f_valid and f_ready) or a give-up (ev_lost a cycle later), and
  // it is offered ahead of every other event, the hand-over first.
  integer    te_seen = 0;
  integer    tr_records = 0;
  integer    tr_dropped = 0;
  integer    tr_contended = 0;
  integer    tr_fault_meets = 0;
  integer    tr_kind [0:15];
  integer    tk, tc;

  reg        hs_valid [0:63];
  reg        hs_write [0:63];
  reg [3:0]  hs_id    [0:63];
  reg [47:0] hs_addr  [0:63];
  reg        ci_valid [0:63];
  reg        ci_write [0:63];
  reg [20:0] ci_line  [0:63];
  reg        dn_valid [0:63];
  reg        dn_write [0:63];
  reg [5:0]  dn_chunk [0:63];
  reg        lq_sent  [0:63];
  reg [3:0]  lq_ctx_at [0:63];
  reg [35:0] lq_vpn_at [0:63];
  reg        fq_taken [0:63];
  reg        fq_gone  [0:63];
  reg [71:0] fq_word  [0:63];
  reg [20:0] chunk_line [0:127];

  initial
    for (tk = 0; tk < 16; tk = tk + 1)
      tr_kind[tk] = 0;

  always @(posedge clk)
    if (!rst_n) begin
      for (tk = 0; tk < 64; tk = tk + 1) begin
        hs_valid[tk] = 1'b0; ci_valid[tk] = 1'b0; dn_valid[tk] = 1'b0;
        lq_sent[tk]  = 1'b0; fq_taken[tk] = 1'b0; fq_gone[tk]  = 1'b0;
      end
    end else begin
      tc = cyc % 64;
      hs_valid[tc]  = (s_awvalid && s_awready) || (s_arvalid && s_arready);
      hs_write[tc]  = s_awvalid && s_awready;
      hs_id[tc]     = hs_write[tc] ? s_awid : s_arid;
      hs_addr[tc]   = hs_write[tc] ? s_awaddr : s_araddr;
      ci_valid[tc]  = ck_valid && ck_ready;
      ci_write[tc]  = ck_write;
      ci_line[tc]   = ck_line;
      if (ck_valid && ck_ready)
        chunk_line[{ck_write, ck_slot}] = ck_line;
      dn_valid[tc]  = dn0_valid || dn1_valid;
      dn_write[tc]  = dn0_valid ? dn0_write : dn1_write;
      dn_chunk[tc]  = dn0_valid ? dn0_slot : dn1_slot;
      lq_sent[tc]   = lk_valid && lk_ready;
      lq_ctx_at[tc] = lk_ctx;
      lq_vpn_at[tc] = lk_vpn;
      fq_taken[tc]  = f_valid && f_ready;
      fq_gone[tc]   = ev_lost;
      fq_word[tc]   = f_rec;

      te_seen = te_seen + hs_valid[tc] + (dut.t3_fire && dut.ut_hit) + lq_sent[tc] + fq_taken[tc] +
                ev_lost + ci_valid[tc] + dn0_valid + dn1_valid;

      // Fault events two cycles back, which nothing may displace
      tk = (cyc + 62) % 64;
      if ((fq_taken[tk] || fq_gone[(cyc + 63) % 64]) && !(tr_valid && tr_rec[55:52] == 4'd6))
        fail("fault event with no fault trace two cycles after");
      if (fq_taken[tk] && fq_gone[(cyc + 63) % 64]) begin
        tr_fault_meets = tr_fault_meets + 1;
        if (tr_lost == 3'd0)
          fail("a hand-over and a give-up in one cycle left tr_lost at 0");
      end
      tr_dropped = tr_dropped + tr_lost;
      if (tr_lost != 3'd0)
        tr_contended = tr_contended + 1;

      if (tr_valid) begin
        tr_records = tr_records + 1;
        tr_kind[tr_rec[55:52]] = tr_kind[tr_rec[55:52]] + 1;
        if (tr_rec[71:56] != 16'd0 || tr_rec[51:49] != 3'd0)
          fail("trace timestamp or port field not zero");
        case (tr_rec[55:52])
          4'd1: begin
            tk = (cyc + 60) % 64;
            if (!hs_valid[tk] || tr_rec[48] != hs_write[tk] || tr_rec[47:44] != hs_id[tk] ||
                tr_rec[39:0] != hs_addr[tk][45:6])
              fail("accept record does not match the handshake four cycles before");
          end
          4'd2: ;
          4'd3: begin
            tk = (cyc + 62) % 64;
            if (!lq_sent[tk] || tr_rec[48:44] != 5'd0 || tr_rec[43:40] != lq_ctx_at[tk] ||
                tr_rec[39:0] != {lq_vpn_at[tk][33:0], 6'd0})
              fail("miss record does not match the lookup two cycles before");
          end
          4'd6: begin
            tk = (cyc + 62) % 64;
            if (fq_taken[tk]) begin
              if (tr_rec[48] != fq_word[tk][4] || tr_rec[47:44] != fq_word[tk][21:18] ||
                  tr_rec[43:40] != (fq_word[tk][17] ? fq_word[tk][16:13] : 4'd0) ||
                  tr_rec[39:0] != fq_word[tk][69:30])
                fail("fault trace does not match the record handed over");
            end else if (!fq_gone[(cyc + 63) % 64])
              fail("fault trace with no fault event two cycles before");
          end
          4'd7: begin
            tk = (cyc + 62) % 64;
            if (!ci_valid[tk] || tr_rec[48] != ci_write[tk] || tr_rec[5:0] != ci_line[tk][5:0])
              fail("chunk issue record does not match the chunk two cycles before");
          end
          4'd8: begin
            tk = (cyc + 61) % 64;
            if (!dn_valid[tk] || tr_rec[48] != dn_write[tk] ||
                tr_rec[5:0] != chunk_line[{dn_write[tk], dn_chunk[tk]}][5:0])
              fail("chunk done record does not match the done three cycles before");
          end
          default: fail("trace record with an unknown event");
        endcase
      end
    end

  // --------------------------------------------------------------------------
  // DR-4 probe: a fill or invalidation writes an entry that matched in the
  // compare stage of the same cycle
  // --------------------------------------------------------------------------
  integer collisions = 0;
  integer strays = 0;
  always @(posedge clk)
    if (dut.u_utlb.stray)
      strays = strays + 1;

  always @(posedge clk)
    if (dut.u_utlb.look_valid && !dut.u_utlb.inv_start &&
        |(dut.u_utlb.hit & dut.u_utlb.written))
      collisions = collisions + 1;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Micro-TLB tag of a page, as the specification gives it
  function [6:0] rotl7;
    input [6:0]   value;
    input integer amount;
    begin
      rotl7 = (value << amount) | (value >> (7 - amount));
    end
  endfunction

  function [15:0] utlb_tag;
    input [35:0] vpn;
    reg   [6:0]  a, b, c;
    begin
      a = vpn[22:16];
      b = vpn[29:23];
      c = {1'b0, vpn[35:30]};
      utlb_tag = {vpn[15:9] ^ a ^ rotl7(a, 1) ^ rotl7(a, 3) ^ b ^ rotl7(b, 2) ^ rotl7(b, 3) ^
                  c ^ rotl7(c, 1) ^ rotl7(c, 2), vpn[8:0]};
    end
  endfunction

  function [47:0] va1;
    input integer page;
    input [11:0]  offset;
    begin
      va1 = {V_BASE + page, offset};
    end
  endfunction

  function [47:0] pa1;
    input integer page;
    input [11:0]  offset;
    begin
      pa1 = {36'h100 + page, offset};
    end
  endfunction

  function [47:0] va_alias;
    input integer page;
    input [11:0]  offset;
    begin
      va_alias = {V_ALIAS + page, offset};
    end
  endfunction

  function [47:0] pa_alias;
    input integer page;
    input [11:0]  offset;
    begin
      pa_alias = {36'h190 + page, offset};
    end
  endfunction

  function integer pending;
    input dummy;
    integer e;
    begin
      pending = (arq_tail - arq_head) + (awq_tail - awq_head) + (wq_tail - wq_head);
      for (e = 0; e < 16; e = e + 1)
        pending = pending + (rx_tail[e] - rx_head[e]) + (bx_tail[e] - bx_head[e]);
    end
  endfunction

  task wait_idle;
    input integer limit;
    integer n;
    begin
      n = 0;
      while ((pending(0) != 0 || outstanding_chunks(0) != 0) && n < limit) begin
        @(posedge clk);
        n = n + 1;
      end
      if (n >= limit) begin
        $display("       pending %0d chunks %0d", pending(0), outstanding_chunks(0));
        fail("timed out waiting for the port to finish");
      end
      repeat (4) @(posedge clk);
    end
  endtask

  task check_dram;
    input [47:0] pa;
    input integer beats;
    integer b;
    begin
      for (b = 0; b < beats; b = b + 1)
        if (dram[pa[MEM_LOG2+2:3] + b] !== refm[pa[MEM_LOG2+2:3] + b]) begin
          $display("       pa %h dram %h expected %h", pa + b*8, dram[pa[MEM_LOG2+2:3] + b],
                   refm[pa[MEM_LOG2+2:3] + b]);
          fail("DRAM contents");
        end
    end
  endtask

  task invalidate;
    input [1:0]  kind;
    input [3:0]  ctx;
    input [35:0] vpn;
    input integer busy_cycles;
    begin
      @(posedge clk);
      inv_start <= 1'b1;
      inv_busy  <= 1'b1;
      inv_kind  <= kind;
      inv_ctx   <= ctx;
      inv_vpn   <= vpn;
      @(posedge clk);
      l2_mark_stale;
      inv_start <= 1'b0;
      repeat (busy_cycles) @(posedge clk);
      inv_busy  <= 1'b0;
    end
  endtask

  task section;
    input [8*40-1:0] name;
    begin
      $display("%0t cycle %0d: %0s", $time, cyc, name);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  integer t, t1, t2, t3, t4, n, m, looks0, records0, d;
  reg [47:0] va, pa;
  reg [35:0] victim;

  integer seed;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      seed = $urandom(seed);
    decouple  = 1'b0;
    link_down = 1'b0;
    clear     = 1'b0;
    inv_start = 1'b0;
    inv_busy  = 1'b0;
    inv_kind  = 2'd0;
    inv_ctx   = 4'd0;
    inv_vpn   = 36'd0;

    // Stream table: entry 3 names another port's stream and must never match
    smr_valid  = 32'd0;
    smr_stream = 352'd0;
    smr_mask   = 352'd0;
    smr_ctx    = 128'd0;
    smr_valid[0] = 1'b1; smr_stream[0*11 +: 11] = {3'd2, U_XLATE};  smr_mask[0*11 +: 11] = 11'h7FF; smr_ctx[0*4 +: 4] = 4'd1;
    smr_valid[1] = 1'b1; smr_stream[1*11 +: 11] = {3'd2, U_BYPASS}; smr_mask[1*11 +: 11] = 11'h7FF; smr_ctx[1*4 +: 4] = 4'd2;
    smr_valid[2] = 1'b1; smr_stream[2*11 +: 11] = {3'd2, U_OFF};    smr_mask[2*11 +: 11] = 11'h7FF; smr_ctx[2*4 +: 4] = 4'd3;
    smr_valid[3] = 1'b1; smr_stream[3*11 +: 11] = {3'd3, U_OTHER};  smr_mask[3*11 +: 11] = 11'h7FF; smr_ctx[3*4 +: 4] = 4'd1;
    smr_valid[4] = 1'b1; smr_stream[4*11 +: 11] = {3'd2, 8'h50};    smr_mask[4*11 +: 11] = 11'h7F0; smr_ctx[4*4 +: 4] = 4'd4;
    ctx_enable = 16'b0000_0000_0001_0110;
    ctx_bypass = 16'b0000_0000_0000_0100;

    // Tables: context 1 pages, special pages, a 2 MB block, a block given as pages
    for (i = 0; i < 64; i = i + 1)
      pt_add(4'd1, V_BASE + i, 36'h100 + i, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_RO, 36'h180, 2'd0, 1'b1, 1'b0);
    pt_add(4'd1, V_WO, 36'h181, 2'd0, 1'b0, 1'b1);
    pt_add(4'd1, V_BAD, 36'h0, 2'd0, 1'b1, 1'b1);
    pt_status[pt_count-1] = 2'd1; pt_fault[pt_count-1] = F_TRANSLATION; pt_level[pt_count-1] = 2'd2;
    pt_add(4'd1, V_RTRY, 36'h183, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_HIGH, 36'h8000, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_BLK, 36'h200, 2'd1, 1'b1, 1'b1);
    pt_add(4'd1, V_FBLK, 36'h000, 2'd2, 1'b1, 1'b1);
    pt_add(4'd4, V_BASE, 36'h150, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_ALIAS, 36'h190, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_ALIAS + 36'd1, 36'h191, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_BLKRO, 36'h000, 2'd1, 1'b1, 1'b0);
    pt_add(4'd4, V_BASE + 36'd41, 36'h129, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_256MB, 36'h1A0, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_512MB, 36'h1A1, 2'd0, 1'b1, 1'b1);
    pt_add(4'd1, V_TWIN, 36'h1A2, 2'd0, 1'b1, 1'b1);

    table_build;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // ------------------------------------------------------------------------
    section("hits and misses");
    wr(4'd1, va1(0, 12'h000), 8'd0,   U_XLATE, OKAY, pa1(0, 12'h000), 16'h1111, t);
    wr(4'd1, va1(1, 12'h018), 8'd6,   U_XLATE, OKAY, pa1(1, 12'h018), 16'h1112, t);
    wr(4'd2, va1(2, 12'h100), 8'd15,  U_XLATE, OKAY, pa1(2, 12'h100), 16'h1113, t);
    wr(4'd3, va1(3, 12'h7F8), 8'd63,  U_XLATE, OKAY, pa1(3, 12'h7F8), 16'h1114, t);
    wr(4'd2, va1(4, 12'h000), 8'd255, U_XLATE, OKAY, pa1(4, 12'h000), 16'h1115, t);
    wr(4'd4, va1(5, 12'h808), 8'd254, U_XLATE, OKAY, pa1(5, 12'h808), 16'h1116, t);
    wait_idle(20000);
    check_dram(pa1(0, 12'h000), 1);
    check_dram(pa1(1, 12'h000), 512);
    check_dram(pa1(2, 12'h000), 512);
    check_dram(pa1(3, 12'h000), 512);
    check_dram(pa1(4, 12'h000), 512);
    check_dram(pa1(5, 12'h000), 512);
    for (i = 0; i < 6; i = i + 1)
      if (pt_looks[i] != 1)
        fail("a first touch did not take exactly one lookup");
    rd(4'd5, va1(0, 12'h000), 8'd0,   U_XLATE, OKAY, pa1(0, 12'h000), t);
    rd(4'd5, va1(1, 12'h018), 8'd6,   U_XLATE, OKAY, pa1(1, 12'h018), t);
    rd(4'd6, va1(2, 12'h100), 8'd15,  U_XLATE, OKAY, pa1(2, 12'h100), t);
    rd(4'd7, va1(3, 12'h7F8), 8'd63,  U_XLATE, OKAY, pa1(3, 12'h7F8), t);
    rd(4'd6, va1(4, 12'h000), 8'd255, U_XLATE, OKAY, pa1(4, 12'h000), t);
    rd(4'd8, va1(5, 12'h808), 8'd254, U_XLATE, OKAY, pa1(5, 12'h808), t);
    rd(4'd9, va1(6, 12'h038), 8'd20,  U_XLATE, OKAY, pa1(6, 12'h038), t);
    rd(4'd9, va1(6, 12'h400), 8'd3,   U_XLATE, OKAY, pa1(6, 12'h400), t);
    rd(4'd9, va1(6, 12'h800), 8'd3,   U_XLATE, OKAY, pa1(6, 12'h800), t);
    wait_idle(20000);
    for (i = 0; i < 6; i = i + 1)
      if (pt_looks[i] != 1)
        fail("a micro-TLB hit went to the L2");
    if (pt_looks[6] != 1)
      fail("three misses on one page took more than one lookup");

    // Partial strobes, and the same page under another context
    write_cmd(4'd1, va1(7, 12'h010), 8'd9, U_XLATE, 3'd3, 2'd1, OKAY, pa1(7, 12'h010), 16'h2222, 1'b1, t);
    wr(4'd1, {V_BASE, 12'h200}, 8'd7, U_CTX4, OKAY, {36'h150, 12'h200}, 16'h2223, t);
    wait_idle(20000);
    check_dram(pa1(7, 12'h000), 512);
    check_dram({36'h150, 12'h000}, 512);
    rd(4'd1, {V_BASE, 12'h200}, 8'd7, U_CTX4, OKAY, {36'h150, 12'h200}, t);
    rd(4'd1, {V_BASE, 12'h200}, 8'd7, U_XLATE, OKAY, pa1(0, 12'h200), t);
    wait_idle(20000);

    // Many bursts in flight, random IDs, reads and writes on distinct pages
    for (n = 0; n < 60; n = n + 1) begin
      k = 8 + ($urandom % 24);
      d = $urandom % 60;
      if (($urandom % 2) == 0)
        wr($urandom % 16, va1(k, {d[5:0], 6'd0}), $urandom % 32, U_XLATE, OKAY, pa1(k, {d[5:0], 6'd0}),
           n[15:0], t);
      else
        rd($urandom % 16, va1(k + 24, {d[5:0], 6'd0}), $urandom % 32, U_XLATE, OKAY,
           pa1(k + 24, {d[5:0], 6'd0}), t);
    end
    wait_idle(40000);
    for (k = 8; k < 32; k = k + 1)
      check_dram(pa1(k, 12'h000), 512);

    // Buffer space is reserved at acceptance: with the crossbar held, two
    // 2 KB reads fill the reorder buffer and two 2 KB writes the write buffer
    xb_stall = 1;
    n = ar_accepts;
    m = aw_accepts;
    rd(4'd1, va1(10, 12'h000), 8'd255, U_XLATE, OKAY, pa_of(4'd1, va1(10, 12'h000)), t);
    rd(4'd2, va1(10, 12'h800), 8'd255, U_XLATE, OKAY, pa_of(4'd1, va1(10, 12'h800)), t);
    rd(4'd3, va1(11, 12'h000), 8'd0, U_XLATE, OKAY, pa_of(4'd1, va1(11, 12'h000)), t);
    wr(4'd1, va1(12, 12'h000), 8'd255, U_XLATE, OKAY, pa_of(4'd1, va1(12, 12'h000)), 16'hF000, t);
    wr(4'd2, va1(12, 12'h800), 8'd255, U_XLATE, OKAY, pa_of(4'd1, va1(12, 12'h800)), 16'hF001, t);
    wr(4'd3, va1(13, 12'h000), 8'd0, U_XLATE, OKAY, pa_of(4'd1, va1(13, 12'h000)), 16'hF002, t);
    repeat (1500) @(posedge clk);
    if (ar_accepts - n != 2 || aw_accepts - m != 2)
      fail("a burst was accepted without buffer space");
    xb_stall = 0;
    wait_idle(20000);
    check_dram(pa_of(4'd1, va1(12, 12'h000)), 512);
    check_dram(pa_of(4'd1, va1(13, 12'h000)), 1);

    // ------------------------------------------------------------------------
    section("2 MB entries");
    looks0 = looks_total;
    rd(4'd2, {V_BLK + 36'h000, 12'h040}, 8'd7, U_XLATE, OKAY, {36'h200, 12'h040}, t);
    wait_idle(20000);
    rd(4'd2, {V_BLK + 36'h001, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h201, 12'h000}, t);
    rd(4'd3, {V_BLK + 36'h1FF, 12'hFC0}, 8'd7, U_XLATE, OKAY, {36'h3FF, 12'hFC0}, t);
    wr(4'd3, {V_BLK + 36'h150, 12'h080}, 8'd15, U_XLATE, OKAY, {36'h350, 12'h080}, 16'h3333, t);
    wait_idle(20000);
    check_dram({36'h350, 12'h000}, 512);
    if (looks_total - looks0 != 1)
      fail("pages of a 2 MB entry took more than one lookup");

    // Block given as pages: one lookup per page
    looks0 = looks_total;
    rd(4'd2, {V_FBLK + 36'h1C0, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h1C0, 12'h000}, t);
    wait_idle(20000);
    rd(4'd2, {V_FBLK + 36'h1C1, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h1C1, 12'h000}, t);
    wait_idle(20000);
    rd(4'd2, {V_FBLK + 36'h1C0, 12'h100}, 8'd7, U_XLATE, OKAY, {36'h1C0, 12'h100}, t);
    wait_idle(20000);
    if (looks_total - looks0 != 2)
      fail("pages of a from_block mapping did not take one lookup each");

    // Page invalidation of another page in the same 2 MB removes both kinds
    invalidate(2'd2, 4'd1, V_FBLK + 36'h1C5, 6);
    invalidate(2'd2, 4'd1, V_BLK + 36'h0AA, 6);
    looks0 = looks_total;
    rd(4'd2, {V_FBLK + 36'h1C0, 12'h000}, 8'd0, U_XLATE, OKAY, {36'h1C0, 12'h000}, t);
    wait_idle(20000);
    rd(4'd2, {V_BLK + 36'h001, 12'h000}, 8'd0, U_XLATE, OKAY, {36'h201, 12'h000}, t);
    wait_idle(20000);
    if (looks_total - looks0 != 2)
      fail("a page invalidation left a 2 MB or from_block entry");

    // A page invalidation leaves other pages alone
    rd(4'd2, va1(0, 12'h000), 8'd0, U_XLATE, OKAY, pa1(0, 12'h000), t);
    wait_idle(20000);
    looks0 = looks_total;
    invalidate(2'd2, 4'd1, V_BASE + 36'd40, 6);
    rd(4'd2, va1(0, 12'h000), 8'd0, U_XLATE, OKAY, pa1(0, 12'h000), t);
    wait_idle(20000);
    if (looks_total != looks0)
      fail("a page invalidation removed an unrelated page");

    // ------------------------------------------------------------------------
    section("faults found by the port");
    records0 = fr_count;
    rd(4'd1, va1(0, 12'h000), 8'd3, U_NONE, SLVERR, 48'd0, t);
    rd(4'd2, va1(0, 12'h000), 8'd3, U_OTHER, SLVERR, 48'd0, t);
    wr(4'd3, va1(0, 12'h000), 8'd3, U_OFF, SLVERR, 48'd0, 16'h4444, t);
    read_cmd(4'd4, va1(0, 12'h000), 8'd1, U_XLATE, 3'd2, 2'd1, SLVERR, 48'd0, t);
    write_cmd(4'd5, va1(0, 12'h000), 8'd1, U_XLATE, 3'd3, 2'd0, SLVERR, 48'd0, 16'h4445, 1'b0, t);
    rd(4'd6, va1(1, 12'hFF8), 8'd1, U_XLATE, SLVERR, 48'd0, t);
    wr(4'd7, va1(1, 12'hF00), 8'd63, U_XLATE, SLVERR, 48'd0, 16'h4446, t);
    wr(4'd8, {V_RO, 12'h000}, 8'd0, U_XLATE, SLVERR, 48'd0, 16'h4447, t);
    rd(4'd8, {V_WO, 12'h040}, 8'd2, U_XLATE, SLVERR, 48'd0, t);
    rd(4'd9, {V_RO, 12'h040}, 8'd2, U_XLATE, OKAY, {36'h180, 12'h040}, t);
    rd(4'd10, {V_BAD, 12'h100}, 8'd4, U_XLATE, SLVERR, 48'd0, t);
    wr(4'd10, {V_BAD, 12'h100}, 8'd4, U_XLATE, SLVERR, 48'd0, 16'h4448, t);
    rd(4'd11, {V_HIGH, 12'h000}, 8'd0, U_XLATE, SLVERR, 48'd0, t);
    wr(4'd15, {V_BLKRO + 36'h005, 12'h000}, 8'd0, U_XLATE, SLVERR, 48'd0, 16'h444B, t);
    // Bypass: PA = VA, no check, DECERR and no record beyond DRAM
    rd(4'd12, 48'h0000_0030_0040, 8'd9, U_BYPASS, OKAY, 48'h0000_0030_0040, t);
    wr(4'd12, 48'h0000_0031_0000, 8'd17, U_BYPASS, OKAY, 48'h0000_0031_0000, 16'h4449, t);
    rd(4'd13, 48'h0000_0800_0000, 8'd3, U_BYPASS, DECERR, 48'd0, t);
    wr(4'd13, 48'h0000_07FF_FFF8, 8'd1, U_BYPASS, DECERR, 48'd0, 16'h444A, t);
    rd(4'd14, 48'h0000_0032_0FF8, 8'd1, U_BYPASS, OKAY, 48'h0000_0032_0FF8, t);
    wait_idle(20000);
    check_dram(48'h0000_0031_0000, 32);
    expect_record(F_STREAM,      1'b0, U_NONE,  4'd0, 1'b0, 4'd1,  2'd0, va1(0, 12'h000));
    expect_record(F_STREAM,      1'b0, U_OTHER, 4'd0, 1'b0, 4'd2,  2'd0, va1(0, 12'h000));
    expect_record(F_CONTEXT,     1'b1, U_OFF,   4'd3, 1'b1, 4'd3,  2'd0, va1(0, 12'h000));
    expect_record(F_UNSUPPORTED, 1'b0, U_XLATE, 4'd1, 1'b1, 4'd4,  2'd0, va1(0, 12'h000));
    expect_record(F_UNSUPPORTED, 1'b1, U_XLATE, 4'd1, 1'b1, 4'd5,  2'd0, va1(0, 12'h000));
    expect_record(F_PAGE_CROSS,  1'b0, U_XLATE, 4'd1, 1'b1, 4'd6,  2'd0, va1(1, 12'hFF8));
    expect_record(F_PAGE_CROSS,  1'b1, U_XLATE, 4'd1, 1'b1, 4'd7,  2'd0, va1(1, 12'hF00));
    expect_record(F_PERMISSION,  1'b1, U_XLATE, 4'd1, 1'b1, 4'd8,  2'd3, {V_RO, 12'h000});
    expect_record(F_PERMISSION,  1'b0, U_XLATE, 4'd1, 1'b1, 4'd8,  2'd3, {V_WO, 12'h040});
    expect_record(F_TRANSLATION, 1'b0, U_XLATE, 4'd1, 1'b1, 4'd10, 2'd2, {V_BAD, 12'h100});
    expect_record(F_TRANSLATION, 1'b1, U_XLATE, 4'd1, 1'b1, 4'd10, 2'd2, {V_BAD, 12'h100});
    expect_record(F_OWINDOW,     1'b0, U_XLATE, 4'd1, 1'b1, 4'd11, 2'd3, {V_HIGH, 12'h000});
    expect_record(F_PERMISSION,  1'b1, U_XLATE, 4'd1, 1'b1, 4'd15, 2'd2, {V_BLKRO + 36'h005, 12'h000});
    if (fr_count - records0 != 13)
      fail("wrong number of fault records");

    // A fault queue that refuses records holds no request for long
    queue_refused = 1'b1;
    f_ready_pct = 0;
    repeat (5) @(posedge clk);
    records0 = fr_count;
    m = lost_count;
    d = fault_events;
    for (n = 0; n < 40; n = n + 1) begin
      rd(n % 16, va1(0, 12'h000), 8'd1, U_NONE, SLVERR, 48'd0, t);
      wr(n % 16, va1(0, 12'h000), 8'd1, U_NONE, SLVERR, 48'd0, 16'h4450, t);
    end
    wait_idle(5000);

    // retirement of the last answers
    repeat (16) @(posedge clk);
    if (fr_count != records0)
      fail("a record was taken while f_ready was low");

    // The 80 requests raise 80 records while the output is refused. The
    // first stays at the output and the other 79 are given up.
    $display("       %0d records given up while the queue refused", lost_count - m);
    if (lost_count - m != 79)
      fail("records given up while refused is not 79");

    // the kept record is handed over before the next fault
    f_ready_pct = 90;
    n = 0;
    while (fr_count == records0 && n < 100) begin
      @(posedge clk);
      n = n + 1;
    end
    queue_refused = 1'b0;
    if (fr_count == records0)
      fail("records did not resume after f_ready returned");
    else if ((fr_rec[records0 % 256] & ~{48'd0, 2'd0, 4'hF, 1'b0, 4'hF, 8'd0, 1'b1, 4'd0}) !==
             {va1(0, 12'h000), 2'd0, 4'd0, 1'b0, 4'd0, U_NONE, 1'b0, F_STREAM})
      fail("the record kept at the output is not one of the refused ones");
    rd(4'd1, va1(0, 12'h000), 8'd1, U_OFF, SLVERR, 48'd0, t);
    wait_idle(5000);
    if (fr_count - records0 != 2 || records_of(F_CONTEXT, va1(0, 12'h000), 1'b1) != 2)
      fail("records did not resume after f_ready returned");

    // a record given up is not presented, so only the kept one and the
    // context fault count as presented
    if (fault_events - d != 2)
      fail("given-up records counted as presented");
    if (lost_count - m != 79)
      fail("record given up after f_ready returned");

    // ------------------------------------------------------------------------
    section("hand-over in the cycle of a give-up");
    queue_refused = 1'b1;
    f_ready_pct = 0;
    repeat (5) @(posedge clk);
    records0 = fr_count;
    m = lost_count;
    d = tr_fault_meets;
    rd(4'd2, va1(0, 12'h000), 8'd1, U_NONE, SLVERR, 48'd0, t);
    repeat (20) @(posedge clk);
    f_ready_on_giveup = 1'b1;
    rd(4'd3, va1(0, 12'h000), 8'd1, U_NONE, SLVERR, 48'd0, t);
    wait_idle(5000);
    repeat (20) @(posedge clk);
    f_ready_on_giveup = 1'b0;
    f_ready_pct = 90;
    queue_refused = 1'b0;
    if (fr_count - records0 != 1 || lost_count - m != 1)
      fail("the kept record and the given-up one did not leave one each");
    else if (fr_rec[records0 % 256][21:18] != 4'd2)
      fail("the record taken in the give-up cycle is not the kept one");
    if (tr_fault_meets - d != 1)
      fail("the hand-over and the give-up did not fall in one cycle");

    // ------------------------------------------------------------------------
    section("per-ID order");
    invalidate(2'd0, 4'd0, 36'd0, 3);
    // A read that waits for a walk holds back later reads of its ID only
    pt_hold[pt_find(4'd1, V_BASE + 36'd40)] = 1'b1;
    pt_hold[pt_find(4'd1, V_BAD)] = 1'b1;
    invalidate(2'd2, 4'd1, V_BAD, 2);
    rd(4'd5, va1(40, 12'h000), 8'd15, U_XLATE, OKAY, pa1(40, 12'h000), t1);
    rd(4'd5, va1(0, 12'h000), 8'd15, U_XLATE, OKAY, pa1(0, 12'h000), t2);
    rd(4'd6, va1(1, 12'h000), 8'd15, U_XLATE, OKAY, pa1(1, 12'h000), t3);
    rd(4'd7, {V_BAD, 12'h000}, 8'd0, U_XLATE, SLVERR, 48'd0, t4);
    rd(4'd7, va1(2, 12'h000), 8'd31, U_XLATE, OKAY, pa1(2, 12'h000), t);
    n = 0;
    while (done_at[t3] < 0 && n < 5000) begin
      @(posedge clk);
      n = n + 1;
    end
    repeat (50) @(posedge clk);
    if (done_at[t3] < 0 || done_at[t1] >= 0 || done_at[t2] >= 0 || done_at[t] >= 0)
      fail("reads of one ID passed, or other IDs were held");
    hold_release = 1'b1;
    wait_idle(20000);
    hold_release = 1'b0;
    pt_hold[pt_find(4'd1, V_BASE + 36'd40)] = 1'b0;
    pt_hold[pt_find(4'd1, V_BAD)] = 1'b0;
    if (!(done_at[t1] < done_at[t2] && done_at[t4] < done_at[t]))
      fail("read order within an ID");

    // Slots and buffer space are reused by later bursts while an older
    // burst waits for its walk
    pt_hold[pt_find(4'd1, V_BASE + 36'd38)] = 1'b1;
    rd(4'd1, va1(38, 12'h000), 8'd0, U_XLATE, OKAY, pa1(38, 12'h000), t1);
    t2 = tags;
    for (n = 0; n < 24; n = n + 1)
      rd(4'd2 + n % 8, va1(n % 3, {n[5:0], 6'd0}), 8'd0, U_XLATE, OKAY, pa1(n % 3, {n[5:0], 6'd0}), t);
    repeat (3000) @(posedge clk);
    m = 0;
    for (n = t2; n <= t; n = n + 1)
      if (done_at[n] >= 0)
        m = m + 1;
    $display("       %0d of 24 bursts done behind a held burst", m);
    if (done_at[t1] >= 0 || m < 8)
      fail("slots were not reused behind a held burst");
    hold_release = 1'b1;
    wait_idle(20000);
    hold_release = 1'b0;
    pt_hold[pt_find(4'd1, V_BASE + 36'd38)] = 1'b0;

    // Writes of one ID: the first waits for a walk that faults
    pt_hold[pt_find(4'd1, V_BAD)] = 1'b1;
    invalidate(2'd2, 4'd1, V_BAD, 2);
    wr(4'd9, {V_BAD, 12'h000}, 8'd3, U_XLATE, SLVERR, 48'd0, 16'h5550, t1);
    wr(4'd9, va1(3, 12'h000), 8'd40, U_XLATE, OKAY, pa1(3, 12'h000), 16'h5551, t2);
    wr(4'd10, va1(4, 12'h000), 8'd40, U_XLATE, OKAY, pa1(4, 12'h000), 16'h5552, t3);
    n = 0;
    while (done_at[t3] < 0 && n < 5000) begin
      @(posedge clk);
      n = n + 1;
    end
    repeat (50) @(posedge clk);
    if (done_at[t3] < 0 || done_at[t2] >= 0)
      fail("write response order");
    hold_release = 1'b1;
    wait_idle(20000);
    hold_release = 1'b0;
    pt_hold[pt_find(4'd1, V_BAD)] = 1'b0;
    check_dram(pa1(3, 12'h000), 512);
    check_dram(pa1(4, 12'h000), 512);

    // Same-page writes: the later one may not pass, even when it comes from
    // another stream whose translation is already at hand
    rd(4'd12, va1(41, 12'h000), 8'd0, U_CTX4, OKAY, pa1(41, 12'h000), t);
    wait_idle(20000);
    pt_hold[pt_find(4'd1, V_BASE + 36'd41)] = 1'b1;
    wr(4'd11, va1(41, 12'h000), 8'd63, U_XLATE, OKAY, pa1(41, 12'h000), 16'h6660, t1);
    wr(4'd12, va1(41, 12'h100), 8'd3, U_CTX4, OKAY, pa1(41, 12'h100), 16'h6661, t2);
    wr(4'd11, va1(41, 12'h000), 8'd63, U_XLATE, OKAY, pa1(41, 12'h000), 16'h6662, t1);
    wr(4'd12, va1(41, 12'h180), 8'd3, U_CTX4, OKAY, pa1(41, 12'h180), 16'h6663, t2);
    repeat (200) @(posedge clk);
    hold_release = 1'b1;
    wait_idle(20000);
    hold_release = 1'b0;
    pt_hold[pt_find(4'd1, V_BASE + 36'd41)] = 1'b0;
    check_dram(pa1(41, 12'h000), 512);

    // Random same-ID traffic with misses and both lanes out of order
    invalidate(2'd1, 4'd1, 36'd0, 4);
    for (n = 0; n < 80; n = n + 1) begin
      k = 42 + ($urandom % 8);
      d = $urandom % 60;
      if (($urandom % 2) == 0)
        rd($urandom % 3, va1(k, {d[5:0], 6'd0}), $urandom % 24, U_XLATE, OKAY, pa1(k, {d[5:0], 6'd0}), t);
      else
        wr($urandom % 3, va1(k + 8, {d[5:0], 6'd0}), $urandom % 24, U_XLATE, OKAY,
           pa1(k + 8, {d[5:0], 6'd0}), n[15:0] + 16'h7000, t);
      if (($urandom % 4) == 0)
        @(posedge clk);
    end
    wait_idle(60000);
    for (k = 42; k < 58; k = k + 1)
      check_dram(pa1(k, 12'h000), 512);

    // ------------------------------------------------------------------------
    section("RETRY and lookups held off by inv_busy");
    looks0 = looks_total;
    pt_retry[pt_find(4'd1, V_RTRY)] = 2;
    rd(4'd3, {V_RTRY, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h183, 12'h000}, t);
    repeat (30) @(posedge clk);
    inv_busy <= 1'b1;
    repeat (60) @(posedge clk);
    inv_busy <= 1'b0;
    wait_idle(20000);
    if (looks_total - looks0 != 3)
      fail("RETRY did not repeat the lookup");

    // ------------------------------------------------------------------------
    section("invalidation drops held translations");
    // Bring pages 20 and 21 into the micro-TLB
    rd(4'd1, va1(20, 12'h000), 8'd0, U_XLATE, OKAY, pa1(20, 12'h000), t);
    rd(4'd1, va1(21, 12'h000), 8'd0, U_XLATE, OKAY, pa1(21, 12'h000), t);
    wait_idle(20000);
    // Let one chunk out, then hold the crossbar
    xb_allow = 1;
    wr(4'd2, va1(20, 12'h000), 8'd31, U_XLATE, OKAY, pa1(20, 12'h000), 16'h8880, t1);
    n = 0;
    while (xb_allow != 0 && n < 2000) begin
      @(posedge clk);
      n = n + 1;
    end
    xb_stall = 1;
    rd(4'd3, va1(21, 12'h000), 8'd15, U_XLATE, OKAY, {36'h171, 12'h000}, t2);
    repeat (40) @(posedge clk);
    // Remap both pages; the three write chunks not yet issued and the read
    // must use the new frames
    pt_ppn[pt_find(4'd1, V_BASE + 36'd20)] = 36'h170;
    pt_ppn[pt_find(4'd1, V_BASE + 36'd21)] = 36'h171;
    for (i = 8; i < 32; i = i + 1)
      refm[{36'h170, 9'd0} + i] = refm[{36'h114, 9'd0} + i];
    for (i = 8; i < 32; i = i + 1)
      refm[{36'h114, 9'd0} + i] = dram[{36'h114, 9'd0} + i];
    invalidate(2'd2, 4'd1, V_BASE + 36'd20, 3);
    invalidate(2'd2, 4'd1, V_BASE + 36'd21, 3);
    xb_stall = 0;
    xb_allow = -1;
    wait_idle(20000);
    check_dram(pa1(20, 12'h000), 512);
    check_dram({36'h170, 12'h000}, 512);

    // A write still waiting for W data at the invalidation uses the new table
    w_stop = 2;
    wr(4'd4, va1(22, 12'h000), 8'd7, U_XLATE, OKAY, {36'h172, 12'h000}, 16'h8881, t);
    repeat (30) @(posedge clk);
    pt_ppn[pt_find(4'd1, V_BASE + 36'd22)] = 36'h172;
    invalidate(2'd0, 4'd0, 36'd0, 3);
    w_stop = -1;
    wait_idle(20000);
    check_dram({36'h172, 12'h000}, 8);
    check_dram(pa1(22, 12'h000), 8);

    // A result that arrives in the cycle of an invalidation fills nothing
    pt_hold[pt_find(4'd1, V_BASE + 36'd23)] = 1'b1;
    rd(4'd5, va1(23, 12'h000), 8'd7, U_XLATE, OKAY, {36'h173, 12'h000}, t);
    repeat (40) @(posedge clk);
    @(negedge clk);
    hold_release = 1'b1;
    @(posedge clk);
    @(negedge clk);
    if (!xr_valid)
      fail("held lookup was not answered");
    hold_release = 1'b0;
    pt_hold[pt_find(4'd1, V_BASE + 36'd23)] = 1'b0;
    pt_ppn[pt_find(4'd1, V_BASE + 36'd23)] = 36'h173;
    l2_mark_stale;
    inv_start = 1'b1;
    inv_busy  = 1'b1;
    inv_kind  = 2'd0;
    @(negedge clk);
    inv_start = 1'b0;
    repeat (3) @(negedge clk);
    inv_busy  = 1'b0;
    wait_idle(20000);

    // ------------------------------------------------------------------------
    section("same-cycle fill and compare (DR-4)");
    invalidate(2'd0, 4'd0, 36'd0, 3);
    // Fill all 32 entries
    for (n = 0; n < 32; n = n + 1)
      rd(4'd1, va1(n, 12'h000), 8'd0, U_XLATE, OKAY, pa_of(4'd1, va1(n, 12'h000)), t);
    wait_idle(20000);
    for (d = 0; d < 10; d = d + 1) begin
      // A miss that will fill the next victim, held at the L2
      pt_hold[pt_find(4'd1, V_BASE + 36'd32 + d)] = 1'b1;
      rd(4'd2, va1(32 + d, 12'h000), 8'd0, U_XLATE, OKAY, pa1(32 + d, 12'h000), t1);
      repeat (40) @(posedge clk);
      victim = {dut.u_utlb.ent_data[dut.u_utlb.victim][38:19], 16'd0};
      victim = victim | (dut.u_utlb.ent_vpn[dut.u_utlb.victim*16 +: 16] ^ utlb_tag(victim));
      gaps = 0;
      n = ar_accepts;
      rd(4'd3, {victim, 12'h008}, 8'd0, U_XLATE, OKAY, pa_of(4'd1, {victim, 12'h008}), t2);
      while (ar_accepts == n)
        @(negedge clk);
      repeat (d) @(negedge clk);
      hold_release = 1'b1;
      wait_idle(20000);
      hold_release = 1'b0;
      gaps = 1;
      pt_hold[pt_find(4'd1, V_BASE + 36'd32 + d)] = 1'b0;
    end
    if (collisions == 0)
      fail("no fill met a compare in the same cycle");
    else
      $display("       %0d same-cycle collisions seen", collisions);

    // ------------------------------------------------------------------------
    section("pages 256 MB apart");
    // Pages 256 MB apart each get their own frame, one after the other and
    // both in flight at once
    for (n = 0; n < 4; n = n + 1) begin
      rd(4'd1, va1(n % 2, 12'h040), 8'd7, U_XLATE, OKAY, pa1(n % 2, 12'h040), t);
      wait_idle(20000);
      rd(4'd2, va_alias(n % 2, 12'h040), 8'd7, U_XLATE, OKAY, pa_alias(n % 2, 12'h040), t);
      wait_idle(20000);
    end
    for (n = 0; n < 24; n = n + 1) begin
      if (($urandom % 2) == 0)
        rd(n % 4, va1(n % 2, {n[5:0], 6'd0}), 8'd7, U_XLATE, OKAY, pa1(n % 2, {n[5:0], 6'd0}), t);
      else
        rd(n % 4, va_alias(n % 2, {n[5:0], 6'd0}), 8'd7, U_XLATE, OKAY, pa_alias(n % 2, {n[5:0], 6'd0}), t);
    end
    wait_idle(20000);
    wr(4'd5, va_alias(0, 12'h100), 8'd15, U_XLATE, OKAY, pa_alias(0, 12'h100), 16'hC0C0, t);
    wr(4'd6, va1(0, 12'h100), 8'd15, U_XLATE, OKAY, pa1(0, 12'h100), 16'hC0C1, t);
    wait_idle(20000);
    check_dram(pa_alias(0, 12'h000), 512);
    check_dram(pa1(0, 12'h000), 512);

    // ------------------------------------------------------------------------
    section("pages 256 MB apart held together");
    // Once both pages are in the micro-TLB, a copy between them sends no
    // further L2 lookup
    invalidate(2'd0, 4'd0, 36'd0, 3);
    rd(4'd1, {V_256MB, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h1A0, 12'h000}, t);
    wait_idle(20000);
    rd(4'd2, {V_512MB, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h1A1, 12'h000}, t);
    wait_idle(20000);
    looks0 = looks_total;
    for (n = 0; n < 16; n = n + 1) begin
      rd(n % 4, {V_256MB, n[5:0], 6'd0}, 8'd7, U_XLATE, OKAY, {36'h1A0, n[5:0], 6'd0}, t);
      wr(4 + n % 4, {V_512MB, n[5:0], 6'd0}, 8'd7, U_XLATE, OKAY, {36'h1A1, n[5:0], 6'd0},
         16'hD000 + n, t);
    end
    wait_idle(20000);
    check_dram({36'h1A1, 12'h000}, 512);
    if (looks_total != looks0) begin
      $display("       %0d lookups for pages already held", looks_total - looks0);
      fail("pages 256 MB apart displaced each other in the micro-TLB");
    end

    // Pages that share a tag still meet in the comparators and each gets its
    // own frame
    n = strays;
    for (m = 0; m < 4; m = m + 1) begin
      rd(4'd1, {V_BASE, 12'h000}, 8'd7, U_XLATE, OKAY, pa1(0, 12'h000), t);
      wait_idle(20000);
      rd(4'd2, {V_TWIN, 12'h000}, 8'd7, U_XLATE, OKAY, {36'h1A2, 12'h000}, t);
      wait_idle(20000);
    end
    if (strays == n)
      fail("pages that share a tag never met in the comparators");

    // ------------------------------------------------------------------------
    section("channel errors");
    records0 = fr_count;
    xb_err_line = {15'h132, 6'd1};
    rd(4'd6, va1(50, 12'h000), 8'd23, U_XLATE, EITHER, pa1(50, 12'h000), t);
    wait_idle(20000);
    xb_err_line = {15'h133, 6'd0};
    wr(4'd6, va1(51, 12'h000), 8'd15, U_XLATE, SLVERR, pa1(51, 12'h000), 16'h9990, t);
    wait_idle(20000);
    xb_err_line = -1;
    expect_record(F_CHANNEL, 1'b0, U_XLATE, 4'd1, 1'b1, 4'd6, 2'd0, va1(50, 12'h000));
    expect_record(F_CHANNEL, 1'b1, U_XLATE, 4'd1, 1'b1, 4'd6, 2'd0, va1(51, 12'h000));
    for (i = 0; i < 16; i = i + 1)
      refm[{36'h133, 9'd0} + i] = dram[{36'h133, 9'd0} + i];

    // ------------------------------------------------------------------------
    section("decouple and drain");
    for (m = 0; m < 2; m = m + 1) begin
      records0 = fr_count;
      invalidate(2'd0, 4'd0, 36'd0, 3);
      pt_hold[pt_find(4'd1, V_BASE + 36'd60)] = 1'b1;
      pt_hold[pt_find(4'd1, V_BASE + 36'd61)] = 1'b1;
      xb_delay = 60;
      rd(4'd1, va1(60, 12'h000), 8'd7, U_XLATE, OKAY, pa1(60, 12'h000), t);
      rd(4'd2, va1(61, 12'h000), 8'd7, U_XLATE, OKAY, pa1(61, 12'h000), t);
      wr(4'd3, va1(60, 12'h100), 8'd7, U_XLATE, EITHER, pa1(60, 12'h100), 16'hAAA0, t);
      rd(4'd4, va1(1, 12'h000), 8'd63, U_XLATE, OKAY, pa1(1, 12'h000), t);
      wr(4'd5, va1(2, 12'h000), 8'd63, U_XLATE, EITHER, pa1(2, 12'h000), 16'hAAA1, t);
      w_stop = 8 + 20;
      wr(4'd6, va1(3, 12'h000), 8'd63, U_XLATE, EITHER, pa1(3, 12'h000), 16'hAAA2, t);
      repeat (150) @(posedge clk);
      link_down <= m[0];
      decouple  <= 1'b1;
      abandon   = 1'b1;
      @(posedge clk);
      xb_flush = 1'b1;
      // Everything the tenant had outstanding is abandoned
      arq_head = arq_tail; awq_head = awq_tail; wq_head = wq_tail;
      for (i = 0; i < 16; i = i + 1) begin
        rx_head[i] = rx_tail[i]; rx_beat[i] = 0; bx_head[i] = bx_tail[i];
      end
      w_stop = -1;
      t = 0;
      while (!drained && t < 5000) begin
        @(posedge clk);
        t = t + 1;
      end
      if (!drained)
        fail("port did not drain");
      if (records_of(m[0] ? F_LINK : F_DECOUPLE, va1(60, 12'h000), 1'b1) != 1 ||
          records_of(m[0] ? F_LINK : F_DECOUPLE, va1(60, 12'h100), 1'b1) != 1 ||
          records_of(m[0] ? F_LINK : F_DECOUPLE, va1(61, 12'h000), 1'b1) != 1)
        fail("parked requests did not end with a decouple record");
      repeat (10) @(posedge clk);
      clear <= 1'b1;
      @(posedge clk);
      clear <= 1'b0;
      xb_flush = 1'b0;
      hold_release = 1'b1;
      repeat (100) @(posedge clk);
      hold_release = 1'b0;
      pt_hold[pt_find(4'd1, V_BASE + 36'd60)] = 1'b0;
      pt_hold[pt_find(4'd1, V_BASE + 36'd61)] = 1'b0;
      abandon   = 1'b0;
      decouple  <= 1'b0;
      link_down <= 1'b0;
      xb_delay  = 12;
      repeat (10) @(posedge clk);
      // The port works again after the clear
      wr(4'd7, va1(62, 12'h000), 8'd15, U_XLATE, OKAY, pa1(62, 12'h000), 16'hBBB0, t);
      wait_idle(20000);
      rd(4'd7, va1(62, 12'h000), 8'd15, U_XLATE, OKAY, pa1(62, 12'h000), t);
      wait_idle(20000);
      check_dram(pa1(62, 12'h000), 16);
    end

    // A read whose last beat waits at the output when the port is decoupled
    // has not been answered, so it also ends with a record
    rd(4'd8, va1(5, 12'h040), 8'd0, U_XLATE, OKAY, pa1(5, 12'h040), t);
    wait_idle(20000);
    r_ready_pct = 0;
    repeat (2) @(posedge clk);
    rd(4'd8, va1(5, 12'h080), 8'd0, U_XLATE, OKAY, pa1(5, 12'h080), t);
    n = 0;
    while (!(s_rvalid && s_rid == 4'd8) && n < 2000) begin
      @(posedge clk);
      n = n + 1;
    end
    if (!s_rvalid)
      fail("read beat did not reach the output");
    repeat (5) @(posedge clk);
    decouple <= 1'b1;
    abandon  = 1'b1;
    @(posedge clk);
    xb_flush = 1'b1;
    arq_head = arq_tail; awq_head = awq_tail; wq_head = wq_tail;
    for (i = 0; i < 16; i = i + 1) begin
      rx_head[i] = rx_tail[i]; rx_beat[i] = 0; bx_head[i] = bx_tail[i];
    end
    t = 0;
    while (!drained && t < 5000) begin
      @(posedge clk);
      t = t + 1;
    end
    if (!drained)
      fail("port did not drain");
    if (records_of(F_DECOUPLE, va1(5, 12'h080), 1'b1) != 1)
      fail("a read with its last beat at the output left no decouple record");
    repeat (10) @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    xb_flush = 1'b0;
    abandon  = 1'b0;
    decouple <= 1'b0;
    r_ready_pct = 75;
    repeat (10) @(posedge clk);
    $display("       %0d fault records in all", fr_count);

    // ------------------------------------------------------------------------
    section("decouple without a port clear");
    // Reads are ended with chunks still in flight. Without a clear the
    // reorder buffer must come out of the drain with every chunk flag even,
    // so that later bursts in the same chunk slots wait for their own data.
    for (n = 0; n < 8; n = n + 1)
      rd(4'd1, va1(n, 12'h000), 8'd0, U_XLATE, OKAY, pa_of(4'd1, va1(n, 12'h000)), t);
    wait_idle(20000);
    xb_delay = 80;
    r_ready_pct = 20;
    for (n = 0; n < 6; n = n + 1)
      rd(n % 3, va1(n, 12'h200), 8'd63, U_XLATE, OKAY, pa_of(4'd1, va1(n, 12'h200)), t);
    repeat (60) @(posedge clk);
    decouple <= 1'b1;
    abandon  = 1'b1;
    @(posedge clk);
    xb_flush = 1'b1;
    arq_head = arq_tail; awq_head = awq_tail; wq_head = wq_tail;
    for (i = 0; i < 16; i = i + 1) begin
      rx_head[i] = rx_tail[i]; rx_beat[i] = 0; bx_head[i] = bx_tail[i];
    end
    t = 0;
    while (!drained && t < 5000) begin
      @(posedge clk);
      t = t + 1;
    end
    if (!drained)
      fail("port did not drain");
    $display("       drained %0d cycles after the decouple", t + 1);
    xb_flush = 1'b0;
    repeat (200) @(posedge clk);
    if (outstanding_chunks(0) != 0)
      fail("chunks outstanding after the drain");
    abandon  = 1'b0;
    decouple <= 1'b0;
    r_ready_pct = 75;
    xb_delay = 12;
    repeat (10) @(posedge clk);
    for (n = 0; n < 24; n = n + 1)
      rd(n % 4, va1(n % 8, {n[2:0], 9'd0}), 8'd63, U_XLATE, OKAY, pa_of(4'd1, va1(n % 8, {n[2:0], 9'd0})), t);
    wait_idle(40000);

    // ------------------------------------------------------------------------
    section("read and write rate on hits");
    for (n = 0; n < 16; n = n + 1)
      rd(4'd1, va1(n, 12'h000), 8'd0, U_XLATE, OKAY, pa_of(4'd1, va1(n, 12'h000)), t);
    wait_idle(20000);
    gaps = 0;
    r_ready_pct = 100;
    b_ready_pct = 100;
    xb_delay = 0;
    t1 = cyc;
    for (n = 0; n < 64; n = n + 1)
      rd(n % 16, va1(n % 16, {n[5:0], 6'd0}), 8'd7, U_XLATE, OKAY, pa_of(4'd1, va1(n % 16, {n[5:0], 6'd0})), t);
    wait_idle(20000);
    t2 = cyc;
    for (n = 0; n < 64; n = n + 1)
      wr(n % 16, va1(n % 16, {n[5:0], 6'd0}), 8'd7, U_XLATE, OKAY, pa_of(4'd1, va1(n % 16, {n[5:0], 6'd0})),
         n[15:0], t);
    wait_idle(20000);
    t3 = cyc;
    $display("       512 read beats in %0d cycles, 512 write beats in %0d cycles", t2 - t1 - 4, t3 - t2 - 4);
    if (t2 - t1 > 1200 || t3 - t2 > 1200)
      fail("hit traffic slower than one beat in two cycles");
    for (n = 0; n < 16; n = n + 1)
      check_dram(pa_of(4'd1, va1(n, 12'h000)), 512);
    gaps = 1;
    r_ready_pct = 75;
    b_ready_pct = 75;
    xb_delay = 12;

    // ------------------------------------------------------------------------
    section("table write in the handshake cycle");
    wait_idle(20000);
    collide_word  = {1'b1, 4'd1};
    collide_armed = 1'b1;
    rd(4'd3, va1(0, 12'h000), 8'd0, U_NONE, OKAY, pa1(0, 12'h000), t);
    wait_idle(20000);
    if (collide_count != 1)
      fail("no table write met the handshake");
    @(posedge clk);
    table_we    <= 1'b1;
    table_waddr <= U_NONE;
    table_wdata <= 5'd0;
    @(posedge clk);
    table_we    <= 1'b0;

    // ------------------------------------------------------------------------
    repeat (20) @(posedge clk);
    $display("       %0d records given up in all, longest wait of a record outside the refusal %0d cycles",
             lost_count, longest_wait);

    // ------------------------------------------------------------------------
    section("trace records");
    $display("       %0d events, %0d records, %0d counted in tr_lost in %0d cycles", te_seen, tr_records,
             tr_dropped, tr_contended);
    $display("       accept %0d, hit %0d, miss %0d, fault %0d, issue %0d, done %0d", tr_kind[1], tr_kind[2],
             tr_kind[3], tr_kind[6], tr_kind[7], tr_kind[8]);
    $display("       %0d cycles with a hand-over and a give-up together", tr_fault_meets);
    if (tr_records + tr_dropped != te_seen)
      fail("trace records and tr_lost do not add up to the events");
    if (tr_kind[1] == 0 || tr_kind[2] == 0 || tr_kind[3] == 0 || tr_kind[6] == 0 ||
        tr_kind[7] == 0 || tr_kind[8] == 0)
      fail("an event kind never produced a trace record");
    if (tr_contended == 0)
      fail("no cycle had more events than one record");
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $display("ERROR watchdog expired");
    $display("TEST FAILED");
    $finish;
  end

endmodule

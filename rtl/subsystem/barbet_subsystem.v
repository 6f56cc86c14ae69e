// ----------------------------------------------------------------------------
// barbet_subsystem.v  IOMMU subsystem, shared by FPGA and ASIC
// ----------------------------------------------------------------------------

module barbet_subsystem #(
    parameter WALKS = 6
) (
    input              clk,
    input              rst_n,

    // tenant AXI4 ports
    input  [8*4-1:0]   t_awid,
    input  [8*48-1:0]  t_awaddr,
    input  [8*8-1:0]   t_awlen,
    input  [8*3-1:0]   t_awsize,
    input  [8*2-1:0]   t_awburst,
    input  [8*8-1:0]   t_awuser,
    input  [7:0]       t_awvalid,
    output [7:0]       t_awready,
    input  [8*64-1:0]  t_wdata,
    input  [8*8-1:0]   t_wstrb,
    input  [7:0]       t_wlast,
    input  [7:0]       t_wvalid,
    output [7:0]       t_wready,
    output [8*4-1:0]   t_bid,
    output [8*2-1:0]   t_bresp,
    output [7:0]       t_bvalid,
    input  [7:0]       t_bready,
    input  [8*4-1:0]   t_arid,
    input  [8*48-1:0]  t_araddr,
    input  [8*8-1:0]   t_arlen,
    input  [8*3-1:0]   t_arsize,
    input  [8*2-1:0]   t_arburst,
    input  [8*8-1:0]   t_aruser,
    input  [7:0]       t_arvalid,
    output [7:0]       t_arready,
    output [8*4-1:0]   t_rid,
    output [8*64-1:0]  t_rdata,
    output [8*2-1:0]   t_rresp,
    output [7:0]       t_rlast,
    output [7:0]       t_rvalid,
    input  [7:0]       t_rready,

    input  [7:0]       link_up,
    output [7:0]       port_drained,

    // DRAM ports
    output [1:0]       dm_valid,
    input  [1:0]       dm_ready,
    output [1:0]       dm_write,
    output [2*20-1:0]  dm_line,
    output [1:0]       dm_wvalid,
    input  [1:0]       dm_wready,
    output [2*64-1:0]  dm_wdata,
    output [2*8-1:0]   dm_wstrb,
    output [1:0]       dm_wlast,
    input  [1:0]       dm_rvalid,
    input  [2*64-1:0]  dm_rdata,
    input  [1:0]       dm_rlast,
    input  [1:0]       dm_done,
    input  [1:0]       dm_up,
    output [1:0]       chan_reset,

    // host memory port
    input              hm_valid,
    output             hm_ready,
    input              hm_write,
    input  [20:0]      hm_line,
    input  [3:0]       hm_tag,
    input              hm_wvalid,
    output             hm_wready,
    input  [63:0]      hm_wdata,
    input  [7:0]       hm_wstrb,
    input              hm_wlast,
    output             hm_rvalid,
    output [63:0]      hm_rdata,
    output             hm_rlast,
    output [3:0]       hm_rtag,
    output             hm_rerror,
    output             hm_dvalid,
    output [3:0]       hm_dtag,
    output             hm_derror,

    // register bus, configuration domain
    output             cfg_clk,
    output             cfg_en,
    input              rb_req,
    input              rb_write,
    input  [15:2]      rb_addr,
    input  [31:0]      rb_wdata,
    output             rb_ack,
    output [31:0]      rb_rdata,
    output             irq
);

    // ------------------------------------------------------------------------
    // Clock cells
    // ------------------------------------------------------------------------

    wire trace_clk;
    wire trace_en;

    barbet_cell_clock_divider u_cfg_divider (
        .clk_in      (clk),
        .rst_n       (rst_n),
        .clk_out     (cfg_clk),
        .en_out      (cfg_en)
    );

    barbet_cell_clock_gate u_trace_gate (
        .clk_in      (clk),
        .enable      (1'b1),
        .test_enable (1'b0),
        .clk_out     (trace_clk),
        .en_out      (trace_en)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // configuration broadcast
    wire [7:0]         table_we;
    wire [7:0]         table_waddr;
    wire [4:0]         table_wdata;
    wire               table_ready;
    wire [15:0]        ctx_enable;
    wire [15:0]        ctx_bypass;
    wire [3:0]         ctx_select;
    wire [35:0]        ctx_root_ppn;
    wire [35:0]        ctx_vbase;
    wire [35:0]        ctx_vlimit;
    wire [35:0]        ctx_obase;
    wire [35:0]        ctx_olimit;

    // port control
    wire [7:0]         port_decouple;
    wire [7:0]         port_link_down;
    wire [7:0]         port_clear;
    wire [8*8-1:0]     port_weight;

    // invalidation
    wire               inv_start;
    wire [1:0]         inv_kind;
    wire [3:0]         inv_ctx;
    wire [35:0]        inv_vpn;
    wire               inv_busy;
    wire               l2_inv_done;
    wire               walk_inv_idle;
    wire               xb_fence_done;

    // L2 lookups
    wire [7:0]         lk_valid;
    wire [7:0]         lk_ready;
    wire [8*4-1:0]     lk_ctx;
    wire [8*36-1:0]    lk_vpn;

    // translation results
    wire               xr_valid;
    wire [7:0]         xr_ports;
    wire [1:0]         xr_status;
    wire [3:0]         xr_ctx;
    wire [35:0]        xr_vpn;
    wire [35:0]        xr_ppn;
    wire               xr_block;
    wire               xr_from_block;
    wire               xr_read;
    wire               xr_write;
    wire [3:0]         xr_fault;
    wire [1:0]         xr_level;

    // L2 to walker
    wire               mr_valid;
    wire [2:0]         mr_port;
    wire [3:0]         mr_ctx;
    wire [35:0]        mr_vpn;

    // walker to L2
    wire               wr_valid;
    wire               wr_ready;
    wire [7:0]         wr_ports;
    wire [1:0]         wr_status;
    wire               wr_fill;
    wire [3:0]         wr_ctx;
    wire [35:0]        wr_vpn;
    wire [35:0]        wr_ppn;
    wire               wr_block;
    wire               wr_from_block;
    wire               wr_read;
    wire               wr_write;
    wire [3:0]         wr_fault;
    wire [1:0]         wr_level;

    // walker descriptor reads
    wire               wk_valid;
    wire               wk_ready;
    wire [26:3]        wk_addr;
    wire [3:0]         wk_tag;
    wire               wk_rvalid;
    wire [63:0]        wk_rdata;
    wire [3:0]         wk_rtag;
    wire               wk_rerror;

    // chunks, buffers and done lanes
    wire [7:0]         ck_valid;
    wire [7:0]         ck_ready;
    wire [7:0]         ck_write;
    wire [8*21-1:0]    ck_line;
    wire [8*6-1:0]     ck_slot;
    wire [8*4-1:0]     ck_burst;
    wire [7:0]         rob_we;
    wire [8*9-1:0]     rob_waddr;
    wire [8*64-1:0]    rob_wdata;
    wire [7:0]         wb_re;
    wire [8*9-1:0]     wb_raddr;
    wire [8*64-1:0]    wb_rdata;
    wire [8*8-1:0]     wb_rstrb;
    wire [7:0]         dn0_valid;
    wire [7:0]         dn0_write;
    wire [8*4-1:0]     dn0_burst;
    wire [8*6-1:0]     dn0_slot;
    wire [7:0]         dn0_error;
    wire [7:0]         dn1_valid;
    wire [7:0]         dn1_write;
    wire [8*4-1:0]     dn1_burst;
    wire [8*6-1:0]     dn1_slot;
    wire [7:0]         dn1_error;

    // faults, events and trace records
    wire [7:0]         f_valid;
    wire [7:0]         f_ready;
    wire [8*72-1:0]    f_rec;
    wire [7:0]         ev_accept;
    wire [7:0]         ev_chunk;
    wire [7:0]         ev_miss;
    wire [7:0]         ev_fault;
    wire [7:0]         ev_lost;
    wire               ev_walk;
    wire [2:0]         ev_walk_port;
    wire [7:0]         tr_valid;
    wire [8*72-1:0]    tr_rec;
    wire [8*3-1:0]     tr_lost;
    wire [1:0]         walker_tr_valid;
    wire [2*56-1:0]    walker_tr_rec;
    wire               config_tr_valid;
    wire [55:0]        config_tr_rec;

    // trace register window
    wire               tr_req;
    wire               tr_write;
    wire [9:2]         tr_addr;
    wire [31:0]        tr_wdata;
    wire               tr_ack;
    wire [31:0]        tr_rdata;

    // ------------------------------------------------------------------------
    // Port front ends
    // ------------------------------------------------------------------------

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            barbet_port #(
                .PORT (p)
            ) u_port (
                .clk           (clk),
                .rst_n         (rst_n),

                .s_awid        (t_awid[p*4 +: 4]),
                .s_awaddr      (t_awaddr[p*48 +: 48]),
                .s_awlen       (t_awlen[p*8 +: 8]),
                .s_awsize      (t_awsize[p*3 +: 3]),
                .s_awburst     (t_awburst[p*2 +: 2]),
                .s_awuser      (t_awuser[p*8 +: 8]),
                .s_awvalid     (t_awvalid[p]),
                .s_awready     (t_awready[p]),
                .s_wdata       (t_wdata[p*64 +: 64]),
                .s_wstrb       (t_wstrb[p*8 +: 8]),
                .s_wlast       (t_wlast[p]),
                .s_wvalid      (t_wvalid[p]),
                .s_wready      (t_wready[p]),
                .s_bid         (t_bid[p*4 +: 4]),
                .s_bresp       (t_bresp[p*2 +: 2]),
                .s_bvalid      (t_bvalid[p]),
                .s_bready      (t_bready[p]),
                .s_arid        (t_arid[p*4 +: 4]),
                .s_araddr      (t_araddr[p*48 +: 48]),
                .s_arlen       (t_arlen[p*8 +: 8]),
                .s_arsize      (t_arsize[p*3 +: 3]),
                .s_arburst     (t_arburst[p*2 +: 2]),
                .s_aruser      (t_aruser[p*8 +: 8]),
                .s_arvalid     (t_arvalid[p]),
                .s_arready     (t_arready[p]),
                .s_rid         (t_rid[p*4 +: 4]),
                .s_rdata       (t_rdata[p*64 +: 64]),
                .s_rresp       (t_rresp[p*2 +: 2]),
                .s_rlast       (t_rlast[p]),
                .s_rvalid      (t_rvalid[p]),
                .s_rready      (t_rready[p]),

                .table_we      (table_we[p]),
                .table_waddr   (table_waddr),
                .table_wdata   (table_wdata),
                .table_ready   (table_ready),
                .ctx_enable    (ctx_enable),
                .ctx_bypass    (ctx_bypass),
                .decouple      (port_decouple[p]),
                .link_down     (port_link_down[p]),
                .clear         (port_clear[p]),
                .drained       (port_drained[p]),

                .inv_start     (inv_start),
                .inv_kind      (inv_kind),
                .inv_ctx       (inv_ctx),
                .inv_vpn       (inv_vpn),
                .inv_busy      (inv_busy),

                .lk_valid      (lk_valid[p]),
                .lk_ready      (lk_ready[p]),
                .lk_ctx        (lk_ctx[p*4 +: 4]),
                .lk_vpn        (lk_vpn[p*36 +: 36]),

                .xr_valid      (xr_valid),
                .xr_ports      (xr_ports),
                .xr_status     (xr_status),
                .xr_ctx        (xr_ctx),
                .xr_vpn        (xr_vpn),
                .xr_ppn        (xr_ppn),
                .xr_block      (xr_block),
                .xr_from_block (xr_from_block),
                .xr_read       (xr_read),
                .xr_write      (xr_write),
                .xr_fault      (xr_fault),
                .xr_level      (xr_level),

                .ck_valid      (ck_valid[p]),
                .ck_ready      (ck_ready[p]),
                .ck_write      (ck_write[p]),
                .ck_line       (ck_line[p*21 +: 21]),
                .ck_slot       (ck_slot[p*6 +: 6]),
                .ck_burst      (ck_burst[p*4 +: 4]),

                .rob_we        (rob_we[p]),
                .rob_waddr     (rob_waddr[p*9 +: 9]),
                .rob_wdata     (rob_wdata[p*64 +: 64]),
                .wb_re         (wb_re[p]),
                .wb_raddr      (wb_raddr[p*9 +: 9]),
                .wb_rdata      (wb_rdata[p*64 +: 64]),
                .wb_rstrb      (wb_rstrb[p*8 +: 8]),

                .dn0_valid     (dn0_valid[p]),
                .dn0_write     (dn0_write[p]),
                .dn0_burst     (dn0_burst[p*4 +: 4]),
                .dn0_slot      (dn0_slot[p*6 +: 6]),
                .dn0_error     (dn0_error[p]),
                .dn1_valid     (dn1_valid[p]),
                .dn1_write     (dn1_write[p]),
                .dn1_burst     (dn1_burst[p*4 +: 4]),
                .dn1_slot      (dn1_slot[p*6 +: 6]),
                .dn1_error     (dn1_error[p]),

                .f_valid       (f_valid[p]),
                .f_ready       (f_ready[p]),
                .f_rec         (f_rec[p*72 +: 72]),

                .ev_accept     (ev_accept[p]),
                .ev_chunk      (ev_chunk[p]),
                .ev_miss       (ev_miss[p]),
                .ev_fault      (ev_fault[p]),
                .ev_lost       (ev_lost[p]),
                .tr_valid      (tr_valid[p]),
                .tr_rec        (tr_rec[p*72 +: 72]),
                .tr_lost       (tr_lost[p*3 +: 3])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shared L2 TLB
    // ------------------------------------------------------------------------

    barbet_l2tlb u_l2tlb (
        .clk           (clk),
        .rst_n         (rst_n),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_ctx        (lk_ctx),
        .lk_vpn        (lk_vpn),
        .mr_valid      (mr_valid),
        .mr_port       (mr_port),
        .mr_ctx        (mr_ctx),
        .mr_vpn        (mr_vpn),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_ports      (wr_ports),
        .wr_status     (wr_status),
        .wr_fill       (wr_fill),
        .wr_ctx        (wr_ctx),
        .wr_vpn        (wr_vpn),
        .wr_ppn        (wr_ppn),
        .wr_block      (wr_block),
        .wr_from_block (wr_from_block),
        .wr_read       (wr_read),
        .wr_write      (wr_write),
        .wr_fault      (wr_fault),
        .wr_level      (wr_level),
        .xr_valid      (xr_valid),
        .xr_ports      (xr_ports),
        .xr_status     (xr_status),
        .xr_ctx        (xr_ctx),
        .xr_vpn        (xr_vpn),
        .xr_ppn        (xr_ppn),
        .xr_block      (xr_block),
        .xr_from_block (xr_from_block),
        .xr_read       (xr_read),
        .xr_write      (xr_write),
        .xr_fault      (xr_fault),
        .xr_level      (xr_level),
        .inv_start     (inv_start),
        .inv_kind      (inv_kind),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .l2_inv_done   (l2_inv_done)
    );

    // ------------------------------------------------------------------------
    // Walker
    // ------------------------------------------------------------------------

    barbet_walker #(
        .WALKS (WALKS)
    ) u_walker (
        .clk           (clk),
        .rst_n         (rst_n),
        .mr_valid      (mr_valid),
        .mr_port       (mr_port),
        .mr_ctx        (mr_ctx),
        .mr_vpn        (mr_vpn),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_ports      (wr_ports),
        .wr_status     (wr_status),
        .wr_fill       (wr_fill),
        .wr_ctx        (wr_ctx),
        .wr_vpn        (wr_vpn),
        .wr_ppn        (wr_ppn),
        .wr_block      (wr_block),
        .wr_from_block (wr_from_block),
        .wr_read       (wr_read),
        .wr_write      (wr_write),
        .wr_fault      (wr_fault),
        .wr_level      (wr_level),
        .ctx_select    (ctx_select),
        .ctx_root_ppn  (ctx_root_ppn),
        .ctx_vbase     (ctx_vbase),
        .ctx_vlimit    (ctx_vlimit),
        .ctx_obase     (ctx_obase),
        .ctx_olimit    (ctx_olimit),
        .wk_valid      (wk_valid),
        .wk_ready      (wk_ready),
        .wk_addr       (wk_addr),
        .wk_tag        (wk_tag),
        .wk_rvalid     (wk_rvalid),
        .wk_rdata      (wk_rdata),
        .wk_rtag       (wk_rtag),
        .wk_rerror     (wk_rerror),
        .inv_start     (inv_start),
        .inv_kind      (inv_kind),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .walk_inv_idle (walk_inv_idle),
        .ev_walk       (ev_walk),
        .ev_walk_port  (ev_walk_port),
        .tr_valid      (walker_tr_valid),
        .tr_rec        (walker_tr_rec)
    );

    // ------------------------------------------------------------------------
    // Crossbar and channel arbiters
    // ------------------------------------------------------------------------

    barbet_xbar u_xbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .ck_valid      (ck_valid),
        .ck_ready      (ck_ready),
        .ck_write      (ck_write),
        .ck_line       (ck_line),
        .ck_slot       (ck_slot),
        .ck_burst      (ck_burst),
        .rob_we        (rob_we),
        .rob_waddr     (rob_waddr),
        .rob_wdata     (rob_wdata),
        .wb_re         (wb_re),
        .wb_raddr      (wb_raddr),
        .wb_rdata      (wb_rdata),
        .wb_rstrb      (wb_rstrb),
        .dn0_valid     (dn0_valid),
        .dn0_write     (dn0_write),
        .dn0_burst     (dn0_burst),
        .dn0_slot      (dn0_slot),
        .dn0_error     (dn0_error),
        .dn1_valid     (dn1_valid),
        .dn1_write     (dn1_write),
        .dn1_burst     (dn1_burst),
        .dn1_slot      (dn1_slot),
        .dn1_error     (dn1_error),
        .port_flush    (port_decouple),
        .port_weight   (port_weight),
        .wk_valid      (wk_valid),
        .wk_ready      (wk_ready),
        .wk_addr       (wk_addr),
        .wk_tag        (wk_tag),
        .wk_rvalid     (wk_rvalid),
        .wk_rdata      (wk_rdata),
        .wk_rtag       (wk_rtag),
        .wk_rerror     (wk_rerror),
        .hm_valid      (hm_valid),
        .hm_ready      (hm_ready),
        .hm_write      (hm_write),
        .hm_line       (hm_line),
        .hm_tag        (hm_tag),
        .hm_wvalid     (hm_wvalid),
        .hm_wready     (hm_wready),
        .hm_wdata      (hm_wdata),
        .hm_wstrb      (hm_wstrb),
        .hm_wlast      (hm_wlast),
        .hm_rvalid     (hm_rvalid),
        .hm_rdata      (hm_rdata),
        .hm_rlast      (hm_rlast),
        .hm_rtag       (hm_rtag),
        .hm_rerror     (hm_rerror),
        .hm_dvalid     (hm_dvalid),
        .hm_dtag       (hm_dtag),
        .hm_derror     (hm_derror),
        .dm_valid      (dm_valid),
        .dm_ready      (dm_ready),
        .dm_write      (dm_write),
        .dm_line       (dm_line),
        .dm_wvalid     (dm_wvalid),
        .dm_wready     (dm_wready),
        .dm_wdata      (dm_wdata),
        .dm_wstrb      (dm_wstrb),
        .dm_wlast      (dm_wlast),
        .dm_rvalid     (dm_rvalid),
        .dm_rdata      (dm_rdata),
        .dm_rlast      (dm_rlast),
        .dm_done       (dm_done),
        .dm_up         (dm_up),
        .chan_hold     (chan_reset),
        .inv_start     (inv_start),
        .xb_fence_done (xb_fence_done)
    );

    // ------------------------------------------------------------------------
    // Register bus, fault queue and invalidation control
    // ------------------------------------------------------------------------

    barbet_config #(
        .WALKS (WALKS)
    ) u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_clk        (cfg_clk),
        .cfg_en         (cfg_en),
        .rb_req         (rb_req),
        .rb_write       (rb_write),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack),
        .rb_rdata       (rb_rdata),
        .table_we       (table_we),
        .table_waddr    (table_waddr),
        .table_wdata    (table_wdata),
        .table_ready    (table_ready),
        .ctx_enable     (ctx_enable),
        .ctx_bypass     (ctx_bypass),
        .ctx_select     (ctx_select),
        .ctx_root_ppn   (ctx_root_ppn),
        .ctx_vbase      (ctx_vbase),
        .ctx_vlimit     (ctx_vlimit),
        .ctx_obase      (ctx_obase),
        .ctx_olimit     (ctx_olimit),
        .port_decouple  (port_decouple),
        .port_link_down (port_link_down),
        .port_clear     (port_clear),
        .port_drained   (port_drained),
        .link_up        (link_up),
        .port_weight    (port_weight),
        .f_valid        (f_valid),
        .f_ready        (f_ready),
        .f_rec          (f_rec),
        .inv_start      (inv_start),
        .inv_kind       (inv_kind),
        .inv_ctx        (inv_ctx),
        .inv_vpn        (inv_vpn),
        .inv_busy       (inv_busy),
        .l2_inv_done    (l2_inv_done),
        .walk_inv_idle  (walk_inv_idle),
        .xb_fence_done  (xb_fence_done),
        .chan_reset     (chan_reset),
        .chan_up        (dm_up),
        .tr_req         (tr_req),
        .tr_write       (tr_write),
        .tr_addr        (tr_addr),
        .tr_wdata       (tr_wdata),
        .tr_ack         (tr_ack),
        .tr_rdata       (tr_rdata),
        .inv_tr_valid   (config_tr_valid),
        .inv_tr_rec     (config_tr_rec),
        .ev_lost        (ev_lost),
        .irq            (irq)
    );

    // ------------------------------------------------------------------------
    // Trace capture and counters
    // ------------------------------------------------------------------------

    barbet_trace u_trace (
        .clk             (trace_clk),
        .rst_n           (rst_n),
        .trace_en        (trace_en),
        .tr_valid        (tr_valid),
        .tr_rec          (tr_rec),
        .tr_lost         (tr_lost),
        .walker_tr_valid (walker_tr_valid),
        .walker_tr_rec   (walker_tr_rec),
        .config_tr_valid (config_tr_valid),
        .config_tr_rec   (config_tr_rec),
        .ev_accept       (ev_accept),
        .ev_chunk        (ev_chunk),
        .ev_miss         (ev_miss),
        .ev_fault        (ev_fault),
        .ev_lost         (ev_lost),
        .ev_walk         (ev_walk),
        .ev_walk_port    (ev_walk_port),
        .cfg_clk         (cfg_clk),
        .cfg_en          (cfg_en),
        .tr_req          (tr_req),
        .tr_write        (tr_write),
        .tr_addr         (tr_addr),
        .tr_wdata        (tr_wdata),
        .tr_ack          (tr_ack),
        .tr_rdata        (tr_rdata)
    );

endmodule

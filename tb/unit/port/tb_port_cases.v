// ----------------------------------------------------------------------------
// tb_port_cases.v  Port front end model counterexample cases
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_port_cases;

  localparam PORT = 2;

  localparam [1:0] XR_OK = 2'd0, XR_RETRY = 2'd2;
  localparam [1:0] INV_ALL = 2'd0, INV_PAGE = 2'd2;

  // Context 1 on stream 0x10 of this port. Case page p is VPN V_BASE + p,
  // and frame numbers are given by name.
  localparam [7:0]  USER   = 8'h10;
  localparam [3:0]  CTX    = 4'd1;
  localparam [35:0] V_BASE = 36'h40000;
  localparam [35:0] F_OLD  = 36'h120;
  localparam [35:0] F_NEW  = 36'h140;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg     rst_n = 1'b0;
  integer cyc = 0;
  integer errors = 0;
  integer i;

  always @(posedge clk)
    cyc <= cyc + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  reg  [3:0]   s_arid;
  reg  [47:0]  s_araddr;
  reg  [7:0]   s_arlen;
  reg          s_arvalid;
  wire         s_arready;
  wire [3:0]   s_rid;
  wire [63:0]  s_rdata;
  wire [1:0]   s_rresp;
  wire         s_rlast;
  wire         s_rvalid;
  wire         s_awready, s_wready, s_bvalid;
  wire [3:0]   s_bid;
  wire [1:0]   s_bresp;

  reg  [31:0]  smr_valid;
  reg  [351:0] smr_stream;
  reg  [351:0] smr_mask;
  reg  [127:0] smr_ctx;
  wire         drained;

  reg          inv_start;
  reg  [1:0]   inv_kind;
  reg  [35:0]  inv_vpn;
  reg          inv_busy;

  wire         lk_valid;
  reg          lk_ready;
  wire [3:0]   lk_ctx;
  wire [35:0]  lk_vpn;

  reg          xr_valid;
  reg  [1:0]   xr_status;
  reg  [35:0]  xr_vpn;
  reg  [35:0]  xr_ppn;

  wire         ck_valid;
  reg          ck_ready;
  wire         ck_write;
  wire [20:0]  ck_line;
  wire [5:0]   ck_slot;
  wire [3:0]   ck_burst;

  reg          rob_we;
  reg  [8:0]   rob_waddr;
  reg  [63:0]  rob_wdata;
  wire [63:0]  wb_rdata;
  wire [7:0]   wb_rstrb;

  reg          dn0_valid;
  reg  [3:0]   dn0_burst;
  reg  [5:0]   dn0_slot;

  wire         f_valid;
  wire [71:0]  f_rec;
  wire         ev_accept, ev_chunk, ev_miss, ev_fault, ev_lost;
  wire         tr_valid;
  wire [71:0]  tr_rec;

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

`include "port_stream_table.vh"

  barbet_port #(.PORT(PORT)) dut (
    .clk(clk), .rst_n(rst_n),
    .s_awid(4'd0), .s_awaddr(48'd0), .s_awlen(8'd0), .s_awsize(3'd3), .s_awburst(2'd1),
    .s_awuser(8'd0), .s_awvalid(1'b0), .s_awready(s_awready),
    .s_wdata(64'd0), .s_wstrb(8'd0), .s_wlast(1'b0), .s_wvalid(1'b0), .s_wready(s_wready),
    .s_bid(s_bid), .s_bresp(s_bresp), .s_bvalid(s_bvalid), .s_bready(1'b1),
    .s_arid(s_arid), .s_araddr(s_araddr), .s_arlen(s_arlen), .s_arsize(3'd3), .s_arburst(2'd1),
    .s_aruser(USER), .s_arvalid(s_arvalid), .s_arready(s_arready),
    .s_rid(s_rid), .s_rdata(s_rdata), .s_rresp(s_rresp), .s_rlast(s_rlast), .s_rvalid(s_rvalid),
    .s_rready(1'b1),
    .table_we(table_we), .table_waddr(table_waddr), .table_wdata(table_wdata), .table_ready(table_ready),
    .ctx_enable(16'h0002), .ctx_bypass(16'h0000),
    .decouple(1'b0), .link_down(1'b0), .clear(1'b0), .drained(drained),
    .inv_start(inv_start), .inv_kind(inv_kind), .inv_ctx(CTX), .inv_vpn(inv_vpn), .inv_busy(inv_busy),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_ctx(lk_ctx), .lk_vpn(lk_vpn),
    .xr_valid(xr_valid), .xr_ports(8'd1 << PORT), .xr_status(xr_status), .xr_ctx(CTX),
    .xr_vpn(xr_vpn), .xr_ppn(xr_ppn), .xr_block(1'b0), .xr_from_block(1'b0),
    .xr_read(1'b1), .xr_write(1'b1), .xr_fault(4'd0), .xr_level(2'd3),
    .ck_valid(ck_valid), .ck_ready(ck_ready), .ck_write(ck_write), .ck_line(ck_line),
    .ck_slot(ck_slot), .ck_burst(ck_burst),
    .rob_we(rob_we), .rob_waddr(rob_waddr), .rob_wdata(rob_wdata),
    .wb_re(1'b0), .wb_raddr(9'd0), .wb_rdata(wb_rdata), .wb_rstrb(wb_rstrb),
    .dn0_valid(dn0_valid), .dn0_write(1'b0), .dn0_burst(dn0_burst), .dn0_slot(dn0_slot), .dn0_error(1'b0),
    .dn1_valid(1'b0), .dn1_write(1'b0), .dn1_burst(4'd0), .dn1_slot(6'd0), .dn1_error(1'b0),
    .f_valid(f_valid), .f_ready(1'b1), .f_rec(f_rec),
    .ev_accept(ev_accept), .ev_chunk(ev_chunk), .ev_miss(ev_miss), .ev_fault(ev_fault), .ev_lost(ev_lost),
    .tr_valid(tr_valid), .tr_rec(tr_rec)
  );

  task fail;
    input [8*80-1:0] what;
    begin
      $display("ERROR %0t cycle %0d: %0s", $time, cyc, what);
      errors = errors + 1;
    end
  endtask

  // plant=late moves each same-cycle event one cycle later, plant=frame
  // expects the wrong frame and plant=nobusy is described at its case, to
  // show that the checks fail
  reg [8*16-1:0] plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = 0;

  // ==========================================================================
  // Case file
  // ==========================================================================
  // The bench runs each case as a fixed script. Every step and expect line
  // of the file must match the script's next line, so a case edited without
  // the bench fails instead of running something else.
  reg  [8*256-1:0] case_name;
  reg  [8*40-1:0]  test;
  reg  [8*80-1:0]  problem;

`include "tb_case_reader.vh"

  task line;
    input [8*128-1:0] want;
    reg   [8*256-1:0] got;
    begin
      case_next(got);
      if (got != want) begin
        $display("       case line \"%0s\", bench script \"%0s\"", got, want);
        fail("case file differs from the bench script");
      end else
        $display("%0t cycle %0d: %0s", $time, cyc, want);
    end
  endtask

  task case_end;
    reg [8*256-1:0] got;
    begin
      case_next(got);
      if (got != 0) begin
        $display("       case line \"%0s\" was not run", got);
        fail("case file has lines after the bench script");
      end
    end
  endtask

  // ==========================================================================
  // Tenant master
  // ==========================================================================
  integer reads_done [0:15];
  reg [1:0] read_resp [0:15];

  initial begin
    s_arvalid = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
      reads_done[i] = 0;
      read_resp[i]  = 2'd0;
    end
  end

  // one read of eight beats, held until accepted
  task axi_read;
    input [3:0]   id;
    input integer page;
    begin
      @(negedge clk);
      s_arid    = id;
      s_araddr  = {V_BASE + page, 12'h000} + 48'h40 * id;
      s_arlen   = 8'd7;
      s_arvalid = 1'b1;
      #1;
      while (!s_arready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      s_arvalid = 1'b0;
    end
  endtask

  always @(posedge clk)
    if (s_rvalid && s_rlast) begin
      reads_done[s_rid] = reads_done[s_rid] + 1;
      read_resp[s_rid]  = s_rresp;
    end

  task wait_read;
    input [3:0]   id;
    input integer count;
    integer n;
    begin
      n = 0;
      while (reads_done[id] < count && n < 2000) begin
        @(posedge clk);
        n = n + 1;
      end
      if (reads_done[id] < count)
        fail("read not answered");
      else if (read_resp[id] != 2'd0)
        fail("read answered with an error response");
    end
  endtask

  // ==========================================================================
  // Crossbar model
  // ==========================================================================
  // Chunks are served in order, eight beats each, and their done report
  // follows the last beat.
  localparam LOG = 256;
  reg [20:0] chunk_line [0:LOG-1];
  reg [5:0]  chunk_slot [0:LOG-1];
  reg [3:0]  chunk_burst [0:LOG-1];
  integer    chunk_cycle [0:LOG-1];
  integer    chunks = 0;
  integer    served = 0;
  integer    beat = 0;

  initial begin
    ck_ready  = 1'b1;
    rob_we    = 1'b0;
    dn0_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (ck_valid && ck_ready) begin
      chunk_line[chunks % LOG]  = ck_line;
      chunk_slot[chunks % LOG]  = ck_slot;
      chunk_burst[chunks % LOG] = ck_burst;
      chunk_cycle[chunks % LOG] = cyc;
      chunks = chunks + 1;
    end
    rob_we    <= 1'b0;
    dn0_valid <= 1'b0;
    if (served < chunks && cyc > chunk_cycle[served % LOG] + 2) begin
      rob_we    <= 1'b1;
      rob_waddr <= {chunk_slot[served % LOG], beat[2:0]};
      rob_wdata <= {chunk_line[served % LOG], beat[2:0]};
      beat = beat + 1;
      if (beat == 8) begin
        dn0_valid <= 1'b1;
        dn0_slot  <= chunk_slot[served % LOG];
        dn0_burst <= chunk_burst[served % LOG];
        served = served + 1;
        beat   = 0;
      end
    end
  end

  // Frame of the last chunk of a read ID issued at or after a cycle. A read
  // starts at line ID of its page, so the line's low bits name the ID.
  function [35:0] frame_since;
    input [3:0]   id;
    input integer since;
    integer n;
    begin
      frame_since = {36{1'b1}};
      for (n = 0; n < chunks; n = n + 1)
        if (chunk_cycle[n % LOG] >= since && chunk_line[n % LOG][5:0] == id)
          frame_since = {21'd0, chunk_line[n % LOG][20:6]};
    end
  endfunction

  // ==========================================================================
  // L2 model
  // ==========================================================================
  // Lookups are answered from the table after a few cycles unless the bench
  // answers them itself. A lookup sent while an invalidation runs is counted,
  // and in the invalidation model it opens a marked walk that ends in RETRY.
  reg [35:0] table_ppn [0:63];
  reg        manual = 1'b0;
  reg [35:0] look_vpn [0:15];
  integer    look_due [0:15];
  integer    look_cycle [0:LOG-1];
  reg [35:0] look_page  [0:LOG-1];
  integer    looks = 0;
  integer    busy_looks = 0;
  integer    queued = 0;
  integer    answered_looks = 0;

  initial begin
    lk_ready  = 1'b1;
    xr_valid  = 1'b0;
    xr_status = XR_OK;
    for (i = 0; i < 64; i = i + 1)
      table_ppn[i] = 36'h100 + i;
  end

  always @(posedge clk)
    if (lk_valid && lk_ready) begin
      if (lk_ctx != CTX) fail("lookup for another context");
      look_cycle[looks % LOG] = cyc;
      look_page[looks % LOG]  = lk_vpn - V_BASE;
      looks = looks + 1;
      if (inv_busy || inv_start) busy_looks = busy_looks + 1;
      look_vpn[queued] = lk_vpn;
      look_due[queued] = cyc + 4;
      queued = queued + 1;
    end

  // drives one result for the cycle after this negative edge
  task result_now;
    input [35:0] vpn;
    input [1:0]  status;
    input [35:0] ppn;
    begin
      xr_valid  = 1'b1;
      xr_vpn    = vpn;
      xr_status = status;
      xr_ppn    = ppn;
    end
  endtask

  task drop_lookup;
    input [35:0] vpn;
    integer n, m;
    reg     gone;
    begin
      gone = 1'b0;
      for (n = 0; n < queued; n = n + 1)
        if (!gone && look_vpn[n] == vpn) begin
          for (m = n; m < queued - 1; m = m + 1) begin
            look_vpn[m] = look_vpn[m + 1];
            look_due[m] = look_due[m + 1];
          end
          queued = queued - 1;
          gone   = 1'b1;
        end
      if (!gone) fail("no lookup of that page is waiting");
      answered_looks = answered_looks + 1;
    end
  endtask

  always @(negedge clk)
    if (!manual) begin
      xr_valid = 1'b0;
      if (queued > 0 && cyc >= look_due[0]) begin
        result_now(look_vpn[0], inv_busy ? XR_RETRY : XR_OK, table_ppn[(look_vpn[0] - V_BASE) % 64]);
        drop_lookup(look_vpn[0]);
      end
    end

  // ==========================================================================
  // Invalidation
  // ==========================================================================
  task inv_begin;
    input [1:0]   kind;
    input integer page;
    begin
      inv_start = 1'b1;
      inv_busy  = 1'b1;
      inv_kind  = kind;
      inv_vpn   = V_BASE + page;
      @(negedge clk);
      inv_start = 1'b0;
    end
  endtask

  task inv_finish;
    input integer cycles;
    begin
      repeat (cycles) @(negedge clk);
      inv_busy = 1'b0;
    end
  endtask

  // ==========================================================================
  // Probes
  // ==========================================================================
  // utlb_miss counts micro-TLB misses of a page after a given cycle
  integer miss_cycle [0:LOG-1];
  reg [35:0] miss_page [0:LOG-1];
  integer misses = 0;
  integer wrong_frame = 0;
  reg [35:0] watch_vpn;
  reg [14:0] watch_frame;

  initial watch_vpn = {36{1'b1}};

  always @(posedge clk) begin
    if (dut.t3_fire && !dut.ut_hit) begin
      miss_cycle[misses % LOG] = cyc;
      miss_page[misses % LOG]  = dut.ut_vpn - V_BASE;
      misses = misses + 1;
    end
    if (dut.t3_fire && dut.ut_hit && dut.ut_vpn == watch_vpn && dut.ut_frame == watch_frame)
      wrong_frame = wrong_frame + 1;
  end

  function integer misses_of;
    input integer page;
    input integer since;
    integer n;
    begin
      misses_of = 0;
      for (n = 0; n < misses; n = n + 1)
        if (miss_page[n % LOG] == page && miss_cycle[n % LOG] >= since)
          misses_of = misses_of + 1;
    end
  endfunction

  // waits until the translate stage picks a request, then returns at the
  // falling edge of that cycle
  task wait_translate;
    integer n;
    begin
      n = 0;
      @(negedge clk);
      while (!dut.t0_fire && n < 500) begin
        @(negedge clk);
        n = n + 1;
      end
      if (!dut.t0_fire) fail("no request reached the micro-TLB");
    end
  endtask

  task expect_frame;
    input [3:0]   id;
    input integer since;
    input [35:0]  frame;
    reg   [35:0]  got;
    begin
      got = frame_since(id, since);
      if (plant == "frame") frame = frame ^ 36'd1;
      if (got != frame) begin
        $display("       frame %h, expected %h", got, frame);
        fail("chunk used the wrong frame");
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  integer mark, aligned;

  task case_utlb_inv_compare;
    begin
      line("level: unit port");
      line("step: host map page=1 frame=old");
      table_ppn[1] = F_OLD;
      line("step: port0 read page=1");
      axi_read(4'd1, 1);
      line("step: port0 wait done");
      wait_read(4'd1, 1);

      // compare of the second read in the cycle of inv_start
      line("step: port0 read page=1 cycle=0");
      fork
        axi_read(4'd2, 1);
        wait_translate;
      join
      line("step: host inv_page page=1 cycle=0");
      @(negedge clk);
      if (plant == "late") @(negedge clk);
      mark    = cyc;
      aligned = dut.u_utlb.look_valid;
      inv_begin(INV_PAGE, 1);
      if (!aligned) fail("compare and inv_start not in one cycle");

      line("expect: port0 read page=1 misses in the micro-TLB");
      repeat (20) @(negedge clk);
      if (misses_of(1, mark) == 0) fail("the read did not miss in the micro-TLB");
      if (frame_since(4'd2, mark) != {36{1'b1}}) fail("a chunk issued while the invalidation ran");
      line("step: host wait inv_done");
      inv_finish(20);
      line("expect: port0 read page=1 frame=old");
      wait_read(4'd2, 1);
      expect_frame(4'd2, mark, F_OLD);
    end
  endtask

  task case_utlb_fill_compare;
    integer n, page2_entry;
    begin
      line("level: unit port");
      line("step: port0 read page=2");
      axi_read(4'd1, 2);
      line("step: port0 wait done page=2");
      wait_read(4'd1, 1);

      // Turn the replacement pointer round to the entry of page 2 with
      // fills of other pages.
      page2_entry = dut.u_utlb.victim - 1;
      for (n = 0; n < 31; n = n + 1) begin
        axi_read(4'd3, 10 + n);
        wait_read(4'd3, n + 1);
      end
      if (dut.u_utlb.victim != page2_entry) fail("replacement pointer not at the entry of page 2");

      line("step: port0 read page=1");
      manual = 1'b1;
      axi_read(4'd4, 1);
      line("step: walker wait miss page=1");
      n = 0;
      while (queued == 0 && n < 200) begin
        @(negedge clk);
        n = n + 1;
      end
      if (queued == 0) fail("no lookup of page 1");

      // page 2 compares in the cycle the page 1 result refills its entry
      line("step: port0 read page=2 cycle=0");
      fork
        axi_read(4'd5, 2);
        wait_translate;
      join
      line("step: l2 result port=0 page=1 status=ok cycle=0 victim=entry_of_page2");
      if (plant == "late") @(negedge clk);
      mark        = cyc;
      watch_vpn   = V_BASE + 2;
      watch_frame = table_ppn[1];
      result_now(V_BASE + 1, XR_OK, table_ppn[1]);
      drop_lookup(V_BASE + 1);
      @(negedge clk);
      xr_valid = 1'b0;
      aligned  = dut.u_utlb.look_valid && dut.u_utlb.fill_now &&
                 dut.u_utlb.victim == page2_entry && |(dut.u_utlb.hit & dut.u_utlb.written);
      if (!aligned) fail("compare and refill of the entry not in one cycle");
      manual = 1'b0;

      line("expect: port0 read page=2 not answered from the refilled entry");
      repeat (10) @(negedge clk);
      if (wrong_frame != 0) fail("page 2 answered with the page 1 frame");
      line("expect: port0 read page=2 frame=map(2)");
      wait_read(4'd5, 1);
      expect_frame(4'd5, mark, table_ppn[2]);
      line("expect: port0 read page=1 frame=map(1)");
      wait_read(4'd4, 1);
      expect_frame(4'd4, mark, table_ppn[1]);
    end
  endtask

  task case_utlb_hit_inv_cycle;
    begin
      line("level: unit port");
      line("step: host map page=1 frame=old");
      table_ppn[1] = F_OLD;
      line("step: port0 read page=1");
      axi_read(4'd1, 1);
      line("step: port0 wait done");
      wait_read(4'd1, 1);
      line("step: host mem_write page=1 frame=new");
      table_ppn[1] = F_NEW;
      line("step: host wait mem_write_done");

      // the hit is encoded two cycles after the translate pick
      line("step: port0 read page=1 encode=cycle0");
      fork
        axi_read(4'd2, 1);
        wait_translate;
      join
      @(negedge clk);
      @(negedge clk);
      if (plant == "late") @(negedge clk);
      line("step: host inv_page page=1 cycle=0");
      mark    = cyc;
      aligned = dut.u_utlb.t2_valid && |dut.u_utlb.t2_vec;
      inv_begin(INV_PAGE, 1);
      if (!aligned) fail("micro-TLB hit encode and inv_start not in one cycle");
      inv_finish(20);

      line("expect: port0 read page=1 frame=new");
      wait_read(4'd2, 1);
      expect_frame(4'd2, mark, F_NEW);
    end
  endtask

  task case_result_at_inv_start;
    integer n;
    begin
      line("level: unit port");
      line("step: host map page=1 frame=old");
      table_ppn[1] = F_OLD;
      line("step: port1 read page=1");
      manual = 1'b1;
      axi_read(4'd1, 1);
      n = 0;
      while (queued == 0 && n < 200) begin
        @(negedge clk);
        n = n + 1;
      end
      if (queued == 0) fail("no lookup of page 1");
      line("step: host mem_write page=1 frame=new");
      table_ppn[1] = F_NEW;
      line("step: host wait mem_write_done");

      // The old translation reaches the port in the inv_start cycle. The
      // bench drives it as OK, as a result the L2 had not yet turned to
      // RETRY, so the port's own rule is what is checked.
      line("step: l2 result port=1 page=1 status=ok cycle=0");
      line("step: host inv_page page=1 cycle=0");
      @(negedge clk);
      mark = cyc;
      result_now(V_BASE + 1, XR_OK, F_OLD);
      drop_lookup(V_BASE + 1);
      if (plant == "late") begin
        @(negedge clk);
        xr_valid = 1'b0;
        @(negedge clk);
      end
      inv_begin(INV_PAGE, 1);
      xr_valid = 1'b0;
      manual   = 1'b0;
      if (!(dut.u_lookup.xq_valid && dut.u_lookup.xq_stale)) fail("result and inv_start not in one cycle");
      inv_finish(20);

      line("expect: port1 read page=1 frame=new");
      wait_read(4'd1, 1);
      expect_frame(4'd1, mark, F_NEW);
      line("step: host wait inv_done");
      line("step: port1 read page=1");
      mark = cyc;
      axi_read(4'd2, 1);
      line("expect: port1 read page=1 frame=new");
      wait_read(4'd2, 1);
      expect_frame(4'd2, mark, F_NEW);
    end
  endtask

  task case_retry_livelock;
    integer n, last_answer;
    begin
      line("level: unit port");
      manual = 1'b1;
      // plant=nobusy hides inv_busy from the lookup stage, so a RETRY
      // starts a new lookup at once, as in the counterexample
      if (plant == "nobusy") force dut.u_lookup.inv_busy = 1'b0;
      line("step: port0 read page=1");
      axi_read(4'd1, 1);
      line("step: port0 read page=2");
      axi_read(4'd2, 2);
      n = 0;
      while (queued < 2 && n < 200) begin
        @(negedge clk);
        n = n + 1;
      end
      if (queued < 2) fail("the two lookups were not sent");

      // Every lookup open at the start, and any sent while busy, is a marked
      // walk that answers RETRY. Completion comes 16 cycles after the last
      // marked answer with none open.
      line("step: host inv_all");
      @(negedge clk);
      inv_begin(INV_ALL, 0);
      line("step: walker result port=0 page=1 status=retry");
      repeat (6) @(negedge clk);
      result_now(V_BASE + 1, XR_RETRY, 36'd0);
      drop_lookup(V_BASE + 1);
      line("step: walker result port=0 page=2 status=retry");
      @(negedge clk);
      result_now(V_BASE + 2, XR_RETRY, 36'd0);
      drop_lookup(V_BASE + 2);
      @(negedge clk);
      xr_valid    = 1'b0;
      last_answer = cyc;
      n = 0;
      while (inv_busy && n < 3000) begin
        @(negedge clk);
        xr_valid = 1'b0;
        n = n + 1;
        if (queued > 0 && cyc >= look_due[0]) begin
          result_now(look_vpn[0], XR_RETRY, 36'd0);
          drop_lookup(look_vpn[0]);
          last_answer = cyc;
        end else if (queued == 0 && cyc >= last_answer + 16)
          inv_busy = 1'b0;
      end
      xr_valid = 1'b0;

      line("expect: host inv_done");
      if (inv_busy) fail("the invalidation never completed");
      if (busy_looks != 0) begin
        $display("       %0d lookups sent while the invalidation ran", busy_looks);
        fail("lookup sent while inv_busy was high");
      end
      manual = 1'b0;
      line("expect: port0 read page=1 answered");
      wait_read(4'd1, 1);
      line("expect: port0 read page=2 answered");
      wait_read(4'd2, 1);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    inv_start = 1'b0;
    inv_busy  = 1'b0;
    inv_kind  = INV_ALL;
    inv_vpn   = 36'd0;
    smr_valid  = 32'd1;
    smr_stream = {341'd0, 3'd2, USER};
    smr_mask   = {341'd0, 11'h7FF};
    smr_ctx    = {124'd0, CTX};

    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("test=%s", test)) begin
      fail("the bench needs +case=FILE and +test=NAME");
      $finish;
    end
    case_load(case_name, problem);
    if (problem != 0) begin
      fail(problem);
      $finish;
    end

    table_build;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);

    case (test)
      "model_utlb_inv_compare":    case_utlb_inv_compare;
      "model_utlb_fill_compare":   case_utlb_fill_compare;
      "model_utlb_hit_inv_cycle":  case_utlb_hit_inv_cycle;
      "model_result_at_inv_start": case_result_at_inv_start;
      "model_retry_livelock":      case_retry_livelock;
      default:                     fail("no such case in the port bench");
    endcase
    case_end;

    repeat (20) @(posedge clk);
    if (errors == 0)
      $display("TEST PASSED %0s", test);
    else
      $display("TEST FAILED %0s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("time-out");
    $display("TEST FAILED %0s: time-out", test);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// tb_l2tlb_cases.v  L2 TLB model counterexample cases
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_l2tlb_cases;

  localparam [1:0] OK = 2'd0, RETRY = 2'd2;
  localparam [1:0] INV_PAGE = 2'd2;
  localparam [3:0] CTX = 4'd4;

  // Case page p is a VPN of context 4. Pages 1 and 2 and the fillers share
  // one set: each differs from the base in VPN[8:0] and VPN[17:9] by the
  // same value, which cancels in the set hash.
  localparam [35:0] V_BASE = 36'h12340;
  localparam [35:0] F_OLD  = 36'h2100;
  localparam [35:0] F_NEW  = 36'h2200;

  function [35:0] page_vpn;
    input integer page;
    begin
      page_vpn = V_BASE ^ {18'd0, page[8:0], page[8:0]};
    end
  endfunction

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
  reg  [7:0]   lk_valid;
  wire [7:0]   lk_ready;
  reg  [287:0] lk_vpn;
  wire         mr_valid;
  wire [2:0]   mr_port;
  wire [3:0]   mr_ctx;
  wire [35:0]  mr_vpn;
  reg          wr_valid;
  wire         wr_ready;
  reg  [7:0]   wr_ports;
  reg  [35:0]  wr_vpn;
  reg  [35:0]  wr_ppn;
  wire         xr_valid;
  wire [7:0]   xr_ports;
  wire [1:0]   xr_status;
  wire [3:0]   xr_ctx;
  wire [35:0]  xr_vpn;
  wire [35:0]  xr_ppn;
  wire         xr_block, xr_from_block, xr_read, xr_write;
  wire [3:0]   xr_fault;
  wire [1:0]   xr_level;
  reg          inv_start;
  reg  [35:0]  inv_vpn;
  wire         l2_inv_done;

  barbet_l2tlb dut (
    .clk(clk), .rst_n(rst_n),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_ctx({8{CTX}}), .lk_vpn(lk_vpn),
    .mr_valid(mr_valid), .mr_port(mr_port), .mr_ctx(mr_ctx), .mr_vpn(mr_vpn),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_ports(wr_ports), .wr_status(OK),
    .wr_fill(1'b1), .wr_ctx(CTX), .wr_vpn(wr_vpn), .wr_ppn(wr_ppn), .wr_block(1'b0),
    .wr_from_block(1'b0), .wr_read(1'b1), .wr_write(1'b1), .wr_fault(4'd0), .wr_level(2'd3),
    .xr_valid(xr_valid), .xr_ports(xr_ports), .xr_status(xr_status), .xr_ctx(xr_ctx),
    .xr_vpn(xr_vpn), .xr_ppn(xr_ppn), .xr_block(xr_block), .xr_from_block(xr_from_block),
    .xr_read(xr_read), .xr_write(xr_write), .xr_fault(xr_fault), .xr_level(xr_level),
    .inv_start(inv_start), .inv_kind(INV_PAGE), .inv_ctx(CTX), .inv_vpn(inv_vpn),
    .l2_inv_done(l2_inv_done)
  );

  task fail;
    input [8*80-1:0] what;
    begin
      $display("ERROR %0t cycle %0d: %0s", $time, cyc, what);
      errors = errors + 1;
    end
  endtask

  // plant=late moves each same-cycle event one cycle later, and plant=frame
  // expects the wrong frame, to show that the checks fail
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
  // Tables and walker model
  // ==========================================================================
  // A miss is walked from the table after six cycles. A result is held at
  // the walker output until wr_ready, and the bench can hold it back.
  reg [35:0] table_ppn [0:15];
  reg        walker_manual = 1'b0;
  reg [35:0] miss_vpn [0:15];
  reg [2:0]  miss_port [0:15];
  integer    miss_due [0:15];
  integer    misses = 0;
  integer    walked = 0;

  function [35:0] frame_of;
    input [35:0] vpn;
    integer p;
    begin
      frame_of = 36'h3000;
      for (p = 0; p < 16; p = p + 1)
        if (page_vpn(p) == vpn) frame_of = table_ppn[p];
    end
  endfunction

  initial begin
    wr_valid = 1'b0;
    for (i = 0; i < 16; i = i + 1)
      table_ppn[i] = 36'h1000 + i;
  end

  always @(posedge clk)
    if (mr_valid) begin
      if (mr_ctx != CTX) fail("miss for another context");
      miss_vpn[misses % 16]  = mr_vpn;
      miss_port[misses % 16] = mr_port;
      miss_due[misses % 16]  = cyc + 6;
      misses = misses + 1;
    end

  // wr_valid is driven at falling edges; a result seen with wr_ready here is
  // taken at the next rising edge
  always @(negedge clk)
    if (!walker_manual) begin
      if (wr_valid && wr_ready)
        wr_valid = 1'b0;
      else if (!wr_valid && walked < misses && cyc >= miss_due[walked % 16]) begin
        wr_valid = 1'b1;
        wr_ports = 8'd1 << miss_port[walked % 16];
        wr_vpn   = miss_vpn[walked % 16];
        wr_ppn   = frame_of(miss_vpn[walked % 16]);
        walked   = walked + 1;
      end
    end

  // ==========================================================================
  // Port model and answers
  // ==========================================================================
  localparam LOG = 256;
  integer    answers = 0;
  integer    answer_cycle [0:LOG-1];
  reg [2:0]  answer_port [0:LOG-1];
  reg [35:0] answer_vpn [0:LOG-1];
  reg [1:0]  answer_status [0:LOG-1];
  reg [35:0] answer_ppn [0:LOG-1];
  integer    replays = 0;
  integer    replay_cycle = -1;

  initial begin
    lk_valid  = 8'd0;
    lk_vpn    = 288'd0;
    inv_start = 1'b0;
    inv_vpn   = 36'd0;
  end

  always @(posedge clk) begin
    if (xr_valid)
      for (i = 0; i < 8; i = i + 1)
        if (xr_ports[i]) begin
          answer_cycle[answers % LOG]  = cyc;
          answer_port[answers % LOG]   = i;
          answer_vpn[answers % LOG]    = xr_vpn;
          answer_status[answers % LOG] = xr_status;
          answer_ppn[answers % LOG]    = xr_ppn;
          answers = answers + 1;
        end
    if (dut.s4_replay && dut.s4_kind == 2'd0) begin
      replays      = replays + 1;
      replay_cycle = cyc;
    end
  end

  // one lookup in the cycle after this falling edge
  task lookup_now;
    input [2:0]  port;
    input [35:0] vpn;
    begin
      if (!lk_ready[port]) fail("lookup buffer of the port is full");
      lk_valid[port]         = 1'b1;
      lk_vpn[port*36 +: 36]  = vpn;
      @(negedge clk);
      lk_valid[port] = 1'b0;
    end
  endtask

  // waits for an answer to a port and page after a cycle, and returns it
  task wait_answer;
    input  [2:0]  port;
    input  [35:0] vpn;
    input integer since;
    output [1:0]  status;
    output [35:0] ppn;
    integer n, k;
    reg     found;
    begin
      found = 1'b0;
      for (n = 0; n < 2000 && !found; n = n + 1) begin
        for (k = 0; k < answers; k = k + 1)
          if (!found && answer_port[k % LOG] == port && answer_vpn[k % LOG] == vpn &&
              answer_cycle[k % LOG] > since) begin
            found  = 1'b1;
            status = answer_status[k % LOG];
            ppn    = answer_ppn[k % LOG];
          end
        if (!found) @(negedge clk);
      end
      if (!found) begin
        status = 2'd3;
        ppn    = 36'd0;
        fail("no answer to the lookup");
      end
    end
  endtask

  // a lookup answered, retried until it is not RETRY, as a port does
  task translate;
    input  [2:0]  port;
    input  [35:0] vpn;
    output [35:0] ppn;
    reg    [1:0]  status;
    integer mark, tries;
    begin
      status = RETRY;
      for (tries = 0; tries < 4 && status == RETRY; tries = tries + 1) begin
        while (!l2_inv_done) @(negedge clk);
        mark = cyc;
        lookup_now(port, vpn);
        wait_answer(port, vpn, mark, status, ppn);
      end
      if (status != OK) fail("lookup not answered OK");
    end
  endtask

  task expect_frame;
    input [35:0] got;
    input [35:0] want;
    reg   [35:0] frame;
    begin
      frame = plant == "frame" ? want ^ 36'd1 : want;
      if (got != frame) begin
        $display("       frame %h, expected %h", got, frame);
        fail("answer with the wrong frame");
      end
    end
  endtask

  task wait_scan;
    integer n;
    begin
      n = 0;
      @(negedge clk);
      while (!l2_inv_done && n < 5000) begin
        @(negedge clk);
        n = n + 1;
      end
      if (!l2_inv_done) fail("the scan did not end");
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  integer    mark, take, k;
  reg [35:0] ppn;
  reg [1:0]  status;
  reg        aligned;

  task case_l2_fill_collision;
    begin
      line("level: unit l2tlb");
      line("step: port0 read page=1");
      translate(3'd0, page_vpn(1), ppn);
      line("step: port0 wait done");

      // three more pages of the set fill it, so the next fill takes the
      // way of page 1, which was filled first
      for (k = 3; k < 6; k = k + 1)
        translate(3'd0, page_vpn(k), ppn);
      if (dut.victim != 2'd0) fail("replacement would not take the way of page 1");

      line("step: port0 read page=2");
      walker_manual = 1'b1;
      mark = cyc;
      lookup_now(3'd0, page_vpn(2));
      while (misses == walked) @(negedge clk);
      walked = walked + 1;

      // The fill writes the set in stage 4, four cycles after it is taken.
      // The lookup sent two cycles after the result is granted three cycles
      // after it and reads the set in the same cycle.
      line("step: walker result page=2 evicts=page1 cycle=0");
      line("step: port1 read page=1");
      line("step: l2 read page=1 cycle=0");
      while (!wr_ready) @(negedge clk);
      wr_valid = 1'b1;
      wr_ports = 8'd1;
      wr_vpn   = page_vpn(2);
      wr_ppn   = table_ppn[2];
      take     = cyc;
      @(negedge clk);
      wr_valid = 1'b0;
      @(negedge clk);
      if (plant == "late") @(negedge clk);
      lookup_now(3'd1, page_vpn(1));
      @(negedge clk);
      aligned = dut.s1_valid && dut.s1_kind == 2'd0 && dut.s1_port == 3'd1 && dut.s1_hit_write;
      if (!aligned) fail("lookup read and fill write of the set not in one cycle");
      walker_manual = 1'b0;

      line("expect: l2 replays the lookup of page=1");
      repeat (8) @(negedge clk);
      if (replay_cycle <= take) fail("the lookup was not replayed");
      line("expect: port1 read page=1 frame=map(1)");
      wait_answer(3'd1, page_vpn(1), take, status, ppn);
      if (status != OK) fail("lookup of page 1 not answered OK");
      expect_frame(ppn, table_ppn[1]);
    end
  endtask

  task case_l2_lookup_marking;
    begin
      line("level: unit l2tlb");
      line("step: host map page=1 frame=old");
      table_ppn[1] = F_OLD;
      line("step: port0 read page=1");
      translate(3'd0, page_vpn(1), ppn);
      line("step: port0 wait done");
      line("step: host mem_write page=1 frame=new");
      table_ppn[1] = F_NEW;
      line("step: host wait mem_write_done");

      // the lookup is granted in cycle 0 and sits in stage 1 at inv_start
      line("step: port1 read page=1");
      line("step: l2 lookup port=1 page=1 cycle=0");
      line("step: host inv_page page=1 cycle=1");
      mark = cyc;
      lookup_now(3'd1, page_vpn(1));
      @(negedge clk);
      if (plant == "late") @(negedge clk);
      aligned = dut.s1_valid && dut.s1_kind == 2'd0 && dut.s1_port == 3'd1;
      inv_start = 1'b1;
      inv_vpn   = page_vpn(1);
      @(negedge clk);
      inv_start = 1'b0;
      if (!aligned) fail("lookup not in the L2 pipeline at inv_start");

      line("expect: port1 read page=1 frame=new");
      wait_answer(3'd1, page_vpn(1), mark, status, ppn);
      if (status != RETRY) fail("the lookup in the pipeline was not answered RETRY");
      translate(3'd1, page_vpn(1), ppn);
      expect_frame(ppn, F_NEW);
      line("step: host wait inv_done");
      wait_scan;
      line("step: port1 read page=1");
      k = misses;
      translate(3'd1, page_vpn(1), ppn);
      line("expect: port1 read page=1 frame=new");
      expect_frame(ppn, F_NEW);
      if (misses != k) fail("the refilled entry did not hit");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("test=%s", test)) begin
      fail("the bench needs +case=FILE and +test=NAME");
      $finish;
    end
    case_load(case_name, problem);
    if (problem != 0) begin
      fail(problem);
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait_scan;

    case (test)
      "model_l2_fill_collision": case_l2_fill_collision;
      "model_l2_lookup_marking": case_l2_lookup_marking;
      default:                   fail("no such case in the L2 bench");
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

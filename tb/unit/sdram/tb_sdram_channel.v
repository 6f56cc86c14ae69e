// ----------------------------------------------------------------------------
// tb_sdram_channel.v  Unit bench of the SDRAM channel
// ----------------------------------------------------------------------------
// The clocks come from the EHXPLLL model as on the board. A driver in the
// core domain plays the crossbar: at most eight chunks outstanding, write
// beats after their commands, and a shadow memory that predicts every read.
// The phases are basic transfers with byte strobes, bank look-ahead
// throughput, random traffic with refresh under load, and a reset of each
// kind in mid-traffic followed by an access in the first cycle of `up`. After
// a host-requested reset the channel must stop taking commands and beats at
// once, and no word may reach the SDRAM once `up` has fallen, since the
// subsystem ends every chunk not yet done at that edge.
//
// Fault runs: define BAD_LATENCY to capture reads one cycle late (the data
// checks must fail), or pass +bad_phase to drive the clock pin in phase with
// the commands (the model's hold checks must fail). +short stops after the
// first phase.

`timescale 1ps/1ps

module tb_sdram_channel;

  localparam INIT_CYCLES      = 200;
  localparam REFRESH_INTERVAL = 300;
  localparam ROW_BITS         = 4;
  localparam WORDS            = 4 * (1 << ROW_BITS) * 512;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg clk25 = 1'b0;
  always #20000 clk25 = ~clk25;

  wire core_clk;
  wire sdram_clk;
  wire sdram_out_clk_0;
  wire sdram_out_clk_180;
  wire pll_lock;
  reg  bad_phase;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (2),
    .CLKOP_DIV     (10),
    .CLKOS_DIV     (5),
    .CLKOS2_DIV    (5),
    .CLKOS3_DIV    (5),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (5),
    .CLKOS2_CPHASE (7),
    .CLKOS2_FPHASE (4),
    .CLKOS3_CPHASE (5),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll (
    .CLKI(clk25), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(core_clk), .CLKOS(sdram_clk), .CLKOS2(sdram_out_clk_180), .CLKOS3(sdram_out_clk_0),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  wire sdram_out_clk = bad_phase ? sdram_out_clk_0 : sdram_out_clk_180;

  reg  core_arst_n  = 1'b1;
  reg  sdram_arst_n = 1'b1;
  wire core_rst_n;
  wire sdram_rst_n;

  common_reset_sync u_core_rst  (.clk(core_clk),  .arst_n(pll_lock && core_arst_n),  .rst_n(core_rst_n));
  common_reset_sync u_sdram_rst (.clk(sdram_clk), .arst_n(pll_lock && sdram_arst_n), .rst_n(sdram_rst_n));

  // --------------------------------------------------------------------------
  // Device under test and memory
  // --------------------------------------------------------------------------

  reg         reset_request = 1'b0;
  wire        up;
  reg         cmd_valid;
  wire        cmd_ready;
  reg         cmd_write;
  reg  [19:0] cmd_line;
  reg         wvalid;
  wire        wready;
  reg  [63:0] wdata;
  reg  [7:0]  wstrb;
  reg         wlast;
  wire        rvalid;
  wire [63:0] rdata;
  wire        rlast;
  wire        done;

  wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq;

`ifdef BAD_LATENCY
  localparam READ_LATENCY = 8;
`else
  localparam READ_LATENCY = 7;
`endif

  shell_sdram_channel #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL),
    .READ_LATENCY     (READ_LATENCY)
  ) u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sdram_clk     (sdram_clk),
    .sdram_rst_n   (sdram_rst_n),
    .sdram_out_clk (sdram_out_clk),
    .reset_request (reset_request),
    .up            (up),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_line      (cmd_line),
    .wvalid        (wvalid),
    .wready        (wready),
    .wdata         (wdata),
    .wstrb         (wstrb),
    .wlast         (wlast),
    .rvalid        (rvalid),
    .rdata         (rdata),
    .rlast         (rlast),
    .done          (done),
    .sd_clk        (sd_clk),
    .sd_cke        (sd_cke),
    .sd_cs_n       (sd_cs_n),
    .sd_ras_n      (sd_ras_n),
    .sd_cas_n      (sd_cas_n),
    .sd_we_n       (sd_we_n),
    .sd_ba         (sd_ba),
    .sd_a          (sd_a),
    .sd_dqm        (sd_dqm),
    .sd_dq         (sd_dq)
  );

  sdram_model #(
    .ROW_BITS    (ROW_BITS),
    .INIT_WAIT   (INIT_CYCLES - 10),
    .MAX_REF_GAP (REFRESH_INTERVAL + 60)
  ) u_sdram (
    .clk   (sd_clk),
    .cke   (sd_cke),
    .cs_n  (sd_cs_n),
    .ras_n (sd_ras_n),
    .cas_n (sd_cas_n),
    .we_n  (sd_we_n),
    .ba    (sd_ba),
    .a     (sd_a),
    .dqm   (sd_dqm),
    .dq    (sd_dq)
  );

  // --------------------------------------------------------------------------
  // Shadow memory
  // --------------------------------------------------------------------------

  reg [31:0] shadow    [0:WORDS-1];
  reg        uncertain [0:WORDS-1];

  function [31:0] pattern;
    input [31:0] addr;
    pattern = addr * 32'h9E3779B1 + 32'h01234567;
  endfunction

  // Channel word address {row, bank, column} to the model's {bank, row, column}
  function [31:0] model_index;
    input [19:0] line;
    input [3:0]  word;
    reg   [23:0] w;
    begin
      w           = {line, word};
      model_index = {w[10:9], w[11 + ROW_BITS - 1:11], w[8:0]};
    end
  endfunction

  integer errors;
  integer i;

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR: tb_sdram_channel time %0t: %0s", $time, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Crossbar stand-in
  // --------------------------------------------------------------------------

  localparam RING = 64;

  reg         ring_write [0:RING-1];
  reg  [19:0] ring_line  [0:RING-1];
  reg  [63:0] ring_exp   [0:RING*8-1];
  reg  [1:0]  ring_unc   [0:RING*8-1];
  reg  [3:0]  ring_beats [0:RING-1];
  integer     head;
  integer     tail;

  integer     rq [0:RING-1];
  integer     rq_head;
  integer     rq_tail;

  reg  [63:0] wq_data [0:1023];
  reg  [7:0]  wq_strb [0:1023];
  reg         wq_last [0:1023];
  integer     wq_head;
  integer     wq_tail;

  integer     gen_count;
  integer     gen_mode;
  integer     gen_index;
  integer     w_stall_pct;
  integer     chunks_done;
  integer     reads_checked;
  reg         up_seen;
  reg         first_cycle_check;

  reg  [19:0] next_line;
  reg         next_write;
  reg  [31:0] r;

  function [19:0] make_line;
    input integer row;
    input integer bank;
    input integer column;
    reg [31:0] row_bits;
    reg [31:0] bank_bits;
    reg [31:0] column_bits;
    begin
      row_bits    = row;
      bank_bits   = bank;
      column_bits = column;
      make_line   = {row_bits[12:0], bank_bits[1:0], column_bits[4:0]};
    end
  endfunction

  task choose_next;
    begin
      r = $urandom;
      case (gen_mode)
        // random lines, half writes, rows 0 to 2 for hits and misses
        0: begin
          next_write = r[0];
          next_line  = make_line(r[10:9] == 2'd3 ? 0 : r[10:9], r[8:7], r[5:1]);
        end
        // reads rotating over the banks, each a row miss
        1: begin
          next_write = 1'b0;
          next_line  = make_line(((gen_index / 4) % 2) * 4 + 2 + (gen_index % 4), gen_index % 4, r[5:1]);
        end
        // writes rotating over the banks, each a row miss
        2: begin
          next_write = 1'b1;
          next_line  = make_line(((gen_index / 4) % 2) * 4 + 3 + (gen_index % 4), gen_index % 4, r[5:1]);
        end
        // read back every line of the rows used above
        default: begin
          next_write = 1'b0;
          next_line  = make_line(gen_index / 128, (gen_index / 32) % 4, gen_index % 32);
        end
      endcase
      gen_index = gen_index + 1;
    end
  endtask

  task abort_outstanding;
    integer c;
    integer wd;
    begin
      for (c = head; c != tail; c = (c + 1) % RING)
        if (ring_write[c])
          for (wd = 0; wd < 16; wd = wd + 1)
            uncertain[model_index(ring_line[c], wd[3:0])] = 1'b1;
      head    = tail;
      rq_head = rq_tail;
      wq_head = wq_tail;
    end
  endtask

  integer beat;
  integer widx;
  integer words_at_down = 0;
  time    t_down = 0;
  time    t_request;
  reg [63:0] value;
  reg [7:0]  strb;
  integer    byte_i;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      wvalid    <= 1'b0;
      abort_outstanding;
      up_seen   = 1'b0;
    end else begin

      // Accepted command
      if (cmd_valid && cmd_ready) begin
        ring_write[tail] = cmd_write;
        ring_line[tail]  = cmd_line;
        ring_beats[tail] = 4'd0;
        if (cmd_write) begin
          for (beat = 0; beat < 8; beat = beat + 1) begin
            value = {$urandom, $urandom};
            strb  = (gen_mode == 0 && ($urandom % 4) == 0) ? $urandom : 8'hFF;
            for (widx = 0; widx < 2; widx = widx + 1)
              for (byte_i = 0; byte_i < 4; byte_i = byte_i + 1)
                if (strb[widx * 4 + byte_i]) begin
                  shadow[model_index(cmd_line, beat * 2 + widx)][byte_i * 8 +: 8] = value[widx * 32 + byte_i * 8 +: 8];
                end
            for (widx = 0; widx < 2; widx = widx + 1)
              if (strb[widx * 4 +: 4] == 4'hF)
                uncertain[model_index(cmd_line, beat * 2 + widx)] = 1'b0;
            wq_data[wq_tail % 1024] = value;
            wq_strb[wq_tail % 1024] = strb;
            wq_last[wq_tail % 1024] = (beat == 7);
            wq_tail = wq_tail + 1;
          end
        end else begin
          for (beat = 0; beat < 8; beat = beat + 1) begin
            ring_exp[tail * 8 + beat] = {shadow[model_index(cmd_line, beat * 2 + 1)],
                                         shadow[model_index(cmd_line, beat * 2)]};
            ring_unc[tail * 8 + beat] = {uncertain[model_index(cmd_line, beat * 2 + 1)],
                                         uncertain[model_index(cmd_line, beat * 2)]};
          end
          rq[rq_tail] = tail;
          rq_tail     = (rq_tail + 1) % RING;
        end
        tail = (tail + 1) % RING;
        if (first_cycle_check) begin
          first_cycle_check = 1'b0;
          if (up_seen)
            fail("first command after reset not taken in the first cycle of up");
          else
            $display("INFO: command accepted in the first cycle of up at %0t", $time);
        end
      end

      // Accepted write beat
      if (wvalid && wready)
        wq_head = wq_head + 1;

      // Returned beat
      if (rvalid) begin
        if (!up)
          fail("rvalid while up is low");
        if (rq_head == rq_tail)
          fail("read beat with no read outstanding");
        else begin
          i = rq[rq_head];
          value = ring_exp[i * 8 + ring_beats[i]];
          if ((!ring_unc[i * 8 + ring_beats[i]][0] && rdata[31:0]  !== value[31:0]) ||
              (!ring_unc[i * 8 + ring_beats[i]][1] && rdata[63:32] !== value[63:32])) begin
            fail("read data mismatch");
            $display("       line %h beat %0d got %h expected %h", ring_line[i], ring_beats[i],
                     rdata, value);
          end
          if (rlast != (ring_beats[i] == 4'd7))
            fail("rlast on the wrong beat");
          ring_beats[i] = ring_beats[i] + 1'b1;
          reads_checked = reads_checked + 1;
          if (ring_beats[i] == 4'd8)
            rq_head = (rq_head + 1) % RING;
        end
      end

      // Done in command order
      if (done) begin
        if (!up)
          fail("done while up is low");
        if (head == tail)
          fail("done with nothing outstanding");
        else begin
          if (!ring_write[head] && ring_beats[head] != 4'd8)
            fail("read done before its last beat");
          head        = (head + 1) % RING;
          chunks_done = chunks_done + 1;
        end
      end

      // No word may reach the SDRAM while the channel is down: a chunk that
      // the channel ends when up falls must never be carried out
      if (up_seen && !up) begin
        words_at_down = u_sdram.n_words_written;
        t_down        = $time;
      end
      if (!up && reset_request && words_at_down != u_sdram.n_words_written) begin
        fail("SDRAM word written after up fell");
        words_at_down = u_sdram.n_words_written;
      end

      // Channel went down: outstanding chunks end without data
      if (up_seen && !up) begin
        abort_outstanding;
        cmd_valid <= 1'b0;
        wvalid    <= 1'b0;
      end
      up_seen = up;

      // Next command
      if ((up || first_cycle_check) && gen_count > 0 && (!cmd_valid || cmd_ready) &&
          ((tail - head + RING) % RING) + ((cmd_valid && !cmd_ready) ? 1 : 0) < 8) begin
        choose_next;
        cmd_valid <= 1'b1;
        cmd_write <= next_write;
        cmd_line  <= next_line;
        gen_count = gen_count - 1;
      end else if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;

      // Next write beat, with random gaps
      if (up && wq_head < wq_tail &&
          ($urandom % 100) >= w_stall_pct) begin
        wvalid <= 1'b1;
        wdata  <= wq_data[wq_head % 1024];
        wstrb  <= wq_strb[wq_head % 1024];
        wlast  <= wq_last[wq_head % 1024];
      end else
        wvalid <= 1'b0;
    end
  end

  // A chunk's first READ or WRITE must never come while a burst is still
  // running, because the controller takes its odd write words and FIFO pops
  // from the burst counter alone
  always @(posedge sdram_clk)
    if (u_dut.u_ctrl.cas1_issue && u_dut.u_ctrl.burst_active)
      fail("chunk started inside a running burst");

  // READ commands seen on the pins, for the look-ahead check
  integer pin_cycle;
  integer pin_reads;
  integer pin_first_read;
  integer pin_last_read;

  initial begin
    pin_cycle      = 0;
    pin_reads      = 0;
    pin_first_read = 0;
    pin_last_read  = 0;
  end

  always @(posedge sd_clk) begin
    pin_cycle = pin_cycle + 1;
    if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0101) begin
      if (pin_reads == 0)
        pin_first_read = pin_cycle;
      pin_last_read = pin_cycle;
      pin_reads     = pin_reads + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer cycles;
  integer t_start;
  integer n_read_start;
  integer n_ref_start;
  integer span;
  integer n_mrs_start;
  integer n_write_start;
  integer wait_count;

  task check_reinit;
    begin
      if (u_sdram.n_mrs == n_mrs_start)
        fail("channel came up without initializing again");
    end
  endtask

  task wait_core;
    input integer n;
    integer c;
    begin
      for (c = 0; c < n; c = c + 1)
        @(posedge core_clk);
    end
  endtask

  task wait_up;
    integer c;
    begin
      c = 0;
      while (!up && c < 20000) begin
        @(posedge core_clk);
        c = c + 1;
      end
      if (!up)
        fail("channel did not come up");
    end
  endtask

  task drain;
    integer c;
    begin
      c = 0;
      while ((gen_count > 0 || head != tail) && c < 200000) begin
        @(posedge core_clk);
        c = c + 1;
      end
      if (head != tail)
        fail("traffic did not drain");
    end
  endtask

  task run_chunks;
    input integer mode;
    input integer count;
    begin
      gen_mode  = mode;
      gen_index = 0;
      gen_count = count;
      drain;
    end
  endtask

  task verify_rows;
    input integer rows;
    begin
      run_chunks(3, rows * 4 * 32);
    end
  endtask

  // Clock checks on the PLL model
  real    t_op, t_os, t_os2, p_op, p_os;
  integer skew;

  task check_clocks;
    begin
      @(posedge core_clk); t_op = $realtime;
      @(posedge core_clk); p_op = $realtime - t_op; t_op = $realtime;
      @(posedge sdram_clk); t_os = $realtime;
      @(posedge sdram_clk); p_os = $realtime - t_os; t_os = $realtime;
      @(posedge sdram_out_clk_180); t_os2 = $realtime;
      if (p_op != 20000.0) fail("core clock period");
      if (p_os != 10000.0) fail("sdram clock period");
      if (t_os2 - t_os != 5000.0) fail("sdram_out clock not at 180 degrees");
      skew = t_os - t_op;
      if (skew % 10000 != 0)
        fail("sdram clock not aligned with core clock");
      $display("INFO: clocks core %0.0f ps, sdram %0.0f ps, out clock +%0.0f ps",
               p_op, p_os, t_os2 - t_os);
    end
  endtask

  initial begin
    errors            = 0;
    head              = 0;
    tail              = 0;
    rq_head           = 0;
    rq_tail           = 0;
    wq_head           = 0;
    wq_tail           = 0;
    gen_count         = 0;
    gen_mode          = 0;
    gen_index         = 0;
    w_stall_pct       = 20;
    chunks_done       = 0;
    reads_checked     = 0;
    up_seen           = 1'b0;
    first_cycle_check = 1'b0;
    cmd_valid         = 1'b0;
    wvalid            = 1'b0;
    cmd_write         = 1'b0;
    cmd_line          = 20'd0;
    wdata             = 64'd0;
    wstrb             = 8'd0;
    wlast             = 1'b0;
    bad_phase         = $test$plusargs("bad_phase");
    for (i = 0; i < WORDS; i = i + 1) begin
      shadow[i]    = pattern(i);
      uncertain[i] = 1'b0;
    end

    wait (pll_lock);
    check_clocks;
    wait_up;
    $display("INFO: channel up at %0t", $time);

    // Basic writes with byte strobes, then read back
    w_stall_pct = 30;
    run_chunks(0, 200);
    verify_rows(3);
    $display("INFO: basic phase done, %0d chunks", chunks_done);
    if ($test$plusargs("short"))
      finish_run;

    // Bank look-ahead: 32 reads, each a row miss in the next bank
    w_stall_pct = 0;
    n_ref_start = u_sdram.n_ref;
    pin_reads   = 0;
    gen_mode    = 1;
    gen_index   = 0;
    gen_count   = 32;
    drain;
    span = pin_last_read - pin_first_read;
    $display("INFO: look-ahead reads: %0d READ commands from first to last in %0d cycles, %0d refreshes",
             pin_reads, span, u_sdram.n_ref - n_ref_start);
    if (pin_reads != 64 || span > 31 * 16 + 8 + 2 * 20)
      fail("look-ahead read stream slower than one chunk per 16 cycles");

    // Same for writes
    gen_mode  = 2;
    gen_index = 0;
    gen_count = 32;
    t_start   = u_sdram.cyc;
    n_ref_start = u_sdram.n_ref;
    drain;
    $display("INFO: look-ahead writes: 32 chunks in %0d cycles, %0d refreshes",
             u_sdram.cyc - t_start, u_sdram.n_ref - n_ref_start);
    verify_rows(11);

    // Random traffic with refresh under load
    w_stall_pct = 10;
    n_ref_start = u_sdram.n_ref;
    t_start     = u_sdram.cyc;
    run_chunks(0, 1000);
    $display("INFO: random phase: %0d refreshes in %0d cycles", u_sdram.n_ref - n_ref_start,
             u_sdram.cyc - t_start);
    if (u_sdram.n_ref - n_ref_start < (u_sdram.cyc - t_start) / (REFRESH_INTERVAL + 60))
      fail("too few refreshes under load");

    // Host-requested reset in mid-traffic
    gen_mode  = 0;
    gen_count = 400;
    wait_core(300);
    // request the reset in the cycle after a WRITE reached the pins, so that
    // a write burst is still running while the channel goes down
    n_write_start = u_sdram.n_write;
    wait_count    = 0;
    while (u_sdram.n_write == n_write_start && wait_count < 2000) begin
      @(posedge core_clk);
      wait_count = wait_count + 1;
    end
    if (u_sdram.n_write == n_write_start)
      fail("no write burst to request the reset under");
    n_mrs_start   = u_sdram.n_mrs;
    reset_request = 1'b1;
    t_request     = $time;
    wait_core(3);
    n_ref_start   = u_sdram.n_ref;
    if (cmd_ready || wready) fail("command or write beat still taken after reset_request");
    wait_core(200);
    if (up) fail("up still high 200 cycles after reset_request");
    else $display("INFO: up fell %0d ns after reset_request", (t_down - t_request) / 1000);
    wait_core(200);
    if (u_sdram.n_ref == n_ref_start)
      fail("no refresh while the channel was held in reset");
    reset_request = 1'b0;
    first_cycle_check = 1'b1;
    wait_up;
    check_reinit;
    drain;
    verify_rows(3);
    $display("INFO: reset_request phase done");

    // Core reset in mid-traffic
    gen_mode  = 0;
    gen_count = 400;
    wait_core(300);
    n_mrs_start = u_sdram.n_mrs;
    core_arst_n = 1'b0;
    wait_core(5);
    core_arst_n = 1'b1;
    gen_count = 400;
    first_cycle_check = 1'b1;
    wait_core(2);
    wait_up;
    check_reinit;
    drain;
    verify_rows(3);
    $display("INFO: core reset phase done");

    // Sdram domain reset in mid-traffic, which loses the DRAM contents
    gen_mode  = 0;
    gen_count = 400;
    wait_core(300);
    n_mrs_start  = u_sdram.n_mrs;
    sdram_arst_n = 1'b0;
    wait_core(5);
    sdram_arst_n = 1'b1;
    for (i = 0; i < WORDS; i = i + 1)
      uncertain[i] = 1'b1;
    first_cycle_check = 1'b1;
    wait_up;
    check_reinit;
    drain;
    run_chunks(0, 300);
    verify_rows(3);
    $display("INFO: sdram reset phase done");

    finish_run;
  end

  task finish_run;
    begin
      wait_core(50);
      errors = errors + u_sdram.errors;
      $display("INFO: %0d chunks done, %0d read beats checked, model: %0d ACT %0d READ %0d WRITE %0d PRE %0d PREALL %0d REF",
               chunks_done, reads_checked, u_sdram.n_act, u_sdram.n_read, u_sdram.n_write,
               u_sdram.n_pre, u_sdram.n_preall, u_sdram.n_ref);
      if (errors == 0)
        $display("1 passed, 0 failed");
      else
        $display("0 passed, 1 failed: %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    #(2000 * 1000 * 1000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed: time-out");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// tb_sdram_channel.v  Unit bench of the SDRAM channel
// ----------------------------------------------------------------------------
// The clocks come from the EHXPLLL model as on the board. A driver in the
// core domain plays the crossbar: at most eight chunks outstanding, write
// beats after their commands, and a shadow memory that predicts every read.
// The phases are basic transfers with byte strobes, bank look-ahead
// throughput, random traffic with refresh under load, a reset of each kind
// in mid-traffic followed by an access in the first cycle of `up`, and a
// sweep of the host-requested reset across refreshes falling due. After a
// host-requested reset the channel must stop taking commands and beats at
// once, and no word may reach the SDRAM once `up` has fallen, since the
// subsystem ends every chunk not yet done at that edge.
//
// Every refresh interval at the pins is held to the specification's figure
// for the state in which it ends (idle, held, running, first of a hold),
// scaled to the bench's counter. The sweep moves the request from before the
// due to after it, and the last chunk's first READ or WRITE over the 16
// cycles before the due, on and between core edges.
//
// Fault runs: define BAD_LATENCY to capture reads one cycle late (the data
// checks must fail), pass +bad_phase to drive the clock pin in phase with
// the commands (the model's hold checks must fail), or pass +cut_idle,
// +cut_held, +cut_running or +cut_hold to lower that refresh figure by one
// cycle (its own check must fail). +short stops after the first phase,
// +sweep_only runs the sweep alone, and +stop_at_error ends the run at the
// first error.

`timescale 1ps/1ps

module tb_sdram_channel;

  localparam INIT_CYCLES      = 200;
  localparam REFRESH_INTERVAL = 300;
  localparam ROW_BITS         = 4;
  localparam WORDS            = 4 * (1 << ROW_BITS) * 512;

  // Refresh figures, each the counter plus the cycles that it adds
  localparam REF_IDLE         = REFRESH_INTERVAL + 2;
  localparam REF_RUNNING      = REFRESH_INTERVAL + 20;
  localparam REF_HOLD         = REFRESH_INTERVAL + 37;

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

  // The model's gap check catches a refresh that never comes, and the
  // refresh section below judges each interval by its figure
  sdram_model #(
    .ROW_BITS    (ROW_BITS),
    .INIT_WAIT   (INIT_CYCLES - 10),
    .MAX_REF_GAP (REF_HOLD)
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

  always @(posedge core_clk)
    if (errors > 0 && $test$plusargs("stop_at_error")) begin
      $display("0 passed, 1 failed: stopped at the first error");
      $finish;
    end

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
  integer     sweep_pattern;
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
        // refresh sweep traffic in rows 12 to 15
        4: begin
          case (sweep_pattern)
            // read hits
            0: begin
              next_write = 1'b0;
              next_line  = make_line(12, gen_index % 4, r[5:1]);
            end
            // write hits
            1: begin
              next_write = 1'b1;
              next_line  = make_line(12, gen_index % 4, r[5:1]);
            end
            // reads and writes in turn, hits
            2: begin
              next_write = gen_index % 2;
              next_line  = make_line(13, gen_index % 4, r[5:1]);
            end
            // writes, each a row miss in one bank
            3: begin
              next_write = 1'b1;
              next_line  = make_line(14 + gen_index % 2, 1, r[5:1]);
            end
            // reads, each a row miss in one bank
            4: begin
              next_write = 1'b0;
              next_line  = make_line(14 + gen_index % 2, 2, r[5:1]);
            end
            // pacer: a read, then a write
            default: begin
              next_write = gen_index % 2;
              next_line  = make_line(12, 3, r[5:1]);
            end
          endcase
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
  // Refresh intervals
  // --------------------------------------------------------------------------

  localparam RC_IDLE    = 0;
  localparam RC_HELD    = 1;
  localparam RC_RUNNING = 2;
  localparam RC_HOLD    = 3;
  localparam RC_INIT    = 4;

  integer bound_idle;
  integer bound_held;
  integer bound_running;
  integer bound_hold;
  integer ref_largest [0:4];
  integer ref_seen    [0:4];

  // Every interval at the pins is judged by the state in which the
  // controller issued its closing refresh. In a hold it is the held interval
  // if the refresh fell due while held, else the first refresh of the hold.
  // While running it is the idle interval if no row was opened since the
  // refresh before, else the running bound. An initialization refresh after
  // a release or a core reset has no figure of its own and is held to the
  // running bound. An sdram reset restarts the power-up wait, so no interval
  // is judged across it.

  // Controller side
  integer ctrl_refs;
  integer ctrl_cycle;
  integer due_cycle;
  reg     due_q;
  reg     due_held;
  integer cas1_cycle;
  reg     cas1_aligned;
  reg     ref_sent;
  integer ref_sent_class;
  integer ref_sent_offset;
  reg     ref_sent_aligned;
  time    t_core_edge;

  always @(posedge core_clk)
    t_core_edge = $time;

  always @(posedge sdram_clk) begin
    ctrl_cycle = ctrl_cycle + 1;

    // Last chunk's first READ or WRITE, and whether it went out on a core edge
    if (u_dut.u_ctrl.cas1_issue) begin
      cas1_cycle   = ctrl_cycle;
      cas1_aligned = ($time - t_core_edge) % 20000 == 0;
    end

    // Cycle in which the refresh falls due
    if (u_dut.u_ctrl.ref_due && !due_q) begin
      due_cycle = ctrl_cycle - 1;
      due_held  = u_dut.u_ctrl.hold;
    end
    due_q = u_dut.u_ctrl.ref_due;

    if (u_dut.u_ctrl.ref_issue) begin
      ctrl_refs        = ctrl_refs + 1;
      ref_sent         = 1'b1;
      ref_sent_class   = !u_dut.u_ctrl.hold ? (u_dut.u_ctrl.run ? RC_RUNNING : RC_INIT) :
                         due_held           ? RC_HELD : RC_HOLD;
      ref_sent_offset  = due_cycle - cas1_cycle;
      ref_sent_aligned = cas1_aligned;
    end
  end

  // Pins
  integer ref_pin_cycle;
  integer last_ref_pin;
  integer acts_since_ref;
  integer interval;
  integer kind;
  integer last_kind;
  integer index;

  // Sweep record, by alignment and offset of the last chunk's first READ or
  // WRITE from the cycle in which the refresh fell due
  reg     sweeping;
  reg     reached      [0:63];
  integer sweep_top    [0:1];
  integer sweep_top_at [0:1];

  always @(posedge sd_clk) begin
    ref_pin_cycle = ref_pin_cycle + 1;
    if (sd_cke !== 1'b1) begin
      last_ref_pin = -1;
      ref_sent     = 1'b0;
    end else if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0011)
      acts_since_ref = acts_since_ref + 1;
    else if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0001) begin
      if (!ref_sent)
        fail("AUTO REFRESH at the pins that the controller did not issue");
      kind     = (ref_sent_class == RC_RUNNING && acts_since_ref == 0) ? RC_IDLE : ref_sent_class;
      interval = ref_pin_cycle - last_ref_pin;

      if (last_ref_pin >= 0) begin
        ref_seen[kind] = ref_seen[kind] + 1;
        last_kind      = kind;
        if (interval > ref_largest[kind])
          ref_largest[kind] = interval;
        case (kind)
          RC_IDLE:
            if (interval != bound_idle) begin
              fail("idle refresh interval not the idle figure");
              $display("       %0d cycles, figure %0d", interval, bound_idle);
            end
          RC_HELD:
            if (interval != bound_held) begin
              fail("held refresh interval not the held figure");
              $display("       %0d cycles, figure %0d", interval, bound_held);
            end
          RC_HOLD:
            if (interval > bound_hold) begin
              fail("first refresh of a hold later than the hold bound");
              $display("       %0d cycles, bound %0d, last chunk %0d cycles before the due",
                       interval, bound_hold, ref_sent_offset);
            end
          default:
            if (interval > bound_running) begin
              fail("refresh interval above the running bound");
              $display("       %0d cycles, bound %0d", interval, bound_running);
            end
        endcase

        if (sweeping && kind == RC_HOLD && ref_sent_offset >= 0 && ref_sent_offset < 32) begin
          reached[ref_sent_aligned * 32 + ref_sent_offset] = 1'b1;
          if (interval > sweep_top[ref_sent_aligned]) begin
            sweep_top[ref_sent_aligned]    = interval;
            sweep_top_at[ref_sent_aligned] = ref_sent_offset;
          end
        end
      end

      ref_sent       = 1'b0;
      last_ref_pin   = ref_pin_cycle;
      acts_since_ref = 0;
    end
  end

  initial begin
    bound_idle     = REF_IDLE    - $test$plusargs("cut_idle");
    bound_held     = REF_IDLE    - $test$plusargs("cut_held");
    bound_running  = REF_RUNNING - $test$plusargs("cut_running");
    bound_hold     = REF_HOLD    - $test$plusargs("cut_hold");
    for (index = 0; index < 5; index = index + 1) begin
      ref_largest[index] = 0;
      ref_seen[index]    = 0;
    end
    for (index = 0; index < 64; index = index + 1)
      reached[index] = 1'b0;
    sweep_top[0]    = 0;
    sweep_top[1]    = 0;
    sweep_top_at[0] = 0;
    sweep_top_at[1] = 0;
    sweeping        = 1'b0;
    last_kind       = RC_INIT;
    ctrl_refs       = 0;
    ctrl_cycle      = 0;
    due_cycle       = 0;
    due_q           = 1'b0;
    due_held        = 1'b0;
    cas1_cycle      = 0;
    cas1_aligned    = 1'b0;
    ref_sent        = 1'b0;
    t_core_edge     = 0;
    ref_pin_cycle   = 0;
    last_ref_pin    = -1;
    acts_since_ref  = 0;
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

  // --------------------------------------------------------------------------
  // Refresh sweep
  // --------------------------------------------------------------------------

  // A request made at SWEEP_LEAD reaches the controller one or two cycles
  // after the due, after a chunk started as the refresh falls due but before
  // the running refresh of a read started 15 cycles earlier. PACER_LEAD
  // starts the pacer's write within the 16 cycles before its due.
  localparam SWEEP_LEAD = 4;
  localparam PACER_LEAD = 36;

  integer trial_pattern;
  integer trial_delay;
  integer trial_pacer;
  integer trial_lead;
  integer requests;
  integer outcome [0:4];
  integer offsets_aligned;
  integer offsets_between;

  task wait_refreshes;
    input integer n;
    integer target;
    integer c;
    begin
      target = ctrl_refs + n;
      c      = 0;
      while (ctrl_refs < target && c < n * REFRESH_INTERVAL) begin
        @(posedge core_clk);
        c = c + 1;
      end
      if (ctrl_refs < target)
        fail("refresh missing");
    end
  endtask

  // Until the running controller's count is at most lead, or -lead cycles
  // after the refresh fell due
  task wait_due;
    input integer lead;
    integer c;
    begin
      c = 0;
      while (!(u_dut.u_ctrl.run && u_dut.u_ctrl.ref_count <= (lead > 0 ? lead : 0)) &&
             c < REFRESH_INTERVAL) begin
        @(posedge core_clk);
        c = c + 1;
      end
      if (c == REFRESH_INTERVAL)
        fail("running refresh never fell due");
      if (lead < 0)
        wait_core(-lead / 2);
    end
  endtask

  task start_sweep_traffic;
    input integer pattern;
    input integer count;
    begin
      sweep_pattern = pattern;
      gen_mode      = 4;
      gen_index     = 0;
      gen_count     = count;
    end
  endtask

  // The request is set and cleared by nonblocking assignments, so that the
  // channel takes it at the next core edge in both simulators.
  // verilator lint_off INITIALDLY

  // One reset request against a refresh falling due, with traffic from
  // delay core cycles after up. With the pacer, a read and a write just
  // before the first due push its refresh onto a core edge, so the request
  // meets the second due between core edges.
  task hold_trial;
    input integer pattern;
    input integer delay;
    input integer pacer;
    input integer lead;
    integer c;
    begin
      if (pacer) begin
        wait_due(PACER_LEAD);
        start_sweep_traffic(5, 2);
        wait_refreshes(1);
      end
      wait_core(delay);
      start_sweep_traffic(pattern, 80);
      wait_due(lead);
      reset_request <= 1'b1;
      wait_refreshes(1);
      wait_core(2);

      c = 0;
      while (up && c < 2000) begin
        @(posedge core_clk);
        c = c + 1;
      end
      if (up)
        fail("channel did not go down");
      gen_count = 0;
      outcome[last_kind] = outcome[last_kind] + 1;
      requests = requests + 1;

      n_mrs_start    = u_sdram.n_mrs;
      reset_request <= 1'b0;
      wait_up;
      check_reinit;
    end
  endtask

  task refresh_sweep;
    begin
      sweeping    = 1'b1;
      w_stall_pct = 0;

      // Idle, then held over two refreshes
      wait_refreshes(2);
      n_mrs_start    = u_sdram.n_mrs;
      reset_request <= 1'b1;
      wait_refreshes(2);
      reset_request <= 1'b0;
      wait_up;
      check_reinit;

      // Request from 40 cycles before the due to 20 after, with writes timed
      // so that the last chunk's first WRITE goes out as the refresh falls due
      requests = 0;
      for (index = 0; index < 5; index = index + 1)
        outcome[index] = 0;
      for (trial_lead = 40; trial_lead >= -20; trial_lead = trial_lead - 4)
        hold_trial(1, 2, 0, trial_lead);
      $display("INFO: request sweep: %0d requests from 40 cycles before the due to 20 after, refresh held %0d, first of the hold %0d, running %0d",
               requests, outcome[RC_HELD], outcome[RC_HOLD], outcome[RC_RUNNING] + outcome[RC_IDLE]);

      // Last chunk's first READ or WRITE over the 16 cycles before the due,
      // read and write hits, both mixed, write misses and read misses
      requests = 0;
      for (index = 0; index < 5; index = index + 1)
        outcome[index] = 0;
      for (trial_pacer = 0; trial_pacer < 2; trial_pacer = trial_pacer + 1)
        for (trial_pattern = 0; trial_pattern < 5; trial_pattern = trial_pattern + 1)
          for (trial_delay = 0; trial_delay < 8; trial_delay = trial_delay + (trial_pattern < 2 ? 1 : 2))
            hold_trial(trial_pattern, trial_delay, trial_pacer, SWEEP_LEAD);
      sweeping = 1'b0;

      offsets_aligned = 0;
      offsets_between = 0;
      for (index = 0; index < 16; index = index + 1) begin
        offsets_aligned = offsets_aligned + reached[32 + index];
        offsets_between = offsets_between + reached[index];
      end
      $display("INFO: offset sweep: %0d requests, refresh held %0d, first of the hold %0d, running %0d",
               requests, outcome[RC_HELD], outcome[RC_HOLD], outcome[RC_RUNNING] + outcome[RC_IDLE]);
      $display("INFO: offset sweep, last chunk started on a core edge: %0d of the offsets 0 to 15 before the due, largest first refresh of a hold %0d cycles at offset %0d (bound %0d)",
               offsets_aligned, sweep_top[1], sweep_top_at[1], REF_HOLD);
      $display("INFO: offset sweep, last chunk started between core edges: %0d of the offsets 0 to 15 before the due, largest first refresh of a hold %0d cycles at offset %0d (bound %0d)",
               offsets_between, sweep_top[0], sweep_top_at[0], REF_HOLD);
    end
  endtask

  // verilator lint_on INITIALDLY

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
    if ($test$plusargs("sweep_only")) begin
      refresh_sweep;
      finish_run;
    end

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

    // Reset request against refreshes falling due
    refresh_sweep;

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
      $display("INFO: refresh intervals, largest of each kind: idle %0d of %0d (figure %0d), held %0d of %0d (figure %0d)",
               ref_largest[RC_IDLE], ref_seen[RC_IDLE], REF_IDLE,
               ref_largest[RC_HELD], ref_seen[RC_HELD], REF_IDLE);
      $display("INFO: refresh intervals, largest of each kind: running %0d of %0d (bound %0d), first of a hold %0d of %0d (bound %0d), initialization %0d of %0d (bound %0d)",
               ref_largest[RC_RUNNING], ref_seen[RC_RUNNING], REF_RUNNING,
               ref_largest[RC_HOLD], ref_seen[RC_HOLD], REF_HOLD,
               ref_largest[RC_INIT], ref_seen[RC_INIT], REF_RUNNING);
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

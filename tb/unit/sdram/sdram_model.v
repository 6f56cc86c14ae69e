// ----------------------------------------------------------------------------
// sdram_model.v  Checking model of a 32-bit SDR SDRAM for the channel bench
// ----------------------------------------------------------------------------
// Only the first 2**ROW_BITS rows of each bank hold data, and an access to a
// higher row is an error. Every word starts with a pattern of its address,
// which the bench can predict. Burst length 8 and CAS latency 3 are the only
// modes accepted.
//
// Timing checked in clock cycles: tRCD, tRP, tRAS, tRC, tWR, tRFC, tMRD,
// tRRD, no burst interrupted, no precharge that cuts a read burst short, a
// WRITE at least two cycles after the last read data edge, the power-up wait
// before the first command, the initialization order, and the gap between
// refreshes. Setup and hold of every input are checked in picoseconds.
// Read data is driven from T_AC after the edge before its capture edge until
// T_OH after the capture edge, and is unknown in between.

`timescale 1ps/1ps

module sdram_model #(
  parameter ROW_BITS    = 4,
  parameter INIT_WAIT   = 200,
  parameter MAX_REF_GAP = 800,
  parameter T_AC        = 5400,
  parameter T_OH        = 2500,
  parameter T_HZ        = 5400,
  parameter T_IS        = 1500,
  parameter T_IH        = 800
) (
  input         clk,
  input         cke,
  input         cs_n,
  input         ras_n,
  input         cas_n,
  input         we_n,
  input  [1:0]  ba,
  input  [12:0] a,
  input  [3:0]  dqm,
  inout  [31:0] dq
);

  localparam CL    = 3;
  localparam BL    = 8;
  localparam T_RCD = 2;
  localparam T_RP  = 2;
  localparam T_RAS = 5;
  localparam T_RC  = 6;
  localparam T_WR  = 2;
  localparam T_RFC = 7;
  localparam T_MRD = 2;
  localparam T_RRD = 2;

  localparam WORDS = 4 * (1 << ROW_BITS) * 512;
  localparam NEVER = -1000;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg [31:0] mem [0:WORDS-1];

  integer cyc;
  integer errors;
  integer n_act, n_read, n_write, n_pre, n_preall, n_ref, n_mrs;
  integer n_words_written;
  integer first_read_cyc, last_read_cyc;

  reg     initialized;
  reg     seen_preall;
  integer init_refs;
  reg     seen_command;

  reg [3:0]  bank_open;
  reg [12:0] bank_row [0:3];
  integer    t_act [0:3];
  integer    t_pre [0:3];
  integer    t_rd  [0:3];
  integer    t_wr  [0:3];
  integer    t_act_any;
  integer    t_ref;
  integer    t_mrs;
  integer    t_cas;
  integer    t_rd_any;
  reg        ref_gap_reported;

  // Word schedules indexed by edge number modulo 32
  reg        rd_due   [0:31];
  reg [31:0] rd_addr  [0:31];
  reg        wr_due   [0:31];
  reg [31:0] wr_addr  [0:31];

  reg [31:0] dq_value;
  reg        dq_drive;

  assign dq = dq_drive ? dq_value : 32'bz;

  function [31:0] pattern;
    input [31:0] addr;
    pattern = addr * 32'h9E3779B1 + 32'h01234567;
  endfunction

  integer i;

  initial begin
    for (i = 0; i < WORDS; i = i + 1)
      mem[i] = pattern(i);
    for (i = 0; i < 32; i = i + 1) begin
      rd_due[i] = 1'b0;
      wr_due[i] = 1'b0;
    end
    for (i = 0; i < 4; i = i + 1) begin
      t_act[i] = NEVER;
      t_pre[i] = NEVER;
      t_rd[i]  = NEVER;
      t_wr[i]  = NEVER;
    end
    cyc              = 0;
    errors           = 0;
    n_act            = 0;
    n_read           = 0;
    n_write          = 0;
    n_words_written  = 0;
    n_pre            = 0;
    n_preall         = 0;
    n_ref            = 0;
    n_mrs            = 0;
    first_read_cyc   = 0;
    last_read_cyc    = 0;
    initialized      = 1'b0;
    seen_preall      = 1'b0;
    init_refs        = 0;
    seen_command     = 1'b0;
    bank_open        = 4'b0000;
    t_act_any        = NEVER;
    t_ref            = NEVER;
    t_mrs            = NEVER;
    t_cas            = NEVER;
    t_rd_any         = NEVER;
    ref_gap_reported = 1'b0;
    dq_value         = 32'b0;
    dq_drive         = 1'b0;
  end

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR: sdram_model %m cycle %0d: %0s", cyc, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Setup and hold
  // --------------------------------------------------------------------------

  time t_edge;
  time t_ctl_change;
  time t_dq_change;
  reg  sample_dq;

  initial begin
    t_edge       = 0;
    t_ctl_change = 0;
    t_dq_change  = 0;
    sample_dq    = 1'b0;
  end

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (cke === 1'b1 && $time > 0 && $time - t_edge < T_IH)
      fail("control input changed inside hold time");
    t_ctl_change = $time;
  end

  always @(dq) begin
    if (sample_dq && $time - t_edge < T_IH && !dq_drive)
      fail("write data changed inside hold time");
    t_dq_change = $time;
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  wire [3:0] command = {cs_n, ras_n, cas_n, we_n};
  integer    b;
  integer    w;
  integer    e;
  reg [31:0] addr;

  always @(posedge clk) begin
    cyc    = cyc + 1;
    t_edge = $time;

    if (cke === 1'b1 && $time - t_ctl_change < T_IS && cyc > 1)
      fail("control input inside setup time");

    // Clock enable low restarts the power-up sequence, and the timing
    // history is dropped with it
    if (cke !== 1'b1) begin
      initialized  = 1'b0;
      seen_preall  = 1'b0;
      init_refs    = 0;
      seen_command = 1'b0;
      cyc          = 0;
      bank_open    = 4'b0000;
      t_act_any    = NEVER;
      t_ref        = NEVER;
      t_mrs        = NEVER;
      t_cas        = NEVER;
      t_rd_any     = NEVER;
      for (i = 0; i < 4; i = i + 1) begin
        t_act[i] = NEVER;
        t_pre[i] = NEVER;
        t_rd[i]  = NEVER;
        t_wr[i]  = NEVER;
      end
      for (i = 0; i < 32; i = i + 1) begin
        rd_due[i] = 1'b0;
        wr_due[i] = 1'b0;
      end
    end else begin
      b = ba;
      case (command)
        4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
        4'b1100, 4'b1101, 4'b1110, 4'b1111: ;

        4'b0011: begin // ACT
          n_act = n_act + 1;
          if (!initialized)                 fail("ACTIVE before initialization");
          if (bank_open[b])                 fail("ACTIVE to an open bank");
          if (cyc - t_pre[b] < T_RP)        fail("tRP violated by ACTIVE");
          if (cyc - t_act[b] < T_RC)        fail("tRC violated");
          if (cyc - t_act_any < T_RRD)      fail("tRRD violated");
          if (cyc - t_ref < T_RFC)          fail("tRFC violated by ACTIVE");
          if (cyc - t_mrs < T_MRD)          fail("tMRD violated by ACTIVE");
          if (a >= (1 << ROW_BITS))         fail("row outside the modelled rows");
          bank_open[b] = 1'b1;
          bank_row[b]  = a;
          t_act[b]     = cyc;
          t_act_any    = cyc;
        end

        4'b0101, 4'b0100: begin // READ, WRITE
          if (!initialized)                 fail("READ or WRITE before initialization");
          if (!bank_open[b])                fail("READ or WRITE to a closed bank");
          if (cyc - t_act[b] < T_RCD)       fail("tRCD violated");
          if (cyc - t_cas < BL)             fail("burst interrupted");
          if (a[10])                        fail("auto precharge not expected");
          addr = {b[1:0], bank_row[b][ROW_BITS-1:0], a[8:0]};
          if (addr[2:0] != 3'b000)          fail("burst not aligned to 8 words");
          if (command == 4'b0101) begin
            n_read = n_read + 1;
            if (n_read == 1)
              first_read_cyc = cyc;
            last_read_cyc = cyc;
            t_rd[b]       = cyc;
            t_rd_any      = cyc;
            for (w = 0; w < BL; w = w + 1) begin
              e = (cyc + CL + w) % 32;
              rd_due[e]  = 1'b1;
              rd_addr[e] = addr + w;
            end
          end else begin
            n_write = n_write + 1;
            if (cyc < t_rd_any + CL + BL - 1 + 2)
              fail("WRITE too soon after READ data");
            t_wr[b] = cyc;
            for (w = 0; w < BL; w = w + 1) begin
              e = (cyc + w) % 32;
              wr_due[e]  = 1'b1;
              wr_addr[e] = addr + w;
            end
          end
          t_cas = cyc;
        end

        4'b0010: begin // PRECHARGE
          if (a[10]) begin
            n_preall    = n_preall + 1;
            seen_preall = 1'b1;
            for (i = 0; i < 4; i = i + 1)
              check_precharge(i);
            bank_open = 4'b0000;
            for (i = 0; i < 4; i = i + 1)
              t_pre[i] = cyc;
          end else begin
            n_pre = n_pre + 1;
            check_precharge(b);
            bank_open[b] = 1'b0;
            t_pre[b]     = cyc;
          end
          if (!seen_command && cyc < INIT_WAIT)
            fail("power-up wait too short");
          seen_command = 1'b1;
        end

        4'b0001: begin // AUTO REFRESH
          n_ref = n_ref + 1;
          if (bank_open != 4'b0000)         fail("REFRESH with a bank open");
          for (i = 0; i < 4; i = i + 1)
            if (cyc - t_pre[i] < T_RP)      fail("tRP violated by REFRESH");
          if (cyc - t_ref < T_RFC)          fail("tRFC violated by REFRESH");
          if (!seen_preall)                 fail("REFRESH before the first PRECHARGE ALL");
          if (initialized && cyc - t_ref > MAX_REF_GAP && !ref_gap_reported)
            fail("refresh gap too long");
          t_ref            = cyc;
          init_refs        = init_refs + 1;
          ref_gap_reported = 1'b0;
        end

        4'b0000: begin // LOAD MODE REGISTER
          n_mrs = n_mrs + 1;
          if (bank_open != 4'b0000)         fail("MODE REGISTER with a bank open");
          if (cyc - t_ref < T_RFC)          fail("tRFC violated by MODE REGISTER");
          for (i = 0; i < 4; i = i + 1)
            if (cyc - t_pre[i] < T_RP)      fail("tRP violated by MODE REGISTER");
          if (init_refs < 2)                fail("MODE REGISTER before two refreshes");
          if (a[2:0] != 3'b011 || a[3] || a[6:4] != 3'b011 || a[9])
            fail("unsupported mode register value");
          t_mrs       = cyc;
          initialized = 1'b1;
        end

        default:
          fail("unexpected command");
      endcase

      if (initialized && cyc - t_ref > MAX_REF_GAP && !ref_gap_reported) begin
        fail("refresh gap too long");
        ref_gap_reported = 1'b1;
      end
    end

    // Write data of this edge
    e = cyc % 32;
    sample_dq = wr_due[e];
    if (wr_due[e]) begin
      wr_due[e] = 1'b0;
      if (dq_drive)
        fail("bus contention on write data");
      if ($time - t_dq_change < T_IS)
        fail("write data inside setup time");
      if (wr_addr[e] >= WORDS)
        fail("write outside the modelled rows");
      else begin
        if (dqm !== 4'b1111) n_words_written = n_words_written + 1;
        if (!dqm[0]) mem[wr_addr[e]][7:0]   = dq[7:0];
        if (!dqm[1]) mem[wr_addr[e]][15:8]  = dq[15:8];
        if (!dqm[2]) mem[wr_addr[e]][23:16] = dq[23:16];
        if (!dqm[3]) mem[wr_addr[e]][31:24] = dq[31:24];
      end
    end

    // Read data: stop the word of this edge, start the word of the next edge,
    // and release the bus whenever no word is due next
    if (rd_due[e]) begin
      rd_due[e] = 1'b0;
      dq_value <= #(T_OH) 32'bx;
    end
    if (rd_due[(cyc + 1) % 32]) begin
      dq_value <= #(T_AC) mem[rd_addr[(cyc + 1) % 32]];
      dq_drive <= #(T_AC) 1'b1;
    end else
      dq_drive <= #(T_HZ) 1'b0;
  end

  task check_precharge;
    input integer bank;
    begin
      if (bank_open[bank]) begin
        if (cyc - t_act[bank] < T_RAS)          fail("tRAS violated");
        if (cyc < t_wr[bank] + BL - 1 + T_WR)    fail("tWR violated");
        if (cyc < t_rd[bank] + BL)               fail("PRECHARGE cuts a read burst");
      end
    end
  endtask

endmodule

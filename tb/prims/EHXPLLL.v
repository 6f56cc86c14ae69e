// ----------------------------------------------------------------------------
// EHXPLLL.v  Behavioral model of the ECP5 PLL
// ----------------------------------------------------------------------------
// The model measures the CLKI period over two rising edges, then derives the
// VCO and output periods from the dividers:
//   f_fb  = f_in * CLKFB_DIV / CLKI_DIV      (frequency of the feedback output)
//   f_vco = f_fb * DIV of the feedback output
//   f_X   = f_vco / CLKX_DIV
// The feedback output is aligned to CLKI. Every other output X is delayed by
//   ((CLKX_CPHASE + CLKX_FPHASE/8) - (CPHASE + FPHASE/8 of the feedback)) VCO
// periods, taken modulo its own period, which is the convention under which
// CPHASE equal on two outputs means zero skew between them.
//
// Outputs start at the third CLKI rising edge and LOCK rises LOCK_EDGES input
// edges later. RST, and STDBY when STDBY_ENABLE is set, stop the outputs and
// clear LOCK. Dynamic phase shift, the trim delays and the ENCLK inputs are
// not modelled, and a CLKI frequency change after lock is not tracked.
//
// The bench calls lose_lock(ns) on an instance to drop its LOCK for that
// time. The outputs run on at their set frequency and phase meanwhile, as
// from a VCO that keeps near its frequency through a short disturbance of
// the reference. A real PLL's outputs drift while it is unlocked, and the
// design must not rely on them then.

`timescale 1ps/1ps

// The model is behavioral code with unused pins and parameters by design
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  localparam LOCK_EDGES = 32;

  // --------------------------------------------------------------------------
  // Feedback selection
  // --------------------------------------------------------------------------

  localparam FB_SEL = (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
                      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 4;

  localparam FB_DIV    = (FB_SEL == 0) ? CLKOP_DIV  : (FB_SEL == 1) ? CLKOS_DIV :
                         (FB_SEL == 2) ? CLKOS2_DIV : CLKOS3_DIV;
  localparam FB_CPHASE = (FB_SEL == 0) ? CLKOP_CPHASE  : (FB_SEL == 1) ? CLKOS_CPHASE :
                         (FB_SEL == 2) ? CLKOS2_CPHASE : CLKOS3_CPHASE;
  localparam FB_FPHASE = (FB_SEL == 0) ? CLKOP_FPHASE  : (FB_SEL == 1) ? CLKOS_FPHASE :
                         (FB_SEL == 2) ? CLKOS2_FPHASE : CLKOS3_FPHASE;

  initial
    if (FB_SEL == 4)
      $display("ERROR: EHXPLLL model %m does not support FEEDBK_PATH %s", FEEDBK_PATH);

  // --------------------------------------------------------------------------
  // Input measurement and lock
  // --------------------------------------------------------------------------

  wire stop = (RST === 1'b1) || ((STDBY_ENABLE == "ENABLED") && (STDBY === 1'b1));

  real    last_edge;
  real    in_period;
  real    vco_period;
  real    start_time;
  integer edge_count;
  integer epoch;
  reg     running;
  reg     locked;

  initial begin
    edge_count = 0;
    epoch      = 0;
    running    = 1'b0;
    locked     = 1'b0;
    last_edge  = 0.0;
    in_period  = 0.0;
    vco_period = 0.0;
    start_time = 0.0;
  end

  always @(posedge CLKI or posedge stop)
    if (stop) begin
      edge_count = 0;
      running    = 1'b0;
      locked     = 1'b0;
      epoch      = epoch + 1;
    end else begin
      edge_count = edge_count + 1;
      if (edge_count == 2) begin
        in_period  = $realtime - last_edge;
        vco_period = in_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
      end
      if (edge_count == 3) begin
        start_time = $realtime;
        epoch      = epoch + 1;
        running    = 1'b1;
      end
      if (edge_count == 3 + LOCK_EDGES)
        locked = 1'b1;
      last_edge = $realtime;
    end

  // --------------------------------------------------------------------------
  // Output generation
  // --------------------------------------------------------------------------

  function real phase_offset;
    input integer div;
    input integer cphase;
    input integer fphase;
    real period;
    real offset;
    begin
      period = vco_period * div;
      offset = ((cphase + fphase / 8.0) - (FB_CPHASE + FB_FPHASE / 8.0)) * vco_period;
      while (offset < 0.0)
        offset = offset + period;
      while (offset >= period)
        offset = offset - period;
      phase_offset = offset;
    end
  endfunction

  reg clk_op  = 1'b0;
  reg clk_os  = 1'b0;
  reg clk_os2 = 1'b0;
  reg clk_os3 = 1'b0;

  // Each edge time is computed from the start of the epoch, so rounding to
  // the time precision does not accumulate.
  always begin : gen_op
    integer my_epoch;
    integer k;
    real    half;
    real    offset;
    real    next_edge;
    clk_op = 1'b0;
    wait (running);
    my_epoch = epoch;
    half     = vco_period * CLKOP_DIV / 2.0;
    offset   = phase_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    k        = 0;
    while (running && my_epoch == epoch && CLKOP_ENABLE == "ENABLED") begin
      next_edge = start_time + offset + k * half;
      // verilator lint_off ZERODLY
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      if (running && my_epoch == epoch)
        clk_op = ~k[0];
      k = k + 1;
    end
    if (CLKOP_ENABLE != "ENABLED")
      wait (!running);
  end

  always begin : gen_os
    integer my_epoch;
    integer k;
    real    half;
    real    offset;
    real    next_edge;
    clk_os = 1'b0;
    wait (running);
    my_epoch = epoch;
    half     = vco_period * CLKOS_DIV / 2.0;
    offset   = phase_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    k        = 0;
    while (running && my_epoch == epoch && CLKOS_ENABLE == "ENABLED") begin
      next_edge = start_time + offset + k * half;
      // verilator lint_off ZERODLY
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      if (running && my_epoch == epoch)
        clk_os = ~k[0];
      k = k + 1;
    end
    if (CLKOS_ENABLE != "ENABLED")
      wait (!running);
  end

  always begin : gen_os2
    integer my_epoch;
    integer k;
    real    half;
    real    offset;
    real    next_edge;
    clk_os2 = 1'b0;
    wait (running);
    my_epoch = epoch;
    half     = vco_period * CLKOS2_DIV / 2.0;
    offset   = phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    k        = 0;
    while (running && my_epoch == epoch && CLKOS2_ENABLE == "ENABLED") begin
      next_edge = start_time + offset + k * half;
      // verilator lint_off ZERODLY
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      if (running && my_epoch == epoch)
        clk_os2 = ~k[0];
      k = k + 1;
    end
    if (CLKOS2_ENABLE != "ENABLED")
      wait (!running);
  end

  always begin : gen_os3
    integer my_epoch;
    integer k;
    real    half;
    real    offset;
    real    next_edge;
    clk_os3 = 1'b0;
    wait (running);
    my_epoch = epoch;
    half     = vco_period * CLKOS3_DIV / 2.0;
    offset   = phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    k        = 0;
    while (running && my_epoch == epoch && CLKOS3_ENABLE == "ENABLED") begin
      next_edge = start_time + offset + k * half;
      // verilator lint_off ZERODLY
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      if (running && my_epoch == epoch)
        clk_os3 = ~k[0];
      k = k + 1;
    end
    if (CLKOS3_ENABLE != "ENABLED")
      wait (!running);
  end

  // --------------------------------------------------------------------------
  // Loss of lock
  // --------------------------------------------------------------------------

  reg lock_lost = 1'b0;

  task lose_lock;
    input real length_ns;
    begin
      lock_lost = 1'b1;
      #(length_ns * 1000.0);
      lock_lost = 1'b0;
    end
  endtask

  assign CLKOP    = clk_op;
  assign CLKOS    = clk_os;
  assign CLKOS2   = clk_os2;
  assign CLKOS3   = clk_os3;
  assign LOCK     = locked & ~lock_lost;
  assign INTLOCK  = locked & ~lock_lost;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FB_SEL == 0) ? clk_op : (FB_SEL == 1) ? clk_os :
                    (FB_SEL == 2) ? clk_os2 : clk_os3;

endmodule

// verilator lint_on BLKSEQ
// verilator lint_on PROCASSINIT
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WIDTHEXPAND

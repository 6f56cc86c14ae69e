// ----------------------------------------------------------------------------
// shell_sdram_channel.v  SDRAM channel with core speed bridge
// ----------------------------------------------------------------------------
// Commands, write beats and returning entries cross between the core and
// sdram domains through three asynchronous FIFOs. Read beats and chunk done
// marks share the return FIFO, so dones stay in command order with the read
// data. A read chunk's done pulse follows its rlast beat by one cycle.
//
// Channel reset (reset_request, or the core reset) is a level request to the
// sdram domain. From the request the channel takes no command and no write
// beat. The controller finishes the burst on the pins, precharges all banks,
// waits until every return entry of the bursts it started has reached the
// core side, and then holds itself and its FIFOs in reset while it keeps the
// DRAM refreshed. Read beats and dones keep being delivered until then, and
// `up` falls only after the last of them, so a chunk that the subsystem ends
// with an error when `up` falls was never started on the pins and never will
// be. `up` returns after the controller has initialized again. Nothing is
// delivered while up is low. Only sdram_rst_n resets the sdram domain
// asynchronously.
// Both resets must already be released synchronously to their own clocks.

module shell_sdram_channel #(
  parameter INIT_CYCLES      = 10000,
  parameter REFRESH_INTERVAL = 750,
  parameter READ_LATENCY     = 7
) (
  input         core_clk,
  input         core_rst_n,
  input         sdram_clk,
  input         sdram_rst_n,
  input         sdram_out_clk,
  input         reset_request,
  output        up,
  input         cmd_valid,
  output        cmd_ready,
  input         cmd_write,
  input  [19:0] cmd_line,
  input         wvalid,
  output        wready,
  input  [63:0] wdata,
  input  [7:0]  wstrb,
  input         wlast,
  output        rvalid,
  output [63:0] rdata,
  output        rlast,
  output        done,
  output        sd_clk,
  output        sd_cke,
  output        sd_cs_n,
  output        sd_ras_n,
  output        sd_cas_n,
  output        sd_we_n,
  output [1:0]  sd_ba,
  output [12:0] sd_a,
  output [3:0]  sd_dqm,
  inout  [31:0] sd_dq
);

  localparam WD_LOG2  = 6;
  localparam RET_LOG2 = 6;

  // ==========================================================================
  // Core side
  // ==========================================================================

  localparam [2:0] C_DOWN    = 3'd0;
  localparam [2:0] C_RELEASE = 3'd1;
  localparam [2:0] C_WAIT    = 3'd2;
  localparam [2:0] C_UP      = 3'd3;
  localparam [2:0] C_DRAIN   = 3'd4;

  wire ready_cs;
  wire quiesced_cs;
  wire sd_ready;
  wire sd_quiesced;

  common_sync2 #(.WIDTH(2)) u_sync_status (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({sd_ready, sd_quiesced}),
    .q     ({ready_cs, quiesced_cs})
  );

  wire cmd_wr_ready;
  wire cmd_wr_active;
  wire wd_wr_ready;
  wire wd_wr_active;
  wire ret_rd_valid;
  wire ret_rd_active;
  wire [65:0] ret_rd_data;

  wire fifos_active = cmd_wr_active && wd_wr_active && ret_rd_active;

  wire [4:0]        unused_cmd_wr_level;
  wire [4:0]        unused_cmd_rd_level;
  wire              unused_cmd_rd_active;
  wire [WD_LOG2:0]  unused_wd_wr_level;
  wire              unused_wd_rd_active;
  wire              unused_ret_wr_ready;
  wire              sd_ret_active;
  wire [RET_LOG2:0] unused_ret_rd_level;

  reg  [2:0] core_state;
  reg  [2:0] core_state_next;
  reg        done_pending;
  reg        down_req;
  reg        up_q;

  always @(*) begin
    core_state_next = core_state;
    case (core_state)
      C_DOWN:
        if (quiesced_cs && !reset_request)
          core_state_next = C_RELEASE;
      C_RELEASE:
        if (!quiesced_cs)
          core_state_next = C_WAIT;
      C_WAIT:
        if (reset_request)
          core_state_next = C_DOWN;
        else if (ready_cs && fifos_active)
          core_state_next = C_UP;
      C_UP:
        if (!fifos_active)
          core_state_next = C_DOWN;
        else if (reset_request)
          core_state_next = C_DRAIN;
        else if (!ready_cs)
          core_state_next = C_DOWN;
      C_DRAIN:
        // the controller has quiesced after its last return entry, or the
        // sdram domain was reset; the last entry taken has been delivered
        if ((quiesced_cs || !fifos_active) && !ret_rd_valid && !done_pending)
          core_state_next = C_DOWN;
      default:
        core_state_next = C_DOWN;
    endcase
  end

  wire up_next     = (core_state_next == C_UP) || (core_state_next == C_DRAIN);
  wire accept_next = (core_state_next == C_UP);

  reg accept_q;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_state <= C_DOWN;
      down_req   <= 1'b1;
      up_q       <= 1'b0;
      accept_q   <= 1'b0;
    end else begin
      core_state <= core_state_next;
      down_req   <= (core_state_next == C_DOWN) || (core_state_next == C_DRAIN);
      up_q       <= up_next;
      accept_q   <= accept_next;
    end

  assign up        = up_q;
  assign cmd_ready = accept_q && cmd_wr_ready;
  assign wready    = accept_q && wd_wr_ready;

  // Return entries: {data beat, last of chunk, data}
  reg        rvalid_q;
  reg        rlast_q;
  reg [63:0] rdata_q;
  reg        done_q;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rvalid_q     <= 1'b0;
      rlast_q      <= 1'b0;
      done_pending <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      rvalid_q     <= ret_rd_valid && ret_rd_data[65] && up_next;
      rlast_q      <= ret_rd_data[64];
      done_pending <= ret_rd_valid && ret_rd_data[64] && up_next;
      done_q       <= done_pending && up_next;
    end

  always @(posedge core_clk)
    rdata_q <= ret_rd_data[63:0];

  assign rvalid = rvalid_q;
  assign rlast  = rlast_q && rvalid_q;
  assign rdata  = rdata_q;
  assign done   = done_q;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  wire sd_down_req;

  common_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_down (
    .clk   (sdram_clk),
    .rst_n (sdram_rst_n),
    .d     (down_req),
    .q     (sd_down_req)
  );

  wire        sd_fifo_flush;
  wire        sd_fifo_rst_n = sdram_rst_n && !sd_fifo_flush;

  wire        sd_cmd_valid;
  wire        sd_cmd_pop;
  wire [20:0] sd_cmd_data;

  common_async_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) u_cmd_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (cmd_valid && accept_q),
    .wr_ready  (cmd_wr_ready),
    .wr_data   ({cmd_write, cmd_line}),
    .wr_level  (unused_cmd_wr_level),
    .wr_active (cmd_wr_active),
    .rd_clk    (sdram_clk),
    .rd_rst_n  (sd_fifo_rst_n),
    .rd_valid  (sd_cmd_valid),
    .rd_ready  (sd_cmd_pop),
    .rd_data   (sd_cmd_data),
    .rd_level  (unused_cmd_rd_level),
    .rd_active (unused_cmd_rd_active)
  );

  // wlast is implied by the beat count of the chunk and is not carried
  wire              unused_wlast = wlast;
  wire              sd_wd_valid;
  wire              sd_wd_pop;
  wire [71:0]       sd_wd_data;
  wire [WD_LOG2:0]  sd_wd_level;

  common_async_fifo #(.WIDTH(72), .DEPTH_LOG2(WD_LOG2)) u_wd_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_valid  (wvalid && accept_q),
    .wr_ready  (wd_wr_ready),
    .wr_data   ({wstrb, wdata}),
    .wr_level  (unused_wd_wr_level),
    .wr_active (wd_wr_active),
    .rd_clk    (sdram_clk),
    .rd_rst_n  (sd_fifo_rst_n),
    .rd_valid  (sd_wd_valid),
    .rd_ready  (sd_wd_pop),
    .rd_data   (sd_wd_data),
    .rd_level  (sd_wd_level),
    .rd_active (unused_wd_rd_active)
  );

  wire              sd_ret_valid;
  wire [65:0]       sd_ret_data;
  wire [RET_LOG2:0] sd_ret_level;

  common_async_fifo #(.WIDTH(66), .DEPTH_LOG2(RET_LOG2)) u_ret_fifo (
    .wr_clk    (sdram_clk),
    .wr_rst_n  (sd_fifo_rst_n),
    .wr_valid  (sd_ret_valid),
    .wr_ready  (unused_ret_wr_ready),
    .wr_data   (sd_ret_data),
    .wr_level  (sd_ret_level),
    .wr_active (sd_ret_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (ret_rd_valid),
    .rd_ready  (1'b1),
    .rd_data   (ret_rd_data),
    .rd_level  (unused_ret_rd_level),
    .rd_active (ret_rd_active)
  );

  // ==========================================================================
  // Sdram side
  // ==========================================================================

  wire        ctl_cke;
  wire        ctl_cs_n;
  wire        ctl_ras_n;
  wire        ctl_cas_n;
  wire        ctl_we_n;
  wire [1:0]  ctl_ba;
  wire [12:0] ctl_a;
  wire [3:0]  ctl_dqm;
  wire [31:0] ctl_dq_out;
  wire [3:0]  ctl_dq_oe;
  wire [31:0] ctl_dq_in;

  shell_sdram_ctrl #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL),
    .READ_LATENCY     (READ_LATENCY),
    .WD_LEVEL_BITS    (WD_LOG2 + 1),
    .RET_LEVEL_BITS   (RET_LOG2 + 1),
    .RET_DEPTH        (1 << RET_LOG2)
  ) u_ctrl (
    .clk        (sdram_clk),
    .rst_n      (sdram_rst_n),
    .down_req   (sd_down_req),
    .ready      (sd_ready),
    .quiesced   (sd_quiesced),
    .fifo_flush (sd_fifo_flush),
    .cmd_valid  (sd_cmd_valid),
    .cmd_pop    (sd_cmd_pop),
    .cmd_write  (sd_cmd_data[20]),
    .cmd_line   (sd_cmd_data[19:0]),
    .wd_valid   (sd_wd_valid),
    .wd_pop     (sd_wd_pop),
    .wd_data    (sd_wd_data[63:0]),
    .wd_strb    (sd_wd_data[71:64]),
    .wd_level   (sd_wd_level),
    .ret_valid  (sd_ret_valid),
    .ret_data   (sd_ret_data),
    .ret_level  (sd_ret_level),
    .ret_active (sd_ret_active),
    .cke        (ctl_cke),
    .cs_n       (ctl_cs_n),
    .ras_n      (ctl_ras_n),
    .cas_n      (ctl_cas_n),
    .we_n       (ctl_we_n),
    .ba         (ctl_ba),
    .a          (ctl_a),
    .dqm        (ctl_dqm),
    .dq_out     (ctl_dq_out),
    .dq_oe      (ctl_dq_oe),
    .dq_in      (ctl_dq_in)
  );

  shell_sdram_phy u_phy (
    .clk      (sdram_clk),
    .out_clk  (sdram_out_clk),
    .cke      (ctl_cke),
    .cs_n     (ctl_cs_n),
    .ras_n    (ctl_ras_n),
    .cas_n    (ctl_cas_n),
    .we_n     (ctl_we_n),
    .ba       (ctl_ba),
    .a        (ctl_a),
    .dqm      (ctl_dqm),
    .dq_out   (ctl_dq_out),
    .dq_oe    (ctl_dq_oe),
    .dq_in    (ctl_dq_in),
    .sd_clk   (sd_clk),
    .sd_cke   (sd_cke),
    .sd_cs_n  (sd_cs_n),
    .sd_ras_n (sd_ras_n),
    .sd_cas_n (sd_cas_n),
    .sd_we_n  (sd_we_n),
    .sd_ba    (sd_ba),
    .sd_a     (sd_a),
    .sd_dqm   (sd_dqm),
    .sd_dq    (sd_dq)
  );

endmodule

// ----------------------------------------------------------------------------
// tb_host_bridge.v  Unit bench of the USB host bridge
// ----------------------------------------------------------------------------
// The bench plays the host through a USB FIFO device model, a register file
// on the register bus in the configuration phase, an interrupt level that
// changes at enabled configuration edges, and a memory port with two
// in-order channels that interleave their read beats and delay their dones.
// Either channel can be held, and then ends its chunks at once with errors.
// The usb clock runs 0.3 % fast against the core clock.
//
// Checked: every response against the packet that caused it, read data
// against the memory model, no register write while a memory write chunk is
// outstanding, at most 16 read chunks reserved plus what the transmit path
// holds while the host takes nothing, register bus requests held stable, and
// a usb domain reset and a core reset in mid-traffic each followed by a
// packet in the first cycle of the link. The host-requested usb reset is
// timed against the last word of its response, and run once with the host
// stalled and read chunks still out at the memory port. Event words come
// once per rising edge, never inside a response, merged while the device
// takes nothing, and after a usb reset only when irq is high. MASK_WRITE
// strobes match the chunk masks beat by beat.
//
// Fault runs force a bridge register or signal from the bench and expect the
// matching check to fire. host.mk lists them with their messages.

`timescale 1ps/1ps

module tb_host_bridge;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg usb_clk  = 1'b0;
  always #10000 core_clk = ~core_clk;
  always #4985  usb_clk  = ~usb_clk;

  reg  core_arst_n = 1'b0;
  reg  usb_arst_n  = 1'b0;
  wire core_rst_n;
  wire usb_rst_n;

  common_reset_sync u_core_rst (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  wire usb_enable;

  common_reset_sync u_usb_rst  (.clk(usb_clk),  .arst_n(usb_arst_n & usb_enable), .rst_n(usb_rst_n));

  // Configuration phase: one enabled cycle in two
  reg cfg_en;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      cfg_en <= 1'b0;
    else
      cfg_en <= !cfg_en;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  wire        rb_req;
  wire        rb_write;
  wire [19:2] rb_addr;
  wire [31:0] rb_wdata;
  reg         rb_ack;
  reg  [31:0] rb_rdata;
  wire        hm_valid;
  reg         hm_ready;
  wire        hm_write;
  wire [20:0] hm_line;
  wire [3:0]  hm_tag;
  wire        hm_wvalid;
  reg         hm_wready;
  wire [63:0] hm_wdata;
  wire [7:0]  hm_wstrb;
  wire        hm_wlast;
  reg         hm_rvalid;
  reg  [63:0] hm_rdata;
  reg         hm_rlast;
  reg  [3:0]  hm_rtag;
  reg         hm_rerror;
  reg         hm_dvalid;
  reg  [3:0]  hm_dtag;
  reg         hm_derror;
  wire        usb_rxf_n;
  wire        usb_txe_n;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  reg         usb_reset_toggle;
  reg  [15:0] usb_reset_delay;
  wire        usb_reset_busy;
  wire [7:0]  usb_reset_count;

  // Interrupt level from the configuration domain, low after the core reset
  reg         irq;
  reg         irq_request;
  reg  [63:0] irq_rise_time;

  always @(posedge core_clk)
    if (!core_rst_n)
      irq <= 1'b0;
    else if (cfg_en) begin
      if (irq_request && !irq)
        irq_rise_time = $time;
      irq <= irq_request;
    end

  shell_host_bridge u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .usb_clk          (usb_clk),
    .usb_rst_n        (usb_rst_n),
    .usb_enable       (usb_enable),
    .usb_reset_toggle (usb_reset_toggle),
    .usb_reset_delay  (usb_reset_delay),
    .usb_reset_busy   (usb_reset_busy),
    .usb_reset_count  (usb_reset_count),
    .cfg_clk          (core_clk),
    .cfg_en           (cfg_en),
    .rb_req           (rb_req),
    .rb_write         (rb_write),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .hm_valid         (hm_valid),
    .hm_ready         (hm_ready),
    .hm_write         (hm_write),
    .hm_line          (hm_line),
    .hm_tag           (hm_tag),
    .hm_wvalid        (hm_wvalid),
    .hm_wready        (hm_wready),
    .hm_wdata         (hm_wdata),
    .hm_wstrb         (hm_wstrb),
    .hm_wlast         (hm_wlast),
    .hm_rvalid        (hm_rvalid),
    .hm_rdata         (hm_rdata),
    .hm_rlast         (hm_rlast),
    .hm_rtag          (hm_rtag),
    .hm_rerror        (hm_rerror),
    .hm_dvalid        (hm_dvalid),
    .hm_dtag          (hm_dtag),
    .hm_derror        (hm_derror),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_data         (usb_data),
    .usb_be           (usb_be),
    .irq              (irq)
  );

  usb_device_model u_dev (
    .clk   (usb_clk),
    .rd_n  (usb_rd_n),
    .wr_n  (usb_wr_n),
    .oe_n  (usb_oe_n),
    .rxf_n (usb_rxf_n),
    .txe_n (usb_txe_n),
    .data  (usb_data),
    .be    (usb_be)
  );

  integer errors;

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR: tb_host_bridge time %0t: %0s", $time, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register file on the register bus
  // --------------------------------------------------------------------------

  reg  [31:0] regs [0:255];
  integer     ack_wait;
  reg         req_seen;
  reg  [19:2] req_addr;
  reg  [31:0] req_wdata;
  reg         req_write;
  integer     reg_writes;
  integer     mem_writes_open;
  reg         fault_dr3;
  reg         fault_dr5;
  reg         fault_usb_early;
  reg         fault_close;
  reg         fault_event_lost;
  reg         fault_event_level;
  reg         fault_event_split;
  reg         fault_event_late;
  reg         fault_event_merge;
  reg         fault_event_reset;
  reg         fault_event_spurious;
  reg         fault_mask_strobe;
  reg         fault_mask_order;
  reg         fault_mask_consume;
  reg         fault_mask_bad;
  reg         fault_op_status;
  reg         fault_mask_derror;
  reg         fault_held;

  // USB_RESET at 0x12008 toggles the request with bit 31 set, as the shell
  // register block does
  localparam [19:0] USB_RESET = 20'h12008;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rb_ack   <= 1'b0;
      req_seen = 1'b0;
      ack_wait = 0;
      usb_reset_toggle <= 1'b0;
      usb_reset_delay  <= 16'd0;
    end else if (cfg_en) begin
      rb_ack <= 1'b0;
      if (rb_req && !rb_ack) begin
        if (!req_seen) begin
          req_seen  = 1'b1;
          req_addr  = rb_addr;
          req_wdata = rb_wdata;
          req_write = rb_write;
          ack_wait  = $urandom % 6;
        end else if (rb_addr !== req_addr || rb_write !== req_write ||
                     (req_write && rb_wdata !== req_wdata))
          fail("register bus request changed before rb_ack");
        if (ack_wait == 0) begin
          rb_ack <= 1'b1;
          if (req_write) begin
            if (mem_writes_open != 0)
              fail("register write while a memory write chunk is outstanding");
            regs[req_addr[9:2]] = req_wdata;
            reg_writes = reg_writes + 1;
            if ({req_addr, 2'b00} == USB_RESET && req_wdata[31]) begin
              usb_reset_toggle <= !usb_reset_toggle;
              usb_reset_delay  <= req_wdata[15:0];
            end
          end
          rb_rdata <= regs[req_addr[9:2]];
          req_seen = 1'b0;
        end else
          ack_wait = ack_wait - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory port: two in-order channels by line parity
  // --------------------------------------------------------------------------

  localparam LINES = 4096;
  localparam CMDQ  = 512;

  reg [63:0] mem [0:LINES*8-1];

  reg        cq_write [0:1][0:CMDQ-1];
  reg [20:0] cq_line  [0:1][0:CMDQ-1];
  reg [3:0]  cq_tag   [0:1][0:CMDQ-1];
  integer    cq_wbase [0:1][0:CMDQ-1];
  integer    cq_head  [0:1];
  integer    cq_tail  [0:1];
  integer    ch_wait  [0:1];
  integer    ch_beat  [0:1];

  reg [63:0] wq_data [0:4095];
  reg [7:0]  wq_strb [0:4095];
  integer    wq_count;
  integer    write_cmds;

  reg [3:0]  dq_tag  [0:255];
  reg        dq_err  [0:255];
  integer    dq_head;
  integer    dq_tail;

  integer    reads_issued;
  integer    max_reads_ahead;
  integer    host_chunks_taken;
  integer    rerror_line;
  integer    derror_line;
  integer    ready_pct;
  integer    done_pct;
  integer    read_allow;
  integer    reads_completed;
  integer    read_chunks_out;
  integer    held_channel;
  integer    mem_cmds;

  // Expected strobes of masked beats in issue order; other beats write all
  reg [7:0]  strb_exp [0:4095];
  integer    strb_head;
  integer    strb_tail;

  function [63:0] pattern;
    input integer index;
    reg [31:0] i;
    begin
      i       = index;
      pattern = {i * 32'h85EBCA6B, i * 32'h9E3779B1 + 32'h7F4A7C15};
    end
  endfunction

  integer k;
  integer c;
  integer b;
  integer pick;
  integer lane;
  reg     cmd_channel;
  reg     beat_sent;
  reg     [63:0] merged;
  integer wq_index;

  always @(posedge core_clk) begin
    hm_rvalid <= 1'b0;
    hm_dvalid <= 1'b0;
    if (!core_rst_n) begin
      hm_ready  <= 1'b0;
      hm_wready <= 1'b0;
      for (c = 0; c < 2; c = c + 1) begin
        cq_head[c] = 0;
        cq_tail[c] = 0;
        ch_wait[c] = 0;
        ch_beat[c] = 0;
      end
      wq_count        = 0;
      write_cmds      = 0;
      dq_head         = 0;
      dq_tail         = 0;
      mem_writes_open = 0;
    end else begin

      // Commands and write beats
      if (hm_valid && hm_ready) begin
        cmd_channel = ^hm_line;
        c = cmd_channel;
        cq_write[c][cq_tail[c] % CMDQ] = hm_write;
        cq_line[c][cq_tail[c] % CMDQ]  = hm_line;
        cq_tag[c][cq_tail[c] % CMDQ]   = hm_tag;
        cq_wbase[c][cq_tail[c] % CMDQ] = write_cmds * 8;
        cq_tail[c] = cq_tail[c] + 1;
        mem_cmds   = mem_cmds + 1;
        if (hm_write) begin
          write_cmds      = write_cmds + 1;
          mem_writes_open = mem_writes_open + 1;
        end else begin
          reads_issued    = reads_issued + 1;
          read_chunks_out = read_chunks_out + 1;
          if (reads_issued - host_chunks_taken > max_reads_ahead)
            max_reads_ahead = reads_issued - host_chunks_taken;
        end
        if (hm_line >= LINES)
          fail("memory command outside the modelled lines");
      end
      if (hm_wvalid && hm_wready) begin
        if (strb_head != strb_tail) begin
          if (hm_wstrb !== strb_exp[strb_head % 4096]) begin
            fail("write strobes differ from the chunk mask");
            $display("       beat %0d got %h expected %h", strb_head, hm_wstrb, strb_exp[strb_head % 4096]);
          end
          strb_head = strb_head + 1;
        end else if (hm_wstrb !== 8'hFF)
          fail("write strobes not all ones");
        if (hm_wlast !== ((wq_count % 8) == 7))
          fail("hm_wlast on the wrong beat");
        wq_data[wq_count % 4096] = hm_wdata;
        wq_strb[wq_count % 4096] = hm_wstrb;
        wq_count = wq_count + 1;
      end
      hm_ready  <= ($urandom % 100) < ready_pct;
      hm_wready <= ($urandom % 100) < ready_pct;

      // Channel heads: writes land whole, reads return beat by beat
      beat_sent = 1'b0;
      pick = $urandom % 2;
      for (k = 0; k < 2; k = k + 1) begin
        c = (pick + k) % 2;
        if (cq_head[c] != cq_tail[c]) begin
          if (ch_wait[c] > 0 && c != held_channel)
            ch_wait[c] = ch_wait[c] - 1;
          else if (cq_write[c][cq_head[c] % CMDQ]) begin
            if (wq_count >= cq_wbase[c][cq_head[c] % CMDQ] + 8) begin
              for (b = 0; b < 8; b = b + 1) begin
                wq_index = (cq_wbase[c][cq_head[c] % CMDQ] + b) % 4096;
                merged   = mem[cq_line[c][cq_head[c] % CMDQ] * 8 + b];
                for (lane = 0; lane < 8; lane = lane + 1)
                  if (wq_strb[wq_index][lane])
                    merged[lane * 8 +: 8] = wq_data[wq_index][lane * 8 +: 8];
                mem[cq_line[c][cq_head[c] % CMDQ] * 8 + b] = merged;
              end
              dq_tag[dq_tail % 256] = cq_tag[c][cq_head[c] % CMDQ];
              dq_err[dq_tail % 256] = (cq_line[c][cq_head[c] % CMDQ] == derror_line) || (c == held_channel);
              dq_tail    = dq_tail + 1;
              cq_head[c] = cq_head[c] + 1;
              ch_wait[c] = $urandom % 12;
            end
          end else if (!beat_sent &&
                       (ch_beat[c] != 0 || read_allow < 0 || reads_completed < read_allow)) begin
            beat_sent = 1'b1;
            hm_rvalid <= 1'b1;
            hm_rdata  <= mem[cq_line[c][cq_head[c] % CMDQ] * 8 + ch_beat[c]];
            hm_rtag   <= cq_tag[c][cq_head[c] % CMDQ];
            hm_rlast  <= (ch_beat[c] == 7);
            hm_rerror <= (cq_line[c][cq_head[c] % CMDQ] == rerror_line) || (c == held_channel);
            ch_beat[c] = ch_beat[c] + 1;
            if (ch_beat[c] == 8) begin
              ch_beat[c] = 0;
              cq_head[c] = cq_head[c] + 1;
              reads_completed = reads_completed + 1;
              read_chunks_out = read_chunks_out - 1;
              ch_wait[c] = $urandom % 12;
            end
          end
        end
      end

      // Write dones, one per cycle after a random delay
      if (dq_head != dq_tail && ($urandom % 100) < done_pct) begin
        hm_dvalid <= 1'b1;
        hm_dtag   <= dq_tag[dq_head % 256];
        hm_derror <= dq_err[dq_head % 256];
        dq_head   = dq_head + 1;
        mem_writes_open = mem_writes_open - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------

  localparam OP_NOP       = 4'd0;
  localparam OP_REG_WRITE = 4'd1;
  localparam OP_REG_READ  = 4'd2;
  localparam OP_MEM_WRITE = 4'd3;
  localparam OP_MEM_READ  = 4'd4;
  localparam OP_MASK_WRITE = 4'd5;

  localparam [31:0] EVENT_WORD = 32'hFF00_0000;

  integer    timeout;
  reg [63:0] recv_time;

  // Return slots, the transmit FIFO (512 words) and the word held at the pins
  localparam AHEAD_LIMIT = 16 + 32 + 1;

  task host_recv;
    output [31:0] word;
    begin
      timeout = 0;
      while (u_dev.from_head == u_dev.from_tail && timeout < 400000) begin
        @(posedge usb_clk);
        timeout = timeout + 1;
      end
      if (u_dev.from_head == u_dev.from_tail) begin
        fail("no response word from the FPGA");
        word = 32'hDEAD_DEAD;
      end else begin
        word      = u_dev.from_fpga[u_dev.from_head % 16384];
        recv_time = u_dev.from_time[u_dev.from_head % 16384];
        u_dev.from_head = u_dev.from_head + 1;
      end
    end
  endtask

  task expect_header_text;
    input [3:0]      op;
    input [3:0]      status;
    input [7:0]      count;
    input [15:0]     tag;
    input [8*64-1:0] text;
    reg   [31:0]     word;
    begin
      host_recv(word);
      if (word !== {op, status, count, tag}) begin
        fail(text);
        $display("       got %h expected %h", word, {op, status, count, tag});
      end
    end
  endtask

  task expect_header;
    input [3:0]  op;
    input [3:0]  status;
    input [7:0]  count;
    input [15:0] tag;
    begin
      expect_header_text(op, status, count, tag, "unexpected response header");
    end
  endtask

  // A word that stands where data belongs and reads as an event word
  task check_not_event;
    input [31:0] word;
    input [31:0] expected;
    begin
      if (word === EVENT_WORD && expected !== EVENT_WORD)
        fail("event word inside a response");
    end
  endtask

  // Events are read with a limit of their own, so a missing event fails at
  // once and not at the response time-out
  task expect_event;
    input integer    cycles;
    input [8*64-1:0] text;
    integer          n;
    reg   [31:0]     word;
    begin
      n = 0;
      while (u_dev.from_head == u_dev.from_tail && n < cycles) begin
        @(posedge usb_clk);
        n = n + 1;
      end
      word = 32'hDEAD_DEAD;
      if (u_dev.from_head != u_dev.from_tail) begin
        word      = u_dev.from_fpga[u_dev.from_head % 16384];
        recv_time = u_dev.from_time[u_dev.from_head % 16384];
        u_dev.from_head = u_dev.from_head + 1;
      end
      if (word !== EVENT_WORD) begin
        fail(text);
        $display("       got %h within %0d usb cycles", word, cycles);
      end
    end
  endtask

  task expect_quiet;
    input integer    cycles;
    input [8*64-1:0] text;
    begin
      wait_usb(cycles);
      if (u_dev.from_head != u_dev.from_tail) begin
        fail(text);
        $display("       got %h", u_dev.from_fpga[u_dev.from_head % 16384]);
        u_dev.from_head = u_dev.from_tail;
      end
    end
  endtask

  task set_irq;
    input value;
    begin
      irq_request = value;
      while (irq !== value)
        @(posedge core_clk);
    end
  endtask

  task wait_first_word;
    begin
      timeout = 0;
      while (u_dev.from_head == u_dev.from_tail && timeout < 400000) begin
        @(posedge usb_clk);
        timeout = timeout + 1;
      end
    end
  endtask

  task send_header;
    input [3:0]  op;
    input [7:0]  count;
    input [15:0] tag;
    begin
      u_dev.push_word({op, 4'd0, count, tag});
    end
  endtask

  task reg_write;
    input [19:0] addr;
    input [31:0] value;
    input [15:0] tag;
    begin
      send_header(OP_REG_WRITE, 8'd0, tag);
      u_dev.push_word({12'd0, addr});
      u_dev.push_word(value);
    end
  endtask

  task reg_read_check;
    input [19:0] addr;
    input [31:0] value;
    input [15:0] tag;
    reg   [31:0] word;
    begin
      send_header(OP_REG_READ, 8'd0, tag);
      u_dev.push_word({12'd0, addr});
      expect_header(OP_REG_READ, 4'd0, 8'd0, tag);
      host_recv(word);
      check_not_event(word, value);
      if (word !== value) begin
        fail("register read value");
        $display("       got %h expected %h", word, value);
      end
    end
  endtask

  // Host copy of memory contents, as 32-bit words by line
  reg [31:0] host_mem [0:LINES*16-1];

  task mem_write_send;
    input integer line;
    input integer count;
    input [15:0]  tag;
    integer w;
    reg [31:0] value;
    begin
      send_header(OP_MEM_WRITE, count[7:0], tag);
      u_dev.push_word(line * 64);
      u_dev.push_word(32'd0);
      for (w = 0; w < count * 16; w = w + 1) begin
        value = $urandom;
        host_mem[line * 16 + w] = value;
        u_dev.push_word(value);
      end
    end
  endtask

  task mem_read_send;
    input integer line;
    input integer count;
    input [15:0]  tag;
    begin
      send_header(OP_MEM_READ, count[7:0], tag);
      u_dev.push_word(line * 64);
      u_dev.push_word(32'd0);
    end
  endtask

  // Chunk masks of the next MASK_WRITE, bit i for byte i of the chunk
  reg [63:0] chunk_mask [0:255];

  task mask_write_send;
    input integer line;
    input integer count;
    input [15:0]  tag;
    integer ch;
    integer w;
    integer n;
    reg [31:0] value;
    reg [31:0] kept;
    begin
      send_header(OP_MASK_WRITE, count[7:0], tag);
      u_dev.push_word(line * 64);
      u_dev.push_word(32'd0);
      for (ch = 0; ch < count; ch = ch + 1) begin
        u_dev.push_word(chunk_mask[ch][31:0]);
        u_dev.push_word(chunk_mask[ch][63:32]);
        for (n = 0; n < 8; n = n + 1) begin
          strb_exp[strb_tail % 4096] = chunk_mask[ch][n * 8 +: 8];
          strb_tail = strb_tail + 1;
        end
        for (w = 0; w < 16; w = w + 1) begin
          value = $urandom;
          kept  = host_mem[(line + ch) * 16 + w];
          for (n = 0; n < 4; n = n + 1)
            if (chunk_mask[ch][w * 4 + n])
              kept[n * 8 +: 8] = value[n * 8 +: 8];
          host_mem[(line + ch) * 16 + w] = kept;
          u_dev.push_word(value);
        end
      end
    end
  endtask

  // A MASK_WRITE that writes nothing. Its words read as NOP headers, so a
  // bridge that consumes too few of them answers with NOPs at once.
  task mask_write_bad;
    input [31:0] pa_lo;
    input [31:0] pa_hi;
    input integer count;
    input [15:0]  tag;
    integer w;
    begin
      send_header(OP_MASK_WRITE, count[7:0], tag);
      u_dev.push_word(pa_lo);
      u_dev.push_word(pa_hi);
      for (w = 0; w < count * 18; w = w + 1)
        u_dev.push_word(32'h0000_B000 + w);
    end
  endtask

  task mem_read_receive_split;
    input integer line;
    input integer count;
    input [3:0]   status;
    input [3:0]   close_status;
    input [15:0]  tag;
    integer w;
    reg [31:0] word;
    begin
      expect_header(OP_MEM_READ, status, count[7:0], tag);
      for (w = 0; w < count * 16; w = w + 1) begin
        host_recv(word);
        check_not_event(word, host_mem[line * 16 + w]);
        if (word !== host_mem[line * 16 + w] && close_status == 4'd0) begin
          fail("memory read data");
          $display("       line %0d word %0d got %h expected %h", line + w / 16, w % 16, word,
                   host_mem[line * 16 + w]);
        end
        if (w % 16 == 15)
          host_chunks_taken = host_chunks_taken + 1;
      end
      host_recv(word);
      check_not_event(word, {OP_MEM_READ, close_status, count[7:0], tag});
      if (word !== {OP_MEM_READ, close_status, count[7:0], tag}) begin
        fail("memory read closing word");
        $display("       got %h expected %h", word, {OP_MEM_READ, close_status, count[7:0], tag});
      end
    end
  endtask

  task mem_read_receive;
    input integer line;
    input integer count;
    input [3:0]   status;
    input [15:0]  tag;
    begin
      mem_read_receive_split(line, count, status, status, tag);
    end
  endtask

  task wait_usb;
    input integer n;
    integer i;
    begin
      for (i = 0; i < n; i = i + 1)
        @(posedge usb_clk);
    end
  endtask

  task wait_memory_idle;
    begin
      timeout = 0;
      while ((cq_head[0] != cq_tail[0] || cq_head[1] != cq_tail[1] || dq_head != dq_tail ||
              u_dut.u_decoder.state != 4'd0) && timeout < 200000) begin
        @(posedge core_clk);
        timeout = timeout + 1;
      end
      if (timeout >= 200000)
        fail("memory port or decoder did not settle");
    end
  endtask

  // --------------------------------------------------------------------------
  // Host-requested usb reset
  // --------------------------------------------------------------------------

  localparam CORE_PS      = 20000;

  // An event at idle reaches the device within ten usb cycles of the
  // rising edge. Behind a response it waits for at most 257 more words at
  // one word every two usb cycles, 5.2 us with the idle latency.
  localparam EVENT_IDLE_CYCLES = 10;
  localparam EVENT_RESPONSE_PS = 64'd5200000;
  localparam RESET_CYCLES = 256;
  localparam START_MIN    = 3;
  localparam START_MAX    = 10;

  reg  [63:0] last_word_time;
  reg  [63:0] word_time_at_fall;
  reg  [63:0] reset_fall_time;
  reg  [63:0] reset_rise_time;
  integer     reset_falls;
  integer     reset_rises;
  integer     reads_out_at_fall;
  integer     words_at_fall;
  reg  [3:0]  state_at_fall;
  reg         usb_rst_last;
  reg         hm_valid_last;

  always @(posedge usb_clk) begin
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0)
      last_word_time = $time;
    if (usb_rst_last === 1'b0 && (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1))
      fail("usb strobe low while the usb domain is in reset");
    usb_rst_last = usb_rst_n;
  end

  always @(negedge usb_rst_n) begin
    reset_fall_time   = $time;
    word_time_at_fall = last_word_time;
    reads_out_at_fall = read_chunks_out;
    words_at_fall     = u_dev.words_from_fpga;
    state_at_fall     = u_dut.u_decoder.state;
    reset_falls       = reset_falls + 1;
  end

  always @(posedge usb_rst_n) begin
    reset_rise_time = $time;
    reset_rises     = reset_rises + 1;
  end

  // A new chunk offer can only come from a packet, never from the flush
  always @(posedge core_clk) begin
    if (core_rst_n && hm_valid && !hm_valid_last && u_dut.u_decoder.state == 4'd12)
      fail("memory chunk offered while the usb crossing is inactive");
    hm_valid_last = hm_valid;
  end

  task wait_reset_cycle;
    input integer falls_before;
    begin
      timeout = 0;
      while ((reset_falls == falls_before || !usb_rst_n) && timeout < 400000) begin
        @(posedge usb_clk);
        timeout = timeout + 1;
      end
      if (timeout >= 400000)
        fail("requested usb reset did not run");
    end
  endtask

  task check_reset_length;
    integer held;
    begin
      held = (reset_rise_time - reset_fall_time) / CORE_PS;
      $display("INFO: usb reset held %0d core cycles", held);
      if (held < RESET_CYCLES || held > RESET_CYCLES + 1)
        fail("usb reset length");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer i;
  integer t_first;
  integer falls_before;
  integer words_before;
  integer start_cycles;
  integer cmds_before;
  reg [7:0]  resets_before;
  reg [63:0] event_wait;
  reg [63:0] close_time;
  reg [31:0] word;

  initial begin
    errors            = 0;
    reg_writes        = 0;
    mem_writes_open   = 0;
    reads_issued      = 0;
    max_reads_ahead   = 0;
    host_chunks_taken = 0;
    rerror_line       = -1;
    derror_line       = -1;
    ready_pct         = 70;
    done_pct          = 25;
    fault_dr3         = $test$plusargs("fault_dr3");
    fault_dr5         = $test$plusargs("fault_dr5");
    fault_usb_early   = $test$plusargs("fault_usb_early");
    fault_close       = $test$plusargs("fault_close");
    fault_event_lost     = $test$plusargs("fault_event_lost");
    fault_event_level    = $test$plusargs("fault_event_level");
    fault_event_split    = $test$plusargs("fault_event_split");
    fault_event_late     = $test$plusargs("fault_event_late");
    fault_event_merge    = $test$plusargs("fault_event_merge");
    fault_event_reset    = $test$plusargs("fault_event_reset");
    fault_event_spurious = $test$plusargs("fault_event_spurious");
    fault_mask_strobe    = $test$plusargs("fault_mask_strobe");
    fault_mask_order     = $test$plusargs("fault_mask_order");
    fault_mask_consume   = $test$plusargs("fault_mask_consume");
    fault_mask_bad       = $test$plusargs("fault_mask_bad");
    fault_op_status      = $test$plusargs("fault_op_status");
    fault_mask_derror    = $test$plusargs("fault_mask_derror");
    fault_held           = $test$plusargs("fault_held");
    irq_request       = 1'b0;
    irq_rise_time     = 0;
    held_channel      = -1;
    mem_cmds          = 0;
    strb_head         = 0;
    strb_tail         = 0;
    hm_rvalid         = 1'b0;
    hm_dvalid         = 1'b0;
    hm_rdata          = 64'd0;
    hm_rtag           = 4'd0;
    hm_rlast          = 1'b0;
    hm_rerror         = 1'b0;
    hm_dtag           = 4'd0;
    hm_derror         = 1'b0;
    rb_rdata          = 32'd0;
    read_allow        = -1;
    reads_completed   = 0;
    read_chunks_out   = 0;
    reset_falls       = 0;
    reset_rises       = 0;
    last_word_time    = 0;
    hm_valid_last     = 1'b0;
    usb_rst_last      = 1'b0;
    for (i = 0; i < LINES * 8; i = i + 1)
      mem[i] = pattern(i);
    for (i = 0; i < LINES * 8; i = i + 1) begin
      host_mem[i * 2]     = mem[i][31:0];
      host_mem[i * 2 + 1] = mem[i][63:32];
    end
    for (i = 0; i < 256; i = i + 1)
      regs[i] = 32'd0;

    #100000;
    core_arst_n = 1'b1;
    usb_arst_n  = 1'b1;
    wait_usb(50);

    // NOP and registers
    send_header(OP_NOP, 8'd3, 16'h0001);
    expect_header(OP_NOP, 4'd0, 8'd3, 16'h0001);
    reg_write(20'h00040, 32'hCAFE_0001, 16'h0002);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h0002);
    reg_write(20'h10104, 32'h1234_5678, 16'h0003);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h0003);
    reg_read_check(20'h00040, 32'hCAFE_0001, 16'h0004);
    reg_read_check(20'h10104, 32'h1234_5678, 16'h0005);
    $display("INFO: register phase done");

    // Memory writes and reads, single and multi-chunk
    mem_write_send(16, 4, 16'h0010);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd4, 16'h0010);
    mem_read_send(16, 4, 16'h0011);
    mem_read_receive(16, 4, 4'd0, 16'h0011);
    mem_read_send(100, 1, 16'h0012);
    mem_read_receive(100, 1, 4'd0, 16'h0012);
    $display("INFO: memory phase done");

    // Event at idle: one word for one rising edge, none for the fall
    wait_memory_idle;
    if (fault_event_lost)
      force u_dut.u_usb.event_pending = 1'b0;
    if (fault_event_level)
      force u_dut.u_usb.irq_level_last = 1'b0;
    set_irq(1'b1);
    expect_event(EVENT_IDLE_CYCLES, "no event word at idle within its limit");
    $display("INFO: event at idle taken %0d ns after the rising edge", (recv_time - irq_rise_time) / 1000);
    if (fault_event_lost)
      finish_run;
    expect_quiet(300, "second event word for one rising edge");
    if (fault_event_level)
      finish_run;
    set_irq(1'b0);
    expect_quiet(100, "event word for a falling edge");

    // Event behind a 16-chunk MEM_READ whose header has left
    if (fault_event_split)
      force u_dut.u_usb.response_open = 1'b0;
    if (fault_event_late)
      force u_dut.u_usb.response_open = 1'b1;
    mem_read_send(3300, 16, 16'h00C0);
    wait_first_word;
    set_irq(1'b1);
    mem_read_receive(3300, 16, 4'd0, 16'h00C0);
    close_time = recv_time;
    if (fault_event_late) begin
      wait_usb(300);
      force u_dut.u_usb.response_open = 1'b0;
    end
    expect_event(1000, "no event word right after the MEM_READ response");
    event_wait = recv_time - irq_rise_time;
    $display("INFO: event behind a 16-chunk read: irq rose %0d ns before the closing word, event taken %0d ns after the rise",
             (close_time - irq_rise_time) / 1000, event_wait / 1000);
    if (irq_rise_time >= close_time)
      fail("irq rose after the response it was meant to wait for");
    if (event_wait > EVENT_RESPONSE_PS)
      fail("event waited longer than the rest of a 258-word response");
    if (fault_event_split || fault_event_late)
      finish_run;
    set_irq(1'b0);

    // Event behind a 256-chunk MEM_READ stalled at the memory port after its
    // header, 20 chunks in
    read_allow = reads_completed + 20;
    mem_read_send(3500, 256, 16'h00C1);
    wait_first_word;
    set_irq(1'b1);
    wait_usb(3000);
    read_allow = -1;
    mem_read_receive(3500, 256, 4'd0, 16'h00C1);
    close_time = recv_time;
    expect_event(1000, "no event word right after the MEM_READ response");
    $display("INFO: event behind a 256-chunk read: irq rose %0d ns before the closing word, event taken %0d ns after the rise",
             (close_time - irq_rise_time) / 1000, (recv_time - irq_rise_time) / 1000);
    set_irq(1'b0);

    // Edges merge while the device takes nothing
    if (fault_event_merge)
      force u_dut.u_usb.event_shown = 1'b0;
    u_dev.tx_stall_pct = 100;
    words_before = u_dev.words_from_fpga;
    for (i = 0; i < 5; i = i + 1) begin
      set_irq(1'b1);
      wait_usb(20);
      set_irq(1'b0);
      wait_usb(20);
    end
    wait_usb(200);
    if (u_dev.words_from_fpga != words_before)
      fail("device took a word while it was stalled");
    u_dev.tx_stall_pct = 0;
    expect_event(EVENT_IDLE_CYCLES, "no event word after edges while the device took nothing");
    expect_quiet(400, "events not merged while the device took nothing");
    if (fault_event_merge)
      finish_run;

    // Requested usb reset with irq high: the event is the first word after it
    set_irq(1'b1);
    expect_event(EVENT_IDLE_CYCLES, "no event word at idle within its limit");
    falls_before = reset_falls;
    if (fault_event_reset)
      force u_dut.u_usb.irq_level_last = 1'b1;
    reg_write(USB_RESET, 32'h8000_0000, 16'h00C8);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h00C8);
    wait_reset_cycle(falls_before);
    expect_event(400, "no event word after a usb reset with irq high");
    $display("INFO: event taken %0d ns after the usb reset ended", (recv_time - reset_rise_time) / 1000);
    if (recv_time < reset_rise_time)
      fail("event word for irq high taken before the usb reset ended");
    if (fault_event_reset)
      finish_run;
    send_header(OP_NOP, 8'd0, 16'h00C9);
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h00C9);
    set_irq(1'b0);

    // Usb domain reset with irq low: no event after it
    wait_usb(50);
    if (fault_event_spurious)
      force u_dut.u_usb.event_pending = 1'b1;
    usb_arst_n = 1'b0;
    wait_usb(20);
    usb_arst_n = 1'b1;
    while (!usb_rst_n)
      @(posedge usb_clk);
    if (fault_event_spurious)
      release u_dut.u_usb.event_pending;
    expect_quiet(1000, "event word after a usb reset with irq low");
    if (fault_event_spurious)
      finish_run;
    send_header(OP_NOP, 8'd0, 16'h00CA);
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h00CA);
    $display("INFO: event phase done");

    // MASK_WRITE with masks of 1, 8 in one beat, 8 spread, 63 and no bytes,
    // and a random one, read back whole
    if (fault_mask_strobe)
      force u_dut.u_decoder.hm_wstrb = 8'hFF;
    cmds_before   = mem_cmds;
    chunk_mask[0] = 64'h0000_0020_0000_0000;
    chunk_mask[1] = 64'h0000_0000_FF00_0000;
    chunk_mask[2] = 64'h8040_2010_0804_0201;
    chunk_mask[3] = ~64'h0000_0000_0002_0000;
    chunk_mask[4] = 64'd0;
    chunk_mask[5] = {$urandom, $urandom};
    mask_write_send(3800, 6, 16'h00D0);
    expect_header(OP_MASK_WRITE, 4'd0, 8'd6, 16'h00D0);
    if (mem_cmds != cmds_before + 6 || strb_head != strb_tail)
      fail("MASK_WRITE chunks not all sent with their masks");
    mem_read_send(3800, 6, 16'h00D1);
    mem_read_receive(3800, 6, 4'd0, 16'h00D1);
    if (fault_mask_strobe)
      finish_run;

    // A register write behind a MASK_WRITE waits for its chunks
    done_pct = 2;
    if (fault_mask_order)
      force u_dut.u_decoder.wr_outstanding = 9'd0;
    for (i = 0; i < 20; i = i + 1)
      chunk_mask[i] = {$urandom, $urandom};
    mask_write_send(3820, 20, 16'h00D2);
    reg_write(20'h00014, 32'h0000_0D20, 16'h00D3);
    expect_header(OP_MASK_WRITE, 4'd0, 8'd20, 16'h00D2);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h00D3);
    if (fault_mask_order)
      finish_run;
    done_pct = 25;
    mem_read_send(3820, 20, 16'h00D4);
    mem_read_receive(3820, 20, 4'd0, 16'h00D4);

    // Address errors consume every mask and data word and issue nothing
    if (fault_mask_consume)
      force u_dut.u_decoder.chunk_masked = 1'b0;
    if (fault_mask_bad)
      force u_dut.u_decoder.bad = 1'b0;
    cmds_before = mem_cmds;
    mask_write_bad(32'h0000_0020 + 3900 * 64, 32'd0, 3, 16'h00D8);
    send_header(OP_NOP, 8'd0, 16'h00D9);
    mask_write_bad(3900 * 64, 32'd1, 2, 16'h00DA);
    send_header(OP_NOP, 8'd0, 16'h00DB);
    mask_write_bad(32'h07FF_FFC0, 32'd0, 2, 16'h00DC);
    send_header(OP_NOP, 8'd0, 16'h00DD);
    expect_header_text(OP_MASK_WRITE, 4'd2, 8'd3, 16'h00D8, "bad MASK_WRITE not answered with status 2");
    expect_header_text(OP_NOP, 4'd0, 8'd0, 16'h00D9, "stream out of step after a bad MASK_WRITE");
    expect_header_text(OP_MASK_WRITE, 4'd2, 8'd2, 16'h00DA, "bad MASK_WRITE not answered with status 2");
    expect_header_text(OP_NOP, 4'd0, 8'd0, 16'h00DB, "stream out of step after a bad MASK_WRITE");
    expect_header_text(OP_MASK_WRITE, 4'd2, 8'd2, 16'h00DC, "bad MASK_WRITE not answered with status 2");
    expect_header_text(OP_NOP, 4'd0, 8'd0, 16'h00DD, "stream out of step after a bad MASK_WRITE");
    wait_memory_idle;
    if (mem_cmds != cmds_before)
      fail("memory command for a bad MASK_WRITE");
    if (fault_mask_consume || fault_mask_bad)
      finish_run;

    // Operations 6 to 15 give status 2 and consume nothing after the header
    if (fault_op_status)
      force u_dut.u_decoder.status = 4'd0;
    send_header(4'd6, 8'd5, 16'h00E0);
    send_header(OP_NOP, 8'd0, 16'h00E1);
    send_header(4'd15, 8'd9, 16'h00E2);
    send_header(OP_NOP, 8'd0, 16'h00E3);
    expect_header_text(4'd6, 4'd2, 8'd5, 16'h00E0, "operation 6 or 15 not answered with status 2 alone");
    expect_header_text(OP_NOP, 4'd0, 8'd0, 16'h00E1, "operation 6 or 15 not answered with status 2 alone");
    expect_header_text(4'd15, 4'd2, 8'd9, 16'h00E2, "operation 6 or 15 not answered with status 2 alone");
    expect_header_text(OP_NOP, 4'd0, 8'd0, 16'h00E3, "operation 6 or 15 not answered with status 2 alone");
    if (fault_op_status)
      finish_run;

    // A MASK_WRITE chunk ended with hm_derror gives status 1
    if (fault_mask_derror)
      force u_dut.u_decoder.wr_error = 1'b0;
    derror_line = 3841;
    for (i = 0; i < 3; i = i + 1)
      chunk_mask[i] = {$urandom, $urandom};
    mask_write_send(3840, 3, 16'h00E8);
    expect_header_text(OP_MASK_WRITE, 4'd1, 8'd3, 16'h00E8, "MASK_WRITE status 0 with a chunk ended by hm_derror");
    derror_line = -1;
    if (fault_mask_derror)
      finish_run;
    $display("INFO: masked write phase done");

    // Channel 0 held: its host chunks end at once with errors, and every
    // kind of packet completes with status 1
    if (fault_held) begin
      force u_dut.u_decoder.rd_error    = 1'b0;
      force u_dut.u_decoder.close_error = 1'b0;
      force u_dut.u_decoder.wr_error    = 1'b0;
    end
    held_channel = 0;
    mem_read_send(3850, 4, 16'h00F0);
    expect_header_text(OP_MEM_READ, 4'd1, 8'd4, 16'h00F0, "held channel packet status");
    for (i = 0; i < 64; i = i + 1)
      host_recv(word);
    host_recv(word);
    if (word !== {OP_MEM_READ, 4'd1, 8'd4, 16'h00F0})
      fail("held channel packet status");
    mem_read_send(3850, 40, 16'h00F1);
    mem_read_receive_split(3850, 40, 4'd1, 4'd1, 16'h00F1);
    mem_write_send(3850, 4, 16'h00F2);
    expect_header_text(OP_MEM_WRITE, 4'd1, 8'd4, 16'h00F2, "held channel packet status");
    for (i = 0; i < 4; i = i + 1)
      chunk_mask[i] = {$urandom, $urandom};
    mask_write_send(3850, 4, 16'h00F3);
    expect_header_text(OP_MASK_WRITE, 4'd1, 8'd4, 16'h00F3, "held channel packet status");
    held_channel = -1;
    if (fault_held)
      finish_run;
    mem_read_send(3850, 4, 16'h00F4);
    mem_read_receive(3850, 4, 4'd0, 16'h00F4);
    $display("INFO: held channel phase done");

    // A register write right behind a memory write, packets pipelined,
    // with write dones slowed down
    done_pct = 2;
    if (fault_dr3)
      force u_dut.u_decoder.wr_outstanding = 9'd0;
    mem_write_send(200, 20, 16'h0020);
    reg_write(20'h00010, 32'h0000_0001, 16'h0021);
    mem_read_send(200, 20, 16'h0022);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd20, 16'h0020);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h0021);
    mem_read_receive(200, 20, 4'd0, 16'h0022);
    if (fault_dr3) begin
      release u_dut.u_decoder.wr_outstanding;
      finish_run;
    end
    done_pct = 25;
    $display("INFO: ordering phase done");

    // Bad packets, each answered with status 2 and the stream kept in step
    send_header(4'd7, 8'd0, 16'h0030);
    expect_header(4'd7, 4'd2, 8'd0, 16'h0030);
    send_header(OP_MEM_READ, 8'd1, 16'h0031);
    u_dev.push_word(32'h0800_0000);
    u_dev.push_word(32'd0);
    expect_header(OP_MEM_READ, 4'd2, 8'd1, 16'h0031);
    send_header(OP_MEM_READ, 8'd2, 16'h0032);
    u_dev.push_word(32'h07FF_FFC0);
    u_dev.push_word(32'd0);
    expect_header(OP_MEM_READ, 4'd2, 8'd2, 16'h0032);
    send_header(OP_MEM_READ, 8'd1, 16'h0033);
    u_dev.push_word(32'h0000_0020);
    u_dev.push_word(32'd0);
    expect_header(OP_MEM_READ, 4'd2, 8'd1, 16'h0033);
    send_header(OP_MEM_WRITE, 8'd1, 16'h0034);
    u_dev.push_word(32'h0000_0000);
    u_dev.push_word(32'd1);
    for (i = 0; i < 16; i = i + 1)
      u_dev.push_word(32'hBAD0_0000 + i);
    expect_header(OP_MEM_WRITE, 4'd2, 8'd1, 16'h0034);
    send_header(OP_REG_READ, 8'd0, 16'h0035);
    u_dev.push_word(32'h0010_0000);
    expect_header(OP_REG_READ, 4'd2, 8'd0, 16'h0035);
    send_header(OP_NOP, 8'd0, 16'h0036);
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h0036);
    $display("INFO: bad packet phase done");

    // Channel errors reach the status field
    rerror_line = 301;
    mem_read_send(300, 3, 16'h0040);
    mem_read_receive(300, 3, 4'd1, 16'h0040);
    derror_line = 401;
    mem_write_send(400, 2, 16'h0041);
    expect_header(OP_MEM_WRITE, 4'd1, 8'd2, 16'h0041);
    rerror_line = -1;
    derror_line = -1;

    // The header of a long read covers its first 16 chunks and the closing
    // word all of them
    mem_write_send(500, 255, 16'h0042);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd255, 16'h0042);
    if (fault_close)
      force u_dut.u_decoder.close_error = 1'b0;
    rerror_line = 500 + 254;
    mem_read_send(500, 255, 16'h0043);
    mem_read_receive_split(500, 255, 4'd0, 4'd1, 16'h0043);
    if (fault_close)
      finish_run;
    rerror_line = 500;
    mem_read_send(500, 255, 16'h0044);
    mem_read_receive_split(500, 255, 4'd1, 4'd1, 16'h0044);
    rerror_line = 500 + 16;
    mem_read_send(500, 17, 16'h0045);
    mem_read_receive_split(500, 17, 4'd0, 4'd1, 16'h0045);
    rerror_line = 500 + 15;
    mem_read_send(500, 17, 16'h0046);
    mem_read_receive_split(500, 17, 4'd1, 4'd1, 16'h0046);
    rerror_line = -1;
    mem_read_send(500, 255, 16'h0047);
    mem_read_receive(500, 255, 4'd0, 16'h0047);
    $display("INFO: error phase done");

    // Host stops taking data during a long read
    mem_write_send(1000, 96, 16'h0050);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd96, 16'h0050);
    u_dev.tx_stall_pct = 100;
    reads_issued       = 0;
    host_chunks_taken  = 0;
    max_reads_ahead    = 0;
    if (fault_dr5)
      force u_dut.u_decoder.slot_busy = 16'd0;
    mem_read_send(1000, 96, 16'h0051);
    wait_usb(4000);
    $display("INFO: host stalled: %0d read chunks issued, %0d taken by the host", reads_issued,
             host_chunks_taken);
    if (reads_issued > AHEAD_LIMIT)
      fail("more read chunks issued than reserved return space");
    if (fault_dr5)
      finish_run;
    u_dev.tx_stall_pct = 0;
    mem_read_receive(1000, 96, 4'd0, 16'h0051);
    if (max_reads_ahead > AHEAD_LIMIT)
      fail("read chunks ran ahead of the host by more than the return space");
    $display("INFO: stall phase done, at most %0d chunks ahead of the host", max_reads_ahead);

    // Random stalls in both directions, 256 chunks each way
    u_dev.rx_stall_pct = 30;
    u_dev.tx_stall_pct = 30;
    ready_pct          = 40;
    t_first = $time;
    mem_write_send(1200, 256, 16'h0060);
    mem_read_send(1200, 256, 16'h0061);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd0, 16'h0060);
    mem_read_receive(1200, 256, 4'd0, 16'h0061);
    $display("INFO: stall mix done, 8 KB each way in %0d ns", ($time - t_first) / 1000);
    u_dev.rx_stall_pct = 0;
    u_dev.tx_stall_pct = 0;
    ready_pct          = 70;

    // Throughput without stalls
    t_first = $time;
    mem_read_send(2000, 64, 16'h0070);
    mem_read_receive(2000, 64, 4'd0, 16'h0070);
    $display("INFO: 4 KB read in %0d ns", ($time - t_first) / 1000);
    t_first = $time;
    mem_write_send(2000, 64, 16'h0071);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd64, 16'h0071);
    $display("INFO: 4 KB write in %0d ns", ($time - t_first) / 1000);

    // Usb domain reset in the middle of a read and a write
    mem_write_send(2500, 32, 16'h0080);
    mem_read_send(2500, 200, 16'h0081);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd32, 16'h0080);
    wait_usb(1500);
    usb_arst_n = 1'b0;
    wait_usb(3);
    u_dev.flush;
    mem_write_send(2600, 2, 16'h0082);
    wait_usb(200);
    u_dev.flush;
    wait_usb(20);
    send_header(OP_NOP, 8'd0, 16'h0083);
    usb_arst_n = 1'b1;
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h0083);
    wait_memory_idle;
    reg_read_check(20'h00040, 32'hCAFE_0001, 16'h0084);
    mem_read_send(2500, 32, 16'h0085);
    mem_read_receive(2500, 32, 4'd0, 16'h0085);
    $display("INFO: usb reset phase done");

    // Requested usb reset with no delay: it starts once the device holds
    // the whole response
    wait_memory_idle;
    resets_before = u_dut.usb_reset_count;
    falls_before  = reset_falls;
    words_before = u_dev.words_from_fpga;
    if (fault_usb_early) begin
      force u_dut.u_reset.drained      = 1'b1;
      force u_dut.u_reset.tx_idle_sync = 1'b1;
    end
    reg_write(USB_RESET, 32'h8000_0000, 16'h00A0);
    wait_reset_cycle(falls_before);
    if (words_at_fall != words_before + 1)
      fail("usb reset started before the device took its response");
    if (fault_usb_early)
      finish_run;
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h00A0);
    start_cycles = (reset_fall_time - word_time_at_fall) / CORE_PS;
    $display("INFO: requested usb reset started %0d core cycles after the response", start_cycles);
    if (start_cycles < START_MIN || start_cycles > START_MAX)
      fail("requested usb reset start against its response");
    check_reset_length;
    if (u_dut.usb_reset_count !== resets_before + 8'd1)
      fail("usb reset count after the first request");
    reg_read_check(20'h00040, 32'hCAFE_0001, 16'h00A1);

    // Requested usb reset with a delay of 2,000 cycles. A register read runs
    // inside the delay, then the host stalls behind a 64-chunk read whose
    // first 24 chunks return and whose others are still at the memory port
    // when the reset starts. They return into the flush and are dropped.
    falls_before = reset_falls;
    reg_write(USB_RESET, 32'h8000_07D0, 16'h00B0);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h00B0);
    t_first = $time;
    reg_read_check(20'h00010, 32'h0000_0001, 16'h00B1);
    if (reset_falls != falls_before)
      fail("usb reset started inside its delay");
    read_allow         = reads_completed + 24;
    u_dev.tx_stall_pct = 100;
    mem_read_send(2500, 64, 16'h00B2);
    wait_reset_cycle(falls_before);
    read_allow = -1;
    $display("INFO: reset under load: %0d read chunks out at the memory port, decoder state %0d, %0d us after the response",
             reads_out_at_fall, state_at_fall, (reset_fall_time - t_first) / 1000000);
    if (reads_out_at_fall == 0)
      fail("no read chunk outstanding when the usb reset started");
    if (state_at_fall != 4'd9)
      fail("usb reset did not cut the stalled read");
    check_reset_length;
    u_dev.tx_stall_pct = 0;
    wait_memory_idle;
    if (read_chunks_out != 0)
      fail("read chunks left at the memory port after the flush");
    wait_usb(200);
    if (u_dev.from_head != u_dev.from_tail)
      fail("word from before the usb reset sent after it");
    send_header(OP_NOP, 8'd0, 16'h00B3);
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h00B3);
    mem_read_send(2500, 64, 16'h00B4);
    mem_read_receive(2500, 64, 4'd0, 16'h00B4);
    if (u_dut.usb_reset_count !== resets_before + 8'd2)
      fail("usb reset count after the second request");
    $display("INFO: requested usb reset phase done");

    // Core reset in the middle of a write
    mem_write_send(3000, 40, 16'h0090);
    wait_usb(300);
    core_arst_n = 1'b0;
    wait_usb(10);
    u_dev.flush;
    for (i = 0; i < 40 * 16; i = i + 1)
      host_mem[3000 * 16 + i] = 32'hxxxx_xxxx;
    send_header(OP_NOP, 8'd0, 16'h0091);
    core_arst_n = 1'b1;
    expect_header(OP_NOP, 4'd0, 8'd0, 16'h0091);
    reg_write(20'h00044, 32'hBEEF_0002, 16'h0092);
    expect_header(OP_REG_WRITE, 4'd0, 8'd0, 16'h0092);
    reg_read_check(20'h00044, 32'hBEEF_0002, 16'h0093);
    mem_write_send(3100, 2, 16'h0094);
    expect_header(OP_MEM_WRITE, 4'd0, 8'd2, 16'h0094);
    mem_read_send(3100, 2, 16'h0095);
    mem_read_receive(3100, 2, 4'd0, 16'h0095);
    $display("INFO: core reset phase done");

    finish_run;
  end

  task finish_run;
    begin
      wait_usb(100);
      errors = errors + u_dev.errors;
      $display("INFO: %0d words to the FPGA, %0d words back, %0d register writes",
               u_dev.words_to_fpga, u_dev.words_from_fpga, reg_writes);
      if (errors == 0)
        $display("1 passed, 0 failed");
      else
        $display("0 passed, 1 failed: %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    #(3000 * 1000 * 1000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed: time-out");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// tb_axi_memory.v  AXI4 slave memory model for the engine bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The model keeps its bookkeeping in variables that a clock process updates
// at once, and reads only the address bits it stores.
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL

module tb_axi_memory #(
    parameter WORDS_LOG2 = 13,
    parameter PENDING    = 32,
    parameter LOG_DEPTH  = 4096
) (
    input             clk,
    input             rst_n,

    // behaviour
    input      [6:0]  ready_percent,      // chance of each ready and response
    input      [7:0]  response_delay,     // cycles a burst waits before it may respond
    input      [47:0] error_lo,           // bursts starting in [error_lo, error_hi] get SLVERR
    input      [47:0] error_hi,
    input             corrupt_enable,     // read beats at corrupt_addr return bit 0 flipped
    input      [47:0] corrupt_addr,
    input      [15:0] expect_seed,        // seed the write data is checked against
    input             short_enable,       // a read burst starting at short_addr ends after one beat
    input      [47:0] short_addr,

    // AXI4 slave
    input      [3:0]  s_awid,
    input      [47:0] s_awaddr,
    input      [7:0]  s_awlen,
    input      [2:0]  s_awsize,
    input      [1:0]  s_awburst,
    input      [7:0]  s_awuser,
    input             s_awvalid,
    output reg        s_awready,
    input      [63:0] s_wdata,
    input      [7:0]  s_wstrb,
    input             s_wlast,
    input             s_wvalid,
    output reg        s_wready,
    output reg [3:0]  s_bid,
    output reg [1:0]  s_bresp,
    output reg        s_bvalid,
    input             s_bready,
    input      [3:0]  s_arid,
    input      [47:0] s_araddr,
    input      [7:0]  s_arlen,
    input      [2:0]  s_arsize,
    input      [1:0]  s_arburst,
    input      [7:0]  s_aruser,
    input             s_arvalid,
    output reg        s_arready,
    output reg [3:0]  s_rid,
    output reg [63:0] s_rdata,
    output reg [1:0]  s_rresp,
    output reg        s_rlast,
    output reg        s_rvalid,
    input             s_rready
);

    // ------------------------------------------------------------------------
    // Storage and observations
    // ------------------------------------------------------------------------

    reg [63:0] mem [0:(1<<WORDS_LOG2)-1];

    // burst log in acceptance order
    reg [47:0] log_addr  [0:LOG_DEPTH-1];
    reg [7:0]  log_len   [0:LOG_DEPTH-1];
    reg        log_write [0:LOG_DEPTH-1];
    reg [3:0]  log_id    [0:LOG_DEPTH-1];
    reg [7:0]  log_user  [0:LOG_DEPTH-1];
    reg [2:0]  log_size  [0:LOG_DEPTH-1];
    reg [1:0]  log_burst [0:LOG_DEPTH-1];
    integer    log_busy  [0:LOG_DEPTH-1];   // bursts outstanding before this one
    integer    log_count;

    integer    outstanding;
    integer    max_outstanding;
    integer    page_crossings;
    integer    write_data_errors;
    integer    protocol_errors;
    integer    read_beats_sent;
    integer    reorders;

    // responses for no burst, requested by the bench and sent when the
    // channel is free
    integer    stray_reads;
    integer    stray_writes;
    reg [3:0]  stray_id;

    // ------------------------------------------------------------------------
    // Pending bursts
    // ------------------------------------------------------------------------

    reg        rd_valid [0:PENDING-1];
    reg [3:0]  rd_id    [0:PENDING-1];
    reg [47:0] rd_addr  [0:PENDING-1];
    reg [7:0]  rd_len   [0:PENDING-1];
    reg [7:0]  rd_beat  [0:PENDING-1];
    reg [1:0]  rd_resp  [0:PENDING-1];
    reg        rd_fixed [0:PENDING-1];
    integer    rd_seq   [0:PENDING-1];
    integer    rd_age   [0:PENDING-1];

    reg        wb_valid [0:PENDING-1];
    reg [3:0]  wb_id    [0:PENDING-1];
    reg [1:0]  wb_resp  [0:PENDING-1];
    integer    wb_seq   [0:PENDING-1];
    integer    wb_age   [0:PENDING-1];

    // accepted AW waiting for W data, in order
    reg [47:0] aw_addr  [0:PENDING-1];
    reg [7:0]  aw_len   [0:PENDING-1];
    reg [3:0]  aw_id    [0:PENDING-1];
    reg [1:0]  aw_resp  [0:PENDING-1];
    reg        aw_fixed [0:PENDING-1];
    integer    aw_head;
    integer    aw_tail;
    integer    aw_count;
    integer    w_beat;

    integer    arrival;
    integer    r_current;
    integer    b_current;
    integer    k;
    integer    j;
    integer    slot;
    integer    pick;
    integer    eligible;
    integer    oldest_seq;
    integer    id_oldest [0:15];
    reg [47:0] beat_addr;
    reg [63:0] beat_data;

    function chance;
        input [6:0] percent;
        begin
            chance = (($urandom % 100) < percent);
        end
    endfunction

    function [1:0] burst_response;
        input [47:0] addr;
        input [2:0]  size;
        input [1:0]  burst;
        begin
            if (size != 3'd3 || burst != 2'd1) begin
                burst_response = 2'd2;
            end else if (addr >= error_lo && addr <= error_hi) begin
                burst_response = 2'd2;
            end else begin
                burst_response = 2'd0;
            end
        end
    endfunction

    function crosses_page;
        input [47:0] addr;
        input [7:0]  len;
        reg   [48:0] last;
        begin
            last = {1'b0, addr} + {38'd0, len, 3'b000};
            crosses_page = (last[47:12] != addr[47:12]);
        end
    endfunction

    initial begin
        for (k = 0; k < (1 << WORDS_LOG2); k = k + 1) begin
            mem[k] = 64'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            s_awready         <= 1'b0;
            s_wready          <= 1'b0;
            s_arready         <= 1'b0;
            s_bvalid          <= 1'b0;
            s_rvalid          <= 1'b0;
            s_bid             <= 4'd0;
            s_bresp           <= 2'd0;
            s_rid             <= 4'd0;
            s_rdata           <= 64'd0;
            s_rresp           <= 2'd0;
            s_rlast           <= 1'b0;
            log_count         = 0;
            outstanding       = 0;
            max_outstanding   = 0;
            page_crossings    = 0;
            write_data_errors = 0;
            protocol_errors   = 0;
            read_beats_sent   = 0;
            reorders          = 0;
            stray_reads       = 0;
            stray_writes      = 0;
            stray_id          = 4'd0;
            aw_head           = 0;
            aw_tail           = 0;
            aw_count          = 0;
            w_beat            = 0;
            arrival          = 0;
            r_current         = -1;
            b_current         = -1;
            for (k = 0; k < PENDING; k = k + 1) begin
                rd_valid[k] = 1'b0;
                wb_valid[k] = 1'b0;
            end
        end else begin
            // address channels
            if (s_arvalid && s_arready) begin
                slot = -1;
                for (k = PENDING - 1; k >= 0; k = k - 1) begin
                    if (!rd_valid[k]) slot = k;
                end
                if (slot < 0) begin
                    protocol_errors = protocol_errors + 1;
                end else begin
                    rd_valid[slot] = 1'b1;
                    rd_id[slot]    = s_arid;
                    rd_addr[slot]  = {s_araddr[47:3], 3'b000};
                    rd_len[slot]   = s_arlen;
                    rd_beat[slot]  = 8'd0;
                    rd_resp[slot]  = burst_response(s_araddr, s_arsize, s_arburst);
                    rd_fixed[slot] = (s_arburst == 2'd0);
                    rd_seq[slot]   = arrival;
                    rd_age[slot]   = 0;
                end
                arrival = arrival + 1;
                if (crosses_page(s_araddr, s_arlen)) page_crossings = page_crossings + 1;
                if (log_count < LOG_DEPTH) begin
                    log_addr[log_count]  = s_araddr;
                    log_len[log_count]   = s_arlen;
                    log_write[log_count] = 1'b0;
                    log_id[log_count]    = s_arid;
                    log_user[log_count]  = s_aruser;
                    log_size[log_count]  = s_arsize;
                    log_burst[log_count] = s_arburst;
                    log_busy[log_count]  = outstanding;
                end
                log_count   = log_count + 1;
                outstanding = outstanding + 1;
            end

            if (s_awvalid && s_awready) begin
                if (aw_count == PENDING) begin
                    protocol_errors = protocol_errors + 1;
                end else begin
                    aw_addr[aw_tail]  = {s_awaddr[47:3], 3'b000};
                    aw_len[aw_tail]   = s_awlen;
                    aw_id[aw_tail]    = s_awid;
                    aw_resp[aw_tail]  = burst_response(s_awaddr, s_awsize, s_awburst);
                    aw_fixed[aw_tail] = (s_awburst == 2'd0);
                    aw_tail  = (aw_tail + 1) % PENDING;
                    aw_count = aw_count + 1;
                end
                if (crosses_page(s_awaddr, s_awlen)) page_crossings = page_crossings + 1;
                if (log_count < LOG_DEPTH) begin
                    log_addr[log_count]  = s_awaddr;
                    log_len[log_count]   = s_awlen;
                    log_write[log_count] = 1'b1;
                    log_id[log_count]    = s_awid;
                    log_user[log_count]  = s_awuser;
                    log_size[log_count]  = s_awsize;
                    log_burst[log_count] = s_awburst;
                    log_busy[log_count]  = outstanding;
                end
                log_count   = log_count + 1;
                outstanding = outstanding + 1;
            end

            if (outstanding > max_outstanding) max_outstanding = outstanding;

            // write data
            if (s_wvalid && s_wready) begin
                if (aw_count == 0) begin
                    protocol_errors = protocol_errors + 1;
                end else begin
                    beat_addr = aw_fixed[aw_head] ? aw_addr[aw_head]
                                                  : aw_addr[aw_head] + {37'd0, w_beat[7:0], 3'b000};
                    if (s_wdata != {expect_seed, beat_addr} || s_wstrb != 8'hFF) begin
                        write_data_errors = write_data_errors + 1;
                    end
                    if (aw_resp[aw_head] == 2'd0) begin
                        mem[beat_addr[WORDS_LOG2+2:3]] = s_wdata;
                    end
                    if (s_wlast != (w_beat[7:0] == aw_len[aw_head])) begin
                        protocol_errors = protocol_errors + 1;
                    end
                    if (w_beat[7:0] == aw_len[aw_head]) begin
                        slot = -1;
                        for (k = PENDING - 1; k >= 0; k = k - 1) begin
                            if (!wb_valid[k]) slot = k;
                        end
                        wb_valid[slot] = 1'b1;
                        wb_id[slot]    = aw_id[aw_head];
                        wb_resp[slot]  = aw_resp[aw_head];
                        wb_seq[slot]   = arrival;
                        wb_age[slot]   = 0;
                        arrival = arrival + 1;
                        aw_head  = (aw_head + 1) % PENDING;
                        aw_count = aw_count - 1;
                        w_beat   = 0;
                    end else begin
                        w_beat = w_beat + 1;
                    end
                end
            end

            for (k = 0; k < PENDING; k = k + 1) begin
                if (rd_valid[k]) rd_age[k] = rd_age[k] + 1;
                if (wb_valid[k]) wb_age[k] = wb_age[k] + 1;
            end

            // read data: one beat of a random burst that is the oldest of its ID
            if (s_rvalid && s_rready) begin
                s_rvalid <= 1'b0;
                read_beats_sent = read_beats_sent + 1;
                if (s_rlast && r_current >= 0) begin
                    rd_valid[r_current] = 1'b0;
                    outstanding = outstanding - 1;
                end
                r_current = -1;
            end
            if (r_current == -1 && stray_reads > 0) begin
                s_rvalid    <= 1'b1;
                s_rid       <= stray_id;
                s_rdata     <= 64'd0;
                s_rresp     <= 2'd0;
                s_rlast     <= 1'b1;
                stray_reads = stray_reads - 1;
                r_current   = -2;
            end
            if (r_current == -1 && chance(ready_percent)) begin
                eligible   = 0;
                pick       = -1;
                oldest_seq = -1;
                for (j = 0; j < 16; j = j + 1) id_oldest[j] = -1;
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (rd_valid[k] && (id_oldest[rd_id[k]] < 0 || rd_seq[k] < id_oldest[rd_id[k]])) begin
                        id_oldest[rd_id[k]] = rd_seq[k];
                    end
                end
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (rd_valid[k] && rd_seq[k] == id_oldest[rd_id[k]] && rd_age[k] > response_delay) begin
                        eligible = eligible + 1;
                        if (($urandom % eligible) == 0) pick = k;
                        if (oldest_seq < 0 || rd_seq[k] < oldest_seq) oldest_seq = rd_seq[k];
                    end
                end
                if (pick >= 0) begin
                    if (rd_seq[pick] != oldest_seq) reorders = reorders + 1;
                    beat_addr = rd_fixed[pick] ? rd_addr[pick]
                                               : rd_addr[pick] + {37'd0, rd_beat[pick], 3'b000};
                    beat_data = mem[beat_addr[WORDS_LOG2+2:3]];
                    if (corrupt_enable && beat_addr == {corrupt_addr[47:3], 3'b000}) begin
                        beat_data[0] = ~beat_data[0];
                    end
                    s_rvalid  <= 1'b1;
                    s_rid     <= rd_id[pick];
                    s_rdata   <= (rd_resp[pick] == 2'd0) ? beat_data : 64'hDEAD_DEAD_DEAD_DEAD;
                    s_rresp   <= rd_resp[pick];
                    if (short_enable && rd_addr[pick] == {short_addr[47:3], 3'b000}) begin
                        s_rlast <= 1'b1;
                        rd_beat[pick] = rd_len[pick];
                    end else begin
                        s_rlast <= (rd_beat[pick] == rd_len[pick]);
                    end
                    rd_beat[pick] = rd_beat[pick] + 8'd1;
                    r_current = pick;
                end
            end

            // write responses
            if (s_bvalid && s_bready) begin
                s_bvalid <= 1'b0;
                if (b_current >= 0) begin
                    wb_valid[b_current] = 1'b0;
                    outstanding = outstanding - 1;
                end
                b_current = -1;
            end
            if (b_current == -1 && stray_writes > 0) begin
                s_bvalid     <= 1'b1;
                s_bid        <= stray_id;
                s_bresp      <= 2'd0;
                stray_writes = stray_writes - 1;
                b_current    = -2;
            end
            if (b_current == -1 && chance(ready_percent)) begin
                eligible = 0;
                pick     = -1;
                for (j = 0; j < 16; j = j + 1) id_oldest[j] = -1;
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (wb_valid[k] && (id_oldest[wb_id[k]] < 0 || wb_seq[k] < id_oldest[wb_id[k]])) begin
                        id_oldest[wb_id[k]] = wb_seq[k];
                    end
                end
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (wb_valid[k] && wb_seq[k] == id_oldest[wb_id[k]] && wb_age[k] > response_delay) begin
                        eligible = eligible + 1;
                        if (($urandom % eligible) == 0) pick = k;
                    end
                end
                if (pick >= 0) begin
                    s_bvalid  <= 1'b1;
                    s_bid     <= wb_id[pick];
                    s_bresp   <= wb_resp[pick];
                    b_current = pick;
                end
            end

            // ready signals for the next cycle
            s_arready <= chance(ready_percent);
            s_awready <= chance(ready_percent) && (aw_count < PENDING - 1);
            // W is taken only behind an accepted AW, which AXI allows a slave.
            s_wready  <= chance(ready_percent) && (aw_count > 0);
        end
    end

endmodule

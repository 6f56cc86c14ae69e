// ----------------------------------------------------------------------------
// tb_link_memory.v  Tenant port model for the link framing bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL

module tb_link_memory #(
    parameter WORDS_LOG2 = 13
) (
    input             clk,
    input             rst_n,
    input             decoupled,
    output            drained,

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
    // Behaviour and observations
    // ------------------------------------------------------------------------

    integer    ready_percent;
    integer    delay_max;
    reg [47:0] slverr_lo, slverr_hi;
    reg [47:0] decerr_lo, decerr_hi;
    reg        hold_responses;

    integer    reads;
    integer    writes;
    integer    errors;
    integer    peak;
    reg [7:0]  last_user;

    reg [63:0] mem [0:(1<<WORDS_LOG2)-1];
    integer    k;

    initial begin
        ready_percent  = 60;
        delay_max      = 40;
        slverr_lo      = 48'hFFFF_FFFF_FFFF;
        slverr_hi      = 48'd0;
        decerr_lo      = 48'hFFFF_FFFF_FFFF;
        decerr_hi      = 48'd0;
        hold_responses = 1'b0;
        reads          = 0;
        writes         = 0;
        errors         = 0;
        peak           = 0;
        for (k = 0; k < (1 << WORDS_LOG2); k = k + 1) mem[k] = 64'd0;
    end

    function [1:0] beat_resp;
        input [47:0] addr;
        begin
            if (addr >= decerr_lo && addr <= decerr_hi)      beat_resp = 2'b11;
            else if (addr >= slverr_lo && addr <= slverr_hi) beat_resp = 2'b10;
            else                                             beat_resp = 2'b00;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Outstanding bursts
    // ------------------------------------------------------------------------

    localparam DEPTH = 16;

    reg [47:0] r_addr [0:DEPTH-1];
    reg [7:0]  r_len  [0:DEPTH-1];
    reg [35:0] r_page [0:DEPTH-1];
    integer    r_due  [0:DEPTH-1];
    integer    r_head, r_tail, r_beat;

    reg [47:0] a_addr [0:DEPTH-1];
    reg [7:0]  a_len  [0:DEPTH-1];
    reg [35:0] a_page [0:DEPTH-1];
    reg [1:0]  a_resp [0:DEPTH-1];
    integer    a_head, a_tail, w_beat;

    reg [1:0]  b_resp [0:DEPTH-1];
    reg [35:0] b_page [0:DEPTH-1];
    integer    b_due  [0:DEPTH-1];
    integer    b_head, b_tail;

    integer    now;
    integer    busy;
    reg [47:0] beat_addr;
    reg [1:0]  resp;

    assign drained = decoupled && busy == 0;

    task check_burst;
        input [47:0] addr;
        input [7:0]  len;
        input [2:0]  size;
        input [1:0]  burst;
        input [3:0]  id;
        input [3:0]  want_id;
        reg   [48:0] last;
        begin
            last = {1'b0, addr} + {38'd0, len, 3'b000};
            if (last[47:12] != addr[47:12]) begin
                $display("ERROR memory: burst at %h crosses a 4 KB page", addr);
                errors = errors + 1;
            end
            if (size != 3'd3 || burst != 2'd1 || id != want_id || addr[2:0] != 3'd0) begin
                $display("ERROR memory: burst at %h size %0d burst %0d id %0d", addr, size, burst, id);
                errors = errors + 1;
            end
        end
    endtask

    // A burst of one kind must not meet an unanswered burst of the other kind
    // on its page.
    task check_page;
        input [35:0] page;
        input        is_write;
        integer      n;
        begin
            if (is_write) begin
                for (n = r_head; n < r_tail; n = n + 1) begin
                    if (r_page[n % DEPTH] == page) begin
                        $display("ERROR memory: write to page %h while a read of it is unanswered", page);
                        errors = errors + 1;
                    end
                end
            end else begin
                for (n = a_head; n < a_tail; n = n + 1) begin
                    if (a_page[n % DEPTH] == page) begin
                        $display("ERROR memory: read of page %h while a write to it is unanswered", page);
                        errors = errors + 1;
                    end
                end
                for (n = b_head; n < b_tail; n = n + 1) begin
                    if (b_page[n % DEPTH] == page) begin
                        $display("ERROR memory: read of page %h while a write to it is unanswered", page);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n || decoupled) begin
            s_awready <= 1'b0;
            s_wready  <= 1'b0;
            s_arready <= 1'b0;
            s_bvalid  <= 1'b0;
            s_rvalid  <= 1'b0;
            s_rlast   <= 1'b0;
            r_head = 0; r_tail = 0; r_beat = 0;
            a_head = 0; a_tail = 0; w_beat = 0;
            b_head = 0; b_tail = 0;
            busy   = 0;
            if (!rst_n) now = 0;
        end else begin
            now = now + 1;

            if (s_arvalid && s_arready) begin
                check_burst(s_araddr, s_arlen, s_arsize, s_arburst, s_arid, 4'd0);
                check_page(s_araddr[47:12], 1'b0);
                r_addr[r_tail % DEPTH] = s_araddr;
                r_len[r_tail % DEPTH]  = s_arlen;
                r_page[r_tail % DEPTH] = s_araddr[47:12];
                r_due[r_tail % DEPTH]  = now + $urandom % (delay_max + 1);
                r_tail    = r_tail + 1;
                reads     = reads + 1;
                last_user = s_aruser;
            end
            if (s_awvalid && s_awready) begin
                check_burst(s_awaddr, s_awlen, s_awsize, s_awburst, s_awid, 4'd1);
                check_page(s_awaddr[47:12], 1'b1);
                a_addr[a_tail % DEPTH] = s_awaddr;
                a_len[a_tail % DEPTH]  = s_awlen;
                a_page[a_tail % DEPTH] = s_awaddr[47:12];
                a_resp[a_tail % DEPTH] = 2'b00;
                a_tail    = a_tail + 1;
                writes    = writes + 1;
                last_user = s_awuser;
            end

            if (s_wvalid && s_wready) begin
                if (a_head == a_tail) begin
                    $display("ERROR memory: W beat with no write address");
                    errors = errors + 1;
                end else begin
                    beat_addr = a_addr[a_head % DEPTH] + w_beat * 8;
                    resp = beat_resp(beat_addr);
                    if (resp == 2'b00) mem[beat_addr[WORDS_LOG2+2:3]] = s_wdata;
                    if (resp > a_resp[a_head % DEPTH]) a_resp[a_head % DEPTH] = resp;
                    if (s_wstrb != 8'hFF) begin
                        $display("ERROR memory: write strobes %h", s_wstrb);
                        errors = errors + 1;
                    end
                    if (s_wlast != (w_beat == a_len[a_head % DEPTH])) begin
                        $display("ERROR memory: WLAST on beat %0d of %0d", w_beat, a_len[a_head % DEPTH] + 1);
                        errors = errors + 1;
                    end
                    if (w_beat == a_len[a_head % DEPTH]) begin
                        b_resp[b_tail % DEPTH] = a_resp[a_head % DEPTH];
                        b_page[b_tail % DEPTH] = a_page[a_head % DEPTH];
                        b_due[b_tail % DEPTH]  = now + $urandom % (delay_max + 1);
                        b_tail = b_tail + 1;
                        a_head = a_head + 1;
                        w_beat = 0;
                    end else begin
                        w_beat = w_beat + 1;
                    end
                end
            end

            if (s_rvalid && s_rready) begin
                s_rvalid <= 1'b0;
                if (s_rlast) begin
                    r_head = r_head + 1;
                    r_beat = 0;
                end else begin
                    r_beat = r_beat + 1;
                end
            end else if (!s_rvalid && r_head != r_tail && !hold_responses &&
                         now >= r_due[r_head % DEPTH] && ($urandom % 100) < ready_percent) begin
                beat_addr = r_addr[r_head % DEPTH] + r_beat * 8;
                resp      = beat_resp(beat_addr);
                s_rvalid <= 1'b1;
                s_rid    <= 4'd0;
                s_rresp  <= resp;
                s_rdata  <= resp == 2'b00 ? mem[beat_addr[WORDS_LOG2+2:3]] : 64'hDEAD_DEAD_DEAD_DEAD;
                s_rlast  <= r_beat == r_len[r_head % DEPTH];
            end

            if (s_bvalid && s_bready) begin
                s_bvalid <= 1'b0;
                b_head = b_head + 1;
            end else if (!s_bvalid && b_head != b_tail && !hold_responses &&
                         now >= b_due[b_head % DEPTH] && ($urandom % 100) < ready_percent) begin
                s_bvalid <= 1'b1;
                s_bid    <= 4'd1;
                s_bresp  <= b_resp[b_head % DEPTH];
            end

            busy = (r_tail - r_head) + (a_tail - a_head) + (b_tail - b_head);
            if (busy > peak) peak = busy;
            if (busy > 8) begin
                $display("ERROR memory: %0d bursts unanswered", busy);
                errors = errors + 1;
            end

            s_arready <= ($urandom % 100) < ready_percent;
            s_awready <= ($urandom % 100) < ready_percent;
            s_wready  <= (a_head != a_tail) && ($urandom % 100) < ready_percent;
        end
    end

endmodule

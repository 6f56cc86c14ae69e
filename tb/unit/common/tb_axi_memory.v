// ----------------------------------------------------------------------------
// tb_axi_memory.v  AXI4 slave memory model for the unit benches
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The model keeps its bookkeeping in variables that a clock process updates
// at once, and reads only the address bits it stores.
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL

module tb_axi_memory #(
    parameter WORDS_LOG2  = 13,
    parameter PENDING     = 32,
    parameter LOG_DEPTH   = 4096,
    // 1 when the model stands for a subsystem tenant port (link framing bench)
    parameter TENANT_PORT = 0,
    parameter READ_ID     = 0,
    parameter WRITE_ID    = 1,
    parameter OPEN_LIMIT  = 8
) (
    input             clk,
    input             rst_n,

    // tenant port only
    input             decoupled,
    output            drained,

    // behaviour, driven by the engine bench and unused on a tenant port
    input      [6:0]  ready_chance,       // chance of each ready and response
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
    // Tenant port behaviour, set by name from the framing bench
    // ------------------------------------------------------------------------

    integer    ready_percent;
    integer    delay_max;            // a burst waits up to this many more cycles, at random
    reg [47:0] slverr_lo, slverr_hi; // beats in the range answer SLVERR
    reg [47:0] decerr_lo, decerr_hi; // beats in the range answer DECERR
    reg        hold_responses;       // no R beat or B starts while set
    reg        hold_aw;              // AWREADY stays low while set

    // W stall script: the beat at w_stall_at of every write burst (-2 for
    // the last beat, -1 for none) is held with wready low for exactly
    // w_stall_cycles cycles of wvalid, and then taken in the next cycle.
    integer    w_stall_at;
    integer    w_stall_cycles;
    integer    w_stall_seen;
    integer    w_stalls;

    initial begin
        w_stall_at     = -1;
        w_stall_cycles = 0;
        w_stall_seen   = 0;
        w_stalls       = 0;
        ready_percent  = 60;
        delay_max      = TENANT_PORT ? 40 : 0;
        slverr_lo      = 48'hFFFF_FFFF_FFFF;
        slverr_hi      = 48'd0;
        decerr_lo      = 48'hFFFF_FFFF_FFFF;
        decerr_hi      = 48'd0;
        hold_responses = 1'b0;
        hold_aw        = 1'b0;
    end

    // The tenant port leaves the engine bench's inputs open, so they are
    // replaced by constants here rather than read as z.
    wire [6:0]  chance_percent = TENANT_PORT ? ready_percent[6:0] : ready_chance;
    wire [31:0] delay_least    = TENANT_PORT ? 32'd0 : {24'd0, response_delay};
    wire [47:0] error_from     = TENANT_PORT ? 48'hFFFF_FFFF_FFFF : error_lo;
    wire [47:0] error_to       = TENANT_PORT ? 48'd0 : error_hi;
    wire        corrupt_on     = !TENANT_PORT && corrupt_enable;
    wire        short_on       = !TENANT_PORT && short_enable;
    wire        decouple_on    = TENANT_PORT && decoupled;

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

    // bursts open at the end of each cycle, their peak, and the ERROR lines
    // of a tenant port
    integer    busy;
    integer    peak;
    integer    errors;
    integer    reads;
    integer    writes;
    reg [7:0]  last_user;

    // responses for no burst, requested by the bench and sent when the
    // channel is free
    integer    stray_reads;
    integer    stray_writes;
    reg [3:0]  stray_id;

    assign drained = decoupled && busy == 0;

    initial begin
        busy   = 0;
        peak   = 0;
        errors = 0;
        reads  = 0;
        writes = 0;
    end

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
    integer    rd_extra [0:PENDING-1];

    reg        wb_valid [0:PENDING-1];
    reg [3:0]  wb_id    [0:PENDING-1];
    reg [1:0]  wb_resp  [0:PENDING-1];
    reg [47:0] wb_addr  [0:PENDING-1];
    reg [7:0]  wb_len   [0:PENDING-1];
    integer    wb_seq   [0:PENDING-1];
    integer    wb_age   [0:PENDING-1];
    integer    wb_extra [0:PENDING-1];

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
    reg [1:0]  resp;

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
            end else if (addr >= error_from && addr <= error_to) begin
                burst_response = 2'd2;
            end else begin
                burst_response = 2'd0;
            end
        end
    endfunction

    // the worse of a burst's response and the beat ranges' response
    function [1:0] beat_response;
        input [47:0] addr;
        input [1:0]  burst_resp;
        begin
            if (addr >= decerr_lo && addr <= decerr_hi)      beat_response = 2'b11;
            else if (addr >= slverr_lo && addr <= slverr_hi) beat_response = 2'b10;
            else                                             beat_response = 2'b00;
            if (burst_resp > beat_response) beat_response = burst_resp;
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

    function overlaps;
        input [47:0] addr;
        input [7:0]  len;
        input [47:0] other_addr;
        input [7:0]  other_len;
        begin
            overlaps = addr < other_addr + {37'd0, other_len, 3'b000} + 48'd8 &&
                       other_addr < addr + {37'd0, len, 3'b000} + 48'd8;
        end
    endfunction

    // the next beat to take is the scripted one
    function w_stall_due;
        input dummy;
        begin
            w_stall_due = TENANT_PORT && aw_count > 0 &&
                          (w_stall_at == -2 ? w_beat[7:0] == aw_len[aw_head] : w_stall_at >= 0 && w_beat == w_stall_at);
        end
    endfunction

    function [31:0] extra_wait;
        input integer limit;
        begin
            extra_wait = (limit > 0) ? $urandom % (limit + 1) : 0;
        end
    endfunction

    initial begin
        for (k = 0; k < (1 << WORDS_LOG2); k = k + 1) begin
            mem[k] = 64'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Tenant port checks
    // ------------------------------------------------------------------------

    task complain;
        input [8*80-1:0] what;
        begin
            if (TENANT_PORT) begin
                $display("ERROR memory: %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    task protocol_error;
        input [8*80-1:0] what;
        begin
            protocol_errors = protocol_errors + 1;
            complain(what);
        end
    endtask

    // The framing issues 8-byte INCR bursts inside one 4 KB page, reads on
    // one ID and writes on another.
    task check_form;
        input [47:0]   addr;
        input [7:0]    len;
        input [2:0]    size;
        input [1:0]    burst;
        input [3:0]    id;
        input [3:0]    want_id;
        reg [8*80-1:0] message;
        begin
            if (crosses_page(addr, len)) begin
                $sformat(message, "burst at %h crosses a 4 KB page", addr);
                complain(message);
            end
            if (size != 3'd3 || burst != 2'd1 || id != want_id || addr[2:0] != 3'd0) begin
                $sformat(message, "burst at %h size %0d burst %0d id %0d", addr, size, burst, id);
                complain(message);
            end
        end
    endtask

    // A burst of one kind must not meet an unanswered burst of the other kind
    // whose bytes overlap its own.
    task check_overlap;
        input [47:0]   addr;
        input [7:0]    len;
        input          is_write;
        reg [8*80-1:0] message;
        begin
            if (is_write) begin
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (rd_valid[k] && overlaps(addr, len, rd_addr[k], rd_len[k])) begin
                        $sformat(message, "write at %h while an overlapping read is unanswered", addr);
                        complain(message);
                    end
                end
            end else begin
                for (k = 0; k < aw_count; k = k + 1) begin
                    if (overlaps(addr, len, aw_addr[(aw_head + k) % PENDING], aw_len[(aw_head + k) % PENDING])) begin
                        $sformat(message, "read at %h while an overlapping write is unanswered", addr);
                        complain(message);
                    end
                end
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (wb_valid[k] && overlaps(addr, len, wb_addr[k], wb_len[k])) begin
                        $sformat(message, "read at %h while an overlapping write is unanswered", addr);
                        complain(message);
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    reg [8*80-1:0] note;

    always @(posedge clk) begin
        if (!rst_n || decouple_on) begin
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
            outstanding       = 0;
            busy              = 0;
            aw_head           = 0;
            aw_tail           = 0;
            aw_count          = 0;
            w_beat            = 0;
            w_stall_seen      = 0;
            arrival           = 0;
            r_current         = -1;
            b_current         = -1;
            for (k = 0; k < PENDING; k = k + 1) begin
                rd_valid[k] = 1'b0;
                wb_valid[k] = 1'b0;
            end
            if (!rst_n) begin
                log_count         = 0;
                max_outstanding   = 0;
                page_crossings    = 0;
                write_data_errors = 0;
                protocol_errors   = 0;
                read_beats_sent   = 0;
                reorders          = 0;
                stray_reads       = 0;
                stray_writes      = 0;
                stray_id          = 4'd0;
                peak              = 0;
                errors            = 0;
                reads             = 0;
                writes            = 0;
            end
        end else begin
            // address channels
            if (s_arvalid && s_arready) begin
                if (TENANT_PORT) begin
                    check_form(s_araddr, s_arlen, s_arsize, s_arburst, s_arid, READ_ID);
                    check_overlap(s_araddr, s_arlen, 1'b0);
                end
                slot = -1;
                for (k = PENDING - 1; k >= 0; k = k - 1) begin
                    if (!rd_valid[k]) slot = k;
                end
                if (slot < 0) begin
                    protocol_error("no free read slot");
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
                    rd_extra[slot] = extra_wait(delay_max);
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
                reads       = reads + 1;
                last_user   = s_aruser;
            end

            if (s_awvalid && s_awready) begin
                if (TENANT_PORT) begin
                    check_form(s_awaddr, s_awlen, s_awsize, s_awburst, s_awid, WRITE_ID);
                    check_overlap(s_awaddr, s_awlen, 1'b1);
                end
                if (aw_count == PENDING) begin
                    protocol_error("write address queue full");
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
                writes      = writes + 1;
                last_user   = s_awuser;
            end

            if (outstanding > max_outstanding) max_outstanding = outstanding;

            // write data
            if (s_wvalid && !s_wready && w_stall_due(0)) begin
                w_stall_seen = w_stall_seen + 1;
            end
            if (s_wvalid && s_wready && w_stall_due(0) && w_stall_seen > 0) begin
                w_stalls = w_stalls + 1;
            end
            if (s_wvalid && s_wready) begin
                w_stall_seen = 0;
                if (aw_count == 0) begin
                    protocol_error("W beat with no write address");
                end else begin
                    beat_addr = aw_fixed[aw_head] ? aw_addr[aw_head]
                                                  : aw_addr[aw_head] + {37'd0, w_beat[7:0], 3'b000};
                    if ((!TENANT_PORT && s_wdata != {expect_seed, beat_addr}) || s_wstrb != 8'hFF) begin
                        write_data_errors = write_data_errors + 1;
                    end
                    if (s_wstrb != 8'hFF) begin
                        $sformat(note, "write strobes %h", s_wstrb);
                        complain(note);
                    end
                    resp = beat_response(beat_addr, aw_resp[aw_head]);
                    if (resp == 2'd0) begin
                        mem[beat_addr[WORDS_LOG2+2:3]] = s_wdata;
                    end
                    aw_resp[aw_head] = resp;
                    if (s_wlast != (w_beat[7:0] == aw_len[aw_head])) begin
                        $sformat(note, "WLAST on beat %0d of %0d", w_beat, aw_len[aw_head] + 1);
                        protocol_error(note);
                    end
                    if (w_beat[7:0] == aw_len[aw_head]) begin
                        slot = -1;
                        for (k = PENDING - 1; k >= 0; k = k - 1) begin
                            if (!wb_valid[k]) slot = k;
                        end
                        wb_valid[slot] = 1'b1;
                        wb_id[slot]    = aw_id[aw_head];
                        wb_resp[slot]  = aw_resp[aw_head];
                        wb_addr[slot]  = aw_addr[aw_head];
                        wb_len[slot]   = aw_len[aw_head];
                        wb_seq[slot]   = arrival;
                        wb_age[slot]   = 0;
                        wb_extra[slot] = extra_wait(delay_max);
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
            if (r_current == -1 && !hold_responses && chance(chance_percent)) begin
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
                    if (rd_valid[k] && rd_seq[k] == id_oldest[rd_id[k]] &&
                        rd_age[k] > delay_least + rd_extra[k]) begin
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
                    resp      = beat_response(beat_addr, rd_resp[pick]);
                    if (corrupt_on && beat_addr == {corrupt_addr[47:3], 3'b000}) begin
                        beat_data[0] = ~beat_data[0];
                    end
                    s_rvalid  <= 1'b1;
                    s_rid     <= rd_id[pick];
                    s_rdata   <= (resp == 2'd0) ? beat_data : 64'hDEAD_DEAD_DEAD_DEAD;
                    s_rresp   <= resp;
                    if (short_on && rd_addr[pick] == {short_addr[47:3], 3'b000}) begin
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
            if (b_current == -1 && !hold_responses && chance(chance_percent)) begin
                eligible = 0;
                pick     = -1;
                for (j = 0; j < 16; j = j + 1) id_oldest[j] = -1;
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (wb_valid[k] && (id_oldest[wb_id[k]] < 0 || wb_seq[k] < id_oldest[wb_id[k]])) begin
                        id_oldest[wb_id[k]] = wb_seq[k];
                    end
                end
                for (k = 0; k < PENDING; k = k + 1) begin
                    if (wb_valid[k] && wb_seq[k] == id_oldest[wb_id[k]] &&
                        wb_age[k] > delay_least + wb_extra[k]) begin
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

            // bursts left open after this cycle's handshakes
            busy = outstanding;
            if (busy > peak) peak = busy;
            if (busy > OPEN_LIMIT) begin
                $sformat(note, "%0d bursts unanswered", busy);
                complain(note);
            end

            // ready signals for the next cycle
            s_arready <= chance(chance_percent);
            s_awready <= chance(chance_percent) && (aw_count < PENDING - 1) && !hold_aw;
            // W is taken only behind an accepted AW, which AXI allows a slave.
            if (w_stall_due(0)) begin
                s_wready <= w_stall_seen >= w_stall_cycles;
            end else begin
                s_wready <= chance(chance_percent) && (aw_count > 0);
            end
        end
    end

endmodule

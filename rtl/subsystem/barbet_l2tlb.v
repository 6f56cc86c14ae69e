// ----------------------------------------------------------------------------
// barbet_l2tlb.v  Shared four-way L2 TLB
// ----------------------------------------------------------------------------
module barbet_l2tlb (
    input             clk,
    input             rst_n,

    // lookups from ports
    input      [7:0]  lk_valid,
    output     [7:0]  lk_ready,
    input      [31:0] lk_ctx,
    input      [287:0] lk_vpn,

    // misses to walker
    output reg        mr_valid,
    output reg [2:0]  mr_port,
    output reg [3:0]  mr_ctx,
    output reg [35:0] mr_vpn,

    // results from walker
    input             wr_valid,
    output            wr_ready,
    input      [7:0]  wr_ports,
    input      [1:0]  wr_status,
    input             wr_fill,
    input      [3:0]  wr_ctx,
    input      [35:0] wr_vpn,
    input      [35:0] wr_ppn,
    input             wr_block,
    input             wr_from_block,
    input             wr_read,
    input             wr_write,
    input      [3:0]  wr_fault,
    input      [1:0]  wr_level,

    // result bus to ports
    output reg        xr_valid,
    output reg [7:0]  xr_ports,
    output     [1:0]  xr_status,
    output reg [3:0]  xr_ctx,
    output reg [35:0] xr_vpn,
    output reg [35:0] xr_ppn,
    output reg        xr_block,
    output reg        xr_from_block,
    output reg        xr_read,
    output reg        xr_write,
    output reg [3:0]  xr_fault,
    output reg [1:0]  xr_level,

    // invalidation
    input             inv_start,
    input      [1:0]  inv_kind,
    input      [3:0]  inv_ctx,
    input      [35:0] inv_vpn,
    output            l2_inv_done
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [1:0] KIND_LOOKUP  = 2'd0,
                     KIND_SCAN    = 2'd1,
                     KIND_RESULT  = 2'd2;

    localparam [1:0] STATUS_OK    = 2'd0,
                     STATUS_RETRY = 2'd2;

    localparam [1:0] INV_ALL      = 2'd0,
                     INV_CONTEXT  = 2'd1;

    // Walker result fields carried with a token:
    // {ports, status, fill, ppn, block, from_block, read, write, fault, level}
    localparam RESULT_WIDTH = 57;

    // Way word: [0] valid, [4:1] ctx, [40:5] VPN, [76:41] PPN, [77] read,
    // [78] write, [79] from_block, [107:80] spare (written 0)
    localparam WAY_WIDTH = 108;

    // Set index: VPN[8:0] ^ VPN[17:9] ^ VPN[26:18] ^ VPN[35:27] ^ {ctx, 5'b0}
    function [8:0] set_hash;
        input [3:0]  ctx;
        input [35:0] vpn;
        begin
            set_hash = vpn[8:0] ^ vpn[17:9] ^ vpn[26:18] ^ vpn[35:27] ^ {ctx, 5'b0};
        end
    endfunction

    // Round-robin pick: first request above the last grant, else the lowest
    function [7:0] rr_pick;
        input [7:0] request;
        input [2:0] last;
        integer     i;
        reg   [7:0] upper;
        reg         found;
        begin
            rr_pick = 8'd0;
            found   = 1'b0;
            for (i = 0; i < 8; i = i + 1)
                upper[i] = request[i] && (i > last);
            for (i = 0; i < 8; i = i + 1)
                if (upper[i] && !found) begin
                    rr_pick[i] = 1'b1;
                    found      = 1'b1;
                end
            for (i = 0; i < 8; i = i + 1)
                if (request[i] && !found) begin
                    rr_pick[i] = 1'b1;
                    found      = 1'b1;
                end
        end
    endfunction

    function [2:0] encode8;
        input [7:0] onehot;
        integer     i;
        begin
            encode8 = 3'd0;
            for (i = 0; i < 8; i = i + 1)
                if (onehot[i])
                    encode8 = encode8 | i[2:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scan state
    // ------------------------------------------------------------------------
    reg        scan_pending;
    reg  [8:0] scan_set;
    reg        scan_clear;      // reset clear of every way, no marking
    reg        scan_marks;      // invalidation scan, marks every lookup
    reg  [1:0] inv_kind_q;
    reg  [3:0] inv_ctx_q;
    reg [35:0] inv_vpn_q;
    wire       scan_busy;
    wire       mark_now;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------
    reg                    s1_valid, s2_valid, s3_valid, s4_valid;
    reg              [1:0] s1_kind, s2_kind, s3_kind, s4_kind;
    reg                    s1_marked, s2_marked, s3_marked, s4_marked;
    reg                    s2_collide, s3_collide, s4_collide;
    reg              [2:0] s1_port, s2_port, s3_port, s4_port;
    reg              [3:0] s1_ctx, s2_ctx, s3_ctx, s4_ctx;
    reg             [35:0] s1_vpn, s2_vpn, s3_vpn, s4_vpn;
    reg              [8:0] s1_index, s2_index, s3_index, s4_index;
    reg [RESULT_WIDTH-1:0] s1_result, s2_result, s3_result, s4_result;

    wire             [7:0] result_ports      = s4_result[56:49];
    wire             [1:0] result_status     = s4_result[48:47];
    wire                   result_fill       = s4_result[46];
    wire            [35:0] result_ppn        = s4_result[45:10];
    wire                   result_block      = s4_result[9];
    wire                   result_from_block = s4_result[8];
    wire                   result_read       = s4_result[7];
    wire                   result_write      = s4_result[6];
    wire             [3:0] result_fault      = s4_result[5:2];
    wire             [1:0] result_level      = s4_result[1:0];

    // ------------------------------------------------------------------------
    // Lookup buffers, one per port
    // ------------------------------------------------------------------------
    reg  [7:0] buffer_valid;
    reg  [7:0] buffer_marked;
    reg  [3:0] buffer_ctx   [0:7];
    reg [35:0] buffer_vpn   [0:7];
    reg  [8:0] buffer_index [0:7];
    reg  [2:0] last_grant;

    // Ready comes straight from a flop, so no port sees a path through the
    // arbiter. A port can then issue every other cycle, which is enough for
    // one lookup per cycle over eight ports.
    assign lk_ready = ~buffer_valid;

    always @(posedge clk) begin : buffer_capture
        integer p;
        for (p = 0; p < 8; p = p + 1)
            if (lk_valid[p] && !buffer_valid[p]) begin
                buffer_ctx[p]   <= lk_ctx[p*4 +: 4];
                buffer_vpn[p]   <= lk_vpn[p*36 +: 36];
                buffer_index[p] <= set_hash(lk_ctx[p*4 +: 4], lk_vpn[p*36 +: 36]);
            end
    end

    // ------------------------------------------------------------------------
    // Entry arbitration: replay, scan, walker result, port lookup
    // ------------------------------------------------------------------------
    wire s4_replay   = s4_valid && s4_collide && (s4_kind == KIND_SCAN || !s4_marked);
    wire take_scan   = !s4_replay && scan_pending;
    wire take_result = !s4_replay && !scan_pending && wr_valid;
    wire lookup_slot = !s4_replay && !scan_pending && !wr_valid;

    wire [7:0] grant       = lookup_slot ? rr_pick(buffer_valid, last_grant) : 8'd0;
    wire       take_lookup = |grant;
    wire [2:0] grant_port  = encode8(grant);

    assign wr_ready = !s4_replay && !scan_pending;

    reg  [3:0] grant_ctx;
    reg [35:0] grant_vpn;
    reg  [8:0] grant_index;
    reg        grant_marked;

    always @(*) begin : grant_mux
        integer p;
        grant_ctx    = 4'd0;
        grant_vpn    = 36'd0;
        grant_index  = 9'd0;
        grant_marked = 1'b0;
        for (p = 0; p < 8; p = p + 1)
            if (grant[p]) begin
                grant_ctx    = grant_ctx    | buffer_ctx[p];
                grant_vpn    = grant_vpn    | buffer_vpn[p];
                grant_index  = grant_index  | buffer_index[p];
                grant_marked = grant_marked | buffer_marked[p];
            end
    end

    always @(posedge clk) begin : buffer_state
        integer p;
        if (!rst_n) begin
            buffer_valid  <= 8'd0;
            buffer_marked <= 8'd0;
            last_grant    <= 3'd7;
        end else begin
            for (p = 0; p < 8; p = p + 1)
                if (lk_valid[p] && !buffer_valid[p]) begin
                    buffer_valid[p]  <= 1'b1;
                    buffer_marked[p] <= mark_now;
                end else if (grant[p]) begin
                    buffer_valid[p]  <= 1'b0;
                end else if (mark_now) begin
                    buffer_marked[p] <= 1'b1;
                end
            if (take_lookup)
                last_grant <= grant_port;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: set read
    // ------------------------------------------------------------------------
    wire [RESULT_WIDTH-1:0] wr_result = {wr_ports, wr_status, wr_fill, wr_ppn, wr_block,
                                         wr_from_block, wr_read, wr_write, wr_fault, wr_level};

    always @(posedge clk)
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= s4_replay || take_scan || take_result || take_lookup;

    always @(posedge clk) begin
        if (s4_replay) begin
            s1_kind   <= s4_kind;
            s1_marked <= s4_marked | mark_now;
            s1_port   <= s4_port;
            s1_ctx    <= s4_ctx;
            s1_vpn    <= s4_vpn;
            s1_index  <= s4_index;
            s1_result <= s4_result;
        end else if (take_scan) begin
            s1_kind   <= KIND_SCAN;
            s1_marked <= 1'b0;
            s1_port   <= 3'd0;
            s1_ctx    <= inv_ctx_q;
            s1_vpn    <= inv_vpn_q;
            s1_index  <= scan_set;
            s1_result <= {RESULT_WIDTH{1'b0}};
        end else if (take_result) begin
            s1_kind   <= KIND_RESULT;
            s1_marked <= mark_now;
            s1_port   <= 3'd0;
            s1_ctx    <= wr_ctx;
            s1_vpn    <= wr_vpn;
            s1_index  <= set_hash(wr_ctx, wr_vpn);
            s1_result <= wr_result;
        end else begin
            s1_kind   <= KIND_LOOKUP;
            s1_marked <= grant_marked | mark_now;
            s1_port   <= grant_port;
            s1_ctx    <= grant_ctx;
            s1_vpn    <= grant_vpn;
            s1_index  <= grant_index;
            s1_result <= {RESULT_WIDTH{1'b0}};
        end
    end

    // ------------------------------------------------------------------------
    // Way storage
    // ------------------------------------------------------------------------
    wire [WAY_WIDTH-1:0] way_word [0:3];
    reg        [3:0] way_we;
    wire [WAY_WIDTH-1:0] write_word;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : way
            barbet_l2tlb_ram #(
                .WIDTH      (WAY_WIDTH),
                .DEPTH_LOG2 (9)
            ) ram (
                .clk   (clk),
                .we    (way_we[g]),
                .waddr (s4_index),
                .wdata (write_word),
                .re    (s1_valid),
                .raddr (s1_index),
                .rdata (way_word[g])
            );
        end
    endgenerate

    // Same-set hazard: a read of the set that stage 4 may write in this
    // cycle gets undefined data and is replayed. A fill is also replayed
    // if its set is written while it is in stage 2 or 3, so that its way
    // choice never rests on a set that has since changed.
    wire s4_writes = s4_valid && !s4_collide &&
                     (s4_kind == KIND_SCAN ||
                      (s4_kind == KIND_RESULT && result_fill && result_status == STATUS_OK &&
                       !s4_marked));

    wire s1_hit_write = s4_writes && s1_index == s4_index;
    wire s2_hit_write = s4_writes && s2_kind == KIND_RESULT && s2_index == s4_index;
    wire s3_hit_write = s4_writes && s3_kind == KIND_RESULT && s3_index == s4_index;

    // ------------------------------------------------------------------------
    // Stages 2 and 3: compare off the block RAM output register
    // ------------------------------------------------------------------------
    reg  [3:0] s4_way_valid;
    reg  [3:0] s4_ctx_eq;
    reg  [3:0] s4_high_eq;
    reg  [3:0] s4_low_eq;
    reg  [3:0] s4_way_read;
    reg  [3:0] s4_way_write;
    reg  [3:0] s4_way_from_block;
    reg [35:0] s4_way_ppn [0:3];

    always @(posedge clk)
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end

    always @(posedge clk) begin : stage_regs
        integer w;
        s2_kind    <= s1_kind;
        s2_marked  <= s1_marked | mark_now;
        s2_collide <= s1_hit_write;
        s2_port    <= s1_port;
        s2_ctx     <= s1_ctx;
        s2_vpn     <= s1_vpn;
        s2_index   <= s1_index;
        s2_result  <= s1_result;

        s3_kind    <= s2_kind;
        s3_marked  <= s2_marked | mark_now;
        s3_collide <= s2_collide | s2_hit_write;
        s3_port    <= s2_port;
        s3_ctx     <= s2_ctx;
        s3_vpn     <= s2_vpn;
        s3_index   <= s2_index;
        s3_result  <= s2_result;

        s4_kind    <= s3_kind;
        s4_marked  <= s3_marked | mark_now;
        s4_collide <= s3_collide | s3_hit_write;
        s4_port    <= s3_port;
        s4_ctx     <= s3_ctx;
        s4_vpn     <= s3_vpn;
        s4_index   <= s3_index;
        s4_result  <= s3_result;

        for (w = 0; w < 4; w = w + 1) begin
            s4_way_valid[w]      <= way_word[w][0];
            s4_ctx_eq[w]         <= way_word[w][4:1]   == s3_ctx;
            s4_high_eq[w]        <= way_word[w][40:14] == s3_vpn[35:9];
            s4_low_eq[w]         <= way_word[w][13:5]  == s3_vpn[8:0];
            s4_way_ppn[w]        <= way_word[w][76:41];
            s4_way_read[w]       <= way_word[w][77];
            s4_way_write[w]      <= way_word[w][78];
            s4_way_from_block[w] <= way_word[w][79];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: hit select, fill way, answers
    // ------------------------------------------------------------------------
    wire        [3:0] hit_way = s4_way_valid & s4_ctx_eq & s4_high_eq & s4_low_eq;
    wire              hit     = |hit_way;
    wire              s4_mark = s4_marked | mark_now;

    reg         [3:0] hit_first;
    reg         [3:0] free_first;
    reg         [3:0] inv_match;
    reg         [3:0] fill_way;
    reg         [1:0] victim;
    reg        [35:0] hit_ppn;
    reg               hit_read;
    reg               hit_write;
    reg               hit_from_block;

    always @(*) begin : hit_select
        integer w;
        hit_first  = 4'd0;
        free_first = 4'd0;
        for (w = 3; w >= 0; w = w - 1) begin
            if (hit_way[w])
                hit_first = 4'd1 << w;
            if (!s4_way_valid[w])
                free_first = 4'd1 << w;
        end

        if (hit)
            fill_way = hit_first;
        else if (|free_first)
            fill_way = free_first;
        else
            fill_way = 4'd1 << victim;

        hit_ppn        = 36'd0;
        hit_read       = 1'b0;
        hit_write      = 1'b0;
        hit_from_block = 1'b0;
        for (w = 0; w < 4; w = w + 1)
            if (hit_first[w]) begin
                hit_ppn        = hit_ppn | s4_way_ppn[w];
                hit_read       = hit_read | s4_way_read[w];
                hit_write      = hit_write | s4_way_write[w];
                hit_from_block = hit_from_block | s4_way_from_block[w];
            end

        for (w = 0; w < 4; w = w + 1)
            inv_match[w] = scan_clear ||
                           (s4_way_valid[w] &&
                            (inv_kind_q == INV_ALL ||
                             (s4_ctx_eq[w] &&
                              (inv_kind_q == INV_CONTEXT ||
                               (s4_high_eq[w] && (s4_low_eq[w] || s4_way_from_block[w]))))));
    end

    wire do_scan_write = s4_valid && !s4_collide && s4_kind == KIND_SCAN;
    wire do_fill       = s4_valid && !s4_collide && s4_kind == KIND_RESULT &&
                         result_fill && result_status == STATUS_OK && !s4_mark;

    always @(*) begin
        way_we = 4'd0;
        if (do_scan_write)
            way_we = inv_match;
        else if (do_fill)
            way_we = fill_way;
    end

    assign write_word = {28'd0, result_from_block, result_write, result_read, result_ppn,
                         s4_vpn, s4_ctx, s4_kind == KIND_RESULT};

    always @(posedge clk)
        if (!rst_n)
            victim <= 2'd0;
        else if (do_fill && !hit && !(|free_first))
            victim <= victim + 2'd1;

    // Answers
    wire lookup_done  = s4_valid && s4_kind == KIND_LOOKUP && !s4_replay;
    wire result_done  = s4_valid && s4_kind == KIND_RESULT && !s4_replay;
    wire lookup_retry = lookup_done && s4_mark;
    wire lookup_hit   = lookup_done && !s4_mark && hit;
    wire lookup_miss  = lookup_done && !s4_mark && !hit;

    reg [1:0] xr_status_q;

    always @(posedge clk)
        if (!rst_n) begin
            xr_valid <= 1'b0;
            mr_valid <= 1'b0;
        end else begin
            xr_valid <= lookup_retry || lookup_hit || result_done;
            mr_valid <= lookup_miss;
        end

    always @(posedge clk) begin
        mr_port <= s4_port;
        mr_ctx  <= s4_ctx;
        mr_vpn  <= s4_vpn;

        xr_ctx  <= s4_ctx;
        xr_vpn  <= s4_vpn;
        if (s4_kind == KIND_RESULT) begin
            xr_ports      <= result_ports;
            xr_status_q   <= s4_mark ? STATUS_RETRY : result_status;
            xr_ppn        <= result_ppn;
            xr_block      <= result_block;
            xr_from_block <= result_from_block;
            xr_read       <= result_read;
            xr_write      <= result_write;
            xr_fault      <= result_fault;
            xr_level      <= result_level;
        end else begin
            xr_ports      <= 8'd1 << s4_port;
            xr_status_q   <= s4_mark ? STATUS_RETRY : STATUS_OK;
            xr_ppn        <= hit_ppn;
            xr_block      <= 1'b0;
            xr_from_block <= hit_from_block;
            xr_read       <= hit_read;
            xr_write      <= hit_write;
            xr_fault      <= 4'd0;
            xr_level      <= 2'd0;
        end
    end

    // A result on the bus in the cycle of inv_start is in flight, so it is
    // turned into RETRY before a port can install it.
    assign xr_status = (inv_start && xr_valid) ? STATUS_RETRY : xr_status_q;

    // ------------------------------------------------------------------------
    // Scan control
    // ------------------------------------------------------------------------
    wire scan_in_flight = (s1_valid && s1_kind == KIND_SCAN) ||
                          (s2_valid && s2_kind == KIND_SCAN) ||
                          (s3_valid && s3_kind == KIND_SCAN) ||
                          (s4_valid && s4_kind == KIND_SCAN);

    assign scan_busy   = scan_pending || scan_in_flight;
    assign mark_now    = inv_start || (scan_busy && scan_marks);
    assign l2_inv_done = !scan_busy;

    // The reset clear writes every way, because block RAM contents are
    // undefined after power-up on the ASIC.
    always @(posedge clk)
        if (!rst_n) begin
            scan_pending <= 1'b1;
            scan_set     <= 9'd0;
            scan_clear   <= 1'b1;
            scan_marks   <= 1'b0;
            inv_kind_q   <= INV_ALL;
            inv_ctx_q    <= 4'd0;
            inv_vpn_q    <= 36'd0;
        end else begin
            if (!scan_busy) begin
                scan_clear <= 1'b0;
                scan_marks <= 1'b0;
            end

            if (inv_start) begin
                scan_pending <= 1'b1;
                scan_set     <= 9'd0;
                scan_marks   <= 1'b1;
                inv_kind_q   <= inv_kind;
                inv_ctx_q    <= inv_ctx;
                inv_vpn_q    <= inv_vpn;
            end else if (take_scan) begin
                scan_set <= scan_set + 9'd1;
                if (scan_set == 9'd511)
                    scan_pending <= 1'b0;
            end
        end

endmodule

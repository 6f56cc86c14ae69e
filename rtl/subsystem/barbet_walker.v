// ----------------------------------------------------------------------------
// barbet_walker.v  MSHRs, walk slots, walk cache and descriptor checks
// ----------------------------------------------------------------------------
module barbet_walker #(
    parameter WALKS = 6
) (
    input              clk,
    input              rst_n,

    // misses from L2
    input              mr_valid,
    input      [2:0]   mr_port,
    input      [3:0]   mr_ctx,
    input      [35:0]  mr_vpn,

    // results to L2
    output reg         wr_valid,
    input              wr_ready,
    output reg [7:0]   wr_ports,
    output reg [1:0]   wr_status,
    output reg         wr_fill,
    output reg [3:0]   wr_ctx,
    output reg [35:0]  wr_vpn,
    output reg [35:0]  wr_ppn,
    output reg         wr_block,
    output reg         wr_from_block,
    output reg         wr_read,
    output reg         wr_write,
    output reg [3:0]   wr_fault,
    output reg [1:0]   wr_level,

    // context table, page numbers of the context in stage 1
    output     [3:0]   ctx_select,
    input      [35:0]  ctx_root_ppn,
    input      [35:0]  ctx_vbase,
    input      [35:0]  ctx_vlimit,
    input      [35:0]  ctx_obase,
    input      [35:0]  ctx_olimit,

    // descriptor reads
    output reg         wk_valid,
    input              wk_ready,
    output reg [26:3]  wk_addr,
    output reg [3:0]   wk_tag,
    input              wk_rvalid,
    input      [63:0]  wk_rdata,
    input      [3:0]   wk_rtag,
    input              wk_rerror,

    // invalidation
    input              inv_start,
    input      [1:0]   inv_kind,
    input      [3:0]   inv_ctx,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [35:0]  inv_vpn,    // a page kind drops the whole context here
    /* verilator lint_on UNUSEDSIGNAL */
    output             walk_inv_idle,

    // counters
    output reg         ev_walk,
    output reg [2:0]   ev_walk_port,

    // trace records: walk start in [55:0], fill in [111:56]
    output reg [1:0]   tr_valid,
    output reg [111:0] tr_rec
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [1:0] STATUS_OK    = 2'd0,
                     STATUS_FAULT = 2'd1,
                     STATUS_RETRY = 2'd2;

    localparam [3:0] FAULT_VWINDOW     = 4'd5,
                     FAULT_TRANSLATION = 4'd6,
                     FAULT_DESCRIPTOR  = 4'd7,
                     FAULT_ADDRESS     = 4'd8,
                     FAULT_OWINDOW     = 4'd10,
                     FAULT_CHANNEL     = 4'd13;

    localparam [1:0] MSHR_WAIT = 2'd0,
                     MSHR_WALK = 2'd1,
                     MSHR_DONE = 2'd2;

    localparam [2:0] SLOT_FREE  = 3'd0,
                     SLOT_BUSY  = 3'd1,   // step in the engine
                     SLOT_READ  = 3'd2,   // descriptor read to issue
                     SLOT_WAIT  = 3'd3,   // descriptor read outstanding
                     SLOT_SYNTH = 3'd4,   // block descriptor from the walk cache
                     SLOT_DONE  = 3'd5;

    // Walk cache kinds: level 1, 2 or 3 table address, or level 2 block
    localparam [1:0] CACHE_BLOCK = 2'd0;

    // DRAM is 128 MB, so a page number in DRAM has 15 bits
    localparam DRAM_PAGE_BITS = 15;

    localparam REFUSAL_DEPTH_LOG2 = 5;

    // Lowest set bit of a 16-bit vector, one-hot
    function [15:0] lowest16;
        input [15:0] vector;
        integer      i;
        reg          found;
        begin
            lowest16 = 16'd0;
            found    = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                if (vector[i] && !found) begin
                    lowest16[i] = 1'b1;
                    found       = 1'b1;
                end
        end
    endfunction

    function [3:0] encode16;
        input [15:0] onehot;
        integer      i;
        begin
            encode16 = 4'd0;
            for (i = 0; i < 16; i = i + 1)
                if (onehot[i])
                    encode16 = encode16 | i[3:0];
        end
    endfunction

    function [8:0] level_index;
        input [1:0]  level;
        input [35:0] vpn;
        begin
            case (level)
                2'd0:    level_index = vpn[35:27];
                2'd1:    level_index = vpn[26:18];
                2'd2:    level_index = vpn[17:9];
                default: level_index = vpn[8:0];
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Miss input register
    // ------------------------------------------------------------------------
    reg        miss_valid;
    reg  [2:0] miss_port;
    reg  [3:0] miss_ctx;
    reg [35:0] miss_vpn;

    always @(posedge clk) begin
        miss_valid <= rst_n && mr_valid;
        miss_port  <= mr_port;
        miss_ctx   <= mr_ctx;
        miss_vpn   <= mr_vpn;
    end

    // ------------------------------------------------------------------------
    // MSHR table
    // ------------------------------------------------------------------------
    reg [15:0] mshr_valid;
    reg [15:0] mshr_marked;
    reg  [1:0] mshr_state [0:15];
    reg  [2:0] mshr_owner [0:15];
    reg  [7:0] mshr_ports [0:15];
    reg  [3:0] mshr_ctx   [0:15];
    reg [35:0] mshr_vpn   [0:15];

    reg  [2:0] held [0:7];
    reg  [3:0] shared_used;

    // Merge or allocate
    reg [15:0] merge_match;

    always @(*) begin : merge_compare
        integer m;
        for (m = 0; m < 16; m = m + 1)
            merge_match[m] = mshr_valid[m] && !mshr_marked[m] &&
                             mshr_state[m] != MSHR_DONE &&
                             mshr_ctx[m] == miss_ctx && mshr_vpn[m] == miss_vpn;
    end

    wire  [2:0] miss_held   = held[miss_port];
    // A port's first MSHR counts against its reserve, every further one
    // against the eight shared ones
    wire        can_alloc   = miss_held < 3'd4 && (miss_held == 3'd0 || shared_used < 4'd8);
    wire [15:0] free_mshr   = lowest16(~mshr_valid);
    wire        alloc       = miss_valid && !(|merge_match) && can_alloc;
    wire        refuse      = miss_valid && !(|merge_match) && !can_alloc;
    wire  [3:0] alloc_index = encode16(free_mshr);

    // Key copy for the dispatch read
    reg [39:0] mshr_key [0:15];

    always @(posedge clk)
        if (alloc)
            mshr_key[alloc_index] <= {miss_ctx, miss_vpn};

    // ------------------------------------------------------------------------
    // Dispatch candidate, round-robin by owner port
    // ------------------------------------------------------------------------
    // The turn passes to the next port after every dispatch, and after every
    // cycle in which the port in turn has nothing waiting.
    reg         [2:0] turn_port;
    reg               cand_valid;
    reg         [3:0] cand_mshr;
    reg         [2:0] cand_port;
    reg        [15:0] turn_waiting;
    wire              dispatch;
    wire       [15:0] dispatch_onehot = dispatch ? (16'd1 << cand_mshr) : 16'd0;
    wire       [39:0] cand_key        = mshr_key[cand_mshr];

    always @(*) begin : turn_scan
        integer m;
        for (m = 0; m < 16; m = m + 1)
            turn_waiting[m] = mshr_valid[m] && mshr_state[m] == MSHR_WAIT &&
                              mshr_owner[m] == turn_port;
    end

    always @(posedge clk)
        if (!rst_n) begin
            turn_port  <= 3'd0;
            cand_valid <= 1'b0;
        end else begin
            cand_valid <= |turn_waiting && !dispatch;
            cand_mshr  <= encode16(lowest16(turn_waiting));
            cand_port  <= turn_port;
            if (dispatch || !(|turn_waiting))
                turn_port <= turn_port + 3'd1;
        end

    // ------------------------------------------------------------------------
    // Walk slots
    // ------------------------------------------------------------------------
    reg [2:0] slot_state [0:WALKS-1];

    reg [WALKS-1:0] slot_free;
    reg [WALKS-1:0] slot_synth;
    reg [WALKS-1:0] slot_to_read;
    reg [WALKS-1:0] slot_done;

    always @(*) begin : slot_flags
        integer s;
        for (s = 0; s < WALKS; s = s + 1) begin
            slot_free[s]    = slot_state[s] == SLOT_FREE;
            slot_synth[s]   = slot_state[s] == SLOT_SYNTH;
            slot_to_read[s] = slot_state[s] == SLOT_READ;
            slot_done[s]    = slot_state[s] == SLOT_DONE;
        end
    end

    wire [15:0] free_slot_pick  = lowest16({{(16-WALKS){1'b0}}, slot_free});
    wire [15:0] synth_pick      = lowest16({{(16-WALKS){1'b0}}, slot_synth});
    wire [15:0] read_pick       = lowest16({{(16-WALKS){1'b0}}, slot_to_read});
    wire [15:0] done_pick       = lowest16({{(16-WALKS){1'b0}}, slot_done});
    wire  [3:0] free_slot_index = encode16(free_slot_pick);
    wire  [3:0] synth_index     = encode16(synth_pick);
    wire  [3:0] read_index      = encode16(read_pick);
    wire  [3:0] done_index      = encode16(done_pick);

    // ------------------------------------------------------------------------
    // Descriptor return register
    // ------------------------------------------------------------------------
    reg        ret_valid;
    reg  [3:0] ret_tag;
    reg [63:0] ret_data;
    reg        ret_error;

    always @(posedge clk) begin
        ret_valid <= rst_n && wk_rvalid;
        ret_tag   <= wk_rtag;
        ret_data  <= wk_rdata;
        ret_error <= wk_rerror;
    end

    // ------------------------------------------------------------------------
    // Engine entry: descriptor return, cached block, walk start
    // ------------------------------------------------------------------------
    // A return is taken every cycle it arrives, because wk_rvalid has no
    // ready. At most WALKS reads are outstanding, so starts are held back
    // only briefly.
    wire take_return = ret_valid;
    wire take_synth  = !ret_valid && |synth_pick;
    wire take_start  = !ret_valid && !(|synth_pick) && cand_valid && |free_slot_pick;

    assign dispatch = take_start;

    wire [3:0] entry_slot = take_return ? ret_tag :
                            take_synth  ? synth_index : free_slot_index;

    // Slot fields live in distributed RAM, one copy for each reader. The
    // key is written at walk start, the step fields in stage 3.
    reg [43:0] key_for_entry  [0:15];    // MSHR, ctx, VPN
    reg [35:0] key_for_read   [0:15];    // VPN
    reg [43:0] key_for_done   [0:15];
    reg [30:0] step_for_entry [0:15];    // level, block frame, read, write
    reg [16:0] step_for_read  [0:15];    // level, table
    reg [47:0] step_for_done  [0:15];    // level, status, fault, PPN, read, write, block, from_block

    always @(posedge clk)
        if (take_start) begin
            key_for_entry[free_slot_index] <= {cand_mshr, cand_key};
            key_for_read[free_slot_index]  <= cand_key[35:0];
            key_for_done[free_slot_index]  <= {cand_mshr, cand_key};
        end

    wire [43:0] entry_key  = key_for_entry[entry_slot];
    wire [30:0] entry_step = step_for_entry[entry_slot];

    // Stage 1 registers
    reg        e1_valid;
    reg        e1_start;
    reg        e1_synth;
    reg  [3:0] e1_slot;
    reg  [3:0] e1_mshr;
    reg  [3:0] e1_ctx;
    reg [35:0] e1_vpn;
    reg  [1:0] e1_level;
    reg [63:0] e1_data;
    reg        e1_error;

    always @(posedge clk)
        if (!rst_n)
            e1_valid <= 1'b0;
        else
            e1_valid <= take_return || take_synth || take_start;

    always @(posedge clk) begin
        e1_start <= take_start;
        e1_synth <= take_synth;
        e1_slot  <= entry_slot;
        if (take_start) begin
            e1_mshr  <= cand_mshr;
            e1_ctx   <= cand_key[39:36];
            e1_vpn   <= cand_key[35:0];
            e1_level <= 2'd0;
            e1_data  <= 64'd0;
            e1_error <= 1'b0;
        end else begin
            e1_mshr  <= entry_key[43:40];
            e1_ctx   <= entry_key[39:36];
            e1_vpn   <= entry_key[35:0];
            e1_level <= take_synth ? 2'd2 : entry_step[30:29];
            e1_data  <= take_synth ? {16'd0, entry_step[28:2], 17'd0, entry_step[0],
                                      entry_step[1], 2'b01}
                                   : ret_data;
            e1_error <= take_synth ? 1'b0 : ret_error;
        end
    end

    // ------------------------------------------------------------------------
    // Walk cache
    // ------------------------------------------------------------------------
    reg [15:0] cache_valid;
    reg  [3:0] cache_ctx    [0:15];
    reg  [1:0] cache_kind   [0:15];
    reg [26:0] cache_prefix [0:15];    // VPN[35:9]
    reg  [3:0] cache_victim;

    // Table page number, or block frame VPN[35:9] with read and write
    reg [28:0] cache_data [0:15];

    reg [15:0] cache_hit_l1;
    reg [15:0] cache_hit_l2;
    reg [15:0] cache_hit_l3;
    reg [15:0] cache_hit_block;

    always @(*) begin : cache_compare
        integer c;
        reg     ctx_eq;
        reg     high_eq;
        reg     mid_eq;
        reg     low_eq;
        for (c = 0; c < 16; c = c + 1) begin
            ctx_eq  = cache_valid[c] && cache_ctx[c] == e1_ctx;
            high_eq = cache_prefix[c][26:18] == e1_vpn[35:27];
            mid_eq  = cache_prefix[c][17:9]  == e1_vpn[26:18];
            low_eq  = cache_prefix[c][8:0]   == e1_vpn[17:9];
            cache_hit_l1[c]    = ctx_eq && high_eq && cache_kind[c] == 2'd1;
            cache_hit_l2[c]    = ctx_eq && high_eq && mid_eq && cache_kind[c] == 2'd2;
            cache_hit_l3[c]    = ctx_eq && high_eq && mid_eq && low_eq && cache_kind[c] == 2'd3;
            cache_hit_block[c] = ctx_eq && high_eq && mid_eq && low_eq && cache_kind[c] == CACHE_BLOCK;
        end
    end

    // ------------------------------------------------------------------------
    // Context fields for the step in stage 1
    // ------------------------------------------------------------------------
    // The configuration unit reads the context's fields from its LUT RAM at
    // e1_ctx. Root and output window go on as DRAM page numbers plus a flag
    // for a value beyond DRAM.
    assign ctx_select = e1_ctx;

    wire [DRAM_PAGE_BITS-1:0] ctx_field_root       = ctx_root_ppn[DRAM_PAGE_BITS-1:0];
    wire                      ctx_field_root_far   = |ctx_root_ppn[35:DRAM_PAGE_BITS];
    wire               [35:0] ctx_field_vbase      = ctx_vbase;
    wire               [35:0] ctx_field_vlimit     = ctx_vlimit;
    wire [DRAM_PAGE_BITS-1:0] ctx_field_obase      = ctx_obase[DRAM_PAGE_BITS-1:0];
    wire                      ctx_field_obase_far  = |ctx_obase[35:DRAM_PAGE_BITS];
    wire [DRAM_PAGE_BITS-1:0] ctx_field_olimit     = ctx_olimit[DRAM_PAGE_BITS-1:0];
    wire                      ctx_field_olimit_far = |ctx_olimit[35:DRAM_PAGE_BITS];

    // Stage 2 registers
    reg                      e2_valid;
    reg                      e2_start;
    reg                      e2_synth;
    reg                [3:0] e2_slot;
    reg                [3:0] e2_mshr;
    reg                [3:0] e2_ctx;
    reg               [26:0] e2_prefix;
    reg                [1:0] e2_level;
    reg               [63:0] e2_data;
    reg                      e2_error;
    reg [DRAM_PAGE_BITS-1:0] e2_root;
    reg                      e2_root_far;
    reg               [35:0] e2_vbase;
    reg               [35:0] e2_vlimit;
    reg [DRAM_PAGE_BITS-1:0] e2_obase;
    reg                      e2_obase_far;
    reg [DRAM_PAGE_BITS-1:0] e2_olimit;
    reg                      e2_olimit_far;
    reg               [35:0] e2_virtual_low;     // VPN, or first page of its 2 MB block
    reg               [35:0] e2_virtual_high;    // VPN, or last page of its 2 MB block
    reg               [35:0] e2_output_page;
    reg               [15:0] e2_hit_l1;
    reg               [15:0] e2_hit_l2;
    reg               [15:0] e2_hit_l3;
    reg               [15:0] e2_hit_block;

    always @(posedge clk)
        if (!rst_n)
            e2_valid <= 1'b0;
        else
            e2_valid <= e1_valid;

    always @(posedge clk) begin
        e2_start        <= e1_start;
        e2_synth        <= e1_synth;
        e2_slot         <= e1_slot;
        e2_mshr         <= e1_mshr;
        e2_ctx          <= e1_ctx;
        e2_prefix       <= e1_vpn[35:9];
        e2_level        <= e1_level;
        e2_data         <= e1_data;
        e2_error        <= e1_error;
        e2_root         <= ctx_field_root;
        e2_root_far     <= ctx_field_root_far;
        e2_vbase        <= ctx_field_vbase;
        e2_vlimit       <= ctx_field_vlimit;
        e2_obase        <= ctx_field_obase;
        e2_obase_far    <= ctx_field_obase_far;
        e2_olimit       <= ctx_field_olimit;
        e2_olimit_far   <= ctx_field_olimit_far;
        e2_virtual_low  <= e1_start ? e1_vpn : {e1_vpn[35:9], 9'h000};
        e2_virtual_high <= e1_start ? e1_vpn : {e1_vpn[35:9], 9'h1ff};
        e2_output_page  <= (e1_level == 2'd2 && !e1_data[1]) ? {e1_data[47:21], e1_vpn[8:0]}
                                                              : e1_data[47:12];
        e2_hit_l1       <= cache_hit_l1;
        e2_hit_l2       <= cache_hit_l2;
        e2_hit_l3       <= cache_hit_l3;
        e2_hit_block    <= cache_hit_block;
    end

    // ------------------------------------------------------------------------
    // Stage 2: descriptor and window checks
    // ------------------------------------------------------------------------
    wire       desc_valid    = e2_data[0];
    wire       desc_table    = e2_data[1];
    wire       desc_read     = e2_data[2];
    wire       desc_write    = e2_data[3];
    wire       level_last    = e2_level == 2'd3;

    wire       is_block      = e2_level == 2'd2 && !desc_table;
    wire       is_table      = !level_last && desc_table;

    wire       reserved_bad  = |e2_data[11:4] || |e2_data[63:48];
    wire       table_bit_bad = !desc_table && e2_level != 2'd2;
    wire       perm_bad      = is_table && (desc_read || desc_write);
    wire       align_bad     = is_block && |e2_data[20:12];
    wire       desc_bad      = reserved_bad || table_bit_bad || perm_bad || align_bad;
    wire       address_bad   = is_table && |e2_data[47:12+DRAM_PAGE_BITS];

    wire       virtual_low_ok  = e2_vbase <= e2_virtual_low;
    wire       virtual_high_ok = e2_virtual_high <= e2_vlimit;

    // Output window on DRAM page numbers. A page beyond DRAM fails anyway,
    // an obase beyond DRAM fails every page, an olimit beyond DRAM passes all.
    wire [DRAM_PAGE_BITS-1:0] output_low  = e2_output_page[DRAM_PAGE_BITS-1:0];
    wire [DRAM_PAGE_BITS-1:0] block_first = {e2_data[12+DRAM_PAGE_BITS-1:21], 9'h000};
    wire [DRAM_PAGE_BITS-1:0] block_last  = {e2_data[12+DRAM_PAGE_BITS-1:21], 9'h1ff};

    wire output_ok       = !(|e2_output_page[35:DRAM_PAGE_BITS]) && !e2_obase_far &&
                           e2_obase <= output_low &&
                           (e2_olimit_far || output_low <= e2_olimit);
    wire block_output_ok = !(|e2_data[47:12+DRAM_PAGE_BITS]) && !e2_obase_far &&
                           e2_obase <= block_first &&
                           (e2_olimit_far || block_last <= e2_olimit);
    wire root_ok         = !e2_root_far;

    // Deepest walk cache hit
    // An entry rewritten after the compare in stage 1 no longer hits
    reg [15:0] cache_written;

    wire [15:0] live_block    = e2_hit_block & ~cache_written;
    wire [15:0] live_l3       = e2_hit_l3 & ~cache_written;
    wire [15:0] live_l2       = e2_hit_l2 & ~cache_written;
    wire [15:0] live_l1       = e2_hit_l1 & ~cache_written;
    wire        hit_block_any = |live_block;
    wire        hit_l3_any    = |live_l3;
    wire        hit_l2_any    = |live_l2;
    wire        hit_l1_any    = |live_l1;
    wire  [3:0] hit_index     = hit_block_any ? encode16(lowest16(live_block)) :
                                hit_l3_any    ? encode16(lowest16(live_l3)) :
                                hit_l2_any    ? encode16(lowest16(live_l2)) :
                                                encode16(lowest16(live_l1));

    // Stage 3 registers: outcome
    localparam [1:0] NEXT_DONE  = 2'd0,
                     NEXT_READ  = 2'd1,
                     NEXT_CACHE = 2'd2;    // walk start, resumed from the walk cache

    reg        e3_valid;
    reg  [1:0] e3_next;
    reg  [3:0] e3_slot;
    reg  [3:0] e3_mshr;
    reg  [3:0] e3_ctx;
    reg [26:0] e3_prefix;
    reg  [1:0] e3_level;
    reg [DRAM_PAGE_BITS-1:0] e3_table;
    reg  [1:0] e3_status;
    reg  [3:0] e3_fault;
    reg [35:0] e3_ppn;
    reg        e3_read;
    reg        e3_write;
    reg        e3_block;
    reg        e3_from_block;
    reg [28:0] e3_cached;
    reg  [1:0] e3_cache_kind;
    reg        e3_insert;
    reg  [1:0] e3_insert_kind;
    reg [28:0] e3_insert_data;

    always @(posedge clk)
        if (!rst_n)
            e3_valid <= 1'b0;
        else
            e3_valid <= e2_valid;

    always @(posedge clk) begin
        e3_slot        <= e2_slot;
        e3_mshr        <= e2_mshr;
        e3_ctx         <= e2_ctx;
        e3_prefix      <= e2_prefix;
        e3_cached      <= cache_data[hit_index];
        e3_cache_kind  <= hit_block_any ? CACHE_BLOCK :
                          hit_l3_any    ? 2'd3 :
                          hit_l2_any    ? 2'd2 : 2'd1;
        e3_table       <= e2_start ? e2_root : e2_data[12 +: DRAM_PAGE_BITS];
        e3_level       <= e2_level;
        e3_status      <= STATUS_FAULT;
        e3_fault       <= 4'd0;
        e3_ppn         <= e2_output_page;
        e3_read        <= desc_read;
        e3_write       <= desc_write;
        e3_block       <= is_block && virtual_low_ok && virtual_high_ok && block_output_ok;
        e3_from_block  <= is_block;
        e3_insert      <= 1'b0;
        e3_insert_kind <= e2_level + 2'd1;
        e3_insert_data <= {desc_write, desc_read,
                           is_block ? e2_data[47:21]
                                    : {{(27-DRAM_PAGE_BITS){1'b0}}, e2_data[12 +: DRAM_PAGE_BITS]}};
        e3_next        <= NEXT_DONE;

        if (e2_start) begin
            e3_level <= 2'd0;
            if (!(virtual_low_ok && virtual_high_ok)) begin
                e3_fault <= FAULT_VWINDOW;
            end else if (hit_block_any || hit_l3_any || hit_l2_any || hit_l1_any) begin
                e3_next <= NEXT_CACHE;
            end else if (!root_ok) begin
                e3_fault <= FAULT_ADDRESS;
            end else begin
                e3_next <= NEXT_READ;
            end
        end else if (e2_error) begin
            e3_fault <= FAULT_CHANNEL;
        end else if (!desc_valid) begin
            e3_fault <= FAULT_TRANSLATION;
        end else if (desc_bad) begin
            e3_fault <= FAULT_DESCRIPTOR;
        end else if (address_bad) begin
            e3_fault <= FAULT_ADDRESS;
        end else if (is_table) begin
            e3_next        <= NEXT_READ;
            e3_level       <= e2_level + 2'd1;
            e3_insert      <= 1'b1;
        end else begin
            // Leaf. A block is cached even when this page falls outside the
            // output window, because other pages of the block may not.
            e3_insert      <= is_block && !e2_synth;
            e3_insert_kind <= CACHE_BLOCK;
            if (output_ok)
                e3_status <= STATUS_OK;
            else
                e3_fault  <= FAULT_OWINDOW;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: apply the outcome
    // ------------------------------------------------------------------------
    // A walk marked while its step was in the engine still ends here.
    wire        e3_marked    = mshr_marked[e3_mshr] || inv_start;
    wire        e3_to_done   = e3_valid && (e3_marked || e3_next == NEXT_DONE);
    wire        e3_to_read   = e3_valid && !e3_marked &&
                               (e3_next == NEXT_READ ||
                                (e3_next == NEXT_CACHE && e3_cache_kind != CACHE_BLOCK));
    wire        e3_to_synth  = e3_valid && !e3_marked && e3_next == NEXT_CACHE &&
                               e3_cache_kind == CACHE_BLOCK;
    wire        cache_insert = e3_valid && e3_insert && !e3_marked;

    // Slot fields after the step
    wire                      from_cache  = e3_next == NEXT_CACHE;
    wire                [1:0] step_level  = from_cache ? e3_cache_kind : e3_level;
    wire [DRAM_PAGE_BITS-1:0] step_table  = from_cache ? e3_cached[DRAM_PAGE_BITS-1:0] : e3_table;
    wire               [35:0] step_ppn    = from_cache ? {e3_cached[26:0], 9'd0} : e3_ppn;
    wire                      step_read   = from_cache ? e3_cached[27] : e3_read;
    wire                      step_write  = from_cache ? e3_cached[28] : e3_write;
    wire                [1:0] step_status = e3_marked ? STATUS_RETRY : e3_status;

    always @(posedge clk)
        if (e3_valid) begin
            step_for_entry[e3_slot] <= {step_level, step_ppn[35:9], step_read, step_write};
            step_for_read[e3_slot]  <= {step_level, step_table};
            step_for_done[e3_slot]  <= {step_level, step_status, e3_fault, step_ppn,
                                        step_read, step_write, e3_block, e3_from_block};
        end

    // ------------------------------------------------------------------------
    // Descriptor read issue
    // ------------------------------------------------------------------------
    wire issue_read = (!wk_valid || wk_ready) && |read_pick;

    wire               [35:0] read_vpn   = key_for_read[read_index];
    wire               [16:0] read_step  = step_for_read[read_index];
    wire                [1:0] read_level = read_step[16:15];
    wire [DRAM_PAGE_BITS-1:0] read_table = read_step[DRAM_PAGE_BITS-1:0];

    always @(posedge clk)
        if (!rst_n)
            wk_valid <= 1'b0;
        else if (!wk_valid || wk_ready)
            wk_valid <= |read_pick;

    always @(posedge clk)
        if (issue_read) begin
            wk_addr <= {read_table, level_index(read_level, read_vpn)};
            wk_tag  <= read_index;
        end

    // ------------------------------------------------------------------------
    // Refused misses, answered RETRY at once
    // ------------------------------------------------------------------------
    // Each port has at most four lookups outstanding, so at most 32 refusals
    // can wait here.
    reg [42:0] refusal_mem [0:(1<<REFUSAL_DEPTH_LOG2)-1];
    reg [REFUSAL_DEPTH_LOG2-1:0] refusal_head;
    reg [REFUSAL_DEPTH_LOG2-1:0] refusal_tail;
    reg [REFUSAL_DEPTH_LOG2:0]   refusal_count;
    wire [42:0] refusal_word  = refusal_mem[refusal_head];
    wire        refusal_ready = refusal_count != 0;

    always @(posedge clk)
        if (refuse)
            refusal_mem[refusal_tail] <= {miss_port, miss_ctx, miss_vpn};

    // ------------------------------------------------------------------------
    // Result output
    // ------------------------------------------------------------------------
    wire out_free     = !wr_valid || wr_ready;
    reg  prefer_refusal;
    wire out_refusal  = out_free && refusal_ready && (prefer_refusal || !(|done_pick));
    wire out_slot     = out_free && |done_pick && !out_refusal;

    wire [43:0] done_key        = key_for_done[done_index];
    wire [47:0] done_step       = step_for_done[done_index];
    wire  [3:0] done_mshr       = done_key[43:40];
    wire  [3:0] done_ctx        = done_key[39:36];
    wire [35:0] done_vpn        = done_key[35:0];
    wire  [1:0] done_level      = done_step[47:46];
    wire  [1:0] done_status     = done_step[45:44];
    wire  [3:0] done_fault      = done_step[43:40];
    wire [35:0] done_ppn        = done_step[39:4];
    wire        done_read       = done_step[3];
    wire        done_write      = done_step[2];
    wire        done_block      = done_step[1];
    wire        done_from_block = done_step[0];

    wire       done_marked = mshr_marked[done_mshr] || inv_start;
    wire [2:0] done_owner  = mshr_owner[done_mshr];
    wire       free_event  = out_slot;
    reg  [2:0] wr_owner;

    always @(posedge clk)
        if (!rst_n) begin
            wr_valid       <= 1'b0;
            prefer_refusal <= 1'b0;
        end else begin
            if (out_free)
                wr_valid <= out_refusal || out_slot;
            if (refusal_ready && |done_pick && out_free)
                prefer_refusal <= !prefer_refusal;
        end

    always @(posedge clk) begin
        if (out_refusal) begin
            wr_ports      <= 8'd1 << refusal_word[42:40];
            wr_status     <= STATUS_RETRY;
            wr_fill       <= 1'b0;
            wr_ctx        <= refusal_word[39:36];
            wr_vpn        <= refusal_word[35:0];
            wr_ppn        <= 36'd0;
            wr_block      <= 1'b0;
            wr_from_block <= 1'b0;
            wr_read       <= 1'b0;
            wr_write      <= 1'b0;
            wr_fault      <= 4'd0;
            wr_level      <= 2'd0;
        end else if (out_slot) begin
            wr_owner      <= done_owner;
            wr_ports      <= mshr_ports[done_mshr];
            wr_status     <= done_marked ? STATUS_RETRY : done_status;
            wr_fill       <= !done_marked && done_status == STATUS_OK;
            wr_ctx        <= done_ctx;
            wr_vpn        <= done_vpn;
            wr_ppn        <= done_ppn;
            wr_block      <= done_block;
            wr_from_block <= done_from_block;
            wr_read       <= done_read;
            wr_write      <= done_write;
            wr_fault      <= done_fault;
            wr_level      <= done_level;
        end else if (inv_start && wr_valid) begin
            // Waiting result read the old tables
            wr_status <= STATUS_RETRY;
            wr_fill   <= 1'b0;
        end
    end

    always @(posedge clk)
        if (!rst_n) begin
            refusal_head  <= {REFUSAL_DEPTH_LOG2{1'b0}};
            refusal_tail  <= {REFUSAL_DEPTH_LOG2{1'b0}};
            refusal_count <= {(REFUSAL_DEPTH_LOG2+1){1'b0}};
        end else begin
            if (refuse)
                refusal_tail <= refusal_tail + 1'b1;
            if (out_refusal)
                refusal_head <= refusal_head + 1'b1;
            refusal_count <= refusal_count + {{REFUSAL_DEPTH_LOG2{1'b0}}, refuse}
                                           - {{REFUSAL_DEPTH_LOG2{1'b0}}, out_refusal};
        end

    // ------------------------------------------------------------------------
    // Slot state updates
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : slot_update
        integer s;
        for (s = 0; s < WALKS; s = s + 1) begin
            if (!rst_n) begin
                slot_state[s] <= SLOT_FREE;
            end else begin
                if ((take_return || take_synth || take_start) && entry_slot == s[3:0])
                    slot_state[s] <= SLOT_BUSY;
                if (issue_read && read_index == s[3:0])
                    slot_state[s] <= SLOT_WAIT;
                if (out_slot && done_index == s[3:0])
                    slot_state[s] <= SLOT_FREE;
                if (e3_valid && e3_slot == s[3:0]) begin
                    if (e3_to_done)
                        slot_state[s] <= SLOT_DONE;
                    else if (e3_to_synth)
                        slot_state[s] <= SLOT_SYNTH;
                    else if (e3_to_read)
                        slot_state[s] <= SLOT_READ;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // MSHR updates
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : mshr_update
        integer m;
        for (m = 0; m < 16; m = m + 1) begin
            if (!rst_n) begin
                mshr_valid[m]  <= 1'b0;
                mshr_marked[m] <= 1'b0;
            end else begin
                if (inv_start)
                    mshr_marked[m] <= 1'b1;
                if (free_event && done_mshr == m[3:0])
                    mshr_valid[m] <= 1'b0;
                if (alloc && alloc_index == m[3:0]) begin
                    mshr_valid[m]  <= 1'b1;
                    mshr_marked[m] <= inv_start;
                end
            end

            if (alloc && alloc_index == m[3:0]) begin
                mshr_state[m] <= MSHR_WAIT;
                mshr_owner[m] <= miss_port;
                mshr_ports[m] <= 8'd1 << miss_port;
                mshr_ctx[m]   <= miss_ctx;
                mshr_vpn[m]   <= miss_vpn;
            end else begin
                if (merge_match[m] && miss_valid)
                    mshr_ports[m] <= mshr_ports[m] | (8'd1 << miss_port);
                if (dispatch_onehot[m])
                    mshr_state[m] <= MSHR_WALK;
                if (e3_to_done && e3_mshr == m[3:0])
                    mshr_state[m] <= MSHR_DONE;
            end
        end
    end

    // Per-port holdings and the shared pool
    wire alloc_free_same = alloc && free_event && miss_port == done_owner;

    always @(posedge clk) begin : holding_update
        integer p;
        if (!rst_n) begin
            for (p = 0; p < 8; p = p + 1)
                held[p] <= 3'd0;
            shared_used <= 4'd0;
        end else begin
            for (p = 0; p < 8; p = p + 1)
                if (!alloc_free_same) begin
                    if (alloc && miss_port == p[2:0])
                        held[p] <= held[p] + 3'd1;
                    else if (free_event && done_owner == p[2:0])
                        held[p] <= held[p] - 3'd1;
                end
            if (!alloc_free_same)
                shared_used <= shared_used
                             + ((alloc && miss_held != 3'd0) ? 4'd1 : 4'd0)
                             - ((free_event && held[done_owner] >= 3'd2) ? 4'd1 : 4'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Walk cache updates
    // ------------------------------------------------------------------------
    reg [15:0] cache_slot_pick;

    always @(*) begin
        if (&cache_valid)
            cache_slot_pick = 16'd1 << cache_victim;
        else
            cache_slot_pick = lowest16(~cache_valid);
    end

    wire [3:0] cache_slot = encode16(cache_slot_pick);

    always @(posedge clk)
        if (cache_insert && !inv_start)
            cache_data[cache_slot] <= e3_insert_data;

    always @(posedge clk) begin : cache_update
        integer c;
        cache_written <= 16'd0;
        if (!rst_n) begin
            cache_valid  <= 16'd0;
            cache_victim <= 4'd0;
        end else if (inv_start) begin
            // Page and context kinds drop every entry of the context
            for (c = 0; c < 16; c = c + 1)
                if (inv_kind == 2'd0 || cache_ctx[c] == inv_ctx)
                    cache_valid[c] <= 1'b0;
        end else if (cache_insert) begin
            cache_written            <= cache_slot_pick;
            cache_valid[cache_slot]  <= 1'b1;
            cache_ctx[cache_slot]    <= e3_ctx;
            cache_kind[cache_slot]   <= e3_insert_kind;
            cache_prefix[cache_slot] <= e3_prefix;
            if (&cache_valid)
                cache_victim <= cache_victim + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Status and events
    // ------------------------------------------------------------------------
    assign walk_inv_idle = !(|(mshr_valid & mshr_marked));

    always @(posedge clk)
        if (!rst_n) begin
            ev_walk      <= 1'b0;
            ev_walk_port <= 3'd0;
        end else begin
            ev_walk      <= dispatch;
            ev_walk_port <= cand_port;
        end

    // A fill taken in the cycle of inv_start is marked by the L2 and
    // written nowhere, so it is not traced.
    always @(posedge clk) begin
        if (!rst_n)
            tr_valid <= 2'b00;
        else
            tr_valid <= {wr_valid && wr_ready && wr_fill && !inv_start, dispatch};
        tr_rec[55:0]   <= {4'd4, cand_port, 1'b0, 4'd0, cand_key[39:36], cand_key[33:0], 6'd0};
        tr_rec[111:56] <= {4'd5, wr_owner, 1'b0, 4'd0, wr_ctx, wr_vpn[33:0], 6'd0};
    end

endmodule

// ----------------------------------------------------------------------------
// tb_ref_model.vh  Translation reference model for the top bench
// ----------------------------------------------------------------------------

    // ========================================================================
    // Register mirror
    // ========================================================================

    // The mirror follows every register write that the bench sends, and takes
    // the new value when the write is acknowledged.
    reg         mirror_smr_valid  [0:31];
    reg  [10:0] mirror_smr_stream [0:31];
    reg  [10:0] mirror_smr_mask   [0:31];
    reg  [3:0]  mirror_smr_ctx    [0:31];
    reg         mirror_enable     [0:15];
    reg         mirror_bypass     [0:15];
    reg  [35:0] mirror_root       [0:15];
    reg  [35:0] mirror_vbase      [0:15];
    reg  [35:0] mirror_vlimit     [0:15];
    reg  [35:0] mirror_obase      [0:15];
    reg  [35:0] mirror_olimit     [0:15];

    // SMR write in flight and its acknowledge on the register bus
    reg         smr_pending;
    reg  [19:0] smr_pending_address;
    reg  [31:0] smr_pending_data;
    reg  [63:0] smr_ack_time;
    reg  [63:0] smr_request_time;
    integer     smr_ack_cycles;

    // The planted model picks the highest matching entry, or ignores the
    // stream entry writes of a test once the test arms it.
    reg         plant_stream_highest;
    reg         plant_stream_keep_old;
    reg         stream_plant_armed;

    // context values before the last change, kept until an invalidation ends
    reg         stale_valid       [0:15];
    reg  [35:0] stale_root        [0:15];
    reg  [35:0] stale_vbase       [0:15];
    reg  [35:0] stale_vlimit      [0:15];
    reg  [35:0] stale_obase       [0:15];
    reg  [35:0] stale_olimit      [0:15];

    task mirror_reset;
        integer i;
        begin
            smr_pending        = 1'b0;
            smr_ack_time       = 64'd0;
            stream_plant_armed = 1'b0;
            for (i = 0; i < 32; i = i + 1) begin
                mirror_smr_valid[i]  = 1'b0;
                mirror_smr_stream[i] = 11'd0;
                mirror_smr_mask[i]   = 11'd0;
                mirror_smr_ctx[i]    = 4'd0;
            end
            for (i = 0; i < 16; i = i + 1) begin
                mirror_enable[i] = 1'b0;
                mirror_bypass[i] = 1'b0;
                mirror_root[i]   = 36'd0;
                mirror_vbase[i]  = 36'd0;
                mirror_vlimit[i] = 36'd0;
                mirror_obase[i]  = 36'd0;
                mirror_olimit[i] = 36'd0;
                stale_valid[i]   = 1'b0;
            end
        end
    endtask

    task mirror_write(input [19:0] address, input [31:0] data);
        integer index;
        integer ctx;
        integer offset;
        begin
            if (is_smr_address(address) && smr_keep_old(0)) begin
            end else if (is_smr_address(address)) begin
                index = (address - 20'h00400) >> 3;
                if (address[2] == 1'b0) begin
                    mirror_smr_stream[index] = data[10:0];
                    mirror_smr_mask[index]   = data[26:16];
                    mirror_smr_valid[index]  = data[31];
                end else
                    mirror_smr_ctx[index] = data[3:0];
            end else if (address >= 20'h00800 && address < 20'h00C00) begin
                ctx    = (address - 20'h00800) >> 6;
                offset = address[5:0];
                if (offset != 0 && !stale_valid[ctx]) begin
                    stale_valid[ctx]  = 1'b1;
                    stale_root[ctx]   = mirror_root[ctx];
                    stale_vbase[ctx]  = mirror_vbase[ctx];
                    stale_vlimit[ctx] = mirror_vlimit[ctx];
                    stale_obase[ctx]  = mirror_obase[ctx];
                    stale_olimit[ctx] = mirror_olimit[ctx];
                end
                case (offset)
                    6'h00: begin
                        mirror_enable[ctx] = data[0];
                        mirror_bypass[ctx] = data[1];
                    end
                    6'h04: mirror_root[ctx][19:0]    = data[31:12];
                    6'h08: mirror_root[ctx][35:20]   = data[15:0];
                    6'h0C: mirror_vbase[ctx][19:0]   = data[31:12];
                    6'h10: mirror_vbase[ctx][35:20]  = data[15:0];
                    6'h14: mirror_vlimit[ctx][19:0]  = data[31:12];
                    6'h18: mirror_vlimit[ctx][35:20] = data[15:0];
                    6'h1C: mirror_obase[ctx][19:0]   = data[31:12];
                    6'h20: mirror_obase[ctx][35:20]  = data[15:0];
                    6'h24: mirror_olimit[ctx][19:0]  = data[31:12];
                    6'h28: mirror_olimit[ctx][35:20] = data[15:0];
                    default: ;
                endcase
            end
        end
    endtask

    // ========================================================================
    // Table change log
    // ========================================================================

    // Every 64-bit word that the host changes is logged with its old and new
    // value until an invalidation completes. A walk may read either value of
    // a logged word, so every mix is a legal outcome until then.
    localparam UNDO_MAX = 1024;
    integer     undo_count;
    reg  [47:0] undo_pa  [0:UNDO_MAX-1];
    reg  [63:0] undo_old [0:UNDO_MAX-1];
    reg  [63:0] undo_new [0:UNDO_MAX-1];

    function integer undo_find(input [47:0] pa);
        integer i;
        begin
            undo_find = -1;
            for (i = 0; i < undo_count; i = i + 1)
                if (undo_pa[i] == pa) undo_find = i;
        end
    endfunction

    task undo_record(input [47:0] pa, input [63:0] old_value, input [63:0] new_value);
        integer i;
        begin
            i = undo_find(pa);
            if (i >= 0)
                undo_new[i] = new_value;
            else if (old_value != new_value) begin
                if (undo_count >= UNDO_MAX)
                    error("table change log full");
                else begin
                    undo_pa[undo_count]  = pa;
                    undo_old[undo_count] = old_value;
                    undo_new[undo_count] = new_value;
                    undo_count = undo_count + 1;
                end
            end
        end
    endtask

    // state known to be uncached: after board reset, or after an invalidation
    task ref_sync;
        integer i;
        begin
            undo_count = 0;
            for (i = 0; i < 16; i = i + 1) stale_valid[i] = 1'b0;
        end
    endtask

    function [63:0] table_read(input [47:0] pa, input use_old);
        integer i;
        begin
            i = undo_find(pa);
            if (i < 0)
                table_read = dram_read64(pa);
            else
                table_read = use_old ? undo_old[i] : undo_new[i];
        end
    endfunction

    // ========================================================================
    // Walk
    // ========================================================================

    reg  [3:0]  walk_fault;
    reg  [1:0]  walk_level;
    reg  [35:0] walk_ppn;

    task walk(input [3:0] ctx, input [35:0] vpn, input write, input [3:0] select,
              input use_stale);
        reg [35:0] table_ppn;
        reg [35:0] obase;
        reg [35:0] olimit;
        reg [63:0] d;
        reg [8:0]  index;
        reg        done;
        integer    level;
        begin
            walk_fault = 4'd0;
            walk_level = 2'd0;
            walk_ppn   = 36'd0;
            table_ppn  = use_stale ? stale_root[ctx]   : mirror_root[ctx];
            obase      = use_stale ? stale_obase[ctx]  : mirror_obase[ctx];
            olimit     = use_stale ? stale_olimit[ctx] : mirror_olimit[ctx];
            done       = 1'b0;

            if ({table_ppn, 12'd0} >= DRAM_BYTES) begin
                walk_fault = F_ADDRESS;
                done = 1'b1;
            end

            for (level = 0; level < 4 && !done; level = level + 1) begin
                walk_level = level;
                index = vpn[35 - 9*level -: 9];
                d = table_read({table_ppn, 12'd0} + {index, 3'b000}, select[level]);
                if (!d[0]) begin
                    walk_fault = F_TRANSLATION;
                    done = 1'b1;
                end else if (d[11:4] != 8'd0 || d[63:48] != 16'd0) begin
                    walk_fault = F_DESCRIPTOR;
                    done = 1'b1;
                end else if ((level < 2 || level == 3) && !d[1]) begin
                    walk_fault = F_DESCRIPTOR;
                    done = 1'b1;
                end else if (level < 3 && d[1]) begin
                    if (d[3:2] != 2'b00) begin
                        walk_fault = F_DESCRIPTOR;
                        done = 1'b1;
                    end else if ({d[47:12], 12'd0} >= DRAM_BYTES) begin
                        walk_fault = F_ADDRESS;
                        done = 1'b1;
                    end else
                        table_ppn = d[47:12];
                end else begin
                    // leaf: a 2 MB block at level 2 or a page at level 3
                    if (level == 2 && d[20:12] != 9'd0) begin
                        walk_fault = F_DESCRIPTOR;
                    end else begin
                        walk_ppn = (level == 2) ? {d[47:21], vpn[8:0]} : d[47:12];
                        if (walk_ppn < obase || walk_ppn > olimit || {walk_ppn, 12'd0} >= DRAM_BYTES)
                            walk_fault = F_OWINDOW;
                        else if (write ? !d[3] : !d[2])
                            walk_fault = F_PERMISSION;
                    end
                    done = 1'b1;
                end
            end
        end
    endtask

    // ========================================================================
    // Prediction
    // ========================================================================

    // Up to four distinct outcomes are kept. Without logged table changes or
    // stale context values there is exactly one.
    integer     pred_count;
    reg  [1:0]  pred_resp        [0:3];
    reg  [47:0] pred_pa          [0:3];
    reg  [3:0]  pred_type        [0:3];
    reg  [1:0]  pred_level       [0:3];
    reg         pred_level_known [0:3];
    reg  [3:0]  pred_ctx;
    reg         pred_ctx_valid;
    reg  [3:0]  pred_ctx_old;
    reg         pred_ctx_old_valid;
    integer     pred_overflow;
    reg         plant_pa;
    reg         plant_fault;

    task pred_add(input [1:0] resp, input [47:0] pa, input [3:0] fault, input [1:0] level,
                  input level_known);
        integer i;
        reg     found;
        begin
            // planted model errors, to show that the checks catch them
            if (plant_pa && resp == RESP_OKAY) pa = pa + 48'h40;
            if (plant_fault && resp == RESP_SLVERR) fault = (fault == F_CHANNEL) ? F_STREAM : fault + 4'd1;
            found = 1'b0;
            for (i = 0; i < pred_count; i = i + 1)
                if (pred_resp[i] == resp &&
                    (resp != RESP_OKAY || pred_pa[i] == pa) &&
                    (resp != RESP_SLVERR || (pred_type[i] == fault && pred_level[i] == level)))
                    found = 1'b1;
            if (!found) begin
                if (pred_count < 4) begin
                    pred_resp[pred_count]        = resp;
                    pred_pa[pred_count]          = pa;
                    pred_type[pred_count]        = fault;
                    pred_level[pred_count]       = level;
                    pred_level_known[pred_count] = level_known;
                    pred_count = pred_count + 1;
                end else
                    pred_overflow = pred_overflow + 1;
            end
        end
    endtask

    // ========================================================================
    // Stream entry writes in flight
    // ========================================================================

    // A request accepted while an SMR_i or SMR_CTX_i write waits for its
    // acknowledge may use the old or the new entry, because the stream
    // tables are rewritten one word a cycle. A request accepted after the
    // acknowledge edge uses the new entry only. The acknowledge is taken
    // from the register bus at the subsystem, which the host sees later.

    wire        probe_cfg_clk  = `TB_SUBSYSTEM.cfg_clk;
    wire        probe_cfg_en   = `TB_SUBSYSTEM.cfg_en;
    wire        probe_rb_req   = `TB_SUBSYSTEM.rb_req;
    wire        probe_rb_write = `TB_SUBSYSTEM.rb_write;
    wire        probe_rb_ack   = `TB_SUBSYSTEM.rb_ack;
    wire [15:2] probe_rb_addr  = `TB_SUBSYSTEM.rb_addr;

    function is_smr_address(input [19:0] address);
        is_smr_address = address >= 20'h00400 && address < 20'h00500;
    endfunction

    task smr_begin(input [19:0] address, input [31:0] data);
        if (is_smr_address(address)) begin
            smr_pending         = 1'b1;
            smr_pending_address = address;
            smr_pending_data    = data;
            smr_request_time    = 64'd0;
            smr_ack_time        = 64'd0;
        end
    endtask

    always @(posedge probe_cfg_clk)
        if (probe_cfg_en && smr_pending && probe_rb_req && probe_rb_write &&
            {probe_rb_addr, 2'b00} == smr_pending_address[15:0]) begin
            if (smr_request_time == 64'd0) smr_request_time = $time;
            if (probe_rb_ack && smr_ack_time == 64'd0) begin
                smr_ack_time   = $time;
                smr_ack_cycles = ($time - smr_request_time) / 20;
            end
        end

    // lowest matching entry, taking the write in flight when use_new is set
    function integer smr_match(input [10:0] stream, input use_new);
        integer    i;
        integer    index;
        reg        valid;
        reg [10:0] entry;
        reg [10:0] mask;
        begin
            smr_match = -1;
            for (i = 31; i >= 0; i = i - 1) begin
                index = plant_stream_highest ? 31 - i : i;
                valid = mirror_smr_valid[index];
                entry = mirror_smr_stream[index];
                mask  = mirror_smr_mask[index];
                if (use_new && smr_pending && (smr_pending_address - 20'h00400) >> 3 == index &&
                    !smr_pending_address[2]) begin
                    valid = smr_pending_data[31];
                    entry = smr_pending_data[10:0];
                    mask  = smr_pending_data[26:16];
                end
                if (valid && ((stream ^ entry) & mask) == 11'd0) smr_match = index;
            end
        end
    endfunction

    function [3:0] smr_context(input integer index, input use_new);
        if (use_new && smr_pending && (smr_pending_address - 20'h00400) >> 3 == index &&
            smr_pending_address[2])
            smr_context = smr_pending_data[3:0];
        else
            smr_context = mirror_smr_ctx[index];
    endfunction

    function smr_keep_old(input unused);
        smr_keep_old = plant_stream_keep_old && stream_plant_armed;
    endfunction

    task predict(input [2:0] port, input write, input [47:0] addr, input [7:0] len,
                 input [2:0] size, input [1:0] burst, input [7:0] user);
        reg acked;
        begin
            pred_count     = 0;
            pred_ctx       = 4'd0;
            pred_ctx_valid = 1'b0;
            acked = smr_pending && smr_ack_time != 64'd0 && smr_ack_time < $time;
            if (!acked || smr_keep_old(0))
                predict_view(port, write, addr, len, size, burst, user, 0);
            pred_ctx_old       = pred_ctx;
            pred_ctx_old_valid = pred_ctx_valid;
            if (smr_pending && !smr_keep_old(0))
                predict_view(port, write, addr, len, size, burst, user, 1);
            if (acked && !smr_keep_old(0)) begin
                pred_ctx_old       = pred_ctx;
                pred_ctx_old_valid = pred_ctx_valid;
            end
        end
    endtask

    task predict_view(input [2:0] port, input write, input [47:0] addr, input [7:0] len,
                      input [2:0] size, input [1:0] burst, input [7:0] user, input integer view);
        reg [10:0] stream;
        integer    match;
        integer    ctx;
        reg [47:0] last_byte;
        reg [35:0] vpn;
        integer    select;
        integer    stale;
        reg [35:0] vbase;
        reg [35:0] vlimit;
        begin
            pred_ctx       = 4'd0;
            pred_ctx_valid = 1'b0;
            stream = {port, user};
            match  = smr_match(stream, view != 0);
            last_byte = {addr[47:3], 3'b000} + ({40'd0, len} + 48'd1) * 48'd8 - 48'd1;
            vpn = addr[47:12];

            if (match < 0)
                pred_add(RESP_SLVERR, 48'd0, F_STREAM, 2'd0, 1'b1);
            else begin
                ctx            = smr_context(match, view != 0);
                pred_ctx       = ctx;
                pred_ctx_valid = 1'b1;
                if (!mirror_enable[ctx])
                    pred_add(RESP_SLVERR, 48'd0, F_CONTEXT, 2'd0, 1'b1);
                else if (mirror_bypass[ctx]) begin
                    if (last_byte >= DRAM_BYTES)
                        pred_add(RESP_DECERR, addr, 4'd0, 2'd0, 1'b0);
                    else
                        pred_add(RESP_OKAY, addr, 4'd0, 2'd0, 1'b0);
                end else if (size != 3'd3 || burst != 2'd1)
                    pred_add(RESP_SLVERR, 48'd0, F_UNSUPPORTED, 2'd0, 1'b1);
                else if (last_byte[47:12] != addr[47:12])
                    pred_add(RESP_SLVERR, 48'd0, F_PAGE_CROSS, 2'd0, 1'b1);
                else begin
                    for (stale = 0; stale < (stale_valid[ctx] ? 2 : 1); stale = stale + 1) begin
                        vbase  = stale ? stale_vbase[ctx]  : mirror_vbase[ctx];
                        vlimit = stale ? stale_vlimit[ctx] : mirror_vlimit[ctx];
                        if (vpn < vbase || vpn > vlimit)
                            pred_add(RESP_SLVERR, 48'd0, F_VWINDOW, 2'd0, 1'b1);
                        else
                            for (select = 0; select < (undo_count != 0 ? 16 : 1); select = select + 1) begin
                                walk(ctx, vpn, write, select, stale);
                                if (walk_fault == 4'd0)
                                    pred_add(RESP_OKAY, {walk_ppn, addr[11:0]}, 4'd0, 2'd0, 1'b0);
                                else
                                    pred_add(RESP_SLVERR, 48'd0, walk_fault, walk_level, 1'b1);
                            end
                    end
                end
            end
        end
    endtask

    initial begin
        undo_count    = 0;
        pred_overflow = 0;
        plant_pa      = $test$plusargs("plant=pa");
        plant_fault   = $test$plusargs("plant=fault");
        plant_stream_highest  = $test$plusargs("plant=stream_highest");
        plant_stream_keep_old = $test$plusargs("plant=stream_keep_old");
        smr_pending      = 1'b0;
        stream_plant_armed = 1'b0;
        smr_ack_cycles   = 0;
        smr_ack_time     = 64'd0;
        smr_request_time = 64'd0;
        mirror_reset;
    end

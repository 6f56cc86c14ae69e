// ----------------------------------------------------------------------------
// tb_host.vh  Host packets, registers, engines and page tables
// ----------------------------------------------------------------------------

    // ========================================================================
    // Register addresses
    // ========================================================================

    localparam [19:0] R_ID          = 20'h00000;
    localparam [19:0] R_CONFIG      = 20'h00004;
    localparam [19:0] R_INV_CMD     = 20'h00010;
    localparam [19:0] R_INV_VA_LO   = 20'h00014;
    localparam [19:0] R_INV_VA_HI   = 20'h00018;
    localparam [19:0] R_INV_STATUS  = 20'h0001C;
    localparam [19:0] R_FQ_STATUS   = 20'h00020;
    localparam [19:0] R_FQ_WORD0    = 20'h00024;
    localparam [19:0] R_FQ_WORD1    = 20'h00028;
    localparam [19:0] R_FQ_WORD2    = 20'h0002C;
    localparam [19:0] R_FQ_POP      = 20'h00030;
    localparam [19:0] R_CHAN_CTRL   = 20'h00040;
    localparam [19:0] R_CHAN_STATUS = 20'h00044;
    localparam [19:0] R_PORT_BASE   = 20'h00100;
    localparam [19:0] R_SMR_BASE    = 20'h00400;
    localparam [19:0] R_CTX_BASE    = 20'h00800;
    localparam [19:0] R_COUNTERS    = 20'h01100;
    localparam [19:0] R_ENGINE_BASE = 20'h10000;
    localparam [19:0] R_RGMII0      = 20'h11000;
    localparam [19:0] R_RGMII1      = 20'h11100;
    localparam [19:0] R_SHELL_ID    = 20'h12000;
    localparam [19:0] R_SHELL_STATUS= 20'h12004;

    localparam E_CTRL        = 8'h00;
    localparam E_STATUS      = 8'h04;
    localparam E_BASE_LO     = 8'h08;
    localparam E_BASE_HI     = 8'h0C;
    localparam E_SIZE        = 8'h10;
    localparam E_STRIDE      = 8'h14;
    localparam E_LEN         = 8'h18;
    localparam E_MIX         = 8'h1C;
    localparam E_STREAM      = 8'h20;
    localparam E_IDS         = 8'h24;
    localparam E_OUTSTANDING = 8'h28;
    localparam E_COUNT       = 8'h2C;
    localparam E_SEED        = 8'h30;
    localparam E_RD_BURSTS   = 8'h40;
    localparam E_WR_BURSTS   = 8'h44;
    localparam E_RD_ERRORS   = 8'h48;
    localparam E_WR_ERRORS   = 8'h4C;
    localparam E_MISMATCH    = 8'h50;
    localparam E_RD_BEATS    = 8'h54;
    localparam E_D_ADDR_LO   = 8'h60;
    localparam E_D_ADDR_HI   = 8'h64;
    localparam E_D_CMD       = 8'h68;
    localparam E_D_STATUS    = 8'h6C;

    localparam OP_NOP       = 4'd0;
    localparam OP_REG_WRITE = 4'd1;
    localparam OP_REG_READ  = 4'd2;
    localparam OP_MEM_WRITE = 4'd3;
    localparam OP_MEM_READ  = 4'd4;

    // ========================================================================
    // USB packets
    // ========================================================================

    reg  [15:0] usb_tag;
    reg         usb_lock;
    reg  [31:0] host_buffer [0:4095];

    initial begin
        usb_tag  = 16'd0;
        usb_lock = 1'b0;
    end

    task usb_acquire;
        begin
            while (usb_lock) @(posedge usb_clk);
            usb_lock = 1'b1;
            usb_tag  = usb_tag + 16'd1;
        end
    endtask

    task usb_release;
        usb_lock = 1'b0;
    endtask

    task usb_header_check(input [3:0] op, input [7:0] count, output [3:0] status);
        reg [31:0] header;
        begin
            u_usb.receive_header(header);
            status = header[27:24];
            if (header[31:28] != op || header[15:0] != usb_tag || header[23:16] != count) begin
                $sformat(message, "response header %h does not answer op %0d count %0d tag %h",
                         header, op, count, usb_tag);
                error(message);
            end
        end
    endtask

    task serve_nop;
        reg [3:0] status;
        begin
            usb_acquire;
            u_usb.send_word({OP_NOP, 4'd0, 8'd0, usb_tag});
            usb_header_check(OP_NOP, 8'd0, status);
            if (status != 4'd0) error("NOP answered with an error status");
            usb_release;
        end
    endtask

    task serve_reg_write(input [19:0] address, input [31:0] data);
        reg [3:0] status;
        begin
            usb_acquire;
            smr_begin(address, data);
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, usb_tag});
            u_usb.send_word({12'd0, address});
            u_usb.send_word(data);
            usb_header_check(OP_REG_WRITE, 8'd0, status);
            if (status != 4'd0) begin
                $sformat(message, "REG_WRITE %h answered status %0d", address, status);
                error(message);
            end
            usb_release;
            mirror_write(address, data);
            smr_pending = 1'b0;
        end
    endtask

    task serve_reg_read(input [19:0] address, output [31:0] data);
        reg [3:0] status;
        begin
            usb_acquire;
            u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, usb_tag});
            u_usb.send_word({12'd0, address});
            usb_header_check(OP_REG_READ, 8'd0, status);
            u_usb.receive_data(data);
            if (status != 4'd0) begin
                $sformat(message, "REG_READ %h answered status %0d", address, status);
                error(message);
            end
            usb_release;
        end
    endtask

    task do_reg_expect(input [19:0] address, input [31:0] mask, input [31:0] expected);
        reg [31:0] data;
        begin
            host_reg_read(address, data);
            if ((data & mask) != (expected & mask)) begin
                $sformat(message, "register %h reads %h, expected %h under mask %h", address, data,
                         expected, mask);
                error(message);
            end
        end
    endtask

    // Writes chunks from host_buffer. Table words changed by it are logged for
    // the reference model, and requests in flight may translate either way.
    task serve_mem_write(input [47:0] pa, input integer chunks, input [3:0] expected_status);
        integer    i;
        integer    c;
        reg [47:0] word_pa;
        reg [63:0] value;
        reg [3:0]  status;
        reg        written;
        reg        table_change;
        begin
            table_change = 1'b0;
            for (i = 0; i < chunks * 8; i = i + 1) begin
                word_pa = pa + 8*i;
                value   = {host_buffer[2*i+1], host_buffer[2*i]};
                if (word_pa >= TABLE_AREA && word_pa < TABLE_END &&
                    dram_read64(word_pa) != value) begin
                    undo_record(word_pa, dram_read64(word_pa), value);
                    table_change = 1'b1;
                end
            end
            if (table_change) tx_repredict_all;
            if (expected_status == 4'd0)
                for (i = 0; i < chunks * 8; i = i + 1)
                    shadow_register(pa + 8*i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);

            usb_acquire;
            u_usb.send_word({OP_MEM_WRITE, 4'd0, chunks[7:0], usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            for (i = 0; i < chunks * 16; i = i + 1)
                u_usb.send_word(host_buffer[i]);
            usb_header_check(OP_MEM_WRITE, chunks[7:0], status);
            usb_release;

            if (status != expected_status) begin
                $sformat(message, "MEM_WRITE at %h answered status %0d, expected %0d", pa, status,
                         expected_status);
                error(message);
            end
            if (expected_status == 4'd0)
                for (c = 0; c < chunks; c = c + 1) begin
                    written = 1'b1;
                    for (i = c * 8; i < c * 8 + 8; i = i + 1)
                        if (!shadow_written(pa + 8*i, 8'hFF)) written = 1'b0;
                    if (!written && status == 4'd0) begin
                        $sformat(message, "MEM_WRITE chunk at %h acknowledged but not in DRAM", pa + 64*c);
                        error(message);
                    end
                    for (i = c * 8; i < c * 8 + 8; i = i + 1)
                        if (written)
                            shadow_commit(pa + 8*i, {host_buffer[2*i+1], host_buffer[2*i]}, 8'hFF);
                        else
                            shadow_release(pa + 8*i);
                end
        end
    endtask

    // Reads chunks into host_buffer and checks them against the shadow. The
    // header and the closing word must both carry the expected status.
    task serve_mem_read(input [47:0] pa, input integer chunks, input [3:0] expected_status);
        integer    i;
        reg [3:0]  status;
        reg [3:0]  close_status;
        reg [31:0] closing;
        reg [63:0] issued;
        reg [63:0] value;
        begin
            issued = $time;
            usb_acquire;
            u_usb.send_word({OP_MEM_READ, 4'd0, chunks[7:0], usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            usb_header_check(OP_MEM_READ, chunks[7:0], status);
            close_status = status;
            if (status != 4'd2) begin
                for (i = 0; i < chunks * 16; i = i + 1)
                    u_usb.receive_data(host_buffer[i]);
                u_usb.receive_data(closing);
                close_status = closing[27:24] ^ {3'd0, planted("mem_read_close")};
                if (closing[31:28] != OP_MEM_READ || closing[23:16] != chunks[7:0] ||
                    closing[15:0] != usb_tag) begin
                    $sformat(message, "MEM_READ at %h closing word %h does not answer count %0d tag %h",
                             pa, closing, chunks[7:0], usb_tag);
                    error(message);
                end
            end
            usb_release;

            if (status != expected_status) begin
                $sformat(message, "MEM_READ at %h answered status %0d, expected %0d", pa, status,
                         expected_status);
                error(message);
            end
            if (close_status != expected_status) begin
                $sformat(message, "MEM_READ at %h closed with status %0d, expected %0d", pa, close_status,
                         expected_status);
                error(message);
            end
            if (status == 4'd0 && close_status == 4'd0)
                for (i = 0; i < chunks * 8; i = i + 1) begin
                    value = {host_buffer[2*i+1], host_buffer[2*i]};
                    if (!in_shadow(pa + 8*i))
                        error("MEM_READ outside the modelled memory");
                    else if (!shadow_read_ok(pa + 8*i, value, issued)) begin
                        $sformat(message, "MEM_READ at %h returned %h, shadow holds %h", pa + 8*i, value,
                                 shadow_value[shadow_index(pa + 8*i)]);
                        error(message);
                    end
                end
        end
    endtask

    // ========================================================================
    // Host operation server
    // ========================================================================

    // Every host operation runs in this one process, and the tasks that tests
    // call only post a request and wait. Verilator inlines every task call,
    // so this keeps the packet code in one place instead of at each call.
    reg         call_busy;
    reg         call_request;
    reg         call_done;
    reg  [3:0]  call_op;
    reg  [19:0] call_address;
    reg  [31:0] call_data;
    reg  [47:0] call_pa;
    integer     call_chunks;
    reg  [3:0]  call_status;

    initial begin
        call_busy    = 1'b0;
        call_request = 1'b0;
        call_done    = 1'b0;
    end

    task host_call(input [3:0] op, input [19:0] address, input [31:0] data, input [47:0] pa,
                   input integer chunks, input [3:0] status);
        begin
            while (call_busy) #10;
            call_busy    = 1'b1;
            call_op      = op;
            call_address = address;
            call_data    = data;
            call_pa      = pa;
            call_chunks  = chunks;
            call_status  = status;
            call_request = ~call_request;
            wait (call_done == call_request);
            call_busy    = 1'b0;
        end
    endtask

    always @(call_request) begin
        case (call_op)
            OP_NOP:       serve_nop;
            OP_REG_WRITE: serve_reg_write(call_address, call_data);
            OP_REG_READ:  serve_reg_read(call_address, call_data);
            OP_MEM_WRITE: serve_mem_write(call_pa, call_chunks, call_status);
            OP_MEM_READ:  serve_mem_read(call_pa, call_chunks, call_status);
            default: ;
        endcase
        call_done = call_request;
    end

    task host_nop;
        host_call(OP_NOP, 20'd0, 32'd0, 48'd0, 0, 4'd0);
    endtask

    task host_reg_write(input [19:0] address, input [31:0] data);
        host_call(OP_REG_WRITE, address, data, 48'd0, 0, 4'd0);
    endtask

    task host_reg_read(input [19:0] address, output [31:0] data);
        begin
            host_call(OP_REG_READ, address, 32'd0, 48'd0, 0, 4'd0);
            data = call_data;
        end
    endtask

    task host_mem_write(input [47:0] pa, input integer chunks, input [3:0] expected_status);
        host_call(OP_MEM_WRITE, 20'd0, 32'd0, pa, chunks, expected_status);
    endtask

    task host_mem_read(input [47:0] pa, input integer chunks, input [3:0] expected_status);
        host_call(OP_MEM_READ, 20'd0, 32'd0, pa, chunks, expected_status);
    endtask

    // ========================================================================
    // Board reset
    // ========================================================================

    integer shell_ready_timeout_ns;

    initial shell_ready_timeout_ns = 400000;

    task board_reset;
        reg [31:0] status;
        reg [63:0] start;
        begin
            monitor_enable = 1'b0;
            u_usb.check_enable = 1'b0;
            btn_rst_n = 1'b0;
            #2000;
            u_usb.flush;
            usb_lock = 1'b0;
            mirror_reset;
            ref_sync;
            monitor_reset;
            btn_rst_n = 1'b1;
            #1000;
            u_usb.check_enable = 1'b1;
            monitor_enable = 1'b1;
            start  = $time;
            status = 32'd0;
            while (status[3:0] != 4'hF && $time - start < shell_ready_timeout_ns) begin
                host_reg_read(R_SHELL_STATUS, status);
                if (status[3:0] != 4'hF) #2000;
            end
            if (status[3:0] != 4'hF) begin
                $sformat(message, "shell not ready after reset (SHELL_STATUS %h)", status);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Ports, streams and contexts
    // ========================================================================

    task do_port_write(input integer port, input [7:0] offset, input [31:0] data);
        host_reg_write(R_PORT_BASE + port * 20'h20 + offset, data);
    endtask

    task do_port_read(input integer port, input [7:0] offset, output [31:0] data);
        host_reg_read(R_PORT_BASE + port * 20'h20 + offset, data);
    endtask

    task do_stream_map(input integer index, input [2:0] port, input [7:0] user, input [10:0] mask,
                    input [3:0] ctx);
        begin
            host_reg_write(R_SMR_BASE + index * 8 + 4, {28'd0, ctx});
            host_reg_write(R_SMR_BASE + index * 8, {1'b1, 4'd0, mask, 5'd0, port, user});
        end
    endtask

    task do_context_register(input integer ctx, input [7:0] offset, input [31:0] data);
        host_reg_write(R_CTX_BASE + ctx * 20'h40 + offset, data);
    endtask

    task do_context_page(input integer ctx, input [7:0] offset, input [35:0] page);
        begin
            do_context_register(ctx, offset, {page[19:0], 12'd0});
            do_context_register(ctx, offset + 4, {16'd0, page[35:20]});
        end
    endtask

    task do_context_windows(input integer ctx, input [35:0] vbase, input [35:0] vlimit,
                         input [35:0] obase, input [35:0] olimit);
        begin
            do_context_page(ctx, 8'h0C, vbase);
            do_context_page(ctx, 8'h14, vlimit);
            do_context_page(ctx, 8'h1C, obase);
            do_context_page(ctx, 8'h24, olimit);
        end
    endtask

    // ========================================================================
    // Page tables
    // ========================================================================

    localparam STAGE_MAX = 256;
    reg  [47:0] table_next;
    reg  [47:0] table_high;
    reg  [47:0] frame_next;
    reg  [47:0] context_root [0:15];
    reg  [41:0] stage_line   [0:STAGE_MAX-1];
    reg  [63:0] stage_word   [0:8*STAGE_MAX-1];
    integer     stage_count;

    initial begin
        table_next  = TABLE_AREA;
        table_high  = TABLE_AREA;
        frame_next  = DATA_AREA;
        stage_count = 0;
    end

    task tables_reset;
        integer i;
        begin
            memory_zero(TABLE_AREA, table_high);
            table_next  = TABLE_AREA;
            table_high  = TABLE_AREA;
            frame_next  = DATA_AREA;
            stage_count = 0;
            for (i = 0; i < 16; i = i + 1) context_root[i] = 48'd0;
        end
    endtask

    function integer stage_find(input [47:0] pa);
        integer i;
        begin
            stage_find = -1;
            for (i = 0; i < stage_count; i = i + 1)
                if (stage_line[i] == pa[47:6]) stage_find = i;
        end
    endfunction

    function [63:0] table_view(input [47:0] pa);
        integer i;
        begin
            i = stage_find(pa);
            table_view = (i >= 0) ? stage_word[8*i + pa[5:3]] : dram_read64(pa);
        end
    endfunction

    task do_table_set(input [47:0] pa, input [63:0] value);
        integer i;
        integer k;
        begin
            i = stage_find(pa);
            if (i < 0) begin
                if (stage_count >= STAGE_MAX) begin
                    error("table staging buffer full");
                    i = 0;
                end else begin
                    i = stage_count;
                    stage_count = stage_count + 1;
                    stage_line[i] = pa[47:6];
                    for (k = 0; k < 8; k = k + 1)
                        stage_word[8*i + k] = dram_read64({pa[47:6], 6'd0} + 8*k);
                end
            end
            stage_word[8*i + pa[5:3]] = value;
        end
    endtask

    task do_tables_flush;
        integer i;
        integer k;
        begin
            for (i = 0; i < stage_count; i = i + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    host_buffer[2*k]   = stage_word[8*i + k][31:0];
                    host_buffer[2*k+1] = stage_word[8*i + k][63:32];
                end
                host_mem_write({stage_line[i], 6'd0}, 1, 4'd0);
            end
            stage_count = 0;
        end
    endtask

    function [47:0] table_alloc(input integer unused);
        begin
            table_alloc = table_next;
            table_next  = table_next + 48'h1000;
            if (table_next > table_high) table_high = table_next;
        end
    endfunction

    task frame_alloc(input integer pages, output [47:0] pa);
        begin
            pa = frame_next;
            frame_next = frame_next + 48'h1000 * pages;
            if (frame_next > SHADOW_BYTES) error("data frames exhausted");
        end
    endtask

    function [63:0] table_descriptor(input [47:0] next_table);
        table_descriptor = {16'd0, next_table[47:12], 12'h003};
    endfunction

    function [63:0] leaf_descriptor(input [47:0] pa, input page, input readable, input writable);
        leaf_descriptor = {16'd0, pa[47:12], 8'd0, writable, readable, page, 1'b1};
    endfunction

    // address of the descriptor for va at level, creating tables above it
    task do_descriptor_address(input integer ctx, input [47:0] va, input integer level,
                            output [47:0] pa);
        reg [47:0] table_pa;
        reg [63:0] d;
        integer    l;
        begin
            if (context_root[ctx] == 48'd0) error("context has no root table");
            table_pa = context_root[ctx];
            for (l = 0; l < level; l = l + 1) begin
                pa = table_pa + {va[47 - 9*l -: 9], 3'b000};
                d  = table_view(pa);
                if (!d[0] || !d[1]) begin
                    d = table_descriptor(table_alloc(0));
                    do_table_set(pa, d);
                end
                table_pa = {d[47:12], 12'd0};
            end
            pa = table_pa + {va[47 - 9*level -: 9], 3'b000};
        end
    endtask

    task do_map_page(input integer ctx, input [47:0] va, input [47:0] pa, input readable,
                  input writable);
        reg [47:0] slot;
        begin
            do_descriptor_address(ctx, va, 3, slot);
            do_table_set(slot, leaf_descriptor(pa, 1'b1, readable, writable));
        end
    endtask

    task do_map_block(input integer ctx, input [47:0] va, input [47:0] pa, input readable,
                   input writable);
        reg [47:0] slot;
        begin
            do_descriptor_address(ctx, va, 2, slot);
            do_table_set(slot, leaf_descriptor(pa, 1'b0, readable, writable));
        end
    endtask

    task do_set_descriptor(input integer ctx, input [47:0] va, input integer level,
                        input [63:0] value);
        reg [47:0] slot;
        begin
            do_descriptor_address(ctx, va, level, slot);
            do_table_set(slot, value);
        end
    endtask

    // a translated context with open windows and a fresh root table
    task do_context_setup(input integer ctx);
        begin
            context_root[ctx] = table_alloc(0);
            do_context_page(ctx, 8'h04, context_root[ctx][47:12]);
            do_context_windows(ctx, 36'd0, 36'hF_FFFF_FFFF, 36'd0, DRAM_BYTES[47:12] - 36'd1);
            do_context_register(ctx, 8'h00, 32'h1);
        end
    endtask

    task do_context_bypass(input integer ctx);
        do_context_register(ctx, 8'h00, 32'h3);
    endtask

    // ========================================================================
    // Invalidation
    // ========================================================================

    integer invalidate_timeout_ns;

    initial invalidate_timeout_ns = 200000;

    task do_invalidate(input [1:0] kind, input [3:0] ctx, input [47:0] va);
        reg [31:0] status;
        reg [63:0] start;
        begin
            if (kind == 2'd2) begin
                host_reg_write(R_INV_VA_LO, {va[31:12], 12'd0});
                host_reg_write(R_INV_VA_HI, {16'd0, va[47:32]});
            end
            host_reg_write(R_INV_CMD, {24'd0, ctx, 2'd0, kind});
            start  = $time;
            status = 32'h1;
            while (status[0] && $time - start < invalidate_timeout_ns)
                host_reg_read(R_INV_STATUS, status);
            if (status[0]) error("invalidation did not complete");
            if (status[1]) begin
                error("invalidation reported overrun");
                host_reg_write(R_INV_STATUS, 32'h2);
            end
            ref_sync;
        end
    endtask

    // ========================================================================
    // Request engines, e = 0..5 on tenant ports 2..7
    // ========================================================================

    function [19:0] engine_address(input integer engine, input [7:0] offset);
        engine_address = R_ENGINE_BASE + engine * 20'h100 + offset;
    endfunction

    task do_engine_write(input integer engine, input [7:0] offset, input [31:0] data);
        host_reg_write(engine_address(engine, offset), data);
    endtask

    task do_engine_read(input integer engine, input [7:0] offset, output [31:0] data);
        host_reg_read(engine_address(engine, offset), data);
    endtask

    task do_engine_program(input integer engine, input [47:0] va, input [31:0] size,
                        input [31:0] stride, input [7:0] len, input [7:0] mix, input [7:0] user,
                        input [3:0] first_id, input [3:0] id_count, input [4:0] outstanding,
                        input [31:0] count, input [15:0] seed);
        begin
            do_engine_write(engine, E_CTRL, 32'h0);
            do_engine_write(engine, E_BASE_LO, va[31:0]);
            do_engine_write(engine, E_BASE_HI, {16'd0, va[47:32]});
            do_engine_write(engine, E_SIZE, size);
            do_engine_write(engine, E_STRIDE, stride);
            do_engine_write(engine, E_LEN, {24'd0, len});
            do_engine_write(engine, E_MIX, {24'd0, mix});
            do_engine_write(engine, E_STREAM, {24'd0, user});
            do_engine_write(engine, E_IDS, {24'd0, id_count - 4'd1, first_id});
            do_engine_write(engine, E_OUTSTANDING, {27'd0, outstanding});
            do_engine_write(engine, E_COUNT, count);
            do_engine_write(engine, E_SEED, {16'd0, seed});
        end
    endtask

    task do_engine_start(input integer engine);
        begin
            do_engine_write(engine, E_CTRL, 32'h2);
            do_engine_write(engine, E_CTRL, 32'h1);
        end
    endtask

    task do_engine_stop(input integer engine);
        do_engine_write(engine, E_CTRL, 32'h0);
    endtask

    // CTRL bit 3 alone, so the engine also stays stopped
    task do_engine_abandon(input integer engine);
        do_engine_write(engine, E_CTRL, 32'h8);
    endtask

    // waits for STATUS.done, then for the monitor to see every response
    task do_engine_wait_done(input integer engine, input integer timeout_ns);
        reg [31:0] status;
        reg [63:0] start;
        begin
            start  = $time;
            status = 32'd0;
            while (!status[1] && $time - start < timeout_ns) begin
                do_engine_read(engine, E_STATUS, status);
                if (!status[1]) #1000;
            end
            if (!status[1]) begin
                $sformat(message, "engine %0d not done after %0d ns (STATUS %h)", engine, timeout_ns, status);
                error(message);
            end
            do_port_wait_idle(engine + 2, timeout_ns);
        end
    endtask

    // waits until an engine has no burst outstanding, after it was stopped
    task do_engine_wait_idle(input integer engine, input integer timeout_ns);
        reg [31:0] status;
        reg [63:0] start;
        begin
            start  = $time;
            status = 32'h1;
            while (status[0] && $time - start < timeout_ns) begin
                do_engine_read(engine, E_STATUS, status);
                if (status[0]) #1000;
            end
            if (status[0]) begin
                $sformat(message, "engine %0d still busy after %0d ns", engine, timeout_ns);
                error(message);
            end
            do_port_wait_idle(engine + 2, timeout_ns);
        end
    endtask

    task do_port_wait_idle(input integer port, input integer timeout_ns);
        reg [63:0] start;
        begin
            start = $time;
            while (port_outstanding[port] != 0 && $time - start < timeout_ns) #500;
            if (port_outstanding[port] != 0) begin
                $sformat(message, "port %0d still has %0d requests open after %0d ns", port,
                         port_outstanding[port], timeout_ns);
                error(message);
            end
        end
    endtask

    task do_engine_directed_mode(input integer engine, input [15:0] seed);
        begin
            do_engine_write(engine, E_CTRL, 32'h0);
            do_engine_write(engine, E_SEED, {16'd0, seed});
            do_engine_write(engine, E_CTRL, 32'h4);
        end
    endtask

    task do_engine_issue(input integer engine, input [47:0] va, input [7:0] len, input [3:0] id,
                      input write, input [2:0] size, input [1:0] burst, input [7:0] user);
        begin
            do_engine_write(engine, E_D_ADDR_LO, va[31:0]);
            do_engine_write(engine, E_D_ADDR_HI, {16'd0, va[47:32]});
            do_engine_write(engine, E_D_CMD, {user, 6'd0, burst, size, write, id, len});
        end
    endtask

    // one directed burst, waited for through D_STATUS and the monitor
    task do_engine_access(input integer engine, input [47:0] va, input [7:0] len, input [3:0] id,
                       input write, input [7:0] user);
        reg [31:0] status;
        reg [63:0] start;
        integer    accepts;
        begin
            accepts = port_accepts[engine + 2];
            do_engine_issue(engine, va, len, id, write, 3'd3, 2'd1, user);
            start  = $time;
            status = 32'h1;
            while ((status[0] || port_accepts[engine + 2] == accepts) && $time - start < 100000) begin
                do_engine_read(engine, E_D_STATUS, status);
                if (status[0]) #200;
            end
            if (port_accepts[engine + 2] == accepts) error("directed burst was never accepted");
            do_port_wait_idle(engine + 2, 100000);
        end
    endtask

    // ========================================================================
    // Fault queue
    // ========================================================================

    localparam REC_MAX = 256;
    reg  [31:0] rec_word0 [0:REC_MAX-1];
    reg  [47:0] rec_va    [0:REC_MAX-1];
    reg         rec_used  [0:REC_MAX-1];
    integer     rec_count;
    integer     rec_dropped;
    integer     records_matched;

    task faults_reset;
        integer i;
        begin
            rec_count   = 0;
            rec_dropped = 0;
            for (i = 0; i < REC_MAX; i = i + 1) rec_used[i] = 1'b0;
        end
    endtask

    initial faults_reset;

    task do_faults_collect;
        reg [31:0] status;
        reg [31:0] word0;
        reg [31:0] word1;
        reg [31:0] word2;
        integer    guard;
        begin
            host_reg_read(R_FQ_STATUS, status);
            rec_dropped = status[31:16];
            word0 = 32'h8000_0000;
            guard = 0;
            while (word0[31] && guard < 64) begin
                host_reg_read(R_FQ_WORD0, word0);
                if (word0[31]) begin
                    host_reg_read(R_FQ_WORD1, word1);
                    host_reg_read(R_FQ_WORD2, word2);
                    host_reg_write(R_FQ_POP, 32'd0);
                    if (rec_count < REC_MAX) begin
                        rec_word0[rec_count] = word0;
                        rec_va[rec_count]    = {word2[15:0], word1};
                        rec_used[rec_count]  = 1'b0;
                        rec_count = rec_count + 1;
                    end else
                        error("fault record list full");
                end
                guard = guard + 1;
            end
        end
    endtask

    function record_matches(input integer r, input integer e);
        integer k;
        reg [31:0] w;
        reg        type_ok;
        begin
            w = rec_word0[r];
            type_ok = 1'b0;
            for (k = 0; k < exp_types[e]; k = k + 1)
                if (w[3:0] == exp_type[6*e+k] &&
                    (!exp_level_known[6*e+k] || w[26:25] == exp_level[6*e+k]) &&
                    (w[3:0] == F_STREAM ? w[20] == 1'b0
                                        : ((w[20] == exp_ctx_valid[e] && w[19:16] == exp_ctx[e]) ||
                                           (w[20] == exp_ctx_old_valid[e] && w[19:16] == exp_ctx_old[e]))))
                    type_ok = 1'b1;
            record_matches = type_ok && w[6:4] == exp_port[e] && w[7] == exp_write[e] &&
                             w[15:8] == exp_user[e] && w[24:21] == exp_id[e] &&
                             rec_va[r] == exp_va[e];
        end
    endfunction

    // Matches the collected records with the expected ones. With final set,
    // what is left on either side is an error, less the records the queue
    // reports as dropped.
    task do_faults_check(input final_check);
        integer r;
        integer e;
        integer found;
        integer missing;
        integer extra;
        begin
            do_faults_collect;
            for (r = 0; r < rec_count; r = r + 1)
                if (!rec_used[r]) begin
                    found = -1;
                    for (e = 0; e < EXP_MAX && found < 0; e = e + 1)
                        if (exp_used[e] && record_matches(r, e)) found = e;
                    if (found >= 0) begin
                        rec_used[r] = 1'b1;
                        exp_used[found] = 1'b0;
                        records_matched = records_matched + 1;
                    end
                end
            if (final_check) begin
                extra = 0;
                for (r = 0; r < rec_count; r = r + 1)
                    if (!rec_used[r]) begin
                        extra = extra + 1;
                        $sformat(message, "unexpected fault record: type %0d port %0d %0s stream %h ctx %0d%0s id %0d level %0d va %h",
                                 rec_word0[r][3:0], rec_word0[r][6:4], rec_word0[r][7] ? "write" : "read",
                                 rec_word0[r][15:8], rec_word0[r][19:16], rec_word0[r][20] ? "" : " (none)",
                                 rec_word0[r][24:21], rec_word0[r][26:25], rec_va[r]);
                        error(message);
                    end
                missing = 0;
                for (e = 0; e < EXP_MAX; e = e + 1)
                    if (exp_used[e]) begin
                        missing = missing + 1;
                        if (missing > rec_dropped) begin
                            $sformat(message, "missing fault record: type %0d port %0d %0s stream %h id %0d va %h",
                                     exp_type[6*e], exp_port[e], exp_write[e] ? "write" : "read",
                                     exp_user[e], exp_id[e], exp_va[e]);
                            error(message);
                        end
                    end
                for (e = 0; e < EXP_MAX; e = e + 1) exp_used[e] = 1'b0;
                faults_reset;
            end
        end
    endtask

    // counts the collected records of one type
    task faults_count_type(input [3:0] fault, output integer count);
        integer r;
        begin
            count = 0;
            for (r = 0; r < rec_count; r = r + 1)
                if (rec_word0[r][3:0] == fault) count = count + 1;
        end
    endtask

    // ========================================================================
    // Bench operation server
    // ========================================================================

    // The operations above run in this one process too. A test calls the
    // wrapper of the same name, which posts the arguments and waits, so each
    // operation body is inlined once. Bodies call each other by their do_
    // names, never through a wrapper, because the server is busy then, and
    // tests make these calls from one thread only.
    reg         bench_request;
    reg         bench_done;
    integer     bench_op;
    reg  [63:0] bench_arg [0:11];
    reg  [63:0] bench_result;

    initial begin
        bench_request = 1'b0;
        bench_done    = 1'b0;
    end

    task bench_go(input integer op);
        begin
            bench_op      = op;
            bench_request = ~bench_request;
            wait (bench_done == bench_request);
        end
    endtask

    task reg_expect(input [19:0] address, input [31:0] mask, input [31:0] expected);
        begin
            bench_arg[0] = address;
            bench_arg[1] = mask;
            bench_arg[2] = expected;
            bench_go(0);
        end
    endtask

    task port_write(input integer port, input [7:0] offset, input [31:0] data);
        begin
            bench_arg[0] = port;
            bench_arg[1] = offset;
            bench_arg[2] = data;
            bench_go(1);
        end
    endtask

    task port_read(input integer port, input [7:0] offset, output [31:0] data);
        begin
            bench_arg[0] = port;
            bench_arg[1] = offset;
            bench_go(2);
            data = bench_result;
        end
    endtask

    task stream_map(input integer index, input [2:0] port, input [7:0] user, input [10:0] mask,
                    input [3:0] ctx);
        begin
            bench_arg[0] = index;
            bench_arg[1] = port;
            bench_arg[2] = user;
            bench_arg[3] = mask;
            bench_arg[4] = ctx;
            bench_go(3);
        end
    endtask

    task context_register(input integer ctx, input [7:0] offset, input [31:0] data);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = offset;
            bench_arg[2] = data;
            bench_go(4);
        end
    endtask

    task context_page(input integer ctx, input [7:0] offset, input [35:0] page);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = offset;
            bench_arg[2] = page;
            bench_go(5);
        end
    endtask

    task context_windows(input integer ctx, input [35:0] vbase, input [35:0] vlimit,
                         input [35:0] obase, input [35:0] olimit);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = vbase;
            bench_arg[2] = vlimit;
            bench_arg[3] = obase;
            bench_arg[4] = olimit;
            bench_go(6);
        end
    endtask

    task table_set(input [47:0] pa, input [63:0] value);
        begin
            bench_arg[0] = pa;
            bench_arg[1] = value;
            bench_go(7);
        end
    endtask

    task tables_flush;
        bench_go(8);
    endtask

    task descriptor_address(input integer ctx, input [47:0] va, input integer level,
                            output [47:0] pa);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = va;
            bench_arg[2] = level;
            bench_go(9);
            pa = bench_result;
        end
    endtask

    task map_page(input integer ctx, input [47:0] va, input [47:0] pa, input readable,
                  input writable);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = va;
            bench_arg[2] = pa;
            bench_arg[3] = readable;
            bench_arg[4] = writable;
            bench_go(10);
        end
    endtask

    task map_block(input integer ctx, input [47:0] va, input [47:0] pa, input readable,
                   input writable);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = va;
            bench_arg[2] = pa;
            bench_arg[3] = readable;
            bench_arg[4] = writable;
            bench_go(11);
        end
    endtask

    task set_descriptor(input integer ctx, input [47:0] va, input integer level,
                        input [63:0] value);
        begin
            bench_arg[0] = ctx;
            bench_arg[1] = va;
            bench_arg[2] = level;
            bench_arg[3] = value;
            bench_go(12);
        end
    endtask

    task context_setup(input integer ctx);
        begin
            bench_arg[0] = ctx;
            bench_go(13);
        end
    endtask

    task context_bypass(input integer ctx);
        begin
            bench_arg[0] = ctx;
            bench_go(14);
        end
    endtask

    task invalidate(input [1:0] kind, input [3:0] ctx, input [47:0] va);
        begin
            bench_arg[0] = kind;
            bench_arg[1] = ctx;
            bench_arg[2] = va;
            bench_go(15);
        end
    endtask

    task engine_write(input integer engine, input [7:0] offset, input [31:0] data);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = offset;
            bench_arg[2] = data;
            bench_go(16);
        end
    endtask

    task engine_read(input integer engine, input [7:0] offset, output [31:0] data);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = offset;
            bench_go(17);
            data = bench_result;
        end
    endtask

    task engine_program(input integer engine, input [47:0] va, input [31:0] size,
                        input [31:0] stride, input [7:0] len, input [7:0] mix, input [7:0] user,
                        input [3:0] first_id, input [3:0] id_count, input [4:0] outstanding,
                        input [31:0] count, input [15:0] seed);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = va;
            bench_arg[2] = size;
            bench_arg[3] = stride;
            bench_arg[4] = len;
            bench_arg[5] = mix;
            bench_arg[6] = user;
            bench_arg[7] = first_id;
            bench_arg[8] = id_count;
            bench_arg[9] = outstanding;
            bench_arg[10] = count;
            bench_arg[11] = seed;
            bench_go(18);
        end
    endtask

    task engine_start(input integer engine);
        begin
            bench_arg[0] = engine;
            bench_go(19);
        end
    endtask

    task engine_stop(input integer engine);
        begin
            bench_arg[0] = engine;
            bench_go(20);
        end
    endtask

    task engine_abandon(input integer engine);
        begin
            bench_arg[0] = engine;
            bench_go(28);
        end
    endtask

    task engine_wait_done(input integer engine, input integer timeout_ns);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = timeout_ns;
            bench_go(21);
        end
    endtask

    task engine_wait_idle(input integer engine, input integer timeout_ns);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = timeout_ns;
            bench_go(22);
        end
    endtask

    task port_wait_idle(input integer port, input integer timeout_ns);
        begin
            bench_arg[0] = port;
            bench_arg[1] = timeout_ns;
            bench_go(23);
        end
    endtask

    task engine_directed_mode(input integer engine, input [15:0] seed);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = seed;
            bench_go(24);
        end
    endtask

    task engine_issue(input integer engine, input [47:0] va, input [7:0] len, input [3:0] id,
                      input write, input [2:0] size, input [1:0] burst, input [7:0] user);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = va;
            bench_arg[2] = len;
            bench_arg[3] = id;
            bench_arg[4] = write;
            bench_arg[5] = size;
            bench_arg[6] = burst;
            bench_arg[7] = user;
            bench_go(25);
        end
    endtask

    task engine_access(input integer engine, input [47:0] va, input [7:0] len, input [3:0] id,
                       input write, input [7:0] user);
        begin
            bench_arg[0] = engine;
            bench_arg[1] = va;
            bench_arg[2] = len;
            bench_arg[3] = id;
            bench_arg[4] = write;
            bench_arg[5] = user;
            bench_go(26);
        end
    endtask

    task faults_check(input final_check);
        begin
            bench_arg[0] = final_check;
            bench_go(27);
        end
    endtask

    always @(bench_request) begin
        case (bench_op)
            0:  do_reg_expect(bench_arg[0][19:0], bench_arg[1][31:0], bench_arg[2][31:0]);
            1:  do_port_write(bench_arg[0][31:0], bench_arg[1][7:0], bench_arg[2][31:0]);
            2:  do_port_read(bench_arg[0][31:0], bench_arg[1][7:0], bench_result);
            3:  do_stream_map(bench_arg[0][31:0], bench_arg[1][2:0], bench_arg[2][7:0],
                              bench_arg[3][10:0], bench_arg[4][3:0]);
            4:  do_context_register(bench_arg[0][31:0], bench_arg[1][7:0], bench_arg[2][31:0]);
            5:  do_context_page(bench_arg[0][31:0], bench_arg[1][7:0], bench_arg[2][35:0]);
            6:  do_context_windows(bench_arg[0][31:0], bench_arg[1][35:0], bench_arg[2][35:0],
                                   bench_arg[3][35:0], bench_arg[4][35:0]);
            7:  do_table_set(bench_arg[0][47:0], bench_arg[1][63:0]);
            8:  do_tables_flush;
            9:  do_descriptor_address(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][31:0],
                                      bench_result);
            10: do_map_page(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][47:0],
                            bench_arg[3][0], bench_arg[4][0]);
            11: do_map_block(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][47:0],
                             bench_arg[3][0], bench_arg[4][0]);
            12: do_set_descriptor(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][31:0],
                                  bench_arg[3][63:0]);
            13: do_context_setup(bench_arg[0][31:0]);
            14: do_context_bypass(bench_arg[0][31:0]);
            15: do_invalidate(bench_arg[0][1:0], bench_arg[1][3:0], bench_arg[2][47:0]);
            16: do_engine_write(bench_arg[0][31:0], bench_arg[1][7:0], bench_arg[2][31:0]);
            17: do_engine_read(bench_arg[0][31:0], bench_arg[1][7:0], bench_result);
            18: do_engine_program(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][31:0],
                                  bench_arg[3][31:0], bench_arg[4][7:0], bench_arg[5][7:0],
                                  bench_arg[6][7:0], bench_arg[7][3:0], bench_arg[8][3:0],
                                  bench_arg[9][4:0], bench_arg[10][31:0], bench_arg[11][15:0]);
            19: do_engine_start(bench_arg[0][31:0]);
            20: do_engine_stop(bench_arg[0][31:0]);
            21: do_engine_wait_done(bench_arg[0][31:0], bench_arg[1][31:0]);
            22: do_engine_wait_idle(bench_arg[0][31:0], bench_arg[1][31:0]);
            23: do_port_wait_idle(bench_arg[0][31:0], bench_arg[1][31:0]);
            24: do_engine_directed_mode(bench_arg[0][31:0], bench_arg[1][15:0]);
            25: do_engine_issue(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][7:0],
                                bench_arg[3][3:0], bench_arg[4][0], bench_arg[5][2:0],
                                bench_arg[6][1:0], bench_arg[7][7:0]);
            26: do_engine_access(bench_arg[0][31:0], bench_arg[1][47:0], bench_arg[2][7:0],
                                 bench_arg[3][3:0], bench_arg[4][0], bench_arg[5][7:0]);
            27: do_faults_check(bench_arg[0][0]);
            28: do_engine_abandon(bench_arg[0][31:0]);
            default: ;
        endcase
        bench_done = bench_request;
    end

// ----------------------------------------------------------------------------
// tb_tests.vh  Top-level tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Common layout
    // ========================================================================

    // Engine e drives tenant port e+2 with stream 0x40+e, matched by stream
    // table entry e to context e+2. Its virtual space starts at engine_va(e),
    // whose four table indices are all non-zero.
    reg  long_run;

    function [7:0] engine_user(input integer engine);
        engine_user = 8'h40 + engine;
    endfunction

    function [47:0] engine_va(input integer engine);
        engine_va = 48'h1234_5660_0000 + engine * 48'h0000_0100_0000;
    endfunction

    task engine_context(input integer engine);
        begin
            stream_map(engine, engine + 2, engine_user(engine), 11'h7FF, engine + 2);
            context_setup(engine + 2);
        end
    endtask

    // maps pages one to one onto fresh frames that hold the engine pattern
    task engine_pages(input integer engine, input [47:0] va, input integer pages,
                      input [15:0] seed, output [47:0] first_frame);
        integer    k;
        reg [47:0] frame;
        begin
            frame_alloc(pages, first_frame);
            for (k = 0; k < pages; k = k + 1) begin
                frame = first_frame + 48'h1000 * k;
                map_page(engine + 2, va + 48'h1000 * k, frame, 1'b1, 1'b1);
                memory_pattern(frame, va + 48'h1000 * k, 48'h1000, seed);
            end
        end
    endtask

    // a frame whose line channel parity over PA[26:12] is the one asked for
    task frame_alloc_channel(input channel, output [47:0] pa);
        begin
            frame_alloc(1, pa);
            while (^pa[26:12] != channel) frame_alloc(1, pa);
        end
    endtask

    task counter_read(input integer port, input [7:0] offset, output [31:0] value);
        host_reg_read(R_COUNTERS + port * 20'h20 + offset, value);
    endtask

    task wait_ns(input integer ns);
        #(ns);
    endtask

    task engine_expect_clean(input integer engine);
        reg [31:0] value;
        begin
            engine_read(engine, E_RD_ERRORS, value);
            if (value != 0) begin
                $sformat(message, "engine %0d counted %0d read bursts with errors", engine, value);
                error(message);
            end
            engine_read(engine, E_WR_ERRORS, value);
            if (value != 0) begin
                $sformat(message, "engine %0d counted %0d write bursts with errors", engine, value);
                error(message);
            end
            engine_read(engine, E_MISMATCH, value);
            if (value != 0) begin
                $sformat(message, "engine %0d counted %0d read beats with wrong data", engine, value);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // reg_access
    // ========================================================================

    task test_reg_access;
        integer    p;
        reg [31:0] value;
        reg [31:0] header;
        begin
            reg_expect(R_ID, 32'hFFFF_FFFF, 32'hBA4B_0100);
            reg_expect(R_CONFIG, 32'h001F_1FFF, {11'd0, 5'd27, 3'd0, 4'd4, 5'd16, 4'd7});
            reg_expect(R_SHELL_ID, 32'hFFFF_FFFF, 32'h5E11_0100);
            reg_expect(R_CHAN_CTRL, 32'h3, 32'h0);
            reg_expect(R_CHAN_STATUS, 32'h3, 32'h3);
            reg_expect(R_INV_STATUS, 32'h3, 32'h0);
            reg_expect(R_FQ_STATUS, 32'hFFFF_003F, 32'h0);
            reg_expect(R_FQ_WORD0, 32'h8000_0000, 32'h0);

            for (p = 0; p < 8; p = p + 1) begin
                reg_expect(R_PORT_BASE + p * 20'h20 + 8, 32'hFF, 32'd16);
                reg_expect(R_PORT_BASE + p * 20'h20, 32'h3, 32'h0);
            end
            for (p = 2; p < 8; p = p + 1)
                reg_expect(R_PORT_BASE + p * 20'h20 + 4, 32'h7, 32'h3);

            // read and write back
            port_write(3, 8'h08, 32'h5A);
            reg_expect(R_PORT_BASE + 3 * 20'h20 + 8, 32'hFF, 32'h5A);
            port_write(3, 8'h08, 32'd16);
            host_reg_write(R_SMR_BASE + 5 * 8, {1'b0, 4'd0, 11'h5A5, 5'd0, 11'h3C3});
            reg_expect(R_SMR_BASE + 5 * 8, 32'h87FF_07FF, {1'b0, 4'd0, 11'h5A5, 5'd0, 11'h3C3});
            host_reg_write(R_SMR_BASE + 5 * 8 + 4, 32'h9);
            reg_expect(R_SMR_BASE + 5 * 8 + 4, 32'hF, 32'h9);
            context_page(9, 8'h04, 36'hA_BCDE_F012);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 4, 32'hFFFF_F000, 32'hEF01_2000);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 8, 32'h0000_FFFF, 32'h0000_ABCD);
            context_windows(9, 36'h1_1111_1111, 36'h2_2222_2222, 36'h3_3333_3333, 36'h4_4444_4444);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 8'h0C, 32'hFFFF_F000, 32'h1111_1000);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 8'h18, 32'h0000_FFFF, 32'h0000_2222);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 8'h1C, 32'hFFFF_F000, 32'h3333_3000);
            reg_expect(R_CTX_BASE + 9 * 20'h40 + 8'h28, 32'h0000_FFFF, 32'h0000_4444);
            context_register(9, 8'h00, 32'h2);
            reg_expect(R_CTX_BASE + 9 * 20'h40, 32'h3, 32'h2);
            host_reg_write(R_INV_VA_LO, 32'h7654_3000);
            host_reg_write(R_INV_VA_HI, 32'h0000_BEEF);
            reg_expect(R_INV_VA_LO, 32'hFFFF_F000, 32'h7654_3000);
            reg_expect(R_INV_VA_HI, 32'h0000_FFFF, 32'h0000_BEEF);
            engine_write(0, E_BASE_LO, 32'hCAFE_F00D);
            engine_read(0, E_BASE_LO, value);
            if (value != 32'hCAFE_F00D) error("engine BASE_LO does not read back");

            // a read-only register keeps its value
            host_reg_write(R_ID, 32'h0);
            reg_expect(R_ID, 32'hFFFF_FFFF, 32'hBA4B_0100);

            // the receive clocks run, so both links report up
            reg_expect(R_RGMII0, 32'h2, 32'h2);
            reg_expect(R_RGMII1, 32'h2, 32'h2);

            // NOP and an undefined operation
            host_nop;
            usb_acquire;
            u_usb.send_word({4'd9, 4'd0, 8'd0, usb_tag});
            u_usb.receive_word(header);
            usb_release;
            if (header[31:28] != 4'd9 || header[27:24] != 4'd2 || header[15:0] != usb_tag) begin
                $sformat(message, "undefined operation answered %h, expected status 2", header);
                error(message);
            end
            reg_expect(R_ID, 32'hFFFF_FFFF, 32'hBA4B_0100);
        end
    endtask

    // ========================================================================
    // mem_access
    // ========================================================================

    task test_mem_access;
        integer i;
        integer chunks;
        begin
            for (i = 0; i < 64; i = i + 1) host_buffer[i] = 32'h1100_0000 + i * 32'h0101_0101;
            host_mem_write(HOST_AREA + 48'h1000, 4, 4'd0);
            host_mem_read(HOST_AREA + 48'h1000, 4, 4'd0);
            host_mem_read(HOST_AREA + 48'h3000, 2, 4'd0);
            host_mem_read(HOST_AREA + 48'h1040, 1, 4'd0);

            // beyond DRAM
            host_mem_read(DRAM_BYTES, 1, 4'd2);
            for (i = 0; i < 16; i = i + 1) host_buffer[i] = 32'hBAD0_0000 + i;
            host_mem_write(DRAM_BYTES + 48'h40, 1, 4'd2);
            host_nop;

            // a longer transfer with the device stalling both ways
            chunks = long_run ? 256 : 32;
            for (i = 0; i < chunks * 16; i = i + 1) host_buffer[i] = {i[15:0], 16'hC0DE} ^ (i * 32'h9E37);
            u_usb.rx_stall_percent = 30;
            u_usb.tx_stall_percent = 30;
            host_mem_write(HOST_AREA + 48'h8000, chunks, 4'd0);
            host_mem_read(HOST_AREA + 48'h8000, chunks, 4'd0);
            u_usb.rx_stall_percent = 0;
            u_usb.tx_stall_percent = 0;
            host_mem_read(HOST_AREA + 48'h8000 + 64 * (chunks - 1), 1, 4'd0);
        end
    endtask

    // ========================================================================
    // hit_miss
    // ========================================================================

    task test_hit_miss;
        integer    k;
        reg [47:0] va;
        reg [47:0] frame;
        reg [31:0] walks_after_miss;
        reg [31:0] walks_after_hit;
        reg [63:0] start;
        reg [63:0] miss_time;
        reg [63:0] hit_time;
        begin
            va = engine_va(0);
            engine_context(0);
            engine_pages(0, va, 4, 16'h1111, frame);
            tables_flush;
            ref_sync;

            engine_directed_mode(0, 16'h1111);
            miss_time = 0;
            for (k = 0; k < 4; k = k + 1) begin
                start = $time;
                engine_access(0, va + 48'h1000 * k + 48'h100, 8'd7, 4'd1, 1'b0, engine_user(0));
                miss_time = miss_time + ($time - start);
            end
            counter_read(2, 8'h0C, walks_after_miss);

            hit_time = 0;
            for (k = 0; k < 4; k = k + 1) begin
                start = $time;
                engine_access(0, va + 48'h1000 * k + 48'h200, 8'd7, 4'd2, 1'b0, engine_user(0));
                hit_time = hit_time + ($time - start);
                engine_access(0, va + 48'h1000 * k + 48'h400, 8'd15, 4'd3, 1'b1, engine_user(0));
                engine_access(0, va + 48'h1000 * k + 48'h400, 8'd15, 4'd3, 1'b0, engine_user(0));
            end
            counter_read(2, 8'h0C, walks_after_hit);
            $sformat(message, "walks after 4 misses %0d, after hits %0d; miss round trips %0d ns, hit %0d ns",
                     walks_after_miss, walks_after_hit, miss_time, hit_time);
            note(message);
            if (walks_after_miss != 4) error("CNT_WALKS of port 2 is not 4 after four first accesses");
            if (walks_after_hit != walks_after_miss) error("hits to mapped pages started walks");

            // free-running traffic over the four pages
            engine_program(0, va, 32'h4000, 32'h40, 8'd7, 8'h55, engine_user(0), 4'd0, 4'd4, 5'd8,
                           long_run ? 32'd2000 : 32'd200, 16'h1111);
            engine_start(0);
            engine_wait_done(0, 400000);
            engine_expect_clean(0);
        end
    endtask

    // ========================================================================
    // block_2mb
    // ========================================================================

    task test_block_2mb;
        reg [47:0] va;
        reg [47:0] block;
        begin
            va    = engine_va(1) & 48'hFFFF_FFE0_0000;
            block = 48'h40_0000;
            engine_context(1);
            map_block(3, va, block, 1'b1, 1'b1);
            tables_flush;
            memory_pattern(block, va, 48'h2000, 16'h2222);
            memory_pattern(block + 48'h10_0000, va + 48'h10_0000, 48'h1000, 16'h2222);
            memory_pattern(block + 48'h1F_F000, va + 48'h1F_F000, 48'h1000, 16'h2222);
            ref_sync;

            engine_directed_mode(1, 16'h2222);
            engine_access(1, va, 8'd7, 4'd0, 1'b0, engine_user(1));
            engine_access(1, va + 48'h1000, 8'd7, 4'd0, 1'b0, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd31, 4'd1, 1'b1, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd31, 4'd1, 1'b0, engine_user(1));
            engine_access(1, va + 48'h1F_FF00, 8'd31, 4'd2, 1'b0, engine_user(1));
            engine_access(1, va + 48'h1F_FF00, 8'd31, 4'd2, 1'b1, engine_user(1));

            // strided traffic over the whole block, touching many pages
            engine_program(1, va, 32'h20_0000, 32'h1_0040, 8'd7, 8'h33, engine_user(1), 4'd0, 4'd2,
                           5'd8, long_run ? 32'd1000 : 32'd96, 16'h2222);
            engine_start(1);
            engine_wait_done(1, 400000);
        end
    endtask

    // ========================================================================
    // merge_two_ports
    // ========================================================================

    task test_merge_two_ports;
        reg [47:0] va;
        reg [47:0] frame;
        reg [31:0] walks2;
        reg [31:0] walks3;
        integer    round;
        begin
            va = engine_va(0);
            stream_map(0, 3'd2, engine_user(0), 11'h7FF, 4'd4);
            stream_map(1, 3'd3, engine_user(1), 11'h7FF, 4'd4);
            context_setup(4);
            frame_alloc(4, frame);
            map_page(4, va, frame, 1'b1, 1'b1);
            map_page(4, va + 48'h1000, frame + 48'h1000, 1'b1, 1'b1);
            map_page(4, va + 48'h2000, frame + 48'h2000, 1'b1, 1'b1);
            map_page(4, va + 48'h3000, frame + 48'h3000, 1'b1, 1'b1);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'h3333);
            engine_directed_mode(1, 16'h3333);

            // The address registers are written first, so the two commands go
            // out one register write apart, well inside a four-level walk.
            for (round = 0; round < 4; round = round + 1) begin
                engine_write(1, E_D_ADDR_LO, va[31:0] + 32'h1000 * round + 32'h80);
                engine_write(1, E_D_ADDR_HI, {16'd0, va[47:32]});
                engine_issue(0, va + 48'h1000 * round, 8'd15, 4'd5, round[0], 3'd3, 2'd1, engine_user(0));
                engine_write(1, E_D_CMD, {engine_user(1), 6'd0, 2'd1, 3'd3, 1'b0, 4'd6, 8'd15});
                port_wait_idle(2, 100000);
                port_wait_idle(3, 100000);
            end
            counter_read(2, 8'h0C, walks2);
            counter_read(3, 8'h0C, walks3);
            $sformat(message, "walks counted: port 2 %0d, port 3 %0d for 4 shared pages", walks2, walks3);
            note(message);
            if (walks2 + walks3 != 4) error("two ports missing on one page did not share one walk");
        end
    endtask

    // ========================================================================
    // fault_each_type
    // ========================================================================

    task test_fault_each_type;
        reg [47:0] va;
        reg [47:0] frame;
        integer    count;
        begin
            va = engine_va(0);
            stream_map(0, 3'd2, 8'h40, 11'h7FF, 4'd2);
            stream_map(1, 3'd2, 8'h41, 11'h7FF, 4'd9);
            stream_map(2, 3'd2, 8'h42, 11'h7FF, 4'd10);
            stream_map(3, 3'd2, 8'h43, 11'h7FF, 4'd11);
            stream_map(4, 3'd2, 8'h44, 11'h7FF, 4'd12);
            context_setup(2);
            context_setup(10);
            context_setup(11);
            context_setup(12);

            frame_alloc(4, frame);
            // pages A and A+1 read-write, page B read-only. Page C (level 3
            // entry) and page D (level 1 entry, the next 1 GB) stay unmapped.
            map_page(2, va, frame, 1'b1, 1'b1);
            map_page(2, va + 48'h1000, frame + 48'h1000, 1'b1, 1'b1);
            map_page(2, va + 48'h2000, frame + 48'h2000, 1'b1, 1'b0);
            // page E: level 2 table descriptor with a reserved bit
            set_descriptor(2, va + 48'h0080_0000, 2, table_descriptor(TABLE_END - 48'h1000) | 64'h20);
            // page F: level 0 entry without the table bit
            set_descriptor(2, va ^ 48'h0800_0000_0000, 0, 64'h0000_0000_0012_3001);
            // page G: level 1 table address beyond DRAM
            set_descriptor(2, va + 48'h0080_0000_0000 - 48'h0000_4000_0000, 1,
                           table_descriptor(48'h0000_1000_0000));
            // page H: level 3 page with a reserved high bit
            set_descriptor(2, va + 48'h4000, 3, leaf_descriptor(frame, 1'b1, 1'b1, 1'b1) | 64'h0004_0000_0000_0000);
            // page I: 2 MB block that is not 2 MB aligned
            set_descriptor(2, va + 48'h0040_0000, 2, leaf_descriptor(48'h60_3000, 1'b0, 1'b1, 1'b1));

            // context 10: virtual window that excludes va
            map_page(10, va, frame, 1'b1, 1'b1);
            context_windows(10, va[47:12] + 36'd16, va[47:12] + 36'd32, 36'd0, 36'h7FFF);
            // context 11: root beyond DRAM
            context_page(11, 8'h04, 36'h0_0001_0000);
            // context 12: output window that excludes the frame
            map_page(12, va, frame, 1'b1, 1'b1);
            context_windows(12, 36'd0, 36'hF_FFFF_FFFF, frame[47:12] + 36'd8, 36'h7FFF);
            tables_flush;
            ref_sync;

            engine_directed_mode(0, 16'h4444);

            // a clean access first
            engine_access(0, va + 48'h40, 8'd7, 4'd1, 1'b0, 8'h40);

            // STREAM, CONTEXT
            engine_access(0, va, 8'd7, 4'd2, 1'b0, 8'hEE);
            engine_access(0, va, 8'd3, 4'd3, 1'b1, 8'h41);
            // UNSUPPORTED: size and burst
            engine_issue(0, va + 48'h100, 8'd3, 4'd4, 1'b0, 3'd2, 2'd1, 8'h40);
            wait_ns(2000);
            port_wait_idle(2, 100000);
            engine_issue(0, va + 48'h100, 8'd3, 4'd4, 1'b1, 3'd3, 2'd0, 8'h40);
            wait_ns(2000);
            port_wait_idle(2, 100000);
            // PAGE_CROSS
            engine_access(0, va + 48'h0FC0, 8'd15, 4'd5, 1'b0, 8'h40);
            engine_access(0, va + 48'h1F80, 8'd31, 4'd5, 1'b1, 8'h40);
            // VWINDOW
            engine_access(0, va, 8'd7, 4'd6, 1'b0, 8'h42);
            // TRANSLATION at level 3 and level 1
            engine_access(0, va + 48'h3000, 8'd7, 4'd7, 1'b0, 8'h40);
            engine_access(0, va + 48'h0000_4000_0000, 8'd7, 4'd7, 1'b1, 8'h40);
            // DESCRIPTOR at levels 2, 0, 3 and a misaligned block
            engine_access(0, va + 48'h0080_0000, 8'd7, 4'd8, 1'b0, 8'h40);
            engine_access(0, va ^ 48'h0800_0000_0000, 8'd7, 4'd8, 1'b0, 8'h40);
            engine_access(0, va + 48'h4000, 8'd7, 4'd8, 1'b1, 8'h40);
            engine_access(0, va + 48'h0040_0000, 8'd7, 4'd8, 1'b0, 8'h40);
            // ADDRESS at level 0 (root) and level 1
            engine_access(0, va, 8'd7, 4'd9, 1'b0, 8'h43);
            engine_access(0, va + 48'h0080_0000_0000 - 48'h0000_4000_0000, 8'd7, 4'd9, 1'b0, 8'h40);
            // PERMISSION
            engine_access(0, va + 48'h2000, 8'd7, 4'd10, 1'b1, 8'h40);
            // OWINDOW
            engine_access(0, va, 8'd7, 4'd11, 1'b0, 8'h44);

            // the port still translates after every fault
            engine_access(0, va + 48'h2000, 8'd7, 4'd12, 1'b0, 8'h40);
            engine_access(0, va + 48'h1000, 8'd7, 4'd12, 1'b1, 8'h40);

            faults_check(1'b0);
            faults_count_type(F_DESCRIPTOR, count);
            if (count != 4) begin
                $sformat(message, "%0d DESCRIPTOR records, expected 4", count);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // bypass_ctx
    // ========================================================================

    task test_bypass_ctx;
        reg [47:0] pa;
        begin
            pa = 48'h0060_0000;
            stream_map(0, 3'd5, engine_user(3), 11'h7FF, 4'd5);
            context_windows(5, 36'd0, 36'd0, 36'd0, 36'd0);
            context_bypass(5);
            memory_pattern(pa, pa, 48'h3000, 16'h5555);
            ref_sync;
            engine_directed_mode(3, 16'h5555);

            engine_access(3, pa, 8'd15, 4'd0, 1'b0, engine_user(3));
            engine_access(3, pa + 48'h1000, 8'd31, 4'd1, 1'b1, engine_user(3));
            engine_access(3, pa + 48'h1000, 8'd31, 4'd1, 1'b0, engine_user(3));
            // crossing 4 KB is not checked in a bypass context
            engine_access(3, pa + 48'h1F80, 8'd31, 4'd2, 1'b1, engine_user(3));
            engine_access(3, pa + 48'h1F80, 8'd31, 4'd2, 1'b0, engine_user(3));
            // beyond DRAM: DECERR and no record
            engine_access(3, DRAM_BYTES, 8'd7, 4'd3, 1'b0, engine_user(3));
            engine_access(3, DRAM_BYTES + 48'h100_0000, 8'd7, 4'd3, 1'b1, engine_user(3));
            engine_access(3, pa + 48'h40, 8'd7, 4'd4, 1'b0, engine_user(3));
        end
    endtask

    // ========================================================================
    // same_id_write_order (DR-1)
    // ========================================================================

    // Two writes with one AWID: the first misses and spans both channels, the
    // second hits. A reordered OKAY shows as an acknowledged write missing
    // from DRAM; with a read-only second page the early SLVERR is seen
    // directly.
    task test_same_id_write_order;
        reg [47:0] va;
        reg [47:0] frame;
        integer    round;
        integer    rounds;
        reg [47:0] base;
        begin
            va = engine_va(0);
            rounds = long_run ? 8 : 2;
            engine_context(0);
            frame_alloc(4 * rounds, frame);
            for (round = 0; round < 2 * rounds; round = round + 1) begin
                map_page(2, va + 48'h2000 * round, frame + 48'h2000 * round, 1'b1, 1'b1);
                map_page(2, va + 48'h2000 * round + 48'h1000, frame + 48'h2000 * round + 48'h1000,
                         1'b1, round >= rounds ? 1'b0 : 1'b1);
            end
            tables_flush;
            ref_sync;

            for (round = 0; round < 2 * rounds; round = round + 1) begin
                base = va + 48'h2000 * round;
                engine_directed_mode(0, 16'h6666);
                engine_access(0, base + 48'h1000, 8'd0, 4'd9, 1'b0, engine_user(0));
                engine_program(0, base, 32'h2000, 32'h1000, 8'd15, 8'hFF, engine_user(0), 4'd3, 4'd1,
                               5'd2, 32'd2, 16'h6666);
                engine_start(0);
                engine_wait_done(0, 100000);
            end
        end
    endtask

    // ========================================================================
    // inv_race_walk (DR-2)
    // ========================================================================

    task test_inv_race_walk;
        reg [47:0] va;
        reg [47:0] frames;
        reg [47:0] slot;
        integer    round;
        integer    rounds;
        integer    old_frame;
        begin
            va = engine_va(0);
            rounds = long_run ? 24 : 6;
            engine_context(0);
            frame_alloc(2, frames);
            map_page(2, va, frames, 1'b1, 1'b1);
            descriptor_address(2, va, 3, slot);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'h7777);

            old_frame = 0;
            for (round = 0; round < rounds; round = round + 1) begin
                // a walk for the page starts, then the page moves under it
                engine_issue(0, va + 48'h80, 8'd7, 4'd1, 1'b0, 3'd3, 2'd1, engine_user(0));
                wait_ns(150 * (round % 6));
                table_set(slot, leaf_descriptor(frames + 48'h1000 * ((round + 1) % 2), 1'b1, 1'b1, 1'b1));
                tables_flush;
                invalidate(2'd2, 4'd2, va);
                port_wait_idle(2, 100000);
                if (port_last_read_pa[2][47:12] == frames[47:12] + (round % 2)) old_frame = old_frame + 1;

                // accepted after completion: only the new frame is legal
                engine_access(0, va + 48'h80, 8'd7, 4'd2, 1'b0, engine_user(0));
                engine_access(0, va + 48'h100, 8'd7, 4'd3, 1'b1, engine_user(0));
                engine_access(0, va + 48'h100, 8'd7, 4'd3, 1'b0, engine_user(0));
            end
            $sformat(message, "%0d of %0d racing reads were served from the old frame", old_frame, rounds);
            note(message);
        end
    endtask

    // ========================================================================
    // Background load
    // ========================================================================

    // engines first..last run mixed traffic over eight pages each
    task load_start(input integer first, input integer last, input [7:0] mix,
                    input [4:0] outstanding);
        integer    e;
        reg [47:0] frame;
        begin
            for (e = first; e <= last; e = e + 1) begin
                engine_context(e);
                engine_pages(e, engine_va(e), 8, 16'h8000 + e, frame);
            end
            tables_flush;
            ref_sync;
            for (e = first; e <= last; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h8000, 32'h40 * (e + 1), 8'd15, mix, engine_user(e),
                               4'd0, 4'd4, outstanding, 32'd0, 16'h8000 + e);
                engine_start(e);
            end
        end
    endtask

    task load_stop(input integer first, input integer last);
        integer e;
        begin
            for (e = first; e <= last; e = e + 1) engine_stop(e);
            for (e = first; e <= last; e = e + 1) engine_wait_idle(e, 200000);
        end
    endtask

    // ========================================================================
    // host_write_then_inv (DR-3)
    // ========================================================================

    task test_host_write_then_inv;
        reg [47:0] va;
        reg [47:0] frames;
        reg [47:0] slot;
        integer    round;
        integer    rounds;
        begin
            va = engine_va(0);
            rounds = long_run ? 16 : 4;
            engine_context(0);
            frame_alloc(2, frames);
            map_page(2, va, frames, 1'b1, 1'b1);
            descriptor_address(2, va, 3, slot);
            tables_flush;
            load_start(1, 5, 8'h5A, 5'd16);
            engine_directed_mode(0, 16'h7777);
            engine_access(0, va, 8'd7, 4'd1, 1'b0, engine_user(0));

            for (round = 0; round < rounds; round = round + 1) begin
                table_set(slot, leaf_descriptor(frames + 48'h1000 * ((round + 1) % 2), 1'b1, 1'b1, 1'b1));
                tables_flush;
                invalidate(2'd2, 4'd2, va);
                engine_access(0, va + 48'h40 * round, 8'd7, 4'd2, 1'b0, engine_user(0));
                engine_access(0, va + 48'h800 + 48'h40 * round, 8'd7, 4'd3, 1'b1, engine_user(0));
                engine_access(0, va + 48'h800 + 48'h40 * round, 8'd7, 4'd3, 1'b0, engine_user(0));
            end
            load_stop(1, 5);
        end
    endtask

    // ========================================================================
    // inv_page_in_block
    // ========================================================================

    task test_inv_page_in_block;
        reg [47:0] va;
        reg [47:0] slot;
        begin
            va = engine_va(1) & 48'hFFFF_FFE0_0000;
            engine_context(1);
            map_block(3, va, 48'h40_0000, 1'b1, 1'b1);
            descriptor_address(3, va, 2, slot);
            tables_flush;
            ref_sync;
            engine_directed_mode(1, 16'h9999);

            engine_access(1, va, 8'd7, 4'd0, 1'b0, engine_user(1));
            engine_access(1, va + 48'h2000, 8'd7, 4'd0, 1'b0, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd7, 4'd0, 1'b0, engine_user(1));
            engine_access(1, va + 48'h1F_F000, 8'd7, 4'd0, 1'b0, engine_user(1));

            // move the block, invalidate one page inside it
            table_set(slot, leaf_descriptor(48'h60_0000, 1'b0, 1'b1, 1'b1));
            tables_flush;
            invalidate(2'd2, 4'd3, va + 48'h2000);

            engine_access(1, va, 8'd7, 4'd1, 1'b0, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd7, 4'd1, 1'b0, engine_user(1));
            engine_access(1, va + 48'h1F_F000, 8'd7, 4'd1, 1'b0, engine_user(1));
            engine_access(1, va + 48'h2000, 8'd7, 4'd1, 1'b0, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd7, 4'd2, 1'b1, engine_user(1));
            engine_access(1, va + 48'h10_0000, 8'd7, 4'd2, 1'b0, engine_user(1));
        end
    endtask

    // ========================================================================
    // inv_vs_held_write
    // ========================================================================

    // The new descriptor is in DRAM but the old translation is still cached
    // when a 256-beat write is issued, and the page invalidation follows one
    // register write later. The write's data takes 5 us to arrive, so at
    // inv_start the write still waits for data and none of its chunks can
    // have issued: every chunk must then go to the new frame.
    task test_inv_vs_held_write;
        reg [47:0] va;
        reg [47:0] frames;
        reg [47:0] slot;
        reg [63:0] command_time;
        reg [63:0] acknowledged;
        reg [63:0] done_time;
        reg [31:0] status;
        integer    i;
        integer    old_after_command;
        integer    old_after_done;
        integer    new_count;
        integer    old_count;
        begin
            va = engine_va(0);
            engine_context(0);
            frame_alloc(2, frames);
            map_page(2, va, frames, 1'b1, 1'b1);
            descriptor_address(2, va, 3, slot);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'hABCD);
            engine_access(0, va + 48'h800, 8'd0, 4'd1, 1'b0, engine_user(0));

            host_reg_write(R_INV_VA_LO, {va[31:12], 12'd0});
            host_reg_write(R_INV_VA_HI, {16'd0, va[47:32]});
            engine_write(0, E_D_ADDR_LO, va[31:0]);
            engine_write(0, E_D_ADDR_HI, {16'd0, va[47:32]});
            table_set(slot, leaf_descriptor(frames + 48'h1000, 1'b1, 1'b1, 1'b1));
            tables_flush;

            watch_low   = frames;
            watch_high  = frames + 48'h2000;
            watch_count = 0;
            command_time = $time;
            engine_write(0, E_D_CMD, {engine_user(0), 6'd0, 2'd1, 3'd3, 1'b1, 4'd2, 8'd255});
            host_reg_write(R_INV_CMD, {24'd0, 4'd2, 2'd0, 2'd2});
            acknowledged = $time;
            status = 32'h1;
            while (status[0] && $time - acknowledged < invalidate_timeout_ns)
                host_reg_read(R_INV_STATUS, status);
            if (status[0]) error("invalidation did not complete");
            ref_sync;
            done_time = $time;
            port_wait_idle(2, 200000);

            old_after_command = 0;
            old_after_done    = 0;
            new_count = 0;
            old_count = 0;
            for (i = 0; i < watch_count; i = i + 1)
                if (watch_pa[i] < frames + 48'h1000) begin
                    old_count = old_count + 1;
                    if (watch_time[i] > command_time) old_after_command = old_after_command + 1;
                    if (watch_time[i] > done_time) old_after_done = old_after_done + 1;
                end else
                    new_count = new_count + 1;
            $sformat(message, "held write: last data beat %0d ns after the invalidation was acknowledged; DRAM words %0d old frame, %0d new frame",
                     port_last_wbeat[2] - acknowledged, old_count, new_count);
            note(message);
            if (port_last_wbeat[2] <= acknowledged)
                error("the write data was complete before the invalidation, the held case was not reached");
            else if (old_after_command != 0)
                error("a write still waiting for data at inv_start used the old mapping");
            if (old_after_done != 0)
                error("chunks used the old mapping after the invalidation completed");
            if (new_count == 0) error("the write never reached the new frame");
            watch_high = 48'd0;
            engine_access(0, va, 8'd255, 4'd3, 1'b0, engine_user(0));
        end
    endtask

    // ========================================================================
    // host_stall_under_load (DR-5)
    // ========================================================================

    task test_host_stall_under_load;
        integer    e;
        integer    beats_before [0:7];
        integer    baseline [0:7];
        integer    stall_ns;
        reg        stalled_ok;
        begin
            stall_ns = long_run ? 100000 : 30000;
            load_start(0, 5, 8'h11, 5'd16);
            wait_ns(5000);
            for (e = 0; e < 1024; e = e + 1) host_buffer[e] = 32'd0;

            // baseline rate of every port before the stall
            for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];
            wait_ns(10000);
            for (e = 2; e < 8; e = e + 1) baseline[e] = port_beats[e] - beats_before[e];

            // The host takes no data while it reads 8 KB. Every port must keep
            // at least a quarter of its baseline rate.
            u_usb.tx_hold = 1'b1;
            stalled_ok = 1'b1;
            fork
                host_mem_read(HOST_AREA + 48'h1_0000, 128, 4'd0);
                begin
                    wait_ns(3000);
                    for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];
                    wait_ns(stall_ns);
                    for (e = 2; e < 8; e = e + 1)
                        if ((port_beats[e] - beats_before[e]) * 10000 * 4 < baseline[e] * stall_ns) begin
                            $sformat(message, "port %0d moved %0d beats in %0d ns while the host stalled, %0d in 10000 ns before",
                                     e, port_beats[e] - beats_before[e], stall_ns, baseline[e]);
                            error(message);
                            stalled_ok = 1'b0;
                        end
                    u_usb.tx_hold = 1'b0;
                end
            join
            if (stalled_ok) note("every engine kept running while the host took no data");
            load_stop(0, 5);
        end
    endtask

    // ========================================================================
    // channel_reset_midtraffic (DR-6)
    // ========================================================================

    task channel_reset(input integer channel, input integer hold_ns);
        reg [31:0] status;
        reg [63:0] start;
        begin
            allow_channel_error = 1'b1;
            host_reg_write(R_CHAN_CTRL, 32'd1 << channel);
            wait_ns(hold_ns);
            host_reg_read(R_CHAN_STATUS, status);
            if (status[channel]) error("channel reports up while held in reset");
            host_reg_write(R_CHAN_CTRL, 32'd0);
            start = $time;
            while (!status[channel] && $time - start < 300000)
                host_reg_read(R_CHAN_STATUS, status);
            if (!status[channel]) error("channel did not come back after its reset");
        end
    endtask

    // read back every page the load engines touched through their own ports
    task load_verify(input integer first, input integer last);
        integer e;
        begin
            for (e = first; e <= last; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h8000, 32'h100, 8'd31, 8'h00, engine_user(e),
                               4'd0, 4'd4, 5'd8, 32'd128, 16'h8000 + e);
                engine_start(e);
            end
            for (e = first; e <= last; e = e + 1) engine_wait_done(e, 400000);
        end
    endtask

    task test_channel_reset_midtraffic;
        integer channel;
        integer count;
        begin
            load_start(0, 3, 8'h5A, 5'd4);
            for (channel = 0; channel < 2; channel = channel + 1) begin
                wait_ns(8000);
                channel_reset(channel, 4000);
                wait_ns(8000);
            end
            load_stop(0, 3);
            allow_channel_error = 1'b0;
            faults_check(1'b0);
            faults_count_type(F_CHANNEL, count);
            $sformat(message, "%0d CHANNEL records after two channel resets", count);
            note(message);
            load_verify(0, 3);
            host_mem_read(DATA_AREA, 16, 4'd0);
        end
    endtask

    // ========================================================================
    // stride_channel_balance (DR-8)
    // ========================================================================

    integer dram_column_commands [0:1];

    task test_stride_channel_balance;
        integer    s;
        integer    c0;
        integer    c1;
        reg [31:0] stride;
        begin
            // bypass keeps physical strides equal to the virtual ones
            stream_map(0, 3'd2, engine_user(0), 11'h7FF, 4'd2);
            context_bypass(2);
            ref_sync;
            for (s = 0; s < 4; s = s + 1) begin
                case (s)
                    0: stride = 32'h80;
                    1: stride = 32'h1000;
                    2: stride = 32'h1_0000;
                    default: stride = 32'h100;
                endcase
                c0 = u_sdram0.column_count;
                c1 = u_sdram1.column_count;
                engine_program(0, DATA_AREA, stride * 64, stride, 8'd7, 8'h00, engine_user(0), 4'd0,
                               4'd4, 5'd8, long_run ? 32'd1024 : 32'd128, 16'h0);
                engine_start(0);
                engine_wait_done(0, 400000);
                c0 = u_sdram0.column_count - c0;
                c1 = u_sdram1.column_count - c1;
                $sformat(message, "stride %0d B: %0d column commands on channel 0, %0d on channel 1",
                         stride, c0, c1);
                note(message);
                if (c0 * 10 < (c0 + c1) * 4 || c1 * 10 < (c0 + c1) * 4) error("strided traffic not balanced over the channels");
            end
        end
    endtask

    // ========================================================================
    // token_share_uneven_split (DR-9)
    // ========================================================================

    // What is measured: R beats delivered to each tenant port in each 100 us
    // window, read from the tenant port monitors. All engines read single
    // chunks without pause, so beats / 8 are the chunks that the arbiters
    // admitted for that port in the window, one window of latency aside.
    task test_token_share_uneven_split;
        integer    e;
        integer    k;
        integer    w;
        integer    windows;
        integer    weight [0:5];
        integer    beats_before [0:7];
        integer    got    [0:5];
        integer    total;
        reg [47:0] frame;
        real       share;
        real       target;
        begin
            windows = long_run ? 10 : 2;
            weight[0] = 8;  weight[1] = 16; weight[2] = 16;
            weight[3] = 24; weight[4] = 32; weight[5] = 32;
            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                port_write(e + 2, 8'h08, weight[e]);
                for (k = 0; k < 16; k = k + 1) begin
                    if (e == 0)
                        frame_alloc_channel(1'b0, frame);
                    else if (e == 1)
                        frame_alloc_channel(1'b1, frame);
                    else
                        frame_alloc(1, frame);
                    map_page(e + 2, engine_va(e) + 48'h1000 * k, frame, 1'b1, 1'b1);
                end
            end
            tables_flush;
            ref_sync;
            // one pass over every page first, so the windows see no walks
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1_0000, 32'h1000, 8'd7, 8'h00, engine_user(e),
                               4'd0, 4'd1, 5'd4, 32'd16, 16'h0);
                engine_start(e);
            end
            for (e = 0; e < 6; e = e + 1) engine_wait_done(e, 200000);

            for (e = 0; e < 6; e = e + 1) begin
                if (e < 2)
                    engine_program(e, engine_va(e), 32'h1_0000, 32'h1000, 8'd7, 8'h00, engine_user(e),
                                   4'd0, 4'd8, 5'd16, 32'd0, 16'h0);
                else
                    engine_program(e, engine_va(e), 32'h1_0000, 32'h40, 8'd7, 8'h00, engine_user(e),
                                   4'd0, 4'd8, 5'd16, 32'd0, 16'h0);
            end
            for (e = 0; e < 6; e = e + 1) engine_start(e);
            wait_ns(30000);

            for (w = 0; w < windows; w = w + 1) begin
                for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];
                wait_ns(100000);
                total = 0;
                for (e = 0; e < 6; e = e + 1) begin
                    got[e] = port_beats[e + 2] - beats_before[e + 2];
                    total  = total + got[e];
                end
                for (e = 0; e < 6; e = e + 1) begin
                    share  = (total == 0) ? 0.0 : (1.0 * got[e]) / total;
                    target = weight[e] / 128.0;
                    $display("%0.1f ns  %0s: window %0d port %0d weight %0d: %0d beats, share %0.4f, target %0.4f",
                             $realtime, current_test, w, e + 2, weight[e], got[e], share, target);
                    if (share < target * 0.95 || share > target * 1.05) begin
                        $sformat(message, "window %0d port %0d share %0.4f outside 5%% of %0.4f", w, e + 2,
                                 share, target);
                        error(message);
                    end
                end
            end
            load_stop(0, 5);
        end
    endtask

    // ========================================================================
    // decouple_drain
    // ========================================================================

    // Decouples a port in mid-traffic, checks that it drains and answers
    // nothing more, resets it, and releases it with a read already waiting.
    task port_reset_cycle(input integer port, input [7:0] running);
        reg [31:0] status;
        reg [63:0] start;
        integer    accepts;
        integer    e;
        integer    beats_before [0:7];
        begin
            for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];

            // decouple, wait for drained
            port_write(port, 8'h00, 32'h1);
            port_blocked[port] = 1'b1;
            start  = $time;
            status = 32'd0;
            while (!status[0] && $time - start < 100000) port_read(port, 8'h04, status);
            if (!status[0] || !status[2]) begin
                $sformat(message, "port %0d not drained and decoupled (PORT_STATUS %h)", port, status);
                error(message);
            end else if ($time - start > 10000) begin
                $sformat(message, "port %0d took %0d ns to drain", port, $time - start);
                error(message);
            end
            abandon_port(port);

            // held decoupled long enough for every other port to show progress
            wait_ns(20000);

            // reset, wait for cleared
            port_write(port, 8'h00, 32'h3);
            start = $time;
            status = 32'd0;
            while (!status[3] && $time - start < 100000) port_read(port, 8'h04, status);
            if (!status[3]) begin
                $sformat(message, "port %0d reset not reported done (PORT_STATUS %h)", port, status);
                error(message);
            end

            for (e = 2; e < 8; e = e + 1)
                if (e != port && running[e] && port_beats[e] == beats_before[e]) begin
                    $sformat(message, "port %0d stopped while port %0d was decoupled and reset", e, port);
                    error(message);
                end

            // A directed read waits at the port while it is in reset, so it is
            // offered in the first cycle after the reset ends.
            // The engine still counts the bursts whose responses the port
            // discarded, so its limit is raised and an unused ID is taken.
            if (port >= 2) begin
                engine_directed_mode(port - 2, 16'hD00D);
                engine_write(port - 2, E_OUTSTANDING, 32'd16);
                accepts = port_accepts[port];
                engine_issue(port - 2, engine_va(port - 2) + 48'h40, 8'd7, 4'd9, 1'b0, 3'd3, 2'd1,
                             engine_user(port - 2));
                wait_ns(1000);
                if (port_accepts[port] != accepts) error("port accepted a request while in reset");
            end
            // A waiting request must be taken in the first cycle that ARREADY
            // or AWREADY is high.
            port_blocked[port] = 1'b0;
            start = $time;
            port_first_ready[port]  = 64'd0;
            port_first_accept[port] = 64'd0;
            ready_watch[port]  = 1'b1;
            accept_watch[port] = 1'b1;
            port_write(port, 8'h00, 32'h0);
            if (port >= 2) begin
                wait_ns(2000);
                if (port_first_accept[port] == 64'd0) begin
                    $sformat(message, "port %0d took no request after its reset ended", port);
                    error(message);
                end else if (port_first_accept[port] != port_first_ready[port]) begin
                    $sformat(message, "port %0d took its first request %0d ns after ARREADY or AWREADY first rose",
                             port, port_first_accept[port] - port_first_ready[port]);
                    error(message);
                end else begin
                    $sformat(message, "port %0d took a waiting request in the first ARREADY cycle, %0d ns after the release write was sent",
                             port, port_first_accept[port] - start);
                    note(message);
                end
                port_wait_idle(port, 100000);
            end
            port_read(port, 8'h04, status);
            if (status[2]) error("port still decoupled after release");
        end
    endtask

    // After a port reset the engine still counts the bursts that the port
    // discarded. CTRL.abandon must clear them, and a new run over the same
    // pages must then complete without errors.
    task engine_abandon_rerun(input integer engine);
        reg [31:0] status;
        reg [31:0] value;
        reg [31:0] kept [0:5];
        reg [63:0] start;
        integer    accepts;
        integer    k;
        begin
            engine_stop(engine);

            // Every request that the port still owes is answered first, so
            // each burst the abandon forgets is one that the port reset
            // discarded. No response can follow for those, and the abandon
            // may change no counter.
            port_wait_idle(engine + 2, 10000);
            engine_read(engine, E_STATUS, status);
            if (!status[0]) begin
                $sformat(message, "engine %0d not busy before the abandon, so the abandon is not shown", engine);
                error(message);
            end
            for (k = 0; k < 6; k = k + 1) engine_read(engine, E_RD_BURSTS + 4 * k, kept[k]);
            accepts = port_accepts[engine + 2];

            // A register write takes effect no later than the configuration
            // cycle of its acknowledge, and the bridge answers the write only
            // after that, so busy must be 0 at the first read.
            start = $time;
            engine_abandon(engine);
            engine_read(engine, E_STATUS, status);
            if (status[0]) begin
                $sformat(message, "engine %0d still busy at the first STATUS read after CTRL.abandon (STATUS %h)",
                         engine, status);
                error(message);
            end else begin
                $sformat(message, "engine %0d idle at the first STATUS read, %0d ns after the abandon write was sent",
                         engine, $time - start);
                note(message);
            end
            engine_read(engine, E_CTRL, value);
            if (value[3:0] != 4'd0) begin
                $sformat(message, "engine %0d CTRL reads %h after a write of 8", engine, value);
                error(message);
            end

            // counters kept, nothing issued
            for (k = 0; k < 6; k = k + 1) begin
                engine_read(engine, E_RD_BURSTS + 4 * k, value);
                if (value != kept[k]) begin
                    $sformat(message, "engine %0d counter at offset 0x%0h went from %0d to %0d across the abandon",
                             engine, E_RD_BURSTS + 4 * k, kept[k], value);
                    error(message);
                end
            end
            if (port_accepts[engine + 2] != accepts) begin
                $sformat(message, "port %0d accepted a request from the stopped engine after the abandon",
                         engine + 2);
                error(message);
            end

            // load_verify clears the counters and reads the 32 KB window in
            // 128 bursts of 32 beats
            load_verify(engine, engine);
            engine_expect_clean(engine);
            engine_read(engine, E_RD_BURSTS, value);
            if (value != 32'd128) begin
                $sformat(message, "engine %0d completed %0d read bursts after the abandon, not 128", engine, value);
                error(message);
            end
            engine_read(engine, E_RD_BEATS, value);
            if (value != 32'd4096) begin
                $sformat(message, "engine %0d received %0d read beats after the abandon, not 4096", engine, value);
                error(message);
            end
        end
    endtask

    task test_decouple_drain;
        begin
            load_start(0, 2, 8'h5A, 5'd8);
            wait_ns(6000);
            port_reset_cycle(3, 8'b0001_0100);
            engine_abandon_rerun(1);
            load_stop(0, 2);
            faults_check(1'b0);
        end
    endtask

    // ========================================================================
    // reset_each_domain
    // ========================================================================

    task test_reset_each_domain;
        integer port;
        begin
            load_start(0, 5, 8'h5A, 5'd4);
            wait_ns(6000);
            channel_reset(0, 3000);
            wait_ns(4000);
            faults_check(1'b0);
            channel_reset(1, 3000);
            wait_ns(4000);
            faults_check(1'b0);
            allow_channel_error = 1'b0;
            for (port = 2; port < 8; port = port + 1) begin
                port_reset_cycle(port, 8'hFC & ~((8'd2 << port) - 8'd1));
                engine_stop(port - 2);
                wait_ns(2000);
                faults_check(1'b0);
            end
            for (port = 0; port < 2; port = port + 1)
                port_reset_cycle(port, 8'd0);

            // a stopped receive clock takes its link down and holds the
            // receive domain in reset, and the link returns with the clock
            for (port = 0; port < 2; port = port + 1) begin
                if (port == 0) rgmii0_running = 1'b0; else rgmii1_running = 1'b0;
                wait_ns(20000);
                reg_expect(port == 0 ? R_RGMII0 : R_RGMII1, 32'h2, 32'h0);
                reg_expect(R_PORT_BASE + port * 20'h20 + 4, 32'h6, 32'h4);
                if (port == 0) rgmii0_running = 1'b1; else rgmii1_running = 1'b1;
                wait_ns(20000);
                reg_expect(port == 0 ? R_RGMII0 : R_RGMII1, 32'h2, 32'h2);
                reg_expect(R_PORT_BASE + port * 20'h20 + 4, 32'h6, 32'h2);
            end
            note("not resettable from the host in this register map: host bridge, RGMII receivers and transmitters");
            faults_check(1'b0);
        end
    endtask

    // ========================================================================
    // Protocol model counterexamples
    // ========================================================================

    // Replays one counterexample file named by +case=FILE, in the format of
    // tests/cases/README.md.
    task test_model_case;
        reg [8*256-1:0] file_name;
        begin
            if (!$value$plusargs("case=%s", file_name))
                error("model_case needs +case=FILE");
            else
                case_run(file_name);
        end
    endtask

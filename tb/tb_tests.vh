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
            reg_expect(R_CONFIG, 32'h001F_1FFF, {11'd0, 5'd27, 3'd0, 4'd6, 5'd16, 4'd7});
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
            // SEED is left at the value of the load. A write of the load can
            // still wait in the engine from before the decouple, and it takes
            // SEED for its remaining beats only after the release, in the
            // window that is read back later.
            if (port >= 2) begin
                engine_write(port - 2, E_CTRL, 32'h4);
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
                engine_read(port - 2, E_D_STATUS, status);
                if (status[3:0] != 4'd0) begin
                    $sformat(message, "port %0d: the directed read after the release was not clean (D_STATUS %h)",
                             port, status);
                    error(message);
                end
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

    // ========================================================================
    // decouple_low_share_drain (DR-18)
    // ========================================================================

    // Drain time is taken from the subsystem's port control levels, which
    // give the decouple and drained cycles exactly. The register poll adds a
    // host round trip on each side and is reported beside it.
    wire [7:0] probe_decouple  = `TB_SUBSYSTEM.port_decouple;
    wire [7:0] probe_drained   = `TB_SUBSYSTEM.port_drained;
    wire [7:0] probe_dn0_valid = `TB_SUBSYSTEM.dn0_valid;
    wire [7:0] probe_dn0_error = `TB_SUBSYSTEM.dn0_error;
    wire [7:0] probe_dn1_valid = `TB_SUBSYSTEM.dn1_valid;
    wire [7:0] probe_dn1_error = `TB_SUBSYSTEM.dn1_error;

    reg         drain_watch;
    reg  [7:0]  drain_armed;
    reg  [63:0] drain_start    [0:7];
    reg  [63:0] drain_end      [0:7];
    integer     drain_flushed  [0:7];
    integer     drain_finished [0:7];
    integer     drain_index;

    initial begin
        drain_watch = 1'b0;
        drain_armed = 8'd0;
    end

    // Chunks done with an error after the decouple are the flushed ones, as
    // no channel is reset here. The others were admitted before it.
    always @(posedge core_clk)
        if (drain_watch)
            for (drain_index = 0; drain_index < 8; drain_index = drain_index + 1) begin
                if (probe_decouple[drain_index] && !drain_armed[drain_index]) begin
                    drain_armed[drain_index]    = 1'b1;
                    drain_start[drain_index]    = $time;
                    drain_end[drain_index]      = 64'd0;
                    drain_flushed[drain_index]  = 0;
                    drain_finished[drain_index] = 0;
                end else if (!probe_decouple[drain_index])
                    drain_armed[drain_index] = 1'b0;
                if (drain_armed[drain_index]) begin
                    if (probe_drained[drain_index] && drain_end[drain_index] == 64'd0)
                        drain_end[drain_index] = $time;
                    if (probe_dn0_valid[drain_index] && probe_dn0_error[drain_index])
                        drain_flushed[drain_index] = drain_flushed[drain_index] + 1;
                    else if (probe_dn0_valid[drain_index])
                        drain_finished[drain_index] = drain_finished[drain_index] + 1;
                    if (probe_dn1_valid[drain_index] && probe_dn1_error[drain_index])
                        drain_flushed[drain_index] = drain_flushed[drain_index] + 1;
                    else if (probe_dn1_valid[drain_index])
                        drain_finished[drain_index] = drain_finished[drain_index] + 1;
                end
            end

    // Drain bound, from the decouple cycle to the drained cycle. At most
    // eight chunks per channel are admitted, and they finish in
    // 8 x 64 B / 280 MB/s = 1.83 us at 70% efficiency. The port hands over at
    // most eight records, one every four core cycles, in 0.64 us. Adding the
    // two gives 2.47 us, which the specification rounds to 2.6 us. Neither
    // term depends on the port's weight, so weight 1 must drain as fast.
    localparam DRAIN_BOUND_NS = 2600;

    // A round of the deficit arbiter with five ports at weight 255 and one
    // at weight 1 admits 1,276 chunks, 146 us at 70% efficiency on both
    // channels. Each port is served in long turns, so a port is checked for
    // progress only over a longer hold than that.
    localparam DRR_HOLD_NS = 160000;

    // Port 2 runs at weight 1 against ports 3 to 7 at weight 255, so it is
    // admitted about one chunk in 1,276 and its crossbar queues stay full.
    task test_decouple_low_share_drain;
        integer    e;
        integer    round;
        integer    rounds;
        integer    columns [0:1];
        integer    window_ns;
        integer    busy_percent [0:1];
        integer    low_beats;
        integer    beats_before [0:7];
        integer    beats_drain  [0:7];
        integer    others;
        integer    moved;
        integer    drain_ns;
        reg [47:0] frame;
        reg [31:0] status;
        reg [31:0] value;
        reg [63:0] sent;
        reg [63:0] acknowledged;
        reg [63:0] seen;
        begin
            rounds    = long_run ? 4 : 1;
            window_ns = 10000;
            drain_watch = 1'b1;

            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                engine_pages(e, engine_va(e), 8, 16'hE000 + e, frame);
                port_write(e + 2, 8'h08, (e == 0) ? 32'd1 : 32'd255);
            end
            tables_flush;
            ref_sync;

            // saturating load, 512-byte bursts, half of them writes
            for (e = 1; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h8000, 32'h200, 8'd63, 8'h5A, engine_user(e),
                               4'd0, 4'd4, 5'd16, 32'd0, 16'hE000 + e);
                engine_start(e);
            end

            for (round = 0; round < rounds; round = round + 1) begin
                // 2 KB bursts, the second of every four a write
                engine_program(0, engine_va(0), 32'h8000, 32'h800, 8'd255, 8'h22, engine_user(0),
                               4'd0, 4'd4, 5'd16, 32'd0, 16'hE000);
                engine_start(0);
                wait_ns(20000 + 3000 * round);

                // channel load and the low port's share before the decouple
                columns[0] = u_sdram0.column_count;
                columns[1] = u_sdram1.column_count;
                low_beats  = port_beats[2];
                for (e = 3; e < 8; e = e + 1) beats_before[e] = port_beats[e];
                wait_ns(window_ns);
                busy_percent[0] = (u_sdram0.column_count - columns[0]) * 80 * 100 / window_ns;
                busy_percent[1] = (u_sdram1.column_count - columns[1]) * 80 * 100 / window_ns;
                low_beats = port_beats[2] - low_beats;
                $sformat(message, "round %0d: data bus busy %0d%% and %0d%% of %0d ns, port 2 moved %0d beats, ports 3 to 7 %0d %0d %0d %0d %0d",
                         round, busy_percent[0], busy_percent[1], window_ns, low_beats,
                         port_beats[3] - beats_before[3], port_beats[4] - beats_before[4],
                         port_beats[5] - beats_before[5], port_beats[6] - beats_before[6],
                         port_beats[7] - beats_before[7]);
                note(message);
                others = 0;
                for (e = 3; e < 8; e = e + 1) others = others + port_beats[e] - beats_before[e];
                if (busy_percent[0] < 50 || busy_percent[1] < 50 || low_beats * 100 > others)
                    error("the weight-255 ports did not load both channels and starve port 2, so the low share case was not reached");

                // decouple and poll for drained
                for (e = 3; e < 8; e = e + 1) beats_drain[e] = port_beats[e];
                sent = $time;
                port_write(2, 8'h00, 32'h1);
                acknowledged = $time;
                port_blocked[2] = 1'b1;
                status = 32'd0;
                while (!status[0] && $time - sent < 100000) port_read(2, 8'h04, status);
                seen = $time;

                if (!status[0] || !status[2] || drain_end[2] == 64'd0) begin
                    $sformat(message, "port 2 not drained %0d ns after the decouple write (PORT_STATUS %h)",
                             $time - sent, status);
                    error(message);
                end else begin
                    drain_ns = drain_end[2] - drain_start[2];
                    $sformat(message, "round %0d: drained %0d ns after the decouple took effect, bound %0d ns, with %0d queued chunks flushed and %0d admitted chunks finished",
                             round, drain_ns, DRAIN_BOUND_NS, drain_flushed[2], drain_finished[2]);
                    note(message);
                    $sformat(message, "round %0d: PORT_STATUS read drained %0d ns after the decouple write was acknowledged, %0d ns after it was sent",
                             round, seen - acknowledged, seen - sent);
                    note(message);
                    if (drain_ns > DRAIN_BOUND_NS) begin
                        $sformat(message, "port 2 took %0d ns to drain, more than the %0d ns bound",
                                 drain_ns, DRAIN_BOUND_NS);
                        error(message);
                    end
                    if (drain_flushed[2] < 16) begin
                        $sformat(message, "only %0d chunks of port 2 were queued at the decouple, so the deep-queue case was not reached",
                                 drain_flushed[2]);
                        error(message);
                    end
                end

                // the ended requests leave DECOUPLE records and no response
                abandon_port(2);

                // The other ports together keep at least a quarter of their
                // rate, and each of them moves data within one round.
                wait_ns(DRR_HOLD_NS);
                moved = 0;
                for (e = 3; e < 8; e = e + 1) begin
                    moved = moved + port_beats[e] - beats_drain[e];
                    if (port_beats[e] == beats_drain[e]) begin
                        $sformat(message, "port %0d moved no beat in the %0d ns after port 2 was decoupled",
                                 e, $time - sent);
                        error(message);
                    end
                end
                $sformat(message, "round %0d: ports 3 to 7 moved %0d beats in %0d ns after the decouple, %0d in %0d ns before",
                         round, moved, $time - sent, others, window_ns);
                note(message);
                if (moved * window_ns * 4 < others * ($time - sent)) begin
                    $sformat(message, "ports 3 to 7 fell below a quarter of their rate while port 2 was decoupled");
                    error(message);
                end
                faults_check(1'b0);

                // the engine forgets its ended bursts before the port is released
                engine_stop(0);
                engine_abandon(0);
                engine_read(0, E_STATUS, value);
                if (value[0]) error("engine 0 still busy after CTRL.abandon");
                port_blocked[2] = 1'b0;
                port_write(2, 8'h00, 32'h0);
                port_read(2, 8'h04, status);
                if (status[2]) error("port 2 still decoupled after release");
            end

            load_stop(1, 5);
            for (e = 1; e < 6; e = e + 1) engine_expect_clean(e);

            // the released port carries a clean run over its pages
            engine_program(0, engine_va(0), 32'h8000, 32'h100, 8'd31, 8'h00, engine_user(0),
                           4'd0, 4'd4, 5'd8, 32'd64, 16'hE000);
            engine_start(0);
            engine_wait_done(0, 400000);
            engine_expect_clean(0);
            engine_read(0, E_RD_BURSTS, value);
            if (value != 32'd64) begin
                $sformat(message, "engine 0 completed %0d read bursts after its port was released, not 64", value);
                error(message);
            end
            faults_check(1'b0);
            drain_watch = 1'b0;
        end
    endtask

    // ========================================================================
    // inv_under_lookup_load (DR-12)
    // ========================================================================

    // C_s and C_d are taken from the subsystem's inv_start and inv_busy, and
    // L2 lookups are counted at the lookup handshake of each port.
    wire       probe_inv_start = `TB_SUBSYSTEM.inv_start;
    wire       probe_inv_busy  = `TB_SUBSYSTEM.inv_busy;
    wire [7:0] probe_lk_valid  = `TB_SUBSYSTEM.lk_valid;
    wire [7:0] probe_lk_ready  = `TB_SUBSYSTEM.lk_ready;
    wire       probe_scan_done = `TB_SUBSYSTEM.l2_inv_done;
    wire       probe_walk_idle = `TB_SUBSYSTEM.walk_inv_idle;
    wire       probe_fence     = `TB_SUBSYSTEM.xb_fence_done;

    localparam        INV_LOG         = 64;
    localparam        LOOKUP_PAGES    = 40;
    localparam [4:0]  HIT_OUTSTANDING = 5'd2;
    localparam [31:0] HIT_SIZE        = 32'h4000;
    localparam [31:0] HIT_STRIDE      = 32'h400;
    localparam        HIT_PASS        = HIT_SIZE / HIT_STRIDE;
    localparam [15:0] POISON_SEED     = 16'hDEAD;

    // Busy bound, C_s to C_d, in core cycles. The scan reads one set per
    // cycle and only a replay goes ahead of it, so no lookup or walk result
    // shares its 512 cycles. The last set is written in the sixth cycle after
    // it enters, and at most one replay per pipeline stage, five, goes ahead
    // of the scan. Walk results cannot enter during the scan, so the marked
    // walks end after it. The 16 MSHRs leave through the walk slots that
    // CONFIG reports in waves, three with six slots, taken as 8 cycles a wave
    // because the specification gives no cycle count for a walk step. The
    // configuration group samples the done levels on its next two edges, 4
    // cycles. The fence is shorter than the scan. The four engines hold at
    // most 28 chunks in the crossbar, which drain in 6.4 us at 0.229 us a
    // chunk even on one channel.
    localparam INV_FIXED_CYCLES = 512 + 6 + 5 + 4;
    integer    inv_bound_cycles;

    reg         inv_watch;
    reg         inv_open;
    integer     inv_seen;
    reg  [63:0] inv_start_time   [0:INV_LOG-1];
    reg  [63:0] inv_done_time    [0:INV_LOG-1];
    integer     inv_busy_lookups [0:INV_LOG-1];
    reg  [63:0] inv_scan_end     [0:INV_LOG-1];
    reg  [63:0] inv_walk_end     [0:INV_LOG-1];
    reg  [63:0] inv_fence_end    [0:INV_LOG-1];
    integer     inv_start_beats  [0:8*INV_LOG-1];
    integer     inv_done_beats   [0:8*INV_LOG-1];
    integer     lookups_taken    [0:7];
    integer     poison_beats;
    reg  [63:0] poison_first;
    integer     inv_index;

    initial begin
        inv_watch = 1'b0;
        inv_open  = 1'b0;
        inv_seen  = 0;
    end

    always @(posedge core_clk)
        if (inv_watch) begin
            if (probe_inv_start) begin
                if (inv_seen < INV_LOG) begin
                    inv_start_time[inv_seen]   = $time;
                    inv_busy_lookups[inv_seen] = 0;
                    inv_scan_end[inv_seen]     = $time;
                    inv_walk_end[inv_seen]     = $time;
                    inv_fence_end[inv_seen]    = $time;
                    for (inv_index = 0; inv_index < 8; inv_index = inv_index + 1)
                        inv_start_beats[8*inv_seen + inv_index] = port_beats[inv_index];
                end
                inv_open = 1'b1;
            end
            // the last cycle in which each completion term was still open
            if (inv_open && probe_inv_busy && inv_seen < INV_LOG) begin
                if (!probe_scan_done) inv_scan_end[inv_seen]  = $time;
                if (!probe_walk_idle) inv_walk_end[inv_seen]  = $time;
                if (!probe_fence)     inv_fence_end[inv_seen] = $time;
            end
            for (inv_index = 0; inv_index < 8; inv_index = inv_index + 1) begin
                if (probe_lk_valid[inv_index] && probe_lk_ready[inv_index]) begin
                    lookups_taken[inv_index] = lookups_taken[inv_index] + 1;
                    if (inv_open && probe_inv_busy && inv_seen < INV_LOG)
                        inv_busy_lookups[inv_seen] = inv_busy_lookups[inv_seen] + 1;
                end
                if (probe_rvalid[inv_index] && probe_rready[inv_index] &&
                    probe_rdata[inv_index*64+48 +: 16] == POISON_SEED) begin
                    if (poison_beats == 0) poison_first = $time;
                    poison_beats = poison_beats + 1;
                end
            end
            if (inv_open && !probe_inv_busy) begin
                if (inv_seen < INV_LOG) begin
                    inv_done_time[inv_seen] = $time;
                    for (inv_index = 0; inv_index < 8; inv_index = inv_index + 1)
                        inv_done_beats[8*inv_seen + inv_index] = port_beats[inv_index];
                end
                inv_open = 1'b0;
                inv_seen = inv_seen + 1;
            end
        end

    // set index of the L2, as the specification gives it
    function [8:0] l2_set(input [3:0] ctx, input [35:0] vpn);
        l2_set = vpn[8:0] ^ vpn[17:9] ^ vpn[26:18] ^ vpn[35:27] ^ {ctx, 5'd0};
    endfunction

    // Rounds take turns. One page of engine 0 moves and is invalidated by
    // page, two pages of engine 1 move and their context is invalidated, or
    // one page of each of engines 0 to 2 moves before an invalidate-all.
    function [1:0] remap_kind(input integer round);
        case (round % 3)
            0:       remap_kind = 2'd2;
            1:       remap_kind = 2'd1;
            default: remap_kind = 2'd0;
        endcase
    endfunction

    function integer remap_count(input integer round);
        remap_count = (round % 3) + 1;
    endfunction

    // {engine, page}. Page 0 of engine 0 sits in L2 set 0 and page 0 of
    // engine 1 in set 511, the two ends of the scan.
    function [15:0] remap_target(input integer round, input integer j);
        integer page;
        begin
            case (round % 3)
                0: begin
                    page = (round == 0) ? 0 : (7 + 13 * round) % LOOKUP_PAGES;
                    remap_target = {8'd0, page[7:0]};
                end
                1: begin
                    page = (j == 0) ? 0 : 1 + (11 + 7 * round) % (LOOKUP_PAGES - 1);
                    remap_target = {8'd1, page[7:0]};
                end
                default: begin
                    page = (3 + 5 * round + 9 * j) % LOOKUP_PAGES;
                    remap_target = {j[7:0], page[7:0]};
                end
            endcase
        end
    endfunction

    reg  [47:0] lookup_base  [0:2];
    reg  [47:0] lookup_frame [0:3*LOOKUP_PAGES-1];
    reg  [47:0] pool_frame   [0:63];
    reg  [47:0] retired_frame [0:2];

    task test_inv_under_lookup_load;
        integer    e;
        integer    k;
        integer    j;
        integer    d;
        integer    round;
        integer    rounds;
        integer    pool;
        integer    first;
        integer    busy_cycles;
        integer    busy_max [0:2];
        integer    host_max [0:2];
        integer    lookups_before [0:2];
        integer    total;
        integer    walks;
        integer    found;
        reg        settled;
        reg [1:0]  kind;
        reg [3:0]  ctx;
        reg [15:0] target;
        reg [47:0] va;
        reg [47:0] frame;
        reg [47:0] slot;
        reg [31:0] status;
        reg [31:0] value;
        reg [63:0] start;
        reg [63:0] acknowledged;
        reg [63:0] host_ns;
        begin
            rounds = long_run ? 18 : 6;
            host_reg_read(R_CONFIG, value);
            if (value[12:9] == 4'd0) error("CONFIG reports no walk slots");
            inv_bound_cycles = INV_FIXED_CYCLES + 8 * ((16 + value[12:9] - 1) / (value[12:9] == 4'd0 ? 1 : value[12:9]));
            for (k = 0; k < 3; k = k + 1) begin
                busy_max[k] = 0;
                host_max[k] = 0;
            end
            for (e = 0; e < 8; e = e + 1) lookups_taken[e] = 0;
            poison_beats = 0;
            inv_seen     = 0;
            inv_open     = 1'b0;
            inv_watch    = 1'b1;

            // engines 0 to 2 read 40 pages each, more than a micro-TLB holds
            for (e = 0; e < 4; e = e + 1) engine_context(e);
            for (e = 0; e < 3; e = e + 1) begin
                va = engine_va(e);
                lookup_base[e] = va;
                if (e < 2) begin
                    found = 0;
                    for (d = 471; d >= 0; d = d - 1)
                        if (l2_set(e + 2, va[47:12] + d) == (e == 0 ? 9'd0 : 9'd511)) begin
                            lookup_base[e] = va + 48'h1000 * d;
                            found = 1;
                        end
                    if (!found) error("no page of the window lies in the end set of the scan");
                end
                // Eight pages at a time with a short wait between, because
                // each bench operation takes zero-delay wakeups and Verilator
                // allows 100 rounds of them in one time step.
                for (k = 0; k < LOOKUP_PAGES; k = k + 8) begin
                    engine_pages(e, lookup_base[e] + 48'h1000 * k, 8, 16'hC000 + e, frame);
                    for (j = 0; j < 8; j = j + 1)
                        lookup_frame[e*LOOKUP_PAGES + k + j] = frame + 48'h1000 * j;
                    wait_ns(20);
                end
            end
            // Engine 3 works on four pages that its micro-TLB keeps. Its 1 KB
            // steps touch all four in a pass of 16 bursts, which the dwell
            // waits for. With 128-byte steps a pass took about 160 us, so a
            // round could meet port 5 on its first miss of a page.
            engine_pages(3, engine_va(3), 4, 16'hC003, frame);

            // the new frames of every round, filled before any traffic
            pool = 0;
            for (round = 0; round < rounds; round = round + 1)
                for (j = 0; j < remap_count(round); j = j + 1) begin
                    target = remap_target(round, j);
                    frame_alloc(1, frame);
                    pool_frame[pool] = frame;
                    memory_pattern(pool_frame[pool], lookup_base[target[15:8]] + 48'h1000 * target[7:0],
                                   48'h1000, 16'hC000 + target[15:8]);
                    pool = pool + 1;
                end
            tables_flush;
            ref_sync;

            for (e = 0; e < 3; e = e + 1)
                engine_program(e, lookup_base[e], LOOKUP_PAGES * 32'h1000, 32'h1000, 8'd7, 8'h00,
                               engine_user(e), 4'd0, 4'd4, 5'd8, 32'd0, 16'hC000 + e);
            engine_program(3, engine_va(3), HIT_SIZE, HIT_STRIDE, 8'd15, 8'h5A, engine_user(3),
                           4'd0, 4'd4, HIT_OUTSTANDING, 32'd0, 16'hC003);
            // +plant=inv_hit_idle leaves engine 3 stopped, so no dwell sees
            // its pass
            for (e = 0; e < 4; e = e + 1)
                if (e != 3 || !planted("inv_hit_idle")) engine_start(e);

            // every page walked once, then a lookup stream from L2 hits
            inv_lookup_dwell(300000);
            for (e = 0; e < 3; e = e + 1) lookups_before[e] = lookups_taken[e + 2];
            start = $time;
            wait_ns(10000);
            total = 0;
            for (e = 0; e < 3; e = e + 1) total = total + lookups_taken[e + 2] - lookups_before[e];
            $sformat(message, "steady load: %0d L2 lookups in %0d ns from engines 0 to 2", total, $time - start);
            note(message);

            pool    = 0;
            settled = 1'b1;
            for (round = 0; round < rounds; round = round + 1) begin
                kind = remap_kind(round);
                ctx  = (kind == 2'd1) ? 4'd3 : 4'd2;

                // new descriptors through host memory writes
                for (j = 0; j < remap_count(round); j = j + 1) begin
                    target = remap_target(round, j);
                    e  = target[15:8];
                    k  = target[7:0];
                    va = lookup_base[e] + 48'h1000 * k;
                    descriptor_address(e + 2, va, 3, slot);
                    table_set(slot, leaf_descriptor(pool_frame[pool], 1'b1, 1'b1, 1'b1));
                    retired_frame[j] = lookup_frame[e*LOOKUP_PAGES + k];
                    lookup_frame[e*LOOKUP_PAGES + k] = pool_frame[pool];
                    pool = pool + 1;
                end
                tables_flush;

                // invalidate and poll
                target = remap_target(round, 0);
                va = lookup_base[target[15:8]] + 48'h1000 * target[7:0];
                if (kind == 2'd2) begin
                    host_reg_write(R_INV_VA_LO, {va[31:12], 12'd0});
                    host_reg_write(R_INV_VA_HI, {16'd0, va[47:32]});
                end
                first = inv_seen;
                host_reg_write(R_INV_CMD, {24'd0, ctx, 2'd0, kind});
                acknowledged = $time;
                status = 32'h1;
                while (status[0] && $time - acknowledged < invalidate_timeout_ns)
                    host_reg_read(R_INV_STATUS, status);
                host_ns = $time - acknowledged;
                if (status[0]) error("invalidation did not complete");
                if (status[1]) begin
                    error("invalidation reported overrun");
                    host_reg_write(R_INV_STATUS, 32'h2);
                end
                ref_sync;

                // busy time, lookups while busy, progress on surviving entries
                if (inv_seen != first + 1 || first >= INV_LOG) begin
                    $sformat(message, "round %0d: %0d invalidation starts and ends seen at the subsystem, expected 1",
                             round, inv_seen - first);
                    error(message);
                end else begin
                    busy_cycles = (inv_done_time[first] - inv_start_time[first]) / 20;
                    $sformat(message, "round %0d kind %0d: busy %0d cycles (%0d ns), bound %0d, INV_STATUS idle %0d ns after the write was acknowledged, %0d lookups while busy, beats while busy %0d %0d %0d %0d",
                             round, kind, busy_cycles, busy_cycles * 20, inv_bound_cycles, host_ns,
                             inv_busy_lookups[first],
                             inv_done_beats[8*first+2] - inv_start_beats[8*first+2],
                             inv_done_beats[8*first+3] - inv_start_beats[8*first+3],
                             inv_done_beats[8*first+4] - inv_start_beats[8*first+4],
                             inv_done_beats[8*first+5] - inv_start_beats[8*first+5]);
                    note(message);
                    $sformat(message, "round %0d: last open cycle of the scan %0d, the marked walks %0d and the fence %0d, after C_s",
                             round, (inv_scan_end[first] - inv_start_time[first]) / 20,
                             (inv_walk_end[first] - inv_start_time[first]) / 20,
                             (inv_fence_end[first] - inv_start_time[first]) / 20);
                    note(message);
                    if (busy_cycles > busy_max[kind]) busy_max[kind] = busy_cycles;
                    if (host_ns > host_max[kind]) host_max[kind] = host_ns;
                    if (busy_cycles > inv_bound_cycles) begin
                        $sformat(message, "round %0d: invalidation busy for %0d cycles, more than the bound of %0d",
                                 round, busy_cycles, inv_bound_cycles);
                        error(message);
                    end
                    if (inv_busy_lookups[first] != 0) begin
                        $sformat(message, "round %0d: %0d L2 lookups were sent while the invalidation was busy",
                                 round, inv_busy_lookups[first]);
                        error(message);
                    end
                    // More beats than its two bursts in flight at C_s carry
                    // show that port 5 translated new bursts during the scan.
                    // Its four pages are known to be back in its micro-TLB
                    // only after a pass that followed the last invalidate-all.
                    if (kind != 2'd0 && settled &&
                        inv_done_beats[8*first+5] - inv_start_beats[8*first+5] <= HIT_OUTSTANDING * 16) begin
                        $sformat(message, "round %0d: port 5 moved only the %0d beats of its bursts in flight during the scan, although its translations survive it",
                                 round, inv_done_beats[8*first+5] - inv_start_beats[8*first+5]);
                        error(message);
                    end
                end

                // The host reuses the old frames. Engines 0 to 2 read only the
                // first line of each page, and a read that still used an old
                // frame would now return the poison pattern.
                for (j = 0; j < remap_count(round); j = j + 1) begin
                    for (k = 0; k < 8; k = k + 1) begin
                        frame = retired_frame[j] + 8 * k;
                        host_buffer[2*k]   = frame[31:0];
                        host_buffer[2*k+1] = {POISON_SEED, frame[47:32]};
                    end
                    host_mem_write(retired_frame[j], 1, 4'd0);
                end

                // After invalidate-all the next command follows at once, so
                // it meets the walks that refill every page.
                settled = kind != 2'd0;
                if (settled || round == rounds - 1) inv_lookup_dwell(200000);
            end

            load_stop(0, 3);
            for (e = 0; e < 4; e = e + 1) engine_expect_clean(e);
            if (poison_beats != 0) begin
                $sformat(message, "%0d read beats returned data from a frame after its invalidation completed, the first at %0d ns",
                         poison_beats, poison_first);
                error(message);
            end
            walks = 0;
            for (e = 0; e < 3; e = e + 1) begin
                counter_read(e + 2, 8'h0C, value);
                walks = walks + value;
            end
            $sformat(message, "%0d rounds: longest busy %0d, %0d and %0d cycles for page, context and all, bound %0d",
                     rounds, busy_max[2], busy_max[1], busy_max[0], inv_bound_cycles);
            note(message);
            $sformat(message, "longest INV_STATUS idle after the command %0d, %0d and %0d ns, %0d walks, %0d poison beats",
                     host_max[2], host_max[1], host_max[0], walks, poison_beats);
            note(message);
            inv_watch = 1'b0;
        end
    endtask

    // Waits until each of engines 0 to 2 has finished a pass over its pages
    // after the bursts already in flight, so every page was read again after
    // the last host write, and engine 3 a pass over its four pages, so all
    // four are in port 5's micro-TLB again after an invalidation of all.
    task inv_lookup_dwell(input integer timeout_ns);
        integer    e;
        integer    lookups_start [0:2];
        integer    beats_start   [0:3];
        reg [63:0] start;
        reg        done;
        begin
            for (e = 0; e < 4; e = e + 1) begin
                if (e < 3) lookups_start[e] = lookups_taken[e + 2];
                beats_start[e] = port_beats[e + 2];
            end
            start = $time;
            done  = 1'b0;
            while (!done && $time - start < timeout_ns) begin
                wait_ns(1000);
                done = port_beats[5] - beats_start[3] >= 16 * (HIT_PASS + HIT_OUTSTANDING);
                for (e = 0; e < 3; e = e + 1)
                    if (port_beats[e + 2] - beats_start[e] < 8 * (LOOKUP_PAGES + 8)) done = 1'b0;
            end
            if (port_beats[5] - beats_start[3] < 16 * (HIT_PASS + HIT_OUTSTANDING)) begin
                $sformat(message, "engine 3 moved %0d beats in %0d ns, less than a pass over its four pages",
                         port_beats[5] - beats_start[3], timeout_ns);
                error(message);
            end
            for (e = 0; e < 3; e = e + 1) begin
                if (port_beats[e + 2] - beats_start[e] < 8 * (LOOKUP_PAGES + 8)) begin
                    $sformat(message, "engine %0d read %0d beats in %0d ns, less than a pass over its pages",
                             e, port_beats[e + 2] - beats_start[e], timeout_ns);
                    error(message);
                end
                if (lookups_taken[e + 2] - lookups_start[e] < LOOKUP_PAGES / 2) begin
                    $sformat(message, "engine %0d made %0d L2 lookups in a pass over its %0d pages",
                             e, lookups_taken[e + 2] - lookups_start[e], LOOKUP_PAGES);
                    error(message);
                end
            end
            $sformat(message, "a pass over every page took %0d ns, with %0d, %0d and %0d L2 lookups from engines 0 to 2",
                     $time - start, lookups_taken[2] - lookups_start[0], lookups_taken[3] - lookups_start[1],
                     lookups_taken[4] - lookups_start[2]);
            note(message);
        end
    endtask

// ----------------------------------------------------------------------------
// tb_tests_stream.vh  Stream table tests
// ----------------------------------------------------------------------------

    // ========================================================================
    // Stream entries and rebuild figures
    // ========================================================================

    // A rebuild writes one word a cycle, 256 for each port that the old or
    // the new entry can match, and the acknowledge follows its last write.
    localparam TABLE_WORDS = 256;

    // Virtual addresses at or above the DRAM size, for bypass bursts that
    // end at once with DECERR
    localparam [47:0] BEYOND_VA = 48'h0000_0900_0000;

    task smr_write(input integer index, input valid, input [2:0] port, input [7:0] user,
                   input [10:0] mask);
        host_reg_write(R_SMR_BASE + index * 8, {valid, 4'd0, mask, 5'd0, port, user});
    endtask

    task smr_ctx_write(input integer index, input [3:0] ctx);
        host_reg_write(R_SMR_BASE + index * 8 + 4, {28'd0, ctx});
    endtask

    // the acknowledge of the last SMR write, at least words cycles after it
    // reached the subsystem
    task smr_ack_check(input integer words, input [8*40-1:0] what);
        begin
            if (smr_ack_time == 64'd0) begin
                $sformat(message, "%0s: no acknowledge of the SMR write seen on the register bus", what);
                error(message);
            end else if (smr_ack_cycles < words) begin
                $sformat(message, "%0s: SMR write acknowledged %0d cycles after it reached the subsystem, before its %0d table words were written",
                         what, smr_ack_cycles, words);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // Table read and write probes
    // ========================================================================

    // A collision is a port's table read in the cycle that the rebuild
    // writes the same word of that port's table.
    `define TB_STREAM_TABLE(p) `TB_SUBSYSTEM.g_port[p].u_port.u_smatch

    wire [7:0] probe_table_we = {`TB_STREAM_TABLE(7).table_we, `TB_STREAM_TABLE(6).table_we,
                                 `TB_STREAM_TABLE(5).table_we, `TB_STREAM_TABLE(4).table_we,
                                 `TB_STREAM_TABLE(3).table_we, `TB_STREAM_TABLE(2).table_we,
                                 `TB_STREAM_TABLE(1).table_we, `TB_STREAM_TABLE(0).table_we};
    wire [7:0] probe_table_re = {`TB_STREAM_TABLE(7).in_valid, `TB_STREAM_TABLE(6).in_valid,
                                 `TB_STREAM_TABLE(5).in_valid, `TB_STREAM_TABLE(4).in_valid,
                                 `TB_STREAM_TABLE(3).in_valid, `TB_STREAM_TABLE(2).in_valid,
                                 `TB_STREAM_TABLE(1).in_valid, `TB_STREAM_TABLE(0).in_valid};
    wire [8*8-1:0] probe_table_waddr = {`TB_STREAM_TABLE(7).table_waddr, `TB_STREAM_TABLE(6).table_waddr,
                                        `TB_STREAM_TABLE(5).table_waddr, `TB_STREAM_TABLE(4).table_waddr,
                                        `TB_STREAM_TABLE(3).table_waddr, `TB_STREAM_TABLE(2).table_waddr,
                                        `TB_STREAM_TABLE(1).table_waddr, `TB_STREAM_TABLE(0).table_waddr};
    wire [8*8-1:0] probe_table_raddr = {`TB_STREAM_TABLE(7).in_user, `TB_STREAM_TABLE(6).in_user,
                                        `TB_STREAM_TABLE(5).in_user, `TB_STREAM_TABLE(4).in_user,
                                        `TB_STREAM_TABLE(3).in_user, `TB_STREAM_TABLE(2).in_user,
                                        `TB_STREAM_TABLE(1).in_user, `TB_STREAM_TABLE(0).in_user};

    // planted removal of the forwarding
    initial
        if ($test$plusargs("plant=stream_forward_off")) begin
            force `TB_STREAM_TABLE(0).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(1).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(2).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(3).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(4).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(5).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(6).forward_hit = 1'b0;
            force `TB_STREAM_TABLE(7).forward_hit = 1'b0;
        end

    reg         collision_count_on;
    integer     collisions       [0:7];
    integer     table_reads      [0:7];
    integer     table_writes     [0:7];
    integer     collision_port;

    task collisions_reset;
        begin
            for (collision_port = 0; collision_port < 8; collision_port = collision_port + 1) begin
                collisions[collision_port]   = 0;
                table_reads[collision_port]  = 0;
                table_writes[collision_port] = 0;
            end
        end
    endtask

    initial begin
        collision_count_on = 1'b0;
        collisions_reset;
    end

    always @(posedge core_clk)
        if (collision_count_on)
            for (collision_port = 0; collision_port < 8; collision_port = collision_port + 1) begin
                if (probe_table_re[collision_port])
                    table_reads[collision_port] = table_reads[collision_port] + 1;
                if (probe_table_we[collision_port])
                    table_writes[collision_port] = table_writes[collision_port] + 1;
                if (probe_table_re[collision_port] && probe_table_we[collision_port] &&
                    probe_table_raddr[collision_port*8 +: 8] == probe_table_waddr[collision_port*8 +: 8])
                    collisions[collision_port] = collisions[collision_port] + 1;
            end

    // ========================================================================
    // Accepts after an acknowledge
    // ========================================================================

    // counts the requests of one AxUSER value accepted after the last SMR
    // acknowledge, on the ports in accept_after_ports
    reg  [7:0]  accept_after_ports;
    reg  [7:0]  accept_after_user;
    integer     accepts_after_ack;
    integer     accept_after_port;

    initial begin
        accept_after_ports = 8'd0;
        accepts_after_ack  = 0;
    end

    always @(posedge core_clk)
        if (monitor_enable && smr_ack_time != 64'd0 && smr_ack_time < $time)
            for (accept_after_port = 0; accept_after_port < 8; accept_after_port = accept_after_port + 1)
                if (accept_after_ports[accept_after_port] &&
                    ((probe_arvalid[accept_after_port] && probe_arready[accept_after_port] &&
                      probe_aruser[accept_after_port*8 +: 8] == accept_after_user) ||
                     (probe_awvalid[accept_after_port] && probe_awready[accept_after_port] &&
                      probe_awuser[accept_after_port*8 +: 8] == accept_after_user)))
                    accepts_after_ack = accepts_after_ack + 1;

    // ========================================================================
    // stream_rebuild_collision (R2-1)
    // ========================================================================

    // Engines 0 to 3 send single-beat bypass bursts beyond the DRAM size,
    // which end with DECERR without a DRAM access, so their ports read the
    // table far more often than translated traffic does. Engines 4 and 5 run
    // translated traffic. The host rewrites one-port entries of the engine
    // ports and an entry whose mask leaves the port bits free, with a new
    // context or the same value, so the rebuilds pass the words that the
    // engines read. Every response is checked by the reference model, which
    // allows the old or the new entry until each acknowledge.
    task test_stream_rebuild_collision;
        integer    rounds;
        integer    round;
        integer    e;
        integer    total;
        integer    shared_words;
        reg [47:0] frame;
        reg [3:0]  ctx;
        begin
            rounds = long_run ? 240 : 48;
            context_bypass(1);
            context_bypass(9);
            for (e = 0; e < 4; e = e + 1) stream_map(e, e + 2, 8'h70 + e, 11'h7FF, 4'd1);
            stream_map(6, 3'd0, 8'h70, 11'h0F0, 4'd1);
            for (e = 4; e < 6; e = e + 1) begin
                engine_context(e);
                engine_pages(e, engine_va(e), 8, 16'h8000 + e, frame);
            end
            tables_flush;
            ref_sync;
            for (e = 0; e < 4; e = e + 1) begin
                engine_program(e, BEYOND_VA + 48'h10000 * e, 32'h1000, 32'h40, 8'd0, 8'h5A, 8'h70 + e,
                               4'd0, 4'd4, 5'd16, 32'd0, 16'h7000 + e);
                engine_start(e);
            end
            for (e = 4; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h8000, 32'h40 * (e + 1), 8'd3, 8'h5A, engine_user(e),
                               4'd0, 4'd4, 5'd8, 32'd0, 16'h8000 + e);
                engine_start(e);
            end
            collisions_reset;
            collision_count_on = 1'b1;
            wait_ns(2000);

            for (round = 0; round < rounds; round = round + 1) begin
                e   = (round / 4) % 4;
                ctx = ((round / 4) % 2) ? 4'd9 : 4'd1;
                case (round % 4)
                    0: begin
                        smr_ctx_write(e, ctx);
                        smr_ack_check(TABLE_WORDS, "one-port entry, new context");
                    end
                    1: begin
                        smr_ctx_write(6, ctx);
                        smr_ack_check(8 * TABLE_WORDS, "entry of every port, new context");
                    end
                    2: begin
                        smr_write(4 + round / 4 % 2, 1'b1, 3'd6 + round / 4 % 2, engine_user(4 + round / 4 % 2),
                                  11'h7FF);
                        smr_ack_check(TABLE_WORDS, "one-port entry, same value");
                    end
                    default: begin
                        smr_write(6, 1'b1, 3'd0, 8'h70, 11'h0F0);
                        smr_ack_check(8 * TABLE_WORDS, "entry of every port, same value");
                    end
                endcase
            end

            wait_ns(1000);
            collision_count_on = 1'b0;
            for (e = 0; e < 6; e = e + 1) engine_stop(e);
            for (e = 0; e < 6; e = e + 1) engine_wait_idle(e, 200000);
            engine_expect_clean(4);
            engine_expect_clean(5);

            total = 0;
            for (e = 0; e < 8; e = e + 1) begin
                total = total + collisions[e];
                $sformat(message, "port %0d: %0d table reads, %0d table writes, %0d same-word collisions",
                         e, table_reads[e], table_writes[e], collisions[e]);
                note(message);
            end
            $sformat(message, "%0d same-word collisions in %0d rebuilds", total, rounds);
            note(message);
            if (total == 0 || planted("stream_no_collision"))
                error("no port read a table word in the cycle that the rebuild wrote it, so forwarding was not exercised");
        end
    endtask

    // ========================================================================
    // stream_move_context (R2-2)
    // ========================================================================

    // A stream of engines 0 and 5 (ports 2 and 7) is matched by an entry
    // whose mask leaves the port bits free, so port 7's word is written
    // last. The host moves the stream from context A to B, gives A new tables
    // and invalidates A, under traffic. The reference model takes only B for
    // a request accepted after the acknowledge of the move, so a request
    // that used A's old or new tables reads or writes other frames and is
    // reported.
    localparam [7:0] MOVE_USER = 8'h4C;

    task move_pages(input integer ctx, input integer engine, input [15:0] seed);
        integer    k;
        reg [47:0] frame;
        begin
            frame_alloc(4, frame);
            for (k = 0; k < 4; k = k + 1) begin
                map_page(ctx, engine_va(engine) + 48'h1000 * k, frame + 48'h1000 * k, 1'b1, 1'b1);
                memory_pattern(frame + 48'h1000 * k, engine_va(engine) + 48'h1000 * k, 48'h1000, seed);
            end
        end
    endtask

    task test_stream_move_context;
        integer    rounds;
        integer    round;
        integer    e;
        integer    after;
        reg [3:0]  current;
        reg [3:0]  other;
        reg [3:0]  swap;
        reg [47:0] frame;
        begin
            rounds  = long_run ? 6 : 2;
            current = 4'd12;
            other   = 4'd13;
            context_setup(current);
            context_setup(other);
            move_pages(current, 0, 16'hA000);
            move_pages(current, 5, 16'hA005);
            move_pages(other, 0, 16'hB000);
            move_pages(other, 5, 16'hB005);
            stream_map(0, 3'd0, MOVE_USER, 11'h0FF, current);
            load_start(1, 4, 8'h5A, 5'd8);
            for (e = 0; e < 6; e = e + 5) begin
                engine_program(e, engine_va(e), 32'h4000, 32'h40 * (e + 3), 8'd7, 8'h5A, MOVE_USER,
                               4'd0, 4'd4, 5'd8, 32'd0, 16'h5000 + e);
                engine_start(e);
            end
            accept_after_ports = 8'b1000_0100;
            accept_after_user  = MOVE_USER;
            wait_ns(6000);

            for (round = 0; round < rounds; round = round + 1) begin
                // move the stream
                stream_plant_armed = 1'b1;
                smr_ctx_write(0, other);
                accepts_after_ack = 0;
                smr_ack_check(8 * TABLE_WORDS, "move of the stream");

                // new tables for the old context, then its invalidation
                context_root[current] = table_alloc(0);
                move_pages(current, 0, 16'hC000 + round);
                move_pages(current, 5, 16'hC005 + round);
                tables_flush;
                context_page(current, 8'h04, context_root[current][47:12]);
                invalidate(2'd1, current, 48'd0);
                wait_ns(8000);

                after = accepts_after_ack;
                $sformat(message, "round %0d: stream moved from context %0d to %0d, acknowledged %0d cycles after the write reached the subsystem, %0d requests of ports 2 and 7 accepted after the acknowledge",
                         round, current, other, smr_ack_cycles, after);
                note(message);
                if (after == 0) error("no request of the moved stream was accepted after the acknowledge");
                swap    = current;
                current = other;
                other   = swap;
            end

            accept_after_ports = 8'd0;
            load_stop(1, 4);
            engine_stop(0);
            engine_stop(5);
            engine_wait_idle(0, 200000);
            engine_wait_idle(5, 200000);
        end
    endtask

    // ========================================================================
    // stream_lowest_index
    // ========================================================================

    // Engine 1 (port 3) reads and writes one page whose frame tells which of
    // contexts 10 and 11 translated it. Entries are written and cleared so
    // that the lowest matching index moves between them.
    task lowest_access(input [3:0] ctx, input [47:0] frame10, input [47:0] frame11,
                       input [8*40-1:0] step);
        reg [47:0] expected;
        reg [47:0] va;
        begin
            va = engine_va(1);
            expected = (ctx == 4'd10) ? frame10 : frame11;
            engine_access(1, va + 48'h80, 8'd7, 4'd1, 1'b0, engine_user(1));
            if (port_last_read_pa[3][47:12] != expected[47:12]) begin
                $sformat(message, "%0s: the read was served from frame %h, context %0d maps it to %h",
                         step, port_last_read_pa[3][47:12], ctx, expected[47:12]);
                error(message);
            end
            engine_access(1, va + 48'h100, 8'd3, 4'd2, 1'b1, engine_user(1));
            engine_access(1, va + 48'h100, 8'd3, 4'd2, 1'b0, engine_user(1));
        end
    endtask

    task test_stream_lowest_index;
        reg [47:0] frame10;
        reg [47:0] frame11;
        begin
            context_setup(10);
            context_setup(11);
            frame_alloc(1, frame10);
            frame_alloc(1, frame11);
            map_page(10, engine_va(1), frame10, 1'b1, 1'b1);
            map_page(11, engine_va(1), frame11, 1'b1, 1'b1);
            tables_flush;
            ref_sync;
            engine_directed_mode(1, 16'h1D1D);

            // one entry
            stream_map(7, 3'd3, engine_user(1), 11'h7FF, 4'd11);
            lowest_access(4'd11, frame10, frame11, "entry 7 alone");

            // an entry of every port below it
            stream_map(3, 3'd0, engine_user(1), 11'h0FF, 4'd10);
            lowest_access(4'd10, frame10, frame11, "entries 3 and 7");

            // a wider entry above both
            stream_map(20, 3'd3, 8'h40, 11'h7F0, 4'd11);
            lowest_access(4'd10, frame10, frame11, "entries 3, 7 and 20");

            // the lowest cleared, then the next
            smr_write(3, 1'b0, 3'd0, engine_user(1), 11'h0FF);
            lowest_access(4'd11, frame10, frame11, "entries 7 and 20");
            smr_ctx_write(20, 4'd10);
            smr_write(7, 1'b0, 3'd3, engine_user(1), 11'h7FF);
            lowest_access(4'd10, frame10, frame11, "entry 20 alone");

            // entry 0 with an empty mask matches every stream
            stream_map(0, 3'd0, 8'h00, 11'h000, 4'd11);
            lowest_access(4'd11, frame10, frame11, "entries 0 and 20");

            // the context written while the entry stays valid
            smr_ctx_write(0, 4'd10);
            lowest_access(4'd10, frame10, frame11, "entry 0 moved to context 10");
            smr_write(0, 1'b0, 3'd0, 8'h00, 11'h000);
            smr_ctx_write(20, 4'd11);
            lowest_access(4'd11, frame10, frame11, "entry 20 moved to context 11");
        end
    endtask

    // ========================================================================
    // stream_all_ports
    // ========================================================================

    // Entry 30 matches AxUSER 0x00 to 0x7F on every port. Both links and all
    // six engines run on their own entries, which are cleared one by one so
    // that each port falls to entry 30. Entry 30 then moves to another
    // context, and finally is narrowed to port 3, which must clear the word
    // of every other port. Contexts 12 and 13 map each port's pages to
    // frames of their own, so every request shows which entry it used.
    task shared_pages(input integer ctx);
        integer    e;
        integer    link;
        reg [47:0] frame;
        begin
            context_setup(ctx);
            for (e = 0; e < 6; e = e + 1) begin
                frame_alloc(1, frame);
                map_page(ctx, engine_va(e), frame, 1'b1, 1'b1);
                memory_pattern(frame, engine_va(e), 48'h1000, 16'h8000 + e);
            end
            for (link = 0; link < 2; link = link + 1) begin
                frame_alloc(1, frame);
                map_page(ctx, link_va(link), frame, 1'b1, 1'b1);
            end
        end
    endtask

    task test_stream_all_ports;
        integer    e;
        integer    link;
        integer    serial;
        reg        ok;
        reg [47:0] frame;
        reg [31:0] status;
        begin
            link_begin(1, 1, ok);
            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                engine_pages(e, engine_va(e), 1, 16'h8000 + e, frame);
            end
            shared_pages(12);
            shared_pages(13);
            tables_flush;
            ref_sync;

            // entry 30 below every port's own entry
            stream_map(30, 3'd0, 8'h00, 11'h080, 4'd12);
            smr_ack_check(8 * TABLE_WORDS, "entry 30 written");
            for (e = 0; e < 6; e = e + 1)
                engine_program(e, engine_va(e), 32'h1000, 32'h40 * (e + 1), 8'd3, 8'h5A, engine_user(e),
                               4'd0, 4'd4, 5'd4, 32'd0, 16'h8000 + e);
            for (e = 0; e < 6; e = e + 1) engine_start(e);
            for (link = 0; link < 2; link = link + 1) begin
                gen_config(link, 100, 64, 0, 1, 0, 4096, 4, 0);
                gen_on[link] = 1'b1;
            end
            wait_ns(4000);

            // each port falls to entry 30
            stream_plant_armed = 1'b1;
            for (e = 0; e < 6; e = e + 1) begin
                smr_write(e, 1'b0, e + 2, engine_user(e), 11'h7FF);
                smr_ack_check(TABLE_WORDS, "a port's own entry cleared");
                wait_ns(2000);
            end
            for (link = 0; link < 2; link = link + 1) begin
                smr_write(8 + link, 1'b0, link, link_user(link), 11'h7FF);
                smr_ack_check(TABLE_WORDS, "a link's own entry cleared");
                wait_ns(2000);
            end

            // every port to context 13
            smr_ctx_write(30, 4'd13);
            smr_ack_check(8 * TABLE_WORDS, "entry 30 moved to context 13");
            $sformat(message, "entry 30 moved to context 13, acknowledged after %0d cycles", smr_ack_cycles);
            note(message);
            wait_ns(6000);

            for (e = 0; e < 6; e = e + 1) engine_stop(e);
            for (e = 0; e < 6; e = e + 1) engine_wait_idle(e, 200000);
            for (link = 0; link < 2; link = link + 1) begin
                gen_on[link] = 1'b0;
                link_wait_idle(link, 200000);
            end

            // narrowed to port 3: every other port's word is cleared
            smr_write(30, 1'b1, 3'd3, 8'h00, 11'h780);
            smr_ack_check(8 * TABLE_WORDS, "entry 30 narrowed to port 3");
            for (e = 0; e < 6; e = e + 1) begin
                engine_directed_mode(e, 16'h8000 + e);
                engine_access(e, engine_va(e) + 48'h40, 8'd3, 4'd5, 1'b0, engine_user(e));
                engine_read(e, E_D_STATUS, status);
                if ((e == 1) != (status[2:1] == 2'd0)) begin
                    $sformat(message, "port %0d after entry 30 was narrowed to port 3: D_STATUS %h", e + 2, status);
                    error(message);
                end
            end
            for (link = 0; link < 2; link = link + 1) begin
                link_queue(link, 1'b0, link_va(link) + 48'h200, 16'd64, serial);
                if (link == 0) u_peer0.op_expect[serial] = 4'd1;
                else           u_peer1.op_expect[serial] = 4'd1;
                link_wait_idle(link, 200000);
                if (link_port_status(link, serial) != 4'd1) begin
                    $sformat(message, "link %0d READ after entry 30 was narrowed to port 3 ended with status %0d, not 1",
                             link, link_port_status(link, serial));
                    error(message);
                end
            end
            for (link = 0; link < 2; link = link + 1) link_final(link, 1'b0);
        end
    endtask

    // ========================================================================
    // stream_core_reset_first_access
    // ========================================================================

    // A directed read of engine 0 is written into the engine by register
    // writes that wait in the USB device through a loss of PLL A, so the
    // engine offers it as soon as the bridge runs after the core reset,
    // while the stream tables are still being built. Before the loss the
    // stream had a valid entry, whose word the block RAM keeps. After the
    // core reset no entry is valid, so the read must end with STREAM, and
    // no port may accept before every word has been written.
    reg         core_watch;
    reg  [63:0] core_first_offer;
    reg  [63:0] core_first_accept;
    integer     core_accept_port;
    integer     core_watch_index;

    initial core_watch = 1'b0;

    always @(posedge core_clk)
        if (core_watch && probe_core_rst_n) begin
            if (probe_arvalid[2] && core_first_offer == 64'd0) core_first_offer = $time;
            for (core_watch_index = 0; core_watch_index < 8; core_watch_index = core_watch_index + 1)
                if (((probe_arvalid[core_watch_index] && probe_arready[core_watch_index]) ||
                     (probe_awvalid[core_watch_index] && probe_awready[core_watch_index])) &&
                    core_first_accept == 64'd0) begin
                    core_first_accept = $time;
                    core_accept_port  = core_watch_index;
                end
        end

    task test_stream_core_reset_first_access;
        integer    loss_ns;
        integer    k;
        real       build_ns;
        real       offer_ns;
        real       accept_ns;
        reg [15:0] tag;
        reg [47:0] va;
        reg [47:0] frame;
        reg [31:0] value;
        reg [31:0] status;
        real       start;
        begin
            loss_ns = 10000;
            va = engine_va(0);
            engine_context(0);
            engine_pages(0, va, 1, 16'hD0D0, frame);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'hD0D0);
            engine_access(0, va, 8'd7, 4'd0, 1'b0, engine_user(0));

            monitor_enable = 1'b0;
            fork
                dut.u_clocks.u_pll_a.lose_lock(loss_ns);
                begin
                    wait_ns(loss_ns / 2);
                    usb_acquire;
                    tag = usb_tag;
                    u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
                    u_usb.send_word({12'd0, engine_address(0, E_CTRL)});
                    u_usb.send_word(32'h4);
                    u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag + 16'd1});
                    u_usb.send_word({12'd0, engine_address(0, E_D_ADDR_LO)});
                    u_usb.send_word(va[31:0] + 32'h40);
                    u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag + 16'd2});
                    u_usb.send_word({12'd0, engine_address(0, E_D_ADDR_HI)});
                    u_usb.send_word({16'd0, va[47:32]});
                    u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag + 16'd3});
                    u_usb.send_word({12'd0, engine_address(0, E_D_CMD)});
                    u_usb.send_word({engine_user(0), 6'd0, 2'd1, 3'd3, 1'b0, 4'd2, 8'd7});
                end
                begin
                    // the bench follows the core reset before any port can accept
                    wait (!probe_core_rst_n);
                    core_first_offer  = 64'd0;
                    core_first_accept = 64'd0;
                    core_watch        = 1'b1;
                    wait (probe_core_rst_n);
                    if (!planted("stream_reset_kept")) mirror_reset;
                    ref_sync;
                    monitor_reset;
                    faults_reset;
                    monitor_enable = 1'b1;
                end
            join
            for (k = 0; k < 4; k = k + 1)
                raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag + k[15:0]}, "an engine write sent in the loss", 100000);
            usb_tag = tag + 16'd3;
            usb_release;
            directed_wait_accept(0, 0);
            port_wait_idle(2, 100000);

            build_ns  = planted("stream_build_bound") ? 100000.0 : TABLE_WORDS * CORE_NS;
            offer_ns  = core_first_offer - core_release_time;
            accept_ns = core_first_accept - core_release_time;
            if (core_first_offer == 64'd0)
                error("engine 0 offered no read after the core reset");
            else if (offer_ns >= build_ns) begin
                $sformat(message, "the read was offered %0.1f ns after the core reset ended, after the table build, so the case is not shown",
                         offer_ns);
                error(message);
            end
            if (core_first_accept == 64'd0)
                error("no port accepted a request after the core reset");
            else if (accept_ns < build_ns) begin
                $sformat(message, "port %0d accepted a request %0.1f ns after the core reset ended, before %0d table words could be written",
                         core_accept_port, accept_ns, TABLE_WORDS);
                error(message);
            end
            $sformat(message, "the read was offered %0.1f ns after the core reset ended and accepted by port %0d after %0.1f ns",
                     offer_ns, core_accept_port, accept_ns);
            note(message);
            engine_read(0, E_D_STATUS, value);
            if (value[2:1] != 2'd2) begin
                $sformat(message, "the first read after the core reset ended with D_STATUS %h, not SLVERR", value);
                error(message);
            end
            core_watch = 1'b0;

            // the channels come back, then the stream is set up again
            start = $realtime;
            status = 32'd0;
            while (status[3:0] != 4'hF && $realtime - start < 300000.0) host_reg_read(R_SHELL_STATUS, status);
            if (status[3:0] != 4'hF) error("SHELL_STATUS did not reach 0xF after the loss");
            tables_reset;
            engine_context(0);
            engine_pages(0, va, 1, 16'hD0D0, frame);
            tables_flush;
            ref_sync;
            engine_directed_mode(0, 16'hD0D0);
            engine_access(0, va + 48'h80, 8'd7, 4'd3, 1'b0, engine_user(0));
            engine_access(0, va + 48'h100, 8'd7, 4'd3, 1'b1, engine_user(0));
            engine_access(0, va + 48'h100, 8'd7, 4'd3, 1'b0, engine_user(0));
            engine_read(0, E_D_STATUS, value);
            if (value[3:0] != 4'd0) begin
                $sformat(message, "a read after the stream was set up again ended with D_STATUS %h", value);
                error(message);
            end
        end
    endtask

    // ========================================================================
    // stream_port_reset_rebuild
    // ========================================================================

    // Port 3 is reset while an SMR write rebuilds its table: the host sends
    // PORT_CTRL.reset and the SMR write back to back, so the port drains and
    // is cleared while the rebuild runs. The rebuild must complete and be
    // acknowledged, the port's table must hold the rebuilt words and its
    // other words after the reset, and the other ports run on. The word of
    // AxUSER 0x05 is rewritten in the first cycles of a one-port rebuild,
    // before the clear, so it shows that the reset left the table alone.
    wire [7:0]  probe_port_clear = `TB_SUBSYSTEM.port_clear;
    reg  [63:0] clear_time;

    always @(posedge core_clk)
        if (probe_port_clear[3] && clear_time == 64'd0) clear_time = $time;

    task test_stream_port_reset_rebuild;
        integer    rounds;
        integer    round;
        integer    e;
        integer    accepts;
        integer    beats_before [0:7];
        reg [15:0] tag;
        reg [19:0] address;
        reg [31:0] data;
        reg [31:0] status;
        reg [47:0] frame;
        reg [63:0] start;
        begin
            rounds = long_run ? 4 : 2;
            load_start(0, 3, 8'h5A, 5'd8);
            context_setup(14);
            frame_alloc(8, frame);
            for (e = 0; e < 8; e = e + 1) begin
                map_page(14, engine_va(1) + 48'h1000 * e, frame + 48'h1000 * e, 1'b1, 1'b1);
                memory_pattern(frame + 48'h1000 * e, engine_va(1) + 48'h1000 * e, 48'h1000, 16'h8001);
            end
            tables_flush;
            ref_sync;
            stream_map(10, 3'd3, 8'h55, 11'h7FF, 4'd3);
            stream_map(12, 3'd3, 8'h05, 11'h7FF, 4'd3);
            wait_ns(4000);

            for (round = 0; round < rounds; round = round + 1) begin
                if (round > 0) begin
                    engine_program(1, engine_va(1), 32'h8000, 32'h80, 8'd15, 8'h5A, engine_user(1),
                                   4'd0, 4'd4, 5'd8, 32'd0, 16'h8001);
                    engine_start(1);
                    wait_ns(4000);
                end
                for (e = 2; e < 8; e = e + 1) beats_before[e] = port_beats[e];

                // reset and rebuild back to back
                if (round % 2 == 0) begin
                    address = R_SMR_BASE + 1 * 8 + 4;
                    data    = (round % 4 == 0) ? 32'd14 : 32'd3;
                end else begin
                    address = R_SMR_BASE + 11 * 8;
                    data    = {1'b1, 4'd0, 11'h0FF, 5'd0, 3'd0, 8'h90 + round[7:0]};
                end
                clear_time = 64'd0;
                stream_plant_armed = 1'b1;
                usb_acquire;
                tag = usb_tag;
                u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
                u_usb.send_word({12'd0, R_PORT_BASE + 20'h60});
                u_usb.send_word(32'h3);
                smr_begin(address, data);
                u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag + 16'd1});
                u_usb.send_word({12'd0, address});
                u_usb.send_word(data);
                // the monitor takes the port as blocked a few cycles into the decouple
                fork
                    begin
                        raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag}, "the PORT_CTRL write", 100000);
                        raw_expect({OP_REG_WRITE, 4'd0, 8'd0, tag + 16'd1}, "the SMR write", 200000);
                    end
                    begin
                        wait (probe_decouple[3]);
                        repeat (4) @(posedge core_clk);
                        port_blocked[3] = 1'b1;
                    end
                join
                usb_tag = tag + 16'd1;
                usb_release;
                mirror_write(address, data);
                smr_pending = 1'b0;
                smr_ack_check((round % 2 == 0) ? TABLE_WORDS : 8 * TABLE_WORDS, "SMR write during a port reset");

                if (clear_time == 64'd0)
                    error("port 3 was not cleared while its reset was asserted");
                else if (clear_time <= smr_request_time || clear_time >= smr_ack_time ||
                         planted("stream_clear_window")) begin
                    $sformat(message, "port 3 was cleared %0d ns after the SMR write reached the subsystem, outside its rebuild of %0d ns, so the case is not shown",
                             clear_time - smr_request_time, smr_ack_time - smr_request_time);
                    error(message);
                end else begin
                    $sformat(message, "round %0d: port 3 cleared %0d ns into a rebuild of %0d cycles",
                             round, clear_time - smr_request_time, smr_ack_cycles);
                    note(message);
                end

                // drained and cleared; its open requests end without responses
                start  = $time;
                status = 32'd0;
                while (!(status[0] && status[3]) && $time - start < 100000) port_read(3, 8'h04, status);
                if (!status[0] || !status[3]) begin
                    $sformat(message, "port 3 not drained and cleared after its reset (PORT_STATUS %h)", status);
                    error(message);
                end
                abandon_port(3);
                for (e = 2; e < 6; e = e + 1)
                    if (e != 3 && port_beats[e] == beats_before[e]) begin
                        $sformat(message, "port %0d stopped while port 3 was reset", e);
                        error(message);
                    end

                // a read waits through the release, then the other words
                engine_write(1, E_CTRL, 32'h4);
                engine_write(1, E_OUTSTANDING, 32'd16);
                accepts = port_accepts[3];
                engine_issue(1, engine_va(1) + 48'h40, 8'd7, 4'd9, 1'b0, 3'd3, 2'd1, engine_user(1));
                wait_ns(1000);
                if (port_accepts[3] != accepts) error("port 3 accepted a request while in reset");
                port_blocked[3] = 1'b0;
                port_write(3, 8'h00, 32'h0);
                directed_wait_accept(1, accepts);
                port_wait_idle(3, 100000);

                // The engine can still hold W beats of a write that the
                // reset ended, so it forgets its bursts before new writes.
                engine_write(1, E_CTRL, 32'hC);
                engine_access(1, engine_va(1) + 48'h1080, 8'd7, 4'd10, 1'b1, engine_user(1));
                engine_access(1, engine_va(1) + 48'h1080, 8'd7, 4'd10, 1'b0, engine_user(1));
                engine_access(1, engine_va(1) + 48'h2000, 8'd7, 4'd11, 1'b0, 8'h55);
                engine_access(1, engine_va(1) + 48'h2000, 8'd7, 4'd11, 1'b0, 8'h05);
                engine_access(1, engine_va(1) + 48'h2000, 8'd7, 4'd11, 1'b0, 8'h66);
                engine_access(1, engine_va(1) + 48'h2000, 8'd7, 4'd11, 1'b0, 8'h90 + round[7:0]);

                // the round's records, so that the fault queue never fills
                faults_check(1'b0);
            end
            load_stop(0, 3);
        end
    endtask

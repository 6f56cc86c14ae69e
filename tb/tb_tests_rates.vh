// ----------------------------------------------------------------------------
// tb_tests_rates.vh  Full-load rates and worst SDRAM patterns
// ----------------------------------------------------------------------------

`include "tb_sdram_meter.vh"

    // ========================================================================
    // Pin log and walker reads
    // ========================================================================

    // The crossbar numbers the walker as source 9 in its grant.
    localparam [3:0] RATES_WALKER = 4'd9;

    reg         meter_logging;
    integer     meter_logged;
    integer     meter_log_edges [0:2*SHARE_LOG-1];
    integer     meter_log_data  [0:2*SHARE_LOG-1];
    integer     meter_log_walker[0:SHARE_LOG-1];
    reg         walker_watch;
    integer     walker_chunks;

    initial begin
        meter_logging = 1'b0;
        meter_logged  = 0;
        walker_watch  = 1'b0;
        walker_chunks = 0;
    end

    always #SHARE_SAMPLE_NS
        if (meter_logging && meter_logged < SHARE_LOG) begin
            meter_log_edges[2 * meter_logged]     = meter_edges[0];
            meter_log_edges[2 * meter_logged + 1] = meter_edges[1];
            meter_log_data[2 * meter_logged]      = meter_data[0];
            meter_log_data[2 * meter_logged + 1]  = meter_data[1];
            meter_log_walker[meter_logged]        = walker_chunks;
            meter_logged = meter_logged + 1;
        end

    always @(posedge core_clk)
        if (walker_watch) begin
            if (probe_win_valid[0] && probe_win_src[3:0] == RATES_WALKER) walker_chunks = walker_chunks + 1;
            if (probe_win_valid[1] && probe_win_src[7:4] == RATES_WALKER) walker_chunks = walker_chunks + 1;
        end

    // lowest data-cycle fraction of a channel over the logged 100 us windows
    function real meter_worst_window(input integer channel);
        integer s;
        real    fraction;
        begin
            meter_worst_window = 1.0;
            for (s = 0; s + SHARE_WINDOW < meter_logged; s = s + 1) begin
                fraction = 1.0 * (meter_log_data[2 * (s + SHARE_WINDOW) + channel] - meter_log_data[2 * s + channel]) /
                           (meter_log_edges[2 * (s + SHARE_WINDOW) + channel] - meter_log_edges[2 * s + channel]);
                if (fraction < meter_worst_window) meter_worst_window = fraction;
            end
        end
    endfunction

    // ========================================================================
    // Link streams
    // ========================================================================

    // Each link alternates 1 KB READs and WRITEs. The reads go forward
    // through the first half of its pages and the writes through the second
    // half, so each direction enters a new page every fourth operation and
    // no READ and WRITE share a page.
    reg         stream_on     [0:1];
    integer     stream_pages  [0:1];
    integer     stream_issued [0:1];
    integer     stream_depth;

    initial begin
        stream_on[0] = 1'b0;
        stream_on[1] = 1'b0;
        stream_depth = 16;
    end

    task stream_step(input integer link);
        integer    serial;
        integer    half;
        integer    step;
        reg        write;
        reg [47:0] va;
        begin
            while (stream_on[link] && link_session_up(link) && link_open_ops(link) < stream_depth) begin
                write = stream_issued[link] % 2;
                half  = stream_pages[link] / 2;
                step  = stream_issued[link] / 2;
                va    = link_va(link) + 48'h1000 * ((write ? half : 0) + (step / 4) % half) + 48'h400 * (step % 4);
                link_queue(link, write, va, 16'd1024, serial);
                stream_issued[link] = stream_issued[link] + 1;
            end
        end
    endtask

    always #200 stream_step(0);
    always #200 stream_step(1);

    // ========================================================================
    // full_load_rates
    // ========================================================================

    // Both links stream 1 KB operations each way, and the six engines
    // alternate 512-byte READs and WRITEs with sixteen bursts in flight,
    // forward through sixteen pages each. Every port walks once for each
    // page it enters. The bars are the release targets: 70% of the cycles of
    // each channel carry data at the SDRAM pins, both channels move 560
    // MB/s, each link carries 100 MB/s each way, the engines together 143
    // MB/s, and every port in B keeps its share of admitted chunks within 5%
    // in every 100 us window. +plant=light_load runs two engines with one
    // 64-byte burst in flight and the links with one operation open, which
    // must miss every rate bar.
    //
    // The links have weight 84 and the engines 17. The pins carry about
    // 1,070 tenant chunks in a window, and a link's line alone brings in
    // about 110 MB/s each way (348 chunks). At engine weight 16 a link's
    // share of 84/264 is 340 to 348 chunks, as much as its line brings in,
    // so its queue drains now and then and the port leaves B in the 100
    // windows that hold the gap. At 17 the share of 84/270 is about 333
    // chunks, or 106 MB/s each way at the port (the peer counts about 1%
    // less), which stays above the 100 MB/s bar and about 4% below the
    // line, so the port keeps a queue and B holds all eight ports. With the specification's example
    // weight of 10 the links leave B, and the six engines alone admit close
    // to the rule's 400 chunks in a window.
    localparam RATES_ENGINE_PAGES  = 16;
    localparam RATES_LINK_WEIGHT   = 84;
    localparam RATES_ENGINE_WEIGHT = 17;

    // Lists the microseconds of the measured span in which a port lost its
    // demand, and profiles every port over the 200 us up to the first.
    task demand_gaps(input integer port, input integer samples);
        integer s;
        integer first;
        integer shown;
        begin
            shown = 0;
            first = -1;
            for (s = 1; s < samples && shown < 8; s = s + 1)
                if (share_log_idle[8 * s + port] != share_log_idle[8 * (s - 1) + port]) begin
                    $sformat(message, "port %0d: %0d cycles without demand in microsecond %0d of the span, %0d walker reads in the 20 us before",
                             port, share_log_idle[8 * s + port] - share_log_idle[8 * (s - 1) + port], s,
                             s < 20 ? -1 : meter_log_walker[s] - meter_log_walker[s - 20]);
                    note(message);
                    if (first < 0) first = s;
                    shown = shown + 1;
                end
            if (first >= 0) share_profile("before the first gap", first < 190 ? 0 : first - 190, 20);
        end
    endtask

    task test_full_load_rates;
        integer    e;
        integer    p;
        integer    c;
        integer    link;
        integer    samples;
        integer    logged;
        integer    windows;
        integer    walks [0:7];
        integer    moved [0:7];
        integer    edges [0:1];
        integer    data  [0:1];
        integer    bytes [0:1];
        integer    walker;
        integer    total_walks;
        integer    engine_bytes;
        real       start_ns;
        real       span_ns;
        real       fraction [0:1];
        real       worst [0:1];
        real       link_rate [0:3];
        real       dram_rate;
        real       engine_rate;
        reg [31:0] value;
        reg [47:0] frame;
        reg        light;
        reg        ok;
        begin
            samples = long_run ? 1000 + SHARE_WINDOW : SHARE_WINDOW + 151;
            light   = planted("light_load");
            link_begin(LINK_PAGES, LINK_PAGES, ok);
            if (ok) begin
                for (e = 0; e < 6; e = e + 1) begin
                    engine_context(e);
                    engine_pages(e, engine_va(e), RATES_ENGINE_PAGES, 16'h5200 + e, frame);
                end
                tables_flush;
                ref_sync;

                for (p = 0; p < 8; p = p + 1) share_weights_set(p, p < 2 ? RATES_LINK_WEIGHT : RATES_ENGINE_WEIGHT);
                for (e = 0; e < 6; e = e + 1) begin
                    engine_program(e, engine_va(e), 32'h1000 * RATES_ENGINE_PAGES, light ? 32'h40 : 32'h200,
                                   light ? 8'd7 : 8'd63, 8'h55,
                                   engine_user(e), 4'd0, 4'd8, light ? 5'd1 : 5'd16, 32'd0, 16'h5200 + e);
                    if (!light || e < 2) engine_start(e);
                end
                stream_depth = light ? 1 : 16;
                for (link = 0; link < 2; link = link + 1) begin
                    stream_pages[link]  = LINK_PAGES;
                    stream_issued[link] = 0;
                    stream_on[link]     = 1'b1;
                end
                wait_ns(30000);

                for (p = 0; p < 8; p = p + 1) begin
                    counter_read(p, 8'h0C, value);
                    walks[p] = value;
                end

                // measured span
                u_peer0.stats_reset;
                u_peer1.stats_reset;
                for (c = 0; c < 2; c = c + 1) begin
                    edges[c] = meter_edges[c];
                    data[c]  = meter_data[c];
                    bytes[c] = meter_bytes[c];
                end
                walker_chunks = 0;
                walker_watch  = 1'b1;
                meter_logged  = 0;
                meter_logging = 1'b1;
                start_ns      = $realtime;
                share_log_begin;
                while (share_log_count(0) < samples) #1000;
                share_log_end(logged);
                meter_logging = 1'b0;
                walker_watch  = 1'b0;
                span_ns = $realtime - start_ns;
                for (c = 0; c < 2; c = c + 1) begin
                    edges[c] = meter_edges[c] - edges[c];
                    data[c]  = meter_data[c] - data[c];
                    bytes[c] = meter_bytes[c] - bytes[c];
                end
                walker = walker_chunks;
                for (p = 0; p < 8; p = p + 1) moved[p] = 8 * (share_read[p] + share_write[p]);
                link_rate[0] = u_peer0.write_rate(0);
                link_rate[1] = u_peer0.read_rate(0);
                link_rate[2] = u_peer1.write_rate(0);
                link_rate[3] = u_peer1.read_rate(0);

                stream_on[0] = 1'b0;
                stream_on[1] = 1'b0;
                load_stop(0, 5);
                link_wait_idle(0, 400000);
                link_wait_idle(1, 400000);
                total_walks = 0;
                for (p = 0; p < 8; p = p + 1) begin
                    counter_read(p, 8'h0C, value);
                    walks[p] = value - walks[p];
                    total_walks = total_walks + walks[p];
                end

                // SDRAM pins
                for (c = 0; c < 2; c = c + 1) begin
                    fraction[c] = (edges[c] == 0) ? 0.0 : (1.0 * data[c]) / edges[c];
                    worst[c]    = meter_worst_window(c);
                    $sformat(message, "channel %0d: %0d data cycles in %0d SDRAM cycles, %0.1f%% (bar 70%%), lowest 100 us window %0.1f%%",
                             c, data[c], edges[c], 100.0 * fraction[c], 100.0 * worst[c]);
                    note(message);
                    if (fraction[c] < 0.70) begin
                        $sformat(message, "channel %0d carried data in %0.1f%% of its cycles at the pins, below 70%%",
                                 c, 100.0 * fraction[c]);
                        error(message);
                    end
                end
                dram_rate = 1000.0 * (bytes[0] + bytes[1]) / span_ns;
                $sformat(message, "both channels moved %0d bytes at the pins in %0.1f us, %0.1f MB/s (bar 560 MB/s)",
                         bytes[0] + bytes[1], span_ns / 1000.0, dram_rate);
                note(message);
                if (dram_rate < 560.0) begin
                    $sformat(message, "both channels moved %0.1f MB/s at the pins, below 560 MB/s", dram_rate);
                    error(message);
                end

                // links and engines
                for (link = 0; link < 2; link = link + 1) begin
                    $sformat(message, "link %0d: %0.1f MB/s to the FPGA (writes), %0.1f MB/s from it (reads), bar 100 MB/s each way",
                             link, link_rate[2 * link], link_rate[2 * link + 1]);
                    note(message);
                    if (link_rate[2 * link] < 100.0 || link_rate[2 * link + 1] < 100.0) begin
                        $sformat(message, "link %0d carried %0.1f and %0.1f MB/s, below 100 MB/s each way", link,
                                 link_rate[2 * link], link_rate[2 * link + 1]);
                        error(message);
                    end
                end
                engine_bytes = 0;
                for (p = 2; p < 8; p = p + 1) engine_bytes = engine_bytes + moved[p];
                engine_rate = 1000.0 * engine_bytes / span_ns;
                $sformat(message, "engines moved %0.1f MB/s together at their ports (bar 143 MB/s): %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f",
                         engine_rate, 1000.0 * moved[2] / span_ns, 1000.0 * moved[3] / span_ns,
                         1000.0 * moved[4] / span_ns, 1000.0 * moved[5] / span_ns, 1000.0 * moved[6] / span_ns,
                         1000.0 * moved[7] / span_ns);
                note(message);
                if (engine_rate < 143.0) begin
                    $sformat(message, "the six engines moved %0.1f MB/s together, below 143 MB/s", engine_rate);
                    error(message);
                end

                // walks
                $sformat(message, "walks started per port: %0d %0d %0d %0d %0d %0d %0d %0d; walker reads %0.1f MB/s, %0.2f%% of the pin bytes (budget 3%%)",
                         walks[0], walks[1], walks[2], walks[3], walks[4], walks[5], walks[6], walks[7],
                         64000.0 * walker / span_ns, 6400.0 * walker / (bytes[0] + bytes[1] + 1));
                note(message);
                if (total_walks == 0) error("no port walked in the measured span, so the load crossed no page");

                // shares
                for (p = 0; p < 8; p = p + 1) begin
                    $display("%0.1f ns  %0s: port %0d weight %0d moved %0d bytes, admitted %0d chunks on channel 0 and %0d on channel 1, %0d cycles without demand",
                             $realtime, current_test, p, share_weight[p], moved[p], share_admit[2 * p],
                             share_admit[2 * p + 1], share_no_demand[p]);
                    if (p >= 2 && share_no_demand[p] != 0) begin
                        $sformat(message, "engine port %0d had no chunk offered or queued in %0d cycles, so full demand was not reached",
                                 p, share_no_demand[p]);
                        error(message);
                        demand_gaps(p, logged);
                    end
                end
                // The load is there to show the share rule, so most windows
                // must be judged.
                share_windows("full load", 0, logged, 3, 8'hFF, 1'b1, 1'b1, windows);
                if (2 * windows < logged - SHARE_WINDOW) begin
                    $sformat(message, "the share rule applies in only %0d of %0d windows", windows,
                             logged - SHARE_WINDOW);
                    error(message);
                end

                for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
                link_final(0, 1'b1);
                link_final(1, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // sdram_worst_patterns
    // ========================================================================

    // Every engine page maps to a frame in bank 0 of one channel, each in a
    // row of its own, and an engine reads or writes the first chunk of each
    // of its sixteen pages in turn. A first pass fills the micro-TLBs, so
    // every chunk at the pins then opens a new row of bank 0.
    //
    // The first pattern has six engines writing, three on each channel. The
    // second has one engine on each channel whose bursts alternate READ and
    // WRITE. AXI keeps no order between the read and write channels, so the
    // order at the pins is mixed. The figure holds for any order of equal
    // reads and writes, because the same-bank bubble depends only on the
    // chunk before.
    //
    // Each figure is compared with the specification's figure with refresh,
    // because the meter counts every cycle. The tolerance is half a point
    // for the table's rounding, plus two chunks of 21 cycles and one refresh
    // of 13 cycles at the ends of the measured span. +plant=spread_banks
    // spreads the frames over all four banks, which must fail both the
    // pattern check and the comparison.
    localparam [15:0] PATTERN_SEED = 16'h5300;

    task pattern_frame(input channel, output [47:0] pa);
        begin
            frame_alloc(1, pa);
            while (^pa[26:12] != channel || (pa[13:12] != 2'd0 && !planted("spread_banks")))
                frame_alloc(1, pa);
        end
    endtask

    task pattern_run(input [8*32-1:0] name, input integer engines, input [7:0] mix, input real figure,
                     input integer span_ns);
        integer    e;
        integer    c;
        integer    chunks;
        integer    activates;
        integer    edges [0:1];
        integer    data  [0:1];
        integer    reads [0:1];
        integer    writes [0:1];
        integer    turns [0:1];
        integer    refreshes [0:1];
        integer    bank_zero [0:1];
        integer    opened [0:1];
        integer    written [0:1];
        integer    stored [0:1];
        real       fraction;
        real       tolerance;
        real       write_share;
        begin
            for (e = 0; e < engines; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1000 * 16, 32'h1000, 8'd7, mix, engine_user(e), 4'd0, 4'd8,
                               5'd16, 32'd0, PATTERN_SEED + e);
                engine_start(e);
            end
            wait_ns(10000);

            for (c = 0; c < 2; c = c + 1) begin
                edges[c]     = meter_edges[c];
                data[c]      = meter_data[c];
                reads[c]     = meter_reads[c];
                writes[c]    = meter_writes[c];
                turns[c]     = meter_turns[c];
                refreshes[c] = meter_refreshes[c];
                written[c]   = meter_written[c];
                bank_zero[c] = meter_activates[4 * c];
                opened[c]    = meter_activates[4 * c] + meter_activates[4 * c + 1] +
                               meter_activates[4 * c + 2] + meter_activates[4 * c + 3];
            end
            stored[0] = u_sdram0.mon_seq;
            stored[1] = u_sdram1.mon_seq;
            wait_ns(span_ns);
            for (c = 0; c < 2; c = c + 1) begin
                edges[c]     = meter_edges[c] - edges[c];
                data[c]      = meter_data[c] - data[c];
                reads[c]     = meter_reads[c] - reads[c];
                writes[c]    = meter_writes[c] - writes[c];
                turns[c]     = meter_turns[c] - turns[c];
                refreshes[c] = meter_refreshes[c] - refreshes[c];
                written[c]   = meter_written[c] - written[c];
                bank_zero[c] = meter_activates[4 * c] - bank_zero[c];
                opened[c]    = meter_activates[4 * c] + meter_activates[4 * c + 1] + meter_activates[4 * c + 2] +
                               meter_activates[4 * c + 3] - opened[c];
            end
            stored[0] = u_sdram0.mon_seq - stored[0];
            stored[1] = u_sdram1.mon_seq - stored[1];
            load_stop(0, engines - 1);

            for (c = 0; c < 2; c = c + 1) begin
                chunks      = (reads[c] + writes[c]) / 2;
                activates   = opened[c];
                fraction    = (edges[c] == 0) ? 0.0 : (100.0 * data[c]) / edges[c];
                tolerance   = 0.5 + (100.0 * (2 * 21 + 13)) / (edges[c] + 1);
                write_share = (chunks == 0) ? 0.0 : (0.5 * writes[c]) / chunks;
                $sformat(message, "%0s, channel %0d: %0d data cycles in %0d cycles, %0.2f%% against %0.0f%% +/- %0.2f",
                         name, c, data[c], edges[c], fraction, figure, tolerance);
                note(message);
                $sformat(message, "%0s, channel %0d: %0d chunks, %0.0f%% writes, %0d ACTIVE (%0d in bank 0), %0d direction changes, %0d refreshes, %0d write beats, %0d words stored",
                         name, c, chunks, 100.0 * write_share, activates, bank_zero[c], turns[c], refreshes[c], written[c],
                         stored[c]);
                note(message);

                // the pattern itself
                if (chunks == 0 || activates < chunks - 1 || bank_zero[c] != activates) begin
                    $sformat(message, "%0s, channel %0d: %0d ACTIVE commands, %0d of them in bank 0, for %0d chunks; not a row miss in one bank for every chunk",
                             name, c, activates, bank_zero[c], chunks);
                    error(message);
                end
                if (mix == 8'hFF ? reads[c] != 0 : (write_share < 0.45 || write_share > 0.55)) begin
                    $sformat(message, "%0s, channel %0d: %0.0f%% of the chunks are writes, not the pattern's mix",
                             name, c, 100.0 * write_share);
                    error(message);
                end

                // Every write beat stores a word in the model, which checks
                // the meter's own count to one beat at each end of the span.
                if (stored[c] > written[c] + 1 || written[c] > stored[c] + 1) begin
                    $sformat(message, "%0s, channel %0d: the meter counted %0d write beats, the SDRAM model stored %0d words",
                             name, c, written[c], stored[c]);
                    error(message);
                end

                if (fraction < figure - tolerance || fraction > figure + tolerance) begin
                    $sformat(message, "%0s, channel %0d: %0.2f%% of the cycles carry data, the specification gives %0.0f%% (tolerance %0.2f points)",
                             name, c, fraction, figure, tolerance);
                    error(message);
                end
            end
        end
    endtask

    task test_sdram_worst_patterns;
        integer    e;
        integer    k;
        integer    span_ns;
        reg [47:0] frame;
        reg [47:0] va;
        begin
            span_ns = long_run ? 400000 : 100000;
            for (e = 0; e < 6; e = e + 1) begin
                engine_context(e);
                for (k = 0; k < 16; k = k + 1) begin
                    pattern_frame(e % 2, frame);
                    va = engine_va(e) + 48'h1000 * k;
                    map_page(e + 2, va, frame, 1'b1, 1'b1);
                    memory_pattern(frame, va, 48'h40, PATTERN_SEED + e);
                    if (k % 4 == 3) wait_ns(20);
                end
            end
            tables_flush;
            ref_sync;
            for (e = 0; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h1000 * 16, 32'h1000, 8'd7, 8'h00, engine_user(e), 4'd0, 4'd8,
                               5'd16, 32'd16, PATTERN_SEED + e);
                engine_start(e);
            end
            for (e = 0; e < 6; e = e + 1) engine_wait_done(e, 400000);

            pattern_run("new row for every write", 6, 8'hFF, 75.0, span_ns);
            pattern_run("reads and writes, row miss", 2, 8'h55, 77.0, span_ns);
            for (e = 0; e < 6; e = e + 1) engine_expect_clean(e);
        end
    endtask

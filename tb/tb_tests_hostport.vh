// ----------------------------------------------------------------------------
// tb_tests_hostport.vh  Held channels, masked writes and descriptor rewrites
// ----------------------------------------------------------------------------

    // ========================================================================
    // Probes
    // ========================================================================

    localparam OP_MASK_WRITE = 4'd5;

    wire        probe_hm_rerror = dut.hm_rerror;
    wire [3:0]  probe_hm_dtag   = dut.hm_dtag;
    wire        probe_hm_derror = dut.hm_derror;
    wire [1:0]  probe_dm_write  = `TB_SUBSYSTEM.dm_write;

    // two mask words per MASK_WRITE chunk, bytes 31:0 first
    reg  [31:0] mask_buffer [0:511];

    // ========================================================================
    // Packets with a time limit
    // ========================================================================

    // A response that never comes is reported once, and the bench gives up
    // the bridge: packet_lost stays set until the test resets the board.
    integer     packet_timeout_ns;
    reg         packet_lost;
    reg  [63:0] packet_sent_time;
    reg  [63:0] packet_answer_time;

    initial begin
        packet_timeout_ns = 400000;
        packet_lost       = 1'b0;
    end

    task packet_receive(output [31:0] word);
        reg [63:0] start;
        begin
            start = $time;
            word  = 32'hFFFF_FFFF;
            if (!packet_lost) begin
                while (u_usb.up_count(0) == 0 && $time - start < packet_timeout_ns) @(posedge usb_clk);
                if (u_usb.up_count(0) == 0) begin
                    packet_lost = 1'b1;
                    $sformat(message, "no response word within %0d ns of waiting (packet tag %h)",
                             packet_timeout_ns, usb_tag);
                    error(message);
                end else
                    u_usb.receive_word(word);
            end
        end
    endtask

    task packet_header(input [3:0] op, input [7:0] count, output [3:0] status);
        reg [31:0] header;
        begin
            packet_receive(header);
            status = packet_lost ? 4'hF : header[27:24];
            if (!packet_lost && (header[31:28] != op || header[15:0] != usb_tag || header[23:16] != count)) begin
                $sformat(message, "response header %h does not answer op %0d count %0d tag %h",
                         header, op, count, usb_tag);
                error(message);
            end
        end
    endtask

    // Writes chunks from host_buffer, with the masks of mask_buffer for
    // MASK_WRITE. Chunks on a channel of held are expected to end with an
    // error and are never registered, so the DRAM monitor reports any word
    // of theirs that reaches memory. With either set, those chunks may be
    // carried out or not, and each must be whole or absent.
    task serve_write_chunks(input [3:0] op, input [47:0] pa, input integer chunks,
                            input [3:0] expected_status, input [1:0] held, input either);
        integer    c;
        integer    k;
        integer    words;
        integer    seen;
        reg [47:0] line_pa;
        reg [47:0] word_pa;
        reg [63:0] chunk_mask;
        reg [63:0] value;
        reg [7:0]  strobe;
        reg [3:0]  status;
        reg        skip;
        reg        table_change;
        begin
            table_change = 1'b0;
            for (c = 0; c < chunks; c = c + 1) begin
                line_pa    = pa + 64 * c;
                chunk_mask = (op == OP_MASK_WRITE) ? {mask_buffer[2*c+1], mask_buffer[2*c]} : ~64'd0;
                skip       = held[^line_pa[26:6]] && !either;
                for (k = 0; k < 8; k = k + 1) begin
                    word_pa = line_pa + 8 * k;
                    strobe  = chunk_mask[8*k +: 8];
                    value   = merge_bytes(dram_read64(word_pa),
                                          {host_buffer[16*c+2*k+1], host_buffer[16*c+2*k]}, strobe);
                    if (expected_status != 4'd2 && !skip && strobe != 8'd0) begin
                        if (word_pa >= TABLE_AREA && word_pa < TABLE_END && dram_read64(word_pa) != value) begin
                            undo_record(word_pa, dram_read64(word_pa), value);
                            table_change = 1'b1;
                        end
                        shadow_register(word_pa, {host_buffer[16*c+2*k+1], host_buffer[16*c+2*k]}, strobe);
                    end
                end
            end
            if (table_change) tx_repredict_all;

            usb_acquire;
            packet_sent_time = $time;
            u_usb.send_word({op, 4'd0, chunks[7:0], usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            for (c = 0; c < chunks; c = c + 1) begin
                if (op == OP_MASK_WRITE) begin
                    u_usb.send_word(mask_buffer[2*c]);
                    u_usb.send_word(mask_buffer[2*c+1]);
                end
                for (k = 0; k < 16; k = k + 1) u_usb.send_word(host_buffer[16*c+k]);
            end
            packet_header(op, chunks[7:0], status);
            packet_answer_time = $time;
            usb_release;

            if (!packet_lost && status != expected_status) begin
                $sformat(message, "%0s at %h, %0d chunks, answered status %0d, expected %0d",
                         op == OP_MASK_WRITE ? "MASK_WRITE" : "MEM_WRITE", pa, chunks, status, expected_status);
                error(message);
            end

            // settle each registered chunk against the DRAM monitor
            if (expected_status != 4'd2)
                for (c = 0; c < chunks; c = c + 1) begin
                    line_pa    = pa + 64 * c;
                    chunk_mask = (op == OP_MASK_WRITE) ? {mask_buffer[2*c+1], mask_buffer[2*c]} : ~64'd0;
                    skip       = held[^line_pa[26:6]] && !either;
                    words = 0;
                    seen  = 0;
                    for (k = 0; k < 8; k = k + 1)
                        if (chunk_mask[8*k +: 8] != 8'd0) begin
                            words = words + 1;
                            if (shadow_written(line_pa + 8 * k, chunk_mask[8*k +: 8])) seen = seen + 1;
                        end
                    if (!skip) begin
                        if (seen != 0 && seen != words) begin
                            $sformat(message, "chunk at %h reached DRAM in %0d of its %0d words", line_pa, seen, words);
                            error(message);
                        end
                        if (seen != words && !held[^line_pa[26:6]] && !packet_lost) begin
                            $sformat(message, "chunk at %h on a channel that is up was answered but is not in DRAM",
                                     line_pa);
                            error(message);
                        end
                        for (k = 0; k < 8; k = k + 1)
                            if (chunk_mask[8*k +: 8] != 8'd0) begin
                                if (seen == words)
                                    shadow_commit(line_pa + 8 * k, {host_buffer[16*c+2*k+1], host_buffer[16*c+2*k]},
                                                  chunk_mask[8*k +: 8]);
                                else
                                    shadow_release(line_pa + 8 * k);
                            end
                    end
                end
        end
    endtask

    // Reads chunks into host_buffer. Header and closing word must carry the
    // expected status, and chunks on a channel that is up are compared with
    // the shadow.
    task serve_read_chunks(input [47:0] pa, input integer chunks, input [3:0] expected_status,
                           input [1:0] held);
        integer    i;
        reg [3:0]  status;
        reg [3:0]  close_status;
        reg [31:0] closing;
        reg [47:0] word_pa;
        reg [63:0] issued;
        reg [63:0] value;
        begin
            issued = $time;
            usb_acquire;
            packet_sent_time = $time;
            u_usb.send_word({OP_MEM_READ, 4'd0, chunks[7:0], usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            packet_header(OP_MEM_READ, chunks[7:0], status);
            close_status = status;
            if (status != 4'd2 && !packet_lost) begin
                for (i = 0; i < chunks * 16; i = i + 1) packet_receive(host_buffer[i]);
                packet_receive(closing);
                close_status = closing[27:24];
                if (!packet_lost && (closing[31:28] != OP_MEM_READ || closing[23:16] != chunks[7:0] ||
                                     closing[15:0] != usb_tag)) begin
                    $sformat(message, "MEM_READ at %h closing word %h does not answer count %0d tag %h",
                             pa, closing, chunks[7:0], usb_tag);
                    error(message);
                end
            end
            packet_answer_time = $time;
            usb_release;

            if (!packet_lost && (status != expected_status || close_status != expected_status)) begin
                $sformat(message, "MEM_READ at %h, %0d chunks, answered status %0d and closed with %0d, expected %0d",
                         pa, chunks, status, close_status, expected_status);
                error(message);
            end
            if (!packet_lost && status != 4'd2)
                for (i = 0; i < chunks * 8; i = i + 1) begin
                    word_pa = pa + 8 * i;
                    value   = {host_buffer[2*i+1], host_buffer[2*i]};
                    if (!held[^word_pa[26:6]] && !shadow_read_ok(word_pa, value, issued)) begin
                        $sformat(message, "MEM_READ at %h returned %h, shadow holds %h", word_pa, value,
                                 shadow_value[shadow_index(word_pa)]);
                        error(message);
                    end
                end
        end
    endtask

    // REG_WRITE, REG_READ or NOP with a time limit
    task serve_timed_register(input [3:0] op, input [19:0] address, input [31:0] data,
                              output [31:0] result);
        reg [3:0] status;
        begin
            result = 32'd0;
            usb_acquire;
            if (op == OP_REG_WRITE) smr_begin(address, data);
            packet_sent_time = $time;
            u_usb.send_word({op, 4'd0, 8'd0, usb_tag});
            if (op != OP_NOP) u_usb.send_word({12'd0, address});
            if (op == OP_REG_WRITE) u_usb.send_word(data);
            packet_header(op, 8'd0, status);
            if (op == OP_REG_READ) packet_receive(result);
            packet_answer_time = $time;
            usb_release;
            if (!packet_lost && status != 4'd0) begin
                $sformat(message, "register packet op %0d at %h answered status %0d", op, address, status);
                error(message);
            end
            if (op == OP_REG_WRITE && !packet_lost) mirror_write(address, data);
            smr_pending = 1'b0;
        end
    endtask

    // ========================================================================
    // Packet server
    // ========================================================================

    // One process runs these packets, as the host operation server does, so
    // their bodies are inlined once.
    reg         packet_request;
    reg         packet_done;
    integer     packet_op;
    reg  [47:0] packet_pa;
    integer     packet_chunks;
    reg  [3:0]  packet_status;
    reg  [1:0]  packet_held;
    reg         packet_either;
    reg  [19:0] packet_address;
    reg  [31:0] packet_data;
    reg  [31:0] packet_result;

    initial begin
        packet_request = 1'b0;
        packet_done    = 1'b0;
    end

    task packet_go(input integer op);
        begin
            packet_op      = op;
            packet_request = ~packet_request;
            wait (packet_done == packet_request);
        end
    endtask

    always @(packet_request) begin
        case (packet_op)
            0: serve_write_chunks(OP_MEM_WRITE, packet_pa, packet_chunks, packet_status, packet_held,
                                  packet_either);
            1: serve_write_chunks(OP_MASK_WRITE, packet_pa, packet_chunks, packet_status, packet_held,
                                  packet_either);
            2: serve_read_chunks(packet_pa, packet_chunks, packet_status, packet_held);
            3: serve_timed_register(OP_REG_WRITE, packet_address, packet_data, packet_result);
            4: serve_timed_register(OP_REG_READ, packet_address, packet_data, packet_result);
            5: serve_timed_register(OP_NOP, 20'd0, 32'd0, packet_result);
            default: ;
        endcase
        packet_done = packet_request;
    end

    task held_mem_write(input [47:0] pa, input integer chunks, input [3:0] status, input [1:0] held,
                        input either);
        begin
            packet_pa     = pa;
            packet_chunks = chunks;
            packet_status = status;
            packet_held   = held;
            packet_either = either;
            packet_go(0);
        end
    endtask

    task mask_write(input [47:0] pa, input integer chunks, input [3:0] status, input [1:0] held);
        begin
            packet_pa     = pa;
            packet_chunks = chunks;
            packet_status = status;
            packet_held   = held;
            packet_either = 1'b0;
            packet_go(1);
        end
    endtask

    task held_mem_read(input [47:0] pa, input integer chunks, input [3:0] status, input [1:0] held);
        begin
            packet_pa     = pa;
            packet_chunks = chunks;
            packet_status = status;
            packet_held   = held;
            packet_go(2);
        end
    endtask

    task timed_reg_write(input [19:0] address, input [31:0] data);
        begin
            packet_address = address;
            packet_data    = data;
            packet_go(3);
        end
    endtask

    task timed_reg_read(input [19:0] address, output [31:0] data);
        begin
            packet_address = address;
            packet_go(4);
            data = packet_result;
        end
    endtask

    task timed_nop;
        packet_go(5);
    endtask

    // The bridge is stuck once a response is lost. A board reset frees it,
    // so that the test can end and the next one start.
    task packet_recover;
        begin
            note("response lost, the board is reset to free the host bridge");
            board_reset;
            packet_lost = 1'b0;
        end
    endtask

    // ========================================================================
    // host_held_channel (R21-1)
    // ========================================================================

    // two lines, the first on channel, the next one on the other channel
    task held_pair(input [47:0] base, input channel, output [47:0] first);
        begin
            first = base;
            while (^first[26:6] != channel || ^(first[26:6] + 21'd1) == channel) first = first + 48'h80;
        end
    endtask

    task held_fill(input [31:0] tag, input integer chunks);
        integer i;
        for (i = 0; i < chunks * 16; i = i + 1) host_buffer[i] = tag + i;
    endtask

    // For each channel, CHAN_CTRL holds it, and a MEM_READ and a MEM_WRITE
    // of one line on it and of that line with the next one (on the other
    // channel), and a MASK_WRITE of the line, answer status 1 in full
    // length. Chunks on the channel that is up are carried out. The REG_WRITE
    // that releases the channel must be answered, nothing of the held chunks
    // may be in DRAM, and host and engine traffic then pass their checks.
    task test_host_held_channel;
        integer    channel;
        integer    e;
        integer    k;
        integer    wrong;
        reg [47:0] line_pa;
        reg [47:0] frame;
        reg [31:0] status;
        reg [63:0] start;
        reg [63:0] expected;
        reg [31:0] word_low;
        reg [31:0] word_high;
        reg [3:0]  held_status;
        begin : body
            packet_lost = 1'b0;
            held_status = planted("held_expect_ok") ? 4'd0 : 4'd1;
            for (e = 0; e < 2; e = e + 1) begin
                engine_context(e);
                engine_pages(e, engine_va(e), 8, 16'h8000 + e, frame);
            end
            tables_flush;
            ref_sync;

            for (channel = 0; channel < 2; channel = channel + 1) begin
                held_pair(HOST_AREA + 48'h6_0000 + 48'h1000 * channel, channel, line_pa);
                held_fill(32'h4E00_0000 + 32'h0010_0000 * channel, 2);
                held_mem_write(line_pa, 2, 4'd0, 2'b00, 1'b0);
                held_mem_read(line_pa, 2, 4'd0, 2'b00);
                if (packet_lost) disable body;

                channels_hold(2'b01 << channel);

                // reads and writes of the held line, alone and with the next line
                held_mem_read(line_pa, 1, held_status, 2'b01 << channel);
                held_mem_read(line_pa, 2, held_status, 2'b01 << channel);
                held_fill(32'h7700_0000 + 32'h0010_0000 * channel, 2);
                held_mem_write(line_pa, 1, held_status, 2'b01 << channel, 1'b0);
                held_fill(32'h7800_0000 + 32'h0010_0000 * channel, 2);
                held_mem_write(line_pa, 2, held_status, 2'b01 << channel, 1'b0);
                mask_buffer[0] = 32'hF0F0_F0F0;
                mask_buffer[1] = 32'h0000_FFFF;
                held_fill(32'h7900_0000 + 32'h0010_0000 * channel, 1);
                mask_write(line_pa, 1, held_status, 2'b01 << channel);
                if (packet_lost) begin
                    packet_recover;
                    disable body;
                end

                // the release is answered and the channel comes back
                timed_reg_read(R_CHAN_STATUS, status);
                if (status[channel]) error("CHAN_STATUS shows the held channel up");
                timed_reg_write(R_CHAN_CTRL, 32'd0);
                if (packet_lost) begin
                    packet_recover;
                    disable body;
                end
                $sformat(message, "channel %0d held: release write answered %0d ns after it was sent",
                         channel, packet_answer_time - packet_sent_time);
                note(message);
                start  = $time;
                status = 32'd0;
                while (status[1:0] != 2'b11 && $time - start < 300000) host_reg_read(R_CHAN_STATUS, status);
                if (status[1:0] != 2'b11) error("a channel did not come back after its release");

                // the held line kept the data of the first write
                wrong = 0;
                for (k = 0; k < 8; k = k + 1) begin
                    word_low  = (planted("held_expect_written") ? 32'h7800_0000 : 32'h4E00_0000) +
                                32'h0010_0000 * channel + 2 * k;
                    word_high = word_low + 32'd1;
                    expected  = {word_high, word_low};
                    if (dram_read64(line_pa + 8 * k) != expected) begin
                        wrong = wrong + 1;
                        $sformat(message, "held line word at %h holds %h in DRAM, expected %h",
                                 line_pa + 8 * k, dram_read64(line_pa + 8 * k), expected);
                        if (wrong <= 4) error(message);
                    end
                end
                held_mem_read(line_pa, 2, 4'd0, 2'b00);

                // host and engine traffic on both channels
                held_fill(32'h5A00_0000 + 32'h0010_0000 * channel, 4);
                held_mem_write(line_pa, 4, 4'd0, 2'b00, 1'b0);
                held_mem_read(line_pa, 4, 4'd0, 2'b00);
                for (e = 0; e < 2; e = e + 1) begin
                    engine_program(e, engine_va(e), 32'h8000, 32'h240, 8'd7, 8'h5A, engine_user(e),
                                   4'd0, 4'd4, 5'd4, 32'd96, 16'h8000 + e);
                    engine_start(e);
                end
                for (e = 0; e < 2; e = e + 1) engine_wait_done(e, 200000);
                for (e = 0; e < 2; e = e + 1) engine_expect_clean(e);
                if (packet_lost) begin
                    packet_recover;
                    disable body;
                end
            end
            load_verify(0, 1);
        end
    endtask

    // ========================================================================
    // host_held_waiting
    // ========================================================================

    // The host bridge sends a register write only after its chunks, so the
    // host cannot set a hold while one of its own chunks waits. The bench
    // therefore sets CHAN_CTRL's bit directly in the register, as another
    // register bus master would, while the engines keep the host's chunks
    // waiting at the arbiters. The host memory port is watched per tag:
    // a chunk that had not reached the DRAM port when the hold was set, and
    // never reaches it, must end with hm_rerror or hm_derror.
    reg         wait_watch;
    reg         wait_issued   [0:15];
    reg  [20:0] wait_line     [0:15];
    reg         wait_write    [0:15];
    reg         wait_at_dram  [0:15];
    reg         wait_marked   [0:15];
    reg         wait_error    [0:15];
    reg  [63:0] wait_time     [0:15];
    integer     wait_marked_count;
    integer     wait_admitted_later;
    integer     wait_ended;
    integer     wait_carried;
    integer     wait_index;
    integer     wait_channel;

    initial wait_watch = 1'b0;

    task wait_finish(input [3:0] tag, input ended_error);
        begin
            if (wait_issued[tag] && wait_marked[tag]) begin
                if (ended_error) wait_ended = wait_ended + 1;
                else wait_carried = wait_carried + 1;
                if (ended_error == planted("held_wait_carried")) begin
                    $sformat(message, "host %0s chunk at PA %h, waiting for its channel when the hold was set, %0s",
                             wait_write[tag] ? "write" : "read", {wait_line[tag], 6'd0},
                             ended_error ? "ended with an error" : "was carried out without an error");
                    error(message);
                end
            end
            wait_issued[tag] = 1'b0;
        end
    endtask

    always @(posedge core_clk)
        if (wait_watch) begin
            // completions first, so that a tag issued again in this cycle is new
            if (probe_hm_rvalid) begin
                if (probe_hm_rerror) wait_error[probe_hm_rtag] = 1'b1;
                if (probe_hm_rlast) wait_finish(probe_hm_rtag, wait_error[probe_hm_rtag]);
            end
            if (probe_hm_dvalid) wait_finish(probe_hm_dtag, probe_hm_derror);
            for (wait_channel = 0; wait_channel < 2; wait_channel = wait_channel + 1)
                if (probe_dm_valid[wait_channel] && probe_dm_ready[wait_channel])
                    for (wait_index = 0; wait_index < 16; wait_index = wait_index + 1)
                        if (wait_issued[wait_index] && !wait_at_dram[wait_index] &&
                            ^wait_line[wait_index] == wait_channel &&
                            wait_line[wait_index][20:1] == probe_dm_line[wait_channel*20 +: 20] &&
                            wait_write[wait_index] == probe_dm_write[wait_channel]) begin
                            wait_at_dram[wait_index] = 1'b1;
                            if (wait_marked[wait_index]) begin
                                wait_marked[wait_index] = 1'b0;
                                wait_marked_count   = wait_marked_count - 1;
                                wait_admitted_later = wait_admitted_later + 1;
                            end
                        end
            if (probe_hm_valid && probe_hm_ready) begin
                wait_issued[probe_hm_tag]  = 1'b1;
                wait_line[probe_hm_tag]    = probe_hm_line;
                wait_write[probe_hm_tag]   = probe_hm_write;
                wait_at_dram[probe_hm_tag] = 1'b0;
                wait_marked[probe_hm_tag]  = 1'b0;
                wait_error[probe_hm_tag]   = 1'b0;
                wait_time[probe_hm_tag]    = $time;
            end
        end

    task wait_arm;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                wait_issued[k] = 1'b0;
                wait_marked[k] = 1'b0;
            end
            wait_marked_count   = 0;
            wait_admitted_later = 0;
            wait_ended          = 0;
            wait_carried        = 0;
            wait_watch          = 1'b1;
        end
    endtask

    // sets the hold between edges and marks the chunks that wait for it
    task wait_hold(input integer channel);
        integer k;
        begin
            @(negedge core_clk);
            `TB_SUBSYSTEM.u_config.chan_ctrl = `TB_SUBSYSTEM.u_config.chan_ctrl | (2'b01 << channel);
            for (k = 0; k < 16; k = k + 1)
                if (wait_issued[k] && !wait_at_dram[k] && ^wait_line[k] == channel) begin
                    wait_marked[k]    = 1'b1;
                    wait_marked_count = wait_marked_count + 1;
                end
        end
    endtask

    // true when a host chunk of the channel has waited at least 1 us since
    // the host memory port took it, without reaching the DRAM port
    function wait_found(input integer channel);
        integer k;
        begin
            wait_found = 1'b0;
            for (k = 0; k < 16; k = k + 1)
                if (wait_issued[k] && !wait_at_dram[k] && ^wait_line[k] == channel &&
                    $time - wait_time[k] >= 1000)
                    wait_found = 1'b1;
        end
    endfunction

    // One MEM_READ or MEM_WRITE of 16 lines across both channels under full
    // engine load. The hold is set once delay_ns have passed and a chunk of
    // the channel waits.
    task held_waiting_round(input integer channel, input write, input integer delay_ns);
        reg [47:0] pa;
        reg [31:0] status;
        reg [63:0] start;
        reg [63:0] sent_time;
        reg [63:0] held_time;
        begin
            pa = HOST_AREA + 48'h8_0000 + 48'h4000 * channel + 48'h2000 * write;
            wait_arm;
            allow_channel_error = 1'b1;
            held_fill(32'h6600_0000 + 32'h0100_0000 * channel + 32'h0080_0000 * write, 16);
            fork
                if (write) held_mem_write(pa, 16, 4'd1, 2'b01 << channel, 1'b1);
                else held_mem_read(pa, 16, 4'd1, 2'b01 << channel);
                begin
                    start = $time;
                    wait_ns(delay_ns);
                    while (!wait_found(channel) && $time - start < 200000) @(negedge core_clk);
                    held_time = $time;
                    wait_hold(channel);
                end
            join
            sent_time = packet_sent_time;
            if (!packet_lost) begin
                timed_reg_write(R_CHAN_CTRL, 32'd0);
                start  = $time;
                status = 32'd0;
                while (status[1:0] != 2'b11 && $time - start < 300000 && !packet_lost)
                    timed_reg_read(R_CHAN_STATUS, status);
                if (status[1:0] != 2'b11) error("a channel did not come back after its release");
            end
            wait_watch = 1'b0;
            $sformat(message, "channel %0d %0s: hold set %0d ns after the packet, %0d host chunks waited for it, %0d ended with an error, %0d carried out, %0d reached the DRAM port later",
                     channel, write ? "MEM_WRITE" : "MEM_READ", held_time - sent_time,
                     wait_marked_count, wait_ended, wait_carried, wait_admitted_later);
            note(message);
            if (wait_marked_count == 0 && !packet_lost) begin
                $sformat(message, "channel %0d %0s: no host chunk waited for the channel when the hold was set",
                         channel, write ? "MEM_WRITE" : "MEM_READ");
                error(message);
            end
            if (wait_ended + wait_carried != wait_marked_count && !packet_lost) begin
                $sformat(message, "channel %0d: %0d of %0d waiting host chunks never completed", channel,
                         wait_marked_count - wait_ended - wait_carried, wait_marked_count);
                error(message);
            end
        end
    endtask

    task test_host_held_waiting;
        integer round;
        integer rounds;
        integer count;
        begin : body
            packet_lost = 1'b0;
            packet_timeout_ns = 2000000;
            rounds = long_run ? 8 : 2;
            load_start(0, 5, 8'h5A, 5'd16);
            wait_ns(5000);
            for (round = 0; round < rounds; round = round + 1) begin
                held_waiting_round(round % 2, (round / 2) % 2 == (round % 2), 6000 + 4000 * (round / 2));
                if (packet_lost) begin
                    packet_timeout_ns = 400000;
                    packet_recover;
                    disable body;
                end

                // the tenant records of the hold leave the queue before the next
                faults_check(1'b0);
                wait_ns(4000);
            end
            packet_timeout_ns = 400000;
            load_stop(0, 5);
            allow_channel_error = 1'b0;
            faults_check(1'b0);
            faults_count_type(F_CHANNEL, count);
            $sformat(message, "%0d CHANNEL records from tenant chunks admitted at the holds", count);
            note(message);
            load_verify(0, 1);
            host_mem_read(HOST_AREA + 48'h8_0000, 16, 4'd0);
        end
    endtask

    // ========================================================================
    // host_mask_write (R21-5)
    // ========================================================================

    // Engine 0 writes words 0 to 3 of the even lines 0 to 30 of one frame,
    // engine 1 words 5 to 7 of the odd lines 1 to 31, through two contexts
    // that map their own pages onto that frame. The host writes byte ranges
    // of 1, 8 and 63 bytes in the other words of those lines, and in lines
    // 40 and above, which no engine writes. The bytes that neither touches
    // keep their first value.
    reg  [7:0]  masked_expect [0:4095];
    reg  [47:0] masked_frame;
    reg         masked_watch;
    reg  [5:0]  masked_first_line;
    reg  [5:0]  masked_last_line;
    integer     masked_meetings;
    integer     masked_port;

    initial masked_watch = 1'b0;

    // engine writes accepted while a MASK_WRITE of the same lines is in flight
    always @(posedge core_clk)
        if (masked_watch)
            for (masked_port = 2; masked_port < 4; masked_port = masked_port + 1)
                if (probe_awvalid[masked_port] && probe_awready[masked_port] &&
                    probe_awaddr[masked_port*48 + 6 +: 6] >= masked_first_line &&
                    probe_awaddr[masked_port*48 + 6 +: 6] <= masked_last_line &&
                    probe_awaddr[masked_port*48 + 12 +: 36] == engine_va(masked_port - 2) >> 12)
                    masked_meetings = masked_meetings + 1;

    function [7:0] masked_value(input integer round, input integer offset);
        masked_value = 8'h11 + 8'h35 * round[7:0] + offset[7:0] ^ {offset[11:8], 4'h0};
    endfunction

    // a byte range of the frame as one MASK_WRITE, the other data bytes 0xEE
    task masked_range(input integer round, input integer offset, input integer length);
        integer first_line;
        integer last_line;
        integer b;
        integer chunk;
        integer byte_offset;
        reg     on;
        begin
            first_line = offset / 64;
            last_line  = (offset + length - 1) / 64;
            for (chunk = 0; chunk <= last_line - first_line; chunk = chunk + 1) begin
                mask_buffer[2*chunk]   = 32'd0;
                mask_buffer[2*chunk+1] = 32'd0;
                for (b = 0; b < 64; b = b + 1) begin
                    byte_offset = 64 * (first_line + chunk) + b;
                    on = byte_offset >= offset && byte_offset < offset + length;
                    mask_buffer[2*chunk + b/32][b%32] = on;
                    host_buffer[16*chunk + b/4][8*(b%4) +: 8] = on ? masked_value(round, byte_offset) : 8'hEE;
                    if (on) masked_expect[byte_offset] = masked_value(round, byte_offset);
                end
            end
            masked_first_line = first_line;
            masked_last_line  = last_line;
            masked_watch      = 1'b1;
            mask_write(masked_frame + 64 * first_line, last_line - first_line + 1, 4'd0, 2'b00);
            masked_watch      = 1'b0;
        end
    endtask

    // engine e's words of this round in the expected image
    task masked_engine_expect(input integer engine, input [15:0] seed);
        integer line;
        integer word;
        integer b;
        reg [47:0] va;
        reg [63:0] value;
        begin
            for (line = engine; line < 32; line = line + 2)
                for (word = (engine == 0 ? 0 : 5); word < (engine == 0 ? 4 : 8); word = word + 1) begin
                    va    = engine_va(engine) + 64 * line + 8 * word;
                    value = {seed, va};
                    for (b = 0; b < 8; b = b + 1)
                        masked_expect[64 * line + 8 * word + b] = value[8*b +: 8];
                end
        end
    endtask

    // compares the frame's first 48 lines in DRAM and in the shadow with the
    // expected image
    task masked_check(input integer lines);
        integer    b;
        integer    wrong;
        reg [63:0] dram;
        reg [63:0] shadow;
        begin
            wrong = 0;
            for (b = 0; b < 64 * lines; b = b + 1) begin
                dram   = dram_read64(masked_frame + (b & ~7));
                shadow = shadow_value[shadow_index(masked_frame + (b & ~7))];
                if (dram[8*(b%8) +: 8] != masked_expect[b] || shadow[8*(b%8) +: 8] != masked_expect[b]) begin
                    wrong = wrong + 1;
                    if (wrong <= 6) begin
                        $sformat(message, "line %0d byte %0d holds %h in DRAM and %h in the shadow, expected %h",
                                 b / 64, b % 64, dram[8*(b%8) +: 8], shadow[8*(b%8) +: 8], masked_expect[b]);
                        error(message);
                    end
                end
            end
            if (wrong > 6) begin
                $sformat(message, "%0d bytes of the frame differ from the expected image", wrong);
                error(message);
            end
        end
    endtask

    task test_host_mask_write;
        integer    round;
        integer    rounds;
        integer    e;
        integer    b;
        integer    line;
        integer    word;
        reg [31:0] value;
        reg [63:0] dram;
        begin : body
            packet_lost = 1'b0;
            rounds = long_run ? 8 : 2;
            masked_meetings = 0;
            engine_context(0);
            engine_context(1);
            frame_alloc(1, masked_frame);
            map_page(2, engine_va(0), masked_frame, 1'b1, 1'b1);
            map_page(3, engine_va(1), masked_frame, 1'b1, 1'b1);
            tables_flush;
            ref_sync;
            for (b = 0; b < 4096; b = b + 8) begin
                dram = dram_read64(masked_frame + b);
                for (e = 0; e < 8; e = e + 1) masked_expect[b + e] = dram[8*e +: 8];
            end

            for (round = 0; round < rounds; round = round + 1) begin
                engine_program(0, engine_va(0), 32'h800, 32'h80, 8'd3, 8'hFF, engine_user(0),
                               4'd0, 4'd4, 5'd16, 32'd0, 16'h5100 + round);
                engine_program(1, engine_va(1) + 48'h68, 32'h800, 32'h80, 8'd2, 8'hFF, engine_user(1),
                               4'd0, 4'd4, 5'd16, 32'd0, 16'h5200 + round);
                engine_start(0);
                engine_start(1);
                wait_ns(2000);

                masked_range(round, 2*64 + 45, 1);
                masked_range(round, 3*64 + 7, 1);
                masked_range(round, 4*64 + 32, 8);
                masked_range(round, 5*64 + 0, 8);
                masked_range(round, 6*64 + 36, 8);
                masked_range(round, 7*64 + 20, 8);
                masked_range(round, 8*64 + 32, 63);
                masked_range(round, 10*64 + 33, 1);
                masked_range(round, 10*64 + 62, 1);
                masked_range(round, 11*64 + 0, 31);
                masked_range(round, 40*64 + 0, 63);
                masked_range(round, 41*64 + 1, 63);
                if (packet_lost) begin
                    packet_recover;
                    disable body;
                end

                // every line of both windows written at least once this round
                engine_stop(0);
                engine_stop(1);
                engine_wait_idle(0, 100000);
                engine_wait_idle(1, 100000);
                for (e = 0; e < 2; e = e + 1) begin
                    engine_read(e, E_WR_BURSTS, value);
                    if (value < 16) begin
                        $sformat(message, "engine %0d wrote %0d bursts in round %0d, fewer than its 16 lines",
                                 e, value, round);
                        error(message);
                    end
                    engine_expect_clean(e);
                end
                masked_engine_expect(0, 16'h5100 + round);
                masked_engine_expect(1, 16'h5200 + round);
                if (planted("mask_engine_lost"))
                    for (line = 2; line < 12; line = line + 1)
                        for (word = (line % 2 == 0 ? 0 : 5); word < (line % 2 == 0 ? 4 : 8); word = word + 1)
                            for (b = 0; b < 8; b = b + 1) masked_expect[64 * line + 8 * word + b] = 8'hEE;
                masked_check(48);
            end
            held_mem_read(masked_frame, 16, 4'd0, 2'b00);
            held_mem_read(masked_frame + 48'h800, 16, 4'd0, 2'b00);
            $sformat(message, "%0d engine writes of the same lines were accepted while a MASK_WRITE was in flight",
                     masked_meetings);
            note(message);
            if (masked_meetings == 0) error("no engine write met a MASK_WRITE of its lines");
        end
    endtask

    // ========================================================================
    // host_mask_errors
    // ========================================================================

    // A MASK_WRITE with a bad address, whose mask and data words are NOP
    // headers, so that a word the bridge did not consume would be answered.
    task masked_bad(input [47:0] pa, input integer chunks);
        integer    i;
        reg [3:0]  status;
        reg [3:0]  expected;
        reg [31:0] word;
        begin
            expected = planted("mask_bad_accepted") ? 4'd0 : 4'd2;
            usb_acquire;
            u_usb.send_word({OP_MASK_WRITE, 4'd0, chunks[7:0], usb_tag});
            u_usb.send_word(pa[31:0]);
            u_usb.send_word({16'd0, pa[47:32]});
            for (i = 0; i < chunks * 18; i = i + 1) u_usb.send_word({OP_NOP, 4'd0, 8'd0, 16'hBAD0 + i[15:0]});
            packet_header(OP_MASK_WRITE, chunks[7:0], status);
            usb_release;
            if (!packet_lost && status != expected) begin
                $sformat(message, "MASK_WRITE at %h, %0d chunks, answered status %0d, expected %0d", pa, chunks,
                         status, expected);
                error(message);
            end

            // the next packet runs, and nothing else is answered
            timed_nop;
            wait_ns(3000);
            if (u_usb.up_count(0) != 0) begin
                $sformat(message, "MASK_WRITE at %h left %0d extra response words", pa, u_usb.up_count(0));
                error(message);
                while (u_usb.up_count(0) != 0) u_usb.receive_word(word);
            end
        end
    endtask

    // Masks of zero alone and between others, a line with two single bytes,
    // a mask of 63 bytes in one line, random masks over four lines, and bad
    // addresses. Every write is checked against the shadow and, for the
    // fixed masks, against an expected image of the host area.
    task test_host_mask_errors;
        integer    i;
        integer    b;
        integer    k;
        reg [31:0] random_state;
        reg [63:0] dram;
        begin : body
            packet_lost = 1'b0;
            random_state = test_seed(current_test, 32'h3A5C_0001);
            masked_frame = HOST_AREA + 48'h3_0000;
            for (b = 0; b < 4096; b = b + 8) begin
                dram = dram_read64(masked_frame + b);
                for (k = 0; k < 8; k = k + 1) masked_expect[b + k] = dram[8*k +: 8];
            end

            // a zero mask, alone and between two others
            for (i = 0; i < 16; i = i + 1) host_buffer[i] = 32'h5A5A_0000 + i;
            mask_buffer[0] = 32'd0;
            mask_buffer[1] = 32'd0;
            mask_write(masked_frame, 1, 4'd0, 2'b00);
            for (i = 0; i < 48; i = i + 1) host_buffer[i] = 32'h5B5B_0000 + i;
            mask_buffer[0] = 32'h0000_0001;
            mask_buffer[1] = 32'h8000_0000;
            mask_buffer[2] = 32'd0;
            mask_buffer[3] = 32'd0;
            mask_buffer[4] = 32'hFFFF_0000;
            mask_buffer[5] = 32'h0000_00FF;
            mask_write(masked_frame + 48'h40, 3, 4'd0, 2'b00);
            for (i = 0; i < 3; i = i + 1)
                for (b = 0; b < 64; b = b + 1)
                    if (mask_buffer[2*i + b/32][b%32] ||
                        (planted("mask_zero_writes") && (i == 1 || i == 3)))
                        masked_expect[64 * (i + 1) + b] = host_buffer[16*i + b/4][8*(b%4) +: 8];
            if (planted("mask_zero_writes"))
                for (b = 0; b < 64; b = b + 1) masked_expect[b] = 8'h5A;

            // 63 bytes of one line, and two single bytes of one line
            masked_range(0, 5*64 + 0, 63);
            masked_range(0, 6*64 + 1, 63);
            for (i = 0; i < 16; i = i + 1) host_buffer[i] = 32'h7C7C_0000 + i;
            mask_buffer[0] = 32'h0000_0008;
            mask_buffer[1] = 32'h0400_0000;
            mask_write(masked_frame + 7*64, 1, 4'd0, 2'b00);
            masked_expect[7*64 + 3]  = host_buffer[0][31:24];
            masked_expect[7*64 + 58] = host_buffer[14][23:16];
            masked_check(8);

            // random masks, checked through the shadow by a read
            for (i = 0; i < 8; i = i + 1) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                mask_buffer[i] = random_state & (i == 2 ? 32'h0 : 32'hFFFF_FFFF);
            end
            for (i = 0; i < 64; i = i + 1) host_buffer[i] = 32'hC3C3_0000 ^ (i * 32'h0101_1F1F) ^ random_state;
            mask_write(masked_frame + 48'h400, 4, 4'd0, 2'b00);
            held_mem_read(masked_frame + 48'h400, 4, 4'd0, 2'b00);
            if (packet_lost) begin
                packet_recover;
                disable body;
            end

            // bad addresses: low bits set, PA[47:32] not 0, past 128 MB
            masked_bad(masked_frame + 48'h804, 2);
            masked_bad(masked_frame + 48'h1_0000_0000, 1);
            masked_bad(DRAM_BYTES - 48'h40, 2);
            masked_bad(DRAM_BYTES, 1);
            if (packet_lost) begin
                packet_recover;
                disable body;
            end
            for (i = 0; i < 16; i = i + 1) host_buffer[i] = 32'h3D3D_0000 + i;
            mask_buffer[0] = 32'hFFFF_FFFF;
            mask_buffer[1] = 32'hFFFF_FFFF;
            mask_write(masked_frame + 48'h800, 1, 4'd0, 2'b00);
            held_mem_read(masked_frame + 48'h800, 2, 4'd0, 2'b00);
            held_mem_read(masked_frame, 8, 4'd0, 2'b00);
            if (packet_lost) packet_recover;
        end
    endtask

    // ========================================================================
    // descriptor_rewrite_mask and descriptor_rewrite_chunk
    // ========================================================================

    // Engines 0 to 3 read eight pages of one context, whose level 3
    // descriptors share one line. Each page has two frames that hold the
    // same engine pattern, A at 0x50_1000 + 0x1_0000 k and B at
    // 0x60_2000 + 0x1_0000 k, so the two descriptors differ in bytes 1 and
    // 2. A descriptor made of bytes of both points at a frame that holds no
    // pattern. The host moves pages between their frames, by a MASK_WRITE of
    // one descriptor or a MEM_WRITE of the whole line, and invalidates after
    // each move, so that the engines miss and walk again.
    reg         rewrite_watch;
    reg  [47:0] rewrite_line;
    reg  [63:0] rewrite_old      [0:7];
    reg  [63:0] rewrite_new      [0:7];
    reg         rewrite_busy;
    reg  [63:0] rewrite_done_time;
    reg         rewrite_tag_busy [0:15];
    reg  [2:0]  rewrite_tag_slot [0:15];
    reg  [63:0] rewrite_tag_time [0:15];
    integer     rewrite_reads;
    integer     rewrite_racing;
    integer     rewrite_racing_new;
    integer     rewrite_wrong;
    integer     rewrite_frame_reads [0:1];
    integer     rewrite_stray;
    integer     rewrite_channel;
    reg  [63:0] rewrite_host_time;
    reg  [63:0] rewrite_read_time;
    integer     rewrite_near_before;
    integer     rewrite_near_after;
    reg  [47:0] rewrite_pa;
    reg  [63:0] rewrite_data;

    initial rewrite_watch = 1'b0;

    function [47:0] rewrite_frame(input integer page, input integer which);
        rewrite_frame = (which == 0 ? 48'h50_1000 : 48'h60_2000) + 48'h1_0000 * page;
    endfunction

    function [63:0] rewrite_descriptor(input integer page, input integer which);
        rewrite_descriptor = leaf_descriptor(rewrite_frame(page, which), 1'b1, 1'b1, 1'b0);
    endfunction

    // walker reads of the watched line, and engine reads of the frame area
    always @(posedge core_clk)
        if (rewrite_watch) begin
            if (probe_wk_rvalid && rewrite_tag_busy[probe_wk_rtag] && !probe_wk_rerror) begin
                rewrite_tag_busy[probe_wk_rtag] = 1'b0;
                rewrite_data  = probe_wk_rdata;
                rewrite_reads = rewrite_reads + 1;
                if (rewrite_busy) begin
                    rewrite_racing = rewrite_racing + 1;
                    if (rewrite_data == rewrite_new[rewrite_tag_slot[probe_wk_rtag]] &&
                        rewrite_data != rewrite_old[rewrite_tag_slot[probe_wk_rtag]])
                        rewrite_racing_new = rewrite_racing_new + 1;
                end
                if (rewrite_data != rewrite_new[rewrite_tag_slot[probe_wk_rtag]] &&
                    rewrite_data != rewrite_old[rewrite_tag_slot[probe_wk_rtag]]) begin
                    rewrite_wrong = rewrite_wrong + 1;
                    $sformat(message, "walker read descriptor %0d as %h, neither the old %h nor the new %h",
                             rewrite_tag_slot[probe_wk_rtag], rewrite_data,
                             rewrite_old[rewrite_tag_slot[probe_wk_rtag]],
                             rewrite_new[rewrite_tag_slot[probe_wk_rtag]]);
                    error(message);
                end else if (!rewrite_busy && rewrite_tag_time[probe_wk_rtag] > rewrite_done_time &&
                             rewrite_data != rewrite_new[rewrite_tag_slot[probe_wk_rtag]]) begin
                    rewrite_wrong = rewrite_wrong + 1;
                    $sformat(message, "walker read of descriptor %0d issued after its rewrite was answered returned the old %h",
                             rewrite_tag_slot[probe_wk_rtag], rewrite_data);
                    error(message);
                end
            end else if (probe_wk_rvalid && rewrite_tag_busy[probe_wk_rtag])
                rewrite_tag_busy[probe_wk_rtag] = 1'b0;
            if (probe_wk_valid && probe_wk_ready && {probe_wk_addr[26:6], 6'd0} == rewrite_line[26:0]) begin
                rewrite_tag_busy[probe_wk_tag] = 1'b1;
                rewrite_tag_slot[probe_wk_tag] = probe_wk_addr[5:3];
                rewrite_tag_time[probe_wk_tag] = $time;
            end

            for (rewrite_channel = 0; rewrite_channel < 2; rewrite_channel = rewrite_channel + 1)
                if (probe_dm_valid[rewrite_channel] && probe_dm_ready[rewrite_channel]) begin
                    rewrite_pa = {21'd0, probe_dm_line[rewrite_channel*20 +: 20],
                                  rewrite_channel[0] ^ (^probe_dm_line[rewrite_channel*20 +: 20]), 6'd0};
                    // walker reads of the line taken within 1 us of the host chunk
                    if (rewrite_pa[26:6] == rewrite_line[26:6]) begin
                        if (probe_dm_write[rewrite_channel]) begin
                            rewrite_host_time = $time;
                            if ($time - rewrite_read_time <= 1000) rewrite_near_before = rewrite_near_before + 1;
                        end else begin
                            rewrite_read_time = $time;
                            if ($time - rewrite_host_time <= 1000) rewrite_near_after = rewrite_near_after + 1;
                        end
                    end
                    if (rewrite_pa >= 48'h50_0000 && rewrite_pa < 48'h78_0000) begin
                        if (rewrite_pa[23:20] == 4'h5 && rewrite_pa[15:12] == 4'h1 && rewrite_pa[19:16] < 8)
                            rewrite_frame_reads[0] = rewrite_frame_reads[0] + 1;
                        else if (rewrite_pa[23:20] == 4'h6 && rewrite_pa[15:12] == 4'h2 && rewrite_pa[19:16] < 8)
                            rewrite_frame_reads[1] = rewrite_frame_reads[1] + 1;
                        else begin
                            rewrite_stray = rewrite_stray + 1;
                            $sformat(message, "DRAM %0s of line %h, in neither frame of any page",
                                     probe_dm_write[rewrite_channel] ? "write" : "read", rewrite_pa);
                            error(message);
                        end
                    end
                end
        end

    task descriptor_rewrite(input whole_line);
        integer    round;
        integer    rounds;
        integer    page;
        integer    e;
        integer    k;
        integer    delay;
        integer    moved;
        integer    which [0:7];
        reg [47:0] va;
        reg [63:0] value;
        reg [31:0] random_state;
        begin : body
            packet_lost = 1'b0;
            rounds = long_run ? 160 : 24;
            random_state = test_seed(current_test, 32'h0DE5_C001);
            va = engine_va(0);
            for (e = 0; e < 4; e = e + 1) stream_map(e, e + 2, engine_user(e), 11'h7FF, 4'd2);
            context_setup(2);
            for (page = 0; page < 8; page = page + 1) begin
                map_page(2, va + 48'h1000 * page, rewrite_frame(page, 0), 1'b1, 1'b0);
                memory_pattern(rewrite_frame(page, 0), va + 48'h1000 * page, 48'h1000, 16'h0DE5);
                memory_pattern(rewrite_frame(page, 1), va + 48'h1000 * page, 48'h1000, 16'h0DE5);
                which[page] = 0;
            end
            descriptor_address(2, va, 3, rewrite_line);
            tables_flush;
            ref_sync;
            if (frame_next > 48'h50_0000) error("the bench's frames reach the rewrite frames");

            for (k = 0; k < 16; k = k + 1) rewrite_tag_busy[k] = 1'b0;
            for (page = 0; page < 8; page = page + 1) begin
                rewrite_old[page] = rewrite_descriptor(page, 0);
                rewrite_new[page] = rewrite_descriptor(page, 0);
                if (dram_read64(rewrite_line + 8 * page) != rewrite_new[page])
                    error("the descriptor line does not hold the eight page descriptors");
            end
            rewrite_reads          = 0;
            rewrite_racing         = 0;
            rewrite_racing_new     = 0;
            rewrite_wrong          = 0;
            rewrite_frame_reads[0] = 0;
            rewrite_frame_reads[1] = 0;
            rewrite_stray          = 0;
            rewrite_host_time      = 64'd0;
            rewrite_read_time      = 64'd0;
            rewrite_near_before    = 0;
            rewrite_near_after     = 0;
            rewrite_busy           = 1'b0;
            rewrite_done_time      = 64'd0;
            rewrite_watch          = 1'b1;

            for (e = 0; e < 4; e = e + 1) begin
                engine_program(e, va, 32'h8000, 32'h1040 + 32'h40 * e, 8'd7, 8'h00, engine_user(e),
                               4'd0, 4'd4, 5'd4, 32'd0, 16'h0DE5);
                engine_start(e);
            end
            wait_ns(3000);

            moved = 0;
            for (round = 0; round < rounds; round = round + 1) begin
                random_state = random_state ^ (random_state << 13);
                random_state = random_state ^ (random_state >> 17);
                random_state = random_state ^ (random_state << 5);
                page = random_state[2:0];
                delay = random_state[20:8] % 4000;

                // the pages to move and their descriptors
                for (k = 0; k < 8; k = k + 1) begin
                    rewrite_old[k] = rewrite_new[k];
                    if (whole_line || k == page) begin
                        which[k] = 1 - which[k];
                        rewrite_new[k] = rewrite_descriptor(k, which[k]);
                        moved = moved + 1;
                    end
                    value = rewrite_new[k];
                    if (planted("rewrite_mixed") && round == 2 && (whole_line || k == page))
                        value[23:16] = rewrite_old[k][23:16];
                    host_buffer[2*k]   = whole_line || k == page ? value[31:0]  : 32'hEEEE_EEEE;
                    host_buffer[2*k+1] = whole_line || k == page ? value[63:32] : 32'hEEEE_EEEE;
                end
                rewrite_busy = 1'b1;
                if (whole_line)
                    host_mem_write(rewrite_line, 1, 4'd0);
                else begin
                    mask_buffer[0] = page < 4 ? 32'hFF << (8 * (page % 4)) : 32'd0;
                    mask_buffer[1] = page < 4 ? 32'd0 : 32'hFF << (8 * (page % 4));
                    mask_write(rewrite_line, 1, 4'd0, 2'b00);
                end
                rewrite_done_time = $time;
                rewrite_busy = 1'b0;
                if (packet_lost) begin
                    rewrite_watch = 1'b0;
                    packet_recover;
                    disable body;
                end

                case (round % 3)
                    0: invalidate(2'd0, 4'd0, 48'd0);
                    1: invalidate(2'd1, 4'd2, 48'd0);
                    default: invalidate(2'd2, 4'd2, va + 48'h1000 * page);
                endcase
                wait_ns(delay);
            end

            for (e = 0; e < 4; e = e + 1) engine_stop(e);
            for (e = 0; e < 4; e = e + 1) engine_wait_idle(e, 100000);
            rewrite_watch = 1'b0;
            for (e = 0; e < 4; e = e + 1) engine_expect_clean(e);
            $sformat(message, "%0d descriptors moved in %0d rewrites, %0d walker reads of the line, %0d of them while a rewrite was in flight (%0d returned the new value), %0d and %0d chunks to the A and B frames",
                     moved, rounds, rewrite_reads, rewrite_racing, rewrite_racing_new, rewrite_frame_reads[0],
                     rewrite_frame_reads[1]);
            note(message);
            $sformat(message, "the DRAM port took %0d walker reads of the line in the 1 us before a host chunk to it and %0d in the 1 us after",
                     rewrite_near_before, rewrite_near_after);
            note(message);
            if (rewrite_racing == 0)
                error("no walker read of the descriptor line met a rewrite in flight");
            if (rewrite_frame_reads[0] == 0 || rewrite_frame_reads[1] == 0)
                error("the engines did not read both frames of the pages");
        end
    endtask

    task test_descriptor_rewrite_mask;
        descriptor_rewrite(1'b0);
    endtask

    task test_descriptor_rewrite_chunk;
        descriptor_rewrite(1'b1);
    endtask

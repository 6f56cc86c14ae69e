// ----------------------------------------------------------------------------
// tb_shadow.vh  Shadow memory and DRAM write monitor
// ----------------------------------------------------------------------------

    // ========================================================================
    // Storage
    // ========================================================================

    // One entry per 64-bit word of physical memory below SHADOW_BYTES. A write
    // is registered as pending when its data and address are known, and is
    // committed when its response arrives. The DRAM monitor counts the word
    // writes seen on the SDRAM pins, and a commit claims them, so a write
    // acknowledged before it reached DRAM, or a DRAM write that no accepted
    // write asked for, is reported.
    reg  [63:0] shadow_value    [0:MEM_WORDS-1];
    reg  [63:0] shadow_previous [0:MEM_WORDS-1];
    reg  [63:0] shadow_changed  [0:MEM_WORDS-1];
    reg  [63:0] shadow_pending_value [0:MEM_WORDS-1];
    reg  [7:0]  shadow_pending  [0:MEM_WORDS-1];
    reg  [7:0]  shadow_events   [0:MEM_WORDS-1];

    // DRAM write watch for directed tests
    localparam WATCH_MAX = 4096;
    reg  [47:0] watch_low;
    reg  [47:0] watch_high;
    integer     watch_count;
    reg  [47:0] watch_pa   [0:WATCH_MAX-1];
    reg  [63:0] watch_time [0:WATCH_MAX-1];

    // +watch_pa=<hex> prints every change to the shadow entry of that 64-bit
    // word: registration, commit, release and DRAM word writes
    reg  [47:0] debug_pa;
    reg         debug_on;
    initial debug_on = $value$plusargs("watch_pa=%h", debug_pa);

    task debug_note(input [47:0] pa, input [8*24-1:0] what, input [63:0] data);
        if (debug_on && pa[47:3] == debug_pa[47:3])
            $display("%0.1f ns  watch %h: %0s data %h pending %0d events %0d", $realtime, pa, what, data,
                     shadow_pending[shadow_index(pa)], shadow_events[shadow_index(pa)]);
    endtask

    function [63:0] init_pattern(input [47:0] pa);
        init_pattern = {16'hDA7A, pa[47:3], 3'b000};
    endfunction

    function in_shadow(input [47:0] pa);
        in_shadow = (pa < SHADOW_BYTES);
    endfunction

    function integer shadow_index(input [47:0] pa);
        shadow_index = pa[47:3];
    endfunction

    function [63:0] merge_bytes(input [63:0] old_value, input [63:0] data, input [7:0] strobe);
        integer b;
        begin
            merge_bytes = old_value;
            for (b = 0; b < 8; b = b + 1)
                if (strobe[b]) merge_bytes[b*8 +: 8] = data[b*8 +: 8];
        end
    endfunction

    function integer events_needed(input [7:0] strobe);
        events_needed = (|strobe[3:0] ? 1 : 0) + (|strobe[7:4] ? 1 : 0);
    endfunction

    // ========================================================================
    // Physical address to SDRAM word
    // ========================================================================

    function dram_channel(input [47:0] pa);
        dram_channel = ^pa[26:6];
    endfunction

    function [23:0] dram_word(input [47:0] pa);
        dram_word = {pa[26:7], pa[5:2]};
    endfunction

    function [47:0] dram_address(input channel, input [23:0] word);
        dram_address = {21'd0, word[23:4], channel ^ (^word[23:4]), word[3:0], 2'b00};
    endfunction

    function [63:0] dram_read64(input [47:0] pa);
        reg [23:0] word;
        begin
            word = dram_word({pa[47:3], 3'b000});
            if (dram_channel(pa))
                dram_read64 = {u_sdram1.peek(word + 24'd1), u_sdram1.peek(word)};
            else
                dram_read64 = {u_sdram0.peek(word + 24'd1), u_sdram0.peek(word)};
        end
    endfunction

    task dram_write64(input [47:0] pa, input [63:0] value);
        reg [23:0] word;
        begin
            word = dram_word({pa[47:3], 3'b000});
            if (dram_channel(pa)) begin
                u_sdram1.poke(word, value[31:0]);
                u_sdram1.poke(word + 24'd1, value[63:32]);
            end else begin
                u_sdram0.poke(word, value[31:0]);
                u_sdram0.poke(word + 24'd1, value[63:32]);
            end
        end
    endtask

    // ========================================================================
    // Backdoor, only while no traffic runs
    // ========================================================================

    task backdoor_write64(input [47:0] pa, input [63:0] value);
        integer index;
        begin
            index = shadow_index(pa);
            shadow_value[index]    = value;
            shadow_previous[index] = value;
            dram_write64(pa, value);
        end
    endtask

    task memory_fill;
        integer index;
        reg [47:0] pa;
        begin
            for (index = 0; index < MEM_WORDS; index = index + 1) begin
                pa = index * 8;
                shadow_value[index]         = init_pattern(pa);
                shadow_previous[index]      = init_pattern(pa);
                shadow_changed[index]       = 64'd0;
                shadow_pending_value[index] = 64'd0;
                shadow_pending[index]       = 8'd0;
                shadow_events[index]        = 8'd0;
                dram_write64(pa, init_pattern(pa));
            end
        end
    endtask

    task memory_zero(input [47:0] low, input [47:0] high);
        reg [47:0] pa;
        begin
            for (pa = low; pa < high; pa = pa + 8)
                backdoor_write64(pa, 64'd0);
        end
    endtask

    // fills a range with the request engine pattern of its virtual addresses
    task memory_pattern(input [47:0] pa_base, input [47:0] va_base, input [47:0] bytes,
                        input [15:0] seed);
        reg [47:0] offset;
        begin
            for (offset = 0; offset < bytes; offset = offset + 8)
                backdoor_write64(pa_base + offset, {seed, va_base + offset});
        end
    endtask

    // ========================================================================
    // Pending writes
    // ========================================================================

    task shadow_register(input [47:0] pa, input [63:0] data, input [7:0] strobe);
        integer index;
        begin
            if (!in_shadow(pa)) begin
                $sformat(message, "write to PA %h is outside the modelled memory", pa);
                error(message);
            end else begin
                index = shadow_index(pa);
                shadow_pending_value[index] = merge_bytes(
                    shadow_pending[index] != 0 ? shadow_pending_value[index] : shadow_value[index],
                    data, strobe);
                shadow_pending[index] = shadow_pending[index] + 1;
                debug_note(pa, "register", data);
            end
        end
    endtask

    task shadow_release(input [47:0] pa);
        integer index;
        begin
            if (in_shadow(pa)) begin
                index = shadow_index(pa);
                if (shadow_pending[index] != 0)
                    shadow_pending[index] = shadow_pending[index] - 1;
                debug_note(pa, "release", 64'd0);
            end
        end
    endtask

    // true when the DRAM monitor has seen the word writes of this beat
    function shadow_written(input [47:0] pa, input [7:0] strobe);
        begin
            if (!in_shadow(pa))
                shadow_written = 1'b0;
            else
                shadow_written = shadow_events[shadow_index(pa)] >= events_needed(strobe);
        end
    endfunction

    task shadow_commit(input [47:0] pa, input [63:0] data, input [7:0] strobe);
        integer index;
        integer needed;
        begin
            if (in_shadow(pa)) begin
                index  = shadow_index(pa);
                needed = events_needed(strobe);
                if (shadow_events[index] >= needed)
                    shadow_events[index] = shadow_events[index] - needed;
                else
                    shadow_events[index] = 0;
                shadow_previous[index] = shadow_value[index];
                shadow_value[index]    = merge_bytes(shadow_value[index], data, strobe);
                shadow_changed[index]  = $time;
                if (shadow_pending[index] != 0)
                    shadow_pending[index] = shadow_pending[index] - 1;
                debug_note(pa, "commit", data);
            end
        end
    endtask

    // A read may return the committed value, a value still pending, or the
    // value before a commit that happened after the read was accepted.
    function shadow_read_ok(input [47:0] pa, input [63:0] data, input [63:0] accepted);
        integer index;
        begin
            index = shadow_index(pa);
            shadow_read_ok =
                data == shadow_value[index] ||
                (shadow_pending[index] != 0 && data == shadow_pending_value[index]) ||
                (shadow_changed[index] >= accepted && data == shadow_previous[index]);
        end
    endfunction

    // ========================================================================
    // DRAM write monitor
    // ========================================================================

    task dram_event(input channel, input [23:0] word, input [31:0] data, input [3:0] mask);
        reg [47:0] pa;
        integer    index;
        reg [31:0] expected;
        integer    b;
        begin
            pa    = dram_address(channel, word);
            index = shadow_index(pa);
            debug_note(pa, "DRAM word", {28'd0, mask, data});
            if (!in_shadow(pa)) begin
                $sformat(message, "DRAM write outside the modelled memory, channel %0d word %h", channel, word);
                error(message);
            end else if (shadow_pending[index] == 0) begin
                $sformat(message, "DRAM write at PA %h that no accepted write or host write asked for (data %h mask %h)",
                         pa, data, mask);
                error(message);
            end else begin
                shadow_events[index] = shadow_events[index] + 1;
                expected = pa[2] ? shadow_pending_value[index][63:32] : shadow_pending_value[index][31:0];
                if (shadow_pending[index] == 1)
                    for (b = 0; b < 4; b = b + 1)
                        if (mask[b] && data[b*8 +: 8] != expected[b*8 +: 8]) begin
                            $sformat(message, "DRAM write data at PA %h is %h, the pending write holds %h (mask %h)",
                                     pa, data, expected, mask);
                            error(message);
                            b = 4;
                        end
            end
            if (pa >= watch_low && pa < watch_high && watch_count < WATCH_MAX) begin
                watch_pa[watch_count]   = pa;
                watch_time[watch_count] = $time;
                watch_count = watch_count + 1;
            end
        end
    endtask

    always @(dram0_seq) if (dram0_seq != 0) dram_event(1'b0, dram0_word, dram0_data, dram0_mask);
    always @(dram1_seq) if (dram1_seq != 0) dram_event(1'b1, dram1_word, dram1_data, dram1_mask);

    initial begin
        watch_low   = 48'd0;
        watch_high  = 48'd0;
        watch_count = 0;
    end

// ----------------------------------------------------------------------------
// tb_tests_reset_values.vh  Register reset values after a core reset
// ----------------------------------------------------------------------------

`include "tb_register_table.vh"

    // ========================================================================
    // Values of the used state
    // ========================================================================

    // A nonzero value inside the register's fields for every RW register.
    // None of them starts traffic once the ports are decoupled and the
    // engines are stopped. A register missing here gets 0, which is an error.
    // ENGINE_COUNT is the burst count of each engine's last run, so that
    // STATUS.done stays set, and link 0 keeps its session through its
    // transmit hold.
    function [31:0] used_value(input [8*20-1:0] name, input integer index);
        reg [7:0] low;
        begin
            low = index;
            case (name)
                "INV_VA_LO":          used_value = 32'h5A5A_5000;
                "INV_VA_HI":          used_value = 32'h0000_1234;
                "CHAN_CTRL":          used_value = 32'h0000_0003;
                "IRQ_ENABLE":         used_value = 32'h0000_000F;
                "PORT_CTRL":          used_value = index % 2 ? 32'h0000_0003 : 32'h0000_0001;
                "PORT_WEIGHT":        used_value = 32'h0000_0020 + low;
                "SMR":                used_value = index == 31 ? {1'b1, 4'd0, 11'h7FF, 5'd0, low[2:0], 8'h80 + low}
                                                               : {1'b0, 4'd0, 11'h700 + low, 5'd0, low[2:0], 8'hC0 + low};
                "SMR_CTX":            used_value = {28'd0, 4'd1 + low[3:0] % 4'd15};
                "CTX_CTRL":           used_value = index % 2 ? 32'h0000_0003 : 32'h0000_0001;
                "CTX_ROOT_LO":        used_value = {12'h001, low, 12'd0};
                "CTX_VBASE_LO":       used_value = {12'h002, low, 12'd0};
                "CTX_VLIMIT_LO":      used_value = {12'hFF3, low, 12'd0};
                "CTX_OBASE_LO":       used_value = {12'h004, low, 12'd0};
                "CTX_OLIMIT_LO":      used_value = {12'h7F5, low, 12'd0};
                "CTX_ROOT_HI":        used_value = {16'd0, 8'h01, low};
                "CTX_VBASE_HI":       used_value = {16'd0, 8'h12, low};
                "CTX_VLIMIT_HI":      used_value = {16'd0, 8'h13, low};
                "CTX_OBASE_HI":       used_value = {16'd0, 8'h04, low};
                "CTX_OLIMIT_HI":      used_value = {16'd0, 8'h05, low};
                "TRACE_CTRL":         used_value = 32'h0000_0001;
                "TRACE_TRIGGER":      used_value = 32'h0000_0096;
                "TRACE_POST":         used_value = 32'h0000_1234;
                "TRACE_RDPTR":        used_value = 32'h0000_0123;
                "ENGINE_CTRL":        used_value = 32'h0000_0004;
                "ENGINE_BASE_LO":     used_value = {8'h56, low, 16'h7000};
                "ENGINE_BASE_HI":     used_value = {16'd0, 8'h12, low};
                "ENGINE_SIZE":        used_value = 32'h0000_8000;
                "ENGINE_STRIDE":      used_value = 32'h0000_0040 + {low, 6'd0};
                "ENGINE_LEN":         used_value = 32'h0000_000F;
                "ENGINE_MIX":         used_value = 32'h0000_005A;
                "ENGINE_STREAM":      used_value = 32'h0000_0040 + low;
                "ENGINE_IDS":         used_value = 32'h0000_0031;
                "ENGINE_OUTSTANDING": used_value = 32'h0000_0008;
                "ENGINE_COUNT":       used_value = index == 0 ? 32'd40 : 32'd8;
                "ENGINE_SEED":        used_value = 32'h0000_BE00 + low;
                "ENGINE_D_ADDR_LO":   used_value = {8'h56, low, 16'h7040};
                "ENGINE_D_ADDR_HI":   used_value = {16'd0, 8'h12, low};
                "ENGINE_D_CMD":       used_value = {8'h40 + low, 6'd0, 2'd1, 3'd3, 1'b0, 4'd2, 8'd7};
                "RGMII_CTRL":         used_value = index == 0 ? 32'h0000_0009 : 32'h0000_000D;
                default:              used_value = 32'd0;
            endcase
        end
    endfunction

    // Written after every other register: ENGINE_CTRL enters directed mode
    // once D_CMD is stored, so that D_CMD issues no burst, the RGMII holds
    // stop the links, and the channel holds stop DRAM.
    function written_last(input [8*20-1:0] name);
        written_last = name == "ENGINE_CTRL" || name == "RGMII_CTRL" || name == "CHAN_CTRL";
    endfunction

    function register_writable(input integer row);
        register_writable = register_access[row] == "RW" || register_access[row] == "RW/RO";
    endfunction

    // TRACE_DATA0 takes a new copy of the buffer entry, which changes what
    // TRACE_DATA1 and TRACE_DATA2 return, so it is read apart from the rest.
    function register_readable(input integer row);
        register_readable = register_access[row] != "WO" && register_name[row] != "TRACE_DATA0";
    endfunction

    // ========================================================================
    // Values after the core reset
    // ========================================================================

    // Every register reads its reset value from the register table, except
    // those in the following table, whose value follows state that the core
    // reset does not own. The receive clocks are stopped through the reset,
    // because RGMII_CTRL bit 0 then holds both PHYs in reset, so the link
    // registers read their table values.
    //
    //   Register         Index   After the reset  Reason
    //   CHAN_STATUS      -       0x00000003       both channels initialize again, waited for
    //   SHELL_STATUS     -       0x0000000F       both PLLs locked and both channels up, waited for
    //   PORT_STATUS      0, 1    0x00000005       drained, decoupled because the link is down
    //   PORT_STATUS      2 to 7  0x00000003       drained, link up always 1 on an engine port
    //   TRACE_DATA0      -       not compared     the entry at TRACE_RDPTR, and no reset clears the buffer
    //   INV_CMD, FQ_POP  -       not read         write only
    task reset_expected(input integer row, input integer index, output [31:0] expected, output compared);
        begin
            compared = 1'b1;
            expected = register_reset[row];
            case (register_name[row])
                "CHAN_STATUS":  expected = 32'h0000_0003;
                "SHELL_STATUS": expected = 32'h0000_000F;
                "PORT_STATUS":  expected = index < 2 ? 32'h0000_0005 : 32'h0000_0003;
                "TRACE_DATA0":  compared = 1'b0;
                default:        compared = register_readable(row);
            endcase
            if (planted("reset_weight_wrong") && register_name[row] == "PORT_WEIGHT" && index == 3)
                expected = 32'h0000_0011;
        end
    endtask

    // ========================================================================
    // Register walks
    // ========================================================================

    function [19:0] entry_address(input integer row, input integer index);
        entry_address = register_address[row] + register_stride[row] * index;
    endfunction

    function [8*24-1:0] entry_name(input integer row, input integer index);
        reg [8*24-1:0] text;
        begin
            if (register_count[row] > 1) $sformat(text, "%0s[%0d]", register_name[row], index);
            else                         $sformat(text, "%0s", register_name[row]);
            entry_name = text;
        end
    endfunction

    // A walk sends all its accesses as one run of packets and then takes the
    // responses, which the bridge returns in order. This takes about half
    // the time of one access after the other.
    localparam WALK_MAX = 512;
    reg  [19:0] walk_address [0:WALK_MAX-1];
    reg  [31:0] walk_data    [0:WALK_MAX-1];
    integer     walk_row     [0:WALK_MAX-1];
    integer     walk_index   [0:WALK_MAX-1];
    integer     walk_count;

    task walk_add(input integer row, input integer index, input [31:0] data);
        begin
            walk_address[walk_count] = entry_address(row, index);
            walk_data[walk_count]    = data;
            walk_row[walk_count]     = row;
            walk_index[walk_count]   = index;
            walk_count = walk_count + 1;
        end
    endtask

    task walk_run(input write);
        integer    i;
        reg [3:0]  op;
        reg [15:0] tag;
        reg [31:0] header;
        reg [31:0] expected;
        begin
            op = write ? OP_REG_WRITE : OP_REG_READ;
            usb_acquire;
            tag = usb_tag;
            for (i = 0; i < walk_count; i = i + 1) begin
                u_usb.send_word({op, 4'd0, 8'd0, tag + i[15:0]});
                u_usb.send_word({12'd0, walk_address[i]});
                if (write) u_usb.send_word(walk_data[i]);
            end
            for (i = 0; i < walk_count; i = i + 1) begin
                expected = {op, 4'd0, 8'd0, tag + i[15:0]};
                u_usb.receive_header(header);
                if (header !== expected) begin
                    $sformat(message, "response header %h for the access of %h, expected %h", header,
                             walk_address[i], expected);
                    error(message);
                end
                if (!write) u_usb.receive_data(walk_data[i]);
            end
            usb_tag = tag + walk_count[15:0] - 16'd1;
            usb_release;
            if (write)
                for (i = 0; i < walk_count; i = i + 1) mirror_write(walk_address[i], walk_data[i]);
        end
    endtask

    // reads of every compared register, in table order
    task walk_compared;
        integer    row;
        integer    index;
        reg [31:0] expected;
        reg        compared;
        begin
            walk_count = 0;
            for (row = 0; row < REGISTER_ROWS; row = row + 1)
                for (index = 0; index < register_count[row]; index = index + 1) begin
                    reset_expected(row, index, expected, compared);
                    if (compared) walk_add(row, index, 32'd0);
                end
            walk_run(1'b0);
        end
    endtask

    // Every mismatch is shown, also past the bench's limit of 40 error
    // lines, because the list of mismatches is the result of the test.
    task reset_mismatch(input [8*200-1:0] text);
        begin
            test_errors = test_errors + 1;
            error_total = error_total + 1;
            $display("%0.1f ns  ERROR %0s: %0s", $realtime, current_test, text);
        end
    endtask

    task reset_registers_mark;
        integer    row;
        integer    index;
        integer    pass;
        reg [31:0] value;
        begin
            for (pass = 0; pass < 2; pass = pass + 1) begin
                walk_count = 0;
                for (row = 0; row < REGISTER_ROWS; row = row + 1)
                    if (register_writable(row) && written_last(register_name[row]) == (pass == 1))
                        for (index = 0; index < register_count[row]; index = index + 1) begin
                            value = used_value(register_name[row], index);
                            if (value == 32'd0) begin
                                $sformat(message, "no used value for the RW register %0s", entry_name(row, index));
                                error(message);
                            end
                            walk_add(row, index, value);
                        end
                walk_run(1'b1);
            end
        end
    endtask

    // Reads every compared register before the reset and counts those that
    // hold other values than the ones expected after it. Only these can show
    // a register that the reset leaves alone.
    reg  [31:0] reset_before [0:WALK_MAX-1];

    task reset_registers_before(output integer marked, output integer read);
        integer    i;
        reg [31:0] expected;
        reg        compared;
        begin
            marked = 0;
            walk_compared;
            read = walk_count;
            for (i = 0; i < walk_count; i = i + 1) begin
                reset_before[i] = walk_data[i];
                reset_expected(walk_row[i], walk_index[i], expected, compared);
                if (walk_data[i] !== expected)
                    marked = marked + 1;
                else begin
                    $sformat(message, "%0s already reads %h, its value after the reset, before it",
                             entry_name(walk_row[i], walk_index[i]), expected);
                    note(message);
                end
            end
            $sformat(message, "%0d of %0d registers hold other values before the reset than the ones expected after it",
                     marked, read);
            note(message);
        end
    endtask

    task reset_registers_after(output integer compared_count, output integer differ);
        integer    i;
        reg [31:0] expected;
        reg        compared;
        begin
            differ = 0;
            walk_compared;
            compared_count = walk_count;
            for (i = 0; i < walk_count; i = i + 1) begin
                reset_expected(walk_row[i], walk_index[i], expected, compared);
                if (walk_data[i] !== expected) begin
                    differ = differ + 1;
                    $sformat(message, "[reset value] %0s at %h reads %h after the core reset, expected %h (%h before it)",
                             entry_name(walk_row[i], walk_index[i]), walk_address[i], walk_data[i], expected,
                             reset_before[i]);
                    reset_mismatch(message);
                end
            end
        end
    endtask

    // ========================================================================
    // Used state
    // ========================================================================

    // Link traffic with a corrupted operation from each peer, and the six
    // engines under load, while a capture runs that stops on the first
    // fault. Then each link resends replies kept through a transmit hold,
    // the engines read with another seed than the one written, engine 0
    // fills the fault queue past its end, every port faults while the
    // handover is cut, so that it loses records, and an invalidation is
    // written twice.
    task reset_use;
        integer    link;
        integer    e;
        integer    k;
        integer    serial;
        integer    left;
        reg        ok;
        reg [31:0] status;
        reg [63:0] start;
        begin
            usb_reset_idle(16'd0);

            // Traffic and capture. The first operation from each peer is
            // corrupted, so the FPGA drops the ones behind it until the
            // peer's replay.
            link_begin(1, 1, ok);
            trace_arm({1'b1, 3'd0, 4'd6}, 13'd16);
            u_peer0.corrupt_tx(1);
            u_peer1.corrupt_tx(1);
            for (link = 0; link < 2; link = link + 1) begin
                gen_config(link, 50, 256, 0, 1, 0, 512, 4, long_run ? 200 : 16);
                gen_on[link] = 1'b1;
            end
            load_start(0, 5, 8'h5A, 5'd4);
            wait_ns(5000);
            for (link = 0; link < 2; link = link + 1) gen_wait_done(link, 400000);
            load_stop(0, 5);

            // The peers ignore the replies of two reads, which are kept
            // through a transmit hold and resent as one replay after it.
            u_peer0.drop_rx(1000);
            u_peer1.drop_rx(1000);
            for (link = 0; link < 2; link = link + 1)
                for (k = 0; k < 2; k = k + 1) link_queue(link, 1'b0, link_va(link) + 48'h40 * k, 16'd64, serial);
            wait_ns(5000);
            host_reg_write(R_RGMII0, 32'h9);
            host_reg_write(R_RGMII1, 32'h9);
            u_peer0.drop_rx(0);
            u_peer1.drop_rx(0);
            host_reg_write(R_RGMII0, 32'h1);
            host_reg_write(R_RGMII1, 32'h1);
            for (link = 0; link < 2; link = link + 1) link_wait_idle(link, 200000);

            // reads against another seed
            for (e = 1; e < 6; e = e + 1) begin
                engine_program(e, engine_va(e), 32'h8000, 32'h40, 8'd7, 8'h0F, engine_user(e), 4'd0, 4'd4, 5'd4,
                               32'd8, 16'h0BAD);
                engine_start(e);
            end
            for (e = 1; e < 6; e = e + 1) engine_wait_done(e, 200000);

            // the full queue drops records
            engine_program(0, engine_va(0), 32'h1000, 32'h40, 8'd0, 8'h55, IRQ_NO_STREAM, 4'd0, 4'd4, 5'd4,
                           32'd40, 16'h1A00);
            engine_start(0);
            engine_wait_done(0, 200000);
            trace_wait_stopped(20000);

            // Every port loses records, and each engine's last directed read
            // faults. Engine 0's fault run cleared its counters, so it reads
            // against another seed here.
            irq_handover_cut(1'b1);
            for (e = 0; e < 6; e = e + 1) begin
                engine_directed_mode(e, 16'h1B00 + e);
                if (e == 0) engine_access(0, engine_va(0) + 48'h1000, 8'd7, 4'd1, 1'b0, engine_user(0));
                engine_access(e, engine_va(e), 8'd0, 4'd2, 1'b1, IRQ_NO_STREAM);
                engine_access(e, engine_va(e), 8'd0, 4'd3, 1'b0, IRQ_NO_STREAM);
            end
            for (link = 0; link < 2; link = link + 1)
                for (k = 0; k < 2; k = k + 1) begin
                    link_queue(link, k == 1, link_va(link) + 48'h10_0000, 16'd64, serial);
                    if (link == 0) u_peer0.op_expect[serial] = 4'hF;
                    else           u_peer1.op_expect[serial] = 4'hF;
                end
            for (link = 0; link < 2; link = link + 1) link_wait_idle(link, 200000);
            wait_ns(1000);
            irq_handover_cut(1'b0);

            // a second invalidation while the first runs sets overrun
            host_reg_write(R_INV_CMD, 32'd0);
            host_reg_write(R_INV_CMD, 32'd0);
            start  = $time;
            status = 32'h1;
            while (status[0] && $time - start < invalidate_timeout_ns) host_reg_read(R_INV_STATUS, status);
            if (status[0]) error("invalidation did not complete");
            ref_sync;
            faults_reset;
            irq_expected_clear(left);
        end
    endtask

    // ========================================================================
    // reset_values_after_use
    // ========================================================================

    // The design is used until almost every register holds another value
    // than its reset value, PLL A then drops LOCK, which asserts the core
    // reset and leaves the usb domain running, and every register of the
    // register table is read and compared with its value after the reset.
    // The design has no host request that resets the core alone. The board
    // reset would also reset the usb domain.
    task test_reset_values_after_use;
        integer    e;
        integer    marked;
        integer    read;
        integer    compared;
        integer    differ;
        integer    undefined;
        reg [31:0] value;
        reg [31:0] trigger_index;
        reg [31:0] copy0;
        reg [31:0] copy1;
        reg [31:0] copy2;
        real       rise;
        real       answered;
        real       start;
        begin
            irq_begin;
            reset_use;

            // every RW register, engines stopped first
            for (e = 0; e < 6; e = e + 1) engine_write(e, E_CTRL, 32'd0);
            reset_registers_mark;

            // a record in the copy of TRACE_DATA0
            host_reg_read(R_TRACE_TRIGPTR, trigger_index);
            host_reg_write(R_TRACE_RDPTR, trigger_index);
            host_reg_read(R_TRACE_DATA0, copy0);
            host_reg_read(R_TRACE_DATA1, copy1);
            host_reg_read(R_TRACE_DATA2, copy2);
            $sformat(message, "TRACE_DATA0 to TRACE_DATA2 hold entry %0d before the reset: %h %h %h",
                     trigger_index, copy2, copy1, copy0);
            note(message);

            reset_registers_before(marked, read);

            // the core reset; the PHYs held in reset give no receive clock
            monitor_enable = 1'b0;
            shadow_inflight_undefined(undefined);
            rgmii0_running = 1'b0;
            rgmii1_running = 1'b0;
            dut.u_clocks.u_pll_a.lose_lock(10000);
            rise = $realtime;
            wait (probe_core_rst_n);
            mirror_reset;
            ref_sync;
            monitor_reset;
            faults_reset;
            monitor_enable = 1'b1;

            // register bus back, then both channels up
            host_reg_read(R_ID, value);
            answered = $realtime;
            start    = $realtime;
            host_reg_read(R_SHELL_STATUS, value);
            while (value[3:0] != 4'hF && $realtime - start < 100000.0) begin
                wait_ns(2000);
                host_reg_read(R_SHELL_STATUS, value);
            end
            if (value[3:0] != 4'hF) begin
                $sformat(message, "SHELL_STATUS reads %h 100 us after the core reset", value);
                error(message);
            end
            $sformat(message, "core reset ended %0.1f ns after LOCK rose, the first register read was answered %0.1f ns after that, both channels up after %0.1f ns",
                     core_release_time - rise, answered - core_release_time, $realtime - core_release_time);
            note(message);

            reset_registers_after(compared, differ);
            host_reg_read(R_TRACE_DATA0, value);
            $sformat(message, "TRACE_DATA0 reads %h after the reset, from entry 0 of the buffer, not compared", value);
            note(message);
            $sformat(message, "%0d registers compared after the core reset, %0d differ", compared, differ);
            note(message);

            rgmii0_running = 1'b1;
            rgmii1_running = 1'b1;
        end
    endtask

// ----------------------------------------------------------------------------
// tb_rgmii_peer.v  Far end of one RGMII link for the testbenches
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_rgmii_peer #(
    parameter      LINK      = 0,
    parameter real PPM_START = 0.0,
    parameter real PPM_RATE  = 1.0
) (
    input             clock_run,

    // FPGA transmit pins
    input             txc,
    input             tx_ctl,
    input      [3:0]  txd,

    // FPGA receive pins
    output reg        rxc,
    output reg        rx_ctl,
    output reg [3:0]  rxd,

    output reg [31:0] reply_count,
    output reg [31:0] error_count
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam OPS         = 4096;
    localparam RB_SLOTS    = 64;
    localparam FRAME_MAX   = 1600;
    localparam LOG_MAX     = 256;

    localparam OPC_ACK         = 4'd0;
    localparam OPC_READ        = 4'd1;
    localparam OPC_WRITE       = 4'd2;
    localparam OPC_READ_REPLY  = 4'd3;
    localparam OPC_WRITE_REPLY = 4'd4;
    localparam OPC_SYNC        = 4'd5;
    localparam OPC_SYNC_ACK    = 4'd6;
    localparam OPC_RESTART     = 4'd7;

    localparam ST_FREE   = 3'd0;
    localparam ST_QUEUED = 3'd1;
    localparam ST_SENT   = 3'd2;
    localparam ST_DONE   = 3'd3;
    localparam ST_FAILED = 3'd4;
    localparam ST_RAN    = 3'd5;

    localparam STATUS_ANY = 4'hF;

    localparam RX_WORDS      = 1024;
    localparam WINDOW_BYTES  = 16384;
    localparam WINDOW_FRAMES = 32;

    // ========================================================================
    // Settings
    // ========================================================================

    real    ppm;
    real    ppm_rate;
    real    replay_timeout_ns;
    real    ack_delay_ns;
    real    repeat_ns;
    real    settle_ns;
    real    open_wait_ns;
    integer rb_frames_max;
    integer rb_bytes_max;
    reg     credit_ignore;
    reg     loopback;
    reg     verbose;

    // ========================================================================
    // Operations
    // ========================================================================

    // The table is a ring indexed by serial modulo OPS. An entry is used
    // again only when its operation and every earlier one have settled, so
    // a session can run any number of operations with OPS open at most.
    // Write data carries serial bits 11:0, which name the entry, so OPS
    // must stay 4,096.
    reg  [2:0]  op_state  [0:OPS-1];
    reg         op_write_kind [0:OPS-1];
    reg  [47:0] op_va     [0:OPS-1];
    reg  [15:0] op_length [0:OPS-1];
    reg  [7:0]  op_stream [0:OPS-1];
    reg  [3:0]  op_status [0:OPS-1];
    reg  [3:0]  op_expect [0:OPS-1];
    reg  [7:0]  op_session[0:OPS-1];
    reg  [15:0] op_seq    [0:OPS-1];
    integer     op_sends  [0:OPS-1];
    reg  [63:0] op_queued_ns [0:OPS-1];
    reg  [63:0] op_sent_ns   [0:OPS-1];
    reg  [63:0] op_end_ns    [0:OPS-1];

    integer next_serial;
    integer send_serial;
    integer oldest_serial;
    integer outstanding;

    function integer op_slot(input integer serial);
        op_slot = serial % OPS;
    endfunction

    // lowest serial whose entry is still held
    function integer first_kept(input integer last);
        first_kept = (last > OPS) ? last - OPS : 0;
    endfunction

    // the reply last accepted, for the bench's data checks
    integer     reply_serial;
    reg  [3:0]  reply_status;
    reg  [63:0] reply_data [0:127];

    // ========================================================================
    // Replay buffer
    // ========================================================================

    // Entries are rebuilt from the operation table at each send, so a resent
    // frame carries the current acknowledge. A ghost entry belongs to one of
    // the wrong session readings and is not retired by acknowledges.
    integer     rb_serial  [0:RB_SLOTS-1];
    reg  [15:0] rb_seq     [0:RB_SLOTS-1];
    reg  [7:0]  rb_session [0:RB_SLOTS-1];
    real        rb_sent    [0:RB_SLOTS-1];
    integer     rb_head;
    integer     rb_count;
    integer     rb_sent_count;
    integer     rb_bytes;
    integer     rb_words;

    // The first rb_received kept frames are covered by the FPGA's received
    // number. They hold covered_words of its receive buffer at most.
    integer     rb_received;
    integer     covered_words;

    integer     ghost_serial  [0:RB_SLOTS-1];
    reg  [15:0] ghost_seq     [0:RB_SLOTS-1];
    reg  [7:0]  ghost_session [0:RB_SLOTS-1];
    integer     ghost_count;
    integer     ghost_next;
    integer     ghost_rounds;
    real        ghost_due;

    // ========================================================================
    // Session and sequence state
    // ========================================================================

    reg  [7:0]  session;
    reg         session_open;
    reg  [7:0]  last_sync;
    reg  [15:0] tx_seq;
    reg  [15:0] rx_expect;
    reg  [15:0] rx_received;
    integer     rx_credit;
    reg         ack_pending;
    real        ack_due;
    reg         sync_ack_pending;
    reg         restart_active;
    real        restart_due;
    real        settle_until;
    reg         report_settle;
    integer     settled_ops;
    reg         wrong_old;
    reg         wrong_mode;

    // report fields of the latest SYNC
    reg  [7:0]  last_report_session;
    reg  [15:0] last_report_executed;
    reg  [15:0] last_report_issued;

    // ========================================================================
    // Faults and statistics
    // ========================================================================

    // one frame with every field given, sent ahead of all others
    reg         raw_pending;
    reg  [3:0]  raw_opcode;
    reg  [3:0]  raw_status;
    reg  [7:0]  raw_session;
    reg  [15:0] raw_seq;
    reg  [15:0] raw_ack;
    reg  [7:0]  raw_tag;
    reg  [7:0]  raw_stream;
    reg  [47:0] raw_va;
    reg  [15:0] raw_length;
    reg  [47:0] raw_data_va;

    integer fault_drop_tx;
    integer fault_corrupt_tx;
    integer fault_duplicate_tx;
    integer fault_drop_rx;
    reg     tx_hold;
    integer duplicate_slot;

    integer tx_frames;
    integer tx_seq_frames;
    integer tx_replays;
    integer tx_acks;
    integer tx_restarts;
    integer tx_ghosts;
    integer tx_dropped;
    integer tx_cut;
    integer rx_frames;
    integer rx_bad_fcs;
    integer rx_old_session;
    integer rx_out_of_seq;
    integer rx_dropped;
    integer rx_syncs;
    integer replies_ok;
    integer replies_error;
    integer failed_ops;
    integer ran_ops;
    integer requeued_ops;
    integer credit_holds;
    integer credit_low;
    reg     credit_held;
    integer window_holds;
    real    window_hold_start;
    real    window_hold_max;
    reg     window_held;

    // delivered payload, write data at its WRITE_REPLY and read data at its
    // READ_REPLY, with the time and size of the first delivery in the window
    reg  [63:0] write_bytes;
    real        write_first;
    real        write_last;
    integer     write_first_bytes;
    reg  [63:0] read_bytes;
    real        read_first;
    real        read_last;
    integer     read_first_bytes;
    real        latency_max [0:1];
    real        latency_sum [0:1];
    integer     latency_count [0:1];

    real        last_rxc_edge;
    real        sync_time;

    // received frames with a good FCS, newest last
    integer     log_count;
    reg  [3:0]  log_opcode  [0:LOG_MAX-1];
    reg  [3:0]  log_status  [0:LOG_MAX-1];
    reg  [7:0]  log_session [0:LOG_MAX-1];
    reg  [15:0] log_seq     [0:LOG_MAX-1];
    reg  [15:0] log_ack     [0:LOG_MAX-1];
    reg  [7:0]  log_tag     [0:LOG_MAX-1];
    reg  [7:0]  log_stream  [0:LOG_MAX-1];
    reg  [47:0] log_va      [0:LOG_MAX-1];
    reg  [15:0] log_length  [0:LOG_MAX-1];
    reg  [15:0] log_received [0:LOG_MAX-1];
    reg  [15:0] log_credit   [0:LOG_MAX-1];
    reg  [63:0] log_time     [0:LOG_MAX-1];
    reg         log_data_ok [0:LOG_MAX-1];
    integer     log_gap     [0:LOG_MAX-1];

    // ========================================================================
    // Reporting
    // ========================================================================

    reg [8*160-1:0] peer_message;

    task peer_error(input [8*160-1:0] text);
        begin
            error_count = error_count + 1;
            if (error_count <= 40) $display("%0.1f ns  ERROR peer%0d: %0s", $realtime, LINK, text);
        end
    endtask

    task peer_note(input [8*160-1:0] text);
        if (verbose) $display("%0.1f ns  peer%0d: %0s", $realtime, LINK, text);
    endtask

    // ========================================================================
    // CRC-32 and data pattern
    // ========================================================================

    function [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
        integer    b;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
            crc32_byte = c;
        end
    endfunction

    // Every write word names its link, operation and address, so the bench
    // can tell each execution of an operation apart.
    function [63:0] write_word(input integer serial, input [47:0] va);
        write_word = {3'b101, LINK[0], serial[11:0], va};
    endfunction

    // ========================================================================
    // Control tasks
    // ========================================================================

    // Every task of the peer returns at once, so tests call them
    // hierarchically and wait on the peer's state themselves.

    task stats_reset;
        begin
            write_bytes = 0; write_first = 0.0; write_last = 0.0; write_first_bytes = 0;
            read_bytes  = 0; read_first  = 0.0; read_last  = 0.0; read_first_bytes  = 0;
            latency_max[0] = 0.0; latency_sum[0] = 0.0; latency_count[0] = 0;
            latency_max[1] = 0.0; latency_sum[1] = 0.0; latency_count[1] = 0;
            credit_holds = 0; credit_low = RX_WORDS;
            window_holds = 0; window_hold_max = 0.0;
        end
    endtask

    task replay_clear;
        begin
            rb_head = 0; rb_count = 0; rb_sent_count = 0; rb_bytes = 0; rb_words = 0;
            rb_received = 0; covered_words = 0; credit_held = 1'b0; window_held = 1'b0;
            ghost_count = 0; ghost_next = 0; ghost_rounds = 0;
            duplicate_slot = -1;
        end
    endtask

    // Every operation that has a sequence number ends with an unknown
    // effect. Queued operations that were never sent stay queued.
    task discard_sent;
        integer s;
        begin
            for (s = oldest_serial; s < send_serial; s = s + 1)
                if (op_state[op_slot(s)] == ST_SENT) begin
                    op_state[op_slot(s)]  = ST_FAILED;
                    op_end_ns[op_slot(s)] = $time;
                    failed_ops   = failed_ops + 1;
                end
            outstanding = 0;
        end
    endtask

    task peer_reset;
        integer s;
        begin
            for (s = 0; s < OPS; s = s + 1) op_state[s] = ST_FREE;
            next_serial = 0; send_serial = 0; oldest_serial = 0; outstanding = 0;
            replay_clear;
            tx_frames = 0; tx_seq_frames = 0; tx_replays = 0; tx_acks = 0; tx_restarts = 0;
            tx_ghosts = 0; tx_dropped = 0; tx_cut = 0;
            rx_frames = 0; rx_bad_fcs = 0; rx_old_session = 0; rx_out_of_seq = 0; rx_dropped = 0;
            rx_syncs = 0; replies_ok = 0; replies_error = 0; failed_ops = 0;
            ran_ops = 0; requeued_ops = 0;
            raw_pending = 1'b0;
            rb_frames_max = WINDOW_FRAMES;
            rb_bytes_max  = WINDOW_BYTES;
            credit_ignore = 1'b0;
            fault_drop_tx = 0; fault_corrupt_tx = 0; fault_duplicate_tx = 0; fault_drop_rx = 0;
            tx_hold = 1'b0; wrong_old = 1'b0; wrong_mode = 1'b0;
            log_count = 0;
            stats_reset;

            // as at power-up, waiting for the FPGA's first SYNC
            session          = 8'd0;
            session_open     = 1'b0;
            last_sync        = 8'd0;
            tx_seq           = 16'd0;
            rx_expect        = 16'd0;
            rx_received      = 16'd0;
            rx_credit        = RX_WORDS;
            ack_pending      = 1'b0;
            sync_ack_pending = 1'b0;
            restart_active   = 1'b0;
            settle_until     = 0.0;
        end
    endtask

    // clock offset in ppm and drift in ppm per microsecond
    task set_ppm(input real offset, input real rate);
        begin
            ppm      = offset;
            ppm_rate = rate;
        end
    endtask

    // faults on the next count sequenced frames sent, or frames received
    task drop_tx(input integer count);      fault_drop_tx      = count; endtask
    task corrupt_tx(input integer count);   fault_corrupt_tx   = count; endtask
    task duplicate_tx(input integer count); fault_duplicate_tx = count; endtask
    task drop_rx(input integer count);      fault_drop_rx      = count; endtask
    task hold_tx(input on);                 tx_hold            = on;    endtask
    task wrong_old_frames(input on);        wrong_old          = on;    endtask

    // every kept frame that is not reported received is sent again, without
    // the timeout
    task replay_now;
        rb_sent_count = rb_received;
    endtask

    // The peer sends beyond the FPGA's credit, so frames meet a full receive
    // buffer and are recovered by the timeout.
    task ignore_credit(input on);
        credit_ignore = on;
    endtask

    // window without the interface's limit, for tests of a peer that breaks
    // the credit
    task overrun_window(input integer bytes);
        rb_bytes_max = bytes;
    endtask

    // operation headers and data kept, and frames kept, at most
    task set_window(input integer bytes, input integer frames);
        begin
            if (bytes > WINDOW_BYTES || frames > WINDOW_FRAMES || bytes < 16 || frames < 1) begin
                $sformat(peer_message, "window of %0d bytes and %0d frames, the limits are %0d and %0d",
                         bytes, frames, WINDOW_BYTES, WINDOW_FRAMES);
                peer_error(peer_message);
            end else begin
                rb_bytes_max  = bytes;
                rb_frames_max = frames;
            end
        end
    endtask

    // The peer has lost its state: it forgets the session and asks for a
    // new one until a SYNC arrives.
    task restart;
        begin
            discard_sent;
            replay_clear;
            session_open   = 1'b0;
            ack_pending    = 1'b0;
            wrong_mode     = 1'b0;
            restart_active = 1'b1;
            restart_due    = $realtime;
        end
    endtask

    // Wrong reading: the peer starts its sequence space again at 0 inside
    // the open session and sends its last count finished operations again.
    task wrong_seq0(input integer count);
        integer s;
        integer n;
        begin
            replay_clear;
            n = 0;
            for (s = next_serial - 1; s >= first_kept(next_serial) && n < count; s = s - 1)
                if (op_state[op_slot(s)] == ST_DONE) n = n + 1;
            for (s = s + 1; s < next_serial && ghost_count < count; s = s + 1)
                if (op_state[op_slot(s)] == ST_DONE) begin
                    ghost_serial[ghost_count]  = s;
                    ghost_seq[ghost_count]     = ghost_count;
                    ghost_session[ghost_count] = session;
                    ghost_count = ghost_count + 1;
                end
            tx_seq       = ghost_count;
            ghost_rounds = 3;
            ghost_due    = $realtime;
            wrong_mode   = 1'b1;
        end
    endtask

    // Protocol bench only: the peer stands in for the FPGA and sends one
    // frame with the fields given, with FPGA addresses and read data of
    // raw_word.
    task send_raw(input [3:0] opcode, input [3:0] status, input [7:0] frame_session, input [15:0] seq,
                  input [15:0] ack, input [7:0] tag, input [7:0] stream, input [47:0] va,
                  input [15:0] length);
        begin
            raw_data_va = va;
            raw_opcode  = opcode;
            raw_status  = status;
            raw_session = frame_session;
            raw_seq     = seq;
            raw_ack     = ack;
            raw_tag     = tag;
            raw_stream  = stream;
            raw_va      = va;
            raw_length  = length;
            raw_pending = 1'b1;
        end
    endtask

    function [63:0] raw_word(input [47:0] va);
        raw_word = {16'h5EED, va};
    endfunction

    // A reply from the FPGA's side carries the received number and the
    // credit in place of the address, and read data of its operation's
    // address.
    task send_raw_reply(input [3:0] opcode, input [3:0] status, input [7:0] frame_session, input [15:0] seq,
                        input [15:0] ack, input [7:0] tag, input [7:0] stream, input [15:0] received,
                        input [15:0] credit, input [47:0] data_va, input [15:0] length);
        begin
            send_raw(opcode, status, frame_session, seq, ack, tag, stream, {received, credit, 16'd0}, length);
            raw_data_va = data_va;
        end
    endtask

    // loopback bench only
    task loopback_open(input [7:0] number);
        begin
            session      = number;
            session_open = 1'b1;
            tx_seq       = 16'd0;
            rx_expect    = 16'd0;
            rx_received  = 16'd0;
            rx_credit    = RX_WORDS;
            settle_until = 0.0;
        end
    endtask

    // ========================================================================
    // Operation queue
    // ========================================================================

    // An operation gets the next serial, which is also its tag modulo 256.
    // A test may set op_expect[op_slot(serial)] to the status it expects, or
    // to 15.
    task op_queue(input write, input [47:0] va, input [15:0] length, input [7:0] stream,
                  output integer serial);
        begin
            serial = next_serial;
            if (next_serial - oldest_serial >= OPS) begin
                $sformat(peer_message, "operation table full, %0d operations from serial %0d not settled",
                         next_serial - oldest_serial, oldest_serial);
                peer_error(peer_message);
                serial = next_serial - 1;
            end else begin
                op_state[op_slot(serial)]      = ST_QUEUED;
                op_write_kind[op_slot(serial)] = write;
                op_va[op_slot(serial)]         = va;
                op_length[op_slot(serial)]     = length;
                op_stream[op_slot(serial)]     = stream;
                op_status[op_slot(serial)]     = 4'd0;
                op_expect[op_slot(serial)]     = 4'd0;
                op_sends[op_slot(serial)]      = 0;
                op_queued_ns[op_slot(serial)]  = $time;
                op_sent_ns[op_slot(serial)]    = 64'd0;
                op_end_ns[op_slot(serial)]     = 64'd0;
                next_serial = next_serial + 1;
            end
        end
    endtask

    task op_read(input [47:0] va, input [15:0] length, input [7:0] stream, output integer serial);
        op_queue(1'b0, va, length, stream, serial);
    endtask

    task op_write(input [47:0] va, input [15:0] length, input [7:0] stream, output integer serial);
        op_queue(1'b1, va, length, stream, serial);
    endtask

    function integer ops_open(input integer unused);
        integer s;
        begin
            ops_open = 0;
            for (s = oldest_serial; s < next_serial; s = s + 1)
                if (op_state[op_slot(s)] == ST_QUEUED || op_state[op_slot(s)] == ST_SENT) ops_open = ops_open + 1;
        end
    endfunction

    // ========================================================================
    // Frame building
    // ========================================================================

    reg  [7:0]  tx_buffer [0:FRAME_MAX-1];
    integer     tx_length;
    integer     tx_position;
    integer     tx_gap;

    task put_byte(inout integer n, input [7:0] value);
        begin
            tx_buffer[n] = value;
            n = n + 1;
        end
    endtask

    // A WRITE longer than the largest operation carries 1,024 bytes of
    // data, which keeps its frame within FRAME_MAX.
    function integer write_data_bytes(input [15:0] length);
        write_data_bytes = (length > 16'd1024) ? 1024 : length;
    endfunction

    task build_frame(input [3:0] opcode, input [7:0] frame_session, input [15:0] seq,
                     input integer serial, input corrupt);
        begin
            if (serial >= 0)
                build_fields(opcode, 4'd0, frame_session, seq, rx_expect, serial[7:0], op_stream[op_slot(serial)],
                             op_va[op_slot(serial)], op_length[op_slot(serial)], serial, corrupt, 1'b0);
            else
                build_fields(opcode, 4'd0, frame_session, seq, rx_expect, 8'd0, 8'd0, 48'd0, 16'd0, 0,
                             corrupt, 1'b0);
            ack_pending = 1'b0;
        end
    endtask

    task build_fields(input [3:0] opcode, input [3:0] status, input [7:0] frame_session,
                      input [15:0] seq, input [15:0] ack, input [7:0] tag, input [7:0] stream,
                      input [47:0] va, input [15:0] length, input integer serial, input corrupt,
                      input fpga_side);
        integer    n;
        integer    k;
        integer    data_bytes;
        reg [31:0] crc;
        reg [63:0] word;
        begin
            n = 0;
            for (k = 0; k < 7; k = k + 1) put_byte(n, 8'h55);
            put_byte(n, 8'hD5);

            // Ethernet header, the FPGA's address first
            put_byte(n, 8'h02); put_byte(n, 8'h00); put_byte(n, 8'h00); put_byte(n, 8'h00);
            put_byte(n, {7'd0, fpga_side}); put_byte(n, LINK[7:0]);
            put_byte(n, 8'h02); put_byte(n, 8'h00); put_byte(n, 8'h00); put_byte(n, 8'h00);
            put_byte(n, {7'd0, !fpga_side}); put_byte(n, LINK[7:0]);
            put_byte(n, 8'h88); put_byte(n, 8'hB5);

            // operation header
            put_byte(n, frame_session);
            put_byte(n, {opcode, status});
            put_byte(n, seq[15:8]); put_byte(n, seq[7:0]);
            put_byte(n, ack[15:8]); put_byte(n, ack[7:0]);
            put_byte(n, tag);
            put_byte(n, stream);
            for (k = 5; k >= 0; k = k - 1) put_byte(n, va[8*k +: 8]);
            put_byte(n, length[15:8]);
            put_byte(n, length[7:0]);

            // data in address order, then pad to the minimum frame
            data_bytes = (opcode == OPC_WRITE) ? write_data_bytes(length)
                         : (opcode == OPC_READ_REPLY && status == 4'd0) ? length : 0;
            for (k = 0; k < data_bytes; k = k + 1) begin
                word = (opcode == OPC_WRITE) ? write_word(serial, va + 8 * (k / 8))
                                             : raw_word(raw_data_va + 8 * (k / 8));
                put_byte(n, word[8 * (k % 8) +: 8]);
            end
            while (n < 8 + 60) put_byte(n, 8'h00);

            crc = 32'hFFFF_FFFF;
            for (k = 8; k < n; k = k + 1) crc = crc32_byte(crc, tx_buffer[k]);
            crc = ~crc;
            if (corrupt) crc = crc ^ 32'h0000_0100;
            for (k = 0; k < 4; k = k + 1) put_byte(n, crc[8*k +: 8]);

            tx_length   = n;
            tx_position = 0;
            tx_frames   = tx_frames + 1;
        end
    endtask

    // ========================================================================
    // Transmit scheduling
    // ========================================================================

    // Stored frame content is the operation header and data, as the FPGA's
    // replay buffer counts its replies.
    function integer frame_store_bytes(input integer serial);
        frame_store_bytes = 16 + (op_write_kind[op_slot(serial)] ? write_data_bytes(op_length[op_slot(serial)]) : 0);
    endfunction

    function length_ok(input [15:0] length);
        length_ok = length >= 16'd8 && length <= 16'd1024 && length[2:0] == 3'd0;
    endfunction

    // Words of the FPGA's receive buffer that a frame is charged. A WRITE
    // whose length fails the checks takes 2 words, as a READ does, because
    // the FPGA answers it with status 3 and keeps no data.
    function integer frame_words(input integer serial);
        frame_words = 2 + ((op_write_kind[op_slot(serial)] && length_ok(op_length[op_slot(serial)])) ? op_length[op_slot(serial)] / 8 : 0);
    endfunction

    // words of the kept frames from the received number up to kept frame
    // index last, that frame included
    function integer words_through(input integer last);
        integer k;
        begin
            words_through = 0;
            for (k = rb_received; k <= last; k = k + 1)
                words_through = words_through + frame_words(rb_serial[(rb_head + k) % RB_SLOTS]);
        end
    endfunction

    // A send that the credit holds back is counted once per wait.
    function fits_credit(input integer words);
        fits_credit = credit_ignore || words <= rx_credit;
    endfunction

    task credit_hold;
        begin
            if (!credit_held) credit_holds = credit_holds + 1;
            credit_held = 1'b1;
        end
    endtask

    // A new frame that the window keeps back, counted once per wait, with
    // the longest wait.
    task window_watch(input held);
        begin
            if (held && !window_held) begin
                window_holds      = window_holds + 1;
                window_hold_start = $realtime;
            end
            if (!held && window_held && $realtime - window_hold_start > window_hold_max)
                window_hold_max = $realtime - window_hold_start;
            window_held = held;
        end
    endtask

    // a sequenced frame from the replay buffer, with the injected faults
    task send_entry(input integer slot, input replay);
        integer serial;
        reg     corrupt;
        begin
            serial  = rb_serial[slot];
            corrupt = 1'b0;
            rb_sent[slot] = $realtime;
            op_sends[op_slot(serial)] = op_sends[op_slot(serial)] + 1;
            if (op_sent_ns[op_slot(serial)] == 64'd0) op_sent_ns[op_slot(serial)] = $time;
            if (replay) tx_replays = tx_replays + 1;
            tx_seq_frames = tx_seq_frames + 1;
            if (fault_corrupt_tx > 0) begin
                corrupt = 1'b1;
                fault_corrupt_tx = fault_corrupt_tx - 1;
            end
            if (fault_drop_tx > 0) begin
                fault_drop_tx = fault_drop_tx - 1;
                tx_dropped    = tx_dropped + 1;
                tx_length     = 0;
            end else begin
                build_frame(op_write_kind[op_slot(serial)] ? OPC_WRITE : OPC_READ, rb_session[slot], rb_seq[slot],
                            serial, corrupt);
                if (fault_duplicate_tx > 0) begin
                    fault_duplicate_tx = fault_duplicate_tx - 1;
                    duplicate_slot     = slot;
                end
            end
        end
    endtask

    task schedule;
        integer slot;
        integer s;
        reg     resend_due;
        reg     resend_fits;
        reg     new_due;
        reg     new_fits;
        begin
            tx_length = 0;

            // Kept frames go again before a new one, and each send is
            // charged against the credit from the received number on.
            resend_due  = rb_sent_count < rb_count;
            resend_fits = resend_due && fits_credit(words_through(rb_sent_count));
            new_due     = send_serial < next_serial && rb_count < rb_frames_max &&
                          rb_bytes + frame_store_bytes(send_serial) <= rb_bytes_max && !wrong_mode;
            new_fits    = new_due && fits_credit(rb_words - covered_words + frame_words(send_serial));
            if (session_open && !tx_hold && ((resend_due && !resend_fits) || (!resend_due && new_due && !new_fits)))
                credit_hold;
            window_watch(session_open && !tx_hold && !resend_due && send_serial < next_serial && !new_due &&
                         !wrong_mode);

            if (raw_pending) begin
                build_fields(raw_opcode, raw_status, raw_session, raw_seq, raw_ack, raw_tag, raw_stream, raw_va,
                             raw_length, 0, 1'b0, 1'b1);
                raw_pending = 1'b0;
            end else if (sync_ack_pending) begin
                build_frame(OPC_SYNC_ACK, session, 16'd0, -1, 1'b0);
                sync_ack_pending = 1'b0;
                settle_until     = $realtime + open_wait_ns;
            end else if (restart_active && $realtime >= restart_due) begin
                build_frame(OPC_RESTART, 8'd0, 16'd0, -1, 1'b0);
                restart_due = $realtime + repeat_ns;
                tx_restarts = tx_restarts + 1;
            end else if (session_open && !tx_hold && $realtime >= settle_until) begin
                if (duplicate_slot >= 0) begin
                    slot = duplicate_slot;
                    duplicate_slot = -1;
                    build_frame(op_write_kind[op_slot(rb_serial[slot])] ? OPC_WRITE : OPC_READ, rb_session[slot],
                                rb_seq[slot], rb_serial[slot], 1'b0);
                    tx_seq_frames = tx_seq_frames + 1;
                end else if (ghost_next < ghost_count && $realtime >= ghost_due) begin
                    s = ghost_serial[ghost_next];
                    build_frame(op_write_kind[op_slot(s)] ? OPC_WRITE : OPC_READ, ghost_session[ghost_next],
                                ghost_seq[ghost_next], s, 1'b0);
                    tx_ghosts  = tx_ghosts + 1;
                    ghost_next = ghost_next + 1;
                    if (ghost_next == ghost_count && ghost_rounds > 1) begin
                        ghost_rounds = ghost_rounds - 1;
                        ghost_next   = 0;
                        ghost_due    = $realtime + replay_timeout_ns;
                    end
                end else if (resend_due && resend_fits) begin
                    slot = (rb_head + rb_sent_count) % RB_SLOTS;
                    send_entry(slot, op_sends[op_slot(rb_serial[slot])] > 0);
                    rb_sent_count = rb_sent_count + 1;
                    credit_held = 1'b0;
                end else if (!resend_due && new_due && new_fits) begin
                    credit_held = 1'b0;
                    slot = (rb_head + rb_count) % RB_SLOTS;
                    rb_serial[slot]  = send_serial;
                    rb_seq[slot]     = tx_seq;
                    rb_session[slot] = session;
                    op_seq[op_slot(send_serial)]     = tx_seq;
                    op_session[op_slot(send_serial)] = session;
                    op_state[op_slot(send_serial)]   = ST_SENT;
                    rb_bytes    = rb_bytes + frame_store_bytes(send_serial);
                    rb_words    = rb_words + frame_words(send_serial);
                    rb_count    = rb_count + 1;
                    tx_seq      = tx_seq + 16'd1;
                    outstanding = outstanding + 1;
                    send_serial = send_serial + 1;
                    send_entry(slot, 1'b0);
                    rb_sent_count = rb_sent_count + 1;
                end else if (ack_pending && $realtime >= ack_due) begin
                    build_frame(OPC_ACK, session, 16'd0, -1, 1'b0);
                    tx_acks = tx_acks + 1;
                end
            end
        end
    endtask

    // Go-back-N once the oldest frame that is not reported received has
    // waited the replay timeout. Frames that the received number covers wait
    // only for their execution and are never sent again.
    task replay_timer;
        begin
            if (rb_received < rb_count && rb_sent_count > rb_received &&
                $realtime - rb_sent[(rb_head + rb_received) % RB_SLOTS] >= replay_timeout_ns) begin
                rb_sent_count = rb_received;
                peer_note("replay timeout, sending every kept frame not reported received again");
            end
        end
    endtask

    // one byte time of the transmitter
    task transmit_byte(output dv, output [7:0] data);
        begin
            replay_timer;
            dv   = 1'b0;
            data = 8'h00;
            if (!clock_run) begin
                if (tx_position < tx_length) tx_cut = tx_cut + 1;
                tx_position = tx_length;
                tx_gap      = 12;
            end else begin
                if (tx_position >= tx_length && tx_gap == 0) begin
                    schedule;
                    if (tx_length == 0) tx_position = 0;
                end
                if (tx_position < tx_length) begin
                    dv   = 1'b1;
                    data = tx_buffer[tx_position];
                    tx_position = tx_position + 1;
                    if (tx_position == tx_length) tx_gap = 12;
                end else if (tx_gap > 0)
                    tx_gap = tx_gap - 1;
            end
        end
    endtask

    // ========================================================================
    // Receive clock and pins
    // ========================================================================

    // The clock is placed a quarter period after each data change, as an
    // RGMII-ID PHY drives it. Edge times are kept in real arithmetic, so the
    // drift accumulates correctly below the 1 ps time precision.
    real    edge_time;
    real    half;
    reg     byte_valid;
    reg [7:0] byte_data;

    // A power-up request restarts the clock and the whole peer at a given
    // time, as at time 0, so that a test sees the same peer whichever tests
    // ran before it. The request is cleared by its declaration and not in
    // the initial block below, because the first test asks for its power-up
    // at time 0 and Verilator ran that initial block after the request.
    real    power_up_at = -1.0;

    task power_up(input real at);
        power_up_at = at;
    endtask

    initial begin
        rxc          = 1'b0;
        rx_ctl       = 1'b0;
        rxd          = 4'd0;
        reply_count  = 0;
        error_count  = 0;
        verbose      = $test$plusargs("peer_verbose");
        power_up_state;
        edge_time = 0.0;
        forever begin
            half = 4.0 * (1.0 + ppm * 1.0e-6);
            transmit_byte(byte_valid, byte_data);
            rx_ctl = byte_valid;
            rxd    = byte_data[3:0];
            #(edge_time + 0.5 * half - $realtime);
            if (clock_run) begin
                rxc = 1'b1;
                last_rxc_edge = $realtime;
            end
            #(edge_time + half - $realtime);
            rxd = byte_data[7:4];
            #(edge_time + 1.5 * half - $realtime);
            if (clock_run) last_rxc_edge = $realtime;
            rxc = 1'b0;
            edge_time = edge_time + 2.0 * half;
            #(edge_time - $realtime);
            ppm = ppm + ppm_rate * 2.0 * half * 1.0e-3;
            if (ppm > 100.0) begin ppm = 100.0; ppm_rate = -ppm_rate; end
            if (ppm < -100.0) begin ppm = -100.0; ppm_rate = -ppm_rate; end

            // power-up request
            if (power_up_at >= $realtime) begin
                #(power_up_at - $realtime);
                edge_time   = power_up_at;
                power_up_at = -1.0;
                power_up_state;
            end
        end
    end

    // ========================================================================
    // Transmit pins of the FPGA
    // ========================================================================

    // TXC is 90 degrees after the data, so each nibble is sampled on its own
    // clock edge.
    reg         rise_enable;
    reg  [3:0]  rise_nibble;
    reg  [7:0]  rx_buffer [0:FRAME_MAX-1];
    integer     rx_length;
    integer     rx_idle;
    reg         rx_in_frame;
    reg         rx_after_cut;

    initial begin
        rx_length    = 0;
        rx_idle      = 100;
        rx_in_frame  = 1'b0;
        rx_after_cut = 1'b1;
    end

    always @(posedge txc) begin
        rise_enable = tx_ctl;
        rise_nibble = txd;
    end

    always @(negedge txc) receive_byte(rise_enable, rise_enable ^ tx_ctl, {txd, rise_nibble});

    task receive_byte(input enable, input er, input [7:0] data);
        begin
            if (enable) begin
                if (!rx_in_frame) begin
                    rx_in_frame = 1'b1;
                    rx_length   = 0;
                end
                if (er) peer_error("TX_ER asserted inside a frame");
                if (rx_length < FRAME_MAX) rx_buffer[rx_length] = data;
                rx_length = rx_length + 1;
            end else begin
                if (rx_in_frame) begin
                    rx_in_frame = 1'b0;
                    receive_frame;
                    rx_idle = 0;
                end
                rx_idle = rx_idle + 1;
            end
        end
    endtask

    // ========================================================================
    // Received frames
    // ========================================================================

    function [15:0] rx_word16(input integer at);
        rx_word16 = {rx_buffer[at], rx_buffer[at + 1]};
    endfunction

    task receive_frame;
        integer    k;
        integer    body;
        integer    data_bytes;
        integer    expected_body;
        reg [31:0] crc;
        reg [31:0] fcs;
        reg [3:0]  opcode;
        reg [3:0]  status;
        reg [7:0]  frame_session;
        reg [15:0] seq;
        reg [15:0] ack;
        reg [7:0]  tag;
        reg [7:0]  stream;
        reg [47:0] va;
        reg [15:0] length;
        reg        data_ok;
        reg        pad_ok;
        integer    gap;
        reg [63:0] word;
        begin
            rx_frames = rx_frames + 1;
            gap = rx_idle;

            // preamble, length and FCS
            if (rx_length < 8 + 64 || rx_length > FRAME_MAX) begin
                rx_bad_fcs   = rx_bad_fcs + 1;
                rx_after_cut = 1'b1;
                $sformat(peer_message, "frame of %0d bytes dropped", rx_length);
                peer_note(peer_message);
            end else begin
                for (k = 0; k < 7; k = k + 1)
                    if (rx_buffer[k] != 8'h55) peer_error("preamble byte is not 0x55");
                if (rx_buffer[7] != 8'hD5) peer_error("SFD is not 0xD5");
                crc = 32'hFFFF_FFFF;
                for (k = 8; k < rx_length - 4; k = k + 1) crc = crc32_byte(crc, rx_buffer[k]);
                fcs = {rx_buffer[rx_length - 1], rx_buffer[rx_length - 2], rx_buffer[rx_length - 3],
                       rx_buffer[rx_length - 4]};
                if (fcs != ~crc) begin
                    rx_bad_fcs   = rx_bad_fcs + 1;
                    rx_after_cut = 1'b1;
                    peer_note("frame with a bad FCS dropped");
                end else if (fault_drop_rx > 0) begin
                    fault_drop_rx = fault_drop_rx - 1;
                    rx_dropped    = rx_dropped + 1;
                    rx_after_cut  = 1'b0;
                end else begin
                    if (!rx_after_cut && gap < 12) begin
                        $sformat(peer_message, "gap of %0d byte times before a frame", gap);
                        peer_error(peer_message);
                    end
                    rx_after_cut = 1'b0;

                    // Ethernet header
                    if (rx_word16(20) != 16'h88B5) begin
                        $sformat(peer_message, "EtherType %h", rx_word16(20));
                        peer_error(peer_message);
                    end
                    if (!loopback &&
                        ({rx_buffer[8], rx_buffer[9], rx_buffer[10], rx_buffer[11], rx_buffer[12], rx_buffer[13]}
                             != {40'h02_00_00_00_01, LINK[7:0]} ||
                         {rx_buffer[14], rx_buffer[15], rx_buffer[16], rx_buffer[17], rx_buffer[18], rx_buffer[19]}
                             != {40'h02_00_00_00_00, LINK[7:0]}))
                        peer_error("Ethernet addresses differ from the FPGA's");

                    // operation header
                    frame_session = rx_buffer[22];
                    opcode        = rx_buffer[23][7:4];
                    status        = rx_buffer[23][3:0];
                    seq           = rx_word16(24);
                    ack           = rx_word16(26);
                    tag           = rx_buffer[28];
                    stream        = rx_buffer[29];
                    va            = {rx_buffer[30], rx_buffer[31], rx_buffer[32], rx_buffer[33], rx_buffer[34],
                                     rx_buffer[35]};
                    length        = rx_word16(36);

                    // data and pad
                    body = rx_length - 4 - 38;
                    data_bytes = ((opcode == OPC_WRITE) || (opcode == OPC_READ_REPLY && status == 4'd0))
                                 ? length : 0;
                    expected_body = (data_bytes > 30) ? data_bytes : 30;
                    pad_ok = (body == expected_body);
                    for (k = data_bytes; k < body; k = k + 1)
                        if (rx_buffer[38 + k] != 8'h00) pad_ok = 1'b0;
                    if (!pad_ok) begin
                        $sformat(peer_message, "opcode %0d length %0d: %0d bytes after the header, pad not as specified",
                                 opcode, length, body);
                        peer_error(peer_message);
                    end
                    data_ok = 1'b1;
                    for (k = 0; k < data_bytes && k < 1024; k = k + 8) begin
                        word = {rx_buffer[38+k+7], rx_buffer[38+k+6], rx_buffer[38+k+5], rx_buffer[38+k+4],
                                rx_buffer[38+k+3], rx_buffer[38+k+2], rx_buffer[38+k+1], rx_buffer[38+k]};
                        reply_data[k / 8] = word;
                        if (opcode == OPC_WRITE && word != write_word(word[59:48], va + k)) data_ok = 1'b0;
                    end

                    if (log_count < LOG_MAX) begin
                        log_opcode[log_count]  = opcode;
                        log_status[log_count]  = status;
                        log_session[log_count] = frame_session;
                        log_seq[log_count]     = seq;
                        log_ack[log_count]     = ack;
                        log_tag[log_count]     = tag;
                        log_stream[log_count]  = stream;
                        log_va[log_count]      = va;
                        log_length[log_count]  = length;
                        log_received[log_count] = va[47:32];
                        log_credit[log_count]   = va[31:16];
                        log_time[log_count]     = $time;
                        log_data_ok[log_count] = data_ok && pad_ok;
                        log_gap[log_count]     = gap;
                        log_count = log_count + 1;
                    end

                    if (!loopback)
                        frame_protocol(opcode, status, frame_session, seq, ack, tag, stream, va, length);
                end
            end
        end
    endtask

    // ========================================================================
    // Protocol of received frames
    // ========================================================================

    task frame_protocol(input [3:0] opcode, input [3:0] status, input [7:0] frame_session,
                        input [15:0] seq, input [15:0] ack, input [7:0] tag, input [7:0] stream,
                        input [47:0] va, input [15:0] length);
        begin
            if (opcode != OPC_READ_REPLY && opcode != OPC_WRITE_REPLY) begin
                if (status != 4'd0) peer_error("status not 0 in a frame that is not a reply");
                if (seq != 16'd0) peer_error("sequence not 0 in a frame that is not sequenced");
            end
            case (opcode)
                OPC_SYNC:
                    take_sync(frame_session, tag, ack, va[47:32]);
                OPC_ACK, OPC_READ_REPLY, OPC_WRITE_REPLY: begin
                    if (!session_open || frame_session != session) begin
                        rx_old_session = rx_old_session + 1;
                        if (session_open && $realtime > sync_time && rx_syncs > 0 && !restart_active) begin
                            $sformat(peer_message, "frame of session %0d after the SYNC of session %0d",
                                     frame_session, session);
                            peer_error(peer_message);
                        end
                    end else begin
                        if (settle_until > $realtime) settle_until = $realtime;
                        if (va[15:0] != 16'd0) begin
                            $sformat(peer_message, "opcode %0d carries %h in bytes 12 and 13, not 0", opcode, va[15:0]);
                            peer_error(peer_message);
                        end
                        take_report(va[47:32], va[31:16]);
                        take_ack(ack);
                        credit_check(va[31:16]);
                        if (opcode != OPC_ACK) begin
                            if (seq != rx_expect) begin
                                rx_out_of_seq = rx_out_of_seq + 1;
                                if (!ack_pending) ack_due = $realtime + ack_delay_ns;
                                ack_pending = 1'b1;
                            end else begin
                                rx_expect = rx_expect + 16'd1;
                                if (!ack_pending) ack_due = $realtime + ack_delay_ns;
                                ack_pending = 1'b1;
                                take_reply(opcode == OPC_WRITE_REPLY, status, seq, tag, stream, length);
                            end
                        end
                    end
                end
                default: begin
                    $sformat(peer_message, "the FPGA sent opcode %0d", opcode);
                    peer_error(peer_message);
                end
            endcase
        end
    endtask

    // The report of a SYNC covers the session that the peer had open. Its
    // operations before the acknowledge ran in full, and those from the
    // issued number on never ran, so they are sent again in the new session.
    // Those in between keep an unknown effect.
    // A number lies after another when it is 1 to 32,767 ahead of it,
    // modulo 65,536. The planted bench error +plant=seq_plain compares the
    // numbers as plain integers, which differs only across the wrap.
    reg plain_order;

    initial plain_order = $test$plusargs("plant=seq_plain");

    function seq_after(input [15:0] later, input [15:0] earlier);
        reg [15:0] ahead;
        begin
            ahead     = later - earlier;
            seq_after = plain_order ? later > earlier : ahead != 16'd0 && !ahead[15];
        end
    endfunction

    task settle_report(input [7:0] tag, input [15:0] executed, input [15:0] issued);
        integer s;
        integer first;
        begin
            if (tag != 8'd0 && session_open && tag == session && !restart_active) begin
                if (seq_after(executed, issued) || seq_after(issued, tx_seq) || seq_after(rx_expect, executed)) begin
                    $sformat(peer_message, "SYNC report of session %0d: executed %0d, issued %0d, %0d sent, %0d replies taken",
                             tag, executed, issued, tx_seq, rx_expect);
                    peer_error(peer_message);
                end
                first = -1;
                for (s = oldest_serial; s < send_serial; s = s + 1)
                    if (op_state[op_slot(s)] == ST_SENT && op_session[op_slot(s)] == tag) begin
                        if (seq_after(executed, op_seq[op_slot(s)])) begin
                            op_state[op_slot(s)]  = ST_RAN;
                            op_end_ns[op_slot(s)] = $time;
                            ran_ops      = ran_ops + 1;
                        end else if (!seq_after(issued, op_seq[op_slot(s)])) begin
                            op_state[op_slot(s)] = ST_QUEUED;
                            op_sends[op_slot(s)] = 0;
                            requeued_ops = requeued_ops + 1;
                            if (first < 0) first = s;
                        end
                    end
                if (first >= 0) send_serial = first;
                $sformat(peer_message, "SYNC report of session %0d: executed %0d, issued %0d", tag, executed, issued);
                peer_note(peer_message);
            end
        end
    endtask

    task take_sync(input [7:0] number, input [7:0] report_session, input [15:0] report_executed,
                   input [15:0] report_issued);
        integer s;
        integer k;
        begin
            rx_syncs             = rx_syncs + 1;
            last_report_session  = report_session;
            last_report_executed = report_executed;
            last_report_issued   = report_issued;
            if (number == 8'd0) peer_error("SYNC proposes session 0");
            // A SYNC that reports no session opened may follow a core reset,
            // which starts the numbering again from 1.
            if (number == last_sync && report_session != 8'd0) peer_error("SYNC repeats the previous proposal");
            last_sync = number;

            // A wrong peer keeps its unacknowledged frames with their old
            // session and sends them once more after SYNC_ACK.
            if (wrong_old) begin
                ghost_count = 0;
                for (k = 0; k < rb_count; k = k + 1) begin
                    s = (rb_head + k) % RB_SLOTS;
                    ghost_serial[ghost_count]  = rb_serial[s];
                    ghost_seq[ghost_count]     = rb_seq[s];
                    ghost_session[ghost_count] = rb_session[s];
                    ghost_count = ghost_count + 1;
                end
            end
            if (!report_settle) settle_report(report_session, report_executed, report_issued);
            discard_sent;
            k = ghost_count;
            replay_clear;
            if (wrong_old) begin
                ghost_count  = k;
                ghost_rounds = 2;
                ghost_due    = $realtime + settle_ns;
            end
            session          = number;
            session_open     = 1'b1;
            tx_seq           = 16'd0;
            rx_expect        = 16'd0;
            rx_received      = 16'd0;
            rx_credit        = RX_WORDS;
            ack_pending      = 1'b0;
            restart_active   = 1'b0;
            wrong_mode       = 1'b0;
            sync_ack_pending = 1'b1;
            // No operation goes before a frame of the new session arrives, or
            // before 10 us after the SYNC_ACK in case the FPGA's ACK was lost.
            settle_until     = 1.0e18;
            sync_time        = $realtime;
            $sformat(peer_message, "SYNC of session %0d answered", number);
            peer_note(peer_message);
        end
    endtask

    // cumulative acknowledge of the peer's own frames
    task take_ack(input [15:0] ack);
        reg [15:0] behind;
        integer    k;
        integer    slot;
        begin
            behind = tx_seq - ack;
            if (behind > rb_count) begin
                if (!wrong_mode) begin
                    $sformat(peer_message, "acknowledge %0d outside the window %0d to %0d", ack,
                             tx_seq - rb_count, tx_seq);
                    peer_error(peer_message);
                end
            end else
                for (k = rb_count - behind; k > 0; k = k - 1) begin
                    slot = rb_head;
                    if (rb_received > 0) begin
                        rb_received   = rb_received - 1;
                        covered_words = covered_words - frame_words(rb_serial[slot]);
                    end else if (!wrong_mode) begin
                        $sformat(peer_message, "acknowledge %0d passes the received number %0d", ack, rx_received);
                        peer_error(peer_message);
                    end
                    rb_bytes = rb_bytes - frame_store_bytes(rb_serial[slot]);
                    rb_words = rb_words - frame_words(rb_serial[slot]);
                    rb_head  = (rb_head + 1) % RB_SLOTS;
                    rb_count = rb_count - 1;
                    if (rb_sent_count > 0) rb_sent_count = rb_sent_count - 1;
                    if (duplicate_slot == slot) duplicate_slot = -1;
                end
        end
    endtask

    // The received number and the credit are taken together, and only when
    // the number lies from the latest one used up to the next new frame. A
    // number outside that range is an error of the FPGA.
    task take_report(input [15:0] received, input [15:0] credit);
        reg [15:0] step;
        reg [15:0] reach;
        reg [15:0] ahead;
        integer    covered;
        begin
            step  = received - rx_received;
            reach = tx_seq - rx_received;
            ahead = tx_seq - received;
            if (step > reach) begin
                if (!wrong_mode) begin
                    $sformat(peer_message, "received number %0d outside %0d to %0d", received, rx_received, tx_seq);
                    peer_error(peer_message);
                end
            end else begin
                rx_received = received;
                rx_credit   = credit;
                if (credit > RX_WORDS) begin
                    $sformat(peer_message, "credit %0d above the %0d words of the receive buffer", credit, RX_WORDS);
                    peer_error(peer_message);
                end
                if (credit < credit_low) credit_low = credit;

                // kept frames that the number now covers
                covered = rb_count - ahead;
                while (rb_received < covered) begin
                    covered_words = covered_words + frame_words(rb_serial[(rb_head + rb_received) % RB_SLOTS]);
                    rb_received   = rb_received + 1;
                end
                if (rb_sent_count < rb_received) rb_sent_count = rb_received;
            end
        end
    endtask

    // The words reserved in the FPGA belong to operations that it has
    // received and not yet executed, so the credit can be no lower than the
    // free space those frames leave.
    task credit_check(input [15:0] credit);
        begin
            if (!wrong_mode && ghost_count == 0 && credit + covered_words < RX_WORDS) begin
                $sformat(peer_message, "credit %0d with %0d words received and not acknowledged", credit,
                         covered_words);
                peer_error(peer_message);
            end
        end
    endtask

    // Replies come in operation order, so reply n answers operation n of
    // the session, the oldest one still open. Replies carry no address, so
    // the sequence number and the tag name the operation.
    task take_reply(input write, input [3:0] status, input [15:0] seq, input [7:0] tag, input [7:0] stream,
                    input [15:0] length);
        integer s;
        integer found;
        real    latency;
        begin
            found = -1;
            for (s = oldest_serial; s < send_serial && found < 0; s = s + 1)
                if (op_state[op_slot(s)] == ST_SENT) found = s;
            if (found >= 0 && (op_write_kind[op_slot(found)] != write || op_seq[op_slot(found)] != seq)) begin
                $sformat(peer_message, "%0s reply of sequence %0d tag %0d, the oldest open operation is %0s %0d of sequence %0d",
                         write ? "write" : "read", seq, tag, op_write_kind[op_slot(found)] ? "WRITE" : "READ", found,
                         op_seq[op_slot(found)]);
                peer_error(peer_message);
            end else if (found < 0) begin
                $sformat(peer_message, "%0s reply tag %0d with no operation outstanding",
                         write ? "write" : "read", tag);
                peer_error(peer_message);
            end else begin
                s = found;
                if (tag != s[7:0] || stream != op_stream[op_slot(s)] || length != op_length[op_slot(s)]) begin
                    $sformat(peer_message, "%0s reply of sequence %0d: tag %0d stream %h length %0d, operation %0d has tag %0d stream %h length %0d",
                             write ? "write" : "read", seq, tag, stream, length, s, s[7:0], op_stream[op_slot(s)],
                             op_length[op_slot(s)]);
                    peer_error(peer_message);
                end
                if (op_expect[op_slot(s)] != STATUS_ANY && status != op_expect[op_slot(s)]) begin
                    $sformat(peer_message, "%0s tag %0d at %h status %0d, expected %0d", write ? "write" : "read",
                             tag, op_va[op_slot(s)], status, op_expect[op_slot(s)]);
                    peer_error(peer_message);
                end
                op_state[op_slot(s)]  = ST_DONE;
                op_status[op_slot(s)] = status;
                op_end_ns[op_slot(s)] = $time;
                outstanding  = outstanding - 1;
                if (status == 4'd0) replies_ok = replies_ok + 1; else replies_error = replies_error + 1;
                while (oldest_serial < send_serial &&
                       (op_state[op_slot(oldest_serial)] == ST_DONE || op_state[op_slot(oldest_serial)] == ST_FAILED ||
                        op_state[op_slot(oldest_serial)] == ST_RAN))
                    oldest_serial = oldest_serial + 1;

                latency = $realtime - op_queued_ns[op_slot(s)];
                latency_sum[write]   = latency_sum[write] + latency;
                latency_count[write] = latency_count[write] + 1;
                if (latency > latency_max[write]) latency_max[write] = latency;
                if (status == 4'd0) begin
                    if (write) begin
                        if (write_first == 0.0) begin write_first = $realtime; write_first_bytes = length; end
                        write_bytes = write_bytes + length;
                        write_last  = $realtime;
                    end else begin
                        if (read_first == 0.0) begin read_first = $realtime; read_first_bytes = length; end
                        read_bytes = read_bytes + length;
                        read_last  = $realtime;
                    end
                end
                reply_serial = s;
                reply_status = status;
                reply_count  = reply_count + 1;
            end
        end
    endtask

    // payload rate in MB/s over the deliveries since stats_reset, less the
    // first, which only marks the start of the window
    function real write_rate(input integer unused);
        write_rate = (write_last > write_first)
                     ? 1000.0 * (write_bytes - write_first_bytes) / (write_last - write_first) : 0.0;
    endfunction

    function real read_rate(input integer unused);
        read_rate = (read_last > read_first)
                    ? 1000.0 * (read_bytes - read_first_bytes) / (read_last - read_first) : 0.0;
    endfunction

    // ========================================================================
    // Directed case controls
    // ========================================================================

    // A SYNC settles the operations of the session it reports (Barbet
    // Interface Specification, section 10.5, rule 6). Those below its
    // acknowledge ran in full, so they end as done, with a reply status that
    // is not known. In this mode every other sent operation fails, as in the
    // link model, in place of the resend that settle_report makes.
    initial begin
        report_settle = 1'b0;
        settled_ops   = 0;
    end

    task settle_on_report(input on);
        report_settle = on;
    endtask

    // take_sync has already failed every sent operation in this time step
    task settle_from_report;
        integer    s;
        reg [7:0]  reported;
        reg [15:0] executed;
        begin
            reported = rx_buffer[28];
            executed = rx_word16(26);
            for (s = first_kept(send_serial); s < send_serial; s = s + 1)
                if (op_state[op_slot(s)] == ST_FAILED && op_end_ns[op_slot(s)] == $time && op_session[op_slot(s)] == reported &&
                    executed - op_seq[op_slot(s)] - 16'd1 < 16'd32768) begin
                    op_state[op_slot(s)]  = ST_DONE;
                    op_status[op_slot(s)] = STATUS_ANY;
                    failed_ops   = failed_ops - 1;
                    settled_ops  = settled_ops + 1;
                end
        end
    endtask

    always @(rx_syncs) if (report_settle && rx_syncs != 0) settle_from_report;

    // at most this many sequenced frames unacknowledged
    task frame_window(input integer frames);
        rb_frames_max = frames;
    endtask

    // The frame of one operation goes out once more, with the session and
    // sequence number given, ahead of the replay buffer.
    task send_frame_of(input integer serial, input [7:0] frame_session, input [15:0] seq);
        begin
            ghost_serial[0]  = serial;
            ghost_seq[0]     = seq;
            ghost_session[0] = frame_session;
            ghost_count      = 1;
            ghost_next       = 0;
            ghost_rounds     = 1;
            ghost_due        = $realtime;
        end
    endtask

    // frames put on the wire, newest last
    integer     sent_count;
    reg  [7:0]  sent_session [0:LOG_MAX-1];
    reg  [3:0]  sent_opcode  [0:LOG_MAX-1];
    reg  [15:0] sent_seq     [0:LOG_MAX-1];
    reg  [63:0] sent_time    [0:LOG_MAX-1];

    initial sent_count = 0;

    task sent_clear;
        sent_count = 0;
    endtask

    always @(tx_frames)
        if (tx_frames != 0 && sent_count < LOG_MAX) begin
            sent_session[sent_count] = tx_buffer[22];
            sent_opcode[sent_count]  = tx_buffer[23][7:4];
            sent_seq[sent_count]     = {tx_buffer[24], tx_buffer[25]};
            sent_time[sent_count]    = $time;
            sent_count = sent_count + 1;
        end

    // ========================================================================
    // Power-up state
    // ========================================================================

    task power_up_state;
        begin
            ppm               = PPM_START;
            ppm_rate          = PPM_RATE;
            replay_timeout_ns = 64000.0;
            ack_delay_ns      = 1000.0;
            repeat_ns         = 100000.0;
            settle_ns         = 2000.0;
            open_wait_ns      = 10000.0;
            loopback          = 1'b0;
            report_settle     = 1'b0;
            settled_ops       = 0;
            sent_count        = 0;
            tx_length         = 0;
            tx_position       = 0;
            tx_gap            = 0;
            last_rxc_edge     = 0.0;
            sync_time         = 0.0;
            rx_length         = 0;
            rx_idle           = 100;
            rx_in_frame       = 1'b0;
            rx_after_cut      = 1'b1;
            peer_reset;
        end
    endtask

endmodule

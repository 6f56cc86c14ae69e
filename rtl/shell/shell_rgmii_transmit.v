// ----------------------------------------------------------------------------
// shell_rgmii_transmit.v  Link replay buffer and frame transmitter
// ----------------------------------------------------------------------------

module shell_rgmii_transmit #(
    parameter [7:0] LINK              = 8'd0,
    parameter       US_CYCLES         = 50,
    parameter       ACK_US            = 1,
    parameter       REPLAY_US         = 64,
    parameter       CREDIT_LOW        = 130,
    parameter       RX_DEPTH_LOG2     = 10,
    parameter       REPLAY_DEPTH_LOG2 = 11,
    parameter       TX_DEPTH_LOG2     = 9
) (
    input             clk,
    input             rst_n,
    input             clear,
    input             open,
    input      [7:0]  session,

    // allocation and writes from the executor
    output     [REPLAY_DEPTH_LOG2:0]   free_words,
    output                             free_slot,
    output reg [REPLAY_DEPTH_LOG2-1:0] alloc_addr,
    output reg [15:0]                  alloc_seq,
    input                              alloc,
    input      [7:0]                   alloc_words,
    input                              alloc_write,
    input                              alloc_done,
    input                              write_enable,
    input      [REPLAY_DEPTH_LOG2-1:0] write_addr,
    input      [63:0]                  write_data,

    // completions
    input             read_complete,
    input      [4:0]  read_complete_index,
    input      [1:0]  read_complete_status,
    input             write_complete,
    input      [4:0]  write_complete_index,
    input      [1:0]  write_complete_status,

    // acknowledges
    input             peer_ack_valid,
    input      [15:0] peer_ack,
    input             ack_again,
    output reg [15:0] executed,

    // receive buffer state
    input      [15:0]              received,
    input      [RX_DEPTH_LOG2:0]   credit,

    // session proposal
    input             sync_request,
    input      [7:0]  sync_session,
    input      [7:0]  sync_last_session,
    input      [15:0] sync_last_executed,
    input      [15:0] sync_last_issued,
    output            sync_sent,

    output reg        replay_event,

    // MAC transmit stream
    output            tx_valid,
    input             tx_ready,
    output     [63:0] tx_data,
    output     [3:0]  tx_bytes,
    output            tx_last,
    input             tx_active,
    input      [TX_DEPTH_LOG2:0] tx_level
);

    localparam [3:0] OP_ACK         = 4'd0;
    localparam [3:0] OP_READ_REPLY  = 4'd3;
    localparam [3:0] OP_WRITE_REPLY = 4'd4;
    localparam [3:0] OP_SYNC        = 4'd5;

    localparam [REPLAY_DEPTH_LOG2:0] REPLAY_WORDS = 1 << REPLAY_DEPTH_LOG2;
    localparam [RX_DEPTH_LOG2:0]     RX_WORDS     = 1 << RX_DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    reg [5:0]  prescale;
    reg [7:0]  now_us;
    wire       tick = prescale == US_CYCLES - 1;

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale <= 6'd0;
            now_us   <= 8'd0;
        end else if (tick) begin
            prescale <= 6'd0;
            now_us   <= now_us + 8'd1;
        end else begin
            prescale <= prescale + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame table
    // ------------------------------------------------------------------------

    // Entry n holds the frame whose sequence number is n modulo 32. Frames
    // are placed in the buffer in sequence order, so their start addresses
    // follow from the reserved sizes.
    reg [7:0]  frame_words  [0:31];
    reg        frame_write  [0:31];
    reg [7:0]  frame_stamp  [0:31];
    reg [1:0]  frame_status [0:31];
    reg [31:0] frame_done;

    reg [15:0] send_seq;
    reg [15:0] sent_high;
    reg [15:0] ack_seq;
    reg [15:0] ack_target;

    reg [REPLAY_DEPTH_LOG2-1:0] send_addr;
    reg [REPLAY_DEPTH_LOG2-1:0] ack_addr;
    reg [REPLAY_DEPTH_LOG2:0]   used_words;

    // Every pointer lies within 32 frames of ack_seq, so differences between
    // them are taken on the low six bits.
    wire [5:0] kept_slots = alloc_seq[5:0] - ack_seq[5:0];
    wire       unused     = &{1'b0, kept_slots[4:0]};

    assign free_words = REPLAY_WORDS - used_words;
    assign free_slot  = !kept_slots[5];

    always @(posedge clk) begin
        if (alloc) begin
            frame_words[alloc_seq[4:0]] <= alloc_words;
            frame_write[alloc_seq[4:0]] <= alloc_write;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_done <= 32'd0;
        end else begin
            if (alloc) begin
                frame_done[alloc_seq[4:0]]   <= alloc_done;
                frame_status[alloc_seq[4:0]] <= 2'd3;
            end
            if (read_complete) begin
                frame_done[read_complete_index]   <= 1'b1;
                frame_status[read_complete_index] <= read_complete_status;
            end
            if (write_complete) begin
                frame_done[write_complete_index]   <= 1'b1;
                frame_status[write_complete_index] <= write_complete_status;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledges from the peer
    // ------------------------------------------------------------------------

    // An acknowledge counts only between the latest one and the highest
    // frame sent, so a stale or corrupt value frees nothing.
    wire [15:0] ack_step  = peer_ack - ack_target;
    wire [15:0] ack_reach = sent_high - ack_target;
    wire        ack_moves = peer_ack_valid && ack_step != 16'd0 && ack_step <= ack_reach;

    wire [4:0]  free_index = ack_seq[4:0];
    wire        freeing    = ack_seq != ack_target;

    // ------------------------------------------------------------------------
    // Buffer RAM
    // ------------------------------------------------------------------------

    wire                         ram_read;
    wire [REPLAY_DEPTH_LOG2-1:0] ram_read_addr;
    wire [63:0]                  ram_data;

    shell_rgmii_ram #(
        .WIDTH        (64),
        .DEPTH_LOG2   (REPLAY_DEPTH_LOG2)
    ) u_buffer (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_enable  (ram_read),
        .read_addr    (ram_read_addr),
        .read_data    (ram_data)
    );

    // ------------------------------------------------------------------------
    // Acknowledge and replay timers
    // ------------------------------------------------------------------------

    reg [15:0] ack_carried;
    reg [15:0] received_carried;

    reg [RX_DEPTH_LOG2:0] credit_carried;
    reg        ack_repeat;
    reg [7:0]  ack_wait;
    reg        replay_pending;

    // A rise of the credit is owed only while the peer may hold back a
    // largest WRITE for want of it.
    wire credit_owed = credit > credit_carried && credit_carried < CREDIT_LOW;
    wire ack_pending = open && (executed != ack_carried || received != received_carried ||
                                credit_owed || ack_repeat);
    wire ack_due     = ack_pending && ack_wait >= ACK_US * US_CYCLES;

    // Stamps are in microseconds and wrap at 256 us. The oldest frame is
    // resent within 65 us with every later one, and a transmit hold keeps a
    // replay pending, so no kept frame is old enough to alias.
    wire [4:0]  oldest      = ack_target[4:0];
    wire        kept        = ack_target != sent_high;
    wire [7:0]  oldest_age  = now_us - frame_stamp[oldest];
    wire        replay_due  = open && kept && send_seq != ack_target &&
                              oldest_age > REPLAY_US;

    // ------------------------------------------------------------------------
    // Frame choice
    // ------------------------------------------------------------------------

    localparam [2:0] T_IDLE  = 3'd0;
    localparam [2:0] T_LOAD0 = 3'd1;
    localparam [2:0] T_LOAD1 = 3'd2;
    localparam [2:0] T_LOAD2 = 3'd3;
    localparam [2:0] T_SEND  = 3'd4;

    // A frame starts only while fewer than 16 words wait in the MAC's
    // transmit FIFO, so the report it takes is not held behind queued
    // replies. Six words keep the wire busy through a start and the level's
    // lag, and the rest is margin.
    localparam [TX_DEPTH_LOG2:0] TX_QUEUE_WORDS = 16;

    reg [2:0]  state;
    reg        from_ram;
    reg [7:0]  length;
    reg [7:0]  word;
    reg [7:0]  head_byte;
    reg [47:0] older;
    reg [63:0] newer;
    reg        sending_sync;

    reg [REPLAY_DEPTH_LOG2-1:0] read_addr;

    wire [4:0]  send_index = send_seq[4:0];
    wire        behind     = (sent_high[5:0] - send_seq[5:0]) > (sent_high[5:0] - ack_seq[5:0]);
    wire        rewind     = replay_pending && !freeing;
    wire        ram_ready  = send_seq != alloc_seq && frame_done[send_index];
    wire        ram_short  = !frame_write[send_index] && frame_status[send_index] != 2'd0;
    wire        idle       = state == T_IDLE && tx_active && tx_level < TX_QUEUE_WORDS;

    wire start_sync = idle && sync_request;
    wire start_ram  = idle && !sync_request && open && !rewind && !behind && ram_ready;
    wire start_ack  = idle && !sync_request && open && !rewind && !behind && !ram_ready && ack_due;

    wire consume = state == T_SEND && tx_ready;
    wire finish  = consume && word == length + 8'd1;
    wire carry   = state == T_LOAD2 && !sending_sync && tx_active;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (start_ram) begin
            frame_stamp[send_index] <= now_us;
        end
    end


    always @(posedge clk) begin
        if (!rst_n || clear) begin
            alloc_seq        <= 16'd0;
            alloc_addr       <= 0;
            executed         <= 16'd0;
            send_seq         <= 16'd0;
            send_addr        <= 0;
            sent_high        <= 16'd0;
            ack_seq          <= 16'd0;
            ack_addr         <= 0;
            ack_target       <= 16'd0;
            used_words       <= 0;
            ack_repeat       <= 1'b0;
            ack_wait         <= 8'd0;
            replay_pending   <= 1'b0;
            replay_event     <= 1'b0;

            // A frame being sent when the session ends goes out with its old
            // session, so the values it reports are kept until it has gone.
            if (!rst_n || state == T_IDLE) begin
                ack_carried      <= 16'd0;
                received_carried <= 16'd0;
                credit_carried   <= RX_WORDS;
            end
        end else begin
            replay_event <= 1'b0;

            // allocation and freeing
            if (alloc) begin
                alloc_seq  <= alloc_seq + 16'd1;
                alloc_addr <= alloc_addr + {{(REPLAY_DEPTH_LOG2-8){1'b0}}, alloc_words};
            end
            used_words <= used_words + (alloc ? {{(REPLAY_DEPTH_LOG2-7){1'b0}}, alloc_words} : 0)
                                     - (freeing ? {{(REPLAY_DEPTH_LOG2-7){1'b0}}, frame_words[free_index]} : 0);
            if (freeing) begin
                ack_seq  <= ack_seq + 16'd1;
                ack_addr <= ack_addr + {{(REPLAY_DEPTH_LOG2-8){1'b0}}, frame_words[free_index]};
            end
            if (ack_moves) begin
                ack_target <= peer_ack;
            end

            // executed operations, in sequence order
            if (executed != alloc_seq && frame_done[executed[4:0]]) begin
                executed <= executed + 16'd1;
            end

            // replay
            if (ack_moves) begin
                replay_pending <= 1'b0;
            end else if (replay_due || (!tx_active && kept)) begin
                replay_pending <= 1'b1;
            end
            if (idle && !sync_request && open && rewind) begin
                replay_pending <= 1'b0;
                if (kept) begin
                    send_seq     <= ack_seq;
                    send_addr    <= ack_addr;
                    replay_event <= 1'b1;
                end
            end else if (idle && !sync_request && open && behind) begin
                send_seq  <= ack_seq;
                send_addr <= ack_addr;
            end
            if (start_ram) begin
                send_seq                <= send_seq + 16'd1;
                send_addr               <= send_addr + {{(REPLAY_DEPTH_LOG2-8){1'b0}}, frame_words[send_index]};
                if (send_seq == sent_high) begin
                    sent_high <= sent_high + 16'd1;
                end
            end

            // Acknowledge, received number and credit are carried together,
            // and the ACK delay runs from the first change after a start.
            if (carry) begin
                ack_carried      <= executed;
                received_carried <= received;
                credit_carried   <= credit;
                ack_repeat       <= 1'b0;
            end else if (ack_again || (state != T_IDLE && !tx_active)) begin
                ack_repeat <= 1'b1;
            end
            if (carry || !ack_pending) begin
                ack_wait <= 8'd0;
            end else if (ack_wait != 8'hFF) begin
                ack_wait <= ack_wait + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame assembly
    // ------------------------------------------------------------------------

    // The frame's stored words start with the 16-byte operation header. The
    // stream carries 14 bytes of Ethernet header before it, so stream word k
    // takes bytes 2 to 7 of stored word k-2 and bytes 0 and 1 of word k-1.
    // Words are read one ahead, so the frame goes out back to back. The SYNC
    // fields come from registers that hold still while it is requested.
    wire [63:0] sync_word0 = {8'd0, sync_last_session, sync_last_executed[7:0],
                              sync_last_executed[15:8], 16'd0, OP_SYNC, 4'd0, sync_session};
    wire [63:0] sync_word1 = {48'd0, sync_last_issued[7:0], sync_last_issued[15:8]};

    // Header bytes 8 to 15 of a reply or ACK: received number, credit, two
    // zero bytes and the stored length, in place of the operation's address.
    wire [15:0] length_field = from_ram ? ram_data[63:48] : 16'd0;
    wire [15:0] credit_field = {{(15-RX_DEPTH_LOG2){1'b0}}, credit_carried};
    wire [63:0] report_word  = {length_field, 16'd0, credit_field[7:0], credit_field[15:8],
                                received_carried[7:0], received_carried[15:8]};

    wire [63:0] next_word  = sending_sync ? sync_word1 :
                             word == 8'd1 ? report_word :
                             from_ram     ? ram_data : 64'd0;

    wire [63:0] patched = {newer[63:48], executed[7:0], executed[15:8], newer[31:16],
                           head_byte, session};

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= T_IDLE;
            from_ram     <= 1'b0;
            read_addr    <= 0;
            length       <= 8'd0;
            word         <= 8'd0;
            head_byte    <= 8'd0;
            older        <= 48'd0;
            newer        <= 64'd0;
            sending_sync <= 1'b0;
        end else if (state != T_IDLE && !tx_active) begin
            state <= T_IDLE;
        end else if (clear && (state == T_LOAD0 || state == T_LOAD1 || state == T_LOAD2)) begin
            // A frame not yet patched when the session ends would go out
            // with session 0 and acknowledge 0, so it is dropped. A frame
            // already in the MAC's FIFO is finished as it stands.
            state <= T_IDLE;
        end else begin
            case (state)
                T_IDLE: begin
                    word <= 8'd0;
                    if (start_sync) begin
                        from_ram     <= 1'b0;
                        sending_sync <= 1'b1;
                        length       <= 8'd2;
                        state        <= T_LOAD1;
                    end else if (start_ram) begin
                        from_ram     <= 1'b1;
                        sending_sync <= 1'b0;
                        read_addr    <= send_addr;
                        length       <= ram_short ? 8'd2 : frame_words[send_index];
                        head_byte    <= {frame_write[send_index] ? OP_WRITE_REPLY : OP_READ_REPLY,
                                         2'd0, frame_status[send_index]};
                        state        <= T_LOAD0;
                    end else if (start_ack) begin
                        from_ram     <= 1'b0;
                        sending_sync <= 1'b0;
                        length       <= 8'd2;
                        head_byte    <= {OP_ACK, 4'd0};
                        state        <= T_LOAD1;
                    end
                end
                T_LOAD0: begin
                    read_addr <= read_addr + 1;
                    state     <= T_LOAD1;
                end
                T_LOAD1: begin
                    if (from_ram) begin
                        newer     <= ram_data;
                        read_addr <= read_addr + 1;
                    end else begin
                        newer <= sending_sync ? sync_word0 : 64'd0;
                    end
                    state <= T_LOAD2;
                end
                T_LOAD2: begin
                    if (!sending_sync) begin
                        newer <= patched;
                    end
                    state <= T_SEND;
                end
                T_SEND: begin
                    if (consume) begin
                        word <= word + 8'd1;
                        if (word != 8'd0) begin
                            older <= newer[63:16];
                            newer <= next_word;
                            if (from_ram) begin
                                read_addr <= read_addr + 1;
                            end
                        end
                        if (finish) begin
                            state <= T_IDLE;
                        end
                    end
                end
                default: state <= T_IDLE;
            endcase
        end
    end

    assign ram_read      = state == T_LOAD0 || (state == T_LOAD1 && from_ram) ||
                           (consume && word != 8'd0 && from_ram);
    assign ram_read_addr = read_addr;

    assign sync_sent = finish && sending_sync;

    // ------------------------------------------------------------------------
    // Stream words
    // ------------------------------------------------------------------------

    // destination 02:00:00:00:01:0p, source 02:00:00:00:00:0p, EtherType 0x88B5
    wire [63:0] mac_word0 = {8'h00, 8'h02, LINK, 8'h01, 8'h00, 8'h00, 8'h00, 8'h02};
    wire [63:0] mac_word1 = {newer[15:0], 8'hB5, 8'h88, LINK, 8'h00, 8'h00, 8'h00};

    assign tx_valid = state == T_SEND;
    assign tx_data  = word == 8'd0 ? mac_word0 :
                      word == 8'd1 ? mac_word1 : {newer[15:0], older};
    assign tx_last  = word == length + 8'd1;
    assign tx_bytes = tx_last ? 4'd6 : 4'd8;

endmodule

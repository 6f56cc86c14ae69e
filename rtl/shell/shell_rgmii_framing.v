// ----------------------------------------------------------------------------
// shell_rgmii_framing.v  Link framing, sessions and receive buffer
// ----------------------------------------------------------------------------

module shell_rgmii_framing #(
    parameter [7:0] LINK          = 8'd0,
    parameter       US_CYCLES     = 50,
    parameter       TX_DEPTH_LOG2 = 9
) (
    input             clk,
    input             rst_n,

    // link state and holds
    input             mac_link_up,
    input             rx_hold,
    input             tx_hold,
    output            port_link_up,
    input             port_drained,

    // MAC receive stream
    input             rx_valid,
    input      [63:0] rx_data,
    input      [3:0]  rx_bytes,
    input             rx_last,
    input             rx_good,
    input             rx_active,

    // MAC transmit stream
    output            tx_valid,
    input             tx_ready,
    output     [63:0] tx_data,
    output     [3:0]  tx_bytes,
    output            tx_last,
    input             tx_active,
    input      [TX_DEPTH_LOG2:0] tx_level,

    // tenant AXI4 master
    output     [3:0]  m_awid,
    output     [47:0] m_awaddr,
    output     [7:0]  m_awlen,
    output     [2:0]  m_awsize,
    output     [1:0]  m_awburst,
    output     [7:0]  m_awuser,
    output            m_awvalid,
    input             m_awready,
    output     [63:0] m_wdata,
    output     [7:0]  m_wstrb,
    output            m_wlast,
    output            m_wvalid,
    input             m_wready,
    input      [3:0]  m_bid,
    input      [1:0]  m_bresp,
    input             m_bvalid,
    output            m_bready,
    output     [3:0]  m_arid,
    output     [47:0] m_araddr,
    output     [7:0]  m_arlen,
    output     [2:0]  m_arsize,
    output     [1:0]  m_arburst,
    output     [7:0]  m_aruser,
    output            m_arvalid,
    input             m_arready,
    input      [3:0]  m_rid,
    input      [63:0] m_rdata,
    input      [1:0]  m_rresp,
    input             m_rlast,
    input             m_rvalid,
    output            m_rready,

    // status
    output     [7:0]  session,
    output            session_open,
    output reg [15:0] bad_frames,
    output reg [15:0] dropped_frames,
    output reg [15:0] replays
);

    localparam [3:0] OP_ACK      = 4'd0;
    localparam [3:0] OP_READ     = 4'd1;
    localparam [3:0] OP_WRITE    = 4'd2;
    localparam [3:0] OP_SYNC_ACK = 4'd6;
    localparam [3:0] OP_RESTART  = 4'd7;

    // link-down time before the drained flag is trusted, longer than the
    // subsystem takes to decouple the port
    localparam DOWN_CYCLES = 64;
    localparam SYNC_US     = 100;

    // buffer sizes in 8-byte words, receive 1,024 and replay 2,048
    localparam RX_DEPTH_LOG2     = 10;
    localparam REPLAY_DEPTH_LOG2 = 11;

    localparam [RX_DEPTH_LOG2:0] RX_WORDS = 1 << RX_DEPTH_LOG2;

    // ========================================================================
    // Session control
    // ========================================================================

    localparam [1:0] S_DOWN = 2'd0;
    localparam [1:0] S_WAIT = 2'd1;
    localparam [1:0] S_OPEN = 2'd2;

    reg  [1:0]  link_state;
    reg  [7:0]  down_count;
    reg  [7:0]  proposal;
    reg  [7:0]  current;
    reg  [7:0]  last_session;
    reg  [15:0] last_executed;
    reg  [15:0] last_issued;
    reg         sync_request;
    reg  [12:0] sync_wait;
    reg         opened;
    reg         report_due;

    wire        restart_seen;
    wire        sync_ack_seen;
    wire        sync_sent;
    wire [15:0] executed;
    wire [15:0] issued;

    wire clear    = link_state == S_DOWN;
    wire is_open  = link_state == S_OPEN;
    wire drop     = !mac_link_up || rx_hold || restart_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_state    <= S_DOWN;
            down_count    <= 8'd0;
            proposal      <= 8'd0;
            current       <= 8'd0;
            last_session  <= 8'd0;
            last_executed <= 16'd0;
            last_issued   <= 16'd0;
            sync_request  <= 1'b0;
            sync_wait     <= 13'd0;
            opened        <= 1'b0;
            report_due    <= 1'b0;
        end else begin
            opened <= 1'b0;
            case (link_state)
                S_DOWN: begin
                    sync_request <= 1'b0;

                    // An operation can still be issued in the cycle of the
                    // drop, so the counts are taken one cycle later, before
                    // the clear takes effect.
                    if (report_due) begin
                        last_executed <= executed;
                        last_issued   <= issued;
                        report_due    <= 1'b0;
                    end
                    if (down_count != DOWN_CYCLES) begin
                        down_count <= down_count + 8'd1;
                    end else if (mac_link_up && !rx_hold && port_drained) begin
                        link_state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (drop) begin
                        link_state   <= S_DOWN;
                        down_count   <= 8'd0;
                    end else if (sync_ack_seen) begin
                        link_state   <= S_OPEN;
                        current      <= proposal;
                        last_session <= proposal;
                        opened       <= 1'b1;
                    end else if (!sync_request && (sync_wait == 13'd0 ||
                                                   sync_wait == SYNC_US * US_CYCLES)) begin
                        // a new number for every proposal, 1 to 255
                        proposal     <= proposal == 8'd255 ? 8'd1 : proposal + 8'd1;
                        sync_request <= 1'b1;
                        sync_wait    <= 13'd1;
                    end else if (sync_sent) begin
                        sync_request <= 1'b0;
                    end else if (!sync_request) begin
                        sync_wait <= sync_wait + 13'd1;
                    end
                end
                default: begin
                    if (drop) begin
                        link_state <= S_DOWN;
                        down_count <= 8'd0;
                        current    <= 8'd0;
                        report_due <= 1'b1;
                    end
                end
            endcase
            if (link_state != S_WAIT) begin
                sync_wait <= 13'd0;
            end
        end
    end

    assign port_link_up = link_state != S_DOWN;
    assign session      = current;
    assign session_open = is_open;

    // ========================================================================
    // Receive
    // ========================================================================

    // The operation header starts at byte 14 of the frame, so stored word j
    // is bytes 6 and 7 of stream word j+1 followed by bytes 0 to 5 of stream
    // word j+2. Data then lands 8-byte aligned in the receive buffer.

    reg  [7:0]  rx_word;
    reg  [10:0] rx_count;
    reg  [15:0] rx_prev;
    reg  [63:0] rx_head0;
    reg         rx_ethertype;
    reg  [15:0] rx_length;
    reg         rx_bad_op;

    reg  [RX_DEPTH_LOG2:0] rx_room;
    reg  [RX_DEPTH_LOG2:0] rx_write_ptr;
    reg  [15:0]            rx_expected;
    wire [RX_DEPTH_LOG2:0] rx_read_ptr;
    wire [RX_DEPTH_LOG2:0] rx_used = rx_write_ptr - rx_read_ptr;
    wire [RX_DEPTH_LOG2:0] rx_free = RX_WORDS - rx_used;

    wire [63:0] stored     = {rx_data[47:0], rx_prev};

    wire [3:0]  f_opcode   = rx_head0[15:12];
    wire [7:0]  f_session  = rx_head0[7:0];
    wire [15:0] f_seq      = {rx_head0[23:16], rx_head0[31:24]};
    wire [15:0] f_ack      = {rx_head0[39:32], rx_head0[47:40]};
    wire        f_write    = f_opcode == OP_WRITE;
    wire [7:0]  f_beats    = rx_length[10:3];

    // length and address checks from stream word 3
    wire [15:0] w3_length  = {rx_data[39:32], rx_data[47:40]};
    wire [11:0] w3_offset  = {rx_data[19:16], rx_data[31:24]};
    wire [12:0] w3_end     = {1'b0, w3_offset} + w3_length[12:0];
    wire        w3_bad     = w3_length < 16'd8 || w3_length > 16'd1024 ||
                             w3_length[2:0] != 3'd0 || w3_offset[2:0] != 3'd0 ||
                             w3_end > 13'd4096;

    // data word j = rx_word - 2 of a WRITE
    wire [7:0]  data_index = rx_word - 8'd2;
    wire        data_store = rx_word >= 8'd4 && f_write && !rx_bad_op &&
                             data_index < f_beats + 8'd2 &&
                             {{(RX_DEPTH_LOG2-7){1'b0}}, data_index} < rx_room;

    wire        rx_take    = rx_valid && rx_active;
    wire [10:0] rx_total   = rx_count + {7'd0, rx_bytes};

    wire        rx_store   = rx_take && ((rx_word == 8'd3 && rx_room >= 2) || data_store);

    wire [RX_DEPTH_LOG2-1:0] rx_store_addr = rx_write_ptr[RX_DEPTH_LOG2-1:0] +
                                             (rx_word == 8'd3 ? 1 : {{(RX_DEPTH_LOG2-8){1'b0}}, data_index});

    always @(posedge clk) begin
        if (!rst_n || !rx_active) begin
            rx_word      <= 8'd0;
            rx_count     <= 11'd0;
            rx_prev      <= 16'd0;
            rx_head0     <= 64'd0;
            rx_ethertype <= 1'b0;
            rx_length    <= 16'd0;
            rx_bad_op    <= 1'b0;
            rx_room      <= 0;
        end else if (rx_take) begin
            rx_prev <= rx_data[63:48];
            if (rx_last) begin
                rx_word  <= 8'd0;
                rx_count <= 11'd0;
            end else begin
                rx_word  <= rx_word == 8'hFF ? rx_word : rx_word + 8'd1;
                rx_count <= rx_total[10:0] < rx_count ? 11'h7FF : rx_total;
            end
            // The room is taken at the second word. The frame before can end
            // in the cycle ahead of the first word, and its words are
            // reserved two cycles after its end.
            if (rx_word == 8'd1) begin
                rx_room      <= rx_free;
                rx_ethertype <= rx_data[39:32] == 8'h88 && rx_data[47:40] == 8'hB5;
            end
            if (rx_word == 8'd2) begin
                rx_head0 <= stored;
            end
            if (rx_word == 8'd3) begin
                rx_length <= w3_length;
                rx_bad_op <= w3_bad;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of frame
    // ------------------------------------------------------------------------

    reg         end_valid;
    reg         end_good;
    reg         end_length_ok;

    // A WRITE frame is 30 bytes plus its data, or 60 bytes with pad.
    wire [10:0] write_total = rx_length[10:0] + 11'd30;
    wire [10:0] expect_total = write_total < 11'd60 ? 11'd60 : write_total;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_valid     <= 1'b0;
            end_good      <= 1'b0;
            end_length_ok <= 1'b0;
        end else begin
            end_valid     <= rx_take && rx_last;
            end_good      <= rx_good && rx_word >= 8'd3;
            end_length_ok <= rx_length[15:11] == 5'd0 && rx_total == expect_total;
        end
    end

    wire [3:0]  f_status   = (rx_bad_op || (f_write && !end_length_ok)) ? 4'd3 : 4'd0;
    wire [7:0]  f_need     = 8'd2 + ((f_write && f_status == 4'd0) ? f_beats : 8'd0);
    wire        f_ours     = end_good && rx_ethertype;
    wire        f_current  = is_open && f_session == current;
    wire        f_op       = f_opcode == OP_READ || f_opcode == OP_WRITE;
    wire        f_acked    = f_current && (f_op || f_opcode == OP_ACK);
    wire        f_accept   = f_current && f_op && f_seq == rx_expected &&
                             {{(RX_DEPTH_LOG2-7){1'b0}}, f_need} <= rx_room;

    wire        f_end      = end_valid && f_ours;
    assign restart_seen    = f_end && f_opcode == OP_RESTART && link_state != S_DOWN;
    assign sync_ack_seen   = f_end && f_opcode == OP_SYNC_ACK && link_state == S_WAIT &&
                             !sync_request && f_session == proposal;
    wire        used       = restart_seen || sync_ack_seen || (f_end && f_opcode == OP_ACK && f_current) ||
                             (f_end && f_accept);
    wire        accepted   = f_end && f_accept;
    wire        duplicate  = f_end && f_current && f_op && !f_accept;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            rx_write_ptr <= 0;
            rx_expected  <= 16'd0;
        end else if (accepted) begin
            rx_write_ptr <= rx_write_ptr + {{(RX_DEPTH_LOG2-7){1'b0}}, f_need};
            rx_expected  <= rx_expected + 16'd1;
        end
    end

    // Stored word 0 carries the check result in its status field and is
    // written once the frame is accepted, in the cycle after its last word,
    // when no data word can arrive.
    wire [63:0] head_word  = {rx_head0[63:12], f_status, rx_head0[7:0]};
    wire        ram_write  = accepted || rx_store;
    wire        unused     = &{1'b0, rx_head0[11:8]};
    wire [63:0] ram_data   = accepted ? head_word : stored;

    wire [RX_DEPTH_LOG2-1:0] ram_addr = accepted ? rx_write_ptr[RX_DEPTH_LOG2-1:0] : rx_store_addr;

    wire                     rx_read_enable;
    wire [RX_DEPTH_LOG2-1:0] rx_read_addr;
    wire [63:0]              rx_read_data;

    shell_rgmii_ram #(
        .WIDTH        (64),
        .DEPTH_LOG2   (RX_DEPTH_LOG2)
    ) u_receive_buffer (
        .clk          (clk),
        .write_enable (ram_write),
        .write_addr   (ram_addr),
        .write_data   (ram_data),
        .read_enable  (rx_read_enable),
        .read_addr    (rx_read_addr),
        .read_data    (rx_read_data)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire replay_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            bad_frames     <= 16'd0;
            dropped_frames <= 16'd0;
            replays        <= 16'd0;
        end else begin
            if (end_valid && !end_good) begin
                bad_frames <= bad_frames + 16'd1;
            end
            if (end_valid && end_good && !used) begin
                dropped_frames <= dropped_frames + 16'd1;
            end
            if (replay_event) begin
                replays <= replays + 16'd1;
            end
        end
    end

    // ========================================================================
    // Executor and transmitter
    // ========================================================================

    wire [REPLAY_DEPTH_LOG2:0]   free_words;
    wire                         free_slot;
    wire [REPLAY_DEPTH_LOG2-1:0] alloc_addr;
    wire [15:0] alloc_seq;
    wire        alloc;
    wire [7:0]  alloc_words;
    wire        alloc_write;
    wire        alloc_done;
    wire                         replay_write_enable;
    wire [REPLAY_DEPTH_LOG2-1:0] replay_write_addr;
    wire [63:0]                  replay_write_data;
    wire        read_complete;
    wire [4:0]  read_complete_index;
    wire [1:0]  read_complete_status;
    wire        write_complete;
    wire [4:0]  write_complete_index;
    wire [1:0]  write_complete_status;

    shell_rgmii_executor #(
        .RX_DEPTH_LOG2         (RX_DEPTH_LOG2),
        .REPLAY_DEPTH_LOG2     (REPLAY_DEPTH_LOG2)
    ) u_executor (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .clear                 (clear),
        .run                   (is_open),
        .rx_write_ptr          (rx_write_ptr),
        .rx_read_ptr           (rx_read_ptr),
        .rx_read_enable        (rx_read_enable),
        .rx_read_addr          (rx_read_addr),
        .rx_read_data          (rx_read_data),
        .replay_free_words     (free_words),
        .replay_free_slot      (free_slot),
        .alloc_addr            (alloc_addr),
        .alloc_seq             (alloc_seq),
        .alloc                 (alloc),
        .alloc_words           (alloc_words),
        .alloc_write           (alloc_write),
        .alloc_done            (alloc_done),
        .replay_write_enable   (replay_write_enable),
        .replay_write_addr     (replay_write_addr),
        .replay_write_data     (replay_write_data),
        .read_complete         (read_complete),
        .read_complete_index   (read_complete_index),
        .read_complete_status  (read_complete_status),
        .write_complete        (write_complete),
        .write_complete_index  (write_complete_index),
        .write_complete_status (write_complete_status),
        .issued                (issued),
        .m_awid                (m_awid),
        .m_awaddr              (m_awaddr),
        .m_awlen               (m_awlen),
        .m_awsize              (m_awsize),
        .m_awburst             (m_awburst),
        .m_awuser              (m_awuser),
        .m_awvalid             (m_awvalid),
        .m_awready             (m_awready),
        .m_wdata               (m_wdata),
        .m_wstrb               (m_wstrb),
        .m_wlast               (m_wlast),
        .m_wvalid              (m_wvalid),
        .m_wready              (m_wready),
        .m_bid                 (m_bid),
        .m_bresp               (m_bresp),
        .m_bvalid              (m_bvalid),
        .m_bready              (m_bready),
        .m_arid                (m_arid),
        .m_araddr              (m_araddr),
        .m_arlen               (m_arlen),
        .m_arsize              (m_arsize),
        .m_arburst             (m_arburst),
        .m_aruser              (m_aruser),
        .m_arvalid             (m_arvalid),
        .m_arready             (m_arready),
        .m_rid                 (m_rid),
        .m_rdata               (m_rdata),
        .m_rresp               (m_rresp),
        .m_rlast               (m_rlast),
        .m_rvalid              (m_rvalid),
        .m_rready              (m_rready)
    );

    shell_rgmii_transmit #(
        .LINK                  (LINK),
        .US_CYCLES             (US_CYCLES),
        .RX_DEPTH_LOG2         (RX_DEPTH_LOG2),
        .REPLAY_DEPTH_LOG2     (REPLAY_DEPTH_LOG2),
        .TX_DEPTH_LOG2         (TX_DEPTH_LOG2)
    ) u_transmit (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .clear                 (clear),
        .open                  (is_open),
        .session               (current),
        .free_words            (free_words),
        .free_slot             (free_slot),
        .alloc_addr            (alloc_addr),
        .alloc_seq             (alloc_seq),
        .alloc                 (alloc),
        .alloc_words           (alloc_words),
        .alloc_write           (alloc_write),
        .alloc_done            (alloc_done),
        .write_enable          (replay_write_enable),
        .write_addr            (replay_write_addr),
        .write_data            (replay_write_data),
        .read_complete         (read_complete),
        .read_complete_index   (read_complete_index),
        .read_complete_status  (read_complete_status),
        .write_complete        (write_complete),
        .write_complete_index  (write_complete_index),
        .write_complete_status (write_complete_status),
        .peer_ack_valid        (f_end && f_acked),
        .peer_ack              (f_ack),
        .ack_again             (duplicate || opened),
        .executed              (executed),
        .received              (rx_expected),
        .credit                (rx_free),
        .sync_request          (sync_request),
        .sync_session          (proposal),
        .sync_last_session     (last_session),
        .sync_last_executed    (last_executed),
        .sync_last_issued      (last_issued),
        .sync_sent             (sync_sent),
        .replay_event          (replay_event),
        .tx_valid              (tx_valid),
        .tx_ready              (tx_ready),
        .tx_data               (tx_data),
        .tx_bytes              (tx_bytes),
        .tx_last               (tx_last),
        .tx_active             (tx_active && !tx_hold),
        .tx_level              (tx_level)
    );

endmodule

// ----------------------------------------------------------------------------
// shell_rgmii_executor.v  Link operation executor, AXI4 master
// ----------------------------------------------------------------------------

module shell_rgmii_executor #(
    parameter RX_DEPTH_LOG2     = 10,
    parameter REPLAY_DEPTH_LOG2 = 11
) (
    input             clk,
    input             rst_n,
    input             clear,
    input             run,

    // receive buffer
    input      [RX_DEPTH_LOG2:0]       rx_write_ptr,
    output     [RX_DEPTH_LOG2:0]       rx_read_ptr,
    output                             rx_read_enable,
    output     [RX_DEPTH_LOG2-1:0]     rx_read_addr,
    input      [63:0]                  rx_read_data,

    // replay buffer allocation and writes
    input      [REPLAY_DEPTH_LOG2:0]   replay_free_words,
    input                              replay_free_slot,
    input      [REPLAY_DEPTH_LOG2-1:0] alloc_addr,
    input      [15:0]                  alloc_seq,
    output                             alloc,
    output     [7:0]                   alloc_words,
    output                             alloc_write,
    output                             alloc_done,
    output                             replay_write_enable,
    output     [REPLAY_DEPTH_LOG2-1:0] replay_write_addr,
    output     [63:0]                  replay_write_data,

    // completions
    output            read_complete,
    output     [4:0]  read_complete_index,
    output     [1:0]  read_complete_status,
    output            write_complete,
    output     [4:0]  write_complete_index,
    output     [1:0]  write_complete_status,
    output     [15:0] issued,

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
    output            m_rready
);

    localparam [3:0] OP_WRITE = 4'd2;
    localparam [3:0] STATUS_BAD = 4'd3;

    localparam [2:0] E_IDLE   = 3'd0;
    localparam [2:0] E_FETCH0 = 3'd1;
    localparam [2:0] E_FETCH1 = 3'd2;
    localparam [2:0] E_DECIDE = 3'd3;
    localparam [2:0] E_REPLY0 = 3'd4;
    localparam [2:0] E_REPLY1 = 3'd5;
    localparam [2:0] E_ISSUE  = 3'd6;
    localparam [2:0] E_READ1  = 3'd7;

    reg [2:0]               state;
    reg [RX_DEPTH_LOG2:0]   read_ptr;
    reg [RX_DEPTH_LOG2:0]   write_start;
    reg [63:0] head0;
    reg [63:0] head1;

    // ------------------------------------------------------------------------
    // Operation fields
    // ------------------------------------------------------------------------

    // Multi-byte header fields are sent most significant byte first.
    wire [47:0] op_addr   = {head1[7:0], head1[15:8], head1[23:16], head1[31:24],
                             head1[39:32], head1[47:40]};
    wire [15:0] op_length = {head1[55:48], head1[63:56]};
    wire        op_write  = head0[15:12] == OP_WRITE;
    wire        op_bad    = head0[11:8] == STATUS_BAD;
    wire [7:0]  op_beats  = op_length[10:3];
    wire [7:0]  op_len    = op_beats - 8'd1;
    wire [35:0] op_page   = op_addr[47:12];
    wire [8:0]  op_first  = op_addr[11:3];
    wire [9:0]  op_end    = {1'b0, op_first} + {2'd0, op_beats};

    // Replies of bad operations and writes are header only.
    wire [7:0]  reply_words = (op_bad || op_write) ? 8'd2 : op_beats + 8'd2;

    // ------------------------------------------------------------------------
    // Operations in execution
    // ------------------------------------------------------------------------

    // One entry per operation in execution. Reads and writes each answer in
    // their own order, which two queues of entry numbers keep. A WRITE takes
    // its entry when its reply is reserved and waits there for its AW, so a
    // READ behind a held WRITE meets its range.
    reg [7:0]  entry_valid;
    reg [7:0]  entry_write;
    reg [35:0] entry_page  [0:7];
    reg [8:0]  entry_first [0:7];
    reg [9:0]  entry_end   [0:7];
    reg [4:0]  entry_index [0:7];

    reg [REPLAY_DEPTH_LOG2-1:0] entry_start [0:7];

    reg [2:0]  read_order  [0:7];
    reg [2:0]  write_order [0:7];
    reg [2:0]  read_head;
    reg [2:0]  read_tail;
    reg [2:0]  write_head;
    reg [2:0]  write_tail;
    reg [2:0]  aw_next;
    reg [3:0]  read_count;
    reg [3:0]  write_count;
    reg [3:0]  aw_count;

    wire [2:0] read_entry  = read_order[read_head];
    wire [2:0] write_entry = write_order[write_head];
    wire       read_open   = read_count != 4'd0;
    wire       write_open  = write_count != 4'd0;

    // Free entry, and overlap with an entry of the other kind. Ranges are
    // in 8-byte words within the page, with an exclusive end.
    reg [2:0] free_entry;
    reg       range_busy;
    integer   k;

    always @(*) begin
        free_entry = 3'd0;
        range_busy = 1'b0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (!entry_valid[k]) begin
                free_entry = k[2:0];
            end
            if (entry_valid[k] && entry_write[k] != op_write && entry_page[k] == op_page &&
                {1'b0, entry_first[k]} < op_end && {1'b0, op_first} < entry_end[k]) begin
                range_busy = 1'b1;
            end
        end
    end

    // WRITEs wait for AW in order, and one passes its W beats at a time
    reg  w_busy;
    wire aw_held = aw_count != 4'd0;

    wire room      = replay_free_slot &&
                     replay_free_words >= {{(REPLAY_DEPTH_LOG2-7){1'b0}}, reply_words};
    wire can_issue = op_bad || (entry_valid != 8'hFF && !range_busy);

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    reg [4:0]  slot_index;
    reg [15:0] reserved;
    reg [15:0] issued_last;
    reg [7:0]  w_left;
    reg [7:0]  w_fetch;

    reg [REPLAY_DEPTH_LOG2-1:0] slot_start;
    reg [RX_DEPTH_LOG2-1:0]     w_addr;

    reg [47:0]              aw_addr;
    reg [7:0]               aw_len;
    reg [7:0]               aw_user;
    reg [RX_DEPTH_LOG2:0]   aw_start;
    reg [15:0]              aw_position;

    // AW fields of the held WRITEs by write queue slot, in LUT RAM. The slot
    // after the oldest refills the AW registers at its handshake.
    localparam HELD_BITS = 78 + RX_DEPTH_LOG2;

    reg  [HELD_BITS-1:0] held_fields [0:7];
    wire [HELD_BITS-1:0] held_next = held_fields[aw_next + 3'd1];

    reg [63:0] w_hold0;
    reg [63:0] w_hold1;
    reg [1:0]  w_count;
    reg        w_pending;
    reg [7:0]  r_beat;
    reg [1:0]  r_status;

    wire take_write = state == E_REPLY1 && op_write && !op_bad;
    wire ar_fire    = m_arvalid && m_arready;
    wire aw_fire    = m_awvalid && m_awready;
    wire w_fire     = m_wvalid && m_wready;
    wire r_fire     = m_rvalid && m_rready;
    wire b_fire     = m_bvalid && m_bready;

    // The receive buffer has one read port, so W data passes through a
    // two-word holding register. A W read that the register has room for
    // goes first. The header fetch takes the other cycles, also one in which
    // a full register would only refill behind a taken beat, so it never
    // waits for a whole WRITE and costs the W stream a cycle per header word.
    wire [1:0] w_occupied = w_count + {1'b0, w_pending};
    wire       w_room     = w_busy && w_fetch != 8'd0 && w_occupied != 2'd2;
    wire       w_refill   = w_busy && w_fetch != 8'd0 && w_fire;
    wire       fetch0_due = state == E_IDLE && run && read_ptr != rx_write_ptr;
    wire       fetch1_due = state == E_FETCH0 || state == E_READ1;
    wire       fetch0     = fetch0_due && !w_room;
    wire       fetch1     = fetch1_due && !w_room;
    wire       w_read     = w_room || (w_refill && !fetch0_due && !fetch1_due);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            state    <= E_IDLE;
            read_ptr <= 0;
            write_start <= 0;
            head0    <= 64'd0;
            head1    <= 64'd0;
            reserved    <= 16'd0;
            issued_last <= 16'd0;
            aw_addr     <= 48'd0;
            aw_len      <= 8'd0;
            aw_user     <= 8'd0;
            aw_start    <= 0;
            aw_position <= 16'd0;
            w_left   <= 8'd0;
            w_fetch  <= 8'd0;
            w_addr   <= 0;
            w_busy   <= 1'b0;
            slot_index <= 5'd0;
            slot_start <= 0;
        end else begin
            // AW of the oldest held WRITE, and the next one into its place
            if (aw_fire) begin
                write_start <= aw_start;
                w_left      <= aw_len + 8'd1;
                w_fetch     <= aw_len + 8'd1;
                w_addr      <= aw_start[RX_DEPTH_LOG2-1:0] + 2;
                w_busy      <= 1'b1;
                if (issued_last == aw_position) begin
                    issued_last <= aw_position + 16'd1;
                end
                if (aw_count != 4'd1) begin
                    {aw_addr[47:3], aw_len, aw_user, aw_start, aw_position} <= held_next;
                end
            end

            case (state)
                E_IDLE: begin
                    if (fetch0) begin
                        state <= E_FETCH0;
                    end
                end
                E_FETCH0: begin
                    head0 <= rx_read_data;
                    state <= fetch1 ? E_FETCH1 : E_READ1;
                end
                E_READ1: begin
                    if (fetch1) begin
                        state <= E_FETCH1;
                    end
                end
                E_FETCH1: begin
                    head1 <= rx_read_data;
                    state <= E_DECIDE;
                end
                E_DECIDE: begin
                    if (room && can_issue) begin
                        state <= E_REPLY0;
                    end
                end
                E_REPLY0: begin
                    slot_index <= alloc_seq[4:0];
                    slot_start <= alloc_addr;
                    state      <= E_REPLY1;
                end
                E_REPLY1: begin
                    reserved <= reserved + 16'd1;
                    if (op_bad) begin
                        read_ptr    <= read_ptr + 2;
                        issued_last <= reserved + 16'd1;
                        state       <= E_IDLE;
                    end else if (op_write) begin
                        read_ptr <= read_ptr + {{(RX_DEPTH_LOG2-7){1'b0}}, op_beats} + 2;
                        state    <= E_IDLE;
                        if (!aw_held || (aw_fire && aw_count == 4'd1)) begin
                            aw_addr     <= op_addr;
                            aw_len      <= op_len;
                            aw_user     <= head0[63:56];
                            aw_start    <= read_ptr;
                            aw_position <= reserved;
                        end
                    end else begin
                        state <= E_ISSUE;
                    end
                end
                E_ISSUE: begin
                    if (ar_fire) begin
                        read_ptr    <= read_ptr + 2;
                        issued_last <= reserved;
                        state       <= E_IDLE;
                    end
                end
                default: state <= E_IDLE;
            endcase

            // W reads
            if (w_read) begin
                w_fetch <= w_fetch - 8'd1;
                w_addr  <= w_addr + 1;
            end

            // W beats
            if (w_fire) begin
                w_left <= w_left - 8'd1;
                if (w_left == 8'd1) begin
                    w_busy <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // W holding register
    // ------------------------------------------------------------------------

    // w_hold0 is the beat on the bus and w_hold1 the one behind it. A word
    // enters the cycle after its read.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            w_count   <= 2'd0;
            w_pending <= 1'b0;
        end else begin
            w_pending <= w_read;
            w_count   <= w_count + {1'b0, w_pending} - {1'b0, w_fire};
        end
    end

    always @(posedge clk) begin
        if (w_fire) begin
            w_hold0 <= w_count == 2'd2 ? w_hold1 : rx_read_data;
        end else if (w_pending && w_count == 2'd0) begin
            w_hold0 <= rx_read_data;
        end
        if (w_pending && w_count == 2'd1 && !w_fire) begin
            w_hold1 <= rx_read_data;
        end
    end

    // The SYNC report names the first operation not issued. That is the held
    // WRITE while it waits at AW, even when READs behind it have been issued,
    // because those changed nothing and the WRITE never ran.
    assign issued = aw_held ? aw_position : issued_last;

    // Words are freed in sequence order, so an operation released while a
    // WRITE waits at AW or its W beats pass keeps its words until the WRITE's
    // last beat is taken.
    assign rx_read_ptr    = w_busy  ? write_start :
                            aw_held ? aw_start : read_ptr;
    assign rx_read_enable = w_read || fetch0 || fetch1;
    assign rx_read_addr   = w_read ? w_addr :
                            fetch1 ? read_ptr[RX_DEPTH_LOG2-1:0] + 1 :
                                     read_ptr[RX_DEPTH_LOG2-1:0];

    // ------------------------------------------------------------------------
    // Reply headers
    // ------------------------------------------------------------------------

    // Session, opcode, status and acknowledge are filled in as the frame is
    // sent, so the stored header carries the sequence, tag, stream, address
    // and length.
    wire [63:0] reply_head0 = {head0[63:48], 16'd0, alloc_seq[7:0], alloc_seq[15:8], 16'd0};

    assign replay_write_enable = state == E_REPLY0 || state == E_REPLY1 ||
                                 (r_fire && read_open);
    assign replay_write_addr   = state == E_REPLY0 ? alloc_addr :
                                 state == E_REPLY1 ? slot_start + 1 :
                                 entry_start[read_entry] + {{(REPLAY_DEPTH_LOG2-8){1'b0}}, r_beat} + 2;
    assign replay_write_data   = state == E_REPLY0 ? reply_head0 :
                                 state == E_REPLY1 ? head1 : m_rdata;

    assign alloc       = state == E_REPLY1;
    assign alloc_words = reply_words;
    assign alloc_write = op_write;
    assign alloc_done  = op_bad;

    // ------------------------------------------------------------------------
    // Address channels
    // ------------------------------------------------------------------------

    // Valid signals fall as soon as the session ends, without waiting for a
    // handshake, because the decoupled port takes nothing more. The oldest
    // held WRITE waits in the AW registers and the others in the held field
    // RAM, so the operations behind them are fetched and issued meanwhile.
    // AW is offered only once the W beats of the WRITE before it have passed.
    wire issuing = state == E_ISSUE && run;

    assign m_arid    = 4'd0;
    assign m_araddr  = op_addr;
    assign m_arlen   = op_len;
    assign m_arsize  = 3'd3;
    assign m_arburst = 2'd1;
    assign m_aruser  = head0[63:56];
    assign m_arvalid = issuing;

    assign m_awid    = 4'd1;
    assign m_awaddr  = aw_addr;
    assign m_awlen   = aw_len;
    assign m_awsize  = 3'd3;
    assign m_awburst = 2'd1;
    assign m_awuser  = aw_user;
    assign m_awvalid = aw_held && !w_busy && run;

    assign m_wdata  = w_hold0;
    assign m_wstrb  = 8'hFF;
    assign m_wlast  = w_left == 8'd1;
    assign m_wvalid = w_count != 2'd0 && run;

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    // Beats are written into the reply frame as they come. The replay buffer
    // write port is taken by the reply header in E_REPLY0 and E_REPLY1, so R
    // waits then. Outside a session every response is taken and ignored,
    // except in reset.
    assign m_rready = rst_n && (!run || (state != E_REPLY0 && state != E_REPLY1));
    assign m_bready = rst_n;

    function [1:0] resp_status;
        input [1:0] resp;
        begin
            case (resp)
                2'b10:   resp_status = 2'd1;
                2'b11:   resp_status = 2'd2;
                default: resp_status = 2'd0;
            endcase
        end
    endfunction

    wire [1:0] beat_status  = resp_status(m_rresp);
    wire [1:0] burst_status = (r_status == 2'd2 || beat_status == 2'd2) ? 2'd2 :
                              (r_status == 2'd1 || beat_status == 2'd1) ? 2'd1 : 2'd0;

    wire r_end = run && r_fire && m_rlast && read_open;
    wire b_end = run && b_fire && write_open;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            r_beat   <= 8'd0;
            r_status <= 2'd0;
        end else if (run && r_fire && read_open) begin
            if (m_rlast) begin
                r_beat   <= 8'd0;
                r_status <= 2'd0;
            end else begin
                r_beat   <= r_beat + 8'd1;
                r_status <= burst_status;
            end
        end
    end

    assign read_complete         = r_end;
    assign read_complete_index   = entry_index[read_entry];
    assign read_complete_status  = burst_status;
    assign write_complete        = b_end;
    assign write_complete_index  = entry_index[write_entry];
    assign write_complete_status = resp_status(m_bresp);

    // ------------------------------------------------------------------------
    // Execution table
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            entry_valid <= 8'd0;
            entry_write <= 8'd0;
            read_head   <= 3'd0;
            read_tail   <= 3'd0;
            write_head  <= 3'd0;
            write_tail  <= 3'd0;
            aw_next     <= 3'd0;
            read_count  <= 4'd0;
            write_count <= 4'd0;
            aw_count    <= 4'd0;
        end else begin
            if (ar_fire || take_write) begin
                entry_valid[free_entry] <= 1'b1;
                entry_write[free_entry] <= take_write;
                entry_page[free_entry]  <= op_page;
                entry_first[free_entry] <= op_first;
                entry_end[free_entry]   <= op_end;
                entry_index[free_entry] <= slot_index;
                entry_start[free_entry] <= slot_start;
            end
            if (ar_fire) begin
                read_order[read_tail] <= free_entry;
                read_tail             <= read_tail + 3'd1;
            end
            if (take_write) begin
                write_order[write_tail] <= free_entry;
                write_tail              <= write_tail + 3'd1;
            end
            if (aw_fire) begin
                aw_next <= aw_next + 3'd1;
            end
            if (r_end) begin
                entry_valid[read_entry] <= 1'b0;
                read_head               <= read_head + 3'd1;
            end
            if (b_end) begin
                entry_valid[write_entry] <= 1'b0;
                write_head               <= write_head + 3'd1;
            end
            read_count  <= read_count + {3'd0, ar_fire} - {3'd0, r_end};
            write_count <= write_count + {3'd0, take_write} - {3'd0, b_end};
            aw_count    <= aw_count + {3'd0, take_write} - {3'd0, aw_fire};
        end
    end

    // Held WRITE fields
    always @(posedge clk) begin
        if (take_write) begin
            held_fields[write_tail] <= {op_addr[47:3], op_len, head0[63:56], read_ptr, reserved};
        end
    end

    wire unused = &{1'b0, m_rid, m_bid, op_length[15:11], op_length[2:0], head0[47:16],
                    head0[7:0]};

endmodule

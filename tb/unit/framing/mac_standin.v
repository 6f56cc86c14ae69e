// ----------------------------------------------------------------------------
// mac_standin.v  Stream-level stand-in for the RGMII MAC
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The bench fills the receive queue and empties the transmit queue through
// the tasks below, and sets link, rx_on, tx_on, tx_ready_percent and
// tx_line_rate.
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHTRUNC

module shell_rgmii_mac #(
    parameter TX_DEPTH_LOG2 = 9
) (
    input             core_clk,
    input             core_rst_n,
    input             eth_tx_clk,
    input             eth_tx90_clk,
    input             eth_tx_rst_n,
    input             eth_tx90_rst_n,
    input             eth_rx_clk,
    input             eth_rx_rst_n,
    output            rgmii_txc,
    output            rgmii_tx_ctl,
    output     [3:0]  rgmii_txd,
    input             rgmii_rx_ctl,
    input      [3:0]  rgmii_rxd,
    output            link_up,
    output reg [15:0] rx_frames,
    output reg        rx_valid,
    output reg [63:0] rx_data,
    output reg [3:0]  rx_bytes,
    output reg        rx_last,
    output reg        rx_good,
    output            rx_active,
    input             tx_valid,
    output reg        tx_ready,
    input      [63:0] tx_data,
    input      [3:0]  tx_bytes,
    input             tx_last,
    output            tx_active,
    output reg [TX_DEPTH_LOG2:0] tx_level,
    output reg [15:0] tx_underruns
);

    assign rgmii_txc    = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd    = 4'd0;

    // ------------------------------------------------------------------------
    // Bench controls
    // ------------------------------------------------------------------------

    reg        link;
    reg        rx_on;
    reg        tx_on;
    reg        tx_line_rate;
    integer    tx_ready_percent;
    integer    rx_gap_max;

    initial begin
        link             = 1'b0;
        rx_on            = 1'b1;
        tx_on            = 1'b1;
        tx_line_rate     = 1'b0;
        tx_ready_percent = 70;
        rx_gap_max       = 3;
    end

    assign link_up   = link;
    assign rx_active = link && rx_on;
    assign tx_active = tx_on;

    // ------------------------------------------------------------------------
    // Receive queue
    // ------------------------------------------------------------------------

    localparam RX_BYTES  = 65536;
    localparam RX_FRAMES = 256;
    localparam RX_DONE   = 4096;

    reg [7:0] rx_mem [0:RX_BYTES-1];
    integer   rx_frame_len  [0:RX_FRAMES-1];
    reg       rx_frame_good [0:RX_FRAMES-1];
    integer   rx_put_ptr;
    integer   rx_put_start;
    integer   rx_get_ptr;
    integer   rx_head;
    integer   rx_tail;
    integer   rx_pos;
    integer   rx_gap;
    reg [63:0] rx_word;
    integer   b;

    // time at which the last word of queued frame n was handed over, by n
    // modulo RX_DONE, 0 until then
    integer   rx_done_ns [0:RX_DONE-1];

    initial begin
        rx_put_ptr   = 0;
        rx_put_start = 0;
        rx_get_ptr   = 0;
        rx_head      = 0;
        rx_tail      = 0;
        rx_pos       = 0;
        rx_gap       = 0;
    end

    task rx_put;
        input [7:0] value;
        begin
            rx_mem[rx_put_ptr % RX_BYTES] = value;
            rx_put_ptr = rx_put_ptr + 1;
        end
    endtask

    task rx_end;
        input good;
        begin
            rx_frame_len[rx_tail % RX_FRAMES]  = rx_put_ptr - rx_put_start;
            rx_frame_good[rx_tail % RX_FRAMES] = good;
            rx_done_ns[rx_tail % RX_DONE]      = 0;
            rx_tail      = rx_tail + 1;
            rx_put_start = rx_put_ptr;
        end
    endtask

    function integer rx_pending;
        input dummy;
        begin
            rx_pending = rx_tail - rx_head;
        end
    endfunction

    // One word every one to four cycles, as a MAC at 125 MB/s would give
    // with some jitter in the crossing.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            rx_valid  <= 1'b0;
            rx_last   <= 1'b0;
            rx_good   <= 1'b0;
            rx_bytes  <= 4'd0;
            rx_data   <= 64'd0;
            rx_frames <= 16'd0;
        end else begin
            rx_valid <= 1'b0;
            rx_last  <= 1'b0;
            rx_good  <= 1'b0;
            if (!rx_active) begin
                // frames queued while the receiver is off are lost
                if (rx_head != rx_tail) begin
                    rx_get_ptr = rx_get_ptr + rx_frame_len[rx_head % RX_FRAMES] - rx_pos;
                    rx_head    = rx_head + 1;
                    rx_pos     = 0;
                end
            end else if (rx_gap > 0) begin
                rx_gap = rx_gap - 1;
            end else if (rx_head != rx_tail) begin
                if (rx_pos == 0) rx_frames <= rx_frames + 16'd1;
                rx_word = 64'd0;
                for (b = 0; b < 8; b = b + 1) begin
                    if (rx_pos + b < rx_frame_len[rx_head % RX_FRAMES]) begin
                        rx_word[b*8 +: 8] = rx_mem[(rx_get_ptr + b) % RX_BYTES];
                    end
                end
                rx_data  <= rx_word;
                rx_valid <= 1'b1;
                if (rx_pos + 8 >= rx_frame_len[rx_head % RX_FRAMES]) begin
                    rx_bytes   <= rx_frame_len[rx_head % RX_FRAMES] - rx_pos;
                    rx_last    <= 1'b1;
                    rx_good    <= rx_frame_good[rx_head % RX_FRAMES];
                    rx_done_ns[rx_head % RX_DONE] = $time;
                    rx_get_ptr = rx_get_ptr + rx_frame_len[rx_head % RX_FRAMES] - rx_pos;
                    rx_head    = rx_head + 1;
                    rx_pos     = 0;
                    rx_gap     = 3 + $urandom % 4;
                end else begin
                    rx_bytes   <= 4'd8;
                    rx_get_ptr = rx_get_ptr + 8;
                    rx_pos     = rx_pos + 8;
                    rx_gap     = $urandom % (rx_gap_max + 1);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transmit queue
    // ------------------------------------------------------------------------

    localparam TX_BYTES  = 262144;
    localparam TX_FRAMES = 1024;

    reg [7:0] tx_mem [0:TX_BYTES-1];
    integer   tx_frame_start [0:TX_FRAMES-1];
    integer   tx_frame_len   [0:TX_FRAMES-1];
    integer   tx_frame_time  [0:TX_FRAMES-1];
    integer   tx_frame_queued [0:TX_FRAMES-1];
    integer   tx_put_ptr;
    integer   tx_start;
    integer   tx_head;
    integer   tx_tail;
    reg       tx_in_frame;
    reg       tx_offered;
    integer   tx_offer_ns;
    reg       tx_ready_q;
    integer   tx_gaps;
    integer   tx_cut;

    // FIFO model, words of each frame not yet on the wire
    localparam FIFO_FRAMES = 64;

    integer   fifo_words;
    integer   fifo_frame_words [0:FIFO_FRAMES-1];
    integer   fifo_head;
    integer   fifo_tail;
    integer   wire_ns;

    initial begin
        tx_put_ptr  = 0;
        tx_start    = 0;
        tx_head     = 0;
        tx_tail     = 0;
        tx_in_frame = 1'b0;
        tx_offered  = 1'b0;
        tx_offer_ns = 0;
        tx_gaps     = 0;
        tx_cut      = 0;
        fifo_words  = 0;
        fifo_head   = 0;
        fifo_tail   = 0;
        wire_ns     = 0;
        fifo_frame_words[0] = 0;
    end

    // With tx_line_rate set, the words taken wait in a model of the MAC's
    // FIFO that the wire empties at 125 MB/s, a word in 64 ns and 24 byte
    // times between frames, tx_ready follows its room and tx_level its
    // words. Otherwise tx_level stays 0. Each frame keeps the words queued
    // ahead of its first one.
    task fifo_drain;
        reg more;
        begin
            wire_ns = wire_ns + 20;
            more    = 1'b1;
            while (more) begin
                if (fifo_head != fifo_tail && fifo_frame_words[fifo_head % FIFO_FRAMES] == 0) begin
                    fifo_head = fifo_head + 1;
                    wire_ns   = wire_ns - 192;
                end else if (wire_ns >= 64 && fifo_frame_words[fifo_head % FIFO_FRAMES] > 0) begin
                    wire_ns    = wire_ns - 64;
                    fifo_words = fifo_words - 1;
                    fifo_frame_words[fifo_head % FIFO_FRAMES] = fifo_frame_words[fifo_head % FIFO_FRAMES] - 1;
                end else begin
                    more = 1'b0;
                end
            end
            if (fifo_words == 0 && wire_ns > 0) wire_ns = 0;
        end
    endtask

    task fifo_clear;
        begin
            fifo_words = 0;
            fifo_head  = 0;
            fifo_tail  = 0;
            wire_ns    = 0;
            fifo_frame_words[0] = 0;
        end
    endtask

    // A frame whose words are not back to back would run the real MAC's
    // FIFO dry, so every gap with tx_ready high is counted. A frame's time
    // is the cycle in which its first word is offered, whatever tx_ready.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            tx_ready     <= 1'b0;
            tx_level     <= 0;
            tx_underruns <= 16'd0;
            tx_ready_q   = 1'b0;
            fifo_clear;
        end else begin
            fifo_drain;
            if (tx_on && tx_valid && !tx_in_frame && !tx_offered) begin
                tx_offered  = 1'b1;
                tx_offer_ns = $time;
            end
            if (!tx_on) begin
                if (tx_in_frame) tx_cut = tx_cut + 1;
                tx_in_frame = 1'b0;
                tx_offered  = 1'b0;
                tx_put_ptr  = tx_start;
                fifo_clear;
            end else if (tx_valid && tx_ready) begin
                for (b = 0; b < 8; b = b + 1) begin
                    if (b < tx_bytes) begin
                        tx_mem[tx_put_ptr % TX_BYTES] = tx_data[b*8 +: 8];
                        tx_put_ptr = tx_put_ptr + 1;
                    end
                end
                if (tx_bytes != 4'd8 && !tx_last) tx_gaps = tx_gaps + 1;
                if (!tx_in_frame) begin
                    tx_frame_time[tx_tail % TX_FRAMES]   = tx_offer_ns;
                    tx_frame_queued[tx_tail % TX_FRAMES] = fifo_words;
                end
                tx_in_frame = 1'b1;
                if (tx_line_rate) begin
                    fifo_words = fifo_words + 1;
                    fifo_frame_words[fifo_tail % FIFO_FRAMES] = fifo_frame_words[fifo_tail % FIFO_FRAMES] + 1;
                    if (tx_last) begin
                        fifo_tail = fifo_tail + 1;
                        fifo_frame_words[fifo_tail % FIFO_FRAMES] = 0;
                    end
                end
                if (tx_last) begin
                    tx_frame_start[tx_tail % TX_FRAMES] = tx_start;
                    tx_frame_len[tx_tail % TX_FRAMES]   = tx_put_ptr - tx_start;
                    tx_tail     = tx_tail + 1;
                    tx_start    = tx_put_ptr;
                    tx_in_frame = 1'b0;
                    tx_offered  = 1'b0;
                end
            end else if (tx_in_frame && tx_ready && !tx_valid) begin
                tx_gaps      = tx_gaps + 1;
                tx_underruns <= tx_underruns + 16'd1;
            end
            if (tx_line_rate)
                tx_ready <= tx_on && fifo_words < 500;
            else
                tx_ready <= tx_on && (($urandom % 100) < tx_ready_percent);
            tx_level <= tx_line_rate ? fifo_words : 0;
        end
    end

    function integer tx_pending;
        input dummy;
        begin
            tx_pending = tx_tail - tx_head;
        end
    endfunction

    function [7:0] tx_byte;
        input integer index;
        begin
            tx_byte = tx_mem[(tx_frame_start[tx_head % TX_FRAMES] + index) % TX_BYTES];
        end
    endfunction

    function integer tx_length;
        input dummy;
        begin
            tx_length = tx_frame_len[tx_head % TX_FRAMES];
        end
    endfunction

    function integer tx_time;
        input dummy;
        begin
            tx_time = tx_frame_time[tx_head % TX_FRAMES];
        end
    endfunction

    function integer tx_queued;
        input dummy;
        begin
            tx_queued = tx_frame_queued[tx_head % TX_FRAMES];
        end
    endfunction

    task tx_pop;
        begin
            tx_head = tx_head + 1;
        end
    endtask

endmodule

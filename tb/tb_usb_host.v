// ----------------------------------------------------------------------------
// tb_usb_host.v  Synchronous USB FIFO device, host side
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_usb_host #(
    parameter real PERIOD = 10.0,
    parameter real T_CO   = 3.0,
    parameter real T_SU   = 1.0,
    parameter      DEPTH  = 16384
) (
    output reg        usb_clk,
    inout      [31:0] usb_data,
    inout      [3:0]  usb_be,
    output reg        usb_rxf_n,
    output reg        usb_txe_n,
    input             usb_rd_n,
    input             usb_wr_n,
    input             usb_oe_n
);

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    // down: host to FPGA, up: FPGA to host
    reg  [31:0] down_word [0:DEPTH-1];
    reg  [31:0] up_word   [0:DEPTH-1];
    integer     down_head;
    integer     down_tail;
    integer     up_head;
    integer     up_tail;
    integer     words_down;
    integer     words_up;
    real        up_time   [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // Event words
    // ------------------------------------------------------------------------

    // An event word may arrive wherever a response header is due, and is
    // taken there with its arrival time. In a data position it is counted as
    // an event inside a response when event_strict is set, because a data or
    // closing word can carry the same value.
    localparam [31:0] EVENT_WORD = 32'hFF00_0000;
    localparam        EVENT_LOG  = 256;

    real        last_arrival;
    real        header_arrival;
    real        event_arrival [0:EVENT_LOG-1];
    real        header_log    [0:EVENT_LOG-1];
    integer     headers_taken;
    integer     events_taken;
    integer     events_inside;
    reg         event_strict;

    initial begin
        last_arrival   = 0.0;
        header_arrival = 0.0;
        events_taken   = 0;
        headers_taken  = 0;
        events_inside  = 0;
        event_strict   = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Stall controls, set by the bench
    // ------------------------------------------------------------------------

    integer     rx_stall_percent;
    integer     tx_stall_percent;
    reg         tx_hold;
    integer     take_limit;
    real        taken_time;
    reg         check_enable;
    reg  [31:0] random_state;
    integer     error_count;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    reg  [31:0] present_word;
    assign usb_data = (usb_oe_n === 1'b0) ? present_word : 32'bz;
    assign usb_be   = (usb_oe_n === 1'b0) ? 4'hF : 4'bz;

    reg         sample_rd_n;
    reg         sample_wr_n;
    reg         sample_oe_n;
    reg         sample_oe_n_last;
    reg  [31:0] sample_data;
    reg  [3:0]  sample_be;

    initial begin
        down_head        = 0;
        down_tail        = 0;
        up_head          = 0;
        up_tail          = 0;
        words_down       = 0;
        words_up         = 0;
        rx_stall_percent = 0;
        tx_stall_percent = 0;
        tx_hold          = 1'b0;
        take_limit       = 0;
        taken_time       = 0.0;
        check_enable     = 1'b0;
        random_state     = 32'h1234_5678;
        error_count      = 0;
        present_word     = 32'd0;
        usb_clk          = 1'b0;
        usb_rxf_n        = 1'b1;
        usb_txe_n        = 1'b1;
        sample_oe_n_last = 1'b1;
    end

    function [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    function stall(input integer percent);
        begin
            random_state = next_random(random_state);
            stall = (percent > 0) && ((random_state % 100) < percent);
        end
    endfunction

    task protocol_error(input [8*64-1:0] text);
        begin
            error_count = error_count + 1;
            if (error_count <= 20)
                $display("%0.1f ns  usb_host: ERROR %0s", $realtime, text);
        end
    endtask

    // FPGA outputs are sampled T_SU before each rising edge, device outputs
    // change T_CO after it.
    always begin
        #(PERIOD / 2.0 - T_SU);
        sample_rd_n = usb_rd_n;
        sample_wr_n = usb_wr_n;
        sample_oe_n = usb_oe_n;
        sample_data = usb_data;
        sample_be   = usb_be;
        #(T_SU);
        usb_clk = 1'b1;
        edge_actions;
        #(T_CO);
        update_outputs;
        #(PERIOD / 2.0 - T_CO);
        usb_clk = 1'b0;
    end

    task edge_actions;
        begin
            if (check_enable) begin
                if (sample_rd_n !== 1'b0 && sample_rd_n !== 1'b1 ||
                    sample_wr_n !== 1'b0 && sample_wr_n !== 1'b1 ||
                    sample_oe_n !== 1'b0 && sample_oe_n !== 1'b1)
                    protocol_error("unknown level on RD_n, WR_n or OE_n");
                if (sample_oe_n === 1'b0 && sample_wr_n === 1'b0)
                    protocol_error("WR_n asserted while OE_n asserted");
                if (sample_rd_n === 1'b0 && sample_oe_n_last !== 1'b0)
                    protocol_error("RD_n asserted without OE_n in the cycle before");
            end

            // receive: a word leaves the device
            if (sample_rd_n === 1'b0 && usb_rxf_n === 1'b0 && down_head != down_tail) begin
                down_head  = (down_head + 1) % DEPTH;
                words_down = words_down + 1;
            end

            // transmit: a word enters the device
            if (sample_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
                if (check_enable && sample_be !== 4'hF)
                    protocol_error("byte enables not all set on a transmitted word");
                if ((up_tail + 1) % DEPTH == up_head)
                    protocol_error("device receive queue overflow");
                else begin
                    up_word[up_tail] = sample_data;
                    up_time[up_tail] = $realtime;
                    up_tail  = (up_tail + 1) % DEPTH;
                    words_up = words_up + 1;
                end
                taken_time = $realtime;

                // take_limit words, then hold
                if (take_limit > 0) begin
                    take_limit = take_limit - 1;
                    if (take_limit == 0) tx_hold = 1'b1;
                end
            end
            sample_oe_n_last = sample_oe_n;
        end
    endtask

    task update_outputs;
        integer room;
        begin
            usb_rxf_n    = (down_head == down_tail) || stall(rx_stall_percent);
            present_word = (down_head != down_tail) ? down_word[down_head] : 32'hDEAD_0000;
            room         = (up_head - up_tail - 1 + DEPTH) % DEPTH;
            usb_txe_n    = tx_hold || room < 8 || stall(tx_stall_percent);
        end
    endtask

    // ------------------------------------------------------------------------
    // Bench side
    // ------------------------------------------------------------------------

    task send_word(input [31:0] word);
        begin
            while ((down_tail + 1) % DEPTH == down_head) @(posedge usb_clk);
            down_word[down_tail] = word;
            down_tail = (down_tail + 1) % DEPTH;
        end
    endtask

    task receive_word(output [31:0] word);
        begin
            while (up_head == up_tail) @(posedge usb_clk);
            word         = up_word[up_head];
            last_arrival = up_time[up_head];
            up_head      = (up_head + 1) % DEPTH;
        end
    endtask

    // event words at a header position
    task log_event;
        begin
            event_arrival[events_taken % EVENT_LOG] = last_arrival;
            events_taken = events_taken + 1;
        end
    endtask

    task take_event;
        reg [31:0] word;
        begin
            receive_word(word);
            log_event;
        end
    endtask

    task receive_header(output [31:0] word);
        begin
            receive_word(word);
            while (word == EVENT_WORD) begin
                log_event;
                receive_word(word);
            end
            header_arrival = last_arrival;
            header_log[headers_taken % EVENT_LOG] = last_arrival;
            headers_taken = headers_taken + 1;
        end
    endtask

    task receive_data(output [31:0] word);
        begin
            receive_word(word);
            if (word == EVENT_WORD && event_strict) begin
                events_inside = events_inside + 1;
                protocol_error("event word inside a response");
            end
        end
    endtask

    // true when the oldest word not yet received is an event word
    function event_waiting(input integer unused);
        event_waiting = up_head != up_tail && up_word[up_head] == EVENT_WORD;
    endfunction

    function integer up_count(input integer unused);
        up_count = (up_tail - up_head + DEPTH) % DEPTH;
    endfunction

    task flush;
        begin
            down_head = down_tail;
            up_head   = up_tail;
        end
    endtask

endmodule

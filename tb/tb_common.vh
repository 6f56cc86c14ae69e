// ----------------------------------------------------------------------------
// tb_common.vh  Constants and error reporting for the top bench
// ----------------------------------------------------------------------------

    // ========================================================================
    // Constants
    // ========================================================================

    localparam F_STREAM      = 4'd1;
    localparam F_CONTEXT     = 4'd2;
    localparam F_UNSUPPORTED = 4'd3;
    localparam F_PAGE_CROSS  = 4'd4;
    localparam F_VWINDOW     = 4'd5;
    localparam F_TRANSLATION = 4'd6;
    localparam F_DESCRIPTOR  = 4'd7;
    localparam F_ADDRESS     = 4'd8;
    localparam F_PERMISSION  = 4'd9;
    localparam F_OWINDOW     = 4'd10;
    localparam F_DECOUPLE    = 4'd11;
    localparam F_LINK        = 4'd12;
    localparam F_CHANNEL     = 4'd13;

    localparam RESP_OKAY     = 2'd0;
    localparam RESP_SLVERR   = 2'd2;
    localparam RESP_DECERR   = 2'd3;

    localparam [47:0] DRAM_BYTES   = 48'h0000_0800_0000;
    localparam [47:0] SHADOW_BYTES = MEM_WORDS * 8;

    // physical memory plan of the bench
    localparam [47:0] HOST_AREA  = 48'h0000_0000_0000;
    localparam [47:0] TABLE_AREA = 48'h0000_0010_0000;
    localparam [47:0] TABLE_END  = 48'h0000_0020_0000;
    localparam [47:0] DATA_AREA  = 48'h0000_0020_0000;

    // ========================================================================
    // Reporting
    // ========================================================================

    reg [8*40-1:0]  current_test;
    reg [8*200-1:0] message;
    integer         test_errors;
    integer         error_total;

    initial begin
        current_test = "setup";
        test_errors  = 0;
        error_total  = 0;
    end

    task error(input [8*200-1:0] text);
        begin
            test_errors = test_errors + 1;
            error_total = error_total + 1;
            if (test_errors <= 40)
                $display("%0.1f ns  ERROR %0s: %0s", $realtime, current_test, text);
            else if (test_errors == 41)
                $display("%0.1f ns  ERROR %0s: further errors not shown", $realtime, current_test);
        end
    endtask

    task note(input [8*200-1:0] text);
        $display("%0.1f ns  %0s: %0s", $realtime, current_test, text);
    endtask

// ----------------------------------------------------------------------------
// tb_sdram_selftest.v  Seeded violations against the SDRAM model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_sdram_selftest;

    localparam C_NOP       = 4'b0111;
    localparam C_ACTIVE    = 4'b0011;
    localparam C_READ      = 4'b0101;
    localparam C_WRITE     = 4'b0100;
    localparam C_TERMINATE = 4'b0110;
    localparam C_PRECHARGE = 4'b0010;
    localparam C_REFRESH   = 4'b0001;
    localparam C_MODE      = 4'b0000;

    localparam MODE_CL3_BL8 = 13'h0033;
    localparam MODE_CL2_BL8 = 13'h0023;

    reg         clk;
    reg         cke;
    reg  [3:0]  command;
    reg  [1:0]  bank;
    reg  [12:0] address;
    reg  [3:0]  dqm;
    reg  [31:0] drive_data;
    reg         drive_enable;
    wire [31:0] dq;
    wire [31:0] mon_seq;
    wire [23:0] mon_word;
    wire [31:0] mon_data;
    wire [3:0]  mon_mask;

    reg         clk2;
    reg  [3:0]  command2;
    wire [31:0] dq2;
    wire [31:0] mon2_seq;
    wire [23:0] mon2_word;
    wire [31:0] mon2_data;
    wire [3:0]  mon2_mask;

    assign dq = drive_enable ? drive_data : 32'bz;

    // The main instance uses a longer tRC, because with tRAS and tRP met at
    // 10 ns a row cycle can never be shorter than 70 ns.
    tb_sdram_model #(
        .CHANNEL   (0),
        .MEM_WORDS (1 << 16),
        .T_RC      (80.0),
        .T_POWERUP (1000.0)
    ) u_model (
        .clk (clk), .cke (cke),
        .cs_n (command[3]), .ras_n (command[2]), .cas_n (command[1]), .we_n (command[0]),
        .ba (bank), .a (address), .dqm (dqm), .dq (dq),
        .mon_seq (mon_seq), .mon_word (mon_word), .mon_data (mon_data), .mon_mask (mon_mask)
    );

    tb_sdram_model #(
        .CHANNEL   (1),
        .MEM_WORDS (1 << 12),
        .T_POWERUP (1000.0)
    ) u_model_init (
        .clk (clk2), .cke (1'b1),
        .cs_n (command2[3]), .ras_n (command2[2]), .cas_n (command2[1]), .we_n (command2[0]),
        .ba (2'd0), .a (13'd0), .dqm (4'h0), .dq (dq2),
        .mon_seq (mon2_seq), .mon_word (mon2_word), .mon_data (mon2_data), .mon_mask (mon2_mask)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        clk2 = 1'b0;
        forever #5 clk2 = ~clk2;
    end

    // ------------------------------------------------------------------------
    // Pin driver, aligned to falling edges
    // ------------------------------------------------------------------------

    task issue(input [3:0] kind, input [1:0] to_bank, input [12:0] to_address);
        begin
            command = kind;
            bank    = to_bank;
            address = to_address;
            @(negedge clk);
            command = C_NOP;
        end
    endtask

    task idle(input integer cycles);
        integer n;
        begin
            command = C_NOP;
            for (n = 0; n < cycles; n = n + 1) @(negedge clk);
        end
    endtask

    task write_burst(input [1:0] to_bank, input [8:0] column, input [31:0] seed);
        integer beat;
        begin
            drive_enable = 1'b1;
            for (beat = 0; beat < 8; beat = beat + 1) begin
                command    = (beat == 0) ? C_WRITE : C_NOP;
                bank       = to_bank;
                address    = {4'd0, column};
                drive_data = seed + beat;
                @(negedge clk);
            end
            command      = C_NOP;
            drive_enable = 1'b0;
        end
    endtask

    reg [31:0] captured [0:7];

    task read_burst(input [1:0] to_bank, input [8:0] column);
        integer beat;
        begin
            issue(C_READ, to_bank, {4'd0, column});
            @(posedge clk);
            @(posedge clk);
            for (beat = 0; beat < 8; beat = beat + 1) begin
                @(posedge clk);
                captured[beat] = dq;
            end
            @(negedge clk);
        end
    endtask

    // refresh between scenarios keeps the interval check quiet
    task housekeeping;
        begin
            idle(6);
            issue(C_PRECHARGE, 2'd0, 13'h0400);
            idle(3);
            issue(C_REFRESH, 2'd0, 13'd0);
            idle(8);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario accounting
    // ------------------------------------------------------------------------

    integer passed;
    integer failed;
    integer count_before [0:31];
    integer total_before;
    integer k;

    task start_case;
        begin
            for (k = 0; k < u_model.E_KINDS; k = k + 1) count_before[k] = u_model.error_kind[k];
            total_before = u_model.error_count;
        end
    endtask

    // expect exactly one report of kind, or none when kind is negative
    task end_case(input [8*40-1:0] name, input integer kind);
        reg ok;
        begin
            ok = 1'b1;
            for (k = 0; k < u_model.E_KINDS; k = k + 1) begin
                if (k == kind && u_model.error_kind[k] != count_before[k] + 1) ok = 1'b0;
                if (k != kind && u_model.error_kind[k] != count_before[k]) ok = 1'b0;
            end
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (model reported %0d errors, expected %0d)", name,
                         u_model.error_count - total_before, kind >= 0 ? 1 : 0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    integer beat;
    reg     data_ok;

    initial begin
        passed       = 0;
        failed       = 0;
        cke          = 1'b1;
        command      = C_NOP;
        command2     = 4'b0111;
        bank         = 2'd0;
        address      = 13'd0;
        dqm          = 4'h0;
        drive_data   = 32'd0;
        drive_enable = 1'b0;

        // power-up and initialization
        start_case;
        @(negedge clk);
        idle(110);
        issue(C_PRECHARGE, 2'd0, 13'h0400);
        idle(2);
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(7);
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(7);
        issue(C_MODE, 2'd0, MODE_CL3_BL8);
        idle(2);
        end_case("init_sequence_clean", -1);

        // write then read back
        start_case;
        issue(C_ACTIVE, 2'd0, 13'd5);
        idle(1);
        write_burst(2'd0, 9'd16, 32'hCAFE_0000);
        idle(2);
        read_burst(2'd0, 9'd16);
        data_ok = 1'b1;
        for (beat = 0; beat < 8; beat = beat + 1)
            if (captured[beat] !== 32'hCAFE_0000 + beat) data_ok = 1'b0;
        if (u_model.peek({13'd5, 2'd0, 9'd19}) !== 32'hCAFE_0003) data_ok = 1'b0;
        housekeeping;
        if (data_ok)
            end_case("write_read_clean", -1);
        else begin
            failed = failed + 1;
            $display("FAIL write_read_clean (read data differs)");
        end

        // tRCD
        start_case;
        issue(C_ACTIVE, 2'd1, 13'd7);
        issue(C_READ, 2'd1, 13'd0);
        idle(12);
        housekeeping;
        end_case("violation_trcd", u_model.E_TRCD);

        // tRP
        start_case;
        issue(C_ACTIVE, 2'd1, 13'd7);
        idle(8);
        issue(C_PRECHARGE, 2'd1, 13'd0);
        issue(C_ACTIVE, 2'd1, 13'd8);
        housekeeping;
        end_case("violation_trp", u_model.E_TRP);

        // tRAS
        start_case;
        issue(C_ACTIVE, 2'd2, 13'd9);
        idle(1);
        issue(C_PRECHARGE, 2'd2, 13'd0);
        housekeeping;
        end_case("violation_tras", u_model.E_TRAS);

        // tRC with tRAS and tRP met
        start_case;
        issue(C_ACTIVE, 2'd2, 13'd9);
        idle(4);
        issue(C_PRECHARGE, 2'd2, 13'd0);
        idle(1);
        issue(C_ACTIVE, 2'd2, 13'd9);
        housekeeping;
        end_case("violation_trc", u_model.E_TRC);

        // tRRD
        start_case;
        issue(C_ACTIVE, 2'd0, 13'd1);
        issue(C_ACTIVE, 2'd1, 13'd1);
        housekeeping;
        end_case("violation_trrd", u_model.E_TRRD);

        // tWR
        start_case;
        issue(C_ACTIVE, 2'd3, 13'd2);
        idle(1);
        write_burst(2'd3, 9'd0, 32'h1234_0000);
        issue(C_PRECHARGE, 2'd3, 13'd0);
        housekeeping;
        end_case("violation_twr", u_model.E_TWR);

        // tRFC
        start_case;
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(2);
        issue(C_REFRESH, 2'd0, 13'd0);
        housekeeping;
        end_case("violation_trfc", u_model.E_TRFC);

        // tMRD
        start_case;
        issue(C_MODE, 2'd0, MODE_CL3_BL8);
        issue(C_ACTIVE, 2'd0, 13'd1);
        housekeeping;
        end_case("violation_tmrd", u_model.E_TMRD);

        // CAS latency in the mode register
        start_case;
        issue(C_MODE, 2'd0, MODE_CL2_BL8);
        idle(2);
        issue(C_MODE, 2'd0, MODE_CL3_BL8);
        housekeeping;
        end_case("violation_mode_cas_latency", u_model.E_MODE);

        // command while CKE low
        start_case;
        cke = 1'b0;
        idle(2);
        issue(C_ACTIVE, 2'd0, 13'd1);
        idle(2);
        cke = 1'b1;
        housekeeping;
        end_case("violation_cke_low", u_model.E_CKE);

        // beyond the memory array (rows 32 and up with 64K words)
        start_case;
        issue(C_ACTIVE, 2'd0, 13'd40);
        idle(2);
        issue(C_READ, 2'd0, 13'd0);
        idle(12);
        housekeeping;
        end_case("violation_range", u_model.E_RANGE);

        // read data still on DQ when write data arrives
        start_case;
        issue(C_ACTIVE, 2'd0, 13'd5);
        idle(2);
        issue(C_READ, 2'd0, 13'd16);
        idle(1);
        issue(C_TERMINATE, 2'd0, 13'd0);
        write_burst(2'd0, 9'd16, 32'hCAFE_0000);
        idle(4);
        housekeeping;
        end_case("violation_dq_contention", u_model.E_CONTEND);

        // setup time
        start_case;
        @(posedge clk);
        #9.5;
        address = 13'h0AAA;
        @(negedge clk);
        address = 13'h0000;
        housekeeping;
        end_case("violation_setup", u_model.E_SETUP);

        // hold time
        start_case;
        @(negedge clk);
        address = 13'h0155;
        @(posedge clk);
        #0.3;
        address = 13'h0000;
        @(negedge clk);
        housekeeping;
        end_case("violation_hold", u_model.E_HOLD);

        // refresh postponed past the slack
        start_case;
        idle(18 * 782);
        housekeeping;
        end_case("violation_refresh_interval", u_model.E_REFRESH);

        // second instance: ACTIVE before initialization
        begin : init_order
            integer before_init;
            before_init = u_model_init.error_kind[u_model_init.E_INIT];
            @(negedge clk2);
            command2 = C_ACTIVE;
            @(negedge clk2);
            command2 = C_NOP;
            repeat (4) @(negedge clk2);
            if (u_model_init.error_kind[u_model_init.E_INIT] == before_init + 1 &&
                u_model_init.error_count == 1) begin
                passed = passed + 1;
                $display("PASS violation_init_order");
            end else begin
                failed = failed + 1;
                $display("FAIL violation_init_order (%0d errors)", u_model_init.error_count);
            end
        end

        $display("tb_sdram_selftest: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "SDRAM model selftest failed");
        $finish;
    end

endmodule

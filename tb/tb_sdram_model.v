// ----------------------------------------------------------------------------
// tb_sdram_model.v  SDR SDRAM model with timing checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_sdram_model #(
    parameter      CHANNEL       = 0,
    parameter      MEM_WORDS     = 1 << 20,
    parameter real T_RCD         = 20.0,
    parameter real T_RP          = 20.0,
    parameter real T_RAS         = 42.0,
    parameter real T_RAS_MAX     = 100000.0,
    parameter real T_RC          = 60.0,
    parameter real T_RRD         = 20.0,
    parameter real T_RFC         = 70.0,
    parameter      T_WR_CYCLES   = 2,
    parameter      T_MRD_CYCLES  = 2,
    parameter      CAS_LATENCY   = 3,
    parameter real T_REFI        = 7812.5,
    parameter      REFRESH_SLACK = 8,
    parameter real T_POWERUP     = 100000.0,
    parameter real T_AC          = 5.4,
    parameter real T_OH          = 2.5,
    parameter real T_IS          = 1.5,
    parameter real T_IH          = 0.8
) (
    input         clk,
    input         cke,
    input         cs_n,
    input         ras_n,
    input         cas_n,
    input         we_n,
    input  [1:0]  ba,
    input  [12:0] a,
    input  [3:0]  dqm,
    inout  [31:0] dq,

    // write monitor, one step of mon_seq per stored word
    output reg [31:0] mon_seq,
    output reg [23:0] mon_word,
    output reg [31:0] mon_data,
    output reg [3:0]  mon_mask
);

    // ------------------------------------------------------------------------
    // Violation kinds
    // ------------------------------------------------------------------------

    localparam E_TRCD      = 0;
    localparam E_TRP       = 1;
    localparam E_TRAS      = 2;
    localparam E_TRC       = 3;
    localparam E_TWR       = 4;
    localparam E_TRFC      = 5;
    localparam E_TMRD      = 6;
    localparam E_TRRD      = 7;
    localparam E_REFRESH   = 8;
    localparam E_INIT      = 9;
    localparam E_CKE       = 10;
    localparam E_RANGE     = 11;
    localparam E_MODE      = 12;
    localparam E_BANK      = 13;
    localparam E_CONTEND   = 14;
    localparam E_SETUP     = 15;
    localparam E_HOLD      = 16;
    localparam E_UNKNOWN   = 17;
    localparam E_TRAS_MAX  = 18;
    localparam E_KINDS     = 19;

    integer error_count;
    integer error_kind [0:E_KINDS-1];
    real    t_rcd;
    integer t_rcd_override;
    integer column_count;
    integer quiet;

    // ------------------------------------------------------------------------
    // Storage and state
    // ------------------------------------------------------------------------

    reg  [31:0] mem [0:MEM_WORDS-1];

    integer     edge_count;
    real        now;
    real        tck;
    real        first_edge_time;
    reg         clk_last;

    reg         bank_open      [0:3];
    reg  [12:0] bank_row       [0:3];
    real        bank_act_time  [0:3];
    real        bank_pre_time  [0:3];
    integer     bank_wdata_edge[0:3];
    reg         bank_ap        [0:3];
    real        last_act_time;
    real        last_ref_time;
    integer     last_mrs_edge;

    // burst in progress
    reg         burst_active;
    reg         burst_write;
    reg  [1:0]  burst_bank;
    reg  [12:0] burst_row;
    reg  [8:0]  burst_col;
    integer     burst_index;
    integer     burst_length;
    reg         burst_ap;

    // mode register
    reg         mode_set;
    reg         mode_full_page;
    reg         mode_single_write;

    // initialization
    reg         init_started;
    reg         init_done;
    reg         powered;
    integer     init_refreshes;
    reg         init_mrs;
    real        refresh_debt;
    integer     refresh_count;
    reg         contention_last;

    // read output schedule, indexed by edge number modulo 16
    reg         sched_valid [0:15];
    reg  [31:0] sched_data  [0:15];
    reg         dqm_hist    [0:15];

    reg  [31:0] dq_out;
    reg         dq_oe;
    assign dq = dq_oe ? dq_out : 32'bz;

    // setup and hold
    real        ctrl_change_time;
    real        dq_change_time;
    real        last_edge_time;
    reg         dq_sampled_last;

    integer     i;

    initial begin
        error_count      = 0;
        column_count     = 0;
        t_rcd            = T_RCD;
        if ($value$plusargs("sdram_trcd_ns=%d", t_rcd_override)) t_rcd = t_rcd_override;
        quiet            = 0;
        for (i = 0; i < E_KINDS; i = i + 1) error_kind[i] = 0;
        edge_count       = 0;
        first_edge_time  = -1.0;
        tck              = 10.0;
        clk_last         = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            bank_open[i]       = 1'b0;
            bank_row[i]        = 13'd0;
            bank_act_time[i]   = -1.0e9;
            bank_pre_time[i]   = -1.0e9;
            bank_wdata_edge[i] = -1000;
            bank_ap[i]         = 1'b0;
        end
        last_act_time    = -1.0e9;
        last_ref_time    = -1.0e9;
        last_mrs_edge    = -1000;
        burst_active     = 1'b0;
        burst_write      = 1'b0;
        burst_bank       = 2'd0;
        burst_row        = 13'd0;
        burst_col        = 9'd0;
        burst_index      = 0;
        burst_length     = 0;
        burst_ap         = 1'b0;
        mode_set         = 1'b0;
        mode_full_page   = 1'b0;
        mode_single_write = 1'b0;
        init_started     = 1'b0;
        init_done        = 1'b0;
        powered          = 1'b0;
        init_refreshes   = 0;
        init_mrs         = 1'b0;
        refresh_debt     = 0.0;
        refresh_count    = 0;
        contention_last  = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            sched_valid[i] = 1'b0;
            sched_data[i]  = 32'd0;
            dqm_hist[i]    = 1'b0;
        end
        dq_out           = 32'd0;
        dq_oe            = 1'b0;
        ctrl_change_time = -1.0e9;
        dq_change_time   = -1.0e9;
        last_edge_time   = -1.0e9;
        dq_sampled_last  = 1'b0;
        mon_seq          = 32'd0;
        mon_word         = 24'd0;
        mon_data         = 32'd0;
        mon_mask         = 4'd0;
        for (i = 0; i < MEM_WORDS; i = i + 1) mem[i] = 32'd0;
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task violation(input integer kind, input [8*64-1:0] text);
        begin
            error_count      = error_count + 1;
            error_kind[kind] = error_kind[kind] + 1;
            if (quiet == 0 && error_count <= 20)
                $display("%0.1f ns  sdram%0d: ERROR %0s", $realtime, CHANNEL, text);
        end
    endtask

    function early(input real since, input real limit);
        early = (now - since) < (limit - 0.01);
    endfunction

    // ------------------------------------------------------------------------
    // Backdoor access
    // ------------------------------------------------------------------------

    function [31:0] peek(input [23:0] word);
        peek = (word < MEM_WORDS) ? mem[word] : 32'd0;
    endfunction

    task poke(input [23:0] word, input [31:0] data);
        if (word < MEM_WORDS) mem[word] = data;
    endtask

    function [23:0] word_address(input [1:0] bank, input [12:0] row, input [8:0] column);
        word_address = {row, bank, column};
    endfunction

    function [8:0] burst_column(input [8:0] start, input integer index);
        if (mode_full_page)
            burst_column = start + index[8:0];
        else
            burst_column = {start[8:3], start[2:0] + index[2:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Setup and hold on the sampled pins
    // ------------------------------------------------------------------------

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        ctrl_change_time = $realtime;
        if (init_started && ($realtime - last_edge_time) < T_IH - 0.001)
            violation(E_HOLD, "hold time on command or address pins");
    end

    always @(dq) begin
        if (!dq_oe) begin
            dq_change_time = $realtime;
            if (dq_sampled_last && ($realtime - last_edge_time) < T_IH - 0.001)
                violation(E_HOLD, "hold time on DQ");
        end
    end

    // ------------------------------------------------------------------------
    // Clock edges
    // ------------------------------------------------------------------------

    always @(clk) begin
        if (clk === 1'b1 && clk_last === 1'b0)
            rising_edge;
        clk_last = clk;
    end

    reg        cmd_cke_prev;
    reg  [3:0] cmd;
    integer    bank_index;
    reg        bad;
    reg [23:0] word;
    reg [31:0] merged;
    reg        contention;
    integer    slot;
    integer    next_slot;
    reg        beat_driven;
    reg        drive_next;

    initial cmd_cke_prev = 1'b0;

    task rising_edge;
        begin
            now = $realtime;
            if (first_edge_time < 0.0) first_edge_time = now;
            if (last_edge_time > 0.0) tck = now - last_edge_time;
            edge_count = edge_count + 1;
            slot = edge_count % 16;
            next_slot = (edge_count + 1) % 16;

            if (init_started && (now - ctrl_change_time) < T_IS - 0.001)
                violation(E_SETUP, "setup time on command or address pins");

            if (init_started && (cke !== 1'b1 && cke !== 1'b0 || cs_n !== 1'b0 && cs_n !== 1'b1))
                violation(E_UNKNOWN, "unknown level on CKE or CS_n");

            dqm_hist[slot] = (dqm != 4'h0);
            beat_driven = sched_valid[slot] && !dqm_hist[(edge_count + 14) % 16];

            // Command decode. CS_n high is a deselect.
            cmd = {cs_n, ras_n, cas_n, we_n};
            if (cke !== 1'b1 || cmd_cke_prev !== 1'b1) begin
                if (init_started && cs_n === 1'b0 && cmd[2:0] != 3'b111)
                    violation(E_CKE, "command while CKE low");
                cmd = 4'b1111;
            end
            cmd_cke_prev = cke;

            case (cmd)
                4'b0011: command_active;
                4'b0101: command_column(1'b0);
                4'b0100: command_column(1'b1);
                4'b0110: command_terminate;
                4'b0010: command_precharge;
                4'b0001: command_refresh;
                4'b0000: command_mode;
                default: ;
            endcase

            burst_step;
            refresh_check;

            // read output for the next edge
            drive_next = sched_valid[next_slot] && !dqm_hist[(edge_count + 15) % 16];
            if (drive_next) begin
                dq_oe  <= #(T_OH) 1'b1;
                dq_out <= #(T_OH) ~sched_data[next_slot];
                dq_out <= #(T_AC) sched_data[next_slot];
            end else if (beat_driven || dq_oe) begin
                dq_oe  <= #(T_OH) 1'b0;
            end
            sched_valid[slot] = 1'b0;
            last_edge_time = now;
        end
    endtask

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    task command_common_checks;
        begin
            if (edge_count - last_mrs_edge < T_MRD_CYCLES)
                violation(E_TMRD, "tMRD after mode register set");
        end
    endtask

    task command_active;
        begin
            command_common_checks;
            bank_index = ba;
            if (!init_done)
                violation(E_INIT, "ACTIVE before initialization complete");
            if (bank_open[bank_index] || bank_ap[bank_index])
                violation(E_BANK, "ACTIVE to a bank that is not idle");
            if (early(bank_pre_time[bank_index], T_RP))
                violation(E_TRP, "tRP before ACTIVE");
            if (early(bank_act_time[bank_index], T_RC))
                violation(E_TRC, "tRC between ACTIVE commands to one bank");
            if (early(last_act_time, T_RRD))
                violation(E_TRRD, "tRRD between ACTIVE commands");
            if (early(last_ref_time, T_RFC))
                violation(E_TRFC, "tRFC before ACTIVE");
            bank_open[bank_index]     = 1'b1;
            bank_row[bank_index]      = a;
            bank_act_time[bank_index] = now;
            last_act_time             = now;
        end
    endtask

    task command_column(input write);
        begin
            command_common_checks;
            bank_index = ba;
            bad = 1'b0;
            if (!init_done) begin
                violation(E_INIT, "READ or WRITE before initialization complete");
                bad = 1'b1;
            end else if (!bank_open[bank_index] || bank_ap[bank_index]) begin
                violation(E_BANK, "READ or WRITE to a bank that is not open");
                bad = 1'b1;
            end else if (early(bank_act_time[bank_index], t_rcd)) begin
                violation(E_TRCD, "tRCD between ACTIVE and READ or WRITE");
            end
            word = word_address(ba, bank_row[bank_index], a[8:0]);
            if (!bad && word >= MEM_WORDS) begin
                violation(E_RANGE, "address beyond the memory array");
                bad = 1'b1;
            end

            // a new column command ends the burst in progress
            column_count = column_count + 1;
            burst_end(1'b1);
            if (!bad) begin
                burst_active = 1'b1;
                burst_write  = write;
                burst_bank   = ba;
                burst_row    = bank_row[bank_index];
                burst_col    = a[8:0];
                burst_index  = 0;
                burst_length = mode_full_page ? 512 : 8;
                if (write && mode_single_write) burst_length = 1;
                burst_ap     = a[10] && !mode_full_page;
                if (burst_ap) bank_ap[bank_index] = 1'b1;
            end
        end
    endtask

    task command_terminate;
        begin
            command_common_checks;
            burst_end(1'b1);
        end
    endtask

    task command_precharge;
        integer b;
        begin
            command_common_checks;
            if (burst_active && (a[10] || burst_bank == ba))
                burst_end(1'b1);
            for (b = 0; b < 4; b = b + 1) begin
                if (a[10] || b == ba) begin
                    if (bank_ap[b])
                        violation(E_BANK, "PRECHARGE to a bank with auto precharge pending");
                    if (bank_open[b]) begin
                        if (early(bank_act_time[b], T_RAS))
                            violation(E_TRAS, "tRAS before PRECHARGE");
                        if (now - bank_act_time[b] > T_RAS_MAX)
                            violation(E_TRAS_MAX, "row open longer than tRAS max");
                        if (edge_count - bank_wdata_edge[b] < T_WR_CYCLES)
                            violation(E_TWR, "tWR before PRECHARGE");
                        bank_open[b]     = 1'b0;
                        bank_pre_time[b] = now;
                    end
                end
            end
            if (a[10]) begin
                if (!powered && first_edge_time >= 0.0 && now - first_edge_time < T_POWERUP - 0.01)
                    violation(E_INIT, "power-up wait too short");
                powered        = 1'b1;
                init_started   = 1'b1;
                init_refreshes = 0;
                init_mrs       = 1'b0;
            end
        end
    endtask

    task command_refresh;
        integer b;
        begin
            command_common_checks;
            if (!init_started)
                violation(E_INIT, "AUTO REFRESH before PRECHARGE ALL");
            for (b = 0; b < 4; b = b + 1) begin
                if (bank_open[b] || bank_ap[b])
                    violation(E_BANK, "AUTO REFRESH with a bank open");
                if (early(bank_pre_time[b], T_RP))
                    violation(E_TRP, "tRP before AUTO REFRESH");
            end
            if (early(last_ref_time, T_RFC))
                violation(E_TRFC, "tRFC between AUTO REFRESH commands");
            last_ref_time  = now;
            init_refreshes = init_refreshes + 1;
            refresh_count  = refresh_count + 1;
            refresh_debt   = refresh_debt - 1.0;
            if (refresh_debt < -REFRESH_SLACK) refresh_debt = -REFRESH_SLACK;
            init_progress;
        end
    endtask

    task command_mode;
        integer b;
        begin
            command_common_checks;
            if (!init_started)
                violation(E_INIT, "MODE REGISTER SET before PRECHARGE ALL");
            for (b = 0; b < 4; b = b + 1) begin
                if (bank_open[b] || bank_ap[b])
                    violation(E_BANK, "MODE REGISTER SET with a bank open");
                if (early(bank_pre_time[b], T_RP))
                    violation(E_TRP, "tRP before MODE REGISTER SET");
            end
            if (early(last_ref_time, T_RFC))
                violation(E_TRFC, "tRFC before MODE REGISTER SET");
            if (a[6:4] != CAS_LATENCY[2:0])
                violation(E_MODE, "CAS latency in mode register differs from the part's");
            if (a[2:0] != 3'b011 && a[2:0] != 3'b111)
                violation(E_MODE, "burst length not 8 or full page");
            if (a[3] != 1'b0 || a[8:7] != 2'b00 || a[12:10] != 3'b000 || ba != 2'b00)
                violation(E_MODE, "reserved or unsupported mode register bits");
            mode_set          = 1'b1;
            mode_full_page    = (a[2:0] == 3'b111);
            mode_single_write = a[9];
            last_mrs_edge     = edge_count;
            init_mrs          = 1'b1;
            init_progress;
        end
    endtask

    task init_progress;
        begin
            if (!init_done && init_refreshes >= 2 && init_mrs) begin
                init_done     = 1'b1;
                refresh_debt  = 0.0;
                refresh_count = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Bursts
    // ------------------------------------------------------------------------

    // Auto precharge of an ended burst starts at its end, but never before tRAS.
    task burst_end(input early_stop);
        real start;
        begin
            if (burst_active && burst_ap) begin
                if (burst_write)
                    start = now + (T_WR_CYCLES - 1) * tck;
                else
                    start = now;
                if (start < bank_act_time[burst_bank] + T_RAS)
                    start = bank_act_time[burst_bank] + T_RAS;
                bank_ap[burst_bank]       = 1'b0;
                bank_open[burst_bank]     = 1'b0;
                bank_pre_time[burst_bank] = start;
            end
            burst_active = 1'b0;
        end
    endtask

    task burst_step;
        integer byte_index;
        reg     writing;
        begin
            writing = burst_active && burst_write;
            if (burst_active) begin
                word = word_address(burst_bank, burst_row, burst_column(burst_col, burst_index));
                if (burst_write) begin
                    if ((now - dq_change_time) < T_IS - 0.001)
                        violation(E_SETUP, "setup time on DQ");
                    if (dqm != 4'hF && ^dq === 1'bx)
                        violation(E_UNKNOWN, "unknown write data");
                    merged = mem[word];
                    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                        if (!dqm[byte_index]) merged[byte_index*8 +: 8] = dq[byte_index*8 +: 8];
                    if (dqm != 4'hF) begin
                        mem[word] = merged;
                        mon_word  = word;
                        mon_data  = merged;
                        mon_mask  = ~dqm;
                        mon_seq   = mon_seq + 1;
                    end
                    bank_wdata_edge[burst_bank] = edge_count;
                    dq_sampled_last = 1'b1;
                end else begin
                    sched_valid[(edge_count + CAS_LATENCY) % 16] = 1'b1;
                    sched_data[(edge_count + CAS_LATENCY) % 16]  = mem[word];
                    dq_sampled_last = 1'b0;
                end
                burst_index = burst_index + 1;
                if (burst_index >= burst_length) begin
                    now = now + tck;
                    burst_end(1'b0);
                    now = $realtime;
                end
            end else begin
                dq_sampled_last = 1'b0;
            end
            // one report for each stretch of contention
            contention = beat_driven && (writing || dq !== dq_out);
            if (contention && !contention_last)
                violation(E_CONTEND, "DQ driven by both the controller and the SDRAM");
            contention_last = contention;
        end
    endtask

    // ------------------------------------------------------------------------
    // Refresh interval
    // ------------------------------------------------------------------------

    // The debt counts refresh intervals owed. Refreshes may be postponed or
    // pulled in by REFRESH_SLACK intervals, and after a report the debt
    // restarts so that one lapse gives one error.
    task refresh_check;
        begin
            if (init_done) begin
                refresh_debt = refresh_debt + tck / T_REFI;
                if (refresh_debt > REFRESH_SLACK) begin
                    violation(E_REFRESH, "refresh interval exceeded");
                    refresh_debt = 0.0;
                end
            end
        end
    endtask

endmodule

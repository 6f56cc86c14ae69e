// ----------------------------------------------------------------------------
// tb_netlist_smoke.v  Pin-level smoke test of the synthesized top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_netlist_smoke;

    // The netlist is built with the full SDRAM power-up wait of 10,000 sdram
    // cycles, so the parts use their real 100 us figure as well.
    parameter real POWERUP_NS = 100000.0;
    parameter      MEM_WORDS  = 1 << 16;

    // ========================================================================
    // Board clock and reset
    // ========================================================================

    reg clk25;
    reg btn_rst_n;

    initial begin
        clk25 = 1'b0;
        forever #20 clk25 = ~clk25;
    end

    // ========================================================================
    // Pins
    // ========================================================================

    wire [7:0]  leds;

    wire        usb_clk;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;

    wire        sdram0_clk;
    wire        sdram0_cke;
    wire        sdram0_cs_n;
    wire        sdram0_ras_n;
    wire        sdram0_cas_n;
    wire        sdram0_we_n;
    wire [1:0]  sdram0_ba;
    wire [12:0] sdram0_a;
    wire [31:0] sdram0_dq;
    wire [3:0]  sdram0_dqm;

    wire        sdram1_clk;
    wire        sdram1_cke;
    wire        sdram1_cs_n;
    wire        sdram1_ras_n;
    wire        sdram1_cas_n;
    wire        sdram1_we_n;
    wire [1:0]  sdram1_ba;
    wire [12:0] sdram1_a;
    wire [31:0] sdram1_dq;
    wire [3:0]  sdram1_dqm;

    reg         rgmii0_rxc;
    reg         rgmii1_rxc;
    wire        rgmii0_rx_ctl = 1'b0;
    wire        rgmii1_rx_ctl = 1'b0;
    wire [3:0]  rgmii0_rxd    = 4'd0;
    wire [3:0]  rgmii1_rxd    = 4'd0;
    wire        rgmii0_txc;
    wire        rgmii1_txc;
    wire        rgmii0_tx_ctl;
    wire        rgmii1_tx_ctl;
    wire [3:0]  rgmii0_txd;
    wire [3:0]  rgmii1_txd;
    wire        rgmii0_mdc;
    wire        rgmii1_mdc;
    wire        rgmii0_mdio;
    wire        rgmii1_mdio;
    wire        rgmii0_phy_rst_n;
    wire        rgmii1_phy_rst_n;

    // ========================================================================
    // Design under test
    // ========================================================================

    // No parameter is given, so the RTL and the netlist build alike
    barbet_fpga_top dut (
        .clk25            (clk25),
        .btn_rst_n        (btn_rst_n),
        .leds             (leds),
        .usb_clk          (usb_clk),
        .usb_data         (usb_data),
        .usb_be           (usb_be),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .sdram0_clk       (sdram0_clk),
        .sdram0_cke       (sdram0_cke),
        .sdram0_cs_n      (sdram0_cs_n),
        .sdram0_ras_n     (sdram0_ras_n),
        .sdram0_cas_n     (sdram0_cas_n),
        .sdram0_we_n      (sdram0_we_n),
        .sdram0_ba        (sdram0_ba),
        .sdram0_a         (sdram0_a),
        .sdram0_dq        (sdram0_dq),
        .sdram0_dqm       (sdram0_dqm),
        .sdram1_clk       (sdram1_clk),
        .sdram1_cke       (sdram1_cke),
        .sdram1_cs_n      (sdram1_cs_n),
        .sdram1_ras_n     (sdram1_ras_n),
        .sdram1_cas_n     (sdram1_cas_n),
        .sdram1_we_n      (sdram1_we_n),
        .sdram1_ba        (sdram1_ba),
        .sdram1_a         (sdram1_a),
        .sdram1_dq        (sdram1_dq),
        .sdram1_dqm       (sdram1_dqm),
        .rgmii0_rxc       (rgmii0_rxc),
        .rgmii0_rx_ctl    (rgmii0_rx_ctl),
        .rgmii0_rxd       (rgmii0_rxd),
        .rgmii0_txc       (rgmii0_txc),
        .rgmii0_tx_ctl    (rgmii0_tx_ctl),
        .rgmii0_txd       (rgmii0_txd),
        .rgmii0_mdc       (rgmii0_mdc),
        .rgmii0_mdio      (rgmii0_mdio),
        .rgmii0_phy_rst_n (rgmii0_phy_rst_n),
        .rgmii1_rxc       (rgmii1_rxc),
        .rgmii1_rx_ctl    (rgmii1_rx_ctl),
        .rgmii1_rxd       (rgmii1_rxd),
        .rgmii1_txc       (rgmii1_txc),
        .rgmii1_tx_ctl    (rgmii1_tx_ctl),
        .rgmii1_txd       (rgmii1_txd),
        .rgmii1_mdc       (rgmii1_mdc),
        .rgmii1_mdio      (rgmii1_mdio),
        .rgmii1_phy_rst_n (rgmii1_phy_rst_n)
    );

    // ========================================================================
    // SDRAM parts, USB FIFO device and RGMII receive clocks
    // ========================================================================

    wire [31:0] dram0_seq;
    wire [23:0] dram0_word;
    wire [31:0] dram0_data;
    wire [3:0]  dram0_mask;
    wire [31:0] dram1_seq;
    wire [23:0] dram1_word;
    wire [31:0] dram1_data;
    wire [3:0]  dram1_mask;

    tb_sdram_model #(
        .CHANNEL   (0),
        .MEM_WORDS (MEM_WORDS),
        .T_POWERUP (POWERUP_NS)
    ) u_sdram0 (
        .clk (sdram0_clk), .cke (sdram0_cke), .cs_n (sdram0_cs_n), .ras_n (sdram0_ras_n),
        .cas_n (sdram0_cas_n), .we_n (sdram0_we_n), .ba (sdram0_ba), .a (sdram0_a),
        .dqm (sdram0_dqm), .dq (sdram0_dq),
        .mon_seq (dram0_seq), .mon_word (dram0_word), .mon_data (dram0_data), .mon_mask (dram0_mask)
    );

    tb_sdram_model #(
        .CHANNEL   (1),
        .MEM_WORDS (MEM_WORDS),
        .T_POWERUP (POWERUP_NS)
    ) u_sdram1 (
        .clk (sdram1_clk), .cke (sdram1_cke), .cs_n (sdram1_cs_n), .ras_n (sdram1_ras_n),
        .cas_n (sdram1_cas_n), .we_n (sdram1_we_n), .ba (sdram1_ba), .a (sdram1_a),
        .dqm (sdram1_dqm), .dq (sdram1_dq),
        .mon_seq (dram1_seq), .mon_word (dram1_word), .mon_data (dram1_data), .mon_mask (dram1_mask)
    );

    tb_usb_host u_usb (
        .usb_clk   (usb_clk),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n)
    );

    // Both links see a running clock with a fixed offset, so they stay up
    task automatic rgmii_clock(input integer port, input real ppm);
        real edge_time;
        begin
            edge_time = $realtime;
            forever begin
                edge_time = edge_time + 4.0 * (1.0 + ppm * 1.0e-6);
                #(edge_time - $realtime);
                if (port == 0)
                    rgmii0_rxc = ~rgmii0_rxc;
                else
                    rgmii1_rxc = ~rgmii1_rxc;
            end
        end
    endtask

    initial begin
        rgmii0_rxc = 1'b0;
        rgmii1_rxc = 1'b0;
        fork
            rgmii_clock(0, 37.0);
            rgmii_clock(1, -61.0);
        join_none
    end

    // ========================================================================
    // Registers and packets
    // ========================================================================

    localparam [19:0] R_ID           = 20'h00000;
    localparam [19:0] R_CONFIG       = 20'h00004;
    localparam [19:0] R_FQ_STATUS    = 20'h00020;
    localparam [19:0] R_CHAN_STATUS  = 20'h00044;
    localparam [19:0] R_PORT_BASE    = 20'h00100;
    localparam [19:0] R_SMR_BASE     = 20'h00400;
    localparam [19:0] R_CTX_BASE     = 20'h00800;
    localparam [19:0] R_COUNTERS     = 20'h01100;
    localparam [19:0] R_ENGINE_BASE  = 20'h10000;
    localparam [19:0] R_SHELL_ID     = 20'h12000;
    localparam [19:0] R_SHELL_STATUS = 20'h12004;

    localparam [7:0]  E_CTRL         = 8'h00;
    localparam [7:0]  E_STATUS       = 8'h04;
    localparam [7:0]  E_BASE_LO      = 8'h08;
    localparam [7:0]  E_BASE_HI      = 8'h0C;
    localparam [7:0]  E_SIZE         = 8'h10;
    localparam [7:0]  E_STRIDE       = 8'h14;
    localparam [7:0]  E_LEN          = 8'h18;
    localparam [7:0]  E_MIX          = 8'h1C;
    localparam [7:0]  E_STREAM       = 8'h20;
    localparam [7:0]  E_IDS          = 8'h24;
    localparam [7:0]  E_OUTSTANDING  = 8'h28;
    localparam [7:0]  E_COUNT        = 8'h2C;
    localparam [7:0]  E_SEED         = 8'h30;
    localparam [7:0]  E_RD_BURSTS    = 8'h40;
    localparam [7:0]  E_WR_BURSTS    = 8'h44;
    localparam [7:0]  E_RD_ERRORS    = 8'h48;
    localparam [7:0]  E_WR_ERRORS    = 8'h4C;
    localparam [7:0]  E_MISMATCH     = 8'h50;
    localparam [7:0]  E_RD_BEATS     = 8'h54;

    localparam [3:0]  OP_REG_WRITE   = 4'd1;
    localparam [3:0]  OP_REG_READ    = 4'd2;
    localparam [3:0]  OP_MEM_WRITE   = 4'd3;
    localparam [3:0]  OP_MEM_READ    = 4'd4;

    localparam        RESPONSE_NS    = 100000;

    // ========================================================================
    // Reporting
    // ========================================================================

    // counters kept public, as in the top bench, so that Verilator does not
    // fold them across the timed calls
    integer         steps_passed /*verilator public*/;
    integer         steps_failed /*verilator public*/;
    integer         step_errors  /*verilator public*/;
    reg [8*24-1:0]  step_name;
    reg [8*160-1:0] message;
    reg [63:0]      step_deadline;

    task error(input [8*160-1:0] text);
        begin
            step_errors = step_errors + 1;
            if (step_errors <= 20)
                $display("%0.1f ns  ERROR %0s: %0s", $realtime, step_name, text);
        end
    endtask

    task step_begin(input [8*24-1:0] name, input integer limit_ns);
        begin
            step_name     = name;
            step_errors   = 0;
            step_deadline = $time + limit_ns;
            $display("%0.1f ns  %0s: start", $realtime, name);
        end
    endtask

    task step_end;
        begin
            step_deadline = 64'd0;
            if (step_errors == 0) begin
                steps_passed = steps_passed + 1;
                $display("%0.1f ns  PASS %0s", $realtime, step_name);
            end else begin
                steps_failed = steps_failed + 1;
                $display("%0.1f ns  FAIL %0s (%0d errors)", $realtime, step_name, step_errors);
            end
        end
    endtask

    task finish_run;
        begin
            if (u_sdram0.error_count != 0 || u_sdram1.error_count != 0 || u_usb.error_count != 0) begin
                $display("%0.1f ns  ERROR models: SDRAM %0d and %0d violations, USB %0d protocol errors",
                         $realtime, u_sdram0.error_count, u_sdram1.error_count, u_usb.error_count);
                steps_failed = steps_failed + 1;
            end
            $display("tb_netlist_smoke: %0d passed, %0d failed", steps_passed, steps_failed);
            if (steps_failed != 0 || steps_passed == 0) $fatal(1, "netlist smoke test failed");
            $finish;
        end
    endtask

    // A step that hangs cannot be resumed, so it fails and ends the run
    always #10000
        if (step_deadline != 64'd0 && $time > step_deadline) begin
            $display("%0.1f ns  ERROR %0s: step limit passed", $realtime, step_name);
            $display("%0.1f ns  FAIL %0s (time-out)", $realtime, step_name);
            step_deadline = 64'd0;
            steps_failed  = steps_failed + 1;
            finish_run;
        end

    // ========================================================================
    // Host operations
    // ========================================================================

    reg  [15:0] tag;
    reg  [31:0] buffer   [0:255];
    reg  [31:0] expected [0:255];

    task receive(output [31:0] word);
        reg [63:0] start;
        begin
            start = $time;
            while (u_usb.up_count(0) == 0 && $time - start < RESPONSE_NS) @(posedge usb_clk);
            if (u_usb.up_count(0) == 0) begin
                error("no response from the host bridge");
                word = 32'hFFFF_FFFF;
            end else
                u_usb.receive_word(word);
        end
    endtask

    task response(input [3:0] op, input [7:0] count, output [3:0] status);
        reg [31:0] header;
        begin
            receive(header);
            status = header[27:24];
            if (header[31:28] != op || header[23:16] != count || header[15:0] != tag) begin
                $sformat(message, "response header %h does not answer op %0d count %0d tag %h",
                         header, op, count, tag);
                error(message);
            end
        end
    endtask

    task reg_write(input [19:0] address, input [31:0] data);
        reg [3:0] status;
        begin
            tag = tag + 16'd1;
            u_usb.send_word({OP_REG_WRITE, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, address});
            u_usb.send_word(data);
            response(OP_REG_WRITE, 8'd0, status);
            if (status != 4'd0) begin
                $sformat(message, "REG_WRITE %h answered status %0d", address, status);
                error(message);
            end
        end
    endtask

    task reg_read(input [19:0] address, output [31:0] data);
        reg [3:0] status;
        begin
            tag = tag + 16'd1;
            u_usb.send_word({OP_REG_READ, 4'd0, 8'd0, tag});
            u_usb.send_word({12'd0, address});
            response(OP_REG_READ, 8'd0, status);
            receive(data);
            if (status != 4'd0) begin
                $sformat(message, "REG_READ %h answered status %0d", address, status);
                error(message);
            end
        end
    endtask

    task reg_expect(input [19:0] address, input [31:0] mask, input [31:0] value);
        reg [31:0] data;
        begin
            reg_read(address, data);
            if ((data & mask) !== (value & mask)) begin
                $sformat(message, "register %h reads %h, expected %h under mask %h", address, data,
                         value, mask);
                error(message);
            end
        end
    endtask

    // chunks of 64 bytes from buffer, 16 words each
    task mem_write(input [31:0] pa, input integer chunks, input [3:0] expected_status);
        integer   i;
        reg [3:0] status;
        begin
            tag = tag + 16'd1;
            u_usb.send_word({OP_MEM_WRITE, 4'd0, chunks[7:0], tag});
            u_usb.send_word(pa);
            u_usb.send_word(32'd0);
            for (i = 0; i < chunks * 16; i = i + 1) u_usb.send_word(buffer[i]);
            response(OP_MEM_WRITE, chunks[7:0], status);
            if (status != expected_status) begin
                $sformat(message, "MEM_WRITE at %h answered status %0d, expected %0d", pa, status,
                         expected_status);
                error(message);
            end
        end
    endtask

    task mem_read(input [31:0] pa, input integer chunks, input [3:0] expected_status);
        integer   i;
        reg [3:0] status;
        reg [3:0] close_status;
        begin
            tag = tag + 16'd1;
            u_usb.send_word({OP_MEM_READ, 4'd0, chunks[7:0], tag});
            u_usb.send_word(pa);
            u_usb.send_word(32'd0);
            response(OP_MEM_READ, chunks[7:0], status);
            if (status != 4'd2) begin
                for (i = 0; i < chunks * 16; i = i + 1) receive(buffer[i]);
                response(OP_MEM_READ, chunks[7:0], close_status);
                if (close_status != expected_status) begin
                    $sformat(message, "MEM_READ at %h closed with status %0d, expected %0d", pa,
                             close_status, expected_status);
                    error(message);
                end
            end
            if (status != expected_status) begin
                $sformat(message, "MEM_READ at %h answered status %0d, expected %0d", pa, status,
                         expected_status);
                error(message);
            end
        end
    endtask

    // host test data, a different value in every word
    function [31:0] host_word(input integer index);
        host_word = {index[7:0], ~index[7:0], 8'hA5 ^ index[7:0], index[7:0]} ^ (index * 32'h9E37_79B9);
    endfunction

    task expect_buffer(input [31:0] pa, input integer words, input [8*16-1:0] what);
        integer i;
        integer wrong;
        begin
            wrong = 0;
            for (i = 0; i < words; i = i + 1)
                if (buffer[i] !== expected[i]) begin
                    wrong = wrong + 1;
                    if (wrong <= 4) begin
                        $sformat(message, "%0s word at %h reads %h, expected %h", what, pa + 4 * i,
                                 buffer[i], expected[i]);
                        error(message);
                    end
                end
            if (wrong > 4) begin
                $sformat(message, "%0s: %0d of %0d words wrong", what, wrong, words);
                error(message);
            end
        end
    endtask

    // engine pattern {SEED, VA} for the 64-bit beat at byte address va
    task pattern_chunk(input integer chunk, input [47:0] va, input [15:0] seed);
        integer    beat;
        reg [47:0] beat_va;
        begin
            for (beat = 0; beat < 8; beat = beat + 1) begin
                beat_va = va + 8 * beat;
                buffer[16 * chunk + 2 * beat]     = beat_va[31:0];
                buffer[16 * chunk + 2 * beat + 1] = {seed, beat_va[47:32]};
            end
        end
    endtask

    function [19:0] engine_address(input integer engine, input [7:0] offset);
        engine_address = R_ENGINE_BASE + engine * 20'h100 + offset;
    endfunction

    // ========================================================================
    // Steps
    // ========================================================================

    // board reset, PLL lock, both SDRAM channels through power-up and init
    task step_reset;
        reg [31:0] status;
        reg [63:0] start;
        begin
            step_begin("reset", 400000);
            btn_rst_n = 1'b0;
            #2000;
            btn_rst_n = 1'b1;
            #1000;
            u_usb.check_enable = 1'b1;
            start  = $time;
            status = 32'd0;
            while (status[3:0] != 4'hF && $time - start < 300000) begin
                reg_read(R_SHELL_STATUS, status);
                if (status[3:0] != 4'hF) #5000;
            end
            if (status[3:0] != 4'hF) begin
                $sformat(message, "shell not ready after reset (SHELL_STATUS %h)", status);
                error(message);
            end
            if (!u_sdram0.init_done || !u_sdram1.init_done) error("SDRAM parts not initialized");
            $sformat(message, "shell ready, SHELL_STATUS %h", status);
            $display("%0.1f ns  %0s: %0s", $realtime, step_name, message);
            step_end;
        end
    endtask

    task step_id_registers;
        begin
            step_begin("id_registers", 50000);
            reg_expect(R_ID,          32'hFFFF_FFFF, 32'hBA4B_0100);
            reg_expect(R_CONFIG,      32'hFFFF_FFFF, 32'h001B_0D07);
            reg_expect(R_SHELL_ID,    32'hFFFF_FFFF, 32'h5E11_0100);
            reg_expect(R_CHAN_STATUS, 32'h0000_0003, 32'h0000_0003);
            reg_expect(R_FQ_STATUS,   32'hFFFF_003F, 32'h0000_0000);
            step_end;
        end
    endtask

    task step_register_write;
        begin
            step_begin("register_write", 50000);
            reg_expect(R_PORT_BASE + 3 * 20'h20 + 8, 32'hFFFF_FFFF, 32'd16);
            reg_write(R_PORT_BASE + 3 * 20'h20 + 8, 32'h0000_005A);
            reg_expect(R_PORT_BASE + 3 * 20'h20 + 8, 32'hFFFF_FFFF, 32'h0000_005A);
            reg_write(R_PORT_BASE + 3 * 20'h20 + 8, 32'd16);
            reg_expect(R_PORT_BASE + 3 * 20'h20 + 8, 32'hFFFF_FFFF, 32'd16);
            reg_write(R_SMR_BASE + 5 * 8, {1'b0, 4'd0, 11'h5A5, 5'd0, 11'h3C3});
            reg_expect(R_SMR_BASE + 5 * 8, 32'hFFFF_FFFF, {1'b0, 4'd0, 11'h5A5, 5'd0, 11'h3C3});
            reg_write(R_SMR_BASE + 5 * 8, 32'd0);

            // a read-only register keeps its value
            reg_write(R_ID, 32'h0);
            reg_expect(R_ID, 32'hFFFF_FFFF, 32'hBA4B_0100);
            step_end;
        end
    endtask

    // Four chunks from 0x1000 and two from 0x3FC0, over both channels, then a
    // read back of each run and a read beyond DRAM, which answers status 2.
    task step_host_memory;
        integer i;
        begin
            step_begin("host_memory", 100000);
            for (i = 0; i < 64; i = i + 1) begin
                buffer[i]   = host_word(i);
                expected[i] = host_word(i);
            end
            mem_write(32'h0000_1000, 4, 4'd0);
            for (i = 0; i < 32; i = i + 1) begin
                buffer[i]   = ~host_word(i + 64);
                expected[i] = ~host_word(i + 64);
            end
            mem_write(32'h0000_3FC0, 2, 4'd0);

            mem_read(32'h0000_3FC0, 2, 4'd0);
            expect_buffer(32'h0000_3FC0, 32, "second run");
            for (i = 0; i < 64; i = i + 1) expected[i] = host_word(i);
            mem_read(32'h0000_1000, 4, 4'd0);
            expect_buffer(32'h0000_1000, 64, "first run");
            mem_read(32'h0800_0000, 1, 4'd2);
            step_end;
        end
    endtask

    // Engine 0 on tenant port 2 runs 16 single-chunk bursts over eight lines
    // in a bypass context. MIX 0x55 makes the even bursts writes, and with a
    // 64-byte stride in a 512-byte window the writes fall on lines 0, 2, 4
    // and 6 and the reads on lines 1, 3, 5 and 7. The odd lines are filled
    // with the pattern beforehand and the even lines with other data, so the
    // final read back shows that the engine's writes reached DRAM.
    localparam [31:0] ENGINE_PA   = 32'h0001_0000;
    localparam [15:0] ENGINE_SEED = 16'h5A5A;

    task step_engine_bypass;
        integer    c;
        integer    i;
        reg [31:0] value;
        reg [63:0] start;
        begin
            step_begin("engine_bypass", 300000);

            // stream 0x40 of port 2 to context 2, enabled and bypass
            reg_write(R_SMR_BASE + 4, 32'd2);
            reg_write(R_SMR_BASE, {1'b1, 4'd0, 11'h7FF, 5'd0, 3'd2, 8'h40});
            reg_write(R_CTX_BASE + 2 * 20'h40, 32'h3);

            for (c = 0; c < 8; c = c + 1) begin
                pattern_chunk(c, ENGINE_PA + 64 * c, ENGINE_SEED);
                for (i = 0; i < 16; i = i + 1) begin
                    expected[16 * c + i] = buffer[16 * c + i];
                    if (c % 2 == 0) buffer[16 * c + i] = 32'hDEAD_0000 + 16 * c + i;
                end
            end
            mem_write(ENGINE_PA, 8, 4'd0);

            reg_write(engine_address(0, E_CTRL),        32'h0);
            reg_write(engine_address(0, E_BASE_LO),     ENGINE_PA);
            reg_write(engine_address(0, E_BASE_HI),     32'h0);
            reg_write(engine_address(0, E_SIZE),        32'd512);
            reg_write(engine_address(0, E_STRIDE),      32'd64);
            reg_write(engine_address(0, E_LEN),         32'd7);
            reg_write(engine_address(0, E_MIX),         32'h55);
            reg_write(engine_address(0, E_STREAM),      32'h40);
            reg_write(engine_address(0, E_IDS),         32'h30);
            reg_write(engine_address(0, E_OUTSTANDING), 32'd4);
            reg_write(engine_address(0, E_COUNT),       32'd16);
            reg_write(engine_address(0, E_SEED),        {16'd0, ENGINE_SEED});
            reg_write(engine_address(0, E_CTRL),        32'h2);
            reg_write(engine_address(0, E_CTRL),        32'h1);

            start = $time;
            value = 32'd0;
            while (!value[1] && $time - start < 200000) begin
                reg_read(engine_address(0, E_STATUS), value);
                if (!value[1]) #2000;
            end
            if (!value[1]) begin
                $sformat(message, "engine 0 not done (STATUS %h)", value);
                error(message);
            end
            reg_write(engine_address(0, E_CTRL), 32'h0);

            reg_expect(engine_address(0, E_RD_BURSTS), 32'hFFFF_FFFF, 32'd8);
            reg_expect(engine_address(0, E_WR_BURSTS), 32'hFFFF_FFFF, 32'd8);
            reg_expect(engine_address(0, E_RD_BEATS),  32'hFFFF_FFFF, 32'd64);
            reg_expect(engine_address(0, E_RD_ERRORS), 32'hFFFF_FFFF, 32'd0);
            reg_expect(engine_address(0, E_WR_ERRORS), 32'hFFFF_FFFF, 32'd0);
            reg_expect(engine_address(0, E_MISMATCH),  32'hFFFF_FFFF, 32'd0);
            reg_expect(R_COUNTERS + 2 * 20'h20 + 4,    32'hFFFF_FFFF, 32'd16);
            reg_expect(R_FQ_STATUS,                    32'hFFFF_003F, 32'd0);

            mem_read(ENGINE_PA, 8, 4'd0);
            expect_buffer(ENGINE_PA, 128, "engine window");
            step_end;
        end
    endtask

    // Engine 1 on tenant port 3 runs the same pattern through context 3,
    // whose four-level tables map one 4 KB page onto the frame at
    // FRAME_PA. The first bursts miss and walk, and the read back of the
    // frame shows that the writes went to the translated address.
    localparam [47:0] TABLE_PA    = 48'h0000_0002_0000;
    localparam [47:0] FRAME_PA    = 48'h0000_0003_0000;
    localparam [47:0] ENGINE_VA   = 48'h1234_5670_0000;
    localparam [15:0] FRAME_SEED  = 16'hC3A5;

    // one chunk holding the descriptor of va at level, the rest zero
    task write_descriptor(input integer level, input [47:0] table_pa, input [63:0] value);
        integer    i;
        reg [47:0] slot;
        begin
            slot = table_pa + {ENGINE_VA[47 - 9 * level -: 9], 3'b000};
            for (i = 0; i < 16; i = i + 1) buffer[i] = 32'd0;
            buffer[2 * slot[5:3]]     = value[31:0];
            buffer[2 * slot[5:3] + 1] = value[63:32];
            mem_write({slot[31:6], 6'd0}, 1, 4'd0);
        end
    endtask

    task step_engine_translated;
        integer    c;
        integer    i;
        integer    level;
        reg [47:0] next_table;
        reg [31:0] value;
        reg [31:0] misses;
        reg [31:0] walks;
        reg [63:0] start;
        begin
            step_begin("engine_translated", 400000);

            // tables at TABLE_PA + 4 KB * level, leaf readable and writable
            for (level = 0; level < 3; level = level + 1) begin
                next_table = TABLE_PA + 48'h1000 * (level + 1);
                write_descriptor(level, TABLE_PA + 48'h1000 * level, {16'd0, next_table[47:12], 12'h003});
            end
            write_descriptor(3, TABLE_PA + 48'h3000, {16'd0, FRAME_PA[47:12], 8'd0, 4'b1111});

            // context 3 with open windows, stream 0x41 of port 3 mapped to it
            reg_write(R_CTX_BASE + 3 * 20'h40 + 8'h04, {TABLE_PA[31:12], 12'd0});
            reg_write(R_CTX_BASE + 3 * 20'h40 + 8'h08, 32'd0);
            reg_write(R_CTX_BASE + 3 * 20'h40 + 8'h14, 32'hFFFF_F000);
            reg_write(R_CTX_BASE + 3 * 20'h40 + 8'h18, 32'h0000_FFFF);
            reg_write(R_CTX_BASE + 3 * 20'h40 + 8'h24, 32'h07FF_F000);
            reg_write(R_CTX_BASE + 3 * 20'h40, 32'h1);
            reg_write(R_SMR_BASE + 8 + 4, 32'd3);
            reg_write(R_SMR_BASE + 8, {1'b1, 4'd0, 11'h7FF, 5'd0, 3'd3, 8'h41});

            for (c = 0; c < 8; c = c + 1) begin
                pattern_chunk(c, ENGINE_VA + 64 * c, FRAME_SEED);
                for (i = 0; i < 16; i = i + 1) begin
                    expected[16 * c + i] = buffer[16 * c + i];
                    if (c % 2 == 0) buffer[16 * c + i] = 32'hBEEF_0000 + 16 * c + i;
                end
            end
            mem_write(FRAME_PA[31:0], 8, 4'd0);

            reg_write(engine_address(1, E_CTRL),        32'h0);
            reg_write(engine_address(1, E_BASE_LO),     ENGINE_VA[31:0]);
            reg_write(engine_address(1, E_BASE_HI),     {16'd0, ENGINE_VA[47:32]});
            reg_write(engine_address(1, E_SIZE),        32'd512);
            reg_write(engine_address(1, E_STRIDE),      32'd64);
            reg_write(engine_address(1, E_LEN),         32'd7);
            reg_write(engine_address(1, E_MIX),         32'h55);
            reg_write(engine_address(1, E_STREAM),      32'h41);
            reg_write(engine_address(1, E_IDS),         32'h34);
            reg_write(engine_address(1, E_OUTSTANDING), 32'd4);
            reg_write(engine_address(1, E_COUNT),       32'd16);
            reg_write(engine_address(1, E_SEED),        {16'd0, FRAME_SEED});
            reg_write(engine_address(1, E_CTRL),        32'h2);
            reg_write(engine_address(1, E_CTRL),        32'h1);

            start = $time;
            value = 32'd0;
            while (!value[1] && $time - start < 300000) begin
                reg_read(engine_address(1, E_STATUS), value);
                if (!value[1]) #2000;
            end
            if (!value[1]) begin
                $sformat(message, "engine 1 not done (STATUS %h)", value);
                error(message);
            end
            reg_write(engine_address(1, E_CTRL), 32'h0);

            reg_expect(engine_address(1, E_RD_BURSTS), 32'hFFFF_FFFF, 32'd8);
            reg_expect(engine_address(1, E_WR_BURSTS), 32'hFFFF_FFFF, 32'd8);
            reg_expect(engine_address(1, E_RD_BEATS),  32'hFFFF_FFFF, 32'd64);
            reg_expect(engine_address(1, E_RD_ERRORS), 32'hFFFF_FFFF, 32'd0);
            reg_expect(engine_address(1, E_WR_ERRORS), 32'hFFFF_FFFF, 32'd0);
            reg_expect(engine_address(1, E_MISMATCH),  32'hFFFF_FFFF, 32'd0);
            reg_expect(R_COUNTERS + 3 * 20'h20 + 4,    32'hFFFF_FFFF, 32'd16);
            reg_expect(R_FQ_STATUS,                    32'hFFFF_003F, 32'd0);

            // at least one miss and one walk, however the bursts merged
            reg_read(R_COUNTERS + 3 * 20'h20 + 8, misses);
            reg_read(R_COUNTERS + 3 * 20'h20 + 8'h0C, walks);
            $display("%0.1f ns  %0s: port 3 counted %0d misses and %0d walks", $realtime, step_name,
                     misses, walks);
            if (misses == 0) error("port 3 counted no miss");
            if (walks == 0) error("port 3 counted no walk");

            mem_read(FRAME_PA[31:0], 8, 4'd0);
            expect_buffer(FRAME_PA[31:0], 128, "translated frame");
            step_end;
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        steps_passed  = 0;
        steps_failed  = 0;
        step_errors   = 0;
        step_name     = "setup";
        step_deadline = 64'd0;
        tag           = 16'd0;
        btn_rst_n     = 1'b0;
        u_usb.rx_stall_percent = 10;
        u_usb.tx_stall_percent = 10;

        step_reset;
        if (steps_failed == 0) begin
            step_id_registers;
            step_register_write;
            step_host_memory;
            step_engine_bypass;
            step_engine_translated;
        end
        finish_run;
    end

endmodule

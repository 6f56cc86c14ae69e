// ----------------------------------------------------------------------------
// shell_regs.v  Shell register block and engine decode
// ----------------------------------------------------------------------------

module shell_regs #(
    parameter ENGINES = 6
) (
    input                    clk,
    input                    cfg_en,
    input                    rst_n,

    // register bus, configuration domain
    input                    rb_req,
    input                    rb_write,
    input  [15:2]            rb_addr,
    input  [31:0]            rb_wdata,
    output                   rb_ack,
    output [31:0]            rb_rdata,

    // request engine register slaves
    output [ENGINES-1:0]     eng_req,
    output                   eng_write,
    output [7:2]             eng_addr,
    output [31:0]            eng_wdata,
    input  [ENGINES-1:0]     eng_ack,
    input  [ENGINES*32-1:0]  eng_rdata,

    // RGMII ports, core domain
    output [1:0]             phy_release,
    output [1:0]             rx_hold,
    output [1:0]             tx_hold,
    input  [1:0]             link_up,
    input  [2*16-1:0]        rx_frames,
    input  [1:0]             port_up,
    input  [2*8-1:0]         session,
    input  [1:0]             session_open,
    input  [2*16-1:0]        bad_frames,
    input  [2*16-1:0]        dropped_frames,
    input  [2*16-1:0]        replays,
    input  [2*16-1:0]        tx_underruns,

    // host bridge reset, core domain
    output reg               usb_toggle,
    output reg [15:0]        usb_delay,
    input                    usb_busy,
    input  [7:0]             usb_resets,

    // shell status
    input                    pll_a_lock,
    input                    pll_b_lock,
    input  [1:0]             sdram_up
);

    localparam [31:0] SHELL_ID = 32'h5E11_0100;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [3:0] region      = rb_addr[15:12];
    wire [3:0] engine      = rb_addr[11:8];
    wire       engine_hit  = (region == 4'h0) && (engine < ENGINES);
    wire       rgmii_hit   = (region == 4'h1) && (rb_addr[11:9] == 3'd0);
    wire       rgmii_port  = rb_addr[8];
    wire       status_hit  = (region == 4'h2);
    wire [5:0] offset      = rb_addr[7:2];

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine_req
            assign eng_req[e] = rb_req & engine_hit & (engine == e);
        end
    endgenerate

    assign eng_write = rb_write;
    assign eng_addr  = rb_addr[7:2];
    assign eng_wdata = rb_wdata;

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------

    (* ASYNC_REG = "TRUE" *) reg [1:0] pll_a_sync;
    (* ASYNC_REG = "TRUE" *) reg [1:0] pll_b_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            pll_a_sync <= 2'b00;
            pll_b_sync <= 2'b00;
        end else begin
            pll_a_sync <= {pll_a_sync[0], pll_a_lock};
            pll_b_sync <= {pll_b_sync[0], pll_b_lock};
        end
    end

    // ------------------------------------------------------------------------
    // Local registers
    // ------------------------------------------------------------------------

    reg  [1:0]  release_q;
    reg  [1:0]  rx_hold_q;
    reg  [1:0]  tx_hold_q;
    reg         local_ack;
    reg  [31:0] local_rdata;
    reg  [31:0] read_value;

    wire local_access = rb_req & ~engine_hit & ~local_ack;

    always @(*) begin
        read_value = 32'd0;
        if (rgmii_hit) begin
            case (offset)
                6'd0:    read_value = {28'd0, tx_hold_q[rgmii_port], rx_hold_q[rgmii_port],
                                       link_up[rgmii_port], release_q[rgmii_port]};
                6'd1:    read_value = {16'd0, rx_frames[rgmii_port*16 +: 16]};
                6'd2:    read_value = {22'd0, port_up[rgmii_port], session_open[rgmii_port],
                                       session[rgmii_port*8 +: 8]};
                6'd3:    read_value = {16'd0, bad_frames[rgmii_port*16 +: 16]};
                6'd4:    read_value = {16'd0, dropped_frames[rgmii_port*16 +: 16]};
                6'd5:    read_value = {16'd0, replays[rgmii_port*16 +: 16]};
                6'd6:    read_value = {16'd0, tx_underruns[rgmii_port*16 +: 16]};
                default: read_value = 32'd0;
            endcase
        end else if (status_hit) begin
            case (offset)
                6'd0:    read_value = SHELL_ID;
                6'd1:    read_value = {28'd0, sdram_up, pll_b_sync[1], pll_a_sync[1]};
                6'd2:    read_value = {23'd0, usb_busy, usb_resets};
                default: read_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            local_ack   <= 1'b0;
            local_rdata <= 32'd0;
            release_q   <= 2'b00;
            rx_hold_q   <= 2'b00;
            tx_hold_q   <= 2'b00;
            usb_toggle  <= 1'b0;
            usb_delay   <= 16'd0;
        end else if (cfg_en) begin
            local_ack <= local_access;
            if (local_access) begin
                local_rdata <= read_value;
                if (rb_write && rgmii_hit && offset == 6'd0) begin
                    release_q[rgmii_port] <= rb_wdata[0];
                    rx_hold_q[rgmii_port] <= rb_wdata[2];
                    tx_hold_q[rgmii_port] <= rb_wdata[3];
                end
                if (rb_write && status_hit && offset == 6'd2 && rb_wdata[31]) begin
                    usb_toggle <= ~usb_toggle;
                    usb_delay  <= rb_wdata[15:0];
                end
            end
        end
    end

    assign phy_release = release_q;
    assign rx_hold     = rx_hold_q;
    assign tx_hold     = tx_hold_q;

    // ------------------------------------------------------------------------
    // Return
    // ------------------------------------------------------------------------

    reg [31:0] engine_rdata;
    integer    k;

    always @(*) begin
        engine_rdata = 32'd0;
        for (k = 0; k < ENGINES; k = k + 1) begin
            if (eng_ack[k]) begin
                engine_rdata = engine_rdata | eng_rdata[k*32 +: 32];
            end
        end
    end

    assign rb_ack   = local_ack | (|eng_ack);
    assign rb_rdata = local_ack ? local_rdata : engine_rdata;

endmodule

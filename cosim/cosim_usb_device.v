// ----------------------------------------------------------------------------
// cosim_usb_device.v  USB FIFO device pins around the socket model
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cosim_usb_device #(
    parameter PERIOD = 10000,
    parameter T_CO   = 3000,
    parameter T_SU   = 1000
) (
    input             start,
    input             fpga_reset,
    input             fpga_drive,

    output reg        usb_clk,
    inout      [31:0] usb_data,
    inout      [3:0]  usb_be,
    output reg        usb_rxf_n,
    output reg        usb_txe_n,
    input             usb_rd_n,
    input             usb_wr_n,
    input             usb_oe_n
);

    import "DPI-C" function void usb_device_open(input string path);
    import "DPI-C" function int usb_device_edge(
        input  longint unsigned now_ps,
        input  bit              start,
        input  bit              usb_reset,
        input  bit              rd_n,
        input  bit              wr_n,
        input  bit              oe_n,
        input  bit              drive,
        input  int unsigned     data,
        input  int unsigned     be,
        output bit              rxf_n,
        output bit              txe_n,
        output int unsigned     word);

    localparam E_RUN   = 0;
    localparam E_CLOSE = 1;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    reg  [31:0] present_word;
    assign usb_data = usb_oe_n ? 32'bz : present_word;
    assign usb_be   = usb_oe_n ? 4'bz : 4'hF;

    reg         sample_rd_n;
    reg         sample_wr_n;
    reg         sample_oe_n;
    reg         sample_drive;
    reg         sample_reset;
    reg  [31:0] sample_data;
    reg  [3:0]  sample_be;

    bit          next_rxf_n;
    bit          next_txe_n;
    int unsigned next_word;
    int          status;
    string       path;

    initial begin
        usb_clk      = 1'b0;
        usb_rxf_n    = 1'b1;
        usb_txe_n    = 1'b1;
        present_word = 32'd0;
        if (!$value$plusargs("socket=%s", path)) begin
            $display("cosim: no +socket=PATH given");
            $fatal(1);
        end
        usb_device_open(path);
    end

    // ------------------------------------------------------------------------
    // Clock and edge
    // ------------------------------------------------------------------------

    // FPGA outputs are sampled T_SU before each rising edge, device outputs
    // change T_CO after it.
    always begin
        #(PERIOD / 2 - T_SU);
        sample_rd_n  = usb_rd_n;
        sample_wr_n  = usb_wr_n;
        sample_oe_n  = usb_oe_n;
        sample_drive = fpga_drive;
        sample_reset = fpga_reset;
        sample_data  = usb_data;
        sample_be    = usb_be;
        #(T_SU);
        usb_clk = 1'b1;
        status = usb_device_edge($time, start, sample_reset, sample_rd_n, sample_wr_n, sample_oe_n, sample_drive,
                                 sample_data, {28'd0, sample_be}, next_rxf_n, next_txe_n, next_word);
        if (status != E_RUN) $finish;
        #(T_CO);
        usb_rxf_n    = next_rxf_n;
        usb_txe_n    = next_txe_n;
        present_word = next_word;
        #(PERIOD / 2 - T_CO);
        usb_clk = 1'b0;
    end

endmodule

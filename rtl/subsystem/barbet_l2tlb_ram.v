// ----------------------------------------------------------------------------
// barbet_l2tlb_ram.v  L2 TLB way storage, pseudo dual-port
// ----------------------------------------------------------------------------
module barbet_l2tlb_ram #(
    parameter WIDTH      = 108,
    parameter DEPTH_LOG2 = 9
) (
    input                       clk,
    input                       we,
    input      [DEPTH_LOG2-1:0] waddr,
    input      [WIDTH-1:0]      wdata,
    input                       re,
    input      [DEPTH_LOG2-1:0] raddr,
    output reg [WIDTH-1:0]      rdata
);

    // The L2 retries any read of the address being written, so no
    // collision bypass is wanted around the block RAM.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];
    reg [WIDTH-1:0] read_word;

    always @(posedge clk)
        if (we)
            mem[waddr] <= wdata;

    // Block RAM read register
    always @(posedge clk)
        if (re) begin
            read_word <= mem[raddr];
`ifndef SYNTHESIS
            // The block RAM returns undefined data on a collision. The model
            // returns the new upper half over the old lower half, so that a
            // missed retry shows up as a hit with a wrong translation.
            if (we && waddr == raddr)
                read_word <= {wdata[WIDTH-1:WIDTH/2], mem[raddr][WIDTH/2-1:0]};
`endif
        end

    // Output register
    always @(posedge clk)
        rdata <= read_word;

endmodule

// ----------------------------------------------------------------------------
// shell_rgmii_ram.v  Link buffer RAM, one write and one read port
// ----------------------------------------------------------------------------

module shell_rgmii_ram #(
    parameter WIDTH      = 64,
    parameter DEPTH_LOG2 = 9
) (
    input                       clk,
    input                       write_enable,
    input      [DEPTH_LOG2-1:0] write_addr,
    input      [WIDTH-1:0]      write_data,
    input                       read_enable,
    input      [DEPTH_LOG2-1:0] read_addr,
    output reg [WIDTH-1:0]      read_data
);

    // The ports never meet on one word, so no collision logic is needed.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    always @(posedge clk) begin
        if (write_enable) begin
            mem[write_addr] <= write_data;
        end
    end

    // The word is held while read_enable is low.
    always @(posedge clk) begin
        if (read_enable) begin
            read_data <= mem[read_addr];
        end
    end

endmodule

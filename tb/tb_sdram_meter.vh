// ----------------------------------------------------------------------------
// tb_sdram_meter.vh  Data cycles counted at the SDRAM pins
// ----------------------------------------------------------------------------

    // ========================================================================
    // Counters
    // ========================================================================

    // Each channel is decoded at the rising edges of its clock pin, where the
    // part samples it. A WRITE carries data on its own edge and the seven
    // after it. A READ drives DQ from CAS latency edges later, and a beat is
    // driven only when DQM was low two edges before it. A later column
    // command, BURST TERMINATE or PRECHARGE of the burst's bank cuts the
    // burst, as in the part. The counters run freely and are read as
    // differences. +plant=meter_burst counts four beats to a burst, which
    // the comparison with the model's stored words must catch.
    integer     meter_latency   [0:1];
    integer     meter_edges     [0:1];
    integer     meter_data      [0:1];
    integer     meter_bytes     [0:1];
    integer     meter_written   [0:1];
    integer     meter_reads     [0:1];
    integer     meter_writes    [0:1];
    integer     meter_turns     [0:1];
    integer     meter_refreshes [0:1];
    integer     meter_activates [0:7];
    reg         meter_cke_last  [0:1];
    reg         meter_last_write[0:1];
    integer     meter_burst_left[0:1];
    reg         meter_burst_write[0:1];
    reg  [1:0]  meter_burst_bank[0:1];
    reg         meter_read_due  [0:31];
    reg  [3:0]  meter_mask      [0:31];
    integer     meter_index;

    initial begin
        meter_latency[0] = u_sdram0.CAS_LATENCY;
        meter_latency[1] = u_sdram1.CAS_LATENCY;
        for (meter_index = 0; meter_index < 2; meter_index = meter_index + 1) begin
            meter_edges[meter_index]       = 0;
            meter_data[meter_index]        = 0;
            meter_bytes[meter_index]       = 0;
            meter_written[meter_index]     = 0;
            meter_reads[meter_index]       = 0;
            meter_writes[meter_index]      = 0;
            meter_turns[meter_index]       = 0;
            meter_refreshes[meter_index]   = 0;
            meter_cke_last[meter_index]    = 1'b0;
            meter_last_write[meter_index]  = 1'b0;
            meter_burst_left[meter_index]  = 0;
            meter_burst_write[meter_index] = 1'b0;
            meter_burst_bank[meter_index]  = 2'd0;
        end
        for (meter_index = 0; meter_index < 8; meter_index = meter_index + 1)
            meter_activates[meter_index] = 0;
        for (meter_index = 0; meter_index < 32; meter_index = meter_index + 1) begin
            meter_read_due[meter_index] = 1'b0;
            meter_mask[meter_index]     = 4'hF;
        end
    end

    function integer meter_enabled_bytes(input [3:0] mask);
        meter_enabled_bytes = !mask[0] + !mask[1] + !mask[2] + !mask[3];
    endfunction

    // ========================================================================
    // One clock edge
    // ========================================================================

    task meter_edge(input integer channel, input cke, input [3:0] command, input [1:0] bank,
                    input all_banks, input [3:0] mask);
        integer   slot;
        integer   base;
        reg [3:0] read_mask;
        begin
            base = 16 * channel;
            meter_edges[channel] = meter_edges[channel] + 1;
            slot = meter_edges[channel] % 16;
            meter_mask[base + slot] = mask;
            read_mask = meter_mask[base + (meter_edges[channel] + 14) % 16];

            // command decode, a deselect while CKE is or was low
            if (cke === 1'b1 && meter_cke_last[channel] === 1'b1)
                case (command)
                    4'b0011: meter_activates[4 * channel + bank] = meter_activates[4 * channel + bank] + 1;
                    4'b0101, 4'b0100: begin
                        if (command[0]) meter_reads[channel] = meter_reads[channel] + 1;
                        else            meter_writes[channel] = meter_writes[channel] + 1;
                        if (meter_last_write[channel] != !command[0])
                            meter_turns[channel] = meter_turns[channel] + 1;
                        meter_last_write[channel]  = !command[0];
                        meter_burst_left[channel]  = planted("meter_burst") ? 4 : 8;
                        meter_burst_write[channel] = !command[0];
                        meter_burst_bank[channel]  = bank;
                    end
                    4'b0110: meter_burst_left[channel] = 0;
                    4'b0010:
                        if (all_banks || bank == meter_burst_bank[channel]) meter_burst_left[channel] = 0;
                    4'b0001: meter_refreshes[channel] = meter_refreshes[channel] + 1;
                    default: ;
                endcase
            meter_cke_last[channel] = cke;

            // burst beat of this edge
            if (meter_burst_left[channel] > 0) begin
                if (meter_burst_write[channel]) begin
                    if (mask != 4'hF) begin
                        meter_data[channel]    = meter_data[channel] + 1;
                        meter_written[channel] = meter_written[channel] + 1;
                        meter_bytes[channel]   = meter_bytes[channel] + meter_enabled_bytes(mask);
                    end
                end else
                    meter_read_due[base + (meter_edges[channel] + meter_latency[channel]) % 16] = 1'b1;
                meter_burst_left[channel] = meter_burst_left[channel] - 1;
            end

            // read data on DQ at this edge
            if (meter_read_due[base + slot]) begin
                if (read_mask != 4'hF) begin
                    meter_data[channel]  = meter_data[channel] + 1;
                    meter_bytes[channel] = meter_bytes[channel] + meter_enabled_bytes(read_mask);
                end
                meter_read_due[base + slot] = 1'b0;
            end
        end
    endtask

    always @(posedge sdram0_clk)
        meter_edge(0, sdram0_cke, {sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n}, sdram0_ba,
                   sdram0_a[10], sdram0_dqm);

    always @(posedge sdram1_clk)
        meter_edge(1, sdram1_cke, {sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n}, sdram1_ba,
                   sdram1_a[10], sdram1_dqm);

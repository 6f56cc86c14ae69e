// ----------------------------------------------------------------------------
// port_stream_table.vh  Stream table build of the port benches
// ----------------------------------------------------------------------------

  // Every AxUSER word of the port from the bench's entries, lowest entry
  // winning, written as the configuration unit's rebuild writes it
  task table_build;
    integer word, entry;
    reg [10:0] stream;
    reg [4:0]  value;
    begin
      for (word = 0; word < 256; word = word + 1) begin
        stream = {PORT_NUMBER, word[7:0]};
        value  = 5'd0;
        for (entry = 31; entry >= 0; entry = entry - 1)
          if (smr_valid[entry] && ((stream ^ smr_stream[entry*11 +: 11]) & smr_mask[entry*11 +: 11]) == 11'd0)
            value = {1'b1, smr_ctx[entry*4 +: 4]};
        @(posedge clk);
        table_we    <= 1'b1;
        table_waddr <= word[7:0];
        table_wdata <= value;
      end
      @(posedge clk);
      table_we    <= 1'b0;
      table_ready <= 1'b1;
    end
  endtask

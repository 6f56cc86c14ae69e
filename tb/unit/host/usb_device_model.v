// ----------------------------------------------------------------------------
// usb_device_model.v  32-bit synchronous USB FIFO device for the host bench
// ----------------------------------------------------------------------------
// The bench pushes host words with push_word and pops received words from
// the receive queue. rxf_n and txe_n follow the queues and random stalls and
// change only after clock edges. The device drives the data bus while oe_n
// is low. Checked: rd_n low only after oe_n was low in the cycle before,
// never wr_n low while oe_n is low, byte enables all ones and no unknown bit
// on a word the device takes.

`timescale 1ps/1ps

module usb_device_model #(
  parameter T_CO = 1500
) (
  input         clk,
  input         rd_n,
  input         wr_n,
  input         oe_n,
  output reg    rxf_n,
  output reg    txe_n,
  inout  [31:0] data,
  inout  [3:0]  be
);

  localparam QUEUE = 16384;

  reg [31:0] to_fpga   [0:QUEUE-1];
  reg [31:0] from_fpga [0:QUEUE-1];
  reg [63:0] from_time [0:QUEUE-1];
  integer    to_head;
  integer    to_tail;
  integer    from_head;
  integer    from_tail;
  integer    errors;
  integer    rx_stall_pct;
  integer    tx_stall_pct;
  integer    words_to_fpga;
  integer    words_from_fpga;
  reg        oe_n_last;
  reg [31:0] drive_word;

  assign data = (oe_n === 1'b0) ? drive_word : 32'bz;
  assign be   = (oe_n === 1'b0) ? 4'hF : 4'bz;

  initial begin
    to_head         = 0;
    to_tail         = 0;
    from_head       = 0;
    from_tail       = 0;
    errors          = 0;
    rx_stall_pct    = 0;
    tx_stall_pct    = 0;
    words_to_fpga   = 0;
    words_from_fpga = 0;
    oe_n_last       = 1'b1;
    rxf_n           = 1'b1;
    txe_n           = 1'b1;
    drive_word      = 32'd0;
  end

  task push_word;
    input [31:0] word;
    begin
      if (to_tail - to_head >= QUEUE)
        fail("host queue overflow in the bench");
      to_fpga[to_tail % QUEUE] = word;
      to_tail = to_tail + 1;
    end
  endtask

  task flush;
    begin
      to_head   = to_tail;
      from_head = from_tail;
    end
  endtask

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR: usb_device_model time %0t: %0s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    // Transfers of the slot that ends at this edge
    if (rd_n === 1'b0 && oe_n_last !== 1'b0)
      fail("rd_n low without oe_n low in the cycle before");
    if (wr_n === 1'b0 && oe_n === 1'b0)
      fail("wr_n low while oe_n is low");
    if (rd_n === 1'b0 && rxf_n === 1'b0) begin
      to_head       = to_head + 1;
      words_to_fpga = words_to_fpga + 1;
    end
    if (wr_n === 1'b0 && txe_n === 1'b0) begin
      if (^data === 1'bx)
        fail("unknown bit in a word taken from the FPGA");
      if (be !== 4'hF)
        fail("byte enables not all ones");
      from_fpga[from_tail % QUEUE] = data;
      from_time[from_tail % QUEUE] = $time;
      from_tail       = from_tail + 1;
      words_from_fpga = words_from_fpga + 1;
    end
    oe_n_last = oe_n;

    // Flags and data for the next slot, after the device's output delay
    rxf_n      <= #(T_CO) !(to_head != to_tail && ($urandom % 100) >= rx_stall_pct);
    txe_n      <= #(T_CO) !(from_tail - from_head < QUEUE - 8 && ($urandom % 100) >= tx_stall_pct);
    drive_word <= #(T_CO) to_fpga[to_head % QUEUE];
  end

endmodule

// ----------------------------------------------------------------------------
// shell_host_reset.v  Self-timed usb domain reset, core domain
// ----------------------------------------------------------------------------
// The host cannot write while its own bridge is in reset, so one register
// write sets off the whole sequence and the reset releases itself.

module shell_host_reset #(
  parameter LEVEL_BITS   = 10,
  parameter RESET_CYCLES = 256
) (
  input                   clk,
  input                   rst_n,

  input                   request_toggle,
  input  [15:0]           delay,

  input                   decoder_idle,
  input  [LEVEL_BITS-1:0] tx_level,
  input                   tx_active,
  input                   usb_tx_idle,

  output                  decoder_hold,
  output reg              usb_enable,
  output                  busy,
  output reg [7:0]        count
);

  localparam [1:0] S_IDLE  = 2'd0;
  localparam [1:0] S_SEND  = 2'd1;
  localparam [1:0] S_DELAY = 2'd2;
  localparam [1:0] S_RESET = 2'd3;

  localparam [15:0] RESET_LAST = RESET_CYCLES - 1;

  // --------------------------------------------------------------------------
  // Transmit idle from the usb domain
  // --------------------------------------------------------------------------

  wire tx_idle_sync;

  common_sync2 #(.WIDTH(1)) u_sync_tx_idle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (usb_tx_idle),
    .q     (tx_idle_sync)
  );

  // The FIFO level reaches zero when the usb side has fetched the last
  // word, and the usb idle flag falls on the same usb edge. The two cross
  // through separate synchronizers, so the level must read zero for three
  // cycles before the idle flag is believed.
  wire       drained = decoder_idle && tx_active && (tx_level == {LEVEL_BITS{1'b0}});
  reg  [1:0] settle;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  reg  [1:0]  state;
  reg  [15:0] timer;
  reg         request_seen;

  wire request = request_toggle ^ request_seen;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= S_IDLE;
      timer        <= 16'd0;
      settle       <= 2'd0;
      request_seen <= 1'b0;
      usb_enable   <= 1'b1;
      count        <= 8'd0;
    end else begin
      request_seen <= request_toggle;
      settle       <= !drained ? 2'd0 : (settle == 2'd3) ? settle : settle + 2'd1;

      case (state)
        S_IDLE:
          if (request) begin
            timer <= delay;
            state <= S_SEND;
          end

        S_SEND:
          if (settle == 2'd3 && drained && tx_idle_sync)
            state <= S_DELAY;

        S_DELAY:
          if (timer == 16'd0) begin
            usb_enable <= 1'b0;
            timer      <= RESET_LAST;
            state      <= S_RESET;
          end else
            timer <= timer - 16'd1;

        default:
          if (timer == 16'd0) begin
            usb_enable <= 1'b1;
            count      <= count + 8'd1;
            state      <= S_IDLE;
          end else
            timer <= timer - 16'd1;
      endcase
    end

  assign decoder_hold = (state == S_SEND) || request;
  assign busy         = (state != S_IDLE);

endmodule

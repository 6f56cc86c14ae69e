// ----------------------------------------------------------------------------
// common_async_fifo.v  Gray-pointer asynchronous FIFO with reset handshake
// ----------------------------------------------------------------------------
// A reset of either side flushes both sides. Each side runs two small
// handshakes across the crossing: it requests a flush of the far side after
// its own reset, and it acknowledges a flush requested by the far side. A
// side clears its pointers only while the far side is known to be held, and
// it holds ready or valid low until both handshakes are idle again.
//
// Pointers are not cleared by the side reset. Clearing them asynchronously
// would let the running far side see a pointer jump and read stale entries
// before it learns of the reset, so they are cleared by the handshake.
// wr_level and rd_level are meaningful only while the side is active.

module common_async_fifo #(
  parameter WIDTH        = 8,
  parameter DEPTH_LOG2   = 4,
  parameter OUTPUT_STAGE = 0
) (
  input                   wr_clk,
  input                   wr_rst_n,
  input                   wr_valid,
  output                  wr_ready,
  input  [WIDTH-1:0]      wr_data,
  output [DEPTH_LOG2:0]   wr_level,
  output                  wr_active,

  input                   rd_clk,
  input                   rd_rst_n,
  output                  rd_valid,
  input                   rd_ready,
  output [WIDTH-1:0]      rd_data,
  output [DEPTH_LOG2:0]   rd_level,
  output                  rd_active
);

  localparam A         = DEPTH_LOG2;
  localparam DEPTH     = 1 << A;
  localparam [A:0] FULL_MASK = 3 << (A - 1);

  function [A:0] bin2gray;
    input [A:0] b;
    bin2gray = b ^ (b >> 1);
  endfunction

  function [A:0] gray2bin;
    input [A:0] g;
    integer i;
    begin
      gray2bin[A] = g[A];
      for (i = A - 1; i >= 0; i = i - 1)
        gray2bin[i] = gray2bin[i + 1] ^ g[i];
    end
  endfunction

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // Handshake flags of both sides
  reg        w_req;
  reg        w_req_wait;
  reg        w_ack;
  reg        w_ack_settle;
  reg        r_req;
  reg        r_req_wait;
  reg        r_ack;
  reg        r_ack_settle;

  // Pointers of both sides
  reg  [A:0] w_bin;
  reg  [A:0] w_gray;
  reg  [A:0] r_bin;
  reg  [A:0] r_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================

  wire       r_req_ws;
  wire       r_ack_ws;

  common_sync2 #(.WIDTH(2)) u_sync_w_ctl (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({r_req, r_ack}),
    .q     ({r_req_ws, r_ack_ws})
  );

  wire w_flush = (w_req && r_ack_ws) ||
                 (!w_ack && !w_ack_settle && r_req_ws);

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      w_req        <= 1'b1;
      w_req_wait   <= 1'b0;
      w_ack        <= 1'b0;
      w_ack_settle <= 1'b0;
    end else begin
      if (w_req && r_ack_ws) begin
        w_req      <= 1'b0;
        w_req_wait <= 1'b1;
      end else if (w_req_wait && !r_ack_ws)
        w_req_wait <= 1'b0;

      if (!w_ack && !w_ack_settle && r_req_ws)
        w_ack <= 1'b1;
      else if (w_ack && !r_req_ws) begin
        w_ack        <= 1'b0;
        w_ack_settle <= 1'b1;
      end else
        w_ack_settle <= 1'b0;
    end

  wire w_held = !wr_rst_n || w_req || w_req_wait || w_ack || w_ack_settle || r_req_ws;

  wire [A:0] r_gray_ws;

  common_sync2 #(.WIDTH(A + 1)) u_sync_r_ptr (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (r_gray),
    .q     (r_gray_ws)
  );

  wire w_full = (w_gray == (r_gray_ws ^ FULL_MASK));
  wire w_push = wr_valid && wr_ready;

  always @(posedge wr_clk)
    if (w_flush) begin
      w_bin  <= {(A + 1){1'b0}};
      w_gray <= {(A + 1){1'b0}};
    end else if (w_push) begin
      w_bin  <= w_bin + 1'b1;
      w_gray <= bin2gray(w_bin + 1'b1);
    end

  always @(posedge wr_clk)
    if (w_push)
      mem[w_bin[A-1:0]] <= wr_data;

  assign wr_ready  = !w_held && !w_full;
  assign wr_level  = w_bin - gray2bin(r_gray_ws);
  assign wr_active = !w_held;

  // ==========================================================================
  // Read side
  // ==========================================================================

  wire       w_req_rs;
  wire       w_ack_rs;

  common_sync2 #(.WIDTH(2)) u_sync_r_ctl (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({w_req, w_ack}),
    .q     ({w_req_rs, w_ack_rs})
  );

  // The read side's flags and its hold are registers, so the reader's logic
  // starts from a flop: rd_valid and rd_active never depend on rd_rst_n or
  // on the flags through gates. The far side's flush request passes one more
  // register (w_req_rd) after its synchronizer, and the hold register takes
  // the next value of every term of the hold, that request's included.
  reg  w_req_rd;
  reg  r_held;

  wire r_req_start  = r_req && w_ack_rs;
  wire r_ack_start  = !r_ack && !r_ack_settle && w_req_rd;
  wire r_ack_end    = r_ack && !w_req_rd;
  wire r_flush      = r_req_start || r_ack_start;

  wire r_req_next        = r_req && !r_req_start;
  wire r_req_wait_next   = r_req_start || (r_req_wait && w_ack_rs);
  wire r_ack_next        = r_ack_start || (r_ack && !r_ack_end);
  wire r_ack_settle_next = r_ack_end;

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      w_req_rd     <= 1'b0;
      r_req        <= 1'b1;
      r_req_wait   <= 1'b0;
      r_ack        <= 1'b0;
      r_ack_settle <= 1'b0;
      r_held       <= 1'b1;
    end else begin
      w_req_rd     <= w_req_rs;
      r_req        <= r_req_next;
      r_req_wait   <= r_req_wait_next;
      r_ack        <= r_ack_next;
      r_ack_settle <= r_ack_settle_next;
      r_held       <= r_req_next || r_req_wait_next || r_ack_next || r_ack_settle_next ||
                      w_req_rs;
    end

  // The FIFO unit bench checks every cycle that the hold register equals
  // the terms it replaces.

  wire [A:0] w_gray_rs;

  common_sync2 #(.WIDTH(A + 1)) u_sync_w_ptr (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (w_gray),
    .q     (w_gray_rs)
  );

  reg              out_valid;
  reg  [WIDTH-1:0] mem_data;

  wire r_has = (r_gray != w_gray_rs);
  wire r_pop = rd_valid && rd_ready;
  wire r_fetch;

  always @(posedge rd_clk)
    if (r_flush) begin
      r_bin  <= {(A + 1){1'b0}};
      r_gray <= {(A + 1){1'b0}};
    end else if (r_fetch) begin
      r_bin  <= r_bin + 1'b1;
      r_gray <= bin2gray(r_bin + 1'b1);
    end

  always @(posedge rd_clk)
    if (r_fetch)
      mem_data <= mem[r_bin[A-1:0]];

  // Output stage
  // With OUTPUT_STAGE set, the memory's read register feeds two stage slots
  // that the reader takes in turn, so the reader's logic never sees the block
  // RAM's slow clock-to-output. A slot is loaded only while it is known empty
  // from registers, and a pop only clears its flag and moves the read select,
  // so rd_ready reaches three flops and never the enables of the data
  // registers or the memory. The stage adds one cycle of latency and keeps
  // up with a reader that takes a word every cycle.
  generate
    if (OUTPUT_STAGE) begin : g_stage
      reg              mem_valid;
      reg  [WIDTH-1:0] slot_data [0:1];
      reg  [1:0]       slot_full;
      reg              load_select;
      reg              read_select;
      wire             r_move = mem_valid && !r_held && !slot_full[load_select];

      assign r_fetch = !r_held && r_has && (!mem_valid || r_move);

      always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)
          mem_valid <= 1'b0;
        else if (r_flush)
          mem_valid <= 1'b0;
        else if (r_fetch)
          mem_valid <= 1'b1;
        else if (r_move)
          mem_valid <= 1'b0;

      always @(posedge rd_clk)
        if (r_move)
          slot_data[load_select] <= mem_data;

      // A load and a pop never meet in one slot, since a load needs the slot
      // empty and a pop needs it full.
      always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
          slot_full   <= 2'b00;
          load_select <= 1'b0;
          read_select <= 1'b0;
        end else if (r_flush) begin
          slot_full   <= 2'b00;
          load_select <= 1'b0;
          read_select <= 1'b0;
        end else begin
          if (r_move) begin
            slot_full[load_select] <= 1'b1;
            load_select            <= !load_select;
          end
          if (r_pop) begin
            slot_full[read_select] <= 1'b0;
            read_select            <= !read_select;
          end
        end

      always @(*)
        out_valid = slot_full[read_select];

      assign rd_data  = slot_data[read_select];
      assign rd_level = gray2bin(w_gray_rs) - r_bin + {{A{1'b0}}, slot_full[0]} +
                        {{A{1'b0}}, slot_full[1]} + {{A{1'b0}}, mem_valid};
    end else begin : g_direct
      assign r_fetch = !r_held && r_has && (!out_valid || rd_ready);

      always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)
          out_valid <= 1'b0;
        else if (r_flush)
          out_valid <= 1'b0;
        else if (r_fetch)
          out_valid <= 1'b1;
        else if (r_pop)
          out_valid <= 1'b0;

      assign rd_data  = mem_data;
      assign rd_level = gray2bin(w_gray_rs) - r_bin + {{A{1'b0}}, out_valid};
    end
  endgenerate

  assign rd_valid  = out_valid && !r_held;
  assign rd_active = !r_held;

endmodule

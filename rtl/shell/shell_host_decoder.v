// ----------------------------------------------------------------------------
// shell_host_decoder.v  Host packet decoder and memory port, core domain
// ----------------------------------------------------------------------------
// Packets are handled one at a time, and each response is complete in the
// transmit FIFO before the next header is read, so responses keep packet
// order. A register write waits until no memory write chunk is outstanding.
//
// MEM_WRITE and MASK_WRITE words are packed into two chunk buffers, each
// beat with its byte strobes. A full buffer offers its command and its eight
// beats together, and the beats follow the commands in order. MEM_READ
// reserves a slot of the 16-chunk return buffer before it offers each read,
// so returning data is always taken. The header of a MEM_READ leaves once
// its first min(count, 16) chunks are back, and its status covers only
// those chunks. A closing word after the data carries the status of every
// chunk. tx_last marks the last word of each response.
//
// When either side of the USB crossing is inactive (usb domain in reset), the
// decoder finishes what the memory port and register bus already hold,
// drops everything else, and discards returning data until the link is back.
// While hold is high the decoder finishes the packet in hand and takes no
// new header.

module shell_host_decoder #(
  parameter LEVEL_BITS = 10
) (
  input             clk,
  input             rst_n,

  input             rx_valid,
  output            rx_ready,
  input  [31:0]     rx_data,
  input             rx_active,
  input             hold,
  output            idle,

  output            tx_valid,
  output [31:0]     tx_data,
  output            tx_last,
  input  [LEVEL_BITS-1:0] tx_level,
  input             tx_active,

  output reg        reg_go,
  output reg        reg_write,
  output reg [19:2] reg_addr,
  output reg [31:0] reg_wdata,
  input             reg_done,
  input  [31:0]     reg_rdata,

  output reg        hm_valid,
  input             hm_ready,
  output reg        hm_write,
  output reg [20:0] hm_line,
  output reg [3:0]  hm_tag,
  output            hm_wvalid,
  input             hm_wready,
  output [63:0]     hm_wdata,
  output [7:0]      hm_wstrb,
  output            hm_wlast,
  input             hm_rvalid,
  input  [63:0]     hm_rdata,
  input             hm_rlast,
  input  [3:0]      hm_rtag,
  input             hm_rerror,
  input             hm_dvalid,
  input  [3:0]      hm_dtag,
  input             hm_derror
);

  localparam TX_DEPTH = 1 << (LEVEL_BITS - 1);

  localparam [3:0] OP_NOP        = 4'd0;
  localparam [3:0] OP_REG_WRITE  = 4'd1;
  localparam [3:0] OP_REG_READ   = 4'd2;
  localparam [3:0] OP_MEM_WRITE  = 4'd3;
  localparam [3:0] OP_MEM_READ   = 4'd4;
  localparam [3:0] OP_MASK_WRITE = 4'd5;

  localparam [3:0] ST_OK        = 4'd0;
  localparam [3:0] ST_MEM_ERROR = 4'd1;
  localparam [3:0] ST_BAD       = 4'd2;

  localparam [3:0] P_HEADER  = 4'd0;
  localparam [3:0] P_ADDR    = 4'd1;
  localparam [3:0] P_DATA    = 4'd2;
  localparam [3:0] P_REG     = 4'd3;
  localparam [3:0] P_REG_END = 4'd4;
  localparam [3:0] P_PA_LO   = 4'd5;
  localparam [3:0] P_PA_HI   = 4'd6;
  localparam [3:0] P_MW      = 4'd7;
  localparam [3:0] P_MW_WAIT = 4'd8;
  localparam [3:0] P_MR      = 4'd9;
  localparam [3:0] P_RESP    = 4'd10;
  localparam [3:0] P_RESP_RD = 4'd11;
  localparam [3:0] P_FLUSH   = 4'd12;

  wire link_up = rx_active && tx_active;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  reg [3:0]  state;
  reg [3:0]  op;
  reg [7:0]  count;
  reg [15:0] tag;
  reg [3:0]  status;
  reg [8:0]  chunks;
  reg [31:0] pa_lo;
  reg        bad;
  reg [20:0] line_base;
  reg [31:0] rd_value;

  wire [31:0] header = {op, status, count, tag};

  // --------------------------------------------------------------------------
  // Transmit path: one stage, then the FIFO
  // --------------------------------------------------------------------------

  reg         txb_valid;
  reg         txb_from_buf;
  reg         txb_high;
  reg         txb_last;
  reg  [31:0] txb_word;
  reg  [63:0] rbuf_q;

  wire tx_room = !tx_active || ({1'b0, tx_level} + txb_valid < TX_DEPTH);

  assign tx_valid = txb_valid;
  assign tx_data  = txb_from_buf ? (txb_high ? rbuf_q[63:32] : rbuf_q[31:0]) : txb_word;
  assign tx_last  = txb_last;

  // --------------------------------------------------------------------------
  // Command offer shared by both engines
  // --------------------------------------------------------------------------

  wire hm_accept = hm_valid && hm_ready;

  // --------------------------------------------------------------------------
  // Write engine
  // --------------------------------------------------------------------------

  reg  [71:0] wbuf [0:15];
  reg  [1:0]  buf_full;
  reg         buf_fill;
  reg  [3:0]  mw_word;
  reg  [31:0] mw_low;
  reg  [8:0]  mw_received;
  reg  [1:0]  mw_mask_left;
  reg  [63:0] mw_mask;

  reg         wi_busy;
  reg         wi_sel;
  reg         wi_cmd_done;
  reg         wi_w_done;
  reg  [2:0]  wi_beat;
  reg  [8:0]  wi_issued;
  reg  [3:0]  wtag;
  reg  [8:0]  wr_outstanding;
  reg         wr_error;

  wire mw_take  = (state == P_MW) && rx_valid && rx_ready;
  wire mw_store = mw_take && !bad && (mw_mask_left == 2'd0);

  // A MASK_WRITE chunk opens with its two mask words, a MEM_WRITE chunk
  // writes every byte
  wire chunk_masked = (op == OP_MASK_WRITE);

  wire [71:0] wi_entry = wbuf[{wi_sel, wi_beat}];

  assign hm_wvalid = wi_busy && !wi_w_done;
  assign hm_wdata  = wi_entry[63:0];
  assign hm_wstrb  = wi_entry[71:64];
  assign hm_wlast  = (wi_beat == 3'd7);

  wire w_beat_accept = hm_wvalid && hm_wready;
  wire wi_finish     = wi_busy && (wi_cmd_done || (hm_accept && hm_write)) &&
                       (wi_w_done || (w_beat_accept && wi_beat == 3'd7));
  wire wi_start      = !wi_busy && buf_full[wi_sel] && !hm_valid && (state != P_FLUSH);

  always @(posedge clk)
    if (mw_store && mw_word[0])
      wbuf[{buf_fill, mw_word[3:1]}] <= {mw_mask[{mw_word[3:1], 3'd0} +: 8], rx_data, mw_low};

  // --------------------------------------------------------------------------
  // Read engine
  // --------------------------------------------------------------------------

  reg  [63:0] rbuf [0:127];
  reg  [15:0] slot_busy;
  reg  [15:0] slot_error;
  reg  [3:0]  slot_beats [0:15];
  reg  [8:0]  mr_issued;
  reg  [8:0]  mr_sent;
  reg  [3:0]  mr_word;
  reg  [4:0]  hdr_scan;
  reg         hdr_sent;
  reg         rd_error;
  reg         close_error;

  wire [3:0] send_tag      = mr_sent[3:0];
  wire       send_ready    = slot_busy[send_tag] && (slot_beats[send_tag] == 4'd8);
  wire [4:0] hdr_need      = (chunks > 9'd16) ? 5'd16 : chunks[4:0];
  wire       scan_ready    = slot_busy[hdr_scan[3:0]] && (slot_beats[hdr_scan[3:0]] == 4'd8);
  wire       mr_issue      = (state == P_MR) && !hm_valid && (mr_issued != chunks) &&
                             !slot_busy[mr_issued[3:0]];

  always @(posedge clk)
    if (hm_rvalid)
      rbuf[{hm_rtag, slot_beats[hm_rtag][2:0]}] <= hm_rdata;

  // --------------------------------------------------------------------------
  // Transmit source
  // --------------------------------------------------------------------------

  wire push_header = tx_room && ((state == P_RESP) ||
                                 (state == P_MR && !hdr_sent && hdr_scan == hdr_need));
  wire push_value  = tx_room && (state == P_RESP_RD);
  wire push_data   = tx_room && (state == P_MR) && hdr_sent && (mr_sent != chunks) && send_ready;
  wire push_any    = push_header || push_value || push_data;

  // A MEM_READ header and a REG_READ header with status 0 have words behind
  // them, and so has every MEM_READ data word
  wire push_last   = push_value || (push_header && state == P_RESP &&
                                    !(op == OP_REG_READ && status == ST_OK));

  always @(posedge clk)
    if (push_data)
      rbuf_q <= rbuf[{send_tag, mr_word[3:1]}];

  // --------------------------------------------------------------------------
  // Receive acceptance
  // --------------------------------------------------------------------------

  assign rx_ready = link_up && (
                    ((state == P_HEADER) && !hold) || (state == P_ADDR) || (state == P_DATA) ||
                    (state == P_PA_LO) || (state == P_PA_HI) ||
                    ((state == P_MW) && (mw_received != chunks) && (bad || !buf_full[buf_fill])));

  wire rx_take = rx_valid && rx_ready;

  assign idle = (state == P_HEADER) && !txb_valid;

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  integer s;
  reg     reads_settled;

  always @(*) begin
    reads_settled = 1'b1;
    for (s = 0; s < 16; s = s + 1)
      if (slot_busy[s] && slot_beats[s] != 4'd8)
        reads_settled = 1'b0;
  end

  wire flush_done = !reg_go && !reg_done && !hm_valid && !wi_busy &&
                    (wr_outstanding == 9'd0) && reads_settled && !txb_valid;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= P_HEADER;
      op             <= OP_NOP;
      count          <= 8'd0;
      tag            <= 16'd0;
      status         <= ST_OK;
      chunks         <= 9'd0;
      bad            <= 1'b0;
      reg_go         <= 1'b0;
      hm_valid       <= 1'b0;
      txb_valid      <= 1'b0;
      buf_full       <= 2'b00;
      buf_fill       <= 1'b0;
      mw_word        <= 4'd0;
      mw_received    <= 9'd0;
      mw_mask_left   <= 2'd0;
      wi_busy        <= 1'b0;
      wi_sel         <= 1'b0;
      wi_cmd_done    <= 1'b0;
      wi_w_done      <= 1'b0;
      wi_beat        <= 3'd0;
      wi_issued      <= 9'd0;
      wtag           <= 4'd0;
      wr_outstanding <= 9'd0;
      wr_error       <= 1'b0;
      slot_busy      <= 16'd0;
      slot_error     <= 16'd0;
      mr_issued      <= 9'd0;
      mr_sent        <= 9'd0;
      mr_word        <= 4'd0;
      hdr_scan       <= 5'd0;
      hdr_sent       <= 1'b0;
      rd_error       <= 1'b0;
      close_error    <= 1'b0;
    end else begin

      // Packet sequence
      case (state)
        P_HEADER:
          if (rx_take) begin
            op     <= rx_data[31:28];
            count  <= rx_data[23:16];
            tag    <= rx_data[15:0];
            chunks <= (rx_data[23:16] == 8'd0) ? 9'd256 : {1'b0, rx_data[23:16]};
            status <= ST_OK;
            bad    <= 1'b0;
            case (rx_data[31:28])
              OP_NOP:
                state <= P_RESP;
              OP_REG_WRITE, OP_REG_READ:
                state <= P_ADDR;
              OP_MEM_WRITE, OP_MEM_READ, OP_MASK_WRITE:
                state <= P_PA_LO;
              default: begin
                status <= ST_BAD;
                state  <= P_RESP;
              end
            endcase
          end

        P_ADDR:
          if (rx_take) begin
            reg_addr  <= rx_data[19:2];
            reg_write <= (op == OP_REG_WRITE);
            bad       <= (rx_data[31:20] != 12'd0) || (rx_data[1:0] != 2'd0);
            if (op == OP_REG_WRITE)
              state <= P_DATA;
            else if ((rx_data[31:20] != 12'd0) || (rx_data[1:0] != 2'd0)) begin
              status <= ST_BAD;
              state  <= P_RESP;
            end else
              state <= P_REG;
          end

        P_DATA:
          if (rx_take) begin
            reg_wdata <= rx_data;
            if (bad) begin
              status <= ST_BAD;
              state  <= P_RESP;
            end else
              state <= P_REG;
          end

        // Register writes wait for earlier memory writes to be done in DRAM
        P_REG:
          if (!reg_go && !reg_done && wr_outstanding == 9'd0)
            reg_go <= 1'b1;
          else if (reg_go && reg_done) begin
            reg_go   <= 1'b0;
            rd_value <= reg_rdata;
            state    <= P_REG_END;
          end

        P_REG_END:
          if (!reg_done)
            state <= P_RESP;

        P_PA_LO:
          if (rx_take) begin
            pa_lo <= rx_data;
            state <= P_PA_HI;
          end

        P_PA_HI:
          if (rx_take) begin
            line_base    <= pa_lo[26:6];
            bad          <= (rx_data != 32'd0) || (pa_lo[31:27] != 5'd0) || (pa_lo[5:0] != 6'd0) ||
                            ({1'b0, pa_lo[26:6]} + {13'd0, chunks} > 22'h200000);
            mw_word      <= 4'd0;
            mw_received  <= 9'd0;
            mw_mask_left <= chunk_masked ? 2'd2 : 2'd0;
            mw_mask      <= {64{1'b1}};
            wi_issued    <= 9'd0;
            wr_error     <= 1'b0;
            mr_issued    <= 9'd0;
            mr_sent      <= 9'd0;
            mr_word      <= 4'd0;
            hdr_scan     <= 5'd0;
            hdr_sent     <= 1'b0;
            rd_error     <= 1'b0;
            close_error  <= 1'b0;
            if (op == OP_MEM_WRITE || op == OP_MASK_WRITE)
              state <= P_MW;
            else if ((rx_data != 32'd0) || (pa_lo[31:27] != 5'd0) || (pa_lo[5:0] != 6'd0) ||
                     ({1'b0, pa_lo[26:6]} + {13'd0, chunks} > 22'h200000)) begin
              status <= ST_BAD;
              state  <= P_RESP;
            end else
              state <= P_MR;
          end

        P_MW:
          if (mw_received == chunks)
            state <= P_MW_WAIT;

        P_MW_WAIT:
          if (!wi_busy && buf_full == 2'b00 && wr_outstanding == 9'd0) begin
            status <= bad ? ST_BAD : (wr_error ? ST_MEM_ERROR : ST_OK);
            state  <= P_RESP;
          end

        P_MR:
          if (mr_sent == chunks) begin
            status <= close_error ? ST_MEM_ERROR : ST_OK;
            state  <= P_RESP;
          end

        P_RESP:
          if (push_header)
            state <= (op == OP_REG_READ && status == ST_OK) ? P_RESP_RD : P_HEADER;

        P_RESP_RD:
          if (push_value)
            state <= P_HEADER;

        default: begin
          if (reg_go && reg_done)
            reg_go <= 1'b0;
          if (flush_done && link_up) begin
            state     <= P_HEADER;
            buf_full  <= 2'b00;
            buf_fill  <= 1'b0;
            wi_sel    <= 1'b0;
            slot_busy <= 16'd0;
          end
        end
      endcase

      if (!link_up && state != P_FLUSH)
        state <= P_FLUSH;

      // Transmit stage
      txb_valid <= push_any;
      if (push_any) begin
        txb_from_buf <= push_data;
        txb_last     <= push_last;
        txb_high     <= mr_word[0];
        txb_word     <= push_header ? (state == P_MR ? {op, rd_error ? ST_MEM_ERROR : ST_OK, count, tag} : header)
                                    : rd_value;
      end

      // Write collection, mask words first in a MASK_WRITE chunk
      if (mw_take && mw_mask_left != 2'd0) begin
        if (mw_mask_left == 2'd2)
          mw_mask[31:0] <= rx_data;
        else
          mw_mask[63:32] <= rx_data;
        mw_mask_left <= mw_mask_left - 2'd1;
      end else if (mw_take) begin
        if (!mw_word[0])
          mw_low <= rx_data;
        mw_word <= mw_word + 1'b1;
        if (mw_word == 4'd15) begin
          mw_received  <= mw_received + 1'b1;
          mw_mask_left <= chunk_masked ? 2'd2 : 2'd0;
          if (!bad) begin
            buf_full[buf_fill] <= 1'b1;
            buf_fill           <= !buf_fill;
          end
        end
      end

      // Write issue: command and beats of one buffer at a time
      if (wi_start) begin
        wi_busy     <= 1'b1;
        wi_cmd_done <= 1'b0;
        wi_w_done   <= 1'b0;
        wi_beat     <= 3'd0;
      end else if (wi_busy) begin
        if (hm_accept && hm_write)
          wi_cmd_done <= 1'b1;
        if (w_beat_accept) begin
          wi_beat <= wi_beat + 1'b1;
          if (wi_beat == 3'd7)
            wi_w_done <= 1'b1;
        end
        if (wi_finish) begin
          wi_busy          <= 1'b0;
          buf_full[wi_sel] <= 1'b0;
          wi_sel           <= !wi_sel;
          wi_issued        <= wi_issued + 1'b1;
        end
      end

      // Command offer
      if (hm_accept)
        hm_valid <= 1'b0;
      else if (wi_start) begin
        hm_valid <= 1'b1;
        hm_write <= 1'b1;
        hm_line  <= line_base + {12'd0, wi_issued};
        hm_tag   <= wtag;
        wtag     <= wtag + 1'b1;
      end else if (mr_issue) begin
        hm_valid <= 1'b1;
        hm_write <= 1'b0;
        hm_line  <= line_base + {12'd0, mr_issued};
        hm_tag   <= mr_issued[3:0];
      end

      // Outstanding writes
      wr_outstanding <= wr_outstanding + ((hm_accept && hm_write) ? 9'd1 : 9'd0)
                                       - (hm_dvalid ? 9'd1 : 9'd0);
      if (hm_dvalid && hm_derror)
        wr_error <= 1'b1;

      // Read slots: reserved at the offer, freed after the last word is sent
      if (mr_issue) begin
        slot_busy[mr_issued[3:0]]  <= 1'b1;
        slot_error[mr_issued[3:0]] <= 1'b0;
        mr_issued                  <= mr_issued + 1'b1;
      end
      if (hm_rvalid && hm_rerror)
        slot_error[hm_rtag] <= 1'b1;

      if (state == P_MR && !hdr_sent && hdr_scan != hdr_need && scan_ready) begin
        hdr_scan <= hdr_scan + 1'b1;
        if (slot_error[hdr_scan[3:0]])
          rd_error <= 1'b1;
      end
      if (push_header && state == P_MR)
        hdr_sent <= 1'b1;

      if (push_data) begin
        mr_word <= mr_word + 1'b1;
        if (mr_word == 4'd15) begin
          slot_busy[send_tag] <= 1'b0;
          mr_sent             <= mr_sent + 1'b1;
          if (slot_error[send_tag])
            close_error <= 1'b1;
        end
      end
    end

  // Beat counts of the read slots
  integer t;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (t = 0; t < 16; t = t + 1)
        slot_beats[t] <= 4'd0;
    end else begin
      if (mr_issue)
        slot_beats[mr_issued[3:0]] <= 4'd0;
      if (hm_rvalid)
        slot_beats[hm_rtag] <= slot_beats[hm_rtag] + 1'b1;
    end

  wire unused_rlast = hm_rlast;
  wire [3:0] unused_dtag = hm_dtag;

endmodule

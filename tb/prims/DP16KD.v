// ----------------------------------------------------------------------------
// DP16KD.v  Behavioral model of the ECP5 18 Kbit block RAM
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Behavioral code with unused pins and parameters, in which both ports
// write one array
// verilator lint_off MULTIDRIVEN
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam WIDE = (DATA_WIDTH_A == 36);

  // --------------------------------------------------------------------------
  // Modelled modes
  // --------------------------------------------------------------------------

  // Ports of 9 or 18 bits and the 36-bit pseudo dual-port mode (A writes, B
  // reads) are modelled, without output registers. Any other mode stops the
  // simulation at time zero instead of running with wrong data.
  localparam MODE_OK = (WIDE ? (DATA_WIDTH_B == 36)
                             : ((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) &&
                                (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18))) &&
                       REGMODE_A == "NOREG" && REGMODE_B == "NOREG";

  initial
    if (!MODE_OK)
      $fatal(1, "DP16KD model %m: widths %0d and %0d with REGMODE %0s and %0s are not modelled",
             DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // 1024 slots of 18 bits. A 9-bit word w is half w[0] of slot w / 2, and a
  // 36-bit word w is slot 2w (low half) with slot 2w + 1 (high half). Both
  // follow the INITVAL layout of 16 words of 18 bits in 20-bit fields. A
  // read in the cycle of a write to the same slot from the other port
  // returns the old contents.
  reg [17:0] ram [0:1023];

  function [319:0] init_row(input [5:0] row);
    case (row)
      6'h00: init_row = INITVAL_00;
      6'h01: init_row = INITVAL_01;
      6'h02: init_row = INITVAL_02;
      6'h03: init_row = INITVAL_03;
      6'h04: init_row = INITVAL_04;
      6'h05: init_row = INITVAL_05;
      6'h06: init_row = INITVAL_06;
      6'h07: init_row = INITVAL_07;
      6'h08: init_row = INITVAL_08;
      6'h09: init_row = INITVAL_09;
      6'h0A: init_row = INITVAL_0A;
      6'h0B: init_row = INITVAL_0B;
      6'h0C: init_row = INITVAL_0C;
      6'h0D: init_row = INITVAL_0D;
      6'h0E: init_row = INITVAL_0E;
      6'h0F: init_row = INITVAL_0F;
      6'h10: init_row = INITVAL_10;
      6'h11: init_row = INITVAL_11;
      6'h12: init_row = INITVAL_12;
      6'h13: init_row = INITVAL_13;
      6'h14: init_row = INITVAL_14;
      6'h15: init_row = INITVAL_15;
      6'h16: init_row = INITVAL_16;
      6'h17: init_row = INITVAL_17;
      6'h18: init_row = INITVAL_18;
      6'h19: init_row = INITVAL_19;
      6'h1A: init_row = INITVAL_1A;
      6'h1B: init_row = INITVAL_1B;
      6'h1C: init_row = INITVAL_1C;
      6'h1D: init_row = INITVAL_1D;
      6'h1E: init_row = INITVAL_1E;
      6'h1F: init_row = INITVAL_1F;
      6'h20: init_row = INITVAL_20;
      6'h21: init_row = INITVAL_21;
      6'h22: init_row = INITVAL_22;
      6'h23: init_row = INITVAL_23;
      6'h24: init_row = INITVAL_24;
      6'h25: init_row = INITVAL_25;
      6'h26: init_row = INITVAL_26;
      6'h27: init_row = INITVAL_27;
      6'h28: init_row = INITVAL_28;
      6'h29: init_row = INITVAL_29;
      6'h2A: init_row = INITVAL_2A;
      6'h2B: init_row = INITVAL_2B;
      6'h2C: init_row = INITVAL_2C;
      6'h2D: init_row = INITVAL_2D;
      6'h2E: init_row = INITVAL_2E;
      6'h2F: init_row = INITVAL_2F;
      6'h30: init_row = INITVAL_30;
      6'h31: init_row = INITVAL_31;
      6'h32: init_row = INITVAL_32;
      6'h33: init_row = INITVAL_33;
      6'h34: init_row = INITVAL_34;
      6'h35: init_row = INITVAL_35;
      6'h36: init_row = INITVAL_36;
      6'h37: init_row = INITVAL_37;
      6'h38: init_row = INITVAL_38;
      6'h39: init_row = INITVAL_39;
      6'h3A: init_row = INITVAL_3A;
      6'h3B: init_row = INITVAL_3B;
      6'h3C: init_row = INITVAL_3C;
      6'h3D: init_row = INITVAL_3D;
      6'h3E: init_row = INITVAL_3E;
      6'h3F: init_row = INITVAL_3F;
    endcase
  endfunction

  reg [319:0] row_bits;
  integer     slot;

  initial
    for (slot = 0; slot < 1024; slot = slot + 1) begin
      row_bits  = init_row(slot[9:4]);
      ram[slot] = row_bits[20 * slot[3:0] +: 18];
    end

  // chip select match, from the string "0bXYZ" for CS2, CS1, CS0
  function [2:0] cs_code(input [39:0] text);
    cs_code = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // --------------------------------------------------------------------------
  // Port A
  // --------------------------------------------------------------------------

  wire [17:0] di_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] di_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ad_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire        sel_a = ({CSA2, CSA1, CSA0} == cs_code(CSDECODE_A));
  wire        clk_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        rst_a = (RESETMODE == "ASYNC") && RSTA;
  wire [9:0]  slot_a = ad_a[13:4];
  wire [17:0] old_a  = ram[slot_a];

  // byte lanes written: ADA[1:0] at 18 bits, ADA[3] selects the half at 9
  wire [1:0]  lane_a = (DATA_WIDTH_A == 18) ? ad_a[1:0] : {ad_a[3], ~ad_a[3]};
  wire [17:0] new_a  = (DATA_WIDTH_A == 18) ? di_a : {di_a[8:0], di_a[8:0]};
  wire [17:0] mix_a  = {lane_a[1] ? new_a[17:9] : old_a[17:9], lane_a[0] ? new_a[8:0] : old_a[8:0]};

  function [17:0] view(input [17:0] word, input integer width, input half);
    view = (width == 18) ? word : {9'd0, half ? word[17:9] : word[8:0]};
  endfunction

  reg  [17:0] out_a;

  initial out_a = 18'd0;

  always @(posedge clk_a or posedge rst_a)
    if (rst_a)
      out_a <= 18'd0;
    else if (CEA && sel_a) begin
      if (RESETMODE == "SYNC" && RSTA)
        out_a <= 18'd0;
      else if (!WIDE && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
        out_a <= view(old_a, DATA_WIDTH_A, ad_a[3]);
      else if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
        out_a <= view(mix_a, DATA_WIDTH_A, ad_a[3]);

      if (WEA && WIDE) begin
        if (ad_a[0]) ram[{ad_a[13:5], 1'b0}][8:0]  <= di_a[8:0];
        if (ad_a[1]) ram[{ad_a[13:5], 1'b0}][17:9] <= di_a[17:9];
        if (ad_a[2]) ram[{ad_a[13:5], 1'b1}][8:0]  <= di_b[8:0];
        if (ad_a[3]) ram[{ad_a[13:5], 1'b1}][17:9] <= di_b[17:9];
      end else if (WEA) begin
        if (lane_a[0]) ram[slot_a][8:0]  <= new_a[8:0];
        if (lane_a[1]) ram[slot_a][17:9] <= new_a[17:9];
      end
    end

  // --------------------------------------------------------------------------
  // Port B
  // --------------------------------------------------------------------------

  wire [13:0] ad_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        sel_b = ({CSB2, CSB1, CSB0} == cs_code(CSDECODE_B));
  wire        clk_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        rst_b = (RESETMODE == "ASYNC") && RSTB;
  wire [9:0]  slot_b = ad_b[13:4];
  wire [17:0] old_b  = ram[slot_b];

  wire [1:0]  lane_b = (DATA_WIDTH_B == 18) ? ad_b[1:0] : {ad_b[3], ~ad_b[3]};
  wire [17:0] new_b  = (DATA_WIDTH_B == 18) ? di_b : {di_b[8:0], di_b[8:0]};
  wire [17:0] mix_b  = {lane_b[1] ? new_b[17:9] : old_b[17:9], lane_b[0] ? new_b[8:0] : old_b[8:0]};

  // In the 36-bit mode port B reads the pair of slots and drives both DOA and DOB
  reg  [35:0] out_b;

  initial out_b = 36'd0;

  always @(posedge clk_b or posedge rst_b)
    if (rst_b)
      out_b <= 36'd0;
    else if (CEB && sel_b) begin
      if (RESETMODE == "SYNC" && RSTB)
        out_b <= 36'd0;
      else if (WIDE)
        out_b <= {ram[{ad_b[13:5], 1'b1}], ram[{ad_b[13:5], 1'b0}]};
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= {18'd0, view(old_b, DATA_WIDTH_B, ad_b[3])};
      else if (WRITEMODE_B == "WRITETHROUGH")
        out_b <= {18'd0, view(mix_b, DATA_WIDTH_B, ad_b[3])};

      if (WEB && !WIDE) begin
        if (lane_b[0]) ram[slot_b][8:0]  <= new_b[8:0];
        if (lane_b[1]) ram[slot_b][17:9] <= new_b[17:9];
      end
    end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b[17:0]  : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

endmodule

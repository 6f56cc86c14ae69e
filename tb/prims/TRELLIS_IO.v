// ----------------------------------------------------------------------------
// TRELLIS_IO.v  Behavioral model of the ECP5 pad buffer
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Unlike the Yosys library model, T is not tested against z, which the
// tristate pass of Verilator rejects on a port. A floating T is therefore not
// pulled low, and no pad in the netlist leaves T open.

// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND

module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO model %m: DIR %0s is not modelled", DIR);

  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'bx;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule

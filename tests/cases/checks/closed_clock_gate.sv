// ===========================================================================
// closed_clock_gate.sv : faulty clock gate that never opens
// ===========================================================================

// Stands in for rtl/common/clock_gate.sv in the failing run of the reset
// check. Every flop behind a gate then misses its reset, as with a root
// enable that stays low through reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic unused;

  assign unused    = clk ^ enable ^ test_enable;
  assign gated_clk = 1'b0;

endmodule

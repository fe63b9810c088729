// ===========================================================================
// ungated_flops.v : netlist with too few gated flops
// ===========================================================================

// Failing input of the gated-flop check: one of four flops is behind the
// clock gate (25%). The buffer and the gate in the clock path are followed.
module ungated_flops (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk_buffered;
  wire clk_gated;
  wire low;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_buffered), .ENA(enable), .SE(low), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(clk_gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_free_0 (.CLK(clk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_free_1 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_free_2 (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule

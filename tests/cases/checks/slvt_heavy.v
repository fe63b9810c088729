// ===========================================================================
// slvt_heavy.v : netlist with too many SLVT cells
// ===========================================================================

// Failing input of the SLVT share check: 3 of 5 standard cells are SLVT
// (60%). The tap cell and the memory are left out of the count.
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out());
endmodule

// ===========================================================================
// lost_reset_regs.sv : faulty reset registers that never assert
// ===========================================================================

// Stands in for rtl/top/reset_regs.sv in the failing run of the reset check
// of the engine. Neither reset reaches the logic, so its registers keep the
// unknown state they start with.
module reset_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctrl_clk,
  input  logic       ctrl_rst_n,
  output logic       core_rst_n,
  output logic [3:0] pe_rst_n,
  output logic       ctrl_logic_rst_n
);

  logic unused;

  assign unused = rst_n ^ ctrl_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= 1'b1;
    pe_rst_n   <= 4'hf;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_logic_rst_n <= 1'b1;
  end

endmodule

// ===========================================================================
// reset_regs.sv : registered copies of the core and control resets
// ===========================================================================

module reset_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctrl_clk,
  input  logic       ctrl_rst_n,
  output logic       port_rst_n,
  output logic       core_rst_n,
  output logic [3:0] pe_rst_n,
  output logic       ctrl_logic_rst_n
);

  logic rst_sample;

  // core reset: one sampling stage, then a copy per PE and one for the top
  always_ff @(posedge clk) begin
    rst_sample <= rst_n;
    core_rst_n <= rst_sample;
    pe_rst_n   <= {4{rst_sample}};
  end

  assign port_rst_n = rst_sample;

  // control reset
  always_ff @(posedge ctrl_clk) begin
    ctrl_logic_rst_n <= ctrl_rst_n;
  end

endmodule

// ===========================================================================
// timestamp.sv : free-running core cycle counter
// ===========================================================================

module timestamp (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [31:0] now
);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

endmodule

// ===========================================================================
// pe_credit_counter.sv : credit counter on the free-running clock
// ===========================================================================

module pe_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_active,
  input  logic credit,
  input  logic take,
  output logic available
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  logic             credit_q;
  logic [WIDTH-1:0] credits_q;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      credit_q  <= 1'b0;
      credits_q <= WIDTH'(DEPTH);
    end else begin
      credit_q  <= credit;
      credits_q <= credits_q + WIDTH'(credit_q) - WIDTH'(take);
    end
  end

  assign available = (credits_q != '0);

endmodule

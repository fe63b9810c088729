// ===========================================================================
// icg_model.sv : behaviour of the kit's integrated clock gate
// ===========================================================================
// A latch open while the clock is low holds the enable or the test enable,
// and the clock passes while it holds a one. Written for the root clock
// gate's comparison; the kit's own files are not used.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

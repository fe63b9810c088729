// ===========================================================================
// staging_ram.sv : staging buffer, 256 x 256 bits on four macros
// ===========================================================================

module staging_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Four macros side by side in width, all on one address
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeram_256x64 u_ram (
      .rd_out  (read_data[64*slice +: 64]),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data[64*slice +: 64]),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule

// ===========================================================================
// read_buffer_ram.sv : 128 x 512-bit read buffer on eight register files
// ===========================================================================

module read_buffer_ram (
  input  logic         read_clk,
  input  logic         write_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data
);

  // every entry is written whole, so the mask is tied high
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    fakeregfile_128x64 u_regfile (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .wdata_in  (write_data[64*bank +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data[64*bank +: 64])
    );
  end

endmodule

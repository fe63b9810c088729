// ===========================================================================
// distributor.sv : read buffer to PE beat delivery
// ===========================================================================

module distributor (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // oldest entry of each quarter
  input  logic [3:0]        filled,
  input  logic [3:0][4:0]   head_index,
  input  logic [3:0][1:0]   head_run,
  input  logic [3:0]        head_error,
  output logic              deliver,
  output logic [1:0]        deliver_pe,

  // register file read port, data one cycle after the address
  output logic              read_enable,
  output logic [6:0]        read_address,
  input  logic [511:0]      read_data,

  // bus register to all four PEs
  output logic [3:0]        rddata_valid,
  output logic [511:0]      rddata_data,
  output logic [1:0]        rddata_run,
  output logic              rddata_error,

  // a beat is on its way or a PE is spaced, for the root clock gate
  output logic              active
);

  logic [3:0][1:0] spacing;
  logic [3:0]      offered;
  logic [3:0]      spaced;
  logic [3:0]      grant;
  logic [1:0]      last_pe;
  logic            fetch_valid;
  logic [1:0]      fetch_pe;
  logic [1:0]      fetch_run;
  logic            fetch_error;
  logic            bus_clk;

  // a PE is offered its oldest filled entry four cycles after its last beat
  for (genvar p = 0; p < 4; p++) begin : g_offer
    assign spaced[p]  = spacing[p] != 2'd0;
    assign offered[p] = filled[p] && !spaced[p];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        spacing[p] <= 2'd0;
      end else if (grant[p]) begin
        spacing[p] <= 2'd3;
      end else if (spacing[p] != 2'd0) begin
        spacing[p] <= spacing[p] - 2'd1;
      end
    end
  end

  // Round-robin among the PEs offered in this cycle. A PE wins when it is
  // offered and no PE between the last one served and it is.
  for (genvar p = 0; p < 4; p++) begin : g_grant
    logic [3:0] ahead;

    always_comb begin
      case (2'(p - last_pe))
        2'd1:    ahead = 4'b0000;
        2'd2:    ahead = 4'b0001 << 2'(last_pe + 2'd1);
        2'd3:    ahead = (4'b0001 << 2'(last_pe + 2'd1)) | (4'b0001 << 2'(last_pe + 2'd2));
        default: ahead = ~(4'b0001 << p);
      endcase
    end

    assign grant[p] = offered[p] && (offered & ahead) == 4'b0000;
  end

  assign deliver_pe = {grant[3] | grant[2], grant[3] | grant[1]};

  assign deliver      = |offered;
  assign read_enable  = deliver;
  assign read_address = {deliver_pe, head_index[deliver_pe]};

  // fetch stage, alongside the register file read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      last_pe     <= 2'd3;
    end else begin
      fetch_valid <= deliver;
      if (deliver) begin
        last_pe <= deliver_pe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      fetch_pe    <= deliver_pe;
      fetch_run   <= head_run[deliver_pe];
      fetch_error <= head_error[deliver_pe];
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rddata_valid <= '0;
    end else begin
      rddata_valid <= fetch_valid ? (4'b0001 << fetch_pe) : 4'b0000;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (fetch_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rddata_data  <= read_data;
    rddata_run   <= fetch_run;
    rddata_error <= fetch_error;
  end

  assign active = fetch_valid || (|rddata_valid) || (|spaced);

endmodule

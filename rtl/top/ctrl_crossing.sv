// ===========================================================================
// ctrl_crossing.sv : phase tracking and held transfers between clocks
// ===========================================================================

module ctrl_crossing #(
  parameter int CPL_WIDTH = 71
) (
  input  logic                 clk,
  input  logic                 core_clk,
  input  logic                 ctrl_clk,
  input  logic                 core_rst_n,
  input  logic                 ctrl_logic_rst_n,
  input  logic                 scan_en,

  // core side
  output logic                 ctrl_edge,
  input  logic                 dispatch,
  input  logic [1:0]           dispatch_pe,
  input  logic                 cpl_post,
  input  logic [CPL_WIDTH-1:0] cpl_payload,
  output logic                 cpl_free,

  // control side
  output logic                 notify_valid,
  output logic [1:0]           notify_pe,
  output logic                 cpl_valid,
  output logic [CPL_WIDTH-1:0] cpl_data
);

  logic toggle;
  logic toggle_seen;
  logic payload_clk;

  // phase of ctrl_clk as seen from clk
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge clk) begin
    toggle_seen <= toggle;
  end

  // High in the clk cycle that starts at a ctrl_clk edge. A core register
  // that holds a transfer may change only at the end of the other cycle,
  // because the next ctrl_clk edge samples what it holds then.
  assign ctrl_edge = toggle ^ toggle_seen;

  // Dispatch notice, always launched into the second cycle. It and the
  // completion's payload run on the root-gated clock, which a dispatch or
  // a completion keeps on; the phase and the completion's valid, which
  // must follow ctrl_clk in every cycle, run on the free clock.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      notify_valid <= 1'b0;
    end else begin
      notify_valid <= dispatch | (notify_valid & ctrl_edge);
    end
  end

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      notify_pe <= dispatch_pe;
    end
  end

  // completion, held until a ctrl_clk edge has sampled it
  assign cpl_free = ~cpl_valid | ~ctrl_edge;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !ctrl_logic_rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= cpl_post | (cpl_valid & ctrl_edge);
    end
  end

  clock_gate u_payload_gate (
    .clk         (core_clk),
    .enable      (cpl_post | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cpl_data <= cpl_payload;
  end

endmodule

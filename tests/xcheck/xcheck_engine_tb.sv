// ===========================================================================
// xcheck_engine_tb.sv : four-state reset check of the engine
// ===========================================================================

module xcheck_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 128;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // ctrl_clk rises with every other rising edge of clk, in the same time step
  always begin
    #0.5;
    clk      = 1'b1;
    ctrl_clk = !ctrl_clk;
    #0.5;
    clk      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Design at idle inputs
  // ---------------------------------------------------------------------------

  logic [50:0]  scan_out;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wvalid;
  logic         m_axi_bready;

  // Managers idle with their ready inputs high
  analytics_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .scan_en        (1'b0),
    .scan_in        (51'd0),
    .scan_out       (scan_out),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      (6'd0),
    .m_axi_rdata    (512'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (6'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // After rst_n has been held low for 16 clk cycles and ctrl_rst_n for 8
  // ctrl_clk cycles, with every input at a known idle value, each control
  // output must be 0 or 1 at every falling clk edge through IDLE_CYCLES
  // cycles after release. Every valid and ready output, irq and scan_out
  // are always checked. A bus that a valid qualifies may be unknown only
  // while its valid is low:
  //   s_axil_bresp                           by s_axil_bvalid
  //   s_axil_rdata, s_axil_rresp             by s_axil_rvalid
  //   m_axi_arid, m_axi_araddr, m_axi_arlen  by m_axi_arvalid
  //   m_axi_awid, m_axi_awaddr               by m_axi_awvalid
  //   m_axi_wdata, m_axi_wstrb               by m_axi_wvalid

  realtime first_unknown[string];
  int      samples = 0;

  function automatic void note(string name, logic is_unknown);
    if (is_unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
    end
  endfunction

  function automatic string unknown_list();
    string text = "";
    foreach (first_unknown[name]) begin
      text = {text, $sformatf(" %s (%0.1f ns)", name, first_unknown[name])};
    end
    return text;
  endfunction

  function automatic void check_outputs();
    note("s_axil_awready", $isunknown(s_axil_awready));
    note("s_axil_wready", $isunknown(s_axil_wready));
    note("s_axil_bvalid", $isunknown(s_axil_bvalid));
    note("s_axil_arready", $isunknown(s_axil_arready));
    note("s_axil_rvalid", $isunknown(s_axil_rvalid));
    note("irq", $isunknown(irq));
    note("m_axi_arvalid", $isunknown(m_axi_arvalid));
    note("m_axi_rready", $isunknown(m_axi_rready));
    note("m_axi_awvalid", $isunknown(m_axi_awvalid));
    note("m_axi_wvalid", $isunknown(m_axi_wvalid));
    note("m_axi_bready", $isunknown(m_axi_bready));
    note("scan_out", $isunknown(scan_out));

    note("s_axil_bresp", s_axil_bvalid !== 1'b0 && $isunknown(s_axil_bresp));
    note("s_axil_rdata/rresp", s_axil_rvalid !== 1'b0 && $isunknown({s_axil_rdata, s_axil_rresp}));
    note("m_axi_arid/araddr/arlen", m_axi_arvalid !== 1'b0 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen}));
    note("m_axi_awid/awaddr", m_axi_awvalid !== 1'b0 && $isunknown({m_axi_awid, m_axi_awaddr}));
    note("m_axi_wdata/wstrb", m_axi_wvalid !== 1'b0 && $isunknown({m_axi_wdata, m_axi_wstrb}));
    samples++;
  endfunction

  // Both resets end together, after 16 clk and 8 ctrl_clk rising edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (IDLE_CYCLES + 1) begin
      @(negedge clk);
      check_outputs();
    end
    if (first_unknown.size() == 0) begin
      $display("XCHECK PASS analytics_engine: every control output known at all %0d samples from the end of reset", samples);
    end else begin
      $error("XCHECK FAIL analytics_engine: unknown:%s", unknown_list());
    end
    $finish;
  end

endmodule

// ===========================================================================
// port_trace.sv : every output of the engine, written at each clk edge
// ===========================================================================
// Bound into analytics_engine by the root clock gate's comparison
// (scripts/check_root_gate.sh); the file is named by +trace=FILE.

module port_trace (
  input logic         clk,
  input logic [50:0]  scan_out,
  input logic         s_axil_awready,
  input logic         s_axil_wready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_bvalid,
  input logic         s_axil_arready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axil_rvalid,
  input logic         irq,
  input logic [5:0]   m_axi_arid,
  input logic [39:0]  m_axi_araddr,
  input logic [7:0]   m_axi_arlen,
  input logic         m_axi_arvalid,
  input logic         m_axi_rready,
  input logic [5:0]   m_axi_awid,
  input logic [39:0]  m_axi_awaddr,
  input logic         m_axi_awvalid,
  input logic [511:0] m_axi_wdata,
  input logic [63:0]  m_axi_wstrb,
  input logic         m_axi_wvalid,
  input logic         m_axi_bready,

  // the root clock gate's enable terms
  input logic         core_active_q,
  input logic         head_valid,
  input logic         core_rst_n
);

  int     trace_file;
  longint cycle;
  longint stopped;

  initial begin
    string name;
    cycle   = 0;
    stopped = 0;
    if (!$value$plusargs("trace=%s", name)) begin
      $fatal(1, "port_trace: no +trace=FILE");
    end
    trace_file = $fopen(name, "w");
    if (trace_file == 0) begin
      $fatal(1, "port_trace: cannot write %s", name);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!(core_active_q || head_valid || !core_rst_n)) begin
      stopped <= stopped + 1;
    end
    $fwrite(trace_file, "%0d %h %b%b%h%b%b%h%h%b%b %h %h %h %b%b %h %h %b %h %h %b%b\n", cycle,
            scan_out, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
            s_axil_rdata, s_axil_rresp, s_axil_rvalid, irq, m_axi_arid, m_axi_araddr, m_axi_arlen,
            m_axi_arvalid, m_axi_rready, m_axi_awid, m_axi_awaddr, m_axi_awvalid, m_axi_wdata,
            m_axi_wstrb, m_axi_wvalid, m_axi_bready);
  end

  final begin
    $display("ROOT GATE EDGES %0d of %0d stopped", stopped, cycle);
  end

endmodule

bind analytics_engine port_trace u_port_trace (.*);

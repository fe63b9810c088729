// ===========================================================================
// xcheck_pe_tb.sv : four-state reset check of the processing element
// ===========================================================================

module xcheck_pe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 64;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Design at idle inputs
  // ---------------------------------------------------------------------------

  logic [7:0]   scan_out;
  logic         task_ready;
  logic         done_valid;
  logic         rdreq_valid;
  logic [33:0]  rdreq_addr;
  logic [4:0]   rdreq_beats;
  logic [1:0]   rdreq_run;
  logic         wrreq_valid;
  logic         wrreq_last;
  logic [34:0]  wrreq_addr;
  logic [255:0] wrreq_data;

  analytics_pe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .task_valid   (1'b0),
    .task_opcode  (2'd0),
    .task_qcount  (4'd0),
    .task_dst     (34'd0),
    .task_qaddr   (34'd0),
    .task_src     (136'd0),
    .task_count   (96'd0),
    .task_ready   (task_ready),
    .done_valid   (done_valid),
    .rdreq_valid  (rdreq_valid),
    .rdreq_addr   (rdreq_addr),
    .rdreq_beats  (rdreq_beats),
    .rdreq_run    (rdreq_run),
    .rdreq_credit (1'b0),
    .rddata_valid (1'b0),
    .rddata_data  (512'd0),
    .rddata_run   (2'd0),
    .rddata_error (1'b0),
    .wrreq_valid  (wrreq_valid),
    .wrreq_last   (wrreq_last),
    .wrreq_addr   (wrreq_addr),
    .wrreq_data   (wrreq_data),
    .wrreq_credit (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // After rst_n has been held low for 16 clk cycles, with every input at a
  // known idle value, each control output must be 0 or 1 at every falling
  // clk edge through IDLE_CYCLES cycles after release. task_ready,
  // done_valid, rdreq_valid, wrreq_valid and scan_out are always checked. A
  // bus that a valid qualifies may be unknown only while its valid is low:
  //   rdreq_addr, rdreq_beats, rdreq_run     by rdreq_valid
  //   wrreq_last, wrreq_addr, wrreq_data     by wrreq_valid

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
    note("task_ready", $isunknown(task_ready));
    note("done_valid", $isunknown(done_valid));
    note("rdreq_valid", $isunknown(rdreq_valid));
    note("wrreq_valid", $isunknown(wrreq_valid));
    note("scan_out", $isunknown(scan_out));
    note("rdreq_addr/beats/run", rdreq_valid !== 1'b0 && $isunknown({rdreq_addr, rdreq_beats, rdreq_run}));
    note("wrreq_last/addr/data", wrreq_valid !== 1'b0 && $isunknown({wrreq_last, wrreq_addr, wrreq_data}));
    samples++;
  endfunction

  // rst_n ends after 16 rising edges of clk
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES + 1) begin
      @(negedge clk);
      check_outputs();
    end
    if (first_unknown.size() == 0) begin
      $display("XCHECK PASS analytics_pe: every control output known at all %0d samples from the end of reset", samples);
    end else begin
      $error("XCHECK FAIL analytics_pe: unknown:%s", unknown_list());
    end
    $finish;
  end

endmodule

// ===========================================================================
// analytics_engine.sv : top level of the in-storage analytics engine
// ===========================================================================

module analytics_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,
  input  logic         scan_en,
  input  logic [50:0]  scan_in,
  output logic [50:0]  scan_out,

  // control port
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // buffer port
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [5:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [5:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  // must equal the default of analytics_pe
  localparam int QUERY_ENTRIES = 11;
  localparam int TASK_WIDTH    = 272;
  localparam int CPL_WIDTH     = 71;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic       port_rst_n;
  logic       core_rst_n;
  logic [3:0] pe_rst_n;
  logic       ctrl_logic_rst_n;

  reset_regs u_reset_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst_n       (ctrl_rst_n),
    .port_rst_n       (port_rst_n),
    .core_rst_n       (core_rst_n),
    .pe_rst_n         (pe_rst_n),
    .ctrl_logic_rst_n (ctrl_logic_rst_n)
  );

  // ===========================================================================
  // Control domain
  // ===========================================================================

  logic                  submit;
  logic [7:0]            submit_tag;
  logic [TASK_WIDTH-1:0] submit_task;
  logic                  desc_error;
  logic [2:0]            queued;
  logic [3:0]            slots_used;
  logic [2:0]            free_slot;
  logic                  head_valid;
  logic [2:0]            head_slot;
  logic [TASK_WIDTH-1:0] head_task;
  logic                  take_head;

  logic                  cq_push;
  logic [7:0]            cq_tag;
  logic [1:0]            cq_pe;
  logic [2:0]            cq_status;
  logic [31:0]           cq_count;
  logic [31:0]           cq_cycles;
  logic                  cpl_pop;
  logic                  cpl_head_valid;
  logic [7:0]            cpl_head_tag;
  logic [1:0]            cpl_head_pe;
  logic [2:0]            cpl_head_status;
  logic [31:0]           cpl_head_count;
  logic [31:0]           cpl_head_cycles;
  logic [3:0]            cpl_level;
  logic [3:0]            cpl_level_next;

  logic                  notify_valid;
  logic [1:0]            notify_pe;
  logic                  cpl_valid;
  logic [CPL_WIDTH-1:0]  cpl_data;
  logic                  draining;
  logic [3:0]            busy;

  ctrl_regs #(
    .TASK_WIDTH    (TASK_WIDTH),
    .QUERY_ENTRIES (QUERY_ENTRIES)
  ) u_ctrl_regs (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst_n       (ctrl_rst_n),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .s_axil_awaddr    (s_axil_awaddr[11:2]),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr[11:2]),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .submit           (submit),
    .submit_tag       (submit_tag),
    .submit_task      (submit_task),
    .desc_error       (desc_error),
    .queued           (queued),
    .slots_used       (slots_used),
    .cpl_pop          (cpl_pop),
    .cpl_head_valid   (cpl_head_valid),
    .cpl_head_tag     (cpl_head_tag),
    .cpl_head_pe      (cpl_head_pe),
    .cpl_head_status  (cpl_head_status),
    .cpl_head_count   (cpl_head_count),
    .cpl_head_cycles  (cpl_head_cycles),
    .cpl_level        (cpl_level),
    .cpl_level_next   (cpl_level_next),
    .core_rst_n       (core_rst_n),
    .draining         (draining),
    .busy             (busy)
  );

  task_queue #(
    .TASK_WIDTH (TASK_WIDTH)
  ) u_task_queue (
    .ctrl_clk         (ctrl_clk),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .scan_en          (scan_en),
    .push             (submit),
    .push_slot        (free_slot),
    .push_task        (submit_task),
    .pop              (take_head),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_task        (head_task),
    .level            (queued)
  );

  running_table u_running_table (
    .ctrl_clk         (ctrl_clk),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .allocate         (submit),
    .allocate_tag     (submit_tag),
    .free_slot        (free_slot),
    .used             (slots_used),
    .core_rst_n       (core_rst_n),
    .notify_valid     (notify_valid),
    .notify_pe        (notify_pe),
    .head_slot        (head_slot),
    .take_head        (take_head),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .push_task        (cq_push),
    .push_tag         (cq_tag),
    .push_pe          (cq_pe),
    .push_status      (cq_status),
    .push_count       (cq_count),
    .push_cycles      (cq_cycles)
  );

  completion_queue u_completion_queue (
    .ctrl_clk         (ctrl_clk),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .scan_en          (scan_en),
    .push_task        (cq_push),
    .task_tag         (cq_tag),
    .task_pe          (cq_pe),
    .task_status      (cq_status),
    .task_count       (cq_count),
    .task_cycles      (cq_cycles),
    .push_error       (desc_error),
    .error_tag        (submit_tag),
    .pop              (cpl_pop),
    .head_valid       (cpl_head_valid),
    .head_tag         (cpl_head_tag),
    .head_pe          (cpl_head_pe),
    .head_status      (cpl_head_status),
    .head_count       (cpl_head_count),
    .head_cycles      (cpl_head_cycles),
    .level            (cpl_level),
    .level_next       (cpl_level_next)
  );

  // ===========================================================================
  // Root clock gate
  // ===========================================================================

  // The resets, the dispatcher's PE ready levels, the crossing's phase and
  // completion valid, and the gate's own enable stay on clk. Every other
  // core register runs on core_clk, which stops once no task is queued or
  // running and no request, beat, write or completion is in flight. The
  // dispatcher takes the queue's head in the first cycle in which it is
  // valid, so the head itself opens the gate for that cycle's edge; the
  // units then hold the enable through a register of its own. Every edge
  // of a reset passes.
  logic core_clk;
  logic read_active;
  logic buffer_active;
  logic deliver_active;
  logic write_active;
  logic track_active;
  logic core_active_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_active_q <= 1'b1;
    end else begin
      core_active_q <= head_valid || (|busy) || read_active || buffer_active ||
                       deliver_active || write_active || track_active;
    end
  end

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_active_q | head_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ===========================================================================
  // Crossing between ctrl_clk and clk
  // ===========================================================================

  logic                 ctrl_edge;
  logic                 dispatch;
  logic [1:0]           dispatch_pe;
  logic [2:0]           dispatch_slot;
  logic                 cpl_post;
  logic [CPL_WIDTH-1:0] cpl_payload;
  logic                 cpl_free;

  ctrl_crossing #(
    .CPL_WIDTH (CPL_WIDTH)
  ) u_ctrl_crossing (
    .clk              (clk),
    .core_clk         (core_clk),
    .ctrl_clk         (ctrl_clk),
    .core_rst_n       (core_rst_n),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .scan_en          (scan_en),
    .ctrl_edge        (ctrl_edge),
    .dispatch         (dispatch),
    .dispatch_pe      (dispatch_pe),
    .cpl_post         (cpl_post),
    .cpl_payload      (cpl_payload),
    .cpl_free         (cpl_free),
    .notify_valid     (notify_valid),
    .notify_pe        (notify_pe),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data)
  );

  // ===========================================================================
  // Core domain
  // ===========================================================================

  logic [31:0]           now;
  logic [3:0]            pe_task_ready;
  logic [3:0]            pe_done_valid;
  logic [3:0]            task_valid;
  logic [1:0][TASK_WIDTH-1:0] task_word;

  timestamp u_timestamp (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .now        (now)
  );

  dispatcher #(
    .TASK_WIDTH (TASK_WIDTH)
  ) u_dispatcher (
    .clk              (clk),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_edge        (ctrl_edge),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_task        (head_task),
    .pe_task_ready    (pe_task_ready),
    .pe_done_valid    (pe_done_valid),
    .task_valid       (task_valid),
    .task_word        (task_word),
    .dispatch         (dispatch),
    .dispatch_pe      (dispatch_pe),
    .dispatch_slot    (dispatch_slot),
    .busy             (busy)
  );

  // read path
  logic [3:0]          rdreq_valid;
  logic [3:0][33:0]    rdreq_addr;
  logic [3:0][4:0]     rdreq_beats;
  logic [3:0][1:0]     rdreq_run;
  logic [3:0]          rdreq_credit;
  logic [3:0][5:0]     room;
  logic [3:0]          table_full;
  logic                allocate;
  logic [1:0]          allocate_pe;
  logic [1:0]          allocate_run;
  logic [4:0]          allocate_beats;
  logic                ar_valid;
  logic [3:0]          ar_id;
  logic [33:0]         ar_beat_addr;
  logic [3:0]          ar_len;

  logic                rb_write_enable;
  logic [6:0]          rb_write_address;
  logic [511:0]        rb_write_data;
  logic                rb_read_enable;
  logic [6:0]          rb_read_address;
  logic [511:0]        rb_read_data;
  logic                rb_write_clk;
  logic                rb_read_clk;
  logic [3:0]          filled;
  logic [3:0][4:0]     head_index;
  logic [3:0][1:0]     head_run;
  logic [3:0]          head_error;
  logic                deliver;
  logic [1:0]          deliver_pe;

  logic [3:0]          rddata_valid;
  logic [511:0]        rddata_data;
  logic [1:0]          rddata_run;
  logic                rddata_error;

  read_engine u_read_engine (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .busy           (busy),
    .rdreq_valid    (rdreq_valid),
    .rdreq_addr     (rdreq_addr),
    .rdreq_beats    (rdreq_beats),
    .rdreq_run      (rdreq_run),
    .rdreq_credit   (rdreq_credit),
    .room           (room),
    .table_full     (table_full),
    .allocate       (allocate),
    .allocate_pe    (allocate_pe),
    .allocate_run   (allocate_run),
    .allocate_beats (allocate_beats),
    .ar_valid       (ar_valid),
    .ar_id          (ar_id),
    .ar_beat_addr   (ar_beat_addr),
    .ar_len         (ar_len),
    .ar_ready       (m_axi_arready),
    .active         (read_active)
  );

  read_buffer_ctrl u_read_buffer_ctrl (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_pe    (allocate_pe),
    .allocate_run   (allocate_run),
    .allocate_beats (allocate_beats),
    .room           (room),
    .table_full     (table_full),
    .r_valid        (m_axi_rvalid & m_axi_rready),
    .r_id           (m_axi_rid[3:0]),
    .r_error        (m_axi_rresp[1]),
    .r_data         (m_axi_rdata),
    .write_enable   (rb_write_enable),
    .write_address  (rb_write_address),
    .write_data     (rb_write_data),
    .filled         (filled),
    .head_index     (head_index),
    .head_run       (head_run),
    .head_error     (head_error),
    .deliver        (deliver),
    .deliver_pe     (deliver_pe),
    .active         (buffer_active)
  );

  // register file clocks run only for an access or in reset
  clock_gate u_rb_write_gate (
    .clk         (core_clk),
    .enable      (rb_write_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rb_write_clk)
  );

  clock_gate u_rb_read_gate (
    .clk         (core_clk),
    .enable      (rb_read_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rb_read_clk)
  );

  read_buffer_ram u_read_buffer_ram (
    .read_clk      (rb_read_clk),
    .write_clk     (rb_write_clk),
    .read_enable   (rb_read_enable),
    .read_address  (rb_read_address),
    .read_data     (rb_read_data),
    .write_enable  (rb_write_enable),
    .write_address (rb_write_address),
    .write_data    (rb_write_data)
  );

  distributor u_distributor (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .filled       (filled),
    .head_index   (head_index),
    .head_run     (head_run),
    .head_error   (head_error),
    .deliver      (deliver),
    .deliver_pe   (deliver_pe),
    .read_enable  (rb_read_enable),
    .read_address (rb_read_address),
    .read_data    (rb_read_data),
    .rddata_valid (rddata_valid),
    .rddata_data  (rddata_data),
    .rddata_run   (rddata_run),
    .rddata_error (rddata_error),
    .active       (deliver_active)
  );

  // write path
  logic [3:0]          wrreq_valid;
  logic [3:0]          wrreq_last;
  logic [3:0][34:0]    wrreq_addr;
  logic [3:0][255:0]   wrreq_data;
  logic [3:0][33:0]    wrreq_line;
  logic [3:0]          wrreq_slot;
  logic [3:0]          wrreq_credit;
  logic [3:0]          port_valid;
  logic [3:0]          port_last;
  logic [3:0][32:0]    port_result;
  logic                aw_valid;
  logic [1:0]          aw_pe;
  logic [33:0]         aw_line;
  logic                w_valid;
  logic                w_upper;
  logic [3:0][5:0]     alloc_count;
  logic [3:0][5:0]     issue_count;
  logic [3:0][5:0]     b_count;
  logic                b_event;
  logic [1:0]          b_event_pe;
  logic                b_event_error;

  // results pair in arrival order, so only the line address is kept
  for (genvar p = 0; p < 4; p++) begin : g_result
    assign wrreq_line[p] = wrreq_addr[p][34:1];
    assign wrreq_slot[p] = wrreq_addr[p][0];
  end

  write_engine u_write_engine (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .wrreq_valid   (wrreq_valid),
    .wrreq_last    (wrreq_last),
    .wrreq_line    (wrreq_line),
    .wrreq_data    (wrreq_data),
    .wrreq_credit  (wrreq_credit),
    .port_valid    (port_valid),
    .port_last     (port_last),
    .port_result   (port_result),
    .aw_valid      (aw_valid),
    .aw_pe         (aw_pe),
    .aw_line       (aw_line),
    .aw_ready      (m_axi_awready),
    .w_valid       (w_valid),
    .w_data        (m_axi_wdata),
    .w_upper       (w_upper),
    .w_ready       (m_axi_wready),
    .b_valid       (m_axi_bvalid & m_axi_bready),
    .b_id          (m_axi_bid[1:0]),
    .b_error       (m_axi_bresp[1]),
    .alloc_count   (alloc_count),
    .issue_count   (issue_count),
    .b_count       (b_count),
    .b_event       (b_event),
    .b_event_pe    (b_event_pe),
    .b_event_error (b_event_error),
    .active        (write_active)
  );

  completion_tracker u_completion_tracker (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .ctrl_logic_rst_n (ctrl_logic_rst_n),
    .now              (now),
    .dispatch         (dispatch),
    .dispatch_pe      (dispatch_pe),
    .dispatch_slot    (dispatch_slot),
    .wrreq_valid      (port_valid),
    .wrreq_last       (port_last),
    .wrreq_result     (port_result),
    .alloc_count      (alloc_count),
    .issue_count      (issue_count),
    .b_count          (b_count),
    .b_event          (b_event),
    .b_event_pe       (b_event_pe),
    .b_event_error    (b_event_error),
    .cpl_free         (cpl_free),
    .cpl_post         (cpl_post),
    .cpl_payload      (cpl_payload),
    .draining         (draining),
    .active           (track_active)
  );

  // ===========================================================================
  // Buffer port
  // ===========================================================================

  // Valids and readies are gated by the first reset stage, so they fall at
  // the first edge that samples rst_n low rather than after the reset
  // registers, and no port-to-port path is left.
  assign m_axi_arvalid = ar_valid & port_rst_n;
  assign m_axi_arid    = {2'b00, ar_id};
  assign m_axi_araddr  = {ar_beat_addr, 6'd0};
  assign m_axi_arlen   = {4'd0, ar_len};
  assign m_axi_rready  = core_rst_n & port_rst_n;
  assign m_axi_awvalid = aw_valid & port_rst_n;
  assign m_axi_awid    = {4'd0, aw_pe};
  assign m_axi_awaddr  = {aw_line, 6'd0};
  assign m_axi_wvalid  = w_valid & port_rst_n;
  assign m_axi_wstrb   = {{32{w_upper}}, 32'hffff_ffff};
  assign m_axi_bready  = core_rst_n & port_rst_n;

  // ===========================================================================
  // Processing elements
  // ===========================================================================

  analytics_pe u_pe0 (
    .clk          (clk),
    .rst_n        (pe_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .task_valid   (task_valid[0]),
    .task_opcode  (task_word[0][1:0]),
    .task_qcount  (task_word[0][5:2]),
    .task_dst     (task_word[0][39:6]),
    .task_qaddr   (task_word[0][107:74]),
    .task_src     (task_word[0][175:40]),
    .task_count   (task_word[0][271:176]),
    .task_ready   (pe_task_ready[0]),
    .done_valid   (pe_done_valid[0]),
    .rdreq_valid  (rdreq_valid[0]),
    .rdreq_addr   (rdreq_addr[0]),
    .rdreq_beats  (rdreq_beats[0]),
    .rdreq_run    (rdreq_run[0]),
    .rdreq_credit (rdreq_credit[0]),
    .rddata_valid (rddata_valid[0]),
    .rddata_data  (rddata_data),
    .rddata_run   (rddata_run),
    .rddata_error (rddata_error),
    .wrreq_valid  (wrreq_valid[0]),
    .wrreq_last   (wrreq_last[0]),
    .wrreq_addr   (wrreq_addr[0]),
    .wrreq_data   (wrreq_data[0]),
    .wrreq_credit (wrreq_credit[0])
  );

  analytics_pe u_pe1 (
    .clk          (clk),
    .rst_n        (pe_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .task_valid   (task_valid[1]),
    .task_opcode  (task_word[0][1:0]),
    .task_qcount  (task_word[0][5:2]),
    .task_dst     (task_word[0][39:6]),
    .task_qaddr   (task_word[0][107:74]),
    .task_src     (task_word[0][175:40]),
    .task_count   (task_word[0][271:176]),
    .task_ready   (pe_task_ready[1]),
    .done_valid   (pe_done_valid[1]),
    .rdreq_valid  (rdreq_valid[1]),
    .rdreq_addr   (rdreq_addr[1]),
    .rdreq_beats  (rdreq_beats[1]),
    .rdreq_run    (rdreq_run[1]),
    .rdreq_credit (rdreq_credit[1]),
    .rddata_valid (rddata_valid[1]),
    .rddata_data  (rddata_data),
    .rddata_run   (rddata_run),
    .rddata_error (rddata_error),
    .wrreq_valid  (wrreq_valid[1]),
    .wrreq_last   (wrreq_last[1]),
    .wrreq_addr   (wrreq_addr[1]),
    .wrreq_data   (wrreq_data[1]),
    .wrreq_credit (wrreq_credit[1])
  );

  analytics_pe u_pe2 (
    .clk          (clk),
    .rst_n        (pe_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .task_valid   (task_valid[2]),
    .task_opcode  (task_word[1][1:0]),
    .task_qcount  (task_word[1][5:2]),
    .task_dst     (task_word[1][39:6]),
    .task_qaddr   (task_word[1][107:74]),
    .task_src     (task_word[1][175:40]),
    .task_count   (task_word[1][271:176]),
    .task_ready   (pe_task_ready[2]),
    .done_valid   (pe_done_valid[2]),
    .rdreq_valid  (rdreq_valid[2]),
    .rdreq_addr   (rdreq_addr[2]),
    .rdreq_beats  (rdreq_beats[2]),
    .rdreq_run    (rdreq_run[2]),
    .rdreq_credit (rdreq_credit[2]),
    .rddata_valid (rddata_valid[2]),
    .rddata_data  (rddata_data),
    .rddata_run   (rddata_run),
    .rddata_error (rddata_error),
    .wrreq_valid  (wrreq_valid[2]),
    .wrreq_last   (wrreq_last[2]),
    .wrreq_addr   (wrreq_addr[2]),
    .wrreq_data   (wrreq_data[2]),
    .wrreq_credit (wrreq_credit[2])
  );

  analytics_pe u_pe3 (
    .clk          (clk),
    .rst_n        (pe_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .task_valid   (task_valid[3]),
    .task_opcode  (task_word[1][1:0]),
    .task_qcount  (task_word[1][5:2]),
    .task_dst     (task_word[1][39:6]),
    .task_qaddr   (task_word[1][107:74]),
    .task_src     (task_word[1][175:40]),
    .task_count   (task_word[1][271:176]),
    .task_ready   (pe_task_ready[3]),
    .done_valid   (pe_done_valid[3]),
    .rdreq_valid  (rdreq_valid[3]),
    .rdreq_addr   (rdreq_addr[3]),
    .rdreq_beats  (rdreq_beats[3]),
    .rdreq_run    (rdreq_run[3]),
    .rdreq_credit (rdreq_credit[3]),
    .rddata_valid (rddata_valid[3]),
    .rddata_data  (rddata_data),
    .rddata_run   (rddata_run),
    .rddata_error (rddata_error),
    .wrreq_valid  (wrreq_valid[3]),
    .wrreq_last   (wrreq_last[3]),
    .wrreq_addr   (wrreq_addr[3]),
    .wrreq_data   (wrreq_data[3]),
    .wrreq_credit (wrreq_credit[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[50:32] = 19'd0;

  logic unused_inputs;
  assign unused_inputs = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_awprot, s_axil_arprot, s_axil_wstrb, m_axi_rid[5:4], m_axi_rresp[0],
                           m_axi_rlast, m_axi_bid[5:2], m_axi_bresp[0], scan_in[50:32], wrreq_slot};

endmodule

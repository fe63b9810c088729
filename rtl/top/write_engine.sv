// ===========================================================================
// write_engine.sv : write buffers, AW and W issue, B tracking
// ===========================================================================

module write_engine (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // PE result ports, and the PEs that hold a task
  input  logic [3:0]         busy,
  input  logic [3:0]         wrreq_valid,
  input  logic [3:0]         wrreq_last,
  input  logic [3:0][33:0]   wrreq_line,
  input  logic [3:0][255:0]  wrreq_data,
  output logic [3:0]         wrreq_credit,

  // registered PE ports, for the completion tracker
  output logic [3:0]         port_valid,
  output logic [3:0]         port_last,
  output logic [3:0][32:0]   port_result,

  // AW and W channels, one write a cycle, both presented together
  output logic               aw_valid,
  output logic [1:0]         aw_pe,
  output logic [33:0]        aw_line,
  input  logic               aw_ready,
  output logic               w_valid,
  output logic [511:0]       w_data,
  output logic               w_upper,
  input  logic               w_ready,

  // B channel
  input  logic               b_valid,
  input  logic [1:0]         b_id,
  input  logic               b_error,

  // to the completion tracker
  output logic [3:0][5:0]    alloc_count,
  output logic [3:0][5:0]    issue_count,
  output logic [3:0][5:0]    b_count,
  output logic               b_event,
  output logic [1:0]         b_event_pe,
  output logic               b_event_error,

  // a write is pending or waits for B, for the root clock gate
  output logic               active
);

  logic [3:0]         head_ready;
  logic [3:0][511:0]  head_data;
  logic [3:0][33:0]   head_line;
  logic [3:0]         head_upper;
  logic [3:0]         room_for_b;
  logic [3:0]         eligible;
  logic [3:0]         grant;
  logic [1:0]         grant_pe;
  logic [1:0]         last_pe;
  logic               can_load;
  logic               issue;
  logic               data_clk;
  logic [3:0]         pe_active;

  for (genvar p = 0; p < 4; p++) begin : g_pe
    logic [5:0] issue_next;
    logic [5:0] b_next;
    logic [5:0] in_flight;

    write_buffer u_buffer (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .busy         (busy[p]),
      .wrreq_valid  (wrreq_valid[p]),
      .wrreq_last   (wrreq_last[p]),
      .wrreq_line   (wrreq_line[p]),
      .wrreq_data   (wrreq_data[p]),
      .wrreq_credit (wrreq_credit[p]),
      .port_valid   (port_valid[p]),
      .port_last    (port_last[p]),
      .port_result  (port_result[p]),
      .head_ready   (head_ready[p]),
      .head_data    (head_data[p]),
      .head_line    (head_line[p]),
      .head_upper   (head_upper[p]),
      .issue        (issue && grant[p]),
      .alloc_count  (alloc_count[p]),
      .issue_count  (issue_count[p]),
      .active       (pe_active[p])
    );

    // At most 31 writes of one PE wait for B, which keeps the tracker's
    // six-bit comparisons unambiguous. The limit is registered from the
    // next counts, so the choice of a write starts from flops.
    assign issue_next  = issue_count[p] + 6'(issue && grant[p]);
    assign b_next      = b_count[p] + 6'(b_event && b_event_pe == p);
    assign in_flight   = issue_next - b_next;
    assign eligible[p] = head_ready[p] && room_for_b[p];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        room_for_b[p] <= 1'b1;
      end else begin
        room_for_b[p] <= in_flight < 6'd31;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        b_count[p] <= '0;
      end else begin
        b_count[p] <= b_next;
      end
    end
  end

  // Round-robin among PEs with a closed line. A PE wins when it asks and no
  // PE between the last one served and it asks. Each grant is two gates
  // from flops, because it selects the W data.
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

    assign grant[p] = eligible[p] && (eligible & ahead) == 4'b0000;
  end

  assign grant_pe = {grant[3] | grant[2], grant[3] | grant[1]};

  assign can_load = (!aw_valid || aw_ready) && (!w_valid || w_ready);
  assign issue    = (|eligible) && can_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      last_pe  <= 2'd3;
      aw_pe    <= 2'd0;
      aw_line  <= '0;
      w_upper  <= 1'b0;
    end else if (issue) begin
      aw_valid <= 1'b1;
      w_valid  <= 1'b1;
      last_pe  <= grant_pe;
      aw_pe    <= grant_pe;
      aw_line  <= head_line[grant_pe];
      w_upper  <= head_upper[grant_pe];
    end else begin
      if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (w_ready) begin
        w_valid <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data <= head_data[grant_pe];
  end

  // B register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b_event <= 1'b0;
    end else begin
      b_event <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      b_event_pe    <= b_id;
      b_event_error <= b_error;
    end
  end

  // what the root clock gate must wait for
  always_comb begin
    active = aw_valid || w_valid || b_event || (|pe_active);
    for (int p = 0; p < 4; p++) begin
      if (issue_count[p] != b_count[p]) begin
        active = 1'b1;
      end
    end
  end

endmodule

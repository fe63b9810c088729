// ===========================================================================
// write_engine.sv : write buffers, AW and W issue, B tracking
// ===========================================================================

module write_engine (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // PE result ports
  input  logic [3:0]         wrreq_valid,
  input  logic [3:0]         wrreq_last,
  input  logic [3:0][34:0]   wrreq_addr,
  input  logic [3:0][255:0]  wrreq_data,
  output logic [3:0]         wrreq_credit,

  // end markers that have reached the head of their buffer
  input  logic [3:0][3:0]    end_credits,

  // AW and W channels, one write a cycle, both presented together
  output logic               aw_valid,
  output logic [1:0]         aw_pe,
  output logic [33:0]        aw_line,
  input  logic               aw_ready,
  output logic               w_valid,
  output logic [511:0]       w_data,
  output logic [1:0]         w_halves,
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
  output logic               b_event_error
);

  logic [3:0]         head_ready;
  logic [3:0][511:0]  head_data;
  logic [3:0][33:0]   head_line;
  logic [3:0][1:0]    head_halves;
  logic [3:0]         eligible;
  logic [3:0]         grant;
  logic [1:0]         grant_pe;
  logic [1:0]         last_pe;
  logic               can_load;
  logic               issue;
  logic               data_clk;

  for (genvar p = 0; p < 4; p++) begin : g_pe
    logic [3:0] credit_pending;
    logic [5:0] in_flight;

    write_buffer u_buffer (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .wrreq_valid (wrreq_valid[p]),
      .wrreq_last  (wrreq_last[p]),
      .wrreq_addr  (wrreq_addr[p]),
      .wrreq_data  (wrreq_data[p]),
      .head_ready  (head_ready[p]),
      .head_data   (head_data[p]),
      .head_line   (head_line[p]),
      .head_halves (head_halves[p]),
      .issue       (issue && grant[p]),
      .alloc_count (alloc_count[p]),
      .issue_count (issue_count[p])
    );

    // at most 31 writes of one PE wait for B, which keeps the tracker's
    // six-bit comparisons unambiguous
    assign in_flight   = issue_count[p] - b_count[p];
    assign eligible[p] = head_ready[p] && in_flight < 6'd31;

    // credits: one per record of a freed line, one per end marker at the head
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit_pending  <= '0;
        wrreq_credit[p] <= 1'b0;
      end else begin
        credit_pending <= credit_pending
                          + ((issue && grant[p]) ? 4'(head_halves[p][0]) + 4'(head_halves[p][1]) : 4'd0)
                          + end_credits[p]
                          - {3'b000, credit_pending != 4'd0};
        wrreq_credit[p] <= credit_pending != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        b_count[p] <= '0;
      end else if (b_event && b_event_pe == p) begin
        b_count[p] <= b_count[p] + 6'd1;
      end
    end
  end

  // round-robin among PEs with a closed line
  always_comb begin
    grant    = '0;
    grant_pe = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_pe + 2'(step))]) begin
        grant    = '0;
        grant[2'(last_pe + 2'(step))] = 1'b1;
        grant_pe = 2'(last_pe + 2'(step));
      end
    end
  end

  assign can_load = (!aw_valid || aw_ready) && (!w_valid || w_ready);
  assign issue    = (|eligible) && can_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      last_pe  <= 2'd3;
      aw_pe    <= 2'd0;
      aw_line  <= '0;
      w_halves <= '0;
    end else if (issue) begin
      aw_valid <= 1'b1;
      w_valid  <= 1'b1;
      last_pe  <= grant_pe;
      aw_pe    <= grant_pe;
      aw_line  <= head_line[grant_pe];
      w_halves <= head_halves[grant_pe];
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

endmodule

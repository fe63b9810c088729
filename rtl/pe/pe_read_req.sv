// ===========================================================================
// pe_read_req.sv : read burst address generation and issue
// ===========================================================================

module pe_read_req (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic         merge_mode,
  input  logic         count_mode,
  input  logic [3:0]   qcount,
  input  logic [33:0]  qaddr,
  input  logic [135:0] src,
  input  logic [95:0]  count,

  input  logic         credit_available,
  output logic         take,

  input  logic         release_valid,
  input  logic [1:0]   release_run,

  output logic         rdreq_valid,
  output logic [33:0]  rdreq_addr,
  output logic [4:0]   rdreq_beats,
  output logic [1:0]   rdreq_run
);

  logic        query_pending_q;
  logic        fired_q;
  logic [23:0] records_left_q [4];
  logic [33:0] address_q [4];
  logic [8:0]  reserved_q [4];
  logic [1:0]  last_run_q;
  logic [4:0]  burst_records_q [4];
  logic [3:0]  eligible_q;

  logic [4:0]  burst_limit;
  logic [8:0]  capacity;
  logic [23:0] start_records [4];
  logic [3:0]  served;
  logic [3:0]  released;
  logic [23:0] records_next [4];
  logic [8:0]  reserved_grown [4];
  logic [8:0]  reserved_next [4];
  logic [7:0]  doubled;
  logic [7:0]  rotated;
  logic [1:0]  offset;
  logic [1:0]  chosen_run;
  logic        data_fire;
  logic        query_fire;
  logic [4:0]  query_beats;
  logic [4:0]  chosen_records;
  logic [4:0]  chosen_beats;

  assign burst_limit = merge_mode ? 5'd8 : 5'd16;
  assign capacity    = merge_mode ? 9'd64 : 9'd256;
  assign query_beats = (5'(qcount) + 5'd1) >> 1;

  // Round robin from the run after the last one served
  assign doubled = {eligible_q, eligible_q};
  assign rotated = doubled >> (last_run_q + 2'd1);

  always_comb begin
    offset = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = 2'(index);
      end
    end
  end

  assign chosen_run     = last_run_q + 2'd1 + offset;
  assign chosen_records = burst_records_q[chosen_run];
  assign chosen_beats   = (chosen_records + 5'd1) >> 1;

  // Eligibility and burst sizes are registered from the state of the cycle
  // before, so no request follows a request directly. Otherwise the room can
  // only have grown since, and the registered view is never optimistic.
  assign query_fire = credit_available && query_pending_q && !fired_q;
  assign data_fire  = credit_available && !query_pending_q && !fired_q && (eligible_q != 4'd0);
  assign take       = query_fire || data_fire;

  // Next state per run
  for (genvar run = 0; run < 4; run++) begin : g_run
    assign start_records[run]  = (merge_mode || run == 0) ? count[24*run +: 24] : 24'd0;
    assign served[run]         = data_fire && (chosen_run == 2'(run));
    assign released[run]       = release_valid && (release_run == 2'(run));
    assign records_next[run]   = served[run] ? records_left_q[run] - 24'(burst_records_q[run])
                                             : records_left_q[run];
    assign reserved_grown[run] = reserved_q[run] + 9'(burst_records_q[run]);

    always_comb begin
      case ({served[run], released[run]})
        2'b10:   reserved_next[run] = reserved_grown[run];
        2'b11:   reserved_next[run] = reserved_grown[run] - 9'd1;
        2'b01:   reserved_next[run] = reserved_q[run] - 9'd1;
        default: reserved_next[run] = reserved_q[run];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      query_pending_q <= 1'b0;
      fired_q         <= 1'b0;
      last_run_q      <= 2'd3;
      eligible_q      <= 4'd0;
      for (int run = 0; run < 4; run++) begin
        records_left_q[run] <= 24'd0;
        reserved_q[run]     <= 9'd0;
      end
    end else if (start) begin
      query_pending_q <= count_mode && (qcount != 4'd0);
      fired_q         <= 1'b0;
      last_run_q      <= 2'd3;
      for (int run = 0; run < 4; run++) begin
        records_left_q[run] <= start_records[run];
        reserved_q[run]     <= 9'd0;
        eligible_q[run]     <= (start_records[run] != 24'd0);
      end
    end else begin
      fired_q <= take;
      if (query_fire) begin
        query_pending_q <= 1'b0;
      end
      if (data_fire) begin
        last_run_q <= chosen_run;
      end
      for (int run = 0; run < 4; run++) begin
        records_left_q[run] <= records_next[run];
        reserved_q[run]     <= reserved_next[run];
        eligible_q[run]     <= (records_left_q[run] != 24'd0)
                            && ((reserved_q[run] + 9'(burst_records_q[run])) <= capacity);
      end
    end
  end

  // Burst sizes
  always_ff @(posedge clk) begin
    for (int run = 0; run < 4; run++) begin
      if (start) begin
        burst_records_q[run] <= (start_records[run] > 24'(burst_limit)) ? burst_limit
                                                                        : start_records[run][4:0];
      end else begin
        burst_records_q[run] <= (records_left_q[run] > 24'(burst_limit)) ? burst_limit
                                                                         : records_left_q[run][4:0];
      end
    end
  end

  // Beat addresses
  always_ff @(posedge clk) begin
    for (int run = 0; run < 4; run++) begin
      if (start) begin
        address_q[run] <= src[34*run +: 34];
      end else if (data_fire && chosen_run == 2'(run)) begin
        address_q[run] <= address_q[run] + 34'(chosen_beats);
      end
    end
  end

  // Request port
  always_ff @(posedge clk) begin
    if (reset_active) begin
      rdreq_valid <= 1'b0;
    end else begin
      rdreq_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (query_fire) begin
      rdreq_addr  <= qaddr;
      rdreq_beats <= query_beats;
      rdreq_run   <= 2'd0;
    end else if (data_fire) begin
      rdreq_addr  <= address_q[chosen_run];
      rdreq_beats <= chosen_beats;
      rdreq_run   <= chosen_run;
    end
  end

endmodule

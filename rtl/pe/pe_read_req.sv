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

  // beats received, and the merge's last winner and records taken
  input  logic         beat_received,
  input  logic         order_valid,
  input  logic [3:0]   head_lowest,
  input  logic [3:0]   taken,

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
  logic [3:0]  requested_q;
  logic        informed_q;
  logic        timing_q;
  logic        beat_seen_q;
  logic [8:0]  margin_q;
  logic [3:0]  early_q;
  logic        long_latency_q;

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
  logic [3:0]  unrequested;
  logic        short_q;
  logic [4:0]  first_limit;
  logic [3:0]  active;
  logic        history_full;
  logic [1:0]  history_q [4];
  logic [2:0]  history_count_q;
  logic [3:0]  active_pick;
  logic [1:0]  rotation_run;
  logic [1:0]  merge_run;
  logic        due;
  logic        measuring;
  logic        timing;
  logic        beat_q;
  logic        first_beat_q;
  logic [8:0]  margin_late;
  logic [8:0]  margin_now;
  logic        data_ready;

  assign burst_limit = !merge_mode ? 5'd16 : short_q ? 5'd2 : 5'd8;
  assign first_limit = merge_mode ? 5'd8 : 5'd16;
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

  assign rotation_run = last_run_q + 2'd1 + offset;

  // MERGE reads. Beats reach a PE no faster than the merge takes records, so
  // a burst of a run that the merge is not taking delays the one that it is,
  // and the merge then waits. Every run's first burst goes round robin, as
  // the merge needs every head. After that a burst is asked for only when
  // the beats still owed arrive within the first burst's latency, so that
  // each choice is made as late as the bus allows. Once the merge has taken
  // four records, the burst goes round robin among the runs of those four.
  // Before that it goes to the run whose head won the merge's last compare,
  // and round robin while the merge has not compared its heads. Below a
  // latency of 16 cycles bursts after the first are one beat long, so that
  // a wrong choice costs 4 cycles, not 16.
  assign unrequested  = eligible_q & ~requested_q;
  assign due          = !margin_now[8];
  assign history_full = history_count_q == 3'd4;
  assign timing      = (timing_q || data_fire) && !beat_seen_q;
  assign measuring   = timing && !beat_received;
  assign margin_late = beat_q ? (first_beat_q ? 9'd3 : 9'd4) : 9'd0;
  assign margin_now  = margin_q + margin_late;

  // runs taken among the last four records
  always_comb begin
    for (int run = 0; run < 4; run++) begin
      active[run] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (history_q[index] == 2'(run)) begin
          active[run] = 1'b1;
        end
      end
    end
  end

  // round robin among the active runs
  always_comb begin
    for (int run = 0; run < 4; run++) begin
      active_pick[run] = eligible_q[run] && active[run] && history_full;
      for (int other = 0; other < 4; other++) begin
        if (other != run && eligible_q[other] && active[other]
            && 2'(other - last_run_q - 1) < 2'(run - last_run_q - 1)) begin
          active_pick[run] = 1'b0;
        end
      end
    end
  end

  // the merge's last winner if it is eligible, else round robin
  always_comb begin
    merge_run = rotation_run;
    for (int run = 3; run >= 0; run--) begin
      if ((active_pick != 4'd0) ? active_pick[run] : (head_lowest[run] && eligible_q[run])) begin
        merge_run = 2'(run);
      end
    end
  end

  assign chosen_run     = (merge_mode && unrequested == 4'd0 && informed_q) ? merge_run : rotation_run;

  assign chosen_records = burst_records_q[chosen_run];
  assign chosen_beats   = (chosen_records + 5'd1) >> 1;

  // Eligibility and burst sizes are registered from the state of the cycle
  // before, so no request follows a request directly. Otherwise the room can
  // only have grown since, and the registered view is never optimistic.
  assign query_fire = credit_available && query_pending_q && !fired_q;
  assign data_ready = (eligible_q != 4'd0) && (!merge_mode || unrequested != 4'd0 || due);
  assign data_fire  = credit_available && !query_pending_q && !fired_q && data_ready;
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

  // The beat port comes late in the cycle, so a beat joins the margin a
  // cycle on; until then it is added where the margin is read
  always_ff @(posedge clk) begin
    beat_q       <= beat_received && !reset_active;
    first_beat_q <= beat_received && timing;
  end

  // MERGE demand
  always_ff @(posedge clk) begin
    if (reset_active || start || !merge_mode) begin
      requested_q     <= 4'd0;
      informed_q      <= 1'b0;
      timing_q        <= 1'b0;
      beat_seen_q     <= 1'b0;
      margin_q        <= 9'd0;
      early_q         <= 4'd0;
      long_latency_q  <= 1'b0;
      history_count_q <= 3'd0;
      short_q         <= 1'b0;
    end else begin
      short_q <= unrequested == 4'd0 && !long_latency_q;

      if (order_valid) begin
        informed_q <= 1'b1;
      end

      // first burst's latency
      if (data_fire) begin
        requested_q[chosen_run] <= 1'b1;
        timing_q                <= 1'b1;
      end
      if (beat_received) begin
        beat_seen_q <= 1'b1;
      end
      if (measuring && early_q != 4'hf) begin
        early_q <= early_q + 4'd1;
      end
      if (measuring && early_q == 4'hf) begin
        long_latency_q <= 1'b1;
      end

      // the read latency less the cycles of beats still owed
      margin_q <= margin_now + (timing ? 9'd1 : 9'd0) - (data_fire ? 9'({chosen_beats, 2'b00}) : 9'd0);

      // runs of the last four records taken
      if (taken != 4'd0) begin
        history_q[0] <= {taken[3] | taken[2], taken[3] | taken[1]};
        for (int index = 1; index < 4; index++) begin
          history_q[index] <= history_q[index - 1];
        end
        if (!history_full) begin
          history_count_q <= history_count_q + 3'd1;
        end
      end
    end
  end

  // Burst sizes
  always_ff @(posedge clk) begin
    for (int run = 0; run < 4; run++) begin
      if (start) begin
        burst_records_q[run] <= (start_records[run] > 24'(first_limit)) ? first_limit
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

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

  // beats received, the last key of each MERGE beat, and the run of each
  // record that the merge takes
  input  logic         beat_received,
  input  logic [1:0]   beat_run,
  input  logic         key_valid,
  input  logic [1:0]   key_run,
  input  logic [3:0]   key_first,
  input  logic [3:0]   taken,

  output logic         rdreq_valid,
  output logic [33:0]  rdreq_addr,
  output logic [4:0]   rdreq_beats,
  output logic [1:0]   rdreq_run
);

  logic         query_pending_q;
  logic         fired_q;
  logic [23:0]  records_left_q [4];
  logic [33:0]  address_q [4];
  logic [8:0]   reserved_q [4];
  logic [1:0]   last_run_q;
  logic [4:0]   burst_records_q [4];
  logic [3:0]   eligible_q;
  logic [3:0]   requested_q;
  logic         timing_q;
  logic         counted_seen_q;
  logic         long_latency_q;
  logic         short_q;
  logic [7:0]   latency_q;
  logic [2:0]   expect_q;
  logic         streaming_q;
  logic [7:0]   late_q;
  logic [5:0]   owed_q [4];
  logic [7:0]   owed_total_q;
  logic [3:0]   keyed_q;
  logic [3:0]   lower_q [4];
  logic [1:0]   history_q [4];
  logic [2:0]   history_count_q;

  logic [4:0]   burst_limit;
  logic [4:0]   first_limit;
  logic [8:0]   capacity;
  logic [23:0]  start_records [4];
  logic [3:0]   served;
  logic [3:0]   released;
  logic [23:0]  records_next [4];
  logic [8:0]   reserved_grown [4];
  logic [8:0]   reserved_next [4];
  logic [7:0]   doubled;
  logic [7:0]   rotated;
  logic [1:0]   offset;
  logic [1:0]   rotation_run;
  logic [3:0]   unrequested;
  logic         measuring;
  logic         due;
  logic         data_ready;
  logic         data_fire;
  logic         query_fire;
  logic [4:0]   query_beats;
  logic [4:0]   size_limit;
  logic [4:0]   chosen_records;
  logic [4:0]   chosen_beats;
  logic [1:0]   chosen_run;
  logic [1:0]   merge_run;
  logic [5:0]   window;
  logic [2:0]   share [4];
  logic [5:0]   cap [4];
  logic [3:0]   lowest;
  logic [3:0]   open_runs;
  logic [5:0]   limit [4];
  logic [3:0]   open_lowest;
  logic [3:0]   streak;
  logic [3:0]   half;
  logic [6:0]   capped [4];
  logic         settled;
  logic [6:0]   excess [4];
  logic [3:0]   least_excess;
  logic [7:0]   owed_change;
  logic         counted_q [2];
  logic [1:0]   counted_run_q [2];
  logic         counted;
  logic [1:0]   counted_run;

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

  // ---------------------------------------------------------------------------
  // MERGE read order
  // ---------------------------------------------------------------------------

  // Beats reach a PE no faster than the merge takes records, so a burst of a
  // run that the merge does not need yet delays the run that it does need,
  // and the merge loses that time. The first burst of every run goes round
  // robin, since the merge needs every head. A later burst goes out only
  // while the beats owed arrive within the read latency seen so far, so that
  // each choice is made as late as the bus allows. It goes to the open run
  // whose last beat's lower key is the lowest (equal keys in run order, as
  // the merge takes them): when the merge takes that record, the run's last
  // record received moves to its head register, and its next record must be
  // at hand by then. A run is open while its beats in flight are below a
  // limit, since the keys of those beats are not known yet:
  // * below a latency of 16 cycles, fewer than four beats;
  // * from 16 cycles, none, or fewer than five (one burst) for a run that
  //   supplied two or more of the last four records taken, since a run that
  //   supplies half of the output needs a burst while its last one is in
  //   flight;
  // * at either latency, two beats more than the window for a run that
  //   supplied each of the last four records taken, where that is more. A
  //   burst falls due with the window in flight, and that run must then take
  //   it, or a long stretch of one run sends every few bursts to a run that
  //   the merge does not need;
  // * at either latency, below its share of the window and one burst more
  //   (the cap below) for a run that supplied two or more of the last four
  //   records taken, where that is more, since a run that supplies most of
  //   the output needs that much in flight.
  // With no run open, the burst goes to the lowest run below 16 cycles, and
  // from 16 cycles to the run with the least in flight over its share of the
  // latency, round robin among equals. The share follows the runs of the
  // last four records taken, and a run that supplied two or more of them may
  // have one burst more than its share.
  assign unrequested = eligible_q & ~requested_q;
  assign measuring   = (timing_q || data_fire) && !counted_seen_q && !counted;
  assign due         = (owed_total_q == 8'd0) || ({owed_total_q, 2'b00} <= {2'b00, latency_q});
  assign window      = latency_q[7:2];

  for (genvar run = 0; run < 4; run++) begin : g_order
    // runs of the last four records taken, or an even share before that
    always_comb begin
      share[run] = 3'd0;
      for (int index = 0; index < 4; index++) begin
        if (history_q[index] == 2'(run)) begin
          share[run] = share[run] + 3'd1;
        end
      end
      if (history_count_q != 3'd4) begin
        share[run] = 3'd1;
      end
    end

    // a run that supplied all of the last four records taken, or half
    assign streak[run] = (history_count_q == 3'd4) && (share[run] == 3'd4);
    assign half[run]   = (history_count_q == 3'd4) && (share[run] >= 3'd2);

    // share of the window, and a burst more for half, saturated
    assign capped[run] = 7'(({2'b00, window} * 8'(share[run])) >> 2) + (half[run] ? 7'd4 : 7'd0);

    // registered, as the share and the latency change slowly
    always_ff @(posedge clk) begin
      cap[run] <= (capped[run] > 7'd63) ? 6'd63 : 6'(capped[run]);
    end

    assign excess[run]    = 7'(owed_q[run]) - 7'(cap[run]);
    assign lowest[run]    = eligible_q[run] && ((lower_q[run] | ~eligible_q | (4'd1 << run)) == 4'hf);
    // beats in flight below which a run is open, or below its cap
    assign limit[run]     = (streak[run] && window > 6'd2) ? window + 6'd2
                          : short_q ? 6'd4 : half[run] ? 6'd5 : 6'd1;
    assign open_runs[run] = eligible_q[run]
                         && (owed_q[run] < limit[run] || (half[run] && owed_q[run] < cap[run]));
  end

  // lowest key among the open runs
  always_comb begin
    for (int run = 0; run < 4; run++) begin
      open_lowest[run] = open_runs[run];
      for (int other = 0; other < 4; other++) begin
        if (other != run && open_runs[other] && lower_q[other][run]) begin
          open_lowest[run] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int run = 0; run < 4; run++) begin
      least_excess[run] = eligible_q[run];
      for (int other = 0; other < 4; other++) begin
        if (other != run && eligible_q[other]
            && ($signed(excess[other]) < $signed(excess[run])
                || (excess[other] == excess[run]
                    && 2'(other - last_run_q - 1) < 2'(run - last_run_q - 1)))) begin
          least_excess[run] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    merge_run = rotation_run;
    for (int run = 3; run >= 0; run--) begin
      if ((open_runs != 4'd0) ? open_lowest[run] : short_q ? lowest[run] : least_excess[run]) begin
        merge_run = 2'(run);
      end
    end
  end

  assign chosen_run = (merge_mode && unrequested == 4'd0) ? merge_run : rotation_run;

  // Below a latency of 16 cycles a later burst is one beat. The registered
  // sizes follow a cycle after the latency is known, so the limit is applied
  // here too, and no later burst goes out before then.
  assign settled        = counted_seen_q || long_latency_q;
  assign size_limit     = (merge_mode && counted_seen_q && !long_latency_q && unrequested == 4'd0) ? 5'd2
                                                                                                  : 5'd16;
  assign chosen_records = (burst_records_q[chosen_run] > size_limit) ? size_limit
                                                                     : burst_records_q[chosen_run];
  assign chosen_beats   = (chosen_records + 5'd1) >> 1;

  // Eligibility and burst sizes are registered from the state of the cycle
  // before, so no request follows a request directly. Otherwise the room can
  // only have grown since, and the registered view is never optimistic.
  assign query_fire = credit_available && query_pending_q && !fired_q;
  assign data_ready = (eligible_q != 4'd0) && (!merge_mode || unrequested != 4'd0 || (due && settled));
  assign data_fire  = credit_available && !query_pending_q && !fired_q && data_ready;
  assign take       = query_fire || data_fire;

  // Next state per run
  for (genvar run = 0; run < 4; run++) begin : g_run
    assign start_records[run]  = (merge_mode || run == 0) ? count[24*run +: 24] : 24'd0;
    assign served[run]         = data_fire && (chosen_run == 2'(run));
    assign released[run]       = release_valid && (release_run == 2'(run));
    assign records_next[run]   = served[run] ? records_left_q[run] - 24'(chosen_records)
                                             : records_left_q[run];
    assign reserved_grown[run] = reserved_q[run] + 9'(chosen_records);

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

  // ---------------------------------------------------------------------------
  // MERGE read latency and beats owed
  // ---------------------------------------------------------------------------

  // The latency starts as the first burst's, from its request to its first
  // beat. A beat that comes more than four cycles after the one before it,
  // with beats owed all the while, adds its delay, so the PE keeps enough in
  // flight when the latency grows. Every count saturates.
  // A beat counts once its key has joined the order, two cycles on, so that
  // a choice made when it counts already sees that key
  always_ff @(posedge clk) begin
    counted_q[0]     <= beat_received && !reset_active;
    counted_q[1]     <= counted_q[0] && !reset_active;
    counted_run_q[0] <= beat_run;
    counted_run_q[1] <= counted_run_q[0];
  end

  assign counted     = counted_q[1];
  assign counted_run = counted_run_q[1];
  assign owed_change = 8'(data_fire ? chosen_beats : 5'd0) - 8'(counted);

  always_ff @(posedge clk) begin
    if (reset_active || start || !merge_mode) begin
      requested_q     <= 4'd0;
      timing_q        <= 1'b0;
      counted_seen_q  <= 1'b0;
      long_latency_q  <= 1'b0;
      short_q         <= 1'b0;
      latency_q       <= 8'd0;
      expect_q        <= 3'd0;
      streaming_q     <= 1'b0;
      late_q          <= 8'd0;
      owed_total_q    <= 8'd0;
      history_count_q <= 3'd0;
      for (int run = 0; run < 4; run++) begin
        owed_q[run] <= 6'd0;
      end
    end else begin
      short_q      <= unrequested == 4'd0 && counted_seen_q && !long_latency_q;
      owed_total_q <= owed_total_q + owed_change;

      if (data_fire) begin
        requested_q[chosen_run] <= 1'b1;
        timing_q                <= 1'b1;
      end
      if (counted) begin
        counted_seen_q <= 1'b1;
      end

      // first burst's latency
      if (measuring && latency_q != 8'hff) begin
        latency_q <= latency_q + 8'd1;
      end
      if ((measuring && latency_q >= 8'd25) || latency_q >= 8'd26) begin
        long_latency_q <= 1'b1;
      end

      // later beats against the latency, while beats stay owed
      if (counted) begin
        expect_q    <= 3'd4;
        late_q      <= 8'd0;
        streaming_q <= (owed_total_q != 8'd1) || data_fire;
        if (streaming_q) begin
          latency_q <= (9'(latency_q) + 9'(late_q) > 9'h0ff) ? 8'hff : latency_q + late_q;
        end
      end else if (streaming_q) begin
        if (expect_q != 3'd0) begin
          expect_q <= expect_q - 3'd1;
        end else if (late_q != 8'hff) begin
          late_q <= late_q + 8'd1;
        end
      end

      for (int run = 0; run < 4; run++) begin
        owed_q[run] <= owed_q[run] + 6'(served[run] ? chosen_beats : 5'd0)
                     - 6'(counted && counted_run == 2'(run));
      end

      // runs of the last four records taken
      if (taken != 4'd0) begin
        history_q[0] <= {taken[3] | taken[2], taken[3] | taken[1]};
        for (int index = 1; index < 4; index++) begin
          history_q[index] <= history_q[index - 1];
        end
        if (history_count_q != 3'd4) begin
          history_count_q <= history_count_q + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lower key of each run's last beat, and their order
  // ---------------------------------------------------------------------------

  // lower_q[a][b]: the merge takes the lower record of run a's last beat
  // before that of run b's, that is at a lower key, or at an equal one when
  // a is the lower-numbered run. A run with none received yet comes last,
  // since its first burst is still on its way.
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      keyed_q <= 4'd0;
      for (int run = 0; run < 4; run++) begin
        for (int other = 0; other < 4; other++) begin
          lower_q[run][other] <= run < other;
        end
      end
    end else if (key_valid && merge_mode) begin
      keyed_q[key_run] <= 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (2'(other) != key_run) begin
          lower_q[key_run][other] <= !keyed_q[other] || key_first[other];
          lower_q[other][key_run] <= keyed_q[other] && !key_first[other];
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

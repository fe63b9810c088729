// ===========================================================================
// pe_merge.sv : four-way merge of sorted runs for MERGE
// ===========================================================================

module pe_merge (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic         second_cycle,

  input  logic [3:0]   staged_nonzero,
  input  logic [3:0]   received_all,
  output logic         move_valid,
  output logic [1:0]   move_run,

  input  logic [255:0] record,
  input  logic         record_valid,
  input  logic [1:0]   record_run,
  output logic         consume,

  // run of each record taken, for the reads
  output logic [3:0]   taken,

  input  logic         room_next,
  output logic         result_load,
  output logic [255:0] result_data,
  output logic         done
);

  localparam int RUN_DEPTH = 16;

  logic [255:0] head_q [4];
  logic [255:0] next_q [4];
  logic [3:0]   head_valid_q;
  logic [3:0]   next_valid_q;
  logic [4:0]   level_q [4];
  logic [4:0]   available_q [4];
  logic [3:0]   write_pointer_q [4];
  logic [3:0]   read_pointer_q [4];
  logic [3:0]   winner_q;
  logic         winner_valid_q;
  logic         pending_valid_q;
  logic [3:0]   last_winner_q;
  logic         winner_first;
  logic [1:0]   pending_run_q;

  logic [191:0] head_key [4];
  logic [3:0]   finished;
  logic         all_finished;
  logic         stall;
  logic [3:0]   wins_over [4];
  logic [3:0]   winner;
  logic         compare_fire;
  logic [3:0]   promote;
  logic [3:0]   need_fill;
  logic [3:0]   waiting;
  logic [3:0]   starved;
  logic         starved_any;
  logic [1:0]   fill_run;
  logic [1:0]   read_run;
  logic         read_fire;
  logic         write_fire;
  logic [3:0]   candidate;
  logic [3:0]   fewest;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;

  // Keys as numbers, byte 0 most significant
  for (genvar run = 0; run < 4; run++) begin : g_key
    for (genvar index = 0; index < 24; index++) begin : g_byte
      assign head_key[run][191 - 8*index -: 8] = head_q[run][8*index +: 8];
    end
  end

  // A run is finished when none of its records is left anywhere
  for (genvar run = 0; run < 4; run++) begin : g_finished
    assign finished[run] = received_all[run] && !staged_nonzero[run] && (level_q[run] == 5'd0)
                        && !next_valid_q[run] && !head_valid_q[run]
                        && !(pending_valid_q && pending_run_q == 2'(run));
  end

  assign all_finished = (finished == 4'hf);
  assign stall        = ((~finished & ~head_valid_q) != 4'd0);

  // Six compares; a finished run loses and equal keys go in run order
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      wins_over[first] = 4'd0;
    end
    for (int first = 0; first < 4; first++) begin
      for (int other = first + 1; other < 4; other++) begin
        wins_over[first][other] = !finished[first]
                           && (finished[other] || head_key[first] <= head_key[other]);
        wins_over[other][first] = !finished[other]
                           && (finished[first] || !(head_key[first] <= head_key[other]));
      end
    end
  end

  for (genvar run = 0; run < 4; run++) begin : g_winner
    assign winner[run] = ((wins_over[run] | (4'd1 << run)) == 4'hf);
  end

  assign compare_fire = !second_cycle && !stall && !all_finished && room_next;

  always_ff @(posedge clk) begin
    if (reset_active || start || second_cycle) begin
      winner_valid_q <= 1'b0;
    end else begin
      winner_valid_q <= compare_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_cycle) begin
      winner_q <= winner;
    end
  end

  // Output select
  always_comb begin
    result_data = 256'd0;
    for (int run = 0; run < 4; run++) begin
      result_data = result_data | ({256{winner_q[run]}} & head_q[run]);
    end
  end

  assign result_load = second_cycle && winner_valid_q;
  assign taken       = result_load ? winner_q : 4'd0;
  assign done        = all_finished;

  // Head reload in the second cycle
  for (genvar run = 0; run < 4; run++) begin : g_promote
    assign promote[run]   = second_cycle && ((winner_valid_q && winner_q[run]) || !head_valid_q[run]);
    assign need_fill[run] = (!next_valid_q[run] || promote[run]) && (available_q[run] != 5'd0);
  end

  // One read an interval. A run that stalls the merge goes first, then one
  // whose next register is empty, and the winner last: the winner holds a
  // fresh head, while the others may be needed sooner.
  for (genvar run = 0; run < 4; run++) begin : g_urgency
    assign waiting[run] = need_fill[run] && !(winner_valid_q && winner_q[run]);
    assign starved[run] = waiting[run] && !head_valid_q[run];
  end

  always_comb begin
    fill_run = 2'd0;
    for (int run = 3; run >= 0; run--) begin
      if (need_fill[run]) begin
        fill_run = 2'(run);
      end
    end
    for (int run = 3; run >= 0; run--) begin
      if (waiting[run] && !starved_any && !winner_first) begin
        fill_run = 2'(run);
      end
    end
    for (int run = 3; run >= 0; run--) begin
      if (winner_first && winner_q[run] && !starved_any) begin
        fill_run = 2'(run);
      end
    end
    for (int run = 3; run >= 0; run--) begin
      if (starved[run]) begin
        fill_run = 2'(run);
      end
    end
  end

  assign starved_any  = (starved != 4'd0);
  assign winner_first = winner_valid_q && (winner_q == last_winner_q) && ((need_fill & winner_q) != 4'd0);

  // A run that wins twice running is likely to win again, so its own read
  // goes ahead of the other runs' next registers
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      last_winner_q <= 4'd0;
    end else if (result_load) begin
      last_winner_q <= winner_q;
    end
  end
  assign read_run    = fill_run;
  assign read_fire   = second_cycle && (need_fill != 4'd0);

  // Move from staging to the run with the fewest buffered records
  for (genvar run = 0; run < 4; run++) begin : g_candidate
    assign candidate[run] = staged_nonzero[run] && (level_q[run] < 5'(RUN_DEPTH));
  end

  always_comb begin
    for (int run = 0; run < 4; run++) begin
      fewest[run] = candidate[run];
      for (int other = 0; other < 4; other++) begin
        if (other < run && candidate[other] && level_q[other] <= level_q[run]) begin
          fewest[run] = 1'b0;
        end
        if (other > run && candidate[other] && level_q[other] < level_q[run]) begin
          fewest[run] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    move_run = 2'd0;
    for (int run = 3; run >= 0; run--) begin
      if (fewest[run]) begin
        move_run = 2'(run);
      end
    end
  end

  assign move_valid = !second_cycle && (candidate != 4'd0);

  // Run-head buffer writes in the first cycle and reads in the second
  assign write_fire = !second_cycle && record_valid;
  assign consume    = write_fire;

  assign ram_address = second_cycle ? {read_run, read_pointer_q[read_run]}
                                    : {record_run, write_pointer_q[record_run]};

  runhead_ram u_runhead_ram (
    .clk          (clk),
    .enable       (write_fire || read_fire),
    .write_enable (write_fire),
    .address      (ram_address),
    .write_data   (record),
    .read_data    (ram_read_data)
  );

  // Buffer state
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      head_valid_q    <= 4'd0;
      next_valid_q    <= 4'd0;
      pending_valid_q <= 1'b0;
      for (int run = 0; run < 4; run++) begin
        level_q[run]         <= 5'd0;
        available_q[run]     <= 5'd0;
        write_pointer_q[run] <= 4'd0;
        read_pointer_q[run]  <= 4'd0;
      end
    end else if (second_cycle) begin
      pending_valid_q <= read_fire;
      for (int run = 0; run < 4; run++) begin
        if (promote[run]) begin
          head_valid_q[run] <= next_valid_q[run];
          next_valid_q[run] <= 1'b0;
        end
        if (read_fire && read_run == 2'(run)) begin
          level_q[run]        <= level_q[run] - 5'd1;
          available_q[run]    <= available_q[run] - 5'd1;
          read_pointer_q[run] <= read_pointer_q[run] + 4'd1;
        end
      end
    end else begin
      pending_valid_q <= 1'b0;
      for (int run = 0; run < 4; run++) begin
        if (pending_valid_q && pending_run_q == 2'(run)) begin
          next_valid_q[run] <= 1'b1;
        end
        if (move_valid && move_run == 2'(run)) begin
          level_q[run] <= level_q[run] + 5'd1;
        end
        if (write_fire && record_run == 2'(run)) begin
          available_q[run]     <= available_q[run] + 5'd1;
          write_pointer_q[run] <= write_pointer_q[run] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_cycle && read_fire) begin
      pending_run_q <= read_run;
    end
  end

  // Head and next registers
  always_ff @(posedge clk) begin
    for (int run = 0; run < 4; run++) begin
      if (second_cycle && promote[run] && next_valid_q[run]) begin
        head_q[run] <= next_q[run];
      end
      if (!second_cycle && pending_valid_q && pending_run_q == 2'(run)) begin
        next_q[run] <= ram_read_data;
      end
    end
  end

endmodule

// ===========================================================================
// pe_staging.sv : beat intake, staging buffer and consumer register
// ===========================================================================

module pe_staging (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic         merge_mode,
  input  logic         count_mode,
  input  logic [3:0]   qcount,
  input  logic [95:0]  count,

  input  logic         rddata_valid,
  input  logic [511:0] rddata_data,
  input  logic [1:0]   rddata_run,
  input  logic         rddata_error,

  output logic         second_cycle,
  output logic         query_load,
  output logic [511:0] beat_data,
  output logic         beat_valid,
  output logic [1:0]   beat_run,
  output logic         read_error,

  input  logic         fifo_ready,
  input  logic         move_valid,
  input  logic [1:0]   move_run,
  output logic         release_valid,
  output logic [1:0]   release_run,

  output logic [255:0] record,
  output logic         record_valid,
  output logic [1:0]   record_run,
  input  logic         consume,

  output logic [3:0]   staged_nonzero,
  output logic [3:0]   received_all,
  output logic         stream_end
);

  logic         beat_valid_q;
  logic [511:0] beat_data_q;
  logic [1:0]   beat_run_q;
  logic         beat_error_q;

  logic         second_q;
  logic         synced_q;
  logic [3:0]   query_left_q;
  logic [23:0]  receive_left_q [4];
  logic [3:0]   single_left_q;
  logic [3:0]   received_all_q;
  logic [1:0]   write_left_q;
  logic         write_index_q;
  logic [1:0]   write_run_q;
  logic [7:0]   write_pointer_q [4];
  logic [7:0]   read_pointer_q [4];
  logic [8:0]   staged_q [4];
  logic         read_error_q;
  logic         inflight_q;
  logic [1:0]   inflight_run_q;
  logic [255:0] record_q;
  logic         record_valid_q;
  logic [1:0]   record_run_q;

  logic [3:0]   query_beats;
  logic         data_beat;
  logic [1:0]   beat_records;
  logic [1:0]   pending_count;
  logic         pending_index;
  logic [1:0]   pending_run;
  logic         write_now;
  logic         read_now;
  logic [1:0]   read_run;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [255:0] write_data;
  logic [255:0] ram_read_data;
  logic [23:0]  start_records [4];
  logic [23:0]  receive_next [4];
  logic [3:0]   staged_up;
  logic [3:0]   staged_down;

  assign query_beats = 4'((5'(qcount) + 5'd1) >> 1);

  // Beat intake
  always_ff @(posedge clk) begin
    if (reset_active) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rddata_valid) begin
      beat_data_q  <= rddata_data;
      beat_run_q   <= rddata_run;
      beat_error_q <= rddata_error;
    end
  end

  // The interval phase is aligned once, to the first beat of the task, so
  // that the staging write slot follows the beat whatever the read latency.
  // Nothing uses the slots before that beat.
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      second_q <= 1'b0;
      synced_q <= 1'b0;
    end else if (beat_valid_q && !synced_q) begin
      second_q <= 1'b1;
      synced_q <= 1'b1;
    end else begin
      second_q <= !second_q;
    end
  end

  assign second_cycle = second_q;

  // Query beats of COUNT bypass the buffer
  assign query_load = beat_valid_q && (query_left_q != 4'd0);
  assign data_beat  = beat_valid_q && (query_left_q == 4'd0);
  assign beat_data  = beat_data_q;
  assign beat_valid = data_beat;
  assign beat_run   = beat_run_q;

  // The upper record of an odd run's last beat is dropped
  assign beat_records  = single_left_q[beat_run_q] ? 2'd1 : 2'd2;
  assign pending_count = data_beat ? beat_records : write_left_q;
  assign pending_index = data_beat ? 1'b0 : write_index_q;
  assign pending_run   = data_beat ? beat_run_q : write_run_q;
  assign write_now     = second_q && (pending_count != 2'd0);
  assign write_data    = pending_index ? beat_data_q[511:256] : beat_data_q[255:0];
  assign write_address = merge_mode ? {pending_run, write_pointer_q[pending_run][5:0]}
                                    : write_pointer_q[0];

  // Read slot
  assign read_run     = merge_mode ? move_run : 2'd0;
  assign read_now     = merge_mode ? move_valid
                                   : (!second_q && (staged_q[0] != 9'd0) && fifo_ready);
  assign read_address = merge_mode ? {read_run, read_pointer_q[read_run][5:0]}
                                   : read_pointer_q[0];

  // Reads count against the buffer one cycle late, in the second cycle,
  // which keeps the slot choice off the counters. Every read comes in a
  // first cycle, so the counts are exact whenever they are used.
  assign release_valid = inflight_q;
  assign release_run   = inflight_run_q;

  // Buffer state
  for (genvar run = 0; run < 4; run++) begin : g_count
    assign start_records[run] = (merge_mode || run == 0) ? count[24*run +: 24] : 24'd0;
    assign staged_up[run]     = write_now && (pending_run == 2'(run));
    assign staged_down[run]   = inflight_q && (inflight_run_q == 2'(run));
    assign receive_next[run]  = staged_up[run] ? receive_left_q[run] - 24'd1 : receive_left_q[run];
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      query_left_q  <= 4'd0;
      write_left_q  <= 2'd0;
      write_index_q <= 1'b0;
      read_error_q  <= 1'b0;
      for (int run = 0; run < 4; run++) begin
        receive_left_q[run] <= 24'd0;
        single_left_q[run]  <= 1'b0;
        received_all_q[run] <= 1'b1;
        staged_q[run]       <= 9'd0;
      end
    end else if (start) begin
      query_left_q  <= count_mode ? query_beats : 4'd0;
      write_left_q  <= 2'd0;
      write_index_q <= 1'b0;
      read_error_q  <= 1'b0;
      for (int run = 0; run < 4; run++) begin
        receive_left_q[run] <= start_records[run];
        single_left_q[run]  <= (start_records[run] == 24'd1);
        received_all_q[run] <= (start_records[run] == 24'd0);
        staged_q[run]       <= 9'd0;
      end
    end else begin
      if (query_load) begin
        query_left_q <= query_left_q - 4'd1;
      end
      if (beat_valid_q && beat_error_q) begin
        read_error_q <= 1'b1;
      end
      write_left_q  <= pending_count - 2'(write_now);
      write_index_q <= pending_index || write_now;
      for (int run = 0; run < 4; run++) begin
        receive_left_q[run] <= receive_next[run];
        single_left_q[run]  <= staged_up[run] ? (receive_left_q[run] == 24'd2)
                                              : (receive_left_q[run] == 24'd1);
        received_all_q[run] <= staged_up[run] ? (receive_left_q[run] == 24'd1)
                                              : (receive_left_q[run] == 24'd0);
        case ({staged_up[run], staged_down[run]})
          2'b10:   staged_q[run] <= staged_q[run] + 9'd1;
          2'b01:   staged_q[run] <= staged_q[run] - 9'd1;
          default: staged_q[run] <= staged_q[run];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    write_run_q <= pending_run;
  end

  // Pointers
  always_ff @(posedge clk) begin
    for (int run = 0; run < 4; run++) begin
      if (start) begin
        write_pointer_q[run] <= 8'd0;
        read_pointer_q[run]  <= 8'd0;
      end else begin
        if (write_now && pending_run == 2'(run)) begin
          write_pointer_q[run] <= write_pointer_q[run] + 8'd1;
        end
        if (read_now && read_run == 2'(run)) begin
          read_pointer_q[run] <= read_pointer_q[run] + 8'd1;
        end
      end
    end
  end

  staging_ram u_staging_ram (
    .clk          (clk),
    .enable       (write_now || read_now),
    .write_enable (write_now),
    .address      (second_q ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (ram_read_data)
  );

  // Consumer register, loaded in the cycle after the read
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      inflight_q     <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      inflight_q <= read_now;
      if (inflight_q) begin
        record_valid_q <= 1'b1;
      end else if (consume) begin
        record_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_run_q <= read_run;
    if (inflight_q) begin
      record_q     <= ram_read_data;
      record_run_q <= inflight_run_q;
    end
  end

  assign record       = record_q;
  assign record_valid = record_valid_q;
  assign record_run   = record_run_q;
  assign read_error   = read_error_q;

  for (genvar run = 0; run < 4; run++) begin : g_flags
    assign staged_nonzero[run] = (staged_q[run] != 9'd0);
    assign received_all[run]   = received_all_q[run];
  end

  assign stream_end = received_all[0] && !staged_nonzero[0] && !inflight_q && !record_valid_q;

endmodule

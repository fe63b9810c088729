// ===========================================================================
// read_buffer_ctrl.sv : read buffer allocation and R beat placement
// ===========================================================================

module read_buffer_ctrl (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // allocation with the first AR of a burst
  input  logic              allocate,
  input  logic [1:0]        allocate_pe,
  input  logic [1:0]        allocate_run,
  input  logic [4:0]        allocate_beats,
  output logic [3:0][5:0]   room,
  output logic [3:0]        table_full,

  // R channel
  input  logic              r_valid,
  input  logic [3:0]        r_id,
  input  logic              r_error,
  input  logic [511:0]      r_data,

  // register file write port
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [511:0]      write_data,

  // oldest entry of each quarter, to the distributor
  output logic [3:0]        filled,
  output logic [3:0][4:0]   head_index,
  output logic [3:0][1:0]   head_run,
  output logic [3:0]        head_error,
  input  logic              deliver,
  input  logic [1:0]        deliver_pe,

  // a burst is allocated or a beat is held, for the root clock gate
  output logic              active
);

  logic       beat_valid;
  logic [1:0] beat_pe;
  logic [1:0] beat_run;
  logic       beat_error;
  logic       data_clk;

  logic [3:0]      found;
  logic [3:0][4:0] place;
  logic [3:0]      rows_held;

  // R beat register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_pe    <= r_id[3:2];
      beat_run   <= r_id[1:0];
      beat_error <= r_error;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (r_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= r_data;
  end

  assign write_enable  = beat_valid && found[beat_pe];
  assign write_address = {beat_pe, place[beat_pe]};

  // One quarter of 32 entries per PE, allocated in order. Each burst is a
  // row of the quarter's request table, kept until its last beat has been
  // delivered. A beat of run r goes to the oldest row of run r that is still
  // being filled, which keeps a FIFO per ID in the shared rows.
  for (genvar p = 0; p < 4; p++) begin : g_quarter
    logic [5:0]      alloc_count;
    logic [5:0]      read_count;
    logic [5:0]      alloc_next;
    logic [5:0]      read_next;
    logic [31:0]     written;
    logic [31:0]     error;
    logic [7:0]      row_valid;
    logic [7:0]      row_filled;
    logic [7:0][1:0] row_run;
    logic [7:0][4:0] row_start;
    logic [7:0][3:0] row_last;
    logic [2:0]      row_head;
    logic [2:0]      row_tail;
    logic [3:0]      row_level;
    logic [3:0][3:0] run_offset;
    logic [3:0]      delivered;
    logic [2:0]      match_row;
    logic            take_alloc;
    logic            take_beat;
    logic            take_deliver;
    logic            retire;
    logic            beat_last;

    assign take_alloc   = allocate && allocate_pe == p;
    assign take_beat    = beat_valid && beat_pe == p && found[p];
    assign take_deliver = deliver && deliver_pe == p;
    assign retire       = take_deliver && delivered == row_last[row_head];

    // oldest row of this run still being filled
    always_comb begin
      found[p]  = 1'b0;
      match_row = 3'd0;
      for (int step = 7; step >= 0; step--) begin
        if (row_valid[3'(row_head + 3'(step))] && !row_filled[3'(row_head + 3'(step))] &&
            row_run[3'(row_head + 3'(step))] == beat_run) begin
          found[p]  = 1'b1;
          match_row = 3'(row_head + 3'(step));
        end
      end
    end

    assign place[p]  = row_start[match_row] + 5'(run_offset[beat_run]);
    assign beat_last = run_offset[beat_run] == row_last[match_row];

    assign table_full[p] = row_level[3];
    assign rows_held[p]  = |row_valid;

    assign filled[p]     = written[read_count[4:0]];
    assign head_index[p] = read_count[4:0];
    assign head_run[p]   = row_run[row_head];
    assign head_error[p] = error[read_count[4:0]];

    // Room is registered from the next counts, so the read engine's choice
    // of a request starts from flops.
    assign alloc_next = take_alloc ? alloc_count + 6'(allocate_beats) : alloc_count;
    assign read_next  = take_deliver ? read_count + 6'd1 : read_count;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        room[p] <= 6'd32;
      end else begin
        room[p] <= 6'd32 - (alloc_next - read_next);
      end
    end

    // pointers, rows and entry flags
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        alloc_count <= '0;
        read_count  <= '0;
        written     <= '0;
        row_valid   <= '0;
        row_filled  <= '0;
        row_head    <= '0;
        row_tail    <= '0;
        row_level   <= '0;
        run_offset  <= '0;
        delivered   <= '0;
      end else begin
        if (take_alloc) begin
          alloc_count          <= alloc_count + 6'(allocate_beats);
          row_tail             <= row_tail + 3'd1;
          row_valid[row_tail]  <= 1'b1;
          row_filled[row_tail] <= 1'b0;
        end
        if (take_beat) begin
          written[place[p]] <= 1'b1;
          if (beat_last) begin
            row_filled[match_row] <= 1'b1;
            run_offset[beat_run]  <= 4'd0;
          end else begin
            run_offset[beat_run] <= run_offset[beat_run] + 4'd1;
          end
        end
        if (take_deliver) begin
          written[read_count[4:0]] <= 1'b0;
          read_count               <= read_count + 6'd1;
          if (retire) begin
            row_valid[row_head] <= 1'b0;
            row_head            <= row_head + 3'd1;
            delivered           <= 4'd0;
          end else begin
            delivered <= delivered + 4'd1;
          end
        end
        row_level <= row_level + {3'b000, take_alloc} - {3'b000, retire};
      end
    end

    always_ff @(posedge clk) begin
      if (take_alloc) begin
        row_run[row_tail]   <= allocate_run;
        row_start[row_tail] <= alloc_count[4:0];
        row_last[row_tail]  <= 4'(allocate_beats - 5'd1);
      end
      if (take_beat) begin
        error[place[p]] <= beat_error;
      end
    end
  end

  assign active = beat_valid || (|rows_held);

endmodule

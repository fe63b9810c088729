// ===========================================================================
// pe_match.sv : query key table and hit counters for COUNT
// ===========================================================================

module pe_match #(
  parameter int QUERY_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic [3:0]   qcount,
  input  logic         second_cycle,

  input  logic         query_load,
  input  logic [191:0] query_low_key,
  input  logic [191:0] query_high_key,

  // MERGE keeps the lower key of each run's last beat in entries 0, 2, 4
  // and 6
  input  logic         run_key_load,
  input  logic [1:0]   run_key_run,
  output logic [3:0]   run_key_first,

  input  logic [191:0] record_key,
  input  logic         record_valid,
  input  logic         stream_end,
  output logic         consume,

  input  logic         room,
  output logic         result_load,
  output logic [255:0] result_data,
  output logic         done
);

  // MERGE keeps the lower key of each run's last beat in entries 0, 2, 4
  // and 6, which load the lower key in COUNT too, so the key table has at
  // least eight entries whatever the query count
  localparam int KEY_ENTRIES = (QUERY_ENTRIES > 8) ? QUERY_ENTRIES : 8;

  logic [191:0]             key_q [KEY_ENTRIES];
  logic [31:0]              hits_low_q [QUERY_ENTRIES];
  logic [31:0]              hits_high_q [QUERY_ENTRIES];
  logic [QUERY_ENTRIES-1:0] carry_q;
  logic [QUERY_ENTRIES-1:0] hit_q;
  logic [3:0]               loaded_beats_q;
  logic [2:0]               settle_q;
  logic [3:0]               emit_q;

  logic [3:0]               query_beats;
  logic                     query_ready;
  logic                     input_done;

  assign query_beats = 4'((5'(qcount) + 5'd1) >> 1);

  // Query keys, two per beat, into the entries that COUNT uses
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < KEY_ENTRIES; entry++) begin
      if (entry < QUERY_ENTRIES && query_load && loaded_beats_q == 4'(entry / 2)) begin
        key_q[entry] <= (entry % 2 == 1) ? query_high_key : query_low_key;
      end else if (entry % 2 == 0 && entry < 8 && run_key_load && run_key_run == 2'(entry / 2)) begin
        key_q[entry] <= query_low_key;
      end
    end
  end

  // A beat's lower key against each run's, as numbers with byte 0
  // most significant
  function automatic logic [191:0] numeric(input logic [191:0] bytes);
    for (int index = 0; index < 24; index++) begin
      numeric[191 - 8*index -: 8] = bytes[8*index +: 8];
    end
  endfunction

  // An equal key comes first only against a higher-numbered run, as the
  // merge takes the lowest-numbered of equal heads first
  for (genvar run = 0; run < 4; run++) begin : g_run_key
    logic tie_last;

    assign tie_last           = run_key_run > 2'(run);
    assign run_key_first[run] = {numeric(query_low_key), tie_last}
                             <= {numeric(key_q[2*run]), 1'b0};
  end

  // With no input records the results wait as long as the first record's
  // compare would have, so COUNT keeps one cycle count for every N.
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      loaded_beats_q <= 4'd0;
      settle_q       <= 3'd0;
    end else if (query_load) begin
      loaded_beats_q <= loaded_beats_q + 4'd1;
      settle_q       <= 3'd7;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign query_ready = (loaded_beats_q == query_beats) && (settle_q == 3'd0);
  assign input_done  = stream_end && query_ready;

  // Compare in the first cycle, count in the second
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUERY_ENTRIES; entry++) begin
      if (reset_active) begin
        hit_q[entry] <= 1'b0;
      end else begin
        hit_q[entry] <= !second_cycle && record_valid && (4'(entry) < qcount)
                     && (record_key == key_q[entry]);
      end
    end
  end

  // The upper half takes the carry one cycle later, which is before the
  // next hit can come and before any result is read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUERY_ENTRIES; entry++) begin
      if (start) begin
        hits_low_q[entry]  <= 32'd0;
        hits_high_q[entry] <= 32'd0;
        carry_q[entry]     <= 1'b0;
      end else begin
        if (hit_q[entry]) begin
          hits_low_q[entry] <= hits_low_q[entry] + 32'd1;
        end
        if (carry_q[entry]) begin
          hits_high_q[entry] <= hits_high_q[entry] + 32'd1;
        end
        carry_q[entry] <= hit_q[entry] && (hits_low_q[entry] == 32'hffff_ffff);
      end
    end
  end

  assign consume = second_cycle && record_valid;

  // Results in query order
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      emit_q <= 4'd0;
    end else if (result_load) begin
      emit_q <= emit_q + 4'd1;
    end
  end

  assign result_load = second_cycle && input_done && (emit_q < qcount) && room;
  assign done        = input_done && (emit_q == qcount);

  always_comb begin
    result_data = {hits_high_q[0], hits_low_q[0], key_q[0]};
    for (int entry = 1; entry < QUERY_ENTRIES; entry++) begin
      if (emit_q == 4'(entry)) begin
        result_data = {hits_high_q[entry], hits_low_q[entry], key_q[entry]};
      end
    end
  end

endmodule

// ===========================================================================
// pe_aggregate.sv : per-key sum and maximum for SUM and MAX
// ===========================================================================

module pe_aggregate (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic         maximum_mode,
  input  logic         second_cycle,

  input  logic [255:0] record,
  input  logic         record_valid,
  input  logic         stream_end,
  output logic         consume,
  output logic         ready,

  input  logic         room,
  input  logic         room_next,
  output logic         result_load,
  output logic [255:0] result_data,
  output logic         done
);

  logic         current_valid_q;
  logic [191:0] current_key_q;
  logic [63:0]  accumulator_q;
  logic         equal_q;
  logic         greater_q;

  logic [191:0] record_key;
  logic [63:0]  record_value;
  logic         same_key;
  logic         new_key;
  logic         flush;

  assign record_key   = record[191:0];
  assign record_value = record[255:192];

  // Key and value compares in the first cycle
  always_ff @(posedge clk) begin
    equal_q   <= (record_key == current_key_q);
    greater_q <= (record_value > accumulator_q);
  end

  // Update in the second cycle
  assign same_key = second_cycle && record_valid && current_valid_q && equal_q;
  assign new_key  = second_cycle && record_valid && !(current_valid_q && equal_q)
                 && (!current_valid_q || room);
  assign flush    = second_cycle && !record_valid && stream_end && current_valid_q && room;

  assign consume     = same_key || new_key;
  assign result_load = (new_key && current_valid_q) || flush;
  assign result_data = {accumulator_q, current_key_q};
  assign done        = stream_end && !current_valid_q;

  // A record that waits for room holds the consumer register
  assign ready = !record_valid || room_next;

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      current_valid_q <= 1'b0;
    end else if (new_key) begin
      current_valid_q <= 1'b1;
    end else if (flush) begin
      current_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_key) begin
      current_key_q <= record_key;
      accumulator_q <= record_value;
    end else if (same_key) begin
      if (!maximum_mode) begin
        accumulator_q <= accumulator_q + record_value;
      end else if (greater_q) begin
        accumulator_q <= record_value;
      end
    end
  end

endmodule

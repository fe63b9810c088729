// ===========================================================================
// pe_result.sv : result register, record address and end marker
// ===========================================================================

module pe_result (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         start,
  input  logic [33:0]  dst,
  input  logic         second_cycle,
  input  logic [1:0]   source,

  input  logic         merge_load,
  input  logic [255:0] merge_data,
  input  logic         aggregate_load,
  input  logic [255:0] aggregate_data,
  input  logic         match_load,
  input  logic [255:0] match_data,
  input  logic         unit_done,
  input  logic         read_error,

  input  logic         credit_available,
  output logic         take,
  output logic         room,
  output logic         room_next,

  output logic         wrreq_valid,
  output logic         wrreq_last,
  output logic [34:0]  wrreq_addr,
  output logic [255:0] wrreq_data
);

  localparam logic [1:0] SOURCE_MATCH     = 2'd0;
  localparam logic [1:0] SOURCE_AGGREGATE = 2'd1;
  localparam logic [1:0] SOURCE_MERGE     = 2'd2;

  logic        running_q;
  logic        unit_done_q;
  logic        pending_q;
  logic [34:0] address_q;
  logic [31:0] results_q;

  logic        record_load;
  logic        marker_load;
  logic        load;
  logic        record_taken;

  // One load per interval, always at the end of its second cycle
  always_comb begin
    case (source)
      SOURCE_MATCH:     record_load = match_load;
      SOURCE_AGGREGATE: record_load = aggregate_load;
      SOURCE_MERGE:     record_load = merge_load;
      default:          record_load = 1'b0;
    endcase
  end

  assign record_taken      = running_q && record_load;
  assign marker_load       = running_q && second_cycle && unit_done_q && !pending_q;
  assign load              = record_taken || marker_load;

  assign room      = !pending_q;
  assign room_next = !pending_q || credit_available;
  assign take      = pending_q && credit_available;

  // A unit stays done once it is, so its flag can wait a cycle here
  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      unit_done_q <= 1'b0;
    end else begin
      unit_done_q <= unit_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      running_q   <= 1'b0;
      pending_q   <= 1'b0;
      wrreq_valid <= 1'b0;
      wrreq_last  <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end else if (marker_load) begin
        running_q <= 1'b0;
      end
      if (load) begin
        pending_q <= 1'b1;
      end else if (take) begin
        pending_q <= 1'b0;
      end
      wrreq_valid <= take;
      if (load) begin
        wrreq_last <= marker_load;
      end
    end
  end

  // Record address and result count
  always_ff @(posedge clk) begin
    if (start) begin
      address_q <= {dst, 1'b0};
      results_q <= 32'd0;
    end else if (record_taken) begin
      address_q <= address_q + 35'd1;
      results_q <= results_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wrreq_addr <= address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_load) begin
      wrreq_data <= {223'd0, read_error, results_q};
    end else if (record_taken) begin
      wrreq_data <= ({256{source == SOURCE_MERGE}} & merge_data)
                  | ({256{source == SOURCE_AGGREGATE}} & aggregate_data)
                  | ({256{source == SOURCE_MATCH}} & match_data);
    end
  end

endmodule

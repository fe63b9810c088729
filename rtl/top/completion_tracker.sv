// ===========================================================================
// completion_tracker.sv : per-task state from dispatch to completion
// ===========================================================================

module completion_tracker (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               ctrl_logic_rst_n,
  input  logic [31:0]        now,

  // dispatch
  input  logic               dispatch,
  input  logic [1:0]         dispatch_pe,
  input  logic [2:0]         dispatch_slot,

  // end markers, from the PE port registers
  input  logic [3:0]         wrreq_valid,
  input  logic [3:0]         wrreq_last,
  input  logic [3:0][32:0]   wrreq_result,

  // write engine progress
  input  logic [3:0][5:0]    alloc_count,
  input  logic [3:0][5:0]    issue_count,
  input  logic [3:0][5:0]    b_count,
  input  logic               b_event,
  input  logic [1:0]         b_event_pe,
  input  logic               b_event_error,

  // completion to the crossing
  input  logic               cpl_free,
  output logic               cpl_post,
  output logic [70:0]        cpl_payload,
  output logic               draining,

  // a slot holds a task, for the root clock gate
  output logic               active
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] RUNNING = 3'd1;
  localparam logic [2:0] ENDED   = 3'd2;
  localparam logic [2:0] WAIT_B  = 3'd3;
  localparam logic [2:0] DONE    = 3'd4;

  // A slot is a task known to the control domain, so several tasks of one
  // PE can wait for their writes at once. Lines are single writes, so an
  // end marker's place in its PE's line order is also its B target.
  logic [7:0][2:0]  state;
  logic [7:0][2:0]  state_next;
  logic [7:0]       orphan;
  logic [7:0]       orphan_next;
  logic [7:0][1:0]  slot_pe;
  logic [7:0][31:0] start_time;
  logic [7:0][5:0]  target;
  logic [7:0]       has_writes;
  logic [7:0][31:0] result_count;
  logic [7:0]       read_error;
  logic [7:0]       write_error;

  logic [3:0][2:0]  current_slot;
  logic [3:0][5:0]  last_end_target;
  logic [3:0]       lines_since_end;
  logic [3:0]       wrote_lines;
  logic [3:0]       error_seen;

  logic [3:0]       end_marker;
  logic [3:0][5:0]  b_now;
  logic [3:0]       b_error_now;
  logic [7:0]       take_end;
  logic [7:0]       leave_ended;
  logic [7:0]       to_done;
  logic [7:0]       to_wait;
  logic [7:0]       post_candidate;
  logic [2:0]       post_slot;
  logic [7:0]       post_mask;
  logic [3:0]       writes_closed;

  // per-PE view of this cycle
  for (genvar p = 0; p < 4; p++) begin : g_pe_now
    assign end_marker[p]  = wrreq_valid[p] && wrreq_last[p];
    assign b_now[p]       = b_count[p] + 6'(b_event && b_event_pe == p);
    assign b_error_now[p] = b_event && b_event_pe == p && b_event_error;
  end

  // A line count moves by one at most a cycle, so it differs from the mark
  // in the first cycle after a line is allocated. The flag keeps that, since
  // a task of 64 lines brings the six-bit count back to its mark.
  for (genvar p = 0; p < 4; p++) begin : g_pe_lines
    assign wrote_lines[p] = lines_since_end[p] || alloc_count[p] != last_end_target[p];
  end

  // slot transitions
  for (genvar s = 0; s < 8; s++) begin : g_slot_next
    logic [1:0] p;
    logic       at_head;
    logic       b_reached;

    // six-bit distances; under 32 means the count has reached the target
    assign p         = slot_pe[s];
    assign at_head   = 6'(issue_count[p] - target[s]) < 6'd32;
    assign b_reached = 6'(b_now[p] - target[s]) < 6'd32;

    assign take_end[s]    = state[s] == RUNNING && end_marker[p] && current_slot[p] == s;
    assign leave_ended[s] = state[s] == ENDED && at_head;
    assign to_done[s]     = (leave_ended[s] && (!has_writes[s] || b_reached)) ||
                            (state[s] == WAIT_B && b_reached);
    assign to_wait[s]     = leave_ended[s] && has_writes[s] && !b_reached;
  end

  // one completion a cycle, lowest slot first
  always_comb begin
    post_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (post_candidate[s]) begin
        post_slot = 3'(s);
      end
    end
  end

  assign cpl_post  = (|post_candidate) && cpl_free && ctrl_logic_rst_n;
  assign post_mask = cpl_post ? (8'd1 << post_slot) : 8'd0;

  assign cpl_payload = {post_slot, slot_pe[post_slot], read_error[post_slot], write_error[post_slot],
                        result_count[post_slot], now - start_time[post_slot]};

  // write error of each PE is cleared once a task's writes are closed
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      writes_closed[p] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (to_done[s] && has_writes[s] && slot_pe[s] == 2'(p)) begin
          writes_closed[p] = 1'b1;
        end
      end
    end
  end

  // slot state
  always_comb begin
    state_next  = state;
    orphan_next = orphan;
    for (int s = 0; s < 8; s++) begin
      if (dispatch && dispatch_slot == 3'(s)) begin
        state_next[s]  = RUNNING;
        orphan_next[s] = 1'b0;
      end else begin
        if (take_end[s]) begin
          state_next[s] = ENDED;
        end else if (to_done[s]) begin
          state_next[s] = DONE;
        end else if (to_wait[s]) begin
          state_next[s] = WAIT_B;
        end else if (post_mask[s] || (state[s] == DONE && orphan[s])) begin
          state_next[s] = FREE;
        end

        // a control reset leaves the running tasks without a record
        if (post_mask[s] || (state[s] == DONE && orphan[s])) begin
          orphan_next[s] = 1'b0;
        end else if (!ctrl_logic_rst_n && state[s] != FREE) begin
          orphan_next[s] = 1'b1;
        end
      end
    end
  end

  // A slot's claim to post is registered from its next state, so the
  // choice of the completion starts from flops.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state          <= '0;
      orphan         <= '0;
      post_candidate <= '0;
    end else begin
      state  <= state_next;
      orphan <= orphan_next;
      for (int s = 0; s < 8; s++) begin
        post_candidate[s] <= state_next[s] == DONE && !orphan_next[s];
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dispatch && dispatch_slot == 3'(s)) begin
        slot_pe[s]    <= dispatch_pe;
        start_time[s] <= now;
      end
      if (take_end[s]) begin
        result_count[s] <= wrreq_result[slot_pe[s]][31:0];
        read_error[s]   <= wrreq_result[slot_pe[s]][32];
        target[s]       <= alloc_count[slot_pe[s]];
        has_writes[s]   <= wrote_lines[slot_pe[s]];
      end
      if (to_done[s]) begin
        write_error[s] <= has_writes[s] && (error_seen[slot_pe[s]] || b_error_now[slot_pe[s]]);
      end
    end
  end

  // per-PE task pointer, line mark and write error since the last completion
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_slot    <= '0;
      last_end_target <= '0;
      lines_since_end <= '0;
      error_seen      <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (dispatch && dispatch_pe == 2'(p)) begin
          current_slot[p] <= dispatch_slot;
        end
        if (end_marker[p]) begin
          last_end_target[p] <= alloc_count[p];
          lines_since_end[p] <= 1'b0;
        end else begin
          lines_since_end[p] <= wrote_lines[p];
        end
        if (writes_closed[p]) begin
          error_seen[p] <= 1'b0;
        end else if (b_error_now[p]) begin
          error_seen[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= |orphan;
    end
  end

  // what the root clock gate must wait for
  always_comb begin
    active = draining || (|orphan) || (|post_candidate);
    for (int s = 0; s < 8; s++) begin
      if (state[s] != FREE) begin
        active = 1'b1;
      end
    end
  end

endmodule

// ===========================================================================
// write_buffer.sv : one PE's result records paired into 64-byte lines
// ===========================================================================

module write_buffer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // PE result port, taken straight into the line halves
  input  logic         busy,
  input  logic         wrreq_valid,
  input  logic         wrreq_last,
  input  logic [33:0]  wrreq_line,
  input  logic [255:0] wrreq_data,
  output logic         wrreq_credit,

  // registered port, for the completion tracker
  output logic         port_valid,
  output logic         port_last,
  output logic [32:0]  port_result,

  // oldest closed line
  output logic         head_ready,
  output logic [511:0] head_data,
  output logic [33:0]  head_line,
  output logic         head_upper,
  input  logic         issue,

  output logic [5:0]   alloc_count,
  output logic [5:0]   issue_count,

  // a record, a line or a credit is pending, for the root clock gate
  output logic         active
);

  // Four lines of two record halves hold the eight records that the PE's
  // credits stand for. Records of a task go to consecutive slots from a
  // 64-byte aligned base, so they pair in arrival order and every line but
  // a task's last is full.

  logic               port_clk;
  logic               record;
  logic               marker;
  logic               tail_open;
  logic [1:0]         tail;
  logic [1:0]         head;
  logic               open_after;
  logic [1:0]         tail_after;
  logic               low_free;
  logic [3:0]         high_valid;
  logic [3:0]         closed;
  logic [3:0]         high_next;
  logic [3:0]         closed_next;
  logic [5:0]         alloc_next;
  logic [5:0]         issue_next;
  logic [3:0][33:0]   line;
  logic [3:0][255:0]  low_data;
  logic [3:0][255:0]  high_data;
  logic [5:0]         marker_credits;
  logic [5:0]         owed;
  logic [5:0]         returned;

  // PE port register: the pulse, and the end marker's fields
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wrreq_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (busy | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_last   <= wrreq_last;
    port_result <= wrreq_data[32:0];
  end

  // A record joins the open line as its upper half or opens a new line. An
  // end marker closes the open line, which then goes alone.
  assign record    = port_valid && !port_last;
  assign marker    = port_valid && port_last;
  assign tail      = 2'(alloc_count[1:0] - 2'd1);
  assign head      = issue_count[1:0];
  assign tail_open = alloc_count != issue_count && !closed[tail];

  // line flags and counters
  always_comb begin
    high_next   = high_valid;
    closed_next = closed;
    alloc_next  = alloc_count;
    issue_next  = issue_count + 6'(issue);
    if (record && tail_open) begin
      high_next[tail]   = 1'b1;
      closed_next[tail] = 1'b1;
    end
    if (marker && tail_open) begin
      closed_next[tail] = 1'b1;
    end
    if (record && !tail_open) begin
      high_next[alloc_count[1:0]]   = 1'b0;
      closed_next[alloc_count[1:0]] = 1'b0;
      alloc_next                    = alloc_count + 6'd1;
    end
  end

  // The head's state is registered from the next state, so the write
  // engine's choice starts from flops.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      high_valid  <= '0;
      closed      <= '0;
      alloc_count <= '0;
      issue_count <= '0;
      head_ready  <= 1'b0;
    end else begin
      high_valid  <= high_next;
      closed      <= closed_next;
      alloc_count <= alloc_next;
      issue_count <= issue_next;
      head_ready  <= alloc_next != issue_next && closed_next[issue_next[1:0]];
    end
  end

  // The next free half takes the PE's port in every cycle of a task, so no
  // logic stands between the PE's pins and the line storage. It is found
  // from the registers alone, counting the record in the port register.
  assign open_after = record ? !tail_open : (tail_open && !marker);
  assign tail_after = 2'(alloc_next[1:0] - 2'd1);
  assign low_free   = 6'(alloc_next - issue_count) < 6'd4;

  // line storage, a gate per half
  for (genvar i = 0; i < 4; i++) begin : g_line
    logic low_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((busy && !open_after && low_free && alloc_next[1:0] == i) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((busy && open_after && tail_after == i) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [255:0] stored_low;
    logic [255:0] stored_high;
    logic [33:0]  stored_line;

    always_ff @(posedge low_clk) begin
      stored_low  <= wrreq_data;
      stored_line <= wrreq_line;
    end

    always_ff @(posedge high_clk) begin
      stored_high <= wrreq_data;
    end

    assign low_data[i]  = stored_low;
    assign high_data[i] = stored_high;
    assign line[i]      = stored_line;
  end

  assign head_data  = {high_data[head], low_data[head]};
  assign head_line  = line[head];
  assign head_upper = high_valid[head];

  // Credits: two for every line issued, since a lone line's second half is
  // held by the end marker that closed it, and one for an end marker that
  // found no open line. A credit leaves at most once a cycle.
  assign owed = {issue_count[4:0], 1'b0} + marker_credits;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      marker_credits <= '0;
      returned       <= '0;
      wrreq_credit   <= 1'b0;
    end else begin
      if (marker && !tail_open) begin
        marker_credits <= marker_credits + 6'd1;
      end
      if (owed != returned) begin
        returned <= returned + 6'd1;
      end
      wrreq_credit <= owed != returned;
    end
  end

  assign active = port_valid || alloc_count != issue_count || owed != returned || wrreq_credit;

endmodule

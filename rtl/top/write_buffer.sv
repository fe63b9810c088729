// ===========================================================================
// write_buffer.sv : one PE's result records paired into 64-byte lines
// ===========================================================================

module write_buffer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // PE result port, taken straight into the line halves
  input  logic         wrreq_valid,
  input  logic         wrreq_last,
  input  logic [34:0]  wrreq_addr,
  input  logic [255:0] wrreq_data,

  // oldest closed line
  output logic         head_ready,
  output logic [511:0] head_data,
  output logic [33:0]  head_line,
  output logic [1:0]   head_halves,
  input  logic         issue,

  output logic [5:0]   alloc_count,
  output logic [5:0]   issue_count
);

  // Four lines of two record halves hold the eight records that the PE's
  // credits stand for. Records of a task go to consecutive slots from a
  // 64-byte aligned base, so every line but a task's last is full.

  logic [3:0]         low_valid;
  logic [3:0]         high_valid;
  logic [3:0]         closed;
  logic [3:0][33:0]   line;
  logic [3:0][255:0]  low_data;
  logic [3:0][255:0]  high_data;
  logic [1:0]         tail;
  logic [1:0]         head;
  logic               tail_open;
  logic               record;
  logic               upper;
  logic               join_tail;
  logic               new_line;

  assign tail      = 2'(alloc_count[1:0] - 2'd1);
  assign head      = issue_count[1:0];
  assign tail_open = alloc_count != issue_count && !closed[tail];

  assign record    = wrreq_valid && !wrreq_last;
  assign upper     = wrreq_addr[0];
  assign join_tail = record && upper && tail_open && low_valid[tail] && !high_valid[tail] &&
                     line[tail] == wrreq_addr[34:1];
  assign new_line  = record && !join_tail;

  // line flags and counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      low_valid   <= '0;
      high_valid  <= '0;
      closed      <= '0;
      alloc_count <= '0;
      issue_count <= '0;
    end else begin
      if (join_tail) begin
        high_valid[tail] <= 1'b1;
        closed[tail]     <= 1'b1;
      end
      if (wrreq_valid && !join_tail && tail_open) begin
        closed[tail] <= 1'b1;
      end
      if (new_line) begin
        low_valid[alloc_count[1:0]]  <= !upper;
        high_valid[alloc_count[1:0]] <= upper;
        closed[alloc_count[1:0]]     <= upper;
        alloc_count                  <= alloc_count + 6'd1;
      end
      if (issue) begin
        issue_count <= issue_count + 6'd1;
      end
    end
  end

  // line storage, a gate per half and per address
  for (genvar i = 0; i < 4; i++) begin : g_line
    logic low_clk;
    logic high_clk;
    logic line_clk;
    logic take_new;

    assign take_new = new_line && alloc_count[1:0] == i;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((take_new && !upper) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((take_new && upper) || (join_tail && tail == i) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (take_new || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [255:0] stored_low;
    logic [255:0] stored_high;
    logic [33:0]  stored_line;

    always_ff @(posedge low_clk) begin
      stored_low <= wrreq_data;
    end

    always_ff @(posedge high_clk) begin
      stored_high <= wrreq_data;
    end

    always_ff @(posedge line_clk) begin
      stored_line <= wrreq_addr[34:1];
    end

    assign low_data[i]  = stored_low;
    assign high_data[i] = stored_high;
    assign line[i]      = stored_line;
  end

  assign head_ready  = alloc_count != issue_count && closed[head];
  assign head_data   = {high_data[head], low_data[head]};
  assign head_line   = line[head];
  assign head_halves = {high_valid[head], low_valid[head]};

endmodule

// ===========================================================================
// pe_task_ctrl.sv : task interface, reset and root clock enable
// ===========================================================================

module pe_task_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         task_valid,
  input  logic [1:0]   task_opcode,
  input  logic [3:0]   task_qcount,
  input  logic [33:0]  task_dst,
  input  logic [33:0]  task_qaddr,
  input  logic [135:0] task_src,
  input  logic [95:0]  task_count,

  input  logic         marker_sent,

  output logic         reset_active,
  output logic         start,
  output logic         busy,
  output logic         root_enable,
  output logic         ready,
  output logic         done,

  output logic [1:0]   opcode,
  output logic [3:0]   qcount,
  output logic [33:0]  dst,
  output logic [33:0]  qaddr,
  output logic [135:0] src,
  output logic [95:0]  count
);

  logic reset_n_q;
  logic task_valid_q;
  logic start_q;
  logic busy_q;
  logic busy_next;
  logic root_enable_q;
  logic ready_q;
  logic done_q;

  // Second reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset_active = !reset_n_q;

  // Descriptor
  always_ff @(posedge clk) begin
    if (task_valid) begin
      opcode <= task_opcode;
      qcount <= task_qcount;
      dst    <= task_dst;
      qaddr  <= task_qaddr;
      src    <= task_src;
      count  <= task_count;
    end
  end

  // Task state
  assign busy_next = task_valid_q || (busy_q && !marker_sent);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      task_valid_q <= 1'b0;
      start_q      <= 1'b0;
      busy_q       <= 1'b0;
      ready_q      <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      task_valid_q <= task_valid;
      start_q      <= task_valid_q;
      busy_q       <= busy_next;
      ready_q      <= !busy_next;
      done_q       <= busy_q && marker_sent;
    end
  end

  // The root gate sees the clock well ahead of the flops, so its enable is
  // a flop of its own with no logic behind it. It stays on during reset.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      root_enable_q <= 1'b1;
    end else begin
      root_enable_q <= busy_next;
    end
  end

  assign start       = start_q;
  assign busy        = busy_q;
  assign root_enable = root_enable_q;
  assign ready       = ready_q;
  assign done        = done_q;

endmodule

// ===========================================================================
// dispatcher.sv : hands the oldest queued task to the lowest free PE
// ===========================================================================

module dispatcher #(
  parameter int TASK_WIDTH = 272
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // task queue head on ctrl_clk, taken only in the first cycle of its period
  input  logic                  ctrl_edge,
  input  logic                  ctrl_logic_rst_n,
  input  logic                  head_valid,
  input  logic [2:0]            head_slot,
  input  logic [TASK_WIDTH-1:0] head_task,

  // PE task ports
  input  logic [3:0]            pe_task_ready,
  input  logic [3:0]            pe_done_valid,
  output logic [3:0]            task_valid,
  output logic [1:0][TASK_WIDTH-1:0] task_word,

  // to the crossing and the completion tracker
  output logic                  dispatch,
  output logic [1:0]            dispatch_pe,
  output logic [2:0]            dispatch_slot,
  output logic [3:0]            busy
);

  logic [3:0] ready_q;
  logic [3:0] done_q;
  logic [3:0] free;
  logic [3:0] pick;

  // PE levels and pulses, sampled at the boundary. The ready levels are
  // sampled on the free clock, since a dispatch reads them in the first
  // cycle of the root clock gate; a PE is done only while it holds a task.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= pe_task_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= pe_done_valid;
    end
  end

  // lowest free PE
  assign free = ready_q & ~busy;

  always_comb begin
    pick        = '0;
    dispatch_pe = 2'd0;
    if (free[0]) begin
      pick[0] = 1'b1;
    end else if (free[1]) begin
      pick[1]     = 1'b1;
      dispatch_pe = 2'd1;
    end else if (free[2]) begin
      pick[2]     = 1'b1;
      dispatch_pe = 2'd2;
    end else if (free[3]) begin
      pick[3]     = 1'b1;
      dispatch_pe = 2'd3;
    end
  end

  assign dispatch      = ctrl_edge & ctrl_logic_rst_n & head_valid & (|free);
  assign dispatch_slot = head_slot;

  // busy from dispatch to done
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~done_q) | (dispatch ? pick : 4'b0000);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      task_valid <= '0;
    end else begin
      task_valid <= dispatch ? pick : 4'b0000;
    end
  end

  // One descriptor register per pair of PEs, each placed between its two,
  // because one register for all four is too far from the outer ones.
  for (genvar pair = 0; pair < 2; pair++) begin : g_task
    logic task_clk;

    clock_gate u_task_gate (
      .clk         (core_clk),
      .enable      ((dispatch && pick[2*pair +: 2] != 2'b00) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (task_clk)
    );

    logic [TASK_WIDTH-1:0] stored;

    always_ff @(posedge task_clk) begin
      stored <= head_task;
    end

    assign task_word[pair] = stored;
  end

endmodule

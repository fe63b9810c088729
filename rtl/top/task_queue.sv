// ===========================================================================
// task_queue.sv : four-entry queue of accepted descriptors
// ===========================================================================

module task_queue #(
  parameter int TASK_WIDTH = 272
) (
  input  logic                  ctrl_clk,
  input  logic                  ctrl_logic_rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [2:0]            push_slot,
  input  logic [TASK_WIDTH-1:0] push_task,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [2:0]            head_slot,
  output logic [TASK_WIDTH-1:0] head_task,
  output logic [2:0]            level
);

  localparam int ENTRY_WIDTH = TASK_WIDTH + 3;

  logic [1:0]             write_index;
  logic [1:0]             read_index;
  logic [ENTRY_WIDTH-1:0] entry [4];

  // pointers and level
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      level <= level + {2'b00, push} - {2'b00, pop};
    end
  end

  // entries, each behind its own gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (ctrl_clk),
      .enable      ((push && write_index == i) || !ctrl_logic_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {push_slot, push_task};
    end

    assign entry[i] = stored;
  end

  assign head_valid = level != 3'd0;
  assign head_slot  = entry[read_index][ENTRY_WIDTH-1 -: 3];
  assign head_task  = entry[read_index][TASK_WIDTH-1:0];

endmodule

// ===========================================================================
// completion_queue.sv : eight-entry queue of completions for firmware
// ===========================================================================

module completion_queue (
  input  logic        ctrl_clk,
  input  logic        ctrl_logic_rst_n,
  input  logic        scan_en,

  // first port: completions from the core and CORE_RESET reports
  input  logic        push_task,
  input  logic [7:0]  task_tag,
  input  logic [1:0]  task_pe,
  input  logic [2:0]  task_status,
  input  logic [31:0] task_count,
  input  logic [31:0] task_cycles,

  // second port: descriptor errors, entered after the first port
  input  logic        push_error,
  input  logic [7:0]  error_tag,

  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_tag,
  output logic [1:0]  head_pe,
  output logic [2:0]  head_status,
  output logic [31:0] head_count,
  output logic [31:0] head_cycles,
  output logic [3:0]  level,
  output logic [3:0]  level_next
);

  localparam logic [2:0] STATUS_DESC_ERROR = 3'd1;

  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  error_index;
  logic        do_pop;
  logic [7:0]  entry_tag     [8];
  logic [2:0]  entry_status  [8];
  logic [65:0] entry_result  [8];
  logic [7:0]  entry_error;
  logic [65:0] head_result;

  // Descriptor errors leave the PE, count and cycle fields unwritten. The
  // entry is marked instead, and those fields read as zero at the head.
  assign error_index = push_task ? write_index + 3'd1 : write_index;
  assign do_pop      = pop && level != 4'd0;
  assign level_next  = level + {3'b000, push_task} + {3'b000, push_error} - {3'b000, do_pop};

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
    end else begin
      write_index <= write_index + {2'b00, push_task} + {2'b00, push_error};
      if (do_pop) begin
        read_index <= read_index + 3'd1;
      end
      level <= level_next;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic take_task;
    logic take_error;
    logic id_clk;
    logic result_clk;

    assign take_task  = push_task && write_index == i;
    assign take_error = push_error && error_index == i;

    clock_gate u_id_gate (
      .clk         (ctrl_clk),
      .enable      (take_task || take_error || !ctrl_logic_rst_n),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    clock_gate u_result_gate (
      .clk         (ctrl_clk),
      .enable      (take_task || !ctrl_logic_rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [7:0]  stored_tag;
    logic [2:0]  stored_status;
    logic        stored_error;
    logic [65:0] stored_result;

    always_ff @(posedge id_clk) begin
      stored_tag    <= take_task ? task_tag : error_tag;
      stored_status <= take_task ? task_status : STATUS_DESC_ERROR;
      stored_error  <= ~take_task;
    end

    always_ff @(posedge result_clk) begin
      stored_result <= {task_pe, task_count, task_cycles};
    end

    assign entry_tag[i]    = stored_tag;
    assign entry_status[i] = stored_status;
    assign entry_error[i]  = stored_error;
    assign entry_result[i] = stored_result;
  end

  // head, zero when empty
  assign head_valid  = level != 4'd0;
  assign head_result = (head_valid && !entry_error[read_index]) ? entry_result[read_index] : '0;
  assign head_tag    = head_valid ? entry_tag[read_index] : 8'd0;
  assign head_status = head_valid ? entry_status[read_index] : 3'd0;
  assign head_pe     = head_result[65:64];
  assign head_count  = head_result[63:32];
  assign head_cycles = head_result[31:0];

endmodule

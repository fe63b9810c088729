// ===========================================================================
// running_table.sv : tags and states of the outstanding tasks
// ===========================================================================

module running_table (
  input  logic        ctrl_clk,
  input  logic        ctrl_logic_rst_n,

  // accepted descriptor
  input  logic        allocate,
  input  logic [7:0]  allocate_tag,
  output logic [2:0]  free_slot,
  output logic [3:0]  used,

  // core events, taken only while the core is out of reset
  input  logic        core_rst_n,
  input  logic        notify_valid,
  input  logic [1:0]  notify_pe,
  input  logic [2:0]  head_slot,
  output logic        take_head,
  input  logic        cpl_valid,
  input  logic [70:0] cpl_data,

  // to the completion queue
  output logic        push_task,
  output logic [7:0]  push_tag,
  output logic [1:0]  push_pe,
  output logic [2:0]  push_status,
  output logic [31:0] push_count,
  output logic [31:0] push_cycles
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] QUEUED  = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] LOST    = 2'd3;

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_READ_ERROR  = 3'd2;
  localparam logic [2:0] STATUS_WRITE_ERROR = 3'd3;
  localparam logic [2:0] STATUS_CORE_RESET  = 3'd4;

  logic [1:0] state [8];
  logic [7:0] tag   [8];
  logic [1:0] pe    [8];

  logic [2:0] cpl_slot;
  logic [1:0] cpl_pe;
  logic       cpl_read_error;
  logic       cpl_write_error;
  logic       take_cpl;
  logic [7:0] lost;
  logic       report_lost;
  logic [2:0] lost_slot;

  assign cpl_slot        = cpl_data[70:68];
  assign cpl_pe          = cpl_data[67:66];
  assign cpl_read_error  = cpl_data[65];
  assign cpl_write_error = cpl_data[64];

  assign take_head = notify_valid && core_rst_n;
  assign take_cpl  = cpl_valid && core_rst_n && state[cpl_slot] == RUNNING;

  // lowest free slot and the number in use
  always_comb begin
    free_slot = 3'd0;
    used      = 4'd0;
    for (int s = 7; s >= 0; s--) begin
      if (state[s] == FREE) begin
        free_slot = 3'(s);
      end else begin
        used = used + 4'd1;
      end
    end
  end

  // tasks lost to a core reset, reported one a cycle
  always_comb begin
    lost_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      lost[s] = state[s] == LOST;
      if (lost[s]) begin
        lost_slot = 3'(s);
      end
    end
  end

  assign report_lost = !take_cpl && (|lost);

  // slot states
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      for (int s = 0; s < 8; s++) begin
        state[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (allocate && free_slot == 3'(s)) begin
          state[s] <= QUEUED;
        end else if (take_head && head_slot == 3'(s)) begin
          state[s] <= RUNNING;
        end else if (take_cpl && cpl_slot == 3'(s)) begin
          state[s] <= FREE;
        end else if (report_lost && lost_slot == 3'(s)) begin
          state[s] <= FREE;
        end else if (!core_rst_n && state[s] == RUNNING) begin
          state[s] <= LOST;
        end
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (allocate && free_slot == 3'(s)) begin
        tag[s] <= allocate_tag;
      end
      if (take_head && head_slot == 3'(s)) begin
        pe[s] <= notify_pe;
      end
    end
  end

  // completion queue entry
  always_comb begin
    push_task   = take_cpl || report_lost;
    push_tag    = take_cpl ? tag[cpl_slot] : tag[lost_slot];
    push_pe     = take_cpl ? cpl_pe : pe[lost_slot];
    push_count  = take_cpl ? cpl_data[63:32] : 32'd0;
    push_cycles = take_cpl ? cpl_data[31:0] : 32'd0;
    if (!take_cpl) begin
      push_status = STATUS_CORE_RESET;
    end else if (cpl_read_error) begin
      push_status = STATUS_READ_ERROR;
    end else if (cpl_write_error) begin
      push_status = STATUS_WRITE_ERROR;
    end else begin
      push_status = STATUS_OK;
    end
  end

endmodule

// ===========================================================================
// ctrl_regs.sv : AXI4-Lite register block of the control port
// ===========================================================================

module ctrl_regs #(
  parameter int TASK_WIDTH    = 272,
  parameter int QUERY_ENTRIES = 8
) (
  input  logic                  ctrl_clk,
  input  logic                  ctrl_rst_n,
  input  logic                  ctrl_logic_rst_n,

  // AXI4-Lite subordinate
  input  logic [11:2]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:2]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic                  irq,

  // submission
  output logic                  submit,
  output logic [7:0]            submit_tag,
  output logic [TASK_WIDTH-1:0] submit_task,
  output logic                  desc_error,
  input  logic [2:0]            queued,
  input  logic [3:0]            slots_used,

  // completion queue head
  output logic                  cpl_pop,
  input  logic                  cpl_head_valid,
  input  logic [7:0]            cpl_head_tag,
  input  logic [1:0]            cpl_head_pe,
  input  logic [2:0]            cpl_head_status,
  input  logic [31:0]           cpl_head_count,
  input  logic [31:0]           cpl_head_cycles,
  input  logic [3:0]            cpl_level,
  input  logic [3:0]            cpl_level_next,

  // core state, levels
  input  logic                  core_rst_n,
  input  logic                  draining,
  input  logic [3:0]            busy
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4145_0001;

  // register word addresses (byte offset / 4)
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_CONTROL     = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_DESC_CTRL   = 10'h010;
  localparam logic [9:0] ADDR_DST_LO      = 10'h011;
  localparam logic [9:0] ADDR_DST_HI      = 10'h012;
  localparam logic [9:0] ADDR_QADDR_LO    = 10'h013;
  localparam logic [9:0] ADDR_QADDR_HI    = 10'h014;
  localparam logic [9:0] ADDR_SRC_FIRST   = 10'h015;
  localparam logic [9:0] ADDR_SUBMIT      = 10'h021;
  localparam logic [9:0] ADDR_CPL_INFO    = 10'h030;
  localparam logic [9:0] ADDR_CPL_COUNT   = 10'h031;
  localparam logic [9:0] ADDR_CPL_CYCLES  = 10'h032;
  localparam logic [9:0] ADDR_CPL_POP     = 10'h033;

  localparam logic [2:0] OP_COUNT = 3'd0;
  localparam logic [2:0] OP_MERGE = 3'd3;

  logic        port_live;
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic        execute;
  logic        ar_held;
  logic [9:0]  ar_word;

  logic        irq_enable;
  logic        rejected;
  logic [2:0]  opcode;
  logic [3:0]  qcount;
  logic [7:0]  tag;
  logic [39:0] dst;
  logic [39:0] qaddr;
  logic [39:0] src   [4];
  logic [23:0] count [4];

  logic        write_known;
  logic        write_read_only;
  logic        write_submit;
  logic        refuse;
  logic        bad_descriptor;
  logic [3:0]  outstanding;
  logic [31:0] read_value;
  logic        read_known;
  logic [31:0] status_value;

  // ready outputs drop at the first edge that samples ctrl_rst_n low
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_logic_rst_n) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end

  assign s_axil_awready = port_live & ~aw_held;
  assign s_axil_wready  = port_live & ~w_held;
  assign s_axil_arready = port_live & ~ar_held & ~s_axil_rvalid;

  // write channel: address and data in either order
  assign execute = aw_held & w_held & ~s_axil_bvalid;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= (aw_held & ~execute) | (s_axil_awvalid & s_axil_awready);
      w_held  <= (w_held & ~execute) | (s_axil_wvalid & s_axil_wready);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
    end
  end

  // write decode
  assign write_submit    = aw_word == ADDR_SUBMIT;
  assign write_read_only = aw_word == ADDR_ID || aw_word == ADDR_CONFIG ||
                           aw_word == ADDR_STATUS || aw_word == ADDR_CPL_INFO ||
                           aw_word == ADDR_CPL_COUNT || aw_word == ADDR_CPL_CYCLES;
  assign write_known     = aw_word == ADDR_CONTROL || write_submit || aw_word == ADDR_CPL_POP ||
                           (aw_word >= ADDR_DESC_CTRL && aw_word < ADDR_SUBMIT);

  // descriptor check and refusal
  assign outstanding = slots_used + cpl_level;
  assign refuse      = queued == 3'd4 || outstanding >= 4'd8 || draining;

  always_comb begin
    bad_descriptor = opcode[2] || dst[5:0] != 6'd0 || src[0][5:0] != 6'd0;
    if (opcode == OP_MERGE && (src[1][5:0] != 6'd0 || src[2][5:0] != 6'd0 || src[3][5:0] != 6'd0)) begin
      bad_descriptor = 1'b1;
    end
    if (opcode == OP_COUNT && (qaddr[5:0] != 6'd0 || 32'(qcount) > QUERY_ENTRIES)) begin
      bad_descriptor = 1'b1;
    end
  end

  assign submit     = execute && write_submit && !refuse && !bad_descriptor;
  assign desc_error = execute && write_submit && !refuse && bad_descriptor;
  assign submit_tag = tag;
  assign cpl_pop    = execute && aw_word == ADDR_CPL_POP;

  // COUNT reads no run 1, so its query address rides in run 1's field
  assign submit_task = {count[3], count[2], count[1], count[0],
                        src[3][39:6], src[2][39:6],
                        (opcode == OP_COUNT) ? qaddr[39:6] : src[1][39:6],
                        src[0][39:6], dst[39:6], qcount, opcode[1:0]};

  // write response
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_logic_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (execute) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= (!write_known || write_read_only || (write_submit && refuse)) ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // control and descriptor registers
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      irq_enable <= 1'b0;
      rejected   <= 1'b0;
      opcode     <= '0;
      qcount     <= '0;
      tag        <= '0;
      dst        <= '0;
      qaddr      <= '0;
      for (int r = 0; r < 4; r++) begin
        src[r]   <= '0;
        count[r] <= '0;
      end
    end else if (execute) begin
      case (aw_word)
        ADDR_CONTROL: irq_enable <= w_data[0];
        ADDR_DESC_CTRL: begin
          opcode <= w_data[2:0];
          qcount <= w_data[7:4];
          tag    <= w_data[15:8];
        end
        ADDR_DST_LO:   dst[31:0]    <= w_data;
        ADDR_DST_HI:   dst[39:32]   <= w_data[7:0];
        ADDR_QADDR_LO: qaddr[31:0]  <= w_data;
        ADDR_QADDR_HI: qaddr[39:32] <= w_data[7:0];
        ADDR_SUBMIT:   rejected     <= refuse;
        default: begin
          for (int r = 0; r < 4; r++) begin
            if (aw_word == ADDR_SRC_FIRST + 10'(3 * r)) begin
              src[r][31:0] <= w_data;
            end
            if (aw_word == ADDR_SRC_FIRST + 10'(3 * r + 1)) begin
              src[r][39:32] <= w_data[7:0];
            end
            if (aw_word == ADDR_SRC_FIRST + 10'(3 * r + 2)) begin
              count[r] <= w_data[23:0];
            end
          end
        end
      endcase
    end
  end

  // interrupt, from the next state of the enable and of the queue
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_logic_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ((execute && aw_word == ADDR_CONTROL) ? w_data[0] : irq_enable) && cpl_level_next != 4'd0;
    end
  end

  // read channel
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_logic_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= s_axil_arvalid & s_axil_arready;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  assign status_value = {13'd0, rejected, draining, ~core_rst_n, busy, outstanding, cpl_level, 1'b0, queued};

  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (ar_word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = {16'd0, 4'd8, 4'd4, 4'd4, 4'(QUERY_ENTRIES)};
      ADDR_CONTROL:    read_value = {31'd0, irq_enable};
      ADDR_STATUS:     read_value = status_value;
      ADDR_DESC_CTRL:  read_value = {16'd0, tag, qcount, 1'b0, opcode};
      ADDR_DST_LO:     read_value = dst[31:0];
      ADDR_DST_HI:     read_value = {24'd0, dst[39:32]};
      ADDR_QADDR_LO:   read_value = qaddr[31:0];
      ADDR_QADDR_HI:   read_value = {24'd0, qaddr[39:32]};
      ADDR_SUBMIT:     read_value = 32'd0;
      ADDR_CPL_INFO:   read_value = {cpl_head_valid, 17'd0, cpl_head_pe, 1'b0, cpl_head_status, cpl_head_tag};
      ADDR_CPL_COUNT:  read_value = cpl_head_count;
      ADDR_CPL_CYCLES: read_value = cpl_head_cycles;
      ADDR_CPL_POP:    read_value = 32'd0;
      default: begin
        read_known = 1'b0;
        for (int r = 0; r < 4; r++) begin
          if (ar_word == ADDR_SRC_FIRST + 10'(3 * r)) begin
            read_value = src[r][31:0];
            read_known = 1'b1;
          end
          if (ar_word == ADDR_SRC_FIRST + 10'(3 * r + 1)) begin
            read_value = {24'd0, src[r][39:32]};
            read_known = 1'b1;
          end
          if (ar_word == ADDR_SRC_FIRST + 10'(3 * r + 2)) begin
            read_value = {8'd0, count[r]};
            read_known = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !ctrl_logic_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= '0;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata  <= read_value;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule

// ===========================================================================
// read_engine.sv : PE read request FIFOs and AR issue
// ===========================================================================

module read_engine (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // PE read request ports, and the PEs that hold a task
  input  logic [3:0]        busy,
  input  logic [3:0]        rdreq_valid,
  input  logic [3:0][33:0]  rdreq_addr,
  input  logic [3:0][4:0]   rdreq_beats,
  input  logic [3:0][1:0]   rdreq_run,
  output logic [3:0]        rdreq_credit,

  // read buffer room
  input  logic [3:0][5:0]   room,
  input  logic [3:0]        table_full,
  output logic              allocate,
  output logic [1:0]        allocate_pe,
  output logic [1:0]        allocate_run,
  output logic [4:0]        allocate_beats,

  // AR channel
  output logic              ar_valid,
  output logic [3:0]        ar_id,
  output logic [33:0]       ar_beat_addr,
  output logic [3:0]        ar_len,
  input  logic              ar_ready,

  // a request is held or in flight, for the root clock gate
  output logic              active
);

  logic [3:0][33:0] head_addr;
  logic [3:0][4:0]  head_beats;
  logic [3:0][1:0]  head_run;
  logic [3:0]       nonempty;
  logic [3:0]       second_half;
  logic [3:0]       crosses;
  logic [3:0][6:0]  first_beats;
  logic [3:0][33:0] next_addr;
  logic [3:0][3:0]  next_len;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [1:0]       grant_pe;
  logic [1:0]       last_pe;
  logic             issue;
  logic [3:0]       pop;
  logic [3:0]       port_busy;

  // Per-PE port register and request FIFO of four entries. The port
  // register is clocked through the whole task, so no logic stands between
  // the PE's pins and a flop.
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic        port_valid;
    logic [40:0] port_request;
    logic        port_crosses;
    logic        port_clk;
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  level;
    logic [41:0] entry [4];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= rdreq_valid[p];
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (busy[p] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_request <= {rdreq_run[p], rdreq_beats[p], rdreq_addr[p]};
    end

    // a burst that passes a 4 KB boundary goes out as two ARs
    assign port_crosses = {2'b00, port_request[38:34]} > 7'd64 - {1'b0, port_request[5:0]};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        level       <= '0;
      end else begin
        if (port_valid) begin
          write_index <= write_index + 2'd1;
        end
        if (pop[p]) begin
          read_index <= read_index + 2'd1;
        end
        level <= level + {2'b00, port_valid} - {2'b00, pop[p]};
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((port_valid && write_index == i) || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [41:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= {port_crosses, port_request};
      end

      assign entry[i] = stored;
    end

    assign nonempty[p]   = level != 3'd0;
    assign port_busy[p]  = port_valid || nonempty[p];
    assign head_addr[p]  = entry[read_index][33:0];
    assign head_beats[p] = entry[read_index][38:34];
    assign head_run[p]   = entry[read_index][40:39];
    assign crosses[p]    = entry[read_index][41];

    assign first_beats[p] = 7'd64 - {1'b0, head_addr[p][5:0]};

    // each head's next AR is formed before the choice of PE
    always_comb begin
      if (second_half[p]) begin
        next_addr[p] = {head_addr[p][33:6] + 28'd1, 6'd0};
        next_len[p]  = 4'(head_beats[p] - 5'(first_beats[p]) - 5'd1);
      end else if (crosses[p]) begin
        next_addr[p] = head_addr[p];
        next_len[p]  = 4'(first_beats[p] - 7'd1);
      end else begin
        next_addr[p] = head_addr[p];
        next_len[p]  = 4'(head_beats[p] - 5'd1);
      end
    end

    // the whole burst is allocated with its first AR
    assign eligible[p] = nonempty[p] &&
                         (second_half[p] || (!table_full[p] && room[p] >= {1'b0, head_beats[p]}));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        second_half[p]  <= 1'b0;
        rdreq_credit[p] <= 1'b0;
      end else begin
        if (grant[p] && issue) begin
          second_half[p] <= !second_half[p] && crosses[p];
        end
        rdreq_credit[p] <= pop[p];
      end
    end

    assign pop[p] = grant[p] && issue && (second_half[p] || !crosses[p]);
  end

  // Round-robin from the PE after the last one served. A PE wins when it
  // asks and no PE between the last one served and it asks.
  for (genvar p = 0; p < 4; p++) begin : g_grant
    logic [3:0] ahead;

    always_comb begin
      case (2'(p - last_pe))
        2'd1:    ahead = 4'b0000;
        2'd2:    ahead = 4'b0001 << 2'(last_pe + 2'd1);
        2'd3:    ahead = (4'b0001 << 2'(last_pe + 2'd1)) | (4'b0001 << 2'(last_pe + 2'd2));
        default: ahead = ~(4'b0001 << p);
      endcase
    end

    assign grant[p] = eligible[p] && (eligible & ahead) == 4'b0000;
  end

  assign grant_pe = {grant[3] | grant[2], grant[3] | grant[1]};

  assign issue = (|eligible) && (!ar_valid || ar_ready);

  assign allocate       = issue && !second_half[grant_pe];
  assign allocate_pe    = grant_pe;
  assign allocate_run   = head_run[grant_pe];
  assign allocate_beats = head_beats[grant_pe];

  assign active = (|port_busy) || (|second_half) || (|rdreq_credit) || ar_valid;

  // AR register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ar_valid <= 1'b0;
      last_pe  <= 2'd3;
    end else begin
      if (issue) begin
        ar_valid <= 1'b1;
        last_pe  <= grant_pe;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_id        <= {grant_pe, head_run[grant_pe]};
      ar_beat_addr <= next_addr[grant_pe];
      ar_len       <= next_len[grant_pe];
    end
  end

endmodule

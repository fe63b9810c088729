// ===========================================================================
// analytics_pe.sv : processing element partition
// ===========================================================================

module analytics_pe #(
  parameter int QUERY_ENTRIES = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         task_valid,
  input  logic [1:0]   task_opcode,
  input  logic [3:0]   task_qcount,
  input  logic [33:0]  task_dst,
  input  logic [33:0]  task_qaddr,
  input  logic [135:0] task_src,
  input  logic [95:0]  task_count,
  output logic         task_ready,
  output logic         done_valid,

  output logic         rdreq_valid,
  output logic [33:0]  rdreq_addr,
  output logic [4:0]   rdreq_beats,
  output logic [1:0]   rdreq_run,
  input  logic         rdreq_credit,

  input  logic         rddata_valid,
  input  logic [511:0] rddata_data,
  input  logic [1:0]   rddata_run,
  input  logic         rddata_error,

  output logic         wrreq_valid,
  output logic         wrreq_last,
  output logic [34:0]  wrreq_addr,
  output logic [255:0] wrreq_data,
  input  logic         wrreq_credit
);

  localparam int RDREQ_CREDITS = 4;
  localparam int WRREQ_CREDITS = 8;

  localparam logic [1:0] OPCODE_COUNT = 2'd0;
  localparam logic [1:0] OPCODE_MAX   = 2'd2;
  localparam logic [1:0] OPCODE_MERGE = 2'd3;

  logic         reset_active;
  logic         start;
  logic         busy;
  logic         root_enable;
  logic [1:0]   opcode;
  logic [3:0]   qcount;
  logic [33:0]  dst;
  logic [33:0]  qaddr;
  logic [135:0] src;
  logic [95:0]  count;

  logic         count_mode;
  logic         maximum_mode;
  logic         merge_mode;
  logic         aggregate_mode;
  logic [1:0]   source;

  logic         core_clk;
  logic         match_clk;
  logic         aggregate_clk;
  logic         merge_clk;

  logic         read_credit_available;
  logic         read_take;
  logic         write_credit_available;
  logic         write_take;
  logic         marker_sent;

  logic         release_valid;
  logic [1:0]   release_run;
  logic         second_cycle;
  logic         query_load;
  logic [511:0] beat_data;
  logic         read_error;
  logic         fifo_ready;
  logic         move_valid;
  logic [1:0]   move_run;
  logic [255:0] record;
  logic         record_valid;
  logic [1:0]   record_run;
  logic         consume;
  logic [3:0]   staged_nonzero;
  logic [3:0]   received_all;
  logic         stream_end;

  logic         room;
  logic         room_next;
  logic         unit_done;

  logic         match_consume;
  logic         match_load;
  logic [255:0] match_data;
  logic         match_done;

  logic         aggregate_consume;
  logic         aggregate_ready;
  logic         aggregate_load;
  logic [255:0] aggregate_data;
  logic         aggregate_done;

  logic         merge_consume;
  logic         merge_load;
  logic [255:0] merge_data;
  logic         merge_done;
  logic [3:0]   merge_taken;
  logic         beat_valid;
  logic [1:0]   beat_run;
  logic         run_key_load;
  logic [3:0]   run_key_first;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Task interface and credits, on the free-running clock
  pe_task_ctrl u_task_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .task_valid   (task_valid),
    .task_opcode  (task_opcode),
    .task_qcount  (task_qcount),
    .task_dst     (task_dst),
    .task_qaddr   (task_qaddr),
    .task_src     (task_src),
    .task_count   (task_count),
    .marker_sent  (marker_sent),
    .reset_active (reset_active),
    .start        (start),
    .busy         (busy),
    .root_enable  (root_enable),
    .ready        (task_ready),
    .done         (done_valid),
    .opcode       (opcode),
    .qcount       (qcount),
    .dst          (dst),
    .qaddr        (qaddr),
    .src          (src),
    .count        (count)
  );

  pe_credit_counter #(
    .DEPTH (RDREQ_CREDITS)
  ) u_read_credits (
    .clk          (clk),
    .reset_active (reset_active),
    .credit       (rdreq_credit),
    .take         (read_take),
    .available    (read_credit_available)
  );

  pe_credit_counter #(
    .DEPTH (WRREQ_CREDITS)
  ) u_write_credits (
    .clk          (clk),
    .reset_active (reset_active),
    .credit       (wrreq_credit),
    .take         (write_take),
    .available    (write_credit_available)
  );

  assign marker_sent = wrreq_valid && wrreq_last;

  // Operation decode
  assign count_mode     = (opcode == OPCODE_COUNT);
  assign maximum_mode   = (opcode == OPCODE_MAX);
  assign merge_mode     = (opcode == OPCODE_MERGE);
  assign aggregate_mode = !count_mode && !merge_mode;
  assign source         = {merge_mode, aggregate_mode};

  // Clock gates
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  clock_gate u_match_gate (
    .clk         (core_clk),
    .enable      (reset_active || (busy && (count_mode || merge_mode))),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  clock_gate u_aggregate_gate (
    .clk         (core_clk),
    .enable      (reset_active || (busy && aggregate_mode)),
    .test_enable (scan_en),
    .gated_clk   (aggregate_clk)
  );

  clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (reset_active || (busy && merge_mode)),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Read requests
  pe_read_req u_read_req (
    .clk              (core_clk),
    .reset_active     (reset_active),
    .start            (start),
    .merge_mode       (merge_mode),
    .count_mode       (count_mode),
    .qcount           (qcount),
    .qaddr            (qaddr),
    .src              (src),
    .count            (count),
    .credit_available (read_credit_available),
    .take             (read_take),
    .release_valid    (release_valid),
    .release_run      (release_run),
    .beat_received    (rddata_valid),
    .beat_run         (rddata_run),
    .key_valid        (run_key_load),
    .key_run          (beat_run),
    .key_first        (run_key_first),
    .taken            (merge_taken),
    .rdreq_valid      (rdreq_valid),
    .rdreq_addr       (rdreq_addr),
    .rdreq_beats      (rdreq_beats),
    .rdreq_run        (rdreq_run)
  );

  // A MERGE beat's lower key joins the order of the runs: when the merge
  // takes that record, the run's last record received moves to its head
  // register and the next one must be at hand. An odd run's last beat has
  // only its lower record, and that run needs no more reads.
  assign run_key_load = beat_valid && merge_mode;

  // Staging buffer
  assign fifo_ready = count_mode || aggregate_ready;
  assign consume    = merge_mode ? merge_consume
                    : count_mode ? match_consume
                    : aggregate_consume;

  pe_staging u_staging (
    .clk            (core_clk),
    .reset_active   (reset_active),
    .start          (start),
    .merge_mode     (merge_mode),
    .count_mode     (count_mode),
    .qcount         (qcount),
    .count          (count),
    .rddata_valid   (rddata_valid),
    .rddata_data    (rddata_data),
    .rddata_run     (rddata_run),
    .rddata_error   (rddata_error),
    .second_cycle   (second_cycle),
    .query_load     (query_load),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_run       (beat_run),
    .read_error     (read_error),
    .fifo_ready     (fifo_ready),
    .move_valid     (move_valid),
    .move_run       (move_run),
    .release_valid  (release_valid),
    .release_run    (release_run),
    .record         (record),
    .record_valid   (record_valid),
    .record_run     (record_run),
    .consume        (consume),
    .staged_nonzero (staged_nonzero),
    .received_all   (received_all),
    .stream_end     (stream_end)
  );

  // Units
  pe_match #(
    .QUERY_ENTRIES (QUERY_ENTRIES)
  ) u_match (
    .clk            (match_clk),
    .reset_active   (reset_active),
    .start          (start),
    .qcount         (qcount),
    .second_cycle   (second_cycle),
    .query_load     (query_load),
    .query_low_key  (beat_data[191:0]),
    .query_high_key (beat_data[447:256]),
    .run_key_load   (run_key_load),
    .run_key_run    (beat_run),
    .run_key_first  (run_key_first),
    .record_key     (record[191:0]),
    .record_valid   (record_valid),
    .stream_end     (stream_end),
    .consume        (match_consume),
    .room           (room),
    .result_load    (match_load),
    .result_data    (match_data),
    .done           (match_done)
  );

  pe_aggregate u_aggregate (
    .clk          (aggregate_clk),
    .reset_active (reset_active),
    .start        (start),
    .maximum_mode (maximum_mode),
    .second_cycle (second_cycle),
    .record       (record),
    .record_valid (record_valid),
    .stream_end   (stream_end),
    .consume      (aggregate_consume),
    .ready        (aggregate_ready),
    .room         (room),
    .room_next    (room_next),
    .result_load  (aggregate_load),
    .result_data  (aggregate_data),
    .done         (aggregate_done)
  );

  pe_merge u_merge (
    .clk            (merge_clk),
    .reset_active   (reset_active),
    .start          (start),
    .second_cycle   (second_cycle),
    .staged_nonzero (staged_nonzero),
    .received_all   (received_all),
    .move_valid     (move_valid),
    .move_run       (move_run),
    .record         (record),
    .record_valid   (record_valid),
    .record_run     (record_run),
    .consume        (merge_consume),
    .taken          (merge_taken),
    .room_next      (room_next),
    .result_load    (merge_load),
    .result_data    (merge_data),
    .done           (merge_done)
  );

  // Result path
  assign unit_done = merge_mode ? merge_done
                   : count_mode ? match_done
                   : aggregate_done;

  pe_result u_result (
    .clk              (core_clk),
    .reset_active     (reset_active),
    .start            (start),
    .dst              (dst),
    .second_cycle     (second_cycle),
    .source           (source),
    .merge_load       (merge_load),
    .merge_data       (merge_data),
    .aggregate_load   (aggregate_load),
    .aggregate_data   (aggregate_data),
    .match_load       (match_load),
    .match_data       (match_data),
    .unit_done        (unit_done),
    .read_error       (read_error),
    .credit_available (write_credit_available),
    .take             (write_take),
    .room             (room),
    .room_next        (room_next),
    .wrreq_valid      (wrreq_valid),
    .wrreq_last       (wrreq_last),
    .wrreq_addr       (wrreq_addr),
    .wrreq_data       (wrreq_data)
  );

endmodule

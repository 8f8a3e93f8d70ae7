// ------------------------------------------------------------------
// gap_front.sv
// Partition without ring, counters and registers
// ------------------------------------------------------------------

module gap_front #(
  parameter int BINS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [395:0] pcs_data,
  input  logic         pcs_valid,
  input  logic [31:0]  timebase,
  input  logic [11:0]  train_threshold,
  input  logic [15:0]  idle_limit,
  input  logic [15:0]  hist_nominal,
  input  logic [2:0]   hist_shift,
  input  logic         hist_clear,
  input  logic         hist_request,
  input  logic [6:0]   hist_bin,
  output logic         hist_done,
  output logic [63:0]  hist_value,
  output logic         clear_busy,
  output logic         record_valid,
  output logic [127:0] record,
  output logic         count_valid_cycle,
  output logic         count_invalid_cycle,
  output logic [1:0]   count_frames,
  output logic [17:0]  count_frame_octets,
  output logic [1:0]   count_short_frames,
  output logic [1:0]   count_long_frames,
  output logic [2:0]   count_aborted_frames,
  output logic [2:0]   count_error_blocks,
  output logic [2:0]   count_stray_terminates,
  output logic [1:0]   count_gaps
);

  // The configuration registers of the register block are free inputs
  // here, so they may change in any cycle.

  // The timebase pin lags TIMEBASE by two cycles. The frame tracker
  // samples the stamp with its stage 3 register, so the pin needs
  // STAMP_STAGE - 1 - TIMEBASE_DELAY further registers, zero here.
  localparam int TIMEBASE_DELAY = 2;
  localparam int STAMP_STAGE = 3;
  localparam int STAMP_DELAY = STAMP_STAGE - 1 - TIMEBASE_DELAY;

  // ----------------------------------------------------------------
  // Reset and input registers
  // ----------------------------------------------------------------

  logic         reset;
  logic         live;
  logic         input_valid;
  logic [395:0] input_data;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      live <= 1'b1;
      input_valid <= pcs_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= pcs_data;
  end

  // Timebase alignment
  logic [STAMP_DELAY:0][31:0] stamp_line;

  assign stamp_line[0] = timebase;

  for (genvar stage = 1; stage <= STAMP_DELAY; stage++) begin : g_stamp
    always_ff @(posedge clk) begin
      stamp_line[stage] <= stamp_line[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: lane classification
  // ----------------------------------------------------------------

  logic        class_live;
  logic        class_valid;
  logic [5:0]  start_mark;
  logic [47:0] terminate_mark;
  logic [5:0]  control_mark;
  logic [5:0]  error_mark;

  lane_classifier u_lane_classifier (
    .clk            (clk),
    .reset          (reset),
    .live           (live),
    .valid          (input_valid),
    .data           (input_data),
    .live_out       (class_live),
    .valid_out      (class_valid),
    .start_mark     (start_mark),
    .terminate_mark (terminate_mark),
    .control_mark   (control_mark),
    .error_mark     (error_mark)
  );

  // ----------------------------------------------------------------
  // Stages 3 and 4: frame tracking
  // ----------------------------------------------------------------

  logic             frame_live;
  logic             frame_valid;
  logic [5:0]       frame_end;
  logic [5:0][15:0] frame_length;
  logic [5:0][23:0] frame_span;
  logic [5:0]       source_carried;
  logic [5:0][2:0]  source_block;
  logic [5:0]       start_gap_valid;
  logic [5:0][15:0] start_gap;
  logic [5:0]       block_abort;
  logic [5:0]       block_stray;
  logic [5:0]       block_error;
  logic [31:0]      cycle_stamp;
  logic             carried_gap_valid;
  logic [15:0]      carried_gap;
  logic [31:0]      carried_cycle;
  logic [2:0]       carried_block;
  logic             trail_start;
  logic             trail_gap_valid;
  logic [15:0]      trail_gap;
  logic             out_with_reference;
  logic [16:0]      since_terminate;
  logic [15:0]      idle_count;

  frame_tracker u_frame_tracker (
    .clk                (clk),
    .reset              (reset),
    .live               (class_live),
    .valid              (class_valid),
    .start_mark         (start_mark),
    .terminate_mark     (terminate_mark),
    .control_mark       (control_mark),
    .error_mark         (error_mark),
    .timebase           (stamp_line[STAMP_DELAY]),
    .live_out           (frame_live),
    .valid_out          (frame_valid),
    .frame_end          (frame_end),
    .frame_length       (frame_length),
    .frame_span         (frame_span),
    .source_carried     (source_carried),
    .source_block       (source_block),
    .start_gap_valid    (start_gap_valid),
    .start_gap          (start_gap),
    .abort              (block_abort),
    .stray              (block_stray),
    .error              (block_error),
    .cycle_stamp        (cycle_stamp),
    .carried_gap_valid  (carried_gap_valid),
    .carried_gap        (carried_gap),
    .carried_cycle      (carried_cycle),
    .carried_block      (carried_block),
    .trail_start        (trail_start),
    .trail_gap_valid    (trail_gap_valid),
    .trail_gap          (trail_gap),
    .out_with_reference (out_with_reference),
    .since_terminate    (since_terminate),
    .idle_count         (idle_count)
  );

  // ----------------------------------------------------------------
  // Stage 5: boundary slots
  // ----------------------------------------------------------------

  logic             slot_live;
  logic             slot_valid_cycle;
  logic [2:0]       slot_valid;
  logic [2:0][15:0] slot_length;
  logic [2:0][23:0] slot_span;
  logic [2:0]       slot_gap_valid;
  logic [2:0][15:0] slot_gap;
  logic [2:0][31:0] slot_cycle;
  logic [2:0][2:0]  slot_block;
  logic [2:0]       gap_valid;
  logic [2:0][15:0] gap_value;
  logic             abort_after;
  logic [2:0]       abort_count;
  logic [2:0]       stray_count;
  logic [2:0]       error_count;
  logic             slot_trail_start;
  logic             slot_trail_gap_valid;
  logic [15:0]      slot_trail_gap;
  logic             slot_out_with_reference;
  logic [16:0]      slot_since_terminate;
  logic [15:0]      slot_idle_count;

  boundary_encoder u_boundary_encoder (
    .clk                    (clk),
    .reset                  (reset),
    .live                   (frame_live),
    .valid                  (frame_valid),
    .frame_end              (frame_end),
    .frame_length           (frame_length),
    .frame_span             (frame_span),
    .source_carried         (source_carried),
    .source_block           (source_block),
    .start_gap_valid        (start_gap_valid),
    .start_gap              (start_gap),
    .abort                  (block_abort),
    .stray                  (block_stray),
    .error                  (block_error),
    .cycle_stamp            (cycle_stamp),
    .carried_gap_valid      (carried_gap_valid),
    .carried_gap            (carried_gap),
    .carried_cycle          (carried_cycle),
    .carried_block          (carried_block),
    .trail_start            (trail_start),
    .trail_gap_valid        (trail_gap_valid),
    .trail_gap              (trail_gap),
    .out_with_reference     (out_with_reference),
    .since_terminate        (since_terminate),
    .idle_count             (idle_count),
    .live_out               (slot_live),
    .valid_out              (slot_valid_cycle),
    .slot_valid             (slot_valid),
    .slot_length            (slot_length),
    .slot_span              (slot_span),
    .slot_gap_valid         (slot_gap_valid),
    .slot_gap               (slot_gap),
    .slot_cycle             (slot_cycle),
    .slot_block             (slot_block),
    .gap_valid              (gap_valid),
    .gap_value              (gap_value),
    .abort_after            (abort_after),
    .abort_count            (abort_count),
    .stray_count            (stray_count),
    .error_count            (error_count),
    .trail_start_out        (slot_trail_start),
    .trail_gap_valid_out    (slot_trail_gap_valid),
    .trail_gap_out          (slot_trail_gap),
    .out_with_reference_out (slot_out_with_reference),
    .since_terminate_out    (slot_since_terminate),
    .idle_count_out         (slot_idle_count)
  );

  // ----------------------------------------------------------------
  // Stage 6: gap pieces
  // ----------------------------------------------------------------

  logic        first_valid;
  logic        first_joins;
  logic        break_later;
  logic        close_end;
  logic [1:0]  prefix_frames;
  logic [17:0] prefix_octets;
  logic [25:0] prefix_duration;
  logic [11:0] prefix_min_gap;
  logic [11:0] prefix_max_gap;
  logic [1:0]  tail_frames;
  logic [17:0] tail_octets;
  logic [25:0] tail_duration;
  logic [11:0] tail_min_gap;
  logic [11:0] tail_max_gap;
  logic [31:0] tail_cycle;
  logic [2:0]  tail_block;

  gap_measure u_gap_measure (
    .clk                    (clk),
    .reset                  (reset),
    .train_threshold        (train_threshold),
    .idle_limit             (idle_limit),
    .live                   (slot_live),
    .valid                  (slot_valid_cycle),
    .slot_valid             (slot_valid),
    .slot_length            (slot_length),
    .slot_span              (slot_span),
    .slot_gap_valid         (slot_gap_valid),
    .slot_gap               (slot_gap),
    .slot_cycle             (slot_cycle),
    .slot_block             (slot_block),
    .gap_valid              (gap_valid),
    .abort_after            (abort_after),
    .abort_count            (abort_count),
    .stray_count            (stray_count),
    .error_count            (error_count),
    .trail_start            (slot_trail_start),
    .trail_gap_valid        (slot_trail_gap_valid),
    .trail_gap              (slot_trail_gap),
    .out_with_reference     (slot_out_with_reference),
    .since_terminate        (slot_since_terminate),
    .idle_count             (slot_idle_count),
    .first_valid            (first_valid),
    .first_joins            (first_joins),
    .break_later            (break_later),
    .close_end              (close_end),
    .prefix_frames          (prefix_frames),
    .prefix_octets          (prefix_octets),
    .prefix_duration        (prefix_duration),
    .prefix_min_gap         (prefix_min_gap),
    .prefix_max_gap         (prefix_max_gap),
    .tail_frames            (tail_frames),
    .tail_octets            (tail_octets),
    .tail_duration          (tail_duration),
    .tail_min_gap           (tail_min_gap),
    .tail_max_gap           (tail_max_gap),
    .tail_cycle             (tail_cycle),
    .tail_block             (tail_block),
    .count_valid_cycle      (count_valid_cycle),
    .count_invalid_cycle    (count_invalid_cycle),
    .count_frames           (count_frames),
    .count_frame_octets     (count_frame_octets),
    .count_short_frames     (count_short_frames),
    .count_long_frames      (count_long_frames),
    .count_aborted_frames   (count_aborted_frames),
    .count_error_blocks     (count_error_blocks),
    .count_stray_terminates (count_stray_terminates),
    .count_gaps             (count_gaps)
  );

  // ----------------------------------------------------------------
  // Stage 7: train state and record
  // ----------------------------------------------------------------

  logic        train_valid;
  logic [31:0] train_cycle;
  logic [2:0]  train_block;
  logic [14:0] train_frames_sum;
  logic [14:0] train_frames_carry;
  logic        train_frames_over;
  logic [23:0] train_octets_sum;
  logic [23:0] train_octets_carry;
  logic        train_octets_over;
  logic [23:0] train_duration_sum;
  logic [23:0] train_duration_carry;
  logic        train_duration_over;
  logic [11:0] train_min_gap;
  logic [11:0] train_max_gap;

  train_tracker u_train_tracker (
    .clk                   (clk),
    .reset                 (reset),
    .first_valid           (first_valid),
    .first_joins           (first_joins),
    .break_later           (break_later),
    .close_end             (close_end),
    .prefix_frames         (prefix_frames),
    .prefix_octets         (prefix_octets),
    .prefix_duration       (prefix_duration),
    .prefix_min_gap        (prefix_min_gap),
    .prefix_max_gap        (prefix_max_gap),
    .tail_frames           (tail_frames),
    .tail_octets           (tail_octets),
    .tail_duration         (tail_duration),
    .tail_min_gap          (tail_min_gap),
    .tail_max_gap          (tail_max_gap),
    .tail_cycle            (tail_cycle),
    .tail_block            (tail_block),
    .record_valid          (train_valid),
    .record_cycle          (train_cycle),
    .record_block          (train_block),
    .record_frames_sum     (train_frames_sum),
    .record_frames_carry   (train_frames_carry),
    .record_frames_over    (train_frames_over),
    .record_octets_sum     (train_octets_sum),
    .record_octets_carry   (train_octets_carry),
    .record_octets_over    (train_octets_over),
    .record_duration_sum   (train_duration_sum),
    .record_duration_carry (train_duration_carry),
    .record_duration_over  (train_duration_over),
    .record_min_gap        (train_min_gap),
    .record_max_gap        (train_max_gap)
  );

  record_former u_record_former (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .train_valid          (train_valid),
    .train_cycle          (train_cycle),
    .train_block          (train_block),
    .train_frames_sum     (train_frames_sum),
    .train_frames_carry   (train_frames_carry),
    .train_frames_over    (train_frames_over),
    .train_octets_sum     (train_octets_sum),
    .train_octets_carry   (train_octets_carry),
    .train_octets_over    (train_octets_over),
    .train_duration_sum   (train_duration_sum),
    .train_duration_carry (train_duration_carry),
    .train_duration_over  (train_duration_over),
    .train_min_gap        (train_min_gap),
    .train_max_gap        (train_max_gap),
    .record_valid         (record_valid),
    .record               (record)
  );

  // ----------------------------------------------------------------
  // Histogram
  // ----------------------------------------------------------------

  gap_histogram #(
    .BINS (BINS)
  ) u_gap_histogram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .gap_valid    (gap_valid),
    .gap_value    (gap_value),
    .nominal      (hist_nominal),
    .shift        (hist_shift),
    .clear_start  (hist_clear),
    .read_request (hist_request),
    .read_bin     (hist_bin),
    .read_done    (hist_done),
    .read_value   (hist_value),
    .clear_busy   (clear_busy)
  );

endmodule

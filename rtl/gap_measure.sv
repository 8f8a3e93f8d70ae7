// ------------------------------------------------------------------
// gap_measure.sv
// Threshold compares and train pieces ahead of the loop
// ------------------------------------------------------------------

module gap_measure (
  input  logic              clk,
  input  logic              reset,
  input  logic [11:0]       train_threshold,
  input  logic [15:0]       idle_limit,
  input  logic              live,
  input  logic              valid,
  input  logic [2:0]        slot_valid,
  input  logic [2:0][15:0]  slot_length,
  input  logic [2:0][23:0]  slot_span,
  input  logic [2:0]        slot_gap_valid,
  input  logic [2:0][15:0]  slot_gap,
  input  logic [2:0][31:0]  slot_cycle,
  input  logic [2:0][2:0]   slot_block,
  input  logic [2:0]        gap_valid,
  input  logic              abort_after,
  input  logic [2:0]        abort_count,
  input  logic [2:0]        stray_count,
  input  logic [2:0]        error_count,
  input  logic              trail_start,
  input  logic              trail_gap_valid,
  input  logic [15:0]       trail_gap,
  input  logic              out_with_reference,
  input  logic [16:0]       since_terminate,
  input  logic [15:0]       idle_count,
  output logic              first_valid,
  output logic              first_joins,
  output logic              break_later,
  output logic              close_end,
  output logic [1:0]        prefix_frames,
  output logic [17:0]       prefix_octets,
  output logic [25:0]       prefix_duration,
  output logic [11:0]       prefix_min_gap,
  output logic [11:0]       prefix_max_gap,
  output logic [1:0]        tail_frames,
  output logic [17:0]       tail_octets,
  output logic [25:0]       tail_duration,
  output logic [11:0]       tail_min_gap,
  output logic [11:0]       tail_max_gap,
  output logic [31:0]       tail_cycle,
  output logic [2:0]        tail_block,
  output logic              count_valid_cycle,
  output logic              count_invalid_cycle,
  output logic [1:0]        count_frames,
  output logic [17:0]       count_frame_octets,
  output logic [1:0]        count_short_frames,
  output logic [1:0]        count_long_frames,
  output logic [2:0]        count_aborted_frames,
  output logic [2:0]        count_error_blocks,
  output logic [2:0]        count_stray_terminates,
  output logic [1:0]        count_gaps
);

  // ----------------------------------------------------------------
  // Joins and breaks
  // ----------------------------------------------------------------

  logic [2:0]       joins;
  logic [2:0][11:0] gap;
  logic [2:0][11:0] min_input;
  logic [2:0][17:0] length;
  logic [2:0][25:0] span;
  logic             break_second;
  logic             break_third;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign joins[slot] = slot_valid[slot] && slot_gap_valid[slot] && (slot_gap[slot] <= {4'd0, train_threshold});
    assign gap[slot] = slot_gap[slot][11:0];
    assign min_input[slot] = slot_valid[slot] ? slot_gap[slot][11:0] : 12'hFFF;
    assign length[slot] = {2'd0, slot_length[slot]};
    assign span[slot] = {2'd0, slot_span[slot]};
  end

  assign break_second = slot_valid[1] && !joins[1];
  assign break_third = slot_valid[2] && !joins[2];

  // Pairwise sums and extremes
  logic [17:0] length_01;
  logic [17:0] length_12;
  logic [17:0] length_012;
  logic [25:0] span_01;
  logic [25:0] span_12;
  logic [25:0] span_012;
  logic [12:0] gap_01;
  logic [12:0] gap_12;
  logic [13:0] gap_012;
  logic [11:0] min_01;
  logic [11:0] min_12;
  logic [11:0] min_012;
  logic [11:0] max_01;
  logic [11:0] max_12;
  logic [11:0] max_012;

  assign length_01 = length[0] + length[1];
  assign length_12 = length[1] + length[2];
  assign length_012 = length[0] + length[1] + length[2];
  assign span_01 = span[0] + span[1];
  assign span_12 = span[1] + span[2];
  assign span_012 = span[0] + span[1] + span[2];
  assign gap_01 = {1'b0, gap[0]} + {1'b0, gap[1]};
  assign gap_12 = {1'b0, gap[1]} + {1'b0, gap[2]};
  assign gap_012 = {2'd0, gap[0]} + {2'd0, gap[1]} + {2'd0, gap[2]};

  // Candidate durations, summed before the breaks are known
  logic [25:0] prefix_duration_0;
  logic [25:0] prefix_duration_01;
  logic [25:0] prefix_duration_012;
  logic [25:0] tail_duration_2;
  logic [25:0] tail_duration_12;
  logic [25:0] tail_duration_012;

  assign prefix_duration_0 = span[0] + {14'd0, gap[0]};
  assign prefix_duration_01 = span_01 + {13'd0, gap_01};
  assign prefix_duration_012 = span_012 + {12'd0, gap_012};
  assign tail_duration_2 = span[2] + 26'd8;
  assign tail_duration_12 = span_12 + {14'd0, gap[2]} + 26'd8;
  assign tail_duration_012 = span_012 + {13'd0, gap_12} + 26'd8;

  assign min_01 = (min_input[0] < min_input[1]) ? min_input[0] : min_input[1];
  assign min_12 = (min_input[1] < min_input[2]) ? min_input[1] : min_input[2];
  assign min_012 = (min_input[2] < min_01) ? min_input[2] : min_01;
  assign max_01 = (gap[0] > gap[1]) ? gap[0] : gap[1];
  assign max_12 = (gap[1] > gap[2]) ? gap[1] : gap[2];
  assign max_012 = (gap[2] > max_01) ? gap[2] : max_01;

  // ----------------------------------------------------------------
  // Prefix joined to the open train and tail after the last break
  // ----------------------------------------------------------------

  logic [1:0]  prefix_frames_next;
  logic [17:0] prefix_octets_next;
  logic [25:0] prefix_duration_next;
  logic [11:0] prefix_min_next;
  logic [11:0] prefix_max_next;
  logic [1:0]  tail_frames_next;
  logic [17:0] tail_octets_next;
  logic [25:0] tail_duration_next;
  logic [11:0] tail_min_next;
  logic [11:0] tail_max_next;
  logic [31:0] tail_cycle_next;
  logic [2:0]  tail_block_next;

  always_comb begin
    if (break_second) begin
      prefix_frames_next = 2'd1;
      prefix_octets_next = length[0];
      prefix_duration_next = prefix_duration_0;
      prefix_min_next = min_input[0];
      prefix_max_next = gap[0];
    end else if (break_third) begin
      prefix_frames_next = 2'd2;
      prefix_octets_next = length_01;
      prefix_duration_next = prefix_duration_01;
      prefix_min_next = min_01;
      prefix_max_next = max_01;
    end else begin
      prefix_frames_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
      prefix_octets_next = length_012;
      prefix_duration_next = prefix_duration_012;
      prefix_min_next = min_012;
      prefix_max_next = max_012;
    end
  end

  always_comb begin
    if (break_third) begin
      tail_frames_next = 2'd1;
      tail_octets_next = length[2];
      tail_duration_next = tail_duration_2;
      tail_min_next = 12'hFFF;
      tail_max_next = 12'd0;
      tail_cycle_next = slot_cycle[2];
      tail_block_next = slot_block[2];
    end else if (break_second) begin
      tail_frames_next = 2'd1 + 2'(slot_valid[2]);
      tail_octets_next = length_12;
      tail_duration_next = tail_duration_12;
      tail_min_next = min_input[2];
      tail_max_next = gap[2];
      tail_cycle_next = slot_cycle[1];
      tail_block_next = slot_block[1];
    end else begin
      tail_frames_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
      tail_octets_next = length_012;
      tail_duration_next = tail_duration_012;
      tail_min_next = min_12;
      tail_max_next = max_12;
      tail_cycle_next = slot_cycle[0];
      tail_block_next = slot_block[0];
    end
  end

  // ----------------------------------------------------------------
  // Closes after the last frame end
  // ----------------------------------------------------------------

  logic        trail_close;
  logic        running_close;
  logic        idle_close;
  logic [15:0] idle_target;
  logic [17:0] running_gap;

  assign trail_close = trail_start && trail_gap_valid && (trail_gap > {4'd0, train_threshold});
  assign running_gap = {1'b0, since_terminate} + 18'd8;
  assign running_close = out_with_reference && (running_gap > {6'd0, train_threshold});
  assign idle_target = (idle_limit == 16'd0) ? 16'd1 : idle_limit;
  assign idle_close = live && !valid && (idle_count == idle_target);

  // Frame counts
  logic [2:0] short_frame;
  logic [2:0] long_frame;

  for (genvar slot = 0; slot < 3; slot++) begin : g_count
    assign short_frame[slot] = slot_valid[slot] && (slot_length[slot] < 16'd64);
    assign long_frame[slot] = slot_valid[slot] && (slot_length[slot] > 16'd1518);
  end

  // ----------------------------------------------------------------
  // Stage 6 register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_joins <= 1'b0;
      break_later <= 1'b0;
      close_end <= 1'b0;
      count_valid_cycle <= 1'b0;
      count_invalid_cycle <= 1'b0;
      count_frames <= '0;
      count_frame_octets <= '0;
      count_short_frames <= '0;
      count_long_frames <= '0;
      count_aborted_frames <= '0;
      count_error_blocks <= '0;
      count_stray_terminates <= '0;
      count_gaps <= '0;
    end else begin
      first_valid <= slot_valid[0];
      first_joins <= joins[0];
      break_later <= break_second || break_third;
      close_end <= abort_after || trail_close || running_close || idle_close;
      count_valid_cycle <= live && valid;
      count_invalid_cycle <= live && !valid;
      count_frames <= 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
      count_frame_octets <= length_012;
      count_short_frames <= 2'(short_frame[0]) + 2'(short_frame[1]) + 2'(short_frame[2]);
      count_long_frames <= 2'(long_frame[0]) + 2'(long_frame[1]) + 2'(long_frame[2]);
      count_aborted_frames <= abort_count;
      count_error_blocks <= error_count;
      count_stray_terminates <= stray_count;
      count_gaps <= 2'(gap_valid[0]) + 2'(gap_valid[1]) + 2'(gap_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    prefix_frames <= prefix_frames_next;
    prefix_octets <= prefix_octets_next;
    prefix_duration <= prefix_duration_next;
    prefix_min_gap <= prefix_min_next;
    prefix_max_gap <= prefix_max_next;
    tail_frames <= tail_frames_next;
    tail_octets <= tail_octets_next;
    tail_duration <= tail_duration_next;
    tail_min_gap <= tail_min_next;
    tail_max_gap <= tail_max_next;
    tail_cycle <= tail_cycle_next;
    tail_block <= tail_block_next;
  end

endmodule

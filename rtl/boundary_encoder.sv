// ------------------------------------------------------------------
// boundary_encoder.sv
// Ordered frame-end and gap slots of a cycle
// ------------------------------------------------------------------

module boundary_encoder (
  input  logic              clk,
  input  logic              reset,
  input  logic              live,
  input  logic              valid,
  input  logic [5:0]        frame_end,
  input  logic [5:0][15:0]  frame_length,
  input  logic [5:0][23:0]  frame_span,
  input  logic [5:0]        source_carried,
  input  logic [5:0][2:0]   source_block,
  input  logic [5:0]        start_gap_valid,
  input  logic [5:0][15:0]  start_gap,
  input  logic [5:0]        abort,
  input  logic [5:0]        stray,
  input  logic [5:0]        error,
  input  logic [31:0]       cycle_stamp,
  input  logic              carried_gap_valid,
  input  logic [15:0]       carried_gap,
  input  logic [31:0]       carried_cycle,
  input  logic [2:0]        carried_block,
  input  logic              trail_start,
  input  logic              trail_gap_valid,
  input  logic [15:0]       trail_gap,
  input  logic              out_with_reference,
  input  logic [16:0]       since_terminate,
  input  logic [15:0]       idle_count,
  output logic              live_out,
  output logic              valid_out,
  output logic [2:0]        slot_valid,
  output logic [2:0][15:0]  slot_length,
  output logic [2:0][23:0]  slot_span,
  output logic [2:0]        slot_gap_valid,
  output logic [2:0][15:0]  slot_gap,
  output logic [2:0][31:0]  slot_cycle,
  output logic [2:0][2:0]   slot_block,
  output logic [2:0]        gap_valid,
  output logic [2:0][15:0]  gap_value,
  output logic              abort_after,
  output logic [2:0]        abort_count,
  output logic [2:0]        stray_count,
  output logic [2:0]        error_count,
  output logic              trail_start_out,
  output logic              trail_gap_valid_out,
  output logic [15:0]       trail_gap_out,
  output logic              out_with_reference_out,
  output logic [16:0]       since_terminate_out,
  output logic [15:0]       idle_count_out
);

  // ----------------------------------------------------------------
  // Frame fields per block
  // ----------------------------------------------------------------

  logic [5:0]       frame_gap_valid;
  logic [5:0][15:0] frame_gap;
  logic [5:0][31:0] frame_cycle;
  logic [5:0][2:0]  frame_block;
  logic [5:0][1:0]  end_rank;
  logic [5:0][1:0]  gap_rank;

  for (genvar block = 0; block < 6; block++) begin : g_block
    logic [2:0]  source;
    logic        source_gap_valid;
    logic [15:0] source_gap;

    assign source = source_block[block];

    // Start of this frame within the cycle
    always_comb begin
      source_gap_valid = 1'b0;
      source_gap = '0;
      for (int start = 0; start < block; start++) begin
        if (source == 3'(start)) begin
          source_gap_valid = start_gap_valid[start];
          source_gap = start_gap[start];
        end
      end
    end

    assign frame_gap_valid[block] = source_carried[block] ? carried_gap_valid : source_gap_valid;
    assign frame_gap[block] = source_carried[block] ? carried_gap : source_gap;
    assign frame_cycle[block] = source_carried[block] ? carried_cycle : cycle_stamp;
    assign frame_block[block] = source_carried[block] ? carried_block : source;
  end

  // Event ranks within the cycle
  always_comb begin
    logic [1:0] ends;
    logic [1:0] gaps;

    ends = '0;
    gaps = '0;
    for (int block = 0; block < 6; block++) begin
      end_rank[block] = ends;
      gap_rank[block] = gaps;
      ends = ends + 2'(frame_end[block]);
      gaps = gaps + 2'(start_gap_valid[block]);
    end
  end

  // ----------------------------------------------------------------
  // Slot select
  // ----------------------------------------------------------------

  logic [2:0]       select_valid;
  logic [2:0][15:0] select_length;
  logic [2:0][23:0] select_span;
  logic [2:0]       select_gap_valid;
  logic [2:0][15:0] select_gap;
  logic [2:0][31:0] select_cycle;
  logic [2:0][2:0]  select_block;
  logic [2:0]       select_histogram;
  logic [2:0][15:0] select_histogram_gap;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      select_valid[slot] = 1'b0;
      select_length[slot] = '0;
      select_span[slot] = '0;
      select_gap_valid[slot] = 1'b0;
      select_gap[slot] = '0;
      select_cycle[slot] = '0;
      select_block[slot] = '0;
      select_histogram[slot] = 1'b0;
      select_histogram_gap[slot] = '0;
      for (int block = 0; block < 6; block++) begin
        logic end_hit;
        logic gap_hit;

        end_hit = frame_end[block] && (end_rank[block] == 2'(slot));
        gap_hit = start_gap_valid[block] && (gap_rank[block] == 2'(slot));
        select_valid[slot] = select_valid[slot] | end_hit;
        select_length[slot] = select_length[slot] | ({16{end_hit}} & frame_length[block]);
        select_span[slot] = select_span[slot] | ({24{end_hit}} & frame_span[block]);
        select_gap_valid[slot] = select_gap_valid[slot] | (end_hit & frame_gap_valid[block]);
        select_gap[slot] = select_gap[slot] | ({16{end_hit}} & frame_gap[block]);
        select_cycle[slot] = select_cycle[slot] | ({32{end_hit}} & frame_cycle[block]);
        select_block[slot] = select_block[slot] | ({3{end_hit}} & frame_block[block]);
        select_histogram[slot] = select_histogram[slot] | gap_hit;
        select_histogram_gap[slot] = select_histogram_gap[slot] | ({16{gap_hit}} & start_gap[block]);
      end
    end
  end

  // Abort after the last frame end
  logic [5:0] end_later;
  logic       abort_last;

  always_comb begin
    logic later;

    later = 1'b0;
    for (int block = 5; block >= 0; block--) begin
      end_later[block] = later;
      later = later | frame_end[block];
    end
  end

  assign abort_last = |(abort & ~end_later);

  // Event counts
  function automatic logic [2:0] count_six(input logic [5:0] flags);
    logic [2:0] total;

    total = '0;
    for (int index = 0; index < 6; index++) begin
      total = total + 3'(flags[index]);
    end
    return total;
  endfunction

  // ----------------------------------------------------------------
  // Stage 5 register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      live_out <= 1'b0;
      valid_out <= 1'b0;
      slot_valid <= '0;
      gap_valid <= '0;
      abort_after <= 1'b0;
      abort_count <= '0;
      stray_count <= '0;
      error_count <= '0;
      trail_start_out <= 1'b0;
      out_with_reference_out <= 1'b0;
    end else begin
      live_out <= live;
      valid_out <= valid;
      slot_valid <= select_valid;
      gap_valid <= select_histogram;
      abort_after <= abort_last;
      abort_count <= count_six(abort);
      stray_count <= count_six(stray);
      error_count <= count_six(error);
      trail_start_out <= trail_start;
      out_with_reference_out <= out_with_reference;
    end
  end

  always_ff @(posedge clk) begin
    slot_length <= select_length;
    slot_span <= select_span;
    slot_gap_valid <= select_gap_valid;
    slot_gap <= select_gap;
    slot_cycle <= select_cycle;
    slot_block <= select_block;
    gap_value <= select_histogram_gap;
    trail_gap_valid_out <= trail_gap_valid;
    trail_gap_out <= trail_gap;
    since_terminate_out <= since_terminate;
    idle_count_out <= idle_count;
  end

endmodule

// ------------------------------------------------------------------
// frame_tracker.sv
// Frame state, lengths and gaps per block
// ------------------------------------------------------------------

module frame_tracker (
  input  logic              clk,
  input  logic              reset,
  input  logic              live,
  input  logic              valid,
  input  logic [5:0]        start_mark,
  input  logic [47:0]       terminate_mark,
  input  logic [5:0]        control_mark,
  input  logic [5:0]        error_mark,
  input  logic [31:0]       timebase,
  output logic              live_out,
  output logic              valid_out,
  output logic [5:0]        frame_end,
  output logic [5:0][15:0]  frame_length,
  output logic [5:0][23:0]  frame_span,
  output logic [5:0]        source_carried,
  output logic [5:0][2:0]   source_block,
  output logic [5:0]        start_gap_valid,
  output logic [5:0][15:0]  start_gap,
  output logic [5:0]        abort,
  output logic [5:0]        stray,
  output logic [5:0]        error,
  output logic [31:0]       cycle_stamp,
  output logic              carried_gap_valid,
  output logic [15:0]       carried_gap,
  output logic [31:0]       carried_cycle,
  output logic [2:0]        carried_block,
  output logic              trail_start,
  output logic              trail_gap_valid,
  output logic [15:0]       trail_gap,
  output logic              out_with_reference,
  output logic [16:0]       since_terminate,
  output logic [15:0]       idle_count
);

  localparam logic [16:0] SINCE_END_MAX = '1;
  localparam logic [23:0] SPAN_MAX = '1;

  // ----------------------------------------------------------------
  // Stage 3: block events and in-frame prefix
  // ----------------------------------------------------------------

  logic [5:0]      block_start;
  logic [5:0]      block_terminate;
  logic [5:0][2:0] block_octet;
  logic [5:0]      block_close;

  for (genvar block = 0; block < 6; block++) begin : g_block
    logic [7:0] marks;

    assign marks = terminate_mark[8*block +: 8];
    assign block_start[block] = start_mark[block];
    assign block_terminate[block] = |marks;
    assign block_close[block] = control_mark[block] || error_mark[block];

    // Terminate octet encode
    assign block_octet[block][0] = marks[1] || marks[3] || marks[5] || marks[7];
    assign block_octet[block][1] = marks[2] || marks[3] || marks[6] || marks[7];
    assign block_octet[block][2] = marks[4] || marks[5] || marks[6] || marks[7];
  end

  // Two prefix chains, one for each in-frame state at the cycle start
  logic [1:0][5:0]      prefix_in;
  logic [1:0][5:0]      prefix_set;
  logic [1:0][5:0]      prefix_clear;
  logic [1:0][5:0][5:0] prefix_position;
  logic [1:0]           prefix_in_after;
  logic [1:0]           prefix_set_after;
  logic [1:0]           prefix_clear_after;
  logic [1:0][5:0]      prefix_position_after;

  always_comb begin
    for (int state = 0; state < 2; state++) begin
      logic       in_frame;
      logic       reference_set;
      logic       reference_clear;
      logic [5:0] position;

      in_frame = (state == 1);
      reference_set = 1'b0;
      reference_clear = 1'b0;
      position = '0;
      for (int block = 0; block < 6; block++) begin
        prefix_in[state][block] = in_frame;
        prefix_set[state][block] = reference_set;
        prefix_clear[state][block] = reference_clear;
        prefix_position[state][block] = position;
        if (block_start[block]) begin
          if (in_frame) begin
            reference_set = 1'b0;
            reference_clear = 1'b1;
          end
          in_frame = 1'b1;
        end else if (block_terminate[block]) begin
          if (in_frame) begin
            reference_set = 1'b1;
            reference_clear = 1'b0;
            position = {block[2:0], block_octet[block]};
          end
          in_frame = 1'b0;
        end else if (block_close[block]) begin
          if (in_frame) begin
            reference_set = 1'b0;
            reference_clear = 1'b1;
          end
          in_frame = 1'b0;
        end
      end
      prefix_in_after[state] = in_frame;
      prefix_set_after[state] = reference_set;
      prefix_clear_after[state] = reference_clear;
      prefix_position_after[state] = position;
    end
  end

  // Last start before each block
  logic [5:1]      start_before;
  logic [5:1][2:0] start_block_before;
  logic            start_any;
  logic [2:0]      start_last;

  always_comb begin
    logic       seen;
    logic [2:0] last;

    seen = 1'b0;
    last = '0;
    for (int block = 0; block < 6; block++) begin
      if (block_start[block]) begin
        seen = 1'b1;
        last = block[2:0];
      end
      if (block < 5) begin
        start_before[block+1] = seen;
        start_block_before[block+1] = last;
      end
    end
    start_any = seen;
    start_last = last;
  end

  // Stage 3 register
  logic                 s3_live;
  logic                 s3_valid;
  logic [31:0]          s3_stamp;
  logic [5:0]           s3_start;
  logic [5:0]           s3_terminate;
  logic [5:0][2:0]      s3_octet;
  logic [5:0]           s3_close;
  logic [5:0]           s3_error;
  logic [1:0][5:1]      s3_in;
  logic [1:0][5:1]      s3_set;
  logic [1:0][5:1]      s3_clear;
  logic [1:0][5:1][5:0] s3_position;
  logic [1:0]           s3_in_after;
  logic [1:0]           s3_set_after;
  logic [1:0]           s3_clear_after;
  logic [1:0][5:0]      s3_position_after;
  logic [5:1]           s3_start_before;
  logic [5:1][2:0]      s3_start_block_before;
  logic                 s3_start_any;
  logic [2:0]           s3_start_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_live <= 1'b0;
      s3_valid <= 1'b0;
      s3_start <= '0;
      s3_terminate <= '0;
      s3_close <= '0;
      s3_error <= '0;
    end else begin
      s3_live <= live;
      s3_valid <= valid;
      s3_start <= block_start;
      s3_terminate <= block_terminate;
      s3_close <= block_close;
      s3_error <= error_mark;
    end
  end

  // Block 0 has nothing before it, so its prefix is not registered
  always_ff @(posedge clk) begin
    s3_stamp <= timebase;
    s3_octet <= block_octet;
    for (int state = 0; state < 2; state++) begin
      s3_in[state] <= prefix_in[state][5:1];
      s3_set[state] <= prefix_set[state][5:1];
      s3_clear[state] <= prefix_clear[state][5:1];
      s3_position[state] <= prefix_position[state][5:1];
    end
    s3_in_after <= prefix_in_after;
    s3_set_after <= prefix_set_after;
    s3_clear_after <= prefix_clear_after;
    s3_position_after <= prefix_position_after;
    s3_start_before <= start_before;
    s3_start_block_before <= start_block_before;
    s3_start_any <= start_any;
    s3_start_last <= start_last;
  end

  // ----------------------------------------------------------------
  // Stage 4: frame state loop and per-block arithmetic
  // ----------------------------------------------------------------

  logic        in_frame;
  logic        reference_valid;
  logic [20:0] since_start;
  logic        since_start_over;
  logic [16:0] since_end;
  logic        open_gap_valid;
  logic [15:0] open_gap;
  logic [31:0] open_cycle;
  logic [2:0]  open_block;
  logic [15:0] idle_cycles;

  logic [5:0]       block_in;
  logic [5:0]       block_end;
  logic [5:0]       block_gap_valid;
  logic [5:0][15:0] block_gap;
  logic [5:0][15:0] block_length;
  logic [5:0][23:0] block_span;
  logic [5:0]       block_source_here;
  logic [5:0][2:0]  block_source;

  for (genvar block = 0; block < 6; block++) begin : g_measure
    logic        set;
    logic        clear;
    logic [5:0]  position;
    logic        source_here;
    logic [2:0]  source;
    logic [5:0]  local_gap;
    logic [17:0] carried_distance;
    logic [17:0] gap_sum;
    logic [5:0]  local_length;
    logic [24:0] carried_length;
    logic [24:0] length_sum;
    logic        length_over;

    if (block == 0) begin : g_first
      assign block_in[block] = in_frame;
      assign set = 1'b0;
      assign clear = 1'b0;
      assign position = '0;
      assign source_here = 1'b0;
      assign source = '0;
    end else begin : g_later
      assign block_in[block] = s3_in[in_frame][block];
      assign set = s3_set[in_frame][block];
      assign clear = s3_clear[in_frame][block];
      assign position = s3_position[in_frame][block];
      assign source_here = s3_start_before[block];
      assign source = s3_start_block_before[block];
    end
    assign block_source_here[block] = source_here;
    assign block_source[block] = source;

    assign block_end[block] = s3_terminate[block] && block_in[block];
    assign block_gap_valid[block] = s3_start[block] && !block_in[block] && (set || (!clear && reference_valid));

    // Gap to the start of this block
    assign local_gap = 6'(8 * block + 8) - position;
    assign carried_distance = {1'b0, since_end} + 18'(8 * block + 8);
    assign gap_sum = set ? {12'd0, local_gap} : carried_distance;
    assign block_gap[block] = (gap_sum > 18'd65535) ? 16'hFFFF : gap_sum[15:0];

    // Length to the terminate in this block
    assign local_length = {3'(block), s3_octet[block]} - {source, 3'b000} - 6'd8;
    assign carried_length = {1'b0, since_start, 3'b000} + 25'({3'(block), s3_octet[block]}) - 25'd8;
    assign length_sum = source_here ? {19'd0, local_length} : carried_length;
    assign length_over = !source_here && since_start_over;
    assign block_length[block] = (length_over || (|length_sum[24:16])) ? 16'hFFFF : length_sum[15:0];
    assign block_span[block] = (length_over || length_sum[24]) ? SPAN_MAX : length_sum[23:0];
  end

  // Loop next state
  logic        in_frame_next;
  logic        reference_next;
  logic        end_in_cycle;
  logic [5:0]  end_position;
  logic [21:0] since_start_step;
  logic [17:0] since_end_step;
  logic [20:0] since_start_next;
  logic        since_start_over_next;
  logic [16:0] since_end_next;

  assign in_frame_next = s3_in_after[in_frame];
  assign end_in_cycle = s3_set_after[in_frame];
  assign end_position = s3_position_after[in_frame];
  assign reference_next = end_in_cycle || (!s3_clear_after[in_frame] && reference_valid);

  assign since_start_step = {1'b0, since_start} + 22'd6;
  assign since_end_step = {1'b0, since_end} + 18'd48;

  always_comb begin
    since_start_next = since_start;
    since_start_over_next = since_start_over;
    since_end_next = since_end;
    if (s3_valid) begin
      if (s3_start_any) begin
        since_start_next = 21'd6 - {18'd0, s3_start_last};
        since_start_over_next = 1'b0;
      end else begin
        since_start_next = since_start_step[20:0];
        since_start_over_next = since_start_over || since_start_step[21];
      end
      if (end_in_cycle) begin
        since_end_next = 17'd48 - {11'd0, end_position};
      end else if (since_end_step[17]) begin
        since_end_next = SINCE_END_MAX;
      end else begin
        since_end_next = since_end_step[16:0];
      end
    end
  end

  logic        last_gap_valid;
  logic [15:0] last_gap;

  always_comb begin
    last_gap_valid = 1'b0;
    last_gap = '0;
    for (int block = 0; block < 6; block++) begin
      if (s3_start_last == 3'(block)) begin
        last_gap_valid = block_gap_valid[block];
        last_gap = block_gap[block];
      end
    end
  end

  // Consecutive idle cycles
  logic [15:0] idle_next;

  always_comb begin
    if (s3_valid) begin
      idle_next = '0;
    end else if (s3_live && (idle_cycles != 16'hFFFF)) begin
      idle_next = idle_cycles + 16'd1;
    end else begin
      idle_next = idle_cycles;
    end
  end

  // Frame state loop
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      reference_valid <= 1'b0;
      since_start <= '0;
      since_start_over <= 1'b0;
      since_end <= '0;
      idle_cycles <= '0;
    end else begin
      in_frame <= in_frame_next;
      reference_valid <= reference_next;
      since_start <= since_start_next;
      since_start_over <= since_start_over_next;
      since_end <= since_end_next;
      idle_cycles <= idle_next;
    end
  end

  // Open frame
  always_ff @(posedge clk) begin
    if (s3_start_any) begin
      open_gap_valid <= last_gap_valid;
      open_gap <= last_gap;
      open_cycle <= s3_stamp;
      open_block <= s3_start_last;
    end
  end

  // Stage 4 register
  always_ff @(posedge clk) begin
    if (reset) begin
      live_out <= 1'b0;
      valid_out <= 1'b0;
      frame_end <= '0;
      start_gap_valid <= '0;
      abort <= '0;
      stray <= '0;
      error <= '0;
      trail_start <= 1'b0;
      out_with_reference <= 1'b0;
    end else begin
      live_out <= s3_live;
      valid_out <= s3_valid;
      frame_end <= block_end;
      start_gap_valid <= block_gap_valid;
      abort <= (s3_start | s3_close) & block_in;
      stray <= s3_terminate & ~block_in;
      error <= s3_error;
      trail_start <= s3_start_any && in_frame_next;
      out_with_reference <= !in_frame_next && reference_next;
    end
  end

  always_ff @(posedge clk) begin
    frame_length <= block_length;
    frame_span <= block_span;
    source_carried <= ~block_source_here;
    source_block <= block_source;
    start_gap <= block_gap;
    cycle_stamp <= s3_stamp;
    carried_gap_valid <= open_gap_valid;
    carried_gap <= open_gap;
    carried_cycle <= open_cycle;
    carried_block <= open_block;
    trail_gap_valid <= last_gap_valid;
    trail_gap <= last_gap;
    since_terminate <= since_end_next;
    idle_count <= idle_next;
  end

endmodule

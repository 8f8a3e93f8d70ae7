// ------------------------------------------------------------------
// train_tracker.sv
// Open train state and train closes
// ------------------------------------------------------------------

module train_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        first_valid,
  input  logic        first_joins,
  input  logic        break_later,
  input  logic        close_end,
  input  logic [1:0]  prefix_frames,
  input  logic [17:0] prefix_octets,
  input  logic [25:0] prefix_duration,
  input  logic [11:0] prefix_min_gap,
  input  logic [11:0] prefix_max_gap,
  input  logic [1:0]  tail_frames,
  input  logic [17:0] tail_octets,
  input  logic [25:0] tail_duration,
  input  logic [11:0] tail_min_gap,
  input  logic [11:0] tail_max_gap,
  input  logic [31:0] tail_cycle,
  input  logic [2:0]  tail_block,
  output logic        record_valid,
  output logic [31:0] record_cycle,
  output logic [2:0]  record_block,
  output logic [14:0] record_frames_sum,
  output logic [14:0] record_frames_carry,
  output logic        record_frames_over,
  output logic [23:0] record_octets_sum,
  output logic [23:0] record_octets_carry,
  output logic        record_octets_over,
  output logic [23:0] record_duration_sum,
  output logic [23:0] record_duration_carry,
  output logic        record_duration_over,
  output logic [11:0] record_min_gap,
  output logic [11:0] record_max_gap
);

  // ----------------------------------------------------------------
  // Open train
  // ----------------------------------------------------------------

  // Counts are kept as sum and carry words, so the loop holds one
  // full-adder level in place of a carry chain. A carry out of the top
  // bit sets the sticky overflow; the record former adds the words.
  logic        open;
  logic [2:0]  small_frames;
  logic [14:0] frames_sum;
  logic [14:0] frames_carry;
  logic        frames_over;
  logic [23:0] octets_sum;
  logic [23:0] octets_carry;
  logic        octets_over;
  logic [23:0] duration_sum;
  logic [23:0] duration_carry;
  logic        duration_over;
  logic [11:0] min_gap;
  logic [11:0] max_gap;
  logic [31:0] start_cycle;
  logic [2:0]  start_block;

  // Carry-save add of the joined prefix
  logic [14:0] frames_addend;
  logic [14:0] frames_majority;
  logic [23:0] octets_addend;
  logic [23:0] octets_majority;
  logic [23:0] duration_addend;
  logic [23:0] duration_majority;
  logic [3:0]  small_sum;
  logic        prefix_min_lower;
  logic        prefix_max_higher;

  assign frames_addend = {13'd0, prefix_frames};
  assign octets_addend = {6'd0, prefix_octets};
  assign duration_addend = prefix_duration[23:0];

  assign frames_majority = (frames_sum & frames_carry) | (frames_sum & frames_addend) | (frames_carry & frames_addend);
  assign octets_majority = (octets_sum & octets_carry) | (octets_sum & octets_addend) | (octets_carry & octets_addend);
  assign duration_majority = (duration_sum & duration_carry) | (duration_sum & duration_addend) | (duration_carry & duration_addend);

  assign small_sum = {1'b0, small_frames} + {2'd0, prefix_frames};
  assign prefix_min_lower = prefix_min_gap < min_gap;
  assign prefix_max_higher = prefix_max_gap > max_gap;

  // Join of the first slot
  logic absorb;
  logic restart;
  logic closes;
  logic four_after;

  assign absorb = open && first_valid && first_joins;
  assign restart = break_later || (first_valid && !absorb);
  assign closes = open && (restart || close_end);
  assign four_after = absorb ? (small_sum >= 4'd4) : small_frames[2];

  // Train after the joins
  always_comb begin
    if (absorb) begin
      record_frames_sum = frames_sum ^ frames_carry ^ frames_addend;
      record_frames_carry = {frames_majority[13:0], 1'b0};
      record_frames_over = frames_over || frames_majority[14];
      record_octets_sum = octets_sum ^ octets_carry ^ octets_addend;
      record_octets_carry = {octets_majority[22:0], 1'b0};
      record_octets_over = octets_over || octets_majority[23];
      record_duration_sum = duration_sum ^ duration_carry ^ duration_addend;
      record_duration_carry = {duration_majority[22:0], 1'b0};
      record_duration_over = duration_over || duration_majority[23] || (|prefix_duration[25:24]);
      record_min_gap = prefix_min_lower ? prefix_min_gap : min_gap;
      record_max_gap = prefix_max_higher ? prefix_max_gap : max_gap;
    end else begin
      record_frames_sum = frames_sum;
      record_frames_carry = frames_carry;
      record_frames_over = frames_over;
      record_octets_sum = octets_sum;
      record_octets_carry = octets_carry;
      record_octets_over = octets_over;
      record_duration_sum = duration_sum;
      record_duration_carry = duration_carry;
      record_duration_over = duration_over;
      record_min_gap = min_gap;
      record_max_gap = max_gap;
    end
  end

  assign record_cycle = start_cycle;
  assign record_block = start_block;
  assign record_valid = closes && four_after;

  // ----------------------------------------------------------------
  // Train state loop
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || close_end) begin
      open <= 1'b0;
    end else if (restart) begin
      open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      small_frames <= {1'b0, tail_frames};
      frames_sum <= {13'd0, tail_frames};
      frames_carry <= '0;
      frames_over <= 1'b0;
      octets_sum <= {6'd0, tail_octets};
      octets_carry <= '0;
      octets_over <= 1'b0;
      duration_sum <= tail_duration[23:0];
      duration_carry <= '0;
      duration_over <= |tail_duration[25:24];
      min_gap <= tail_min_gap;
      max_gap <= tail_max_gap;
      start_cycle <= tail_cycle;
      start_block <= tail_block;
    end else begin
      if (absorb && !small_frames[2]) begin
        small_frames <= (small_sum >= 4'd4) ? 3'd4 : small_sum[2:0];
      end
      frames_sum <= record_frames_sum;
      frames_carry <= record_frames_carry;
      frames_over <= record_frames_over;
      octets_sum <= record_octets_sum;
      octets_carry <= record_octets_carry;
      octets_over <= record_octets_over;
      duration_sum <= record_duration_sum;
      duration_carry <= record_duration_carry;
      duration_over <= record_duration_over;
      min_gap <= record_min_gap;
      max_gap <= record_max_gap;
    end
  end

endmodule

// ------------------------------------------------------------------
// record_former.sv
// Record staging and field saturation
// ------------------------------------------------------------------

module record_former (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         train_valid,
  input  logic [31:0]  train_cycle,
  input  logic [2:0]   train_block,
  input  logic [14:0]  train_frames_sum,
  input  logic [14:0]  train_frames_carry,
  input  logic         train_frames_over,
  input  logic [23:0]  train_octets_sum,
  input  logic [23:0]  train_octets_carry,
  input  logic         train_octets_over,
  input  logic [23:0]  train_duration_sum,
  input  logic [23:0]  train_duration_carry,
  input  logic         train_duration_over,
  input  logic [11:0]  train_min_gap,
  input  logic [11:0]  train_max_gap,
  output logic         record_valid,
  output logic [127:0] record
);

  // ----------------------------------------------------------------
  // Staging register
  // ----------------------------------------------------------------

  logic        staging_clk;
  logic [31:0] cycle;
  logic [2:0]  block;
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

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (train_valid),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    cycle <= train_cycle;
    block <= train_block;
    frames_sum <= train_frames_sum;
    frames_carry <= train_frames_carry;
    frames_over <= train_frames_over;
    octets_sum <= train_octets_sum;
    octets_carry <= train_octets_carry;
    octets_over <= train_octets_over;
    duration_sum <= train_duration_sum;
    duration_carry <= train_duration_carry;
    duration_over <= train_duration_over;
    min_gap <= train_min_gap;
    max_gap <= train_max_gap;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= train_valid;
    end
  end

  // ----------------------------------------------------------------
  // Count resolve and saturation
  // ----------------------------------------------------------------

  logic [15:0] frames;
  logic [24:0] octets;
  logic [24:0] duration;

  assign frames = {1'b0, frames_sum} + {1'b0, frames_carry};
  assign octets = {1'b0, octets_sum} + {1'b0, octets_carry};
  assign duration = {1'b0, duration_sum} + {1'b0, duration_carry};

  assign record[127:125] = 3'd0;
  assign record[124:93] = cycle;
  assign record[92:87] = {block, 3'b000};
  assign record[86:63] = (duration_over || duration[24]) ? 24'hFFFFFF : duration[23:0];
  assign record[62:48] = (frames_over || frames[15]) ? 15'h7FFF : frames[14:0];
  assign record[47:24] = (octets_over || octets[24]) ? 24'hFFFFFF : octets[23:0];
  assign record[23:12] = min_gap;
  assign record[11:0] = max_gap;

endmodule

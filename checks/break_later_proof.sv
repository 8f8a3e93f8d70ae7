// ------------------------------------------------------------------
// break_later_proof.sv
// Records of the train tracker with break_later stuck at 0, against
// those of the unchanged partition
// ------------------------------------------------------------------

// The pair module, written by break_later_proof.py, holds the partition's
// frame tracker, boundary encoder and gap measure once, and behind them two
// train trackers with their record formers: the golden one reads
// break_later, the mutant one reads 0.
module break_later_proof #(
  parameter TRAIN_BITS = 1,
  parameter STAGING_BITS = 1
) (
  input         clk,
  input         reset,
  input         class_live,
  input         class_valid,
  input  [5:0]  start_mark,
  input  [47:0] terminate_mark,
  input  [5:0]  control_mark,
  input  [5:0]  error_mark,
  input  [31:0] timebase,
  input  [11:0] train_threshold,
  input  [15:0] idle_limit
);

  // ----------------------------------------------------------------
  // Clock and held inputs
  // ----------------------------------------------------------------

  reg last_clk;

  always @($global_clock) begin
    last_clk <= clk;
    assume (clk != last_clk);
  end

  // Inputs change on the falling edge only. Every input is free in every
  // cycle, the configuration and the reset included.
  reg        reset_held;
  reg        live_held;
  reg        valid_held;
  reg [5:0]  start_held;
  reg [47:0] terminate_held;
  reg [5:0]  control_held;
  reg [5:0]  error_held;
  reg [31:0] timebase_held;
  reg [11:0] threshold_held;
  reg [15:0] idle_held;

  always @(negedge clk) begin
    reset_held <= reset;
    live_held <= class_live;
    valid_held <= class_valid;
    start_held <= start_mark;
    terminate_held <= terminate_mark;
    control_held <= control_mark;
    error_held <= error_mark;
    timebase_held <= timebase;
    threshold_held <= train_threshold;
    idle_held <= idle_limit;
  end

  // The reset is asserted at the first rising edge and free after it.
  // Every register starts at zero, so both copies of the train tracker
  // and the record former start alike.
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  // ----------------------------------------------------------------
  // Pair
  // ----------------------------------------------------------------

  wire         golden_valid;
  wire [127:0] golden_record;
  wire         mutant_valid;
  wire [127:0] mutant_record;

  break_later_pair u_pair (
    .clk                 (clk),
    .reset               (first || reset_held),
    .class_live          (live_held),
    .class_valid         (valid_held),
    .start_mark          (start_held),
    .terminate_mark      (terminate_held),
    .control_mark        (control_held),
    .error_mark          (error_held),
    .timebase            (timebase_held),
    .train_threshold     (threshold_held),
    .idle_limit          (idle_held),
    .record_valid_golden (golden_valid),
    .record_golden       (golden_record),
    .record_valid_mutant (mutant_valid),
    .record_mutant       (mutant_record)
  );

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------

  // Probes that the proof script connects to the pair's registers: the
  // gap measure's break_later and close_end, the open flag and the train
  // state of each train tracker, and the staging register of each record
  // former.
  wire         break_later;
  wire         close_end;
  wire         golden_open;
  wire         mutant_open;
  wire [TRAIN_BITS-1:0]   golden_train;
  wire [TRAIN_BITS-1:0]   mutant_train;
  wire [STAGING_BITS-1:0] golden_staging;
  wire [STAGING_BITS-1:0] mutant_staging;

  // The record former's outputs are compared in every cycle, valid or
  // not. The other assertions make the comparison inductive: a break in
  // the second or third slot comes with a close, once the reset has
  // cleared the front units' start state, both trackers agree on an open
  // train and on its state, and the staging registers agree.
  always @(posedge clk) begin
    assert (golden_valid == mutant_valid);
    assert (golden_record == mutant_record);
    if (!first)
      assert (!break_later || close_end);
    assert (golden_open == mutant_open);
    assert (!golden_open || golden_train == mutant_train);
    assert (golden_staging == mutant_staging);
  end

endmodule

// ------------------------------------------------------------------
// record_limits_tb.sv
// Record fields at and beyond their saturation
// ------------------------------------------------------------------

`timescale 1ns/1ps

module record_limits_tb;

  localparam real PERIOD_NS = 0.952;

  logic         clk;
  logic         reset;
  logic         train_valid;
  logic [31:0]  train_cycle;
  logic [2:0]   train_block;
  logic [14:0]  frames_sum;
  logic [14:0]  frames_carry;
  logic         frames_over;
  logic [23:0]  octets_sum;
  logic [23:0]  octets_carry;
  logic         octets_over;
  logic [23:0]  duration_sum;
  logic [23:0]  duration_carry;
  logic         duration_over;
  logic [11:0]  min_gap;
  logic [11:0]  max_gap;
  logic         record_valid;
  logic [127:0] record;

  int           failures;
  int           cases;

  // The train tracker hands over each count as a sum word, a carry word
  // and a sticky overflow.
  record_former dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .train_valid          (train_valid),
    .train_cycle          (train_cycle),
    .train_block          (train_block),
    .train_frames_sum     (frames_sum),
    .train_frames_carry   (frames_carry),
    .train_frames_over    (frames_over),
    .train_octets_sum     (octets_sum),
    .train_octets_carry   (octets_carry),
    .train_octets_over    (octets_over),
    .train_duration_sum   (duration_sum),
    .train_duration_carry (duration_carry),
    .train_duration_over  (duration_over),
    .train_min_gap        (min_gap),
    .train_max_gap        (max_gap),
    .record_valid         (record_valid),
    .record               (record)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // One record
  // ------------------------------------------------------------------

  function automatic longint limited(input longint value, input longint largest, input bit over);
    return (over || value > largest) ? largest : value;
  endfunction

  // Fields as the specification gives them (section 5.4): each count
  // saturates at its field's maximum.
  task automatic form(input string name, input longint frames_a, input longint frames_b, input bit frames_o,
                      input longint octets_a, input longint octets_b, input bit octets_o,
                      input longint duration_a, input longint duration_b, input bit duration_o);
    logic [127:0] wanted;
    @(negedge clk);
    train_valid = 1'b1;
    train_cycle = 32'hC0DE_0000 + 32'(cases);
    train_block = 3'(cases % 6);
    frames_sum = 15'(frames_a);
    frames_carry = 15'(frames_b);
    frames_over = frames_o;
    octets_sum = 24'(octets_a);
    octets_carry = 24'(octets_b);
    octets_over = octets_o;
    duration_sum = 24'(duration_a);
    duration_carry = 24'(duration_b);
    duration_over = duration_o;
    min_gap = 12'(9 + cases);
    max_gap = 12'(4000 - cases);
    @(negedge clk);
    train_valid = 1'b0;

    wanted[127:125] = 3'd0;
    wanted[124:93] = 32'hC0DE_0000 + 32'(cases);
    wanted[92:87] = 6'(8 * (cases % 6));
    wanted[86:63] = 24'(limited(duration_a + duration_b, 24'hFFFFFF, duration_o));
    wanted[62:48] = 15'(limited(frames_a + frames_b, 15'h7FFF, frames_o));
    wanted[47:24] = 24'(limited(octets_a + octets_b, 24'hFFFFFF, octets_o));
    wanted[23:12] = 12'(9 + cases);
    wanted[11:0] = 12'(4000 - cases);
    cases++;

    if (record_valid !== 1'b1 || record !== wanted) begin
      $display("FAIL  %s: record %h, expected %h", name, record, wanted);
      failures++;
    end else begin
      $display("pass  %s: duration %h, frames %h, octets %h", name, record[86:63], record[62:48], record[47:24]);
    end
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  initial begin
    failures = 0;
    cases = 0;
    reset = 1'b1;
    train_valid = 1'b0;
    repeat (4)
      @(negedge clk);
    reset = 1'b0;

    form("record/below", 100, 20, 0, 5000, 700, 0, 70000, 9000, 0);
    form("record/largest", 32000, 767, 0, 24'hFF_0000, 24'h00_FFFF, 0, 24'hF0_0000, 24'h0F_FFFF, 0);
    form("record/duration", 10, 2, 0, 900, 60, 0, 24'hFF_FFF0, 24'h00_0010, 0);
    form("record/duration", 10, 2, 0, 900, 60, 0, 24'hFF_FFFF, 24'hFF_FFFF, 0);
    form("record/duration", 10, 2, 0, 900, 60, 0, 24'h00_0100, 24'h00_0000, 1);
    form("record/frames", 15'h7FFF, 1, 0, 900, 60, 0, 7000, 100, 0);
    form("record/frames", 4, 0, 1, 900, 60, 0, 7000, 100, 0);
    form("record/octets", 10, 2, 0, 24'h80_0000, 24'h80_0000, 0, 7000, 100, 0);
    form("record/octets", 10, 2, 0, 64, 0, 1, 7000, 100, 0);
    form("record/all", 15'h7FFF, 15'h7FFF, 1, 24'hFF_FFFF, 24'hFF_FFFF, 1, 24'hFF_FFFF, 24'hFF_FFFF, 1);

    if (failures > 0)
      $error("%0d of %0d records wrong", failures, cases);
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// counter_limits_tb.sv
// Port counters across wide carries and their wrap
// ------------------------------------------------------------------

`timescale 1ns/1ps

module counter_limits_tb;

  localparam int  COUNTERS  = 12;
  localparam real PERIOD_NS = 0.952;

  logic        clk;
  logic        reset;
  logic        clear;
  logic        valid_cycle;
  logic        invalid_cycle;
  logic [1:0]  frames;
  logic [17:0] frame_octets;
  logic [1:0]  short_frames;
  logic [1:0]  long_frames;
  logic [2:0]  aborted_frames;
  logic [2:0]  error_blocks;
  logic [2:0]  stray_terminates;
  logic [1:0]  gaps;
  logic        trains;
  logic        ring_drops;
  logic [3:0]  read_index;
  logic [47:0] read_value;

  logic [47:0] start_value [COUNTERS];
  logic [47:0] largest_step [COUNTERS];
  event        deposit;
  int          failures;

  port_counters dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .clear            (clear),
    .valid_cycle      (valid_cycle),
    .invalid_cycle    (invalid_cycle),
    .frames           (frames),
    .frame_octets     (frame_octets),
    .short_frames     (short_frames),
    .long_frames      (long_frames),
    .aborted_frames   (aborted_frames),
    .error_blocks     (error_blocks),
    .stray_terminates (stray_terminates),
    .gaps             (gaps),
    .trains           (trains),
    .ring_drops       (ring_drops),
    .read_index       (read_index),
    .read_value       (read_value)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // A counter loads only in cycles with events, so a value forced between
  // two edges stays until its next event.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_deposit
    always @(deposit) begin
      force dut.g_counter[index].value = start_value[index];
      #0.1;
      release dut.g_counter[index].value;
    end
  end

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  // Each counter takes one event a cycle, then the most that its input
  // carries in one cycle.
  task automatic count_events(input int cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      valid_cycle = 1'b1;
      invalid_cycle = 1'b1;
      trains = 1'b1;
      ring_drops = 1'b1;
      if (cycle < cycles) begin
        frames = 2'd1;
        frame_octets = 18'd1;
        short_frames = 2'd1;
        long_frames = 2'd1;
        aborted_frames = 3'd1;
        error_blocks = 3'd1;
        stray_terminates = 3'd1;
        gaps = 2'd1;
      end else begin
        frames = 2'd3;
        frame_octets = 18'h3FFFF;
        short_frames = 2'd3;
        long_frames = 2'd3;
        aborted_frames = 3'd7;
        error_blocks = 3'd7;
        stray_terminates = 3'd7;
        gaps = 2'd3;
      end
    end
    @(negedge clk);
    valid_cycle = 1'b0;
    invalid_cycle = 1'b0;
    frames = '0;
    frame_octets = '0;
    short_frames = '0;
    long_frames = '0;
    aborted_frames = '0;
    error_blocks = '0;
    stray_terminates = '0;
    gaps = '0;
    trains = 1'b0;
    ring_drops = 1'b0;
    repeat (4)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  initial begin
    logic [47:0] wanted;
    int          wrong;
    int          phase_failures;

    failures = 0;
    largest_step = '{1, 1, 3, 18'h3FFFF, 3, 3, 7, 7, 7, 3, 1, 1};
    reset = 1'b1;
    clear = 1'b0;
    read_index = '0;
    valid_cycle = 1'b0;
    invalid_cycle = 1'b0;
    frames = '0;
    frame_octets = '0;
    short_frames = '0;
    long_frames = '0;
    aborted_frames = '0;
    error_blocks = '0;
    stray_terminates = '0;
    gaps = '0;
    trains = 1'b0;
    ring_drops = 1'b0;
    repeat (4)
      @(negedge clk);
    reset = 1'b0;
    repeat (4)
      @(negedge clk);

    // Carries into bits 17, 32 and 47 and the wrap at 2^48, then patterns
    // that read every bit of every counter as 1 and as 0
    for (int phase = 0; phase < 5; phase++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        case (phase)
          0: start_value[index] = 48'h0000_0001_FFF8;
          1: start_value[index] = 48'h0000_FFFF_FFF8;
          2: start_value[index] = 48'h7FFF_FFFF_FFF8;
          3: start_value[index] = 48'hFFFF_FFFF_FFF8;
          default: start_value[index] = (index % 2 == 0) ? 48'h5555_5555_5540 : 48'hAAAA_AAAA_AA80;
        endcase
      end
      @(negedge clk);
      -> deposit;
      @(negedge clk);
      count_events(12);

      wrong = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        @(negedge clk);
        read_index = 4'(index);
        @(negedge clk);
        wanted = start_value[index] + 48'd12 + largest_step[index];
        if (read_value !== wanted) begin
          if (wrong == 0)
            $display("      counter %0d reads %h, expected %h", index, read_value, wanted);
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("pass  counters/phase%0d: 12 counters from %h count on correctly", phase, start_value[0]);
      end else begin
        $display("FAIL  counters/phase%0d: %0d of 12 counters wrong from %h", phase, wrong, start_value[0]);
        failures++;
      end
    end

    if (failures > 0)
      $error("%0d counter phases failed", failures);
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// histogram_limits_tb.sv
// Histogram counts, clear ends and bin edges
// ------------------------------------------------------------------

`timescale 1ns/1ps

module histogram_limits_tb;

  localparam int  BINS      = 64;
  localparam real PERIOD_NS = 0.952;

  logic        clk;
  logic        reset;
  logic [2:0]  gap_valid;
  logic [47:0] gap_value;
  logic        clear_start;
  logic        read_request;
  logic [6:0]  read_bin;
  logic        read_done;
  logic [63:0] read_value;
  logic        clear_busy;
  logic [15:0] nominal;
  logic [2:0]  shift;

  logic [63:0] start_value [BINS];
  longint      hits [BINS];
  int          failures;

  // With a nominal gap of 0 and no shift, a gap of g below 63 falls into
  // bin g. The decoder check alone changes both.
  gap_histogram #(
    .BINS (BINS)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .gap_valid    (gap_valid),
    .gap_value    (gap_value),
    .nominal      (nominal),
    .shift        (shift),
    .clear_start  (clear_start),
    .read_request (read_request),
    .read_bin     (read_bin),
    .read_done    (read_done),
    .read_value   (read_value),
    .clear_busy   (clear_busy)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #20000;
    $display("FAIL  watchdog: no end after 20 us");
    $error("histogram limits did not finish");
    $finish;
  end

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  task automatic check(input bit ok, input string name, input string text);
    if (ok) begin
      $display("pass  %s: %s", name, text);
    end else begin
      $display("FAIL  %s: %s", name, text);
      failures++;
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (clear_busy !== 1'b0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // The drain writes back what it read up to three cycles earlier, so the
  // counts are written twice, the second time after every read of the
  // first value has left the pipeline.
  task automatic preload();
    repeat (2) begin
      for (int bin = 0; bin < BINS; bin++)
        dut.g_memory[0].u_sram.u_counts.memory[bin] = start_value[bin];
      repeat (8)
        @(negedge clk);
    end
  endtask

  function automatic logic [6:0] expected_bin(input logic [15:0] gap, input logic [15:0] nominal,
                                              input logic [2:0] shift);
    logic [15:0] scaled;
    if (gap < nominal)
      return 7'd0;
    scaled = (gap - nominal) >> shift;
    return (scaled >= 16'(BINS - 1)) ? 7'(BINS - 1) : scaled[6:0];
  endfunction

  task automatic read_count(input int bin, output logic [63:0] value);
    int waited;
    @(negedge clk);
    read_request = 1'b1;
    read_bin = 7'(bin);
    @(negedge clk);
    read_request = 1'b0;
    waited = 0;
    while (read_done !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    value = read_value;
  endtask

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  initial begin
    logic [63:0] value;
    logic [63:0] wanted;
    int          wrong;
    int          first_wrong;
    int          cycles;
    int          tried;
    int          later_wrong;

    failures = 0;
    nominal = 16'd0;
    shift = 3'd0;
    reset = 1'b1;
    gap_valid = 3'b000;
    gap_value = '0;
    clear_start = 1'b0;
    read_request = 1'b0;
    read_bin = '0;
    repeat (6)
      @(negedge clk);
    reset = 1'b0;
    wait_idle();

    // Counts just below the carries into bits 19, 32 and 42, below the top
    // of the count, and in alternating patterns, so that every bit of the
    // memory is read as 1 and as 0
    for (int bin = 0; bin < BINS; bin++) begin
      start_value[bin] = 64'd0;
      hits[bin] = 0;
    end
    start_value[1] = 64'h0000_0000_0007_FFF8;
    start_value[2] = 64'h0000_0000_FFFF_FFF8;
    start_value[3] = 64'h0000_03FF_FFFF_FFF8;
    start_value[4] = 64'hFFFF_FFFF_FFFF_FF00;
    start_value[5] = 64'h5555_5555_5555_5550;
    start_value[6] = 64'hAAAA_AAAA_AAAA_AAA0;
    preload();

    // three gaps a cycle into bins 1 to 6 in turn
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      gap_valid = 3'b111;
      for (int slot = 0; slot < 3; slot++) begin
        gap_value[16*slot +: 16] = 16'(1 + (3 * cycle + slot) % 6);
        hits[1 + (3 * cycle + slot) % 6]++;
      end
    end
    @(negedge clk);
    gap_valid = 3'b000;
    repeat (80)
      @(negedge clk);

    wrong = 0;
    first_wrong = -1;
    for (int bin = 0; bin < BINS; bin++) begin
      read_count(bin, value);
      wanted = start_value[bin] + 64'(hits[bin]);
      if (value !== wanted) begin
        if (wrong == 0)
          $display("      bin %0d reads %h, expected %h", bin, value, wanted);
        wrong++;
      end
    end
    check(wrong == 0, "bins/read", $sformatf("%0d of %0d bins read back their start count plus their gaps", BINS - wrong, BINS));

    // A clear round must have written every bin before HIST_CLEAR_BUSY falls.
    for (int bin = 0; bin < BINS; bin++)
      start_value[bin] = 64'h0123_4567_89AB_CDEF ^ (64'(bin) << 40);
    preload();
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    cycles = 1;
    while (clear_busy === 1'b1 && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    wrong = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (dut.g_memory[0].u_sram.u_counts.memory[bin] !== 64'd0) begin
        if (wrong == 0)
          first_wrong = bin;
        wrong++;
      end
    end
    check(cycles < 200 && wrong == 0, "clear/busy",
          (wrong == 0) ? $sformatf("busy for %0d cycles, every bin cleared when it fell", cycles)
                       : $sformatf("busy fell after %0d cycles with %0d of 64 bins not yet cleared, bin %0d first",
                                   cycles, wrong, first_wrong));

    // Bin of every deviation bit, of the deviation just below it and of a
    // gap just below nominal, for each shift. Only the first gap of a
    // cycle can exceed 48 octets, so the later decoders are held to gaps
    // up to 48.
    wrong = 0;
    later_wrong = 0;
    tried = 0;
    for (int base = 0; base < 2; base++) begin
      nominal = (base == 0) ? 16'd0 : 16'h2AAA;
      for (int scale = 0; scale < 8; scale++) begin
        shift = 3'(scale);
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
          for (int below = 0; below < 2; below++) begin
            int          deviation;
            logic [15:0] gap;
            deviation = (bit_index == 16) ? -1 : (1 << bit_index) - below;
            if (int'(nominal) + deviation < 0 || int'(nominal) + deviation > 16'hFFFF)
              continue;
            gap = 16'(int'(nominal) + deviation);
            @(negedge clk);
            gap_value = {gap, gap, gap};
            tried++;
            #0.1;
            if (dut.decoded_index[0] !== expected_bin(gap, nominal, shift)) begin
              if (wrong == 0)
                $display("      gap %h, nominal %h, shift %0d: bin %0d, expected %0d", gap, nominal, shift,
                         dut.decoded_index[0], expected_bin(gap, nominal, shift));
              wrong++;
            end
            if (gap <= 16'd48 && (dut.decoded_index[1] !== expected_bin(gap, nominal, shift)
                                  || dut.decoded_index[2] !== expected_bin(gap, nominal, shift)))
              later_wrong++;
          end
        end
      end
    end
    nominal = 16'd0;
    shift = 3'd0;
    gap_value = '0;
    check(wrong == 0, "decoder/first", $sformatf("%0d of %0d gaps in the wrong bin", wrong, tried));
    check(later_wrong == 0, "decoder/later", $sformatf("%0d gaps up to 48 octets in the wrong bin", later_wrong));

    if (failures > 0)
      $error("%0d histogram limit checks failed", failures);
    $finish;
  end

endmodule

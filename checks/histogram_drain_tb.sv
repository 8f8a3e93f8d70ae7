// ------------------------------------------------------------------
// histogram_drain_tb.sv
// Histogram drain, skips, register reads and gated memory clocks
// ------------------------------------------------------------------

`timescale 1ns/1ps

module histogram_drain_tb;

  localparam int  BINS         = 64;
  localparam real PERIOD_NS    = 0.952;
  localparam int  THRESHOLD    = 36;
  localparam int  ROUND        = 72;
  localparam int  READ_SPACING = 9;
  localparam int  READ_SLOTS   = 8;
  localparam int  WRITE_DELAY  = 4;
  localparam int  MEET_WINDOW  = 6;
  localparam int  READ_WAIT    = 12;

  // Neither latency is given for the unit alone, so both were read from
  // the memory pins of the clean unit. A gap sampled at edge s is added
  // to its pre-counter at edge s + 2, and a read clear of the drain that
  // is sampled at edge q takes the slot chosen at edge q + 1. The slot
  // checks fail if either moves.
  localparam int  ARRIVAL      = 2;
  localparam int  READ_DELAY   = 1;

  typedef enum logic [2:0] {
    NONE,
    SKIPPED,
    DRAINED,
    READ,
    CLEARED
  } slot_kind_t;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic [2:0]  gap_valid;
  logic [47:0] gap_value;
  logic        clear_start;
  logic        read_request;
  logic [6:0]  read_bin;
  logic        read_done;
  logic [63:0] read_value;
  logic        clear_busy;

  int          failures;
  int unsigned seed;

  gap_histogram #(
    .BINS (BINS)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .gap_valid    (gap_valid),
    .gap_value    (gap_value),
    .nominal      (16'd0),
    .shift        (3'd0),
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
    $error("histogram drain did not finish");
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

  function automatic int random_below(input int limit);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return int'(seed % limit);
  endfunction

  function automatic bit is_access(input slot_kind_t kind);
    return kind == DRAINED || kind == READ || kind == CLEARED;
  endfunction

  // ------------------------------------------------------------------
  // Memory pins
  // ------------------------------------------------------------------

  int          read_rises;
  int          write_rises;
  logic        pin_read_enable;
  logic [5:0]  pin_read_address;
  logic        pin_write_enable;
  logic [5:0]  pin_write_address;
  logic [63:0] pin_write_data;
  logic        sampled_reset;
  logic        sampled_scan;
  logic [2:0]  sampled_valid;
  logic [47:0] sampled_value;
  logic        sampled_clear;
  logic        sampled_request;
  logic [6:0]  sampled_bin;

  always @(posedge dut.g_memory[0].u_sram.u_counts.rclk)
    read_rises++;

  always @(posedge dut.g_memory[0].u_sram.u_counts.wclk)
    write_rises++;

  // Pins and inputs are taken late in the cycle, where they hold the
  // values that the next edge samples.
  always @(negedge clk) begin
    #(PERIOD_NS * 0.3);
    pin_read_enable   = dut.g_memory[0].u_sram.u_counts.ren_in;
    pin_read_address  = dut.g_memory[0].u_sram.u_counts.raddr_in;
    pin_write_enable  = dut.g_memory[0].u_sram.u_counts.wen_in;
    pin_write_address = dut.g_memory[0].u_sram.u_counts.waddr_in;
    pin_write_data    = dut.g_memory[0].u_sram.u_counts.wdata_in;
    sampled_reset     = reset;
    sampled_scan      = scan_en;
    sampled_valid     = gap_valid;
    sampled_value     = gap_value;
    sampled_clear     = clear_start;
    sampled_request   = read_request;
    sampled_bin       = read_bin;
  end

  // ------------------------------------------------------------------
  // Drain model
  // ------------------------------------------------------------------

  int          edge_number;
  bit          checking;
  slot_kind_t  slot_kind [8];
  int          slot_bin [8];
  logic [63:0] slot_data [8];
  bit          slot_cancelled [8];
  int          pointer;
  int          round_left;
  int          busy_until;
  bit          read_pending;
  int          read_pending_edge;
  int          read_pending_bin;
  bit          read_pending_meets;
  int          precount [BINS];
  int          decoded [BINS];
  int          increment [BINS];
  logic [63:0] memory_model [BINS];
  longint      tally [BINS];
  logic [63:0] expected_reads [$];
  logic [63:0] exact_reads [$];
  bit          settled [BINS];
  int          last_access_edge [BINS];
  slot_kind_t  last_access_kind [BINS];
  int          last_skip_edge [BINS];
  int          last_request_edge;
  bit          request_open;
  int          precount_overflows;

  int          watch_bin;
  int          watch_from;
  int          watch_choice_edge [$];
  int          watch_choice_count [$];
  slot_kind_t  watch_choice_kind [$];
  int          watch_read_edges [$];

  int          cycles_checked;
  int          read_mismatches;
  int          write_mismatches;
  int          data_mismatches;
  int          busy_mismatches;
  int          reads_returned;
  int          read_value_mismatches;
  int          scan_cycles;
  int          scan_misses;
  int          slots_drained;
  bit          drained_bins [BINS];
  int          slots_skipped;
  int          slots_read;
  int          slots_cleared;

  int          meet_percent;
  int          exact_checked;
  int          exact_mismatches;
  int          read_exact_mismatches;
  int          read_slot_errors;
  int          read_skip_errors;
  int          reads_after_skip;
  int          reads_meeting;
  int          reads_behind [1:WRITE_DELAY];
  int          reads_skipped_behind;
  int          reads_ahead [3];
  int          reads_met_drain;
  int          reads_waited;
  int          longest_wait;
  int          last_read_slot;
  int          last_read_earliest;
  logic [63:0] last_read_exact;
  logic [63:0] last_read_value;

  initial begin
    for (int index = 0; index < 8; index++) begin
      slot_kind[index] = NONE;
      slot_bin[index] = 0;
      slot_cancelled[index] = 1'b0;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      precount[bin] = 0;
      decoded[bin] = 0;
      increment[bin] = 0;
      memory_model[bin] = 'x;
      tally[bin] = 0;
      settled[bin] = 1'b0;
      last_access_edge[bin] = -100;
      last_access_kind[bin] = NONE;
      last_skip_edge[bin] = -100;
    end
    watch_bin = -1;
    last_request_edge = -100;
  end

  task automatic compare_pins();
    int         read_slot;
    int         write_slot;
    bit         read_expected;
    bit         write_expected;
    int         read_rose;
    int         write_rose;
    static int  read_seen = 0;
    static int  write_seen = 0;

    read_slot = (edge_number - 1) & 7;
    write_slot = (edge_number - WRITE_DELAY) & 7;
    read_expected = is_access(slot_kind[read_slot]);
    write_expected = is_access(slot_kind[write_slot]) && !slot_cancelled[write_slot];
    read_rose = read_rises - read_seen;
    write_rose = write_rises - write_seen;
    read_seen = read_rises;
    write_seen = write_rises;

    if (read_rose != 0 && pin_read_enable === 1'b1 && int'(pin_read_address) == watch_bin && edge_number > watch_from)
      watch_read_edges.push_back(edge_number);

    if (!checking)
      return;
    cycles_checked++;

    if (read_rose != int'(read_expected || sampled_scan) || pin_read_enable !== read_expected
        || (read_expected && int'(pin_read_address) != slot_bin[read_slot])) begin
      if (read_mismatches < 5)
        $display("      edge %0d: rclk rose %0d times, ren_in %b, raddr_in %0d; expected %s slot of bin %0d chosen at %0d",
                 edge_number, read_rose, pin_read_enable, pin_read_address, slot_kind[read_slot].name(),
                 slot_bin[read_slot], edge_number - 1);
      read_mismatches++;
    end

    if (write_rose != int'(write_expected || sampled_scan) || pin_write_enable !== write_expected
        || (write_expected && int'(pin_write_address) != slot_bin[write_slot])) begin
      if (write_mismatches < 5)
        $display("      edge %0d: wclk rose %0d times, wen_in %b, waddr_in %0d; expected %s slot of bin %0d chosen at %0d%s",
                 edge_number, write_rose, pin_write_enable, pin_write_address, slot_kind[write_slot].name(),
                 slot_bin[write_slot], edge_number - WRITE_DELAY, slot_cancelled[write_slot] ? ", cut by reset" : "");
      write_mismatches++;
    end

    if (write_expected && pin_write_data !== slot_data[write_slot]) begin
      if (data_mismatches < 5)
        $display("      edge %0d: bin %0d written with %0d, expected %0d", edge_number, slot_bin[write_slot],
                 pin_write_data, slot_data[write_slot]);
      data_mismatches++;
    end

    if (sampled_scan) begin
      scan_cycles++;
      if (read_rose != 1 || write_rose != 1)
        scan_misses++;
    end
  endtask

  // An access of the pointer's own bin is taken as its drain when the
  // pre-count is over the threshold, because a read in that slot would
  // meet the drain of the same bin in the next one.
  function automatic bit read_at_pins();
    logic       enable;
    logic [5:0] address;
    enable = dut.g_memory[0].u_sram.u_counts.ren_in;
    address = dut.g_memory[0].u_sram.u_counts.raddr_in;
    return enable === 1'b1 && address === 6'(read_pending_bin)
           && !(pointer == read_pending_bin && precount[pointer] > THRESHOLD);
  endfunction

  // Where the read meets the drain at its earliest slot
  task automatic classify_read();
    int ahead;
    int index;
    reads_meeting++;
    for (int back = 1; back <= WRITE_DELAY; back++) begin
      index = (edge_number - back) & 7;
      if (slot_bin[index] == read_pending_bin && slot_kind[index] != NONE && slot_kind[index] != READ) begin
        if (is_access(slot_kind[index]))
          reads_behind[back]++;
        else
          reads_skipped_behind++;
        return;
      end
    end
    ahead = (read_pending_bin - pointer) & (BINS - 1);
    if (ahead < 3)
      reads_ahead[ahead]++;
  endtask

  task automatic model_edge();
    int          chosen;
    int          taken_slot;
    int          write_slot;
    bit          taken [BINS];
    int          gaps [BINS];
    slot_kind_t  kind;
    int          bin;
    int          request_pointer;
    longint      exact;

    compare_pins();

    for (int index = 0; index < BINS; index++) begin
      taken[index] = 1'b0;
      gaps[index] = 0;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (sampled_valid[lane] === 1'b1) begin
        logic [15:0] gap;
        gap = sampled_value[16*lane +: 16];
        gaps[(gap >= 16'(BINS - 1)) ? BINS - 1 : int'(gap)]++;
      end
    end

    // take of the slot chosen one edge ago
    taken_slot = (edge_number - 1) & 7;
    if (is_access(slot_kind[taken_slot])) begin
      bin = slot_bin[taken_slot];
      exact = tally[bin] - increment[bin] - decoded[bin];
      slot_data[taken_slot] = ((slot_kind[taken_slot] == CLEARED) ? 64'd0 : memory_model[bin]) + 64'(precount[bin]);
      taken[bin] = 1'b1;
      if (slot_kind[taken_slot] == CLEARED || settled[bin]) begin
        exact_checked++;
        if (slot_data[taken_slot] !== 64'(exact)) begin
          if (exact_mismatches < 5)
            $display("      edge %0d: %s slot of bin %0d takes %0d, exact count %0d", edge_number,
                     slot_kind[taken_slot].name(), bin, slot_data[taken_slot], exact);
          exact_mismatches++;
        end
      end
      if (slot_kind[taken_slot] == CLEARED)
        settled[bin] = 1'b1;
      if (slot_kind[taken_slot] == READ) begin
        expected_reads.push_back(slot_data[taken_slot]);
        exact_reads.push_back(64'(exact));
        last_read_exact = 64'(exact);
      end
    end

    // write back
    write_slot = (edge_number - WRITE_DELAY) & 7;
    if (is_access(slot_kind[write_slot]) && !slot_cancelled[write_slot])
      memory_model[slot_bin[write_slot]] = slot_data[write_slot];

    chosen = edge_number & 7;
    slot_cancelled[chosen] = 1'b0;

    // reset
    if (sampled_reset === 1'b1) begin
      slot_kind[chosen] = NONE;
      for (int back = 1; back < WRITE_DELAY; back++)
        slot_cancelled[(edge_number - back) & 7] = 1'b1;
      for (int index = 0; index < BINS; index++) begin
        precount[index] = 0;
        decoded[index] = 0;
        increment[index] = 0;
        tally[index] = 0;
        settled[index] = 1'b0;
        last_access_edge[index] = -100;
        last_access_kind[index] = NONE;
      end
      pointer = 0;
      round_left = BINS;
      busy_until = edge_number + BINS + WRITE_DELAY;
      read_pending = 1'b0;
      request_open = 1'b0;
      expected_reads.delete();
      exact_reads.delete();
      checking = 1'b1;
      return;
    end

    // slot chosen at this edge
    if (sampled_clear === 1'b1) begin
      round_left = BINS;
      busy_until = edge_number + BINS - 1 + WRITE_DELAY;
      for (int index = 0; index < BINS; index++)
        settled[index] = 1'b0;
    end
    if (read_pending && read_pending_meets && edge_number == read_pending_edge)
      classify_read();
    request_pointer = pointer;

    // A read of a bin within MEET_WINDOW slots of the pointer may wait, and
    // no wait is fixed for it, so its slot is learned from the memory pins
    // as the first slot from its earliest one that reads its bin. That slot
    // must come within READ_WAIT slots and at least WRITE_DELAY slots from
    // every other access of the bin, and all other checks follow it.
    if (round_left > 0) begin
      kind = CLEARED;
      bin = pointer;
      pointer = (pointer + 1) % BINS;
      round_left--;
      slots_cleared++;
    end else if (read_pending && edge_number >= read_pending_edge && (!read_pending_meets || read_at_pins())) begin
      kind = READ;
      bin = read_pending_bin;
      read_pending = 1'b0;
      slots_read++;
      if (last_access_edge[bin] >= read_pending_edge - WRITE_DELAY)
        reads_met_drain++;
      if (edge_number > read_pending_edge) begin
        reads_waited++;
        if (edge_number - read_pending_edge > longest_wait)
          longest_wait = edge_number - read_pending_edge;
      end
      last_read_slot = edge_number;
      last_read_earliest = read_pending_edge;
    end else begin
      kind = (precount[pointer] > THRESHOLD) ? DRAINED : SKIPPED;
      bin = pointer;
      pointer = (pointer + 1) % BINS;
      if (kind == DRAINED) begin
        slots_drained++;
        drained_bins[bin] = 1'b1;
      end
      else
        slots_skipped++;
    end
    slot_kind[chosen] = kind;
    slot_bin[chosen] = bin;
    if (bin == watch_bin && kind != READ && edge_number >= watch_from) begin
      watch_choice_edge.push_back(edge_number);
      watch_choice_count.push_back(precount[bin]);
      watch_choice_kind.push_back(kind);
    end

    // read against other accesses of its bin
    if (read_pending && edge_number >= read_pending_edge + READ_WAIT) begin
      if (read_slot_errors < 5)
        $display("      edge %0d: read of bin %0d took no slot in %0d edges from its earliest", edge_number,
                 read_pending_bin, READ_WAIT);
      read_slot_errors++;
      read_pending = 1'b0;
    end
    if (is_access(kind)) begin
      if (last_access_edge[bin] > edge_number - WRITE_DELAY && (kind == READ || last_access_kind[bin] == READ)) begin
        if (read_slot_errors < 5)
          $display("      edge %0d: %s slot of bin %0d %0d edges after its %s slot", edge_number, kind.name(), bin,
                   edge_number - last_access_edge[bin], last_access_kind[bin].name());
        read_slot_errors++;
      end
      last_access_edge[bin] = edge_number;
      last_access_kind[bin] = kind;
    end

    // A skipped slot must hold the read back as a drained one does, so
    // that the read's slot does not show whether its bin was skipped.
    if (kind == READ && last_skip_edge[bin] > edge_number - WRITE_DELAY) begin
      if (read_skip_errors < 5)
        $display("      edge %0d: read slot of bin %0d %0d edges after its skipped slot", edge_number, bin,
                 edge_number - last_skip_edge[bin]);
      read_skip_errors++;
    end
    if (kind == READ && last_skip_edge[bin] >= read_pending_edge - WRITE_DELAY)
      reads_after_skip++;
    if (kind == SKIPPED)
      last_skip_edge[bin] = edge_number;

    if (sampled_request === 1'b1) begin
      int ahead;
      ahead = (int'(sampled_bin) - request_pointer) & (BINS - 1);
      read_pending = 1'b1;
      read_pending_edge = edge_number + READ_DELAY;
      read_pending_bin = int'(sampled_bin);
      read_pending_meets = !(ahead > MEET_WINDOW && ahead < BINS - MEET_WINDOW);
    end

    // pre-counters and the two increment stages ahead of them
    for (int index = 0; index < BINS; index++) begin
      if (sampled_clear === 1'b1)
        precount[index] = 0;
      else if (taken[index])
        precount[index] = increment[index];
      else
        precount[index] += increment[index];
      if (precount[index] > 255)
        precount_overflows++;
      increment[index] = (sampled_clear === 1'b1) ? 0 : decoded[index];
      decoded[index] = gaps[index];
      if (sampled_clear === 1'b1)
        tally[index] = 0;
      tally[index] += gaps[index];
    end
  endtask

  task automatic compare_outputs();
    if (!checking)
      return;

    if (clear_busy !== (edge_number < busy_until)) begin
      if (busy_mismatches < 5)
        $display("      edge %0d: clear_busy %b after the edge, expected %b", edge_number, clear_busy,
                 edge_number < busy_until);
      busy_mismatches++;
    end

    // A read that never returns frees the bench for the next one.
    if (edge_number - last_request_edge > 20)
      request_open = 1'b0;

    if (read_done === 1'b1) begin
      logic [63:0] wanted;
      logic [63:0] exact;
      reads_returned++;
      request_open = 1'b0;
      wanted = (expected_reads.size() > 0) ? expected_reads.pop_front() : 'x;
      exact = (exact_reads.size() > 0) ? exact_reads.pop_front() : 'x;
      last_read_value = read_value;
      if (read_value !== wanted) begin
        if (read_value_mismatches < 5)
          $display("      edge %0d: read returned %0d, expected %0d", edge_number, read_value, wanted);
        read_value_mismatches++;
      end
      if (read_value !== exact) begin
        if (read_exact_mismatches < 5)
          $display("      edge %0d: read returned %0d, exact count at its slot %0d", edge_number, read_value, exact);
        read_exact_mismatches++;
      end
    end else if (read_done !== 1'b0) begin
      read_value_mismatches++;
    end
  endtask

  always @(posedge clk) begin
    #(PERIOD_NS * 0.2);
    edge_number++;
    model_edge();
    compare_outputs();
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Hot bins fill past the threshold every few rounds, the rest stay
  // below it. The two threshold bins get no background traffic.
  localparam int HOT_BINS = 5;
  int hot [HOT_BINS] = '{3, 17, 30, 41, 63};
  int bin_at;
  int bin_above;

  function automatic logic [15:0] gap_of(input int bin);
    return (bin == BINS - 1) ? 16'(BINS - 1 + random_below(200)) : 16'(bin);
  endfunction

  task automatic quiet_inputs();
    gap_valid = 3'b000;
    gap_value = {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))};
    read_request = 1'b0;
    clear_start = 1'b0;
  endtask

  task automatic put_gap(input int lane, input int bin);
    gap_valid[lane] = 1'b1;
    gap_value[16*lane +: 16] = gap_of(bin);
  endtask

  function automatic int background_bin();
    int bin;
    if (random_below(10) < 6)
      return hot[random_below(HOT_BINS)];
    do
      bin = random_below(BINS);
    while (bin == bin_at || bin == bin_above);
    return bin;
  endfunction

  function automatic bit read_free();
    return !request_open && !read_pending && round_left == 0 && edge_number + 1 - last_request_edge >= READ_SPACING;
  endfunction

  // The read is sampled at the next edge and chosen one edge later. It
  // keeps clear of the bins that the drain has in flight or is about to
  // choose, and of a clear round, so that it never waits.
  function automatic bit read_allowed(input int bin);
    int ahead;
    ahead = (bin - pointer) & (BINS - 1);
    return read_free() && ahead > MEET_WINDOW && ahead < BINS - MEET_WINDOW;
  endfunction

  // One of seven places around the pointer: a bin drained at one of the
  // last three edges, or the bin chosen at the next edge or one of the
  // three after it with a pre-count that will likely be drained. The
  // read's earliest slot is two edges later, where the bin is in flight or
  // up to two slots ahead. A few reads take the place whatever it holds.
  function automatic int meeting_bin();
    int place;
    int index;
    int bin;
    place = random_below(7) - 3;
    if (place < 0) begin
      index = (edge_number + 1 + place) & 7;
      bin = slot_bin[index];
      if (slot_kind[index] == DRAINED)
        return bin;
    end else begin
      bin = (pointer + place) & (BINS - 1);
      if (precount[bin] > THRESHOLD - place)
        return bin;
    end
    if (random_below(64) == 0)
      return bin;
    return -1;
  endfunction

  task automatic request_read(input int bin);
    read_request = 1'b1;
    read_bin = 7'(bin);
    last_request_edge = edge_number + 1;
    request_open = 1'b1;
  endtask

  task automatic traffic(input int cycles, input int lanes_percent, input bit reads);
    repeat (cycles) begin
      @(negedge clk);
      quiet_inputs();
      for (int lane = 0; lane < 3; lane++)
        if (random_below(100) < lanes_percent)
          put_gap(lane, background_bin());
      if (reads && random_below(100) < meet_percent) begin
        int bin;
        bin = meeting_bin();
        if (bin >= 0 && bin != bin_at && bin != bin_above && read_free())
          request_read(bin);
      end else if (reads && random_below(4) == 0) begin
        int bin;
        do
          bin = random_below(BINS);
        while (bin == bin_at || bin == bin_above);
        if (read_allowed(bin))
          request_read(bin);
      end
    end
  endtask

  // Each bin in turn takes 39 gaps in 13 cycles, so that every bin's
  // slot is drained at least once and a bin that is never drained shows.
  task automatic fill_every_bin();
    for (int bin = 0; bin < BINS; bin++) begin
      repeat (13) begin
        @(negedge clk);
        quiet_inputs();
        for (int lane = 0; lane < 3; lane++)
          put_gap(lane, bin);
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      quiet_inputs();
    end
  endtask

  task automatic read_count(input int bin, output logic [63:0] value);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      quiet_inputs();
      waited++;
    end while (!read_allowed(bin) && waited < 80);
    request_read(bin);
    waited = 0;
    do begin
      @(negedge clk);
      quiet_inputs();
      waited++;
    end while (read_done !== 1'b1 && waited < 20);
    value = (read_done === 1'b1) ? read_value : 'x;
  endtask

  // The bin gets its first count shaped to land exactly on the given
  // pre-count at the edge that chooses its slot, then three gaps in every
  // cycle until its next slot takes them. Reads of other bins, about 24
  // slots ahead of the pointer, take one slot every 9 cycles, which
  // stretches the round to 72 cycles.
  task automatic threshold_case(input int bin, input int start_count, output int choice, output logic [63:0] value);
    int first;
    int whole;
    int rest;

    @(negedge clk);
    quiet_inputs();
    first = edge_number + 1;
    choice = first + ((bin - pointer) & (BINS - 1));
    whole = start_count / 3;
    rest = start_count % 3;
    if (choice - whole - ARRIVAL - 1 < first)
      choice += BINS;
    watch_bin = bin;
    watch_from = choice;
    watch_choice_edge.delete();
    watch_choice_count.delete();
    watch_choice_kind.delete();
    watch_read_edges.delete();

    for (int edge_to_drive = first; edge_to_drive <= choice + ROUND + 2; edge_to_drive++) begin
      if (edge_to_drive == choice - whole - ARRIVAL - 1)
        for (int lane = 0; lane < rest; lane++)
          put_gap(lane, bin);
      if (edge_to_drive >= choice - whole - ARRIVAL && edge_to_drive <= choice + ROUND - ARRIVAL)
        for (int lane = 0; lane < 3; lane++)
          put_gap(lane, bin);
      if (edge_to_drive >= choice && edge_to_drive < choice + READ_SPACING * READ_SLOTS
          && (edge_to_drive - choice) % READ_SPACING == 0) begin
        read_request = 1'b1;
        read_bin = 7'((bin + 25 + (edge_to_drive - choice) / READ_SPACING * 8) % BINS);
        last_request_edge = edge_to_drive;
        request_open = 1'b1;
      end
      @(negedge clk);
      quiet_inputs();
    end

    read_count(bin, value);
  endtask

  // The bin reaches the given pre-count at the edge that chooses its slot,
  // as in the threshold case, and keeps taking three gaps a cycle for six
  // cycles after it. Its own read has its earliest slot at choice + lead.
  task automatic meet_case(input int bin, input int start_count, input int lead, output int choice);
    int first;
    int whole;
    int rest;

    @(negedge clk);
    quiet_inputs();
    first = edge_number + 1;
    choice = first + ((bin - pointer) & (BINS - 1));
    whole = start_count / 3;
    rest = start_count % 3;
    if (choice - whole - ARRIVAL - 1 < first)
      choice += BINS;
    watch_bin = bin;
    watch_from = choice - 3;
    watch_choice_edge.delete();
    watch_choice_count.delete();
    watch_choice_kind.delete();
    watch_read_edges.delete();

    for (int edge_to_drive = first; edge_to_drive <= choice + READ_WAIT + WRITE_DELAY; edge_to_drive++) begin
      if (edge_to_drive == choice - whole - ARRIVAL - 1)
        for (int lane = 0; lane < rest; lane++)
          put_gap(lane, bin);
      if (edge_to_drive >= choice - whole - ARRIVAL && edge_to_drive <= choice + 6)
        for (int lane = 0; lane < 3; lane++)
          put_gap(lane, bin);
      if (edge_to_drive == choice + lead - READ_DELAY)
        request_read(bin);
      @(negedge clk);
      quiet_inputs();
    end
    watch_bin = -1;
  endtask

  function automatic string from_choice(input int offset);
    if (offset == 0)
      return "c";
    return $sformatf((offset > 0) ? "c+%0d" : "c%0d", offset);
  endfunction

  // Reads of a threshold bin with earliest slots from two slots ahead of
  // its choice to the slot of its write back, then a read clear of the
  // drain that must return every gap given to it.
  task automatic meet_cases(input int bin, input int start_count, input string name);
    int          leads [6] = '{-2, 0, 1, 2, 3, 4};
    slot_kind_t  expected_kind;
    int          choice;
    logic [63:0] value;
    bit          ok;
    bit          case_ok;
    string       seen;

    expected_kind = (start_count > THRESHOLD) ? DRAINED : SKIPPED;
    ok = 1'b1;
    seen = "";
    foreach (leads[index]) begin
      meet_case(bin, start_count, leads[index], choice);
      case_ok = last_read_earliest == choice + leads[index] && last_read_value === last_read_exact
                && (last_read_slot <= choice
                    || (watch_choice_edge.size() > 0 && watch_choice_edge[0] == choice
                        && watch_choice_count[0] == start_count && watch_choice_kind[0] == expected_kind));
      seen = {seen, $sformatf(", %s %s %0d", from_choice(leads[index]), from_choice(last_read_slot - choice),
                              last_read_value)};
      read_count(bin, value);
      ok &= case_ok && value === 64'(tally[bin]);
    end
    check(ok, name, $sformatf("bin %0d at %0d when chosen at c, earliest slot, slot and value of each read%s",
                              bin, start_count, seen));
  endtask

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  initial begin
    logic [63:0] value;
    int          choice;
    int          wrong;
    bit          ok;
    string       seen;

    failures = 0;
    seed = 32'h5EED_0B1E;
    meet_percent = 15;
    bin_at = 20;
    bin_above = 52;
    reset = 1'b1;
    scan_en = 1'b0;
    read_bin = '0;
    quiet_inputs();
    repeat (8)
      @(negedge clk);

    // reset round with traffic
    reset = 1'b0;
    traffic(80, 50, 1'b0);

    // skipped and drained slots with reads between them
    traffic(600, 75, 1'b1);
    idle(12);

    // reads aimed at the drain
    meet_percent = 100;
    traffic(3000, 100, 1'b1);
    meet_percent = 15;
    idle(12);

    // a bin at the threshold when its slot is chosen
    threshold_case(bin_at, THRESHOLD, choice, value);
    seen = "";
    foreach (watch_read_edges[index])
      seen = {seen, $sformatf(" +%0d", watch_read_edges[index] - choice)};
    ok = watch_choice_edge.size() >= 2 && watch_choice_edge[0] == choice && watch_choice_count[0] == THRESHOLD
         && watch_choice_kind[0] == SKIPPED && watch_choice_edge[1] == choice + ROUND && watch_read_edges.size() >= 1
         && watch_read_edges[0] == choice + ROUND + 1 && value === 64'(tally[bin_at]);
    check(ok, "threshold/at",
          $sformatf("bin %0d at %0d when chosen, next slot %0d cycles later, memory reads of it at%s, read %0d of %0d gaps",
                    bin_at, (watch_choice_count.size() > 0) ? watch_choice_count[0] : -1,
                    (watch_choice_edge.size() > 1) ? watch_choice_edge[1] - choice : -1, seen, value, tally[bin_at]));

    // a bin one count above it
    threshold_case(bin_above, THRESHOLD + 1, choice, value);
    seen = "";
    foreach (watch_read_edges[index])
      seen = {seen, $sformatf(" +%0d", watch_read_edges[index] - choice)};
    ok = watch_choice_edge.size() >= 2 && watch_choice_edge[0] == choice && watch_choice_count[0] == THRESHOLD + 1
         && watch_choice_kind[0] == DRAINED && watch_choice_edge[1] == choice + ROUND && watch_read_edges.size() >= 2
         && watch_read_edges[0] == choice + 1 && watch_read_edges[1] == choice + ROUND + 1
         && value === 64'(tally[bin_above]);
    check(ok, "threshold/above",
          $sformatf("bin %0d at %0d when chosen, next slot %0d cycles later, memory reads of it at%s, read %0d of %0d gaps",
                    bin_above, (watch_choice_count.size() > 0) ? watch_choice_count[0] : -1,
                    (watch_choice_edge.size() > 1) ? watch_choice_edge[1] - choice : -1, seen, value, tally[bin_above]));
    watch_bin = -1;

    // every bin drained at least once
    fill_every_bin();
    idle(80);
    wrong = 0;
    for (int bin = 0; bin < BINS; bin++)
      wrong += !drained_bins[bin];
    check(wrong == 0, "drain/every_bin", $sformatf("%0d of %0d bins drained at least once", BINS - wrong, BINS));

    // HIST_CLEAR in full traffic
    traffic(150, 75, 1'b1);
    idle(12);
    @(negedge clk);
    quiet_inputs();
    for (int lane = 0; lane < 3; lane++)
      put_gap(lane, background_bin());
    clear_start = 1'b1;
    traffic(100, 100, 1'b0);
    traffic(200, 75, 1'b1);
    idle(12);

    // reads against the drain of both threshold bins
    meet_cases(bin_at, THRESHOLD, "threshold/at_read");
    meet_cases(bin_above, THRESHOLD + 1, "threshold/above_read");

    // every bin against its gaps
    wrong = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      read_count(bin, value);
      if (value !== 64'(tally[bin])) begin
        if (wrong == 0)
          $display("      bin %0d reads %0d, expected %0d", bin, value, tally[bin]);
        wrong++;
      end
    end
    check(wrong == 0, "bins/counts", $sformatf("%0d of %0d bins read back the gaps given since the clear",
                                               BINS - wrong, BINS));

    // both gates open in scan shift
    idle(4);
    scan_en = 1'b1;
    idle(10);
    scan_en = 1'b0;
    idle(6);

    check(read_mismatches == 0, "slots/read",
          $sformatf("rclk and ren_in as the model in %0d of %0d cycles (%0d drained, %0d skipped, %0d read, %0d clear slots)",
                    cycles_checked - read_mismatches, cycles_checked, slots_drained, slots_skipped, slots_read,
                    slots_cleared));
    check(write_mismatches == 0, "slots/write",
          $sformatf("wclk and wen_in as the model in %0d of %0d cycles", cycles_checked - write_mismatches,
                    cycles_checked));
    check(data_mismatches == 0, "slots/data", $sformatf("%0d writes with data other than the model's", data_mismatches));
    check(read_value_mismatches == 0 && expected_reads.size() == 0 && reads_returned == slots_read, "reads/value",
          $sformatf("%0d of %0d reads returned the count at their slot", reads_returned - read_value_mismatches,
                    slots_read));
    check(busy_mismatches == 0, "clear/busy", $sformatf("clear_busy as the model in %0d of %0d cycles",
                                                        cycles_checked - busy_mismatches, cycles_checked));
    check(scan_cycles == 10 && scan_misses == 0, "scan/clocks",
          $sformatf("rclk and wclk rose in %0d of %0d cycles with scan_en at 1", scan_cycles - scan_misses, scan_cycles));
    check(read_slot_errors == 0 && slots_read > 0, "reads/slot",
          $sformatf("%0d reads each took one slot at least %0d slots from other accesses of their bin; %0d near the pointer, of which %0d met an access of their bin and %0d waited up to %0d slots",
                    slots_read, WRITE_DELAY, reads_meeting, reads_met_drain, reads_waited, longest_wait));
    check(read_skip_errors == 0 && reads_after_skip >= 10, "reads/skipped",
          $sformatf("%0d reads met a skipped slot of their bin, %0d of them within %0d slots of it",
                    reads_after_skip, read_skip_errors, WRITE_DELAY - 1));
    check(read_exact_mismatches == 0 && reads_returned == slots_read, "reads/exact",
          $sformatf("%0d of %0d reads returned the exact count of their bin at their slot",
                    reads_returned - read_exact_mismatches, slots_read));
    check(exact_mismatches == 0 && exact_checked > 0, "counts/exact",
          $sformatf("%0d of %0d drained, read and clear slots took the exact count of their bin",
                    exact_checked - exact_mismatches, exact_checked));
    check(reads_behind[1] >= 5 && reads_behind[2] >= 5 && reads_behind[3] >= 5 && reads_behind[4] >= 5
          && reads_skipped_behind >= 10 && reads_ahead[0] >= 10 && reads_ahead[1] >= 10 && reads_ahead[2] >= 10
          && reads_met_drain >= 50 && reads_waited >= 50,
          "reads/meet",
          $sformatf("reads whose bin was drained 1, 2, 3, 4 slots before their earliest slot: %0d %0d %0d %0d, skipped then: %0d, 0, 1, 2 slots ahead of the pointer: %0d %0d %0d",
                    reads_behind[1], reads_behind[2], reads_behind[3], reads_behind[4], reads_skipped_behind,
                    reads_ahead[0], reads_ahead[1], reads_ahead[2]));
    check(precount_overflows == 0, "model/precount", $sformatf("%0d pre-counts above 255 in the model",
                                                               precount_overflows));

    if (failures > 0)
      $error("%0d histogram drain checks failed", failures);
    $finish;
  end

endmodule

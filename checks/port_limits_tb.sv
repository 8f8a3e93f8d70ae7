// ------------------------------------------------------------------
// port_limits_tb.sv
// Partition trains, frames and reads at their limits
// ------------------------------------------------------------------

`timescale 1ns/1ps

module port_limits_tb;

  localparam real         PERIOD_NS      = 0.952;
  localparam logic [11:0] COUNTER_BASE   = 12'h010;
  localparam int          FRAMES         = 2;
  localparam int          FRAME_OCTETS   = 3;
  localparam int          LONG_FRAMES    = 5;
  localparam int          TRAINS         = 10;
  localparam int          RING_DROPS     = 11;
  localparam logic [11:0] IDLE_LIMIT     = 12'h002;

  localparam logic [65:0] BLOCK_START = {56'd0, 8'h78, 2'b01};
  localparam logic [65:0] BLOCK_IDLE  = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] BLOCK_DATA  = {64'd0, 2'b10};
  localparam logic [65:0] BLOCK_ERROR = {64'd0, 2'b00};

  logic         clk;
  logic         rst_n;
  logic [395:0] pcs_data;
  logic         pcs_valid;
  logic [31:0]  timebase;
  logic         csr_valid;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [15:0]  csr_wdata;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic [3:0]   scan_out;

  logic [65:0]  blocks [$];
  logic         hold_valid;
  logic [63:0]  low_beat;
  logic [127:0] records [$];
  int           failures;

  // The bench sends no reset of the registers that have none, so every run
  // starts from the simulator's unknown state.
  gap_port dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pcs_data   (pcs_data),
    .pcs_valid  (pcs_valid),
    .timebase   (timebase),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rvalid (csr_rvalid),
    .csr_rdata  (csr_rdata),
    .rec_valid  (rec_valid),
    .rec_last   (rec_last),
    .rec_data   (rec_data),
    .rec_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #50000;
    $display("FAIL  watchdog: no end after 50 us");
    $error("port limits did not finish");
    $finish;
  end

  // ------------------------------------------------------------------
  // PCS blocks and record link
  // ------------------------------------------------------------------

  // Six queued blocks a cycle, idle blocks when the queue is empty.
  // With hold_valid set, an empty queue gives cycles with pcs_valid low.
  always @(negedge clk) begin
    pcs_valid = (blocks.size() > 0) || !hold_valid;
    for (int b = 0; b < 6; b++)
      pcs_data[66*b +: 66] = (blocks.size() > 0) ? blocks.pop_front() : BLOCK_IDLE;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 32'd1;
      if (rec_valid === 1'b1 && rec_last === 1'b0)
        low_beat <= rec_data;
      if (rec_valid === 1'b1 && rec_last === 1'b1)
        records.push_back({rec_data, low_beat});
    end
  end

  function automatic logic [65:0] terminate(input int octet);
    logic [7:0] types [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    return {56'd0, types[octet], 2'b01};
  endfunction

  // A frame of len octets from a start block, with len + 8 octets to its
  // terminate, then idle blocks up to the next start
  task automatic queue_frame(input int length, input int idle_blocks);
    blocks.push_back(BLOCK_START);
    for (int b = 0; b < (length + 8) / 8 - 1; b++)
      blocks.push_back(BLOCK_DATA);
    blocks.push_back(terminate((length + 8) % 8));
    for (int b = 0; b < idle_blocks; b++)
      blocks.push_back(BLOCK_IDLE);
  endtask

  task automatic wait_sent();
    while (blocks.size() > 0)
      @(negedge clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk);
    csr_valid = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    @(negedge clk);
    csr_valid = 1'b0;
    waited = 0;
    while (csr_rvalid !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    value = csr_rdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [15:0] value);
    int waited;
    @(negedge clk);
    csr_valid = 1'b1;
    csr_write = 1'b1;
    csr_addr = address;
    csr_wdata = value;
    @(negedge clk);
    csr_valid = 1'b0;
    csr_write = 1'b0;
    waited = 0;
    while (csr_rvalid !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    read_register(COUNTER_BASE + 12'(2 * index), value);
  endtask

  // Blocks by letter, pushed between edges so that the first starts a
  // cycle: S start, T terminate, I idle, E error. Spaces are skipped.
  task automatic queue_blocks(input string pattern);
    @(posedge clk);
    for (int index = 0; index < pattern.len(); index++) begin
      case (pattern[index])
        "S": blocks.push_back(BLOCK_START);
        "T": blocks.push_back(terminate(0));
        "I": blocks.push_back(BLOCK_IDLE);
        "E": blocks.push_back(BLOCK_ERROR);
        default: ;
      endcase
    end
  endtask

  task automatic check(input bit ok, input string name, input string text);
    if (ok) begin
      $display("pass  %s: %s", name, text);
    end else begin
      $display("FAIL  %s: %s", name, text);
      failures++;
    end
  endtask

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] trains;
    logic [31:0] frames_before;
    logic [31:0] octets_before;
    logic [31:0] long_before;
    logic [31:0] frames_after;
    logic [31:0] octets_after;
    logic [31:0] long_after;
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          records_before;
    int          stopped_records;
    string       abort_patterns [12];
    int          abort_frames [12];

    failures = 0;
    hold_valid = 1'b0;
    rst_n = 1'b0;
    csr_valid = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (12)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (100)
      @(negedge clk);

    // Five frames of 100 octets behind gaps of 20, each carried across
    // cycles, form one train after the first frame since reset.
    for (int frame = 0; frame < 5; frame++)
      queue_frame(100, 1);
    wait_sent();
    repeat (40)
      @(negedge clk);
    read_counter(TRAINS, trains);
    check(trains === 32'd1 && records.size() == 1 && records[0][62:48] === 15'd5 && records[0][47:24] === 24'd500,
          "train/carried", $sformatf("TRAINS %0d, %0d records, the first of %0d frames and %0d octets", trains,
                                     records.size(), (records.size() > 0) ? records[0][62:48] : 0,
                                     (records.size() > 0) ? records[0][47:24] : 0));

    // A train whose counts are set at their saturation while it is open,
    // each as a sum word and a carry word that carry into the top bit of
    // both at the next join, and out of it at the one after. Frames of 7
    // octets behind gaps of 9 join in every cycle, so no cycle without a
    // join lies between the two, and every count of the record must stay
    // saturated.
    for (int frame = 0; frame < 36; frame++)
      queue_frame(7, 0);
    repeat (8)
      @(negedge clk);
    force dut.u_train_tracker.frames_sum = 15'h6000;
    force dut.u_train_tracker.frames_carry = 15'h2000;
    force dut.u_train_tracker.octets_sum = 24'hC0_0000;
    force dut.u_train_tracker.octets_carry = 24'h40_0000;
    force dut.u_train_tracker.duration_sum = 24'hC0_0000;
    force dut.u_train_tracker.duration_carry = 24'h40_0000;
    #0.1;
    release dut.u_train_tracker.frames_sum;
    release dut.u_train_tracker.frames_carry;
    release dut.u_train_tracker.octets_sum;
    release dut.u_train_tracker.octets_carry;
    release dut.u_train_tracker.duration_sum;
    release dut.u_train_tracker.duration_carry;
    wait_sent();
    repeat (40)
      @(negedge clk);
    check(records.size() == 2 && records[1][62:48] === 15'h7FFF && records[1][47:24] === 24'hFF_FFFF
          && records[1][86:63] === 24'hFF_FFFF, "train/saturated",
          $sformatf("%0d records, the last with frames %h, octets %h, duration %h", records.size(),
                    records[records.size() - 1][62:48], records[records.size() - 1][47:24],
                    records[records.size() - 1][86:63]));

    // Frames that outgrow the 21-bit count of their blocks: the count is
    // set 16 blocks short of its wrap, and the length must saturate. The
    // terminate falls into each block of a cycle in turn, and a frame of
    // length 0 follows it in the same cycle where there is room.
    for (int block = 0; block < 6; block++) begin
      read_counter(FRAMES, frames_before);
      read_counter(FRAME_OCTETS, octets_before);
      read_counter(LONG_FRAMES, long_before);
      blocks.push_back(BLOCK_START);
      for (int b = 0; b < 120 + (block + 5) % 6; b++)
        blocks.push_back(BLOCK_DATA);
      blocks.push_back(terminate(3));
      if (block < 4) begin
        blocks.push_back(BLOCK_START);
        blocks.push_back(terminate(0));
      end
      repeat (6)
        @(negedge clk);
      force dut.u_frame_tracker.since_start = 21'h1F_FFF0;
      #0.1;
      release dut.u_frame_tracker.since_start;
      wait_sent();
      repeat (40)
        @(negedge clk);
      read_counter(FRAMES, frames_after);
      read_counter(FRAME_OCTETS, octets_after);
      read_counter(LONG_FRAMES, long_after);
      check(frames_after - frames_before === ((block < 4) ? 32'd2 : 32'd1) && octets_after - octets_before === 32'd65535
            && long_after - long_before === 32'd1, $sformatf("frame/length%0d", block),
            $sformatf("terminate in block %0d: %0d frames, %0d octets and %0d long frames added", block,
                      frames_after - frames_before, octets_after - octets_before, long_after - long_before));
    end

    // A frame of 2^21 blocks at the head of a train saturates its span,
    // so the record's duration must saturate too. Its terminate falls
    // into each block of a cycle in turn, and three frames of 0 octets
    // join it.
    for (int block = 0; block < 6; block++) begin
      records_before = records.size();
      @(posedge clk);
      blocks.push_back(BLOCK_START);
      for (int b = 0; b < 120 + (block + 5) % 6; b++)
        blocks.push_back(BLOCK_DATA);
      blocks.push_back(terminate(3));
      for (int frame = 0; frame < 3; frame++)
        queue_frame(0, 0);
      repeat (6)
        @(negedge clk);
      force dut.u_frame_tracker.since_start = 21'h1F_FFF0;
      #0.1;
      release dut.u_frame_tracker.since_start;
      wait_sent();
      repeat (40)
        @(negedge clk);
      check(records.size() == records_before + 1 && records[records.size() - 1][62:48] === 15'd4
            && records[records.size() - 1][86:63] === 24'hFF_FFFF, $sformatf("train/span%0d", block),
            $sformatf("terminate in block %0d: %0d records added, the last with frames %h and duration %h", block,
                      records.size() - records_before, records[records.size() - 1][62:48],
                      records[records.size() - 1][86:63]));
    end

    // Frames of 0 octets back to back, moved through the blocks of a cycle.
    // Every gap is 16 octets, so each run forms one train of six frames.
    for (int offset = 0; offset < 6; offset++) begin
      records_before = records.size();
      queue_blocks({{offset{"I"}}, "STSTSTSTSTST"});
      wait_sent();
      repeat (40)
        @(negedge clk);
      check(records.size() == records_before + 1 && records[records.size() - 1][62:48] === 15'd6
            && records[records.size() - 1][86:63] === 24'd88 && records[records.size() - 1][23:0] === {12'd16, 12'd16},
            $sformatf("train/offset%0d", offset),
            $sformatf("first start in block %0d: %0d records added, the last %h", offset,
                      records.size() - records_before, records[records.size() - 1]));
    end

    // Aborts by a start, an idle or an error block ahead of the first,
    // second or third frame end of a cycle, then in each block of a cycle
    // with no frame end after it. The train before the abort must close
    // with its record, and a frame after the abort has no gap, so it
    // cannot join.
    abort_patterns = '{"IISTST STSTIS TSTSST", "IISTST STSTIS TSSTII", "IISTST STISTS STIIII",
                       "STSTST STSIST", "STSTST STSEST", "IISTST STISTS ISTIII",
                       "IISTST STSTIS IIIIII", "IISTST STSTST SIIIII", "IISTST STSTST ISIIII",
                       "IISTST STSTST IISEII", "IISTST STSTST IIISII", "IISTST STSTST IIIISI"};
    abort_frames = '{6, 5, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5};
    foreach (abort_patterns[pattern]) begin
      records_before = records.size();
      queue_blocks(abort_patterns[pattern]);
      wait_sent();
      repeat (40)
        @(negedge clk);
      check(records.size() == records_before + 1 && records[records.size() - 1][62:48] === 15'(abort_frames[pattern]),
            $sformatf("train/abort%0d", pattern),
            $sformatf("%s: %0d records added, the last with %0d frames, expected %0d", abort_patterns[pattern],
                      records.size() - records_before, records[records.size() - 1][62:48], abort_frames[pattern]));
    end

    // Idle close above bit 14 of the count of invalid cycles. A train of
    // six frames ends in the last block of a cycle, and the line then
    // stops. The count is set 16 cycles short of an IDLE_LIMIT of 0xC000.
    write_register(IDLE_LIMIT, 16'hC000);
    records_before = records.size();
    hold_valid = 1'b1;
    queue_blocks("STSTST STSTST");
    wait_sent();
    repeat (10)
      @(negedge clk);
    force dut.u_frame_tracker.idle_cycles = 16'hBFF0;
    #0.1;
    release dut.u_frame_tracker.idle_cycles;
    repeat (40)
      @(negedge clk);
    check(records.size() == records_before + 1 && records[records.size() - 1][62:48] === 15'd6, "train/idle",
          $sformatf("%0d records added after the count passed 0xC000 with the line stopped",
                    records.size() - records_before));
    hold_valid = 1'b0;

    // IDLE_LIMIT lowered below the count of a running stretch. The count
    // never reaches it again, and must stay at its saturation, so the
    // train stays open until the line resumes. The count is set 16 cycles
    // short of 0xFFFF.
    records_before = records.size();
    hold_valid = 1'b1;
    queue_blocks("STSTST STSTST");
    wait_sent();
    repeat (30)
      @(negedge clk);
    write_register(IDLE_LIMIT, 16'd8);
    force dut.u_frame_tracker.idle_cycles = 16'hFFF0;
    #0.1;
    release dut.u_frame_tracker.idle_cycles;
    repeat (60)
      @(negedge clk);
    stopped_records = records.size() - records_before;
    hold_valid = 1'b0;
    repeat (40)
      @(negedge clk);
    check(stopped_records == 0 && records.size() == records_before + 1 && records[records.size() - 1][62:48] === 15'd6,
          "train/idle_lowered", $sformatf("%0d records while the line stopped past 0xFFFF cycles, %0d after it resumed",
                                          stopped_records, records.size() - records_before - stopped_records));
    write_register(IDLE_LIMIT, 16'd1024);

    // High word of a counter above 2^32, read after its low word
    force dut.u_port_counters.g_counter[RING_DROPS].value = 48'h5A5A_0000_0007;
    #0.1;
    release dut.u_port_counters.g_counter[RING_DROPS].value;
    read_register(COUNTER_BASE + 12'(2 * RING_DROPS), low_word);
    repeat (4)
      @(negedge clk);
    read_register(COUNTER_BASE + 12'(2 * RING_DROPS) + 12'd1, high_word);
    check(low_word === 32'd7 && high_word === 32'h0000_5A5A, "snapshot/counter",
          $sformatf("RING_DROPS set to 5a5a00000007 reads %h, then %h", low_word, high_word));

    if (failures > 0)
      $error("%0d port limit checks failed", failures);
    $finish;
  end

endmodule

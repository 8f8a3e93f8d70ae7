// ------------------------------------------------------------------
// steatite_gap_tb.sv
// Self-checking top-level testbench of the gap analyzer
// ------------------------------------------------------------------

`timescale 1ns/1ps

module steatite_gap_tb;

  // ------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------

  // Ring write to rec_valid (L_OUT): the ring is written at the edge that
  // ends cycle n + L_WRITE and rec_valid rises at the edge that ends cycle
  // n + L_WRITE + L_OUT, for a close in cycle n at the PCS pins.
  localparam int RING_TO_OUTPUT = 8;

  localparam int PORTS        = 8;
  localparam int MAX_BINS     = 128;
  localparam int MAX_LINES    = 16384;
  localparam int MAX_RECORDS  = 2048;
  localparam int MAX_REGS     = 256;
  localparam int ACCESS_LIMIT = 1000;
  localparam int PIPE_SLACK   = 24;

  localparam logic [15:0] TOP_ID          = 16'h8000;
  localparam logic [15:0] TOP_SCRATCH     = 16'h8001;
  localparam logic [15:0] TOP_TIMEBASE_LO = 16'h8002;
  localparam logic [15:0] TOP_TIMEBASE_HI = 16'h8003;

  localparam logic [11:0] CONTROL         = 12'h000;
  localparam logic [11:0] TRAIN_THRESHOLD = 12'h001;
  localparam logic [11:0] IDLE_LIMIT      = 12'h002;
  localparam logic [11:0] HIST_NOMINAL    = 12'h003;
  localparam logic [11:0] HIST_SHIFT      = 12'h004;
  localparam logic [11:0] STATUS          = 12'h005;
  localparam logic [11:0] COUNTER_BASE    = 12'h010;
  localparam logic [11:0] BIN_BASE        = 12'h100;

  localparam int VALID_CYCLES     = 0;
  localparam int INVALID_CYCLES   = 1;
  localparam int FRAMES           = 2;
  localparam int FRAME_OCTETS     = 3;
  localparam int SHORT_FRAMES     = 4;
  localparam int LONG_FRAMES      = 5;
  localparam int ABORTED_FRAMES   = 6;
  localparam int ERROR_BLOCKS     = 7;
  localparam int STRAY_TERMINATES = 8;
  localparam int GAPS             = 9;
  localparam int TRAINS           = 10;
  localparam int RING_DROPS       = 11;

  localparam int TRAFFIC_IDLE   = 0;
  localparam int TRAFFIC_CASE   = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_BURST  = 3;
  localparam int TRAFFIC_QUIET  = 4;
  localparam int TRAFFIC_STEADY = 5;
  localparam int TRAFFIC_FRAMES = 6;

  // ------------------------------------------------------------------
  // Block coding
  // ------------------------------------------------------------------

  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_IDLE  = 8'h1E;
  localparam logic [7:0] TYPE_ORDER = 8'h4B;

  function automatic logic [7:0] terminate_type(input int k);
    case (k)
      0:       return 8'h87;
      1:       return 8'h99;
      2:       return 8'hAA;
      3:       return 8'hB4;
      4:       return 8'hCC;
      5:       return 8'hD2;
      6:       return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int terminate_position(input logic [7:0] block_type);
    case (block_type)
      8'h87:   return 0;
      8'h99:   return 1;
      8'hAA:   return 2;
      8'hB4:   return 3;
      8'hCC:   return 4;
      8'hD2:   return 5;
      8'hE1:   return 6;
      8'hFF:   return 7;
      default: return -1;
    endcase
  endfunction

  function automatic int unsigned timebase_of(input longint edge_index);
    if (edge_index < 3)
      return 0;
    return 32'(edge_index - 3);
  endfunction

  // ------------------------------------------------------------------
  // Port model
  // ------------------------------------------------------------------

  class port_model;
    int                 port;
    int                 bin_total;
    int                 threshold;
    int                 idle_limit;
    int                 nominal;
    int                 shift;

    bit                 in_frame;
    bit                 reference_valid;
    bit                 frame_has_gap;
    longint             octet_base;
    longint             last_terminate;
    longint             frame_start;
    int                 frame_gap;
    int unsigned        frame_timebase;
    int                 frame_position;
    longint             idle_run;

    int                 train_frames;
    int unsigned        train_timebase;
    int                 train_position;
    longint             train_start;
    longint             train_end;
    longint             train_octets;
    int                 train_min_gap;
    int                 train_max_gap;

    logic [47:0]        counter [12];
    longint             bin_count [MAX_BINS];
    logic [127:0]       formed [$];

    bit                 log_gaps;
    longint             cycle;
    longint             gap_edges [$];
    int                 gap_bins [$];

    function new(int port_number, int total);
      port = port_number;
      bin_total = total;
      threshold = 32;
      idle_limit = 1024;
      nominal = 20;
      shift = 0;
      restart();
    endfunction

    function void restart();
      log_gaps = 0;
      gap_edges.delete();
      gap_bins.delete();
      in_frame = 0;
      reference_valid = 0;
      frame_has_gap = 0;
      octet_base = 0;
      idle_run = 0;
      train_frames = 0;
      for (int i = 0; i < 12; i++)
        counter[i] = '0;
      for (int b = 0; b < MAX_BINS; b++)
        bin_count[b] = 0;
      formed.delete();
    endfunction

    function void count(int index, longint amount);
      counter[index] = counter[index] + 48'(amount);
    endfunction

    function void close_train();
      logic [127:0] record;
      longint duration;
      if (train_frames >= 4) begin
        duration = train_end - train_start;
        if (duration > 24'hFFFFFF)
          duration = 24'hFFFFFF;
        record[127:125] = 3'(port);
        record[124:93] = train_timebase;
        record[92:87] = 6'(train_position);
        record[86:63] = 24'(duration);
        record[62:48] = (train_frames > 32767) ? 15'h7FFF : 15'(train_frames);
        record[47:24] = (train_octets > 24'hFFFFFF) ? 24'hFFFFFF : 24'(train_octets);
        record[23:12] = 12'(train_min_gap);
        record[11:0] = 12'(train_max_gap);
        formed.push_back(record);
        count(TRAINS, 1);
      end
      train_frames = 0;
    endfunction

    function void abort_frame();
      count(ABORTED_FRAMES, 1);
      close_train();
      reference_valid = 0;
      in_frame = 0;
    endfunction

    function void start_frame(longint octet, int position, int unsigned timebase);
      longint gap;
      int deviation;
      int bin;
      if (in_frame)
        abort_frame();
      frame_has_gap = reference_valid;
      if (reference_valid) begin
        gap = octet - last_terminate + 8;
        if (gap > 65535)
          gap = 65535;
        frame_gap = int'(gap);
        count(GAPS, 1);
        deviation = frame_gap - nominal;
        if (deviation < 0)
          bin = 0;
        else begin
          bin = deviation >> shift;
          if (bin > bin_total - 1)
            bin = bin_total - 1;
        end
        bin_count[bin]++;
        if (log_gaps) begin
          gap_edges.push_back(cycle);
          gap_bins.push_back(bin);
        end
        if (frame_gap > threshold)
          close_train();
      end
      in_frame = 1;
      frame_start = octet;
      frame_timebase = timebase;
      frame_position = position;
    endfunction

    function void end_frame(longint octet);
      longint length;
      if (!in_frame) begin
        count(STRAY_TERMINATES, 1);
        return;
      end
      length = octet - frame_start - 8;
      if (length > 65535)
        length = 65535;
      count(FRAMES, 1);
      count(FRAME_OCTETS, length);
      if (length < 64)
        count(SHORT_FRAMES, 1);
      if (length > 1518)
        count(LONG_FRAMES, 1);
      if (train_frames > 0 && frame_has_gap && frame_gap <= threshold) begin
        train_frames++;
        train_octets += length;
        if (frame_gap < train_min_gap)
          train_min_gap = frame_gap;
        if (frame_gap > train_max_gap)
          train_max_gap = frame_gap;
        train_end = octet;
      end else begin
        close_train();
        train_frames = 1;
        train_timebase = frame_timebase;
        train_position = frame_position;
        train_start = frame_start;
        train_end = octet;
        train_octets = length;
        train_min_gap = 4095;
        train_max_gap = 0;
      end
      reference_valid = 1;
      last_terminate = octet;
      in_frame = 0;
    endfunction

    function void step(bit valid, logic [395:0] data, int unsigned timebase);
      logic [65:0] block;
      logic [7:0] block_type;
      int position;
      longint limit;
      if (!valid) begin
        count(INVALID_CYCLES, 1);
        idle_run++;
        limit = (idle_limit < 1) ? 1 : idle_limit;
        if (idle_run == limit)
          close_train();
        return;
      end
      count(VALID_CYCLES, 1);
      idle_run = 0;
      for (int b = 0; b < 6; b++) begin
        block = data[66*b +: 66];
        block_type = block[9:2];
        if (block[1:0] == 2'b10) begin
        end else if (block[1:0] == 2'b01 && block_type == TYPE_START) begin
          start_frame(octet_base + 8 * b, 8 * b, timebase);
        end else if (block[1:0] == 2'b01 && terminate_position(block_type) >= 0) begin
          position = 8 * b + terminate_position(block_type);
          end_frame(octet_base + position);
        end else if (block[1:0] == 2'b01 && (block_type == TYPE_IDLE || block_type == TYPE_ORDER)) begin
          if (in_frame)
            abort_frame();
        end else begin
          count(ERROR_BLOCKS, 1);
          if (in_frame)
            abort_frame();
        end
      end
      octet_base += 48;

      // running gap close
      if (!in_frame && reference_valid && octet_base - last_terminate + 8 > threshold)
        close_train();
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Traffic source
  // ------------------------------------------------------------------

  class traffic_source;
    int unsigned state;
    int          in_data;
    int          data_left;
    int          gap_left;
    int          idle_left;
    int          error_permille;
    int          idle_permille;
    int          idle_longest;
    int          outage_permille;
    int          outage_length;
    bit          burst;

    function new(int seed);
      state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
      if (state == 0)
        state = 1;
      in_data = 0;
      data_left = 0;
      gap_left = 0;
      idle_left = 0;
      error_permille = 0;
      idle_permille = 0;
      idle_longest = 4;
      outage_permille = 0;
      outage_length = 0;
      burst = 0;
    endfunction

    function int unsigned random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(random() % limit);
    endfunction

    function logic [65:0] control(logic [7:0] block_type);
      logic [31:0] upper;
      logic [31:0] lower;
      upper = random();
      lower = random();
      return {upper, lower[23:0], block_type, 2'b01};
    endfunction

    function logic [65:0] data_block();
      return {random(), random(), 2'b10};
    endfunction

    function logic [65:0] error_block();
      case (below(4))
        0:       return {random(), random(), 2'b00};
        1:       return {random(), random(), 2'b11};
        2:       return control(8'h2D);
        default: return control(8'h66);
      endcase
    endfunction

    function int pick_gap();
      int choice;
      choice = below(100);
      if (choice < 65)
        return below(3);
      if (choice < 92)
        return 3 + below(6);
      return 9 + below(30);
    endfunction

    function int pick_length();
      int choice;
      choice = below(100);
      if (choice < 50)
        return below(3);
      if (choice < 92)
        return 3 + below(40);
      return 185 + below(40);
    endfunction

    function logic [65:0] next_block();
      if (in_data) begin
        if (error_permille > 0 && below(1000) < error_permille) begin
          in_data = 0;
          gap_left = pick_gap();
          if (below(2) == 0)
            return error_block();
          return control(TYPE_IDLE);
        end
        if (error_permille > 0 && below(1000) < error_permille / 2) begin
          data_left = pick_length();
          return control(TYPE_START);
        end
        if (data_left > 0) begin
          data_left--;
          return data_block();
        end
        in_data = 0;
        gap_left = pick_gap();
        return control(terminate_type(below(8)));
      end
      if (gap_left > 0) begin
        gap_left--;
        if (error_permille > 0 && below(1000) < error_permille / 2)
          return control(terminate_type(below(8)));
        if (error_permille > 0 && below(1000) < error_permille / 2)
          return error_block();
        return control(below(4) == 0 ? TYPE_ORDER : TYPE_IDLE);
      end
      in_data = 1;
      data_left = pick_length();
      return control(TYPE_START);
    endfunction

    function void next_cycle(output bit valid, output logic [395:0] data);
      data = '0;
      if (burst) begin
        valid = 1;
        for (int b = 0; b < 6; b += 2) begin
          data[66*b +: 66] = control(TYPE_START);
          data[66*(b+1) +: 66] = control(terminate_type(7));
        end
        return;
      end
      if (idle_left > 0) begin
        idle_left--;
        valid = 0;
        return;
      end
      if (outage_permille > 0 && below(1000) < outage_permille) begin
        idle_left = outage_length - 1;
        valid = 0;
        return;
      end
      if (idle_permille > 0 && below(1000) < idle_permille) begin
        idle_left = below(idle_longest);
        valid = 0;
        return;
      end
      valid = 1;
      for (int b = 0; b < 6; b++)
        data[66*b +: 66] = next_block();
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Directed frames
  // ------------------------------------------------------------------

  // Frames take their lengths and the gaps behind them from the lists in
  // turn, from a given block of the first cycle on. Each length plus its gap must be
  // a multiple of 8, so that every start falls on a block. After the given
  // number of frames the line idles, or one more frame is aborted by an
  // idle block in the last block of a cycle.
  class frame_pattern;
    int      lengths [$];
    int      gaps [$];
    int      entry;
    longint  octet;
    longint  next_start;
    longint  terminate_at;
    bit      in_frame;
    longint  frames_left;
    bit      abort_pending;
    bit      aborting;

    function void start(longint frames, bit abort_at_end, longint first_start = 0);
      entry = 0;
      octet = 0;
      next_start = first_start;
      in_frame = 0;
      frames_left = frames;
      abort_pending = abort_at_end;
      aborting = 0;
    endfunction

    function logic [65:0] next_block();
      logic [65:0] block;
      block = {56'd0, TYPE_IDLE, 2'b01};
      if (in_frame && aborting) begin
        if (octet % 48 == 40 && octet > next_start + 8) begin
          in_frame = 0;
          aborting = 0;
        end else begin
          block = {64'd0, 2'b10};
        end
      end else if (in_frame) begin
        if (terminate_at < octet + 8) begin
          block = {56'd0, terminate_type(int'(terminate_at - octet)), 2'b01};
          in_frame = 0;
          next_start = terminate_at - 8 + gaps[entry];
          entry = (entry + 1) % lengths.size();
        end else begin
          block = {64'd0, 2'b10};
        end
      end else if (octet == next_start && frames_left != 0) begin
        block = {56'd0, TYPE_START, 2'b01};
        in_frame = 1;
        terminate_at = octet + 8 + lengths[entry];
        if (frames_left > 0)
          frames_left--;
      end else if (octet == next_start && abort_pending) begin
        block = {56'd0, TYPE_START, 2'b01};
        in_frame = 1;
        aborting = 1;
        abort_pending = 0;
      end
      octet += 8;
      return block;
    endfunction

    function void next_cycle(output bit valid, output logic [395:0] data);
      valid = 1;
      for (int b = 0; b < 6; b++)
        data[66*b +: 66] = next_block();
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic [33:0]  scan_out;
  logic [395:0] pcs_data [PORTS];
  logic         pcs_valid [PORTS];

  steatite_gap dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (34'd0),
    .scan_out   (scan_out),
    .pcs0_data  (pcs_data[0]),
    .pcs0_valid (pcs_valid[0]),
    .pcs1_data  (pcs_data[1]),
    .pcs1_valid (pcs_valid[1]),
    .pcs2_data  (pcs_data[2]),
    .pcs2_valid (pcs_valid[2]),
    .pcs3_data  (pcs_data[3]),
    .pcs3_valid (pcs_valid[3]),
    .pcs4_data  (pcs_data[4]),
    .pcs4_valid (pcs_valid[4]),
    .pcs5_data  (pcs_data[5]),
    .pcs5_valid (pcs_valid[5]),
    .pcs6_data  (pcs_data[6]),
    .pcs6_valid (pcs_valid[6]),
    .pcs7_data  (pcs_data[7]),
    .pcs7_valid (pcs_valid[7]),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  string        test_name;
  string        case_root;
  string        case_name;
  real          period_ns;
  int           errors = 0;
  int           verbose;
  int           bin_total;

  longint       core_edge;
  int           reset_low_edges;
  longint       reg_edge;
  int           reg_reset_low_edges;
  realtime      core_reset_fall;
  realtime      core_reset_rise;
  bit           core_in_reset;

  int           traffic_mode;
  bit           model_on;
  int           case_line;
  int           case_lines;
  int           case_trailing;
  int           ready_low_first;
  int           ready_low_length;
  longint       case_first_edge;
  realtime      case_start_time;
  realtime      case_end_time;
  bit           case_done;
  longint       burst_cycles;

  longint       pin_valid [PORTS];
  longint       pin_invalid [PORTS];
  longint       request_invalid [PORTS];
  longint       acknowledge_invalid [PORTS];
  longint       valid_counted [PORTS];

  int           ready_mode;
  int unsigned  ready_state;
  longint       ready_low_edge;

  port_model     model [PORTS];
  traffic_source source [PORTS];
  frame_pattern  pattern [PORTS];

  typedef struct {
    logic [127:0] record;
    longint       close_edge;
  } expected_record;

  expected_record expected [PORTS][$];
  logic [127:0]   collected [PORTS][$];
  bit             collect_records;
  logic [31:0]    burst_last_timebase;
  longint         received [PORTS];
  longint         last_transfer_edge;
  longint         offer_edge;
  bit             offer_held;
  logic [127:0]   offer_data;
  int             latency_largest;
  int             latency_smallest;
  int             latency_samples;

  logic [399:0]   stim_memory [PORTS * MAX_LINES];
  logic [159:0]   record_memory [PORTS * MAX_RECORDS];
  logic [47:0]    counter_memory [PORTS * 12];
  logic [63:0]    bin_memory [PORTS * MAX_BINS];
  logic [47:0]    regs_memory [MAX_REGS];
  logic [31:0]    info_memory [8];

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR  %0t  %s", $realtime, message);
  endtask

  task automatic note(input string message);
    if (verbose > 0)
      $display("NOTE   %0t  %s", $realtime, message);
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.313;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  initial begin
    longint limit_ns;
    limit_ns = 600000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR  watchdog after %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Core edge numbering and record stream
  // ------------------------------------------------------------------

  initial begin
    core_edge = -1;
    core_in_reset = 1;
    reset_low_edges = 0;
    last_transfer_edge = -1;
    offer_held = 0;
    latency_largest = -1;
    latency_smallest = 1 << 30;
    latency_samples = 0;
    for (int p = 0; p < PORTS; p++)
      received[p] = 0;
  end

  // The reset reaches the collector's registers at the third edge after
  // rst_n falls, so rec_valid must be low from then on.
  always @(posedge clk) begin
    if (reset_low_edges >= 3 || (core_edge >= 0 && core_edge < 4)) begin
      if (rec_valid !== 1'b0)
        fail("rec_valid not low during core reset");
      offer_held = 0;
    end else if (core_edge >= 0) begin
      if (offer_held) begin
        if (rec_valid !== 1'b1)
          fail("rec_valid dropped before transfer");
        else if (rec_data !== offer_data)
          fail("rec_data changed before transfer");
      end
      if (rec_valid === 1'b1 && !offer_held)
        offer_edge = core_edge;
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        take_record(rec_data, offer_edge);
        last_transfer_edge = core_edge;
        offer_held = 0;
      end else if (rec_valid === 1'b1) begin
        offer_held = 1;
        offer_data = rec_data;
      end
      if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
        fail("rec_valid unknown");
    end

    if (reset_low_edges == 4) begin
      for (int p = 0; p < PORTS; p++)
        expected[p].delete();
    end

    if (!rst_n) begin
      core_edge = -1;
      reset_low_edges++;
    end else begin
      core_edge++;
      reset_low_edges = 0;
      if (core_edge == 4)
        core_in_reset = 0;
    end
  end

  task automatic take_record(input logic [127:0] record, input longint first_edge);
    int port;
    expected_record entry;
    logic [127:0] wanted;
    int latency;
    port = int'(record[127:125]);
    received[port]++;
    if (collect_records) begin
      collected[port].push_back(record);
      return;
    end
    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d: record %0d not expected: %h", port, received[port], record));
      return;
    end
    entry = expected[port].pop_front();
    wanted = entry.record;
    if (record !== wanted) begin
      fail($sformatf("port %0d: record %0d is %h, expected %h", port, received[port], record, wanted));
      return;
    end
    note($sformatf("port %0d: record %0d matched, offered at %0d", port, received[port], first_edge));
    if (entry.close_edge >= 0 && last_transfer_edge < entry.close_edge && ready_low_edge < entry.close_edge) begin
      latency = int'(first_edge - entry.close_edge) - 1 - RING_TO_OUTPUT;
      latency_samples++;
      if (latency > latency_largest)
        latency_largest = latency;
      if (latency < latency_smallest)
        latency_smallest = latency;
    end
  endtask

  // ------------------------------------------------------------------
  // Register side monitor
  // ------------------------------------------------------------------

  logic        previous_ack;
  logic        previous_req;
  logic [31:0] previous_rdata;

  initial begin
    reg_edge = 0;
    reg_reset_low_edges = 0;
    previous_ack = 0;
    previous_req = 0;
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_reset_low_edges >= 2) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack not low during register reset");
      if (reg_rdata !== 32'd0)
        fail("reg_rdata not zero during register reset");
    end else if (reg_rst_n) begin
      if (reg_ack === 1'b1 && !previous_ack && !previous_req)
        fail("reg_ack raised without a request");
      if (reg_ack === 1'b1 && previous_ack && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack high");
      if (reg_ack === 1'b1 && reg_write === 1'b1 && reg_req === 1'b1 && reg_rdata !== 32'd0)
        fail("reg_rdata not zero for a write");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail("reg_rdata not zero while reg_ack low");
      if (reg_ack === 1'b0 && previous_ack && previous_req)
        fail("reg_ack lowered while reg_req high");
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_reset_low_edges == 0 && reg_edge > 8)
      fail("reg_ack unknown");
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
    if (!reg_rst_n)
      reg_reset_low_edges++;
    else
      reg_reset_low_edges = 0;
  end

  // Timed at the rise itself, because rst_n falls between reg_clk edges
  realtime acknowledge_rise;

  always @(posedge reg_ack) begin
    acknowledge_rise = $realtime;
    if (core_in_reset)
      fail($sformatf("reg_ack raised %0.3f ns after the fall of rst_n, before E4", $realtime - core_reset_fall));
  end

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    core_in_reset = 1;
  end

  always @(posedge rst_n)
    core_reset_rise = $realtime;

  // ------------------------------------------------------------------
  // Stimulus drive
  // ------------------------------------------------------------------

  initial begin
    traffic_mode = TRAFFIC_IDLE;
    model_on = 0;
    ready_mode = 0;
    ready_state = 32'h1234567;
    ready_low_edge = -1;
    rec_ready = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      pcs_data[p] = '0;
      pcs_valid[p] = 1'b0;
      pin_valid[p] = 0;
      pin_invalid[p] = 0;
    end
  end

  always @(negedge clk) begin
    bit valid;
    logic [395:0] data;
    logic [399:0] line;
    expected_record entry;
    int unsigned timebase;

    timebase = timebase_of(core_edge);

    // record stream ready, held low over the case's window
    if (traffic_mode == TRAFFIC_CASE && ready_low_length > 0)
      ready_mode = (case_line >= ready_low_first && case_line < ready_low_first + ready_low_length) ? 1 : 0;
    if (ready_mode == 0) begin
      rec_ready = 1'b1;
    end else if (ready_mode == 1) begin
      rec_ready = 1'b0;
    end else begin
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      rec_ready = (ready_state[2:0] != 3'd0);
    end
    if (!rec_ready)
      ready_low_edge = core_edge;

    // case line zero sets the timebase of every record
    if (traffic_mode == TRAFFIC_CASE && case_line == 0) begin
      case_first_edge = core_edge;
      case_start_time = $realtime;
      load_expected_records(timebase);
    end

    for (int p = 0; p < PORTS; p++) begin
      valid = 0;
      data = '0;
      case (traffic_mode)
        TRAFFIC_CASE: begin
          if (case_line < case_lines) begin
            line = stim_memory[p * MAX_LINES + case_line];
            valid = line[396];
            data = line[395:0];
          end
        end
        TRAFFIC_RANDOM, TRAFFIC_BURST: begin
          source[p].next_cycle(valid, data);
        end
        TRAFFIC_FRAMES: begin
          pattern[p].next_cycle(valid, data);
        end
        TRAFFIC_QUIET: begin
          valid = 1;
          for (int b = 0; b < 6; b++)
            data[66*b +: 66] = {56'd0, TYPE_IDLE, 2'b01};
        end
        TRAFFIC_STEADY: begin
          valid = 1;
          data[65:0] = {56'd0, TYPE_START, 2'b01};
          data[131:66] = {56'd0, terminate_type(0), 2'b01};
          for (int b = 2; b < 6; b++)
            data[66*b +: 66] = {56'd0, TYPE_IDLE, 2'b01};
        end
        default: begin
        end
      endcase
      pcs_valid[p] = valid;
      pcs_data[p] = data;
      if (core_edge >= 0) begin
        if (valid)
          pin_valid[p]++;
        else
          pin_invalid[p]++;
      end else begin
        pin_valid[p] = 0;
        pin_invalid[p] = 0;
      end
      if (model_on) begin
        model[p].cycle = core_edge;
        model[p].step(valid, data, timebase);
        while (model[p].formed.size() > 0) begin
          entry.record = model[p].formed.pop_front();
          entry.close_edge = core_edge;
          expected[p].push_back(entry);
        end
      end
    end

    if (traffic_mode == TRAFFIC_BURST) begin
      burst_cycles++;
      burst_last_timebase = timebase;
    end

    if (traffic_mode == TRAFFIC_CASE) begin
      case_line++;
      if (case_line == case_lines)
        case_end_time = $realtime + period_ns;
      if (case_line >= case_lines + case_trailing) begin
        traffic_mode = TRAFFIC_IDLE;
        case_done = 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'hA5A5;
    reg_wdata = 32'h5A5A_5A5A;
  end

  // Edge at which the last access saw reg_ack high, one reg_clk edge
  // after its rise
  realtime acknowledge_time;

  // Address, data and direction change on the same edge that raises the
  // request, and take the inverted values once it falls.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = 'x;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    for (int p = 0; p < PORTS; p++)
      request_invalid[p] = pin_invalid[p];
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        acknowledge_time = $realtime;
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    for (int p = 0; p < PORTS; p++)
      acknowledge_invalid[p] = pin_invalid[p];
    reg_req <= 1'b0;
    reg_write <= ~write;
    reg_addr <= ~address;
    reg_wdata <= ~wdata;
    done = 1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0 || !reg_rst_n)
        break;
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail("reg_ack stuck high");
        return;
      end
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    reg_access(1, address, wdata, rdata, done);
    if (!done)
      fail($sformatf("write of %h not completed", address));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    reg_access(0, address, 32'hDEAD_BEEF, rdata, done);
    if (!done)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== wanted)
      fail($sformatf("%s: read %h at %h, expected %h", what, value, address, wanted));
  endtask

  function automatic logic [15:0] port_address(input int port, input logic [11:0] offset);
    return {4'(port), offset};
  endfunction

  task automatic read_wide(input int port, input logic [11:0] low_offset, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(port_address(port, low_offset), low);
    reg_read_word(port_address(port, low_offset + 12'd1), high);
    value = {high, low};
  endtask

  task automatic configure(input int port, input logic [11:0] offset, input logic [31:0] value);
    reg_write_word(port_address(port, offset), value);
    case (offset)
      TRAIN_THRESHOLD: model[port].threshold = int'(value[11:0]);
      IDLE_LIMIT:      model[port].idle_limit = int'(value[15:0]);
      HIST_NOMINAL:    model[port].nominal = int'(value[15:0]);
      HIST_SHIFT:      model[port].shift = int'(value[2:0]);
      default: begin
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Traffic stops as the reset ends, so the first counted cycle is known
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    traffic_mode = TRAFFIC_IDLE;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_edges(input longint count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_core_free();
    while (core_edge < 40)
      @(posedge clk);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core_edges(12);
    repeat (5)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_free();
  endtask

  task automatic read_bins_total();
    logic [31:0] id;
    reg_read_word(TOP_ID, id);
    if (id[31:16] !== 16'h5347 || !(id[15:0] inside {16'd32, 16'd64, 16'd96, 16'd128})) begin
      fail($sformatf("ID reads %h", id));
      bin_total = 64;
    end else begin
      bin_total = int'(id[15:0]);
    end
  endtask

  // ------------------------------------------------------------------
  // Result checks
  // ------------------------------------------------------------------

  function automatic string counter_name(input int index);
    case (index)
      VALID_CYCLES:     return "VALID_CYCLES";
      INVALID_CYCLES:   return "INVALID_CYCLES";
      FRAMES:           return "FRAMES";
      FRAME_OCTETS:     return "FRAME_OCTETS";
      SHORT_FRAMES:     return "SHORT_FRAMES";
      LONG_FRAMES:      return "LONG_FRAMES";
      ABORTED_FRAMES:   return "ABORTED_FRAMES";
      ERROR_BLOCKS:     return "ERROR_BLOCKS";
      STRAY_TERMINATES: return "STRAY_TERMINATES";
      GAPS:             return "GAPS";
      TRAINS:           return "TRAINS";
      RING_DROPS:       return "RING_DROPS";
      default:          return "unknown";
    endcase
  endfunction

  // Invalid cycles go on counting while the bench reads, so that counter is
  // held between the pin count at the request, less the pipeline, and the
  // pin count at the acknowledge.
  task automatic check_counters(input int port, input logic [47:0] wanted [12]);
    logic [31:0] low;
    logic [31:0] high;
    longint lowest;
    longint highest;
    for (int i = 0; i < 12; i++) begin
      reg_read_word(port_address(port, COUNTER_BASE + 12'(2 * i)), low);
      lowest = request_invalid[port] - PIPE_SLACK;
      highest = acknowledge_invalid[port];
      reg_read_word(port_address(port, COUNTER_BASE + 12'(2 * i + 1)), high);
      if (high[31:16] !== 16'd0)
        fail($sformatf("port %0d %s: high word %h has bits above 47", port, counter_name(i), high));
      if (i == VALID_CYCLES)
        valid_counted[port] = longint'({high[15:0], low});
      if (i == INVALID_CYCLES) begin
        if (longint'({high[15:0], low}) < lowest || longint'({high[15:0], low}) > highest)
          fail($sformatf("port %0d INVALID_CYCLES %0d outside %0d to %0d", port, {high[15:0], low}, lowest, highest));
      end else if ({high[15:0], low} !== wanted[i]) begin
        fail($sformatf("port %0d %s: read %0d, expected %0d", port, counter_name(i), {high[15:0], low}, wanted[i]));
      end
    end
  endtask

  task automatic check_bins(input int port, input longint wanted [MAX_BINS]);
    logic [63:0] value;
    for (int b = 0; b < bin_total; b++) begin
      read_wide(port, BIN_BASE + 12'(2 * b), value);
      if (value !== 64'(wanted[b]))
        fail($sformatf("port %0d bin %0d: read %0d, expected %0d", port, b, value, wanted[b]));
    end
  endtask

  task automatic check_status_idle(input int port);
    logic [31:0] value;
    reg_read_word(port_address(port, STATUS), value);
    if (value !== 32'd0)
      fail($sformatf("port %0d STATUS %h after drain, expected 0", port, value));
  endtask

  task automatic wait_records(input int limit);
    int waited;
    int outstanding;
    waited = 0;
    forever begin
      outstanding = 0;
      for (int p = 0; p < PORTS; p++)
        outstanding += expected[p].size();
      if (outstanding == 0 || waited >= limit)
        break;
      @(posedge clk);
      waited++;
    end
    wait_core_edges(64);
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() > 0)
        fail($sformatf("port %0d: %0d records missing, next %h", p, expected[p].size(), expected[p][0].record));
  endtask

  // Bins of every port, or of the first and last port only
  task automatic check_model_results(input bit every_bin);
    logic [47:0] wanted [12];
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 12; i++)
        wanted[i] = model[p].counter[i];
      check_counters(p, wanted);
      if (every_bin || p == 0 || p == PORTS - 1)
        check_bins(p, model[p].bin_count);
      check_status_idle(p);
    end
  endtask

  task automatic start_model();
    for (int p = 0; p < PORTS; p++) begin
      model[p].restart();
      expected[p].delete();
    end
    model_on = 1;
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic load_case();
    for (int i = 0; i < PORTS * MAX_RECORDS; i++)
      record_memory[i] = '1;
    for (int i = 0; i < MAX_REGS; i++)
      regs_memory[i] = '1;
    for (int i = 0; i < 8; i++)
      info_memory[i] = '0;
    $readmemh(case_file("info.hex"), info_memory);
    $readmemh(case_file("regs.hex"), regs_memory);
    case_lines = int'(info_memory[0]);
    case_trailing = int'(info_memory[2]);
    if (case_lines < 1 || case_lines > MAX_LINES)
      $fatal(1, "case %s: %0d lines, bench holds %0d", case_name, case_lines, MAX_LINES);
    if (int'(info_memory[1]) != bin_total)
      fail($sformatf("case %s assumes %0d bins, design has %0d", case_name, info_memory[1], bin_total));
    ready_low_first = int'(info_memory[3]);
    ready_low_length = int'(info_memory[4]);
    for (int p = 0; p < PORTS; p++) begin
      $readmemh(case_file($sformatf("stim_p%0d.hex", p)), stim_memory, p * MAX_LINES, p * MAX_LINES + case_lines - 1);
      $readmemh(case_file($sformatf("records_p%0d.hex", p)), record_memory, p * MAX_RECORDS);
      $readmemh(case_file($sformatf("counters_p%0d.hex", p)), counter_memory, p * 12, p * 12 + 11);
      $readmemh(case_file($sformatf("bins_p%0d.hex", p)), bin_memory, p * MAX_BINS, p * MAX_BINS + bin_total - 1);
    end
  endtask

  // Expected records enter the queues when line 0 is driven, with start_cycle
  // moved from line numbers to the timebase.
  function automatic void load_expected_records(input int unsigned first_timebase);
    expected_record entry;
    logic [159:0] line;
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
      for (int r = 0; r < MAX_RECORDS; r++) begin
        line = record_memory[p * MAX_RECORDS + r];
        if (line === '1)
          break;
        if (r == MAX_RECORDS - 1)
          $fatal(1, "port %0d: more than %0d records in case", p, MAX_RECORDS - 1);
        entry.record = line[127:0];
        entry.record[124:93] = line[124:93] + first_timebase;
        entry.close_edge = case_first_edge + longint'(line[159:128]);
        if (line[127:125] != 3'(p)) begin
          errors++;
          $display("ERROR  case record of port %0d carries port %0d", p, line[127:125]);
        end
        expected[p].push_back(entry);
      end
    end
  endfunction

  task automatic run_case();
    logic [47:0] wanted [12];
    longint invalid_lines;
    int register_index;
    logic [399:0] line;
    real rate;
    real smallest_rate;

    load_case();

    // register writes
    for (register_index = 0; register_index < MAX_REGS; register_index++) begin
      if (regs_memory[register_index] === '1)
        break;
      reg_write_word(regs_memory[register_index][47:32], regs_memory[register_index][31:0]);
    end

    // traffic
    case_line = 0;
    case_done = 0;
    @(negedge clk);
    traffic_mode = TRAFFIC_CASE;
    wait (case_done);
    ready_mode = 0;
    wait_records(4 * MAX_RECORDS);

    // counters and bins
    for (int p = 0; p < PORTS; p++) begin
      invalid_lines = 0;
      for (int i = 0; i < case_lines; i++) begin
        line = stim_memory[p * MAX_LINES + i];
        if (!line[396])
          invalid_lines++;
      end
      invalid_lines += case_trailing;
      for (int i = 0; i < 12; i++)
        wanted[i] = counter_memory[p * 12 + i];
      if (longint'(wanted[INVALID_CYCLES]) != invalid_lines)
        fail($sformatf("case port %0d: INVALID_CYCLES %0d, stimulus has %0d", p, wanted[INVALID_CYCLES], invalid_lines));
      check_counters(p, wanted);
      begin
        longint wanted_bins [MAX_BINS];
        for (int b = 0; b < MAX_BINS; b++)
          wanted_bins[b] = (b < bin_total) ? longint'(bin_memory[p * MAX_BINS + b]) : 0;
        check_bins(p, wanted_bins);
      end
      check_status_idle(p);
    end

    // figures
    if (test_name == "workload") begin
      smallest_rate = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        rate = real'(valid_counted[p]) * 384.0 / (case_end_time - case_start_time);
        if (rate < smallest_rate)
          smallest_rate = rate;
      end
      $display("FIGURE line_gbps %0.2f", smallest_rate);
      if (latency_samples == 0)
        fail("no record without contention, so no latency figure");
      else
        $display("FIGURE record_latency_cycles %0d", latency_largest);
    end
  endtask

  // ------------------------------------------------------------------
  // Directed runs
  // ------------------------------------------------------------------

  task automatic setup_sources(input int error_permille, input int idle_permille);
    for (int p = 0; p < PORTS; p++) begin
      source[p] = new(p + 1);
      source[p].error_permille = error_permille;
      source[p].idle_permille = idle_permille;
    end
  endtask

  task automatic stop_traffic(input int quiet_cycles);
    @(negedge clk);
    traffic_mode = TRAFFIC_QUIET;
    repeat (quiet_cycles)
      @(negedge clk);
    traffic_mode = TRAFFIC_IDLE;
    wait_core_edges(8);
  endtask

  // Random traffic on every port with errors, outages and a busy stream
  task automatic run_traffic();
    setup_sources(8, 6);
    for (int p = 0; p < PORTS; p++) begin
      configure(p, TRAIN_THRESHOLD, 32'(24 + 4 * p));
      configure(p, IDLE_LIMIT, (p == 3) ? 32'd0 : 32'(40 + 7 * p));
      configure(p, HIST_NOMINAL, 32'(12 + p));
      configure(p, HIST_SHIFT, 32'(p % 8));
      source[p].outage_permille = 3;
      source[p].outage_length = 40 + 7 * p + (p % 3) - 1;
    end
    reg_expect(port_address(2, TRAIN_THRESHOLD), 32'd32, "threshold readback");
    reg_expect(port_address(6, HIST_SHIFT), 32'd6, "shift readback");
    start_model();
    ready_mode = 2;
    @(negedge clk);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core_edges(6000);
    stop_traffic(4);
    ready_mode = 0;
    wait_records(4000);
    model_on = 0;
    check_model_results(1);
  endtask

  // Histogram runs
  task automatic read_counter(input int port, input int index, output longint value);
    logic [63:0] wide;
    read_wide(port, COUNTER_BASE + 12'(2 * index), wide);
    value = longint'(wide[47:0]);
  endtask

  task automatic read_bin(input int port, input int bin, output longint value);
    logic [63:0] wide;
    read_wide(port, BIN_BASE + 12'(2 * bin), wide);
    value = longint'(wide);
  endtask

  task automatic check_bin_window(input int port, input longint value, input longint since_late,
                                  input longint since_early, input string what);
    longint lowest;
    longint highest;
    lowest = 3 * (since_late - PIPE_SLACK);
    highest = 3 * (since_early + 64 + PIPE_SLACK);
    if (value < lowest || value > highest)
      fail($sformatf("port %0d %s: bin 5 holds %0d, expected %0d to %0d", port, what, value, lowest, highest));
  endtask

  task automatic start_bursts();
    setup_sources(0, 0);
    for (int p = 0; p < PORTS; p++)
      source[p].burst = 1;
    collect_records = 1;
  endtask

  task automatic resume_bursts();
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_address(p, HIST_NOMINAL), (p < 3) ? 32'd4 : 32'(p - 2));
    burst_cycles = 0;
    @(negedge clk);
    traffic_mode = TRAFFIC_BURST;
    wait_core_edges(200);
  endtask

  task automatic check_status_end();
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, STATUS), status);
      if (status !== 32'd0)
        fail($sformatf("port %0d STATUS %h at the end", p, status));
    end
    collect_records = 0;
  endtask

  // A train of frames of 64 octets behind gaps of 16 on every port, which
  // passes the saturation of the frame count, then a frame aborted by an
  // idle block in the last block of its cycle. The abort must close the
  // train in its own cycle: the line then idles with pcs_valid high, which
  // closes nothing else. A late close shows in the record latency.
  task automatic long_train_and_abort();
    longint frames;
    longint earlier [PORTS];
    frames = 32800;
    for (int p = 0; p < PORTS; p++) begin
      pattern[p].lengths = '{64};
      pattern[p].gaps = '{16};
      pattern[p].start(frames, 1);
      earlier[p] = received[p];
    end
    start_model();
    @(negedge clk);
    traffic_mode = TRAFFIC_FRAMES;
    wait_core_edges(frames * 80 / 48 + 20);
    wait_records(200);
    for (int p = 0; p < PORTS; p++)
      if (received[p] != earlier[p] + 1)
        fail($sformatf("port %0d: %0d records from a train of %0d frames", p, received[p] - earlier[p], frames));

    // A train of five, then a frame behind a gap above TRAIN_THRESHOLD,
    // whose start is the last event of its cycle and closes the train there.
    // The ports start 24 cycles apart, so that no record meets another.
    for (int p = 0; p < PORTS; p++) begin
      pattern[p].lengths = '{64, 64, 64, 64, 64};
      pattern[p].gaps = '{16, 16, 16, 16, 40};
      pattern[p].start(6, 0, 48 * 24 * p);
    end
    wait_core_edges(24 * PORTS + 20);
    wait_records(200);
    stop_traffic(1);
    model_on = 0;
  endtask

  // Trains of four frames of 64 octets, seven a port, while rec_ready is
  // held low, so that every port's link buffer holds two records and its
  // ring more. Then trains of frames behind gaps of 600 to 4095 octets,
  // with TRAIN_THRESHOLD at its largest, whose records carry those gaps.
  task automatic backlog_and_wide_gaps();
    for (int p = 0; p < PORTS; p++) begin
      pattern[p].lengths = '{64, 64, 64, 64};
      pattern[p].gaps = '{16, 16, 16, 40};
      pattern[p].start(28, 0);
    end
    start_model();
    ready_mode = 1;
    @(negedge clk);
    traffic_mode = TRAFFIC_FRAMES;
    wait_core_edges(100);
    ready_mode = 0;
    wait_records(400);
    stop_traffic(1);

    for (int p = 0; p < PORTS; p++) begin
      configure(p, TRAIN_THRESHOLD, 32'd4095);
      pattern[p].lengths = '{64, 71, 69, 66, 65, 64};
      pattern[p].gaps = '{600, 1377, 2091, 3070, 4095, 40000};
      pattern[p].start(7, 0);
    end
    @(negedge clk);
    traffic_mode = TRAFFIC_FRAMES;
    wait_core_edges((600 + 1377 + 2091 + 3070 + 4095 + 400) / 48 + 60);
    wait_records(200);
    stop_traffic(1);
    for (int p = 0; p < PORTS; p++)
      configure(p, TRAIN_THRESHOLD, 32'd32);
    model_on = 0;
  endtask

  // Reads of a bin that the drain may hold in flight, on every port. Each
  // port bins one gap a cycle into bin 5 and reads it 32 times while it
  // counts, which moves the read through the drain's slots. The bin must
  // then equal GAPS, cleared with it.
  task automatic reads_in_flight();
    logic [31:0] value;
    logic [31:0] gaps;
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_address(p, HIST_NOMINAL), 32'd43);
    @(negedge clk);
    traffic_mode = TRAFFIC_STEADY;
    wait_core_edges(20);
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_address(p, CONTROL), 32'd3);
    for (int p = 0; p < PORTS; p++)
      for (int read = 0; read < 32; read++)
        reg_read_word(port_address(p, BIN_BASE + 12'd10), value);
    @(negedge clk);
    traffic_mode = TRAFFIC_IDLE;
    wait_core_edges(PIPE_SLACK);
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, COUNTER_BASE + 12'(2 * GAPS)), gaps);
      reg_read_word(port_address(p, BIN_BASE + 12'd10), value);
      if (value !== gaps)
        fail($sformatf("port %0d: bin 5 holds %0d after reads in traffic, GAPS %0d", p, value, gaps));
    end
  endtask

  // Every bit of HIST_NOMINAL, once set and once clear, in the first gap
  // slot: after a clear, a frame behind a gap 10 octets above the nominal
  // gap must fill bin 10. The gap in front of the first frame is far below
  // the nominal gap, so it falls into bin 0.
  task automatic nominal_bits();
    logic [31:0] value;
    int nominal;
    for (int round = 0; round < 2; round++) begin
      nominal = (round == 0) ? 16'hAAAA : 16'h5555;
      for (int p = 0; p < PORTS; p++) begin
        reg_write_word(port_address(p, HIST_NOMINAL), 32'(nominal));
        reg_write_word(port_address(p, CONTROL), 32'd1);
        pattern[p].lengths = '{64 + (8 - (nominal + 10) % 8) % 8, 64};
        pattern[p].gaps = '{nominal + 10, 16};
        pattern[p].start(2, 0);
      end
      @(negedge clk);
      traffic_mode = TRAFFIC_FRAMES;
      wait_core_edges((nominal + 300) / 48);
      stop_traffic(1);
      for (int p = 0; p < PORTS; p++) begin
        reg_read_word(port_address(p, BIN_BASE + 12'd20), value);
        if (value !== 32'd1)
          fail($sformatf("port %0d: bin 10 holds %0d after a gap of HIST_NOMINAL %h plus 10", p, value, nominal));
      end
    end
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_address(p, HIST_NOMINAL), 32'd20);
  endtask

  // Clears of every port and bin in traffic. Each target bin of a round is
  // hit in every cycle where its gap fits into one cycle, so its increment
  // and its pre-count are pending when CONTROL clears both the bins and
  // GAPS. GAPS then tells which gaps of the model's log the clear kept, and
  // each bin must hold exactly those of its own.
  typedef struct {
    int nominal;
    int count;
    int bin_numbers [3];
  } clear_target;

  bit covered_increment [PORTS][MAX_BINS];
  bit covered_precount [PORTS][MAX_BINS];

  // One to three frames a cycle, or one frame every 56 or 64 octets for a
  // gap that does not fit into a cycle
  function automatic void pattern_for(input int port, input clear_target target);
    int gap;
    int span;
    pattern[port].lengths.delete();
    pattern[port].gaps.delete();
    for (int i = 0; i < target.count; i++) begin
      gap = target.bin_numbers[i] + target.nominal;
      if (target.count == 3)
        span = 16;
      else if (target.count == 2)
        span = (target.bin_numbers[1] + target.nominal <= 24) ? 24 : 16 * (i + 1);
      else if (gap <= 48)
        span = 48;
      else
        span = (gap + 7) / 8 * 8;
      pattern[port].gaps.push_back(gap);
      pattern[port].lengths.push_back(span - gap);
    end
    pattern[port].start(-1, 0);
  endfunction

  function automatic bit gap_in_cycle(input int port, input int bin, input longint cycle);
    for (int i = 0; i < model[port].gap_bins.size(); i++)
      if (model[port].gap_edges[i] == cycle && model[port].gap_bins[i] == bin)
        return 1;
    return 0;
  endfunction

  task automatic check_clear_cut(input int port, input clear_target target);
    logic [31:0] gaps_read;
    logic [31:0] value;
    int total;
    int first;
    longint cut_before;
    longint cut_after;
    int wanted [MAX_BINS];
    bit read_it [MAX_BINS];
    bit pending [MAX_BINS];

    reg_read_word(port_address(port, COUNTER_BASE + 12'(2 * GAPS)), gaps_read);
    total = model[port].gap_bins.size();
    if (gaps_read == 0 || gaps_read >= total) begin
      fail($sformatf("port %0d: GAPS %0d after a clear in traffic of %0d gaps", port, gaps_read, total));
      return;
    end
    first = total - int'(gaps_read);
    cut_before = model[port].gap_edges[first - 1];
    cut_after = model[port].gap_edges[first];
    if (cut_before == cut_after)
      fail($sformatf("port %0d: GAPS %0d after a clear splits the gaps of one cycle", port, gaps_read));

    for (int b = 0; b < MAX_BINS; b++) begin
      wanted[b] = 0;
      read_it[b] = 0;
    end
    for (int i = 0; i < target.count; i++)
      read_it[target.bin_numbers[i]] = 1;
    for (int i = first; i < total; i++) begin
      wanted[model[port].gap_bins[i]]++;
      read_it[model[port].gap_bins[i]] = 1;
    end
    for (int b = 0; b < bin_total; b++) begin
      if (read_it[b]) begin
        reg_read_word(port_address(port, BIN_BASE + 12'(2 * b)), value);
        if (value !== 32'(wanted[b]))
          fail($sformatf("port %0d bin %0d holds %0d after a clear in traffic, which kept %0d of its gaps",
                         port, b, value, wanted[b]));
      end
    end

    // The clear falls at the end of one of the cycles from the last dropped
    // gap to the one before the first kept gap. A bin had an increment
    // pending if it had a gap in that cycle, and a pre-count if it had one
    // in the cycle before, whichever cycle it was.
    for (int b = 0; b < MAX_BINS; b++)
      pending[b] = 0;
    for (int i = 0; i < first; i++)
      if (model[port].gap_edges[i] == cut_before)
        pending[model[port].gap_bins[i]] = 1;
    for (int b = 0; b < bin_total; b++) begin
      if (pending[b] && cut_after == cut_before + 1)
        covered_increment[port][b] = 1;
      if (pending[b] && cut_after <= cut_before + 2 && gap_in_cycle(port, b, cut_before - 1))
        covered_precount[port][b] = 1;
    end
  endtask

  // The traffic starts a given number of cycles after an edge of reg_clk
  // and the clears a fixed number of reg_clk cycles after it, so that the
  // delay moves the cut through the cycles of a pattern.
  task automatic clear_round(input clear_target targets [PORTS], input bit active [PORTS], input int delay);
    for (int p = 0; p < PORTS; p++) begin
      model[p].gap_edges.delete();
      model[p].gap_bins.delete();
      if (active[p]) begin
        if (model[p].nominal != targets[p].nominal)
          configure(p, HIST_NOMINAL, 32'(targets[p].nominal));
        pattern_for(p, targets[p]);
      end else begin
        pattern[p].start(0, 0);
      end
    end
    @(posedge reg_clk);
    repeat (delay + 1)
      @(negedge clk);
    traffic_mode = TRAFFIC_FRAMES;
    repeat (5)
      @(posedge reg_clk);
    for (int p = 0; p < PORTS; p++)
      if (active[p])
        reg_write_word(port_address(p, CONTROL), 32'd3);
    @(negedge clk);
    traffic_mode = TRAFFIC_IDLE;
    wait_core_edges(PIPE_SLACK);
    for (int p = 0; p < PORTS; p++)
      if (active[p])
        check_clear_cut(p, targets[p]);
  endtask

  // Bins below 16 take a nominal gap of 9 and the others one of 0, so that
  // neighbouring bins share a round where their gaps fit three or two times
  // into a cycle. Bins left uncovered, whose gaps do not fit into one
  // cycle, get rounds of their own until the cut falls behind one of their
  // gaps.
  task automatic clear_every_bin(input int first_bin, input int last_bin);
    clear_target plan [$];
    clear_target target;
    clear_target targets [PORTS];
    clear_target queue [PORTS][$];
    bit active [PORTS];
    bit any;
    int bin;
    int retries;
    int rounds;

    bin = first_bin;
    while (bin <= last_bin) begin
      target.nominal = (bin < 16) ? 9 : 0;
      target.count = 0;
      while (bin <= last_bin && target.count < 3 && ((bin < 16) ? 9 : 0) == target.nominal
             && (target.count == 0 || bin + target.nominal <= ((target.count == 1) ? 24 : 16))) begin
        target.bin_numbers[target.count] = bin;
        target.count++;
        bin++;
      end
      plan.push_back(target);
    end

    start_model();
    for (int p = 0; p < PORTS; p++) begin
      model[p].log_gaps = 1;
      configure(p, HIST_NOMINAL, 32'(plan[0].nominal));
      queue[p] = plan;
      for (int b = first_bin; b <= last_bin; b++) begin
        covered_increment[p][b] = 0;
        covered_precount[p][b] = 0;
      end
    end

    retries = 0;
    rounds = 0;
    forever begin
      any = 0;
      for (int p = 0; p < PORTS; p++) begin
        active[p] = queue[p].size() > 0;
        if (active[p])
          targets[p] = queue[p].pop_front();
        any |= active[p];
      end
      if (!any) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int b = first_bin; b <= last_bin; b++) begin
            if (!covered_increment[p][b] || !covered_precount[p][b]) begin
              target.nominal = (b + 9 <= 48) ? 9 : 0;
              target.count = 1;
              target.bin_numbers[0] = b;
              queue[p].push_back(target);
            end
          end
          any |= queue[p].size() > 0;
        end
        if (!any || retries == 12)
          break;
        retries++;
        continue;
      end
      clear_round(targets, active, (retries > 0) ? retries % 5 : rounds % 5);
      rounds++;
    end

    for (int p = 0; p < PORTS; p++)
      for (int b = first_bin; b <= last_bin; b++)
        if (!covered_increment[p][b] || !covered_precount[p][b])
          fail($sformatf("port %0d bin %0d: no clear met its %s", p, b,
                         covered_increment[p][b] ? "pre-count" : "increment"));
    wait_records(2000);
    model_on = 0;
  endtask

  // Three gaps a cycle into one bin from reset, and across clears
  task automatic run_hist_clear();
    longint value;
    longint valid_read;
    longint frames_read;
    longint gaps_read;
    longint cycles;
    longint clear_request;
    longint clear_acknowledge;
    logic [127:0] wanted;

    // from the end of reset
    start_bursts();
    @(negedge clk);
    rst_n = 1'b0;
    traffic_mode = TRAFFIC_BURST;
    wait_core_edges(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_edges(3000);

    // pcs_valid has stayed high since before the release
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, INVALID_CYCLES, value);
      if (value != 0)
        fail($sformatf("port %0d after reset: INVALID_CYCLES %0d with pcs_valid held high", p, value));
    end
    stop_traffic(1);
    wait_core_edges(100);
    for (int p = 0; p < PORTS; p += 3) begin
      read_counter(p, VALID_CYCLES, valid_read);
      read_counter(p, FRAMES, frames_read);
      read_counter(p, GAPS, gaps_read);
      cycles = valid_read - 1;
      if (cycles < 2900 || frames_read != 3 * cycles || gaps_read != frames_read - 1)
        fail($sformatf("port %0d after reset: %0d valid, %0d frames, %0d gaps", p, valid_read, frames_read, gaps_read));
      read_bin(p, 0, value);
      if (value != gaps_read)
        fail($sformatf("port %0d after reset: bin 0 holds %0d of %0d gaps", p, value, gaps_read));
      read_bin(p, 1, value);
      if (value != 0)
        fail($sformatf("port %0d after reset: bin 1 holds %0d", p, value));
      wanted[127:125] = 3'(p);
      wanted[124:93] = burst_last_timebase - 32'(cycles) + 32'd1;
      wanted[92:87] = 6'd0;
      wanted[86:63] = 24'(48 * cycles - 1);
      wanted[62:48] = (3 * cycles > 32767) ? 15'h7FFF : 15'(3 * cycles);
      wanted[47:24] = 24'(21 * cycles);
      wanted[23:12] = 12'd9;
      wanted[11:0] = 12'd9;
      if (collected[p].size() != 1)
        fail($sformatf("port %0d after reset: %0d records", p, collected[p].size()));
      else if (collected[p][0] !== wanted)
        fail($sformatf("port %0d after reset: record %h, expected %h", p, collected[p][0], wanted));
    end

    // clear written twice in a row restarts the round
    resume_bursts();
    clear_request = burst_cycles;
    reg_write_word(port_address(1, CONTROL), 32'd1);
    reg_write_word(port_address(1, CONTROL), 32'd1);
    clear_acknowledge = burst_cycles;

    // counter clear alone, and both clears together
    reg_write_word(port_address(2, CONTROL), 32'd2);
    for (int p = 3; p < PORTS; p++)
      reg_write_word(port_address(p, CONTROL), 32'd3);
    wait_core_edges(300);
    stop_traffic(1);
    cycles = burst_cycles;

    read_bin(1, 5, value);
    check_bin_window(1, value, cycles - clear_acknowledge, cycles - clear_request, "after two clears");
    read_bin(1, 0, value);
    if (value != 0)
      fail($sformatf("port 1 bin 0 holds %0d after the clear", value));

    read_counter(2, VALID_CYCLES, valid_read);
    read_counter(2, FRAMES, frames_read);
    read_counter(2, GAPS, gaps_read);
    if (valid_read > cycles + 1 || valid_read < 250 || frames_read > 3 * valid_read || frames_read < 3 * (valid_read - 12)
        || gaps_read > frames_read + 6 || gaps_read + 6 < frames_read)
      fail($sformatf("port 2 after counter clear: %0d valid, %0d frames, %0d gaps", valid_read, frames_read, gaps_read));
    read_bin(2, 5, value);
    if (value != 3 * cycles - 1)
      fail($sformatf("port 2 bin 5 holds %0d, expected %0d", value, 3 * cycles - 1));
    read_bin(2, (bin_total > 53) ? 53 : bin_total - 1, value);
    if (value != 1)
      fail($sformatf("port 2 holds %0d gaps over the pause, expected 1", value));

    for (int p = 3; p < PORTS; p++) begin
      read_counter(p, GAPS, gaps_read);
      read_bin(p, 11 - p, value);
      if (value != gaps_read || gaps_read < 3 * 250 || gaps_read > 3 * cycles)
        fail($sformatf("port %0d after both clears: bin %0d holds %0d, GAPS %0d", p, 11 - p, value, gaps_read));
    end
    check_status_end();

    long_train_and_abort();
    backlog_and_wide_gaps();
    clear_every_bin(0, 39);
  endtask

  // Bin reads across drains and through a clear round
  task automatic run_hist_read();
    longint value;
    longint previous;
    longint cycles;
    longint clear_request;
    longint clear_acknowledge;
    longint read_request;
    longint read_acknowledge;
    logic [31:0] status;

    start_bursts();
    resume_bursts();
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      read_request = burst_cycles;
      read_bin(0, 5, value);
      read_acknowledge = burst_cycles;
      if (value <= previous || value < 3 * (read_request - PIPE_SLACK) || value > 3 * read_acknowledge)
        fail($sformatf("bin 5 read %0d after %0d, %0d to %0d cycles of traffic", value, previous, read_request, read_acknowledge));
      previous = value;
    end

    clear_request = burst_cycles;
    reg_write_word(port_address(0, CONTROL), 32'd1);
    clear_acknowledge = burst_cycles;
    reg_read_word(port_address(0, STATUS), status);
    note($sformatf("status after clear %h", status));
    read_request = burst_cycles;
    read_bin(0, 5, value);
    read_acknowledge = burst_cycles;
    check_bin_window(0, value, read_request - clear_acknowledge, read_acknowledge - clear_request, "in the clear round");
    previous = value;
    for (int i = 0; i < 12; i++) begin
      read_request = burst_cycles;
      read_bin(0, 5, value);
      read_acknowledge = burst_cycles;
      if (value <= previous)
        fail($sformatf("bin 5 read %0d after %0d", value, previous));
      check_bin_window(0, value, read_request - clear_acknowledge, read_acknowledge - clear_request, "across drains");
      previous = value;
    end

    wait_core_edges(300);
    stop_traffic(1);
    cycles = burst_cycles;
    read_bin(0, 5, value);
    check_bin_window(0, value, cycles - clear_acknowledge, cycles - clear_request, "at the end");
    read_bin(3, 8, value);
    if (value != 3 * cycles - 1)
      fail($sformatf("port 3 bin 8 holds %0d, expected %0d", value, 3 * cycles - 1));
    check_status_end();

    clear_every_bin(40, 63);
    reads_in_flight();
    nominal_bits();
  endtask

  // Register map, reserved space and snapshots
  task automatic run_register_port();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint earliest;
    longint latest;

    reg_expect(TOP_ID, 32'h5347_0000 + 32'(bin_total), "ID");
    reg_expect(TOP_SCRATCH, 32'd0, "SCRATCH after reset");
    reg_write_word(TOP_SCRATCH, 32'hC001_D00D);
    reg_expect(TOP_SCRATCH, 32'hC001_D00D, "SCRATCH");
    reg_write_word(TOP_SCRATCH, 32'h0FF1_CE00);
    reg_expect(TOP_SCRATCH, 32'h0FF1_CE00, "SCRATCH");
    reg_write_word(TOP_ID, 32'h0);
    reg_expect(TOP_ID, 32'h5347_0000 + 32'(bin_total), "ID after a write");

    // unmapped selects and addresses
    for (int select = 9; select < 16; select++) begin
      reg_write_word({4'(select), 12'h001}, 32'hFFFF_FFFF);
      reg_expect({4'(select), 12'h001}, 32'd0, "unmapped select");
    end
    reg_expect(16'h8004, 32'd0, "top unmapped");
    reg_expect(16'h8FFF, 32'd0, "top unmapped");
    reg_write_word(16'h8FFF, 32'hFFFF_FFFF);
    reg_expect(TOP_SCRATCH, 32'h0FF1_CE00, "SCRATCH after unmapped write");

    // A high word read before any low word returns the snapshot, whatever
    // it holds, and writes to low words must leave it as it is.
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, COUNTER_BASE + 12'd1), high);
      reg_write_word(port_address(p, COUNTER_BASE + 2 * VALID_CYCLES), 32'd0);
      reg_write_word(port_address(p, BIN_BASE), 32'd0);
      reg_read_word(port_address(p, BIN_BASE + 12'd1), value);
      if (value !== high)
        fail($sformatf("port %0d: snapshot %h changed to %h by writes to low words", p, high, value));
    end

    // partition fields
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_address(p, CONTROL), 32'd0, "CONTROL");
      reg_expect(port_address(p, TRAIN_THRESHOLD), 32'd32, "TRAIN_THRESHOLD reset");
      reg_expect(port_address(p, IDLE_LIMIT), 32'd1024, "IDLE_LIMIT reset");
      reg_expect(port_address(p, HIST_NOMINAL), 32'd20, "HIST_NOMINAL reset");
      reg_expect(port_address(p, HIST_SHIFT), 32'd0, "HIST_SHIFT reset");
      reg_expect(port_address(p, STATUS), 32'd0, "STATUS reset");
      reg_write_word(port_address(p, TRAIN_THRESHOLD), 32'hFFFF_F000 | 32'(p * 291));
      reg_write_word(port_address(p, IDLE_LIMIT), 32'hFFFF_0000 | 32'(p * 4099 + 1));
      reg_write_word(port_address(p, HIST_NOMINAL), 32'hABCD_0000 | 32'(65535 - p));
      reg_write_word(port_address(p, HIST_SHIFT), 32'hFFFF_FFF8 | 32'(7 - p % 8));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_address(p, TRAIN_THRESHOLD), 32'(p * 291), "TRAIN_THRESHOLD width");
      reg_expect(port_address(p, IDLE_LIMIT), 32'(p * 4099 + 1), "IDLE_LIMIT width");
      reg_expect(port_address(p, HIST_NOMINAL), 32'(65535 - p), "HIST_NOMINAL width");
      reg_expect(port_address(p, HIST_SHIFT), 32'(7 - p % 8), "HIST_SHIFT width");
      reg_expect(port_address(p, 12'h006), 32'd0, "partition unmapped");
      reg_expect(port_address(p, 12'h028), 32'd0, "partition after counters");
      reg_expect(port_address(p, BIN_BASE + 12'(2 * bin_total)), 32'd0, "partition after the bins");
      reg_expect(port_address(p, 12'hFFF), 32'd0, "partition top address");
    end

    // a write to a counter answers zero and changes nothing
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, COUNTER_BASE + 2 * INVALID_CYCLES), low);
      if (low === 32'd0)
        fail($sformatf("port %0d: INVALID_CYCLES zero after idle cycles", p));
      reg_write_word(port_address(p, COUNTER_BASE + 2 * INVALID_CYCLES), 32'd0);
      reg_read_word(port_address(p, COUNTER_BASE + 2 * INVALID_CYCLES), value);
      if (value < low)
        fail($sformatf("port %0d: INVALID_CYCLES fell from %0d to %0d after a write", p, low, value));
    end

    // timebase lies between request and acknowledge
    for (int i = 0; i < 4; i++) begin
      earliest = timebase_of(core_edge);
      reg_read_word(TOP_TIMEBASE_LO, low);
      latest = timebase_of(core_edge);
      reg_read_word(TOP_TIMEBASE_HI, high);
      if (high !== 32'd0 || low < earliest || low > latest)
        fail($sformatf("TIMEBASE %h_%h outside %0d to %0d", high, low, earliest, latest));
    end

    // snapshot follows the last low word of the partition
    reg_read_word(port_address(1, COUNTER_BASE + 2 * INVALID_CYCLES), low);
    reg_read_word(port_address(1, BIN_BASE + 2), value);
    reg_expect(port_address(1, COUNTER_BASE + 12'd1), 32'd0, "snapshot after a bin read");
    reg_expect(port_address(1, BIN_BASE + 12'd7), 32'd0, "snapshot read twice");
    reg_read_word(TOP_TIMEBASE_LO, low);
    reg_expect(port_address(1, COUNTER_BASE + 12'd3), 32'd0, "partition snapshot after a top read");
    reg_expect(TOP_TIMEBASE_HI, 32'd0, "top snapshot");
  endtask

  // Slow access for the sweeps
  task automatic sweep_access_length(output int core_cycles);
    logic [31:0] value;
    longint start;
    start = core_edge;
    reg_read_word(port_address(5, BIN_BASE + 2 * 3), value);
    core_cycles = int'(core_edge - start);
  endtask

  // A write acknowledged after the fall of rst_n must hold, and one
  // acknowledged before it must be gone
  task automatic check_scratch_after(input logic [31:0] written, input realtime acknowledged, input string what);
    logic [31:0] value;
    reg_read_word(TOP_SCRATCH, value);
    if (acknowledged > core_reset_fall) begin
      if (value !== written)
        fail($sformatf("%s: SCRATCH %h, write of %h acknowledged after the fall of rst_n", what, value, written));
    end else if (value !== 32'd0) begin
      fail($sformatf("%s: SCRATCH %h, write acknowledged before the fall of rst_n", what, value));
    end
  endtask

  // Every port bins its gaps of 48 octets into a bin of its own. Both clears
  // are written while each of those bins has an increment pending, and the
  // bin must then equal GAPS, since a clear cuts both at the same gap. A core
  // reset in the same traffic must leave the bin empty. Six rounds cover bins
  // 0 to 47, and counts this small need only their low words.
  task automatic increments_across_clear_and_reset();
    logic [31:0] gaps;
    logic [31:0] value;
    int bin;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++)
        reg_write_word(port_address(p, HIST_NOMINAL), 32'(48 - 6 * p - round));

      // both clears in traffic
      @(negedge clk);
      traffic_mode = TRAFFIC_STEADY;
      wait_core_edges(20);
      for (int p = 0; p < PORTS; p++)
        reg_write_word(port_address(p, CONTROL), 32'd3);
      @(negedge clk);
      traffic_mode = TRAFFIC_IDLE;
      wait_core_edges(PIPE_SLACK);
      for (int p = 0; p < PORTS; p++) begin
        bin = 6 * p + round;
        reg_read_word(port_address(p, COUNTER_BASE + 12'(2 * GAPS)), gaps);
        reg_read_word(port_address(p, BIN_BASE + 12'(2 * bin)), value);
        if (value !== gaps)
          fail($sformatf("port %0d bin %0d holds %0d after both clears in traffic, GAPS %0d", p, bin, value, gaps));
      end

      // core reset in traffic
      @(negedge clk);
      traffic_mode = TRAFFIC_STEADY;
      wait_core_edges(20);
      core_reset_pulse(8);
      wait_core_free();
      for (int p = 0; p < PORTS; p++) begin
        bin = 6 * p + round;
        reg_read_word(port_address(p, BIN_BASE + 12'(2 * bin)), value);
        if (value !== 32'd0)
          fail($sformatf("port %0d bin %0d holds %0d after a core reset in traffic", p, bin, value));
      end
    end
  endtask

  // Core reset alone in traffic, an access right after, then a long reset
  task automatic run_core_reset();
    logic [31:0] value;
    bit done;
    realtime acknowledged;

    // mid-traffic with records in flight
    setup_sources(4, 4);
    start_model();
    @(negedge clk);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core_edges(1500);
    reg_write_word(TOP_SCRATCH, 32'h1234_5678);
    fork
      core_reset_pulse(8);
      begin
        wait_core_edges(1);
        model_on = 0;
      end
    join

    // access in the first cycle after the reset ends
    reg_access(0, TOP_SCRATCH, 32'd0, value, done);
    if (!done || value !== 32'd0)
      fail($sformatf("SCRATCH %h in the first access after core reset", value));
    wait_core_free();
    run_traffic();

    // A record offered on the stream while rec_ready is low, and held there
    // when the reset falls
    for (int p = 0; p < PORTS; p++) begin
      pattern[p].lengths = '{64, 64, 64, 64};
      pattern[p].gaps = '{16, 16, 16, 40};
      pattern[p].start(4, 0);
    end
    ready_mode = 1;
    @(negedge clk);
    traffic_mode = TRAFFIC_FRAMES;
    wait_core_edges(60);
    traffic_mode = TRAFFIC_IDLE;
    if (rec_valid !== 1'b1)
      fail("no record offered before the long core reset");

    // no acknowledge while the core is held in reset
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        wait_core_edges(300);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait_core_edges(2);
        reg_access(0, TOP_ID, 32'd0, value, done);
        acknowledged = acknowledge_time;
        if (!done || value !== 32'h5347_0000 + 32'(bin_total))
          fail($sformatf("ID %h read across a long core reset", value));
      end
    join
    if (acknowledged < core_reset_rise)
      fail("access completed while the core was in reset");
    ready_mode = 0;

    increments_across_clear_and_reset();
  endtask

  // A slow read cut by a register reset, then a write at once
  task automatic cut_by_register_reset(input int offset);
    logic [31:0] value;
    bit done;
    realtime released;
    realtime acknowledged;
    fork
      reg_access(0, port_address(4, BIN_BASE + 2 * 9), 32'd0, value, done);
      begin
        repeat (offset + 1)
          @(posedge reg_clk);
        reg_reset_pulse(4);
        released = $realtime;
      end
    join
    reg_access(1, TOP_SCRATCH, 32'(offset) + 32'hA000_0000, value, done);
    acknowledged = acknowledge_time;
    if (!done)
      fail($sformatf("write after register reset at %0d not done", offset));
    if (acknowledged < released + 30.0 * 5.0)
      fail($sformatf("register reset at %0d: access taken %0.1f ns after release", offset, acknowledged - released));
    reg_expect(TOP_SCRATCH, 32'(offset) + 32'hA000_0000, $sformatf("SCRATCH after register reset at %0d", offset));
    reg_expect(TOP_ID, 32'h5347_0000 + 32'(bin_total), "ID after register reset");
  endtask

  // An access raised and watched on the falling edge of reg_clk, which
  // races no rising edge on either side, and its length
  task automatic falling_edge_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                     output realtime length);
    realtime raised;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    raised = $realtime;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    length = $realtime - raised;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  // Register reset alone in traffic and in accesses, and an access right after.
  // The register side leaves reset at the second reg_clk edge after the pin
  // and counts 32 more edges before it takes a request, so a request that
  // waits through the reset is acknowledged no sooner than an ordinary
  // access raised 33 cycles after the pin. Half a cycle is left for rounding.
  task automatic run_reg_reset();
    int length;
    realtime released;
    realtime ordinary;
    realtime repeated;

    setup_sources(4, 4);
    start_model();
    @(negedge clk);
    traffic_mode = TRAFFIC_RANDOM;
    sweep_access_length(length);
    cut_by_register_reset(1);
    cut_by_register_reset(length / 10);
    cut_by_register_reset(length / 5);

    // An access to a top register finishes in the core within one reg_clk
    // cycle, so it takes the same time at every phase of clk. Each wait of
    // one more reg_clk cycle moves that phase by a quarter of a clk cycle.
    falling_edge_access(0, TOP_ID, 32'd0, ordinary);
    for (int i = 0; i < 4; i++) begin
      repeat (i + 1)
        @(negedge reg_clk);
      falling_edge_access(i % 2, TOP_SCRATCH, 32'(i), repeated);
      if (repeated != ordinary)
        fail($sformatf("top access took %0.1f ns, and %0.1f ns before", repeated, ordinary));
    end

    // request held high through a register reset
    fork
      begin
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = TOP_SCRATCH;
        reg_wdata = 32'h7777_0001;
        reg_req = 1'b1;
      end
      reg_reset_pulse(20);
    join
    released = $realtime;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    if ($realtime < released + 32.5 * 5.0 + ordinary)
      fail($sformatf("request taken %0.1f ns after the register reset, an ordinary access takes %0.1f ns",
                     $realtime - released, ordinary));
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
    reg_expect(TOP_SCRATCH, 32'h7777_0001, "write held through a register reset");

    wait_core_edges(1500);
    stop_traffic(4);
    wait_records(2000);
    model_on = 0;
    check_model_results(1);
  endtask

  // Both resets together at their shortest, in traffic and in an access
  task automatic run_reset_min();
    logic [31:0] value;
    bit done;

    setup_sources(4, 4);
    for (int round = 0; round < 3; round++) begin
      start_model();
      @(negedge clk);
      traffic_mode = TRAFFIC_RANDOM;
      wait_core_edges(400 + 300 * round);
      fork
        reg_access(1, TOP_SCRATCH, 32'h5555_0000 + 32'(round), value, done);
        begin
          wait_core_edges(7 * round);
          fork
            core_reset_pulse(8);
            reg_reset_pulse(4);
            begin
              wait_core_edges(1);
              model_on = 0;
            end
          join
        end
      join
      reg_access(0, TOP_SCRATCH, 32'd0, value, done);
      if (!done || (value !== 32'd0 && value !== 32'h5555_0000 + 32'(round)))
        fail($sformatf("SCRATCH %h after both resets", value));
      wait_core_free();
      start_model();
      @(negedge clk);
      traffic_mode = TRAFFIC_RANDOM;
      wait_core_edges(600);
      stop_traffic(4);
      wait_records(2000);
      model_on = 0;
      check_model_results(round == 2);
    end
  endtask

  // Resets started in every cycle of an access between the clocks
  task automatic run_reset_sweep();
    logic [31:0] value;
    bit done;
    int length;
    realtime acknowledged;

    sweep_access_length(length);
    note($sformatf("slow read takes %0d core cycles", length));

    // core reset over the core cycles of a slow read and of a write
    for (int offset = 0; offset < length + 6; offset++) begin
      fork
        begin
          reg_access(0, port_address(5, BIN_BASE + 2 * 3), 32'd0, value, done);
          if (!done || value !== 32'd0)
            fail($sformatf("bin read cut by core reset at %0d: %h", offset, value));
        end
        begin
          wait_core_edges(offset);
          core_reset_pulse(8);
        end
      join
      fork
        begin
          reg_access(1, TOP_SCRATCH, 32'(offset + 1), value, done);
          acknowledged = acknowledge_rise;
        end
        begin
          wait_core_edges(offset);
          core_reset_pulse(8);
        end
      join
      check_scratch_after(32'(offset + 1), acknowledged, $sformatf("write cut at %0d", offset));
      reg_expect(TOP_ID, 32'h5347_0000 + 32'(bin_total), "ID after core reset");
    end

    // register reset over the reg_clk cycles of a slow read
    for (int offset = 0; offset < length / 5 + 4; offset++)
      cut_by_register_reset(offset);

    // both resets over the core cycles of a write
    for (int offset = 0; offset < length + 6; offset += 2) begin
      fork
        reg_access(1, TOP_SCRATCH, 32'(offset) + 32'h3000_0000, value, done);
        begin
          wait_core_edges(offset);
          fork
            core_reset_pulse(8);
            reg_reset_pulse(4);
          join
        end
      join
      reg_access(1, TOP_SCRATCH, 32'(offset) + 32'h6000_0000, value, done);
      if (!done)
        fail($sformatf("write after both resets at %0d not done", offset));
      reg_expect(TOP_SCRATCH, 32'(offset) + 32'h6000_0000, "SCRATCH after both resets");
    end

    // core reset over a write and over a bin read and ID read, at four
    // phases of reg_clk
    for (int quarter = 0; quarter < 4; quarter++)
      core_reset_across_accesses(quarter);
  endtask

  // Returns at the reg_clk edge before the first one that falls in the
  // given quarter of a clk cycle, counted from the rising edge of clk, so
  // that an access started now raises reg_req at that phase. Each reg_clk
  // cycle moves the phase by 240 ps, and a window of 250 ps is hit within
  // two rounds of four cycles.
  task automatic align_request(input int quarter);
    longint period_ps;
    longint phase_ps;
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      @(posedge reg_clk);
      phase_ps = (longint'($realtime * 1000.0) + 5000 - period_ps / 2) % period_ps;
      if (phase_ps >= quarter * period_ps / 4 && phase_ps < quarter * period_ps / 4 + 250)
        break;
    end
  endtask

  // Core reset of the shortest length, falling in each clk cycle from the
  // request of an access until two cycles past the last acknowledge. A
  // write to SCRATCH must hold if acknowledged after the fall. A bin read
  // cut by the reset is followed at once by an ID read, which must not take
  // the acknowledge of the read repeated after E4.
  task automatic core_reset_across_accesses(input int quarter);
    logic [31:0] value;
    logic [31:0] written;
    bit done;
    realtime acknowledged;
    int offset;
    int past;

    // SCRATCH write
    past = 0;
    for (offset = 0; past < 2 && offset < 200; offset++) begin
      written = 32'hA500_0000 + 32'(quarter << 16) + 32'(offset);
      align_request(quarter);
      fork
        begin
          reg_access(1, TOP_SCRATCH, written, value, done);
          acknowledged = acknowledge_rise;
          if (!done)
            fail($sformatf("write cut at %0d, quarter %0d, not done", offset, quarter));
        end
        begin
          @(posedge reg_clk);
          wait_core_edges(offset);
          core_reset_pulse(8);
        end
      join
      check_scratch_after(written, acknowledged, $sformatf("write cut at %0d, quarter %0d", offset, quarter));
      if (acknowledged < core_reset_fall)
        past++;
    end
    if (past < 2)
      fail($sformatf("quarter %0d: write still cut after %0d offsets", quarter, offset));
    note($sformatf("quarter %0d: write cut at %0d offsets", quarter, offset));

    // bin read, then ID read at once
    past = 0;
    for (offset = 0; past < 2 && offset < 200; offset++) begin
      align_request(quarter);
      fork
        begin
          reg_access(0, port_address(7, BIN_BASE + 2 * 42), 32'd0, value, done);
          if (!done || value !== 32'd0)
            fail($sformatf("bin read cut at %0d, quarter %0d: %h", offset, quarter, value));
          reg_expect(TOP_ID, 32'h5347_0000 + 32'(bin_total),
                     $sformatf("ID after a bin read cut at %0d, quarter %0d", offset, quarter));
        end
        begin
          @(posedge reg_clk);
          wait_core_edges(offset);
          core_reset_pulse(8);
        end
      join
      if (acknowledge_rise < core_reset_fall)
        past++;
    end
    if (past < 2)
      fail($sformatf("quarter %0d: bin read and ID read still cut after %0d offsets", quarter, offset));
    note($sformatf("quarter %0d: bin read and ID read cut at %0d offsets", quarter, offset));
  endtask

  // ------------------------------------------------------------------
  // Case lists
  // ------------------------------------------------------------------

  // A run may name several cases in +case, separated by commas. Each case
  // after the first starts from both resets, as after power-up. The edge
  // count restarts with the reset, so the marks of the last transfer and
  // of rec_ready low go back to their start values.
  task automatic run_case_list();
    string names;
    int first;
    names = case_name;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        case_name = names.substr(first, i - 1);
        if (first > 0) begin
          $display("case %s from reset", case_name);
          power_on_reset();
          last_transfer_edge = -1;
          ready_low_edge = -1;
        end
        run_case();
        first = i + 1;
      end
    end
    case_name = names;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    verbose = 0;
    void'($value$plusargs("verbose=%d", verbose));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    bin_total = 64;
    burst_cycles = 0;
    collect_records = 0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    $display("run %s at %0.3f ns", test_name, period_ns);

    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(p, bin_total);
      source[p] = new(p + 1);
      pattern[p] = new();
    end
    power_on_reset();
    read_bins_total();
    for (int p = 0; p < PORTS; p++)
      model[p].bin_total = bin_total;

    case (test_name)
      "workload", "mixed", "errors", "overflow", "idle_close":
        run_case_list();
      "core_reset":
        run_core_reset();
      "reg_reset":
        run_reg_reset();
      "reset_min":
        run_reset_min();
      "reset_sweep":
        run_reset_sweep();
      "snapshot_carry":
        run_register_port();
      "hist_clear":
        run_hist_clear();
      "hist_read":
        run_hist_read();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_edges(20);
    if (latency_samples > 0) begin
      $display("record latency %0d to %0d cycles over %0d records without contention",
               latency_smallest, latency_largest, latency_samples);
      if (latency_smallest != latency_largest)
        fail("record latency without contention is not fixed");
    end
    $display("run %s: %0d errors at %0t", test_name, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

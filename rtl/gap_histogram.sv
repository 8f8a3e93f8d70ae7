// ------------------------------------------------------------------
// gap_histogram.sv
// Gap histogram with pre-counters and drained count memories
// ------------------------------------------------------------------

module gap_histogram #(
  parameter int BINS = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  gap_valid,
  input  logic [47:0] gap_value,
  input  logic [15:0] nominal,
  input  logic [2:0]  shift,
  input  logic        clear_start,
  input  logic        read_request,
  input  logic [6:0]  read_bin,
  output logic        read_done,
  output logic [63:0] read_value,
  output logic        clear_busy
);

  localparam int MEMORIES = (BINS + 63) / 64;

  // A skipped bin is chosen again within 72 cycles and taken one cycle
  // later, so it gains at most 3 x 73 = 219 increments: 36 + 219 = 255
  // is the largest pre-count that cannot wrap.
  localparam logic [7:0] SKIP_THRESHOLD = 8'd36;

  // ----------------------------------------------------------------
  // Bin decoders
  // ----------------------------------------------------------------

  logic [2:0] decoded_valid;
  logic [6:0] decoded_index [3];
  logic [2:0] bin_valid;
  logic [6:0] bin_index [3];

  for (genvar slot = 0; slot < 3; slot++) begin : g_decoder
    bin_decoder #(
      .BINS (BINS)
    ) u_decoder (
      .gap_valid (gap_valid[slot]),
      .gap_value (gap_value[16*slot +: 16]),
      .nominal   (nominal),
      .shift     (shift),
      .bin_valid (decoded_valid[slot]),
      .bin_index (decoded_index[slot])
    );
  end

  // A clear drops the gaps presented before the clear_start cycle and
  // keeps those of that cycle, because the GAPS counter sees every gap
  // one cycle later and must be cut at the same gap.
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 3'b000;
    end else begin
      bin_valid <= decoded_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_index <= decoded_index;
  end

  // ----------------------------------------------------------------
  // Increments and pre-counters
  // ----------------------------------------------------------------

  logic [1:0]      increment [BINS];
  logic [7:0]      precount [BINS];
  logic [BINS-1:0] taken;
  logic [BINS-1:0] low_precount;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [2:0] hit;

    for (genvar slot = 0; slot < 3; slot++) begin : g_hit
      assign hit[slot] = bin_valid[slot] && (bin_index[slot] == 7'(bin));
    end

    always_ff @(posedge clk) begin
      if (reset || clear_start) begin
        increment[bin] <= 2'd0;
      end else begin
        increment[bin] <= 2'(hit[0]) + 2'(hit[1]) + 2'(hit[2]);
      end
    end

    // Eight bits hold only because a slot is skipped at 36 or less. A
    // register read steals at most one slot in nine cycles, so a round
    // takes at most 72 cycles.
    always_ff @(posedge clk) begin
      if (reset || clear_start) begin
        precount[bin] <= 8'd0;
      end else if (taken[bin]) begin
        precount[bin] <= 8'(increment[bin]);
      end else begin
        precount[bin] <= precount[bin] + 8'(increment[bin]);
      end
    end

    assign low_precount[bin] = precount[bin] <= SKIP_THRESHOLD;
  end

  // ----------------------------------------------------------------
  // Register read request
  // ----------------------------------------------------------------

  logic                read_pending;
  logic [6:0]          pending_bin;
  logic [MEMORIES-1:0] read_issue;
  logic [MEMORIES-1:0] memory_busy;
  logic [MEMORIES-1:0] memory_done;
  logic [63:0]         memory_value [MEMORIES];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (|read_issue) begin
      read_pending <= 1'b0;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_bin <= read_bin;
  end

  assign clear_busy = |memory_busy;

  // ----------------------------------------------------------------
  // Drain per memory
  // ----------------------------------------------------------------

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    localparam int         WORDS = (BINS - 64*memory) >= 64 ? 64 : BINS - 64*memory;
    localparam logic [5:0] MASK  = 6'(WORDS - 1);

    logic [5:0]  pointer;
    logic [6:0]  clear_remaining;
    logic [5:0]  read_address;
    logic [5:0]  read_ahead;
    logic        read_here;
    logic        read_blocked;
    logic        slot_clear;
    logic        pointer_low;
    logic        slot_skip;
    logic [7:0]  take_value;
    logic [63:0] memory_data;
    logic [63:0] write_data;

    logic        s0_slot;
    logic        s1_slot;
    logic        s2_slot;
    logic        s0_valid;
    logic        s0_read;
    logic        s0_clear;
    logic [5:0]  s0_address;
    logic        s1_valid;
    logic        s1_read;
    logic        s1_clear;
    logic [5:0]  s1_address;
    logic [7:0]  s1_take;
    logic        s2_valid;
    logic        s2_read;
    logic        s2_clear;
    logic [5:0]  s2_address;
    logic [7:0]  s2_take;
    logic        s3_valid;
    logic        s3_read;
    logic        s3_clear;
    logic [5:0]  s3_address;

    // Slot choice
    assign read_address = pending_bin[5:0];
    assign read_here    = read_pending && (pending_bin[6] == 1'(memory));
    assign read_ahead   = (read_address - pointer) & MASK;

    // The pointer does not move in a read slot, so the read must also
    // keep clear of the next three pointer slots. A bin read back
    // within four slots of its last one would miss the write back.
    // A skipped slot blocks the read as a drained one does, so that a
    // read takes the same slot whether its bin was skipped or not.
    assign read_blocked = (read_ahead < 6'd3)
                       || (s0_slot && (s0_address == read_address))
                       || (s1_slot && (s1_address == read_address))
                       || (s2_slot && (s2_address == read_address));

    assign read_issue[memory] = read_here && !read_blocked && !clear_busy && !clear_start;
    assign slot_clear         = clear_start || (clear_remaining != 7'd0);

    // Skipped slot: no read, no write, the pre-count stays
    always_comb begin
      pointer_low = 1'b0;
      for (int word = 0; word < WORDS; word++) begin
        if (pointer == 6'(word)) begin
          pointer_low = low_precount[64*memory + word];
        end
      end
    end

    assign slot_skip = pointer_low && !read_issue[memory] && !slot_clear;

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer         <= 6'd0;
        clear_remaining <= 7'(WORDS);
      end else begin
        if (!read_issue[memory]) begin
          pointer <= (pointer + 6'd1) & MASK;
        end
        if (clear_start) begin
          clear_remaining <= 7'(WORDS - 1);
        end else if (slot_clear && !read_issue[memory]) begin
          clear_remaining <= clear_remaining - 7'd1;
        end
      end
    end

    // Slot stage
    always_ff @(posedge clk) begin
      if (reset) begin
        s0_valid <= 1'b0;
        s0_read  <= 1'b0;
        s0_clear <= 1'b0;
      end else begin
        s0_valid <= !slot_skip;
        s0_read  <= read_issue[memory];
        s0_clear <= slot_clear && !read_issue[memory];
      end
    end

    // Stages holding a slot, drained or skipped
    always_ff @(posedge clk) begin
      if (reset) begin
        s0_slot <= 1'b0;
        s1_slot <= 1'b0;
        s2_slot <= 1'b0;
      end else begin
        s0_slot <= 1'b1;
        s1_slot <= s0_slot;
        s2_slot <= s1_slot;
      end
    end

    always_ff @(posedge clk) begin
      s0_address <= read_issue[memory] ? read_address : pointer;
    end

    // Take the pre-count
    for (genvar word = 0; word < WORDS; word++) begin : g_take
      assign taken[64*memory + word] = s0_valid && (s0_address == 6'(word));
    end

    always_comb begin
      take_value = 8'd0;
      for (int word = 0; word < WORDS; word++) begin
        if (s0_address == 6'(word)) begin
          take_value = precount[64*memory + word];
        end
      end
    end

    // Read, add, write back
    always_ff @(posedge clk) begin
      if (reset) begin
        s1_valid <= 1'b0;
        s1_read  <= 1'b0;
        s1_clear <= 1'b0;
        s2_valid <= 1'b0;
        s2_read  <= 1'b0;
        s2_clear <= 1'b0;
        s3_valid <= 1'b0;
        s3_read  <= 1'b0;
        s3_clear <= 1'b0;
      end else begin
        s1_valid <= s0_valid;
        s1_read  <= s0_read;
        s1_clear <= s0_clear;
        s2_valid <= s1_valid;
        s2_read  <= s1_read;
        s2_clear <= s1_clear;
        s3_valid <= s2_valid;
        s3_read  <= s2_read;
        s3_clear <= s2_clear;
      end
    end

    always_ff @(posedge clk) begin
      s1_address <= s0_address;
      s1_take    <= take_value;
      s2_address <= s1_address;
      s2_take    <= s1_take;
      s3_address <= s2_address;
      write_data <= (s2_clear ? 64'd0 : memory_data) + 64'(s2_take);
    end

    hist_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (s0_valid),
      .read_address  (s0_address),
      .read_data     (memory_data),
      .write_enable  (s3_valid),
      .write_address (s3_address),
      .write_data    (write_data)
    );

    assign memory_busy[memory]  = (clear_remaining != 7'd0) || s0_clear || s1_clear || s2_clear || s3_clear;
    assign memory_done[memory]  = s3_valid && s3_read;
    assign memory_value[memory] = s3_read ? write_data : 64'd0;
  end

  // ----------------------------------------------------------------
  // Read result
  // ----------------------------------------------------------------

  always_comb begin
    read_value = 64'd0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      read_value = read_value | memory_value[memory];
    end
  end

  assign read_done = |memory_done;

endmodule

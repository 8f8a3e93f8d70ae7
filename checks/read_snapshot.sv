// ------------------------------------------------------------------
// read_snapshot.sv
// Wide counter and bin reads across a carry out of bit 31
// ------------------------------------------------------------------

module read_snapshot #(
  parameter BINS_WATCHED = 0,
  parameter REACH = 0
) (
  input         clk,
  input         request,
  input  [1:0]  kind,
  input  [3:0]  counter_pick,
  input  [5:0]  bin_pick,
  input         valid_cycle,
  input         invalid_cycle,
  input  [1:0]  frames,
  input  [17:0] frame_octets,
  input  [1:0]  short_frames,
  input  [1:0]  long_frames,
  input  [2:0]  aborted_frames,
  input  [2:0]  error_blocks,
  input  [2:0]  stray_terminates,
  input  [1:0]  gaps,
  input         trains,
  input         ring_drops,
  input  [2:0]  gap_valid,
  input  [47:0] gap_value
);

  localparam [1:0] COUNTER_LOW  = 2'd0;
  localparam [1:0] COUNTER_HIGH = 2'd1;
  localparam [1:0] BIN_LOW      = 2'd2;
  localparam [1:0] BIN_HIGH     = 2'd3;

  // ----------------------------------------------------------------
  // Clock and held inputs
  // ----------------------------------------------------------------

  reg last_clk;

  always @($global_clock) begin
    last_clk <= clk;
    assume (clk != last_clk);
  end

  // Inputs change on the falling edge only, so the latch of every clock
  // gate holds what the rising edge samples
  reg        request_held;
  reg [1:0]  kind_held;
  reg [3:0]  counter_held;
  reg [5:0]  bin_held;
  reg        valid_cycle_held;
  reg        invalid_cycle_held;
  reg [1:0]  frames_held;
  reg [17:0] frame_octets_held;
  reg [1:0]  short_frames_held;
  reg [1:0]  long_frames_held;
  reg [2:0]  aborted_frames_held;
  reg [2:0]  error_blocks_held;
  reg [2:0]  stray_terminates_held;
  reg [1:0]  gaps_held;
  reg        trains_held;
  reg        ring_drops_held;
  reg [2:0]  gap_valid_held;
  reg [47:0] gap_value_held;

  always @(negedge clk) begin
    request_held <= request;
    kind_held <= kind;
    counter_held <= counter_pick;
    bin_held <= bin_pick;
    valid_cycle_held <= valid_cycle;
    invalid_cycle_held <= invalid_cycle;
    frames_held <= frames;
    frame_octets_held <= frame_octets;
    short_frames_held <= short_frames;
    long_frames_held <= long_frames;
    aborted_frames_held <= aborted_frames;
    error_blocks_held <= error_blocks;
    stray_terminates_held <= stray_terminates;
    gaps_held <= gaps;
    trains_held <= trains;
    ring_drops_held <= ring_drops;
    gap_valid_held <= gap_valid;
    gap_value_held <= gap_value;
  end

  // One proof reads counters and the other bins, each without the
  // logic that only the other needs
  always @(*) begin
    assume (counter_pick < 4'd12);
    assume (kind[1] == (BINS_WATCHED != 0));
  end

  // ----------------------------------------------------------------
  // Read logic of the partition
  // ----------------------------------------------------------------

  // Only the register block is reset, in the first cycle. Bins and
  // pre-counts start from any value, and the script starts the drain idle
  // outside a clear round and lets each counter take any value in every
  // cycle. The bus carries reads only, so nothing clears a count.
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  reg         busy = 1'b0;
  wire        csr_valid;
  wire [11:0] csr_addr;
  wire        csr_rvalid;
  wire [31:0] csr_rdata;
  wire [11:0] train_threshold;
  wire [15:0] idle_limit;
  wire [15:0] hist_nominal;
  wire [2:0]  hist_shift;
  wire        hist_clear;
  wire        counter_clear;
  wire        clear_busy;
  wire [3:0]  read_index;
  wire [47:0] counter_value;
  wire        hist_request;
  wire [6:0]  hist_bin;
  wire        hist_done;
  wire [63:0] hist_value;

  assign csr_valid = request_held && !busy && !first;
  assign csr_addr  = kind_held[1] ? {4'h1, 1'b0, bin_held, kind_held[0]}
                                  : {6'd0, {1'b0, counter_held} + 5'd8, kind_held[0]};

  port_registers u_registers (
    .clk             (clk),
    .reset           (first),
    .scan_en         (1'b0),
    .csr_valid       (csr_valid),
    .csr_write       (1'b0),
    .csr_addr        (csr_addr),
    .csr_wdata       (16'd0),
    .csr_rvalid      (csr_rvalid),
    .csr_rdata       (csr_rdata),
    .train_threshold (train_threshold),
    .idle_limit      (idle_limit),
    .hist_nominal    (hist_nominal),
    .hist_shift      (hist_shift),
    .hist_clear      (hist_clear),
    .counter_clear   (counter_clear),
    .clear_busy      (clear_busy),
    .ring_level      (9'd0),
    .read_index      (read_index),
    .counter_value   (counter_value),
    .read_request    (hist_request),
    .read_bin        (hist_bin),
    .read_done       (hist_done),
    .hist_value      (hist_value)
  );

  // The script connects the probes to the twelve counters and to the
  // write port of the bin memory
  wire [12*48-1:0] counter_probe;
  wire             bin_write;
  wire [5:0]       bin_write_address;
  wire [63:0]      bin_write_data;

  generate
    if (BINS_WATCHED == 0) begin : g_counters
      port_counters u_counters (
        .clk              (clk),
        .reset            (1'b0),
        .scan_en          (1'b0),
        .clear            (counter_clear),
        .valid_cycle      (valid_cycle_held),
        .invalid_cycle    (invalid_cycle_held),
        .frames           (frames_held),
        .frame_octets     (frame_octets_held),
        .short_frames     (short_frames_held),
        .long_frames      (long_frames_held),
        .aborted_frames   (aborted_frames_held),
        .error_blocks     (error_blocks_held),
        .stray_terminates (stray_terminates_held),
        .gaps             (gaps_held),
        .trains           (trains_held),
        .ring_drops       (ring_drops_held),
        .read_index       (read_index),
        .read_value       (counter_value)
      );

      assign hist_done = 1'b0;
      assign hist_value = 64'd0;
      assign clear_busy = 1'b0;
      assign bin_write = 1'b0;
      assign bin_write_address = 6'd0;
      assign bin_write_data = 64'd0;
    end else begin : g_bins
      gap_histogram u_histogram (
        .clk          (clk),
        .reset        (1'b0),
        .scan_en      (1'b0),
        .gap_valid    (gap_valid_held),
        .gap_value    (gap_value_held),
        .nominal      (hist_nominal),
        .shift        (hist_shift),
        .clear_start  (hist_clear),
        .read_request (hist_request),
        .read_bin     (hist_bin),
        .read_done    (hist_done),
        .read_value   (hist_value),
        .clear_busy   (clear_busy)
      );

      assign counter_value = 48'd0;
      assign counter_probe = {12*48{1'b0}};
    end
  endgenerate

  // ----------------------------------------------------------------
  // Accesses and their answers
  // ----------------------------------------------------------------

  reg [1:0]   access_kind;
  reg [3:0]   access_counter;
  reg [5:0]   access_bin;
  reg [1:0]   access_edges;
  reg [143:0] count_at;
  reg         bin_taken;
  reg [63:0]  bin_at_slot;

  wire [47:0] picked_count = counter_probe[48*access_counter +: 48];

  reg         low_counter = 1'b0;
  reg         low_bin = 1'b0;
  reg [3:0]   low_counter_index;
  reg [5:0]   low_bin_index;
  reg [31:0]  low_word;
  reg [143:0] low_count;
  reg [63:0]  low_bin_value;
  reg         bin_changed;

  wire high_answer = csr_rvalid && busy && (access_kind == COUNTER_HIGH || access_kind == BIN_HIGH);
  wire low_answer  = csr_rvalid && busy && (access_kind == COUNTER_LOW || access_kind == BIN_LOW);

  wire [47:0] counter_pair = {csr_rdata[15:0], low_word};
  wire [63:0] bin_pair     = {csr_rdata, low_word};
  wire [15:0] counter_now  = counter_probe[48*low_counter_index + 32 +: 16];

  always @(posedge clk) begin
    if (csr_valid) begin
      busy <= 1'b1;
      access_kind <= kind_held;
      access_counter <= counter_held;
      access_bin <= bin_held;
      access_edges <= 2'd0;
      bin_taken <= 1'b0;
    end

    // The counter at each edge of the access
    if (busy && access_edges != 2'd3) begin
      count_at[48*access_edges +: 48] <= picked_count;
      access_edges <= access_edges + 2'd1;
    end

    // The bin's count as its read slot wrote it back
    if (busy && hist_done) begin
      bin_taken <= 1'b1;
      bin_at_slot <= hist_value;
    end

    if (low_answer) begin
      busy <= 1'b0;
      low_counter <= access_kind == COUNTER_LOW;
      low_bin <= access_kind == BIN_LOW;
      low_counter_index <= access_counter;
      low_bin_index <= access_bin;
      low_word <= csr_rdata;
      low_count <= count_at;
      low_bin_value <= bin_at_slot;
      bin_changed <= 1'b0;
    end

    if (high_answer)
      busy <= 1'b0;

    if (bin_write && bin_write_address == low_bin_index && bin_write_data[63:32] != low_bin_value[63:32])
      bin_changed <= 1'b1;
  end

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------

  // The proof holds the assertions. With REACH set, each case that the
  // proof must contain is asserted never to happen instead, and the
  // engine has to find it.
  wire counter_moved = high_answer && low_counter && counter_now != counter_pair[47:32];
  wire bin_moved     = high_answer && low_bin && bin_changed;

  always @(posedge clk) begin
    if (REACH) begin
      assert (!(BINS_WATCHED ? bin_moved : counter_moved));
    end else begin
      // Every answer belongs to an access
      if (!first)
        assert (!csr_rvalid || busy);

      // A low word of a bin comes from its read slot
      if (low_answer && access_kind == BIN_LOW)
        assert (bin_taken && csr_rdata == bin_at_slot[31:0]);

      // The high word after a counter's low word completes the counter as
      // it stood at one edge of the low word's access, whatever it holds now
      if (high_answer && low_counter) begin
        assert (csr_rdata[31:16] == 16'd0);
        assert (counter_pair == low_count[47:0] || counter_pair == low_count[95:48]
                || counter_pair == low_count[143:96]);
      end

      // The high word after a bin's low word completes the count of its
      // slot, even where the drain has carried into the upper word since
      if (high_answer && low_bin)
        assert (bin_pair == low_bin_value);
    end
  end

endmodule

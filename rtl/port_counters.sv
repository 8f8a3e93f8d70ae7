// ------------------------------------------------------------------
// port_counters.sv
// Twelve 48-bit event counters of one port
// ------------------------------------------------------------------

module port_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        valid_cycle,
  input  logic        invalid_cycle,
  input  logic [1:0]  frames,
  input  logic [17:0] frame_octets,
  input  logic [1:0]  short_frames,
  input  logic [1:0]  long_frames,
  input  logic [2:0]  aborted_frames,
  input  logic [2:0]  error_blocks,
  input  logic [2:0]  stray_terminates,
  input  logic [1:0]  gaps,
  input  logic        trains,
  input  logic        ring_drops,
  input  logic [3:0]  read_index,
  output logic [47:0] read_value
);

  localparam int COUNTERS = 12;
  localparam int WIDTHS [COUNTERS] = '{1, 1, 2, 18, 2, 2, 3, 3, 3, 2, 1, 1};

  logic [17:0] event_count [COUNTERS];
  logic [47:0] count [COUNTERS];

  // Events by counter index
  assign event_count[0]  = 18'(valid_cycle);
  assign event_count[1]  = 18'(invalid_cycle);
  assign event_count[2]  = 18'(frames);
  assign event_count[3]  = frame_octets;
  assign event_count[4]  = 18'(short_frames);
  assign event_count[5]  = 18'(long_frames);
  assign event_count[6]  = 18'(aborted_frames);
  assign event_count[7]  = 18'(error_blocks);
  assign event_count[8]  = 18'(stray_terminates);
  assign event_count[9]  = 18'(gaps);
  assign event_count[10] = 18'(trains);
  assign event_count[11] = 18'(ring_drops);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int WIDTH = WIDTHS[index];

    logic [WIDTH-1:0] delta;
    logic             count_enable;
    logic             count_clk;
    logic [47:0]      value;

    // Input register. Events of the clear cycle are dropped with it.
    always_ff @(posedge clk) begin
      if (reset || clear) begin
        delta <= '0;
      end else begin
        delta <= event_count[index][WIDTH-1:0];
      end
    end

    // Counter, clocked only when it changes
    assign count_enable = reset || clear || (delta != '0);

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset || clear) begin
        value <= 48'd0;
      end else begin
        value <= value + 48'(delta);
      end
    end

    assign count[index] = value;
  end

  // Read port
  always_ff @(posedge clk) begin
    if (read_index < 4'(COUNTERS)) begin
      read_value <= count[read_index];
    end else begin
      read_value <= 48'd0;
    end
  end

endmodule

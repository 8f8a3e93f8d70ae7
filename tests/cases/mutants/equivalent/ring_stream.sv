// ------------------------------------------------------------------
// ring_stream.sv
// One port's ring, relay and the collector, other links free
// ------------------------------------------------------------------

module ring_stream (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              record_valid,
  input  logic [127:0]      record,
  output logic              ring_drop,
  output logic [8:0]        ring_level,
  input  logic [7:1]        other_valid,
  input  logic [7:1]        other_last,
  input  logic [7:1][63:0]  other_data,
  output logic [7:1]        other_ready,
  output logic              rec_valid,
  output logic [127:0]      rec_data,
  input  logic              rec_ready
);

  logic [7:0]       link_valid;
  logic [7:0]       link_last;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_ready;

  // Port 0 from the ring, the others straight from the ports
  ring_link u_ring_link (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .ring_drop    (ring_drop),
    .ring_level   (ring_level),
    .link_valid   (link_valid[0]),
    .link_last    (link_last[0]),
    .link_data    (link_data[0]),
    .link_ready   (link_ready[0])
  );

  assign link_valid[7:1] = other_valid;
  assign link_last[7:1]  = other_last;
  assign link_data[7:1]  = other_data;
  assign other_ready     = link_ready[7:1];

  record_collector u_record_collector (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_last  (link_last),
    .link_data  (link_data),
    .link_ready (link_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

endmodule

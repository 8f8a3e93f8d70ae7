// ------------------------------------------------------------------
// ring_link.sv
// Record ring with its relay station, as at the top
// ------------------------------------------------------------------

module ring_link (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         ring_drop,
  output logic [8:0]   ring_level,
  output logic         link_valid,
  output logic         link_last,
  output logic [63:0]  link_data,
  input  logic         link_ready
);

  logic        rec_valid;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        rec_ready;

  record_ring u_record_ring (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .ring_drop    (ring_drop),
    .ring_level   (ring_level),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready)
  );

  relay_station u_relay (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (rec_valid),
    .in_last   (rec_last),
    .in_data   (rec_data),
    .in_ready  (rec_ready),
    .out_valid (link_valid),
    .out_last  (link_last),
    .out_data  (link_data),
    .out_ready (link_ready)
  );

endmodule

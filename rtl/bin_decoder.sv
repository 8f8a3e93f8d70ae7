// ------------------------------------------------------------------
// bin_decoder.sv
// Histogram bin of one gap
// ------------------------------------------------------------------

module bin_decoder #(
  parameter int BINS = 64
) (
  input  logic        gap_valid,
  input  logic [15:0] gap_value,
  input  logic [15:0] nominal,
  input  logic [2:0]  shift,
  output logic        bin_valid,
  output logic [6:0]  bin_index
);

  localparam logic [15:0] LAST_BIN = 16'(BINS - 1);

  logic [16:0] deviation;
  logic [15:0] scaled;

  // Deviation from nominal
  assign deviation = {1'b0, gap_value} - {1'b0, nominal};
  assign scaled = deviation[15:0] >> shift;

  // Clamp to the bin range
  always_comb begin
    if (deviation[16]) begin
      bin_index = 7'd0;
    end else if (scaled >= LAST_BIN) begin
      bin_index = LAST_BIN[6:0];
    end else begin
      bin_index = scaled[6:0];
    end
  end

  assign bin_valid = gap_valid;

endmodule

// ------------------------------------------------------------------
// relay_station.sv
// Two-entry skid buffer for one record link
// ------------------------------------------------------------------

module relay_station (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic        head_valid;
  logic        skid_valid;
  logic [64:0] head_payload;
  logic [64:0] skid_payload;
  logic        in_transfer;
  logic        head_enable;
  logic        skid_enable;
  logic        head_clk;
  logic        skid_clk;

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  // Ready comes straight from the skid flag
  assign in_ready    = !skid_valid;
  assign in_transfer = in_valid && !skid_valid;

  assign head_enable = (!head_valid || out_ready) && (skid_valid || in_valid);
  assign skid_enable = in_transfer && head_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_valid || in_transfer || (head_valid && !out_ready);
      skid_valid <= (skid_valid && !out_ready) || skid_enable;
    end
  end

  // ------------------------------------------------------------------
  // Data
  // ------------------------------------------------------------------

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_payload <= skid_payload;
    end else begin
      head_payload <= {in_last, in_data};
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_payload <= {in_last, in_data};
  end

  assign out_valid = head_valid;
  assign out_last  = head_payload[64];
  assign out_data  = head_payload[63:0];

endmodule

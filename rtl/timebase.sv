// ------------------------------------------------------------------
// timebase.sv
// Cycle counter and its distribution to partitions
// ------------------------------------------------------------------

module timebase (
  input  logic             clk,
  input  logic             reset,
  output logic [47:0]      count,
  output logic [3:0][31:0] column_timebase
);

  // ------------------------------------------------------------------
  // Counter
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 48'd1;
    end
  end

  // ------------------------------------------------------------------
  // Distribution
  // ------------------------------------------------------------------

  // Spine centre stage
  logic [31:0] centre_timebase;

  always_ff @(posedge clk) begin
    centre_timebase <= count[31:0];
  end

  // Column stages, one per partition column
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_timebase[column] <= centre_timebase;
    end
  end

endmodule

// ------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with asynchronous assert
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan modes drive the reset straight from the pin
  assign reset_n = test_mode ? rst_n : stage2;

endmodule

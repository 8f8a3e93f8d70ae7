// ------------------------------------------------------------------
// hist_sram.sv
// Histogram count memory with output register
// ------------------------------------------------------------------

module hist_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] memory_data;

  fakeregfile_64x64 u_counts (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (memory_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Output register beside the macro
  always_ff @(posedge clk) begin
    read_data <= memory_data;
  end

endmodule

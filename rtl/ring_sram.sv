// ------------------------------------------------------------------
// ring_sram.sv
// Record ring memory with gated clock and output register
// ------------------------------------------------------------------

module ring_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         access;
  logic         memory_clk;
  logic [127:0] memory_data;
  logic         read_pending;
  logic         data_clk;

  assign access = read_enable | write_enable;

  // Macro clock
  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_ring (
    .clk     (memory_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (memory_data)
  );

  // Output register beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable & ~write_enable;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= memory_data;
  end

endmodule

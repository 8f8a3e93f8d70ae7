// ------------------------------------------------------------------
// ring_sram_split.sv
// Record ring memory built from two 64-bit halves
// ------------------------------------------------------------------

// The split-ring derivative builds this wrapper in place of the one in
// ring_sram.sv. Both halves share address, chip enable and write
// enable, so they act as one 256x128 single-port memory.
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
  logic         upper_clk;
  logic         lower_clk;
  logic [127:0] memory_data;
  logic         read_pending;
  logic         upper_data_clk;
  logic         lower_data_clk;

  assign access = read_enable | write_enable;

  // Macro clocks, one gate beside each half's clock pin, because one
  // gate driving both pins and the wire between them misses the clock
  // path transition limit at the slow corner.
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  fakeram_256x64 u_ring_upper (
    .clk     (upper_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (memory_data[127:64])
  );

  fakeram_256x64 u_ring_lower (
    .clk     (lower_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (memory_data[63:0])
  );

  // Output registers beside each half
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable & ~write_enable;
    end
  end

  clock_gate u_upper_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (upper_data_clk)
  );

  clock_gate u_lower_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (lower_data_clk)
  );

  always_ff @(posedge upper_data_clk) begin
    read_data[127:64] <= memory_data[127:64];
  end

  always_ff @(posedge lower_data_clk) begin
    read_data[63:0] <= memory_data[63:0];
  end

endmodule

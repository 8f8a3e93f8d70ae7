// ------------------------------------------------------------------
// steatite_gap.sv
// Eight-port interframe gap and train analyzer
// ------------------------------------------------------------------

module steatite_gap #(
  parameter int BINS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  input  logic [395:0] pcs0_data,
  input  logic         pcs0_valid,
  input  logic [395:0] pcs1_data,
  input  logic         pcs1_valid,
  input  logic [395:0] pcs2_data,
  input  logic         pcs2_valid,
  input  logic [395:0] pcs3_data,
  input  logic         pcs3_valid,
  input  logic [395:0] pcs4_data,
  input  logic         pcs4_valid,
  input  logic [395:0] pcs5_data,
  input  logic         pcs5_valid,
  input  logic [395:0] pcs6_data,
  input  logic         pcs6_valid,
  input  logic [395:0] pcs7_data,
  input  logic         pcs7_valid,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  logic core_reset_sync;
  logic core_reset_dist;
  logic core_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_sync)
  );

  // One stage to the partition pins, which register it once more. The top's
  // own reset takes the same two stages, so both levels leave reset together.
  always_ff @(posedge clk) begin
    core_reset_dist <= core_reset_sync;
  end

  always_ff @(posedge clk) begin
    core_reset <= !core_reset_dist;
  end

  // ------------------------------------------------------------------
  // Register port reset
  // ------------------------------------------------------------------

  logic reg_reset_n;

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .reset_n   (reg_reset_n)
  );

  // ------------------------------------------------------------------
  // Core reset seen from the register port
  // ------------------------------------------------------------------

  // Low from the fall of rst_n, and high again two reg_clk edges after its
  // rise, which is after E4 and after a cut acknowledge has left the
  // acknowledge synchronizer.
  logic core_ready;

  reset_sync u_core_ready_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_ready)
  );

  // ------------------------------------------------------------------
  // Timebase
  // ------------------------------------------------------------------

  logic [47:0]      timebase;
  logic [3:0][31:0] column_timebase;

  timebase u_timebase (
    .clk             (clk),
    .reset           (core_reset),
    .count           (timebase),
    .column_timebase (column_timebase)
  );

  // ------------------------------------------------------------------
  // Register port and fabric
  // ------------------------------------------------------------------

  logic        xreq;
  logic        xack;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_reset_n  (reg_reset_n),
    .core_ready   (core_ready),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .xreq         (xreq),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_wdata   (hold_wdata),
    .xack         (xack),
    .read_hold    (read_hold)
  );

  logic [7:0]       csr_valid;
  logic [7:0]       csr_write;
  logic [7:0][11:0] csr_addr;
  logic [7:0][15:0] csr_wdata;
  logic [7:0]       csr_rvalid;
  logic [7:0][31:0] csr_rdata;

  reg_fabric #(
    .BINS (BINS)
  ) u_reg_fabric (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .xreq         (xreq),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_wdata   (hold_wdata),
    .xack         (xack),
    .read_hold    (read_hold),
    .timebase     (timebase),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rvalid   (csr_rvalid),
    .csr_rdata    (csr_rdata)
  );

  // ------------------------------------------------------------------
  // Record links
  // ------------------------------------------------------------------

  logic [7:0]       port_rec_valid;
  logic [7:0]       port_rec_last;
  logic [7:0][63:0] port_rec_data;
  logic [7:0]       port_rec_ready;

  logic [7:0]       link_valid;
  logic [7:0]       link_last;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_ready;

  for (genvar port = 0; port < 8; port++) begin : gen_link
    relay_station u_relay (
      .clk       (clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (port_rec_valid[port]),
      .in_last   (port_rec_last[port]),
      .in_data   (port_rec_data[port]),
      .in_ready  (port_rec_ready[port]),
      .out_valid (link_valid[port]),
      .out_last  (link_last[port]),
      .out_data  (link_data[port]),
      .out_ready (link_ready[port])
    );
  end

  record_collector u_record_collector (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_last  (link_last),
    .link_data  (link_data),
    .link_ready (link_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The top's own chains are stitched in layout
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[33:32];
  assign scan_out[33:32] = 2'b00;

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------

  gap_port u_port0 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs0_data),
    .pcs_valid  (pcs0_valid),
    .timebase   (column_timebase[0]),
    .csr_valid  (csr_valid[0]),
    .csr_write  (csr_write[0]),
    .csr_addr   (csr_addr[0]),
    .csr_wdata  (csr_wdata[0]),
    .csr_rvalid (csr_rvalid[0]),
    .csr_rdata  (csr_rdata[0]),
    .rec_valid  (port_rec_valid[0]),
    .rec_last   (port_rec_last[0]),
    .rec_data   (port_rec_data[0]),
    .rec_ready  (port_rec_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  gap_port u_port1 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs1_data),
    .pcs_valid  (pcs1_valid),
    .timebase   (column_timebase[1]),
    .csr_valid  (csr_valid[1]),
    .csr_write  (csr_write[1]),
    .csr_addr   (csr_addr[1]),
    .csr_wdata  (csr_wdata[1]),
    .csr_rvalid (csr_rvalid[1]),
    .csr_rdata  (csr_rdata[1]),
    .rec_valid  (port_rec_valid[1]),
    .rec_last   (port_rec_last[1]),
    .rec_data   (port_rec_data[1]),
    .rec_ready  (port_rec_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  gap_port u_port2 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs2_data),
    .pcs_valid  (pcs2_valid),
    .timebase   (column_timebase[2]),
    .csr_valid  (csr_valid[2]),
    .csr_write  (csr_write[2]),
    .csr_addr   (csr_addr[2]),
    .csr_wdata  (csr_wdata[2]),
    .csr_rvalid (csr_rvalid[2]),
    .csr_rdata  (csr_rdata[2]),
    .rec_valid  (port_rec_valid[2]),
    .rec_last   (port_rec_last[2]),
    .rec_data   (port_rec_data[2]),
    .rec_ready  (port_rec_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  gap_port u_port3 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs3_data),
    .pcs_valid  (pcs3_valid),
    .timebase   (column_timebase[3]),
    .csr_valid  (csr_valid[3]),
    .csr_write  (csr_write[3]),
    .csr_addr   (csr_addr[3]),
    .csr_wdata  (csr_wdata[3]),
    .csr_rvalid (csr_rvalid[3]),
    .csr_rdata  (csr_rdata[3]),
    .rec_valid  (port_rec_valid[3]),
    .rec_last   (port_rec_last[3]),
    .rec_data   (port_rec_data[3]),
    .rec_ready  (port_rec_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  gap_port u_port4 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs4_data),
    .pcs_valid  (pcs4_valid),
    .timebase   (column_timebase[0]),
    .csr_valid  (csr_valid[4]),
    .csr_write  (csr_write[4]),
    .csr_addr   (csr_addr[4]),
    .csr_wdata  (csr_wdata[4]),
    .csr_rvalid (csr_rvalid[4]),
    .csr_rdata  (csr_rdata[4]),
    .rec_valid  (port_rec_valid[4]),
    .rec_last   (port_rec_last[4]),
    .rec_data   (port_rec_data[4]),
    .rec_ready  (port_rec_ready[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  gap_port u_port5 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs5_data),
    .pcs_valid  (pcs5_valid),
    .timebase   (column_timebase[1]),
    .csr_valid  (csr_valid[5]),
    .csr_write  (csr_write[5]),
    .csr_addr   (csr_addr[5]),
    .csr_wdata  (csr_wdata[5]),
    .csr_rvalid (csr_rvalid[5]),
    .csr_rdata  (csr_rdata[5]),
    .rec_valid  (port_rec_valid[5]),
    .rec_last   (port_rec_last[5]),
    .rec_data   (port_rec_data[5]),
    .rec_ready  (port_rec_ready[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  gap_port u_port6 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs6_data),
    .pcs_valid  (pcs6_valid),
    .timebase   (column_timebase[2]),
    .csr_valid  (csr_valid[6]),
    .csr_write  (csr_write[6]),
    .csr_addr   (csr_addr[6]),
    .csr_wdata  (csr_wdata[6]),
    .csr_rvalid (csr_rvalid[6]),
    .csr_rdata  (csr_rdata[6]),
    .rec_valid  (port_rec_valid[6]),
    .rec_last   (port_rec_last[6]),
    .rec_data   (port_rec_data[6]),
    .rec_ready  (port_rec_ready[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  gap_port u_port7 (
    .clk        (clk),
    .rst_n      (core_reset_dist),
    .pcs_data   (pcs7_data),
    .pcs_valid  (pcs7_valid),
    .timebase   (column_timebase[3]),
    .csr_valid  (csr_valid[7]),
    .csr_write  (csr_write[7]),
    .csr_addr   (csr_addr[7]),
    .csr_wdata  (csr_wdata[7]),
    .csr_rvalid (csr_rvalid[7]),
    .csr_rdata  (csr_rdata[7]),
    .rec_valid  (port_rec_valid[7]),
    .rec_last   (port_rec_last[7]),
    .rec_data   (port_rec_data[7]),
    .rec_ready  (port_rec_ready[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

endmodule

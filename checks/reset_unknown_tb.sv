// ------------------------------------------------------------------
// reset_unknown_tb.sv
// Control outputs known after reset from an unknown state
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_unknown_tb;

  localparam real CLK_HALF     = 0.476;
  localparam real REG_CLK_HALF = 2.5;
  localparam int  ACCESS_LIMIT = 400;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [33:0]   scan_in;
  logic [33:0]   scan_out;
  logic [7:0]    pcs_valid;
  logic [395:0]  pcs_data;
  logic          rec_valid;
  logic [127:0]  rec_data;
  logic          rec_ready;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  steatite_gap dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pcs0_data  (pcs_data),
    .pcs0_valid (pcs_valid[0]),
    .pcs1_data  (pcs_data),
    .pcs1_valid (pcs_valid[1]),
    .pcs2_data  (pcs_data),
    .pcs2_valid (pcs_valid[2]),
    .pcs3_data  (pcs_data),
    .pcs3_valid (pcs_valid[3]),
    .pcs4_data  (pcs_data),
    .pcs4_valid (pcs_valid[4]),
    .pcs5_data  (pcs_data),
    .pcs5_valid (pcs_valid[5]),
    .pcs6_data  (pcs_data),
    .pcs6_valid (pcs_valid[6]),
    .pcs7_data  (pcs_data),
    .pcs7_valid (pcs_valid[7]),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Partition pins at the top's boundary
  wire [7:0] port_csr_rvalid = {dut.u_port7.csr_rvalid, dut.u_port6.csr_rvalid, dut.u_port5.csr_rvalid,
                                dut.u_port4.csr_rvalid, dut.u_port3.csr_rvalid, dut.u_port2.csr_rvalid,
                                dut.u_port1.csr_rvalid, dut.u_port0.csr_rvalid};
  wire [7:0] port_rec_valid  = {dut.u_port7.rec_valid, dut.u_port6.rec_valid, dut.u_port5.rec_valid,
                                dut.u_port4.rec_valid, dut.u_port3.rec_valid, dut.u_port2.rec_valid,
                                dut.u_port1.rec_valid, dut.u_port0.rec_valid};

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  bit  core_checked;
  bit  register_checked;
  int  core_unknown;
  int  register_unknown;
  realtime core_first;
  realtime register_first;
  int  core_cycles;
  int  register_cycles;

  always @(posedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({rec_valid, port_csr_rvalid, port_rec_valid})) begin
        if (core_unknown == 0) begin
          core_first = $realtime;
          $display("unknown at %t: rec_valid %b, csr_rvalid %b, partition rec_valid %b",
                   $realtime, rec_valid, port_csr_rvalid, port_rec_valid);
        end
        core_unknown++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (register_checked) begin
      register_cycles++;
      if ($isunknown(reg_ack)) begin
        if (register_unknown == 0) begin
          register_first = $realtime;
          $display("unknown at %t: reg_ack %b", $realtime, reg_ack);
        end
        register_unknown++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  int accesses_done;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited < ACCESS_LIMIT) begin
      accesses_done++;
    end else begin
      $display("access to %h did not complete in %0d register clock cycles", address, ACCESS_LIMIT);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Every register starts unknown. Both resets are held for their
  // minimum length from time zero, and the outputs are judged from the
  // release of each reset on.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    pcs_valid = '0;
    pcs_data  = '0;
    rec_ready = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_checked = 1'b1;
      end
    join

    // Hold-off of the register side, then one write and two reads
    repeat (40) @(posedge reg_clk);
    access(1'b1, 16'h8001, 32'h5a5a_0001);
    access(1'b0, 16'h3001, 32'h0);
    access(1'b0, 16'h8000, 32'h0);
    repeat (200) @(posedge clk);

    if (accesses_done != 3) begin
      $display("FAIL  register accesses: %0d of 3 completed", accesses_done);
    end
    if (core_unknown == 0) begin
      $display("pass  rec_valid, csr_rvalid[7:0], partition rec_valid[7:0]: known in all %0d clk cycles after reset",
               core_cycles);
    end else begin
      $display("FAIL  rec_valid, csr_rvalid[7:0], partition rec_valid[7:0]: unknown in %0d of %0d clk cycles, first at %t",
               core_unknown, core_cycles, core_first);
    end
    if (register_unknown == 0) begin
      $display("pass  reg_ack: known in all %0d reg_clk cycles after reset", register_cycles);
    end else begin
      $display("FAIL  reg_ack: unknown in %0d of %0d reg_clk cycles, first at %t",
               register_unknown, register_cycles, register_first);
    end
    if (core_unknown != 0 || register_unknown != 0 || accesses_done != 3) begin
      $error("reset: control outputs unknown after reset");
    end
    $finish;
  end

endmodule

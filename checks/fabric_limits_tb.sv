// ------------------------------------------------------------------
// fabric_limits_tb.sv
// Top snapshot of TIMEBASE across its carry into bit 32
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fabric_limits_tb;

  localparam real         PERIOD_NS     = 0.952;
  localparam logic [15:0] TIMEBASE_LO   = 16'h8002;
  localparam logic [15:0] TIMEBASE_HI   = 16'h8003;
  localparam logic [15:0] SCRATCH       = 16'h8001;
  localparam logic [47:0] TIMEBASE_FROM = 48'h0000_FFFF_FF80;

  logic             clk;
  logic             reset;
  logic             xreq;
  logic             hold_write;
  logic [15:0]      hold_address;
  logic [31:0]      hold_wdata;
  logic             xack;
  logic [31:0]      read_hold;
  logic [47:0]      timebase;
  logic [7:0]       csr_valid;
  logic [7:0]       csr_write;
  logic [7:0][11:0] csr_addr;
  logic [7:0][15:0] csr_wdata;

  int               failures;

  // The bench stands in for the register side of the crossing and for the
  // timebase, which it starts just below the carry into bit 32. Only top
  // registers are read, so the partitions never answer.
  reg_fabric dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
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
    .csr_rvalid   (8'd0),
    .csr_rdata    ('0)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    if (reset)
      timebase <= TIMEBASE_FROM;
    else
      timebase <= timebase + 48'd1;
  end

  initial begin
    #5000;
    $display("FAIL  watchdog: no end after 5 us");
    $error("fabric limits did not finish");
    $finish;
  end

  // ------------------------------------------------------------------
  // Access through the crossing
  // ------------------------------------------------------------------

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    hold_write = write;
    hold_address = address;
    hold_wdata = wdata;
    xreq = 1'b1;
    waited = 0;
    while (xack !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    rdata = read_hold;
    xreq = 1'b0;
    while (xack !== 1'b0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic check(input bit ok, input string name, input string text);
    if (ok) begin
      $display("pass  %s: %s", name, text);
    end else begin
      $display("FAIL  %s: %s", name, text);
      failures++;
    end
  endtask

  // ------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] scratch;

    failures = 0;
    reset = 1'b1;
    xreq = 1'b0;
    hold_write = 1'b0;
    hold_address = '0;
    hold_wdata = '0;
    repeat (6)
      @(negedge clk);
    reset = 1'b0;

    // low word before the carry, high word after it
    access(0, TIMEBASE_LO, 32'd0, low);
    check(timebase[47:32] == 16'd0 && low >= TIMEBASE_FROM[31:0], "timebase/low",
          $sformatf("low word %h read before the carry", low));
    while (timebase[47:32] == 16'd0)
      @(negedge clk);
    repeat (10)
      @(negedge clk);
    access(0, TIMEBASE_HI, 32'd0, high);
    check(high === 32'd0, "timebase/high",
          $sformatf("high word %h after the carry, the snapshot of the low word's read holds 0", high));

    // a new low word takes the carry, and a write in between leaves it
    access(0, TIMEBASE_LO, 32'd0, low);
    access(1, SCRATCH, 32'h5A5A_0001, scratch);
    access(0, TIMEBASE_HI, 32'd0, high);
    check(high === 32'd1 && low < 32'h0000_0100, "timebase/carried",
          $sformatf("TIMEBASE %h_%h read after the carry", high, low));

    if (failures > 0)
      $error("%0d timebase checks failed", failures);
    $finish;
  end

endmodule

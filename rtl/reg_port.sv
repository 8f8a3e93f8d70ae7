// ------------------------------------------------------------------
// reg_port.sv
// Register port handshake on reg_clk
// ------------------------------------------------------------------

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_wdata,
  input  logic        xack,
  input  logic [31:0] read_hold
);

  logic        reset;
  logic        request_sample;
  logic        write_sample;
  logic [15:0] address_sample;
  logic [31:0] wdata_sample;
  logic        xack_sync;
  logic [4:0]  holdoff_count;
  logic        holdoff_done;
  logic        accept;
  logic        acknowledge;
  logic        release_ack;
  logic        hold_clk;
  logic        rdata_enable;
  logic        rdata_clk;

  assign reset = !reg_reset_n;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request_sample <= 1'b0;
    end else begin
      request_sample <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_sample   <= reg_write;
    address_sample <= reg_addr;
    wdata_sample   <= reg_wdata;
  end

  // ------------------------------------------------------------------
  // Acknowledge synchronizer
  // ------------------------------------------------------------------

  sync_cell u_xack_sync (
    .clk (reg_clk),
    .d   (xack),
    .q   (xack_sync)
  );

  // ------------------------------------------------------------------
  // Hold-off after reset
  // ------------------------------------------------------------------

  // The core may still finish an access that this reset cut short. Waiting
  // 32 cycles outlasts the longest access, so its acknowledge is gone first.
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      holdoff_count <= '0;
      holdoff_done  <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 5'd1;
      holdoff_done  <= holdoff_count == 5'd31;
    end
  end

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  // An acknowledge is not taken from the fall of rst_n until the core has
  // left reset, since the reset may have cut the access behind it. The
  // request then stays up and the core executes it again.
  assign accept      = !xreq && !reg_ack && request_sample && !xack_sync && holdoff_done;
  assign acknowledge = xreq && xack_sync && core_ready;
  assign release_ack = reg_ack && !request_sample;

  // The internal request falls with the acknowledge, not with reg_req
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      xreq    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      xreq    <= accept || (xreq && !acknowledge);
      reg_ack <= acknowledge || (reg_ack && request_sample);
    end
  end

  // ------------------------------------------------------------------
  // Holding registers
  // ------------------------------------------------------------------

  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write   <= write_sample;
    hold_address <= address_sample;
    hold_wdata   <= wdata_sample;
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  assign rdata_enable = reset || acknowledge || release_ack;

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // read_hold is stable while xack_sync is high, and zero after a write
  always_ff @(posedge rdata_clk) begin
    if (reset || release_ack) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

endmodule

// ------------------------------------------------------------------
// reg_port_requester.sv
// Register port behind a requester that keeps the handshake
// ------------------------------------------------------------------

module reg_port_requester (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_ready,
  input  logic        scan_en,
  input  logic        request_start,
  input  logic        request_end,
  input  logic        write_next,
  input  logic [15:0] address_next,
  input  logic [31:0] wdata_next,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_wdata,
  input  logic        xack,
  input  logic [31:0] read_hold
);

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  // reg_req rises only while reg_ack is 0, with the access fields, and
  // stays high until reg_ack has risen (interface specification, section
  // 5). The requester has no reset, so it may hold a request from power-up.
  always_ff @(posedge reg_clk) begin
    if (!reg_req && !reg_ack && request_start) begin
      reg_req   <= 1'b1;
      reg_write <= write_next;
      reg_addr  <= address_next;
      reg_wdata <= wdata_next;
    end else if (reg_req && reg_ack && request_end) begin
      reg_req <= 1'b0;
    end
  end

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

endmodule

// ------------------------------------------------------------------
// lane_classifier.sv
// Start, terminate and control marks per octet
// ------------------------------------------------------------------

module lane_classifier (
  input  logic         clk,
  input  logic         reset,
  input  logic         live,
  input  logic         valid,
  // Payload octets are not examined
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [395:0] data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         live_out,
  output logic         valid_out,
  output logic [5:0]   start_mark,
  output logic [47:0]  terminate_mark,
  output logic [5:0]   control_mark,
  output logic [5:0]   error_mark
);

  logic [5:0]  start_next;
  logic [47:0] terminate_next;
  logic [5:0]  control_next;
  logic [5:0]  error_next;

  for (genvar block = 0; block < 6; block++) begin : g_block
    logic [1:0] sync_header;
    logic [7:0] block_type;
    logic       control_block;
    logic       data_block;
    logic       type_start;
    logic       type_idle;
    logic [7:0] type_terminate;

    assign sync_header = data[66*block +: 2];
    assign block_type = data[66*block+2 +: 8];
    assign control_block = (sync_header == 2'b01);
    assign data_block = (sync_header == 2'b10);

    // Block type decode
    assign type_start = (block_type == 8'h78);
    assign type_idle = (block_type == 8'h1E) || (block_type == 8'h4B);
    assign type_terminate[0] = (block_type == 8'h87);
    assign type_terminate[1] = (block_type == 8'h99);
    assign type_terminate[2] = (block_type == 8'hAA);
    assign type_terminate[3] = (block_type == 8'hB4);
    assign type_terminate[4] = (block_type == 8'hCC);
    assign type_terminate[5] = (block_type == 8'hD2);
    assign type_terminate[6] = (block_type == 8'hE1);
    assign type_terminate[7] = (block_type == 8'hFF);

    // Octet marks
    assign start_next[block] = valid && control_block && type_start;
    for (genvar octet = 0; octet < 8; octet++) begin : g_octet
      assign terminate_next[8*block+octet] = valid && control_block && type_terminate[octet];
    end

    assign control_next[block] = valid && control_block && type_idle;
    assign error_next[block] = valid && !data_block && !(control_block && (type_start || type_idle || (|type_terminate)));
  end

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (reset) begin
      live_out <= 1'b0;
      valid_out <= 1'b0;
      start_mark <= '0;
      terminate_mark <= '0;
      control_mark <= '0;
      error_mark <= '0;
    end else begin
      live_out <= live;
      valid_out <= valid;
      start_mark <= start_next;
      terminate_mark <= terminate_next;
      control_mark <= control_next;
      error_mark <= error_next;
    end
  end

endmodule

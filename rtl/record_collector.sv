// ------------------------------------------------------------------
// record_collector.sv
// Record assembly and round-robin output stream
// ------------------------------------------------------------------

module record_collector (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [7:0]       link_valid,
  input  logic [7:0]       link_last,
  input  logic [7:0][63:0] link_data,
  output logic [7:0]       link_ready,

  output logic             rec_valid,
  output logic [127:0]     rec_data,
  input  logic             rec_ready
);

  logic [7:0]        full;
  logic [7:0][127:0] offered_record;
  logic [7:0]        low_load;
  logic [7:0]        high_load;

  logic [7:0]        priority_mask;
  logic [7:0]        masked_request;
  logic [7:0]        candidates;
  logic [7:0]        grant;
  logic              choice_valid;
  logic              output_free;
  logic              output_load;
  logic [127:0]      chosen_record;
  logic              output_clk;

  // ------------------------------------------------------------------
  // Assembly per port
  // ------------------------------------------------------------------

  for (genvar port = 0; port < 8; port++) begin : gen_port
    logic [63:0]  low_data;
    logic [127:0] record_data;
    logic         low_clk;
    logic         high_clk;

    // A low beat is always taken, a high beat needs a free record
    assign link_ready[port] = !(link_last[port] && full[port]);
    assign low_load[port]   = link_valid[port] && !link_last[port];
    assign high_load[port]  = link_valid[port] && link_last[port] && !full[port];

    always_ff @(posedge clk) begin
      if (reset) begin
        full[port] <= 1'b0;
      end else begin
        if (output_free) begin
          full[port] <= high_load[port] || (full[port] && !grant[port]);
        end else begin
          full[port] <= high_load[port] || full[port];
        end
      end
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load[port]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load[port]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data <= link_data[port];
    end

    // Port number goes into the top three bits
    always_ff @(posedge high_clk) begin
      record_data <= {3'(port), link_data[port][60:0], low_data};
    end

    assign offered_record[port] = {128{grant[port]}} & record_data;
  end

  // ------------------------------------------------------------------
  // Round-robin choice
  // ------------------------------------------------------------------

  // Ports above the last grant go first
  assign masked_request = full & priority_mask;
  assign candidates     = (masked_request != 8'd0) ? masked_request : full;
  assign grant          = candidates & (~candidates + 8'd1);
  assign choice_valid   = full != 8'd0;

  always_comb begin
    chosen_record = '0;
    for (int port = 0; port < 8; port++) begin
      chosen_record = chosen_record | offered_record[port];
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  // rec_ready arrives late, so it only selects
  assign output_free = !rec_valid || rec_ready;
  assign output_load = output_free && choice_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid     <= 1'b0;
      priority_mask <= 8'd0;
    end else if (output_free) begin
      rec_valid <= choice_valid;
      if (choice_valid) begin
        priority_mask <= ~(grant | (grant - 8'd1));
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= chosen_record;
  end

endmodule

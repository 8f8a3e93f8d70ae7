// ------------------------------------------------------------------
// port_registers.sv
// Faulty register block that reads high words live
// ------------------------------------------------------------------

// A high word comes from the counter as it stands at the high-word read,
// or from the histogram's answer of that moment, and not from the snapshot
// of the low-word read. A carry out of bit 31 between the two reads is
// lost, as in finding R7 of the design review.

module port_registers #(
  parameter int BINS = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  // Every register is 16 bits or less
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_rvalid,
  output logic [31:0] csr_rdata,
  output logic [11:0] train_threshold,
  output logic [15:0] idle_limit,
  output logic [15:0] hist_nominal,
  output logic [2:0]  hist_shift,
  output logic        hist_clear,
  output logic        counter_clear,
  input  logic        clear_busy,
  input  logic [8:0]  ring_level,
  output logic [3:0]  read_index,
  input  logic [47:0] counter_value,
  output logic        read_request,
  output logic [6:0]  read_bin,
  input  logic        read_done,
  input  logic [63:0] hist_value
);

  // ----------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [15:0] request_data;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (csr_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= csr_write;
    request_address <= csr_addr;
    request_data    <= csr_wdata;
  end

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  localparam logic [11:0] CONTROL_ADDRESS   = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h001;
  localparam logic [11:0] IDLE_ADDRESS      = 12'h002;
  localparam logic [11:0] NOMINAL_ADDRESS   = 12'h003;
  localparam logic [11:0] SHIFT_ADDRESS     = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h005;

  logic is_control;
  logic is_threshold;
  logic is_idle;
  logic is_nominal;
  logic is_shift;
  logic is_status;
  logic is_counter;
  logic is_bin;
  logic is_low;
  logic do_write;
  logic do_read;

  assign is_control   = request_address == CONTROL_ADDRESS;
  assign is_threshold = request_address == THRESHOLD_ADDRESS;
  assign is_idle      = request_address == IDLE_ADDRESS;
  assign is_nominal   = request_address == NOMINAL_ADDRESS;
  assign is_shift     = request_address == SHIFT_ADDRESS;
  assign is_status    = request_address == STATUS_ADDRESS;
  assign is_counter   = (request_address >= 12'h010) && (request_address <= 12'h027);
  assign is_bin       = (request_address[11:8] == 4'h1) && ({1'b0, request_address[7:1]} < 8'(BINS));
  assign is_low       = !request_address[0];

  assign do_write = request_valid && request_write;
  assign do_read  = request_valid && !request_write;

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  logic threshold_clk;
  logic idle_clk;
  logic nominal_clk;
  logic shift_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (reset || (do_write && is_threshold)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (reset || (do_write && is_idle)),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  clock_gate u_nominal_gate (
    .clk         (clk),
    .enable      (reset || (do_write && is_nominal)),
    .test_enable (scan_en),
    .gated_clk   (nominal_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (reset || (do_write && is_shift)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      train_threshold <= 12'd32;
    end else begin
      train_threshold <= request_data[11:0];
    end
  end

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      idle_limit <= 16'd1024;
    end else begin
      idle_limit <= request_data[15:0];
    end
  end

  always_ff @(posedge nominal_clk) begin
    if (reset) begin
      hist_nominal <= 16'd20;
    end else begin
      hist_nominal <= request_data[15:0];
    end
  end

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      hist_shift <= 3'd0;
    end else begin
      hist_shift <= request_data[2:0];
    end
  end

  // Control pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_clear    <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      hist_clear    <= do_write && is_control && request_data[0];
      counter_clear <= do_write && is_control && request_data[1];
    end
  end

  // ----------------------------------------------------------------
  // Counter and bin reads
  // ----------------------------------------------------------------

  logic counter_wait;

  assign read_index = 4'(request_address[5:1] - 5'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_wait <= 1'b0;
      read_request <= 1'b0;
    end else begin
      counter_wait <= do_read && is_counter && is_low;
      read_request <= do_read && is_bin && is_low;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= request_address[7:1];
  end

  // ----------------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------------

  logic [31:0] snapshot;
  logic        snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (counter_wait || read_done),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (counter_wait) begin
      snapshot <= {16'd0, counter_value[47:32]};
    end else begin
      snapshot <= hist_value[63:32];
    end
  end

  // ----------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------

  logic        respond_now;
  logic [31:0] direct_data;

  // Writes and plain reads answer at once; low words of counters and
  // bins answer when their value arrives.
  assign respond_now = do_write || (do_read && !((is_counter || is_bin) && is_low));

  always_comb begin
    direct_data = 32'd0;
    if (do_read) begin
      if (is_threshold) begin
        direct_data = 32'(train_threshold);
      end else if (is_idle) begin
        direct_data = 32'(idle_limit);
      end else if (is_nominal) begin
        direct_data = 32'(hist_nominal);
      end else if (is_shift) begin
        direct_data = 32'(hist_shift);
      end else if (is_status) begin
        direct_data = {15'd0, ring_level, 7'd0, clear_busy};
      end else if (is_counter) begin
        direct_data = {16'd0, counter_value[47:32]};
      end else if (is_bin) begin
        direct_data = hist_value[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_rvalid <= 1'b0;
      csr_rdata  <= 32'd0;
    end else begin
      csr_rvalid <= respond_now || counter_wait || read_done;
      if (respond_now) begin
        csr_rdata <= direct_data;
      end else if (counter_wait) begin
        csr_rdata <= counter_value[31:0];
      end else if (read_done) begin
        csr_rdata <= hist_value[31:0];
      end else begin
        csr_rdata <= 32'd0;
      end
    end
  end

endmodule

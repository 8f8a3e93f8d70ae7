// ------------------------------------------------------------------
// reg_fabric.sv
// Core side of the register port and partition bus
// ------------------------------------------------------------------

module reg_fabric #(
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             xreq,
  input  logic             hold_write,
  input  logic [15:0]      hold_address,
  input  logic [31:0]      hold_wdata,
  output logic             xack,
  output logic [31:0]      read_hold,

  input  logic [47:0]      timebase,

  output logic [7:0]       csr_valid,
  output logic [7:0]       csr_write,
  output logic [7:0][11:0] csr_addr,
  output logic [7:0][15:0] csr_wdata,
  input  logic [7:0]       csr_rvalid,
  input  logic [7:0][31:0] csr_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5347_0000 + 32'(BINS);

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH     = 12'h001;
  localparam logic [11:0] ADDRESS_TIMEBASE_LO = 12'h002;
  localparam logic [11:0] ADDRESS_TIMEBASE_HI = 12'h003;

  logic        xreq_sync;
  logic        busy;
  logic        start;
  logic        response_valid;
  logic [31:0] response_data;
  logic        complete;
  logic        access_clk;
  logic        hold_clk;

  logic        access_write;
  logic [3:0]  access_select;
  logic [11:0] access_address;
  logic [31:0] access_wdata;

  // ------------------------------------------------------------------
  // Request synchronizer
  // ------------------------------------------------------------------

  sync_cell u_xreq_sync (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_sync)
  );

  // ------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------

  // One access at a time. A request still high after a core reset starts
  // again, and a result whose request has gone is dropped.
  assign start    = !busy && !xack && xreq_sync;
  assign complete = busy && response_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      xack <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (complete) begin
        xack <= xreq_sync;
      end else if (!xreq_sync) begin
        xack <= 1'b0;
      end
    end
  end

  // Holding registers are stable once xreq_sync is seen
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= hold_write;
    access_select  <= hold_address[15:12];
    access_address <= hold_address[11:0];
    access_wdata   <= hold_wdata;
  end

  // ------------------------------------------------------------------
  // Partition request pipeline
  // ------------------------------------------------------------------

  // Root stage at the east end, then one stage per column
  logic [7:0] root_valid;
  logic       local_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_valid    <= '0;
      local_request <= 1'b0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        root_valid[port] <= start && hold_address[15:12] == 4'(port);
      end
      local_request <= start && hold_address[15];
    end
  end

  logic [3:0]       column_write;
  logic [3:0][11:0] column_address;
  logic [3:0][15:0] column_wdata;
  logic [3:0]       column_rvalid;
  logic [3:0][31:0] column_rdata;

  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic column_enable;
    logic column_clk;

    assign column_enable = root_valid[column] || root_valid[column + 4];

    always_ff @(posedge clk) begin
      if (reset) begin
        csr_valid[column]     <= 1'b0;
        csr_valid[column + 4] <= 1'b0;
      end else begin
        csr_valid[column]     <= root_valid[column];
        csr_valid[column + 4] <= root_valid[column + 4];
      end
    end

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_write[column]   <= access_write;
      column_address[column] <= access_address;
      column_wdata[column]   <= access_wdata[15:0];
    end

    assign csr_write[column]     = column_write[column];
    assign csr_write[column + 4] = column_write[column];
    assign csr_addr[column]      = column_address[column];
    assign csr_addr[column + 4]  = column_address[column];
    assign csr_wdata[column]     = column_wdata[column];
    assign csr_wdata[column + 4] = column_wdata[column];

    // Return stage, partitions drive zero outside their answer
    always_ff @(posedge clk) begin
      if (reset) begin
        column_rvalid[column] <= 1'b0;
      end else begin
        column_rvalid[column] <= csr_rvalid[column] || csr_rvalid[column + 4];
      end
    end

    always_ff @(posedge clk) begin
      column_rdata[column] <= csr_rdata[column] | csr_rdata[column + 4];
    end
  end

  // ------------------------------------------------------------------
  // Partition return pipeline
  // ------------------------------------------------------------------

  logic        root_rvalid;
  logic [31:0] root_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_rvalid <= 1'b0;
    end else begin
      root_rvalid <= column_rvalid != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    root_rdata <= column_rdata[0] | column_rdata[1] | column_rdata[2] | column_rdata[3];
  end

  // ------------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------------

  logic        local_rvalid;
  logic [31:0] local_rdata;
  logic [31:0] scratch;
  logic [15:0] timebase_snapshot;
  logic        own_select;
  logic        scratch_write;
  logic        snapshot_load;
  logic        scratch_clk;
  logic        snapshot_clk;

  assign own_select    = access_select == 4'h8;
  assign scratch_write = local_request && own_select && access_write && access_address == ADDRESS_SCRATCH;
  assign snapshot_load = local_request && own_select && !access_write && access_address == ADDRESS_TIMEBASE_LO;

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (reset || scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= access_wdata;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (reset || snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      timebase_snapshot <= '0;
    end else begin
      timebase_snapshot <= timebase[47:32];
    end
  end

  // Selects 9 to 15 and unmapped addresses read 0
  always_ff @(posedge clk) begin
    if (reset) begin
      local_rvalid <= 1'b0;
    end else begin
      local_rvalid <= local_request;
    end
  end

  always_ff @(posedge clk) begin
    if (own_select && !access_write) begin
      case (access_address)
        ADDRESS_ID          : local_rdata <= IDENTITY;
        ADDRESS_SCRATCH     : local_rdata <= scratch;
        ADDRESS_TIMEBASE_LO : local_rdata <= timebase[31:0];
        ADDRESS_TIMEBASE_HI : local_rdata <= {16'd0, timebase_snapshot};
        default             : local_rdata <= '0;
      endcase
    end else begin
      local_rdata <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Read data hold
  // ------------------------------------------------------------------

  assign response_valid = root_rvalid || local_rvalid;
  assign response_data  = local_rvalid ? local_rdata : root_rdata;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete && xreq_sync),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // No reset, the register side reads it only behind xack
  always_ff @(posedge hold_clk) begin
    if (access_write) begin
      read_hold <= '0;
    end else begin
      read_hold <= response_data;
    end
  end

endmodule

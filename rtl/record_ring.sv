// ------------------------------------------------------------------
// record_ring.sv
// Train record ring and its link reader
// ------------------------------------------------------------------

module record_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         ring_drop,
  output logic [8:0]   ring_level,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [63:0]  rec_data,
  input  logic         rec_ready
);

  // ----------------------------------------------------------------
  // Record staging
  // ----------------------------------------------------------------

  logic         ring_full;
  logic         accept;
  logic         stage_valid;
  logic [127:0] stage_record;
  logic         stage_clk;

  // The level counts records accepted and not yet read, so bit 8 alone
  // marks a full ring.
  assign ring_full = ring_level[8];
  assign accept    = record_valid && !ring_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      ring_drop   <= 1'b0;
    end else begin
      stage_valid <= accept;
      ring_drop   <= record_valid && ring_full;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_record <= record;
  end

  // ----------------------------------------------------------------
  // Ring port
  // ----------------------------------------------------------------

  logic         write_now;
  logic         read_now;
  logic         read_credit;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         read_stage1;
  logic         read_stage2;
  logic [127:0] ring_data;
  logic [1:0]   buffer_count;

  // A write always wins the port
  assign write_now   = stage_valid;
  assign read_credit = (2'(buffer_count) + 2'(read_stage1) + 2'(read_stage2)) < 2'd2;
  assign read_now    = !stage_valid && (ring_level != 9'd0) && read_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      ring_level    <= 9'd0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ring_level  <= ring_level + 9'(accept) - 9'(read_now);
      read_stage1 <= read_now;
      read_stage2 <= read_stage1;
    end
  end

  ring_sram u_sram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (read_now),
    .write_enable (write_now),
    .address      (write_now ? write_pointer : read_pointer),
    .write_data   (stage_record),
    .read_data    (ring_data)
  );

  // ----------------------------------------------------------------
  // Link buffer
  // ----------------------------------------------------------------

  logic         push;
  logic         pop;
  logic         push_select;
  logic         pop_select;
  logic [127:0] entry0;
  logic [127:0] entry1;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [127:0] head;

  assign push = read_stage2;
  assign head = pop_select ? entry1 : entry0;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_select  <= 1'b0;
      pop_select   <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (push) begin
        push_select <= !push_select;
      end
      if (pop) begin
        pop_select <= !pop_select;
      end
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
    end
  end

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push && !push_select),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push && push_select),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= ring_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= ring_data;
  end

  // ----------------------------------------------------------------
  // Link output
  // ----------------------------------------------------------------

  logic        output_free;
  logic        upper_pending;
  logic [63:0] upper_beat;
  logic        beat_load;
  logic        beat_clk;
  logic        upper_clk;

  assign output_free = !rec_valid || rec_ready;
  assign pop         = output_free && !upper_pending && (buffer_count != 2'd0);
  assign beat_load   = output_free && (upper_pending || (buffer_count != 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid     <= 1'b0;
      rec_last      <= 1'b0;
      upper_pending <= 1'b0;
    end else if (output_free) begin
      rec_valid     <= beat_load;
      rec_last      <= upper_pending;
      upper_pending <= pop;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge beat_clk) begin
    rec_data <= upper_pending ? upper_beat : head[63:0];
  end

  always_ff @(posedge upper_clk) begin
    upper_beat <= head[127:64];
  end

endmodule

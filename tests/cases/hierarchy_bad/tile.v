// ------------------------------------------------------------------
// tile.v
// Small partition with a long clock branch and data path
// ------------------------------------------------------------------

// The launch flop hangs behind twelve clock buffers and its data pass
// twenty inverters, so both the tree and setup are missed.
module tile (clk, in_data, out_data);
 input clk;
 input in_data;
 output out_data;
 wire launch_q;
 wire clock_branch_1;
 wire clock_branch_2;
 wire clock_branch_3;
 wire clock_branch_4;
 wire clock_branch_5;
 wire clock_branch_6;
 wire clock_branch_7;
 wire clock_branch_8;
 wire clock_branch_9;
 wire clock_branch_10;
 wire clock_branch_11;
 wire clock_branch_12;
 wire data_1;
 wire data_2;
 wire data_3;
 wire data_4;
 wire data_5;
 wire data_6;
 wire data_7;
 wire data_8;
 wire data_9;
 wire data_10;
 wire data_11;
 wire data_12;
 wire data_13;
 wire data_14;
 wire data_15;
 wire data_16;
 wire data_17;
 wire data_18;
 wire data_19;
 wire data_20;

 SDFHx1_ASAP7_75t_L launch (.CLK(clock_branch_12), .D(in_data), .SE(1'b0), .SI(1'b0), .QN(launch_q));
 BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clk), .Y(clock_branch_1));
 BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clock_branch_1), .Y(clock_branch_2));
 BUFx2_ASAP7_75t_L clock_buffer_3 (.A(clock_branch_2), .Y(clock_branch_3));
 BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clock_branch_3), .Y(clock_branch_4));
 BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clock_branch_4), .Y(clock_branch_5));
 BUFx2_ASAP7_75t_L clock_buffer_6 (.A(clock_branch_5), .Y(clock_branch_6));
 BUFx2_ASAP7_75t_L clock_buffer_7 (.A(clock_branch_6), .Y(clock_branch_7));
 BUFx2_ASAP7_75t_L clock_buffer_8 (.A(clock_branch_7), .Y(clock_branch_8));
 BUFx2_ASAP7_75t_L clock_buffer_9 (.A(clock_branch_8), .Y(clock_branch_9));
 BUFx2_ASAP7_75t_L clock_buffer_10 (.A(clock_branch_9), .Y(clock_branch_10));
 BUFx2_ASAP7_75t_L clock_buffer_11 (.A(clock_branch_10), .Y(clock_branch_11));
 BUFx2_ASAP7_75t_L clock_buffer_12 (.A(clock_branch_11), .Y(clock_branch_12));
 INVx1_ASAP7_75t_L data_inverter_1 (.A(launch_q), .Y(data_1));
 INVx1_ASAP7_75t_L data_inverter_2 (.A(data_1), .Y(data_2));
 INVx1_ASAP7_75t_L data_inverter_3 (.A(data_2), .Y(data_3));
 INVx1_ASAP7_75t_L data_inverter_4 (.A(data_3), .Y(data_4));
 INVx1_ASAP7_75t_L data_inverter_5 (.A(data_4), .Y(data_5));
 INVx1_ASAP7_75t_L data_inverter_6 (.A(data_5), .Y(data_6));
 INVx1_ASAP7_75t_L data_inverter_7 (.A(data_6), .Y(data_7));
 INVx1_ASAP7_75t_L data_inverter_8 (.A(data_7), .Y(data_8));
 INVx1_ASAP7_75t_L data_inverter_9 (.A(data_8), .Y(data_9));
 INVx1_ASAP7_75t_L data_inverter_10 (.A(data_9), .Y(data_10));
 INVx1_ASAP7_75t_L data_inverter_11 (.A(data_10), .Y(data_11));
 INVx1_ASAP7_75t_L data_inverter_12 (.A(data_11), .Y(data_12));
 INVx1_ASAP7_75t_L data_inverter_13 (.A(data_12), .Y(data_13));
 INVx1_ASAP7_75t_L data_inverter_14 (.A(data_13), .Y(data_14));
 INVx1_ASAP7_75t_L data_inverter_15 (.A(data_14), .Y(data_15));
 INVx1_ASAP7_75t_L data_inverter_16 (.A(data_15), .Y(data_16));
 INVx1_ASAP7_75t_L data_inverter_17 (.A(data_16), .Y(data_17));
 INVx1_ASAP7_75t_L data_inverter_18 (.A(data_17), .Y(data_18));
 INVx1_ASAP7_75t_L data_inverter_19 (.A(data_18), .Y(data_19));
 INVx1_ASAP7_75t_L data_inverter_20 (.A(data_19), .Y(data_20));
 SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(data_20), .SE(1'b0), .SI(1'b0), .QN(out_data));
endmodule

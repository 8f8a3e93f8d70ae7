// ------------------------------------------------------------------
// scan_block.v
// Four short scan chains, one with a flop out of shift
// ------------------------------------------------------------------

// The middle flop of chain 2 has its scan enable tied low, so it loads
// its functional input while the others shift.
module scan_block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire chain_0_q0;
 wire chain_0_q1;
 wire chain_0_q2;
 wire chain_1_q0;
 wire chain_1_q1;
 wire chain_1_q2;
 wire chain_2_q0;
 wire chain_2_q1;
 wire chain_2_q2;
 wire chain_3_q0;
 wire chain_3_q1;
 wire chain_3_q2;

 SDFHx1_ASAP7_75t_L chain_0_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_q0));
 SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_q0), .QN(chain_0_q1));
 SDFHx1_ASAP7_75t_L chain_0_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_q1), .QN(chain_0_q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain_0_q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain_1_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_q0));
 SDFHx1_ASAP7_75t_L chain_1_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_q0), .QN(chain_1_q1));
 SDFHx1_ASAP7_75t_L chain_1_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_q1), .QN(chain_1_q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain_1_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain_2_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_q0));
 SDFHx1_ASAP7_75t_L chain_2_flop_1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain_2_q0), .QN(chain_2_q1));
 SDFHx1_ASAP7_75t_L chain_2_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_2_q1), .QN(chain_2_q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain_2_q2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain_3_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_q0));
 SDFHx1_ASAP7_75t_L chain_3_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_q0), .QN(chain_3_q1));
 SDFHx1_ASAP7_75t_L chain_3_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_q1), .QN(chain_3_q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain_3_q2), .Y(scan_out[3]));
endmodule

// ------------------------------------------------------------------
// chip.v
// Small top level holding two tiles
// ------------------------------------------------------------------

module chip (clk, in_data, out_data);
 input clk;
 input in_data;
 output out_data;
 wire top_q;
 wire middle;

 SDFHx1_ASAP7_75t_L top_register (.CLK(clk), .D(in_data), .SE(1'b0), .SI(1'b0), .QN(top_q));
 tile u_tile0 (.clk(clk), .in_data(top_q), .out_data(middle));
 tile u_tile1 (.clk(clk), .in_data(middle), .out_data(out_data));
endmodule

// ------------------------------------------------------------------
// chip.v
// Small top netlist of eight tiles
// ------------------------------------------------------------------

module chip (in_data, out_data);
 input in_data;
 output out_data;
 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;
 wire link_4;
 wire link_5;
 wire link_6;
 wire link_7;

 BUFx2_ASAP7_75t_SL spine_buffer (.A(in_data), .Y(link_0));
 tile u_tile0 (.in_data(link_0), .out_data(link_1));
 tile u_tile1 (.in_data(link_1), .out_data(link_2));
 tile u_tile2 (.in_data(link_2), .out_data(link_3));
 tile u_tile3 (.in_data(link_3), .out_data(link_4));
 tile u_tile4 (.in_data(link_4), .out_data(link_5));
 tile u_tile5 (.in_data(link_5), .out_data(link_6));
 tile u_tile6 (.in_data(link_6), .out_data(link_7));
 tile u_tile7 (.in_data(link_7), .out_data(out_data));
endmodule

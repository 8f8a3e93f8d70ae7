// ------------------------------------------------------------------
// tile.v
// Small partition netlist with mostly SLVT cells
// ------------------------------------------------------------------

module tile (in_data, out_data);
 input in_data;
 output out_data;
 wire stage_1;
 wire stage_2;
 wire stage_3;

 INVx1_ASAP7_75t_SL inverter_1 (.A(in_data), .Y(stage_1));
 INVx1_ASAP7_75t_SL inverter_2 (.A(stage_1), .Y(stage_2));
 INVx1_ASAP7_75t_SL inverter_3 (.A(stage_2), .Y(stage_3));
 BUFx2_ASAP7_75t_L output_buffer (.A(stage_3), .Y(out_data));
 TAPCELL_ASAP7_75t_L tap_1 ();
endmodule

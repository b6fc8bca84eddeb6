// Partition netlist that has lost its logic: the two estimate banks and two scan flops fill 34% of the
// frozen core, so scripts/check_floorplan.py must fail its starting utilization.
module pfc_antenna (core_clk, scan_in, scan_out);
  input core_clk;
  input [1:0] scan_in;
  output [1:0] scan_out;

  fakeram_256x64 \u_store.u_bank0.u_macro (.clk(core_clk));
  fakeram_256x64 \u_store.u_bank1.u_macro (.clk(core_clk));
  SDFHx1_ASAP7_75t_L first_flop (.CLK(core_clk), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L second_flop (.CLK(core_clk), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule

// ============================================================================
// bad_bank_floorplan.v  Netlist of the bad floorplan case
// ============================================================================

module cgs_bank (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire chain_a;
  fakeregfile_128x64 \g_lane[0].u_lane.g_port[0].u_ram.u_high  ();
  fakeregfile_128x64 \g_lane[0].u_lane.g_port[0].u_ram.u_low  ();
  SDFHx1_ASAP7_75t_R flop_a (.CLK(clk), .SI(scan_in[0]), .QN(chain_a));
  SDFHx1_ASAP7_75t_R flop_b (.CLK(clk), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R flop_c (.CLK(clk), .D(chain_a));
endmodule

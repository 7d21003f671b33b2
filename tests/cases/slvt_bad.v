// ============================================================================
// slvt_bad.v  Netlist over the SLVT share
// ============================================================================

module slvt_bad (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire nand_out;
  wire inv_out;
  wire buf_out;
  wire delay_out;
  wire data;

  // Physical cells, left out of the count
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();

  // Two SLVT cells of six
  NAND2xp5_ASAP7_75t_SL gate_0 (.A(a), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_SL gate_1 (.A(nand_out), .Y(inv_out));
  BUFx2_ASAP7_75t_L gate_2 (.A(inv_out), .Y(buf_out));
  BUFx2_ASAP7_75t_L gate_3 (.A(buf_out), .Y(delay_out));
  INVx1_ASAP7_75t_R gate_4 (.A(delay_out), .Y(data));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(data), .QN(q));
endmodule

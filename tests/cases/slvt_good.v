// ============================================================================
// slvt_good.v  Netlist within the SLVT share
// ============================================================================

module slvt_good (clk, a, q);
  input clk;
  input a;
  output q;
  wire tie_high;
  wire nand_out;
  wire inv_out;
  wire buf_out;

  // Physical cells, left out of the count
  TAPCELL_ASAP7_75t_SL tap_0 ();
  TIEHIx1_ASAP7_75t_SL tie_0 (.H(tie_high));

  // One SLVT cell of four
  NAND2xp5_ASAP7_75t_SL gate_0 (.A(a), .B(tie_high), .Y(nand_out));
  INVx1_ASAP7_75t_R gate_1 (.A(nand_out), .Y(inv_out));
  BUFx2_ASAP7_75t_L gate_2 (.A(inv_out), .Y(buf_out));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(buf_out), .QN(q));
endmodule

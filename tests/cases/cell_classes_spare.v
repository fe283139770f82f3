// Netlist with a spare group cell of a type that the placement stage does not make

module sheave_ren (clk, scan_en, scan_in, dec_valid, dec_ready);
  input clk;
  input scan_en;
  input scan_in;
  input dec_valid;
  output dec_ready;
  wire ready_state;
  wire spare_000_low;

  SDFHx1_ASAP7_75t_R \u_input.ready_state  (.CLK(clk), .D(dec_valid), .SE(scan_en), .SI(scan_in), .QN(ready_state));
  INVx1_ASAP7_75t_R rebuffer1 (.A(ready_state), .Y(dec_ready));
  TIELOx1_ASAP7_75t_R spare_000_tie (.L(spare_000_low));
  NAND2x1_ASAP7_75t_R spare_000_nand2 (.A(spare_000_low), .B(spare_000_low));
  NAND3x1_ASAP7_75t_R spare_000_nand3 (.A(spare_000_low), .B(spare_000_low), .C(spare_000_low));
  BUFx4_ASAP7_75t_R spare_clock_clk_00 (.A(clk));
endmodule

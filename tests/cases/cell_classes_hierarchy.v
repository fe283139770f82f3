// Netlist that keeps a module of the design, which no LEF defines

module sheave_ren (clk, scan_en, scan_in, dec_valid, dec_ready);
  input clk;
  input scan_en;
  input scan_in;
  input dec_valid;
  output dec_ready;
  wire valid_buffered;
  wire gated_clock;
  wire ready_state;

  BUFx2_ASAP7_75t_R input1 (.A(dec_valid), .Y(valid_buffered));
  ren_clock_gate \u_input.u_gate  (.clk(clk), .enable(valid_buffered), .scan_en(scan_en), .gated_clk(gated_clock));
  SDFHx1_ASAP7_75t_R \u_input.ready_state  (.CLK(gated_clock), .D(valid_buffered), .SE(scan_en), .SI(scan_in), .QN(ready_state));
  INVx1_ASAP7_75t_R rebuffer1 (.A(ready_state), .Y(dec_ready));
endmodule

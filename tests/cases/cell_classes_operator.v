// Netlist with an assign that computes, which no cell class can hold

module sheave_ren (clk, scan_en, scan_in, dec_valid, dec_ready);
  input clk;
  input scan_en;
  input scan_in;
  input dec_valid;
  output dec_ready;
  wire valid_buffered;
  wire ready_next;
  wire ready_state;

  BUFx2_ASAP7_75t_R input1 (.A(dec_valid), .Y(valid_buffered));
  assign ready_next = valid_buffered & scan_en;
  SDFHx1_ASAP7_75t_R \u_input.ready_state  (.CLK(clk), .D(ready_next), .SE(scan_en), .SI(scan_in), .QN(ready_state));
  INVx1_ASAP7_75t_R rebuffer1 (.A(ready_state), .Y(dec_ready));
endmodule

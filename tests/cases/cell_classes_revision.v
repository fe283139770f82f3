// Netlist with a buffer inside the revision field, which holds tie cells only

module sheave_ren (clk, scan_en, scan_in, reg_ready);
  input clk;
  input scan_en;
  input scan_in;
  output reg_ready;
  wire \u_regport.u_block.revision[0] ;
  wire \u_regport.u_block.u_revision.g_bit[0].high ;
  wire revision_buffered;
  wire read_value;

  TIEHIx1_ASAP7_75t_R \u_regport.u_block.u_revision.g_bit[0].u_high  (.H(\u_regport.u_block.u_revision.g_bit[0].high ));
  TIELOx1_ASAP7_75t_R \u_regport.u_block.u_revision.g_bit[0].u_low  (.L(\u_regport.u_block.revision[0] ));
  BUFx2_ASAP7_75t_R \u_regport.u_block.u_revision.g_bit[0].u_buffer  (.A(\u_regport.u_block.revision[0] ), .Y(revision_buffered));
  INVx1_ASAP7_75t_R read1 (.A(revision_buffered), .Y(read_value));
  SDFHx1_ASAP7_75t_R \u_regport.u_block.read_data  (.CLK(clk), .D(read_value), .SE(scan_en), .SI(scan_in), .QN(reg_ready));
endmodule

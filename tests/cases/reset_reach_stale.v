// Reset synchroniser whose output only reaches a flop that it clears, with an acknowledge flop that no reset reaches

module reset_reach_stale (clk, rst_n, scan_mode, scan_en, load, reg_req, valid, reg_ack);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input load;
  input reg_req;
  output valid;
  output reg_ack;
  wire high;
  wire first_n;
  wire first;
  wire second_n;
  wire second;
  wire scan_mode_n;
  wire reset_n;
  wire valid_next;
  wire valid_n;
  wire ack_n;

  // Synchroniser, cleared at once by rst_n
  TIEHIx1_ASAP7_75t_R u_tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(first_n));
  INVx1_ASAP7_75t_R u_first_inverter (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.second_stage$_DFF_PN0_  (.CLK(clk), .D(first), .RESETN(rst_n), .SETN(high), .QN(second_n));
  INVx1_ASAP7_75t_R u_second_inverter (.A(second_n), .Y(second));
  INVx1_ASAP7_75t_R \u_reset_sync.u_mode_inverter  (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_R \u_reset_sync.u_bypass  (.A1(scan_mode), .A2(rst_n), .B1(scan_mode_n), .B2(second), .Y(reset_n));

  // Valid flop, reset synchronously, which the reset clears
  AND2x2_ASAP7_75t_R u_valid_next (.A(reset_n), .B(load), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R \u_hold.valid$_SDFF_PP0_  (.CLK(clk), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid_inverter (.A(valid_n), .Y(valid));

  // Acknowledge flop, which samples the request alone and takes no reset
  DFFHQNx1_ASAP7_75t_R \u_bridge.reg_ack$_DFF_P_  (.CLK(clk), .D(reg_req), .QN(ack_n));
  INVx1_ASAP7_75t_R u_ack_inverter (.A(ack_n), .Y(reg_ack));
endmodule

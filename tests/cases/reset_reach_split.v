// Reset synchroniser whose output enables two unreset flops

module reset_reach_split (clk, rst_n, scan_mode, scan_en, load, data_in, tag_in, data_out, valid, tag);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input load;
  input [1:0] data_in;
  input tag_in;
  output [1:0] data_out;
  output valid;
  output tag;
  wire high;
  wire first_n;
  wire first;
  wire second_n;
  wire second;
  wire scan_mode_n;
  wire reset_n;
  wire reset;
  wire enable;
  wire enable_n;
  wire [1:0] data_next;
  wire [1:0] data_n;
  wire valid_next;
  wire valid_n;
  wire tag_enable;
  wire tag_clock;
  wire tag_next;
  wire tag_n;

  // Synchroniser, cleared at once by rst_n
  TIEHIx1_ASAP7_75t_R u_tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(first_n));
  INVx1_ASAP7_75t_R u_first_inverter (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.second_stage$_DFF_PN0_  (.CLK(clk), .D(first), .RESETN(rst_n), .SETN(high), .QN(second_n));
  INVx1_ASAP7_75t_R u_second_inverter (.A(second_n), .Y(second));
  INVx1_ASAP7_75t_R \u_reset_sync.u_mode_inverter  (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_R \u_reset_sync.u_bypass  (.A1(scan_mode), .A2(rst_n), .B1(scan_mode_n), .B2(second), .Y(reset_n));

  // Two unreset data flops that load while out of reset, so the reset's fall splits their decision
  AND2x2_ASAP7_75t_R u_enable (.A(reset_n), .B(load), .Y(enable));
  INVx1_ASAP7_75t_R u_enable_inverter (.A(enable), .Y(enable_n));
  AO22x1_ASAP7_75t_R u_data_mux_0 (.A1(enable), .A2(data_in[0]), .B1(enable_n), .B2(data_out[0]), .Y(data_next[0]));
  AO22x1_ASAP7_75t_R u_data_mux_1 (.A1(enable), .A2(data_in[1]), .B1(enable_n), .B2(data_out[1]), .Y(data_next[1]));
  DFFHQNx1_ASAP7_75t_R \u_hold.data[0]$_DFFE_PP_  (.CLK(clk), .D(data_next[0]), .QN(data_n[0]));
  DFFHQNx1_ASAP7_75t_R \u_hold.data[1]$_DFFE_PP_  (.CLK(clk), .D(data_next[1]), .QN(data_n[1]));
  INVx1_ASAP7_75t_R u_data_inverter_0 (.A(data_n[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_data_inverter_1 (.A(data_n[1]), .Y(data_out[1]));

  // Valid flop, reset synchronously, which the reset clears
  AND2x2_ASAP7_75t_R u_valid_next (.A(reset_n), .B(load), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R \u_hold.valid$_SDFF_PP0_  (.CLK(clk), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid_inverter (.A(valid_n), .Y(valid));

  // Tag flop behind a clock gate that the reset opens, reset synchronously, which the reset clears
  INVx1_ASAP7_75t_R u_reset_inverter (.A(reset_n), .Y(reset));
  OR2x2_ASAP7_75t_R u_tag_enable (.A(reset), .B(load), .Y(tag_enable));
  ICGx1_ASAP7_75t_R \u_hold.u_tag_gate.u_cell  (.CLK(clk), .ENA(tag_enable), .SE(scan_en), .GCLK(tag_clock));
  AND2x2_ASAP7_75t_R u_tag_next (.A(reset_n), .B(tag_in), .Y(tag_next));
  DFFHQNx1_ASAP7_75t_R \u_hold.tag$_SDFFE_PP0P_  (.CLK(tag_clock), .D(tag_next), .QN(tag_n));
  INVx1_ASAP7_75t_R u_tag_inverter (.A(tag_n), .Y(tag));
endmodule

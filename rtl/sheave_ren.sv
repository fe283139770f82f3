// Sheave-REN register rename unit

module sheave_ren #(
  parameter int LANES = 8
) (
  // core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // decode link
  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic [LANES-1:0]      dec_lane_valid,
  input  logic [64*LANES-1:0]   dec_uop,

  // dispatch link
  output logic                  dsp_valid,
  output logic [5:0]            dsp_group,
  output logic [LANES-1:0]      dsp_slot_valid,
  output logic [2*LANES-1:0]    dsp_slot_kind,
  output logic [64*LANES-1:0]   dsp_uop,
  output logic [21*LANES-1:0]   dsp_dst_map,
  output logic [63*LANES-1:0]   dsp_src_map,
  input  logic                  dsp_credit,

  // commit from the reorder buffer
  input  logic [LANES-1:0]      cmt_valid,
  input  logic [LANES-1:0]      cmt_write,
  input  logic [LANES-1:0]      cmt_allocate,
  input  logic [LANES-1:0]      cmt_group_end,
  input  logic [5*LANES-1:0]    cmt_arch,
  input  logic [9*LANES-1:0]    cmt_preg,
  input  logic [12*LANES-1:0]   cmt_offset,

  // redirect from the reorder buffer
  input  logic                  rdr_valid,
  input  logic                  rdr_flush,
  input  logic [5:0]            rdr_group,
  input  logic [2:0]            rdr_lane,

  // register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

endmodule

// History RAM wrapper

module ren_history_ram (
  input  logic        clk,

  // functional access
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [5:0]  func_addr,
  input  logic [27:0] func_wdata,

  // BIST access
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata,

  output logic [27:0] read_data
);

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;

  // Select the BIST access in BIST mode
  assign ram_enable = bist_mode ? bist_enable : func_enable;
  assign ram_write = bist_mode ? bist_write : func_write;
  assign ram_addr = bist_mode ? bist_addr : func_addr;
  assign ram_wdata = bist_mode ? bist_wdata : func_wdata;

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (read_data)
  );

endmodule

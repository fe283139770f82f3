// History macro simulation model

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
  logic        control_unknown;
  logic        write_possible;

  // Flag an access whose controls are unknown
  assign control_unknown = (ce_in !== 1'b0) && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx);
  assign write_possible = (we_in !== 1'b0);

  // Read the old word, then write the new one
  always_ff @(posedge clk) begin
    if (control_unknown) begin
      rd_out <= 'x;
      if (write_possible) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule

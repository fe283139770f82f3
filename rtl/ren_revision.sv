// Metal revision field

module ren_revision #(
  parameter logic [7:0] REVISION = 8'd0
) (
  output logic [7:0] revision
);

  // Place a tie pair for each bit, the bit's net on the cell that REVISION names
  // Both cells and the bit nets are kept, so that a metal-only change can move a bit's net to the
  // other cell of its pair without a new cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule

// Reset synchroniser

module ren_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;
  logic scan_mode_n;

  if (ASYNC_ASSERT) begin : g_async_assert

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_n_in) begin
      if (!reset_n_in) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end else begin : g_sync_assert

    // Assert and release after two edges
    // The output then changes only at an edge of clk, so every flop that it resets enters and
    // leaves reset at the same edge.
    always_ff @(posedge clk) begin
      first_stage <= reset_n_in;
      second_stage <= first_stage;
    end

  end

  // Pass the port reset straight through in scan so the tester controls it
  // Build the bypass from kit cells, since synthesis gave an inferred one a redundant term
  // through which reset_n_in reached reset_n_out with scan_mode at 0.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (second_stage),
    .Y  (reset_n_out)
  );

endmodule

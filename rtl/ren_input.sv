// Input stage

module ren_input #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 port_reset_n,

  // decode link
  input  logic                 dec_valid,
  output logic                 dec_ready,
  input  logic [LANES-1:0]     dec_lane_valid,
  input  logic [64*LANES-1:0]  dec_uop,

  // holds
  input  logic                 rdr_valid,
  input  logic                 recovery_busy,
  input  logic                 bist_hold,

  // to the dependency stage
  input  logic                 depend_ready,
  output logic                 input_valid,
  output logic [LANES-1:0]     input_lane_valid,
  output logic [64*LANES-1:0]  input_uop,
  output logic                 input_occupied,

  // stall event
  output logic                 decode_stall
);

  logic                 accept;
  logic [LANES-1:0]     accept_lane;
  logic                 head_free;
  logic                 head_from_skid;
  logic                 head_from_port;
  logic                 skid_load;
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic [LANES-1:0]     skid_lane_valid;
  logic [64*LANES-1:0]  skid_uop;
  logic [LANES-1:0]     head_lane_load;
  logic [LANES-1:0]     skid_lane_load;
  logic                 ready_state;

  // Accept a group that has a valid lane
  assign accept_lane = dec_lane_valid & {LANES{dec_valid & ready_state}};
  assign accept = |accept_lane;

  // Fill the head first, the skid entry only while the head waits
  assign head_free = !input_valid | depend_ready;
  assign head_from_skid = head_free & skid_valid;
  assign head_from_port = head_free & !skid_valid;
  assign skid_load = !head_free & accept;
  assign skid_valid_next = !rdr_valid & (skid_valid ? !head_free : skid_load);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_state <= 1'b0;
    end else begin
      input_valid <= !rdr_valid & (head_free ? (skid_valid | accept) : 1'b1);
      skid_valid <= skid_valid_next;
      ready_state <= !rdr_valid & !recovery_busy & !bist_hold & !skid_valid_next;
    end
  end

  // Drop dec_ready as soon as the reset asserts, ahead of the flop's next edge.
  // port_reset_n has a synchroniser of its own, so it reaches the port without the core reset's buffer tree.
  assign dec_ready = ready_state & port_reset_n;

  assign input_occupied = input_valid | skid_valid;

  // Count a stall from the flop, not from dec_ready, which port_reset_n drops between edges
  assign decode_stall = dec_valid & !ready_state;

  // Load the lane payloads of valid lanes only
  assign head_lane_load = ({LANES{head_from_skid}} & skid_lane_valid) | ({LANES{head_from_port}} & accept_lane);
  assign skid_lane_load = {LANES{!head_free}} & accept_lane;

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      input_lane_valid <= skid_lane_valid;
    end else if (head_from_port & accept) begin
      input_lane_valid <= dec_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_lane_valid <= dec_lane_valid;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_ff @(posedge clk) begin
      if (head_lane_load[i]) begin
        input_uop[64*i +: 64] <= head_from_skid ? skid_uop[64*i +: 64] : dec_uop[64*i +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (skid_lane_load[i]) begin
        skid_uop[64*i +: 64] <= dec_uop[64*i +: 64];
      end
    end
  end

endmodule

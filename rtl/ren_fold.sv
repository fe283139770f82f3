// Offset fold

module ren_fold #(
  parameter int LANES = 8
) (
  // from the dependency stage
  input  logic [12*LANES-1:0]     depend_immediate,
  input  logic [LANES-1:0]        depend_plain,
  input  logic [LANES*LANES-1:0]  depend_chain,
  input  logic [LANES*LANES-1:0]  depend_root_lane,
  input  logic [LANES-1:0]        depend_root_map,

  // source 1 port of each lane, addressed by its chain's root
  input  logic [21*LANES-1:0]     root_mapping,
  input  logic [9*LANES-1:0]      pick_physical,

  output logic [21*LANES-1:0]     lane_mapping,
  output logic [LANES-1:0]        lane_sync,
  output logic [LANES-1:0]        lane_allocate
);

  // Wide enough for a root offset plus every lane's immediate
  localparam int SUM_WIDTH = 13 + $clog2(LANES);
  localparam logic signed [SUM_WIDTH-1:0] OFFSET_MIN = -2048;
  localparam logic signed [SUM_WIDTH-1:0] OFFSET_MAX = 2047;

  logic signed [SUM_WIDTH-1:0] immediate [LANES];
  logic signed [SUM_WIDTH-1:0] total [LANES];
  logic [8:0]                  root_physical [LANES];
  logic [LANES-1:0]            overflow;

  // Widen the immediates
  for (genvar k = 0; k < LANES; k++) begin : g_immediate
    assign immediate[k] = SUM_WIDTH'(signed'(depend_immediate[12*k +: 12]));
  end

  // Add the root offset and the chain's immediates
  for (genvar i = 0; i < LANES; i++) begin : g_sum
    logic [20:0]                 source_mapping;
    logic signed [SUM_WIDTH-1:0] root_offset;
    logic [LANES-1:0]            chain;
    logic [LANES-1:0]            root_lane;

    assign source_mapping = root_mapping[21*i +: 21];
    assign chain = depend_chain[LANES*i +: LANES];
    assign root_lane = depend_root_lane[LANES*i +: LANES];
    assign root_offset = depend_root_map[i] ? SUM_WIDTH'(signed'(source_mapping[11:0])) : '0;

    always_comb begin
      logic signed [SUM_WIDTH-1:0] chain_sum;

      chain_sum = '0;
      for (int k = 0; k < LANES; k++) begin
        chain_sum = chain_sum + (immediate[k] & {SUM_WIDTH{chain[k]}});
      end
      total[i] = chain_sum + root_offset;
    end

    assign overflow[i] = (total[i] < OFFSET_MIN) || (total[i] > OFFSET_MAX);

    // Take the root's register from the map or from the plain lane
    always_comb begin
      root_physical[i] = depend_root_map[i] ? source_mapping[20:12] : '0;
      for (int j = 0; j < LANES; j++) begin
        root_physical[i] = root_physical[i] | ({9{root_lane[j]}} & pick_physical[9*j +: 9]);
      end
    end
  end

  // Sync a fold whose own sum or any earlier link overflows
  for (genvar i = 0; i < LANES; i++) begin : g_mapping
    logic take_fresh;

    assign lane_sync[i] = |(depend_chain[LANES*i +: LANES] & overflow);
    assign take_fresh = depend_plain[i] | lane_sync[i];
    assign lane_allocate[i] = take_fresh;
    assign lane_mapping[21*i +: 21] = take_fresh ? {pick_physical[9*i +: 9], 12'd0} : {root_physical[i], total[i][11:0]};
  end

endmodule

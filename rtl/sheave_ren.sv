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
  // Scan inputs reach the flops only once the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  logic                      core_reset_n;
  logic                      port_reset_n;
  logic                      register_reset_n;

  logic                      input_valid;
  logic [LANES-1:0]          input_lane_valid;
  logic [64*LANES-1:0]       input_uop;
  logic                      input_occupied;
  logic                      decode_stall;
  logic                      depend_ready;

  logic                      ren_fire;
  logic                      output_ready;
  logic                      depend_valid;
  logic [LANES-1:0]          depend_lane_valid;
  logic [64*LANES-1:0]       depend_uop;
  logic [LANES-1:0]          depend_eligible;
  logic [LANES-1:0]          depend_plain;
  logic [LANES*LANES-1:0]    depend_chain;
  logic [LANES*LANES-1:0]    depend_root_lane;
  logic [LANES-1:0]          depend_root_map;
  logic [3*LANES*LANES-1:0]  depend_writer;
  logic [15*LANES-1:0]       depend_read_address;
  logic [32*LANES-1:0]       depend_entry_lane;
  logic [31:0]               depend_entry_write;
  logic [12*LANES-1:0]       depend_immediate;

  logic [63*LANES-1:0]       read_mapping;
  logic [21*LANES-1:0]       root_mapping;
  logic [21*LANES-1:0]       lane_mapping;
  logic [LANES-1:0]          lane_sync;
  logic [LANES-1:0]          lane_allocate;
  logic [LANES-1:0]          ren_consume;
  logic [21*32-1:0]          map_flat;

  logic                      history_valid;
  logic [5:0]                history_tag;
  logic [28*LANES-1:0]       history_row;
  logic                      pipeline_empty;
  logic [3:0]                event_sync_count;

  logic [9*LANES-1:0]        pick_physical;
  logic                      pick_ready;
  logic                      rename_allow;
  logic [5:0]                group_tag;
  logic                      restore_valid;
  logic [21*32-1:0]          restore_map;
  logic                      recovery_busy;
  logic [8:0]                free_count;
  logic [LANES-1:0]          commit_group_end;
  logic [LANES-1:0]          commit_allocate;
  logic [9*LANES-1:0]        commit_physical;
  logic [LANES-1:0]          release_valid;
  logic [9*LANES-1:0]        release_physical;
  logic [21*32-1:0]          retire_flat;
  logic                      return_all;
  logic                      return_younger;
  logic [5:0]                return_group;
  logic [LANES-1:0]          return_valid;
  logic [9*LANES-1:0]        return_physical;
  logic [5:0]                inflight_count;
  logic                      inflight_zero;
  logic                      event_recovery;

  logic                      fold_enable;
  logic [5:0]                group_limit;
  logic                      bist_start;
  logic                      debug_read_valid;
  logic [2:0]                debug_read_lane;
  logic [5:0]                debug_read_row;
  logic [27:0]               debug_read_data;

  logic                      bist_hold;
  logic                      bist_mode;
  logic                      bist_enable;
  logic                      bist_write;
  logic [5:0]                bist_address;
  logic                      bist_wdata_bit;
  logic [736+28*LANES-1:0]   read_flat;
  logic                      bist_running;
  logic                      bist_done;
  logic [16+LANES-1:0]       bist_fail;

  // Reset synchronisers
  // The core reset is sampled on clk, assertion and release alike, so that no core flop sees a
  // reset that changes between edges.
  ren_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // Gate dec_ready and dsp_valid from a synchroniser that drives nothing else
  ren_reset_sync u_port_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (port_reset_n)
  );

  ren_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (register_reset_n)
  );

  // Input stage
  ren_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .port_reset_n     (port_reset_n),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_lane_valid   (dec_lane_valid),
    .dec_uop          (dec_uop),
    .rdr_valid        (rdr_valid),
    .recovery_busy    (recovery_busy),
    .bist_hold        (bist_hold),
    .depend_ready     (depend_ready),
    .input_valid      (input_valid),
    .input_lane_valid (input_lane_valid),
    .input_uop        (input_uop),
    .input_occupied   (input_occupied),
    .decode_stall     (decode_stall)
  );

  // Dependency stage
  ren_depend #(
    .LANES (LANES)
  ) u_depend (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .fold_enable         (fold_enable),
    .rdr_valid           (rdr_valid),
    .input_valid         (input_valid),
    .input_lane_valid    (input_lane_valid),
    .input_uop           (input_uop),
    .depend_ready        (depend_ready),
    .rename_allow        (rename_allow),
    .output_ready        (output_ready),
    .ren_fire            (ren_fire),
    .depend_valid        (depend_valid),
    .depend_lane_valid   (depend_lane_valid),
    .depend_uop          (depend_uop),
    .depend_eligible     (depend_eligible),
    .depend_plain        (depend_plain),
    .depend_chain        (depend_chain),
    .depend_root_lane    (depend_root_lane),
    .depend_root_map     (depend_root_map),
    .depend_writer       (depend_writer),
    .depend_read_address (depend_read_address),
    .depend_entry_lane   (depend_entry_lane),
    .depend_entry_write  (depend_entry_write)
  );

  // Rename stage
  ren_map #(
    .LANES (LANES)
  ) u_map (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .ren_fire      (ren_fire),
    .entry_write   (depend_entry_write),
    .entry_lane    (depend_entry_lane),
    .lane_mapping  (lane_mapping),
    .restore_valid (restore_valid),
    .restore_map   (restore_map),
    .read_address  (depend_read_address),
    .read_mapping  (read_mapping),
    .map_flat      (map_flat)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign depend_immediate[12*i +: 12] = depend_uop[64*i +: 12];
    assign root_mapping[21*i +: 21] = read_mapping[63*i +: 21];
  end

  ren_fold #(
    .LANES (LANES)
  ) u_fold (
    .depend_immediate (depend_immediate),
    .depend_plain     (depend_plain),
    .depend_chain     (depend_chain),
    .depend_root_lane (depend_root_lane),
    .depend_root_map  (depend_root_map),
    .root_mapping     (root_mapping),
    .pick_physical    (pick_physical),
    .lane_mapping     (lane_mapping),
    .lane_sync        (lane_sync),
    .lane_allocate    (lane_allocate)
  );

  assign ren_consume = lane_allocate & {LANES{ren_fire}};

  // Output stage
  ren_output #(
    .LANES (LANES)
  ) u_output (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .port_reset_n      (port_reset_n),
    .scan_en           (scan_en),
    .rdr_valid         (rdr_valid),
    .ren_fire          (ren_fire),
    .group_tag         (group_tag),
    .depend_lane_valid (depend_lane_valid),
    .depend_uop        (depend_uop),
    .depend_eligible   (depend_eligible),
    .depend_writer     (depend_writer),
    .read_mapping      (read_mapping),
    .lane_mapping      (lane_mapping),
    .lane_sync         (lane_sync),
    .lane_allocate     (lane_allocate),
    .output_ready      (output_ready),
    .dsp_valid         (dsp_valid),
    .dsp_group         (dsp_group),
    .dsp_slot_valid    (dsp_slot_valid),
    .dsp_slot_kind     (dsp_slot_kind),
    .dsp_uop           (dsp_uop),
    .dsp_dst_map       (dsp_dst_map),
    .dsp_src_map       (dsp_src_map),
    .dsp_credit        (dsp_credit),
    .history_valid     (history_valid),
    .history_tag       (history_tag),
    .history_row       (history_row),
    .input_occupied    (input_occupied),
    .depend_valid      (depend_valid),
    .pipeline_empty    (pipeline_empty),
    .event_sync_count  (event_sync_count)
  );

  // Free list
  ren_freelist #(
    .LANES (LANES)
  ) u_freelist (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .ren_fire         (ren_fire),
    .ren_lane_valid   (depend_lane_valid),
    .ren_consume      (ren_consume),
    .group_tag        (group_tag),
    .pick_physical    (pick_physical),
    .pick_ready       (pick_ready),
    .commit_allocate  (commit_allocate),
    .commit_physical  (commit_physical),
    .release_valid    (release_valid),
    .release_physical (release_physical),
    .return_all       (return_all),
    .return_younger   (return_younger),
    .return_group     (return_group),
    .return_valid     (return_valid),
    .return_physical  (return_physical),
    .free_count       (free_count)
  );

  // Retirement map
  ren_retire #(
    .LANES (LANES)
  ) u_retire (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .cmt_valid        (cmt_valid),
    .cmt_write        (cmt_write),
    .cmt_allocate     (cmt_allocate),
    .cmt_group_end    (cmt_group_end),
    .cmt_arch         (cmt_arch),
    .cmt_preg         (cmt_preg),
    .cmt_offset       (cmt_offset),
    .commit_group_end (commit_group_end),
    .commit_allocate  (commit_allocate),
    .commit_physical  (commit_physical),
    .release_valid    (release_valid),
    .release_physical (release_physical),
    .retire_flat      (retire_flat)
  );

  // Checkpoints and recovery
  ren_checkpoint #(
    .LANES (LANES)
  ) u_checkpoint (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .rdr_valid        (rdr_valid),
    .rdr_flush        (rdr_flush),
    .rdr_group        (rdr_group),
    .rdr_lane         (rdr_lane),
    .ren_fire         (ren_fire),
    .map_flat         (map_flat),
    .history_valid    (history_valid),
    .history_tag      (history_tag),
    .history_row      (history_row),
    .rename_allow     (rename_allow),
    .group_tag        (group_tag),
    .restore_valid    (restore_valid),
    .restore_map      (restore_map),
    .recovery_busy    (recovery_busy),
    .commit_group_end (commit_group_end),
    .retire_flat      (retire_flat),
    .pick_ready       (pick_ready),
    .return_all       (return_all),
    .return_younger   (return_younger),
    .return_group     (return_group),
    .return_valid     (return_valid),
    .return_physical  (return_physical),
    .group_limit      (group_limit),
    .bist_hold        (bist_hold),
    .inflight_count   (inflight_count),
    .inflight_zero    (inflight_zero),
    .event_recovery   (event_recovery),
    .debug_read_valid (debug_read_valid),
    .debug_read_lane  (debug_read_lane),
    .debug_read_row   (debug_read_row),
    .debug_read_data  (debug_read_data),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_wdata_bit   (bist_wdata_bit),
    .read_flat        (read_flat)
  );

  // Register port
  ren_regport #(
    .LANES (LANES)
  ) u_regport (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_reset_n     (core_reset_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .reg_clk          (reg_clk),
    .register_reset_n (register_reset_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .fold_enable      (fold_enable),
    .group_limit      (group_limit),
    .bist_start       (bist_start),
    .free_count       (free_count),
    .inflight_count   (inflight_count),
    .bist_done        (bist_done),
    .bist_running     (bist_running),
    .bist_fail        (bist_fail),
    .pipeline_empty   (pipeline_empty),
    .event_group      (ren_fire),
    .event_sync_count (event_sync_count),
    .event_recovery   (event_recovery),
    .event_stall      (decode_stall),
    .map_flat         (map_flat),
    .retire_flat      (retire_flat),
    .debug_read_valid (debug_read_valid),
    .debug_read_lane  (debug_read_lane),
    .debug_read_row   (debug_read_row),
    .debug_read_data  (debug_read_data)
  );

  // Memory BIST
  ren_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .pipeline_empty (pipeline_empty),
    .inflight_zero  (inflight_zero),
    .bist_hold      (bist_hold),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_wdata_bit (bist_wdata_bit),
    .read_flat      (read_flat),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule


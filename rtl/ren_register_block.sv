// Register block

module ren_register_block #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  // command from the bridge
  input  logic                command_valid,
  input  logic                command_write,
  input  logic [9:0]          command_address,
  input  logic [31:0]         command_wdata,
  output logic                response_valid,
  output logic [31:0]         response_data,
  output logic                response_error,

  // policy
  output logic                fold_enable,
  output logic [5:0]          group_limit,
  output logic                bist_start,

  // status
  input  logic [8:0]          free_count,
  input  logic [5:0]          inflight_count,
  input  logic                bist_done,
  input  logic                bist_running,
  input  logic [16+LANES-1:0] bist_fail,
  input  logic                pipeline_empty,

  // events
  input  logic                event_group,
  input  logic [3:0]          event_sync_count,
  input  logic                event_recovery,
  input  logic                event_stall,

  // maps
  input  logic [21*32-1:0]    map_flat,
  input  logic [21*32-1:0]    retire_flat,

  // history debug read
  output logic                debug_read_valid,
  output logic [2:0]          debug_read_lane,
  output logic [5:0]          debug_read_row,
  input  logic [27:0]         debug_read_data
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] GROUP_LIMIT = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] BIST_FAIL = 10'h003;
  localparam logic [9:0] FREE_COUNT = 10'h004;
  localparam logic [9:0] INFLIGHT = 10'h005;
  localparam logic [9:0] GROUPS = 10'h006;
  localparam logic [9:0] SYNCS = 10'h007;
  localparam logic [9:0] RECOVERIES = 10'h008;
  localparam logic [9:0] STALLS = 10'h009;
  localparam logic [9:0] ID = 10'h00A;
  localparam logic [15:0] ID_CODE = 16'h5245;

  logic        select_register;
  logic        select_control;
  logic        select_group_limit;
  logic        select_spec_map;
  logic        select_retire_map;
  logic        select_history;
  logic [4:0]  map_index;
  logic        idle;
  logic        history_allowed;
  logic        limit_valid;
  logic        write_error;
  logic        read_error;
  logic        command_error;
  logic        history_read;
  logic        write_accepted;
  logic [31:0] register_value;
  logic [20:0] spec_entry;
  logic [20:0] retire_entry;
  logic [31:0] read_value;
  logic        history_wait;
  logic        history_ready;
  logic        group_seen;
  logic [3:0]  syncs_seen;
  logic        recovery_seen;
  logic        stall_seen;
  logic [31:0] group_counter;
  logic [31:0] sync_counter;
  logic [31:0] recovery_counter;
  logic [31:0] stall_counter;
  logic        policy_clock;
  logic        event_enable;
  logic        event_clock;
  logic [3:0]  counter_enable;
  logic [3:0]  counter_clock;
  (* keep *) logic [7:0] revision;

  // Read the metal revision
  ren_revision u_revision (
    .revision (revision)
  );

  // Decode the address
  assign select_register = (command_address <= ID);
  assign select_control = (command_address == CONTROL);
  assign select_group_limit = (command_address == GROUP_LIMIT);
  assign select_spec_map = (command_address[9:5] == 5'b00001);
  assign select_retire_map = (command_address[9:5] == 5'b00010);
  assign select_history = command_address[9];
  assign map_index = command_address[4:0];

  // Allow history reads only while idle
  assign idle = pipeline_empty & (inflight_count == 6'd0);
  assign history_allowed = ({29'd0, command_address[8:6]} < LANES) & idle;

  // Check the access
  assign limit_valid = (command_wdata != 32'd0) & (command_wdata <= 32'd32);
  assign write_error = !(select_control | select_group_limit) | (select_group_limit & !limit_valid);
  assign read_error = !(select_register | select_spec_map | select_retire_map | select_history) | (select_history & !history_allowed);
  assign command_error = command_write ? write_error : read_error;
  assign history_read = !command_write & select_history & history_allowed;
  assign write_accepted = command_valid & command_write & !write_error;

  // Select a register
  always_comb begin
    case (command_address[3:0])
      CONTROL[3:0]:     register_value = {31'd0, fold_enable};
      GROUP_LIMIT[3:0]: register_value = {26'd0, group_limit};
      STATUS[3:0]:      register_value = {27'd0, idle, pipeline_empty, |bist_fail, bist_done, bist_running};
      BIST_FAIL[3:0]:   register_value = 32'(bist_fail);
      FREE_COUNT[3:0]:  register_value = {23'd0, free_count};
      INFLIGHT[3:0]:    register_value = {26'd0, inflight_count};
      GROUPS[3:0]:      register_value = group_counter;
      SYNCS[3:0]:       register_value = sync_counter;
      RECOVERIES[3:0]:  register_value = recovery_counter;
      STALLS[3:0]:      register_value = stall_counter;
      ID[3:0]:          register_value = {ID_CODE, revision, 8'(LANES)};
      default:          register_value = 32'd0;
    endcase
  end

  // Select a map entry
  assign spec_entry = map_flat[21*map_index +: 21];
  assign retire_entry = retire_flat[21*map_index +: 21];

  // Merge the read sources
  always_comb begin
    if (command_write | command_error) begin
      read_value = 32'd0;
    end else if (select_spec_map) begin
      read_value = {11'd0, spec_entry};
    end else if (select_retire_map) begin
      read_value = {11'd0, retire_entry};
    end else begin
      read_value = register_value;
    end
  end

  // Answer at once, or two cycles after the history read
  assign response_valid = (command_valid & !history_read) | history_ready;
  assign response_data = history_ready ? {4'd0, debug_read_data} : read_value;
  assign response_error = history_ready ? 1'b0 : command_error;

  // Issue the history read
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      debug_read_valid <= 1'b0;
      history_wait <= 1'b0;
      history_ready <= 1'b0;
    end else begin
      debug_read_valid <= command_valid & history_read;
      history_wait <= debug_read_valid;
      history_ready <= history_wait;
    end
  end

  // Address the history row
  assign debug_read_lane = command_address[8:6];
  assign debug_read_row = command_address[5:0];

  // Start BIST in the write's own cycle, so that decode is held within two cycles
  assign bist_start = write_accepted & select_control & command_wdata[1];

  // Write the policy registers
  ren_clock_gate u_policy_gate (
    .clk         (clk),
    .enable      (!core_reset_n | write_accepted),
    .test_enable (scan_en),
    .gated_clock (policy_clock)
  );

  always_ff @(posedge policy_clock) begin
    if (!core_reset_n) begin
      fold_enable <= 1'b1;
      group_limit <= 6'd32;
    end else begin
      if (write_accepted & select_control) begin
        fold_enable <= command_wdata[0];
      end
      if (write_accepted & select_group_limit) begin
        group_limit <= command_wdata[5:0];
      end
    end
  end

  // Register the events
  assign event_enable = !core_reset_n | event_group | (event_sync_count != 4'd0) | event_recovery | event_stall
                      | group_seen | (syncs_seen != 4'd0) | recovery_seen | stall_seen;

  ren_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clock (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (!core_reset_n) begin
      group_seen <= 1'b0;
      syncs_seen <= 4'd0;
      recovery_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      group_seen <= event_group;
      syncs_seen <= event_sync_count;
      recovery_seen <= event_recovery;
      stall_seen <= event_stall;
    end
  end

  // Count the events, each counter clocked only in the cycle it counts
  assign counter_enable = {4{!core_reset_n}} | {stall_seen, recovery_seen, syncs_seen != 4'd0, group_seen};

  for (genvar c = 0; c < 4; c++) begin : g_counter_gate
    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable[c]),
      .test_enable (scan_en),
      .gated_clock (counter_clock[c])
    );
  end

  always_ff @(posedge counter_clock[0]) begin
    if (!core_reset_n) begin
      group_counter <= 32'd0;
    end else begin
      group_counter <= group_counter + 32'd1;
    end
  end

  always_ff @(posedge counter_clock[1]) begin
    if (!core_reset_n) begin
      sync_counter <= 32'd0;
    end else begin
      sync_counter <= sync_counter + 32'(syncs_seen);
    end
  end

  always_ff @(posedge counter_clock[2]) begin
    if (!core_reset_n) begin
      recovery_counter <= 32'd0;
    end else begin
      recovery_counter <= recovery_counter + 32'd1;
    end
  end

  always_ff @(posedge counter_clock[3]) begin
    if (!core_reset_n) begin
      stall_counter <= 32'd0;
    end else begin
      stall_counter <= stall_counter + 32'd1;
    end
  end

endmodule

// Clock gates of the units while the block is idle

module sheave_ren_gate_monitor #(
  parameter int LANES = 8,
  parameter int SETTLE_CYCLES = 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic             reg_rst_n,
  input logic             dec_valid,
  input logic             dec_ready,
  input logic             dsp_valid,
  input logic             dsp_credit,
  input logic [LANES-1:0] cmt_valid,
  input logic             rdr_valid,
  input logic             reg_req,
  input logic             reg_ack,
  input logic             scan_en,
  input logic             scan_mode
);

  localparam int MAP_ENTRY = 0;
  localparam int RETIRE_ENTRY = 32;
  localparam int RELEASE = 64;
  localparam int FREE_GROUP = 65;
  localparam int QUEUE = 89;
  localparam int PICKER = 90;
  localparam int FREE_COUNT = 91;
  localparam int TAGS = 92;
  localparam int OUTPUT = 93;
  localparam int EVENTS = 94;
  localparam int COUNTER = 95;
  localparam int POLICY = 99;
  localparam int BRIDGE_COMMAND = 100;
  localparam int BRIDGE_RESPONSE = 101;
  localparam int BIST = 102;
  localparam int GATES = 103;

  string gate_unit [GATES];
  string gate_path [GATES];
  bit    gate_after_access [GATES];
  int    gate_pulses [GATES];

  int core_quiet = 0;
  int access_quiet = 0;
  int core_idle_cycles = 0;
  int access_idle_cycles = 0;

  // Take an unknown port as traffic, so that no cycle before reset counts as idle
  logic core_traffic;
  logic access_traffic;
  bit   core_busy;
  bit   access_busy;

  assign core_traffic = !rst_n | !reg_rst_n | scan_en | scan_mode | dec_valid | !dec_ready | dsp_valid | dsp_credit
                      | (|cmt_valid) | rdr_valid;
  assign access_traffic = reg_req | reg_ack;
  assign core_busy = core_traffic !== 1'b0;
  assign access_busy = access_traffic !== 1'b0;

  function automatic void name_gate(int gate, string unit, string path, bit after_access);
    gate_unit[gate] = unit;
    gate_path[gate] = path;
    gate_after_access[gate] = after_access;
  endfunction

  // A cycle is idle once the ports have been quiet for SETTLE_CYCLES
  // The default of 32 is four times the longest drain of an enable seen on this RTL, under 8 cycles for the free count.
  function automatic bit core_idle();
    return core_quiet >= SETTLE_CYCLES && !core_busy;
  endfunction

  function automatic bit access_idle();
    return core_idle() && access_quiet >= SETTLE_CYCLES && !access_busy;
  endfunction

  function automatic void pulse(int gate);
    if (gate_after_access[gate] ? access_idle() : core_idle())
      gate_pulses[gate]++;
  endfunction

  // Count the idle cycles, and update the quiet counts after this edge's pulses are judged
  always @(posedge clk) begin
    if (core_idle())
      core_idle_cycles++;
    if (access_idle())
      access_idle_cycles++;
    core_quiet <= core_busy ? 0 : (core_quiet < SETTLE_CYCLES ? core_quiet + 1 : core_quiet);
    access_quiet <= access_busy ? 0 : (access_quiet < SETTLE_CYCLES ? access_quiet + 1 : access_quiet);
  end

  // Map entries (Sheave-REN specification, Clocks and resets, Clock gating)
  for (genvar e = 0; e < 32; e++) begin : g_map_entry
    initial name_gate(MAP_ENTRY + e, "ren_map", $sformatf("u_map.gated_clock[%0d]", e), 0);
    always @(posedge sheave_ren.u_map.gated_clock[e]) pulse(MAP_ENTRY + e);
  end

  // Retirement-map entries and release stages (Sheave-REN specification, Clocks and resets, Clock gating)
  for (genvar e = 0; e < 32; e++) begin : g_retire_entry
    initial name_gate(RETIRE_ENTRY + e, "ren_retire", $sformatf("u_retire.g_entry[%0d].entry_clock", e), 0);
    always @(posedge sheave_ren.u_retire.g_entry[e].entry_clock) pulse(RETIRE_ENTRY + e);
  end

  initial name_gate(RELEASE, "ren_retire", "u_retire.release_clock", 0);
  always @(posedge sheave_ren.u_retire.release_clock) pulse(RELEASE);

  // Free-list groups, picker, pick queues and free count (Sheave-REN specification, Clocks and resets, Clock gating)
  for (genvar g = 0; g < 24; g++) begin : g_free_group
    initial name_gate(FREE_GROUP + g, "ren_freelist", $sformatf("u_freelist.g_group[%0d].state_clock", g), 0);
    always @(posedge sheave_ren.u_freelist.g_group[g].state_clock) pulse(FREE_GROUP + g);
  end

  initial begin
    name_gate(QUEUE, "ren_freelist", "u_freelist.queue_clock", 0);
    name_gate(PICKER, "ren_freelist", "u_freelist.picker_clock", 0);
    name_gate(FREE_COUNT, "ren_freelist", "u_freelist.count_clock", 0);
  end

  always @(posedge sheave_ren.u_freelist.queue_clock) pulse(QUEUE);
  always @(posedge sheave_ren.u_freelist.picker_clock) pulse(PICKER);
  always @(posedge sheave_ren.u_freelist.count_clock) pulse(FREE_COUNT);

  // Group tags and output stage (Sheave-REN specification, Clocks and resets, Clock gating)
  initial begin
    name_gate(TAGS, "ren_checkpoint", "u_checkpoint.tag_clock", 0);
    name_gate(OUTPUT, "ren_output", "u_output.stage_clock", 0);
  end

  always @(posedge sheave_ren.u_checkpoint.tag_clock) pulse(TAGS);
  always @(posedge sheave_ren.u_output.stage_clock) pulse(OUTPUT);

  // Event registers and counters (Sheave-REN specification, Clocks and resets, Clock gating)
  initial name_gate(EVENTS, "ren_register_block", "u_regport.u_block.event_clock", 0);
  always @(posedge sheave_ren.u_regport.u_block.event_clock) pulse(EVENTS);

  for (genvar c = 0; c < 4; c++) begin : g_counter
    initial name_gate(COUNTER + c, "ren_register_block", $sformatf("u_regport.u_block.counter_clock[%0d]", c), 0);
    always @(posedge sheave_ren.u_regport.u_block.counter_clock[c]) pulse(COUNTER + c);
  end

  // Policy registers, bridge copies and BIST controller, which a register access opens, so they are watched only
  // while no access runs (Sheave-REN specification, Clocks and resets, Clock gating)
  initial begin
    name_gate(POLICY, "ren_register_block", "u_regport.u_block.policy_clock", 1);
    name_gate(BRIDGE_COMMAND, "ren_register_bridge", "u_regport.u_bridge.command_clock", 1);
    name_gate(BRIDGE_RESPONSE, "ren_register_bridge", "u_regport.u_bridge.response_clock", 1);
    name_gate(BIST, "ren_mbist", "u_mbist.bist_clock", 1);
  end

  always @(posedge sheave_ren.u_regport.u_block.policy_clock) pulse(POLICY);
  always @(posedge sheave_ren.u_regport.u_bridge.command_clock) pulse(BRIDGE_COMMAND);
  always @(posedge sheave_ren.u_regport.u_bridge.response_clock) pulse(BRIDGE_RESPONSE);
  always @(posedge sheave_ren.u_mbist.bist_clock) pulse(BIST);

  // Report every gate at the end of the run
  final begin
    $display("GATE_IDLE cycles %0d %0d settle %0d", core_idle_cycles, access_idle_cycles, SETTLE_CYCLES);
    for (int gate = 0; gate < GATES; gate++)
      $display("GATE_IDLE gate %s %s %s %0d", gate_unit[gate], gate_path[gate],
               gate_after_access[gate] ? "access" : "core", gate_pulses[gate]);
    $display("GATE_IDLE end %0d", GATES);
  end

endmodule

bind sheave_ren sheave_ren_gate_monitor #(.LANES(LANES)) u_gate_monitor (.*);

// Sheave-REN top-level testbench

module sheave_ren_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sheave_ren_model_pkg::*;
  import sheave_ren_random_pkg::*;
  import sheave_ren_decode_pkg::*;
  import sheave_ren_dispatch_pkg::*;
  import sheave_ren_reorder_buffer_pkg::*;

  localparam int LANES = 8;

  localparam real REG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET = 4;
  localparam int RECOVERY_CYCLES = 8;
  localparam int LATENCY_GOAL = 6;
  localparam int REG_TIMEOUT = 400;
  localparam int BIST_TIMEOUT = 4000;
  localparam int MARCH_ACCESSES = 10 * 64;
  localparam real WATCHDOG_US = 120.0;

  // Register that the highest one handed out must reach
  // At most 288 registers are live (32 in the retirement map, 32 groups of eight in flight) and the unit picks the
  // lowest free ones, so a fill of the window reaches p336 to p352 and no register above p352 was ever seen.
  localparam int FREE_LIST_REACH = 336;

  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_GROUP_LIMIT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h003;
  localparam logic [9:0] ADDR_FREE_COUNT = 10'h004;
  localparam logic [9:0] ADDR_INFLIGHT = 10'h005;
  localparam logic [9:0] ADDR_GROUPS = 10'h006;
  localparam logic [9:0] ADDR_SYNCS = 10'h007;
  localparam logic [9:0] ADDR_RECOVERIES = 10'h008;
  localparam logic [9:0] ADDR_STALLS = 10'h009;
  localparam logic [9:0] ADDR_ID = 10'h00A;
  localparam logic [9:0] ADDR_SPEC_MAP = 10'h020;
  localparam logic [9:0] ADDR_RETIRE_MAP = 10'h040;
  localparam logic [9:0] ADDR_HISTORY = 10'h200;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;

  logic                  dec_valid = 1'b0;
  wire                   dec_ready;
  logic [LANES-1:0]      dec_lane_valid = '0;
  logic [64*LANES-1:0]   dec_uop = '0;

  wire                   dsp_valid;
  wire  [5:0]            dsp_group;
  wire  [LANES-1:0]      dsp_slot_valid;
  wire  [2*LANES-1:0]    dsp_slot_kind;
  wire  [64*LANES-1:0]   dsp_uop;
  wire  [21*LANES-1:0]   dsp_dst_map;
  wire  [63*LANES-1:0]   dsp_src_map;
  logic                  dsp_credit = 1'b0;

  logic [LANES-1:0]      cmt_valid = '0;
  logic [LANES-1:0]      cmt_write = '0;
  logic [LANES-1:0]      cmt_allocate = '0;
  logic [LANES-1:0]      cmt_group_end = '0;
  logic [5*LANES-1:0]    cmt_arch = '0;
  logic [9*LANES-1:0]    cmt_preg = '0;
  logic [12*LANES-1:0]   cmt_offset = '0;

  logic                  rdr_valid = 1'b0;
  logic                  rdr_flush = 1'b0;
  logic [5:0]            rdr_group = '0;
  logic [2:0]            rdr_lane = '0;

  logic                  reg_req = 1'b0;
  wire                   reg_ack;
  logic                  reg_write = 1'b0;
  logic [9:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  wire  [31:0]           reg_rdata;
  wire                   reg_err;

  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [15:0]           scan_in = '0;
  wire  [15:0]           scan_out;

  sheave_ren dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_lane_valid (dec_lane_valid),
    .dec_uop        (dec_uop),
    .dsp_valid      (dsp_valid),
    .dsp_group      (dsp_group),
    .dsp_slot_valid (dsp_slot_valid),
    .dsp_slot_kind  (dsp_slot_kind),
    .dsp_uop        (dsp_uop),
    .dsp_dst_map    (dsp_dst_map),
    .dsp_src_map    (dsp_src_map),
    .dsp_credit     (dsp_credit),
    .cmt_valid      (cmt_valid),
    .cmt_write      (cmt_write),
    .cmt_allocate   (cmt_allocate),
    .cmt_group_end  (cmt_group_end),
    .cmt_arch       (cmt_arch),
    .cmt_preg       (cmt_preg),
    .cmt_offset     (cmt_offset),
    .rdr_valid      (rdr_valid),
    .rdr_flush      (rdr_flush),
    .rdr_group      (rdr_group),
    .rdr_lane       (rdr_lane),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.9009;

  sheave_ren_random random;
  sheave_ren_random decode_random;
  sheave_ren_random dispatch_random;
  sheave_ren_random rob_random;
  sheave_ren_model model;
  sheave_ren_decode decode;
  sheave_ren_dispatch dispatch;
  sheave_ren_reorder_buffer rob;

  // Core-side bench state
  bit started = 0;
  int cycle = 0;
  event stepped;

  group_t pending [$];
  int next_tag = 0;
  int tag_slack = 0;
  int group_limit_low = MAX_IN_FLIGHT;
  int group_limit_high = MAX_IN_FLIGHT;
  int group_limit_value = MAX_IN_FLIGHT;
  bit limit_write_open = 0;
  int limit_write_value = MAX_IN_FLIGHT;

  bit in_reset = 0;
  bit reset_garbage = 0;
  int cycles_since_reset = 0;
  bit ready_seen = 0;
  bit bist_pending = 0;
  int last_redirect_cycle = -100;
  bit recovery_checked = 1;
  bit expect_flow = 0;

  int shown_groups = 0;
  int shown_syncs = 0;
  int unseen_groups = 0;
  int recoveries = 0;
  int stalls = 0;
  int stalls_after_reset = 0;
  int accepted_groups = 0;
  int last_shown_cycle = 0;
  int last_group_end_cycle = 0;
  int ready_fall_cycle = 0;
  bit ready_before = 0;

  int ends_at [8];
  int limit_checks = 0;
  bit watch_room = 0;
  int room_due [$];
  int room_delay_max = 0;

  int trace_from = -1;
  int trace_to = -1;
  int previous_delay = 0;
  int previous_accept = 0;
  int max_latency = 0;
  int max_latency_cycle = 0;
  int latency_groups = 0;
  int flush_commit_cycles = 0;

  bit window_open = 0;
  int window_groups = 0;
  int window_cycles = 0;

  bit handed_out [PHYS_REGS];

  // Register-port bench state
  real rst_fall_time = 0.0;
  bit reg_ack_seen = 0;
  real reg_ack_time = 0.0;
  logic [31:0] reg_rdata_held = '0;
  logic reg_err_held = 1'b0;
  logic reg_ack_before = 1'b0;
  int reg_transfer_cycles = 0;
  int reg_hold_cycles = 0;

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("bench: core clock period %0.4f ns", period_ns);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #(1.234ns);
    forever #(REG_PERIOD_NS / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // Check what the unit shows, then drive the next edge

  always @(negedge clk) begin
    cycle++;
    bench_cycle = cycle;
    if (started)
      step();
    -> stepped;
  end

  function automatic int tag_distance(int tag, int base);
    return (tag - base + TAGS) % TAGS;
  endfunction

  function automatic void reset_core_state();
    model.reset();
    rob.reset();
    dispatch.reset();
    decode.drop();
    decode.offered = 0;
    pending.delete();
    previous_delay = 0;
    next_tag = 0;
    tag_slack = 0;
    shown_groups = 0;
    shown_syncs = 0;
    unseen_groups = 0;
    recoveries = 0;
    stalls = 0;
    stalls_after_reset = 0;
    recovery_checked = 1;
    group_limit_value = MAX_IN_FLIGHT;
    if (!limit_write_open) begin
      group_limit_low = MAX_IN_FLIGHT;
      group_limit_high = MAX_IN_FLIGHT;
    end else begin
      group_limit_low = (limit_write_value < MAX_IN_FLIGHT) ? limit_write_value : MAX_IN_FLIGHT;
      group_limit_high = MAX_IN_FLIGHT;
    end
  endfunction

  function automatic void drive_idle();
    dec_valid = 1'b0;
    dsp_credit = reset_garbage ? 1'(random.below(2)) : 1'b0;
    if (reset_garbage) begin
      cmt_valid = LANES'(random.bits32());
      cmt_write = LANES'(random.bits32());
      cmt_allocate = LANES'(random.bits32());
      cmt_group_end = LANES'(random.bits32());
      rdr_valid = 1'(random.below(2));
      rdr_flush = 1'(random.below(2));
      rdr_group = 6'(random.bits32());
      rdr_lane = 3'(random.bits32());
    end else begin
      cmt_valid = '0;
      rdr_valid = 1'b0;
      rdr_flush = 1'b0;
    end
  endfunction

  function automatic void reset_step();
    if (!in_reset) begin
      in_reset = 1;
      reset_core_state();
    end else if (dec_ready !== 1'b0 || dsp_valid !== 1'b0) begin
      fail($sformatf("core reset: dec_ready %b and dsp_valid %b, both must be low", dec_ready, dsp_valid));
    end
    ready_seen = 0;
    cycles_since_reset = 0;
    drive_idle();
  endfunction

  function automatic int recent_group_ends();
    return ends_at[(cycle + 7) % 8] + ends_at[(cycle + 6) % 8] + ends_at[(cycle + 5) % 8];
  endfunction

  // Count a credit wait also in the cycle after a credit returns, because the unit may register dsp_credit first
  function automatic bit credit_wait();
    return dispatch.credits - int'(dispatch.returning) <= 0;
  endfunction

  function automatic void check_shown_group();
    group_t group;
    logic [MAX_LANES-1:0] slot_valid = '0;
    logic [1:0] slot_kind [MAX_LANES];
    logic [63:0] slot_uop [MAX_LANES];
    mapping_t dst_map [MAX_LANES];
    mapping_t src_map [MAX_LANES][3];
    int tag;
    int latency;
    int inherited;
    int delay;
    int in_flight;

    if ($isunknown(dsp_group) || $isunknown(dsp_slot_valid)) begin
      fail($sformatf("dispatch group %b with slots %b has unknown bits", dsp_group, dsp_slot_valid));
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("group %0d shown that decode never gave, or that a redirect discarded", dsp_group));
      return;
    end
    group = pending.pop_front();
    tag = dsp_group;

    // Check the tag
    if (tag_distance(tag, next_tag) > tag_slack)
      fail($sformatf("group shown with tag %0d, expected %0d%s", tag, next_tag,
                     tag_slack > 0 ? $sformatf(" to %0d", (next_tag + tag_slack) % TAGS) : ""));
    next_tag = (tag + 1) % TAGS;
    tag_slack = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      slot_valid[lane] = dsp_slot_valid[lane];
      slot_kind[lane] = dsp_slot_kind[2*lane +: 2];
      if (slot_kind[lane] === 2'd3)
        fail($sformatf("group %0d slot %0d: kind 3 driven", dsp_group, lane));
      slot_uop[lane] = dsp_uop[64*lane +: 64];
      dst_map[lane] = dsp_dst_map[21*lane +: 21];
      for (int s = 0; s < 3; s++)
        src_map[lane][s] = dsp_src_map[63*lane + 21*s +: 21];
    end
    for (int lane = LANES; lane < MAX_LANES; lane++) begin
      slot_kind[lane] = '0;
      slot_uop[lane] = '0;
      dst_map[lane] = '0;
      for (int s = 0; s < 3; s++)
        src_map[lane][s] = '0;
    end

    model.rename(group, tag, cycle, slot_valid, slot_kind, slot_uop, dst_map, src_map);
    rob.push(model.group_ops);

    // Note every register handed out
    foreach (model.group_ops[i])
      if (model.group_ops[i].allocate && !$isunknown(model.group_ops[i].map) && model.group_ops[i].map.preg < PHYS_REGS)
        handed_out[model.group_ops[i].map.preg] = 1;

    dispatch.receive(group.serial, cycle);
    shown_groups++;
    shown_syncs += model.group_syncs;
    last_shown_cycle = cycle;
    if (window_open)
      window_groups++;

    // Check the in-flight limit, counting the group ends of the last three cycles as still in flight
    // A group-end record committed in cycle t makes room for a group shown in cycle t + 4 at the earliest.
    in_flight = rob.groups() + recent_group_ends();
    if (in_flight > MAX_IN_FLIGHT || in_flight > group.limit_seen)
      fail($sformatf("group %0d renamed with %0d groups in flight, limit %0d (%0d of them ended in the last three cycles)",
                     tag, in_flight, group.limit_seen, recent_group_ends()));
    if (in_flight == group.limit_seen)
      limit_checks++;

    // Check that the room a group end made is taken in time
    if (watch_room) begin
      if (room_due.size() == 0) begin
        fail($sformatf("group %0d shown at the limit with no group end to make room", tag));
      end else begin
        int delay = cycle - room_due.pop_front();
        if (delay > room_delay_max)
          room_delay_max = delay;
        if (delay < 4 || delay > LATENCY_GOAL)
          fail($sformatf("group %0d shown %0d cycles after the group end that made room, expected 4 to %0d", tag, delay,
                         LATENCY_GOAL));
      end
    end

    // Add the delay that the group ahead passed on, less the waits both saw
    inherited = previous_delay - group.shared_wait - (group.accept_cycle - previous_accept - 1);
    delay = group.wait_cycles + ((inherited > 0) ? inherited : 0);
    previous_delay = delay;
    previous_accept = group.accept_cycle;
    if (pending.size() > 0)
      pending[0].shared_wait = pending[0].wait_cycles;

    // Measure latency of groups without a sync
    if (model.group_syncs == 0) begin
      latency = cycle - group.accept_cycle - delay;
      latency_groups++;
      if (latency > max_latency) begin
        max_latency = latency;
        max_latency_cycle = cycle;
      end
      if (latency > LATENCY_GOAL)
        fail($sformatf("group %0d shown %0d cycles after acceptance in cycle %0d (%0d cycles held by credit or the limit)",
                       tag, cycle - group.accept_cycle, group.accept_cycle, delay));
    end
  endfunction

  function automatic void drive_core(bit offered, group_t offer);
    dec_valid = offered;
    for (int lane = 0; lane < LANES; lane++) begin
      dec_lane_valid[lane] = offered ? offer.lane_valid[lane] : (decode.garbage ? 1'(random.below(2)) : 1'b0);
      dec_uop[64*lane +: 64] = offered ? offer.uop[lane] : (decode.garbage ? random.bits64() : 64'd0);
    end

    dsp_credit = dispatch.returning;

    for (int lane = 0; lane < LANES; lane++) begin
      op_t op = rob.record[lane];
      bit valid = rob.record_valid[lane];
      cmt_valid[lane] = valid;
      if (valid) begin
        cmt_write[lane] = op.write;
        cmt_allocate[lane] = op.allocate;
        cmt_group_end[lane] = op.group_end;
      end else begin
        cmt_write[lane] = rob.garbage ? 1'(random.below(2)) : 1'b0;
        cmt_allocate[lane] = rob.garbage ? 1'(random.below(2)) : 1'b0;
        cmt_group_end[lane] = rob.garbage ? 1'(random.below(2)) : 1'b0;
      end
      if (valid && op.write) begin
        cmt_arch[5*lane +: 5] = op.arch;
        cmt_preg[9*lane +: 9] = op.map.preg;
        cmt_offset[12*lane +: 12] = op.map.offset;
      end else begin
        cmt_arch[5*lane +: 5] = rob.garbage ? 5'(random.bits32()) : 5'd0;
        cmt_preg[9*lane +: 9] = rob.garbage ? 9'(random.bits32()) : 9'd0;
        cmt_offset[12*lane +: 12] = rob.garbage ? 12'(random.bits32()) : 12'd0;
      end
    end

    rdr_valid = rob.redirect || rob.flush;
    rdr_flush = rob.flush;
    if (rob.redirect) begin
      rdr_group = 6'(rob.branch.tag);
      rdr_lane = 3'(rob.branch.lane);
    end else begin
      rdr_group = rob.garbage ? 6'(random.bits32()) : 6'd0;
      rdr_lane = rob.garbage ? 3'(random.bits32()) : 3'd0;
    end
  endfunction

  function automatic void step();
    bit ready;
    bit offered;
    bit accepted;
    bit credit_stalled;
    group_t offer;
    int ahead;
    group_t group;

    ends_at[cycle % 8] = 0;
    if (rst_n !== 1'b1) begin
      reset_step();
      return;
    end
    in_reset = 0;
    cycles_since_reset++;

    // Sample the unit
    if ($isunknown(dec_ready) || $isunknown(dsp_valid))
      fail($sformatf("dec_ready %b or dsp_valid %b unknown", dec_ready, dsp_valid));
    ready = dec_ready === 1'b1;
    if (ready_before && !ready)
      ready_fall_cycle = cycle;
    ready_before = ready;

    // Check dec_ready after reset
    if (!ready_seen) begin
      if (ready)
        ready_seen = 1;
      else if (cycles_since_reset == READY_AFTER_RESET + 1 && !bist_pending)
        fail($sformatf("dec_ready still low %0d cycles after the core reset ended", READY_AFTER_RESET));
    end

    // Check dec_ready during recovery
    if (!recovery_checked) begin
      if (cycle == last_redirect_cycle + 1 && ready)
        fail("dec_ready high in the cycle after a redirect");
      else if (cycle > last_redirect_cycle + 1 && ready) begin
        recovery_checked = 1;
        rob.recovering = 0;
      end else if (cycle == last_redirect_cycle + RECOVERY_CYCLES + 1 && !bist_pending) begin
        fail($sformatf("dec_ready still low %0d cycles after a redirect", RECOVERY_CYCLES));
        recovery_checked = 1;
      end
    end
    if (recovery_checked && rob.recovering && cycle > last_redirect_cycle + RECOVERY_CYCLES + 1)
      rob.recovering = 0;

    // Choose the credit return and the reorder buffer's records
    credit_stalled = credit_wait();
    if (dispatch.choose_return(cycle))
      rob.issue(dispatch.returned_serial, cycle);
    rob.choose(cycle);

    // Check the group on the dispatch link
    if (dsp_valid === 1'b1)
      check_shown_group();
    dispatch.count(dsp_valid === 1'b1);
    if (window_open)
      window_cycles++;

    // Count waits of the groups still inside the unit
    ahead = rob.groups() + 2;
    foreach (pending[i]) begin
      if (credit_stalled || ahead > group_limit_low)
        pending[i].wait_cycles++;
      if (group_limit_high > pending[i].limit_seen)
        pending[i].limit_seen = group_limit_high;
      ahead++;
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: ready %b dsp %b tag %0d credits %0d returning %b pending %0d rob groups %0d first wait %0d",
               cycle, ready, dsp_valid, dsp_group, dispatch.credits, dispatch.returning, pending.size(), rob.groups(),
               pending.size() > 0 ? pending[0].wait_cycles : -1);

    // Offer a group from decode
    decode.step();
    offered = decode.offered;
    offer = decode.offer;
    accepted = offered && ready;
    if (offered && !ready) begin
      stalls++;
      if (!ready_seen)
        stalls_after_reset++;
      if (expect_flow)
        fail("dec_ready low while nothing should hold decode");
    end

    // Restore the map, then apply the commits and cancel what the redirect removes
    if (rob.redirect)
      model.redirect(rob.branch.serial, rob.branch.lane);
    rob.apply_commits();
    foreach (rob.committed[i]) begin
      model.commit(rob.committed[i]);
      if (rob.committed[i].group_end) begin
        last_group_end_cycle = cycle;
        ends_at[cycle % 8]++;
        if (watch_room)
          room_due.push_back(cycle);
      end
    end
    rob.apply_redirect();
    foreach (rob.cancelled[i])
      model.cancel(rob.cancelled[i]);

    if (rob.redirect || rob.flush) begin
      if (rob.flush) begin
        model.flush();
        if (rob.commit_count > 0)
          flush_commit_cycles++;
      end
      model.forget_history_rows(next_tag, pending.size() + tag_slack);
      unseen_groups += pending.size();
      if (rob.redirect) begin
        next_tag = (rob.branch.tag + 1) % TAGS;
        tag_slack = 0;
      end else begin
        tag_slack += pending.size();
      end
      pending.delete();
      previous_delay = 0;
      recoveries++;
      last_redirect_cycle = cycle;
      recovery_checked = 0;
      ready_seen = 1;
      if (accepted) begin
        group = decode.take(cycle);
        accepted = 0;
      end
      decode.drop();
    end

    if (accepted) begin
      group = decode.take(cycle);
      group.limit_seen = group_limit_high;
      accepted_groups++;
      if (group.lane_valid[LANES-1:0] != '0)
        pending.push_back(group);
    end

    drive_core(offered, offer);
  endfunction

  // Register port

  // Check the handshake from the unit's side
  always @(negedge reg_clk) begin
    if (started) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack not low in register-port reset");
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (reg_ack === 1'b1 && reg_ack_before === 1'b1 &&
            (reg_rdata !== reg_rdata_held || reg_err !== reg_err_held))
          fail("reg_rdata or reg_err changed while reg_ack was high");
      end
      reg_ack_before = reg_ack;
      reg_rdata_held = reg_rdata;
      reg_err_held = reg_err;
    end
  end

  always @(posedge reg_ack) begin
    if (started) begin
      if (!reg_ack_seen)
        reg_ack_time = $realtime;
      reg_ack_seen = 1;
      if (reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      if (rst_n === 1'b0 && $realtime > rst_fall_time)
        fail("reg_ack rose while the core domain was in reset");
    end
  end

  // Run one four-phase transfer from now, with done left at 0 when a reset cuts it off
  task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic err, output bit done);
    int waited = 0;
    int start_cycle = cycle;
    done = 0;
    rdata = '0;
    err = 1'b0;
    if (reg_rst_n !== 1'b1)
      return;
    reg_ack_seen = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    // Wait for the acknowledge
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("register port: no acknowledge for address %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_transfer_cycles = cycle - start_cycle;
    reg_write = 1'(random.below(2));
    reg_addr = 10'(random.bits32());
    reg_wdata = random.bits32();

    // Keep the request up for a while with another command on the port, as a slow master may
    for (int held = 0; held < reg_hold_cycles; held++) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1) begin
        fail("register port: reg_ack fell while reg_req was still high");
        break;
      end
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
        break;
      if (++waited > REG_TIMEOUT) begin
        fail("register port: reg_ack stays high after the request fell");
        return;
      end
    end
    done = 1;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data, output logic err);
    bit done;
    @(negedge reg_clk);
    reg_transfer(1'b0, address, 32'd0, data, err, done);
    if (!done)
      fail($sformatf("register read of %h did not finish", address));
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    bit done;
    @(negedge reg_clk);
    reg_transfer(1'b1, address, data, unused, err, done);
    if (!done)
      fail($sformatf("register write of %h did not finish", address));
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic err;
    reg_read(address, data, err);
    if (err !== 1'b0 || data !== expected)
      fail($sformatf("%s (%h) reads %h err %b, expected %h", name, address, data, err, expected));
  endtask

  task automatic read_error(input logic [9:0] address, input string name);
    logic [31:0] data;
    logic err;
    reg_read(address, data, err);
    if (err !== 1'b1 || data !== 32'd0)
      fail($sformatf("%s read of %h gives data %h err %b, expected an error with zero data", name, address, data, err));
  endtask

  task automatic write_expect(input logic [9:0] address, input logic [31:0] data, input bit error_expected,
                              input string name);
    logic err;
    reg_write_word(address, data, err);
    if (err !== error_expected)
      fail($sformatf("%s write of %h to %h ends with err %b, expected %b", name, data, address, err, error_expected));
  endtask

  task automatic set_group_limit(int value);
    logic err;
    limit_write_open = 1;
    limit_write_value = value;
    group_limit_low = (value < group_limit_low) ? value : group_limit_low;
    group_limit_high = (value > group_limit_high) ? value : group_limit_high;
    reg_write_word(ADDR_GROUP_LIMIT, 32'(value), err);
    if (err !== 1'b0)
      fail($sformatf("GROUP_LIMIT write of %0d ends with err %b", value, err));
    group_limit_low = value;
    group_limit_high = value;
    group_limit_value = value;
    limit_write_open = 0;
  endtask

  // Change fold_enable with no group between decode and dispatch
  task automatic set_fold_enable(bit enable);
    bit decode_enable = decode.enable;
    decode.enable = 0;
    wait_quiet(2000);
    write_expect(ADDR_CONTROL, {31'd0, enable}, 1'b0, "CONTROL");
    model.fold_enable = enable;
    read_expect(ADDR_CONTROL, {31'd0, enable}, "CONTROL");
    decode.enable = decode_enable;
  endtask

  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_quiet(int timeout);
    int waited = 0;
    while (decode.busy() || pending.size() > 0) begin
      @(stepped);
      if (++waited > timeout) begin
        fail("decode and the unit's pipeline do not empty");
        return;
      end
    end
  endtask

  task automatic set_flowing();
    rob.hold = 0;
    rob.width = LANES;
    rob.width_random = 0;
    rob.commit_per_mille = 1000;
    rob.redirect_per_mille = 0;
    rob.flush_per_mille = 0;
    dispatch.hold = 0;
    dispatch.delay_min = 1;
    dispatch.delay_max = 1;
  endtask

  // Let every group commit, then check the drained unit
  task automatic drain(string where);
    int waited = 0;
    logic [31:0] data;
    logic err;
    decode.enable = 0;
    expect_flow = 0;
    set_flowing();
    while (decode.busy() || pending.size() > 0 || rob.ops.size() > 0 || dispatch.held.size() > 0 ||
           rob.request != BRANCH_NONE) begin
      @(stepped);
      if (++waited > 5000) begin
        fail($sformatf("%s: the unit does not drain (%0d groups waiting, %0d ops in flight)",
                       where, pending.size(), rob.ops.size()));
        return;
      end
    end
    wait_cycles(24);

    reg_read(ADDR_STATUS, data, err);
    if (err !== 1'b0 || data[4:3] !== 2'b11)
      fail($sformatf("%s: STATUS reads %h err %b when drained", where, data, err));
    read_expect(ADDR_INFLIGHT, 32'd0, "INFLIGHT");
    reg_read(ADDR_FREE_COUNT, data, err);
    if (err !== 1'b0 || data !== 32'(model.expected_free_count()))
      fail($sformatf("%s: FREE_COUNT reads %0d err %b, expected %0d (384 less the registers of the retirement map)",
                     where, data, err, model.expected_free_count()));
    $display("bench: cycle %0d %s: drained, FREE_COUNT %0d", cycle, where, data);
  endtask

  task automatic check_maps(string where);
    logic [31:0] data;
    logic err;
    for (int r = 0; r < ARCH_REGS; r++) begin
      reg_read(ADDR_SPEC_MAP + 10'(r), data, err);
      if (err !== 1'b0)
        fail($sformatf("%s: SPEC_MAP %0d read ends with an error", where, r));
      model.check_map_read(0, r, data);
      reg_read(ADDR_RETIRE_MAP + 10'(r), data, err);
      if (err !== 1'b0)
        fail($sformatf("%s: RETIRE_MAP %0d read ends with an error", where, r));
      model.check_map_read(1, r, data);
    end
    $display("bench: cycle %0d %s: both maps read back", cycle, where);
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    logic err;
    reg_read(ADDR_GROUPS, data, err);
    if (err !== 1'b0 || data < shown_groups || data > shown_groups + unseen_groups)
      fail($sformatf("%s: GROUPS reads %0d, expected %0d to %0d", where, data, shown_groups, shown_groups + unseen_groups));
    reg_read(ADDR_SYNCS, data, err);
    if (err !== 1'b0 || data < shown_syncs || data > shown_syncs + LANES * unseen_groups)
      fail($sformatf("%s: SYNCS reads %0d, expected %0d to %0d", where, data, shown_syncs,
                     shown_syncs + LANES * unseen_groups));
    read_expect(ADDR_RECOVERIES, 32'(recoveries), "RECOVERIES");
    reg_read(ADDR_STALLS, data, err);
    if (err !== 1'b0 || data > stalls || data < stalls - stalls_after_reset)
      fail($sformatf("%s: STALLS reads %0d, expected %0d to %0d", where, data, stalls - stalls_after_reset, stalls));
  endtask

  // Hold commits until the unit stops renaming, then check the count in flight
  task automatic fill_to_limit(int limit, string where);
    int quiet = 0;
    int waited = 0;
    while (rob.groups() > limit && waited < 2000) begin
      @(stepped);
      waited++;
    end
    rob.hold = 1;
    while (quiet < 40) begin
      @(stepped);
      quiet = (last_shown_cycle == cycle) ? 0 : quiet + 1;
      if (++waited > 3000) begin
        fail($sformatf("%s: the unit keeps renaming with commits held", where));
        break;
      end
    end
    if (rob.groups() != limit) begin
      fail($sformatf("%s: %0d groups in flight with commits held, expected the limit %0d", where, rob.groups(), limit));
    end else begin
      read_expect(ADDR_INFLIGHT, 32'(limit), "INFLIGHT at the limit");
      $display("bench: cycle %0d %s: renaming waits at %0d groups in flight", cycle, where, limit);
    end
  endtask

  // With the window full and decode offering, let one group end commit at a time, 0 to 6 cycles apart
  // From empty, the window fills with groups renamed back to back while commit is stopped.
  task automatic single_group_ends(int limit, bit from_empty);
    int checks_before = limit_checks;
    int waited = 0;
    if (limit != group_limit_value)
      set_group_limit(limit);
    if (from_empty) begin
      drain($sformatf("limit %0d before filling from empty", limit));
      rob.hold = 1;
      traffic(LANES_ALL, PROFILE_WORKLOAD);
    end
    fill_to_limit(limit, $sformatf("limit %0d before single group ends", limit));
    room_due.delete();
    rob.group_budget = 0;
    rob.hold = 0;
    watch_room = 1;
    for (int i = 0; i < 36; i++) begin
      rob.group_budget++;
      wait_cycles((i * 3 + limit) % 7);
    end
    while (rob.group_budget > 0 && waited < 200) begin
      @(stepped);
      waited++;
    end
    wait_cycles(LATENCY_GOAL + 2);
    watch_room = 0;
    if (rob.group_budget != 0 || room_due.size() != 0)
      fail($sformatf("limit %0d: %0d group ends not committed, %0d not followed by a group", limit, rob.group_budget,
                     room_due.size()));
    if (rob.groups() != limit)
      fail($sformatf("limit %0d: %0d groups in flight after single group ends", limit, rob.groups()));
    if (limit_checks - checks_before < 30)
      fail($sformatf("limit %0d: only %0d groups shown with the window full", limit, limit_checks - checks_before));
    read_expect(ADDR_INFLIGHT, 32'(limit), "INFLIGHT after single group ends");
    rob.group_budget = -1;
    $display("bench: cycle %0d stall: limit %0d, %0d groups shown with the window full", cycle, limit,
             limit_checks - checks_before);
  endtask

  task automatic send_request(branch_request_t request, int lane, int group_position, string where);
    int waited = 0;
    rob.request_lane = lane;
    rob.request_group = group_position;
    rob.request = request;
    while (rob.request != BRANCH_NONE) begin
      @(stepped);
      if (++waited > 2000) begin
        fail($sformatf("%s: no op fits the redirect request (%0d ops in flight, %0d groups waiting, recovering %b)",
                       where, rob.ops.size(), pending.size(), rob.recovering));
        rob.request = BRANCH_NONE;
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int timeout, string where);
    int waited = 0;
    while (dec_ready !== 1'b1) begin
      @(stepped);
      if (++waited > timeout) begin
        fail($sformatf("%s: dec_ready does not rise", where));
        return;
      end
    end
  endtask

  // Reset both domains at their minimum length and wait for dec_ready
  task automatic start_unit();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_fall_time = $realtime;
    started = 1;
    repeat (REG_RESET_CYCLES + 1) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    wait_ready(READY_AFTER_RESET + 2, "start");
    $display("bench: cycle %0d: out of reset", cycle);
  endtask

  task automatic traffic(lane_mode_t lanes, profile_t profile);
    decode.lane_mode = lanes;
    decode.profile = profile;
    decode.offer_per_mille = 1000;
    decode.enable = 1;
  endtask

  // Tests

  task automatic measure_window(int cycles);
    window_groups = 0;
    window_cycles = 0;
    window_open = 1;
    $display("FIGURE steady_from_ns %0d", $rtoi($realtime / 1ns));
    wait_cycles(cycles);
    window_open = 0;
    $display("FIGURE steady_to_ns %0d", $rtoi($realtime / 1ns));
  endtask

  task automatic test_load(lane_mode_t lanes, string name);
    traffic(lanes, PROFILE_WORKLOAD);
    set_flowing();
    wait_cycles(200);
    expect_flow = 1;
    $display("bench: cycle %0d %s: steady window starts", cycle, name);
    measure_window(3000);
    expect_flow = 0;
    $display("bench: cycle %0d %s: %0d groups in %0d cycles, %0d syncs", cycle, name, window_groups,
             window_cycles, shown_syncs);
    $display("FIGURE groups_per_cycle %0.3f", real'(window_groups) / real'(window_cycles));
    drain(name);
  endtask

  task automatic test_idle();
    $display("bench: cycle %0d idle: no traffic", cycle);
    measure_window(3000);
    drain("idle before traffic");
    traffic(LANES_ALL, PROFILE_WORKLOAD);
    set_flowing();
    wait_cycles(100);
    drain("idle after traffic");
  endtask

  // Put a group built lane by lane on the decode program
  logic [63:0] build_uop [MAX_LANES];
  logic [MAX_LANES-1:0] build_valid;

  function automatic void build_start();
    build_valid = '0;
    for (int lane = 0; lane < MAX_LANES; lane++)
      build_uop[lane] = 64'd0;
  endfunction

  function automatic void build_lane(int lane, logic [63:0] uop);
    build_valid[lane] = 1'b1;
    build_uop[lane] = uop;
  endfunction

  function automatic void build_end();
    decode.add(build_valid, build_uop);
  endfunction

  // Fill the remaining lanes of a group with loads and stores through the stack pointer
  function automatic void build_fill(int first, int stack);
    for (int lane = first; lane < LANES; lane++)
      if (!build_valid[lane])
        build_lane(lane, (lane % 2) ? decode.store_op(stack, decode.hot_register())
                                    : decode.load_op(decode.random.range(8, 15), stack));
  endfunction

  task automatic run_program(string where);
    int waited = 0;
    while (decode.directed.size() > 0 || decode.offered) begin
      @(stepped);
      if (++waited > 5000) begin
        fail($sformatf("%s: decode program does not drain", where));
        return;
      end
    end
  endtask

  // Set the offset of a register by a load and one fold
  function automatic void program_offset(int arch, int offset);
    build_start();
    build_lane(0, decode.load_op(arch, 0));
    build_lane(1, decode.fold_op(arch, arch, offset));
    build_end();
  endfunction

  task automatic test_fold();
    int stack = 4;

    traffic(LANES_ALL, PROFILE_WORKLOAD);
    set_flowing();
    decode.enable = 0;

    // Cross -2048 with the stack pointer inside a group, commits one record a cycle
    $display("bench: cycle %0d fold: stack pointer crossing -2048 inside a group", cycle);
    rob.width = 1;
    for (int first = 0; first < LANES - 3; first++) begin
      program_offset(stack, -2044);
      build_start();
      build_lane(first, decode.fold_op(stack, stack, -8));
      build_lane(first + 1, decode.store_op(stack, 7));
      build_lane(first + 2, decode.load_op(9, stack));
      build_lane(first + 3, decode.fold_op(stack, stack, 8));
      if (first + 4 < LANES)
        build_lane(first + 4, decode.fold_op(10, stack, 0));
      if (first + 5 < LANES)
        build_lane(first + 5, decode.alu_op(11, stack, 10));
      if (first + 6 < LANES)
        build_lane(first + 6, decode.fold_op(stack, stack, -16));
      build_fill(0, stack);
      build_end();
      for (int i = 0; i < 6; i++) begin
        build_start();
        for (int lane = 0; lane < LANES; lane++)
          build_lane(lane, (lane < 3) ? decode.alu_op(decode.random.range(12, 20), stack, 10)
                                      : decode.alu_op(decode.random.range(12, 31), 11, 9));
        build_end();
      end
    end
    run_program("stack pointer");

    // The chain r2 = r1 + 2000, r1 = load, r3 = r2 - 2000, with and without overflow
    $display("bench: cycle %0d fold: chain through a reloaded source", cycle);
    for (int variant = 0; variant < 2; variant++)
      for (int first = 0; first < LANES - 2; first++) begin
        program_offset(1, variant ? 100 : 0);
        build_start();
        build_lane(first, decode.fold_op(2, 1, 2000));
        build_lane(first + 1, decode.load_op(1, 5));
        build_lane(first + 2, decode.fold_op(3, 2, -2000));
        for (int lane = first + 3; lane < LANES; lane++)
          build_lane(lane, decode.alu_op(decode.random.range(12, 20), 3, 2));
        build_end();
        for (int i = 0; i < 4; i++) begin
          build_start();
          for (int lane = 0; lane < LANES; lane++)
            build_lane(lane, (lane < 2) ? decode.alu_op(decode.random.range(12, 31), 2, 3)
                                        : decode.alu_op(12 + lane, decode.hot_register(), 1));
          build_end();
        end
      end
    run_program("chain");

    // Four pushes crossing -2048, then four pops
    $display("bench: cycle %0d fold: four pushes across -2048", cycle);
    for (int start = -2020; start >= -2048; start -= 4) begin
      program_offset(stack, start);
      build_start();
      for (int push = 0; push < LANES / 2; push++) begin
        build_lane(2 * push, decode.store_op(stack, decode.hot_register()));
        build_lane(2 * push + 1, decode.fold_op(stack, stack, -8));
      end
      build_end();
      build_start();
      for (int pop = 0; pop < LANES / 2; pop++) begin
        build_lane(2 * pop, decode.fold_op(stack, stack, 8));
        build_lane(2 * pop + 1, decode.load_op(decode.random.range(12, 20), stack));
      end
      build_end();
    end
    run_program("pushes");
    rob.width = LANES;
    $display("bench: cycle %0d fold: %0d folds, %0d syncs on overflow, %0d syncs by the chain rule so far", cycle,
             model.folds, model.overflow_syncs, model.chain_syncs);
    if (model.overflow_syncs == 0 || model.chain_syncs == 0)
      fail("the directed fold chains reached no sync by overflow or by the chain rule");

    // A sync in every group must not hold decode
    $display("bench: cycle %0d fold: a sync in every group", cycle);
    wait_quiet(2000);
    for (int i = 0; i < 400; i++) begin
      build_start();
      build_lane(0, decode.fold_op(6, 6, (i % 2) ? 2047 : -2048));
      build_lane(decode.random.below(LANES - 1) + 1, decode.fold_op(7, 7, 2047));
      for (int lane = 1; lane < LANES; lane++)
        if (!build_valid[lane])
          build_lane(lane, decode.workload_op());
      if (i % 3 == 2)
        for (int lane = 0; lane < LANES; lane++)
          build_uop[lane][55] = 1'b0;
      build_end();
    end
    wait_cycles(20);
    expect_flow = 1;
    run_program("syncs");
    expect_flow = 0;
    drain("fold chains");

    // Sync records held back while the fold's later consumers wait behind them
    $display("bench: cycle %0d fold: sync records held back", cycle);
    rob.sync_delay = 40;
    for (int i = 0; i < 12; i++) begin
      int first = i % (LANES - 3);
      program_offset(1, 2000);
      build_start();
      build_lane(first, decode.fold_op(2, 1, 100));
      build_lane(first + 1, decode.alu_op(3, 2, 1));
      build_lane(first + 2, decode.load_op(1, 2));
      build_lane(first + 3, decode.fold_op(4, 2, -8));
      build_fill(0, stack);
      build_end();
      for (int k = 0; k < 3; k++) begin
        build_start();
        for (int lane = 0; lane < LANES; lane++)
          build_lane(lane, (lane % 2) ? decode.alu_op(decode.random.range(12, 20), 2, 4)
                                      : decode.fold_op(decode.random.range(5, 11), (lane % 4) ? 4 : 2, 16));
        build_end();
      end
    end
    run_program("held syncs");
    drain("held syncs");
    check_maps("held syncs");
    rob.sync_delay = 0;
    $display("bench: cycle %0d fold: %0d sync records held back", cycle, rob.syncs_held);
    if (rob.syncs_held == 0)
      fail("no sync record was held back");

    // Fold chains at random, with commits held back lane by lane
    $display("bench: cycle %0d fold: random chains", cycle);
    traffic(LANES_ALL, PROFILE_FOLD);
    rob.width = 1;
    wait_cycles(1500);
    rob.width = LANES;
    rob.commit_per_mille = 500;
    rob.exec_max = 6;
    dispatch.delay_max = 3;
    wait_cycles(1500);
    drain("random chains");

    // Fold disabled by register
    $display("bench: cycle %0d fold: folding disabled", cycle);
    set_fold_enable(0);
    traffic(LANES_COUNT, PROFILE_FOLD);
    wait_cycles(800);
    set_fold_enable(1);
    wait_cycles(800);
    drain("fold enable");
  endtask

  task automatic test_redirect();
    int redirects_before;
    int flushes_before;
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.width = 6;
    rob.commit_per_mille = 600;
    rob.exec_min = 2;
    rob.exec_max = 8;
    dispatch.delay_max = 3;
    wait_cycles(100);

    // Redirect at every lane
    $display("bench: cycle %0d redirect: every lane", cycle);
    for (int round = 0; round < 3; round++)
      for (int lane = 0; lane < LANES; lane++) begin
        send_request(BRANCH_LANE, lane, 0, "every lane");
        wait_cycles(12 + decode.random.below(20));
      end

    // Redirect with 32 groups in flight
    $display("bench: cycle %0d redirect: at the in-flight limit", cycle);
    for (int position = 0; position < 3; position++) begin
      fill_to_limit(MAX_IN_FLIGHT, "redirect at the limit");
      send_request(BRANCH_GROUP, -1, (position == 0) ? 0 : (position == 1) ? 15 : MAX_IN_FLIGHT - 1,
                   "redirect at the limit");
      wait_cycles(10);
      rob.hold = 0;
      wait_cycles(60);
    end

    // Redirect in the cycle the branch's group commits
    $display("bench: cycle %0d redirect: in the commit cycle of the branch's group", cycle);
    traffic(LANES_ALL, PROFILE_MIXED);
    rob.width = LANES;
    rob.width_random = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      rob.hold = 1;
      wait_cycles(12);
      rob.hold = 0;
      send_request(BRANCH_HEAD, lane, 0, "redirect at commit");
      wait_cycles(20);
    end
    rob.width = 6;
    rob.width_random = 0;

    // A second redirect to an older lane of the same group, then a flush
    $display("bench: cycle %0d redirect: older lane of the same group, then a flush", cycle);
    for (int i = 0; i < 12; i++) begin
      rob.hold = 1;
      wait_cycles(8);
      send_request(BRANCH_GROUP, 2 + i % (LANES - 2), -1, "first redirect");
      wait_cycles(i % 3);
      send_request(BRANCH_OLDER_SAME_GROUP, 0, 0, "older lane");
      wait_cycles((i / 3) % 4);
      send_request(BRANCH_FLUSH, 0, 0, "flush");
      rob.hold = 0;
      wait_cycles(30);
    end

    // Redirects while an earlier one is recovered
    $display("bench: cycle %0d redirect: during recovery", cycle);
    for (int delay = 1; delay <= RECOVERY_CYCLES + 1; delay++) begin
      rob.hold = 1;
      wait_cycles(10);
      send_request(BRANCH_GROUP, decode.random.range(1, LANES - 1), -1, "first redirect");
      wait_cycles(delay - 1);
      send_request(BRANCH_OLDER, 0, 0, "older redirect");
      rob.hold = 0;
      wait_cycles(30);
    end

    // Forty redirects in a row without a flush, each group ending on its branch lane
    $display("bench: cycle %0d redirect: forty in a row without a flush", cycle);
    redirects_before = rob.redirects;
    flushes_before = rob.flushes;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(4 + decode.random.below(12));
      if (i % 3 == 2)
        send_request(BRANCH_GROUP, -1, 0, "redirect in a row at the oldest group");
      else
        send_request(BRANCH_LANE, decode.random.below(LANES), 0, "redirect in a row");
    end
    if (rob.redirects - redirects_before != 40 || rob.flushes != flushes_before)
      fail($sformatf("%0d redirects and %0d flushes sent in the row, expected 40 and none", rob.redirects - redirects_before,
                     rob.flushes - flushes_before));
    drain("forty redirects");
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    fill_to_limit(MAX_IN_FLIGHT, "full limit after forty redirects");
    rob.hold = 0;
    rob.width = 6;
    rob.commit_per_mille = 600;
    rob.exec_min = 2;
    rob.exec_max = 8;
    dispatch.delay_max = 3;

    // Redirects and flushes at random
    $display("bench: cycle %0d redirect: at random", cycle);
    traffic(LANES_ANY, PROFILE_MIXED);
    rob.redirect_per_mille = 40;
    rob.flush_per_mille = 5;
    wait_cycles(2500);
    drain("redirect");
    $display("bench: %0d redirects and %0d flushes; %0d in recovery, %0d at the limit, %0d in the commit cycle of the branch",
             rob.redirects, rob.flushes, rob.redirects_in_recovery, rob.redirects_at_limit, rob.redirects_committing);
    for (int lane = 0; lane < LANES; lane++)
      if (rob.redirects_at_lane[lane] == 0)
        fail($sformatf("no redirect named lane %0d", lane));
    if (rob.redirects_in_recovery == 0 || rob.redirects_at_limit == 0 || rob.redirects_committing == 0)
      fail("a redirect case of the test was not reached");
  endtask

  task automatic test_flush();
    int sync_flushes = 0;
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.exec_min = 1;
    rob.exec_max = 4;
    wait_cycles(60);

    // Flush with commits in the same cycle
    $display("bench: cycle %0d flush: in mid-traffic with commits", cycle);
    for (int i = 0; i < 40; i++) begin
      wait_cycles(20 + decode.random.below(40));
      send_request(BRANCH_FLUSH, 0, 0, "flush");
    end

    // Flush while dispatch holds credits and with commits held
    $display("bench: cycle %0d flush: with credits and commits held", cycle);
    for (int i = 0; i < 8; i++) begin
      dispatch.hold = i % 2;
      rob.hold = 1;
      wait_cycles(30 + decode.random.below(30));
      send_request(BRANCH_FLUSH, 0, 0, "held flush");
      dispatch.hold = 0;
      rob.hold = 0;
      wait_cycles(20);
    end

    // Flush during the recovery of a redirect or of a flush
    $display("bench: cycle %0d flush: during recovery", cycle);
    for (int i = 0; i < 16; i++) begin
      wait_cycles(30);
      if (i % 2)
        send_request(BRANCH_LANE, decode.random.below(LANES), 0, "redirect");
      else
        send_request(BRANCH_FLUSH, 0, 0, "first flush");
      wait_cycles(i / 2);
      send_request(BRANCH_FLUSH, 0, 0, "second flush");
    end

    // Flush while a sync record waits at the head of the reorder buffer
    $display("bench: cycle %0d flush: while a sync record waits", cycle);
    traffic(LANES_ALL, PROFILE_FOLD);
    rob.sync_delay = 30;
    for (int i = 0; i < 10; i++) begin
      int waited = 0;
      while (!(rob.ops.size() > 0 && rob.ops[0].kind == KIND_SYNC && rob.ops[0].ready_cycle != NOT_ISSUED &&
               rob.ops[0].ready_cycle > cycle + 1)) begin
        @(stepped);
        if (++waited > 2000) begin
          fail("no sync record waits at the head of the reorder buffer");
          break;
        end
      end
      send_request(BRANCH_FLUSH, 0, 0, "flush with a sync record waiting");
      sync_flushes += int'(waited <= 2000);
      wait_cycles(10 + decode.random.below(20));
    end
    rob.sync_delay = 0;
    drain("flush with a sync record waiting");
    check_maps("flush with a sync record waiting");
    $display("bench: cycle %0d flush: %0d flushes with a sync record waiting", cycle, sync_flushes);

    // Flush at the in-flight limit with every lane taking a register, so that the high free-list groups are in use
    $display("bench: cycle %0d flush: every lane allocating at the in-flight limit", cycle);
    traffic(LANES_ALL, PROFILE_DEST);
    set_flowing();
    for (int i = 0; i < 8; i++) begin
      fill_to_limit(MAX_IN_FLIGHT, "flush at the limit");
      rob.hold = 0;
      wait_cycles(4 + 6 * i);
      send_request(BRANCH_FLUSH, 0, 0, "flush at the limit");
    end
    fill_to_limit(MAX_IN_FLIGHT, "refill after the flushes");
    rob.hold = 0;

    // Flush in steady traffic that keeps the in-flight limit reached
    rob.exec_min = 40;
    rob.exec_max = 60;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(100 + decode.random.below(100));
      send_request(BRANCH_FLUSH, 0, 0, "flush in full traffic");
    end
    drain("flush at the limit");
    $display("bench: cycle %0d flush: fresh registers up to p%0d", cycle, model.highest_fresh);
    if (model.highest_fresh < PHYS_REGS / 2)
      fail("the flushes at the limit never handed out a register of the upper half");
    rob.exec_min = 1;
    rob.exec_max = 4;

    // Commits alone in their group of sixteen registers, then a flush or a redirect
    $display("bench: cycle %0d flush: commits alone in their group of sixteen registers", cycle);
    for (int round = 0; round < 32; round++) begin
      lone_commit_round((round < 4) ? 28 : (round * 9) % 29, round % 4 == 3);
      if (round % 8 == 7)
        $display("bench: cycle %0d flush: %0d rounds of lone commits, %0d pairs of commit lane and register group seen",
                 cycle, round + 1, lone_pairs());
    end

    // Take the writes' registers from the top of the free list's reach
    $display("bench: cycle %0d flush: commits alone after a fill of the window", cycle);
    for (int round = 0; round < 12; round++) begin
      lone_commit_round(MAX_IN_FLIGHT + 3, round % 4 == 3);
      if (round % 4 == 3)
        $display("bench: cycle %0d flush: %0d rounds after a fill of the window, %0d pairs of commit lane and register group seen",
                 cycle, round + 1, lone_pairs());
    end
    report_lone_pairs();

    // Flushes at random
    rob.flush_per_mille = 20;
    rob.commit_per_mille = 700;
    traffic(LANES_ANY, PROFILE_MIXED);
    wait_cycles(2000);
    rob.flush_per_mille = 0;
    if (flush_commit_cycles == 0)
      fail("no flush met a commit in its cycle");
    $display("bench: %0d flushes, %0d of them with commits in their cycle", rob.flushes, flush_commit_cycles);
    drain("flush");
  endtask

  // Commit one write of every architectural register alone in its group of sixteen registers, then recover
  // The fillers push the writes' registers up the free list. With more fillers than the window holds, one
  // filler group ends a cycle once the window is full, so that the writes take registers picked at the
  // limit. The round ends with a flush, or with a redirect 40 groups later whose tag window takes in the
  // writes' tags.
  task automatic lone_commit_round(int fillers, bit by_redirect);
    int first_write;
    int waited = 0;
    decode.enable = 0;
    wait_quiet(2000);
    rob.hold = 1;
    for (int i = 0; i < fillers; i++) begin
      build_start();
      for (int lane = 0; lane < LANES; lane++)
        build_lane(lane, decode.destination_op());
      build_end();
    end
    first_write = decode.serial + fillers;
    for (int arch = 0; arch < ARCH_REGS; arch += LANES) begin
      build_start();
      for (int lane = 0; lane < LANES && arch + lane < ARCH_REGS; lane++)
        build_lane(lane, decode.load_op(arch + lane, decode.hot_register()));
      build_end();
    end

    // Release one filler group end a cycle at the limit
    if (fillers + ARCH_REGS / LANES > MAX_IN_FLIGHT) begin
      fill_to_limit(MAX_IN_FLIGHT, "lone commits at the limit");
      rob.group_budget = 0;
      rob.hold = 0;
      for (int i = MAX_IN_FLIGHT; i < fillers + ARCH_REGS / LANES; i++) begin
        rob.group_budget++;
        @(stepped);
      end
      run_program("lone commits at the limit");
      wait_quiet(2000);
      rob.hold = 1;
      rob.group_budget = -1;
    end
    run_program("lone commits");
    wait_quiet(2000);

    // Commit the fillers, then the writes alone
    rob.lone_serial = first_write;
    rob.lone_next_cycle = 0;
    rob.lone_records.delete();
    rob.lone_record_lanes.delete();
    rob.hold = 0;
    while (rob.ops.size() > 0 && waited < 2000) begin
      @(stepped);
      waited++;
    end
    rob.lone_serial = -1;
    wait_cycles(8);

    // Mark what the recovery may return by mistake
    foreach (rob.lone_records[i]) begin
      op_t op = rob.lone_records[i];
      if (op.allocate && model.retire_map[op.arch] != op.map)
        rob.lone_covered[op.map.preg / REGISTER_GROUP_SIZE][rob.lone_record_lanes[i]] = 0;
    end

    // Groups without a destination move the tag window past the writes
    if (by_redirect) begin
      for (int i = 0; i < 40; i++) begin
        build_start();
        for (int lane = 0; lane < LANES; lane++)
          build_lane(lane, (lane % 2) ? decode.store_op(decode.hot_register(), decode.hot_register())
                                      : decode.branch_op(decode.hot_register(), decode.hot_register()));
        build_end();
      end
      run_program("groups without a destination");
      wait_quiet(2000);
    end

    // Recover with two groups in flight
    rob.hold = 1;
    for (int i = 0; i < 2; i++) begin
      build_start();
      for (int lane = 0; lane < LANES; lane++)
        build_lane(lane, decode.destination_op());
      build_end();
    end
    run_program("groups to cancel");
    wait_quiet(2000);
    if (by_redirect)
      send_request(BRANCH_GROUP, decode.random.below(LANES), 0, "redirect after lone commits");
    else
      send_request(BRANCH_FLUSH, 0, 0, "flush after lone commits");
    rob.hold = 0;
    drain(by_redirect ? "redirect after lone commits" : "flush after lone commits");
  endtask

  function automatic int lone_pairs();
    int count = 0;
    for (int g = 0; g < REGISTER_GROUPS; g++)
      for (int lane = 0; lane < LANES; lane++)
        count += int'(rob.lone_covered[g][lane]);
    return count;
  endfunction

  // Report the pairs and groups reached, and fail where a register group saw lone commits on some lanes only
  // Every group up to the one that holds the free list's reach must be reached. The groups above it hold
  // only registers that the free list hands out rarely (p352) or never (p353 to p383).
  function automatic void report_lone_pairs();
    string missing = "";
    int groups_reached = 0;
    int groups_required = FREE_LIST_REACH / REGISTER_GROUP_SIZE + 1;
    for (int g = 0; g < REGISTER_GROUPS; g++) begin
      int lanes_seen = 0;
      for (int lane = 0; lane < LANES; lane++)
        lanes_seen += int'(rob.lone_covered[g][lane]);
      if (lanes_seen == 0) begin
        missing = {missing, $sformatf(" p%0d-p%0d", REGISTER_GROUP_SIZE * g, REGISTER_GROUP_SIZE * g + REGISTER_GROUP_SIZE - 1)};
        if (g < groups_required)
          fail($sformatf("no write of registers p%0d to p%0d was committed alone before a recovery", REGISTER_GROUP_SIZE * g,
                         REGISTER_GROUP_SIZE * g + REGISTER_GROUP_SIZE - 1));
      end else begin
        groups_reached++;
        if (lanes_seen < LANES)
          fail($sformatf("registers p%0d to p%0d were committed alone on %0d commit lanes only", REGISTER_GROUP_SIZE * g,
                         REGISTER_GROUP_SIZE * g + REGISTER_GROUP_SIZE - 1, lanes_seen));
      end
    end
    $display("bench: cycle %0d flush: %0d of %0d pairs of commit lane and register group committed alone before a recovery%s%s",
             cycle, lone_pairs(), REGISTER_GROUPS * LANES, (missing == "") ? "" : "; no write took a register of", missing);
    $display("bench: cycle %0d flush: %0d of %0d register groups reached by lone commits, %0d required", cycle,
             groups_reached, REGISTER_GROUPS, groups_required);
  endfunction

  task automatic test_stall();
    int shown_before;
    logic [31:0] data;
    logic err;
    traffic(LANES_ALL, PROFILE_WORKLOAD);
    set_flowing();
    wait_cycles(100);

    // Dispatch holds its credits
    $display("bench: cycle %0d stall: credit stalls", cycle);
    for (int i = 0; i < 6; i++) begin
      dispatch.hold = 1;
      wait_cycles(40 + 20 * i);
      if (dispatch.credits != 0)
        fail($sformatf("unit keeps %0d credits while dispatch holds them and decode offers", dispatch.credits));
      if (dec_ready !== 1'b0)
        fail("dec_ready high while dispatch holds every credit and the input buffer is full");
      dispatch.hold = 0;
      wait_cycles(30);
    end
    dispatch.delay_min = 1;
    dispatch.delay_max = 14;
    wait_cycles(1000);
    dispatch.delay_max = 1;

    // One group waits alone in the unit for a credit
    $display("bench: cycle %0d stall: one group waiting for a credit", cycle);
    drain("before the credit wait");
    dispatch.hold = 1;
    for (int i = 0; i <= DISPATCH_BUFFER; i++) begin
      build_start();
      for (int lane = 0; lane < LANES; lane++)
        build_lane(lane, decode.workload_op());
      build_end();
    end
    run_program("credit wait");
    wait_cycles(20);
    if (pending.size() != 1 || dispatch.credits != 0)
      fail($sformatf("%0d groups wait in the unit with %0d credits, expected one group and none", pending.size(),
                     dispatch.credits));
    reg_read(ADDR_STATUS, data, err);
    if (err !== 1'b0 || data[4:3] !== 2'b00)
      fail($sformatf("STATUS reads %h err %b with a group waiting for a credit, expected the pipeline busy", data, err));
    read_expect(ADDR_INFLIGHT, 32'(DISPATCH_BUFFER + 1), "INFLIGHT");
    read_error(ADDR_HISTORY, "HISTORY while a group waits for a credit");
    dispatch.hold = 0;
    traffic(LANES_ALL, PROFILE_WORKLOAD);
    set_flowing();
    wait_cycles(100);

    // Commit held until 32 groups are in flight
    $display("bench: cycle %0d stall: in-flight limit", cycle);
    fill_to_limit(MAX_IN_FLIGHT, "limit 32");
    rob.hold = 0;
    wait_cycles(100);

    // GROUP_LIMIT lowered and raised
    $display("bench: cycle %0d stall: GROUP_LIMIT lowered and raised", cycle);
    set_group_limit(4);
    fill_to_limit(4, "limit 4");
    rob.hold = 0;
    wait_cycles(100);
    set_group_limit(1);
    wait_cycles(300);
    fill_to_limit(1, "limit 1");
    rob.hold = 0;
    set_group_limit(MAX_IN_FLIGHT - 1);
    wait_cycles(60);
    fill_to_limit(MAX_IN_FLIGHT - 1, "limit 31");
    rob.hold = 0;
    set_group_limit(32);
    wait_cycles(60);
    fill_to_limit(MAX_IN_FLIGHT, "limit back at 32");
    set_group_limit(5);
    shown_before = shown_groups;
    read_expect(ADDR_INFLIGHT, 32'(MAX_IN_FLIGHT), "INFLIGHT above a lowered limit");
    wait_cycles(100);
    if (shown_groups != shown_before)
      fail("groups renamed after the limit was lowered below the number in flight");
    rob.hold = 0;
    wait_cycles(200);
    set_group_limit(32);
    wait_cycles(100);

    // One group end at a time at the limit
    $display("bench: cycle %0d stall: one group end at a time at the limit", cycle);
    for (int pass = 0; pass < 4; pass++)
      single_group_ends((pass == 0) ? MAX_IN_FLIGHT : (pass == 1) ? MAX_IN_FLIGHT - 1 : (pass == 2) ? 2 : MAX_IN_FLIGHT,
                        pass < 2);
    $display("bench: cycle %0d stall: %0d groups shown with the window full, room taken at most %0d cycles after a group end",
             cycle, limit_checks, room_delay_max);

    // Free-list pressure from lane 0 alone
    $display("bench: cycle %0d stall: free-list pressure", cycle);
    traffic(LANES_FIRST, PROFILE_DEST);
    wait_cycles(50);
    expect_flow = 1;
    wait_cycles(1450);
    expect_flow = 0;
    fill_to_limit(MAX_IN_FLIGHT, "lane 0 with commit stopped");
    rob.hold = 0;
    wait_cycles(200);
    traffic(LANES_ALL, PROFILE_DEST);
    wait_cycles(200);
    fill_to_limit(MAX_IN_FLIGHT, "eight destinations a group with commit stopped");
    rob.hold = 0;

    // Fill the window from empty while commit releases eight registers a cycle
    // Ops execute for 27 to 32 cycles, so groups start to end one a cycle just as the window fills.
    $display("bench: cycle %0d stall: free-list reach with the window full", cycle);
    for (int execute = 27; execute <= 32; execute++) begin
      drain($sformatf("before the free-list reach at %0d cycles of execution", execute));
      traffic(LANES_ALL, PROFILE_DEST);
      rob.exec_min = execute;
      rob.exec_max = execute;
      wait_cycles(400);
      $display("bench: cycle %0d stall: highest register handed out p%0d, %0d distinct registers", cycle,
               highest_handed_out(), distinct_handed_out());
    end
    rob.exec_min = 2;
    rob.exec_max = 2;
    drain("stall");
    report_free_list_reach();
  endtask

  function automatic int highest_handed_out();
    for (int p = PHYS_REGS - 1; p >= 0; p--)
      if (handed_out[p])
        return p;
    return -1;
  endfunction

  function automatic int distinct_handed_out();
    int count = 0;
    for (int p = 0; p < PHYS_REGS; p++)
      count += int'(handed_out[p]);
    return count;
  endfunction

  // Report the registers never handed out, and fail where one below the reach or the reach itself is missing
  function automatic void report_free_list_reach();
    string missing = "";
    int first = -1;
    int missing_below = 0;
    for (int p = 0; p <= PHYS_REGS; p++) begin
      if (p < PHYS_REGS && !handed_out[p]) begin
        if (first < 0)
          first = p;
        missing_below += int'(p < FREE_LIST_REACH);
      end else if (first >= 0) begin
        missing = {missing, (first == p - 1) ? $sformatf(" p%0d", first) : $sformatf(" p%0d-p%0d", first, p - 1)};
        first = -1;
      end
    end
    $display("bench: cycle %0d stall: highest register handed out p%0d, %0d of %0d registers handed out; never handed out:%s",
             cycle, highest_handed_out(), distinct_handed_out(), PHYS_REGS, (missing == "") ? " none" : missing);
    if (highest_handed_out() < FREE_LIST_REACH)
      fail($sformatf("the highest register handed out is p%0d, below the free list's reach of p%0d", highest_handed_out(),
                     FREE_LIST_REACH));
    if (missing_below > 0)
      fail($sformatf("%0d registers below p%0d were never handed out", missing_below, FREE_LIST_REACH));
  endfunction

  // Start BIST, offering one group a chosen number of cycles after the request rises
  int bist_ready_fall = 0;
  int bist_accept = 0;
  int bist_request = 0;
  int bist_hits = 0;
  int bist_cycles = 0;

  task automatic run_bist(int offer_delay, bit repeat_request, string where);
    logic [31:0] data;
    logic err;
    bit done;
    int waited = 0;
    int released;
    int march_start;
    logic [31:0] in_flight;
    int seen_accepted = accepted_groups;
    bist_pending = 1;
    decode.enable = 0;
    rob.hold = 1;
    rob.redirect_per_mille = 0;
    rob.flush_per_mille = 0;
    bist_ready_fall = -1;
    bist_accept = -1;
    bist_request = -1;
    fork
      begin
        @(negedge reg_clk);
        bist_request = cycle;
        reg_transfer(1'b1, ADDR_CONTROL, {30'd0, 1'b1, model.fold_enable}, data, err, done);
        if (!done || err !== 1'b0)
          fail($sformatf("%s: BIST start write fails", where));
        if (dec_ready !== 1'b0)
          fail($sformatf("%s: dec_ready high when the BIST start is acknowledged", where));
      end
      begin
        while (bist_request < 0 || cycle < bist_request + offer_delay)
          @(stepped);
        build_start();
        for (int lane = 0; lane < LANES; lane++)
          build_lane(lane, decode.workload_op());
        build_end();
        while (bist_ready_fall < 0 && waited < BIST_TIMEOUT) begin
          @(stepped);
          waited++;
          if (accepted_groups != seen_accepted && bist_accept < 0)
            bist_accept = cycle;
          if (dec_ready === 1'b0)
            bist_ready_fall = cycle;
        end
      end
    join
    waited = 0;
    if (bist_accept >= 0 && bist_ready_fall - bist_accept >= 1 && bist_ready_fall - bist_accept <= 3)
      bist_hits++;
    $display("bench: cycle %0d %s: group accepted in cycle %0d, dec_ready fell in cycle %0d", cycle, where,
             bist_accept, bist_ready_fall);

    // Hold commits so that BIST must wait, and recover a checkpoint meanwhile
    wait_cycles(12);
    if (rob.ops.size() > 0) begin
      reg_read(ADDR_STATUS, data, err);
      reg_read(ADDR_INFLIGHT, in_flight, err);
      if (err !== 1'b0 || data[0] !== 1'b0)
        fail($sformatf("%s: STATUS reads %h, BIST running with %0d groups in flight (INFLIGHT reads %0d)", where, data,
                       rob.groups(), in_flight));
      send_request(BRANCH_GROUP, -1, 0, "redirect while BIST waits");
      wait_cycles(12);
    end
    rob.hold = 0;
    released = cycle;

    // Check STATUS while BIST runs, and a second start that must be ignored
    wait_cycles(30);
    reg_read(ADDR_STATUS, data, err);
    if (err !== 1'b0 || data[1:0] !== 2'b01)
      fail($sformatf("%s: STATUS reads %h while BIST runs", where, data));
    if (repeat_request)
      write_expect(ADDR_CONTROL, {30'd0, 1'b1, model.fold_enable}, 1'b0, "CONTROL");

    while (dec_ready !== 1'b1) begin
      @(stepped);
      if (++waited > BIST_TIMEOUT) begin
        fail($sformatf("%s: BIST does not finish", where));
        break;
      end
    end

    // Check that decode stayed held for the ten accesses that March C- makes to each of the 64 history rows
    march_start = ready_fall_cycle;
    if (last_group_end_cycle > march_start)
      march_start = last_group_end_cycle;
    if (last_redirect_cycle > march_start)
      march_start = last_redirect_cycle;
    $display("bench: cycle %0d %s: BIST done %0d cycles after commits resumed, %0d after the unit emptied", cycle, where,
             cycle - released, cycle - march_start);
    if (cycle - march_start < MARCH_ACCESSES)
      fail($sformatf("%s: decode held for %0d cycles after the unit emptied, less than the %0d accesses of March C-",
                     where, cycle - march_start, MARCH_ACCESSES));
    if (bist_cycles == 0)
      bist_cycles = cycle - released;
    else if (repeat_request && cycle - released > bist_cycles + bist_cycles / 2)
      fail($sformatf("%s: a start request while BIST ran seems to have started it again", where));
    bist_pending = 0;
    model.forget_history();
    reg_read(ADDR_STATUS, data, err);
    if (err !== 1'b0 || data[2:0] !== 3'b010)
      fail($sformatf("%s: STATUS reads %h after BIST, expected done without a fail", where, data));
    read_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL");
  endtask

  task automatic test_regport();
    logic [31:0] data;
    logic err;
    int reach;

    // Reset values
    $display("bench: cycle %0d regport: reset values", cycle);
    read_expect(ADDR_CONTROL, 32'd1, "CONTROL");
    read_expect(ADDR_GROUP_LIMIT, 32'd32, "GROUP_LIMIT");
    read_expect(ADDR_STATUS, 32'h18, "STATUS");
    read_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL");
    read_expect(ADDR_FREE_COUNT, 32'(PHYS_REGS - ARCH_REGS), "FREE_COUNT");
    read_expect(ADDR_INFLIGHT, 32'd0, "INFLIGHT");
    read_expect(ADDR_GROUPS, 32'd0, "GROUPS");
    read_expect(ADDR_SYNCS, 32'd0, "SYNCS");
    read_expect(ADDR_RECOVERIES, 32'd0, "RECOVERIES");
    read_expect(ADDR_STALLS, 32'd0, "STALLS");
    read_expect(ADDR_ID, {16'h5245, 8'h00, 8'(LANES)}, "ID");
    check_maps("reset");

    // Policy writes and their errors
    $display("bench: cycle %0d regport: writes and errors", cycle);
    write_expect(ADDR_CONTROL, 32'd0, 1'b0, "CONTROL");
    read_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "CONTROL");
    read_expect(ADDR_CONTROL, 32'd1, "CONTROL");
    for (int i = 0; i < 3; i++) begin
      int value = (i == 0) ? 1 : (i == 1) ? 17 : 32;
      set_group_limit(value);
      read_expect(ADDR_GROUP_LIMIT, 32'(value), "GROUP_LIMIT");
    end
    for (int i = 0; i < 3; i++) begin
      int value = (i == 0) ? 0 : (i == 1) ? 33 : 63;
      write_expect(ADDR_GROUP_LIMIT, 32'(value), 1'b1, "GROUP_LIMIT out of range");
      read_expect(ADDR_GROUP_LIMIT, 32'd32, "GROUP_LIMIT");
    end
    for (int address = ADDR_STATUS; address <= ADDR_ID; address++)
      write_expect(10'(address), 32'hFFFF_FFFF, 1'b1, "read-only");
    write_expect(ADDR_SPEC_MAP + 10'd3, 32'hFFFF_FFFF, 1'b1, "SPEC_MAP");
    write_expect(ADDR_RETIRE_MAP + 10'd5, 32'hFFFF_FFFF, 1'b1, "RETIRE_MAP");
    write_expect(ADDR_HISTORY + 10'd7, 32'hFFFF_FFFF, 1'b1, "HISTORY");
    for (int i = 0; i < 5; i++) begin
      logic [9:0] address = (i == 0) ? 10'h00B : (i == 1) ? 10'h01F : (i == 2) ? 10'h060 : (i == 3) ? 10'h100 : 10'h1FF;
      read_error(address, "unlisted");
      write_expect(address, 32'h1234_5678, 1'b1, "unlisted");
    end
    for (int lane = LANES; lane < MAX_LANES; lane++)
      read_error(ADDR_HISTORY + 10'(64 * lane), "HISTORY of a missing lane");
    read_expect(ADDR_CONTROL, 32'd1, "CONTROL after the failed writes");
    read_expect(ADDR_GROUP_LIMIT, 32'd32, "GROUP_LIMIT after the failed writes");
    check_maps("after the failed writes");

    // Traffic, then the maps, counters and history while drained
    $display("bench: cycle %0d regport: traffic, then debug reads", cycle);
    traffic(LANES_COUNT, PROFILE_MIXED);
    set_flowing();
    rob.commit_per_mille = 700;
    rob.redirect_per_mille = 10;
    rob.flush_per_mille = 2;
    dispatch.delay_max = 4;
    wait_cycles(600);
    drain("regport traffic");
    check_maps("after traffic");
    check_counters("after traffic");
    for (int n = 0; n < 4; n++)
      for (int lane = 0; lane < LANES; lane++) begin
        int row = (next_tag + TAGS - 4 + n) % TAGS;
        reg_read(ADDR_HISTORY + 10'(64 * lane + row), data, err);
        if (err !== 1'b0)
          fail($sformatf("HISTORY lane %0d row %0d read while idle ends with an error", lane, row));
        else
          void'(model.check_history(lane, row, data));
      end

    // HISTORY while busy
    traffic(LANES_ALL, PROFILE_WORKLOAD);
    set_flowing();
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      read_error(ADDR_HISTORY + 10'(64 * i + 3 * i), "HISTORY while busy");
    reg_read(ADDR_SPEC_MAP + 10'd4, data, err);
    if (err !== 1'b0 || data[20:12] >= PHYS_REGS)
      fail($sformatf("SPEC_MAP read while busy gives %h err %b", data, err));

    // Requests held high long after the acknowledge, with other commands on the port
    $display("bench: cycle %0d regport: requests held after the acknowledge", cycle);
    reg_hold_cycles = 30;
    for (int i = 0; i < 6; i++) begin
      reg_read((i % 2) ? ADDR_STALLS : ADDR_GROUPS, data, err);
      if (err !== 1'b0)
        fail("counter read with the request held ends with an error");
    end
    read_expect(ADDR_ID, {16'h5245, 8'h00, 8'(LANES)}, "ID with the request held");
    reg_hold_cycles = 0;
    read_expect(ADDR_CONTROL, 32'd1, "CONTROL after the held requests");
    read_expect(ADDR_GROUP_LIMIT, 32'd32, "GROUP_LIMIT after the held requests");
    drain("regport busy reads");

    // BIST started about one cycle after a group is accepted
    $display("bench: cycle %0d regport: BIST", cycle);
    run_bist(0, 0, "BIST with a group offered at the request");
    reach = bist_ready_fall - bist_request;
    for (int delay = reach - 5; delay <= reach + 1 && bist_hits < 2; delay++)
      run_bist(delay, 0, "BIST after a group");
    if (bist_hits == 0)
      fail("no BIST start fell one to three cycles after a group was accepted");
    run_bist(reach + 20, 1, "BIST started twice");

    // Traffic and a redirect after BIST
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.commit_per_mille = 600;
    wait_cycles(60);
    send_request(BRANCH_LANE, 3, 0, "redirect after BIST");
    wait_cycles(100);
    send_request(BRANCH_FLUSH, 0, 0, "flush after BIST");
    wait_cycles(100);
    drain("after BIST");
    check_maps("after BIST");
    check_counters("after BIST");
  endtask

  // Write GROUP_LIMIT while a reset of one or both domains falls at a chosen point
  int sweep_value = 31;

  task automatic test_reset_core();
    logic [31:0] data;
    logic err;
    bit done;
    int transfer;
    bit acknowledged;

    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.commit_per_mille = 800;
    rob.redirect_per_mille = 5;
    wait_cycles(300);

    // Reset in mid-traffic with junk on the ignored inputs
    $display("bench: cycle %0d reset_core: in mid-traffic", cycle);
    for (int i = 0; i < 4; i++) begin
      reset_garbage = 1;
      dispatch.hold = 1;
      core_reset(CORE_RESET_CYCLES);
      reset_garbage = 0;
      fork
        begin
          @(negedge reg_clk);
          reg_transfer(1'b0, ADDR_ID, 32'd0, data, err, done);
          if (!done || err !== 1'b0 || data !== {16'h5245, 8'h00, 8'(LANES)})
            fail($sformatf("ID read in the first cycle after the core reset gives %h err %b", data, err));
        end
        begin
          wait_cycles(60);
          if (shown_groups != DISPATCH_BUFFER)
            fail($sformatf("%0d groups shown after reset with every credit held, expected %0d", shown_groups,
                           DISPATCH_BUFFER));
          dispatch.hold = 0;
        end
      join
      wait_cycles(100 + 50 * i);
    end

    // Measure a transfer
    set_group_limit(32);
    transfer = reg_transfer_cycles;
    $display("bench: cycle %0d reset_core: a transfer takes %0d core cycles", cycle, transfer);

    // Reset in each core cycle of a transfer
    $display("bench: cycle %0d reset_core: in each cycle of a transfer", cycle);
    for (int delay = 0; delay <= 2 * transfer + 6; delay++) begin
      sweep_value = (sweep_value == 31) ? 30 : 31;
      limit_write_open = 1;
      limit_write_value = sweep_value;
      group_limit_low = sweep_value;
      fork
        begin
          @(negedge reg_clk);
          reg_transfer(1'b1, ADDR_GROUP_LIMIT, 32'(sweep_value), data, err, done);
          if (!done || err !== 1'b0)
            fail($sformatf("GROUP_LIMIT write across a core reset fails (reset %0d cycles in)", delay));
        end
        begin
          @(negedge reg_clk);
          wait_cycles(delay);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      limit_write_open = 0;
      acknowledged = reg_ack_seen && reg_ack_time < rst_fall_time;
      reg_read(ADDR_GROUP_LIMIT, data, err);
      if (acknowledged) begin
        if (data !== 32'd32)
          fail($sformatf("GROUP_LIMIT reads %0d after a core reset, expected 32", data));
      end else if (data !== 32'(sweep_value)) begin
        fail($sformatf("GROUP_LIMIT reads %0d after a write held across a core reset %0d cycles in, expected %0d",
                       data, delay, sweep_value));
      end
      group_limit_value = (err === 1'b0 && data >= 1 && data <= 32) ? int'(data) : 32;
      group_limit_low = group_limit_value;
      group_limit_high = 32;
      if (delay % 8 == 0)
        $display("bench: cycle %0d reset_core: reset %0d cycles into a transfer", cycle, delay);
    end
    set_group_limit(32);

    // A group and an access in the first cycle after a reset at minimum length
    $display("bench: cycle %0d reset_core: access and group right after reset", cycle);
    for (int i = 0; i < 4; i++) begin
      decode.enable = 0;
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          while (!in_reset)
            @(stepped);
          build_start();
          for (int lane = 0; lane <= i; lane++)
            build_lane(lane, decode.workload_op());
          build_end();
        end
      join
      fork
        begin
          @(negedge reg_clk);
          reg_transfer(1'b0, ADDR_GROUPS, 32'd0, data, err, done);
          if (!done || err !== 1'b0 || data > 1)
            fail($sformatf("GROUPS read in the first cycle after the core reset gives %0d err %b", data, err));
        end
        wait_cycles(60);
      join
      if (shown_groups != 1)
        fail($sformatf("%0d groups shown after a core reset with one group offered", shown_groups));
      check_counters("after a core reset");
    end

    // BIST cut short by a core reset at three points of the March, then a whole run
    $display("bench: cycle %0d reset_core: BIST cut short by a core reset", cycle);
    for (int i = 0; i < 3; i++) begin
      drain("before BIST cut short");
      bist_pending = 1;
      write_expect(ADDR_CONTROL, {30'd0, 1'b1, model.fold_enable}, 1'b0, "CONTROL with the BIST start");
      reg_read(ADDR_STATUS, data, err);
      if (err !== 1'b0 || data[1:0] !== 2'b01)
        fail($sformatf("STATUS reads %h err %b after the BIST start, expected BIST running", data, err));
      wait_cycles(20 + 190 * i);
      core_reset(CORE_RESET_CYCLES);
      bist_pending = 0;
      model.forget_history();
      read_expect(ADDR_STATUS, 32'h18, "STATUS after a core reset in mid-BIST");
      read_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after a core reset in mid-BIST");
      read_expect(ADDR_CONTROL, 32'd1, "CONTROL after a core reset in mid-BIST");
      traffic(LANES_ALL, PROFILE_MIXED);
      set_flowing();
      wait_cycles(100);
    end
    run_bist(0, 0, "BIST after the cut runs");
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.commit_per_mille = 800;
    wait_cycles(200);
    drain("reset_core");
    check_maps("reset_core");
  endtask

  task automatic register_reset_sweep(int delay, bit late_phase, bit with_core, int order);
    logic [31:0] data;
    logic [31:0] limit_read;
    logic err;
    bit done;
    int old_value = group_limit_value;
    int new_value = (group_limit_value == 32) ? 31 : 32;
    bit write_done = 0;

    limit_write_open = 1;
    limit_write_value = new_value;
    group_limit_low = (old_value < new_value) ? old_value : new_value;
    group_limit_high = 32;
    fork
      begin
        @(negedge reg_clk);
        reg_transfer(1'b1, ADDR_GROUP_LIMIT, 32'(new_value), data, err, write_done);
      end
      begin
        @(negedge reg_clk);
        repeat (delay) @(negedge reg_clk);
        #(late_phase ? 1.3ns : 0.7ns);
        if (with_core && order != 2) begin
          rst_n = 1'b0;
          rst_fall_time = $realtime;
          if (order == 1)
            repeat (1 + delay % 3) @(posedge clk);
        end
        reg_rst_n = 1'b0;
        fork
          begin
            repeat (REG_RESET_CYCLES) @(posedge reg_clk);
            @(negedge reg_clk);
            if (with_core && order == 2)
              repeat (delay % 4) @(negedge reg_clk);
            reg_rst_n = 1'b1;
            reg_transfer(1'b0, ADDR_GROUP_LIMIT, 32'd0, limit_read, err, done);
            if (!done || err !== 1'b0)
              fail($sformatf("GROUP_LIMIT read in the first cycle after a register-port reset fails (%0d cycles in)",
                             delay));
          end
          begin
            if (with_core) begin
              if (order == 2) begin
                repeat (1 + delay % 2) @(posedge reg_clk);
                rst_n = 1'b0;
                rst_fall_time = $realtime;
              end
              repeat (CORE_RESET_CYCLES + (delay % 5) * 3) @(posedge clk);
              #(period_ns * 0.3 * 1ns);
              rst_n = 1'b1;
            end
          end
        join
      end
    join

    // Check that the write landed whole or not at all
    if (with_core) begin
      if (limit_read !== 32'd32 && limit_read !== 32'(new_value))
        fail($sformatf("GROUP_LIMIT reads %0d after both resets, expected 32 or %0d", limit_read, new_value));
    end else begin
      if (write_done && limit_read !== 32'(new_value))
        fail($sformatf("GROUP_LIMIT reads %0d after an acknowledged write of %0d", limit_read, new_value));
      if (limit_read !== 32'(old_value) && limit_read !== 32'(new_value))
        fail($sformatf("GROUP_LIMIT reads %0d after a register-port reset %0d cycles into a write of %0d over %0d",
                       limit_read, delay, new_value, old_value));
    end
    reg_read(ADDR_GROUP_LIMIT, data, err);
    if (data !== limit_read)
      fail($sformatf("GROUP_LIMIT changes from %0d to %0d after the reset", limit_read, data));
    limit_write_open = 0;
    if (err === 1'b0 && data >= 1 && data <= 32)
      group_limit_value = int'(data);
    group_limit_low = group_limit_value;
    group_limit_high = group_limit_value;
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic err;
    traffic(LANES_ALL, PROFILE_MIXED);
    set_flowing();
    rob.commit_per_mille = 800;
    rob.redirect_per_mille = 5;
    wait_cycles(100);
    $display("bench: cycle %0d reset_reg: in each cycle of a transfer", cycle);
    for (int delay = 0; delay <= 14; delay++) begin
      register_reset_sweep(delay, 0, 0, 0);
      register_reset_sweep(delay, 1, 0, 0);
    end

    // Traffic went on through every reset
    read_expect(ADDR_ID, {16'h5245, 8'h00, 8'(LANES)}, "ID");
    drain("reset_reg");
  endtask

  task automatic test_reset_both();
    lane_mode_t lane_mode;
    $display("bench: cycle %0d reset_both: from random states", cycle);
    for (int delay = 0; delay <= 14; delay++) begin
      lane_mode = decode.random.chance(500) ? LANES_ALL : LANES_ANY;
      traffic(lane_mode, decode.random.chance(500) ? PROFILE_MIXED : PROFILE_FOLD);
      decode.garbage = 1;
      rob.garbage = 1;
      set_flowing();
      rob.commit_per_mille = decode.random.range(200, 1000);
      rob.redirect_per_mille = decode.random.range(0, 30);
      rob.flush_per_mille = decode.random.range(0, 5);
      rob.hold = decode.random.chance(200);
      dispatch.delay_max = decode.random.range(1, 12);
      wait_cycles(decode.random.range(20, 300));
      register_reset_sweep(delay, delay % 2, 1, delay % 3);
      wait_cycles(decode.random.range(10, 80));
      if (delay % 5 == 4)
        drain("reset_both");
    end
    drain("reset_both");
  endtask

  task automatic test_random();
    logic [31:0] data;
    logic err;
    lane_mode_t lane_mode;
    int delay;
    int phase_cycles;
    decode.garbage = 1;
    rob.garbage = 1;
    rob.request_optional = 1;
    for (int phase = 0; phase < 40; phase++) begin
      lane_mode = lane_mode_t'(decode.random.below(5));
      traffic(lane_mode, profile_t'(decode.random.below(5)));
      decode.offer_per_mille = decode.random.chance(700) ? 1000 : decode.random.range(100, 900);
      rob.width = decode.random.range(1, LANES);
      rob.width_random = decode.random.chance(300);
      rob.commit_per_mille = decode.random.range(300, 1000);
      rob.scatter = decode.random.chance(500);
      rob.exec_min = decode.random.range(1, 3);
      rob.exec_max = rob.exec_min + decode.random.below(8);
      rob.redirect_per_mille = decode.random.chance(500) ? decode.random.range(1, 40) : 0;
      rob.flush_per_mille = decode.random.chance(300) ? decode.random.range(1, 10) : 0;
      rob.hold = 0;
      dispatch.hold = 0;
      dispatch.delay_min = 1;
      dispatch.delay_max = decode.random.range(1, 16);
      phase_cycles = decode.random.range(200, 600);
      case (decode.random.below(12))
        0: set_group_limit(decode.random.range(1, 32));
        1: set_fold_enable(!model.fold_enable);
        2: begin
          decode.offer_per_mille = 1000;
          rob.redirect_per_mille = 0;
          rob.flush_per_mille = 0;
          fill_to_limit(group_limit_value, "random limit");
        end
        3: begin
          dispatch.hold = 1;
          wait_cycles(decode.random.range(10, 80));
          dispatch.hold = 0;
        end
        4: begin
          reg_read(10'(decode.random.below(11)), data, err);
          if (err !== 1'b0)
            fail($sformatf("register %0d read in traffic ends with an error", data));
        end
        5: begin
          drain("random");
          check_counters("random");
          if (phase % 2)
            check_maps("random");
        end
        6: send_request(BRANCH_HEAD, decode.random.below(2), 0, "random redirect at commit");
        7: begin
          send_request(BRANCH_LANE, decode.random.range(1, LANES - 1), 0, "random redirect");
          wait_cycles(decode.random.below(4));
          send_request(decode.random.chance(500) ? BRANCH_OLDER : BRANCH_FLUSH, 0, 0, "random second redirect");
        end
        8: if (phase % 4 == 0) begin
          reset_garbage = 1;
          core_reset(CORE_RESET_CYCLES + decode.random.below(8));
          reset_garbage = 0;
        end
        9: if (phase % 4 == 1) begin
          delay = decode.random.below(14);
          register_reset_sweep(delay, decode.random.below(2), 0, 0);
        end
        10: if (phase == 10 || phase == 30) run_bist(0, 0, "random BIST");
        default: ;
      endcase
      rob.hold = 0;
      wait_cycles(phase_cycles);
      if (phase % 8 == 7)
        $display("bench: cycle %0d random: phase %0d, %0d groups shown", cycle, phase + 1, shown_groups);
    end
    drain("random");
    check_maps("random end");
  endtask

  // Run

  task automatic finish_run();
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("bench: %0d groups measured for latency, the largest in cycle %0d", latency_groups, max_latency_cycle);
    $display("bench: fresh registers handed out up to p%0d", model.highest_fresh);
    if (failures > 0) begin
      $display("bench: %0d checks failed", failures);
      $display("BENCH FAIL");
      $fatal(1, "sheave_ren_tb: %0d checks failed in test %s", failures, test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    $display("bench: test %s, seed %0d", test_name, seed);

    random = new(longint'(seed));
    decode_random = new(longint'(seed) + 101);
    dispatch_random = new(longint'(seed) + 202);
    rob_random = new(longint'(seed) + 303);
    model = new(LANES);
    decode = new(LANES, decode_random);
    dispatch = new(dispatch_random);
    rob = new(LANES, rob_random);

    // Clear the handed-out marks, which a random start of the netlist runs may fill
    for (int p = 0; p < PHYS_REGS; p++)
      handed_out[p] = 0;

    @(stepped);
    start_unit();
    case (test_name)
      "workload": test_load(LANES_ALL, "workload");
      "half": test_load(LANES_FOUR, "half");
      "idle": test_idle();
      "fold": test_fold();
      "redirect": test_redirect();
      "flush": test_flush();
      "stall": test_stall();
      "regport": test_regport();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1us);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, WATCHDOG_US));
    finish_run();
  end

  // Stop early once checks fail
  always @(stepped)
    if (failures >= 10) begin
      $display("bench: stopping after %0d failed checks", failures);
      finish_run();
    end

endmodule

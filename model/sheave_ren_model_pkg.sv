// Sheave-REN reference model

package sheave_ren_model_pkg;

  localparam int MAX_LANES = 8;
  localparam int ARCH_REGS = 32;
  localparam int PHYS_REGS = 384;
  localparam int HISTORY_ROWS = 64;
  localparam int TAGS = 64;
  localparam int MAX_IN_FLIGHT = 32;
  localparam int OFFSET_MIN = -2048;
  localparam int OFFSET_MAX = 2047;

  // Producers below FIRST_OP are the reset values of registers 0 to 31.
  localparam int NO_PRODUCER = -1;
  localparam int FIRST_OP = ARCH_REGS;

  typedef enum int {
    KIND_RENAMED = 0,
    KIND_FOLDED = 1,
    KIND_SYNC = 2
  } kind_t;

  typedef struct packed {
    logic [8:0]  preg;
    logic [11:0] offset;
  } mapping_t;

  typedef struct {
    int producer;
    int offset;
  } value_t;

  typedef struct {
    int                   serial;
    int                   accept_cycle;
    int                   wait_cycles;
    int                   shared_wait;
    int                   limit_seen;
    logic [MAX_LANES-1:0] lane_valid;
    logic [63:0]          uop [MAX_LANES];
  } group_t;

  typedef struct {
    int       seq;
    int       serial;
    int       tag;
    int       lane;
    kind_t    kind;
    bit       write;
    bit       allocate;
    bit       group_end;
    bit       named;
    logic [4:0] arch;
    mapping_t map;
    value_t   value;
    int       shown_cycle;
    int       ready_cycle;
  } op_t;

  typedef struct {
    int         serial;
    value_t     prior [ARCH_REGS];
    bit         writes [MAX_LANES];
    logic [4:0] arch [MAX_LANES];
    value_t     after [MAX_LANES];
  } snapshot_t;

  // Failures of every check in the bench
  int failures = 0;
  int bench_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR cycle %0d: %s", bench_cycle, message);
  endfunction

  // Micro-op fields
  function automatic bit uop_fold(logic [63:0] uop);
    return uop[55];
  endfunction

  function automatic bit uop_dst_valid(logic [63:0] uop);
    return uop[54];
  endfunction

  function automatic logic [4:0] uop_dst(logic [63:0] uop);
    return uop[53:49];
  endfunction

  function automatic bit uop_src_valid(logic [63:0] uop, int s);
    return uop[48 - 6 * s];
  endfunction

  function automatic logic [4:0] uop_src(logic [63:0] uop, int s);
    return uop[47 - 6 * s -: 5];
  endfunction

  function automatic int uop_imm(logic [63:0] uop);
    return int'({{4{uop[27]}}, uop[27:0]});
  endfunction

  function automatic logic [63:0] make_uop(logic [7:0] opcode, bit fold,
                                           bit dst_valid, int dst,
                                           bit src1_valid, int src1,
                                           bit src2_valid, int src2,
                                           bit src3_valid, int src3,
                                           logic [2:0] reserved, int imm);
    logic [63:0] uop;
    uop[63:56] = opcode;
    uop[55] = fold;
    uop[54] = dst_valid;
    uop[53:49] = 5'(dst);
    uop[48] = src1_valid;
    uop[47:43] = 5'(src1);
    uop[42] = src2_valid;
    uop[41:37] = 5'(src2);
    uop[36] = src3_valid;
    uop[35:31] = 5'(src3);
    uop[30:28] = reserved;
    uop[27:0] = 28'(imm);
    return uop;
  endfunction

  function automatic int offset_value(logic [11:0] offset);
    return int'(signed'(offset));
  endfunction

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("- %0d", -value) : $sformatf("+ %0d", value);
  endfunction

  function automatic string value_text(value_t value);
    if (value.producer == NO_PRODUCER)
      return "no value";
    if (value.producer < FIRST_OP)
      return $sformatf("reset value of r%0d %s", value.producer, signed_text(value.offset));
    return $sformatf("result of op %0d %s", value.producer - FIRST_OP, signed_text(value.offset));
  endfunction

  function automatic string mapping_text(mapping_t mapping);
    return $sformatf("p%0d %s", mapping.preg, signed_text(offset_value(mapping.offset)));
  endfunction

  class sheave_ren_model;

    int lanes;
    bit fold_enable;

    // Architectural values as producer and offset
    value_t spec [ARCH_REGS];
    value_t retire_value [ARCH_REGS];

    // Physical state seen through the dispatch and commit links
    mapping_t retire_map [ARCH_REGS];
    int producer [PHYS_REGS];
    int owner [PHYS_REGS];

    snapshot_t snapshots [$];
    int next_seq;

    // Ops of the last group renamed, for the reorder buffer
    op_t group_ops [$];
    int group_syncs;

    // Cases reached
    int folds;
    int overflow_syncs;
    int chain_syncs;
    int highest_fresh;

    // Debug view of the history rows
    bit history_known [HISTORY_ROWS];
    bit history_valid [HISTORY_ROWS][MAX_LANES];
    bit history_dst [HISTORY_ROWS][MAX_LANES];
    logic [27:0] history_row [HISTORY_ROWS][MAX_LANES];

    function new(int lanes);
      this.lanes = lanes;
      next_seq = 0;
      folds = 0;
      overflow_syncs = 0;
      chain_syncs = 0;
      highest_fresh = -1;
      reset();
    endfunction

    // Return to the state after a core reset
    function void reset();
      fold_enable = 1;
      for (int r = 0; r < ARCH_REGS; r++) begin
        spec[r].producer = r;
        spec[r].offset = 0;
        retire_value[r] = spec[r];
        retire_map[r].preg = 9'(r);
        retire_map[r].offset = 12'd0;
      end
      for (int p = 0; p < PHYS_REGS; p++) begin
        producer[p] = (p < ARCH_REGS) ? p : NO_PRODUCER;
        owner[p] = -1;
      end
      snapshots.delete();
      group_ops.delete();
      forget_history();
    endfunction

    function void forget_history();
      for (int row = 0; row < HISTORY_ROWS; row++)
        history_known[row] = 0;
    endfunction

    // Forget rows that groups renamed but never shown may have written
    function void forget_history_rows(int first_tag, int count);
      for (int i = 0; i < count && i < HISTORY_ROWS; i++)
        history_known[(first_tag + i) % HISTORY_ROWS] = 0;
    endfunction

    function bit in_retire_map(int preg);
      for (int r = 0; r < ARCH_REGS; r++)
        if (retire_map[r].preg == 9'(preg))
          return 1;
      return 0;
    endfunction

    function string holders(int wanted);
      string text = "";
      for (int p = 0; p < PHYS_REGS; p++)
        if (producer[p] == wanted)
          text = {text, $sformatf(" p%0d", p)};
      return (text == "") ? " none" : text;
    endfunction

    function bit check_source(int tag, int lane, int s, logic [4:0] arch, mapping_t seen);
      value_t want = spec[arch];
      if ($isunknown(seen)) begin
        fail($sformatf("group %0d lane %0d source %0d (r%0d): mapping has unknown bits",
                       tag, lane, s + 1, arch));
        return 0;
      end
      if (seen.preg >= PHYS_REGS || producer[seen.preg] != want.producer ||
          offset_value(seen.offset) != want.offset) begin
        value_t held;
        held.producer = (seen.preg < PHYS_REGS) ? producer[seen.preg] : NO_PRODUCER;
        held.offset = offset_value(seen.offset);
        fail($sformatf("group %0d lane %0d source %0d (r%0d): mapping %s holds %s, expected %s (held in%s)",
                       tag, lane, s + 1, arch, mapping_text(seen), value_text(held),
                       value_text(want), holders(want.producer)));
        return 0;
      end
      return 1;
    endfunction

    // Check a fresh register and give it to the op
    function void take_fresh(int tag, int lane, int seq, mapping_t seen);
      if ($isunknown(seen)) begin
        fail($sformatf("group %0d lane %0d: destination mapping has unknown bits", tag, lane));
        return;
      end
      if (seen.offset != 12'd0)
        fail($sformatf("group %0d lane %0d: fresh mapping %s has a nonzero offset",
                       tag, lane, mapping_text(seen)));
      if (seen.preg >= PHYS_REGS) begin
        fail($sformatf("group %0d lane %0d: fresh register p%0d does not exist", tag, lane, seen.preg));
        return;
      end
      if (in_retire_map(seen.preg))
        fail($sformatf("group %0d lane %0d: fresh register p%0d is in the retirement map",
                       tag, lane, seen.preg));
      if (owner[seen.preg] >= 0)
        fail($sformatf("group %0d lane %0d: fresh register p%0d is still allocated to op %0d in flight",
                       tag, lane, seen.preg, owner[seen.preg]));
      producer[seen.preg] = FIRST_OP + seq;
      owner[seen.preg] = seq;
      if (int'(seen.preg) > highest_fresh)
        highest_fresh = int'(seen.preg);
    endfunction

    // Predict and check one renamed group as shown on the dispatch link
    function void rename(group_t group, int tag, int cycle,
                         logic [MAX_LANES-1:0] slot_valid,
                         logic [1:0] slot_kind [MAX_LANES],
                         logic [63:0] slot_uop [MAX_LANES],
                         mapping_t dst_map [MAX_LANES],
                         mapping_t src_map [MAX_LANES][3]);
      snapshot_t snapshot;
      int last_writer [ARCH_REGS];
      snapshot.serial = group.serial;
      snapshot.prior = spec;
      group_ops.delete();
      group_syncs = 0;
      for (int r = 0; r < ARCH_REGS; r++)
        last_writer[r] = -1;

      for (int lane = 0; lane < lanes; lane++) begin
        logic [63:0] uop;
        op_t op;
        kind_t kind;
        bit eligible;
        int imm;
        int sum;
        value_t source;
        logic [4:0] dst;

        snapshot.writes[lane] = 0;
        if (slot_valid[lane] !== group.lane_valid[lane]) begin
          fail($sformatf("group %0d slot %0d: valid is %b, decode gave %b",
                         tag, lane, slot_valid[lane], group.lane_valid[lane]));
          continue;
        end
        if (!group.lane_valid[lane])
          continue;

        uop = group.uop[lane];
        if (slot_uop[lane] !== uop)
          fail($sformatf("group %0d slot %0d: micro-op %h, decode gave %h", tag, lane, slot_uop[lane], uop));

        // Check every valid source against the map before this lane
        for (int s = 0; s < 3; s++)
          if (uop_src_valid(uop, s))
            void'(check_source(tag, lane, s, uop_src(uop, s), src_map[lane][s]));

        // Predict the slot kind
        imm = uop_imm(uop);
        eligible = fold_enable && uop_fold(uop) && uop_dst_valid(uop) && uop_src_valid(uop, 0) &&
                   imm >= OFFSET_MIN && imm <= OFFSET_MAX;
        kind = KIND_RENAMED;
        if (eligible) begin
          source = spec[uop_src(uop, 0)];
          sum = source.offset + imm;
          if (sum < OFFSET_MIN || sum > OFFSET_MAX) begin
            kind = KIND_SYNC;
            overflow_syncs++;
          end else if (last_writer[uop_src(uop, 0)] == KIND_SYNC) begin
            kind = KIND_SYNC;
            chain_syncs++;
          end else begin
            kind = KIND_FOLDED;
            folds++;
          end
        end
        if (slot_kind[lane] !== 2'(kind))
          fail($sformatf("group %0d slot %0d: kind %0d, expected %s (micro-op %h)",
                         tag, lane, slot_kind[lane], kind.name(), uop));

        op.seq = next_seq++;
        op.serial = group.serial;
        op.tag = tag;
        op.lane = lane;
        op.kind = kind;
        op.group_end = 0;
        op.named = 0;
        op.shown_cycle = cycle;
        op.ready_cycle = 0;
        op.arch = '0;
        op.map = '0;
        op.value = '{NO_PRODUCER, 0};
        op.write = uop_dst_valid(uop);
        op.allocate = uop_dst_valid(uop) && kind != KIND_FOLDED;

        // Map the destination
        if (uop_dst_valid(uop)) begin
          dst = uop_dst(uop);
          op.arch = dst;
          op.map = dst_map[lane];
          if (kind == KIND_FOLDED) begin
            op.value = '{source.producer, sum};
            if ($isunknown(dst_map[lane]) || dst_map[lane].preg >= PHYS_REGS ||
                producer[dst_map[lane].preg] != source.producer || offset_value(dst_map[lane].offset) != sum)
              fail($sformatf("group %0d slot %0d: folded mapping %s, expected %s",
                             tag, lane, mapping_text(dst_map[lane]), value_text(op.value)));
          end else begin
            take_fresh(tag, lane, op.seq, dst_map[lane]);
            op.value = '{FIRST_OP + op.seq, 0};
          end
          spec[dst] = op.value;
          last_writer[dst] = kind;
          snapshot.writes[lane] = 1;
          snapshot.arch[lane] = dst;
          snapshot.after[lane] = op.value;
        end

        if (kind == KIND_SYNC)
          group_syncs++;
        group_ops.push_back(op);
      end

      if (group_ops.size() > 0)
        group_ops[group_ops.size() - 1].group_end = 1;
      snapshots.push_back(snapshot);
      note_history(tag, group);
    endfunction

    function void note_history(int tag, group_t group);
      int row = tag % HISTORY_ROWS;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        history_valid[row][lane] = 0;
        history_dst[row][lane] = 0;
        history_row[row][lane] = '0;
      end
      foreach (group_ops[i]) begin
        op_t op = group_ops[i];
        history_valid[row][op.lane] = 1;
        history_dst[row][op.lane] = op.write;
        history_row[row][op.lane] = {op.write, op.allocate, op.arch, op.map};
      end
      history_known[row] = 1;
    endfunction

    // Apply one commit record
    function void commit(op_t op);
      if (op.write) begin
        retire_map[op.arch] = op.map;
        retire_value[op.arch] = op.value;
      end
      if (op.allocate && owner[op.map.preg] == op.seq)
        owner[op.map.preg] = -1;
      if (op.group_end)
        foreach (snapshots[i])
          if (snapshots[i].serial == op.serial) begin
            snapshots.delete(i);
            break;
          end
    endfunction

    function void cancel(op_t op);
      if (op.allocate && owner[op.map.preg] == op.seq)
        owner[op.map.preg] = -1;
    endfunction

    // Restore the map to just after the mispredicted op
    function void redirect(int serial, int lane);
      int index = -1;
      foreach (snapshots[i])
        if (snapshots[i].serial == serial)
          index = i;
      if (index < 0) begin
        fail($sformatf("model has no snapshot of group %0d", serial));
        return;
      end
      spec = snapshots[index].prior;
      for (int l = 0; l <= lane && l < lanes; l++)
        if (snapshots[index].writes[l])
          spec[snapshots[index].arch[l]] = snapshots[index].after[l];
      while (snapshots.size() > index + 1)
        void'(snapshots.pop_back());
    endfunction

    function void flush();
      spec = retire_value;
      snapshots.delete();
    endfunction

    function int expected_free_count();
      bit used [PHYS_REGS];
      int count = 0;
      for (int p = 0; p < PHYS_REGS; p++)
        used[p] = 0;
      for (int r = 0; r < ARCH_REGS; r++)
        if (!used[retire_map[r].preg]) begin
          used[retire_map[r].preg] = 1;
          count++;
        end
      return PHYS_REGS - count;
    endfunction

    // Check a debug read of SPEC_MAP or RETIRE_MAP while the unit is drained
    function void check_map_read(bit retire, int r, logic [31:0] data);
      mapping_t seen = data[20:0];
      value_t want = retire ? retire_value[r] : spec[r];
      string name = retire ? "RETIRE_MAP" : "SPEC_MAP";
      if ($isunknown(data) || data[31:21] != 0) begin
        fail($sformatf("%s %0d reads %h", name, r, data));
        return;
      end
      if (retire && seen != retire_map[r])
        fail($sformatf("%s %0d reads %s, expected %s", name, r, mapping_text(seen), mapping_text(retire_map[r])));
      else if (seen.preg >= PHYS_REGS || producer[seen.preg] != want.producer ||
               offset_value(seen.offset) != want.offset)
        fail($sformatf("%s %0d reads %s, expected %s", name, r, mapping_text(seen), value_text(want)));
    endfunction

    // Check a HISTORY read and tell whether the row was known
    function bit check_history(int lane, int row, logic [31:0] data);
      if (!history_known[row] || !history_valid[row][lane])
        return 0;
      if ($isunknown(data) || data[31:28] != 0) begin
        fail($sformatf("HISTORY lane %0d row %0d reads %h", lane, row, data));
        return 1;
      end
      if (history_dst[row][lane] ? data[27:0] != history_row[row][lane] : data[27:26] != 2'b00)
        fail($sformatf("HISTORY lane %0d row %0d reads %h, expected %h", lane, row, data[27:0],
                       history_row[row][lane]));
      return 1;
    endfunction

  endclass

endpackage

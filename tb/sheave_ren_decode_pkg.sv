// Bench decode side

package sheave_ren_decode_pkg;

  import sheave_ren_model_pkg::*;
  import sheave_ren_random_pkg::*;

  typedef enum int {
    LANES_ALL,
    LANES_HALF,
    LANES_FIRST,
    LANES_COUNT,
    LANES_ANY
  } lane_mode_t;

  typedef enum int {
    PROFILE_WORKLOAD,
    PROFILE_FOLD,
    PROFILE_MIXED,
    PROFILE_PLAIN,
    PROFILE_DEST
  } profile_t;

  class sheave_ren_decode;

    int lanes;
    sheave_ren_random random;

    bit enable;
    int offer_per_mille;
    lane_mode_t lane_mode;
    profile_t profile;
    bit garbage;

    group_t directed [$];
    bit offered;
    bit offer_directed;
    group_t offer;
    int serial;

    function new(int lanes, sheave_ren_random random);
      this.lanes = lanes;
      this.random = random;
      enable = 0;
      offer_per_mille = 1000;
      lane_mode = LANES_ALL;
      profile = PROFILE_WORKLOAD;
      garbage = 0;
      offered = 0;
      offer_directed = 0;
      serial = 0;
    endfunction

    function int hot_register();
      if (random.chance(600))
        return random.range(1, 8);
      return random.below(ARCH_REGS);
    endfunction

    function int fold_register();
      return random.range(1, 5);
    endfunction

    function logic [2:0] reserved();
      return 3'(random.below(8));
    endfunction

    function int wide_imm();
      return int'(random.bits32() & 32'h0FFF_FFFF);
    endfunction

    function int signed_pick(int low, int high);
      int magnitude = random.range(low, high);
      return random.chance(500) ? -magnitude : magnitude;
    endfunction

    // Immediate of a fold that sits near or past the 12-bit range
    function int edge_imm();
      case (random.below(8))
        0: return OFFSET_MAX;
        1: return OFFSET_MIN;
        2: return 0;
        3: return signed_pick(2000, 2047);
        4: return signed_pick(500, 1500);
        5: return signed_pick(1, 16);
        6: return random.chance(500) ? 8 : -8;
        default: return signed_pick(1000, 2047);
      endcase
    endfunction

    function logic [63:0] alu_op(int dst, int src1, int src2);
      return make_uop(8'h10 + 8'(random.below(16)), 0, 1, dst, 1, src1, 1, src2, 0, random.below(32),
                      reserved(), wide_imm());
    endfunction

    function logic [63:0] load_op(int dst, int base);
      return make_uop(8'h40 + 8'(random.below(8)), 0, 1, dst, 1, base, 0, random.below(32), 0, 0,
                      reserved(), wide_imm());
    endfunction

    function logic [63:0] store_op(int base, int data);
      return make_uop(8'h50 + 8'(random.below(8)), 0, 0, random.below(32), 1, base, 1, data, 0, 0,
                      reserved(), wide_imm());
    endfunction

    function logic [63:0] branch_op(int src1, int src2);
      return make_uop(8'h60 + 8'(random.below(8)), 0, 0, random.below(32), 1, src1, 1, src2, 0, 0,
                      reserved(), wide_imm());
    endfunction

    function logic [63:0] fold_op(int dst, int src1, int imm);
      return make_uop(8'h20, 1, 1, dst, 1, src1, 0, random.below(32), 0, 0, reserved(), imm);
    endfunction

    function logic [63:0] workload_op();
      int choice = random.below(100);
      if (choice < 30)
        return alu_op(hot_register(), hot_register(), hot_register());
      if (choice < 45)
        return load_op(hot_register(), hot_register());
      if (choice < 57)
        return store_op(hot_register(), hot_register());
      if (choice < 65)
        return branch_op(hot_register(), hot_register());
      if (choice < 85)
        return fold_op(hot_register(), hot_register(), signed_pick(1, 256));
      if (choice < 90)
        return fold_op(4, 4, random.chance(500) ? 8 : -8);
      if (choice < 93)
        return fold_op(hot_register(), hot_register(), 0);
      if (choice < 96)
        return make_uop(8'h18, 0, 1, hot_register(), 1, hot_register(), 1, hot_register(), 1, hot_register(),
                        reserved(), wide_imm());
      if (choice < 98)
        return fold_op(hot_register(), hot_register(), signed_pick(1000, 2047));
      return fold_op(hot_register(), hot_register(), signed_pick(2048, 100000));
    endfunction

    function logic [63:0] fold_heavy_op();
      int choice = random.below(100);
      if (choice < 55)
        return fold_op(fold_register(), fold_register(), edge_imm());
      if (choice < 65)
        return load_op(fold_register(), fold_register());
      if (choice < 75)
        return store_op(fold_register(), fold_register());
      if (choice < 83)
        return alu_op(fold_register(), fold_register(), hot_register());
      if (choice < 88)
        return fold_op(fold_register(), fold_register(), random.chance(500) ? 2048 : -2049);
      if (choice < 92)
        return make_uop(8'h21, 1, 1, fold_register(), 0, fold_register(), 0, 0, 0, 0, reserved(), edge_imm());
      if (choice < 96)
        return make_uop(8'h22, 1, 0, fold_register(), 1, fold_register(), 0, 0, 0, 0, reserved(), edge_imm());
      return branch_op(fold_register(), fold_register());
    endfunction

    // Any bit pattern, with folds made likely
    function logic [63:0] mixed_op();
      logic [63:0] uop;
      if (random.chance(500))
        return random.chance(500) ? workload_op() : fold_heavy_op();
      uop = random.bits64();
      if (random.chance(500)) begin
        uop[55] = 1;
        uop[54] = 1;
        uop[48] = 1;
        uop[27:0] = 28'(random.chance(700) ? edge_imm() : wide_imm());
      end
      return uop;
    endfunction

    function logic [63:0] plain_op();
      logic [63:0] uop = workload_op();
      uop[55] = 0;
      return uop;
    endfunction

    function logic [63:0] destination_op();
      logic [63:0] uop = alu_op(random.below(ARCH_REGS), hot_register(), hot_register());
      return uop;
    endfunction

    function logic [MAX_LANES-1:0] lane_mask();
      logic [MAX_LANES-1:0] mask = '0;
      int count;
      case (lane_mode)
        LANES_ALL: count = lanes;
        LANES_HALF: count = lanes / 2;
        LANES_FIRST: count = 1;
        LANES_COUNT: count = random.range(1, lanes);
        default: begin
          for (int lane = 0; lane < lanes; lane++)
            mask[lane] = random.chance(600);
          return mask;
        end
      endcase
      for (int lane = 0; lane < count; lane++)
        mask[lane] = 1;
      return mask;
    endfunction

    function group_t random_group();
      group_t group;
      group.lane_valid = lane_mask();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        if (!group.lane_valid[lane])
          group.uop[lane] = garbage ? random.bits64() : 64'd0;
        else
          case (profile)
            PROFILE_FOLD: group.uop[lane] = fold_heavy_op();
            PROFILE_MIXED: group.uop[lane] = mixed_op();
            PROFILE_PLAIN: group.uop[lane] = plain_op();
            PROFILE_DEST: group.uop[lane] = destination_op();
            default: group.uop[lane] = workload_op();
          endcase
      end
      return group;
    endfunction

    // Keep the offer until it is accepted, and draw a new one when none is held
    function void step();
      if (offered)
        return;
      if (directed.size() > 0) begin
        offer = directed.pop_front();
        offer_directed = 1;
        offered = 1;
      end else if (enable && random.chance(offer_per_mille)) begin
        offer = random_group();
        offer_directed = 0;
        offered = 1;
      end
    endfunction

    // Give the accepted group its number
    function group_t take(int cycle);
      group_t group = offer;
      group.serial = serial++;
      group.accept_cycle = cycle;
      group.wait_cycles = 0;
      group.shared_wait = 0;
      offered = 0;
      return group;
    endfunction

    // Drop a wrong-path offer after a redirect or a reset
    function void drop();
      if (offered && !offer_directed)
        offered = 0;
    endfunction

    function void add(logic [MAX_LANES-1:0] lane_valid, logic [63:0] uop [MAX_LANES]);
      group_t group;
      group.lane_valid = lane_valid;
      for (int lane = 0; lane < MAX_LANES; lane++)
        group.uop[lane] = lane_valid[lane] ? uop[lane] : (garbage ? random.bits64() : 64'd0);
      directed.push_back(group);
    endfunction

    function bit busy();
      return offered || directed.size() > 0;
    endfunction

  endclass

endpackage

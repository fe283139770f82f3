// Bench decode side

package sheave_ren_decode_pkg;

  import sheave_ren_model_pkg::*;
  import sheave_ren_random_pkg::*;

  typedef enum int {
    LANES_ALL,
    LANES_FOUR,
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

    // Draw every random field in its own statement, so that every simulator draws in the same order
    function logic [63:0] filled_op(logic [7:0] opcode, bit fold, bit dst_valid, int dst,
                                    bit src1_valid, int src1, bit src2_valid, int src2,
                                    bit src3_valid, int src3, bit wide, int imm);
      logic [2:0] spare = reserved();
      int drawn_imm = wide_imm();
      return make_uop(opcode, fold, dst_valid, dst, src1_valid, src1, src2_valid, src2, src3_valid, src3,
                      spare, wide ? drawn_imm : imm);
    endfunction

    function logic [63:0] alu_op(int dst, int src1, int src2);
      logic [7:0] opcode = 8'h10 + 8'(random.below(16));
      int unused = random.below(32);
      return filled_op(opcode, 0, 1, dst, 1, src1, 1, src2, 0, unused, 1, 0);
    endfunction

    function logic [63:0] load_op(int dst, int base);
      logic [7:0] opcode = 8'h40 + 8'(random.below(8));
      int unused = random.below(32);
      return filled_op(opcode, 0, 1, dst, 1, base, 0, unused, 0, 0, 1, 0);
    endfunction

    function logic [63:0] store_op(int base, int data);
      logic [7:0] opcode = 8'h50 + 8'(random.below(8));
      int unused = random.below(32);
      return filled_op(opcode, 0, 0, unused, 1, base, 1, data, 0, 0, 1, 0);
    endfunction

    function logic [63:0] branch_op(int src1, int src2);
      logic [7:0] opcode = 8'h60 + 8'(random.below(8));
      int unused = random.below(32);
      return filled_op(opcode, 0, 0, unused, 1, src1, 1, src2, 0, 0, 1, 0);
    endfunction

    function logic [63:0] fold_op(int dst, int src1, int imm);
      int unused = random.below(32);
      return filled_op(8'h20, 1, 1, dst, 1, src1, 0, unused, 0, 0, 0, imm);
    endfunction

    function logic [63:0] workload_op();
      int choice = random.below(100);
      int a = hot_register();
      int b = hot_register();
      int c = hot_register();
      int d = hot_register();
      if (choice < 30)
        return alu_op(a, b, c);
      if (choice < 45)
        return load_op(a, b);
      if (choice < 57)
        return store_op(a, b);
      if (choice < 65)
        return branch_op(a, b);
      if (choice < 85)
        return fold_op(a, b, signed_pick(1, 256));
      if (choice < 90)
        return fold_op(4, 4, random.chance(500) ? 8 : -8);
      if (choice < 93)
        return fold_op(a, b, 0);
      if (choice < 96)
        return filled_op(8'h18, 0, 1, a, 1, b, 1, c, 1, d, 1, 0);
      if (choice < 98)
        return fold_op(a, b, signed_pick(1000, 2047));
      return fold_op(a, b, signed_pick(2048, 100000));
    endfunction

    function logic [63:0] fold_heavy_op();
      int choice = random.below(100);
      int a = fold_register();
      int b = fold_register();
      int c = hot_register();
      int imm = edge_imm();
      if (choice < 55)
        return fold_op(a, b, imm);
      if (choice < 65)
        return load_op(a, b);
      if (choice < 75)
        return store_op(a, b);
      if (choice < 83)
        return alu_op(a, b, c);
      if (choice < 88)
        return fold_op(a, b, random.chance(500) ? 2048 : -2049);
      if (choice < 92)
        return filled_op(8'h21, 1, 1, a, 0, b, 0, 0, 0, 0, 0, imm);
      if (choice < 96)
        return filled_op(8'h22, 1, 0, a, 1, b, 0, 0, 0, 0, 0, imm);
      return branch_op(a, b);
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
      int dst = random.below(ARCH_REGS);
      int src1 = hot_register();
      int src2 = hot_register();
      return alu_op(dst, src1, src2);
    endfunction

    function logic [MAX_LANES-1:0] lane_mask();
      logic [MAX_LANES-1:0] mask = '0;
      int count;
      case (lane_mode)
        LANES_ALL: count = lanes;
        LANES_FOUR: count = (lanes < 4) ? lanes : 4;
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

// Bench random numbers

package sheave_ren_random_pkg;

  // Use an own generator so that every simulator draws the same sequence
  class sheave_ren_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Draw from 0 to count - 1
    function int below(int count);
      if (count <= 1)
        return 0;
      return int'((next() >> 16) % longint'(count));
    endfunction

    // Draw from low to high, both included
    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [31:0] bits32();
      return 32'(next() >> 32);
    endfunction

    function logic [63:0] bits64();
      return 64'(next());
    endfunction

  endclass

endpackage

// Bench dispatch side

package sheave_ren_dispatch_pkg;

  import sheave_ren_model_pkg::*;
  import sheave_ren_random_pkg::*;

  localparam int DISPATCH_BUFFER = 8;

  class sheave_ren_dispatch;

    sheave_ren_random random;

    // The unit's credits as dispatch counts them
    int credits;
    int held [$];
    int held_until [$];

    bit hold;
    int delay_min;
    int delay_max;

    // Group taken off the buffer at the coming edge
    bit returning;
    int returned_serial;

    function new(sheave_ren_random random);
      this.random = random;
      hold = 0;
      delay_min = 1;
      delay_max = 1;
      reset();
    endfunction

    function void reset();
      credits = DISPATCH_BUFFER;
      held.delete();
      held_until.delete();
      returning = 0;
    endfunction

    // Decide whether a credit goes back at the coming edge
    function bit choose_return(int cycle);
      returning = 0;
      if (!hold && held.size() > 0 && held_until[0] <= cycle) begin
        returning = 1;
        returned_serial = held[0];
        void'(held.pop_front());
        void'(held_until.pop_front());
      end
      return returning;
    endfunction

    // Take a group shown at the coming edge
    function void receive(int serial, int cycle);
      if (credits + int'(returning) < 1)
        fail("the unit shows a group with no credit left");
      held.push_back(serial);
      held_until.push_back(cycle + random.range(delay_min, delay_max));
      if (held.size() > DISPATCH_BUFFER)
        fail("dispatch buffer overflows");
    endfunction

    function void count(bit shown);
      credits = credits - int'(shown) + int'(returning);
    endfunction

  endclass

endpackage

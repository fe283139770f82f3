// Register-port access length

module register_access_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int LANES = 8;
  localparam real CORE_PERIOD_NS = 0.9009;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int MAX_SPACING = 3;
  localparam int SHOWN_ERRORS = 10;
  localparam int PROGRESS_EVERY = 100;

  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_GROUP_LIMIT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ID = 10'h00A;
  localparam logic [9:0] ADDR_SPEC_MAP = 10'h020;
  localparam logic [9:0] ADDR_RETIRE_MAP = 10'h040;
  localparam logic [9:0] ADDR_HISTORY = 10'h200;
  localparam logic [31:0] ID_VALUE = {16'h5245, 8'h00, 8'(LANES)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] GROUP_LIMIT_RESET = 32'd32;

  // The unit is idle, so STATUS shows only idle and an empty pipeline
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0018;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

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

  sheave_ren dut (.*);

  // Draw from an own generator, so that a seed gives the same run in every simulator
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // Core clock
  always #(CORE_PERIOD_NS / 2.0 * 1ns) clk = ~clk;

  // Register clock, started at a phase drawn from the seed
  real phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    phase_ns = REG_PERIOD_NS * real'(draw(100000)) / 100000.0;
    #(phase_ns * 1ns);
    forever #(REG_PERIOD_NS / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // Sample the unit at each rising edge of reg_clk
  // The agent reads the outputs as the edge wakes it, before the unit's flops update at that edge,
  // so it sees what a flop of a synchronous master would capture.
  int edge_number = 0;
  logic ack_sample;
  logic [31:0] rdata_sample;
  logic err_sample;

  task automatic next_edge();
    @(posedge reg_clk);
    edge_number++;
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    err_sample = reg_err;
  endtask

  task automatic after_edge();
    #(DRIVE_DELAY_NS * 1ns);
  endtask

  // Results
  localparam int CLASSES = MAX_SPACING + 2;
  localparam int FIRST = MAX_SPACING + 1;
  localparam int MAX_LENGTH = TIMEOUT_CYCLES + 1;
  int counts [CLASSES][MAX_LENGTH + 1];
  int accesses = 0;
  int wrong = 0;
  int unended = 0;
  int shortest = MAX_LENGTH;
  int longest = 0;
  logic [31:0] group_limit_value = GROUP_LIMIT_RESET;

  function automatic void report_wrong(string message);
    wrong++;
    if (wrong <= SHOWN_ERRORS)
      $display("REGISTER_ACCESS wrong seed %0d access %0d at %0.3f ns: %s", seed, accesses, $realtime, message);
  endfunction

  // Draw one access: a read of a listed or unlisted register, or a GROUP_LIMIT write
  task automatic draw_access(output bit write, output logic [9:0] address, output logic [31:0] data,
                             output logic [31:0] expected, output logic expected_err, output bit check_data,
                             output string name);
    int unsigned kind = draw(9);
    int unsigned index = draw(32);
    write = 1'b0;
    data = draw(32'hFFFF_FFFF);
    expected_err = 1'b0;
    check_data = 1'b1;
    case (kind)
      0: begin
        address = ADDR_CONTROL;
        expected = CONTROL_RESET;
        name = "CONTROL read";
      end
      1: begin
        address = ADDR_GROUP_LIMIT;
        expected = group_limit_value;
        name = "GROUP_LIMIT read";
      end
      2: begin
        address = ADDR_STATUS;
        expected = STATUS_IDLE;
        name = "STATUS read";
      end
      3: begin
        address = ADDR_ID;
        expected = ID_VALUE;
        name = "ID read";
      end
      4: begin
        address = ADDR_SPEC_MAP + 10'(index);
        expected = {11'd0, 9'(index), 12'd0};
        name = $sformatf("SPEC_MAP %0d read", index);
      end
      5: begin
        address = ADDR_RETIRE_MAP + 10'(index);
        expected = {11'd0, 9'(index), 12'd0};
        name = $sformatf("RETIRE_MAP %0d read", index);
      end
      6: begin
        // Unlisted words lie between ID and SPEC_MAP and between RETIRE_MAP and HISTORY
        if (draw(2) == 0)
          address = 10'h00B + 10'(draw(10'h020 - 10'h00B));
        else
          address = 10'h060 + 10'(draw(10'h200 - 10'h060));
        expected = 32'd0;
        expected_err = 1'b1;
        name = "unlisted read";
      end
      7: begin
        // The macros hold no defined row after reset, so only reg_err is checked
        address = ADDR_HISTORY + 10'(64 * draw(8)) + 10'(draw(64));
        expected = 32'd0;
        check_data = 1'b0;
        name = "HISTORY read";
      end
      default: begin
        write = 1'b1;
        address = ADDR_GROUP_LIMIT;
        data = 32'(draw(32) + 1);
        expected = 32'd0;
        name = $sformatf("GROUP_LIMIT write of %0d", data);
      end
    endcase
  endtask

  // Run one access, starting just after the edge at which the agent saw reg_ack low
  task automatic run_access(input int spacing, input int hold, input int class_index, output bit ended);
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic expected_err;
    bit check_data;
    string name;
    int first_edge;
    int length;
    logic [31:0] rdata;
    logic err;

    ended = 0;
    draw_access(write, address, data, expected, expected_err, check_data, name);

    // Wait the gap, with reg_ack held low
    for (int gap = 0; gap < spacing; gap++) begin
      next_edge();
      if (ack_sample !== 1'b0) begin
        report_wrong($sformatf("reg_ack %b between accesses", ack_sample));
        return;
      end
    end

    // Raise the request
    after_edge();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    first_edge = edge_number + 1;

    // Wait for the acknowledge
    do begin
      next_edge();
      if ($isunknown(ack_sample)) begin
        report_wrong($sformatf("reg_ack unknown during the %s", name));
        return;
      end
      if (edge_number - first_edge >= TIMEOUT_CYCLES) begin
        unended++;
        $display("REGISTER_ACCESS unended seed %0d access %0d: no reg_ack for the %s within %0d reg_clk cycles",
                 seed, accesses, name, TIMEOUT_CYCLES);
        return;
      end
    end while (ack_sample !== 1'b1);

    // Count edges from the first that samples reg_req high to the first after which reg_ack is high, both included
    length = edge_number - first_edge;
    counts[class_index][length]++;
    shortest = (length < shortest) ? length : shortest;
    longest = (length > longest) ? length : longest;

    // Check the response
    rdata = rdata_sample;
    err = err_sample;
    if ((check_data && rdata !== expected) || err !== expected_err)
      report_wrong($sformatf("%s (%h) gives data %h err %b, expected %h err %b", name, address, rdata, err, expected,
                             expected_err));
    if (write)
      group_limit_value = data;

    // Change the command lines, which need to be stable only until reg_ack rises
    after_edge();
    reg_write = 1'(draw(2));
    reg_addr = 10'(draw(1024));
    reg_wdata = draw(32'hFFFF_FFFF);

    // Hold the request, with the response stable
    for (int held = 0; held < hold; held++) begin
      next_edge();
      if (ack_sample !== 1'b1 || rdata_sample !== rdata || err_sample !== err) begin
        report_wrong($sformatf("reg_ack %b, reg_rdata %h, reg_err %b while the %s held reg_req", ack_sample,
                               rdata_sample, err_sample, name));
        return;
      end
      after_edge();
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    first_edge = edge_number;
    do begin
      next_edge();
      if (ack_sample === 1'b1 && (rdata_sample !== rdata || err_sample !== err)) begin
        report_wrong($sformatf("reg_rdata %h, reg_err %b changed while reg_ack was high after the %s",
                               rdata_sample, err_sample, name));
        return;
      end
      if (edge_number - first_edge >= TIMEOUT_CYCLES) begin
        unended++;
        $display("REGISTER_ACCESS unended seed %0d access %0d: reg_ack stays high after the %s", seed,
                 accesses, name);
        return;
      end
    end while (ack_sample !== 1'b0);
    accesses++;
    ended = 1;
  endtask

  // Print one histogram line for each gap, and one for the first access
  function automatic void print_histograms();
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      string line = (class_index == FIRST) ? "first" : $sformatf("gap%0d", class_index);
      for (int length = 0; length <= MAX_LENGTH; length++)
        if (counts[class_index][length] != 0)
          line = {line, $sformatf(" %0d:%0d", length, counts[class_index][length])};
      $display("REGISTER_ACCESS lengths %s", line);
    end
  endfunction

  // Reset both domains, wait for dec_ready, then run the accesses
  initial begin
    int planned;
    int spacing;
    int hold;
    bit ended;
    if (!$value$plusargs("accesses=%d", planned))
      planned = 1000;
    #(1ps);
    $display("register_access: seed %0d, reg_clk phase %0.3f ns, %0d accesses", seed, phase_ns, planned);

    // Release both resets after their minimum lengths
    fork
      begin
        repeat (REG_RESET_CYCLES + 1) @(posedge reg_clk);
        after_edge();
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
        #(CORE_PERIOD_NS * 0.3 * 1ns);
        rst_n = 1'b1;
      end
    join
    fork
      begin
        while (dec_ready !== 1'b1)
          @(posedge clk);
      end
      begin
        repeat (1000) @(posedge clk);
        $display("REGISTER_ACCESS FAIL seed %0d: dec_ready did not rise after reset", seed);
        $finish;
      end
    join_any
    disable fork;
    $display("register_access: seed %0d, dec_ready high at %0.3f ns", seed, $realtime);

    // See reg_ack low before the first request
    next_edge();
    if (ack_sample !== 1'b0) begin
      $display("REGISTER_ACCESS FAIL seed %0d: reg_ack %b before the first request", seed, ack_sample);
      $finish;
    end

    // Run the accesses, each starting gap edges after the edge that saw reg_ack low
    for (int number = 0; number < planned; number++) begin
      spacing = draw(MAX_SPACING + 1);
      hold = draw(MAX_SPACING + 1);
      run_access(spacing, hold, (number == 0) ? FIRST : spacing, ended);
      if (!ended)
        break;
      if (accesses % PROGRESS_EVERY == 0)
        $display("register_access: seed %0d, %0d accesses, lengths %0d..%0d, %0d wrong", seed, accesses, shortest,
                 longest, wrong);
    end

    print_histograms();
    $display("REGISTER_ACCESS %s seed %0d accesses %0d wrong %0d unended %0d",
             (accesses == planned && wrong == 0 && unended == 0) ? "PASS" : "FAIL", seed, accesses, wrong, unended);
    $finish;
  end

endmodule

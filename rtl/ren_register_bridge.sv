// Register port bridge

module ren_register_bridge (
  // register port
  input  logic        reg_clk,
  input  logic        register_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        command_valid,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        register_active;
  logic        core_active;
  logic        core_running;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        start;
  logic        finish;
  logic        ack_drop;
  logic        response_load;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        busy;
  logic        accept;
  logic        respond;
  logic [31:0] held_rdata;
  logic        held_error;
  logic        command_clock;
  logic        response_clock;

  // Hold both sides idle in reset and in test
  // The state registers take scan_mode and the clock-gate enables do not, so in a capture cycle
  // the gates follow the scanned-in state and the registers behind them capture.
  assign register_active = register_reset_n & !scan_mode;
  assign core_active = core_reset_n & !scan_mode;

  // Track the core reset in the register domain, asserted at once
  // core_running falls between edges so that no acknowledge rises once rst_n is low.
  ren_reset_sync u_core_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_running)
  );

  // Synchronise the handshake both ways
  ren_sync u_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (request),
    .q       (request_seen)
  );

  ren_sync u_acknowledge_sync (
    .clk     (reg_clk),
    .reset_n (register_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // Decide the register-side steps
  // Only finish takes a reset that falls between edges, and only reg_ack takes finish. The
  // request falls and the response loads on reg_clk flops alone, so an access that a core reset
  // leaves unacknowledged starts again once the acknowledge has dropped.
  assign start = reg_req & !reg_ack & !request & !acknowledge_seen;
  assign response_load = request & acknowledge_seen;
  assign finish = register_active & core_running & response_load;
  assign ack_drop = reg_ack & !reg_req;

  // Advance the register-side handshake
  always_ff @(posedge reg_clk) begin
    if (!register_active) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (response_load) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (ack_drop) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the command while the request is up
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Take the response with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      reg_rdata <= 32'd0;
      reg_err <= 1'b0;
    end else if (response_load) begin
      reg_rdata <= held_rdata;
      reg_err <= held_error;
    end
  end

  // Decide the core-side steps
  assign accept = core_reset_n & request_seen & !busy & !acknowledge;
  assign respond = core_reset_n & busy & response_valid;

  // Advance the core-side handshake
  always_ff @(posedge clk) begin
    if (!core_active) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (respond) begin
        busy <= 1'b0;
      end
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy the command into the core domain
  ren_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_write <= held_write;
    command_address <= held_address;
    command_wdata <= held_wdata;
  end

  // Hold the response while the acknowledge is up
  ren_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    held_rdata <= response_data;
    held_error <= response_error;
  end

endmodule

`timescale 1ns/1ps

module link_state_tb;

  localparam logic [1:0] STALL = 2'd0;
  localparam logic [1:0] BURST = 2'd1;
  localparam logic [1:0] HIBERNATE = 2'd2;

  localparam logic [3:0] CODE_DISABLED = 4'd0;
  localparam logic [3:0] CODE_RECOVERY = 4'd1;
  localparam logic [3:0] CODE_U0 = 4'd2;
  localparam logic [3:0] CODE_U1 = 4'd3;
  localparam logic [3:0] CODE_U2 = 4'd4;
  localparam logic [3:0] CODE_U3 = 4'd5;
  localparam logic [3:0] CODE_GEAR = 4'd6;
  localparam logic [3:0] CODE_POWER = 4'd7;

  localparam int STATES = 22;

  logic        clk = 1'b0;
  logic        reset = 1'b1;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic        link_enable;
  logic        accept_power_request;
  logic [1:0]  target_gear;
  logic        command_power;
  logic [1:0]  command_power_state;
  logic        command_wake;
  logic        command_gear;
  logic        command_recovery;
  logic [31:0] keepalive_ticks;
  logic [31:0] u0_recovery_ticks;
  logic [31:0] pending_ticks;
  logic [31:0] credit_ticks;
  logic [31:0] hibernate_ticks;

  // lane side
  logic [1:0]  lane_command;
  logic [1:0]  lane_status = 2'd0;
  logic [1:0]  tx_gear;
  logic        scrambler_reseed_req;
  logic        scrambler_reseed_ack = 1'b0;
  logic        tx_fifo_empty = 1'b1;
  logic [3:0]  rx_lane_burst = 4'd0;
  logic [3:0]  lane_reset_seen = 4'd0;
  logic        tx_reset_seen = 1'b0;
  logic        deskew_error = 1'b0;

  // link layer
  logic        rx_ts1 = 1'b0;
  logic        rx_ts2 = 1'b0;
  logic [1:0]  rx_ts_gear = 2'd3;
  logic [1:0]  rx_lgo = 2'd0;
  logic        rx_lgo_valid = 1'b0;
  logic        rx_lau = 1'b0;
  logic        rx_lxu = 1'b0;
  logic        rx_lpma = 1'b0;
  logic        link_error = 1'b0;
  logic        lcmd_sent = 1'b0;
  logic        lcmd_received = 1'b0;
  logic        tx_idle = 1'b1;
  logic        header_pending = 1'b0;
  logic [6:0]  ack_pointer = 7'd0;
  logic        credit_wait = 1'b0;
  logic        link_u0;
  logic        link_recovery;
  logic [1:0]  ts_send;
  logic [1:0]  ts_gear;
  logic        advertise_req;
  logic        advertise_ack = 1'b0;
  logic        send_pm_req;
  logic        send_pm_ack = 1'b0;
  logic [10:0] send_pm_command;
  logic        keepalive_req;
  logic        keepalive_ack = 1'b0;

  logic        timers_u0;
  logic        timers_handshake;
  logic        timers_hibernate;
  logic        u0_recovery_timeout;
  logic        pending_timeout;
  logic        credit_timeout;
  logic        hibernate_done;
  logic [3:0]  link_state_code;
  logic        count_recovery;

  logic        rx_activity = 1'b0;
  logic        tx_activity = 1'b0;
  logic        buf_activity = 1'b0;
  logic        rx_clock_enable;
  logic        tx_clock_enable;
  logic        buf_clock_enable;
  logic        rx_closing;
  logic        tx_closing;
  logic        buf_closing;

  int errors = 0;
  int recovery_entries = 0;
  int recovery_pulses = 0;

  register_port registers (
    .clk(clk),
    .reset(reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .link_enable(link_enable),
    .accept_power_request(accept_power_request),
    .target_gear(target_gear),
    .command_power(command_power),
    .command_power_state(command_power_state),
    .command_wake(command_wake),
    .command_gear(command_gear),
    .command_recovery(command_recovery),
    .keepalive_ticks(keepalive_ticks),
    .u0_recovery_ticks(u0_recovery_ticks),
    .pending_ticks(pending_ticks),
    .credit_ticks(credit_ticks),
    .hibernate_ticks(hibernate_ticks),
    .link_state_code(link_state_code),
    .link_gear(tx_gear),
    .rx_lane_burst(rx_lane_burst),
    .tx_credits(3'd4),
    .rx_credits_outstanding(3'd0),
    .deskew_aligned(1'b1),
    .replay_active(1'b0),
    .count_header_crc(1'b0),
    .count_payload_crc(1'b0),
    .count_lcmd_crc(1'b0),
    .count_lbad_sent(1'b0),
    .count_lrty_sent(1'b0),
    .count_recovery(count_recovery),
    .count_lane_error(3'd0),
    .count_sequence(1'b0)
  );

  link_timers timers (
    .clk(clk),
    .reset(reset),
    .keepalive_ticks(keepalive_ticks),
    .u0_recovery_ticks(u0_recovery_ticks),
    .pending_ticks(pending_ticks),
    .credit_ticks(credit_ticks),
    .hibernate_ticks(hibernate_ticks),
    .timers_u0(timers_u0),
    .timers_handshake(timers_handshake),
    .timers_hibernate(timers_hibernate),
    .header_pending(header_pending),
    .ack_pointer(ack_pointer),
    .credit_wait(credit_wait),
    .lcmd_sent(lcmd_sent),
    .lcmd_received(lcmd_received),
    .keepalive_req(keepalive_req),
    .keepalive_ack(keepalive_ack),
    .u0_recovery_timeout(u0_recovery_timeout),
    .pending_timeout(pending_timeout),
    .credit_timeout(credit_timeout),
    .hibernate_done(hibernate_done)
  );

  link_state dut (
    .clk(clk),
    .reset(reset),
    .link_enable(link_enable),
    .accept_power_request(accept_power_request),
    .target_gear(target_gear),
    .command_power(command_power),
    .command_power_state(command_power_state),
    .command_wake(command_wake),
    .command_gear(command_gear),
    .command_recovery(command_recovery),
    .lane_command(lane_command),
    .lane_status(lane_status),
    .tx_gear(tx_gear),
    .scrambler_reseed_req(scrambler_reseed_req),
    .scrambler_reseed_ack(scrambler_reseed_ack),
    .tx_fifo_empty(tx_fifo_empty),
    .rx_lane_burst(rx_lane_burst),
    .lane_reset_seen(lane_reset_seen),
    .tx_reset_seen(tx_reset_seen),
    .deskew_error(deskew_error),
    .rx_ts1(rx_ts1),
    .rx_ts2(rx_ts2),
    .rx_ts_gear(rx_ts_gear),
    .rx_lgo(rx_lgo),
    .rx_lgo_valid(rx_lgo_valid),
    .rx_lau(rx_lau),
    .rx_lxu(rx_lxu),
    .rx_lpma(rx_lpma),
    .link_error(link_error),
    .lcmd_sent(lcmd_sent),
    .lcmd_received(lcmd_received),
    .tx_idle(tx_idle),
    .link_u0(link_u0),
    .link_recovery(link_recovery),
    .ts_send(ts_send),
    .ts_gear(ts_gear),
    .advertise_req(advertise_req),
    .advertise_ack(advertise_ack),
    .send_pm_req(send_pm_req),
    .send_pm_ack(send_pm_ack),
    .send_pm_command(send_pm_command),
    .timers_u0(timers_u0),
    .timers_handshake(timers_handshake),
    .timers_hibernate(timers_hibernate),
    .u0_recovery_timeout(u0_recovery_timeout),
    .pending_timeout(pending_timeout),
    .credit_timeout(credit_timeout),
    .hibernate_done(hibernate_done),
    .link_state_code(link_state_code),
    .count_recovery(count_recovery),
    .rx_activity(rx_activity),
    .tx_activity(tx_activity | keepalive_req),
    .buf_activity(buf_activity),
    .rx_clock_enable(rx_clock_enable),
    .tx_clock_enable(tx_clock_enable),
    .buf_clock_enable(buf_clock_enable),
    .rx_closing(rx_closing),
    .tx_closing(tx_closing),
    .buf_closing(buf_closing)
  );

  always #0.5 clk = ~clk;

  // states visited
  logic [STATES-1:0] visited = '0;
  always @(posedge clk) begin
    if (!reset) begin
      visited[dut.state] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (count_recovery) begin
      recovery_pulses <= recovery_pulses + 1;
    end
  end

  // lane side model, which shows "changing" for a while after a command
  // change and can be made to show a false code for one cycle
  logic [1:0] lane_command_seen = 2'd0;
  int         lane_delay = 0;
  bit         glitch = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      lane_status <= 2'd0;
      lane_command_seen <= 2'd0;
      lane_delay <= 0;
    end else if (lane_command != lane_command_seen) begin
      lane_command_seen <= lane_command;
      lane_status <= 2'd3;
      lane_delay <= 6;
    end else if (lane_delay > 0) begin
      lane_delay <= lane_delay - 1;
      if (lane_delay == 1) begin
        lane_status <= lane_command_seen;
      end else if (glitch) begin
        lane_status <= 2'd1;
      end else begin
        lane_status <= 2'd3;
      end
    end
  end

  // transmit side answers every request after a few cycles
  task automatic answer(ref logic request, ref logic acknowledge);
    forever begin
      @(posedge clk);
      if (request && !reset) begin
        repeat (3) @(posedge clk);
        #0.2;
        acknowledge = 1'b1;
        @(posedge clk);
        #0.2;
        acknowledge = 1'b0;
      end
    end
  endtask

  initial answer(scrambler_reseed_req, scrambler_reseed_ack);
  initial answer(advertise_req, advertise_ack);
  initial answer(keepalive_req, keepalive_ack);

  bit          pm_answering = 1'b1;
  logic [10:0] pm_sent [$];
  initial begin
    forever begin
      @(posedge clk);
      if (send_pm_req && !reset && pm_answering) begin
        pm_sent.push_back(send_pm_command);
        repeat (3) @(posedge clk);
        #0.2;
        send_pm_ack = 1'b1;
        @(posedge clk);
        #0.2;
        send_pm_ack = 1'b0;
      end
    end
  end

  // one training set sent every four cycles, and the partner's eight TS1 and
  // then TS2 with its gear
  bit       partner_training = 1'b1;
  logic [1:0] partner_gear = 2'd3;
  int       partner_sets = 0;
  initial begin
    forever begin
      repeat (4) @(posedge clk);
      #0.2;
      if (ts_send != 2'd0 && lane_status == BURST) begin
        lcmd_sent = 1'b1;
        if (partner_training && rx_lane_burst == 4'hF) begin
          rx_ts_gear = partner_gear;
          if (partner_sets < 8) begin
            rx_ts1 = 1'b1;
          end else begin
            rx_ts2 = 1'b1;
          end
          partner_sets++;
        end
        @(posedge clk);
        #0.2;
        lcmd_sent = 1'b0;
        rx_ts1 = 1'b0;
        rx_ts2 = 1'b0;
      end else if (ts_send == 2'd0) begin
        partner_sets = 0;
      end
    end
  end

  // register access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge clk); while (!reg_ack);
    read_data = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_code(input logic [3:0] code, input int limit, input string step);
    int count = 0;
    while (link_state_code != code && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (link_state_code != code) begin
      $display("ERROR: %s: state code %0d, expected %0d", step, link_state_code, code);
      errors++;
    end
  endtask

  task automatic expect_code(input logic [3:0] code, input string step);
    if (link_state_code != code) begin
      $display("ERROR: %s: state code %0d, expected %0d", step, link_state_code, code);
      errors++;
    end
  endtask

  task automatic expect_pm(input logic [10:0] command, input string step);
    if (pm_sent.size() == 0) begin
      $display("ERROR: %s: no power command sent", step);
      errors++;
    end else begin
      logic [10:0] sent = pm_sent.pop_front();
      if (sent != command) begin
        $display("ERROR: %s: sent power command %b, expected %b", step, sent, command);
        errors++;
      end
    end
  endtask

  // recovery from U0 through an error, back to U0
  task automatic recover(input string step, input int limit = 20);
    wait_code(CODE_RECOVERY, limit, step);
    recovery_entries++;
    wait_code(CODE_U0, 2000, {step, ", back to U0"});
  endtask

  task automatic power_request(input logic [1:0] u_state);
    write(8'h08, {28'd0, 1'b0, u_state, 1'b1});
    wait_code(CODE_POWER, 20, "power request");
    while (pm_sent.size() == 0) @(posedge clk);
    expect_pm({2'b01, 2'b00, 3'b000, 2'b00, u_state}, "LGO_Ux");
    while (!timers_handshake) @(posedge clk);
  endtask

  // gate checks
  task automatic check_gate_closes(ref logic enable, ref logic closing, ref logic activity,
                                   input string region);
    int cycles = 0;
    while (!closing && cycles < 40) begin
      @(posedge clk);
      #0.1;
      if (!enable) begin
        $display("ERROR: %s enable fell before its closing flag", region);
        errors++;
      end
      cycles++;
    end
    if (cycles < 16 || cycles > 20) begin
      $display("ERROR: %s closing flag after %0d idle cycles", region, cycles);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (enable) begin
      $display("ERROR: %s enable still high one edge after its closing flag", region);
      errors++;
    end
    repeat (5) @(posedge clk);
    #0.1;
    if (enable || !closing) begin
      $display("ERROR: %s gate did not stay closed", region);
      errors++;
    end

    // a source opens the gate on the next edge after it is registered
    @(negedge clk);
    activity = 1'b1;
    @(posedge clk);
    #0.1;
    if (!enable) begin
      $display("ERROR: %s enable did not rise after its source", region);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (closing) begin
      $display("ERROR: %s closing flag held with activity", region);
      errors++;
    end
    @(negedge clk);
    activity = 1'b0;
  endtask

  task automatic check_closing_cancelled(ref logic enable, ref logic closing, ref logic activity,
                                         input string region);
    int cycles = 0;
    while (!closing && cycles < 40) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    @(negedge clk);
    activity = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      if (!enable) begin
        $display("ERROR: %s enable fell although a source arrived while closing", region);
        errors++;
      end
    end
    if (closing) begin
      $display("ERROR: %s closing not cancelled", region);
      errors++;
    end
    @(negedge clk);
    activity = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    // reset holds every gate open
    repeat (5) @(posedge clk);
    #0.1;
    if (!rx_clock_enable || !tx_clock_enable || !buf_clock_enable) begin
      $display("ERROR: a gate is closed in reset");
      errors++;
    end
    if (lane_command != STALL || link_state_code != CODE_DISABLED) begin
      $display("ERROR: lane command or state not reset");
      errors++;
    end
    @(negedge clk);
    reset = 1'b0;
    rx_lane_burst = 4'hF;

    // training from reset, not counted as a Recovery
    wait_code(CODE_RECOVERY, 10, "training after reset");
    wait_code(CODE_U0, 2000, "U0 after reset");
    if (tx_gear != 2'd3 || ts_gear != 2'd3) begin
      $display("ERROR: gear %0d and training gear %0d after reset", tx_gear, ts_gear);
      errors++;
    end
    read(8'h0C, value);
    if (value[3:0] != CODE_U0 || value[5:4] != 2'd3) begin
      $display("ERROR: STATUS 0x%08h in U0", value);
      errors++;
    end

    // gates close when idle and open again
    @(negedge clk);
    rx_lane_burst = 4'h0;
    fork
      check_gate_closes(rx_clock_enable, rx_closing, rx_activity, "RX");
      check_gate_closes(tx_clock_enable, tx_closing, tx_activity, "TX");
      check_gate_closes(buf_clock_enable, buf_closing, buf_activity, "BUF");
    join
    fork
      check_closing_cancelled(rx_clock_enable, rx_closing, rx_activity, "RX");
      check_closing_cancelled(tx_clock_enable, tx_closing, tx_activity, "TX");
      check_closing_cancelled(buf_clock_enable, buf_closing, buf_activity, "BUF");
    join

    @(negedge clk);
    rx_lane_burst = 4'hF;
    repeat (2) @(posedge clk);
    #0.1;
    if (!rx_clock_enable) begin
      $display("ERROR: partner burst did not open RX");
      errors++;
    end

    // keep-alive from idle U0 opens TX
    write(8'h10, 32'd60);
    repeat (30) @(posedge clk);
    wait (!tx_clock_enable);
    wait (keepalive_req);
    repeat (2) @(posedge clk);
    #0.1;
    if (!tx_clock_enable) begin
      $display("ERROR: keep-alive request did not open TX");
      errors++;
    end
    write(8'h10, 32'd10_000);

    // errors in U0
    pulse(link_error);
    recover("link error");
    pulse(deskew_error);
    recover("deskew error");
    pulse(rx_ts1);
    recover("training set in U0");
    write(8'h08, 32'h0000_0020);
    recover("forced Recovery");

    // a trailing TS2 is ignored until the first link command arrives
    pulse(rx_ts2);
    repeat (5) @(posedge clk);
    expect_code(CODE_U0, "trailing TS2");
    pulse(lcmd_received);
    pulse(rx_ts2);
    recover("TS2 after a link command");

    // a lane reset counts as it rises, and Recovery goes on while the lane is
    // still in reset
    @(negedge clk);
    lane_reset_seen = 4'b0100;
    wait_code(CODE_RECOVERY, 20, "lane reset");
    recovery_entries++;
    wait_code(CODE_U0, 2000, "lane reset held, back to U0");
    repeat (50) @(posedge clk);
    expect_code(CODE_U0, "lane reset held");
    @(negedge clk);
    lane_reset_seen = 4'b0000;
    repeat (20) @(posedge clk);
    expect_code(CODE_U0, "lane reset released");

    // a lane reset in U2 with the partner's burst ended, so the lane clocks are
    // stopped and the lane stays in reset until this side bursts
    power_request(2'd2);
    pulse(rx_lau);
    wait_code(CODE_U2, 300, "U2 before a lane reset");
    pm_sent.delete();
    @(negedge clk);
    rx_lane_burst = 4'h0;
    repeat (20) @(negedge clk);
    lane_reset_seen = 4'b0100;
    wait_code(CODE_RECOVERY, 20, "lane reset in U2");
    recovery_entries++;
    begin
      int waited = 0;
      while (lane_command != BURST && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (lane_command != BURST) begin
        $display("ERROR: no burst while a lane with a stopped clock is in reset");
        errors++;
      end
    end
    @(negedge clk);
    lane_reset_seen = 4'b0000;
    rx_lane_burst = 4'hF;
    wait_code(CODE_U0, 2000, "lane reset in U2, back to U0");

    @(negedge clk);
    tx_reset_seen = 1'b1;
    wait_code(CODE_RECOVERY, 20, "tx reset");
    recovery_entries++;
    repeat (50) @(negedge clk);
    tx_reset_seen = 1'b0;
    wait_code(CODE_U0, 2000, "tx reset, back to U0");

    // timers
    write(8'h14, 32'd200);
    recover("U0 recovery timer", 300);
    write(8'h14, 32'd1_000_000);
    wait_code(CODE_U0, 2000, "U0 before header timer");
    write(8'h18, 32'd100);
    @(negedge clk);
    header_pending = 1'b1;
    recover("pending-header timer", 200);
    header_pending = 1'b0;
    write(8'h18, 32'd3_000);
    write(8'h1C, 32'd100);
    @(negedge clk);
    credit_wait = 1'b1;
    recover("credit timer", 200);
    credit_wait = 1'b0;
    write(8'h1C, 32'd5_000);

    // link commands keep the U0 recovery timer from firing
    write(8'h14, 32'd200);
    repeat (20) begin
      repeat (100) @(negedge clk);
      pulse(lcmd_received);
    end
    expect_code(CODE_U0, "U0 with link commands arriving");
    write(8'h14, 32'd1_000_000);
    wait_code(CODE_U0, 2000, "U0 after timer test");

    // U1 by request, left when the partner bursts again
    power_request(2'd1);
    pulse(rx_lau);
    while (pm_sent.size() == 0) @(posedge clk);
    expect_pm(11'b01_11_000_0000, "LPMA");
    tx_idle = 1'b0;
    repeat (40) @(posedge clk);
    if (lane_command != BURST) begin
      $display("ERROR: lanes left burst before the transmit side drained");
      errors++;
    end
    @(negedge clk);
    tx_idle = 1'b1;
    wait_code(CODE_U1, 200, "U1");
    if (lane_command != STALL) begin
      $display("ERROR: lanes not stalled in U1");
      errors++;
    end
    repeat (30) @(posedge clk);
    expect_code(CODE_U1, "U1 with the partner still in burst");
    @(negedge clk);
    rx_lane_burst = 4'h0;
    repeat (30) @(posedge clk);
    expect_code(CODE_U1, "U1 with the partner stalled");
    @(negedge clk);
    rx_lane_burst = 4'hF;
    recover("partner burst in U1");

    // U2 rejected, then accepted and left by the partner
    power_request(2'd2);
    pulse(rx_lxu);
    wait_code(CODE_U0, 20, "U0 after LXU");
    power_request(2'd2);
    pulse(rx_lau);
    wait_code(CODE_U2, 300, "U2");
    if (lane_command != HIBERNATE) begin
      $display("ERROR: lanes not hibernating in U2");
      errors++;
    end
    pm_sent.delete();
    @(negedge clk);
    rx_lane_burst = 4'h0;
    repeat (20) @(negedge clk);
    rx_lane_burst = 4'hF;
    recover("partner burst in U2");

    // U3 requested by the partner, left by a register wake
    @(negedge clk);
    rx_lgo = 2'd3;
    rx_lgo_valid = 1'b1;
    @(negedge clk);
    rx_lgo_valid = 1'b0;
    wait_code(CODE_POWER, 20, "partner LGO_U3");
    while (pm_sent.size() == 0) @(posedge clk);
    expect_pm(11'b01_01_000_0000, "LAU");
    while (!timers_handshake) @(posedge clk);
    pulse(rx_lpma);
    wait_code(CODE_U3, 300, "U3");
    repeat (50) @(posedge clk);
    expect_code(CODE_U3, "U3 held");
    write(8'h08, 32'h0000_0008);
    recover("wake from U3");

    // partner request rejected while acceptance is off
    write(8'h04, 32'h0000_000D);
    @(negedge clk);
    rx_lgo = 2'd1;
    rx_lgo_valid = 1'b1;
    @(negedge clk);
    rx_lgo_valid = 1'b0;
    wait_code(CODE_POWER, 20, "partner LGO_U1 refused");
    while (pm_sent.size() == 0) @(posedge clk);
    expect_pm(11'b01_10_000_0000, "LXU");
    wait_code(CODE_U0, 20, "U0 after refusing");
    write(8'h04, 32'h0000_000F);

    // no answer to LGO_Ux
    write(8'h18, 32'd100);
    power_request(2'd1);
    recover("handshake timeout", 200);
    write(8'h18, 32'd3_000);

    // a link event in the same cycle as a command is taken first
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h08;
    reg_wdata = 32'h0000_0003;
    @(negedge clk);
    @(negedge clk);
    link_error = 1'b1;
    @(negedge clk);
    link_error = 1'b0;
    while (!reg_ack) @(negedge clk);
    reg_req = 1'b0;
    recover("link error with a power command");
    if (pm_sent.size() != 0) begin
      $display("ERROR: power command taken after a link error");
      errors++;
      pm_sent.delete();
    end

    // gear change agreed by both sides
    write(8'h20, 32'd200);
    write(8'h04, 32'h0000_0007);
    partner_gear = 2'd1;
    write(8'h08, 32'h0000_0010);
    wait_code(CODE_RECOVERY, 20, "gear change");
    recovery_entries++;
    wait_code(CODE_GEAR, 2000, "gear change agreed");
    wait (tx_gear == 2'd1);
    if (lane_command != HIBERNATE) begin
      $display("ERROR: gear changed outside hibernate");
      errors++;
    end
    wait_code(CODE_RECOVERY, 400, "retraining after the gear change");
    recovery_entries++;
    wait_code(CODE_U0, 2000, "U0 in gear 1");
    read(8'h0C, value);
    if (value[5:4] != 2'd1) begin
      $display("ERROR: STATUS gear %0d after the change", value[5:4]);
      errors++;
    end

    // gear change not agreed
    write(8'h04, 32'h0000_000B);
    write(8'h08, 32'h0000_0010);
    recover("gear change refused");
    if (tx_gear != 2'd1) begin
      $display("ERROR: gear changed without the partner");
      errors++;
    end

    // disable and enable the link
    write(8'h04, 32'h0000_000E);
    wait_code(CODE_DISABLED, 50, "link disabled");
    repeat (20) @(posedge clk);
    if (lane_command != STALL) begin
      $display("ERROR: lanes not stalled while disabled");
      errors++;
    end
    write(8'h04, 32'h0000_000F);
    wait_code(CODE_RECOVERY, 20, "Recovery after enable");
    recovery_entries++;
    wait_code(CODE_U0, 2000, "U0 after enable");

    // torn lane status is not taken
    power_request(2'd1);
    pulse(rx_lau);
    wait_code(CODE_U1, 300, "U1 again");
    @(negedge clk);
    rx_lane_burst = 4'h0;
    pm_sent.delete();
    write(8'h08, 32'h0000_0008);
    wait_code(CODE_RECOVERY, 20, "wake from U1");
    recovery_entries++;
    rx_lane_burst = 4'hF;
    wait (dut.state == dut.RECOVERY_BURST && lane_status == 2'd3);
    @(negedge clk);
    glitch = 1'b1;
    @(negedge clk);
    glitch = 1'b0;
    repeat (2) @(negedge clk);
    if (dut.state != dut.RECOVERY_BURST) begin
      $display("ERROR: a one-cycle status code was taken");
      errors++;
    end
    wait_code(CODE_U0, 2000, "U0 after wake");

    // core reset in U0
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    #0.1;
    if (!rx_clock_enable || !tx_clock_enable || !buf_clock_enable || lane_command != STALL) begin
      $display("ERROR: core reset did not open the gates and stall the lanes");
      errors++;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;
    wait_code(CODE_U0, 2000, "U0 after core reset");
    read(8'h54, value);
    if (value != 32'd0) begin
      $display("ERROR: RECOVERY_COUNT %0d after core reset", value);
      errors++;
    end
    if (recovery_pulses != recovery_entries) begin
      $display("ERROR: %0d Recovery counts for %0d entries", recovery_pulses, recovery_entries);
      errors++;
    end

    for (int index = 0; index < STATES; index++) begin
      if (!visited[index]) begin
        $display("ERROR: state %0d never reached", index);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("TEST PASS link_state");
    end else begin
      $display("TEST FAIL link_state: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400_000;
    $display("watchdog in state %0d, lanes %0d/%0d, recovery entries %0d", dut.state, lane_command,
             lane_status, recovery_entries);
    $display("TEST FAIL link_state: watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module register_port_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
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

  logic [3:0]  link_state_code = 4'd5;
  logic [1:0]  link_gear = 2'd2;
  logic [3:0]  rx_lane_burst = 4'b1010;
  logic [2:0]  tx_credits = 3'd4;
  logic [2:0]  rx_credits_outstanding = 3'd3;
  logic        deskew_aligned = 1'b1;
  logic        replay_active = 1'b0;
  logic [7:0]  counter_event = 8'd0;
  logic [2:0]  lane_error_count = 3'd0;

  int errors = 0;
  int cycle = 0;
  int command_pulses = 0;

  register_port dut (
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
    .link_gear(link_gear),
    .rx_lane_burst(rx_lane_burst),
    .tx_credits(tx_credits),
    .rx_credits_outstanding(rx_credits_outstanding),
    .deskew_aligned(deskew_aligned),
    .replay_active(replay_active),
    .count_header_crc(counter_event[0]),
    .count_payload_crc(counter_event[1]),
    .count_lcmd_crc(counter_event[2]),
    .count_lbad_sent(counter_event[3]),
    .count_lrty_sent(counter_event[4]),
    .count_recovery(counter_event[5]),
    .count_lane_error(lane_error_count | {2'd0, counter_event[6]}),
    .count_sequence(counter_event[7])
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (command_power | command_wake | command_gear | command_recovery) begin
      command_pulses <= command_pulses + 1;
    end
  end

  // no ack in reset, and never two in a row
  logic ack_before = 1'b0;
  always @(posedge clk) begin
    if (reset & reg_ack) begin
      $display("ERROR: ack while in reset");
      errors++;
    end
    if (reg_ack & ack_before) begin
      $display("ERROR: ack longer than one cycle");
      errors++;
    end
    ack_before <= reg_ack;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int start;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = cycle;
    do @(posedge clk); while (!reg_ack);
    read_data = reg_rdata;
    if (cycle - start < 2) begin
      $display("ERROR: ack %0d cycles after the request", cycle - start);
      errors++;
    end
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      $display("ERROR: read 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  initial begin
    int acks;
    logic [31:0] value;

    // request held through reset gets no ack
    reg_req = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    reg_req = 1'b0;
    reset = 1'b0;
    repeat (4) @(posedge clk);

    // reset values
    expect_read(8'h00, 32'h55C1_0002);
    expect_read(8'h04, 32'h0000_000F);
    expect_read(8'h08, 32'd0);
    expect_read(8'h0C, {14'd0, 1'b0, 1'b1, 3'd3, 3'd4, 4'b1010, 2'd2, 4'd5});
    expect_read(8'h10, 32'd10_000);
    expect_read(8'h14, 32'd1_000_000);
    expect_read(8'h18, 32'd3_000);
    expect_read(8'h1C, 32'd5_000);
    expect_read(8'h20, 32'd1_000);
    for (int index = 0; index < 8; index++) begin
      expect_read(8'h40 + 8'(4 * index), 32'd0);
    end

    // read and write, low address bits ignored
    write(8'h07, 32'h0000_0009);
    expect_read(8'h04, 32'h0000_0009);
    if (link_enable !== 1'b1 || accept_power_request !== 1'b0 || target_gear !== 2'd2) begin
      $display("ERROR: control fields not driven");
      errors++;
    end
    write(8'h10, 32'hDEAD_BEEF);
    write(8'h14, 32'h0000_0123);
    write(8'h18, 32'h0000_0456);
    write(8'h1C, 32'h0000_0789);
    write(8'h20, 32'h0000_0ABC);
    expect_read(8'h10, 32'hDEAD_BEEF);
    expect_read(8'h15, 32'h0000_0123);
    expect_read(8'h1A, 32'h0000_0456);
    expect_read(8'h1F, 32'h0000_0789);
    expect_read(8'h20, 32'h0000_0ABC);
    if (keepalive_ticks !== 32'hDEAD_BEEF || hibernate_ticks !== 32'h0000_0ABC) begin
      $display("ERROR: tick outputs do not follow the registers");
      errors++;
    end

    // read-only and unmapped addresses
    write(8'h00, 32'hFFFF_FFFF);
    write(8'h0C, 32'hFFFF_FFFF);
    write(8'h30, 32'hFFFF_FFFF);
    expect_read(8'h00, 32'h55C1_0002);
    expect_read(8'h30, 32'd0);
    expect_read(8'hFC, 32'd0);
    expect_read(8'h60, 32'd0);

    // command pulses
    write(8'h08, 32'h0000_0005);
    if (command_pulses != 1) begin
      $display("ERROR: power command gave %0d pulses", command_pulses);
      errors++;
    end
    if (command_power_state !== 2'd2) begin
      $display("ERROR: power command state %0d", command_power_state);
      errors++;
    end
    write(8'h08, 32'h0000_0038);
    expect_read(8'h08, 32'd0);
    if (command_pulses != 2) begin
      $display("ERROR: wake, gear and recovery gave %0d pulse cycles", command_pulses - 1);
      errors++;
    end

    // counters count, clear, and keep an event that meets the clear
    for (int index = 0; index < 8; index++) begin
      repeat (index + 1) begin
        @(negedge clk);
        counter_event[index] = 1'b1;
        @(negedge clk);
        counter_event[index] = 1'b0;
      end
    end
    for (int index = 0; index < 8; index++) begin
      expect_read(8'h40 + 8'(4 * index), 32'(index + 1));
    end
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h44;
    while (!dut.write_access) @(negedge clk);
    counter_event[1] = 1'b1;
    @(negedge clk);
    counter_event[1] = 1'b0;
    while (!reg_ack) @(negedge clk);
    reg_req = 1'b0;
    expect_read(8'h44, 32'd1);
    write(8'h48, 32'd0);
    expect_read(8'h48, 32'd0);
    expect_read(8'h4C, 32'd4);

    // saturation
    @(negedge clk);
    counter_event[7] = 1'b1;
    repeat (65_540) @(negedge clk);
    counter_event[7] = 1'b0;
    expect_read(8'h5C, 32'h0000_FFFF);

    // LANE_ERRORS takes up to four a cycle
    write(8'h58, 32'd0);
    @(negedge clk);
    lane_error_count = 3'd4;
    @(negedge clk);
    lane_error_count = 3'd3;
    @(negedge clk);
    lane_error_count = 3'd0;
    expect_read(8'h58, 32'd7);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h58;
    while (!dut.write_access) @(negedge clk);
    lane_error_count = 3'd3;
    @(negedge clk);
    lane_error_count = 3'd0;
    while (!reg_ack) @(negedge clk);
    reg_req = 1'b0;
    expect_read(8'h58, 32'd3);
    @(negedge clk);
    lane_error_count = 3'd4;
    repeat (16_400) @(negedge clk);
    lane_error_count = 3'd0;
    expect_read(8'h58, 32'h0000_FFFF);

    // a request held after its ack is the next request
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    acks = 0;
    repeat (36) begin
      @(posedge clk);
      if (reg_ack) begin
        acks++;
        if (reg_rdata !== 32'h55C1_0002) begin
          $display("ERROR: held read gave 0x%08h", reg_rdata);
          errors++;
        end
      end
    end
    @(negedge clk);
    reg_req = 1'b0;
    repeat (6) begin
      @(posedge clk);
      if (reg_ack) acks++;
    end
    if (acks < 8 || acks > 12) begin
      $display("ERROR: %0d acks for a request held 36 cycles", acks);
      errors++;
    end

    // a held write is done once per ack
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h08;
    reg_wdata = 32'h0000_0008;
    command_pulses = 0;
    acks = 0;
    repeat (20) begin
      @(posedge clk);
      if (reg_ack) acks++;
    end
    @(negedge clk);
    reg_req = 1'b0;
    repeat (6) begin
      @(posedge clk);
      if (reg_ack) acks++;
    end
    if (command_pulses != acks) begin
      $display("ERROR: held write gave %0d commands for %0d acks", command_pulses, acks);
      errors++;
    end

    // reset in the middle of a request, then an access in the first cycle after
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h04;
    reg_wdata = 32'h0000_0000;
    @(negedge clk);
    reset = 1'b1;
    reg_req = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    expect_read(8'h04, 32'h0000_000F);
    expect_read(8'h10, 32'd10_000);
    expect_read(8'h5C, 32'd0);

    if (errors == 0) begin
      $display("TEST PASS register_port");
    end else begin
      $display("TEST FAIL register_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500_000;
    $display("TEST FAIL register_port: watchdog");
    $finish;
  end

endmodule

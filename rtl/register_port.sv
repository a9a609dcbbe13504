module register_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        link_enable,
  output logic        accept_power_request,
  output logic [1:0]  target_gear,

  output logic        command_power,
  output logic [1:0]  command_power_state,
  output logic        command_wake,
  output logic        command_gear,
  output logic        command_recovery,

  output logic [31:0] keepalive_ticks,
  output logic [31:0] u0_recovery_ticks,
  output logic [31:0] pending_ticks,
  output logic [31:0] credit_ticks,
  output logic [31:0] hibernate_ticks,

  input  logic [3:0]  link_state_code,
  input  logic [1:0]  link_gear,
  input  logic [3:0]  rx_lane_burst,
  input  logic [2:0]  tx_credits,
  input  logic [2:0]  rx_credits_outstanding,
  input  logic        deskew_aligned,
  input  logic        replay_active,

  input  logic        count_header_crc,
  input  logic        count_payload_crc,
  input  logic        count_lcmd_crc,
  input  logic        count_lbad_sent,
  input  logic        count_lrty_sent,
  input  logic        count_recovery,
  input  logic [2:0]  count_lane_error,
  input  logic        count_sequence
);

  localparam logic [31:0] BLOCK_ID = 32'h55C1_0002;

  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] COMMAND_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] KEEPALIVE_WORD = 6'h04;
  localparam logic [5:0] U0_RECOVERY_WORD = 6'h05;
  localparam logic [5:0] PENDING_WORD = 6'h06;
  localparam logic [5:0] CREDIT_WORD = 6'h07;
  localparam logic [5:0] HIBERNATE_WORD = 6'h08;
  localparam logic [2:0] COUNTER_BLOCK = 3'b010;

  localparam int COUNTERS = 8;

  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic [1:0]  turnaround;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic [31:0] read_value;
  logic [31:0] status;

  logic        select_id;
  logic        select_control;
  logic        select_command;
  logic        select_status;
  logic        select_keepalive;
  logic        select_u0_recovery;
  logic        select_pending;
  logic        select_credit;
  logic        select_hibernate;

  logic [COUNTERS-1:0] select_counter;
  logic [2:0]          counter_event [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [16:0]         counter_sum [COUNTERS];
  logic [15:0]         counter [COUNTERS];

  // port capture
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_word <= reg_addr[7:2];
    request_data <= reg_wdata;
  end

  // decode
  // write data and direction are used from the capture registers a cycle
  // later, which holds because a request keeps them stable until its ack.
  // the three captures after the one taken still hold the answered request,
  // so they are skipped. a request still high on the fourth is a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      turnaround <= 2'd0;
    end else begin
      access <= request & (turnaround == 2'd0);
      if (request & (turnaround == 2'd0)) begin
        turnaround <= 2'd3;
      end else if (turnaround != 2'd0) begin
        turnaround <= turnaround - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_id <= request_word == ID_WORD;
    select_control <= request_word == CONTROL_WORD;
    select_command <= request_word == COMMAND_WORD;
    select_status <= request_word == STATUS_WORD;
    select_keepalive <= request_word == KEEPALIVE_WORD;
    select_u0_recovery <= request_word == U0_RECOVERY_WORD;
    select_pending <= request_word == PENDING_WORD;
    select_credit <= request_word == CREDIT_WORD;
    select_hibernate <= request_word == HIBERNATE_WORD;
    for (int index = 0; index < COUNTERS; index++) begin
      select_counter[index] <= request_word == {COUNTER_BLOCK, index[2:0]};
    end
  end

  assign write_access = access & request_write;
  assign read_access = access & ~request_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // control and tick registers
  always_ff @(posedge clk) begin
    if (reset) begin
      link_enable <= 1'b1;
      accept_power_request <= 1'b1;
      target_gear <= 2'd3;
    end else if (write_access & select_control) begin
      link_enable <= request_data[0];
      accept_power_request <= request_data[1];
      target_gear <= request_data[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      keepalive_ticks <= 32'd10_000;
      u0_recovery_ticks <= 32'd1_000_000;
      pending_ticks <= 32'd3_000;
      credit_ticks <= 32'd5_000;
      hibernate_ticks <= 32'd1_000;
    end else begin
      if (write_access & select_keepalive) begin
        keepalive_ticks <= request_data;
      end
      if (write_access & select_u0_recovery) begin
        u0_recovery_ticks <= request_data;
      end
      if (write_access & select_pending) begin
        pending_ticks <= request_data;
      end
      if (write_access & select_credit) begin
        credit_ticks <= request_data;
      end
      if (write_access & select_hibernate) begin
        hibernate_ticks <= request_data;
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      command_power <= 1'b0;
      command_wake <= 1'b0;
      command_gear <= 1'b0;
      command_recovery <= 1'b0;
    end else begin
      command_power <= write_access & select_command & request_data[0];
      command_wake <= write_access & select_command & request_data[3];
      command_gear <= write_access & select_command & request_data[4];
      command_recovery <= write_access & select_command & request_data[5];
    end
  end

  always_ff @(posedge clk) begin
    if (write_access & select_command) begin
      command_power_state <= request_data[2:1];
    end
  end

  // error counters
  // events come from units across the core, so they are registered here
  // before the counter adders. LANE_ERRORS takes up to four a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_event[index] <= 3'd0;
      end
    end else begin
      counter_event[0] <= {2'd0, count_header_crc};
      counter_event[1] <= {2'd0, count_payload_crc};
      counter_event[2] <= {2'd0, count_lcmd_crc};
      counter_event[3] <= {2'd0, count_lbad_sent};
      counter_event[4] <= {2'd0, count_lrty_sent};
      counter_event[5] <= {2'd0, count_recovery};
      counter_event[6] <= count_lane_error;
      counter_event[7] <= {2'd0, count_sequence};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : error_counter
    assign counter_clear[index] = write_access & select_counter[index];
    assign counter_sum[index] = {1'b0, counter[index]} + {14'd0, counter_event[index]};

    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= 16'd0;
      end else if (counter_clear[index]) begin
        counter[index] <= {13'd0, counter_event[index]};
      end else if (counter_sum[index][16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= counter_sum[index][15:0];
      end
    end
  end

  // read data
  assign status = {14'd0, replay_active, deskew_aligned, rx_credits_outstanding, tx_credits,
                   rx_lane_burst, link_gear, link_state_code};

  always_comb begin
    read_value = ({32{select_id}} & BLOCK_ID)
                 | ({32{select_control}} & {28'd0, target_gear, accept_power_request, link_enable})
                 | ({32{select_status}} & status)
                 | ({32{select_keepalive}} & keepalive_ticks)
                 | ({32{select_u0_recovery}} & u0_recovery_ticks)
                 | ({32{select_pending}} & pending_ticks)
                 | ({32{select_credit}} & credit_ticks)
                 | ({32{select_hibernate}} & hibernate_ticks);
    for (int index = 0; index < COUNTERS; index++) begin
      read_value = read_value | {16'd0, {16{select_counter[index]}} & counter[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end
  end

endmodule

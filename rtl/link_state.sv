module link_state #(
  parameter int RX_SOURCES = 1,
  parameter int TX_SOURCES = 1,
  parameter int BUF_SOURCES = 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   link_enable,
  input  logic                   accept_power_request,
  input  logic [1:0]             target_gear,
  input  logic                   command_power,
  input  logic [1:0]             command_power_state,
  input  logic                   command_wake,
  input  logic                   command_gear,
  input  logic                   command_recovery,

  output logic [1:0]             lane_command,
  input  logic [1:0]             lane_status,
  input  logic [1:0]             lane_gear,
  input  logic                   tx_fifo_running,
  output logic [1:0]             tx_gear,
  output logic [1:0]             link_gear,
  output logic                   scrambler_reseed_req,
  input  logic                   scrambler_reseed_ack,
  input  logic                   tx_fifo_empty,

  input  logic [3:0]             rx_lane_burst,
  input  logic [3:0]             lane_reset_seen,
  input  logic                   tx_reset_seen,
  input  logic                   deskew_error,

  input  logic                   rx_ts1,
  input  logic                   rx_ts2,
  input  logic [1:0]             rx_ts_gear,
  input  logic [1:0]             rx_lgo,
  input  logic                   rx_lgo_valid,
  input  logic                   rx_lau,
  input  logic                   rx_lxu,
  input  logic                   rx_lpma,
  input  logic                   link_error,
  input  logic                   lcmd_sent,
  input  logic                   lcmd_received,
  input  logic                   tx_idle,

  output logic                   link_u0,
  output logic                   link_recovery,
  output logic [1:0]             ts_send,
  output logic [1:0]             ts_gear,
  output logic                   advertise_req,
  input  logic                   advertise_ack,
  output logic                   send_pm_req,
  input  logic                   send_pm_ack,
  output logic [10:0]            send_pm_command,

  output logic                   timers_u0,
  output logic                   timers_handshake,
  output logic                   timers_hibernate,
  output logic                   timers_training,
  input  logic                   u0_recovery_timeout,
  input  logic                   pending_timeout,
  input  logic                   credit_timeout,
  input  logic                   hibernate_done,

  output logic [3:0]             link_state_code,
  output logic                   count_recovery,

  input  logic [RX_SOURCES-1:0]  rx_activity,
  input  logic [TX_SOURCES-1:0]  tx_activity,
  input  logic [BUF_SOURCES-1:0] buf_activity,
  output logic                   rx_clock_enable,
  output logic                   tx_clock_enable,
  output logic                   buf_clock_enable,
  output logic                   rx_closing,
  output logic                   tx_closing,
  output logic                   buf_closing
);

  typedef enum logic [4:0] {
    DISABLED,
    RECOVERY_STALL,
    RECOVERY_RESEED,
    RECOVERY_BURST,
    RECOVERY_ACTIVE,
    RECOVERY_CONFIG,
    ADVERTISE,
    U0,
    POWER_REQUEST,
    POWER_WAIT,
    POWER_CONFIRM,
    POWER_ACCEPT,
    POWER_WAIT_LPMA,
    POWER_REJECT,
    POWER_STALL,
    POWER_HIBERNATE,
    U1,
    U2,
    U3,
    GEAR_STALL,
    GEAR_HIBERNATE,
    GEAR_HOLD
  } state_t;

  localparam logic [1:0] LANE_STALL = 2'd0;
  localparam logic [1:0] LANE_BURST = 2'd1;
  localparam logic [1:0] LANE_HIBERNATE = 2'd2;

  localparam logic [1:0] TS_NONE = 2'd0;
  localparam logic [1:0] TS1 = 2'd1;
  localparam logic [1:0] TS2 = 2'd2;

  localparam logic [3:0] CODE_DISABLED = 4'd0;
  localparam logic [3:0] CODE_RECOVERY = 4'd1;
  localparam logic [3:0] CODE_U0 = 4'd2;
  localparam logic [3:0] CODE_U1 = 4'd3;
  localparam logic [3:0] CODE_U2 = 4'd4;
  localparam logic [3:0] CODE_U3 = 4'd5;
  localparam logic [3:0] CODE_GEAR = 4'd6;
  localparam logic [3:0] CODE_POWER = 4'd7;

  localparam logic [6:0] POWER_CLASS_LGO = 7'b01_00_000;
  localparam logic [10:0] LAU = 11'b01_01_000_0000;
  localparam logic [10:0] LXU = 11'b01_10_000_0000;
  localparam logic [10:0] LPMA = 11'b01_11_000_0000;

  localparam int REGIONS = 3;

  state_t     state;
  state_t     state_next;
  logic       in_recovery;
  logic       in_power_handshake;
  logic       in_low_power;
  logic       in_gear_change;
  logic       commands_taken;
  logic       commands_held;
  logic       recovery_before;
  logic       first_training;
  logic       state_changed;

  logic [1:0] status_sample;
  logic       status_stable;
  logic       lanes_stalled;
  logic       lanes_in_burst;
  logic       lanes_hibernating;
  logic       lane_transition;
  logic [1:0] lane_target;

  logic [2:0] drain_cycles;
  logic       drain_settled;

  logic [3:0] lane_reset_before;
  logic       lone_reset;
  logic       tx_reset_recent;
  logic       gear_restart;
  logic       all_lanes_burst;
  logic       partner_quiet;
  logic       partner_wake;
  logic       rx_training;
  logic       trailing_ts2;
  logic       unexpected_training;
  logic       u0_error;
  logic       handshake_error;
  logic       leave_u0;
  logic       leave_handshake;

  logic       power_pending;
  logic [1:0] power_pending_state;
  logic       wake_pending;
  logic       gear_pending;
  logic       recovery_pending;
  logic       partner_pending;
  logic [1:0] partner_pending_state;

  logic [1:0] power_target;
  logic [1:0] partner_gear;
  logic [3:0] training_received;
  logic [3:0] config_received;
  logic [4:0] config_sent;
  logic       training_done;
  logic       config_done;
  logic       gear_agreed;
  logic       gear_return;
  logic       training_timeout;

  // lane status
  // both status bits cross from tx_wclk on their own synchronizers, so a
  // change can show a false code for one cycle. only a code seen in two
  // successive cycles is used.
  always_ff @(posedge clk) begin
    status_sample <= lane_status;
  end

  assign status_stable = status_sample == lane_status;
  assign lanes_stalled = status_stable & (status_sample == 2'd0);
  assign lanes_in_burst = status_stable & (status_sample == 2'd1);
  assign lanes_hibernating = status_stable & (status_sample == 2'd2);

  // transmit drain
  // tx_idle and tx_fifo_empty come from registers in the TX region and can
  // trail a frame that starts as the state changes, so the lanes leave burst
  // only after eight quiet cycles in a row.
  always_ff @(posedge clk) begin
    if (reset | ~tx_idle | ~tx_fifo_empty | send_pm_req | advertise_req | (ts_send != TS_NONE)) begin
      drain_cycles <= 3'd0;
    end else if (~drain_settled) begin
      drain_cycles <= drain_cycles + 3'd1;
    end
  end

  assign drain_settled = drain_cycles == 3'd7;

  // error and wake conditions
  // a lane reset counts only as it begins, because the lane leaves reset only
  // once its clock runs, which in hibernate takes a burst from this side.
  // tx_wclk never stops, so the tx reset counts for as long as it lasts.
  always_ff @(posedge clk) begin
    lane_reset_before <= lane_reset_seen;
  end

  assign lone_reset = (|(lane_reset_seen & ~lane_reset_before)) | tx_reset_seen;

  // a lane status from before a tx reset can still arrive after
  // tx_reset_seen has fallen, so hibernation counts again only after the
  // stall that the reset gives has been seen
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_reset_recent <= 1'b0;
    end else if (tx_reset_seen) begin
      tx_reset_recent <= 1'b1;
    end else if (lanes_stalled) begin
      tx_reset_recent <= 1'b0;
    end
  end
  assign all_lanes_burst = &rx_lane_burst;
  assign rx_training = rx_ts1 | rx_ts2;
  assign unexpected_training = rx_ts1 | (rx_ts2 & ~trailing_ts2);
  assign u0_error = link_error | deskew_error | unexpected_training | u0_recovery_timeout
                    | pending_timeout | credit_timeout;
  assign handshake_error = link_error | deskew_error | unexpected_training | u0_recovery_timeout
                           | pending_timeout;

  assign partner_wake = (partner_quiet & (|rx_lane_burst)) | rx_training;
  assign leave_u0 = lone_reset | u0_error | recovery_pending | gear_pending;
  assign leave_handshake = lone_reset | handshake_error | recovery_pending | gear_pending;

  assign in_recovery = (state == RECOVERY_STALL) | (state == RECOVERY_RESEED) | (state == RECOVERY_BURST)
                       | (state == RECOVERY_ACTIVE) | (state == RECOVERY_CONFIG);
  assign in_power_handshake = (state == POWER_REQUEST) | (state == POWER_WAIT) | (state == POWER_CONFIRM)
                              | (state == POWER_ACCEPT) | (state == POWER_WAIT_LPMA) | (state == POWER_REJECT);
  assign in_low_power = (state == U1) | (state == U2) | (state == U3);
  assign in_gear_change = (state == GEAR_STALL) | (state == GEAR_HIBERNATE) | (state == GEAR_HOLD);

  // the partner's last TS2 can still arrive after it has entered U0, so TS2
  // is ignored on the way into U0 until the first link command arrives
  always_ff @(posedge clk) begin
    if (reset | lcmd_received | (state == RECOVERY_ACTIVE)) begin
      trailing_ts2 <= 1'b0;
    end else if (state == RECOVERY_CONFIG) begin
      trailing_ts2 <= 1'b1;
    end
  end

  // register commands
  // a command is looked at once, in the cycle after it arrives, so a link
  // event in the same cycle moves the state first. the short states on the
  // way into U0 and U1 to U3 hold commands until the next state.
  assign commands_held = (state == ADVERTISE) | (state == POWER_STALL) | (state == POWER_HIBERNATE);
  assign commands_taken = in_recovery | (state == U0) | in_power_handshake | in_low_power;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_pending <= 1'b0;
      wake_pending <= 1'b0;
      gear_pending <= 1'b0;
      recovery_pending <= 1'b0;
    end else begin
      power_pending <= command_power | (power_pending & commands_held);
      wake_pending <= command_wake | (wake_pending & commands_held);
      gear_pending <= command_gear | (gear_pending & commands_held);
      recovery_pending <= command_recovery | (recovery_pending & commands_held);
    end
  end

  always_ff @(posedge clk) begin
    if (command_power) begin
      power_pending_state <= command_power_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_pending <= 1'b0;
    end else if (rx_lgo_valid & ((state == U0) | (state == ADVERTISE))) begin
      partner_pending <= 1'b1;
    end else if (state != ADVERTISE) begin
      partner_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_lgo_valid) begin
      partner_pending_state <= rx_lgo;
    end
  end

  // training sets
  assign training_done = training_received == 4'd8;
  assign config_done = (config_received == 4'd8) & (config_sent == 5'd16);
  assign gear_agreed = (partner_gear == ts_gear) & (ts_gear != link_gear);

  always_ff @(posedge clk) begin
    if (reset | (state != RECOVERY_ACTIVE) | deskew_error | ~all_lanes_burst) begin
      training_received <= 4'd0;
    end else if (rx_training & ~training_done) begin
      training_received <= training_received + 4'd1;
    end
  end

  // sent TS2 are counted only after the first TS2 has arrived, so a partner
  // that reaches its own TS2 phase late still receives eight of them.
  always_ff @(posedge clk) begin
    if (reset | (state != RECOVERY_CONFIG)) begin
      config_received <= 4'd0;
      config_sent <= 5'd0;
    end else begin
      if (rx_ts2 & (config_received != 4'd8)) begin
        config_received <= config_received + 4'd1;
      end
      if (lcmd_sent & (config_received != 4'd0) & (config_sent != 5'd16)) begin
        config_sent <= config_sent + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_gear <= 2'd3;
    end else if (rx_training) begin
      partner_gear <= rx_ts_gear;
    end
  end

  // state transitions
  always_comb begin
    state_next = state;
    case (state)
      DISABLED: begin
        state_next = RECOVERY_STALL;
      end

      RECOVERY_STALL: begin
        if (lanes_stalled & drain_settled & ~lone_reset) begin
          state_next = RECOVERY_RESEED;
        end
      end

      RECOVERY_RESEED: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (scrambler_reseed_req & scrambler_reseed_ack) begin
          state_next = RECOVERY_BURST;
        end
      end

      RECOVERY_BURST: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (lanes_in_burst) begin
          state_next = RECOVERY_ACTIVE;
        end
      end

      // training that stalls for a U0 recovery period starts Recovery again with
      // a new burst, because a lane that lost its MK0 realigns only at a burst
      // start. at a gear other than 3 it returns to gear 3 instead, because the
      // partner may have ended its TS2 exchange on the other side of a gear
      // change, and gear 3 is left only by a change that both sides agree.
      RECOVERY_ACTIVE: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (training_timeout) begin
          state_next = GEAR_STALL;
        end else if (u0_recovery_timeout) begin
          state_next = RECOVERY_STALL;
        end else if (training_done) begin
          state_next = RECOVERY_CONFIG;
        end
      end

      RECOVERY_CONFIG: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (training_timeout) begin
          state_next = GEAR_STALL;
        end else if (u0_recovery_timeout) begin
          state_next = RECOVERY_STALL;
        end else if (config_done & gear_agreed) begin
          state_next = GEAR_STALL;
        end else if (config_done) begin
          state_next = ADVERTISE;
        end
      end

      ADVERTISE: begin
        if (lone_reset | u0_error) begin
          state_next = RECOVERY_STALL;
        end else if (advertise_req & advertise_ack) begin
          state_next = U0;
        end
      end

      U0: begin
        if (leave_u0) begin
          state_next = RECOVERY_STALL;
        end else if (partner_pending & accept_power_request & (partner_pending_state != 2'd0)) begin
          state_next = POWER_ACCEPT;
        end else if (partner_pending) begin
          state_next = POWER_REJECT;
        end else if (power_pending & (power_pending_state != 2'd0)) begin
          state_next = POWER_REQUEST;
        end
      end

      POWER_REQUEST: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (send_pm_req & send_pm_ack) begin
          state_next = POWER_WAIT;
        end
      end

      POWER_WAIT: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (rx_lau) begin
          state_next = POWER_CONFIRM;
        end else if (rx_lxu) begin
          state_next = U0;
        end
      end

      POWER_CONFIRM: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (send_pm_req & send_pm_ack) begin
          state_next = POWER_STALL;
        end
      end

      POWER_ACCEPT: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (send_pm_req & send_pm_ack) begin
          state_next = POWER_WAIT_LPMA;
        end
      end

      POWER_WAIT_LPMA: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (rx_lpma) begin
          state_next = POWER_STALL;
        end
      end

      POWER_REJECT: begin
        if (leave_handshake) begin
          state_next = RECOVERY_STALL;
        end else if (send_pm_req & send_pm_ack) begin
          state_next = U0;
        end
      end

      POWER_STALL: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (lanes_stalled & (power_target == 2'd1)) begin
          state_next = U1;
        end else if (lanes_stalled) begin
          state_next = POWER_HIBERNATE;
        end
      end

      POWER_HIBERNATE: begin
        if (lone_reset) begin
          state_next = RECOVERY_STALL;
        end else if (lanes_hibernating & (power_target == 2'd2)) begin
          state_next = U2;
        end else if (lanes_hibernating) begin
          state_next = U3;
        end
      end

      U1, U2, U3: begin
        if (lone_reset | partner_wake | wake_pending | recovery_pending | gear_pending) begin
          state_next = RECOVERY_STALL;
        end
      end

      // the partner changes gear once both have agreed, so a lone reset does
      // not end the change. the Recovery that follows it stands for the reset,
      // and a tx reset, which takes the lanes out of hibernate, starts the
      // hibernate time again.
      GEAR_STALL: begin
        if (lanes_stalled & ~tx_reset_recent) begin
          state_next = GEAR_HIBERNATE;
        end
      end

      GEAR_HIBERNATE: begin
        if (lanes_hibernating & ~tx_reset_recent) begin
          state_next = GEAR_HOLD;
        end
      end

      GEAR_HOLD: begin
        if (tx_reset_seen) begin
          state_next = GEAR_HIBERNATE;
        end else if (hibernate_done & (lane_gear == link_gear)) begin
          state_next = RECOVERY_STALL;
        end
      end

      default: begin
        state_next = DISABLED;
      end
    endcase

    // the partner changes gear once both have agreed, so an agreed change is
    // finished before the link is disabled
    if (~link_enable & (~in_gear_change | (state_next == RECOVERY_STALL))) begin
      state_next = DISABLED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DISABLED;
      state_changed <= 1'b0;
    end else begin
      state <= state_next;
      state_changed <= state_next != state;
    end
  end

  // every entry into Recovery is counted except the first training after
  // core reset, so a link enabled again by software is counted
  always_ff @(posedge clk) begin
    if (reset) begin
      recovery_before <= 1'b0;
      first_training <= 1'b1;
      count_recovery <= 1'b0;
    end else begin
      recovery_before <= in_recovery;
      if (in_recovery) begin
        first_training <= 1'b0;
      end
      count_recovery <= in_recovery & ~recovery_before & ~first_training;
    end
  end

  // gear
  always_ff @(posedge clk) begin
    if (reset) begin
      ts_gear <= 2'd3;
    end else if (gear_pending & commands_taken & (target_gear != 2'd0)) begin
      ts_gear <= target_gear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_gear <= 2'd3;
    end else if ((state == GEAR_HIBERNATE) & (state_next == GEAR_HOLD)) begin
      link_gear <= gear_return ? 2'd3 : ts_gear;
    end
  end

  assign training_timeout = u0_recovery_timeout & (link_gear != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      gear_return <= 1'b0;
    end else if ((state_next == GEAR_STALL) & (state != GEAR_STALL)) begin
      gear_return <= training_timeout;
    end
  end

  // the lanes are sent 0 from a core reset to the end of the transmit FIFO
  // flush, and take it as gear 3 at once, because a short core reset can
  // pass unseen on tx_wclk
  always_ff @(posedge clk) begin
    if (reset) begin
      gear_restart <= 1'b1;
    end else if (tx_fifo_running) begin
      gear_restart <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | gear_restart) begin
      tx_gear <= 2'd0;
    end else begin
      tx_gear <= link_gear;
    end
  end

  // power target and partner activity in U1 to U3
  always_ff @(posedge clk) begin
    if ((state == U0) & partner_pending) begin
      power_target <= partner_pending_state;
    end else if ((state == U0) & power_pending) begin
      power_target <= power_pending_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ~in_low_power) begin
      partner_quiet <= 1'b0;
    end else if (rx_lane_burst == 4'd0) begin
      partner_quiet <= 1'b1;
    end
  end

  // lane command
  // a burst ends only once the transmit path has drained, so no beat still
  // on its way to the FIFO is left behind for the next burst. a lone tx reset
  // has flushed that path already, and the lanes stall at once so that the
  // framers leaving reset do not start a burst before the reseed.
  always_comb begin
    case (state_next)
      RECOVERY_BURST, RECOVERY_ACTIVE, RECOVERY_CONFIG, ADVERTISE, U0, POWER_REQUEST,
      POWER_WAIT, POWER_CONFIRM, POWER_ACCEPT, POWER_WAIT_LPMA, POWER_REJECT: lane_target = LANE_BURST;
      POWER_HIBERNATE, U2, U3, GEAR_HIBERNATE, GEAR_HOLD: lane_target = LANE_HIBERNATE;
      default: lane_target = LANE_STALL;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_command <= LANE_STALL;
    end else if ((lane_command != LANE_BURST) | (lane_target == LANE_BURST) | drain_settled | tx_reset_seen) begin
      lane_command <= lane_target;
    end
  end

  assign lane_transition = ((lane_command == LANE_STALL) & ~lanes_stalled)
                           | ((lane_command == LANE_BURST) & ~lanes_in_burst)
                           | ((lane_command == LANE_HIBERNATE) & ~lanes_hibernating);

  // requests to the transmit side
  // a request is raised only while its acknowledge is low, so an
  // acknowledge held as a level is never taken for the next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      scrambler_reseed_req <= 1'b0;
      advertise_req <= 1'b0;
      send_pm_req <= 1'b0;
    end else begin
      scrambler_reseed_req <= (state == RECOVERY_RESEED) & (state_next == state)
                              & ~scrambler_reseed_ack;
      advertise_req <= (state == ADVERTISE) & (state_next == state) & ~advertise_ack;
      send_pm_req <= ((state == POWER_REQUEST) | (state == POWER_CONFIRM) | (state == POWER_ACCEPT)
                      | (state == POWER_REJECT)) & (state_next == state) & ~send_pm_ack;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      POWER_REQUEST: send_pm_command <= {POWER_CLASS_LGO, 2'b00, power_target};
      POWER_CONFIRM: send_pm_command <= LPMA;
      POWER_ACCEPT: send_pm_command <= LAU;
      default: send_pm_command <= LXU;
    endcase
  end

  // levels to the link layer and timers
  always_ff @(posedge clk) begin
    if (reset) begin
      link_u0 <= 1'b0;
      link_recovery <= 1'b0;
      ts_send <= TS_NONE;
      timers_u0 <= 1'b0;
      timers_handshake <= 1'b0;
      timers_hibernate <= 1'b0;
      timers_training <= 1'b0;
    end else begin
      link_u0 <= (state_next == ADVERTISE) | (state_next == U0);
      link_recovery <= (state_next == RECOVERY_STALL) | (state_next == RECOVERY_RESEED)
                       | (state_next == RECOVERY_BURST) | (state_next == RECOVERY_ACTIVE)
                       | (state_next == RECOVERY_CONFIG);
      ts_send <= (state_next == RECOVERY_ACTIVE) ? TS1 : (state_next == RECOVERY_CONFIG) ? TS2 : TS_NONE;
      timers_u0 <= state_next == U0;
      timers_handshake <= (state_next == POWER_WAIT) | (state_next == POWER_WAIT_LPMA);
      timers_hibernate <= state_next == GEAR_HOLD;
      timers_training <= (state_next == RECOVERY_ACTIVE) | (state_next == RECOVERY_CONFIG);
    end
  end

  always_comb begin
    case (state)
      DISABLED: link_state_code = CODE_DISABLED;
      ADVERTISE, U0: link_state_code = CODE_U0;
      U1: link_state_code = CODE_U1;
      U2: link_state_code = CODE_U2;
      U3: link_state_code = CODE_U3;
      GEAR_STALL, GEAR_HIBERNATE, GEAR_HOLD: link_state_code = CODE_GEAR;
      POWER_REQUEST, POWER_WAIT, POWER_CONFIRM, POWER_ACCEPT, POWER_WAIT_LPMA,
      POWER_REJECT, POWER_STALL, POWER_HIBERNATE: link_state_code = CODE_POWER;
      default: link_state_code = CODE_RECOVERY;
    endcase
  end

  // regional clock enables
  // every source of a region is registered into its activity flop here, so
  // each enable leaves an SM flop through a single OR. a region idle for 16
  // cycles raises its closing flag, which lowers its readies, and its gate
  // closes one edge later unless activity returns.
  logic [REGIONS-1:0] region_source;
  logic [REGIONS-1:0] active;
  logic [REGIONS-1:0] open;
  logic [REGIONS-1:0] closing;
  logic [3:0]         idle_cycles [REGIONS];

  // the elastic buffer read sides see new words only on the RX clock, so RX
  // stays on while any partner lane is in burst.
  assign region_source[0] = (|rx_activity) | state_changed | (|rx_lane_burst) | (|lane_reset_seen);
  assign region_source[1] = (|tx_activity) | state_changed | advertise_req | send_pm_req
                            | scrambler_reseed_req | (ts_send != TS_NONE) | lane_transition
                            | ~tx_idle | ~tx_fifo_empty | tx_reset_seen;
  assign region_source[2] = (|buf_activity) | state_changed;

  for (genvar region = 0; region < REGIONS; region++) begin : gating
    always_ff @(posedge clk) begin
      if (reset) begin
        active[region] <= 1'b1;
        open[region] <= 1'b1;
        closing[region] <= 1'b0;
        idle_cycles[region] <= 4'd0;
      end else begin
        active[region] <= region_source[region];
        open[region] <= active[region] | (open[region] & ~closing[region]);
        closing[region] <= ~active[region] & (closing[region] | (idle_cycles[region] == 4'd15));
        if (active[region]) begin
          idle_cycles[region] <= 4'd0;
        end else if (idle_cycles[region] != 4'd15) begin
          idle_cycles[region] <= idle_cycles[region] + 4'd1;
        end
      end
    end
  end

  assign rx_clock_enable = reset | open[0] | active[0];
  assign tx_clock_enable = reset | open[1] | active[1];
  assign buf_clock_enable = reset | open[2] | active[2];

  assign rx_closing = closing[0];
  assign tx_closing = closing[1];
  assign buf_closing = closing[2];

endmodule

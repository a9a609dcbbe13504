module ssic_partner
  import ssic_pkg::*;
(
  input  logic            time_clk,

  input  logic [3:0]      lane_clk,
  output logic [3:0][15:0] tx_data,
  output logic [3:0][1:0] tx_ctrl,
  output logic [3:0][1:0] tx_err,
  output logic [3:0]      tx_burst,
  output logic            tx_hibern8,
  output logic [1:0]      tx_gear,

  input  logic            rx_clk,
  input  logic [3:0][15:0] rx_data,
  input  logic [3:0][1:0] rx_ctrl,
  input  logic [3:0]      rx_burst,
  input  logic [3:0]      rx_hibern8,
  input  logic [1:0]      rx_gear,
  output logic [3:0]      phy_ready
);

  typedef enum int {L_DISABLED, L_RECOVERY, L_U0, L_U1, L_U2, L_U3, L_GEAR} link_state_t;
  typedef enum int {P_NONE, P_WAIT_ANSWER, P_WAIT_LPMA, P_ENTER} pm_state_t;
  typedef enum int {F_OFF, F_GAP, F_LEAD, F_MARK, F_ON} framer_state_t;
  typedef enum int {R_FRAME, R_HEADER, R_SDP, R_PAYLOAD, R_END, R_LCMD, R_TS} parse_state_t;

  // settings, written by the testbench
  string name = "partner";
  int lead_words = 2;
  int gap_words = 3;
  int wake_words = 4;
  int prepare_min = 3;
  int prepare_max = 12;
  int ready_fall_max = 3;
  int marker_delay = 3;
  int advertise_limit = 4;
  int skew[4] = '{0, 0, 0, 0};
  realtime drive_delay = 0.5ns;
  int filler_percent = 0;
  bit accept_lgo = 1;
  int target_gear = 3;
  int gear = 3;
  realtime hibernate_time = 1000ns;
  realtime keepalive_time = 4000ns;
  realtime peer_keepalive_time = 10000ns;
  realtime pending_time = 3000ns;
  realtime credit_time = 5000ns;
  realtime training_limit = 20000ns;
  realtime recovery_time = 1ms;
  realtime lgood_delay = 0ns;
  realtime lcrd_delay = 0ns;
  bit allow_recovery = 0;
  bit allow_lbad = 0;
  bit allow_false_burst = 0;
  bit answer_bad_headers = 0;
  bit rx_enabled = 0;
  bit trace = 0;
  bit hold_tx = 0;
  bit hold_credits = 0;
  int drop_lgood = 0;
  int drop_header = 0;
  int recover_in_payload = 0;
  bit early_credit = 0;
  bit check_keepalive = 1;
  bit early_lbad = 0;
  bit ignore_lgo = 0;
  int hibernate_words = 8;
  int corrupt_rx_header = 0;
  int dense_lcmds = 0;
  logic [3:0] ready_force = 4'b0000;
  int training_set_error = 0;
  bit log_lcmds = 0;
  realtime late_ts2_delay = -1ns;
  realtime late_burst_delay = -1ns;
  bit reset_before_exchange_end = 0;

  // results, read by the testbench
  int recoveries = 0;
  int peer_recoveries = 0;
  int lbad_received = 0;
  int lrty_received = 0;
  int lbad_sent = 0;
  int lxu_received = 0;
  int ldn_received = 0;
  int headers_accepted = 0;
  int headers_sent = 0;
  int cut_received = 0;
  int gear_changes = 0;
  int gear_returns = 0;
  realtime ack_latency = 0;
  int ack_samples = 0;
  realtime data_header_times[$];
  realtime last_lcmd_received = 0;
  int lcmd_run = 0;
  int lcmd_run_max = 0;
  bit [3:0] burst_starting = 4'b0000;
  int symbol_faults_sent = 0;
  int damages_sent = 0;
  logic [10:0] lcmds_logged[$];
  realtime last_ts2_received = 0;
  int final_ts2_count = 0;
  event final_ts2;
  int exchange_resets = 0;
  event exchange_reset;

  // scoreboard queues
  ssic_packet send_queue[$];
  ssic_packet sent_headers[$];
  ssic_packet sent_payloads[$];
  ssic_packet expected[$];

  link_state_t link_state = L_DISABLED;
  pm_state_t pm_state = P_NONE;
  int pm_target = 0;
  bit peer_in_u0 = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.0f ps: %s", name, $realtime / 1ps, message);
    $fatal(1);
  endfunction

  function automatic void note(input string message);
    $display("%0.0f ps %s: %s", $realtime / 1ps, name, message);
  endfunction

  function automatic string state_name(input link_state_t state);
    case (state)
      L_DISABLED: return "disabled";
      L_RECOVERY: return "Recovery";
      L_U0: return "U0";
      L_U1: return "U1";
      L_U2: return "U2";
      L_U3: return "U3";
      default: return "gear hibernate";
    endcase
  endfunction

  // transmit link layer state
  logic [2:0] tx_sequence = 3'd0;
  ssic_packet retry[$];
  int replay_index = 0;
  bit replay_after_lrty = 0;
  int epoch = 0;
  bit await_advertisement = 0;
  int credits = 0;
  int credit_letter_in = 0;
  int credit_letter_out = 0;
  realtime last_lcmd_sent = 0;
  realtime credit_wait_since = 0;
  realtime retry_sent_at[$];

  typedef struct {
    logic [10:0] value;
    int fault;
    realtime not_before;
  } lcmd_entry_t;
  lcmd_entry_t lcmd_queue[$];

  // set faults for the next link commands of each class and type, in order
  typedef struct {
    logic [3:0] class_type;
    int faults;
  } lcmd_framing_t;
  lcmd_framing_t lcmd_framing[$];

  // damage to one set of the next header (class_type -1) or link command of a class and type
  localparam int DAMAGE_LOST_WORD = 1;
  localparam int DAMAGE_PASSING_BYTE = 2;
  typedef struct {
    int class_type;
    int set;
    int place;
    int way;
    int filler_after;
    bit aim;
  } damage_t;
  damage_t damages[$];
  damage_t frame_damage;
  bit frame_damaged = 0;
  int filler_due = 0;

  // receive link layer state
  logic [2:0] rx_expected = 3'd0;
  bit ignore_headers = 0;
  int credits_out = 0;
  int credits_held = 0;
  int credits_owed = 0;
  logic [10:0] deferred[$];

  // training
  int ts_run = 0;
  int ts2_run = 0;
  int ts2_sent = 0;
  bit ts2_seen = 0;
  int peer_ts_gear = 0;
  bit tolerate_ts2 = 0;
  realtime training_since = 0;
  realtime gear_wake_at = 0;
  realtime ts2_seen_at = 0;
  realtime training_heard_at = 0;
  bit peer_may_change = 0;
  int hibernate_gear = 3;
  bit link_reset_pending = 0;
  realtime link_reset_time = 0;

  // power state entry
  realtime ux_since = 0;

  // frame being sent
  symbol_t frame[$];
  int frame_set = 0;
  int frame_mark_set = -1;
  int frame_mark_sequence = 0;
  int frame_cut_set = -1;
  int frame_payload_start = 0;
  int frame_lose_set = -1;
  int frame_lose_lane = -1;
  int lose_word_lane = -1;
  int flag_payloads = 0;
  int frame_flag_first = -1;
  int frame_flag_last = -1;
  int extra_word_lane = -1;
  int extra_word_parity = -1;
  int frame_extra_lane = -1;
  int frame_extra_parity = -1;
  int ahead_word_lane = -1;
  int ahead_word_lcmd = -1;
  int ahead_word_distance = 1;
  int frame_lcmd_class = -1;
  int burst_words = 0;
  ssic_packet frame_packet;
  bit frame_is_packet = 0;

  // symbols of the frame that reach the receiver out of place, in frame order
  typedef struct {
    int index;
    int way;
    logic [7:0] code;
    logic [7:0] substitute;
  } symbol_fault_t;
  symbol_fault_t frame_faults[$];

  // word timeline of the transmit lanes
  localparam int RING = 128;
  logic ring_burst[RING];
  logic [15:0] ring_data[RING][4];
  logic [1:0] ring_ctrl[RING][4];
  logic [1:0] ring_err[RING][4];
  int ring_mark[RING];
  longint produced = 0;
  longint lane_count[4] = '{0, 0, 0, 0};
  framer_state_t framer = F_OFF;
  int framer_count = 0;
  bit cut_now = 0;
  logic [15:0] tx_lfsr = 16'hFFFF;
  int filler_error_lane = -1;
  logic [1:0] filler_error_flags = 2'b00;
  int marker_error_lane = -1;
  int marker_error_slot = 1;
  realtime mark_time[8];
  bit mark_valid[8];

  // a PHY at another gear receives nothing, so a burst reaches the peer only when it starts and stays at the
  // peer's gear
  bit lane_burst[4] = '{0, 0, 0, 0};
  bit lane_heard[4] = '{0, 0, 0, 0};

  assign tx_gear = 2'(gear);

  // link state changes

  function automatic void enter_recovery(input string reason);
    if (link_reset_pending) begin
      link_reset();
    end
    if (link_state == L_U0 || link_state == L_RECOVERY) begin
      cut_now = framer != F_OFF;
    end
    // a packet cut mid-frame stays in the retry queue until the advertisement decides it
    if (frame_is_packet && frame_packet != null && frame.size() > 0) begin
      mark_cut(frame_packet, frame_set);
    end
    frame.delete();
    frame_faults.delete();
    frame_damaged = 0;
    filler_due = 0;
    frame_is_packet = 0;
    frame_mark_set = -1;
    frame_cut_set = -1;
    lcmd_queue.delete();
    deferred.delete();
    pm_state = P_NONE;
    ignore_headers = 0;
    link_state = L_RECOVERY;
    ts_run = 0;
    ts2_run = 0;
    ts2_sent = 0;
    ts2_seen = 0;
    tolerate_ts2 = 0;
    peer_in_u0 = 0;
    training_since = $realtime;
    recoveries++;
    note($sformatf("Recovery (%s)", reason));
  endfunction

  // a payload cut at a set boundary delivers the payload bytes of the sets already sent
  function automatic void mark_cut(input ssic_packet packet, input int sets_sent);
    int arrived;
    arrived = sets_sent * 8 - frame_payload_start - 4;
    if (arrived < 0) begin
      arrived = 0;
    end
    if (arrived > packet.length()) begin
      arrived = packet.length();
    end
    // a payload already open to an earlier cut by the peer keeps that looser expectation
    if (packet.may_be_bad) begin
      packet.exact_bytes = -1;
      if (packet.intact_bytes > arrived) begin
        packet.intact_bytes = arrived;
      end
    end else begin
      packet.intact_bytes = arrived;
      packet.exact_bytes = arrived;
    end
    packet.was_cut = 1;
    packet.may_be_bad = 1;
  endfunction

  function automatic void link_reset();
    while (expected.size() > 0 && expected[0].accepted_at < link_reset_time) begin
      void'(expected.pop_front());
    end
    retry.delete();
    retry_sent_at.delete();
    sent_headers.delete();
    sent_payloads.delete();
    tx_sequence = 0;
    rx_expected = 0;
    replay_index = 0;
    credits = 0;
    credits_out = 0;
    credits_held = 0;
    credits_owed = 0;
    ignore_headers = 0;
    link_reset_pending = 0;
    note("link state cleared after the peer's reset");
  endfunction

  function automatic void enter_u0();
    int advertised;
    link_state = L_U0;
    peer_may_change = 0;
    epoch++;
    tolerate_ts2 = 1;
    await_advertisement = 1;
    credits = 0;
    credit_letter_in = 0;
    credit_wait_since = $realtime;
    replay_index = 0;
    lcmd_queue.delete();
    credit_letter_out = 0;
    credits_out = 0;
    advertised = 4 - credits_held;

    if (early_lbad) begin
      early_lbad = 0;
      queue_lcmd(lcmd_value(LC_LBAD, 4'd0), 0, 0ns);
    end

    // one credit sent ahead of the advertisement, in letter order, so only the early arrival is wrong
    if (early_credit && advertised > 0) begin
      early_credit = 0;
      queue_credit(0ns);
      advertised--;
      credits_out++;
    end
    queue_lcmd(lcmd_value(LC_LGOOD, {1'b0, rx_expected - 3'd1}), 0, 0ns);
    credits_owed = 0;
    if (advertised > advertise_limit) begin
      credits_owed = advertised - advertise_limit;
      advertised = advertise_limit;
    end
    credits_out += advertised;
    for (int i = 0; i < advertised; i++) begin
      queue_credit(0ns);
    end
    // keep-alives right behind the advertisement, so that a link command goes out in every set
    for (int i = 0; i < dense_lcmds; i++) begin
      queue_lcmd(lcmd_value(LC_LDN, 4'd0), 0, 0ns);
    end
    dense_lcmds = 0;
    last_lcmd_received = $realtime;
    note($sformatf("U0, advertising LGOOD_%0d and %0d credits", rx_expected - 3'd1, advertised));
    while (deferred.size() > 0) begin
      receive_lcmd(deferred.pop_front(), 0);
    end
  endfunction

  function automatic void wake(input string reason);
    if (link_state == L_GEAR) begin
      if (gear != hibernate_gear) begin
        gear = hibernate_gear;
        gear_changes++;
      end
      peer_may_change = 0;
    end
    tx_hibern8 = 0;
    framer_count = 0;
    for (int i = 0; i < 4; i++) begin
      lane_count[i] = produced;
    end
    enter_recovery(reason);
  endfunction

  function automatic void enter_ux(input int target);
    link_state = target == 1 ? L_U1 : target == 2 ? L_U2 : L_U3;
    pm_state = P_NONE;
    ux_since = $realtime;
    note($sformatf("entering %s", state_name(link_state)));
  endfunction

  // link commands to send

  function automatic void queue_lcmd(input logic [10:0] value, input int fault, input realtime delay);
    lcmd_entry_t entry;
    entry.value = value;
    entry.fault = fault;
    entry.not_before = $realtime + delay;
    lcmd_queue.push_back(entry);
  endfunction

  function automatic void queue_credit(input realtime delay);
    queue_lcmd(lcmd_value(LC_LCRD, 4'(credit_letter_out)), 0, delay);
    credit_letter_out = (credit_letter_out + 1) % 4;
  endfunction

  function automatic void release_credit();
    if (hold_credits) begin
      credits_held--;
      credits_owed++;
    end else begin
      credits_held--;
      credits_out++;
      queue_credit(lcrd_delay);
    end
  endfunction

  function automatic void return_owed_credits();
    while (credits_owed > 0) begin
      credits_owed--;
      credits_out++;
      queue_credit(lcrd_delay);
    end
  endfunction

  // frame building

  function automatic void fault_set(input logic [7:0] code, input int faults);
    symbol_fault_t fault;
    for (int place = 0; place < 4; place++) begin
      fault.way = place_fault(faults, place);
      if (fault.way != 0) begin
        fault.index = frame.size() + place;
        fault.code = place == 3 ? EPF : code;
        fault.substitute = wrong_code(code, place);
        frame_faults.push_back(fault);
      end
    end
  endfunction

  function automatic void push_lcmd_frame(input logic [10:0] value, input int fault, input int framing = 0);
    logic [15:0] word;
    logic [15:0] first;
    logic [15:0] second;
    word = protect11(value);
    first = fault == 1 || fault == 2 ? word ^ 16'h0800 : word;
    second = fault == 2 ? word ^ 16'h1000 : word;
    fault_set(SLC, framing);
    frame.push_back(k_symbol(SLC));
    frame.push_back(k_symbol(SLC));
    frame.push_back(k_symbol(SLC));
    frame.push_back(k_symbol(EPF));
    // fault 3 leaves both copies good but puts a K symbol in the word beat
    frame.push_back(fault == 3 ? k_symbol(EPF) : d_symbol(first[7:0]));
    frame.push_back(d_symbol(first[15:8]));
    frame.push_back(d_symbol(second[7:0]));
    frame.push_back(d_symbol(second[15:8]));
    last_lcmd_sent = $realtime;
  endfunction

  function automatic void push_ts_frame(input logic [7:0] identifier, input int ts_gear);
    frame.push_back(k_symbol(COM));
    frame.push_back(d_symbol(identifier));
    frame.push_back(d_symbol(8'(ts_gear)));
    for (int i = 0; i < 5; i++) begin
      frame.push_back(d_symbol(identifier));
    end
  endfunction

  function automatic void push_packet_frame(input ssic_packet packet, input bit first_time);
    logic [127:0] record;
    logic [31:0] crc;
    int length;
    int start;
    record = packet.record();
    if (first_time && packet.bad_crc16) begin
      record[96] = ~record[96];
    end
    if (first_time && packet.bad_crc5) begin
      record[124] = ~record[124];
    end
    if (first_time) begin
      fault_set(SHP, packet.shp_fault);
    end
    frame.push_back(k_symbol(SHP));
    frame.push_back(k_symbol(SHP));
    frame.push_back(k_symbol(SHP));
    frame.push_back(k_symbol(EPF));
    for (int i = 0; i < 16; i++) begin
      frame.push_back(first_time && i == packet.header_k_symbol_at ? k_symbol(EPF) : d_symbol(record[8*i +: 8]));
    end
    frame_mark_set = 2;
    frame_mark_sequence = packet.sequence_number;
    frame_lose_set = -1;
    frame_flag_first = -1;
    frame_flag_last = -1;
    frame_extra_lane = extra_word_lane;
    frame_extra_parity = extra_word_parity;
    extra_word_lane = -1;
    if (lose_word_lane >= 0) begin
      frame_lose_set = 1;
      frame_lose_lane = lose_word_lane;
      lose_word_lane = -1;
    end
    if (packet.is_data()) begin
      length = packet.length();
      start = frame.size();
      frame_payload_start = start;
      if (first_time) begin
        fault_set(SDP, packet.sdp_fault);
      end
      frame.push_back(k_symbol(SDP));
      frame.push_back(k_symbol(SDP));
      frame.push_back(k_symbol(SDP));
      frame.push_back(k_symbol(EPF));
      foreach (packet.payload[i]) begin
        if (first_time && i == packet.k_symbol_at) begin
          frame.push_back(k_symbol(EPF));
        end else begin
          frame.push_back(d_symbol(packet.payload[i]));
        end
      end
      if (first_time && packet.k_symbol_at >= 0) begin
        packet.intact_bytes = packet.k_symbol_at;
      end
      crc = packet.payload_crc();
      if (first_time && packet.bad_crc32) begin
        crc = crc ^ 32'h0001_0000;
      end
      for (int i = 0; i < 4; i++) begin
        frame.push_back(d_symbol(crc[8*i +: 8]));
      end
      while (frame.size() % 4 != 0) begin
        frame.push_back(d_symbol(8'h00));
      end
      // an END moved by whole beats, late behind logical idle or early over the last CRC beat
      for (int i = 0; first_time && i < 4 * packet.end_moved; i++) begin
        frame.push_back(d_symbol(8'h00));
      end
      for (int i = 0; first_time && i < -4 * packet.end_moved; i++) begin
        void'(frame.pop_back());
      end
      if (first_time) begin
        fault_set(packet.abort ? EDB : END, packet.end_fault);
      end
      for (int i = 0; i < 3; i++) begin
        frame.push_back(k_symbol(first_time && packet.abort ? EDB : END));
      end
      frame.push_back(k_symbol(EPF));
      if (first_time && packet.cut_at >= 0) begin
        frame_cut_set = (start + 4 + packet.cut_at) / 8;
        packet.cut_at = -1;
      end
      // decode errors on every payload symbol of a packet that fills whole sets, the bytes left intact
      if (first_time && flag_payloads > 0 && length > 0 && (start + 4) % 8 == 0 && length % 8 == 0) begin
        flag_payloads--;
        frame_flag_first = (start + 4) / 8;
        frame_flag_last = (start + 4 + length) / 8 - 1;
        packet.may_be_bad = 1;
        packet.intact_bytes = length;
        packet.exact_bytes = length;
      end
    end
    frame_packet = packet;
    frame_is_packet = 1;
    if (first_time) begin
      packet.bad_payload_sent = packet.bad_crc32 || packet.abort || packet.k_symbol_at >= 0;
      if (packet.bad_crc32 || packet.abort) begin
        packet.intact_bytes = packet.length();
        packet.exact_bytes = packet.length();
      end
      // a payload start or end that is no set is a framing error, with the bytes that arrived before it
      if (!set_taken(packet.end_fault) || packet.end_moved != 0) begin
        packet.bad_payload_sent = 1;
        packet.intact_bytes = packet.length();
        packet.exact_bytes = packet.length();
      end
      if (!set_taken(packet.sdp_fault)) begin
        packet.bad_payload_sent = 1;
        packet.intact_bytes = 0;
        packet.exact_bytes = 0;
      end
      packet.bad_crc16 = 0;
      packet.bad_crc5 = 0;
      packet.bad_crc32 = 0;
      packet.abort = 0;
      packet.shp_fault = 0;
      packet.sdp_fault = 0;
      packet.end_fault = 0;
      packet.end_moved = 0;
      packet.header_k_symbol_at = -1;
    end
  endfunction

  function automatic bit replay_ready();
    if (await_advertisement || replay_after_lrty) begin
      return 0;
    end
    return replay_index < retry.size();
  endfunction

  function automatic int lcmd_ready();
    foreach (lcmd_queue[i]) begin
      if (lcmd_queue[i].not_before <= $realtime) begin
        return i;
      end
    end
    return -1;
  endfunction

  // a TS2 phase held back until some time after the peer's first TS2
  function automatic bit ts2_phase_due();
    if (late_ts2_delay < 0) begin
      return 1;
    end
    if (!ts2_seen || $realtime < ts2_seen_at + late_ts2_delay) begin
      return 0;
    end
    late_ts2_delay = -1ns;
    return 1;
  endfunction

  function automatic void build_frame();
    ssic_packet packet;
    frame.delete();
    frame_faults.delete();
    frame_lcmd_class = -1;
    frame_damaged = 0;
    frame_set = 0;
    frame_mark_set = -1;
    frame_cut_set = -1;
    frame_is_packet = 0;
    frame_packet = null;

    if (link_state == L_RECOVERY) begin
      if (ts_run >= 8 && ts2_run >= 8 && ts2_sent >= 16) begin
        if (reset_before_exchange_end) begin
          reset_before_exchange_end = 0;
          exchange_resets++;
          -> exchange_reset;
          enter_recovery("lone reset just before the end of the exchange");
          return;
        end
        if (peer_ts_gear == target_gear && target_gear != gear) begin
          hibernate_gear = target_gear;
          link_state = L_GEAR;
          gear_wake_at = $realtime + hibernate_time;
          note($sformatf("gear change to %0d, hibernating", target_gear));
          return;
        end
        enter_u0();
      end else begin
        if (ts_run >= 8 && ts2_phase_due()) begin
          push_ts_frame(TS2_ID, target_gear);
          if (ts2_seen) begin
            ts2_sent++;
            if (ts2_sent == 16 && ts2_run >= 8) begin
              final_ts2_count++;
              -> final_ts2;
            end
          end
        end else begin
          push_ts_frame(TS1_ID, target_gear);
        end
        return;
      end
    end

    if (link_state != L_U0) begin
      return;
    end

    // link commands first, in order unless a delay holds one back
    if (lcmd_ready() >= 0) begin
      lcmd_entry_t entry;
      int framing;
      entry = lcmd_queue[lcmd_ready()];
      // a keep-alive goes first until the descrambled fill of the lost word makes a copy pass its CRC-5
      if (damages.size() > 0 && damages[0].aim && damages[0].class_type == entry.value[10:7]
          && !fill_passes(entry.value, damages[0].place)) begin
        push_lcmd_frame(lcmd_value(LC_LDN, 4'd0), 0);
        return;
      end
      lcmd_queue.delete(lcmd_ready());
      framing = 0;
      if (lcmd_framing.size() > 0 && lcmd_framing[0].class_type == entry.value[10:7]) begin
        framing = lcmd_framing.pop_front().faults;
      end
      if (entry.value[10:7] == LC_LRTY) begin
        replay_after_lrty = 0;
      end
      if (entry.value[10:7] == LC_LPMA && pm_state == P_WAIT_ANSWER) begin
        pm_state = P_ENTER;
      end
      push_lcmd_frame(entry.value, entry.fault, framing);
      frame_lcmd_class = int'(entry.value[10:7]);
      take_damage(frame_lcmd_class);
      if (trace) begin
        note($sformatf("sending %s", lcmd_name(entry.value)));
      end
      return;
    end

    if ($realtime - last_lcmd_sent >= keepalive_time) begin
      push_lcmd_frame(lcmd_value(LC_LDN, 4'd0), 0);
      return;
    end

    if (pm_state == P_ENTER) begin
      if (lcmd_queue.size() == 0) begin
        enter_ux(pm_target);
      end
      return;
    end

    // replays, then new packets
    if (replay_ready()) begin
      packet = retry[replay_index];
      if (packet.sent_epoch != epoch) begin
        if (credits == 0) begin
          return;
        end
        credits--;
        packet.sent_epoch = epoch;
      end
      retry_sent_at[replay_index] = $realtime;
      replay_index++;
      push_packet_frame(packet, 0);
      take_damage(-1);
      return;
    end

    if (await_advertisement || replay_after_lrty || hold_tx || pm_state != P_NONE) begin
      return;
    end

    if (send_queue.size() > 0 && retry.size() < 4) begin
      if (credits == 0) begin
        return;
      end
      packet = send_queue.pop_front();
      credits--;
      packet.sent_epoch = epoch;
      packet.sequence_number = tx_sequence;
      tx_sequence++;
      retry.push_back(packet);
      retry_sent_at.push_back($realtime);
      replay_index = retry.size();
      sent_headers.push_back(packet);
      if (packet.is_data()) begin
        sent_payloads.push_back(packet);
      end
      headers_sent++;
      push_packet_frame(packet, 1);
      take_damage(-1);
      if (credits == 0) begin
        credit_wait_since = $realtime;
      end
    end
  endfunction

  function automatic void take_damage(input int class_type);
    frame_damaged = 0;
    if (damages.size() > 0 && damages[0].class_type == class_type) begin
      frame_damage = damages.pop_front();
      frame_damaged = 1;
    end
  endfunction

  // the receiver completes a lost word with 0x00, K clear, which it descrambles to the key
  function automatic bit fill_passes(input logic [10:0] value, input int lane);
    logic [15:0] lfsr;
    logic [7:0] keys[8];
    logic [15:0] word;
    logic [15:0] copy;
    lfsr = tx_lfsr;
    for (int i = 0; i < 8; i++) begin
      keys[i] = scrambler_key(lfsr);
    end
    word = protect11(value);
    copy = word;
    copy[8 * (lane % 2) +: 8] = keys[lane + 4];
    return copy != word && check11(copy) && copy[10:9] >= 2'd2;
  endfunction

  // a byte other than the sent one that keeps its 16-bit word passing CRC-5, in class 2 or 3 where one exists
  function automatic logic [7:0] passing_byte(input logic [7:0] low, input logic [7:0] high, input int slot);
    logic [15:0] word;
    for (int pass = 0; pass < 2; pass++) begin
      for (int value = 0; value < 256; value++) begin
        word = slot ? {8'(value), low} : {high, 8'(value)};
        if (word != {high, low} && check11(word) && (pass == 1 || word[10:9] >= 2'd2)) begin
          return 8'(value);
        end
      end
    end
    fail($sformatf("no byte keeps the word %02h%02h passing CRC-5", high, low));
    return 8'h00;
  endfunction

  function automatic void apply_damage(input int index, input symbol_t plain[8], input logic [7:0] keys[8]);
    int symbol;
    int lane;
    int slot;
    logic [7:0] value;
    if (!frame_damaged || frame_set - 1 != frame_damage.set) begin
      return;
    end
    frame_damaged = 0;
    damages_sent++;
    filler_due = frame_damage.filler_after;
    if (frame_damage.way == DAMAGE_LOST_WORD) begin
      // FLR in the low symbol and a decode error in the high one, which the lane drops as filler
      lane = frame_damage.place;
      ring_data[index][lane] = {8'hA7, FLR};
      ring_ctrl[index][lane] = 2'b01;
      ring_err[index][lane] = 2'b10;
      return;
    end
    symbol = frame_damage.place;
    lane = symbol % 4;
    slot = symbol / 4;
    value = passing_byte(plain[symbol & 6][7:0], plain[symbol | 1][7:0], symbol % 2);
    if (trace) begin
      note($sformatf("symbol %0d of set %0d sent as %02h with its error flag", symbol, frame_set - 1, value));
    end
    ring_data[index][lane][8*slot +: 8] = value ^ keys[symbol];
    ring_ctrl[index][lane][slot] = 1'b0;
    ring_err[index][lane][slot] = 1'b1;
  endfunction

  // next set of eight symbols, or none
  function automatic bit next_set(output symbol_t symbols[8], output int mark, output int lose_lane,
                                  output bit flagged);
    mark = 0;
    lose_lane = -1;
    flagged = frame_set >= frame_flag_first && frame_set <= frame_flag_last;
    if (frame.size() == 0) begin
      build_frame();
    end
    if (frame.size() == 0) begin
      return 0;
    end
    if (frame_set == frame_cut_set) begin
      enter_recovery("payload cut");
      return 0;
    end
    if (frame_set == frame_lose_set) begin
      lose_lane = frame_lose_lane;
      frame_lose_set = -1;
    end
    for (int i = 0; i < 8; i++) begin
      symbols[i] = frame.size() > 0 ? frame.pop_front() : d_symbol(8'h00);
    end
    if (frame_set == frame_mark_set) begin
      mark = frame_mark_sequence + 1;
    end
    frame_set++;
    if (frame.size() == 0) begin
      frame_is_packet = 0;
    end
    return 1;
  endfunction

  // a Recovery burst held back until some time after eight training sets have arrived, so that it carries TS2 only
  function automatic bit wants_burst();
    if (link_state == L_RECOVERY && late_burst_delay >= 0) begin
      if (ts_run < 8 || $realtime < training_heard_at + late_burst_delay) begin
        return 0;
      end
      late_burst_delay = -1ns;
    end
    return link_state == L_RECOVERY || link_state == L_U0;
  endfunction

  function automatic void put_word(input int index, input logic burst, input logic [7:0] low, input logic [7:0] high,
                                   input logic [1:0] k_flags);
    ring_burst[index] = burst;
    for (int lane = 0; lane < 4; lane++) begin
      ring_data[index][lane] = {high, low};
      ring_ctrl[index][lane] = k_flags;
      ring_err[index][lane] = 2'b00;
    end
    ring_mark[index] = 0;
  endfunction

  // each fault is checked against the symbol that it replaces, so that it lands on the set and place meant
  function automatic void apply_faults(input int index, input symbol_t symbols[8], input logic [7:0] keys[8]);
    symbol_fault_t fault;
    int base;
    int symbol;
    int lane;
    int slot;
    base = 8 * (frame_set - 1);
    while (frame_faults.size() > 0 && frame_faults[0].index < base + 8) begin
      fault = frame_faults.pop_front();
      symbol = fault.index - base;
      if (symbol < 0 || symbols[symbol] != k_symbol(fault.code)) begin
        fail($sformatf("set fault at frame symbol %0d of set %0d misses its symbol %02h", fault.index, frame_set - 1,
                       fault.code));
      end
      lane = symbol % 4;
      slot = symbol / 4;
      case (fault.way)
        SYMBOL_WRONG_CODE: ring_data[index][lane][8*slot +: 8] = fault.substitute;
        SYMBOL_K_CLEAR: begin
          // sent scrambled, so that the receiver descrambles it back to the right code and only the K flag is wrong
          ring_data[index][lane][8*slot +: 8] = fault.code ^ keys[symbol];
          ring_ctrl[index][lane][slot] = 1'b0;
        end
        default: ring_err[index][lane][slot] = 1'b1;
      endcase
      symbol_faults_sent++;
    end
  endfunction

  // the next frame is built a word early, to see whether the extra word goes ahead of it
  function automatic bit ahead_word_due();
    if (ahead_word_lane < 0 || frame.size() > 0 || link_state != L_U0) begin
      return 0;
    end
    build_frame();
    return ahead_word_lcmd < 0 ? frame_is_packet : frame_lcmd_class == ahead_word_lcmd;
  endfunction

  function automatic void produce_word();
    int index;
    symbol_t symbols[8];
    int mark;
    int lose_lane;
    bit flagged;
    logic [7:0] key;
    logic [7:0] keys[8];
    symbol_t plain[8];
    bit lcmd_set;
    index = int'(produced % RING);
    produced++;
    lcmd_set = 0;

    case (framer)
      F_OFF: begin
        put_word(index, 1'b0, 8'h00, 8'h00, 2'b00);
        if (wants_burst() && !tx_hibern8) begin
          framer_count++;
          if (framer_count >= wake_words) begin
            framer = F_LEAD;
            framer_count = 0;
          end
        end else begin
          // the lane clocks run for a few words after the burst before hibernate stops them
          framer_count++;
          if ((link_state == L_U2 || link_state == L_U3 || link_state == L_GEAR) && framer_count > hibernate_words) begin
            tx_hibern8 = 1;
          end
          if (link_state == L_GEAR && tx_hibern8 && gear != hibernate_gear) begin
            gear = hibernate_gear;
            gear_changes++;
          end
        end
      end

      F_GAP: begin
        put_word(index, 1'b0, 8'h00, 8'h00, 2'b00);
        framer_count++;
        if (framer_count >= gap_words) begin
          framer = F_LEAD;
          framer_count = 0;
        end
      end

      F_LEAD: begin
        if (framer_count < lead_words) begin
          put_word(index, 1'b1, FLR, FLR, 2'b11);
          framer_count++;
        end else begin
          put_word(index, 1'b1, COM, COM, 2'b11);
          if (marker_error_lane >= 0) begin
            ring_data[index][marker_error_lane][8*marker_error_slot +: 8] = 8'hA7;
            ring_ctrl[index][marker_error_lane][marker_error_slot] = 1'b0;
            ring_err[index][marker_error_lane] = marker_error_slot == 0 ? 2'b01 : 2'b10;
            marker_error_lane = -1;
          end
          burst_words = 0;
          framer = F_ON;
          tx_lfsr = 16'hFFFF;
        end
      end

      default: begin
        burst_words++;
        if (cut_now) begin
          cut_now = 0;
          put_word(index, 1'b0, 8'h00, 8'h00, 2'b00);
          framer = wants_burst() ? F_GAP : F_OFF;
          framer_count = 1;
        end else if (filler_due > 0) begin
          put_word(index, 1'b1, FLR, FLR, 2'b11);
          filler_due--;
        end else if (filler_percent > 0 && $urandom_range(0, 99) < filler_percent && frame.size() > 0) begin
          put_word(index, 1'b1, FLR, FLR, 2'b11);
        end else if (ahead_word_due()) begin
          put_word(index, 1'b1, FLR, FLR, 2'b11);
          ring_data[index][ahead_word_lane] = 16'h5A5A;
          ring_ctrl[index][ahead_word_lane] = 2'b00;
          ring_err[index][ahead_word_lane] = 2'b11;
          ahead_word_lane = -1;
          filler_due = ahead_word_distance - 1;
        end else if (frame_extra_lane >= 0 && frame_is_packet && frame_set == 1 && frame.size() > 0) begin
          // a filler word with both symbols corrupted, which that lane can only take as data, placed on a word
          // count of the parity asked for after one plain filler word where needed
          put_word(index, 1'b1, FLR, FLR, 2'b11);
          if (frame_extra_parity < 0 || burst_words % 2 == frame_extra_parity) begin
            ring_data[index][frame_extra_lane] = 16'h5A5A;
            ring_ctrl[index][frame_extra_lane] = 2'b00;
            ring_err[index][frame_extra_lane] = 2'b11;
            frame_extra_lane = -1;
          end
        end else if (next_set(symbols, mark, lose_lane, flagged)) begin
          lcmd_set = symbols[0] == k_symbol(SLC) && symbols[3] == k_symbol(EPF);
          plain = symbols;
          ring_burst[index] = 1'b1;
          ring_mark[index] = mark;
          for (int i = 0; i < 8; i++) begin
            key = scrambler_key(tx_lfsr);
            keys[i] = key;
            if (!symbols[i][8]) begin
              symbols[i][7:0] = symbols[i][7:0] ^ key;
            end
          end
          for (int lane = 0; lane < 4; lane++) begin
            ring_data[index][lane] = {symbols[lane + 4][7:0], symbols[lane][7:0]};
            ring_ctrl[index][lane] = {symbols[lane + 4][8], symbols[lane][8]};
            ring_err[index][lane] = flagged ? 2'b11 : 2'b00;
          end
          apply_faults(index, symbols, keys);
          apply_damage(index, plain, keys);
          // the TS identifier in symbol 4 arrives changed and flagged beside COM on lane 0
          if (plain[0] == k_symbol(COM) && training_set_error > 0) begin
            training_set_error--;
            if (training_set_error == 0) begin
              ring_data[index][0][15:8] = ring_data[index][0][15:8] ^ 8'h5A;
              ring_err[index][0][1] = 1'b1;
              damages_sent++;
            end
          end
          // a data word that arrives as filler, so that lane loses a word
          if (lose_lane >= 0) begin
            ring_data[index][lose_lane] = {FLR, FLR};
            ring_ctrl[index][lose_lane] = 2'b11;
          end
          if (mark > 0) begin
            mark_valid[mark - 1] = 0;
            mark_time[mark - 1] = 0;
          end
        end else if (cut_now) begin
          // the frame was cut by Recovery while the set was chosen
          cut_now = 0;
          put_word(index, 1'b0, 8'h00, 8'h00, 2'b00);
          framer = F_GAP;
          framer_count = 1;
        end else if (!wants_burst() && frame.size() == 0) begin
          put_word(index, 1'b0, 8'h00, 8'h00, 2'b00);
          framer = F_OFF;
          framer_count = 0;
        end else begin
          put_word(index, 1'b1, FLR, FLR, 2'b11);
          // the errored symbol arrives as a wrong data byte, as from a failed 8b/10b decode
          if (filler_error_lane >= 0) begin
            for (int slot = 0; slot < 2; slot++) begin
              if (filler_error_flags[slot]) begin
                ring_data[index][filler_error_lane][8*slot +: 8] = 8'h5A;
                ring_ctrl[index][filler_error_lane][slot] = 1'b0;
              end
            end
            ring_err[index][filler_error_lane] = filler_error_flags;
            filler_error_lane = -1;
          end
        end
      end
    endcase
    lcmd_run = lcmd_set ? lcmd_run + 1 : 0;
    if (lcmd_run > lcmd_run_max) begin
      lcmd_run_max = lcmd_run;
    end
  endfunction

  // transmit lanes, each on its own clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      longint word;
      int index;
      logic burst;
      logic [15:0] data;
      logic [1:0] ctrl;
      logic [1:0] err;
      realtime edge_time;
      edge_time = $realtime;
      // the skew is given in gear 3 words and keeps its time at the lower gears, whose words are longer
      word = lane_count[lane] - longint'(skew[lane] >> (3 - gear));
      lane_count[lane]++;
      burst = 1'b0;
      data = 16'h0000;
      ctrl = 2'b00;
      err = 2'b00;
      if (word >= 0 && word > produced - RING + 8) begin
        while (produced <= word) begin
          produce_word();
        end
        index = int'(word % RING);
        burst = ring_burst[index];
        data = ring_data[index][lane];
        ctrl = ring_ctrl[index][lane];
        err = ring_err[index][lane];
        if (ring_mark[index] > 0) begin
          if (edge_time > mark_time[ring_mark[index] - 1]) begin
            mark_time[ring_mark[index] - 1] = edge_time;
          end
          mark_valid[ring_mark[index] - 1] = 1;
        end
      end
      lane_heard[lane] = (lane_burst[lane] ? lane_heard[lane] : 1'b1) && rx_gear == 2'(gear);
      lane_burst[lane] = burst;
      burst = burst && lane_heard[lane];
      burst_starting[lane] = burst && !tx_burst[lane];
      #(drive_delay);
      tx_burst[lane] = burst;
      tx_data[lane] = burst ? data : 16'h0000;
      tx_ctrl[lane] = burst ? ctrl : 2'b00;
      tx_err[lane] = burst ? err : 2'b00;
    end
  end

  initial begin
    phy_ready = '0;
    tx_burst = '0;
    tx_data = '0;
    tx_ctrl = '0;
    tx_err = '0;
    tx_hibern8 = 0;
    for (int i = 0; i < 8; i++) begin
      mark_valid[i] = 0;
      mark_time[i] = 0;
    end
  end

  // receive side

  // transmit PHY of the peer: prepare and sync of its own length on each lane
  int prepare_count[4];
  int prepare_length[4];
  logic [3:0] ready_next = 4'b0000;
  longint rx_word_index = 0;
  longint ready_index = 0;
  longint ready_low_index = 0;
  int ready_fall[4];

  typedef enum int {W_OFF, W_LEAD, W_ON} rx_word_state_t;
  rx_word_state_t rx_word_state = W_OFF;
  logic [15:0] rx_lfsr = 16'hFFFF;
  logic rx_burst_last = 0;
  logic rx_hibern8_last = 0;
  logic [1:0] rx_gear_last = 2'd3;
  bit rx_gear_known = 0;
  bit rx_heard = 0;
  realtime rx_last_edge = 0;
  realtime rx_launch = 0;

  parse_state_t parse_state = R_FRAME;
  int beat_position = 0;
  bit need_idle = 0;
  byte unsigned rx_bytes[$];
  int rx_count = 0;
  int rx_payload_length = 0;
  realtime rx_frame_launch = 0;
  ssic_packet rx_packet;
  bit rx_discard_payload = 0;
  bit rx_truncated = 0;
  symbol_t rx_ts_first[4];

  function automatic bit beat_is(input symbol_t beat[4], input logic [7:0] control);
    return beat[0] == k_symbol(control) && beat[1] == k_symbol(control) && beat[2] == k_symbol(control)
           && beat[3] == k_symbol(EPF);
  endfunction

  function automatic bit beat_is_idle(input symbol_t beat[4]);
    return beat[0] == 9'h000 && beat[1] == 9'h000 && beat[2] == 9'h000 && beat[3] == 9'h000;
  endfunction

  function automatic bit beat_has_k(input symbol_t beat[4]);
    return beat[0][8] || beat[1][8] || beat[2][8] || beat[3][8];
  endfunction

  function automatic void frame_ended();
    parse_state = R_FRAME;
    need_idle = beat_position == 0;
  endfunction

  function automatic void protocol_error(input string message);
    fail($sformatf("peer framing: %s (beat %0d of the set, state %0d)", message, beat_position, parse_state));
  endfunction

  // a frame that the peer ends at Recovery closes with an all-zero beat, and its burst then drains
  function automatic void truncate(input string what);
    if (trace) begin
      note($sformatf("%s ended by an all-zero beat", what));
    end
    if (parse_state == R_SDP || parse_state == R_END) begin
      frame_cut();
    end
    parse_state = R_FRAME;
    need_idle = 0;
    rx_truncated = 1;
  endfunction

  function automatic void parse_beat(input symbol_t beat[4]);
    if (rx_truncated) begin
      if (!beat_is_idle(beat)) begin
        protocol_error("a beat other than logical idle after a frame ended by an all-zero beat");
      end
      beat_position = 1 - beat_position;
      return;
    end
    case (parse_state)
      R_FRAME: begin
        if (need_idle) begin
          if (!beat_is_idle(beat)) begin
            protocol_error("set not completed with logical idle");
          end
          need_idle = 0;
        end else if (beat_position != 0) begin
          protocol_error("frame does not start on a set boundary");
        end else if (beat_is(beat, SHP)) begin
          parse_state = R_HEADER;
          rx_bytes.delete();
          rx_frame_launch = rx_launch;
        end else if (beat_is(beat, SLC)) begin
          parse_state = R_LCMD;
        end else if (beat[0] == k_symbol(COM)) begin
          parse_state = R_TS;
          rx_ts_first = beat;
        end else if (beat_is_idle(beat)) begin
          protocol_error("logical idle outside set completion");
        end else begin
          protocol_error($sformatf("no framing: %03h %03h %03h %03h", beat[0], beat[1], beat[2], beat[3]));
        end
      end

      R_HEADER: begin
        if (beat_has_k(beat)) begin
          protocol_error("control symbol inside a header");
        end
        for (int i = 0; i < 4; i++) begin
          rx_bytes.push_back(beat[i][7:0]);
        end
        if (rx_bytes.size() == 16) begin
          header_done();
        end
      end

      R_SDP: begin
        if (beat_is_idle(beat)) begin
          truncate("data packet header");
          beat_position = 1 - beat_position;
          return;
        end
        if (!beat_is(beat, SDP)) begin
          protocol_error("data packet header not followed by SDP");
        end
        parse_state = R_PAYLOAD;
        rx_bytes.delete();
        rx_count = (rx_payload_length + 4 + 3) / 4;
      end

      R_PAYLOAD: begin
        if (beat_has_k(beat)) begin
          protocol_error("control symbol inside a payload");
        end
        for (int i = 0; i < 4; i++) begin
          rx_bytes.push_back(beat[i][7:0]);
        end
        if (recover_in_payload > 0 && !rx_discard_payload && rx_bytes.size() >= 200 && lgoods_waiting() == 0
            && link_state == L_U0) begin
          recover_in_payload--;
          enter_recovery("testbench, in a received payload");
        end
        rx_count--;
        if (rx_count == 0) begin
          parse_state = R_END;
        end
      end

      R_END: begin
        if (beat_is(beat, END)) begin
          payload_done(0);
        end else if (beat_is(beat, EDB)) begin
          payload_done(1);
        end else if (beat_is_idle(beat)) begin
          truncate("payload");
          beat_position = 1 - beat_position;
          return;
        end else begin
          protocol_error("payload not closed by END");
        end
        frame_ended();
      end

      R_LCMD: begin
        logic [15:0] first;
        logic [15:0] second;
        if (beat_has_k(beat)) begin
          protocol_error("control symbol inside a link command");
        end
        first = {beat[1][7:0], beat[0][7:0]};
        second = {beat[3][7:0], beat[2][7:0]};
        frame_ended();
        if (beat_is_idle(beat)) begin
          truncate("link command");
        end else if (check11(first)) begin
          receive_lcmd(first[10:0], 1);
        end else if (check11(second)) begin
          receive_lcmd(second[10:0], 1);
        end else begin
          fail($sformatf("link command with both copies bad: %04h %04h", first, second));
        end
      end

      R_TS: begin
        logic [7:0] identifier;
        identifier = rx_ts_first[1][7:0];
        frame_ended();
        if (rx_ts_first[1][8] || rx_ts_first[2][8] || rx_ts_first[3][8] || beat_has_k(beat)
            || (identifier != TS1_ID && identifier != TS2_ID) || rx_ts_first[3][7:0] != identifier
            || beat[0][7:0] != identifier || beat[1][7:0] != identifier || beat[2][7:0] != identifier
            || beat[3][7:0] != identifier || rx_ts_first[2][7:0] < 1 || rx_ts_first[2][7:0] > 3) begin
          protocol_error("malformed training set");
        end
        receive_ts(identifier == TS2_ID, int'(rx_ts_first[2][7:0]));
      end

      default: begin
      end
    endcase
    beat_position = 1 - beat_position;
  endfunction

  function automatic void header_done();
    logic [95:0] dwords;
    logic [15:0] crc;
    logic [15:0] control_word;
    logic [2:0] sequence_number;
    bit good;
    ssic_packet packet;
    for (int i = 0; i < 12; i++) begin
      dwords[8*i +: 8] = rx_bytes[i];
    end
    crc = {rx_bytes[13], rx_bytes[12]};
    control_word = {rx_bytes[15], rx_bytes[14]};
    good = header_crc16(dwords) == crc && check11(control_word) && control_word[10:3] == 8'h00;
    sequence_number = control_word[2:0];
    rx_payload_length = header_length(dwords);
    if (trace) begin
      note($sformatf("received header %0d (DW0 %08h, length %0d) in %s", sequence_number, dwords[31:0],
                     is_data_header(dwords) ? rx_payload_length : 0, state_name(link_state)));
    end
    rx_discard_payload = 1;
    rx_packet = null;
    if (is_data_header(dwords)) begin
      parse_state = R_SDP;
    end else begin
      frame_ended();
    end

    if (link_state == L_RECOVERY && ts2_run >= 8) begin
      fail("header before the training completed here");
    end
    if (link_state != L_U0) begin
      return;
    end
    if (ignore_headers) begin
      return;
    end
    if (!good && crc == 16'h0000 && control_word == 16'h0000) begin
      parse_state = R_FRAME;
      truncate("header");
      return;
    end
    if (!good) begin
      if (!answer_bad_headers) begin
        fail($sformatf("header with a bad CRC-16 or link control word (DW0 %08h)", dwords[31:0]));
      end
      note("bad header, sending LBAD");
      ignore_headers = 1;
      lbad_sent++;
      queue_lcmd(lcmd_value(LC_LBAD, 4'd0), 0, 0ns);
      return;
    end
    if (corrupt_rx_header > 0) begin
      corrupt_rx_header--;
      note($sformatf("header %0d taken as bad, sending LBAD", sequence_number));
      ignore_headers = 1;
      lbad_sent++;
      queue_lcmd(lcmd_value(LC_LBAD, 4'd0), 0, 0ns);
      return;
    end
    if (drop_header > 0) begin
      drop_header--;
      note($sformatf("header %0d dropped as if lost", sequence_number));
      return;
    end
    if (sequence_number != rx_expected) begin
      if (!allow_recovery) begin
        fail($sformatf("header sequence %0d, expected %0d", sequence_number, rx_expected));
      end
      enter_recovery($sformatf("header sequence %0d, expected %0d", sequence_number, rx_expected));
      return;
    end

    if (credits_out <= 0) begin
      fail($sformatf("header %0d sent without a credit", sequence_number));
    end
    if (lgoods_waiting() >= 4) begin
      fail($sformatf("header %0d sent while four headers wait for their LGOOD", sequence_number));
    end
    credits_out--;
    credits_held++;
    rx_expected++;
    headers_accepted++;
    if (drop_lgood > 0) begin
      drop_lgood--;
      note($sformatf("LGOOD_%0d dropped", sequence_number));
    end else begin
      queue_lcmd(lcmd_value(LC_LGOOD, {1'b0, sequence_number}), 0, lgood_delay);
    end

    if (expected.size() == 0) begin
      fail($sformatf("header %0d (DW0 %08h) that was never sent", sequence_number, dwords[31:0]));
    end
    packet = expected.pop_front();
    if (packet.dwords !== dwords) begin
      fail($sformatf("header %0d is %024h, expected packet %0d %024h", sequence_number, dwords, packet.id,
                     packet.dwords));
    end
    if (is_data_header(dwords)) begin
      rx_packet = packet;
      rx_discard_payload = 0;
      if (rx_payload_length == 1024) begin
        data_header_times.push_back(rx_frame_launch);
      end
    end else begin
      release_credit();
    end
  endfunction

  function automatic int lgoods_waiting();
    int count;
    count = 0;
    foreach (lcmd_queue[i]) begin
      if (lcmd_queue[i].value[10:7] == LC_LGOOD) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void payload_done(input bit aborted);
    logic [31:0] crc_field;
    logic [31:0] state;
    int length;
    if (rx_discard_payload) begin
      return;
    end
    length = rx_payload_length;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      state = crc32_byte(state, rx_bytes[i]);
    end
    crc_field = {rx_bytes[length + 3], rx_bytes[length + 2], rx_bytes[length + 1], rx_bytes[length]};
    if (aborted) begin
      fail($sformatf("payload of packet %0d ended by EDB", rx_packet.id));
    end
    if (~state != crc_field) begin
      fail($sformatf("payload of packet %0d has a bad CRC-32 (%08h, expected %08h)", rx_packet.id, crc_field, ~state));
    end
    for (int i = length + 4; i < rx_bytes.size(); i++) begin
      if (rx_bytes[i] != 0) begin
        fail($sformatf("payload padding of packet %0d is not logical idle", rx_packet.id));
      end
    end
    if (rx_packet.payload.size() != length) begin
      fail($sformatf("payload of packet %0d has %0d bytes, expected %0d", rx_packet.id, length, rx_packet.payload.size()));
    end
    for (int i = 0; i < length; i++) begin
      if (rx_packet.payload[i] != rx_bytes[i]) begin
        fail($sformatf("payload of packet %0d byte %0d is %02h, expected %02h", rx_packet.id, i, rx_bytes[i],
                       rx_packet.payload[i]));
      end
    end
    rx_discard_payload = 1;
    release_credit();
  endfunction

  function automatic void frame_cut();
    if ((parse_state == R_SDP || parse_state == R_PAYLOAD || parse_state == R_END) && !rx_discard_payload) begin
      cut_received++;
      note($sformatf("payload of packet %0d cut by the end of the burst", rx_packet.id));
      rx_packet.expect_bad = 1;
      rx_discard_payload = 1;
      credits_held--;
    end
    parse_state = R_FRAME;
    need_idle = 0;
  endfunction

  function automatic void receive_ts(input bit ts2, input int ts_gear);
    peer_ts_gear = ts_gear;
    if (trace && (link_state != L_RECOVERY || ts_run == 0 || ts2 && ts2_run == 0)) begin
      note($sformatf("received TS%0d gear %0d in %s", ts2 ? 2 : 1, ts_gear, state_name(link_state)));
    end
    if (link_state == L_U0) begin
      if (ts2 && tolerate_ts2) begin
        return;
      end
      peer_recoveries++;
      if (!allow_recovery) begin
        fail("training set received in U0");
      end
      enter_recovery("training set received in U0");
    end
    if (link_state != L_RECOVERY) begin
      return;
    end
    ts_run++;
    ts2_run = ts2 ? ts2_run + 1 : 0;
    if (ts_run == 8) begin
      training_heard_at = $realtime;
    end
    if (ts2 && !ts2_seen) begin
      ts2_seen_at = $realtime;
    end
    if (ts2) begin
      last_ts2_received = $realtime;
    end
    ts2_seen = ts2_seen || ts2;
    if (ts2_run >= 8 && ts_gear == target_gear && target_gear != gear) begin
      peer_may_change = 1;
    end
  endfunction

  function automatic void receive_lcmd(input logic [10:0] value, input bit live);
    logic [3:0] subtype;
    realtime previous_lcmd;
    subtype = value[3:0];
    if (trace) begin
      note($sformatf("received %s in %s", lcmd_name(value), state_name(link_state)));
    end
    previous_lcmd = last_lcmd_received;
    if (live) begin
      last_lcmd_received = $realtime;
      if (log_lcmds) begin
        lcmds_logged.push_back(value);
      end
    end
    if (value[6:4] != 3'b000) begin
      fail($sformatf("link command %03h with nonzero bits [6:4]", value));
    end

    // commands still in flight from the peer's U0 are dropped here
    if (link_state == L_RECOVERY) begin
      if (ts2_run >= 8) begin
        deferred.push_back(value);
      end
      return;
    end
    if (link_state != L_U0) begin
      note($sformatf("%s ignored in %s", lcmd_name(value), state_name(link_state)));
      return;
    end
    tolerate_ts2 = 0;
    peer_in_u0 = 1;

    case (value[10:7])
      LC_LGOOD: begin
        receive_lgood(subtype[2:0]);
      end

      LC_LCRD: begin
        if (await_advertisement) begin
          fail($sformatf("LCRD_%c before the header sequence advertisement", 8'h41 + subtype));
        end
        if (int'(subtype) != credit_letter_in) begin
          fail($sformatf("LCRD_%c out of order, expected LCRD_%c", 8'h41 + subtype, 8'h41 + credit_letter_in));
        end
        credit_letter_in = (int'(subtype) + 1) % 4;
        credits++;
        if (credits > 4) begin
          fail("more than four credits held");
        end
      end

      LC_LRTY: begin
        lrty_received++;
        if (!ignore_headers) begin
          fail("LRTY without an LBAD");
        end
        ignore_headers = 0;
      end

      LC_LBAD: begin
        lbad_received++;
        if (!allow_lbad) begin
          fail("LBAD received");
        end
        queue_lcmd(lcmd_value(LC_LRTY, 4'd0), 0, 0ns);
        lcmd_queue.push_front(lcmd_queue.pop_back());
        replay_after_lrty = 1;
        replay_index = 0;
      end

      LC_LGO: begin
        if (subtype < 1 || subtype > 3) begin
          fail($sformatf("LGO_U%0d", subtype));
        end
        if (pm_state != P_NONE) begin
          fail("LGO during a power handshake");
        end
        if (ignore_lgo) begin
          note($sformatf("LGO_U%0d left unanswered", subtype));
        end else if (accept_lgo) begin
          queue_lcmd(lcmd_value(LC_LAU, 4'd0), 0, 0ns);
          pm_state = P_WAIT_LPMA;
          pm_target = int'(subtype);
        end else begin
          queue_lcmd(lcmd_value(LC_LXU, 4'd0), 0, 0ns);
        end
      end

      LC_LAU: begin
        if (pm_state != P_WAIT_ANSWER) begin
          fail("LAU without an LGO");
        end
        queue_lcmd(lcmd_value(LC_LPMA, 4'd0), 0, 0ns);
      end

      LC_LXU: begin
        lxu_received++;
        if (pm_state != P_WAIT_ANSWER) begin
          fail("LXU without an LGO");
        end
        pm_state = P_NONE;
      end

      LC_LPMA: begin
        if (pm_state != P_WAIT_LPMA) begin
          fail("LPMA without an LAU");
        end
        pm_state = P_ENTER;
      end

      LC_LUP, LC_LDN: begin
        ldn_received++;
        if (live && peer_in_u0 && check_keepalive && previous_lcmd > 0
            && $realtime - previous_lcmd < 0.9 * peer_keepalive_time) begin
          fail($sformatf("keep-alive %s %0.0f ps after the previous link command", lcmd_name(value),
                         ($realtime - previous_lcmd) / 1ps));
        end
      end

      default: begin
        fail($sformatf("unknown link command %03h", value));
      end
    endcase
  endfunction

  function automatic void receive_lgood(input logic [2:0] number);
    int acknowledged;
    logic [2:0] oldest;
    void'(live_ack_sample(number));
    if (await_advertisement) begin
      oldest = retry.size() > 0 ? retry[0].sequence_number : tx_sequence;
      acknowledged = int'(3'(number + 3'd1 - oldest));
      if (acknowledged > retry.size()) begin
        fail($sformatf("advertised LGOOD_%0d acknowledges %0d headers, %0d are outstanding", number, acknowledged,
                       retry.size()));
      end
      for (int i = 0; i < acknowledged; i++) begin
        if (retry[0].was_cut) begin
          retry[0].expect_bad = 1;
        end
        void'(retry.pop_front());
        void'(retry_sent_at.pop_front());
      end
      foreach (retry[i]) begin
        retry[i].was_cut = 0;
      end
      await_advertisement = 0;
      replay_index = 0;
      note($sformatf("peer advertised LGOOD_%0d, %0d headers to resend", number, retry.size()));
      return;
    end
    if (retry.size() == 0 || retry[0].sequence_number != number) begin
      if (!allow_recovery) begin
        fail($sformatf("LGOOD_%0d, oldest outstanding header is %s", number,
                       retry.size() > 0 ? $sformatf("%0d", retry[0].sequence_number) : "none"));
      end
      enter_recovery($sformatf("unexpected LGOOD_%0d", number));
      return;
    end
    void'(retry.pop_front());
    void'(retry_sent_at.pop_front());
    if (replay_index > 0) begin
      replay_index--;
    end
  endfunction

  function automatic bit live_ack_sample(input logic [2:0] number);
    realtime latency;
    if (await_advertisement || !mark_valid[number]) begin
      return 0;
    end
    latency = rx_launch - mark_time[number];
    mark_valid[number] = 0;
    if (latency > ack_latency) begin
      ack_latency = latency;
    end
    ack_samples++;
    return 1;
  endfunction

  // receive lanes, all on the peer's transmit word clock
  always @(posedge rx_clk) begin
    rx_launch = rx_last_edge;
    rx_last_edge = $realtime;
    rx_word_index++;
    if (rx_enabled) begin
      receive_word();
    end else begin
      rx_gear_known = 0;
      ready_next = 4'b0000;
    end
    #(drive_delay);
    phy_ready = ready_next | ready_force;
  end

  function automatic void receive_word();
    logic burst;
    logic hibern8;
    symbol_t symbols[8];
    symbol_t beat[4];
    logic [7:0] key;
    bit filler;
    bit marker;
    bit any_filler;
    burst = rx_burst[0];
    hibern8 = rx_hibern8[0];
    if (rx_burst != {4{burst}}) begin
      fail($sformatf("lanes disagree on burst (%b)", rx_burst));
    end
    if (rx_hibern8 != {4{hibern8}}) begin
      fail($sformatf("lanes disagree on hibernate (%b)", rx_hibern8));
    end
    if (burst && hibern8) begin
      fail("hibernate requested during a burst");
    end

    if (trace && (burst != rx_burst_last || hibern8 != rx_hibern8_last)) begin
      note($sformatf("peer burst %b hibernate %b", burst, hibern8));
    end
    // in Recovery the peer may hibernate once it can have agreed a gear change, which a lone reset here does not
    // take back, or when it returns to gear 3 from a gear at which nothing reached this side
    if (hibern8 && !rx_hibern8_last) begin
      if (!(link_state == L_U2 || link_state == L_U3 || link_state == L_GEAR
            || (link_state == L_RECOVERY && (peer_may_change || rx_gear != 2'(gear))))) begin
        fail($sformatf("hibernate requested in %s", state_name(link_state)));
      end
    end
    rx_hibern8_last = hibern8;
    // compare enabled words only, because the last word before rx_enabled can be
    // sampled on the same edge that first resets rmmi_tx_gear
    if (rx_gear_known && rx_gear != rx_gear_last && rx_hibern8 != 4'b1111) begin
      fail($sformatf("gear changed from %0d to %0d outside hibernate (hibernate %b)", rx_gear_last, rx_gear,
                     rx_hibern8));
    end
    rx_gear_last = rx_gear;
    rx_gear_known = 1;

    // the receiver loses a burst whose gear leaves its own
    if (rx_heard && rx_gear != 2'(gear)) begin
      note($sformatf("peer burst lost, its gear %0d against own gear %0d", rx_gear, gear));
      if (parse_state != R_FRAME) begin
        frame_cut();
      end
      rx_heard = 0;
    end

    if (burst && !rx_burst_last) begin
      if (phy_ready != 4'b0000 || rx_word_index < ready_low_index + 2) begin
        fail($sformatf("burst started while the PHY ready was high (ready %b, low since word %0d, burst at word %0d)",
                       phy_ready, ready_low_index, rx_word_index));
      end
      rx_word_state = W_LEAD;
      for (int lane = 0; lane < 4; lane++) begin
        prepare_count[lane] = 0;
        prepare_length[lane] = $urandom_range(prepare_min, prepare_max);
      end
      rx_heard = rx_gear == 2'(gear);
      if (!rx_heard) begin
        note($sformatf("peer burst not received, its gear %0d against own gear %0d", rx_gear, gear));
      end else if (link_state == L_U1 || link_state == L_U2 || link_state == L_U3 || link_state == L_GEAR) begin
        wake("peer started a burst");
      end
    end

    // each PHY lowers its ready a few words after the burst ends
    if (!burst) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_burst_last) begin
          ready_fall[lane] = $urandom_range(0, ready_fall_max);
        end
        if (ready_next[lane] && ready_fall[lane] == 0) begin
          ready_next[lane] = 1'b0;
          ready_low_index = rx_word_index;
        end else if (ready_fall[lane] > 0) begin
          ready_fall[lane]--;
        end
      end
    end
    if (burst && rx_word_state == W_LEAD) begin
      for (int lane = 0; lane < 4; lane++) begin
        prepare_count[lane]++;
        if (prepare_count[lane] >= prepare_length[lane] && !ready_next[lane]) begin
          ready_next[lane] = 1'b1;
          ready_index = rx_word_index;
        end
      end
    end
    if (!burst && rx_burst_last) begin
      if (rx_word_state == W_LEAD && !allow_false_burst) begin
        fail("burst ended before its MK0 word");
      end
      if (rx_word_state == W_ON && rx_heard) begin
        if (parse_state != R_FRAME) begin
          frame_cut();
        end
        if (link_state == L_U0 && !allow_recovery && pm_state == P_NONE) begin
          fail("peer ended its burst in U0");
        end
      end
      rx_heard = 0;
      rx_word_state = W_OFF;
    end
    rx_burst_last = burst;

    if (burst) begin
      any_filler = 0;
      filler = 1;
      marker = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_ctrl[lane] != 2'b11 || rx_data[lane] != {FLR, FLR}) begin
          filler = 0;
        end
        if (rx_ctrl[lane] != 2'b11 || rx_data[lane] != {COM, COM}) begin
          marker = 0;
        end
        if ((rx_ctrl[lane][0] && rx_data[lane][7:0] == FLR) || (rx_ctrl[lane][1] && rx_data[lane][15:8] == FLR)) begin
          any_filler = 1;
        end
      end
      if (any_filler && !filler) begin
        fail("filler not on whole words of all lanes");
      end

      case (rx_word_state)
        W_LEAD: begin
          if (marker) begin
            if (phy_ready != 4'b1111 || rx_word_index < ready_index + 2) begin
              fail($sformatf("MK0 before the PHY was ready (ready %b since word %0d, MK0 at word %0d)", phy_ready,
                             ready_index, rx_word_index));
            end
            // two edges after the last ready rose, seen here one word later
            if (marker_delay > 0 && rx_word_index != ready_index + marker_delay) begin
              fail($sformatf("MK0 at word %0d, expected at word %0d (ready since word %0d)", rx_word_index,
                             ready_index + marker_delay, ready_index));
            end
            rx_word_state = W_ON;
            rx_lfsr = 16'hFFFF;
            rx_truncated = 0;
            parse_state = R_FRAME;
            beat_position = 0;
            need_idle = 0;
          end else if (filler) begin
            if (phy_ready == 4'b1111 && rx_word_index > ready_index + 8) begin
              fail($sformatf("no MK0 %0d words after every lane was ready", rx_word_index - ready_index));
            end
          end else begin
            fail("word before MK0 that is not filler");
          end
        end

        W_ON: begin
          if (marker) begin
            fail("MK0 inside a burst");
          end
          if (!filler && rx_heard) begin
            for (int i = 0; i < 8; i++) begin
              symbols[i] = {rx_ctrl[i % 4][i / 4], rx_data[i % 4][8 * (i / 4) +: 8]};
              key = scrambler_key(rx_lfsr);
              if (!symbols[i][8]) begin
                symbols[i][7:0] = symbols[i][7:0] ^ key;
              end
            end
            for (int half = 0; half < 2; half++) begin
              for (int i = 0; i < 4; i++) begin
                beat[i] = symbols[4 * half + i];
              end
              parse_beat(beat);
            end
          end
        end

        default: begin
        end
      endcase
    end
  endfunction

  // timers
  always @(posedge time_clk) begin
    if (link_state == L_GEAR && tx_hibern8 && $realtime >= gear_wake_at) begin
      wake("gear change done");
    end
    // training that has not ended after the U0 recovery period starts Recovery again with a new burst, at a
    // gear other than 3 by way of a return to gear 3
    if (link_state == L_RECOVERY && $realtime - training_since > recovery_time) begin
      if (gear != 3) begin
        return_gear();
      end else begin
        enter_recovery("training not ended within the U0 recovery period");
      end
    end
    if (link_state == L_RECOVERY && $realtime - training_since > training_limit) begin
      fail("training did not complete");
    end
    if (link_state == L_U0 && retry.size() > 0 && replay_index > 0 && $realtime - retry_sent_at[0] > pending_time) begin
      if (!allow_recovery) begin
        fail($sformatf("no LGOOD for header %0d", retry[0].sequence_number));
      end
      enter_recovery("pending-header timer");
    end
    if (link_state == L_U0 && credits == 0 && send_queue.size() > 0 && !hold_tx && !await_advertisement
        && $realtime - credit_wait_since > credit_time) begin
      if (!allow_recovery) begin
        fail("no credit within the credit period");
      end
      enter_recovery("credit timer");
    end
    if (link_state == L_U0 && peer_in_u0 && check_keepalive && $realtime - last_lcmd_received > peer_keepalive_time + 1000ns) begin
      fail($sformatf("no link command received for %0.0f ps", ($realtime - last_lcmd_received) / 1ps));
    end
  end

  function automatic void return_gear();
    gear_returns++;
    hibernate_gear = 3;
    link_state = L_GEAR;
    gear_wake_at = $realtime + hibernate_time;
    note($sformatf("training at gear %0d not ended, returning to gear 3, hibernating", gear));
  endfunction

  // reference vectors of the model

  logic [16:0] vector_short[4096];
  logic [128:0] vector_wide[4096];
  logic [128:0] vector_record[1];
  logic [31:0] crc32_seen[$];

  function automatic int load_short(input string file);
    int count;
    for (int i = 0; i < 4096; i++) begin
      vector_short[i] = 17'h1FFFF;
    end
    $readmemh(file, vector_short);
    count = 0;
    while (count < 4096 && vector_short[count] != 17'h1FFFF) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no vectors read from %s", file));
    end
    return count;
  endfunction

  function automatic int load_wide(input string file);
    int count;
    for (int i = 0; i < 4096; i++) begin
      vector_wide[i] = {1'b1, 128'h0};
    end
    $readmemh(file, vector_wide);
    count = 0;
    while (count < 4096 && !vector_wide[count][128]) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no vectors read from %s", file));
    end
    return count;
  endfunction

  function automatic logic [127:0] load_record(input string file);
    vector_record[0] = {1'b1, 128'h0};
    $readmemh(file, vector_record);
    if (vector_record[0][128]) begin
      fail($sformatf("no record read from %s", file));
    end
    return vector_record[0][127:0];
  endfunction

  // scramble and stripe the frame queue from a burst start and compare with the model's FIFO entries
  function automatic void compare_lanes(input string file);
    int count;
    logic [15:0] lfsr;
    logic [7:0] key;
    logic [79:0] entry;
    symbol_t symbols[8];
    count = load_wide(file);
    if (frame.size() != 8 * count) begin
      fail($sformatf("%s holds %0d sets, the partner built %0d symbols", file, count, frame.size()));
    end
    lfsr = 16'hFFFF;
    for (int set = 0; set < count; set++) begin
      for (int i = 0; i < 8; i++) begin
        symbols[i] = frame.pop_front();
        key = scrambler_key(lfsr);
        if (!symbols[i][8]) begin
          symbols[i][7:0] = symbols[i][7:0] ^ key;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        entry[20*lane +: 20] = {2'b00, symbols[lane + 4][8], symbols[lane][8], symbols[lane + 4][7:0], symbols[lane][7:0]};
      end
      if (entry !== vector_wide[set][79:0]) begin
        fail($sformatf("%s set %0d: partner %020h, model %020h", file, set, entry, vector_wide[set][79:0]));
      end
    end
  endfunction

  function automatic void check_reference(input string folder);
    int count;
    int words;
    logic [31:0] state;
    logic [15:0] lfsr;
    logic [7:0] key;
    logic [127:0] record;
    ssic_packet packet;
    int lengths[6] = '{0, 1, 2, 3, 4, 1024};

    count = load_short({folder, "/crc5.hex"});
    if (count != 2048) begin
      fail("crc5.hex does not hold 2048 words");
    end
    for (int value = 0; value < 2048; value++) begin
      if (protect11(11'(value)) != vector_short[value][15:0]) begin
        fail($sformatf("CRC-5 of %03h: partner %04h, model %04h", value, protect11(11'(value)), vector_short[value][15:0]));
      end
    end

    count = load_wide({folder, "/crc16.hex"});
    for (int i = 0; i < count; i++) begin
      if (header_crc16(vector_wide[i][95:0]) != vector_wide[i][111:96]) begin
        fail($sformatf("CRC-16 case %0d: partner %04h, model %04h", i, header_crc16(vector_wide[i][95:0]), vector_wide[i][111:96]));
      end
    end

    words = load_wide({folder, "/crc32_words.hex"});
    crc32_seen.delete();
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < words; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (vector_wide[i][32 + b]) begin
          state = crc32_byte(state, vector_wide[i][8*b +: 8]);
        end
      end
      if (vector_wide[i][36]) begin
        crc32_seen.push_back(~state);
        state = 32'hFFFF_FFFF;
      end
    end
    count = load_wide({folder, "/crc32_results.hex"});
    if (count != crc32_seen.size()) begin
      fail($sformatf("crc32_results.hex holds %0d results for %0d cases", count, crc32_seen.size()));
    end
    for (int i = 0; i < count; i++) begin
      if (crc32_seen[i] != vector_wide[i][31:0]) begin
        fail($sformatf("CRC-32 case %0d: partner %08h, model %08h", i, crc32_seen[i], vector_wide[i][31:0]));
      end
    end

    count = load_short({folder, "/scrambler_key.hex"});
    lfsr = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      key = scrambler_key(lfsr);
      if (key != vector_short[i][7:0]) begin
        fail($sformatf("scrambler key %0d: partner %02h, model %02h", i, key, vector_short[i][7:0]));
      end
    end

    frame.delete();
    record = load_record({folder, "/header_record.hex"});
    packet = new(-1);
    packet.dwords = record[95:0];
    packet.sequence_number = record[114:112];
    if (packet.record() !== record) begin
      fail($sformatf("header record: partner %032h, model %032h", packet.record(), record));
    end
    push_packet_frame(packet, 0);
    while (frame.size() % 8 != 0) begin
      frame.push_back(d_symbol(8'h00));
    end
    compare_lanes({folder, "/header_lanes.hex"});

    foreach (lengths[n]) begin
      record = load_record($sformatf("%s/data_%0d_record.hex", folder, lengths[n]));
      packet = new(-1);
      packet.dwords = record[95:0];
      packet.sequence_number = record[114:112];
      if (packet.record() !== record) begin
        fail($sformatf("data %0d record: partner %032h, model %032h", lengths[n], packet.record(), record));
      end
      words = load_wide($sformatf("%s/data_%0d_payload.hex", folder, lengths[n]));
      for (int i = 0; i < words; i++) begin
        for (int b = 0; b < 4; b++) begin
          if (vector_wide[i][32 + b]) begin
            packet.payload.push_back(vector_wide[i][8*b +: 8]);
          end
        end
      end
      if (packet.length() != lengths[n] || packet.payload.size() != lengths[n]) begin
        fail($sformatf("data %0d vectors are inconsistent", lengths[n]));
      end
      push_packet_frame(packet, 0);
      while (frame.size() % 8 != 0) begin
        frame.push_back(d_symbol(8'h00));
      end
      compare_lanes($sformatf("%s/data_%0d_lanes.hex", folder, lengths[n]));
    end

    count = load_short({folder, "/lcmd.hex"});
    for (int i = 0; i < count; i++) begin
      push_lcmd_frame(vector_short[i][10:0], 0);
      if (!check11(vector_short[i][15:0])) begin
        fail($sformatf("link command %04h fails its own CRC-5", vector_short[i][15:0]));
      end
    end
    compare_lanes({folder, "/lcmd_lanes.hex"});
    for (int i = 0; i < 6; i++) begin
      push_ts_frame(i < 3 ? TS1_ID : TS2_ID, i % 3 + 1);
    end
    compare_lanes({folder, "/ts_lanes.hex"});

    frame.delete();
    frame_is_packet = 0;
    frame_packet = null;
    frame_mark_set = -1;
    frame_cut_set = -1;
    last_lcmd_sent = 0;
    note("CRC-5, CRC-16, CRC-32, scrambler and lane vectors of the reference model match");
  endfunction

  // requests from the testbench

  function automatic void start();
    enter_recovery("link enabled");
  endfunction

  function automatic void request_power(input int target);
    if (link_state != L_U0 || pm_state != P_NONE) begin
      fail($sformatf("power request in %s", state_name(link_state)));
    end
    pm_state = P_WAIT_ANSWER;
    pm_target = target;
    queue_lcmd(lcmd_value(LC_LGO, 4'(target)), 0, 0ns);
  endfunction

  function automatic void send_lcmd(input logic [10:0] value, input int fault);
    queue_lcmd(value, fault, 0ns);
  endfunction

  function automatic void fault_lcmd(input logic [3:0] class_type, input int faults);
    lcmd_framing_t entry;
    entry.class_type = class_type;
    entry.faults = faults;
    lcmd_framing.push_back(entry);
  endfunction

  // packets that a fault at the peer's receiver may damage: any delivered byte may be wrong
  function automatic void expose_in_flight();
    ssic_packet packets[$];
    packets = retry;
    if (frame_is_packet && frame_packet != null) begin
      packets.push_back(frame_packet);
    end
    for (int i = 0; i < send_queue.size() && i < 2; i++) begin
      packets.push_back(send_queue[i]);
    end
    foreach (packets[i]) begin
      packets[i].may_be_bad = 1;
      packets[i].intact_bytes = 0;
      packets[i].exact_bytes = -1;
    end
  endfunction

  // a forced ready is driven from the next edge on, like the PHY's own
  function automatic void force_ready(input logic [3:0] value);
    if (value == 4'b0000 && ready_force != 4'b0000) begin
      ready_low_index = rx_word_index + 1;
    end
    ready_force = value;
  endfunction

  function automatic void send_extra_credit();
    queue_credit(0ns);
  endfunction

  function automatic void send_credit_out_of_order();
    queue_lcmd(lcmd_value(LC_LCRD, 4'((credit_letter_out + 1) % 4)), 0, 0ns);
  endfunction

  function automatic void force_recovery();
    enter_recovery("testbench request");
  endfunction

  function automatic void return_one_credit();
    if (credits_owed > 0) begin
      credits_owed--;
      credits_out++;
      queue_credit(0ns);
    end
  endfunction

  function automatic void return_credits();
    hold_credits = 0;
    return_owed_credits();
  endfunction

  function automatic void error_on_filler(input int lane, input logic [1:0] flags);
    filler_error_lane = lane;
    filler_error_flags = flags;
  endfunction

  function automatic void error_on_marker(input int lane, input int slot = 1);
    marker_error_lane = lane;
    marker_error_slot = slot;
  endfunction

  function automatic void lose_word(input int lane);
    lose_word_lane = lane;
  endfunction

  // a corrupted filler word on one lane just ahead of the next header, or of the next link command of a class and type
  function automatic void extra_word_ahead(input int lane, input int class_type = -1, input int distance = 1);
    ahead_word_lane = lane;
    ahead_word_lcmd = class_type;
    ahead_word_distance = distance;
  endfunction

  function automatic void damage(input int class_type, input int set, input int place, input int way,
                                 input int filler_after = 0, input bit aim = 0);
    damage_t entry;
    entry.class_type = class_type;
    entry.set = set;
    entry.place = place;
    entry.way = way;
    entry.filler_after = filler_after;
    entry.aim = aim;
    damages.push_back(entry);
  endfunction

  function automatic void extra_word(input int lane, input int parity = -1);
    extra_word_lane = lane;
    extra_word_parity = parity;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && retry.size() == 0 && frame.size() == 0 && lcmd_queue.size() == 0;
  endfunction

endmodule

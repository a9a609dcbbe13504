module galliwasp #(
  parameter int EB_DEPTH = 20
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_wclk,
  input  logic         tx_rst_n,
  input  logic         rx_wclk0,
  input  logic         rx_wclk1,
  input  logic         rx_wclk2,
  input  logic         rx_wclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  input  logic [15:0]  rmmi_rx_data0,
  input  logic [15:0]  rmmi_rx_data1,
  input  logic [15:0]  rmmi_rx_data2,
  input  logic [15:0]  rmmi_rx_data3,
  input  logic [1:0]   rmmi_rx_ctrl0,
  input  logic [1:0]   rmmi_rx_ctrl1,
  input  logic [1:0]   rmmi_rx_ctrl2,
  input  logic [1:0]   rmmi_rx_ctrl3,
  input  logic [1:0]   rmmi_rx_err0,
  input  logic [1:0]   rmmi_rx_err1,
  input  logic [1:0]   rmmi_rx_err2,
  input  logic [1:0]   rmmi_rx_err3,
  input  logic         rmmi_rx_burst0,
  input  logic         rmmi_rx_burst1,
  input  logic         rmmi_rx_burst2,
  input  logic         rmmi_rx_burst3,

  output logic [15:0]  rmmi_tx_data0,
  output logic [15:0]  rmmi_tx_data1,
  output logic [15:0]  rmmi_tx_data2,
  output logic [15:0]  rmmi_tx_data3,
  output logic [1:0]   rmmi_tx_ctrl0,
  output logic [1:0]   rmmi_tx_ctrl1,
  output logic [1:0]   rmmi_tx_ctrl2,
  output logic [1:0]   rmmi_tx_ctrl3,
  output logic         rmmi_tx_burst0,
  output logic         rmmi_tx_burst1,
  output logic         rmmi_tx_burst2,
  output logic         rmmi_tx_burst3,
  output logic         rmmi_tx_hibern80,
  output logic         rmmi_tx_hibern81,
  output logic         rmmi_tx_hibern82,
  output logic         rmmi_tx_hibern83,
  input  logic         rmmi_tx_ready0,
  input  logic         rmmi_tx_ready1,
  input  logic         rmmi_tx_ready2,
  input  logic         rmmi_tx_ready3,
  output logic [1:0]   rmmi_tx_gear,

  input  logic         up_txh_valid,
  output logic         up_txh_ready,
  input  logic [127:0] up_txh_data,
  input  logic         up_txd_tvalid,
  output logic         up_txd_tready,
  input  logic [31:0]  up_txd_tdata,
  input  logic [3:0]   up_txd_tkeep,
  input  logic         up_txd_tlast,

  output logic         up_rxh_valid,
  input  logic         up_rxh_ready,
  output logic [127:0] up_rxh_data,
  output logic         up_rxd_tvalid,
  input  logic         up_rxd_tready,
  output logic [31:0]  up_rxd_tdata,
  output logic [3:0]   up_rxd_tkeep,
  output logic         up_rxd_tlast,
  output logic         up_rxd_tuser,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  // lane ports as vectors
  logic [3:0]        rx_wclk;
  logic [3:0]        rx_rst_n;
  logic [3:0][15:0]  rx_data;
  logic [3:0][1:0]   rx_ctrl;
  logic [3:0][1:0]   rx_err;
  logic [3:0]        rx_burst;
  logic [3:0][15:0]  tx_data;
  logic [3:0][1:0]   tx_ctrl;
  logic [3:0]        tx_burst;
  logic [3:0]        tx_hibern8;
  logic [3:0]        tx_ready;

  assign rx_wclk = {rx_wclk3, rx_wclk2, rx_wclk1, rx_wclk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rmmi_rx_data3, rmmi_rx_data2, rmmi_rx_data1, rmmi_rx_data0};
  assign rx_ctrl = {rmmi_rx_ctrl3, rmmi_rx_ctrl2, rmmi_rx_ctrl1, rmmi_rx_ctrl0};
  assign rx_err = {rmmi_rx_err3, rmmi_rx_err2, rmmi_rx_err1, rmmi_rx_err0};
  assign rx_burst = {rmmi_rx_burst3, rmmi_rx_burst2, rmmi_rx_burst1, rmmi_rx_burst0};
  assign tx_ready = {rmmi_tx_ready3, rmmi_tx_ready2, rmmi_tx_ready1, rmmi_tx_ready0};

  assign {rmmi_tx_data3, rmmi_tx_data2, rmmi_tx_data1, rmmi_tx_data0} = tx_data;
  assign {rmmi_tx_ctrl3, rmmi_tx_ctrl2, rmmi_tx_ctrl1, rmmi_tx_ctrl0} = tx_ctrl;
  assign {rmmi_tx_burst3, rmmi_tx_burst2, rmmi_tx_burst1, rmmi_tx_burst0} = tx_burst;
  assign {rmmi_tx_hibern83, rmmi_tx_hibern82, rmmi_tx_hibern81, rmmi_tx_hibern80} = tx_hibern8;

  // scan chains are stitched after placement
  assign scan_out = 13'd0;

  // resets
  logic       core_reset_n;
  logic       core_reset;
  logic       tx_reset_n;
  logic [3:0] lane_reset_n;

  reset_sync core_reset_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  reset_sync tx_reset_sync (
    .clk(tx_wclk),
    .reset_n_in(tx_rst_n),
    .test_mode(test_mode),
    .reset_n(tx_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // regional clocks
  logic rx_clk;
  logic tx_clk;
  logic buf_clk;
  logic rx_clock_enable;
  logic tx_clock_enable;
  logic buf_clock_enable;
  logic buf_closing;

  // no RX or TX unit drives a port ready, so their closing flags are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_closing;
  logic tx_closing;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate rx_gate (
    .clk(core_clk),
    .enable(rx_clock_enable),
    .test_enable(test_mode),
    .gated_clk(rx_clk)
  );

  clock_gate tx_gate (
    .clk(core_clk),
    .enable(tx_clock_enable),
    .test_enable(test_mode),
    .gated_clk(tx_clk)
  );

  clock_gate buf_gate (
    .clk(core_clk),
    .enable(buf_clock_enable),
    .test_enable(test_mode),
    .gated_clk(buf_clk)
  );

  // receive lanes
  // a word carries its place in the burst, and the deskew compares words up to
  // EB_DEPTH places apart (its wait limit and the lane skew at the gear 3 word
  // time), so the count must tell 2 x EB_DEPTH + 1 places apart
  localparam int COUNT_BITS = $clog2(2 * EB_DEPTH + 1);
  localparam int WORD_BITS = COUNT_BITS + 21;

  logic [3:0]                lane_word_valid;
  logic [3:0][WORD_BITS-1:0] lane_word;
  logic [3:0]                lane_word_burst;
  logic [3:0]                buffer_valid;
  logic [3:0][WORD_BITS-1:0] buffer_word;
  logic [3:0]                buffer_take;
  logic [3:0]                buffer_flushing;
  logic [3:0]                rx_lane_burst;
  logic [3:0]                lane_reset_seen;

  for (genvar i = 0; i < 4; i++) begin : lane
    reset_sync reset_sync (
      .clk(rx_wclk[i]),
      .reset_n_in(rx_rst_n[i]),
      .test_mode(test_mode),
      .reset_n(lane_reset_n[i])
    );

    lane_rx #(
      .COUNT_BITS(COUNT_BITS)
    ) receive (
      .clk(rx_wclk[i]),
      .reset_n(lane_reset_n[i]),
      .rmmi_rx_data(rx_data[i]),
      .rmmi_rx_ctrl(rx_ctrl[i]),
      .rmmi_rx_err(rx_err[i]),
      .rmmi_rx_burst(rx_burst[i]),
      .word_valid(lane_word_valid[i]),
      .word(lane_word[i]),
      .word_burst(lane_word_burst[i])
    );

    elastic_buffer #(
      .EB_DEPTH(EB_DEPTH),
      .WORD_BITS(WORD_BITS)
    ) buffer (
      .write_clk(rx_wclk[i]),
      .write_reset_n(lane_reset_n[i]),
      .write_valid(lane_word_valid[i]),
      .write_word(lane_word[i]),
      .write_burst(lane_word_burst[i]),
      .read_clk(rx_clk),
      .read_reset_n(core_reset_n),
      .read_valid(buffer_valid[i]),
      .read_word(buffer_word[i]),
      .read_take(buffer_take[i]),
      .read_flushing(buffer_flushing[i]),
      .core_clk(core_clk),
      .lane_burst(rx_lane_burst[i]),
      .lane_reset_seen(lane_reset_seen[i])
    );
  end

  // deskew and descrambler
  logic        deskew_valid;
  logic [31:0] deskew_data;
  logic [3:0]  deskew_k;
  logic [3:0]  deskew_err;
  logic        deskew_start;
  logic        deskew_error;
  logic        deskew_aligned;
  logic        deskew_busy;

  deskew #(
    .EB_DEPTH(EB_DEPTH),
    .COUNT_BITS(COUNT_BITS)
  ) deskew (
    .clk(rx_clk),
    .reset_n(core_reset_n),
    .lane_valid(buffer_valid),
    .lane_word(buffer_word),
    .lane_flushing(buffer_flushing),
    .lane_take(buffer_take),
    .beat_valid(deskew_valid),
    .beat_data(deskew_data),
    .beat_k(deskew_k),
    .beat_err(deskew_err),
    .beat_start(deskew_start),
    .deskew_error(deskew_error),
    .deskew_aligned(deskew_aligned),
    .deskew_busy(deskew_busy)
  );

  logic        rx_beat_valid;
  logic [31:0] rx_beat_data;
  logic [3:0]  rx_beat_k;
  logic [3:0]  rx_beat_err;
  logic        rx_beat_start;

  descrambler descrambler (
    .clk(rx_clk),
    .reset_n(core_reset_n),
    .beat_valid(deskew_valid),
    .beat_data(deskew_data),
    .beat_k(deskew_k),
    .beat_err(deskew_err),
    .beat_start(deskew_start),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_k(rx_beat_k),
    .rx_beat_err(rx_beat_err),
    .rx_beat_start(rx_beat_start)
  );

  // receive link layer
  logic             link_u0;
  logic             link_recovery;
  logic             rx_lcmd_req;
  logic [10:0]      rx_lcmd;
  logic             rx_lcmd_ack;
  logic [2:0]       rx_seq_accepted;
  logic [2:0]       lgood_sent_seq;
  logic             lbad_req;
  logic             lbad_ack;
  logic [2:0]       lcrd_allow_count;
  logic [2:0]       lcrd_sent_count;
  logic             rx_ts1;
  logic             rx_ts2;
  logic [1:0]       rx_ts_gear;
  logic [1:0]       rx_lgo;
  logic             rx_lgo_valid;
  logic             rx_lau;
  logic             rx_lxu;
  logic             rx_lpma;
  logic             link_error;
  logic             lcmd_received;
  logic             count_header_crc;
  logic             count_payload_crc;
  logic             count_lcmd_crc;
  logic             count_sequence;
  logic [2:0]       count_lane_error;
  logic             rx_busy;
  logic [2:0]       rx_credits_outstanding;

  logic             rxq_write_enable;
  logic [5:0]       rxq_write_address;
  logic [127:0]     rxq_write_data;
  logic [6:0]       rxq_write_pointer;
  logic [6:0]       rxq_read_pointer;
  logic             rxq_read_enable;
  logic [5:0]       rxq_read_address;
  logic [127:0]     rxq_read_data;
  logic [3:0]       rxb_write_enable;
  logic [6:0]       rxb_write_address;
  logic [63:0]      rxb_write_data;
  logic [2:0]       rxb_filled_count;
  logic [3:0][10:0] rxb_length;
  logic [3:0]       rxb_bad;
  logic [2:0]       rxb_release_count;
  logic [3:0]       rxb_read_enable;
  logic [6:0]       rxb_read_address;
  logic [3:0][63:0] rxb_read_data;

  link_rx link_rx (
    .clk(rx_clk),
    .reset(core_reset),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_k(rx_beat_k),
    .rx_beat_err(rx_beat_err),
    .rx_beat_start(rx_beat_start),
    .link_u0(link_u0),
    .link_recovery(link_recovery),
    .rx_lcmd_req(rx_lcmd_req),
    .rx_lcmd(rx_lcmd),
    .rx_lcmd_ack(rx_lcmd_ack),
    .rx_seq_accepted(rx_seq_accepted),
    .lbad_req(lbad_req),
    .lbad_ack(lbad_ack),
    .lcrd_allow_count(lcrd_allow_count),
    .lcrd_sent_count(lcrd_sent_count),
    .rx_ts1(rx_ts1),
    .rx_ts2(rx_ts2),
    .rx_ts_gear(rx_ts_gear),
    .rx_lgo(rx_lgo),
    .rx_lgo_valid(rx_lgo_valid),
    .rx_lau(rx_lau),
    .rx_lxu(rx_lxu),
    .rx_lpma(rx_lpma),
    .link_error(link_error),
    .lcmd_received(lcmd_received),
    .count_header_crc(count_header_crc),
    .count_payload_crc(count_payload_crc),
    .count_lcmd_crc(count_lcmd_crc),
    .count_sequence(count_sequence),
    .count_lane_error(count_lane_error),
    .rxq_write_enable(rxq_write_enable),
    .rxq_write_address(rxq_write_address),
    .rxq_write_data(rxq_write_data),
    .rxq_write_pointer(rxq_write_pointer),
    .rxq_read_pointer(rxq_read_pointer),
    .rxb_write_enable(rxb_write_enable),
    .rxb_write_address(rxb_write_address),
    .rxb_write_data(rxb_write_data),
    .rxb_filled_count(rxb_filled_count),
    .rxb_length(rxb_length),
    .rxb_bad(rxb_bad),
    .rxb_release_count(rxb_release_count),
    .rx_busy(rx_busy),
    .rx_credits_outstanding(rx_credits_outstanding)
  );

  // transmit link layer
  logic        header_offer;
  logic        header_take;
  logic        header_captured;
  logic [2:0]  captured_sequence;
  logic        captured_data;
  logic        header_rewind;
  logic        lrty_req;
  logic        lrty_sent;
  logic        payload_busy;
  logic [1:0]  payload_buffer;
  logic        flow_busy;
  logic        flow_link_error;
  logic        flow_count_sequence;
  logic        header_pending;
  logic        credit_wait;
  logic [2:0]  tx_credits;
  logic        replay_active;
  logic [1:0]  ts_send;
  logic [1:0]  ts_gear;
  logic        advertise_req;
  logic        advertise_ack;
  logic        send_pm_req;
  logic        send_pm_ack;
  logic [10:0] send_pm_command;
  logic        keepalive_req;
  logic        keepalive_ack;
  logic        lcmd_sent;
  logic        count_lbad_sent;
  logic        count_lrty_sent;
  logic        tx_idle;
  logic        tx_busy;

  logic [6:0]       txq_write_pointer;
  logic [6:0]       txq_ack_pointer;
  logic [6:0]       txq_send_pointer;
  logic [6:0]       txq_seen_pointer;
  logic [2:0]       txb_release_count;
  logic [3:0]       txb_read_enable;
  logic [6:0]       txb_read_address;
  logic [3:0][63:0] txb_read_data;
  logic             txq_read_enable;
  logic [5:0]       txq_read_address;
  logic [127:0]     txq_read_data;

  logic        tx_beat_valid;
  logic [31:0] tx_beat_data;
  logic [3:0]  tx_beat_k;
  logic        tx_beat_end;
  logic        tx_beat_ready;

  link_flow link_flow (
    .clk(tx_clk),
    .reset(core_reset),
    .link_u0(link_u0),
    .link_recovery(link_recovery),
    .ts_send(ts_send),
    .rx_lcmd_req(rx_lcmd_req),
    .rx_lcmd(rx_lcmd),
    .rx_lcmd_ack(rx_lcmd_ack),
    .txq_write_pointer(txq_write_pointer),
    .txq_send_pointer(txq_send_pointer),
    .txq_ack_pointer(txq_ack_pointer),
    .txq_seen_pointer(txq_seen_pointer),
    .txb_release_count(txb_release_count),
    .header_offer(header_offer),
    .header_take(header_take),
    .header_captured(header_captured),
    .captured_sequence(captured_sequence),
    .captured_data(captured_data),
    .header_rewind(header_rewind),
    .lrty_req(lrty_req),
    .lrty_sent(lrty_sent),
    .payload_busy(payload_busy),
    .payload_buffer(payload_buffer),
    .link_error(flow_link_error),
    .count_sequence(flow_count_sequence),
    .header_pending(header_pending),
    .credit_wait(credit_wait),
    .tx_credits(tx_credits),
    .replay_active(replay_active),
    .flow_busy(flow_busy)
  );

  link_tx link_tx (
    .clk(tx_clk),
    .reset(core_reset),
    .link_u0(link_u0),
    .link_recovery(link_recovery),
    .ts_send(ts_send),
    .ts_gear(ts_gear),
    .advertise_req(advertise_req),
    .advertise_ack(advertise_ack),
    .send_pm_req(send_pm_req),
    .send_pm_ack(send_pm_ack),
    .send_pm_command(send_pm_command),
    .keepalive_req(keepalive_req),
    .keepalive_ack(keepalive_ack),
    .rx_seq_accepted(rx_seq_accepted),
    .lgood_sent_seq(lgood_sent_seq),
    .lbad_req(lbad_req),
    .lbad_ack(lbad_ack),
    .lcrd_allow_count(lcrd_allow_count),
    .lcrd_sent_count(lcrd_sent_count),
    .header_offer(header_offer),
    .txq_send_pointer(txq_send_pointer),
    .header_take(header_take),
    .header_captured(header_captured),
    .captured_sequence(captured_sequence),
    .captured_data(captured_data),
    .header_rewind(header_rewind),
    .lrty_req(lrty_req),
    .lrty_sent(lrty_sent),
    .payload_busy(payload_busy),
    .payload_buffer(payload_buffer),
    .flow_busy(flow_busy),
    .txq_read_enable(txq_read_enable),
    .txq_read_address(txq_read_address),
    .txq_read_data(txq_read_data),
    .txb_read_enable(txb_read_enable),
    .txb_read_address(txb_read_address),
    .txb_read_data(txb_read_data),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_k(tx_beat_k),
    .tx_beat_end(tx_beat_end),
    .tx_beat_ready(tx_beat_ready),
    .lcmd_sent(lcmd_sent),
    .count_lbad_sent(count_lbad_sent),
    .count_lrty_sent(count_lrty_sent),
    .tx_idle(tx_idle),
    .tx_busy(tx_busy)
  );

  // both halves of the link layer report sequence errors
  logic any_link_error;
  logic any_count_sequence;

  assign any_link_error = link_error | flow_link_error;
  assign any_count_sequence = count_sequence | flow_count_sequence;

  // scrambler, striper and transmit FIFO
  logic        scrambler_reseed_req;
  logic        scrambler_reseed_ack;
  logic        fifo_running;
  logic        fifo_entry_freed;
  logic        tx_fifo_empty;
  logic        scrambled_valid;
  logic [31:0] scrambled_data;
  logic [3:0]  scrambled_k;
  logic        scrambled_first;
  logic        fifo_write;
  logic [79:0] fifo_entry;

  scrambler scrambler (
    .clk(tx_clk),
    .reset_n(core_reset_n),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_k(tx_beat_k),
    .tx_beat_end(tx_beat_end),
    .tx_beat_ready(tx_beat_ready),
    .scrambler_reseed_req(scrambler_reseed_req),
    .scrambler_reseed_ack(scrambler_reseed_ack),
    .fifo_running(fifo_running),
    .fifo_entry_freed(fifo_entry_freed),
    .tx_fifo_empty(tx_fifo_empty),
    .scrambled_valid(scrambled_valid),
    .scrambled_data(scrambled_data),
    .scrambled_k(scrambled_k),
    .scrambled_first(scrambled_first)
  );

  striper striper (
    .clk(tx_clk),
    .reset_n(core_reset_n),
    .scrambled_valid(scrambled_valid),
    .scrambled_data(scrambled_data),
    .scrambled_k(scrambled_k),
    .scrambled_first(scrambled_first),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry)
  );

  logic [1:0]       lane_command;
  logic [1:0]       lane_status;
  logic [1:0]       lane_gear;
  logic [1:0]       tx_gear;
  logic [1:0]       link_gear;
  logic             tx_reset_seen;
  logic [3:0]       lane_clk;
  logic [1:0]       framer_command;
  logic             phy_ready_all;
  logic             phy_ready_any;
  logic             entry_ready;
  logic [3:0][17:0] entry_word;
  logic [3:0]       entry_take;

  tx_fifo tx_fifo (
    .write_clk(tx_clk),
    .core_reset_n(core_reset_n),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .fifo_running(fifo_running),
    .fifo_entry_freed(fifo_entry_freed),
    .core_clk(core_clk),
    .lane_command(lane_command),
    .tx_gear(tx_gear),
    .lane_status(lane_status),
    .lane_gear(lane_gear),
    .tx_reset_seen(tx_reset_seen),
    .tx_wclk(tx_wclk),
    .tx_reset_n(tx_reset_n),
    .test_mode(test_mode),
    .tx_ready(tx_ready),
    .lane_clk(lane_clk),
    .command(framer_command),
    .phy_ready_all(phy_ready_all),
    .phy_ready_any(phy_ready_any),
    .entry_ready(entry_ready),
    .entry_word(entry_word),
    .entry_take(&entry_take),
    .rmmi_tx_gear(rmmi_tx_gear)
  );

  // burst framers, one behind each lane gate
  for (genvar i = 0; i < 4; i++) begin : framer
    burst_framer framer (
      .clk(lane_clk[i]),
      .reset_n(tx_reset_n),
      .command(framer_command),
      .phy_ready_all(phy_ready_all),
      .phy_ready_any(phy_ready_any),
      .entry_ready(entry_ready),
      .entry_word(entry_word[i]),
      .entry_take(entry_take[i]),
      .rmmi_tx_data(tx_data[i]),
      .rmmi_tx_ctrl(tx_ctrl[i]),
      .rmmi_tx_burst(tx_burst[i]),
      .rmmi_tx_hibern8(tx_hibern8[i])
    );
  end

  // upstream transmit
  logic [3:0]  txb_write_enable;
  logic [6:0]  txb_write_address;
  logic [63:0] txb_write_data;
  logic        txq_write_enable;
  logic [5:0]  txq_write_address;
  logic [127:0] txq_write_data;
  logic        txq_pending;
  logic        up_tx_busy;

  upstream_tx upstream_tx (
    .clk(buf_clk),
    .reset(core_reset),
    .buf_closing(buf_closing),
    .up_txh_valid(up_txh_valid),
    .up_txh_ready(up_txh_ready),
    .up_txh_data(up_txh_data),
    .up_txd_tvalid(up_txd_tvalid),
    .up_txd_tready(up_txd_tready),
    .up_txd_tdata(up_txd_tdata),
    .up_txd_tkeep(up_txd_tkeep),
    .up_txd_tlast(up_txd_tlast),
    .txb_write_enable(txb_write_enable),
    .txb_write_address(txb_write_address),
    .txb_write_data(txb_write_data),
    .txb_release_count(txb_release_count),
    .txq_write_enable(txq_write_enable),
    .txq_write_address(txq_write_address),
    .txq_write_data(txq_write_data),
    .txq_write_pointer(txq_write_pointer),
    .txq_ack_pointer(txq_ack_pointer),
    .txq_seen_pointer(txq_seen_pointer),
    .txq_pending(txq_pending),
    .up_tx_busy(up_tx_busy)
  );

  // upstream receive
  logic buf_busy;

  upstream_rx upstream_rx (
    .clk(buf_clk),
    .reset(core_reset),
    .buf_closing(buf_closing),
    .rxq_write_pointer(rxq_write_pointer),
    .rxq_read_pointer(rxq_read_pointer),
    .rxq_read_enable(rxq_read_enable),
    .rxq_read_address(rxq_read_address),
    .rxq_read_data(rxq_read_data),
    .rxb_filled_count(rxb_filled_count),
    .rxb_length(rxb_length),
    .rxb_bad(rxb_bad),
    .rxb_release_count(rxb_release_count),
    .rxb_read_enable(rxb_read_enable),
    .rxb_read_address(rxb_read_address),
    .rxb_read_data(rxb_read_data),
    .up_rxh_valid(up_rxh_valid),
    .up_rxh_ready(up_rxh_ready),
    .up_rxh_data(up_rxh_data),
    .up_rxd_tvalid(up_rxd_tvalid),
    .up_rxd_tready(up_rxd_tready),
    .up_rxd_tdata(up_rxd_tdata),
    .up_rxd_tkeep(up_rxd_tkeep),
    .up_rxd_tlast(up_rxd_tlast),
    .up_rxd_tuser(up_rxd_tuser),
    .buf_busy(buf_busy)
  );

  // payload buffers and header queues

  for (genvar i = 0; i < 4; i++) begin : transmit_payload
    sram_128x64 buffer (
      .clk(buf_clk),
      .write_enable(txb_write_enable[i]),
      .write_address(txb_write_address),
      .write_data(txb_write_data),
      .read_enable(txb_read_enable[i]),
      .read_address(txb_read_address),
      .read_data(txb_read_data[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : receive_payload
    sram_128x64 buffer (
      .clk(buf_clk),
      .write_enable(rxb_write_enable[i]),
      .write_address(rxb_write_address),
      .write_data(rxb_write_data),
      .read_enable(rxb_read_enable[i]),
      .read_address(rxb_read_address),
      .read_data(rxb_read_data[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : transmit_queue
    sram_64x64 half (
      .clk(buf_clk),
      .write_enable(txq_write_enable),
      .write_address(txq_write_address),
      .write_data(txq_write_data[64*i+63:64*i]),
      .read_enable(txq_read_enable),
      .read_address(txq_read_address),
      .read_data(txq_read_data[64*i+63:64*i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : receive_queue
    sram_64x64 half (
      .clk(buf_clk),
      .write_enable(rxq_write_enable),
      .write_address(rxq_write_address),
      .write_data(rxq_write_data[64*i+63:64*i]),
      .read_enable(rxq_read_enable),
      .read_address(rxq_read_address),
      .read_data(rxq_read_data[64*i+63:64*i])
    );
  end

  // register port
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
  logic [3:0]  link_state_code;
  logic        count_recovery;

  register_port register_port (
    .clk(core_clk),
    .reset(core_reset),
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
    .count_header_crc(count_header_crc),
    .count_payload_crc(count_payload_crc),
    .count_lcmd_crc(count_lcmd_crc),
    .count_lbad_sent(count_lbad_sent),
    .count_lrty_sent(count_lrty_sent),
    .count_recovery(count_recovery),
    .count_lane_error(count_lane_error),
    .count_sequence(any_count_sequence)
  );

  // timers
  logic timers_u0;
  logic timers_handshake;
  logic timers_hibernate;
  logic timers_training;
  logic u0_recovery_timeout;
  logic pending_timeout;
  logic credit_timeout;
  logic hibernate_done;

  link_timers link_timers (
    .clk(core_clk),
    .reset(core_reset),
    .keepalive_ticks(keepalive_ticks),
    .u0_recovery_ticks(u0_recovery_ticks),
    .pending_ticks(pending_ticks),
    .credit_ticks(credit_ticks),
    .hibernate_ticks(hibernate_ticks),
    .timers_u0(timers_u0),
    .timers_handshake(timers_handshake),
    .timers_hibernate(timers_hibernate),
    .timers_training(timers_training),
    .header_pending(header_pending),
    .ack_pointer(txq_ack_pointer),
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

  // link state machine and regional gates
  logic        lgood_pending;
  logic        lcrd_pending;

  assign lgood_pending = rx_seq_accepted != lgood_sent_seq;
  assign lcrd_pending = lcrd_allow_count != lcrd_sent_count;

  link_state #(
    .RX_SOURCES(2),
    .TX_SOURCES(7),
    .BUF_SOURCES(6)
  ) link_state (
    .clk(core_clk),
    .reset(core_reset),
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
    .lane_gear(lane_gear),
    .tx_fifo_running(fifo_running),
    .tx_gear(tx_gear),
    .link_gear(link_gear),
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
    .link_error(any_link_error),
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
    .timers_training(timers_training),
    .u0_recovery_timeout(u0_recovery_timeout),
    .pending_timeout(pending_timeout),
    .credit_timeout(credit_timeout),
    .hibernate_done(hibernate_done),
    .link_state_code(link_state_code),
    .count_recovery(count_recovery),
    .rx_activity({deskew_busy, rx_busy}),
    .tx_activity({tx_busy, txq_pending, rx_lcmd_req, lbad_req, lgood_pending, lcrd_pending, keepalive_req}),
    .buf_activity({up_txh_valid, up_txd_tvalid, up_tx_busy, buf_busy, rx_busy, tx_busy}),
    .rx_clock_enable(rx_clock_enable),
    .tx_clock_enable(tx_clock_enable),
    .buf_clock_enable(buf_clock_enable),
    .rx_closing(rx_closing),
    .tx_closing(tx_closing),
    .buf_closing(buf_closing)
  );

endmodule

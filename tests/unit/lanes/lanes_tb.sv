`timescale 1ns/1ps
module lanes_tb;

  localparam logic [1:0] STALL = 2'd0;
  localparam logic [1:0] BURST = 2'd1;
  localparam logic [1:0] HIBERNATE = 2'd2;

  // clocks: the receive lanes run off the transmit clock with their own phase
  logic core_clk = 0;
  logic tx_wclk = 0;
  logic [3:0] rx_wclk;
  real rx_phase [4] = '{0.4, 1.3, 2.2, 3.0};

  always #0.5 core_clk = ~core_clk;
  always #1.716 tx_wclk = ~tx_wclk;

  for (genvar i = 0; i < 4; i++) begin : rx_clock
    always @(tx_wclk) rx_wclk[i] <= #(rx_phase[i]) tx_wclk;
  end

  // resets
  logic core_reset_port_n = 0;
  logic tx_reset_port_n = 0;
  logic [3:0] rx_reset_port_n = 0;
  logic core_reset_n;
  logic tx_reset_n;
  logic [3:0] rx_reset_n;

  reset_sync core_reset (.clk(core_clk), .reset_n_in(core_reset_port_n), .test_mode(1'b0), .reset_n(core_reset_n));
  reset_sync tx_reset (.clk(tx_wclk), .reset_n_in(tx_reset_port_n), .test_mode(1'b0), .reset_n(tx_reset_n));

  // regional gates, held open by the lane side's own activity terms
  logic       rx_region_clk;
  logic       tx_region_clk;
  logic       rx_active;
  logic       tx_active;
  logic [4:0] rx_idle;
  logic [4:0] tx_idle;

  always @(posedge core_clk) begin
    rx_active <= deskew_busy | (|rx_lane_burst) | (|lane_reset_seen) | rx_beat_valid;
    tx_active <= !tx_fifo_empty | tx_reset_seen | tx_beat_valid | reseed_req | (beat_queue.size() > 0);
    rx_idle <= rx_active ? 5'd0 : (rx_idle == 5'd16 ? rx_idle : rx_idle + 5'd1);
    tx_idle <= tx_active ? 5'd0 : (tx_idle == 5'd16 ? tx_idle : tx_idle + 5'd1);
  end

  clock_gate rx_gate (.clk(core_clk), .enable(!core_reset_n || rx_active || rx_idle != 5'd16), .test_enable(1'b0), .gated_clk(rx_region_clk));
  clock_gate tx_gate (.clk(core_clk), .enable(!core_reset_n || tx_active || tx_idle != 5'd16), .test_enable(1'b0), .gated_clk(tx_region_clk));

  int rx_closed_cycles = 0;
  int tx_closed_cycles = 0;

  always @(posedge core_clk) begin
    if (!rx_gate.gate.open_latch) rx_closed_cycles++;
    if (!tx_gate.gate.open_latch) tx_closed_cycles++;
  end

  // transmit side
  logic        tx_beat_valid = 0;
  logic [31:0] tx_beat_data = 0;
  logic [3:0]  tx_beat_k = 0;
  logic        tx_beat_end = 0;
  logic        tx_beat_ready;
  logic        reseed_req = 0;
  logic        reseed_ack;
  logic        fifo_running;
  logic        fifo_entry_freed;
  logic        tx_fifo_empty;
  logic        scrambled_valid;
  logic [31:0] scrambled_data;
  logic [3:0]  scrambled_k;
  logic        scrambled_first;
  logic        fifo_write;
  logic [79:0] fifo_entry;
  logic [1:0]  lane_command = STALL;
  logic [1:0]  lane_status;
  logic        tx_reset_seen;
  logic [3:0]  lane_clk;
  logic [1:0]  framer_command;
  logic        phy_ready_all;
  logic        phy_ready_any;
  logic        entry_ready;
  logic [71:0] entry_word;
  logic [3:0]  entry_take;
  logic [1:0]  rmmi_tx_gear;
  logic [15:0] rmmi_tx_data [4];
  logic [1:0]  rmmi_tx_ctrl [4];
  logic [3:0]  rmmi_tx_burst;
  logic [3:0]  rmmi_tx_hibern8;

  scrambler scrambler (
    .clk(tx_region_clk),
    .reset_n(core_reset_n),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_k(tx_beat_k),
    .tx_beat_end(tx_beat_end),
    .tx_beat_ready(tx_beat_ready),
    .scrambler_reseed_req(reseed_req),
    .scrambler_reseed_ack(reseed_ack),
    .fifo_running(fifo_running),
    .fifo_entry_freed(fifo_entry_freed),
    .tx_fifo_empty(tx_fifo_empty),
    .scrambled_valid(scrambled_valid),
    .scrambled_data(scrambled_data),
    .scrambled_k(scrambled_k),
    .scrambled_first(scrambled_first)
  );

  striper striper (
    .clk(tx_region_clk),
    .reset_n(core_reset_n),
    .scrambled_valid(scrambled_valid),
    .scrambled_data(scrambled_data),
    .scrambled_k(scrambled_k),
    .scrambled_first(scrambled_first),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry)
  );

  tx_fifo fifo (
    .write_clk(tx_region_clk),
    .core_reset_n(core_reset_n),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .fifo_running(fifo_running),
    .fifo_entry_freed(fifo_entry_freed),
    .core_clk(core_clk),
    .lane_command(lane_command),
    .tx_gear(2'd3),
    .lane_status(lane_status),
    .tx_reset_seen(tx_reset_seen),
    .tx_wclk(tx_wclk),
    .tx_reset_n(tx_reset_n),
    .test_mode(1'b0),
    .tx_ready(tx_ready),
    .lane_clk(lane_clk),
    .command(framer_command),
    .phy_ready_all(phy_ready_all),
    .phy_ready_any(phy_ready_any),
    .entry_ready(entry_ready),
    .entry_word(entry_word),
    .entry_take(entry_take[0]),
    .rmmi_tx_gear(rmmi_tx_gear)
  );

  for (genvar i = 0; i < 4; i++) begin : framer
    burst_framer framer (
      .clk(lane_clk[i]),
      .reset_n(tx_reset_n),
      .command(framer_command),
      .phy_ready_all(phy_ready_all),
      .phy_ready_any(phy_ready_any),
      .entry_ready(entry_ready),
      .entry_word(entry_word[18*i+17:18*i]),
      .entry_take(entry_take[i]),
      .rmmi_tx_data(rmmi_tx_data[i]),
      .rmmi_tx_ctrl(rmmi_tx_ctrl[i]),
      .rmmi_tx_burst(rmmi_tx_burst[i]),
      .rmmi_tx_hibern8(rmmi_tx_hibern8[i])
    );
  end

  // transmit PHYs: ready a few words after the burst request, and lane 2
  // slow to drop it after the burst
  int         ready_delay [4] = '{6, 9, 4, 7};
  int         drop_delay [4] = '{0, 1, 12, 0};
  int         burst_age [4] = '{0, 0, 0, 0};
  int         idle_age [4] = '{0, 0, 0, 0};
  logic [3:0] tx_ready = 4'b0000;

  always @(posedge tx_wclk) begin
    for (int i = 0; i < 4; i++) begin
      if (rmmi_tx_burst[i]) begin
        idle_age[i] = 0;
        burst_age[i]++;
        if (burst_age[i] >= ready_delay[i]) tx_ready[i] <= 1'b1;
      end else begin
        burst_age[i] = 0;
        idle_age[i]++;
        if (idle_age[i] > drop_delay[i]) tx_ready[i] <= 1'b0;
      end
    end
  end

  // channel: a per-lane skew in whole words, and one decode error on demand
  int skew [4] = '{0, 4, 2, 1};
  logic [20:0] channel [4][8];
  logic [15:0] rmmi_rx_data [4];
  logic [1:0]  rmmi_rx_ctrl [4];
  logic [1:0]  rmmi_rx_err [4];
  logic [3:0]  rmmi_rx_burst;
  bit          corrupt_marker = 0;
  bit          corrupt_filler = 0;
  bit          marker_sent [4];

  // a filler word with two bad symbols is read as a data word, and a data
  // word whose symbols read as FLR and as an error is read as filler
  localparam logic [19:0] GAINED_WORD = {2'b11, 2'b00, 16'h5A3C};

  function automatic logic [20:0] lost_word(input logic [20:0] word);
    return {word[20], 2'b10, 2'b01, word[15:8], 8'h1C};
  endfunction

  function automatic bit is_filler(input logic [20:0] word);
    return word[20] && word[17:16] == 2'b11 && word[15:0] == 16'h1C1C;
  endfunction

  function automatic bit is_data(input logic [20:0] word);
    return word[20] && !(word[17:16] == 2'b11 && (word[15:0] == 16'h1C1C || word[15:0] == 16'hBCBC));
  endfunction

  // lane 1 runs four words behind, so a word already in its channel can still
  // be changed once the words after it are known
  int gain_before_data = 0;
  bit gain_in_idle = 0;
  bit gain_after_marker = 0;
  int lose_in_data = 0;
  bit lose_last = 0;
  int faults_made = 0;
  int idle_run = 0;
  int data_run = 0;

  always @(posedge tx_wclk) begin
    for (int i = 0; i < 4; i++) begin
      logic [20:0] word;
      logic [20:0] held [8];
      word = {rmmi_tx_burst[i], 2'b00, rmmi_tx_ctrl[i], rmmi_tx_data[i]};
      for (int s = 0; s < 8; s++) held[s] = channel[i][s];
      if (!rmmi_tx_burst[i]) marker_sent[i] = 0;
      if (i == 1 && rmmi_tx_burst[i] && rmmi_tx_ctrl[i] == 2'b11 && rmmi_tx_data[i] == 16'hBCBC && corrupt_marker) begin
        word[19:0] = {2'b10, 2'b01, 16'hA7BC};
        corrupt_marker = 0;
      end
      if (i == 1 && marker_sent[i] && rmmi_tx_ctrl[i] == 2'b11 && rmmi_tx_data[i] == 16'h1C1C && corrupt_filler) begin
        word[19:0] = {2'b01, 2'b10, 16'h1C5A};
        corrupt_filler = 0;
      end
      if (i == 1) begin
        if (gain_after_marker && is_filler(word) && held[0][20] && held[0][15:0] == 16'hBCBC) begin
          word[19:0] = GAINED_WORD;
          gain_after_marker = 0;
          faults_made++;
        end
        if (gain_before_data > 0 && is_data(word) && marker_sent[i]) begin
          bit fillers_before;
          fillers_before = 1;
          for (int s = 0; s < gain_before_data; s++) fillers_before &= is_filler(held[s]);
          if (fillers_before) begin
            held[gain_before_data-1][19:0] = GAINED_WORD;
            gain_before_data = 0;
            faults_made++;
          end
        end
        if (gain_in_idle && is_filler(word) && marker_sent[i] && idle_run >= 20) begin
          word[19:0] = GAINED_WORD;
          gain_in_idle = 0;
          faults_made++;
        end
        if (lose_in_data > 0 && is_data(word) && is_data(held[0]) && data_run >= lose_in_data) begin
          held[0] = lost_word(held[0]);
          lose_in_data = 0;
          faults_made++;
        end
        if (lose_last && !is_data(word) && is_data(held[0]) && data_run >= 8) begin
          held[0] = lost_word(held[0]);
          lose_last = 0;
          faults_made++;
        end
        idle_run = is_filler(word) ? idle_run + 1 : 0;
        data_run = is_data(word) ? data_run + 1 : 0;
      end
      if (rmmi_tx_burst[i] && rmmi_tx_data[i] == 16'hBCBC) marker_sent[i] = 1;
      channel[i][0] <= word;
      for (int s = 1; s < 8; s++) channel[i][s] <= held[s-1];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : channel_out
    assign {rmmi_rx_burst[i], rmmi_rx_err[i], rmmi_rx_ctrl[i], rmmi_rx_data[i]} = channel[i][skew[i]];
  end

  // receive side
  localparam int EB_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(2 * EB_DEPTH + 1);
  localparam int WORD_BITS = COUNT_BITS + 21;

  logic                   lane_valid [4];
  logic [WORD_BITS-1:0]   lane_word [4];
  logic [3:0]             lane_burst_word;
  logic [3:0]             head_valid;
  logic [4*WORD_BITS-1:0] head_word;
  logic [3:0]  head_take;
  logic [3:0]  lane_flushing;
  logic [3:0]  rx_lane_burst;
  logic [3:0]  lane_reset_seen;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_k;
  logic [3:0]  beat_err;
  logic        beat_start;
  logic        deskew_error;
  logic        deskew_aligned;
  logic        deskew_busy;
  logic        rx_beat_valid;
  logic [31:0] rx_beat_data;
  logic [3:0]  rx_beat_k;
  logic [3:0]  rx_beat_err;
  logic        rx_beat_start;

  for (genvar i = 0; i < 4; i++) begin : lane
    reset_sync rx_reset (.clk(rx_wclk[i]), .reset_n_in(rx_reset_port_n[i]), .test_mode(1'b0), .reset_n(rx_reset_n[i]));

    lane_rx #(
      .COUNT_BITS(COUNT_BITS)
    ) front (
      .clk(rx_wclk[i]),
      .reset_n(rx_reset_n[i]),
      .rmmi_rx_data(rmmi_rx_data[i]),
      .rmmi_rx_ctrl(rmmi_rx_ctrl[i]),
      .rmmi_rx_err(rmmi_rx_err[i]),
      .rmmi_rx_burst(rmmi_rx_burst[i]),
      .word_valid(lane_valid[i]),
      .word(lane_word[i]),
      .word_burst(lane_burst_word[i])
    );

    elastic_buffer #(
      .EB_DEPTH(EB_DEPTH),
      .WORD_BITS(WORD_BITS)
    ) buffer (
      .write_clk(rx_wclk[i]),
      .write_reset_n(rx_reset_n[i]),
      .write_valid(lane_valid[i]),
      .write_word(lane_word[i]),
      .write_burst(lane_burst_word[i]),
      .read_clk(rx_region_clk),
      .read_reset_n(core_reset_n),
      .read_valid(head_valid[i]),
      .read_word(head_word[WORD_BITS*i+WORD_BITS-1:WORD_BITS*i]),
      .read_take(head_take[i]),
      .read_flushing(lane_flushing[i]),
      .core_clk(core_clk),
      .lane_burst(rx_lane_burst[i]),
      .lane_reset_seen(lane_reset_seen[i])
    );
  end

  deskew #(
    .EB_DEPTH(EB_DEPTH),
    .COUNT_BITS(COUNT_BITS)
  ) deskew (
    .clk(rx_region_clk),
    .reset_n(core_reset_n),
    .lane_valid(head_valid),
    .lane_word(head_word),
    .lane_flushing(lane_flushing),
    .lane_take(head_take),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_k(beat_k),
    .beat_err(beat_err),
    .beat_start(beat_start),
    .deskew_error(deskew_error),
    .deskew_aligned(deskew_aligned),
    .deskew_busy(deskew_busy)
  );

  descrambler descrambler (
    .clk(rx_region_clk),
    .reset_n(core_reset_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_k(beat_k),
    .beat_err(beat_err),
    .beat_start(beat_start),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_k(rx_beat_k),
    .rx_beat_err(rx_beat_err),
    .rx_beat_start(rx_beat_start)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("%t %s", $time, what);
  endtask

  // vectors
  logic [37:0] file_beats [1024];
  logic [79:0] file_entries [1024];

  // unused slots keep a code that no vector can hold
  localparam logic [37:0] NO_BEAT = '1;
  localparam logic [79:0] NO_ENTRY = '1;

  logic [37:0] beat_queue [$];
  logic [35:0] expected_beats [$];
  logic [79:0] expected_entries [$];

  task automatic load_frame(input string stem, input bit with_entries);
    int n;
    for (int i = 0; i < 1024; i++) file_beats[i] = NO_BEAT;
    $readmemh({"tests/cases/", stem, "_beats.hex"}, file_beats);
    n = 0;
    while (n < 1024 && file_beats[n] !== NO_BEAT) n++;
    if (n == 0) fail({"no beats in ", stem});
    for (int i = 0; i < n; i++) begin
      if (!file_beats[i][37]) beat_queue.push_back(file_beats[i]);
      expected_beats.push_back(file_beats[i][37] ? 36'd0 : file_beats[i][35:0]);
    end
    if (with_entries) begin
      for (int i = 0; i < 1024; i++) file_entries[i] = NO_ENTRY;
      $readmemh({"tests/cases/", stem, "_lanes.hex"}, file_entries);
      for (int i = 0; i < 1024 && file_entries[i] !== NO_ENTRY; i++) expected_entries.push_back(file_entries[i]);
      if (expected_entries.size() == 0) fail({"no entries in ", stem});
    end
  endtask

  // link_tx stand-in in the TX region: beats without gaps
  always @(posedge tx_region_clk) begin
    if (tx_beat_valid && tx_beat_ready) void'(beat_queue.pop_front());
  end

  always @(negedge tx_region_clk) begin
    tx_beat_valid <= beat_queue.size() > 0;
    if (beat_queue.size() > 0) begin
      {tx_beat_end, tx_beat_k, tx_beat_data} <= beat_queue[0][36:0];
    end
  end

  // lane words of the current burst
  logic [17:0] lane_words [4][$];
  bit          lane_started [4];
  bit          burst_seen = 0;
  bit          marker_seen = 0;
  int          fill_gaps;
  int          gap_run;
  bit          data_seen;

  always @(negedge tx_wclk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rmmi_tx_burst[i]) begin
        lane_started[i] = 0;
      end else if (rmmi_tx_ctrl[i] == 2'b11 && rmmi_tx_data[i] == 16'hBCBC) begin
        lane_started[i] = 1;
      end else if (lane_started[i] && !(rmmi_tx_ctrl[i] == 2'b11 && rmmi_tx_data[i] == 16'h1C1C)) begin
        lane_words[i].push_back({rmmi_tx_ctrl[i], rmmi_tx_data[i]});
      end
    end
    if (rmmi_tx_burst != 4'b0000 && rmmi_tx_burst != 4'b1111) fail("lanes not in step");
    for (int i = 1; i < 4; i++) begin
      if ((rmmi_tx_data[i] == 16'hBCBC) != (rmmi_tx_data[0] == 16'hBCBC)) fail("MK0 not on all lanes at once");
    end
    if (rmmi_tx_hibern8 != 4'b0000 && rmmi_tx_hibern8 != 4'b1111) fail("hibernate not in step");
    if (rmmi_tx_burst[0] && rmmi_tx_hibern8[0]) fail("hibernate during a burst");
    // filler after the first entry of a burst while beats are still waiting
    if (lane_started[0]) begin
      if (rmmi_tx_ctrl[0] == 2'b11 && rmmi_tx_data[0] == 16'h1C1C) begin
        if (data_seen && beat_queue.size() > 0) fill_gaps++;
      end else begin
        data_seen = 1;
      end
    end else begin
      data_seen = 0;
    end
  end

  // a burst is requested only with every ready low, filler is sent until
  // every ready is high, and MK0 follows two edges later through the ready
  // register and the framer
  logic [3:0] ready_seen [3];
  int         ready_age = 0;
  int         late_ready_waits = 0;

  always @(negedge tx_wclk) begin
    ready_seen[2] = ready_seen[1];
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = tx_ready;
    if (!rmmi_tx_burst[0]) begin
      ready_age = 0;
    end else if (&tx_ready) begin
      ready_age++;
    end
    if (rmmi_tx_burst[0] && !burst_seen) begin
      if (ready_seen[2] !== 4'b0000) fail("burst requested with a ready still high");
    end
    burst_seen = rmmi_tx_burst[0];
    if (!rmmi_tx_burst[0]) begin
      marker_seen = 0;
    end else if (!marker_seen) begin
      if (rmmi_tx_data[0] == 16'hBCBC) begin
        marker_seen = 1;
        if (ready_age != 3) fail($sformatf("MK0 sent %0d words after every ready was high", ready_age - 1));
      end else if (!(rmmi_tx_ctrl[0] == 2'b11 && rmmi_tx_data[0] == 16'h1C1C)) begin
        fail("data before MK0");
      end
    end
    if (fifo.command == BURST && !rmmi_tx_burst[0] && |tx_ready) late_ready_waits++;
  end

  task automatic check_entries(input string what);
    int count;
    for (int i = 1; i < 4; i++) begin
      if (lane_words[i].size() != lane_words[0].size()) fail($sformatf("%s: lane %0d has %0d words, lane 0 %0d", what, i, lane_words[i].size(), lane_words[0].size()));
    end
    count = lane_words[0].size();
    if (count != expected_entries.size()) fail($sformatf("%s: %0d entries, expected %0d", what, count, expected_entries.size()));
    for (int j = 0; j < count && j < expected_entries.size(); j++) begin
      logic [79:0] entry;
      entry = '0;
      for (int i = 0; i < 4; i++) entry[20*i +: 18] = lane_words[i][j];
      if (entry !== expected_entries[j]) fail($sformatf("%s: entry %0d %h expected %h", what, j, entry, expected_entries[j]));
    end
    for (int i = 0; i < 4; i++) lane_words[i].delete();
    expected_entries.delete();
  endtask

  // alignment must hold outside the reset tests
  bit alignment_may_break = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && deskew_error && !alignment_may_break) fail("deskew error");
  end

  // received beats
  logic [39:0] received [$];
  int          bursts_received = 0;

  always @(posedge rx_region_clk) begin
    if (rx_beat_valid && core_reset_n) begin
      if (rx_beat_start) bursts_received++;
      received.push_back({rx_beat_err, rx_beat_k, rx_beat_data});
    end
  end

  // a realignment flags the two symbols of lane 1 in one set, and after a lost
  // word their data is not compared
  task automatic check_beats(input string what, input int flagged_beats = 0, input bit word_lost = 0);
    int flagged;
    flagged = 0;
    if (received.size() != expected_beats.size()) fail($sformatf("%s: received %0d beats, expected %0d", what, received.size(), expected_beats.size()));
    for (int j = 0; j < received.size() && j < expected_beats.size(); j++) begin
      logic [3:0]  err;
      logic [35:0] mask;
      err = received[j][39:36];
      mask = (err != 4'b0000 && word_lost) ? 36'hD_FFFF_00FF : '1;
      if (err != 4'b0000) flagged++;
      if (err != 4'b0000 && err != 4'b0010) fail($sformatf("%s: beat %0d error flags %b", what, j, err));
      if ((received[j][35:0] & mask) !== (expected_beats[j] & mask)) fail($sformatf("%s: beat %0d %h expected %h", what, j, received[j][35:0], expected_beats[j]));
    end
    if (flagged != flagged_beats) fail($sformatf("%s: %0d beats with error flags, expected %0d", what, flagged, flagged_beats));
    received.delete();
    expected_beats.delete();
  endtask

  // no transfer once a core reset edge has passed, nor in the first cycle after
  // it, apart from the beats that the scrambler takes and drops while the
  // transmit FIFO flushes
  logic core_reset_last_n;
  bit   powered = 0;

  always @(posedge core_clk) begin
    core_reset_last_n <= core_reset_n;
    if (core_reset_n) powered = 1;
    if (powered && !core_reset_last_n && ((tx_beat_ready && fifo_running) || rx_beat_valid)) fail("transfer during core reset");
  end

  // sustained rate: lane 0 words while beats wait
  int window_cycles = 0;
  int window_words = 0;

  always @(negedge tx_wclk) begin
    if (measuring && lane_started[0]) begin
      window_cycles++;
      if (!(rmmi_tx_ctrl[0] == 2'b11 && rmmi_tx_data[0] == 16'h1C1C)) window_words++;
    end
  end

  // link_state stand-in
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_status(input logic [1:0] status, input string what);
    int waited = 0;
    while (lane_status != status && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (lane_status != status) fail({"lane status never reached for ", what});
  endtask

  task automatic wait_empty(input string what);
    int waited = 0;
    while (!(tx_fifo_empty && beat_queue.size() == 0 && !tx_beat_valid) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!tx_fifo_empty) fail({"transmit FIFO never empty for ", what});
  endtask

  task automatic start_burst(input string what);
    wait_empty(what);
    @(negedge core_clk) reseed_req = 1;
    while (!reseed_ack) @(negedge core_clk);
    reseed_req = 0;
    lane_command = BURST;
    wait_status(BURST, what);
  endtask

  task automatic end_burst(input string what);
    wait_empty(what);
    lane_command = STALL;
    wait_status(STALL, what);
    wait_core(200);
  endtask

  task automatic send_one(input string stem);
    start_burst(stem);
    load_frame(stem, 1);
    end_burst(stem);
    check_entries(stem);
    check_beats(stem);
  endtask

  // two frames in one burst, the second loaded once the first has gone out
  // (the lane vectors hold one frame a burst, so only the beats are compared)
  task automatic send_pair(input string first, input string second, input int idle_cycles);
    start_burst(first);
    load_frame(first, 0);
    wait_empty(first);
    wait_core(idle_cycles);
    load_frame(second, 0);
    end_burst(second);
    for (int i = 0; i < 4; i++) lane_words[i].delete();
  endtask

  // every repair is followed by a clean set
  int compare_repairs = 0;
  int timeout_repairs = 0;
  bit repair_open = 0;

  always @(posedge rx_region_clk) begin
    if (core_reset_n && deskew.compare_repair) compare_repairs++;
    if (core_reset_n && (deskew.word_gained || deskew.word_missing)) timeout_repairs++;
    if (deskew.repair_apply) begin
      repair_open = 1;
    end else if (deskew.take_set) begin
      repair_open = 0;
    end else if (repair_open && (deskew.compare_repair || deskew.mismatch || deskew.timeout_error)) begin
      fail("no clean set after a repair");
    end
  end

  // one fault on lane 1, which the deskew must repair by the path given
  int faults_before;
  int compares_before;
  int timeouts_before;

  task automatic note_repairs();
    faults_before = faults_made;
    compares_before = compare_repairs;
    timeouts_before = timeout_repairs;
  endtask

  task automatic check_repair(input string what, input int compares, input int timeouts);
    if (faults_made != faults_before + 1) fail({what, ": fault not made"});
    if (compare_repairs - compares_before != compares || timeout_repairs - timeouts_before != timeouts) begin
      fail($sformatf("%s: %0d repairs by count and %0d by timeout, expected %0d and %0d", what,
                     compare_repairs - compares_before, timeout_repairs - timeouts_before, compares, timeouts));
    end
    if (!deskew_aligned) fail({what, ": alignment lost"});
  endtask

  string stems [9] = '{"header", "lcmd", "ts", "data_0", "data_1", "data_2", "data_3", "data_4", "data_1024"};
  bit    measuring = 0;

  initial begin
    wait_core(10);
    core_reset_port_n = 1;
    tx_reset_port_n = 1;
    rx_reset_port_n = 4'b1111;
    wait_core(50);
    received.delete();

    // one frame a burst, checked on the lanes and after the receiver
    foreach (stems[i]) send_one(stems[i]);

    // one bad symbol in a marker, then in a filler word after it
    corrupt_marker = 1;
    send_one("header");
    if (corrupt_marker) fail("marker not corrupted");
    corrupt_filler = 1;
    send_one("lcmd");
    if (corrupt_filler) fail("filler not corrupted");

    // sustained packets in one burst
    start_burst("sustained");
    fill_gaps = 0;
    for (int n = 0; n < 6; n++) load_frame("data_1024", 0);
    load_frame("lcmd", 0);
    wait_core(400);
    measuring = 1;
    wait_core(2000);
    measuring = 0;
    $display("sustained: %0d entries in %0d tx_wclk cycles", window_words, window_cycles);
    if (window_words != window_cycles || window_cycles < 500) fail("sustained rate below one entry a word clock");
    end_burst("sustained");
    if (fill_gaps != 0) fail($sformatf("sustained: %0d filler words with beats waiting", fill_gaps));
    for (int i = 0; i < 4; i++) lane_words[i].delete();
    check_beats("sustained");

    // stall requested while entries are still queued: the burst runs on until the FIFO is empty
    start_burst("early stall");
    load_frame("data_1024", 1);
    while (lane_words[0].size() == 0) @(posedge core_clk);
    lane_command = STALL;
    wait_status(STALL, "early stall");
    if (beat_queue.size() != 0) fail("early stall: beats left over");
    wait_core(200);
    check_entries("early stall");
    check_beats("early stall");

    // hibernate and back
    lane_command = HIBERNATE;
    wait_status(HIBERNATE, "hibernate");
    if (rmmi_tx_hibern8 != 4'b1111) fail("hibernate not requested");
    wait_core(100);
    lane_command = STALL;
    wait_status(STALL, "leaving hibernate");
    send_one("header");

    // stall and burst again at once, while lane 2 still shows ready from the
    // burst that has just ended
    begin
      int waits_before;
      start_burst("quick restart");
      load_frame("header", 1);
      wait_empty("quick restart");
      lane_command = STALL;
      wait_status(STALL, "quick restart");
      waits_before = late_ready_waits;
      start_burst("quick restart");
      load_frame("lcmd", 1);
      end_burst("quick restart");
      check_entries("quick restart");
      check_beats("quick restart");
      if (late_ready_waits == waits_before) fail("quick restart: the burst never waited for a late ready");
    end

    // a word gained or lost on lane 1 in mid-burst, repaired within one set
    note_repairs();
    gain_before_data = 1;
    send_pair("data_4", "header", 60);
    check_beats("gained word before data", 2);
    check_repair("gained word before data", 1, 0);

    note_repairs();
    gain_before_data = 3;
    send_pair("header", "data_4", 60);
    check_beats("gained word three before data", 2);
    check_repair("gained word three before data", 1, 0);

    note_repairs();
    gain_in_idle = 1;
    send_pair("data_4", "lcmd", 300);
    check_beats("gained word in idle", 2);
    check_repair("gained word in idle", 0, 1);

    note_repairs();
    lose_in_data = 40;
    send_pair("data_1024", "header", 60);
    check_beats("lost word in data", 2, 1);
    check_repair("lost word in data", 1, 0);

    note_repairs();
    lose_last = 1;
    send_pair("data_1024", "data_4", 300);
    check_beats("lost word before idle", 2, 1);
    check_repair("lost word before idle", 0, 1);

    note_repairs();
    gain_after_marker = 1;
    start_burst("gained word after MK0");
    while (!marker_seen) @(posedge core_clk);
    load_frame("data_4", 1);
    end_burst("gained word after MK0");
    check_entries("gained word after MK0");
    check_beats("gained word after MK0", 2);
    check_repair("gained word after MK0", 1, 0);

    // about six words apart, which only a whole count can order
    note_repairs();
    gain_after_marker = 1;
    start_burst("gained word long before data");
    while (!marker_seen) @(posedge core_clk);
    wait_core(10);
    load_frame("lcmd", 1);
    end_burst("gained word long before data");
    check_entries("gained word long before data");
    check_beats("gained word long before data", 2);
    check_repair("gained word long before data", 1, 0);

    note_repairs();
    gain_after_marker = 1;
    start_burst("gained word after MK0 and idle");
    wait_core(300);
    load_frame("header", 1);
    end_burst("gained word after MK0 and idle");
    check_entries("gained word after MK0 and idle");
    check_beats("gained word after MK0 and idle", 2);
    check_repair("gained word after MK0 and idle", 0, 1);

    // lone tx reset in mid-traffic, then a clean burst
    alignment_may_break = 1;
    start_burst("tx reset");
    load_frame("data_1024", 0);
    wait_core(150);
    tx_reset_port_n = 0;
    wait_core(3);
    if (!tx_reset_seen) begin
      wait_core(3);
      if (!tx_reset_seen) fail("tx reset not seen");
    end
    beat_queue.delete();
    wait_core(40);
    tx_reset_port_n = 1;
    lane_command = STALL;
    wait_status(STALL, "after tx reset");
    wait_core(300);
    for (int i = 0; i < 4; i++) lane_words[i].delete();
    received.delete();
    expected_beats.delete();
    send_one("data_4");

    // lone lane reset in mid-traffic
    start_burst("lane reset");
    load_frame("data_1024", 0);
    wait_core(300);
    rx_reset_port_n[2] = 0;
    wait_core(20);
    if (!lane_reset_seen[2]) fail("lane reset not seen");
    rx_reset_port_n[2] = 1;
    end_burst("lane reset");
    for (int i = 0; i < 4; i++) lane_words[i].delete();
    wait_core(100);
    received.delete();
    expected_beats.delete();
    send_one("data_3");

    // core reset in mid-traffic
    start_burst("core reset");
    load_frame("data_1024", 0);
    wait_core(300);
    core_reset_port_n = 0;
    beat_queue.delete();
    lane_command = STALL;
    wait_core(10);
    core_reset_port_n = 1;
    wait_core(10);
    wait_status(STALL, "after core reset");
    wait_core(300);
    for (int i = 0; i < 4; i++) lane_words[i].delete();
    received.delete();
    expected_beats.delete();
    send_one("data_2");
    send_one("lcmd");

    $display("repairs: %0d by count, %0d by timeout, for %0d faults on lane 1", compare_repairs, timeout_repairs, faults_made);
    $display("regions closed: RX %0d, TX %0d core cycles", rx_closed_cycles, tx_closed_cycles);
    if (rx_closed_cycles < 1000 || tx_closed_cycles < 1000) fail("regional gates never closed");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

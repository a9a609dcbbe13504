`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 0;
  logic tx_wclk = 0;
  logic rx_wclk = 0;

  always #0.5 core_clk = ~core_clk;
  always #1.716 tx_wclk = ~tx_wclk;
  always #1.7155 rx_wclk = ~rx_wclk;

  logic core_reset_port_n = 0;
  logic tx_reset_port_n = 0;
  logic rx_reset_port_n = 0;
  logic core_reset_n;
  logic tx_reset_n;
  logic rx_reset_n;

  reset_sync core_reset (.clk(core_clk), .reset_n_in(core_reset_port_n), .test_mode(1'b0), .reset_n(core_reset_n));
  reset_sync tx_reset (.clk(tx_wclk), .reset_n_in(tx_reset_port_n), .test_mode(1'b0), .reset_n(tx_reset_n));
  reset_sync rx_reset (.clk(rx_wclk), .reset_n_in(rx_reset_port_n), .test_mode(1'b0), .reset_n(rx_reset_n));

  logic        tx_beat_ready;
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
  logic [1:0]  lane_status;
  logic        tx_reset_seen;
  logic [3:0]  lane_clk;
  logic [1:0]  framer_command;
  logic        phy_ready_all;
  logic        phy_ready_any;
  logic        entry_ready;
  logic [71:0] entry_word;
  logic        entry_take;
  logic [1:0]  rmmi_tx_gear;
  logic [15:0] rmmi_tx_data;
  logic [1:0]  rmmi_tx_ctrl;
  logic        rmmi_tx_burst;
  logic        rmmi_tx_hibern8;

  scrambler scrambler (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .tx_beat_valid(1'b0),
    .tx_beat_data(32'd0),
    .tx_beat_k(4'd0),
    .tx_beat_end(1'b0),
    .tx_beat_ready(tx_beat_ready),
    .scrambler_reseed_req(1'b0),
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
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scrambled_valid(scrambled_valid),
    .scrambled_data(scrambled_data),
    .scrambled_k(scrambled_k),
    .scrambled_first(scrambled_first),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry)
  );

  tx_fifo fifo (
    .write_clk(core_clk),
    .core_reset_n(core_reset_n),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .fifo_running(fifo_running),
    .fifo_entry_freed(fifo_entry_freed),
    .core_clk(core_clk),
    .lane_command(2'd0),
    .tx_gear(2'd3),
    .lane_status(lane_status),
    .tx_reset_seen(tx_reset_seen),
    .tx_wclk(tx_wclk),
    .tx_reset_n(tx_reset_n),
    .test_mode(1'b0),
    .tx_ready(4'b0000),
    .lane_clk(lane_clk),
    .command(framer_command),
    .phy_ready_all(phy_ready_all),
    .phy_ready_any(phy_ready_any),
    .entry_ready(entry_ready),
    .entry_word(entry_word),
    .entry_take(entry_take),
    .rmmi_tx_gear(rmmi_tx_gear)
  );

  burst_framer framer (
    .clk(lane_clk[0]),
    .reset_n(tx_reset_n),
    .command(framer_command),
    .phy_ready_all(phy_ready_all),
    .phy_ready_any(phy_ready_any),
    .entry_ready(entry_ready),
    .entry_word(entry_word[17:0]),
    .entry_take(entry_take),
    .rmmi_tx_data(rmmi_tx_data),
    .rmmi_tx_ctrl(rmmi_tx_ctrl),
    .rmmi_tx_burst(rmmi_tx_burst),
    .rmmi_tx_hibern8(rmmi_tx_hibern8)
  );

  localparam int EB_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(2 * EB_DEPTH + 1);
  localparam int WORD_BITS = COUNT_BITS + 21;

  logic                   lane_valid;
  logic [WORD_BITS-1:0]   lane_word;
  logic                   lane_burst_word;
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

  lane_rx #(
    .COUNT_BITS(COUNT_BITS)
  ) front (
    .clk(rx_wclk),
    .reset_n(rx_reset_n),
    .rmmi_rx_data(16'd0),
    .rmmi_rx_ctrl(2'd0),
    .rmmi_rx_err(2'd0),
    .rmmi_rx_burst(1'b0),
    .word_valid(lane_valid),
    .word(lane_word),
    .word_burst(lane_burst_word)
  );

  genvar i;
  for (i = 0; i < 4; i = i + 1) begin : lane
    elastic_buffer #(
      .EB_DEPTH(EB_DEPTH),
      .WORD_BITS(WORD_BITS)
    ) buffer (
      .write_clk(rx_wclk),
      .write_reset_n(rx_reset_n),
      .write_valid(lane_valid),
      .write_word(lane_word),
      .write_burst(lane_burst_word),
      .read_clk(core_clk),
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
    .clk(core_clk),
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
    .clk(core_clk),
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

  wire [43:0] controls = {tx_beat_ready, reseed_ack, tx_fifo_empty, lane_status, tx_reset_seen,
                          fifo_running, fifo_entry_freed, entry_ready, framer_command, rmmi_tx_gear,
                          phy_ready_all, phy_ready_any,
                          rmmi_tx_ctrl, rmmi_tx_burst, rmmi_tx_hibern8, rmmi_tx_data[3:0],
                          head_valid, lane_flushing, rx_lane_burst, lane_reset_seen,
                          deskew_error, deskew_aligned, deskew_busy, rx_beat_valid, rx_beat_start};

  integer errors = 0;
  reg checking = 0;

  always @(posedge core_clk) begin
    if (checking && ^controls === 1'bx) begin
      errors = errors + 1;
      if (errors < 5) $display("%t unknown control output %b", $time, controls);
    end
  end

  initial begin
    #30;
    core_reset_port_n = 1;
    tx_reset_port_n = 1;
    rx_reset_port_n = 1;
    #20;
    checking = 1;
    #500;
    if (!fifo_running || lane_flushing != 4'b0000) begin
      errors = errors + 1;
      $display("flush handshake did not finish");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module galliwasp_loop_tb;

  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] COMMAND = 8'h08;
  localparam logic [7:0] RECOVERY_COUNT = 8'h54;

  logic         core_clk = 1'b0;
  logic         tx_wclk = 1'b0;
  logic [3:0]   rx_wclk = 4'd0;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = 4'd0;

  logic [15:0]  tx_data [4];
  logic [1:0]   tx_ctrl [4];
  logic [3:0]   tx_burst;
  logic [3:0]   tx_hibern8;
  logic [3:0]   tx_ready = 4'd0;
  logic [1:0]   tx_gear;

  logic         up_txh_valid = 1'b0;
  logic         up_txh_ready;
  logic [127:0] up_txh_data = '0;
  logic         up_txd_tvalid = 1'b0;
  logic         up_txd_tready;
  logic [31:0]  up_txd_tdata = '0;
  logic [3:0]   up_txd_tkeep = '0;
  logic         up_txd_tlast = 1'b0;
  logic         up_rxh_valid;
  logic         up_rxh_ready = 1'b1;
  logic [127:0] up_rxh_data;
  logic         up_rxd_tvalid;
  logic         up_rxd_tready = 1'b1;
  logic [31:0]  up_rxd_tdata;
  logic [3:0]   up_rxd_tkeep;
  logic         up_rxd_tlast;
  logic         up_rxd_tuser;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [12:0]  scan_out;

  int errors = 0;

  galliwasp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_wclk(tx_wclk),
    .tx_rst_n(tx_rst_n),
    .rx_wclk0(rx_wclk[0]),
    .rx_wclk1(rx_wclk[1]),
    .rx_wclk2(rx_wclk[2]),
    .rx_wclk3(rx_wclk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rmmi_rx_data0(tx_data[0]),
    .rmmi_rx_data1(tx_data[1]),
    .rmmi_rx_data2(tx_data[2]),
    .rmmi_rx_data3(tx_data[3]),
    .rmmi_rx_ctrl0(tx_ctrl[0]),
    .rmmi_rx_ctrl1(tx_ctrl[1]),
    .rmmi_rx_ctrl2(tx_ctrl[2]),
    .rmmi_rx_ctrl3(tx_ctrl[3]),
    .rmmi_rx_err0(2'b00),
    .rmmi_rx_err1(2'b00),
    .rmmi_rx_err2(2'b00),
    .rmmi_rx_err3(2'b00),
    .rmmi_rx_burst0(tx_burst[0]),
    .rmmi_rx_burst1(tx_burst[1]),
    .rmmi_rx_burst2(tx_burst[2]),
    .rmmi_rx_burst3(tx_burst[3]),
    .rmmi_tx_data0(tx_data[0]),
    .rmmi_tx_data1(tx_data[1]),
    .rmmi_tx_data2(tx_data[2]),
    .rmmi_tx_data3(tx_data[3]),
    .rmmi_tx_ctrl0(tx_ctrl[0]),
    .rmmi_tx_ctrl1(tx_ctrl[1]),
    .rmmi_tx_ctrl2(tx_ctrl[2]),
    .rmmi_tx_ctrl3(tx_ctrl[3]),
    .rmmi_tx_burst0(tx_burst[0]),
    .rmmi_tx_burst1(tx_burst[1]),
    .rmmi_tx_burst2(tx_burst[2]),
    .rmmi_tx_burst3(tx_burst[3]),
    .rmmi_tx_hibern80(tx_hibern8[0]),
    .rmmi_tx_hibern81(tx_hibern8[1]),
    .rmmi_tx_hibern82(tx_hibern8[2]),
    .rmmi_tx_hibern83(tx_hibern8[3]),
    .rmmi_tx_ready0(tx_ready[0]),
    .rmmi_tx_ready1(tx_ready[1]),
    .rmmi_tx_ready2(tx_ready[2]),
    .rmmi_tx_ready3(tx_ready[3]),
    .rmmi_tx_gear(tx_gear),
    .up_txh_valid(up_txh_valid),
    .up_txh_ready(up_txh_ready),
    .up_txh_data(up_txh_data),
    .up_txd_tvalid(up_txd_tvalid),
    .up_txd_tready(up_txd_tready),
    .up_txd_tdata(up_txd_tdata),
    .up_txd_tkeep(up_txd_tkeep),
    .up_txd_tlast(up_txd_tlast),
    .up_rxh_valid(up_rxh_valid),
    .up_rxh_ready(up_rxh_ready),
    .up_rxh_data(up_rxh_data),
    .up_rxd_tvalid(up_rxd_tvalid),
    .up_rxd_tready(up_rxd_tready),
    .up_rxd_tdata(up_rxd_tdata),
    .up_rxd_tkeep(up_rxd_tkeep),
    .up_rxd_tlast(up_rxd_tlast),
    .up_rxd_tuser(up_rxd_tuser),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // each lane clock is the transmit clock with its own delay, so the transmit
  // pins feed the receive pins directly
  always #0.5 core_clk = ~core_clk;
  always #1.716 tx_wclk = ~tx_wclk;
  for (genvar i = 0; i < 4; i++) begin : lane_clock
    always @(tx_wclk) rx_wclk[i] <= #(1.0 + 0.3 * i) tx_wclk;
  end

  // the PHYs take data a few words into each burst, lane 3 last
  logic [3:0] burst_age [4];
  for (genvar i = 0; i < 4; i++) begin : phy
    always @(posedge tx_wclk) begin
      if (!tx_burst[i]) begin
        burst_age[i] <= 4'd0;
        tx_ready[i] <= 1'b0;
      end else begin
        if (burst_age[i] != 4'd15) begin
          burst_age[i] <= burst_age[i] + 4'd1;
        end
        tx_ready[i] <= burst_age[i] >= 4'(4 + i);
      end
    end
  end

  // packets and their payloads, one list for both directions
  typedef struct {
    logic [95:0] header;
    int          length;
    logic [7:0]  bytes [$];
  } packet_t;

  packet_t sent [$];
  packet_t payloads [$];
  int      headers_received = 0;
  int      payloads_received = 0;
  int      headers_queued = 0;

  function automatic packet_t make_packet(input int number, input bit data, input int length);
    packet_t packet;
    packet.length = data ? length : -1;
    packet.header[31:0] = {number[7:0], 19'd0, data ? 5'b01000 : 5'b00100};
    packet.header[63:32] = {data ? length[15:0] : 16'd0, 8'd0, number[7:0]};
    packet.header[95:64] = 32'hC0DE_0000 | number;
    if (data) begin
      for (int index = 0; index < length; index++) begin
        packet.bytes.push_back(8'(number * 7 + index));
      end
    end
    return packet;
  endfunction

  task automatic queue_packet(input int number, input bit data, input int length);
    packet_t packet = make_packet(number, data, length);
    sent.push_back(packet);
    if (data) begin
      payloads.push_back(packet);
    end
    headers_queued++;
  endtask

  // transmit header channel
  int header_index = 0;
  bit flush = 1'b0;
  always @(posedge core_clk) begin
    if (flush) begin
      header_index <= 0;
    end else if (up_txh_valid && up_txh_ready) begin
      header_index <= header_index + 1;
    end
  end

  always @(negedge core_clk) begin
    if (!flush && header_index < sent.size()) begin
      up_txh_valid <= 1'b1;
      up_txh_data <= {32'hFFFF_FFFF, sent[header_index].header};
    end else begin
      up_txh_valid <= 1'b0;
    end
  end

  // transmit payload channel
  int payload_index = 0;
  int payload_offset = 0;
  always @(posedge core_clk) begin
    if (flush) begin
      payload_index <= 0;
      payload_offset <= 0;
    end else if (up_txd_tvalid && up_txd_tready) begin
      if (up_txd_tlast) begin
        payload_index <= payload_index + 1;
        payload_offset <= 0;
      end else begin
        payload_offset <= payload_offset + 4;
      end
    end
  end

  int payload_left;
  always @(negedge core_clk) begin
    payload_left = (payload_index < payloads.size()) ? payloads[payload_index].length - payload_offset : 0;
    if (!flush && payload_index < payloads.size()) begin
      up_txd_tvalid <= 1'b1;
      up_txd_tlast <= payload_left <= 4;
      for (int lane = 0; lane < 4; lane++) begin
        up_txd_tkeep[lane] <= lane < payload_left;
        up_txd_tdata[8*lane+:8] <= (lane < payload_left) ? payloads[payload_index].bytes[payload_offset + lane] : 8'h00;
      end
    end else begin
      up_txd_tvalid <= 1'b0;
    end
  end

  // receive channels, checked in order against what was sent
  // a payload cut by Recovery after its header was acknowledged is delivered
  // once, marked bad, and each lone reset may cause one
  int receive_offset = 0;
  int cuts_allowed = 0;
  bit payload_differs = 1'b0;
  always @(posedge core_clk) begin
    if (flush) begin
      headers_received <= 0;
      payloads_received <= 0;
      receive_offset <= 0;
      payload_differs = 1'b0;
    end else if (up_rxh_valid && up_rxh_ready) begin
      if (headers_received >= sent.size()) begin
        $display("ERROR: header %0d received, only %0d sent", headers_received, sent.size());
        errors++;
      end else if (up_rxh_data[95:0] !== sent[headers_received].header) begin
        $display("ERROR: header %0d is %h, sent %h", headers_received, up_rxh_data[95:0],
                 sent[headers_received].header);
        errors++;
      end
      headers_received <= headers_received + 1;
    end
    if (!flush && up_rxd_tvalid && up_rxd_tready) begin
      if (payloads_received >= payloads.size()) begin
        $display("ERROR: payload %0d received, only %0d sent", payloads_received, payloads.size());
        errors++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (up_rxd_tkeep[lane]
              && up_rxd_tdata[8*lane+:8] !== payloads[payloads_received].bytes[receive_offset + lane]) begin
            payload_differs = 1'b1;
          end
        end
        if (up_rxd_tlast && (up_rxd_tuser || payload_differs)) begin
          if (up_rxd_tuser && cuts_allowed > 0) begin
            cuts_allowed--;
          end else begin
            $display("ERROR: payload %0d %s", payloads_received, up_rxd_tuser ? "marked bad" : "differs");
            errors++;
          end
        end
      end
      if (up_rxd_tlast) begin
        payloads_received <= payloads_received + 1;
        receive_offset <= 0;
        payload_differs = 1'b0;
      end else begin
        receive_offset <= receive_offset + 4;
      end
    end
  end

  // optional trace of the link state and its causes
  bit trace = 1'b0;
  int trace_status = 0;
  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_status=%d", trace_status));
  end
  always @(posedge core_clk) begin
    if (trace) begin
      if (dut.link_state.state != dut.link_state.state_next) begin
        $display("%0.1f ns state %s -> %s", $realtime, dut.link_state.state.name(), dut.link_state.state_next.name());
      end
      if (trace_status && $realtime > 1.0 * trace_status * 1000 && (int'($realtime) % 500) == 0) begin
        $display("%0.1f ns status: state %s lanes %0d/%0d fifo_empty %b tx_idle %b resets %b %b drain %0d",
                 $realtime, dut.link_state.state.name(), dut.lane_command, dut.lane_status, dut.tx_fifo_empty,
                 dut.tx_idle, dut.lane_reset_seen, dut.tx_reset_seen, dut.link_state.drain_cycles);
      end
      if (dut.any_link_error | dut.deskew_error | dut.rx_ts1 | dut.rx_ts2 | dut.u0_recovery_timeout
          | dut.pending_timeout | dut.credit_timeout | (|dut.lane_reset_seen) | dut.tx_reset_seen) begin
        $display("%0.1f ns events: link_error %b/%b deskew_error %b ts %b%b timeouts %b%b%b resets %b %b", $realtime,
                 dut.link_error, dut.flow_link_error, dut.deskew_error, dut.rx_ts1, dut.rx_ts2,
                 dut.u0_recovery_timeout, dut.pending_timeout, dut.credit_timeout, dut.lane_reset_seen,
                 dut.tx_reset_seen);
      end
    end
  end

  // register access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge core_clk); while (!reg_ack);
    read_data = reg_rdata;
    @(negedge core_clk);
    reg_req = 1'b0;
  endtask

  // limits are in core cycles
  task automatic wait_u0(input int limit, input string step);
    logic [31:0] status = '0;
    int waited = 0;
    while (status[3:0] != 4'd2) begin
      if (waited > limit) begin
        $display("ERROR: %s: STATUS 0x%08h after %0d cycles", step, status, limit);
        errors++;
        return;
      end
      repeat (20) @(posedge core_clk);
      access(1'b0, STATUS, 32'd0, status);
      waited += 25;
    end
  endtask

  task automatic traffic(input int first, input int count);
    for (int number = first; number < first + count; number++) begin
      case (number % 4)
        0: queue_packet(number, 1'b1, 64 + number);
        1: queue_packet(number, 1'b0, 0);
        2: queue_packet(number, 1'b1, number % 3 + 1);
        default: queue_packet(number, 1'b1, (number % 2) ? 1024 : 0);
      endcase
    end
  endtask

  task automatic drain(input int limit, input string step);
    int waited = 0;
    while (headers_received < sent.size() || payloads_received < payloads.size()) begin
      if (waited > limit) begin
        $display("ERROR: %s: %0d of %0d headers and %0d of %0d payloads after %0d cycles", step,
                 headers_received, sent.size(), payloads_received, payloads.size(), limit);
        errors++;
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] value;

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'hF;

    wait_u0(20_000, "link up");
    traffic(0, 12);
    drain(20_000, "traffic");

    // gates close when idle
    repeat (200) @(posedge core_clk);
    if (dut.tx_clock_enable || dut.buf_clock_enable) begin
      $display("ERROR: TX or BUF gate open in idle U0");
      errors++;
    end

    // lone tx reset in mid-traffic
    traffic(12, 8);
    repeat (400) @(posedge core_clk);
    cuts_allowed++;
    tx_rst_n = 1'b0;
    repeat (30) @(posedge core_clk);
    tx_rst_n = 1'b1;
    wait_u0(20_000, "tx reset");
    drain(30_000, "traffic across a tx reset");

    // lone lane reset in mid-traffic
    traffic(20, 8);
    repeat (400) @(posedge core_clk);
    cuts_allowed++;
    rx_rst_n[2] = 1'b0;
    repeat (30) @(posedge core_clk);
    rx_rst_n[2] = 1'b1;
    wait_u0(20_000, "lane reset");
    drain(30_000, "traffic across a lane reset");

    // forced Recovery is counted
    access(1'b1, RECOVERY_COUNT, 32'd0, value);
    access(1'b1, COMMAND, 32'h20, value);
    wait_u0(20_000, "forced Recovery");
    access(1'b0, RECOVERY_COUNT, 32'd0, value);
    if (value != 32'd1) begin
      $display("ERROR: RECOVERY_COUNT %0d after one forced Recovery", value);
      errors++;
    end

    // core reset in mid-traffic, then a register access in the first cycle
    // after it
    traffic(28, 8);
    repeat (400) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    flush = 1'b1;
    sent.delete();
    payloads.delete();
    repeat (20) @(negedge core_clk);
    flush = 1'b0;
    core_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    do @(posedge core_clk); while (!reg_ack);
    if (reg_rdata !== 32'h55C1_0002) begin
      $display("ERROR: ID 0x%08h in the first access after core reset", reg_rdata);
      errors++;
    end
    @(negedge core_clk);
    reg_req = 1'b0;
    wait_u0(20_000, "core reset");

    // what was in flight is lost, and the link carries new traffic
    if (headers_received != 0 || payloads_received != 0) begin
      $display("ERROR: traffic from before the core reset delivered after it");
      errors++;
    end
    traffic(40, 8);
    drain(30_000, "traffic after core reset");

    if (errors == 0) begin
      $display("TEST PASS galliwasp loopback");
    end else begin
      $display("TEST FAIL galliwasp loopback: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400_000;
    $display("TEST FAIL galliwasp loopback: watchdog");
    $finish;
  end

endmodule

module galliwasp_tb;
  import ssic_pkg::*;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] COMMAND = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] KEEPALIVE_TICKS = 8'h10;
  localparam logic [7:0] U0_RECOVERY_TICKS = 8'h14;
  localparam logic [7:0] PENDING_HP_TICKS = 8'h18;
  localparam logic [7:0] CREDIT_TICKS = 8'h1C;
  localparam logic [7:0] HIBERNATE_TICKS = 8'h20;
  localparam logic [7:0] HEADER_CRC_ERRORS = 8'h40;
  localparam logic [7:0] PAYLOAD_CRC_ERRORS = 8'h44;
  localparam logic [7:0] LCMD_CRC_ERRORS = 8'h48;
  localparam logic [7:0] LBAD_SENT = 8'h4C;
  localparam logic [7:0] LRTY_SENT = 8'h50;
  localparam logic [7:0] RECOVERY_COUNT = 8'h54;
  localparam logic [7:0] LANE_ERRORS = 8'h58;
  localparam logic [7:0] SEQUENCE_ERRORS = 8'h5C;

  localparam int C_HEADER_CRC = 0;
  localparam int C_PAYLOAD_CRC = 1;
  localparam int C_LCMD_CRC = 2;
  localparam int C_LBAD = 3;
  localparam int C_LRTY = 4;
  localparam int C_RECOVERY = 5;
  localparam int C_LANE = 6;
  localparam int C_SEQUENCE = 7;

  string test;
  string step = "start";

  // clocks

  realtime core_period = 1.0ns;
  realtime drive_offset = 0.2ns;
  realtime tx_period = 3.432ns;
  realtime rx_period = 3.431ns;
  logic core_clk = 1'b0;
  logic tx_wclk = 1'b0;
  logic [3:0] rx_wclk = 4'b0000;
  realtime rx_phase[4] = '{0.41ns, 1.29ns, 2.17ns, 3.02ns};

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns * 1ns;
      drive_offset = core_period / 5;
    end
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.217ns;
    forever begin
      tx_wclk = 1'b1;
      #(tx_period / 2);
      tx_wclk = 1'b0;
      #(tx_period / 2);
    end
  end

  // a stopped lane clock keeps its phase, so it only skips whole periods
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(rx_phase[lane]);
      forever begin
        if (!partner.tx_hibern8) begin
          rx_wclk[lane] = 1'b1;
        end
        #(rx_period / 2);
        rx_wclk[lane] = 1'b0;
        #(rx_period / 2);
      end
    end
  end

  function automatic realtime gear_scale(input int gear);
    return gear == 1 ? 4.0 : gear == 2 ? 2.0 : 1.0;
  endfunction

  // resets and ports

  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  logic test_mode = 1'b0;

  wire [3:0][15:0] rx_data;
  wire [3:0][1:0] rx_ctrl;
  wire [3:0][1:0] rx_err;
  wire [3:0] rx_burst;
  wire partner_hibern8;
  wire [1:0] partner_gear;
  logic [15:0] rmmi_tx_data [4];
  logic [1:0] rmmi_tx_ctrl [4];
  logic [3:0] rmmi_tx_burst;
  logic [3:0] rmmi_tx_hibern8;
  logic [1:0] rmmi_tx_gear;
  wire [3:0] rmmi_tx_ready;

  logic up_txh_valid = 1'b0;
  logic up_txh_ready;
  logic [127:0] up_txh_data = '0;
  logic up_txd_tvalid = 1'b0;
  logic up_txd_tready;
  logic [31:0] up_txd_tdata = '0;
  logic [3:0] up_txd_tkeep = '0;
  logic up_txd_tlast = 1'b0;
  logic up_rxh_valid;
  logic up_rxh_ready = 1'b1;
  logic [127:0] up_rxh_data;
  logic up_rxd_tvalid;
  logic up_rxd_tready = 1'b1;
  logic [31:0] up_rxd_tdata;
  logic [3:0] up_rxd_tkeep;
  logic up_rxd_tlast;
  logic up_rxd_tuser;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [12:0] scan_out;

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
    .rmmi_rx_data0(rx_data[0]),
    .rmmi_rx_data1(rx_data[1]),
    .rmmi_rx_data2(rx_data[2]),
    .rmmi_rx_data3(rx_data[3]),
    .rmmi_rx_ctrl0(rx_ctrl[0]),
    .rmmi_rx_ctrl1(rx_ctrl[1]),
    .rmmi_rx_ctrl2(rx_ctrl[2]),
    .rmmi_rx_ctrl3(rx_ctrl[3]),
    .rmmi_rx_err0(rx_err[0]),
    .rmmi_rx_err1(rx_err[1]),
    .rmmi_rx_err2(rx_err[2]),
    .rmmi_rx_err3(rx_err[3]),
    .rmmi_rx_burst0(rx_burst[0]),
    .rmmi_rx_burst1(rx_burst[1]),
    .rmmi_rx_burst2(rx_burst[2]),
    .rmmi_rx_burst3(rx_burst[3]),
    .rmmi_tx_data0(rmmi_tx_data[0]),
    .rmmi_tx_data1(rmmi_tx_data[1]),
    .rmmi_tx_data2(rmmi_tx_data[2]),
    .rmmi_tx_data3(rmmi_tx_data[3]),
    .rmmi_tx_ctrl0(rmmi_tx_ctrl[0]),
    .rmmi_tx_ctrl1(rmmi_tx_ctrl[1]),
    .rmmi_tx_ctrl2(rmmi_tx_ctrl[2]),
    .rmmi_tx_ctrl3(rmmi_tx_ctrl[3]),
    .rmmi_tx_burst0(rmmi_tx_burst[0]),
    .rmmi_tx_burst1(rmmi_tx_burst[1]),
    .rmmi_tx_burst2(rmmi_tx_burst[2]),
    .rmmi_tx_burst3(rmmi_tx_burst[3]),
    .rmmi_tx_hibern80(rmmi_tx_hibern8[0]),
    .rmmi_tx_hibern81(rmmi_tx_hibern8[1]),
    .rmmi_tx_hibern82(rmmi_tx_hibern8[2]),
    .rmmi_tx_hibern83(rmmi_tx_hibern8[3]),
    .rmmi_tx_ready0(rmmi_tx_ready[0]),
    .rmmi_tx_ready1(rmmi_tx_ready[1]),
    .rmmi_tx_ready2(rmmi_tx_ready[2]),
    .rmmi_tx_ready3(rmmi_tx_ready[3]),
    .rmmi_tx_gear(rmmi_tx_gear),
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
    .test_mode(test_mode),
    .scan_in(13'h0000),
    .scan_out(scan_out)
  );

  ssic_partner partner (
    .time_clk(core_clk),
    .lane_clk(rx_wclk),
    .tx_data(rx_data),
    .tx_ctrl(rx_ctrl),
    .tx_err(rx_err),
    .tx_burst(rx_burst),
    .tx_hibern8(partner_hibern8),
    .tx_gear(partner_gear),
    .rx_clk(tx_wclk),
    .rx_data({rmmi_tx_data[3], rmmi_tx_data[2], rmmi_tx_data[1], rmmi_tx_data[0]}),
    .rx_ctrl({rmmi_tx_ctrl[3], rmmi_tx_ctrl[2], rmmi_tx_ctrl[1], rmmi_tx_ctrl[0]}),
    .rx_burst(rmmi_tx_burst),
    .rx_hibern8(rmmi_tx_hibern8),
    .rx_gear(rmmi_tx_gear),
    .phy_ready(rmmi_tx_ready)
  );

  // lane clocks follow the gear of their transmitter, which changes only in hibernate.
  // rmmi_tx_gear is ignored while tx_rst_n is low, because it holds its power-up value
  // until the first tx_wclk edge of the reset.
  always @(rmmi_tx_gear or tx_rst_n) begin
    if (tx_rst_n && rmmi_tx_gear >= 2'd1) begin
      tx_period = 3.432ns * gear_scale(int'(rmmi_tx_gear));
    end
  end

  always @(partner_gear) begin
    rx_period = 3.431ns * gear_scale(int'(partner_gear));
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.0f ps (%s): %s", test, $realtime / 1ps, step, message);
    $fatal(1);
  endfunction

  // core reset window, as seen at the ports, which test mode shortens to the port's own level

  int core_edges_since_release = 99;
  bit core_in_reset = 1;
  realtime core_reset_time = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < 99) begin
      core_edges_since_release++;
    end
    core_in_reset = !core_rst_n || (!test_mode && core_edges_since_release < 2);
  end

  // no port accepts a transfer while the core is in reset
  always @(negedge core_clk) begin
    if (core_in_reset && core_edges_since_release == 0 && !core_rst_n) begin
      if (up_txh_ready || up_txd_tready || up_rxh_valid || up_rxd_tvalid || reg_ack) begin
        if ($realtime - core_reset_time > core_period) begin
          fail($sformatf("port active in core reset: txh_ready %b txd_tready %b rxh_valid %b rxd_tvalid %b reg_ack %b",
                         up_txh_ready, up_txd_tready, up_rxh_valid, up_rxd_tvalid, reg_ack));
        end
      end
    end else if (core_in_reset && !(test_mode && core_rst_n)) begin
      if (up_txh_ready || up_txd_tready || up_rxh_valid || up_rxd_tvalid || reg_ack) begin
        fail($sformatf("port active before the core left reset: txh_ready %b txd_tready %b rxh_valid %b rxd_tvalid %b reg_ack %b",
                       up_txh_ready, up_txd_tready, up_rxh_valid, up_rxd_tvalid, reg_ack));
      end
    end
  end

  // while tx reset is asserted every RMMI transmit output is low
  int tx_reset_edges = 0;
  always @(posedge tx_wclk) begin
    if (!tx_rst_n) begin
      tx_reset_edges++;
      if (tx_reset_edges > 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (rmmi_tx_burst[lane] || rmmi_tx_hibern8[lane] || rmmi_tx_data[lane] != 0 || rmmi_tx_ctrl[lane] != 0) begin
            fail($sformatf("lane %0d drives burst %b hibern8 %b data %04h ctrl %b in tx reset", lane, rmmi_tx_burst[lane],
                           rmmi_tx_hibern8[lane], rmmi_tx_data[lane], rmmi_tx_ctrl[lane]));
          end
        end
      end
    end else begin
      tx_reset_edges = 0;
    end
  end

  // the four framers share one lane command, one registered ready set and one gate enable, so every lane shows
  // the same burst, hibernate, MK0 and filler state at every tx_wclk edge
  int marker_bursts = 0;
  int staggered_bursts = 0;
  bit ready_staggered = 0;
  // the check starts once tx reset has held the framers for an edge, because a netlist powers up in any state
  bit lanes_reset = 0;
  int lanes_reset_edges = 0;

  always @(posedge tx_wclk) begin
    logic [3:0] marker;
    logic [3:0] filler;
    for (int lane = 0; lane < 4; lane++) begin
      marker[lane] = rmmi_tx_ctrl[lane] == 2'b11 && rmmi_tx_data[lane] == {COM, COM};
      filler[lane] = rmmi_tx_ctrl[lane] == 2'b11 && rmmi_tx_data[lane] == {FLR, FLR};
    end
    if (!tx_rst_n) begin
      lanes_reset_edges++;
      lanes_reset = lanes_reset || lanes_reset_edges > 1;
    end else begin
      lanes_reset_edges = 0;
    end
    if (lanes_reset && (tx_rst_n || lanes_reset_edges > 1)
        && (rmmi_tx_burst != {4{rmmi_tx_burst[0]}} || rmmi_tx_hibern8 != {4{rmmi_tx_hibern8[0]}}
        || (marker != 4'b0000 && marker != 4'b1111) || (filler != 4'b0000 && filler != 4'b1111))) begin
      fail($sformatf("transmit lanes out of step: burst %b hibern8 %b MK0 %b filler %b ready %b", rmmi_tx_burst,
                     rmmi_tx_hibern8, marker, filler, rmmi_tx_ready));
    end

    // bursts whose PHYs became ready on different edges
    if (rmmi_tx_burst[0] && rmmi_tx_ready != 4'b0000 && rmmi_tx_ready != 4'b1111) begin
      ready_staggered = 1;
    end
    if (marker == 4'b1111) begin
      marker_bursts++;
      staggered_bursts += ready_staggered;
    end
    if (!rmmi_tx_burst[0]) begin
      ready_staggered = 0;
    end
  end

  // first payload ready after a core reset, in core_clk edges after the edge on which the reset port rose
  int core_edges = 0;
  int core_release_edge = 0;
  int txd_ready_edge = -1;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(negedge core_clk) begin
    if (up_txd_tready && txd_ready_edge < 0) begin
      txd_ready_edge = core_edges - core_release_edge;
    end
  end

  // register port

  bit reg_busy = 0;
  bit reg_expect_ack = 0;
  logic [31:0] reg_last_rdata = '0;
  bit reg_rdata_valid = 0;
  int reg_cycles = 0;

  always @(negedge core_clk) begin
    if (reg_ack && !reg_expect_ack) begin
      fail("reg_ack without a request");
    end
    if (!reg_ack && reg_rdata_valid && reg_rdata !== reg_last_rdata && !core_in_reset) begin
      fail($sformatf("reg_rdata changed from %08h to %08h between acks", reg_last_rdata, reg_rdata));
    end
  end

  // with now set, the request rises at once, which must be just after a core_clk edge
  task automatic reg_access_at(input bit now, input bit write, input logic [7:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    int cycles;
    while (reg_busy) begin
      @(posedge core_clk);
    end
    reg_busy = 1;
    if (!now) begin
      @(posedge core_clk);
      #(drive_offset);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_expect_ack = 1;
    cycles = 0;
    forever begin
      @(negedge core_clk);
      if (reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no reg_ack for the %s of %02h", write ? "write" : "read", address));
      end
    end
    if (cycles < 2) begin
      fail($sformatf("reg_ack %0d cycles after the request rose", cycles));
    end
    reg_cycles = cycles;
    rdata = reg_rdata;
    reg_last_rdata = reg_rdata;
    reg_rdata_valid = !write;
    @(posedge core_clk);
    #(drive_offset);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_expect_ack = 0;
    @(negedge core_clk);
    if (reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
    reg_busy = 0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_access_at(0, write, address, wdata, rdata);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    reg_access(0, address, '0, rdata);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1, address, wdata, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, rdata, value, mask));
    end
  endtask

  // transmit upstream channels

  ssic_packet tx_packets[$];
  int tx_header_next = 0;
  int tx_payload_next = 0;
  int tx_beat_next = 0;
  int tx_headers_accepted = 0;
  int tx_data_accepted = 0;
  int tx_gap_percent = 0;
  bit tx_enable = 1;
  int tx_payloads_done = 0;
  bit txd_restart = 0;
  int next_id = 0;

  function automatic int first_data_from(input int index);
    while (index < tx_packets.size() && !tx_packets[index].is_data()) begin
      index++;
    end
    return index;
  endfunction

  task automatic present_header();
    ssic_packet packet;
    if (tx_header_next < tx_packets.size() && tx_enable && $urandom_range(0, 99) >= tx_gap_percent) begin
      packet = tx_packets[tx_header_next];
      up_txh_valid = 1'b1;
      up_txh_data = {packet.ignored, packet.dwords};
    end else begin
      up_txh_valid = 1'b0;
      up_txh_data = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  initial begin : header_driver
    bit fire;
    ssic_packet packet;
    forever begin
      @(negedge core_clk);
      fire = up_txh_valid && up_txh_ready;
      if (fire) begin
        packet = tx_packets[tx_header_next];
        if (packet.is_data() && tx_payloads_done <= tx_header_next) begin
          fail($sformatf("data header of packet %0d accepted before its payload", packet.id));
        end
        packet.accepted_at = $realtime;
        partner.expected.push_back(packet);
        tx_header_next++;
        tx_headers_accepted++;
        if (packet.is_data()) begin
          tx_data_accepted++;
        end
      end
      @(posedge core_clk);
      #(drive_offset);
      if (fire || !up_txh_valid) begin
        present_header();
      end
    end
  end

  task automatic present_beat();
    ssic_packet packet;
    int length;
    tx_payload_next = first_data_from(tx_payload_next);
    if (tx_payload_next < tx_packets.size() && tx_enable && $urandom_range(0, 99) >= tx_gap_percent) begin
      packet = tx_packets[tx_payload_next];
      length = packet.length();
      up_txd_tvalid = 1'b1;
      up_txd_tdata = $urandom;
      up_txd_tkeep = 4'b0000;
      for (int b = 0; b < 4; b++) begin
        if (4 * tx_beat_next + b < length) begin
          up_txd_tdata[8*b +: 8] = packet.payload[4 * tx_beat_next + b];
          up_txd_tkeep[b] = 1'b1;
        end
      end
      up_txd_tlast = 4 * tx_beat_next + 4 >= length;
    end else begin
      up_txd_tvalid = 1'b0;
      up_txd_tdata = $urandom;
      up_txd_tkeep = 4'($urandom);
      up_txd_tlast = 1'($urandom);
    end
  endtask

  initial begin : payload_driver
    bit fire;
    forever begin
      @(negedge core_clk);
      fire = up_txd_tvalid && up_txd_tready;
      @(posedge core_clk);
      #(drive_offset);
      if (txd_restart) begin
        // the payload in progress is offered again from its first beat after a core reset
        txd_restart = 0;
        tx_payload_next = first_data_from(tx_header_next);
        tx_payloads_done = tx_payload_next;
        tx_beat_next = 0;
        fire = 0;
        up_txd_tvalid = 1'b0;
      end
      if (fire) begin
        if (up_txd_tlast) begin
          tx_payload_next++;
          tx_payloads_done = tx_payload_next;
          tx_beat_next = 0;
        end else begin
          tx_beat_next++;
        end
      end
      if (fire || !up_txd_tvalid) begin
        present_beat();
      end
    end
  end

  function automatic ssic_packet queue_tx(input bit data, input int length);
    ssic_packet packet;
    packet = make_packet(next_id++, data, length);
    tx_packets.push_back(packet);
    return packet;
  endfunction

  function automatic ssic_packet queue_rx(input bit data, input int length);
    ssic_packet packet;
    packet = make_packet(next_id++, data, length);
    partner.send_queue.push_back(packet);
    return packet;
  endfunction

  function automatic void queue_both(input int count, input int data_percent, input int min_length, input int max_length);
    ssic_packet packet;
    for (int i = 0; i < count; i++) begin
      packet = queue_tx($urandom_range(0, 99) < data_percent, $urandom_range(min_length, max_length));
      packet = queue_rx($urandom_range(0, 99) < data_percent, $urandom_range(min_length, max_length));
    end
  endfunction

  // receive upstream channels

  int rxh_ready_percent = 100;
  int rxd_ready_percent = 100;
  int rx_bad_payloads = 0;
  ssic_packet rxd_packet;
  byte unsigned rxd_bytes[$];
  logic rxh_valid_last = 0;
  logic [127:0] rxh_data_last;
  logic rxd_valid_last = 0;
  logic [37:0] rxd_last;

  initial begin : rxh_monitor
    ssic_packet packet;
    bit fire;
    forever begin
      @(negedge core_clk);
      if (rxh_valid_last && !core_in_reset && (!up_rxh_valid || up_rxh_data !== rxh_data_last)) begin
        fail("up_rxh_valid or its data changed before the transfer");
      end
      fire = up_rxh_valid && up_rxh_ready;
      if (fire) begin
        if (partner.sent_headers.size() == 0) begin
          fail($sformatf("up_rxh delivered %032h, which was never sent", up_rxh_data));
        end
        packet = partner.sent_headers.pop_front();
        if (up_rxh_data !== packet.record()) begin
          fail($sformatf("up_rxh delivered %032h, expected packet %0d %032h", up_rxh_data, packet.id, packet.record()));
        end
      end
      rxh_valid_last = up_rxh_valid && !fire;
      rxh_data_last = up_rxh_data;
      @(posedge core_clk);
      #(drive_offset);
      up_rxh_ready = $urandom_range(0, 99) < rxh_ready_percent;
    end
  end

  // a payload ended early or with an error carries tuser on its last beat and only the bytes that arrived
  function automatic void payload_ended(input bit flagged_end);
    ssic_packet packet;
    int length;
    int count;
    bit allowed_bad;
    packet = rxd_packet;
    length = packet.length();
    count = rxd_bytes.size();
    allowed_bad = packet.bad_payload_sent || packet.may_be_bad;
    if (flagged_end) begin
      if (!allowed_bad) begin
        fail($sformatf("payload of packet %0d delivered with up_rxd_tuser after %0d of %0d bytes", packet.id, count, length));
      end
      if (count > length || (packet.exact_bytes >= 0 && count != packet.exact_bytes)) begin
        fail($sformatf("flagged payload of packet %0d carries %0d bytes, expected %0d of %0d", packet.id, count,
                       packet.exact_bytes, length));
      end
      for (int i = 0; i < count && i < packet.intact_bytes; i++) begin
        if (rxd_bytes[i] != packet.payload[i]) begin
          fail($sformatf("flagged payload of packet %0d byte %0d is %02h, expected %02h", packet.id, i, rxd_bytes[i],
                         packet.payload[i]));
        end
      end
      rx_bad_payloads++;
    end else begin
      if (packet.bad_payload_sent || packet.expect_bad) begin
        fail($sformatf("payload of packet %0d delivered without up_rxd_tuser", packet.id));
      end
      if (count != length) begin
        fail($sformatf("payload of packet %0d carries %0d bytes, expected %0d", packet.id, count, length));
      end
      for (int i = 0; i < count; i++) begin
        if (rxd_bytes[i] != packet.payload[i]) begin
          fail($sformatf("payload of packet %0d byte %0d is %02h, expected %02h", packet.id, i, rxd_bytes[i],
                         packet.payload[i]));
        end
      end
    end
    rxd_packet = null;
    rxd_bytes.delete();
  endfunction

  initial begin : rxd_monitor
    bit fire;
    int bytes;
    forever begin
      @(negedge core_clk);
      if (rxd_valid_last && !core_in_reset
          && (!up_rxd_tvalid || {up_rxd_tdata, up_rxd_tkeep, up_rxd_tlast, up_rxd_tuser} !== rxd_last)) begin
        fail("up_rxd_tvalid or its data changed before the transfer");
      end
      fire = up_rxd_tvalid && up_rxd_tready;
      if (fire) begin
        if (rxd_packet == null) begin
          if (partner.sent_payloads.size() == 0) begin
            fail("up_rxd delivered a payload that was never sent");
          end
          rxd_packet = partner.sent_payloads.pop_front();
          rxd_bytes.delete();
        end
        if (up_rxd_tuser && !up_rxd_tlast) begin
          fail($sformatf("up_rxd_tuser before the last beat of packet %0d", rxd_packet.id));
        end
        if (!up_rxd_tlast && up_rxd_tkeep !== 4'b1111) begin
          fail($sformatf("tkeep %b before the last beat of packet %0d", up_rxd_tkeep, rxd_packet.id));
        end
        if (up_rxd_tlast && !(up_rxd_tkeep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
          fail($sformatf("tkeep %b on the last beat of packet %0d", up_rxd_tkeep, rxd_packet.id));
        end
        if (up_rxd_tlast && up_rxd_tkeep == 4'b0000 && rxd_bytes.size() != 0) begin
          fail($sformatf("empty last beat after %0d bytes of packet %0d", rxd_bytes.size(), rxd_packet.id));
        end
        bytes = up_rxd_tkeep == 4'b1111 ? 4 : up_rxd_tkeep == 4'b0111 ? 3 : up_rxd_tkeep == 4'b0011 ? 2
                : up_rxd_tkeep == 4'b0001 ? 1 : 0;
        for (int b = 0; b < bytes; b++) begin
          rxd_bytes.push_back(up_rxd_tdata[8*b +: 8]);
        end
        if (up_rxd_tlast) begin
          payload_ended(up_rxd_tuser);
        end
      end
      rxd_valid_last = up_rxd_tvalid && !fire;
      rxd_last = {up_rxd_tdata, up_rxd_tkeep, up_rxd_tlast, up_rxd_tuser};
      @(posedge core_clk);
      #(drive_offset);
      up_rxd_tready = $urandom_range(0, 99) < rxd_ready_percent;
    end
  end

  // test steps

  int counters_expected[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_time(input realtime duration);
    #(duration);
  endtask

  function automatic bit all_done();
    return tx_header_next == tx_packets.size() && first_data_from(tx_payload_next) == tx_packets.size()
           && partner.expected.size() == 0 && partner.idle() && partner.sent_headers.size() == 0
           && partner.sent_payloads.size() == 0 && rxd_packet == null && partner.link_state == partner.L_U0;
  endfunction

  // register state for failure messages
  task automatic describe_dut(output string text);
    logic [31:0] value;
    reg_read(STATUS, value);
    text = $sformatf("STATUS %08h, counters", value);
    for (int i = 0; i < 8; i++) begin
      reg_read(8'h40 + 8'(4 * i), value);
      text = {text, $sformatf(" %0d", value)};
    end
  endtask

  task automatic drain(input realtime limit);
    realtime start;
    int quiet;
    string state;
    start = $realtime;
    quiet = 0;
    while (quiet < 300) begin
      @(posedge core_clk);
      quiet = all_done() ? quiet + 1 : 0;
      if ($realtime - start > limit) begin
        describe_dut(state);
        fail($sformatf("traffic did not drain (%s): upstream headers %0d of %0d, partner expects %0d, partner to send %0d, unacknowledged %0d, undelivered headers %0d payloads %0d, partner %s", state,
                       tx_header_next, tx_packets.size(), partner.expected.size(), partner.send_queue.size(),
                       partner.retry.size(), partner.sent_headers.size(), partner.sent_payloads.size(),
                       partner.state_name(partner.link_state)));
      end
    end
  endtask

  task automatic wait_u0(input realtime limit);
    realtime start;
    logic [31:0] status;
    start = $realtime;
    while (partner.link_state != partner.L_U0 || !partner.peer_in_u0) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("link not in U0 after %0.0f ps, partner in %s", limit / 1ps, partner.state_name(partner.link_state)));
      end
    end
    reg_read(STATUS, status);
    while (status[3:0] != 4'd2) begin
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS link state %0d, expected U0", status[3:0]));
      end
      cycles(20);
      reg_read(STATUS, status);
    end
  endtask

  task automatic wait_state(input int code, input realtime limit);
    realtime start;
    logic [31:0] status;
    start = $realtime;
    reg_read(STATUS, status);
    while (status[3:0] != 4'(code)) begin
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS link state %0d, expected %0d", status[3:0], code));
      end
      cycles(20);
      reg_read(STATUS, status);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 8; i++) begin
      reg_write_value(8'h40 + 8'(4 * i), 32'h0);
      counters_expected[i] = 0;
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    string names[8] = '{"HEADER_CRC_ERRORS", "PAYLOAD_CRC_ERRORS", "LCMD_CRC_ERRORS", "LBAD_SENT", "LRTY_SENT",
                        "RECOVERY_COUNT", "LANE_ERRORS", "SEQUENCE_ERRORS"};
    for (int i = 0; i < 8; i++) begin
      reg_read(8'h40 + 8'(4 * i), value);
      if (value !== 32'(counters_expected[i])) begin
        fail($sformatf("%s is %0d, expected %0d", names[i], value, counters_expected[i]));
      end
    end
  endtask

  // at rest in U0 every credit is back and nothing is replayed
  task automatic check_idle_status();
    logic [31:0] status;
    cycles(200);
    reg_read(STATUS, status);
    if (status[3:0] != 4'd2 || status[9:6] != 4'hF || status[12:10] != 3'd4 || status[15:13] != 3'd4 || !status[16]
        || status[17]) begin
      fail($sformatf("STATUS at rest is %08h: state %0d, lanes %b, credits held %0d, outstanding %0d, aligned %b, replay %b (the partner holds %0d credits and has granted %0d)",
                     status, status[3:0], status[9:6], status[12:10], status[15:13], status[16], status[17], partner.credits,
                     partner.credits_out));
    end
    if (status[5:4] != rmmi_tx_gear) begin
      fail($sformatf("STATUS gear %0d, rmmi_tx_gear %0d", status[5:4], rmmi_tx_gear));
    end
    if (partner.credits != 4 || partner.credits_out != 4) begin
      fail($sformatf("partner holds %0d credits and has granted %0d", partner.credits, partner.credits_out));
    end
  endtask

  // resets are held for 16 cycles of the slowest clock at power-up, as the specification asks
  task automatic release_resets();
    #(60ns);
    partner.rx_enabled = 1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    #(3ns);
    core_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    step = "bring-up";
    release_resets();
    cycles(20);
    partner.start();
    wait_u0(5us);
    clear_counters();
  endtask

  task automatic finish();
    step = "closing checks";
    check_counters();
    if (marker_bursts > 0 && staggered_bursts == 0) begin
      fail($sformatf("none of %0d bursts had PHYs that became ready on different edges", marker_bursts));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int count;
    realtime first;
    realtime last;
    bring_up();
    step = "sustained bidirectional 1,024-byte packets";
    for (int i = 0; i < 26; i++) begin
      void'(queue_tx(1, 1024));
      void'(queue_rx(1, 1024));
    end
    drain(40us);
    count = partner.data_header_times.size();
    if (count != 26) begin
      fail($sformatf("%0d data headers timed, expected 26", count));
    end
    first = partner.data_header_times[4];
    last = partner.data_header_times[count - 3];
    $display("FIGURE packet_cycles %.2f", (last - first) / (count - 7) / core_period);
    check_idle_status();
    finish();
  endtask

  task automatic run_ack();
    ssic_packet packet;
    int samples;
    bring_up();
    step = "acknowledgement latency";
    for (int i = 0; i < 6; i++) begin
      wait_time(1ns * $urandom_range(400, 900));
      samples = partner.ack_samples;
      packet = queue_rx(0, 0);
      drain(5us);
      if (partner.ack_samples != samples + 1) begin
        fail("no acknowledgement latency measured");
      end
    end
    $display("FIGURE ack_ns %.1f", partner.ack_latency / 1ns);
    check_idle_status();
    finish();
  endtask

  task automatic run_lengths();
    int lengths[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 16, 17, 31, 32, 33, 63, 64, 65, 127, 128,
                       129, 255, 256, 257, 511, 512, 513, 1019, 1020, 1021, 1022, 1023, 1024};
    bring_up();
    step = "every payload length class";
    partner.filler_percent = 3;
    rxh_ready_percent = 80;
    rxd_ready_percent = 70;
    tx_gap_percent = 10;
    foreach (lengths[i]) begin
      void'(queue_tx(1, lengths[i]));
      void'(queue_rx(1, lengths[lengths.size() - 1 - i]));
      if (i % 5 == 0) begin
        void'(queue_tx(0, 0));
        void'(queue_rx(0, 0));
      end
    end
    drain(60us);
    rxh_ready_percent = 100;
    rxd_ready_percent = 100;
    check_idle_status();
    finish();
  endtask

  task automatic run_crc_errors();
    ssic_packet packet;
    int lbad;
    int sent;
    bring_up();
    partner.allow_lbad = 1;

    // the partner's LGOODs wait behind the payload, so the LBAD is due while they are
    step = "LBAD behind the LGOODs of the headers before the bad one";
    partner.allow_recovery = 1;
    partner.log_lcmds = 1;
    partner.lcmds_logged.delete();
    void'(queue_tx(1, 1024));
    wait (partner.parse_state == partner.R_PAYLOAD);
    for (int i = 0; i < 4; i++) begin
      packet = queue_rx(0, 0);
      packet.bad_crc16 = i == 3;
    end
    drain(20us);
    partner.log_lcmds = 0;
    partner.allow_recovery = 0;
    check_lbad_order();
    if (partner.lbad_received != 1 || partner.recoveries != 1) begin
      fail($sformatf("%0d LBAD and %0d Recovery entries for headers 0 to 2 good and 3 bad, expected 1 and none",
                     partner.lbad_received, partner.recoveries - 1));
    end
    counters_expected[C_HEADER_CRC] += 1;
    counters_expected[C_LBAD] += 1;
    check_counters();

    flagged_lcmd_words();

    step = "header CRC-16 error";
    queue_both(3, 50, 0, 200);
    packet = queue_rx(1, 300);
    packet.bad_crc16 = 1;
    queue_both(4, 50, 0, 200);
    drain(20us);
    if (partner.lbad_received != 3) begin
      fail($sformatf("%0d LBAD received for a bad CRC-16, expected 1", partner.lbad_received - 2));
    end
    counters_expected[C_HEADER_CRC] += 1;
    counters_expected[C_LBAD] += 1;
    check_counters();

    step = "header CRC-5 error";
    packet = queue_rx(0, 0);
    packet.bad_crc5 = 1;
    queue_both(3, 50, 0, 100);
    drain(20us);
    if (partner.lbad_received != 4) begin
      fail($sformatf("%0d LBAD received for a bad CRC-5, expected 1", partner.lbad_received - 3));
    end
    counters_expected[C_HEADER_CRC] += 1;
    counters_expected[C_LBAD] += 1;

    step = "payload CRC-32 error, EDB and a K symbol";
    packet = queue_rx(1, 517);
    packet.bad_crc32 = 1;
    queue_both(2, 50, 0, 100);
    packet = queue_rx(1, 64);
    packet.abort = 1;
    queue_both(2, 50, 0, 100);
    packet = queue_rx(1, 301);
    packet.k_symbol_at = 122;
    queue_both(2, 50, 0, 100);
    drain(20us);
    if (rx_bad_payloads != 3) begin
      fail($sformatf("%0d payloads delivered with up_rxd_tuser, expected 3", rx_bad_payloads));
    end
    counters_expected[C_PAYLOAD_CRC] += 3;
    check_counters();

    step = "link command CRC-5 errors";
    partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 2);
    partner.send_lcmd(lcmd_value(LC_LUP, 4'd0), 1);
    queue_both(3, 50, 0, 100);
    drain(20us);
    counters_expected[C_LCMD_CRC] += 1;

    step = "LBAD from the partner during back-to-back data packets";
    lbad = partner.headers_accepted;
    for (int i = 0; i < 3; i++) begin
      void'(queue_tx(1, 1024));
    end
    wait (partner.headers_accepted > lbad);
    partner.corrupt_rx_header = 1;
    for (int i = 0; i < 6; i++) begin
      void'(queue_tx(1, 1024));
    end
    drain(20us);
    if (partner.lrty_received != 1) begin
      fail($sformatf("%0d LRTY received after an LBAD, expected 1", partner.lrty_received));
    end
    counters_expected[C_LRTY] += 1;

    // the two headers behind the bad one reach the block before the LRTY, so both are ignored and the bad one is
    // counted without an answer
    step = "headers with one symbol out of place during the wait for LRTY";
    lbad = partner.lbad_received;
    sent = partner.headers_sent;
    packet = queue_rx(0, 0);
    packet.bad_crc16 = 1;
    packet = queue_rx(0, 0);
    packet.shp_fault = single_fault(5);
    packet = queue_rx(0, 0);
    packet.shp_fault = single_fault(6);
    packet.bad_crc5 = 1;
    for (int wait_cycles = 0; partner.lbad_received == lbad; wait_cycles++) begin
      if (wait_cycles > 2000) begin
        fail("no LBAD for a bad CRC-16");
      end
      cycles(1);
    end
    if (partner.headers_sent - sent != 3) begin
      fail($sformatf("%0d of 3 headers sent before the LBAD arrived", partner.headers_sent - sent));
    end
    drain(20us);
    if (partner.lbad_received != lbad + 1) begin
      fail($sformatf("%0d LBAD received for two bad headers during one wait for LRTY, expected 1",
                     partner.lbad_received - lbad));
    end
    counters_expected[C_HEADER_CRC] += 2;
    counters_expected[C_LBAD] += 1;
    check_counters();

    if (partner.recoveries != 1) begin
      fail($sformatf("%0d Recovery entries, expected none after bring-up", partner.recoveries - 1));
    end
    check_idle_status();
    finish();
  endtask

  task automatic check_lbad_order();
    int lbad_at;
    int lgood_at[3];
    string order;
    lbad_at = -1;
    lgood_at = '{-1, -1, -1};
    order = "";
    foreach (partner.lcmds_logged[i]) begin
      order = {order, " ", lcmd_name(partner.lcmds_logged[i])};
      if (partner.lcmds_logged[i][10:7] == LC_LBAD && lbad_at < 0) begin
        lbad_at = i;
      end
      if (partner.lcmds_logged[i][10:7] == LC_LGOOD && partner.lcmds_logged[i][2:0] < 3
          && lgood_at[partner.lcmds_logged[i][2:0]] < 0) begin
        lgood_at[partner.lcmds_logged[i][2:0]] = i;
      end
    end
    for (int n = 0; n < 3; n++) begin
      if (lbad_at < 0 || lgood_at[n] < 0 || lgood_at[n] > lbad_at) begin
        fail($sformatf("link commands received in the order%s, expected LGOOD_0, LGOOD_1 and LGOOD_2 ahead of LBAD",
                       order));
      end
    end
  endtask

  // a word that a flagged symbol leaves passing its CRC-5 must not be taken
  task automatic flagged_lcmd_words();
    ssic_packet packet;
    int recoveries;
    int lbads;
    string state;
    partner.allow_recovery = 1;
    recoveries = partner.recoveries;
    lbads = partner.lbad_received;

    step = "a lost word in an LGOOD completed with fill that passes CRC-5";
    partner.damage(LC_LGOOD, 0, 1, partner.DAMAGE_LOST_WORD, 0, 1);
    for (int i = 0; i < 3; i++) begin
      void'(queue_tx(0, 0));
    end
    drain(20us);
    if (partner.damages_sent != 1 || partner.recoveries != recoveries) begin
      describe_dut(state);
      fail($sformatf("%0d Recovery entries after an LGOOD whose first copy holds the fill of a lost word, expected none (%s)",
                     partner.recoveries - recoveries, state));
    end
    counters_expected[C_LANE] += 2;
    check_counters();

    step = "flagged bytes in the first copy of LGOOD and LCRD";
    partner.damage(LC_LGOOD, 0, 5, partner.DAMAGE_PASSING_BYTE);
    partner.damage(LC_LCRD, 0, 4, partner.DAMAGE_PASSING_BYTE);
    partner.damage(LC_LGOOD, 0, 4, partner.DAMAGE_PASSING_BYTE);
    for (int i = 0; i < 4; i++) begin
      void'(queue_tx(0, 0));
    end
    drain(20us);
    if (partner.damages_sent != 4 || partner.recoveries != recoveries) begin
      describe_dut(state);
      fail($sformatf("%0d Recovery entries after link commands whose flagged first copy passes CRC-5, expected none (%s)",
                     partner.recoveries - recoveries, state));
    end
    counters_expected[C_LANE] += 3;
    check_counters();

    // 0x2804 arrives as 0xDE04, for example, with bits [2:0] intact
    step = "a flagged high byte in a header's link control word";
    partner.damage(-1, 2, 3, partner.DAMAGE_PASSING_BYTE);
    packet = queue_rx(0, 0);
    drain(20us);
    if (partner.damages_sent != 5 || partner.lbad_received != lbads + 1 || partner.recoveries != recoveries) begin
      describe_dut(state);
      fail($sformatf("%0d LBAD and %0d Recovery entries for a header whose flagged link control word passes CRC-5, expected 1 and none (%s)",
                     partner.lbad_received - lbads, partner.recoveries - recoveries, state));
    end
    counters_expected[C_HEADER_CRC] += 1;
    counters_expected[C_LBAD] += 1;
    counters_expected[C_LANE] += 1;
    check_counters();
    partner.allow_recovery = 0;
  endtask

  task automatic run_lost_lgood();
    int sent;
    realtime last_sent;
    bring_up();
    partner.allow_recovery = 1;
    reg_write_value(PENDING_HP_TICKS, 32'd1200);

    step = "lost LGOOD followed by the next one";
    partner.drop_lgood = 1;
    for (int i = 0; i < 6; i++) begin
      void'(queue_tx(i % 2, 200));
    end
    queue_both(4, 50, 0, 300);
    drain(20us);
    counters_expected[C_RECOVERY] += 1;
    counters_expected[C_SEQUENCE] += 1;
    check_counters();

    step = "lost LGOOD of the last header";
    void'(queue_tx(1, 64));
    drain(5us);
    partner.drop_lgood = 1;
    void'(queue_tx(0, 0));
    drain(20us);
    wait_time(2us);
    drain(20us);
    if (partner.recoveries != 3) begin
      fail($sformatf("%0d Recovery entries after two lost LGOODs, expected 2", partner.recoveries - 1));
    end
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    step = "U0 recovery timer";
    reg_write_value(U0_RECOVERY_TICKS, 32'd1500);
    partner.keepalive_time = 1000ns;
    wait_time(5us);
    if (partner.recoveries != 3) begin
      fail("Recovery with the partner's keep-alive arriving every microsecond");
    end
    partner.keepalive_time = 100us;
    wait ($realtime - partner.last_lcmd_sent > 1400ns);
    if (partner.recoveries != 3) begin
      fail("Recovery before the U0 recovery period");
    end
    wait ($realtime - partner.last_lcmd_sent > 2400ns || partner.recoveries != 3);
    if (partner.recoveries != 4) begin
      fail($sformatf("%0d Recovery entries 2.4 us after the last link command, expected 1", partner.recoveries - 3));
    end
    partner.keepalive_time = 1000ns;
    drain(10us);
    counters_expected[C_RECOVERY] += 1;

    // 70,000 cycles needs the upper half of the timer, and the new period starts at the next command received
    step = "U0 recovery period above 65,535 cycles";
    reg_write_value(U0_RECOVERY_TICKS, 32'd70000);
    last_sent = partner.last_lcmd_sent;
    wait (partner.last_lcmd_sent > last_sent);
    partner.keepalive_time = 200us;
    sent = partner.recoveries;
    wait ($realtime - partner.last_lcmd_sent > 69us || partner.recoveries != sent);
    if (partner.recoveries != sent) begin
      fail("Recovery before a U0 recovery period of 70,000 cycles");
    end
    wait ($realtime - partner.last_lcmd_sent > 71us || partner.recoveries != sent);
    if (partner.recoveries != sent + 1) begin
      fail("no Recovery 71 us after the last link command with a U0 recovery period of 70,000 cycles");
    end
    partner.keepalive_time = 1000ns;
    drain(10us);
    counters_expected[C_RECOVERY] += 1;
    reg_write_value(U0_RECOVERY_TICKS, 32'd1000000);
    partner.keepalive_time = 4000ns;

    step = "pending-header timer restarted by every LGOOD";
    sent = partner.recoveries;
    partner.lgood_delay = 300ns;
    for (int i = 0; i < 40; i++) begin
      void'(queue_tx(0, 0));
    end
    drain(10us);
    partner.lgood_delay = 0ns;
    if (partner.recoveries != sent) begin
      fail("Recovery while LGOODs kept arriving within the pending-header period");
    end

    step = "LCRD out of letter order";
    sent = partner.recoveries;
    partner.send_credit_out_of_order();
    wait_time(500ns);
    drain(10us);
    if (partner.recoveries != sent + 1) begin
      fail($sformatf("%0d Recovery entries after an LCRD out of order, expected 1", partner.recoveries - sent));
    end
    counters_expected[C_RECOVERY] += 1;

    step = "LCRD with four credits held";
    sent = partner.recoveries;
    partner.send_extra_credit();
    wait_time(500ns);
    drain(10us);
    if (partner.recoveries != sent + 1) begin
      fail($sformatf("%0d Recovery entries after a fifth LCRD, expected 1", partner.recoveries - sent));
    end
    counters_expected[C_RECOVERY] += 1;

    step = "LBAD before the advertisement";
    sent = partner.recoveries;
    partner.early_lbad = 1;
    partner.allow_lbad = 1;
    partner.force_recovery();
    wait_time(1us);
    drain(10us);
    if (partner.recoveries != sent + 2) begin
      fail($sformatf("%0d Recovery entries after an early LBAD, expected 2", partner.recoveries - sent));
    end
    counters_expected[C_RECOVERY] += 2;

    step = "LCRD before the advertisement";
    sent = partner.recoveries;
    partner.early_credit = 1;
    partner.force_recovery();
    wait_time(1us);
    drain(10us);
    if (partner.recoveries != sent + 2) begin
      fail($sformatf("%0d Recovery entries after an early LCRD, expected 2", partner.recoveries - sent));
    end
    counters_expected[C_RECOVERY] += 2;
    check_counters();

    step = "lost header and its retry";
    partner.drop_header = 1;
    for (int i = 0; i < 5; i++) begin
      void'(queue_tx(1, 100 * i + 3));
    end
    queue_both(3, 50, 0, 300);
    drain(20us);
    counters_expected[C_RECOVERY] += 1;
    check_idle_status();
    finish();
  endtask

  task automatic run_credits();
    logic [31:0] status;
    int sent;
    int accepted;
    bring_up();
    partner.credit_time = 100us;

    step = "receive header queue full";
    rxh_ready_percent = 0;
    for (int i = 0; i < 80; i++) begin
      void'(queue_rx(0, 0));
    end
    sent = partner.headers_sent;
    wait_time(2us);
    accepted = partner.headers_sent - sent;
    $display("receive header queue: %0d headers sent with up_rxh_ready low", accepted);
    // the queue holds 64, and the header presented on up_rxh may sit in an output register beside it
    if (accepted < 64 || accepted > 65 || partner.retry.size() != 0) begin
      fail($sformatf("%0d headers sent and %0d unacknowledged with up_rxh_ready low, expected 64 or 65 and 0",
                     accepted, partner.retry.size()));
    end
    reg_read(STATUS, status);
    if (status[15:13] != 3'd0) begin
      fail($sformatf("STATUS shows %0d receive credits outstanding with the queue full", status[15:13]));
    end
    wait_time(1us);
    if (partner.headers_sent - sent != accepted) begin
      fail("a header was sent into a full receive queue");
    end
    rxh_ready_percent = 100;
    drain(10us);

    step = "receive payload buffers full";
    rxd_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      void'(queue_rx(1, 1024));
    end
    sent = partner.headers_sent;
    wait_time(4us);
    if (partner.headers_sent - sent != 4) begin
      fail($sformatf("%0d data packets sent with up_rxd_tready low, expected 4", partner.headers_sent - sent));
    end
    rxd_ready_percent = 100;
    drain(10us);

    step = "transmit credits exhausted";
    partner.hold_credits = 1;
    for (int i = 0; i < 10; i++) begin
      void'(queue_tx(i % 2, 128));
    end
    wait_time(3us);
    if (partner.expected.size() != 6) begin
      fail($sformatf("%0d headers wait at the partner's side with no credits, expected 6", partner.expected.size()));
    end
    partner.return_credits();
    drain(10us);

    step = "transmit header queue full";
    partner.hold_credits = 1;
    accepted = tx_headers_accepted;
    for (int i = 0; i < 74; i++) begin
      void'(queue_tx(0, 0));
    end
    wait_time(2500ns);
    if (tx_headers_accepted - accepted != 68 || partner.expected.size() != 64) begin
      fail($sformatf("%0d headers accepted and %0d waiting in the block with no credits, expected 68 and 64",
                     tx_headers_accepted - accepted, partner.expected.size()));
    end
    if (up_txh_ready) begin
      fail("up_txh_ready high with the transmit header queue full");
    end
    partner.return_credits();
    drain(20us);

    step = "LGOOD withheld while credits return";
    partner.lgood_delay = 1500ns;
    for (int i = 0; i < 8; i++) begin
      void'(queue_tx(0, 0));
    end
    wait_time(1200ns);
    if (partner.expected.size() != 4) begin
      fail($sformatf("%0d headers sent with four unacknowledged, expected 4", 8 - partner.expected.size()));
    end
    partner.lgood_delay = 0ns;
    drain(10us);

    step = "fewer credits advertised than headers to resend";
    partner.allow_recovery = 1;
    partner.drop_header = 3;
    partner.advertise_limit = 1;
    partner.hold_credits = 1;
    sent = partner.recoveries;
    for (int i = 0; i < 4; i++) begin
      void'(queue_tx(i % 2, 64));
    end
    wait (partner.recoveries > sent && partner.link_state == partner.L_U0 && partner.credits_owed == 3);
    partner.advertise_limit = 4;
    for (int i = 0; i < 3; i++) begin
      accepted = partner.headers_accepted;
      wait_time(600ns);
      if (partner.headers_accepted != accepted + 1) begin
        fail($sformatf("%0d headers resent for one credit", partner.headers_accepted - accepted));
      end
      partner.return_one_credit();
    end
    partner.return_credits();
    drain(10us);
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    step = "credit timer";
    reg_write_value(CREDIT_TICKS, 32'd1500);
    partner.hold_credits = 1;
    sent = partner.recoveries;
    for (int i = 0; i < 10; i++) begin
      void'(queue_tx(0, 0));
    end
    wait (partner.recoveries > sent);
    partner.return_credits();
    drain(10us);
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    // a link command in every set from the advertisement on, with the acknowledgements and credits for four
    // headers from the block joining the train, so that the receive command queue meets its densest arrivals
    step = "densest link command train";
    reg_write_value(CREDIT_TICKS, 32'd5000);
    partner.dense_lcmds = 24;
    partner.lcmd_run_max = 0;
    partner.allow_recovery = 1;
    sent = partner.recoveries;
    reg_write_value(COMMAND, 32'h0000_0020);
    for (int i = 0; i < 4; i++) begin
      void'(queue_tx(0, 0));
    end
    wait (partner.recoveries > sent);
    partner.allow_recovery = 0;
    wait_u0(5us);
    drain(10us);
    $display("densest link command train: %0d link commands in consecutive sets", partner.lcmd_run_max);
    if (partner.lcmd_run_max < 29) begin
      fail($sformatf("the longest train of link commands was %0d sets, expected at least 29 (advertisement and keep-alives)",
                     partner.lcmd_run_max));
    end
    counters_expected[C_RECOVERY] += 1;
    check_idle_status();
    finish();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns[5] = '{32'h0000_0001, 32'h000A_5A5A, 32'h0005_A5A5, 32'h000F_FFFF, 32'h0000_0000};
    logic [7:0] ticks[5] = '{KEEPALIVE_TICKS, U0_RECOVERY_TICKS, PENDING_HP_TICKS, CREDIT_TICKS, HIBERNATE_TICKS};
    logic [31:0] tick_reset[5] = '{32'd10000, 32'd1000000, 32'd3000, 32'd5000, 32'd1000};
    int sweep[$];

    step = "access in the first cycle after core reset";
    #(60ns);
    partner.rx_enabled = 1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    @(posedge core_clk);
    #(drive_offset);
    core_rst_n = 1'b1;
    reg_access_at(1, 0, ID, '0, value);
    if (value !== 32'h55C1_0002) begin
      fail($sformatf("ID reads %08h in the first access after reset", value));
    end

    step = "reset values";
    reg_expect(ID, 32'h55C1_0002, '1);
    reg_expect(CONTROL, 32'h0000_000F, 32'h0000_000F);
    reg_expect(COMMAND, 32'h0, '1);
    reg_read(STATUS, value);
    if (value[3:0] > 4'd1 || value[5:4] != rmmi_tx_gear || value[9:6] != 0 || value[12:10] != 0 || value[15:13] != 0
        || value[17:16] != 0) begin
      fail($sformatf("STATUS after reset with a silent partner is %08h", value));
    end
    foreach (ticks[i]) begin
      reg_expect(ticks[i], tick_reset[i], '1);
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(8'h40 + 8'(4 * i), 32'h0, '1);
    end
    reg_expect(8'h24, 32'h0, '1);
    reg_expect(8'h3C, 32'h0, '1);
    reg_expect(8'h60, 32'h0, '1);
    reg_expect(8'hFC, 32'h0, '1);
    reg_expect(8'h01, 32'h55C1_0002, '1);
    reg_expect(8'h12, 32'd10000, '1);

    step = "link up with the partner";
    partner.start();
    wait_u0(5us);
    clear_counters();

    step = "access types";
    reg_write_value(ID, 32'hFFFF_FFFF);
    reg_expect(ID, 32'h55C1_0002, '1);
    reg_write_value(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_000F);
    reg_write_value(COMMAND, 32'h0000_0000);
    reg_expect(COMMAND, 32'h0, '1);
    reg_write_value(CONTROL, 32'h0000_000D);
    reg_expect(CONTROL, 32'h0000_000D, 32'h0000_000F);
    reg_write_value(CONTROL, 32'h0000_000F);
    reg_expect(CONTROL, 32'h0000_000F, 32'h0000_000F);
    foreach (ticks[i]) begin
      foreach (patterns[p]) begin
        if (ticks[i] == U0_RECOVERY_TICKS && patterns[p] < 32'd100000) begin
          continue;
        end
        reg_write_value(ticks[i], patterns[p]);
        reg_expect(ticks[i], patterns[p], '1);
      end
      reg_write_value(ticks[i], tick_reset[i]);
    end
    reg_write_value(8'h24, 32'hFFFF_FFFF);
    reg_write_value(8'h64, 32'hFFFF_FFFF);
    reg_expect(8'h24, 32'h0, '1);
    reg_expect(8'h64, 32'h0, '1);
    reg_write_value(8'h13, 32'd12345);
    reg_expect(KEEPALIVE_TICKS, 32'd12345, '1);
    reg_write_value(KEEPALIVE_TICKS, 32'd10000);

    step = "a request held high after its ack";
    @(posedge core_clk);
    #(drive_offset);
    reg_busy = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ID;
    reg_expect_ack = 1;
    do begin
      @(negedge core_clk);
    end while (!reg_ack);
    value = reg_rdata;
    @(posedge core_clk);
    #(drive_offset);
    reg_addr = CONTROL;
    do begin
      @(negedge core_clk);
    end while (!reg_ack);
    if (value !== 32'h55C1_0002 || reg_rdata[3:0] !== 4'hF) begin
      fail($sformatf("back-to-back reads gave %08h and %08h", value, reg_rdata));
    end
    reg_last_rdata = reg_rdata;
    reg_rdata_valid = 1;
    @(posedge core_clk);
    #(drive_offset);
    reg_req = 1'b0;
    reg_expect_ack = 0;
    reg_busy = 0;

    step = "register access during traffic";
    queue_both(16, 60, 0, 1024);
    for (int round = 0; round < 6; round++) begin
      reg_expect(ID, 32'h55C1_0002, '1);
      reg_write_value(HIBERNATE_TICKS, 32'(round * 77 + 5));
      reg_expect(HIBERNATE_TICKS, 32'(round * 77 + 5), '1);
      reg_expect(STATUS, 32'h0000_0002, 32'h0000_000F);
      for (int i = 0; i < 8; i++) begin
        reg_expect(8'h40 + 8'(4 * i), 32'h0, '1);
      end
    end
    reg_write_value(HIBERNATE_TICKS, 32'd1000);
    drain(20us);

    step = "counter clear and event";
    partner.allow_recovery = 1;
    for (int delay = 0; delay < 12; delay++) begin
      reg_write_value(COMMAND, 32'h0000_0020);
      cycles(delay);
      reg_write_value(RECOVERY_COUNT, 32'h0);
      wait_u0(5us);
      reg_read(RECOVERY_COUNT, value);
      if (value > 1) begin
        fail($sformatf("RECOVERY_COUNT is %0d after one Recovery and a clear", value));
      end
      sweep.push_back(int'(value));
      reg_write_value(RECOVERY_COUNT, 32'h0);
    end
    for (int i = 1; i < sweep.size(); i++) begin
      if (sweep[i] > sweep[i - 1]) begin
        fail("RECOVERY_COUNT kept an event that came before a clear");
      end
    end
    if (sweep[0] != 1 || sweep[sweep.size() - 1] != 0) begin
      fail("a clear lost an event that followed it, or never took effect");
    end
    reg_write_value(COMMAND, 32'h0000_0020);
    wait_u0(5us);
    reg_write_value(COMMAND, 32'h0000_0020);
    wait_u0(5us);
    reg_expect(RECOVERY_COUNT, 32'd2, '1);
    reg_write_value(RECOVERY_COUNT, 32'h0);
    reg_expect(COMMAND, 32'h0, '1);
    queue_both(4, 50, 0, 256);
    drain(10us);

    step = "link disabled and enabled again";
    reg_write_value(CONTROL, 32'h0000_000E);
    wait_state(0, 5us);
    wait_time(1us);
    if (rmmi_tx_burst != 0) begin
      fail("lanes in burst with the link disabled");
    end
    reg_write_value(CONTROL, 32'h0000_000F);
    wait_u0(5us);
    queue_both(4, 50, 0, 256);
    drain(10us);
    reg_expect(RECOVERY_COUNT, 32'd1, '1);
    reg_write_value(RECOVERY_COUNT, 32'h0);

    step = "decode errors in a payload";
    partner.flag_payloads = 1;
    void'(queue_rx(1, 1024));
    drain(10us);
    reg_expect(LANE_ERRORS, 32'd1024, '1);

    step = "counters saturate";
    partner.flag_payloads = 64;
    for (int i = 0; i < 64; i++) begin
      void'(queue_rx(1, 1024));
    end
    drain(40us);
    reg_expect(LANE_ERRORS, 32'd65535, '1);
    reg_read(PAYLOAD_CRC_ERRORS, value);
    if (value != 0 && value != 65) begin
      fail($sformatf("PAYLOAD_CRC_ERRORS is %0d after 65 payloads with decode errors", value));
    end
    reg_write_value(LANE_ERRORS, 32'h0);
    reg_write_value(PAYLOAD_CRC_ERRORS, 32'h0);
    check_idle_status();
    finish();
  endtask

  // with offer set, the upstream drivers are held back until the cycle in which the reset ends
  task automatic core_reset_pulse(input bit offer = 0);
    logic [31:0] value;
    tx_enable = !offer;
    @(posedge core_clk);
    #(drive_offset);
    core_reset_time = $realtime;
    reg_rdata_valid = 0;
    partner.hold_tx = 1;
    partner.allow_recovery = 1;
    partner.allow_false_burst = 1;
    partner.link_reset_pending = 1;
    partner.link_reset_time = $realtime;
    partner.sent_headers.delete();
    partner.sent_payloads.delete();
    rxd_packet = null;
    core_rst_n = 1'b0;
    txd_restart = 1;
    cycles(20);
    @(negedge core_clk);
    tx_enable = 1;
    @(posedge core_clk);
    #(drive_offset);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    txd_ready_edge = -1;
    reg_access_at(1, 0, ID, '0, value);
    if (value !== 32'h55C1_0002) begin
      fail($sformatf("ID reads %08h in the first access after core reset", value));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int cut_before;
    int bad_before;
    int accepted_before;
    int release_edge;
    realtime start;
    int recoveries;
    bring_up();
    partner.allow_lbad = 1;
    partner.allow_recovery = 1;

    step = "core reset in mid-traffic";
    reg_write_value(KEEPALIVE_TICKS, 32'd7777);
    queue_both(12, 70, 200, 1024);
    wait_time(1500ns);
    core_reset_pulse();
    reg_expect(KEEPALIVE_TICKS, 32'd10000, '1);
    wait_u0(5us);
    partner.hold_tx = 0;
    partner.allow_false_burst = 0;
    drain(30us);
    clear_counters();

    // the drivers present both channels on the edge that ends the reset
    step = "upstream offer in the first core_clk cycle after core reset";
    accepted_before = tx_headers_accepted;
    void'(queue_tx(1, 100));
    void'(queue_tx(0, 0));
    core_reset_pulse(1);
    if (!up_txh_valid || !up_txd_tvalid) begin
      fail("the upstream offer was not presented in the first cycle after core reset");
    end
    while (tx_headers_accepted - accepted_before < 2) begin
      @(posedge core_clk);
      if (core_edges - core_release_edge > 200) begin
        fail($sformatf("%0d of 2 headers offered in the first cycle after core reset accepted in 200 cycles",
                       tx_headers_accepted - accepted_before));
      end
    end
    if (txd_ready_edge != 2) begin
      fail($sformatf("up_txd_tready first high on core_clk edge %0d after the reset ended, expected the second",
                     txd_ready_edge));
    end
    wait_u0(5us);
    partner.hold_tx = 0;
    partner.allow_false_burst = 0;
    drain(30us);
    clear_counters();

    step = "tx reset in mid-traffic";
    cut_before = partner.cut_received;
    bad_before = rx_bad_payloads;
    queue_both(10, 70, 200, 1024);
    wait_time(1200ns);
    partner.allow_false_burst = 1;
    @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b0;
    repeat (6) @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b1;
    @(posedge core_clk);
    #(drive_offset);
    reg_access(0, STATUS, '0, value);
    wait_u0(5us);
    partner.allow_false_burst = 0;
    drain(30us);
    if (partner.cut_received - cut_before > 1 || rx_bad_payloads - bad_before > 1) begin
      fail($sformatf("a tx reset cost %0d transmitted and %0d received payloads", partner.cut_received - cut_before,
                     rx_bad_payloads - bad_before));
    end
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    // the PHY ready rises in the first tx_wclk cycle after the reset, before any burst was requested
    step = "PHY ready in the first tx_wclk cycle after tx reset";
    queue_both(3, 50, 0, 256);
    wait_time(300ns);
    partner.allow_false_burst = 1;
    @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b0;
    repeat (6) @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b1;
    partner.force_ready(4'b1111);
    repeat (40) begin
      @(posedge tx_wclk);
      if (rmmi_tx_burst != 4'b0000) begin
        fail("burst requested while the PHY readies were high");
      end
    end
    #(0.3ns);
    partner.force_ready(4'b0000);
    wait (rmmi_tx_ready == 4'b0000);
    release_edge = 0;
    do begin
      @(posedge tx_wclk);
      release_edge++;
      @(negedge tx_wclk);
      if (release_edge > 40) begin
        fail("no burst within 40 tx_wclk cycles after the PHY readies fell");
      end
    end while (rmmi_tx_burst != 4'b1111);
    if (release_edge != 2) begin
      fail($sformatf("burst requested on the tx_wclk edge %0d after the PHY readies fell, expected the second",
                     release_edge));
    end
    wait_u0(5us);
    partner.allow_false_burst = 0;
    drain(30us);
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    step = "lane reset in mid-traffic";
    cut_before = partner.cut_received;
    bad_before = rx_bad_payloads;
    queue_both(10, 70, 200, 1024);
    wait_time(1300ns);
    partner.expose_in_flight();
    @(posedge rx_wclk[2]);
    #(0.3ns);
    rx_rst_n[2] = 1'b0;
    repeat (6) @(posedge rx_wclk[2]);
    #(0.3ns);
    rx_rst_n[2] = 1'b1;
    @(posedge core_clk);
    #(drive_offset);
    reg_access(0, STATUS, '0, value);
    wait_u0(5us);
    drain(30us);
    if (partner.cut_received - cut_before > 1 || rx_bad_payloads - bad_before > 1) begin
      fail($sformatf("a lane reset cost %0d transmitted and %0d received payloads", partner.cut_received - cut_before,
                     rx_bad_payloads - bad_before));
    end
    counters_expected[C_RECOVERY] += 1;
    reg_read(HEADER_CRC_ERRORS, value);
    counters_expected[C_HEADER_CRC] = int'(value);
    reg_read(LBAD_SENT, value);
    counters_expected[C_LBAD] = int'(value);
    reg_read(LANE_ERRORS, value);
    counters_expected[C_LANE] = int'(value);
    reg_read(PAYLOAD_CRC_ERRORS, value);
    counters_expected[C_PAYLOAD_CRC] = int'(value);
    reg_read(SEQUENCE_ERRORS, value);
    counters_expected[C_SEQUENCE] = int'(value);
    check_counters();

    // a reset shorter than the flush handshake, released before the core side has answered it
    for (int lane = 0; lane < 4; lane++) begin
      step = $sformatf("short lane %0d reset", lane);
      @(posedge rx_wclk[lane]);
      #(0.3ns);
      rx_rst_n[lane] = 1'b0;
      #(1ns);
      rx_rst_n[lane] = 1'b1;
      wait_time(100ns);
      wait_u0(5us);
      exchange(2);
      counters_expected[C_RECOVERY] += 1;
      check_counters();
    end

    run_test_mode_resets();
    check_idle_status();

    // lane 1 is reset in U1 and the partner wakes the link, because the block holds its own Recovery back
    // until the reset ends. The reset ends just before the partner's first burst word on that lane. test_mode
    // from the steps above is lowered first, so that the lane's reset synchronizer is in use.
    step = "burst start in the first rx_wclk cycle after lane reset";
    test_mode = 1'b0;
    reg_write_value(U0_RECOVERY_TICKS, 32'd4000);
    partner.recovery_time = 4us;
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_state(3, 5us);
    wait_time(200ns);
    @(posedge rx_wclk[1]);
    #(0.3ns);
    rx_rst_n[1] = 1'b0;
    wait_time(30ns);
    partner.wake("testbench");
    start = $realtime;
    do begin
      @(posedge rx_wclk[1]);
      #(0.3ns);
      if ($realtime - start > 5us) begin
        fail("the partner started no burst during the lane reset");
      end
    end while (!partner.burst_starting[1]);
    rx_rst_n[1] = 1'b1;

    // lane 1 lost its MK0, so both sides start Recovery again after the 4 us U0 recovery period
    recoveries = partner.recoveries;
    wait_u0(10us);
    if (partner.recoveries == recoveries) begin
      fail("the link returned to U0 without a second Recovery, so the lane did not lose its MK0");
    end
    reg_write_value(U0_RECOVERY_TICKS, 32'd1000000);
    partner.recovery_time = 1ms;
    exchange(2);
    counters_expected[C_RECOVERY] += 1;
    check_counters();
    check_idle_status();
    finish();
  endtask

  // test mode takes every reset straight from its port, so a pulse that no clock edge samples changes nothing,
  // where a synchronizer would stretch it over two edges. test_mode is static on silicon and is raised here in
  // U0 only to reuse the link that this run has brought up.
  task automatic run_test_mode_resets();
    logic [31:0] value;
    int steady_cycles;
    int sent;
    string names[6] = '{"core", "tx", "lane 0", "lane 1", "lane 2", "lane 3"};

    step = "traffic in test mode";
    test_mode = 1'b1;
    exchange(4);
    check_counters();

    foreach (names[domain]) begin
      step = $sformatf("%s reset pulse between clock edges in test mode", names[domain]);
      reg_write_value(KEEPALIVE_TICKS, 32'd7777);
      sent = partner.recoveries;
      reset_glitch(domain);
      wait_time(1us);
      if (partner.recoveries != sent) begin
        fail("Recovery after a reset pulse that no clock edge sampled");
      end
      reg_expect(KEEPALIVE_TICKS, 32'd7777, '1);
      reg_expect(STATUS, 32'h0000_0002, 32'h0000_000F);
      exchange(2);
    end
    reg_write_value(KEEPALIVE_TICKS, 32'd10000);
    check_counters();

    step = "access in the first cycle after core reset in test mode";
    @(posedge core_clk);
    #(drive_offset);
    reg_access_at(1, 0, ID, '0, value);
    steady_cycles = reg_cycles;
    core_reset_pulse();
    if (reg_cycles != steady_cycles) begin
      fail($sformatf("the first access after core reset took %0d cycles against %0d, with the synchronizer bypassed",
                     reg_cycles, steady_cycles));
    end
    wait_u0(5us);
    partner.hold_tx = 0;
    partner.allow_false_burst = 0;
    drain(30us);
    clear_counters();

    step = "lane reset in test mode";
    @(posedge rx_wclk[1]);
    #(0.3ns);
    rx_rst_n[1] = 1'b0;
    repeat (4) @(posedge rx_wclk[1]);
    #(0.3ns);
    rx_rst_n[1] = 1'b1;
    wait_time(100ns);
    wait_u0(5us);
    exchange(3);
    counters_expected[C_RECOVERY] += 1;
  endtask

  task automatic exchange(input int count);
    queue_both(count, 60, 0, 1024);
    drain(20us);
  endtask

  task automatic run_power();
    logic [31:0] status;
    int power_recoveries;
    bring_up();
    power_recoveries = partner.recoveries;

    step = "U1 by register request, woken by register";
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_state(3, 5us);
    if (rmmi_tx_burst != 0 || rx_burst != 0) begin
      fail("lanes still in burst in U1");
    end
    wait_time(1us);
    reg_write_value(COMMAND, 32'h0000_0008);
    wait_u0(5us);
    exchange(3);

    step = "U1 by the partner, woken by the partner";
    partner.request_power(1);
    wait_state(3, 5us);
    wait_time(800ns);
    partner.wake("testbench");
    wait_u0(5us);
    exchange(3);

    step = "U2 by register request with stopped lane clocks";
    reg_write_value(COMMAND, 32'h0000_0005);
    wait_state(4, 5us);
    wait_time(500ns);
    if (!partner.tx_hibern8 || rmmi_tx_hibern8 != 4'hF) begin
      fail("U2 without hibernate on both sides");
    end
    wait_time(1500ns);
    reg_write_value(COMMAND, 32'h0000_0008);
    wait_u0(5us);
    exchange(3);

    lane_reset_in_hibernate();

    step = "U3 by the partner, woken by its burst";
    partner.request_power(3);
    wait_state(5, 5us);
    wait_time(2us);
    partner.wake("testbench");
    wait_u0(5us);
    exchange(3);

    step = "U3 by register request, woken by register";
    reg_write_value(COMMAND, 32'h0000_0007);
    wait_state(5, 5us);
    wait_time(1us);
    reg_write_value(COMMAND, 32'h0000_0008);
    wait_u0(5us);
    exchange(2);

    step = "U2 by the partner, woken by its burst";
    partner.request_power(2);
    wait_state(4, 5us);
    wait_time(1us);
    partner.wake("testbench");
    wait_u0(5us);
    exchange(2);

    step = "U2 by the partner, rejected";
    reg_write_value(CONTROL, 32'h0000_000D);
    partner.request_power(2);
    wait_time(500ns);
    if (partner.lxu_received != 1) begin
      fail("no LXU with acceptance disabled");
    end
    reg_write_value(CONTROL, 32'h0000_000F);

    step = "U1 by register request, rejected by the partner";
    partner.accept_lgo = 0;
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_time(500ns);
    wait_state(2, 5us);
    partner.accept_lgo = 1;
    exchange(2);

    // a new period is only promised from the next link command that the block sends
    step = "unanswered power request";
    reg_write_value(PENDING_HP_TICKS, 32'd1000);
    partner.allow_recovery = 1;
    partner.ignore_lgo = 1;
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_time(300ns);
    if (partner.recoveries != power_recoveries + 7) begin
      fail("Recovery before the pending-header period");
    end
    wait_time(1500ns);
    wait_u0(5us);
    if (partner.recoveries != power_recoveries + 8) begin
      fail("no Recovery after an unanswered LGO_U1");
    end
    partner.ignore_lgo = 0;
    partner.allow_recovery = 0;
    reg_write_value(PENDING_HP_TICKS, 32'd3000);
    exchange(2);

    step = "keep-alive from idle U0";
    partner.check_keepalive = 0;
    reg_write_value(KEEPALIVE_TICKS, 32'd400);
    exchange(1);
    partner.peer_keepalive_time = 400ns;
    wait_time(1us);
    partner.check_keepalive = 1;
    partner.ldn_received = 0;
    wait_time(4us);
    if (partner.ldn_received < 6) begin
      fail($sformatf("%0d keep-alive LDNs in 4 us of idle U0 with a 400-cycle period", partner.ldn_received));
    end
    partner.check_keepalive = 0;
    reg_write_value(KEEPALIVE_TICKS, 32'd10000);
    exchange(1);
    partner.peer_keepalive_time = 10000ns;
    partner.check_keepalive = 1;

    counters_expected[C_RECOVERY] += 8;
    check_idle_status();
    finish();
  endtask

  // the lane clocks stay stopped until a burst from the block wakes the partner
  task automatic lane_reset_in_hibernate();
    realtime start;
    logic [31:0] status;
    int recoveries;
    step = "lane reset with the lane clocks stopped in U2";
    reg_write_value(U0_RECOVERY_TICKS, 32'd8000);
    partner.recovery_time = 8us;
    reg_write_value(COMMAND, 32'h0000_0005);
    wait_state(4, 5us);
    start = $realtime;
    while (!partner.tx_hibern8 || $realtime - last_edge_rx[2] < 20 * rx_period) begin
      cycles(10);
      if ($realtime - start > 5us) begin
        fail("the partner's lane clocks did not stop in U2");
      end
    end
    recoveries = partner.recoveries;
    rx_rst_n[2] = 1'b0;
    #(20ns);
    rx_rst_n[2] = 1'b1;
    start = $realtime;
    status = 0;
    while (partner.link_state != partner.L_U0 || !partner.peer_in_u0 || status[3:0] != 4'd2) begin
      cycles(20);
      reg_read(STATUS, status);
      if ($realtime - start > 8us) begin
        fail($sformatf("link not back in U0 within one U0 recovery period (8 us) after a lane 2 reset in U2 with the lane clocks stopped: STATUS %08h, rmmi_tx_burst %b, partner in %s",
                       status, rmmi_tx_burst, partner.state_name(partner.link_state)));
      end
    end
    if (partner.recoveries != recoveries + 1) begin
      fail($sformatf("%0d Recovery entries after a lane reset in U2, expected 1", partner.recoveries - recoveries));
    end
    reg_write_value(U0_RECOVERY_TICKS, 32'd1000000);
    partner.recovery_time = 1ms;
    exchange(2);
  endtask

  task automatic set_largest_skew();
    partner.skew[0] = 0;
    partner.skew[1] = 4;
    partner.skew[2] = 2;
    partner.skew[3] = 1;
  endtask

  task automatic run_gear();
    logic [31:0] status;
    set_largest_skew();
    bring_up();
    partner.allow_recovery = 1;
    reg_write_value(HIBERNATE_TICKS, 32'd600);
    exchange(4);

    step = "gear change to HS-G2";
    partner.target_gear = 2;
    reg_write_value(CONTROL, 32'h0000_000B);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(10us);
    if (rmmi_tx_gear != 2'd2 || partner.gear != 2) begin
      fail($sformatf("gears %0d and %0d after a change to 2", rmmi_tx_gear, partner.gear));
    end
    reg_read(STATUS, status);
    if (status[5:4] != 2'd2) begin
      fail($sformatf("STATUS gear %0d after a change to 2", status[5:4]));
    end
    exchange(4);

    step = "gear change back to HS-G3";
    partner.target_gear = 3;
    reg_write_value(CONTROL, 32'h0000_000F);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(10us);
    if (rmmi_tx_gear != 2'd3 || partner.gear != 3) begin
      fail($sformatf("gears %0d and %0d after a change to 3", rmmi_tx_gear, partner.gear));
    end
    exchange(4);

    step = "gear change to HS-G1 and back";
    partner.target_gear = 1;
    reg_write_value(CONTROL, 32'h0000_0007);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(20us);
    if (rmmi_tx_gear != 2'd1 || partner.gear != 1) begin
      fail($sformatf("gears %0d and %0d after a change to 1", rmmi_tx_gear, partner.gear));
    end
    queue_both(2, 50, 0, 300);
    drain(30us);
    partner.target_gear = 3;
    reg_write_value(CONTROL, 32'h0000_000F);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(20us);
    exchange(2);
    if (partner.gear_changes != 4) begin
      fail($sformatf("%0d gear changes, expected 4", partner.gear_changes));
    end
    counters_expected[C_RECOVERY] += 8;
    check_counters();

    // both sides keep the same hibernate time and U0 recovery period, and the partner's own training limit
    // stays above the bounds of the steps below so that they report the failure
    reg_write_value(HIBERNATE_TICKS, 32'd1500);
    partner.hibernate_time = 1500 * core_period;
    reg_write_value(U0_RECOVERY_TICKS, 32'd30000);
    partner.recovery_time = 30000 * core_period;
    partner.training_limit = 80000 * core_period;

    step = "lane reset at the burst end of a gear change to HS-G2";
    reset_in_gear_change(GEAR_LANE_RESET, 2, 46ns);

    step = "tx reset at the burst end of a gear change to HS-G1";
    reset_in_gear_change(GEAR_TX_RESET, 1, 20.6ns);

    step = "tx reset in hibernate before the gear change to HS-G2";
    reset_in_gear_change(GEAR_TX_RESET_IN_HIBERNATE, 2, 9.6ns);

    // a shorter U0 recovery period keeps the split steps short, and stays above every hibernate time they draw
    reg_write_value(U0_RECOVERY_TICKS, 32'd9000);
    partner.recovery_time = 9000 * core_period;

    step = "lane reset after the partner ended the exchange from HS-G2 to HS-G1";
    split_gear_change(SPLIT_LANE_RESET, 2, 1);

    step = "tx reset after the partner ended the exchange from HS-G1 to HS-G2";
    split_gear_change(SPLIT_TX_RESET, 1, 2);

    step = "link disabled after the partner ended the exchange from HS-G2 to HS-G1";
    split_gear_change(SPLIT_DISABLE, 2, 1);

    step = "partner reset after this side ended the exchange from HS-G3 to HS-G1";
    split_gear_change(SPLIT_PARTNER_RESET, 3, 1);

    check_idle_status();
    finish();
  endtask

  localparam int GEAR_LANE_RESET = 0;
  localparam int GEAR_TX_RESET = 1;
  localparam int GEAR_TX_RESET_IN_HIBERNATE = 2;

  // tx_wclk edges from the lanes entering hibernate to the gear change, for each gear left, sampled like the
  // steps below 0.3 ns after the edge
  int hibernate_edges = 0;
  int gear_change_edges[4] = '{0, 0, 0, 0};
  logic [1:0] gear_sampled = 2'd3;

  always @(posedge tx_wclk) begin
    #(0.3ns);
    hibernate_edges = rmmi_tx_hibern8 == 4'b1111 ? hibernate_edges + 1 : 0;
    if (rmmi_tx_gear != gear_sampled && hibernate_edges > 0) begin
      gear_change_edges[gear_sampled] = hibernate_edges;
    end
    gear_sampled = rmmi_tx_gear;
  end

  // data packets still queued in both directions
  function automatic void check_data_queued();
    int outgoing;
    int incoming;
    outgoing = 0;
    incoming = 0;
    foreach (partner.expected[i]) begin
      outgoing += partner.expected[i].is_data();
    end
    for (int i = tx_header_next; i < tx_packets.size(); i++) begin
      outgoing += tx_packets[i].is_data();
    end
    foreach (partner.send_queue[i]) begin
      incoming += partner.send_queue[i].is_data();
    end
    if (outgoing == 0 || incoming == 0) begin
      fail($sformatf("%0d data packets to the partner and %0d from it still queued at the reset", outgoing, incoming));
    end
  endfunction

  // a lone reset after the training has agreed the new gear, in mid-traffic, from gear 3 and back
  task automatic reset_in_gear_change(input int kind, input int new_gear, input realtime width);
    logic [31:0] status;
    logic [31:0] value;
    logic last_burst;
    realtime start;
    realtime burst_end;
    realtime bound;
    int cut_before;
    int bad_before;
    int recoveries;

    $display("%0.0f ps: %s", $realtime / 1ps, step);
    if (rmmi_tx_gear != 2'd3 || partner.gear != 3) begin
      fail($sformatf("gears %0d and %0d before the step, expected 3", rmmi_tx_gear, partner.gear));
    end
    cut_before = partner.cut_received;
    bad_before = rx_bad_payloads;
    recoveries = partner.recoveries;
    queue_both(10, 70, 200, 1024);
    wait_time(1us);
    partner.target_gear = new_gear;
    reg_write_value(CONTROL, {28'h0, 2'(new_gear), 2'b11});
    reg_write_value(COMMAND, 32'h0000_0010);

    // outputs are sampled 0.3 ns after the tx_wclk edge, once the framers have settled
    start = $realtime;
    if (kind == GEAR_TX_RESET_IN_HIBERNATE) begin
      do begin
        @(posedge tx_wclk);
        #(0.3ns);
        if ($realtime - start > 10us) begin
          fail("the lanes did not hibernate for the gear change");
        end
      end while (rmmi_tx_hibern8 != 4'b1111);
      // two edges before the change that a plain gear change from gear 3 showed, so that the core side has
      // already sent the new gear
      if (gear_change_edges[3] < 3) begin
        fail($sformatf("no plain gear change from gear 3 measured (%0d edges)", gear_change_edges[3]));
      end
      repeat (gear_change_edges[3] - 3) begin
        @(posedge tx_wclk);
        #(0.3ns);
      end
      if (rmmi_tx_hibern8 != 4'b1111 || rmmi_tx_gear != 2'd3) begin
        fail($sformatf("hibernate %b and rmmi_tx_gear %0d where the reset goes, %0d edges after hibernate entry",
                       rmmi_tx_hibern8, rmmi_tx_gear, gear_change_edges[3] - 3));
      end
      // more payloads both ways, queued in hibernate so that they wait for the reset whatever the earlier
      // traffic did, because a netlist started from other values can drain that traffic before the change
      queue_both(2, 100, 200, 1024);
    end else begin
      // the burst end seen with STATUS at 6, and not that of the Recovery before the training
      forever begin
        last_burst = rmmi_tx_burst[0];
        @(posedge tx_wclk);
        #(0.3ns);
        if (last_burst && !rmmi_tx_burst[0]) begin
          burst_end = $realtime;
          reg_read(STATUS, status);
          if (status[3:0] == 4'd6) begin
            break;
          end
        end
        if ($realtime - start > 10us) begin
          fail("no burst end with STATUS showing the gear change");
        end
      end
      if (rmmi_tx_hibern8 != 4'b0000 || rmmi_tx_gear != 2'd3 || $realtime - burst_end > 40ns) begin
        fail($sformatf("the reset is %0.1f ns after the burst end, with hibernate %b and rmmi_tx_gear %0d",
                       ($realtime - burst_end) / 1ns, rmmi_tx_hibern8, rmmi_tx_gear));
      end
    end
    if (kind == GEAR_LANE_RESET) begin
      rx_rst_n[2] = 1'b0;
      #(width);
      rx_rst_n[2] = 1'b1;
    end else begin
      tx_rst_n = 1'b0;
      #(width);
      tx_rst_n = 1'b1;
    end

    check_data_queued();

    // the hibernate time, started again after a tx reset, and then training that ends within one U0 recovery
    // period or starts again, which a lane that lost its MK0 needs once. 1 us covers the stall, the entry into
    // hibernate and the burst start.
    bound = (1500 + (kind == GEAR_LANE_RESET ? 2 : 1) * 30000) * core_period + 1us;
    start = $realtime;
    status = 0;
    while (partner.link_state != partner.L_U0 || !partner.peer_in_u0 || status[3:0] != 4'd2) begin
      cycles(20);
      reg_read(STATUS, status);
      if ($realtime - start > bound) begin
        fail($sformatf("link not back in U0 %0.1f us after the reset: STATUS %08h, rmmi_tx_gear %0d, partner at gear %0d in %s after %0d Recovery entries",
                       bound / 1us, status, rmmi_tx_gear, partner.gear, partner.state_name(partner.link_state),
                       partner.recoveries - recoveries));
      end
    end
    if (rmmi_tx_gear != 2'(new_gear) || partner.gear != new_gear || status[5:4] != 2'(new_gear)) begin
      fail($sformatf("gear %0d on rmmi_tx_gear, %0d at the partner and %0d in STATUS after a change to %0d",
                     rmmi_tx_gear, partner.gear, status[5:4], new_gear));
    end
    $display("%0.0f ps: U0 at gear %0d %0.2f us after the reset, after %0d partner Recovery entries", $realtime / 1ps,
             new_gear, ($realtime - start) / 1us, partner.recoveries - recoveries);

    drain(40us);
    if (partner.cut_received - cut_before > 1 || rx_bad_payloads - bad_before > 1) begin
      fail($sformatf("the gear change cost %0d transmitted and %0d received payloads", partner.cut_received - cut_before,
                     rx_bad_payloads - bad_before));
    end
    counters_expected[C_RECOVERY] += 2;
    if (kind == GEAR_LANE_RESET) begin
      reg_read(LANE_ERRORS, value);
      counters_expected[C_LANE] = int'(value);
    end
    check_counters();

    partner.target_gear = 3;
    reg_write_value(CONTROL, 32'h0000_000F);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(10us);
    if (rmmi_tx_gear != 2'd3 || partner.gear != 3) begin
      fail($sformatf("gears %0d and %0d after the change back to 3", rmmi_tx_gear, partner.gear));
    end
    exchange(2);
    counters_expected[C_RECOVERY] += 2;
  endtask

  localparam int SPLIT_LANE_RESET = 0;
  localparam int SPLIT_TX_RESET = 1;
  localparam int SPLIT_DISABLE = 2;
  localparam int SPLIT_PARTNER_RESET = 3;

  // rmmi_tx_gear values in the order taken
  int gear_history[$];
  realtime gear_history_at[$];

  always @(rmmi_tx_gear) begin
    gear_history.push_back(int'(rmmi_tx_gear));
    gear_history_at.push_back($realtime);
  end

  // one side ends the TS2 exchange of a gear change and changes gear, and the other starts again at the old gear.
  // every side whose training then stalls at a gear other than 3 returns to gear 3, and the change is made again.
  task automatic split_gear_change(input int kind, input int old_gear, input int new_gear);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] return_status;
    realtime start;
    realtime read_start;
    realtime bound;
    realtime elapsed;
    int hibernate_ticks;
    int lane;
    int offset;
    int cut_before;
    int bad_before;
    int returns_before;
    int recovery_before;
    int entries;
    int return_index;
    bit return_read;
    int gears_expected[$];

    $display("%0.0f ps: %s", $realtime / 1ps, step);
    if (rmmi_tx_gear != 2'd3 || partner.gear != 3) begin
      fail($sformatf("gears %0d and %0d before the step, expected 3", rmmi_tx_gear, partner.gear));
    end
    hibernate_ticks = $urandom_range(1000, 3000);
    reg_write_value(HIBERNATE_TICKS, 32'(hibernate_ticks));
    partner.hibernate_time = hibernate_ticks * core_period;

    // plain change to the old gear
    if (old_gear != 3) begin
      partner.target_gear = old_gear;
      reg_write_value(CONTROL, {28'h0, 2'(old_gear), 2'b11});
      reg_write_value(COMMAND, 32'h0000_0010);
      wait_time(200ns);
      wait_u0(20us);
      reg_read(STATUS, status);
      if (rmmi_tx_gear != 2'(old_gear) || partner.gear != old_gear || status[5:4] != 2'(old_gear)) begin
        fail($sformatf("gear %0d on rmmi_tx_gear, %0d at the partner and %0d in STATUS after a change to %0d",
                       rmmi_tx_gear, partner.gear, status[5:4], old_gear));
      end
      exchange(2);
      counters_expected[C_RECOVERY] += 2;
      check_counters();
    end

    cut_before = partner.cut_received;
    bad_before = rx_bad_payloads;
    returns_before = partner.gear_returns;
    reg_read(RECOVERY_COUNT, value);
    recovery_before = int'(value);
    queue_both(6, 70, 200, 1024);
    wait_time(300ns);

    // the partner's burst carries TS2 only, so this side ends first, or the partner's TS2 phase starts late, so
    // the partner ends first
    if (kind == SPLIT_PARTNER_RESET) begin
      partner.late_burst_delay = $urandom_range(100, 300) * 1ns;
      partner.reset_before_exchange_end = 1;
    end else begin
      partner.late_ts2_delay = $urandom_range(0, 100) * 1ns;
    end
    gear_history.delete();
    gear_history_at.delete();
    gear_history.push_back(int'(rmmi_tx_gear));
    gear_history_at.push_back($realtime);
    partner.target_gear = new_gear;
    reg_write_value(CONTROL, {28'h0, 2'(new_gear), 2'b11});
    reg_write_value(COMMAND, 32'h0000_0010);

    // payloads queued once both sides train wait for the end of the step
    start = $realtime;
    while (partner.link_state != partner.L_RECOVERY) begin
      cycles(1);
      if ($realtime - start > 2us) begin
        fail("the partner did not enter Recovery for the gear change");
      end
    end
    queue_both(2, 100, 200, 1024);

    if (kind == SPLIT_PARTNER_RESET) begin
      @(partner.exchange_reset);
      start = $realtime;
      check_data_queued();

      // this side changes gear while the partner trains at gear 3
      while (rmmi_tx_gear != 2'(new_gear)) begin
        cycles(10);
        if ($realtime - start > hibernate_ticks * core_period + 2us) begin
          fail($sformatf("precondition: rmmi_tx_gear still %0d after the partner's reset, so this side had not ended its exchange",
                         rmmi_tx_gear));
        end
      end
      reg_read(STATUS, status);
      if (status[3:0] != 4'd6 || partner.gear != 3 || partner.link_state != partner.L_RECOVERY) begin
        fail($sformatf("precondition: STATUS %08h at rmmi_tx_gear %0d, partner at gear %0d in %s", status, rmmi_tx_gear,
                       partner.gear, partner.state_name(partner.link_state)));
      end
    end else begin
      @(partner.final_ts2);
      offset = $urandom_range(0, 2500);
      #(offset * 1ps);

      // the partner has received eight TS2 and sent its sixteenth, and this side still sends TS2 at the old gear.
      // a training set lasts twice as long for each gear below 3.
      if (partner.ts2_run < 8 || partner.peer_ts_gear != new_gear
          || $realtime - partner.last_ts2_received > 10ns * (1 << (3 - old_gear))
          || rmmi_tx_burst != 4'b1111 || rmmi_tx_hibern8 != 4'b0000 || rmmi_tx_gear != 2'(old_gear)) begin
        fail($sformatf("precondition: partner received %0d TS2 at gear %0d, the last %0.1f ns ago, and this side drives burst %b hibernate %b at gear %0d",
                       partner.ts2_run, partner.peer_ts_gear, ($realtime - partner.last_ts2_received) / 1ns,
                       rmmi_tx_burst, rmmi_tx_hibern8, rmmi_tx_gear));
      end
      check_data_queued();

      case (kind)
        SPLIT_LANE_RESET: begin
          lane = $urandom_range(0, 3);
          $display("%0.0f ps: rx_rst_n%0d low %0d ps after the partner's sixteenth TS2", $realtime / 1ps, lane, offset);
          rx_rst_n[lane] = 1'b0;
          #(2.9ns);
          rx_rst_n[lane] = 1'b1;
        end
        SPLIT_TX_RESET: begin
          $display("%0.0f ps: tx_rst_n low %0d ps after the partner's sixteenth TS2", $realtime / 1ps, offset);
          tx_rst_n = 1'b0;
          #(7.3ns);
          tx_rst_n = 1'b1;
        end
        default: begin
          $display("%0.0f ps: CONTROL[0] write started %0d ps after the partner's sixteenth TS2", $realtime / 1ps, offset);
          // disabled at once and at the old gear, because no gear change is under way here
          reg_write_value(CONTROL, {28'h0, 2'(new_gear), 2'b10});
          reg_read(STATUS, status);
          if (status[5:0] != {2'(old_gear), 4'd0}) begin
            fail($sformatf("precondition: STATUS %08h after CONTROL[0] was cleared, expected disabled at gear %0d", status,
                           old_gear));
          end
          wait_time(1us);
          reg_write_value(CONTROL, {28'h0, 2'(new_gear), 2'b11});
        end
      endcase
      start = $realtime;

      // the partner changes gear while this side trains at the old gear
      while (partner.gear != new_gear) begin
        cycles(10);
        if ($realtime - start > hibernate_ticks * core_period + 2us) begin
          fail($sformatf("precondition: the partner is at gear %0d in %s and did not change gear", partner.gear,
                         partner.state_name(partner.link_state)));
        end
      end
      reg_read(STATUS, status);
      if (status[5:0] != {2'(old_gear), 4'd1} || rmmi_tx_gear != 2'(old_gear)) begin
        fail($sformatf("precondition: STATUS %08h and rmmi_tx_gear %0d when the partner changed gear, expected Recovery at gear %0d",
                       status, rmmi_tx_gear, old_gear));
      end
    end

    // a plain gear change, with 1 us for its stall, burst start and training, and the split's two U0 recovery
    // periods, three hibernate times and 2 us
    bound = (2 * 9000 + 4 * hibernate_ticks) * core_period + 3us;
    return_index = kind == SPLIT_PARTNER_RESET ? 2 : 1;
    status = 0;
    return_read = 0;
    while (partner.link_state != partner.L_U0 || !partner.peer_in_u0 || status[3:0] != 4'd2) begin
      cycles(20);
      read_start = $realtime;
      reg_read(STATUS, status);
      if (!return_read && gear_history.size() > return_index && read_start > gear_history_at[return_index]) begin
        return_read = 1;
        return_status = status;
      end
      if ($realtime - start > bound) begin
        fail($sformatf("link not back in U0 %0.1f us after the split: STATUS %08h, rmmi_tx_gear %0d, partner at gear %0d in %s after %0d returns",
                       bound / 1us, status, rmmi_tx_gear, partner.gear, partner.state_name(partner.link_state),
                       partner.gear_returns - returns_before));
      end
    end
    elapsed = $realtime - start;

    // the change is made again, so both sides end at the new gear
    if (rmmi_tx_gear != 2'(new_gear) || partner.gear != new_gear || status[5:4] != 2'(new_gear)) begin
      fail($sformatf("gear %0d on rmmi_tx_gear, %0d at the partner and %0d in STATUS after a change to %0d",
                     rmmi_tx_gear, partner.gear, status[5:4], new_gear));
    end
    // this side returns to gear 3 in every kind, from the new gear or from the old one
    if (kind == SPLIT_PARTNER_RESET) begin
      gears_expected = '{3, new_gear, 3, new_gear};
      if (partner.gear_returns != returns_before) begin
        fail($sformatf("the partner returned %0d times without having changed gear", partner.gear_returns - returns_before));
      end
    end else begin
      gears_expected = '{old_gear, 3, new_gear};
      if (gear_history.size() > 1 && gear_history[1] == new_gear) begin
        fail($sformatf("precondition: rmmi_tx_gear took %p, so this side ended its own exchange", gear_history));
      end
      if (partner.gear_returns != returns_before + 1) begin
        fail($sformatf("the partner returned %0d times, expected once", partner.gear_returns - returns_before));
      end
    end
    if (gear_history != gears_expected) begin
      fail($sformatf("rmmi_tx_gear took %p, expected %p", gear_history, gears_expected));
    end
    if (!return_read || return_status[5:0] != 6'h36) begin
      fail($sformatf("STATUS %08h after rmmi_tx_gear returned to 3, expected the gear change state at gear 3",
                     return_status));
    end

    // Recovery is entered for the command, for this side's own change, once more when the link is enabled
    // again, and for the return and the change made again
    entries = 3;
    if (kind == SPLIT_PARTNER_RESET || kind == SPLIT_DISABLE) begin
      entries++;
    end
    reg_read(RECOVERY_COUNT, value);
    $display("%0.0f ps: U0 at gear %0d %0.2f us after the split (bound %0.2f us, HIBERNATE_TICKS %0d), RECOVERY_COUNT +%0d (expected +%0d), %0d partner returns, rmmi_tx_gear %p",
             $realtime / 1ps, new_gear, elapsed / 1us, bound / 1us, hibernate_ticks, int'(value) - recovery_before,
             entries, partner.gear_returns - returns_before, gear_history);

    drain(40us);
    if (partner.cut_received - cut_before > 1 || rx_bad_payloads - bad_before > 1) begin
      fail($sformatf("the gear change cost %0d transmitted and %0d received payloads", partner.cut_received - cut_before,
                     rx_bad_payloads - bad_before));
    end
    counters_expected[C_RECOVERY] += entries;
    if (kind == SPLIT_LANE_RESET) begin
      reg_read(LANE_ERRORS, value);
      counters_expected[C_LANE] = int'(value);
    end
    // the partner's burst after its reset is lost on each lane as this side's gear changes, at words that the
    // lane skew sets apart, and the deskew can take that ragged end for one lost word
    if (kind == SPLIT_PARTNER_RESET) begin
      reg_read(LANE_ERRORS, value);
      if (value != 0 && value != 2) begin
        fail($sformatf("LANE_ERRORS is %0d, expected 0 or 2", value));
      end
      counters_expected[C_LANE] = int'(value);
    end
    check_counters();

    partner.target_gear = 3;
    reg_write_value(CONTROL, 32'h0000_000F);
    reg_write_value(COMMAND, 32'h0000_0010);
    wait_time(200ns);
    wait_u0(20us);
    if (rmmi_tx_gear != 2'd3 || partner.gear != 3) begin
      fail($sformatf("gears %0d and %0d after the change back to 3", rmmi_tx_gear, partner.gear));
    end
    exchange(2);
    counters_expected[C_RECOVERY] += 2;
  endtask

  task automatic run_review();
    ssic_packet packet;
    int accepted;
    int low_cycles;
    bring_up();

    step = "a valid on each idle cycle before a region closes";
    for (int delay = 0; delay < 100; delay++) begin
      accepted = tx_headers_accepted;
      packet = queue_tx(delay % 2, 12);
      wait (tx_headers_accepted > accepted);
      @(posedge core_clk);
      cycles(delay);
      if (delay % 5 == 4) begin
        packet = queue_rx(0, 0);
      end
    end
    drain(10us);

    step = "LGOOD and LCRD while TX is off";
    for (int delay = 20; delay < 80; delay += 3) begin
      partner.lgood_delay = 1ns * delay;
      partner.lcrd_delay = 1ns * (delay + 7);
      void'(queue_tx(delay % 2, 40));
      void'(queue_rx(0, 0));
      drain(5us);
      cycles(delay);
    end
    partner.lgood_delay = 0ns;
    partner.lcrd_delay = 0ns;
    check_idle_status();

    // the BUF region closes after 16 idle cycles and lowers up_txd_tready while it is closed
    step = "upstream readies of a closed region";
    wait_time(500ns);
    low_cycles = 0;
    repeat (2000) begin
      @(negedge core_clk);
      if (!up_txd_tready) begin
        low_cycles++;
      end
    end
    if (low_cycles < 1000) begin
      fail($sformatf("up_txd_tready low in only %0d of 2000 idle cycles", low_cycles));
    end

    step = "one-way back-to-back 1,024-byte packets with prompt LGOOD";
    for (int i = 0; i < 12; i++) begin
      void'(queue_tx(1, 1024));
    end
    drain(20us);

    // the skew changes only while the lanes are out of burst
    step = "burst start after stall with the largest skew";
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_state(3, 5us);
    wait_time(300ns);
    set_largest_skew();
    reg_write_value(COMMAND, 32'h0000_0008);
    wait_u0(5us);
    exchange(4);

    step = "burst start after hibernate with the largest skew";
    reg_write_value(COMMAND, 32'h0000_0005);
    wait_state(4, 5us);
    wait_time(1us);
    partner.wake("testbench");
    wait_u0(5us);
    exchange(4);
    counters_expected[C_RECOVERY] += 2;
    check_idle_status();

    gained_word_at_wait_limit();

    flagged_training_set();
    check_idle_status();
    finish();
  endtask

  // Lane 0 is four words ahead of lane 1, so at these distances the next set reaches some lanes before the wait limit
  // and the rest after it, and two or three heads wait behind the gained word (11 to 14 words at EB_DEPTH 20, 16 to 18
  // at EB_DEPTH 24).
  task automatic gained_word_at_wait_limit();
    int recoveries;
    int lbads;
    partner.allow_recovery = 1;
    for (int distance = 10; distance <= 19; distance++) begin
      step = $sformatf("a gained word on lane 0 with the largest skew and the next set %0d words later", distance);
      recoveries = partner.recoveries;
      lbads = partner.lbad_received;
      partner.extra_word_ahead(0, -1, distance);
      void'(queue_rx(0, 0));
      drain(20us);
      if (partner.ahead_word_lane >= 0) begin
        fail("the gained word was not sent");
      end
      check_slip("a gained word at the wait limit", partner.recoveries - recoveries, partner.lbad_received - lbads, 0);
    end
    partner.allow_recovery = 0;
  endtask

  // COM in lane 0's low symbol beside a flagged symbol 4 is no MK0 inside a burst
  task automatic flagged_training_set();
    realtime start;
    logic [31:0] status;
    logic [31:0] value;
    int recoveries;
    step = "a training set with its identifier flagged beside COM";
    reg_write_value(U0_RECOVERY_TICKS, 32'd30000);
    partner.allow_recovery = 1;
    recoveries = partner.recoveries;
    partner.damages_sent = 0;
    partner.training_set_error = 3;
    reg_write_value(COMMAND, 32'h0000_0020);
    start = $realtime;
    status = 0;
    while (partner.link_state != partner.L_U0 || !partner.peer_in_u0 || status[3:0] != 4'd2) begin
      cycles(20);
      reg_read(STATUS, status);
      if ($realtime - start > 5us) begin
        fail($sformatf("link not back in U0 5 us after a forced Recovery with one training set flagged in symbol 4 (U0 recovery period 30 us): STATUS %08h, partner in %s after %0d Recovery entries",
                       status, partner.state_name(partner.link_state), partner.recoveries - recoveries));
      end
    end
    if (partner.damages_sent != 1 || partner.recoveries != recoveries + 1) begin
      fail($sformatf("%0d Recovery entries for one forced Recovery with %0d flagged training sets, expected 1 and 1",
                     partner.recoveries - recoveries, partner.damages_sent));
    end
    reg_write_value(U0_RECOVERY_TICKS, 32'd1000000);
    partner.allow_recovery = 0;
    exchange(2);
    counters_expected[C_RECOVERY] += 1;
    // a flagged symbol that lane_rx keeps may be counted
    reg_read(LANE_ERRORS, value);
    if (value > 32'(counters_expected[C_LANE] + 1)) begin
      fail($sformatf("LANE_ERRORS is %0d after one flagged symbol, expected at most %0d", value,
                     counters_expected[C_LANE] + 1));
    end
    counters_expected[C_LANE] = int'(value);
  endtask

  task automatic run_cases();
    int sent;
    int cuts;
    ssic_packet packet;
    logic [31:0] value;
    int training_delays[4] = '{20, 60, 100, 140};
    bring_up();
    partner.allow_recovery = 1;
    reg_write_value(CREDIT_TICKS, 32'd100000);
    partner.credit_time = 100us;

    step = "transmit payloads cut by Recovery after their LGOOD";
    for (int round = 0; round < 5; round++) begin
      cuts = partner.cut_received;
      partner.recover_in_payload = 1;
      void'(queue_tx(1, 1024));
      void'(queue_tx(1, 1024));
      drain(20us);
      if (partner.cut_received != cuts + 1) begin
        fail("the Recovery did not cut the transmitted payload");
      end
    end

    step = "receive payloads cut by Recovery";
    for (int round = 0; round < 5; round++) begin
      packet = queue_rx(1, 1024);
      packet.cut_at = 200 + 150 * round;
      void'(queue_rx(1, 1024));
      drain(20us);
    end
    counters_expected[C_RECOVERY] += 10;
    check_idle_status();

    step = "receive buffers and credits after the cuts";
    rxd_ready_percent = 0;
    sent = partner.headers_sent;
    for (int i = 0; i < 6; i++) begin
      void'(queue_rx(1, 1024));
    end
    wait_time(4us);
    if (partner.headers_sent - sent != 4) begin
      fail($sformatf("%0d data packets accepted with up_rxd_tready low, expected 4", partner.headers_sent - sent));
    end
    rxd_ready_percent = 100;
    drain(10us);

    step = "transmit buffers after the cuts";
    partner.hold_credits = 1;
    for (int i = 0; i < 4; i++) begin
      void'(queue_tx(0, 0));
    end
    wait_time(1us);
    sent = tx_data_accepted;
    for (int i = 0; i < 6; i++) begin
      void'(queue_tx(1, 512));
    end
    wait_time(3us);
    if (tx_data_accepted - sent != 4) begin
      fail($sformatf("%0d data packets accepted with no credits, expected 4", tx_data_accepted - sent));
    end
    partner.return_credits();
    drain(10us);

    step = "tx reset while the lanes stall";
    reg_write_value(COMMAND, 32'h0000_0003);
    wait_state(3, 5us);
    wait_time(300ns);
    partner.allow_false_burst = 1;
    @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b0;
    repeat (5) @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b1;
    repeat (2) @(posedge tx_wclk);
    partner.allow_false_burst = 0;
    wait_u0(5us);
    exchange(3);
    counters_expected[C_RECOVERY] += 1;

    step = "tx reset while the lanes hibernate";
    reg_write_value(COMMAND, 32'h0000_0005);
    wait_state(4, 5us);
    wait_time(800ns);
    partner.allow_false_burst = 1;
    @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b0;
    repeat (5) @(posedge tx_wclk);
    #(0.3ns);
    tx_rst_n = 1'b1;
    repeat (2) @(posedge tx_wclk);
    partner.allow_false_burst = 0;
    wait_u0(5us);
    exchange(3);
    counters_expected[C_RECOVERY] += 1;
    check_counters();

    // a lone reset sends the link back through Recovery in every state, training included
    foreach (training_delays[i]) begin
      step = $sformatf("tx reset %0d ns into a forced Recovery", training_delays[i]);
      reg_write_value(COMMAND, 32'h0000_0020);
      wait_time(1ns * training_delays[i]);
      partner.allow_false_burst = 1;
      @(posedge tx_wclk);
      #(0.3ns);
      tx_rst_n = 1'b0;
      repeat (5) @(posedge tx_wclk);
      #(0.3ns);
      tx_rst_n = 1'b1;
      repeat (2) @(posedge tx_wclk);
      partner.allow_false_burst = 0;
      wait_u0(5us);
      exchange(2);
      // whether a link error inside Recovery is a second entry is not settled, so one or two are taken
      reg_read(RECOVERY_COUNT, value);
      if (value - counters_expected[C_RECOVERY] < 1 || value - counters_expected[C_RECOVERY] > 2) begin
        fail($sformatf("RECOVERY_COUNT rose by %0d for a tx reset inside a forced Recovery",
                       value - counters_expected[C_RECOVERY]));
      end
      counters_expected[C_RECOVERY] = int'(value);
    end
    check_counters();

    step = "a symbol error in one filler symbol";
    partner.allow_recovery = 0;
    partner.allow_lbad = 1;
    for (int lane = 0; lane < 4; lane++) begin
      partner.error_on_filler(lane, lane % 2 ? 2'b10 : 2'b01);
      wait_time(100ns);
      exchange(2);
    end
    check_counters();

    step = "a filler word taken as data on one lane";
    sent = partner.recoveries;
    cuts = partner.lbad_received;
    partner.extra_word(2);
    void'(queue_rx(0, 0));
    exchange(2);
    check_slip("a filler word taken as data", partner.recoveries - sent, partner.lbad_received - cuts, 0);
    step = "a data word taken as filler on one lane";
    sent = partner.recoveries;
    cuts = partner.lbad_received;
    partner.lose_word(1);
    void'(queue_rx(0, 0));
    exchange(2);
    check_slip("a data word taken as filler", partner.recoveries - sent, partner.lbad_received - cuts, 1);

    for (int parity = 0; parity < 2; parity++) begin
      step = $sformatf("a filler word taken as data on lane 0 at a word count of parity %0d", parity);
      sent = partner.recoveries;
      cuts = partner.lbad_received;
      partner.extra_word(0, parity);
      void'(queue_rx(0, 0));
      exchange(2);
      check_slip("a filler word taken as data", partner.recoveries - sent, partner.lbad_received - cuts, 0);
    end

    step = "a symbol error in a marker";
    partner.allow_recovery = 1;
    partner.error_on_marker(2);
    reg_write_value(COMMAND, 32'h0000_0020);
    wait_time(300ns);
    wait_u0(5us);
    exchange(3);
    counters_expected[C_RECOVERY] += 1;

    step = "a symbol error in the earlier marker symbol";
    partner.error_on_marker(0, 0);
    reg_write_value(COMMAND, 32'h0000_0020);
    wait_time(300ns);
    wait_u0(5us);
    exchange(3);
    counters_expected[C_RECOVERY] += 1;
    check_idle_status();

    word_count_distances();

    framing_cases();
    check_idle_status();
    finish();
  endtask

  // the repaired lane's two symbols of the set read at a realignment are flagged, and only a header whose content
  // the slip damaged is retried
  task automatic check_slip(input string kind, input int recoveries, input int lbads, input int expected_lbads);
    string state;
    if (lbads != expected_lbads || recoveries != 0) begin
      describe_dut(state);
      fail($sformatf("%s gave %0d LBAD and %0d Recovery entries, expected %0d and none (%s)", kind, lbads, recoveries,
                     expected_lbads, state));
    end
    counters_expected[C_HEADER_CRC] += expected_lbads;
    counters_expected[C_LBAD] += expected_lbads;
    counters_expected[C_LANE] += 2;
    check_counters();
  endtask

  // slips whose next set arrives further away than the three-bit counts can tell, but inside the wait limit
  task automatic word_count_distances();
    int fillers[2] = '{6, 14};
    int distances[2] = '{15, 16};
    int recoveries;
    int lbads;
    partner.allow_recovery = 1;
    foreach (fillers[i]) begin
      step = $sformatf("a lost word in an LGOOD on lane 0 with %0d filler words before the next set", fillers[i]);
      recoveries = partner.recoveries;
      lbads = partner.lbad_received;
      partner.damage(LC_LGOOD, 0, 0, partner.DAMAGE_LOST_WORD, fillers[i]);
      void'(queue_tx(0, 0));
      void'(queue_tx(0, 0));
      drain(20us);
      if (partner.damages.size() != 0) begin
        fail("the lost word was not sent");
      end
      check_slip("a lost word followed by filler", partner.recoveries - recoveries, partner.lbad_received - lbads, 0);
    end
    foreach (distances[i]) begin
      step = $sformatf("a gained word on lane 2 with the next set %0d words later", distances[i]);
      recoveries = partner.recoveries;
      lbads = partner.lbad_received;
      partner.extra_word_ahead(2, -1, distances[i]);
      void'(queue_rx(0, 0));
      drain(20us);
      if (partner.ahead_word_lane >= 0) begin
        fail("the gained word was not sent");
      end
      check_slip("a gained word followed by filler", partner.recoveries - recoveries, partner.lbad_received - lbads, 0);
    end
    partner.allow_recovery = 0;
  endtask

  // set faults, counted as the partner is asked for them
  int symbol_faults = 0;

  function automatic int framing_fault(input int faults);
    symbol_faults += places_out(faults);
    counters_expected[C_LANE] += error_flags(faults);
    return faults;
  endfunction

  // case i puts place i / 3 out of place, with a wrong code, the K flag clear or the error flag set as i % 3
  function automatic int single_fault(input int index);
    return framing_fault(set_fault(index / 3, index % 3 + SYMBOL_WRONG_CODE));
  endfunction

  // the six cases put each pair of places out of place, and each place in each way once
  function automatic int double_fault(input int index);
    int first_place[6] = '{0, 0, 0, 1, 1, 2};
    int first_way[6] = '{1, 2, 3, 3, 1, 2};
    int second_place[6] = '{1, 2, 3, 2, 3, 3};
    int second_way[6] = '{2, 3, 1, 1, 2, 3};
    return framing_fault(set_fault(first_place[index], first_way[index])
                         | set_fault(second_place[index], second_way[index]));
  endfunction

  int framing_lbads;
  int framing_bad_payloads;
  int framing_recoveries;

  task automatic check_framing();
    if (partner.symbol_faults_sent != symbol_faults || partner.lcmd_framing.size() != 0) begin
      fail($sformatf("%0d set faults sent, expected %0d, and %0d link command faults left", partner.symbol_faults_sent,
                     symbol_faults, partner.lcmd_framing.size()));
    end
    if (partner.lbad_received != framing_lbads || rx_bad_payloads != framing_bad_payloads
        || partner.recoveries != framing_recoveries) begin
      fail($sformatf("%0d LBAD, %0d payloads with up_rxd_tuser and %0d Recovery entries, expected %0d, %0d and %0d",
                     partner.lbad_received, rx_bad_payloads, partner.recoveries, framing_lbads, framing_bad_payloads,
                     framing_recoveries));
    end
    check_counters();
  endtask

  // payload lengths that put the END set in either beat of its set
  int framing_lengths[12] = '{0, 4, 5, 13, 64, 99, 100, 255, 256, 517, 1020, 1024};

  task automatic framing_cases();
    ssic_packet packet;
    int accepted;
    partner.allow_recovery = 0;
    framing_lbads = partner.lbad_received;
    framing_bad_payloads = rx_bad_payloads;
    framing_recoveries = partner.recoveries;

    step = "header start sets with one symbol out of place";
    for (int i = 0; i < 12; i++) begin
      packet = queue_rx(i % 2, framing_lengths[i]);
      packet.shp_fault = single_fault(i);
    end
    drain(20us);
    check_framing();

    step = "payload start sets with one symbol out of place";
    for (int i = 0; i < 12; i++) begin
      packet = queue_rx(1, framing_lengths[i]);
      packet.sdp_fault = single_fault(i);
    end
    drain(20us);
    check_framing();

    step = "payload end sets with one symbol out of place";
    for (int i = 0; i < 12; i++) begin
      packet = queue_rx(1, framing_lengths[11 - i]);
      packet.end_fault = single_fault(i);
    end
    drain(20us);
    check_framing();

    step = "payload abort sets with one symbol out of place";
    for (int i = 0; i < 12; i++) begin
      packet = queue_rx(1, framing_lengths[i]);
      packet.abort = 1;
      packet.end_fault = single_fault(i);
    end
    drain(20us);
    framing_bad_payloads += 12;
    counters_expected[C_PAYLOAD_CRC] += 12;
    check_framing();

    // each header from the block is answered by LGOOD and then LCRD, so the faults alternate between the two
    step = "link command start sets with one symbol out of place";
    for (int i = 0; i < 12; i++) begin
      partner.fault_lcmd(i % 2 ? LC_LCRD : LC_LGOOD, single_fault(i));
    end
    for (int i = 0; i < 6; i++) begin
      void'(queue_tx(0, 0));
    end
    drain(20us);
    check_framing();
    check_idle_status();

    step = "header start sets with one symbol out of place and a bad CRC";
    for (int i = 0; i < 4; i++) begin
      packet = queue_rx(i % 2, 40);
      packet.shp_fault = single_fault(3 * i + i % 3);
      packet.bad_crc16 = i < 2;
      packet.bad_crc5 = i >= 2;
      drain(20us);
      framing_lbads++;
      counters_expected[C_HEADER_CRC] += 1;
      counters_expected[C_LBAD] += 1;
      check_framing();
    end

    step = "header start sets with one symbol out of place and a K symbol in the header";
    for (int i = 0; i < 2; i++) begin
      packet = queue_rx(i, 40);
      packet.shp_fault = single_fault(7 + 2 * i);
      packet.header_k_symbol_at = 5 + 9 * i;
      drain(20us);
      framing_lbads++;
      counters_expected[C_HEADER_CRC] += 1;
      counters_expected[C_LBAD] += 1;
      check_framing();
    end

    step = "payload sets with one symbol out of place and a bad CRC-32";
    for (int i = 0; i < 12; i++) begin
      packet = queue_rx(1, framing_lengths[i]);
      packet.bad_crc32 = 1;
      packet.abort = i % 3 == 2;
      if (i % 3 == 0) begin
        packet.sdp_fault = single_fault(3 * (i / 3) + (i / 3 + i % 3) % 3);
      end else begin
        packet.end_fault = single_fault(3 * (i / 3) + (i / 3 + i % 3) % 3);
      end
    end
    drain(20us);
    framing_bad_payloads += 12;
    counters_expected[C_PAYLOAD_CRC] += 12;
    check_framing();

    step = "link command start sets with one symbol out of place and both copies bad";
    for (int i = 0; i < 4; i++) begin
      partner.fault_lcmd(LC_LDN, single_fault(3 * i + i % 3));
      partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 2);
    end
    drain(20us);
    counters_expected[C_LCMD_CRC] += 4;
    check_framing();

    step = "a command word beat with a K symbol";
    partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 3);
    partner.fault_lcmd(LC_LUP, single_fault(10));
    partner.send_lcmd(lcmd_value(LC_LUP, 4'd0), 3);
    drain(20us);
    counters_expected[C_LCMD_CRC] += 2;
    check_framing();

    // the deskew drops the gained word and flags the repaired lane's symbols of the next set, so one framing
    // symbol is out of place
    step = "a gained word ahead of a header and ahead of an LGOOD";
    partner.extra_word_ahead(2);
    packet = queue_rx(1, 64);
    drain(20us);
    partner.extra_word_ahead(3, LC_LGOOD);
    void'(queue_tx(0, 0));
    void'(queue_tx(0, 0));
    drain(20us);
    counters_expected[C_LANE] += 4;
    check_framing();

    // the payload is delivered while its beats are still on the lanes, and the block's header is sent meanwhile,
    // so that its LGOOD follows the END set
    step = "a payload start set with two symbols out of place followed by an LGOOD";
    packet = queue_rx(1, 1024);
    packet.sdp_fault = double_fault(3);
    wait (partner.frame_packet == packet);
    wait (rx_bad_payloads > framing_bad_payloads);
    if (partner.frame_packet != packet || !partner.frame_is_packet) begin
      fail("the payload was not delivered before its END was sent");
    end
    accepted = partner.headers_accepted;
    void'(queue_tx(0, 0));
    wait (partner.headers_accepted > accepted);
    if (partner.frame_packet != packet || !partner.frame_is_packet) begin
      fail("the LGOOD was not queued while the payload was sent");
    end
    drain(20us);
    framing_bad_payloads += 1;
    counters_expected[C_PAYLOAD_CRC] += 1;
    check_framing();

    step = "a payload end set one beat late or early followed by a header";
    for (int i = 0; i < 4; i++) begin
      packet = queue_rx(1, framing_lengths[i + 4]);
      packet.end_moved = i % 2 ? -1 : 1;
      packet.end_fault = single_fault(5 * i % 12);
      packet = queue_rx(0, 0);
    end
    drain(20us);
    framing_bad_payloads += 4;
    counters_expected[C_PAYLOAD_CRC] += 4;
    check_framing();

    step = "payload sets with two symbols out of place";
    for (int i = 0; i < 6; i++) begin
      packet = queue_rx(1, framing_lengths[2 * i]);
      packet.sdp_fault = double_fault(i);
      packet = queue_rx(1, framing_lengths[2 * i + 1]);
      packet.end_fault = double_fault(i);
    end
    for (int i = 0; i < 2; i++) begin
      packet = queue_rx(1, framing_lengths[i + 6]);
      packet.abort = 1;
      packet.end_fault = double_fault(5 * i);
    end
    drain(20us);
    framing_bad_payloads += 14;
    counters_expected[C_PAYLOAD_CRC] += 14;
    check_framing();

    step = "link command start sets with two symbols out of place and both copies bad";
    for (int i = 0; i < 6; i++) begin
      partner.fault_lcmd(LC_LDN, double_fault(i));
      partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 2);
    end
    drain(20us);
    check_framing();

    // a lost header shows when the next one arrives with an unexpected sequence number
    step = "header start sets with two symbols out of place";
    partner.allow_recovery = 1;
    for (int i = 0; i < 6; i++) begin
      packet = queue_rx(i % 2, 300);
      packet.shp_fault = double_fault(i);
      void'(queue_rx(0, 0));
      drain(20us);
      framing_recoveries++;
      counters_expected[C_RECOVERY] += 1;
      counters_expected[C_SEQUENCE] += 1;
      check_framing();
    end

    // a lost LGOOD shows when the next LGOOD arrives, and a lost LCRD when the next LCRD is out of letter order
    step = "link command start sets with two symbols out of place";
    partner.fault_lcmd(LC_LGOOD, double_fault(2));
    void'(queue_tx(0, 0));
    void'(queue_tx(0, 0));
    drain(20us);
    framing_recoveries++;
    counters_expected[C_RECOVERY] += 1;
    counters_expected[C_SEQUENCE] += 1;
    check_framing();
    partner.fault_lcmd(LC_LCRD, double_fault(4));
    void'(queue_tx(0, 0));
    void'(queue_tx(0, 0));
    drain(20us);
    framing_recoveries++;
    counters_expected[C_RECOVERY] += 1;
    check_framing();
  endtask

  // clock edges, to place a reset pulse that no flop samples
  realtime last_edge_core = 0;
  realtime last_edge_tx = 0;
  realtime last_edge_rx[4] = '{0, 0, 0, 0};

  always @(posedge core_clk) last_edge_core = $realtime;
  always @(posedge tx_wclk) last_edge_tx = $realtime;
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_edge
    always @(posedge rx_wclk[lane]) last_edge_rx[lane] = $realtime;
  end

  // a pulse of 0.3 ns at least 0.1 ns clear of every core_clk, tx_wclk and rx_wclk edge
  task automatic reset_glitch(input int domain);
    realtime start;
    realtime next_tx;
    realtime next_rx;
    bit clear;
    clear = 0;
    while (!clear) begin
      @(posedge core_clk);
      #(0.1ns);
      start = $realtime;
      next_tx = last_edge_tx + tx_period;
      clear = next_tx > start + 0.4ns;
      for (int lane = 0; lane < 4; lane++) begin
        next_rx = last_edge_rx[lane] + rx_period;
        clear = clear && next_rx > start + 0.4ns;
      end
    end
    case (domain)
      0: core_rst_n = 1'b0;
      1: tx_rst_n = 1'b0;
      default: rx_rst_n[domain - 2] = 1'b0;
    endcase
    #(0.3ns);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    if (last_edge_core > start || last_edge_tx > start || last_edge_rx[0] > start || last_edge_rx[1] > start
        || last_edge_rx[2] > start || last_edge_rx[3] > start) begin
      fail("a clock edge fell inside the reset pulse");
    end
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = $test$plusargs("test=gear") ? 300us : 150us;
    #(limit);
    fail($sformatf("watchdog after %0.0f ps", limit / 1ps));
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    partner.name = "partner";
    partner.trace = $test$plusargs("trace");
    partner.check_reference("tests/cases");
    case (test)
      "workload": run_workload();
      "ack": run_ack();
      "lengths": run_lengths();
      "crc_errors": run_crc_errors();
      "lost_lgood": run_lost_lgood();
      "credits": run_credits();
      "registers": run_registers();
      "resets": run_resets();
      "power": run_power();
      "gear": run_gear();
      "review": run_review();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule

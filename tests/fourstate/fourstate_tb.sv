`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF = 0.5;
  localparam real TX_HALF = 1.716;
  localparam real RX_HALF = 1.7155;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 3000;

  // clocks with unrelated phases
  logic       core_clk = 1'b0;
  logic       tx_wclk = 1'b0;
  logic [3:0] rx_wclk = 4'b0000;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(TX_HALF) tx_wclk = ~tx_wclk;
  end

  for (genvar i = 0; i < 4; i++) begin : lane_clock
    initial begin
      #(0.23 + 0.61 * i);
      forever #(RX_HALF) rx_wclk[i] = ~rx_wclk[i];
    end
  end

  // resets and quiet inputs
  logic       core_rst_n = 1'b0;
  logic       tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;

  logic [3:0]  tx_ready = 4'b0000;
  logic        up_rxh_ready = 1'b1;
  logic        up_rxd_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'd0;

  logic [3:0][15:0] tx_data;
  logic [3:0][1:0]  tx_ctrl;
  logic [3:0]       tx_burst;
  logic [3:0]       tx_hibern8;
  logic [1:0]       rmmi_tx_gear;
  logic             up_txh_ready;
  logic             up_txd_tready;
  logic             up_rxh_valid;
  logic [127:0]     up_rxh_data;
  logic             up_rxd_tvalid;
  logic [31:0]      up_rxd_tdata;
  logic [3:0]       up_rxd_tkeep;
  logic             up_rxd_tlast;
  logic             up_rxd_tuser;
  logic [31:0]      reg_rdata;
  logic             reg_ack;
  logic [12:0]      scan_out;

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
    .rmmi_rx_data0(16'd0),
    .rmmi_rx_data1(16'd0),
    .rmmi_rx_data2(16'd0),
    .rmmi_rx_data3(16'd0),
    .rmmi_rx_ctrl0(2'd0),
    .rmmi_rx_ctrl1(2'd0),
    .rmmi_rx_ctrl2(2'd0),
    .rmmi_rx_ctrl3(2'd0),
    .rmmi_rx_err0(2'd0),
    .rmmi_rx_err1(2'd0),
    .rmmi_rx_err2(2'd0),
    .rmmi_rx_err3(2'd0),
    .rmmi_rx_burst0(1'b0),
    .rmmi_rx_burst1(1'b0),
    .rmmi_rx_burst2(1'b0),
    .rmmi_rx_burst3(1'b0),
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
    .rmmi_tx_gear(rmmi_tx_gear),
    .up_txh_valid(1'b0),
    .up_txh_ready(up_txh_ready),
    .up_txh_data(128'd0),
    .up_txd_tvalid(1'b0),
    .up_txd_tready(up_txd_tready),
    .up_txd_tdata(32'd0),
    .up_txd_tkeep(4'd0),
    .up_txd_tlast(1'b0),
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

  // PHY that finishes prepare and sync four word clocks after a burst request
  for (genvar i = 0; i < 4; i++) begin : phy
    logic [3:0] burst_delay = 4'b0000;

    always @(posedge tx_wclk) begin
      burst_delay <= {burst_delay[2:0], tx_burst[i] === 1'b1};
      tx_ready[i] <= burst_delay[3] & (tx_burst[i] === 1'b1);
    end
  end

  // checks
  int misses = 0;
  int samples = 0;
  bit checking = 1'b0;
  string missed_names [$];
  int    missed_counts [$];

  // the first miss of each name is printed, the rest only counted
  task automatic miss(input string name, input string text);
    int found;
    misses++;
    found = -1;
    foreach (missed_names[index]) begin
      if (missed_names[index] == name) begin
        found = index;
      end
    end
    if (found < 0) begin
      $display("MISS %0.3f ns %s %s", $realtime, name, text);
      missed_names.push_back(name);
      missed_counts.push_back(1);
    end else begin
      missed_counts[found] = missed_counts[found] + 1;
    end
  endtask

  task automatic known(input string name, input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      miss(name, $sformatf("is unknown (%0h)", value & mask));
    end
  endtask

  task automatic equal(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      miss(name, $sformatf("is %h in reset, expected %h", value, expected));
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      known("up_txh_ready", up_txh_ready, 1);
      known("up_txd_tready", up_txd_tready, 1);
      known("up_rxh_valid", up_rxh_valid, 1);
      known("up_rxd_tvalid", up_rxd_tvalid, 1);
      known("up_rxd_tkeep", up_rxd_tkeep, 4);
      known("up_rxd_tlast", up_rxd_tlast, 1);
      known("up_rxd_tuser", up_rxd_tuser, 1);
      known("reg_ack", reg_ack, 1);
      known("reg_rdata", reg_rdata, 32);
      known("scan_out", scan_out, 13);
      // the receive data outputs are loaded from the header queue and payload
      // buffer macros, which hold no defined word before their first write, and
      // have no reset, so they are checked only while their valid is high
      if (up_rxh_valid === 1'b1) begin
        known("up_rxh_data", up_rxh_data, 128);
      end
      if (up_rxd_tvalid === 1'b1) begin
        known("up_rxd_tdata", up_rxd_tdata, 32);
      end
    end
  end

  always @(negedge tx_wclk) begin
    if (checking) begin
      samples++;
      for (int lane = 0; lane < 4; lane++) begin
        known($sformatf("rmmi_tx_data%0d", lane), tx_data[lane], 16);
        known($sformatf("rmmi_tx_ctrl%0d", lane), tx_ctrl[lane], 2);
        known($sformatf("rmmi_tx_burst%0d", lane), tx_burst[lane], 1);
        known($sformatf("rmmi_tx_hibern8%0d", lane), tx_hibern8[lane], 1);
      end
      known("rmmi_tx_gear", rmmi_tx_gear, 2);
    end
  end

  // register read, checked for unknown bits at its ack
  int reads = 0;

  task automatic read_register(input logic [7:0] address);
    @(posedge core_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    do @(posedge core_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    reads++;
    if ($isunknown(reg_rdata)) begin
      miss($sformatf("register %h", address), $sformatf("reads %b", reg_rdata));
    end
    repeat (4) @(posedge core_clk);
  endtask

  logic [7:0] addresses [19] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20,
                                 8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C, 8'h60, 8'hFC};

  initial begin
    // reset with every clock running
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    equal("up_txh_ready", up_txh_ready, 0);
    equal("up_txd_tready", up_txd_tready, 0);
    equal("up_rxh_valid", up_rxh_valid, 0);
    equal("up_rxd_tvalid", up_rxd_tvalid, 0);
    equal("reg_ack", reg_ack, 0);
    equal("rmmi_tx_gear", rmmi_tx_gear, 3);
    equal("scan_out", scan_out, 0);
    for (int lane = 0; lane < 4; lane++) begin
      equal($sformatf("rmmi_tx_data%0d", lane), tx_data[lane], 0);
      equal($sformatf("rmmi_tx_ctrl%0d", lane), tx_ctrl[lane], 0);
      equal($sformatf("rmmi_tx_burst%0d", lane), tx_burst[lane], 0);
      equal($sformatf("rmmi_tx_hibern8%0d", lane), tx_hibern8[lane], 0);
    end

    // release between edges
    #0.21;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'b1111;

    // every register once, then idle traffic with the link training
    repeat (8) @(posedge core_clk);
    foreach (addresses[index]) begin
      read_register(addresses[index]);
    end
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("bursts requested %b, lanes ready %b, gear %0d", tx_burst, tx_ready, rmmi_tx_gear);
    $display("receive data outputs, checked only with their valid: up_rxh_data %0h, up_rxd_tdata %0h", up_rxh_data,
             up_rxd_tdata);
    $display("samples %0d, register reads %0d, misses %0d", samples, reads, misses);
    foreach (missed_names[index]) begin
      $display("missed %0d times: %s", missed_counts[index], missed_names[index]);
    end
    if (samples == 0) begin
      $display("FOURSTATE FAIL nothing was checked");
    end else if (misses != 0) begin
      $display("FOURSTATE FAIL %0d misses", misses);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // a hung register port ends the run as a failure
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 19 * 40 + 200) * 2 * CORE_HALF);
    $display("FOURSTATE FAIL timed out, register reads %0d", reads);
    $finish;
  end

endmodule

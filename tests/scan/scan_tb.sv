`timescale 1ns/10ps

module scan_chain #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter int SHIFTS = 1
) (
  input  logic              clock,
  input  logic              shifting,
  output logic              scan_in,
  input  logic              scan_out,
  input  logic [LENGTH-1:0] flops,
  output logic              done,
  output logic              passed
);

  // every stage takes its scan input through QN, so an odd chain inverts
  localparam logic INVERTS = LENGTH % 2;

  logic [31:0]       lfsr = 32'h1D872B41 ^ (32'h9E3779B9 * (CHAIN + 1));
  logic [LENGTH-1:0] sent = '0;
  logic [LENGTH-1:0] inverted;
  int                edges = 0;
  int                first_known = -1;
  int                compared = 0;
  int                misses = 0;
  int                first_wrong = -1;

  // the flop at position p has inverted its bit p + 1 times
  initial begin
    for (int position = 0; position < LENGTH; position++) begin
      inverted[position] = (position + 1) % 2;
    end
    done = 1'b0;
    passed = 1'b0;
    scan_in = lfsr[0];
    sent[0] = lfsr[0];
  end

  always @(posedge clock) begin
    if (shifting) begin
      edges <= edges + 1;
    end
  end

  // sample scan_out and present the next bit, half a period after each edge
  always @(negedge clock) begin
    if (shifting && edges > 0 && !done) begin
      if (first_known < 0 && !$isunknown(scan_out)) begin
        first_known = edges;
      end
      if (edges >= LENGTH) begin
        compared++;
        if (scan_out !== (sent[LENGTH-1] ^ INVERTS)) begin
          misses++;
          if (misses <= 3) begin
            $display("MISS chain %0d shift %0d: scan_out %b, expected %b", CHAIN, edges, scan_out,
                     sent[LENGTH-1] ^ INVERTS);
          end
        end

        // every flop is checked on every shift, because half the flops past a
        // break agree by chance in any one shift
        if (flops !== (sent ^ inverted)) begin
          for (int position = LENGTH - 1; position >= 0; position--) begin
            if (flops[position] !== (sent[position] ^ inverted[position])
                && (first_wrong < 0 || position < first_wrong)) begin
              first_wrong = position;
            end
          end
        end
      end

      if (edges == SHIFTS) begin
        passed = first_known == LENGTH && misses == 0 && compared == SHIFTS - LENGTH + 1 && first_wrong < 0;
        $display("chain %0d: length %0d, scan_out known after %0d shifts, %0d bits compared, %0d misses, first wrong flop %0d",
                 CHAIN, LENGTH, first_known, compared, misses, first_wrong);
        done = 1'b1;
      end else begin
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
        scan_in = lfsr[0];
        sent = {sent, lfsr[0]};
      end
    end
  end

endmodule

module scan_tb;

  // shift mode: every clock at 100 MHz, in phase as in the shift constraints
  logic       core_clk = 1'b0;
  logic       tx_wclk = 1'b0;
  logic [3:0] rx_wclk = 4'b0000;
  logic       shifting = 1'b0;

  always #5 begin
    if (shifting) begin
      core_clk = ~core_clk;
      tx_wclk = ~tx_wclk;
      rx_wclk = ~rx_wclk;
    end
  end

  wire [12:0] scan_in;
  wire [12:0] scan_out;
  wire [12:0] done;
  wire [12:0] passed;

  // reset ports held inactive, as test_mode hands them straight to the logic
  galliwasp dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .tx_wclk(tx_wclk),
    .tx_rst_n(1'b1),
    .rx_wclk0(rx_wclk[0]),
    .rx_wclk1(rx_wclk[1]),
    .rx_wclk2(rx_wclk[2]),
    .rx_wclk3(rx_wclk[3]),
    .rx_rst_n0(1'b1),
    .rx_rst_n1(1'b1),
    .rx_rst_n2(1'b1),
    .rx_rst_n3(1'b1),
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
    .rmmi_tx_data0(),
    .rmmi_tx_data1(),
    .rmmi_tx_data2(),
    .rmmi_tx_data3(),
    .rmmi_tx_ctrl0(),
    .rmmi_tx_ctrl1(),
    .rmmi_tx_ctrl2(),
    .rmmi_tx_ctrl3(),
    .rmmi_tx_burst0(),
    .rmmi_tx_burst1(),
    .rmmi_tx_burst2(),
    .rmmi_tx_burst3(),
    .rmmi_tx_hibern80(),
    .rmmi_tx_hibern81(),
    .rmmi_tx_hibern82(),
    .rmmi_tx_hibern83(),
    .rmmi_tx_ready0(1'b0),
    .rmmi_tx_ready1(1'b0),
    .rmmi_tx_ready2(1'b0),
    .rmmi_tx_ready3(1'b0),
    .rmmi_tx_gear(),
    .up_txh_valid(1'b0),
    .up_txh_ready(),
    .up_txh_data(128'd0),
    .up_txd_tvalid(1'b0),
    .up_txd_tready(),
    .up_txd_tdata(32'd0),
    .up_txd_tkeep(4'd0),
    .up_txd_tlast(1'b0),
    .up_rxh_valid(),
    .up_rxh_ready(1'b0),
    .up_rxh_data(),
    .up_rxd_tvalid(),
    .up_rxd_tready(1'b0),
    .up_rxd_tdata(),
    .up_rxd_tkeep(),
    .up_rxd_tlast(),
    .up_rxd_tuser(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .reg_ack(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "chains.svh"

  // shifting starts between clock steps, so the first edge is at 25 ns
  initial begin
    #22;
    shifting = 1'b1;
    wait (&done);
    if (&passed) begin
      $display("SCAN PASS 13 chains, %0d flops, %0d shifts", FLOPS, SHIFTS);
    end else begin
      $display("SCAN FAIL chains %b failed (bit i is chain i)", ~passed);
    end
    $finish;
  end

  initial begin
    #(10.0 * (SHIFTS + 20));
    $display("SCAN FAIL timed out, chains done %b", done);
    $finish;
  end

endmodule

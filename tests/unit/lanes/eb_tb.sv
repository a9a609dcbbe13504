`timescale 1ns/1ps
module eb_tb #(
  parameter int EB_DEPTH = 16
);

  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int WORD_BITS = $clog2(2 * EB_DEPTH + 1) + 21;

  logic write_clk = 0;
  logic core_clk = 0;
  logic write_clock_run = 1;
  logic write_reset_port_n = 0;
  logic core_reset_port_n = 0;

  always #1.7155 if (write_clock_run) write_clk = ~write_clk;
  always #0.5 core_clk = ~core_clk;

  logic        write_reset_n;
  logic        read_reset_n;
  logic        write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic        read_valid;
  logic [WORD_BITS-1:0] read_word;
  logic        read_take;
  logic        read_flushing;
  logic        lane_burst;
  logic        lane_reset_seen;

  reset_sync write_reset (.clk(write_clk), .reset_n_in(write_reset_port_n), .test_mode(1'b0), .reset_n(write_reset_n));
  reset_sync core_reset (.clk(core_clk), .reset_n_in(core_reset_port_n), .test_mode(1'b0), .reset_n(read_reset_n));

  elastic_buffer #(.EB_DEPTH(EB_DEPTH), .WORD_BITS(WORD_BITS)) dut (
    .write_clk(write_clk),
    .write_reset_n(write_reset_n),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_burst(write_valid),
    .read_clk(core_clk),
    .read_reset_n(read_reset_n),
    .read_valid(read_valid),
    .read_word(read_word),
    .read_take(read_take),
    .read_flushing(read_flushing),
    .core_clk(core_clk),
    .lane_burst(lane_burst),
    .lane_reset_seen(lane_reset_seen)
  );

  int errors = 0;
  int words_read = 0;
  int write_wraps = 0;
  int read_wraps = 0;
  int write_steps = 0;
  int read_steps = 0;
  int flushes_seen = 0;
  int write_duty = 100;
  int take_duty = 100;
  bit checking = 0;

  // writer: a counter over the whole word, one word a cycle
  logic [WORD_BITS-1:0] counter = 0;
  logic [WORD_BITS-1:0] expected [$];

  assign write_word = counter;

  always @(posedge write_clk) begin
    write_valid <= ($urandom_range(99) < write_duty);
  end

  always @(posedge write_clk) begin
    if (dut.read_flush_seen) begin
      expected.delete();
    end else if (dut.write_enable) begin
      expected.push_back(counter);
      counter <= counter + 1;
    end
  end

  // reader
  always @(negedge core_clk) begin
    read_take <= ($urandom_range(99) < take_duty);
  end

  always @(posedge core_clk) begin
    if (read_valid && read_take) begin
      words_read++;
      if (expected.size() == 0) begin
        errors++;
        if (errors < 10) $display("%t read %h with nothing outstanding", $time, read_word);
      end else begin
        if (read_word !== expected[0]) begin
          errors++;
          if (errors < 10) $display("%t read %h expected %h", $time, read_word, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  // one bit per pointer step, the wrap included, while the other side listens
  logic [POINTER_BITS-1:0] last_write_gray;
  logic [POINTER_BITS-1:0] last_read_gray;
  logic                    last_write_zeroing;
  logic                    last_read_zeroing;

  always @(posedge write_clk) begin
    last_write_gray <= dut.write_gray;
    last_write_zeroing <= dut.read_flush_seen;
    if (checking && !last_write_zeroing && dut.write_gray != last_write_gray) begin
      write_steps++;
      if ($countones(dut.write_gray ^ last_write_gray) != 1) begin
        errors++;
        $display("%t write pointer %b to %b", $time, last_write_gray, dut.write_gray);
      end
      if (dut.write_count == 0) write_wraps++;
    end
  end

  always @(posedge core_clk) begin
    last_read_gray <= dut.read_gray;
    last_read_zeroing <= dut.write_flush_seen;
    if (checking && !last_read_zeroing && dut.read_gray != last_read_gray) begin
      read_steps++;
      if ($countones(dut.read_gray ^ last_read_gray) != 1) begin
        errors++;
        $display("%t read pointer %b to %b", $time, last_read_gray, dut.read_gray);
      end
      if (dut.read_count == 0) read_wraps++;
    end
  end

  // the read side shows empty while either side is in reset
  always @(posedge core_clk) begin
    if (read_valid && (!read_reset_n || !dut.write_reset_n_synced)) begin
      errors++;
      $display("%t read side valid during a reset", $time);
    end
  end

  always @(posedge core_clk) begin
    if (read_flushing && !$past(read_flushing)) flushes_seen++;
  end

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_progress(input string what, input int minimum);
    int start_count;
    start_count = words_read;
    run_core(400);
    if (words_read - start_count < minimum) begin
      errors++;
      $display("%t no traffic after %s (%0d words)", $time, what, words_read - start_count);
    end
  endtask

  initial begin
    run_core(10);
    write_reset_port_n = 1;
    core_reset_port_n = 1;
    checking = 1;

    // steady stream over many wraps, reader slower and faster
    check_progress("start", 100);
    take_duty = 20;
    run_core(3000);
    take_duty = 100;
    write_duty = 60;
    run_core(3000);
    write_duty = 100;
    check_progress("steady", 100);

    // lane reset alone in mid-traffic
    #0.3 write_reset_port_n = 0;
    run_core(30);
    write_reset_port_n = 1;
    check_progress("lane reset", 100);

    // core reset alone in mid-traffic
    #0.2 core_reset_port_n = 0;
    run_core(7);
    core_reset_port_n = 1;
    check_progress("core reset", 100);

    // short overlapping resets
    write_reset_port_n = 0;
    run_core(2);
    core_reset_port_n = 0;
    run_core(1);
    write_reset_port_n = 1;
    run_core(3);
    core_reset_port_n = 1;
    check_progress("both resets", 100);

    // core reset while the lane clock is stopped
    write_clock_run = 0;
    run_core(20);
    core_reset_port_n = 0;
    run_core(5);
    core_reset_port_n = 1;
    run_core(100);
    if (read_valid || !read_flushing) begin
      errors++;
      $display("%t read side not flushing while the lane clock is stopped", $time);
    end
    write_clock_run = 1;
    check_progress("core reset with a stopped lane clock", 100);

    // lane reset while its clock is stopped
    write_clock_run = 0;
    run_core(20);
    write_reset_port_n = 0;
    run_core(10);
    if (!lane_reset_seen || !read_flushing) begin
      errors++;
      $display("%t lane reset not seen while the lane clock is stopped", $time);
    end
    write_reset_port_n = 1;
    run_core(50);
    write_clock_run = 1;
    check_progress("lane reset with a stopped lane clock", 100);

    if (write_wraps < 20 || read_wraps < 20) begin
      errors++;
      $display("too few wraps: write %0d read %0d", write_wraps, read_wraps);
    end
    $display("EB_DEPTH %0d: %0d words, %0d write steps, %0d write wraps, %0d read wraps, %0d flushes",
             EB_DEPTH, words_read, write_steps, write_wraps, read_wraps, flushes_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule

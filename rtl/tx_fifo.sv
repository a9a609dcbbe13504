module tx_fifo (
  // write side on the TX region clock
  input  logic        write_clk,
  input  logic        core_reset_n,
  input  logic        fifo_write,
  input  logic [79:0] fifo_entry,
  output logic        fifo_running,
  output logic        fifo_entry_freed,

  // lane control on the ungated core clock
  input  logic        core_clk,
  input  logic [1:0]  lane_command,
  input  logic [1:0]  tx_gear,
  output logic [1:0]  lane_status,
  output logic [1:0]  lane_gear,
  output logic        tx_reset_seen,

  // read side and lane gates on tx_wclk
  input  logic        tx_wclk,
  input  logic        tx_reset_n,
  input  logic        test_mode,
  input  logic [3:0]  tx_ready,
  output logic [3:0]  lane_clk,
  output logic [1:0]  command,
  output logic        phy_ready_all,
  output logic        phy_ready_any,
  output logic        entry_ready,
  output logic [71:0] entry_word,
  input  logic        entry_take,
  output logic [1:0]  rmmi_tx_gear
);

  localparam logic [1:0] STALL = 2'd0;
  localparam logic [1:0] BURST = 2'd1;
  localparam logic [1:0] HIBERNATE = 2'd2;
  localparam logic [1:0] CHANGING = 2'd3;

  function automatic logic [3:0] to_gray(input logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [7:0] write_select;
  logic       write_stop;
  logic       write_seen;
  logic       write_enable;
  logic [3:0] read_gray_synced;
  logic [3:0] freed_count;
  logic [3:0] freed_gray;
  logic       read_reset_n_synced;
  logic       read_stop_synced;
  logic       read_flush_seen;

  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic       read_stop;
  logic       read_wait;
  logic       read_seen;
  logic [3:0] write_gray_synced;
  logic       core_reset_n_synced;
  logic       write_stop_synced;
  logic       write_flush_seen;
  logic       read_advance;

  logic [1:0] command_synced;
  logic [1:0] command_previous;
  logic [1:0] gear_synced;
  logic [1:0] gear_previous;
  logic       gear_settled;
  logic [3:0] phy_ready;
  logic       lanes_in_burst;
  logic       lanes_hibernating;
  logic       lane_enable;
  logic [1:0] status;
  logic [1:0] status_synced;
  logic [1:0] status_previous;
  logic [1:0] lane_gear_synced;
  logic [1:0] lane_gear_previous;

  // read side state into the core clock
  for (genvar i = 0; i < 4; i++) begin : read_pointer_sync
    sync_cell sync (
      .clk(write_clk),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  sync_cell read_reset_sync (
    .clk(core_clk),
    .d(tx_reset_n),
    .q(read_reset_n_synced)
  );

  sync_cell read_stop_sync (
    .clk(core_clk),
    .d(read_stop),
    .q(read_stop_synced)
  );

  assign read_flush_seen = !read_reset_n_synced || read_stop_synced;
  assign tx_reset_seen = !read_reset_n_synced;

  // write side flush, leading the handshake
  always_ff @(posedge write_clk) begin
    if (!core_reset_n) begin
      write_stop <= 1'b1;
      write_seen <= write_seen | read_flush_seen;
    end else if (write_stop) begin
      if (read_flush_seen) begin
        write_seen <= 1'b1;
      end else if (write_seen) begin
        write_stop <= 1'b0;
        write_seen <= 1'b0;
      end
    end else if (read_flush_seen) begin
      write_stop <= 1'b1;
      write_seen <= 1'b1;
    end
  end

  assign fifo_running = !write_stop;
  assign write_enable = fifo_write && !write_stop && !read_flush_seen;

  // the write select is one-hot because its enables fan out to all four lanes
  always_ff @(posedge write_clk) begin
    if (read_flush_seen) begin
      write_count <= '0;
      write_gray <= '0;
      write_select <= 8'b0000_0001;
    end else if (write_enable) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
      write_select <= {write_select[6:0], write_select[7]};
    end
  end

  // freed entries are counted one a cycle, so that a jump of the synchronized
  // pointer after the region was off is still counted whole
  always_ff @(posedge write_clk) begin
    if (read_flush_seen) begin
      freed_count <= '0;
      freed_gray <= '0;
      fifo_entry_freed <= 1'b0;
    end else begin
      fifo_entry_freed <= freed_gray != read_gray_synced;
      if (freed_gray != read_gray_synced) begin
        freed_count <= freed_count + 1'b1;
        freed_gray <= to_gray(freed_count + 1'b1);
      end
    end
  end

  // storage beside each lane
  for (genvar i = 0; i < 4; i++) begin : lane
    logic [17:0] storage [8];

    for (genvar word = 0; word < 8; word++) begin : word_write
      always_ff @(posedge write_clk) begin
        if (write_enable && write_select[word]) begin
          storage[word] <= fifo_entry[20*i+17:20*i];
        end
      end
    end

    assign entry_word[18*i+17:18*i] = storage[read_count[2:0]];
  end

  // write side state into tx_wclk
  for (genvar i = 0; i < 4; i++) begin : write_pointer_sync
    sync_cell sync (
      .clk(tx_wclk),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  sync_cell write_reset_sync (
    .clk(tx_wclk),
    .d(core_reset_n),
    .q(core_reset_n_synced)
  );

  sync_cell write_stop_sync (
    .clk(tx_wclk),
    .d(write_stop),
    .q(write_stop_synced)
  );

  assign write_flush_seen = !core_reset_n_synced || write_stop_synced;

  // read side flush, answering the write side
  always_ff @(posedge tx_wclk) begin
    if (!tx_reset_n) begin
      read_stop <= 1'b1;
      read_wait <= 1'b0;
      read_seen <= write_flush_seen;
    end else if (read_stop) begin
      if (write_flush_seen) begin
        read_seen <= 1'b1;
      end
      if (read_seen) begin
        read_stop <= 1'b0;
        read_wait <= 1'b1;
      end
    end else if (read_wait) begin
      if (!write_flush_seen) begin
        read_wait <= 1'b0;
      end
    end else if (write_flush_seen) begin
      read_stop <= 1'b1;
      read_seen <= 1'b1;
    end
  end

  assign entry_ready = !read_stop
                    && !read_wait
                    && !write_flush_seen
                    && write_gray_synced != read_gray;

  assign read_advance = entry_ready && entry_take;

  always_ff @(posedge tx_wclk) begin
    if (write_flush_seen) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_advance) begin
      read_count <= read_count + 1'b1;
      read_gray <= to_gray(read_count + 1'b1);
    end
  end

  // a command or gear value is taken only after two equal samples, because
  // its two bits cross on separate synchronizers
  for (genvar i = 0; i < 2; i++) begin : control_sync
    sync_cell command_sync (
      .clk(tx_wclk),
      .d(lane_command[i]),
      .q(command_synced[i])
    );

    sync_cell gear_sync (
      .clk(tx_wclk),
      .d(tx_gear[i]),
      .q(gear_synced[i])
    );
  end

  always_ff @(posedge tx_wclk) begin
    command_previous <= command_synced;
    gear_previous <= gear_synced;
  end

  always_ff @(posedge tx_wclk) begin
    if (!tx_reset_n) begin
      command <= STALL;
    end else if (command_synced == command_previous && command_synced != CHANGING) begin
      command <= command_synced;
    end
  end

  // a settled 0 follows a core reset and gives gear 3 at once. any other gear
  // is taken only on an edge that keeps every framer in hibernate, so a tx
  // reset that takes the lanes out of hibernate leaves it for the next one.
  assign gear_settled = gear_synced == gear_previous;

  always_ff @(posedge tx_wclk) begin
    if (gear_settled && gear_synced == 2'd0) begin
      rmmi_tx_gear <= 2'd3;
    end else if (gear_settled && tx_reset_n && lanes_hibernating && command == HIBERNATE) begin
      rmmi_tx_gear <= gear_synced;
    end
  end

  // ready inputs from the PHYs, registered once for all four framers so that
  // they send MK0 on the same edge
  always_ff @(posedge tx_wclk) begin
    if (!tx_reset_n) begin
      phy_ready <= 4'b0000;
    end else begin
      phy_ready <= tx_ready;
    end
  end

  assign phy_ready_all = &phy_ready;
  assign phy_ready_any = |phy_ready;

  // this copy of the framer state steps by the framer's rules and opens the
  // lane gates for every edge on which a framer changes
  always_ff @(posedge tx_wclk) begin
    if (!tx_reset_n) begin
      lanes_in_burst <= 1'b0;
      lanes_hibernating <= 1'b0;
    end else if (lanes_in_burst) begin
      if (command != BURST && !entry_ready) begin
        lanes_in_burst <= 1'b0;
      end
    end else if (lanes_hibernating) begin
      if (command != HIBERNATE) begin
        lanes_hibernating <= 1'b0;
      end
    end else if (command == BURST && !phy_ready_any) begin
      lanes_in_burst <= 1'b1;
    end else if (command == HIBERNATE) begin
      lanes_hibernating <= 1'b1;
    end
  end

  // tx reset holds the gates open so that every framer flop is reset
  assign lane_enable = !tx_reset_n
                    || lanes_in_burst
                    || (command == BURST && !phy_ready_any)
                    || lanes_hibernating != (command == HIBERNATE);

  for (genvar i = 0; i < 4; i++) begin : lane_gate
    clock_gate gate (
      .clk(tx_wclk),
      .enable(lane_enable),
      .test_enable(test_mode),
      .gated_clk(lane_clk[i])
    );
  end

  // lane status back to the core
  always_ff @(posedge tx_wclk) begin
    if (!tx_reset_n) begin
      status <= STALL;
    end else if (lanes_in_burst && command == BURST) begin
      status <= BURST;
    end else if (lanes_hibernating && command == HIBERNATE) begin
      status <= HIBERNATE;
    end else if (!lanes_in_burst && !lanes_hibernating && command == STALL) begin
      status <= STALL;
    end else begin
      status <= CHANGING;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : status_sync
    sync_cell sync (
      .clk(core_clk),
      .d(status[i]),
      .q(status_synced[i])
    );
  end

  always_ff @(posedge core_clk) begin
    status_previous <= status_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_status <= STALL;
    end else if (status_synced == status_previous) begin
      lane_status <= status_synced;
    end
  end

  // gear in use back to the core
  for (genvar i = 0; i < 2; i++) begin : lane_gear_sync
    sync_cell sync (
      .clk(core_clk),
      .d(rmmi_tx_gear[i]),
      .q(lane_gear_synced[i])
    );
  end

  always_ff @(posedge core_clk) begin
    lane_gear_previous <= lane_gear_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_gear <= 2'd3;
    end else if (lane_gear_synced == lane_gear_previous) begin
      lane_gear <= lane_gear_synced;
    end
  end

endmodule

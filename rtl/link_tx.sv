module link_tx (
  input  logic             clk,
  input  logic             reset,

  input  logic             link_u0,
  input  logic             link_recovery,
  input  logic [1:0]       ts_send,
  input  logic [1:0]       ts_gear,
  input  logic             advertise_req,
  output logic             advertise_ack,
  input  logic             send_pm_req,
  output logic             send_pm_ack,
  input  logic [10:0]      send_pm_command,
  input  logic             keepalive_req,
  output logic             keepalive_ack,

  input  logic [2:0]       rx_seq_accepted,
  output logic [2:0]       lgood_sent_seq,
  input  logic             lbad_req,
  output logic             lbad_ack,
  input  logic [2:0]       lcrd_allow_count,
  output logic [2:0]       lcrd_sent_count,

  input  logic             header_offer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]       txq_send_pointer,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             header_take,
  output logic             header_captured,
  output logic [2:0]       captured_sequence,
  output logic             captured_data,
  input  logic             header_rewind,
  input  logic             lrty_req,
  output logic             lrty_sent,
  output logic             payload_busy,
  output logic [1:0]       payload_buffer,
  input  logic             flow_busy,

  output logic             txq_read_enable,
  output logic [5:0]       txq_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     txq_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       txb_read_enable,
  output logic [6:0]       txb_read_address,
  input  logic [3:0][63:0] txb_read_data,

  output logic             tx_beat_valid,
  output logic [31:0]      tx_beat_data,
  output logic [3:0]       tx_beat_k,
  output logic             tx_beat_end,
  input  logic             tx_beat_ready,

  output logic             lcmd_sent,
  output logic             count_lbad_sent,
  output logic             count_lrty_sent,
  output logic             tx_idle,
  output logic             tx_busy
);

  localparam logic [31:0] SHP_BEAT = 32'hF7FBFBFB;
  localparam logic [31:0] SDP_BEAT = 32'hF75C5C5C;
  localparam logic [31:0] SLC_BEAT = 32'hF7DCDCDC;
  localparam logic [31:0] END_BEAT = 32'hF7FDFDFD;
  localparam logic [7:0]  COM = 8'hBC;
  localparam logic [7:0]  TS1_ID = 8'h4A;
  localparam logic [7:0]  TS2_ID = 8'h45;
  localparam logic [4:0]  DATA_HEADER_TYPE = 5'b01000;

  localparam logic [10:0] LCRD_BASE = 11'h080;
  localparam logic [10:0] LRTY = 11'h100;
  localparam logic [10:0] LBAD = 11'h180;
  localparam logic [10:0] LDN = 11'h580;

  // CRC registers are held in reflected order, as the reference model keeps
  // them, so each polynomial here is the reflected one
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB88320;
  localparam logic [15:0] CRC16_POLYNOMIAL = 16'hD008;
  localparam logic [4:0]  CRC5_POLYNOMIAL = 5'h14;

  // payload words held ahead of the beat stream
  localparam int          FIFO_WORDS = 4;
  localparam logic [2:0]  READ_SLOTS = 3'd4;

  // each serial CRC below is unrolled at elaboration into a column mask per
  // result bit, so synthesis sees balanced XOR trees rather than a chain as
  // long as the input
  function automatic logic [31:0] crc32_serial(input logic [31:0] state, input logic [31:0] data, input int bytes);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int b = 0; b < 8 * bytes; b++) begin
      feedback = next[0] ^ data[b];
      next = {1'b0, next[31:1]} ^ (feedback ? CRC32_POLYNOMIAL : 32'd0);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_serial(input logic [15:0] state, input logic [31:0] data);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int b = 0; b < 32; b++) begin
      feedback = next[0] ^ data[b];
      next = {1'b0, next[15:1]} ^ (feedback ? CRC16_POLYNOMIAL : 16'd0);
    end
    return next;
  endfunction

  function automatic logic [4:0] crc5_serial(input logic [4:0] state, input logic [10:0] value);
    logic [4:0] next;
    logic       feedback;
    next = state;
    for (int b = 0; b < 11; b++) begin
      feedback = next[0] ^ value[b];
      next = {1'b0, next[4:1]} ^ (feedback ? CRC5_POLYNOMIAL : 5'd0);
    end
    return next;
  endfunction

  // column i holds the {data, state} bits that feed result bit i
  function automatic logic [2047:0] crc32_columns(input int bytes);
    logic [2047:0] columns;
    logic [31:0]   response;
    columns = '0;
    for (int k = 0; k < 64; k++) begin
      response = (k < 32) ? crc32_serial(32'd1 << k, 32'd0, bytes) : crc32_serial(32'd0, 32'd1 << (k - 32), bytes);
      for (int i = 0; i < 32; i++) begin
        columns[64 * i + k] = response[i];
      end
    end
    return columns;
  endfunction

  function automatic logic [767:0] crc16_columns();
    logic [767:0] columns;
    logic [15:0]  response;
    columns = '0;
    for (int k = 0; k < 48; k++) begin
      response = (k < 16) ? crc16_serial(16'd1 << k, 32'd0) : crc16_serial(16'd0, 32'd1 << (k - 16));
      for (int i = 0; i < 16; i++) begin
        columns[48 * i + k] = response[i];
      end
    end
    return columns;
  endfunction

  function automatic logic [54:0] crc5_columns();
    logic [54:0] columns;
    logic [4:0]  response;
    columns = '0;
    for (int k = 0; k < 11; k++) begin
      response = crc5_serial(5'd0, 11'd1 << k);
      for (int i = 0; i < 5; i++) begin
        columns[11 * i + k] = response[i];
      end
    end
    return columns;
  endfunction

  localparam logic [2047:0] CRC32_ONE_BYTE = crc32_columns(1);
  localparam logic [2047:0] CRC32_TWO_BYTES = crc32_columns(2);
  localparam logic [2047:0] CRC32_THREE_BYTES = crc32_columns(3);
  localparam logic [2047:0] CRC32_FOUR_BYTES = crc32_columns(4);
  localparam logic [767:0]  CRC16_COLUMNS = crc16_columns();
  localparam logic [54:0]   CRC5_COLUMNS = crc5_columns();
  localparam logic [4:0]    CRC5_SEED_TERM = crc5_serial(5'h1F, 11'd0);

  function automatic logic [31:0] crc32_step(input logic [2047:0] columns, input logic [31:0] state,
                                             input logic [31:0] data);
    logic [31:0] next;
    for (int i = 0; i < 32; i++) begin
      next[i] = ^(columns[64 * i +: 64] & {data, state});
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] state, input logic [31:0] data);
    logic [15:0] next;
    for (int i = 0; i < 16; i++) begin
      next[i] = ^(CRC16_COLUMNS[48 * i +: 48] & {data, state});
    end
    return next;
  endfunction

  function automatic logic [15:0] protect11(input logic [10:0] value);
    logic [4:0] state;
    for (int i = 0; i < 5; i++) begin
      state[i] = CRC5_SEED_TERM[i] ^ (^(CRC5_COLUMNS[11 * i +: 11] & value));
    end
    return {~state, value};
  endfunction

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_READ,
    SLOT_CRC,
    SLOT_READY
  } slot_state_t;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_COMMAND,
    FRAME_TRAINING,
    FRAME_HEADER,
    FRAME_SDP,
    FRAME_PAYLOAD,
    FRAME_CRC,
    FRAME_END
  } frame_state_t;

  slot_state_t  slot_state;
  frame_state_t frame_state;

  logic         advance;
  logic         in_packet;
  logic         cut;
  logic         slot_drop;
  logic         payload_flush;

  // header slot
  logic         fetch;
  logic [1:0]   slot_timer;
  logic [2:0]   header_sequence;
  logic [31:0]  header_word [3];
  logic         header_data;
  logic [10:0]  header_length;
  logic [1:0]   header_buffer;
  logic [15:0]  crc16;
  logic [15:0]  control_word;
  logic         capture;

  // payload reads
  logic [7:0]   words_left;
  logic [6:0]   read_word;
  logic [2:0]   read_slots_used;
  logic         issue;
  logic [3:0]   read_pending;
  logic [3:0]   read_last;
  logic         word_arrives;

  // payload word FIFO and beat stages
  logic [63:0]  fifo_word [FIFO_WORDS];
  logic [1:0]   fifo_write_index;
  logic [1:0]   fifo_read_index;
  logic [2:0]   fifo_count;
  logic         fifo_pop;
  logic [63:0]  fifo_head;
  logic [8:0]   beats_left;
  logic         beat_half;
  logic         stage1_valid;
  logic [31:0]  stage1_data;
  logic         stage1_last;
  logic         stage1_load;
  logic         stage1_move;
  logic [31:0]  stage2_data [2];
  logic [1:0]   stage2_last;
  logic [1:0]   stage2_count;
  logic         stage2_write_index;
  logic         stage2_read_index;
  logic         stage2_valid;
  logic [31:0]  stage2_head;
  logic         stage2_head_last;
  logic         stage2_take;
  logic [31:0]  crc32;
  logic [31:0]  crc32_next;
  logic [31:0]  crc32_value;
  logic [31:0]  last_beat;
  logic [31:0]  crc_beat;

  // frame selection
  logic         lgood_due;
  logic         lcrd_due;
  logic         training_start;
  logic         lbad_start;
  logic         lrty_start;
  logic         advertise_start;
  logic         lgood_start;
  logic         lcrd_start;
  logic         power_start;
  logic         keepalive_start;
  logic         header_start;
  logic         command_start;
  logic [10:0]  command_value;
  logic [15:0]  command_word;
  logic [7:0]   training_id;
  logic [7:0]   training_next;
  logic [2:0]   header_beat;
  logic [1:0]   credit_letter;
  logic         advertised;
  logic         parked;

  logic         beat_valid_next;
  logic [31:0]  beat_data_next;
  logic [3:0]   beat_k_next;
  logic         beat_end_next;
  frame_state_t frame_state_next;

  assign advance = ~tx_beat_valid | tx_beat_ready;
  assign in_packet = (frame_state == FRAME_HEADER) | (frame_state == FRAME_SDP) | (frame_state == FRAME_PAYLOAD)
                     | (frame_state == FRAME_CRC) | (frame_state == FRAME_END);

  // a packet still being framed when Recovery starts is ended at the next
  // beat, because the lanes must drain before the burst can end
  assign cut = advance & in_packet & link_recovery;

  // a fetched header that has not started is dropped by a rewind or by
  // Recovery, together with its prefetched payload
  assign slot_drop = (slot_state != SLOT_EMPTY) & ~in_packet & (header_rewind | link_recovery);
  assign payload_flush = slot_drop | cut;

  // header fetch
  // reads are issued only while tx_busy is high, because the BUF gate opens
  // on that registered flag one cycle later
  assign fetch = (slot_state == SLOT_EMPTY) & ~in_packet & header_offer & tx_busy;
  assign header_take = fetch;
  assign capture = (slot_state == SLOT_READ) & (slot_timer == 2'd3) & ~slot_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      txq_read_enable <= 1'b0;
    end else begin
      txq_read_enable <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      txq_read_address <= txq_send_pointer[5:0];
      header_sequence <= txq_send_pointer[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= SLOT_EMPTY;
      slot_timer <= 2'd0;
    end else if (slot_drop) begin
      slot_state <= SLOT_EMPTY;
    end else begin
      case (slot_state)
        SLOT_EMPTY: begin
          if (fetch) begin
            slot_state <= SLOT_READ;
            slot_timer <= 2'd0;
          end
        end
        SLOT_READ: begin
          slot_timer <= slot_timer + 2'd1;
          if (capture) begin
            slot_state <= SLOT_CRC;
            slot_timer <= 2'd0;
          end
        end
        SLOT_CRC: begin
          slot_timer <= slot_timer + 2'd1;
          if (slot_timer == 2'd2) begin
            slot_state <= SLOT_READY;
          end
        end
        default: begin
          if (header_start) begin
            slot_state <= SLOT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      header_word[0] <= txq_read_data[31:0];
      header_word[1] <= txq_read_data[63:32];
      header_word[2] <= txq_read_data[95:64];
      header_data <= txq_read_data[4:0] == DATA_HEADER_TYPE;
      header_length <= txq_read_data[58:48];
      header_buffer <= txq_read_data[97:96];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_captured <= 1'b0;
    end else begin
      header_captured <= capture;
    end
  end

  assign captured_sequence = header_sequence;
  assign captured_data = header_data;

  // CRC-16 over DW0 to DW2, one word a cycle
  always_ff @(posedge clk) begin
    if (slot_state == SLOT_CRC) begin
      crc16 <= crc16_step((slot_timer == 2'd0) ? 16'hFFFF : crc16, header_word[slot_timer]);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      control_word <= protect11({8'd0, header_sequence});
    end
  end

  // payload reads, ahead of the beat stream
  assign issue = (words_left != 8'd0) & (read_slots_used != READ_SLOTS) & tx_busy & ~payload_flush;

  always_ff @(posedge clk) begin
    if (reset | payload_flush) begin
      words_left <= 8'd0;
      read_pending <= 4'd0;
      payload_busy <= 1'b0;
    end else begin
      if (capture) begin
        words_left <= (txq_read_data[4:0] == DATA_HEADER_TYPE) ? 8'((txq_read_data[58:48] + 11'd7) >> 3) : 8'd0;
        payload_busy <= (txq_read_data[4:0] == DATA_HEADER_TYPE) & (txq_read_data[58:48] != 11'd0);
      end else if (issue) begin
        words_left <= words_left - 8'd1;
      end
      read_pending <= {read_pending[2:0], issue};
      if (word_arrives & read_last[3]) begin
        payload_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_word <= 7'd0;
    end else if (issue) begin
      read_word <= read_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[2:0], words_left == 8'd1};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      txb_read_enable <= 4'b0000;
    end else begin
      txb_read_enable <= issue ? (4'b0001 << header_buffer) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      txb_read_address <= read_word;
    end
  end

  assign payload_buffer = header_buffer;
  assign word_arrives = read_pending[3];

  // read slots count words in flight and in the FIFO
  always_ff @(posedge clk) begin
    if (reset | payload_flush) begin
      read_slots_used <= 3'd0;
    end else begin
      read_slots_used <= read_slots_used + {2'd0, issue} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      fifo_word[fifo_write_index] <= txb_read_data[header_buffer];
    end
  end

  assign fifo_head = fifo_word[fifo_read_index];

  always_ff @(posedge clk) begin
    if (reset | payload_flush) begin
      fifo_write_index <= 2'd0;
      fifo_read_index <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (word_arrives) begin
        fifo_write_index <= fifo_write_index + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, word_arrives} - {2'd0, fifo_pop};
    end
  end

  // first beat stage
  assign stage1_load = (~stage1_valid | stage1_move) & (fifo_count != 3'd0) & (beats_left != 9'd0);
  assign fifo_pop = stage1_load & (beat_half | (beats_left == 9'd1));

  always_ff @(posedge clk) begin
    if (reset | payload_flush) begin
      beats_left <= 9'd0;
      beat_half <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      if (capture) begin
        beats_left <= (txq_read_data[4:0] == DATA_HEADER_TYPE) ? 9'((txq_read_data[58:48] + 11'd3) >> 2) : 9'd0;
        beat_half <= 1'b0;
      end else if (stage1_load) begin
        beats_left <= beats_left - 9'd1;
        beat_half <= ~fifo_pop;
      end
      if (stage1_load) begin
        stage1_valid <= 1'b1;
      end else if (stage1_move) begin
        stage1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      stage1_data <= beat_half ? fifo_head[63:32] : fifo_head[31:0];
      stage1_last <= beats_left == 9'd1;
    end
  end

  // second beat stage, two entries with CRC-32 over each beat as it enters
  // the stage takes a beat on its registered count alone, so no payload
  // enable waits for tx_beat_ready, and two entries still pass a beat a cycle
  assign stage1_move = stage1_valid & (stage2_count != 2'd2);
  assign stage2_valid = stage2_count != 2'd0;
  assign stage2_head = stage2_data[stage2_read_index];
  assign stage2_head_last = stage2_last[stage2_read_index];

  always_comb begin
    crc32_next = crc32_step(CRC32_FOUR_BYTES, crc32, stage1_data);
    if (stage1_last) begin
      case (header_length[1:0])
        2'd1: crc32_next = crc32_step(CRC32_ONE_BYTE, crc32, stage1_data);
        2'd2: crc32_next = crc32_step(CRC32_TWO_BYTES, crc32, stage1_data);
        2'd3: crc32_next = crc32_step(CRC32_THREE_BYTES, crc32, stage1_data);
        default: crc32_next = crc32_step(CRC32_FOUR_BYTES, crc32, stage1_data);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | payload_flush) begin
      stage2_count <= 2'd0;
      stage2_write_index <= 1'b0;
      stage2_read_index <= 1'b0;
    end else begin
      stage2_count <= stage2_count + {1'b0, stage1_move} - {1'b0, stage2_take};
      if (stage1_move) begin
        stage2_write_index <= ~stage2_write_index;
      end
      if (stage2_take) begin
        stage2_read_index <= ~stage2_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_move) begin
      stage2_data[stage2_write_index] <= stage1_data;
      stage2_last[stage2_write_index] <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      crc32 <= 32'hFFFFFFFF;
    end else if (stage1_move) begin
      crc32 <= crc32_next;
    end
  end

  // the CRC follows the last payload byte, then idle to the beat boundary
  assign crc32_value = ~crc32;

  always_comb begin
    case (header_length[1:0])
      2'd1: begin
        last_beat = {crc32_value[23:0], stage2_head[7:0]};
        crc_beat = {24'd0, crc32_value[31:24]};
      end
      2'd2: begin
        last_beat = {crc32_value[15:0], stage2_head[15:0]};
        crc_beat = {16'd0, crc32_value[31:16]};
      end
      2'd3: begin
        last_beat = {crc32_value[7:0], stage2_head[23:0]};
        crc_beat = {8'd0, crc32_value[31:8]};
      end
      default: begin
        last_beat = stage2_head;
        crc_beat = crc32_value;
      end
    endcase
  end

  // frame selection, in priority order
  // LBAD waits for the LGOODs of the headers accepted before the bad one, or
  // the partner would resend those headers and find them out of sequence
  assign lgood_due = rx_seq_accepted != lgood_sent_seq;
  assign lcrd_due = lcrd_allow_count != lcrd_sent_count;

  always_comb begin
    training_start = 1'b0;
    lbad_start = 1'b0;
    lrty_start = 1'b0;
    advertise_start = 1'b0;
    lgood_start = 1'b0;
    lcrd_start = 1'b0;
    power_start = 1'b0;
    keepalive_start = 1'b0;
    header_start = 1'b0;
    if (advance & (frame_state == FRAME_IDLE)) begin
      if (ts_send != 2'd0) begin
        training_start = 1'b1;
      end else if (link_u0 & advertise_req & ~advertise_ack) begin
        advertise_start = 1'b1;
      end else if (link_u0 & advertised & lbad_req & ~lbad_ack & ~lgood_due) begin
        lbad_start = 1'b1;
      end else if (link_u0 & advertised & lrty_req) begin
        lrty_start = 1'b1;
      end else if (link_u0 & advertised & lgood_due) begin
        lgood_start = 1'b1;
      end else if (link_u0 & advertised & lcrd_due) begin
        lcrd_start = 1'b1;
      end else if (send_pm_req & ~send_pm_ack) begin
        power_start = 1'b1;
      end else if (link_u0 & advertised & keepalive_req & ~keepalive_ack) begin
        keepalive_start = 1'b1;
      end else if (link_u0 & advertised & (slot_state == SLOT_READY) & ~header_rewind
                   & (~header_data | (header_length == 11'd0) | stage2_valid)) begin
        header_start = 1'b1;
      end
    end
  end

  assign command_start = lbad_start | lrty_start | advertise_start | lgood_start | lcrd_start | power_start
                         | keepalive_start;
  assign lrty_sent = lrty_start;

  always_comb begin
    command_value = LDN;
    if (lbad_start) begin
      command_value = LBAD;
    end else if (lrty_start) begin
      command_value = LRTY;
    end else if (advertise_start) begin
      command_value = {8'd0, rx_seq_accepted - 3'd1};
    end else if (lgood_start) begin
      command_value = {8'd0, lgood_sent_seq};
    end else if (lcrd_start) begin
      command_value = LCRD_BASE | {9'd0, credit_letter};
    end else if (power_start) begin
      command_value = send_pm_command;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      command_word <= protect11(command_value);
    end
  end

  assign training_next = (ts_send == 2'd1) ? TS1_ID : TS2_ID;

  always_ff @(posedge clk) begin
    if (training_start) begin
      training_id <= training_next;
    end
  end

  // link command bookkeeping
  // after Recovery the partner takes the first LGOOD as the advertisement,
  // so nothing else is framed in U0 until the advertisement has been sent
  always_ff @(posedge clk) begin
    if (reset | link_recovery) begin
      advertised <= 1'b0;
    end else if (advertise_start) begin
      advertised <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lgood_sent_seq <= 3'd0;
      lcrd_sent_count <= 3'd0;
      credit_letter <= 2'd0;
    end else begin
      if (advertise_start) begin
        lgood_sent_seq <= rx_seq_accepted;
      end else if (lgood_start) begin
        lgood_sent_seq <= lgood_sent_seq + 3'd1;
      end
      if (lcrd_start) begin
        lcrd_sent_count <= lcrd_sent_count + 3'd1;
      end
      if (link_recovery) begin
        credit_letter <= 2'd0;
      end else if (lcrd_start) begin
        credit_letter <= credit_letter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advertise_ack <= 1'b0;
      send_pm_ack <= 1'b0;
      keepalive_ack <= 1'b0;
      lbad_ack <= 1'b0;
      lcmd_sent <= 1'b0;
      count_lbad_sent <= 1'b0;
      count_lrty_sent <= 1'b0;
    end else begin
      advertise_ack <= advertise_start;
      send_pm_ack <= power_start;
      keepalive_ack <= keepalive_start | (keepalive_req & ~keepalive_ack & ~link_u0);
      lbad_ack <= lbad_start;
      lcmd_sent <= command_start | training_start;
      count_lbad_sent <= lbad_start;
      count_lrty_sent <= lrty_start;
    end
  end

  // next beat
  assign stage2_take = advance & (frame_state == FRAME_PAYLOAD) & ~link_recovery & stage2_valid;

  always_comb begin
    beat_valid_next = 1'b1;
    beat_data_next = 32'd0;
    beat_k_next = 4'b0000;
    beat_end_next = 1'b0;
    frame_state_next = frame_state;
    if (cut) begin
      beat_end_next = 1'b1;
      frame_state_next = FRAME_IDLE;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (training_start) begin
            beat_data_next = {training_next, 6'd0, ts_gear, training_next, COM};
            beat_k_next = 4'b0001;
            frame_state_next = FRAME_TRAINING;
          end else if (command_start) begin
            beat_data_next = SLC_BEAT;
            beat_k_next = 4'b1111;
            frame_state_next = FRAME_COMMAND;
          end else if (header_start) begin
            beat_data_next = SHP_BEAT;
            beat_k_next = 4'b1111;
            frame_state_next = FRAME_HEADER;
          end else begin
            beat_valid_next = 1'b0;
          end
        end
        FRAME_COMMAND: begin
          beat_data_next = {command_word, command_word};
          beat_end_next = 1'b1;
          frame_state_next = FRAME_IDLE;
        end
        FRAME_TRAINING: begin
          beat_data_next = {4{training_id}};
          beat_end_next = 1'b1;
          frame_state_next = FRAME_IDLE;
        end
        FRAME_HEADER: begin
          case (header_beat)
            3'd1: beat_data_next = header_word[0];
            3'd2: beat_data_next = header_word[1];
            3'd3: beat_data_next = header_word[2];
            default: beat_data_next = {control_word, ~crc16};
          endcase
          if ((header_beat == 3'd4) & header_data) begin
            frame_state_next = FRAME_SDP;
          end else if (header_beat == 3'd4) begin
            beat_end_next = 1'b1;
            frame_state_next = FRAME_IDLE;
          end
        end
        FRAME_SDP: begin
          beat_data_next = SDP_BEAT;
          beat_k_next = 4'b1111;
          if (header_length == 11'd0) begin
            frame_state_next = FRAME_CRC;
          end else begin
            frame_state_next = FRAME_PAYLOAD;
          end
        end
        FRAME_PAYLOAD: begin
          beat_valid_next = stage2_valid;
          beat_data_next = stage2_head_last ? last_beat : stage2_head;
          if (stage2_valid & stage2_head_last) begin
            frame_state_next = FRAME_CRC;
          end
        end
        FRAME_CRC: begin
          beat_data_next = crc_beat;
          frame_state_next = FRAME_END;
        end
        default: begin
          beat_data_next = END_BEAT;
          beat_k_next = 4'b1111;
          beat_end_next = 1'b1;
          frame_state_next = FRAME_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_beat_valid <= 1'b0;
      frame_state <= FRAME_IDLE;
      header_beat <= 3'd0;
    end else if (advance) begin
      tx_beat_valid <= beat_valid_next;
      frame_state <= frame_state_next;
      if (header_start) begin
        header_beat <= 3'd1;
      end else if (frame_state == FRAME_HEADER) begin
        header_beat <= header_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tx_beat_data <= beat_data_next;
      tx_beat_k <= beat_k_next;
      tx_beat_end <= beat_end_next;
    end
  end

  // status for the SM and the gates
  // a header fetched before the link left U0 stays parked with its payload
  // until U0 returns or Recovery drops it, and keeps neither the lanes nor
  // the TX gate busy meanwhile
  assign parked = ~link_u0 & (slot_state == SLOT_READY);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_idle <= 1'b0;
      tx_busy <= 1'b1;
    end else begin
      tx_idle <= ~tx_beat_valid & (frame_state == FRAME_IDLE) & ((slot_state == SLOT_EMPTY) | parked)
                 & (read_pending == 4'd0);
      tx_busy <= tx_beat_valid | (frame_state != FRAME_IDLE) | (read_pending != 4'd0)
                 | (~parked & ((slot_state != SLOT_EMPTY) | payload_busy | (words_left != 8'd0) | stage1_valid
                               | stage2_valid | (fifo_count != 3'd0)))
                 | header_offer | (link_u0 & (lrty_req | (lbad_req & ~lbad_ack) | lgood_due | lcrd_due))
                 | advertise_req | send_pm_req | keepalive_req | (ts_send != 2'd0)
                 | advertise_ack | send_pm_ack | keepalive_ack | lbad_ack | lcmd_sent | header_captured
                 | txq_read_enable | (|txb_read_enable) | flow_busy;
    end
  end

endmodule

module link_rx (
  input  logic             clk,
  input  logic             reset,

  input  logic             rx_beat_valid,
  input  logic [31:0]      rx_beat_data,
  input  logic [3:0]       rx_beat_k,
  input  logic [3:0]       rx_beat_err,
  input  logic             rx_beat_start,

  input  logic             link_u0,
  input  logic             link_recovery,

  output logic             rx_lcmd_req,
  output logic [10:0]      rx_lcmd,
  input  logic             rx_lcmd_ack,
  output logic [2:0]       rx_seq_accepted,
  output logic             lbad_req,
  input  logic             lbad_ack,
  output logic [2:0]       lcrd_allow_count,
  input  logic [2:0]       lcrd_sent_count,

  output logic             rx_ts1,
  output logic             rx_ts2,
  output logic [1:0]       rx_ts_gear,
  output logic [1:0]       rx_lgo,
  output logic             rx_lgo_valid,
  output logic             rx_lau,
  output logic             rx_lxu,
  output logic             rx_lpma,
  output logic             link_error,
  output logic             lcmd_received,

  output logic             count_header_crc,
  output logic             count_payload_crc,
  output logic             count_lcmd_crc,
  output logic             count_sequence,
  output logic [2:0]       count_lane_error,

  output logic             rxq_write_enable,
  output logic [5:0]       rxq_write_address,
  output logic [127:0]     rxq_write_data,
  output logic [6:0]       rxq_write_pointer,
  input  logic [6:0]       rxq_read_pointer,

  output logic [3:0]       rxb_write_enable,
  output logic [6:0]       rxb_write_address,
  output logic [63:0]      rxb_write_data,
  output logic [2:0]       rxb_filled_count,
  output logic [3:0][10:0] rxb_length,
  output logic [3:0]       rxb_bad,
  input  logic [2:0]       rxb_release_count,

  output logic             rx_busy,
  output logic [2:0]       rx_credits_outstanding
);

  localparam logic [31:0] SHP_BEAT = 32'hF7FBFBFB;
  localparam logic [31:0] SDP_BEAT = 32'hF75C5C5C;
  localparam logic [31:0] SLC_BEAT = 32'hF7DCDCDC;
  localparam logic [31:0] END_BEAT = 32'hF7FDFDFD;
  localparam logic [31:0] EDB_BEAT = 32'hF77C7C7C;
  localparam logic [7:0]  COM = 8'hBC;
  localparam logic [7:0]  TS1_ID = 8'h4A;
  localparam logic [7:0]  TS2_ID = 8'h45;
  localparam logic [4:0]  DATA_HEADER_TYPE = 5'b01000;
  localparam logic [15:0] MAX_PAYLOAD = 16'd1024;

  // Every CRC register is held in reflected order, as the reference model
  // keeps it. CRC32_RESIDUE is the residue 0xC704DD7B in that order.
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB88320;
  localparam logic [15:0] CRC16_POLYNOMIAL = 16'hD008;
  localparam logic [4:0]  CRC5_POLYNOMIAL = 5'h14;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // A payload ended by a new burst or by leaving U0 is cut by Recovery and
  // is not counted as a payload error.
  localparam logic [1:0] END_GOOD = 2'd0;
  localparam logic [1:0] END_ABORT = 2'd1;
  localparam logic [1:0] END_FRAMING = 2'd2;
  localparam logic [1:0] END_CUT = 2'd3;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_HEADER,
    FRAME_SDP_WAIT,
    FRAME_PAYLOAD,
    FRAME_DISCARD,
    FRAME_LCMD,
    FRAME_TS
  } frame_state_t;

  // crc matrices
  // Each CRC step is reduced to constant masks at elaboration, so that every
  // output bit is one balanced XOR tree rather than a bit-serial chain.
  function automatic logic [31:0] crc32_shift(input logic [31:0] state, input logic [31:0] data, input int bits);
    logic [31:0] result;
    logic        feedback;
    result = state;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bit_index < bits) begin
        feedback = result[0] ^ data[bit_index];
        result = result >> 1;
        if (feedback) begin
          result = result ^ CRC32_POLYNOMIAL;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [2047:0] crc32_matrix(input int bits);
    logic [2047:0] matrix;
    logic [31:0]   column;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      if (input_bit < 32) begin
        column = crc32_shift(32'd1 << input_bit, 32'd0, bits);
      end else begin
        column = crc32_shift(32'd0, 32'd1 << (input_bit - 32), bits);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        matrix[64*output_bit + input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc32_apply(input logic [2047:0] matrix, input logic [63:0] inputs);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(matrix[64*output_bit +: 64] & inputs);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc16_shift(input logic [15:0] state, input logic [31:0] data);
    logic [15:0] result;
    logic        feedback;
    result = state;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = result[0] ^ data[bit_index];
      result = result >> 1;
      if (feedback) begin
        result = result ^ CRC16_POLYNOMIAL;
      end
    end
    return result;
  endfunction

  function automatic logic [767:0] crc16_matrix();
    logic [767:0] matrix;
    logic [15:0]  column;
    for (int input_bit = 0; input_bit < 48; input_bit++) begin
      if (input_bit < 16) begin
        column = crc16_shift(16'd1 << input_bit, 32'd0);
      end else begin
        column = crc16_shift(16'd0, 32'd1 << (input_bit - 16));
      end
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[48*output_bit + input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [4:0] crc5_shift(input logic [4:0] state, input logic [10:0] data);
    logic [4:0] result;
    logic       feedback;
    result = state;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      feedback = result[0] ^ data[bit_index];
      result = result >> 1;
      if (feedback) begin
        result = result ^ CRC5_POLYNOMIAL;
      end
    end
    return result;
  endfunction

  function automatic logic [79:0] crc5_matrix();
    logic [79:0] matrix;
    logic [4:0]  column;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      if (input_bit < 5) begin
        column = crc5_shift(5'd1 << input_bit, 11'd0);
      end else begin
        column = crc5_shift(5'd0, 11'd1 << (input_bit - 5));
      end
      for (int output_bit = 0; output_bit < 5; output_bit++) begin
        matrix[16*output_bit + input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  localparam logic [2047:0] CRC32_WORD = crc32_matrix(32);
  localparam logic [2047:0] CRC32_THREE = crc32_matrix(24);
  localparam logic [2047:0] CRC32_TWO = crc32_matrix(16);
  localparam logic [2047:0] CRC32_ONE = crc32_matrix(8);
  localparam logic [767:0]  CRC16_WORD = crc16_matrix();
  localparam logic [79:0]   CRC5_WORD = crc5_matrix();

  function automatic logic [15:0] crc16_next(input logic [15:0] state, input logic [31:0] data);
    logic [15:0] result;
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      result[output_bit] = ^(CRC16_WORD[48*output_bit +: 48] & {data, state});
    end
    return result;
  endfunction

  // A set is taken with one symbol out of place, so that a single line error
  // does not lose a packet or a link command. The five sets differ in three
  // places, so no beat is within one symbol of two of them.
  function automatic logic framing_set(input logic [31:0] data, input logic [3:0] k, input logic [3:0] err,
                                       input logic [31:0] set);
    logic [3:0] in_place;
    for (int symbol = 0; symbol < 4; symbol++) begin
      in_place[symbol] = k[symbol] & ~err[symbol] & (data[8*symbol +: 8] == set[8*symbol +: 8]);
    end
    return (in_place[0] & in_place[1] & (in_place[2] | in_place[3])) | ((in_place[0] | in_place[1]) & in_place[2] & in_place[3]);
  endfunction

  // true when bits [15:11] hold the CRC-5 of bits [10:0]
  function automatic logic crc5_good(input logic [15:0] word);
    logic [4:0] crc;
    for (int output_bit = 0; output_bit < 5; output_bit++) begin
      crc[output_bit] = ^(CRC5_WORD[16*output_bit +: 16] & {word[10:0], 5'h1F});
    end
    return (crc ^ 5'h1F) == word[15:11];
  endfunction

  // input register and beat classes
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_start;
  logic        beat_any_k;
  logic        beat_is_shp;
  logic        beat_is_sdp;
  logic        beat_is_slc;
  logic        beat_is_end;
  logic        beat_is_edb;
  logic        beat_is_com;
  logic        copy_first_good;
  logic        copy_second_good;
  logic [2:0]  error_count;

  assign error_count = {2'b00, rx_beat_err[0]} + {2'b00, rx_beat_err[1]} + {2'b00, rx_beat_err[2]} + {2'b00, rx_beat_err[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      count_lane_error <= 3'd0;
    end else begin
      beat_valid <= rx_beat_valid;
      count_lane_error <= rx_beat_valid ? error_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_beat_valid) begin
      beat_data <= rx_beat_data;
      beat_start <= rx_beat_start;
      beat_any_k <= |rx_beat_k;
      beat_is_shp <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SHP_BEAT);
      beat_is_sdp <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SDP_BEAT);
      beat_is_slc <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SLC_BEAT);
      beat_is_end <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, END_BEAT);
      beat_is_edb <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, EDB_BEAT);
      beat_is_com <= (rx_beat_k == 4'b0001) & (rx_beat_data[7:0] == COM)
                     & ((rx_beat_data[15:8] == TS1_ID) | (rx_beat_data[15:8] == TS2_ID))
                     & (rx_beat_data[31:24] == rx_beat_data[15:8]);
      // CRC-5 is checked a stage early to keep it off the command decode, and
      // a flagged symbol fails its copy whatever the CRC-5 says, because the
      // CRC-5 passes one damaged word in 32
      copy_first_good <= crc5_good(rx_beat_data[15:0]) & ~(|rx_beat_err[1:0]);
      copy_second_good <= crc5_good(rx_beat_data[31:16]) & ~(|rx_beat_err[3:2]);
    end
  end

  // framing
  frame_state_t      frame_state;
  frame_state_t      frame_next;
  logic [1:0]        header_index;
  logic [3:0][31:0]  header_word;
  logic [15:0]       header_crc;
  logic              header_is_data;
  logic [10:0]       frame_length;
  logic              frame_length_good;
  logic [8:0]        frame_beats;
  logic [8:0]        frame_write_beats;
  logic [8:0]        payload_count;
  logic [7:0]        ts_id;
  logic [1:0]        ts_gear;
  logic [15:0]       length_field;
  logic              dispatch;
  logic              header_step;
  logic              header_done;
  logic              header_broken;
  logic              payload_open;
  logic              payload_step;
  logic              payload_close;
  logic [1:0]        payload_close_kind;
  logic              lcmd_done;
  logic              ts_done;
  logic              beat_is_ts_body;

  assign header_is_data = header_word[0][4:0] == DATA_HEADER_TYPE;
  assign length_field = header_word[1][31:16];
  assign beat_is_ts_body = ~beat_any_k & (beat_data == {4{ts_id}});

  always_comb begin
    frame_next = frame_state;
    dispatch = 1'b0;
    header_step = 1'b0;
    header_done = 1'b0;
    header_broken = 1'b0;
    payload_open = 1'b0;
    payload_step = 1'b0;
    payload_close = 1'b0;
    payload_close_kind = END_CUT;
    lcmd_done = 1'b0;
    ts_done = 1'b0;

    case (frame_state)
      FRAME_IDLE: begin
        dispatch = beat_valid;
      end

      FRAME_HEADER: begin
        if (beat_valid) begin
          if (beat_start) begin
            dispatch = 1'b1;
          end else if (beat_any_k) begin
            header_done = 1'b1;
            header_broken = 1'b1;
            dispatch = 1'b1;
          end else begin
            header_step = 1'b1;
            if (header_index == 2'd3) begin
              header_done = 1'b1;
              if (header_is_data) begin
                frame_next = FRAME_SDP_WAIT;
              end else begin
                frame_next = FRAME_IDLE;
              end
            end
          end
        end
      end

      FRAME_SDP_WAIT: begin
        if (beat_valid & beat_start) begin
          payload_close = 1'b1;
          dispatch = beat_valid;
          frame_next = FRAME_IDLE;
        end else if (beat_valid) begin
          payload_close = ~(beat_is_sdp & frame_length_good);
          payload_close_kind = END_FRAMING;
          if (beat_is_sdp & frame_length_good) begin
            payload_open = 1'b1;
            frame_next = FRAME_PAYLOAD;
          end else if (beat_is_sdp) begin
            frame_next = FRAME_DISCARD;
          end else begin
            dispatch = 1'b1;
          end
        end
      end

      FRAME_PAYLOAD: begin
        if (beat_valid & beat_start) begin
          payload_close = 1'b1;
          dispatch = beat_valid;
          frame_next = FRAME_IDLE;
        end else if (beat_valid) begin
          if (beat_is_end & (payload_count == frame_beats)) begin
            payload_close = 1'b1;
            payload_close_kind = END_GOOD;
            frame_next = FRAME_IDLE;
          end else if (beat_is_edb) begin
            payload_close = 1'b1;
            payload_close_kind = END_ABORT;
            frame_next = FRAME_IDLE;
          end else if (beat_any_k) begin
            payload_close = 1'b1;
            payload_close_kind = END_FRAMING;
            dispatch = 1'b1;
          end else if (payload_count == frame_beats) begin
            payload_close = 1'b1;
            payload_close_kind = END_FRAMING;
            frame_next = FRAME_DISCARD;
          end else begin
            payload_step = 1'b1;
          end
        end
      end

      FRAME_DISCARD: begin
        dispatch = beat_valid & (beat_start | beat_any_k);
      end

      FRAME_LCMD: begin
        if (beat_valid) begin
          lcmd_done = ~beat_start;
          if (beat_start | beat_any_k) begin
            dispatch = 1'b1;
          end else begin
            frame_next = FRAME_IDLE;
          end
        end
      end

      FRAME_TS: begin
        if (beat_valid) begin
          if (~beat_start & beat_is_ts_body) begin
            ts_done = 1'b1;
            frame_next = FRAME_IDLE;
          end else begin
            dispatch = 1'b1;
          end
        end
      end

      default: begin
        frame_next = FRAME_IDLE;
      end
    endcase

    if (dispatch) begin
      if (beat_is_shp) begin
        frame_next = FRAME_HEADER;
      end else if (beat_is_sdp) begin
        frame_next = FRAME_DISCARD;
      end else if (beat_is_slc) begin
        frame_next = FRAME_LCMD;
      end else if (beat_is_com) begin
        frame_next = FRAME_TS;
      end else begin
        frame_next = FRAME_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
    end else begin
      frame_state <= frame_next;
    end
  end

  // header words and running CRC-16
  always_ff @(posedge clk) begin
    if (dispatch & beat_is_shp) begin
      header_index <= 2'd0;
      header_crc <= 16'hFFFF;
    end else if (header_step) begin
      header_index <= header_index + 2'd1;
      header_word[header_index] <= beat_data;
      header_crc <= crc16_next(header_crc, beat_data);
    end
  end

  always_ff @(posedge clk) begin
    if (header_step & (header_index == 2'd3)) begin
      frame_length <= length_field[10:0];
      frame_length_good <= length_field <= MAX_PAYLOAD;
      frame_beats <= 9'((length_field[10:0] + 11'd7) >> 2);
      frame_write_beats <= 9'((length_field[10:0] + 11'd3) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (payload_open) begin
      payload_count <= 9'd0;
    end else if (payload_step) begin
      payload_count <= payload_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch & beat_is_com) begin
      ts_id <= beat_data[15:8];
      ts_gear <= beat_data[17:16];
    end
  end

  // events into the check stage
  logic        header_event;
  logic        header_good;
  logic        header_sequence_good;
  logic        header_data;
  logic        payload_beat_event;
  logic        payload_beat_write;
  logic        payload_beat_last;
  logic [31:0] payload_data;
  logic [31:0] payload_term;
  logic        payload_end_event;
  logic [1:0]  payload_end_kind;
  logic        lcmd_event;
  logic        lcmd_good;
  logic [10:0] lcmd_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_event <= 1'b0;
      payload_beat_event <= 1'b0;
      payload_end_event <= 1'b0;
      lcmd_event <= 1'b0;
      rx_ts1 <= 1'b0;
      rx_ts2 <= 1'b0;
      rx_ts_gear <= 2'd0;
    end else begin
      header_event <= header_done;
      payload_beat_event <= payload_step;
      payload_end_event <= payload_close;
      lcmd_event <= lcmd_done;
      rx_ts1 <= ts_done & (ts_id == TS1_ID);
      rx_ts2 <= ts_done & (ts_id == TS2_ID);
      if (ts_done) begin
        rx_ts_gear <= ts_gear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_done) begin
      header_good <= ~header_broken & ((header_crc ^ 16'hFFFF) == beat_data[15:0]) & copy_second_good;
      header_sequence_good <= beat_data[18:16] == rx_seq_accepted;
      header_data <= header_is_data;
    end
    if (payload_step) begin
      payload_beat_write <= payload_count < frame_write_beats;
      payload_beat_last <= payload_count == frame_beats - 9'd1;
      payload_data <= beat_data;
      payload_term <= crc32_apply(CRC32_WORD, {beat_data, 32'd0});
    end
    if (payload_close) begin
      payload_end_kind <= payload_close_kind;
    end
    if (lcmd_done) begin
      lcmd_good <= ~beat_any_k & (copy_first_good | copy_second_good);
      lcmd_word <= copy_first_good ? beat_data[10:0] : beat_data[26:16];
    end
  end

  // header decision
  logic       in_u0;
  logic       ignoring;
  logic       header_accept;
  logic       header_reject;
  logic [6:0] queue_count;
  logic [6:0] queue_used;
  logic       queue_full;
  logic [2:0] buffer_alloc_count;
  logic [2:0] buffers_held;
  logic       buffers_full;
  logic       lrty_received;
  logic [2:0] credits_outstanding;
  logic       credit_allow;

  assign in_u0 = link_u0 & ~link_recovery;
  assign queue_used = queue_count - rxq_read_pointer;
  assign buffers_held = buffer_alloc_count - rxb_release_count;

  // Room is taken from the previous cycle. Headers are at least five beats
  // apart and the upstream side only frees entries, so the flags can only
  // be pessimistic, and only for a partner that overruns its credits.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_full <= 1'b0;
      buffers_full <= 1'b0;
    end else begin
      queue_full <= queue_used[6];
      buffers_full <= buffers_held[2];
    end
  end

  assign header_accept = header_event & in_u0 & ~ignoring & header_good & header_sequence_good
                         & ~queue_full & ~(header_data & buffers_full);
  assign header_reject = header_event & in_u0 & ~ignoring & ~header_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_seq_accepted <= 3'd0;
      queue_count <= 7'd0;
      rxq_write_enable <= 1'b0;
      rxq_write_pointer <= 7'd0;
      link_error <= 1'b0;
      count_sequence <= 1'b0;
      count_header_crc <= 1'b0;
    end else begin
      rxq_write_enable <= header_accept;
      rxq_write_pointer <= rxq_write_pointer + {6'd0, rxq_write_enable};
      link_error <= header_event & in_u0 & ~ignoring & header_good & ~header_sequence_good;
      count_sequence <= header_event & in_u0 & ~ignoring & header_good & ~header_sequence_good;
      count_header_crc <= header_event & in_u0 & ~header_good;
      if (header_accept) begin
        rx_seq_accepted <= rx_seq_accepted + 3'd1;
        queue_count <= queue_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      rxq_write_address <= queue_count[5:0];
    end
  end

  // The header words serve as write data. The next header's DW0 overwrites
  // them on the edge that takes the write request at the earliest.
  assign rxq_write_data = header_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      lbad_req <= 1'b0;
      ignoring <= 1'b0;
    end else if (link_recovery) begin
      lbad_req <= 1'b0;
      ignoring <= 1'b0;
    end else begin
      if (header_reject) begin
        lbad_req <= 1'b1;
      end else if (lbad_ack) begin
        lbad_req <= 1'b0;
      end
      if (header_reject) begin
        ignoring <= 1'b1;
      end else if (lrty_received) begin
        ignoring <= 1'b0;
      end
    end
  end

  // payload buffer writes and CRC-32
  logic        payload_active;
  logic [1:0]  payload_buffer;
  logic [10:0] payload_length;
  logic [8:0]  payload_seen;
  logic [31:0] payload_low;
  logic [31:0] payload_crc;
  logic        payload_partial;
  logic        finish_pending;
  logic [31:0] finish_data;
  logic [31:0] finish_crc;
  logic        finish_padding_good;
  logic        check_pending;
  logic        payload_crc_good;
  logic [1:0]  end_delay;
  logic [1:0]  end_kind_first;
  logic [1:0]  end_kind_second;
  logic        payload_complete;
  logic        payload_bad;
  logic [10:0] payload_delivered;
  logic [10:0] payload_received;
  logic [31:0] finish_step;
  logic [31:0] padding_mask;

  assign payload_partial = payload_length[1:0] != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_alloc_count <= 3'd0;
    end else if (header_accept & header_data) begin
      buffer_alloc_count <= buffer_alloc_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept & header_data) begin
      payload_buffer <= buffer_alloc_count[1:0];
      payload_length <= frame_length;
      payload_seen <= 9'd0;
      payload_crc <= 32'hFFFFFFFF;
    end else if (payload_beat_event & payload_active) begin
      payload_seen <= payload_seen + 9'd1;
      if (~(payload_beat_last & payload_partial)) begin
        payload_crc <= crc32_apply(CRC32_WORD, {32'd0, payload_crc}) ^ payload_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rxb_write_enable <= 4'b0000;
    end else if (payload_beat_event & payload_active & payload_beat_write) begin
      rxb_write_enable <= 4'b0001 << payload_buffer;
    end else begin
      rxb_write_enable <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_beat_event & payload_active & payload_beat_write) begin
      rxb_write_address <= payload_seen[7:1];
      if (payload_seen[0]) begin
        rxb_write_data <= {payload_data, payload_low};
      end else begin
        rxb_write_data <= {32'd0, payload_data};
        payload_low <= payload_data;
      end
    end
  end

  // partial final word and residue check
  always_comb begin
    case (payload_length[1:0])
      2'd1: begin
        finish_step = crc32_apply(CRC32_ONE, {24'd0, finish_data[7:0], payload_crc});
        padding_mask = 32'hFFFFFF00;
      end
      2'd2: begin
        finish_step = crc32_apply(CRC32_TWO, {16'd0, finish_data[15:0], payload_crc});
        padding_mask = 32'hFFFF0000;
      end
      2'd3: begin
        finish_step = crc32_apply(CRC32_THREE, {8'd0, finish_data[23:0], payload_crc});
        padding_mask = 32'hFF000000;
      end
      default: begin
        finish_step = payload_crc;
        padding_mask = 32'h00000000;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      finish_pending <= payload_beat_event & payload_active & payload_beat_last;
      check_pending <= finish_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_beat_event & payload_active & payload_beat_last) begin
      finish_data <= payload_data;
    end
    if (finish_pending) begin
      finish_crc <= finish_step;
      finish_padding_good <= (finish_data & padding_mask) == 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept & header_data) begin
      payload_crc_good <= 1'b0;
    end else if (check_pending) begin
      payload_crc_good <= finish_padding_good & (finish_crc == CRC32_RESIDUE);
    end
  end

  // close, after the residue check
  always_ff @(posedge clk) begin
    if (reset) begin
      end_delay <= 2'b00;
    end else begin
      end_delay <= {end_delay[0], payload_end_event};
    end
  end

  always_ff @(posedge clk) begin
    end_kind_first <= payload_end_kind;
    end_kind_second <= end_kind_first;
  end

  assign payload_complete = end_delay[1] & payload_active;
  assign payload_bad = (end_kind_second != END_GOOD) | ~payload_crc_good;
  assign payload_received = {payload_seen, 2'b00};
  assign payload_delivered = (payload_received < payload_length) ? payload_received : payload_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_active <= 1'b0;
      rxb_filled_count <= 3'd0;
      count_payload_crc <= 1'b0;
    end else begin
      if (header_accept & header_data) begin
        payload_active <= 1'b1;
      end else if (payload_complete) begin
        payload_active <= 1'b0;
      end
      if (payload_complete) begin
        rxb_filled_count <= rxb_filled_count + 3'd1;
      end
      count_payload_crc <= payload_complete & payload_bad & (end_kind_second != END_CUT);
    end
  end

  always_ff @(posedge clk) begin
    if (payload_complete) begin
      rxb_length[payload_buffer] <= payload_delivered;
      rxb_bad[payload_buffer] <= payload_bad;
    end
  end

  // link commands
  logic [1:0]       lcmd_class;
  logic [1:0]       lcmd_type;
  logic             lcmd_forward;
  logic             lcmd_push;
  logic             lcmd_pop;
  logic [2:0]       lcmd_count;
  logic [2:0]       lcmd_slot;
  logic [3:0][10:0] lcmd_queue;

  assign lcmd_class = lcmd_word[10:9];
  assign lcmd_type = lcmd_word[8:7];
  assign lcmd_forward = (lcmd_class == 2'd0) | ((lcmd_class == 2'd2) & ((lcmd_type == 2'd0) | (lcmd_type == 2'd3)));
  assign lrty_received = lcmd_event & lcmd_good & (lcmd_class == 2'd0) & (lcmd_type == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      lcmd_received <= 1'b0;
      count_lcmd_crc <= 1'b0;
      rx_lgo_valid <= 1'b0;
      rx_lgo <= 2'd0;
      rx_lau <= 1'b0;
      rx_lxu <= 1'b0;
      rx_lpma <= 1'b0;
    end else begin
      lcmd_received <= lcmd_event & lcmd_good;
      count_lcmd_crc <= lcmd_event & ~lcmd_good;
      rx_lgo_valid <= lcmd_event & lcmd_good & (lcmd_class == 2'd1) & (lcmd_type == 2'd0);
      rx_lau <= lcmd_event & lcmd_good & (lcmd_class == 2'd1) & (lcmd_type == 2'd1);
      rx_lxu <= lcmd_event & lcmd_good & (lcmd_class == 2'd1) & (lcmd_type == 2'd2);
      rx_lpma <= lcmd_event & lcmd_good & (lcmd_class == 2'd1) & (lcmd_type == 2'd3);
      if (lcmd_event) begin
        rx_lgo <= lcmd_word[1:0];
      end
    end
  end

  // A command that finds the queue full is dropped. Commands arrive at most
  // one a set, and the transmit side can take one every cycle.
  assign lcmd_pop = rx_lcmd_req & rx_lcmd_ack;
  assign lcmd_push = lcmd_event & lcmd_good & lcmd_forward & ((lcmd_count != 3'd4) | lcmd_pop);
  assign lcmd_slot = lcmd_count - {2'd0, lcmd_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      lcmd_count <= 3'd0;
      rx_lcmd_req <= 1'b0;
    end else begin
      lcmd_count <= lcmd_slot + {2'd0, lcmd_push};
      rx_lcmd_req <= (lcmd_slot != 3'd0) | lcmd_push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lcmd_queue <= '0;
    end else begin
      if (lcmd_pop) begin
        lcmd_queue[2:0] <= lcmd_queue[3:1];
      end
      if (lcmd_push) begin
        lcmd_queue[lcmd_slot[1:0]] <= lcmd_word;
      end
    end
  end

  assign rx_lcmd = lcmd_queue[0];

`ifndef SYNTHESIS
  // the specification bounds the arrivals so that this never happens
  always_ff @(posedge clk) begin
    if (!reset && lcmd_event && lcmd_good && lcmd_forward && !lcmd_push) begin
      $fatal(1, "link command dropped at the full receive command queue");
    end
  end
`endif

  // receive credits
  // The decision is registered and taken at most every other cycle, so a
  // grant always sees the counts that the previous grant left.
  logic       credit_ready;
  logic       credit_room;
  logic [7:0] credit_queue_sum;
  logic [3:0] credit_token_sum;

  assign credit_token_sum = {1'b0, credits_outstanding} + {1'b0, buffers_held};
  assign credit_queue_sum = {1'b0, queue_used} + {5'd0, credits_outstanding};
  assign credit_room = (credit_token_sum < 4'd4) & (credit_queue_sum < 8'd64);
  assign credit_allow = credit_ready & in_u0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ready <= 1'b0;
      credits_outstanding <= 3'd0;
      lcrd_allow_count <= 3'd0;
    end else if (link_recovery) begin
      credit_ready <= 1'b0;
      credits_outstanding <= 3'd0;
      lcrd_allow_count <= lcrd_sent_count;
    end else begin
      credit_ready <= in_u0 & credit_room & ~credit_allow;
      credits_outstanding <= credits_outstanding + {2'd0, credit_allow}
                             - {2'd0, header_accept & (credits_outstanding != 3'd0)};
      if (credit_allow) begin
        lcrd_allow_count <= lcrd_allow_count + 3'd1;
      end
    end
  end

  // busy flag for the RX and BUF gates
  // A held payload buffer keeps the region awake, because its release
  // arrives from the BUF region as a count that only a clocked RX can see.
  logic activity;

  assign activity = rx_beat_valid | beat_valid
                    | (frame_state == FRAME_SDP_WAIT) | (frame_state == FRAME_PAYLOAD)
                    | header_event | payload_beat_event | payload_end_event | lcmd_event
                    | payload_active | finish_pending | check_pending | (|end_delay)
                    | rxq_write_enable | (|rxb_write_enable)
                    | rx_lcmd_req | lbad_req
                    | rx_ts1 | rx_ts2 | rx_lgo_valid | rx_lau | rx_lxu | rx_lpma | lcmd_received | link_error
                    | count_header_crc | count_payload_crc | count_lcmd_crc | count_sequence
                    | (link_u0 & ((credit_token_sum != 4'd4) | (buffers_held != 3'd0))) | credit_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_busy <= 1'b0;
    end else begin
      rx_busy <= activity;
    end
  end

  assign rx_credits_outstanding = credits_outstanding;

endmodule

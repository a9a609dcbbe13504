package ssic_pkg;

  // control symbols
  localparam logic [7:0] SHP = 8'hFB;
  localparam logic [7:0] SDP = 8'h5C;
  localparam logic [7:0] EDB = 8'h7C;
  localparam logic [7:0] SLC = 8'hDC;
  localparam logic [7:0] END = 8'hFD;
  localparam logic [7:0] EPF = 8'hF7;
  localparam logic [7:0] COM = 8'hBC;
  localparam logic [7:0] FLR = 8'h1C;

  localparam logic [7:0] TS1_ID = 8'h4A;
  localparam logic [7:0] TS2_ID = 8'h45;
  localparam logic [4:0] DATA_HEADER_TYPE = 5'b01000;

  // a symbol is {k flag, byte}
  typedef logic [8:0] symbol_t;

  // faults on the four places of a framing set, two bits a place, symbol 0 in bits [1:0]
  localparam int SYMBOL_WRONG_CODE = 1;
  localparam int SYMBOL_K_CLEAR = 2;
  localparam int SYMBOL_ERROR = 3;

  function automatic int set_fault(input int place, input int way);
    return way << (2 * place);
  endfunction

  function automatic int place_fault(input int faults, input int place);
    return (faults >> (2 * place)) & 3;
  endfunction

  function automatic int places_out(input int faults);
    int count;
    count = 0;
    for (int place = 0; place < 4; place++) begin
      if (place_fault(faults, place) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int error_flags(input int faults);
    int count;
    count = 0;
    for (int place = 0; place < 4; place++) begin
      if (place_fault(faults, place) == SYMBOL_ERROR) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit set_taken(input int faults);
    return places_out(faults) <= 1;
  endfunction

  // another kind's code, or the kind's own code in place of EPF
  function automatic logic [7:0] wrong_code(input logic [7:0] code, input int place);
    if (place == 3) begin
      return code;
    end
    case (code)
      SHP: return SDP;
      SDP: return END;
      END: return EDB;
      EDB: return SLC;
      default: return SHP;
    endcase
  endfunction

  // link command classes and types as {class, type}
  localparam logic [3:0] LC_LGOOD = 4'b0000;
  localparam logic [3:0] LC_LCRD = 4'b0001;
  localparam logic [3:0] LC_LRTY = 4'b0010;
  localparam logic [3:0] LC_LBAD = 4'b0011;
  localparam logic [3:0] LC_LGO = 4'b0100;
  localparam logic [3:0] LC_LAU = 4'b0101;
  localparam logic [3:0] LC_LXU = 4'b0110;
  localparam logic [3:0] LC_LPMA = 4'b0111;
  localparam logic [3:0] LC_LUP = 4'b1000;
  localparam logic [3:0] LC_LDN = 4'b1011;

  function automatic symbol_t k_symbol(input logic [7:0] value);
    return {1'b1, value};
  endfunction

  function automatic symbol_t d_symbol(input logic [7:0] value);
    return {1'b0, value};
  endfunction

  // crc engines, register held reflected as in the reference model
  function automatic logic [4:0] crc5(input logic [10:0] value);
    logic [4:0] state;
    logic feedback;
    state = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = state[0] ^ value[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 5'h14;
      end
    end
    return ~state;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] state, input logic [7:0] value);
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = state[0] ^ value[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 16'hD008;
      end
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] value);
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = state[0] ^ value[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 32'hEDB88320;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] header_crc16(input logic [95:0] dwords);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < 12; i++) begin
      state = crc16_byte(state, dwords[8*i +: 8]);
    end
    return ~state;
  endfunction

  function automatic logic [15:0] protect11(input logic [10:0] value);
    return {crc5(value), value};
  endfunction

  function automatic logic check11(input logic [15:0] word);
    return protect11(word[10:0]) == word;
  endfunction

  function automatic logic [10:0] lcmd_value(input logic [3:0] class_type, input logic [3:0] subtype);
    return {class_type, 3'b000, subtype};
  endfunction

  function automatic logic [15:0] lcmd_word(input logic [3:0] class_type, input logic [3:0] subtype);
    return protect11(lcmd_value(class_type, subtype));
  endfunction

  function automatic logic [127:0] header_record(input logic [95:0] dwords, input logic [2:0] sequence_number);
    return {protect11({8'h00, sequence_number}), header_crc16(dwords), dwords};
  endfunction

  function automatic logic is_data_header(input logic [95:0] dwords);
    return dwords[4:0] == DATA_HEADER_TYPE;
  endfunction

  function automatic int header_length(input logic [95:0] dwords);
    return int'(dwords[63:48]);
  endfunction

  // scrambler: key bit i is register bit 15 before the i-th shift
  function automatic logic [7:0] scrambler_key(ref logic [15:0] state);
    logic [7:0] key;
    logic msb;
    for (int i = 0; i < 8; i++) begin
      msb = state[15];
      key[i] = msb;
      state = state << 1;
      if (msb) begin
        state = state ^ 16'h0039;
      end
    end
    return key;
  endfunction

  function automatic string lcmd_name(input logic [10:0] value);
    case (value[10:7])
      LC_LGOOD: return $sformatf("LGOOD_%0d", value[2:0]);
      LC_LCRD: return $sformatf("LCRD_%c", 8'h41 + value[1:0]);
      LC_LRTY: return "LRTY";
      LC_LBAD: return "LBAD";
      LC_LGO: return $sformatf("LGO_U%0d", value[1:0]);
      LC_LAU: return "LAU";
      LC_LXU: return "LXU";
      LC_LPMA: return "LPMA";
      LC_LUP: return "LUP";
      LC_LDN: return "LDN";
      default: return $sformatf("unknown 0x%03h", value);
    endcase
  endfunction

  // one packet as the upstream channels and the scoreboards see it
  class ssic_packet;
    int id;
    logic [95:0] dwords;
    logic [31:0] ignored;
    byte unsigned payload[$];
    logic [2:0] sequence_number;

    // faults to inject on the first transmission only
    bit bad_crc16;
    bit bad_crc5;
    bit bad_crc32;
    bit abort;
    int cut_at;
    int k_symbol_at;
    int header_k_symbol_at;
    int shp_fault;
    int sdp_fault;
    int end_fault;
    int end_moved;
    int sent_epoch;

    // outcome seen at the receiver
    bit was_cut;
    bit bad_payload_sent;
    bit expect_bad;
    bit may_be_bad;
    int intact_bytes;
    int exact_bytes;
    realtime accepted_at;

    function new(int id_value);
      id = id_value;
      cut_at = -1;
      k_symbol_at = -1;
      header_k_symbol_at = -1;
      sent_epoch = -1;
      intact_bytes = 0;
      exact_bytes = -1;
    endfunction

    function bit is_data();
      return is_data_header(dwords);
    endfunction

    function int length();
      return is_data() ? header_length(dwords) : 0;
    endfunction

    function logic [127:0] record();
      return header_record(dwords, sequence_number);
    endfunction

    function logic [31:0] payload_crc();
      logic [31:0] state;
      state = 32'hFFFF_FFFF;
      foreach (payload[i]) begin
        state = crc32_byte(state, payload[i]);
      end
      return ~state;
    endfunction
  endclass

  function automatic ssic_packet make_packet(input int id_value, input bit data, input int length);
    ssic_packet packet;
    logic [4:0] header_type;
    packet = new(id_value);
    packet.dwords = {$urandom, $urandom, $urandom};
    packet.ignored = $urandom;
    if (data) begin
      packet.dwords[4:0] = DATA_HEADER_TYPE;
      packet.dwords[63:48] = 16'(length);
      for (int i = 0; i < length; i++) begin
        packet.payload.push_back(8'($urandom));
      end
    end else begin
      header_type = 5'($urandom_range(0, 2)) << 2;
      if (header_type == 5'b01000) begin
        header_type = 5'b01100;
      end
      packet.dwords[4:0] = header_type;
    end
    return packet;
  endfunction

endpackage

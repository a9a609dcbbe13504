--- a/tb/ssic_pkg.sv
+++ b/tb/ssic_pkg.sv
@@ -17,6 +17,59 @@
   // a symbol is {k flag, byte}
   typedef logic [8:0] symbol_t;
 
+  // faults on the four places of a framing set, two bits a place, symbol 0 in bits [1:0]
+  localparam int SYMBOL_WRONG_CODE = 1;
+  localparam int SYMBOL_K_CLEAR = 2;
+  localparam int SYMBOL_ERROR = 3;
+
+  function automatic int set_fault(input int place, input int way);
+    return way << (2 * place);
+  endfunction
+
+  function automatic int place_fault(input int faults, input int place);
+    return (faults >> (2 * place)) & 3;
+  endfunction
+
+  function automatic int places_out(input int faults);
+    int count;
+    count = 0;
+    for (int place = 0; place < 4; place++) begin
+      if (place_fault(faults, place) != 0) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int error_flags(input int faults);
+    int count;
+    count = 0;
+    for (int place = 0; place < 4; place++) begin
+      if (place_fault(faults, place) == SYMBOL_ERROR) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic bit set_taken(input int faults);
+    return places_out(faults) <= 1;
+  endfunction
+
+  // another kind's code, or the kind's own code in place of EPF
+  function automatic logic [7:0] wrong_code(input logic [7:0] code, input int place);
+    if (place == 3) begin
+      return code;
+    end
+    case (code)
+      SHP: return SDP;
+      SDP: return END;
+      END: return EDB;
+      EDB: return SLC;
+      default: return SHP;
+    endcase
+  endfunction
+
   // link command classes and types as {class, type}
   localparam logic [3:0] LC_LGOOD = 4'b0000;
   localparam logic [3:0] LC_LCRD = 4'b0001;
@@ -159,6 +212,11 @@
     bit abort;
     int cut_at;
     int k_symbol_at;
+    int header_k_symbol_at;
+    int shp_fault;
+    int sdp_fault;
+    int end_fault;
+    int end_moved;
     int sent_epoch;
 
     // outcome seen at the receiver
@@ -174,6 +232,7 @@
       id = id_value;
       cut_at = -1;
       k_symbol_at = -1;
+      header_k_symbol_at = -1;
       sent_epoch = -1;
       intact_bytes = 0;
       exact_bytes = -1;
--- a/tb/ssic_partner.sv
+++ b/tb/ssic_partner.sv
@@ -89,6 +89,7 @@
   int lcmd_run = 0;
   int lcmd_run_max = 0;
   bit [3:0] burst_starting = 4'b0000;
+  int symbol_faults_sent = 0;
 
   // scoreboard queues
   ssic_packet send_queue[$];
@@ -143,6 +144,13 @@
   } lcmd_entry_t;
   lcmd_entry_t lcmd_queue[$];
 
+  // set faults for the next link commands of each class and type, in order
+  typedef struct {
+    logic [3:0] class_type;
+    int faults;
+  } lcmd_framing_t;
+  lcmd_framing_t lcmd_framing[$];
+
   // receive link layer state
   logic [2:0] rx_expected = 3'd0;
   bit ignore_headers = 0;
@@ -183,10 +191,22 @@
   int extra_word_parity = -1;
   int frame_extra_lane = -1;
   int frame_extra_parity = -1;
+  int ahead_word_lane = -1;
+  int ahead_word_lcmd = -1;
+  int frame_lcmd_class = -1;
   int burst_words = 0;
   ssic_packet frame_packet;
   bit frame_is_packet = 0;
 
+  // symbols of the frame that reach the receiver out of place, in frame order
+  typedef struct {
+    int index;
+    int way;
+    logic [7:0] code;
+    logic [7:0] substitute;
+  } symbol_fault_t;
+  symbol_fault_t frame_faults[$];
+
   // word timeline of the transmit lanes
   localparam int RING = 128;
   logic ring_burst[RING];
@@ -223,6 +243,7 @@
       mark_cut(frame_packet, frame_set);
     end
     frame.delete();
+    frame_faults.delete();
     frame_is_packet = 0;
     frame_mark_set = -1;
     frame_cut_set = -1;
@@ -391,18 +412,33 @@
 
   // frame building
 
-  function automatic void push_lcmd_frame(input logic [10:0] value, input int fault);
+  function automatic void fault_set(input logic [7:0] code, input int faults);
+    symbol_fault_t fault;
+    for (int place = 0; place < 4; place++) begin
+      fault.way = place_fault(faults, place);
+      if (fault.way != 0) begin
+        fault.index = frame.size() + place;
+        fault.code = place == 3 ? EPF : code;
+        fault.substitute = wrong_code(code, place);
+        frame_faults.push_back(fault);
+      end
+    end
+  endfunction
+
+  function automatic void push_lcmd_frame(input logic [10:0] value, input int fault, input int framing = 0);
     logic [15:0] word;
     logic [15:0] first;
     logic [15:0] second;
     word = protect11(value);
-    first = fault >= 1 ? word ^ 16'h0800 : word;
-    second = fault >= 2 ? word ^ 16'h1000 : word;
+    first = fault == 1 || fault == 2 ? word ^ 16'h0800 : word;
+    second = fault == 2 ? word ^ 16'h1000 : word;
+    fault_set(SLC, framing);
     frame.push_back(k_symbol(SLC));
     frame.push_back(k_symbol(SLC));
     frame.push_back(k_symbol(SLC));
     frame.push_back(k_symbol(EPF));
-    frame.push_back(d_symbol(first[7:0]));
+    // fault 3 leaves both copies good but puts a K symbol in the word beat
+    frame.push_back(fault == 3 ? k_symbol(EPF) : d_symbol(first[7:0]));
     frame.push_back(d_symbol(first[15:8]));
     frame.push_back(d_symbol(second[7:0]));
     frame.push_back(d_symbol(second[15:8]));
@@ -430,12 +466,15 @@
     if (first_time && packet.bad_crc5) begin
       record[124] = ~record[124];
     end
+    if (first_time) begin
+      fault_set(SHP, packet.shp_fault);
+    end
     frame.push_back(k_symbol(SHP));
     frame.push_back(k_symbol(SHP));
     frame.push_back(k_symbol(SHP));
     frame.push_back(k_symbol(EPF));
     for (int i = 0; i < 16; i++) begin
-      frame.push_back(d_symbol(record[8*i +: 8]));
+      frame.push_back(first_time && i == packet.header_k_symbol_at ? k_symbol(EPF) : d_symbol(record[8*i +: 8]));
     end
     frame_mark_set = 2;
     frame_mark_sequence = packet.sequence_number;
@@ -454,6 +493,9 @@
       length = packet.length();
       start = frame.size();
       frame_payload_start = start;
+      if (first_time) begin
+        fault_set(SDP, packet.sdp_fault);
+      end
       frame.push_back(k_symbol(SDP));
       frame.push_back(k_symbol(SDP));
       frame.push_back(k_symbol(SDP));
@@ -478,6 +520,16 @@
       while (frame.size() % 4 != 0) begin
         frame.push_back(d_symbol(8'h00));
       end
+      // an END moved by whole beats, late behind logical idle or early over the last CRC beat
+      for (int i = 0; first_time && i < 4 * packet.end_moved; i++) begin
+        frame.push_back(d_symbol(8'h00));
+      end
+      for (int i = 0; first_time && i < -4 * packet.end_moved; i++) begin
+        void'(frame.pop_back());
+      end
+      if (first_time) begin
+        fault_set(packet.abort ? EDB : END, packet.end_fault);
+      end
       for (int i = 0; i < 3; i++) begin
         frame.push_back(k_symbol(first_time && packet.abort ? EDB : END));
       end
@@ -504,10 +556,26 @@
         packet.intact_bytes = packet.length();
         packet.exact_bytes = packet.length();
       end
+      // a payload start or end that is no set is a framing error, with the bytes that arrived before it
+      if (!set_taken(packet.end_fault) || packet.end_moved != 0) begin
+        packet.bad_payload_sent = 1;
+        packet.intact_bytes = packet.length();
+        packet.exact_bytes = packet.length();
+      end
+      if (!set_taken(packet.sdp_fault)) begin
+        packet.bad_payload_sent = 1;
+        packet.intact_bytes = 0;
+        packet.exact_bytes = 0;
+      end
       packet.bad_crc16 = 0;
       packet.bad_crc5 = 0;
       packet.bad_crc32 = 0;
       packet.abort = 0;
+      packet.shp_fault = 0;
+      packet.sdp_fault = 0;
+      packet.end_fault = 0;
+      packet.end_moved = 0;
+      packet.header_k_symbol_at = -1;
     end
   endfunction
 
@@ -530,6 +598,8 @@
   function automatic void build_frame();
     ssic_packet packet;
     frame.delete();
+    frame_faults.delete();
+    frame_lcmd_class = -1;
     frame_set = 0;
     frame_mark_set = -1;
     frame_cut_set = -1;
@@ -565,15 +635,21 @@
     // link commands first, in order unless a delay holds one back
     if (lcmd_ready() >= 0) begin
       lcmd_entry_t entry;
+      int framing;
       entry = lcmd_queue[lcmd_ready()];
       lcmd_queue.delete(lcmd_ready());
+      framing = 0;
+      if (lcmd_framing.size() > 0 && lcmd_framing[0].class_type == entry.value[10:7]) begin
+        framing = lcmd_framing.pop_front().faults;
+      end
       if (entry.value[10:7] == LC_LRTY) begin
         replay_after_lrty = 0;
       end
       if (entry.value[10:7] == LC_LPMA && pm_state == P_WAIT_ANSWER) begin
         pm_state = P_ENTER;
       end
-      push_lcmd_frame(entry.value, entry.fault);
+      push_lcmd_frame(entry.value, entry.fault, framing);
+      frame_lcmd_class = int'(entry.value[10:7]);
       if (trace) begin
         note($sformatf("sending %s", lcmd_name(entry.value)));
       end
@@ -684,6 +760,45 @@
     ring_mark[index] = 0;
   endfunction
 
+  // each fault is checked against the symbol that it replaces, so that it lands on the set and place meant
+  function automatic void apply_faults(input int index, input symbol_t symbols[8], input logic [7:0] keys[8]);
+    symbol_fault_t fault;
+    int base;
+    int symbol;
+    int lane;
+    int slot;
+    base = 8 * (frame_set - 1);
+    while (frame_faults.size() > 0 && frame_faults[0].index < base + 8) begin
+      fault = frame_faults.pop_front();
+      symbol = fault.index - base;
+      if (symbol < 0 || symbols[symbol] != k_symbol(fault.code)) begin
+        fail($sformatf("set fault at frame symbol %0d of set %0d misses its symbol %02h", fault.index, frame_set - 1,
+                       fault.code));
+      end
+      lane = symbol % 4;
+      slot = symbol / 4;
+      case (fault.way)
+        SYMBOL_WRONG_CODE: ring_data[index][lane][8*slot +: 8] = fault.substitute;
+        SYMBOL_K_CLEAR: begin
+          // sent scrambled, so that the receiver descrambles it back to the right code and only the K flag is wrong
+          ring_data[index][lane][8*slot +: 8] = fault.code ^ keys[symbol];
+          ring_ctrl[index][lane][slot] = 1'b0;
+        end
+        default: ring_err[index][lane][slot] = 1'b1;
+      endcase
+      symbol_faults_sent++;
+    end
+  endfunction
+
+  // the next frame is built a word early, to see whether the extra word goes ahead of it
+  function automatic bit ahead_word_due();
+    if (ahead_word_lane < 0 || frame.size() > 0 || link_state != L_U0) begin
+      return 0;
+    end
+    build_frame();
+    return ahead_word_lcmd < 0 ? frame_is_packet : frame_lcmd_class == ahead_word_lcmd;
+  endfunction
+
   function automatic void produce_word();
     int index;
     symbol_t symbols[8];
@@ -691,6 +806,7 @@
     int lose_lane;
     bit flagged;
     logic [7:0] key;
+    logic [7:0] keys[8];
     bit lcmd_set;
     index = int'(produced % RING);
     produced++;
@@ -754,6 +870,12 @@
           framer_count = 1;
         end else if (filler_percent > 0 && $urandom_range(0, 99) < filler_percent && frame.size() > 0) begin
           put_word(index, 1'b1, FLR, FLR, 2'b11);
+        end else if (ahead_word_due()) begin
+          put_word(index, 1'b1, FLR, FLR, 2'b11);
+          ring_data[index][ahead_word_lane] = 16'h5A5A;
+          ring_ctrl[index][ahead_word_lane] = 2'b00;
+          ring_err[index][ahead_word_lane] = 2'b11;
+          ahead_word_lane = -1;
         end else if (frame_extra_lane >= 0 && frame_is_packet && frame_set == 1 && frame.size() > 0) begin
           // a filler word with both symbols corrupted, which that lane can only take as data, placed on a word
           // count of the parity asked for after one plain filler word where needed
@@ -770,6 +892,7 @@
           ring_mark[index] = mark;
           for (int i = 0; i < 8; i++) begin
             key = scrambler_key(tx_lfsr);
+            keys[i] = key;
             if (!symbols[i][8]) begin
               symbols[i][7:0] = symbols[i][7:0] ^ key;
             end
@@ -779,6 +902,7 @@
             ring_ctrl[index][lane] = {symbols[lane + 4][8], symbols[lane][8]};
             ring_err[index][lane] = flagged ? 2'b11 : 2'b00;
           end
+          apply_faults(index, symbols, keys);
           // a data word that arrives as filler, so that lane loses a word
           if (lose_lane >= 0) begin
             ring_data[index][lose_lane] = {FLR, FLR};
@@ -1871,6 +1995,13 @@
     queue_lcmd(value, fault, 0ns);
   endfunction
 
+  function automatic void fault_lcmd(input logic [3:0] class_type, input int faults);
+    lcmd_framing_t entry;
+    entry.class_type = class_type;
+    entry.faults = faults;
+    lcmd_framing.push_back(entry);
+  endfunction
+
   // packets that a fault at the peer's receiver may damage: any delivered byte may be wrong
   function automatic void expose_in_flight();
     ssic_packet packets[$];
@@ -1935,6 +2066,12 @@
     lose_word_lane = lane;
   endfunction
 
+  // a corrupted filler word on one lane just ahead of the next header, or of the next link command of a class and type
+  function automatic void extra_word_ahead(input int lane, input int class_type = -1);
+    ahead_word_lane = lane;
+    ahead_word_lcmd = class_type;
+  endfunction
+
   function automatic void extra_word(input int lane, input int parity = -1);
     extra_word_lane = lane;
     extra_word_parity = parity;
--- a/tb/galliwasp_tb.sv
+++ b/tb/galliwasp_tb.sv
@@ -923,6 +923,7 @@
   task automatic run_crc_errors();
     ssic_packet packet;
     int lbad;
+    int sent;
     bring_up();
     partner.allow_lbad = 1;
 
@@ -990,6 +991,36 @@
     end
     counters_expected[C_LRTY] += 1;
 
+    // the two headers behind the bad one reach the block before the LRTY, so both are ignored and the bad one is
+    // counted without an answer
+    step = "headers with one symbol out of place during the wait for LRTY";
+    lbad = partner.lbad_received;
+    sent = partner.headers_sent;
+    packet = queue_rx(0, 0);
+    packet.bad_crc16 = 1;
+    packet = queue_rx(0, 0);
+    packet.shp_fault = single_fault(5);
+    packet = queue_rx(0, 0);
+    packet.shp_fault = single_fault(6);
+    packet.bad_crc5 = 1;
+    for (int wait_cycles = 0; partner.lbad_received == lbad; wait_cycles++) begin
+      if (wait_cycles > 2000) begin
+        fail("no LBAD for a bad CRC-16");
+      end
+      cycles(1);
+    end
+    if (partner.headers_sent - sent != 3) begin
+      fail($sformatf("%0d of 3 headers sent before the LBAD arrived", partner.headers_sent - sent));
+    end
+    drain(20us);
+    if (partner.lbad_received != lbad + 1) begin
+      fail($sformatf("%0d LBAD received for two bad headers during one wait for LRTY, expected 1",
+                     partner.lbad_received - lbad));
+    end
+    counters_expected[C_HEADER_CRC] += 2;
+    counters_expected[C_LBAD] += 1;
+    check_counters();
+
     if (partner.recoveries != 1) begin
       fail($sformatf("%0d Recovery entries, expected none after bring-up", partner.recoveries - 1));
     end
@@ -1303,12 +1334,12 @@
     #(drive_offset);
     core_rst_n = 1'b1;
     reg_access_at(1, 0, ID, '0, value);
-    if (value !== 32'h55C1_0001) begin
+    if (value !== 32'h55C1_0002) begin
       fail($sformatf("ID reads %08h in the first access after reset", value));
     end
 
     step = "reset values";
-    reg_expect(ID, 32'h55C1_0001, '1);
+    reg_expect(ID, 32'h55C1_0002, '1);
     reg_expect(CONTROL, 32'h0000_000F, 32'h0000_000F);
     reg_expect(COMMAND, 32'h0, '1);
     reg_read(STATUS, value);
@@ -1326,7 +1357,7 @@
     reg_expect(8'h3C, 32'h0, '1);
     reg_expect(8'h60, 32'h0, '1);
     reg_expect(8'hFC, 32'h0, '1);
-    reg_expect(8'h01, 32'h55C1_0001, '1);
+    reg_expect(8'h01, 32'h55C1_0002, '1);
     reg_expect(8'h12, 32'd10000, '1);
 
     step = "link up with the partner";
@@ -1336,7 +1367,7 @@
 
     step = "access types";
     reg_write_value(ID, 32'hFFFF_FFFF);
-    reg_expect(ID, 32'h55C1_0001, '1);
+    reg_expect(ID, 32'h55C1_0002, '1);
     reg_write_value(STATUS, 32'hFFFF_FFFF);
     reg_expect(STATUS, 32'h0000_0002, 32'h0000_000F);
     reg_write_value(COMMAND, 32'h0000_0000);
@@ -1381,7 +1412,7 @@
     do begin
       @(negedge core_clk);
     end while (!reg_ack);
-    if (value !== 32'h55C1_0001 || reg_rdata[3:0] !== 4'hF) begin
+    if (value !== 32'h55C1_0002 || reg_rdata[3:0] !== 4'hF) begin
       fail($sformatf("back-to-back reads gave %08h and %08h", value, reg_rdata));
     end
     reg_last_rdata = reg_rdata;
@@ -1395,7 +1426,7 @@
     step = "register access during traffic";
     queue_both(16, 60, 0, 1024);
     for (int round = 0; round < 6; round++) begin
-      reg_expect(ID, 32'h55C1_0001, '1);
+      reg_expect(ID, 32'h55C1_0002, '1);
       reg_write_value(HIBERNATE_TICKS, 32'(round * 77 + 5));
       reg_expect(HIBERNATE_TICKS, 32'(round * 77 + 5), '1);
       reg_expect(STATUS, 32'h0000_0002, 32'h0000_000F);
@@ -1502,7 +1533,7 @@
     core_release_edge = core_edges;
     txd_ready_edge = -1;
     reg_access_at(1, 0, ID, '0, value);
-    if (value !== 32'h55C1_0001) begin
+    if (value !== 32'h55C1_0002) begin
       fail($sformatf("ID reads %08h in the first access after core reset", value));
     end
   endtask
@@ -2215,10 +2246,14 @@
     exchange(3);
     counters_expected[C_RECOVERY] += 1;
     check_idle_status();
+
+    framing_cases();
+    check_idle_status();
     finish();
   endtask
 
-  // the set read at a realignment is flagged, 8 symbols, and only a header whose content the slip damaged is retried
+  // the repaired lane's two symbols of the set read at a realignment are flagged, and only a header whose content
+  // the slip damaged is retried
   task automatic check_slip(input string kind, input int recoveries, input int lbads, input int expected_lbads);
     string state;
     if (lbads != expected_lbads || recoveries != 0) begin
@@ -2228,10 +2263,272 @@
     end
     counters_expected[C_HEADER_CRC] += expected_lbads;
     counters_expected[C_LBAD] += expected_lbads;
-    counters_expected[C_LANE] += 8;
+    counters_expected[C_LANE] += 2;
+    check_counters();
+  endtask
+
+  // set faults, counted as the partner is asked for them
+  int symbol_faults = 0;
+
+  function automatic int framing_fault(input int faults);
+    symbol_faults += places_out(faults);
+    counters_expected[C_LANE] += error_flags(faults);
+    return faults;
+  endfunction
+
+  // case i puts place i / 3 out of place, with a wrong code, the K flag clear or the error flag set as i % 3
+  function automatic int single_fault(input int index);
+    return framing_fault(set_fault(index / 3, index % 3 + SYMBOL_WRONG_CODE));
+  endfunction
+
+  // the six cases put each pair of places out of place, and each place in each way once
+  function automatic int double_fault(input int index);
+    int first_place[6] = '{0, 0, 0, 1, 1, 2};
+    int first_way[6] = '{1, 2, 3, 3, 1, 2};
+    int second_place[6] = '{1, 2, 3, 2, 3, 3};
+    int second_way[6] = '{2, 3, 1, 1, 2, 3};
+    return framing_fault(set_fault(first_place[index], first_way[index])
+                         | set_fault(second_place[index], second_way[index]));
+  endfunction
+
+  int framing_lbads;
+  int framing_bad_payloads;
+  int framing_recoveries;
+
+  task automatic check_framing();
+    if (partner.symbol_faults_sent != symbol_faults || partner.lcmd_framing.size() != 0) begin
+      fail($sformatf("%0d set faults sent, expected %0d, and %0d link command faults left", partner.symbol_faults_sent,
+                     symbol_faults, partner.lcmd_framing.size()));
+    end
+    if (partner.lbad_received != framing_lbads || rx_bad_payloads != framing_bad_payloads
+        || partner.recoveries != framing_recoveries) begin
+      fail($sformatf("%0d LBAD, %0d payloads with up_rxd_tuser and %0d Recovery entries, expected %0d, %0d and %0d",
+                     partner.lbad_received, rx_bad_payloads, partner.recoveries, framing_lbads, framing_bad_payloads,
+                     framing_recoveries));
+    end
     check_counters();
   endtask
 
+  // payload lengths that put the END set in either beat of its set
+  int framing_lengths[12] = '{0, 4, 5, 13, 64, 99, 100, 255, 256, 517, 1020, 1024};
+
+  task automatic framing_cases();
+    ssic_packet packet;
+    int accepted;
+    partner.allow_recovery = 0;
+    framing_lbads = partner.lbad_received;
+    framing_bad_payloads = rx_bad_payloads;
+    framing_recoveries = partner.recoveries;
+
+    step = "header start sets with one symbol out of place";
+    for (int i = 0; i < 12; i++) begin
+      packet = queue_rx(i % 2, framing_lengths[i]);
+      packet.shp_fault = single_fault(i);
+    end
+    drain(20us);
+    check_framing();
+
+    step = "payload start sets with one symbol out of place";
+    for (int i = 0; i < 12; i++) begin
+      packet = queue_rx(1, framing_lengths[i]);
+      packet.sdp_fault = single_fault(i);
+    end
+    drain(20us);
+    check_framing();
+
+    step = "payload end sets with one symbol out of place";
+    for (int i = 0; i < 12; i++) begin
+      packet = queue_rx(1, framing_lengths[11 - i]);
+      packet.end_fault = single_fault(i);
+    end
+    drain(20us);
+    check_framing();
+
+    step = "payload abort sets with one symbol out of place";
+    for (int i = 0; i < 12; i++) begin
+      packet = queue_rx(1, framing_lengths[i]);
+      packet.abort = 1;
+      packet.end_fault = single_fault(i);
+    end
+    drain(20us);
+    framing_bad_payloads += 12;
+    counters_expected[C_PAYLOAD_CRC] += 12;
+    check_framing();
+
+    // each header from the block is answered by LGOOD and then LCRD, so the faults alternate between the two
+    step = "link command start sets with one symbol out of place";
+    for (int i = 0; i < 12; i++) begin
+      partner.fault_lcmd(i % 2 ? LC_LCRD : LC_LGOOD, single_fault(i));
+    end
+    for (int i = 0; i < 6; i++) begin
+      void'(queue_tx(0, 0));
+    end
+    drain(20us);
+    check_framing();
+    check_idle_status();
+
+    step = "header start sets with one symbol out of place and a bad CRC";
+    for (int i = 0; i < 4; i++) begin
+      packet = queue_rx(i % 2, 40);
+      packet.shp_fault = single_fault(3 * i + i % 3);
+      packet.bad_crc16 = i < 2;
+      packet.bad_crc5 = i >= 2;
+      drain(20us);
+      framing_lbads++;
+      counters_expected[C_HEADER_CRC] += 1;
+      counters_expected[C_LBAD] += 1;
+      check_framing();
+    end
+
+    step = "header start sets with one symbol out of place and a K symbol in the header";
+    for (int i = 0; i < 2; i++) begin
+      packet = queue_rx(i, 40);
+      packet.shp_fault = single_fault(7 + 2 * i);
+      packet.header_k_symbol_at = 5 + 9 * i;
+      drain(20us);
+      framing_lbads++;
+      counters_expected[C_HEADER_CRC] += 1;
+      counters_expected[C_LBAD] += 1;
+      check_framing();
+    end
+
+    step = "payload sets with one symbol out of place and a bad CRC-32";
+    for (int i = 0; i < 12; i++) begin
+      packet = queue_rx(1, framing_lengths[i]);
+      packet.bad_crc32 = 1;
+      packet.abort = i % 3 == 2;
+      if (i % 3 == 0) begin
+        packet.sdp_fault = single_fault(3 * (i / 3) + (i / 3 + i % 3) % 3);
+      end else begin
+        packet.end_fault = single_fault(3 * (i / 3) + (i / 3 + i % 3) % 3);
+      end
+    end
+    drain(20us);
+    framing_bad_payloads += 12;
+    counters_expected[C_PAYLOAD_CRC] += 12;
+    check_framing();
+
+    step = "link command start sets with one symbol out of place and both copies bad";
+    for (int i = 0; i < 4; i++) begin
+      partner.fault_lcmd(LC_LDN, single_fault(3 * i + i % 3));
+      partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 2);
+    end
+    drain(20us);
+    counters_expected[C_LCMD_CRC] += 4;
+    check_framing();
+
+    step = "a command word beat with a K symbol";
+    partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 3);
+    partner.fault_lcmd(LC_LUP, single_fault(10));
+    partner.send_lcmd(lcmd_value(LC_LUP, 4'd0), 3);
+    drain(20us);
+    counters_expected[C_LCMD_CRC] += 2;
+    check_framing();
+
+    // the deskew drops the gained word and flags the repaired lane's symbols of the next set, so one framing
+    // symbol is out of place
+    step = "a gained word ahead of a header and ahead of an LGOOD";
+    partner.extra_word_ahead(2);
+    packet = queue_rx(1, 64);
+    drain(20us);
+    partner.extra_word_ahead(3, LC_LGOOD);
+    void'(queue_tx(0, 0));
+    void'(queue_tx(0, 0));
+    drain(20us);
+    counters_expected[C_LANE] += 4;
+    check_framing();
+
+    // the payload is delivered while its beats are still on the lanes, and the block's header is sent meanwhile,
+    // so that its LGOOD follows the END set
+    step = "a payload start set with two symbols out of place followed by an LGOOD";
+    packet = queue_rx(1, 1024);
+    packet.sdp_fault = double_fault(3);
+    wait (partner.frame_packet == packet);
+    wait (rx_bad_payloads > framing_bad_payloads);
+    if (partner.frame_packet != packet || !partner.frame_is_packet) begin
+      fail("the payload was not delivered before its END was sent");
+    end
+    accepted = partner.headers_accepted;
+    void'(queue_tx(0, 0));
+    wait (partner.headers_accepted > accepted);
+    if (partner.frame_packet != packet || !partner.frame_is_packet) begin
+      fail("the LGOOD was not queued while the payload was sent");
+    end
+    drain(20us);
+    framing_bad_payloads += 1;
+    counters_expected[C_PAYLOAD_CRC] += 1;
+    check_framing();
+
+    step = "a payload end set one beat late or early followed by a header";
+    for (int i = 0; i < 4; i++) begin
+      packet = queue_rx(1, framing_lengths[i + 4]);
+      packet.end_moved = i % 2 ? -1 : 1;
+      packet.end_fault = single_fault(5 * i % 12);
+      packet = queue_rx(0, 0);
+    end
+    drain(20us);
+    framing_bad_payloads += 4;
+    counters_expected[C_PAYLOAD_CRC] += 4;
+    check_framing();
+
+    step = "payload sets with two symbols out of place";
+    for (int i = 0; i < 6; i++) begin
+      packet = queue_rx(1, framing_lengths[2 * i]);
+      packet.sdp_fault = double_fault(i);
+      packet = queue_rx(1, framing_lengths[2 * i + 1]);
+      packet.end_fault = double_fault(i);
+    end
+    for (int i = 0; i < 2; i++) begin
+      packet = queue_rx(1, framing_lengths[i + 6]);
+      packet.abort = 1;
+      packet.end_fault = double_fault(5 * i);
+    end
+    drain(20us);
+    framing_bad_payloads += 14;
+    counters_expected[C_PAYLOAD_CRC] += 14;
+    check_framing();
+
+    step = "link command start sets with two symbols out of place and both copies bad";
+    for (int i = 0; i < 6; i++) begin
+      partner.fault_lcmd(LC_LDN, double_fault(i));
+      partner.send_lcmd(lcmd_value(LC_LDN, 4'd0), 2);
+    end
+    drain(20us);
+    check_framing();
+
+    // a lost header shows when the next one arrives with an unexpected sequence number
+    step = "header start sets with two symbols out of place";
+    partner.allow_recovery = 1;
+    for (int i = 0; i < 6; i++) begin
+      packet = queue_rx(i % 2, 300);
+      packet.shp_fault = double_fault(i);
+      void'(queue_rx(0, 0));
+      drain(20us);
+      framing_recoveries++;
+      counters_expected[C_RECOVERY] += 1;
+      counters_expected[C_SEQUENCE] += 1;
+      check_framing();
+    end
+
+    // a lost LGOOD shows when the next LGOOD arrives, and a lost LCRD when the next LCRD is out of letter order
+    step = "link command start sets with two symbols out of place";
+    partner.fault_lcmd(LC_LGOOD, double_fault(2));
+    void'(queue_tx(0, 0));
+    void'(queue_tx(0, 0));
+    drain(20us);
+    framing_recoveries++;
+    counters_expected[C_RECOVERY] += 1;
+    counters_expected[C_SEQUENCE] += 1;
+    check_framing();
+    partner.fault_lcmd(LC_LCRD, double_fault(4));
+    void'(queue_tx(0, 0));
+    void'(queue_tx(0, 0));
+    drain(20us);
+    framing_recoveries++;
+    counters_expected[C_RECOVERY] += 1;
+    check_framing();
+  endtask
+
   // clock edges, to place a reset pulse that no flop samples
   realtime last_edge_core = 0;
   realtime last_edge_tx = 0;

--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -63,7 +63,7 @@
   logic [3:0]           repair_flip;
   logic                 repair_start;
   logic                 mark_next;
-  logic                 mark_set;
+  logic [3:0]           mark_lanes;
   logic [3:0]           discard_lanes;
   logic                 high_pending;
   logic [31:0]          fill_bytes;
@@ -190,7 +190,6 @@
         repair_flip <= ~lane_valid & {4{|tagged_heads}};
         repair_start <= |tagged_heads;
       end else begin
-        repair_take <= 4'b0000;
         repair_fill <= 4'b0000;
         repair_flip <= 4'b0000;
         repair_start <= 1'b0;
@@ -201,9 +200,11 @@
   assign repair_apply = repair_pending && !(|lane_flushing);
   assign repair_emit = repair_apply && |repair_fill;
 
-  // every symbol of the set read at a realignment carries the error flag,
-  // which after a dropped word is the next set taken
-  assign mark_set = |repair_fill || mark_next;
+  // Only the repaired lane's symbols of the set read at a realignment carry
+  // the error flag, so that a framing set in it keeps three clean symbols.
+  // After a dropped word that set is the next one taken, and repair_take
+  // still names the lane.
+  assign mark_lanes = repair_fill | (repair_take & {4{mark_next}});
 
   // before alignment untagged heads are dropped, and tagged heads too once
   // the wait for the other lanes has run out
@@ -285,10 +286,10 @@
     if (!high_pending && (all_valid || repair_pending)) begin
       beat_data <= low_data & ~fill_bytes;
       beat_k <= low_k & ~repair_fill;
-      beat_err <= low_err | {4{mark_set}};
+      beat_err <= low_err | mark_lanes;
       held_data <= high_data & ~fill_bytes;
       held_k <= high_k & ~repair_fill;
-      held_err <= high_err | {4{mark_set}};
+      held_err <= high_err | mark_lanes;
     end else if (high_pending) begin
       beat_data <= held_data;
       beat_k <= held_k;
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -45,7 +45,7 @@
   input  logic        count_sequence
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h55C1_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h55C1_0002;
 
   localparam logic [5:0] ID_WORD = 6'h00;
   localparam logic [5:0] CONTROL_WORD = 6'h01;
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -208,6 +208,18 @@
     return result;
   endfunction
 
+  // A set is taken with one symbol out of place, so that a single line error
+  // does not lose a packet or a link command. The five sets differ in three
+  // places, so no beat is within one symbol of two of them.
+  function automatic logic framing_set(input logic [31:0] data, input logic [3:0] k, input logic [3:0] err,
+                                       input logic [31:0] set);
+    logic [3:0] in_place;
+    for (int symbol = 0; symbol < 4; symbol++) begin
+      in_place[symbol] = k[symbol] & ~err[symbol] & (data[8*symbol +: 8] == set[8*symbol +: 8]);
+    end
+    return (in_place[0] & in_place[1] & (in_place[2] | in_place[3])) | ((in_place[0] | in_place[1]) & in_place[2] & in_place[3]);
+  endfunction
+
   // true when bits [15:11] hold the CRC-5 of bits [10:0]
   function automatic logic crc5_good(input logic [15:0] word);
     logic [4:0] crc;
@@ -229,9 +241,7 @@
   logic        beat_is_edb;
   logic        beat_is_com;
   logic [2:0]  error_count;
-  logic        framing_k;
 
-  assign framing_k = rx_beat_k == 4'hF;
   assign error_count = {2'b00, rx_beat_err[0]} + {2'b00, rx_beat_err[1]} + {2'b00, rx_beat_err[2]} + {2'b00, rx_beat_err[3]};
 
   always_ff @(posedge clk) begin
@@ -249,11 +259,11 @@
       beat_data <= rx_beat_data;
       beat_start <= rx_beat_start;
       beat_any_k <= |rx_beat_k;
-      beat_is_shp <= framing_k & (rx_beat_data == SHP_BEAT);
-      beat_is_sdp <= framing_k & (rx_beat_data == SDP_BEAT);
-      beat_is_slc <= framing_k & (rx_beat_data == SLC_BEAT);
-      beat_is_end <= framing_k & (rx_beat_data == END_BEAT);
-      beat_is_edb <= framing_k & (rx_beat_data == EDB_BEAT);
+      beat_is_shp <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SHP_BEAT);
+      beat_is_sdp <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SDP_BEAT);
+      beat_is_slc <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, SLC_BEAT);
+      beat_is_end <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, END_BEAT);
+      beat_is_edb <= framing_set(rx_beat_data, rx_beat_k, rx_beat_err, EDB_BEAT);
       beat_is_com <= (rx_beat_k == 4'b0001) & (rx_beat_data[7:0] == COM)
                      & ((rx_beat_data[15:8] == TS1_ID) | (rx_beat_data[15:8] == TS2_ID))
                      & (rx_beat_data[31:24] == rx_beat_data[15:8]);

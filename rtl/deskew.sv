module deskew #(
  parameter int EB_DEPTH = 16,
  parameter int COUNT_BITS = 6
) (
  input  logic                         clk,
  input  logic                         reset_n,

  // heads of the four elastic buffers
  input  logic [3:0]                   lane_valid,
  input  logic [4*(COUNT_BITS+21)-1:0] lane_word,
  input  logic [3:0]                   lane_flushing,
  output logic [3:0]                   lane_take,

  // beats to the descrambler
  output logic                         beat_valid,
  output logic [31:0]                  beat_data,
  output logic [3:0]                   beat_k,
  output logic [3:0]                   beat_err,
  output logic                         beat_start,

  output logic                         deskew_error,
  output logic                         deskew_aligned,
  output logic                         deskew_busy
);

  // a lane waits this many core cycles for the others, enough for
  // EB_DEPTH - 6 words of skew and short of filling the earliest buffer
  localparam int WAIT_LIMIT = 7 * (EB_DEPTH - 5) / 2;
  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);
  localparam int WORD_BITS = COUNT_BITS + 21;

  logic [COUNT_BITS-1:0] counts [4];
  logic [3:0]           raw_tags;
  logic [3:0]           raw_tagged_heads;
  logic [3:0]           tag_flip;
  logic [3:0]           tags;
  logic [3:0]           tagged_heads;
  logic                 all_valid;
  logic                 tags_agree;
  logic                 counts_agree;
  logic                 heads_kept;
  logic                 heads_ready;
  logic                 take_set;
  logic                 tag_fault;
  logic                 discrepancy;
  logic [3:0]           odd_lane;
  logic [3:0]           odd_found;
  logic [3:0]           lane_ahead;
  logic                 odd_ahead;
  logic                 compare_repair;
  logic [3:0]           count_same [4];
  logic [3:0]           count_behind [4];
  logic [3:0]           gained_lane;
  logic                 valid_agree;
  logic                 single_missing;
  logic                 word_gained;
  logic                 word_missing;
  logic                 mismatch;
  logic                 reject;
  logic                 timeout_error;
  logic                 waiting;
  logic                 timeout;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 repaired;
  logic                 repair_pending;
  logic                 repair_apply;
  logic                 repair_emit;
  logic [3:0]           repair_take;
  logic [3:0]           repair_fill;
  logic [3:0]           repair_flip;
  logic                 repair_start;
  logic                 mark_next;
  logic [3:0]           mark_lanes;
  logic [3:0]           discard_lanes;
  logic                 high_pending;
  logic [31:0]          fill_bytes;
  logic [31:0]          low_data;
  logic [3:0]           low_k;
  logic [3:0]           low_err;
  logic [31:0]          high_data;
  logic [3:0]           high_k;
  logic [3:0]           high_err;
  logic [31:0]          held_data;
  logic [3:0]           held_k;
  logic [3:0]           held_err;

  for (genvar i = 0; i < 4; i++) begin : lane
    assign counts[i] = lane_word[WORD_BITS*i+WORD_BITS-1:WORD_BITS*i+21];
    assign raw_tags[i] = lane_word[WORD_BITS*i+20];
    assign low_data[8*i+7:8*i] = lane_word[WORD_BITS*i+7:WORD_BITS*i];
    assign high_data[8*i+7:8*i] = lane_word[WORD_BITS*i+15:WORD_BITS*i+8];
    assign low_k[i] = lane_word[WORD_BITS*i+16];
    assign high_k[i] = lane_word[WORD_BITS*i+17];
    assign low_err[i] = lane_word[WORD_BITS*i+18];
    assign high_err[i] = lane_word[WORD_BITS*i+19];
    assign fill_bytes[8*i+7:8*i] = {8{repair_fill[i]}};
  end

  // once aligned, a set is taken on its counts alone and its tags are checked
  // beside the take, which keeps the tag correction below off the take path
  assign raw_tagged_heads = lane_valid & raw_tags;
  assign all_valid = &lane_valid;

  assign heads_ready = all_valid
                    && !high_pending
                    && !repair_pending
                    && !(|discard_lanes)
                    && !(|lane_flushing);

  assign counts_agree = counts[0] == counts[1] && counts[0] == counts[2] && counts[0] == counts[3];
  assign take_set = heads_ready && counts_agree && (deskew_aligned || &raw_tags);
  assign discrepancy = heads_ready && heads_kept && !counts_agree && (deskew_aligned || &raw_tags);

  // a repaired lane can leave the burst-start tag on the wrong word, and its
  // flip moves the tag to the word that now stands in that set
  assign tags = raw_tags ^ tag_flip;
  assign tagged_heads = lane_valid & tags;
  assign tags_agree = &tags || !(|tags);
  assign tag_fault = deskew_aligned && take_set && !tags_agree;

  // one lane whose count differs from three that agree, ahead of them after a
  // lost word and behind them after a gained one
  for (genvar i = 0; i < 4; i++) begin : compare
    localparam int NEXT = (i + 1) % 4;
    localparam int OPPOSITE = (i + 2) % 4;
    localparam int PREVIOUS = (i + 3) % 4;

    logic [COUNT_BITS-1:0] lead;

    assign odd_found[i] = counts[i] != counts[NEXT]
                       && counts[i] != counts[OPPOSITE]
                       && counts[i] != counts[PREVIOUS]
                       && counts[NEXT] == counts[OPPOSITE]
                       && counts[NEXT] == counts[PREVIOUS];

    assign lead = counts[i] - counts[NEXT];
    assign lane_ahead[i] = !lead[COUNT_BITS-1];
  end

  // the odd lane and its direction are found a cycle before a repair uses
  // them, to keep the subtraction off the take path, so a discrepancy is
  // acted on only once the heads have stood for a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      heads_kept <= 1'b0;
    end else begin
      heads_kept <= &(lane_valid & ~lane_take);
    end
  end

  always_ff @(posedge clk) begin
    odd_lane <= odd_found;
    odd_ahead <= |(odd_found & lane_ahead);
  end

  // a second repair before a clean set means the fault is not a single word,
  // so alignment is given up instead
  assign compare_repair = discrepancy && |odd_lane && tags_agree && !repaired;
  assign mismatch = deskew_aligned && ((discrepancy && !compare_repair) || tag_fault);
  assign reject = !deskew_aligned && discrepancy && !compare_repair;

  // once aligned, a head left behind the others past the wait limit is a
  // gained word, and three heads left without the fourth lost their partner
  assign waiting = !repair_pending
                && (deskew_aligned ? |lane_valid && !all_valid
                                   : |raw_tagged_heads && !(&raw_tagged_heads));

  assign timeout = waiting && wait_count == WAIT_BITS'(WAIT_LIMIT);

  assign single_missing = (~lane_valid & (~lane_valid - 4'd1)) == 4'd0;

  // counts of the heads that wait at the limit
  for (genvar i = 0; i < 4; i++) begin : waiting_pair
    for (genvar j = 0; j < 4; j++) begin : other
      logic [COUNT_BITS-1:0] difference;

      assign difference = counts[i] - counts[j];
      assign count_same[i][j] = counts[i] == counts[j];
      assign count_behind[i][j] = difference[COUNT_BITS-1];
    end
  end

  // With the skew, the next set can reach some lanes before the limit and
  // not others, so a gained word is the one waiting head that is behind all
  // the others, and those must agree.
  for (genvar i = 0; i < 4; i++) begin : gained
    logic [3:0] others;
    logic       others_agree;

    assign others = lane_valid & ~(4'b0001 << i);
    assign others_agree = (others & ~count_same[(i + 1) % 4]) == 4'd0
                       || (others & ~count_same[(i + 2) % 4]) == 4'd0
                       || (others & ~count_same[(i + 3) % 4]) == 4'd0
                       || others == 4'd0;
    assign gained_lane[i] = lane_valid[i] && (others & ~count_behind[i]) == 4'd0 && others_agree;
  end

  assign valid_agree = (lane_valid & ~count_same[0]) == 4'd0
                    || (lane_valid & ~count_same[1]) == 4'd0
                    || (lane_valid & ~count_same[2]) == 4'd0;

  assign word_gained = deskew_aligned && timeout && !repaired && |gained_lane;

  assign word_missing = deskew_aligned
                     && timeout
                     && !repaired
                     && single_missing
                     && valid_agree
                     && (tagged_heads == lane_valid || tagged_heads == 4'd0);

  assign timeout_error = timeout && !word_gained && !word_missing;

  // repairs are decided from stable heads and applied on the next cycle, to
  // keep the count comparison off the take path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repair_pending <= 1'b0;
      repair_take <= 4'b0000;
      repair_fill <= 4'b0000;
      repair_flip <= 4'b0000;
      repair_start <= 1'b0;
      discard_lanes <= 4'b0000;
    end else begin
      repair_pending <= compare_repair || word_gained || word_missing;
      discard_lanes <= reject ? raw_tagged_heads : 4'b0000;
      if (compare_repair) begin
        repair_take <= odd_ahead ? ~odd_lane : odd_lane;
        repair_fill <= odd_ahead ? odd_lane : 4'b0000;
        repair_flip <= odd_lane & {4{tags[0]}};
        repair_start <= tags[0];
      end else if (word_gained) begin
        repair_take <= gained_lane;
        repair_fill <= 4'b0000;
        repair_flip <= tagged_heads & gained_lane;
        repair_start <= 1'b0;
      end else if (word_missing) begin
        repair_take <= lane_valid;
        repair_fill <= ~lane_valid;
        repair_flip <= ~lane_valid & {4{|tagged_heads}};
        repair_start <= |tagged_heads;
      end else begin
        repair_fill <= 4'b0000;
        repair_flip <= 4'b0000;
        repair_start <= 1'b0;
      end
    end
  end

  assign repair_apply = repair_pending && !(|lane_flushing);
  assign repair_emit = repair_apply && |repair_fill;

  // Only the repaired lane's symbols of the set read at a realignment carry
  // the error flag, so that a framing set in it keeps three clean symbols.
  // After a dropped word that set is the next one taken, and repair_take
  // still names the lane.
  assign mark_lanes = repair_fill | (repair_take & {4{mark_next}});

  // before alignment untagged heads are dropped, and tagged heads too once
  // the wait for the other lanes has run out
  always_comb begin
    if (take_set) begin
      lane_take = 4'b1111;
    end else if (repair_apply) begin
      lane_take = repair_take;
    end else if (|discard_lanes) begin
      lane_take = discard_lanes;
    end else if (deskew_aligned) begin
      lane_take = 4'b0000;
    end else if (timeout) begin
      lane_take = lane_valid;
    end else begin
      lane_take = lane_valid & ~raw_tags;
    end
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deskew_aligned <= 1'b0;
      deskew_error <= 1'b0;
      repaired <= 1'b0;
      tag_flip <= 4'b0000;
      mark_next <= 1'b0;
      wait_count <= '0;
    end else begin
      deskew_error <= mismatch || reject || timeout_error;
      if (|lane_flushing || mismatch || timeout_error) begin
        deskew_aligned <= 1'b0;
      end else if (take_set || repair_apply) begin
        deskew_aligned <= 1'b1;
      end
      if (|lane_flushing || mismatch || reject || timeout_error) begin
        repaired <= 1'b0;
      end else if (repair_apply) begin
        repaired <= 1'b1;
      end else if (take_set || !(|lane_valid)) begin
        repaired <= 1'b0;
      end
      if (|lane_flushing || mismatch || reject || timeout_error) begin
        tag_flip <= 4'b0000;
      end else begin
        tag_flip <= (tag_flip & ~lane_take) | repair_flip;
      end
      if (|lane_flushing || mismatch || reject || timeout_error || take_set) begin
        mark_next <= 1'b0;
      end else if (repair_apply && !(|repair_fill)) begin
        mark_next <= 1'b1;
      end
      if (waiting && !timeout) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // destripe, low symbols first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      beat_valid <= take_set || repair_emit || high_pending;
      beat_start <= (take_set && &tags) || (repair_emit && repair_start);
      high_pending <= take_set || repair_emit;
    end
  end

  // a lost word is sent as error symbols, so that the descrambler stays in
  // step and link_rx sees the damage, and sets that are not taken are loaded
  // too, because beat_valid marks the real ones and the wide enable then
  // stays off the take path
  always_ff @(posedge clk) begin
    if (!high_pending && (all_valid || repair_pending)) begin
      beat_data <= low_data & ~fill_bytes;
      beat_k <= low_k & ~repair_fill;
      beat_err <= low_err | mark_lanes;
      held_data <= high_data & ~fill_bytes;
      held_k <= high_k & ~repair_fill;
      held_err <= high_err | mark_lanes;
    end else if (high_pending) begin
      beat_data <= held_data;
      beat_k <= held_k;
      beat_err <= held_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deskew_busy <= 1'b0;
    end else begin
      deskew_busy <= |lane_valid
                  || |lane_flushing
                  || take_set
                  || high_pending
                  || beat_valid
                  || repair_pending
                  || |discard_lanes;
    end
  end

endmodule

module lane_rx #(
  parameter int COUNT_BITS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [15:0]            rmmi_rx_data,
  input  logic [1:0]             rmmi_rx_ctrl,
  input  logic [1:0]             rmmi_rx_err,
  input  logic                   rmmi_rx_burst,
  output logic                   word_valid,
  output logic [COUNT_BITS+20:0] word,
  output logic                   word_burst
);

  localparam logic [7:0] MARKER = 8'hBC;
  localparam logic [7:0] FILLER = 8'h1C;

  logic [15:0]           input_data;
  logic [1:0]            input_ctrl;
  logic [1:0]            input_err;
  logic                  input_burst;
  logic                  in_stream;
  logic                  tag_pending;
  logic [COUNT_BITS-1:0] word_count;
  logic [1:0]            marker_symbol;
  logic [1:0]            filler_symbol;
  logic                  marker;
  logic                  filler;

  // rmmi input register
  always_ff @(posedge clk) begin
    input_data <= rmmi_rx_data;
    input_ctrl <= rmmi_rx_ctrl;
    input_err <= rmmi_rx_err;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_burst <= 1'b0;
    end else begin
      input_burst <= rmmi_rx_burst;
    end
  end

  // marker and filler removal
  // a symbol with a decode error counts as its partner's code, because one bad
  // symbol must neither lose a burst start nor add a word to one lane alone.
  // once the lane has its MK0 only an exact MK0 word is a marker, because COM
  // is the same code and a training set with one bad symbol would realign it.
  for (genvar slot = 0; slot < 2; slot++) begin : symbol
    assign marker_symbol[slot] = input_ctrl[slot] && input_data[8*slot+7:8*slot] == MARKER;
    assign filler_symbol[slot] = input_ctrl[slot] && input_data[8*slot+7:8*slot] == FILLER;
  end

  assign marker = &marker_symbol || (!in_stream && |marker_symbol && &(marker_symbol | input_err));
  assign filler = |filler_symbol && &(filler_symbol | input_err);

  always_ff @(posedge clk) begin
    if (!reset_n || !input_burst) begin
      in_stream <= 1'b0;
      tag_pending <= 1'b0;
      word_valid <= 1'b0;
    end else if (marker) begin
      in_stream <= 1'b1;
      tag_pending <= 1'b1;
      word_valid <= 1'b0;
    end else if (filler || !in_stream) begin
      word_valid <= 1'b0;
    end else begin
      tag_pending <= 1'b0;
      word_valid <= 1'b1;
    end
  end

  // position since the marker, filler included, so that the deskew can tell
  // a word gained or lost on this lane alone
  always_ff @(posedge clk) begin
    if (!reset_n || !input_burst) begin
      word_count <= '0;
    end else if (marker) begin
      word_count <= COUNT_BITS'(1);
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    word <= {word_count, tag_pending, input_err, input_ctrl, input_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_burst <= 1'b0;
    end else begin
      word_burst <= input_burst;
    end
  end

endmodule

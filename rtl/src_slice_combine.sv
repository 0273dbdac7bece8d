// Weighted combiner and LLR delay line.
// The sum of weight x LLR over the passes of the replay is formed in four
// stages (products, pair sums, sum, shift and clamp) and then waits for its
// erasure flag in a delay line, where it is only 7 bits a position. The signs
// of the pass LLRs travel with the sum to mark the passes that disagree.
module src_slice_combine
  import src_pkg::*;
#(
  parameter int DELAY = 10
) (
  input  logic                                     pipe_clk,
  input  logic                                     reset,

  input  logic [PASSES-1:0]                        replay_mask,
  input  logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] weight,

  input  logic [PASSES-1:0][16*SLICE_TRACKS-1:0]   read_data,
  input  logic                                     read_valid,
  input  logic                                     read_first,
  input  logic                                     read_last,

  output logic [SLICE_TRACKS-1:0][1:0][PASSES-1:0] differ,
  output logic                                     differ_valid,
  output logic                                     differ_first,
  output logic                                     differ_last,

  output logic [SLICE_TRACKS-1:0][1:0][OUT_LLR_BITS-1:0] llr,
  output logic                                     llr_valid,
  output logic                                     llr_last
);

  localparam int PRODUCT_BITS = WEIGHT_BITS + LLR_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 3;
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam int PAIRS = 4;
  localparam int SHIFT = 3;
  localparam logic signed [SUM_BITS-SHIFT-1:0] LIMIT = 63;

  typedef logic [SLICE_TRACKS-1:0][1:0][PASSES-1:0] pass_bits_t;
  typedef logic [SLICE_TRACKS-1:0][1:0][OUT_LLR_BITS-1:0] llr_beat_t;

  logic signed [PRODUCT_BITS-1:0] product [SLICE_TRACKS][2][PASSES];
  logic signed [PAIR_BITS-1:0]    pair [SLICE_TRACKS][2][PAIRS];
  logic signed [SUM_BITS-1:0]     sum [SLICE_TRACKS][2];
  pass_bits_t                     positive_product;
  pass_bits_t                     negative_product;
  pass_bits_t                     positive_pair;
  pass_bits_t                     negative_pair;
  pass_bits_t                     positive_sum;
  pass_bits_t                     negative_sum;
  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic                           pair_valid;
  logic                           pair_first;
  logic                           pair_last;
  logic                           sum_valid;
  logic                           sum_first;
  logic                           sum_last;

  llr_beat_t                      llr_line [DELAY];
  logic                           valid_line [DELAY];
  logic                           last_line [DELAY];

  // products; a pass outside the replay has weight 0 and no sign
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < PASSES; p++) begin
          logic signed [LLR_BITS-1:0]  value;
          logic signed [WEIGHT_BITS:0] factor;
          value = read_data[p][16*t+8*q+:LLR_BITS];
          factor = $signed({1'b0, weight[t][p]});
          product[t][q][p] <= PRODUCT_BITS'(factor * value);
          positive_product[t][q][p] <= replay_mask[p] && !value[LLR_BITS-1] && (value != '0);
          negative_product[t][q][p] <= replay_mask[p] && value[LLR_BITS-1];
        end
      end
    end
  end

  // pair sums
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int q = 0; q < 2; q++) begin
        for (int i = 0; i < PAIRS; i++) begin
          logic signed [PAIR_BITS-1:0] first_term;
          logic signed [PAIR_BITS-1:0] second_term;
          first_term = (2 * i < PASSES)
                     ? PAIR_BITS'(product[t][q][(2 * i < PASSES) ? 2 * i : 0])
                     : '0;
          second_term = (2 * i + 1 < PASSES)
                      ? PAIR_BITS'(product[t][q][(2 * i + 1 < PASSES) ? 2 * i + 1 : 0])
                      : '0;
          pair[t][q][i] <= first_term + second_term;
        end
      end
    end
    positive_pair <= positive_product;
    negative_pair <= negative_product;
  end

  // sum of the pairs
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int q = 0; q < 2; q++) begin
        logic signed [SUM_BITS-1:0] low_half;
        logic signed [SUM_BITS-1:0] high_half;
        low_half = SUM_BITS'(pair[t][q][0]) + SUM_BITS'(pair[t][q][1]);
        high_half = SUM_BITS'(pair[t][q][2]) + SUM_BITS'(pair[t][q][3]);
        sum[t][q] <= low_half + high_half;
      end
    end
    positive_sum <= positive_pair;
    negative_sum <= negative_pair;
  end

  // Shift, clamp and compare signs. The sign of the full sum is used, so a
  // small sum that shifts to 0 still has a sign.
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int q = 0; q < 2; q++) begin
        logic signed [SUM_BITS-SHIFT-1:0] shifted;
        logic                             sum_negative;
        logic                             sum_positive;
        shifted = sum[t][q][SUM_BITS-1:SHIFT];
        sum_negative = sum[t][q][SUM_BITS-1];
        sum_positive = !sum_negative && (sum[t][q] != '0);
        if (shifted > LIMIT) begin
          llr_line[0][t][q] <= OUT_LLR_BITS'(LIMIT);
        end else if (shifted < -LIMIT) begin
          llr_line[0][t][q] <= OUT_LLR_BITS'(-LIMIT);
        end else begin
          llr_line[0][t][q] <= shifted[OUT_LLR_BITS-1:0];
        end
        for (int p = 0; p < PASSES; p++) begin
          differ[t][q][p] <= (positive_sum[t][q][p] && sum_negative)
                             || (negative_sum[t][q][p] && sum_positive);
        end
      end
    end
  end

  // LLR delay line
  always_ff @(posedge pipe_clk) begin
    for (int k = 1; k < DELAY; k++) begin
      llr_line[k] <= llr_line[k-1];
    end
  end

  assign llr = llr_line[DELAY-1];

  // beat tags
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      differ_valid <= 1'b0;
      differ_first <= 1'b0;
      differ_last <= 1'b0;
      for (int k = 0; k < DELAY; k++) begin
        valid_line[k] <= 1'b0;
        last_line[k] <= 1'b0;
      end
    end else begin
      product_valid <= read_valid;
      product_first <= read_first;
      product_last <= read_last;
      pair_valid <= product_valid;
      pair_first <= product_first;
      pair_last <= product_last;
      sum_valid <= pair_valid;
      sum_first <= pair_first;
      sum_last <= pair_last;
      differ_valid <= sum_valid;
      differ_first <= sum_first;
      differ_last <= sum_last;
      valid_line[0] <= sum_valid;
      last_line[0] <= sum_last;
      for (int k = 1; k < DELAY; k++) begin
        valid_line[k] <= valid_line[k-1];
        last_line[k] <= last_line[k-1];
      end
    end
  end

  assign llr_valid = valid_line[DELAY-1];
  assign llr_last = last_line[DELAY-1];

endmodule

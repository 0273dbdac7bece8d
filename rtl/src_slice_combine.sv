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
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam int PAIRS = (PASSES + 1) / 2;
  localparam int SUM_BITS = PRODUCT_BITS + 3;
  localparam int SHIFT = 3;
  localparam logic signed [SUM_BITS-SHIFT-1:0] LIMIT = 63;

  typedef logic [SLICE_TRACKS-1:0][1:0][OUT_LLR_BITS-1:0] llr_beat_t;

  llr_beat_t llr_head;
  llr_beat_t llr_line [DELAY-1];
  logic      product_valid;
  logic      product_first;
  logic      product_last;
  logic      pair_valid;
  logic      pair_first;
  logic      pair_last;
  logic      sum_valid;
  logic      sum_first;
  logic      sum_last;
  logic      valid_line [DELAY];
  logic      last_line [DELAY];

  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_track
    for (genvar q = 0; q < 2; q++) begin : g_position
      logic [PASSES*PRODUCT_BITS-1:0]   products;
      logic [PASSES-1:0]                positive_product;
      logic [PASSES-1:0]                negative_product;
      logic [PAIRS*PAIR_BITS-1:0]       pairs;
      logic [PASSES-1:0]                positive_pair;
      logic [PASSES-1:0]                negative_pair;
      logic signed [SUM_BITS-1:0]       total;
      logic signed [SUM_BITS-1:0]       sum;
      logic [PASSES-1:0]                positive_sum;
      logic [PASSES-1:0]                negative_sum;
      logic signed [SUM_BITS-SHIFT-1:0] shifted;
      logic                             sum_negative;
      logic                             sum_positive;
      logic [OUT_LLR_BITS-1:0]          clamped;
      logic [PASSES-1:0]                disagreeing;

      // products; a pass outside the replay has weight 0 and no sign
      for (genvar p = 0; p < PASSES; p++) begin : g_pass
        logic signed [LLR_BITS-1:0]     value;
        logic signed [WEIGHT_BITS:0]    factor;
        logic signed [PRODUCT_BITS-1:0] product;
        logic                           positive;
        logic                           negative;

        assign value = read_data[p][16*t+8*q+:LLR_BITS];
        assign factor = signed'({1'b0, weight[t][p]});

        always_ff @(posedge pipe_clk) begin
          product <= PRODUCT_BITS'(factor * value);
          positive <= replay_mask[p] && !value[LLR_BITS-1] && (value != '0);
          negative <= replay_mask[p] && value[LLR_BITS-1];
        end

        assign products[PRODUCT_BITS*p+:PRODUCT_BITS] = product;
        assign positive_product[p] = positive;
        assign negative_product[p] = negative;
      end

      // pair sums
      for (genvar i = 0; i < PAIRS; i++) begin : g_pair
        logic signed [PAIR_BITS-1:0] first_term;
        logic signed [PAIR_BITS-1:0] second_term;
        logic signed [PAIR_BITS-1:0] pair;

        assign first_term = PAIR_BITS'(signed'(products[PRODUCT_BITS*2*i+:PRODUCT_BITS]));
        if (2 * i + 1 < PASSES) begin : g_second
          assign second_term = PAIR_BITS'(signed'(products[PRODUCT_BITS*(2*i+1)+:PRODUCT_BITS]));
        end else begin : g_single
          assign second_term = '0;
        end

        always_ff @(posedge pipe_clk) begin
          pair <= first_term + second_term;
        end

        assign pairs[PAIR_BITS*i+:PAIR_BITS] = pair;
      end

      always_ff @(posedge pipe_clk) begin
        positive_pair <= positive_product;
        negative_pair <= negative_product;
      end

      // sum of the pairs
      always_comb begin
        total = '0;
        for (int i = 0; i < PAIRS; i++) begin
          total = total + SUM_BITS'(signed'(pairs[PAIR_BITS*i+:PAIR_BITS]));
        end
      end

      always_ff @(posedge pipe_clk) begin
        sum <= total;
        positive_sum <= positive_pair;
        negative_sum <= negative_pair;
      end

      // Shift, clamp and compare signs. The sign of the full sum is used, so
      // a small sum that shifts to 0 still has a sign.
      assign shifted = sum[SUM_BITS-1:SHIFT];
      assign sum_negative = sum[SUM_BITS-1];
      assign sum_positive = !sum_negative && (sum != '0);

      always_ff @(posedge pipe_clk) begin
        if (shifted > LIMIT) begin
          clamped <= OUT_LLR_BITS'(LIMIT);
        end else if (shifted < -LIMIT) begin
          clamped <= OUT_LLR_BITS'(-LIMIT);
        end else begin
          clamped <= shifted[OUT_LLR_BITS-1:0];
        end
        disagreeing <= (positive_sum & {PASSES{sum_negative}}) | (negative_sum & {PASSES{sum_positive}});
      end

      assign llr_head[t][q] = clamped;
      assign differ[t][q] = disagreeing;
    end
  end

  // LLR delay line
  always_ff @(posedge pipe_clk) begin
    llr_line[0] <= llr_head;
    for (int k = 1; k < DELAY - 1; k++) begin
      llr_line[k] <= llr_line[k-1];
    end
  end

  assign llr = llr_line[DELAY-2];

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

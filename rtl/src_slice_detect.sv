// Disagreement and collapse detector with window counts and thresholds.
// Each position is marked when the passes of the replay disagree in sign or
// all have amplitude class 0. A line of nine beats gives the 16-position
// window n-8..n+7 around both positions of the centre beat, and a region is
// flagged when either count reaches its threshold. Beats outside the segment
// enter the line as zeros and never flag a region.
module src_slice_detect
  import src_pkg::*;
(
  input  logic                                   pipe_clk,
  input  logic                                   reset,

  input  logic [PASSES-1:0]                      replay_mask,
  input  logic [4:0]                             disagree_threshold,
  input  logic [4:0]                             collapse_threshold,

  input  logic [PASSES-1:0][16*SLICE_TRACKS-1:0] read_data,
  input  logic                                   read_valid,

  output logic [SLICE_TRACKS-1:0][1:0]           region
);

  localparam int DEPTH = 9;
  localparam int CENTRE = 4;

  logic [SLICE_TRACKS-1:0][1:0] disagree_next;
  logic [SLICE_TRACKS-1:0][1:0] collapse_next;
  logic [SLICE_TRACKS-1:0][1:0] disagree_line [DEPTH];
  logic [SLICE_TRACKS-1:0][1:0] collapse_line [DEPTH];
  logic                         valid_line [DEPTH];

  logic [SLICE_TRACKS-1:0][1:0][4:0] disagree_count;
  logic [SLICE_TRACKS-1:0][1:0][4:0] collapse_count;
  logic                              count_valid;

  // per-position marks
  always_comb begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int q = 0; q < 2; q++) begin
        logic any_positive;
        logic any_negative;
        logic all_collapsed;
        any_positive = 1'b0;
        any_negative = 1'b0;
        all_collapsed = 1'b1;
        for (int p = 0; p < PASSES; p++) begin
          logic [7:0] symbol;
          symbol = read_data[p][16*t+8*q+:8];
          if (replay_mask[p]) begin
            any_positive = any_positive | (!symbol[5] && (|symbol[4:0]));
            any_negative = any_negative | symbol[5];
            all_collapsed = all_collapsed & (symbol[7:6] == 2'd0);
          end
        end
        disagree_next[t][q] = read_valid && any_positive && any_negative;
        collapse_next[t][q] = read_valid && all_collapsed;
      end
    end
  end

  // nine-beat line, newest beat at index 0
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      for (int k = 0; k < DEPTH; k++) begin
        disagree_line[k] <= '0;
        collapse_line[k] <= '0;
        valid_line[k] <= 1'b0;
      end
    end else begin
      disagree_line[0] <= disagree_next;
      collapse_line[0] <= collapse_next;
      valid_line[0] <= read_valid;
      for (int k = 1; k < DEPTH; k++) begin
        disagree_line[k] <= disagree_line[k-1];
        collapse_line[k] <= collapse_line[k-1];
        valid_line[k] <= valid_line[k-1];
      end
    end
  end

  // Window counts of the centre beat. Its even position 2b takes beats b-4
  // to b+3 whole, its odd position 2b+1 the odd half of b-4, beats b-3 to
  // b+3 and the even half of b+4.
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= valid_line[CENTRE];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      logic [4:0] disagree_middle;
      logic [4:0] collapse_middle;
      disagree_middle = 5'd0;
      collapse_middle = 5'd0;
      for (int k = 1; k < DEPTH - 1; k++) begin
        disagree_middle = disagree_middle + 5'(disagree_line[k][t][0]) + 5'(disagree_line[k][t][1]);
        collapse_middle = collapse_middle + 5'(collapse_line[k][t][0]) + 5'(collapse_line[k][t][1]);
      end
      disagree_middle = disagree_middle + 5'(disagree_line[DEPTH-1][t][1]);
      collapse_middle = collapse_middle + 5'(collapse_line[DEPTH-1][t][1]);
      disagree_count[t][0] <= disagree_middle + 5'(disagree_line[DEPTH-1][t][0]);
      disagree_count[t][1] <= disagree_middle + 5'(disagree_line[0][t][0]);
      collapse_count[t][0] <= collapse_middle + 5'(collapse_line[DEPTH-1][t][0]);
      collapse_count[t][1] <= collapse_middle + 5'(collapse_line[0][t][0]);
    end
  end

  // thresholds, 0 disables
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      region <= '0;
    end else begin
      for (int t = 0; t < SLICE_TRACKS; t++) begin
        for (int q = 0; q < 2; q++) begin
          region[t][q] <= count_valid && (((disagree_threshold != 5'd0) && (disagree_count[t][q] >= disagree_threshold)) || ((collapse_threshold != 5'd0) && (collapse_count[t][q] >= collapse_threshold)));
        end
      end
    end
  end

endmodule

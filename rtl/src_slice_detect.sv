// Disagreement and collapse detector with window counts and thresholds.
// Each position is marked when the passes of the replay disagree in sign or
// all have amplitude class 0. A line of nine beats holds the 16-position
// windows n-8..n+7 of both positions of its centre beat, and a region is
// flagged when either count reaches its threshold.
module src_slice_detect
  import src_pkg::*;
(
  input  logic                                   pipe_clk,
  input  logic                                   reset,

  input  logic [PASSES-1:0]                      replay_mask,
  input  logic [4:0]                             disagree_threshold,
  input  logic [4:0]                             disagree_threshold_less,
  input  logic [4:0]                             collapse_threshold,
  input  logic [4:0]                             collapse_threshold_less,

  input  logic [PASSES-1:0][16*SLICE_TRACKS-1:0] read_data,
  input  logic                                   read_valid,

  output logic [SLICE_TRACKS-1:0][1:0]           region
);

  localparam int DEPTH = 9;

  logic [SLICE_TRACKS-1:0][1:0] disagree_next;
  logic [SLICE_TRACKS-1:0][1:0] collapse_next;
  logic [SLICE_TRACKS-1:0][1:0] disagree_line [DEPTH];
  logic [SLICE_TRACKS-1:0][1:0] collapse_line [DEPTH];

  logic [SLICE_TRACKS-1:0][3:0] disagree_shared;
  logic [SLICE_TRACKS-1:0][3:0] collapse_shared;
  logic [SLICE_TRACKS-1:0][1:0] disagree_extra;
  logic [SLICE_TRACKS-1:0][1:0] collapse_extra;

  // balanced count of 15 marks
  function automatic logic [3:0] count_marks(input logic [14:0] marks);
    logic [1:0] pair [7];
    logic [2:0] quad [4];
    for (int i = 0; i < 7; i++) begin
      pair[i] = 2'(marks[2*i]) + 2'(marks[2*i+1]);
    end
    quad[0] = 3'(pair[0]) + 3'(pair[1]);
    quad[1] = 3'(pair[2]) + 3'(pair[3]);
    quad[2] = 3'(pair[4]) + 3'(pair[5]);
    quad[3] = 3'(pair[6]) + 3'(marks[14]);
    count_marks = (4'(quad[0]) + 4'(quad[1])) + (4'(quad[2]) + 4'(quad[3]));
  endfunction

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
      end
    end else begin
      disagree_line[0] <= disagree_next;
      collapse_line[0] <= collapse_next;
      for (int k = 1; k < DEPTH; k++) begin
        disagree_line[k] <= disagree_line[k-1];
        collapse_line[k] <= collapse_line[k-1];
      end
    end
  end

  // Window counts of the centre beat. Both positions share beats b-3 to b+3
  // and the odd half of b-4. The even position adds the even half of b-4 and
  // the odd position the even half of b+4, which the threshold stage applies
  // by comparing against the threshold less one.
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      logic [14:0] disagree_marks;
      logic [14:0] collapse_marks;
      for (int k = 1; k < DEPTH - 1; k++) begin
        disagree_marks[2*k-2+:2] = disagree_line[k][t];
        collapse_marks[2*k-2+:2] = collapse_line[k][t];
      end
      disagree_marks[14] = disagree_line[DEPTH-1][t][1];
      collapse_marks[14] = collapse_line[DEPTH-1][t][1];
      disagree_shared[t] <= count_marks(disagree_marks);
      collapse_shared[t] <= count_marks(collapse_marks);
      disagree_extra[t] <= {disagree_line[0][t][0], disagree_line[DEPTH-1][t][0]};
      collapse_extra[t] <= {collapse_line[0][t][0], collapse_line[DEPTH-1][t][0]};
    end
  end

  // Thresholds, 0 disables. Beats outside the segment enter the line as
  // zeros, so a region just outside it is only flagged where the nearest
  // position inside is flagged too, and regions need no masking.
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      region <= '0;
    end else begin
      for (int t = 0; t < SLICE_TRACKS; t++) begin
        for (int q = 0; q < 2; q++) begin
          logic disagree_reached;
          logic collapse_reached;
          logic [4:0] disagree_limit;
          logic [4:0] collapse_limit;
          disagree_limit = disagree_extra[t][q] ? disagree_threshold_less : disagree_threshold;
          collapse_limit = collapse_extra[t][q] ? collapse_threshold_less : collapse_threshold;
          disagree_reached = (disagree_threshold != 5'd0) && ({1'b0, disagree_shared[t]} >= disagree_limit);
          collapse_reached = (collapse_threshold != 5'd0) && ({1'b0, collapse_shared[t]} >= collapse_limit);
          region[t][q] <= disagree_reached || collapse_reached;
        end
      end
    end
  end

endmodule

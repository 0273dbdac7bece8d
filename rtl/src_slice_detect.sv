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

  logic [2*SLICE_TRACKS-1:0] disagree_next;
  logic [2*SLICE_TRACKS-1:0] collapse_next;
  logic [2*SLICE_TRACKS-1:0] disagree_line [DEPTH];
  logic [2*SLICE_TRACKS-1:0] collapse_line [DEPTH];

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

  // per-position marks, position 2b+q of track t at bit 2t+q
  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_mark
    for (genvar q = 0; q < 2; q++) begin : g_position
      logic [PASSES-1:0] positive;
      logic [PASSES-1:0] negative;
      logic [PASSES-1:0] collapsed;

      for (genvar p = 0; p < PASSES; p++) begin : g_pass
        logic [7:0] symbol;
        assign symbol = read_data[p][16*t+8*q+:8];
        assign positive[p] = replay_mask[p] && !symbol[5] && (|symbol[4:0]);
        assign negative[p] = replay_mask[p] && symbol[5];
        assign collapsed[p] = !replay_mask[p] || (symbol[7:6] == 2'd0);
      end

      assign disagree_next[2*t+q] = read_valid && (|positive) && (|negative);
      assign collapse_next[2*t+q] = read_valid && (&collapsed);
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

  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_window
    logic [14:0] disagree_marks;
    logic [14:0] collapse_marks;
    logic [3:0]  disagree_shared;
    logic [3:0]  collapse_shared;
    logic [1:0]  disagree_extra;
    logic [1:0]  collapse_extra;

    // Window counts of the centre beat. Both positions share beats b-3 to
    // b+3 and the odd half of b-4. The even position adds the even half of
    // b-4 and the odd position the even half of b+4, which the threshold
    // stage applies by comparing against the threshold less one.
    for (genvar k = 1; k < DEPTH - 1; k++) begin : g_beat
      assign disagree_marks[2*k-2+:2] = disagree_line[k][2*t+:2];
      assign collapse_marks[2*k-2+:2] = collapse_line[k][2*t+:2];
    end
    assign disagree_marks[14] = disagree_line[DEPTH-1][2*t+1];
    assign collapse_marks[14] = collapse_line[DEPTH-1][2*t+1];

    always_ff @(posedge pipe_clk) begin
      disagree_shared <= count_marks(disagree_marks);
      collapse_shared <= count_marks(collapse_marks);
      disagree_extra <= {disagree_line[0][2*t], disagree_line[DEPTH-1][2*t]};
      collapse_extra <= {collapse_line[0][2*t], collapse_line[DEPTH-1][2*t]};
    end

    // Thresholds, 0 disables. Beats outside the segment enter the line as
    // zeros, so a region just outside it is only flagged where the nearest
    // position inside is flagged too, and regions need no masking.
    for (genvar q = 0; q < 2; q++) begin : g_position
      logic [4:0] disagree_limit;
      logic [4:0] collapse_limit;
      logic       disagree_reached;
      logic       collapse_reached;
      logic       flagged;

      assign disagree_limit = disagree_extra[q] ? disagree_threshold_less : disagree_threshold;
      assign collapse_limit = collapse_extra[q] ? collapse_threshold_less : collapse_threshold;
      assign disagree_reached = (disagree_threshold != 5'd0) && ({1'b0, disagree_shared} >= disagree_limit);
      assign collapse_reached = (collapse_threshold != 5'd0) && ({1'b0, collapse_shared} >= collapse_limit);

      always_ff @(posedge pipe_clk) begin
        if (reset) begin
          flagged <= 1'b0;
        end else begin
          flagged <= disagree_reached || collapse_reached;
        end
      end

      assign region[t][q] = flagged;
    end
  end

endmodule

// Disagreement and collapse detector with window counts and thresholds.
// Each position is marked when the passes of the replay disagree in sign or
// all have amplitude class 0. A line of nine beats gives the 16-position
// window n-8..n+7 around both positions of the centre beat, and a region is
// flagged when either count reaches its threshold. Beats outside the segment
// enter the line as zeros. A region can then be flagged just outside the
// segment, but only where the nearest position inside it, whose window holds
// every one of those marks, is flagged too, so no erasure changes.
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

  // balanced sum of seven position pairs and one position
  function automatic logic [3:0] window_sum(
    input logic [1:0] a,
    input logic [1:0] b,
    input logic [1:0] c,
    input logic [1:0] d,
    input logic [1:0] e,
    input logic [1:0] f,
    input logic [1:0] g,
    input logic       h
  );
    logic [1:0] pair_a;
    logic [1:0] pair_b;
    logic [1:0] pair_c;
    logic [1:0] pair_d;
    logic [1:0] pair_e;
    logic [1:0] pair_f;
    logic [1:0] pair_g;
    logic [2:0] quad_ab;
    logic [2:0] quad_cd;
    logic [2:0] quad_ef;
    logic [2:0] quad_gh;
    pair_a = 2'(a[0]) + 2'(a[1]);
    pair_b = 2'(b[0]) + 2'(b[1]);
    pair_c = 2'(c[0]) + 2'(c[1]);
    pair_d = 2'(d[0]) + 2'(d[1]);
    pair_e = 2'(e[0]) + 2'(e[1]);
    pair_f = 2'(f[0]) + 2'(f[1]);
    pair_g = 2'(g[0]) + 2'(g[1]);
    quad_ab = 3'(pair_a) + 3'(pair_b);
    quad_cd = 3'(pair_c) + 3'(pair_d);
    quad_ef = 3'(pair_e) + 3'(pair_f);
    quad_gh = 3'(pair_g) + 3'(h);
    window_sum = (4'(quad_ab) + 4'(quad_cd)) + (4'(quad_ef) + 4'(quad_gh));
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
      disagree_shared[t] <= window_sum(disagree_line[1][t], disagree_line[2][t], disagree_line[3][t], disagree_line[4][t], disagree_line[5][t], disagree_line[6][t], disagree_line[7][t], disagree_line[8][t][1]);
      collapse_shared[t] <= window_sum(collapse_line[1][t], collapse_line[2][t], collapse_line[3][t], collapse_line[4][t], collapse_line[5][t], collapse_line[6][t], collapse_line[7][t], collapse_line[8][t][1]);
      disagree_extra[t] <= {disagree_line[0][t][0], disagree_line[8][t][0]};
      collapse_extra[t] <= {collapse_line[0][t][0], collapse_line[8][t][0]};
    end
  end

  // thresholds, 0 disables
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      region <= '0;
    end else begin
      for (int t = 0; t < SLICE_TRACKS; t++) begin
        for (int q = 0; q < 2; q++) begin
          logic disagree_reached;
          logic collapse_reached;
          disagree_reached = {1'b0, disagree_shared[t]} >= (disagree_extra[t][q] ? disagree_threshold_less : disagree_threshold);
          collapse_reached = {1'b0, collapse_shared[t]} >= (collapse_extra[t][q] ? collapse_threshold_less : collapse_threshold);
          region[t][q] <= ((disagree_threshold != 5'd0) && disagree_reached) || ((collapse_threshold != 5'd0) && collapse_reached);
        end
      end
    end
  end

endmodule

// Active and pending weights per track and pass
module src_slice_weights
  import src_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        wt_we,
  input  logic [4:0]                  wt_sel,
  input  logic [WEIGHT_BITS-1:0]      wt_data,
  input  logic                        wt_commit,
  input  logic                        wt_revert,

  input  logic                        capture_open,
  input  logic [2:0]                  capture_pass,
  input  logic [PASSES-1:0]           replay_mask,

  output logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] active,
  output logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] effective
);

  logic                                               write;
  logic [4:0]                                         select;
  logic [WEIGHT_BITS-1:0]                             data;
  logic                                               commit;
  logic                                               revert;
  logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] pending;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      commit <= 1'b0;
      revert <= 1'b0;
    end else begin
      write <= wt_we;
      commit <= wt_commit;
      revert <= wt_revert;
    end
  end

  always_ff @(posedge clk) begin
    select <= wt_sel;
    data <= wt_data;
  end

  // A capture into a pass sets its weights to unity in both sets and wins
  // over a write in the same cycle. A write wins over a revert for its own
  // entry.
  always_ff @(posedge clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int p = 0; p < PASSES; p++) begin
        if (reset || (capture_open && capture_pass == 3'(p))) begin
          active[t][p] <= WEIGHT_UNITY;
          pending[t][p] <= WEIGHT_UNITY;
        end else begin
          if (commit) begin
            active[t][p] <= pending[t][p];
          end
          if (write && select == {2'(t), 3'(p)}) begin
            pending[t][p] <= data;
          end else if (revert) begin
            pending[t][p] <= active[t][p];
          end
        end
      end
    end
  end

  // Weights of the replay, 0 for passes outside it. Registered so that the
  // multipliers start from a flip-flop.
  always_ff @(posedge clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int p = 0; p < PASSES; p++) begin
        effective[t][p] <= replay_mask[p] ? active[t][p] : '0;
      end
    end
  end

endmodule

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

  logic                   write;
  logic [4:0]             select;
  logic [WEIGHT_BITS-1:0] data;
  logic                   commit;
  logic                   revert;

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

  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_track
    for (genvar p = 0; p < PASSES; p++) begin : g_pass
      logic [WEIGHT_BITS-1:0] active_weight;
      logic [WEIGHT_BITS-1:0] pending_weight;
      logic [WEIGHT_BITS-1:0] replay_weight;

      // A capture into the pass sets both weights to unity and wins over a
      // write in the same cycle. A write wins over a revert.
      always_ff @(posedge clk) begin
        if (reset || (capture_open && capture_pass == 3'(p))) begin
          active_weight <= WEIGHT_UNITY;
          pending_weight <= WEIGHT_UNITY;
        end else begin
          if (commit) begin
            active_weight <= pending_weight;
          end
          if (write && select == {2'(t), 3'(p)}) begin
            pending_weight <= data;
          end else if (revert) begin
            pending_weight <= active_weight;
          end
        end
      end

      // Weight of the replay, 0 outside it. Registered so that the
      // multipliers start from a flip-flop.
      always_ff @(posedge clk) begin
        replay_weight <= replay_mask[p] ? active_weight : '0;
      end

      assign active[t][p] = active_weight;
      assign effective[t][p] = replay_weight;
    end
  end

endmodule

// Disagreement counters per track and pass, latched at the end of a replay
module src_slice_counters
  import src_pkg::*;
(
  input  logic                                     pipe_clk,
  input  logic                                     reset,

  input  logic [SLICE_TRACKS-1:0][1:0][PASSES-1:0] differ,
  input  logic                                     differ_valid,
  input  logic                                     differ_first,
  input  logic                                     differ_last,

  output logic [SLICE_TRACKS-1:0][PASSES-1:0][COUNT_BITS-1:0] count
);

  logic [SLICE_TRACKS-1:0][PASSES-1:0][COUNT_BITS-1:0] running;

  // The first beat of a replay restarts the count, so no clear is needed
  // between replays. The last beat writes its total straight into the
  // latched count.
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      for (int p = 0; p < PASSES; p++) begin
        logic [COUNT_BITS-1:0] total;
        total = differ_first ? '0 : running[t][p];
        total = total + COUNT_BITS'(differ[t][0][p]) + COUNT_BITS'(differ[t][1][p]);
        if (reset) begin
          running[t][p] <= '0;
          count[t][p] <= '0;
        end else if (differ_valid) begin
          running[t][p] <= total;
          if (differ_last) begin
            count[t][p] <= total;
          end
        end
      end
    end
  end

endmodule

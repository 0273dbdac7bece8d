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

  // The first beat of a replay restarts the count, so no clear is needed
  // between replays. The last beat writes its total straight into the
  // latched count.
  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_track
    for (genvar p = 0; p < PASSES; p++) begin : g_pass
      logic [COUNT_BITS-1:0] running;
      logic [COUNT_BITS-1:0] total;
      logic [COUNT_BITS-1:0] latched;

      assign total = (differ_first ? '0 : running) + COUNT_BITS'(differ[t][0][p]) + COUNT_BITS'(differ[t][1][p]);

      always_ff @(posedge pipe_clk) begin
        if (reset) begin
          running <= '0;
          latched <= '0;
        end else if (differ_valid) begin
          running <= total;
          if (differ_last) begin
            latched <= total;
          end
        end
      end

      assign count[t][p] = latched;
    end
  end

endmodule

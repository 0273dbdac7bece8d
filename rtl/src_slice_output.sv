// Output register at the slice edge
module src_slice_output
  import src_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           pipe_clk,
  input  logic                                           reset,
  input  logic                                           advance,

  input  logic [SLICE_TRACKS-1:0][1:0]                   erase,
  input  logic [SLICE_TRACKS-1:0][1:0][OUT_LLR_BITS-1:0] llr,
  input  logic                                           llr_valid,
  input  logic                                           llr_last,

  output logic                                           out_valid,
  output logic                                           out_last,
  output logic [16*SLICE_TRACKS-1:0]                     out_data
);

  logic [16*SLICE_TRACKS-1:0] symbols;

  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_track
    for (genvar q = 0; q < 2; q++) begin : g_position
      assign symbols[16*t+8*q+:8] = {erase[t][q], llr[t][q]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_data <= symbols;
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else begin
      out_last <= llr_valid && llr_last;
    end
  end

  // Valid for one cycle after each move, on the free-running clock, so a
  // frozen pipeline never repeats a beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= advance && llr_valid;
    end
  end

endmodule

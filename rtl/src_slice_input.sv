// Detector input register at the slice edge
module src_slice_input
  import src_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [SLICE_TRACKS-1:0]    det_valid,
  input  logic [16*SLICE_TRACKS-1:0] det_data,
  output logic [SLICE_TRACKS-1:0]    beat_valid,
  output logic [16*SLICE_TRACKS-1:0] beat_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= det_data;
  end

endmodule

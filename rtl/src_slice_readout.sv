// Count and weight readout to the top
module src_slice_readout
  import src_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic [5:0]                                           st_sel,
  input  logic [SLICE_TRACKS-1:0][PASSES-1:0][COUNT_BITS-1:0]  count,
  input  logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] weight,
  output logic [COUNT_BITS-1:0]                                st_data
);

  logic [5:0] select;
  logic       kind;
  logic [1:0] track;
  logic [2:0] pass;

  // The select is registered like every other input, so the value shows two
  // cycles after the select.
  always_ff @(posedge clk) begin
    select <= st_sel;
  end

  assign kind = select[5];
  assign track = select[4:3];
  assign pass = select[2:0];

  always_ff @(posedge clk) begin
    if (reset || pass >= 3'(PASSES)) begin
      st_data <= '0;
    end else if (kind) begin
      st_data <= COUNT_BITS'(weight[track][pass]);
    end else begin
      st_data <= count[track][pass];
    end
  end

endmodule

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

  localparam int ENTRIES = 64;

  logic [5:0]            select;
  logic [COUNT_BITS-1:0] entry [ENTRIES];

  // The select is registered like every other input, so the value shows two
  // cycles after the select.
  always_ff @(posedge clk) begin
    select <= st_sel;
  end

  // table in st_sel order, 0 for passes that do not exist
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int KIND = i / 32;
    localparam int TRACK = (i / 8) % 4;
    localparam int PASS = i % 8;

    if (PASS >= PASSES) begin : g_none
      assign entry[i] = '0;
    end else if (KIND == 0) begin : g_count
      assign entry[i] = count[TRACK][PASS];
    end else begin : g_weight
      assign entry[i] = COUNT_BITS'(weight[TRACK][PASS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      st_data <= '0;
    end else begin
      st_data <= entry[select];
    end
  end

endmodule

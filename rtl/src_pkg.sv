package src_pkg;

  // sizing
  localparam int PASSES = 5;
  localparam int SLICES = 8;
  localparam int SLICE_TRACKS = 4;
  localparam int TRACKS = SLICES * SLICE_TRACKS;

  // segment
  localparam int BEATS = 256;
  localparam int POSITIONS = 2 * BEATS;

  // formats
  localparam int LLR_BITS = 6;
  localparam int OUT_LLR_BITS = 7;
  localparam int WEIGHT_BITS = 4;
  localparam int COUNT_BITS = 10;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_UNITY = 4'd8;

endpackage

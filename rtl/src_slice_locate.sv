// Erasure locator: widening, neighbor hop and spreading.
// A flagged region erases the 16 positions n-7..n+8 around it, so the flag of
// a beat waits for the regions of the four beats after it. The widened flags
// of the edge tracks go to the neighbor slices from a register, and the
// neighbors' flags come back into a register on the same gated clock.
module src_slice_locate
  import src_pkg::*;
(
  input  logic                         pipe_clk,
  input  logic                         reset,

  input  logic [SLICE_TRACKS-1:0][1:0] region,

  input  logic [1:0]                   nb_lo_in,
  input  logic [1:0]                   nb_hi_in,
  output logic [1:0]                   nb_lo_out,
  output logic [1:0]                   nb_hi_out,

  output logic [SLICE_TRACKS-1:0][1:0] erase
);

  localparam int DEPTH = 8;

  logic [SLICE_TRACKS-1:0][1:0] region_line [DEPTH];
  logic [SLICE_TRACKS-1:0][1:0] flag;
  logic [SLICE_TRACKS-1:0][1:0] flag_local;
  logic [1:0]                   flag_below;
  logic [1:0]                   flag_above;
  logic [SLICE_TRACKS+1:0][1:0] flag_around;

  // Region line. With the newest region (beat b+4) at the input, index k
  // holds beat b+3-k, so beat b-4 is the oldest entry.
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      for (int k = 0; k < DEPTH; k++) begin
        region_line[k] <= '0;
      end
    end else begin
      region_line[0] <= region;
      for (int k = 1; k < DEPTH; k++) begin
        region_line[k] <= region_line[k-1];
      end
    end
  end

  // widened flag of beat b
  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_widen
    logic [2*DEPTH-3:0] shared;
    logic [1:0]         widened;

    for (genvar k = 0; k < DEPTH - 1; k++) begin : g_beat
      assign shared[2*k+:2] = region_line[k][t];
    end

    always_ff @(posedge pipe_clk) begin
      if (reset) begin
        widened <= '0;
      end else begin
        widened[0] <= (|shared) | region[t][0] | region_line[DEPTH-1][t][1];
        widened[1] <= (|shared) | region[t][0] | region[t][1];
      end
    end

    assign flag[t] = widened;
  end

  assign nb_lo_out = flag[0];
  assign nb_hi_out = flag[SLICE_TRACKS-1];

  // neighbor hop
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      flag_local <= '0;
      flag_below <= '0;
      flag_above <= '0;
    end else begin
      flag_local <= flag;
      flag_below <= nb_lo_in;
      flag_above <= nb_hi_in;
    end
  end

  // spread to adjacent tracks, index 0 being the track below the slice
  assign flag_around = {flag_above, flag_local, flag_below};

  always_comb begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      erase[t] = flag_around[t] | flag_around[t+1] | flag_around[t+2];
    end
  end

endmodule

// Control station of one slice: two register stages on the control, settings
// and weight buses, one on the advance enable and one on the status return
module src_top_station
  import src_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  // from the sequencer, registers, weight unit and advance source
  input  logic                    ctl_adv,
  input  logic                    ctl_replay,
  input  logic [PASSES-1:0]       ctl_mask,
  input  logic                    ctl_capture,
  input  logic                    ctl_close,
  input  logic [2:0]              ctl_pass,
  input  logic [4:0]              cfg_disagree,
  input  logic [4:0]              cfg_collapse,
  input  logic                    wt_we,
  input  logic [4:0]              wt_sel,
  input  logic [WEIGHT_BITS-1:0]  wt_data,
  input  logic                    wt_commit,
  input  logic                    wt_revert,
  input  logic [5:0]              st_sel,
  output logic                    st_full,
  output logic                    st_busy,
  output logic [SLICE_TRACKS-1:0] st_short,
  output logic [COUNT_BITS-1:0]   st_data,

  // slice pins
  output logic                    slice_rst_n,
  output logic                    slice_ctl_adv,
  output logic                    slice_ctl_replay,
  output logic [PASSES-1:0]       slice_ctl_mask,
  output logic                    slice_ctl_capture,
  output logic                    slice_ctl_close,
  output logic [2:0]              slice_ctl_pass,
  output logic [4:0]              slice_cfg_disagree,
  output logic [4:0]              slice_cfg_collapse,
  output logic                    slice_wt_we,
  output logic [4:0]              slice_wt_sel,
  output logic [WEIGHT_BITS-1:0]  slice_wt_data,
  output logic                    slice_wt_commit,
  output logic                    slice_wt_revert,
  output logic [5:0]              slice_st_sel,
  input  logic                    slice_st_full,
  input  logic                    slice_st_busy,
  input  logic [SLICE_TRACKS-1:0] slice_st_short,
  input  logic [COUNT_BITS-1:0]   slice_st_data
);

  localparam int OUTWARD_BITS = 35 + PASSES;
  localparam int INWARD_BITS = 2 + SLICE_TRACKS + COUNT_BITS;

  logic [OUTWARD_BITS-1:0] outward_far;
  logic [OUTWARD_BITS-1:0] outward_near;
  logic [INWARD_BITS-1:0]  inward;
  logic                    advance;

  // The keep stops synthesis from merging the eight copies into one. The
  // sources are reset, so the stations need no reset of their own.
  (* keep *)
  always_ff @(posedge clk) begin
    outward_far <= {core_rst_n, ctl_replay, ctl_mask, ctl_capture, ctl_close, ctl_pass,
                    cfg_disagree, cfg_collapse, wt_we, wt_sel, wt_data, wt_commit,
                    wt_revert, st_sel};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    outward_near <= outward_far;
  end

  // The advance takes one stage only, beside the slice, because every stage
  // on it costs an entry of the output buffer.
  (* keep *)
  always_ff @(posedge clk) begin
    advance <= ctl_adv;
  end

  // The second stage of the return follows the OR, AND and choice over the
  // slices, in the sequencer and the weight unit.
  always_ff @(posedge clk) begin
    inward <= {slice_st_full, slice_st_busy, slice_st_short, slice_st_data};
  end

  assign slice_ctl_adv = advance;
  assign {slice_rst_n, slice_ctl_replay, slice_ctl_mask, slice_ctl_capture, slice_ctl_close,
          slice_ctl_pass, slice_cfg_disagree, slice_cfg_collapse, slice_wt_we, slice_wt_sel,
          slice_wt_data, slice_wt_commit, slice_wt_revert, slice_st_sel} = outward_near;
  assign {st_full, st_busy, st_short, st_data} = inward;

endmodule

// Four-track slice of the retry combiner.
// Captures deskew the tracks into one store macro a pass. A replay reads
// every pass of the replay in parallel, one word a cycle, through a pipeline
// that detects defect regions, locates erasures across tracks and combines
// the weighted LLRs. The pipeline moves only on the registered advance.
module src_slice
  import src_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,

  input  logic [SLICE_TRACKS-1:0]       det_valid,
  input  logic [16*SLICE_TRACKS-1:0]    det_data,

  output logic                          out_valid,
  output logic                          out_last,
  output logic [16*SLICE_TRACKS-1:0]    out_data,

  input  logic                          ctl_adv,
  input  logic                          ctl_replay,
  input  logic [PASSES-1:0]             ctl_mask,
  input  logic                          ctl_capture,
  input  logic                          ctl_close,
  input  logic [2:0]                    ctl_pass,

  input  logic [4:0]                    cfg_disagree,
  input  logic [4:0]                    cfg_collapse,

  input  logic                          wt_we,
  input  logic [4:0]                    wt_sel,
  input  logic [WEIGHT_BITS-1:0]        wt_data,
  input  logic                          wt_commit,
  input  logic                          wt_revert,

  input  logic [5:0]                    st_sel,
  output logic [COUNT_BITS-1:0]         st_data,
  output logic                          st_full,
  output logic                          st_busy,
  output logic [SLICE_TRACKS-1:0]       st_short,

  input  logic [1:0]                    nb_lo_in,
  output logic [1:0]                    nb_lo_out,
  input  logic [1:0]                    nb_hi_in,
  output logic [1:0]                    nb_hi_out
);

  logic                                                 reset;
  logic                                                 advance;
  logic                                                 pipe_clk;
  logic                                                 replay_start;
  logic [PASSES-1:0]                                    replay_mask;
  logic [4:0]                                           disagree_threshold;
  logic [4:0]                                           disagree_threshold_less;
  logic [4:0]                                           collapse_threshold;
  logic [4:0]                                           collapse_threshold_less;
  logic                                                 capture_open;
  logic                                                 capture_close;
  logic [2:0]                                           capture_pass;

  logic [SLICE_TRACKS-1:0]                              beat_valid;
  logic [16*SLICE_TRACKS-1:0]                           beat_data;

  logic [PASSES-1:0]                                    store_write;
  logic [7:0]                                           store_address;
  logic [16*SLICE_TRACKS-1:0]                           store_data;

  logic [PASSES-1:0][16*SLICE_TRACKS-1:0]               read_data;
  logic                                                 read_valid;
  logic                                                 read_first;
  logic                                                 read_last;

  logic [SLICE_TRACKS-1:0][1:0]                         region;
  logic [SLICE_TRACKS-1:0][1:0]                         erase;

  logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] weight;
  logic [SLICE_TRACKS-1:0][PASSES-1:0][WEIGHT_BITS-1:0] replay_weight;
  logic [SLICE_TRACKS-1:0][1:0][PASSES-1:0]             differ;
  logic                                                 differ_valid;
  logic                                                 differ_first;
  logic                                                 differ_last;
  logic [SLICE_TRACKS-1:0][1:0][OUT_LLR_BITS-1:0]       llr;
  logic                                                 llr_valid;
  logic                                                 llr_last;
  logic [SLICE_TRACKS-1:0][PASSES-1:0][COUNT_BITS-1:0]  count;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  src_slice_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_adv(ctl_adv),
    .ctl_replay(ctl_replay),
    .ctl_mask(ctl_mask),
    .ctl_capture(ctl_capture),
    .ctl_close(ctl_close),
    .ctl_pass(ctl_pass),
    .cfg_disagree(cfg_disagree),
    .cfg_collapse(cfg_collapse),
    .reset(reset),
    .advance(advance),
    .pipe_clk(pipe_clk),
    .replay_start(replay_start),
    .replay_mask(replay_mask),
    .disagree_threshold(disagree_threshold),
    .disagree_threshold_less(disagree_threshold_less),
    .collapse_threshold(collapse_threshold),
    .collapse_threshold_less(collapse_threshold_less),
    .capture_open(capture_open),
    .capture_close(capture_close),
    .capture_pass(capture_pass)
  );

  src_slice_input u_input (
    .clk(clk),
    .reset(reset),
    .det_valid(det_valid),
    .det_data(det_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  src_slice_capture u_capture (
    .clk(clk),
    .reset(reset),
    .capture_open(capture_open),
    .capture_close(capture_close),
    .capture_pass(capture_pass),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .store_write(store_write),
    .store_address(store_address),
    .store_data(store_data),
    .full(st_full),
    .busy(st_busy),
    .short_tracks(st_short)
  );

  src_slice_store u_store (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .replay_start(replay_start),
    .replay_mask(replay_mask),
    .store_write(store_write),
    .store_address(store_address),
    .store_data(store_data),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last)
  );

  src_slice_detect u_detect (
    .pipe_clk(pipe_clk),
    .reset(reset),
    .replay_mask(replay_mask),
    .disagree_threshold(disagree_threshold),
    .disagree_threshold_less(disagree_threshold_less),
    .collapse_threshold(collapse_threshold),
    .collapse_threshold_less(collapse_threshold_less),
    .read_data(read_data),
    .read_valid(read_valid),
    .region(region)
  );

  src_slice_locate u_locate (
    .pipe_clk(pipe_clk),
    .reset(reset),
    .region(region),
    .nb_lo_in(nb_lo_in),
    .nb_hi_in(nb_hi_in),
    .nb_lo_out(nb_lo_out),
    .nb_hi_out(nb_hi_out),
    .erase(erase)
  );

  src_slice_combine u_combine (
    .pipe_clk(pipe_clk),
    .reset(reset),
    .replay_mask(replay_mask),
    .weight(replay_weight),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .differ(differ),
    .differ_valid(differ_valid),
    .differ_first(differ_first),
    .differ_last(differ_last),
    .llr(llr),
    .llr_valid(llr_valid),
    .llr_last(llr_last)
  );

  src_slice_counters u_counters (
    .pipe_clk(pipe_clk),
    .reset(reset),
    .differ(differ),
    .differ_valid(differ_valid),
    .differ_first(differ_first),
    .differ_last(differ_last),
    .count(count)
  );

  src_slice_weights u_weights (
    .clk(clk),
    .reset(reset),
    .wt_we(wt_we),
    .wt_sel(wt_sel),
    .wt_data(wt_data),
    .wt_commit(wt_commit),
    .wt_revert(wt_revert),
    .capture_open(capture_open),
    .capture_pass(capture_pass),
    .replay_mask(replay_mask),
    .active(weight),
    .effective(replay_weight)
  );

  src_slice_readout u_readout (
    .clk(clk),
    .reset(reset),
    .st_sel(st_sel),
    .count(count),
    .weight(weight),
    .st_data(st_data)
  );

  src_slice_output u_output (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .reset(reset),
    .advance(advance),
    .erase(erase),
    .llr(llr),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data)
  );

endmodule

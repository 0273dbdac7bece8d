// Four-track slice of the retry combiner (port shell)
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

  assign scan_out = '0;
  assign out_valid = 1'b0;
  assign out_last = 1'b0;
  assign out_data = '0;
  assign st_data = '0;
  assign st_full = 1'b0;
  assign st_busy = 1'b0;
  assign st_short = '0;
  assign nb_lo_out = '0;
  assign nb_hi_out = '0;

endmodule

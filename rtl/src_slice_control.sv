// Slice control: reset, advance, replay settings and capture commands.
// Every control input is registered once here. The registered advance drives
// the clock gate of the whole replay pipeline, so all eight slices freeze and
// move on the same edge. During reset the gate is held open so that the
// gated registers see the reset too.
module src_slice_control
  import src_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ctl_adv,
  input  logic              ctl_replay,
  input  logic [PASSES-1:0] ctl_mask,
  input  logic              ctl_capture,
  input  logic              ctl_close,
  input  logic [2:0]        ctl_pass,
  input  logic [4:0]        cfg_disagree,
  input  logic [4:0]        cfg_collapse,

  output logic              reset,
  output logic              advance,
  output logic              pipe_clk,
  output logic              replay_start,
  output logic [PASSES-1:0] replay_mask,
  output logic [4:0]        disagree_threshold,
  output logic [4:0]        disagree_threshold_less,
  output logic [4:0]        collapse_threshold,
  output logic [4:0]        collapse_threshold_less,
  output logic              capture_open,
  output logic              capture_close,
  output logic [2:0]        capture_pass
);

  logic              reset_n;
  logic [PASSES-1:0] mask_in;
  logic [4:0]        disagree_in;
  logic [4:0]        collapse_in;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      replay_start <= 1'b0;
      capture_open <= 1'b0;
      capture_close <= 1'b0;
    end else begin
      advance <= ctl_adv;
      replay_start <= ctl_replay;
      capture_open <= ctl_capture;
      capture_close <= ctl_close;
    end
  end

  // command arguments
  always_ff @(posedge clk) begin
    mask_in <= ctl_mask;
    disagree_in <= cfg_disagree;
    collapse_in <= cfg_collapse;
    capture_pass <= ctl_pass;
  end

  // replay settings
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_mask <= '0;
      disagree_threshold <= '0;
      disagree_threshold_less <= '0;
      collapse_threshold <= '0;
      collapse_threshold_less <= '0;
    end else if (replay_start) begin
      replay_mask <= mask_in;
      disagree_threshold <= disagree_in;
      disagree_threshold_less <= disagree_in - 5'd1;
      collapse_threshold <= collapse_in;
      collapse_threshold_less <= collapse_in - 5'd1;
    end
  end

  // pipeline clock gate
  src_clock_gate u_pipe_gate (
    .clk(clk),
    .en(advance | reset),
    .test_en(scan_en),
    .gclk(pipe_clk)
  );

endmodule

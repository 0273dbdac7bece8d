// Pass sequencer.
// Commands open and close captures and start replays, and the sequencer keeps
// the state of every pass. A capture closes on the CLOSE command, on the idle
// limit from the input stations, or a set number of cycles after the first
// slice reports a full track. A replay reads the valid passes of PASS_MASK,
// and one that follows complete feedback waits until the new weights apply.
module src_top_sequencer
  import src_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // commands and settings
  input  logic                  cmd_valid,
  input  logic [6:0]            cmd_data,
  input  logic                  auto_replay,
  input  logic [PASSES-1:0]     pass_mask,
  input  logic [11:0]           skew_limit,

  // events
  input  logic                  any_full,
  input  logic                  all_idle,
  input  logic [31:0]           st_short,
  input  logic                  idle_close,
  input  logic                  last_moved,
  input  logic                  round_closing,
  input  logic                  weights_applied,

  // slice commands
  output logic                  ctl_replay,
  output logic                  ctl_capture,
  output logic                  ctl_close,
  output logic [PASSES-1:0]     replay_mask,
  output logic [2:0]            capture_pass,

  // state
  output logic                  capture_open,
  output logic                  capturing,
  output logic [PASSES-1:0]     pass_valid,
  output logic                  replaying,
  output logic                  replay_pending,
  output logic [PASSES-1:0]     fresh_mask,
  output logic [31:0]           short_tracks,
  output logic [15:0]           replay_count,

  // errors
  output logic                  capture_refused,
  output logic                  replay_refused,
  output logic                  command_invalid
);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_OPEN,
    CAPTURE_DONE
  } capture_state_t;

  // Blanking after a capture opens covers the stale st_full of the last
  // capture, which the slices clear only once ctl_capture has reached them.
  localparam logic [3:0] OPEN_BLANK = 4'd15;
  localparam logic [3:0] CLOSE_BLANK = 4'd4;

  // The first st_full reaches the sequencer 7 cycles after the 256th beat was
  // at the pins, and ctl_close needs 3 more to reach the slices, where the
  // beats are 2 cycles behind the pins. The loop takes all of the smallest
  // SKEW_LIMIT (8), so the close leaves in the first cycle that st_full shows.
  localparam logic [11:0] SKEW_LOOP = 12'd8;

  capture_state_t capture_state;
  logic [3:0]     blank;
  logic [11:0]    skew_count;

  logic [1:0]        command_count;
  logic              command_single;
  logic              capture_command;
  logic              replay_command;
  logic              close_command;
  logic [2:0]        command_pass;
  logic [PASSES-1:0] capture_onehot;
  logic [PASSES-1:0] stored_onehot;
  logic              unused_command_bit;
  logic              capture_accept;
  logic              skew_hit;
  logic              close_accept;
  logic              capture_complete;
  logic              replay_accept;
  logic              replay_hold;
  logic              replay_try;
  logic [PASSES-1:0] start_mask;
  logic              replay_start;
  logic              slices_full;
  logic              slices_idle;
  logic [31:0]       slices_short;

  // Return stage of the slices' status. The stations register it once beside
  // the slices, and the OR and AND over the slices come before this second
  // register, so that the wire across the die does not meet the skew logic
  // in the same cycle.
  always_ff @(posedge clk) begin
    slices_full <= any_full;
    slices_idle <= all_idle;
    slices_short <= st_short;
  end

  // command decode
  assign command_count = 2'(cmd_data[0]) + 2'(cmd_data[1]) + 2'(cmd_data[2]);
  assign command_single = cmd_valid & (command_count == 2'd1);
  assign capture_command = command_single & cmd_data[0];
  assign replay_command = command_single & cmd_data[1];
  assign close_command = command_single & cmd_data[2];
  assign command_pass = cmd_data[6:4];
  assign capture_onehot = PASSES'(1) << command_pass;
  assign stored_onehot = PASSES'(1) << capture_pass;
  assign unused_command_bit = cmd_data[3];

  // capture open and close
  assign capture_accept = capture_command
                        & (command_pass < 3'(PASSES))
                        & (capture_state == CAPTURE_IDLE)
                        & ~(replaying & |(replay_mask & capture_onehot));
  assign capture_refused = capture_command & ~capture_accept;

  assign skew_hit = slices_full & (blank == 4'd0) & (skew_count >= skew_limit - SKEW_LOOP);
  assign close_accept = (capture_state == CAPTURE_OPEN) & (close_command | idle_close | skew_hit);
  assign capture_complete = (capture_state == CAPTURE_DONE) & (blank == 4'd0) & slices_idle;

  assign command_invalid = (cmd_valid & (command_count > 2'd1))
                         | (close_command & (capture_state != CAPTURE_OPEN));

  // replay start
  assign replay_accept = replay_command & ~replaying & ~replay_pending;
  assign replay_hold = replay_accept & round_closing;
  assign replay_try = (replay_accept & ~round_closing)
                    | (weights_applied & (auto_replay | replay_pending));
  assign start_mask = pass_mask & pass_valid & ~(capture_accept ? capture_onehot : '0);
  assign replay_start = replay_try & (start_mask != '0);
  assign replay_refused = (replay_command & (replaying | replay_pending))
                        | (replay_try & (start_mask == '0));

  // capture state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_state <= CAPTURE_IDLE;
      capture_pass <= '0;
      blank <= '0;
      skew_count <= '0;
      short_tracks <= '0;
    end else begin
      if (blank != 4'd0) begin
        blank <= blank - 4'd1;
      end
      if (capture_state == CAPTURE_OPEN && slices_full && blank == 4'd0) begin
        if (skew_count != 12'hFFF) begin
          skew_count <= skew_count + 12'd1;
        end
      end else begin
        skew_count <= '0;
      end
      if (capture_accept) begin
        capture_state <= CAPTURE_OPEN;
        capture_pass <= command_pass;
        blank <= OPEN_BLANK;
      end else if (close_accept) begin
        capture_state <= CAPTURE_DONE;
        blank <= CLOSE_BLANK;
      end else if (capture_complete) begin
        capture_state <= CAPTURE_IDLE;
        short_tracks <= slices_short;
      end
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_valid <= '0;
      fresh_mask <= '0;
    end else begin
      if (capture_accept) begin
        pass_valid <= pass_valid & ~capture_onehot;
      end else if (capture_complete) begin
        pass_valid <= pass_valid | stored_onehot;
      end
      if (replay_start) begin
        fresh_mask <= capture_accept ? capture_onehot : '0;
      end else if (capture_accept) begin
        fresh_mask <= fresh_mask | capture_onehot;
      end
    end
  end

  // replay state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replaying <= 1'b0;
      replay_pending <= 1'b0;
      replay_mask <= '0;
      replay_count <= '0;
    end else begin
      if (replay_start) begin
        replaying <= 1'b1;
        replay_mask <= start_mask;
      end else if (last_moved) begin
        replaying <= 1'b0;
        replay_count <= replay_count + 16'd1;
      end
      if (replay_hold) begin
        replay_pending <= 1'b1;
      end else if (weights_applied) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // slice command pulses
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctl_replay <= 1'b0;
      ctl_capture <= 1'b0;
      ctl_close <= 1'b0;
    end else begin
      ctl_replay <= replay_start;
      ctl_capture <= capture_accept;
      ctl_close <= close_accept;
    end
  end

  assign capture_open = (capture_state == CAPTURE_OPEN);
  assign capturing = (capture_state != CAPTURE_IDLE);

endmodule

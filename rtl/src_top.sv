// Top of the retry combiner: eight slices, their stations and the shared units
module src_top
  import src_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [TRACKS-1:0]       det_valid,
  input  logic [16*TRACKS-1:0]    det_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_last,
  output logic [16*TRACKS-1:0]    out_data,

  input  logic                    fb_valid,
  output logic                    fb_ready,
  input  logic [15:0]             fb_data,

  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [9:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [2*SLICES+1:0]     scan_in,
  output logic [2*SLICES+1:0]     scan_out
);

  // resets
  logic core_rst_n;
  logic access_rst_n;
  logic port_rst_n;

  // input stations
  logic [TRACKS-1:0]     station_valid;
  logic [16*TRACKS-1:0]  station_data;
  logic                  idle_close;

  // register port
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_shown;
  logic        access_valid;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // registers
  logic                  read_valid;
  logic                  read_weight;
  logic [4:0]            read_track;
  logic [2:0]            read_pass;
  logic                  read_done;
  logic [COUNT_BITS-1:0] read_data;
  logic                  cmd_valid;
  logic [6:0]            cmd_data;
  logic                  auto_replay;
  logic [PASSES-1:0]     pass_mask;
  logic [11:0]           skew_limit;
  logic [15:0]           idle_limit;
  logic [4:0]            disagree_threshold;
  logic [4:0]            collapse_threshold;
  logic [63:0]           weight_table;

  // sequencer
  logic              ctl_replay;
  logic              ctl_capture;
  logic              ctl_close;
  logic [PASSES-1:0] replay_mask;
  logic [2:0]        capture_pass;
  logic              capture_open;
  logic              capturing;
  logic [PASSES-1:0] pass_valid;
  logic              replaying;
  logic              replay_pending;
  logic [PASSES-1:0] fresh_mask;
  logic [31:0]       short_tracks;
  logic [15:0]       replay_count;
  logic              capture_refused;
  logic              replay_refused;
  logic              command_invalid;

  // weight unit and feedback receiver
  logic [5:0]             st_sel;
  logic [SLICES-1:0]      wt_we;
  logic [4:0]             wt_sel;
  logic [WEIGHT_BITS-1:0] wt_data;
  logic                   wt_commit;
  logic                   wt_revert;
  logic                   fb_wait;
  logic                   weights_busy;
  logic                   round_closing;
  logic                   beat_done;
  logic                   beat_full;
  logic [15:0]            beat_data;
  logic                   last_taken;
  logic                   dropped;

  // output buffer
  logic ctl_adv;
  logic last_moved;

  // status returned by the stations
  logic [SLICES-1:0]              st_full;
  logic [SLICES-1:0]              st_busy;
  logic [TRACKS-1:0]              st_short;
  logic [SLICES*COUNT_BITS-1:0]   st_data;
  logic                           any_full;
  logic                           all_idle;

  // slice pins
  logic [SLICES-1:0]       slice_rst_n;
  logic [SLICES-1:0]       slice_ctl_adv;
  logic [SLICES-1:0]       slice_ctl_replay;
  logic [PASSES-1:0]       slice_ctl_mask [SLICES];
  logic [SLICES-1:0]       slice_ctl_capture;
  logic [SLICES-1:0]       slice_ctl_close;
  logic [2:0]              slice_ctl_pass [SLICES];
  logic [4:0]              slice_cfg_disagree [SLICES];
  logic [4:0]              slice_cfg_collapse [SLICES];
  logic [SLICES-1:0]       slice_wt_we;
  logic [4:0]              slice_wt_sel [SLICES];
  logic [WEIGHT_BITS-1:0]  slice_wt_data [SLICES];
  logic [SLICES-1:0]       slice_wt_commit;
  logic [SLICES-1:0]       slice_wt_revert;
  logic [5:0]              slice_st_sel [SLICES];
  logic [SLICES-1:0]       slice_st_full;
  logic [SLICES-1:0]       slice_st_busy;
  logic [TRACKS-1:0]       slice_st_short;
  logic [SLICES*COUNT_BITS-1:0] slice_st_data;
  logic [SLICES-1:0]       slice_out_valid;
  logic [SLICES-1:0]       slice_out_last;
  logic [16*TRACKS-1:0]    slice_out_data;

  // Neighbor flags: up runs from slice k to slice k+1, down the other way.
  logic [1:0] nb_up [SLICES-1];
  logic [1:0] nb_down [SLICES-1];

  logic [1:0] nb_edge_lo;
  logic [1:0] nb_edge_hi;

  // The slices run in lockstep. Each bank of the output buffer takes its own
  // slice's out_valid, and slice 3, the nearest to the stream pins, gives the
  // last flag. The flags of tracks 0 and 31 have no neighbor to go to.
  localparam int CONTROL = 3;

  logic unused_outputs;

  assign unused_outputs = &{1'b0, slice_out_last[SLICES-1:CONTROL+1], slice_out_last[CONTROL-1:0],
                            nb_edge_lo, nb_edge_hi, scan_in[2*SLICES+1:2*SLICES]};

  // Lockstep: every slice marks the same beats, and the same last beat. It
  // is judged only while rst_n is high and the core is out of reset, since
  // the slices' registers are reset only from the core reset, some edges
  // after rst_n falls.
  always_ff @(posedge clk) begin
    if (rst_n && core_rst_n) begin
      assert (slice_out_valid == '0 || slice_out_valid == '1);
      assert (!slice_out_valid[CONTROL] || slice_out_last == '0 || slice_out_last == '1);
    end
  end

  // read pointer copies one-hot and equal
  always_ff @(posedge clk) begin
    if (rst_n && core_rst_n) begin
      assert ($onehot(u_output.g_row[0].read_select));
      assert (u_output.g_row[0].read_select == u_output.g_row[1].read_select);
    end
  end

  // top scan chains are stitched after synthesis
  assign scan_out[2*SLICES+1:2*SLICES] = 2'b00;

  src_top_reset u_reset (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_n),
    .access_rst_n (access_rst_n),
    .port_rst_n   (port_rst_n)
  );

  src_top_input u_input (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .station_valid (station_valid),
    .station_data  (station_data),
    .capture_open  (capture_open),
    .idle_limit    (idle_limit),
    .idle_close    (idle_close)
  );

  src_top_register_port u_register_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .port_rst_n (port_rst_n),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata),
    .ack_shown  (ack_shown)
  );

  src_top_register_access u_register_access (
    .clk          (clk),
    .access_rst_n (access_rst_n),
    .core_rst_n   (core_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .ack_shown    (ack_shown),
    .ack_level    (ack_level),
    .ack_rdata    (ack_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  src_top_registers u_registers (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .access_valid       (access_valid),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .read_valid         (read_valid),
    .read_weight        (read_weight),
    .read_track         (read_track),
    .read_pass          (read_pass),
    .read_done          (read_done),
    .read_data          (read_data),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .auto_replay        (auto_replay),
    .pass_mask          (pass_mask),
    .skew_limit         (skew_limit),
    .idle_limit         (idle_limit),
    .disagree_threshold (disagree_threshold),
    .collapse_threshold (collapse_threshold),
    .weight_table       (weight_table),
    .pass_valid         (pass_valid),
    .capturing          (capturing),
    .capture_pass       (capture_pass),
    .replaying          (replaying),
    .fb_wait            (fb_wait),
    .weights_busy       (weights_busy),
    .replay_pending     (replay_pending),
    .replay_mask        (replay_mask),
    .short_tracks       (short_tracks),
    .replay_count       (replay_count),
    .capture_refused    (capture_refused),
    .replay_refused     (replay_refused),
    .command_invalid    (command_invalid),
    .fb_dropped         (dropped)
  );

  assign any_full = |st_full;
  assign all_idle = ~|st_busy;

  src_top_sequencer u_sequencer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .auto_replay     (auto_replay),
    .pass_mask       (pass_mask),
    .skew_limit      (skew_limit),
    .any_full        (any_full),
    .all_idle        (all_idle),
    .st_short        (st_short),
    .idle_close      (idle_close),
    .last_moved      (last_moved),
    .round_closing   (round_closing),
    .weights_applied (wt_commit),
    .ctl_replay      (ctl_replay),
    .ctl_capture     (ctl_capture),
    .ctl_close       (ctl_close),
    .replay_mask     (replay_mask),
    .capture_pass    (capture_pass),
    .capture_open    (capture_open),
    .capturing       (capturing),
    .pass_valid      (pass_valid),
    .replaying       (replaying),
    .replay_pending  (replay_pending),
    .fresh_mask      (fresh_mask),
    .short_tracks    (short_tracks),
    .replay_count    (replay_count),
    .capture_refused (capture_refused),
    .replay_refused  (replay_refused),
    .command_invalid (command_invalid)
  );

  src_top_feedback u_feedback (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .fb_valid   (fb_valid),
    .fb_data    (fb_data),
    .fb_ready   (fb_ready),
    .fb_wait    (fb_wait),
    .last_moved (last_moved),
    .beat_done  (beat_done),
    .beat_full  (beat_full),
    .beat_data  (beat_data),
    .last_taken (last_taken),
    .dropped    (dropped)
  );

  src_top_weight u_weight (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .beat_full    (beat_full),
    .beat_data    (beat_data),
    .last_taken   (last_taken),
    .beat_done    (beat_done),
    .last_moved   (last_moved),
    .replay_start (ctl_replay),
    .replay_mask  (replay_mask),
    .fresh_mask   (fresh_mask),
    .weight_table (weight_table),
    .fb_wait      (fb_wait),
    .weights_busy (weights_busy),
    .round_closing (round_closing),
    .read_valid   (read_valid),
    .read_weight  (read_weight),
    .read_track   (read_track),
    .read_pass    (read_pass),
    .read_done    (read_done),
    .read_data    (read_data),
    .st_sel       (st_sel),
    .st_data      (st_data),
    .wt_we        (wt_we),
    .wt_sel       (wt_sel),
    .wt_data      (wt_data),
    .wt_commit    (wt_commit),
    .wt_revert    (wt_revert)
  );

  src_top_output #(
    .CONTROL      (CONTROL)
  ) u_output (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .replay_start (ctl_replay),
    .ctl_adv      (ctl_adv),
    .slice_valid  (slice_out_valid),
    .slice_last   (slice_out_last[CONTROL]),
    .slice_data   (slice_out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last),
    .out_data     (out_data),
    .last_moved   (last_moved)
  );

  // slice 0: tracks 0 to 3, tape edge below

  src_top_station u_station0 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[0]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[0]),
    .st_busy            (st_busy[0]),
    .st_short           (st_short[3:0]),
    .st_data            (st_data[9:0]),
    .slice_rst_n        (slice_rst_n[0]),
    .slice_ctl_adv      (slice_ctl_adv[0]),
    .slice_ctl_replay   (slice_ctl_replay[0]),
    .slice_ctl_mask     (slice_ctl_mask[0]),
    .slice_ctl_capture  (slice_ctl_capture[0]),
    .slice_ctl_close    (slice_ctl_close[0]),
    .slice_ctl_pass     (slice_ctl_pass[0]),
    .slice_cfg_disagree (slice_cfg_disagree[0]),
    .slice_cfg_collapse (slice_cfg_collapse[0]),
    .slice_wt_we        (slice_wt_we[0]),
    .slice_wt_sel       (slice_wt_sel[0]),
    .slice_wt_data      (slice_wt_data[0]),
    .slice_wt_commit    (slice_wt_commit[0]),
    .slice_wt_revert    (slice_wt_revert[0]),
    .slice_st_sel       (slice_st_sel[0]),
    .slice_st_full      (slice_st_full[0]),
    .slice_st_busy      (slice_st_busy[0]),
    .slice_st_short     (slice_st_short[3:0]),
    .slice_st_data      (slice_st_data[9:0])
  );

  src_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .det_valid    (station_valid[3:0]),
    .det_data     (station_data[63:0]),
    .out_valid    (slice_out_valid[0]),
    .out_last     (slice_out_last[0]),
    .out_data     (slice_out_data[63:0]),
    .ctl_adv      (slice_ctl_adv[0]),
    .ctl_replay   (slice_ctl_replay[0]),
    .ctl_mask     (slice_ctl_mask[0]),
    .ctl_capture  (slice_ctl_capture[0]),
    .ctl_close    (slice_ctl_close[0]),
    .ctl_pass     (slice_ctl_pass[0]),
    .cfg_disagree (slice_cfg_disagree[0]),
    .cfg_collapse (slice_cfg_collapse[0]),
    .wt_we        (slice_wt_we[0]),
    .wt_sel       (slice_wt_sel[0]),
    .wt_data      (slice_wt_data[0]),
    .wt_commit    (slice_wt_commit[0]),
    .wt_revert    (slice_wt_revert[0]),
    .st_sel       (slice_st_sel[0]),
    .st_data      (slice_st_data[9:0]),
    .st_full      (slice_st_full[0]),
    .st_busy      (slice_st_busy[0]),
    .st_short     (slice_st_short[3:0]),
    .nb_lo_in     (2'b00),
    .nb_lo_out    (nb_edge_lo),
    .nb_hi_in     (nb_down[0]),
    .nb_hi_out    (nb_up[0])
  );

  // slice 1: tracks 4 to 7

  src_top_station u_station1 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[1]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[1]),
    .st_busy            (st_busy[1]),
    .st_short           (st_short[7:4]),
    .st_data            (st_data[19:10]),
    .slice_rst_n        (slice_rst_n[1]),
    .slice_ctl_adv      (slice_ctl_adv[1]),
    .slice_ctl_replay   (slice_ctl_replay[1]),
    .slice_ctl_mask     (slice_ctl_mask[1]),
    .slice_ctl_capture  (slice_ctl_capture[1]),
    .slice_ctl_close    (slice_ctl_close[1]),
    .slice_ctl_pass     (slice_ctl_pass[1]),
    .slice_cfg_disagree (slice_cfg_disagree[1]),
    .slice_cfg_collapse (slice_cfg_collapse[1]),
    .slice_wt_we        (slice_wt_we[1]),
    .slice_wt_sel       (slice_wt_sel[1]),
    .slice_wt_data      (slice_wt_data[1]),
    .slice_wt_commit    (slice_wt_commit[1]),
    .slice_wt_revert    (slice_wt_revert[1]),
    .slice_st_sel       (slice_st_sel[1]),
    .slice_st_full      (slice_st_full[1]),
    .slice_st_busy      (slice_st_busy[1]),
    .slice_st_short     (slice_st_short[7:4]),
    .slice_st_data      (slice_st_data[19:10])
  );

  src_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .det_valid    (station_valid[7:4]),
    .det_data     (station_data[127:64]),
    .out_valid    (slice_out_valid[1]),
    .out_last     (slice_out_last[1]),
    .out_data     (slice_out_data[127:64]),
    .ctl_adv      (slice_ctl_adv[1]),
    .ctl_replay   (slice_ctl_replay[1]),
    .ctl_mask     (slice_ctl_mask[1]),
    .ctl_capture  (slice_ctl_capture[1]),
    .ctl_close    (slice_ctl_close[1]),
    .ctl_pass     (slice_ctl_pass[1]),
    .cfg_disagree (slice_cfg_disagree[1]),
    .cfg_collapse (slice_cfg_collapse[1]),
    .wt_we        (slice_wt_we[1]),
    .wt_sel       (slice_wt_sel[1]),
    .wt_data      (slice_wt_data[1]),
    .wt_commit    (slice_wt_commit[1]),
    .wt_revert    (slice_wt_revert[1]),
    .st_sel       (slice_st_sel[1]),
    .st_data      (slice_st_data[19:10]),
    .st_full      (slice_st_full[1]),
    .st_busy      (slice_st_busy[1]),
    .st_short     (slice_st_short[7:4]),
    .nb_lo_in     (nb_up[0]),
    .nb_lo_out    (nb_down[0]),
    .nb_hi_in     (nb_down[1]),
    .nb_hi_out    (nb_up[1])
  );

  // slice 2: tracks 8 to 11

  src_top_station u_station2 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[2]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[2]),
    .st_busy            (st_busy[2]),
    .st_short           (st_short[11:8]),
    .st_data            (st_data[29:20]),
    .slice_rst_n        (slice_rst_n[2]),
    .slice_ctl_adv      (slice_ctl_adv[2]),
    .slice_ctl_replay   (slice_ctl_replay[2]),
    .slice_ctl_mask     (slice_ctl_mask[2]),
    .slice_ctl_capture  (slice_ctl_capture[2]),
    .slice_ctl_close    (slice_ctl_close[2]),
    .slice_ctl_pass     (slice_ctl_pass[2]),
    .slice_cfg_disagree (slice_cfg_disagree[2]),
    .slice_cfg_collapse (slice_cfg_collapse[2]),
    .slice_wt_we        (slice_wt_we[2]),
    .slice_wt_sel       (slice_wt_sel[2]),
    .slice_wt_data      (slice_wt_data[2]),
    .slice_wt_commit    (slice_wt_commit[2]),
    .slice_wt_revert    (slice_wt_revert[2]),
    .slice_st_sel       (slice_st_sel[2]),
    .slice_st_full      (slice_st_full[2]),
    .slice_st_busy      (slice_st_busy[2]),
    .slice_st_short     (slice_st_short[11:8]),
    .slice_st_data      (slice_st_data[29:20])
  );

  src_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .det_valid    (station_valid[11:8]),
    .det_data     (station_data[191:128]),
    .out_valid    (slice_out_valid[2]),
    .out_last     (slice_out_last[2]),
    .out_data     (slice_out_data[191:128]),
    .ctl_adv      (slice_ctl_adv[2]),
    .ctl_replay   (slice_ctl_replay[2]),
    .ctl_mask     (slice_ctl_mask[2]),
    .ctl_capture  (slice_ctl_capture[2]),
    .ctl_close    (slice_ctl_close[2]),
    .ctl_pass     (slice_ctl_pass[2]),
    .cfg_disagree (slice_cfg_disagree[2]),
    .cfg_collapse (slice_cfg_collapse[2]),
    .wt_we        (slice_wt_we[2]),
    .wt_sel       (slice_wt_sel[2]),
    .wt_data      (slice_wt_data[2]),
    .wt_commit    (slice_wt_commit[2]),
    .wt_revert    (slice_wt_revert[2]),
    .st_sel       (slice_st_sel[2]),
    .st_data      (slice_st_data[29:20]),
    .st_full      (slice_st_full[2]),
    .st_busy      (slice_st_busy[2]),
    .st_short     (slice_st_short[11:8]),
    .nb_lo_in     (nb_up[1]),
    .nb_lo_out    (nb_down[1]),
    .nb_hi_in     (nb_down[2]),
    .nb_hi_out    (nb_up[2])
  );

  // slice 3: tracks 12 to 15

  src_top_station u_station3 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[3]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[3]),
    .st_busy            (st_busy[3]),
    .st_short           (st_short[15:12]),
    .st_data            (st_data[39:30]),
    .slice_rst_n        (slice_rst_n[3]),
    .slice_ctl_adv      (slice_ctl_adv[3]),
    .slice_ctl_replay   (slice_ctl_replay[3]),
    .slice_ctl_mask     (slice_ctl_mask[3]),
    .slice_ctl_capture  (slice_ctl_capture[3]),
    .slice_ctl_close    (slice_ctl_close[3]),
    .slice_ctl_pass     (slice_ctl_pass[3]),
    .slice_cfg_disagree (slice_cfg_disagree[3]),
    .slice_cfg_collapse (slice_cfg_collapse[3]),
    .slice_wt_we        (slice_wt_we[3]),
    .slice_wt_sel       (slice_wt_sel[3]),
    .slice_wt_data      (slice_wt_data[3]),
    .slice_wt_commit    (slice_wt_commit[3]),
    .slice_wt_revert    (slice_wt_revert[3]),
    .slice_st_sel       (slice_st_sel[3]),
    .slice_st_full      (slice_st_full[3]),
    .slice_st_busy      (slice_st_busy[3]),
    .slice_st_short     (slice_st_short[15:12]),
    .slice_st_data      (slice_st_data[39:30])
  );

  src_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .det_valid    (station_valid[15:12]),
    .det_data     (station_data[255:192]),
    .out_valid    (slice_out_valid[3]),
    .out_last     (slice_out_last[3]),
    .out_data     (slice_out_data[255:192]),
    .ctl_adv      (slice_ctl_adv[3]),
    .ctl_replay   (slice_ctl_replay[3]),
    .ctl_mask     (slice_ctl_mask[3]),
    .ctl_capture  (slice_ctl_capture[3]),
    .ctl_close    (slice_ctl_close[3]),
    .ctl_pass     (slice_ctl_pass[3]),
    .cfg_disagree (slice_cfg_disagree[3]),
    .cfg_collapse (slice_cfg_collapse[3]),
    .wt_we        (slice_wt_we[3]),
    .wt_sel       (slice_wt_sel[3]),
    .wt_data      (slice_wt_data[3]),
    .wt_commit    (slice_wt_commit[3]),
    .wt_revert    (slice_wt_revert[3]),
    .st_sel       (slice_st_sel[3]),
    .st_data      (slice_st_data[39:30]),
    .st_full      (slice_st_full[3]),
    .st_busy      (slice_st_busy[3]),
    .st_short     (slice_st_short[15:12]),
    .nb_lo_in     (nb_up[2]),
    .nb_lo_out    (nb_down[2]),
    .nb_hi_in     (nb_down[3]),
    .nb_hi_out    (nb_up[3])
  );

  // slice 4: tracks 16 to 19

  src_top_station u_station4 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[4]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[4]),
    .st_busy            (st_busy[4]),
    .st_short           (st_short[19:16]),
    .st_data            (st_data[49:40]),
    .slice_rst_n        (slice_rst_n[4]),
    .slice_ctl_adv      (slice_ctl_adv[4]),
    .slice_ctl_replay   (slice_ctl_replay[4]),
    .slice_ctl_mask     (slice_ctl_mask[4]),
    .slice_ctl_capture  (slice_ctl_capture[4]),
    .slice_ctl_close    (slice_ctl_close[4]),
    .slice_ctl_pass     (slice_ctl_pass[4]),
    .slice_cfg_disagree (slice_cfg_disagree[4]),
    .slice_cfg_collapse (slice_cfg_collapse[4]),
    .slice_wt_we        (slice_wt_we[4]),
    .slice_wt_sel       (slice_wt_sel[4]),
    .slice_wt_data      (slice_wt_data[4]),
    .slice_wt_commit    (slice_wt_commit[4]),
    .slice_wt_revert    (slice_wt_revert[4]),
    .slice_st_sel       (slice_st_sel[4]),
    .slice_st_full      (slice_st_full[4]),
    .slice_st_busy      (slice_st_busy[4]),
    .slice_st_short     (slice_st_short[19:16]),
    .slice_st_data      (slice_st_data[49:40])
  );

  src_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .det_valid    (station_valid[19:16]),
    .det_data     (station_data[319:256]),
    .out_valid    (slice_out_valid[4]),
    .out_last     (slice_out_last[4]),
    .out_data     (slice_out_data[319:256]),
    .ctl_adv      (slice_ctl_adv[4]),
    .ctl_replay   (slice_ctl_replay[4]),
    .ctl_mask     (slice_ctl_mask[4]),
    .ctl_capture  (slice_ctl_capture[4]),
    .ctl_close    (slice_ctl_close[4]),
    .ctl_pass     (slice_ctl_pass[4]),
    .cfg_disagree (slice_cfg_disagree[4]),
    .cfg_collapse (slice_cfg_collapse[4]),
    .wt_we        (slice_wt_we[4]),
    .wt_sel       (slice_wt_sel[4]),
    .wt_data      (slice_wt_data[4]),
    .wt_commit    (slice_wt_commit[4]),
    .wt_revert    (slice_wt_revert[4]),
    .st_sel       (slice_st_sel[4]),
    .st_data      (slice_st_data[49:40]),
    .st_full      (slice_st_full[4]),
    .st_busy      (slice_st_busy[4]),
    .st_short     (slice_st_short[19:16]),
    .nb_lo_in     (nb_up[3]),
    .nb_lo_out    (nb_down[3]),
    .nb_hi_in     (nb_down[4]),
    .nb_hi_out    (nb_up[4])
  );

  // slice 5: tracks 20 to 23

  src_top_station u_station5 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[5]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[5]),
    .st_busy            (st_busy[5]),
    .st_short           (st_short[23:20]),
    .st_data            (st_data[59:50]),
    .slice_rst_n        (slice_rst_n[5]),
    .slice_ctl_adv      (slice_ctl_adv[5]),
    .slice_ctl_replay   (slice_ctl_replay[5]),
    .slice_ctl_mask     (slice_ctl_mask[5]),
    .slice_ctl_capture  (slice_ctl_capture[5]),
    .slice_ctl_close    (slice_ctl_close[5]),
    .slice_ctl_pass     (slice_ctl_pass[5]),
    .slice_cfg_disagree (slice_cfg_disagree[5]),
    .slice_cfg_collapse (slice_cfg_collapse[5]),
    .slice_wt_we        (slice_wt_we[5]),
    .slice_wt_sel       (slice_wt_sel[5]),
    .slice_wt_data      (slice_wt_data[5]),
    .slice_wt_commit    (slice_wt_commit[5]),
    .slice_wt_revert    (slice_wt_revert[5]),
    .slice_st_sel       (slice_st_sel[5]),
    .slice_st_full      (slice_st_full[5]),
    .slice_st_busy      (slice_st_busy[5]),
    .slice_st_short     (slice_st_short[23:20]),
    .slice_st_data      (slice_st_data[59:50])
  );

  src_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .det_valid    (station_valid[23:20]),
    .det_data     (station_data[383:320]),
    .out_valid    (slice_out_valid[5]),
    .out_last     (slice_out_last[5]),
    .out_data     (slice_out_data[383:320]),
    .ctl_adv      (slice_ctl_adv[5]),
    .ctl_replay   (slice_ctl_replay[5]),
    .ctl_mask     (slice_ctl_mask[5]),
    .ctl_capture  (slice_ctl_capture[5]),
    .ctl_close    (slice_ctl_close[5]),
    .ctl_pass     (slice_ctl_pass[5]),
    .cfg_disagree (slice_cfg_disagree[5]),
    .cfg_collapse (slice_cfg_collapse[5]),
    .wt_we        (slice_wt_we[5]),
    .wt_sel       (slice_wt_sel[5]),
    .wt_data      (slice_wt_data[5]),
    .wt_commit    (slice_wt_commit[5]),
    .wt_revert    (slice_wt_revert[5]),
    .st_sel       (slice_st_sel[5]),
    .st_data      (slice_st_data[59:50]),
    .st_full      (slice_st_full[5]),
    .st_busy      (slice_st_busy[5]),
    .st_short     (slice_st_short[23:20]),
    .nb_lo_in     (nb_up[4]),
    .nb_lo_out    (nb_down[4]),
    .nb_hi_in     (nb_down[5]),
    .nb_hi_out    (nb_up[5])
  );

  // slice 6: tracks 24 to 27

  src_top_station u_station6 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[6]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[6]),
    .st_busy            (st_busy[6]),
    .st_short           (st_short[27:24]),
    .st_data            (st_data[69:60]),
    .slice_rst_n        (slice_rst_n[6]),
    .slice_ctl_adv      (slice_ctl_adv[6]),
    .slice_ctl_replay   (slice_ctl_replay[6]),
    .slice_ctl_mask     (slice_ctl_mask[6]),
    .slice_ctl_capture  (slice_ctl_capture[6]),
    .slice_ctl_close    (slice_ctl_close[6]),
    .slice_ctl_pass     (slice_ctl_pass[6]),
    .slice_cfg_disagree (slice_cfg_disagree[6]),
    .slice_cfg_collapse (slice_cfg_collapse[6]),
    .slice_wt_we        (slice_wt_we[6]),
    .slice_wt_sel       (slice_wt_sel[6]),
    .slice_wt_data      (slice_wt_data[6]),
    .slice_wt_commit    (slice_wt_commit[6]),
    .slice_wt_revert    (slice_wt_revert[6]),
    .slice_st_sel       (slice_st_sel[6]),
    .slice_st_full      (slice_st_full[6]),
    .slice_st_busy      (slice_st_busy[6]),
    .slice_st_short     (slice_st_short[27:24]),
    .slice_st_data      (slice_st_data[69:60])
  );

  src_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .det_valid    (station_valid[27:24]),
    .det_data     (station_data[447:384]),
    .out_valid    (slice_out_valid[6]),
    .out_last     (slice_out_last[6]),
    .out_data     (slice_out_data[447:384]),
    .ctl_adv      (slice_ctl_adv[6]),
    .ctl_replay   (slice_ctl_replay[6]),
    .ctl_mask     (slice_ctl_mask[6]),
    .ctl_capture  (slice_ctl_capture[6]),
    .ctl_close    (slice_ctl_close[6]),
    .ctl_pass     (slice_ctl_pass[6]),
    .cfg_disagree (slice_cfg_disagree[6]),
    .cfg_collapse (slice_cfg_collapse[6]),
    .wt_we        (slice_wt_we[6]),
    .wt_sel       (slice_wt_sel[6]),
    .wt_data      (slice_wt_data[6]),
    .wt_commit    (slice_wt_commit[6]),
    .wt_revert    (slice_wt_revert[6]),
    .st_sel       (slice_st_sel[6]),
    .st_data      (slice_st_data[69:60]),
    .st_full      (slice_st_full[6]),
    .st_busy      (slice_st_busy[6]),
    .st_short     (slice_st_short[27:24]),
    .nb_lo_in     (nb_up[5]),
    .nb_lo_out    (nb_down[5]),
    .nb_hi_in     (nb_down[6]),
    .nb_hi_out    (nb_up[6])
  );

  // slice 7: tracks 28 to 31, tape edge above

  src_top_station u_station7 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ctl_adv            (ctl_adv),
    .ctl_replay         (ctl_replay),
    .ctl_mask           (replay_mask),
    .ctl_capture        (ctl_capture),
    .ctl_close          (ctl_close),
    .ctl_pass           (capture_pass),
    .cfg_disagree       (disagree_threshold),
    .cfg_collapse       (collapse_threshold),
    .wt_we              (wt_we[7]),
    .wt_sel             (wt_sel),
    .wt_data            (wt_data),
    .wt_commit          (wt_commit),
    .wt_revert          (wt_revert),
    .st_sel             (st_sel),
    .st_full            (st_full[7]),
    .st_busy            (st_busy[7]),
    .st_short           (st_short[31:28]),
    .st_data            (st_data[79:70]),
    .slice_rst_n        (slice_rst_n[7]),
    .slice_ctl_adv      (slice_ctl_adv[7]),
    .slice_ctl_replay   (slice_ctl_replay[7]),
    .slice_ctl_mask     (slice_ctl_mask[7]),
    .slice_ctl_capture  (slice_ctl_capture[7]),
    .slice_ctl_close    (slice_ctl_close[7]),
    .slice_ctl_pass     (slice_ctl_pass[7]),
    .slice_cfg_disagree (slice_cfg_disagree[7]),
    .slice_cfg_collapse (slice_cfg_collapse[7]),
    .slice_wt_we        (slice_wt_we[7]),
    .slice_wt_sel       (slice_wt_sel[7]),
    .slice_wt_data      (slice_wt_data[7]),
    .slice_wt_commit    (slice_wt_commit[7]),
    .slice_wt_revert    (slice_wt_revert[7]),
    .slice_st_sel       (slice_st_sel[7]),
    .slice_st_full      (slice_st_full[7]),
    .slice_st_busy      (slice_st_busy[7]),
    .slice_st_short     (slice_st_short[31:28]),
    .slice_st_data      (slice_st_data[79:70])
  );

  src_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .det_valid    (station_valid[31:28]),
    .det_data     (station_data[511:448]),
    .out_valid    (slice_out_valid[7]),
    .out_last     (slice_out_last[7]),
    .out_data     (slice_out_data[511:448]),
    .ctl_adv      (slice_ctl_adv[7]),
    .ctl_replay   (slice_ctl_replay[7]),
    .ctl_mask     (slice_ctl_mask[7]),
    .ctl_capture  (slice_ctl_capture[7]),
    .ctl_close    (slice_ctl_close[7]),
    .ctl_pass     (slice_ctl_pass[7]),
    .cfg_disagree (slice_cfg_disagree[7]),
    .cfg_collapse (slice_cfg_collapse[7]),
    .wt_we        (slice_wt_we[7]),
    .wt_sel       (slice_wt_sel[7]),
    .wt_data      (slice_wt_data[7]),
    .wt_commit    (slice_wt_commit[7]),
    .wt_revert    (slice_wt_revert[7]),
    .st_sel       (slice_st_sel[7]),
    .st_data      (slice_st_data[79:70]),
    .st_full      (slice_st_full[7]),
    .st_busy      (slice_st_busy[7]),
    .st_short     (slice_st_short[31:28]),
    .nb_lo_in     (nb_up[6]),
    .nb_lo_out    (nb_down[6]),
    .nb_hi_in     (2'b00),
    .nb_hi_out    (nb_edge_hi)
  );

endmodule

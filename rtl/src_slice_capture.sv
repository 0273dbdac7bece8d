// Capture of one pass: per-track deskew and the store writer.
// Beat i of track t is written into deskew buffer t at word i/4, lane i%4,
// with data replicated to all lanes and a one-lane write mask. The writer
// walks the store words in order and reads word j/4 of all four buffers once
// every track has delivered beat j, or once the capture has closed. Lane j%4
// of the four tracks forms store word j, and a lane that was never delivered
// is written as 0 (amplitude class 0, LLR 0).
module src_slice_capture
  import src_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       capture_open,
  input  logic                       capture_close,
  input  logic [2:0]                 capture_pass,

  input  logic [SLICE_TRACKS-1:0]    beat_valid,
  input  logic [16*SLICE_TRACKS-1:0] beat_data,

  output logic [PASSES-1:0]          store_write,
  output logic [7:0]                 store_address,
  output logic [16*SLICE_TRACKS-1:0] store_data,

  output logic                       full,
  output logic                       busy,
  output logic [SLICE_TRACKS-1:0]    short_tracks
);

  localparam int LANES = 4;

  logic                    open;
  logic [2:0]              pass;
  logic [8:0]              beat_count [SLICE_TRACKS];
  logic [SLICE_TRACKS-1:0] take;
  logic [SLICE_TRACKS-1:0] track_full;

  logic [8:0]              word_index;
  logic [SLICE_TRACKS-1:0] delivered;
  logic                    read_ready;
  logic                    read_pending;
  logic [1:0]              read_lane;
  logic [7:0]              read_index;
  logic [SLICE_TRACKS-1:0] read_delivered;
  logic [63:0]             deskew_data [SLICE_TRACKS];

  // open and pass
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (capture_open) begin
      open <= 1'b1;
    end else if (capture_close) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_open) begin
      pass <= capture_pass;
    end
  end

  // beat counters and deskew buffers
  for (genvar t = 0; t < SLICE_TRACKS; t++) begin : g_track
    logic [63:0] lane_mask;

    assign take[t] = open && beat_valid[t] && !beat_count[t][8];
    assign track_full[t] = beat_count[t][8];
    assign delivered[t] = beat_count[t] > word_index;

    always_ff @(posedge clk) begin
      if (reset || capture_open) begin
        beat_count[t] <= '0;
      end else if (take[t]) begin
        beat_count[t] <= beat_count[t] + 9'd1;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_mask[16*lane+15:16*lane] = {16{beat_count[t][1:0] == lane}};
    end

    src_deskew_ram u_deskew (
      .clk(clk),
      .write(take[t]),
      .write_address(beat_count[t][7:2]),
      .write_data({LANES{beat_data[16*t+15:16*t]}}),
      .write_mask(lane_mask),
      .read(read_ready),
      .read_address(word_index[7:2]),
      .read_data(deskew_data[t])
    );
  end

  // st_full is registered once more after the counter, three cycles after
  // the 256th beat at the slice pins. A new capture clears it at once.
  always_ff @(posedge clk) begin
    if (reset || capture_open) begin
      full <= 1'b0;
    end else begin
      full <= |track_full;
    end
  end

  // writer: one deskew read a cycle
  assign read_ready = !word_index[8] && (!open || &delivered);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= 9'd256;
    end else if (capture_open) begin
      word_index <= '0;
    end else if (read_ready) begin
      word_index <= word_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture_open) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= word_index[1:0];
    read_index <= word_index[7:0];
    read_delivered <= delivered;
  end

  // lane select and store write
  always_ff @(posedge clk) begin
    for (int t = 0; t < SLICE_TRACKS; t++) begin
      store_data[16*t+:16] <= deskew_data[t][16*read_lane+:16] & {16{read_delivered[t]}};
    end
    store_address <= read_index;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PASSES; p++) begin
      if (reset) begin
        store_write[p] <= 1'b0;
      end else begin
        store_write[p] <= read_pending && (pass == 3'(p));
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= capture_open || open || !word_index[8] || read_pending || (|store_write);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      short_tracks <= '0;
    end else if (!open && busy) begin
      short_tracks <= ~track_full;
    end
  end

endmodule

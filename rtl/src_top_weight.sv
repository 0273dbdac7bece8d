// Weight unit.
// For each feedback beat taken while the block waits, it reads the latched
// count of the beat's track for every pass of the completed replay, looks the
// new weight up in WEIGHT_TABLE and writes it into the slice's pending set.
// The reads of the passes leave on consecutive cycles and their answers come
// back in the same order. After the beat with last set it commits the pending
// weights in every slice. Between beats it serves register reads of WEIGHT
// and COUNT over st_sel.
module src_top_weight
  import src_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,

  // feedback beats
  input  logic                            beat_full,
  input  logic [15:0]                     beat_data,
  input  logic                            last_taken,
  output logic                            beat_done,

  // replay state
  input  logic                            last_moved,
  input  logic                            replay_start,
  input  logic [PASSES-1:0]               replay_mask,
  input  logic [PASSES-1:0]               fresh_mask,
  input  logic [63:0]                     weight_table,
  output logic                            fb_wait,
  output logic                            weights_busy,
  output logic                            round_closing,

  // register reads
  input  logic                            read_valid,
  input  logic                            read_weight,
  input  logic [4:0]                      read_track,
  input  logic [2:0]                      read_pass,
  output logic                            read_done,
  output logic [COUNT_BITS-1:0]           read_data,

  // slice side
  output logic [5:0]                      st_sel,
  input  logic [SLICES*COUNT_BITS-1:0]    st_data,
  output logic [SLICES-1:0]               wt_we,
  output logic [4:0]                      wt_sel,
  output logic [WEIGHT_BITS-1:0]          wt_data,
  output logic                            wt_commit,
  output logic                            wt_revert
);

  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_READ,
    UNIT_BEAT,
    UNIT_COMMIT
  } unit_state_t;

  // st_sel is registered here and twice in the station, the slice answers
  // within two cycles, and st_data is registered in the station and again
  // here, after the choice of the slice.
  localparam logic [3:0] READ_WAIT = 4'd6;

  unit_state_t        state;
  logic [3:0]         wait_count;
  logic [2:0]         slice_index;
  logic [2:0]         pass_index;
  logic               beat_pending;
  logic               abort;
  logic               round_active;
  logic               sample;
  logic [COUNT_BITS-1:0] count_value;
  logic [COUNT_BITS-1:0] slice_count;
  logic [1:0]         flip_class;
  logic [1:0]         count_class;
  logic [3:0]         table_index;
  logic [PASSES-1:0]  pass_onehot;
  logic               pass_used;
  logic               last_pass;

  function automatic logic [1:0] count_class_of(input logic [COUNT_BITS-1:0] value);
    if (value < 10'd4) begin
      return 2'd0;
    end else if (value < 10'd16) begin
      return 2'd1;
    end else if (value < 10'd64) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // The receiver clears its beat one cycle after beat_done, so the beat is
  // not taken up again in that cycle.
  assign beat_pending = beat_full & ~beat_done;
  assign abort = replay_start & fb_wait;
  assign round_active = fb_wait | weights_busy;
  assign sample = (state == UNIT_BEAT) ? (wait_count >= READ_WAIT) : (wait_count == READ_WAIT);

  // table lookup
  assign slice_count = st_data[slice_index*COUNT_BITS +: COUNT_BITS];
  assign flip_class = count_class_of(beat_data[9:0]);
  assign count_class = count_class_of(count_value);
  assign table_index = {flip_class, count_class};
  assign pass_onehot = PASSES'(1) << pass_index;
  assign pass_used = |(pass_onehot & replay_mask & ~fresh_mask);
  assign last_pass = (pass_index == 3'(PASSES - 1));

  // register reads
  assign read_done = (state == UNIT_READ) & sample;
  assign read_data = st_sel[5] ? COUNT_BITS'(count_value[WEIGHT_BITS-1:0]) : count_value;

  // The sequencer sees weights_busy a cycle after the last beat is taken, so
  // it holds a commanded replay on that beat as well. A replay start in the
  // same cycle ends the wait instead, and the beat is discarded.
  assign round_closing = weights_busy | (last_taken & fb_wait);

  // feedback round
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fb_wait <= 1'b0;
      weights_busy <= 1'b0;
    end else begin
      if (last_moved) begin
        fb_wait <= 1'b1;
      end else if (replay_start || (last_taken && fb_wait)) begin
        fb_wait <= 1'b0;
      end
      if (last_taken && fb_wait && !replay_start) begin
        weights_busy <= 1'b1;
      end else if (state == UNIT_COMMIT) begin
        weights_busy <= 1'b0;
      end
    end
  end

  // return stage of the chosen slice's answer
  always_ff @(posedge clk) begin
    count_value <= slice_count;
  end

  // state machine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= UNIT_IDLE;
      wait_count <= '0;
      slice_index <= '0;
      pass_index <= '0;
      beat_done <= 1'b0;
    end else begin
      beat_done <= 1'b0;
      if (wait_count != 4'hF) begin
        wait_count <= wait_count + 4'd1;
      end
      case (state)
        UNIT_IDLE: begin
          if (beat_pending && !round_active) begin
            beat_done <= 1'b1;
          end
          if (read_valid) begin
            state <= UNIT_READ;
            slice_index <= read_track[4:2];
            wait_count <= '0;
          end else if (beat_pending && round_active && !abort) begin
            state <= UNIT_BEAT;
            slice_index <= beat_data[14:12];
            pass_index <= '0;
            wait_count <= '0;
          end
        end
        UNIT_READ: begin
          if (sample) begin
            state <= UNIT_IDLE;
          end
        end
        UNIT_BEAT: begin
          if (abort) begin
            state <= UNIT_IDLE;
          end else if (sample) begin
            pass_index <= pass_index + 3'd1;
            if (last_pass && beat_data[15]) begin
              state <= UNIT_COMMIT;
              beat_done <= 1'b1;
            end else if (last_pass) begin
              state <= UNIT_IDLE;
              beat_done <= 1'b1;
            end
          end
        end
        UNIT_COMMIT: begin
          state <= UNIT_IDLE;
        end
      endcase
    end
  end

  // st_sel: kind 1 reads the active weight, kind 0 the latched count
  always_ff @(posedge clk) begin
    if (state == UNIT_IDLE && read_valid) begin
      st_sel <= {read_weight, read_track[1:0], read_pass};
    end else if (state == UNIT_IDLE && beat_pending && round_active && !abort) begin
      st_sel <= {1'b0, beat_data[11:10], 3'd0};
    end else if (state == UNIT_BEAT) begin
      st_sel[2:0] <= st_sel[2:0] + 3'd1;
    end
  end

  // weight writes and commands
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wt_we <= '0;
      wt_commit <= 1'b0;
      wt_revert <= 1'b0;
    end else begin
      wt_we <= '0;
      if (state == UNIT_BEAT && sample && pass_used && !abort) begin
        wt_we[slice_index] <= 1'b1;
      end
      wt_commit <= (state == UNIT_COMMIT);
      wt_revert <= abort;
    end
  end

  always_ff @(posedge clk) begin
    wt_sel <= {beat_data[11:10], pass_index};
    wt_data <= weight_table[table_index*WEIGHT_BITS +: WEIGHT_BITS];
  end

endmodule

// Output buffer and advance source.
// Beats from the slices land in a six-entry buffer, and the port register
// drives out_* from its head. The advance to the slices is registered here,
// in each slice's station and again in each slice, so a beat reaches the
// buffer four cycles after the advance that moves it out. The advance drops
// as soon as the free entries fall to the beats still in flight, so no beat
// is ever lost, and at full rate the stream never pauses.
//
// The buffer is kept in one bank a slice, each written on that slice's own
// out_valid with a write index of its own, so that no enable crosses the die.
// The slices run in lockstep, which the assertion in src_top checks. One
// slice, CONTROL, also gives the last flag and drives the buffer's occupancy.
// The read pointer is one-hot and kept twice, once for the north row's banks
// and once for the south row's. Both copies load together and always hold the
// same entry (asserted in src_top), and each drives only its own half of the
// port register, so it can be placed beside that half.
module src_top_output
  import src_pkg::*;
#(
  parameter int CONTROL = 3
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    replay_start,
  output logic                    ctl_adv,

  input  logic [SLICES-1:0]       slice_valid,
  input  logic                    slice_last,
  input  logic [16*TRACKS-1:0]    slice_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_last,
  output logic [16*TRACKS-1:0]    out_data,
  output logic                    last_moved
);

  localparam int DEPTH = 6;
  localparam int BANK_WIDTH = 16 * SLICE_TRACKS;
  localparam int ROWS = 2;
  localparam int ROW_SLICES = SLICES / ROWS;

  logic             run;
  logic             advance_delay1;
  logic             advance_delay2;
  logic             advance_delay3;
  logic [2:0]       in_flight;
  logic [2:0]       occupancy;
  logic             beat_in;
  logic             load;
  logic [DEPTH-1:0] last_flag;
  logic [16*TRACKS-1:0] head_data;

  assign beat_in = slice_valid[CONTROL];

  // advance source
  assign in_flight = 3'(ctl_adv) + 3'(advance_delay1) + 3'(advance_delay2) + 3'(advance_delay3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      ctl_adv <= 1'b0;
      advance_delay1 <= 1'b0;
      advance_delay2 <= 1'b0;
      advance_delay3 <= 1'b0;
    end else begin
      if (replay_start) begin
        run <= 1'b1;
      end else if (beat_in && slice_last) begin
        run <= 1'b0;
      end
      ctl_adv <= run & (occupancy + in_flight < 3'(DEPTH));
      advance_delay1 <= ctl_adv;
      advance_delay2 <= advance_delay1;
      advance_delay3 <= advance_delay2;
    end
  end

  // read side
  assign load = (occupancy != 3'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(beat_in) - 3'(load);
    end
  end

  // read pointer, one copy a row (0 north, 1 south)
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [DEPTH-1:0] read_select;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_select <= DEPTH'(1);
      end else if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Banks. Entries sit on gated clocks, because the kit has no enable
  // flip-flop and 3,000 hold muxes would double the buffer.
  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    logic             valid;
    logic [2:0]       write_index;
    logic [DEPTH-1:0] entry_enable;
    logic [DEPTH-1:0] entry_clock;
    logic [BANK_WIDTH-1:0] entry [DEPTH];

    assign valid = slice_valid[s];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_index <= '0;
      end else if (valid) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign entry_enable[i] = valid & (write_index == 3'(i));

      src_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_enable[i]),
        .test_en (scan_en),
        .gclk    (entry_clock[i])
      );

      logic [BANK_WIDTH-1:0] word;

      always_ff @(posedge entry_clock[i]) begin
        word <= slice_data[BANK_WIDTH*s +: BANK_WIDTH];
      end

      assign entry[i] = word;

      if (s == CONTROL) begin : g_last
        logic last;

        always_ff @(posedge entry_clock[i]) begin
          last <= slice_last;
        end

        assign last_flag[i] = last;
      end
    end

    // read multiplexer on the row's pointer copy
    logic [BANK_WIDTH-1:0] head;

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head |= entry[i] & {BANK_WIDTH{g_row[s / ROW_SLICES].read_select[i]}};
      end
    end

    assign head_data[BANK_WIDTH*s +: BANK_WIDTH] = head;
  end

  // Port register. Its load comes from out_ready late in the cycle, so it
  // holds by a multiplexer on the free-running clock rather than behind a
  // clock gate, whose clock pin is reached earlier than the registers it
  // clocks. Both next values are formed from registers, and out_ready only
  // selects between them: with the port free the head moves in if there is
  // one, and with the port stalled it moves in only if out_valid is low.
  logic [16*TRACKS-1:0] next_ready;
  logic [16*TRACKS-1:0] next_stalled;
  logic [16*TRACKS-1:0] port_next;

  assign next_ready = (occupancy != 3'd0) ? head_data : out_data;
  assign next_stalled = (occupancy != 3'd0 && !out_valid) ? head_data : out_data;

  src_top_ready_select #(
    .WIDTH        (16 * TRACKS)
  ) u_ready_select (
    .ready        (out_ready),
    .when_ready   (next_ready),
    .when_stalled (next_stalled),
    .selected     (port_next)
  );

  always_ff @(posedge clk) begin
    out_data <= port_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      last_moved <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
      if (load) begin
        out_last <= |(last_flag & g_row[CONTROL / ROW_SLICES].read_select);
      end
      last_moved <= out_valid & out_ready & out_last;
    end
  end

endmodule

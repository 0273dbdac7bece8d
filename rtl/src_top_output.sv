// Output buffer and advance source.
// Beats from the slices land in a six-entry buffer, and the port register
// drives out_* from its head. The advance to the slices is registered here,
// in each slice's station and again in each slice, so a beat reaches the
// buffer four cycles after the advance that moves it out. The advance drops
// as soon as the free entries fall to the beats still in flight, so no beat
// is ever lost, and at full rate the stream never pauses.
module src_top_output
  import src_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    replay_start,
  output logic                    ctl_adv,

  input  logic                    slice_valid,
  input  logic                    slice_last,
  input  logic [16*TRACKS-1:0]    slice_data,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_last,
  output logic [16*TRACKS-1:0]    out_data,
  output logic                    last_moved
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 16 * TRACKS + 1;

  logic             run;
  logic             advance_delay1;
  logic             advance_delay2;
  logic             advance_delay3;
  logic [2:0]       in_flight;
  logic [2:0]       occupancy;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic             load;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clock;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             port_enable;
  logic             port_clock;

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
      end else if (slice_valid && slice_last) begin
        run <= 1'b0;
      end
      ctl_adv <= run & (occupancy + in_flight < 3'(DEPTH));
      advance_delay1 <= ctl_adv;
      advance_delay2 <= advance_delay1;
      advance_delay3 <= advance_delay2;
    end
  end

  // buffer pointers
  assign load = (occupancy != 3'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupancy <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      occupancy <= occupancy + 3'(slice_valid) - 3'(load);
      if (slice_valid) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (load) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
    end
  end

  // Entries and the port register sit on gated clocks, because the kit has no
  // enable flip-flop and 3,000 hold muxes would double the buffer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = slice_valid & (write_index == 3'(i));

    src_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_enable[i]),
      .test_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clock[i]) begin
      word <= {slice_last, slice_data};
    end

    assign entry[i] = word;
  end

  // Port register. Its gate also opens during reset, to clear out_last.
  assign port_enable = load | ~core_rst_n;

  src_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_enable),
    .test_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    out_data <= entry[read_index][16*TRACKS-1:0];
  end

  always_ff @(posedge port_clock) begin
    if (!core_rst_n) begin
      out_last <= 1'b0;
    end else begin
      out_last <= entry[read_index][16*TRACKS];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      last_moved <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
      last_moved <= out_valid & out_ready & out_last;
    end
  end

endmodule

// Input stations beside the detector pins, and the idle limit.
// Every detector bit is registered once before it travels to the slices. The
// idle limit is decided here because it must drop the first beat after the
// idle run, and ctl_close would reach the slices two cycles too late for
// that. The valids are gated from that beat on until the next capture opens.
module src_top_input
  import src_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic [TRACKS-1:0]       det_valid,
  input  logic [16*TRACKS-1:0]    det_data,
  output logic [TRACKS-1:0]       station_valid,
  output logic [16*TRACKS-1:0]    station_data,

  input  logic                    capture_open,
  input  logic [15:0]             idle_limit,
  output logic                    idle_close
);

  logic        open_delay1;
  logic        open_delay2;
  logic        armed;
  logic        seen;
  logic [15:0] idle_run;
  logic [15:0] idle_next;
  logic        idle_hit;
  logic        gate_closed;
  logic        any_valid;
  logic        close_now;

  // Station cycle s holds the pins of cycle s-1, and the slices take beats
  // from two cycles after the capture opens, so arming waits two cycles.
  assign armed = capture_open & open_delay2;
  assign any_valid = |station_valid;
  assign close_now = armed & idle_hit & ~any_valid & ~gate_closed;
  assign idle_next = (idle_run == 16'hFFFF) ? idle_run : idle_run + 16'd1;

  // valid stations
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      station_valid <= '0;
    end else begin
      station_valid <= det_valid & ~{TRACKS{gate_closed | close_now}};
    end
  end

  // data stations
  always_ff @(posedge clk) begin
    station_data <= det_data;
  end

  // idle run
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_delay1 <= 1'b0;
      open_delay2 <= 1'b0;
      seen <= 1'b0;
      idle_run <= '0;
      idle_hit <= 1'b0;
      gate_closed <= 1'b0;
      idle_close <= 1'b0;
    end else begin
      open_delay1 <= capture_open;
      open_delay2 <= open_delay1;
      idle_close <= close_now;
      if (close_now) begin
        gate_closed <= 1'b1;
      end else if (capture_open && !open_delay1) begin
        gate_closed <= 1'b0;
      end
      if (!armed || any_valid) begin
        seen <= armed;
        idle_run <= '0;
        idle_hit <= 1'b0;
      end else if (seen) begin
        idle_run <= idle_next;
        idle_hit <= (idle_next >= idle_limit - 16'd1);
      end
    end
  end

endmodule

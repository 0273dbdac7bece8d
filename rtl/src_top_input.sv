// Input stations beside the detector pins, and the idle limit.
// Every detector bit passes two register stages before it travels on to the
// slices. The idle limit is decided between the two stages, because it must
// drop the first beat after the idle run, and ctl_close would reach the
// slices too late for that. The OR of the 32 valids over the west margin is
// registered once at its root, so the decision for the beat in the first
// stage is made on the beats up to the one before it, as with a single stage.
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

  logic [TRACKS-1:0]    pin_valid;
  logic [16*TRACKS-1:0] pin_data;
  logic                 open_delay1;
  logic                 open_delay2;
  logic                 open_delay3;
  logic                 armed;
  logic                 seen;
  logic [15:0]          idle_run;
  logic [15:0]          idle_next;
  logic                 idle_hit;
  logic                 gate_closed;
  logic                 any_valid;
  logic                 close_now;

  // Station cycle s holds the pins of cycle s-2, and any_valid the pins of
  // cycle s-2 as well. The slices take beats from three cycles after the
  // capture opens, so arming waits three cycles.
  assign armed = capture_open & open_delay3;
  assign close_now = armed & idle_hit & ~any_valid & ~gate_closed;
  assign idle_next = (idle_run == 16'hFFFF) ? idle_run : idle_run + 16'd1;

  // first stage, beside the pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= det_data;
  end

  // valid reduction, registered at its root
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= |pin_valid;
    end
  end

  // second stage, with the idle gate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      station_valid <= '0;
    end else begin
      station_valid <= pin_valid & ~{TRACKS{gate_closed | close_now}};
    end
  end

  always_ff @(posedge clk) begin
    station_data <= pin_data;
  end

  // idle run
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_delay1 <= 1'b0;
      open_delay2 <= 1'b0;
      open_delay3 <= 1'b0;
      seen <= 1'b0;
      idle_run <= '0;
      idle_hit <= 1'b0;
      gate_closed <= 1'b0;
      idle_close <= 1'b0;
    end else begin
      open_delay1 <= capture_open;
      open_delay2 <= open_delay1;
      open_delay3 <= open_delay2;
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

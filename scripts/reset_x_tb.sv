// Four-state reset check of src_top: control outputs known after both resets
`timescale 1ns/1ps

module reset_x_tb;
  import src_pkg::*;

  logic                 clk = 1'b0;
  logic                 reg_clk = 1'b0;
  logic                 rst_n = 1'bx;
  logic                 reg_rst_n = 1'bx;
  logic [TRACKS-1:0]    det_valid = '0;
  logic [16*TRACKS-1:0] det_data = '0;
  logic                 out_ready = 1'b0;
  logic                 fb_valid = 1'b0;
  logic [15:0]          fb_data = '0;
  logic                 reg_req = 1'b0;
  logic                 reg_we = 1'b0;
  logic [9:0]           reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [2*SLICES+1:0]  scan_in = '0;

  logic                 out_valid;
  logic                 out_last;
  logic [16*TRACKS-1:0] out_data;
  logic                 fb_ready;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [2*SLICES+1:0]  scan_out;

  always #0.4444 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  src_top dut (.*);

  // control pins of each slice, in one vector a slice
  `define SLICE_CONTROL(k) {dut.u_slice``k.ctl_adv, dut.u_slice``k.ctl_replay, dut.u_slice``k.ctl_mask, \
    dut.u_slice``k.ctl_capture, dut.u_slice``k.ctl_close, dut.u_slice``k.ctl_pass, \
    dut.u_slice``k.st_full, dut.u_slice``k.st_busy, dut.u_slice``k.out_valid}
  localparam int CONTROL_BITS = PASSES + 9;
  logic [CONTROL_BITS-1:0] slice_control [SLICES];
  assign slice_control[0] = `SLICE_CONTROL(0);
  assign slice_control[1] = `SLICE_CONTROL(1);
  assign slice_control[2] = `SLICE_CONTROL(2);
  assign slice_control[3] = `SLICE_CONTROL(3);
  assign slice_control[4] = `SLICE_CONTROL(4);
  assign slice_control[5] = `SLICE_CONTROL(5);
  assign slice_control[6] = `SLICE_CONTROL(6);
  assign slice_control[7] = `SLICE_CONTROL(7);

  // first unknown sample of each item, 0 while none was seen
  realtime top_unknown [5];
  realtime slice_unknown [SLICES];
  logic checking = 1'b0;

  always @(posedge clk or posedge reg_clk) begin
    if (checking) begin
      if ($isunknown(out_valid) && top_unknown[0] == 0) top_unknown[0] = $realtime;
      if ($isunknown(out_last) && top_unknown[1] == 0) top_unknown[1] = $realtime;
      if ($isunknown(fb_ready) && top_unknown[2] == 0) top_unknown[2] = $realtime;
      if ($isunknown(reg_ack) && top_unknown[3] == 0) top_unknown[3] = $realtime;
      if ($isunknown(scan_out) && top_unknown[4] == 0) top_unknown[4] = $realtime;
      for (int k = 0; k < SLICES; k++) begin
        if ($isunknown(slice_control[k]) && slice_unknown[k] == 0) slice_unknown[k] = $realtime;
      end
    end
  end

  task automatic judge(input string name, input realtime first);
    if (first == 0) $display("reset_x: ok   %s known after reset", name);
    else $display("reset_x: FAIL %s unknown at %0.3f ns", name, first);
  endtask

  initial begin
    static string top_names [5] = '{"out_valid", "out_last", "fb_ready", "reg_ack", "scan_out"};
    foreach (top_unknown[i]) top_unknown[i] = 0;
    foreach (slice_unknown[k]) slice_unknown[k] = 0;

    // resets unknown, then both asserted for six register clocks and judged
    // from the fifth on, once every synchronizer has passed the reset
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #1 checking = 1'b1;
    @(posedge reg_clk);

    // both released
    #1 rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    repeat (3) @(posedge reg_clk);
    checking = 1'b0;

    foreach (top_names[i]) judge(top_names[i], top_unknown[i]);
    for (int k = 0; k < SLICES; k++) begin
      if (slice_unknown[k] != 0) begin
        $display("reset_x: FAIL u_slice%0d control pins unknown at %0.3f ns: ctl %b st_full %b st_busy %b out_valid %b",
                 k, slice_unknown[k], slice_control[k][CONTROL_BITS-1:3], slice_control[k][2],
                 slice_control[k][1], slice_control[k][0]);
      end else begin
        $display("reset_x: ok   u_slice%0d control pins known after reset", k);
      end
    end
    $display("reset_x: end");
    $finish;
  end

endmodule

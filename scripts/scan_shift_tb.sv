// Scan shift of every chain on a gate-level netlist of src_slice, or of
// src_top with its slices when SCAN_TOP is defined
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift clock, 10 ns
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  wire unused_top;
  src_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .det_valid (32'b0),
    .det_data  (512'b0),
    .out_valid (),
    .out_ready (1'b0),
    .out_last  (),
    .out_data  (),
    .fb_valid  (1'b0),
    .fb_ready  (),
    .fb_data   (16'b0),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (10'b0),
    .reg_wdata (32'b0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  src_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .det_valid    (4'b0),
    .det_data     (64'b0),
    .out_valid    (),
    .out_last     (),
    .out_data     (),
    .ctl_adv      (1'b0),
    .ctl_replay   (1'b0),
    .ctl_mask     (5'b0),
    .ctl_capture  (1'b0),
    .ctl_close    (1'b0),
    .ctl_pass     (3'b0),
    .cfg_disagree (5'b0),
    .cfg_collapse (5'b0),
    .wt_we        (1'b0),
    .wt_sel       (5'b0),
    .wt_data      (4'b0),
    .wt_commit    (1'b0),
    .wt_revert    (1'b0),
    .st_sel       (6'b0),
    .st_data      (),
    .st_full      (),
    .st_busy      (),
    .st_short     (),
    .nb_lo_in     (2'b0),
    .nb_lo_out    (),
    .nb_hi_in     (2'b0),
    .nb_hi_out    ()
  );
`endif

  // At each falling edge the chain outputs are recorded and the next bits
  // applied, so the rising edge between them shifts once.
  int cycles;
  int seed;
  int trace;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift: +cycles= missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen("scan_shift.trace", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($random(seed));
      end
    end
    $fclose(trace);
    $display("scan_shift: end");
    $finish;
  end

endmodule

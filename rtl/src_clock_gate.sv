// Integrated clock gate; test_en forces the clock on during scan shift
module src_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(en),
    .SE(test_en),
    .CLK(clk)
  );

endmodule

// Reset synchronizers of the top, with the scan bypass after each one
module src_top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic access_rst_n,
  output logic port_rst_n
);

  logic core_sync;
  logic access_sync;
  logic port_sync;

  // core reset into clk
  src_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  // register port reset into clk, for the core side of the handshake
  src_sync u_access_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (access_sync)
  );

  // register port reset into reg_clk
  src_sync u_port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_sync)
  );

  // scan bypass
  assign core_rst_n = scan_mode ? rst_n : core_sync;
  assign access_rst_n = scan_mode ? reg_rst_n : access_sync;
  assign port_rst_n = scan_mode ? reg_rst_n : port_sync;

endmodule

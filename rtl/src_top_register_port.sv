// Register port, reg_clk side of the four-phase crossing.
// The core's acknowledge level comes back through a synchronizer whose
// output is reg_ack. While the acknowledge is low, reg_rdata follows the
// core's hold register, which changes on the same core edge as the
// acknowledge level. By the edge on which the synchronizer shows the
// acknowledge, the data has been stable for a whole reg_clk period, and
// reg_rdata holds from there.
module src_top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        port_rst_n,

  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  output logic        ack_shown
);

  logic ack_sync;
  logic ack_port;

  src_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign ack_shown = ack_sync;
  assign ack_port = ack_sync & port_rst_n;

  // The raw reset gates the acknowledge as well. Its synchronized copy comes
  // two edges late, and the core may have raised the level just before the
  // reset reached it, so reg_ack could rise inside the reset without it.
  assign reg_ack = ack_port & reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!ack_port) begin
      reg_rdata <= ack_rdata;
    end
  end

endmodule

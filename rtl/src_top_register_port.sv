// Register port, reg_clk side of the four-phase crossing.
// The core's acknowledge level comes back through a synchronizer whose
// output is reg_ack. While reg_ack is low, reg_rdata follows the core's hold
// register, which changes on the same core edge as the acknowledge level.
// By the edge on which the synchronizer shows the acknowledge, the data has
// been stable for a whole reg_clk period, and reg_rdata holds from there.
module src_top_register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,

  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;

  src_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign reg_ack = ack_sync & port_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_ack) begin
      reg_rdata <= ack_rdata;
    end
  end

endmodule

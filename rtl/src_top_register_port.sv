// Register port, reg_clk side of the four-phase crossing.
// The core's acknowledge level comes back through a synchronizer, and
// reg_ack follows it one reg_clk edge later. The read data is taken from the
// core's hold register on that edge, when it has been stable for at least
// two reg_clk edges.
module src_top_register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,

  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic answer;

  src_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign answer = ack_sync & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

  // read data, loaded with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (answer) begin
      reg_rdata <= ack_rdata;
    end
  end

endmodule

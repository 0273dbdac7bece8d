// Register port, reg_clk side of the four-phase crossing.
// A request is taken into hold registers, and its level is passed to the core
// domain. The core's acknowledge level comes back through a synchronizer and
// loads the read data. reg_ack falls as soon as the master releases reg_req,
// and the next request waits until the core's acknowledge has fallen too.
module src_top_register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_we,
  output logic [9:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic accept;
  logic answer;
  logic release_done;

  src_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign accept = reg_req & ~req_level & ~reg_ack & ~ack_sync;
  assign answer = req_level & ~reg_ack & ack_sync;
  assign release_done = reg_ack & ~reg_req;

  // handshake levels
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (release_done) begin
        req_level <= 1'b0;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (release_done) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request held for the core
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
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

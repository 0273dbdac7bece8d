// Register port, core side of the four-phase crossing.
// reg_req is synchronized into the core domain, and the master holds reg_we,
// reg_addr and reg_wdata until reg_ack rises, so the access reads them at
// the pins. The access is asserted while the request is up and not yet
// acknowledged, and stays off during a core reset, so a request made before
// or during the reset is served once after it. This side is reset by the
// register port reset only.
module src_top_register_access (
  input  logic        clk,
  input  logic        access_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  output logic        ack_level,
  output logic [31:0] ack_rdata,

  output logic        access_valid,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic req_sync;

  src_sync u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  assign access_valid = req_sync & ~ack_level & access_rst_n & core_rst_n;

  // acknowledge level
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ack_level <= 1'b0;
    end else if (access_valid && access_done) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // Read data, held while the acknowledge crosses. It is reset because the
  // port side copies it whenever reg_ack is low.
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ack_rdata <= '0;
    end else if (access_valid && access_done) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule

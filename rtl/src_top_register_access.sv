// Register port, core side of the four-phase crossing.
// reg_req is synchronized into the core domain, and the access waits until
// reg_we, reg_addr and reg_wdata have had their 5 ns port budget. It is held
// off during a core reset, so a request made before or during the reset is
// served once after it. A write that was performed before a core reset and
// whose acknowledge the port had not yet shown is performed again after the
// reset from its own copy of the fields. This side is reset by the register
// port reset only.
module src_top_register_access (
  input  logic        clk,
  input  logic        access_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        ack_shown,
  output logic        ack_level,
  output logic [31:0] ack_rdata,

  output logic        access_valid,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // The fields may reach the pins 5 ns after the reg_clk edge that launched
  // the request, and the request may arrive at once. The access is taken
  // SETTLE cycles after the synchronizer shows the request, at the eighth
  // core edge after its first stage took it, which is the bound in the SDC.
  localparam logic [2:0] SETTLE = 3'd6;

  logic       req_sync;
  logic       ack_seen;
  logic [2:0] settle;
  logic       request_valid;
  logic       performed;
  logic       repeat_write;
  logic       held_write;
  logic [9:0] held_addr;
  logic [31:0] held_wdata;

  src_sync u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  // the port's acknowledge, back in the core domain
  src_sync u_seen_sync (
    .clk (clk),
    .d   (ack_shown),
    .q   (ack_seen)
  );

  // field settling time
  always_ff @(posedge clk) begin
    if (!access_rst_n || !req_sync || ack_level) begin
      settle <= '0;
    end else if (settle != SETTLE) begin
      settle <= settle + 3'd1;
    end
  end

  // access from the pins, or the repeat of a write after a core reset
  assign request_valid = req_sync & ~ack_level & (settle == SETTLE) & ~repeat_write;
  assign access_valid = (request_valid | repeat_write) & access_rst_n & core_rst_n;
  assign access_we = repeat_write | reg_we;
  assign access_addr = repeat_write ? held_addr : reg_addr;
  assign access_wdata = repeat_write ? held_wdata : reg_wdata;
  assign performed = request_valid & access_rst_n & core_rst_n & access_done;

  // acknowledge level
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ack_level <= 1'b0;
    end else if (performed) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // A core reset wipes a write that the port has not acknowledged yet, so it
  // is repeated once the reset ends. The fields are kept because the master
  // may change them as soon as reg_ack rises, which can happen during the
  // reset.
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      repeat_write <= 1'b0;
    end else if (!core_rst_n && ack_level && !ack_seen && held_write) begin
      repeat_write <= 1'b1;
    end else if (core_rst_n) begin
      repeat_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      held_write <= 1'b0;
    end else if (performed) begin
      held_write <= reg_we;
    end
  end

  always_ff @(posedge clk) begin
    if (performed) begin
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Read data, held while the acknowledge crosses. It is reset because the
  // port side copies it whenever reg_ack is low.
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      ack_rdata <= '0;
    end else if (performed) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule

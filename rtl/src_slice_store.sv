// Pass store and replay reader.
// One address counter reads the same word from every pass of the replay.
// Each macro has its own clock gate, opened by a capture write to it or by
// the advance when its pass is in the replay, so a frozen macro keeps its
// read data. The beat tag (valid, first, last) is set at the read and
// travels with the word.
module src_slice_store
  import src_pkg::*;
(
  input  logic                              clk,
  input  logic                              pipe_clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              advance,
  input  logic                              replay_start,
  input  logic [PASSES-1:0]                 replay_mask,

  input  logic [PASSES-1:0]                 store_write,
  input  logic [7:0]                        store_address,
  input  logic [16*SLICE_TRACKS-1:0]        store_data,

  output logic [PASSES-1:0][16*SLICE_TRACKS-1:0] read_data,
  output logic                              read_valid,
  output logic                              read_first,
  output logic                              read_last
);

  logic [8:0]                               read_address;
  logic                                     reading;
  logic [PASSES-1:0][16*SLICE_TRACKS-1:0]   macro_data;
  logic                                     macro_valid;
  logic                                     macro_first;
  logic                                     macro_last;

  // read address, 256 when idle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= 9'd256;
    end else if (replay_start) begin
      read_address <= '0;
    end else if (advance && !read_address[8]) begin
      read_address <= read_address + 9'd1;
    end
  end

  assign reading = advance && !read_address[8];

  // one macro and one clock gate a pass
  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    logic macro_clk;
    logic enable;

    // Chip enable stays off during reset while the gate is open.
    assign enable = !reset && (store_write[p] || (reading && replay_mask[p]));

    src_clock_gate u_gate (
      .clk(clk),
      .en(store_write[p] || (advance && replay_mask[p]) || reset),
      .test_en(scan_en),
      .gclk(macro_clk)
    );

    src_store_ram u_ram (
      .clk(macro_clk),
      .enable(enable),
      .write(store_write[p]),
      .address(store_write[p] ? store_address : read_address[7:0]),
      .write_data(store_data),
      .read_data(macro_data[p])
    );
  end

  // beat tag at the macro
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
    end else begin
      macro_valid <= !read_address[8];
      macro_first <= read_address == 9'd0;
      macro_last <= read_address == 9'd255;
    end
  end

  // read-data register
  always_ff @(posedge pipe_clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= macro_valid;
      read_first <= macro_first;
      read_last <= macro_last;
    end
  end

endmodule

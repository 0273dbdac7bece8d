// Feedback receiver beside the decoder pins.
// Takes one beat at a time for the weight unit and holds fb_ready low until
// the unit has finished with it. Beats that come while no feedback is awaited
// are taken and dropped at once, so the link never stalls on them.
module src_top_feedback (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        fb_valid,
  input  logic [15:0] fb_data,
  output logic        fb_ready,

  input  logic        fb_wait,
  input  logic        last_moved,
  input  logic        beat_done,
  output logic        beat_full,
  output logic [15:0] beat_data,
  output logic        last_taken,
  output logic        dropped
);

  logic take;
  logic expected;
  logic full_next;

  // A beat in the cycle right after beat 255 moved is already awaited, one
  // cycle before the weight unit shows FB_WAIT.
  assign expected = fb_wait | last_moved;
  assign take = fb_valid & fb_ready;
  assign full_next = (beat_full & ~beat_done) | (take & expected);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fb_ready <= 1'b0;
      beat_full <= 1'b0;
      last_taken <= 1'b0;
      dropped <= 1'b0;
    end else begin
      fb_ready <= ~full_next;
      beat_full <= full_next;
      last_taken <= take & expected & fb_data[15];
      dropped <= take & ~expected;
    end
  end

  always_ff @(posedge clk) begin
    if (take && expected) begin
      beat_data <= fb_data;
    end
  end

endmodule

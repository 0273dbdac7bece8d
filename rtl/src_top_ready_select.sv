// The port register's next value, selected by out_ready alone.
// out_ready comes late in the cycle (445 ps of the 888.8 ps budget) and fans
// out to every bit of the port register, so it is kept to one select level:
// both candidates are formed from registers ahead of it, and this module
// keeps synthesis from folding the select back into their logic.
module src_top_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] when_ready,
  input  logic [WIDTH-1:0] when_stalled,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? when_ready : when_stalled;

endmodule

// Two-way choice of a register's next state by a late select input.
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] stay,
  output logic [WIDTH-1:0] next
);

  assign next = select ? taken : stay;

endmodule

module rounding_adder #(
  parameter int P_WIDTH = 31,
  parameter int SHIFT = 13,
  parameter int OUT_WIDTH = 18
) (
  input  logic [P_WIDTH-1:0]   sum,
  input  logic [P_WIDTH-1:0]   carry,
  output logic [OUT_WIDTH-1:0] result
);

  logic [P_WIDTH-1:0] total;
  logic tie;
  logic [OUT_WIDTH-1:0] quotient;

  // the tree has added half an LSB, so a tie leaves the low bits all zero and the quotient one too high when odd
  assign total = sum + carry;
  assign tie = total[SHIFT-1:0] == '0;
  assign quotient = total[SHIFT +: OUT_WIDTH];
  assign result = {quotient[OUT_WIDTH-1:1], quotient[0] & !tie};

endmodule

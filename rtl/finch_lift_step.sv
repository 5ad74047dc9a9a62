// One 5/3 lifting step as a single three-operand sum
module finch_lift_step (
  input  logic        odd,
  input  logic [15:0] base,
  input  logic [15:0] left,
  input  logic [15:0] right,
  output logic [15:0] result
);

  logic [17:0] base_term;
  logic [17:0] left_term;
  logic [17:0] right_term;
  logic [17:0] sum;

  // Even: s - ((a + b + 2) >> 2) = (4s + 3 + ~a + ~b) >> 2.
  // Odd: d + ((a + b) >> 1) = (4d + 2a + 2b) >> 2.
  assign base_term = odd ? {base, 2'b00} : {base, 2'b11};
  assign left_term = odd ? {left[15], left, 1'b0} : ~{{2{left[15]}}, left};
  assign right_term = odd ? {right[15], right, 1'b0} : ~{{2{right[15]}}, right};
  assign sum = base_term + left_term + right_term;
  assign result = sum[17:2];

endmodule

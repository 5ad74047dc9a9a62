// Green of the inverse color transform, Y - ((Cb + Cr) >> 2)
module finch_rct_green (
  input  logic [15:0] luma,
  input  logic [15:0] blue_difference,
  input  logic [15:0] red_difference,
  output logic [15:0] green
);

  logic [17:0] sum;

  // (4Y + 3 - Cb - Cr) >> 2, with -Cb - Cr = ~Cb + ~Cr + 2
  assign sum = {luma, 2'b11} + ~{{2{blue_difference[15]}}, blue_difference} + ~{{2{red_difference[15]}}, red_difference} + 18'd2;
  assign green = sum[17:2];

endmodule

// Dequantizer for one coefficient with midpoint reconstruction
module finch_dequant (
  input  logic [15:0] coefficient,
  input  logic [3:0]  shift,
  output logic [15:0] value
);

  logic        negative;
  logic        zero;
  logic        scaled;
  logic [15:0] adjusted;
  logic [15:0] shifted;
  logic [15:0] midpoint;

  assign negative = coefficient[15];
  assign zero = coefficient == 16'd0;
  assign scaled = shift != 4'd0;

  // A negative value is decremented before the shift, which gives
  // -((|q| << s) + 2^(s-1)) once the midpoint bit is set below.
  assign adjusted = negative && scaled ? coefficient - 16'd1 : coefficient;
  assign shifted = adjusted << shift;
  assign midpoint = !zero && scaled ? 16'd1 << (shift - 4'd1) : 16'd0;
  assign value = shifted | midpoint;

endmodule

// Simulation model of the 256x256 single-port line-buffer macro
module fakeram7_256x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;

  reg    [255:0] rd_out;
  reg    [255:0] memory [0:255];

  // A write replaces the whole word, and the output holds the last read.
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule

// Simulation model of the 128x64 register file macro (one read, one write port)
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro defines no result for a read of the word being written at the
  // same edge, so the model returns unknown data there. This holds only while
  // rclk and wclk are the same clock, as they are in Finch-DEC.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

// Reset synchronizer: asynchronous assert, release after STAGES clean edges
module finch_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst = ~stage[STAGES-1];

endmodule

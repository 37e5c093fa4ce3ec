// Reset synchronizer: asynchronous assert, synchronous release
module gbt_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign reset = ~stages[STAGES-1];

endmodule

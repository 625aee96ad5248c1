// Two-flop synchronizer for one bit.
module nneq_sync #(
  parameter STAGES = 2
) (
  input  clk,
  input  d,
  output q
);

  reg [STAGES-1:0] stage;

  always @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule

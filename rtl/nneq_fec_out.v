// FEC port register.
module nneq_fec_out (
  input          clk,
  input          rst_n,
  input  [431:0] llr_all,
  input          out_valid,
  output [431:0] fec_llr,
  output         fec_valid
);

  reg  [431:0] llr;
  reg          valid;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= out_valid;
  end

  always @(posedge clk) begin
    if (out_valid)
      llr <= llr_all;
  end

  assign fec_llr = llr;
  assign fec_valid = valid;

endmodule

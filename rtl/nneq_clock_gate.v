// Clock gate wrapper around the kit's integrated clock gate cell.
module nneq_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule

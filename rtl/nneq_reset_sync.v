// Asynchronous active-low reset to a synchronous one in the clock's domain.
module nneq_reset_sync (
  input  clk,
  input  rst_async_n,
  output rst_n
);

  // The scan flops have no reset pin, so the reset enters as data and is released two edges later.
  nneq_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_n)
  );

endmodule

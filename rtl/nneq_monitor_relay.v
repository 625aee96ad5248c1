// One register on a serial wire of the link monitor, at mid-spine, for wires that cross the whole
// width. It is clocked only when its bit changes.
module nneq_monitor_relay (
  input  clk,
  input  rst_n,
  input  scan_en,
  input  in,
  output out
);

  wire clk_relay;
  reg  held;

  nneq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || in != held),
    .scan_en   (scan_en),
    .clk_gated (clk_relay)
  );

  always @(posedge clk_relay) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= in;
  end

  assign out = held;

endmodule

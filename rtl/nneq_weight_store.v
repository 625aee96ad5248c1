// Weight store: 128 words of 64 bits in one SRAM macro, clocked only when accessed.
module nneq_weight_store (
  input         clk,
  input         scan_en,
  input         access,
  input         write,
  input  [6:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  wire clk_store;

  nneq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .clk_gated (clk_store)
  );

  fakeram7_128x64 u_ram (
    .clk     (clk_store),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

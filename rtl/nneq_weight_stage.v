// Weight beats registered again in one half of the spine, on their way from the loader beside the
// weight store to the half's six tiles.
module nneq_weight_stage (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [15:0] wt_data_in,
  input  [5:0]  wt_addr_in,
  input         wt_bank_in,
  input         wt_we_in,
  output [15:0] wt_data,
  output [5:0]  wt_addr,
  output        wt_bank,
  output        wt_we
);

  wire        clk_stage;
  reg  [15:0] data;
  reg  [5:0]  address;
  reg         bank;
  reg         write;

  nneq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || wt_we_in || write),
    .scan_en   (scan_en),
    .clk_gated (clk_stage)
  );

  always @(posedge clk_stage) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= wt_we_in;
  end

  always @(posedge clk_stage) begin
    data <= wt_data_in;
    address <= wt_addr_in;
    bank <= wt_bank_in;
  end

  assign wt_data = data;
  assign wt_addr = address;
  assign wt_bank = bank;
  assign wt_we = write;

endmodule

// Weight beats registered again in one half of the spine, on their way from the loader beside the
// weight store to the half's six tiles. The stage runs on the free clock: a gate here would take
// its enable across half of the spine, and its clock pin sits early on the tree.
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

  reg  [15:0] data;
  reg  [5:0]  address;
  reg         bank;
  reg         write;

  always @(posedge clk) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= wt_we_in;
  end

  always @(posedge clk) begin
    if (wt_we_in) begin
      data <= wt_data_in;
      address <= wt_addr_in;
      bank <= wt_bank_in;
    end
  end

  assign wt_data = data;
  assign wt_addr = address;
  assign wt_bank = bank;
  assign wt_we = write;

endmodule

// Link monitor, one tile column: the column's six symbols from the FEC register, isolated unless
// the window is open for a live word, registered as level and margin flags, then summed over the
// column.
module nneq_monitor_slice (
  input         clk,
  input         scan_en,
  input  [71:0] llr,
  input         fec_valid,
  input         open,
  input  [5:0]  threshold,
  input         sum_enable,
  output [14:0] sums
);

  wire        take;
  wire [71:0] llr_taken;
  wire        clk_flags;
  wire        clk_sums;
  reg  [29:0] flags_next;
  reg  [29:0] flags;
  reg  [14:0] column_sums;
  integer     symbol;
  integer     kind;

  // Only a taken word reaches the decoders, so the idle monitor does not toggle with the port. Each
  // column forms the take from the window's open flag, so that no gated net spans the spine.
  assign take = open && fec_valid;
  assign llr_taken = llr & {72{take}};

  function automatic [6:0] magnitude(input [5:0] value);
    magnitude = value[5] ? 7'd0 - {1'b1, value} : {1'b0, value};
  endfunction

  // flags of each symbol: levels 0 to 3, then low margin
  always @(*) begin
    for (symbol = 0; symbol < 6; symbol = symbol + 1) begin
      flags_next[5 * symbol + 0] = !llr_taken[12 * symbol + 11] && !llr_taken[12 * symbol + 5];
      flags_next[5 * symbol + 1] = !llr_taken[12 * symbol + 11] && llr_taken[12 * symbol + 5];
      flags_next[5 * symbol + 2] = llr_taken[12 * symbol + 11] && llr_taken[12 * symbol + 5];
      flags_next[5 * symbol + 3] = llr_taken[12 * symbol + 11] && !llr_taken[12 * symbol + 5];
      flags_next[5 * symbol + 4] = magnitude(llr_taken[12 * symbol + 6 +: 6]) <= {1'b0, threshold}
                                   || magnitude(llr_taken[12 * symbol +: 6]) <= {1'b0, threshold};
    end
  end

  nneq_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (clk_flags)
  );

  always @(posedge clk_flags) begin
    flags <= flags_next;
  end

  // column sums
  always @(*) begin
    column_sums = 15'd0;
    for (kind = 0; kind < 5; kind = kind + 1)
      for (symbol = 0; symbol < 6; symbol = symbol + 1)
        column_sums[3 * kind +: 3] = column_sums[3 * kind +: 3] + {2'd0, flags[5 * symbol + kind]};
  end

  nneq_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_sums)
  );

  reg [14:0] sums_held;

  always @(posedge clk_sums) begin
    sums_held <= column_sums;
  end

  assign sums = sums_held;

endmodule

// Link monitor, one half of the spine: the half's sums of three columns, its five 29-bit totals,
// and a snapshot of one total, sent out one bit a cycle, lowest first.
module nneq_monitor_half (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [44:0] column_sums,
  input         sum_enable,
  input         count,
  input         clear,
  input  [2:0]  index,
  input  [5:0]  threshold_in,
  output [5:0]  threshold,
  input         snapshot,
  output        serial
);

  wire         clk_totals;
  wire         clk_snapshot;
  wire [28:0]  selected;
  reg  [28:0]  snapshot_bits;
  reg  [4:0]   bits;
  reg  [24:0]  half_sums;
  reg  [144:0] totals;
  reg  [5:0]   threshold_copy;
  integer      kind;

  // half sums and totals
  // Both stages share one gate, so that the totals' adder, the half's longest path, runs between
  // registers on the same branch of the clock tree.
  nneq_clock_gate u_totals_gate (
    .clk       (clk),
    .enable    (!rst_n || sum_enable || clear || count),
    .scan_en   (scan_en),
    .clk_gated (clk_totals)
  );

  always @(posedge clk_totals) begin
    if (sum_enable)
      for (kind = 0; kind < 5; kind = kind + 1)
        half_sums[5 * kind +: 5] <= {2'd0, column_sums[3 * kind +: 3]} + {2'd0, column_sums[15 + 3 * kind +: 3]}
                                    + {2'd0, column_sums[30 + 3 * kind +: 3]};
  end

  // THRESHOLD for the half's columns, taken at a start
  always @(posedge clk_totals) begin
    if (!rst_n)
      threshold_copy <= 6'd0;
    else if (clear)
      threshold_copy <= threshold_in;
  end

  always @(posedge clk_totals) begin
    if (!rst_n || clear)
      totals <= 145'd0;
    else if (count)
      for (kind = 0; kind < 5; kind = kind + 1)
        totals[29 * kind +: 29] <= totals[29 * kind +: 29] + {24'd0, half_sums[5 * kind +: 5]};
  end

  // snapshot
  assign selected = (index <= 3'd4) ? totals[29 * index +: 29] : 29'd0;

  nneq_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (!rst_n || snapshot || bits != 5'd0),
    .scan_en   (scan_en),
    .clk_gated (clk_snapshot)
  );

  always @(posedge clk_snapshot) begin
    if (!rst_n) begin
      snapshot_bits <= 29'd0;
      bits <= 5'd0;
    end else if (snapshot) begin
      snapshot_bits <= selected;
      bits <= 5'd29;
    end else begin
      snapshot_bits <= {1'b0, snapshot_bits[28:1]};
      bits <= bits - 5'd1;
    end
  end

  assign serial = snapshot_bits[0];
  assign threshold = threshold_copy;

endmodule

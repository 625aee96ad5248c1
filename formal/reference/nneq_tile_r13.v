// Generated copy of release 1.3's rtl/nneq_tile.v (commit 16bff97) by formal/make_reference.sh; modules renamed with _r13.
// Hardened tile: three network copies for symbols 3k, 3k + 1 and 3k + 2 of the word.
// The window register takes the word with its bank tag and live bit, and from there the tag and
// live bit travel beside the word. Each register stage has one gated clock for all three copies,
// which runs only for a valid and live word, and the weights of each stage follow its word's tag.
`include "nneq_defs.vh"

module nneq_tile_r13 #(
  parameter HIDDEN = `NNEQ_HIDDEN
) (
  input         clk,
  input         rst_n,
  input  [53:0] win_data,
  input         win_valid,
  input         win_live,
  input         win_bank,
  input  [15:0] wt_data,
  input  [5:0]  wt_addr,
  input         wt_bank,
  input         wt_we,
  output [7:0]  map_out,
  input  [7:0]  pre_map,
  input  [1:0]  dec_state,
  output [35:0] llr_out,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Open in the RTL because the scan chains are stitched in layout.
  input  [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0]  scan_out
);

  assign scan_out = 2'b00;

  // live bit and bank tag by stage
  reg [12:3] stage_live;
  reg [8:3]  stage_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_live <= 10'd0;
      stage_tag <= 6'd0;
    end else begin
      stage_live <= {stage_live[11:3], win_valid & win_live};
      stage_tag <= {stage_tag[7:3], win_bank};
    end
  end

  // stage clock gates
  wire [13:3] stage_enable = {stage_live, win_valid & win_live};
  wire [13:3] stage_clk;

  genvar stage;
  generate
    for (stage = 3; stage <= 13; stage = stage + 1) begin : g_stage
      nneq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (stage_enable[stage]),
        .scan_en   (scan_en),
        .clk_gated (stage_clk[stage])
      );
    end
  endgenerate

  // edge 3: window register
  reg [53:0] window;

  always @(posedge stage_clk[3]) begin
    window <= win_data;
  end

  // weight banks
  wire [HIDDEN*28-1:0] w1;
  wire [HIDDEN*8-1:0]  b1;
  wire [3:0]           shift;
  wire [HIDDEN*16-1:0] w2;
  wire [31:0]          b2;
  wire [167:0]         dfe_difference;

  nneq_tile_bank_r13 #(
    .HIDDEN (HIDDEN)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wt_data        (wt_data),
    .wt_addr        (wt_addr),
    .wt_bank        (wt_bank),
    .wt_we          (wt_we),
    .w1_clk         (stage_clk[3]),
    .w1_tag         (win_bank),
    .b1_clk         (stage_clk[4]),
    .b1_tag         (stage_tag[3]),
    .shift_clk      (stage_clk[5]),
    .shift_tag      (stage_tag[4]),
    .w2_clk         (stage_clk[6]),
    .w2_tag         (stage_tag[5]),
    .b2_clk         (stage_clk[7]),
    .b2_tag         (stage_tag[6]),
    .dfe_clk        (stage_clk[9]),
    .dfe_tag        (stage_tag[8]),
    .w1             (w1),
    .b1             (b1),
    .shift          (shift),
    .w2             (w2),
    .b2             (b2),
    .dfe_difference (dfe_difference)
  );

  // edges 4 to 10: copies
  wire [23:0]  copy_map;
  wire [143:0] copy_llr;

  genvar symbol;
  generate
    for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : g_copy
      nneq_copy #(
        .HIDDEN (HIDDEN)
      ) u_copy (
        .stage_clk      (stage_clk[10:4]),
        .window         (window[6*symbol +: 42]),
        .w1             (w1),
        .b1             (b1),
        .shift          (shift),
        .w2             (w2),
        .b2             (b2),
        .dfe_difference (dfe_difference),
        .decision_map   (copy_map[8*symbol +: 8]),
        .llr_candidates (copy_llr[48*symbol +: 48])
      );
    end
  endgenerate

  // edges 11 to 13: tile map and resolve
  nneq_tile_resolve u_resolve (
    .stage_clk (stage_clk[13:11]),
    .copy_map  (copy_map),
    .copy_llr  (copy_llr),
    .pre_map   (pre_map),
    .dec_state (dec_state),
    .map_out   (map_out),
    .llr_out   (llr_out)
  );

endmodule

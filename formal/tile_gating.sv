// The gated stage weight groups of the tile against release 1.3's tile, in every reachable state.
// Both tiles take the same free inputs and start with the same power-up state in every register
// that the change leaves alone; the groups and their tracking registers start free. The copies and
// the resolve stage are cut out, since neither tile drives anything into the banks from them.
// Functional mode: scan_en is 0.
`include "nneq_defs.vh"

module tile_gating (
  input        clk,
  input        rst_n,
  input [53:0] win_data,
  input        win_valid,
  input        win_live,
  input        win_bank,
  input [15:0] wt_data,
  input [5:0]  wt_addr,
  input        wt_bank,
  input        wt_we,
  input [7:0]  pre_map,
  input [1:0]  dec_state
);

  localparam HIDDEN = `NNEQ_HIDDEN;
  localparam W1_BITS = HIDDEN * 28;
  localparam B1_BITS = HIDDEN * 8;
  localparam W2_BITS = HIDDEN * 16;
  localparam KEPT_BITS = 10 + 6 + 54 + W1_BITS + 24 + 2 * (W1_BITS + B1_BITS + 4 + W2_BITS + 32 + 96);

  wire [7:0]  gated_map;
  wire [35:0] gated_llr;
  wire [1:0]  gated_scan_out;
  wire [7:0]  reference_map;
  wire [35:0] reference_llr;
  wire [1:0]  reference_scan_out;

  nneq_tile gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_data  (win_data),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (wt_data),
    .wt_addr   (wt_addr),
    .wt_bank   (wt_bank),
    .wt_we     (wt_we),
    .map_out   (gated_map),
    .pre_map   (pre_map),
    .dec_state (dec_state),
    .llr_out   (gated_llr),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (gated_scan_out)
  );

  nneq_tile_r13 reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_data  (win_data),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (wt_data),
    .wt_addr   (wt_addr),
    .wt_bank   (wt_bank),
    .wt_we     (wt_we),
    .map_out   (reference_map),
    .pre_map   (pre_map),
    .dec_state (dec_state),
    .llr_out   (reference_llr),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (reference_scan_out)
  );

  // registers that the change leaves alone, in both tiles
  wire [KEPT_BITS-1:0] gated_kept = {
    gated.stage_live, gated.stage_tag, gated.window, gated.u_bank.w1,
    gated.u_bank.beat_data, gated.u_bank.beat_addr, gated.u_bank.beat_bank, gated.u_bank.beat_valid,
    gated.u_bank.g_bank[0].w1_store, gated.u_bank.g_bank[0].b1_store, gated.u_bank.g_bank[0].shift_store,
    gated.u_bank.g_bank[0].w2_store, gated.u_bank.g_bank[0].b2_store, gated.u_bank.g_bank[0].dfe_store,
    gated.u_bank.g_bank[1].w1_store, gated.u_bank.g_bank[1].b1_store, gated.u_bank.g_bank[1].shift_store,
    gated.u_bank.g_bank[1].w2_store, gated.u_bank.g_bank[1].b2_store, gated.u_bank.g_bank[1].dfe_store};
  wire [KEPT_BITS-1:0] reference_kept = {
    reference.stage_live, reference.stage_tag, reference.window, reference.u_bank.w1,
    reference.u_bank.beat_data, reference.u_bank.beat_addr, reference.u_bank.beat_bank,
    reference.u_bank.beat_valid,
    reference.u_bank.g_bank[0].w1_store, reference.u_bank.g_bank[0].b1_store,
    reference.u_bank.g_bank[0].shift_store, reference.u_bank.g_bank[0].w2_store,
    reference.u_bank.g_bank[0].b2_store, reference.u_bank.g_bank[0].dfe_store,
    reference.u_bank.g_bank[1].w1_store, reference.u_bank.g_bank[1].b1_store,
    reference.u_bank.g_bank[1].shift_store, reference.u_bank.g_bank[1].w2_store,
    reference.u_bank.g_bank[1].b2_store, reference.u_bank.g_bank[1].dfe_store};

  // the same power-up state until the first edge
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (gated_kept == reference_kept);
  end

  // feedback differences of one bank's table, as the bank computes them
  function automatic [167:0] differences(input [95:0] dfe);
    integer p;
    reg [6:0] dfe0, dfe1, dfe2, dfe3;
    for (p = 0; p < 4; p = p + 1) begin
      dfe0 = {dfe[24*p+5], dfe[24*p +: 6]};
      dfe1 = {dfe[24*p+11], dfe[24*p+6 +: 6]};
      dfe2 = {dfe[24*p+17], dfe[24*p+12 +: 6]};
      dfe3 = {dfe[24*p+23], dfe[24*p+18 +: 6]};
      differences[42*p +: 7] = dfe0 - dfe1;
      differences[42*p+7 +: 7] = dfe0 - dfe2;
      differences[42*p+14 +: 7] = dfe0 - dfe3;
      differences[42*p+21 +: 7] = dfe1 - dfe2;
      differences[42*p+28 +: 7] = dfe1 - dfe3;
      differences[42*p+35 +: 7] = dfe2 - dfe3;
    end
  endfunction

  // groups b1, shift, w2, b2 and dfe_difference as bits 0 to 4
  wire [4:0] held_tag = gated.u_bank.held_tag;
  wire [4:0] stale = gated.u_bank.stale;

  // the fields of each group's held bank
  wire [B1_BITS-1:0] b1_held = held_tag[0] ? gated.u_bank.b1_banks[B1_BITS +: B1_BITS] :
                                             gated.u_bank.b1_banks[0 +: B1_BITS];
  wire [3:0]         shift_held = held_tag[1] ? gated.u_bank.shift_banks[7:4] : gated.u_bank.shift_banks[3:0];
  wire [W2_BITS-1:0] w2_held = held_tag[2] ? gated.u_bank.w2_banks[W2_BITS +: W2_BITS] :
                                             gated.u_bank.w2_banks[0 +: W2_BITS];
  wire [31:0]        b2_held = held_tag[3] ? gated.u_bank.b2_banks[63:32] : gated.u_bank.b2_banks[31:0];
  wire [167:0]       dfe_held = differences(held_tag[4] ? gated.u_bank.dfe_banks[191:96] :
                                                          gated.u_bank.dfe_banks[95:0]);

  // Each group has been loaded since the last reset: release 1.3's stage gate has opened for it
  // at an edge with rst_n high.
  wire [4:0] stage_gate = {reference.stage_enable[9], reference.stage_enable[7:4]};
  reg  [4:0] loaded = 5'd0;
  reg        reset_seen = 1'b0;

  always @(posedge clk) begin
    loaded <= rst_n ? loaded | stage_gate : 5'd0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // words past each group's edge since the last reset
  wire [4:0] live_past = {|reference.stage_live[12:9], |reference.stage_live[12:7],
                          |reference.stage_live[12:6], |reference.stage_live[12:5],
                          |reference.stage_live[12:4]};

  // Invariant: a group that is not stale holds the fields of its held bank.
  wire [4:0] holds_held = {gated.u_bank.dfe_difference == dfe_held, gated.u_bank.b2 == b2_held,
                           gated.u_bank.w2 == w2_held, gated.u_bank.shift == shift_held,
                           gated.u_bank.b1 == b1_held};
  wire [4:0] invariant = stale | holds_held;

  // Equality: after its first load since reset, each group is release 1.3's register.
  wire [4:0] equal = {gated.u_bank.dfe_difference == reference.u_bank.dfe_difference,
                      gated.u_bank.b2 == reference.u_bank.b2, gated.u_bank.w2 == reference.u_bank.w2,
                      gated.u_bank.shift == reference.u_bank.shift, gated.u_bank.b1 == reference.u_bank.b1};

  // The task invariant proves the invariant alone. The task equality proves it again with the
  // equality, the registers that the change leaves alone equal in both tiles, and no live word past
  // a group's edge without a load since reset, since the equality is inductive only with it.
  always @* begin
    if (reset_seen) begin
`ifdef COVER
      // a reload that only the written bank asks for: the tag is the held bank
      cover (gated.u_bank.group_reload[0] && gated.u_bank.group_tag[0] == held_tag[0] && loaded[0]);
      cover (gated.u_bank.group_reload[1] && gated.u_bank.group_tag[1] == held_tag[1] && loaded[1]);
      cover (gated.u_bank.group_reload[2] && gated.u_bank.group_tag[2] == held_tag[2] && loaded[2]);
      cover (gated.u_bank.group_reload[3] && gated.u_bank.group_tag[3] == held_tag[3] && loaded[3]);
      cover (gated.u_bank.group_reload[4] && gated.u_bank.group_tag[4] == held_tag[4] && loaded[4]);
`else
      assert (invariant[0]);
      assert (invariant[1]);
      assert (invariant[2]);
      assert (invariant[3]);
      assert (invariant[4]);
`endif
    end
`ifdef EQUALITY
    assert (gated_kept == reference_kept);
    if (reset_seen) begin
      assert (!loaded[0] || equal[0]);
      assert (!loaded[1] || equal[1]);
      assert (!loaded[2] || equal[2]);
      assert (!loaded[3] || equal[3]);
      assert (!loaded[4] || equal[4]);
      assert ((~live_past | loaded) == 5'h1f);
    end
`endif
  end

endmodule

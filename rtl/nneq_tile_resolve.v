// Tile map and decision resolve.
// At edge 11 we compose the three copy maps into the tile map and, for each of the four entry
// states, resolve the copies' decisions and pick their LLR pairs. That table waits one stage for
// pre_map. dec_state is the late loop signal, so it only steers the last 4:1 selection.
module nneq_tile_resolve (
  input      [13:11] stage_clk,
  input      [23:0]  copy_map,
  input      [143:0] copy_llr,
  input      [7:0]   pre_map,
  input      [1:0]   dec_state,
  output reg [7:0]   map_out,
  output reg [35:0]  llr_out
);

  // edge 11: tile map and resolved pairs by entry state
  reg [1:0]   decision0;
  reg [1:0]   decision1;
  reg [7:0]   map_next;
  reg [143:0] entry_llr_next;
  reg [143:0] entry_llr;

  // copy 0 starts from the entry state e, copy 1 from d0 = f0[e], copy 2 from d1 = f1[d0]
  always @* begin : entry_table
    integer entry;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      decision0 = copy_map[2*entry +: 2];
      decision1 = copy_map[8+2*decision0 +: 2];
      map_next[2*entry +: 2] = copy_map[16+2*decision1 +: 2];
      entry_llr_next[36*entry +: 12] = copy_llr[12*entry +: 12];
      entry_llr_next[36*entry+12 +: 12] = copy_llr[48+12*decision0 +: 12];
      entry_llr_next[36*entry+24 +: 12] = copy_llr[96+12*decision1 +: 12];
    end
  end

  always @(posedge stage_clk[11]) begin
    map_out <= map_next;
    entry_llr <= entry_llr_next;
  end

  // edge 12: wait for pre_map
  reg [143:0] entry_llr_held;

  always @(posedge stage_clk[12]) begin
    entry_llr_held <= entry_llr;
  end

  // edge 13: entry state, with dec_state last
  reg [1:0]   entry_state;
  reg [143:0] state_llr;
  reg [35:0]  llr_next;

  always @* begin : state_select
    integer state;
    for (state = 0; state < 4; state = state + 1) begin
      entry_state = pre_map[2*state +: 2];
      state_llr[36*state +: 36] = entry_llr_held[36*entry_state +: 36];
    end
    llr_next = state_llr[36*dec_state +: 36];
  end

  always @(posedge stage_clk[13]) begin
    llr_out <= llr_next;
  end

endmodule

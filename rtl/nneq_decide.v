// Decision prefix network and the dec_last loop register.
// Each tile reports a map from the previous decision to its last decision. We compose the twelve
// maps in a four-level prefix network and register the exclusive prefix of every tile together
// with the word map W. In the next cycle the tiles resolve their symbols from pre_map[dec_state]
// while dec_last steps to W[dec_last] for a valid and live word.
module nneq_decide (
  input         clk,
  input         rst_n,
  input         win_valid,
  input         win_live,
  input  [95:0] map_all,
  output [95:0] pre_map_all,
  output [23:0] dec_state_all,
  output        out_valid
);

  localparam [7:0] IDENTITY = 8'hE4;

  // map entry p of a map
  function [1:0] map_entry;
    input [7:0] map;
    input [1:0] previous;
    begin
      case (previous)
        2'd0: map_entry = map[1:0];
        2'd1: map_entry = map[3:2];
        2'd2: map_entry = map[5:4];
        default: map_entry = map[7:6];
      endcase
    end
  endfunction

  // later after earlier
  function [7:0] compose;
    input [7:0] later;
    input [7:0] earlier;
    begin
      compose[1:0] = map_entry(later, earlier[1:0]);
      compose[3:2] = map_entry(later, earlier[3:2]);
      compose[5:4] = map_entry(later, earlier[5:4]);
      compose[7:6] = map_entry(later, earlier[7:6]);
    end
  endfunction

  // valid and live delay, release to edge 12
  reg  [9:0]  live_delay;
  wire        word_live;

  always @(posedge clk) begin
    if (!rst_n)
      live_delay <= 10'd0;
    else
      live_delay <= {live_delay[8:0], win_valid & win_live};
  end

  assign word_live = live_delay[9];

  // prefix network
  // Level n composes each map with the one 2^n tiles earlier, so after four levels tile t holds
  // the composition of tiles t down to 0.
  wire [95:0] span_2;
  wire [95:0] span_4;
  wire [95:0] span_8;
  wire [95:0] prefix;

  genvar tile;
  generate
    for (tile = 0; tile < 12; tile = tile + 1) begin : g_prefix
      if (tile >= 1) begin : g_level_1
        assign span_2[8*tile+7:8*tile] = compose(map_all[8*tile+7:8*tile], map_all[8*tile-1:8*tile-8]);
      end
      else begin : g_pass_1
        assign span_2[8*tile+7:8*tile] = map_all[8*tile+7:8*tile];
      end

      if (tile >= 2) begin : g_level_2
        assign span_4[8*tile+7:8*tile] = compose(span_2[8*tile+7:8*tile], span_2[8*tile-9:8*tile-16]);
      end
      else begin : g_pass_2
        assign span_4[8*tile+7:8*tile] = span_2[8*tile+7:8*tile];
      end

      if (tile >= 4) begin : g_level_3
        assign span_8[8*tile+7:8*tile] = compose(span_4[8*tile+7:8*tile], span_4[8*tile-25:8*tile-32]);
      end
      else begin : g_pass_3
        assign span_8[8*tile+7:8*tile] = span_4[8*tile+7:8*tile];
      end

      if (tile >= 8) begin : g_level_4
        assign prefix[8*tile+7:8*tile] = compose(span_8[8*tile+7:8*tile], span_8[8*tile-57:8*tile-64]);
      end
      else begin : g_pass_4
        assign prefix[8*tile+7:8*tile] = span_8[8*tile+7:8*tile];
      end
    end
  endgenerate

  // prefix register
  // Tile 0 has no earlier tile, so its prefix is tied to the identity instead of a register.
  reg  [87:0] pre_map;
  reg  [7:0]  word_map;

  always @(posedge clk) begin
    pre_map <= prefix[87:0];
    word_map <= prefix[95:88];
  end

  assign pre_map_all = {pre_map, IDENTITY};

  // decision state, one copy for each group of three tiles
  // The four copies always hold the same value. They are kept apart so that each drives only its
  // own tiles, and synthesis must not merge them.
  reg  [1:0]  dec_last_0;
  reg  [1:0]  dec_last_1;
  reg  [1:0]  dec_last_2;
  reg  [1:0]  dec_last_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_last_0 <= 2'd0;
      dec_last_1 <= 2'd0;
      dec_last_2 <= 2'd0;
      dec_last_3 <= 2'd0;
    end
    else if (word_live) begin
      dec_last_0 <= map_entry(word_map, dec_last_0);
      dec_last_1 <= map_entry(word_map, dec_last_1);
      dec_last_2 <= map_entry(word_map, dec_last_2);
      dec_last_3 <= map_entry(word_map, dec_last_3);
    end
  end

  assign dec_state_all = {{3{dec_last_3}}, {3{dec_last_2}}, {3{dec_last_1}}, {3{dec_last_0}}};

  // resolve stage valid, edge 13
  reg         resolve_live;

  always @(posedge clk) begin
    if (!rst_n)
      resolve_live <= 1'b0;
    else
      resolve_live <= word_live;
  end

  assign out_valid = resolve_live;

endmodule

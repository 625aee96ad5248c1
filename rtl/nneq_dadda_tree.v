// Dadda tree that reduces a matrix of bits, each with its column, to two rows with the same sum,
// modulo 2^WIDTH, and registers the two rows. A level brings every column down to the largest
// number of the sequence 2, 3, 4, 6, 9, 13, 19, 28, 42 below its tallest column, with full adders
// and, where one bit is left over, a half adder. The adders take the column's first bits, and the
// bits that they leave go first in the next level, ahead of the carries from the column below and
// the column's own sums, so that the early bits meet first and the late sums and carries enter
// near the end.
module nneq_dadda_tree #(
  parameter WIDTH = 2,
  parameter BITS = 3,
  parameter [8*BITS-1:0] COLUMNS = {8'd1, 8'd0, 8'd0}
) (
  input              clk,
  input  [BITS-1:0]  matrix,
  output [WIDTH-1:0] first_row,
  output [WIDTH-1:0] second_row
);

  // column of a matrix bit
  function integer column_of;
    input integer bit_index;
    begin
      column_of = COLUMNS[8*bit_index +: 8];
    end
  endfunction

  // place of a matrix bit in its column: the earlier bits of that column
  function integer rank_of;
    input integer bit_index;
    integer earlier;
    begin
      rank_of = 0;
      for (earlier = 0; earlier < bit_index; earlier = earlier + 1) begin
        if (column_of(earlier) == column_of(bit_index))
          rank_of = rank_of + 1;
      end
    end
  endfunction

  // height of every column in the matrix, 8 bits each
  function [8*WIDTH-1:0] start_heights;
    input integer count;
    integer bit_index;
    integer column;
    begin
      start_heights = {8*WIDTH{1'b0}};
      for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
        column = column_of(bit_index);
        start_heights[8*column +: 8] = start_heights[8*column +: 8] + 8'd1;
      end
    end
  endfunction

  localparam [8*WIDTH-1:0] START = start_heights(BITS);

  // The reduction, run level by level up to the one asked for. It returns that level's tallest
  // column, the height of the column asked for and the full and half adders that the level places
  // in it, {tallest, height, full, half}.
  function [31:0] plan;
    input integer level;
    input integer column;
    reg [8*WIDTH-1:0] height;
    reg [8*WIDTH-1:0] next;
    integer step;
    integer place;
    integer tallest;
    integer target;
    integer carries;
    integer remaining;
    integer kept;
    integer full;
    integer half;
    begin
      plan = 32'd0;
      height = START;
      for (step = 0; step <= level; step = step + 1) begin
        tallest = 0;
        for (place = 0; place < WIDTH; place = place + 1) begin
          if (height[8*place +: 8] > tallest)
            tallest = height[8*place +: 8];
        end
        target = 2;
        while (target * 3 / 2 < tallest) begin
          target = target * 3 / 2;
        end
        carries = 0;
        for (place = 0; place < WIDTH; place = place + 1) begin
          remaining = height[8*place +: 8];
          kept = carries;
          full = 0;
          half = 0;
          while (remaining + kept > target) begin
            if (remaining + kept - target >= 2 && remaining >= 3) begin
              full = full + 1;
              remaining = remaining - 3;
            end else begin
              half = half + 1;
              remaining = remaining - 2;
            end
            kept = kept + 1;
          end
          if (step == level && place == column)
            plan = {tallest[7:0], height[8*place +: 8], full[7:0], half[7:0]};
          next[8*place +: 8] = remaining + kept;
          carries = full + half;
        end
        height = next;
      end
    end
  endfunction

  function integer tallest_of;
    input integer level;
    reg [31:0] entry;
    begin
      entry = plan(level, 0);
      tallest_of = entry[31:24];
    end
  endfunction

  function integer height_of;
    input integer level;
    input integer column;
    reg [31:0] entry;
    begin
      entry = plan(level, column);
      height_of = entry[23:16];
    end
  endfunction

  function integer full_of;
    input integer level;
    input integer column;
    reg [31:0] entry;
    begin
      entry = plan(level, column);
      full_of = entry[15:8];
    end
  endfunction

  function integer half_of;
    input integer level;
    input integer column;
    reg [31:0] entry;
    begin
      entry = plan(level, column);
      half_of = entry[7:0];
    end
  endfunction

  // levels until no column holds more than two bits
  function integer level_count;
    input integer first;
    begin
      level_count = first;
      while (tallest_of(level_count) > 2) begin
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(0);

  // Each column of each level is a vector of its own. It lists the bits that the level below left
  // alone, then the carries of the column below, then the column's own sums.
  genvar level;
  genvar column;
  genvar adder;
  genvar bit_index;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
      for (column = 0; column < WIDTH; column = column + 1) begin : g_column
        localparam HEIGHT = height_of(level, column);
        localparam FULL = level < LEVELS ? full_of(level, column) : 0;
        localparam HALF = level < LEVELS ? half_of(level, column) : 0;

        wire [(HEIGHT > 0 ? HEIGHT : 1)-1:0] bits;

        // bits of the matrix, or of the level below
        if (level == 0) begin : g_matrix
          for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin : g_bit
            localparam IN_COLUMN = column_of(bit_index);
            localparam RANK = rank_of(bit_index);

            if (IN_COLUMN == column) begin : g_here
              assign bits[RANK] = matrix[bit_index];
            end
          end
        end else begin : g_next
          localparam BELOW_FULL = full_of(level - 1, column);
          localparam BELOW_HALF = half_of(level - 1, column);
          localparam KEPT = height_of(level - 1, column) - 3 * BELOW_FULL - 2 * BELOW_HALF;
          localparam CARRIES = column > 0 ? full_of(level - 1, column - 1) + half_of(level - 1, column - 1) : 0;
          localparam SUMS = BELOW_FULL + BELOW_HALF;

          if (KEPT > 0) begin : g_kept
            assign bits[KEPT-1:0] = g_level[level-1].g_column[column].bits[3*BELOW_FULL+2*BELOW_HALF +: KEPT];
          end
          if (CARRIES > 0) begin : g_carries
            assign bits[KEPT +: CARRIES] = g_level[level-1].g_column[column-1].g_adders.carries[CARRIES-1:0];
          end
          if (SUMS > 0) begin : g_sums
            assign bits[KEPT+CARRIES +: SUMS] = g_level[level-1].g_column[column].g_adders.sums;
          end
        end

        // full adders, then the half adder; the top column's carries lie beyond the sum's width
        // and are left unread
        if (FULL + HALF > 0) begin : g_adders
          wire [FULL+HALF-1:0] sums;
          wire [FULL+HALF-1:0] carries;

          for (adder = 0; adder < FULL; adder = adder + 1) begin : g_full
            assign sums[adder] = bits[3*adder] ^ bits[3*adder+1] ^ bits[3*adder+2];
            assign carries[adder] = (bits[3*adder] & bits[3*adder+1]) | (bits[3*adder+2] & (bits[3*adder] ^ bits[3*adder+1]));
          end

          for (adder = 0; adder < HALF; adder = adder + 1) begin : g_half
            assign sums[FULL+adder] = bits[3*FULL+2*adder] ^ bits[3*FULL+2*adder+1];
            assign carries[FULL+adder] = bits[3*FULL+2*adder] & bits[3*FULL+2*adder+1];
          end
        end
      end
    end
  endgenerate

  // row registers, for the bits that the last level holds
  generate
    for (column = 0; column < WIDTH; column = column + 1) begin : g_row
      localparam HEIGHT = height_of(LEVELS, column);

      if (HEIGHT > 0) begin : g_first
        reg held;

        always @(posedge clk) begin
          held <= g_level[LEVELS].g_column[column].bits[0];
        end

        assign first_row[column] = held;
      end else begin : g_first_zero
        assign first_row[column] = 1'b0;
      end

      if (HEIGHT > 1) begin : g_second
        reg held;

        always @(posedge clk) begin
          held <= g_level[LEVELS].g_column[column].bits[1];
        end

        assign second_row[column] = held;
      end else begin : g_second_zero
        assign second_row[column] = 1'b0;
      end
    end
  endgenerate

endmodule

// Partial products of one hidden sum, seven products of a signed 4-bit weight and a signed 6-bit
// sample, reduced to two registered carry-save rows. The products are in the Baugh-Wooley form:
// bit (i, j) of a product is weight bit i and sample bit j in column i + j, inverted where exactly
// one of the two is a sign bit. Every bit then has a positive weight, and the rows add up to the
// sum plus a constant, which the copy subtracts in the next stage.
module nneq_hidden_reduce (
  input         clk,
  input  [27:0] weights,
  input  [41:0] window,
  output [11:0] first_row,
  output [11:0] second_row
);

  localparam PRODUCTS = 7;
  localparam WEIGHT_BITS = 4;
  localparam SAMPLE_BITS = 6;
  localparam PRODUCT_BITS = WEIGHT_BITS * SAMPLE_BITS;
  localparam BITS = PRODUCTS * PRODUCT_BITS;

  // column of each bit, in the order of the bits below
  function [8*BITS-1:0] columns;
    input integer count;
    integer bit_index;
    integer position;
    begin
      for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
        position = bit_index % PRODUCT_BITS;
        columns[8*bit_index +: 8] = position / SAMPLE_BITS + position % SAMPLE_BITS;
      end
    end
  endfunction

  localparam [8*BITS-1:0] COLUMNS = columns(BITS);

  // partial products, product by product, then by weight bit and sample bit
  wire [BITS-1:0] products;

  genvar product;
  genvar i;
  genvar j;
  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : g_product
      for (i = 0; i < WEIGHT_BITS; i = i + 1) begin : g_weight_bit
        for (j = 0; j < SAMPLE_BITS; j = j + 1) begin : g_sample_bit
          localparam [0:0] INVERTED = (i == WEIGHT_BITS - 1) != (j == SAMPLE_BITS - 1);

          assign products[PRODUCT_BITS*product+SAMPLE_BITS*i+j] =
            (weights[WEIGHT_BITS*product+i] & window[SAMPLE_BITS*product+j]) ^ INVERTED;
        end
      end
    end
  endgenerate

  nneq_dadda_tree #(
    .WIDTH   (12),
    .BITS    (BITS),
    .COLUMNS (COLUMNS)
  ) u_tree (
    .clk        (clk),
    .matrix     (products),
    .first_row  (first_row),
    .second_row (second_row)
  );

endmodule

// Partial products of one logit, PRODUCTS products of a signed 4-bit weight and an unsigned 4-bit
// activation, reduced to two registered carry-save rows. As in the hidden sums, bit (i, j) of a
// product lies in column i + j, the bits of the weight's sign bit are inverted, and the copy
// subtracts their constant in the next stage.
module nneq_logit_reduce #(
  parameter PRODUCTS = 5
) (
  input                   clk,
  input  [4*PRODUCTS-1:0] weights,
  input  [4*PRODUCTS-1:0] activations,
  output [10:0]           first_row,
  output [10:0]           second_row
);

  localparam WEIGHT_BITS = 4;
  localparam ACTIVATION_BITS = 4;
  localparam PRODUCT_BITS = WEIGHT_BITS * ACTIVATION_BITS;
  localparam BITS = PRODUCTS * PRODUCT_BITS;

  // column of each bit, in the order of the bits below
  function [8*BITS-1:0] columns;
    input integer count;
    integer bit_index;
    integer position;
    begin
      for (bit_index = 0; bit_index < count; bit_index = bit_index + 1) begin
        position = bit_index % PRODUCT_BITS;
        columns[8*bit_index +: 8] = position / ACTIVATION_BITS + position % ACTIVATION_BITS;
      end
    end
  endfunction

  localparam [8*BITS-1:0] COLUMNS = columns(BITS);

  // partial products, product by product, then by weight bit and activation bit
  wire [BITS-1:0] products;

  genvar product;
  genvar i;
  genvar j;
  generate
    for (product = 0; product < PRODUCTS; product = product + 1) begin : g_product
      for (i = 0; i < WEIGHT_BITS; i = i + 1) begin : g_weight_bit
        for (j = 0; j < ACTIVATION_BITS; j = j + 1) begin : g_activation_bit
          localparam [0:0] INVERTED = i == WEIGHT_BITS - 1;

          assign products[PRODUCT_BITS*product+ACTIVATION_BITS*i+j] =
            (weights[WEIGHT_BITS*product+i] & activations[ACTIVATION_BITS*product+j]) ^ INVERTED;
        end
      end
    end
  endgenerate

  nneq_dadda_tree #(
    .WIDTH   (11),
    .BITS    (BITS),
    .COLUMNS (COLUMNS)
  ) u_tree (
    .clk        (clk),
    .matrix     (products),
    .first_row  (first_row),
    .second_row (second_row)
  );

endmodule

// One network copy, which equalizes one symbol from its seven-sample window.
// The word moves through seven gated register stages: the two carry-save rows of each hidden sum,
// the hidden sums, the activations, the two rows of each logit, the logits, the logit differences
// and finally the four hypotheses of the previous decision, which give the decision map and the
// LLR candidates. The weights of each stage arrive from tile registers that already hold the
// word's bank.
`include "nneq_defs.vh"

module nneq_copy #(
  parameter HIDDEN = `NNEQ_HIDDEN
) (
  input      [10:4]          stage_clk,
  input      [41:0]          window,
  input      [HIDDEN*28-1:0] w1,
  input      [HIDDEN*8-1:0]  b1,
  input      [3:0]           shift,
  input      [HIDDEN*16-1:0] w2,
  input      [31:0]          b2,
  input      [167:0]         dfe_difference,
  output reg [7:0]           decision_map,
  output reg [47:0]          llr_candidates
);

  // saturate to the 6-bit LLR range
  function [5:0] saturate;
    input signed [12:0] value;
    begin
      if (value > 13'sd31)
        saturate = 6'd31;
      else if (value < -13'sd32)
        saturate = 6'd32;
      else
        saturate = value[5:0];
    end
  endfunction

  // saturate the negated value, without a full-width negation
  function [5:0] saturate_negated;
    input signed [12:0] value;
    begin
      if (value < -13'sd31)
        saturate_negated = 6'd31;
      else if (value > 13'sd32)
        saturate_negated = 6'd32;
      else
        saturate_negated = 6'd0 - value[5:0];
    end
  endfunction

  // Constants of the sign terms. In the Baugh-Wooley form a product of a signed WEIGHT_BITS
  // weight and a signed SAMPLE_BITS sample puts its negative bits into the rows inverted, which adds
  // 2^(WEIGHT_BITS+SAMPLE_BITS-1) - 2^(SAMPLE_BITS-1) - 2^(WEIGHT_BITS-1) to the rows' total. A
  // product with an unsigned ACTIVATION_BITS activation adds 2^(WEIGHT_BITS-1) * (2^ACTIVATION_BITS - 1).
  localparam WINDOW = 7;
  localparam WEIGHT_BITS = 4;
  localparam SAMPLE_BITS = 6;
  localparam ACTIVATION_BITS = 4;
  localparam [11:0] HIDDEN_OFFSET = WINDOW * (2 ** (WEIGHT_BITS + SAMPLE_BITS - 1) - 2 ** (SAMPLE_BITS - 1) - 2 ** (WEIGHT_BITS - 1));
  localparam [10:0] LOGIT_OFFSET = HIDDEN * 2 ** (WEIGHT_BITS - 1) * (2 ** ACTIVATION_BITS - 1);

  // edge 4: hidden products, reduced to two registered rows
  wire [HIDDEN*12-1:0] hidden_first_row;
  wire [HIDDEN*12-1:0] hidden_second_row;
  reg  [HIDDEN*12-1:0] hidden_sum_next;
  reg  [HIDDEN*12-1:0] hidden_sum;

  genvar unit;
  generate
    for (unit = 0; unit < HIDDEN; unit = unit + 1) begin : g_hidden
      nneq_hidden_reduce u_reduce (
        .clk       (stage_clk[4]),
        .weights   (w1[28*unit +: 28]),
        .window    (window),
        .first_row  (hidden_first_row[12*unit +: 12]),
        .second_row (hidden_second_row[12*unit +: 12])
      );
    end
  endgenerate

  // edge 5: hidden sums with bias
  always @* begin : hidden_sums
    integer h;
    for (h = 0; h < HIDDEN; h = h + 1) begin
      hidden_sum_next[12*h +: 12] = hidden_first_row[12*h +: 12] + hidden_second_row[12*h +: 12]
        + {{4{b1[8*h+7]}}, b1[8*h +: 8]} - HIDDEN_OFFSET;
    end
  end

  always @(posedge stage_clk[5]) begin
    hidden_sum <= hidden_sum_next;
  end

  // edge 6: rounding shift and clamp
  // We shift twice the sum right by s, so that the last bit kept is the rounding bit. Then
  // (doubled + 1) / 2 equals floor((v + 2^(s-1)) / 2^s) for every s, s = 0 included, and the
  // clamp at 15 is doubled >= 31. This needs no wide rounding add.
  reg [11:0] doubled;
  reg [HIDDEN*4-1:0] activation_next;
  reg [HIDDEN*4-1:0] activation;

  always @* begin : activations
    integer h;
    for (h = 0; h < HIDDEN; h = h + 1) begin
      doubled = {hidden_sum[12*h +: 11], 1'b0} >> shift;
      if (hidden_sum[12*h+11])
        activation_next[4*h +: 4] = 4'd0;
      else if (doubled[11:5] != 7'd0 || doubled[4:0] == 5'd31)
        activation_next[4*h +: 4] = 4'd15;
      else
        activation_next[4*h +: 4] = doubled[4:1] + {3'd0, doubled[0]};
    end
  end

  always @(posedge stage_clk[6]) begin
    activation <= activation_next;
  end

  // edge 7: logit products, reduced to two registered rows
  // A logit lies within 11 bits, so its rows and the logit itself are kept at that width.
  reg  [HIDDEN*16-1:0] logit_weights;
  wire [43:0] logit_first_row;
  wire [43:0] logit_second_row;
  reg  [43:0] logit_next;
  reg  [43:0] logit;

  always @* begin : logit_weight_order
    integer h;
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      for (h = 0; h < HIDDEN; h = h + 1) begin
        logit_weights[4*(HIDDEN*k+h) +: 4] = w2[16*h+4*k +: 4];
      end
    end
  end

  genvar level;
  generate
    for (level = 0; level < 4; level = level + 1) begin : g_logit
      nneq_logit_reduce #(
        .PRODUCTS (HIDDEN)
      ) u_reduce (
        .clk         (stage_clk[7]),
        .weights     (logit_weights[4*HIDDEN*level +: 4*HIDDEN]),
        .activations (activation),
        .first_row   (logit_first_row[11*level +: 11]),
        .second_row  (logit_second_row[11*level +: 11])
      );
    end
  endgenerate

  // edge 8: logits with bias
  always @* begin : logits
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      logit_next[11*k +: 11] = logit_first_row[11*k +: 11] + logit_second_row[11*k +: 11]
        + {{3{b2[8*k+7]}}, b2[8*k +: 8]} - LOGIT_OFFSET;
    end
  end

  always @(posedge stage_clk[8]) begin
    logit <= logit_next;
  end

  // edge 9: logit differences
  // The hypotheses only compare logits, so we keep y[i] - y[j] for the six pairs i < j
  // (pair order 01, 02, 03, 12, 13, 23) and add the feedback terms to these.
  wire signed [11:0] y0 = {logit[10], logit[10:0]};
  wire signed [11:0] y1 = {logit[21], logit[21:11]};
  wire signed [11:0] y2 = {logit[32], logit[32:22]};
  wire signed [11:0] y3 = {logit[43], logit[43:33]};
  reg [71:0] difference;

  always @(posedge stage_clk[9]) begin
    difference[11:0] <= y0 - y1;
    difference[23:12] <= y0 - y2;
    difference[35:24] <= y0 - y3;
    difference[47:36] <= y1 - y2;
    difference[59:48] <= y1 - y3;
    difference[71:60] <= y2 - y3;
  end

  // edge 10: hypotheses, decisions and LLR candidates
  // Every margin is z[p][i] - z[p][j]. Its sign settles both the argmax and the maxima of the
  // LLRs, and the LLRs themselves are saturated margins.
  reg signed [12:0] margin01;
  reg signed [12:0] margin02;
  reg signed [12:0] margin03;
  reg signed [12:0] margin12;
  reg signed [12:0] margin13;
  reg signed [12:0] margin23;
  reg [1:0] decision;
  reg [5:0] llr_first;
  reg [5:0] llr_second;
  reg [7:0] decision_map_next;
  reg [47:0] llr_candidates_next;

  always @* begin : hypotheses
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      margin01 = {difference[11], difference[11:0]} + {{6{dfe_difference[42*p+6]}}, dfe_difference[42*p +: 7]};
      margin02 = {difference[23], difference[23:12]} + {{6{dfe_difference[42*p+13]}}, dfe_difference[42*p+7 +: 7]};
      margin03 = {difference[35], difference[35:24]} + {{6{dfe_difference[42*p+20]}}, dfe_difference[42*p+14 +: 7]};
      margin12 = {difference[47], difference[47:36]} + {{6{dfe_difference[42*p+27]}}, dfe_difference[42*p+21 +: 7]};
      margin13 = {difference[59], difference[59:48]} + {{6{dfe_difference[42*p+34]}}, dfe_difference[42*p+28 +: 7]};
      margin23 = {difference[71], difference[71:60]} + {{6{dfe_difference[42*p+41]}}, dfe_difference[42*p+35 +: 7]};

      // argmax, ties to the lower level
      if (!margin01[12] && !margin02[12] && !margin03[12])
        decision = 2'd0;
      else if (!margin12[12] && !margin13[12])
        decision = 2'd1;
      else if (!margin23[12])
        decision = 2'd2;
      else
        decision = 2'd3;

      // first bit: max(z0, z1) - max(z2, z3)
      if (!margin01[12])
        llr_first = !margin23[12] ? saturate(margin02) : saturate(margin03);
      else
        llr_first = !margin23[12] ? saturate(margin12) : saturate(margin13);

      // second bit: max(z0, z3) - max(z1, z2)
      if (!margin03[12])
        llr_second = !margin12[12] ? saturate(margin01) : saturate(margin02);
      else
        llr_second = !margin12[12] ? saturate_negated(margin13) : saturate_negated(margin23);

      decision_map_next[2*p +: 2] = decision;
      llr_candidates_next[12*p +: 12] = {llr_first, llr_second};
    end
  end

  always @(posedge stage_clk[10]) begin
    decision_map <= decision_map_next;
    llr_candidates <= llr_candidates_next;
  end

endmodule

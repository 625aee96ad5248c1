// Sequential reference model of the equalizer, one symbol at a time

package nneq_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [15:0][63:0] weight_set_t;

  // One weight set, decoded from its 16 store words
  class nneq_weights;
    int hidden;
    int w1 [8][7];
    int b1 [8];
    int w2 [4][8];
    int b2 [4];
    int shift;
    int dfe [4][4];

    function new(int hidden_units, weight_set_t words);
      logic signed [3:0] nibble;
      logic signed [7:0] octet;
      logic signed [5:0] term;

      hidden = hidden_units;

      for (int h = 0; h < 8; h++) begin
        for (int j = 0; j < 7; j++) begin
          nibble = words[h][4*j +: 4];
          w1[h][j] = int'(nibble);
        end
        octet = words[h][39:32];
        b1[h] = int'(octet);
        for (int k = 0; k < 4; k++) begin
          nibble = words[h][48 + 4*k +: 4];
          w2[k][h] = int'(nibble);
        end
      end

      for (int k = 0; k < 4; k++) begin
        octet = words[8][8*k +: 8];
        b2[k] = int'(octet);
      end
      shift = int'(words[8][35:32]);

      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (p < 2)
            term = words[9][8*(4*p + k) +: 6];
          else
            term = words[10][8*(4*(p - 2) + k) +: 6];
          dfe[p][k] = int'(term);
        end
      end
    endfunction

    static function int saturate(int value);
      if (value > 31)
        return 31;
      if (value < -32)
        return -32;
      return value;
    endfunction

    static function int larger(int a, int b);
      return (a > b) ? a : b;
    endfunction

    // Hypotheses of one symbol: window x[0..6] (x[3] is its own sample) and the previous decision
    function void hypotheses(input int x [7], input int previous, output int hypothesis [4]);
      int activation [8];
      int logit [4];
      int sum;
      int rounded;

      for (int h = 0; h < hidden; h++) begin
        sum = b1[h];
        for (int j = 0; j < 7; j++)
          sum = sum + w1[h][j] * x[j];
        if (shift > 0)
          rounded = sum + (1 << (shift - 1));
        else
          rounded = sum;
        rounded = rounded >>> shift;
        if (rounded < 0)
          activation[h] = 0;
        else if (rounded > 15)
          activation[h] = 15;
        else
          activation[h] = rounded;
      end

      for (int k = 0; k < 4; k++) begin
        logit[k] = b2[k];
        for (int h = 0; h < hidden; h++)
          logit[k] = logit[k] + w2[k][h] * activation[h];
        hypothesis[k] = logit[k] + dfe[previous][k];
      end
    endfunction

    // One symbol, with its decision and LLRs
    function void symbol(input int x [7], input int previous,
                         output int decision, output int first_llr, output int second_llr);
      int hypothesis [4];

      hypotheses(x, previous, hypothesis);

      // ties go to the lower level
      decision = 0;
      for (int k = 1; k < 4; k++)
        if (hypothesis[k] > hypothesis[decision])
          decision = k;

      first_llr = saturate(larger(hypothesis[0], hypothesis[1])
                           - larger(hypothesis[2], hypothesis[3]));
      second_llr = saturate(larger(hypothesis[0], hypothesis[3])
                            - larger(hypothesis[1], hypothesis[2]));
    endfunction

    // One word: the words before and after give the three samples of history and look-ahead
    function void word(input logic [215:0] earlier, input logic [215:0] current,
                       input logic [215:0] later, input int decision_in,
                       output logic [431:0] llr, output int decision_out);
      int stream [42];
      int x [7];
      logic signed [5:0] sample;
      logic signed [5:0] first_bits;
      logic signed [5:0] second_bits;
      int previous;
      int decision;
      int first_llr;
      int second_llr;

      for (int i = 0; i < 3; i++) begin
        sample = earlier[6*(33 + i) +: 6];
        stream[i] = int'(sample);
        sample = later[6*i +: 6];
        stream[39 + i] = int'(sample);
      end
      for (int i = 0; i < 36; i++) begin
        sample = current[6*i +: 6];
        stream[3 + i] = int'(sample);
      end

      previous = decision_in;
      llr = '0;
      for (int i = 0; i < 36; i++) begin
        for (int j = 0; j < 7; j++)
          x[j] = stream[i + j];
        symbol(x, previous, decision, first_llr, second_llr);
        first_bits = 6'(first_llr);
        second_bits = 6'(second_llr);
        llr[12*i +: 12] = {first_bits, second_bits};
        previous = decision;
      end
      decision_out = previous;
    endfunction
  endclass

  // The stream as the port sees it: a word is released when the next one arrives
  class nneq_model;
    int hidden;
    int decision;
    logic [215:0] history;
    logic [215:0] held;
    bit holding;

    function new(int hidden_units);
      hidden = hidden_units;
      clear();
    endfunction

    function nneq_weights decode(weight_set_t words);
      nneq_weights set;

      set = new(hidden, words);
      return set;
    endfunction

    // State after a compute reset
    function void clear();
      decision = 0;
      history = '0;
      held = '0;
      holding = 0;
    endfunction

    // Takes a valid word and releases the held one with the set that is active now
    // (null when no loaded set is active). Returns 1 with its LLRs for a live word.
    function bit push(input logic [215:0] word, input nneq_weights active,
                      output logic [431:0] llr);
      int decision_out;
      bit live;

      live = 0;
      llr = '0;
      if (holding) begin
        if (active != null) begin
          active.word(history, held, word, decision, llr, decision_out);
          decision = decision_out;
          live = 1;
        end
        history = held;
      end
      held = word;
      holding = 1;
      return live;
    endfunction
  endclass

endpackage

// Self-checking top-level testbench of nneq against the sequential model
`timescale 1ns/1ps

module nneq_tb;
  import nneq_model_pkg::*;
  import nneq_monitor_pkg::*;

  // Interface figures
  localparam int LATENCY = 14;
  localparam int RESET_CYCLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h4E4E_4551;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_MEM_WRITE = 4'd3;
  localparam logic [3:0] OP_MEM_READ = 4'd4;
  localparam logic [3:0] OP_LOAD = 4'd5;
  localparam logic [3:0] OP_SWAP = 4'd6;

  localparam logic [7:0] CODE_OK = 8'h00;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'h01;
  localparam logic [7:0] CODE_BAD_LENGTH = 8'h02;
  localparam logic [7:0] CODE_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] CODE_RESET = 8'h04;

  localparam logic [31:0] RESET_RESPONSE = {4'h0, 4'h0, CODE_RESET, 16'h0000};

  // Weight set handles and knowledge states
  localparam int NOT_LIVE = -1;
  localparam int UNKNOWN_SET = -2;
  localparam int UNKNOWN = 0;
  localparam int KNOWN = 1;
  localparam int EITHER = 2;

  // Stream and handshake modes
  localparam int STREAM_OFF = 0;
  localparam int STREAM_ON = 1;
  localparam int STREAM_GAPS = 2;
  localparam int STREAM_SCRIPT = 3;
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_COUNT = 3;

  // Ports
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [215:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire [431:0] fec_llr;
  wire fec_valid;
  logic [31:0] cfg_in_tdata = '0;
  logic host_tvalid = 1'b0;
  wire cfg_in_tvalid;
  logic cfg_in_tlast = 1'b0;
  wire cfg_in_tready;
  wire [31:0] cfg_out_tdata;
  wire cfg_out_tvalid;
  wire cfg_out_tlast;
  logic cfg_out_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // The host leaves tvalid low while it is itself in reset
  assign cfg_in_tvalid = host_tvalid && fab_rst_n;

  nneq dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .fec_llr(fec_llr),
    .fec_valid(fec_valid),
    .cfg_in_tdata(cfg_in_tdata),
    .cfg_in_tvalid(cfg_in_tvalid),
    .cfg_in_tlast(cfg_in_tlast),
    .cfg_in_tready(cfg_in_tready),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast(cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  real clk_period = 0.6776;
  int errors = 0;
  bit ending = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    ending = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // Random numbers, the same in every simulator
  logic [31:0] rng_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [215:0] random_word();
    logic [223:0] bits;
    for (int i = 0; i < 7; i++)
      bits[32*i +: 32] = random32();
    return bits[215:0];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Clocks
  real clk_rise = 0.0;
  real clk_step = 0.6776;
  real fab_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.6776;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
      if (clk) begin
        clk_step = $realtime - clk_rise;
        clk_rise = $realtime;
      end
    end
  end

  // The fabric clock starts at a phase that depends on the seed
  initial begin
    int phase_seed;
    real phase;

    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase = 0.05 + real'((phase_seed * 7919) % 1900) / 1000.0;
    #(phase);
    forever begin
      #(1.0) fab_clk = ~fab_clk;
      if (fab_clk)
        fab_rise = $realtime;
    end
  end

  // Inputs driven from sequences change a little after an edge and never on the edge of the
  // other clock, so that the design and the monitors always sample the same value.
  function automatic bit near_edge();
    real now;
    now = $realtime;
    return (clk_rise + clk_step - now < 0.02 && clk_rise + clk_step - now > -0.02)
        || (fab_rise + 2.0 - now < 0.02 && fab_rise + 2.0 - now > -0.02);
  endfunction

  task automatic drive_point();
    #(0.05);
    while (near_edge())
      #(0.03);
  endtask

  // Edge numbers: each rising edge sees its own number
  int clk_edge = 1;
  int fab_edge = 1;

  always @(negedge clk)
    clk_edge <= clk_edge + 1;

  always @(negedge fab_clk)
    fab_edge <= fab_edge + 1;

  // ---------------------------------------------------------------------------
  // Weight sets

  nneq_model model;
  int hidden = 0;
  nneq_weights set_table [$];

  // The set of tests/cases with weights in the slots above HIDDEN
  localparam int CASE_UNUSED_SLOTS = 10;

  function automatic weight_set_t random_set();
    weight_set_t words;
    for (int i = 0; i < 16; i++)
      words[i] = random64();
    words[8][35:32] = 4'(random_range(0, 7));
    return words;
  endfunction

  // Decision feedback strong enough that each decision mostly follows from the one before, so that
  // tile maps are seldom constant and every path of the prefix network is used
  function automatic weight_set_t feedback_set();
    weight_set_t words;
    words = random_set();
    words[8][35:32] = 4'(random_range(4, 7));
    words[8][31:0] = '0;
    for (int h = 0; h < 8; h++)
      for (int k = 0; k < 4; k++)
        words[h][48 + 4*k +: 4] = 4'(random_range(-1, 1));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        words[9 + p/2][8*(4*(p%2) + k) +: 6] = (k == (p + 1) % 4) ? 6'sd31 : -6'sd32;
    return words;
  endfunction

  // Path sets: the decision is order[previous] while every own sample stays within -18..18, so
  // each copy map is the permutation order and a tile's LLRs show its entry state. An own
  // sample of 21 or more forces decision 1, and one of -21 or less forces decision 0, which
  // lets a word end on a chosen decision. Forcing needs HIDDEN >= 2.
  localparam int PATH_LIMIT = 18;
  localparam int PATH_ORDERS = 2;
  localparam int PATH_WORDS = 4;
  int path_order [PATH_ORDERS][4] = '{'{1, 2, 3, 0}, '{0, 2, 3, 1}};

  function automatic weight_set_t path_set(int order [4]);
    weight_set_t words;
    words = '0;
    words[0][15:12] = 4'sd7;
    words[0][39:32] = -8'sd128;
    words[0][55:52] = 4'sd7;
    words[1][15:12] = -4'sd7;
    words[1][39:32] = -8'sd128;
    words[1][51:48] = 4'sd7;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        words[9 + p/2][8*(4*(p%2) + k) +: 6] = (k == order[p]) ? 6'sd24 : 6'(random_range(-32, 8));
    for (int i = 11; i < 16; i++)
      words[i] = random64();
    return words;
  endfunction

  function automatic logic [215:0] path_word();
    logic [215:0] word;
    for (int i = 0; i < 36; i++)
      word[6*i +: 6] = 6'(random_range(-PATH_LIMIT, PATH_LIMIT));
    return word;
  endfunction

  // Forces one sample from lowest to last so that the decision after symbol last is target
  function automatic logic [215:0] force_decision(logic [215:0] word, int order [4], int last,
                                                  int target, int lowest);
    int value;

    for (int forced = 0; forced < 2; forced++) begin
      value = forced;
      for (int back = 0; back < 4 && last - back >= lowest; back++) begin
        if (value == target) begin
          word[6*(last - back) +: 6] = (forced == 1) ? 6'(random_range(21, 31))
                                                     : 6'(random_range(-32, -21));
          return word;
        end
        value = order[value];
      end
    end
    fail($sformatf("testbench: no forced sample from %0d to %0d reaches decision %0d", lowest,
                   last, target));
    return word;
  endfunction

  // A word that leaves decision target behind
  function automatic logic [215:0] steering_word(int order [4], int target);
    return force_decision(path_word(), order, 35, target, 32);
  endfunction

  // The 42 samples that the symbols of a word see
  function automatic void word_stream(logic [215:0] earlier, logic [215:0] current,
                                      logic [215:0] later, output int stream [42]);
    logic signed [5:0] sample;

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
  endfunction

  // Decisions entering each tile and after the word, from the model
  function automatic void tile_decisions(nneq_weights set, logic [215:0] earlier,
                                         logic [215:0] current, logic [215:0] later, int start,
                                         output int entering [13]);
    int stream [42];
    int window [7];
    int previous;
    int decided;
    int first_llr;
    int second_llr;

    word_stream(earlier, current, later, stream);
    previous = start;
    for (int i = 0; i < 36; i++) begin
      if (i % 3 == 0)
        entering[i/3] = previous;
      for (int j = 0; j < 7; j++)
        window[j] = stream[i + j];
      set.symbol(window, previous, decided, first_llr, second_llr);
      previous = decided;
    end
    entering[12] = previous;
  endfunction

  // Mostly a permutation of the previous decision, with the samples tipping some entries
  function automatic weight_set_t mixed_map_set();
    weight_set_t words;
    int order [4];
    int swap_with;
    int kept;

    words = random_set();
    words[8][35:32] = 4'(random_range(5, 7));
    for (int k = 0; k < 4; k++)
      words[8][8*k +: 8] = 8'(random_range(-2, 2));
    for (int h = 0; h < 8; h++)
      for (int k = 0; k < 4; k++)
        words[h][48 + 4*k +: 4] = 4'(random_range(-1, 1));
    for (int p = 0; p < 4; p++)
      order[p] = p;
    for (int p = 3; p > 0; p--) begin
      swap_with = random_range(0, p);
      kept = order[p];
      order[p] = order[swap_with];
      order[swap_with] = kept;
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        words[9 + p/2][8*(4*(p%2) + k) +: 6] = 6'(random_range(-12, 12) + ((k == order[p]) ? 20 : 0));
    return words;
  endfunction

  // Margin sets: unit h takes twice the own sample with bias 32 - 16h at shift 0, so the units
  // step up by 2 one after the other while the own sample goes from -16 to 24, and the sample
  // alone sets the sum S (0 to 75) of the activations. Logit high gets 7 S, logit low -7 S and the
  // other two -8 S, which gives a margin of 14 S between the pair with the other two at least S
  // below both. A sample of -16 or less gives S = 0 and all logits 0, so the feedback term of 1
  // at level p + 1 (mod 4) decides, and the decision after p is p + 1. The probes give S = 2, 4,
  // 6, 10, 19, 38 and 74 (margins 28 to 1036), and the largest needs HIDDEN >= 5.
  int margin_probe [$] = '{-15, -14, -13, -11, -6, 4, 23};

  function automatic weight_set_t margin_set(int high, int low);
    weight_set_t words;
    words = '0;
    for (int h = 0; h < 5; h++) begin
      words[h][15:12] = 4'sd2;
      words[h][39:32] = 8'(32 - 16*h);
      for (int k = 0; k < 4; k++)
        words[h][48 + 4*k +: 4] = (k == high) ? 4'sd7 : (k == low) ? -4'sd7 : -4'sd8;
    end
    for (int p = 0; p < 4; p++)
      words[9 + p/2][8*(4*(p%2) + (p + 1)%4) +: 6] = 6'sd1;
    return words;
  endfunction

  // The probe sample at every period-th symbol from phase on, and neutral samples between
  function automatic logic [215:0] margin_word(int probe, int period, int phase);
    logic [215:0] word;
    for (int i = 0; i < 36; i++)
      word[6*i +: 6] = (i % period == phase) ? 6'(probe) : 6'(random_range(-32, -16));
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream driver

  int stream_mode = STREAM_OFF;
  int gap_percent = 0;
  int long_gap_percent = 0;
  int gap_left = 0;
  logic [215:0] script_words [$];
  bit script_valid [$];

  // scan_in must be ignored while scan_en is low
  bit scan_noise = 1'b1;

  // With stop_after_reset the last word driven is the first one taken after a compute reset
  bit stop_after_reset = 1'b0;
  int driver_low_edge = 0;

  always @(posedge clk) begin
    logic drive;
    logic [215:0] data;

    if (rst_n !== 1'b1)
      driver_low_edge = clk_edge;
    drive = 1'b0;
    data = random_word();
    case (stream_mode)
      STREAM_ON: drive = !stop_after_reset || clk_edge <= driver_low_edge + 2;
      STREAM_GAPS: begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          drive = 1'b1;
          if (chance(gap_percent))
            gap_left = chance(long_gap_percent) ? random_range(6, 40) : random_range(1, 2);
        end
      end
      STREAM_SCRIPT: begin
        if (script_words.size() > 0) begin
          data = script_words.pop_front();
          drive = script_valid.pop_front();
        end
      end
      default: drive = 1'b0;
    endcase
    smp_valid <= drive;
    smp_data <= data;
    scan_in <= scan_noise ? 8'(random32()) : 8'h00;
  end

  task automatic script_word(logic [215:0] word);
    script_words.push_back(word);
    script_valid.push_back(1'b1);
  endtask

  task automatic script_gap(int cycles);
    for (int i = 0; i < cycles; i++) begin
      script_words.push_back(random_word());
      script_valid.push_back(1'b0);
    end
  endtask

  task automatic wait_script();
    while (script_words.size() > 0)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stream scoreboard

  class stream_entry;
    logic [215:0] earlier;
    logic [215:0] current;
    logic [215:0] later;
    int epoch;
    int taken_edge;
    int next_edge;
    int expect_edge;
    int option_old;
    int option_new;
    int swap_number;
    bit optional;
  endclass

  stream_entry out_queue [$];

  bit in_compute_reset = 1'b0;
  int accept_from = 1 << 30;
  int fec_check_from = 1 << 30;
  int stream_epoch = 0;
  bit holding = 1'b0;
  logic [215:0] held_word = '0;
  int held_edge = 0;
  logic [215:0] history_word = '0;

  // Set used by words released now, and the targets of swaps not yet answered
  int active_set = NOT_LIVE;
  int swap_targets [$];
  int swap_numbers [$];
  int swap_count = 0;
  int switched_swap = -1;

  int decision = 0;
  int decision_epoch = 0;

  // Live words under each path set, by the decision that they start from
  int path_sets [PATH_ORDERS] = '{NOT_LIVE, NOT_LIVE};
  int path_entries [PATH_ORDERS][4] = '{default: '{default: 0}};
  int live_words = 0;
  int idle_words = 0;
  int swap_effects = 0;

  bit measuring = 1'b0;
  int measure_cycles = 0;
  int measure_valid = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  // Margin windows, as the unsaturated LLR r: 2..29 (window 0) and 2^b + 2 .. 2^b + 29 for
  // b = 5..10 (window b - 4), and the same below zero (windows 7 to 13). A stuck or inverted bit of
  // a margin in either saturation compare changes the LLR at some r of its window.
  localparam int MARGIN_WINDOWS = 14;
  int margin_sets [$];
  bit margin_seen [];

  function automatic int margin_index(int symbol, int previous, int pair, int slot);
    return ((symbol*4 + previous)*8 + pair)*MARGIN_WINDOWS + slot;
  endfunction

  function automatic int margin_window(int value);
    int size;

    size = (value < 0) ? -value : value;
    if (size >= 2 && size <= 29)
      return (value < 0) ? 7 : 0;
    for (int b = 5; b <= 10; b++)
      if (size >= (1 << b) + 2 && size <= (1 << b) + 29)
        return (value < 0) ? b + 3 : b - 4;
    return -1;
  endfunction

  function automatic string margin_text(int pair, int slot);
    string llr;
    int sign;
    int b;

    llr = (pair < 4) ? "first" : "second";
    sign = (slot >= 7) ? -1 : 1;
    b = slot % 7;
    return $sformatf("%s LLR of levels %0d and %0d at %s", llr,
                     (pair < 4) ? pair / 2 : 3 * ((pair - 4) / 2),
                     (pair < 4) ? 2 + pair % 2 : 1 + pair % 2,
                     (b == 0) ? $sformatf("%0d..%0d", 2 * sign, 29 * sign)
                              : $sformatf("%0d..%0d", sign * ((1 << (b + 4)) + 2),
                                          sign * ((1 << (b + 4)) + 29)));
  endfunction

  // Each LLR is the larger hypothesis of one group of levels less the larger of the other group,
  // the lower level on a tie. We note its pair and window by position and previous decision.
  function automatic void tally_margins(nneq_weights set, stream_entry entry, int start);
    int stream [42];
    int window [7];
    int hypothesis [4];
    int previous;
    int decided;
    int first_llr;
    int second_llr;
    int upper;
    int lower;
    int slot;

    word_stream(entry.earlier, entry.current, entry.later, stream);
    previous = start;
    for (int i = 0; i < 36; i++) begin
      for (int j = 0; j < 7; j++)
        window[j] = stream[i + j];
      set.hypotheses(window, previous, hypothesis);

      upper = (hypothesis[0] >= hypothesis[1]) ? 0 : 1;
      lower = (hypothesis[2] >= hypothesis[3]) ? 2 : 3;
      slot = margin_window(hypothesis[upper] - hypothesis[lower]);
      if (slot >= 0)
        margin_seen[margin_index(i, previous, 2*upper + lower - 2, slot)] = 1'b1;

      upper = (hypothesis[0] >= hypothesis[3]) ? 0 : 3;
      lower = (hypothesis[1] >= hypothesis[2]) ? 1 : 2;
      slot = margin_window(hypothesis[upper] - hypothesis[lower]);
      if (slot >= 0)
        margin_seen[margin_index(i, previous, 4 + 2*(upper/3) + lower - 1, slot)] = 1'b1;

      set.symbol(window, previous, decided, first_llr, second_llr);
      previous = decided;
    end
  endfunction

  function automatic void enter_compute_reset(int edge_number);
    stream_entry kept [$];

    stream_epoch++;
    holding = 1'b0;
    history_word = '0;
    active_set = NOT_LIVE;
    swap_targets.delete();
    swap_numbers.delete();

    // words due in the next two edges may still leave
    foreach (out_queue[i]) begin
      if (out_queue[i].expect_edge <= edge_number + 2) begin
        out_queue[i].optional = 1'b1;
        kept.push_back(out_queue[i]);
      end
    end
    out_queue = kept;
    if (fec_check_from == (1 << 30))
      fec_check_from = edge_number + 3;
  endfunction

  function automatic string llr_text(logic [431:0] llr, int symbol);
    return $sformatf("symbol %0d (%0d, %0d)", symbol,
                     $signed(llr[12*symbol + 6 +: 6]), $signed(llr[12*symbol +: 6]));
  endfunction

  function automatic string first_difference(logic [431:0] got, logic [431:0] want);
    for (int i = 0; i < 36; i++)
      if (got[12*i +: 12] !== want[12*i +: 12])
        return $sformatf("%s, expected %s", llr_text(got, i), llr_text(want, i));
    return "no difference";
  endfunction

  function automatic void resolve(stream_entry entry);
    int options [$];
    int hits [$];
    int decisions [$];
    logic [431:0] predicted [$];
    logic [431:0] llr;
    int decision_out;
    bit valid;

    if (entry.epoch != decision_epoch) begin
      decision = 0;
      decision_epoch = entry.epoch;
    end

    if (entry.option_old == entry.option_new)
      options.push_back(entry.option_old);
    else if (entry.swap_number == switched_swap)
      options.push_back(entry.option_new);
    else begin
      options.push_back(entry.option_old);
      options.push_back(entry.option_new);
    end

    valid = (fec_valid === 1'b1);
    foreach (options[i]) begin
      llr = '0;
      decision_out = decision;
      if (options[i] == UNKNOWN_SET) begin
        fail("testbench: a word uses a bank whose set is not known");
      end else if (options[i] != NOT_LIVE) begin
        set_table[options[i]].word(entry.earlier, entry.current, entry.later, decision,
                                   llr, decision_out);
      end
      predicted.push_back(llr);
      decisions.push_back(decision_out);
      if (options[i] == NOT_LIVE) begin
        if (!valid)
          hits.push_back(i);
      end else if (options[i] != UNKNOWN_SET) begin
        if (valid && fec_llr === llr)
          hits.push_back(i);
      end
    end

    if (hits.size() == 0) begin
      if (entry.optional && !valid)
        return;
      if (options[0] == NOT_LIVE && options.size() == 1)
        fail($sformatf("fec_valid high at edge %0d for a word that is not live (taken at edge %0d)",
                       entry.expect_edge, entry.taken_edge));
      else if (!valid)
        fail($sformatf("no output at edge %0d for the word taken at edge %0d",
                       entry.expect_edge, entry.taken_edge));
      else
        fail($sformatf("LLR mismatch at edge %0d, word taken at edge %0d: %s",
                       entry.expect_edge, entry.taken_edge,
                       first_difference(fec_llr, predicted[options.size() - 1])));
      if (valid && options[options.size() - 1] >= 0)
        decision = decisions[options.size() - 1];
      return;
    end

    if (hits.size() > 1 && decisions[hits[0]] != decisions[hits[1]])
      fail("testbench: two sets give the same LLRs and different decisions across a swap");

    if (options[hits[0]] == NOT_LIVE) begin
      idle_words++;
    end else begin
      for (int order = 0; order < PATH_ORDERS; order++)
        if (options[hits[0]] == path_sets[order])
          path_entries[order][decision]++;
      foreach (margin_sets[i])
        if (options[hits[0]] == margin_sets[i])
          tally_margins(set_table[options[hits[0]]], entry, decision);
      decision = decisions[hits[0]];
      live_words++;
      if (entry.next_edge == entry.taken_edge + 1) begin
        if (entry.expect_edge - entry.taken_edge < latency_min)
          latency_min = entry.expect_edge - entry.taken_edge;
        if (entry.expect_edge - entry.taken_edge > latency_max)
          latency_max = entry.expect_edge - entry.taken_edge;
      end
    end

    if (options.size() == 2 && hits.size() == 1 && hits[0] == 1) begin
      switched_swap = entry.swap_number;
      swap_effects++;
    end
  endfunction

  function automatic void release_word(logic [215:0] later, int edge_number);
    stream_entry entry;

    entry = new;
    entry.earlier = history_word;
    entry.current = held_word;
    entry.later = later;
    entry.epoch = stream_epoch;
    entry.taken_edge = held_edge;
    entry.next_edge = edge_number;
    entry.expect_edge = edge_number + LATENCY - 1;
    entry.option_old = active_set;
    entry.option_new = active_set;
    entry.swap_number = -1;
    entry.optional = 1'b0;
    if (swap_targets.size() > 1)
      fail("testbench: a word was released with two swaps outstanding");
    if (swap_targets.size() > 0) begin
      entry.option_new = swap_targets[0];
      entry.swap_number = swap_numbers[0];
    end
    out_queue.push_back(entry);
    history_word = held_word;
  endfunction

  always @(posedge clk) begin
    stream_entry entry;

    // compute reset as the port sees it
    if (rst_n !== 1'b1) begin
      if (!in_compute_reset) begin
        in_compute_reset = 1'b1;
        enter_compute_reset(clk_edge);
      end
    end else if (in_compute_reset) begin
      in_compute_reset = 1'b0;
      accept_from = clk_edge + 2;
    end

    // output side
    if (clk_edge >= fec_check_from && !ending) begin
      while (out_queue.size() > 0 && out_queue[0].expect_edge < clk_edge) begin
        fail("testbench: an expected word was skipped");
        void'(out_queue.pop_front());
      end
      if (fec_valid !== 1'b0 && fec_valid !== 1'b1) begin
        fail($sformatf("fec_valid unknown at edge %0d", clk_edge));
      end else if (out_queue.size() > 0 && out_queue[0].expect_edge == clk_edge) begin
        entry = out_queue.pop_front();
        resolve(entry);
      end else if (fec_valid === 1'b1) begin
        fail($sformatf("fec_valid high at edge %0d with no word due", clk_edge));
      end
      if (measuring) begin
        measure_cycles++;
        if (fec_valid === 1'b1)
          measure_valid++;
      end
    end

    // input side
    if (!in_compute_reset && clk_edge >= accept_from && smp_valid === 1'b1) begin
      if (holding)
        release_word(smp_data, clk_edge);
      held_word = smp_data;
      held_edge = clk_edge;
      holding = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration model, in packet order

  class expected_response;
    int number;
    logic [3:0] opcode;
    logic [15:0] address;
    logic [7:0] code;
    int beats;
    logic [31:0] data [3];
    logic [31:0] mask [3];
    logic [31:0] other [3];
    bit has_other;
    bit may_reset;
    bit must_reset;
    int reset_deadline;
    bit last_taken;
    int first_seen;
    bit done;
    bit answered_reset;
    logic [31:0] received [3];
    // effects
    int store_word;
    logic [63:0] store_before;
    int store_before_state;
    logic [63:0] store_after;
    int store_version;
    bit scratch_write;
    logic [31:0] scratch_before;
    int scratch_before_state;
    logic [31:0] scratch_after;
    int scratch_version;
    int read_store_word;
    bit read_scratch;
    bit is_load;
    int load_bank;
    int load_slot;
    bit is_swap;
    bit swap_tracked;
    int epoch;
    bit adopt_status;
    bit queued;
    bit monitor_unsure;
    int monitor_version;
    logic [23:0] monitor_before;
    bit cleared_before;
    bit finished_before;

    function new();
      number = 0;
      beats = 1;
      has_other = 1'b0;
      may_reset = 1'b0;
      must_reset = 1'b0;
      reset_deadline = 0;
      last_taken = 1'b0;
      first_seen = 0;
      done = 1'b0;
      answered_reset = 1'b0;
      store_word = -1;
      scratch_write = 1'b0;
      read_store_word = -1;
      read_scratch = 1'b0;
      is_load = 1'b0;
      is_swap = 1'b0;
      swap_tracked = 1'b0;
      adopt_status = 1'b0;
      queued = 1'b0;
      monitor_unsure = 1'b0;
      for (int i = 0; i < 3; i++) begin
        data[i] = '0;
        mask[i] = '0;
        other[i] = '0;
        received[i] = '0;
      end
    endfunction
  endclass

  class packet;
    logic [31:0] beats [$];
    int pause_after;
    bit paused;
    bit header_taken;
    int header_clk_edge;
    bit finished;
    bit aborted;
    expected_response response;

    function new();
      pause_after = -1;
      paused = 1'b0;
      header_taken = 1'b0;
      header_clk_edge = 0;
      finished = 1'b0;
      aborted = 1'b0;
      response = null;
    endfunction
  endclass

  expected_response pending [$];
  int packet_count = 0;
  int responses_normal = 0;
  int responses_reset = 0;
  int responses_error = 0;

  logic [63:0] store_value [128];
  logic [63:0] store_other [128];
  int store_state [128];
  int store_version [128];
  logic [31:0] scratch_value = '0;
  logic [31:0] scratch_other = '0;
  int scratch_state = UNKNOWN;
  int scratch_version = 0;
  logic [5:0] monitor_threshold = '0;
  logic [23:0] monitor_words = '0;
  bit monitor_registers_known = 1'b1;
  bit monitor_cleared = 1'b1;
  bit monitor_finished = 1'b0;
  int threshold_version = 0;
  int words_version = 0;
  int monitor_unsure = 0;
  int bank_active = 0;
  bit bank_loaded [2];
  int bank_slot [2];
  int bank_set [2];
  bit load_uncertain = 1'b0;
  bit load_must_land = 1'b0;
  int uncertain_bank = 0;
  int uncertain_slot = 0;
  int uncertain_set = NOT_LIVE;
  bit before_loaded = 1'b0;
  int before_slot = 0;
  int before_set = NOT_LIVE;

  initial begin
    for (int i = 0; i < 128; i++) begin
      store_value[i] = '0;
      store_other[i] = '0;
      store_state[i] = UNKNOWN;
      store_version[i] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      bank_loaded[b] = 1'b0;
      bank_slot[b] = 0;
      bank_set[b] = NOT_LIVE;
    end
  end

  function automatic logic [31:0] status_value();
    return {12'h000, 4'(hidden), 2'b00, monitor_finished, 1'b0, 1'b0, 3'(bank_slot[1]), 1'b0,
            3'(bank_slot[0]), 1'b0, bank_loaded[1], bank_loaded[0], 1'(bank_active)};
  endfunction

  function automatic int packet_length(logic [3:0] opcode);
    case (opcode)
      OP_REG_WRITE: return 2;
      OP_REG_READ: return 1;
      OP_MEM_WRITE: return 3;
      OP_MEM_READ: return 1;
      OP_LOAD: return 1;
      OP_SWAP: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] packet_code(logic [3:0] opcode, logic [15:0] address, int length);
    if (packet_length(opcode) == 0)
      return CODE_BAD_OPCODE;
    if (length != packet_length(opcode))
      return CODE_BAD_LENGTH;
    case (opcode)
      OP_REG_WRITE: if (address < 16'd2 || address > 16'd4) return CODE_BAD_ADDRESS;
      OP_REG_READ: if (address > 16'd9) return CODE_BAD_ADDRESS;
      OP_MEM_WRITE, OP_MEM_READ: if (address > 16'd127) return CODE_BAD_ADDRESS;
      OP_LOAD: if (address > 16'd7) return CODE_BAD_ADDRESS;
      default: ;
    endcase
    return CODE_OK;
  endfunction

  function automatic int snapshot_set(int slot);
    weight_set_t words;
    nneq_weights set;

    for (int i = 0; i < 16; i++) begin
      if (store_state[16*slot + i] != KNOWN) begin
        note($sformatf("store word %0d is not known when set %0d is loaded", 16*slot + i, slot));
        return UNKNOWN_SET;
      end
      words[i] = store_value[16*slot + i];
    end
    set = model.decode(words);
    set_table.push_back(set);
    return set_table.size() - 1;
  endfunction

  // Compute reset as the fabric side sees it
  bit fabric_sees_compute_reset = 1'b0;
  int compute_fall_fab_edge = -100;
  int compute_rise_fab_edge = -100;
  bit ready_check_compute = 1'b0;
  bit drop_check_compute = 1'b0;
  bit in_fabric_reset = 1'b0;
  int fabric_rise_edge = -100;
  int fabric_fall_edge = -100;
  bit ready_check_fabric = 1'b0;
  int fabric_reset_count = 0;
  bit fab_checks = 1'b0;
  bit x_checks = 1'b0;

  function automatic bit in_compute_reset_window();
    return fabric_sees_compute_reset || fab_edge <= compute_fall_fab_edge + 3;
  endfunction

  // MON_CTRL starts a window, which leaves the counts and MON_BUSY and MON_DONE to the monitor run
  function automatic void monitor_register_write(logic [15:0] address, logic [31:0] value,
                                                 bit window);
    if (address == 16'd3) begin
      monitor_threshold = value[5:0];
      monitor_cleared = 1'b0;
      monitor_finished = 1'b0;
    end else begin
      monitor_words = value[23:0];
    end
    if (window)
      monitor_registers_known = 1'b0;
  endfunction

  // A monitor write taken in the reset window is answered RESET and has had no effect. Until then
  // the register it writes is unknown, and each register keeps a version so that a later write wins.
  function automatic void remember_monitor(expected_response e, bit window);
    if (e.address == 16'd3) begin
      threshold_version++;
      e.monitor_version = threshold_version;
      e.monitor_before = 24'(monitor_threshold);
    end else begin
      words_version++;
      e.monitor_version = words_version;
      e.monitor_before = monitor_words;
    end
    e.cleared_before = monitor_cleared;
    e.finished_before = monitor_finished;
    e.monitor_unsure = window;
    if (window)
      monitor_unsure++;
  endfunction

  function automatic void restore_monitor(expected_response e);
    if (!e.monitor_unsure)
      return;
    if (e.address == 16'd3 && e.monitor_version == threshold_version) begin
      monitor_threshold = e.monitor_before[5:0];
      monitor_cleared = e.cleared_before;
      monitor_finished = e.finished_before;
      threshold_version++;
    end else if (e.address == 16'd4 && e.monitor_version == words_version) begin
      monitor_words = e.monitor_before;
      words_version++;
    end
    monitor_unsure--;
    if (monitor_unsure == 0)
      monitor_registers_known = 1'b1;
  endfunction

  // Expected response and effects of a packet whose header has just been taken
  function automatic expected_response expect_packet(packet p);
    expected_response e;
    logic [31:0] header;
    logic [3:0] opcode;
    logic [15:0] address;
    bit window;

    header = p.beats[0];
    opcode = header[31:28];
    address = header[15:0];
    e = new;
    packet_count++;
    e.number = packet_count;
    e.opcode = opcode;
    e.address = address;
    e.code = packet_code(opcode, address, p.beats.size());
    e.data[0] = {opcode, 4'h0, e.code, address};
    e.mask[0] = '1;
    e.beats = 1;
    e.epoch = stream_epoch;

    window = in_compute_reset_window();
    if (window) begin
      e.may_reset = 1'b1;
      e.reset_deadline = compute_fall_fab_edge + 3;
    end

    if (e.code == CODE_OK && opcode == OP_REG_WRITE && address != 16'd2) begin
      remember_monitor(e, window);
      monitor_register_write(address, p.beats[1], window);
    end else if (e.code == CODE_OK) begin
      case (opcode)
        OP_REG_WRITE: begin
          e.scratch_write = 1'b1;
          e.scratch_before = scratch_value;
          e.scratch_before_state = scratch_state;
          e.scratch_after = p.beats[1];
          if (window && scratch_state == KNOWN) begin
            scratch_other = scratch_value;
            scratch_state = EITHER;
          end else begin
            scratch_state = KNOWN;
          end
          scratch_value = p.beats[1];
          scratch_version++;
          e.scratch_version = scratch_version;
        end
        OP_REG_READ: begin
          e.beats = 2;
          e.mask[1] = '1;
          case (address)
            16'd0: e.data[1] = ID_VALUE;
            16'd1: begin
              e.data[1] = status_value();
              if (hidden == 0)
                e.mask[1][19:16] = 4'h0;
              if (!monitor_cleared && !monitor_finished)
                e.mask[1][13:12] = 2'b00;
              if (load_uncertain) begin
                e.mask[1] = e.mask[1] & ~(uncertain_bank == 1 ? 32'h0000_0704 : 32'h0000_0072);
                e.adopt_status = 1'b1;
              end
            end
            16'd3: begin
              e.data[1] = 32'(monitor_threshold);
              if (!monitor_registers_known)
                e.mask[1] = '0;
            end
            16'd4: begin
              e.data[1] = 32'(monitor_words);
              if (!monitor_registers_known)
                e.mask[1] = '0;
            end
            16'd5, 16'd6, 16'd7, 16'd8, 16'd9: begin
              e.data[1] = '0;
              if (!monitor_cleared)
                e.mask[1] = '0;
            end
            default: begin
              e.read_scratch = 1'b1;
              e.data[1] = scratch_value;
              e.scratch_version = scratch_version;
              if (scratch_state == UNKNOWN)
                e.mask[1] = '0;
              if (scratch_state == EITHER) begin
                e.has_other = 1'b1;
                e.other[1] = scratch_other;
              end
            end
          endcase
        end
        OP_MEM_WRITE: begin
          e.store_word = int'(address);
          e.store_before = store_value[address];
          e.store_before_state = store_state[address];
          e.store_after = {p.beats[2], p.beats[1]};
          if (window && store_state[address] == KNOWN) begin
            store_other[address] = store_value[address];
            store_state[address] = EITHER;
          end else if (window) begin
            store_state[address] = UNKNOWN;
          end else begin
            store_state[address] = KNOWN;
          end
          store_value[address] = {p.beats[2], p.beats[1]};
          store_version[address]++;
          e.store_version = store_version[address];
        end
        OP_MEM_READ: begin
          e.beats = 3;
          e.read_store_word = int'(address);
          e.store_version = store_version[address];
          e.data[1] = store_value[address][31:0];
          e.data[2] = store_value[address][63:32];
          if (store_state[address] != UNKNOWN) begin
            e.mask[1] = '1;
            e.mask[2] = '1;
          end
          if (store_state[address] == EITHER) begin
            e.has_other = 1'b1;
            e.other[1] = store_other[address][31:0];
            e.other[2] = store_other[address][63:32];
          end
        end
        OP_LOAD: begin
          e.is_load = 1'b1;
          e.load_bank = 1 - bank_active;
          e.load_slot = int'(address);
          bank_loaded[1 - bank_active] = 1'b1;
          bank_slot[1 - bank_active] = int'(address);
          bank_set[1 - bank_active] = snapshot_set(int'(address));
        end
        OP_SWAP: begin
          e.is_swap = 1'b1;
          bank_active = 1 - bank_active;
          if (!window) begin
            e.swap_tracked = 1'b1;
            swap_count++;
            swap_numbers.push_back(swap_count);
            swap_targets.push_back(bank_loaded[bank_active] ? bank_set[bank_active] : NOT_LIVE);
          end
        end
        default: ;
      endcase
    end

    // an answer in the reset window is not predictable in its data
    if (window) begin
      e.mask[1] = '0;
      e.mask[2] = '0;
    end
    return e;
  endfunction

  // Effects of a packet that a compute reset may have cut or lost
  function automatic void compute_reset_marks(int edge_number);
    foreach (pending[i]) begin
      pending[i].may_reset = 1'b1;
      pending[i].reset_deadline = edge_number + 3;
      if (pending[i].store_word >= 0
          && store_version[pending[i].store_word] == pending[i].store_version) begin
        if (pending[i].store_before_state == KNOWN) begin
          store_other[pending[i].store_word] = pending[i].store_before;
          store_state[pending[i].store_word] = EITHER;
        end else begin
          store_state[pending[i].store_word] = UNKNOWN;
        end
        store_version[pending[i].store_word]++;
        pending[i].store_version = store_version[pending[i].store_word];
      end
    end
    bank_active = 0;
    bank_loaded[0] = 1'b0;
    bank_loaded[1] = 1'b0;
    bank_slot[0] = 0;
    bank_slot[1] = 0;
    load_uncertain = 1'b0;
    scratch_value = '0;
    scratch_state = KNOWN;
    scratch_version++;
    monitor_threshold = '0;
    monitor_words = '0;
    monitor_registers_known = 1'b1;
    monitor_cleared = 1'b1;
    monitor_finished = 1'b0;
    threshold_version++;
    words_version++;
    monitor_unsure = 0;
  endfunction

  // A fabric reset forgets every packet; executed ones have landed
  function automatic void fabric_reset_forget();
    foreach (pending[i]) begin
      expected_response e;
      e = pending[i];
      if (e.store_word >= 0 && store_version[e.store_word] == e.store_version) begin
        if (!e.last_taken || e.queued) begin
          store_value[e.store_word] = e.store_before;
          store_state[e.store_word] = e.store_before_state;
        end else if (e.store_before_state == KNOWN && store_state[e.store_word] == KNOWN) begin
          store_other[e.store_word] = e.store_before;
          store_state[e.store_word] = EITHER;
        end else begin
          store_state[e.store_word] = UNKNOWN;
        end
        store_version[e.store_word]++;
      end
      if (e.scratch_write && scratch_version == e.scratch_version) begin
        if (!e.last_taken || e.queued) begin
          scratch_value = e.scratch_before;
          scratch_state = e.scratch_before_state;
        end else if (e.scratch_before_state == KNOWN && scratch_state == KNOWN) begin
          scratch_other = e.scratch_before;
          scratch_state = EITHER;
        end else begin
          scratch_state = UNKNOWN;
        end
        scratch_version++;
      end
      if (e.opcode == OP_REG_WRITE && e.code == CODE_OK && e.address != 16'd2)
        monitor_registers_known = 1'b0;
      if (e.is_load) begin
        load_uncertain = 1'b1;
        uncertain_bank = e.load_bank;
        uncertain_slot = e.load_slot;
        uncertain_set = bank_set[e.load_bank];
      end
      if (e.is_swap)
        fail("testbench: a swap was outstanding at a fabric reset");
    end
    pending.delete();
  endfunction

  // Before a load whose fate a fabric reset hides
  function automatic void remember_bank(int bank);
    before_loaded = bank_loaded[bank];
    before_slot = bank_slot[bank];
    before_set = bank_set[bank];
  endfunction

  function automatic void adopt_status(logic [31:0] status);
    bit loaded;
    int slot;

    loaded = (uncertain_bank == 1) ? status[2] : status[1];
    slot = (uncertain_bank == 1) ? int'(status[10:8]) : int'(status[6:4]);
    if (loaded && slot == uncertain_slot) begin
      note($sformatf("the load of set %0d landed before the fabric reset", uncertain_slot));
    end else if (load_must_land) begin
      fail($sformatf("STATUS %h: a load in progress at a fabric reset did not land", status));
    end else if (loaded == before_loaded && slot == before_slot) begin
      note($sformatf("the load of set %0d was dropped by the fabric reset", uncertain_slot));
      bank_loaded[uncertain_bank] = before_loaded;
      bank_slot[uncertain_bank] = before_slot;
      bank_set[uncertain_bank] = before_set;
    end else begin
      fail($sformatf("STATUS %h after a fabric reset during a load hits neither outcome", status));
    end
    load_uncertain = 1'b0;
    load_must_land = 1'b0;
  endfunction

  function automatic bit beats_match(logic [31:0] beats [$], expected_response e, bit use_other);
    if (beats.size() != e.beats)
      return 1'b0;
    for (int i = 0; i < e.beats; i++) begin
      logic [31:0] want;
      want = (use_other && i > 0) ? e.other[i] : e.data[i];
      if (((beats[i] ^ want) & e.mask[i]) !== 32'h0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string beats_text(logic [31:0] beats [$]);
    string text;
    text = "";
    foreach (beats[i])
      text = {text, $sformatf(" %h", beats[i])};
    return text;
  endfunction

  function automatic void check_response(logic [31:0] beats [$], int first_seen);
    expected_response e;
    bit is_reset;
    bit use_other;

    if (pending.size() == 0) begin
      fail($sformatf("response with no packet outstanding:%s", beats_text(beats)));
      return;
    end
    e = pending.pop_front();
    e.done = 1'b1;
    for (int i = 0; i < 3 && i < beats.size(); i++)
      e.received[i] = beats[i];

    is_reset = (beats.size() == 1 && beats[0] === RESET_RESPONSE);
    if (is_reset) begin
      responses_reset++;
      e.answered_reset = 1'b1;
      if (!e.may_reset)
        fail($sformatf("RESET response to packet %0d (opcode %0d), which no compute reset cut",
                       e.number, e.opcode));
      restore_monitor(e);
      return;
    end

    if (e.must_reset)
      fail($sformatf("packet %0d was cut by a compute reset and must be answered RESET, got%s",
                     e.number, beats_text(beats)));
    else if (e.may_reset && first_seen > e.reset_deadline)
      fail($sformatf("packet %0d answered in full, its response starting %0d edges into a compute reset",
                     e.number, first_seen - e.reset_deadline + 4));

    use_other = 1'b0;
    if (!beats_match(beats, e, 1'b0)) begin
      if (e.has_other && beats_match(beats, e, 1'b1)) begin
        use_other = 1'b1;
      end else begin
        logic [31:0] want [$];
        for (int i = 0; i < e.beats; i++)
          want.push_back(e.data[i]);
        fail($sformatf("response to packet %0d:%s, expected%s", e.number, beats_text(beats),
                       beats_text(want)));
        return;
      end
    end
    if (e.code == CODE_OK)
      responses_normal++;
    else
      responses_error++;

    // what the answer tells about uncertain state
    if (e.read_store_word >= 0 && store_version[e.read_store_word] == e.store_version
        && store_state[e.read_store_word] == EITHER && beats.size() == 3) begin
      store_value[e.read_store_word] = {beats[2], beats[1]};
      store_state[e.read_store_word] = KNOWN;
      store_version[e.read_store_word]++;
    end
    if (e.read_scratch && scratch_version == e.scratch_version && scratch_state == EITHER
        && beats.size() == 2) begin
      scratch_value = beats[1];
      scratch_state = KNOWN;
      scratch_version++;
    end
    if (e.may_reset && e.store_word >= 0 && store_version[e.store_word] == e.store_version) begin
      store_value[e.store_word] = e.store_after;
      store_state[e.store_word] = KNOWN;
      store_version[e.store_word]++;
    end
    if (e.adopt_status && beats.size() == 2)
      adopt_status(beats[1]);
    if (e.swap_tracked && e.epoch == stream_epoch && swap_targets.size() > 0) begin
      active_set = swap_targets.pop_front();
      void'(swap_numbers.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration host

  // Handshakes and the response being collected, kept by the fabric-side monitor
  logic [31:0] response_beats [$];
  bit collecting = 1'b0;
  int response_first_seen = 0;
  int handshakes_in = 0;
  int in_taken_edge = 0;
  int fab_edge_sampled = 0;

  packet tx_queue [$];
  int gap_in_percent = 0;
  bit sender_busy = 1'b0;
  bit sender_resume = 1'b0;

  task automatic send(packet p);
    int reset_mark;
    int last;

    reset_mark = fabric_reset_count;
    last = p.beats.size() - 1;
    for (int i = 0; i <= last; i++) begin
      if (i == p.pause_after) begin
        host_tvalid = 1'b0;
        p.paused = 1'b1;
        while (!sender_resume && fabric_reset_count == reset_mark) begin
          @(posedge fab_clk);
          drive_point();
        end
        sender_resume = 1'b0;
      end
      while (chance(gap_in_percent) && fabric_reset_count == reset_mark) begin
        host_tvalid = 1'b0;
        @(posedge fab_clk);
        drive_point();
      end
      if (fabric_reset_count != reset_mark) begin
        p.aborted = 1'b1;
        break;
      end
      cfg_in_tdata = p.beats[i];
      cfg_in_tlast = (i == last);
      host_tvalid = 1'b1;
      do begin
        @(posedge fab_clk);
        drive_point();
      end while (in_taken_edge != fab_edge_sampled && fabric_reset_count == reset_mark);
      if (fabric_reset_count != reset_mark) begin
        p.aborted = 1'b1;
        break;
      end

      // beat i was taken at the last edge
      if (i == 0 && pending.size() - (collecting ? 1 : 0) >= 16)
        fail($sformatf("a header was taken with %0d packets waiting for their responses to start",
                       pending.size() - (collecting ? 1 : 0)));
      if (i == 0) begin
        p.response = expect_packet(p);
        p.header_taken = 1'b1;
        p.header_clk_edge = clk_edge;
        pending.push_back(p.response);
      end
      if (i == last) begin
        p.response.last_taken = 1'b1;

        // cut by a compute reset: no effect, and a RESET answer
        if (p.response.may_reset && in_taken_edge > p.response.reset_deadline) begin
          p.response.must_reset = 1'b1;
          if (p.response.store_word >= 0
              && store_version[p.response.store_word] == p.response.store_version) begin
            store_value[p.response.store_word] = p.response.store_before;
            store_state[p.response.store_word] = p.response.store_before_state;
            store_version[p.response.store_word]++;
          end
        end
      end
    end
    host_tvalid = 1'b0;
    cfg_in_tlast = 1'b0;
    p.finished = 1'b1;
  endtask

  initial begin
    packet p;
    forever begin
      do begin
        @(posedge fab_clk);
        drive_point();
      end while (tx_queue.size() == 0 || fab_rst_n !== 1'b1);
      p = tx_queue.pop_front();
      sender_busy = 1'b1;
      send(p);
      sender_busy = 1'b0;
    end
  end

  function automatic logic [31:0] header(logic [3:0] opcode, int address);
    return {opcode, 12'(random32()), 16'(address)};
  endfunction

  function automatic packet raw_packet(logic [31:0] beats [$]);
    packet p;
    p = new;
    p.beats = beats;
    return p;
  endfunction

  function automatic packet reg_write(int address, logic [31:0] value);
    return raw_packet('{header(OP_REG_WRITE, address), value});
  endfunction

  function automatic packet reg_read(int address);
    return raw_packet('{header(OP_REG_READ, address)});
  endfunction

  function automatic packet mem_write(int address, logic [63:0] value);
    return raw_packet('{header(OP_MEM_WRITE, address), value[31:0], value[63:32]});
  endfunction

  function automatic packet mem_read(int address);
    return raw_packet('{header(OP_MEM_READ, address)});
  endfunction

  function automatic packet load_packet(int slot);
    return raw_packet('{header(OP_LOAD, slot)});
  endfunction

  function automatic packet swap_packet();
    return raw_packet('{header(OP_SWAP, 0)});
  endfunction

  task automatic post(packet p);
    tx_queue.push_back(p);
  endtask

  // Waits until every posted packet is answered
  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while ((tx_queue.size() > 0 || sender_busy || pending.size() > 0) && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d packets unanswered after %0d fabric cycles",
                     pending.size() + tx_queue.size(), limit));
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (cfg_in_tready !== 1'b1 && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit)
      fail("cfg_in_tready never rose");
  endtask

  // After a reset pulse: past the edges in which the reset is still arriving
  task automatic recover();
    wait_fab(5);
    wait_ready();
  endtask

  task automatic wait_header(packet p);
    while (!p.header_taken && !p.aborted)
      @(posedge clk);
  endtask

  task automatic wait_paused(packet p);
    while (!p.paused && !p.aborted)
      @(posedge fab_clk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // cfg_out handshake
  int ready_mode = READY_ON;
  int ready_percent = 50;
  int ready_budget = 0;

  always @(posedge fab_clk) begin
    if (ready_mode == READY_COUNT && cfg_out_tvalid === 1'b1 && cfg_out_tready === 1'b1
        && ready_budget > 0)
      ready_budget--;
    case (ready_mode)
      READY_RANDOM: cfg_out_tready <= chance(ready_percent);
      READY_OFF: cfg_out_tready <= 1'b0;
      READY_COUNT: cfg_out_tready <= (ready_budget > 0);
      default: cfg_out_tready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Fabric-side monitor

  // The response whose status beat was on cfg_out when the last fabric reset came
  expected_response answer_cut = null;

  // The last clk edge at which the register block may still take a packet after fab_rst_n falls
  int fabric_stop_edge = 0;

  always @(negedge fab_rst_n) begin
    #(FABRIC_STOP_NS);
    fabric_stop_edge = (clk === 1'b1) ? clk_edge : clk_edge - 1;
  end


  always @(posedge fab_clk) begin
    // compute reset
    if (rst_n !== 1'b1) begin
      if (!fabric_sees_compute_reset) begin
        fabric_sees_compute_reset = 1'b1;
        compute_fall_fab_edge = fab_edge;
        ready_check_compute = 1'b0;
        drop_check_compute = fab_checks;
        compute_reset_marks(fab_edge);
      end
      if (fab_checks && fab_edge >= compute_fall_fab_edge + 4 && cfg_in_tready !== 1'b0)
        fail($sformatf("cfg_in_tready high %0d fabric edges into a compute reset",
                       fab_edge - compute_fall_fab_edge + 1));
    end else if (fabric_sees_compute_reset) begin
      fabric_sees_compute_reset = 1'b0;
      compute_rise_fab_edge = fab_edge;
      ready_check_compute = fab_checks && ready_mode == READY_ON && fab_rst_n === 1'b1;
    end
    if (drop_check_compute) begin
      if (cfg_in_tready !== 1'b1)
        drop_check_compute = 1'b0;
      else if (fab_edge >= compute_fall_fab_edge + 4) begin
        fail("cfg_in_tready did not fall within 4 fabric edges of rst_n falling");
        drop_check_compute = 1'b0;
      end
    end
    if (ready_check_compute) begin
      if (cfg_in_tready === 1'b1)
        ready_check_compute = 1'b0;
      else if (fab_edge >= compute_rise_fab_edge + 12) begin
        fail("cfg_in_tready still low 12 fabric edges after rst_n rose");
        ready_check_compute = 1'b0;
      end
    end

    // fabric reset
    if (fab_rst_n !== 1'b1) begin
      if (!in_fabric_reset)
        fabric_fall_edge = fab_edge;
      if (fab_checks && fab_edge >= fabric_fall_edge + 2 && cfg_in_tready !== 1'b0)
        fail($sformatf("cfg_in_tready high %0d fabric edges after fab_rst_n fell",
                       fab_edge - fabric_fall_edge + 1));
      if (fab_checks && fab_edge >= fabric_fall_edge + 2 && cfg_out_tvalid !== 1'b0)
        fail($sformatf("cfg_out_tvalid high %0d fabric edges after fab_rst_n fell",
                       fab_edge - fabric_fall_edge + 1));
      if (!in_fabric_reset) begin
        in_fabric_reset = 1'b1;
        fabric_reset_count++;
        ready_check_fabric = 1'b0;
        tx_queue.delete();
        answer_cut = (collecting && pending.size() > 0) ? pending[0] : null;
        fabric_reset_forget();
      end
      collecting = 1'b0;
      response_beats.delete();
    end else begin
      if (in_fabric_reset) begin
        in_fabric_reset = 1'b0;
        fabric_rise_edge = fab_edge;
        ready_check_fabric = fab_checks;
        fab_checks = 1'b1;
      end
      if (ready_check_fabric) begin
        if (cfg_in_tready === 1'b1)
          ready_check_fabric = 1'b0;
        else if (fab_edge >= fabric_rise_edge + 100) begin
          fail("cfg_in_tready still low 200 ns after fab_rst_n rose");
          ready_check_fabric = 1'b0;
        end
      end

      // responses
      if (fab_checks && cfg_out_tvalid === 1'b1) begin
        if (!collecting) begin
          collecting = 1'b1;
          response_first_seen = fab_edge;
        end
        if (cfg_out_tready === 1'b1) begin
          response_beats.push_back(cfg_out_tdata);
          if (cfg_out_tlast === 1'b1) begin
            check_response(response_beats, response_first_seen);
            response_beats.delete();
            collecting = 1'b0;
          end else if (response_beats.size() >= 3) begin
            fail($sformatf("response longer than three beats:%s", beats_text(response_beats)));
            response_beats.delete();
            collecting = 1'b0;
          end
        end
      end
      if (cfg_in_tvalid === 1'b1 && cfg_in_tready === 1'b1) begin
        handshakes_in++;
        in_taken_edge = fab_edge;
      end
    end
    fab_edge_sampled = fab_edge;
  end

  // AXI4-Stream rules on cfg_out and known control outputs
  property response_held;
    @(posedge fab_clk) disable iff (fab_rst_n !== 1'b1 || !fab_checks)
      (cfg_out_tvalid === 1'b1 && cfg_out_tready !== 1'b1)
        |=> (cfg_out_tvalid === 1'b1 && $stable(cfg_out_tdata) && $stable(cfg_out_tlast));
  endproperty

  assert property (response_held)
    else fail("cfg_out withdrew tvalid or changed tdata or tlast before tready");

  assert property (@(posedge fab_clk) disable iff (!fab_checks || !x_checks)
                   !$isunknown(cfg_in_tready))
    else fail("cfg_in_tready unknown");

  assert property (@(posedge fab_clk) disable iff (!fab_checks || !x_checks)
                   !$isunknown(cfg_out_tvalid))
    else fail("cfg_out_tvalid unknown");

  assert property (@(posedge fab_clk) disable iff (!fab_checks || !x_checks)
                   !$isunknown(cfg_out_tlast))
    else fail("cfg_out_tlast unknown");

  assert property (@(posedge fab_clk) disable iff (!fab_checks)
                   cfg_out_tvalid === 1'b1 |-> !$isunknown(cfg_out_tdata))
    else fail("cfg_out_tdata unknown while cfg_out_tvalid is high");

  // ---------------------------------------------------------------------------
  // Sequences

  // A reset held low for exactly RESET_CYCLES edges of its own clock
  task automatic hold_compute_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    drive_point();
    rst_n = 1'b1;
  endtask

  task automatic hold_fabric_reset();
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    drive_point();
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_compute_reset();
    @(posedge clk);
    drive_point();
    hold_compute_reset();
  endtask

  task automatic pulse_fabric_reset();
    @(posedge fab_clk);
    drive_point();
    hold_fabric_reset();
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_compute_reset();
      pulse_fabric_reset();
    join
  endtask

  // Both resets from time zero at their minimum length
  task automatic power_up();
    int extra;
    extra = random_range(0, 3);
    fork
      begin
        repeat (RESET_CYCLES + ((seed % 2 == 0) ? extra : 0)) @(posedge clk);
        drive_point();
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + ((seed % 2 == 1) ? extra : 0)) @(posedge fab_clk);
        drive_point();
        fab_rst_n = 1'b1;
      end
    join
    wait_ready();
  endtask

  task automatic read_hidden();
    packet p;
    p = reg_read(1);
    post(p);
    settle();
    if (p.response == null || !p.response.done) begin
      fail("no answer to the STATUS read");
      hidden = 4;
    end else begin
      hidden = int'(p.response.received[1][19:16]);
      note($sformatf("HIDDEN = %0d", hidden));
      if (hidden < 1 || hidden > 8) begin
        fail($sformatf("STATUS reports HIDDEN = %0d", hidden));
        hidden = 4;
      end
    end
    model = new(hidden);
  endtask

  task automatic start();
    power_up();
    read_hidden();
  endtask

  task automatic write_set(int slot, weight_set_t words);
    for (int i = 0; i < 16; i++)
      post(mem_write(16*slot + i, words[i]));
  endtask

  // Writes, loads and swaps in a set, and waits for the answers
  task automatic install_set(int slot, weight_set_t words);
    write_set(slot, words);
    post(load_packet(slot));
    post(swap_packet());
    settle();
  endtask

  task automatic stop_stream();
    stream_mode = STREAM_OFF;
    wait_clk(2);
  endtask

  // Lets every due word leave and checks that nothing is left
  task automatic drain();
    stop_stream();
    wait_clk(LATENCY + 4);
    if (out_queue.size() > 0)
      fail($sformatf("%0d words still due after the stream stopped", out_queue.size()));
  endtask

  task automatic finish_checks();
    settle();
    drain();
    note($sformatf("%0d live words, %0d words not live, %0d swaps seen in the stream",
                   live_words, idle_words, swap_effects));
    note($sformatf("%0d responses in full, %0d error responses, %0d RESET responses",
                   responses_normal, responses_error, responses_reset));
  endtask

  // Background configuration traffic on the scratch area (set 7) and SCRATCH
  int traffic_word = 112;

  task automatic post_traffic(int count);
    for (int i = 0; i < count; i++) begin
      case (random_range(0, 5))
        0: post(reg_write(2, random32()));
        1: post(reg_read(2));
        2: post(reg_read(random_range(0, 1)));
        3: begin
          post(mem_write(traffic_word, random64()));
          traffic_word = (traffic_word == 127) ? 112 : traffic_word + 1;
        end
        4: post(mem_read(random_range(112, 127)));
        default: post(raw_packet('{header(4'(random_range(7, 15)), random_range(0, 3))}));
      endcase
    end
  endtask

  // Stores known values in the scratch area
  task automatic fill_scratch_area();
    for (int i = 112; i < 128; i++)
      post(mem_write(i, random64()));
    post(reg_write(2, random32()));
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Link monitor

  // Sweep sets: unit h ramps from 0 to 15 while the own sample x goes from 15h - 32 to 15h - 17,
  // so the five units add up to x + 32 for every x from -32 to 31. Logit rising takes that sum
  // less 16 and logit steady a constant 16, which puts one LLR of every symbol at x. The two other
  // logits sit at -128, which holds the other LLR at 31 or -32. Needs HIDDEN >= 5.
  function automatic weight_set_t sweep_set(int rising, int steady);
    weight_set_t words;
    words = '0;
    for (int h = 0; h < 5; h++) begin
      words[h][15:12] = 4'sd1;
      words[h][39:32] = 8'(32 - 15*h);
      words[h][48 + 4*rising +: 4] = 4'sd1;
    end
    for (int k = 0; k < 4; k++)
      words[8][8*k +: 8] = (k == rising) ? 8'(-16) : (k == steady) ? 8'sd16 : 8'h80;
    return words;
  endfunction

  // Own samples run through -32..31 in turn, so any two words in a row hold every value
  int sweep_phase = 0;

  function automatic logic [215:0] sweep_word();
    logic [215:0] word;
    for (int i = 0; i < 36; i++)
      word[6*i +: 6] = 6'((sweep_phase + i) % 64 - 32);
    sweep_phase = (sweep_phase + 36) % 64;
    return word;
  endfunction

  // Live words on the FEC port, with the edge after which each was there
  monitor_port_log port_log;
  bit port_logging = 1'b0;

  always @(posedge clk)
    if (port_logging && fec_valid === 1'b1)
      port_log.record(fec_llr, clk_edge - 1);

  // Edges at which each watched packet's last beat was taken and its answer came back
  packet watched_packets [$];
  monitor_access watched_accesses [$];

  always @(posedge clk) begin
    bit finished;

    finished = 1'b0;
    foreach (watched_packets[i]) begin
      packet p;
      monitor_access access;

      p = watched_packets[i];
      access = watched_accesses[i];
      if (p.response != null && p.response.last_taken && access.last_edge < 0)
        access.last_edge = clk_edge;
      if (p.response != null && p.response.done) begin
        if (!p.response.answered_reset && p.response.received[0][23:16] === CODE_OK) begin
          access.answered = 1'b1;
          access.answer_edge = clk_edge;
          access.value = p.response.received[1];
        end else begin
          access.lost = 1'b1;
        end
        finished = 1'b1;
      end else if (p.aborted) begin
        access.lost = 1'b1;
        finished = 1'b1;
      end
    end
    if (finished) begin
      packet kept_packets [$];
      monitor_access kept_accesses [$];

      // static in an always block, so emptied first
      kept_packets.delete();
      kept_accesses.delete();
      foreach (watched_packets[i]) begin
        if (!watched_accesses[i].answered && !watched_accesses[i].lost) begin
          kept_packets.push_back(watched_packets[i]);
          kept_accesses.push_back(watched_accesses[i]);
        end
      end
      watched_packets = kept_packets;
      watched_accesses = kept_accesses;
    end
  end

  function automatic monitor_access watch(packet p, int kind, int number);
    monitor_access access;
    access = new(kind, number);
    watched_packets.push_back(p);
    watched_accesses.push_back(access);
    return access;
  endfunction

  // A fabric reset drops every answer still owed
  function automatic void drop_watched();
    foreach (watched_accesses[i])
      watched_accesses[i].lost = 1'b1;
    watched_packets.delete();
    watched_accesses.delete();
  endfunction

  monitor_window window_now;
  int window_count = 0;
  int window_length = 0;
  int windows_checked = 0;
  int windows_failed = 0;
  int single_starts = 0;
  int reads_checked = 0;

  // MON_WORDS for the windows started from now on, with noise in the bits above the field
  task automatic set_window_length(int words);
    window_length = words;
    post(reg_write(4, {8'(random32()), 24'(words)}));
  endtask

  task automatic start_window(int threshold, string label);
    packet p;
    monitor_access access;

    p = reg_write(3, {26'(random32()), 6'(threshold)});
    access = watch(p, ACCESS_START, 3);
    window_count++;
    window_now = new(window_count, threshold, window_length, access, label);
    post(p);
  endtask

  task automatic read_monitor(int number);
    packet p;

    p = reg_read(number);
    if (window_now != null)
      window_now.add_read(watch(p, (number == 1) ? ACCESS_STATUS : ACCESS_COUNT, number));
    post(p);
  endtask

  task automatic wait_window_started(int limit = 2000);
    int waited;

    waited = 0;
    while (window_now != null && !window_now.start.answered && !window_now.start.lost
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: the MON_CTRL write unanswered after %0d cycles", window_now.name(), limit));
  endtask

  function automatic void check_window(monitor_window window);
    windows_checked++;
    if (!window.check(port_log)) begin
      windows_failed++;
      fail(window.problem);
      return;
    end
    if (window.reads_checked == 0)
      fail($sformatf("%s: no read of the window was answered", window.name()));
    reads_checked += window.reads_checked;
    if (window.candidates == 1)
      single_starts++;
    note($sformatf("%s: word %0d of %0d candidates first (%0d agree), %0d reads, %s", window.name(),
                   window.first_word, window.candidates, window.agreeing, window.reads_checked,
                   $sformatf("counts %0d %0d %0d %0d, %0d low after %0d words",
                             window.final_counts[0], window.final_counts[1],
                             window.final_counts[2], window.final_counts[3],
                             window.final_counts[4], window.available)));
  endfunction

  // Polls STATUS until MON_DONE, reads every count and STATUS, and checks the window
  task automatic finish_window(int limit = 4000);
    packet p;
    int started;

    started = clk_edge;
    forever begin
      p = reg_read(1);
      window_now.add_read(watch(p, ACCESS_STATUS, 1));
      post(p);
      settle();
      if (p.response != null && p.response.done && p.response.received[1][13] === 1'b1)
        break;
      if (clk_edge - started > limit) begin
        fail($sformatf("%s: MON_DONE still 0 after %0d cycles", window_now.name(), limit));
        break;
      end
      wait_clk(8);
    end
    for (int number = 5; number <= 9; number++)
      read_monitor(number);
    read_monitor(1);
    settle();
    check_window(window_now);
    monitor_finished = (p.response != null && p.response.done
                        && window_now.reads[window_now.reads.size() - 1].value[13] === 1'b1);
  endtask

  // Every LLR value in both halves of the pair at each threshold of the sweep
  logic [63:0] sweep_first [64];
  logic [63:0] sweep_second [64];

  function automatic void note_sweep(monitor_window window);
    logic [63:0] first_values;
    logic [63:0] second_values;
    int margins [33];
    int low;

    window.coverage(port_log, first_values, second_values, margins);
    sweep_first[window.threshold] |= first_values;
    sweep_second[window.threshold] |= second_values;
    low = 0;
    for (int m = 0; m <= 32 && m <= window.threshold; m++)
      low += margins[m];
    note($sformatf("THRESHOLD %0d: %0d of 64 values in the first LLR, %0d in the second, %s",
                   window.threshold, $countones(first_values), $countones(second_values),
                   $sformatf("smaller magnitude %0d in %0d symbols and %0d in %0d, %0d of %0d low",
                             window.threshold,
                             (window.threshold <= 32) ? margins[window.threshold] : 0,
                             window.threshold + 1,
                             (window.threshold < 32) ? margins[window.threshold + 1] : 0,
                             low, 36 * window.available)));
  endfunction

  function automatic string missing_values(logic [63:0] seen);
    string text;
    text = "";
    for (int v = 0; v < 64; v++)
      if (!seen[v])
        text = {text, $sformatf(" %0d", v - 32)};
    return text;
  endfunction

  // One window per threshold: words under the first set, a swap, words under the second
  task automatic sweep_window(int threshold);
    start_window(threshold, "sweep");
    settle();
    for (int i = 0; i < 3; i++)
      script_word(sweep_word());
    wait_script();
    post(swap_packet());
    settle();
    for (int i = 0; i < 2; i++)
      script_word(sweep_word());
    wait_script();
    wait_clk(LATENCY + 4);
    finish_window();
    note_sweep(window_now);
    post(swap_packet());
    settle();
  endtask

  // Scripted live words for the restarts: in word j the first j / 8 symbols (at most 36) have a
  // positive sample and the rest a negative one, of random magnitudes, so that under a sweep set the
  // count of each level rises or falls by one every eight words. Every sum of 8 or 40 words in a row
  // then differs from the next one's, and a window's final counts tell its first word.
  task automatic script_ramp(int count);
    logic [215:0] word;
    int positive;

    for (int j = 0; j < count; j++) begin
      positive = (j / 8 < 36) ? j / 8 : 36;
      for (int i = 0; i < 36; i++)
        word[6*i +: 6] = (i < positive) ? 6'(random_range(1, 31)) : 6'(-random_range(1, 32));
      script_word(word);
    end
  endtask

  // A restart behind a window that is still taking words, on a continuous stream: MON_WORDS, a
  // count read that keeps the register block busy while the rest wait in its queue, MON_CTRL
  // (window 1), MON_WORDS = 40, with read_first set a MON_LEVEL0 read of window 1, MON_CTRL
  // (window 2), then STATUS and the five counts back to back, and STATUS polled until MON_DONE as
  // the integration notes do. Both windows are checked against the reference (window 1 only with
  // read_first, since it needs a read). Returns window 2's x and, with read_first, window 1's x
  // where its reads pin it, else MONITOR_NEVER.
  task automatic restart_window(int first_length, bit read_first, string label, output int first_x,
                                output int second_x, output monitor_window first,
                                output monitor_window second);
    first_x = MONITOR_NEVER;
    second_x = MONITOR_NEVER;
    settle();
    wait_script();
    stream_mode = STREAM_SCRIPT;
    script_ramp(480);
    set_window_length(first_length);
    post(reg_read(5));
    start_window(random_range(0, 63), {label, ", abandoned"});
    first = window_now;
    set_window_length(40);
    if (read_first)
      read_monitor(5);
    start_window(random_range(0, 63), {label, ", restarted"});
    second = window_now;
    read_monitor(1);
    for (int number = 5; number <= 9; number++)
      read_monitor(number);
    finish_window();
    if (second.agreeing == 1)
      second_x = second.start.chosen_edge;
    if (!read_first)
      return;
    check_window(first);
    if (first.agreeing == 1)
      first_x = first.start.chosen_edge;
  endtask

  // Restarts placed so that the abandoned window's last word lands at x + 1 to x + 4 of the
  // restart, where x is the edge at which the register block begins the second MON_CTRL write.
  // The spacing of the two writes comes from a window 1 of 8 words, which ends before its read.
  task automatic run_restart_offsets();
    monitor_window first;
    monitor_window second;
    int first_x;
    int second_x;
    int spacing;
    int length;
    int first_word;
    int offset;

    // A sweep set in the active bank puts each symbol's first LLR at its own sample
    post(load_packet(2));
    post(swap_packet());
    settle();

    restart_window(8, 1'b1, "restart spacing", first_x, second_x, first, second);
    if (first_x == MONITOR_NEVER || second_x == MONITOR_NEVER) begin
      fail($sformatf("restart: the spacing was not pinned (%0d and %0d first words agree)",
                     first.agreeing, second.agreeing));
      spacing = 21;
    end else begin
      spacing = second_x - first_x;
      note($sformatf("restart: window 2's x is window 1's x + %0d", spacing));
    end

    for (int target = 1; target <= 4; target++) begin
      // window 1's words are on the port from x + START_OFFSET, and each lands LAND_OFFSET later
      length = spacing + target - START_OFFSET - LAND_OFFSET + 1;
      restart_window(length, 1'b1, $sformatf("restart at x + %0d", target), first_x, second_x, first,
                     second);
      if (second_x == MONITOR_NEVER) begin
        fail($sformatf("restart at x + %0d: window 2's first word was not pinned", target));
        continue;
      end
      // window 1's x from the spacing, which its read must agree with
      first_word = port_log.first_from(second_x - spacing + START_OFFSET);
      if (!first.agrees_from(port_log, first_word)) begin
        fail($sformatf("restart at x + %0d: window 1's read disagrees with its x at window 2's x - %0d",
                       target, spacing));
        continue;
      end
      offset = port_log.port_edge[first_word + length - 1] + LAND_OFFSET - second_x;
      if (offset != target)
        fail($sformatf("restart at x + %0d: window 1 of %0d words landed at x + %0d", target, length,
                       offset));
      else
        note($sformatf("restart: window 1 of %0d words landed at window 2's x + %0d", length, offset));
    end

    // The packets of the integration notes' case, without the read of window 1, for window 1 of
    // every length from 0 to 24 words. Window 1's x is not pinned here, so these offsets are not
    // measured: one length puts the landing on window 2's x + 2.
    for (length = 0; length <= 24; length++)
      restart_window(length, 1'b0, $sformatf("back to back behind %0d words", length), first_x,
                     second_x, first, second);

    // back to set 0 active and set 1 in the other bank, on the live stream
    wait_script();
    stream_mode = STREAM_ON;
    post(load_packet(0));
    post(swap_packet());
    post(load_packet(1));
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Monitor registers across resets

  localparam int RESET_COMPUTE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  // The last window that ended, whose counts a lost MON_CTRL write must leave alone
  monitor_window window_ended;

  // Polls STATUS until MON_DONE, reads one count, and checks the window
  task automatic finish_window_brief(int number, int limit = 4000);
    packet p;
    int started;

    started = clk_edge;
    forever begin
      p = reg_read(1);
      window_now.add_read(watch(p, ACCESS_STATUS, 1));
      post(p);
      settle();
      if (p.response != null && p.response.done && p.response.received[1][13] === 1'b1)
        break;
      if (clk_edge - started > limit) begin
        fail($sformatf("%s: MON_DONE still 0 after %0d cycles", window_now.name(), limit));
        break;
      end
      wait_clk(8);
    end
    read_monitor(number);
    settle();
    check_window(window_now);
    monitor_finished = (p.response != null && p.response.done && p.response.received[1][13] === 1'b1);
    window_ended = window_now;
  endtask

  // A MON_CTRL or MON_WORDS write with a new value, and for MON_CTRL its window
  function automatic packet monitor_write(int number, string label, output logic [23:0] value);
    packet p;
    monitor_access access;

    if (number == 3) begin
      do
        value = 24'(random_range(0, 63));
      while (value == 24'(monitor_threshold));
      p = reg_write(3, {26'(random32()), value[5:0]});
      window_count++;
      access = watch(p, ACCESS_START, 3);
      window_now = new(window_count, int'(value), window_length, access, label);
    end else begin
      do
        value = 24'(random_range(1, 6));
      while (value == monitor_words);
      p = reg_write(4, {8'(random32()), value});
    end
    return p;
  endfunction

  // After a fabric reset caught the write: the register read back must be the old value or the
  // new one as the reference allows, and the model takes what was read
  task automatic adopt_monitor_write(packet p, int number, logic [23:0] old_value, logic [23:0] value,
                                     output bit landed, output string outcome);
    packet read;
    logic [31:0] got;
    int allowed;
    bit last_taken;
    bit began;

    read = reg_read(number);
    post(read);
    settle();
    landed = 1'b0;
    outcome = "?";
    if (read.response == null || !read.response.done || read.response.answered_reset) begin
      fail($sformatf("register %0d unanswered after a fabric reset", number));
      return;
    end
    got = read.response.received[1];
    last_taken = p.response != null && p.response.last_taken;
    began = p.response != null && (p.response.done || answer_cut == p.response);
    allowed = fabric_reset_outcomes(last_taken, began);
    if (got === 32'(value))
      landed = 1'b1;
    else if (got !== 32'(old_value))
      fail($sformatf("register %0d reads %h after a fabric reset caught a write of %h over %h", number,
                     got, value, old_value));
    if (landed && (allowed & WRITE_LANDED) == 0)
      fail($sformatf("a write of register %0d landed, but its last beat was not taken before the fabric reset",
                     number));
    if (!landed && (allowed & WRITE_LOST) == 0)
      fail($sformatf("a write of register %0d was lost, but its answer had begun before the fabric reset",
                     number));
    outcome = !last_taken ? "-" : began ? "A" : landed ? "L" : "D";
    if (number == 3) begin
      monitor_threshold = got[5:0];
    end else begin
      monitor_words = got[23:0];
      window_length = int'(got[23:0]);
    end
    monitor_registers_known = 1'b1;
  endtask

  // Waits for a fab_clk edge that leads the next clk edge by the middle of the given third of the
  // clk period, within 20 ps. The phase drifts by 33 ps every fab_clk cycle, so the wait is
  // about 21 cycles at most.
  task automatic wait_phase(int third);
    real lead;
    real target;
    int waited;

    target = clk_step * real'(2 * third + 1) / 6.0;
    waited = 0;
    do begin
      @(posedge fab_clk);
      #(0.01);
      lead = clk_rise + clk_step - $realtime + 0.01;
      waited++;
    end while ((lead < target - 0.02 || lead > target + 0.02) && waited < 100);
    if (waited >= 100)
      fail("testbench: the clock phase for a reset sweep step never came");
  endtask

  // A MON_CTRL or MON_WORDS write caught by a reset in each clk cycle from the one in which its
  // header is put on cfg_in until its answer is back, and the registers read back after each.
  // A fabric reset reaches the register block on fab_clk edges, so its offsets also step through
  // three phases of clk against fab_clk. With queued the write waits in the command FIFO behind a
  // count read, and the offsets start at from.
  task automatic sweep_monitor_write(int resets, int number, int span, bit queued = 1'b0,
                                     int from = 0);
    string outcomes;
    int landed_count;

    outcomes = "";
    landed_count = 0;
    for (int offset = from; offset < span; offset++) begin
      packet p;
      logic [23:0] value;
      logic [23:0] old_value;
      bit cleared;
      bit finished;
      bit landed;
      string outcome;
      int reset_edge;

      if (resets == RESET_COMPUTE && number == 3) begin
        set_window_length(random_range(1, 4));
        settle();
      end
      if (!monitor_registers_known)
        fail("testbench: MON_CTRL and MON_WORDS unknown before a reset sweep step");
      old_value = (number == 3) ? 24'(monitor_threshold) : monitor_words;
      cleared = monitor_cleared;
      finished = monitor_finished;
      p = monitor_write(number, (resets == RESET_FABRIC) ? "fabric sweep" : "compute sweep", value);
      wait_phase((resets == RESET_FABRIC) ? offset % 3 : 0);
      if (queued)
        post(reg_read(5));
      post(p);
      while (!(host_tvalid === 1'b1 && cfg_in_tdata === p.beats[0]))
        @(posedge clk);
      wait_clk(offset);
      drive_point();
      reset_edge = clk_edge;
      if (resets == RESET_FABRIC)
        hold_fabric_reset();
      else
        hold_compute_reset();
      recover();
      settle();

      if (resets == RESET_FABRIC) begin
        drop_watched();
        adopt_monitor_write(p, number, old_value, value, landed, outcome);
        if (number == 3 && landed) begin
          if (!window_now.start.answered)
            window_now.start.taken_before_reset(fabric_stop_edge);
          finish_window_brief(5 + offset % 5);
        end else if (number == 3 && window_ended != null) begin
          monitor_cleared = cleared;
          monitor_finished = finished;
          window_now = window_ended;
          read_monitor(1);
          read_monitor(5 + offset % 5);
          settle();
          check_window(window_now);
        end
      end else begin
        if (!monitor_registers_known)
          fail("MON_CTRL and MON_WORDS unknown after a compute reset caught a write");
        landed = p.response != null && p.response.done && !p.response.answered_reset
                 && p.header_clk_edge > reset_edge;
        outcome = (p.response == null || !p.response.done) ? "?" : p.response.answered_reset ? "R"
                  : landed ? "L" : "C";
        window_length = int'(monitor_words);
        post(reg_read(3));
        post(reg_read(4));
        post(reg_read(1));
        post(reg_read(5 + offset % 5));
        settle();
        if (number == 3 && landed) begin
          window_now.length = int'(monitor_words);
          finish_window_brief(5 + offset % 5);
        end else begin
          window_now = null;
        end
      end
      outcomes = {outcomes, outcome};
      if (landed)
        landed_count++;
    end
    note($sformatf("register %0d%0s: %0d of %0d writes landed, by offset from %0d %s", number,
                   queued ? " behind a count read" : "", landed_count, span - from, from, outcomes));
  endtask

  // Clk cycles from the edge after a monitor write's header is put on cfg_in until its answer
  task automatic monitor_write_span(int number, output int span, input bit queued = 1'b0);
    packet p;
    logic [23:0] value;

    p = monitor_write(number, "span", value);
    if (queued)
      post(reg_read(5));
    post(p);
    while (!(host_tvalid === 1'b1 && cfg_in_tdata === p.beats[0]))
      @(posedge clk);
    span = clk_edge;
    settle();
    span = clk_edge - span;
    if (number == 3)
      finish_window_brief(5);
    else
      window_length = int'(value);
  endtask

  // A window counting when the reset comes, then a MON_CTRL write waiting on cfg_in while the
  // reset holds cfg_in_tready low, so that it is taken in the first cycle of cfg_in_tready, and
  // every monitor register read back
  task automatic monitor_first_access(int resets, string label, int slot);
    monitor_window earlier;
    monitor_access access;
    packet first;
    int threshold;

    set_window_length(random_range(300, 400));
    start_window(random_range(0, 63), label);
    wait_window_started();
    read_monitor(random_range(5, 9));
    read_monitor(1);
    settle();
    wait_clk(20);
    earlier = window_now;
    threshold = random_range(0, 63);
    first = reg_write(3, {26'(random32()), 6'(threshold)});
    if (resets != RESET_FABRIC)
      window_length = 0;
    if (resets == RESET_COMPUTE) begin
      window_count++;
      access = watch(first, ACCESS_START, 3);
      window_now = new(window_count, threshold, window_length, access, {label, ", first after it"});
      fork
        pulse_compute_reset();
        begin
          while (cfg_in_tready !== 1'b0)
            @(posedge fab_clk);
          post(first);
        end
      join
    end else begin
      if (resets == RESET_FABRIC)
        pulse_fabric_reset();
      else
        pulse_both_resets();
      drop_watched();
      if (cfg_in_tready !== 1'b0)
        fail("testbench: cfg_in_tready high as the reset ends");
      window_count++;
      access = watch(first, ACCESS_START, 3);
      window_now = new(window_count, threshold, window_length, access, {label, ", first after it"});
      post(first);
    end
    post(reg_read(3));
    post(reg_read(4));
    read_monitor(1);
    for (int number = 5; number <= 9; number++)
      read_monitor(number);
    settle();
    if (first.response == null || !first.response.done || first.response.may_reset)
      fail($sformatf("%s: the MON_CTRL write presented during the reset was not taken after it", label));
    finish_window();
    check_window(earlier);
    if (resets != RESET_FABRIC) begin
      post(load_packet(slot));
      post(swap_packet());
      settle();
    end
    set_window_length(random_range(20, 60));
    start_window(random_range(0, 63), {label, ", next window"});
    read_monitor(1);
    finish_window();
  endtask

  // MON_WORDS and MON_CTRL writes presented while rst_n is low, and again once cfg_in_tready
  // has fallen
  task automatic monitor_writes_in_reset(int slot);
    for (int pass = 0; pass < 2; pass++) begin
      packet words_write;
      packet control;
      monitor_access access;
      int words;
      int threshold;

      words = random_range(2, 6);
      threshold = random_range(0, 63);
      words_write = reg_write(4, {8'(random32()), 24'(words)});
      control = reg_write(3, {26'(random32()), 6'(threshold)});
      window_count++;
      access = watch(control, ACCESS_START, 3);
      window_now = new(window_count, threshold, words, access,
                       (pass == 0) ? "written while rst_n is low" : "written while cfg_in_tready is low");
      fork
        pulse_compute_reset();
        begin
          if (pass == 0)
            while (rst_n !== 1'b0)
              @(posedge clk);
          else
            while (cfg_in_tready !== 1'b0)
              @(posedge fab_clk);
          post(words_write);
          post(control);
        end
      join
      settle();
      if (!monitor_registers_known)
        fail("MON_CTRL and MON_WORDS unknown after writes presented in a compute reset");
      note($sformatf("writes presented %0s: MON_WORDS %0s, MON_CTRL %0s",
                     (pass == 0) ? "while rst_n is low" : "while cfg_in_tready is low",
                     words_write.response.answered_reset ? "RESET" : "OK",
                     control.response.answered_reset ? "RESET" : "OK"));
      if (pass == 1 && (words_write.response.answered_reset || control.response.answered_reset))
        fail("a monitor write presented once cfg_in_tready had fallen was answered RESET");
      post(reg_read(4));
      post(reg_read(3));
      settle();
      post(load_packet(slot));
      post(swap_packet());
      settle();
      if (!control.response.answered_reset) begin
        window_now.length = int'(monitor_words);
        window_length = int'(monitor_words);
        read_monitor(1);
        finish_window();
      end else begin
        window_now = null;
        for (int number = 1; number <= 9; number++)
          post(reg_read(number));
        settle();
      end
    end
  endtask

  // The monitor's reset cases, on a stream of live words
  task automatic monitor_reset_cases(int resets, int slot);
    if (port_log == null)
      port_log = new;
    port_logging = 1'b1;
    if (stream_mode == STREAM_OFF)
      stream_mode = STREAM_ON;
    if (resets == RESET_COMPUTE) begin
      step("monitor writes presented while the compute domain is in reset");
      monitor_writes_in_reset(slot);
    end
    step("a reset in mid-window, and a MON_CTRL write in the first cycle after it ends");
    monitor_first_access(resets, (resets == RESET_COMPUTE) ? "compute reset"
                                 : (resets == RESET_FABRIC) ? "fabric reset" : "both resets", slot);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  function automatic void step(string text);
    note($sformatf("-- %s", text));
  endfunction

  task automatic run_workload();
    int window;

    scan_noise = 1'b0;
    start();
    stream_mode = STREAM_ON;
    install_set(0, random_set());
    wait_clk(LATENCY + 8);

    // With +counting the link monitor counts through the whole run, for the power of that mode.
    if ($test$plusargs("counting")) begin
      post(reg_write(4, 32'h00FF_FFFF));
      post(reg_write(3, 32'd8));
      settle();
    end

    window = 2000;
    measuring = 1'b1;
    post(reg_read(1));
    post(mem_read(3));
    wait_clk(window);
    measuring = 1'b0;

    if (measure_cycles > 0) begin
      if (measure_valid == measure_cycles)
        $display("FIGURE symbols_per_cycle %0d", 36);
      else
        $display("FIGURE symbols_per_cycle %0.3f",
                 36.0 * real'(measure_valid) / real'(measure_cycles));
    end
    if (measure_valid != measure_cycles)
      fail($sformatf("%0d of %0d cycles carried a word in a continuous stream", measure_valid,
                     measure_cycles));
    if (latency_max == 0) begin
      fail("no word left in a continuous stream");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max > 15)
        fail($sformatf("latency %0d cycles is over 15", latency_max));
    end
    finish_checks();
  endtask

  task automatic run_gaps();
    start();
    install_set(1, random_set());

    step("single words between long gaps, and gaps of one cycle");
    stream_mode = STREAM_SCRIPT;
    for (int i = 0; i < 12; i++) begin
      script_word(random_word());
      script_gap(random_range(3, 30));
    end
    for (int i = 0; i < 30; i++) begin
      script_word(random_word());
      script_gap(1);
    end
    for (int i = 0; i < 20; i++) begin
      for (int j = random_range(1, 6); j > 0; j--)
        script_word(random_word());
      script_gap(chance(50) ? 1 : random_range(2, 25));
    end
    wait_script();

    step("random bursts, then a swap between two sets in the middle of them");
    stream_mode = STREAM_GAPS;
    gap_percent = 40;
    long_gap_percent = 30;
    wait_clk(600);
    write_set(2, random_set());
    post(load_packet(2));
    settle();
    post(swap_packet());
    settle();
    wait_clk(300);
    gap_percent = 80;
    long_gap_percent = 10;
    wait_clk(400);
    finish_checks();
  endtask

  // Level n of the prefix network composes, for tile t, the map of tiles t - 2^n + 1 .. t with
  // the earlier map of tiles from max(0, t - 2^(n+1) + 1), and reads the later map at the
  // decision that leaves the earlier span. For every such pair of spans we script words that
  // enter the earlier span with each decision q and leave it with each decision a, with no
  // forced sample after it, so that a wrong entry changes every later decision of the word.
  task automatic script_span_pairs(int order [4], nneq_weights set);
    bit done [16][16];
    logic [215:0] previous_word;
    logic [215:0] word;
    int previous_end;
    int entering [13];
    int first;
    int middle;
    int pairs;

    foreach (done[i, j])
      done[i][j] = 1'b0;
    previous_word = '0;
    previous_end = 0;
    pairs = 0;
    for (int level = 0; level < 4; level++) begin
      for (int tile = 1 << level; tile < 12; tile++) begin
        first = tile - (2 << level) + 1;
        if (first < 0)
          first = 0;
        middle = tile - (1 << level) + 1;
        if (done[first][middle])
          continue;
        done[first][middle] = 1'b1;
        for (int entry = 0; entry < 4; entry++) begin
          for (int leaving = 0; leaving < 4; leaving++) begin
            if (first == 0) begin
              word = steering_word(order, entry);
              tile_decisions(set, previous_word, word, '0, previous_end, entering);
              script_word(word);
              previous_word = word;
              previous_end = entering[12];
            end
            word = path_word();
            if (first > 0)
              word = force_decision(word, order, 3*first - 1, entry, 0);
            word = force_decision(word, order, 3*middle - 1, leaving, 3*first);
            tile_decisions(set, previous_word, word, '0, previous_end, entering);
            if (entering[first] != entry || entering[middle] != leaving)
              fail($sformatf("testbench: tiles %0d to %0d entered with %0d and left with %0d, %s",
                             first, middle - 1, entering[first], entering[middle],
                             $sformatf("not %0d and %0d", entry, leaving)));
            else
              pairs++;
            script_word(word);
            previous_word = word;
            previous_end = entering[12];
          end
        end
      end
    end
    note($sformatf("%0d entry and exit pairs scripted across the spans of the prefix network", pairs));
  endtask

  // Under each path set, every word start decision for several words in a row. With
  // permutation maps a wrong entry in any prefix or decision state changes the LLRs, so the
  // scoreboard sees it. Two orders are needed because a single one leaves each composed map
  // right by chance for one of the four entries. A permutation taken over four tiles is always
  // the identity, so the first set also runs the span pairs, whose forced samples set the
  // decision that leaves each span.
  task automatic check_path_sets();
    for (int order = 0; order < PATH_ORDERS; order++) begin
      stop_stream();
      write_set(6 + order, path_set(path_order[order]));
      post(load_packet(6 + order));
      settle();
      path_sets[order] = bank_set[1 - bank_active];
      post(swap_packet());
      settle();
      stream_mode = STREAM_SCRIPT;
      for (int target = 0; target < 4; target++) begin
        script_word(steering_word(path_order[order], target));
        for (int i = 0; i < PATH_WORDS; i++)
          script_word(path_word());
      end

      // releases the last word of the run of the last start decision
      script_word(path_word());
      if (order == 0)
        script_span_pairs(path_order[order], set_table[path_sets[order]]);
      wait_script();
      wait_clk(LATENCY + 4);
    end
    for (int order = 0; order < PATH_ORDERS; order++)
      note($sformatf("path set %0d: %0d, %0d, %0d and %0d words from decisions 0 to 3", order,
                     path_entries[order][0], path_entries[order][1], path_entries[order][2],
                     path_entries[order][3]));
    for (int order = 0; order < PATH_ORDERS; order++)
      for (int start = 0; start < 4; start++)
        if (path_entries[order][start] < PATH_WORDS)
          fail($sformatf("only %0d words of path set %0d started from decision %0d",
                         path_entries[order][start], order, start));
  endtask

  // Under a margin set for each ordered pair of levels, every probe sample at every position and
  // after every previous decision. k neutral samples after a probe, which decides level high, give
  // the next probe previous decision high + k (mod 4). Periods of 1 to 4 divide 36, so the pattern
  // runs on across words, and each phase starts with one word more that sets up its first symbol.
  task automatic check_margin_sets();
    int pairs [$];
    int high;
    int low;
    int missed;

    for (int pair = 0; pair < 16; pair++)
      if (pair / 4 != pair % 4)
        pairs.push_back(pair);
    margin_seen = new[36*4*8*MARGIN_WINDOWS];

    foreach (pairs[n]) begin
      high = pairs[n] / 4;
      low = pairs[n] % 4;
      stop_stream();
      write_set(4, margin_set(high, low));
      post(load_packet(4));
      settle();
      margin_sets.push_back(bank_set[1 - bank_active]);
      post(swap_packet());
      settle();
      stream_mode = STREAM_SCRIPT;
      for (int period = 1; period <= 4; period++) begin
        for (int phase = 0; phase < period; phase++) begin
          script_word(margin_word(margin_probe[0], period, phase));
          foreach (margin_probe[probe])
            script_word(margin_word(margin_probe[probe], period, phase));
        end
      end

      // releases the last word under this set
      script_word(margin_word(margin_probe[0], 1, 0));
      wait_script();
      wait_clk(LATENCY + 4);
    end

    missed = 0;
    foreach (margin_seen[index]) begin
      if (!margin_seen[index]) begin
        missed++;
        if (missed <= 5)
          fail($sformatf("symbol %0d after decision %0d never had the %s",
                         index / (32*MARGIN_WINDOWS), (index / (8*MARGIN_WINDOWS)) % 4,
                         margin_text((index / MARGIN_WINDOWS) % 8, index % MARGIN_WINDOWS)));
      end
    end
    note($sformatf("margin sets: %0d of %0d windows reached %s", margin_seen.size() - missed,
                   margin_seen.size(), "by symbol, previous decision and LLR pair"));
    if (missed > 0)
      fail($sformatf("%0d margin windows not reached", missed));
  endtask

  task automatic run_swaps();
    weight_set_t unused_slots;

    start();

    step("R1: a stream from reset with no set, then the first set swapped in mid-stream");
    stream_mode = STREAM_ON;
    wait_clk(40);
    write_set(0, random_set());
    post(load_packet(0));
    settle();
    if (live_words != 0)
      fail("a word left before any set was loaded");
    post(swap_packet());
    settle();
    wait_clk(60);

    step("two different sets, swapped back and forth in the stream");
    write_set(1, random_set());
    post(load_packet(1));
    settle();
    for (int i = 0; i < 3; i++) begin
      post(swap_packet());
      settle();
      wait_clk(random_range(20, 60));
    end

    step("a load right behind a swap must wait for the old bank to drain");
    post(swap_packet());
    write_set(2, random_set());
    post(load_packet(2));
    settle();
    wait_clk(40);

    step("R2: a gap after a word, a swap, a reload of the old bank, then the stream resumes");
    stop_stream();
    post(swap_packet());
    settle();
    write_set(3, random_set());
    post(load_packet(3));
    settle(3000);
    wait_clk(20);
    stream_mode = STREAM_ON;
    wait_clk(60);

    step("R8: weights in the slots above HIDDEN and in unused fields");
    unused_slots = random_set();
    for (int h = 0; h < 8; h++) begin
      unused_slots[h][31:28] = 4'hF;
      unused_slots[h][47:40] = 8'hA5;
    end
    unused_slots[7][39:32] = 8'd100;
    unused_slots[6][39:32] = 8'd20;
    unused_slots[6][48 + 4*2 +: 4] = 4'd7;
    unused_slots[8][63:36] = 28'hFFF_FFFF;
    post(swap_packet());
    settle();
    write_set(4, unused_slots);
    post(load_packet(4));
    settle();
    post(swap_packet());
    settle();
    wait_clk(60);
    post(swap_packet());
    write_set(5, case_set(CASE_UNUSED_SLOTS));
    post(load_packet(5));
    settle();
    post(swap_packet());
    settle();
    wait_clk(60);

    step("a set whose decision feedback chains the decisions");
    post(swap_packet());
    settle();
    write_set(7, feedback_set());
    post(load_packet(7));
    settle();
    post(swap_packet());
    settle();
    wait_clk(150);

    step("decision paths through every level of the prefix network, from every decision");
    check_path_sets();

    step("maps that the samples tip away from a permutation");
    write_set(5, mixed_map_set());
    post(load_packet(5));
    settle();
    post(swap_packet());
    settle();
    stream_mode = STREAM_ON;
    wait_clk(400);

    step("store writes just before and just after a load");
    write_set(6, random_set());
    settle();
    post(swap_packet());
    post(mem_write(16*6 + 1, random64()));
    post(load_packet(6));
    post(mem_write(16*6 + 2, random64()));
    post(mem_write(16*6 + 8, {28'(random32()), 4'(random_range(0, 7)), random32()}));
    settle();
    post(swap_packet());
    settle();
    wait_clk(60);
    post(swap_packet());
    post(load_packet(6));
    settle();
    post(swap_packet());
    settle();
    wait_clk(60);

    step("a swap to an empty bank stops the output and keeps the decision");
    stop_stream();
    pulse_compute_reset();
    recover();
    stream_mode = STREAM_GAPS;
    gap_percent = 20;
    long_gap_percent = 20;
    post(load_packet(1));
    post(swap_packet());
    settle();
    wait_clk(60);
    post(swap_packet());
    settle();
    wait_clk(60);
    post(swap_packet());
    settle();
    wait_clk(60);
    post(reg_read(1));

    step("logit margins in every saturation window, at every position after every decision");
    check_margin_sets();
    finish_checks();
  endtask

  // Registers 0 to 2 as they were, and 10 for the unmapped register that 3 used to be
  function automatic int probe_register(int number);
    return (number == 3) ? 10 : number;
  endfunction

  task automatic run_config();
    packet p;

    start();

    step("registers");
    post(reg_read(0));
    post(reg_read(1));
    for (int i = 0; i < 4; i++) begin
      post(reg_write(2, random32()));
      post(reg_read(2));
    end
    post(reg_write(0, random32()));
    post(reg_write(1, random32()));
    post(reg_write(10, random32()));
    post(reg_write(11, random32()));
    post(reg_write(16'hFFFF, random32()));
    post(reg_read(10));
    post(reg_read(11));
    post(reg_read(16'hFFFF));
    post(reg_read(16'h8002));
    post(reg_read(0));
    post(reg_read(1));
    post(reg_read(2));
    settle();

    step("every opcode with too few and too many beats, and opcodes out of the table");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == int'(OP_SWAP) || opcode == int'(OP_LOAD))
        continue;
      for (int length = 1; length <= 4; length++) begin
        logic [31:0] beats [$];
        if (opcode == int'(OP_REG_WRITE) || opcode == int'(OP_REG_READ))
          beats.push_back(header(4'(opcode), 2));
        else
          beats.push_back(header(4'(opcode), 5));
        for (int i = 1; i < length; i++)
          beats.push_back(random32());
        post(raw_packet(beats));
      end
    end
    post(raw_packet('{header(OP_SWAP, 0), random32()}));
    post(raw_packet('{header(OP_LOAD, 1), random32()}));
    step("a bad length takes precedence over a bad address");
    post(raw_packet('{header(OP_MEM_WRITE, 300), random32()}));
    post(raw_packet('{header(OP_LOAD, 9), random32()}));
    post(raw_packet('{header(OP_REG_WRITE, 0)}));
    post(reg_read(2));
    settle();

    step("packets of five to seven beats, past the parser's beat count");
    for (int opcode = 0; opcode < 16; opcode++) begin
      logic [31:0] beats [$];
      beats.push_back(header(4'(opcode), (opcode == int'(OP_REG_WRITE)) ? 2 : 7));
      for (int i = 1; i < 5 + opcode % 3; i++)
        beats.push_back(random32());
      post(raw_packet(beats));
    end
    post(reg_read(2));
    settle();

    step("a swap ignores its address field");
    post(raw_packet('{header(OP_SWAP, 16'hFFFF)}));
    post(reg_read(1));
    post(raw_packet('{header(OP_SWAP, 16'h0081)}));
    post(reg_read(1));
    settle();

    step("store addresses out of range");
    post(mem_write(128, random64()));
    post(mem_write(16'hFFFF, random64()));
    post(mem_read(128));
    post(mem_read(16'h4000));
    post(load_packet(8));
    post(load_packet(16'h00FF));
    settle();

    step("the whole store, with backpressure and gaps on both sides");
    gap_in_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 128; i++)
      post(mem_write(i, random64()));
    for (int i = 0; i < 128; i++)
      post(mem_read(i));
    settle(40000);
    gap_in_percent = 0;
    ready_mode = READY_ON;

    step("loads and swaps move the STATUS fields");
    post(load_packet(3));
    post(reg_read(1));
    post(swap_packet());
    post(reg_read(1));
    post(load_packet(5));
    post(reg_read(1));
    post(swap_packet());
    post(reg_read(1));
    post(load_packet(7));
    post(reg_read(1));
    post(swap_packet());
    post(swap_packet());
    post(reg_read(1));
    settle();

    step("R11: a malformed packet right behind a load is answered after it");
    post(load_packet(2));
    post(raw_packet('{header(4'hF, 3)}));
    post(raw_packet('{header(OP_REG_READ, 1), random32()}));
    post(reg_read(1));
    post(load_packet(6));
    post(raw_packet('{header(OP_MEM_READ, 200)}));
    post(swap_packet());
    post(raw_packet('{header(4'h0, 0)}));
    post(reg_read(1));
    settle();

    step("long backpressure fills both FIFOs");
    ready_mode = READY_OFF;
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0)
        post(mem_read(random_range(0, 127)));
      else
        post(reg_read(probe_register(random_range(0, 3))));
    end
    begin
      int low;
      low = 0;
      for (int i = 0; i < 600 && low < 40; i++) begin
        @(posedge fab_clk);
        low = (cfg_in_tready === 1'b1) ? 0 : low + 1;
      end
    end
    note($sformatf("%0d packets taken with cfg_out held", pending.size()));
    if (pending.size() > 17)
      fail($sformatf("%0d packets taken while their responses could not start", pending.size()));
    if (cfg_in_tready !== 1'b0)
      fail("cfg_in_tready still high with cfg_out held and packets waiting");
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    wait_fab(200);
    ready_mode = READY_ON;
    settle();

    step("a lone read with gaps on cfg_in");
    gap_in_percent = 60;
    p = reg_read(0);
    post(p);
    settle();
    gap_in_percent = 0;
    finish_checks();
  endtask

  task automatic run_rst_compute();
    packet cut;
    packet p;
    int word;

    start();
    fill_scratch_area();
    write_set(0, random_set());
    post(load_packet(0));
    post(swap_packet());
    settle();
    stream_mode = STREAM_ON;
    wait_clk(40);

    step("mid-traffic and mid-packet: a store write cut after its first data beat");
    post_traffic(6);
    word = 120;
    cut = mem_write(word, random64());
    cut.pause_after = 2;
    post(cut);
    wait_paused(cut);
    pulse_compute_reset();
    wait_fab(6);
    sender_resume = 1'b1;
    post(reg_read(2));
    post(reg_read(1));
    post(mem_read(word));
    settle();
    if (cut.response != null && !cut.response.answered_reset)
      fail("the cut store write was not answered RESET");
    wait_clk(40);

    step("the stream restarts from decision 0 once a set is loaded and swapped in again");
    post(load_packet(0));
    post(swap_packet());
    settle();
    wait_clk(60);

    step("R4: a store write executing and a register read queued when rst_n falls");
    post_traffic(4);
    settle();
    p = mem_write(121, random64());
    post(p);
    post(reg_read(1));
    wait_header(p);
    while (!p.response.last_taken)
      @(posedge fab_clk);
    wait_clk(2);
    pulse_compute_reset();
    settle();
    if (p.response.answered_reset)
      note("R4: the executing store write was answered RESET");
    else
      note("R4: the executing store write was answered in full");
    post(mem_read(121));
    settle();

    step("a multi-beat read response half taken when rst_n is pulsed");
    ready_mode = READY_OFF;
    post(mem_read(122));
    post(reg_read(0));
    post(reg_write(2, random32()));
    post(mem_read(123));
    while (cfg_out_tvalid !== 1'b1)
      @(posedge fab_clk);
    wait_fab(3);
    ready_budget = 2;
    ready_mode = READY_COUNT;
    while (ready_budget > 0)
      @(posedge fab_clk);
    wait_fab(2);
    pulse_compute_reset();
    wait_fab(30);
    ready_mode = READY_ON;
    settle();
    post(reg_read(2));
    post(mem_read(123));
    settle();

    step("RESET responses owed by several compute resets with cfg_out stalled");
    ready_mode = READY_OFF;
    for (int i = 0; i < 24; i++)
      post(reg_read(i % 3));
    for (int i = 0; i < 3; i++) begin
      wait_fab(40);
      pulse_compute_reset();
    end
    wait_fab(40);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    settle();
    ready_mode = READY_ON;

    step("a compute reset during a load");
    post(load_packet(0));
    wait_fab(8);
    pulse_compute_reset();
    settle();
    post(reg_read(1));
    settle();

    step("a compute reset while a load waits for the drain after a swap");
    post(swap_packet());
    p = load_packet(0);
    post(p);
    wait_header(p);
    wait_clk(4);
    pulse_compute_reset();
    settle();
    post(reg_read(1));
    settle();

    step("zero history and decision 0 for the first word after a reset");
    stop_stream();
    pulse_compute_reset();
    recover();
    post(load_packet(0));
    post(swap_packet());
    settle();
    stream_mode = STREAM_GAPS;
    gap_percent = 10;
    long_gap_percent = 20;
    wait_clk(100);

    step("a word and a packet in the first cycle after the reset ends");
    stream_mode = STREAM_ON;
    stop_after_reset = 1'b1;
    p = reg_read(1);
    fork
      pulse_compute_reset();
      begin
        while (cfg_in_tready !== 1'b0)
          @(posedge fab_clk);
        post(p);
      end
    join
    settle();
    stop_stream();
    stop_after_reset = 1'b0;
    if (p.response == null || p.response.may_reset)
      fail("the packet presented during the reset was not taken after it");

    step("the word taken first after the reset is released live");
    post(load_packet(0));
    post(swap_packet());
    settle();
    stream_mode = STREAM_ON;
    wait_clk(40);
    monitor_reset_cases(RESET_COMPUTE, 0);
    finish_checks();
  endtask

  task automatic run_rst_fabric();
    packet cut;
    packet p;
    packet queued;

    start();
    fill_scratch_area();
    install_set(1, random_set());
    stream_mode = STREAM_GAPS;
    gap_percent = 15;
    long_gap_percent = 10;
    wait_clk(40);

    step("mid-traffic and mid-packet");
    post_traffic(6);
    cut = mem_write(118, random64());
    cut.pause_after = 2;
    post(cut);
    wait_paused(cut);
    pulse_fabric_reset();
    post(mem_read(118));
    post(reg_read(2));
    settle();

    step("mid-traffic, reset while packets are queued and answered");
    post_traffic(10);
    wait_fab(12);
    pulse_fabric_reset();
    p = reg_read(1);
    post(p);
    post(mem_read(113));
    post(reg_read(2));
    settle();

    step("a response held in the register block behind a full response FIFO");
    ready_mode = READY_OFF;
    for (int i = 0; i < 48; i++)
      post(reg_read(i % 2));
    begin
      int low;
      int waited;
      low = 0;
      waited = 0;
      while (low < 60 && waited < 3000) begin
        @(posedge fab_clk);
        low = (cfg_in_tready === 1'b1) ? 0 : low + 1;
        waited++;
      end
      if (low < 60)
        fail("cfg_in_tready never stalled with cfg_out held");
      note($sformatf("cfg_in stalled with %0d packets taken", pending.size()));
    end
    ready_mode = READY_ON;
    pulse_fabric_reset();
    post(reg_write(2, 32'h5CA7_C401));
    post(reg_read(2));
    settle();

    step("a fabric reset during a load drops the packet queued behind it");
    stop_stream();
    remember_bank(1 - bank_active);
    p = load_packet(1);
    post(p);
    queued = reg_write(2, random32());
    queued.pause_after = 1;
    post(queued);
    wait_paused(queued);
    queued.response.queued = 1'b1;
    sender_resume = 1'b1;
    while (!queued.finished)
      @(posedge fab_clk);
    wait_fab(3);
    load_must_land = 1'b1;
    pulse_fabric_reset();
    post(reg_read(1));
    post(reg_read(2));
    settle();
    post(swap_packet());
    settle();
    stream_mode = STREAM_ON;
    wait_clk(100);

    step("a packet in the first cycle after the reset ends");
    pulse_fabric_reset();
    post(reg_read(0));
    settle();
    monitor_reset_cases(RESET_FABRIC, 1);
    finish_checks();
  endtask

  task automatic run_rst_both();
    packet cut;

    start();
    fill_scratch_area();
    install_set(2, random_set());
    stream_mode = STREAM_ON;
    wait_clk(40);

    step("together, mid-traffic and mid-packet");
    post_traffic(8);
    cut = mem_write(125, random64());
    cut.pause_after = 1;
    post(cut);
    wait_paused(cut);
    pulse_both_resets();
    post(reg_read(1));
    post(reg_read(2));
    post(mem_read(125));
    settle();

    step("full operation afterwards");
    install_set(3, random_set());
    post_traffic(10);
    settle();
    wait_clk(100);

    step("the fabric reset inside the compute reset");
    post_traffic(6);
    fork
      pulse_compute_reset();
      begin
        wait_clk(2);
        pulse_fabric_reset();
      end
    join
    stream_mode = STREAM_GAPS;
    gap_percent = 30;
    long_gap_percent = 20;
    install_set(3, random_set());
    post_traffic(8);
    settle();
    wait_clk(150);

    step("and the compute reset inside the fabric reset");
    post_traffic(6);
    fork
      pulse_fabric_reset();
      begin
        wait_clk(1);
        pulse_compute_reset();
      end
    join
    install_set(4, random_set());
    post(reg_read(1));
    wait_clk(120);
    monitor_reset_cases(RESET_BOTH, 4);
    finish_checks();
  endtask

  task automatic run_rst_sweep();
    packet first;
    packet second;
    int span;
    int control_span;
    int words_span;
    int control_queued;
    int words_queued;

    start();
    fill_scratch_area();

    step("length of one transfer there and back, in clk cycles");
    first = reg_write(2, random32());
    second = reg_read(2);
    post(first);
    post(second);
    wait_header(first);
    span = clk_edge;
    settle();
    span = clk_edge - span;
    note($sformatf("a write and a read take %0d clk cycles there and back", span));

    for (int pass = 0; pass < 2; pass++) begin
      int answered;
      int reset_answers;

      step(pass == 0 ? "rst_n at every clk offset across the transfer"
                     : "fab_rst_n at every clk offset across the transfer");
      answered = 0;
      reset_answers = 0;
      for (int offset = 0; offset < span + 4; offset++) begin
        first = reg_write(2, random32());
        second = reg_read(2);
        post(first);
        post(second);
        wait_header(first);
        wait_clk(offset);
        drive_point();
        if (pass == 0)
          hold_compute_reset();
        else
          hold_fabric_reset();
        recover();
        post(reg_read(2));
        post(mem_read(112 + offset % 16));
        post(reg_read(0));
        settle();
        if (second.response != null && second.response.done) begin
          answered++;
          if (second.response.answered_reset)
            reset_answers++;
        end
      end
      note($sformatf("the read was answered at %0d of %0d offsets, %0d of them RESET", answered,
                     span + 4, reset_answers));
    end

    step("MON_CTRL and MON_WORDS writes caught by fab_rst_n, then by rst_n, at every clk offset");
    port_log = new;
    port_logging = 1'b1;
    install_set(0, random_set());
    stream_mode = STREAM_ON;
    wait_clk(40);
    set_window_length(random_range(2, 5));
    monitor_write_span(3, control_span);
    monitor_write_span(4, words_span);
    monitor_write_span(3, control_queued, 1'b1);
    monitor_write_span(4, words_queued, 1'b1);
    note($sformatf("a MON_CTRL write takes %0d clk cycles there and back, a MON_WORDS write %0d, %s",
                   control_span, words_span, $sformatf("and %0d and %0d behind a count read",
                                                       control_queued, words_queued)));
    sweep_monitor_write(RESET_FABRIC, 3, control_span + 4);
    sweep_monitor_write(RESET_FABRIC, 4, words_span + 4);
    sweep_monitor_write(RESET_FABRIC, 3, control_queued - 20, 1'b1, control_queued - 44);
    sweep_monitor_write(RESET_FABRIC, 4, words_queued - 20, 1'b1, words_queued - 44);
    sweep_monitor_write(RESET_COMPUTE, 3, control_span + 4);
    sweep_monitor_write(RESET_COMPUTE, 4, words_span + 4);
    finish_checks();
  endtask

  // Directed vectors from tests/cases
  logic [63:0] case_sets [0:16*64-1];
  logic [215:0] case_words [0:3*64-1];
  logic [431:0] case_expect [0:64*16-1];
  logic [31:0] case_count [0:0];

  initial begin
    for (int i = 0; i < 16*64; i++)
      case_sets[i] = '0;
    $readmemh("tests/cases/sets.hex", case_sets);
    $readmemh("tests/cases/words.hex", case_words);
    $readmemh("tests/cases/expect.hex", case_expect);
    $readmemh("tests/cases/count.hex", case_count);
  end

  function automatic weight_set_t case_set(int number);
    weight_set_t words;
    for (int i = 0; i < 16; i++)
      words[i] = case_sets[16*number + i];
    return words;
  endfunction

  // The model against the expected LLRs of the generator, for every HIDDEN
  task automatic check_model_against_cases();
    int count;
    int mismatches;

    count = int'(case_count[0]);
    mismatches = 0;
    if (count < 1 || count > 64)
      fail($sformatf("tests/cases holds %0d cases", count));
    for (int c = 0; c < count && c < 64; c++) begin
      for (int h = 1; h <= 8; h++) begin
        nneq_model stream;
        nneq_weights set;
        logic [431:0] llr;
        bit live;

        stream = new(h);
        set = stream.decode(case_set(c));
        for (int w = 0; w < 3; w++) begin
          live = stream.push(case_words[3*c + w], set, llr);
          if (w > 0 && (!live || llr !== case_expect[(8*c + h - 1)*2 + w - 1])) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("model differs from tests/cases: case %0d, HIDDEN %0d, word %0d: %s",
                             c, h, w - 1,
                             first_difference(llr, case_expect[(8*c + h - 1)*2 + w - 1])));
          end
        end
      end
    end
    note($sformatf("model checked against %0d cases at HIDDEN 1 to 8", count));
  endtask

  task automatic run_cases();
    int count;
    int earlier_count;

    start();
    check_model_against_cases();
    count = int'(case_count[0]);
    for (int c = 0; c < count && c < 64; c++) begin
      pulse_compute_reset();
      recover();
      install_set(c % 8, case_set(c));
      earlier_count = live_words;
      stream_mode = STREAM_SCRIPT;
      for (int w = 0; w < 3; w++)
        script_word(case_words[3*c + w]);
      wait_script();
      wait_clk(LATENCY + 4);
      if (live_words != earlier_count + 2)
        fail($sformatf("case %0d gave %0d words, not 2", c, live_words - earlier_count));
    end
    finish_checks();
  endtask

  task automatic run_xcheck();
    x_checks = 1'b1;
    start();
    install_set(0, random_set());
    stream_mode = STREAM_GAPS;
    gap_percent = 20;
    long_gap_percent = 20;
    post(reg_read(1));
    post(mem_read(5));
    wait_clk(200);
    finish_checks();
  endtask

  // Random mixed traffic: stream modes, sets, packets, backpressure and resets
  task automatic run_mixed();
    int slot;

    start();
    fill_scratch_area();
    for (int i = 0; i < 4; i++)
      write_set(i, random_set());
    settle();
    for (int round = 0; round < 40; round++) begin
      case (random_range(0, 9))
        0, 1: begin
          slot = random_range(0, 3);
          step($sformatf("load set %0d", slot));
          post(load_packet(slot));
          settle();
        end
        2, 3: begin
          step("swap");
          post(swap_packet());
          settle();
        end
        4: begin
          stream_mode = random_range(0, 2);
          gap_percent = random_range(0, 90);
          long_gap_percent = random_range(0, 50);
          step($sformatf("stream mode %0d, gaps %0d%%", stream_mode, gap_percent));
        end
        5: begin
          ready_mode = random_range(0, 1);
          ready_percent = random_range(10, 90);
          gap_in_percent = random_range(0, 50);
          step($sformatf("cfg_out ready mode %0d, cfg_in gaps %0d%%", ready_mode, gap_in_percent));
        end
        6: begin
          step("traffic");
          post_traffic(random_range(2, 10));
        end
        7: begin
          step("compute reset");
          settle();
          post_traffic(3);
          wait_fab(random_range(0, 10));
          pulse_compute_reset();
          recover();
        end
        8: begin
          step("fabric reset");
          settle();
          post_traffic(3);
          wait_fab(random_range(0, 10));
          pulse_fabric_reset();
          recover();
        end
        default: begin
          slot = random_range(0, 3);
          step($sformatf("write set %0d", slot));
          write_set(slot, chance(50) ? random_set() : feedback_set());
        end
      endcase
      wait_clk(random_range(20, 120));
    end
    ready_mode = READY_ON;
    gap_in_percent = 0;
    finish_checks();
  endtask

  // The link monitor's windows against the reference, counted from the live words on the FEC port
  task automatic run_monitor();
    int bad_writes [$] = '{0, 1, 5, 6, 7, 8, 9, 10, 11, 15, 16'h0103, 16'h8004, 16'hFFFF};
    int sweep_thresholds [$];
    int check_thresholds [$] = '{0, 1, 16, 30, 31, 32, 33};
    monitor_window earlier;
    packet p;
    int done_pairs;
    int busy_pairs;
    int held_from;
    int held_to;
    monitor_access first_status;

    start();
    port_log = new;
    port_logging = 1'b1;
    foreach (sweep_first[t]) begin
      sweep_first[t] = '0;
      sweep_second[t] = '0;
    end

    step("an idle monitor reads 0, and every register number and a few aliases");
    for (int number = 0; number < 16; number++)
      post(reg_read(number));
    post(reg_read(16'h8003));
    post(reg_read(16'h0105));
    post(reg_read(16'hFFFF));
    foreach (bad_writes[i])
      post(reg_write(bad_writes[i], random32()));
    for (int number = 1; number <= 9; number++)
      post(reg_read(number));
    settle();

    step("MON_CTRL and MON_WORDS keep their fields alone");
    post(reg_write(4, 32'hFFFF_FFFF));
    post(reg_read(4));
    post(reg_write(4, {8'h5A, 24'(random32())}));
    post(reg_read(4));
    settle();

    step("sets for the stream and the LLR sweeps");
    write_set(0, random_set());
    write_set(1, random_set());
    write_set(2, sweep_set(0, 3));
    write_set(3, sweep_set(3, 2));
    write_set(4, sweep_set(1, 2));
    write_set(5, sweep_set(0, 1));
    post(load_packet(0));
    post(swap_packet());
    post(load_packet(1));
    settle();

    step("windows of 2 and 1 words started on an idle stream");
    set_window_length(2);
    start_window(random_range(0, 63), "idle start");
    post(reg_read(3));
    post(reg_read(4));
    read_monitor(1);
    read_monitor(5);
    settle();
    stream_mode = STREAM_SCRIPT;
    for (int i = 0; i < 4; i++)
      script_word(random_word());
    wait_script();
    wait_clk(LATENCY + 4);
    finish_window();
    set_window_length(1);
    start_window(random_range(0, 63), "idle start");
    settle();
    script_word(random_word());
    script_word(random_word());
    wait_script();
    wait_clk(LATENCY + 4);
    finish_window();

    step("windows started with traffic in flight, with reads of the counts during them");
    stream_mode = STREAM_ON;
    wait_clk(30);
    for (int i = 0; i < 4; i++) begin
      set_window_length(random_range(60, 250));
      settle();
      wait_clk(random_range(0, 20));
      start_window(random_range(0, 63), "traffic");
      for (int r = 0; r < 3; r++) begin
        wait_fab(random_range(4, 30));
        read_monitor(random_range(5, 9));
      end
      read_monitor(1);
      finish_window();
    end

    step("MON_WORDS of 0 and of 1 with traffic in flight");
    set_window_length(0);
    start_window(random_range(0, 63), "empty");
    read_monitor(1);
    read_monitor(9);
    read_monitor(5);
    finish_window();
    set_window_length(1);
    start_window(random_range(0, 63), "one word");
    read_monitor(1);
    finish_window();

    step("M3: STATUS and a count read back to back as a window ends");
    done_pairs = 0;
    busy_pairs = 0;
    set_window_length(36);
    for (int i = 0; i < 12; i++) begin
      start_window(random_range(0, 40), "M3");
      wait_window_started();
      wait_clk(2 * i);
      p = reg_read(1);
      window_now.add_read(watch(p, ACCESS_STATUS, 1));
      post(p);
      read_monitor(5 + i % 5);
      settle();
      if (p.response != null && p.response.done && p.response.received[1][13] === 1'b1)
        done_pairs++;
      else
        busy_pairs++;
      finish_window();
    end
    note($sformatf("M3: %0d pairs read MON_DONE = 1 and %0d read MON_BUSY = 1", done_pairs,
                   busy_pairs));
    if (done_pairs == 0 || busy_pairs == 0)
      fail("M3: the STATUS reads did not straddle the end of the window");

    step("a MON_WORDS write during a window changes the next window's length only");
    set_window_length(120);
    start_window(45, "length kept");
    wait_fab(10);
    set_window_length(70);
    post(reg_read(4));
    // THRESHOLD must keep 45 although the MON_WORDS write's low bits are 6
    post(reg_read(3));
    read_monitor(1);
    read_monitor(6);
    finish_window();
    start_window(random_range(0, 63), "new length");
    read_monitor(8);
    finish_window();

    step("a MON_CTRL write during a window abandons it, and no MON_DONE follows");
    set_window_length(160);
    start_window(random_range(0, 63), "abandoned");
    wait_window_started();
    read_monitor(5);
    read_monitor(9);
    read_monitor(1);
    wait_clk(40);
    earlier = window_now;
    set_window_length(320);
    start_window(random_range(0, 63), "restarted");
    for (int i = 0; i < 8; i++) begin
      wait_fab(20);
      read_monitor(1);
      read_monitor(5 + i % 5);
    end
    finish_window();
    check_window(earlier);

    step("a restart where the abandoned window's last word lands at x + 1 to x + 4 of the restart");
    run_restart_offsets();

    step("writes to registers 5 to 9 and above 9 during a window, reads of MON_CTRL and MON_WORDS");
    set_window_length(150);
    start_window(random_range(0, 63), "bad writes");
    for (int number = 5; number <= 12; number++)
      post(reg_write(number, random32()));
    post(reg_write(16'h8003, random32()));
    post(reg_write(16'hFFFF, random32()));
    post(reg_read(3));
    post(reg_read(4));
    read_monitor(7);
    read_monitor(1);
    finish_window();

    step("a window across swaps and gaps");
    stream_mode = STREAM_GAPS;
    gap_percent = 30;
    long_gap_percent = 20;
    set_window_length(200);
    start_window(random_range(0, 63), "swaps and gaps");
    for (int i = 0; i < 3; i++) begin
      wait_clk(random_range(40, 80));
      post(swap_packet());
      read_monitor(random_range(5, 9));
    end
    finish_window();

    step("a fabric reset in mid-window, with STATUS read first after it");
    stream_mode = STREAM_ON;
    set_window_length(400);
    start_window(random_range(0, 63), "fabric reset");
    read_monitor(6);
    settle();
    wait_clk(10);
    pulse_fabric_reset();
    drop_watched();
    read_monitor(1);
    first_status = window_now.reads[window_now.reads.size() - 1];
    read_monitor(9);
    post(reg_read(3));
    post(reg_read(4));
    settle();
    if (!first_status.answered || first_status.value[12] !== 1'b1)
      fail("the first STATUS read after the fabric reset does not show MON_BUSY");
    finish_window();

    step("a compute reset in mid-window, with MON_LOW read first after it");
    set_window_length(300);
    start_window(random_range(0, 63), "compute reset");
    read_monitor(8);
    read_monitor(1);
    read_monitor(5);
    settle();
    wait_clk(20);
    earlier = window_now;
    window_now = null;
    p = reg_read(9);
    fork
      pulse_compute_reset();
      begin
        while (cfg_in_tready !== 1'b0)
          @(posedge fab_clk);
        post(p);
      end
    join
    for (int number = 1; number <= 9; number++)
      post(reg_read(number));
    settle();
    if (p.response == null || p.response.may_reset)
      fail("the MON_LOW read presented during the compute reset was not taken after it");
    check_window(earlier);

    step("a swap to an unloaded bank holds the window until a loaded bank comes back");
    post(load_packet(0));
    post(swap_packet());
    settle();
    wait_clk(30);
    set_window_length(120);
    start_window(random_range(0, 63), "unloaded bank");
    wait_window_started();
    wait_clk(40);
    post(swap_packet());
    settle();
    held_from = port_log.words();
    for (int i = 0; i < 4; i++) begin
      wait_fab(25);
      read_monitor(1);
      read_monitor(5 + i);
    end
    settle();
    held_to = port_log.words();
    foreach (window_now.reads[i])
      if (window_now.reads[i].kind == ACCESS_STATUS && window_now.reads[i].value[12] !== 1'b1)
        fail("STATUS does not show MON_BUSY while the active bank is unloaded");
    post(swap_packet());
    finish_window();
    if (held_to != held_from)
      fail($sformatf("%0d live words while the active bank was unloaded", held_to - held_from));
    if (window_now.first_word < 0 || held_from <= window_now.first_word
        || held_from >= window_now.first_word + window_now.length)
      fail("the window did not span the swap to the unloaded bank");
    else
      note($sformatf("the window held after %0d of its %0d words", held_from - window_now.first_word,
                     window_now.length));

    step("THRESHOLD 0 to 33 and 63 on LLR sweeps, each window across a swap");
    stop_stream();
    wait_clk(LATENCY + 4);
    post(load_packet(2));
    post(swap_packet());
    post(load_packet(3));
    settle();
    set_window_length(5);
    stream_mode = STREAM_SCRIPT;
    for (int t = 0; t <= 33; t++)
      sweep_thresholds.push_back(t);
    sweep_thresholds.push_back(63);
    foreach (sweep_thresholds[i])
      sweep_window(sweep_thresholds[i]);

    step("the other LLR at -32 and 31 the other way round");
    post(load_packet(4));
    post(swap_packet());
    post(load_packet(5));
    settle();
    foreach (check_thresholds[i])
      sweep_window(check_thresholds[i]);

    for (int t = 0; t <= 32; t++) begin
      if (sweep_first[t] !== '1 || sweep_second[t] !== '1)
        fail($sformatf("THRESHOLD %0d: LLR values never seen, first:%s, second:%s", t,
                       missing_values(sweep_first[t]), missing_values(sweep_second[t])));
    end
    note($sformatf("monitor: %0d windows checked, %0d failed, %0d with one first word, %0d reads",
                   windows_checked, windows_failed, single_starts, reads_checked));
    if (windows_checked < 50)
      fail($sformatf("only %0d windows were checked", windows_checked));
    finish_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  // Watchdog
  initial begin
    #(80000.0);
    fail("watchdog: the run is still going after 80 us");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 32'h0)
      rng_state = 32'h1;
    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "swaps": run_swaps();
      "config": run_config();
      "rst_compute": run_rst_compute();
      "rst_fabric": run_rst_fabric();
      "rst_both": run_rst_both();
      "rst_sweep": run_rst_sweep();
      "cases": run_cases();
      "xcheck": run_xcheck();
      "mixed": run_mixed();
      "monitor": run_monitor();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

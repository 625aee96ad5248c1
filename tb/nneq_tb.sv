// Self-checking top-level testbench of nneq against the sequential model
`timescale 1ns/1ps

module nneq_tb;
  import nneq_model_pkg::*;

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

  // Decisions entering each tile and after the word, from the model
  function automatic void tile_decisions(nneq_weights set, logic [215:0] earlier,
                                         logic [215:0] current, logic [215:0] later, int start,
                                         output int entering [13]);
    logic signed [5:0] sample;
    int stream [42];
    int window [7];
    int previous;
    int decided;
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
    return {12'h000, 4'(hidden), 5'h00, 3'(bank_slot[1]), 1'b0, 3'(bank_slot[0]), 1'b0,
            bank_loaded[1], bank_loaded[0], 1'(bank_active)};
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
      OP_REG_WRITE: if (address != 16'd2) return CODE_BAD_ADDRESS;
      OP_REG_READ: if (address > 16'd2) return CODE_BAD_ADDRESS;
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

    if (e.code == CODE_OK) begin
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
              if (load_uncertain) begin
                e.mask[1] = e.mask[1] & ~(uncertain_bank == 1 ? 32'h0000_0704 : 32'h0000_0072);
                e.adopt_status = 1'b1;
              end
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
    finish_checks();
  endtask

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
    post(reg_write(3, random32()));
    post(reg_write(16'hFFFF, random32()));
    post(reg_read(3));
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
        post(reg_read(random_range(0, 3)));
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
    finish_checks();
  endtask

  task automatic run_rst_sweep();
    packet first;
    packet second;
    int span;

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
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

// Reference of the link monitor, counted from the live words that the FEC port carried

package nneq_monitor_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MONITOR_SYMBOLS = 36;
  localparam int MONITOR_COUNTS = 5;
  localparam int MONITOR_LOW = 4;
  localparam int MONITOR_NEVER = 1 << 30;

  // Edges after x, the edge at which the register block begins a packet
  localparam int START_OFFSET = 12;
  localparam int START_WAIT = 13;
  localparam int LAND_OFFSET = 4;
  localparam int SNAPSHOT_OFFSET = 11;
  localparam int COUNT_READ_WAIT = 44;

  // A fabric reset stops the register block taking packets within this time of fab_rst_n falling
  localparam real FABRIC_STOP_NS = 8.0;

  // Kinds of access
  localparam int ACCESS_START = 0;
  localparam int ACCESS_COUNT = 1;
  localparam int ACCESS_STATUS = 2;

  // Outcomes of a register write caught by a fabric reset
  localparam int WRITE_LOST = 1;
  localparam int WRITE_LANDED = 2;

  localparam int STATUS_BUSY_BIT = 12;
  localparam int STATUS_DONE_BIT = 13;

  function automatic int llr_value(logic [5:0] bits);
    logic signed [5:0] value;
    value = bits;
    return int'(value);
  endfunction

  function automatic int llr_magnitude(logic [5:0] bits);
    int value;
    value = llr_value(bits);
    return (value < 0) ? -value : value;
  endfunction

  // Each bit reads 1 where its LLR is negative, and the pair goes through the Gray map
  function automatic int symbol_level(logic [11:0] pair);
    bit first;
    bit second;

    first = llr_value(pair[11:6]) < 0;
    second = llr_value(pair[5:0]) < 0;
    case ({first, second})
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic bit symbol_low(logic [11:0] pair, int threshold);
    return llr_magnitude(pair[11:6]) <= threshold || llr_magnitude(pair[5:0]) <= threshold;
  endfunction

  // A packet not taken through its last beat is forgotten by the parser, and one whose answer had
  // begun on cfg_out was executed. Any other may or may not have reached the register block before
  // it stopped taking packets, since nothing bounds the crossing from below.
  function automatic int fabric_reset_outcomes(bit last_taken, bit answer_begun);
    if (!last_taken)
      return WRITE_LOST;
    if (answer_begun)
      return WRITE_LANDED;
    return WRITE_LOST | WRITE_LANDED;
  endfunction

  function automatic string count_name(int column);
    case (column)
      0: return "MON_LEVEL0";
      1: return "MON_LEVEL1";
      2: return "MON_LEVEL2";
      3: return "MON_LEVEL3";
      default: return "MON_LOW";
    endcase
  endfunction

  // One packet whose timing the checks need, as the ports saw it
  class monitor_access;
    int kind;
    int register_number;
    logic [31:0] value;
    int last_edge;
    int answer_edge;
    bit answered;
    bit lost;
    int chosen_edge;
    int taken_by;

    function new(int access_kind, int number);
      kind = access_kind;
      register_number = number;
      value = '0;
      last_edge = -1;
      answer_edge = -1;
      answered = 1'b0;
      lost = 1'b0;
      chosen_edge = -1;
      taken_by = -1;
    endfunction

    // A packet whose answer a fabric reset dropped, but which the register block took by edge
    // stop_edge, since its write is seen to have landed
    function void taken_before_reset(int stop_edge);
      taken_by = stop_edge;
    endfunction

    function bit executed();
      return answered || taken_by >= 0;
    endfunction

    // Edge x lies after the last beat was taken and before the response came back
    function int earliest();
      return last_edge - 1;
    endfunction

    function int latest();
      if (!answered && taken_by >= 0)
        return taken_by;
      return answer_edge - wait_edges();
    endfunction

    // Edges from x before the register block can begin the next packet
    function int wait_edges();
      case (kind)
        ACCESS_START: return START_WAIT;
        ACCESS_COUNT: return COUNT_READ_WAIT;
        default: return 1;
      endcase
    endfunction

    function string text();
      case (kind)
        ACCESS_START: return "MON_CTRL write";
        ACCESS_COUNT: return $sformatf("%s read", count_name(register_number - 5));
        default: return "STATUS read";
      endcase
    endfunction
  endclass

  // Live words in the order the FEC port carried them, each with the edge after which it was there
  class monitor_port_log;
    logic [431:0] llr [$];
    int port_edge [$];

    function void record(logic [431:0] word, int edge_number);
      llr.push_back(word);
      port_edge.push_back(edge_number);
    endfunction

    function int words();
      return llr.size();
    endfunction

    // Index of the first word on the port from edge_number on, or words() if none
    function int first_from(int edge_number);
      int low;
      int high;
      int middle;

      low = 0;
      high = port_edge.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (port_edge[middle] < edge_number)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function void counts(int index, int threshold, output int result [MONITOR_COUNTS]);
      for (int c = 0; c < MONITOR_COUNTS; c++)
        result[c] = 0;
      for (int i = 0; i < MONITOR_SYMBOLS; i++) begin
        result[symbol_level(llr[index][12*i +: 12])]++;
        if (symbol_low(llr[index][12*i +: 12], threshold))
          result[MONITOR_LOW]++;
      end
    endfunction
  endclass

  // One window: its start, the reads that followed it in packet order, and the check of both
  // against every first word that the edges allow
  class monitor_window;
    int number;
    int threshold;
    int length;
    string label;
    monitor_access start;
    monitor_access reads [$];

    // results of check()
    int candidates;
    int agreeing;
    int first_word;
    int available;
    int final_counts [MONITOR_COUNTS];
    int reads_checked;
    string problem;

    // counts of each word from the first candidate on, and the prefix of the candidate being tried
    protected int lowest;
    protected int word_table [$];
    protected int prefix [$];
    protected int progress;
    protected string reason;

    function new(int window_number, int window_threshold, int window_length, monitor_access access,
                 string text);
      number = window_number;
      threshold = window_threshold;
      length = window_length;
      start = access;
      label = text;
      candidates = 0;
      agreeing = 0;
      first_word = -1;
      available = 0;
      reads_checked = 0;
      problem = "";
      for (int c = 0; c < MONITOR_COUNTS; c++)
        final_counts[c] = 0;
    endfunction

    function void add_read(monitor_access access);
      reads.push_back(access);
    endfunction

    function string name();
      return $sformatf("window %0d (%s, THRESHOLD %0d, %0d words)", number, label, threshold, length);
    endfunction

    // Words of the window from first that are on the port by edge_number
    protected function int words_through(monitor_port_log log, int first, int edge_number);
      int count;
      count = log.first_from(edge_number + 1) - first;
      if (count < 0)
        count = 0;
      if (count > available)
        count = available;
      return count;
    endfunction

    protected function void build_prefix(int first);
      prefix.delete();
      for (int c = 0; c < MONITOR_COUNTS; c++)
        prefix.push_back(0);
      for (int k = 0; k < available; k++)
        for (int c = 0; c < MONITOR_COUNTS; c++)
          prefix.push_back(prefix[MONITOR_COUNTS*k + c] + word_table[MONITOR_COUNTS*(first + k - lowest) + c]);
    endfunction

    // Places every read at its earliest edge x that agrees with what it returned, in packet order
    protected function bit try_start(monitor_port_log log, int first);
      int x;
      int last_x;
      int end_low;
      int end_high;
      int previous;
      int wait_after;

      progress = 0;
      available = log.words() - first;
      if (available > length)
        available = length;
      if (available < 0)
        available = 0;
      build_prefix(first);

      x = start.earliest();
      last_x = start.latest();
      if (length > 0) begin
        if (first > 0 && first <= log.words() && log.port_edge[first - 1] - START_OFFSET + 1 > x)
          x = log.port_edge[first - 1] - START_OFFSET + 1;
        if (first < log.words() && log.port_edge[first] - START_OFFSET < last_x)
          last_x = log.port_edge[first] - START_OFFSET;
      end
      if (x > last_x) begin
        reason = $sformatf("word %0d cannot be the first after the MON_CTRL write", first);
        return 1'b0;
      end
      start.chosen_edge = x;

      // an empty window ends as if a word on the port from x + START_OFFSET had been its last
      if (length == 0) begin
        end_low = x + START_OFFSET + LAND_OFFSET;
        end_high = last_x + START_OFFSET + LAND_OFFSET;
      end else if (available == length) begin
        end_low = log.port_edge[first + length - 1] + LAND_OFFSET;
        end_high = end_low;
      end else begin
        end_low = MONITOR_NEVER;
        end_high = MONITOR_NEVER;
      end

      previous = x;
      wait_after = START_WAIT;
      foreach (reads[i]) begin
        monitor_access access;
        int low;
        int high;

        access = reads[i];
        if (!access.answered)
          continue;
        low = access.earliest();
        if (previous + wait_after > low)
          low = previous + wait_after;
        high = access.latest();
        if (low > high) begin
          reason = $sformatf("the %s (last beat at edge %0d, answer at edge %0d) cannot follow %s",
                             access.text(), access.last_edge, access.answer_edge,
                             $sformatf("the packet before it, begun at edge %0d", previous));
          return 1'b0;
        end

        if (access.kind == ACCESS_COUNT) begin
          int column;
          int k_low;
          int k_high;
          bit found;

          column = access.register_number - 5;
          k_low = words_through(log, first, low + SNAPSHOT_OFFSET - LAND_OFFSET);
          k_high = words_through(log, first, high + SNAPSHOT_OFFSET - LAND_OFFSET);
          found = 1'b0;
          for (int k = k_low; k <= k_high && !found; k++) begin
            if (access.value === 32'(prefix[MONITOR_COUNTS*k + column])) begin
              found = 1'b1;
              x = (k == k_low) ? low
                               : log.port_edge[first + k - 1] + LAND_OFFSET - SNAPSHOT_OFFSET;
            end
          end
          if (!found) begin
            reason = $sformatf("the %s returned %0d, the reference gives %0d to %0d (%0d to %0d words) %s",
                               access.text(), access.value, prefix[MONITOR_COUNTS*k_low + column],
                               prefix[MONITOR_COUNTS*k_high + column], k_low, k_high,
                               $sformatf("for the read begun at edge %0d to %0d", low, high));
            return 1'b0;
          end
        end else begin
          bit busy;
          bit done;

          busy = access.value[STATUS_BUSY_BIT];
          done = access.value[STATUS_DONE_BIT];
          if (busy === 1'b1 && done === 1'b0) begin
            if (low >= end_high) begin
              reason = $sformatf("the STATUS read begun at edge %0d or later shows MON_BUSY, %s %0d",
                                 low, "but the window's last word landed at edge", end_high);
              return 1'b0;
            end
            x = low;
          end else if (busy === 1'b0 && done === 1'b1) begin
            x = (low > end_low) ? low : end_low;
            if (x > high) begin
              reason = $sformatf("the STATUS read begun by edge %0d shows MON_DONE, %s", high,
                                 (end_low == MONITOR_NEVER)
                                   ? "but the window has not ended"
                                   : $sformatf("but the last word lands at edge %0d", end_low));
              return 1'b0;
            end
          end else begin
            reason = $sformatf("STATUS shows MON_BUSY = %b and MON_DONE = %b", busy, done);
            return 1'b0;
          end
        end
        access.chosen_edge = x;
        previous = x;
        wait_after = access.wait_edges();
        progress++;
      end
      return 1'b1;
    endfunction

    // Returns 1 if the reads agree with the given first word; check() must have run before
    function bit agrees_from(monitor_port_log log, int first);
      if (first < lowest || first >= lowest + candidates)
        return 1'b0;
      return try_start(log, first);
    endfunction

    // Returns 1 if some first word between the write's last beat and its answer agrees with every
    // read, and keeps the earliest such word
    function bit check(monitor_port_log log);
      int highest;
      int best_progress;
      int ending;
      int result [MONITOR_COUNTS];
      string best_reason;

      agreeing = 0;
      first_word = -1;
      problem = "";
      reads_checked = 0;
      foreach (reads[i])
        if (reads[i].answered)
          reads_checked++;
      if (!start.executed() || start.last_edge < 0) begin
        problem = $sformatf("%s: the MON_CTRL write was not answered", name());
        return 1'b0;
      end

      if (length == 0) begin
        lowest = log.words();
        highest = lowest;
      end else begin
        lowest = log.first_from(start.earliest() + START_OFFSET);
        highest = log.first_from(start.latest() + START_OFFSET);
      end
      candidates = highest - lowest + 1;

      word_table.delete();
      ending = highest + length;
      if (ending > log.words())
        ending = log.words();
      for (int w = lowest; w < ending; w++) begin
        log.counts(w, threshold, result);
        for (int c = 0; c < MONITOR_COUNTS; c++)
          word_table.push_back(result[c]);
      end

      best_progress = -1;
      best_reason = "";
      for (int first = lowest; first <= highest; first++) begin
        if (try_start(log, first)) begin
          agreeing++;
        end else if (progress > best_progress) begin
          best_progress = progress;
          best_reason = $sformatf("from word %0d: %s", first, reason);
        end
      end

      if (agreeing == 0) begin
        problem = $sformatf("%s: no first word among %0d agrees with the reads, closest %s", name(),
                            candidates, best_reason);
        return 1'b0;
      end

      // settle on the earliest match, so that chosen edges and counts are its own
      for (int first = lowest; first <= highest; first++) begin
        if (try_start(log, first)) begin
          first_word = first;
          break;
        end
      end
      for (int c = 0; c < MONITOR_COUNTS; c++)
        final_counts[c] = prefix[MONITOR_COUNTS*available + c];
      return 1'b1;
    endfunction

    // LLR values (bit v + 32) of each half of the pair, and symbols by their smaller magnitude,
    // over the words of the window from first_word
    function void coverage(monitor_port_log log, output logic [63:0] first_values,
                           output logic [63:0] second_values, output int margins [33]);
      int first;
      int second;
      int smaller;

      first_values = '0;
      second_values = '0;
      for (int m = 0; m <= 32; m++)
        margins[m] = 0;
      if (first_word < 0)
        return;
      for (int w = first_word; w < first_word + available; w++) begin
        for (int i = 0; i < MONITOR_SYMBOLS; i++) begin
          first = llr_value(log.llr[w][12*i + 6 +: 6]);
          second = llr_value(log.llr[w][12*i +: 6]);
          first_values[first + 32] = 1'b1;
          second_values[second + 32] = 1'b1;
          smaller = llr_magnitude(log.llr[w][12*i + 6 +: 6]);
          if (llr_magnitude(log.llr[w][12*i +: 6]) < smaller)
            smaller = llr_magnitude(log.llr[w][12*i +: 6]);
          margins[smaller]++;
        end
      end
    endfunction
  endclass

endpackage

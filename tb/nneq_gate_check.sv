// Gating rules of the clock gates, and the monitor's MON_DONE and weight stage register rules
`timescale 1ns/1ps

package nneq_gate_check_pkg;

  // presence
  // Each checker gives its path and takes its list entry from the registry, since a list look-up
  // of its own would give every cell its own copy of the checker's code.
  string paths [$];
  nneq_gate_list_pkg::gate_entry_t entries [$];
  bit listed [$];
  bit resolved = 1'b0;
  int wrappers = 0;
  int done_checks = 0;
  int stage_checks = 0;

  // compute domain state for the coming edge of clk, set at the falling edge before it
  bit armed = 1'b0;
  bit reset_active = 1'b0;
  int quiet_edges = 0;
  bit fec_valid = 1'b0;
  int commands = 0;
  bit monitor_at_rest = 1'b0;

  // last rising edge of each clock, by gate_clock_t
  realtime rises [2] = '{-1.0, -1.0};

  // Failures found by the checkers, which the registry passes to the testbench's count. The
  // checkers hold no reference outside their cell, so that one copy of their code serves all 971.
  string reports [$];

  function automatic void report(string message);
    reports.push_back(message);
  endfunction

  // gates seen open at the last edge of clk
  bit monitor_open = 1'b0;
  bit monitor_other_open = 1'b0;
  bit monitor_access_open = 1'b0;
  bit registers_open = 1'b0;
  string monitor_opener = "";

  // Edges from a word's entry at edge 3 of a tile (the window register) to the edge before which
  // fec_valid shows it: edge 12 of the decision network, its resolve register and the FEC register.
  localparam int STAGE3_TO_FEC = 12;

endpackage

// Bound to every clock-gate cell. The cell's place in the list gives its rules.
module nneq_gate_check (
  input CLK,
  input ENA,
  input SE,
  input GCLK
);
  /*verilator no_inline_module*/
  import nneq_gate_list_pkg::*;
  import nneq_gate_check_pkg::*;

  int id;
  string path;
  string clock_name;
  gate_entry_t entry;
  bit on_list = 1'b0;
  int distance;
  logic [15:0] history = '0;
  int last_command = -1;
  bit reset_reported = 1'b0;

  function automatic string gate_path(string name);
    int first;
    int last;
    first = 0;
    last = name.len() - 1;
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    for (int i = name.len() - 6; i >= 0; i--)
      if (name.substr(i, i + 5) == ".u_icg") begin
        last = i - 1;
        break;
      end
    return name.substr(first, last);
  endfunction

  // Only the gates whose rules look at every edge sample at each edge of their clock.
  bit every_edge = 1'b0;
  wire sample = CLK & every_edge;

  initial begin
    path = gate_path($sformatf("%m"));
    id = paths.size();
    paths.push_back(path);
  end

  always @(posedge resolved) begin
    entry = entries[id];
    if (entry.clock == CLOCK_FABRIC)
      clock_name = "fab_clk";
    else
      clock_name = "clk";
    on_list = listed[id];
    distance = STAGE3_TO_FEC - (entry.stage - 3);
    every_edge = on_list && entry.role != ROLE_TILE_FIELD && entry.role != ROLE_LOADER
                 && entry.role != ROLE_STORE && entry.role != ROLE_FIFO_SLOT;
  end

  // A gated clock rises only with a rising edge of its own clock. The registry takes the time of
  // that edge in the same step, perhaps after this block, so we compare the two when the gated
  // clock falls.
  realtime gated_rise = -1.0;

  // A bank field is written at most once for each command or reset, since only a load writes it,
  // and a load writes every field once.
  always @(posedge GCLK) begin
    gated_rise = $realtime;
    if (on_list && armed && entry.role == ROLE_TILE_FIELD) begin
      if (last_command == commands)
        report($sformatf("gate check: %s opens again with no command or reset since it last opened",
                         path));
      last_command = commands;
    end
  end

  always @(negedge GCLK)
    if (on_list && gated_rise >= 0.0 && gated_rise != rises[entry.clock])
      report($sformatf("gate check: %s rose at %0.3f ns, away from a rising edge of %s",
                       path, gated_rise, clock_name));

  always @(posedge sample) begin
    if (armed) begin
      case (entry.role)
        ROLE_MONITOR, ROLE_MONITOR_RESET, ROLE_MONITOR_ACCESS: begin
          if (entry.role != ROLE_MONITOR && reset_active && ENA !== 1'b1 && !reset_reported) begin
            report($sformatf("gate check: %s is closed in a compute reset", path));
            reset_reported = 1'b1;
          end
          if (ENA === 1'b1) begin
            monitor_open = 1'b1;
            if (entry.role == ROLE_MONITOR_ACCESS) begin
              monitor_access_open = 1'b1;
            end else begin
              monitor_other_open = 1'b1;
              monitor_opener = path;
            end
            if (monitor_opener == "")
              monitor_opener = path;
          end
        end

        // A stage gate is open exactly for the words that reach the FEC port as valid, and a
        // weight group's gate only for such words.
        ROLE_TILE_STAGE, ROLE_TILE_WEIGHTS: begin
          if (quiet_edges > distance + 2) begin
            if (entry.role == ROLE_TILE_STAGE && history[distance - 1] && !fec_valid)
              report($sformatf("gate check: %s was open for a word that fec_valid shows as not valid",
                               path));
            if (entry.role == ROLE_TILE_STAGE && !history[distance - 1] && fec_valid)
              report($sformatf("gate check: %s was closed for a word that fec_valid shows as valid",
                               path));
            if (entry.role == ROLE_TILE_WEIGHTS && history[distance - 1] && !fec_valid)
              report($sformatf("gate check: %s was open for a word that is not valid at the FEC port",
                               path));
          end
          history = {history[14:0], ENA === 1'b1};
        end

        ROLE_REGISTERS:
          if (ENA === 1'b1)
            registers_open = 1'b1;

        default: ;
      endcase

      // A weight group reloads at most once for each command or reset, since a reload follows a
      // swap, a load or a reset.
      if (entry.role == ROLE_TILE_WEIGHTS && ENA === 1'b1) begin
        if (last_command == commands)
          report($sformatf("gate check: %s opens again with no command or reset since it last opened",
                           path));
        last_command = commands;
      end
    end
  end

endmodule

// Counts the RTL's clock gate wrappers, which only the RTL hierarchy has.
module nneq_gate_wrapper_count;
  initial nneq_gate_check_pkg::wrappers++;
endmodule

// Compute domain state, the monitor's rest rule and the gate list, from the testbench's own ports
module nneq_gate_registry (
  input clk,
  input fab_clk,
  input rst_n,
  input scan_en,
  input fec_valid
);
  import nneq_gate_list_pkg::*;
  import nneq_gate_check_pkg::*;

  logic [1:0] reset_samples = 2'b11;
  bit judged_at_rest = 1'b0;
  bit judged_reset = 1'b0;
  bit scan_seen = 1'b0;

  // instance list against the design
  // The first edge of clk comes at a quarter of a nanosecond at the earliest.
  initial begin
    gate_entry_t entry;
    bit seen [string];
    int missing;

    #0.01;
    for (int id = 0; id < paths.size(); id++) begin
      listed.push_back(find(paths[id], entry));
      entries.push_back(entry);
      seen[paths[id]] = 1'b1;
      if (!listed[id])
        nneq_tb.fail($sformatf("gate check: clock gate %s is not in tb/nneq_gate_list.sv", paths[id]));
    end
    resolved = 1'b1;

    void'(find("", entry));
    missing = 0;
    foreach (gates[path])
      if (!seen.exists(path)) begin
        missing++;
        if (paths.size() > 0 && missing <= 10)
          nneq_tb.fail($sformatf("gate check: listed clock gate %s is missing", path));
      end
    if (paths.size() == 0 && wrappers == 0) begin
      nneq_tb.note("gate checks: the design has no clock-gate cell (a gate-level netlist), so the gate checks do not apply");
    end else if (paths.size() == 0) begin
      nneq_tb.fail($sformatf("gate check: %0d clock gate wrappers and no clock-gate cell checked", wrappers));
    end else begin
      if (missing > 0)
        nneq_tb.fail($sformatf("gate check: %0d listed clock gates are missing", missing));
      if (wrappers > 0 && wrappers != paths.size())
        nneq_tb.fail($sformatf("gate check: %0d clock gate wrappers against %0d cells", wrappers,
                               paths.size()));
      nneq_tb.note($sformatf("gate checks: %0d clock gates checked, %0d listed", paths.size(), gates.size()));
    end
    if (wrappers > 0) begin
      if (done_checks != 1 || stage_checks != 2)
        nneq_tb.fail($sformatf("gate check: %0d MON_DONE checks and %0d weight stage checks in the RTL",
                               done_checks, stage_checks));
    end else begin
      nneq_tb.note("gate checks: no RTL hierarchy, so the MON_DONE and weight stage register checks do not apply");
    end
  end

  always @(posedge clk) begin
    rises[CLOCK_COMPUTE] = $realtime;
    reset_samples <= {reset_samples[0], rst_n === 1'b1};
  end

  always @(posedge fab_clk) begin
    rises[CLOCK_FABRIC] = $realtime;
    drain();
  end

  function automatic void drain();
    while (reports.size() > 0)
      nneq_tb.fail(reports.pop_front());
  endfunction

  always @(posedge scan_en)
    scan_seen = 1'b1;

  // The compute reset enters a two-flop synchronizer, so a low rst_n at one edge holds the
  // design in reset before the edge two later.
  always @(negedge clk) begin
    bit reset_next;

    // the edge just past
    if (judged_at_rest && !judged_reset && armed
        && (monitor_other_open || (monitor_access_open && !registers_open)))
      nneq_tb.fail($sformatf("gate check: %s opens with the link monitor at rest and no register access",
                             monitor_opener));
    if (registers_open || judged_reset)
      commands++;

    // the coming edge
    reset_next = !reset_samples[1];
    if (reset_next) begin
      armed = 1'b1;
      scan_seen = 1'b0;
    end else if (scan_seen) begin
      armed = 1'b0;
    end
    monitor_at_rest = !reset_next && (reset_active || !monitor_open);
    reset_active = reset_next;
    quiet_edges = reset_next ? 0 : quiet_edges + 1;
    nneq_gate_check_pkg::fec_valid = fec_valid === 1'b1;

    judged_at_rest = monitor_at_rest;
    judged_reset = reset_next;
    monitor_open = 1'b0;
    monitor_other_open = 1'b0;
    monitor_access_open = 1'b0;
    registers_open = 1'b0;
    monitor_opener = "";
    drain();
  end

endmodule

// MON_DONE rises at the edge at which the window's last count lands in the totals, and no count
// of the window lands after it.
module nneq_done_check (
  input clk,
  input rst_n,
  input done,
  input west_count,
  input east_count,
  input west_clear
);
  logic done_before = 1'b0;
  logic count_before = 1'b0;
  bit counted = 1'b0;
  bit primed = 1'b0;
  bit reset_seen = 1'b0;

  initial nneq_gate_check_pkg::done_checks++;

  always @(posedge clk) begin
    // The window's registers hold their start-up values until the first reset.
    if (rst_n !== 1'b1) begin
      primed = 1'b0;
      counted = 1'b0;
      reset_seen = rst_n === 1'b0;
    end else if (reset_seen) begin
      if (primed && done === 1'b1 && done_before === 1'b0 && !count_before && counted)
        nneq_gate_check_pkg::report("done check: MON_DONE rose at an edge at which no count landed");
      if (done === 1'b1 && (west_count === 1'b1 || east_count === 1'b1))
        nneq_gate_check_pkg::report("done check: a count landed after MON_DONE rose");
      if (west_clear === 1'b1)
        counted = 1'b0;
      else if (west_count === 1'b1)
        counted = 1'b1;
      primed = 1'b1;
    end
    done_before = done;
    count_before = west_count === 1'b1;
  end

endmodule

// The weight stage's data registers load only for a beat.
module nneq_weight_stage_check (
  input        clk,
  input        wt_we_in,
  input [22:0] held
);
  logic [22:0] held_before;
  logic write_before = 1'b1;

  initial nneq_gate_check_pkg::stage_checks++;

  always @(posedge clk) begin
    if (write_before === 1'b0 && held !== held_before)
      nneq_gate_check_pkg::report($sformatf("weight stage check: %m's data registers loaded with wt_we_in low"));
    held_before = held;
    write_before = wt_we_in;
  end

endmodule

bind ICGx1_ASAP7_75t_R nneq_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind nneq_clock_gate nneq_gate_wrapper_count u_gate_wrapper_count ();
bind nneq_tb nneq_gate_registry u_gate_registry (.clk(clk), .fab_clk(fab_clk), .rst_n(rst_n), .scan_en(scan_en),
                                                 .fec_valid(fec_valid));
bind nneq_monitor nneq_done_check u_done_check (.clk(clk), .rst_n(rst_n), .done(done),
                                                .west_count(west_count), .east_count(east_count),
                                                .west_clear(west_clear));
bind nneq_weight_stage nneq_weight_stage_check u_stage_check (.clk(clk), .wt_we_in(wt_we_in),
                                                              .held({data, address, bank}));

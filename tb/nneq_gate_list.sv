// Clock gates of nneq that the gate checks of tb/nneq_gate_check.sv know, by instance path
// below dut (the path of the nneq_clock_gate instance, whose cell is u_icg)
package nneq_gate_list_pkg;

  typedef enum int {
    ROLE_MONITOR,          // link monitor unit without a reset register
    ROLE_MONITOR_RESET,    // link monitor unit with reset registers
    ROLE_MONITOR_ACCESS,   // link monitor register unit, opened by a register access
    ROLE_TILE_STAGE,       // tile pipeline stage, edges 3 to 13
    ROLE_TILE_WEIGHTS,     // tile stage weight group
    ROLE_TILE_FIELD,       // field of a tile weight bank
    ROLE_REGISTERS,        // register block command and data registers
    ROLE_LOADER,
    ROLE_STORE,
    ROLE_FIFO_SLOT
  } gate_role_t;

  typedef enum int {
    CLOCK_COMPUTE,         // clk
    CLOCK_FABRIC           // fab_clk
  } gate_clock_t;

  typedef struct {
    gate_role_t  role;
    gate_clock_t clock;
    int          stage;    // the tile stage whose word opens the gate, else 0
  } gate_entry_t;

  localparam int TILES = 12;
  localparam int HIDDEN_UNITS = 5;

  gate_entry_t gates [string];

  function automatic void add(string path, gate_role_t role, gate_clock_t clock = CLOCK_COMPUTE,
                              int stage = 0);
    gate_entry_t entry;
    entry.role = role;
    entry.clock = clock;
    entry.stage = stage;
    gates[path] = entry;
  endfunction

  function automatic void build();
    string tile;
    string bank;

    // configuration path
    for (int slot = 0; slot < 4; slot++) begin
      add($sformatf("u_cmd_fifo.g_slot[%0d].u_clock_gate", slot), ROLE_FIFO_SLOT, CLOCK_FABRIC);
      add($sformatf("u_rsp_fifo.g_slot[%0d].u_clock_gate", slot), ROLE_FIFO_SLOT);
    end
    add("u_regs.u_clock_gate", ROLE_REGISTERS);
    add("u_regs.u_loader.u_clock_gate", ROLE_LOADER);
    add("u_regs.u_store.u_clock_gate", ROLE_STORE);

    // link monitor
    add("u_monitor.u_west.u_registers_gate", ROLE_MONITOR_ACCESS);
    add("u_monitor.u_west.u_read_gate", ROLE_MONITOR_ACCESS);
    add("u_monitor.u_window.u_control_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_window.u_remaining_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_relay.u_clock_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_east.u_receive_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_east.u_window_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_east.u_pipeline_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_west_half.u_totals_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_west_half.u_snapshot_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_east_half.u_totals_gate", ROLE_MONITOR_RESET);
    add("u_monitor.u_east_half.u_snapshot_gate", ROLE_MONITOR_RESET);
    for (int column = 0; column < 6; column++) begin
      add($sformatf("u_monitor.u_slice%0d.u_flags_gate", column), ROLE_MONITOR);
      add($sformatf("u_monitor.u_slice%0d.u_sums_gate", column), ROLE_MONITOR);
    end

    // tiles
    for (int index = 0; index < TILES; index++) begin
      tile = $sformatf("u_tile%0d", index);
      for (int stage = 3; stage <= 13; stage++)
        add($sformatf("%s.g_stage[%0d].u_clock_gate", tile, stage), ROLE_TILE_STAGE, CLOCK_COMPUTE,
            stage);

      // groups b1, shift, w2, b2 and dfe_difference, each opened with the stage gate of its edge
      add($sformatf("%s.u_bank.g_group[0].u_clock_gate", tile), ROLE_TILE_WEIGHTS, CLOCK_COMPUTE, 4);
      add($sformatf("%s.u_bank.g_group[1].u_clock_gate", tile), ROLE_TILE_WEIGHTS, CLOCK_COMPUTE, 5);
      add($sformatf("%s.u_bank.g_group[2].u_clock_gate", tile), ROLE_TILE_WEIGHTS, CLOCK_COMPUTE, 6);
      add($sformatf("%s.u_bank.g_group[3].u_clock_gate", tile), ROLE_TILE_WEIGHTS, CLOCK_COMPUTE, 7);
      add($sformatf("%s.u_bank.g_group[4].u_clock_gate", tile), ROLE_TILE_WEIGHTS, CLOCK_COMPUTE, 9);

      for (int number = 0; number < 2; number++) begin
        bank = $sformatf("%s.u_bank.g_bank[%0d]", tile, number);
        for (int unit = 0; unit < HIDDEN_UNITS; unit++) begin
          add($sformatf("%s.g_unit[%0d].u_w1_low_gate", bank, unit), ROLE_TILE_FIELD);
          add($sformatf("%s.g_unit[%0d].u_w1_high_gate", bank, unit), ROLE_TILE_FIELD);
          add($sformatf("%s.g_unit[%0d].u_b1_gate", bank, unit), ROLE_TILE_FIELD);
          add($sformatf("%s.g_unit[%0d].u_w2_gate", bank, unit), ROLE_TILE_FIELD);
        end
        add($sformatf("%s.u_b2_low_gate", bank), ROLE_TILE_FIELD);
        add($sformatf("%s.u_b2_high_gate", bank), ROLE_TILE_FIELD);
        add($sformatf("%s.u_shift_gate", bank), ROLE_TILE_FIELD);
        for (int beat = 0; beat < 8; beat++)
          add($sformatf("%s.g_dfe[%0d].u_dfe_gate", bank, beat), ROLE_TILE_FIELD);
      end
    end
  endfunction

  function automatic bit find(string path, output gate_entry_t entry);
    if (gates.size() == 0)
      build();
    if (!gates.exists(path))
      return 1'b0;
    entry = gates[path];
    return 1'b1;
  endfunction

endpackage

// Sample port, hold and history registers in the spine.
// A word waits in the hold register until the next valid word reaches the port register, because
// symbols 33..35 need samples 0..2 of that word. In that cycle we release the held word, and each
// tile's nine-sample window is sliced from the history, the held word and the port word. The
// history keeps samples 33..35 of the last released word for symbols 0..2 of the next one.
module nneq_align (
  input          clk,
  input          rst_n,
  input  [215:0] smp_data,
  input          smp_valid,
  input          bank_active,
  input          bank_live,
  output [647:0] win_data,
  output         win_valid,
  output         win_valid_east,
  output         win_live,
  output         win_bank
);

  reg  [215:0] port_data;
  reg          port_valid;
  reg  [215:0] hold_data;
  reg          hold_valid;
  reg          port_valid_east;
  reg          hold_valid_east;
  reg  [17:0]  history;
  wire [251:0] extended;

  // port register
  // The valid bits have a copy for the east tiles, so that each copy drives only its own half of
  // the spine's width within the cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_valid_east <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_valid_east <= smp_valid;
    end
  end

  // The word register loads every cycle, because it is read only while port_valid is high. An
  // enable from smp_valid would fan out to 216 registers within the input budget.
  always @(posedge clk) begin
    port_data <= smp_data;
  end

  // hold register
  // Once loaded, the hold register always holds the newest word that is not yet released.
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_valid_east <= 1'b0;
    end else if (port_valid) begin
      hold_valid <= 1'b1;
      hold_valid_east <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (port_valid)
      hold_data <= port_data;
  end

  // release
  assign win_valid = hold_valid & port_valid;
  assign win_valid_east = hold_valid_east & port_valid_east;
  assign win_live = bank_live;
  assign win_bank = bank_active;

  // history, samples 33..35 of the released word
  always @(posedge clk) begin
    if (!rst_n)
      history <= 18'd0;
    else if (win_valid)
      history <= hold_data[215:198];
  end

  // tile windows
  assign extended = {port_data[17:0], hold_data, history};

  genvar tile;
  generate
    for (tile = 0; tile < 12; tile = tile + 1) begin : g_window
      assign win_data[54*tile+53:54*tile] = extended[18*tile+53:18*tile];
    end
  endgenerate

endmodule

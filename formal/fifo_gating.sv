// The configuration FIFO's gated slots against release 1.3's FIFO, at the widths of the command
// (87) and response (98) FIFOs. Each pair takes the same free inputs and free clocks, and starts with
// the same power-up state in its pointers and synchronizers; the slots start free. Functional mode:
// scan_en is 0.
module fifo_gating (
  input        wr_clk,
  input        rd_clk,
  input        wr_clear,
  input        rd_clear,
  input  [1:0] wr_push,
  input  [1:0] rd_pop,
  input [97:0] wr_data
);

  fifo_pair #(
    .WIDTH (87)
  ) u_cmd (
    .wr_clk   (wr_clk),
    .rd_clk   (rd_clk),
    .wr_clear (wr_clear),
    .rd_clear (rd_clear),
    .wr_push  (wr_push[0]),
    .rd_pop   (rd_pop[0]),
    .wr_data  (wr_data[86:0])
  );

  fifo_pair #(
    .WIDTH (98)
  ) u_rsp (
    .wr_clk   (rd_clk),
    .rd_clk   (wr_clk),
    .wr_clear (rd_clear),
    .rd_clear (wr_clear),
    .wr_push  (wr_push[1]),
    .rd_pop   (rd_pop[1]),
    .wr_data  (wr_data)
  );

endmodule

module fifo_pair #(
  parameter WIDTH = 32
) (
  input             wr_clk,
  input             rd_clk,
  input             wr_clear,
  input             rd_clear,
  input             wr_push,
  input             rd_pop,
  input [WIDTH-1:0] wr_data
);

  wire             gated_wr_ready;
  wire [WIDTH-1:0] gated_rd_data;
  wire             gated_rd_valid;
  wire             reference_wr_ready;
  wire [WIDTH-1:0] reference_rd_data;
  wire             reference_rd_valid;

  nneq_cdc_fifo #(
    .WIDTH (WIDTH)
  ) gated (
    .wr_clk   (wr_clk),
    .wr_clear (wr_clear),
    .wr_push  (wr_push),
    .wr_data  (wr_data),
    .wr_ready (gated_wr_ready),
    .rd_clk   (rd_clk),
    .rd_clear (rd_clear),
    .rd_pop   (rd_pop),
    .rd_data  (gated_rd_data),
    .rd_valid (gated_rd_valid),
    .scan_en  (1'b0)
  );

  nneq_cdc_fifo_r13 #(
    .WIDTH (WIDTH)
  ) reference (
    .wr_clk   (wr_clk),
    .wr_clear (wr_clear),
    .wr_push  (wr_push),
    .wr_data  (wr_data),
    .wr_ready (reference_wr_ready),
    .rd_clk   (rd_clk),
    .rd_clear (rd_clear),
    .rd_pop   (rd_pop),
    .rd_data  (reference_rd_data),
    .rd_valid (reference_rd_valid)
  );

  // pointers and synchronizers of each side, which the change leaves alone
  wire [11:0] gated_wr_state = {gated.wr_bin, gated.wr_gray, gated.g_sync[0].u_rd_sync.stage,
                                gated.g_sync[1].u_rd_sync.stage, gated.g_sync[2].u_rd_sync.stage};
  wire [11:0] reference_wr_state = {reference.wr_bin, reference.wr_gray, reference.g_sync[0].u_rd_sync.stage,
                                    reference.g_sync[1].u_rd_sync.stage, reference.g_sync[2].u_rd_sync.stage};
  wire [11:0] gated_rd_state = {gated.rd_bin, gated.rd_gray, gated.g_sync[0].u_wr_sync.stage,
                                gated.g_sync[1].u_wr_sync.stage, gated.g_sync[2].u_wr_sync.stage};
  wire [11:0] reference_rd_state = {reference.rd_bin, reference.rd_gray, reference.g_sync[0].u_wr_sync.stage,
                                    reference.g_sync[1].u_wr_sync.stage, reference.g_sync[2].u_wr_sync.stage};

  // the same power-up state until each side's first edge
  reg wr_started = 1'b0;
  reg rd_started = 1'b0;

  always @(posedge wr_clk) begin
    wr_started <= 1'b1;
  end

  always @(posedge rd_clk) begin
    rd_started <= 1'b1;
  end

  always @* begin
    if (!wr_started)
      assume (gated_wr_state == reference_wr_state);
    if (!rd_started)
      assume (gated_rd_state == reference_rd_state);
  end

  // slots written by release 1.3's FIFO since power-up
  wire [1:0] write_slot = reference.wr_bin[1:0];
  wire       write = wr_push && !reference.full;
  reg  [3:0] written = 4'd0;

  always @(posedge wr_clk) begin
    if (write)
      written[write_slot] <= 1'b1;
  end

  wire [1:0] read_slot = reference.rd_bin[1:0];

  always @* begin
    assert (gated_wr_state == reference_wr_state);
    assert (gated_rd_state == reference_rd_state);
    assert (gated_wr_ready == reference_wr_ready);
    assert (gated_rd_valid == reference_rd_valid);
    // each slot is release 1.3's after its first write, and so is the word read from a written slot
    assert (!written[0] || gated.slot[0] == reference.slot[0]);
    assert (!written[1] || gated.slot[1] == reference.slot[1]);
    assert (!written[2] || gated.slot[2] == reference.slot[2]);
    assert (!written[3] || gated.slot[3] == reference.slot[3]);
    assert (!written[read_slot] || gated_rd_data == reference_rd_data);
  end

endmodule

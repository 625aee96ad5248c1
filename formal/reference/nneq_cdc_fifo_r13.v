// Generated copy of release 1.3's rtl/nneq_cdc_fifo.v (commit 16bff97) by formal/make_reference.sh; modules renamed with _r13.
// Four-entry asynchronous FIFO between the fabric and compute clocks.
// Each side keeps a binary pointer for its own slot and a Gray copy that crosses to the other
// side through two-flop synchronizers, where it is compared with the local pointer for full or
// empty. A clear returns one side's pointers to zero. The reset handshake clears both sides while
// neither pushes nor pops, so the two pointers meet again at zero.
module nneq_cdc_fifo_r13 #(
  parameter WIDTH = 32
) (
  input              wr_clk,
  input              wr_clear,
  input              wr_push,
  input  [WIDTH-1:0] wr_data,
  output             wr_ready,
  input              rd_clk,
  input              rd_clear,
  input              rd_pop,
  output [WIDTH-1:0] rd_data,
  output             rd_valid
);

  reg  [WIDTH-1:0] slot [0:3];

  reg  [2:0] wr_bin;
  reg  [2:0] wr_gray;
  wire [2:0] wr_bin_next;
  wire [2:0] wr_gray_sync;
  reg  [2:0] rd_bin;
  reg  [2:0] rd_gray;
  wire [2:0] rd_bin_next;
  wire [2:0] rd_gray_sync;
  wire       full;
  wire       empty;

  // pointer crossings
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_sync
      nneq_sync u_wr_sync (
        .clk (rd_clk),
        .d   (wr_gray[bit_index]),
        .q   (wr_gray_sync[bit_index])
      );

      nneq_sync u_rd_sync (
        .clk (wr_clk),
        .d   (rd_gray[bit_index]),
        .q   (rd_gray_sync[bit_index])
      );
    end
  endgenerate

  // write side
  assign wr_bin_next = wr_bin + 3'd1;
  assign full = (wr_gray == {~rd_gray_sync[2:1], rd_gray_sync[0]});
  assign wr_ready = !full && !wr_clear;

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= 3'd0;
      wr_gray <= 3'd0;
    end else if (wr_push && !full) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[2:1]};
    end
  end

  always @(posedge wr_clk) begin
    if (wr_push && !full)
      slot[wr_bin[1:0]] <= wr_data;
  end

  // read side
  assign rd_bin_next = rd_bin + 3'd1;
  assign empty = (rd_gray == wr_gray_sync);
  assign rd_valid = !empty && !rd_clear;
  assign rd_data = slot[rd_bin[1:0]];

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= 3'd0;
      rd_gray <= 3'd0;
    end else if (rd_pop && !empty) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[2:1]};
    end
  end

endmodule
